// Read path: descriptor select, tags, start-of-packet state and the cell output.
module top_read_path
  import ingress_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  // GRANT AND DESCRIPTORS
  input  logic [PORTS-1:0]                  grant,
  input  logic                              grant_valid,
  input  logic [1:0]                        grant_group,
  input  logic [PORTS-1:0][2:0]             granted_class,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]   granted_addr,
  // READ TO THE BUFFER
  output logic                              read_valid,
  output logic [1:0]                        read_group,
  output logic [ADDR_BITS-1:0]              read_addr,
  // BUFFER RETURNS
  input  logic [1:0]                        read_meta,   // two edges after read_addr
  input  logic [CELL_BITS-1:0]              read_data,   // three edges after read_addr
  // CELL OUTPUT
  output logic                              cell_valid,
  output logic [CELL_BITS-1:0]              cell_data,
  output logic [2:0]                        cell_port,
  output logic [2:0]                        cell_class,
  output logic                              cell_sop,
  output logic                              cell_eop,
  output logic [4:0]                        cell_bytes,
  output logic                              cell_err
);

  logic [2:0]                    port_select;
  logic [2:0]                    class_select;
  logic [ADDR_BITS-1:0]          addr_select;
  logic [4:2]                    stage_valid;
  logic [4:1][2:0]               stage_port;
  logic [4:1][2:0]               stage_class;
  logic [PORTS-1:0][CLASSES-1:0] at_start;     // the next cell of this port and class starts a packet
  logic [PORTS-1:0][CLASSES-1:0] tag_hit;
  logic                          starts;
  logic                          start_q;
  logic [1:0]                    meta_q;
  logic                          partial;
  logic [4:0]                    byte_count;
  logic                          error_flag;

  // DESCRIPTOR SELECT
  always_comb begin
    port_select  = '0;
    class_select = '0;
    addr_select  = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_select  = port_select | (3'(p) & {3{grant[p]}});
      class_select = class_select | (granted_class[p] & {3{grant[p]}});
      addr_select  = addr_select | (granted_addr[p] & {ADDR_BITS{grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_group     <= grant_group;
    read_addr      <= addr_select;
    stage_port[1]  <= port_select;
    stage_class[1] <= class_select;
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:2], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_port[4:2]  <= stage_port[3:1];
    stage_class[4:2] <= stage_class[3:1];
  end

  // START OF PACKET
  // One bit per port and class, set by a last cell. The metadata arrives
  // together with the tags of stage 3.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        tag_hit[p][c] = stage_valid[3] && stage_port[3] == 3'(p) && stage_class[3] == 3'(c);
      end
    end
    starts = |(at_start & tag_hit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_start <= '1;
      start_q  <= 1'b0;
      meta_q   <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (tag_hit[p][c]) begin
            at_start[p][c] <= read_meta != META_MIDDLE;
          end
        end
      end
      start_q <= starts;
      meta_q  <= read_meta;
    end
  end

  // CELL OUTPUT
  // A partial last cell carries its byte count and error flag in byte 31.
  assign partial    = meta_q == META_LAST_PARTIAL;
  assign byte_count = partial ? read_data[CELL_BITS-8 +: 5] : 5'd31;
  assign error_flag = partial ? read_data[CELL_BITS-1] : meta_q == META_LAST_ERROR;

  always_ff @(posedge clk) begin
    if (!rst_n || !stage_valid[4]) begin
      cell_valid <= 1'b0;
      cell_data  <= '0;
      cell_port  <= '0;
      cell_class <= '0;
      cell_sop   <= 1'b0;
      cell_eop   <= 1'b0;
      cell_bytes <= '0;
      cell_err   <= 1'b0;
    end else begin
      cell_valid <= 1'b1;
      cell_data  <= read_data;
      cell_port  <= stage_port[4];
      cell_class <= stage_class[4];
      cell_sop   <= start_q;
      cell_eop   <= meta_q != META_MIDDLE;
      cell_bytes <= byte_count;
      cell_err   <= error_flag;
    end
  end

endmodule
