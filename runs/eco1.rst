.. ===========================================================================
.. eco1.rst
.. ECO 1 on the routed 1.0 databases, run E1
.. ===========================================================================

ECO 1: count clear through the ring
===================================

Run E1 took the count clear of the specification, section 7.5, into the
routed databases of release 1.0 by the ECO stages ``flow/mma_tile/eco1.tcl``
and ``flow/mma_top/eco1.tcl`` (``make eco1``), and then ran both ECO sign-off
configurations whole and ``make eco1-checks``. It started from the 1.0
databases of release run R1 in the project's build folder, at commit
f92c8e7 for the sign-off runs. It is a development run. Release run R2
then built 1.0 and ECO 1 in one clean ``make signoff`` with the same
databases and verdicts (``runs/release_r2.rst``).

1 Cause and method
------------------

The 1.0 counts clear only with ``rst_n``. The change is a few tens of gates
a segment, so it is made on the signed-off layouts rather than by a new
layout. A first attempt that counted a register as changed when its fan-in
cone differed in structure between the 1.0 and the patched synthesis found
2,030 tile cones and 1,007 top cones changed, because synthesis restructures
logic far from the patch. The ECO stage therefore compares each cone by value
over 8,192 biased random patterns and by the registers and ports that it
reads, and copies only the cones that differ. Copied cones stop at gates of
the routed database that compute the same value, matched in the database's
own netlist, since the 1.0 repair renamed some gates that synthesis had
named. Equivalence of the result is proved by the sign-off command.

A synchronizer's two flops were first placed apart, which left one hold
path at 5.9 ps against the repair's 6 ps margin and made the repair add 306
hold buffers. The two flops are now placed together on one clock leaf, and
no hold buffer is needed.

The repair runs twice, first with every start cell and untouched net held,
then as in the 1.0 ECO stage. Run without the first round, it resized 1,961
top cells and moved 173.

2 Cells and nets
----------------

The changes by level are given in the following table, with the sign-off
command's frozen-check figures where it gives them.

===========================  ============  ===========
Figure                       ``mma_tile``  ``mma_top``
===========================  ============  ===========
new registers                7             7
changed cones                17            35
gates copied                 53            201
cells added (frozen check)   60            255
cells removed (swept)        43            96
cells resized                0             0
cells moved                  0             4
fill and decap taken out     79            198
nets rerouted (frozen)       185           742
ECO stage time               0.3 min       1.3 min
===========================  ============  ===========

The changed cones at the tile are the two counts, the correction count and
``u_ring.acknowledge``. At the top they are the four counts of
``u_collector``, the enable of its count clock gate, ``u_ring.request`` and
``u_sequencer.init_state[1]``, which one netlist reads through a redundant
input and whose copy is harmless. The four moved top cells were moved by
the repair's legalization although they were held (``hold62808``,
``u_collector/_0557_``, ``u_distribution/load_slew47717`` and
``u_replay_buffer/_06691_``). They are listed in the exceptions.

The ECO goals were set from the synthesized patch before run E1: cells added
at most twice the patch (the copied cells and as many repair buffers), cells
removed at most the patch (the 1.0 cones are about as large), at most 10
moved cells, and nets rerouted at most six times the patch (each copied cell
touches about three nets, and the router reroutes about as many of its
neighbours). The tile's patch is 60 cells. The top's bounds were set from
144 cells, the size of the top patch in the first trial, and were kept
although the final top patch copies 208 cells, which makes them tighter.

3 Frozen check
--------------

The frozen check compares each ECO layout with the 1.0 routed DEF and keeps
ports, pins, pin order, outline, placement and clock tree. Its exceptions are
generated from the ECO stage's lists by ``flow/common/eco_frozen.py`` and
committed as ``signoff/mma_tile_eco1_frozen.toml`` and
``signoff/mma_top_eco1_frozen.toml``. New cells and fill are not start cells
of the check, so only the new clock sinks, the swept gates and the moved
cells are named. The check printed these lines at both levels::

    PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 43 changes      (top: 100)
          note: clock_tree: frozen.except allows 7 changes      (top: 7)

4 Timing before and after
-------------------------

The sign-off slacks of release run R1 and of run E1 (whose slack checks
ended before the rebuild, section 6) are given in the
following table, worst over modes, at SS for setup and FF for hold.

==========================  ==============  ==============
Figure                      1.0 (run R1)    ECO 1 (run E1)
==========================  ==============  ==============
tile setup                  +36.4 ps        +36.4 ps
tile hold                   +5.6 ps         +5.5 ps
top setup                   +45.9 ps        +35.3 ps
top hold                    +4.2 ps         +4.2 ps
flat setup, both levels     +30.3 ps        +1.6 ps
flat hold, both levels      +3.9 ps         +2.9 ps
==========================  ==============  ==============

