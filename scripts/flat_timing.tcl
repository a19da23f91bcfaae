set check flat-timing
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORTS)

proc fail {message} {
  puts "$::check $::mode: FAIL, $message"
  exit 1
}

# Port budgets count from the mean clock arrival at the registers once the
# clocks are propagated, as at sign-off.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
source scripts/flat_load.tcl

# WORST SLACK
# Setup at the slow corner, hold at the fast one.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$corner eq "slow" ? "setup SS" : "hold FF"}]
set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
  fail "$check_name: no constrained path"
}
set path [lindex $worst 0]
set slack [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]

# WORST PATHS
file mkdir $report_dir
set report $report_dir/$mode.$corner.paths.rpt
report_checks -path_delay $side -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} > $report
report_checks -path_delay $side -format end -group_path_count 10 -sort_by_slack > $report_dir/$mode.$corner.ends.rpt

set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
set signoff $::env(FLAT_SIGNOFF)
if {$signoff && $top_estimated} {
  set verdict "FAIL, sign-off needs the top's extracted SPEF"
}
puts [format "%s %s %s: worst slack %.1f ps from %s to %s, limit 0 ps: %s" \
  $check $mode $check_name $slack $start $end $verdict]
puts "$check $mode $check_name: paths in $report"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
