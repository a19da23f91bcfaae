# CORE CLOCK
create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MAC CLOCK
# 390.625 MHz plus 100 ppm
create_clock -name mac_rx_clk -period 2559.7 [get_ports mac_rx_clk]
set_clock_uncertainty -setup 60 [get_clocks mac_rx_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_rx_clk]

# TEST INPUTS
# Functional mode holds scan_en and test_mode low (Interface, Top ports).
set_case_analysis 0 [get_ports scan_en]
# With test_mode low every reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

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

# MAC INTERFACE
# The top's budget is 1150 ps after the MAC clock. The partition lies right under
# its MAC pins, and 30 ps covers the top's port buffer and the short wire down
# to this edge.
set mac_outside [at_mean_arrival mac_rx_clk]
set mac_inputs [get_ports {mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_empty[*] mac_rx_err mac_rx_data[*]}]
set_input_delay {*}$mac_outside -max 1180 $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs

# MAC RESET
set_input_delay {*}$mac_outside -max 0 [get_ports mac_rx_rst_n]
set_input_delay {*}$mac_outside -min 0 [get_ports mac_rx_rst_n]
# The MAC reset is asynchronous and enters through a three-stage synchronizer, so
# it is bounded like a crossing instead of timed to the MAC clock.
set_max_delay 941.18 -ignore_clock_latency -from [get_ports mac_rx_rst_n]
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from [get_ports mac_rx_rst_n]

# SOUTH EDGE
# These ports meet registers of the top in the spine below the macro field, and
# the core period (941 ps) is shared between the levels:
# - Into the partition the top launches from a register (about 60 ps at SS) and
#   drives up to 250 um along the spine and up the channel to this edge (about
#   220 ps repeated). It gets 35% of the period (329 ps) and the partition 65%.
# - Out of the partition the registers here need about 60 ps and up to 100 um to
#   the edge (about 90 ps buffered), within 30% (282 ps) less uncertainty. The top
#   gets 70% (659 ps) for the wire to the spine, the lane chain along the spine
#   and its setup.
# - No minimum is assumed, so hold is met with the data changing at the edge.
set core_period 941.18
set south_input_share 0.35
set south_output_share 0.70
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n wr_grant rd_credit rd_credit_class[*] reg_req reg_write reg_addr[*] reg_wdata[*] port_index[*]}]
set core_outputs [get_ports {wr_valid wr_addr[*] wr_group[*] wr_meta[*] wr_data[*] wr_urgent rd_valid rd_class[*] rd_addr[*] reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$core_outside -max [expr {$south_input_share * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {$south_output_share * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
# The south outputs drive up to 140 um of wire to the top's lane segments and
# registers in the spine, over the keep-out for the partitions above it, where
# the top can place no repeater. Their drivers are sized for that wire.
set_load 25 $core_outputs

# PFC STATUS
# pfc_xoff leaves from core registers toward the MAC, which samples it on its own
# clock. The port is timed on the core clock with no outside delay, so that the
# usual hold check at the register stays.
set pfc_outputs [get_ports {pfc_xoff[*]}]
set_output_delay {*}$core_outside -max 0 $pfc_outputs
set_output_delay {*}$core_outside -min 0 $pfc_outputs
# The PFC status is quasi-static and synchronized by the MAC, so it only needs to
# reach the pin within one core period.
set_max_delay 941.18 -to $pfc_outputs

# SCAN PORTS
# Chain 0 runs on the MAC clock and chains 1 to 5 on the core clock. The ports keep
# the south-edge shares of their own clock's period, although only shift uses them.
set mac_period 2559.7
set_input_delay {*}$mac_outside -max [expr {$south_input_share * $mac_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$mac_outside -max [expr {$south_output_share * $mac_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max [expr {$south_input_share * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$south_output_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# CROSSINGS
# Each crossing ends on the first stage of a three-stage synchronizer. Its delay is
# held to one period of the faster clock, with clock latency left out.
set crossing_bound 941.18
set core_pointer_syncs [get_pins {u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set mac_pointer_syncs [get_pins {u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set core_status_syncs [get_pins {u_fifo_read.u_up_sync.stage_1*/D u_fifo_read.u_parked_sync.stage_1*/D}]
set mac_status_syncs [get_pins {u_mac_rx.u_core_up_sync.stage_1*/D}]

# The Gray write pointer steps one bit at a time, and within one core period its
# bits reach the core-side synchronizers in the order in which they changed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mac_rx_clk] -to $core_pointer_syncs
# The write pointer is sampled with no fixed phase, so no hold relation exists.
set_false_path -hold -from [get_clocks mac_rx_clk] -to $core_pointer_syncs
# The Gray read pointer steps one bit at a time toward the MAC-side synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $mac_pointer_syncs
# The read pointer is sampled with no fixed phase, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to $mac_pointer_syncs

# The MAC side's up and parked bits are levels of the reset handshake, held until
# the other side answers, so only a bounded delay is needed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mac_rx_clk] -to $core_status_syncs
# The status bits are sampled with no fixed phase, so no hold relation exists.
set_false_path -hold -from [get_clocks mac_rx_clk] -to $core_status_syncs
# The core side's up bit is a level of the same handshake, held until the MAC answers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $mac_status_syncs
# The status bit is sampled with no fixed phase, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to $mac_status_syncs
