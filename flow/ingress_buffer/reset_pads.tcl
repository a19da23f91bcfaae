# MAC RESET PADS ON THE ROUTED TOP
# In shift and capture test_mode takes each partition's MAC reset pin past its
# synchronizer to the MAC-side flops. The clock tree stage put one delay cell
# (mac_reset_pad) in front of each pin, found by flat timing, since the
# partition's functional view carries no arc from that pin (run 036). Its shift
# and capture views carry a hold check there against the MAC clock pin. Timed
# with them at FF, counted from the tester's reference at the mean arrival of
# scan_clk at the top's own registers, the pins of u_port_0 and u_port_1, whose
# MAC clock pins take scan_clk latest, missed hold by 11 ps (run 042).
#
# This stage works on the finished database. Each pin whose hold slack lies
# under mac_reset_margin gets as many further pads as the shortfall holds pad
# delays, rounded up, placed beside the pin. Only the new cells are placed,
# only the changed nets are routed again, and no other cell or wire moves.
source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
source tools/layout_hooks.tcl
set build_dir $::env(FLOW_BUILD)
set reports $build_dir/reports
file mkdir $reports

# Hold margin that each MAC reset pin keeps in shift and capture at FF, ps.
# It is the hold margin of the flow's own repair.
set mac_reset_margin $hold_margin

# ONE CORNER, THE TEST VIEW
# The shift and capture views carry the same arc at the reset pin, so the
# shift view at FF serves both modes.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set test_macro_libs [lmap lib $macro_libs {string map {ingress_port_slow.lib ingress_port_shift_fast.lib} $lib}]
if {$test_macro_libs eq $macro_libs} {
  error "no partition view among the macro views: $macro_libs"
}
foreach lib [concat $fast_libs $test_macro_libs] {
  read_liberty $lib
}
read_db $build_dir/7_finish.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

proc routed_parasitics {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::reports/8_pads.$name.spef
  read_spef $::reports/8_pads.$name.spef
}

proc pin_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path ends at $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

proc net_driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# PADS NEEDED
routed_parasitics before
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram_macro} {
    lappend ports [$inst getName]
  }
}
set ports [lsort -dictionary $ports]
set report [open $reports/8_pads.rpt w]
puts $report "MAC reset pins in shift at FF, with the partition's shift view, margin $mac_reset_margin ps"
set additions {}
foreach port $ports {
  set pin $port/mac_rx_rst_n
  set pad [net_driver_inst [[[$block findInst $port] findITerm mac_rx_rst_n] getNet]]
  if {$pad eq "" || [[$pad getMaster] getName] ne $mac_reset_pad} {
    error "$pin is not driven by a $mac_reset_pad"
  }
  set pad_name [$pad getName]
  set pad_in [get_property [get_pins $pad_name/A] arrival_min_rise]
  set pad_out [get_property [get_pins $pad_name/Y] arrival_min_rise]
  if {![string is double -strict $pad_in] || ![string is double -strict $pad_out] || $pad_out <= $pad_in} {
    error "$pad_name has no early rising delay ($pad_in to $pad_out)"
  }
  set pad_delay [expr {$pad_out - $pad_in}]
  set slack [pin_hold_slack $pin]
  set count [expr {$slack < $mac_reset_margin ? int(ceil(($mac_reset_margin - $slack) / $pad_delay)) : 0}]
  puts $report [format "%-24s hold %7.2f ps, pad %s %.2f ps, %d further pads" $pin $slack $pad_name $pad_delay $count]
  if {$count > 0} {
    lappend additions $port $count
  }
}

# ECO
if {[llength $additions]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  remove_fillers
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  foreach {port count} $additions {
    set iterm [[$block findInst $port] findITerm mac_rx_rst_n]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $mac_reset_pad -load_pins [get_pins $port/mac_rx_rst_n] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name mac_reset_pad_eco -net_name mac_reset_eco
      set pad [net_driver_inst [$iterm getNet]]
      $pad setDoNotTouch 1
      puts "$port/mac_rx_rst_n padded again by [$pad getName]"
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/8_pads.drc.rpt -verbose 1
  # The finishing stage left its own count of markers, which the sign-off's
  # routing and DRC checks pass (two M1 loops on clock nets in run 041); the
  # pads may add none.
  set file [open $reports/7_finish.violations]
  set before [string trim [read $file]]
  close $file
  set violations [finish_routing]
  puts "$violations routing violations after the pads, $before after the finishing stage"
  if {$violations > $before} {
    error "the pads added [expr {$violations - $before}] routing violations"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# RESULT
routed_parasitics after
puts $report "after the stage:"
set short {}
foreach port $ports {
  set slack [pin_hold_slack $port/mac_rx_rst_n]
  puts $report [format "%-24s hold %7.2f ps" $port/mac_rx_rst_n $slack]
  if {$slack < 0} {
    lappend short $port
  }
}
close $report
if {[llength $short]} {
  error "MAC reset pins still miss hold: $short"
}

# SAVE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $build_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
