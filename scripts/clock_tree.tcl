source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)
set offsets [expr {[info exists ::env(CHECK_OFFSETS)] ? $::env(CHECK_OFFSETS) : {}}]
set limits $::env(CHECK_LIMITS)
set scheduled {}
if {[info exists ::env(CHECK_SCHEDULED)] && $::env(CHECK_SCHEDULED) ne ""} {
  set scheduled [split [string trim [read [open $::env(CHECK_SCHEDULED)]]] "\n"]
}

proc fail {message} {
  puts "clock-tree $::level: FAIL, $message"
  exit 1
}

# SLOW CORNER
if {![file exists $database]} {
  fail "no database with a built clock tree ($database)"
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Minimum, mean and maximum of a list, in ps
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.0f/%.0f/%.0f ps" [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Late arrival of the rising edge at a pin, in ps, with the slow corner's derate
proc arrival {pin clock_name} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    fail "no arrival of $clock_name at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# MACRO CLOCK PINS
# A macro pin that only clocks input checks is no register clock pin to the
# timer, so macro pins are found from the clocks that reach them.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      foreach clock [get_property $pin clocks] {
        dict lappend macro_pins [get_name $clock] $pin
      }
    }
  }
}

# ARRIVALS AT CLOCK PINS
# Macro pins count for insertion only, and scheduled flops are left out of the
# skew.
set failures 0
set clocks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
  set flop_arrivals {}
  set macro_arrivals {}
  set skew_arrivals {}
  if {[dict exists $macro_pins $name]} {
    foreach pin [dict get $macro_pins $name] {
      lappend macro_arrivals [expr {[arrival $pin $name] + $offset}]
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[[[$block findInst $instance] getMaster] isBlock]} {
      continue
    }
    lappend flop_arrivals [expr {[arrival $pin $name] + $offset}]
    set is_scheduled 0
    foreach pattern $scheduled {
      if {[string match $pattern $instance]} {
        set is_scheduled 1
      }
    }
    if {!$is_scheduled} {
      lappend skew_arrivals [lindex $flop_arrivals end]
    }
  }

  set limit ""
  dict for {pattern values} $limits {
    if {[string match $pattern $name]} {
      set limit $values
    }
  }
  set line "clock-tree $level $name:"
  if {[llength $flop_arrivals]} {
    append line " insertion at [llength $flop_arrivals] flops [spread $flop_arrivals],"
  }
  if {[llength $macro_arrivals]} {
    append line " at [llength $macro_arrivals] macro pins [spread $macro_arrivals],"
  }
  set skew 0.0
  if {[llength $skew_arrivals]} {
    set sorted [lsort -real $skew_arrivals]
    set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    append line [format " skew %.0f ps over %d unscheduled flops," $skew [llength $skew_arrivals]]
  }
  append line [format " offset %.0f ps" $offset]
  if {$limit eq ""} {
    puts "$line, no limit"
    continue
  }

  incr clocks
  lassign $limit insertion_limit skew_limit
  set all_arrivals [concat $flop_arrivals $macro_arrivals]
  if {![llength $all_arrivals]} {
    puts "$line, limits $insertion_limit and $skew_limit ps: FAIL, no clock pins"
    incr failures
    continue
  }
  set insertion [tcl::mathfunc::max {*}$all_arrivals]
  set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts "$line, limits $insertion_limit and $skew_limit ps: $verdict"
  if {$verdict ne "PASS"} {
    incr failures
  }
}

if {$clocks == 0} {
  fail "no clock with limits"
}
puts "clock-tree $level: [expr {$clocks - $failures}] of $clocks clocks within their insertion and skew limits"
exit [expr {$failures ? 1 : 0}]
