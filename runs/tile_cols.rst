.. ===========================================================================
.. tile_cols.rst
.. Choice of TILE_COLS from placed cell counts
.. ===========================================================================

Choice of TILE_COLS
===================

TILE_COLS is set within 3 to 5 so that the placed cell count of the unit,
after hold repair, comes nearest the specification's 364,000. The counts
below exclude tap and end-cap cells.

At TILE_COLS = 4 the tile had 23,944 cells after clock trees and hold
repair (commit 392b767), and the top's own logic had 20,957 cells placed,
7,975 of them repeaters (top trial placement, flow of the top on the RTL of
commit 4477512). The unit then holds 16 x 23,944 + 20,957 = 404,061 cells.

At TILE_COLS = 3 only the tile was synthesized, from a copy of the RTL with
the package constant changed, in a build folder of its own. It gave 16,943
cells against 21,875 at 4 columns. With the same growth from synthesis to
hold repair as at 4 columns (x 1.095) that is 18,546 cells a tile. The top's
own logic shrinks by about 5% (column operands, parities and masks of the
replay buffer, the I0 and I1 registers and the distribution), to about
19,900. The unit would hold about 316,600 cells.

==========  ================  =============  ==============  =================
TILE_COLS   Tile cells        Top cells      Unit cells      From 364,000
==========  ================  =============  ==============  =================
3           18,546 (est.)     19,900 (est.)  316,600 (est.)  -47,400
4           23,944            20,957         404,061         +40,061
5           not run           not run        over 480,000    over +116,000
==========  ================  =============  ==============  =================

TILE_COLS stays at 4, with a throughput of 256 MACs a cycle. The planned
sizes are corrected to about 24,000 cells a tile and about 16,000
synthesized cells of the top's own logic. The top's repeaters and hold
buffers are counted again at the first full pass.

The first whole sign-off run of the top (``signoff_top.rst``) counts
365,019 cells over all levels by its own rule, within 0.3% of the target,
which confirms the choice.
