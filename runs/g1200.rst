.. ===========================================================================
.. g1200.rst
.. Speed grade 1200: trial, closure runs and sign-off
.. ===========================================================================

Speed grade 1200
================

The runs below took the release 1.1 function to 0.8333 ns (Tournus-MMA
specification, section 16). Each was made with ``make g1200-tile-gds``,
``make g1200-tile-views`` and ``make g1200-top-gds`` at 8 threads on the
settings that its row names, in the project's build folder. Slack is at SS
in the func mode with 5% OCV and 28 ps of setup uncertainty, from the flow's
own timer unless a row says sign-off. Worst paths by class come from
``make g1200-files FILES=build/g1200/LEVEL/STAGE.paths`` and
``flow/common/path_classes.py``. Runs G2 to G4, G8 and G13 were stopped or
set aside, and are kept here with their cause.

1 Trial, run G1
---------------

Run G1 synthesized and laid out both levels from the released scripts with
the grade's constraints and the first form of the enable pin (section 16.2
of the specification). The tile met the period at once. Synthesis left
-36.0 ps by ideal clocks and wire loads, and the repairs brought placement
to +18.7 ps and the routed tile to +18.0 ps (sign-off +30.4 ps in a partial
run). SLVT cells were 4.4% of the tile. The worst tile paths by class are
given in the following table.

==============================  ============  ============
Tile path class                 G1 placed     G1 routed
==============================  ============  ============
T1 to T2 multiplier             +18.7 ps      +17.5 ps
E1 residue compare              +39.8 ps      +14.5 ps
E0 accumulate loop              +70.2 ps      +15.1 ps
E0 residue prediction           +58.1 ps      +18.1 ps
E0 accumulate from clear_t2     +72.9 ps      +19.2 ps
checkpoint syndrome and flags   +77.2 ps      +31.3 ps
operand recheck                 +82.9 ps      +31.9 ps
enable pin to input gate        --            +58.6 ps
==============================  ============  ============

