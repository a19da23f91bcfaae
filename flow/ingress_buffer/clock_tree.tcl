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

# The core clock mux's functional path is every core flop's first stage, and
# its x1 gates took 50 ps from the pin. The MAC clock muxes' test and output
# gates are on a partition's MAC pin in shift, which has to keep up with its
# core pin.
foreach name $core_clock_mux_path {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $core_clock_mux_gate]
}
foreach inst [$block getInsts] {
  if {[regexp {^u_mac\d+_clock_mux\.(\w+)$} [$inst getName] -> gate] && $gate in $mac_clock_mux_path} {
    $inst swapMaster [[ord::get_db] findMaster $core_clock_mux_gate]
  }
}
detailed_placement

# The tree builder moves a clock gate toward the middle of its loads. It took
# the core clock mux from the south edge to the partition row, 157 um away, and
# the tree then came back down to the spine (run 030), so the muxes are fixed.
dict for {mux cells} $muxes {
  foreach cell $cells {
    $cell setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# Removes the buffers that drove only a net which has lost its loads, back
# toward the source.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    puts "removed [$driver getName], which drove only [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# CLOCK GATES BESIDE THEIR REGISTERS
# A clock gate drives its registers itself (see TREES), so it has to sit among
# them. Placement leaves some gates beside their enable logic instead: the gate
# of the cell counters sat on the spine, 110 um from its 32 registers under the
# partitions, and some packet-buffer and lane gates drove registers spread over
# 115 um. Even as ICGx8DC they put up to 143 ps of slew on their clock pins at
# TT, against 60 ps (run 034). Each gate's registers are therefore halved along
# the longer side of their box until every part spans at most gate_cluster_span
# um (half perimeter); the gate moves to the middle of the first part, and each
# other part gets a copy of the gate there, on the same clock, enable and test
# enable. The copies are logically the same gate.
proc split_sinks {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $::gate_cluster_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moved 0
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set parts [split_sinks $sinks]
  set part_index 0
  foreach part $parts {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 2 }]] / [llength $part]}]
    if {$part_index == 0} {
      lassign [$gate getLocation] gx gy
      if {abs(double($gx) / $dbu - $cx) + abs(double($gy) / $dbu - $cy) > $gate_cluster_span / 2.0} {
        $gate setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        incr moved
      }
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$part_index"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$part_index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr part_index
  }
  if {[llength $parts] > 1} {
    puts "[$gate getName]: [llength $sinks] registers in [llength $parts] parts"
  }
}
puts "clock gates: $moved moved beside their registers, $copies copies added"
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

# SCAN CLOCK
# In shift, scan_clk reaches the top's core flops and a partition's core clock
# pin through the core clock mux and the core tree, and a partition's MAC
# clock pin through its MAC clock mux. Left to the builder, scan_clk came from
# the west edge to the core mux through weak repair buffers in 450 ps, and the
# MAC muxes were balanced against the top's flops instead of the partitions'
# pins, so the MAC flops were clocked 140 ps after the core flops and flat
# hold between them failed by 122 ps (run 026). The test inputs of all clock
# muxes are therefore taken off scan_clk here and fed after the tree: the core
# mux by a trunk of repeaters along the west and south edges, the others by a
# trunk along the north edge, each padded to its arrival in shift.
set test_inputs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(\w+)_clock_mux\.u_test_nand$} [$inst getName] -> clock]} {
    lappend test_inputs [list $clock [$inst findITerm A]]
  }
}
foreach entry $test_inputs {
  set iterm [lindex $entry 1]
  set net [$iterm getNet]
  $iterm disconnect
  remove_unloaded_buffers $net
}

# Position of a pin, or of its cell, in um
proc own_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Instance terminal of a pin name
proc pin_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# CORE CLOCK TRUNK
# The core clock runs from the mux at the south edge through a trunk of strong
# buffers to taps along the spine and along the band under the partitions; the
# tree builder only builds below the taps. The run north crosses the macro
# field on the upper layers without a buffer. Each partition's core pin hangs
# on the nearest node of the band run, so that it sees no more buffers than it
# must; every buffer level costs 30 to 38 ps at SS.
set mux_net [[[$block findInst $core_clock_mux_output] findITerm Y] getNet]
set core_loads {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend core_loads $iterm
  }
}
foreach iterm $core_loads {
  $iterm disconnect
}

