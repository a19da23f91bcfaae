026: both levels from RTL to GDS, sign-off of both, own checks on the routed layouts
====================================================================================

Partition
---------

Built by ``make port-gds port-views`` (four threads) on the RTL and flow of
commit 3ff85c2 and signed off by ``signoff run signoff/ingress_port.toml -j 4
--record``: **SIGNOFF PASS**, the figures recorded in ``runs/signoff.csv``. The
layout is byte for byte the one of the run before it; only the abstract changed
after it (below), which the partition's sign-off does not read.

================================== ============================================
figure                             value
================================== ============================================
setup, SS, func                    +33.8 ps
hold, FF                           +8.2 ps
IR drop, VDD / VSS                 0.40% / 0.44% (limit 0.5%)
core clock, port skew              7.2 ps at SS
cell area, die                     2,285.9 um2 of 3,965.8 um2
wire length                        75,889 um
power, workload, TT                16.8 mW
mutants, all / control             93.3% / 90% (28 of 30, 18 of 20)
coverage, lines / branches         99.2% / 98.9%
================================== ============================================

Changes from run 017 that moved these figures: the south-edge outputs carry a
25 fF load (run 024), and global-route repair lifts the case analysis on
``scan_en`` and ``test_mode`` so that their nets' slews are repaired (a
repeater on the scan enable reached 0.52 ns against 0.32 ns at sign-off, in a
run before this one).

The abstract
------------

Run 025's abstract blocked M1 to M6 over the die and 23 nm beyond it, over the
south-edge pins. ``write_abstract_lef -bloat_factor 1 -edge_detail 0.5`` keeps
the shapes within 0.5 um of the boundary as drawn; with every layer kept so,
the top's router laid M6 inside each partition beside the end of one of its M6
wires (6 violations a partition, three ECO rounds did not clear them). The
abstract now keeps the edge on M5 alone, the signal pins' layer, and blocks
M1 to M4 and M6 over the whole die.

Top
---

Floorplan of commit 7edf935 (band of 22 um under the partitions, gap west of
the keep-out closed), lane chains of at most five segments (commit 12fe5ad),
eight threads.

============================================ ============================================
stage                                        figure
============================================ ============================================
placement (4_detail_place)                   setup +51.7 ps (ideal clocks)
global route on the placed top (probe)       0.5% of the die over capacity, worst 112%
clock tree (5_cts, placement parasitics)     setup +68.5 ps, hold +5.0 ps, 40 ps margin
global route, after hold repair              0.6% over, setup -139.6 ps, hold +6.9 ps
detailed route                               26 violations after 4 rounds
routed, extracted (before the ECO)           setup -42.2 ps, hold -14.5 ps
timing ECO (repair_routed_timing, 3 rounds)  round 2 kept: setup +9.0 ps, hold +4.6 ps;
                                             round 3 undone; 24 violations left
IR estimate of the flow, VDD / VSS           1.74% / 1.65% (top share 1.5%)
============================================ ============================================

A route before this one, with the abstract keeping the edge on every layer
(lane chains of five segments, same floorplan), came out routed and extracted
at setup +17.8 ps and hold +5.6 ps without a timing ECO, with 48 violations at
the partition pins; commit 3ff85c2 quotes those figures.

The repair of setup on global routes was left out: with ``-few_cells`` it took
16 minutes and left the worst slack where it was (-162.4 ps). The routed and
extracted timing came out some 100 ps better than the global-route estimate.
The 24 violations left lie at three pins of each partition, where the
partition's M5 shapes at the boundary lie closer than the spacing rules to the
pin (metal spacing against ``inst:u_port_N``), and two at a calendar register.

The finishing stage with its timing ECO was run by its script on this route
in a build folder of its own (the stage came after the route had been made),
and its GDS by the flow's GDS command.

Top sign-off
------------

``signoff run signoff/ingress_buffer.toml -D build=<the ECO's folder> -j 6``, on
the routed, ECO'd top with the partition of this run, 2 h 33 min:
**SIGNOFF FAIL**, 24 checks passed.

