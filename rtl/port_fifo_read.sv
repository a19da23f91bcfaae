// Core side of the MAC FIFO: read pointer, reset handshake and word register.
module port_fifo_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [5:0]   write_gray,   // MAC clock domain
  input  logic         mac_up,       // MAC clock domain
  input  logic         mac_parked,   // MAC clock domain
  output logic [5:0]   read_gray,
  output logic         core_up,
  output logic         mac_up_seen,

  output logic         fifo_read,
  output logic [4:0]   fifo_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [137:0] fifo_read_word,   // bit 137 is spare
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_sop,
  output logic         word_eop,
  output logic [3:0]   word_empty,
  output logic         word_err,
  output logic         word_overflow,
  output logic         word_lost,
  output logic         word_close,
  input  logic         word_take,
  input  logic         packet_open,

  input  logic [4:0]   urgent_level,
  output logic [5:0]   fifo_words,
  output logic         urgent
);

  // CROSSINGS FROM THE MAC SIDE
  logic [5:0] write_gray_seen;
  logic       parked_seen;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );
  end

  sync_cell u_up_sync (
    .clk      (clk),
    .data_in  (mac_up),
    .data_out (mac_up_seen)
  );

  sync_cell u_parked_sync (
    .clk      (clk),
    .data_in  (mac_parked),
    .data_out (parked_seen)
  );

  // WRITE POINTER AS SEEN
  logic [5:0] write_gray_last;
  logic [5:0] write_bin;
  logic [5:0] write_bin_seen;
  logic       write_stable;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      write_bin_seen[index] = ^(write_gray_seen >> index);
    end
  end

  always_ff @(posedge clk) begin
    write_gray_last <= write_gray_seen;
    write_bin       <= write_bin_seen;
  end

  assign write_stable = write_gray_seen == write_gray_last;

  // RESET HANDSHAKE
  // When the MAC side leaves up, its last word has already stepped the write
  // pointer; the core side stays up and reads the FIFO empty (draining) before
  // it goes down, so that every word the MAC side wrote is taken.
  logic       mac_was_up;
  logic       going_down;
  logic       draining;
  logic       drain_done;
  logic       need_close;
  logic       drained;
  logic       settle_ready;
  logic [2:0] settle_count;
  logic       load_pointer;
  logic       aligning;
  logic [1:0] align_count;
  logic       read_pending;

  assign going_down   = core_up & mac_was_up & ~mac_up_seen;
  assign drain_done   = draining & write_stable & (write_bin == read_bin) & ~read_pending;
  assign drained      = ~read_pending & ~word_valid;
  assign settle_ready = ~core_up & ~aligning & parked_seen & ~mac_up_seen & write_stable
                      & ~need_close & drained;
  assign load_pointer = settle_ready & (settle_count == 3'd7);

  // The up state is raised four cycles after the read pointer is loaded, so
  // that the MAC side sees the new pointer settled before it comes up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up      <= 1'b0;
      mac_was_up   <= 1'b0;
      draining     <= 1'b0;
      need_close   <= 1'b0;
      settle_count <= 3'd0;
      aligning     <= 1'b0;
      align_count  <= 2'd0;
    end else begin
      mac_was_up <= core_up & ~going_down & (mac_was_up | mac_up_seen);

      if (going_down) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end

      if (drain_done) begin
        need_close <= 1'b1;
      end else if (drained) begin
        need_close <= 1'b0;
      end

      if (settle_ready) begin
        settle_count <= settle_count + 3'd1;
      end else begin
        settle_count <= 3'd0;
      end

      if (load_pointer) begin
        aligning    <= 1'b1;
        align_count <= 2'd0;
      end else if (aligning) begin
        align_count <= align_count + 2'd1;
        if (align_count == 2'd3) begin
          aligning <= 1'b0;
        end
      end

      if (drain_done) begin
        core_up <= 1'b0;
      end else if (aligning && align_count == 2'd3) begin
        core_up <= 1'b1;
      end
    end
  end

  // READ POINTER
  // Not reset: a core reset reloads it from the settled write pointer.
  logic [5:0] read_bin;
  logic [5:0] read_bin_next;
  logic       not_empty;
  logic       load_word;

  assign read_bin_next  = read_bin + 6'd1;
  assign not_empty      = write_bin != read_bin;
  assign load_word      = read_pending & (~word_valid | word_take);
  assign fifo_read      = core_up & not_empty & (~read_pending | load_word);
  assign fifo_read_addr = read_bin[4:0];

  always_ff @(posedge clk) begin
    if (load_pointer) begin
      read_bin  <= write_bin;
      read_gray <= write_gray_last;
    end else if (fifo_read) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // WORD REGISTER
  // The macro output holds while no read is issued, so it serves as the
  // stage in front of the word register.
  logic inject_close;
  logic word_clk;

  assign inject_close = need_close & drained & packet_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      if (fifo_read) begin
        read_pending <= 1'b1;
      end else if (load_word) begin
        read_pending <= 1'b0;
      end

      if (load_word | inject_close) begin
        word_valid <= 1'b1;
      end else if (word_take) begin
        word_valid <= 1'b0;
      end
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (load_word | inject_close),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // A packet left open by the MAC side going down is ended by a word of no
  // bytes. Its data bits are never read.
  always_ff @(posedge word_clk) begin
    word_data     <= fifo_read_word[127:0];
    word_sop      <= ~inject_close & fifo_read_word[128];
    word_eop      <= inject_close | fifo_read_word[129];
    word_empty    <= inject_close ? 4'd0 : fifo_read_word[133:130];
    word_err      <= inject_close | fifo_read_word[134];
    word_overflow <= ~inject_close & fifo_read_word[135];
    word_lost     <= ~inject_close & fifo_read_word[136];
    word_close    <= inject_close;
  end

  // FILL LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_words <= 6'd0;
      urgent     <= 1'b0;
    end else begin
      fifo_words <= core_up ? write_bin - read_bin : 6'd0;
      urgent     <= fifo_words > {1'b0, urgent_level};
    end
  end


  // CHECKS
  // Assertions start once this module's reset has been seen low at two edges in
  // a row, so that a random start state in simulation is never judged.
  bit reset_low;
  bit checks_on;

  initial reset_low = 1'b0;
  initial checks_on = 1'b0;

  always @(posedge clk) begin
    reset_low <= rst_n === 1'b0;
    if (reset_low && rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   !$past(core_up) || $countones(read_gray ^ $past(read_gray)) <= 1)
    else $error("MAC FIFO read pointer stepped by more than one Gray bit");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !fifo_read || write_bin - read_bin <= 6'd32)
    else $error("MAC FIFO read past the write pointer");

endmodule
