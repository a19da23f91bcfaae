// Test clock select placed beside a clock pin: scan_clk in test mode.
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_n;
  logic test_n;
  logic mode_n;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (mode_n)
  );

  NAND2x1_ASAP7_75t_R u_func_nand (
    .A (func_clk),
    .B (mode_n),
    .Y (func_n)
  );

  NAND2x1_ASAP7_75t_R u_test_nand (
    .A (test_clk),
    .B (test_mode),
    .Y (test_n)
  );

  NAND2x1_ASAP7_75t_R u_out_nand (
    .A (func_n),
    .B (test_n),
    .Y (clk_out)
  );

endmodule
