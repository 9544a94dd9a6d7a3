.. ===========================================================================
.. b0_132.rst
.. Release 1.3.2: mends at the ports, scan enable timed
.. ===========================================================================

Release 1.3.2: mends at the ports, scan enable timed
====================================================

Release 1.3.2 is revision B0 with five mends of the RTL at the ports and
scan enable timed in the shift mode (Tournus-MMA specification, section
17.7). The runs below laid both levels out again from the mended sources
with the flow of release 1.3.1, then with the changes that the first runs
showed were needed. Runs N33 to N44 are ``make b0-layout`` at 7 or 8
threads, in the project's build folder or, for N34 to N42, in folders of
their own with the settings under trial. Runs NW10 to NW20 are sign-off
runs with ``--only`` on one of them. Slack is at SS in the func mode with
5% OCV and 28 ps of setup uncertainty, from the flow's own timer unless a
line says sign-off. Hold is at FF.

1 Mends and their tests
-----------------------

The five mends are ``eco/release132.patch`` and their tests
``eco/release132_tests.patch``. The twelve runs of the testbench passed on
the mended RTL in the simulator and in Verilator, the longest in 19.7 s of
the 40 s limit. ``make b0-mend-tests`` runs each new test alone on
release 1.3.1's RTL and on release 1.3.2's, and gave::

    PASS reset_levels: fails on release 1.3.1 (BENCH FAIL rst_n during a retry: err_retry 1, err_fatal 0
         right after rst_n fell, before any clk edge (were 1, 0), expected both 0 ...), passes on release 1.3.2
    PASS residue_count: fails on release 1.3.1 (BENCH FAIL tile 15 residue count 4, expected 1 ...), passes on release 1.3.2
    PASS checkpoint_tag: fails on release 1.3.1 (BENCH FAIL checkpoint event with tag 0, expected the oldest
         in flight 244 ...), passes on release 1.3.2
    PASS parity_arm_init: fails on release 1.3.1 (BENCH FAIL parity arm that rose at edge 3 after the release
         of rst_n, before the initial clear committed, fired on tag 65 (event kind 1) ...), passes on release 1.3.2
    PASS parity_pending: fails on release 1.3.1 (BENCH FAIL parity injection armed for tag 65 fired on tag 0
         after a ring reset ...), passes on release 1.3.2

The fatal case of ``reset_levels``, the count clear inside the failure
window of ``residue_count`` and the arm edges 3 to 17 of
``parity_arm_init`` were each also seen to fail alone on release 1.3.1's
RTL, in scratch copies of the testbench.

2 Scan enable in the shift mode, runs N33 and NW10 to NW15
-----------------------------------------------------------

Run N33 laid out the mended sources with release 1.3.1's flow: top setup
+34.6 ps, hold +2.0 ps. The shift constraints then timed ``scan_en``
against both clocks (``-add_delay``) with full false paths between the
clocks through it. Sign-off run NW10 on N33's top failed three checks::

    fail unlisted/shift: 4 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
         u_reset.u_ring_reset_sync.rst_out_n (ring_clk), rst_n (asynchronous) to u_reset.u_core_reset_sync.rst_out_n (clk)
    fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at constraints/g1200/mma_top_shift.sdc:114, ...
    fail crossings/shift: clk to ring_clk: no bound on the paths to spare_strip_02_ring_flop_0/SE, ... and 99 more;
         ring_clk to clk: no bound on the paths to spare_strip_00_flop_0/SE, ... and 7216 more

The reset crossings had been listed for the func mode alone, where
``scan_en`` held every reset synchronizer's scan multiplexer, and now hold
in both modes. Sign-off takes a full false path between the clocks as
removing the crossing's bound, so ``scan_en`` became an input of ``clk``
alone, and the shift mode's crossing bound now starts at each clock's
registers, so that ``scan_en`` reaches the ``ring_clk`` flops as a timed
path. Named as register instances (run NW13), the hardened tiles, which
take both clocks, carried the bound onto their ``clk`` paths::

    fail output_setup/shift/SS: -3.581 ns (at least 0), u_tile_3_1/scan_out[2] to scan_out[6]; 20 of 187 endpoints miss

