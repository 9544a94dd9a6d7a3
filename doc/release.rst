.. ===========================================================================
.. release.rst
.. Release notes of the Tournus-MMA unit
.. ===========================================================================

=========================
Tournus-MMA release notes
=========================

Tournus-MMA is the residue-checked INT8 outer-product unit of a server core,
built in ASAP7 as 16 copies of the hardened tile ``mma_tile`` under the top
``mma_top``. Release 1.3.2 is the one release offered for integration. It
is revision B0 at 1.2 GHz (0.8333 ns at SS, 0.63 V, 100 C) with five mends
at the ports and ``scan_en`` timed in the shift mode, and it serves cores at
1.0667 GHz as well as cores at 1.2 GHz, for the reason that the Tournus-MMA
integration notes give at their head. It is signed off by release run R8
(section 9). A release is signed off only when the sign-off
command gives SIGNOFF PASS at both of its levels and every project check
passes.

Releases 1.0 to 1.3.1 are withdrawn from integration, because they carry
the five faults at the ports that section 9 lists. One of them can lose
data. In those releases the top's pending parity injection reads the ring's
tag and replay flag live on ``ring_clk``, so a ring update near a ``clk``
edge while an injection is pending can make the tiles accumulate a MAC
twice with no error. The state of each release is given in the following
table.

=======  =====================================  ==============  ======================  ========
Release  Content                                Integration     Cores                   Sections
=======  =====================================  ==============  ======================  ========
1.0      the unit at 1.0667 GHz                 withdrawn       none                    1 to 4
1.1      ECO 1, the count clear through the     withdrawn       none                    5
         ring
1.2      speed grade 1200, the function of 1.1  withdrawn       none                    6
         at 1.2 GHz
1.3      revision B0                            withdrawn       none                    7
1.3.1    revision B0 with the west port stage   withdrawn       none                    8
1.3.2    revision B0 with five mends at the     offered         1.0667 GHz and 1.2 GHz  9
         ports and ``scan_en`` timed
=======  =====================================  ==============  ======================  ========

Release runs R2 to R6 rebuilt the earlier releases beside the new one, so
run R2 built releases 1.0 and 1.1, run R3 releases 1.0 to 1.2, run R5
releases 1.0 to 1.3 and run R6 releases 1.0 to 1.2 and 1.3.1. Runs R7 and
R8 built release 1.3.2 alone, and R8 signed it off.

1 Sign-off and targets of release 1.0
=====================================

Release 1.0 is the Tournus-MMA unit of commit e0e4421, in ASAP7 at
1.0667 GHz (SS, 0.63 V, 100 C). It is withdrawn from integration, because
it carries the five faults of section 9 (see the table at the head of these
notes). It was built by one ``make signoff`` from a clean checkout of that
commit, with an empty build folder, and the hand-off views by ``make
handoff`` from the same build (run R1). The run took 57 minutes for ``make
signoff`` (layout of both levels, sign-off of both levels and the project
checks) and 25 s for ``make handoff`` on 15 cores. Release 1.0 is signed
off, since both levels gave SIGNOFF PASS and every project check passed in
run R1.

The verdicts of the sign-off command at both levels are given in the
following table.

=========  ======================  ==================================================
Level      Verdict                 Checks
=========  ======================  ==================================================
mma_tile   SIGNOFF PASS            27 passed, 7 not applicable (lock, frozen, macros,
                                   antenna, rebuilt, levels, faults)
mma_top    SIGNOFF PASS            29 passed, 5 not applicable (lock, frozen,
                                   antenna, rebuilt, faults)
=========  ======================  ==================================================

The lock check compares the project's copy of the specification's limits
with the lock that the sign-off command reads beside the project. The
release run's clean checkout has no such lock beside it, so the check had
nothing to judge there. It passes in the project's own checkout and in CI.

The main figures of the run are given in the following table.

=============================  ==================  ==================
Figure                         ``mma_tile``        ``mma_top``
=============================  ==================  ==================
setup slack (SS)               +36.4 ps            +45.9 ps
hold slack (FF)                +5.6 ps             +4.2 ps
clock skew                     14.4 ps             28.8 ps
port skew                      7.0 ps              10.3 ps
clock slew at registers        31.4 ps             27.1 ps
static IR drop                 0.38%               1.83%
power, full load (TT)          16.0 mW             269.0 mW
lines and branches covered     100% and 100%       99.7% and 98.9%
mutants caught, all            100% (30 of 30)     86.7% (26 of 30)
mutants caught, control        100% (20 of 20)     90% (18 of 20)
DRC violations                 0                   0
own placed cells               24,254              24,413
cell area                      3,797.9 um²         4,568.2 um²
=============================  ==================  ==================

