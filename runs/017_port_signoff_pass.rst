017: partition signed off at its level
======================================

``signoff run signoff/ingress_port.toml -j 4 --record`` on commit c2dd263 with
the bench of commit 5c9251c (``CLASSES`` = 5), after ``make port-gds
port-views``; 26 minutes. The layout is run 015's; the stages from the clock
tree on were run again for the changed corner script and came out the same.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ingress_port: 27 passed; not applicable: frozen, antenna,
                rebuilt, levels, goals, faults, record

Run 015's two open items closed: the gate-level runs of ``classify`` and
``errors`` pass with the finished bench, and the record row is written to
``runs/signoff.csv``. The project's own checks on the same layout:

.. code-block:: text

   slvt-share ingress_port: 751 of 15528 placed cells are SLVT, 4.8% (limit 25%): PASS
   hold-area ingress_port: 453 hold buffers, 28.87 of 2249.08 um2 standard-cell area, 1.28% (limit 8%): PASS
   clock-tree ingress_port core_clk: insertion at 3266 flops 163/168/183 ps, at 3 macro pins
     142/144/145 ps, skew 20 ps over 3266 unscheduled flops: PASS
   clock-tree ingress_port mac_rx_clk: insertion at 312 flops 112/114/118 ps, skew 6 ps: PASS
   scan-shift ingress_port: 6 of 6 chains shift in exactly their length, flops per chain
     312 654 654 654 654 650, 3578 in all

================================== ==================================
figure                             value
================================== ==================================
setup WNS, func / shift, SS        +48.8 ps / +2,599 ps
hold WNS, func / shift, FF         +8.7 ps / +8.7 ps
clock latency / skew (sign-off)    144 ps / 59 ps
IR drop                            0.45% (limit 0.5%)
power, TT                          16.8 mW
mutants, all / control             93.3% / 90.0%
coverage, lines / branches         99.2% / 98.9%
placed cells, cell area            15,809, 2,264 um2
router violations, DRC             0, 0
================================== ==================================

The partition's share of the flat hold margin is thin: +8.7 ps at FF here, and
flat timing with the top is about 4 to 6 ps worse inside a block (closing
notes), so the top's flat run must show it. Figures that involve the FIFO macros
rest on their typical-only views and are estimates.
