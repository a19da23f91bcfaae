# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeregfile_32x46.lef]

# SLOW CORNER
# LVT comes first, so that its ps and fF units hold. The macro view, in ns, goes last.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_32x46.lib]

# CELLS KEPT OUT
# Every flop must have a muxed scan twin for the swap after the floorplan, so the
# Q-output and set/reset flops and the latches are barred everywhere.
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Scan flops come only from the swap, so synthesis leaves them out too.
set synth_dont_use [concat $dont_use {SDFH* SDFL*}]

# The hold buffers are slow, weak repeaters, and buffer_ports and the repairs
# pick them as the smallest buffer. Placement and setup repair leave them out,
# so that only hold repair behind the clock tree uses them.
set hold_buffers {HB*xp67_ASAP7_75t_*}

# ROWS AND TAPS
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.270