The top did not. It placed at -42.5 ps and routed at -46.6 ps with hold
+1.2 ps. The worst classes of the routed top were the enables of the replay
entry gates (-22.5 ps), the readout ports (-21.5 ps), the error ports from
the core reset (-12.7 ps), the skid buffer and its ECC (-11.6 ps) and the new
enable decode (-8.4 ps). The paths were read in full. Every clock gate of the
strip drives 130 to 340 registers through two or three levels of the tree,
so the tree reaches a gate 120 to 206 ps before the registers that feed its
enable (206 ps by the tree builder's own report). A register behind the readout's correction
gate was clocked at 505 ps, and the gate of the issue stage that its path
ends at at 341 ps. The enable decode sat behind the parity check, which
makes ``mac_valid`` the latest input.

The tile's sign-off configuration first failed its ``sdc`` check on
``ctl_enable``. With the minimum input delay counted from the gate's clock
pin the pin's window was [0.07582, 0.5758] ns against the clock port's edge,
so the minimum now counts from the port's edge and only the maximum from the
gate (``constraints/g1200/mma_tile_func.sdc``).

2 Closure runs of the top
-------------------------

The runs that followed are given in the following table. Each row names what
changed from the run before it.

=====  ============================================================  =========  =========  =========  =========
Run    Change                                                        Placed     Tree       Routed     Final
=====  ============================================================  =========  =========  =========  =========
G1     trial                                                         -42.5      -99.8      -46.9      -46.6
G2     enable decode split on ``mac_valid``; repair prices period    -59.9      -69.0      stopped    --
       at 20% of area, high effort
G3     enable decode reduced; the builder allowed to copy gates      --         -100.0     stopped    --
G4     own copies of every gate, 16 registers each                   --         -309.6     stopped    --
G5     scan flops free for the repairs, at every size and threshold  -9.8       -86.2      stopped    --
G6     clock gates of the DC family barred                           -14.8      -61.9      -19.8      -21.7
G7     tree leaves of 32 registers within 40 um, skew on purpose     -14.8      -17.0      +24.1      +24.1
       up to 20 ps
G8     rd_ready last in the skid enables; clock slew limit of        --         -85.9      -35.9      stopped
       83.3 ps in the SDC, skew on purpose up to 10 ps
G9     as G8 with the slew limit after the tree, skew up to 20 ps    --         -31.5      -33.1      +4.6
G10    G7 with the routed repair aimed at +35 ps and a clock slew    --         -17.0      +24.2      +21.9
       limit of 80 ps in it
G11    G7 without skew on purpose                                    -14.8      -17.0      +24.1      +24.1
G13    G7 with ``rd_ready`` due 30 ps later in a copy of the         --         -75.1      -36.0      -30.8
       constraints, 4 threads
G14    G7's routed top, its tree evened out by skew before the       --         --         +24.2      +24.0
       routed repair, 4 threads
G15    G7 with at most 100 um between two cells of the tree          --         -36.8      -3.2       +2.3
=====  ============================================================  =========  =========  =========  =========

Run G2 split the decode so that ``mac_valid`` selects between two decoded
values, and let the repairs spend more area. Placement got worse, the
repairs upsized the strip until its global routes overflowed 746 tracks near
(94.6, 351.1) um, and detailed routing did not converge. The higher price was
dropped. The held-mask half of the split was found never to enable a tile,
since a read strobe comes only while the drain window is open, so run G3
decoded ``mac_valid & ~drain_next`` with the issued masks alone, which is the
form in ``eco/g1200.patch``.

Runs G3 and G4 tried to shorten the trees behind the gates by copies of the
gates. The builder made no copy of an integrated gate in G3. In G4 a flow
step copied every gate for each 16 registers, 580 copies in all. A replay
entry's 333 registers span the strip's width, so its gate's enable net then
spanned it too, and the repair strung BUFx2 cells along it: -309.6 ps at the
tree. The step was taken out again and is not kept.

Run G5 freed the scan flops for the repairs. Synthesis maps every flop to
``DFFHQNx1``, so that the scan swap replaces it one for one, and that bar had
stayed in force through the repairs. The worst strip paths started at such
flops, whose output edge took 115 to 140 ps into 5 to 9 fF. Placement went
from -42.5 to -9.8 ps. The tree stage then showed ``rd_ready`` into the skid
buffer's gates at -86.2 ps, where the gate ``ICGx8DC`` asked 71 ps of enable
setup. Gates of the DC family need 58 to 72 ps at SS and the others 34 to
41 ps, so run G6 barred them at the top.

Run G7 took a level out of the subtree under each gate with leaves of up to
32 registers within 40 um, in place of 16 within 20 um. The tree's latency
fell from 396 to 577 ps to 224 to 404 ps, and the tree stage from -61.9 to
-17.0 ps. The routed top met with +24.1 ps. Run G11 showed that the skew on
purpose had no part in it: without it the routed DEF was byte-identical
(SHA-256 88badad7). The worst classes of G6 and G7 are given in the
following table.

=======================================  ===========  ===========
Top path class                           G6 final     G7 final
=======================================  ===========  ===========
``rd_ready`` to the skid gates           -14.6 ps     +23.9 ps
skid buffer to ``rd_ecc``                -16.4 ps     +105.2 ps
issue stage and parity                   -9.4 ps      +68.1 ps
replay entry gates                       +14.0 ps     +64.9 ps
tile enable decode                       +20.3 ps     +96.0 ps
error ports                              +11.5 ps     +81.6 ps
=======================================  ===========  ===========

3 Project checks on run G7
--------------------------

``make g1200-checks`` on run G7 passed the gated share (96.8% at both
levels), the SLVT share (tile 3.7%, unit 4.9%), scan shift through 5 tile
chains of 53 to 1,333 flops and 25 top chains of 96 to 5,332 flops, the
four-state reset check at both levels and the retry on the routed netlists
(9,697 cycles). Two checks failed.

* Flat timing: -6.1 ps at SS in the func mode, from ``rd_ready`` to the gate
  of skid entry 5. Flat timing counts the port budget from the mean arrival
  over every register, the tiles' included. That mean was 411.6 ps, while
  the strip's registers, which the top's own constraints count from, came
  28.3 ps earlier. The same path met by +23.9 ps in the top alone, where the
  sign-off command also passed it (+20.6 ps).
* Clock tree: one pin high in the tree, ``clkbuf_1_1_0_clk/A``, had 96.2 ps
  of slew at SS (89.5 ps at FF) against the limit of 83.3 ps. Its net runs
  211 um from the root buffer to that buffer. Every other figure passed
  (spread 40.6 ps of 41.67 ps, register slew 46.8 ps of 60 ps).

Three attempts were made at these two items. Run G8 put ``rd_ready`` last in
the skid enables (``push = correct_q & (~skid_empty | (valid_q &
~rd_ready))``, proven equal by ``make g1200-proof``) and gave the tree builder
the slew limit by ``set_max_transition -clock_path``. The builder then made a
deeper tree (latency 355 to 577 ps, gates 334 ps ahead) and the routed top
missed by 35.9 ps. Run G9 kept the limit out of the builder. Its tree was
still later than G7's and the top ended at +4.6 ps, so the RTL change was
withdrawn. Run G10 aimed the routed repair at +35 ps and held the tree to
80 ps of slew during it. The repair gave up 2 ps of worst slack and left flat
timing at -9.0 ps and the pin at 96.2 ps. Run G13 tightened ``rd_ready``'s
input delay by 30 ps in a copy of the constraints, so that the top's own flow
would meet the flat budget, and ended 30.8 ps short of it. Run G14 evened out
G7's routed tree (the router's tree repair, judged by skew) before the routed
repair. The core clock's skew fell from 79.8 to 68.7 ps and the offset from
28.3 to 25.7 ps, flat timing rose to -4.4 ps, and the slew at the same pin
rose to 103.6 ps. Run G15 bounded the way between two cells of the tree to
100 um (``-distance_between_buffers``), which put a repeater on the 211 um
branch. The clock check then passed (slew 75.3 ps, spread 32.0 ps, offset
11.0 ps), but the tree's latency rose from 224 to 404 ps to 379 to 555 ps,
the top alone ended at +2.3 ps, and flat timing at -22.3 ps on the
``rd_data`` outputs, since the strip's registers now came 11 ps after the
tiles' mean. Runs G13 to G15 ran in folders of their own and changed nothing
that is committed.

