.. ===========================================================================
.. b0.rst
.. Revision B0: trial, closure runs and sign-off
.. ===========================================================================

Revision B0
===========

The runs below laid out both levels of revision B0 (Tournus-MMA
specification, section 17) with spare cells, the scripted top clock and the
20.25 um strip. Layout runs were made with ``make b0-tile-gds``,
``make b0-tile-views`` and ``make b0-top-gds`` at 8 threads in the project's
build folder, or, for the top's clock variants, with the same stage scripts
at 4 threads from a copy of the placed top in a scratch folder. A variant
run at 4 threads repeats exactly at 8 (run N14 against N15). Slack is at SS
in the func mode with 5% OCV and 28 ps of setup uncertainty, from the flow's
own timer unless a row says sign-off. Hold is at FF.

1 Trial placement, run N1
-------------------------

Run N1 placed both levels with the spare clusters, the tile in its 80.5 um
outline and the top with the 20.25 um strip. The worst path of each class
at placement, by ideal clocks, is given in the following table against
release 1.2's run G17 (``flow/common/path_classes.py`` on both placed
databases).

==============================  ===========  ===========
Path class                      G17 placed   N1 placed
==============================  ===========  ===========
tile: T1 to T2 multiplier       +18.7 ps     +46.6 ps
tile: E1 residue compare        +39.8 ps     +52.8 ps
tile: E0 residue prediction     +58.1 ps     +58.0 ps
tile: checkpoint syndrome       +77.2 ps     +50.3 ps
tile: E0 accumulate loop        +70.2 ps     +89.5 ps
top: readout ports              -14.8 ps     +8.7 ps
top: strip to tile pins         +6.4 ps      -4.3 ps
top: replay buffer              +50.0 ps     +13.5 ps
top: error ports                +47.2 ps     +3.7 ps
top: tile enable decode         +24.6 ps     +54.2 ps
==============================  ===========  ===========

