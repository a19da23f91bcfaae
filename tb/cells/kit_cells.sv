module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable is held over the high phase
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module NAND2x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = ~(A & B);

endmodule
