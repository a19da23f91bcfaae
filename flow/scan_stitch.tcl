# SCAN STITCHING
# Each clock domain's flops are walked in bands 5.4 um high, west to east and
# back, and the walk is cut into that domain's chains of equal length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {20 * $row_height * $dbu}]

# Follows a clock net up through buffers and clock gates to its input port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# A flop whose data comes from a register or a port through buffers and inverters
# alone may be a synchronizer's first stage, which must not drive a scan output.
proc may_end_chain {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return 0
    }
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend domains $port [list $band $along $inst]
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {port chains} $scan_chains {
  set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $port]]] {lindex $entry 2}]
  set per_chain [expr {int(ceil(double([llength $walk]) / [llength $chains]))}]
  if {$per_chain > $scan_max_flops} {
    error "$port chains would hold $per_chain flops, over $scan_max_flops"
  }
  foreach chain $chains {
    set flops [lrange $walk 0 [expr {$per_chain - 1}]]
    set walk [lrange $walk $per_chain end]
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && ![may_end_chain [lindex $flops $last]]} {
      incr last -1
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    puts "scan chain $chain: [llength $flops] flops on $port, ends at [[lindex $flops end] getName]"

    # Remove the tie and the port buffer that held the scan output low.
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      set input [$driver findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      set tied $next
    }
  }
}
