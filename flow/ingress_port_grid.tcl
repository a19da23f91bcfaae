add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps up on M5 and M6, and the pins that the top joins on M6.
define_pdn_grid -name cells -pins M6
add_pdn_stripe -grid cells -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.08
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}

# FIFO MACROS
# Their supply pins run across them on M4. With only the cell grid's straps, one
# strap of each net crosses a macro and the drop at the macro was 1.2%, so each
# macro gets M5 straps of its own, close enough that no point of an M4 pin lies
# more than about half a micron from a via.
define_pdn_grid -name fifo_macros -macro -cells $fifo_macro -halo "$macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo"
add_pdn_stripe -grid fifo_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.54
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}

pdngen
