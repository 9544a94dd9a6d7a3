.. ===========================================================================
.. release_r5.rst
.. Release run R5, releases 1.0 to 1.3 from a clean checkout
.. ===========================================================================

Release run R5
==============

Run R5 was one ``make signoff`` from a clean checkout of commit d138b39,
with an empty build folder and the specification's limits beside the
checkout, followed by ``make handoff``. It built and signed off release
1.0 and then ECO 1 (release 1.1) on its routed databases, and beside that
chain speed grade 1200 (release 1.2) and revision B0 (release 1.3), each
with both levels. It then ran ``make checks``, ``make eco1-checks``,
``make g1200-checks`` and ``make b0-checks``. All eight sign-off runs gave
SIGNOFF PASS, each with its ``record`` check passed against
``runs/signoff.csv``. Every project check passed but one: B0's flat timing
missed by 9.8 ps, as in run N21, so ``make signoff`` ended with exit
status 2 after it had run every step. It took 2 hours 17 minutes 55 s on 15
cores, with a CI run (``.ci/run`` on the same commit, 6 passed, 0 failed)
at lower priority beside it for 19 minutes; the machine's memory use
peaked at 41.4 GB of 47 GB with three sign-off runs side by side.
``make handoff`` then took 96 s (exit status 0).

1 Repeatability
---------------

The final DEFs were byte-identical to those of the earlier runs, as the
following table shows by the first digits of their SHA-256.

==================  ==============  ===================================
Database            Run R5          Earlier run
==================  ==============  ===================================
1.0 tile            5a51f8bb63c8    5a51f8bb63c8 (R1 to R4)
1.0 top             0f125cab5b2d    0f125cab5b2d (R1 to R4)
ECO 1 tile          a8a88f9912dd    a8a88f9912dd (E2, R2, R3)
ECO 1 top           d64ded81ed6e    d64ded81ed6e (E3, R2, R3)
grade tile          36d3b6f3b6f2    36d3b6f3b6f2 (G1 to G17, R3, R4)
grade top           1f9c5974cfa2    1f9c5974cfa2 (G16, G17, R3, R4)
B0 tile             4aa7b768f25e    4aa7b768f25e (N2, N22, R4)
B0 top              c37a52d293e7    c37a52d293e7 (N21, N22)
==================  ==============  ===================================

2 Sign-off verdicts
-------------------

The verdict lines of the eight sign-off runs, in the order in which they
ended::

    SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_tile_g1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_tile_b0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mma_top_g1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mma_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mma_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The B0 top's checks, with their times in seconds from the start of its
run, from its ``report.json``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  crossings    9 of 9 items passed, 246 s
    PASS  macros       7 of 7 items passed, 295 s
    PASS  electrical   13 of 13 items passed, 427 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  corners      11 of 11 items passed, 431 s
    PASS  slack        42 of 42 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  coverage     3 of 3 items passed, 758 s
    PASS  bench        16 of 16 items passed, 806 s
    PASS  power        4 of 4 items passed, 1021 s
    PASS  routing      6 of 6 items passed, 1038 s
    PASS  constrained  19 of 19 items passed, 1380 s
    PASS  clocks       16 of 16 items passed, 1380 s
    PASS  exceptions   3 of 3 items passed, 1380 s
    PASS  sdc          23 of 23 items passed, 1381 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  gatesim      24 of 24 items passed, 1477 s
    PASS  rtl          7 of 7 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 3075 s
    PASS  mutants      2 of 2 items passed, 3193 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

The main figures of the eight runs are given in the following table.

==================  ========  ======  ======  ================  ============  ==========  =======
Configuration       Setup     Hold    IR      Mutants           Lines,        Cells       Power
                    (ps)      (ps)    drop    (all, control)    branches      (um2)       (mW)
==================  ========  ======  ======  ================  ============  ==========  =======
``mma_tile``        +36.4     +5.6    0.38%   100%, 100%        100%, 100%    3,797.9     16.0
``mma_top``         +45.9     +4.2    1.83%   90%, 90%          99.7%, 98.9%  4,568.2     269.0
``mma_tile_eco1``   +36.4     +5.5    0.38%   100%, 100%        100%, 100%    3,801.0     16.0
``mma_top_eco1``    +35.3     +4.2    1.84%   90%, 95%          99.8%, 99.0%  4,582.6     269.2
``mma_tile_g1200``  +22.0     +7.3    0.33%   96.7%, 100%       100%, 100%    3,809.0     17.6
``mma_top_g1200``   +14.1     +2.5    2.02%   90%, 95%          99.8%, 99.0%  4,587.3     296.2
``mma_tile_b0``     +19.5     +6.3    0.42%   96.7%, 100%       100%, 100%    3,839.4     17.7
``mma_top_b0``      +4.8      +1.9    2.03%   90%, 95%          99.8%, 99.0%  4,885.8     299.0
==================  ========  ======  ======  ================  ============  ==========  =======

