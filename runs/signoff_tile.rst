.. ===========================================================================
.. signoff_tile.rst
.. First whole sign-off run of the tile
.. ===========================================================================

Tile sign-off, first whole run
==============================

``signoff run signoff/mma_tile.toml -j 6 --record`` ran on the routed tile
of commit 1f51592 (RTL of commit 4477512 with the package tables of commit
be704ac, flow of commit d7a5101) in 18 minutes. Its verdict is
SIGNOFF OPEN: every check passed except the mutant score, which stands in
``signoff/pending``. The check lines of the report are these:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 362 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  electrical   13 of 13 items passed, 362 s
   PASS  routing      6 of 6 items passed, 408 s
   PASS  drc          3 of 3 items passed, 797 s
           note: the deck ran on 36 of the die's 81 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 65 s
   PASS  ir           2 of 2 items passed, 811 s
   PASS  coverage     3 of 3 items passed, 669 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  rtl          6 of 6 items passed, 655 s
   OPEN  mutants      1 of 2 items passed, 1064 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN mma_tile (not signed off): 25 passed; open: mutants

The main figures of the run are given in the following table.

========================  ====================
Figure                    Value
========================  ====================
setup slack               +36.4 ps
hold slack                +5.6 ps
clock skew                14.4 ps
clock latency             174.7 ps
clock slew at registers   31.4 ps (limit 60)
static IR drop            0.38% (limit 0.5%)
power, full load          16.0 mW
lines covered             98.9%
branches covered          98.9%
placed cells              24,254
cell area                 3,797.9 um2
utilization               62.4% with taps
========================  ====================

The bench reaches the tile only through the top (all 16 copies), so the
tile's mutants are judged by the top's runs. The survivors sit in the
injection target and flip-deferral logic. The unit corrects every single
flip by design, so a wrong target cell or a deferred flip leaves the ports
unchanged unless two flips are timed into one word within a scrub period
through the ring's synchronizer. No further test was found in this pass.

Not run: the ``record`` comparison, since this run wrote the figures of
``runs/signoff.csv``.
