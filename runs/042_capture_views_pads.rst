042: capture mode, timing views by mode, MAC reset pads, hand-off timed per corner
==================================================================================

Work toward release 1.0.1 on the build of release run 041 (commit ``f1d1fb4``), with
the RTL frozen at ``12fe5ad``. Sign-off runs here used ``--only`` with their own
output folders; the figures of the new mode were written with ``--record``. Run 043
is the release run of the result.

Capture constraints
-------------------

``constraints/ingress_port.capture.sdc`` and ``constraints/ingress_buffer.capture.sdc``
are the shift constraints with ``scan_en`` held low: ``scan_clk`` at 10 ns, 200 / 8 ps
uncertainty, the partition's 50 ps scan-clock budget between its two pins, the same
port shares. They hold no exception.

First timing on the routed layouts of run 041, one session a corner, with the
sign-off's extraction:

==================================== =============== ===============
capture                              setup SS        hold FF
==================================== =============== ===============
partition                            +2,591.19 ps    +7.19 ps
top, partition by its func view      +5,555.32 ps    +8.65 ps
flat, both levels (``flat-timing``)  +5,554.7 ps     +8.8 ps
==================================== =============== ===============

The partition's worst capture hold is a Gray read pointer bit into the MAC side's
synchronizer (``u_mac_rx.g_read_sync[4].u_sync.stage_1``), launched from the core
pin's clock and captured 58 ps later by the budget; the bridge's held address and data
into ``u_apb_core.bus_*`` keep +35 ps at the top. No capture hold was missed, so no
path is excluded.

The partition's sign-off of the new mode (``--only crossings,timing``) passed every
timing check and failed ``crossings``: 137 crossings from ``scan_clk`` (the MAC inputs'
reference) to ``scan_clk_mac`` (the MAC-side flops). Both clocks are the top's one scan
clock within the 50 ps budget, so the configuration now declares them related
(``related_clocks``), and the reset bypass in capture has an entry of its own at both
levels. The crossings check then passed.

A view by mode at the top's sign-off
------------------------------------

The top's configuration was tried with a variable of each mode (``[[mode]] vars``) in
the path of the partition's Liberty. The sign-off does not expand it there: ``sdc``
stopped with "there is no file
build/ingress_port/views/ingress_port_${port_view}.lib". The sign-off takes one view a
corner for a hardened block, and the top's sign-off keeps the functional view in every
mode.

Partition views by mode
-----------------------

The view step writes func, shift and capture at SS, TT and FF, ten sessions in 47 s.
The functional views came out byte for byte as in run 041, so the top's keyed stages
did not run again. Against the functional view, the shift and capture views differ
only at ``mac_rx_rst_n`` (a hold check against ``mac_rx_clk``, which the functional view
lacks, and a setup check of about 340 ps at FF into the MAC-side flops past the
synchronizer, where the functional one bounds the path to the synchronizer's first
stage), at the minimum period of the clock pins and, in shift at SS, at the hold check
of the tied ``port_index`` pins. The shift and capture views are equal at the reset pin.

The top with the partition's test views
---------------------------------------

The top's routed layout timed in shift and in capture at FF with the partition's
shift or capture view (sign-off extraction) missed hold at two MAC reset pins:

================ =========== ============ =========================================
pin              hold FF     MAC pin      path
================ =========== ============ =========================================
``u_port_0``     -11.24 ps   409.4 ps     tester at 364.9 ps, input buffer, pad
``u_port_1``     -10.82 ps
``u_port_2/3``   +10.3 ps
``u_port_4/5``   +25.7 ps
``u_port_6/7``   +10.2 ps
================ =========== ============ =========================================

The tester's reference in the top's constraints is the mean arrival of ``scan_clk`` at
the top's own registers, 364.9 ps at FF, since the partitions are macros there. The MAC
clock pins of ``u_port_0`` and ``u_port_1`` take ``scan_clk`` latest (409.4 ps). In the
flat timing of both levels the mean includes the partitions' flops and lies at
383.8 ps, and the same path, into ``u_mac_reset.u_sync.stage_1``, kept +6.58 ps with the
sign-off's extraction and +11.62 ps with the layout flow's. The pads are needed; at
``u_port_0`` and ``u_port_1`` one is not enough for the view.

MAC reset pads on the finished layout
-------------------------------------

``flow/ingress_buffer/reset_pads.tcl`` is a stage after the finishing stage, on its
database (``7_finish.odb``): it times shift at FF with the partition's shift view and
the layout flow's extraction, and gives each pin with less than the 8 ps hold margin as
many further pads (``HB3xp67``) as the shortfall holds pad delays, rounded up. Only the
new cells are placed, with every other cell locked, and only their nets are routed
again.

================ ============= ======================== =============
pin              hold before   pads added               hold after
================ ============= ======================== =============
``u_port_0``     -6.61 ps      1 (26.93 ps a pad)       +20.32 ps
``u_port_1``     -6.35 ps      1 (26.70 ps)             +20.56 ps
``u_port_2``     +12.29 ps     0                        +12.29 ps
``u_port_3``     +12.17 ps     0                        +12.17 ps
``u_port_4``     +26.21 ps     0                        +26.21 ps
``u_port_5``     +26.59 ps     0                        +26.59 ps
``u_port_6``     +10.39 ps     0                        +10.39 ps
``u_port_7``     +9.36 ps      0                        +9.36 ps
================ ============= ======================== =============

