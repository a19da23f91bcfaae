module ingress_tb;

  import ingress_tb_pkg::*;

  // CLOCKS AND RESETS
  real         core_period_ns;
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        mac_rst_n [PORTS];
  logic        mac_clk [PORTS];

  // MAC PORTS
  logic        mac_valid [PORTS];
  logic        mac_sop [PORTS];
  logic        mac_eop [PORTS];
  logic [3:0]  mac_empty [PORTS];
  logic        mac_err [PORTS];
  logic [127:0] mac_data [PORTS];
  logic [7:0]  pfc_xoff [PORTS];

  // CELL OUTPUT
  logic         cell_valid;
  logic [255:0] cell_data;
  logic [2:0]   cell_port;
  logic [2:0]   cell_class;
  logic         cell_sop;
  logic         cell_eop;
  logic [4:0]   cell_bytes;
  logic         cell_err;

  // APB AND SCAN
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [59:0] scan_out;

  // DESIGN UNDER TEST
  ingress_buffer dut (
    .mac0_rx_clk    (mac_clk[0]),
    .mac0_rx_rst_n  (mac_rst_n[0]),
    .mac0_rx_valid  (mac_valid[0]),
    .mac0_rx_sop    (mac_sop[0]),
    .mac0_rx_eop    (mac_eop[0]),
    .mac0_rx_empty  (mac_empty[0]),
    .mac0_rx_err    (mac_err[0]),
    .mac0_rx_data   (mac_data[0]),
    .mac0_pfc_xoff  (pfc_xoff[0]),
    .mac1_rx_clk    (mac_clk[1]),
    .mac1_rx_rst_n  (mac_rst_n[1]),
    .mac1_rx_valid  (mac_valid[1]),
    .mac1_rx_sop    (mac_sop[1]),
    .mac1_rx_eop    (mac_eop[1]),
    .mac1_rx_empty  (mac_empty[1]),
    .mac1_rx_err    (mac_err[1]),
    .mac1_rx_data   (mac_data[1]),
    .mac1_pfc_xoff  (pfc_xoff[1]),
    .mac2_rx_clk    (mac_clk[2]),
    .mac2_rx_rst_n  (mac_rst_n[2]),
    .mac2_rx_valid  (mac_valid[2]),
    .mac2_rx_sop    (mac_sop[2]),
    .mac2_rx_eop    (mac_eop[2]),
    .mac2_rx_empty  (mac_empty[2]),
    .mac2_rx_err    (mac_err[2]),
    .mac2_rx_data   (mac_data[2]),
    .mac2_pfc_xoff  (pfc_xoff[2]),
    .mac3_rx_clk    (mac_clk[3]),
    .mac3_rx_rst_n  (mac_rst_n[3]),
    .mac3_rx_valid  (mac_valid[3]),
    .mac3_rx_sop    (mac_sop[3]),
    .mac3_rx_eop    (mac_eop[3]),
    .mac3_rx_empty  (mac_empty[3]),
    .mac3_rx_err    (mac_err[3]),
    .mac3_rx_data   (mac_data[3]),
    .mac3_pfc_xoff  (pfc_xoff[3]),
    .mac4_rx_clk    (mac_clk[4]),
    .mac4_rx_rst_n  (mac_rst_n[4]),
    .mac4_rx_valid  (mac_valid[4]),
    .mac4_rx_sop    (mac_sop[4]),
    .mac4_rx_eop    (mac_eop[4]),
    .mac4_rx_empty  (mac_empty[4]),
    .mac4_rx_err    (mac_err[4]),
    .mac4_rx_data   (mac_data[4]),
    .mac4_pfc_xoff  (pfc_xoff[4]),
    .mac5_rx_clk    (mac_clk[5]),
    .mac5_rx_rst_n  (mac_rst_n[5]),
    .mac5_rx_valid  (mac_valid[5]),
    .mac5_rx_sop    (mac_sop[5]),
    .mac5_rx_eop    (mac_eop[5]),
    .mac5_rx_empty  (mac_empty[5]),
    .mac5_rx_err    (mac_err[5]),
    .mac5_rx_data   (mac_data[5]),
    .mac5_pfc_xoff  (pfc_xoff[5]),
    .mac6_rx_clk    (mac_clk[6]),
    .mac6_rx_rst_n  (mac_rst_n[6]),
    .mac6_rx_valid  (mac_valid[6]),
    .mac6_rx_sop    (mac_sop[6]),
    .mac6_rx_eop    (mac_eop[6]),
    .mac6_rx_empty  (mac_empty[6]),
    .mac6_rx_err    (mac_err[6]),
    .mac6_rx_data   (mac_data[6]),
    .mac6_pfc_xoff  (pfc_xoff[6]),
    .mac7_rx_clk    (mac_clk[7]),
    .mac7_rx_rst_n  (mac_rst_n[7]),
    .mac7_rx_valid  (mac_valid[7]),
    .mac7_rx_sop    (mac_sop[7]),
    .mac7_rx_eop    (mac_eop[7]),
    .mac7_rx_empty  (mac_empty[7]),
    .mac7_rx_err    (mac_err[7]),
    .mac7_rx_data   (mac_data[7]),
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
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (60'd0),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string        test_name;
  int           seed;
  random_source random;
  scoreboard    sb;
  mac_stream    stream [PORTS];
  int           next_seq [PORTS];
  int           classes = MAX_CLASSES;
  bit           trace = 1'b0;

  // CLOCK GENERATION
  // Edges are placed from a running sum, so the average period is exact although each
  // delay is rounded to the time precision.
  localparam int MAC_PPM [PORTS] = '{0, 7, -11, 19, -23, 13, -5, 29};

  function automatic real mac_period_ns(int port);
    return 2.5597 * (1.0 + MAC_PPM[port] * 1.0e-6);
  endfunction

  function automatic real mac_phase_ns(int port);
    return 0.173 + 0.311 * port;
  endfunction

  // While held, the core clock stays low and keeps its edge grid
  bit core_clock_held = 1'b0;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.94118;
    next_edge = core_period_ns / 2.0;
    forever begin
      #((next_edge * 1ns) - $realtime);
      if (core_clk || !core_clock_held)
        core_clk = ~core_clk;
      next_edge += core_period_ns / 2.0;
    end
  end

  initial begin
    real next_edge;
    next_edge = 1.3;
    forever begin
      #((next_edge * 1ns) - $realtime);
      apb_clk = ~apb_clk;
      scan_clk = ~scan_clk;
      next_edge += 5.0;
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_mac
    initial begin
      real next_edge;
      mac_clk[n] = 1'b0;
      mac_rst_n[n] = 1'b0;
      mac_valid[n] = 1'b0;
      mac_sop[n] = 1'b0;
      mac_eop[n] = 1'b0;
      mac_empty[n] = '0;
      mac_err[n] = 1'b0;
      mac_data[n] = '0;
      next_edge = mac_phase_ns(n);
      forever begin
        #((next_edge * 1ns) - $realtime);
        mac_clk[n] = ~mac_clk[n];
        next_edge += mac_period_ns(n) / 2.0;
      end
    end

    always @(negedge mac_clk[n]) begin
      if (stream[n] != null)
        stream[n].step($realtime / 1ns, mac_valid[n], mac_sop[n], mac_eop[n], mac_empty[n],
                       mac_err[n], mac_data[n]);
      if (trace && mac_valid[n])
        $display("%0.2f ns mac %0d word sop %0d eop %0d empty %0d err %0d data %h", now_ns(), n,
                 mac_sop[n], mac_eop[n], mac_empty[n], mac_err[n], mac_data[n]);
    end
  end

  // OUTPUT MONITOR
  longint core_edge = 0;      // rising edges since core_rst_n was last sampled high
  longint total_edges = 0;
  longint last_cell_edge = 0;
  bit     check_outputs = 1'b0;
  bit     expect_quiet = 1'b0;
  bit     expect_full_rate = 1'b0;
  longint full_rate_misses = 0;
  bit     record_on = 1'b0;
  longint record_cycle [$];
  int     record_port [$];
  int     occupancy [PORTS][MAX_CLASSES];

  always @(posedge core_clk) begin
    longint cycle;
    total_edges++;
    if (core_rst_n !== 1'b1)
      core_edge = 0;
    else
      core_edge++;
    cycle = core_edge - 6;
    if (check_outputs) begin
      if ($isunknown({cell_valid, cell_port, cell_class, cell_sop, cell_eop, cell_bytes, cell_err}) ||
          $isunknown(cell_data))
        bench_fail($sformatf("cell outputs unknown at edge %0d", total_edges));
      if (cell_valid) begin
        if (trace)
          $display("%0.1f ns cell port %0d class %0d sop %0d eop %0d bytes %0d err %0d id %0d",
                   now_ns(), cell_port, cell_class, cell_sop, cell_eop, cell_bytes, cell_err,
                   cell_sop ? int'(cell_data[8 * 24 +: 32]) : -1);
        if (expect_quiet)
          bench_fail($sformatf("cell presented during core reset at edge %0d", total_edges));
        sb.observe(int'(cell_port), int'(cell_class), cell_sop, cell_eop, cell_bytes, cell_err,
                   cell_data, cycle);
        occupancy[cell_port][cell_class]--;
        last_cell_edge = total_edges;
        if (record_on) begin
          record_cycle.push_back(cycle);
          record_port.push_back(int'(cell_port));
        end
      end else begin
        if (cell_data != '0 || cell_port != '0 || cell_class != '0 || cell_sop || cell_eop ||
            cell_bytes != '0 || cell_err)
          bench_fail($sformatf("cell outputs not 0 while cell_valid is low at edge %0d", total_edges));
        if (expect_full_rate)
          full_rate_misses++;
      end
    end
  end

  // WATCHDOG
  // Each test sets its own limit, counted from its start
  real   watchdog_ns = 200000.0;
  real   test_start_ns = 0.0;
  string current_test = "";

  initial begin
    #(10.0 * 1ns);
    while ($realtime < (test_start_ns + watchdog_ns) * 1ns)
      #(1000.0 * 1ns);
    bench_fail($sformatf("watchdog: %s still running %0.0f ns after its start", current_test,
                         watchdog_ns));
  end

  // WAITING
  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_ns(real delay);
    #(delay * 1ns);
  endtask

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic bit streams_idle();
    for (int n = 0; n < PORTS; n++)
      if (!stream[n].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait until every MAC stream has sent its packets and no cell has left for a while
  task automatic wait_drained(int quiet_cycles = 60);
    while (!streams_idle())
      core_cycles(16);
    core_cycles(40);
    while (total_edges - last_cell_edge < quiet_cycles)
      core_cycles(16);
  endtask

  // APB MASTER
  // One process drives the APB pins; tasks hand it a request and wait for the answer.
  real         apb_free_at = -1.0;
  int          apb_most_waits = 0;
  bit          apb_request = 1'b0;
  bit          apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  bit          apb_response_abandoned;

  initial begin
    forever begin
      int waits;
      wait (apb_request);
      apb_response_abandoned = 1'b0;
      apb_response_data = '0;
      apb_response_error = 1'b0;
      if (now_ns() != apb_free_at)
        @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_wdata : random.next();
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        apb_response_abandoned = 1'b1;
      end else begin
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge apb_clk);
          if (apb_rst_n !== 1'b1) begin
            apb_response_abandoned = 1'b1;
            break;
          end
          if (apb_pready === 1'b1)
            break;
          waits++;
          if (waits > 400)
            bench_fail($sformatf("no pready for %s of 0x%04h", apb_request_write ? "write" : "read",
                                 apb_request_address));
        end
        if (!apb_response_abandoned) begin
          if (waits > apb_most_waits)
            apb_most_waits = waits;
          apb_response_data = apb_prdata;
          apb_response_error = apb_pslverr;
          if ($isunknown(apb_pslverr) || (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata)))
            bench_fail($sformatf("unknown response to %s of 0x%04h",
                                 apb_request_write ? "write" : "read", apb_request_address));
          @(negedge apb_clk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_free_at = now_ns();
        end
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit abandoned);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_response_data;
    slverr = apb_response_error;
    abandoned = apb_response_abandoned;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit          slverr;
    bit          abandoned;
    apb_access(1'b1, address, value, rdata, slverr, abandoned);
    if (slverr || abandoned)
      bench_fail($sformatf("write of 0x%08h to 0x%04h ended with pslverr", value, address));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit slverr;
    bit abandoned;
    apb_access(1'b0, address, '0, value, slverr, abandoned);
    if (slverr || abandoned)
      bench_fail($sformatf("read of 0x%04h ended with pslverr", address));
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      bench_fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, value,
                           expected));
  endtask

  // An access that must end with pslverr, write nothing and read 0
  task automatic reg_expect_error(bit write, logic [15:0] address, string what);
    logic [31:0] value;
    bit          slverr;
    bit          abandoned;
    apb_access(write, address, random.next(), value, slverr, abandoned);
    if (!slverr || abandoned)
      bench_fail($sformatf("%s of %s (0x%04h) did not end with pslverr", write ? "write" : "read",
                           what, address));
    if (!write && value !== '0)
      bench_fail($sformatf("errored read of %s (0x%04h) returned 0x%08h", what, address, value));
  endtask

  // CONFIGURATION MIRROR
  logic [7:0]  pause_bits;
  logic [31:0] weight_bits;
  int          calendar [64];
  bit          dscp_mode [PORTS];
  int          default_class [PORTS];
  int          urgent_level [PORTS];
  int          pcp_map [PORTS][8];
  int          dscp_map [PORTS][64];
  int          region_base [PORTS][MAX_CLASSES];     // carve in effect
  int          region_limit [PORTS][MAX_CLASSES];
  bit          region_enable [PORTS][MAX_CLASSES];
  int          staged_base [PORTS][MAX_CLASSES];     // carve as the registers read
  int          pair_base [PORTS][MAX_CLASSES];       // base of the pair that LIMIT completed
  int          staged_limit [PORTS][MAX_CLASSES];
  bit          staged_enable [PORTS][MAX_CLASSES];
  bit          carve_pending [PORTS][MAX_CLASSES];
  int          headroom [PORTS][MAX_CLASSES];
  int          xoff_level [PORTS][MAX_CLASSES];
  int          xon_level [PORTS][MAX_CLASSES];

  function automatic void config_defaults();
    pause_bits = '0;
    weight_bits = 32'h1111_1111;
    for (int s = 0; s < 64; s++)
      calendar[s] = s % 8;
    for (int n = 0; n < PORTS; n++) begin
      dscp_mode[n] = 1'b0;
      default_class[n] = 0;
      urgent_level[n] = 16;
      for (int p = 0; p < 8; p++)
        pcp_map[n][p] = p >> 1;
      for (int d = 0; d < 64; d++)
        dscp_map[n][d] = d >> 4;
      for (int c = 0; c < MAX_CLASSES; c++) begin
        region_enable[n][c] = (c < 4);
        region_base[n][c] = (c < 4) ? 256 * n + 64 * c : 0;
        region_limit[n][c] = (c < 4) ? 256 * n + 64 * c + 63 : 0;
        staged_enable[n][c] = region_enable[n][c];
        staged_base[n][c] = region_base[n][c];
        pair_base[n][c] = region_base[n][c];
        staged_limit[n][c] = region_limit[n][c];
        carve_pending[n][c] = 1'b0;
        headroom[n][c] = 48;
        xoff_level[n][c] = 'h7FF;
        xon_level[n][c] = 0;
        occupancy[n][c] = 0;
      end
    end
  endfunction

  function automatic logic [31:0] pcp_map_bits(int port);
    logic [31:0] value;
    value = '0;
    for (int p = 0; p < 8; p++)
      value[3 * p +: 3] = 3'(pcp_map[port][p]);
    return value;
  endfunction

  function automatic logic [31:0] dscp_map_bits(int port, int k);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 8; j++)
      value[3 * j +: 3] = 3'(dscp_map[port][8 * k + j]);
    return value;
  endfunction

  function automatic logic [31:0] port_ctrl_bits(int port);
    return {25'd0, 3'(default_class[port]), 3'd0, dscp_mode[port]};
  endfunction

  function automatic logic [31:0] limit_bits(int port, int c);
    return {15'd0, staged_enable[port][c], 5'd0, 11'(staged_limit[port][c])};
  endfunction

  function automatic int region_size(int port, int c);
    return region_limit[port][c] - region_base[port][c] + 1;
  endfunction

  task automatic set_pause(logic [7:0] bits);
    pause_bits = bits;
    reg_write(REG_PAUSE, {24'd0, bits});
  endtask

  task automatic set_weights(int weights [PORTS]);
    for (int n = 0; n < PORTS; n++)
      weight_bits[4 * n +: 4] = 4'(weights[n]);
    reg_write(REG_WEIGHT, weight_bits);
  endtask

  task automatic set_calendar_slot(int slot, int port);
    calendar[slot] = port;
    reg_write(REG_CALENDAR + 16'(4 * slot), 32'(port));
  endtask

  task automatic set_port_ctrl(int port, bit mode, int class_index);
    dscp_mode[port] = mode;
    default_class[port] = class_index;
    reg_write(port_reg(port, PORT_CTRL), port_ctrl_bits(port));
  endtask

  task automatic set_pcp_map(int port, int map [8]);
    pcp_map[port] = map;
    reg_write(port_reg(port, PCP_MAP), pcp_map_bits(port));
  endtask

  task automatic set_dscp_map(int port, int k, int map [8]);
    for (int j = 0; j < 8; j++)
      dscp_map[port][8 * k + j] = map[j];
    reg_write(port_reg(port, DSCP_MAP + 4 * k), dscp_map_bits(port, k));
  endtask

  task automatic set_headroom(int port, int c, int cells);
    headroom[port][c] = cells;
    reg_write(class_reg(port, c, HEADROOM), 32'(cells));
  endtask

  task automatic set_thresholds(int port, int c, int xoff, int xon);
    xoff_level[port][c] = xoff;
    xon_level[port][c] = xon;
    reg_write(class_reg(port, c, XOFF), 32'(xoff));
    reg_write(class_reg(port, c, XON), 32'(xon));
  endtask

  // CARVE CHANGES
  // A BASE write only stages. A LIMIT write completes the pair with the base written
  // last, which takes effect at once on an empty class and otherwise once the class has
  // drained; a BASE written meanwhile belongs to the next pair.
  function automatic void apply_carve(int port, int c);
    region_base[port][c] = pair_base[port][c];
    region_limit[port][c] = staged_limit[port][c];
    region_enable[port][c] = staged_enable[port][c];
    carve_pending[port][c] = 1'b0;
  endfunction

  task automatic set_base(int port, int c, int base);
    staged_base[port][c] = base;
    reg_write(class_reg(port, c, BASE), 32'(base));
  endtask

  task automatic set_limit(int port, int c, int limit, bit enable);
    pair_base[port][c] = staged_base[port][c];
    staged_limit[port][c] = limit;
    staged_enable[port][c] = enable;
    if (occupancy[port][c] != 0)
      carve_pending[port][c] = 1'b1;
    else
      apply_carve(port, c);
    reg_write(class_reg(port, c, LIMIT), limit_bits(port, c));
  endtask

  task automatic set_region(int port, int c, int base, int limit, bit enable);
    set_base(port, c, base);
    set_limit(port, c, limit, enable);
  endtask

  // PACKETS
  function automatic int classify(int port, packet p);
    logic [15:0] outer;
    logic [15:0] inner;
    bit          has_tag;
    logic [15:0] ether_type;
    int          l3;
    int          dscp;

    outer = {p.data[12], p.data[13]};
    inner = {p.data[16], p.data[17]};
    has_tag = (outer == 16'h8100);
    ether_type = has_tag ? inner : outer;
    l3 = has_tag ? 18 : 14;
    if (dscp_mode[port] && (ether_type == 16'h0800 || ether_type == 16'h86DD)) begin
      if (ether_type == 16'h0800)
        dscp = int'(p.data[l3 + 1][7:2]);
      else
        dscp = int'({p.data[l3][3:0], p.data[l3 + 1][7:6]});
      return dscp_map[port][dscp];
    end
    if (has_tag)
      return pcp_map[port][p.data[14][7:5]];
    return default_class[port];
  endfunction

  function automatic packet make_packet(int port, int length, int kind, int pcp, int dscp, bit err);
    packet p;
    int    c;
    p = new(port, next_seq[port], length, random);
    next_seq[port]++;
    p.build_header(kind, pcp, dscp);
    p.err = err;
    if (length >= 18) begin
      c = classify(port, p);
      p.class_mask = 8'(1 << c);
    end else begin
      c = default_class[port];
      p.class_mask = 8'(1 << c);
    end
    if (length < MIN_FRAME || c >= classes) begin
      p.allow = 0;
    end else begin
      p.min_cut = max2(headroom[port][c], 2);
      if (!region_enable[port][c] || carve_pending[port][c])
        p.allow = ALLOW_DROP;
    end
    return p;
  endfunction

  // Fate of a packet into a class whose port is paused, so that no cell leaves meanwhile
  function automatic void predict(packet p);
    int c;
    int cells;
    int free;
    if (p.allow == 0)
      return;
    c = sb.only_class(p);
    cells = cells_of(p.length);
    free = region_size(p.port, c) - occupancy[p.port][c];
    if (!region_enable[p.port][c] || carve_pending[p.port][c] ||
        free < max2(headroom[p.port][c], 2)) begin
      p.allow = ALLOW_DROP;
    end else if (cells <= free) begin
      p.allow = ALLOW_ACCEPT;
      occupancy[p.port][c] += cells;
    end else begin
      p.allow = ALLOW_CUT;
      p.exact_cut = free;
      occupancy[p.port][c] += free;
    end
  endfunction

  task automatic send(packet p);
    if (trace)
      $display("%0.1f ns queue %s class mask %b fates %b", now_ns(), p.name(), p.class_mask, p.allow);
    sb.add(p);
    stream[p.port].push(p);
  endtask

  function automatic packet quick_packet(int port, int length, int gap = 0);
    packet p;
    p = make_packet(port, length, KIND_PLAIN, 0, 0, 1'b0);
    p.gap = gap;
    return p;
  endfunction

  // BACKGROUND TRAFFIC
  bit  traffic_on [PORTS] = '{default: 1'b0};
  int  traffic_min_length [PORTS];
  int  traffic_max_length [PORTS];
  int  traffic_gap_percent [PORTS];      // idle cycles as a share of the packet's words
  int  traffic_kinds [PORTS];            // mask of header kinds
  int  traffic_allow [PORTS];            // fates of every packet, if not 0
  int  traffic_pcp_mask [PORTS];

  function automatic void traffic_profile(int port, int min_length, int max_length, int gap_percent);
    traffic_min_length[port] = min_length;
    traffic_max_length[port] = max_length;
    traffic_gap_percent[port] = gap_percent;
    traffic_kinds[port] = 1 << KIND_PLAIN;
    traffic_allow[port] = 0;
    traffic_pcp_mask[port] = 8'hFF;
  endfunction

  function automatic packet traffic_packet(int port);
    packet p;
    int    length;
    int    kind;
    int    pcp;
    length = random.range(traffic_min_length[port], traffic_max_length[port]);
    do
      kind = random.range(0, KINDS - 1);
    while (((traffic_kinds[port] >> kind) & 1) == 0);
    do
      pcp = random.range(0, 7);
    while (((traffic_pcp_mask[port] >> pcp) & 1) == 0);
    p = make_packet(port, length, kind, pcp, random.range(0, 1) ? random.range(0, 15) : random.range(0, 63),
                    1'b0);
    if (p.allow != 0 && traffic_allow[port] != 0)
      p.allow = traffic_allow[port];
    if (traffic_gap_percent[port] > 0)
      p.gap = random.range(0, 2 * traffic_gap_percent[port] * p.words() / 100);
    return p;
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      for (int n = 0; n < PORTS; n++)
        if (traffic_on[n] && stream[n] != null)
          if (stream[n].pending.size() == 0)
            send(traffic_packet(n));
    end
  end

  task automatic traffic_all(bit on);
    for (int n = 0; n < PORTS; n++)
      traffic_on[n] = on;
  endtask

  // START-UP
  task automatic start_up();
    logic [31:0] id;
    config_defaults();
    check_outputs = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    for (int n = 0; n < PORTS; n++)
      mac_rst_n[n] = 1'b0;
    core_cycles(12);
    check_outputs = 1'b1;
    wait_ns(20.0);
    for (int n = 0; n < PORTS; n++)
      mac_rst_n[n] = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ns(150.0);
    reg_read(REG_ID, id);
    classes = int'(id[7:0]);
    if (classes < 4 || classes > 8 || id[15:8] != 8'd8 || id[31:16] != 16'h1BAF)
      bench_fail($sformatf("ID reads 0x%08h", id));
    sb.classes = classes;
  endtask

  // COUNTERS
  // Compare counters with what the scoreboard saw since the last core reset; reads are
  // limited to the classes given, to keep runs short
  task automatic check_class_counters(int port, int c, bit with_octets = 1'b1);
    int    s;
    string where;
    s = port * MAX_CLASSES + c;
    where = $sformatf("port %0d class %0d", port, c);
    reg_check(class_reg(port, c, PKTS), 32'(sb.pkts[s]), {"PKTS ", where});
    if (with_octets)
      reg_check(class_reg(port, c, OCTETS_LO), 32'(sb.octets[s]), {"OCTETS_LO ", where});
    if (!sb.drops_unsure[s])
      reg_check(class_reg(port, c, DROPS), 32'(sb.drops[s]), {"DROPS ", where});
    reg_check(class_reg(port, c, CUTS), 32'(sb.cuts[s]), {"CUTS ", where});
  endtask

  // Expected PFC outputs of a port from the XOFF states of its classes
  function automatic logic [7:0] pfc_expected(int port, logic [7:0] xoff_state);
    logic [7:0] value;
    for (int p = 0; p < 8; p++)
      value[p] = (pcp_map[port][p] < classes) ? xoff_state[pcp_map[port][p]] : 1'b0;
    return value;
  endfunction

  // Occupancy model after everything queued has been written and nothing read
  task automatic settle_paused();
    while (!streams_idle())
      core_cycles(16);
    core_cycles(60);
  endtask

`include "ingress_tb_tests.svh"

  // RUN
  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "reset_core":      test_reset_core();
      "reset_mac":       test_reset_mac();
      "reset_mac_words": test_reset_mac_words();
      "reset_apb":       test_reset_apb();
      "defaults":        test_defaults();
      "classify":        test_classify();
      "carve":           test_carve();
      "carve_pair":      test_carve_pair();
      "carve_wrap":      test_carve_wrap();
      "carve_next":      test_carve_next();
      "pfc":             test_pfc();
      "calendar":        test_calendar();
      "banks":           test_banks();
      "single_port":     test_single_port();
      "fifo_join":       test_fifo_join();
      "errors":          test_errors();
      default:           bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A later test of the same run starts from a new reset of every domain, so that it
  // sees the state it would see alone
  task automatic restart();
    sb.final_check();
    traffic_all(1'b0);
    core_clock_held = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      stream[n].flush();
      stream[n].hold = 1'b0;
      traffic_profile(n, 64, 256, 100);
    end
    sb.core_reset();
    start_up();
  endtask

  // The run names one test, or several separated by commas, which run in turn
  initial begin
    string tests [$];
    int    start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    random = new(seed);
    sb = new();
    for (int n = 0; n < PORTS; n++) begin
      stream[n] = new(n, seed);
      next_seq[n] = 1;
      traffic_profile(n, 64, 256, 100);
    end
    $display("ingress_tb: test %s, seed %0d, core period %0.5f ns, MAC periods %0.6f to %0.6f ns, APB period 10 ns",
             test_name, seed, core_period_ns, mac_period_ns(4), mac_period_ns(7));
    foreach (tests[i]) begin
      current_test = tests[i];
      test_start_ns = now_ns();
      if (i == 0)
        start_up();
      else
        restart();
      run_test(tests[i]);
      $display("ingress_tb: %s done at %0.0f ns, %0d core cycles, longest APB wait %0d cycles",
               tests[i], now_ns(), total_edges, apb_most_waits);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
