# Tournus-MMA

Tournus-MMA is the residue-checked INT8 outer-product unit of a server core.
Each cycle it takes one matrix operation with a row and a column vector of
sixteen signed bytes and adds their outer product into a 16 x 16 array of
32-bit accumulators, 256 MACs a cycle. Every accumulate is checked by a
modulo-3 residue, every operand byte by parity, and every committed value is
kept in a SEC-DED checkpoint, so that an error is repaired by a restore and a
replay. Results drain over a 128-bit readout with ECC in 64 beats. The unit is
built in ASAP7 as 16 copies of one hardened tile (`mma_tile`) under a top
level (`mma_top`) with a control strip along its north edge. Release 1.3.2,
the one release offered, is signed off at 1.2 GHz (0.8333 ns, SS, 0.63 V,
100 C), and it serves cores at 1.0667 GHz as well as cores at 1.2 GHz, for
the reason given at the head of `doc/integration.rst`.

![Routed top of release 1.3.2](doc/images/mma_top_b0.png)

The picture shows the routed top of release 1.3.2 (release run R8),
362.394 um x 383.130 um, with the 16 tiles under the control strip.

## Release 1.3.2

Release 1.3.2 is revision B0 (speed grade 1200, 0.8333 ns) with five
mends of the RTL at the ports and `scan_en` timed in the shift mode
(`doc/plan.rst` section 17.7, `doc/release.rst` section 9, runs in
`runs/b0_132.rst`). Releases 1.0 to 1.3.1 carry the five faults and leave
`scan_en` untimed, so they are withdrawn from integration. Each mend has a
test that fails on release 1.3.1's RTL and passes on release 1.3.2's (`make
b0-mend-tests`).

Release 1.3.2 is **signed off**: one `make signoff` from a clean checkout
of commit 6e7feb0 with an empty build folder (release run R8,
`runs/release_r8.rst`) gave SIGNOFF PASS at both levels, wrote their
records, and passed every project check, with exit status 0. `make
handoff` built the 1.3.2 views in `build/handoff-1.3.2`. The targets of the
specification are compared with the measured results in the following
table.

| Target | Specification | Measured |
|---|---|---|
| Sign-off of both levels | SIGNOFF PASS | tile PASS (27 checks), top PASS (29 checks) |
| Sign-off timing | every mode and corner at 0.8333 ns, `scan_en` timed in the shift mode | tile setup +29.2 ps, hold +10.0 ps; top setup +42.5 ps, hold +1.1 ps |
| Flat timing across the hierarchy | no negative slack | setup +21.1 ps, hold +1.7 ps |
| Clock tree, no clock edits | slew 83.3 ps (60 ps at registers), registers within 41.67 ps of the mean | slew 72.8 ps, spread 40.4 ps; 42.8 ps at registers, strip and tile means 19.8 ps apart |
| West port stage | at the strip's west end over its height, at most 60% | 52.542 um x 20.250 um, every register and gate of the stage inside, 50.6% used |
| Spare cells | clusters in every cell region and along the strip, inputs tied, scan spares in their chains, registers within 20 um (tile) and 25 um (strip) | tile 25 clusters, within 15.8 um; strip 12 clusters, within 21.9 um |
| Outlines | tile 6,480.25 um2; top at most 138,844.02 um2 | tile 80.5 um square, 3,888.4 um2 of cells; top 138,844.01 um2 |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.35%; top 2.03% (2.38% in all) |
| Idle and partial-load power | 15%, 35% of full load | 7.3%, 33.2% of 354.3 mW (`doc/power_b0.rst`) |
| Gated flops, SLVT cells | at least 90%, at most 28% | 95.9%; tile 4.8%, unit 5.8% |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | tile 96.7% and 100%, 100% and 100%; top 90% and 95%, 99.8% and 99.0% |
| Retry on the routed netlists | passes | 9,697 cycles |

Figures from release run R8 at commit 6e7feb0. Later commits change no
input of the layout.

## Open items

- Small margins: top hold +1.1 ps at sign-off, flat hold +1.7 ps, and the
  clock spread 1.3 ps inside its limit.
- The top's repair on extracted wires undoes most of its rounds in some
  layouts; the cause was not traced.
- After the initial clear the tile's residue count steps once until the
  next abort; ECO 2's plan (design review RB-4), which counts every failing
  operation of a tile whose errors go unreported, must take this into
  account.
- Tile mutant 15 of the grade survives (`signoff/pending`); ECO 2 (release
  1.4) is the next job, and no trial route of its nets was made.
- No sign-off of release 1.3.2 at 1.0667 GHz was run; its service of
  1.0667 GHz cores rests on the reason given in `doc/integration.rst`.

The open items of earlier releases are in `doc/release.rst`.

## Releases

