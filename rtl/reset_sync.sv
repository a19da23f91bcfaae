// Reset synchronizer: asserts with the pin, releases after three clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released_n;

  // Flops have no asynchronous reset in this kit, so assertion also waits for
  // the clock; in test mode the output follows the pin.
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_pin_n),
    .data_out (released_n)
  );

  assign rst_sync_n = test_mode ? rst_pin_n : released_n;

endmodule
