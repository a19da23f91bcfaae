028: both levels: pin strips, top mesh, scan clock trunks
=========================================================

Whole flow of both levels from the frozen RTL (commit ``12fe5ad``) on the flow of
commit ``ca5d791``, eight threads for the top, then the sign-off command on each
level and the project's own checks on the routed layouts.

Partition pin strips
--------------------

Run 026's top had 1,024 end-of-line and 24 short markers in the sign-off's rule
check and 26 DRC errors, all at the partitions' south-edge pins. The abstract
was written with every shape near the boundary bloated by a pitch, so each pin
lay under an obstruction that merged it with its neighbours and its own wire,
and the partition's own M4 and M6 jogs sat within the spacing rules of the
top's wires. The partition now keeps M4 and M6 out of a 0.5 um strip along its
north and south edges, so its pins are reached on M5 alone, and the abstract is
written unbloated and rewritten by ``scripts/abstract_pins.py``: M5 is blocked
but for the strips, where a shape on a pin's track joins that pin.

=============================== ================ ================
figure                          run 026          run 028
=============================== ================ ================
partition setup, SS (sign-off)  +33.8 ps         +42.3 ps
partition hold, FF (sign-off)   +8.2 ps          +7.3 ps
partition IR, VDD / VSS         0.44%            0.41% / 0.44%
top detailed route violations   24               0
=============================== ================ ================

Top mesh and bumps
------------------

The sign-off's drop in run 026 came from two places. A bump fed one 1.6 um M9
strap of its net, which carried up to 7.9 mA next to the bump
(``ir/VSS.current.csv``), and each partition's current entered its M6 pins at
the partition's centre in the analysis and ran along the 0.288 um pins to
stacks up to 9 um away. M9 straps are now 1.8 um wide, one of each net every
6 um, placed so that each partition's centre lies midway between a VDD and a
VSS strap; M8 straps are 1.8 um wide at the old 12 um pitch, so the stacks
through the top's signal layers are as many as before. Both bump arrays are
centred on the die, and each bump feeds every strap of its net under its
16 um pad at points 2 um apart.

================================= ================ ================
figure                            run 026          run 028
================================= ================ ================
flow's estimate, VDD / VSS        1.74% / 1.65%    1.16% / 1.41%
sign-off, VDD / VSS               2.17% / 2.99%    see below
================================= ================ ================

The flow's estimate gives each partition only its Liberty leakage, not its own
run's power, so it reads low.

Scan clock
----------

In run 026 the builder took scan_clk from the west edge to the core clock mux
through weak repair buffers (about 450 ps at SS) and balanced the MAC clock
muxes against the top's flops, with chains of up to twenty buffers. The
partitions' MAC flops were clocked about 140 ps after their core flops in
shift, and flat hold failed by 121.8 ps. All clock muxes' test inputs now come
off scan_clk before the tree. After it, a trunk of seven repeaters along the
west and south edges feeds the core mux, and one along the north edge feeds
the MAC and APB muxes, each through a buffer and delay buffers up to its target
in shift (a partition's MAC pin 10 ps before its core pin, the APB flops at the
mean of the top's core flops).

The targets were met on placement parasitics (within 9 ps), but on the routed
top the MAC pins came 55 to 80 ps after the core pins at SS. The session's own
parasitics put the core clock pins 300 ps earlier in shift than a written SPEF
of the same layout, so the finishing stage now reads the arrivals from a SPEF
and removes the delay buffers nearest the trunk until each MAC pin is on
target: 3 to 5 of 24 to 38 per feed, after which the MAC pins land 0 to 10 ps
before the core pins at SS, and 2 to 20 ps before them at FF.

Flat timing, shift, hold at FF (the check lists the ten worst endpoints):

============================================= ==================== ====================
path                                          run 026              run 028
============================================= ==================== ====================
MAC reset port to its synchronizer            -121.8 ps            not among the ten
core domain to MAC-side synchronizers         -99.1 ps             not among the ten
MAC domain to core-side synchronizers         not among the ten    -33.4 ps
============================================= ==================== ====================

With the pins balanced at SS, the MAC pins come up to 20 ps early at FF, and
the ten worst endpoints are all paths from the MAC domain into the core side's
synchronizers in u_port_0, u_port_1 and u_port_3, at -25.1 to -33.4 ps; the
slack of the paths the other way was not read, beyond lying above -25.1 ps. Before the trim, with the MAC pins 25 to
36 ps late at FF, the paths the other way missed by up to 55 ps. No skew
between the two pins meets both directions: the partition times shift with
both clock ports on one ideal edge and keeps about 7 ps of hold on those
paths. The partition's shift constraints need an allowance for the skew that
the top puts between its two clock pins, and its hold repair a margin on the
paths between its domains; that was not made in this session.

Top results
-----------

Flow, routed and finished: no routing violation, setup +5.6 ps and hold +3.3 ps
at the flow's corners. Own checks (``make checks-routed``):

================================== ========================= =========================
check                              run 026                   run 028
================================== ========================= =========================
top flops, core-clock insertion    382 / 406 / 434 ps        349 / 371 / 392 ps
SRAM clock pins                    320 to 362 ps             276 to 326 ps
partition flops                    376 / 391 / 411 ps        347 / 359 / 374 ps
skew over both levels              58 ps                     45 ps
SRAM offsets within 15 ps          12 of 16                  12 of 16 (-57 to -86 ps)
SLVT share, top                    15.5%                     16.6%
hold-buffer area, top              3.88%                     3.51%
scan shift, routed                 6 / 60 chains             6 / 60 chains
flat timing, func                  +4.9 / +4.6 ps            +6.1 / +3.3 ps
================================== ========================= =========================

The SRAM feeds were also set on placement parasitics; the four that miss come
17 to 46 ps earlier than scheduled after routing. The trim of the finishing
stage would serve them too, adding delay buffers instead of removing them; it
was not written in this session.

A partial sign-off run (electrical, slack, power) on the same layout before
the scan-clock trim passed slack (36 of 36 items) and every slew, capacitance
and load item: the four data pins of run 027 are within the limits.

Sign-off
--------

``signoff run signoff/ingress_port.toml`` (partition): SIGNOFF PASS, 28 checks,
setup +42.3 ps, hold +7.3 ps, IR 0.41% / 0.44%, mutants 28 of 30 and 18 of 20.

``signoff run signoff/ingress_buffer.toml -D build=build -j 6 --record`` (top,
about two and a half hours; the routing items read 0 of 88,340 signal nets
open, 0 violations and 0 shorts):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           1 of 3 items passed
         fail pending/drop/VDD: nothing fails under the pending row
         ingress_buffer:ir:drop/VDD: remove the row
         fail drop/VSS: 1.9551 % (at most 1.5), 13.7 mV at u_port_7
         (450.024, 192.983)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ingress_buffer (not signed off): 28 passed; failed: ir

=============================== ================ ================
figure                          run 026          run 028
=============================== ================ ================
checks passed                   24               28
setup, worst item               +9.0 ps          +16.9 ps
hold, worst item                +4.6 ps          +3.3 ps
IR drop, VDD / VSS              2.17% / 2.99%    1.13% / 1.96%
routing rule markers            1,048            0
DRC markers                     26               0
pins over the slew limit        24               0
power, workload, TT             257 mW           256 mW
=============================== ================ ================

The VDD row of ``signoff/pending`` was written before the drop was known and
turned the verdict from OPEN to FAIL; it has been removed since, and the VSS
row carries the new figure. The run was not repeated with the corrected list.
The VSS drop is worst at the east partition, where the sign-off's analysis
puts the partition's current into its M6 pins at its centre.
