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

No flop is scheduled. Realized offsets on the routed top of run 028 (flat
load of both levels, SS, extracted parasitics); the mean of the 35,402
unscheduled core flops is 362 ps:

=================================================== ========= ========= ======
SRAM                                                scheduled realized  within
=================================================== ========= ========= ======
u_packet_buffer.g_group[0].g_half[0].u_high.u_macro -40 ps    -41 ps    yes
u_packet_buffer.g_group[0].g_half[0].u_low.u_macro  -40 ps    -55 ps    yes
u_packet_buffer.g_group[0].g_half[1].u_high.u_macro -40 ps    -54 ps    yes
u_packet_buffer.g_group[0].g_half[1].u_low.u_macro  -40 ps    -57 ps    no
u_packet_buffer.g_group[1].g_half[0].u_high.u_macro -40 ps    -39 ps    yes
u_packet_buffer.g_group[1].g_half[0].u_low.u_macro  -40 ps    -41 ps    yes
u_packet_buffer.g_group[1].g_half[1].u_high.u_macro -40 ps    -46 ps    yes
u_packet_buffer.g_group[1].g_half[1].u_low.u_macro  -40 ps    -36 ps    yes
u_packet_buffer.g_group[2].g_half[0].u_high.u_macro -40 ps    -40 ps    yes
u_packet_buffer.g_group[2].g_half[0].u_low.u_macro  -40 ps    -44 ps    yes
u_packet_buffer.g_group[2].g_half[1].u_high.u_macro -40 ps    -74 ps    no
u_packet_buffer.g_group[2].g_half[1].u_low.u_macro  -40 ps    -53 ps    yes
u_packet_buffer.g_group[3].g_half[0].u_high.u_macro -40 ps    -53 ps    yes
u_packet_buffer.g_group[3].g_half[0].u_low.u_macro  -40 ps    -52 ps    yes
u_packet_buffer.g_group[3].g_half[1].u_high.u_macro -40 ps    -86 ps    no
u_packet_buffer.g_group[3].g_half[1].u_low.u_macro  -40 ps    -74 ps    no
=================================================== ========= ========= ======

Four macros came out 17 to 46 ps earlier than scheduled after routing and the
timing ECO, one of group 0 and three of the pairs of groups 2 and 3 east of the
keep-out. The flow pads each pin to its offset on placement parasitics only.
