Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5%
derates and the setup uncertainty of each clock; until the clock tree is built it
uses ideal clocks and placement parasitics. Areas are the router's design area,
macros included. Records are in this folder under the run's number.

==== ============== ============== ======== ========= ======== ======== ======== ===== ========= ==========================================
run  level          stage reached  CLASSES  WNS (ps)  TNS (ps) hold     overflow DRC   area um2  decided
==== ============== ============== ======== ========= ======== ======== ======== ===== ========= ==========================================
001  both           synthesis      4 to 8   n/a       n/a      n/a      n/a      n/a   n/a       cell counts, ``CLASSES`` = 5
002  ingress_port   detailed place 8        +58       0        n/a      n/a      n/a   3,185     partition floorplan and budgets hold
003  ingress_port   detailed place 7        +56       0        n/a      n/a      n/a   2,938     placed count at 7 classes
004  ingress_port   detailed place 4        +45       0        n/a      n/a      n/a   2,270     placed count at 4 classes
005  ingress_buffer detailed place 8        -42       -274     n/a      n/a      n/a   72,197    scheduling region, corridor
006  ingress_buffer detailed place 4        -124      -422     n/a      n/a      n/a   57,915    register bus stage per partition
007  ingress_buffer detailed place 4        +55       0        n/a      n/a      n/a   58,007    hold cells out of repair, stitch late
008  ingress_buffer detailed place 6        +79       0        n/a      n/a      n/a   n/a       73,506 placed cells at 6 classes
009  ingress_port   detailed route 8        n/a       n/a      n/a      0        28    n/a       grid before pins, pins off the straps
010  ingress_port   sign-off       8        +47.1     0        +7.6     0        0     3,256     bench model, unread inputs, crossings
011  ingress_port   sign-off       4        +47.8     0        +0.4     0        0     2,323     IR at the FIFO macros, hold in shift
012  ingress_port   sign-off       4        +50.2     0        +5.5     0        0     2,339     layout clean; gatesim and mutants open
013  ingress_buffer mutants        4        n/a       n/a      n/a      n/a      n/a   n/a       23 of 30 and 13 of 20 caught
014  ingress_buffer detailed place 5        +58       0        n/a      n/a      n/a   n/a       74,328 placed cells: ``CLASSES`` = 5
015  ingress_port   sign-off       5        +48.8     0        +8.7     0        0     2,264     layout clean at 5 classes; gatesim open
016  ingress_buffer mutants        5        n/a       n/a      n/a      n/a      n/a   n/a       30 of 30 and 17 of 20 caught: bars met
017  ingress_port   sign-off       5        +48.8     0        +8.7     0        0     2,264     SIGNOFF PASS at the partition's level
018  ingress_buffer global route   4        +42.0     0        +6.4     16%      n/a   64,749    overflow above the keep-out; tree 450 ps
019  ingress_buffer clock tree     4        n/a       n/a      n/a      n/a      n/a   n/a       no tree setting brings top flops under 350 ps
020  ingress_buffer global route   4        +55       0        n/a      10%      n/a   n/a       lane placement is the cause; RTL copies needed
021  ingress_buffer sign-off       4        n/a       n/a      n/a      n/a      3     n/a       unrouted: grid, crossings, equiv pass
022  ingress_buffer floorplan      4        +66.7     0        n/a      n/a      n/a   n/a       supply via stacks capped at 4 x 4 cuts
023  ingress_buffer global route   4        -243      -17,363  n/a      55%      n/a   66,350    lane segments in the spine: worse, reverted
024  ingress_buffer global route   5        +56.6     0        n/a      0.6%     n/a   n/a       lane and read chains along the spine
025  ingress_buffer detailed route 5        -129.9    n/a      -9.5     0.7%     18746 n/a       partition abstract blocks its own pins
026  ingress_port   sign-off       5        +33.8     0        +8.2     0        0     2,286     SIGNOFF PASS, figures recorded
026  ingress_buffer sign-off       5        +9.0      0        +4.6     0.6%     24    n/a       routed to GDS; slews, DRC at pins, clocks open
027  ingress_buffer sign-off       5        +8.0      0        +3.3     n/a      24    n/a       scan enable slews repaired; 4 data pins over
028  ingress_port   sign-off       5        +42.3     0        +7.3     0        0     2,283     SIGNOFF PASS with M4 and M6 off the pin edges
028  ingress_buffer sign-off       5        +16.9     0        +3.3     0.7%     0     n/a       pins reached clean; IR VSS and clocks open
029  ingress_port   sign-off       5        +37.7     0        +8.3     0        0     2,287     SIGNOFF PASS with a shift hold allowance
029  ingress_buffer detailed route 5        n/a       n/a      n/a      2.0%     122   n/a       lane buffers crowd the spine: reverted
030  ingress_port   sign-off       5        +42.3     0        +7.3     0        0     2,283     SIGNOFF PASS, as run 028
030  ingress_buffer sign-off       5        +25.1     0        +6.3     0.7%     0     n/a       SIGNOFF PASS: bumps on the partition row
031  ingress_port   sign-off       5        +50.4     0        +8.0     0        0     2,281     SIGNOFF PASS: scan budget, SLVT tree
031  ingress_buffer detailed route 5        n/a       n/a      n/a      0.5%     0     n/a       core trunk; flush pair; 1.8% when 30 ps late
032  ingress_buffer finish         5        -1.9      -1.9     -33.8    0.9%     1     n/a       scheduler south: 0.6% when 30 ps late; APB untreed
033  ingress_buffer finish         5        +18.7     0        +5.1     0.9%     0     n/a       APB tree back; ECO moved spine clocks late
034  ingress_buffer sign-off       5        +7.3      0        +7.6     0.9%     0     n/a       SIGNOFF FAIL: clock slew at TT; C3 met
035  ingress_buffer finish         5        +9.4      0        +5.5     0.8%     0     n/a       taps capped at 318 ps: top flops 344 ps (trial)
036  ingress_port   sign-off       5        +50.2     0        +7.2     0        0     2,295     SIGNOFF PASS: MAC inputs on the core clock in shift
036  ingress_buffer finish         5        n/a       n/a      n/a      n/a      0     n/a       gates beside registers: TT clock slew met, skew 52 ps
037  ingress_buffer finish         5        +9.2      0        +8.1     n/a      0     n/a       cap, floor, MAC reset pads: flat passes; trim late
038  ingress_buffer finish         5        +19.1     0        +8.9     n/a      0     n/a       spine aimed early, no trim: clock checks pass
039  ingress_buffer finish         5        +47.4     0        +8.9     n/a      0     n/a       SLVT 23.7% by Vt recovery; ECO aims at 30 ps
040  ingress_port   sign-off       5        +50.2     0        +7.2     0        0     2,295     SIGNOFF PASS, recorded (closing run)
040  ingress_buffer sign-off       5        +52.6     0        +8.6     0.9%     0     n/a       SIGNOFF PASS, recorded; own checks pass
041  ingress_port   sign-off       5        +50.2     0        +7.2     0        0     2,295     SIGNOFF PASS, release 1.0 (lock passed)
041  ingress_buffer sign-off       5        +52.6     0        +8.6     n/a      0     n/a       SIGNOFF PASS, release 1.0; hand-off views
042  ingress_port   sign-off       5        +50.2     0        +7.2     0        0     2,295     capture mode and views by mode; recorded
042  ingress_buffer sign-off       5        +52.6     0        +8.6     n/a      0     n/a       pads stage; capture recorded (timing only)
043  ingress_port   sign-off       5        +50.2     0        +7.2     0        0     2,295     SIGNOFF PASS, release 1.0.1
043  ingress_buffer sign-off       5        +52.6     0        +8.6     n/a      0     n/a       SIGNOFF PASS, release 1.0.1; hand-off by mode
044  ingress_port   sign-off       5        +37.9     0        +7.8     0        0     2,299     SIGNOFF PASS: MAC reset and carve mended
044  ingress_buffer sign-off       5        +63.6     0        +1.7     n/a      0     n/a       SIGNOFF PASS; flat hand-off constraints
045  ingress_port   sign-off       5        +37.9     0        +7.8     0        0     2,299     SIGNOFF PASS, release 1.0.2
045  ingress_buffer sign-off       5        +63.6     0        +1.7     n/a      0     n/a       SIGNOFF PASS, release 1.0.2; flat hand-off
046  ingress_port   sign-off       5        +52.4     0        +9.0     0        0     2,333     SIGNOFF FAIL: die 3,980.3 um2 at 0.54
047  ingress_port   sign-off       5        +58.2     0        +7.9     0        0     2,319     PASS at 0.545, against the required 54%
047  ingress_buffer finish         5        +40.1     0        +6.9     n/a      0     n/a       top flops 358 ps: a tap's root chain
048  ingress_buffer finish         5        +41.3     0        +6.9     n/a      0     n/a       root chains out: top flops 324 ps
049  ingress_port   sign-off       5        +36.9     0        +8.7     0        0     2,280     span register out, 269 rows; IR 0.55%
050  ingress_port   sign-off       5        n/a       n/a      n/a      0        n/a   n/a       macro grid halo 0.6 um: VDD IR 0.528%
051  ingress_port   sign-off       5        +41.5     0        +8.8     0        0     2,285     SIGNOFF PASS, recorded: rows 0.6 um
051  ingress_buffer sign-off       5        +64.1     0        +7.2     n/a      0     n/a       SIGNOFF PASS, recorded; own checks pass
052  ingress_port   sign-off       5        +41.5     0        +8.8     0        0     2,285     SIGNOFF PASS: abstract past the outline
052  ingress_buffer sign-off       5        +43.2     0        +5.3     n/a      0     n/a       SIGNOFF PASS; no M3 gap at partition edges
053  ingress_port   sign-off       5        +41.5     0        +8.8     0        0     2,285     SIGNOFF PASS, release 1.0.3
053  ingress_buffer sign-off       5        +43.2     0        +5.3     n/a      0     n/a       SIGNOFF PASS, release 1.0.3; own checks pass
==== ============== ============== ======== ========= ======== ======== ======== ===== ========= ==========================================
