Integration
===========

``ingress_buffer`` is delivered as a hardened block of 480 x 240 um in ASAP7, with its
eight ``ingress_port`` partitions and sixteen ``fakeram_256x128`` macros inside. These
notes give what chip integration needs to place and connect it. Each figure names the
run it comes from. Run 052 is the closing run, in which both levels passed sign-off and
every own check, and its layout is the delivered one. Ports and registers are defined in
the Interface note and the design's reasons in the Specification.

Outline and keep-out
--------------------

The block is built and signed off in orientation N. The MAC ports then face north, the
cell output faces south toward the pipeline slice, and APB and test face west. The east
edge has no pin. We have not checked any other orientation.

=================== ==================================================================
item                value
=================== ==================================================================
outline             (0, 0) to (480, 240) um, 115,200 um2
standard-cell rows  x 1.08 to 478.87 um, the full height, cut around the macros and the
                    keep-out
signal layers       M1 to M7 (routing from M2)
supply layers       M9 mesh over the whole outline, M8 mesh outside the partitions, M9
                    straps as supply pins
partitions          ``u_port_N`` at (3.024 + 60N, 160.11) um, 54 x 72.63 um, N
                    (run 052)
packet buffer       16 macros of 16.72 x 84 um in upright pairs from y 54 um, five
                    pairs west of the keep-out and three east
=================== ==================================================================

The mesh leaves the chip no routing layer across the block.

The process and thermal monitor goes into the keep-out of the Specification (section
Floorplan), 83 x 83 um centred at (288, 96). The layout keeps a box 0.5 um larger on each
side clear of cells and of M1 to M6, from x 246 to 330 um and y 54 to 138 um. The macro
pair to its west stands flush against it, so no gap is left between them.

Over the keep-out the block runs M7 signal wires (32 nets in run 052) and its M8 and M9
mesh. The block surrounds
the keep-out on M1 to M6 and reserves nothing for the monitor's own supply or signals.

Pins
----

Every signal pin lies on the die edge, as a 24 x 84 nm shape on M5 on the north and
south edges and an 84 x 24 nm shape on M4 on the west edge. They are placed by
``flow/ingress_buffer/floorplan.tcl`` (section PINS), which confines each group to a
stretch of its edge and leaves the order within that stretch to the pin placer. The bits
of a bus are therefore not in index order. The tables give the stretches in the routed
layout of run 052, and the exact place of each pin is in that layout's DEF.

North edge, M5. The pins of MAC port ``N`` stand over ``u_port_N``. Of the 1,168 MAC
pins 1,160 lie straight above the partition pin that they feed and the others within
0.48 um of it, except ``mac7_rx_clk``, 33.89 um west of it. Positions are given as x - 60N,
which is the same for every port except where noted.

=============================================== ===== ========================================
pins                                            count x - 60N (um)
=============================================== ===== ========================================
``macN_rx_data``                                128   5.34 to 15.23, 19.64 to 30.78 and
                                                      43.93 to 53.34
``macN_rx_rst_n``                               1     46.81
``macN_rx_clk``                                 1     50.84 (``mac7_rx_clk`` at 17.44)
``macN_rx_valid``, ``_sop``, ``_err``, ``_eop`` 4     52.76, 53.53, 48.44, 41.92
``macN_rx_empty``                               4     31.74 to 35.58, and 42.20 east of the
                                                      ``pfc_xoff`` bits
``macN_pfc_xoff``                               8     37.50 to 40.28
=============================================== ===== ========================================

South edge, M5, west to east.

====================== ===== ==========================================================
pins                   count x (um)
====================== ===== ==========================================================
``cell_valid``         1     227.77
``core_clk``           1     240.73
``core_rst_n``         1     243.32
``cell_data``          256   245.82 to 340.00, 170 of them from 323.00 on
``cell_port``          3     293.44 to 296.51
``cell_err``           1     294.40
``cell_eop``           1     294.59
``cell_bytes``         5     295.36 to 297.76
``cell_class``         3     295.45 to 295.64
``cell_sop``           1     296.12
====================== ===== ==========================================================

West edge, M4, north to south.

