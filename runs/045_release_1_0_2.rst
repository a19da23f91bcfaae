045: release run 1.0.2
======================

The sign-off of release 1.0.2 with ``--release`` at both levels, the own checks on the
routed layouts and ``make handoff``, from a clean clone of commit ``5ed351b`` with the
locked limits beside it, on a build folder that holds a copy of run 044's two layout
folders: every keyed stage of both levels reported its inputs unchanged, so the
layouts are run 044's. On this machine (15 cores), side by side:

* ``make port-signoff SIGNOFF_ARGS=--release`` (four threads), then ``make checks-routed``;
* ``make top-signoff SIGNOFF_ARGS=--release`` (six threads), started with the partition's;
* ``make handoff`` and ``make handoff-fails`` after the top's sign-off.

Continuous integration (``bash .ci/run`` with an empty home folder) ran on another
clean clone of ``5ed351b`` during the first 15 minutes and passed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ingress_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingress_buffer: 31 passed; not applicable: antenna, rebuilt, faults
   reset-xcheck: PASS  scan-shift-routed: PASS  slvt-share: PASS  hold-area: PASS
   clock-tree-routed: PASS  flat-timing: PASS  clock-tree-flat: PASS  floorplan-routed: PASS

``lock`` passed at both levels and ``record`` compared every figure with
``runs/signoff.csv``: 20 of 20 at the partition, 20 of 20 at the top. The top's
``frozen`` check against the finishing stage's DEF passed (6 of 6), and ``levels`` read
the partition's report of this run. The partition's mutants: 29 of 30 and 19 of 20
caught; the top's: 30 of 30 and 16 of 20.

Steps
-----

=================================== ============= ============ =====================================
step                                start         minutes      result
=================================== ============= ============ =====================================
keyed stages of both levels         23:12         0.2          all inputs unchanged
partition sign-off                  23:13         16           SIGNOFF PASS, lock and record passed
own checks on the routed layouts    23:29         14           8 of 8 pass, figures as in run 044
top sign-off                        23:13         93           SIGNOFF PASS, lock, frozen, levels and record passed
``make handoff``                    00:47         3            63 files; pins, SDC, load test and flat load pass
``make handoff-fails``              00:50         0.2          every bad input fails
=================================== ============= ============ =====================================

The figures are those of run 044 (README, Targets and results), since the layouts,
the extraction and the checks are the same.
