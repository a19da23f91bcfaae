# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP CELL AREAS AND MESH
# Rails and M5 straps stop at the keep-out, whose routing blockage the grid
# honours; M8 and M9 pass over it. M6 and M7 stay free for the top's wires.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch 12.0 -offset 2.0

# M9 straps are kept a wide-metal spacing apart at half the M8 pitch, so that
# a bump pad covers two or three straps of its net. A partition's drop is set
# by how far its M6 pins carry current to the nearest stack, so each
# partition's centre lies midway between a VDD and a VSS strap; the partition
# pitch is a whole number of strap pitches.
set port [$block findInst u_port_0]
set port_box [$port getBBox]
set port_centre [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m9_offset [expr {fmod($port_centre - $m9_strap_pitch / 4.0 - $core_left + 10 * $m9_strap_pitch, $m9_strap_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_offset \
  -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Cut pitches keep the stacked V6 cuts and the M8 to M9 cuts apart by the
# deck's spacing, which the generator's default arrays break. Four rows of
# cuts at most keep the M6 and M7 landings of a stack under the deck's
# largest width (0.64 um), which a stack as tall as an M8 strap breaks.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4 -max_columns 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M6 straps, reached from the M9 straps by via stacks.
# The wide power vias of V6 stand 34 nm apart, under the deck's 45, so only
# square cuts are used, and no more columns than keep M7 under 0.64 um.
define_pdn_grid -name partition -macro -cells ingress_port -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4 \
  -dont_use_vias {.*widePWR.*}

# PACKET BUFFER MACROS
# M5 straps over each macro cross its M4 supply pins and the M8 mesh.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1.08 0 1.08 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows 4 -max_columns 4

pdngen