.. list-table::
   :header-rows: 1
   :widths: 60 8 22

   * - pins
     - count
     - y (um)
   * - ``apb_paddr[0]``, ``apb_paddr[1]``
     - 2
     - 239.20, 239.10
   * - ``scan_in[48]``, ``scan_in[49]``
     - 2
     - 238.43, 238.33
   * - ``apb_clk``
     - 1
     - 234.78
   * - ``scan_clk``
     - 1
     - 224.03
   * - ``scan_out``, 36 of the partitions' 48
     - 36
     - 166.72 to 163.36
   * - ``scan_in[0]`` to ``scan_in[47]``
     - 48
     - 163.26 to 158.75
   * - ``scan_out``, the other 12 of the partitions'
     - 12
     - 158.65 to 157.60
   * - ``apb_prdata``, ``apb_pwdata`` (18 bits), ``apb_paddr[15:2]``, ``apb_psel``,
       ``apb_penable``, ``apb_pready``, ``apb_pslverr`` and the top's 12 ``scan_out``, with
       ``test_mode`` (154.14), ``apb_rst_n`` (153.95) and ``apb_pwrite`` (150.59) among them
     - 83
     - 157.50 to 147.71 (``apb_pwdata[5]`` at 141.08)
   * - ``apb_pwdata`` bits 0 to 3, 6, 7, 11, 19, 22 to 24, 26, 27 and 31, with ``scan_en``
       (55.07) at their north end
     - 15
     - 55.07 to 42.88
   * - ``scan_in[50]`` to ``scan_in[59]``
     - 10
     - 1.69 to 0.83

The partition has its pins on M5 along its north and south edges, placed clear of its
own M5 straps by ``flow/ingress_port_floorplan.tcl`` (section PINS). M4 and M6 are kept
out of a 0.5 um strip along both edges, so that the top reaches the pins on M5 alone.
In run 052 the MAC ports and ``pfc_xoff`` are on the north edge (x 2.32 to 50.51 um,
``mac_rx_clk`` at 48.30), and the core-side ports on the south edge (x 1.45 to 52.52 um,
``core_clk`` at 21.90 and ``core_rst_n`` at 42.06). The north pins stand at least
0.192 um (four M5 tracks) apart. At two tracks the top's route left M4 markers between
neighbouring pins. Its supply pins are its M6 straps. Its rows fill the die, so its
edge rails and their via stacks reach past the outline (9 nm on M1 and M2, 17 nm on M3,
12 nm on M4, 23 nm on M5), and its abstract blocks each layer as far as they reach.

Supplies
--------

The supply pins are the M9 straps of VDD and VSS. They are 1.8 um wide, run the full
height of the block, and stand 1.2 um apart, one of each net every 6 um (79 of VDD
centred from x 7.52 to 475.52 um, 80 of VSS from x 4.52 to 478.52 um). Under them M8
straps of the same width run east-west, one of each net every 12 um, broken over the
partitions, and via stacks take the supply down to the top's M5 straps, the partitions'
M6 pins and the SRAMs' M4 pins. ``flow/ingress_buffer/power_grid.tcl`` places them so
that each partition's centre lies midway between a VDD and a VSS strap.

Sign-off feeds the mesh from bumps, which ``scripts/bump_sources.py`` writes into
``signoff/ingress_buffer.bumps.toml`` from the top's floorplan:

=========== =================================================================================
item        value
=========== =================================================================================
columns     16, at x 15 to 465 um every 30 um
rows        6, at y 211, 175, 139, 103, 67 and 31 um
nets        VSS at (15, 211), alternating along rows and columns, 48 bumps of each net
pad         16 um, feeding each M9 strap of its net under it (two per pad) at eight points
            2 um apart
=========== =================================================================================

The two northern rows lie over the partition row (y 160.11 to 232.74 um in run 052), so
that each partition has two bumps of each net over it. We count the drop from these
points, so the chip's bumps or redistribution must feed the M9 straps at least as
densely for the figures below to hold. Any drop above M9 is outside the block's budget.

The 2% static drop limit of the Specification (section Power) is shared between the
levels, because their drops add:

====================== ====== ================= ==============================================
level                  share  drop, VDD / VSS   power it rests on
====================== ====== ================= ==============================================
partition grid         0.5%   0.40% / 0.50%     16.9 mW per partition (its sign-off figure),
                                                with 0.8 mW per FIFO macro
