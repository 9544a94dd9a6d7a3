.. ===========================================================================
.. signoff_closure.rst
.. Whole sign-off runs after the top's closure
.. ===========================================================================

Sign-off runs after the closure
===============================

Run W3 is ``signoff run signoff/mma_tile.toml -j 8 --record`` on the tile of
commit aaecaf8 (the ECO stage), and run W4 is ``signoff run
signoff/mma_top.toml -j 8 --record`` on the top of commit df0a186 (run P3)
with the tile of run W3. They took 13 and 46 minutes. The bench changed
while W4 ran its mutant check, so the mutant figures of both runs are
superseded by the runs that follow the bench's last change.

Verdicts
--------

W3 is SIGNOFF OPEN on its mutant score alone (23 of 30, 76.7%). W4 is
SIGNOFF OPEN on its mutant score and on ``levels``, which takes the tile's
OPEN. Every other check passes at both levels. The top's check lines are
these:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 163 s
   PASS  slack        42 of 42 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 373 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  coverage     3 of 3 items passed, 595 s
   PASS  clocks       16 of 16 items passed, 713 s
   PASS  routing      6 of 6 items passed, 852 s
   PASS  gatesim      24 of 24 items passed, 857 s
   PASS  drc          3 of 3 items passed, 2598 s
           note: the deck ran on 289 of the die's 1443 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed, 2775 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN mma_top (not signed off): 27 passed; open: mutants, levels

The main figures of both runs are given in the following table, with those
of runs W1 and W2 before the closure.

========================  ============  ============  ============  ============
Figure                    W1 tile       W3 tile       W2 top        W4 top
========================  ============  ============  ============  ============
setup slack               +36.4 ps      +36.4 ps      +25.2 ps      +45.9 ps
hold slack (FF)           +5.6 ps       +5.6 ps       +2.6 ps       +4.2 ps
clock skew                14.4 ps       14.4 ps       49.6 ps       28.8 ps
port skew                 7.0 ps        7.0 ps        29.2 ps       10.3 ps
clock slew at registers   31.4 ps       31.4 ps       32.2 ps       27.1 ps
static IR drop            0.38%         0.38%         1.84%         1.83%
power, full load          16.0 mW       16.0 mW       271.0 mW      269.0 mW
own placed cells          24,254        24,254        43,760        24,413
cell area                 3,797.9 um²   3,797.9 um²   6,093.8 um²   4,568.2 um²
========================  ============  ============  ============  ============

The tile did not change: the ECO stage found hold at +6.4 ps, over its
margin of 6 ps, and repaired nothing, so W3 repeats W1.

DRC windows
-----------

The DRC deck runs on a sample of windows. Each level was run once more with
another draw (``--only drc --seed 2``). At the tile both draws ran 36 of the
81 windows, together 51 of them (21 in both). At the top both ran 289 of the
1,443 windows, together about 440 (about 130 in both). No draw found a
violation. The windows were told apart by the extent of their V1 shapes in
each window's GDS, which merges a few windows at the top, so the top's union
is given to within a few windows.

Not run
-------

The sign-off command's own runs were not repeated on the whole die's DRC,
which takes each window once (1,443 at the top), because one draw takes
43 minutes there.
