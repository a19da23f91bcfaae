Specification
=============

The ingress buffer takes the receive streams of eight 50GbE MACs, each on its own clock,
and hands one 32-byte cell per core cycle to the pipeline slice to the south. The MACs
offer 400 Gb/s and the slice takes 272 Gb/s, so the block absorbs bursts and shares the
slice's cycles among the ports. It is one of 32 port groups of the switch.

The block has two levels. ``ingress_port`` holds everything that belongs to one MAC
stream. It is hardened once and placed eight times, as ``u_port_0`` to ``u_port_7`` in
MAC order. ``ingress_buffer`` is the top. It holds the shared 64 KB packet buffer, the
bank scheduler, the 64-slot port calendar, the cell output and the APB slave.

Ports, registers, packet outcomes, the scheduling rules and what each reset does at the
ports are given in the Interface note. This specification does not repeat them. It
covers what the Interface note leaves to the design. Sizes marked "estimate" are
recomputed from the first synthesis.

========================= ===============================================================
item                      name
========================= ===============================================================
levels                    ``ingress_port`` (partition), ``ingress_buffer`` (top)
modes                     ``func``, ``shift``, ``capture``
clocks, top               ``core_clk``, ``mac0_rx_clk`` to ``mac7_rx_clk``, ``apb_clk``,
                          ``scan_clk``
clocks, partition         ``core_clk``, ``mac_rx_clk``
size parameter            ``CLASSES``, buffer classes per port, 8 planned, 4 to 8
                          accepted, 5 set in the package (never per instance)
========================= ===============================================================

Data flow
---------

In each port partition:

1. MAC side, on ``mac_rx_clk``. An input register, a framing check and the write port of
   a 32-word two-clock FIFO built from three ``fakeregfile_32x46`` macros. An entry has
   138 bits: 128 data bits, sop, eop, four empty bits, err, an overflow mark and two spare
   bits. The MAC cannot be stopped, so when the FIFO is full the rest of the packet is
   dropped and the packet is closed with an error word. One entry is always kept free for
   that word. The bench reaches these rules only by holding ``core_clk`` low for about
   170 ns, outside the stated clock, while every port sends at line rate. The held clock
   stands for a core side that reads nothing from the FIFO for longer than its 31 data
   words last at line rate (about 84 core cycles), which at the stated clocks the urgency
   rule is there to prevent (see PFC and urgency).
2. Core side. The FIFO read port, classification at the first cell, and assembly of two
   words into a 256-bit cell.
3. Admission of each packet at its first cell, and the hold-one-cell rule.
4. Per-class circular FIFOs within their regions, with occupancy, tail drop, XOFF state
   and counters.
5. Write staging of two entries, written in order. The head entry drives ``wr_*`` from
   registers.
6. Read descriptors. A round robin over the classes that have written, unread cells
   picks the next class, and its (class, address) pair is pushed under credits into the
   port's descriptor FIFO at the top.

At the top:

1. The slot arbiter, which grants one read per cycle from the calendar, with
   reassignment of idle or paused slots.
2. The bank scheduler, which places up to three writes in the groups that the read
   leaves free.
3. Four write lanes, one per group. Each lane is an AND-OR of the eight partitions' head
   entries (data, address and meta) under registered selects, built as two OR chains
   along the spine that meet beside the group's macro pairs, and registered there. Each
   partition has a lane segment in the spine under it, which ANDs its head entry with its
   four selects and ORs it into the four chains that pass; only one partial word per lane
   crosses between neighbouring segments. The lane and group write registers have one
   clock gate per 32 bits.
4. The packet buffer: sixteen ``fakeram_256x128`` macros in four bank groups.
5. Cell metadata, two bits per cell (4,096 flops) beside the read mux. The flops are
   clock-gated by row group rather than load-enabled.
6. The read path: the read mux, tags, start-of-packet state per port and class (64
   bits) and the output register at the south edge. The read mux is a chain of merges
   along the spine, one under each group's pairs west of the keep-out and one under the
   three pairs east of it, so that one merged word runs under the keep-out.
7. The APB bridge and a pipelined core-clock register bus to the top registers and the
   eight partitions. All configuration lives in the core domain.

Pipeline
--------

The calendar grant and the write placement are made in the same cycle ``t``. Edge ``n``
is the clock edge that starts cycle ``t+n``, and each row names the register loaded there.

==== ================================================== ===================================
edge read                                               write
==== ================================================== ===================================
0    grant of port, descriptor and group                placement of up to three writes
1    address into the spine                             lane selects registered,
                                                        ``wr_grant`` high
