source flow/ingress_buffer/settings.tcl

# MODES
set shift_sdc constraints/ingress_buffer.shift.sdc

# CLOCK MUXES
set clock_mux_cells {u_*_clock_mux.*}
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

# TIMING REPAIR
set setup_margin 0
set hold_margin 5

# ROUTING
set min_clock_layer M4
set routing_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
