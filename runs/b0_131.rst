.. ===========================================================================
.. b0_131.rst
.. Release 1.3.1: the B0 top with its west port stage
.. ===========================================================================

Release 1.3.1: the B0 top with its west port stage
===================================================

The runs below placed the B0 top again with the strip's west port stage in
a region of its own (Tournus-MMA specification, section 17.6). The tile,
the RTL, the pins, the outline and the constraints are those of release
1.3. Trial runs Q1 to Q9 ran the top's stage scripts from a copy of the
scripts in a scratch folder, at 4 or 6 threads, on the synthesized top of
release 1.3, which synthesis gives unchanged. Run N28 is the committed flow
through ``make b0-top-eco`` at 8 threads in the project's build folder.
Slack is at SS in the func mode with 5% OCV and 28 ps of setup uncertainty,
from the flow's own timer unless a row says sign-off. Hold is at FF.

1 Stage and region
------------------

The query of ``flow/b0/west_stage.tcl`` on release 1.3's routed top (run
N21, rebuilt in run R5) found 3,316 cells with 638.08 um2, of which 944
registers, 8 clock gates, 1,440 repeaters and 924 logic cells, and gave the
region's width at 60% over the strip's 20.25 um as 52.542 um
(``flow/b0/west_stage_size.rpt``). The first query also took the core
reset's synchronizer, which the trace from ``err_valid`` reaches through
the output gating. That register drives every reset of the unit, so the
trace now stops at it without taking it in. On the synthesized netlist the
stage holds 2,160 cells with 483.74 um2 (45.5% of the region before
repair), of which 944 registers and 8 gates, as the specification's table
in section 17.6 gives. ``retry_active`` and ``fatal_q`` are found by the
fan-in of ``err_retry`` and ``err_fatal`` as well as by name.

2 Trial at placement, runs Q1 to Q9
-----------------------------------

Each trial changed one thing against the one before it, as listed in the
following table, with the top's worst setup slack and total at placement
(ideal clocks) and at the tree stage.

=====  ==============================================  ================  ==================
Run    Change                                          Placed WNS, TNS   Tree stage WNS, TNS
=====  ==============================================  ================  ==================
N21    release 1.3                                     -4.3, -4.3        -52.6, -2,830.2
Q1     the region                                      -82.8, -3,823.5   -89.6, -6,968.3
Q2     Q1, placer weights from 30% of the endpoints    -59.6, -3,100.2   -93.3, -8,049.1
Q3     Q1, placer buffers its nets                     -459.9, -12,676   not run
Q4     Q3, the placer's buffers removed before repair  -50.5, -1,892.4   not run
Q5     Q4, repairs close every reachable end           -2.3, -4.5        not run
Q6     Q1, repairs close every reachable end           -5.5, -78.6       -49.2, -2,076.9
Q7     Q6, scan enable buffers placed at their loads   +7.3, 0           -32.2, -292.9
Q8     Q7, placer buffers and its buffers removed      -2.3, -4.5        -65.7, -2,515.9
Q9     Q7, placer weights from 30% of the endpoints    +12.8, 0          -19.5, -131.4
=====  ==============================================  ================  ==================

Run Q1 closed the ports: the error outputs rose from +3.7 to +120.5 ps and
``rd_ready`` from +8.7 to +50.6 ps. But the error collector, the drain
control, the retry sequencer and the ring segment followed the stage west
(median x 234, 251, 241 and 257 um in N21; 84, 80, 69 and 79 um in Q1), so
the drain's paths from the correction registers of tile column 3, at about
x = 297 to 317 um, cross to the hub at x = 133 um and back to the issue
stage and the tile enables. The setup repair at placement stopped early on
them because the worst end looked out of reach at the pace of its first
steps, and left 181 ends failing. Repairs that close every end that can
meet (Q6) took placement to -5.5 ps.

Run Q6 then failed global routing. The router counted 816 nets across the
edge of the channel between tiles 0_1 and 0_2 against 788 tracks. The
route guides over that channel held 898 nets against 754 in run N21, and
60 of them were nets of scan enable leaf buffers against 15. Those buffers
are created unplaced when the chains are stitched, and with the two fences
filling every row of the strip the placer put them in the channels, up to
60 um from their loads. Placed at the centre of their loads, they join the
fences (373 of 378 in Q7), and Q7 routed with no overflow.

