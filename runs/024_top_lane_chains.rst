024: ingress_buffer: write lanes and read mux as chains along the spine
======================================================================

Runs 018 to 023 found that the top does not route because every partition's
head data ran west through the band above the keep-out to wherever placement
put the flat lane AND-OR. This run changed the RTL and floorplan so that the
data runs straight south and only one partial word per lane crosses between
neighbours, and read the result at placement and global route. Five classes,
the partition's routed views (LEF and SS Liberty), build folders of their own;
global route at the top's settings (adjustment 0.25) on the placed database,
congestion allowed so that the map could be read.

Changes, in the order tried:

* Lane segments (``top_lane_segment``, RTL): each partition's head entry is
  ANDed with its four lane selects in a segment under that partition and ORed
  into four partial lanes that pass along the spine; the two chains of each
  lane meet beside the group's macro pairs (``LANE_MEET`` = 2, 3, 5, 6 for
  groups 0 to 3). Synthesis keeps the segment as a module, so that it cannot
  rebalance the chains into trees (run 023). Each segment is held in a strip
  of the spine under its partition.
* The partition's south-edge outputs were driven by ``HB1xp67`` cells sized
  for a 5 fF load. Over the keep-out the top can place no repeater, so repair
  put 421 buffers of ``u_port_4``'s outputs in the 5 um gap west of the
  keep-out and drew its wires across the band. The partition's constraints now
  load these outputs with 25 fF (``BUFx2`` drivers); the partition's setup
  slack went from +48.8 to +28.4 ps (routed, partition flow).
* Read merges (``top_read_merge``, RTL): the read mux became a chain of kept
  modules, one under each group's pairs west of the keep-out and one under the
  three pairs east of it. Before, the read data of group 2's upper half
  crossed under the keep-out bit by bit (1,023 repeaters in the corridor).
* Clock gates of the lane and group write registers split per 32 bits (RTL),
  for the clock tree (run 025).

================================================ ========== =========== ========== ===========
layout                                           placed WNS die over    worst      overflowing
                                                            100%        gcell      gcells
================================================ ========== =========== ========== ===========
flat lane AND-OR (commit 8471ca6)                n/a        16.5%       807%       not counted
lane segments, strips at y 10.8 to 24.3          +60.2 ps   4.4%        156%       13,191
+ partition outputs for 25 fF, east read merge   +66.5 ps   0.8%        111%       1,019
+ read merge chain, strips at y 10.8 to 18.9     +69.2 ps   0.9%        109%       1,834
strips at the top of the spine (y 40.5 to 47)    +31.5 ps   4.8%        200%       8,190
strips across the middle (y 24.3 to 32.4), kept  +56.6 ps   0.6%        111%       1,016
all four lanes meeting in the middle             +59.6 ps   3.9%        138%       7,693
one segment per pair of partitions               -8.8 ps    3.1%        143%       6,543
================================================ ========== =========== ========== ===========

A lower global-route adjustment (0.15 and 0.10 in place of 0.25) on the third
layout raised the share over capacity to 4.6% and 9.2%: the router's measure
is what detailed routing can fill, so the adjustment is not the lever.

The first inclusive region for the east read merge (146 x 42 um) made
detailed placement fail (DPL-0036, 4,442 sites short): the placer keeps other
cells out of a region, so every region is now a thin strip about a third full.

Meeting all four lanes in the middle shortens the longest chain from six
segments to four but sends two lane words back west and east to groups 0 and
3; segments per pair halve the hops but let placement draw a partition's head
entry sideways within the pair, back into the band above the keep-out (x 240 to
330 at y 140). Both were taken back.

Global route of the kept layout through the clock tree (stock tree, 42 s):
0.7% of the die over capacity. Setup at global route was -179.6 ps, on the
chain of group 0 from ``u_bank_scheduler.lane_select_q[7]`` through segments 7
to 2 into ``u_write_lanes.g_lane[0]``: about 250 ps of select wire to the far
segment, then five hops of 80 to 120 ps each; 92 ps of it is clock skew (the
launch flop at 446 ps, the lane register at 354 ps). Hold was -7.9 ps.
repair_design on global-route parasitics, with and without incremental global
routing, had not finished its first pass after 25 minutes; both runs were
stopped.

Not run here: detailed route, sign-off.
