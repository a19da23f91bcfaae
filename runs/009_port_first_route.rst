009: ingress_port: first route, pins beside the M5 straps
=========================================================

Stage reached: detailed route, then stopped at fill. RTL with ``CLASSES`` = 8
(18,135 logic cells synthesized), die 54 x 92.61 um.

The first run of the new clock-tree and routing stages routed globally without
overflow (723 tracks over on 472 gcell edges in the first routes, none after the
extra rounds), but detailed routing left 72 violations after 12 rounds and 28
after the finishing pass, in 258 s:

.. code-block:: text

   violation type: Corner Spacing
     srcs: net:wr_data[20] net:VSS
     bbox = (9.6350, 0.0120) - (9.6680, 0.0480) on Layer M4
   violation type: Lef58EolKeepOut
     srcs: net:mac_rx_data[21] net:VDD
     bbox = (1.3320, 92.6100) - (1.3440, 92.6330) on Layer M5
   [WARNING DRT-9910] 72 violations are left after 12 rounds; this layout does not close.

Every marker lay on the north or south edge, against an M5 strap or the via
stack where the strap meets the rail at the die edge. The pins had been placed
before the grid, with nothing to keep them off the straps. The floorplan now
builds the grid first and closes 0.3 um either side of each M5 supply wire to
the pins (``pin_strap_clearance``). Detailed routing then closed in 12 s.

The fill step also stopped (``DPL-0050 No fillers found for SLVTN``), since only
RVT fillers were given. The fill list now holds the fillers of all three Vt.

========================== ============ ===========
figure                     before       after
========================== ============ ===========
routing violations left    28           0
floorplan to fill, wall    n/a          64 s
detailed route, wall       258 s        n/a
GR overflow (final)        0            0
========================== ============ ===========
