.. ===========================================================================
.. release_r7.rst
.. Release run R7, release 1.3.2 from a clean checkout
.. ===========================================================================

Release run R7
==============

Run R7 was one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit c368fc3, with an empty build folder and the
specification's limits beside the checkout, followed by ``make handoff``
and ``make b0-power-report``. It built release 1.3.2, revision B0 with its
five mends at the ports and ``scan_en`` timed, to GDS at both levels, ran
the sign-off command on each with ``--record``, and then ``make
b0-checks``. Both sign-off runs gave SIGNOFF PASS and wrote their rows of
``runs/signoff.csv``. Two project checks missed, so ``make signoff`` ended
with exit status 2. It took 1 hour 34 minutes 53 s on 15 cores, while CI
ran beside it for its first 26 minutes. The machine's memory use was not
sampled. ``make handoff`` then took 37 s (exit status 0).

1 Repeatability
---------------

The final DEFs were byte-identical to those of run N44 (and of run N42 in
its own folder), as the following table shows by the first digits of
their SHA-256.

=========  ==============  ==========================
Level      Run R7          Earlier runs
=========  ==============  ==========================
B0 tile    08c814fd743e    08c814fd743e (N40, N42, N44)
B0 top     a110eaae889e    a110eaae889e (N40, N42, N44)
=========  ==============  ==========================

2 Sign-off verdicts
-------------------

The verdict lines of the two sign-off runs were these::

    SIGNOFF PASS mma_tile_b0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mma_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote the runs' figures instead of comparing them (22
figures for the top). The main figures are given in the following table.

=================  ========  ======  ======  ================  ============  ==========  =======
Configuration      Setup     Hold    IR      Mutants           Lines,        Cells       Power
                   (ps)      (ps)    drop    (all, control)    branches      (um2)       (mW)
=================  ========  ======  ======  ================  ============  ==========  =======
``mma_tile_b0``    +23.3     +7.6    0.41%   96.7%, 100%       100%, 100%    3,890.0     17.7
``mma_top_b0``     +26.9     +2.1    2.03%   90%, 95%          99.8%, 99.0%  4,999.4     300.8
=================  ========  ======  ======  ================  ============  ==========  =======

Both modes were timed at SS, TT and FF, the shift mode with ``scan_en`` as
an input of ``clk``. The tile's worst hold is in the func and shift modes
alike (+7.6 ps at FF). DRC found no violation in any run, on sampled
windows (289 of the top's 1,443). Power is at sign-off's typical corner; a
top's figure leaves out its tiles. The longest checks were the top's
mutants (3,090 s) and DRC (3,122 s). The tile's mutant 15 survives as in
release 1.2, and the top's mutants 7 and 22 survive, within the bars.

3 Project checks
----------------

``make b0-checks`` gave these lines for the checks that missed or that
the release notes quote::

    CHECK spares FAIL reach: 23.8 um from u_ring.ring_rst_q_n$_DFF_P_ to cluster cell_3_2 (max 20 um, 5396 registers) mma_tile
    CHECK flat_timing PASS worst setup slack 15.7 ps, worst hold slack 2.4 ps over 4 runs (top routed)
    CHECK clock_tree FAIL spread 42.3 ps (max 41.7, func_ff clk), offset 5.7 ps (max 41.7, func_ff clk),
          slew 83.4 ps (max 83.3, func_ss clk), register slew 38.9 ps (max 60.0, func_ss clk), skew 75.9 ps (func_ss clk)
    CHECK spares PASS clusters: 23 of 23 clusters, 395 cells, ring extras in ring mma_tile
    CHECK spares PASS reach: 24.3 um from u_distribution/g_row_byte[15].value[2]$_DFF_P_ to cluster strip_04 (max 25 um, 7231 registers) mma_top
    CHECK retry_gate PASS test=retry passes in 9697 cycles on build/checks-b0/tile/final.v build/checks-b0/top/final.v
    CHECK power_ratios PASS idle 6.1% (max 15%), partial 32.5% (max 35%) of full load (routed top and tiles)
    PASS utilization: 51.1% (543.85 of 1063.98 um2, 2578 cells), limit 60% (placement density)

The gated share (95.9%), the SLVT shares (tile 2.9%, unit 4.0%), scan
shift through all 5 and 25 chains, the reset check at both levels, the
spares' ties and chains at both levels, the floorplan check and the west
port stage's region passed as well. Both misses stand in
``signoff/pending`` with their causes.

4 Hand-off
----------

``make handoff`` gave these lines for the 1.3.2 views::

    mma_top_func.sdc: setup WNS 16.60 ps (source 16.60), hold WNS 9.83 ps (source 9.83)
    mma_top_shift.sdc: setup WNS 430.97 ps (source 430.97), hold WNS 9.83 ps (source 9.83)
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.47 ps (ss ring_out clock_to_output_max), limit 10.0 ps

``build/handoff-1.3.2`` holds the top's GDS, LEF, Liberty at SS and FF,
netlists, SPEF and SDC of both modes, and the tile's LEF, netlist and
Liberty at SS, TT and FF. ``doc/power_b0.rst`` was written by ``make
b0-power-report`` in the run's checkout, whose one uncommitted change was
the record run's ``runs/signoff.csv``: full load 356.15 mW, idle 6.1%,
partial 32.5%.

5 Not run
---------

The DRC deck ran on sampled windows, as in runs R1 to R6. The antenna check
had nothing to judge, since the kit has no antenna rules, and no planted
fault is listed in either configuration. Releases 1.0 to 1.2 were not
rebuilt; their sign-off of record is release run R6.
