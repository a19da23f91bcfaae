// APB3 slave on apb_clk, handing each access to the core half of the bridge.
module top_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] paddr,          // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  // REQUEST, HELD WHILE REQ IS HIGH
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  // ANSWER, HELD WHILE ACK IS HIGH
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err,
  input  logic        core_up
);

  logic ack_seen;
  logic up_seen;
  logic down_seen;
  logic link_up;
  logic start;
  logic finish;

  // SYNCHRONIZERS
  sync_cell u_ack_sync (
    .clk      (clk),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  sync_cell u_up_sync (
    .clk      (clk),
    .data_in  (core_up),
    .data_out (up_seen)
  );

  // LINK STATE
  // After a reset the synchronized core_up can still show the core half's
  // state from before it was reset, so it must be seen low before it counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_seen <= 1'b0;
      link_up   <= 1'b0;
    end else begin
      if (!up_seen) begin
        down_seen <= 1'b1;
      end
      if (down_seen && up_seen) begin
        link_up <= 1'b1;
      end
    end
  end

  // ACCESS
  assign start  = psel && penable && !pready && !req && !ack_seen && link_up;
  assign finish = req && ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req     <= 1'b0;
      pready  <= 1'b0;
      prdata  <= '0;
      pslverr <= 1'b0;
    end else begin
      pready  <= finish;
      prdata  <= finish ? resp_rdata : '0;
      pslverr <= finish && resp_err;
      if (start) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end
    end
  end

  // Held request, read by the core half only while req is high. It has no
  // reset so that an APB reset cannot change it under a pending request.
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= pwrite;
      req_addr  <= paddr[15:2];
      req_wdata <= pwdata;
    end
  end

endmodule
