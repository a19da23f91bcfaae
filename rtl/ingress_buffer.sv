// Top of the ingress buffer: eight port partitions, packet buffer, schedulers and APB.
module ingress_buffer
  import ingress_pkg::*;
(
  // MAC PORT 0
  input  logic         mac0_rx_clk,
  input  logic         mac0_rx_rst_n,
  input  logic         mac0_rx_valid,
  input  logic         mac0_rx_sop,
  input  logic         mac0_rx_eop,
  input  logic [3:0]   mac0_rx_empty,
  input  logic         mac0_rx_err,
  input  logic [127:0] mac0_rx_data,
  output logic [7:0]   mac0_pfc_xoff,
  // MAC PORT 1
  input  logic         mac1_rx_clk,
  input  logic         mac1_rx_rst_n,
  input  logic         mac1_rx_valid,
  input  logic         mac1_rx_sop,
  input  logic         mac1_rx_eop,
  input  logic [3:0]   mac1_rx_empty,
  input  logic         mac1_rx_err,
  input  logic [127:0] mac1_rx_data,
  output logic [7:0]   mac1_pfc_xoff,
  // MAC PORT 2
  input  logic         mac2_rx_clk,
  input  logic         mac2_rx_rst_n,
  input  logic         mac2_rx_valid,
  input  logic         mac2_rx_sop,
  input  logic         mac2_rx_eop,
  input  logic [3:0]   mac2_rx_empty,
  input  logic         mac2_rx_err,
  input  logic [127:0] mac2_rx_data,
  output logic [7:0]   mac2_pfc_xoff,
  // MAC PORT 3
  input  logic         mac3_rx_clk,
  input  logic         mac3_rx_rst_n,
  input  logic         mac3_rx_valid,
  input  logic         mac3_rx_sop,
  input  logic         mac3_rx_eop,
  input  logic [3:0]   mac3_rx_empty,
  input  logic         mac3_rx_err,
  input  logic [127:0] mac3_rx_data,
  output logic [7:0]   mac3_pfc_xoff,
  // MAC PORT 4
  input  logic         mac4_rx_clk,
  input  logic         mac4_rx_rst_n,
  input  logic         mac4_rx_valid,
  input  logic         mac4_rx_sop,
  input  logic         mac4_rx_eop,
  input  logic [3:0]   mac4_rx_empty,
  input  logic         mac4_rx_err,
  input  logic [127:0] mac4_rx_data,
  output logic [7:0]   mac4_pfc_xoff,
  // MAC PORT 5
  input  logic         mac5_rx_clk,
  input  logic         mac5_rx_rst_n,
  input  logic         mac5_rx_valid,
  input  logic         mac5_rx_sop,
  input  logic         mac5_rx_eop,
  input  logic [3:0]   mac5_rx_empty,
  input  logic         mac5_rx_err,
  input  logic [127:0] mac5_rx_data,
  output logic [7:0]   mac5_pfc_xoff,
  // MAC PORT 6
  input  logic         mac6_rx_clk,
  input  logic         mac6_rx_rst_n,
  input  logic         mac6_rx_valid,
  input  logic         mac6_rx_sop,
  input  logic         mac6_rx_eop,
  input  logic [3:0]   mac6_rx_empty,
  input  logic         mac6_rx_err,
  input  logic [127:0] mac6_rx_data,
  output logic [7:0]   mac6_pfc_xoff,
  // MAC PORT 7
  input  logic         mac7_rx_clk,
  input  logic         mac7_rx_rst_n,
  input  logic         mac7_rx_valid,
  input  logic         mac7_rx_sop,
  input  logic         mac7_rx_eop,
  input  logic [3:0]   mac7_rx_empty,
  input  logic         mac7_rx_err,
  input  logic [127:0] mac7_rx_data,
  output logic [7:0]   mac7_pfc_xoff,
  // CORE CLOCK AND CELL OUTPUT
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         cell_valid,
  output logic [255:0] cell_data,
  output logic [2:0]   cell_port,
  output logic [2:0]   cell_class,
  output logic         cell_sop,
  output logic         cell_eop,
  output logic [4:0]   cell_bytes,
  output logic         cell_err,
  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,   // chains 48 to 59 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                 core_clock;
  logic                                 apb_clock;
  logic [PORTS-1:0]                     mac_clock;
  logic                                 port_reset_n;   // to the partitions
  logic                                 core_reset_n;   // top core registers
  logic                                 apb_reset_n;
  logic                                 bridge_reset_n;

  logic [PORTS-1:0]                     wr_valid;
  logic [PORTS-1:0][ADDR_BITS-1:0]      wr_addr;
  logic [PORTS-1:0][1:0]                wr_group;
  logic [PORTS-1:0][1:0]                wr_meta;
  logic [PORTS-1:0][CELL_BITS-1:0]      wr_data;
  logic [PORTS-1:0]                     wr_urgent;
  logic [PORTS-1:0]                     wr_grant;
  logic [PORTS-1:0]                     rd_valid;
  logic [PORTS-1:0][2:0]                rd_class;
  logic [PORTS-1:0][ADDR_BITS-1:0]      rd_addr;
  logic [PORTS-1:0]                     rd_credit;
  logic [PORTS-1:0][2:0]                rd_credit_class;
  logic [PORTS-1:0]                     reg_req;
  logic                                 reg_write;
  logic [11:0]                          reg_addr;
  logic [31:0]                          reg_wdata;
  logic [PORTS-1:0]                     port_reg_write;
  logic [PORTS-1:0][11:0]               port_reg_addr;
  logic [PORTS-1:0][31:0]               port_reg_wdata;
  logic [PORTS-1:0]                     reg_ack;
  logic [PORTS-1:0][31:0]               reg_rdata;
  logic [PORTS-1:0]                     reg_err;

  logic                                 apb_req;
  logic                                 apb_req_write;
  logic [15:2]                          apb_req_addr;
  logic [31:0]                          apb_req_wdata;
  logic                                 apb_ack;
  logic [31:0]                          apb_resp_rdata;
  logic                                 apb_resp_err;
  logic                                 bridge_up;
  logic                                 bus_req;
  logic                                 bus_write;
  logic [15:2]                          bus_addr;
  logic [31:0]                          bus_wdata;
  logic                                 bus_done;
  logic [31:0]                          bus_rdata;
  logic                                 bus_err;
  logic                                 top_req;
  logic                                 top_ack;
  logic [31:0]                          top_rdata;
  logic                                 top_err;

  logic [PORTS-1:0]                     pause;
  logic [PORTS-1:0][3:0]                weight;
  logic [63:0][2:0]                     calendar;
  logic                                 calendar_write;
  logic [5:0]                           calendar_index;
  logic [2:0]                           calendar_data;
  logic                                 urgent_loss;

  logic [GROUPS-1:0]                    urgent_waiting;
  logic [GROUPS-1:0]                    read_groups;
  logic                                 grant_valid;
  logic [1:0]                           grant_group;
  logic [PORTS-1:0][2:0]                granted_class;
  logic [PORTS-1:0][ADDR_BITS-1:0]      granted_addr;
  logic [GROUPS-1:0][PORTS-1:0]         lane_select;
  logic [GROUPS-1:0]                    lane_valid;
  logic [GROUPS-1:0][ADDR_BITS-1:0]     lane_addr;
  logic [GROUPS-1:0][1:0]               lane_meta;
  logic [GROUPS-1:0][CELL_BITS-1:0]     lane_data;
  logic                                 read_valid;
  logic [1:0]                           read_group;
  logic [ADDR_BITS-1:0]                 read_addr;
  logic [1:0]                           read_meta;
  logic [CELL_BITS-1:0]                 read_data;

  // CLOCK MUXES FOR SCAN
  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_mac0_clock_mux (
    .func_clk  (mac0_rx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock[0])
  );

  clock_mux u_mac1_clock_mux (
    .func_clk  (mac1_rx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock[1])
  );

  clock_mux u_mac2_clock_mux (
    .func_clk  (mac2_rx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock[2])
  );

  clock_mux u_mac3_clock_mux (
    .func_clk  (mac3_rx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock[3])
  );

  clock_mux u_mac4_clock_mux (
    .func_clk  (mac4_rx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock[4])
  );

  clock_mux u_mac5_clock_mux (
    .func_clk  (mac5_rx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock[5])
  );

  clock_mux u_mac6_clock_mux (
    .func_clk  (mac6_rx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock[6])
  );

  clock_mux u_mac7_clock_mux (
    .func_clk  (mac7_rx_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock[7])
  );

  clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // RESETS
  top_reset_ctrl u_reset_ctrl (
    .core_clk       (core_clock),
    .apb_clk        (apb_clock),
    .core_rst_pin_n (core_rst_n),
    .apb_rst_pin_n  (apb_rst_n),
    .test_mode      (test_mode),
    .port_rst_n     (port_reset_n),
    .core_rst_n     (core_reset_n),
    .apb_rst_n      (apb_reset_n),
    .bridge_rst_n   (bridge_reset_n)
  );

  // PORT PARTITIONS
  ingress_port u_port_0 (
    .mac_rx_clk      (mac_clock[0]),
    .mac_rx_rst_n    (mac0_rx_rst_n),
    .mac_rx_valid    (mac0_rx_valid),
    .mac_rx_sop      (mac0_rx_sop),
    .mac_rx_eop      (mac0_rx_eop),
    .mac_rx_empty    (mac0_rx_empty),
    .mac_rx_err      (mac0_rx_err),
    .mac_rx_data     (mac0_rx_data),
    .pfc_xoff        (mac0_pfc_xoff),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n),
    .wr_valid        (wr_valid[0]),
    .wr_addr         (wr_addr[0]),
    .wr_group        (wr_group[0]),
    .wr_meta         (wr_meta[0]),
    .wr_data         (wr_data[0]),
    .wr_urgent       (wr_urgent[0]),
    .wr_grant        (wr_grant[0]),
    .rd_valid        (rd_valid[0]),
    .rd_class        (rd_class[0]),
    .rd_addr         (rd_addr[0]),
    .rd_credit       (rd_credit[0]),
    .rd_credit_class (rd_credit_class[0]),
    .reg_req         (reg_req[0]),
    .reg_write       (port_reg_write[0]),
    .reg_addr        (port_reg_addr[0]),
    .reg_wdata       (port_reg_wdata[0]),
    .reg_ack         (reg_ack[0]),
    .reg_rdata       (reg_rdata[0]),
    .reg_err         (reg_err[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .port_index      (3'd0)
  );

  ingress_port u_port_1 (
    .mac_rx_clk      (mac_clock[1]),
    .mac_rx_rst_n    (mac1_rx_rst_n),
    .mac_rx_valid    (mac1_rx_valid),
    .mac_rx_sop      (mac1_rx_sop),
    .mac_rx_eop      (mac1_rx_eop),
    .mac_rx_empty    (mac1_rx_empty),
    .mac_rx_err      (mac1_rx_err),
    .mac_rx_data     (mac1_rx_data),
    .pfc_xoff        (mac1_pfc_xoff),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n),
    .wr_valid        (wr_valid[1]),
    .wr_addr         (wr_addr[1]),
    .wr_group        (wr_group[1]),
    .wr_meta         (wr_meta[1]),
    .wr_data         (wr_data[1]),
    .wr_urgent       (wr_urgent[1]),
    .wr_grant        (wr_grant[1]),
    .rd_valid        (rd_valid[1]),
    .rd_class        (rd_class[1]),
    .rd_addr         (rd_addr[1]),
    .rd_credit       (rd_credit[1]),
    .rd_credit_class (rd_credit_class[1]),
    .reg_req         (reg_req[1]),
    .reg_write       (port_reg_write[1]),
    .reg_addr        (port_reg_addr[1]),
    .reg_wdata       (port_reg_wdata[1]),
    .reg_ack         (reg_ack[1]),
    .reg_rdata       (reg_rdata[1]),
    .reg_err         (reg_err[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .port_index      (3'd1)
  );

  ingress_port u_port_2 (
    .mac_rx_clk      (mac_clock[2]),
    .mac_rx_rst_n    (mac2_rx_rst_n),
    .mac_rx_valid    (mac2_rx_valid),
    .mac_rx_sop      (mac2_rx_sop),
    .mac_rx_eop      (mac2_rx_eop),
    .mac_rx_empty    (mac2_rx_empty),
    .mac_rx_err      (mac2_rx_err),
    .mac_rx_data     (mac2_rx_data),
    .pfc_xoff        (mac2_pfc_xoff),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n),
    .wr_valid        (wr_valid[2]),
    .wr_addr         (wr_addr[2]),
    .wr_group        (wr_group[2]),
    .wr_meta         (wr_meta[2]),
    .wr_data         (wr_data[2]),
    .wr_urgent       (wr_urgent[2]),
    .wr_grant        (wr_grant[2]),
    .rd_valid        (rd_valid[2]),
    .rd_class        (rd_class[2]),
    .rd_addr         (rd_addr[2]),
    .rd_credit       (rd_credit[2]),
    .rd_credit_class (rd_credit_class[2]),
    .reg_req         (reg_req[2]),
    .reg_write       (port_reg_write[2]),
    .reg_addr        (port_reg_addr[2]),
    .reg_wdata       (port_reg_wdata[2]),
    .reg_ack         (reg_ack[2]),
    .reg_rdata       (reg_rdata[2]),
    .reg_err         (reg_err[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .port_index      (3'd2)
  );

  ingress_port u_port_3 (
    .mac_rx_clk      (mac_clock[3]),
    .mac_rx_rst_n    (mac3_rx_rst_n),
    .mac_rx_valid    (mac3_rx_valid),
    .mac_rx_sop      (mac3_rx_sop),
    .mac_rx_eop      (mac3_rx_eop),
    .mac_rx_empty    (mac3_rx_empty),
    .mac_rx_err      (mac3_rx_err),
    .mac_rx_data     (mac3_rx_data),
    .pfc_xoff        (mac3_pfc_xoff),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n),
    .wr_valid        (wr_valid[3]),
    .wr_addr         (wr_addr[3]),
    .wr_group        (wr_group[3]),
    .wr_meta         (wr_meta[3]),
    .wr_data         (wr_data[3]),
    .wr_urgent       (wr_urgent[3]),
    .wr_grant        (wr_grant[3]),
    .rd_valid        (rd_valid[3]),
    .rd_class        (rd_class[3]),
    .rd_addr         (rd_addr[3]),
    .rd_credit       (rd_credit[3]),
    .rd_credit_class (rd_credit_class[3]),
    .reg_req         (reg_req[3]),
    .reg_write       (port_reg_write[3]),
    .reg_addr        (port_reg_addr[3]),
    .reg_wdata       (port_reg_wdata[3]),
    .reg_ack         (reg_ack[3]),
    .reg_rdata       (reg_rdata[3]),
    .reg_err         (reg_err[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .port_index      (3'd3)
  );

  ingress_port u_port_4 (
    .mac_rx_clk      (mac_clock[4]),
    .mac_rx_rst_n    (mac4_rx_rst_n),
    .mac_rx_valid    (mac4_rx_valid),
    .mac_rx_sop      (mac4_rx_sop),
    .mac_rx_eop      (mac4_rx_eop),
    .mac_rx_empty    (mac4_rx_empty),
    .mac_rx_err      (mac4_rx_err),
    .mac_rx_data     (mac4_rx_data),
    .pfc_xoff        (mac4_pfc_xoff),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n),
    .wr_valid        (wr_valid[4]),
    .wr_addr         (wr_addr[4]),
    .wr_group        (wr_group[4]),
    .wr_meta         (wr_meta[4]),
    .wr_data         (wr_data[4]),
    .wr_urgent       (wr_urgent[4]),
    .wr_grant        (wr_grant[4]),
    .rd_valid        (rd_valid[4]),
    .rd_class        (rd_class[4]),
    .rd_addr         (rd_addr[4]),
    .rd_credit       (rd_credit[4]),
    .rd_credit_class (rd_credit_class[4]),
    .reg_req         (reg_req[4]),
    .reg_write       (port_reg_write[4]),
    .reg_addr        (port_reg_addr[4]),
    .reg_wdata       (port_reg_wdata[4]),
    .reg_ack         (reg_ack[4]),
    .reg_rdata       (reg_rdata[4]),
    .reg_err         (reg_err[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[29:24]),
    .scan_out        (scan_out[29:24]),
    .port_index      (3'd4)
  );

  ingress_port u_port_5 (
    .mac_rx_clk      (mac_clock[5]),
    .mac_rx_rst_n    (mac5_rx_rst_n),
    .mac_rx_valid    (mac5_rx_valid),
    .mac_rx_sop      (mac5_rx_sop),
    .mac_rx_eop      (mac5_rx_eop),
    .mac_rx_empty    (mac5_rx_empty),
    .mac_rx_err      (mac5_rx_err),
    .mac_rx_data     (mac5_rx_data),
    .pfc_xoff        (mac5_pfc_xoff),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n),
    .wr_valid        (wr_valid[5]),
    .wr_addr         (wr_addr[5]),
    .wr_group        (wr_group[5]),
    .wr_meta         (wr_meta[5]),
    .wr_data         (wr_data[5]),
    .wr_urgent       (wr_urgent[5]),
    .wr_grant        (wr_grant[5]),
    .rd_valid        (rd_valid[5]),
    .rd_class        (rd_class[5]),
    .rd_addr         (rd_addr[5]),
    .rd_credit       (rd_credit[5]),
    .rd_credit_class (rd_credit_class[5]),
    .reg_req         (reg_req[5]),
    .reg_write       (port_reg_write[5]),
    .reg_addr        (port_reg_addr[5]),
    .reg_wdata       (port_reg_wdata[5]),
    .reg_ack         (reg_ack[5]),
    .reg_rdata       (reg_rdata[5]),
    .reg_err         (reg_err[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[35:30]),
    .scan_out        (scan_out[35:30]),
    .port_index      (3'd5)
  );

  ingress_port u_port_6 (
    .mac_rx_clk      (mac_clock[6]),
    .mac_rx_rst_n    (mac6_rx_rst_n),
    .mac_rx_valid    (mac6_rx_valid),
    .mac_rx_sop      (mac6_rx_sop),
    .mac_rx_eop      (mac6_rx_eop),
    .mac_rx_empty    (mac6_rx_empty),
    .mac_rx_err      (mac6_rx_err),
    .mac_rx_data     (mac6_rx_data),
    .pfc_xoff        (mac6_pfc_xoff),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n),
    .wr_valid        (wr_valid[6]),
    .wr_addr         (wr_addr[6]),
    .wr_group        (wr_group[6]),
    .wr_meta         (wr_meta[6]),
    .wr_data         (wr_data[6]),
    .wr_urgent       (wr_urgent[6]),
    .wr_grant        (wr_grant[6]),
    .rd_valid        (rd_valid[6]),
    .rd_class        (rd_class[6]),
    .rd_addr         (rd_addr[6]),
    .rd_credit       (rd_credit[6]),
    .rd_credit_class (rd_credit_class[6]),
    .reg_req         (reg_req[6]),
    .reg_write       (port_reg_write[6]),
    .reg_addr        (port_reg_addr[6]),
    .reg_wdata       (port_reg_wdata[6]),
    .reg_ack         (reg_ack[6]),
    .reg_rdata       (reg_rdata[6]),
    .reg_err         (reg_err[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[41:36]),
    .scan_out        (scan_out[41:36]),
    .port_index      (3'd6)
  );

  ingress_port u_port_7 (
    .mac_rx_clk      (mac_clock[7]),
    .mac_rx_rst_n    (mac7_rx_rst_n),
    .mac_rx_valid    (mac7_rx_valid),
    .mac_rx_sop      (mac7_rx_sop),
    .mac_rx_eop      (mac7_rx_eop),
    .mac_rx_empty    (mac7_rx_empty),
    .mac_rx_err      (mac7_rx_err),
    .mac_rx_data     (mac7_rx_data),
    .pfc_xoff        (mac7_pfc_xoff),
    .core_clk        (core_clock),
    .core_rst_n      (port_reset_n),
    .wr_valid        (wr_valid[7]),
    .wr_addr         (wr_addr[7]),
    .wr_group        (wr_group[7]),
    .wr_meta         (wr_meta[7]),
    .wr_data         (wr_data[7]),
    .wr_urgent       (wr_urgent[7]),
    .wr_grant        (wr_grant[7]),
    .rd_valid        (rd_valid[7]),
    .rd_class        (rd_class[7]),
    .rd_addr         (rd_addr[7]),
    .rd_credit       (rd_credit[7]),
    .rd_credit_class (rd_credit_class[7]),
    .reg_req         (reg_req[7]),
    .reg_write       (port_reg_write[7]),
    .reg_addr        (port_reg_addr[7]),
    .reg_wdata       (port_reg_wdata[7]),
    .reg_ack         (reg_ack[7]),
    .reg_rdata       (reg_rdata[7]),
    .reg_err         (reg_err[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[47:42]),
    .scan_out        (scan_out[47:42]),
    .port_index      (3'd7)
  );

  assign scan_out[SCAN_CHAINS-1:PORTS*PORT_CHAINS] = '0;

  // APB BRIDGE
  top_apb_slave u_apb_slave (
    .clk        (apb_clock),
    .rst_n      (apb_reset_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (apb_req),
    .req_write  (apb_req_write),
    .req_addr   (apb_req_addr),
    .req_wdata  (apb_req_wdata),
    .ack        (apb_ack),
    .resp_rdata (apb_resp_rdata),
    .resp_err   (apb_resp_err),
    .core_up    (bridge_up)
  );

  top_apb_core u_apb_core (
    .clk        (core_clock),
    .rst_n      (bridge_reset_n),
    .core_rst_n (core_reset_n),
    .req        (apb_req),
    .req_write  (apb_req_write),
    .req_addr   (apb_req_addr),
    .req_wdata  (apb_req_wdata),
    .ack        (apb_ack),
    .resp_rdata (apb_resp_rdata),
    .resp_err   (apb_resp_err),
    .core_up    (bridge_up),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata),
    .bus_err    (bus_err)
  );

  // REGISTER BUS
  top_reg_bus u_reg_bus (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata),
    .bus_err    (bus_err),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .top_req    (top_req),
    .top_ack    (top_ack),
    .top_rdata  (top_rdata),
    .top_err    (top_err),
    .port_req   (reg_req),
    .port_write (port_reg_write),
    .port_addr  (port_reg_addr),
    .port_wdata (port_reg_wdata),
    .port_ack   (reg_ack),
    .port_rdata (reg_rdata),
    .port_err   (reg_err)
  );

  top_registers u_registers (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .req                (top_req),
    .write              (reg_write),
    .addr               (reg_addr[11:2]),
    .wdata              (reg_wdata),
    .ack                (top_ack),
    .rdata              (top_rdata),
    .err                (top_err),
    .cell_strobe        (cell_valid),
    .urgent_loss_strobe (urgent_loss),
    .pause              (pause),
    .weight             (weight),
    .calendar           (calendar),
    .calendar_write     (calendar_write),
    .calendar_index     (calendar_index),
    .calendar_data      (calendar_data)
  );

  // READ SCHEDULING
  top_slot_arbiter u_slot_arbiter (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .descriptor_push  (rd_valid),
    .descriptor_class (rd_class),
    .descriptor_addr  (rd_addr),
    .pause            (pause),
    .weight           (weight),
    .calendar         (calendar),
    .calendar_write   (calendar_write),
    .calendar_index   (calendar_index),
    .calendar_data    (calendar_data),
    .urgent_waiting   (urgent_waiting),
    .read_groups      (read_groups),
    .grant_q          (rd_credit),
    .read_valid_q     (grant_valid),
    .read_group_q     (grant_group),
    .credit_class     (rd_credit_class),
    .granted_class    (granted_class),
    .granted_addr     (granted_addr),
    .urgent_loss      (urgent_loss)
  );

  // WRITE PLACEMENT
  top_bank_scheduler u_bank_scheduler (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .wr_valid       (wr_valid),
    .wr_group       (wr_group),
    .wr_urgent      (wr_urgent),
    .read_groups    (read_groups),
    .urgent_waiting (urgent_waiting),
    .wr_grant_q     (wr_grant),
    .lane_select_q  (lane_select)
  );

  top_write_lanes u_write_lanes (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .lane_select (lane_select),
    .wr_data     (wr_data),
    .wr_addr     (wr_addr),
    .wr_meta     (wr_meta),
    .lane_valid  (lane_valid),
    .lane_addr   (lane_addr),
    .lane_meta   (lane_meta),
    .lane_data   (lane_data)
  );

  // BUFFER
  top_packet_buffer u_packet_buffer (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_group (read_group),
    .read_addr  (read_addr),
    .lane_valid (lane_valid),
    .lane_addr  (lane_addr),
    .lane_data  (lane_data),
    .read_data  (read_data)
  );

  top_cell_metadata u_cell_metadata (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_addr  (lane_addr),
    .lane_meta  (lane_meta),
    .read_group (read_group),
    .read_row   (read_addr[ADDR_BITS-1:2]),
    .read_meta  (read_meta)
  );

  // CELL OUTPUT
  top_read_path u_read_path (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .grant         (rd_credit),
    .grant_valid   (grant_valid),
    .grant_group   (grant_group),
    .granted_class (granted_class),
    .granted_addr  (granted_addr),
    .read_valid    (read_valid),
    .read_group    (read_group),
    .read_addr     (read_addr),
    .read_meta     (read_meta),
    .read_data     (read_data),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_port     (cell_port),
    .cell_class    (cell_class),
    .cell_sop      (cell_sop),
    .cell_eop      (cell_eop),
    .cell_bytes    (cell_bytes),
    .cell_err      (cell_err)
  );

endmodule
