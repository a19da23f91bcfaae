013: first mutant run of the top
================================

``signoff run signoff/ingress_buffer.toml --only mutants`` (834 s, 6 cores),
after the bench passed on the RTL.

The first attempt did not start: with no mutant on, ``classify`` and
``reset_apb`` failed on the RTL as the check reads it.

.. code-block:: text

   ERROR mutants  error run: with no mutant on, run test=reset_apb of ingress_tb does not pass
                  on the RTL as Yosys reads it: BENCH FAIL write cut by an APB reset (phase 1,
                  2 cycles) left 0x00000000, neither 0x008cb8d1 nor 0x00c1dead

A trace of the APB port showed the read of port 6's ``DSCP_MAP[3]`` returning 0,
and ``classify`` found DSCP-mapped packets in class 0. The DSCP map was written
through a part-select at a variable base (``dscp_map[24*access_field +: 24]``);
the check's reading turns that into a select from a negative base, which its
simulation reads as zeros. Reverting the two RTL changes of that day did not
change the failure, so they were ruled out. The map is now written one constant
slice per register, and the run then started.

.. code-block:: text

   FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
                  fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

Fourteen mutants survived. Most sit in one port or one class that the bench does
not reach (the counters of port 5 class 2, the DSCP map of ports 5 and 6, the
octet snapshots of ports 2 and 5, the XON level of port 1 class 3, port 7's
register slave); others need a behaviour checked (a FIFO write enable stuck at 1,
the core side's settle wait after a MAC reset, an errored last word, the
reassignment order, bit 9 of a lane address, an unmapped runt). Each gets a
better test; the item stays in ``signoff/pending`` until the bars are met.
