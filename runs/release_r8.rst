.. ===========================================================================
.. release_r8.rst
.. Release run R8, release 1.3.2 from a clean checkout
.. ===========================================================================

Release run R8
==============

Run R8 was one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 6e7feb0, with an empty build folder and the
specification's limits beside the checkout, followed by ``make handoff``,
``make b0-power-report``, ``make b0-doc-images`` and ``make
b0-eco2-spares``. It built release 1.3.2 with the layout changes of run N45
and the SDC read again once the wires are priced (``runs/b0_132.rst``,
section 4) to GDS at both levels, ran the sign-off command on each with
``--record``, and then ``make b0-checks``. Both sign-off runs gave SIGNOFF
PASS, every project check passed, and ``make signoff`` ended with exit
status 0. It took 1 hour 16 minutes 41 s on 15 cores, while CI ran beside
it for 18 minutes, and its largest process held 8.4 GB. ``make handoff``
then took 40 s (exit status 0).

1 Layout
--------

This is the first layout of commit 6e7feb0, and no development run has the
same DEFs. With the checkout moved to commit bcbfc0d, which changes only
the build's CI and release rules and the documents, ``make b0-layout`` in
the run's build folder found nothing to do. The first digits of the SHA-256
of the final DEFs are given in the following table.

=========  ==============
Level      Run R8
=========  ==============
B0 tile    ca7ff9d5f35a
B0 top     ae5981c8aded
=========  ==============

The tile placed 25 spare clusters, seven of them for reach at its edges
and corners. The top's clock stage put repeaters on four wires of the strip
tap's tree, and every replay buffer entry gate stood within -7.8 to +1.6 ps
of the strip's mean by the placement estimate, so no gate moved. One delay
cell went ahead of the strip tap (offset +54.7 ps against the trunk's 48 ps
bias at the estimate). The top's repair on extracted wires kept its second
round (setup +38.5 ps, hold +1.7 ps by its own reading).

2 Sign-off verdicts
-------------------

The verdict lines of the two sign-off runs were these::

    SIGNOFF PASS mma_tile_b0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mma_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote the runs' figures instead of comparing them (22
figures at each level). The main figures are given in the following table.

=================  ========  ======  ======  ================  ============  ==========  =======
Configuration      Setup     Hold    IR      Mutants           Lines,        Cells       Power
                   (ps)      (ps)    drop    (all, control)    branches      (um2)       (mW)
=================  ========  ======  ======  ================  ============  ==========  =======
``mma_tile_b0``    +29.2     +10.0   0.35%   96.7%, 100%       100%, 100%    3,888.4     17.7
``mma_top_b0``     +42.5     +1.1    2.03%   90%, 95%          99.8%, 99.0%  4,615.0     299.0
=================  ========  ======  ======  ================  ============  ==========  =======

Both modes were timed at SS, TT and FF, the shift mode with ``scan_en`` as
an input of ``clk``. The worst hold of both levels is at FF and alike in
both modes: in the tile between history flops of cell (2, 0), in the top
from ``u_input/row_data[91]`` into replay buffer entry 3. DRC found no
violation in any run, on sampled windows (36 of the tile's 81, 289 of the
top's 1,443). Power is at sign-off's typical corner, and a top's figure
leaves out its tiles. The longest checks were the top's mutants (2,801 s)
and DRC (2,602 s). The tile's mutant 15 survives as in release 1.2, and the
top's mutants 7 and 22 survive, within the bars.

3 Project checks
----------------

``make b0-checks`` gave these lines for the checks that the release notes
quote::

    CHECK flat_timing PASS worst setup slack 21.1 ps, worst hold slack 1.7 ps over 4 runs (top routed)
    CHECK clock_tree PASS spread 40.4 ps (max 41.7, func_ss clk), offset 19.8 ps (max 41.7, func_ss clk),
          slew 72.8 ps (max 83.3, func_ss clk), register slew 42.8 ps (max 60.0, func_ss clk), skew 63.5 ps (func_ss clk)
    CHECK spares PASS clusters: 25 of 25 clusters, 429 cells, ring extras in ring mma_tile
    CHECK spares PASS reach: 15.8 um from g_row[3].g_col[0].u_cell/hist2[12]$_DFF_P_ to cluster cell_3_0 (max 20 um, 5396 registers) mma_tile
    CHECK spares PASS reach: 21.9 um from u_readout/rd_data[39]$_SDFF_PP0_ to cluster strip_00 (max 25 um, 7231 registers) mma_top
    CHECK retry_gate PASS test=retry passes in 9697 cycles on build/checks-b0/tile/final.v build/checks-b0/top/final.v
    CHECK power_ratios PASS idle 7.3% (max 15%), partial 33.2% (max 35%) of full load (routed top and tiles)
    PASS utilization: 50.6% (538.79 of 1063.98 um2, 2586 cells), limit 60% (placement density)

The clock tree's spread is 35.1 ps at FF. The gated share (95.9% at both
levels), the SLVT shares (tile 4.8%, unit 5.8%), scan shift through all 5
and 25 chains (98 to 5,384 flops), the reset check at both levels, the
spares' ties and chains at both levels, the floorplan check and the west
port stage's region passed as well.

4 Hand-off and generated files
------------------------------

``make handoff`` gave these lines for the 1.3.2 views::

    mma_top_func.sdc: setup WNS 37.73 ps (source 37.73), hold WNS 16.75 ps (source 16.75)
    mma_top_shift.sdc: setup WNS 441.53 ps (source 441.53), hold WNS 16.75 ps (source 16.75)
    CHECK abstract PASS 575 signal pins (north 356, west 161, south 58), M8/M9 straps VDD 30/28, VSS 31/29
    CHECK handoff_compare PASS largest difference 1.49 ps (ss ring_out clock_to_output_max), limit 10.0 ps

``build/handoff-1.3.2`` holds the top's GDS, LEF, Liberty at SS and FF,
netlists, SPEF and SDC of both modes, and the tile's LEF, netlist and
Liberty at SS, TT and FF. Its SDC counts the budgets from the mean arrival
at SS, 370.2 ps after the pin for ``clk`` and 425.2 ps for ``ring_clk``.
``doc/power_b0.rst`` was written by ``make b0-power-report`` in the run's
checkout, whose one uncommitted change was the record run's
``runs/signoff.csv``: full load 354.32 mW, idle 7.3%, partial 33.2%. The
pictures of ``make b0-doc-images`` and the spare list of ``make
b0-eco2-spares`` (``flow/b0/eco2_spares.rpt``, every cell of ECO 2 with a
free spare within reach) come from the same checkout.

5 Not run
---------

The DRC deck ran on sampled windows, as in runs R1 to R7. The antenna check
had nothing to judge, since the kit has no antenna rules, and no planted
fault is listed in either configuration. No sign-off at 1.0667 GHz was run.
Releases 1.0 to 1.3.1 were not rebuilt; they are withdrawn from integration.