Their clock pins did the same (run NW14). The lists now hold only the
registers of cells (run NW15 on N33's top: slack 42 of 42 items, setup
+45.6 ps, hold +1.1 ps, exceptions and constrained passed).

Sign-off run NW11 on N33's tile found the tile's side of the change::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.033279 ns (at least 0), scan_en to g_row[3].g_col[0].u_cell/acc[11]$_DFF_P_/SE; 2 of 16533 endpoints miss

The accumulator flops of cell (3, 0) sit behind two gates and take their
clock late, and ``scan_en`` reached them by a short branch. The tile now
buffers its ``scan_en`` port and gives ``scan_en`` the shift mode's
earliest arrival in its repairs (``scan_enable_timed``). Run N34 did the
same at the top: its tile passed (run NW16, setup +35.1 ps, hold
+10.4 ps), but the top's repair on extracted wires undid three of its five
rounds and sign-off found hold at -1.2 ps (run NW17,
``u_readout/capture_last_q`` into ``u_readout/correct_last``). Run N35
left the top as in release 1.3.1 (setup +19.8 ps, hold +2.2 ps) and passed
slack, electrical, exceptions, constrained and clocks at sign-off (run
NW18). Run N36, the top with the arrival and 4 ps of routed hold margin,
undid four rounds as well.

3 Clock tree and spares, runs N37 to N44
----------------------------------------

Run N37 is N35's settings by ``make`` in the project's build folder, with
DEFs equal to N35's. ``make b0-checks`` found two misses::

    CHECK spares FAIL reach: 26.9 um from g_row[2].g_col[3].u_cell/hist4[25]$_DFF_P_ to cluster cell_2_1 (max 20 um, 5396 registers) mma_tile
    CHECK clock_tree FAIL spread 35.8 ps (max 41.7, func_ff clk), offset 14.1 ps (max 41.7, func_ss clk),
          slew 103.8 ps (max 83.3, func_ss clk), register slew 36.0 ps (max 60.0, func_ss clk), ...

