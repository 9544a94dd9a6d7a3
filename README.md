# Tournus-MMA

Tournus-MMA is the residue-checked INT8 outer-product unit of a server core.
Each cycle it takes one matrix operation with a row and a column vector of
sixteen signed bytes and adds their outer product into a 16 x 16 array of
32-bit accumulators, 256 MACs a cycle. Every accumulate is checked by a
modulo-3 residue, every operand byte by parity, and every committed value is
kept in a SEC-DED checkpoint, so that an error is repaired by a restore and a
replay. Results drain over a 128-bit readout with ECC in 64 beats. The unit is
built in ASAP7 at 1.0667 GHz (0.9375 ns, SS, 0.63 V, 100 C) as 16 copies of
one hardened tile (`mma_tile`) under a top level (`mma_top`) with a control
strip along its north edge.

![Routed top](doc/images/mma_top.png)

The picture shows the routed top, 362.394 um x 386.910 um, with the 16 tiles
under the control strip (run P3, whose layout release run R1 rebuilt unchanged; `runs/index.rst`).
`doc/images/mma_tile.png` shows the routed tile, and
`doc/images/mma_tile_units.png` and `doc/images/mma_top_strip_units.png` show
the placement of the tile and of the strip with cells coloured by unit.

## Targets and results

Release 1.0 is **signed off**. One `make signoff` from a clean checkout of
commit e0e4421 with an empty build folder (release run R1) gave SIGNOFF PASS
at `mma_tile` and at `mma_top`, and every project check passed; `make
handoff` then built the hand-off views from the same build
(`doc/release.rst`).

