// Clock gate for a register bank; reset opens the gate so gated flops are reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_gate;

  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
