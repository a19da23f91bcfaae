source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth/synth.v
link_design $design
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set rows [expr {int(ceil($cell_area / $core_utilization / $die_width / $row_height))}]
set die_height [expr {$rows * $row_height}]
puts "synthesized area [format %.1f $cell_area] um2, die $die_width x [format %.2f $die_height] um"
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height"
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SCAN FLOPS
source flow/scan_swap.tcl

# FIFO MACROS
# Macro corners are snapped to 0.432 um across and 2.16 um up, so that the pins
# stay on M4 tracks and the edges on sites and rows. The outer macros sit flush
# with the die edges and the middle one is centered. The west one is mirrored to
# face its pins east, into the channel that it shares with the middle one.
set macro_names [lsort [lmap inst $macros {$inst getName}]]
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set band_y [expr {floor(($macro_band_top * $die_height - $macro_height) / 2.16) * 2.16}]
set middle_x [expr {floor(($die_width - $macro_width) / 2 / 0.432) * 0.432}]
set east_x [expr {floor(($die_width - $macro_width) / 0.432) * 0.432}]
place_macro -macro_name [lindex $macro_names 0] -location "0 $band_y" -orientation MY -exact
place_macro -macro_name [lindex $macro_names 1] -location "$middle_x $band_y" -orientation R0 -exact
place_macro -macro_name [lindex $macro_names 2] -location "$east_x $band_y" -orientation R0 -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo

# POWER GRID
source flow/ingress_port_grid.tcl

# PINS
# The M5 straps run to both pin edges, where their via stacks meet the rails.
# Signal pins keep clear of them, so that the router can reach every pin.
set strap_exclusions {}
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $pin_layer} {
        continue
      }
      set low [expr {double([$wire xMin]) / $dbu - $pin_strap_clearance}]
      set high [expr {double([$wire xMax]) / $dbu + $pin_strap_clearance}]
      if {[$wire yMax] >= [$die yMax]} {
        lappend strap_exclusions -exclude top:$low-$high
      }
      if {[$wire yMin] <= [$die yMin]} {
        lappend strap_exclusions -exclude bottom:$low-$high
      }
    }
  }
}
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 1.0 {*}$strap_exclusions

# NORTH PIN SPACING
# The top reaches the MAC pins from buffers right above the edge, with M4 jogs
# on the first track outside it. At two M5 tracks apart, jogs from both sides
# to neighbouring pins met the end-of-line rules (25 markers, run 044). The
# north pins keep their order and move apart to north_pin_pitch, on the M5
# tracks and off the straps.
set tech [ord::get_db_tech]
set strap_spans {}
foreach {flag span} $strap_exclusions {
  if {[regexp {^top:([0-9.]+)-([0-9.]+)$} $span -> low high]} {
    lappend strap_spans [list $low $high]
  }
}
set track_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
set track_origin [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / double($dbu)}]
set north_placed {}
foreach port [get_ports $north_pins] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend north_placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$bterm getName] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
    [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}
set next_x [expr {[$die xMin] / double($dbu) + 1.0}]
foreach pin [lsort -real -index 0 $north_placed] {
  lassign $pin x name y width height
  set x [expr {max($x, $next_x)}]
  set moved 1
  while {$moved} {
    set x [expr {$track_origin + ceil(($x - $track_origin) / $track_pitch - 1e-6) * $track_pitch}]
    set moved 0
    foreach span $strap_spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set x [lindex $span 1]
        set moved 1
      }
    }
  }
  if {$x > [$die xMax] / double($dbu) - 1.0} {
    error "north pins do not fit at $north_pin_pitch um: $name at $x um"
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $width $height]
  set next_x [expr {$x + $north_pin_pitch}]
}
puts "north pins: [llength $north_placed] at $north_pin_pitch um or more, the last at [format %.3f $x] um"

# PIN STRIPS
# The layers beside the pin layer stay out of a strip along the north and south
# edges, so that the pins are reached on M5 only and nothing but the pins and
# their own wires lies there. With M4 and M6 jogs at the pins, the top's wires
# met the partition's at its south edge: 1,024 end-of-line and 24 short
# markers, and 26 spacing errors in the merged layout (run 026).
set tech [ord::get_db_tech]
set strip [expr {round($pin_strip_depth * $dbu)}]
foreach layer $pin_strip_layers {
  set tech_layer [$tech findLayer $layer]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $strip}]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [expr {[$die yMax] - $strip}] [$die xMax] [$die yMax]
}

# SAVE
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area
