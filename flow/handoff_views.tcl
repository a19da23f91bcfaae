source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set view $::env(VIEW)

# Fill and taps carry no signal, so both netlists leave them out, as the flow's
# own netlist does.
set physical_cells [concat $fill_cells [list $tap_master]]

if {$view eq "netlist"} {
  # NETLISTS
  read_db $build_dir/final.odb
  write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $handoff_dir/$design.pg.v
} elseif {$view eq "abstract"} {
  # ABSTRACT
  # The shapes within half a micron of the boundary are kept as they are, for
  # the pins and the wires beside them; scripts/handoff_abstract.py closes the
  # rest by layer. The supply straps on M8 and M9 are listed for the supply
  # pins.
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_factor 0 -edge_detail 0.5 $work_dir/$design.raw.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps [open $work_dir/$design.straps w]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9} || [$box getWireShapeType] ne "STRIPE"} continue
        puts $straps [format "%s %s %.3f %.3f %.3f %.3f" $net $layer \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  close $straps

  # The monitor keep-out stays open in the abstract, so its box in the settings
  # must be the routed layout's own obstruction on every layer below M7.
  set keepout_box [lmap value $keepout { expr {round($value * $dbu)} }]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer
          && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
        set found 1
      }
    }
    if {!$found} {
      error "the routed layout has no $layer obstruction over the keep-out $keepout"
    }
  }
  set file [open $work_dir/keepout.txt w]
  puts $file $keepout
  close $file
} else {
  # TIMING VIEW
  # One mode and one corner a session, so that every view keeps its own
  # clock-to-output and the arcs of its own case analysis. The driving cells of
  # the mode's constraints are stood down while they are read, because the
  # timing model would count the clock port's driver into every arc. The
  # partition's delivered view of the same mode and corner stands in for each
  # partition, and the parasitics are the delivered SPEF, the sign-off's
  # extraction.
  set mode $::env(MODE)
  set name ${design}_${mode}_$view
  set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $view]
  set libs [lmap lib $slow_libs {string map [list _SS_ $corner_tag] $lib}]
  set libs [concat $libs [lmap lib $macro_libs {string map [list _func_slow.lib _${mode}_$view.lib] $lib}]]
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  rename set_driving_cell mode_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(MODE_SDC)
  rename set_driving_cell {}
  rename mode_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $handoff_dir/$design.spef
  report_checks -path_delay min_max -group_path_count 1 > $work_dir/$name.checks.rpt
  write_timing_model -library_name $name $handoff_dir/$name.lib
}
