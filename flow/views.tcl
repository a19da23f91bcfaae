source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)
set view $::env(VIEW)
set views_dir $build_dir/views

if {$view eq "abstract"} {
  # ABSTRACT
  # Every routed layer is blocked over the die but for its shapes within
  # half a micron of the boundary, which stay as drawn, and the pins stay on
  # the layers that they were placed on (signals on M5, supplies on M6).
  # Blocked up to the boundary and 23 nm beyond, the south-edge pins lay under
  # the obstruction, and the top's router reached them with M6 patches inside
  # the partition: 16,000 of its 18,746 violations (run 025).
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_factor 1 -edge_detail 0.5 $views_dir/$design.lef
  # Only the signal pins' layer keeps its edge. Every other layer is blocked
  # over the whole die: with the edge open on M6, the top's router laid M6
  # inside the partition beside the end of one of its M6 wires, six
  # violations a partition that rerouting did not clear (run 026).
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set file [open $views_dir/$design.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      lappend kept $line
      foreach blocked $abstract_blocked_layers {
        lappend kept "    LAYER $blocked ;" [format "     RECT  0 0 %g %g ;" $width $height]
      }
      continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer in $abstract_blocked_layers} {
        continue
      }
    } elseif {$in_obs && $layer in $abstract_blocked_layers} {
      continue
    }
    lappend kept $line
  }
  set file [open $views_dir/$design.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
} else {
  # TIMING VIEW
  # One corner a session, so that every view keeps its own clock-to-output.
  set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $view]
  foreach lib [concat [lmap lib $slow_libs {string map [list _SS_ $corner_tag] $lib}] $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$design.views.sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
  report_checks -path_delay min_max -group_path_count 1 > $views_dir/${design}_$view.checks.rpt
  write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
}
