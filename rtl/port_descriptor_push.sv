// Read descriptors of written cells, by round robin over classes, under credits.
module port_descriptor_push
  import ingress_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     wr_grant,
  input  logic [2:0]               grant_class,
  input  logic                     credit_return,

  input  logic [CLASSES-1:0][10:0] desc_addr,
  output logic [CLASSES-1:0]       desc_advance,

  output logic                     rd_valid,
  output logic [2:0]               rd_class,
  output logic [10:0]              rd_addr
);

  localparam int CREDIT_BITS = $clog2(DESC_DEPTH + 1);

  // WRITTEN CELLS
  // A class waits while it has cells whose write grant was seen and whose
  // descriptor is not yet pushed. The flag is kept next to the count so that
  // the pick does not wait for a compare.
  logic [CLASSES-1:0] waiting;
  logic [CLASSES-1:0] pick;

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

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    logic [11:0] written;
    logic        granted;

    assign granted = wr_grant & (grant_class == 3'(class_index));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written              <= 12'd0;
        waiting[class_index] <= 1'b0;
      end else begin
        if (granted & ~pick[class_index]) begin
          written              <= written + 12'd1;
          waiting[class_index] <= 1'b1;
        end else if (pick[class_index] & ~granted) begin
          written              <= written - 12'd1;
          waiting[class_index] <= written > 12'd1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) waiting[class_index] == (written != 12'd0))
      else $error("descriptor wait flag out of step with its count");
  end

  // CREDITS
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_ok;
  logic                   spend;

  assign spend = |pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit    <= CREDIT_BITS'(DESC_DEPTH);
      credit_ok <= 1'b1;
    end else begin
      if (credit_return & ~spend) begin
        credit    <= credit + 1'b1;
        credit_ok <= 1'b1;
      end else if (spend & ~credit_return) begin
        credit    <= credit - 1'b1;
        credit_ok <= credit > CREDIT_BITS'(1);
      end
    end
  end

  // ROUND ROBIN
  logic [2:0]         last_class;
  logic [CLASSES-1:0] eligible;
  logic [CLASSES-1:0] after_last;
  logic [CLASSES-1:0] upper;
  logic [CLASSES-1:0] candidates;

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      after_last[index] = 3'(index) > last_class;
    end
  end

  assign eligible   = waiting & {CLASSES{credit_ok}};
  assign upper      = eligible & after_last;
  assign candidates = (|upper) ? upper : eligible;
  assign pick       = candidates & ~(candidates - 1'b1);

  assign desc_advance = pick;

  // DESCRIPTOR REGISTER
  logic [2:0]  pick_class;
  logic [10:0] pick_addr;

  always_comb begin
    pick_class = 3'd0;
    pick_addr  = 11'd0;
    for (int index = 0; index < CLASSES; index++) begin
      pick_class = pick_class | (3'(index) & {3{pick[index]}});
      pick_addr  = pick_addr | (desc_addr[index] & {11{pick[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_class   <= 3'd0;
      rd_addr    <= 11'd0;
      last_class <= 3'(CLASSES - 1);
    end else begin
      rd_valid <= spend;
      if (spend) begin
        rd_class   <= pick_class;
        rd_addr    <= pick_addr;
        last_class <= pick_class;
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !spend || credit != '0)
    else $error("descriptor pushed without a credit");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) credit <= CREDIT_BITS'(DESC_DEPTH))
    else $error("more credits than descriptor FIFO entries");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) credit_ok == (credit != '0))
    else $error("credit flag out of step with its count");

endmodule
