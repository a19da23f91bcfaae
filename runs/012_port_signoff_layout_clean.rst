012: ingress_port: third sign-off, layout checks all pass
=========================================================

Stage reached: GDS and views, then ``signoff run signoff/ingress_port.toml -j 4
--record`` (24 min 8 s) on the layout with the macro straps and the two-mode hold
repair. ``CLASSES`` = 4, die 54 x 66.15 um.

Verdict SIGNOFF FAIL, 25 checks passed, and failed: gatesim and mutants. Every
check of the layout, its timing, power and decks passed (placement, grid, macros,
routing, drc, lvs, ir, power, slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics, equiv, rtl), and so did bench, coverage,
structure and crossings.

.. code-block:: text

   FAIL  gatesim  fail synth/test=workload: fails from seed2, seed3, ones: %Error: top_slot_arbiter.sv:175:
                  Assertion failed in ingress_tb.dut.u_slot_arbiter.group_check: read without exactly one group
                  (all 24 items, synthesized and final netlists alike, at time 0)
   FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Neither comes from the layout. gatesim fails identically on the synthesized
netlist, at the first clock edge, in a top-level assertion, and only in the runs
that start from random or all-ones state. The assertion is disabled only while
the top's reset is low, and a random start can show it high before any reset.
The mutants check ran for the first time (the bench had not built before) and
lists 11 survivors in the counters, registers, class queues, assembler, FIFO
read side and clock-gate wrapper. Both go to the RTL and bench.

================================== ============================================
figure                             value
================================== ============================================
setup WNS, func, SS                +50.2 ps, TNS 0
hold WNS, func, FF                 +5.5 ps (scan_in[0] port), TNS 0
setup WNS, shift, SS               +2,611 ps, TNS 0
hold WNS, shift, FF                +8.2 ps, TNS 0
core_clk insertion, SS             142 / 149 / 163 ps min/mean/max (project
                                   script), mean 135 ps (sign-off)
core_clk skew, SS                  21 ps over 2,952 flops (project script)
mac_rx_clk insertion, SS           126 / 131 / 136 ps, mean 121 ps (sign-off)
mac_rx_clk skew, SS                10 ps over 312 flops (project script)
macro clock pins, SS               core 138 to 140 ps, MAC 115 to 118 ps
port skew, core / MAC (SS)         11.7 / 5.0 ps
clock slew at registers (TT)       24.8 ps
GR overflow                        0 (349 tracks in the first routes)
router violations, drc             0, 0 (17,280 stock markers not judged)
placed cells                       13,898
cell area / macro area             2,033 / 306 um2
utilization                        66.1%
hold buffers                       575, 34.1 um2, 1.68% of cell area
SLVT share                         6.8% (project script)
IR drop VDD / VSS                  0.38% / 0.42% (limit 0.5%)
power                              16.7 mW (14.5 mW of it the three macros)
floorplan to views, wall           about 80 s
================================== ============================================

Not checked here: flat timing with the top, scan shift through the chains and
the four-state reset check (project scripts), and the top's own sign-off with
these views.
