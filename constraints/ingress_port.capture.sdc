# CAPTURE
# The capture cycle of a scan test: test_mode is high and scan_en low, so every
# flop takes its functional input, and the top's clock muxes put the tester's
# scan clock on both clock ports. Paths between the MAC side and the core side,
# which cross between unrelated clocks in func, are then timed from one scan
# clock edge to the next: the Gray pointers, the reset handshake and the MAC
# reset past its synchronizer.

# SCAN CLOCK
# The top brings it to the two pins within the partition's scan-clock budget
# (Specification, Partition interface): at every corner the MAC pin may come up
# to 50 ps before or after the core pin. Each pin therefore has a clock of its
# own with the same edges, and the budget stands as uncertainty between them,
# on top of the clock's own, in both directions.
set scan_clock_budget 50
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_clk_mac -period 10000 [get_ports mac_rx_clk]
set_clock_uncertainty -setup 200 [get_clocks {scan_clk scan_clk_mac}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_mac}]
foreach {from to} {scan_clk scan_clk_mac scan_clk_mac scan_clk} {
  set_clock_uncertainty -setup [expr {200 + $scan_clock_budget}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $scan_clock_budget}] -from [get_clocks $from] -to [get_clocks $to]
}

# TEST INPUTS
# Capture holds scan_en low, so every scan flop takes its functional input and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# test_mode is high in capture, so the reset pins bypass their synchronizers.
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
# As in shift: every port keeps the shares of the period that the functional
# constraints give the south edge, 35% of the period outside for inputs and 70%
# for outputs, and the MAC inputs count from the core pin's clock, the tester's
# reference at the top.
set scan_period 10000
set scan_outside [at_mean_arrival scan_clk]
set mac_scan_outside [at_mean_arrival scan_clk_mac]
set inputs [get_ports {core_rst_n wr_grant rd_credit rd_credit_class[*] reg_req reg_write reg_addr[*] reg_wdata[*] port_index[*] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] mac_rx_rst_n mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_empty[*] mac_rx_err mac_rx_data[*]}]
set outputs [get_ports {pfc_xoff[*] wr_valid wr_addr[*] wr_group[*] wr_meta[*] wr_data[*] wr_urgent rd_valid rd_class[*] rd_addr[*] reg_ack reg_rdata[*] reg_err scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set mac_inputs [get_ports {scan_in[0]}]
set mac_outputs [get_ports {scan_out[0]}]
set_input_delay {*}$scan_outside -max [expr {0.35 * $scan_period}] $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max [expr {0.70 * $scan_period}] $outputs
set_output_delay {*}$scan_outside -min 0 $outputs
set_input_delay {*}$mac_scan_outside -max [expr {0.35 * $scan_period}] $mac_inputs
set_input_delay {*}$mac_scan_outside -min 0 $mac_inputs
set_output_delay {*}$mac_scan_outside -max [expr {0.70 * $scan_period}] $mac_outputs
set_output_delay {*}$mac_scan_outside -min 0 $mac_outputs
