// Two write staging entries, the oldest presented to the top on wr_*.
module port_write_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [10:0]  push_addr,
  input  logic [1:0]   push_group,
  input  logic [1:0]   push_meta,
  input  logic [2:0]   push_class,
  input  logic [255:0] push_data,
  output logic         room,

  input  logic         wr_grant,
  output logic         wr_valid,
  output logic [10:0]  wr_addr,
  output logic [1:0]   wr_group,
  output logic [1:0]   wr_meta,
  output logic [255:0] wr_data,
  output logic [2:0]   head_class
);

  // SECOND ENTRY
  logic         second_valid;
  logic [10:0]  second_addr;
  logic [1:0]   second_group;
  logic [1:0]   second_meta;
  logic [2:0]   second_class;
  logic [255:0] second_data;

  // MOVES
  logic shift;
  logic push_head;
  logic push_second;
  logic load_head;

  assign room        = ~(wr_valid & second_valid);
  assign shift       = wr_grant & second_valid;
  assign push_head   = push_valid & (~wr_valid | (wr_grant & ~second_valid));
  assign push_second = push_valid & wr_valid & ~wr_grant;
  assign load_head   = shift | push_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      wr_addr      <= 11'd0;
      wr_group     <= 2'd0;
      wr_meta      <= 2'd0;
      head_class   <= 3'd0;
      second_valid <= 1'b0;
      second_addr  <= 11'd0;
      second_group <= 2'd0;
      second_meta  <= 2'd0;
      second_class <= 3'd0;
    end else begin
      if (load_head) begin
        wr_valid <= 1'b1;
      end else if (wr_grant) begin
        wr_valid <= 1'b0;
      end

      if (shift) begin
        wr_addr    <= second_addr;
        wr_group   <= second_group;
        wr_meta    <= second_meta;
        head_class <= second_class;
      end else if (push_head) begin
        wr_addr    <= push_addr;
        wr_group   <= push_group;
        wr_meta    <= push_meta;
        head_class <= push_class;
      end

      if (push_second) begin
        second_valid <= 1'b1;
        second_addr  <= push_addr;
        second_group <= push_group;
        second_meta  <= push_meta;
        second_class <= push_class;
      end else if (shift) begin
        second_valid <= 1'b0;
      end
    end
  end

  // DATA
  logic head_clk;
  logic second_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (push_second),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    wr_data <= shift ? second_data : push_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= push_data;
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !wr_grant || wr_valid)
    else $error("write grant while no staging entry is valid");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !push_valid || room)
    else $error("cell pushed into full write staging");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !$past(wr_grant) || ~wr_grant)
    else $error("write grants in two cycles in a row");

endmodule