top grid and mesh      1.5%   1.02% (7.16 mV)   258.3 mW for the block on the bench's
                              / 1.22% (8.52 mV) workload at TT (sign-off), with 16.9 mW per
                                                partition and 3.5 mW per SRAM
====================== ====== ================= ==============================================

Both rows are from run 052. The partition's VSS drop is 0.495%, at a FIFO macro's clock
buffer (7.29, 57.24). The top's worst drop lies on VDD inside ``u_port_0`` (30.0, 192.5)
and on VSS inside ``u_port_1`` (90.0, 192.3).

Clocks
------

Each clock pin has a clock mux beside it, which passes ``scan_clk`` instead while
``test_mode`` is high. The core clock runs from its mux at the south edge through a
trunk of strong buffers to the band under the partitions, where four nodes carry the
partitions' core pins, and to taps along the band and the spine, below which the tree
builder's trees reach the registers. Clock gates stand among the registers that they
drive. Insertion is measured at SS from the pin to the flops, on the routed top with
extracted parasitics and both levels loaded flat (run 052):

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - clock
     - pin
     - period
     - insertion at SS
   * - ``core_clk``
     - south, x 240.73 um
     - 0.94118 ns
     - 297 to 335 ps at the top's flops (mean 315), 283 to 299 ps at the SRAM clock pins,
       311 to 366 ps at the partitions' flops (mean 337); the partitions' pins 184 to
       225 ps (the clock tree stage's placement estimate)
   * - ``macN_rx_clk``
     - north, over ``u_port_N``
     - 2.5597 ns
     - 129 to 135 ps at the partitions' MAC flops, 143 to 148 ps in ``u_port_7``
   * - ``apb_clk``
     - west, y 234.78 um
     - 10 ns
     - 193 to 195 ps at the top's APB flops (routed top, the project's clock check)
   * - ``scan_clk``
     - west, y 224.03 um
     - 10 ns
     - ``shift`` and ``capture`` only

Core-clock skew is 68 ps over the 35,410 unscheduled core flops of both levels, against
100 ps, and MAC-clock skew is 6 ps, against 80 ps. The top's flops and the SRAM clock pins
come at most 335 ps after the pin, against the Specification's 350 ps.

The partition's timing views (run 052) give its own insertion from its clock pins to its
flops. At 40 ps of input slew, for the rising edge, minimum and maximum:

================ ============= ============= =============
partition pin    SS            TT            FF
================ ============= ============= =============
``core_clk``     100 / 127 ps  79 / 100 ps   67 / 85 ps
``mac_rx_clk``   79 / 90 ps    61 / 70 ps    51 / 60 ps
================ ============= ============= =============

The port budgets of the Specification (section Clocks) count from the mean arrival of
each clock at the block's registers, not from its pin. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output. The delivered
constraints of each corner write each port delay from the reference register whose
clock arrival stands nearest that corner's mean; the files ``*.arrivals.txt`` of the
hand-off name the register of each clock, mode and corner. On the routed top of run
052, with the sign-off's extraction, the means from the clock pin are:

=============== =========== ======= ======= =======
clock           mode        SS      TT      FF
=============== =========== ======= ======= =======
``core_clk``    ``func``    291 ps  231 ps  200 ps
``apb_clk``     ``func``    180 ps  137 ps  115 ps
``scan_clk``    test modes  548 ps  437 ps  380 ps
=============== =========== ======= ======= =======

The MAC ports of the top count from their MAC clock's pin, since the top has no register
on a MAC clock. The partition's ports count from its own registers: 122, 93 and 79 ps
after its ``core_clk`` pin at SS, TT and FF, and 86, 66 and 55 ps after ``mac_rx_clk``
(run 052).

A timer reads a port delay given against a reference register at that register's clock
arrival. For the setup check of an output the sign-off counts from the register's late
arrival, and the hand-off's load test from its early arrival with the credit for the
clock path that the two registers share, which is up to 13 ps tighter where an output
is the worst path of the partition (run 052; ``flow/handoff_differences.txt``). At the top
no output is the worst path in any session.

The only scheduled offsets are at the 16 SRAM clock pins, 40 ps before the mean of the
unscheduled core flops, for the read data (Clock schedule). In run 052 they landed 33 to
48 ps early. No offset reaches the block's pins.

