// Sizes and address helpers shared by the partition and the top.
package ingress_pkg;

  // SIZES
  localparam int CLASSES      = 5;   // buffer classes per port, 4 to 8
  localparam int PORTS        = 8;
  localparam int CELL_BITS    = 256;
  localparam int WORD_BITS    = 128;
  localparam int ADDR_BITS    = 11;  // 2,048 cells
  localparam int GROUPS       = 4;
  localparam int LANE_BITS    = 2 + ADDR_BITS + CELL_BITS;  // write lane word: meta, address, data
  localparam int DESC_DEPTH   = 8;   // descriptor FIFO entries per port
  localparam int PORT_CHAINS  = 6;   // scan chains per partition
  localparam int TOP_CHAINS   = 12;  // scan chains of the top's own registers
  localparam int SCAN_CHAINS  = PORTS * PORT_CHAINS + TOP_CHAINS;

  // CELL METADATA
  localparam logic [1:0] META_MIDDLE       = 2'd0;
  localparam logic [1:0] META_LAST_FULL    = 2'd1;
  localparam logic [1:0] META_LAST_ERROR   = 2'd2;
  localparam logic [1:0] META_LAST_PARTIAL = 2'd3;

  // Bank group of a cell address. The fold spreads regions that start at the
  // same offset over different groups.
  function automatic logic [1:0] cell_group(input logic [ADDR_BITS-1:0] address);
    logic [1:0] fold;
    fold = address[3:2] ^ address[5:4] ^ address[7:6] ^ address[9:8] ^ {1'b0, address[10]};
    return address[1:0] ^ fold;
  endfunction

endpackage
