046 to 051: a pending carve keeps its pair, both levels laid out again
======================================================================

A ``BASE`` write while a completed carve pair was pending replaced the one staged base,
and the pending change then took effect with a base that no ``LIMIT`` write had
completed. The fault was mended at commit ``a573245``, the partition and the top were
laid out again, and runs 046 to 050 each stopped at a miss of the new layout. Run 051
is the layout that both levels signed off with ``--record``. This record holds all six.

RTL
---

``port_registers`` now copies the staged base into the pair at the ``LIMIT`` write, and
the class queues apply that pair; a read of ``BASE`` returns the base written last. The
reference model and the bench's own carve model had the same single staged base and were
mended alike. The new bench item ``carve_next`` completes the pair (64, 127) for class 0
of port 0 while the class holds cells, writes ``BASE`` 248 for the next pair, drains the
class and sends ten cells, with port 1's class 0 holding 64 unread cells at cells 256 to
319. On the RTL before the mend:

.. code-block:: text

   ERROR: rtl/top_packet_buffer.sv:198: cell 256 written again before its read
   BENCH FAIL cycle 3688 port 1 class 0: first cell carries no packet id of this port

The model test ``test_base_while_pending_belongs_to_the_next_pair`` read
(248, 127, 248, 248) for base, limit, head and tail where (64, 127, 64, 64) is right.
After the mend all twelve bench runs and the model's 139 tests pass.

The partition's first mutant run on the mended RTL left mutant 22 (bit 10 of class 1's
written base inverted in ``u_port_0``): no bench run moved class 1 of that port and
then read its carve. ``carve_next`` now reads ``BASE`` and ``LIMIT`` of the classes it
moves (commit ``e05d068``), and the mutant, written into the RTL by hand, fails it:

.. code-block:: text

   BENCH FAIL BASE port 0 class 1 (0x1120) reads 0x00000480, expected 0x00000080

Trials
------

========= ======================================= ============================================
run       change                                  result
========= ======================================= ============================================
046       RTL of ``a573245`` (the pair's own      partition SIGNOFF FAIL, goals: die 3,980.3
          base, 55 flops more), utilization 0.54  um2 (at most 3,966), 273 rows of 0.27 um
047       utilization 0.545 (``b690161``)         partition SIGNOFF PASS (+58.2 ps, +7.9 ps),
                                                  but ``floorplan-routed`` failed the
                                                  required 54%; the top on it failed
                                                  ``clock-tree-routed`` and
                                                  ``clock-tree-flat``: 358 ps
048       top: root chains of the taps' trees     top flops 290 / 308 / 324 ps, skew 34 ps
          taken out (``241637e``)                 (``clock-tree`` alone, on run 047's
                                                  partition)
049       staged span register removed,           partition SIGNOFF FAIL, ir: 0.551% VDD,
          utilization 0.54 (``97780b8``), 269     0.550% VSS (at most 0.5%); the top's
          rows                                    ``routing`` alone passed
050       FIFO macros' grid halo 0.6 um           partition SIGNOFF FAIL, ir: VDD 0.528%,
          (``ebe17a6``)                           VSS passed
051       rows 0.6 um beside the macros           partition SIGNOFF PASS; top SIGNOFF PASS
          (``5341dad``)                           (below)
========= ======================================= ============================================

Die area. The pair's own base added 11 flops a class. At the required starting
utilization of 54% the partition's 2,146.5 um2 needed 273 rows on its 54 um width,
and 3,980.3 um2 is over the outline of 3,966 um2. Raising the utilization to 0.545
(run 047) kept the die of run 044 but broke the requirement, which the own floorplan
check caught (``FAIL starting_utilization: floorplan set to 0.55, rule 0.54``). The
staged span register (limit less base, kept so that a change applied without a
subtraction) was removed instead: the class queues subtract the staged pair's base from
its limit when the change applies, from registers that are stable then. The partition
synthesizes to 2,114.8 um2, 269 rows (54 x 72.63 um), and the flop count is that of
run 044. The new worst internal setup path of the partition is that subtraction
(``g_class[3].limit_value[0]`` to ``g_class[3].free[10]``, +46.2 ps at SS).

