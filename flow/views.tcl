source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)
set view $::env(VIEW)
set views_dir $build_dir/views

if {$view eq "abstract"} {
  # ABSTRACT
  # Every routed layer is blocked over the die, the pin layer but for its pin
  # strips, where the pins keep their own wires and any other shape stays an
  # obstruction. Blocked up to the boundary, the south-edge pins lay under the
  # obstruction and the top's router reached them with M6 patches inside the
  # partition (run 025). With the shapes near the boundary bloated by a pitch,
  # each pin lay under an obstruction that merged it with its neighbours and
  # its own wire (run 026).
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_factor 0 -edge_detail $pin_strip_depth $views_dir/$design.raw.lef
  exec $::env(PYTHON) scripts/abstract_pins.py $views_dir/$design.raw.lef $views_dir/$design.lef \
    --pin-layer $pin_layer --blocked {*}$abstract_blocked_layers --strip $pin_strip_depth >@ stdout
} else {
  # TIMING VIEW
  # One corner and one mode a session, so that every view keeps its own
  # clock-to-output and the arcs of its own case analysis. The driving cells of
  # the mode's constraints are stood down while they are read, because the
  # timing model would count the clock port's driver into every arc. The
  # functional views keep the names that the top's flow and sign-off read.
  set mode $::env(VIEW_MODE)
  set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $view]
  set name [expr {$mode eq "func" ? "${design}_$view" : "${design}_${mode}_$view"}]
  foreach lib [concat [lmap lib $slow_libs {string map [list _SS_ $corner_tag] $lib}] $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  rename set_driving_cell mode_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc constraints/$design.$mode.sdc
  rename set_driving_cell {}
  rename mode_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
  report_checks -path_delay min_max -group_path_count 1 > $views_dir/$name.checks.rpt
  write_timing_model -library_name $name $views_dir/$name.lib
}
