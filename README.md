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

The picture is the routed top of run 052 without its wires, drawn by
`make top-readme-image`.

## Targets and results

Release 1.0.3 is commit `e4c8434`: signed off with `--release` from a clean
clone (run 053, **SIGNOFF PASS** at the partition, 29 passed, and at the top,
31 passed, lock and record passed), with every own check passing and the
hand-off written from that commit. Its layout is that of run 052, laid out at
commit `a150014`; the commits up to the release change only comments, documents
and the hand-off's written causes. The partition's abstract now blocks each layer as far past the outline
as the partition's own shapes reach (its edge rails and their via stacks, up to
23 nm), since the top's router had left two M3 line ends 14 nm from them, which
the sign-off's DRC did not see; the own check `metal-spacing` now measures every
gap of both GDS files. The RTL is that of run 051; bench item `fifo_join` is new.
Releases 1.0.2 (`5ed351b`), 1.0.1 (`bc2369f`) and 1.0 (`f1d1fb4`) stay buildable
from their commits. Figures come from run 052 unless another run is named (the
run table is `runs/README.rst`); the partition's layout and figures are those of
run 051.
Figures that involve the SRAM or FIFO macros rest on their typical-only views and
are estimates: power, IR drop and the timing of paths into and out of the macros.

| target | required | measured | run |
|---|---|---|---|
| reads per 1,000 core cycles, full-rate workload | at least 1,000 | 1,000 | 052, bench `+test=workload` |
| writes per 1,000 core cycles, same window | at least 1,470 | 1,576 | 052, bench `+test=workload` |
| cells lost to bank conflicts or FIFO overflow | 0 | 0 | 052, bench `+test=workload` |
| calendar grant to cell at the south edge | at most 6 cycles | 6 | 052, bench `+test=workload` |
| a port with a descriptor at the top is eligible: cells of a lone port's last frame, landing in a draining FIFO, all leave | every trial | 140 of 140 trials | 052, bench `+test=fifo_join` |
| die outline, top / partition | at most 115,200 / 3,966 um2 | 480 x 240 um / 54 x 72.63 um (3,922 um2) | 052 |
| setup, partition, SS, func / shift / capture (sign-off) | met | +41.5 ps / +2,596 ps / +2,596 ps | 052 |
| hold, partition, FF, func / shift / capture (sign-off) | met | +8.8 ps / +8.8 ps / +8.8 ps | 052 |
| setup, top, SS, func / shift / capture (sign-off) | met | +43.2 ps / +5,914 ps / +5,914 ps | 052 |
| hold, top, FF, func / shift / capture (sign-off) | met | +5.3 ps / +5.3 ps / +5.3 ps | 052 |
| setup and hold, flat across the hierarchy, func | met | +11.9 ps setup SS, +5.4 ps hold FF | 052, `flat-timing` |
| setup and hold, flat across the hierarchy, shift | met | setup met (+5.66 ns), +5.4 ps hold FF | 052, `flat-timing` |
| capture cycle (`test_mode` high, `scan_en` low), setup SS / hold FF, partition / top / flat | met | +2,596 ps / +8.8 ps; +5,914 ps / +5.3 ps; +5,661.4 ps / +5.4 ps | 052, sign-off and `flat-timing` |
| flat load of the delivered files (both netlists and SPEFs, the top's and the flat constraints), func | met, every crossing in the partitions bounded | +20.8 ps setup SS, +5.3 ps hold FF; 120 of 120 crossing endpoints bounded | 052, `make handoff` |
| MAC reset pins in shift and capture at FF, top with the partition's test views | met | +11.2 to +35.8 ps (second pads at `u_port_0`, `u_port_2`, `u_port_3`, `u_port_6` and `u_port_7`, three at `u_port_1`) | 052, pads stage |
| hand-off load test: 18 sessions (2 levels, 3 modes, SS / TT / FF) from the delivered files | within 2 ps of the sign-off, or the cause written | every hold within 2 ps; the top's func setup within 2 ps; the partition's setup 5 to 13 ps tighter where an output is worst, the top's shift and capture setup 58 to 227 ps tighter where the MAC reset arc of the partition's test view is worst (`mac1_rx_rst_n` into `u_port_1`); causes written | 052, `make handoff` |
| scan-clock budget between a partition's clock pins, shift | at most 50 ps either way | MAC pin 30 to 36 ps after the core pin at SS, 20 to 24 ps at FF | 052, finishing stage |
| core-clock insertion, top flops / SRAM clock pins | at most 350 ps | 297 / 315 / 335 ps; SRAMs 283 to 299 ps | 052, `clock-tree-flat` |
| core-clock insertion, partition flops | at most 600 ps | 311 / 337 / 366 ps | 052, `clock-tree-flat` |
| core-clock skew across the hierarchy | at most 100 ps | 68 ps over 35,410 unscheduled flops | 052, `clock-tree-flat` |
| scheduled clock offsets (SRAMs, -40 ps) | -30 to -150 ps, within 15 ps of schedule | 16 of 16 within, -33 to -48 ps | 052, `clock-tree-flat` |
| MAC-clock insertion and skew | at most 600 ps, 80 ps | 129 to 148 ps, 6 ps | 052, `clock-tree-flat` |
| clock-pin slew at TT, top | at most 60 ps | 48.2 ps, 0 of 9,367 pins over, in every mode | 052, `clocks` |
| hold-buffer area, partition / top, FF | under 8% / 10% | 2.60% / 2.11% | 052, `hold-area` |
| SLVT share of cells, partition / top | at most 25% | 4.6% / 24.6% | 052, `slvt-share` |
| scan: chains flushed through the routed netlists | every chain | 6 of 6 in the partition, 60 of 60 at the top | 052, `scan-shift-routed` |
| four-state reset, control outputs known | every cycle | 400 of 400 cycles | 052, `reset-xcheck` |
| static IR drop, partition / top share | 0.5% / 1.5% | 0.40% VDD, 0.50% VSS (0.495%) in the partition; 1.02% VDD, 1.22% VSS at the top (estimates) | 052 |
| routing violations, partition / top | 0 | 0 / 0 (no violation, open or short) | 052 |
| metal gaps below each layer's smallest spacing, M1 to M7, whole die, any edge length, partition / top | none | none / none | 052, `metal-spacing` |
| global route with the partition's south outputs 30 ps later | under 1% over capacity, no violation | 972 of 354,482 gcells over capacity (0.27%), no violation | 052, `make top-sensitivity` |
| power, top, bench workload at TT (sign-off) | no limit | 258.3 mW (estimate) | 052 |
| DRC, LVS, equivalence, both levels | no error | pass | 052 |
| mutants, top / partition | bars of the limits | 30 of 30 and 16 of 20 / 29 of 30 and 19 of 20 | 052 |
| line and branch coverage, both levels | at least 90% | 99.2% / 98.2% at the partition, 99.0% / 97.9% at the top | 052 |

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface note
  (`doc/interface.rst`), the review table (`doc/design_review.rst`, R1 to R9,
  S1 to S4 and C1 to C4, each with its covering run), the clock schedule with the
  hold-buffer area (`doc/clock_schedule.rst`) and the integration notes
  (`doc/integration.rst`);
- the reference model with its tests, the RTL of both levels and the top-level
  bench, with the required throughput figures; the MAC reset keeps every word
  sampled before it, a carve change applies the base and limit that software
  wrote as a pair, and a pending change keeps the pair that its `LIMIT` write
  completed, whatever `BASE` is written meanwhile (bench items `reset_mac_words`,
  `carve_pair` and `carve_next`, which fail on the RTL before commits `2ba1be2`
  and `a573245`), and `carve_wrap` moves every carve of `u_port_0`; `fifo_join`
  lands a lone port's last descriptors in its draining FIFO at every depth, and
  fails on a slot arbiter that marks such a port empty (`make bench-fails`);
- both levels from RTL to GDS and views: **SIGNOFF PASS** at the partition and at
  the top with `--release` (run 053, release 1.0.3), in the modes `func`, `shift`
  and `capture`, with the locked die outlines, and every own check on the routed layouts (clock
  insertion, skew and offsets across the hierarchy, flat timing in all three modes
  with the partitions' crossing bounds and the FIFO macro derate, hold-buffer area,
  SLVT share, scan shift through every chain, the four-state reset, the floorplan
  rules, every metal gap of both GDS files);
- the capture cycle, timed at both levels and flat with no path excluded;
- timing views of both levels for `func`, `shift` and `capture` at SS, TT and FF,
  each written in a session of its own, and the MAC reset pins closed against the
  partition's test views by the pads stage;
- `make handoff`: views of both levels by mode and corner, flat constraints of the
  top by mode and corner, a manifest that says which view serves which analysis, and
  a load test of every level, mode and corner from the delivered files against the
  sign-off, with a flat load of both netlists in every mode (run 052).

Open: nothing in `signoff/pending`. Noted in the records:

- The sign-off's DRC runs the flow's deck on 240 of the top's 1,200 windows and 36
  of the partition's 48, and that deck's M3.S.1 leaves out polygons with an edge
  of 36 nm or less, so it passed two M3 line ends 14 nm apart (commit `2de8e7f`).
  `metal-spacing` stands in for the gaps of the routing layers over the whole die;
  it reads no cut layer and no front-end layer, and the rules that depend on edge
  lengths (25 to 31 nm for short edges on M1 to M3) are not measured. No pending row
  is written for it, since the sign-off's DRC passes.
- The top's SLVT share is 24.6% against 25%, up from 23.9% in run 051.
- The arrival of the core clock at the partitions' pins on the routed top was not
  measured in run 052 (a timer session for it crashed); the documents give the clock
  tree stage's estimate of 184 to 225 ps. The flops behind those pins are measured
  (`clock-tree-flat`).
- The partition's VSS drop is 0.495% against 0.5%, at a FIFO macro's clock buffer
  (7.29, 57.24); run 049's partition failed at 0.55% before the rows and the
  macros' grid were changed beside the macros (the record of runs 046 to 051).
- The top's sign-off reads one timing view a corner for a hardened block, the
  partition's functional one, in every mode: its configuration takes no view by
  mode (run 042). The MAC reset paths past each partition's synchronizer in
  `shift` and `capture` are therefore timed only by `flat-timing`, the pads stage
  and the hand-off's load test (Specification, Partition interface).
- `flat-timing` reads the layout flow's extraction; its func setup at SS is
  +11.9 ps, inside `u_port_0`, where the partition's own sign-off reads +46.2 ps
  for its internal paths. The hand-off's flat load, with the sign-off's
  extraction of both levels, reads +20.8 / +5.3 ps in `func` (run 052).
- The router leaves loops on M1 at leaf clock nets, which it does not count as
  violations; the sign-off's routing, DRC and LVS checks pass (run 040's record;
  not looked for again).