2    address at the group                               lane register in the spine
3    group address register                             group write register
4    SRAM edge                                          SRAM edge
5    read data after the group mux, in the spine
6    output register at the south edge
==== ================================================== ===================================

A cell granted in cycle ``t`` is on ``cell_*`` in cycle ``t+6``, which is the
specification's limit for grant to output. The pipeline's slot timing fixes it, so no
stage can be added.

Reads and writes reach the SRAM after the same four stages. Two orderings follow, and
RTL assertions state both:

* A cell is never read before its write. A descriptor is pushed only after the write
  grant has been seen, so the earliest read grant comes five cycles after the placement
  and reaches the SRAM at cycle nine, against cycle four for the write.
* A freed cell is never rewritten before its read. The credit returns in the cycle after
  the read grant, so a new cell can take the address two cycles after the grant at the
  earliest. It reaches staging and is placed no earlier than cycle three, and its SRAM
  edge is at cycle seven, against cycle four for the read.

Write placement. The top raises ``wr_grant`` from a register in the cycle after it places
a write, and the partition shows its next entry one cycle later. During the grant cycle
the top still sees the old entry, so it skips that port. A port can therefore be written
at most every second cycle, 0.5 cells per cycle, against 0.22 needed at the worst line
rate (see Sizes and margins). The second staging entry lets the assembler hand over the
next cell while the head waits for its group.

Descriptor credit loop. A port holds as many credits as its FIFO has entries. A credit
spent by a grant comes back as a grantable descriptor five cycles later:

====== ==================================================================================
cycle  step
====== ==================================================================================
t      the top grants a descriptor of the port and frees its FIFO entry
t+1    ``rd_credit`` is high, from a register
t+2    the credit count holds the credit, and the class round robin picks a descriptor
t+3    ``rd_valid`` is high, from the ``rd_*`` register
t+4    the descriptor is registered in the spine and written into the FIFO
t+5    the descriptor can be granted
====== ==================================================================================

A port that is read every cycle needs five descriptors in flight, so a FIFO of ``d``
entries bounds a lone port's read rate at ``d/5``. With four entries that is 0.8 reads per
cycle, which breaks work conservation when one port is backlogged and the others are
idle. Eight entries give one read per cycle and three spare entries. The spares cover
cycles in which the class pick has nothing ready, and one more register stage on the
route from a partition to the spine if placement needs it.

Cell address and bank groups
----------------------------

A cell address selects a depth half, a macro row and a bank group as the Interface note
gives in its Cell address section. Within an aligned row of four cells the fold is a
constant, so the four cells of a row always fall in four different groups. The map is
therefore one to one, and consecutive cells of one class rotate through all four groups.

The fold is needed because regions are carved on 4-cell boundaries. With a plain
``a[1:0]`` interleave, offset ``k`` of every region lies in group ``k mod 4``. When the
ports run in step on the calendar, all classes are backlogged and their heads sit at the
same offset, the class round robin then puts every descriptor of 64 consecutive cycles in
one group. Two-cell frames put 0.74 writes per cycle into the same group, the writes
wait, the MAC FIFOs fill and urgency gives the group to the writes. The reference model
shows reads falling to 16 in the worst 64 cycles and to 948 per 1,000 cycles on average
for 64-byte frames (design review, R1).

The fold XORs the class and port bits of the address into the group. For the reset carve
(``BASE = 256N + 64c``) offset ``k`` of the four classes of a port lies in four different
groups, and with eight 32-cell classes per port two classes share each group. The same
model runs then lose no read.

Admission and headroom
----------------------

The rules are in the Interface note, section Packets. The reasons behind them are these:

* A packet is admitted once, at its first cell, against the class's ``HEADROOM``. Under
  sustained oversubscription a region hovers near full. Admitting whenever one cell is
  free lets a frame start and then cuts it, which wastes read slots on fragments. Whole
  packets are dropped instead (design review, R2).
* A cell is held until the next cell arrives or the packet ends, because its metadata
  (middle, last, partial) is not known before. The held cell is written only with a
  second cell free, so that a cut can always write it as an errored end.
* A packet of ``n`` cells admitted with ``F`` cells free is written whole, even with no
  read in between, if ``n <= F``. With ``HEADROOM`` at least the longest frame in cells,
  an admitted packet is never cut. A frame longer than the headroom can be cut, and is
  counted in ``CUTS``.
* A runt has at most two cells and the first is held, so a runt never writes a cell.