.. code-block:: text

   PASS  lock, size, structure, design, bench (25), equiv, coverage, rtl,
         gatesim (24), mutants, grid, lvs (7), placement, parasitics,
         slack (36 of 36), corners, macros, crossings (9), exceptions,
         clocks (13), constrained, sdc (32), power (13), goals (4)
   N/A   frozen, rebuilt, antenna, faults
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 24 pins over; worst u_core_clock_mux.u_mode_inv/A
         0.4166 ns (at most 0.32), u_write_lanes.g_lane[1].data_q[148]$_DFF_P_/SE
         0.4125 ns (at most 0.32)
   FAIL  drc          3 of 5 items passed
         fail rule/M6.S.1: 12 of 'Min. vertical spacing between M6 : 32nm' at
         (273.34, 160.17) ... and 9 more
         fail rule/V5.S.1-2-3: 14 of 'Min. spacing between V5 : 33nm' at
         (275.22, 160.17) ... and 11 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.1723 % (at most 1.5), 15.2 mV at u_port_3 (210.024, 192.847)
         fail drop/VSS: 2.9907 % (at most 1.5), 20.9 mV at u_port_0 (30.024, 192.983)
   FAIL  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M5: 1024 ... _09384_ and inst:u_port_4 at
         263.952 160.194 um ... and 1021 more
         fail rules/Short/M6: 24 ... _09394_ and inst:u_port_4 at 275.208
         160.144 um ... and 21 more
   FAIL  levels       0 of 1 items passed
         fail ingress_port: build/signoff/ingress_port/report.json says PASS, but
         changed since: rtl/top_write_lanes.sv
   ERROR record       runs/signoff.csv has no row for ingress_buffer

   figures: synth_cells=38668 die_area_um2=1.152e+05 cell_area_um2=11015
   wire_length_um=1.8236e+06 power_mw=257 setup_slack_ns=0.010764
   hold_slack_ns=0.003474 timed_endpoints=46374 exceptions=22

The slew misses lie on the scan enable and test mode nets, which timing holds
constant in both modes; the repairs of the flow did not see them. The DRC
markers and the routing rule markers lie at the partitions' south-edge pins:
the router counted 24 violations there, the sign-off's rule check also counts
1,024 end-of-line keep-out markers on M5 against the M5 shapes that the
abstract keeps within 0.5 um of the partition's boundary. The IR drop is worst
inside the partitions' footprint. The partition's report predated a change of
its bench files (``rtl/top_write_lanes.sv``), so ``levels`` could not take it;
the partition's sign-off was run again after this run, on the same layout and
the current RTL: SIGNOFF PASS, 28 checks passed, the recorded figures matched. Power at TT for the
workload is 257 mW (the SRAMs at 3.5 mW each by the limits, an estimate).

Own checks on the routed layouts
--------------------------------

``make checks-routed`` on the same build:

================== ===========================================================================
check              result
================== ===========================================================================
reset-xcheck       PASS: control outputs known in 400 of 400 core cycles after reset
scan-shift-routed  PASS: 6 of 6 chains in the partition (312, 654 x 4, 650 flops), 60 of 60 at
                   the top, each shifting in exactly its traced length
slvt-share         PASS: 6.9% of the partition's cells, 15.5% of the top's (limit 25%)
hold-area          PASS: 2.14% of the partition's cell area (802 buffers), 3.88% of the top's
                   (5,592 buffers), limits 8% and 10%
clock-tree-routed  partition PASS (core 148/155/165 ps, skew 17 ps; MAC 102/105/109 ps, 7 ps);
                   top FAIL: flops 382/406/434 ps, macro pins 240/314/362 ps, limit 350 ps
flat-timing        func setup SS +4.9 ps, func hold FF +4.6 ps, shift setup SS met; shift
                   hold FF -121.8 ps (FAIL), from ``mac0_rx_rst_n`` to the MAC reset
                   synchronizer and on core-to-MAC D pins inside the partitions
clock-tree-flat    FAIL: top flops 382/406/434 ps and SRAM pins 320/346/362 ps against
                   350 ps; partition flops 376/391/411 ps (limit 600), skew 58 ps over
                   35,402 unscheduled flops (limit 100), MAC clocks 151 to 161 ps with 7 ps
                   of skew; 12 of 16 SRAM offsets within 15 ps of -40 ps, four at -63 to
                   -75 ps
floorplan-routed   PASS on both routed layouts (after two fixes to the reader of the routed
                   DEF, below)
================== ===========================================================================

Flat timing read 208,247 cells (the top and eight copies of the partition).
In shift mode scan_clk reaches the MAC clock muxes about 140 ps after the core
clock mux, through repeaters that repair put on the scan clock's path as data
in functional mode; inside the partitions the core-to-MAC paths on D pins then
miss hold at FF. The scan chains (SI pins) meet hold.

The floorplan check first failed on the routed DEFs: it took the line that ends
the non-default rules for part of the next statement and read no components,
and it counted filler cells into utilization. Both are mended; the check still
fails on its bad input.