proc place_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set trunk_nets [dict create mux $mux_net]
set trunk_cells {}
foreach {name x y parent} [concat $trunk_nodes $trunk_taps] {
  dict set trunk_nets $name [place_clock_buffer $trunk_buffer trunk_$name $x $y [dict get $trunk_nets $parent]]
  dict set trunk_xy $name [list $x $y]
  lappend trunk_cells clkbuf_trunk_$name
}

# Nearest of some trunk nodes to a point
proc nearest_node {names x y} {
  set best ""
  foreach name $names {
    lassign [dict get $::trunk_xy $name] node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Partition core pins, straight on the nearest band node
set port_clocks {}
foreach iterm $core_loads {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [own_xy $iterm] x y
  $iterm connect [dict get $trunk_nets [nearest_node $port_feed_nodes $x $y]]
  lappend port_clocks $iterm
}

# Registers and clock gates, each on its nearest tap
set tap_names [lmap {name x y parent} $trunk_taps { set name }]
foreach iterm $core_loads {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [own_xy $iterm] x y
  set tap [nearest_node $tap_names $x $y]
  $iterm connect [dict get $trunk_nets $tap]
  dict incr tap_loads $tap
}
dict for {tap count} $tap_loads {
  puts "$tap: $count loads"
}
detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# The trunk's own nets get the wide clock rule.
create_ndr -name clock_trunk -width *2 -spacing *2
dict for {name net} $trunk_nets {
  if {$name ne "mux" && [lsearch -exact $tap_names $name] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# TREES
# The builder takes the taps' nets and the nets behind the clock gates on them.
# A gate keeps driving its registers itself, as the builder leaves it when it
# finds its own roots: a tree behind every gate added a buffer level, about
# 40 ps, to most of the band's registers, and the builder does not balance a
# gate's tree against its tap's. A gate that drives more than gated_net_fanout
# registers is sized up instead, and one that drives more than a leaf's worth
# gets a tree.
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set fanout [expr {[llength [$gated getITerms]] - 1}]
    if {$fanout > $::clock_cluster_size} {
      lappend nets [$gated getName]
    } elseif {$fanout > $::gated_net_fanout} {
      $inst swapMaster [[ord::get_db] findMaster $::clock_gate_strong]
      puts "[$inst getName] drives $fanout registers: $::clock_gate_strong"
    }
    lappend nets {*}[gated_nets $gated]
  }
  return $nets
}
set tree_nets {}
foreach tap $tap_names {
  set net [dict get $trunk_nets $tap]
  lappend tree_nets [$net getName] {*}[gated_nets $net]
}

# Given nets, the builder builds on no other, so the other clock muxes' outputs
# that drive registers (the APB clock's) are given too, with the gates behind
# them. Left out, the APB mux drove its 93 registers itself, four times over
# their slew limit, and hold in shift failed by 34 ps at FF (run 032).
foreach inst [$block getInsts] {
  if {![regexp {^u_(\w+)_clock_mux\.u_out_nand$} [$inst getName] -> clock] || $clock eq "core"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] > 2} {
    lappend tree_nets [$net getName] {*}[gated_nets $net]
  }
}
puts "[llength $tree_nets] nets for the tree builder"
# The builder writes its report into the reports folder, which a build seeded
# by hand may lack (CTS-0087).
file mkdir $build_dir/reports
detailed_placement
clock_tree_synthesis -clk_nets $tree_nets -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $build_dir/reports/5_cts.cts.rpt

# ROOT CHAINS OF THE TAPS' TREES
# The builder can begin a tap's tree with buffers that each drive a single
# buffer. spine_6's tree began with two, 48 ps in front of all its registers:
# the tap stood 18 ps past its aim before any balance, which only adds delay,
# and its latest registers came to 358 ps on the routed top, past the limit of
# 350 ps (run 046). Every register of the tap passes such a buffer, so taking
# it out moves the whole tap earlier alike, and the balance below pads the tap
# to its aim. Chains further down a tree are the builder's balance between its
# branches and stay.
proc sink_iterms {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}
set root_chain 0
foreach tap $tap_names {
  set net [dict get $trunk_nets $tap]
  while {1} {
    set sinks [sink_iterms $net]
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^clkbuf_\d} [$inst getName]]} {
      break
    }
    set chain_net [[$inst findITerm Y] getNet]
    set loads [sink_iterms $chain_net]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set load [lindex $loads 0]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $chain_net
    $load connect $net
    incr root_chain
  }
}
puts "root chains of the taps' trees: $root_chain buffers taken out"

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
# pin. Candidate feeds are the ungated core clock nets; the buffer's delay is
# estimated from the length of its wire to the pin.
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

