010: ingress_port: first whole sign-off of the routed partition
===============================================================

Stage reached: GDS and views, then ``signoff run signoff/ingress_port.toml -j 4``
(23 min 49 s). RTL with ``CLASSES`` = 8, die 54 x 92.61 um.

The layout passed everything that it is judged by: placement, grid, macros,
routing, drc, lvs, equiv, rtl, parasitics, corners, slack, clocks, electrical,
sdc, constrained and exceptions. The verdict was SIGNOFF FAIL on the
configuration and the bench:

.. code-block:: text

   FAIL  structure  fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input":
                    reg_addr[0], reg_addr[1], reg_wdata[24], reg_wdata[25], reg_wdata[26] and 5 more
   ERROR bench      error run: the bench does not build: %Error-MODMISSING: rtl/sram_256x128.sv:11:3:
                    Cannot find file containing module: 'fakeram_256x128'
   ERROR coverage   error run: the bench does not build: %Error: Cannot find file containing module:
                    'rtl/top_desc_fifo.sv'
   ERROR gatesim, mutants, power, ir: the same two build errors
   FAIL  crossings  fail unlisted/func: 16 crossings with no [[crossing]] entry
   ERROR record     error run: runs/signoff.csv has no row for ingress_port

Causes and fixes:

* The partition is tested in the top's bench, which instantiates the packet
  buffer macros. The partition's configuration had no ``[[macro]]`` entry for
  ``fakeram_256x128``. It now names its model. The missing
  ``rtl/top_desc_fifo.sv`` was an RTL file being rewritten during the run. Both
  builds passed in the next run.
* The unread inputs are real and follow the register map: registers are whole
  words, so ``reg_addr[1:0]`` is not decoded, and no partition register has a
  field above bit 23. Both are listed under ``[[allow]]`` with that reason.
* The crossings are listed from the drafts: the Gray pointers and the reset
  status bits as synchronisers, and the MAC reset as a reset in functional mode.
  The FIFO words cross inside the register file macros, where the check sees no
  crossing. A ``qualified`` entry for them was tried and failed as matching
  nothing, so none is kept.
* The record row is written by the next run with ``--record``.

Figures (sign-off's unless marked as the flow's):

=================================== ==============================
figure                              value
=================================== ==============================
setup WNS, func, SS                 +47.1 ps, TNS 0
hold WNS, func, FF                  +7.6 ps, TNS 0
setup WNS, shift, SS                +2,461 ps, TNS 0
hold WNS, shift, FF                 +5.9 ps, TNS 0
core_clk mean insertion SS/TT/FF    151 / 112 / 90 ps
mac_rx_clk mean insertion SS/TT/FF  124 / 93 / 76 ps
clock skew figure                   43.5 ps
port skew, core_clk / mac_rx_clk    10.6 / 4.4 ps (SS)
clock slew at registers (TT)        26.4 ps
GR overflow (flow)                  0
router violations                   0
placed cells                        20,904
cell area / macro area              2,950 / 306 um2
utilization                         65.8%
hold buffers (flow)                 902, 54.7 um2, 1.85% of cell area
SLVT share (project script)         3.9%
floorplan to fill (flow)            64 s
=================================== ==============================

Unchecked in this run: everything that needs the bench (bench, coverage,
mutants, gatesim, power, ir).
