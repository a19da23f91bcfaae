Interface
=========

This note gives what is seen at the ports and registers of ``ingress_buffer`` and of its
partition ``ingress_port``, closely enough to build a bench from. Bytes, cells and
cycles are counted from zero. A cell is 32 bytes. "Core cycle" is one period of
``core_clk``.

Byte order
----------

Byte ``k`` of a 128-bit MAC word is ``data[8k+7:8k]``, so byte 0 is the first byte on the
wire. A cell holds two words: the first in bits 127:0 and the second in bits 255:128,
so byte ``k`` of a cell is ``cell_data[8k+7:8k]``.

Top ports
---------

North edge, for each MAC port ``N`` (0 to 7, west to east). All inputs except the
clock and reset are sampled on the rising edge of ``macN_rx_clk``.

============================ ===== ===== ==============================================
port                         dir   width meaning
============================ ===== ===== ==============================================
``macN_rx_clk``              in    1     MAC receive clock, 390.625 MHz
``macN_rx_rst_n``            in    1     MAC-side reset, active low, asynchronous
``macN_rx_valid``            in    1     a word is offered in this cycle
``macN_rx_sop``              in    1     first word of a packet
``macN_rx_eop``              in    1     last word of a packet
``macN_rx_empty``            in    4     unused bytes at the top of the last word
                                         (bytes ``16-empty`` to 15); read only with eop
``macN_rx_err``              in    1     the packet is bad; read only with eop
``macN_rx_data``             in    128   packet bytes
``macN_pfc_xoff``            out   8     bit ``p``: pause request for priority ``p``
============================ ===== ===== ==============================================

The MAC has no backpressure. A word is taken whenever ``valid`` is high. ``sop`` and
``eop`` may both be high on one word.

South edge, synchronous to ``core_clk``:

=================== ===== ===== ======================================================
port                dir   width meaning
=================== ===== ===== ======================================================
``core_clk``        in    1     core clock, 1.0625 GHz
``core_rst_n``      in    1     core reset, active low, asynchronous
``cell_valid``      out   1     a cell is presented in this cycle
``cell_data``       out   256   cell bytes
``cell_port``       out   3     MAC port the cell came from
``cell_class``      out   3     buffer class of the cell
``cell_sop``        out   1     first cell of a packet
``cell_eop``        out   1     last cell of a packet
``cell_bytes``      out   5     valid bytes of the cell minus one (31 unless eop)
``cell_err``        out   1     the packet ended in error; only with eop
=================== ===== ===== ======================================================

There is no backpressure on the cell output. While ``cell_valid`` is low every other
``cell_*`` output is 0.

West edge:

=================== ===== ===== ======================================================
port                dir   width meaning
=================== ===== ===== ======================================================
``apb_clk``         in    1     APB clock, 100 MHz
``apb_rst_n``       in    1     APB reset, active low, asynchronous
``apb_psel``        in    1     APB3
``apb_penable``     in    1     APB3
``apb_pwrite``      in    1     APB3
``apb_paddr``       in    16    byte address; bits 1:0 are ignored
``apb_pwdata``      in    32    APB3
``apb_prdata``      out   32    APB3, valid with pready in a read
``apb_pready``      out   1     APB3
``apb_pslverr``     out   1     APB3, valid with pready
``scan_clk``        in    1     shift clock for test
``scan_en``         in    1     scan shift enable
``test_mode``       in    1     selects ``scan_clk`` on every clock and bypasses
                                the reset synchronizers
``scan_in``         in    60    scan chain inputs
``scan_out``        out   60    scan chain outputs
=================== ===== ===== ======================================================

Chains 6N to 6N+5 of ``scan_in`` and ``scan_out`` belong to ``u_port_N``, and chains 48
to 59 to the top's own registers. In functional mode ``scan_en`` and ``test_mode`` are 0;
the RTL ties ``scan_out`` to 0 and scan is stitched in the layout.