The default ``HEADROOM`` of 48 cells (1,536 bytes) holds a 1,522-byte tagged frame. The
reset carve gives each port four regions of 64 cells, which leaves 16 cells above the
headroom in which a class keeps admitting. The default maps send every PCP and DSCP
value to classes 0 to 3, so every port takes traffic out of reset.

With eight live classes and equal carves each region has 32 cells, which is below the
default headroom, so every packet would be dropped (design review, S1). The largest frame
that such a class can take whole is 32 cells (1,024 bytes), with ``HEADROOM`` set to 32
so that packets are admitted only into an empty region. Software that needs eight
classes and standard frames carves unequal regions. Classes 4 to 7 are disabled at reset
for this reason.

Carve changes. A new carve is staged and takes effect once the class holds no cell and
has no open packet (design review, S2). Software writes ``BASE``, then ``LIMIT``, and
polls the pending bit of ``CLASS_STATUS``, which the ``LIMIT`` write sets. The pair
takes effect as that ``LIMIT`` write completed it; a ``BASE`` written while the bit is
set belongs to the next pair. Packets of the class are tail drops meanwhile, so a class that must not lose traffic is first mapped
elsewhere. Regions of different classes must not overlap, and the hardware does not
check it.

A cell counts in its class's occupancy from write staging until its credit returns, so a
cell is never overwritten before it has been read.

PFC and urgency
---------------

Each class has an XOFF state with hysteresis between ``XOFF`` and ``XON``. When ``XON``
is at or above ``XOFF`` the set condition wins. The defaults (``XOFF`` 0x7FF, ``XON`` 0)
never pause a region of fewer than 2,047 cells. Software sets ``XOFF`` so that the cells
which arrive between the pause request and the link partner's reaction still fit above
it. ``pfc_xoff`` leaves from core registers. It is quasi-static and the MAC synchronizes
it, so it carries a maximum delay of one core period and no hold check, and that reason
is written above the constraint.

``wr_urgent`` rises when the MAC FIFO, as the core side sees it, holds more than
``URGENT_LEVEL`` words (16 by default). At line rate a stalled port's FIFO gains 0.37
words per core cycle. Urgency therefore rises after about 46 cycles of stall and leaves
14 words, about 38 cycles, for the urgent write to win its group before the FIFO
overflows. Urgent entries go first in their group's round robin, and the slot arbiter
holds back any port whose next read lies in an urgent entry's group. Read cycles can be
lost only under urgency, which the throughput workload must never raise.

Read scheduling
---------------

The calendar and the reassignment of idle or paused slots follow the Interface note,
section Read scheduling. Slot reassignment and bank placement are each one-cycle loops
whose eligibility the same cycle's grant changes. We keep each loop inside one unit of
the top:

* The slot arbiter computes eligibility from state held at the top: the descriptor
  FIFO counts, the ``PAUSE`` register and the urgent-group flags, which it forms from
  registered partition outputs.
* The bank scheduler holds the state that keeps an entry from being placed twice (the
  port granted in the previous cycle).

No signal crosses a partition boundary inside either loop.

Clocks
------

================= ========== =========== ==================================================
clock             period     uncertainty insertion and skew (limits of this specification)
                             setup/hold
================= ========== =========== ==================================================
``core_clk``      0.94118 ns 30 / 8 ps   insertion at most 600 ps at partition flops and
                                         350 ps at top flops and macros, skew at most
                                         100 ps over unscheduled flops of both levels
``macN_rx_clk``   2.5597 ns  60 / 8 ps   insertion at most 600 ps, skew at most 80 ps
``apb_clk``       10 ns      200 / 8 ps
``scan_clk``      10 ns      200 / 8 ps  ``shift`` and ``capture`` modes only
================= ========== =========== ==================================================

The MAC period is that of 390.625 MHz plus 100 ppm.

We aim every unscheduled core flop of both levels at 280 ps +/- 35 ps from the core clock
pin. That band spends 70 ps of the 100 ps skew limit, and its top end leaves 35 ps under
the 350 ps limit at the top. The top's trunk is balanced to the partition clock pins and
to the spine taps, and the partition tree takes about half of the latency.

