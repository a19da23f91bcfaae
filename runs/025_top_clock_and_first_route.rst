025: ingress_buffer: clock tree experiments, SRAM schedule, first detailed route
================================================================================

On the layout kept in run 024 (lane segments across the middle of the spine),
five classes, the partition's routed views.

Clock tree: what sets the insertion
-----------------------------------

Each experiment is the clock-tree stage alone on the same placed database,
arrivals at SS with the late derate, from the stage's clock report.

================================================== ===================== ================ ===============
tree                                               top flops             SRAM clock pins  partition pins
                                                   min / mean / max, ps  min / max, ps    min / max, ps
================================================== ===================== ================ ===============
builder, settings of run 019                       388 / 408 / 461       356 / 443        246 / 257
builder, clock gates 32 bits wide (RTL, run 024)   397 / 412 / 449       362 / 415        258 / 263
builder, gates cloned by the builder               371 / 393 / 427       353 / 372        237 / 251
builder, skew limit 300 ps (no balance)            447 / 466 / 505       423 / 480        249 / 313
builder, leaves of 24 within 50 um                 401 / 417 / 442       384 / 411        219 / 265
own trunk of 4 columns, builder on each column     412 / 531 / 699       385 / 454        270 / 305
own trunk of 8 columns, builder on each column     421 / 548 / 719       423 / 493        256 / 321
own tree by recursive bisection, no balancing      253 / 335 / 475       280 / 447        194 / 363
builder, partitions taken off the tree             287 to 320 (builder)  n/a              219 / 326
================================================== ===================== ================ ===============

The builder balances the top's flops to the partitions' flops, which its tree
reaches about 250 ps after the clock pin and which add their own insertion of
about 140 ps; its path to the partition pins is itself ten levels of two- and
three-way branches. With the partitions off the tree, the builder put the top's
flops at 287 to 320 ps (its own figure), under the 350 ps limit; but chains of
repeaters from the clock mux reached the partition pins only at 219 to 326 ps
(about 0.7 ps per um over 164 to 384 um), so the partitions' flops would come
at about 360 to 470 ps, 150 ps after the top's, and every path from a
partition into the top would lose that. Trees of our own, built by bisection
of the sinks with repeaters on long branches, spread the leaves from 219 to
405 ps; balancing them to the latest leaf is no better than the builder. The
flow keeps the builder with the partitions on the tree (``port_clocks_off_tree``
= 0); the chain feed is kept in the script behind that setting. The top's
insertion stays over its limit.

SRAM clock schedule
-------------------

The SRAM clock pins are taken off before the tree and fed after it, each
through a buffer beside a clock net early enough, then padded with delay
buffers until it lies within 6 ps of its scheduled offset (-40 ps from the
mean of the unscheduled flops of both levels, ``doc/clock_schedule.tsv``).
Feeding from the nearest net within 150 um left offsets of -45 to +35 ps,
because a long wire from the buffer to the pin was underestimated; searching
40, 80 and then 150 um, with 0.35 ps a micron for that wire, left -46 to -27 ps
before routing on one placed database and -46 to -5 ps on another.

First detailed route of the top
-------------------------------

Clock tree, global route, repair and detailed route, eight threads. Changes
to reach detailed routing at all:

* repair_design on global-route parasitics had not finished its first pass
  after 25 minutes, with and without incremental global routing; it now runs
  before global routing on placement parasitics with 30% slew and 20%
  capacitance margins (5.6 s), and on the nets under case analysis too;
* setup repair on global routes sized every cell for 13 minutes without
  ending (RSZ-9969); it now changes only the cells of failing paths
  (``-few_cells``).

Global route: 0.7% of the die over capacity, setup -179.8 ps and hold
-18.1 ps, then -129.9 ps and -9.5 ps after repair. The worst path is the
grant loop from ``u_slot_arbiter.grant_q[7]`` to ``u_bank_scheduler.last[15]``:
two hold buffers at the start (71 ps), a 30 fF wire at the end (117 ps), and
42 ps of clock skew between the two registers.

Detailed route ended after four rounds with 18,746 violations, 93% of them on
M6 at y = 152.3, along the south edge of every partition (about 600 per
20 um): the partition's abstract blocked M1 to M6 over the whole die and 23 nm
beyond it, so the south-edge pins on M5 lay under the obstruction, and the
router reached them with M6 patches inside the partition. Another 773 lay at
the keep-out's south-west corner (x 240 to 246, y 40 to 56). Extraction then
stopped on the shorts (RCX-0577).

Changes for the next run: the partition's abstract keeps its shapes as drawn
within 0.5 um of the boundary and blocks the rest; the top's setup repair after
the tree aims 80 ps beyond zero, for the wires that global routing adds.