Partition ports
---------------

``ingress_port`` has the MAC ports of one port without the ``macN`` prefix
(``mac_rx_clk``, ``mac_rx_rst_n``, ``mac_rx_valid``, ``mac_rx_sop``, ``mac_rx_eop``,
``mac_rx_empty``, ``mac_rx_err``, ``mac_rx_data``) and ``pfc_xoff[7:0]`` on its north edge.
On the south edge, all synchronous to ``core_clk``:

====================== ===== ===== ===================================================
port                   dir   width meaning
====================== ===== ===== ===================================================
``core_clk``           in    1     core clock (after the scan clock mux)
``core_rst_n``         in    1     synchronous core reset from the top's reset
                                   pipeline, active low
``wr_valid``           out   1     the head staging entry is valid
``wr_addr``            out   11    its cell address
``wr_group``           out   2     its bank group (see Cell address)
``wr_meta``            out   2     its cell metadata (see Cell metadata)
``wr_data``            out   256   its cell data
``wr_urgent``          out   1     the MAC FIFO is above the urgent level
``wr_grant``           in    1     the head entry is taken by the top in this cycle
``rd_valid``           out   1     a read descriptor is pushed in this cycle
``rd_class``           out   3     its class
``rd_addr``            out   11    its cell address
``rd_credit``          in    1     one descriptor of this port was read
``rd_credit_class``    in    3     the class of that descriptor
``reg_req``            in    1     register request, one cycle
``reg_write``          in    1     the request is a write
``reg_addr``           in    12    byte offset within the port's block
``reg_wdata``          in    32    write data
``reg_ack``            out   1     the request is done, one cycle
``reg_rdata``          out   32    read data, with ``reg_ack``
``reg_err``            out   1     unmapped offset, with ``reg_ack``
``mac_rx_clk``         in    1     MAC clock (after the scan clock mux)
``scan_en``            in    1
``test_mode``          in    1
``scan_in``            in    6     chain 0 is the MAC-side chain, 1 to 5 the core side
``scan_out``           out   6
``port_index``         in    3     the port number N, tied at the top; sets the
                                   reset carve
====================== ===== ===== ===================================================

Every output of the partition comes from a register. ``core_rst_n`` is already
synchronized and pipelined by the top; the partition adds one register stage, so that
its core registers leave reset in the same cycle as the top's (see Resets).

Write staging handshake. ``wr_valid``, ``wr_addr``, ``wr_group``, ``wr_meta`` and
``wr_data`` describe the oldest of the partition's two staging entries and hold while it
is not taken. The top raises ``wr_grant`` for one cycle, from a register, in the cycle
after it places the write; the partition removes the entry at the end of that cycle and
shows the next one, if any, from the following cycle. The top never raises ``wr_grant``
while ``wr_valid`` is low, and never in two cycles in a row.

Descriptor handshake. The partition holds a credit count, 8 after reset. Each cycle with
``rd_valid`` high pushes one descriptor into the port's 8-entry FIFO at the top and
spends a credit; ``rd_valid`` is never high with no credit. The top raises ``rd_credit``
with ``rd_credit_class`` for one cycle, from a register, in the cycle after it grants the
read of one of this port's descriptors. The credit and the cell are then free again. A
descriptor is pushed only after the write grant of its cell has been seen.

Register bus. The top raises ``reg_req`` for one cycle with ``reg_write``, ``reg_addr``
and ``reg_wdata``, and holds them until ``reg_ack``. The partition raises ``reg_ack``
for one cycle, 1 to 4 cycles after the request, with ``reg_rdata`` (0 on a write) and
``reg_err``. One request is outstanding at a time. A write takes effect at the edge
that ends the ``reg_ack`` cycle at the latest.

Cell address
------------

The buffer holds 2,048 cells. A cell address ``a[10:0]`` is placed as follows:

