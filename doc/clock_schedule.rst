Clock schedule
==============

Scheduled offsets of the core clock, counted from the mean arrival of the
unscheduled core flops of both levels at SS. The schedule itself, with a row
per instance pattern (pattern, offset, path group, reason), is
``doc/clock_schedule.tsv``; the flow reads it and feeds each SRAM clock pin after
the clock tree to reach it, and ``make clock-tree-flat`` judges it (offsets
between -150 and -30 ps, realized within 15 ps after routing).

============ ========== ====================================================
pattern      offset     path group and reason
============ ========== ====================================================
all 16 SRAMs -40 ps     ``sram_read``: the read data leaves the macro late
                        (clock to output at SS) and runs through the read
                        merge chain along the spine to the read data register
                        at edge 5; the macro inputs come from the group
                        registers in the pin channel beside it and have slack
                        to spare
============ ========== ====================================================

No flop is scheduled. Realized offsets on the routed top of run 026 (flat
load of both levels, SS, extracted parasitics); the mean of the 35,402
unscheduled core flops is 395 ps:

=================================================== ========= ========= ======
SRAM                                                scheduled realized  within
=================================================== ========= ========= ======
u_packet_buffer.g_group[0].g_half[0].u_high.u_macro -40 ps    -39 ps    yes
u_packet_buffer.g_group[0].g_half[0].u_low.u_macro  -40 ps    -52 ps    yes
u_packet_buffer.g_group[0].g_half[1].u_high.u_macro -40 ps    -49 ps    yes
u_packet_buffer.g_group[0].g_half[1].u_low.u_macro  -40 ps    -53 ps    yes
u_packet_buffer.g_group[1].g_half[0].u_high.u_macro -40 ps    -36 ps    yes
u_packet_buffer.g_group[1].g_half[0].u_low.u_macro  -40 ps    -33 ps    yes
u_packet_buffer.g_group[1].g_half[1].u_high.u_macro -40 ps    -46 ps    yes
u_packet_buffer.g_group[1].g_half[1].u_low.u_macro  -40 ps    -49 ps    yes
u_packet_buffer.g_group[2].g_half[0].u_high.u_macro -40 ps    -36 ps    yes
u_packet_buffer.g_group[2].g_half[0].u_low.u_macro  -40 ps    -35 ps    yes
u_packet_buffer.g_group[2].g_half[1].u_high.u_macro -40 ps    -65 ps    no
u_packet_buffer.g_group[2].g_half[1].u_low.u_macro  -40 ps    -68 ps    no
u_packet_buffer.g_group[3].g_half[0].u_high.u_macro -40 ps    -42 ps    yes
u_packet_buffer.g_group[3].g_half[0].u_low.u_macro  -40 ps    -41 ps    yes
u_packet_buffer.g_group[3].g_half[1].u_high.u_macro -40 ps    -75 ps    no
u_packet_buffer.g_group[3].g_half[1].u_low.u_macro  -40 ps    -63 ps    no
=================================================== ========= ========= ======

The four macros of the east pairs of groups 2 and 3 (upper depth halves) came
out 23 to 35 ps earlier than scheduled after routing and the timing ECO; the
flow pads each pin to its offset on placement parasitics only.
