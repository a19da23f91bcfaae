// Packet buffer: four bank groups of four 256x128 macros and the read mux.
module top_packet_buffer
  import ingress_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  // READ
  input  logic                              read_valid,
  input  logic [1:0]                        read_group,
  input  logic [ADDR_BITS-1:0]              read_addr,
  // WRITES FROM THE LANES
  input  logic [GROUPS-1:0]                 lane_valid,
  input  logic [GROUPS-1:0][ADDR_BITS-1:0]  lane_addr,
  input  logic [GROUPS-1:0][CELL_BITS-1:0]  lane_data,
  // READ DATA, THREE EDGES AFTER THE READ
  output logic [CELL_BITS-1:0]              read_data
);

  localparam int HALF_BITS   = CELL_BITS / 2;
  localparam int GATE_BITS   = 32;
  localparam int GATE_SLICES = CELL_BITS / GATE_BITS;

  logic [GROUPS-1:0][1:0]                 source;        // group and depth half of the read, at the group registers
  logic [GROUPS-1:0][1:0]                 source_sram;   // the same, beside the macro outputs
  logic [GROUPS-1:0][1:0][CELL_BITS-1:0]  macro_data;
  logic [CELL_BITS-1:0]                   selected;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                 read_hit;
    logic                 access;
    logic [ADDR_BITS-3:0] access_row;    // depth half and macro row
    logic [1:0]           half_enable;
    logic                 write;
    logic [7:0]           row;
    logic [GATE_SLICES-1:0] data_clk;   // one gate per 32-bit slice
    logic [CELL_BITS-1:0] write_data;

    // GROUP REGISTERS
    // The scheduler gives a group to one read or one write per cycle.
    assign read_hit    = read_valid && read_group == 2'(g);
    assign access      = read_hit || lane_valid[g];
    assign access_row  = read_hit ? read_addr[ADDR_BITS-1:2] : lane_addr[g][ADDR_BITS-1:2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_enable <= '0;
        write       <= 1'b0;
        source[g]   <= '0;
      end else begin
        half_enable <= {access && access_row[8], access && !access_row[8]};
        write       <= lane_valid[g] && !read_hit;
        source[g]   <= {read_hit && read_addr[10], read_hit && !read_addr[10]};
      end
    end

    always_ff @(posedge clk) begin
      row <= access_row[7:0];
    end

    // Each 32-bit slice of the write data has a clock gate of its own, so that
    // no gate needs a tree of its own behind it (run 024).
    for (genvar s = 0; s < GATE_SLICES; s++) begin : g_slice
      clock_gate u_data_gate (
        .clk       (clk),
        .enable    (lane_valid[g]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (data_clk[s])
      );

      always_ff @(posedge data_clk[s]) begin
        write_data[s*GATE_BITS +: GATE_BITS] <= lane_data[g][s*GATE_BITS +: GATE_BITS];
      end
    end

    // MACROS
    // Bits 127:0 of a cell sit in the low macro of a pair, 255:128 in the high.
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x128 u_low (
        .clk        (clk),
        .enable     (half_enable[h]),
        .write      (write),
        .address    (row),
        .write_data (write_data[HALF_BITS-1:0]),
        .read_data  (macro_data[g][h][HALF_BITS-1:0])
      );

      sram_256x128 u_high (
        .clk        (clk),
        .enable     (half_enable[h]),
        .write      (write),
        .address    (row),
        .write_data (write_data[CELL_BITS-1:HALF_BITS]),
        .read_data  (macro_data[g][h][CELL_BITS-1:HALF_BITS])
      );
    end
  end

  // READ MUX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_sram <= '0;
    end else begin
      source_sram <= source;
    end
  end

  // The read mux is a chain of merges along the spine, one under each group's
  // pairs west of the keep-out, from the west edge towards the read data
  // register, and one under the three pairs east of the keep-out (group 2's
  // upper depth half and group 3). The two merged words meet at the register.
  logic [CELL_BITS-1:0] west_merged_0;
  logic [CELL_BITS-1:0] west_merged_1;
  logic [CELL_BITS-1:0] west_merged_2;
  logic [CELL_BITS-1:0] east_merged;

  top_read_merge #(.SOURCES(2)) u_west_merge_0 (
    .chain_in ('0),
    .data     ({macro_data[0][1], macro_data[0][0]}),
    .select   ({source_sram[0][1], source_sram[0][0]}),
    .merged   (west_merged_0)
  );

  top_read_merge #(.SOURCES(2)) u_west_merge_1 (
    .chain_in (west_merged_0),
    .data     ({macro_data[1][1], macro_data[1][0]}),
    .select   ({source_sram[1][1], source_sram[1][0]}),
    .merged   (west_merged_1)
  );

  top_read_merge #(.SOURCES(1)) u_west_merge_2 (
    .chain_in (west_merged_1),
    .data     (macro_data[2][0]),
    .select   (source_sram[2][0]),
    .merged   (west_merged_2)
  );

  top_read_merge #(.SOURCES(3)) u_east_merge (
    .chain_in ('0),
    .data     ({macro_data[3][1], macro_data[3][0], macro_data[2][1]}),
    .select   ({source_sram[3][1], source_sram[3][0], source_sram[2][1]}),
    .merged   (east_merged)
  );

  assign selected = west_merged_2 | east_merged;

  always_ff @(posedge clk) begin
    read_data <= selected;
  end

`ifndef SYNTHESIS
  // CHECKS
  // Reads and writes reach the macros two edges after these inputs, so their
  // order here is their order at the macros. A cell holds data from its
  // write until its read.
  logic [(1 << ADDR_BITS)-1:0] holds_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds_data <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (lane_valid[g]) begin
          holds_data[lane_addr[g]] <= 1'b1;
        end
      end
      if (read_valid) begin
        holds_data[read_addr] <= 1'b0;
      end
    end
  end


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

  write_before_read_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    read_valid |-> holds_data[read_addr])
    else $error("read of cell %0d before its write", read_addr);

  for (genvar g = 0; g < GROUPS; g++) begin : g_check
    read_before_reuse_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      lane_valid[g] |-> !holds_data[lane_addr[g]])
      else $error("cell %0d written again before its read", lane_addr[g]);

    access_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(lane_valid[g] && read_valid && read_group == 2'(g)))
      else $error("read and write in group %0d in one cycle", g);

    read_group_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      read_valid |-> cell_group(read_addr) == read_group)
      else $error("read of a cell outside its group");
  end
`endif

endmodule
