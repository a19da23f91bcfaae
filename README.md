# Ingress buffer and port-slot arbiter

`ingress_buffer` takes the receive streams of eight 50GbE MACs, each on its own
390.625 MHz clock, buffers their packets in a shared 64 KB packet buffer and hands
one 32-byte cell per 1.0625 GHz core cycle to the pipeline slice to the south. A
64-slot port calendar with work-conserving, weighted reassignment shares the
slice's cycles among the ports, and a bank scheduler places up to three writes
beside each read in four SRAM bank groups. Each MAC stream is hardened once as the
partition `ingress_port` and placed eight times. The block is built in ASAP7 and
configured over APB.

![Routed top level: eight partitions along the north edge, sixteen SRAMs in upright pairs around the keep-out, the spine along the south](doc/ingress_buffer.png)

The picture is the routed top of run 030 without its wires, drawn by
`make top-readme-image`.

## Targets and results

Figures come from the runs named in `runs/` (the run table is
`runs/README.rst`). Both levels' figures are from run 030, built from the RTL of
commit `12fe5ad` by the flow of commit `ae65d7a`: the partition's from its
sign-off run, the top's from its routed and finished layout, its sign-off run and
the project's own checks. Figures that involve the SRAM or FIFO macros rest on
their typical-only views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| reads per 1,000 core cycles, full-rate workload | at least 1,000 | 1,000 | 030, bench `+test=workload` |
| writes per 1,000 core cycles, same window | at least 1,470 | 1,576 | 030, bench `+test=workload` |
| cells lost to bank conflicts or FIFO overflow | 0 | 0 | 030, bench `+test=workload` |
| calendar grant to cell at the south edge | at most 6 cycles | 6 | 030, bench `+test=workload` |
| setup, partition, SS, both modes | met | +42.3 ps | 030 |
| hold, partition, FF, both modes | met | +7.3 ps | 030 |
| setup and hold, top, SS / FF, both modes (sign-off) | met | met (36 of 36 items): setup +25.1 ps, hold +6.3 ps | 030 |
| setup and hold, flat across the hierarchy, func | met | +13.6 ps setup SS, +6.5 ps hold FF | 030, `flat-timing` |
| setup and hold, flat across the hierarchy, shift | met | setup met; hold -40.3 ps (MAC-domain flops into the core side's synchronizers, inside u_port_0 and others) | 030, `flat-timing` |
| core-clock insertion, top flops / SRAM clock pins | at most 350 ps | 349 / 370 / 387 ps: over; SRAMs 311 to 327 ps | 030, `clock-tree-flat` |
| core-clock insertion, partition flops | at most 600 ps | 348 / 359 / 375 ps | 030, `clock-tree-flat` |
| core-clock skew across the hierarchy | at most 100 ps | 39 ps over 35,402 unscheduled flops | 030, `clock-tree-flat` |
| unscheduled core flops, aim | about 280 +/- 35 ps | mean 362 ps: not reached | 030, `clock-tree-flat` |
| scheduled clock offsets (SRAMs, -40 ps) | -30 to -150 ps, within 15 ps of schedule | 16 of 16 within, -35 to -51 ps | 030, `clock-tree-flat` |
| MAC-clock insertion and skew | at most 600 ps, 80 ps | 150 to 158 ps, 9 ps | 030, `clock-tree-flat` |
| hold-buffer area, partition / top, FF | under 8% / 10% | 1.79% / 3.67% | 030, `hold-area` |
| SLVT share of cells, partition / top | at most 25% | 5.4% / 17.0% | 030, `slvt-share` |
| scan: chains flushed through the routed netlists | every chain | 6 of 6 in the partition, 60 of 60 at the top | 030, `scan-shift-routed` |
| four-state reset, control outputs known | every cycle | 400 of 400 cycles | 030, `reset-xcheck` |
| static IR drop, partition / top share | 0.5% / 1.5% | 0.41% / 0.44% in the partition; 1.11% VDD, 1.23% VSS at the top | 030 |
| routing violations, partition / top | 0 | 0 / 0 (routing: no violation, open or short) | 030 |
| DRC, top | no error | no error (drc, 3 of 3 items) | 030 |
| slew limits, top | met | met (electrical, 13 of 13 items) | 030 |
| mutants, top / partition | bars of the limits | 30 of 30 and 17 of 20 / 93.3% and 90% | 030 |
| line and branch coverage, both levels | at least 90% | 99.2% / 98.9% at the partition, 99.0% / 98.3% at the top | 030 |

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface note
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the clock
  schedule (`doc/clock_schedule.rst`);
- the reference model with its tests, the RTL of both levels and the top-level
  bench: twelve runs, all passing, with the required throughput figures;
- the partition, from RTL to GDS, abstract and Liberty views at SS, TT and FF
  (each written in a session of its own): **SIGNOFF PASS** at its level (run 030);
- the top, from RTL to GDS with its eight partitions and sixteen SRAMs:
  **SIGNOFF PASS** at its level (run 030, 29 checks, with `--record`, figures in
  `runs/signoff.csv`), among them slack (setup and hold in both modes at SS, TT
  and FF), electrical, routing, DRC, LVS, equivalence, crossings, clocks, power,
  IR drop, levels and the bench goals. IR drop passes since the bumps were set
  on the partition row (run 030: 1.96% on VSS before);
- the project's own checks on the routed layouts: SLVT share, hold-buffer area,
  scan shift through every chain of both levels, the four-state reset check, the
  floorplan rules, MAC-clock insertion and skew, core-clock skew across the
  hierarchy, the partitions' insertion, the SRAM clock offsets (16 of 16 within
  15 ps of the schedule since the finishing stage pads their feeds on routed
  arrivals) and flat timing in functional mode.

