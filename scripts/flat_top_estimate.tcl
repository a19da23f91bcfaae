source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set database $::env(FLAT_TOP_DATABASE)

if {![file exists $database]} {
  puts "$::env(FLAT_CHECK): FAIL, no placed top database ($database)"
  exit 1
}

# The libraries set the units of the written file.
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

write_verilog -remove_cells [list $tap_master] $::env(FLAT_TOP_NETLIST)
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
