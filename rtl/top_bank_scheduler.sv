// Bank scheduler: places head entries in the groups that the read leaves free.
module top_bank_scheduler
  import ingress_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PORTS-1:0]              wr_valid,
  input  logic [PORTS-1:0][1:0]         wr_group,
  input  logic [PORTS-1:0]              wr_urgent,
  input  logic [GROUPS-1:0]             read_groups,      // group of this cycle's read
  output logic [GROUPS-1:0]             urgent_waiting,   // an urgent write was left waiting last cycle
  output logic [PORTS-1:0]              wr_grant_q,
  output logic [GROUPS-1:0][PORTS-1:0]  lane_select_q     // one-hot per group
);

  logic [GROUPS-1:0][PORTS-1:0] offer;
  logic [GROUPS-1:0][PORTS-1:0] winner;
  logic [GROUPS-1:0][PORTS-1:0] placed;
  logic [GROUPS-1:0][PORTS-1:0] last;    // last port placed in the group
  logic [PORTS-1:0]             granted;
  logic [GROUPS-1:0]            urgent_any;
  logic [GROUPS-1:0]            urgent_several;

  // OFFERS
  // A port granted in the previous cycle still shows the entry just taken.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PORTS; p++) begin
        offer[g][p] = wr_valid[p] && !wr_grant_q[p] && wr_group[p] == 2'(g);
      end
      urgent_any[g]     = 1'b0;
      urgent_several[g] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        urgent_several[g] = urgent_several[g] | (urgent_any[g] && offer[g][p] && wr_urgent[p]);
        urgent_any[g]     = urgent_any[g] | (offer[g][p] && wr_urgent[p]);
      end
    end
  end

  // GROUP ARBITERS
  // Urgent entries first, then round robin from the port after the last one
  // placed in the group.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [PORTS-1:0][PORTS-1:0] ahead;
    logic [PORTS-1:0][PORTS-1:0] beats;

    always_comb begin
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++) begin
          ahead[i][j] = 1'b0;
          for (int w = 0; w < PORTS; w++) begin
            if (((i - w - 1) & (PORTS - 1)) < ((j - w - 1) & (PORTS - 1))) begin
              ahead[i][j] = ahead[i][j] | last[g][w];
            end
          end
          beats[i][j] = (wr_urgent[i] && !wr_urgent[j]) || (wr_urgent[i] == wr_urgent[j] && ahead[i][j]) || i == j;
        end
        winner[g][i] = offer[g][i] && &(~offer[g] | beats[i]);
      end
    end

    // The read's group drops its write and keeps its round robin.
    assign placed[g] = read_groups[g] ? '0 : winner[g];
  end

  always_comb begin
    granted = '0;
    for (int g = 0; g < GROUPS; g++) begin
      granted = granted | placed[g];
    end
  end

  // PLACEMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_grant_q    <= '0;
      lane_select_q <= '0;
      last          <= {GROUPS{PORTS'(1) << (PORTS - 1)}};
    end else begin
      wr_grant_q    <= granted;
      lane_select_q <= placed;
      for (int g = 0; g < GROUPS; g++) begin
        if (|placed[g]) begin
          last[g] <= placed[g];
        end
      end
    end
  end

  // URGENT WAIT
  // An urgent write that is offered and not placed waits into the next
  // cycle, where it holds back reads of its group. Urgent offers go first,
  // so one is left only where the read took the group or where there were two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_waiting <= '0;
    end else begin
      urgent_waiting <= urgent_any & (read_groups | urgent_several);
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

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    grant_valid_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      wr_grant_q[p] |-> wr_valid[p])
      else $error("wr_grant to port %0d without an entry", p);

    grant_gap_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      wr_grant_q[p] |=> !wr_grant_q[p])
      else $error("wr_grant to port %0d in two cycles in a row", p);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_check
    access_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $onehot0(placed[g]) && !(read_groups[g] && |placed[g]))
      else $error("more than one access to group %0d", g);
  end
`endif

endmodule
