// Core half of the APB bridge: takes one request at a time into core_clk.
module top_apb_core (
  input  logic        clk,
  input  logic        rst_n,          // APB reset carried into core_clk
  input  logic        core_rst_n,     // the core registers' own reset
  // REQUEST FROM THE APB HALF
  input  logic        req,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  // ANSWER TO THE APB HALF
  output logic        ack,
  output logic [31:0] resp_rdata,
  output logic        resp_err,
  output logic        core_up,
  // REGISTER BUS
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err
);

  logic req_seen;
  logic armed;
  logic busy;
  logic accept;

  sync_cell u_req_sync (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_seen)
  );

  // A request counts only after req was seen low since reset, so a request
  // from before an APB reset is never replayed.
  assign accept = req_seen && armed && !busy && !ack;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up    <= 1'b0;
      armed      <= 1'b0;
      busy       <= 1'b0;
      ack        <= 1'b0;
      bus_req    <= 1'b0;
      resp_rdata <= '0;
      resp_err   <= 1'b0;
    end else begin
      core_up <= 1'b1;
      bus_req <= accept && core_rst_n;

      if (!req_seen) begin
        armed <= 1'b1;
      end else if (accept) begin
        armed <= 1'b0;
      end

      // While the core is in reset an access ends with an error and writes nothing.
      if (accept && !core_rst_n) begin
        ack        <= 1'b1;
        resp_rdata <= '0;
        resp_err   <= 1'b1;
      end else if (accept) begin
        busy <= 1'b1;
      end else if (busy && !core_rst_n) begin
        busy       <= 1'b0;
        ack        <= 1'b1;
        resp_rdata <= '0;
        resp_err   <= 1'b1;
      end else if (busy && bus_done) begin
        busy       <= 1'b0;
        ack        <= 1'b1;
        resp_rdata <= bus_rdata;
        resp_err   <= bus_err;
      end else if (ack && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  always_ff @(posedge clk) begin
    if (accept) begin
      bus_write <= req_write;
      bus_addr  <= req_addr;
      bus_wdata <= req_wdata;
    end
  end

endmodule
