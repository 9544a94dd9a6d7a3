.. ===========================================================================
.. release_r6.rst
.. Release run R6, releases 1.0 to 1.3.1 from a clean checkout
.. ===========================================================================

Release run R6
==============

Run R6 was one ``make signoff`` from a clean checkout of commit 401b554,
with an empty build folder and the specification's limits beside the
checkout, followed by ``make handoff``. It built and signed off release
1.0 and then ECO 1 (release 1.1) on its routed databases, and beside that
chain speed grade 1200 (release 1.2) and revision B0 with its west port
stage (release 1.3.1), each with both levels. It then ran ``make checks``,
``make eco1-checks``, ``make g1200-checks`` and ``make b0-checks``. All
eight sign-off runs gave SIGNOFF PASS, each with its ``record`` check
passed against ``runs/signoff.csv``, and every project check passed, so
``make signoff`` ended with exit status 0. It took 2 hours 15 minutes 4 s
on 15 cores, and the machine's memory use peaked at 39.2 GB of 47 GB
(sampled every 30 s). ``make handoff`` then took 95 s (exit status 0).

1 Repeatability
---------------

The final DEFs were byte-identical to those of the earlier runs, as the
following table shows by the first digits of their SHA-256.

==================  ==============  ===================================
Level               Run R6          Earlier runs
==================  ==============  ===================================
1.0 tile            5a51f8bb63c8    5a51f8bb63c8 (R1 to R5)
1.0 top             0f125cab5b2d    0f125cab5b2d (R1 to R5)
ECO 1 tile          a8a88f9912dd    a8a88f9912dd (E2, R2, R3, R5)
ECO 1 top           d64ded81ed6e    d64ded81ed6e (E3, R2, R3, R5)
grade tile          36d3b6f3b6f2    36d3b6f3b6f2 (G1 to G17, R3 to R5)
grade top           1f9c5974cfa2    1f9c5974cfa2 (G16, G17, R3 to R5)
B0 tile             4aa7b768f25e    4aa7b768f25e (N2, N22, R4, R5)
B0 top              6f54dbc85f89    6f54dbc85f89 (N32)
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
    SIGNOFF PASS mma_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mma_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mma_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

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
``mma_top_b0``      +11.7     +2.0    2.02%   90%, 95%          99.8%, 99.0%  4,769.4     298.3
==================  ========  ======  ======  ================  ============  ==========  =======

DRC found no violation in any run, on sampled windows. Power is at
sign-off's typical corner; a top's figure leaves out its tiles. The B0
top's checks took up to 3,173 s (mutants) and its record check compared
24 figures with the row of run NW9.

3 Project checks
----------------

``make checks``, ``make eco1-checks``, ``make g1200-checks`` and
``make b0-checks`` passed every check. Releases 1.0 and 1.1 read flat
timing +30.3 and +1.6 ps and clock spreads of 28.0 and 27.8 ps, as in run
R5. The lines of ``make b0-checks`` for the B0 top::

    CHECK flat_timing PASS worst setup slack 0.5 ps, worst hold slack 2.6 ps over 4 runs (top routed)
    CHECK clock_tree PASS spread 34.1 ps (max 41.7, func_ss clk), offset 16.4 ps (max 41.7, func_ss clk),
          slew 76.5 ps (max 83.3, func_ss clk), register slew 39.6 ps (max 60.0, func_ss clk), skew 46.4 ps
    CHECK gated_share PASS 96.1% (90540 of 94210 flops, min 90%) mma_top
    CHECK slvt_share PASS 5.5% (23263 of 421531 cells, max 28%) mma_top
    CHECK scan_shift PASS 25 chains of 98 to 5368 flops, mma_top
    CHECK reset_x PASS 0 unknown samples of control outputs in 480 cycles after reset, mma_top
    CHECK spares PASS clusters: 12 of 12 clusters, 208 cells, ring extras in strip_02 mma_top
    CHECK spares PASS reach: 24.1 um from u_input/row_data[52]$_DFF_P_ to cluster strip_03 (max 25 um, 7222 registers) mma_top
    CHECK retry_gate PASS test=retry passes in 9697 cycles on build/checks-b0/tile/final.v build/checks-b0/top/final.v
    CHECK power_ratios PASS idle 6.1% (max 15%), partial 32.3% (max 35%) of full load (routed top and tiles)
    PASS region: 52.542 x 20.250 um at the west edge, 973 sites
    PASS members: 2160 listed, 952 registers and gates found, 0 outside, 97 buffers or logic cells gone by repair
    PASS utilization: 51.2% (545.25 of 1063.98 um2, 2722 cells), limit 60% (placement density)

The B0 tile's checks gave the lines of run R5, and the floorplan check of
B0 passed every rule.

4 Hand-off
----------

``make handoff`` gave these lines for the 1.0, 1.1, 1.2 and 1.3.1 views,
in that order::

    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.13 ps (ss ring_out clock_to_output_max), limit 10.0 ps
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.13 ps (ss ring_out clock_to_output_max), limit 10.0 ps
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.43 ps (ss ring_out clock_to_output_max), limit 10.0 ps
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.45 ps (ss ring_out clock_to_output_max), limit 10.0 ps

``build/handoff-1.3.1`` holds the top's GDS, LEF, Liberty at SS and FF,
netlists, SPEF and SDC of both modes, and the tile's LEF, netlist and
Liberty at SS, TT and FF.

5 Not run
---------

The DRC deck ran on sampled windows, as in runs R1 to R5. The antenna check
had nothing to judge, since the kit has no antenna rules, and no planted
fault is listed in any configuration. ``doc/power_b0.rst`` was written from
the development build of run N32, whose top's final DEF is the one that
run R6 rebuilt.
