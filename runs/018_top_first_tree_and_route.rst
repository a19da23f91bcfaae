018: ingress_buffer: first clock tree, global route overflows
=============================================================

Stage reached: clock tree and hold repair, then global route, which stopped on
overflow (GRT-0116). Placement on the partition's routed views (LEF and SS
Liberty of ``CLASSES`` = 4), in a build folder of its own.

Placement (4_detail_place): setup WNS +70 ps, TNS 0, design area 63,826 um2
(56%). Floorplan to detailed placement, wall 2 min 58 s.

Clock tree stage (5_cts, wall 2 min 49 s): clock muxes moved beside their pins,
SRAM clock pins taken off before the tree and hung on the nearest ungated
core-clock leaf after it, two modes at two corners with the partition's fast
view at FF.

================================ ==========================================
figure                           value
================================ ==========================================
setup WNS / TNS, SS (func)       +42.0 ps / 0
hold WNS, FF (both modes)        +6.4 ps
placed cells                     98,349 (18,694 taps, 24 macros, 45,524
                                 repair buffers, 589 clock buffers)
standard-cell area               10,356 um2, design area 64,749 um2 (57%)
hold buffers                     4,518, 372.9 um2, 3.60% of cell area
core_clk, top flops (SS, late)   429 / 450 / 472 ps (min / mean / max)
core_clk, SRAM clock pins        440 / 451 / 466 ps
core_clk, partition pins         267 / 281 / 295 ps, so partition flops at
                                 about 281 + 145 = 426 ps
core_clk, tree (CTS-0901)        9,282 sinks, depth 8 to 15, 36.9 ps skew
mac clocks, partition pins       64 ps (88 ps at u_port_7), 98 ps inside
apb_clk, top flops               245 / 248 / 250 ps
================================ ==========================================

Skew across the hierarchy is within the 100 ps limit, but the insertion at
the top flops and SRAMs is about 450 ps, over the 350 ps limit and far from
the 280 ps aim. The tree is balanced to the partitions' flops through their
views' clock-tree path (about 145 ps), but its own depth is the cause: the
upper levels branch two or three ways, so the latest flop passes ten buffers
of 35 to 60 ps after the 56 ps of port buffer and clock mux. Without the
partitions on the tree the top flops still came out at 375 to 421 ps, and
SLVT buffers, buffer spacing of 100 um, leaves of 64 and a looser slew
(80 ps) moved the mean by -36 to +60 ps.

Global route (6_route): 16% of the die over capacity, up to 940% at
(303, 153), in the 18 um band between the SRAM field and the partition row:

.. code-block:: text

   [WARNING GRT-9012] 16% of the die asks for more than detailed routing can
   fill, up to 940% near (303.2, 152.8) um. With 105317 tracks over 115% ...
   [WARNING GRT-1285] 3378 nets must cross the edge of the area from (236.6,
   137.4) to (283.9, 207.5) um, but at these settings the router counts 2596
   tracks across it ... u_port_3, u_port_4.

The band y 140 to 160 holds 15,139 cells, of them 9,433 rebuffer, 2,703
load_slew and 740 max_length repeaters, and 70% of each partition's 535 to
544 connections end there. Over the keep-out (x 240 to 340) the band holds
about 5,000 repeaters of the nets that P4 and P5 send to the spine, which can
only cross the keep-out on M7. The north band (y above 220) holds 8,081
cells, 2,569 of them hold buffers on MAC inputs and 512 write-lane and
packet-buffer cells whose wires cross the partitions on M7.

Not run: detailed route, GDS, sign-off.

Run 01b, the same placement with the clock-tree settings kept from record 019
(SLVT tree buffers, leaves of up to 64 within 100 um), clock tree to global
route in 4 min 24 s:

================================ ========================= ====================
figure                           run 018                    run 018b
================================ ========================= ====================
setup WNS / TNS, func, SS        +42.0 ps / 0              +11.1 ps / 0
hold WNS, FF, func / shift       +6.4 ps                   +6.1 / +6.3 ps
hold buffers                     4,518, 3.60%              5,122, 4.21%
clock buffers                    589                       508
placed cells                     98,349                    98,838
core_clk, top flops              429 / 450 / 472 ps        387 / 409 / 454 ps
core_clk, SRAM clock pins        440 / 451 / 466 ps        411 / 430 / 464 ps
core_clk, partition pins         267 / 281 / 295 ps        237 / 246 / 262 ps
partition flops (pin + 145 ps)   412 to 440 ps             382 to 407 ps
global route                     16% over, worst 940%      16% over, worst 701%
================================ ========================= ====================

The SRAM clock pins come about 20 ps after the top flops' mean, not before
it: the buffer at each macro is fed from the parent of a leaf that lies up to
49 um away. One slew miss is left after the tree,
``u_packet_buffer.g_group[2].u_data_gate.u_icg/ENA`` at 371 ps against 320.

Run 01c feeds each SRAM's clock buffer one level further up (from the net
into the leaf's parent, as the partition does), clock tree in 2 min 19 s:

================================ ====================
figure                           run 018c
================================ ====================
setup WNS / TNS, func, SS        +41.3 ps / 0
hold WNS, FF, func / shift       +6.1 / +5.5 ps
hold buffers                     4,848, 414.0 um2, 4.01%
placed cells                     98,604
core_clk, top flops              386 / 412 / 453 ps
core_clk, SRAM clock pins        380 / 401 / 426 ps (11 ps before the flops)
core_clk, partition pins         237 / 246 / 262 ps
================================ ====================
