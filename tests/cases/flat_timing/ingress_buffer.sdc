create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name mac0_rx_clk -period 2559.7 [get_ports mac0_rx_clk]
create_clock -name mac1_rx_clk -period 2559.7 [get_ports mac1_rx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