Release 1.3.2 is the one release offered for integration, for cores at
1.0667 GHz and at 1.2 GHz. Releases 1.0 to 1.3.1 are withdrawn from
integration, because they carry the five faults at the ports that release
1.3.2 mends. The releases are listed in the following table. The full table
of targets and results of each release is in the Tournus-MMA release notes
(`doc/release.rst`), in the section that the last column gives. `make
signoff` builds release 1.3.2. Releases 1.0 to 1.2 and 1.3.1 were last
signed off by release run R6, at commit 401b554, where `make signoff`
rebuilds them.

| Release | Content | State | Release run | Commit | Release notes |
|---|---|---|---|---|---|
| 1.0 | the unit at 1.0667 GHz | signed off in R1; withdrawn from integration (five faults, release notes section 9) | R1 | e0e4421 | sections 1 to 4 |
| 1.1 | ECO 1, the count clear through the ring | signed off in R2; withdrawn from integration (five faults, release notes section 9) | R2 | 9dd75df | section 5 |
| 1.2 | speed grade 1200, the function of 1.1 at 1.2 GHz | signed off in R3; withdrawn from integration (five faults, release notes section 9) | R3 | 0e3bcbc | section 6 |
| 1.3 | revision B0 | not signed off in R5, flat timing -9.8 ps; withdrawn from integration (five faults, release notes section 9) | R5 | d138b39 | section 7 |
| 1.3.1 | revision B0 with the west port stage | signed off in R6; withdrawn from integration (five faults, release notes section 9) | R6 | 401b554 | section 8 |
| 1.3.2 | B0 with five mends at the ports and `scan_en` timed | signed off in R8; offered for cores at 1.0667 GHz and 1.2 GHz | R8 | 6e7feb0 | section 9 |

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

The tools and the steps that they run are listed in `tools/README.rst`. The
sign-off command `signoff` is a required tool, and only its SIGNOFF PASS at
both levels counts as signed off. OpenROAD, KLayout, Verilator, Rumur (for
`make model`) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` are needed as well. `build/` may be a link to a folder outside
the checkout. The make commands are given in the following table.

| Command | What it does |
|---|---|
| `make ci` | the test command: the tests of release 1.3.2's mends against release 1.3.1's RTL, then lock, design, bench, mutants and coverage of both levels, beside the tile through global placement with its stage checks and equivalence, early sign-off of both levels and the floorplan checks with their bad inputs, all on release 1.3.2; it ends with a line 'N passed, N failed' (18 minutes from a clean checkout on 15 cores) |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | release 1.3.2 to GDS at both levels, its sign-off at both levels (`SIGNOFF_FLAGS=--record` renews their rows of `runs/signoff.csv`), then the project's own checks on it (`make b0-checks`) |
| `make handoff` | the hand-off views of release 1.3.2 in `build/handoff-1.3.2/` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode, the tile's views), with a check of the abstract's pins and of the top's Liberty models against flat timing at the ports (`compare.rpt`) |
| `make handoff-bad` | both hand-off checks on broken copies, where they must fail |
| `make b0-layout` | both levels of release 1.3.2 to GDS, with the tile's views |
| `make b0-TARGET` | any level or check target of release 1.3.2, such as `b0-tile-route`, `b0-top-eco`, `b0-checks` or `b0-checks-bad` |
| `make b0-mend-tests` | each test of release 1.3.2's mends alone on release 1.3.1's RTL, where it must fail, and on release 1.3.2's, where it must pass |
| `make b0-power-report` | `doc/power_b0.rst` from the workload power runs of `make b0-checks` |
| `make b0-strip-height`, `make b0-eco2-spares`, `make b0-gate-trees`, `make b0-doc-images` | the strip height, the spares for ECO 2, the gate trees and the pictures |
| `make b0-check-west-stage` | the place, width, members and utilization of the west port stage's region on the routed top, while `make b0-check-west-stage-bad` fails on a register planted outside it |
| `make b0-west-stage-size` | the stage's size by query on a routed top, which gave the region's width in `flow/b0/west_stage_size.rpt` |
| `make b0-west-congestion` | the routed track use over the strip's west end (`doc/images/mma_top_b0_west_congestion.png`) |
| `make g1200-proof`, `make g1200-proof-bad` | the four checks of the grade's RTL, on which release 1.3.2 builds, and the same checks on a faulty copy, which must fail |

The make rules of releases 1.0 to 1.3.1, which are withdrawn, are not part
of this tree's build. They run at commit 401b554, where `make signoff`
rebuilds releases 1.0 to 1.2 and 1.3.1 (release run R6), and at commit
d138b39 for release 1.3 (release run R5). The scripts of ECO 1's metal
change (`flow/mma_tile/eco1.mk`, `eco1.tcl` and their twins under
`flow/mma_top/`) stay in the tree, outside the build and CI.