The stage ran in under a minute; the router's count stayed at the finishing stage's
2 markers (two loops on M1, which the sign-off passes). The sign-off's ``frozen``
check against ``7_finish.def`` passed: 2 cells added, none removed, resized or moved,
4 nets routed again, ports, pins, outline and clock tree unchanged.

Flat timing after the pads
--------------------------

=============== ============================ =================================
mode            ``flat-timing`` (flow SPEF)  with the sign-off's extraction
=============== ============================ =================================
func            +47.4 ps SS, +8.8 ps FF      +54.2 ps SS, +8.6 ps FF
shift           +5,554.7 ps SS, +8.8 ps FF   +5,579.9 ps SS, +8.2 ps FF
capture         +5,554.7 ps SS, +8.8 ps FF   +5,579.9 ps SS, +8.2 ps FF
=============== ============================ =================================

The own check reads the layout flow's extraction, as in run 040. Read with the
sign-off's extraction of both levels (the partition's of this run's record run and the
top's of its ``--only timing`` run), every mode passes as well; that extraction also
counts the vias' resistance.

Figures of the new mode
-----------------------

``--only timing,crossings --record`` at the partition (``build/signoff/port_record``)
and ``--only timing,crossings,frozen --record`` at the top
(``build/signoff/top_record``), on this run's layouts, wrote the figures that the new
mode changes into ``runs/signoff.csv``: at the partition 17 exceptions (15 before; the
capture constraints bring two more) and 23,071 timed endpoints (15,381), at the top
24 exceptions (22) and 69,656 timed endpoints (46,438). Setup and hold of every mode
and corner passed at both levels:

=================== ================= ================= =================
sign-off slack      func              shift             capture
=================== ================= ================= =================
partition, SS setup +50.19 ps         +2,607.00 ps      +2,607.00 ps
partition, FF hold  +8.63 ps          +7.23 ps          +7.23 ps
top, SS setup       +52.62 ps         +5,589.21 ps      +5,589.21 ps
top, FF hold        +8.64 ps          +8.64 ps          +8.64 ps
=================== ================= ================= =================

The partition's capture hold at FF is the shift mode's path, a Gray read pointer bit
into the MAC side's synchronizer against the 50 ps budget.

The top's worst capture setup is ``scan_out[42]`` from ``u_port_7/scan_out[0]``, its
worst hold the scan input of ``u_slot_arbiter.several[4]``, the functional mode's path.
The top's ``--only`` run took 124 minutes: nine timing sessions one after another
(55 minutes) and an audit of each mode (func and shift about 25 minutes each,
capture 28). Its ``frozen`` check again counted 2 cells added and 4 nets routed
again.

The hand-off, first trial
-------------------------

``make handoff`` on this build (with the partition's record run as its sign-off folder
and run 041's top sign-off, whose extraction misses the two new nets) ran the 18 load
test sessions. Each section repeated the slack of the project's own constraints at its
corner, and hold came within 2 ps of the sign-off everywhere. Setup did not, wherever
the worst path is an output against its port delay:

======================== ============ ============ ==================================
level, mode, corner      load test    sign-off     worst path
======================== ============ ============ ==================================
partition func SS        +32.18 ps    +50.19 ps    ``reg_rdata[27]``
partition func TT        +97.63 ps    +110.49 ps   ``reg_rdata[27]``
partition func FF        +134.59 ps   +145.07 ps   ``reg_rdata[27]``
partition shift SS       +2,591.19 ps +2,607.00 ps ``scan_out[1]``
top func SS              +52.53 ps    +52.62 ps    ``u_port_0/wr_data[248]``, a register
top shift SS             +5,555.32 ps +5,589.21 ps ``scan_out[42]``
======================== ============ ============ ==================================

The reference registers were not the cause. With the sign-off's extraction the
layout tool's session put the partition's core-clock reference at
``u_registers.g_class[4].span_value[3]`` and the sign-off at ``u_counters.errors[11]``,
both at 128.2 ps, the mean, at SS (early and late arrivals 115.9 / 140.5 ps and
115.4 / 141.0 ps). The cause is how the two timers read ``-reference_pin`` in a setup
check of an output: the sign-off's report counts the required time from the late
arrival at the reference register, 141.0 ps, with no common-path credit, and the
load test's from its early arrival, 115.9 ps, plus 6.3 ps of credit, 18.8 ps tighter.
Run 041's +30.85 ps against +50.2 ps had the same cause, with a reference register
(``u_classifier.dscp[1]``) that the layout flow's own extraction had chosen. The cause
is written in ``flow/handoff_differences.txt`` for each level, mode and corner whose
worst setup is such an output; the load test's reading is the tighter one, and the
one that integration's timer gives.

With the reference register picked at SS only, it lay 1.4 ps from the mean at TT and
2.2 ps at FF, so the constraints are now written in each corner's session
(``LEVEL.MODE.CORNER.sdc``). ``make handoff-fails`` on the trial's files failed each
bad input with its own line, the new ones included: the top's capture section at FF
removed, and the partition's functional hold at FF in the sign-off report moved
10 ps.