Resets
------

``core_rst_n``, ``macN_rx_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the
pins. Each enters a three-stage synchronizer on its own clock, and every flop behind it
has a synchronous reset, so a reset acts only while its clock runs. ``core_rst_n``
reaches every core register of both levels at the same edge. They leave reset at the
fifth core edge counted from the first that samples the pin high, and take as many edges
to enter it. Inside the block each reset is bounded like a crossing, to one core period
on its way to the synchronizer, with no hold check. In ``test_mode`` the synchronizers
pass the reset pins straight through.

A reset of one domain alone does the following (Interface note, section Resets):

=================== ==================================================================
reset alone         what is seen
=================== ==================================================================
``core_rst_n``      no cell is presented, the buffer, queues, counters and registers
                    return to their reset values, APB accesses end with ``pslverr``,
                    and each MAC side drops words until the core side is up again and
                    a new packet starts
``macN_rx_rst_n``   port N's MAC side drops its words once the reset has passed the
                    synchronizer, its open packet is closed as errored, and the other
                    ports and the core go on. After the reset, words are taken from the
                    first ``sop`` once the core side has realigned the FIFO.
``apb_rst_n``       the access in progress is abandoned; ``pready`` can still rise at
                    the first three APB edges after ``apb_rst_n`` falls, while the
                    reset passes its synchronizer, and such an access is complete.
                    The register write of an abandoned access is made in full or not
                    at all, and the registers keep their values. The next access is
                    served with wait states until the bridge's core half is ready.
=================== ==================================================================

At power-up every reset must be asserted together, with every clock running, for as
long as the Interface note (section Resets) requires. The FIFO pointers of each port have
no reset of their own, and with ``core_rst_n`` and the port's MAC reset asserted together
the FIFO's reset handshake clears both (Specification, Resets). After that the resets may
be released in any order:

* A MAC side comes up only after it has seen the core side up, so it waits parked
  whichever of the two resets goes first.
* The bridge's core half leaves reset with ``apb_rst_n`` alone. While ``core_rst_n``
  holds the core in reset, it ends every APB access with ``pslverr``, and an access that
  starts after ``core_rst_n`` rises is served normally. Software configures the block
  after both.

Scan
----

The block has full scan with muxed-D flops (``SDFH``) on 60 chains, stitched by location
in the layout, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``. In shift ``test_mode``
and ``scan_en`` are high and every flop is clocked by ``scan_clk``. ``scan_en`` drives all
38,007 scan flops and the test enable of every clock gate. The SRAM and FIFO macros are
not on the chains. Chain lengths in the routed netlists of run 052:

=================== ============================== =============== ==========================
chains              flops of                       clock in func   flops per chain
=================== ============================== =============== ==========================
6N (N = 0 to 7)     ``u_port_N``, MAC side         ``macN_rx_clk`` 313
6N+1 to 6N+5        ``u_port_N``, core side        ``core_clk``    654, 654, 654, 654, 651
48 to 58            the top, core side             ``core_clk``    844 (48 to 57), 834 (58)
59                  the top, APB side              ``apb_clk``     93
=================== ============================== =============== ==========================

The longest chain has 844 flops, so a load takes 844 cycles of ``scan_clk``, 8.44 us at
its 10 ns period. The shift constraints give the tester 30% of the period on either side
of every data pin (3 ns).

The capture cycle (``test_mode`` high, ``scan_en`` low, every clock mux passing
``scan_clk``) is timed as the mode ``capture`` at both levels and flat, with the shift
mode's period, uncertainties and tester shares. It excludes no path: the Gray pointers,
the FIFO's reset handshake, the MAC reset past its synchronizer and the bridge's
handshake and held data are timed from one ``scan_clk`` edge to the next, and all meet
hold at FF (figures in the README, run 052). Pattern generation therefore need not mask
any flop for timing; a capture may launch and capture across the former clock domains
in the same pulse.

Inside the block ``scan_clk`` reaches each partition at its two clock pins, ``core_clk``
and ``mac_rx_clk``. The Specification (section Partition interface) sets the budget
between them. At every corner the arrival at ``mac_rx_clk`` may be up to 50 ps before or
after the arrival at ``core_clk``.

