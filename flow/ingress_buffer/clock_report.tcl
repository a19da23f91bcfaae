# Late arrival of the rising clock edge at a pin in one scene, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 1 $pin}
  if {![regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# Count, minimum, mean and maximum of a list of arrivals
proc arrival_spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d pins, %.1f / %.1f / %.1f ps" [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Writes, for each clock of the functional mode, the arrivals in one scene at
# the top's flops, at the packet buffer macros and at the partitions' clock
# pins. A partition's flops are clocked later than its pin by its own insertion.
proc report_clock_groups {name {scene slow}} {
  set block [ord::get_db_block]
  set report [open $::build_dir/reports/$name.clock_groups.rpt w]
  set_mode func
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set flops {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [clock_arrival $pin $scene]
      if {$arrival ne ""} {
        lappend flops $arrival
      }
    }
    set srams {}
    set partitions {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![sta::is_clock $pin] || [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock_name] < 0} {
          continue
        }
        set arrival [clock_arrival $pin $scene]
        if {$arrival eq ""} {
          continue
        }
        if {[[$inst getMaster] getName] eq $::sram_macro} {
          lappend srams $arrival
        } else {
          lappend partitions $arrival
          puts $report [format "%s %s %.1f ps" $clock_name [get_full_name $pin] $arrival]
        }
      }
    }
    puts $report "$clock_name top flops: [arrival_spread $flops]"
    puts $report "$clock_name packet buffer clock pins: [arrival_spread $srams]"
    puts $report "$clock_name partition clock pins: [arrival_spread $partitions]"
  }
  close $report
}
