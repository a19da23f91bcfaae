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

No flop is scheduled. Realized offsets on the routed top of run 052 (flat load of
both levels, SS, extracted parasitics); the mean of the 35,410 unscheduled core
flops is 331 ps:

=================================================== ========= ========= ======
SRAM                                                scheduled realized  within
=================================================== ========= ========= ======
u_packet_buffer.g_group[0].g_half[0].u_high.u_macro -40 ps    -35 ps    yes
u_packet_buffer.g_group[0].g_half[0].u_low.u_macro  -40 ps    -34 ps    yes
u_packet_buffer.g_group[0].g_half[1].u_high.u_macro -40 ps    -45 ps    yes
u_packet_buffer.g_group[0].g_half[1].u_low.u_macro  -40 ps    -47 ps    yes
u_packet_buffer.g_group[1].g_half[0].u_high.u_macro -40 ps    -33 ps    yes
u_packet_buffer.g_group[1].g_half[0].u_low.u_macro  -40 ps    -33 ps    yes
u_packet_buffer.g_group[1].g_half[1].u_high.u_macro -40 ps    -48 ps    yes
u_packet_buffer.g_group[1].g_half[1].u_low.u_macro  -40 ps    -33 ps    yes
u_packet_buffer.g_group[2].g_half[0].u_high.u_macro -40 ps    -39 ps    yes
u_packet_buffer.g_group[2].g_half[0].u_low.u_macro  -40 ps    -39 ps    yes
u_packet_buffer.g_group[2].g_half[1].u_high.u_macro -40 ps    -44 ps    yes
u_packet_buffer.g_group[2].g_half[1].u_low.u_macro  -40 ps    -43 ps    yes
u_packet_buffer.g_group[3].g_half[0].u_high.u_macro -40 ps    -33 ps    yes
u_packet_buffer.g_group[3].g_half[0].u_low.u_macro  -40 ps    -33 ps    yes
u_packet_buffer.g_group[3].g_half[1].u_high.u_macro -40 ps    -41 ps    yes
u_packet_buffer.g_group[3].g_half[1].u_low.u_macro  -40 ps    -43 ps    yes
=================================================== ========= ========= ======

The schedule was derived again from run 040's tree, whose unscheduled mean is
339 ps (345 ps in run 034, 362 ps in run 030). Its reason still holds on that
layout: the worst read data register at the end of the SRAM read path has
+51.9 ps of setup at SS (``u_packet_buffer.read_data[44]``), and the worst SRAM
input has +22.0 ps of hold at FF (``ce_in`` of
``u_packet_buffer.g_group[2].g_half[0].u_high.u_macro``), against +47.4 ps and
+8.8 ps for the whole flat load.

The flow feeds each pin on placement parasitics after the clock tree. Routing
moved four pins 17 to 46 ps earlier than scheduled in run 028, so the finishing
stage now reads the arrivals from a written SPEF before its timing ECO and puts
delay buffers in front of the feed of each early pin, one for each delay
stage (17.6 ps at SS) of its lead less 2 ps, rounded. In run 030 it padded
eight pins with one or two buffers each, and every pin landed within 11 ps of
its schedule. In run 052 every pin lands within 8 ps of it.

Hold buffers
------------

Hold repair at FF (and in shift) is the only user of the kit's hold-buffer
cells. Their area as a share of each level's standard-cell area, on the routed
layouts of run 052, counted by ``make hold-area``:

================== ============ ============ ====== ======
level              hold buffers area         share  limit
================== ============ ============ ====== ======
``ingress_port``   908          59.33 um2    2.60%  8%
``ingress_buffer`` 2,777        214.57 um2   2.11%  10%
================== ============ ============ ====== ======
