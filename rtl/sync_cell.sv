// Three-stage synchronizer for one bit crossing into the clock of its registers.
module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  always_ff @(posedge clk) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  assign data_out = stage_3;

endmodule
