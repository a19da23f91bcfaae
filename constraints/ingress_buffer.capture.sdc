# CAPTURE
# The capture cycle of a scan test: test_mode is high and scan_en low, so every
# flop takes its functional input on scan_clk. Paths between the clock domains
# of func, the bridge's handshake and held data and the partitions' crossings
# among them, are then timed from one scan clock edge to the next.

# SCAN CLOCK
# Every clock mux selects scan_clk, so it is the only clock: the functional
# clock pins are cut off at the muxes by the case analysis below.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST INPUTS
# Capture holds test_mode high, which selects scan_clk at every clock mux and
# takes the reset pins past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Capture holds scan_en low, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The packet buffer macro has a typical view only, so its delays take twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
# Late side of the same typical-only derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives and samples every data pin on scan_clk, resets included,
# and gets 30% of the period on either side.
set scan_period 10000
set tester_share 0.3
set tester [at_mean_arrival scan_clk]
set mac_inputs [get_ports {mac*_rx_rst_n mac*_rx_valid mac*_rx_sop mac*_rx_eop mac*_rx_empty[*] mac*_rx_err mac*_rx_data[*]}]
set other_inputs [get_ports {core_rst_n apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[*]}]
set_input_delay {*}$tester -max [expr {$tester_share * $scan_period}] $mac_inputs
set_input_delay {*}$tester -min 0 $mac_inputs
set_input_delay {*}$tester -max [expr {$tester_share * $scan_period}] $other_inputs
set_input_delay {*}$tester -min 0 $other_inputs
set_output_delay {*}$tester -max [expr {$tester_share * $scan_period}] [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