Flat setup fell to +1.6 ps on a new path from the issue stage's operand
register through the copied parity cone into ``u_collector/parity_count``.
The top's sign-off timing, which reads its own extraction and the tile's
views, gives more. The margin is small, and the path is listed as a
weakness in the release notes.

5 Project checks on the ECO databases
-------------------------------------

``make eco1-checks`` ran every project check on the ECO databases and the
patched sources in 11 minutes, before the rebuild of section 6, and all
passed::

    CHECK scan_shift PASS 25 chains of 96 to 5340 flops, mma_top
    CHECK reset_x PASS 0 unknown samples of control outputs in 426 cycles after reset, mma_top
    CHECK flat_timing PASS worst setup slack 1.6 ps, worst hold slack 2.9 ps over 4 runs (top routed)
    CHECK clock_tree PASS spread 27.8 ps (max 46.9, func_ss clk), ... register slew 48.4 ps (max 60.0, func_ss clk)
    CHECK retry_gate PASS test=retry passes in 8703 cycles on build/checks-eco1/tile/final.v build/checks-eco1/top/final.v
    CHECK power_ratios PASS idle 6.6% (max 15%), partial 32.3% (max 35%) of full load (routed top and tiles)
    CHECK gated_share PASS 96.8% (90540 of 93526 flops, min 90%) mma_top
    CHECK slvt_share PASS 3.5% (14569 of 412908 cells, max 28%) mma_top

The tile's checks passed as well (five chains of 53 to 1,335 flops, 96.8%
gated, 2.7% SLVT, no unknown control output).

6 Sign-off verdicts
-------------------

Run E1 is void as a sign-off. While its two sign-off runs were in their
last checks, ``make handoff`` built the 1.1 views in a second make that
pointed the level folders at ``build/eco1``, and the 1.0 stage rules there
rebuilt the 1.0 layout over the ECO databases from about 16:32 on. The
checks that had ended before that are valid, and they all passed: at the
tile lock, design, structure, frozen, crossings, LVS, electrical,
parasitics, corners, slack, routing, equiv, rtl and the timing-constraint
checks, at the top the same and bench, power, coverage, IR drop and
gatesim. The later checks (the tile's bench, coverage, DRC, gatesim and
mutants, the top's DRC and mutants), the 1.1 hand-off views and a record
run made then read the 1.0 layout and are discarded. The top failed
``levels`` as well, because its tile macro pointed at the 1.0 tile's run.
The second make now takes the ECO databases as given, the top's macro
names the ECO tile's report, and the ECO databases were rebuilt (the same
DEF, byte for byte, as the first trial's) for run E2.

Run E2 runs both configurations whole with ``--record`` on the rebuilt
databases, at commit 1394eaf.

The verdicts of run E2 are given in the following table.

=================  =====================  =============================================
Configuration      Verdict                Checks
=================  =====================  =============================================
``mma_tile_eco1``  SIGNOFF PASS           28 passed, 6 not applicable (macros,
                                          antenna, rebuilt, levels, faults, and
                                          record, whose figures this run wrote);
                                          26 minutes at 6 threads
``mma_top_eco1``   SIGNOFF PASS (run E3)  30 passed, 4 not applicable (antenna,
                                          rebuilt, faults, and record, whose
                                          figures this run wrote); 31 minutes at
                                          14 threads
=================  =====================  =============================================

The tile's run gave setup +36.4 ps, hold +5.5 ps, DRC clean on 36 of 81
windows, mutants and coverage passing, and goals of 5 of 5 (60 cells added
against 120, 43 removed against 60, none moved, 185 nets rerouted against
360)::

    PASS  frozen       7 of 7 items passed, 103 s
            note: placement: frozen.except allows 43 changes
            note: clock_tree: frozen.except allows 7 changes
    SIGNOFF PASS mma_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The first top run of E2 ran beside the tile's and failed power and IR drop
at 745 s, because the tile's report, which the top reads for the tile's
power, did not exist yet (``macro.report: there is no file``). It was
stopped, and the top was run again once the tile's run had passed (run E3,
at commit e2e067b). Run E3 gave setup +35.3 ps, hold +4.2 ps, IR drop
1.84%, DRC clean on 289 of 1,443 windows, mutants 90% and 95% of control,
levels passing on the ECO tile's run, and goals of 6 of 6 (255 cells added
against 288, 96 removed against 144, 4 moved against 10, 742 nets
rerouted against 864)::

    PASS  frozen       7 of 7 items passed, 189 s
            note: placement: frozen.except allows 100 changes
            note: clock_tree: frozen.except allows 7 changes
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mma_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

