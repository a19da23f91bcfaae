  // COMMON STEPS

  // Offset that maps every recorded output cycle to a calendar slot of its port
  function automatic int fit_grant_latency(output int matched, output int total);
    int best;
    int best_hits;
    total = record_cycle.size();
    best = -1;
    best_hits = -1;
    for (int offset = 0; offset < 64; offset++) begin
      int hits;
      hits = 0;
      foreach (record_cycle[i])
        if (calendar[int'(((record_cycle[i] - offset) % 64 + 64) % 64)] == record_port[i])
          hits++;
      if (hits > best_hits) begin
        best_hits = hits;
        best = offset;
      end
    end
    matched = best_hits;
    return best;
  endfunction

  // Packets that vanish in a reset are counted nowhere
  function automatic void allow_loss_of_unseen();
    foreach (sb.sent[i])
      if (sb.sent[i].seen == SEEN_NONE)
        sb.sent[i].allow |= ALLOW_LOST;
  endfunction

  function automatic void set_traffic_allow(int allow);
    for (int n = 0; n < PORTS; n++)
      traffic_allow[n] = allow;
  endfunction

  function automatic real first_posedge_after(real period, real phase, real time_ns);
    real k;
    k = $ceil((time_ns - phase) / period);
    return phase + k * period;
  endfunction

  // Queue a packet so that its first word is sampled at the first rising MAC edge after
  // time_ns, which must lie at least one MAC period ahead
  task automatic send_at_first_edge(packet p, real time_ns);
    real period;
    real edge_time;
    period = mac_period_ns(p.port);
    edge_time = first_posedge_after(period, mac_phase_ns(p.port), time_ns);
    stream[p.port].hold = 1'b1;
    wait_ns(edge_time - period * 0.75 - now_ns());
    send(p);
    stream[p.port].hold = 1'b0;
  endtask

  task automatic send_sizes(int port, int pcp, int lengths [$]);
    foreach (lengths[i]) begin
      packet p;
      p = make_packet(port, lengths[i], KIND_VLAN, pcp, 0, 1'b0);
      predict(p);
      send(p);
    end
  endtask

  // Fill a paused port with two-cell frames spread over the given priorities
  task automatic fill_paused(int port, int target_cells, int pcp_mask);
    int guard;
    guard = 0;
    while (port_backlog(port) < target_cells && guard < 200) begin
      packet p;
      int    pcp;
      do
        pcp = random.range(0, 7);
      while (((pcp_mask >> pcp) & 1) == 0);
      p = make_packet(port, 64, KIND_VLAN, pcp, 0, 1'b0);
      predict(p);
      send(p);
      guard++;
    end
  endtask

  function automatic int port_backlog(int port);
    int total;
    total = 0;
    for (int c = 0; c < MAX_CLASSES; c++)
      total += occupancy[port][c];
    return total;
  endfunction

  task automatic check_class_status(int port, int c, int occupancy_cells, bit xoff, bit pending,
                                    string what);
    logic [31:0] value;
    reg_read(class_reg(port, c, CLASS_STATUS), value);
    if (int'(value[10:0]) != occupancy_cells || value[16] !== xoff || value[17] !== pending)
      bench_fail($sformatf("%s: CLASS_STATUS port %0d class %0d reads 0x%08h, expected occupancy %0d xoff %0d pending %0d",
                           what, port, c, value, occupancy_cells, xoff, pending));
  endtask

  // A drained class takes its staged carve
  task automatic unpause_and_drain(int port);
    set_pause(pause_bits & ~(8'd1 << port));
    wait_drained();
    for (int c = 0; c < MAX_CLASSES; c++) begin
      if (occupancy[port][c] != 0)
        bench_fail($sformatf("port %0d class %0d: %0d cells never left", port, c,
                             occupancy[port][c]));
      if (carve_pending[port][c])
        apply_carve(port, c);
    end
  endtask

  function automatic int sum_drops();
    int total;
    total = 0;
    for (int s = 0; s < STREAMS; s++)
      total += sb.drops[s];
    return total;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint window_edges;
    longint made_start;
    longint made_end;
    longint out_start;
    longint out_end;
    real    window_end_ns;
    int     latency;
    int     matched;
    int     total;
    longint overflows;
    logic [31:0] value;

    watchdog_ns = 15000.0;

    // Swapped slots break the calendar's period of 8, so that the grant offset is unique,
    // and leave every port its eight slots
    for (int i = 0; i < 3; i++) begin
      int first;
      int second;
      int port;
      first = random.range(0, 63);
      do
        second = random.range(0, 63);
      while (calendar[second] == calendar[first]);
      port = calendar[first];
      set_calendar_slot(first, calendar[second]);
      set_calendar_slot(second, port);
    end

    // One 256-cell region per port in the reset block of port n ^ 6, so that across the
    // runs every port writes both values of address bits 9 and 10; frames of up to four
    // cells stay below the headroom
    for (int n = 0; n < PORTS; n++) begin
      set_region(n, 0, 256 * (n ^ 6), 256 * (n ^ 6) + 255, 1'b1);
      traffic_profile(n, 64, 128, 0);
      traffic_allow[n] = ALLOW_ACCEPT | ALLOW_DROP;
    end

    // Every port offers a word in every MAC cycle
    traffic_all(1'b1);
    core_cycles(300);

    // Measuring window: all ports backlogged, no region full yet
    record_cycle.delete();
    record_port.delete();
    record_on = 1'b1;
    expect_full_rate = 1'b1;
    full_rate_misses = 0;
    made_start = 0;
    for (int n = 0; n < PORTS; n++)
      made_start += stream[n].cells_made;
    out_start = sb.cells_seen;
    window_edges = 2000;
    core_cycles(int'(window_edges));
    made_end = 0;
    for (int n = 0; n < PORTS; n++)
      made_end += stream[n].cells_made;
    out_end = sb.cells_seen;
    record_on = 1'b0;
    window_end_ns = now_ns();

    // Buffer full: reads go on at one per cycle and the excess is dropped
    core_cycles(700);
    expect_full_rate = 1'b0;
    if (full_rate_misses != 0)
      bench_fail($sformatf("%0d cycles without a read at full load", full_rate_misses));
    traffic_all(1'b0);
    while (!streams_idle())
      core_cycles(8);

    // Drops are final once the MAC FIFOs are empty; read them while the buffer drains
    core_cycles(40);
    overflows = 0;
    for (int n = 0; n < PORTS; n++) begin
      reg_read(port_reg(n, OVERFLOWS), value);
      overflows += value;
    end
    reg_check(REG_URGENT_LOSS, 32'd0, "URGENT_LOSS");
    wait_drained();
    sb.final_check();
    for (int n = 0; n < PORTS; n++) begin
      reg_check(class_reg(n, 0, PKTS), 32'(sb.pkts[n * MAX_CLASSES]),
                $sformatf("PKTS port %0d class 0", n));
      reg_check(class_reg(n, 0, DROPS), 32'(sb.drops[n * MAX_CLASSES]),
                $sformatf("DROPS port %0d class 0", n));
      reg_check(port_reg(n, ERRORS), 32'd0, $sformatf("ERRORS port %0d", n));
    end
    if (overflows != 0)
      bench_fail($sformatf("%0d packets lost words at the MAC FIFOs at line rate", overflows));
    reg_check(REG_CELLS_OUT, 32'(sb.cells_seen), "CELLS_OUT");

    // Every packet that started before the window ended was written whole
    foreach (sb.sent[i])
      if (sb.sent[i].t_sop < window_end_ns && sb.sent[i].seen != SEEN_ACCEPTED)
        bench_fail($sformatf("%s was not written, although it started at %0.1f ns, inside the window that ended at %0.1f ns",
                             sb.sent[i].name(), sb.sent[i].t_sop, window_end_ns));
    if (sum_drops() == 0)
      bench_fail("the buffer never filled, so tail drops at full load went untested");

    latency = fit_grant_latency(matched, total);
    if (matched != total)
      bench_fail($sformatf("only %0d of %0d window cells fit one grant offset (best %0d)", matched,
                           total, latency));
    $display("workload: window %0d cycles, %0d cells out, %0d cells offered, %0d packets dropped after it",
             window_edges, out_end - out_start, made_end - made_start, sum_drops());
    $display("FIGURE read_permille %0d", (out_end - out_start) * 1000 / window_edges);
    $display("FIGURE write_permille %0d", (made_end - made_start) * 1000 / window_edges);
    $display("FIGURE conflict_drops %0d", overflows);
    $display("FIGURE grant_latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", total_edges);
  endtask

  // CORE RESET
  task automatic test_reset_core();
    int          map [8];
    real         release_ns;
    real         apb_edge;
    bit          first_error;
    logic [31:0] value;
    int          cells_before;

    watchdog_ns = 10000.0;

    // Non-default configuration, which the reset must undo
    set_weights('{3, 1, 4, 1, 5, 9, 2, 6});
    set_calendar_slot(5, 2);
    set_port_ctrl(1, 1'b1, 3);
    map = '{3, 2, 1, 0, 3, 2, 1, 0};
    set_pcp_map(2, map);
    set_headroom(3, 1, 20);
    for (int n = 0; n < PORTS; n++) begin
      traffic_profile(n, 64, 256, 150);
      traffic_kinds[n] = 8'hFF;
    end
    traffic_all(1'b1);
    wait_ns(500.0);

    // Reset in mid-traffic
    set_traffic_allow(ALLOW_LOST);
    allow_loss_of_unseen();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(12);
    expect_quiet = 1'b1;
    cells_before = sb.cells_seen;
    sb.core_reset();
    config_defaults();
    for (int n = 0; n < PORTS; n++)
      if (pfc_xoff[n] !== 8'd0)
        bench_fail($sformatf("pfc_xoff of port %0d is %b during core reset", n, pfc_xoff[n]));
    wait_ns(30.0);
    reg_expect_error(1'b0, port_reg(6, PCP_MAP), "PCP_MAP in core reset");
    reg_expect_error(1'b1, REG_PAUSE, "PAUSE in core reset");
    traffic_all(1'b0);
    while (!streams_idle())
      core_cycles(8);
    for (int n = 0; n < PORTS; n++)
      stream[n].hold = 1'b1;
    release_ns = $ceil((now_ns() + 100.0) / core_period_ns) * core_period_ns;

    // Ports 0 to 3 start a packet before the release that runs across it; ports 4 to 7
    // start one in the first MAC cycle after it. Neither may be taken.
    fork
      begin
        wait_ns(release_ns - 40.0 - now_ns());
        for (int n = 0; n < 4; n++) begin
          packet p;
          p = quick_packet(n, 600);
          p.allow = ALLOW_LOST;
          send(p);
          stream[n].hold = 1'b0;
        end
      end
      begin
        for (int n = 4; n < PORTS; n++) begin
          automatic packet p = quick_packet(n, 64);
          p.allow = ALLOW_LOST;
          fork
            send_at_first_edge(p, release_ns);
          join_none
        end
        wait fork;
      end
      begin
        // APB access in the first APB cycle after the release
        apb_edge = first_posedge_after(10.0, 1.3, release_ns);
        wait_ns(apb_edge - 7.5 - now_ns());
        begin
          bit abandoned;
          apb_access(1'b1, REG_WEIGHT, 32'h5A5A_A5A5, value, first_error, abandoned);
          if (abandoned)
            bench_fail("access after the core reset was abandoned");
        end
      end
      begin
        wait_ns(release_ns - now_ns());
        core_rst_n = 1'b1;
        core_cycles(14);
        expect_quiet = 1'b0;
      end
    join

    // Traffic right after the release; from 300 ns on nothing may be lost
    for (int n = 0; n < PORTS; n++)
      traffic_profile(n, 64, 256, 100);
    set_traffic_allow(ALLOW_LOST | ALLOW_ACCEPT);
    traffic_all(1'b1);
    wait_ns(release_ns + 300.0 - now_ns());
    set_traffic_allow(0);
    wait_ns(500.0);
    traffic_all(1'b0);

    // Registers are back at their reset values
    if (first_error)
      reg_check(REG_WEIGHT, 32'h1111_1111, "WEIGHT after an errored first access");
    else
      reg_check(REG_WEIGHT, 32'h5A5A_A5A5, "WEIGHT written in the first cycle after reset");
    reg_check(REG_PAUSE, 32'd0, "PAUSE after a write during core reset");
    reg_check(REG_CALENDAR + 16'd20, 32'd5, "CALENDAR[5] after core reset");
    reg_check(port_reg(1, PORT_CTRL), 32'd0, "PORT_CTRL after core reset");
    reg_check(port_reg(2, PCP_MAP), pcp_map_bits(2), "PCP_MAP after core reset");
    reg_check(class_reg(3, 1, HEADROOM), 32'd48, "HEADROOM after core reset");
    reg_read(port_reg(7, PORT_STATUS), value);
    if (value[8] !== 1'b1)
      bench_fail("MAC side of port 7 not up after the core reset");
    wait_drained();
    sb.final_check();
    check_class_counters(0, 0);
    reg_check(REG_CELLS_OUT, 32'(sb.cells_seen), "CELLS_OUT");
    if (first_error)
      $display("reset_core: the access in the first APB cycle after the release ended with pslverr");
    else
      $display("reset_core: the access in the first APB cycle after the release was served");
    $display("reset_core: %0d cells before the reset, %0d after it", cells_before, sb.cells_seen);
  endtask

  // MAC RESET
  packet first_after_reset [$];

  // Reset one MAC side in the middle of a long packet, with the FIFO write pointer in the
  // given range (words modulo 64) when the reset arrives
  task automatic mac_reset_case(int port, int pointer_low, int pointer_high);
    packet       long_packet;
    real         period;
    real         release_ns;
    int          driven;
    int          planned;
    logic [31:0] value;

    period = mac_period_ns(port);
    traffic_on[port] = 1'b0;
    while (!stream[port].idle())
      core_cycles(4);

    // Fillers bring the pointer to the wanted place 20 words into the long packet
    planned = int'(stream[port].words_sent % 64);
    while ((planned + 20) % 64 < pointer_low || (planned + 20) % 64 > pointer_high) begin
      send(quick_packet(port, 64));
      planned += 4;
    end
    long_packet = quick_packet(port, 600);
    long_packet.allow = ALLOW_TRUNC;
    send(long_packet);
    while (!(stream[port].current == long_packet && stream[port].word_index >= 20))
      @(posedge core_clk);
    wait_ns(first_posedge_after(period, mac_phase_ns(port), now_ns()) + 0.3 - now_ns());
    mac_rst_n[port] = 1'b0;
    driven = stream[port].word_index;
    long_packet.trunc_min_words = max2(4, driven - 8);
    long_packet.trunc_max_words = driven + 4;
    $display("reset_mac: port %0d reset %0d words into a packet, FIFO pointer near %0d", port,
             driven, int'(stream[port].words_sent % 64));

    // Words during the reset are dropped
    begin
      packet p;
      p = quick_packet(port, 64);
      p.allow = ALLOW_LOST;
      send(p);
    end
    wait_ns(10.0);
    reg_read(port_reg(port, PORT_STATUS), value);
    if (value[8] !== 1'b0)
      bench_fail($sformatf("port %0d reports its MAC side up during its reset", port));
    while (!stream[port].idle())
      core_cycles(4);

    // Release at a falling MAC edge, with a packet whose first word is in the first cycle
    release_ns = first_posedge_after(period, mac_phase_ns(port), now_ns() + 10.0) + period / 2.0;
    fork
      begin
        packet p;
        p = quick_packet(port, 128);
        p.allow = ALLOW_LOST | ALLOW_ACCEPT;
        first_after_reset.push_back(p);
        send_at_first_edge(p, release_ns + 0.1);
      end
      begin
        wait_ns(release_ns + 0.1 - now_ns());
        mac_rst_n[port] = 1'b1;
      end
    join
    traffic_allow[port] = ALLOW_LOST | ALLOW_ACCEPT;
    traffic_on[port] = 1'b1;
    wait_ns(100.0);
    traffic_allow[port] = 0;
    wait_ns(150.0);
    reg_read(port_reg(port, PORT_STATUS), value);
    if (value[8] !== 1'b1)
      bench_fail($sformatf("port %0d MAC side not up after its reset", port));
  endtask

  // A burst of MAC reset pulses on an idle port. Each holds the reset for 16 to 27 MAC
  // cycles, about as long as the core side takes to come back up with the MAC side parked,
  // then lets the MAC side up for one of its cycles. The release moves by one MAC cycle
  // from pulse to pulse, so that it meets the core side at different points of its
  // handshake. The port must come back and lose nothing afterwards.
  task automatic mac_reset_pulses(int port, int pulses);
    real         period;
    real         edge_ns;
    logic [31:0] value;

    period = mac_period_ns(port);
    traffic_on[port] = 1'b0;
    while (!stream[port].idle())
      core_cycles(4);
    edge_ns = first_posedge_after(period, mac_phase_ns(port), now_ns() + 1.0);
    for (int i = 0; i < pulses; i++) begin
      wait_ns(edge_ns + 0.3 - now_ns());
      mac_rst_n[port] = 1'b0;
      edge_ns += period * (16 + i % 12);
      wait_ns(edge_ns + 0.3 - now_ns());
      mac_rst_n[port] = 1'b1;
      edge_ns += period;
    end
    wait_ns(edge_ns + 0.3 - now_ns());
    mac_rst_n[port] = 1'b0;
    wait_ns(60.0);
    mac_rst_n[port] = 1'b1;

    // Nothing is lost once the port reports its MAC side up
    wait_ns(100.0);
    reg_read(port_reg(port, PORT_STATUS), value);
    if (value[8] !== 1'b1)
      bench_fail($sformatf("port %0d MAC side not up after %0d short reset pulses", port, pulses));
    for (int i = 0; i < 6; i++)
      send(quick_packet(port, 64 + 31 * i, 1));
    traffic_on[port] = 1'b1;
  endtask

  task automatic test_reset_mac();
    watchdog_ns = 10000.0;
    for (int n = 0; n < PORTS; n++)
      traffic_profile(n, 64, 192, 150);
    traffic_all(1'b1);
    wait_ns(300.0);
    mac_reset_case(2, 40, 50);
    mac_reset_case(5, 6, 14);
    mac_reset_pulses(4, 48);
    wait_ns(100.0);
    traffic_all(1'b0);
    wait_drained();
    sb.final_check();
    foreach (sb.sent[i])
      if (sb.sent[i].seen == SEEN_TRUNC)
        $display("reset_mac: port %0d open packet closed after %0d words", sb.sent[i].port,
                 sb.sent[i].seen_length / 16);
    foreach (first_after_reset[i])
      $display("reset_mac: port %0d packet in the first MAC cycle after the reset %0s",
               first_after_reset[i].port,
               first_after_reset[i].seen == SEEN_ACCEPTED ? "was taken" : "was dropped");
    for (int n = 2; n <= 5; n++) begin
      check_class_counters(n, 0);
      reg_check(port_reg(n, ERRORS), 32'(sb.errors[n]), $sformatf("ERRORS port %0d", n));
    end
  endtask

  // APB RESET
  logic [31:0] apb_shadow [logic [15:0]];

  task automatic shadow_write(logic [15:0] address, logic [31:0] value);
    reg_write(address, value);
    apb_shadow[address] = value;
  endtask

  // One access cut by an APB reset pulse that starts phase cycles after its setup edge
  task automatic apb_reset_trial(bit write, int phase, int width, logic [15:0] target,
                                 logic [15:0] other, logic [31:0] mask_target,
                                 logic [31:0] mask_other);
    real         setup_ns;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] value;
    logic [31:0] read_data;
    bit          completed;
    bit          slverr;
    bit          abandoned;

    new_value = random.next() & mask_target;
    other_value = random.next() & mask_other;
    completed = 1'b0;
    if (now_ns() != apb_free_at)
      @(negedge apb_clk);
    setup_ns = now_ns();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = target;
    apb_pwdata = write ? new_value : random.next();
    fork
      begin
        @(posedge apb_clk);
        if (apb_rst_n === 1'b1) begin
          @(negedge apb_clk);
          if (apb_rst_n === 1'b1) begin
            apb_penable = 1'b1;
            forever begin
              @(posedge apb_clk);
              if (apb_rst_n !== 1'b1)
                break;
              if (apb_pready === 1'b1) begin
                completed = 1'b1;
                read_data = apb_prdata;
                if (apb_pslverr)
                  bench_fail("access ended with pslverr before the APB reset");
                @(negedge apb_clk);
                if (apb_rst_n === 1'b1) begin
                  apb_psel = 1'b0;
                  apb_penable = 1'b0;
                end
                break;
              end
            end
          end
        end
      end
      begin
        wait_ns(setup_ns + 10.0 * phase + 2.5 - now_ns());
        apb_rst_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        wait_ns(10.0 * width);
        apb_rst_n = 1'b1;
      end
    join

    // First cycle after the reset: a write to another register
    apb_free_at = now_ns();
    apb_access(1'b1, other, other_value, value, slverr, abandoned);
    if (slverr || abandoned)
      bench_fail($sformatf("first access after an APB reset of %0d cycles at phase %0d failed",
                           width, phase));
    apb_shadow[other] = other_value;

    reg_read(target, value);
    if (write) begin
      if (completed && value !== new_value)
        bench_fail($sformatf("completed write lost: 0x%08h read back as 0x%08h", new_value, value));
      if (value !== apb_shadow[target] && value !== new_value)
        bench_fail($sformatf("write cut by an APB reset (phase %0d, %0d cycles) left 0x%08h, neither 0x%08h nor 0x%08h",
                             phase, width, value, apb_shadow[target], new_value));
      apb_shadow[target] = value;
    end else begin
      if (value !== apb_shadow[target])
        bench_fail($sformatf("read cut by an APB reset changed 0x%04h to 0x%08h", target, value));
      if (completed && read_data !== apb_shadow[target])
        bench_fail($sformatf("completed read returned 0x%08h, expected 0x%08h", read_data,
                             apb_shadow[target]));
    end
  endtask

  task automatic test_reset_apb();
    logic [15:0] targets [4];
    logic [31:0] masks [4];
    logic [31:0] value;
    bit          slverr;
    bit          abandoned;
    int          access_cycles;
    real         start_ns;
    int          phases [$];
    int          trial;

    watchdog_ns = 10000.0;
    // Element by element: Verilator 5.046 stores 0 for calls inside an assignment pattern
    targets[0] = REG_WEIGHT;
    targets[1] = port_reg(3, PCP_MAP);
    targets[2] = port_reg(6, DSCP_MAP + 12);
    targets[3] = class_reg(1, 2, XOFF);
    masks = '{32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_07FF};

    // Length of an undisturbed access
    @(negedge apb_clk);
    start_ns = now_ns();
    apb_free_at = start_ns;
    apb_shadow[targets[0]] = random.next();
    apb_access(1'b1, targets[0], apb_shadow[targets[0]], value, slverr, abandoned);
    access_cycles = int'((now_ns() - start_ns) / 10.0 + 0.5) - 1;
    $display("reset_apb: an undisturbed write takes %0d APB cycles", access_cycles);
    for (int i = 1; i < 4; i++)
      shadow_write(targets[i], random.next() & masks[i]);
    shadow_write(REG_CALENDAR + 16'd36, 32'd6);

    // Setup, the first access cycle, the middle, and the last two cycles, the ready one included
    phases.push_back(0);
    phases.push_back(1);
    phases.push_back(access_cycles / 2);
    phases.push_back(access_cycles - 1);
    phases.push_back(access_cycles);
    trial = 0;
    foreach (phases[i])
      for (int write = 1; write >= 0; write--) begin
        int width;
        int t;
        int o;
        width = (write ? i : i + 2) % 5 + 1;
        t = trial % 4;
        o = (t + 1 + trial / 4) % 4;
        if (o == t)
          o = (o + 1) % 4;
        apb_reset_trial(write[0], phases[i], width, targets[t], targets[o], masks[t], masks[o]);
        trial++;
      end

    foreach (apb_shadow[address])
      reg_check(address, apb_shadow[address], "register kept through APB resets");
    $display("reset_apb: %0d accesses cut at %0d phases by resets of 1 to 5 cycles", trial,
             phases.size());

    // Unlisted bits read 0 and ignore writes; counters and unlisted addresses give errors
    reg_write(class_reg(6, 0, LIMIT), 32'hFFFF_FFFF);
    reg_check(class_reg(6, 0, LIMIT), 32'h1_07FF, "LIMIT written with all ones");
    reg_expect_error(1'b1, class_reg(1, 0, PKTS), "PKTS");
    reg_expect_error(1'b1, 16'h9000, "the block above port 7");
  endtask

  // DEFAULTS
  task automatic check_class_defaults(int port, int c, bit all);
    string where;
    where = $sformatf("port %0d class %0d", port, c);
    reg_check(class_reg(port, c, BASE), 32'(staged_base[port][c]), {"BASE ", where});
    reg_check(class_reg(port, c, LIMIT), limit_bits(port, c), {"LIMIT ", where});
    if (!all)
      return;
    reg_check(class_reg(port, c, HEADROOM), 32'd48, {"HEADROOM ", where});
    reg_check(class_reg(port, c, XOFF), 32'h7FF, {"XOFF ", where});
    reg_check(class_reg(port, c, XON), 32'd0, {"XON ", where});
    reg_check(class_reg(port, c, CLASS_STATUS), 32'd0, {"CLASS_STATUS ", where});
    reg_check(class_reg(port, c, PKTS), 32'd0, {"PKTS ", where});
    reg_check(class_reg(port, c, OCTETS_LO), 32'd0, {"OCTETS_LO ", where});
    reg_check(class_reg(port, c, OCTETS_HI), 32'd0, {"OCTETS_HI ", where});
    reg_check(class_reg(port, c, DROPS), 32'd0, {"DROPS ", where});
    reg_check(class_reg(port, c, CUTS), 32'd0, {"CUTS ", where});
  endtask

  task automatic check_port_defaults(int port, bit all);
    string where;
    where = $sformatf("port %0d", port);
    reg_check(port_reg(port, PCP_MAP), pcp_map_bits(port), {"PCP_MAP ", where});
    for (int k = 0; k < 8; k++)
      if (all || k == port)
        reg_check(port_reg(port, DSCP_MAP + 4 * k), dscp_map_bits(port, k),
                  $sformatf("DSCP_MAP[%0d] %s", k, where));
    if (!all && port != 0)
      return;
    reg_check(port_reg(port, PORT_CTRL), 32'd0, {"PORT_CTRL ", where});
    reg_check(port_reg(port, URGENT_LEVEL), 32'd16, {"URGENT_LEVEL ", where});
    reg_check(port_reg(port, PORT_STATUS), 32'h100, {"PORT_STATUS ", where});
    reg_check(port_reg(port, RUNTS), 32'd0, {"RUNTS ", where});
    reg_check(port_reg(port, OVERFLOWS), 32'd0, {"OVERFLOWS ", where});
    reg_check(port_reg(port, ERRORS), 32'd0, {"ERRORS ", where});
    reg_check(port_reg(port, UNMAPPED), 32'd0, {"UNMAPPED ", where});
  endtask

  // Every register kind is read on port 0 and the top; other ports are sampled, unless
  // +all_registers asks for every register
  task automatic test_defaults();
    bit          all;
    logic [31:0] thresholds [PORTS][MAX_CLASSES][3];
    string       names [3];
    all = $test$plusargs("all_registers");
    watchdog_ns = all ? 200000.0 : 40000.0;
    core_cycles(4);
    for (int n = 0; n < PORTS; n++)
      if (pfc_xoff[n] !== 8'd0)
        bench_fail($sformatf("pfc_xoff of port %0d is %b after reset", n, pfc_xoff[n]));
    if ($isunknown({apb_pready, apb_pslverr}))
      bench_fail("APB outputs unknown after reset");
    if ($isunknown(scan_out))
      bench_fail("scan_out unknown after reset");

    // Top registers
    reg_check(REG_PAUSE, 32'd0, "PAUSE");
    reg_check(REG_WEIGHT | 16'd3, 32'h1111_1111, "WEIGHT, read with address bits 1:0 set");
    reg_check(REG_CELLS_OUT, 32'd0, "CELLS_OUT");
    reg_check(REG_URGENT_LOSS, 32'd0, "URGENT_LOSS");
    for (int s = 0; s < 64; s++)
      if (all || s == 0 || s == 3 || s == 7 || s == 63)
        reg_check(REG_CALENDAR + 16'(4 * s), 32'(s % 8), $sformatf("CALENDAR[%0d]", s));

    // Port registers
    for (int n = 0; n < PORTS; n++) begin
      if (all || n == 0 || n == 7)
        check_port_defaults(n, all);
      for (int c = 0; c < classes; c++)
        if (all || (n == 0 && (c == 0 || c == 3 || c == classes - 1)) || (n == 7 && c == 3))
          check_class_defaults(n, c, all || (n == 0 && c != 3));
      if (all || n == 0)
        for (int c = classes; c < MAX_CLASSES; c++)
          reg_expect_error(1'b0, class_reg(n, c, BASE), $sformatf("BASE of missing class %0d", c));
    end

    // Unlisted addresses
    reg_expect_error(1'b0, 16'h000C, "an unlisted top address");
    reg_expect_error(1'b0, 16'h9000, "the block above port 7");

    // Headroom, XOFF and XON of every class, all written before any is read back
    names = '{"HEADROOM", "XOFF", "XON"};
    for (int n = 0; n < PORTS; n++)
      for (int c = 0; c < classes; c++)
        for (int field = 0; field < 3; field++) begin
          thresholds[n][c][field] = random.next() & 32'h7FF;
          reg_write(class_reg(n, c, HEADROOM + 4 * field), thresholds[n][c][field]);
        end
    for (int n = 0; n < PORTS; n++)
      for (int c = 0; c < classes; c++)
        for (int field = 0; field < 3; field++)
          reg_check(class_reg(n, c, HEADROOM + 4 * field), thresholds[n][c][field],
                    $sformatf("%s port %0d class %0d, written", names[field], n, c));
  endtask

  // CLASSIFICATION
  // A packet whose first cell arrives while a map write is under way may take either
  // class. Call with the mirror already holding the new map: the old class is kept in
  // the packet's mask until the write is done, then narrowed by arrival time.
  logic [7:0] mask_before [longint];

  // Fates of a packet that may take any class of the mask
  function automatic void set_class_fates(packet p, logic [7:0] mask);
    p.class_mask = mask;
    p.allow = 0;
    p.drop_mask = 8'd0;
    for (int c = 0; c < classes; c++)
      if (mask[c]) begin
        if (region_enable[p.port][c] && !carve_pending[p.port][c]) begin
          p.allow |= ALLOW_ACCEPT;
        end else begin
          p.allow |= ALLOW_DROP;
          p.drop_mask[c] = 1'b1;
        end
      end
  endfunction

  function automatic void edit_widen(int port);
    mask_before.delete();
    foreach (sb.sent[i]) begin
      packet p;
      p = sb.sent[i];
      if (p.port != port || p.seen != SEEN_NONE || p.length < MIN_FRAME)
        continue;
      mask_before[p.seq] = p.class_mask;
      set_class_fates(p, p.class_mask | 8'(1 << classify(port, p)));
    end
  endfunction

  function automatic void edit_narrow(int port, real start_ns, real end_ns);
    foreach (sb.sent[i]) begin
      packet p;
      p = sb.sent[i];
      if (p.port != port || p.seen != SEEN_NONE || p.length < MIN_FRAME)
        continue;
      if (!p.sent || p.t_first_cell > end_ns)
        set_class_fates(p, 8'(1 << classify(port, p)));
      else if (p.t_first_cell < start_ns - 60.0 && mask_before.exists(p.seq))
        set_class_fates(p, mask_before[p.seq]);
    end
  endfunction

  // Class for a map entry, unmapped and disabled classes included. Port 7 leaves out
  // classes 2 and 3, whose space the extra classes of port 0 borrow.
  function automatic int map_class(int port);
    int value;
    do
      value = random.range(0, MAX_CLASSES - 1);
    while (port == 7 && (value == 2 || value == 3));
    return value;
  endfunction

  task automatic send_classified(int port, int kind, int pcp, int dscp, int length);
    packet p;
    p = make_packet(port, length, kind, pcp, dscp, 1'b0);
    p.gap = 4;
    send(p);
  endtask

  // Class counters of every class and the port counters of every port
  task automatic check_all_counters();
    for (int n = 0; n < PORTS; n++) begin
      for (int c = 0; c < classes; c++) begin
        int    s;
        string where;
        s = n * MAX_CLASSES + c;
        where = $sformatf("port %0d class %0d", n, c);
        reg_check(class_reg(n, c, PKTS), 32'(sb.pkts[s]), {"PKTS ", where});
        reg_check(class_reg(n, c, OCTETS_LO), 32'(sb.octets[s]), {"OCTETS_LO ", where});
        if (!sb.drops_unsure[s])
          reg_check(class_reg(n, c, DROPS), 32'(sb.drops[s]), {"DROPS ", where});
        reg_check(class_reg(n, c, CUTS), 32'(sb.cuts[s]), {"CUTS ", where});
      end
      reg_check(port_reg(n, RUNTS), 32'(sb.runts[n]), $sformatf("RUNTS port %0d", n));
      if (!sb.unmapped_unsure[n])
        reg_check(port_reg(n, UNMAPPED), 32'(sb.unmapped[n]), $sformatf("UNMAPPED port %0d", n));
      reg_check(port_reg(n, ERRORS), 32'(sb.errors[n]), $sformatf("ERRORS port %0d", n));
    end
  endtask

  task automatic test_classify();
    int  map [8];
    int  ip_kinds [4];
    real start_ns;

    watchdog_ns = 40000.0;
    ip_kinds = '{KIND_IPV4, KIND_VLAN_IPV4, KIND_IPV6, KIND_VLAN_IPV6};

    // Port 0 takes every class; classes 4 and up borrow the space of port 7's classes 2
    // and 3
    for (int c = 4; c < classes; c++) begin
      set_region(0, c, 1920 + 32 * (c - 4), 1951 + 32 * (c - 4), 1'b1);
      set_headroom(0, c, 16);
    end

    // Random maps on every port; DSCP on every port but port 1
    for (int n = 0; n < PORTS; n++) begin
      for (int p = 0; p < 8; p++)
        map[p] = map_class(n);
      set_pcp_map(n, map);
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 8; j++)
          map[j] = map_class(n);
        set_dscp_map(n, k, map);
      end
      set_port_ctrl(n, n != 1, map_class(n));
    end

    // Every DSCP in the four IP header kinds, every PCP on a tag without IP, the default
    // class, and runts, one of them of an unmapped class where the map has one
    for (int n = 0; n < PORTS; n++) begin
      for (int d = 0; d < 64; d++)
        send_classified(n, ip_kinds[d % 4], random.range(0, 7), d, random.range(64, 100));
      for (int p = 0; p < 8; p++)
        send_classified(n, KIND_VLAN, p, random.range(0, 63), random.range(64, 100));
      send_classified(n, KIND_PLAIN, 0, 0, 80);
      send_classified(n, KIND_STAG, random.range(0, 7), 0, 70);
      send_classified(n, KIND_DOUBLE_TAG, random.range(0, 7), random.range(0, 7), 90);
      for (int p = 0; p < 8; p++)
        if (pcp_map[n][p] >= classes) begin
          send_classified(n, KIND_VLAN, p, 0, 40 + p);
          break;
        end
      send_classified(n, KIND_IPV4, 0, random.range(0, 63), 63);
      send_classified(n, KIND_PLAIN, 0, 0, 17);
    end
    while (!streams_idle())
      core_cycles(16);

    for (int n = 0; n < PORTS; n++) begin
      traffic_profile(n, 64, 160, 150);
      traffic_kinds[n] = 8'hFF;
    end
    traffic_all(1'b1);
    wait_ns(500.0);

    // Map edits under traffic
    for (int edit = 0; edit < 3; edit++) begin
      int port;
      port = (edit < 2) ? 0 : 1;
      start_ns = now_ns();
      case (edit)
        0: for (int p = 0; p < 8; p++)
             pcp_map[0][p] = random.range(0, classes - 1);
        1: begin
          dscp_mode[0] = 1'b0;
          default_class[0] = random.range(0, classes - 1);
        end
        default: begin
          dscp_mode[1] = 1'b1;
          default_class[1] = 0;
        end
      endcase
      traffic_on[port] = 1'b0;
      edit_widen(port);
      if (edit == 0)
        reg_write(port_reg(0, PCP_MAP), pcp_map_bits(0));
      else
        reg_write(port_reg(port, PORT_CTRL), port_ctrl_bits(port));
      edit_narrow(port, start_ns, now_ns());
      traffic_on[port] = 1'b1;
      wait_ns(200.0);
    end
    traffic_all(1'b0);
    wait_drained();
    sb.final_check();
    check_all_counters();
  endtask

  // CARVE
  task automatic test_carve();
    int map [8];

    watchdog_ns = 10000.0;
    set_pause(8'b0011_0010);

    // Port 1: admission against the headroom, tail drops and a cut (PCP 0, class 0)
    set_headroom(1, 0, 10);
    send_sizes(1, 0, '{96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96, 96});

    // Port 4: cells in class 2 (PCP 4) before its carve changes
    set_headroom(4, 2, 4);
    send_sizes(4, 4, '{200, 200, 160});

    // Port 5: a disabled class and a class that is disabled at reset
    set_limit(5, 3, 1535, 1'b0);
    map = '{0, 0, 1, 1, 2, 2, 3, 5};
    set_pcp_map(5, map);
    send_sizes(5, 6, '{64, 100});
    send_sizes(5, 7, '{64, 100});
    send_sizes(5, 0, '{64});
    settle_paused();

    // Headroom edges: 54 cells held, 10 free, headroom 10
    check_class_status(1, 0, 54, 1'b0, 1'b0, "port 1 filled to its headroom");
    send_sizes(1, 0, '{64, 64, 64});
    settle_paused();
    set_headroom(1, 0, 8);
    send_sizes(1, 0, '{64});
    settle_paused();
    set_headroom(1, 0, 2);
    send_sizes(1, 0, '{96, 160, 64});
    settle_paused();
    check_class_status(1, 0, 64, 1'b0, 1'b0, "port 1 full after a cut");
    set_headroom(1, 0, 0);
    send_sizes(1, 0, '{64});

    // A BASE write alone only stages. The 30-cell frame fits the region in effect (45
    // free) but would be cut at the staged base (29 free).
    check_class_status(4, 2, 19, 1'b0, 1'b0, "port 4 before the carve change");
    set_base(4, 2, 1168);
    check_class_status(4, 2, 19, 1'b0, 1'b0, "port 4 after a BASE write alone");
    reg_check(class_reg(4, 2, BASE), 32'd1168, "staged BASE");
    reg_check(class_reg(4, 2, LIMIT), 32'h1_04BF, "LIMIT before its write");
    send_sizes(4, 4, '{960});
    settle_paused();
    check_class_status(4, 2, 49, 1'b0, 1'b0, "port 4 after a frame into the region in effect");

    // The LIMIT write completes the pair, which waits for the class to empty
    set_limit(4, 2, 1183, 1'b1);
    check_class_status(4, 2, 49, 1'b0, 1'b1, "port 4 with a carve change pending");
    reg_check(class_reg(4, 2, BASE), 32'd1168, "staged BASE");
    reg_check(class_reg(4, 2, LIMIT), limit_bits(4, 2), "staged LIMIT");
    send_sizes(4, 4, '{64, 64});
    settle_paused();
    unpause_and_drain(4);
    check_class_status(4, 2, 0, 1'b0, 1'b0, "port 4 after the carve change applied");
    set_pause(pause_bits | 8'b0001_0000);
    send_sizes(4, 4, '{640});
    settle_paused();
    check_class_status(4, 2, 16, 1'b0, 1'b0, "port 4 in its 16-cell region");

    // Drain and compare the counters
    set_pause(8'd0);
    wait_drained();
    for (int c = 0; c < MAX_CLASSES; c++)
      for (int n = 0; n < PORTS; n++)
        occupancy[n][c] = 0;
    sb.final_check();
    check_class_counters(1, 0, 1'b0);
    check_class_counters(4, 2, 1'b0);
    reg_check(class_reg(5, 3, DROPS), 32'd2, "DROPS of a disabled class");
    if (classes > 5)
      reg_check(class_reg(5, 5, DROPS), 32'd2, "DROPS of a class disabled at reset");
    reg_check(class_reg(5, 0, PKTS), 32'd1, "PKTS of port 5 class 0");
  endtask

  // PFC
  task automatic check_pfc_state(int port, int c, bit state, string what);
    logic [7:0] states;
    states = '0;
    states[c] = state;
    check_class_status(port, c, occupancy[port][c], state, 1'b0, what);
    if (pfc_xoff[port] !== pfc_expected(port, states))
      bench_fail($sformatf("%s: pfc_xoff of port %0d is %b, expected %b", what, port,
                           pfc_xoff[port], pfc_expected(port, states)));
  endtask

  task automatic test_pfc();
    int          map [8];
    logic [31:0] value;

    watchdog_ns = 10000.0;
    set_pause(8'b0000_1000);
    map = '{1, 0, 0, 2, 3, 1, 0, 1};
    set_pcp_map(3, map);
    set_thresholds(3, 1, 10, 4);
    send_sizes(3, 0, '{64, 64, 64, 64});
    settle_paused();
    reg_check(class_reg(3, 1, OCTETS_HI), 32'd0, "OCTETS_HI before any OCTETS_LO read");

    // XOFF and XON edges, moving the thresholds around a fixed occupancy
    check_pfc_state(3, 1, 1'b0, "8 cells, XOFF 10");
    send_sizes(3, 0, '{64});
    settle_paused();
    check_pfc_state(3, 1, 1'b1, "10 cells reach XOFF 10");
    reg_write(class_reg(3, 1, XON), 32'd9);
    check_pfc_state(3, 1, 1'b1, "10 cells above XON 9");
    reg_write(class_reg(3, 1, XOFF), 32'd11);
    check_pfc_state(3, 1, 1'b1, "10 cells between XON 9 and XOFF 11");
    reg_write(class_reg(3, 1, XON), 32'd10);
    check_pfc_state(3, 1, 1'b0, "10 cells fall to XON 10");
    reg_write(class_reg(3, 1, XON), 32'd4);
    reg_write(class_reg(3, 1, XOFF), 32'd10);
    check_pfc_state(3, 1, 1'b1, "10 cells reach XOFF 10 again");
    unpause_and_drain(3);
    check_pfc_state(3, 1, 1'b0, "empty class below XON 4");

    // The octet counter pair is one snapshot taken by the OCTETS_LO read
    sb.final_check();
    check_class_counters(3, 1);
    reg_check(class_reg(3, 1, OCTETS_HI), 32'd0, "OCTETS_HI after OCTETS_LO");
    reg_read(class_reg(3, 0, CLASS_STATUS), value);
    if (value[16] !== 1'b0)
      bench_fail("XOFF state set on an unused class");
  endtask

  // CALENDAR
  // Last port that took another port's slot; the search starts at port 0 after reset
  int reassigned_last = PORTS - 1;

  // Replays the arbiter's rules over the recorded output
  task automatic check_arbitration(int backlog [PORTS], logic [7:0] paused, string what);
    int     by_cycle [longint];
    longint first;
    longint last;
    int     remaining [PORTS];
    int     round_robin;
    int     checked;
    int     idle_slots;
    int     weights [PORTS];

    foreach (record_cycle[i])
      by_cycle[record_cycle[i]] = record_port[i];
    if (record_cycle.size() == 0)
      bench_fail($sformatf("%s: no cell left", what));
    first = record_cycle[0];
    last = record_cycle[record_cycle.size() - 1];
    remaining = backlog;
    for (int n = 0; n < PORTS; n++)
      weights[n] = int'(weight_bits[4 * n +: 4]);
    round_robin = reassigned_last;
    checked = 0;
    idle_slots = 0;
    for (longint cycle = first; cycle <= last + 8; cycle++) begin
      int slot_port;
      int expected;
      bit any_left;
      any_left = 1'b0;
      for (int n = 0; n < PORTS; n++)
        if (remaining[n] > 0 && !paused[n])
          any_left = 1'b1;
      if (!any_left)
        break;
      slot_port = calendar[int'((cycle - 6) % 64)];
      expected = -1;
      if (remaining[slot_port] > 0 && !paused[slot_port]) begin
        expected = slot_port;
      end else begin
        int best_weight;
        best_weight = 0;
        for (int n = 0; n < PORTS; n++)
          if (remaining[n] > 0 && !paused[n] && weights[n] > best_weight)
            best_weight = weights[n];
        if (best_weight > 0) begin
          for (int step = 1; step <= PORTS; step++) begin
            int n;
            n = (round_robin + step) % PORTS;
            if (remaining[n] > 0 && !paused[n] && weights[n] == best_weight) begin
              expected = n;
              break;
            end
          end
          round_robin = expected;
        end
      end
      if (expected < 0 && by_cycle.exists(cycle))
        bench_fail($sformatf("%s: cycle %0d (slot %0d of port %0d) read port %0d, expected no read",
                             what, cycle, (cycle - 6) % 64, slot_port, by_cycle[cycle]));
      if (expected >= 0 && !by_cycle.exists(cycle))
        bench_fail($sformatf("%s: cycle %0d (slot %0d of port %0d) read nothing, expected port %0d",
                             what, cycle, (cycle - 6) % 64, slot_port, expected));
      if (expected >= 0 && by_cycle[cycle] != expected)
        bench_fail($sformatf("%s: cycle %0d (slot %0d of port %0d) read port %0d, expected port %0d",
                             what, cycle, (cycle - 6) % 64, slot_port, by_cycle[cycle], expected));
      if (expected >= 0) begin
        remaining[expected]--;
        checked++;
      end else begin
        idle_slots++;
      end
    end
    if (checked != record_cycle.size())
      bench_fail($sformatf("%s: %0d cells left, the rules account for %0d", what,
                           record_cycle.size(), checked));
    reassigned_last = round_robin;
    $display("calendar: %s: %0d reads and %0d empty slots as the rules predict", what, checked,
             idle_slots);
  endtask

  task automatic calendar_phase(int weights [PORTS], logic [7:0] backlogged, logic [7:0] paused,
                                int cells, string what);
    int backlog [PORTS];
    set_weights(weights);
    set_pause(8'hFF);
    for (int n = 0; n < PORTS; n++)
      if (backlogged[n])
        fill_paused(n, cells, 8'b0101_0101);
    settle_paused();
    for (int n = 0; n < PORTS; n++)
      backlog[n] = port_backlog(n);
    record_cycle.delete();
    record_port.delete();
    record_on = 1'b1;
    set_pause(paused);
    while (total_edges - last_cell_edge < 80 || record_cycle.size() == 0)
      core_cycles(20);
    record_on = 1'b0;
    check_arbitration(backlog, paused, what);
    for (int n = 0; n < PORTS; n++)
      if (!paused[n])
        for (int c = 0; c < MAX_CLASSES; c++)
          occupancy[n][c] = 0;

    // The paused ports alone then take every slot
    if (paused != 0) begin
      int left [PORTS];
      int total;
      total = 0;
      for (int n = 0; n < PORTS; n++) begin
        left[n] = paused[n] ? backlog[n] : 0;
        total += left[n];
      end
      record_cycle.delete();
      record_port.delete();
      record_on = 1'b1;
      set_pause(8'h00);
      while (total_edges - last_cell_edge < 40 || record_cycle.size() == 0)
        core_cycles(10);
      record_on = 1'b0;
      check_arbitration(left, 8'h00, {what, ", then the paused ports alone"});
      if (record_cycle[record_cycle.size() - 1] - record_cycle[0] != total - 1)
        bench_fail($sformatf("%s: %0d paused cells left over %0d cycles", what, total,
                             record_cycle[record_cycle.size() - 1] - record_cycle[0] + 1));
      for (int n = 0; n < PORTS; n++)
        for (int c = 0; c < MAX_CLASSES; c++)
          occupancy[n][c] = 0;
    end
  endtask

  task automatic test_calendar();
    int slots [$];
    watchdog_ns = 10000.0;
    for (int i = 0; i < 6; i++) begin
      int slot;
      slot = random.range(0, 63);
      slots.push_back(slot);
      set_calendar_slot(slot, random.range(0, PORTS - 1));
    end
    foreach (slots[i])
      reg_check(REG_CALENDAR + 16'(4 * slots[i]), 32'(calendar[slots[i]]),
                $sformatf("CALENDAR[%0d]", slots[i]));

    // Idle and paused slots go to the heaviest eligible ports in turn; weight 0 takes none
    calendar_phase('{3, 5, 5, 0, 1, 5, 2, 0}, 8'b0110_1110, 8'b0100_0000, 40,
                   "weights 3 5 5 0 1 5 2 0, ports 0 4 7 idle, port 6 paused");
    calendar_phase('{2, 2, 2, 2, 2, 2, 2, 2}, 8'b1011_0101, 8'b0000_0000, 24,
                   "equal weights, ports 1 3 6 idle");

    // Round robin among equal weights. Port 0 and ports i to 7 are backlogged, so that
    // port i takes the slot after port 0 while every higher port waits.
    calendar_phase('{1, 1, 1, 1, 1, 1, 1, 1}, 8'b0111_1111, 8'b0000_0000, 16,
                   "equal weights, port 7 idle");
    for (int i = 2; i < PORTS; i++)
      calendar_phase('{1, 1, 1, 1, 1, 1, 1, 1}, 8'hFF << i | 8'h01, 8'b0000_0000, 16,
                     (i == 2) ? "equal weights, port 1 idle" :
                     $sformatf("equal weights, ports 1 to %0d idle", i - 1));
    calendar_phase('{1, 1, 1, 1, 1, 1, 1, 1}, 8'b1000_0011, 8'b0000_0000, 16,
                   "equal weights, ports 2 to 6 idle");
    sb.final_check();
    reg_check(REG_CELLS_OUT, 32'(sb.cells_seen), "CELLS_OUT");
  endtask

  // BANK GROUPS
  task automatic banks_phase(int length, string what);
    longint cells_start;
    longint window;
    for (int n = 0; n < PORTS; n++) begin
      traffic_profile(n, length, length, 0);
      traffic_kinds[n] = 1 << KIND_VLAN;
      traffic_pcp_mask[n] = 8'b0101_0101;
      traffic_allow[n] = ALLOW_ACCEPT | ALLOW_DROP;
      stream[n].hold = 1'b1;
    end
    traffic_all(1'b1);
    core_cycles(2);
    for (int n = 0; n < PORTS; n++)
      stream[n].hold = 1'b0;
    core_cycles(300);
    expect_full_rate = 1'b1;
    full_rate_misses = 0;
    cells_start = sb.cells_seen;
    window = 900;
    core_cycles(int'(window));
    expect_full_rate = 1'b0;
    traffic_all(1'b0);
    $display("banks: %s frames, %0d cells read in %0d cycles, %0d per 1000 cycles", what,
             sb.cells_seen - cells_start, window, (sb.cells_seen - cells_start) * 1000 / window);
    if (full_rate_misses != 0)
      bench_fail($sformatf("banks: %0d cycles without a read with %s frames", full_rate_misses, what));
    while (!streams_idle())
      core_cycles(8);
  endtask

  task automatic test_banks();
    logic [31:0] value;
    watchdog_ns = 10000.0;
    banks_phase(64, "64-byte");
    banks_phase(65, "65-byte");
    reg_read(REG_URGENT_LOSS, value);
    $display("banks: URGENT_LOSS %0d", value);
    wait_drained();
    sb.final_check();
    for (int c = 0; c < 2; c++) begin
      reg_check(class_reg(0, c, PKTS), 32'(sb.pkts[c]), $sformatf("PKTS port 0 class %0d", c));
      reg_check(class_reg(0, c, DROPS), 32'(sb.drops[c]), $sformatf("DROPS port 0 class %0d", c));
    end
  endtask

  // SINGLE PORT
  task automatic single_port_drain(int port, bit with_traffic);
    int backlog;
    backlog = port_backlog(port);
    if (with_traffic) begin
      traffic_profile(port, 64, 64, 0);
      traffic_kinds[port] = 1 << KIND_VLAN;
      traffic_pcp_mask[port] = 8'b0000_0001;
      traffic_allow[port] = ALLOW_ACCEPT | ALLOW_DROP;
      traffic_on[port] = 1'b1;
    end
    record_cycle.delete();
    record_port.delete();
    record_on = 1'b1;
    set_pause(pause_bits & ~(8'd1 << port));
    while (record_cycle.size() < backlog)
      core_cycles(10);
    record_on = 1'b0;
    traffic_on[port] = 1'b0;
    foreach (record_cycle[i])
      if (i < backlog && record_port[i] != port)
        bench_fail($sformatf("single port %0d: a cell of port %0d left", port, record_port[i]));
    if (record_cycle[backlog - 1] - record_cycle[0] != backlog - 1)
      bench_fail($sformatf("single port %0d: %0d cells took %0d cycles", port, backlog,
                           record_cycle[backlog - 1] - record_cycle[0] + 1));
    $display("single_port: port %0d read %0d cells in %0d cycles, with its MAC %0s", port, backlog,
             record_cycle[backlog - 1] - record_cycle[0] + 1, with_traffic ? "at line rate" : "idle");
    wait_drained();
    for (int c = 0; c < MAX_CLASSES; c++)
      occupancy[port][c] = 0;
  endtask

  task automatic test_single_port();
    watchdog_ns = 10000.0;
    set_pause(8'b0100_0001);
    for (int c = 0; c < 4; c++)
      set_headroom(0, c, 4);
    fill_paused(0, 120, 8'b0101_0101);
    fill_paused(6, 60, 8'b0101_0101);
    settle_paused();
    single_port_drain(0, 1'b0);
    single_port_drain(6, 1'b1);
    sb.final_check();
    check_class_counters(6, 0, 1'b0);
  endtask

  // CELLS THAT JOIN A DRAINING DESCRIPTOR FIFO
  // Port 3 alone holds a backlog of 4 to 8 cells, every descriptor of which waits at the
  // top, and is read one cell per cycle once its PAUSE bit clears. A two-cell frame, the
  // port's last, starts 1 to 16 MAC cycles after an APB edge, and the PAUSE write three
  // APB cycles after that edge, so that the frame's descriptors land before, during and
  // after the drain. The backlog moves the drain by one cycle and the frame moves by one
  // MAC cycle, so the frame's descriptors meet the draining FIFO at every depth. A port
  // that holds a descriptor at the top is eligible (Interface, Read scheduling), and
  // nothing pushed later makes up for a descriptor that the arbiter passes over: every
  // cell of a trial leaves in that trial.
  localparam int JOIN_PORT = 3;
  localparam real JOIN_PAUSE_DELAY_NS = 30.0;

  task automatic join_trial(int backlog, int lead, int phase, output bit joined);
    int     sizes [$];
    packet  frame;
    real    start_ns;
    int     cells;
    case (backlog)
      4:       sizes = '{64, 64};
      5:       sizes = '{64, 96};
      6:       sizes = '{96, 96};
      7:       sizes = '{64, 64, 96};
      default: sizes = '{64, 96, 96};
    endcase
    set_pause(8'(1 << JOIN_PORT));
    send_sizes(JOIN_PORT, 0, sizes);
    settle_paused();
    frame = make_packet(JOIN_PORT, 64, KIND_VLAN, 0, 0, 1'b0);
    predict(frame);
    record_cycle.delete();
    record_port.delete();
    record_on = 1'b1;
    repeat (phase + 1)
      @(posedge apb_clk);
    start_ns = now_ns();
    fork
      begin
        wait_ns(JOIN_PAUSE_DELAY_NS);
        set_pause(8'h00);
      end
      send_at_first_edge(frame, start_ns + lead * mac_period_ns(JOIN_PORT));
    join
    wait_drained();
    record_on = 1'b0;
    cells = 0;
    foreach (record_port[i])
      if (record_port[i] == JOIN_PORT)
        cells++;
    if (cells != backlog + 2)
      bench_fail($sformatf("fifo_join: backlog %0d, frame at MAC cycle %0d, APB phase %0d: %0d of %0d cells left",
                           backlog, lead, phase, cells, backlog + 2));
    joined = cells > 0 && record_cycle[cells - 1] - record_cycle[0] == cells - 1;
    if (trace)
      $display("fifo_join: backlog %0d lead %0d phase %0d: %0d cells over cycles %0d to %0d", backlog, lead, phase, cells,
               cells > 0 ? record_cycle[0] : -1, cells > 0 ? record_cycle[cells - 1] : -1);
  endtask

  task automatic test_fifo_join();
    int trials;
    int joined_trials;
    watchdog_ns = 80000.0;
    trials = 0;
    joined_trials = 0;
    for (int backlog = 4; backlog <= 8; backlog++)
      for (int lead = 10; lead <= 16; lead++)
        for (int phase = 0; phase < 4; phase++) begin
          bit joined;
          join_trial(backlog, lead, phase, joined);
          trials++;
          if (joined)
            joined_trials++;
        end
    $display("fifo_join: %0d trials, every cell left; in %0d the frame's cells left in the backlog's run of reads",
             trials, joined_trials);
    sb.final_check();
    check_class_counters(JOIN_PORT, 0);
    reg_check(REG_CELLS_OUT, 32'(sb.cells_seen), "CELLS_OUT");
  endtask

  // MAC FIFO OVERFLOW
  // The core clock is held low while every port sends at line rate. At the stated clocks
  // the core side reads faster than a MAC writes, so this is the only way to fill a MAC
  // FIFO from the ports. Each port then counts two overflows: its long packet, which lost
  // words, and the packet behind it, which was lost whole.
  task automatic overflow_phase();
    packet long_packets [PORTS];
    bit    ready;

    for (int n = 0; n < PORTS; n++) begin
      packet p;
      stream[n].hold = 1'b1;
      long_packets[n] = quick_packet(n, 1024);
      long_packets[n].allow = ALLOW_TRUNC;
      long_packets[n].trunc_min_words = 20;
      long_packets[n].trunc_max_words = 63;
      send(long_packets[n]);
      p = quick_packet(n, 64, 2);
      p.allow = ALLOW_LOST;
      send(p);
    end
    for (int n = 0; n < PORTS; n++)
      stream[n].hold = 1'b0;

    // Hold the clock once every port is eight words into its long packet, and release it
    // after the packet behind it has been lost whole
    do begin
      wait_ns(1.0);
      ready = 1'b1;
      for (int n = 0; n < PORTS; n++)
        if (stream[n].current != long_packets[n] || stream[n].word_index < 8)
          ready = 1'b0;
    end while (!ready);
    core_clock_held = 1'b1;
    while (!streams_idle())
      wait_ns(5.0);
    wait_ns(10.0);
    core_clock_held = 1'b0;

    // The next packet counts the lost one in OVERFLOWS and ERRORS; then an errored frame,
    // a runt and an errored runt on every port
    core_cycles(100);
    for (int n = 0; n < PORTS; n++) begin
      packet p;
      send(quick_packet(n, 128));
      sb.errors[n]++;
      p = make_packet(n, 96 + n, KIND_PLAIN, 0, 0, 1'b1);
      send(p);
      send(quick_packet(n, 40, 1));
      p = make_packet(n, 50 + n, KIND_PLAIN, 0, 0, 1'b1);
      send(p);
    end
    wait_drained();
    for (int n = 0; n < PORTS; n++)
      for (int c = 0; c < MAX_CLASSES; c++)
        occupancy[n][c] = 0;
  endtask

  // ERRORS
  task automatic test_errors();
    int    runt_lengths [$];
    int    error_lengths [$];
    packet       p;
    int          cut;
    int          whole;
    logic [31:0] value;

    watchdog_ns = 15000.0;
    overflow_phase();

    // Port 0: runts among good frames
    runt_lengths = '{1, 15, 16, 17, 31, 32, 33, 48, 63};
    foreach (runt_lengths[i]) begin
      send(quick_packet(0, runt_lengths[i], random.range(0, 3)));
      send(quick_packet(0, 64 + i, random.range(0, 3)));
    end

    // Port 1: frames that end with err
    error_lengths = '{64, 65, 95, 96, 97, 128, 200, 500};
    foreach (error_lengths[i]) begin
      p = make_packet(1, error_lengths[i], KIND_PLAIN, 0, 0, 1'b1);
      p.gap = random.range(0, 3);
      send(p);
      send(quick_packet(1, 100, 2));
    end

    // Port 2: framing errors and words outside packets
    p = quick_packet(2, 96);
    p.no_eop = 1'b1;
    p.err = 1'b1;
    send(p);
    send(quick_packet(2, 80));
    p = quick_packet(2, 48);
    p.no_eop = 1'b1;
    p.err = 1'b1;
    send(p);
    send(quick_packet(2, 70));
    p = quick_packet(2, 112);
    p.no_eop = 1'b1;
    p.err = 1'b1;
    send(p);
    send(quick_packet(2, 64, 3));
    p = quick_packet(2, 90, 2);
    p.stray = 5;
    send(p);
    send(quick_packet(2, 16, 1));
    p = quick_packet(2, 150, 2);
    p.stray = 1;
    send(p);

    // Port 3: a frame longer than the headroom and the free space is cut
    set_pause(8'b0000_1000);
    send_sizes(3, 0, '{64, 64, 64, 64, 64, 2000, 1500});
    settle_paused();
    check_class_status(3, 0, 64, 1'b0, 1'b0, "port 3 after a cut frame");
    unpause_and_drain(3);
    sb.final_check();
    for (int n = 0; n < PORTS; n++) begin
      reg_check(port_reg(n, RUNTS), 32'(sb.runts[n]), $sformatf("RUNTS port %0d", n));
      reg_check(port_reg(n, ERRORS), 32'(sb.errors[n]), $sformatf("ERRORS port %0d", n));
      reg_check(port_reg(n, OVERFLOWS), 32'd2, $sformatf("OVERFLOWS port %0d", n));
    end
    reg_check(class_reg(1, 0, PKTS), 32'(sb.pkts[MAX_CLASSES]), "PKTS port 1 class 0");
    reg_check(class_reg(1, 0, OCTETS_LO), 32'(sb.octets[MAX_CLASSES]), "OCTETS_LO port 1 class 0");
    reg_check(class_reg(3, 0, CUTS), 32'(sb.cuts[3 * MAX_CLASSES]), "CUTS port 3 class 0");
    reg_check(class_reg(3, 0, DROPS), 32'(sb.drops[3 * MAX_CLASSES]), "DROPS port 3 class 0");

    // 1500-byte frames at line rate into 64-cell regions with the reset headroom: tail
    // drops, and no admitted frame is cut. Ports 4 to 7 are urgent whenever their MAC FIFO
    // holds a word, so urgent writes take groups from reads without losing a cell.
    for (int n = 4; n < PORTS; n++)
      reg_write(port_reg(n, URGENT_LEVEL), 32'd0);
    for (int n = 0; n < PORTS; n++) begin
      traffic_profile(n, 1500, 1500, 0);
      traffic_allow[n] = ALLOW_ACCEPT | ALLOW_DROP;
    end
    traffic_all(1'b1);
    wait_ns(1300.0);
    traffic_all(1'b0);
    while (!streams_idle())
      core_cycles(8);
    wait_drained();
    sb.final_check();
    cut = 0;
    whole = 0;
    foreach (sb.sent[i])
      if (sb.sent[i].length == 1500 && !sb.sent[i].err && sb.sent[i].port >= 4) begin
        if (sb.sent[i].seen == SEEN_ACCEPTED)
          whole++;
        if (sb.sent[i].seen == SEEN_CUT)
          cut++;
      end
    for (int n = 4; n < 6; n++) begin
      reg_check(class_reg(n, 0, CUTS), 32'd0, $sformatf("CUTS port %0d class 0", n));
      reg_check(class_reg(n, 0, DROPS), 32'(sb.drops[n * MAX_CLASSES]),
                $sformatf("DROPS port %0d class 0", n));
    end
    foreach (sb.sent[i])
      if (sb.sent[i].seen == SEEN_TRUNC)
        $display("errors: port %0d packet closed after %0d words at the full MAC FIFO",
                 sb.sent[i].port, sb.sent[i].seen_length / 16);
    $display("errors: 1500-byte frames at line rate on ports 4 to 7: %0d whole, %0d cut, %0d dropped",
             whole, cut, sb.drops[32] + sb.drops[40] + sb.drops[48] + sb.drops[56]);
    if (sb.drops[32] + sb.drops[40] + sb.drops[48] + sb.drops[56] == 0)
      bench_fail("no tail drop at line rate, so the regions were not oversubscribed");
    reg_read(REG_URGENT_LOSS, value);
    $display("errors: URGENT_LOSS %0d with URGENT_LEVEL 0 on ports 4 to 7", value);
    if (value == 0)
      bench_fail("URGENT_LOSS stayed 0 although urgent writes met reads");
  endtask

  // MAC RESET AGAINST WORDS IN FLIGHT
  task automatic wait_mac_up(int port, string what);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      reg_read(port_reg(port, PORT_STATUS), value);
      if (value[8] === 1'b1)
        return;
    end
    bench_fail($sformatf("%s: port %0d MAC side not up", what, port));
  endtask

  // The train goes out back to back, its first word sampled at MAC edge 0. The reset pin
  // falls 0.5 ns before MAC edge fall_edge and stays low for 12 MAC cycles, so that the
  // words sampled up to edge fall_edge + 1 are taken and later ones are dropped. With
  // hold_core set the core clock stops before edge 0 and restarts 8 MAC cycles after the
  // pin falls, once the MAC side has left up: every word of the train then still waits
  // in the MAC FIFO when the core side sees the reset.
  task automatic reset_after_train(int port, packet train [$], int fall_edge, bit hold_core,
                                   string what);
    real period;
    real first_edge;

    period = mac_period_ns(port);
    while (!stream[port].idle())
      core_cycles(4);
    wait_mac_up(port, {what, ", before the reset"});
    first_edge = first_posedge_after(period, mac_phase_ns(port), now_ns() + 2.0 * period);
    stream[port].hold = 1'b1;
    foreach (train[i])
      send(train[i]);
    wait_ns(first_edge - 0.75 * period - now_ns());
    core_clock_held = hold_core;
    stream[port].hold = 1'b0;

    wait_ns(first_edge + fall_edge * period - 0.5 - now_ns());
    mac_rst_n[port] = 1'b0;
    wait_ns(8.0 * period);
    core_clock_held = 1'b0;
    wait_ns(4.0 * period);
    mac_rst_n[port] = 1'b1;

    // The port takes frames again once its MAC side is back up
    while (!stream[port].idle())
      core_cycles(4);
    wait_mac_up(port, {what, ", after the reset"});
    send(quick_packet(port, 100));
  endtask

  function automatic packet cut_packet(int port, int length, int words);
    packet p;
    p = quick_packet(port, length);
    p.allow = ALLOW_TRUNC;
    p.trunc_min_words = words;
    p.trunc_max_words = words;
    return p;
  endfunction

  task automatic test_reset_mac_words();
    packet train [$];
    packet open_packet;
    packet whole;
    packet lost;
    packet cut;
    packet waiting;
    packet waiting_cut;
    int    ports [4];

    watchdog_ns = 10000.0;
    ports = '{1, 2, 3, 5};

    // Port 1: an open packet of six words, then 40 idle cycles before the reset
    open_packet = cut_packet(1, 96, 6);
    open_packet.no_eop = 1'b1;
    train.push_back(open_packet);
    reset_after_train(1, train, 46, 1'b0, "open packet before an idle gap");

    // Port 2: eop at fall_edge + 1 is taken, the sop behind it is not
    whole = quick_packet(2, 72);
    lost = quick_packet(2, 128);
    lost.allow = ALLOW_LOST;
    train.delete();
    train.push_back(whole);
    train.push_back(lost);
    reset_after_train(2, train, 3, 1'b0, "eop in the last cycle taken");

    // Port 3: four words of the second packet are taken, 64 bytes and no runt
    train.delete();
    train.push_back(quick_packet(3, 64));
    cut = cut_packet(3, 160, 4);
    train.push_back(cut);
    reset_after_train(3, train, 6, 1'b0, "packet cut to 64 bytes");

    // Port 5: eleven words wait in the MAC FIFO behind a stopped core clock
    waiting = quick_packet(5, 80);
    waiting_cut = cut_packet(5, 200, 6);
    train.delete();
    train.push_back(waiting);
    train.push_back(waiting_cut);
    reset_after_train(5, train, 9, 1'b1, "words waiting in the MAC FIFO");

    // Outcomes
    wait_drained();
    sb.final_check();
    if (open_packet.seen != SEEN_TRUNC || whole.seen != SEEN_ACCEPTED || cut.seen != SEEN_TRUNC ||
        waiting.seen != SEEN_ACCEPTED || waiting_cut.seen != SEEN_TRUNC)
      bench_fail("a packet across a MAC reset did not end as expected");
    foreach (ports[i]) begin
      int n;
      n = ports[i];
      check_class_counters(n, 0);
      reg_check(port_reg(n, RUNTS), 32'd0, $sformatf("RUNTS port %0d", n));
      reg_check(port_reg(n, ERRORS), 32'(sb.errors[n]), $sformatf("ERRORS port %0d", n));
      reg_check(port_reg(n, OVERFLOWS), 32'd0, $sformatf("OVERFLOWS port %0d", n));
      reg_check(class_reg(n, 0, CLASS_STATUS), 32'd0, $sformatf("CLASS_STATUS port %0d class 0", n));
    end
    reg_check(class_reg(1, 0, OCTETS_LO), 32'd196, "OCTETS_LO port 1 class 0");
    reg_check(class_reg(3, 0, OCTETS_LO), 32'd228, "OCTETS_LO port 3 class 0");
    reg_check(port_reg(2, ERRORS), 32'd0, "ERRORS port 2");
    reg_check(port_reg(5, ERRORS), 32'd1, "ERRORS port 5");
    reg_check(REG_CELLS_OUT, 32'(sb.cells_seen), "CELLS_OUT");
  endtask

  // CARVE PAIR
  // Port 6 moves class 0 from cells 0-63 of its share to cells 128-191 while class 1
  // holds 64 cells and class 2 holds 8 cells at 200-207. Cell numbers are counted from
  // the port's share at 256N.
  task automatic fill_class(int port, int pcp, int frames);
    int lengths [$];
    repeat (frames)
      lengths.push_back(64);
    send_sizes(port, pcp, lengths);
  endtask

  // Port 0 with every class moved while empty: class 2 wraps at a limit below 128,
  // class 4 is enabled at a base with bit 4 set, next to class 3's unread cells
  task automatic test_carve_wrap();
    int map [8];

    watchdog_ns = 10000.0;
    map = '{0, 1, 2, 3, 4, 5, 6, 7};
    set_pcp_map(0, map);
    set_region(0, 2, 0, 7, 1'b1);
    set_region(0, 3, 128, 143, 1'b1);
    set_region(0, 4, 144, 159, 1'b1);
    set_region(0, 0, 160, 255, 1'b1);
    for (int c = 0; c < 5; c++)
      set_headroom(0, c, 2);
    check_class_status(0, 4, 0, 1'b0, 1'b0, "class 4 enabled while empty");

    // Class 3 holds its 16 cells while class 4 fills the cells above them
    set_pause(8'b0000_0001);
    fill_class(0, 3, 8);
    fill_class(0, 4, 8);
    fill_class(0, 2, 2);
    settle_paused();
    check_class_status(0, 3, 16, 1'b0, 1'b0, "class 3 full");
    check_class_status(0, 4, 16, 1'b0, 1'b0, "class 4 full");
    check_class_status(0, 2, 4, 1'b0, 1'b0, "class 2 half full");
    unpause_and_drain(0);

    // Class 2 starts at cell 4 and wraps from cell 7 to cell 0
    set_pause(8'b0000_0001);
    fill_class(0, 2, 4);
    settle_paused();
    check_class_status(0, 2, 8, 1'b0, 1'b0, "class 2 full after its wrap");
    unpause_and_drain(0);

    sb.final_check();
    for (int c = 0; c < 5; c++)
      check_class_counters(0, c);
    reg_check(class_reg(0, 4, PKTS), 32'd8, "PKTS port 0 class 4");
    reg_check(REG_CELLS_OUT, 32'(sb.cells_seen), "CELLS_OUT");
  endtask

  task automatic test_carve_pair();
    int map [8];
    int share;

    watchdog_ns = 10000.0;
    share = 256 * 6;
    map = '{0, 1, 2, 3, 4, 5, 6, 7};
    set_pcp_map(6, map);
    reg_check(port_reg(6, PCP_MAP), 32'h00FA_C688, "PCP_MAP port 6");

    // Classes 2 and 3 move while empty, which takes effect at once
    set_region(6, 2, share + 200, share + 207, 1'b1);
    set_region(6, 3, share + 208, share + 215, 1'b1);
    for (int c = 0; c < 4; c++)
      set_headroom(6, c, 2);
    check_class_status(6, 2, 0, 1'b0, 1'b0, "class 2 moved while empty");
    check_class_status(6, 3, 0, 1'b0, 1'b0, "class 3 moved while empty");

    // Classes 1 and 2 fill their regions behind the pause
    set_pause(8'b0100_0000);
    fill_class(6, 1, 32);
    fill_class(6, 2, 4);
    settle_paused();
    check_class_status(6, 1, 64, 1'b0, 1'b0, "class 1 full");
    check_class_status(6, 2, 8, 1'b0, 1'b0, "class 2 full");

    // BASE alone: class 0 keeps cells 0-63 and drops what they cannot take
    set_base(6, 0, share + 128);
    check_class_status(6, 0, 0, 1'b0, 1'b0, "class 0 after its BASE write");
    reg_check(class_reg(6, 0, BASE), 32'(share + 128), "staged BASE of class 0");
    reg_check(class_reg(6, 0, LIMIT), 32'h1_0000 | 32'(share + 63), "LIMIT of class 0 before its write");
    fill_class(6, 0, 40);
    settle_paused();
    check_class_status(6, 0, 64, 1'b0, 1'b0, "class 0 full in its old region");

    // LIMIT completes the pair; the class is pending until it drains, and drops meanwhile
    set_limit(6, 0, share + 191, 1'b1);
    check_class_status(6, 0, 64, 1'b0, 1'b1, "class 0 with its pair staged");
    reg_check(class_reg(6, 0, LIMIT), 32'h1_0000 | 32'(share + 191), "staged LIMIT of class 0");
    send_sizes(6, 0, '{64, 96});
    settle_paused();
    check_class_status(6, 0, 64, 1'b0, 1'b1, "class 0 still pending");
    unpause_and_drain(6);
    for (int c = 0; c < 4; c++)
      check_class_status(6, c, 0, 1'b0, 1'b0, $sformatf("class %0d drained", c));

    // Class 3 takes cells 0-63, which class 0 left; every class then fills its region and
    // the data of each shows that none overlaps another
    set_pause(8'b0100_0000);
    set_region(6, 3, share, share + 63, 1'b1);
    fill_class(6, 0, 34);
    fill_class(6, 1, 32);
    fill_class(6, 2, 4);
    fill_class(6, 3, 32);
    settle_paused();
    check_class_status(6, 0, 64, 1'b0, 1'b0, "class 0 full in its new region");
    check_class_status(6, 3, 64, 1'b0, 1'b0, "class 3 full in cells 0-63");
    unpause_and_drain(6);

    sb.final_check();
    for (int c = 0; c < 4; c++) begin
      check_class_counters(6, c);
      reg_check(class_reg(6, c, CLASS_STATUS), 32'd0, $sformatf("CLASS_STATUS port 6 class %0d", c));
    end
    reg_check(class_reg(6, 0, DROPS), 32'd12, "DROPS port 6 class 0");
    reg_check(class_reg(6, 0, PKTS), 32'd64, "PKTS port 6 class 0");
    reg_check(REG_CELLS_OUT, 32'(sb.cells_seen), "CELLS_OUT");
  endtask

  // CARVE NEXT
  // Port 0 completes a pair for class 0 while the class holds cells and writes the BASE
  // of the next pair before the first has taken effect. Port 1 holds 64 unread cells of
  // class 0 right after port 0's share. The pair that takes effect is the one the LIMIT
  // write completed; the next pair takes effect after its own LIMIT write.
  task automatic test_carve_next();
    int map [8];

    watchdog_ns = 10000.0;
    map = '{0, 1, 2, 3, 4, 5, 6, 7};
    set_pcp_map(0, map);
    set_pcp_map(1, map);
    set_region(0, 3, 208, 215, 1'b1);
    set_region(0, 2, 200, 207, 1'b1);
    set_region(0, 1, 128, 191, 1'b1);
    for (int c = 0; c < 4; c++) begin
      check_class_defaults(0, c, 1'b0);
      set_headroom(0, c, 2);
      set_headroom(1, c, 2);
    end

    // Port 1's class 0 holds 64 cells, port 0's class 0 holds 4
    set_pause(8'hFF);
    fill_class(1, 0, 32);
    fill_class(0, 0, 2);
    settle_paused();
    check_class_status(1, 0, 64, 1'b0, 1'b0, "port 1 class 0 full");
    check_class_status(0, 0, 4, 1'b0, 1'b0, "port 0 class 0 with two frames");

    // The pair (64, 127) is pending; BASE then stages 248 for the next pair
    set_region(0, 0, 64, 127, 1'b1);
    check_class_status(0, 0, 4, 1'b0, 1'b1, "class 0 with its pair pending");
    set_base(0, 0, 248);
    reg_check(class_reg(0, 0, BASE), 32'd248, "BASE of class 0 after the next pair's BASE");
    reg_check(class_reg(0, 0, LIMIT), 32'h1_0000 | 32'd127, "LIMIT of class 0 of the pending pair");

    // Port 0 drains and takes (64, 127); ten cells of it then pass through cells 64-73
    unpause_and_drain(0);
    check_class_status(0, 0, 0, 1'b0, 1'b0, "class 0 after the pending pair took effect");
    fill_class(0, 0, 5);
    wait_drained();

    // LIMIT completes the next pair (248, 255), which takes effect on the empty class
    set_pause(8'hFF);
    set_limit(0, 0, 255, 1'b1);
    check_class_status(0, 0, 0, 1'b0, 1'b0, "class 0 after the next pair's LIMIT");
    fill_class(0, 0, 3);
    settle_paused();
    check_class_status(0, 0, 6, 1'b0, 1'b0, "class 0 in cells 248-255");
    check_class_status(1, 0, 64, 1'b0, 1'b0, "port 1 class 0 still full");
    set_pause(8'h00);
    wait_drained();

    sb.final_check();
    for (int n = 0; n < 2; n++) begin
      check_class_counters(n, 0);
      reg_check(class_reg(n, 0, CLASS_STATUS), 32'd0, $sformatf("CLASS_STATUS port %0d class 0", n));
    end
    reg_check(class_reg(0, 0, PKTS), 32'd10, "PKTS port 0 class 0");
    reg_check(class_reg(1, 0, PKTS), 32'd32, "PKTS port 1 class 0");
    reg_check(REG_CELLS_OUT, 32'(sb.cells_seen), "CELLS_OUT");
  endtask