The strip held 3,919.9 um2 of placed cells in 20.25 um (53.5% with the
spares, 43.9% in release 1.2's 24 um). The only miss at placement was a scan
input into tile (0,3), which the tree stage's repair takes. The placement
of the spares is shown in ``doc/images/mma_tile_b0_release13_units.png`` and
``doc/images/mma_top_b0_release13_strip_units.png`` (spare cells in cyan). No global
route of the trial was run beside the strip height's own derivation, whose
worst column would use 90% of M4's kept free tracks at this height.

2 Tile, runs N2, NW1 and NW2
----------------------------

Run N2 took the tile to GDS and views in 32 s. No spare was removed, moved or
resized from global placement to the final database, the router left no
violation, and the spare check passed (18 clusters, 310 cells, 562 inputs
tied, 38 scan spares on their chains, every register within 19.0 um of a
cluster). Sign-off run NW1 passed every check but ``record``, which wants a
row for a new configuration, and run NW2 with ``--record`` gave SIGNOFF PASS
(27 checks) and wrote the row of ``mma_tile_b0`` in ``runs/signoff.csv``.
Run NW6 repeated it later with the same figures (28 checks, the record
matched).
Its figures are given in the following table.

=======================  ============  ============
Figure                   G1200 (GW1)   B0 (NW2)
=======================  ============  ============
Setup, hold              +22.0, +7.3   +19.5, +6.3
Cell area                --            3,839.4 um2
Utilization with taps    62.6%         63.1%
IR drop                  0.33%         0.42%
Mutants, control         29/30, 20/20  29/30, 20/20
Line and branch cover    100, 100      100, 100
DRC                      0             0
=======================  ============  ============

Tile mutant 15 survives as in release 1.2.

3 Top clock, runs N3 to N15
---------------------------

Run N3 built the top with the first form of ``flow/b0/top_clock.tcl``: the
trunk, the H-tree, and the strip's tree in two passes at 80 um between tree
cells. The flow's timer read -23.7 ps at the end, all on the enables of the
readout's skid gates from ``rd_ready``. A sign-off run of the slack and
electrical checks alone (NS1) read far worse, as follows.

.. code-block:: text

   fail slew/func/SS: 95 pins over; worst u_tile_3_0/scan_en 1.454 ns (at most 0.2981)
   fail setup/func/SS: -0.092206 ns, u_distribution/g_row_byte[12].value[4]$_DFF_P_/QN to u_tile_3_0/row_data[4]
   fail hold/func/FF: -0.042762 ns, u_tile_0_2/rd_word[17] to u_readout/g_capture[0].g_tile[2].word[17]$_DFF_P_/D

Two faults of the script caused these. Each trunk net had the name of the
cell that drove it, which a netlist cannot hold, so the sign-off timer lost
the trunk's parasitics (1.7 fF on a net of 13.4 fF) and saw the tiles 30 ps
early. The nets now carry a ``_net`` suffix. The scan enable leaves that
reach the tiles' south pins had 1.4 ns of slew, because the functional
constraints hold ``scan_en`` at 0 and the repairs see no slew on constant
nets. The tree stage now repairs them with the constant lifted.

The skid gates' clock pins stand above subtrees of 150 to 200 ps, while
``rd_ready``'s budget counts from the strip's mean arrival. The runs in the
following table tried to close that path. Each is the named change over run
N5 unless the row says otherwise. Setup is the flow's at the end of the ECO
stage, the clock check is ``check-top-clock_tree`` on the routed top.

=====  ===============================================  ========  ========  ======  ==========================
Run    Change                                           cts WNS   Routed    Final   Clock check
=====  ===============================================  ========  ========  ======  ==========================
N3     first script, 80 um, no skew                     -68.7     -26.3     -23.7   not run
N4     N3 with 37 ps of skew at the skid gates          -44.5     -1.5      +0.5    spread 76.1 ps, FAIL
N5     names and scan enable fixed, no skew             -66.0     -19.3     -13.2   not run
N6     100 um in both passes                            -74.0     -51.2     -26.1   not run
N7     skid and replay gates split in two by place      -116.9    -31.7     -27.4   not run
N8     clusters of 48 registers, 60 um, below gates     -68.1     -34.8     -28.0   not run
N9     150 um below the gates                           -72.9     -17.6     -8.4    slew 108.5 ps, FAIL
N10    120 um below the gates                           -68.0     -15.7     -14.1   not run
N11    N9 with repeaters on clock wires over 100 um     -74.6     -9.3      -9.4    spread 69.0 ps, FAIL
N12    120 um, tiles 15 ps later, 25 ps of skew         -52.2     -13.8     -8.3    not run
N13    100 um, tiles 15 ps later, 25 ps of skew         -49.1     -1.6      +0.1    spread 42.8 ps, FAIL
N14    100 um, tiles 25 ps later, 25 ps of skew         -41.9     -0.6      -1.8    PASS
N15    N14 in the build folder at 8 threads             -41.9     -0.6      -1.8    PASS
N16    N14 with leaves of 64 registers within 80 um     -54.3     +3.9      +3.8    PASS, spread 31.9 ps
       below the six skid gates
N17    N16 with leaves of 48 registers within 60 um     -55.1     -10.6     -1.0    not run
N18    N16 with the replay buffer's gates too           -51.4     +4.1      +4.0    spread 45.3 ps, FAIL
N19    N16 with the tiles 15 ps later, not 25           -52.6     -7.7      +10.0   PASS, spread 32.7 ps
N20    N19 in the build folder at 8 threads             -52.6     -7.7      +10.0   PASS, spread 32.7 ps
N21    N20 with repeaters on two data nets (section 4)  --        --        +0.3    PASS, spread 32.7 ps
=====  ===============================================  ========  ========  ======  ==========================

Skew at the gates moves their registers too, and those registers are
already the latest of the strip, so it runs into the spread limit (N4,
N13). Splitting a gate (N7) or larger clusters below the gates (N8) gave
deeper trees elsewhere. Longer wires below the gates shorten their subtrees
but break the slew limit (N9), and repeaters on the long wires bring the
depth back unevenly (N11). Leaving the tiles later moves the die's mean,
which the tiles' registers set, away from the strip's earliest registers and
towards its latest, so that a skew of some 25 ps fits (N14). Runs N3 to N15
left the skid gates' subtrees at four or five levels, because each gate's
129 registers span the readout's width and the level's leaves hold at most
32 registers within 40 um. Leaves of up to 64 registers within 80 um below
those six gates alone take one level out, and their clock pins come about
25 ps later against their registers (N16). The same leaves below the
replay buffer's gates made their registers later than the spread allows
(N18). With the shallower skid subtrees the strip's latest registers come
earlier, so the tiles need only 15 ps of the bias (N19), which brings the
strip 10 ps closer to the die's mean that flat timing counts from. The
committed settings are those of N19, and run N20 repeats it in the build
folder. The routed clock checks of N15 and N20 are given in the following
table.

=============  ==========  ==========  ==========  ==========
Figure         N15 SS clk  N15 FF clk  N20 SS clk  N20 FF clk
=============  ==========  ==========  ==========  ==========
Spread         39.1 ps     33.7 ps     32.7 ps     27.0 ps
Offset         +16.9 ps    +7.5 ps     +8.5 ps     +4.0 ps
Worst slew     78.4 ps     75.5 ps     71.3 ps     67.4 ps
Register slew  39.6 ps     25.9 ps     39.6 ps     25.9 ps
=============  ==========  ==========  ==========  ==========

No clock edit ran. The worst clock slew, 71.3 ps against 83.3 ps in run
N20, is at a buffer below a replay buffer gate. The trees below the two
replay buffer gates that needed repeaters in release 1.2 read as follows on
run N20 (``make b0-gate-trees``).

.. code-block:: text

   u_replay_buffer/g_entry\[1\].u_entry_gate.u_icg: 45 tree nets, longest net 166.1 um, worst slew 51.9 ps at SS
   u_replay_buffer/g_entry\[2\].u_entry_gate.u_icg: 40 tree nets, longest net 171.4 um, worst slew 71.2 ps at SS

4 Sign-off of the top, run NW3
------------------------------

Run NW3 signed off the top of run N15 with ``--record``. Its checks up to
the gate-level runs gave the lines below. The machine's memory limit then
ended the run during DRC, with a release run started beside it, so DRC,
mutants, levels, goals and the record have no result and no report was
written.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 213 s
   FAIL  slack        41 of 42 items passed, 216 s
           fail setup/func/SS: -0.013596 ns (at least 0), rd_ready to u_readout/g_skid[4].u_gate.u_icg/ENA; 9 of 16227 endpoints miss, by 0.08312 ns in all
   PASS  lvs          7 of 7 items passed, 307 s
   PASS  crossings    9 of 9 items passed, 335 s
   PASS  bench        16 of 16 items passed, 495 s
   PASS  coverage     3 of 3 items passed, 541 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 1053 s

Sign-off read the skid gates' paths 12 ps worse than the flow's own timer
(-13.6 ps against -1.8 ps). Runs N16 to N20 followed (section 3).

Run NW4 signed off the top of run N20 with ``--record``. Setup and hold
passed at every corner, so the pending row of the top's setup had nothing
left to hold and is removed. The row that it wrote in ``runs/signoff.csv``
was not kept, because run N21 replaced that layout. Two checks failed, as follows.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 172 s
           fail slew/func/SS: 1 pins over; worst u_distribution/load_slew49758/A 0.3541 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
           fail mma_tile: no run of its own has judged this GDS; see 'signoff help levels'

The slew is that of two distribution nets that run 128 and 135 um along the
strip's lowest row from a BUFx6f, where M4 is nearly full. The flow's own
report at the end of the ECO stage had them at 390.9 and 345.9 ps, and the
repair on extracted wires had left them, so the B0 settings now put a
repeater midway on each data net whose load is over the limit on the
extracted routed wires, ahead of that repair (run N21). The tile's GDS had
been written again by a later make run after run NW2, with the same layout
and a new date in its header, so the top's level check no longer found a
tile run that had judged it; the tile was signed off again (run NW6).

Run NW5 signed off the top of run N21. It ran from a copy of the top's
configuration that named the scratch folder's DEF and GDS, because run NW4
was still reading the build folder. A rebuild of both levels from the
committed scripts in an empty folder (run N22) gave the same final DEFs as
runs N2 and N21 (tile 4aa7b768, top c37a52d2). NW5's results are given in
section 7.

5 Project checks
----------------

``make b0-checks`` on runs N2 and N15 gave every check a pass but flat
timing, as given in the following lines.

.. code-block:: text

   CHECK gated_share PASS 96.1% (90540 of 94210 flops, min 90%) mma_top
   CHECK slvt_share PASS 5.4% (22569 of 420528 cells, max 28%) mma_top
   CHECK scan_shift PASS 25 chains of 98 to 5368 flops, mma_top
   CHECK reset_x PASS 0 unknown samples of control outputs in 480 cycles after reset, mma_top
   CHECK flat_timing FAIL worst setup slack -25.9 ps, worst hold slack 2.2 ps over 4 runs (top routed)
   CHECK clock_tree PASS spread 39.1 ps (max 41.7, func_ss clk), offset 16.9 ps (max 41.7, func_ss clk), slew 78.4 ps (max 83.3, func_ss clk), register slew 39.6 ps (max 60.0, func_ss clk), skew 62.7 ps (func_ss clk) over 4 runs
   CHECK spares PASS reach: 23.0 um from u_distribution/g_row_byte[11].residue[1]$_DFF_P_ to cluster strip_05 (max 25 um, 7222 registers) mma_top
   CHECK retry_gate PASS test=retry passes in 9697 cycles
   CHECK power_ratios PASS idle 6.1% (max 15%), partial 32.3% (max 35%) of full load (routed top and tiles)
   Floorplan check: PASS

The tile's checks passed with a gated share of 96.1%, 4.4% SLVT cells and
the spare check's reach of 19.0 um (bar 20 um).

6 Partial release run R4
------------------------

Run R4 ran ``make signoff`` from a clean checkout of commit b7997a0 with an
empty build folder, beside the development runs. The B0 tile's sign-off
passed every check but ``record``, because that commit did not yet hold the
tile's row in ``runs/signoff.csv``. The failed chain stopped ``make``, which
left ECO 1, the B0 top and the project checks unrun, after 79 minutes. The release 1.0 top's sign-off had been ended
earlier by the machine's memory limit, 50 s before the same limit ended run
NW3, with four sign-off runs side by side. The verdicts that run R4 reached
are given in the following table.

==================  ==============================================
Configuration       Run R4
==================  ==============================================
``mma_tile``        SIGNOFF PASS, 28 checks
``mma_tile_g1200``  SIGNOFF PASS, 28 checks
``mma_top_g1200``   SIGNOFF PASS, 30 checks
``mma_tile_b0``     27 checks passed, ``record`` failed (no row)
``mma_top``         ended by the memory limit
==================  ==============================================

The final DEFs of run R4 are byte-identical to those of release run R3 for
releases 1.0 (tile 5a51f8bb, top 0f125cab) and 1.2 (tile 36d3b6f3, top
1f9c5974), so the hooks that B0 added to the level scripts leave the earlier
releases unchanged. Its B0 tile is byte-identical to run N2's (4aa7b768).

7 Sign-off of the final top, runs NW5 and NW6
----------------------------------------------

Run NW5 gave the following lines for the top of run N21, which the
committed scripts rebuild byte for byte (run N22).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2397 s
   PASS  mutants      2 of 2 items passed, 2455 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mma_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for x1: run once with --record, and commit it
   SIGNOFF FAIL x1 (not signed off): 28 passed; failed: levels, record

Setup is +4.8 ps and hold +1.9 ps at sign-off, mutants 90% and 95%, line
and branch coverage 99.8% and 99.0%, and DRC has no violation on the
sampled windows. The record fails because the copy of the configuration has
a name of its own, which has no row. The levels check and the IR drop both
read the tile through its own sign-off report, which no longer matched the
tile's GDS (section 4), so the IR drop of 0.52% that runs NW4 and NW5 gave
leaves out the tiles' power, as run GW2 did for release 1.2. Run NW6 signed
off the tile again (SIGNOFF PASS, 28 checks, record matched), and run NW7
ran the top's levels, power and IR checks again after it.

Run NW7 gave the lines below. With the tile's power read again from its
own run, the top draws 299.0 mW at sign-off's corner and drops 2.03%
(14.2 mV), within its 2.5% share, and 2.45% with the tile's 0.42%.

.. code-block:: text

   PASS  power        4 of 4 items passed, 210 s
   PASS  ir           2 of 2 items passed, 379 s
   PASS  levels       1 of 1 items passed, 0 s

Every check of the sign-off command has thus passed on the final B0 top in
runs NW5 and NW7 but the record, which needs a whole run of the top's own
configuration with ``--record``. That run, inside one ``make signoff`` of
all eight configurations, is the next step.

The power report ``doc/power_b0.rst`` was written from the routed netlists
of run N15 (full load 354.9 mW at TT). ``make b0-checks`` read the same
ratios, idle 6.1% and partial 32.3%, on the netlists of run N22, and the
report was not written again from those. The pictures in ``doc/images``
named ``*_b0*`` come from run N22.


8 Flat timing, runs N23 to N25
------------------------------

Flat timing on run N21 missed by 9.8 ps at SS. A session with both
netlists and their SPEFs named 23 endpoints below zero: the error outputs
(``err_tag[3]`` -9.8 ps, the worst), 11 readout outputs (``rd_data[65]``
-5.3 ps) and the enables of skid gates 5, 2 and 0 from ``rd_ready``
(-3.3 ps). The same paths read +4.3 ps (``err_tag[3]``) and +7.3 ps (skid
gate 5) at the top alone, with the flow's extraction. The flat run counts
the port budgets from the register nearest the die's mean arrival, which
stands in tile (0,3), while the top alone counts them from a register of
the strip. The tile's register shares only the clock pin and the first
trunk buffer with the strip's registers, so a port path gets 5.7 ps of
pessimism removal flat against 24.6 ps alone, and as the launcher of an
input the tile's register arrives 61 ps after its own early arrival with
the 5% derates. The error outputs start at registers of the collector
some 225 um from their ports on the west edge, and ``rd_ready`` enters on
the west edge 206 um from the skid gates.

Runs N23 to N25 started from the placed top of run N22 at 4 threads (N23
at 8) and timed chosen ports in the repairs after the tree against budgets
tighter than the constraints', the constraints and sign-off keeping theirs.
Flow setup is the flow's own figure at the end of the ECO stage against
the tighter budgets; top setup and outputs are the same routed top against
the released constraints (flow's extraction, slow corner).

=====  ==================================  ===========  ===========  ========  ==================  ==========================
Run    Change over N21                     Flow setup   Top setup    Outputs   Flat setup / hold   Clock check
=====  ==================================  ===========  ===========  ========  ==================  ==========================
N21    (committed settings)                +0.3         +0.3         +4.3      -9.8 / +2.7         PASS, spread 32.7 ps
N23    outputs 30 ps and rd_ready 10 ps    -10.3        +0.7         +22.9     -8.6 / +3.3         slew 87.1 ps, FAIL
       tighter in the repairs
N24    outputs 30 ps tighter               +4.5         +1.3         +36.4     -4.5 / +2.0         spread 47.6 ps, FAIL
N25    N24 with the tiles 7 ps earlier     -0.1         -5.3         +33.8     -2.9 / -0.5         spread 43.4 ps, FAIL
       against the strip (bias 40 ps)
=====  ==================================  ===========  ===========  ========  ==================  ==========================

The tighter output budgets closed every output flat in all three runs
(+22.9 to +36.4 ps alone, against +4.3 ps in N21). What was left is the
enable of skid gate 5 from ``rd_ready`` (-8.6, -4.5 and -2.9 ps flat;
N24 also ``u_input/ready_q`` at -2.6 ps). That path moved by up to 6 ps
between runs with the same settings for the gates, and N23's 10 ps on
``rd_ready`` gave no gain there. Each run then failed the clock check on the
routed tree, with the same tree at placement (trunk, balance and the six
skew cells equal to run N21's): in N24 the registers below skid gate 4 came
20 ps later than in N21 (445.0 against 424.4 ps), because the routed load
of the first trunk buffer rose from 15.9 to 20.9 fF and two buffers of that
gate's subtree took 5.7 and 7.7 ps more; in N23 a buffer below a replay
buffer gate saw 87.1 ps of slew. The routed clock nets are routed with the
signal nets, so the repairs' changes move their detours, and the skid gates'
registers, the latest of the die, swing by as much as the spread limit
leaves. Moving the tiles earlier (N25) gains the skid gates' enables what
it costs the spread. None of the three settings was kept: the committed
flow stays that of run N21, and flat timing stays in ``signoff/pending``
with its figure of run N21. The next step is to route the trunk and the
strip's gated subtrees ahead of the signal nets and hold them, so that the
spread no longer moves with the repairs; the output budgets of N24 can then
be taken over as they are.

In N24 the net from the first buffer below skid gate 4 to its next level
ran 101.7 um on M4 against 12.9 um in N21, which took M6 and M7 for the
rest, so the router's layer choice for clock nets is what moved. Runs N26
and N27 therefore held the clock nets to M5 to M7 in the router, from the
committed settings (N26) and from N24's output budgets (N27). They were
made after release run R5 from a scratch copy of the scripts with both
changes, and are not part of the committed flow.

=====  ==================================  ===========  ==================  ==========================
Run    Change over N21                     Flow setup   Flat setup / hold   Clock check
=====  ==================================  ===========  ==================  ==========================
N26    clock nets on M5 to M7              -25.7        -25.7 / +2.8        slew 85.6 ps, FAIL
N27    N26 with N24's output budgets       -14.0        -4.9 / +2.3         slew 92.6 ps, FAIL
=====  ==================================  ===========  ==================  ==========================

The spread stayed within its limit in both (37.0 and 34.6 ps), but the
trees below the replay buffer's gates broke the slew limit, and the readout
paths lost setup: ``u_readout/fill[1]`` to ``rd_ecc[0]`` -25.7 ps and the
readout and error outputs -21 to -23 ps in N26, and in N27 ``rd_data[119]``
-4.9 ps with the skid gates' enables at -3.1 ps flat. Holding the clock to
the upper layers alone is thus no fix either; the trees below the gates
would need their own wiring plan (layers and repeaters by net) before the
strip's signal nets are routed.

9 Sign-off of the B0 top with its record, run NW8
-------------------------------------------------

Run NW8 signed off the top of run N22 (final DEF c37a52d2, the layout of
run N21) with its own configuration ``signoff/mma_top_b0.toml`` and
``--record``, from a clone of commit ce32ac9 whose build folder held the
tile of run N2 with its sign-off report of run NW6 and the top of run N22.
It gave SIGNOFF PASS with 29 checks and wrote the top's row in
``runs/signoff.csv``: setup +4.78 ps, hold +1.85 ps, 299.0 mW, 642,531 um
of wire, 4,885.8 um2 of cells in 138,844 um2.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 371 s
   PASS  clocks       16 of 16 items passed, 782 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 2716 s
   PASS  mutants      2 of 2 items passed, 2718 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mma_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release run R5 then rebuilt all eight configurations from a clean checkout
of commit d138b39 and gave SIGNOFF PASS at each, the B0 top's record
matching this row, with the same final DEFs (``runs/release_r5.rst``).
The tile's timing views, which the top's runs read at each corner, are
written one corner a session from an SDC without the port driver
(``flow/mma_tile/views.tcl``), so the fast view holds the fast corner's
clock-to-output and no driver delay in its arcs.