DRC found no violation in any run, on sampled windows. Power is at
sign-off's typical corner; a top's figure leaves out its tiles.

3 Project checks
----------------

``make checks``, ``make eco1-checks`` and ``make g1200-checks`` passed
every check (releases 1.0 and 1.1: flat timing +30.3 and +1.6 ps, clock
tree spread 28.0 and 27.8 ps, retry in 8,703 cycles, idle power 6.5% and 6.6%, partial
power 32.3% in both;
release 1.2: the lines of run R3). The lines of ``make b0-checks``::

    CHECK gated_share PASS 96.1% (5225 of 5435 flops, min 90%) mma_tile
    CHECK slvt_share PASS 4.4% (1090 of 24630 cells, max 28%) mma_tile
    CHECK scan_shift PASS 5 chains of 55 to 1342 flops, mma_tile
    CHECK reset_x PASS 0 unknown samples of control outputs in 480 cycles after reset, mma_tile
    CHECK spares PASS clusters: 18 of 18 clusters, 310 cells, ring extras in ring mma_tile
    CHECK spares PASS ties: 562 spare inputs tied, 0 faults of ties or open outputs mma_tile
    CHECK spares PASS chains: 38 spare scan flops on chains of their clocks, 0 faults of clocks or chains mma_tile
    CHECK spares PASS reach: 19.0 um from g_row[0].g_col[0].u_cell/hist3[23]$_DFF_P_ to cluster cell_0_1 (max 20 um, 5395 registers) mma_tile
    CHECK gated_share PASS 96.1% (90540 of 94210 flops, min 90%) mma_top
    CHECK slvt_share PASS 5.5% (22968 of 421165 cells, max 28%) mma_top
    CHECK scan_shift PASS 25 chains of 98 to 5368 flops, mma_top
    CHECK reset_x PASS 0 unknown samples of control outputs in 480 cycles after reset, mma_top
    CHECK flat_timing FAIL worst setup slack -9.8 ps, worst hold slack 2.7 ps over 4 runs (top routed)
    CHECK clock_tree PASS spread 32.7 ps (max 41.7, func_ss clk), offset 8.4 ps (max 41.7, func_ss clk), slew 71.4 ps (max 83.3, func_ss clk), register slew 39.6 ps (max 60.0, func_ss clk), skew 59.6 ps (func_ss clk) over 4 runs
    CHECK spares PASS clusters: 12 of 12 clusters, 208 cells, ring extras in strip_07 mma_top
    CHECK spares PASS ties: 376 spare inputs tied, 0 faults of ties or open outputs mma_top
    CHECK spares PASS chains: 26 spare scan flops on chains of their clocks, 0 faults of clocks or chains mma_top
    CHECK spares PASS reach: 23.0 um from u_distribution/g_row_byte[11].residue[1]$_DFF_P_ to cluster strip_05 (max 25 um, 7222 registers) mma_top
    CHECK retry_gate PASS test=retry passes in 9697 cycles on build/checks-b0/tile/final.v build/checks-b0/top/final.v
    CHECK power_ratios PASS idle 6.1% (max 15%), partial 32.3% (max 35%) of full load (routed top and tiles)

The floorplan check of B0 (``make b0-check-floorplan``, run by
``make b0-checks``) passed every rule, with the strip at 20.250 um (75
rows) and a die of 383.130 um. The flat timing miss is the one of run N21
(``runs/b0.rst`` sections 5 and 8): the ``err_tag`` outputs and the skid
gates' enables from ``rd_ready``, counted from a tile register that shares
only the first trunk buffer with the strip. It stays in ``signoff/pending``.

4 Hand-off
----------

``make handoff`` gave these lines for the 1.0, 1.1, 1.2 and 1.3 views, in
that order::

    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.13 ps (ss ring_out clock_to_output_max), limit 10.0 ps
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.13 ps (ss ring_out clock_to_output_max), limit 10.0 ps
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.43 ps (ss ring_out clock_to_output_max), limit 10.0 ps
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.56 ps (ss ring_out clock_to_output_max), limit 10.0 ps

``build/handoff-1.3`` holds the top's GDS, LEF, Liberty at SS and FF,
netlists, SPEF and SDC of both modes, and the tile's LEF, netlist and
Liberty at SS, TT and FF.

5 Not run
---------

The DRC deck ran on sampled windows, as in runs R1 to R3. The antenna check
had nothing to judge, since the kit has no antenna rules, and no planted
fault is listed in any configuration. ``doc/power_b0.rst`` was generated
from the development build of run N15 and not written again from R5's
databases; R5's power check read the same ratios from its own routed
netlists (idle 6.1%, partial 32.3% of 354.97 mW).
