// Slot arbiter: calendar, pause, weighted reassignment and descriptor FIFOs.
module top_slot_arbiter
  import ingress_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  // DESCRIPTORS
  input  logic [PORTS-1:0]                  descriptor_push,
  input  logic [PORTS-1:0][2:0]             descriptor_class,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]   descriptor_addr,
  // CONFIGURATION
  input  logic [PORTS-1:0]                  pause,
  input  logic [PORTS-1:0][3:0]             weight,
  input  logic [63:0][2:0]                  calendar,
  input  logic                              calendar_write,
  input  logic [5:0]                        calendar_index,
  input  logic [2:0]                        calendar_data,
  // BANK SCHEDULER
  input  logic [GROUPS-1:0]                 urgent_waiting,  // an urgent write waits for the group
  output logic [GROUPS-1:0]                 read_groups,     // group of this cycle's read
  // GRANT
  output logic [PORTS-1:0]                  grant_q,
  output logic                              read_valid_q,
  output logic [1:0]                        read_group_q,
  output logic [PORTS-1:0][2:0]             credit_class,
  output logic [PORTS-1:0][2:0]             granted_class,
  output logic [PORTS-1:0][ADDR_BITS-1:0]   granted_addr,
  output logic                              urgent_loss
);

  logic [PORTS-1:0][GROUPS-1:0] head_group;
  logic [PORTS-1:0][3:0]        count;
  logic [PORTS-1:0]             nonempty;      // count above 0
  logic [PORTS-1:0]             several;       // count above 1
  logic [PORTS-1:0]             blocked;
  logic [PORTS-1:0]             eligible;
  logic [PORTS-1:0]             candidate;
  logic [PORTS-1:0]             last;          // last port granted by reassignment
  logic [PORTS-1:0][PORTS-1:0]  ahead;         // ahead[i][j]: i precedes j in round robin
  logic [PORTS-1:0][PORTS-1:0]  beats;
  logic [PORTS-1:0]             winner;
  logic [PORTS-1:0]             slot_port;     // one-hot calendar port of this cycle
  logic                         slot_hit;
  logic [PORTS-1:0]             grant;
  logic [5:0]                   slot;
  logic [5:0]                   next_slot;
  logic [2:0]                   next_port;

  // DESCRIPTOR FIFOS
  for (genvar p = 0; p < PORTS; p++) begin : g_fifo
    top_desc_fifo u_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (descriptor_push[p]),
      .push_class    (descriptor_class[p]),
      .push_addr     (descriptor_addr[p]),
      .pop           (grant_q[p]),
      .head_group    (head_group[p]),
      .credit_class  (credit_class[p]),
      .granted_class (granted_class[p]),
      .granted_addr  (granted_addr[p])
    );
  end

  // DESCRIPTOR COUNTS
  // The grant selects between values prepared from the count, to keep the
  // grant-to-eligibility loop short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      nonempty <= '0;
      several  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) begin
          count[p]    <= count[p] + 4'(descriptor_push[p]) - 4'd1;
          nonempty[p] <= descriptor_push[p] || several[p];
          several[p]  <= count[p] + 4'(descriptor_push[p]) > 4'd2;
        end else begin
          count[p]    <= count[p] + 4'(descriptor_push[p]);
          nonempty[p] <= descriptor_push[p] || nonempty[p];
          several[p]  <= count[p] + 4'(descriptor_push[p]) > 4'd1;
        end
      end
    end
  end

  // ELIGIBILITY
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      blocked[p]   = |(head_group[p] & urgent_waiting);
      eligible[p]  = nonempty[p] && !pause[p] && !blocked[p];
      candidate[p] = eligible[p] && weight[p] != 4'd0;
    end
  end

  // CALENDAR
  // The next slot's port is looked up a cycle ahead. A calendar write to
  // that slot in the same cycle is taken over so that it acts at once.
  assign next_slot = slot + 6'd1;
  assign next_port = (calendar_write && calendar_index == next_slot) ? calendar_data : calendar[next_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot      <= '0;
      slot_port <= PORTS'(1);
    end else begin
      slot      <= next_slot;
      slot_port <= PORTS'(1) << next_port;
    end
  end

  // REASSIGNMENT ORDER
  // Highest weight first, then round robin from the port after the last
  // reassigned one.
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        ahead[i][j] = 1'b0;
        for (int w = 0; w < PORTS; w++) begin
          if (((i - w - 1) & (PORTS - 1)) < ((j - w - 1) & (PORTS - 1))) begin
            ahead[i][j] = ahead[i][j] | last[w];
          end
        end
        beats[i][j] = weight[i] > weight[j] || (weight[i] == weight[j] && ahead[i][j]) || i == j;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      winner[i] = candidate[i] && &(~candidate | beats[i]);
    end
  end

  // GRANT
  assign slot_hit = |(slot_port & eligible);
  assign grant    = slot_hit ? slot_port : winner;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      read_groups[g] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        read_groups[g] = read_groups[g] | (grant[p] && head_group[p][g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q      <= '0;
      read_valid_q <= 1'b0;
      read_group_q <= '0;
      last         <= PORTS'(1) << (PORTS - 1);
      urgent_loss  <= 1'b0;
    end else begin
      grant_q      <= grant;
      read_valid_q <= |grant;
      read_group_q <= {read_groups[3] || read_groups[2], read_groups[3] || read_groups[1]};
      urgent_loss  <= |(nonempty & ~pause & blocked);
      if (!slot_hit && |winner) begin
        last <= winner;
      end
    end
  end

`ifndef SYNTHESIS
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

  grant_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $onehot0(grant) && (grant & ~eligible) == '0)
    else $error("grant to more than one port or to a port that is not eligible");

  group_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $onehot0(read_groups) && (|grant == |read_groups))
    else $error("read without exactly one group");
`endif

endmodule
