// Top registers: ID, pause, weights, calendar and the two counters.
module top_registers
  import ingress_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // REGISTER BUS
  input  logic                    req,
  input  logic                    write,
  input  logic [11:2]             addr,
  input  logic [31:0]             wdata,
  output logic                    ack,
  output logic [31:0]             rdata,
  output logic                    err,
  // COUNTER STROBES
  input  logic                    cell_strobe,
  input  logic                    urgent_loss_strobe,
  // CONFIGURATION
  output logic [PORTS-1:0]        pause,
  output logic [PORTS-1:0][3:0]   weight,
  output logic [63:0][2:0]        calendar,
  output logic                    calendar_write,
  output logic [5:0]              calendar_index,
  output logic [2:0]              calendar_data
);

  localparam logic [15:0] ID_CODE = 16'h1BAF;

  logic [9:0]  word;
  logic        hit_id;
  logic        hit_pause;
  logic        hit_weight;
  logic        hit_cells;
  logic        hit_loss;
  logic        hit_calendar;
  logic        read_only;
  logic        refused;
  logic        control_write;
  logic        control_clk;
  logic        cells_clk;
  logic        loss_clk;
  logic [31:0] cells_out;
  logic [31:0] urgent_loss;
  logic [31:0] read_value;
  logic        read_pending;
  logic [9:0]  read_word;
  logic        read_refused;

  // DECODE
  assign word          = addr;
  assign hit_id        = word == 10'h000;
  assign hit_pause     = word == 10'h001;
  assign hit_weight    = word == 10'h002;
  assign hit_cells     = word == 10'h004;
  assign hit_loss      = word == 10'h005;
  assign hit_calendar  = word[9:6] == 4'h1;
  assign read_only     = hit_id || hit_cells || hit_loss;
  assign refused       = !(read_only || hit_pause || hit_weight || hit_calendar) || (write && read_only);
  assign control_write = req && write && !refused && (hit_pause || hit_weight);

  assign calendar_write = req && write && !refused && hit_calendar;
  assign calendar_index = word[5:0];
  assign calendar_data  = wdata[2:0];

  // PAUSE AND WEIGHT
  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pause  <= '0;
      weight <= {PORTS{4'h1}};
    end else if (hit_pause) begin
      pause <= wdata[PORTS-1:0];
    end else if (hit_weight) begin
      weight <= wdata;
    end
  end

  // CALENDAR
  // One clock gate for each bank of eight slots.
  for (genvar bank = 0; bank < 8; bank++) begin : g_calendar
    logic            bank_clk;
    logic [7:0][2:0] entries;

    clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (calendar_write && calendar_index[5:3] == 3'(bank)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (!rst_n) begin
          entries[slot] <= 3'(slot);
        end else if (calendar_index[2:0] == 3'(slot)) begin
          entries[slot] <= calendar_data;
        end
      end
    end

    assign calendar[8 * bank +: 8] = entries;
  end

  // COUNTERS
  clock_gate u_cells_gate (
    .clk       (clk),
    .enable    (cell_strobe),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (cells_clk)
  );

  always_ff @(posedge cells_clk) begin
    if (!rst_n) begin
      cells_out <= '0;
    end else begin
      cells_out <= cells_out + 32'd1;
    end
  end

  clock_gate u_loss_gate (
    .clk       (clk),
    .enable    (urgent_loss_strobe),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (loss_clk)
  );

  always_ff @(posedge loss_clk) begin
    if (!rst_n) begin
      urgent_loss <= '0;
    end else begin
      urgent_loss <= urgent_loss + 32'd1;
    end
  end

  // READ
  // The answer comes two cycles after the request: one to decode, one to
  // select the value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_word    <= '0;
      read_refused <= 1'b0;
    end else begin
      read_pending <= req;
      read_word    <= (req && !write && !refused) ? word : 10'h3FF;
      read_refused <= req && refused;
    end
  end

  always_comb begin
    case (read_word[9:6])
      4'h0: begin
        case (read_word[5:0])
          6'h00:   read_value = {ID_CODE, 8'(PORTS), 8'(CLASSES)};
          6'h01:   read_value = 32'(pause);
          6'h02:   read_value = weight;
          6'h04:   read_value = cells_out;
          6'h05:   read_value = urgent_loss;
          default: read_value = '0;
        endcase
      end
      4'h1:    read_value = 32'(calendar[read_word[5:0]]);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      rdata <= '0;
      err   <= 1'b0;
    end else begin
      ack   <= read_pending;
      rdata <= read_value;
      err   <= read_refused;
    end
  end

endmodule
