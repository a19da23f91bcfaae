043: release run 1.0.1
======================

The sign-off of release 1.0.1 with ``--release`` at both levels, the own checks on the
routed layouts and ``make handoff``, each from a clean clone of the repository, with
the locked limits beside it, on one build folder copied from run 042's: every keyed
stage of both levels reported its inputs unchanged, so the layouts are run 042's. On
this machine (15 cores):

* clone of ``b8fcade``: ``make port-signoff SIGNOFF_ARGS=--release`` (four threads)
  and ``make checks-routed`` side by side;
* clone of ``bc2369f``: ``make top-signoff SIGNOFF_ARGS=--release`` (six threads),
  started six minutes later, once the top's figures of the capture mode were
  recorded. ``bc2369f`` differs from ``b8fcade`` only in those rows of
  ``runs/signoff.csv``. A top run with ``--record`` had been started in the first
  clone and was stopped when they were;
* ``make handoff`` in the second clone after its sign-off: 54 files, with ``MANIFEST.rst`` naming ``bc2369f`` with a clean tree.

The three steps of ``make signoff`` were run as separate targets, side by side,
since the top's sign-off alone takes over two hours; the top's ``levels`` check read
the partition's report of this run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ingress_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingress_buffer: 31 passed; not applicable: antenna, rebuilt, faults
   reset-xcheck: PASS  scan-shift-routed: PASS  slvt-share: PASS  hold-area: PASS
   clock-tree-routed: PASS  flat-timing: PASS  clock-tree-flat: PASS  floorplan-routed: PASS

``lock`` passed at both levels and ``record`` compared every figure with
``runs/signoff.csv``: 20 of 20 at the partition, 20 of 20 at the top. The
top's ``frozen`` check against the finishing stage's DEF: 2 cells added, none
removed, resized or moved, 4 nets routed again.

Steps
-----

=================================== ============= ============ =====================================
step                                start         minutes      result
=================================== ============= ============ =====================================
keyed stages of both levels         00:25:16      0.1          all inputs unchanged
partition sign-off                  00:25:24      31           SIGNOFF PASS, lock and record passed
own checks on the routed layouts    00:25:24      28.5         8 of 8 pass
top sign-off                        00:31:30      192          SIGNOFF PASS, lock, frozen, levels and record passed
``make handoff``                    03:47:30      4            54 files; pins, SDC and load test pass
=================================== ============= ============ =====================================

The top's sign-off took 192 minutes: its nine timing sessions ran one after another
for 91 minutes, in the first half hour beside the partition's sign-off and the own
checks, then the audits of the three modes (75 minutes) and the routing and IR
checks followed; DRC ended after 118 minutes.

Figures
-------

=================================== ============================================ ============
figure                              run 043                                      run 040
=================================== ============================================ ============
partition setup SS, func            +50.2 ps (``reg_rdata[27]``)                 +50.2 ps
partition hold FF, func             +8.6 ps                                      +8.6 ps
partition hold FF, shift / capture  +7.2 ps / +7.2 ps                            +7.2 ps / none
partition IR, VDD / VSS             0.40% / 0.46% (estimates)                    the same
partition power, TT                 16.86 mW (estimate)                          16.86 mW
top setup SS, func                  +52.6 ps (``u_port_0/wr_data[248]``)                                                  +52.6 ps
top hold FF, func / shift / capture +8.6 ps / +8.6 ps / +8.6 ps                                                           +8.6 ps
top IR, VDD / VSS                   1.3439% / 1.232% (estimates)                                                         1.34% / 1.23%
top power, TT                       258.3 mW (estimate)                                                                   258.3 mW
flat-timing func, SS / FF           +47.4 ps / +8.8 ps                           the same
flat-timing shift, SS / FF          +5,554.7 ps / +8.8 ps                        the same
flat-timing capture, SS / FF        +5,554.7 ps / +8.8 ps                        none
clock-tree-flat, top flops          295 / 319 / 338 ps                           the same
clock-tree-flat, partition flops    321 / 346 / 374 ps                           321 to 373
clock-tree-flat, skew               79 ps over 35,402 flops                      the same
clock-tree-flat, SRAM offsets       -36 to -50 ps, 16 of 16 within 15 ps         the same
hold-area, partition / top          2.48% / 2.43%                                the same
slvt-share, partition / top         6.7% / 23.7%                                 the same
scan-shift-routed                   6 of 6 and 60 of 60 chains                   the same
reset-xcheck                        400 of 400 cycles                            the same
=================================== ============================================ ============

No margin of run 040 fell: setup +52.6 / +50.2 ps, hold +8.6 / +7.2 ps and flat hold
+8.8 ps are repeated, and the top's VDD drop stays at 1.3439% of its 1.5% share, at the same buffer below a band
tap of the core clock.

Hand-off
--------

``make handoff`` passed its pin, constraint and load-test checks. The load test's 18
sessions against the sign-off of this run (``load_test_table.rst``, worst slack in ps):

=============== ======== ========= =========== ======== ============ =========
level, mode     corner   setup     sign-off    hold     sign-off     cause
=============== ======== ========= =========== ======== ============ =========
partition func  SS       +32.18    +50.19      +23.87   +23.86       output
partition func  TT       +97.63    +110.49     +15.58   +15.59       output
partition func  FF       +134.59   +145.07     +8.66    +8.63        output
partition shift SS       +2,591.19 +2,607.00   +23.87   +23.86       output
partition shift TT       +2,652.94 +2,665.09   +15.58   +15.59       output
partition shift FF       +2,688.14 +2,699.48   +7.19    +7.23        output
partition capt. SS/TT/FF as shift  as shift    as shift as shift     output
top func        SS       +52.53    +52.62      +23.72   +23.68
top func        TT       +227.38   +227.80     +15.91   +15.94
top func        FF       +320.29   +320.55     +8.65    +8.64
top shift       SS       +5,555.32 +5,589.21   +23.72   +23.68       output
top shift       TT       +5,952.51 +5,980.31   +15.91   +15.94       output
top shift       FF       +6,172.02 +6,196.28   +8.65    +8.64        output
top capture     SS/TT/FF as shift  as shift    as shift as shift     output
=============== ======== ========= =========== ======== ============ =========

Every hold lies within 0.05 ps of the sign-off's, and every setup whose worst path is
a register within 0.5 ps. "output" marks the sections whose worst setup is an output
against its port delay (``reg_rdata[27]``, a partition scan output, ``scan_out[42]``):
10 to 34 ps tighter, with the cause written in ``flow/handoff_differences.txt`` (run
042). Every section repeated the slack of the project's own constraints on the same
files at its corner. The top's shift and capture sessions read the partition's test
views, and their worst hold is the top's own scan input of
``u_slot_arbiter.several[4]``, as in the sign-off: the MAC reset pins, which only those
views time, keep more.