The targets of the specification are compared with the measured results in
the following table. Every figure comes from run R1, unless the row names
another run (`runs/index.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off of both levels | SIGNOFF PASS | PASS at `mma_tile` (27 checks) and `mma_top` (29 checks) | run R1 |
| Sign-off timing of the tile | every mode and corner | setup +36.4 ps, hold +5.6 ps | run R1 |
| Sign-off timing of the top | every mode and corner | setup +45.9 ps, hold +4.2 ps | run R1 |
| Flat timing across the hierarchy | no negative slack | setup +30.3 ps, hold +3.9 ps (func and shift, SS and FF, propagated clocks) | run R1, `make checks` |
| Clock tree across the hierarchy | slew 10% of the period, 60 ps at registers; every register within 5% of the period of the mean | clk slew 75.3 ps (register pins 42.3 ps), spread 28.0 ps, strip and tile means 7.9 ps apart, global skew 50.4 ps at SS and 34.6 ps at FF | run R1, `make checks` |
| Accumulate, carry-out and residue update | one cycle | one cycle (E0) | run R1 |
| Error output after the accumulate edge | at most 5 cycles | 4 cycles, asserted in every bench run | bench |
| Throughput | 256 MACs a cycle | 256 | bench, `FIGURE macs_per_cycle` |
| Residue error injected through the ring | retry, bit-exact | passes on the RTL, on each netlist and on both routed netlists together (8,703 cycles) | run R1, `check-top-retry_gate` |
| Port budgets | 375, 420, 470, 515 ps, ring 1.6 ns | met, port skew 10.3 ps | run R1 |
| Tile utilization | 62% | 62.0% routed (62.4% with taps) | run R1 |
| Tile outline | square | 80.5 x 80.5 um | run R1 |
| Channels | at most 10 um | 8.0 to 8.6 um | `make check-floorplan` |
| Strip utilization | at most 70% | 46.5% | run P3 |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | as specified | `make check-floorplan` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.38%, top 1.83%, 2.2% in all | run R1 |
| Idle power | at most 15% of full load | 6.5% (20.6 of 316.2 mW) | run R1, `doc/power.rst` |
| Partial-load power | at most 35% of full load | 32.3% (102.1 of 316.2 mW) | same |
| Flops behind clock gates | at least 90% | 96.9% (tile and unit) | run R1 |
| SLVT cells | at most 28% | tile 2.7%, unit 3.5% | run R1 |
| Placed cells | about 364,000 | 389,869 placed (16 x 22,996 + 21,933), 412,477 routed (16 x 24,254 + 24,413); sign-off counts 365,019 synthesized | run R1 |
| Top's own cells | hold buffers at most 2,000, routed at most 30,000 | 1,192 hold buffers, 24,413 routed | run R1 |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 100%, top 86.7% and 90% | run R1 |
| Line and branch coverage | at least 90% | tile 100% and 100%, top 99.7% and 98.9% | run R1 |
| DRC | no violation | none (36 of 81 tile windows, 289 of 1,443 top windows; a second draw each found none) | run R1, `runs/signoff_closure.rst` |

## Release 1.1 (ECO 1)

Release 1.1 is **signed off**. It adds the count clear through the ring
(`doc/plan.rst` section 7.5, `doc/interface.rst` section 5.4) as a
functional ECO on the routed 1.0 databases (`eco/eco1.patch`, `make eco1`,
sign-off configurations `signoff/mma_tile_eco1.toml` and
`signoff/mma_top_eco1.toml`). One `make signoff` from a clean checkout of
commit 9dd75df with an empty build folder (release run R2,
`runs/release_r2.rst`) rebuilt 1.0 and signed it off again, built ECO 1 and
gave SIGNOFF PASS at all four configurations, and every project check of
both releases passed; `make handoff` then built the 1.1 views
(`doc/release.rst` section 5). The figures below come from run R2.

| Target | Specification | Measured, release 1.1 |
|---|---|---|
| Sign-off of both levels | SIGNOFF PASS | PASS at `mma_tile_eco1` (29 checks) and `mma_top_eco1` (31 checks) |
| Sign-off timing | every mode and corner | tile setup +36.4 ps, hold +5.5 ps; top setup +35.3 ps, hold +4.2 ps |
| Flat timing across the hierarchy | no negative slack | setup +1.6 ps, hold +2.9 ps |
| ECO size (own goals) | tile 120/60/10, top 288/144/10 cells added/removed/moved | tile 60/43/0, top 255/96/4 |
| Frozen ports, pins, outline, placement, clock tree | unchanged but for the listed exceptions | 7 of 7 items at both levels |
| Static IR drop | 0.5% tile, 2.5% top | 0.38%, 1.84% |
| Idle and partial-load power | 15%, 35% of full load | 6.6%, 32.3% |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 100%, top 90% and 95% |
| Line and branch coverage | at least 90% | tile 100% and 100%, top 99.8% and 99.0% |

The flat setup margin after the ECO is small (+1.6 ps, on a path through
the copied parity cone into the top's parity count).

Commit a0fa17c adds count-clear tests of a tile segment and a phase-exact
ring-reset sweep to the patch's bench, with its RTL unchanged. On the
databases of run R2 both ECO configurations gave SIGNOFF PASS with it (runs
E4 and E5, `runs/eco1.rst` section 8). No clean `make signoff` ran at that
commit; release run R3 ran one at the later commit 0e3bcbc, which holds
these tests, and both ECO configurations passed again. The weaknesses still left in the count-clear tests are
listed in `runs/eco1.rst` section 7: one tile and one ring phase, no tile
ring-reset sweep, and twelve bench runs of 78 to 86 s against the bench's
40 s.

## Release 1.2 (speed grade 1200)

Release 1.2 is **signed off**. It is the 1.1 function at 1.2 GHz (0.8333 ns,
same SS corner), a new layout of both levels from the 1.1 sources with one
RTL change of its own (`eco/g1200.patch`: each tile's T0 gate enable decoded
in the strip and sent on a new tile pin `ctl_enable`, proven equal to the
1.1 RTL by `make g1200-proof`) and edits of the top's routed clock tree in
its ECO stage. The grade has its own constraints (`constraints/g1200/`),
settings over the released scripts (`flow/g1200/`), build folders
(`build/g1200/`) and sign-off configurations (`signoff/mma_tile_g1200.toml`,
`signoff/mma_top_g1200.toml`); the plan is `doc/plan.rst` section 16 and the
runs are in `runs/g1200.rst`. One `make signoff` from a clean checkout of
commit 0e3bcbc with an empty build folder (release run R3,
`runs/release_r3.rst`, 2 h 8 min on 15 cores) built and signed off releases
1.0, 1.1 and 1.2, gave SIGNOFF PASS at all six configurations, and every
project check of the three releases passed; `make handoff` then built the
1.2 views (`doc/release.rst` section 6). The figures below come from run R3.

![Routed top at speed grade 1200](doc/images/mma_top_g1200.png)

| Target | Specification | Measured, release 1.2 |
|---|---|---|
| Sign-off of both levels | SIGNOFF PASS | PASS at `mma_tile_g1200` (27 checks) and `mma_top_g1200` (30 checks) |
| Sign-off timing | every mode and corner at 0.8333 ns | tile setup +22.0 ps, hold +7.3 ps; top setup +14.1 ps, hold +2.5 ps |
| Flat timing across the hierarchy | no negative slack | setup +13.8 ps, hold +1.9 ps; the enable pins' paths +107.6 ps |
| Clock tree | slew 83.3 ps (60 ps at registers), registers within 41.67 ps of the mean | 78.2 ps; 46.8 ps at registers; spread 30.4 ps, strip and tile means 3.5 ps apart |
| Static IR drop | 0.5% tile, 2.5% top | 0.33%, 2.02% (2.35% in all) |
| Idle and partial-load power | 15%, 35% of full load | 5.6%, 31.7% (full load 352.3 mW at TT, `doc/power_g1200.rst`) |
| Gated flops, SLVT cells | at least 90%, at most 28% | 96.8%; tile 3.7%, unit 4.9% |
| Mutants caught | 85% of 30, 70% of 20 control | tile 96.7% and 100%, top 90% and 95% |
| Line and branch coverage | at least 90% | tile 100% and 100%, top 99.8% and 99.0% |
| Throughput | 256 MACs a cycle | 256 at `+period_ns=0.8333` |
| Retry on the routed netlists | passes | 9,697 cycles |
| Outlines | tile square at 62%, top 4 x 4 grid | tile 80.5 um (62.6%), top 362.394 um x 386.910 um |

Open: tile mutant 15 survives in grade-only logic that no port shows (the
tile's gate override into its T0 gate's test input); the locked bench
cannot take a test, so it stands in `signoff/pending` and the tile passes
the bar with 29 of 30. The margins that are left are small: setup 14.1 ps
at the top and 13.8 ps flat, both on `rd_ready` into the skid gates, hold
1.9 ps flat. The grade's proof leaves `scan_en` high and the first clock
edge after power-up out. Seventeen closure runs and their causes are in
`runs/g1200.rst`.

## Release 1.3 (revision B0)

Release 1.3 is **not signed off**, because one project check misses.
Revision B0 is a new layout of release 1.2's function with spare-cell
clusters at both levels, a top `clk` trunk and H-tree built by script, and
a strip lowered from 24 um to 20.25 um (`doc/plan.rst` section 17, settings
in `flow/b0/`, build folders `build/b0/`, sign-off configurations
`signoff/mma_tile_b0.toml` and `signoff/mma_top_b0.toml`, runs in
`runs/b0.rst`). Release run R5, one `make signoff` from a clean checkout of
commit d138b39 with an empty build folder, gave SIGNOFF PASS at all eight
configurations (releases 1.0, 1.1, 1.2 and 1.3, both levels each), each
with its record matched, and every project check passed but B0's flat
timing, which reads -9.8 ps at SS on the `err_tag` outputs and the skid
gates' enables from `rd_ready` (`runs/release_r5.rst`). Its budgets count
from a tile register, which shares only the first trunk buffer with the
strip; the top alone meets them. Three more runs (N23 to N25) closed the
outputs with tighter budgets in the repairs, but left the skid gates'
enables 2.9 to 8.6 ps short and each broke the clock tree's spread or slew
limit on the routed tree; two runs after run R5 held the clock nets to M5
to M7 and broke the slew limit (N26, N27). The miss stays in
`signoff/pending` (`runs/b0.rst` section 8). `make handoff` built the 1.3 views in
`build/handoff-1.3`. All six final DEFs of releases 1.0 to 1.3 were
byte-identical to the earlier runs'. The figures below come from run R5 at
commit d138b39.

![Routed top of revision B0](doc/images/mma_top_b0.png)

| Target | Specification | Measured, revision B0 |
|---|---|---|
| Sign-off of both levels | SIGNOFF PASS | tile PASS (28 checks), top PASS (30 checks), records matched (run R5) |
| Sign-off timing | every mode and corner at 0.8333 ns | tile setup +19.5 ps, hold +6.3 ps; top setup +4.8 ps, hold +1.9 ps |
| Flat timing across the hierarchy | no negative slack | setup -9.8 ps on `err_tag` outputs and the skid gates' enables, hold +2.7 ps (open) |
| Clock tree, no clock edits | slew 83.3 ps (60 ps at registers), registers within 41.67 ps of the mean | 71.4 ps; 39.6 ps at registers; spread 32.7 ps, strip and tile means 8.4 ps apart |
| Spare cells | clusters in every cell region and along the strip, inputs tied, scan spares in their chains | tile 18 clusters, 310 cells, registers within 19.0 um; strip 12 clusters, 208 cells, within 23.0 um |
| Strip height | derived from 1.2's wiring, cells and bumps | 20.25 um (bump row binds; `flow/b0/strip_height.rpt`) |
| Outlines | tile 6,480.25 um2; top at most 140,213.87 um2 | tile 80.5 um square (63.1%); top 362.394 um x 383.130 um (138,844.01 um2) |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.42%; top 2.03% (2.45% in all) |
| Idle and partial-load power | 15%, 35% of full load | 6.1%, 32.3% of 355.0 mW (run R5; the report `doc/power_b0.rst` is from run N15) |
| Gated flops, SLVT cells | at least 90%, at most 28% | 96.1%; tile 4.4%, unit 5.5% |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | tile 96.7% and 100%, 100% and 100%; top 90% and 95%, 99.8% and 99.0% |
| Retry on the routed netlists | passes | 9,697 cycles |

The spares for ECO 2 are listed in `flow/b0/eco2_spares.rpt`: every cell
that ECO 2 needs has a free spare within 20 um of the ring control register
or the E2 residue error flop.

## Status

RTL freeze is declared at commit 4477512 (with the package tables of
be704ac). The routed tile holds 3,797.9 um2 of cells, which at 62%
utilization gives a core of 78.3 um and a square tile of 80.5 um. The top's
outline follows at 362.394 um x 386.910 um.

Closed:

- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table (`doc/design_review.rst`), the integration notes
  (`doc/integration.rst`), the power report (`doc/power.rst`) and the
  release notes (`doc/release.rst`),
- the Murphi models of the commit, replay and resend rules (`make model`),
- the reference model and the self-checking bench, which passes on the RTL,
  on both netlists from random starts, and in the four-state simulator,
- both levels from RTL to routed layout and GDS, with scan chains, clock
  trees, the power grid to M9, an ECO stage on each routed database, timing
  views of the tile and the hand-off views of the unit (`make handoff`),
- the top's growth from 15,461 placed logic cells to 43,760 routed, cut to
  24,413 at its causes (`runs/top_closure.rst`),
- the project's own checks (`signoff/checks/`, `make checks`), each seen to
  fail on a bad input (`make checks-bad`).

Open for release 1.0: no check of the sign-off command or of the project,
and `signoff/pending` is empty. Top mutant 6, which survived run R1, is now
caught by the checkpoint run (run M2: 27 of 30 and 18 of 20). Known
weaknesses, each with its reason in `doc/release.rst`: the bench may not reference the
design's inside, so masked cells' held inputs are checked by their effect
and the repeated initial clear has no test; the scrub error in the drain's
settling window is covered by the Murphi model; DRC ran on sampled windows;
power has no glitches.

Open for releases 1.1, 1.2 and 1.3: see their sections above;
`signoff/pending` holds tile mutant 15 of the grade and B0's flat timing.
Release runs: R1 (1.0), R2 (1.0 and 1.1), R3 (1.0 to 1.2) and R5 (1.0 to
1.3, commit d138b39; `runs/release_r5.rst`).

The tools and the steps they run are listed in `tools/README.rst`. The
sign-off command `signoff` is a required tool; only its SIGNOFF PASS at both
levels counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `eco/` | ECO patches of the RTL and testbench, applied by make to a copy of the sources |
| `model/` | Murphi models of the commit and replay rules |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, shared flow scripts, hand-off views, floorplan check |
| `tools/` | the tool layer: make include, synthesis script, hooks, equivalence job, versions |
| `signoff/` | sign-off configurations, locked limits, own checks, open items |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes, power report, release notes |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's checks must reject |

## Building

Required tools: the `signoff` command (the project's sign-off), the tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Rumur (for
`make model`) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command (21 minutes from a clean checkout on 15 cores with another run beside it, commit d8240e9; ends with a line 'N passed, N failed'): lock, design, bench, mutants and coverage of both levels, beside the tile through global placement with its stage checks and equivalence, early sign-off of both levels, the floorplan check and its bad-input test |
| `make model` | the Murphi models (outside CI) |
| `make tile-route`, `make tile-eco`, `make tile-gds`, `make tile-views` | the tile to routing, through its ECO stage, to GDS, and its LEF and Liberty views |
| `make top-place`, `make top-route`, `make top-eco`, `make top-gds` | the top through placement, routing, its ECO stage and GDS |
| `make signoff-g1200` | speed grade 1200 alone: its sources, both levels to GDS, sign-off of both levels and the project checks at the grade (`make g1200-checks`); `make g1200-proof` and `make g1200-proof-bad` run the RTL proof and its bad case, and any level or check target runs at the grade as `make g1200-TARGET` |
| `make signoff-b0` | revision B0 alone: both levels to GDS, sign-off of both levels and the project checks on B0 with the spare-cell and floorplan checks (`make b0-checks`); `make b0-strip-height`, `make b0-eco2-spares`, `make b0-gate-trees` and `make b0-doc-images` give its strip height, spares for ECO 2, gate trees and pictures, and any level or check target runs on B0 as `make b0-TARGET` |
| `make signoff` | release 1.0: both levels to GDS with their ECO stages and the sign-off command at both levels; then ECO 1 on those databases and its sign-off at both levels; beside these, the speed grade 1200 chain (`signoff-g1200-levels`) and the B0 chain (`signoff-b0-levels`); then the project's own checks on all four (`make checks`, `make eco1-checks`, `make g1200-checks`, `make b0-checks`). Release run R3 took 2 hours 8 minutes for the first three releases on 15 cores |
| `make checks`, `make checks-bad` | the project's own checks, and each of them on its bad input |
| `make eco1` | ECO 1: the patched sources in `build/eco1/src`, synthesis, the ECO stage of the tile, its views and abstract check, then the top's ECO stage and both GDS |
| `make handoff` | the hand-off views of release 1.0 in `build/handoff/`, of release 1.1 in `build/handoff-1.1/` and of release 1.2 in `build/handoff-1.2/` and of revision B0 in `build/handoff-1.3/` from the routed levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode, the tile's views), with a check of the abstract's pins and the top's Liberty models compared with flat timing at the ports (`compare.rpt`), in about half a minute; `make handoff-bad` shows both checks failing on broken copies |
| `make power-report` | `doc/power.rst` from the workload power runs of `make checks` |
| `make doc-images`, `make doc-placement` | the layout pictures and the placement pictures by unit |
