044: MAC reset and carve pair mended, both levels laid out again, flat hand-off constraints
==========================================================================================

Two RTL faults were mended at commit ``2ba1be2``: a MAC reset lost the word sampled one
MAC edge before the reset passed its synchronizer, and a carve change of an idle class
applied the first of its two writes alone. The partition and the top were then laid out
again from the new RTL, and both levels signed off. The same run delivers flat
constraints of the top for each mode and corner, which the hand-off's load test reads
once in every mode.

RTL
---

The top-level bench gained ``reset_mac_words`` and ``carve_pair``. On the RTL before the
mend both fail:

.. code-block:: text

   reset_mac_words: last cell bytes 15 err 1, expected bytes 31
   carve_pair: cell 1736 written again before its read

After it all 25 bench items pass, in the sign-off's ``bench`` at the top as well. The
reference model's 138 tests pass.

Mutants
-------

The partition's sign-off left four survivors (28 of 30 and 18 of 20 caught). Two of
them, class 2's wrap at a limit with bit 7 clear (18) and class 4's first cell at a
base with bit 4 set (90), survived because no bench run moved a carve of
``u_port_0``, the instance that the partition's mutants change. The new bench item
``carve_wrap`` moves every class of that port while empty, wraps class 2 at cell 7
and enables class 4 beside class 3's unread cells. Both mutants, written into the
RTL by hand, fail it:

.. code-block:: text

   mutant 18: ERROR: rtl/top_packet_buffer.sv:193: read of cell 1 before its write
   mutant 90: ERROR: rtl/top_packet_buffer.sv:198: cell 128 written again before its read

``bench``, ``coverage`` and ``mutants`` then ran again at both levels
(``--only lock,design,bench,coverage,mutants``, own output folders): the partition
caught 29 of 30 and 19 of 20, the top 30 of 30 and 16 of 20, coverage unchanged. The
remaining survivors and the reasons no bench run reaches them are in the README.

Partition pins
--------------

With the new RTL the partition's pin placer put neighbouring north pins two M5 tracks
apart (0.096 um). The top's route then left 25 markers (end of line and minimum area on
M4) on the first track above the partitions' north edges, where buffers of the MAC
inputs reach neighbouring pins with M4 jogs from both sides.

======================================================== ==================
trial on the top's route                                 markers left
======================================================== ==================
partition pins as placed (0.096 um apart)                25 (M4)
M4 closed in a strip above the north edges               222 (M5 and M6)
one net of each marker ripped up and routed again (ECO)  28
north pins at least 0.192 um apart (four M5 tracks)      0
======================================================== ==================

The partition's floorplan now keeps the pin placer's order on the north edge and
spaces the pins at least 0.192 um apart on the M5 tracks, off the straps (commit
``b78a8bd``).

Slews on routed wires
---------------------

The first top sign-off of this layout failed ``electrical`` in every mode: two pins
over the 320 ps slew limit at SS (332 and 330 ps), an ``INVxp67_ASAP7_75t_R`` driving
29 um to a buffer that the timing ECO had placed. A design rule repair of the whole top
at the finishing stage inserted 4,440 buffers and lost 131 ps of setup, and was not
kept. The finishing stage now sizes the driver of each net over its limit to the next
wider cell of its kind and routes the net again (``INVx2`` here), up to three rounds;
one round left no pin over its limit and the timing as it was (commit ``2d24f36``).

Flat hand-off constraints
-------------------------

The top's functional constraints leave the crossings inside each partition to the
partition's own constraints. Timed flat from the delivered files with the top's
constraints alone, the 120 crossing endpoints of the eight partitions are paths between
unrelated clocks, and the FIFO macro takes half its derate. A flat load of the routed
netlists at SS with the FIFO derate and no crossing bound
(``tests/cases/handoff_flat``) reads:

.. code-block:: text

   load test: flat func slow: loaded and timed, setup -505.79 ps, hold +21.53 ps,
   tns -43696.74 ps; negative slack; 0 of 120 crossing endpoints in the partitions
   bounded by a max delay; 240 crossing faults: FAIL

``constraints/ingress_buffer.MODE.flat.sdc`` now holds, in ``func``, the partition's
bounds for every copy (one core period with clock latency left out, no hold check) and,
in every mode, the FIFO macro's derate of 0.90 early and 1.10 late. The hand-off
delivers them as ``ingress_buffer.MODE.CORNER.flat.sdc``, its load test links both
delivered netlists flat in each mode at SS and FF, and in ``func`` every endpoint of a
path between two clocks must be bounded by a maximum delay with no hold check, 120 of
them in the partitions. The own flat checks read the same files. With the derate the
clock to output of a FIFO macro at SS is 239.8 ps instead of 218 ps (probe session on
the routed netlists, ``u_port_0/u_fifo.u_macro_0``).