# Returns the cell that drives a net.
proc net_driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Feeds each pin early, from the latest candidate net within the nearest reach
# (clock_feed_reaches, um) that has one whose arrival plus the buffer's
# estimated delay lies at least clock_feed_early ps before the target,
# through a buffer halfway between that net's driver and the pin, then adds delay buffers one at a
# time in front of each pin's buffer until the pin comes within
# clock_feed_tolerance ps of the target or later. Returns the pins.
proc feed_on_schedule {iterms pin_name target buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set earliest ""
    foreach reach $::clock_feed_reaches {
      if {$best ne ""} {
        break
      }
    foreach candidate $::candidates {
      lassign $candidate net driver
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      if {$distance > $reach} {
        continue
      }
      set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/Y"] slow]
      if {$arrival eq ""} {
        continue
      }
      set estimate [expr {$arrival + $::clock_feed_delay + $distance * $::clock_feed_wire_delay}]
      if {$earliest eq "" || $estimate < $earliest} {
        set earliest $estimate
      }
      if {$estimate > $target - $::clock_feed_early} {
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
    }
    set pin "[[$iterm getInst] getName]/$pin_name"
    if {$best eq ""} {
      error [format "no core clock net within %.0f um of %s early enough for %.1f ps (earliest %s ps)" \
        [lindex $::clock_feed_reaches end] $pin $target $earliest]
    }
    $iterm connect $best
    # The buffer stands halfway between the net's driver and the pin: beside
    # the driver, its 79 um wire to an SRAM pin put 61 ps of slew there at TT,
    # against 60 ps (run 037).
    lassign [$best_driver getAvgXY] found driver_x driver_y
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
      -location [list [expr {double($driver_x + $x) / 2 / $dbu}] [expr {double($driver_y + $y) / 2 / $dbu}]] \
      -buffer_name clkbuf_$prefix -net_name clknet_$prefix
    lappend fed [list $pin [[$iterm getNet] getName]]
    puts [format "%s fed from %s (%.1f ps, %.0f um away)" $pin [$best getName] $best_arrival $best_distance]
  }
  detailed_placement
  for {set round 0} {$round < $::clock_feed_rounds} {incr round} {
    estimate_parasitics -placement
    set padded 0
    foreach entry $fed {
      lassign $entry pin net_name
      if {[clock_arrival [get_pins $pin] slow] >= $target - $::clock_feed_tolerance} {
        continue
      }
      set buffer [net_driver_inst [$block findNet $net_name]]
      lassign [$buffer getLocation] buffer_x buffer_y
      insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins "[$buffer getName]/A"] \
        -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
        -buffer_name clkdly_$prefix -net_name clknet_${prefix}_delay
      incr padded
    }
    puts "$prefix clock pins, round $round: $padded pins padded"
    if {$padded == 0} {
      break
    }
    detailed_placement
  }
  estimate_parasitics -placement
  return [lmap entry $fed { lindex $entry 0 }]
}