Run Q7's top ended at -16.9 ps after its ECO stage, on the replay entry
gates' enables (9 endpoints) and the correction registers into ``rd_ecc``
(4), because the timing-driven placement weights nets from the 10% of
endpoints nearest the worst slack, which the distribution's unbuffered
300 um nets to the south tiles fill. Weighting from 30% (Q9) took the tree
stage from -32.2 to -19.5 ps. Letting the placer buffer its nets (Q3)
zig-zagged the distribution's nets to -459.9 ps, and removing its buffers
afterwards (Q4, Q8) also removed the scan enable tree, which it had taken
out as inner buffers, so neither was kept.

The worst path of each class at placement and at global route (the tree
stage's database routed globally, with its estimated wires and before the
global route's repair) is given in the following table against run N21,
with the failing endpoints in parentheses (``flow/common/path_classes.py``).
A class above 200 ps has no row of its own: ``retry_active`` into the issue
stage's data-gate enable and ``fatal_q`` into the distribution's byte-gate
enables stood above 200 ps in every run.

====================================  ===========  ===========  ===========  ===========  ===========  ===========
Path class                            N21 placed   Q1 placed    Q6 placed    Q9 placed    N21 global   Q9 global
====================================  ===========  ===========  ===========  ===========  ===========  ===========
error ports                           +3.7         +120.5       +118.6       +126.0       -23.9 (2)    +100.3
readout ports                         +8.7         +50.6        +56.7        +45.5        -87.4 (77)   +5.7
correction to rd_data/rd_ecc          above 200    -4.4 (1)     +46.6        +50.8        above 200    -4.5 (1)
core reset to output gates            +37.7        +77.9        +67.8        +71.6        +21.5        +43.6
tile pins to readout and collector    +118.6       +114.9       +189.4       +179.8       +47.3        +88.6
strip to tile pins                    -4.3 (1)     -31.7 (13)   +41.4        +37.0        -17.5 (2)    +40.5
issue and parity                      +45.5        -49.5 (130)  -5.5 (34)    +12.8        -23.8 (7)    -54.0 (10)
tile enable decode                    +54.2        -82.8 (8)    +13.4        +41.9        -20.0 (6)    +1.4
replay buffer                         +13.5        -45.7 (3)    +30.6        +46.7        -19.1 (3)    +8.1
replay entry gates                    +148.4       +95.2        +130.3       +126.2       -49.6 (12)   -45.8 (12)
readout gates and skid                +66.3        +71.0        +31.0        +49.5        -37.6 (10)   +8.2
other ports                           +60.8        -21.4 (1)    +45.5        +48.5        -32.4 (2)    -9.4 (1)
ring and crossings                    +181.5       +119.3       +122.4       +109.9       above 200    +121.4
====================================  ===========  ===========  ===========  ===========  ===========  ===========

The skid gates' enables from ``rd_ready`` read +146.2 ps at placement in
Q9 against +103.2 ps in N21, with the skid gates' delay cells dropped. At
the tree stage the strip's mean arrival stood 51.7 ps before the tiles'
(432.3 against 380.6 ps at SS) with the tiles' bias of 48 ps kept, as in
release 1.3. The register spread was read on the routed tops only, by the
clock-tree check (section 6), and not at the tree stage.

3 Routed top, run N28
---------------------

Run N28 built the committed flow (commit 02cadda) with ``make b0-top-eco``
and gave the same final DEF as Q9 (880ff674), so Q9 at 6 threads and N28 at
8 threads repeat exactly. Its stages are given in the following table
against run N21, in WNS and TNS in ps.

==================  ==================  ==================  ==================
Stage               N21                 N28                 N32
==================  ==================  ==================  ==================
placed              -4.3, -4.3          +12.8, 0            +12.8, 0
tree                -52.6, -2,830.2     -19.5, -131.4       -17.3, -124.7
global route        -23.5, -255.6       -42.5, -402.4       -27.1, -111.7
routed, extracted   -7.7, -24.2         -11.2, -57.0        +14.4, 0
ECO stage           +0.3, 0             +4.7, 0             +15.2, 0
hold at FF          +2.7                +3.9                +2.6
==================  ==================  ==================  ==================

Run N32 is the final layout of release 1.3.1 (section 4). Its stages are
in the last column.

Run N32's global route left an overflow of 905 after its first pass (1,099
in N21, 428 in N28) and none at the end, and detailed routing left no
violation. The strip's fence took 373 cells after the chains were stitched
and 459 after placement's repair, 32 and 70 of them into the stage's
region.

