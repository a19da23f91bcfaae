Design review
=============

The plan of the ingress buffer was reviewed before design work, by working concrete
cases through it; only faults that a case showed are listed. Findings R1 to R9 come from
the first review and S1 to S4 from a second one. Every finding was fixed in the
specification or the Interface note. C1 to C4 come from a review of the landed design
of run 030 and were fixed in the flow, the constraints and the specification. The
covering runs named
``+test=`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Equal carves on 4-cell boundaries, ports in step and all 64 classes backlogged put
       every descriptor of 64 cycles into one group under a plain ``a[1:0]`` interleave,
       while two-cell frames send 0.74 writes per cycle to the same group. Urgency hands
       the group to the writes, and the reference model reads only 16 cells in the worst
       64 cycles.
     - high
     - Group is ``a[1:0]`` XOR a fold of ``a[10:2]``, one to one. Reads and writes are
       budgeted together per group. Urgent writes go first in the group round robin.
     - ``+test=banks`` (aligned start, 64- and 65-byte frames), ``+test=workload``
   * - R2
     - With 1,500-byte frames at the required workload a region stays near full.
       Admitting a frame whenever one cell is free starts it and then cuts it, so only
       about half of the frames arrive whole and fragments take about a quarter of the
       port's read slots.
     - high
     - Admission once per packet against ``HEADROOM`` (default 48 cells, one maximum
       frame), regions larger than their headroom, and cuts only for frames longer than
       the headroom, counted in ``CUTS``.
     - ``+test=errors`` (1,500-byte frames into oversubscribed regions, one jumbo frame
       above the headroom), ``+test=carve`` (headroom edges)
   * - R3
     - A core reset alone clears the read pointer while the write pointer stays at 20, so
       20 stale words are read again. A MAC reset steps the Gray write pointer from 17 to
       0, three bits at one edge, and the core side can capture a value the pointer never
       held.
     - high
     - The pointer pair is one reset unit, reset by the handshake of S4.
     - ``+test=reset_core``, ``+test=reset_mac`` (pointers away from zero and across the
       wrap bit, a transfer in the first cycle after the reset)
   * - R4
     - Configuration and counter registers behind clock gates enabled by their write or
       count strobe get no clock edge during reset. They power up unknown and keep their
       old values through a core reset.
     - high
     - The clock-gate wrapper ORs the reset of its flops into the gate enable.
     - ``+test=defaults`` (register defaults after the core reset alone),
       ``+test=reset_core``, and the four-state reset check (``make reset-xcheck``)
   * - R5
     - Offsets of +150 ps on the SRAM clocks put them at 450 ps against the 350 ps top
       insertion limit. A 300 +/- 50 ps band spends the whole 100 ps skew limit, and every
       late picosecond adds hold buffers at 2,208 SRAM inputs.
     - high
     - Unscheduled core flops aimed at 280 +/- 35 ps. Offsets at the top early only,
       from -30 to -150 ps.
     - The project's clock scripts for insertion, skew and scheduled offsets, and its
       hold-area script at FF (``make clock-tree hold-area``); run on both routed
       levels (run 030): offsets 16 of 16 within 15 ps, skew 39 ps, hold area 3.67%
       at the top, and the top's flops at up to 387 ps, over 350 ps (open)
   * - R6
     - The descriptor credit loop takes five cycles, so with four FIFO entries a single
       backlogged port, the other seven idle, is read at 0.8 per cycle.
     - medium
     - Eight entries per port. The loop is written cycle by cycle in the specification.
     - ``+test=single_port``
   * - R7
     - After a short ``apb_rst_n`` pulse the APB half clears its request 20 to 30 ns
       later, but a core-side copy of the reset acts in about 4 ns. The core half then
       sees the old request again and repeats the write, or captures address and data
       while they are cleared.
     - medium
     - The core half is reset from the APB half's synchronized reset, carried into the
       core clock, and accepts a request only after seeing it low since reset. The
       address and data hold registers have no reset.
     - ``+test=reset_apb`` (pulses of 1 to 5 APB cycles at each phase of a write and a
       read)
   * - R8
     - A 65-byte frame takes three cells for 85 bytes on the wire. Eight ports at line
       rate then write 1.66 cells per cycle with Ethernet gaps and 1.76 with no gaps on
       the bus, not 1.47.
     - medium
     - Throughput is budgeted per group at 1.76 writes and one read per cycle, 0.69
       accesses per group and cycle.
     - ``+test=banks`` (65-byte frames), ``+test=workload``
   * - R9
     - The write lanes (about 4,600 cells), the metadata decode and read select (about
       7,500), repeaters on the wide buses (about 4,000) and SRAM hold buffers (about
       4,400) put the top near 31,000 cells, 1.7 times the first estimate of 18,000, and
       the block near 191,000.
     - medium
     - Estimates restated, metadata clock-gated by row group, and ``CLASSES`` set within
       4 to 8 after the first count.
     - First synthesis count and placed counts (run 001)
   * - S1
     - With eight live classes and equal carves each region has 32 cells, fewer than the
       default headroom of 48 cells, so every packet of every class is a tail drop.
     - high
     - Regions can be disabled (zero size). The reset carve enables four 64-cell regions
       per port, and the default maps send all traffic to them.
     - ``+test=defaults``, ``+test=carve``
   * - S2
     - Class 0 holds cells 0 to 19 when software moves it to cells 128 to 191 and gives
       class 1 cells 0 to 95. Class 1's writes then land on class 0's unread cells, and
       class 0's head points outside its new region.
     - high
     - ``BASE`` and ``LIMIT`` are staged and take effect together once the class holds no
       cell and has no open packet. A ``BASE`` write only stages, and the ``LIMIT`` write
       completes the pair and sets the pending bit; the pair takes effect as that write
       completed it, and a ``BASE`` written while it is pending belongs to the next pair.
       New packets of the class are tail drops meanwhile, and ``CLASS_STATUS`` shows the
       pending bit.
     - ``+test=carve``, ``+test=carve_pair`` (a class moved by the two writes with traffic
       between them), ``+test=carve_wrap`` (a wrap at a limit below 128, a class enabled
       beside another's unread cells), ``+test=carve_next`` (the next pair's ``BASE``
       written while a pair is pending, beside another port's unread cells); the
       reference model's ``test_carve``
   * - S3
     - A 48-bit octet count at 0xFFFF_FFF0 is read low word first, and a 64-byte packet
       is counted before the high word is read. The high word then reads 1, and the pair
       is 4 GiB too high.
     - medium
     - A read of ``OCTETS_LO`` captures bits 47:32 of the same count into
       ``OCTETS_HI``.
     - ``+test=pfc`` (read order and snapshot of the counter pairs). The carry past
       2^32 octets is tested in the reference model only, because a bench run cannot
       count 4 GiB.
   * - S4
     - Neither FIFO pointer has a reset. At power-up the write and read pointers hold
       any values, and the core side reads the words between them as data.
     - high
     - The MAC side clears its write pointer once it sees the core side down and reports
       parked. The core side loads its read pointer from the settled write pointer and
       then comes up.
     - ``+test=reset_mac`` (with a burst of short MAC reset pulses at shifting phases),
       ``+test=reset_mac_words`` (the word sampled just before the reset, a packet that
       ends at the reset's edge, words left in the FIFO behind a held core clock),
       ``+test=reset_core``, the power-up of every run, and the four-state reset check
       (``make reset-xcheck``)
   * - C1
     - The top's core-clock tree is the builder's own, rooted at the partition row: the
       top's flops come 349 to 387 ps after the clock pin at SS against the 350 ps
       limit (run 030). The builder had moved the core clock mux 157 um north to the
       middle of its loads, so the tree climbed the die and came back down to the spine.
     - high
     - The clock muxes are fixed beside their pins, the core mux's gates sized up, and a
       trunk of BUFx24 buffers runs to four band nodes that carry the partitions' core
       pins and to fifteen taps in the band and the spine; the builder builds only below
       the taps. Clock gates stand among their registers, copied where these spread over
       more than 45 um. Each tap is padded to the latest partition, at most 318 ps on
       placement estimates, the spine's 22 ps earlier for what routing adds there, and
       further where its earliest register would break the skew limit; buffers at the
       root of a tap's tree that drive a single buffer are taken out first. The partition's
       tree is SLVT but for its macro clock buffers (14 ps).
     - Runs 031 to 052, ``clock-tree-routed`` and ``clock-tree-flat``: in run 052 the top's
       flops come 297 to 335 ps after the pin, the SRAM clock pins 283 to 299 ps, the
       partitions' flops 311 to 366 ps, with 68 ps of skew across the hierarchy, and no
       clock pin is over 60 ps of slew at TT. Run 047's layout failed at 358 ps behind
       a tap whose tree began with two such single buffers
   * - C2
     - In shift the partition assumes its two clock pins aligned, the top balances them
       at SS only, and at FF the core pin comes up to 65 ps after the MAC pin: flat hold
       from the MAC domain into the core side's synchronizers fails by 40.3 ps (run 030).
     - high
     - The specification gives the partition a scan-clock budget of 50 ps between its
       two pins at every corner, the partition's shift constraints hold it (a clock per
       pin, 50 ps of uncertainty between them) and count its MAC inputs from the core
       pin's clock, on which the tester drives them, and the MAC muxes take their test
       clock from the core trunk's band nodes, so that both pins share the path to the
       band. The reset paths that ``test_mode`` opens past each MAC reset synchronizer,
       which the partition's functional view does not carry, get a delay cell at each
       partition's reset pin.
     - Runs 031, 034, 036 to 052, ``flat-timing`` (shift, hold at FF): +5.4 ps in run 052,
       the worst path of the whole load (a scan path from the bank scheduler into the slot
       arbiter at the top)
   * - C3
     - The top's routing depends on a few picoseconds of a partition output: with
       ``wr_valid`` 26 ps later, setup repair piled 513 buffers at the south mouth of the
       group 2 pair's pin channel (x 205 to 245, y 44 to 62), 2.0% of the die went over
       capacity and 122 routing violations were left (run 029).
     - high
     - The pair beside the keep-out stands flush against it (channel 14.1 um), and the
       scheduling region moves from under the mouth to the south of the spine, which
       gives the group 2 read merge a strip twice as tall. ``make top-sensitivity``
       routes the top against a partition view whose 328 south outputs come 30 ps later.
     - Runs 032, 034 and 040 with their sensitivity runs (``make top-sensitivity``): 0.6%,
       0.7% and 0.5% of the die over capacity at global route, no routing violation. Run
       052's: 972 of 354,482 gcells over capacity (0.27%), no routing violation and no
       marker left by the router's cleanup
   * - C4
     - The plan put the block at about 178,000 placed cells; at ``CLASSES`` = 5 it has
       about 194,000 placed and 210,000 routed.
     - low
     - The specification states the size per level at 5 classes, placed and routed, and
       what a class costs (314 flops per partition). Nothing was padded or cut.
     - Run 001 (counts at 4 to 8 classes), runs 040, 044, 051 and 052 (placed and routed
       counts at 5 classes, 193,819 and 210,791 in run 052)

