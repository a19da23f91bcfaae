053: release run 1.0.3
======================

The sign-off of release 1.0.3 with ``--release`` at both levels, the own checks on the
routed layouts and ``make handoff``, from a clean clone of commit ``e4c8434`` with the
locked limits beside it, on a build folder that holds a copy of run 052's two layout
folders. Every keyed layout stage of both levels reported its inputs unchanged. The
partition's views were written again, because a comment of the abstract script had
changed since run 052, and the top's stages, keyed on their content, stayed unchanged,
so the layouts are run 052's. On this machine (15 cores), side by side:

* ``make port-signoff SIGNOFF_ARGS=--release`` (four threads), then ``make checks-routed``;
* ``make top-signoff SIGNOFF_ARGS=--release`` (six threads), started with the partition's;
* ``make handoff`` and ``make handoff-fails`` after the top's sign-off.

Continuous integration (``bash .ci/run`` with an empty home folder) ran on another
clean clone of ``e4c8434`` during the first 13 minutes and passed, ``bench-fails`` and
``metal-spacing-fails`` among its targets.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ingress_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingress_buffer: 31 passed; not applicable: antenna, rebuilt, faults
   reset-xcheck: PASS  scan-shift-routed: PASS  slvt-share: PASS  hold-area: PASS
   clock-tree-routed: PASS  flat-timing: PASS  clock-tree-flat: PASS  floorplan-routed: PASS
   metal-spacing: PASS

``lock`` passed at both levels and ``record`` compared every figure with
``runs/signoff.csv``: 20 of 20 at the partition, 20 of 20 at the top. The top's
``frozen`` check against the finishing stage's DEF passed (6 of 6), and ``levels`` read
the partition's report of this run. ``make handoff`` wrote 63 files from the clean
commit, and ``make handoff-fails`` passed.

Steps
-----

=================================== ============= ============ =====================================
step                                start         minutes      result
=================================== ============= ============ =====================================
keyed stages of both levels         02:18         2            layouts unchanged, partition views again
partition sign-off                  02:20         18           SIGNOFF PASS, lock and record passed
own checks on the routed layouts    02:39         18           9 of 9 pass, figures as in run 052
top sign-off                        02:20         99           SIGNOFF PASS, lock, frozen, levels and record passed
``make handoff``                    03:59         2            63 files; pins, SDC, load test and flat load pass
``make handoff-fails``              04:01         0.3          every bad input fails
=================================== ============= ============ =====================================

The figures are those of run 052 (README, Targets and results), since the layouts,
the extraction and the checks are the same.
