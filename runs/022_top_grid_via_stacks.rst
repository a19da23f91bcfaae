022: ingress_buffer: supply via stacks against the deck's width and V6 rules
============================================================================

Sign-off run 021's drc check, on 240 of the die's 1,200 windows, failed three
rules that stock blocks never break, all in the supply via stacks:

.. code-block:: text

   fail rule/M6.W.2: 564 of 'Max. vertical width of M6 : 640nm'
   fail rule/M7.W.2: 233 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 2598 of 'Min. spacing between V6 : 45nm'

The stacks from the M8 straps (1.6 um) down to the top's M5 straps were 14
cuts tall, so their M6 and M7 landings were 1.51 um; the stacks from the M9
straps down to the partitions' M6 pins used the wide power via of V6
(M7_M6widePWR1p152), whose bar cuts stand 34 nm apart, and landed 1.6 um of
M7. The grid now caps every stack at four rows and four columns of cuts and
keeps the wide power vias out of the partition stacks:

======================================= ============================ ==========================
via                                     before                       after
======================================= ============================ ==========================
top M5 to M8, M6 / M7 landing           0.054 x 1.514 / 0.032 x 1.5  0.054 x 0.374 / 0.032 x 0.396
partition M6 to M9, V6 cut, spacing     0.288 x 0.032, 34 nm         0.032 x 0.032, 82 nm
partition M6 to M9, M7 landing width    1.6 um                       0.374 um
======================================= ============================ ==========================

Checked: the via definitions of the new floorplan DEF, placement (setup WNS
+66.7 ps, against +70 before), and the router's IR estimate on the placed
layout with the bumps as sources (VDD 0.43%, VSS 0.46% at SS, placed cells
without a clock tree, so not comparable with the 1.25% and 1.39% of the
clock-tree layout). Not checked: the deck itself on the new grid, since the
top does not route yet.
