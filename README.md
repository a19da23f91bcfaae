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

The picture is the routed top of run 028 without its wires, drawn by
`make top-readme-image`.

## Targets and results

Figures come from the runs named in `runs/` (the run table is
`runs/README.rst`). Both levels' figures are from run 028, built from the RTL of
commit `12fe5ad` by the flow of commit `ca5d791`: the partition's from its
sign-off run, the top's from its routed and finished layout, its sign-off run and
the project's own checks. Figures that involve the SRAM or FIFO macros rest on
their typical-only views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| reads per 1,000 core cycles, full-rate workload | at least 1,000 | 1,000 | 028, bench `+test=workload` |
| writes per 1,000 core cycles, same window | at least 1,470 | 1,576 | 028, bench `+test=workload` |
| cells lost to bank conflicts or FIFO overflow | 0 | 0 | 028, bench `+test=workload` |
| calendar grant to cell at the south edge | at most 6 cycles | 6 | 028, bench `+test=workload` |
| setup, partition, SS, both modes | met | +42.3 ps | 028 |
| hold, partition, FF, both modes | met | +7.3 ps | 028 |
| setup and hold, top, SS / FF, both modes (sign-off) | met | met (36 of 36 items): setup +16.9 ps, hold +3.3 ps | 028 |
| setup and hold, flat across the hierarchy, func | met | +6.1 ps setup SS, +3.3 ps hold FF | 028, `flat-timing` |
| setup and hold, flat across the hierarchy, shift | met | setup met; hold -33.4 ps (MAC-domain flops into the core side's synchronizers, inside three partitions) | 028, `flat-timing` |
| core-clock insertion, top flops / SRAM clock pins | at most 350 ps | 349 / 371 / 392 ps: over; SRAMs 276 to 326 ps | 028, `clock-tree-flat` |
| core-clock insertion, partition flops | at most 600 ps | 347 / 359 / 374 ps | 028, `clock-tree-flat` |
| core-clock skew across the hierarchy | at most 100 ps | 45 ps over 35,402 unscheduled flops | 028, `clock-tree-flat` |
| unscheduled core flops, aim | about 280 +/- 35 ps | mean 362 ps: not reached | 028, `clock-tree-flat` |
| scheduled clock offsets (SRAMs, -40 ps) | -30 to -150 ps, within 15 ps of schedule | 12 of 16 within; 4 at -57 to -86 ps | 028, `clock-tree-flat` |
| MAC-clock insertion and skew | at most 600 ps, 80 ps | 150 to 158 ps, 9 ps | 028, `clock-tree-flat` |
| hold-buffer area, partition / top, FF | under 8% / 10% | 1.79% / 3.51% | 028, `hold-area` |
| SLVT share of cells, partition / top | at most 25% | 5.4% / 16.6% | 028, `slvt-share` |
| scan: chains flushed through the routed netlists | every chain | 6 of 6 in the partition, 60 of 60 at the top | 028, `scan-shift-routed` |
| four-state reset, control outputs known | every cycle | 400 of 400 cycles | 028, `reset-xcheck` |
| static IR drop, partition / top share | 0.5% / 1.5% | 0.44% / 1.13% VDD, 1.96% VSS: VSS over | 028 |
| routing violations, partition / top | 0 | 0 / 0 (routing: no violation, open or short) | 028 |
| DRC, top | no error | no error (drc, 3 of 3 items) | 028 |
| slew limits, top | met | met (electrical, 13 of 13 items) | 028 |
| mutants, top / partition | bars of the limits | 30 of 30 and 17 of 20 / 93.3% and 90% | 028 |
| line and branch coverage, both levels | at least 90% | 99.2% / 98.9% at the partition, 99.0% / 98.3% at the top | 028 |

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface note
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the clock
  schedule (`doc/clock_schedule.rst`);
- the reference model with its tests, the RTL of both levels and the top-level
  bench: twelve runs, all passing, with the required throughput figures;
- the partition, from RTL to GDS, abstract and Liberty views at SS, TT and FF
  (each written in a session of its own): **SIGNOFF PASS** at its level (run 028);
- the top, from RTL to GDS with its eight partitions and sixteen SRAMs: its
  sign-off run (run 028, with `--record`, figures in `runs/signoff.csv`) passes
  28 checks, among them slack (setup and hold in both modes at SS, TT and FF),
  electrical, routing, DRC, LVS, equivalence, crossings, clocks, power, levels
  and the bench goals; it fails IR drop only. Its verdict is SIGNOFF FAIL rather
  than OPEN because `signoff/pending` still held a row for VDD, which now passes;
  the list has been brought up to date since, and the run was not repeated;
- the project's own checks on the routed layouts: SLVT share, hold-buffer area,
  scan shift through every chain of both levels, the four-state reset check, the
  floorplan rules, MAC-clock insertion and skew, core-clock skew across the
  hierarchy, the partitions' insertion and flat timing in functional mode.

Open, each in `signoff/pending` with its figure:

- `ingress_buffer:ir`: the top's static drop on VSS is 1.96% against its share of
  1.5% (VDD 1.13%), worst at u_port_7 (450.0, 193.0). It was 2.99% before the
  M9 straps were made denser and wider and the bumps centred (run 026). The
  sign-off's analysis puts each partition's current into its M6 pins at the
  partition's centre, from where it runs along the 0.288 um pins to the nearest
  stacks; more stacks over the partitions or wider partition straps are the
  next step. Figures with the SRAMs and FIFO macros rest on their typical-only
  views and are estimates.
- `clock-tree-routed`, `clock-tree-flat`: the top's flops come 349 to 392 ps
  after the clock pin against 350 ps, and the aim of 280 ps is not reached. The
  tree builder balances the top's flops to the partitions' flops through twelve
  levels; five settings of the builder, two trunks of our own and a tree by
  bisection were tried in run 025 without meeting the limit, and taking the
  partitions off the tree left their pins 150 ps late. Four SRAM clock pins land
  17 to 46 ps earlier than their scheduled -40 ps after routing: their feeds are
  set on placement parasitics, and the finishing stage does not yet trim them as
  it trims the scan clock's.
- `flat-timing`: hold in shift mode at FF, -33.4 ps; the ten worst endpoints,
  which the check lists, are all paths from the MAC domain into the core side's
  synchronizers inside u_port_0, u_port_1 and u_port_3. The scan clock now reaches both clock pins of each partition within
  10 ps at SS (it was 140 ps apart), but up to 20 ps apart at FF, and the
  partition, which times shift with both clock ports on one edge, keeps only
  about 7 ps of hold on those paths. Its shift constraints need an allowance for
  that skew. The scan chains themselves meet hold.

The design is not signed off at the top. The RTL is frozen at commit `12fe5ad`:
no open item calls for an RTL change; the open items are in the top's clock
tree, its supply grid and the partition's shift constraints, all in the flow.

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
