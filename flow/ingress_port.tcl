# DESIGN
set design ingress_port
set func_sdc constraints/ingress_port.func.sdc
set shift_sdc constraints/ingress_port.shift.sdc

# FLOORPLAN
# The die is as wide as the partition's slot in the top's row of eight (54 um),
# and its height follows from the synthesized area.
set core_utilization 0.54
set die_width 54.0
set min_routing_layer M2
set max_routing_layer M6

# FIFO MACROS
# The band of three macros splits the MAC side (north) from the larger core side.
set fifo_macro fakeregfile_32x46
set macro_band_top 0.80
# Rows end macro_halo_x um beside a macro and macro_halo um above and below it.
# The macros' own grid keeps the cell grid's straps out of its halo. With 1.0
# um for both, the rows beside u_macro_1 ended at x 22.68, short of the cell
# grid's strap pair at 22.68 (VSS) and 22.87 (VDD), which the grid's halo took
# as well: the macro's clock buffer and the hold buffers at its pins drew
# their current along 4.3 um of rail to the next via, and the drop there was
# 0.55% against the limit of 0.5% (run 046). With the grid's halo at 0.6 um
# the VSS drop passed and VDD read 0.53%, since the rails still ended before
# the VDD strap; at 0.6 um beside the macros they reach past both.
set macro_halo 1.0
set macro_halo_x 0.6
set macro_grid_halo 0.6

# PINS
set pin_layer M5
# Layers that the abstract blocks over the whole die. The pin layer keeps its
# shapes in the pin strips, which the layers beside it leave free.
set abstract_blocked_layers {M1 M2 M3 M4 M6}
set pin_strip_depth 0.5
set pin_strip_layers {M4 M6}
set pin_strap_clearance 0.3
# Least distance between north pins, um (four M5 tracks).
set north_pin_pitch 0.192
set north_pins {mac_rx_clk mac_rx_rst_n mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_empty* mac_rx_err mac_rx_data* pfc_xoff*}
set south_pins {core_clk core_rst_n wr_* rd_* reg_* port_index* scan_en test_mode scan_in* scan_out*}

# TAPS
set tap_distance 20

# POWER GRID
set strap_pitch 4.32
set macro_strap_pitch 1.08

# SCAN
# Chain 0 holds the MAC side and chains 1 to 5 the core side.
set scan_chains {mac_rx_clk {0} core_clk {1 2 3 4 5}}
set scan_max_flops 1000
set stitch_after_timing 0

# PLACEMENT
set place_density 0.64

# CLOCK TREE
# Strong buffers and leaves of up to 32 registers keep the core tree to four
# levels, about 160 ps at the slow corner, of which the clock gates take one.
# Every picosecond of it comes on top of the top's trunk at the top's flops,
# which are balanced to the partitions' flops, so the tree's buffers are SLVT
# (about 14 ps less than LVT at the slow corner).
set clock_max_skew 40
set clock_max_slew 55
set clock_cluster_size 32
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# TIMING REPAIR
# Hold is padded 8 ps past the limit, for the flat timing at the top, which
# reads a partition's hold 4 to 6 ps worse than alone.
set setup_margin 0
set hold_margin 8

# ROUTING
set min_clock_layer M4
set routing_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