4 Sign-off runs
---------------

Run GW1 was a whole sign-off of the grade's tile with ``--record``, on the
tile of runs G1 to G15 (its ``ctl_enable`` minimum counted from the port's
edge). Run GW2 was a whole sign-off of the top of run G7 with ``--record``.
Their verdict lines were::

    SIGNOFF PASS mma_tile_g1200: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL mma_top_g1200 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's one failure reads::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mma_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tile's stages had run again between GW1 and GW2, after a hook changed,
and wrote a GDS of the same layout (final DEF SHA-256 36d3b6f3 both times)
whose file differs. Run GW3 signed off that tile again and compared its
figures with the record. Run GW4 on the top then passed ``levels`` and failed
only ``record``, because GW2 had recorded the top's power without the tiles::

    FAIL  record       23 of 24 items passed, 0 s
            fail power_mw: 296.2, recorded as 14.637 (within 0.293)

Run GW5 wrote the top's row again with ``--record``. The verdict lines::

    SIGNOFF PASS mma_tile_g1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mma_top_g1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the following table, with GW5's equal to
GW2's but for the power.

===============================  ================  ================
Figure                           GW1, GW3 (tile)   GW2, GW5 (top)
===============================  ================  ================
setup slack, SS                  +22.0 ps          +20.6 ps
hold slack, FF                   +7.3 ps           +3.7 ps
static IR drop                   0.33%             0.56% (GW2)
mutants, all and control         96.7%, 100%       90%, 95%
lines and branches               100%, 100%        99.8%, 99.0%
bench runs                       16 of 16, 83 s    16 of 16, 67 s
DRC violations                   0                 0
===============================  ================  ================

The surviving tile mutant is 15 (``u_gate_t0.test_enable`` stuck at 0). At
the grade the tile's gate override reaches the T0 gate through that input,
and a T0 gate that opens while the tile is masked loads bytes that the
cells' own gates then hold, so no port shows it. The top's survivors, 7, 22
and 27 and control mutant 95, are those of release 1.1.

5 Clock tree edits, runs G16 and G17
------------------------------------

The two misses came from the shape of the top's tree, which the
``report_arrival`` figures of run G7's routed database at SS show. The root
buffer ``clkbuf_0_clk`` (179.3, 362.9) drives two branches on one 222 um
net: ``clkbuf_1_0_0_clk`` 40 um away, which serves the strip and tile
row 0, and ``clkbuf_1_1_0_clk`` 178 um away at (145.9, 184.9), which serves
tile rows 1 to 3 and sees the 96.2 ps of slew. The strip's registers arrived
at 357.5 ps on average and tile row 0's at 354 to 370 ps, rows 1 to 3 at
386 to 401 ps, so the strip and row 0 were early against the mean over all
registers (383.6 ps), and row 0 held the earliest register (343.0 ps), which
set the spread of 40.6 ps. Below the root, two gated subtrees of the replay
buffer (``u_replay_buffer/_04030_`` and ``_04038_``) each drive four
buffers across 175 to 199 um of the strip from one net; their far ends had
83.0 to 88.8 ps, under the limit only at the pin the earlier check named.

