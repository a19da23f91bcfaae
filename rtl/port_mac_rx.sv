// MAC receive side: input register, framing and the write half of the MAC FIFO.
module port_mac_rx (
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic         scan_en,

  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [3:0]   rx_empty,
  input  logic         rx_err,
  input  logic [127:0] rx_data,

  output logic         fifo_write,
  output logic [4:0]   fifo_write_addr,
  output logic [137:0] fifo_write_word,

  input  logic         core_up,      // core clock domain
  input  logic [5:0]   read_gray,    // core clock domain
  output logic [5:0]   write_gray,
  output logic         mac_up,
  output logic         mac_parked
);

  // CROSSINGS FROM THE CORE SIDE
  logic       core_up_seen;
  logic [5:0] read_gray_seen;

  sync_cell u_core_up_sync (
    .clk      (mac_clk),
    .data_in  (core_up),
    .data_out (core_up_seen)
  );

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk      (mac_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  // RESET UNIT
  // The edge at which the synchronized MAC reset is first seen low while up
  // writes the held word (leaving). Up stays high for that edge and falls at the
  // next, so that the core side sees the write pointer step before it sees the
  // MAC side leave up; a reset of a single cycle still takes the MAC side down.
  logic active;
  logic coming_up;
  logic leaving;
  logic leave_done;

  assign active    = mac_up & core_up_seen & mac_rst_n;
  assign coming_up = mac_rst_n & core_up_seen & mac_parked;
  assign leaving   = mac_up & core_up_seen & ~mac_rst_n & ~leave_done;

  always_ff @(posedge mac_clk) begin
    mac_up     <= core_up_seen & (coming_up | (mac_up & ~leave_done));
    leave_done <= leaving;
  end

  // Parked is part of the reset unit, so the MAC reset does not clear it.
  always_ff @(posedge mac_clk) begin
    if (!core_up_seen) begin
      mac_parked <= 1'b1;
    end else if (coming_up) begin
      mac_parked <= 1'b0;
    end
  end

  // INPUT REGISTER
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [3:0]   in_empty;
  logic         in_err;
  logic [127:0] in_data;
  logic         in_clk;

  clock_gate u_in_gate (
    .clk       (mac_clk),
    .enable    (rx_valid),
    .rst_n     (mac_rst_n),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_sop   <= rx_sop;
    in_eop   <= rx_eop;
    in_empty <= rx_empty;
    in_err   <= rx_err;
    in_data  <= rx_data;
  end

  // FIFO SPACE
  logic [5:0] write_bin;
  logic [5:0] read_bin_seen;
  logic [5:0] used;
  logic       room_one;
  logic       room_two;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      read_bin_seen[index] = ^(read_gray_seen >> index);
    end
  end

  assign used     = write_bin - read_bin_seen;
  assign room_one = ~used[5];
  assign room_two = ~used[5] & ~(&used[4:0]);

  // FRAMING
  // The held word is written when the next word of the stream arrives, so a
  // sop inside a packet can still mark it as the errored end of its packet. At
  // the edge at which the reset arrives it is written as its packet's end: as
  // sent if it carries eop, else errored. The word sampled at that edge is not
  // taken.
  logic         held_valid;
  logic         held_sop;
  logic         held_eop;
  logic [3:0]   held_empty;
  logic         held_err;
  logic [127:0] held_data;
  logic         in_packet;
  logic         lost_pending;

  logic         in_start;
  logic         in_next;
  logic         held_leaves;
  logic         held_flushed;
  logic         continues;
  logic         close_framing;
  logic         close_overflow;
  logic         held_lost;
  logic         drop_rest;
  logic         take_in;

  assign in_start       = active & in_valid & in_sop;
  assign in_next        = active & in_valid & ~in_sop & in_packet;
  assign held_flushed   = leaving & held_valid;
  assign held_leaves    = (active & held_valid & (held_eop | in_start | in_next)) | held_flushed;
  assign continues      = ~held_eop & in_next;
  assign close_framing  = ~held_eop & in_start;
  assign close_overflow = continues & room_one & ~room_two;
  assign held_lost      = held_leaves & ~room_one;
  assign drop_rest      = held_leaves & continues & ~room_two;
  assign fifo_write     = held_leaves & room_one;
  assign take_in        = in_start | (in_next & ~drop_rest);

  always_ff @(posedge mac_clk) begin
    if (!active) begin
      in_packet  <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (take_in) begin
        in_packet <= ~in_eop;
      end else if (drop_rest) begin
        in_packet <= 1'b0;
      end

      if (take_in) begin
        held_valid <= 1'b1;
      end else if (held_leaves) begin
        held_valid <= 1'b0;
      end
    end
  end

  // A packet that finds no entry for its first word is lost whole. The next
  // first word written carries a mark so that the core can count it.
  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      lost_pending <= 1'b0;
    end else if (held_lost) begin
      lost_pending <= 1'b1;
    end else if (fifo_write & held_sop) begin
      lost_pending <= 1'b0;
    end
  end

  // HELD WORD
  logic         held_clk;
  logic [127:0] byte_mask;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      byte_mask[8*index +: 8] = {8{~in_eop | (5'(index) + {1'b0, in_empty} < 5'd16)}};
    end
  end

  clock_gate u_held_gate (
    .clk       (mac_clk),
    .enable    (take_in),
    .rst_n     (mac_rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_sop   <= in_sop;
    held_eop   <= in_eop;
    held_empty <= in_eop ? in_empty : 4'd0;
    held_err   <= in_eop & in_err;
    held_data  <= in_data & byte_mask;
  end

  // FIFO WORD
  logic       word_eop;
  logic       word_err;
  logic       word_lost;

  assign word_eop  = held_eop | close_framing | close_overflow | held_flushed;
  assign word_err  = held_err | close_framing | close_overflow | (held_flushed & ~held_eop);
  assign word_lost = held_sop & lost_pending;

  assign fifo_write_addr = write_bin[4:0];
  assign fifo_write_word = {1'b0, word_lost, close_overflow, word_err, held_empty, word_eop, held_sop,
                            held_data};

  // WRITE POINTER
  // The pointer is cleared only while the core side is seen down, which is
  // how the two pointers of the FIFO are reset together.
  logic [5:0] write_bin_next;

  assign write_bin_next = write_bin + 6'd1;

  always_ff @(posedge mac_clk) begin
    if (!core_up_seen) begin
      write_bin  <= 6'd0;
      write_gray <= 6'd0;
    end else if (fifo_write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end


  // CHECKS
  // Assertions start once this module's reset has been seen low at two edges in
  // a row, so that a random start state in simulation is never judged.
  bit reset_low;
  bit checks_on;

  initial reset_low = 1'b0;
  initial checks_on = 1'b0;

  always @(posedge mac_clk) begin
    reset_low <= mac_rst_n === 1'b0;
    if (reset_low && mac_rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  // ASSERTIONS
  assert property (@(posedge mac_clk) disable iff (mac_rst_n !== 1'b1 || !checks_on)
                   !$past(core_up_seen) || $countones(write_gray ^ $past(write_gray)) <= 1)
    else $error("MAC FIFO write pointer stepped by more than one Gray bit");

  always_ff @(posedge mac_clk) begin
    if (mac_rst_n && held_lost) begin
      assert (held_sop)
        else $error("MAC FIFO lost a word inside an open packet");
    end
  end

endmodule
