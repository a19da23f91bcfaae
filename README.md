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

The picture is the routed top of run 026 without its wires, drawn by
`make top-readme-image`.

## Targets and results

Figures come from the runs named in `runs/` (the run table is
`runs/README.rst`). The partition's are from its sign-off run of run 026 on commit
`12fe5ad`; the top's from run 026 on commit `ada0a56`, routed, with its
timing ECO. Figures that involve the SRAM or FIFO macros rest on their
typical-only views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| reads per 1,000 core cycles, full-rate workload | at least 1,000 | 1,000 | 026, bench `+test=workload` |
| writes per 1,000 core cycles, same window | at least 1,470 | 1,576 | 026, bench `+test=workload` |
| cells lost to bank conflicts or FIFO overflow | 0 | 0 | 026, bench `+test=workload` |
| calendar grant to cell at the south edge | at most 6 cycles | 6 | 026, bench `+test=workload` |
| setup, partition, SS, both modes | met | +33.8 ps | 026 |
| hold, partition, FF, both modes | met | +8.2 ps | 026 |
| setup and hold, top, SS / FF, both modes (sign-off) | met | met (slack 36 of 36 items) | 026 |
| setup and hold, flat across the hierarchy, func | met | +4.9 ps setup SS, +4.6 ps hold FF | 026, `flat-timing` |
| setup and hold, flat across the hierarchy, shift | met | setup met; hold -121.8 ps (a MAC reset port and core-to-MAC paths inside the partitions, on D pins) | 026, `flat-timing` |
| core-clock insertion, top flops / SRAM clock pins | at most 350 ps | 382 / 406 / 434 ps; SRAMs 320 to 362 ps: over | 026, `clock-tree-flat` |
| core-clock insertion, partition flops | at most 600 ps | 376 / 391 / 411 ps | 026, `clock-tree-flat` |
| core-clock skew across the hierarchy | at most 100 ps | 58 ps over 35,402 unscheduled flops | 026, `clock-tree-flat` |
| unscheduled core flops, aim | about 280 +/- 35 ps | mean 395 ps: not reached | 026, `clock-tree-flat` |
| scheduled clock offsets (SRAMs, -40 ps) | -30 to -150 ps, within 15 ps of schedule | 12 of 16 within; 4 at -63 to -75 ps | 026, `clock-tree-flat` |
| MAC-clock insertion and skew | at most 600 ps, 80 ps | 151 to 161 ps, 7 ps | 026, `clock-tree-flat` |
| hold-buffer area, partition / top, FF | under 8% / 10% | 2.14% / 3.88% | 026, `hold-area` |
| SLVT share of cells, partition / top | at most 25% | 6.9% / 15.5% | 026, `slvt-share` |
| scan: chains flushed through the routed netlists | every chain | 6 of 6 in the partition, 60 of 60 at the top | 026, `scan-shift-routed` |
| four-state reset, control outputs known | every cycle | 400 of 400 cycles | 026, `reset-xcheck` |
| static IR drop, partition / top share | 0.5% / 1.5% | 0.44% / 2.17% VDD, 2.99% VSS: over | 026 |
| routing violations, partition / top | 0 | 0 / 24 by the router, 1,048 by the sign-off's rule check | 026 |
| slew limits, top | met | 24 pins over on the scan enable and test mode nets (0.42 ns against 0.32 ns) | 026 |
| placed cells in total | about 178,000 | 208,247 in the flat load (8 x 16,006 + 80,159, taps and fill out) | 026 |
| mutants, top / partition | bars of the limits | 30 of 30 and 17 of 20 / 93.3% and 90% | 026 |
| line and branch coverage, both levels | at least 90% | 99.2% / 98.9% at the partition; passed at the top | 026 |

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface note
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the clock
  schedule (`doc/clock_schedule.rst`);
- the reference model with its tests, the RTL of both levels and the top-level
  bench: twelve runs, all passing, with the required throughput figures;
- the partition, from RTL to GDS, abstract and Liberty views at SS, TT and FF
  (each written in a session of its own): **SIGNOFF PASS** at its level (run 026),
  figures recorded in `runs/signoff.csv`;