The aim is a means, and the limits above are the requirement. As built, the trunk runs
from the clock mux at the south edge 140 um north to the band under the partitions and
reaches their core pins about 184 to 225 ps after the clock pin at SS (the clock tree
stage's estimate, run 052), through the mux's
gates, three buffer levels of 30 to 38 ps each and up to 340 um of wire, and the
partition's own tree adds 128 to 142 ps on its routed layout. The partitions' flops
therefore come at 311 to 366 ps (run 052). The top's taps are padded toward the latest partition, but no further than
318 ps on placement estimates, and the spine's taps 22 ps less, for the wire that
routing adds along the spine. Clock gates stand among the registers that they drive.
On the routed top the top's flops come at 297 to 335 ps and the skew over the 35,410
unscheduled flops of both levels is 68 ps (run 052).

Scheduled offsets are limited to the SRAM clock pins and the group registers next to
them. At the top they are early only, from -30 to -150 ps. A late macro clock would break
the 350 ps insertion limit (280 + 150 = 430 ps) and would eat into the 50 ps hold margin
at 2,208 SRAM inputs (138 per macro). An early one gives the read out of the macro, which
carries the 218 ps access, up to 150 ps more. Each offset is realized within 15 ps of its
schedule after routing and is listed in the skew schedule with its path group and reason.

A clock mux behind the ``clock_mux`` wrapper sits at the top beside each clock pin and
selects ``scan_clk`` while ``test_mode`` is high. In ``shift`` and ``capture`` both
partition clock ports carry ``scan_clk``.

In ``shift`` the core tree carries ``scan_clk`` from the core clock mux, which takes it
from the ``scan_clk`` pin by a trunk of repeaters along the west and south edges. Each
MAC clock mux takes its test clock from that trunk's tap beside its partition (see
Partition interface). The APB clock mux takes it from the pin by a feed of its own,
padded with delay buffers so that the APB flops see it with the top's core flops. Shift
timing between the clock domains is then that of a single balanced tree.

The port budgets follow from the clocks:

=================== ================= =================================================
ports               external delay    left inside the block
=================== ================= =================================================
MAC inputs          1.15 ns           1.35 ns to the partition's input register
``cell_*``          0.375 ns          0.536 ns from the output register
APB                 5 ns in and out   4.8 ns
``macN_pfc_xoff``   none              maximum delay of one core period, no hold check
=================== ================= =================================================

Partition interface
-------------------

The ports and handshakes of ``ingress_port`` are in the Interface note, section Partition
ports. In ``shift`` and ``capture`` its two clock pins carry the same clock, and the
partition is timed to a budget for the difference between them.

Scan-clock budget. In ``shift`` and ``capture`` the top brings ``scan_clk`` to a
partition's ``core_clk`` and ``mac_rx_clk`` pins. At every corner the arrival at
``mac_rx_clk`` may be up to 50 ps before or after the arrival at ``core_clk``.

* The partition's shift and capture constraints hold its timing to that difference.
  Each pin has a clock of its own with the same edges, and 50 ps of uncertainty stands
  between the two in both directions, on top of the 8 ps hold and 200 ps setup
  uncertainty of ``scan_clk``.
* The tester drives the MAC inputs on the top's ``scan_clk``, at the mean arrival of
  the top's scan clock, which the partitions' core flops set. In ``shift`` and
  ``capture`` the partition's MAC inputs therefore count from the core pin's clock, and
  the MAC-side flops behind them close hold against the budget. Only scan chain 0,
  which runs on the MAC clock, counts from the MAC pin.
* The top meets it by structure. In ``shift`` and ``capture`` both pins of a partition
  take ``scan_clk`` through the core clock's trunk, which ends beside each partition.
  The MAC pin's clock mux takes its test clock from that trunk's tap rather than from a
  separate run from the ``scan_clk`` pin, so the two paths share everything but the last
  tap to each pin.

Timing views by mode. The partition has a timing view of each mode (``func``, ``shift``,
``capture``) at SS, TT and FF, each written in a session of its own from that mode's
constraints without their driving cells. The top's own flow and its sign-off take one
view a corner for a hardened block, the functional one, in every mode; the sign-off's
configuration reads no view by mode (run 042). The test views differ from the
functional one only at each MAC reset pin: with ``test_mode`` high the reset passes the
partition's synchronizer and reaches the MAC-side flops, so the test views hold a hold
check there and a setup check into those flops, where the functional view has a setup
check into the synchronizer's first stage and no hold check. At the top the paths from
``macN_rx_rst_n`` through ``u_port_N/mac_rx_rst_n`` into the MAC-side flops, setup and
hold in ``shift`` and ``capture``, are therefore timed only by the flat timing of both
levels (``make flat-timing``), by the stage that pads the MAC reset pins, which reads
the partition's shift view, and by the hand-off's load test, which reads the delivered
view of each mode. The minimum-period arcs of the clock pins follow each mode's period.

Resets
------

