set stage_input 6_route
set ::clock_tree_built 1
source flow/open_corners.tcl
source tools/layout_hooks.tcl
source flow/ingress_buffer/clock_report.tcl
set block [ord::get_db_block]

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ECO ROUTING OF THE LAST VIOLATIONS
# The nets that detailed routing left in violation lose their wires and are
# routed again, with their neighbours left as they are, up to eco_rounds
# times. With the partition's earlier abstract, three rounds left 24 to 27 of
# the 26 violations at three pins of each partition (run 026).
set eco_timing_rounds 3
# The ECO aims at 30 ps of setup in hand: aiming at 5 ps, it stopped at
# +19.1 ps, and at 30 ps it came to +47.4 ps with the same hold (run 039).
set eco_setup_margin 30
set eco_hold_margin 3
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc violating_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

set report $build_dir/reports/6_route.drc.rpt
set violations [llength [violating_nets $report]]
for {set round 0} {$round < $eco_rounds && $violations > 0} {incr round} {
  set names [violating_nets $report]
  puts "ECO round $round: [llength $names] nets in violation"
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $build_dir/reports/7_finish.drc.$round.rpt
  detailed_route -output_drc $report -verbose 1
  set violations [finish_routing]
}

# SLEWS UNDER CASE ANALYSIS
# The nets behind scan_en and test_mode are constant in both modes, so timing
# gives them no slew, and the repairs before left 24 pins of the scan enable
# and test mode nets over the slew limit at sign-off (run 026). Their slews
# are repaired with the case analysis lifted and the changed nets routed again.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
remove_fillers
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/7_finish.drc.slews.rpt -verbose 1
set violations [finish_routing]
read_modes

# ROUTED PARASITICS
# The clock tree set the taps of the core trunk on placement estimates, and no
# tap is trimmed here on routed arrivals any more: taking the first delay
# buffer off a spine tap and routing its net again made that tap's registers
# 45 to 53 ps later, not 18 ps earlier, the latest 374 ps after the clock pin
# (run 037). The clock tree aims the spine's taps earlier instead.
proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/reports/7_finish.routed.spef
  read_spef $::build_dir/reports/7_finish.routed.spef
}

# SRAM CLOCK BALANCE
# The SRAM clock feeds were set on placement estimates, and after routing 4 of
# the 16 pins came 17 to 46 ps before their scheduled offset (run 028). Each
# pin gets delay buffers in front of its feed buffer, as many as its lead over
# the target holds delay stages, rounded after 2 ps are kept toward the late
# side. This comes ahead of the timing ECO, which then repairs hold at the
# SRAM inputs. A partition's flops count at its pin plus port_clock_insertion;
# on run 028's routed top that put the mean within 1 ps of flat timing's.
read_routed_parasitics
set top_arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    continue
  }
  set arrival [clock_arrival $pin slow]
  if {$arrival ne ""} {
    lappend top_arrivals $arrival
  }
}
set port_arrivals {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_macro} {
    lappend sram_pins [$inst findITerm clk]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend port_arrivals [expr {[clock_arrival [get_pins [$inst getName]/core_clk] slow] + $port_clock_insertion}]
  }
}
set unscheduled_mean [expr {([tcl::mathop::+ {*}$top_arrivals] + $port_flops * [tcl::mathop::+ {*}$port_arrivals]) \
  / ([llength $top_arrivals] + $port_flops * [llength $port_arrivals])}]
set stage_delays {}
foreach inst [$block getInsts] {
  if {[string match clkdly_sram* [$inst getName]]} {
    lappend stage_delays [expr {[clock_arrival [get_pins [$inst getName]/Y] slow] \
      - [clock_arrival [get_pins [$inst getName]/A] slow]}]
  }
}
set stage_delay [expr {[llength $stage_delays] ? [tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays] : 20.0}]
puts [format "unscheduled core flops at %.1f ps, SRAM target %.1f ps, delay stage %.1f ps" \
  $unscheduled_mean [expr {$unscheduled_mean + $sram_clock_offset}] $stage_delay]
set padding {}
foreach iterm $sram_pins {
  set pin "[[$iterm getInst] getName]/clk"
  set lead [expr {$unscheduled_mean + $sram_clock_offset - [clock_arrival [get_pins $pin] slow]}]
  set count [expr {int(floor(($lead - 2.0) / $stage_delay + 0.5))}]
  puts [format "%s: %.1f ps early, %d delay buffers" $pin $lead [expr {max($count, 0)}]]
  if {$count > 0} {
    lappend padding [net_driver [$iterm getNet]] $count
  }
}
if {[llength $padding]} {
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental
  foreach {buffer count} $padding {
    lassign [$buffer getLocation] buffer_x buffer_y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "[$buffer getName]/A"] \
        -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
        -buffer_name clkdly_sram_routed -net_name clknet_sram_routed
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/7_finish.drc.sram.rpt -verbose 1
  set violations [finish_routing]
  read_routed_parasitics
  foreach iterm $sram_pins {
    set pin "[[$iterm getInst] getName]/clk"
    puts [format "%s: offset %.1f ps" $pin [expr {[clock_arrival [get_pins $pin] slow] - $unscheduled_mean}]]
  }
}

# TIMING ECO ON THE ROUTED TOP
# Setup and hold are repaired on extracted parasitics, the changed nets routed
# again and extracted, in rounds that are undone where they lose. The top's
# routed timing came out 40 to 60 ps from its global-route estimate, either
# way (run 026). The clock nets are left alone: the repair moved the clocks of
# the spine's registers 40 to 80 ps later for setup into them, and the latest
# came 426 ps after the clock pin against 350 ps (run 033).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
repair_routed -rounds $eco_timing_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
foreach net $clock_nets {
  $net setDoNotTouch 0
}
set violations [finish_routing]

