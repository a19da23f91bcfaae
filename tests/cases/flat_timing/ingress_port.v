module ingress_port (core_clk, mac_rx_clk, in_data, out_data);
 input core_clk;
 input mac_rx_clk;
 input in_data;
 output out_data;

 wire captured;
 wire mac_state;

 DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(in_data), .QN(captured));
 BUFx2_ASAP7_75t_R out_buffer (.A(captured), .Y(out_data));
 DFFHQNx1_ASAP7_75t_R mac_toggle (.CLK(mac_rx_clk), .D(mac_state), .QN(mac_state));
endmodule
