# FIFO MACROS
# The partition's FIFO macro has a typical view only, so its delays take twice
# the usual derate. The top's constraints, which these follow when both levels
# are linked as netlists, derate only the SRAM.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
# Late side of the same typical-only derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# MAC CLOCKS INTO THE CORE CLOCK
# The top's constraints leave the crossings inside each partition to the
# partition's own, so its bounds are repeated here for every copy, with the
# copy's MAC clock for mac_rx_clk. Each crossing ends on the first stage of a
# three-stage synchronizer, and its delay is held to one core period with clock
# latency left out. The clocks must not be declared asynchronous instead,
# because that would drop the bound.

# The Gray write pointer steps one bit at a time, and within one core period its
# bits reach the core-side synchronizers in the order in which they changed.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac0_rx_clk] -to [get_pins {u_port_0/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac1_rx_clk] -to [get_pins {u_port_1/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac2_rx_clk] -to [get_pins {u_port_2/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac3_rx_clk] -to [get_pins {u_port_3/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac4_rx_clk] -to [get_pins {u_port_4/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac5_rx_clk] -to [get_pins {u_port_5/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac6_rx_clk] -to [get_pins {u_port_6/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac7_rx_clk] -to [get_pins {u_port_7/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
# The write pointer is sampled with no fixed phase, so no hold relation exists.
set_false_path -hold -from [get_clocks mac0_rx_clk] -to [get_pins {u_port_0/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac1_rx_clk] -to [get_pins {u_port_1/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac2_rx_clk] -to [get_pins {u_port_2/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac3_rx_clk] -to [get_pins {u_port_3/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac4_rx_clk] -to [get_pins {u_port_4/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac5_rx_clk] -to [get_pins {u_port_5/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac6_rx_clk] -to [get_pins {u_port_6/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac7_rx_clk] -to [get_pins {u_port_7/u_fifo_read.g_write_sync*.u_sync.stage_1*/D}]

# The MAC side's up and parked bits are levels of the reset handshake, held until
# the core side answers, so only a bounded delay is needed.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac0_rx_clk] -to [get_pins {u_port_0/u_fifo_read.u_up_sync.stage_1*/D u_port_0/u_fifo_read.u_parked_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac1_rx_clk] -to [get_pins {u_port_1/u_fifo_read.u_up_sync.stage_1*/D u_port_1/u_fifo_read.u_parked_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac2_rx_clk] -to [get_pins {u_port_2/u_fifo_read.u_up_sync.stage_1*/D u_port_2/u_fifo_read.u_parked_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac3_rx_clk] -to [get_pins {u_port_3/u_fifo_read.u_up_sync.stage_1*/D u_port_3/u_fifo_read.u_parked_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac4_rx_clk] -to [get_pins {u_port_4/u_fifo_read.u_up_sync.stage_1*/D u_port_4/u_fifo_read.u_parked_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac5_rx_clk] -to [get_pins {u_port_5/u_fifo_read.u_up_sync.stage_1*/D u_port_5/u_fifo_read.u_parked_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac6_rx_clk] -to [get_pins {u_port_6/u_fifo_read.u_up_sync.stage_1*/D u_port_6/u_fifo_read.u_parked_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac7_rx_clk] -to [get_pins {u_port_7/u_fifo_read.u_up_sync.stage_1*/D u_port_7/u_fifo_read.u_parked_sync.stage_1*/D}]
# The status bits are sampled with no fixed phase, so no hold relation exists.
set_false_path -hold -from [get_clocks mac0_rx_clk] -to [get_pins {u_port_0/u_fifo_read.u_up_sync.stage_1*/D u_port_0/u_fifo_read.u_parked_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac1_rx_clk] -to [get_pins {u_port_1/u_fifo_read.u_up_sync.stage_1*/D u_port_1/u_fifo_read.u_parked_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac2_rx_clk] -to [get_pins {u_port_2/u_fifo_read.u_up_sync.stage_1*/D u_port_2/u_fifo_read.u_parked_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac3_rx_clk] -to [get_pins {u_port_3/u_fifo_read.u_up_sync.stage_1*/D u_port_3/u_fifo_read.u_parked_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac4_rx_clk] -to [get_pins {u_port_4/u_fifo_read.u_up_sync.stage_1*/D u_port_4/u_fifo_read.u_parked_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac5_rx_clk] -to [get_pins {u_port_5/u_fifo_read.u_up_sync.stage_1*/D u_port_5/u_fifo_read.u_parked_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac6_rx_clk] -to [get_pins {u_port_6/u_fifo_read.u_up_sync.stage_1*/D u_port_6/u_fifo_read.u_parked_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks mac7_rx_clk] -to [get_pins {u_port_7/u_fifo_read.u_up_sync.stage_1*/D u_port_7/u_fifo_read.u_parked_sync.stage_1*/D}]

# CORE CLOCK INTO THE MAC CLOCKS
# The Gray read pointer steps one bit at a time toward the MAC-side synchronizers.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_0/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_1/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_2/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_3/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_4/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_5/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_6/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_7/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
# The read pointer is sampled with no fixed phase, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_0/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_1/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_2/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_3/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_4/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_5/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_6/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_7/u_mac_rx.g_read_sync*.u_sync.stage_1*/D}]

# The core side's up bit is a level of the same handshake, held until the MAC
# side answers.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_0/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_1/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_2/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_3/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_4/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_5/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_6/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_port_7/u_mac_rx.u_core_up_sync.stage_1*/D}]
# The status bit is sampled with no fixed phase, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_0/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_1/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_2/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_3/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_4/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_5/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_6/u_mac_rx.u_core_up_sync.stage_1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_port_7/u_mac_rx.u_core_up_sync.stage_1*/D}]
