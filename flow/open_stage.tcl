source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)

# PREVIOUS STAGE
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage_input.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Saves the database and DEF of a stage with its timing and area at the slow corner.
proc save_stage {name} {
  set reports $::build_dir/reports
  file mkdir $reports
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/$name.setup.rpt
  report_checks -path_delay max -format end -group_path_count 1 > $reports/$name.clocks.rpt
  report_worst_slack -max > $reports/$name.wns.rpt
  report_tns > $reports/$name.tns.rpt
  report_design_area > $reports/$name.area.rpt
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
