019: ingress_buffer: clock tree depth, experiments on the placed top
====================================================================

Stage reached: clock tree only, on run 018's placed database, each experiment
in a session of its own (build, mux moves, SRAM pins off, tree, SRAM pins
hung, arrivals at SS with the late derate). Nothing here was routed.

The first tree put every top flop about 450 ps from the core clock pin. The
latest flop's clock path shows why: port buffer and clock mux take 56 ps, and
then ten buffers follow, most of them driving two or three loads.

.. code-block:: text

     86.6 ^ clkbuf_0__13992_/Y (BUFx24_ASAP7_75t_L)       fanout 1
    122.4 ^ clkbuf_2_0_0__13992_/Y (BUFx12f_ASAP7_75t_L)  fanout 1
    164.1 ^ clkbuf_3_0_0__13992_/Y (BUFx16f_ASAP7_75t_L)  fanout 3
    221.8 ^ clkbuf_4_2__f__13992_/Y (BUFx12f_ASAP7_75t_L) fanout 3
    261.6 ^ clkbuf_5_1__f__13992_/Y (BUFx12f_ASAP7_75t_L) fanout 3
    299.5 ^ clkbuf_6_2__f__13992_/Y (BUFx12f_ASAP7_75t_L) fanout 2
    338.5 ^ clkbuf_leaf_12__13992_/Y (BUFx16f_ASAP7_75t_L) fanout 9
    401.6 ^ clkbuf_8_11__f__13992_/Y (BUFx12f_ASAP7_75t_L) fanout 8
    441.0 ^ clkbuf_leaf_95__13992_/Y (BUFx12f_ASAP7_75t_L) fanout 1
    470.2 ^ ...u_row_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)  fanout 16

==== ================================================ ======================= ==================
exp  change from run 018                               top flops min/mean/max  partition pins
==== ================================================ ======================= ==================
e0   none (run 018)                                    429 / 450 / 472         267 / 281 / 295
e1   SLVT buffers, 100 um between buffers             417 / 430 / 450         265 / 273 / 279
e3   100 um between buffers                           tree 260 to 446 (CTS)   n/a
e4   partitions off the tree                          tree 375 to 421 (CTS)   n/a
e6   slew aim 80 ps                                   491 / 512 / 566         327 / 341 / 352
e7   leaves of 64 within 100 um                       396 / 414 / 448         256 / 265 / 279
e8   e7 with SLVT buffers (kept)                      391 / 415 / 462         245 / 259 / 266
u16  16 placed taps, gated nets listed (-clk_nets)    409 / 549 / 765         342 / 343 / 343
==== ================================================ ======================= ==================

Skew across the hierarchy stays near 40 ps in every stock tree, because the
builder balances the partitions' flops through their views. No setting brings
the top flops under the 350 ps limit: the tree has no control of its upper
fan-out. Hand-placed taps with their own nets (u16) left the gated branches
and the APB clock unbalanced, 356 ps of skew. We keep e8 (about 35 ps better
on the mean) and leave the insertion open: a hand-built trunk with a fan-out
of 8 to 16 a level, its gated branches balanced by the builder, is the next
step.
