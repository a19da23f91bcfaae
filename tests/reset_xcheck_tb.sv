module reset_xcheck_tb;

  localparam int  PORTS          = 8;
  localparam real CORE_PERIOD_NS = 0.94118;
  localparam real MAC_PERIOD_NS  = 2.5597;
  localparam real APB_PERIOD_NS  = 10.0;
  localparam int  SETTLE_CYCLES  = 300;   // core cycles from the last release
  localparam int  CHECK_CYCLES   = 400;

  // CLOCKS AND RESETS
  logic             core_clk = 1'b0;
  logic             apb_clk = 1'b0;
  logic             scan_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             apb_rst_n = 1'b0;
  logic [PORTS-1:0] mac_clk = '0;
  logic [PORTS-1:0] mac_rst_n = '0;

  // OUTPUTS
  logic [7:0]   pfc_xoff [PORTS];
  logic         cell_valid;
  logic [255:0] cell_data;
  logic [2:0]   cell_port;
  logic [2:0]   cell_class;
  logic         cell_sop;
  logic         cell_eop;
  logic [4:0]   cell_bytes;
  logic         cell_err;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [59:0]  scan_out;

  // DESIGN UNDER TEST
  ingress_buffer dut (
    .mac0_rx_clk    (mac_clk[0]),
    .mac0_rx_rst_n  (mac_rst_n[0]),
    .mac0_rx_valid  (1'b0),
    .mac0_rx_sop    (1'b0),
    .mac0_rx_eop    (1'b0),
    .mac0_rx_empty  (4'd0),
    .mac0_rx_err    (1'b0),
    .mac0_rx_data   (128'd0),
    .mac0_pfc_xoff  (pfc_xoff[0]),
    .mac1_rx_clk    (mac_clk[1]),
    .mac1_rx_rst_n  (mac_rst_n[1]),
    .mac1_rx_valid  (1'b0),
    .mac1_rx_sop    (1'b0),
    .mac1_rx_eop    (1'b0),
    .mac1_rx_empty  (4'd0),
    .mac1_rx_err    (1'b0),
    .mac1_rx_data   (128'd0),
    .mac1_pfc_xoff  (pfc_xoff[1]),
    .mac2_rx_clk    (mac_clk[2]),
    .mac2_rx_rst_n  (mac_rst_n[2]),
    .mac2_rx_valid  (1'b0),
    .mac2_rx_sop    (1'b0),
    .mac2_rx_eop    (1'b0),
    .mac2_rx_empty  (4'd0),
    .mac2_rx_err    (1'b0),
    .mac2_rx_data   (128'd0),
    .mac2_pfc_xoff  (pfc_xoff[2]),
    .mac3_rx_clk    (mac_clk[3]),
    .mac3_rx_rst_n  (mac_rst_n[3]),
    .mac3_rx_valid  (1'b0),
    .mac3_rx_sop    (1'b0),
    .mac3_rx_eop    (1'b0),
    .mac3_rx_empty  (4'd0),
    .mac3_rx_err    (1'b0),
    .mac3_rx_data   (128'd0),
    .mac3_pfc_xoff  (pfc_xoff[3]),
    .mac4_rx_clk    (mac_clk[4]),
    .mac4_rx_rst_n  (mac_rst_n[4]),
    .mac4_rx_valid  (1'b0),
    .mac4_rx_sop    (1'b0),
    .mac4_rx_eop    (1'b0),
    .mac4_rx_empty  (4'd0),
    .mac4_rx_err    (1'b0),
    .mac4_rx_data   (128'd0),
    .mac4_pfc_xoff  (pfc_xoff[4]),
    .mac5_rx_clk    (mac_clk[5]),
    .mac5_rx_rst_n  (mac_rst_n[5]),
    .mac5_rx_valid  (1'b0),
    .mac5_rx_sop    (1'b0),
    .mac5_rx_eop    (1'b0),
    .mac5_rx_empty  (4'd0),
    .mac5_rx_err    (1'b0),
    .mac5_rx_data   (128'd0),
    .mac5_pfc_xoff  (pfc_xoff[5]),
    .mac6_rx_clk    (mac_clk[6]),
    .mac6_rx_rst_n  (mac_rst_n[6]),
    .mac6_rx_valid  (1'b0),
    .mac6_rx_sop    (1'b0),
    .mac6_rx_eop    (1'b0),
    .mac6_rx_empty  (4'd0),
    .mac6_rx_err    (1'b0),
    .mac6_rx_data   (128'd0),
    .mac6_pfc_xoff  (pfc_xoff[6]),
    .mac7_rx_clk    (mac_clk[7]),
    .mac7_rx_rst_n  (mac_rst_n[7]),
    .mac7_rx_valid  (1'b0),
    .mac7_rx_sop    (1'b0),
    .mac7_rx_eop    (1'b0),
    .mac7_rx_empty  (4'd0),
    .mac7_rx_err    (1'b0),
    .mac7_rx_data   (128'd0),
    .mac7_pfc_xoff  (pfc_xoff[7]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_port      (cell_port),
    .cell_class     (cell_class),
    .cell_sop       (cell_sop),
    .cell_eop       (cell_eop),
    .cell_bytes     (cell_bytes),
    .cell_err       (cell_err),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (16'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (60'd0),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATION
  always #(CORE_PERIOD_NS / 2.0 * 1ns) core_clk = ~core_clk;

  // APB and scan clocks are offset from the core clock, and the MAC clocks from
  // each other, so that no two domains share edges.
  initial begin
    #(1.3ns);
    forever begin
      apb_clk = ~apb_clk;
      scan_clk = ~scan_clk;
      #(APB_PERIOD_NS / 2.0 * 1ns);
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_mac_clock
    initial begin
      #((0.17 + 0.31 * n) * 1ns);
      forever begin
        mac_clk[n] = ~mac_clk[n];
        #(MAC_PERIOD_NS / 2.0 * 1ns);
      end
    end
  end

  // CONTROL OUTPUTS
  // Returns the names of the control outputs that hold an X or Z bit.
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(cell_valid))  names = {names, " cell_valid"};
    if ($isunknown(cell_sop))    names = {names, " cell_sop"};
    if ($isunknown(cell_eop))    names = {names, " cell_eop"};
    if ($isunknown(cell_port))   names = {names, " cell_port"};
    if ($isunknown(cell_class))  names = {names, " cell_class"};
    if ($isunknown(cell_bytes))  names = {names, " cell_bytes"};
    if ($isunknown(cell_err))    names = {names, " cell_err"};
    if ($isunknown(apb_pready))  names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    for (int n = 0; n < PORTS; n++)
      if ($isunknown(pfc_xoff[n]))
        names = {names, $sformatf(" mac%0d_pfc_xoff", n)};
    return names;
  endfunction

  // MONITOR
  bit    checking;
  int    checked_cycles;
  int    unknown_cycles;
  string first_unknown;

  always @(negedge core_clk) begin
    string names;
    if (checking) begin
      checked_cycles++;
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (first_unknown == "")
          first_unknown = $sformatf("%0t:%s", $realtime, names);
      end
    end
  end

  // RESET SEQUENCE
  // Resets are held for 20 APB cycles, which is also well over the synchronizer
  // depth of every other domain, and released at unrelated times.
  // Assertions stay off until the asserted resets have reached every register,
  // because until then their disable conditions are unknown.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0, dut);
    #(10 * APB_PERIOD_NS * 1ns);
    $asserton(0, dut);
    #(10 * APB_PERIOD_NS * 1ns);
    apb_rst_n = 1'b1;
    #(13.7ns);
    core_rst_n = 1'b1;
    for (int n = 0; n < PORTS; n++) begin
      #(3.1ns);
      mac_rst_n[n] = 1'b1;
    end

    repeat (SETTLE_CYCLES)
      @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES)
      @(posedge core_clk);
    checking = 1'b0;

    $display("reset-xcheck: control outputs known in %0d of %0d core cycles after reset",
             checked_cycles - unknown_cycles, checked_cycles);
    if (checked_cycles != CHECK_CYCLES || unknown_cycles != 0)
      $error("reset-xcheck: FAIL, first unknown at %s", first_unknown);
    $finish;
  end

endmodule
