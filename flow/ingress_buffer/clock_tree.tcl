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

# Each SRAM clock pin gets a buffer of its own at the pin, in the place of a
# leaf buffer. Fed beside the nearest ungated leaf, the wire of up to 50 um to
# the macro made the SRAMs 20 ps later than the top's flops, so the buffer is
# fed one level further up, from the net into the leaf's parent.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach leaf [$net getITerms] {
    if {[$leaf isOutputSignal]} {
      set driver [$leaf getInst]
    } elseif {[string match SDF* [[[$leaf getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [regexp {^BUF} [[$driver getMaster] getName]] \
      && [clock_mux_of $net] eq "u_core_clock_mux"} {
    lappend leaves $driver
  }
}
puts "[llength $leaves] ungated leaves of the core clock"
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach driver $leaves {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated core clock leaf for [[$iterm getInst] getName]"
  }
  set macro_pin "[[$iterm getInst] getName]/clk"
  set feed [[$best findITerm A] getNet]
  foreach term [$feed getITerms] {
    if {[$term isOutputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
      set feed [[[$term getInst] findITerm A] getNet]
    }
  }
  $iterm connect $feed
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $macro_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  puts "$macro_pin fed beside [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
estimate_parasitics -placement
report_clock_groups 5_cts_tree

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
