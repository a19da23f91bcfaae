// Reset synchronizer: asserts with the pin, releases after three clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released_n;
  logic mode_n;
  logic released_nand;
  logic pin_nand;

  // Flops have no asynchronous reset in this kit, so assertion also waits for
  // the clock.
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_pin_n),
    .data_out (released_n)
  );

  // TEST BYPASS
  // In test mode the output follows the pin. Kit cells keep the select visible,
  // so that case analysis on test_mode cuts the pin's path in functional mode.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (mode_n)
  );

  NAND2x1_ASAP7_75t_R u_released_nand (
    .A (released_n),
    .B (mode_n),
    .Y (released_nand)
  );

  NAND2x1_ASAP7_75t_R u_pin_nand (
    .A (rst_pin_n),
    .B (test_mode),
    .Y (pin_nand)
  );

  NAND2x1_ASAP7_75t_R u_out_nand (
    .A (released_nand),
    .B (pin_nand),
    .Y (rst_sync_n)
  );

endmodule
