# SCAN CLOCK
# In shift the top's clock muxes put the tester's scan clock on both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk mac_rx_clk}]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST INPUTS
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in shift, so the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The FIFO macro has a typical view only, so its delays take twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
# Late side of the same typical-only derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The scan chains and every other port keep the shares of the period that the
# functional constraints give them on the south edge: 35% of the period outside
# for inputs and 70% for outputs. The MAC inputs and the PFC status are held
# still by the tester, so the same shares serve there.
set scan_period 10000
set scan_outside [at_mean_arrival scan_clk]
set inputs [get_ports {mac_rx_rst_n mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_empty[*] mac_rx_err mac_rx_data[*] core_rst_n wr_grant rd_credit rd_credit_class[*] reg_req reg_write reg_addr[*] reg_wdata[*] port_index[*] scan_in[*]}]
set outputs [get_ports {pfc_xoff[*] wr_valid wr_addr[*] wr_group[*] wr_meta[*] wr_data[*] wr_urgent rd_valid rd_class[*] rd_addr[*] reg_ack reg_rdata[*] reg_err scan_out[*]}]
set_input_delay {*}$scan_outside -max [expr {0.35 * $scan_period}] $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max [expr {0.70 * $scan_period}] $outputs
set_output_delay {*}$scan_outside -min 0 $outputs