The routed track use over the strip's west end and the channel below it is
given in the following table, against run N21, in bins of 1 um
(``make b0-west-congestion``, ``doc/images/mma_top_b0_west_congestion.png``,
x = 0 to 130 um, y = 354.6 to 383.13 um).

=====  ======  ==================  ==================
Layer  Tracks  N21 bins over 90%   N32 bins over 90%
=====  ======  ==================  ==================
M2     22.2    190                 201
M3     27.8    81                  73
M4     20.8    681                 510
M6     15.6    109                 78
=====  ======  ==================  ==================

.. figure:: ../doc/images/mma_top_b0_west_congestion.png

   Routed track use of run N32 over x = 0 to 130 um, the horizontal layers
   above and the vertical ones below, from blue (empty) through green
   (half) and yellow (90%) to red (full), the region framed in white.

The placement picture with the region framed is
``doc/images/mma_top_b0_release131_strip_units.png``.

4 Closure after run N28, runs N29 to N32
----------------------------------------

Run N28 passed every project check of B0, but its sign-off run failed the
slew limit at one pin, the input of the ring clock's root buffer, at
408.5 ps against 320 ps. The tree builder had put that root at the strip's
foot, 359 um above the ring clock's tap beside its pin in the south channel
(run N21 had it 60 um above the tap). The B0 clock script now gives the
tap's net a repeater at each channel that it crosses when the root stands
more than 80 um above the tap, and run N29 took four, with at most 38.5 ps
of slew on the chain.

Run N29 ended at -0.8 ps on three endpoints, the correction registers into
``rd_ecc``, which the repair on extracted wires had read as +0.6 ps by its
quicker extraction of most nets. Run N30 gave that repair a setup margin of
5 ps and ended at +5.5 ps, with flat timing +2.4 ps and every project check
of B0 passing, but sign-off read -1.6 ps on ``u_tile_3_0/err_busy`` into
the collector's capture register ``busy_q[12]``, which the flow read as
+9.1 ps, and +3.2 to +5.5 ps on two capture registers of tile 3_3. Run N31
raised the margin to 15 ps and ended at +11.9 ps, with sign-off's setup
met, but sign-off's slew limit failed at 30 scan enable pins and one repeater
at 360.6 ps. The repair, which sees scan enable held at 0, had taken the
enable leaf ``scan_enable_leaf_0_38_0`` from BUFx24 to BUFx2 and split its
net. Run N32 frees scan enable for that repair, as for the repairs of the
tree stage and the global route.

5 Final layout, run N32
-----------------------

Run N32 ended at +15.2 ps of setup and +2.6 ps of hold at FF. The worst
path of each class on its final extraction is given in the following
table against run N21 (``flow/common/path_classes.py``).

====================================  ==========  ==========
Path class                            N21 final   N32 final
====================================  ==========  ==========
error ports                           +8.7        +41.5
readout ports                         +3.3        +20.5
correction to rd_data/rd_ecc          above 200   +18.7
core reset to output gates            +16.8       +21.4
tile pins to readout and collector    +26.7       +18.6
strip to tile pins                    +0.3        +15.2
readout gates and skid                +0.3        +19.7
issue and parity                      +7.3        +21.4
tile enable decode                    +18.9       +36.3
replay entry gates                    +6.1        +22.9
replay buffer                         +52.1       +19.6
other ports                           +10.2       +23.7
ring and crossings                    +125.9      +94.3
====================================  ==========  ==========

