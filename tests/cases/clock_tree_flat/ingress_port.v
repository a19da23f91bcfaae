module ingress_port (core_clk, mac_rx_clk, in_data, out_data);
 input core_clk;
 input mac_rx_clk;
 input in_data;
 output out_data;

 wire captured;
 wire mac_state;
 wire clock_delay_0_out;
 wire clock_delay_1_out;
 wire clock_delay_2_out;
 wire clock_delay_3_out;
 wire clock_delay_4_out;
 wire clock_delay_5_out;
 wire clock_delay_6_out;
 wire clock_delay_7_out;
 wire clock_delay_8_out;
 wire clock_delay_9_out;
 wire clock_delay_10_out;
 wire clock_delay_11_out;

 HB1xp67_ASAP7_75t_R clock_delay_0 (.A(core_clk), .Y(clock_delay_0_out));
 HB1xp67_ASAP7_75t_R clock_delay_1 (.A(clock_delay_0_out), .Y(clock_delay_1_out));
 HB1xp67_ASAP7_75t_R clock_delay_2 (.A(clock_delay_1_out), .Y(clock_delay_2_out));
 HB1xp67_ASAP7_75t_R clock_delay_3 (.A(clock_delay_2_out), .Y(clock_delay_3_out));
 HB1xp67_ASAP7_75t_R clock_delay_4 (.A(clock_delay_3_out), .Y(clock_delay_4_out));
 HB1xp67_ASAP7_75t_R clock_delay_5 (.A(clock_delay_4_out), .Y(clock_delay_5_out));
 HB1xp67_ASAP7_75t_R clock_delay_6 (.A(clock_delay_5_out), .Y(clock_delay_6_out));
 HB1xp67_ASAP7_75t_R clock_delay_7 (.A(clock_delay_6_out), .Y(clock_delay_7_out));
 HB1xp67_ASAP7_75t_R clock_delay_8 (.A(clock_delay_7_out), .Y(clock_delay_8_out));
 HB1xp67_ASAP7_75t_R clock_delay_9 (.A(clock_delay_8_out), .Y(clock_delay_9_out));
 HB1xp67_ASAP7_75t_R clock_delay_10 (.A(clock_delay_9_out), .Y(clock_delay_10_out));
 HB1xp67_ASAP7_75t_R clock_delay_11 (.A(clock_delay_10_out), .Y(clock_delay_11_out));

 DFFHQNx1_ASAP7_75t_R capture (.CLK(clock_delay_11_out), .D(in_data), .QN(captured));
 BUFx2_ASAP7_75t_R out_buffer (.A(captured), .Y(out_data));
 DFFHQNx1_ASAP7_75t_R mac_toggle (.CLK(mac_rx_clk), .D(mac_state), .QN(mac_state));
endmodule
