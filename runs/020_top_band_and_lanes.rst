020: ingress_buffer: congestion above the keep-out, band and lane region
========================================================================

Run 01 stopped at global route with 16% of the die over capacity, up to 940%
at (303, 153), in the 18 um band between the SRAM field and the partition
row, right above the keep-out.

Tried on run 018's database, global route only:

============================================================ ============== ===========
change                                                       die over 100%  worst gcell
============================================================ ============== ===========
none (run 018)                                                16%            940%
repeaters in the band taken out, partition nets on M4 to M7  14%            961%
every repeater taken out, partition nets on M4 to M7         15%            707%
layer adjustment 0 on M7                                     17%            711%
layer adjustment 0 on every layer                            22%            691%
============================================================ ============== ===========

Repair put the repeaters back (11,508 and 29,751), and setup stayed met
(+28.8 and +18.5 ps), so the repeaters are not the cause. Tracing each
partition's outputs through buffers to the gates that read them showed the
cause: for every partition, u_port_0 to u_port_7 alike, about 630 loads lie
west of the keep-out, about 190 in the band above it and about 200 in the
north band, and only about 45 in the spine. The write lanes, which the plan
puts along the spine, were placed west of the keep-out and in the bands, so
the 256-bit data of P4 to P7 all ran west through the band above the
keep-out, where only M7 crosses and the band gives about 1,150 horizontal
tracks.

Two floorplan changes followed:

* the partition row moved up to 6 um under the north edge
  (``partition_north_gap``), which widens the band from 18 to 30 um: global
  route then had 10% of the die over capacity, up to 390% (run 020a,
  in a second build folder), with the hot spot still above the keep-out; hold
  buffers rose from 4,518 to 7,125 (5.68% of cell area), and the tree from
  450 to about 500 ps at its latest flop;
* the write lanes are held in the spine by an inclusive region around the
  scheduling region and the corridor (``lane_region``, run 020b,
  in a third build folder).

Results, global route at the top's settings (adjustment 0.25):

============================================ ========= ========== ============ ===============
floorplan                                    setup at  die over   worst gcell  wire length
                                             placement 100%
============================================ ========= ========== ============ ===============
committed (run 018)                           +70 ps    16%        940%         2.33 m
partition row 6 um under the north edge      +55 ps    10%        390%         2.23 m
lane registers held in the spine (1,076)     +3 ps     30%        887%         3.11 m
lane registers and their input cones (6,473) -384 ps   not routed n/a          n/a
============================================ ========= ========== ============ ===============

Holding only the lane registers in the spine moved the crowding into the
SRAM field west of the keep-out (GRT-1285: 7,369 nets across the edge of
x 193 to 256, against 5,112 tracks). Holding their input gates as well broke
setup by 384 ps: the lane selects leave ``u_bank_scheduler.lane_select_q`` in
the scheduling region and reach 1,024 lane gates spread along the whole
spine, through nine repeaters and slow AOI22xp33 and NAND4xp25 gates
(320 ps slew), so placement had drawn the lane gates west for that reason.

Both floorplan changes were taken back; the diffs are kept beside this
record. The top does not route with this floorplan and RTL. What it needs,
for the floorplan and RTL owners:

* lane select registers copied per lane segment (RTL), so that the lane
  gates can stand in the spine under their partitions;
* the partition row moved up to widen the band, with room kept for the MAC
  input hold buffers (2,569 at placement);
* then the lane cones held in the spine, and global route read again.