In the strip tap's tree the builder had put the root buffer's three loads
65.1, 80.6 and 122.2 um away, and the far two saw 97.4 ps and 103.8 ps of
slew. In the tile, 310 registers along the east and west edges stood more
than 20 um from every cluster, with the history flops of cell (2, 3) at the
east edge furthest (release 1.3.1's tile: 19.0 um). The runs that followed
are given in the following table.

=====  ==========================================================  ===========  ==========================  ==========
Run    Change                                                      Tile reach   Clock tree                  Flat hold
=====  ==========================================================  ===========  ==========================  ==========
N37    release 1.3.1's flow with the mends                         26.9 um      slew 103.8 ps               +2.2 ps
N38    repeaters on the tap tree's wires over 80 um; clusters to   23.9 um      slew 84.4 ps, spread 38.1   +1.9 ps
       18 um of every register at the first placement
N39    N38, a register at a port taken at its pin (every pin)      25.9 um      not run                     not run
N40    N39 by data pins alone; repeaters below the gates too       23.8 um      slew 83.4 ps, spread 42.3   +2.4 ps
N41    N37's tile, repeaters on the tap tree alone                 26.9 um      slew 78.2 ps, spread 40.9   -11.9 ps
N42    N40's tile, repeaters on the tap tree alone                 23.8 um      slew 83.4 ps, spread 42.3   +2.4 ps
=====  ==========================================================  ===========  ==========================  ==========

Run N39 took every scan flop at the ``scan_en`` pin, since its SE input
meets that port, and was set aside. In N40 the rule below the gates added
no repeater, so its top equals N42's. N41 met the clock tree, but its
repair on extracted wires undid four of five rounds, and flat timing
missed hold on ``err_resend`` (-11.9 ps), ``rd_valid`` and ``err_valid``
at FF, where the flat run counts the output budgets from a later mean
arrival than the top does with its tiles as blocks. N42 passed flat timing
(setup +15.7 ps, hold +2.4 ps) and sign-off's slack, electrical,
exceptions, constrained and clocks checks at both levels (runs NW19 and
NW20, top setup +26.9 ps, hold +2.1 ps), with three small misses of the
project's checks: the tile's ring reset register 23.8 um from a cluster,
and the strip's clock spread (42.3 ps against 41.67 ps at FF) and slew
(83.4 ps against 83.3 ps at SS, on a 72.8 um wire of the tap tree below
the 80 um rule). A run with the trunk's bias at 50 ps left the balance as
it was (47.2 ps, inside the 3 ps window) and was stopped. Run N44 is
N42's settings by ``make`` in the project's build folder, with equal DEFs
(tile 08c814fd, top a110eaae), and is the layout of release 1.3.2.
Release run R7 rebuilt both byte-identical (``runs/release_r7.rst``).

4 Reach over the core, the tap tree's wires and the budgets' reference, run N45
-------------------------------------------------------------------------------

Run N45 is ``make b0-layout`` at 8 threads in a folder of its own, with
three changes against N44:

* the tile adds spare clusters until every point of the core, on a 1 um
  grid, lies within 18 um of a placed cluster (25 clusters in place of 23),
  since the timing-driven placement had moved the ring reset register out of
  the reach that the first placement gave it;
* the strip tap's tree gets a repeater on every wire from a builder's buffer
  over 60 um (two wires in N45), since N44's 72.8 um wire gave 83.4 ps;
* each replay buffer entry gate whose registers come over 10 ps after the
  strip's mean, by the placement estimate, takes its clock from one level up
  the builder's tree. On N42's tree the estimate put entries 1, 9, 7, 0, 3
  and 5 11 to 28 ps late. N45's tree, read at the end of its clock tree
  stage, had all twelve within -8.4 to +0.2 ps, and no gate moved.

The spare and clock checks passed, and flat timing missed setup::

    CHECK spares PASS reach: 15.8 um from g_row[3].g_col[0].u_cell/hist2[12]$_DFF_P_ to cluster cell_3_0 (max 20 um, 5396 registers) mma_tile
    CHECK spares PASS reach: 21.9 um from u_input/col_data[33]$_DFF_P_ to cluster strip_05 (max 25 um, 7231 registers) mma_top
    CHECK clock_tree PASS spread 39.3 ps (max 41.7, func_ss clk), offset 12.3 ps (max 41.7, func_ss clk), slew 79.9 ps (max 83.3, func_ss clk), ...
    CHECK flat_timing FAIL worst setup slack -5.8 ps, worst hold slack 2.4 ps over 4 runs (top routed)

The misses were ``err_retry`` (-5.8 ps) and ``err_fatal`` (-3.1 ps) at
SS, from the core reset synchronizer through the mask of release 1.3.2 and
three hold buffers (95 ps) that the global route stage had put on each
output. The SDC counts the port budgets from the register whose arrival
lies nearest the tree's mean at every corner, and picks it as the SDC is
read. The routing and ECO stages read it on opening, before any wire was
priced, so the pick went by cell delays alone. With the extracted wires
that register (``u_readout/g_capture[3].g_tile[0].word[10]``) stood at
274.3 ps at FF against the strip's mean of 236.2 ps, and the output hold
checks were 38 ps too strict: the route stage's repair saw ``err_resend``
28.7 ps short of hold and padded the error outputs. Read again after
extraction, the SDC picks ``u_replay_buffer/g_entry[2].row_data[83]``
(252.9 ps at FF), and the top's own timing of ``err_retry`` agrees with
flat timing (-4.1 ps against -5.8 ps). Every stage of both levels now
reads the SDC again once its wires are priced, ahead of its repairs
(``count_budgets_from_wires``). The next layout of these settings is that
of release run R8 (``runs/release_r8.rst``).

5 Not run or left open
----------------------

Release run R8 laid out release 1.3.2 with the changes of section 4 and
passed every check, so the misses of N42 left ``signoff/pending``. A
slew-driven repair of the strip's tree and a balance of the trunk that
takes the tiles' insertion into the spread were not tried. The entry
gates' balance moved no gate in N45 or R8, so it has not been seen to act
on a routed top. Why the top's repair on extracted wires
undoes most rounds in some layouts (N34, N36, N38, N41) and keeps them in
others (N35, N40) was not traced; its undone rounds each lost 150 to
300 ps of setup while mending slew at the tiles' operand inputs.
