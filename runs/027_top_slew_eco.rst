027: ingress_buffer: slews under case analysis repaired on the routed top (partial sign-off)
============================================================================================

Run 026's sign-off found 24 pins of the scan enable and test mode nets over
the 0.32 ns slew limit (0.42 ns at SS): timing holds those nets constant in both
modes, so no repair saw them. The finishing stage of commit 0a4cb47 lifts the
case analysis on ``scan_en`` and ``test_mode``, repairs slews and loads
(``repair_design -case_ports`` with the margins of the route stage) and routes
the changed nets again, then restores the modes and runs the timing ECO.

It was run by its script on run 026's finished database (in a build folder of
its own, the fill removed first), and its GDS by the flow's GDS command:

==================================== =========================================
figure                               value
==================================== =========================================
repair of limits                     2,154 cells resized, 2,530 buffers in
                                     2,029 nets
detailed route after it              24 violations (the pins of run 026)
timing ECO                           round 1 kept: setup +5.5 ps, hold +3.3 ps
flow's timing after fill             setup +8.0 ps, hold +3.3 ps
flow's IR estimate, VDD / VSS        1.74% / 1.65%
==================================== =========================================

``signoff run signoff/ingress_buffer.toml -D build=<its folder> -j 4 --only
electrical,slack,routing``:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 4 pins over; worst
         u_slot_arbiter.g_fifo[6].u_fifo.entry[34]$_DFFE_PP_/D 0.3809 ns
         (at most 0.32), _48821_/Y 0.3794 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst rebuffer13884/A 0.3208 ns
         (at most 0.32)
   PASS  slack        36 of 36 items passed

The scan enable and test mode nets are within the limit now; four pins of data
nets are over it at SS, left by the rounds of the timing ECO. The whole
sign-off run of this layout was not made.