The Interface note, section Resets, gives what each reset alone does at the ports. This
section gives the mechanism.

Every flop uses a synchronous reset after a reset synchronizer, because ASAP7 has no scan
flop with an asynchronous reset. A synchronizer is three flops of ``sync_cell`` and
asserts and releases on its own clock. In ``test_mode`` its output follows the reset pin.
The ``clock_gate`` wrapper ORs the reset of its flops into the gate enable, so gated
registers are reset like the rest (design review, R4).

Core reset. ``core_rst_n`` is synchronized once at the top and sent out as a pipelined
synchronous reset. The top's own registers take stage five. Each partition takes stage
four on its ``core_rst_n`` port and adds its own register stage. Every core register of
both levels therefore leaves reset at the same edge. The stages fan out as a tree of
registers and are timed as ordinary single-cycle paths.

MAC reset. Each partition synchronizes its MAC reset in its own MAC domain. The MAC side's
write pointer has no reset, and the pointer pair is reset only by the handshake below.

MAC FIFO handshake. The write pointer (MAC side) and read pointer (core side) are reset
together by the four steps of the Interface note. A MAC reset ends the stream before the
MAC side leaves ``up``. No word sampled from the MAC edge at which the synchronized reset
falls is taken. At the next edge the MAC side writes its held word as the packet's end
(as sent with ``eop``, otherwise errored), and it lowers ``up`` one edge later, so the
core side sees the write pointer's last step first. The core side stays up when it sees
the MAC side leave, reads the FIFO empty and only then goes down, so every word that the
MAC side wrote is read. A packet still open at that point is closed as errored.

A Gray pointer must never step by more than one bit while the other side uses it, and
the handshake keeps both jumps away from their readers:

* The write pointer jumps to 0 only after the MAC side has seen the core side down.
  The core side uses it only after it has stayed unchanged, with ``parked`` seen and the
  MAC side not up, for eight core cycles in a row. A value caught halfway through the
  jump leaves the synchronizer within one cycle, so eight cycles leave a wide margin.
* The read pointer jumps only when the core side loads it while coming up. At that time
  the MAC side is parked and does not use it. The core side reports up four cycles after
  the load, so the MAC side, whose synchronizers have the same depth, never sees up
  with a read pointer still in flight.

The reference model checks both rules with per-bit skew and metastable capture at the
synchronizer inputs. In that model, reporting up in the same cycle as the load let the
MAC side see a read pointer that was never held.

At power-up neither pointer has a known value (design review, S4). Both resets are
asserted, the MAC side sees the core side down and clears its pointer, and the core side
loads 0. A packet that is open when the core side goes down is closed as errored. After
the handshake the MAC side takes words from the next ``sop``.

APB reset. The APB half of the bridge resets from its own synchronizer on ``apb_clk``.
The core half resets from the APB half's synchronized reset alone, carried into
``core_clk`` by a second three-stage synchronizer. The APB half clears its request at the
first APB edge after its synchronized reset falls. The core half enters reset 3 to 4 core
cycles after that reset falls, well inside the 10 ns APB cycle, so it is in reset before
it sees the request fall. It accepts a request only after it has seen the request low
since its own reset, so no request is replayed after a reset, however short (design
review, R7). The APB half's address, data and write-direction registers have no reset
and are loaded only while the request is low, so a write that the core half has started
is made in full with the values it was issued with. After its reset the APB half starts
an access only once it has seen the core half's ``up`` bit low and then high, so the
first access waits until the core half has left its own reset.

The core reset does not reset the bridge. While ``core_rst_n`` holds the core in reset,
the core half answers each access itself with ``pslverr`` and sends nothing to the
register bus, and it ends an access already on the bus in the same way.

Crossings
---------

* MAC side to core and back: the Gray write and read pointers and the ``up``,
  ``parked`` and core ``up`` status bits, each through three synchronizer stages.
* FIFO words: through the macros, qualified by the synchronized pointer.
* APB bridge: request, acknowledge and the core half's ``up`` bit through synchronizers,
  with the address, write data and read data held stable while they are read.
* Reset inputs: through the reset synchronizers.
* PFC outputs: from core registers to the MAC, quasi-static (see PFC and urgency).

``PORT_STATUS`` reads the FIFO level from the core side's synchronized pointer and the
MAC ``up`` bit from its synchronizer, so no register read adds a crossing.

Floorplan
---------

The die is 480 x 240 um (2:1, 115,200 um2). The keep-out for the process and thermal
monitor is 83 x 83 um (6,889 um2, 6.0%), centred at (288, 96), 60% across and 40% up. It
spans x 246.5 to 329.5 and y 54.5 to 137.5 and holds no cells and no routing or power on
M1 to M6.