The targets of the specification are compared with the measured results in
the following table. Every figure comes from run R1, unless the row names
another source (``runs/index.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 22 38 20

   * - Target
     - Specification
     - Measured
     - Source
   * - Sign-off of both levels
     - SIGNOFF PASS
     - PASS at ``mma_tile`` (27 checks) and ``mma_top`` (29 checks)
     - run R1
   * - Sign-off timing of the tile
     - every mode and corner
     - setup +36.4 ps, hold +5.6 ps
     - run R1
   * - Sign-off timing of the top
     - every mode and corner
     - setup +45.9 ps, hold +4.2 ps
     - run R1
   * - Flat timing across the hierarchy
     - no negative slack
     - setup +30.3 ps, hold +3.9 ps (func and shift, SS and FF, propagated
       clocks)
     - run R1, ``make checks``
   * - Clock tree across the hierarchy
     - slew 10% of the period, 60 ps at registers, every register within
       5% of the period of the mean
     - ``clk`` slew 75.3 ps (register pins 42.3 ps), spread 28.0 ps, strip
       and tile means 7.9 ps apart, global skew 50.4 ps at SS and 34.6 ps
       at FF
     - run R1, ``make checks``
   * - Accumulate, carry-out and residue update
     - one cycle
     - one cycle (E0)
     - run R1
   * - Error output after the accumulate edge
     - at most 5 cycles
     - 4 cycles, asserted in every bench run
     - bench
   * - Throughput
     - 256 MACs a cycle
     - 256
     - bench, ``FIGURE macs_per_cycle``
   * - Residue error injected through the ring
     - retry, bit-exact
     - passes on the RTL, on each netlist and on both routed netlists
       together (8,703 cycles)
     - run R1, ``check-top-retry_gate``
   * - Port budgets
     - 375, 420, 470, 515 ps, ring 1.6 ns
     - met, port skew 10.3 ps
     - run R1
   * - Tile utilization
     - 62%
     - 62.0% routed (62.4% with taps)
     - run R1
   * - Tile outline
     - square
     - 80.5 x 80.5 um
     - run R1
   * - Channels
     - at most 10 um
     - 8.0 to 8.6 um
     - ``make check-floorplan``
   * - Strip utilization
     - at most 70%
     - 46.5%
     - run P3
   * - Layers
     - tile M1-M6, top M1-M7, power M8-M9
     - as specified
     - ``make check-floorplan``
   * - Static IR drop
     - 0.5% tile, 2.5% top, 3% in all
     - tile 0.38%, top 1.83%, 2.2% in all
     - run R1
   * - Idle power
     - at most 15% of full load
     - 6.5% (20.6 of 316.2 mW)
     - run R1, ``doc/power.rst``
   * - Partial-load power
     - at most 35% of full load
     - 32.3% (102.1 of 316.2 mW)
     - run R1, ``doc/power.rst``
   * - Flops behind clock gates
     - at least 90%
     - 96.9% (tile and unit)
     - run R1
   * - SLVT cells
     - at most 28%
     - tile 2.7%, unit 3.5%
     - run R1
   * - Placed cells
     - about 364,000
     - 389,869 placed (16 x 22,996 + 21,933), 412,477 routed
       (16 x 24,254 + 24,413), 365,019 synthesized by the sign-off count
     - run R1
   * - Top's own cells
     - hold buffers at most 2,000, routed at most 30,000
     - 1,192 hold buffers, 24,413 routed
     - run R1
   * - Mutants caught
     - 85% of 30, 70% of 20 control
     - tile 100% and 100%, top 86.7% and 90%
     - run R1
   * - Line and branch coverage
     - at least 90%
     - tile 100% and 100%, top 99.7% and 98.9%
     - run R1
   * - DRC
     - no violation
     - none in 36 of 81 tile windows and 289 of 1,443 top windows, and
       none in a second draw at each level
     - run R1, ``runs/signoff_closure.rst``

RTL freeze is at commit 4477512, with the package tables of be704ac. The
routed tile holds 3,797.9 um² of cells, which at 62% utilization gives a
core of 78.3 um and a square tile of 80.5 um. The top's outline follows at
362.394 um x 386.910 um.

.. figure:: images/mma_top.png

   The routed top of release 1.0, 362.394 um x 386.910 um, with the 16 tiles
   under the control strip (run P3, whose layout release run R1 rebuilt
   unchanged).

The routed tile is shown in ``doc/images/mma_tile.png``. The placement of
the tile and of the strip, with cells coloured by unit, is shown in
``doc/images/mma_tile_units.png`` and ``doc/images/mma_top_strip_units.png``.

2 Project checks of release 1.0
===============================

``make signoff`` ends with the project's own checks (``make checks``).
Their results in run R1 are given in the following table.

==================  ==============================================================
Check               Result
==================  ==============================================================
gated_share         96.9% of flops behind clock gates (90,506 of 93,407), min 90%
slvt_share          tile 2.7%, unit 3.5% (14,533 of 412,477 cells), max 28%
scan_shift          every chain shifts, 5 in the tile, 25 at the top (94 to 5,332 flops)
reset_x             no unknown control output in 426 cycles after reset, both levels
flat_timing         setup +30.3 ps, hold +3.9 ps, func and shift at SS and FF
clock_tree          clk slew 75.3 ps (max 93.8), register pins 42.3 ps (max 60),
                    every register within 28.0 ps of the mean (max 46.9)
retry_gate          ``test=retry`` passes on both routed netlists in 8,703 cycles
power_ratios        idle 6.5% (max 15%), partial 32.3% (max 35%) of full load
==================  ==============================================================

3 Deliverables of release 1.0
=============================

``make handoff`` wrote the views of the following table into
``build/handoff/`` from the routed databases that run R1 signed off. None of
them is kept in the repository, since it holds no netlists, GDS or SPEF, and
each is rebuilt from this commit by the two commands.

======================================================  =====================================================
File                                                    Contents
======================================================  =====================================================
``mma_top.gds``                                         layout of the unit, merged with the tile's GDS
``mma_top.lef``                                         abstract, signal pins by edge, M8 and M9 supply pins
``mma_top_ss.lib``, ``mma_top_ff.lib``                  timing models, one session per corner
``mma_top.v``, ``mma_tile.v``                           final netlists
``mma_top_ss_ff.spef``, ``mma_tile_ss_ff.spef``         parasitics, one RC corner for SS and FF
``mma_top_func.sdc``, ``mma_top_shift.sdc``             constraints of each mode
``mma_tile.lef``, ``mma_tile_{ss,tt,ff}.lib``           the tile's own views
``compare.rpt``                                         Liberty against flat timing at the ports
======================================================  =====================================================

The comparison passed with a largest difference of 1.13 ps (``ring_out``
clock-to-output at SS) against a limit of 10 ps. The abstract's pins lie on
the edges that the specification gives.

The documents of the release are the Tournus-MMA specification
(``doc/plan.rst``), the Tournus-MMA interface (``doc/interface.rst``), the
design review (``doc/design_review.rst``), the integration notes
(``doc/integration.rst``), the power report (``doc/power.rst``, generated
from run R1) and the run records under ``runs/``.

Release 1.0 completes the following work:

* the Murphi models of the commit, replay and resend rules (``make model``),
* the reference model and the self-checking testbench, which passes on the
  RTL, on both netlists from random starts, and in the four-state simulator,
* both levels from RTL to routed layout and GDS, with scan chains, clock
  trees, the power grid to M9, an ECO stage on each routed database, timing
  views of the tile and the hand-off views of the unit (``make handoff``),
* the top's growth from 15,461 placed logic cells to 43,760 routed, cut to
  24,413 at its causes (``runs/top_closure.rst``),
* the project's own checks (``signoff/checks/``, ``make checks``), each seen
  to fail on a bad input (``make checks-bad``).

4 Open items of release 1.0
===========================

No check of the sign-off command or of the project is open, and
``signoff/pending`` is empty. The following weaknesses are known and listed
here.

* Top mutant 6 survived run R1. It changes the tile's flip deferral only
  when a checkpoint flip, held one cycle by a scrub's corrected write-back,
  meets an E6 write of its word. The checkpoint run now plants that case in
  tile (2,2), and the mutant fails it. The mutant check of the 1.0 top on
  the current bench caught 27 of 30 and 18 of 20 control mutants (run M2,
  17 minutes). The other survivors (7, 22, 27 and control 94, 110) change
  nothing that the ports show, or are equivalent.
* The sign-off command forbids references into the design from the bench,
  so masked cells holding their multiplier inputs (requirement 7) are
  checked by their effect on power and results, not register by register,
  and the repeated initial clear, which needs a real upset during the
  clear, has no test.
* The scrub error inside the drain's settling window (review row SR-3) is
  covered by the pipeline model, and by the bench only when the schedule
  brings it about.
* The DRC deck ran on a sample of windows, 36 of the tile's 81 and 289 of
  the top's 1,443 in run R1. A second draw at each level during closure
  found no violation either (``runs/signoff_closure.rst``).
* Power comes from simulation without cell delays, so glitches are not
  counted.
* The unit's size is about 390,000 placed cells against the 364,000 of the
  requirements, for the reasons given in section 2 of the specification.

5 Release 1.1
=============

Release 1.1 is the unit of commit 9dd75df with the count clear through the
ring (Tournus-MMA specification, section 7.5, and interface, section 5.4),
built as ECO 1 on the routed databases of release 1.0. It is withdrawn from
integration, because it carries the five faults of section 9 (see the table
at the head of these notes). One ``make signoff``
from a clean checkout of that commit, with an empty build folder and the
specification's limits beside it, rebuilt release 1.0, signed it off, built
ECO 1 on its databases, signed that off and ran the project checks on both
releases (release run R2, ``runs/release_r2.rst``). It took 2 hours 20
minutes on 15 cores, with up to 4 threads of a testbench job beside it, and
``make handoff`` took 72 s after it. The routed databases of both releases
were byte-identical to those of runs R1, E2 and E3.

The ECO's change of the RTL and bench is the patch ``eco/eco1.patch``,
which ``make eco1`` applies to a copy of the sources. Its sign-off
configurations are ``signoff/mma_tile_eco1.toml`` and
``signoff/mma_top_eco1.toml``.

The verdicts of run R2 are given in the following table.

=================  ============  ===========================================
Configuration      Verdict       Checks
=================  ============  ===========================================
``mma_tile``       SIGNOFF PASS  28 passed, 6 not applicable
``mma_top``        SIGNOFF PASS  30 passed, 4 not applicable
``mma_tile_eco1``  SIGNOFF PASS  29 passed, 5 not applicable
``mma_top_eco1``   SIGNOFF PASS  31 passed, 3 not applicable
=================  ============  ===========================================

The lock check passed in every configuration, and the record check matched
every figure with ``runs/signoff.csv``. The main figures of release 1.1 are
given in the following table.

=============================  ====================  ====================
Figure                         ``mma_tile_eco1``     ``mma_top_eco1``
=============================  ====================  ====================
setup slack (SS)               +36.4 ps              +35.3 ps
hold slack (FF)                +5.5 ps               +4.2 ps
static IR drop                 0.38%                 1.84%
lines and branches covered     100% and 100%         99.8% and 99.0%
mutants caught, all            100% (30 of 30)       90% (27 of 30)
mutants caught, control        100% (20 of 20)       95% (19 of 20)
cells added, removed, moved    60, 43, 0             255, 96, 4
own placed cells               24,271                24,572
cell area                      3,801.0 um²           4,582.6 um²
DRC violations                 0                     0
=============================  ====================  ====================

The project checks on the ECO databases (``make eco1-checks``) all passed
in run R2: flat timing +1.6 ps setup and +2.9 ps hold, 25 scan chains of 96
to 5,340 flops at the top and 5 of 53 to 1,335 in the tile, the clock tree
within its limits (register slew 48.4 ps, spread 27.8 ps), retry on both
routed netlists, no unknown control output after reset, and power ratios of
6.6% (idle) and 32.3% (partial load). Release 1.0's checks gave the figures
of section 2 again. The 1.0 top on the current bench caught 27 of 30
mutants and 18 of 20 control mutants.

The targets of release 1.1 are compared with the measured results of run
R2 in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Target
     - Specification
     - Measured, release 1.1
   * - Sign-off of both levels
     - SIGNOFF PASS
     - PASS at ``mma_tile_eco1`` (29 checks) and ``mma_top_eco1``
       (31 checks)
   * - Sign-off timing
     - every mode and corner
     - tile setup +36.4 ps, hold +5.5 ps, top setup +35.3 ps, hold +4.2 ps
   * - Flat timing across the hierarchy
     - no negative slack
     - setup +1.6 ps, hold +2.9 ps
   * - ECO size (own goals)
     - 120, 60 and 10 cells added, removed and moved in the tile, 288, 144
       and 10 at the top
     - tile 60, 43 and 0, top 255, 96 and 4
   * - Frozen ports, pins, outline, placement and clock tree
     - unchanged but for the listed exceptions
     - 7 of 7 items at both levels
   * - Static IR drop
     - 0.5% tile, 2.5% top
     - 0.38%, 1.84%
   * - Idle and partial-load power
     - 15%, 35% of full load
     - 6.6%, 32.3%
   * - Mutants caught
     - 85% of 30, 70% of 20 control
     - tile 100% and 100%, top 90% and 95%
   * - Line and branch coverage
     - at least 90%
     - tile 100% and 100%, top 99.8% and 99.0%

``make handoff`` wrote the 1.1 views into ``build/handoff-1.1`` with the
files of section 3. The abstract check passed with the 575 signal pins of
1.0, and the top's Liberty models were within 1.13 ps of flat timing at the
ports.

Flat setup slack across both levels fell from +30.3 ps in 1.0 to +1.6 ps,
on a path through the copied parity cone into the top's parity count,
which is met but leaves little margin.

Commit a0fa17c, after the release, strengthens the count-clear tests with
an exactly timed clear and reset cases in a tile segment and a ring-reset
sweep that expects the outcome of each handshake phase. It leaves the RTL
part of the patch as it was, so the ECO databases are those of run R2. Both
ECO configurations gave SIGNOFF PASS with it (runs E4 and E5,
``runs/eco1.rst`` section 8). A clean ``make signoff`` at that commit has
not been run; release run R3 (section 6) ran one at the later commit
0e3bcbc, which holds these tests, and both ECO configurations passed.

The weaknesses that remain in the count-clear tests after commit a0fa17c
are listed in ``runs/eco1.rst``, section 7. The tile cases use one tile and the
ring phase of one seed, and the tile has no ring-reset sweep. The twelve
bench runs of the sign-off command took 78 s at the tile and 86 s at the
top in runs E4 and E5, against the bench's budget of 40 s.

6 Release 1.2
=============

Release 1.2 is the unit at speed grade 1200, 1.2 GHz at the SS corner, with
the function of release 1.1 (Tournus-MMA specification, section 16), in the
unit of commit 0e3bcbc. It is signed off. It is withdrawn from integration,
because it carries the five faults of section 9 (see the table at the head
of these notes). Both levels were laid out afresh
from the 1.1 sources with ``eco/g1200.patch``, which decodes each tile's T0
gate enable in the strip and drives it on the tile pin ``ctl_enable``, and
which ``make g1200-proof`` proves equal to the 1.1 RTL. The top's ECO stage
edits its routed clock tree (a repeater on every tree net whose load sees
more than 80 ps of slew, two delay cells ahead of the root's branch to the
strip). The grade has its own constraints (``constraints/g1200/``),
settings over the released scripts (``flow/g1200/``), build folders
(``build/g1200/``) and sign-off configurations
(``signoff/mma_tile_g1200.toml`` and ``signoff/mma_top_g1200.toml``). Its
plan is section 16 of the specification, and its seventeen closure runs and
their causes are recorded in ``runs/g1200.rst``.

.. figure:: images/mma_top_g1200.png

   The routed top at speed grade 1200.

One ``make signoff`` from a clean checkout of commit 0e3bcbc, with an empty
build folder and the specification's limits beside it, built and signed off
releases 1.0, 1.1 and 1.2 and ran the project checks of all three (release
run R3, ``runs/release_r3.rst``). It took 2 hours 8 minutes on 15 cores,
and ``make handoff`` took 73 s after it. The final DEFs of releases 1.0 and
1.1 were byte-identical to those of run R2, and those of the grade to the
development runs G1 to G17.

The verdicts of run R3 are given in the following table.

==================  ============  ===========================================
Configuration       Verdict       Checks
==================  ============  ===========================================
``mma_tile``        SIGNOFF PASS  28 passed, 6 not applicable
``mma_top``         SIGNOFF PASS  30 passed, 4 not applicable
``mma_tile_eco1``   SIGNOFF PASS  29 passed, 5 not applicable
``mma_top_eco1``    SIGNOFF PASS  31 passed, 3 not applicable
``mma_tile_g1200``  SIGNOFF PASS  27 passed, 7 not applicable
``mma_top_g1200``   SIGNOFF PASS  30 passed, 4 not applicable
==================  ============  ===========================================

The grade's main figures are given in the following table.

=============================  ====================  ====================
Figure                         ``mma_tile_g1200``    ``mma_top_g1200``
=============================  ====================  ====================
setup slack (SS)               +22.0 ps              +14.1 ps
hold slack                     +7.3 ps               +2.5 ps
static IR drop                 0.33%                 2.02%
lines and branches covered     100% and 100%         99.8% and 99.0%
mutants caught, all            96.7% (29 of 30)      90% (27 of 30)
mutants caught, control        100% (20 of 20)       95% (19 of 20)
own placed cells               24,533                24,027
cell area                      3,809.0 um²           4,587.3 um²
utilization                    62.6%                 --
DRC violations                 0                     0
=============================  ====================  ====================

The project checks at the grade (``make g1200-checks``) all passed: flat
timing across the hierarchy at +13.8 ps of setup and +1.9 ps of hold, its
worst path through the ``ctl_enable`` pins at +107.6 ps; the clock tree
with 78.2 ps of slew at worst (83.3 ps), 46.8 ps at the registers (60 ps),
every register within 30.4 ps of the mean (41.67 ps) and the strip's mean
3.5 ps from the tiles'; the gated share (96.8%), the SLVT share (tile 3.7%,
unit 4.9%), scan shift through the 5 tile chains of 53 to 1,333 flops and
the 25 top chains of 96 to 5,332, the four-state reset check, the retry on
both routed netlists (9,697 cycles) and the power ratios (idle 5.6%,
partial load 31.7% of a full load of 352.3 mW at TT,
``doc/power_g1200.rst``).

