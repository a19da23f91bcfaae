// Write lanes: one per group, selecting a partition's head entry into the spine.
module top_write_lanes
  import ingress_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [GROUPS-1:0][PORTS-1:0]        lane_select,   // registered one-hot
  input  logic [PORTS-1:0][CELL_BITS-1:0]     wr_data,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]     wr_addr,
  input  logic [PORTS-1:0][1:0]               wr_meta,
  output logic [GROUPS-1:0]                   lane_valid,
  output logic [GROUPS-1:0][ADDR_BITS-1:0]    lane_addr,
  output logic [GROUPS-1:0][1:0]              lane_meta,
  output logic [GROUPS-1:0][CELL_BITS-1:0]    lane_data
);

  for (genvar g = 0; g < GROUPS; g++) begin : g_lane
    logic                 lane_clk;
    logic                 taken;
    logic [CELL_BITS-1:0] data;
    logic [ADDR_BITS-1:0] addr;
    logic [1:0]           meta;
    logic [ADDR_BITS-1:0] addr_q;
    logic [1:0]           meta_q;
    logic [CELL_BITS-1:0] data_q;

    assign taken = |lane_select[g];

    // AND-OR SELECT
    always_comb begin
      data = '0;
      addr = '0;
      meta = '0;
      for (int p = 0; p < PORTS; p++) begin
        data = data | (wr_data[p] & {CELL_BITS{lane_select[g][p]}});
        addr = addr | (wr_addr[p] & {ADDR_BITS{lane_select[g][p]}});
        meta = meta | (wr_meta[p] & {2{lane_select[g][p]}});
      end
    end

    // LANE REGISTER
    clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (taken),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      addr_q <= addr;
      meta_q <= meta;
      data_q <= data;
    end

    assign lane_addr[g] = addr_q;
    assign lane_meta[g] = meta_q;
    assign lane_data[g] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[g] <= 1'b0;
      end else begin
        lane_valid[g] <= taken;
      end
    end

`ifndef SYNTHESIS

  // CHECKS
  // Assertions start once this module's reset has been seen low at two edges in
  // a row, so that a random start state in simulation is never judged.
  bit reset_low;
  bit checks_on;

  initial reset_low = 1'b0;
  initial checks_on = 1'b0;

  always @(posedge clk) begin
    reset_low <= rst_n === 1'b0;
    if (reset_low && rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

    lane_group_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      lane_valid[g] |-> cell_group(lane_addr[g]) == 2'(g))
      else $error("write of another group's cell on lane %0d", g);
`endif
  end

endmodule
