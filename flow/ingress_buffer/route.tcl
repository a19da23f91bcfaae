set stage_input 5_cts
set ::clock_tree_built 1
source flow/open_corners.tcl
source flow/ingress_buffer/clock_report.tcl

# LAYERS
# Signals run on M2 to M7 and clocks on M4 to M7. The keep-out blocks M1 to M6
# and the supply mesh holds M8 and M9.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# SLEW MARGIN
# repair_design on global-route parasitics had not finished its first pass
# after 25 minutes (run 024). It runs here on placement parasitics instead,
# with margins that leave room for the detours of global routing, and on the
# nets of ports under case analysis too.
estimate_parasitics -placement
set_dont_use $hold_buffers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
unset_dont_use $hold_buffers
detailed_placement

# GLOBAL ROUTE
# Without -allow_congestion the stage stops here if any overflow is left.
global_route -congestion_report_file $build_dir/reports/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_global_route

# REPAIR ON GLOBAL ROUTES
# Hold-buffer cells serve hold repair alone. The repairs work on the parasitics
# of the first global route, and the design is routed globally again after
# them. Setup repair changes only the cells of failing paths: its final sizing
# of every cell had not ended after 13 minutes on the top (run 025).
set_dont_use $hold_buffers
repair_timing -setup -setup_margin $setup_margin -few_cells
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $build_dir/reports/6_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 6_global_route_repaired

# ANTENNAS
# The kit's technology LEF has no antenna rules, so no diodes are placed.
check_antennas -report_file $build_dir/reports/6_route.antenna.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/6_route.drc.rpt -verbose 1
set violations [finish_route]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $build_dir/final.v
report_wire_length -summary > $build_dir/reports/6_route.wires.rpt

# ROUTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage 6_route
report_latency 6_route
report_clock_groups 6_route

# IR DROP ESTIMATE
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values. The sources are the bumps that the
# sign-off configuration also feeds.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $build_dir/bumps/$net.vsrc \
    -voltage_file $build_dir/reports/6_route.$net.voltage.csv
}

if {$violations} {
  error "$violations routing violations are left"
}