The grade's targets are compared with the measured results of run R3 in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Specification
     - Measured, release 1.2
   * - Sign-off of both levels
     - SIGNOFF PASS
     - PASS at ``mma_tile_g1200`` (27 checks) and ``mma_top_g1200``
       (30 checks)
   * - Sign-off timing
     - every mode and corner at 0.8333 ns
     - tile setup +22.0 ps, hold +7.3 ps, top setup +14.1 ps, hold +2.5 ps
   * - Flat timing across the hierarchy
     - no negative slack
     - setup +13.8 ps, hold +1.9 ps, the ``ctl_enable`` pins' paths
       +107.6 ps
   * - Clock tree
     - slew 83.3 ps (60 ps at registers), registers within 41.67 ps of the
       mean
     - 78.2 ps, 46.8 ps at registers, spread 30.4 ps, strip and tile means
       3.5 ps apart
   * - Static IR drop
     - 0.5% tile, 2.5% top
     - 0.33%, 2.02% (2.35% in all)
   * - Idle and partial-load power
     - 15%, 35% of full load
     - 5.6%, 31.7% (full load 352.3 mW at TT)
   * - Gated flops, SLVT cells
     - at least 90%, at most 28%
     - 96.8%, tile 3.7%, unit 4.9%
   * - Mutants caught
     - 85% of 30, 70% of 20 control
     - tile 96.7% and 100%, top 90% and 95%
   * - Line and branch coverage
     - at least 90%
     - tile 100% and 100%, top 99.8% and 99.0%
   * - Throughput
     - 256 MACs a cycle
     - 256 at ``+period_ns=0.8333``
   * - Retry on the routed netlists
     - passes
     - 9,697 cycles
   * - Outlines
     - tile square at 62%, top 4 x 4 grid
     - tile 80.5 um (62.6%), top 362.394 um x 386.910 um