The fix edits the routed tree in the ECO stage, ahead of extraction and the
repair on extracted wires (``grade_routed_edits`` in
``flow/g1200/mma_top.tcl``, called from ``flow/mma_top/eco.tcl`` only where
a grade defines it):

* every buffer of the ``clk`` tree whose input slew is over 80 ps at some
  corner, on the routed database's own extraction, gets a BUFx12f repeater
  midway from its driver: the root's far branch and the three far branches
  of the two replay-buffer gates;
* the root's branch that reaches the strip gets two BUFx4 ahead of it, so
  that the strip and row 0 come later by their delay while rows 1 to 3 keep
  theirs;
* the new cells are legalized with every other cell held, the changed nets
  lose their wires and are routed again incrementally.

Run G16 made the edits on a copy of run G7's routed database in a scratch
folder; run G17 is the committed flow (commit 565c5c7) in the project's
build folder. Every stage up to routing gave G7's databases again, and G17's
final DEF equals G16's (SHA-256 1f9c5974). The ECO stage took 45 s. The
repair on extracted wires then fixed the hold that the later strip clock
cost on paths from tile rows 1 to 3 (FF hold -13.9 ps before it, +1.9 ps
after). The figures are given in the following table.

=======================================  ===============  ===============
Figure                                   G7               G17
=======================================  ===============  ===============
flow setup slack, SS                     +24.1 ps         +17.9 ps
flow hold slack, FF                      +2.5 ps          +1.9 ps
flat timing setup, SS                    -6.1 ps          +13.8 ps
flat timing hold, FF                     +2.5 ps          +1.9 ps
enable pins' worst flat path             +147.3 ps        +107.6 ps
clock slew, worst pin                    96.2 ps          78.2 ps
register clock slew                      46.8 ps          46.8 ps
spread from the mean                     40.6 ps          30.4 ps
tiles' mean after the strip's (offset)   +28.3 ps         +1.3 ps
=======================================  ===============  ===============

``make g1200-checks`` on run G17 passed every check: gated share 96.8% at
both levels, SLVT tile 3.7% and unit 4.9%, scan shift (5 and 25 chains),
reset X, retry on the routed netlists (9,697 cycles), flat timing, clock
tree and the power ratios (idle 5.6%, partial 31.7% of 352.3 mW, regenerated
in ``doc/power_g1200.rst``). The worst clock slew is now 78.2 ps at
``clkbuf_3_4__f_clk/A``, a pin the edits did not touch.

Run GW6 was a whole sign-off of G17's top with ``--record``. Its verdict
line::

    SIGNOFF PASS mma_top_g1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It gave setup +14.1 ps, hold +2.5 ps, 296.2 mW, static IR drop 2.02% (VDD,
14.1 mV at tile (1,0); VSS 1.80%), mutants 27 of 30 and 19 of 20 (the
survivors of GW5), coverage 99.8% and 99.0%, DRC 0, in 42 minutes. The
0.56% given for the top in earlier records came from run GW2, whose power
lacked the tiles' (section 4); GW5's IR figure was not kept. The tile (GW3)
is unchanged.

6 The grade's layout
--------------------

Run G17 is the grade's layout: tile of runs G1 to G17 (final DEF 36d3b6f3),
top of run G7 with the clock edits (final DEF 1f9c5974). Its outlines are
those of release 1.1: tile 80.5 um x 80.5 um (6,480.25 um2), top
362.394 um x 386.910 um (140,213.87 um2).

7 Release run R3
----------------

Release run R3 (``runs/release_r3.rst``) built the grade from a clean
checkout of commit 0e3bcbc beside releases 1.0 and 1.1. Its grade tile and
top gave the final DEFs of the development build again (SHA-256 36d3b6f3
and 1f9c5974, section 6), SIGNOFF PASS at ``mma_tile_g1200`` (27 checks) and
``mma_top_g1200`` (30 checks, the record of run GW6 matched), and
``make g1200-checks`` passed every check with the figures of section 5.
