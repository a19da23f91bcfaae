package ingress_tb_pkg;

  // SIZES
  localparam int PORTS       = 8;
  localparam int MAX_CLASSES = 8;
  localparam int STREAMS     = PORTS * MAX_CLASSES;
  localparam int MIN_FRAME   = 64;

  // TOP REGISTERS
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_PAUSE       = 16'h0004;
  localparam logic [15:0] REG_WEIGHT      = 16'h0008;
  localparam logic [15:0] REG_CELLS_OUT   = 16'h0010;
  localparam logic [15:0] REG_URGENT_LOSS = 16'h0014;
  localparam logic [15:0] REG_CALENDAR    = 16'h0100;

  // PORT REGISTER OFFSETS
  localparam int PORT_CTRL     = 'h000;
  localparam int URGENT_LEVEL  = 'h004;
  localparam int PORT_STATUS   = 'h008;
  localparam int PCP_MAP       = 'h010;
  localparam int DSCP_MAP      = 'h020;
  localparam int RUNTS         = 'h600;
  localparam int OVERFLOWS     = 'h604;
  localparam int ERRORS        = 'h608;
  localparam int UNMAPPED      = 'h60C;

  // CLASS REGISTER OFFSETS
  localparam int BASE          = 'h100;
  localparam int LIMIT         = 'h104;
  localparam int HEADROOM      = 'h108;
  localparam int XOFF          = 'h10C;
  localparam int XON           = 'h110;
  localparam int CLASS_STATUS  = 'h114;
  localparam int PKTS          = 'h400;
  localparam int OCTETS_LO     = 'h404;
  localparam int OCTETS_HI     = 'h408;
  localparam int DROPS         = 'h40C;
  localparam int CUTS          = 'h410;

  // PACKET FATES
  localparam int ALLOW_ACCEPT = 1;
  localparam int ALLOW_CUT    = 2;
  localparam int ALLOW_DROP   = 4;
  localparam int ALLOW_LOST   = 8;
  localparam int ALLOW_TRUNC  = 16;

  localparam int SEEN_NONE     = 0;
  localparam int SEEN_ACCEPTED = 1;
  localparam int SEEN_CUT      = 2;
  localparam int SEEN_TRUNC    = 3;

  // HEADER KINDS
  localparam int KIND_PLAIN      = 0;
  localparam int KIND_VLAN       = 1;
  localparam int KIND_IPV4       = 2;
  localparam int KIND_VLAN_IPV4  = 3;
  localparam int KIND_IPV6       = 4;
  localparam int KIND_VLAN_IPV6  = 5;
  localparam int KIND_STAG       = 6;
  localparam int KIND_DOUBLE_TAG = 7;
  localparam int KINDS           = 8;

  localparam logic [7:0] ID_MAGIC = 8'hC5;

  function automatic logic [15:0] port_reg(int port, int offset);
    return 16'((port + 1) * 'h1000 + offset);
  endfunction

  function automatic logic [15:0] class_reg(int port, int class_index, int offset);
    return 16'((port + 1) * 'h1000 + offset + 'h20 * class_index);
  endfunction

  function automatic void bench_fail(string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "%s", message);
  endfunction

  function automatic int cells_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that both simulators draw the same traffic for a seed.
  class random_source;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction
  endclass

  // PACKET
  class packet;
    int          port;
    int          seq;
    int          length;
    bit          err;
    logic [7:0]  data[];
    int          kind;
    logic [7:0]  class_mask;
    logic [7:0]  drop_mask;        // classes of the mask in which it is a tail drop, if known
    int          allow;
    int          min_cut;          // fewest cells of a cut packet
    int          exact_cut;        // cells of the predicted cut, or 0
    int          trunc_min_words;
    int          trunc_max_words;
    int          epoch;

    // How the MAC sends it
    int          gap;              // idle cycles before the first word
    int          stray;            // words outside a packet before the first word
    bit          no_eop;           // stop after the last word without eop

    // What was sent and seen
    realtime     t_sop;
    realtime     t_first_cell;
    realtime     t_eop;
    bit          sent;
    bit          resolved;
    int          seen;
    int          seen_length;

    function new(int port_index, int sequence_number, int bytes, random_source random);
      port = port_index;
      seq = sequence_number;
      length = bytes;
      data = new[bytes];
      err = 1'b0;
      gap = 0;
      stray = 0;
      no_eop = 1'b0;
      exact_cut = 0;
      trunc_min_words = 0;
      trunc_max_words = 0;
      epoch = 0;
      class_mask = 8'd1;
      drop_mask = 8'd0;
      t_sop = -1.0;
      t_first_cell = -1.0;
      t_eop = -1.0;
      sent = 1'b0;
      resolved = 1'b0;
      seen = SEEN_NONE;
      seen_length = 0;
      foreach (data[i]) begin
        logic [31:0] value;
        value = random.next();
        data[i] = value[7:0];
      end
      min_cut = 2;
      allow = ALLOW_ACCEPT;
      kind = KIND_PLAIN;
    endfunction

    function int words();
      return (length + 15) / 16;
    endfunction

    function void set_byte(int index, logic [7:0] value);
      if (index < length)
        data[index] = value;
    endfunction

    // Header of the given kind; the packet id sits in bytes 24 to 29
    function void build_header(int header_kind, int pcp, int dscp);
      logic [15:0] ether_type;
      int          l3;

      kind = header_kind;
      l3 = 14;
      ether_type = 16'h88B5;
      if (header_kind == KIND_VLAN || header_kind == KIND_VLAN_IPV4 ||
          header_kind == KIND_VLAN_IPV6 || header_kind == KIND_STAG ||
          header_kind == KIND_DOUBLE_TAG) begin
        set_byte(12, (header_kind == KIND_STAG) ? 8'h88 : 8'h81);
        set_byte(13, (header_kind == KIND_STAG) ? 8'hA8 : 8'h00);
        set_byte(14, {3'(pcp), data[14][4:0]});
        l3 = 18;
      end
      case (header_kind)
        KIND_IPV4, KIND_VLAN_IPV4:   ether_type = 16'h0800;
        KIND_IPV6, KIND_VLAN_IPV6:   ether_type = 16'h86DD;
        KIND_DOUBLE_TAG:             ether_type = 16'h8100;
        default:                     ether_type = 16'h88B5;
      endcase
      set_byte(l3 - 2, ether_type[15:8]);
      set_byte(l3 - 1, ether_type[7:0]);
      if (header_kind == KIND_IPV4 || header_kind == KIND_VLAN_IPV4) begin
        set_byte(l3, 8'h45);
        set_byte(l3 + 1, {6'(dscp), data[l3 + 1][1:0]});
      end
      if (header_kind == KIND_IPV6 || header_kind == KIND_VLAN_IPV6) begin
        set_byte(l3, {4'h6, 4'(dscp >> 2)});
        set_byte(l3 + 1, {2'(dscp), data[l3 + 1][5:0]});
      end
      if (header_kind == KIND_DOUBLE_TAG) begin
        set_byte(18, {3'(dscp), data[18][4:0]});
        set_byte(20, 8'h08);
        set_byte(21, 8'h00);
      end
      set_byte(24, seq[7:0]);
      set_byte(25, seq[15:8]);
      set_byte(26, seq[23:16]);
      set_byte(27, seq[31:24]);
      set_byte(28, 8'(port));
      set_byte(29, ID_MAGIC);
    endfunction

    // Bytes 32k to 32k+31 of a prefix of the given length, with no metadata
    function logic [255:0] raw_cell(int k, int prefix);
      logic [255:0] value;
      value = '0;
      for (int i = 0; i < 32; i++)
        if (32 * k + i < prefix)
          value[8 * i +: 8] = data[32 * k + i];
      return value;
    endfunction

    // Last cell of a packet of the given length and error flag
    function void last_cell(int prefix, bit error_flag, output logic [255:0] value,
                            output logic [4:0] bytes_minus_one);
      int k;
      int count;
      k = cells_of(prefix) - 1;
      count = prefix - 32 * k;
      value = raw_cell(k, prefix);
      bytes_minus_one = 5'(count - 1);
      if (count < 32)
        value[255:248] = {error_flag, 2'b00, 5'(count - 1)};
    endfunction

    function string name();
      return $sformatf("port %0d seq %0d (%0d bytes)", port, seq, length);
    endfunction
  endclass

  // MAC STREAM
  // One MAC port's sender, stepped by the bench at each falling edge of its clock.
  class mac_stream;
    int           port;
    packet        pending[$];
    packet        current;
    int           word_index;
    int           idle_left;
    int           stray_left;
    bit           hold;
    random_source random;
    longint       words_sent;
    longint       cells_made;

    function new(int port_index, int seed);
      port = port_index;
      random = new(seed * 131 + port_index);
      current = null;
      word_index = 0;
      idle_left = 0;
      stray_left = 0;
      hold = 1'b0;
      words_sent = 0;
      cells_made = 0;
    endfunction

    function void push(packet p);
      pending.push_back(p);
    endfunction

    function bit idle();
      return current == null && pending.size() == 0;
    endfunction

    // Drop the rest of the current packet and everything queued
    function void flush();
      current = null;
      pending.delete();
    endfunction

    function void step(realtime now, output logic valid, output logic sop, output logic eop,
                       output logic [3:0] empty, output logic err, output logic [127:0] data);
      int          last;
      logic [31:0] noise;

      // Inputs other than valid carry noise outside words, which the port must ignore
      noise = random.next();
      valid = 1'b0;
      sop = noise[0];
      eop = noise[1];
      empty = noise[7:4];
      err = noise[2];
      data = {random.next(), random.next(), random.next(), random.next()};

      // Kept as two conditions: Verilator 5.046 evaluates the three-term form as true
      // while a packet is open
      if (current == null) begin
        if (!hold && pending.size() > 0) begin
          current = pending.pop_front();
          idle_left = current.gap;
          stray_left = current.stray;
          word_index = 0;
        end
      end
      if (current == null)
        return;
      if (idle_left > 0) begin
        idle_left--;
        return;
      end
      if (stray_left > 0) begin
        stray_left--;
        valid = 1'b1;
        sop = 1'b0;
        return;
      end

      last = current.words() - 1;
      valid = 1'b1;
      sop = (word_index == 0);
      eop = (word_index == last) && !current.no_eop;
      for (int i = 0; i < 16; i++)
        if (16 * word_index + i < current.length)
          data[8 * i +: 8] = current.data[16 * word_index + i];
      if (eop) begin
        empty = 4'(16 * current.words() - current.length);
        err = current.err;
      end
      words_sent++;
      if (word_index == 0)
        current.t_sop = now;
      if (word_index == 1 || (word_index == 0 && eop))
        current.t_first_cell = now;
      if (word_index % 2 == 1 || eop)
        cells_made++;
      current.sent = 1'b1;
      if (word_index == last) begin
        current.t_eop = now;
        current = null;
      end else begin
        word_index++;
      end
    endfunction
  endclass

  // SCOREBOARD
  // Matches output cells to sent packets by the id in their first cell and keeps the
  // counts that the registers must show for the current core reset epoch.
  class scoreboard;
    int      classes;
    int      epoch;
    packet   by_key[longint];
    packet   sent[$];
    packet   open_packet[STREAMS];
    int      cell_index[STREAMS];
    int      last_seq[STREAMS];
    int      cells_seen;
    int      pkts[STREAMS];
    longint  octets[STREAMS];
    int      cuts[STREAMS];
    int      drops[STREAMS];
    int      runts[PORTS];
    int      errors[PORTS];
    int      unmapped[PORTS];
    bit      drops_unsure[STREAMS];
    bit      unmapped_unsure[PORTS];

    function new();
      classes = MAX_CLASSES;
      epoch = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      cells_seen = 0;
      for (int s = 0; s < STREAMS; s++) begin
        open_packet[s] = null;
        cell_index[s] = 0;
        last_seq[s] = -1;
        pkts[s] = 0;
        octets[s] = 0;
        cuts[s] = 0;
        drops[s] = 0;
        drops_unsure[s] = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        runts[p] = 0;
        errors[p] = 0;
        unmapped[p] = 0;
        unmapped_unsure[p] = 1'b0;
      end
    endfunction

    function void add(packet p);
      p.epoch = epoch;
      by_key[{32'(p.port), 32'(p.seq)}] = p;
      sent.push_back(p);
    endfunction

    // A core reset empties the buffer: nothing sent before it may appear again.
    function void core_reset();
      resolve_all();
      epoch++;
      sent.delete();
      clear_counts();
    endfunction

    function int only_class(packet p);
      int found;
      found = -1;
      for (int c = 0; c < MAX_CLASSES; c++)
        if (p.class_mask[c])
          found = (found < 0) ? c : -2;
      return found;
    endfunction

    function void observe(int port, int class_index, logic sop, logic eop, logic [4:0] bytes,
                          logic err, logic [255:0] data, longint cycle);
      int          s;
      int          k;
      int          n;
      int          seq;
      packet       p;
      logic [255:0] expected;
      logic [4:0]  expected_bytes;
      string       where;

      s = port * MAX_CLASSES + class_index;
      cells_seen++;
      where = $sformatf("cycle %0d port %0d class %0d", cycle, port, class_index);
      if (class_index >= classes)
        bench_fail($sformatf("%s: class at or above CLASSES", where));
      if (!eop && (bytes != 5'd31 || err))
        bench_fail($sformatf("%s: cell_bytes %0d cell_err %0d without eop", where, bytes, err));

      if (sop) begin
        if (open_packet[s] != null)
          bench_fail($sformatf("%s: sop inside %s", where, open_packet[s].name()));
        seq = int'(data[8 * 24 +: 32]);
        if (data[8 * 29 +: 8] != ID_MAGIC || data[8 * 28 +: 8] != 8'(port))
          bench_fail($sformatf("%s: first cell carries no packet id of this port", where));
        if (!by_key.exists({32'(port), 32'(seq)}))
          bench_fail($sformatf("%s: packet %0d was never sent", where, seq));
        p = by_key[{32'(port), 32'(seq)}];
        if (p.epoch != epoch)
          bench_fail($sformatf("%s: %s was sent before the core reset", where, p.name()));
        if (p.seen != SEEN_NONE)
          bench_fail($sformatf("%s: %s appears twice", where, p.name()));
        if (!p.class_mask[class_index])
          bench_fail($sformatf("%s: %s (kind %0d, first cell in at %0.1f ns) expected in class mask %b",
                               where, p.name(), p.kind, p.t_first_cell, p.class_mask));
        if (p.allow == 0)
          bench_fail($sformatf("%s: %s should have been discarded", where, p.name()));
        if (seq <= last_seq[s])
          bench_fail($sformatf("%s: %s after seq %0d", where, p.name(), last_seq[s]));
        last_seq[s] = seq;
        open_packet[s] = p;
        cell_index[s] = 0;
      end

      p = open_packet[s];
      if (p == null)
        bench_fail($sformatf("%s: cell without sop", where));
      k = cell_index[s];
      cell_index[s]++;
      n = cells_of(p.length);
      where = $sformatf("%s: %s cell %0d", where, p.name(), k);

      if (!eop) begin
        if (k >= n - 1)
          bench_fail($sformatf("%s: expected the last cell", where));
        expected = p.raw_cell(k, p.length);
        if (data !== expected)
          bench_fail($sformatf("%s: data %h, expected %h", where, data, expected));
        return;
      end

      open_packet[s] = null;

      // Whole packet
      if (k == n - 1) begin
        p.last_cell(p.length, p.err, expected, expected_bytes);
        if (data === expected && bytes == expected_bytes && err == p.err) begin
          if ((p.allow & ALLOW_ACCEPT) == 0)
            bench_fail($sformatf("%s: accepted, but predicted fates %b", where, p.allow));
          p.seen = SEEN_ACCEPTED;
          p.seen_length = p.length;
          pkts[s]++;
          octets[s] += p.length;
          if (p.err)
            errors[port]++;
          return;
        end
      end

      // Cut: the held cell written as an errored full last cell
      if ((p.allow & ALLOW_CUT) != 0 && k < n - 1 && bytes == 5'd31 && err &&
          data === p.raw_cell(k, p.length)) begin
        if (k + 1 < p.min_cut || (p.exact_cut != 0 && k + 1 != p.exact_cut))
          bench_fail($sformatf("%s: cut after %0d cells, expected %0d (at least %0d)", where,
                               k + 1, p.exact_cut, p.min_cut));
        p.seen = SEEN_CUT;
        cuts[s]++;
        return;
      end

      // Truncated at a MAC reset: the words that arrived, closed with an error
      if ((p.allow & ALLOW_TRUNC) != 0) begin
        for (int w = p.trunc_min_words; w <= p.trunc_max_words; w++) begin
          if (cells_of(16 * w) == k + 1) begin
            p.last_cell(16 * w, 1'b1, expected, expected_bytes);
            if (data === expected && bytes == expected_bytes && err) begin
              p.seen = SEEN_TRUNC;
              p.seen_length = 16 * w;
              pkts[s]++;
              octets[s] += 16 * w;
              errors[port]++;
              return;
            end
          end
        end
      end

      if (k == n - 1) begin
        p.last_cell(p.length, p.err, expected, expected_bytes);
        bench_fail($sformatf("%s: last cell bytes %0d err %0d data %h, expected bytes %0d err %0d data %h",
                             where, bytes, err, data, expected_bytes, p.err, expected));
      end
      bench_fail($sformatf("%s: early eop with bytes %0d err %0d, fates allowed %b", where, bytes,
                           err, p.allow));
    endfunction

    // Outcome of every packet not seen: runt, unmapped, tail drop or lost in a reset
    function void resolve_all();
      foreach (sent[i]) begin
        packet p;
        int    c;
        p = sent[i];
        if (p.seen != SEEN_NONE || p.resolved)
          continue;
        p.resolved = 1'b1;
        c = only_class(p);
        if ((p.allow & ALLOW_LOST) != 0) begin
          if ((p.allow & ALLOW_DROP) != 0 && c >= 0)
            drops_unsure[p.port * MAX_CLASSES + c] = 1'b1;
        end else if (p.length < MIN_FRAME) begin
          runts[p.port]++;
          if (p.err)
            errors[p.port]++;
        end else begin
          // Not written: unmapped, or a tail drop in one of its classes. A packet that met
          // a map edit may have more than one such outcome, which leaves those counts open.
          logic [7:0] drop_classes;
          bit         may_unmap;
          int         outcomes;
          may_unmap = (p.class_mask >> classes) != 0;
          drop_classes = p.drop_mask;
          if (drop_classes == 0 && (p.allow & ALLOW_DROP) != 0) begin
            if (c < 0)
              bench_fail($sformatf("%s dropped, but its class is not known", p.name()));
            drop_classes = 8'(1 << c);
          end
          outcomes = int'(may_unmap) + $countones(drop_classes);
          if (outcomes == 0)
            bench_fail($sformatf("%s never appeared (fates allowed %b, class mask %b)", p.name(),
                                 p.allow, p.class_mask));
          if (may_unmap) begin
            if (outcomes == 1)
              unmapped[p.port]++;
            else
              unmapped_unsure[p.port] = 1'b1;
          end
          for (int d = 0; d < MAX_CLASSES; d++)
            if (drop_classes[d]) begin
              if (outcomes == 1)
                drops[p.port * MAX_CLASSES + d]++;
              else
                drops_unsure[p.port * MAX_CLASSES + d] = 1'b1;
            end
          if (p.err)
            errors[p.port]++;
        end
      end
    endfunction

    // Every packet must be complete or accounted for
    function void final_check();
      for (int s = 0; s < STREAMS; s++)
        if (open_packet[s] != null)
          bench_fail($sformatf("%s left without its last cell", open_packet[s].name()));
      resolve_all();
    endfunction
  endclass

endpackage
