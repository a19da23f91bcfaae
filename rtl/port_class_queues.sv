// Per-class circular FIFO regions: pointers, occupancy, admission and PFC.
module port_class_queues
  import ingress_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [2:0]                     port_index,

  input  logic [CLASSES-1:0][10:0]       staged_base,
  input  logic [CLASSES-1:0][10:0]       staged_limit,
  input  logic [CLASSES-1:0]             staged_enable,
  input  logic [CLASSES-1:0]             pending,
  input  logic [CLASSES-1:0][10:0]       headroom,
  input  logic [CLASSES-1:0][10:0]       xoff_level,
  input  logic [CLASSES-1:0][10:0]       xon_level,
  input  logic [23:0]                    pcp_map,
  output logic [CLASSES-1:0]             apply,

  input  logic                           push_valid,
  input  logic [CLASSES-1:0]             push_select,
  input  logic [CLASSES-1:0]             class_open,
  input  logic [CLASSES-1:0]             admit_now,
  output logic [CLASSES-1:0]             admit_ok,
  output logic [CLASSES-1:0]             free_two,
  output logic [10:0]                    push_addr,
  output logic [1:0]                     push_group,

  input  logic [CLASSES-1:0]             desc_advance,
  output logic [CLASSES-1:0][10:0]       desc_addr,

  input  logic                           credit_return,
  input  logic [2:0]                     credit_class,

  output logic [CLASSES-1:0][11:0]       occupancy,
  output logic [CLASSES-1:0]             xoff_state,
  output logic [7:0]                     pfc_xoff
);

  logic [CLASSES-1:0][10:0] tail;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class

    // RESET CARVE
    localparam logic       RESET_ENABLE = class_index < 4;
    localparam logic [1:0] RESET_SLOT   = 2'(class_index);

    logic [10:0] reset_base;
    logic [10:0] reset_limit;
    logic [11:0] reset_free;

    assign reset_base  = RESET_ENABLE ? {port_index, RESET_SLOT, 6'd0} : 11'd0;
    assign reset_limit = RESET_ENABLE ? {port_index, RESET_SLOT, 6'd63} : 11'd0;
    assign reset_free  = RESET_ENABLE ? 12'd64 : 12'd1;

    // REGION
    logic [10:0] base;
    logic [10:0] limit;
    logic        enable;
    logic [10:0] desc;
    logic [11:0] free;
    logic [10:0] staged_span;
    logic        add;
    logic        remove;

    // Cells in the staged region less one; its limit may lie below its base,
    // where the region wraps at the end of the buffer.
    assign staged_span = staged_limit[class_index] - staged_base[class_index];
    assign add    = push_valid & push_select[class_index];
    assign remove = credit_return & (credit_class == 3'(class_index));

    // A carve change waits until the class holds no cell and no packet, and
    // no packet is being admitted to it in this cycle.
    assign apply[class_index] = pending[class_index] & (occupancy[class_index] == 12'd0)
                              & ~class_open[class_index] & ~admit_now[class_index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base                  <= reset_base;
        limit                 <= reset_limit;
        enable                <= RESET_ENABLE;
        tail[class_index]     <= reset_base;
        desc                  <= reset_base;
        free                  <= reset_free;
        occupancy[class_index] <= 12'd0;
      end else if (apply[class_index]) begin
        base              <= staged_base[class_index];
        limit             <= staged_limit[class_index];
        enable            <= staged_enable[class_index];
        tail[class_index] <= staged_base[class_index];
        desc              <= staged_base[class_index];
        free              <= {1'b0, staged_span} + 12'd1;
      end else begin
        if (add) begin
          tail[class_index] <= (tail[class_index] == limit) ? base : tail[class_index] + 11'd1;
        end

        if (desc_advance[class_index]) begin
          desc <= (desc == limit) ? base : desc + 11'd1;
        end

        if (add & ~remove) begin
          occupancy[class_index] <= occupancy[class_index] + 12'd1;
          free                   <= free - 12'd1;
        end else if (remove & ~add) begin
          occupancy[class_index] <= occupancy[class_index] - 12'd1;
          free                   <= free + 12'd1;
        end
      end
    end

    assign desc_addr[class_index] = desc;
    assign free_two[class_index]  = |free[11:1];

    // ADMISSION AND PFC
    // Both flags are registered. Admission reads its flag at least three
    // cycles after the last cell push of the previous packet, so that push is
    // always counted in it.
    logic admit_flag;
    logic xoff_flag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        admit_flag <= 1'b0;
        xoff_flag  <= 1'b0;
      end else begin
        admit_flag <= enable & (free >= {1'b0, headroom[class_index]}) & free_two[class_index]
                    & ~pending[class_index] & ~apply[class_index];

        if (occupancy[class_index] >= {1'b0, xoff_level[class_index]}) begin
          xoff_flag <= 1'b1;
        end else if (occupancy[class_index] <= {1'b0, xon_level[class_index]}) begin
          xoff_flag <= 1'b0;
        end
      end
    end

    assign admit_ok[class_index]   = admit_flag;
    assign xoff_state[class_index] = xoff_flag;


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
                     occupancy[class_index] <= {1'b0, limit - base} + 12'd1)
      else $error("class occupancy above its region size");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                     occupancy[class_index] + free == {1'b0, limit - base} + 12'd1)
      else $error("class free count out of step with its occupancy");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !remove || occupancy[class_index] != 12'd0)
      else $error("credit returned for an empty class");

  end

  // WRITE ADDRESS
  always_comb begin
    push_addr = 11'd0;
    for (int index = 0; index < CLASSES; index++) begin
      push_addr = push_addr | (tail[index] & {11{push_select[index]}});
    end
  end

  assign push_group = cell_group(push_addr);

  // PFC
  logic [7:0] xoff_by_class;

  always_comb begin
    xoff_by_class = '0;
    xoff_by_class[CLASSES-1:0] = xoff_state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pfc_xoff <= 8'd0;
    end else begin
      for (int priority_index = 0; priority_index < 8; priority_index++) begin
        pfc_xoff[priority_index] <= xoff_by_class[pcp_map[3*priority_index +: 3]];
      end
    end
  end

endmodule
