015: partition sign-off at five classes
=======================================

``make port-signoff`` on commit c843c9c (``CLASSES`` = 5), from synthesis to
views and the whole sign-off run (about 35 minutes with 4 threads), die 54 x 72.63
um.

Verdict SIGNOFF FAIL, 26 checks passed, and failed: gatesim and record.

.. code-block:: text

   PASS  slack      36 of 36 items passed
   PASS  mutants    2 of 2 items passed (93.3% and 90.0%)
   FAIL  gatesim    20 of 24 items passed
         fail synth/test=classify: ... expected in class mask 10000000
         fail synth/test=errors: ... cell 53: early eop with bytes 31 err 1
   FAIL  record     13 of 20 items passed

The record check compares with ``runs/signoff.csv``, which held the figures of
the 4-class layout (run 012); the run is repeated with ``--record`` once the
bench is settled. The two gatesim items failed in every start, the first one
included, on a bench that was being extended for the mutant survivors while this
run read it; the same runs passed in the bench check earlier in the run. They are
run again with the finished bench.

================================== ============================================
figure                             value
================================== ============================================
setup WNS, func / shift, SS        +48.8 ps / +2,599 ps, TNS 0
hold WNS, func / shift, FF         +8.7 ps / +8.7 ps
core_clk insertion, SS             mean 144 ps (sign-off); 163 / 168 / 183 ps
                                   min/mean/max at flops (project script)
core_clk skew                      20 ps over 3,266 flops (project script)
mac_rx_clk insertion and skew, SS  112 / 114 / 118 ps, 6 ps (project script)
placed cells                       15,809 (13,442 synthesized)
cell area, utilization             2,264 um2, 66.2%
hold buffers                       453, 1.28% of cell area (project script)
SLVT share                         4.8% (project script)
IR drop                            0.45% (limit 0.5%)
power, TT                          16.8 mW, 14.5 mW of it the FIFO macros
coverage, lines / branches         99.2% / 98.9%
router violations, DRC             0, 0
scan chains                        6, of 312, 654, 654, 654, 654 and 650 flops,
                                   each shifts in exactly its length
================================== ============================================

Figures that involve the FIFO macros rest on their typical-only views and are
estimates.
