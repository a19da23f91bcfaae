source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)
set stage $::env(STAGE)

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb

# Taps have no logic and stay out of the netlist.
write_verilog -remove_cells [list $tap_master] $build_dir/equivalence/$stage.v
