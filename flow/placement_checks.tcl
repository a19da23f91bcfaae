source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)
set checks $build_dir/checks
file delete -force $checks
file mkdir $checks

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/2_global_place.odb

# CONSTRAINT QUERIES
# Every query that the constraints make is logged with its count, so that one
# that matches nothing fails the check.
set query_log [open $checks/queries.rpt w]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    puts $::query_log "matched [llength $found]: QUERY $args"
    return $found
  }]
}
read_sdc $func_sdc
puts $query_log "end of queries"
close $query_log

# UNCONSTRAINED PATHS
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set report [open $checks/constraints.rpt w]
puts $report "check_setup"
close $report
check_setup -verbose >> $checks/constraints.rpt
set report [open $checks/constraints.rpt a]
puts $report "end of check_setup"
close $report

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid, in an
# orientation that its LEF allows, clear of rows and of the other macros.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set report [open $checks/macros.rpt w]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && ![[$inst getMaster] getSymmetryR90]} {
    lappend faults "turned without R90 symmetry"
  }
  if {[$inst getOrient] in {MX R180} && ![[$inst getMaster] getSymmetryX]} {
    lappend faults "mirrored in x without X symmetry"
  }
  if {[$inst getOrient] in {MY R180} && ![[$inst getMaster] getSymmetryY]} {
    lappend faults "mirrored in y without Y symmetry"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      lappend faults "row [$row getName] under it"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  set verdict [expr {[llength $faults] ? "illegal: [join $faults {, }]" : "legal"}]
  puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $verdict"
}
puts $report "end of macros: [llength $macros]"
close $report

# SUPPLIES
# Every supply pin is on its net, and each net's grid is in one piece.
set report [open $checks/supplies.rpt w]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts $report "unconnected [$inst getName] [[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net -floorplanning -error_file $checks/grid_$net.rpt}]
  puts $report "grid $net [expr {$broken ? "broken" : "connected"}]"
}
puts $report "end of supplies: $unconnected unconnected"
close $report
