052: M3 gaps at the partitions' south edge, and a passed-over descriptor
========================================================================

Two faults passed every check of commit ``2de8e7f``. The routed top broke M3.S.1 in
two places, and a change of one operator in the slot arbiter survived the whole bench.
The RTL is unchanged. The partition's abstract was mended, the top was laid out again
on it, and both levels were signed off with ``--record``.

M3 gaps at the south edge
-------------------------

The top's GDS held two pairs of M3 line ends 14 nm apart, against 18 nm, at
(38.64, 160.086) under ``u_port_0`` and (372.78, 160.086) under ``u_port_6``. Each was a
top-level wire climbing to a via at 160.051 to 160.079 um, below a via stack of the
partition that reached 160.093 um, 17 nm below the partition's outline at 160.11 um:

.. code-block:: text

   M3 (38.628,159.75;38.646,160.074)   ingress_buffer
   M3 (38.628,160.051;38.646,160.079)  ingress_buffer / VIA_VIA23
   M3 (38.619,160.093;38.709,160.127)  ingress_port
   M3 (38.619,160.096;38.709,160.124)  ingress_port / VIA_VIA23_1_3_36_36

The partition's rows fill its die, so the supply rails on its south and north edges,
and the grid's via stacks on them, lie half outside the outline: 9 nm on M1 and M2,
17 nm on M3, 12 nm on M4 and 23 nm on M5. The abstract kept M5's strap shapes past
the outline but blocked M1 to M4 and M6 over the outline alone, so the top's router
kept its wires 31 nm from the outline and came within 14 nm of the via stacks. Each
blocked layer of the abstract now reaches as far as the partition's own shapes of that
layer (commit ``a150014``).

The sign-off's DRC did not see it. It runs the flow's deck on 240 of the top's 1,200
windows of 10 um, and that deck's M3.S.1 leaves out every polygon with an edge of 36 nm
or less, which a line end is. The new own check ``metal-spacing`` reads both GDS files
whole and measures every gap of M1 to M7 in the Euclidean metric against the layer's
smallest spacing (commit ``dab2e10``):

=============== ============================================== ==========================
layout          ``metal-spacing``                              router
=============== ============================================== ==========================
top of 2de8e7f  M3: 4 edge pairs of 14 nm at the two places;   0 violations
                M1, M2, M4 to M7 none
run 052 top     none on M1 to M7                               0 violations
partition       none on M1 to M6 (both runs)                   0 violations
=============== ============================================== ==========================

The whole top takes about 6 minutes on four threads, M1 the most.

A descriptor passed over
------------------------

The slot arbiter keeps each port's descriptor count with two flags prepared from it,
``nonempty`` and ``several``. With the push subtracted instead of added where a granted
port's next ``several`` is formed, a port whose push meets a grant at a count of 2 or 3,
and which is granted again in the next cycle, is marked empty with descriptors left. It
stays ineligible until its next push. Every bench run kept pushing after such a cycle,
so the descriptor only left late, which no item timed. A probe in the changed RTL showed
the flag wrong in ``workload``, ``banks``, ``classify`` and ``errors``, and in ``classify``
port 6 held one descriptor for 26 ns while marked empty, with every run passing.

Bench item ``fifo_join`` (commit ``c406ffd``) gives port 3 a backlog of 4 to 8 cells at
the top and a last two-cell frame whose descriptors land before, during or after the
drain, in 140 trials, and requires every cell of a trial to leave in it. On the changed
arbiter five trials keep cells:

.. code-block:: text

   BENCH FAIL fifo_join: backlog 5, frame at MAC cycle 13, APB phase 0: 5 of 7 cells left

On the RTL every trial passes, and in 92 of the 140 the frame's cells leave in the
backlog's run of reads. ``make bench-fails`` repeats the failing run in CI.

Steps
-----

All on this machine (15 cores). The partition's flow ran on eight threads and reported
its layout stages unchanged; its views were written again for the new abstract.

