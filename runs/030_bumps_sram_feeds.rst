030: both levels: bumps on the partition row, SRAM clock feeds padded after routing
===================================================================================

Whole flow of both levels on commit ``ae65d7a`` (the RTL of commit ``12fe5ad``),
four threads for the partition and eight for the top, then the sign-off command
on each level and the project's own checks on the routed layouts. With the
allowance of run 029 taken out, the partition is that of run 028 (its sign-off
figures came out the same), and the top's route stage again had 0.7% of the
die over capacity at global route and no violation after detailed routing.

Bumps
-----

Run 028 failed the top's IR drop on VSS (1.96% against its 1.5% share), worst
at the partition centres, where the analysis puts each partition's current into
its M6 pins. The old plan had each net's bumps every 50 um with the nets offset
diagonally, which put two VDD bumps over u_port_7 and one VSS bump, and neither
net near the east end of the band north of the partitions. Bumps now stand on a
checkerboard of 30 um columns and 36 um rows set on the partition row, so that
every partition has two bumps of each net over it, and each net has 48.

The plan was chosen on an estimate made by a script outside the flow on run
028's routed top: the analysis of the layout tool with the sign-off's layer
and via resistances, 16.8 mW for each partition and 3.5 mW for each SRAM. A
pair of M8 straps in the band north of the partitions was tried in the same
estimate and dropped: the grid generator cut the lower strap into 0.8 um
pieces over the partitions, and it gained 0.06 points.

=================================== ================ ================
worst static drop, VDD / VSS        old bumps        new bumps
=================================== ================ ================
estimate on run 028's layout        1.56% / 2.23%    1.17% / 1.33%
sign-off                            1.13% / 1.96%    see below
=================================== ================ ================

SRAM clock feeds
----------------

The finishing stage now pads the SRAM clock feeds on routed arrivals before
its timing ECO (commit ``b9e0358``, ``doc/clock_schedule.rst``). It put 11 delay
buffers in front of the feeds of eight pins, and the changed nets routed clean.

Partition
---------

``signoff run signoff/ingress_port.toml -j 4``: SIGNOFF PASS, 28 checks passed,
setup +42.3 ps at SS, hold +7.3 ps at FF, power 16.8 mW.

Top
---

Flow: no routing violation after the finishing stage, setup +13.9 ps and hold
+6.5 ps at the flow's corners after the timing ECO (rounds 1 and 4 kept,
round 2 undone). The flow's own IR estimate, which gives each partition only
its Liberty leakage, read 1.27% and 1.40%.

Own checks (``make checks-routed``):

================================== ========================= =========================
check                              run 028                   run 030
================================== ========================= =========================
top flops, core-clock insertion    349 / 371 / 392 ps        349 / 370 / 387 ps
SRAM clock pins                    276 to 326 ps             311 to 327 ps
partition flops                    347 / 359 / 374 ps        348 / 359 / 375 ps
skew over both levels              45 ps                     39 ps
SRAM offsets within 15 ps          12 of 16                  16 of 16 (-35 to -51 ps)
flat timing, func, setup / hold    +6.1 / +3.3 ps            +13.6 / +6.5 ps
flat timing, shift, hold           -33.4 ps                  -40.3 ps
SLVT share, partition / top        5.4% / 16.6%              5.4% / 17.0%
hold-buffer area, partition / top  1.79% / 3.51%             1.79% / 3.67%
scan shift, routed                 6 / 60 chains             6 / 60 chains
four-state reset                   400 of 400 cycles         400 of 400 cycles
================================== ========================= =========================

The shift-hold miss is the one of run 028 (MAC domain into the core side's
synchronizers in u_port_0), 7 ps worse after the finishing stage's scan clock
trim left u_port_0's MAC pin 2 ps early of its target. Run 029 holds the fix
that was tried and why it was taken out.

Sign-off
--------

``signoff run signoff/ingress_buffer.toml -D build=build -j 8 --out
build/signoff/ingress_buffer --record`` (2.5 hours):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS ingress_buffer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From its report:

.. code-block:: text

   setup/func/SS : 0.025054 ns (at least 0), u_bank_scheduler.lane_select_q[7]$_SDFF_PP0_/QN
                   to u_write_lanes.g_lane[0].data_q[4]$_DFF_P_/D
   drop/VDD : 1.1099 % (at most 1.5), 7.77 mV at u_packet_buffer.u_west_merge_2/rebuffer27550 (222.48, 59.13)
   drop/VSS : 1.2344 % (at most 1.5), 8.64 mV at u_packet_buffer.u_west_merge_2/rebuffer25387 (222.48, 56.7)
   mutants all : 100 % (at least 85), 30 of 30 caught
   mutants control : 85 % (at least 70), 17 of 20 caught
   total : 255.8 mW on the run test=workload, mode func, corner TT

=================================== ================ ================
figure                              run 028          run 030
=================================== ================ ================
verdict                             SIGNOFF FAIL     SIGNOFF PASS
setup, SS / hold, FF                +16.9 / +3.3 ps  +25.1 / +6.3 ps
IR drop, VDD / VSS                  1.13% / 1.96%    1.11% / 1.23%
worst drop at                       u_port_7 centre  spine, x 222 um
routing violations                  0                0
=================================== ================ ================

The worst drop moved from the partition centres to the repair buffers at the
south mouth of the group 2 pair's pin channel, the place that run 029 found
crowded. The figures rest on the SRAMs' typical-only views and on the
partitions' power of 16.8 mW each, and are estimates.
