001: first synthesis and the choice of CLASSES
==============================================

We synthesized both levels at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, then placed the partition at three values of
``CLASSES`` and the top once, to set the size parameter by the rule of the
specification (nearest 178,000 placed cells in total, CLASSES from 4 to 8).

Synthesized cells (run 001, the report's own count, macros and partitions as one
cell each at the top):

======== ================= ============ ==================
CLASSES  ``ingress_port``  registers    ``ingress_buffer``
======== ================= ============ ==================
8        18,338            4,520        31,751
7        16,522            n/a          n/a
4        11,915            n/a          31,599
======== ================= ============ ==================

Placed cells after detailed placement, taps and macros left out. The first
flow (runs 002 to 006) gave the counts in the upper rows; after the top closed
at placement (run 007) the same flow was run at 4, 5 and 6 classes (runs 007,
014 and 008):

======== ================== ===================== =========== ====================
CLASSES  per partition      top, own and repeaters total       flow
======== ================== ===================== =========== ====================
8        19,972             72,372                 232,148     first (002, 005)
7        18,056             not placed             n/a         first (003)
4        13,218             46,310                 152,054     first (004, 006)
4        13,212             47,270                 152,966     closed (007)
5        14,993             74,328                 194,272     closed (014)
6        16,494             73,506                 205,458     closed (008)
======== ================== ===================== =========== ====================

The partition follows the per-class logic closely (about 1,600 cells a class).
The top's own logic synthesized to about 31,600 cells, near the plan's restated
estimate of 31,000, but placement adds 10,000 to 32,000 repeaters, against the
plan's 4,000. Most sit on the spine's wide buses (partition head data to the four
write lanes, read data from sixteen SRAMs) and in the band between the partition
row and the SRAM field. That band narrows as the partitions grow (66 um tall at
4 classes, 73 um at 5, 79 um at 6), and the repeater count jumps with it.

With the flow that closes the top, 5 classes come nearest 178,000 placed cells
(194,272, 9% over; 4 classes give 152,966, 14% under), so the package sets
``CLASSES`` = 5. The first choice of 4, made from the first flow's counts, is
replaced.

Open. The top's count depends on the floorplan of that band, which routing may
change again. The planned cell count in the specification is restated once the
top is routed.
