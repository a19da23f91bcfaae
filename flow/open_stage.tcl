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
set_dont_use $hold_buffers

# Members of each placement group, by name.
proc group_members {} {
  set members {}
  foreach group [[ord::get_db_block] getGroups] {
    dict set members [$group getName] [lsort [lmap inst [$group getInsts] { $inst getName }]]
  }
  return $members
}

# Placement and repair put many of the buffers that they add on a group's
# nets into that group, and detailed placement then pulled them into its
# region, up to 220 um from their loads. They are taken out of the groups
# again, so that only the cells that the floorplan put there stay bound.
proc release_added_cells {members} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    set names [dict get $members [$group getName]]
    foreach inst [$group getInsts] {
      if {[lsearch -exact -sorted $names [$inst getName]] < 0} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "released $released added cells from placement groups"
}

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