The static IR drop of the top, 2.02% (14.1 mV), stays under the top's
share of 2.5%, and with the tile's 0.33% the unit drops 2.35% in all. An
earlier figure of 0.56% for the grade's top came from a development run
whose power lacked the tiles' (run GW2).

``make handoff`` wrote the 1.2 views into ``build/handoff-1.2`` from the
grade's databases of run R3. The abstract check passed with 575 signal pins,
and the top's Liberty models were within 1.43 ps of flat timing at the
ports.

Known weaknesses of release 1.2:

* Tile mutant 15 (``u_gate_t0.test_enable`` stuck at 0) survives in logic
  that only the grade has. The tile's gate override reaches its T0 gate
  through that test input, and a T0 gate that opens while the tile is masked
  loads operand bytes that the cells' own gates then hold, so no port shows
  the fault. The locked bench cannot take a test; the item stands in
  ``signoff/pending`` and the tile passes the bar with 29 of 30. The top's
  survivors are those of release 1.1 (``runs/eco1.rst``, section 7).
* ``make g1200-proof`` left ``scan_en`` high out at the release's commit
  0e3bcbc, and covers it in all four of its checks since the later commit
  3ab7931. It does not cover the first ``clk`` edge after
  power-up, where the T0 operand registers can load in one design and hold
  in the other. The bytes that differ reach only registers that the initial
  clear overwrites, but no check proves this yet.
