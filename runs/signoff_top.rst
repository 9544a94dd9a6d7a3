.. ===========================================================================
.. signoff_top.rst
.. First whole sign-off run of the top
.. ===========================================================================

Top sign-off, first whole run
=============================

``signoff run signoff/mma_top.toml -j 4`` ran on the routed top of commit
d7a5101 with the tile views of the same commit in 78 minutes, 70 of them in
the DRC deck. Its verdict is SIGNOFF FAIL, on three items:

* ``levels`` read an earlier tile run whose only failure was the missing
  ``runs/signoff.csv`` row. The tile's recorded run that followed is OPEN,
  which leaves the top open rather than failed.
* ``record`` has no row of the top yet, since a record is written only by a
  whole run that is meant to be kept.
* ``mutants`` ran with the bench of commit d7a5101 (17 of 30 caught, 12 of
  20 in control). The bench of commit 1f51592 raised this to 22 of 30 and
  17 of 20 in a mutant-only run; the remaining survivors are listed in
  ``signoff/pending``.

Every other check passed. The check lines of the report are these:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 302 s
           note: timed by the project's Liberty views as given, not flat: mma_tile
   PASS  clocks       16 of 16 items passed, 713 s
   PASS  electrical   13 of 13 items passed, 301 s
   PASS  macros       7 of 7 items passed, 267 s
   PASS  routing      6 of 6 items passed, 831 s
   PASS  drc          3 of 3 items passed, 4222 s
           note: the deck ran on 289 of the die's 1443 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 327 s
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  coverage     3 of 3 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 1210 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mma_top (not signed off): 27 passed; failed: levels, record; open: mutants

The main figures of the run are given in the following table.

========================  =======================================
Figure                    Value
========================  =======================================
setup slack               +25.2 ps
hold slack                +2.6 ps
clock skew                49.6 ps
port skew                 29.2 ps
clock slew at registers   32.2 ps (limit 60)
static IR drop            1.84% (limit 2.5%), 12.9 mV
power, full load          271.0 mW, each tile at its own 16.0 mW
lines covered             99.4%
branches covered          98.6%
top's own placed cells    43,760
cells of all levels       365,019 (sign-off's count)
utilization               78.6%
========================  =======================================

The tile's drop (0.38%) and the top's (1.84%) add to 2.2%, within the 3%
of each rail. Flat timing across the hierarchy is the project's own check
(``make checks``): worst setup +39.5 ps and hold +13.6 ps over both modes
at SS and FF.
