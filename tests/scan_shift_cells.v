`timescale 1ns/1ps

// The kit's scan flops behind a 10 ps clock-to-output delay. The simulation has
// no other delays, and without this one a flop whose clock comes through more
// buffers or a clock gate than its neighbour's can take the neighbour's new value
// in the same edge.
module scan_flop_high (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire flop_output;

  SDFHx1_ASAP7_75t_R u_flop (.QN(flop_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_output;
endmodule

module scan_flop_low (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire flop_output;

  SDFLx1_ASAP7_75t_R u_flop (.QN(flop_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_output;
endmodule
