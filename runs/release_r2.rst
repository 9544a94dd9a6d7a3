.. ===========================================================================
.. release_r2.rst
.. Release run R2, releases 1.0 and 1.1 from a clean checkout
.. ===========================================================================

Release run R2
==============

Run R2 was one ``make signoff`` from a clean checkout of commit 9dd75df,
with an empty build folder and the specification's limits beside the
checkout, followed by ``make handoff``. It rebuilt release 1.0 to GDS and
signed it off, built ECO 1 on the routed 1.0 databases and signed it off,
and ran ``make checks`` and ``make eco1-checks``. Every sign-off run gave
SIGNOFF PASS and every project check passed. It took 2 hours 19 minutes 49 s
(exit status 0) on 15 cores, with a testbench job of up to 4 threads beside
it, and ``make handoff`` took 72 s.

1 Repeatability
---------------

The routed DEFs of both releases were byte-identical to those of the earlier
runs, as the following table shows by the first digits of their SHA-256.

==================  ==============  ====================
Database            Run R2          Earlier run
==================  ==============  ====================
1.0 tile            5a51f8bb63c8    5a51f8bb63c8 (R1)
1.0 top             0f125cab5b2d    0f125cab5b2d (R1)
ECO 1 tile          a8a88f9912dd    a8a88f9912dd (E2)
ECO 1 top           d64ded81ed6e    d64ded81ed6e (E3)
==================  ==============  ====================

2 Sign-off verdicts
-------------------

The verdict lines of the four sign-off runs, in the order of the run::

    SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mma_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO top's checks, with their times in seconds from the start of its
run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  slack        42 of 42 items passed, 112 s
    PASS  frozen       7 of 7 items passed, 118 s
    PASS  crossings    9 of 9 items passed, 307 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  bench        16 of 16 items passed, 494 s
    PASS  clocks       16 of 16 items passed, 651 s
    PASS  drc          3 of 3 items passed, 2708 s
    PASS  mutants      2 of 2 items passed, 2740 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

3 Project checks
----------------

The lines of ``make eco1-checks`` on the ECO databases::

    CHECK gated_share PASS 96.8% (5225 of 5395 flops, min 90%) mma_tile
    CHECK slvt_share PASS 2.7% (650 of 24271 cells, max 28%) mma_tile
    CHECK scan_shift PASS 5 chains of 53 to 1335 flops, mma_tile
    CHECK reset_x PASS 0 unknown samples of control outputs in 426 cycles after reset, mma_tile
    CHECK gated_share PASS 96.8% (90540 of 93526 flops, min 90%) mma_top
    CHECK slvt_share PASS 3.5% (14569 of 412908 cells, max 28%) mma_top
    CHECK scan_shift PASS 25 chains of 96 to 5340 flops, mma_top
    CHECK reset_x PASS 0 unknown samples of control outputs in 426 cycles after reset, mma_top
    CHECK flat_timing PASS worst setup slack 1.6 ps, worst hold slack 2.9 ps over 4 runs (top routed)
    CHECK clock_tree PASS spread 27.8 ps (max 46.9, func_ss clk), offset 7.9 ps (max 46.9, func_ff clk), slew 75.4 ps (max 93.8, func_ss clk), register slew 48.4 ps (max 60.0, func_ss clk), skew 73.0 ps (func_ss ring_clk) over 4 runs
    CHECK retry_gate PASS test=retry passes in 8703 cycles on build/checks-eco1/tile/final.v build/checks-eco1/top/final.v
    CHECK power_ratios PASS idle 6.6% (max 15%), partial 32.3% (max 35%) of full load (routed top and tiles)

The lines of ``make checks`` on the 1.0 databases gave the figures of
release run R1 (``doc/release.rst``, section 2).

4 Hand-off
----------

``make handoff`` gave these lines for the 1.1 views::

    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.13 ps (ss ring_out clock_to_output_max), limit 10.0 ps

5 Not run
---------

The DRC deck ran on sampled windows, as in run R1. The antenna check had
nothing to judge, since the kit has no antenna rules, and no planted fault
is listed in any configuration. Power was measured only by the workload
runs of the project checks.
