set stage_input 4_detail_place
source flow/open_corners.tcl
source flow/ingress_buffer/clock_report.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK MUXES
# Each test clock mux is moved beside the pin of its functional clock, so that
# every tree starts at its own edge of the die.
set core [$block getCoreArea]
set muxes {}
foreach inst [$block getInsts] {
  foreach pattern $clock_mux_cells {
    if {[string match $pattern [$inst getName]]} {
      dict lappend muxes [lindex [split [$inst getName] .] 0] $inst
    }
  }
}

# Port behind a net, through the port buffers, or nothing
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

dict for {mux cells} $muxes {
  set port ""
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set bterm [port_behind [$iterm getNet]]
      if {$bterm ne "" && [$bterm getName] ni {scan_clk test_mode}} {
        set port $bterm
      }
    }
  }
  if {$port eq ""} {
    error "no functional clock pin found for $mux"
  }
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inset [expr {round($clock_mux_inset * $dbu)}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "$mux placed at [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] beside [$port getName]"
}
detailed_placement
estimate_parasitics -placement

# PACKET BUFFER CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, balanced apart
# from the registers. Their clock pins are taken off here and hung on the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_macro} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# TREES
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $build_dir/reports/5_cts.cts.rpt

# Follows a clock net up through buffers and inverters. Returns the clock mux
# that drives it, or nothing if a clock gate or other logic lies on the way.
proc clock_mux_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach pattern $::clock_mux_cells {
      if {[string match $pattern [$driver getName]]} {
        return [lindex [split [$driver getName] .] 0]
      }
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SRAM CLOCK PINS ON THE SCHEDULE
# Each SRAM clock pin gets a buffer of its own, timed to bring the pin to its
# scheduled offset from the mean of the unscheduled flops of both levels (the
# skew schedule); a partition's flops come its own insertion after its clock
# pin. Candidate feeds are the ungated core clock nets whose driver lies within
# sram_feed_distance um of the pin; the buffer's delay is estimated from the
# length of its wire to the pin.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] \
      && [clock_mux_of $net] eq "u_core_clock_mux"} {
    lappend candidates [list $net $driver]
  }
}
puts "[llength $candidates] ungated core clock nets"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of the unscheduled flops of both levels, the partitions' flops
# counted at their pins plus the mean insertion of their own tree.
set top_arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [clock_arrival $pin slow]
  if {$arrival ne ""} {
    lappend top_arrivals $arrival
  }
}
set port_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram_macro} {
    set arrival [clock_arrival [get_pins [$inst getName]/core_clk] slow]
    if {$arrival ne ""} {
      lappend port_arrivals [expr {$arrival + $port_clock_insertion}]
    }
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set unscheduled_mean [expr {($top_mean * [llength $top_arrivals] + $port_mean * $port_flops * [llength $port_arrivals]) \
  / ([llength $top_arrivals] + $port_flops * [llength $port_arrivals])}]
set sram_target [expr {$unscheduled_mean + $sram_clock_offset}]
puts [format "unscheduled core flops: top %.1f ps, partitions %.1f ps, mean %.1f ps; SRAM target %.1f ps" \
  $top_mean $port_mean $unscheduled_mean $sram_target]

# Each pin is fed early, from the latest candidate whose arrival plus the
# buffer's estimated delay lies at least sram_feed_early ps before the target,
# through a buffer beside that net's driver; delay buffers are then added one
# at a time in front of each pin's buffer until the pin comes within
# sram_offset_tolerance ps of the target or later.
set sram_buffers {}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$distance > $sram_feed_distance} {
      continue
    }
    set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/Y"] slow]
    if {$arrival eq ""} {
      continue
    }
    set estimate [expr {$arrival + $sram_buffer_delay + $distance * $sram_wire_delay}]
    if {$estimate > $sram_target - $sram_feed_early} {
      continue
    }
    if {$best eq "" || $estimate > $best_estimate} {
      set best $net
      set best_estimate $estimate
      set best_distance $distance
      set best_driver $driver
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no core clock net within $sram_feed_distance um of [[$iterm getInst] getName] early enough"
  }
  set macro_pin "[[$iterm getInst] getName]/clk"
  $iterm connect $best
  lassign [$best_driver getAvgXY] found driver_x driver_y
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $macro_pin] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  lappend sram_buffers [list $macro_pin [[$iterm getNet] getName]]
  puts [format "%s fed from %s (%.1f ps, %.0f um away)" $macro_pin [$best getName] $best_arrival $best_distance]
}
detailed_placement

# Returns the buffer that drives a net.
proc net_driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

for {set round 0} {$round < $sram_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set padded 0
  foreach entry $sram_buffers {
    lassign $entry macro_pin net_name
    set arrival [clock_arrival [get_pins $macro_pin] slow]
    if {$arrival >= $sram_target - $sram_offset_tolerance} {
      continue
    }
    set buffer [net_driver_inst [$block findNet $net_name]]
    lassign [$buffer getLocation] buffer_x buffer_y
    insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins "[$buffer getName]/A"] \
      -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
      -buffer_name clkdly_sram -net_name clknet_sram_delay
    incr padded
  }
  puts "SRAM clock schedule, round $round: $padded pins padded"
  if {$padded == 0} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  set macro_pin [lindex $entry 0]
  set arrival [clock_arrival [get_pins $macro_pin] slow]
  puts [format "%s at %.1f ps, offset %.1f ps" $macro_pin $arrival [expr {$arrival - $unscheduled_mean}]]
}

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# only exists now that the tree is built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# SETUP AND HOLD
# Hold-buffer cells are kept out of setup repair, where they would serve as
# slow repeaters, and allowed again for hold repair.
set_dont_use $hold_buffers
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SAVE
report_stage 5_cts
report_latency 5_cts
report_clock_groups 5_cts
write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
