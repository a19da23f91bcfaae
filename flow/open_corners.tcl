source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)

# CORNERS
# From the clock tree on, setup is judged at the slow corner and hold at both.
# Memory macros have one view, which serves every corner under its own derate.
# A hardened partition has a view per corner, named after it.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set fast_macro_libs [lmap lib $macro_libs {string map {_slow.lib _fast.lib} $lib}]
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $fast_macro_libs] {
  read_liberty -corner fast $lib
}

# PREVIOUS STAGE
read_db $build_dir/$stage_input.odb

# MODES
# Shift mode is timed too, at both corners, because it puts scan_clk on both
# clock ports and so times hold between the MAC and core trees, which functional
# mode leaves to the synchronizers.
proc read_modes {} {
  read_sdc -mode func $::func_sdc
  read_sdc -mode shift $::shift_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $fast_macro_libs]
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# CLOCK WIRES
# Clock nets are routed on M4 to M6, not on the thin lower layers that the
# platform's clock wire values stand for.
set_wire_rc -clock -layer M5

# Writes the timing, clock and area reports of a stage at both corners.
proc report_stage {name} {
  set reports $::build_dir/reports
  file mkdir $reports
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/$name.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} > $reports/$name.hold.rpt
  report_checks -path_delay min -scene shift_fast -group_path_count 5 -fields {fanout cap slew} >> $reports/$name.hold.rpt
  report_checks -path_delay max -corner slow -format end -group_path_count 1 > $reports/$name.clocks.rpt
  report_worst_slack -max > $reports/$name.wns.rpt
  report_worst_slack -min >> $reports/$name.wns.rpt
  report_tns > $reports/$name.tns.rpt
  report_clock_skew -setup > $reports/$name.skew.rpt
  report_clock_skew -hold >> $reports/$name.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
  report_design_area > $reports/$name.area.rpt
  report_cell_usage > $reports/$name.cells.rpt

  # Hold buffers against the standard-cell area, fill and taps left out
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat $::fill_cells [list $::tap_master]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set report [open $reports/$name.cells.rpt a]
  puts $report [format "standard cells %.1f um2, hold buffers %d, %.1f um2 (%.2f%%)" \
    $cell_area $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
  close $report
}

# Writes each clock's insertion at the registers and at the macro clock pins.
proc report_latency {name} {
  set report [open $::build_dir/reports/$name.latency.rpt w]
  foreach clock [get_clocks *] {
    foreach corner {slow fast} {
      puts $report "[get_name $clock] $corner mean [format %.1f [mean_clock_arrival [get_name $clock] $corner]]"
    }
  }
  close $report
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $::build_dir/reports/$name.latency.rpt
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        foreach corner {slow fast} {
          with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
          set report [open $::build_dir/reports/$name.latency.rpt a]
          puts $report "[get_full_name $pin] $corner [lindex [split [string trim $text] \n] 0]"
          close $report
        }
      }
    }
  }
}