The written causes of the load test's differences from the sign-off were keyed by
level, mode and corner alone. On this layout the top's worst setup path in
``shift`` and ``capture`` is ``mac2_rx_rst_n`` into ``u_port_2``, through the MAC reset
arc that only the partition's test views carry (+5,770 ps at SS against the
sign-off's +6,022 ps), while the written cause still named ``scan_out[42]``. A cause
now names the start or end of the worst path, and fails when another path is worst;
the causes were written again for this layout.

Steps
-----

All on this machine (15 cores), from an empty build folder, with the layout inputs of
commit ``2d24f36``; the own checks and the hand-off read the flat constraints that
commit ``ae301a4`` adds.

=================================== ============= ============ =====================================
step                                start         minutes      result
=================================== ============= ============ =====================================
partition flow to GDS and views     20:38         1.5          four threads
top flow to GDS, synthesis included 20:40         12           eight threads; pads at five partitions
partition sign-off, ``--record``    20:52         16           SIGNOFF PASS, 28 passed
top sign-off, ``--record``          20:53         89           SIGNOFF PASS, 30 passed
own checks on the routed layouts    20:54         13           8 of 8 pass
``make top-sensitivity``            21:37         6            no routing violation
``make handoff``, twice             22:36         3 each       63 files; every check passes
``make handoff-fails``              22:43         0.2          every bad input fails
=================================== ============= ============ =====================================

Figures
-------

=================================== ============================================ ============================
figure                              run 044                                      run 043 (release 1.0.1)
=================================== ============================================ ============================
partition setup SS, func            +37.9 ps (``g_class[2].written[11]``)       +50.2 ps
partition hold FF, every mode       +7.8 ps                                      +8.6 / +7.2 / +7.2 ps
partition IR, VDD / VSS             0.40% / 0.43% (estimates)                    0.40% / 0.46%
partition power, TT                 16.88 mW (estimate)                          16.86 mW
top setup SS, func                  +63.6 ps (``g_lane[0].data_q[170]``)         +52.6 ps
top hold FF, every mode             +1.7 ps (``u_port_1/reg_addr[6]``)           +8.6 ps
top IR, VDD / VSS                   1.02% / 1.22% (estimates)                    1.34% / 1.23%
top power, TT                       258.8 mW (estimate)                          258.3 mW
flat-timing func, SS / FF           +23.6 ps / +3.6 ps                           +47.4 ps / +8.8 ps
flat-timing shift, capture, SS / FF +5,746.6 ps / +3.6 ps                        +5,554.7 ps / +8.8 ps
hand-off flat load func, SS / FF    +30.6 ps / +1.5 ps, 120 of 120 bounded       none
clock-tree-flat, top flops          297 / 315 / 331 ps                           295 / 319 / 338 ps
clock-tree-flat, partition flops    312 / 343 / 376 ps                           321 / 346 / 374 ps
clock-tree-flat, skew               80 ps over 35,410 flops                      79 ps over 35,402
clock-tree-flat, SRAM offsets       -36 to -52 ps, 16 of 16 within 15 ps         -36 to -50 ps
hold-area, partition / top          2.89% / 2.54%                                2.48% / 2.43%
slvt-share, partition / top         4.4% / 22.2%                                 6.7% / 23.7%
scan-shift-routed                   6 of 6 and 60 of 60 chains                   the same
MAC reset pins, shift at FF         +10.3 to +35.7 ps, second pads at 0-3, 7     +9.4 to +26.6 ps, at 0 and 1
sensitivity, gcells over capacity   734 of 354,482 (0.21%), no violation         0.5% (run 040)
placed / routed cells, block        192,826 / 206,001                            195,127 / 210,212
=================================== ============================================ ============================

The sensitivity figure counts the gcells of the router's congestion report; how run
040's percentage was counted is not recorded, so the two are not compared.

The top's hold at FF fell from +8.6 ps to +1.7 ps. The worst path is the register bus
into ``u_port_1/reg_addr[6]``, timed against the partition's functional view; the flow's
report on its own extraction read +3.6 ps, and the finishing stage's timing ECO
accepts 3 ps. The hand-off's flat load of the delivered netlists reads +1.5 ps at FF.
All are met; no ECO was run for margin.

Not run again
-------------

The two M1 loops at leaf clock nets that run 040 recorded were not looked for on this
layout. Both sign-offs ran with ``--record`` in the working tree; run 045 repeated
them with ``--release`` from a clean clone of the commit that holds this record.
