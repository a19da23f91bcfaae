source flow/asap7.tcl
set port_macro_libs $macro_libs
source $::env(FLOW_SETTINGS)
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
set libs [lmap lib $slow_libs {string map [list _SS_ $corner_tag] $lib}]
set flat_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : ""}]

if {$flat_sdc eq ""} {
  # DELIVERED VIEWS
  # Only the kit's files of the corner and what the hand-off delivers are read:
  # the level's own abstract and timing view of the mode and corner, which must
  # load beside its netlist, and the netlist, parasitics and the mode's
  # constraints of the corner. A partition at the top comes in by its own
  # delivered views of the same mode and corner.
  set section $design
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs [list $handoff_dir/$design.lef]] {
    read_lef $lef
  }
  set libs [concat $libs [lmap lib $macro_libs {string map [list _func_slow.lib _${mode}_$corner.lib] $lib}]]
  foreach lib [concat $libs [list $handoff_dir/${design}_${mode}_$corner.lib]] {
    read_liberty $lib
  }
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/$design.spef
  read_sdc $handoff_dir/$design.$mode.$corner.sdc
} else {
  # FLAT NETLIST
  # Both delivered netlists are linked flat, with the partition's SPEF under
  # every copy, and the top's constraints of the mode and corner are followed
  # by the flat ones. The partition's views are not read, so that its module
  # is linked from its netlist.
  set section flat
  set port_dir $::env(PORT_DIR)
  foreach lib [concat $libs $port_macro_libs $macro_libs] {
    read_liberty $lib
  }
  read_verilog $handoff_dir/$design.v
  read_verilog $port_dir/ingress_port.v
  link_design $design
  read_spef $handoff_dir/$design.spef
  set copies [lmap copy [get_cells -filter "ref_name == ingress_port" *] {get_full_name $copy}]
  if {![llength $copies]} {
    error "no copy of ingress_port in $design"
  }
  foreach copy $copies {
    read_spef -path $copy $port_dir/ingress_port.spef
  }
  read_sdc $handoff_dir/$design.$mode.$corner.sdc
  read_sdc $flat_sdc
}

# TIMING
set report [open $::env(REPORT) w]
puts $report "== $section $mode $corner"
puts $report "[llength [get_cells *]] instances, [llength [all_clocks]] clocks"
close $report
report_worst_slack -max >> $::env(REPORT)
report_worst_slack -min >> $::env(REPORT)
report_tns >> $::env(REPORT)
report_checks -path_delay min_max -group_path_count 1 >> $::env(REPORT)

if {$flat_sdc ne ""} {
  # CROSSINGS
  # Every endpoint of a path between two different clocks, with the copy that
  # holds it and what sets its required time: a max delay, or the edges of the
  # two clocks, which for unrelated clocks means that a bound is missing.
  set crossings {}
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} continue
      foreach side {max min} {
        set check [dict get {max setup min hold} $side]
        set ends [find_timing_paths -from $launch -to $capture -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          set pin [get_full_name [get_property $end endpoint]]
          set holder [lindex [split $pin /] 0]
          if {$holder ni $copies} {
            set holder top
          }
          set bound [expr {[$end is_path_delay] ? "$side delay" : "clock edges"}]
          lappend crossings [format "crossing %s %s %s %s %s: %s, slack %.2f" $holder \
            [get_name $launch] [get_name $capture] $check $pin $bound [get_property $end slack]]
        }
      }
    }
  }
  set report [open $::env(REPORT) a]
  puts $report "[llength $crossings] crossing endpoints"
  puts $report [join [lsort $crossings] \n]
  close $report
}
