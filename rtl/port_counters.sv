// Packet, octet and drop counters of the classes and of the port.
module port_counters
  import ingress_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     end_valid,
  input  logic                     end_accept,
  input  logic                     end_runt,
  input  logic                     end_unmapped,
  input  logic                     end_drop,
  input  logic                     end_cut,
  input  logic                     end_error,
  input  logic                     end_overflow,
  input  logic [2:0]               end_class,
  input  logic [16:0]              end_bytes,
  input  logic                     lost_event,

  output logic [CLASSES-1:0][31:0] packets,
  output logic [CLASSES-1:0][47:0] octets,
  output logic [CLASSES-1:0]       octets_settling,
  output logic [CLASSES-1:0][31:0] drops,
  output logic [CLASSES-1:0][31:0] cuts,
  output logic [31:0]              runts,
  output logic [31:0]              overflows,
  output logic [31:0]              errors,
  output logic [31:0]              unmapped
);

  // CLASS COUNTERS
  // The octet count is a 17-bit low part and a 31-bit high part that takes
  // the carry one cycle later, to keep a 48-bit adder out of one stage. The
  // settling flag marks the cycle in which a carry is pending.
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    logic [31:0] packet_count;
    logic [31:0] drop_count;
    logic [31:0] cut_count;
    logic        selected;
    logic        accept;
    logic        drop;
    logic        cut;
    logic        count_clk;
    logic        high_clk;
    logic [16:0] octets_low;
    logic [30:0] octets_high;
    logic        carry;
    logic [17:0] low_sum;

    assign selected = end_valid & (end_class == 3'(class_index));
    assign accept   = selected & end_accept;
    assign drop     = selected & end_drop;
    assign cut      = selected & end_cut;
    assign low_sum  = {1'b0, octets_low} + {1'b0, end_bytes};

    clock_gate u_count_gate (
      .clk       (clk),
      .enable    (accept | drop | cut),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        packet_count <= 32'd0;
        drop_count   <= 32'd0;
        cut_count    <= 32'd0;
        octets_low   <= 17'd0;
      end else begin
        if (accept) begin
          packet_count <= packet_count + 32'd1;
          octets_low   <= low_sum[16:0];
        end

        if (drop) begin
          drop_count <= drop_count + 32'd1;
        end

        if (cut) begin
          cut_count <= cut_count + 32'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry <= 1'b0;
      end else begin
        carry <= accept & low_sum[17];
      end
    end

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (carry),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        octets_high <= 31'd0;
      end else begin
        octets_high <= octets_high + 31'd1;
      end
    end

    assign packets[class_index]         = packet_count;
    assign drops[class_index]           = drop_count;
    assign cuts[class_index]            = cut_count;
    assign octets[class_index]          = {octets_high, octets_low};
    assign octets_settling[class_index] = carry;
  end

  // PORT COUNTERS
  // A packet lost whole at the MAC FIFO is counted as an overflow and an
  // error when the next packet starts, possibly in the cycle it also ends.
  logic       port_clk;
  logic [1:0] overflow_step;
  logic [1:0] error_step;

  assign overflow_step = {1'b0, end_valid & end_overflow} + {1'b0, lost_event};
  assign error_step    = {1'b0, end_valid & end_error} + {1'b0, lost_event};

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    ((end_valid & (end_runt | end_unmapped | end_error | end_overflow)) | lost_event),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      runts     <= 32'd0;
      overflows <= 32'd0;
      errors    <= 32'd0;
      unmapped  <= 32'd0;
    end else begin
      if (end_valid & end_runt) begin
        runts <= runts + 32'd1;
      end

      if (end_valid & end_unmapped) begin
        unmapped <= unmapped + 32'd1;
      end

      overflows <= overflows + {30'd0, overflow_step};
      errors    <= errors + {30'd0, error_step};
    end
  end

endmodule
