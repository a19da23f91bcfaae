// Reset synchronizers and the pipelined core reset of the top.
module top_reset_ctrl (
  input  logic core_clk,
  input  logic apb_clk,
  input  logic core_rst_pin_n,
  input  logic apb_rst_pin_n,
  input  logic test_mode,
  output logic port_rst_n,     // first pipeline stage, to the partitions
  output logic core_rst_n,     // second pipeline stage, top core registers
  output logic apb_rst_n,      // APB half of the bridge
  output logic bridge_rst_n    // core half of the bridge
);

  logic core_sync_n;

  // CORE RESET
  reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_pin_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  // The partitions add one stage of their own after port_rst_n, so their
  // registers leave reset in the same cycle as those on core_rst_n.
  always_ff @(posedge core_clk) begin
    port_rst_n <= core_sync_n;
    core_rst_n <= port_rst_n;
  end

  // APB RESET
  reset_sync u_apb_sync (
    .clk        (apb_clk),
    .rst_pin_n  (apb_rst_pin_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // The core half of the bridge takes the APB half's synchronized reset, not
  // the pin, so it never leaves reset before the APB half.
  reset_sync u_bridge_sync (
    .clk        (core_clk),
    .rst_pin_n  (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (bridge_rst_n)
  );

endmodule