Top clock insertion. On run 047's layout 350 of the top's 9,274 flops came after the
limit of 350 ps, all behind tap ``spine_6`` (write lanes 2 and 3 and packet-buffer
groups 2 and 3, x 330 to 395 um, y 20 to 58 um):

.. code-block:: text

   clock-tree ingress_buffer core_clk: insertion at 9274 flops 296/316/358 ps, ...: FAIL
     clkbuf_trunk_spine_6        out 199.7 ps  fanout 1
     clkbuf_0_clknet_trunk_spine_6      225.3  fanout 1
     clkbuf_1_0_0_clknet_trunk_spine_6  248.4  fanout 1
     clkbuf_2_0__f_clknet_trunk_spine_6 277.8  fanout 9

The tree builder had begun that tap's tree with two buffers that each drove a single
buffer, 48 ps in front of all its registers. The balance, which only adds delay, found
the tap at 313.9 ps against its aim of 296 ps before it started. Such buffers at a tap's
root are now taken out after the builder (run 048 on the same partition: 290 / 308 /
324 ps). On run 051's layout the builder left no root chain.

Partition IR drop. On the partition of 269 rows the worst drop lay where the rows beside
``u_macro_1`` end (x 22.14, y 56.4, at the macro's clock buffer and the hold buffers of
its pins):

.. code-block:: text

   fail drop/VDD: 0.55057 % (at most 0.5), 3.85 mV at _16619_ (22.14, 56.43)
   fail drop/VSS: 0.55029 % (at most 0.5), 3.85 mV at clkbuf_macro1947 (22.14, 56.7)

Along that rail the voltage rose toward x 14 and fell toward the macro: the cell grid's
strap pair beside the macro, at x 22.68 (VSS) and 22.87 (VDD), was missing. The macros'
own grid kept it out of its 1.0 um halo (the grid warned of this, PDN-0257, for all
three macros), and the rows, cut 1.0 um from the macro, ended at 22.68. With the grid's
halo at 0.6 um the VSS strap reached the rail ends (run 050, VDD 0.528%); with the rows
ending 0.6 um beside the macros the VDD rails cross their strap too (run 051: VDD
0.395%, VSS 0.495%). The partitions of runs 040 to 045 had the same geometry at 271
rows, with 0.40% and 0.43%.

Top routing. The finishing stage of the top built on run 049's partition counted two
markers that the router's cleanup left, where the router's own report listed none and
noted two loops that it does not count. The sign-off's ``routing`` check alone passed
on that layout (6 of 6). On run 051's layout the stage counted none.

Steps
-----

All on this machine (15 cores); the partition's flow and sign-off on four threads, the
top's flow on eight and its sign-off on six. A run that a later change made useless was
stopped.

=================================== ====== ======= ============================================
step                                start  minutes result
=================================== ====== ======= ============================================
run 046: both flows                 03:32  14      273 rows
run 046: partition sign-off         03:46  22      FAIL, goals
run 047: both flows                 04:09  13
run 047: partition sign-off         04:12  21      SIGNOFF PASS
run 047: own checks                 04:23  15      clock-tree and floorplan checks FAIL
run 047: top sign-off               04:23  30      stopped: the layout failed its clock checks
run 048: top flow from the tree     04:54  10      ``clock-tree`` passes
run 049: both flows                 05:04  14
run 049: partition sign-off         05:07  21      FAIL, ir
run 049: top ``routing`` alone      05:16  12      passed
run 050: partition flow, sign-off   05:29  12      stopped after ir FAIL
run 051: partition flow             05:43  1.5
run 051: partition sign-off         05:44  16      SIGNOFF PASS, recorded
run 051: top flow                   05:44  10      pads at ``u_port_0`` and ``u_port_1``
run 051: top sign-off               05:54  108     SIGNOFF PASS, recorded
run 051: own checks                 05:54  17      8 of 8 pass
run 051: ``make top-sensitivity``   06:11  6       885 gcells over capacity
CI on a clean clone of ``5341dad``  06:36  12      passed
=================================== ====== ======= ============================================

