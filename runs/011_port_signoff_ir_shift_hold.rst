011: ingress_port: second sign-off, IR drop at the FIFO macros and shift hold
=============================================================================

Stage reached: GDS and views, then ``signoff run signoff/ingress_port.toml -j 4
--record`` (22 min 9 s). The RTL had changed to ``CLASSES`` = 4 (11,904 logic
cells), and the die is 54 x 66.15 um. The configuration now had the packet
buffer model, the ``[[allow]]`` entries and the crossings. Note that the layout
was rebuilt while the run's last check (drc) was still going. Its drc result
stands for the layout it began with.

Verdict SIGNOFF FAIL, 24 checks passed, and failed: ir, gatesim, mutants.

.. code-block:: text

   FAIL  ir       fail drop/VDD: 1.1841 % (at most 0.5), 8.29 mV at u_fifo.u_macro_1 (26.8, 43.104)
                  fail drop/VSS: 1.0147 % (at most 0.5), 7.1 mV at u_fifo.u_macro_1 (26.8, 42.336)
   PASS  slack    hold/shift/FF 0.000399 ns (at least 0), u_mac_rx.write_gray[5]$_SDFFE_PP0P_/QN
                  to u_fifo_read.g_write_sync[5].u_sync.stage_1$_DFF_P_/D

IR drop. The standard cells saw under 1 mV. All of the drop was at the three
FIFO macros, whose supply pins are eleven M4 bars a net, 5.9 um long and 0.096 um
wide, crossed by a single M5 strap of each net at the cell grid's 4.32 um pitch.
Each macro draws about 1.1 mA (0.8 mW), which then runs up to 3 um along an M4
bar into one via. The macro grid now has M5 straps of its own at 1.08 um pitch,
joined down to the M4 pins and up to the M6 straps. Signal pins are kept only
off the straps that reach the die edges, since the macro straps stop at the
macro.

Shift hold. Shift mode puts scan_clk on both clock ports, so the Gray pointer
paths from the MAC tree (111 ps) into the core-side synchronizers (core tree
150 ps) are timed for hold there, while functional mode has no hold check on
them. The flow timed functional mode alone and left them at +0.4 ps. The stages
from the clock tree on now load both modes, each at both corners, and repair hold
in all four scenes. At the clock tree the flow found them at -1.7 ps on the
rebuilt layout and padded them.

gatesim and mutants fail on the top's RTL and bench, not on the partition (see
the open items of the report).

================================ ================ ================
figure                           before           after
================================ ================ ================
IR drop VDD / VSS (sign-off)     1.18% / 1.01%    0.38% / 0.42%
worst IR drop place              macro_1 pins     clkbuf_macro, beside macro_1
shift hold, FF (flow, extracted) not timed        +8.6 ps
hold buffers (flow)              528, 1.63%       575, 1.68%
================================ ================ ================

The after figures of IR drop come from ``--only power,ir,grid`` on the rebuilt
layout. The whole run that follows covers the rest.
