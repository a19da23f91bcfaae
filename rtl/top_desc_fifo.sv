// Read descriptor FIFO of one port, with the next descriptor's group ready.
module top_desc_fifo
  import ingress_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [2:0]           push_class,
  input  logic [ADDR_BITS-1:0] push_addr,
  input  logic                 pop,            // granted in the previous cycle
  output logic [GROUPS-1:0]    head_group,     // one-hot, 0 when empty
  output logic [2:0]           credit_class,   // class of the descriptor granted last cycle
  output logic [2:0]           granted_class,  // valid in the cycle after the grant
  output logic [ADDR_BITS-1:0] granted_addr
);

  localparam int ENTRY_BITS = 2 + 3 + ADDR_BITS;
  localparam int COUNT_BITS = $clog2(DESC_DEPTH + 1);

  logic [DESC_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DESC_DEPTH-1:0][ENTRY_BITS-1:0] shifted;
  logic [ENTRY_BITS-1:0]                 incoming;
  logic [1:0]                            head_group_code;
  logic [2:0]                            head_class;
  logic [COUNT_BITS-1:0]                 stored;
  logic [DESC_DEPTH-1:0]                 tail_hold;      // write position without a pop
  logic [DESC_DEPTH-1:0]                 tail_pop;       // write position with a pop
  logic                                  head_valid;

  // STORAGE
  // The entry granted in one cycle leaves the storage at the end of the next,
  // while it is read out as the granted descriptor. Until then the head
  // seen by the arbiter is the entry behind it.
  assign incoming   = {cell_group(push_addr), push_class, push_addr};
  assign shifted    = {ENTRY_BITS'(0), entry[DESC_DEPTH-1:1]};

  // Both write positions are decoded from the count alone, so the late pop
  // only selects between them.
  always_comb begin
    for (int i = 0; i < DESC_DEPTH; i++) begin
      tail_hold[i] = stored == COUNT_BITS'(i);
      tail_pop[i]  = stored == COUNT_BITS'(i + 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DESC_DEPTH; i++) begin
      if (push && (pop ? tail_pop[i] : tail_hold[i])) begin
        entry[i] <= incoming;
      end else if (pop) begin
        entry[i] <= shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // HEAD
  assign head_valid = stored > COUNT_BITS'(pop);
  assign head_group_code = pop ? entry[1][ENTRY_BITS-1 -: 2] : entry[0][ENTRY_BITS-1 -: 2];
  assign head_class      = pop ? entry[1][ADDR_BITS +: 3] : entry[0][ADDR_BITS +: 3];

  always_comb begin
    head_group = '0;
    head_group[head_group_code] = head_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_class <= '0;
    end else begin
      credit_class <= head_valid ? head_class : 3'd0;
    end
  end

  assign granted_class = entry[0][ADDR_BITS +: 3];
  assign granted_addr  = entry[0][ADDR_BITS-1:0];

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

  overflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(push && !pop && stored == COUNT_BITS'(DESC_DEPTH)))
    else $error("descriptor FIFO overflow");

  empty_pop_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(pop && stored == '0))
    else $error("descriptor granted from an empty FIFO");
`endif

endmodule