* The partition's shift constraints hold its timing to that difference. Each pin has a
  clock of its own with the same edges, and 50 ps of uncertainty stands between the two
  in both directions, on top of the 8 ps hold and 200 ps setup uncertainty of
  ``scan_clk``.
* The top meets it by structure. In shift both pins take ``scan_clk`` through the core
  clock's trunk, which ends beside each partition, and the MAC pin's clock mux takes its
  test clock from that trunk's tap, so the two paths share everything but the last tap
  to each pin.

On the routed top of run 052 the MAC pin comes 30 to 36 ps after the core pin at SS and
20 to 24 ps after it at FF, within the budget at both corners, since both pins take the
same trunk up to the band. The tester's reference is the mean arrival of ``scan_clk`` at
all registers, which the core flops set, so the partition's MAC inputs count from its
core pin in shift. In ``test_mode`` each MAC reset pin reaches the MAC-side flops past its
synchronizer. The partition's functional timing view has no arc for that path, and its
shift and capture views have (see Hand-off views). A delay cell at each partition's
reset pin keeps that path's hold, and six partitions have more. The further cells are
added on the finished layout by the pads stage (run 052), where the top timed with the
partition's shift view kept -18.5 to +1.1 ps of hold at FF at ``u_port_0`` to
``u_port_3``, ``u_port_6`` and ``u_port_7``, less than the stage's 8 ps margin, counted
from the tester's reference at the top's own registers; ``u_port_1`` took two further
cells and the other five one each. With them the eight pins meet hold in shift at FF by
11.2 to 35.8 ps.

PFC status
----------

``macN_pfc_xoff[7:0]`` leave the block on the north edge over ``u_port_N``. Bit ``p`` is
the XOFF state of the class that PCP ``p`` maps to (Interface note, section Packets).
Each bit comes from a core register in the partition. The status is quasi-static and the
MAC synchronizes it, so the block bounds the path from the register to the pin to one
core period (941 ps) and checks no hold on it. The MAC must take each bit through a
synchronizer of its own clock, and the eight bits can reach it in different cycles.

Registers
---------

The APB slave is APB3 on ``apb_clk``, with a 16-bit byte address whose bits 1:0 are
ignored. The top's registers lie at 0x0000 to 0x0FFF and port ``N``'s at
0x1000 x (N + 1), so the map ends at 0x8FFF. The registers, their resets and the error
rules are in the Interface note, section Registers.

Hand-off views
--------------

``make handoff``, after ``make signoff``, writes the views of both levels from their
routed databases and the sign-off's extraction into ``build/handoff``, with a manifest
(``MANIFEST.rst``) that names each file, how it was made and the commit it was built
from:

* GDS of each level, the top's with its partitions and macros merged
* LEF abstracts of both levels, with the pins, the obstructions by layer and the supply
  pins
* Liberty of each level for ``func``, ``shift`` and ``capture`` at SS, TT and FF, named
  ``LEVEL_MODE_CORNER.lib``, each written in a session of its own from that mode's
  constraints without driving cells; the partition's are the views that the top was
  built and signed off with
* gate-level netlists of each level, with and without supply connections
* SPEF of each level: the sign-off's own extraction of the routed layout, which it
  timed at every corner
* constraints of each level for ``func``, ``shift`` and ``capture`` at SS, TT and FF
  (``LEVEL.MODE.CORNER.sdc``) that stand alone, every number and reference pin written
  out, with the arrival files above
* flat constraints of the top for each mode and corner
  (``ingress_buffer.MODE.CORNER.flat.sdc``), read after the top's constraints of the
  same mode and corner when both netlists are linked flat. They hold what the
  partition's own constraints add there: the doubled derate of the FIFO macro and, in
  ``func``, the bounds of the 120 crossings inside the eight partitions (one core
  period, clock latency left out, no hold check, into the first stage of each Gray
  pointer, up, parked and core-up synchronizer). Without them the timer takes those
  crossings as paths between unrelated clocks; declaring the clocks asynchronous
  instead would drop the bound that keeps each Gray pointer's bits in order.

Which view serves which analysis at the chip level:

