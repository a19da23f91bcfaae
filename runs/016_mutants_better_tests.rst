016: mutant bars met after better tests
=======================================

``signoff run signoff/ingress_buffer.toml --only mutants -j 6`` (10 min 47 s) on
the bench of commit 5c9251c, after run 013 left 14 survivors.

.. code-block:: text

   PASS  all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   PASS  control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The first run of this round drew one more survivor (CUTS of port 7 class 4,
after ``CLASSES`` became 5); the classify run now checks CUTS of every class, and
the last run caught all 30 of the first draw.

The bench gained: counters of every port and class after classification with
random maps (unmapped classes and runts among them); HEADROOM, XOFF and XON of
every class written and read back; regions moved across port blocks so that lane
addresses use bit 9; MAC FIFO overflow, reached by holding the core clock low for
about 170 ns while every port sends a long and a short packet; a burst of 48 short
MAC reset pulses at shifting phases; and equal-weight calendar phases that pin the
round-robin order from reset.

Three control mutants survive, and no port-level test reaches them:

* 91 and 106, the OCTETS_HI capture condition inverted: the captured bits 47:32
  stay 0 until a class has counted 2^32 octets, about 0.7 s of line rate, so right
  and wrong captures store the same value in any bench run. The carry is tested in
  the reference model.
* 90, the register slave's busy term stuck at 0: it matters only when an
  OCTETS_LO read lands in the one core cycle after that class's low 17 bits carry,
  which the bench cannot time across the bridge's crossing.

================================ ========= =========
figure                           run 013   run 016
================================ ========= =========
caught, all modules              23 of 30  30 of 30
caught, control logic            13 of 20  17 of 20
bench time, twelve runs          9 s       20 s
================================ ========= =========
