source flow/asap7.tcl
source flow/ingress_port.tcl

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(PORT_DB)

# ABSTRACT
# Routing will fill every partition layer, so each one is blocked whole, not only
# those that placement has drawn on so far.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set outline [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(PORT_ABSTRACT)

# SLOW TIMING VIEW
# Placed wires and ideal clocks, from the partition's own constraints.
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ingress_port_slow $::env(PORT_MODEL)
