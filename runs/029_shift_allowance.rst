029: both levels: hold allowance in the partition's shift constraints (reverted)
================================================================================

Flat timing of run 028 failed hold in shift at FF by 33.4 ps, on paths from
the MAC domain into the core side's synchronizers inside u_port_0, u_port_1 and
u_port_3. In shift the top brings ``scan_clk`` to a partition's ``core_clk``
through its core tree and to ``mac_rx_clk`` through a feed of its own, and the
finishing stage balances the two at SS. The two paths scale differently, and
at FF the core pin comes up to 65 ps after the MAC pin: the failing path had
+31.5 ps in the partition alone and -33.4 ps flat.

Commit ``5e4f485`` gave the first stages of the core-side synchronizers 75 ps of
hold uncertainty in the partition's shift constraints (a clock uncertainty on
their clock pins), and those of the MAC side 30 ps. The partition's flow (four
threads) and its sign-off were run on it, then the top's flow (eight threads)
on its new views, together with the bump plan and the SRAM clock padding of
run 030.

Partition
---------

``signoff run signoff/ingress_port.toml -j 4``: SIGNOFF PASS, 28 checks passed.

=================================== ================ ================
figure                              run 028          run 029
=================================== ================ ================
setup, SS (sign-off)                +42.3 ps         +37.7 ps
hold, FF (sign-off)                 +7.3 ps          +8.3 ps
core-side synchronizers, shift FF   +31.5 ps         +39.6 ps past 75
MAC-side synchronizers, shift FF    not read         +28.5 ps past 30
cell area                           2,282.6 um2      2,287.2 um2
=================================== ================ ================

Top
---

The top's placement came out differently on the new views. The setup repair
after the clock tree put 22,815 buffers in (22,412 in run 028), 513 of them in
the 40 x 18 um at the south mouth of the pin channel of the group 2 macro pair
west of the keep-out (x 205 to 245, y 44 to 62), where run 028 had 185:

.. code-block:: text

   [INFO GRT-9011] Tightest area (215.5, 52.4) (217.7, 54.7) um: 138% of what
   detailed routing can fill; 2.0% of the die is above 100%.
   132 routing violations are left for the finishing stage

All 122 violations of the route stage's report lie within x 210 to 230 and
y 50 to 70, most on M6 and M5. The finishing stage's two ECO rounds ended at
106 and about 150. A rip-up of the 1,987 nets that global routing or the
violations named in that area, run by a script on a copy of the database,
came down to 72 and then swung between 72 and 132 without converging. The
run was stopped before the finishing stage ended, and commit ``b9833e5``
reverted the allowance. The flat shift-hold miss therefore stays open.

The extra buffers sit on the write lanes. Of the 513 repair buffers at the
mouth, 120 drive or load a lane segment (none in run 028), and the partition's
slow view shows why: its rise delay from ``core_clk`` to ``wr_valid`` grew
from 212 ps to 238 ps at the smallest load, while the other write outputs
moved by a few ps either way. The partition meets its own output budget with
room to spare, so its flow does not hold that delay, and the top's setup
repair then rebuffers the lane chain through the narrowest passage of the
spine. Run 028 had 0.7% of the die over capacity at global route and no
violation after detailed routing.

The allowance comes back once the partition holds the clock-to-output delay
of its write outputs to a bound that the top was closed with (about 215 ps at
SS), or the top keeps more room at that mouth.
