// Cell assembly with runt check, admission, hold-one-cell and cut.
module port_assembler
  import ingress_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               word_valid,
  input  logic [127:0]       word_data,
  input  logic               word_sop,
  input  logic               word_eop,
  input  logic [3:0]         word_empty,
  input  logic               word_err,
  input  logic               word_overflow,
  input  logic               word_lost,
  input  logic               word_close,
  output logic               word_take,
  output logic               packet_open,

  output logic               first_take,
  output logic               second_take,
  input  logic               class_done,
  input  logic [2:0]         class_value,

  input  logic [CLASSES-1:0] admit_ok,
  input  logic [CLASSES-1:0] pending,
  input  logic [CLASSES-1:0] free_two,
  output logic [CLASSES-1:0] class_open,
  output logic [CLASSES-1:0] admit_now,

  input  logic               staging_room,
  output logic               push_valid,
  output logic [CLASSES-1:0] push_select,
  output logic [2:0]         push_class,
  output logic [1:0]         push_meta,
  output logic [255:0]       push_data,

  output logic               end_valid,
  output logic               end_accept,
  output logic               end_runt,
  output logic               end_unmapped,
  output logic               end_drop,
  output logic               end_cut,
  output logic               end_error,
  output logic               end_overflow,
  output logic [2:0]         end_class,
  output logic [16:0]        end_bytes,
  output logic               lost_event
);

  // PACKET STATE
  logic               pkt_active;
  logic               phase;          // the first half of a cell is stored
  logic               first_done;     // the first cell is complete
  logic               second_done;    // the second cell is complete and full
  logic               class_wait;
  logic               admitted;
  logic               dropped;
  logic               unmapped;
  logic               cut;
  logic [2:0]         pkt_class;
  logic [CLASSES-1:0] class_select;
  logic               pkt_error;
  logic               pkt_overflow;
  logic [16:0]        pkt_bytes;
  logic               held_valid;
  logic [1:0]         held_meta;
  logic               flush_pending;
  logic [127:0]       first_half;
  logic [255:0]       held_data;

  // WORD
  logic         take;
  logic         start;
  logic         in_packet;
  logic         now_phase;
  logic         now_first_done;
  logic         now_second_done;
  logic [4:0]   word_bytes;
  logic [16:0]  total_bytes;
  logic         error_now;
  logic         overflow_now;

  assign take      = word_valid & ~flush_pending & ~class_wait & staging_room;
  assign word_take = take;
  assign start     = take & word_sop;
  assign in_packet = take & (word_sop | pkt_active);

  assign now_phase       = ~word_sop & phase;
  assign now_first_done  = ~word_sop & first_done;
  assign now_second_done = ~word_sop & second_done;

  assign word_bytes  = word_close ? 5'd0 : word_eop ? 5'd16 - {1'b0, word_empty} : 5'd16;
  assign total_bytes = (word_sop ? 17'd0 : pkt_bytes) + {12'd0, word_bytes};

  assign error_now    = (~word_sop & pkt_error) | word_err;
  assign overflow_now = (~word_sop & pkt_overflow) | word_overflow;

  // CELL
  // A cell is complete at the second word, or at the end of the packet when
  // one word of it is stored. A partial cell carries its byte count and error
  // flag in byte 31.
  logic         cell_complete;
  logic         ends;
  logic [5:0]   cell_bytes;
  logic         cell_full;
  logic [1:0]   last_meta;
  logic [255:0] cell_data;

  assign cell_complete = in_packet & (now_phase | (word_eop & ~word_close));
  assign ends          = in_packet & word_eop;
  assign cell_bytes    = now_phase ? 6'd16 + {1'b0, word_bytes} : {1'b0, word_bytes};
  assign cell_full     = now_phase & ~word_close & (~word_eop | (word_empty == 4'd0));
  assign last_meta     = ~cell_full ? META_LAST_PARTIAL : error_now ? META_LAST_ERROR : META_LAST_FULL;

  always_comb begin
    cell_data[127:0]   = now_phase ? first_half : word_data;
    cell_data[255:128] = (now_phase & ~word_close) ? word_data : 128'd0;
    if (!cell_full) begin
      cell_data[255:248] = {error_now, 2'b00, 5'(cell_bytes - 6'd1)};
    end
  end

  // DECISIONS
  // The held cell is written when the next cell finds two cells free, which
  // keeps one free for the cell now held. With one cell free the held cell
  // ends the packet and the rest is cut.
  logic free_two_now;
  logic writing;
  logic first_cell;
  logic later_cell;
  logic runt_end;
  logic push_held;
  logic cut_now;
  logic keep_cell;
  logic close_held;
  logic flush_now;

  assign free_two_now = |(free_two & class_select);
  assign writing      = admitted & ~cut;
  assign first_cell   = cell_complete & ~now_first_done;
  assign later_cell   = cell_complete & now_first_done;
  assign runt_end     = ends & ~now_second_done & ~(now_first_done & cell_complete & cell_full);
  assign push_held    = later_cell & writing & ~runt_end;
  assign cut_now      = push_held & ~free_two_now;
  assign keep_cell    = (first_cell & ~ends) | (push_held & free_two_now);
  assign close_held   = ends & ~cell_complete & now_first_done & writing & ~runt_end;
  assign flush_now    = flush_pending & staging_room;

  assign push_valid  = push_held | flush_now;
  assign push_meta   = flush_now ? held_meta : free_two_now ? META_MIDDLE : META_LAST_ERROR;
  assign push_select = class_select;
  assign push_class  = pkt_class;
  assign push_data   = held_data;

  assign first_take  = start;
  assign second_take = first_cell & ~ends;

  // ADMISSION
  logic               mapped;
  logic [CLASSES-1:0] class_onehot;
  logic               admit;

  always_comb begin
    class_onehot = '0;
    mapped       = 1'b0;
    for (int index = 0; index < CLASSES; index++) begin
      if (class_value == 3'(index)) begin
        class_onehot[index] = 1'b1;
        mapped              = 1'b1;
      end
    end
  end

  assign admit     = |(class_onehot & admit_ok & ~pending);
  assign admit_now = class_onehot & {CLASSES{class_done & admit}};

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_active    <= 1'b0;
      phase         <= 1'b0;
      first_done    <= 1'b0;
      class_wait    <= 1'b0;
      admitted      <= 1'b0;
      dropped       <= 1'b0;
      unmapped      <= 1'b0;
      cut           <= 1'b0;
      pkt_class     <= 3'd0;
      class_select  <= '0;
      pkt_error     <= 1'b0;
      pkt_overflow  <= 1'b0;
      pkt_bytes     <= 17'd0;
      second_done   <= 1'b0;
      held_valid    <= 1'b0;
      held_meta     <= META_MIDDLE;
      flush_pending <= 1'b0;
    end else begin
      if (in_packet) begin
        pkt_active   <= ~word_eop;
        phase        <= ~cell_complete;
        first_done   <= now_first_done | cell_complete;
        second_done  <= now_second_done | (now_first_done & cell_complete & cell_full);
        pkt_error    <= error_now;
        pkt_overflow <= overflow_now;
        pkt_bytes    <= total_bytes;
      end

      if (start) begin
        admitted <= 1'b0;
        dropped  <= 1'b0;
        unmapped <= 1'b0;
        cut      <= 1'b0;
      end else if (class_done) begin
        admitted <= admit;
        dropped  <= mapped & ~admit;
        unmapped <= ~mapped;
      end else if (cut_now) begin
        cut <= 1'b1;
      end

      if (second_take) begin
        class_wait <= 1'b1;
      end else if (class_done) begin
        class_wait <= 1'b0;
      end

      if (class_done) begin
        pkt_class    <= class_value;
        class_select <= class_onehot;
      end

      if (keep_cell) begin
        held_valid <= 1'b1;
      end else if ((class_done & ~admit) | cut_now | runt_end | flush_now | (later_cell & ~writing)) begin
        held_valid <= 1'b0;
      end

      if (push_held & free_two_now & ends) begin
        held_meta <= last_meta;
      end else if (close_held) begin
        held_meta <= META_LAST_ERROR;
      end else if (keep_cell) begin
        held_meta <= META_MIDDLE;
      end

      if ((push_held & free_two_now & ends) | close_held) begin
        flush_pending <= 1'b1;
      end else if (flush_now) begin
        flush_pending <= 1'b0;
      end
    end
  end

  assign packet_open = pkt_active;
  assign class_open  = class_select & {CLASSES{(pkt_active & writing) | flush_pending}};

  // CELL REGISTERS
  logic half_clk;
  logic held_clk;

  clock_gate u_half_gate (
    .clk       (clk),
    .enable    (in_packet & ~now_phase & ~word_eop),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    first_half <= word_data;
  end

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (keep_cell),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= cell_data;
  end

  // PACKET OUTCOME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid    <= 1'b0;
      end_accept   <= 1'b0;
      end_runt     <= 1'b0;
      end_unmapped <= 1'b0;
      end_drop     <= 1'b0;
      end_cut      <= 1'b0;
      end_error    <= 1'b0;
      end_overflow <= 1'b0;
      end_class    <= 3'd0;
      end_bytes    <= 17'd0;
      lost_event   <= 1'b0;
    end else begin
      end_valid    <= ends;
      end_runt     <= runt_end;
      end_unmapped <= ends & ~runt_end & unmapped;
      end_drop     <= ends & ~runt_end & dropped;
      end_cut      <= ends & ~runt_end & (cut | cut_now);
      end_accept   <= ends & ~runt_end & admitted & ~cut & ~cut_now;
      end_error    <= ends & error_now;
      end_overflow <= ends & overflow_now;
      end_class    <= pkt_class;
      end_bytes    <= total_bytes;
      lost_event   <= start & word_lost;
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(take & ~word_sop) || pkt_active)
    else $error("word outside a packet reached the assembler");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !start || ~pkt_active)
    else $error("packet start inside an open packet");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !push_held || held_valid)
    else $error("cell push with no held cell");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !class_done || class_wait)
    else $error("class result outside the admission wait");

endmodule
