source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set mode $::env(MODE)
set mode_sdc $::env(MODE_SDC)
set corner $::env(CORNER)
set sdc_file $handoff_dir/$design.$mode.$corner.sdc
set arrivals_file $handoff_dir/$design.$mode.arrivals.txt

# ONE CORNER
# As in the sign-off's own sessions, one corner is loaded, so that the
# reference register of the port budgets is the one nearest the mean arrival
# at that corner. The constraints are written at each corner, since the
# register nearest the mean at SS lay 2.2 ps from it at FF (run 042).
set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach lib [lmap lib $slow_libs {string map [list _SS_ $corner_tag] $lib}] {
  read_liberty $lib
}
foreach lib [lmap lib $macro_libs {string map [list _func_slow.lib _${mode}_$corner.lib] $lib}] {
  read_liberty $lib
}

# ROUTED LAYOUT AND MODE
# The parasitics are the delivered SPEF, the sign-off's extraction, so that
# the clock arrivals and the reference registers are those of the layout that
# the sign-off timed.
read_db $build_dir/final.odb
read_spef $handoff_dir/$design.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

write_sdc -digits 6 $sdc_file

# The driving cells are written with the name of the corner's library, which
# a session at another corner lacks, so the name is taken out.
set file [open $sdc_file]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+} $text set_driving_cell text
set file [open $sdc_file w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  set arrivals [open $arrivals_file w]
  puts $arrivals "# $design, $mode: each port delay of $design.$mode.CORNER.sdc counts from the clock's"
  puts $arrivals "# arrival at its reference pin, the register that the corner put nearest the mean"
  puts $arrivals "# arrival at the level's own registers, or from the clock port where the level has"
  puts $arrivals "# none on that clock."
  puts $arrivals [format "%-14s %-8s %12s %12s  %s" clock corner mean_ps reference_ps reference_pin]
} else {
  set arrivals [open $arrivals_file a]
}

# CLOCK ARRIVALS
# The SPEF is read again first, because the loads that the constraints set
# are timed wrongly until it is. The mode's own slack at the corner is kept,
# for the load test to be compared with.
read_spef $handoff_dir/$design.spef
set reference $work_dir/reference.$mode.$corner.rpt
report_worst_slack -max > $reference
report_worst_slack -min >> $reference
report_tns >> $reference
set references {}
foreach line [split $text \n] {
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    continue
  }
  dict set references $clock {}
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict set references $clock $pin 1
  }
}

# Mean of the early and late arrival of the rising clock edge at a pin, in ps
proc rising_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

foreach clock [lsort [dict keys $references]] {
  set pins [dict keys [dict get $references $clock]]
  if {![llength $pins]} {
    puts $arrivals [format "%-14s %-8s %12s %12s  %s" $clock $corner - - none]
  }
  foreach pin $pins {
    puts $arrivals [format "%-14s %-8s %12.3f %12.3f  %s" $clock $corner \
      [mean_clock_arrival $clock] [rising_arrival [get_pins $pin]] $pin]
  }
}
close $arrivals
