module ingress_port (core_clk,
    mac_rx_clk,
    scan_en,
    test_mode,
    reg_ack,
    scan_in,
    scan_out);
 input core_clk;
 input mac_rx_clk;
 input scan_en;
 input test_mode;
 output reg_ack;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net0;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire gated_clk;
 wire tie_low;

 // chain 0, whole
 HB1xp67_ASAP7_75t_SL input0 (.A(scan_in[0]),
    .Y(net0));
 SDFHx1_ASAP7_75t_R \u_mac_rx.word[0]$_DFF_P_  (.CLK(mac_rx_clk),
    .D(net3),
    .QN(net1),
    .SE(scan_en),
    .SI(net0));
 SDFHx2_ASAP7_75t_L \u_mac_rx.word[1]$_DFF_P_  (.CLK(mac_rx_clk),
    .D(net1),
    .QN(net2),
    .SE(scan_en),
    .SI(net1));
 INVx1_ASAP7_75t_R _10_ (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_SL \u_mac_rx.word[2]$_DFF_P_  (.CLK(mac_rx_clk),
    .D(net2),
    .QN(net4),
    .SE(scan_en),
    .SI(net3));
 BUFx2_ASAP7_75t_R output0 (.A(net4),
    .Y(scan_out[0]));

 // chain 1, broken at its third flop, whose scan input is tied low
 ICGx1_ASAP7_75t_R \u_registers.u_gate.u_icg  (.CLK(core_clk),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(gated_clk));
 TIELOx1_ASAP7_75t_R _11_ (.L(tie_low));
 SDFHx1_ASAP7_75t_R \u_registers.value[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(net7),
    .QN(net5),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_registers.value[1]$_DFFE_PP_  (.CLK(gated_clk),
    .D(net5),
    .QN(net6),
    .SE(scan_en),
    .SI(net5));
 HB1xp67_ASAP7_75t_R output1 (.A(net6),
    .Y(reg_ack));
 SDFHx1_ASAP7_75t_R \u_registers.value[2]$_DFFE_PP_  (.CLK(core_clk),
    .D(net6),
    .QN(net7),
    .SE(scan_en),
    .SI(tie_low));
 BUFx2_ASAP7_75t_R output2 (.A(net7),
    .Y(scan_out[1]));
endmodule