# BALANCE OF THE TAPS AND PARTITION PINS
# The latest register behind each tap, and each partition's registers (its pin
# plus its own insertion), are brought to the latest partition by delay
# buffers in front of the tap's buffer or the partition's pin, as many a round
# as the gap holds delay stages. The target stays that of the first round, as
# early as the trunk lets the partitions be; a tap that its own tree leaves
# later stays so rather than pull every other tap along. Balanced on their
# means instead, taps whose gates drive registers along the spine put those
# registers 40 ps past the rest.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [clock_arrival [get_pins $pin] slow]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_groups {}
foreach tap $tap_names {
  lappend balance_groups [list clkbuf_trunk_$tap/A [clock_sinks [dict get $trunk_nets $tap]] 0.0]
}
foreach iterm $port_clocks {
  set name [[$iterm getInst] getName]
  lappend balance_groups [list $name/core_clk [list $name/core_clk] $port_clock_insertion]
}
proc earliest_arrival {pins} {
  set earliest ""
  foreach pin $pins {
    set arrival [clock_arrival [get_pins $pin] slow]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}
# The target is the latest partition's registers, but no later than
# top_clock_target: balanced to u_port_0 at 347 ps, every tap's latest
# register came to 335 to 351 ps on placement estimates, on the limit of
# 350 ps before routing (run 036), and capped at 318 ps the routed top's flops
# came to 259 / 315 / 344 ps (run 035). A tap whose earliest register lies
# more than clock_skew_limit less clock_skew_margin before the latest
# partition's registers is padded further, while its latest stays within
# its aim plus one delay stage: the early registers of spine_3 made the skew
# across the hierarchy 106 ps (run 035). The spine's taps aim
# spine_route_allowance earlier: on the routed top their registers came 27 ps
# later than estimated here, the band's 5 to 10 ps (run 037).
set spine_heads {}
for {set round 0} {$round <= $clock_feed_rounds} {incr round} {
  set means {}
  set earliest {}
  foreach group $balance_groups {
    lassign $group driver pins insertion
    lappend means [expr {[latest_arrival $pins] + $insertion}]
    lappend earliest [expr {$insertion > 0 ? 0 : [earliest_arrival $pins]}]
  }
  if {$round == 0} {
    set port_latest [tcl::mathfunc::max {*}[lmap group $balance_groups mean $means {
      expr {[lindex $group 2] > 0 ? $mean : 0}
    }]]
    set target [expr {min($port_latest, $top_clock_target)}]
    set floor [expr {$port_latest - $clock_skew_limit + $clock_skew_margin}]
    puts [format "balance: partitions' latest registers %.1f ps, target %.1f ps, floor %.1f ps" \
      $port_latest $target $floor]
  }
  puts [format "balance round %d: %s, target %.1f ps" $round \
    [join [lmap group $balance_groups mean $means { format "%s %.1f" [lindex $group 0] $mean }] ", "] $target]
  if {$round == $clock_feed_rounds} {
    break
  }
  set padded 0
  set heads {}
  foreach group $balance_groups mean $means early $earliest {
    lassign $group head pins insertion
    set step [expr {$insertion > 0 ? $port_delay_step : $clock_delay_step}]
    set aim [expr {[string match *trunk_spine* $head] || [lsearch -exact $spine_heads $head] >= 0 \
      ? $target - $spine_route_allowance : $target}]
    set count [expr {max(0, int(($aim - $mean) / $step + 0.3))}]
    if {$insertion == 0 && $early + $count * $step < $floor} {
      set raise [expr {int(ceil(($floor - $early) / $step))}]
      set room [expr {int(floor(($aim + $step - $mean) / $step))}]
      set count [expr {max($count, min($raise, $room))}]
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [own_xy [pin_iterm $head]] buffer_x buffer_y
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $head] \
        -location [list $buffer_x $buffer_y] -buffer_name clkdly_trunk -net_name clknet_trunk_delay
      set head "[[net_driver_inst [[pin_iterm $head] getNet]] getName]/A"
    }
    if {$aim < $target} {
      lappend spine_heads $head
    }
    lappend heads [list $head $pins $insertion]
    incr padded $count
  }
  set balance_groups $heads
  puts "balance round $round: $padded delay buffers"
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Mean arrival of the top's flops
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
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]


# Mean of the unscheduled flops of both levels, the partitions' flops counted
# at their pins plus the mean insertion of their own tree.
set port_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram_macro} {
    set arrival [clock_arrival [get_pins [$inst getName]/core_clk] slow]
    if {$arrival ne ""} {
      lappend port_arrivals [expr {$arrival + $port_clock_insertion}]
    }
  }
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set unscheduled_mean [expr {($top_mean * [llength $top_arrivals] + $port_mean * $port_flops * [llength $port_arrivals]) \
  / ([llength $top_arrivals] + $port_flops * [llength $port_arrivals])}]
