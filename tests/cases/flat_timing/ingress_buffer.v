module ingress_buffer (core_clk, mac0_rx_clk, mac1_rx_clk, data_in, data_out);
 input core_clk;
 input mac0_rx_clk;
 input mac1_rx_clk;
 input data_in;
 output data_out;

 wire launched;
 wire port_0_out;
 wire port_1_out;
 wire joined;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(data_in), .QN(launched));
 ingress_port u_port_0 (.core_clk(core_clk), .mac_rx_clk(mac0_rx_clk), .in_data(launched), .out_data(port_0_out));
 ingress_port u_port_1 (.core_clk(core_clk), .mac_rx_clk(mac1_rx_clk), .in_data(launched), .out_data(port_1_out));
 AND2x2_ASAP7_75t_R join (.A(port_0_out), .B(port_1_out), .Y(joined));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(joined), .QN(data_out));
 fakeram_256x128 u_sram (.clk(core_clk));
endmodule
