# Ingress buffer and port-slot arbiter

`ingress_buffer` takes the receive streams of eight 50GbE MACs, each on its own
390.625 MHz clock, buffers their packets in a shared 64 KB packet buffer and hands
one 32-byte cell per 1.0625 GHz core cycle to the pipeline slice to the south. A
64-slot port calendar with work-conserving, weighted reassignment shares the
slice's cycles among the ports, and a bank scheduler places up to three writes
beside each read in four SRAM bank groups. Each MAC stream is hardened once as the
partition `ingress_port` and placed eight times. The block is built in ASAP7 and
configured over APB.

![Placed top level: eight partitions along the north edge, sixteen SRAMs around the keep-out, the spine along the south](doc/ingress_buffer.png)

The picture is the top after detailed placement at four classes (run 007),
drawn by `make top-readme-image`.

## Targets and results

Figures come from the runs named in `runs/` (the run table is
`runs/README.rst`); the partition's are from commit `c2dd263` at five classes,
where it is routed and signed off at its level. The top reached its clock tree
and global route (runs 018 to 022, four classes) but is not routed, so its
timing is at placement with ideal clocks. Figures that involve the SRAM or FIFO macros rest on their
typical-only views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| reads per 1,000 core cycles, full-rate workload | at least 1,000 | 1,000 | 017, bench `+test=workload` |
| writes per 1,000 core cycles, same window | at least 1,470 | 1,576 | 017, bench `+test=workload` |
| cells lost to bank conflicts or FIFO overflow | 0 | 0 | 017, bench `+test=workload` |
| calendar grant to cell at the south edge | at most 6 cycles | 6 | 017, bench `+test=workload` |
| setup, partition, SS, both modes | met | +48.8 ps func, +2,599 ps shift | 017 |
| setup, top, SS | met | +58 ps at placement; not routed | 014 |
| hold, partition, FF, both modes | met | +8.7 ps func and shift | 017 |
| hold, top and flat | met | not run on a routed top | open |
| SLVT share of cells | at most 25% | 4.8% partition, 7.3% top at placement | 017, 007 |
| core-clock skew across the hierarchy | at most 100 ps | about 40 ps on the top's first tree, unrouted; 20 ps in the partition | 018, 017 |
| core-clock insertion, partition flops / top | at most 600 / 350 ps | about 380 to 410 ps / 386 to 453 ps at the top's flops: top over | 019 |
| MAC-clock insertion and skew | at most 600 ps, 80 ps | 114 ps, 6 ps in the partition | 017 |
| scheduled clock offsets | within 150 ps, within 15 ps of schedule | none scheduled yet | open |
| hold-buffer area, partition / top | under 8% / 10% | 1.28% / 4.0% before routing | 017, 018 |
| static IR drop, partition / top share | 0.5% / 1.5% | 0.45% / not run | 017 |
| placed cells in total | about 178,000 | 194,272 (8 x 14,993 + 74,328) at `CLASSES` = 5 | 001, 014 |

## What is closed and what is open

Closed for the trial netlist: the specification (`doc/specification.rst`), the
interface note (`doc/interface.rst`), the review table (`doc/design_review.rst`),
the reference model with its tests, the full RTL of both levels, the top-level
bench (twelve runs, all passing on the RTL), constraints for both modes, and the
flow of both levels through detailed placement with the core clock met at
placement at both levels. The partition has been taken through clock tree,
routing, GDS and views, and gives SIGNOFF PASS at its own level (run 017). The
top's mutant check catches 30 of 30 over all modules and 17 of 20 in control
logic (run 016).

Open, listed in `signoff/pending` or in `runs/`:

- the top's routing, GDS and sign-off run: its global route overflows above the
  keep-out, where the write lanes pull every partition's head data west (runs
  018 and 020), and its clock tree puts the top's flops at about 410 to 450 ps
  against the 350 ps limit (run 019);
- with them, flat timing, skew across the hierarchy, scheduled offsets, the top's
  hold-buffer area (4.0% after its first hold repair, run 018) and its IR drop;
  the flat checks exist (`make flat-timing clock-tree-flat`) and fail on the
  unrouted top;
- the placed cell count moves with the top's floorplan (run 001).

The design is not signed off. The RTL is not frozen.

## Using the repository

The sign-off command `signoff` is required: it is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator
and the equivalence checker are the team's tools, described in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures, Verilator and
Yosys serve the sign-off command, and Python 3.11 with pytest runs the model's
tests.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's tests, the lock, design, bench and mutant checks of the top,
the partition's flow through global placement with its placement, floorplan and
scan checks, equivalence of that netlist to the RTL, early sign-off of both
levels, and the project's own checks on their bad inputs.

Other targets: `make port-place`, `make top-place` (each level to detailed
placement), `make port-route port-gds port-views port-signoff` (the partition to
GDS, views and its sign-off), `make top-cts top-route` (the top's clock tree and
routing), `make checks` (the project's own checks), `make model-test`,
`make bench`.
Builds go to `build/`.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interface note, design review table |
| `model/` | Python reference model and its tests |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level bench, macro models and kit cell models for simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and view scripts |
| `scripts/` | the project's own checks and report readers |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `tests/` | benches and bad inputs of the project's own checks |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and records |
