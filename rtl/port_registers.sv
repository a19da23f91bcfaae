// Register slave of the port block on the core-clock register bus.
module port_registers
  import ingress_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               port_index,

  input  logic                     reg_req,
  input  logic                     reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              reg_addr,    // bits 1:0 are ignored
  input  logic [31:0]              reg_wdata,   // no field above bit 23
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic                     reg_err,

  output logic                     dscp_mode,
  output logic [2:0]               default_class,
  output logic [4:0]               urgent_level,
  output logic [23:0]              pcp_map,
  output logic [191:0]             dscp_map,
  output logic [CLASSES-1:0][10:0] staged_base,
  output logic [CLASSES-1:0][10:0] staged_limit,
  output logic [CLASSES-1:0]       staged_enable,
  output logic [CLASSES-1:0]       pending,
  output logic [CLASSES-1:0][10:0] headroom,
  output logic [CLASSES-1:0][10:0] xoff_level,
  output logic [CLASSES-1:0][10:0] xon_level,
  input  logic [CLASSES-1:0]       apply,

  input  logic [5:0]               fifo_words,
  input  logic                     mac_up,
  input  logic [CLASSES-1:0][11:0] occupancy,
  input  logic [CLASSES-1:0]       xoff_state,
  input  logic [CLASSES-1:0]       class_open,

  input  logic [CLASSES-1:0][31:0] packets,
  input  logic [CLASSES-1:0][47:0] octets,
  input  logic [CLASSES-1:0]       octets_settling,
  input  logic [CLASSES-1:0][31:0] drops,
  input  logic [CLASSES-1:0][31:0] cuts,
  input  logic [31:0]              runts,
  input  logic [31:0]              overflows,
  input  logic [31:0]              errors,
  input  logic [31:0]              unmapped
);

  // FIELDS OF A CLASS BLOCK
  localparam logic [2:0] FIELD_BASE     = 3'd0;
  localparam logic [2:0] FIELD_LIMIT    = 3'd1;
  localparam logic [2:0] FIELD_HEADROOM = 3'd2;
  localparam logic [2:0] FIELD_XOFF     = 3'd3;
  localparam logic [2:0] FIELD_XON      = 3'd4;
  localparam logic [2:0] FIELD_STATUS   = 3'd5;

  localparam logic [2:0] FIELD_PACKETS   = 3'd0;
  localparam logic [2:0] FIELD_OCTETS_LO = 3'd1;
  localparam logic [2:0] FIELD_OCTETS_HI = 3'd2;
  localparam logic [2:0] FIELD_DROPS     = 3'd3;
  localparam logic [2:0] FIELD_CUTS      = 3'd4;

  // DECODE
  logic [9:0] word;
  logic [2:0] class_field;
  logic [2:0] block_class;
  logic       class_exists;
  logic       hit_ctrl;
  logic       hit_urgent;
  logic       hit_status;
  logic       hit_pcp;
  logic       hit_dscp;
  logic       hit_config;
  logic       hit_class_status;
  logic       hit_counter;
  logic       hit_port_counter;
  logic       hit_writable;
  logic       hit_read_only;

  assign word         = reg_addr[11:2];
  assign block_class  = word[5:3];
  assign class_field  = word[2:0];
  assign class_exists = {1'b0, block_class} < 4'(CLASSES);

  assign hit_ctrl         = word == 10'h000;
  assign hit_urgent       = word == 10'h001;
  assign hit_status       = word == 10'h002;
  assign hit_pcp          = word == 10'h004;
  assign hit_dscp         = word[9:3] == 7'h01;
  assign hit_config       = word[9:6] == 4'h1 & class_exists & class_field <= FIELD_XON;
  assign hit_class_status = word[9:6] == 4'h1 & class_exists & class_field == FIELD_STATUS;
  assign hit_counter      = word[9:6] == 4'h4 & class_exists & class_field <= FIELD_CUTS;
  assign hit_port_counter = word[9:2] == 8'h60;

  assign hit_writable  = hit_ctrl | hit_urgent | hit_pcp | hit_dscp | hit_config;
  assign hit_read_only = hit_status | hit_class_status | hit_counter | hit_port_counter;

  // REQUEST STAGE
  logic        busy;
  logic        access_write;
  logic        access_error;
  logic        access_ctrl;
  logic        access_urgent;
  logic        access_status;
  logic        access_pcp;
  logic        access_dscp;
  logic        access_config;
  logic        access_class_status;
  logic        access_counter;
  logic        access_port_counter;
  logic [2:0]  access_class;
  logic [2:0]  access_field;
  logic [1:0]  access_port_index;
  logic        access_octets_lo;
  logic [23:0] access_data;
  logic        finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (reg_req & ~busy) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req & ~busy) begin
      access_write        <= reg_write;
      access_error        <= ~(hit_writable | hit_read_only) | (reg_write & hit_read_only);
      access_ctrl         <= hit_ctrl;
      access_urgent       <= hit_urgent;
      access_status       <= hit_status;
      access_pcp          <= hit_pcp;
      access_dscp         <= hit_dscp;
      access_config       <= hit_config;
      access_class_status <= hit_class_status;
      access_counter      <= hit_counter;
      access_port_counter <= hit_port_counter;
      access_class        <= block_class;
      access_field        <= class_field;
      access_port_index   <= word[1:0];
      access_octets_lo    <= hit_counter & class_field == FIELD_OCTETS_LO;
      access_data         <= reg_wdata[23:0];
    end
  end

  // The octet pair is read while the high part has no carry to take, which
  // holds the access for one cycle at most.
  logic [CLASSES-1:0] access_select;
  logic               octets_wait;
  logic               write_now;

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      access_select[index] = access_class == 3'(index);
    end
  end

  assign octets_wait = access_octets_lo & ~access_write & |(octets_settling & access_select);
  assign finish      = busy & ~octets_wait;
  assign write_now   = busy & access_write & ~access_error;

  // PORT CONFIGURATION
  logic port_clk;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (write_now & (access_ctrl | access_urgent | access_pcp | access_dscp)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      dscp_mode     <= 1'b0;
      default_class <= 3'd0;
      urgent_level  <= 5'd16;
      for (int pcp = 0; pcp < 8; pcp++) begin
        pcp_map[3*pcp +: 3] <= 3'(pcp >> 1);
      end
      for (int dscp = 0; dscp < 64; dscp++) begin
        dscp_map[3*dscp +: 3] <= 3'(dscp >> 4);
      end
    end else begin
      if (access_ctrl) begin
        dscp_mode     <= access_data[0];
        default_class <= access_data[6:4];
      end

      if (access_urgent) begin
        urgent_level <= access_data[4:0];
      end

      if (access_pcp) begin
        pcp_map <= access_data[23:0];
      end

      // One constant slice per register keeps every reader of the RTL on the
      // same decode; a part-select at a variable base was read wrongly.
      for (int bank = 0; bank < 8; bank++) begin
        if (access_dscp && access_field == 3'(bank)) begin
          dscp_map[24*bank +: 24] <= access_data[23:0];
        end
      end
    end
  end

  // CLASS CONFIGURATION
  logic [CLASSES-1:0][10:0] written_base;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    localparam logic       RESET_ENABLE = class_index < 4;
    localparam logic [1:0] RESET_SLOT   = 2'(class_index);

    logic        class_clk;
    logic        write_class;
    logic        write_carve;
    logic [10:0] base_value;
    logic [10:0] pair_base_value;
    logic [10:0] limit_value;
    logic        enable_value;
    logic [10:0] headroom_value;
    logic [10:0] xoff_value;
    logic [10:0] xon_value;

    // A BASE write only stages the base of the next pair; a LIMIT write completes
    // the pair with the base written last and sets the pending bit. The pair takes
    // effect as that LIMIT write completed it, whatever BASE is written meanwhile.
    assign write_class = write_now & access_config & access_select[class_index];
    assign write_carve = write_class & (access_field == FIELD_LIMIT);

    clock_gate u_class_gate (
      .clk       (clk),
      .enable    (write_class),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (class_clk)
    );

    always_ff @(posedge class_clk) begin
      if (!rst_n) begin
        base_value      <= RESET_ENABLE ? {port_index, RESET_SLOT, 6'd0} : 11'd0;
        pair_base_value <= RESET_ENABLE ? {port_index, RESET_SLOT, 6'd0} : 11'd0;
        limit_value     <= RESET_ENABLE ? {port_index, RESET_SLOT, 6'd63} : 11'd0;
        enable_value    <= RESET_ENABLE;
        headroom_value  <= 11'd48;
        xoff_value      <= 11'h7FF;
        xon_value       <= 11'd0;
      end else begin
        case (access_field)
          FIELD_BASE:     base_value <= access_data[10:0];
          FIELD_LIMIT: begin
            pair_base_value <= base_value;
            limit_value     <= access_data[10:0];
            enable_value    <= access_data[16];
          end
          FIELD_HEADROOM: headroom_value <= access_data[10:0];
          FIELD_XOFF:     xoff_value <= access_data[10:0];
          FIELD_XON:      xon_value <= access_data[10:0];
          default: ;
        endcase
      end
    end

    assign written_base[class_index]  = base_value;
    assign staged_base[class_index]   = pair_base_value;
    assign staged_limit[class_index]  = limit_value;
    assign staged_enable[class_index] = enable_value;
    assign headroom[class_index]      = headroom_value;
    assign xoff_level[class_index]    = xoff_value;
    assign xon_level[class_index]     = xon_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[class_index] <= 1'b0;
      end else if (write_carve) begin
        pending[class_index] <= 1'b1;
      end else if (apply[class_index]) begin
        pending[class_index] <= 1'b0;
      end
    end
  end

  // OCTET SNAPSHOT
  logic [CLASSES-1:0][15:0] octets_high;
  logic                     snapshot;
  logic                     snapshot_clk;

  assign snapshot = finish & access_octets_lo & ~access_write;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int index = 0; index < CLASSES; index++) begin
      if (!rst_n) begin
        octets_high[index] <= 16'd0;
      end else if (access_select[index]) begin
        octets_high[index] <= octets[index][47:32];
      end
    end
  end

  // READ DATA
  logic [31:0] class_value;
  logic [31:0] counter_value;
  logic [31:0] port_value;
  logic [31:0] read_value;

  always_comb begin
    class_value   = 32'd0;
    counter_value = 32'd0;
    for (int index = 0; index < CLASSES; index++) begin
      if (access_select[index]) begin
        case (access_field)
          FIELD_BASE:     class_value = {21'd0, written_base[index]};
          FIELD_LIMIT:    class_value = {15'd0, staged_enable[index], 5'd0, staged_limit[index]};
          FIELD_HEADROOM: class_value = {21'd0, headroom[index]};
          FIELD_XOFF:     class_value = {21'd0, xoff_level[index]};
          FIELD_XON:      class_value = {21'd0, xon_level[index]};
          FIELD_STATUS:   class_value = {13'd0, class_open[index], pending[index], xoff_state[index],
                                         4'd0, occupancy[index]};
          default:        class_value = 32'd0;
        endcase

        case (access_field)
          FIELD_PACKETS:   counter_value = packets[index];
          FIELD_OCTETS_LO: counter_value = octets[index][31:0];
          FIELD_OCTETS_HI: counter_value = {16'd0, octets_high[index]};
          FIELD_DROPS:     counter_value = drops[index];
          FIELD_CUTS:      counter_value = cuts[index];
          default:         counter_value = 32'd0;
        endcase
      end
    end
  end

  always_comb begin
    port_value = 32'd0;
    if (access_ctrl) begin
      port_value = {25'd0, default_class, 3'd0, dscp_mode};
    end else if (access_urgent) begin
      port_value = {27'd0, urgent_level};
    end else if (access_status) begin
      port_value = {23'd0, mac_up, 2'd0, fifo_words};
    end else if (access_pcp) begin
      port_value = {8'd0, pcp_map};
    end else if (access_dscp) begin
      port_value = {8'd0, dscp_map[24*access_field +: 24]};
    end else if (access_port_counter) begin
      case (access_port_index)
        2'd0:    port_value = runts;
        2'd1:    port_value = overflows;
        2'd2:    port_value = errors;
        default: port_value = unmapped;
      endcase
    end
  end

  always_comb begin
    read_value = port_value;
    if (access_config | access_class_status) begin
      read_value = class_value;
    end else if (access_counter) begin
      read_value = counter_value;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      reg_err   <= 1'b0;
    end else begin
      reg_ack   <= finish;
      reg_rdata <= (finish & ~access_write & ~access_error) ? read_value : 32'd0;
      reg_err   <= finish & access_error;
    end
  end

endmodule
