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

  localparam int GATE_BITS   = 32;
  localparam int GATE_SLICES = CELL_BITS / GATE_BITS;

  // LANE CHAINS
  // One segment per partition stands in the spine under it. Lane g is gathered
  // by two chains that meet at LANE_MEET[g], a segment boundary near the
  // group's macro pairs: segments west of it pass their partial lane east,
  // the others pass it west. Every boundary is then crossed by one partial word
  // per lane. Groups 0 and 1 meet west of the keep-out and groups 2 and 3 in
  // the corridor, so that no chain holds more than five segments: six, for
  // groups 0 and 3 meeting beside their own pairs, missed setup by 162 ps on
  // global routes (run 026).
  localparam logic [GROUPS-1:0][2:0] LANE_MEET = {3'd5, 3'd5, 3'd3, 3'd3};   // group 3 .. group 0

  logic [PORTS-1:0][LANE_BITS-1:0]              entry;
  logic [PORTS-1:0][GROUPS-1:0]                 port_select;
  logic [PORTS-1:0][GROUPS-1:0][LANE_BITS-1:0]  chain_in;
  logic [PORTS-1:0][GROUPS-1:0][LANE_BITS-1:0]  chain_out;

  for (genvar p = 0; p < PORTS; p++) begin : g_segment
    assign entry[p] = {wr_meta[p], wr_addr[p], wr_data[p]};

    for (genvar g = 0; g < GROUPS; g++) begin : g_link
      assign port_select[p][g] = lane_select[g][p];
      if (p < int'(LANE_MEET[g])) begin : g_east
        if (p == 0) begin : g_end
          assign chain_in[p][g] = '0;
        end else begin : g_next
          assign chain_in[p][g] = chain_out[p-1][g];
        end
      end else begin : g_west
        if (p == PORTS - 1) begin : g_end
          assign chain_in[p][g] = '0;
        end else begin : g_next
          assign chain_in[p][g] = chain_out[p+1][g];
        end
      end
    end

    top_lane_segment u_segment (
      .select    (port_select[p]),
      .entry     (entry[p]),
      .chain_in  (chain_in[p]),
      .chain_out (chain_out[p])
    );
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_lane
    logic [GATE_SLICES:0] lane_clk;   // one gate per 32-bit data slice, the last for address and meta
    logic                 taken;
    logic [LANE_BITS-1:0] word;
    logic [CELL_BITS-1:0] data;
    logic [ADDR_BITS-1:0] addr;
    logic [1:0]           meta;
    logic [ADDR_BITS-1:0] addr_q;
    logic [1:0]           meta_q;
    logic [CELL_BITS-1:0] data_q;

    assign taken = |lane_select[g];

    // MEETING OF THE TWO CHAINS
    assign word = chain_out[int'(LANE_MEET[g]) - 1][g] | chain_out[int'(LANE_MEET[g])][g];
    assign {meta, addr, data} = word;

    // LANE REGISTER
    // Each 32-bit slice of the data has a clock gate of its own, and the address
    // and meta another, so that each gate drives its flops without a tree of its
    // own behind it: one gate for all 269 flops put a three-level tree after
    // the gate and the flops about 100 ps late (run 024).
    for (genvar s = 0; s <= GATE_SLICES; s++) begin : g_gate
      clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (taken),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (lane_clk[s])
      );
    end

    for (genvar s = 0; s < GATE_SLICES; s++) begin : g_slice
      always_ff @(posedge lane_clk[s]) begin
        data_q[s*GATE_BITS +: GATE_BITS] <= data[s*GATE_BITS +: GATE_BITS];
      end
    end

    always_ff @(posedge lane_clk[GATE_SLICES]) begin
      addr_q <= addr;
      meta_q <= meta;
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
