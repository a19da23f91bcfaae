023: lane selects per segment, lanes held in the spine (failed, reverted)
=========================================================================

Run 020 found that the write lanes' gates were placed west of the keep-out and
in the band above the SRAM field, so every partition's 256-bit head data ran
west through the band above the keep-out. Holding the lanes in the spine then
failed timing, because one set of select registers had to reach 1,024 gates
along the whole spine in one cycle.

We tried one select register per pair of partitions (loaded at the same edge
from the same logic, so the six-cycle latency and the bench's results stay the
same; the bench passed 25 of 25), with the segment registers and the gates they
drive held in inclusive regions under each pair (A), and also with each group's
lane registers and their last gates held under that group's macro pairs (B).
Four-class partition views, like for like with run 018.

================================= ============ =============== ===============
figure                            run 018      A: segments     B: segments and
                                                               lane registers
================================= ============ =============== ===============
placed WNS / TNS                  +70 ps / 0   -243 / -17,363  -851 / -385,774
placed cells                      94,259       122,955         117,749
route over capacity / worst       16% / 940%   55% / 2,220%    50% / 1,586%
global-route wire                 1.92 m       n/a             3.89 m
================================= ============ =============== ===============

Synthesis builds each lane bit as one AOI22 per pair of partitions into a NAND4,
so with the AOI22 gates under their pairs every pair sends 1,024 partial bits to
the NAND4 gates, twice the 512 head-data bits that it replaced. Writing the OR as
a chain along the spine did not help: synthesis rebalanced it into the same tree
(5,371 AOI22 and 1,426 NAND4 against 5,379 and 1,444). Both changes are
reverted.

Next: a lane segment as a module kept as a hierarchy boundary in synthesis, so
that the chain survives and only 1,024 wires cross each segment boundary, with
the segment-to-lane-register path timed again. Not run: clock tree and routing
of B, and the chained RTL through placement.
