.. ===========================================================================
.. release_r3.rst
.. Release run R3, releases 1.0, 1.1 and 1.2 from a clean checkout
.. ===========================================================================

Release run R3
==============

Run R3 was one ``make signoff`` from a clean checkout of commit 0e3bcbc,
with an empty build folder and the specification's limits beside the
checkout, followed by ``make handoff``. It rebuilt release 1.0 to GDS and
signed it off, built ECO 1 (release 1.1) on the routed 1.0 databases and
signed it off, and beside that chain built speed grade 1200 (release 1.2)
from the 1.1 sources and signed both of its levels off. It then ran
``make checks``, ``make eco1-checks`` and ``make g1200-checks``. Every
sign-off run gave SIGNOFF PASS and every project check passed. It took
2 hours 8 minutes 8 s (exit status 0) on 15 cores with nothing else
running, and ``make handoff`` took 73 s.

1 Repeatability
---------------

The final DEFs were byte-identical to those of the earlier runs, as the
following table shows by the first digits of their SHA-256.

==================  ==============  =============================
Database            Run R3          Earlier run
==================  ==============  =============================
1.0 tile            5a51f8bb63c8    5a51f8bb63c8 (R1, R2)
1.0 top             0f125cab5b2d    0f125cab5b2d (R1, R2)
ECO 1 tile          a8a88f9912dd    a8a88f9912dd (E2, R2)
ECO 1 top           d64ded81ed6e    d64ded81ed6e (E3, R2)
grade tile          36d3b6f3b6f2    36d3b6f3b6f2 (G1 to G17)
grade top           1f9c5974cfa2    1f9c5974cfa2 (G16, G17)
==================  ==============  =============================

So the hook that the ECO stage gained for the grade's clock edits changes
nothing in releases 1.0 and 1.1.

2 Sign-off verdicts
-------------------

The verdict lines of the six sign-off runs, in the order in which they
ended::

    SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_tile_g1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mma_top_g1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mma_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check compared its figures with ``runs/signoff.csv``
and passed. The grade top's checks, with their times in seconds from the
start of its run, from its ``report.json``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        42 of 42 items passed, 189 s
    PASS  corners      11 of 11 items passed, 191 s
    PASS  crossings    9 of 9 items passed, 196 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 438 s
    PASS  macros       7 of 7 items passed, 572 s
    PASS  power        4 of 4 items passed, 599 s
    PASS  exceptions   3 of 3 items passed, 656 s
    PASS  clocks       16 of 16 items passed, 657 s
    PASS  constrained  19 of 19 items passed, 657 s
    PASS  sdc          23 of 23 items passed, 658 s
    PASS  routing      6 of 6 items passed, 769 s
    PASS  ir           2 of 2 items passed, 945 s
    PASS  coverage     3 of 3 items passed, 1008 s
    PASS  bench        16 of 16 items passed, 1067 s
    PASS  gatesim      24 of 24 items passed, 1127 s
    PASS  rtl          7 of 7 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 2683 s
    PASS  mutants      2 of 2 items passed, 2753 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

The grade's main figures are given in the following table.

===============================  ==================  ==================
Figure                           ``mma_tile_g1200``  ``mma_top_g1200``
===============================  ==================  ==================
setup slack, SS                  +22.0 ps            +14.1 ps
hold slack                       +7.3 ps             +2.5 ps
static IR drop (VDD)             0.33%               2.02%
mutants, all                     96.7% (29 of 30)    90% (27 of 30)
mutants, control                 100% (20 of 20)     95% (19 of 20)
lines and branches               100%, 100%          99.8%, 99.0%
cell area                        3,809.0 um2         4,587.3 um2
power at TT (sign-off's run)     17.6 mW             296.2 mW
DRC violations                   0                   0
===============================  ==================  ==================

The top's worst setup path runs from ``rd_ready`` to the clock gate of skid
entry 5 (``u_readout/g_skid[5].u_gate.u_icg/ENA``), its worst hold path from
the issue stage's row data into the distribution registers.

3 Project checks
----------------

The lines of ``make g1200-checks`` on the grade's databases::

    CHECK gated_share PASS 96.8% (5225 of 5395 flops, min 90%) mma_tile
    CHECK slvt_share PASS 3.7% (899 of 24533 cells, max 28%) mma_tile
    CHECK scan_shift PASS 5 chains of 53 to 1333 flops, mma_tile
    CHECK reset_x PASS 0 unknown samples of control outputs in 480 cycles after reset, mma_tile
    CHECK gated_share PASS 96.8% (90540 of 93542 flops, min 90%) mma_top
    CHECK slvt_share PASS 4.9% (20389 of 416555 cells, max 28%) mma_top
    CHECK scan_shift PASS 25 chains of 96 to 5332 flops, mma_top
    CHECK reset_x PASS 0 unknown samples of control outputs in 480 cycles after reset, mma_top
    CHECK flat_timing PASS worst setup slack 13.8 ps, worst hold slack 1.9 ps over 4 runs (top routed)
    CHECK clock_tree PASS spread 30.4 ps (max 41.7, func_ss clk), offset 3.5 ps (max 41.7, func_ff clk), slew 78.2 ps (max 83.3, func_ss clk), register slew 46.8 ps (max 60.0, func_ss clk), skew 50.0 ps (func_ss clk) over 4 runs
    CHECK retry_gate PASS test=retry passes in 9697 cycles on build/checks-g1200/tile/final.v build/checks-g1200/top/final.v
    CHECK power_ratios PASS idle 5.6% (max 15%), partial 31.7% (max 35%) of full load (routed top and tiles)

``make checks`` on the 1.0 databases and ``make eco1-checks`` on the ECO
databases gave the lines of runs R1 and R2 again (``runs/release_r2.rst``,
section 3), every one PASS.

4 Hand-off
----------

``make handoff`` gave these lines for the 1.0, 1.1 and 1.2 views, in that
order::

    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.13 ps (ss ring_out clock_to_output_max), limit 10.0 ps
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.13 ps (ss ring_out clock_to_output_max), limit 10.0 ps
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.43 ps (ss ring_out clock_to_output_max), limit 10.0 ps

5 Not run
---------

The DRC deck ran on sampled windows, as in runs R1 and R2 (the top on 289 of
its 1,443 windows). The antenna check had nothing to judge, since the kit
has no antenna rules, and no planted fault is listed in any configuration.
Power was measured only by the sign-off runs and the workload runs of the
project checks. ``doc/power_g1200.rst`` was generated from the development
build of run G17, whose databases equal R3's (section 1).
