source flow/asap7.tcl
source $::env(FLOW_SETTINGS)

read_db $::env(FLOW_BUILD)/$::env(STAGE).odb

# Taps have no logic and stay out of the netlist.
write_verilog -remove_cells [list $tap_master] $::env(NETLIST)