- the top, from RTL to GDS with its eight partitions and sixteen SRAMs: its
  sign-off run (run 026) passes 24 checks: lock, size, structure, design, bench,
  equivalence, coverage, RTL, gate-level simulation, mutants, grid, LVS,
  placement, parasitics, slack (setup and hold in both modes at SS, TT and FF),
  corners, macros, crossings, exceptions, clocks, constraints, SDC, power and
  goals; it fails electrical, DRC, IR drop, routing, levels and record;
- the project's own checks on the routed layouts: SLVT share, hold-buffer area,
  scan shift through every chain of both levels, the four-state reset check, the
  floorplan rules, MAC-clock insertion and skew, core-clock skew across the
  hierarchy and the partition's insertion.

Open, each in `signoff/pending` with its figure:

- `ingress_buffer:electrical`: 24 pins of the scan enable and test mode nets
  over the 0.32 ns slew limit (0.42 ns at SS). Timing holds those nets constant
  in both modes, so the repairs did not see them; the finishing stage now
  repairs them with the case analysis lifted. On an ECO of the same layout with
  that step (run 027), a partial sign-off run passed slack (36 of 36) and left
  4 pins of data nets over the limit at SS (worst 0.38 ns), which the timing
  ECO's rounds left.
- `ingress_buffer:drc` (26 markers) and 24 routing violations: three south-edge
  pins of each partition, where the partition's own M5 shapes at its boundary
  lie within the spacing rules of the pin; rerouting the nets did not clear
  them. The abstract, or the partition's pin placement, has to keep those shapes
  away from the pins.
- `clock-tree-routed`, `clock-tree-flat`: the top's flops come 382 to 434 ps
  after the clock pin and the SRAM clock pins up to 362 ps, against 350 ps; the
  aim of 280 ps is not reached either. The tree builder balances the top's flops
  to the partitions' flops, which it reaches through ten levels of two- and
  three-way branches; taking the partitions off its tree put the top's flops at
  287 to 320 ps, but the partitions' pins could then be reached only 150 ps after
  them (run 025). Four SRAMs of the east pairs land 23 to 35 ps earlier than
  their scheduled -40 ps after routing.
- `flat-timing`: hold in shift mode at FF, -121.8 ps on D pins inside the
  partitions between the core and MAC domains and from a MAC reset port, because
  scan_clk reaches the MAC clock muxes about 140 ps after the core clock mux
  through repeaters that repair put on it as data. The scan chains themselves
  meet hold.
- `ingress_buffer:routing`: the sign-off's rule check finds 1,024 end-of-line
  keep-out markers on M5 and 24 M6 shorts at the partitions' south-edge pins,
  between the top's wires and the M5 shapes that the abstract keeps within
  0.5 um of the partition's boundary; the router counted only the 24.
- `ingress_buffer:levels` failed in run 026 because the partition's sign-off
  report predated a change of one of its bench files (the lane RTL); the
  partition's sign-off was run again afterwards on the same layout (SIGNOFF PASS,
  28 checks), so the top's next run can take it. `ingress_buffer:record`: the
  top's figures are not recorded while it is not signed off.
- `ingress_buffer:ir`: the top's static drop is 2.17% (VDD) and 2.99% (VSS)
  against its share of 1.5%, worst inside the partitions' footprint (15 to 21 mV
  at u_port_3 and u_port_0), where the supply comes from the M8/M9 mesh through
  stacks onto the partitions' M6 straps; the grid there has not been reworked. Figures with the SRAMs and FIFO
  macros rest on their typical-only views and are estimates.

The design is not signed off at the top. The RTL is frozen at commit `12fe5ad`
(lane chains of at most five segments): no open item calls for an RTL change;
the open items are in the top's clock tree, its routing at the partition pins,
its supply grid and a scan-clock path, all in the flow.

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
`signoff/pending`. On eight cores it takes about an hour and a half: the
partition's flow about five minutes, the top's about 25, the top's sign-off run
about 50. Other targets: `make port-place`, `make top-place` (each level to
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
