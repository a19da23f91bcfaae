// Ingress port partition: one MAC stream into the shared packet buffer.
module ingress_port
  import ingress_pkg::*;
(
  // MAC
  input  logic         mac_rx_clk,
  input  logic         mac_rx_rst_n,
  input  logic         mac_rx_valid,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic [3:0]   mac_rx_empty,
  input  logic         mac_rx_err,
  input  logic [127:0] mac_rx_data,
  output logic [7:0]   pfc_xoff,

  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // WRITE STAGING
  output logic         wr_valid,
  output logic [10:0]  wr_addr,
  output logic [1:0]   wr_group,
  output logic [1:0]   wr_meta,
  output logic [255:0] wr_data,
  output logic         wr_urgent,
  input  logic         wr_grant,

  // READ DESCRIPTORS
  output logic         rd_valid,
  output logic [2:0]   rd_class,
  output logic [10:0]  rd_addr,
  input  logic         rd_credit,
  input  logic [2:0]   rd_credit_class,

  // REGISTER BUS
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,       // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,

  // PLACEMENT
  input  logic [2:0]   port_index     // tied at the top, sets the reset carve
);

  // RESETS
  logic core_reset_n;
  logic mac_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  reset_sync u_mac_reset (
    .clk        (mac_rx_clk),
    .rst_pin_n  (mac_rx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (mac_reset_n)
  );

  // SCAN
  assign scan_out = 6'd0;

  // MAC SIDE
  logic         fifo_write;
  logic [4:0]   fifo_write_addr;
  logic [137:0] fifo_write_word;
  logic [5:0]   write_gray;
  logic [5:0]   read_gray;
  logic         mac_up;
  logic         mac_parked;
  logic         core_up;

  port_mac_rx u_mac_rx (
    .mac_clk         (mac_rx_clk),
    .mac_rst_n       (mac_reset_n),
    .scan_en         (scan_en),
    .rx_valid        (mac_rx_valid),
    .rx_sop          (mac_rx_sop),
    .rx_eop          (mac_rx_eop),
    .rx_empty        (mac_rx_empty),
    .rx_err          (mac_rx_err),
    .rx_data         (mac_rx_data),
    .fifo_write      (fifo_write),
    .fifo_write_addr (fifo_write_addr),
    .fifo_write_word (fifo_write_word),
    .core_up         (core_up),
    .read_gray       (read_gray),
    .write_gray      (write_gray),
    .mac_up          (mac_up),
    .mac_parked      (mac_parked)
  );

  // MAC FIFO
  logic         fifo_read;
  logic [4:0]   fifo_read_addr;
  logic [137:0] fifo_read_word;

  regfile_32x46 u_fifo (
    .write_clk    (mac_rx_clk),
    .write_enable (fifo_write),
    .write_addr   (fifo_write_addr),
    .write_data   (fifo_write_word),
    .read_clk     (core_clk),
    .read_enable  (fifo_read),
    .read_addr    (fifo_read_addr),
    .read_data    (fifo_read_word)
  );

  // FIFO READ
  logic         mac_up_seen;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_sop;
  logic         word_eop;
  logic [3:0]   word_empty;
  logic         word_err;
  logic         word_overflow;
  logic         word_lost;
  logic         word_close;
  logic         word_take;
  logic         packet_open;
  logic [4:0]   urgent_level;
  logic [5:0]   fifo_words;

  port_fifo_read u_fifo_read (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .write_gray     (write_gray),
    .mac_up         (mac_up),
    .mac_parked     (mac_parked),
    .read_gray      (read_gray),
    .core_up        (core_up),
    .mac_up_seen    (mac_up_seen),
    .fifo_read      (fifo_read),
    .fifo_read_addr (fifo_read_addr),
    .fifo_read_word (fifo_read_word),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sop       (word_sop),
    .word_eop       (word_eop),
    .word_empty     (word_empty),
    .word_err       (word_err),
    .word_overflow  (word_overflow),
    .word_lost      (word_lost),
    .word_close     (word_close),
    .word_take      (word_take),
    .packet_open    (packet_open),
    .urgent_level   (urgent_level),
    .fifo_words     (fifo_words),
    .urgent         (wr_urgent)
  );

  // CLASSIFIER
  logic         first_take;
  logic         second_take;
  logic         class_done;
  logic [2:0]   class_value;
  logic         dscp_mode;
  logic [2:0]   default_class;
  logic [23:0]  pcp_map;
  logic [191:0] dscp_map;

  port_classifier u_classifier (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .first_take    (first_take),
    .second_take   (second_take),
    .word_data     (word_data),
    .dscp_mode     (dscp_mode),
    .default_class (default_class),
    .pcp_map       (pcp_map),
    .dscp_map      (dscp_map),
    .class_done    (class_done),
    .class_value   (class_value)
  );

  // CELL ASSEMBLER
  logic [CLASSES-1:0] admit_ok;
  logic [CLASSES-1:0] pending;
  logic [CLASSES-1:0] free_two;
  logic [CLASSES-1:0] class_open;
  logic [CLASSES-1:0] admit_now;
  logic               staging_room;
  logic               push_valid;
  logic [CLASSES-1:0] push_select;
  logic [2:0]         push_class;
  logic [1:0]         push_meta;
  logic [255:0]       push_data;
  logic               end_valid;
  logic               end_accept;
  logic               end_runt;
  logic               end_unmapped;
  logic               end_drop;
  logic               end_cut;
  logic               end_error;
  logic               end_overflow;
  logic [2:0]         end_class;
  logic [16:0]        end_bytes;
  logic               lost_event;

  port_assembler u_assembler (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_sop      (word_sop),
    .word_eop      (word_eop),
    .word_empty    (word_empty),
    .word_err      (word_err),
    .word_overflow (word_overflow),
    .word_lost     (word_lost),
    .word_close    (word_close),
    .word_take     (word_take),
    .packet_open   (packet_open),
    .first_take    (first_take),
    .second_take   (second_take),
    .class_done    (class_done),
    .class_value   (class_value),
    .admit_ok      (admit_ok),
    .pending       (pending),
    .free_two      (free_two),
    .class_open    (class_open),
    .admit_now     (admit_now),
    .staging_room  (staging_room),
    .push_valid    (push_valid),
    .push_select   (push_select),
    .push_class    (push_class),
    .push_meta     (push_meta),
    .push_data     (push_data),
    .end_valid     (end_valid),
    .end_accept    (end_accept),
    .end_runt      (end_runt),
    .end_unmapped  (end_unmapped),
    .end_drop      (end_drop),
    .end_cut       (end_cut),
    .end_error     (end_error),
    .end_overflow  (end_overflow),
    .end_class     (end_class),
    .end_bytes     (end_bytes),
    .lost_event    (lost_event)
  );

  // CREDIT RETURN
  logic       credit_return;
  logic [2:0] credit_class;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_return <= 1'b0;
      credit_class  <= 3'd0;
    end else begin
      credit_return <= rd_credit;
      credit_class  <= rd_credit_class;
    end
  end

  // CLASS QUEUES
  logic [CLASSES-1:0][10:0] staged_base;
  logic [CLASSES-1:0][10:0] staged_limit;
  logic [CLASSES-1:0]       staged_enable;
  logic [CLASSES-1:0][10:0] headroom;
  logic [CLASSES-1:0][10:0] xoff_level;
  logic [CLASSES-1:0][10:0] xon_level;
  logic [CLASSES-1:0]       apply;
  logic [10:0]              push_addr;
  logic [1:0]               push_group;
  logic [CLASSES-1:0]       desc_advance;
  logic [CLASSES-1:0][10:0] desc_addr;
  logic [CLASSES-1:0][11:0] occupancy;
  logic [CLASSES-1:0]       xoff_state;

  port_class_queues u_class_queues (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .port_index      (port_index),
    .staged_base     (staged_base),
    .staged_limit    (staged_limit),
    .staged_enable   (staged_enable),
    .pending         (pending),
    .headroom        (headroom),
    .xoff_level      (xoff_level),
    .xon_level       (xon_level),
    .pcp_map         (pcp_map),
    .apply           (apply),
    .push_valid      (push_valid),
    .push_select     (push_select),
    .class_open      (class_open),
    .admit_now       (admit_now),
    .admit_ok        (admit_ok),
    .free_two        (free_two),
    .push_addr       (push_addr),
    .push_group      (push_group),
    .desc_advance    (desc_advance),
    .desc_addr       (desc_addr),
    .credit_return   (credit_return),
    .credit_class    (credit_class),
    .occupancy       (occupancy),
    .xoff_state      (xoff_state),
    .pfc_xoff        (pfc_xoff)
  );

  // WRITE STAGING
  logic [2:0] head_class;

  port_write_staging u_write_staging (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_addr  (push_addr),
    .push_group (push_group),
    .push_meta  (push_meta),
    .push_class (push_class),
    .push_data  (push_data),
    .room       (staging_room),
    .wr_grant   (wr_grant),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_group   (wr_group),
    .wr_meta    (wr_meta),
    .wr_data    (wr_data),
    .head_class (head_class)
  );

  // DESCRIPTOR PUSH
  port_descriptor_push u_descriptor_push (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .wr_grant      (wr_grant),
    .grant_class   (head_class),
    .credit_return (credit_return),
    .desc_addr     (desc_addr),
    .desc_advance  (desc_advance),
    .rd_valid      (rd_valid),
    .rd_class      (rd_class),
    .rd_addr       (rd_addr)
  );

  // COUNTERS
  logic [CLASSES-1:0][31:0] packets;
  logic [CLASSES-1:0][47:0] octets;
  logic [CLASSES-1:0]       octets_settling;
  logic [CLASSES-1:0][31:0] drops;
  logic [CLASSES-1:0][31:0] cuts;
  logic [31:0]              runts;
  logic [31:0]              overflows;
  logic [31:0]              errors;
  logic [31:0]              unmapped;

  port_counters u_counters (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .end_valid       (end_valid),
    .end_accept      (end_accept),
    .end_runt        (end_runt),
    .end_unmapped    (end_unmapped),
    .end_drop        (end_drop),
    .end_cut         (end_cut),
    .end_error       (end_error),
    .end_overflow    (end_overflow),
    .end_class       (end_class),
    .end_bytes       (end_bytes),
    .lost_event      (lost_event),
    .packets         (packets),
    .octets          (octets),
    .octets_settling (octets_settling),
    .drops           (drops),
    .cuts            (cuts),
    .runts           (runts),
    .overflows       (overflows),
    .errors          (errors),
    .unmapped        (unmapped)
  );

  // REGISTERS
  port_registers u_registers (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .port_index      (port_index),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .dscp_mode       (dscp_mode),
    .default_class   (default_class),
    .urgent_level    (urgent_level),
    .pcp_map         (pcp_map),
    .dscp_map        (dscp_map),
    .staged_base     (staged_base),
    .staged_limit    (staged_limit),
    .staged_enable   (staged_enable),
    .pending         (pending),
    .headroom        (headroom),
    .xoff_level      (xoff_level),
    .xon_level       (xon_level),
    .apply           (apply),
    .fifo_words      (fifo_words),
    .mac_up          (mac_up_seen),
    .occupancy       (occupancy),
    .xoff_state      (xoff_state),
    .class_open      (class_open),
    .packets         (packets),
    .octets          (octets),
    .octets_settling (octets_settling),
    .drops           (drops),
    .cuts            (cuts),
    .runts           (runts),
    .overflows       (overflows),
    .errors          (errors),
    .unmapped        (unmapped)
  );

endmodule