::

   y=240 +------------------------------------------------------------------+
         | P0 | P1 | P2 | P3 | P4 | P5 | P6 | P7 |     MAC pins above       |
   y=140 +------------------------------------------------------------------+
         | G0  G0  G1  G1  G2a    |   keep-out   |  G2b  G3  G3             |
         | five macro pairs       |   83 x 83    |  three macro pairs       |
   y=52  +------------------------+--------------+--------------------------+
         | spine: lanes, scheduler, metadata, read mux, output, APB at west  |
   y=0   +------------------------------------------------------------------+
           south edge: cell output pins

* Partitions. Eight in a row along the north edge, in MAC order from west to east, each
  about 54 x 100 um with 6 um channels (8 x 54 + 7 x 6 = 474 um). The MAC pins and
  ``pfc_xoff`` are on each partition's north edge. ``wr_*``, ``rd_*`` and ``reg_*`` are on
  its south edge on M5. Along both pin edges a strip 0.5 um deep is kept free of M4 and
  M6, so that the pins are reached on M5 alone, and the abstract shows the top only the
  pins and their own wires there. The three FIFO macros sit between the MAC-side and
  core-side logic. P4 and P5 lie above the keep-out and reach the spine over it on M7. The row
  stands 22 um above the keep-out, so that the south-edge pins fan out and climb to M7
  in the band between, and the 5 um gap between group 2's lower pair and the keep-out
  is closed like the keep-out.
* Macros. Eight pairs of upright 16.72 x 84 um macros. The pins of a pair face an 8 to
  10 um channel that holds the group registers and hold buffers. Five pairs lie west of
  the keep-out and three east. Group 2 has one depth half on each side. The macros block
  M1 to M4, so the top routes over them on M5 to M7. Orientation puts ``rd_out`` at the
  bottom, toward the spine.
* Spine. The strip below the keep-out is the only east-west path on signal layers. The
  lane segments stand in a strip across its middle, one under each partition; the four
  partial lanes (4 x 269) and the east read data, merged on the east side first (256),
  pass under the keep-out in a corridor kept free of other logic. Each read merge stands
  in a strip along the top of the spine under its pairs.
* Pins. MAC ports on the north edge in MAC order above their partitions, the cell output
  on the south edge, APB and scan on the west edge, ``core_clk`` and ``core_rst_n`` on the
  south edge near the middle of the spine.
* Channels between partitions are no wider than 12 um.
* Layers. Partitions use M1 to M6 for signals and power. Top signals use M1 to M7.
  M8 and M9 carry power.

Power
-----

A partition's grid has M1/M2 rails, M5/M6 straps and pins on M6. The top has rails and
straps in its own areas, cut at the keep-out, and an M8/M9 mesh that feeds the partition
pins and the macros' M4 pins through via stacks. Feed points are modelled as bumps on M9.

* M8 straps are 1.8 um wide, one of each net every 12 um, so that the stacks down to the
  top's M5 straps stay as few as the M6 and M7 wires allow.
* M9 straps are 1.8 um wide, one of each net every 6 um, 1.2 um apart. Each partition's
  centre lies midway between a VDD and a VSS strap, since the drop at a partition is
  set by how far its M6 pins carry current to the nearest stack.
* Bumps stand on a checkerboard of 30 um columns and 36 um rows, the nets alternating
  along both, so that each net has a bump every 60 um along a row. The grid is set on
  the partition row, so that every partition has two bumps of each net over it, 15 um
  either side of its centre and 18 um above and below it. A bump is a 16 um pad that
  feeds the M9 straps of its net lying under it.

The 2% static drop limit is shared out because the drops of the two levels add. The
partition's own grid takes 0.5% and the top's grid with its mesh takes 1.5%. For IR
analysis each ``fakeram_256x128`` draws 3.5 mW and each ``fakeregfile_32x46`` 0.8 mW.

Test
----

The block has full scan with muxed-D scan flops (``SDFH``). Each chain holds flops of one
clock domain only, at most about 1,000, and the chains are stitched by location after the
first global placement. Scan ports are declared in the RTL and tied off until stitching.

* Partition: chain 0 holds the MAC-side flops (about 200, estimate) and chains 1 to 5
  the core-side flops (about 760 each, estimate).
* Top: chains 48 to 58 hold the core flops (about 840 each) and chain 59 the APB-side
  flops of the bridge (93), as the Integration notes' Scan table gives them.