# SCAN CLOCK BALANCE
# The delay buffers in front of each MAC clock mux's test input were set on
# placement estimates. On the routed top the MAC clock pins came 55 to 80 ps
# after the core clock pins in shift at SS, and flat hold between the two
# domains failed by 55 ps at FF (run 028). Each feed loses the delay buffers
# nearest its trunk, one stage delay at a time, while its pin stays later than
# its target, then the changed nets are routed again. The arrivals are read
# from a written SPEF: the session's own parasitics put the core clock pins
# 300 ps earlier in shift than the SPEF of the same layout.
read_routed_parasitics
set test_nands {}
foreach inst [$block getInsts] {
  if {[regexp {^u_mac(\d+)_clock_mux\.u_test_nand$} [$inst getName] -> index]} {
    lappend test_nands $index $inst
  }
}
set doomed {}
foreach {index inst} $test_nands {
  set chain {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne "" && [string match clkbuf_mac* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {$driver eq "" || ![string match clkdly_mac* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set late [expr {[clock_arrival [get_pins u_port_$index/mac_rx_clk] shift_slow] \
    - [clock_arrival [get_pins u_port_$index/core_clk] shift_slow] + $scan_mac_lead}]
  set count 0
  foreach buffer $chain {
    set name [$buffer getName]
    set stage [expr {[clock_arrival [get_pins $name/Y] shift_slow] - [clock_arrival [get_pins $name/A] shift_slow]}]
    if {$late < $stage / 2} {
      break
    }
    lappend doomed $buffer
    set late [expr {$late - $stage}]
    incr count
  }
  puts [format "u_port_%d: %d of %d delay buffers to go, MAC pin then about %.1f ps from its target" \
    $index $count [llength $chain] $late]
}
if {[llength $doomed]} {
  remove_fillers
  global_route -start_incremental
  foreach buffer $doomed {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $buffer} {
        $load connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/7_finish.drc.scan.rpt -verbose 1
  set violations [finish_routing]
  read_routed_parasitics
}
foreach index {0 1 2 3 4 5 6 7} {
  foreach scene {shift_slow shift_fast} {
    set mac [clock_arrival [get_pins u_port_$index/mac_rx_clk] $scene]
    set core [clock_arrival [get_pins u_port_$index/core_clk] $scene]
    puts [format "%s: u_port_%d MAC clock pin %.1f ps, core clock pin %.1f ps, MAC after core %.1f ps" \
      $scene $index $mac $core [expr {$mac - $core}]]
  }
}

# THRESHOLD VOLTAGE RECOVERY
# Setup repair reaches for SLVT cells, and the top came to 25.1% SLVT against
# the specification's 25% (run 038). A logic cell whose worst setup slack at SS,
# over both modes, is above vt_recovery_slack ps goes back to its LVT twin, at
# most about a fifth slower, which no such path can spend. The twins have the
# same outline and pins, so no wire changes. Cells of the clock network keep
# their flavour: clock gates and tree buffers carry a setup slack of their own
# (gating checks, the APB tree), and taken to LVT they clocked registers later
# and broke hold by 22 ps.
proc clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]] \
      || [regexp {^(clkbuf_|clkdly_|clkload|u_\w+_clock_mux\.)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set recovered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_75t_SL $master] || [string match FILLER* $master] || [$inst isDoNotTouch] \
      || [clock_cell $inst]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string map {_75t_SL _75t_L} $master]]
  if {$twin eq "NULL"} {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst > $vt_recovery_slack} {
    $inst swapMaster $twin
    incr recovered
  }
}
puts "threshold voltage recovery: $recovered cells from SLVT to LVT"

# SLEWS ON ROUTED WIRES
# The timing ECO left two pins over the slew limit at SS on their routed wires:
# an INVxp67 driving 29 um to a buffer that the ECO had placed (run 044). A
# design-rule repair of the whole top here inserted 4,440 buffers and lost
# 131 ps of setup. Only the driver of each net with a pin over its limit is
# sized up, to the next wider cell of its kind and threshold voltage, and the
# changed nets are routed again, up to three times.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc wider_twin {master} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${kind}x\[0-9p\]+f?${flavour}\$" [$candidate getName]] \
          || [$candidate getWidth] <= [$master getWidth]} {
        continue
      }
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}

for {set round 0} {$round < 3} {incr round} {
  read_routed_parasitics
  set pins [slew_violators]
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach pin $pins {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    set driver [net_driver $net]
    if {$driver ne "" && $driver ni $drivers} {
      lappend drivers $driver
    }
  }
  remove_fillers
  global_route -start_incremental
  foreach driver $drivers {
    set twin [wider_twin [$driver getMaster]]
    if {$twin eq ""} {
      error "no wider cell for [$driver getName] ([[$driver getMaster] getName]), over its slew limit"
    }
    puts "slew round $round: [$driver getName] [[$driver getMaster] getName] to [$twin getName]"
    $driver swapMaster $twin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/7_finish.drc.slew_$round.rpt -verbose 1
  set violations [finish_routing]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $build_dir/final.v
report_wire_length -summary > $build_dir/reports/7_finish.wires.rpt

# ROUTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage 7_finish
report_latency 7_finish
report_clock_groups 7_finish

# IR DROP ESTIMATE
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values. The sources are the bumps that the
# sign-off configuration also feeds.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $build_dir/bumps/$net.vsrc \
    -voltage_file $build_dir/reports/7_finish.$net.voltage.csv
}

# The sign-off judges the routing; the count is printed here.
puts "$violations routing violations are left"
set file [open $build_dir/reports/7_finish.violations w]
puts $file $violations
close $file
