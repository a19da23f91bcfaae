source flow/ingress_buffer/settings.tcl

# MODES
set shift_sdc constraints/ingress_buffer.shift.sdc

# CLOCK MUXES
set clock_mux_cells {u_*_clock_mux.*}
set core_clock_mux_output u_core_clock_mux.u_out_nand
set clock_mux_inset 2.0   ;# from the clock pin into the core, um

# CLOCK TREE
# The partitions' clock pins are sinks that bring the insertion of their own
# tree from their timing view (about 145 ps at SS), so the tree balances the
# top's flops against the partitions' flops rather than their pins.
# The tree builder branches only two or three ways above the leaves, so the
# top's tree is ten buffers deep. SLVT buffers and leaves of up to 64 flops
# within 100 um take about 35 ps off it.
set clock_max_skew 40
set clock_max_slew 55
set clock_cluster_size 64
set clock_cluster_diameter 100
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# SRAM CLOCK SCHEDULE
# Offset of the SRAM clock pins from the mean of the unscheduled flops (the
# skew schedule, doc/clock_schedule.tsv), the partition's own insertion and
# flop count for that mean, and the buffer at each SRAM pin.
set sram_clock_offset -40.0
set port_clock_insertion 145.0
set port_flops 3266
set sram_clock_buffer BUFx12f_ASAP7_75t_SL

# PARTITION CLOCK PINS
# 1: off the builder's tree, each fed after it by a chain of repeaters up the
# gap west of the keep-out (x) and along the band under the partitions (y),
# a repeater every port_chain_span um at most.
set port_clocks_off_tree 0
set port_feed_buffer BUFx24_ASAP7_75t_SL
set port_chain_x 243.5
set port_chain_y 145.0
set port_chain_span 80.0

# FEEDS OF PINS AFTER THE TREE
# Reaches searched for a feed, nearest first, the feeding buffer's delay and
# its wire's delay per um for the choice of a feed, the lead kept for delay buffers, their cell, the
# tolerance and the most rounds of padding.
set clock_feed_reaches {40.0 80.0 150.0}
set clock_feed_delay 22.0
set clock_feed_wire_delay 0.35
set clock_feed_early 25.0
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_feed_tolerance 6.0
set clock_feed_rounds 12

# SCAN CLOCK TRUNKS
# Distance from the scan_clk pin into the core, heights of the runs along the
# south and north edges, end of the north run, longest span between
# repeaters, lead of a partition's MAC pin over its core pin in shift, the
# largest delay counted for one delay buffer, the most rounds of padding, and
# the share of registers sampled for a mean arrival.
set scan_trunk_inset 0.5
set scan_south_y 2.5
set scan_north_y 236.3
set scan_north_end 440.0
set scan_trunk_span 80.0
set scan_mac_lead 10.0
set scan_delay_step 20.0
set scan_feed_rounds 12
set scan_sample 20

# TIMING REPAIR
set setup_margin 40
set hold_margin 5
set slew_margin 30
set cap_margin 20

# ROUTING
set eco_rounds 2
set min_clock_layer M4
set routing_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