Clock gates are ``ICGx1`` behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``. They gate the staging and assembly registers, the group write and lane
registers, the metadata rows, the configuration banks and the counters. The macros are
not on the chains.

Three modes are timed. ``func`` holds ``test_mode`` and ``scan_en`` low. ``shift`` holds
both high, so that every flop takes its scan input on ``scan_clk``. ``capture`` is the
capture cycle of a scan test: ``test_mode`` high and ``scan_en`` low, every clock mux
passing ``scan_clk``, so that every flop takes its functional input. In capture the
paths between the clock domains of ``func``, the FIFO's Gray pointers and reset
handshake in each partition and the bridge's handshake and held data at the top, become
timed paths from one ``scan_clk`` edge to the next, between clock pins that the
scan-clock budget lets differ, and the SRAM clock offsets still apply. Capture takes the
shift mode's period and uncertainties, is timed at SS for setup and at FF for hold at
each level and flat across the hierarchy, and excludes no path (run 042).

Sizes and margins
-----------------

Throughput per group. Eight ports at 390.625 MHz and 128 bits offer 25/68 words per core
cycle each. A read takes one group per cycle and the writes spread over four.

======================================== ======== ======== ========== ==========
traffic                                  writes   writes   reads +    writes per
                                         / cycle  / group  writes /   port and
                                                           group      cycle
======================================== ======== ======== ========== ==========
full cells at line rate                  1.47     0.37     0.62       0.18
65-byte frames with Ethernet gaps        1.66     0.42     0.67       0.21
65-byte frames, no gaps on the bus       1.76     0.44     0.69       0.22
======================================== ======== ======== ========== ==========

A 65-byte frame needs three cells for 85 bytes on the wire, which is why partial last
cells raise the write rate (design review, R8). Each group has one access per cycle, so
in the worst case 31% of each group's cycles are free on average. With a read in every cycle three groups
take writes, against 1.76 needed, and a port can take 0.5 writes per cycle against 0.22.

Buffer and region sizes:

=========================== =================================================================
item                        size
=========================== =================================================================
packet buffer               2,048 cells of 32 bytes (64 KB), 256 cells per port share
reset carve                 four 64-cell regions per port, classes 4 and up disabled
default headroom            48 cells (1,536 bytes), one 1,522-byte tagged frame
eight equal classes         32-cell regions, largest whole frame 32 cells (1,024 bytes)
                            with ``HEADROOM`` 32
full-rate burst             2,048 cells at 0.47 cells per cycle, about 4,350 cycles (4.1 us)
MAC FIFO                    32 words, 31 for data, about 84 cycles of stall at line rate
descriptor FIFO             8 entries per port, five-cycle credit loop
write staging               2 entries per port
=========================== =================================================================

Flops and cells. The plan put the block at about 178,000 placed cells. At ``CLASSES`` = 5,
the accepted setting nearest that figure, the block has about 194,000 placed cells and
about 210,000 once the clock trees, hold repair and the timing repair on the routed
layout have added their buffers. A cell is counted here as a standard-cell instance in the
layout's DEF, without fill and tap cells (the layouts hold no decap cells) and without
macros, and each partition counts once per copy. Placed counts are after detailed
placement and routed counts from the finished layouts, both of run 052 of the run
records.

======================== ========= ========= ======== ==============================================
level                    placed    routed    flops    standard-cell area, routed
======================== ========= ========= ======== ==============================================
``ingress_port``         15,025    16,078    3,580    2,285 um2, plus 306 um2 of FIFO macros
``ingress_buffer`` own   73,619    82,167    9,367    10,182 um2, plus 22,470 um2 of buffer macros
block, 8 partitions      193,819   210,791   38,007   28,465 um2, plus 24,922 um2 of macros
======================== ========= ========= ======== ==============================================

The top's largest own items are the metadata array (4,096 flops), the lane and group write
registers (about 2,100), the descriptor FIFOs (about 960) and the read path (about 650).
More than half of the top's own routed cells are buffers and inverters, the repeaters,
the clock tree and 2,777 hold buffers among them (run 052). The top is far above the 18,000
cells first asked for because of the metadata decode and read select, the write lanes,
the repeaters on the wide buses and the SRAM hold buffers (design review, R9).

Each class costs 314 flops per partition in the routed netlist:

* 71 of queue state (base, limit and enable, tail, descriptor pointer, free count,
  occupancy, and the admission and XOFF flags)
* 68 of configuration (the staged base, limit, span and enable, ``HEADROOM``, ``XOFF``,
  ``XON`` and the pending bit)
