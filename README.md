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

The picture is the routed top of release 1.0.1 (run 042's layout) without its
wires, drawn by `make top-readme-image`.

## Targets and results

Release 1.0.1 is commit `bc2369f`, whose clean checkout run 043 signed off and
handed off; the commits after it add documents and the run's records. Release 1.0
is commit `f1d1fb4` and stays buildable from it. Release 1.0.1 adds the capture mode, timing views and
constraints of every mode at every corner in the hand-off, a hand-off load test of
every level, mode and corner against the sign-off, and one layout change: a second
delay cell at the MAC reset pins of `u_port_0` and `u_port_1`, an ECO stage on the
finished top (run 042). The RTL is frozen at commit `12fe5ad`. Figures come from
the runs named in `runs/` (the run table is `runs/README.rst`): run 040, the closing
run of release 1.0, run 042, which recorded the new mode's figures into
`runs/signoff.csv`, and run 043, the release run of 1.0.1 (`--release` at both
levels, the own checks and `make handoff` from a clean checkout), whose layout is
the delivered one. Both levels give **SIGNOFF PASS** in run 043, and every own
check passes. Figures that involve the SRAM or FIFO macros rest on their
typical-only views and are estimates: power, IR drop and the timing of paths into
and out of the macros.

| target | required | measured | run |
|---|---|---|---|
| reads per 1,000 core cycles, full-rate workload | at least 1,000 | 1,000 | 043, bench `+test=workload` |
| writes per 1,000 core cycles, same window | at least 1,470 | 1,576 | 043, bench `+test=workload` |
| cells lost to bank conflicts or FIFO overflow | 0 | 0 | 043, bench `+test=workload` |
| calendar grant to cell at the south edge | at most 6 cycles | 6 | 043, bench `+test=workload` |
| die outline, top / partition | at most 115,200 / 3,966 um2 | 480 x 240 um / 54 x 73.44 um | 043 |
| setup, partition, SS, func / shift / capture (sign-off) | met | +50.2 ps / +2,607 ps / +2,607 ps | 043 |
| hold, partition, FF, func / shift / capture (sign-off) | met | +8.6 ps / +7.2 ps / +7.2 ps | 043 |
| setup, top, SS, func / shift / capture (sign-off) | met | +52.6 ps / +5,589 ps / +5,589 ps | 043 |
| hold, top, FF, func / shift / capture (sign-off) | met | +8.6 ps / +8.6 ps / +8.6 ps | 043 |
| setup and hold, flat across the hierarchy, func | met | +47.4 ps setup SS, +8.8 ps hold FF | 043, `flat-timing` |
| setup and hold, flat across the hierarchy, shift | met | setup met (+5.55 ns), +8.8 ps hold FF | 043, `flat-timing` |
| capture cycle (`test_mode` high, `scan_en` low), setup SS / hold FF, partition / top / flat | met | +2,607 ps / +7.2 ps; +5,589 ps / +8.6 ps; +5,554.7 ps / +8.8 ps | 043, sign-off and `flat-timing` |
| MAC reset pins in shift and capture at FF, top with the partition's test views | met | +9.4 to +26.6 ps (two pads at `u_port_0` and `u_port_1`) | 042, pads stage |
| hand-off load test: 18 sessions (2 levels, 3 modes, SS / TT / FF) from the delivered files | within 2 ps of the sign-off, or the cause written | every hold within 0.05 ps; setup within 0.5 ps where a register path is worst, 10 to 34 ps tighter where an output is, cause written | 043, `make handoff` |
| scan-clock budget between a partition's clock pins, shift | at most 50 ps either way | MAC pin 29 to 34 ps after the core pin at SS, 18 to 23 ps at FF | 040, finishing stage |
| core-clock insertion, top flops / SRAM clock pins | at most 350 ps | 295 / 319 / 338 ps; SRAMs 289 to 303 ps | 043, `clock-tree-flat` |
| core-clock insertion, partition flops | at most 600 ps | 321 / 346 / 374 ps | 043, `clock-tree-flat` (run 040's record: 373) |
| core-clock skew across the hierarchy | at most 100 ps | 79 ps over 35,402 unscheduled flops | 043, `clock-tree-flat` |
| scheduled clock offsets (SRAMs, -40 ps) | -30 to -150 ps, within 15 ps of schedule | 16 of 16 within, -36 to -50 ps | 043, `clock-tree-flat` |
| MAC-clock insertion and skew | at most 600 ps, 80 ps | 128 to 137 ps, 6 ps | 043, `clock-tree-flat` |
| clock-pin slew at TT, top | at most 60 ps | 40.8 ps, 0 of 9,367 pins over, in every mode | 043, `clocks` |
| hold-buffer area, partition / top, FF | under 8% / 10% | 2.48% / 2.43% | 043, `hold-area` |
| SLVT share of cells, partition / top | at most 25% | 6.7% / 23.7% | 043, `slvt-share` |
| scan: chains flushed through the routed netlists | every chain | 6 of 6 in the partition, 60 of 60 at the top | 043, `scan-shift-routed` |
| four-state reset, control outputs known | every cycle | 400 of 400 cycles | 043, `reset-xcheck` |
| static IR drop, partition / top share | 0.5% / 1.5% | 0.40% VDD, 0.46% VSS in the partition; 1.34% VDD, 1.23% VSS at the top (estimates) | 043 |
| routing violations, partition / top | 0 | 0 / 0 (no violation, open or short) | 043 |
| global route with the partition's south outputs 30 ps later | under 1% over capacity, no violation | 0.5% over capacity, no violation | 040, `make top-sensitivity` |
| power, top, bench workload at TT (sign-off) | no limit | 258.3 mW (estimate) | 043 |
| DRC, LVS, equivalence, both levels | no error | pass | 043 |
| mutants, top / partition | bars of the limits | 30 of 30 and 17 of 20 / 93.3% and 90% | 043 |
| line and branch coverage, both levels | at least 90% | 99.2% / 98.9% at the partition, 99.0% / 98.3% at the top | 043 |

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface note
  (`doc/interface.rst`), the review table (`doc/design_review.rst`, R1 to R9,
  S1 to S4 and C1 to C4, each with its covering run), the clock schedule with the
  hold-buffer area (`doc/clock_schedule.rst`) and the integration notes
  (`doc/integration.rst`);
- the reference model with its tests, the RTL of both levels and the top-level
  bench, with the required throughput figures;
- both levels from RTL to GDS and views: **SIGNOFF PASS** at the partition and at
  the top with `--release` (run 043), in the modes `func`, `shift` and `capture`,
  with the locked die outlines, and every own check on the routed layouts (clock
  insertion, skew and offsets across the hierarchy, flat timing in all three modes,
  hold-buffer area, SLVT share, scan shift through every chain, the four-state
  reset, the floorplan rules);
- the capture cycle, timed at both levels and flat with no path excluded;
- timing views of both levels for `func`, `shift` and `capture` at SS, TT and FF,
  each written in a session of its own, and the MAC reset pins closed against the
  partition's test views by the pads stage (run 042);
- the margins of run 040: setup +52.6 ps at the top and +50.2 ps in the
  partition, hold +8.6 ps at the top, +7.2 ps in the partition and +8.8 ps flat;
- the room at the spine: with the partition's south outputs 30 ps later the top
  routes with 0.5% of the die over capacity and no violation (run 040);
- `make handoff`: views of both levels by mode and corner, with a manifest that says
  which view serves which analysis, and a load test of every level, mode and corner
  from the delivered files against the sign-off (run 043).

Open: nothing in `signoff/pending`. Noted in the records:

- The top's own sign-off reads one timing view a corner for a hardened block, the
  partition's functional one, in every mode: its configuration takes no view by
  mode (run 042). The MAC reset paths past each partition's synchronizer in
  `shift` and `capture` are therefore timed only by `flat-timing`, the pads stage
  and the hand-off's load test (Specification, Partition interface).
- Where the worst setup path is an output against its port delay, the load test
  reads up to 34 ps less slack than the sign-off, since the sign-off's timer counts
  from the late clock arrival at the reference register and the load test's from
  the early one with the common-path credit (run 042, `flow/handoff_differences.txt`).
- `flat-timing` reads the layout flow's extraction; with the sign-off's extraction
  of both levels it reads +54.2 / +8.6 ps in `func` and +5,579.9 / +8.2 ps in
  `shift` and `capture` (run 042).
- The top's VDD drop is 1.34%, as in run 040, of its 1.5% share (run 043), at the first buffer
  below a band tap of the core clock.
- The partition's hold at FF is +7.2 ps, in `shift` and `capture`, 0.1 ps under
  run 030's.
- The router leaves two loops on M1 at two leaf clock nets, which it does not
  count as violations; the sign-off's routing, DRC and LVS checks pass.

No limit in the locked files was found to misstate the requirements. The RTL is
frozen at commit `12fe5ad`.

## Exceptions, surviving mutants and size

Every timing exception stands in the functional constraints, with its reason
beside it; the shift and capture constraints have none. All of them are bounds on
asynchronous inputs or on crossings between unrelated clocks, and none lies
inside one clock:

| level | from / to | exception | reason |
|---|---|---|---|
| both | `core_rst_n`, `apb_rst_n`, `macN_rx_rst_n` (partition: `mac_rx_rst_n`) | one core period, no hold | asynchronous resets, each into a three-stage reset synchronizer |
| both | `pfc_xoff` outputs | one core period, no hold | quasi-static status, synchronized by the MAC |
| partition | Gray write and read pointers into the other side's synchronizers | one core period, no hold | one bit changes at a time; sampled with no fixed phase |
| partition | up and parked bits of the reset handshake | one core period, no hold | levels held until the other side answers |
| top | APB request, acknowledge and up status into the other clock's synchronizers | one core period, no hold | handshake levels into three-stage synchronizers |
| top | held APB address, data and write, and the held response | one core period, no hold | sampled only after the handshake has passed its synchronizer |
| top | APB half's reset into the core half's synchronizer | one core period, no hold | reset handshake of the bridge |

The sign-off counts 17 exceptions at the partition and 24 at the top (run
043), against run 040's 15 and 22; the ones added come with the capture
constraints, which hold no exception but their case analyses.
There is no `tool:` row: the sign-off command served every check.

Three control mutants of the top survive (17 of 20 caught in runs 040, 041 and
043), and no port-level test reaches them (run 016's record). Run 041 numbers
them 90, 91 and 105:

- 91 and 105 (`u_port_2`, `u_port_5`), the `OCTETS_HI` capture condition inverted: the captured bits
  47:32 stay 0 until a class has counted 2^32 octets, about 0.7 s at line rate,
  so right and wrong captures store the same value in any bench run. The carry
  is tested in the reference model.
- 90 (`u_port_7`), the register slave's busy term stuck at 0: it matters only when an
  `OCTETS_LO` read lands in the one core cycle after that class's low 17 bits
  carry, which the bench cannot time across the bridge's crossing.

The planned size of about 178,000 placed cells is corrected in the
specification (section Sizes and margins, design review C4): at `CLASSES` = 5 the
block has 195,127 placed and 210,210 routed standard cells (run 040), and two
more after the pads stage (run 042), of which 15,070 and 16,070 per partition.
Nothing was padded or cut to reach a size.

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
and the sensitivity view's script on their bad inputs.

`make signoff` builds both levels from the RTL to GDS and views, runs the
sign-off command on each (the partition first), then the project's own checks on
the routed layouts (`make checks-routed`, described in
[tests/README.rst](tests/README.rst)), which write their misses into
`signoff/pending`; `SIGNOFF_ARGS` passes `--record` or `--release` to the
sign-off command. The top's flow ends with the pads stage (`make top-pads`), an
ECO on the finished database, and the sign-off's `frozen` check compares the
result with the finishing stage's. On this machine (15 cores) the partition's flow
takes about two minutes and its sign-off 31 minutes, the top's flow about
seven minutes on eight threads and its sign-off about 190 minutes, in which its
timing takes nine sessions and an audit of each mode one after another, and the
own checks 28 minutes (run 043). `make top-sensitivity` routes the top in
`build/sensitivity` against a partition view whose south outputs come 30 ps
later (`LATE_OUTPUTS_PS`). `make handoff`, after `make signoff`, writes the
hand-off views of both levels into `build/handoff` with a manifest, and takes the
sign-off's extraction and report from `build/signoff`; `make handoff-fails` gives
its checks their bad inputs. Other targets: `make port-place`, `make top-place`
(each level to detailed placement), `make port-gds port-views port-signoff`,
`make top-gds top-signoff`, `make checks`, `make model-test`, `make bench`.
Builds go to `build/`.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interface note, design review table, clock schedule, integration notes |
| `model/` | Python reference model and its tests |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level bench, macro models and kit cell models for simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, view and hand-off scripts |
| `scripts/` | the project's own checks, report readers and the hand-off's checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `tests/` | benches and bad inputs of the project's own checks |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and records |
