// Core-clock register bus to the top registers and the eight partitions.
module top_reg_bus
  import ingress_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // REQUEST, HELD UNTIL BUS_DONE
  input  logic                  bus_req,
  input  logic                  bus_write,
  input  logic [15:2]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_done,
  output logic [31:0]           bus_rdata,
  output logic                  bus_err,
  // SHARED REQUEST LINES
  output logic                  reg_write,
  output logic [11:0]           reg_addr,
  output logic [31:0]           reg_wdata,
  // TOP REGISTERS
  output logic                  top_req,
  input  logic                  top_ack,
  input  logic [31:0]           top_rdata,
  input  logic                  top_err,
  // PARTITIONS
  output logic [PORTS-1:0]      port_req,
  output logic [PORTS-1:0]      port_write,
  output logic [PORTS-1:0][11:0] port_addr,
  output logic [PORTS-1:0][31:0] port_wdata,
  input  logic [PORTS-1:0]      port_ack,
  input  logic [PORTS-1:0][31:0] port_rdata,
  input  logic [PORTS-1:0]      port_err
);

  logic [3:0]  block;
  logic        unmapped;
  logic        busy;
  logic        any_ack;
  logic [31:0] ack_rdata;
  logic        ack_err;

  logic [PORTS-1:0]       port_select;       // request decoded, before the port stage
  logic [PORTS-1:0]       answer_ack;        // answers, after the port stage
  logic [PORTS-1:0][31:0] answer_rdata;
  logic [PORTS-1:0]       answer_err;

  // DECODE
  // Block 0 holds the top registers and block N+1 port N. Higher blocks are unmapped.
  assign block    = bus_addr[15:12];
  assign unmapped = block > 4'(PORTS);

  // ANSWER
  always_comb begin
    any_ack   = top_ack;
    ack_rdata = top_rdata & {32{top_ack}};
    ack_err   = top_err && top_ack;
    for (int p = 0; p < PORTS; p++) begin
      any_ack   = any_ack | answer_ack[p];
      ack_rdata = ack_rdata | (answer_rdata[p] & {32{answer_ack[p]}});
      ack_err   = ack_err | (answer_err[p] && answer_ack[p]);
    end
  end

  // REQUEST AND ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      top_req     <= 1'b0;
      port_select <= '0;
      bus_done    <= 1'b0;
      bus_rdata <= '0;
      bus_err   <= 1'b0;
    end else begin
      top_req   <= bus_req && block == 4'd0;
      bus_done  <= 1'b0;
      bus_rdata <= '0;
      bus_err   <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        port_select[p] <= bus_req && block == 4'(p + 1);
      end

      if (bus_req && unmapped) begin
        bus_done <= 1'b1;
        bus_err  <= 1'b1;
      end else if (bus_req) begin
        busy <= 1'b1;
      end else if (busy && any_ack) begin
        busy      <= 1'b0;
        bus_done  <= 1'b1;
        bus_rdata <= ack_rdata;
        bus_err   <= ack_err;
      end
    end
  end

  // Shared lines hold until the next request. Bits 1:0 of the address are
  // not decoded anywhere.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else if (bus_req) begin
      reg_write <= bus_write;
      reg_addr  <= {bus_addr[11:2], 2'b00};
      reg_wdata <= bus_wdata;
    end
  end

  // PORT STAGE
  // The partitions span the whole die, so each gets its own copy of the
  // request and its own answer register, and no path crosses the die and a
  // partition's input budget in one cycle. The bus waits for the answer, so the
  // two extra cycles cost nothing but latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_req     <= '0;
      port_write   <= '0;
      port_addr    <= '0;
      port_wdata   <= '0;
      answer_ack   <= '0;
      answer_rdata <= '0;
      answer_err   <= '0;
    end else begin
      port_req     <= port_select;
      answer_ack   <= port_ack;
      answer_rdata <= port_rdata;
      answer_err   <= port_err;
      for (int p = 0; p < PORTS; p++) begin
        port_write[p] <= reg_write;
        port_addr[p]  <= reg_addr;
        port_wdata[p] <= reg_wdata;
      end
    end
  end

endmodule