- No ECO script or metal patch of an earlier layout was retired in run 052: the
  pads stage and the finishing stage's slew and timing rounds run in the flow.

No limit in the locked files was found to misstate the requirements.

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

The sign-off counts 17 exceptions at the partition and 24 at the top (run 052).
The flat constraints of the top (`constraints/ingress_buffer.MODE.flat.sdc`)
repeat the partition's crossing bounds for every copy and add no exception of
their own. There is no `tool:` row: the sign-off command served every check.

Surviving mutants, with the numbers that run 052 gives them. Each was looked at;
none has a test that could catch it, for the reason given, which is an argument
and not a proof (the sign-off's own proof of 110 ran out of time).

| level | mutant | change | why no bench run catches it |
|---|---|---|---|
| top | 91, 105 (`u_port_2`, `u_port_5`) | the `OCTETS_HI` capture condition inverted | the captured bits 47:32 stay 0 until a class has counted 2^32 octets, about 0.7 s at line rate, so right and wrong captures store the same value in any bench run; the carry is tested in the reference model |
| top | 90 (`u_port_7`) | the register slave's busy term stuck at 0 | it matters only when an `OCTETS_LO` read lands in the one core cycle after that class's low 17 bits carry, which the bench cannot time across the bridge's crossing |
| top | 110 (`u_port_4`) | `~core_up` stuck at 1 in the FIFO read side's settle condition | the settle count can then also run while the core side is up, the MAC side parked and the FIFO empty, and reloads the read pointer with the write pointer, which is equal to it there; no write can reach the FIFO before the MAC side's up bit has ended that state |
| partition | 25 | bit 31 of a counter's read value stuck at 0 | a counter reaches 2^31 only after 2^31 octets (about 0.34 s at line rate) or packets |
| partition | 102 | the reset branch of the FIFO read side's close request skipped | the request clears in the first cycle in which no word is pending or held, which every reset of two cycles or more reaches before it ends |

The bench item `carve_wrap` (run 044) caught two earlier survivors of the partition,
class 2's wrap at a limit below 128 and class 4's first cell at a base with bit 4 set,
and the read-back of every carve that `carve_next` moves caught a third on the mended
RTL, bit 10 of class 1's base (22, in the first mutant run of runs 046 to 051). All
three had survived because no bench run moved that carve of `u_port_0`, the instance
that the partition's mutants change.

The planned size of about 178,000 placed cells is corrected in the
specification (section Sizes and margins, design review C4): at `CLASSES` = 5 the
block has 193,819 placed and 210,791 routed standard cells (run 052), of which
15,025 and 16,078 per partition. Nothing was padded or cut to reach a size.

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
takes about two minutes and its sign-off 14 minutes, the top's flow about eight
minutes on eight threads, synthesis included, and its sign-off about 100 minutes,
in which its timing takes nine sessions and an audit of each mode one after
another, and the own checks 22 minutes, the three side by side (run 052).
`make top-sensitivity` routes the top in
`build/sensitivity` against a partition view whose south outputs come 30 ps
later (`LATE_OUTPUTS_PS`). `make handoff`, after `make signoff`, writes the
hand-off views and flat constraints of both levels into `build/handoff` with a
manifest, and takes the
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