* The top's setup margin is 14.1 ps at sign-off and flat timing's 13.8 ps,
  both on ``rd_ready`` into the skid buffer's clock gates; hold is 2.5 ps
  at the top and 1.9 ps flat.
* The DRC deck ran on sampled windows, as for releases 1.0 and 1.1.

7 Release 1.3
=============

Release 1.3 is revision B0 (Tournus-MMA specification, section 17): the
function of release 1.2, laid out again with spare-cell clusters at both
levels, a top ``clk`` trunk and H-tree built by script, and a strip
lowered from 24 um to 20.25 um, which gives a top of 362.394 um x
383.130 um. It is not signed off, because one project check misses. It is
withdrawn from integration, because it carries the five faults of section 9
(see the table at the head of these notes). Its
settings are in ``flow/b0/`` and its build folders in ``build/b0/``, its
sign-off configurations are ``signoff/mma_tile_b0.toml`` and
``signoff/mma_top_b0.toml``, and its runs are recorded in ``runs/b0.rst``.

.. figure:: images/mma_top_b0_release13.png

   The routed top of release 1.3 (run N22).

Release run R5 (``runs/release_r5.rst``) was one ``make signoff`` from a
clean checkout of commit d138b39 with an empty build folder and the
specification's limits beside it, followed by ``make handoff``. All eight
sign-off runs gave SIGNOFF PASS with their records matched: releases 1.0,
1.1 and 1.2 as in run R3, and B0's tile (28 checks) and top (30 checks).
All eight final DEFs were byte-identical to those of the earlier runs
(``runs/release_r5.rst``, section 1). B0's tile has setup +19.5 ps and hold
+6.3 ps, IR drop 0.42%, mutants 29 of 30 and 20 of 20, coverage 100% of
lines and branches, and 3,839.4 um2 of cells in its 80.5 um outline (63.1%
with the taps). B0's top has setup +4.8 ps and hold +1.9 ps, IR drop 2.03%
(2.45% with the tile's), mutants 90% and 95%, coverage 99.8% and 99.0%, DRC
clean on the sampled windows, and 4,885.8 um2 of cells in 138,844.01 um2.
The B0 top's record row was written by run NW8, a whole run of its own
configuration with ``--record`` on the same layout (``runs/b0.rst`` section
9). ``make handoff`` built the 1.3 views in ``build/handoff-1.3`` (abstract
of 575 signal pins, timing models within 1.56 ps of the flat run).

The project's checks on B0 (``make b0-checks`` in run R5) passed, but for
flat timing (-9.8 ps at SS): the clock tree with no clock edits (worst slew
71.4 ps, spread 32.7 ps), scan shift through all 25 chains with the spare
flops, the four-state reset check, the gated share (96.1%), the SLVT shares
(4.4% and 5.5%), the retry on the routed netlists (9,697 cycles), the power
ratios (idle 6.1%, partial 32.3%, ``doc/power_b0.rst``), the spare check at
both levels and the floorplan check of the lower strip. The checks of
releases 1.0, 1.1 and 1.2 all passed in the same run.

The targets of revision B0 are compared with the measured results of run R5
at commit d138b39 in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Target
     - Specification
     - Measured, revision B0
   * - Sign-off of both levels
     - SIGNOFF PASS
     - tile PASS (28 checks), top PASS (30 checks), records matched
   * - Sign-off timing
     - every mode and corner at 0.8333 ns
     - tile setup +19.5 ps, hold +6.3 ps, top setup +4.8 ps, hold +1.9 ps
   * - Flat timing across the hierarchy
     - no negative slack
     - setup -9.8 ps on the ``err_tag`` outputs and the skid gates'
       enables, hold +2.7 ps (open)
   * - Clock tree, no clock edits
     - slew 83.3 ps (60 ps at registers), registers within 41.67 ps of the
       mean
     - 71.4 ps, 39.6 ps at registers, spread 32.7 ps, strip and tile means
       8.4 ps apart
   * - Spare cells
     - clusters in every cell region and along the strip, inputs tied,
       scan spares in their chains
     - tile 18 clusters of 310 cells, registers within 19.0 um, strip 12
       clusters of 208 cells, registers within 23.0 um
   * - Strip height
     - derived from 1.2's wiring, cells and bumps
     - 20.25 um, bound by the bump row (``flow/b0/strip_height.rpt``)
   * - Outlines
     - tile 6,480.25 um², top at most 140,213.87 um²
     - tile 80.5 um square (63.1%), top 362.394 um x 383.130 um
       (138,844.01 um²)
   * - Static IR drop
     - 0.5% tile, 2.5% top
     - tile 0.42%, top 2.03% (2.45% in all)
   * - Idle and partial-load power
     - 15%, 35% of full load
     - 6.1%, 32.3% of 355.0 mW (the report ``doc/power_b0.rst`` is from
       run N15)
   * - Gated flops, SLVT cells
     - at least 90%, at most 28%
     - 96.1%, tile 4.4%, unit 5.5%
   * - Mutants, coverage
     - 85% of 30, 70% of 20 control, 90% of lines and branches
     - tile 96.7% and 100%, 100% and 100%, top 90% and 95%, 99.8% and
       99.0%
   * - Retry on the routed netlists
     - passes
     - 9,697 cycles

The spares for ECO 2 are listed in ``flow/b0/eco2_spares.rpt``. Every cell
that ECO 2 needs has a free spare within 20 um of the ring control register
or the E2 residue error flop.

Known weaknesses and open items of release 1.3:

* Flat timing misses by 9.8 ps on the ``err_tag`` outputs, 11 readout
  outputs and the enables of three skid gates from ``rd_ready``
  (``signoff/pending``). Flat timing counts the port budgets from a tile
  register, which shares only the clock pin and the first trunk buffer
  with the strip, so these paths get 19 ps less pessimism removal than at
  the top alone. Output budgets 30 ps tighter in the repairs closed every
  output (runs N23 to N25), but the skid gates' enables stayed 2.9 to
  8.6 ps short, and the routed clock tree then failed its spread or slew
  limit in each run, since the routed clock nets move with the repairs'
  changes by up to 20 ps at the registers below the skid gates
  (``runs/b0.rst`` section 8). Holding every clock net to M5 to M7 in
  the router kept the spread in its limit but broke the slew limit below
  the replay buffer's gates and cost the readout paths setup (runs N26 and
  N27, made after run R5 from a scratch copy of the scripts). The next
  step named there is a wiring plan for the trees below the strip's gates,
  routed ahead of the signal nets.