* depth half ``a[10]`` and macro row ``a[9:2]``,
* bank group ``g = a[1:0] ^ f``, where
  ``f = a[3:2] ^ a[5:4] ^ a[7:6] ^ a[9:8] ^ {1'b0, a[10]}``.

The map is one to one. Group ``g`` holds four ``fakeram_256x128`` macros: depth half 0
and 1, each as a pair with cell bits 127:0 in one macro and 255:128 in the other.

Cell metadata
-------------

=========== ===================== ===================================================
``wr_meta`` kind                  output
=========== ===================== ===================================================
0           not last              ``cell_eop`` 0, ``cell_bytes`` 31
1           last, full            ``cell_eop`` 1, ``cell_bytes`` 31, ``cell_err`` 0
2           last, full, in error  ``cell_eop`` 1, ``cell_bytes`` 31, ``cell_err`` 1
3           last, partial         ``cell_eop`` 1, ``cell_bytes`` and ``cell_err``
                                  from byte 31 of the cell
=========== ===================== ===================================================

A partial last cell holds at most 31 packet bytes. Its byte 31 holds the byte count minus
one in bits 4:0 and the error flag in bit 7 (bits 6:5 are 0), and is presented as written.
Bytes of a cell beyond ``cell_bytes`` are otherwise 0.

Packets
-------

Every packet of a port ends as exactly one of the following, counted once in the
register named:

================ ==================================================== =================
outcome          when                                                  counter
================ ==================================================== =================
runt             fewer than 64 bytes; no cell is written              port ``RUNTS``
unmapped         its class is ``CLASSES`` or higher; nothing written   port ``UNMAPPED``
tail drop        not admitted at its first cell; nothing written       class ``DROPS``
cut              admitted, then the class region ran out of space       class ``CUTS``
accepted         admitted and written whole                            class ``PKTS`` and
                                                                       ``OCTETS``
================ ==================================================== =================

A runt is recognised before anything else. A packet that ends with ``err``, that breaks
framing (a ``sop`` inside a packet closes the open packet), that was open when its MAC
side went down, or that loses words at a full MAC FIFO is written and counted as usual,
ends with an error flag on its last cell, and is also counted in the port's ``ERRORS``;
one that lost words is counted in ``OVERFLOWS`` as well. ``ERRORS`` counts every packet
that ends in error, whatever its outcome, a runt included. A cut alone does not count in
``ERRORS``. ``OCTETS`` counts the bytes written, so a packet that lost words counts only
those that reached the buffer. At overflow, the last word that still finds an entry is
written as the errored end. Packets that find no entry at all are lost whole; one or more
such packets in a row count once in ``OVERFLOWS`` and ``ERRORS``, when the next packet's
first word is written. Words outside a packet (``valid`` without a preceding ``sop``) are
discarded.

Classification. The class is taken at the first cell of a packet (its first 32 bytes):

* with ``DSCP_MODE`` set and an IPv4 or IPv6 packet (EtherType 0x0800 or 0x86DD at bytes
  12-13, or behind one 0x8100 tag at bytes 16-17), the ``DSCP_MAP`` entry of its DSCP;
* otherwise, with a 0x8100 tag, the ``PCP_MAP`` entry of its PCP (byte 14, bits 7:5);
* otherwise ``DEFAULT_CLASS``.

Admission. A class region is the cells ``BASE`` to ``LIMIT`` of that class, used as a
circular FIFO; its size is ``LIMIT - BASE + 1``, and its free count is the size less the
occupancy. A packet is admitted at its first cell if the region is enabled, no carve
change is pending on the class, and the free count is at least ``max(HEADROOM, 2)``.
Otherwise it is a tail drop. The free count used is the one registered in the cycle
before the first cell is classified, so a credit returned in that cycle counts from the
next packet on, and a carve change that has just taken effect refuses admission for one
cycle. The assembler holds one cell back until the next cell of the
packet arrives or the packet ends:

* the next cell arrives and at least two cells are free: the held cell is written;
* the next cell arrives and one cell is free: the held cell is written as an errored
  full last cell, and the rest of the packet is discarded (cut);
* the packet ends: the held cell and the last cell are written (both fit, since a held
  cell is written only with a second cell free).

The MAC side passes each word on when the next word is sampled (an ``eop`` word at once),
so a cell arrives once its last word and the word after it have been sampled, or the
packet has ended.

A cell counts in its class's occupancy from the moment it enters write staging until the
top returns its credit.

PFC. Each class has an XOFF state, set at the edge after the occupancy reaches ``XOFF``
or more and cleared at the edge after it falls to ``XON`` or less. If both hold, as
with ``XON`` at or above ``XOFF``, the state is set. ``pfc_xoff[p]`` is the
XOFF state of class ``PCP_MAP[p]`` (0 for an unmapped class), from a register.

Urgency. ``wr_urgent`` is high while the MAC FIFO, as the core side sees it, holds more
than ``URGENT_LEVEL`` words.

Order. Cells of one port and class leave in the order they arrived. Cells of different
classes of a port may interleave cell by cell, and the order across ports is free.

Read scheduling
---------------

A 64-slot calendar names a port for each core cycle. The slot counter is 0 in the cycle
that the fifth core edge of the Resets section starts, and advances by one every cycle.
A port is eligible when it has a descriptor at the top, its ``PAUSE`` bit is clear, and
no urgent write waits for the group of its next descriptor. An urgent write waits for group ``g`` in cycle ``t`` when
its head entry, with ``wr_urgent`` high, was offered for ``g`` in cycle ``t-1`` and not
placed then. The one-cycle delay keeps the partitions' pins out of the grant loop. If the slot's port is eligible it is granted; otherwise
the slot goes to the eligible port with the highest ``WEIGHT``, and among equal weights
round robin, starting after the last port granted this way (at port 0 after reset). A port with weight 0 never
takes another port's slot. If no port is eligible no read is made.

A cell granted in slot cycle ``t`` appears on ``cell_*`` in cycle ``t+6``.

Writes are placed in the same cycle: each of the three groups that the read does not
use (all four without a read) takes at most one head entry that targets it, urgent ones
first, then round robin over ports, starting after the last port placed in that group
(at port 0 after reset). A port whose write was granted in the previous cycle is
skipped. A cell is never dropped because of a bank conflict.

Registers
---------

All registers are 32 bits wide and are reset by ``core_rst_n``; ``apb_rst_n`` keeps them.
Unlisted bits read 0 and ignore writes. An access to an unlisted address, to a class
block at or above ``CLASSES``, or any access while the core is in reset, ends with
``apb_pslverr`` high, writes nothing and reads 0. A write to a read-only register
(``ID``, status registers and counters) is an error too. Counters wrap.

Top registers (0x0000 to 0x0FFF):

========== ================= ==== ================ ======================================
address    name              type reset            fields
========== ================= ==== ================ ======================================
0x000      ``ID``            RO   see fields       [7:0] CLASSES, [15:8] 8 ports,
                                                   [31:16] 0x1BAF
0x004      ``PAUSE``         RW   0                [7:0] pause bit of each port
0x008      ``WEIGHT``        RW   0x1111_1111      [4n+3:4n] weight of port n
0x010      ``CELLS_OUT``     RO   0                cells presented on the output
0x014      ``URGENT_LOSS``   RO   0                cycles in which a port with a
                                                   descriptor and its ``PAUSE`` bit clear
                                                   was held back by urgency
0x100+4s   ``CALENDAR[s]``   RW   s mod 8          [2:0] port of slot s (s = 0 to 63)
========== ================= ==== ================ ======================================

Port ``N`` registers lie at ``0x1000*(N+1)`` plus the offset below.

============== ==================== ==== ============== =====================================
offset         name                 type reset          fields
============== ==================== ==== ============== =====================================
0x000          ``PORT_CTRL``        RW   0              [0] DSCP_MODE, [6:4] DEFAULT_CLASS
0x004          ``URGENT_LEVEL``     RW   16             [4:0] words
0x008          ``PORT_STATUS``      RO   see fields     [5:0] MAC FIFO words as the core sees
                                                        them, [8] MAC side up
0x010          ``PCP_MAP``          RW   p >> 1         [3p+2:3p] class of PCP p
0x020+4k       ``DSCP_MAP[k]``      RW   d >> 4         [3j+2:3j] class of DSCP 8k+j
                                                        (k = 0 to 7)
0x100+0x20c    ``BASE[c]``          RW   see below      [10:0] first cell of class c, staged
0x104+0x20c    ``LIMIT[c]``         RW   see below      [10:0] last cell, [16] region enable,
                                                        both staged, and a write sets the
                                                        pending bit
0x108+0x20c    ``HEADROOM[c]``      RW   48             [10:0] cells
0x10C+0x20c    ``XOFF[c]``          RW   0x7FF          [10:0] cells
0x110+0x20c    ``XON[c]``           RW   0              [10:0] cells
0x114+0x20c    ``CLASS_STATUS[c]``  RO   0              [11:0] occupancy, [16] XOFF state,
                                                        [17] carve change pending (set by a
                                                        ``LIMIT`` write), [18] packet open
0x400+0x20c    ``PKTS[c]``          RO   0              accepted packets
0x404+0x20c    ``OCTETS_LO[c]``     RO   0              octets of accepted packets, bits
                                                        31:0
0x408+0x20c    ``OCTETS_HI[c]``     RO   0              [15:0] bits 47:32 as captured by the
                                                        last read of ``OCTETS_LO[c]``
0x40C+0x20c    ``DROPS[c]``         RO   0              tail drops
0x410+0x20c    ``CUTS[c]``          RO   0              cut packets
0x600          ``RUNTS``            RO   0              runts
0x604          ``OVERFLOWS``        RO   0              packets that lost words at the FIFO
0x608          ``ERRORS``           RO   0              packets that ended in error
0x60C          ``UNMAPPED``         RO   0              packets of a class at or above
                                                        CLASSES
============== ==================== ==== ============== =====================================

Reset carve. Classes 0 to 3 of port ``N`` are enabled with ``BASE = 256N + 64c`` and
``LIMIT = BASE + 63``. Classes 4 and up are disabled, with ``BASE`` and ``LIMIT`` 0. The
default maps send every priority to classes 0 to 3, so every port can take traffic at
reset with the default headroom of one maximum frame (48 cells).

Carve changes. A write to ``BASE[c]`` only stages the base and leaves the pending bit
as it is. A write to ``LIMIT[c]`` stages the limit and the enable, completes the staged
pair and sets the pending bit. The staged base, limit and enable take effect together,
and the pending bit clears, in the first cycle in which the class holds no cell and has
no open packet. The change that takes effect is the pair as the ``LIMIT`` write
completed it: a ``BASE`` write while the bit is set stages the base of the next pair,
and the next ``LIMIT`` write completes that pair. The head and tail then restart at the
new base. While the bit is set, packets of the class are tail drops. A read returns the
value written last.

Octet counters. Read ``OCTETS_LO[c]`` first: that read also copies bits 47:32 of the
same count into ``OCTETS_HI[c]``, so the pair is one snapshot.

Where requests meet
-------------------

================================== ===================================================
case                               outcome
================================== ===================================================
read and write of one cell         cannot meet: a descriptor is pushed only after the
                                   cell's write grant, and both paths reach the SRAM
                                   after the same number of stages, so the write is
                                   earlier
write to a freed cell and its read the read reaches the SRAM first: the credit returns
                                   only after the read's grant
two writes to one group            one is placed; the other waits, urgent first, then
                                   round robin
urgency against a read             the read is held back (port not eligible) and
                                   ``URGENT_LOSS`` counts the cycle
grant and pause in one cycle       a ``PAUSE`` write acts from the cycle after it
                                   reaches the register; a read already granted goes on
register write and counter update  counters cannot be written; the access is an error
configuration under traffic        maps and ``DEFAULT_CLASS``: from the next packet's
                                   first cell; ``HEADROOM``, ``XOFF``, ``XON``,
                                   ``URGENT_LEVEL``, ``CALENDAR``, ``WEIGHT``,
                                   ``PAUSE``: from the next cycle; ``BASE``, ``LIMIT``:
                                   staged as above. A register write has taken effect
                                   by the time its ``pready`` rises.
two APB accesses                   APB allows one at a time; the next starts after
                                   ``pready``
================================== ===================================================

Resets
------

``core_rst_n`` is synchronized once at the top (three stages) and sent as a pipelined
synchronous reset of two more stages, so every core register leaves reset at the fifth
rising edge of ``core_clk`` counted from the first that samples ``core_rst_n`` high.

Each reset must be held low for at least two cycles of its own clock, and at power-up all
of them together for at least two APB cycles (20 ns), with every clock running.

============================ =========================================================
reset alone                  what is seen
============================ =========================================================
``core_rst_n``               no cell is presented; buffer, queues, counters and
                             registers return to their reset values; APB accesses end
                             with ``pslverr``, and an access that starts after
                             ``core_rst_n`` rises is served normally; each MAC side
                             drops words until the core side is up again and a new
                             packet starts
``macN_rx_rst_n``            port N's MAC side drops its words once the reset has
                             passed its three-stage synchronizer (words sampled
                             before that are taken); the open packet of that
                             port is closed as errored; other ports and the core go on;
                             after the reset, words are taken from the first ``sop``
                             after the core side has realigned the FIFO and the MAC
                             side is up again. ``PORT_STATUS[8]`` reads 1 from then
                             (within three core cycles), at most 12 MAC and 24 core
                             cycles (54 ns) after the later of the port's and the
                             core's reset ends, plus the time that the core side
                             takes to read out words still in the FIFO. A packet
                             that starts while the MAC side is not up is dropped whole
                             and counted nowhere.
``apb_rst_n``                the access in progress is abandoned; ``pready`` can still
                             rise at the first three APB edges after ``apb_rst_n``
                             falls, while the reset passes its synchronizer, and such
                             an access is complete (its write is made); the register
                             write of an abandoned access is made in full or not at
                             all; registers keep their values; the first access after
                             the reset is served normally, with wait states until the
                             core half is ready
============================ =========================================================

MAC FIFO reset unit. The write pointer (MAC side) and read pointer (core side) of a
port's FIFO are reset together by a handshake, so that no pointer ever steps by more
than one Gray bit while the other side reads it:

1. The MAC side is ``up`` only while the core side is up, and it leaves ``up`` after its
   own reset as in step 2. While it is not up it writes nothing, and once the core side
   is seen down it clears the write pointer to 0 and reports ``parked``.
2. Words sampled at the MAC edge at which the synchronized MAC reset falls, and later,
   are not taken. At the next MAC edge the MAC side writes its held word (the newest
   word of an open packet, which it otherwise keeps until the next word is sampled) as
   that packet's end, as sent if it carries ``eop`` and otherwise as an errored end. It
   leaves ``up`` one MAC edge later, so the core side sees the write pointer's step
   first. The core side, on seeing the MAC side leave ``up``, stays up and reads the FIFO
   empty, then goes down, and a packet still open is then closed as errored. In core
   reset the core side goes down at once.
3. The core side comes up after it has seen ``parked``, with the MAC side not ``up``
   and the synchronized pointer unchanged, for eight cycles in a row; it then loads its
   read pointer from that pointer.
4. The MAC side, parked and out of reset, comes up when it sees the core side up, and
   takes words from the next ``sop``.

At power-up, with both resets asserted, this clears both pointers.
