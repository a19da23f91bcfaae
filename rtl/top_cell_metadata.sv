// Cell metadata: two bits per cell in flip-flops, read in two stages.
module top_cell_metadata
  import ingress_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  // WRITES FROM THE LANES
  input  logic [GROUPS-1:0]                 lane_valid,
  input  logic [GROUPS-1:0][ADDR_BITS-1:0]  lane_addr,
  input  logic [GROUPS-1:0][1:0]            lane_meta,
  // READ
  input  logic [1:0]                        read_group,
  input  logic [ADDR_BITS-3:0]              read_row,     // a[10:2]
  // METADATA OF THE READ, TWO EDGES LATER
  output logic [1:0]                        read_meta
);

  localparam int ROWS   = 1 << (ADDR_BITS - 2);   // cells per group
  localparam int BLOCKS = 16;                     // read blocks per group
  localparam int DEPTH  = ROWS / BLOCKS;

  logic [GROUPS-1:0][ROWS-1:0][1:0]    meta;
  logic [GROUPS-1:0][BLOCKS-1:0][1:0]  block_meta;
  logic [1:0]                          block_group;
  logic [3:0]                          block_index;

  // STORAGE
  // A cell sits in group g at row a[10:2]. Each row group of eight cells has
  // one clock gate, and a write selects its cell inside the group.
  localparam int GATE_ROWS = 8;
  localparam int GATES     = ROWS / GATE_ROWS;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [ADDR_BITS-3:0] write_row;

    assign write_row = lane_addr[g][ADDR_BITS-1:2];

    for (genvar k = 0; k < GATES; k++) begin : g_gate
      logic gate_clk;

      clock_gate u_row_gate (
        .clk       (clk),
        .enable    (lane_valid[g] && write_row[ADDR_BITS-3:3] == (ADDR_BITS-5)'(k)),
        .rst_n     (1'b1),
        .scan_en   (scan_en),
        .gated_clk (gate_clk)
      );

      for (genvar r = 0; r < GATE_ROWS; r++) begin : g_row
        logic [1:0] stored;

        always_ff @(posedge gate_clk) begin
          if (write_row[2:0] == 3'(r)) begin
            stored <= lane_meta[g];
          end
        end

        assign meta[g][GATE_ROWS * k + r] = stored;
      end
    end
  end

  // READ, FIRST STAGE
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        block_meta[g][b] <= meta[g][DEPTH * b + int'(read_row[4:0])];
      end
    end
    block_group <= read_group;
    block_index <= read_row[8:5];
  end

  // READ, SECOND STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_meta <= '0;
    end else begin
      read_meta <= block_meta[block_group][block_index];
    end
  end

endmodule