======================================= ===============================================
analysis                                views
======================================= ===============================================
functional setup and hold               ``ingress_buffer_func_slow.lib`` (setup),
                                        ``ingress_buffer_func_fast.lib`` (hold),
                                        ``ingress_buffer.func.CORNER.sdc``
power and typical timing                ``ingress_buffer_func_typical.lib``
scan shift                              ``ingress_buffer_shift_*.lib``,
                                        ``ingress_buffer.shift.CORNER.sdc``
capture cycle                           ``ingress_buffer_capture_*.lib`` (setup at SS,
                                        hold at FF),
                                        ``ingress_buffer.capture.CORNER.sdc``
the block as a netlist (flat)           both netlists, both SPEFs (the partition's under
                                        each ``u_port_N``),
                                        ``ingress_buffer.MODE.CORNER.sdc`` and then
                                        ``ingress_buffer.MODE.CORNER.flat.sdc``
a partition alone, or the top with      ``ingress_port_MODE_CORNER.lib`` of the mode
partitions as macros                    being timed, and ``ingress_port.lef``
placement, routing, DRC, LVS            ``ingress_buffer.lef``, ``ingress_buffer.gds``,
                                        ``ingress_buffer.pg.v``
======================================= ===============================================

Only the test views carry each partition's MAC reset arc past its synchronizer
(Specification, Partition interface). The top's own sign-off reads the functional
partition view in every mode, since it takes one view a corner for a hardened block;
those paths are timed by the flat timing, by the layout stage that pads the MAC reset
pins and by the load test below.

The hand-off loads each level's delivered LEF, Liberty, netlist, SPEF and constraints,
the top with the partition's delivered views of the same mode and corner, in a fresh
session of the layout tool for every mode at SS, TT and FF, 18 sessions in all, and
puts each worst setup and hold beside the sign-off's figure of the same level, mode
and corner (``load_test_table.rst`` in the hand-off). A difference of more than 2 ps
fails the hand-off unless ``flow/handoff_differences.txt`` gives its cause, naming the
start or end of the worst path. In ``shift`` and ``capture`` the load test reads the
partition's view of the mode, whose MAC reset arc past the synchronizer the sign-off's
functional view lacks, so its worst top setup path there is ``mac1_rx_rst_n`` into
``u_port_1`` (+5,686 ps at SS against the sign-off's +5,914 ps, run 052); its worst hold
at FF is that of the sign-off (+5.3 ps). Six more
sessions link both delivered netlists flat, with both SPEFs, the top's constraints and
then the flat ones, for every mode at SS and FF, and list each endpoint of a path
between two clocks with what bounds it. In ``func`` each such endpoint must be bounded
by a maximum delay and have no hold check, and the partition copies must hold 120 of
them, or the hand-off fails.

Estimates
---------

The SRAM (``fakeram_256x128``) and FIFO (``fakeregfile_32x46``) macros have typical views
only, which give the same timing at every corner (for the SRAM, 218 ps access and 50 ps
setup and hold). Their cell delays take twice the usual derate (10% instead of 5%).
These figures rest on them and are estimates:

* setup and hold of every path into and out of the macros at both levels, the SRAM read
  path and the hold at 2,208 SRAM inputs among them
* the SRAM clock offsets of the Clock schedule, which are set for the read data's clock
  to output at SS
* the power of the block (258.8 mW) and of each partition (16.9 mW), which count 3.5 mW
  per SRAM and 0.8 mW per FIFO macro
* the static drop of both levels, which rests on those powers

The layout flow's IR estimate
-----------------------------

The layout flow's own IR estimate is not to be trusted for the partitions. It gives each
partition only its Liberty leakage, not its 16.8 mW, so it reads low wherever the
partitions set the drop. On run 028's layout, with the worst drop at the centre of
``u_port_7``, it read 1.16% and 1.41% (VDD and VSS) where the sign-off read 1.13% and
1.96%. In run 030 the worst drop moved into the spine, and the flow read 1.27% and 1.40%
against the sign-off's 1.11% and 1.23%. The current bump plan was chosen with an
estimate outside the flow that does give each partition its 16.8 mW, which put the plan
at 1.17% and 1.33% on run 028's layout (run 030). Only the sign-off's figure counts, and
a change near the partition row is judged with the partitions' own power.
