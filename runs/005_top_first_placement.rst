005 to 008: the top at placement
================================

The top was placed with stand-in views of the partition (its placed database,
ideal clocks), at SS with 5% derates and the setup uncertainty, ideal clocks and
placement parasitics.

Run 005, the first floorplan, with 8-class partitions. Without a region for
the scheduling loops, placement spread the slot arbiter and the bank scheduler
over the die and WNS was -255 ps; a region west of the keep-out (x 170 to 244,
y 24 to 53) and a soft blockage for the corridor under the keep-out brought it
to -42 ps. Placement added about 40,000 repeaters, many of them hold-buffer
cells.

Run 006, the same flow with 4-class partitions, failed on the register bus:

.. code-block:: text

   Startpoint: u_reg_bus.reg_addr[6]$_DFFE_PP_
   Endpoint: u_port_7 (rising edge-triggered flip-flop clocked by core_clk)
     326.59 v rebuffer1190/Y (INVx4_ASAP7_75t_SL)
     574.34 v load_slew22648/Y (BUFx3_ASAP7_75t_SL)
     -444.72  466.46   library setup time
     -123.55   slack (VIOLATED)

One register set drove all eight partitions across 480 um and then met the
partition's own input budget. The RTL now gives each partition its own request
copy and answer register (the bus waits for the answer, so only latency grows).

Run 007 took the top from -145 ps (the unchanged flow on that RTL; worst path
from a register-bus copy held in the scheduling region to ``u_port_6``) to
+55 ps:

* repair buffers that the placer put into the scheduling region's group were
  dragged up to 224 um into it; the group now keeps only its own units;
* the register-bus copies are no longer held in the region, so each sits by
  its partition;
* hold-buffer cells (HB*) are kept out of port buffering and setup and
  electrical repair (3,931 of them were repeaters before);
* scan is stitched after timing-driven placement, which cut scan-in buffers
  from about 2,130 to 474.

Run 008 placed the same flow at ``CLASSES`` = 6. The partitions grow from 66
to 79 um in height, which narrows the band between the partition row and the
SRAM field, and the top's repeaters rose from 10,388 to 31,981.

====  ========  ===========  ==========  ============  ============  =========
run   CLASSES   WNS (ps)     TNS (ps)    placed cells  repeaters     area um2
====  ========  ===========  ==========  ============  ============  =========
005   8         -42          -274        72,372        about 40,000  72,197
006   4         -124         -422        46,310        12,936        57,915
007   4         +55          0           47,270        10,388        58,007
008   6         +79          0           73,506        31,981        n/a
====  ========  ===========  ==========  ============  ============  =========

Not checked: routing. About 16,000 cells sit in the 18 to 30 um band between
the macros and the partitions, so congestion there is the next risk.