* 14 in the descriptor push (its count of written cells and wait flag) and the
  assembler's class select
* 161 of counters (``PKTS``, ``DROPS`` and ``CUTS`` of 32 bits, the 48-bit octet count
  with its carry, and the 16-bit ``OCTETS_HI`` snapshot)

Most of these are counts and thresholds of 11 to 48 bits, each with an adder or a
comparator, and every register adds a leg to the read mux. A class therefore costs about
1,600 cells per partition (run 001: 1,781 from 4 to 5 classes, 1,501 from 5 to 6), or
about 12,800 in the eight partitions. At the top only the start-of-packet state (one flop
per port and class, 40 at 5 classes) and its select grow with ``CLASSES``, because the
class fields that the top carries (descriptors, read tags, output) are 3 bits wide at
every setting. The top's count follows ``CLASSES`` through the partition's height
instead. The band between the partition row and the SRAM field narrows as the partitions
grow (66 um tall at 4 classes, 73 um at 5, 79 um at 6), and the repeaters there took the
top's placed count from 47,270 at 4 classes to 74,328 at 5 and 73,506 at 6. Placed, the block has 152,966 cells at
4 classes, 194,272 at 5 and 205,458 at 6, so 5 comes nearest the plan. These counts
correct the planned size. The design was neither padded nor cut to reach them.

SRAM timing at SS, 0.63 V, 100 C (estimate, the macro model is typical only and gives the
same 218 ps access, 50 ps setup and 50 ps hold at every corner):

========================================= ============ ============
item                                      read, edge   write, edge
                                          4 to 5       3 to 4
========================================= ============ ============
core period                               941 ps       941 ps
setup uncertainty                         -30 ps       -30 ps
OCV on the clock paths, 5%                -30 ps       -30 ps
SRAM access, or register clock to output  -218 ps      -100 ps
capture setup (flop, or SRAM)             -40 ps       -50 ps
left for muxes and wire                   623 ps       731 ps
early macro offset, at most               +150 ps      -150 ps
========================================= ============ ============

The read path carries the depth-half mux beside the pair, the wire to the spine and the
group mux. Its longest run is from the east pairs, about 250 um, under the keep-out. The
write path runs from the group register in the pair channel to the macro pins, a few
microns, so it can give up the offset when its group register stays on the nominal tree.

IR drop. The limit is 2% of the supply per rail. At 0.63 V that is 12.6 mV, of which 3.15
mV is the partition's and 9.45 mV the top's. The macros draw 56 mW in the buffer and
19.2 mW in the FIFOs. The whole block draws about 180 mW at TT (estimate).

Reference model
---------------

``model/ingress_model`` is a Python reference model of the rules in the Interface note.
It covers classification, admission, the hold-one-cell rule, occupancy and credits, PFC,
staged carve changes, the octet snapshot, the calendar, bank placement with the fold, the
output tags and the MAC FIFO reset handshake. Its cycle model of the scheduling has the
calendar, the descriptor FIFOs with the five-cycle credit loop, write staging, urgency and
the bank groups. ``python3 -m pytest model/tests`` runs its tests, and
``python3 -m ingress_model.throughput`` in ``model/`` prints the figures below.

========================== ================ ========= ========== ========
run                        window (cycles)  reads /   writes /   urgent
                                            1,000     1,000      cycles
========================== ================ ========= ========== ========
full rate                  400 to 3,492     1,000.0   1,478.7    0
full rate, buffer full     4,000 cycles     1,000.0   987.0      0
aligned, 64-byte frames    64 to 3,146      1,000.0   1,469.2    0
aligned, 65-byte frames    64 to 1,865      1,000.0   1,759.0    0
one port backlogged        16 to 1,500      1,000.0   0          0
========================== ================ ========= ========== ========

* Full rate. Every port offers a word in every MAC cycle, with frames of 64 to 1,518
  bytes. Each port's 256 cells form one region, so that the window before the first tail
  drop is long. The run then goes on until the buffer is full and is measured again.
* Aligned. Eight 32-cell regions per port, each holding 8 cells from the same offset, the
  ports in step and every frame to the next class in turn, with no gaps on the bus.
* One port backlogged. Port 0 holds 240 cells in each of eight 256-cell regions and the
  other seven ports are idle.

A window ends at the first tail drop or cut. No MAC FIFO word was lost in any run. With a
plain ``a[1:0]`` interleave the aligned runs fall to 948 and 964 reads per 1,000 cycles,
and with four descriptor entries the lone port is read at 800.