7 Weaknesses of the tests
-------------------------

The count-clear tests were written from the specification. In release 1.1
(runs E2, E3 and R2) the exactly timed clears (a clear whose snapshot edge
carries an event, and a clear on a drain beat with two corrections) used
only the top segment, whose snapshot schedule is fixed after a ring reset,
the reset cases cleared only the top segment, and the ring-reset sweep
accepted either legal outcome at each delay without checking which one
the specification gives there.

A later bench change (section 8) adds the run ``clear_tiles`` and a
phase-exact sweep. What remains weak after it:

* The tile cases use tile (3,3) alone, with the ring phase of one seed.
  The tile has no ring-reset sweep, since every ring reset makes its
  snapshot phase unknown again and each probe for it costs about 2 us of
  simulated time.
* No tile case has a clear snapshot in flight at a ring reset, and a core
  reset that clears a pending tile request is not tested.
* At offset 1 of the top's sweep, where the snapshot edge falls after
  ``ring_rst_n`` falls and before the first ring edge that samples it,
  both readings pass.
* The sign-off command takes twelve runs, so the count-clear tests run
  behind six 1.0 runs. The twelve runs simulate 181 us, and take 60 to
  80 s against the bench's budget of 40 s, which the command notes as
  slowing gate simulation and mutants.

The mutant check on the patched sources caught 90% of the top's mutants
and 95% of its control mutants (runs E3 and R2), and all of the tile's
(runs E2 and R2). The top's survivors (7, 22, 27 and control 95) are in 1.0
logic, as in release 1.0.

8 Count-clear tests of the tile segment
---------------------------------------

Three ``clk`` periods (2.81 ns) are shorter than one ring period (4 ns), so
by the handshake of the interface, section 5.3, a tile segment copies its
counts every 6 ring edges, and the snapshot for its copy at ring edge r is
the third ``clk`` edge after ring edge r-3. Only the phase of that schedule
is hidden from the ports. The run ``clear_tiles`` finds it with two or three
probes, each a residue error in tile (3,3) timed to step its count between
two candidate snapshot edges and a capture that shows on which side the
snapshot fell. It fails when no phase fits. It then raises the tile's
clear with a residue error stepping exactly at the clear's snapshot edge K,
so the clear snapshot must hold the probes' errors alone and the next read
exactly 1. A second request raised while that snapshot is held must survive
a ring reset that loses the held snapshot, and a core reset must keep the
snapshot of the surviving request.

The sweep of ``clear_resets`` now starts each case with a ring reset, so
the top's schedule is known, and places the next ring reset at offsets -1
to 4 and 10 from the ring edge j that starts the handshake carrying out
the clear. Up to j the request is pending and survives, so the capture
reads every count before the clear. From j+1 on the clear snapshot is lost
and the capture reads only the counts since the clear.

Each new check was seen to fail on a copy of the patched RTL with one
change, and to pass on the patched RTL, as the following table gives.

=============================================  ====================================
Change in the copy                             Failing check
=============================================  ====================================
tile counts restart from 0 at the clear        exact tile clear (count 0, expected 1)
ring reset drops a tile's pending request      tile reset case
ring reset keeps a tile's hold and copy        tile reset case
ring reset drops the top's pending request     sweep at offset -1 (3, expected 2)
=============================================  ====================================

Reading the RTL for these tests showed that the ring reset reaches a tile
segment's ring side four ring edges after ``ring_rst_n`` falls, so a tile
clear snapshot taken in between is still copied, then lost. The interface,
section 5.4, now states this. No test sets up that window.

The RTL part of the patch did not change, so ``make eco1`` gave the same
ECO databases (tile DEF a8a88f99, top d64ded81). Both ECO configurations
were run whole on them with the new bench at commit a0fa17c, with
``--record`` at 14 threads, as the following table gives.

===  =================  ============  ================  ==================  ==================
Run  Configuration      Verdict       Bench             Lines, branches     Mutants, control
===  =================  ============  ================  ==================  ==================
E4   ``mma_tile_eco1``  SIGNOFF PASS  16 of 16 items    100%, 100%          100%, 100%
E5   ``mma_top_eco1``   SIGNOFF PASS  16 of 16 items    99.8%, 99.0%        90%, 95%
===  =================  ============  ================  ==================  ==================

The tile passed 28 checks and the top 30, with ``record`` not applicable
under ``--record``.

Slack, IR drop and every other figure equalled run R2's, so the record
rows stand unchanged. The bench check noted 78 s (tile) and 86 s (top) for
the twelve runs against its 40 s.