The paths that the specification names for the stage's members read as
given in the following table on the final extraction, by the flow's timer
at SS.

=================================================  ==========  ==========
Path                                               N21 final   N32 final
=================================================  ==========  ==========
``retry_active`` into the issue stage's data gate  +218.9      +123.7
``fatal_q`` into the byte-gate enables             +166.9      +165.6
core reset into the output gates (``err_valid``)   +16.8       +21.4
``rd_ready`` into the skid gates' enables          +3.3        +70.5
=================================================  ==========  ==========

No port copy of ``retry_active`` or ``fatal_q`` is needed.

6 Sign-off of the top with its record, run NW9
----------------------------------------------

Run NW9 signed off the top of run N32 with ``signoff/mma_top_b0.toml`` and
``--record`` in the project's build folder, beside the tile of run R5
with its sign-off report. It gave SIGNOFF PASS with 29 checks and wrote
the top's row in ``runs/signoff.csv``: setup +11.7 ps, hold +2.0 ps,
298.3 mW, 628,282 um of wire, 4,769.4 um2 of cells in 138,844 um2. The IR
drop is 2.02% on VDD and 1.81% on VSS, mutants 27 of 30 and 19 of 20 (the
survivors of release 1.2), and coverage 99.8% of lines and 99.0% of
branches.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 172 s
   PASS  slack        42 of 42 items passed, 173 s
   PASS  clocks       16 of 16 items passed, 488 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mma_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two earlier sign-off runs of this release failed and were stopped. On run
N28 the slew limit failed at the ring clock's root (section 4). On run N32
the first run failed ``levels`` alone, because the tile's GDS in the build
folder had been merged again from the same tile layout and differed from
the GDS that run R5 had signed off in its time stamps. Its record row was
dropped, R5's tile GDS was put back, and run NW9 then passed.

The project's checks on B0 (``make b0-checks`` on run N32) all passed, as
the following lines show.

.. code-block:: text

   CHECK flat_timing PASS worst setup slack 0.5 ps, worst hold slack 2.6 ps over 4 runs (top routed)
   CHECK clock_tree PASS spread 34.1 ps (max 41.7, func_ss clk), offset 16.4 ps (max 41.7, func_ss clk),
         slew 76.5 ps (max 83.3, func_ss clk), register slew 39.6 ps (max 60.0, func_ss clk)
   CHECK scan_shift PASS 25 chains of 98 to 5368 flops, mma_top
   CHECK spares PASS reach: 24.1 um from u_input/row_data[52]$_DFF_P_ to cluster strip_03 (max 25 um, 7222 registers) mma_top
   CHECK retry_gate PASS test=retry passes in 9697 cycles
   CHECK power_ratios PASS idle 6.1% (max 15%), partial 32.3% (max 35%) of full load
   PASS region: 52.542 x 20.250 um at the west edge, 973 sites
   PASS members: 2160 listed, 952 registers and gates found, 0 outside, 97 buffers or logic cells gone by repair
   PASS utilization: 51.2% (545.25 of 1063.98 um2, 2722 cells), limit 60% (placement density)

Flat timing's worst setup path is ``rd_ready`` into ``u_readout/fill[2]``
at +0.5 ps (+20.5 ps at the top alone), and its worst hold path
``u_input/col_data[39]`` into the replay buffer's entry 3 at +2.6 ps at FF.
At sign-off the top's worst setup path is ``u_tile_3_0/err_busy`` into
the collector's ``busy_q[12]`` at +11.7 ps (func, SS), and its worst hold
path is replay buffer entry 0's ``word[29]`` into entry 5's at +2.0 ps
(FF).

7 Release run R6
----------------

Release run R6, one ``make signoff`` from a clean checkout of commit
401b554 with an empty build folder, rebuilt the B0 top of run N32
byte-identical (final DEF 6f54dbc8), signed it off with its record
matched (30 checks), and passed every project check of B0, flat timing
included (``runs/release_r6.rst``). The miss of release 1.3's flat timing
is closed, and its row in ``signoff/pending`` is removed.