* The top's setup margin is 4.8 ps at sign-off, on the skid gates' enables
  from ``rd_ready``, and sign-off read those paths up to 12 ps worse than
  the flow's timer in run NW3.
* The registers below the skid gates are the latest of the die, 32.7 ps
  after its mean against a limit of 41.7 ps, and varied by up to 20 ps
  between routed runs with the same tree at placement.
* The strip's M4 is 90% used at its busiest column by the derivation's
  count, so a later change to the strip's wiring has little room there.
* No trial route of ECO 2's nets was made.
* Tile mutant 15 survives as in release 1.2.

8 Release 1.3.1
===============

Release 1.3.1 is revision B0 with its top placed again: the readout's port
stage, the error collector's port registers and the retry sequencer's
``retry_active`` stand in a region of 52.542 um x 20.250 um at the strip's
west end, next to the ``err_*`` and ``rd_*`` pins (Tournus-MMA
specification, section 17.6). The RTL, pins, outline, tile, constraints,
modes and budgets are those of release 1.3, and the tile is unchanged. It
is withdrawn from integration, because it carries the five faults of
section 9 (see the table at the head of these notes). Its
runs are recorded in ``runs/b0_131.rst``. It is signed off: release run
R6 (``runs/release_r6.rst``), one ``make signoff`` from a clean checkout of
commit 401b554 with an empty build folder and the specification's limits
beside it, gave SIGNOFF PASS at all eight configurations of releases 1.0
to 1.3.1 with their records matched, every project check passed, and
``make handoff`` built the 1.3.1 views in ``build/handoff-1.3.1``
(abstract of 575 signal pins, timing models within 1.45 ps of the flat
run). All eight final DEFs were byte-identical to the development runs',
the B0 top's to run N32's.

