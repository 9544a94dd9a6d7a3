.. ===========================================================================
.. tile_trial.rst
.. Trial runs of the tile: outline and hierarchy
.. ===========================================================================

Tile trial: outline and hierarchy
=================================

The first runs of ``mma_tile`` took the RTL of commit 843103b through the
flow of commit 392b767 to a routed layout at 0.9375 ns. Each stage takes
seconds at 8 threads, so the side of the square outline was set from routed
results rather than from the synthesized area.

1. Outline
----------

The plan's trial side of 78 um was sized from synthesized area. Scan flops,
hold buffers, the clock trees and repair added 11% to the cell area between
synthesis and routing, so the side was tried at three values. The table
gives the routed utilization of cell area over the core.

==========  ====================  ==============================
Side (um)   Routed utilization    Outcome
==========  ====================  ==============================
84.0        55.9%                 too loose for die cost
80.0        62.6%                 over the 62% target
80.5        62.0%                 taken
==========  ====================  ==============================

The side is 80.5 um. It is reviewed at the first full pass, once the RTL
is frozen.

2. Hierarchy in synthesis
-------------------------

Two runs compared a flat netlist with one that keeps ``mma_cell``,
``mma_tile_ckpt`` and ``mma_sync`` as modules. The flat netlist had 5%
fewer cells and ended 3.6 ps worse after routing (WNS +20.0 ps against
+23.6 ps on the same RTL). On an earlier RTL the flat netlist missed the
synthesis estimate by 27 ps. The hierarchy is kept.

3. Results by stage
-------------------

The stages of the kept run are given below, at SS in the functional mode
with 5% OCV and 28 ps of setup uncertainty. Hold covers SS and FF.

=====================  =======  ===========  ======  ============  ==========
Stage                  Cells    Area (um2)   SLVT    WNS/TNS (ps)  Hold (ps)
=====================  =======  ===========  ======  ============  ==========
Synthesis              21,875   3,147.9      2.7%    +3 (est.)     n/a
Global placement       22,838   3,623.6      10.6%   +97.2 / 0     n/a
Detailed placement     22,996   3,635.1      10.5%   +76.3 / 0     n/a
Clock trees, repair    23,944   3,774.2      2.7%    +26.0 / 0     +5.5
Routed, extracted      24,254   3,797.9      2.7%    +30.5 / 0     +6.4
=====================  =======  ===========  ======  ============  ==========

The worst paths after routing are the E0 residue prediction
(``clear_t2`` and ``acc[0]`` to ``residue_acc[0]``, +30.5 ps), the
checkpoint syndrome with its uncorrectable flag (+32.5 ps) and the T1 to T2
multiplier (+38.9 ps). Routing left 0 DRC markers. The clock tree has
184 to 200 ps of latency on ``clk`` and 15 ps of skew. About 800 hold
buffers were added.

Not run in this trial: IR drop, power and the scan shift simulation.