set sram_target [expr {$unscheduled_mean + $sram_clock_offset}]
puts [format "unscheduled core flops: top %.1f ps, partitions %.1f ps, mean %.1f ps; SRAM target %.1f ps" \
  $top_mean $port_mean $unscheduled_mean $sram_target]

foreach pin [feed_on_schedule $sram_clocks clk $sram_target $sram_clock_buffer sram] {
  set arrival [clock_arrival [get_pins $pin] slow]
  puts [format "%s at %.1f ps, offset %.1f ps" $pin $arrival [expr {$arrival - $unscheduled_mean}]]
}
foreach iterm $port_clocks {
  set pin "[[$iterm getInst] getName]/core_clk"
  puts [format "%s at %.1f ps" $pin [clock_arrival [get_pins $pin] slow]]
}

# Builds a chain of repeaters from a net along a path of points (um), the
# first at the start and at most span um apart. Returns each repeater's x and
# the net that it drives.
proc build_trunk {source points span prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] ax ay
    lassign [lindex $points $i] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  set count [expr {int(ceil($length / $span)) + 1}]
  set trunk {}
  set feed $source
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$length * $k / ($count - 1)}]
    set walked 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay
      lassign [lindex $points $i] bx by
      set step [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$walked + $step >= $along - 1e-6} {
        set f [expr {$step > 0 ? ($along - $walked) / $step : 0}]
        set x [expr {$ax + ($bx - $ax) * $f}]
        set y [expr {$ay + ($by - $ay) * $f}]
        break
      }
      set walked [expr {$walked + $step}]
    }
    set net [odb::dbNet_create $block clknet_${prefix}_$k]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] clkbuf_${prefix}_$k]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    lappend trunk [list $x $net]
    set feed $net
  }
  puts [format "%s: %d repeaters over %.0f um" $prefix $count $length]
  return $trunk
}

