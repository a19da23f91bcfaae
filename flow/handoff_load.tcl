source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# DELIVERED VIEWS
# Only the kit's files of the corner and what the hand-off delivers are read:
# the level's own abstract and timing view of the mode and corner, which must
# load beside its netlist, and the netlist, parasitics and the mode's
# constraints of the corner. A partition at the top comes in by its own delivered views of
# the same mode and corner.
set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $handoff_dir/$design.lef]] {
  read_lef $lef
}
set libs [lmap lib $slow_libs {string map [list _SS_ $corner_tag] $lib}]
set libs [concat $libs [lmap lib $macro_libs {string map [list _func_slow.lib _${mode}_$corner.lib] $lib}]]
foreach lib [concat $libs [list $handoff_dir/${design}_${mode}_$corner.lib]] {
  read_liberty $lib
}
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/$design.spef
read_sdc $handoff_dir/$design.$mode.$corner.sdc

# TIMING
set report [open $::env(REPORT) w]
puts $report "== $design $mode $corner"
puts $report "[llength [get_cells *]] instances, [llength [all_clocks]] clocks"
close $report
report_worst_slack -max >> $::env(REPORT)
report_worst_slack -min >> $::env(REPORT)
report_tns >> $::env(REPORT)
report_checks -path_delay min_max -group_path_count 1 >> $::env(REPORT)