.. figure:: images/mma_top_b0_release131.png

   The routed top of release 1.3.1 (run N32).

.. figure:: images/mma_top_b0_release131_strip_units.png

   The strip of release 1.3.1 by unit, the west port stage's region framed.

Run NW9 had signed off the top of run N32 with ``signoff/mma_top_b0.toml``
and ``--record`` before the release run: SIGNOFF PASS with 29 checks, setup +11.7 ps, hold +2.0 ps,
IR drop 2.02%, mutants 90% and 95%, coverage 99.8% and 99.0%, 298.3 mW and
4,769.4 um² of cells. The tile is release 1.3's, signed off with 28 checks
in run R5. The project's checks on B0 passed in run R6 as on run N32 (``make b0-checks``):
flat timing (+0.5 ps setup, +2.6 ps hold), the clock tree with no clock
edits, scan shift through all 25 chains, the reset check, the gated and
SLVT shares, the retry on the routed netlists, the power ratios, the spare
check at both levels, the floorplan check and the region check.

The targets of release 1.3.1 are compared with the measured results of
run R6 at commit 401b554 in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Target
     - Specification
     - Measured, release 1.3.1
   * - Sign-off of both levels
     - SIGNOFF PASS
     - tile PASS (28 checks), top PASS (30 checks), records matched
   * - Sign-off timing
     - every mode and corner at 0.8333 ns
     - tile setup +19.5 ps, hold +6.3 ps, top setup +11.7 ps, hold
       +2.0 ps
   * - Flat timing across the hierarchy
     - no negative slack
     - setup +0.5 ps on ``rd_ready`` into the skid buffer's fill counter,
       hold +2.6 ps
   * - Clock tree, no clock edits
     - slew 83.3 ps (60 ps at registers), registers within 41.67 ps of the
       mean
     - 76.5 ps, 39.6 ps at registers, spread 34.1 ps, strip and tile means
       16.4 ps apart
   * - West port stage
     - at the strip's west end over its full height, at most 60% used
     - 52.542 um x 20.250 um (973 sites), 944 registers and 8 clock gates
       inside, 51.2% used
   * - Spare cells
     - clusters in every cell region and along the strip, inputs tied,
       scan spares in their chains
     - tile 18 clusters of 310 cells, registers within 19.0 um, strip 12
       clusters of 208 cells, registers within 24.1 um
   * - Outlines
     - tile 6,480.25 um², top at most 138,844.02 um²
     - tile 80.5 um square (63.1%), top 362.394 um x 383.130 um
       (138,844.01 um²)
   * - Static IR drop
     - 0.5% tile, 2.5% top
     - tile 0.42%, top 2.02% (2.44% in all)
   * - Idle and partial-load power
     - 15%, 35% of full load
     - 6.1%, 32.3% of 354.2 mW (``doc/power_b0.rst``, run N32)
   * - Gated flops, SLVT cells
     - at least 90%, at most 28%
     - 96.1%, tile 4.4%, unit 5.5%
   * - Mutants, coverage
     - 85% of 30, 70% of 20 control, 90% of lines and branches
     - tile 96.7% and 100%, 100% and 100%, top 90% and 95%, 99.8% and 99.0%
   * - Retry on the routed netlists
     - passes
     - 9,697 cycles

Known weaknesses and open items of release 1.3.1:

* Flat timing meets by 0.5 ps at SS, on ``rd_ready`` into the skid
  buffer's fill counter, which the top alone meets by 20.5 ps. Flat timing
  counts that input's budget from a tile register, as in release 1.3.
* The setup repair on extracted wires aims 15 ps over zero, because
  sign-off read the south tiles' runs to the capture registers 10.7 ps
  slower than the flow's extraction (run N30). The cause of that
  difference was not traced.
* The error collector, the drain control, the retry sequencer and the ring
  segment follow the stage to the west end, so the drain's paths from the
  correction registers of tile column 3 cross the strip twice. They meet
  by 21.4 ps (issue stage), 22.9 ps (replay entry gates) and 36.3 ps (tile
  enables) on the final layout, after the placement's net weights and the
  repairs were changed for them.
* The ring clock's root, which the tree builder put at the strip's foot,
  is fed from its tap by four repeaters in the middle channel.
* A register of the strip stands 24.1 um from its nearest spare cluster,
  against a bar of 25 um.
* The strip's M4 keeps 510 bins of 1 um over 90% of its tracks at the west
  end (681 in release 1.3).
* No trial route of ECO 2's nets was made, and tile mutant 15 survives as
  in release 1.2.
* Like releases 1.0 to 1.3, release 1.3.1 carries five faults at the ports
  and leaves ``scan_en`` untimed in every mode. Release 1.3.2 mends them
  (section 9).

9 Release 1.3.2
===============

Release 1.3.2 is revision B0 with five mends of the RTL at the ports and
``scan_en`` timed in the shift mode (Tournus-MMA specification, section
17.7). Its pins, outline, clocks and port budgets are those of release
1.3.1. It is the one release offered for integration, for cores at
1.0667 GHz and at 1.2 GHz (see the table at the head of these notes). Both
levels were laid out again from the mended sources, and the runs are
recorded in ``runs/b0_132.rst``.

Releases 1.0 to 1.3.1 carry five faults at the ports, in which they depart
from the Tournus-MMA interface, and they hold ``scan_en`` at a constant in
both modes, so their switch between the last shift and the capture has no
figure. What they show at the ports is given in the following table.
Release 1.3.2 behaves as the interface states. The last case can lose data,
as the head of these notes explains.

