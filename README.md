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

The picture is the top after detailed placement (run 007), drawn by
`make top-readme-image`.

## Targets and results

Figures come from the runs named in `runs/`, on commit `af6145d` and the RTL of
this commit. Timing at placement uses ideal clocks and placement parasitics; only
the partition has been routed and signed off so far.

| target | required | measured | run |
|---|---|---|---|
| reads per 1,000 core cycles, full-rate workload | at least 1,000 | 1,000 | bench `+test=workload` |
| writes per 1,000 core cycles, same window | at least 1,470 | 1,576 | bench `+test=workload` |
| cells lost to bank conflicts or FIFO overflow | 0 | 0 | bench `+test=workload` |
| calendar grant to cell at the south edge | at most 6 cycles | 6 | bench `+test=workload` |
| core_clk setup, partition, SS, routed | met | +47 ps (sign-off, 8 classes) | partition run P2 |
| core_clk setup, top, SS, placed | met | +55 ps at placement, not routed | 007 |
| hold at FF, partition, both modes | met | +7.6 ps func, +8.6 ps shift | partition runs P2, P3 |
| hold at FF, top | met | not run | open |
| SLVT share of cells | at most 25% | 3.9% partition, 7.3% top (placed) | P2, 007 |
| core-clock skew across the hierarchy | at most 100 ps | partition alone 21 ps; top not built | open |
| core-clock insertion, partition / top | at most 600 / 350 ps | partition 151 ps (SS, from its pin); top not built | P2 |
| MAC-clock insertion and skew | at most 600 ps, 80 ps | 124 ps, 9 ps (partition) | P2 |
| scheduled clock offsets | within 150 ps, realized within 15 ps | none scheduled yet | open |
| hold-buffer area, partition / top | under 8% / 10% | 1.68% / not built | P3 |
| static IR drop, partition share / top share | 0.5% / 1.5% | 0.38% VDD, 0.42% VSS / not run | P3 |
| placed cells in total | about 178,000 | 152,990 (8 x 13,215 + 47,270) at CLASSES = 4 | 001, 007 |

## What is closed and what is open

Closed for the trial netlist: the specification (`doc/specification.rst`), the
interface note (`doc/interface.rst`), the review table (`doc/design_review.rst`),
the reference model with its tests, the full RTL of both levels, the top-level
bench (twelve runs, all passing), constraints for both modes, and the flow of both
levels through detailed placement with the top's core clock met at placement.
The partition has been taken through clock tree, routing, GDS and views, and
passes most of the sign-off checks at its level.

Open, each listed in `signoff/pending` or in `runs/`:

- mutants: the bench catches 23 of 30 and 13 of 20, against 26 and 14;
- gatesim at the partition level failed on assertions in the top's RTL that fired
  from a random start before reset; the assertions now wait for their reset;
- the top has no clock tree, routing, GDS or sign-off run yet, so flat timing,
  skew across the hierarchy, scheduled offsets, the top's hold-buffer area and its
  IR drop are not measured;
- the placed cell count is 153,000 at `CLASSES` = 4 against about 178,000; the
  top's repeater count still moves with the flow (run 001).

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
placement), `make port-route port-gds port-views` (the partition to GDS and
views), `make checks` (the project's own checks), `make model-test`, `make bench`.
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