Verdicts of run 051
-------------------

.. code-block:: text

   SIGNOFF PASS ingress_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ingress_buffer: 30 passed; not applicable: antenna, rebuilt, faults, record
   reset-xcheck: PASS  scan-shift-routed: PASS  slvt-share: PASS  hold-area: PASS
   clock-tree-routed: PASS  flat-timing: PASS  clock-tree-flat: PASS  floorplan-routed: PASS

Both sign-offs ran with ``--record`` in the working tree and wrote their figures to
``runs/signoff.csv``. The mutants: 29 of 30 and 19 of 20 caught at the partition
(survivors 25 and 102), 30 of 30 and 16 of 20 at the top (survivors 90, 91, 105 and
110), the same survivors as run 044 under the numbers of this RTL.

``make handoff`` first failed on its written causes: every cause of run 044 named a
path that was no longer the worst, and the top's hold in ``shift`` and ``capture`` at
FF read 2.1 ps tighter than the sign-off, at ``mac7_rx_rst_n`` into ``u_port_7``
through the MAC reset arc that only the partition's test views carry. The causes were
written again for this layout (``flow/handoff_differences.txt``), and ``make handoff``
(63 files) and ``make handoff-fails`` then passed.

Figures
-------

=================================== ============================================ ============================
figure                              run 051                                      run 044
=================================== ============================================ ============================
partition die                       54 x 72.63 um (3,922 um2)                    54 x 73.17 um (3,951 um2)
partition setup SS, func            +41.5 ps (``reg_rdata[17]``, an output)      +37.9 ps
partition hold FF, every mode       +8.8 ps                                      +7.8 ps
partition IR, VDD / VSS             0.40% / 0.495% (estimates)                   0.40% / 0.43%
partition power, TT                 16.87 mW (estimate)                          16.88 mW
top setup SS, func                  +64.1 ps (``g_lane[3].data_q[252]``)         +63.6 ps
top hold FF, every mode             +7.2 ps (``u_bank_scheduler.last[28]``)      +1.7 ps
top IR, VDD / VSS                   1.07% / 1.22% (estimates)                    1.02% / 1.22%
top power, TT                       258.5 mW (estimate)                          258.8 mW
clock slew at TT, top               43.5 ps                                      49.1 ps
flat-timing func, SS / FF           +11.9 ps / +7.2 ps                           +23.6 ps / +3.6 ps
hand-off flat load func, SS / FF    +20.8 ps / +7.2 ps, 120 of 120 bounded       +30.6 ps / +1.5 ps
clock-tree-flat, top flops          285 / 313 / 342 ps                           297 / 315 / 331 ps
clock-tree-flat, partition flops    313 / 337 / 365 ps                           312 / 343 / 376 ps
clock-tree-flat, skew               80 ps over 35,410 flops                      80 ps over 35,410
clock-tree-flat, SRAM offsets       -33 to -47 ps, 16 of 16 within 15 ps         -36 to -52 ps
hold-area, partition / top          2.60% / 2.23%                                2.89% / 2.54%
slvt-share, partition / top         4.6% / 23.9%                                 4.4% / 22.2%
MAC reset pins, shift at FF         +16.6 to +37.8 ps, second pads at 0 and 1    +10.3 to +35.7 ps
sensitivity, gcells over capacity   885 of 354,482 (0.25%)                       734 (0.21%)
placed / routed cells, block        193,819 / 210,492                            192,826 / 206,001
=================================== ============================================ ============================

The flat func setup at SS, +11.9 ps, is a path inside ``u_port_0``
(``u_write_staging.second_valid`` to ``u_class_queues.occupancy[10]``), which the
partition's own sign-off times at no less than +46.2 ps for its internal paths; the
flat check reads the layout flow's extraction of both levels.

Not run
-------

Run 051 was not signed off with ``--release`` from a clean clone. The sensitivity run's
two markers that the router's cleanup left were not looked at. The M1 loops at leaf
clock nets that run 040 recorded were not looked for on this layout.
