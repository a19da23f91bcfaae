source flow/asap7.tcl
set port_macro_libs $macro_libs
unset -nocomplain ::env(PORT_LEF) ::env(PORT_LIB)
source $::env(FLOW_SETTINGS)

set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set top_estimated $::env(FLAT_TOP_ESTIMATED)
set port_module $::env(FLAT_PORT_MODULE)
set port_netlist $::env(FLAT_PORT_NETLIST)
set port_spef $::env(FLAT_PORT_SPEF)
set sdc_files $::env(FLAT_SDC)
set clocks $::env(FLAT_CLOCKS)

foreach {label file} [list "top netlist" $top_netlist "top SPEF" $top_spef \
    "partition netlist" $port_netlist "partition SPEF" $port_spef] {
  if {![file readable $file]} {
    fail "no $label ($file)"
  }
}
foreach file $sdc_files {
  if {![file readable $file]} {
    fail "no constraints ($file)"
  }
}

if {$top_estimated} {
  puts "$check: note: the top's wires are a placement estimate from $::env(FLAT_TOP_SOURCE), not an extraction"
}
if {$clocks eq "ideal"} {
  puts "$check: note: clocks are ideal, because the top has no clock tree yet"
}

# LIBRARIES
# One corner per session. The SRAM and FIFO macros have a typical view only,
# which serves both corners with twice the usual derate. The top's constraints
# give it to the SRAM, and the flat constraints of each mode to the FIFO macro.
set corner_libs $slow_libs
if {$corner eq "fast"} {
  set corner_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
}
foreach lib [concat $corner_libs $port_macro_libs $macro_libs] {
  read_liberty $lib
}

# FLAT NETLIST
# The partition is linked as its routed netlist, not as its abstract.
read_verilog $top_netlist
read_verilog $port_netlist
link_design $design

set port_instances [get_cells -quiet -filter "ref_name == $port_module" *]
if {![llength $port_instances]} {
  fail "no instance of $port_module in $design"
}
set port_names [lmap instance $port_instances {get_full_name $instance}]
puts "$check: $design flat with [llength $port_names] copies of $port_module ([join $port_names {, }]), [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]] cells"

# PARASITICS
# The partition's file is read once for every copy, under its instance. The
# wires come before the constraints, so that the mean clock arrival that the
# port budgets count from includes them.
read_spef $top_spef
foreach name $port_names {
  read_spef -path $name $port_spef
}

# CONSTRAINTS
foreach file $sdc_files {
  read_sdc $file
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
