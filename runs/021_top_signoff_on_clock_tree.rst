021: ingress_buffer: sign-off run on the clock-tree layout
==========================================================

Stage reached: sign-off, ``signoff run signoff/ingress_buffer.toml -j 6``, on
run 018's clock-tree DEF and its merged GDS (no routing), given as the build
folder by ``-D build=...``. The route did not close (runs 018 and 020), so this
run judges what does not need wires: the configuration, bench, equivalence,
crossings, grid and macros, and the new [files], [[crossing]] and [power]
entries.

.. code-block:: text

   PASS  placement    4 of 4      PASS  grid       7 of 7
   PASS  design      14 of 14     PASS  equiv      6 of 6
   PASS  bench       25 of 25     PASS  macros    11 of 11
   PASS  crossings    9 of 9      PASS  coverage   3 of 3
   PASS  rtl          6 of 6      PASS  size       2 of 2
   FAIL  structure    5 of 6      unread apb_paddr[1:0]
   FAIL  routing      4 of 6      85,571 of 85,589 signal nets open
   FAIL  lvs          5 of 7      opens, and n-wells without fill
   FAIL  gatesim      0 of 24     synth netlist, from seed2
   FAIL  mutants      2 of 3      the pending row no longer fails
   FAIL  drc          3 of 6      M6.W.2, M7.W.2, V6.S.1-2-3 (record 022)
   FAIL  levels       0 of 1      no run of the partition judged this GDS
   PASS  goals        4 of 4      read 1000, write 1576, 0 drops, 6 cycles
   ERROR record                   runs/signoff.csv has no row for the top
   ERROR parasitics, slack, clocks, electrical, sdc, constrained,
         exceptions, corners, power, ir: extraction found no routed net
   SIGNOFF FAIL, 12 passed, 43 min 31 s with -j 6

* grid passes: the M8/M9 mesh reaches every partition's M6 pins and every
  SRAM's M4 pins through the via stacks.
* crossings passes with the seven new entries (the APB handshake, its held
  data both ways, the bridge reset status, and the core, APB and MAC resets);
  the MAC resets are listed as ``other`` because their synchronizer lies
  inside the partition, which this level cannot see.
* structure: ``apb_paddr[1:0]`` are unread by design (the interface note
  ignores them), now listed under [[allow]].
* gatesim fails on the synthesized netlist, before any layout, in the
  partition's own assertion from a random start state
  (``port_fifo_read.sv:240: MAC FIFO read pointer stepped by more than one
  Gray bit``, ``u_port_6``, seed2): RTL and bench, not layout.
* mutants now catch enough: the pending row ``ingress_buffer:mutants`` must
  be removed (survivors left in port_counters.sv:54 and
  port_registers.sv:127 and 310).
* drc: three rules in the supply via stacks, fixed in the grid (record 022).
* levels: the partition copy in this build folder has no sign-off run of
  its own; the main build's run is needed on the same GDS.
* power and ir did not run, so the bump sources on M9 are not judged yet.
  The router's own estimate on the clock-tree layout, with the same bumps
  as sources, read 1.25% on VDD and 1.39% on VSS at SS (top budget 1.5%).

Not judged: timing, IR, DRC and LVS of a routed top.