Open, each in `signoff/pending` with its figure (the project's own checks; the
sign-off command has no pending item):

- `clock-tree-routed`, `clock-tree-flat`: the top's flops come 349 to 387 ps
  after the clock pin against 350 ps, and the aim of 280 ps is not reached. The
  builder balances the top's flops to the partitions' flops, which the partition
  clocks about 158 ps after its pin. On run 028's layout the partition pins were
  reached 210 ps after the top's clock pin, 120 ps of them on the path from the
  pin through the clock mux to the tree's root at the partition row. SLVT clock
  buffers in the partition took 14 ps off its insertion in a trial of its
  clock-tree stage and were not adopted.
- `flat-timing`: hold in shift mode at FF, -40.3 ps; the ten worst endpoints are
  paths from the MAC domain into the core side's synchronizers inside the
  partitions. The top balances the scan clock at the partitions' two clock pins
  at SS, and at FF the core pin comes up to 65 ps after the MAC pin. A hold
  allowance in the partition's shift constraints gave those paths 75 ps more
  inside the partition (run 029; flat timing was not run on it), but the
  partition's clock-to-output delay at `wr_valid` then grew by 26 ps, the top's
  setup repair piled buffers on the write lanes at the narrowest passage of the
  spine, and detailed routing left 122 violations there. The allowance was
  taken out again.

The RTL is frozen at commit `12fe5ad`: no open item calls for an RTL change; the
open items are in the top's clock tree and in the partition's shift constraints
with the room that the top keeps for them, all in the flow. The layout of run 030
has a die of 480 x 240 um, with the partition 54 x 73.44 um.

## Using the repository

The sign-off command `signoff` is required: it is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator
and the equivalence checker are the team's tools, described in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout merges
the GDS, Verilator and Yosys serve the sign-off command, and Python 3.11 with
pytest runs the model's tests.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's tests, the lock, design, bench and mutant checks of the top,
line and branch coverage of both levels, the partition's flow through global
placement with its placement, floorplan and scan checks, equivalence of that
netlist to the RTL, early sign-off of both levels, and the project's own checks
on their bad inputs.

`make signoff` builds both levels from the RTL to GDS and views, runs the
sign-off command on each (the partition first), then the project's own checks on
the routed layouts (`make checks-routed`, described in
[tests/README.rst](tests/README.rst)), which write their misses into
`signoff/pending`. On eight cores it takes about four hours: the partition's
flow about ten minutes and its sign-off run 30, the top's flow about an hour and
its sign-off run two and a half. Other targets: `make port-place`, `make top-place` (each level to
detailed placement), `make port-gds port-views port-signoff`, `make top-gds
top-signoff`, `make checks`, `make model-test`, `make bench`. Builds go to
`build/`.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interface note, design review table, clock schedule |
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
