// Class of a packet from the PCP or DSCP of its first cell.
module port_classifier (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         first_take,    // first word of a packet
  input  logic         second_take,   // second word of its first cell
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] word_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         dscp_mode,
  input  logic [2:0]   default_class,
  input  logic [23:0]  pcp_map,
  input  logic [191:0] dscp_map,

  output logic         class_done,
  output logic [2:0]   class_value
);

  // FIRST WORD
  logic       vlan_tagged;
  logic       ip_untagged;
  logic [2:0] pcp;
  logic [5:0] dscp_untagged;

  logic [15:0] outer_type;
  logic        outer_ipv4;
  logic        outer_ipv6;

  assign outer_type = {word_data[8*12 +: 8], word_data[8*13 +: 8]};
  assign outer_ipv4 = outer_type == 16'h0800;
  assign outer_ipv6 = outer_type == 16'h86DD;

  always_ff @(posedge clk) begin
    if (first_take) begin
      vlan_tagged        <= outer_type == 16'h8100;
      ip_untagged   <= outer_ipv4 | outer_ipv6;
      pcp           <= word_data[8*14 + 5 +: 3];
      dscp_untagged <= outer_ipv6 ? {word_data[8*14 +: 4], word_data[8*15 + 6 +: 2]}
                                  : word_data[8*15 + 2 +: 6];
    end
  end

  // SECOND WORD
  // Bytes 16 to 31 of the packet are bytes 0 to 15 of this word.
  logic [15:0] inner_type;
  logic        inner_ipv4;
  logic        inner_ipv6;
  logic [5:0]  dscp_tagged;
  logic        step_valid;
  logic        use_dscp;
  logic        use_pcp;
  logic [5:0]  dscp;
  logic [2:0]  pcp_step;

  assign inner_type  = {word_data[8*0 +: 8], word_data[8*1 +: 8]};
  assign inner_ipv4  = inner_type == 16'h0800;
  assign inner_ipv6  = inner_type == 16'h86DD;
  assign dscp_tagged = inner_ipv6 ? {word_data[8*2 +: 4], word_data[8*3 + 6 +: 2]}
                                  : word_data[8*3 + 2 +: 6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= second_take;
    end
  end

  always_ff @(posedge clk) begin
    if (second_take) begin
      use_dscp <= dscp_mode & (ip_untagged | (vlan_tagged & (inner_ipv4 | inner_ipv6)));
      use_pcp  <= vlan_tagged;
      dscp     <= vlan_tagged ? dscp_tagged : dscp_untagged;
      pcp_step <= pcp;
    end
  end

  // MAP LOOKUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_done <= 1'b0;
    end else begin
      class_done <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      if (use_dscp) begin
        class_value <= dscp_map[3*dscp +: 3];
      end else if (use_pcp) begin
        class_value <= pcp_map[3*pcp_step +: 3];
      end else begin
        class_value <= default_class;
      end
    end
  end

endmodule