=================================== ====== ======= ============================================
step                                start  minutes result
=================================== ====== ======= ============================================
partition flow, clean build         23:50  1.5     layout of run 051
top flow, clean build               23:59  8       M3 faults at two places
partition views, top flow           00:10  10      ``metal-spacing`` passes on the new top
partition sign-off                  00:26  14      SIGNOFF PASS, recorded
top sign-off                        00:27  100     SIGNOFF PASS, recorded
``make top-sensitivity``            00:30  6       972 gcells over capacity, no violation
CI on a clean clone of ``5988129``  00:40  11      passed
own checks on the routed layouts    00:41  22      9 of 9 pass
``make handoff``                    02:08  3       FAIL: written causes name old paths
``make handoff``, ``handoff-fails`` 02:15  4       pass, 63 files
=================================== ====== ======= ============================================

The top's sign-off ran on six threads beside the rest, the partition's on four.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ingress_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ingress_buffer: 30 passed; not applicable: antenna, rebuilt, faults, record
   reset-xcheck: PASS  scan-shift-routed: PASS  slvt-share: PASS  hold-area: PASS
   clock-tree-routed: PASS  flat-timing: PASS  clock-tree-flat: PASS  floorplan-routed: PASS
   metal-spacing: PASS

Figures
-------

The partition's layout is that of run 051, and its sign-off figures are the same. The
mutants: 29 of 30 and 19 of 20 at the partition (survivors 25 and 102), 30 of 30 and 16 of
20 at the top (survivors 90, 91, 105 and 110), as in run 051.

=================================== ============================================ ============================
figure                              run 052                                      run 051
=================================== ============================================ ============================
top setup SS, func                  +43.2 ps (``u_port_0/wr_data[179]`` into     +64.1 ps
                                    ``g_lane[2].data_q[179]``)
top setup SS, shift and capture     +5,914 ps                                    +5,859 ps
top hold FF, every mode             +5.3 ps (``lane_select_q[0]`` into           +7.2 ps
                                    ``u_slot_arbiter.count[31]``, scan)
top IR, VDD / VSS                   1.02% / 1.22% (estimates)                    1.07% / 1.22%
top power, TT                       258.3 mW (estimate)                          258.5 mW
clock slew at TT, top               48.2 ps                                      43.5 ps
flat-timing func, SS / FF           +11.9 ps / +5.4 ps                           +11.9 ps / +7.2 ps
hand-off flat load func, SS / FF    +20.8 ps / +5.3 ps, 120 of 120 bounded       +20.8 ps / +7.2 ps
clock-tree-flat, top flops          297 / 315 / 335 ps                           285 / 313 / 342 ps
clock-tree-flat, partition flops    311 / 337 / 366 ps                           313 / 337 / 365 ps
clock-tree-flat, skew               68 ps over 35,410 flops                      80 ps
clock-tree-flat, SRAM offsets       -33 to -48 ps, 16 of 16 within 15 ps         -33 to -47 ps
hold-area, top                      2.11% (2,777 buffers)                        2.23% (3,039)
slvt-share, top                     24.6%                                        23.9%
MAC reset pins, shift at FF         +11.2 to +35.8 ps; further pads at six       +16.6 to +37.8 ps; at two
                                    partitions, two at ``u_port_1``
sensitivity, gcells over capacity   972 of 354,482 (0.27%), no marker left      885 (0.25%), 2 markers left
routed cells, block                 210,791                                      210,492
M7 nets over the keep-out           32                                           44
=================================== ============================================ ============================

The hand-off's load test now finds the top's worst shift and capture setup at
``mac1_rx_rst_n`` into ``u_port_1`` (+5,686 ps at SS, 227 ps under the sign-off, 125 ps
at TT and 58 ps at FF), where run 051's was at ``mac0_rx_rst_n`` and, at FF, at
``scan_out[42]``; its hold at FF now equals the sign-off's. The written causes were
changed to that path and the two stale hold causes taken out. The count of M7 nets over
the keep-out was taken from the routed DEF by a short script, and run 051's 44 may have
been counted otherwise.

Not run
-------

Run 052 was not signed off with ``--release``. ``metal-spacing`` reads drawing datatypes
only, and neither cut layers nor the larger spacings of short edges; the sign-off's DRC
still reads windows of the top. The arrival at the partitions' core pins on the routed
top was not measured: a timer session for it crashed, and the documents give the clock
tree stage's estimate. The M1 loops at leaf clock nets that run 040 recorded were not
looked for on this layout.
