.. ===========================================================================
.. top_trial.rst
.. Trial runs of the top: placement, clock trees and routing
.. ===========================================================================

Top trial: placement, clock trees and routing
=============================================

The top ``mma_top`` was taken through the flow of commit 7124e5e with the
tile views of the routed tile (run T2). The die is 362.394 um x 386.910 um:
4 x 4 tiles of 80.5 um, channels of 8.0 to 8.6 um and a 24 um strip.

1. Placement (run P1)
---------------------

The first placement put 49 to 87 logic cells of the top into the channels,
although soft blockages covered them, because timing-driven placement
pulled registers towards the tile pins. The top's own cells are now
fenced into the strip, and only buffers may stand in the channels.
Dropping the rows of the vertical channels cut end caps by about 12,000
but left 18 slew violations at the tiles' ``rd_word`` outputs, so the rows
stay. An earlier run had its worst path at -16.5 ps, from one
``tile_row_mask`` register to the four tiles of a tile row over about
450 um; the final placement meets it, with a worst slack of +42.7 ps.

2. Clock trees and routing (run P2)
-----------------------------------

Four changes made the routed top meet timing:

* the wire estimate went back to the kit's mean values, since an M5 to M7
  estimate read about 100 ps optimistic against the global routes,
* setup and hold margins of 15 and 10 ps and a tree skew bound of 25 ps,
* a global-route layer adjustment of 0.05, since 0.2 overflowed about
  1,000 gcell edges,
* pins placed after the power grid, since the M5 straps had shorted north
  and south pins.

The table gives the stages of the final run.

==========  ===============  ============  ===========  ============
Stage       Cells (buffers)  WNS/TNS (ps)  Hold SS/FF   Overflow
==========  ===============  ============  ===========  ============
Synthesis   15,138           -48.9 (est.)  --           --
Placed      22,278 (7,118)   +42.7 / 0     --           --
Clock tree  31,114 (15,945)  -2.3 / -2.3   +23.1/+7.7   --
Global      43,638 (28,452)  +19.7 / 0     +26.2/+4.5   1, then 7
Routed      43,776 (28,590)  +13.2 / 0     +25.6/+2.3   0 DRC
==========  ===============  ============  ===========  ============

The top's own logic grows from 15,138 synthesized cells to 43,776 routed.
About 9,600 are hold buffers, most of them on scan paths between
neighbouring flops, and about 11,500 come from setup repair after global
routing. The strip is at 78% utilization, which leaves repair little room.
This is the main open item of the top: a taller strip and scan chains
ordered to avoid hold paths are the next trials.

3. Sign-off groups (run S1)
---------------------------

``signoff run signoff/mma_top.toml --only slack,electrical,clocks`` on the
routed top passed electrical (13 of 13), slack (42 of 42, setup +25.2 ps,
hold +2.6 ps) and clocks (16 of 16). A run before port buffers were added
failed on 6 unbuffered ports, and one before the routed repair missed FF
hold by 0.4 ps on one scan path.

Not run on the top yet: IR drop, DRC and LVS decks, equivalence, and the
full sign-off run.