# Mean arrival in shift over a sample of a functional clock's registers
proc shift_mean {clock} {
  set_mode func
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set_mode shift
  set arrivals {}
  set index 0
  foreach pin $pins {
    if {[incr index] % $::scan_sample == 0} {
      set arrival [clock_arrival $pin shift_slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set_mode func
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set scan_bterm [$block findBTerm scan_clk]
set core_test_input [dict get [concat {*}$test_inputs] core]
lassign [own_xy $core_test_input] core_mux_x core_mux_y
set scan_box [lindex [[lindex [$scan_bterm getBPins] 0] getBoxes] 0]
set scan_x [expr {double([$scan_box xMax]) / $dbu + $scan_trunk_inset}]
set scan_y [expr {double([$scan_box yMin] + [$scan_box yMax]) / 2 / $dbu}]

# Core mux, through a buffer of its own, padded only if the APB flops come later in shift
set south [build_trunk [$scan_bterm getNet] [list [list $scan_x $scan_y] [list $scan_x $scan_south_y] \
  [list $core_mux_x $scan_south_y] [list $core_mux_x $core_mux_y]] $scan_trunk_span scan_south]
$core_test_input connect [lindex $south end 1]
insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins u_core_clock_mux.u_test_nand/A] \
  -location [list $core_mux_x $core_mux_y] -buffer_name clkbuf_core -net_name clknet_core

# Other muxes. A MAC clock mux takes its test clock straight from a node of
# the core trunk's band run that sits beside the node of its partition's core
# pin and is driven from the same node, so that in shift both pins of a
# partition share the path from scan_clk to the band and differ only by the
# mux and the run up the partition. A MAC pin is padded if it comes earlier
# than its core pin less scan_mac_lead, and must come within the partition's
# scan-clock budget of it. The APB clock mux takes a short run from the
# scan_clk pin through a buffer of its own, and its flops' mean is padded to
# the mean of the top's core flops.
set north [build_trunk [$scan_bterm getNet] [list [list $scan_x $scan_y] [list $scan_x $scan_north_y] \
  [list $scan_north_end $scan_north_y]] $scan_trunk_span scan_north]
set feeds [list [list core "[[net_driver_inst [[pin_iterm u_core_clock_mux.u_test_nand/A] getNet]] getName]/A"]]
foreach entry $test_inputs {
  lassign $entry clock iterm
  if {$clock eq "core"} {
    continue
  }
  if {[regexp {^mac(\d+)$} $clock -> index]} {
    lassign [own_xy [[$block findInst u_port_$index] findITerm core_clk]] x y
    $iterm connect [dict get $trunk_nets [nearest_node $mac_feed_nodes $x $y]]
    lappend feeds [list $clock u_${clock}_clock_mux.u_test_nand/A]
  } else {
    lassign [own_xy $iterm] x y
    $iterm connect [lindex $north end 1]
    insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins u_${clock}_clock_mux.u_test_nand/A] \
      -location [list $x $y] -buffer_name clkbuf_$clock -net_name clknet_$clock
    lappend feeds [list $clock "[[net_driver_inst [[pin_iterm u_${clock}_clock_mux.u_test_nand/A] getNet]] getName]/A"]
  }
}
detailed_placement
estimate_parasitics -placement

# Reached and wanted arrival in shift of a fed mux
proc scan_feed_arrivals {clock} {
  if {[regexp {^mac(\d+)$} $clock -> index]} {
    set reached [clock_arrival [get_pins u_port_$index/mac_rx_clk] shift_slow]
    set wanted [expr {[clock_arrival [get_pins u_port_$index/core_clk] shift_slow] - $::scan_mac_lead}]
  } elseif {$clock eq "core"} {
    set reached [shift_mean core_clk]
    set wanted [shift_mean apb_clk]
  } else {
    set reached [shift_mean ${clock}_clk]
    set wanted [shift_mean core_clk]
  }
  return [list $reached $wanted]
}
for {set round 0} {$round < $scan_feed_rounds} {incr round} {
  set padded 0
  set heads {}
  foreach entry $feeds {
    lassign $entry clock head
    lassign [scan_feed_arrivals $clock] reached wanted
    if {$reached < $wanted - $clock_feed_tolerance} {
      set count [expr {max(1, int(($wanted - $reached) / $scan_delay_step))}]
      for {set k 0} {$k < $count} {incr k} {
        lassign [own_xy [pin_iterm $head]] buffer_x buffer_y
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $head] \
          -location [list $buffer_x $buffer_y] -buffer_name clkdly_$clock -net_name clknet_${clock}_delay
        set head "[[net_driver_inst [[pin_iterm $head] getNet]] getName]/A"
      }
      incr padded $count
    }
    lappend heads [list $clock $head]
  }
  set feeds $heads
  puts "scan clock feeds, round $round: $padded delay buffers"
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach entry $feeds {
  set clock [lindex $entry 0]
  lassign [scan_feed_arrivals $clock] reached wanted
  puts [format "shift: %s reached at %.1f ps, wanted %.1f ps" $clock $reached $wanted]
}

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# only exists now that the tree is built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# MAC RESET PADS
# In shift, test_mode takes a partition's MAC reset pin past its synchronizer
# straight into the reset terms of the MAC-side flops. The partition's timing
# view is written in the functional mode, where that reset is asynchronous, so
# it carries no arc from the pin and hold repair here does not see these
# paths. In the flat timing the tester's change at the mean arrival of
# scan_clk reached those flops 14 ps inside their hold time at FF (run 036).
# Each MAC reset pin therefore gets mac_reset_pad in front of it, kept from
# repair. In the functional mode the reset is bounded only by one core period
# from its port, which the pad leaves nearly whole.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_macro} {
    continue
  }
  set pin [$inst findITerm mac_rx_rst_n]
  lassign [own_xy $pin] x y
  insert_buffer -buffer_cell $mac_reset_pad -load_pins [get_pins [$inst getName]/mac_rx_rst_n] \
    -location [list $x $y] -buffer_name mac_reset_pad -net_name mac_reset_padded
  set pad [net_driver_inst [$pin getNet]]
  $pad setDoNotTouch 1
  puts "[$inst getName]/mac_rx_rst_n padded by [$pad getName]"
}
detailed_placement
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