==============================================  ==========================================================
Case                                            Releases 1.0 to 1.3.1
==============================================  ==========================================================
``rst_n`` falls while ``err_retry`` or          the flag stays 1 through the first ``clk`` edge in reset
``err_fatal`` is 1                              and falls at the second
one residue error, with younger MACs on the     the tile's residue count rises by up to 4
same cell before the abort
checkpoint event with a MAC accepted at E-1     ``err_tag`` is 0, not the MAC's tag
and nothing older in flight
top parity arm reaching ``clk`` before the      the injection fires on the next MAC with the tag
initial clear has committed
ring update or ring reset while a top parity    the MAC compared against the ring's current tag and
injection is pending                            replay bit takes the injection
==============================================  ==========================================================

The mends and the test that each got are given in the following table.
Each test fails on release 1.3.1's RTL and passes on release 1.3.2's
(``make b0-mend-tests``, also the first step of CI's top run).

===============================================  =====================  ==========================================
Mend                                             Test                   Run of the testbench
===============================================  =====================  ==========================================
``err_retry`` and ``err_fatal`` fall with        ``reset_levels``       ``reset,reset_levels``
``rst_n``
one residue error counts once in the tile        ``residue_count``      ``masks,clear_hold,residue_count``
checkpoint event tag of an operation in I0       ``checkpoint_tag``     ``checkpoint,checkpoint_tag``
no top parity injection before the initial       ``parity_arm_init``    ``init,clear_resets,parity_arm_init``
clear has committed
top parity tag and replay flag copied at the     ``parity_pending``     ``parity,clear_edges,parity_pending``
arm's firing edge
===============================================  =====================  ==========================================

Release run R8 (``runs/release_r8.rst``), one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 6e7feb0 with an
empty build folder and the specification's limits beside it, gave SIGNOFF
PASS at both levels of release 1.3.2 (tile 27 checks, top 29 checks) and
wrote their rows of ``runs/signoff.csv``, and every project check on B0
(``make b0-checks``) passed, so ``make signoff`` ended with exit status 0.
Release 1.3.2 is signed off. ``make handoff`` built its views in
``build/handoff-1.3.2``. The earlier release run R7, at commit c368fc3,
missed the tile's spare reach and the strip's clock tree. The layout of R8
adds spare clusters until every point of the tile's core is within reach,
puts repeaters on the strip tap tree's wires over 60 um, and reads the SDC
again in each stage once the wires are priced, so that the port budgets
count from a register near the mean arrival of the wired tree
(``runs/b0_132.rst``, section 4).

.. figure:: images/mma_top_b0.png

   The routed top of release 1.3.2 (release run R8).

.. figure:: images/mma_top_b0_strip_units.png

   The strip of release 1.3.2 by unit, the west port stage's region framed.

The targets of release 1.3.2 are compared with the measured results of run
R8 at commit 6e7feb0 in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Target
     - Specification
     - Measured, release 1.3.2
   * - Sign-off of both levels
     - SIGNOFF PASS
     - tile PASS (27 checks), top PASS (29 checks), records written
   * - Sign-off timing
     - every mode and corner at 0.8333 ns, ``scan_en`` timed in the shift
       mode
     - tile setup +29.2 ps, hold +10.0 ps, top setup +42.5 ps, hold
       +1.1 ps
   * - Flat timing across the hierarchy
     - no negative slack
     - setup +21.1 ps, hold +1.7 ps
   * - Clock tree, no clock edits
     - slew 83.3 ps (60 ps at registers), registers within 41.67 ps of the
       mean
     - slew 72.8 ps, 42.8 ps at registers, spread 40.4 ps, strip and tile
       means 19.8 ps apart
   * - West port stage
     - at the strip's west end over its full height, at most 60% used
     - 52.542 um x 20.250 um, every register and gate of the stage inside,
       50.6% used
   * - Spare cells
     - clusters in every cell region and along the strip, inputs tied,
       scan spares in their chains, registers within 20 um (tile) and 25 um
       (strip)
     - tile 25 clusters of 429 cells, within 15.8 um; strip 12 clusters of
       208 cells, within 21.9 um
   * - Outlines
     - tile 6,480.25 um², top at most 138,844.02 um²
     - tile 80.5 um square with 3,888.4 um² of cells, top 362.394 um x
       383.130 um (138,844.01 um²)
   * - Static IR drop
     - 0.5% tile, 2.5% top
     - tile 0.35%, top 2.03% (2.38% in all)
   * - Idle and partial-load power
     - 15%, 35% of full load
     - 7.3%, 33.2% of 354.32 mW (``doc/power_b0.rst``)
   * - Gated flops, SLVT cells
     - at least 90%, at most 28%
     - 95.9%, tile 4.8%, unit 5.8%
   * - Mutants, coverage
     - 85% of 30, 70% of 20 control, 90% of lines and branches
     - tile 96.7% and 100%, 100% and 100%, top 90% and 95%, 99.8% and 99.0%
   * - Retry on the routed netlists
     - passes
     - 9,697 cycles

Known weaknesses and open items of release 1.3.2:

* The margins are small: top hold +1.1 ps at sign-off, flat hold +1.7 ps,
  and the clock spread 1.3 ps inside its limit at SS.
* The balance of the replay buffer's entry gates moved no gate in runs N45
  and R8, so it has not been seen to act on a routed top.
* The top's repair on extracted wires undoes most of its rounds in some
  layouts, each undone round having lost 150 to 300 ps of setup while
  mending slew at the tiles' operand inputs. The cause was not traced.
* After the initial clear the tile's residue count steps once until the
  next abort. Every counted error is followed by an abort or by a fatal
  error today, but ECO 2's plan (design review RB-4) counts every failing
  operation of a tile whose errors go unreported, with no abort, and must
  take this rule into account.
* Tile mutant 15 survives as in release 1.2, and no trial route of ECO 2's
  nets was made.
* No sign-off at 1.0667 GHz was run. The service of 1.0667 GHz cores rests
  on the reason that the integration notes give at their head.
