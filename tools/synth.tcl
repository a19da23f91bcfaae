lassign $argv kit_settings top sdc out_dir threads
set rtl_files [lrange $argv 5 end]
source $kit_settings
set_thread_count $threads

# LIBRARIES
read_liberty -dont_use $synth_dont_use {*}$slow_libs {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# REGISTERS
# Registers keep their RTL names, their polarity and their copies, so that the
# RTL and equivalence checks can pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# RESULTS
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
