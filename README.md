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

![Routed tile](doc/images/mma_tile.png)

The picture shows the routed tile, 80.5 um square (run T2 in `runs/index.rst`);
`doc/images/mma_top.png` shows the routed top.

## Targets and results

The unit is **not signed off**. The whole sign-off run of the tile is OPEN
on its mutant score alone, and that of the top fails on the mutant score and
on two bookkeeping items (see Status). Figures come from the runs named in
`runs/index.rst`, on the RTL of commit 4477512 (with the package tables of
be704ac) and the flow of commit d7a5101, unless the row says otherwise.

The targets of the specification are compared with the measured results in
the following table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 0.9375 ns | tile WNS +30.5 ps, top WNS +13.2 ps, 0 TNS | runs T2, P2 |
| Hold at SS and FF | no negative slack | tile +6.4 ps, top +2.3 ps | runs T2, P2 |
| Sign-off timing of the tile | every mode and corner | setup +36.4 ps, hold +5.6 ps | run W1 |
| Sign-off timing of the top | every mode and corner | setup +25.2 ps, hold +2.6 ps | run W2 |
| Flat timing across the hierarchy | no negative slack | setup +39.5 ps, hold +13.6 ps (func and shift, SS and FF) | `make checks`, 2026-12-24 00:32 |
| Accumulate, carry-out and residue update | one cycle | one cycle (E0), worst path +30.5 ps | run T2 |
| Error output after the accumulate edge | at most 5 cycles | 4 cycles, asserted in every bench run | bench |
| Throughput | 256 MACs a cycle | 256 | bench, `FIGURE macs_per_cycle` |
| Residue error injected through the ring | retry, bit-exact | passes | bench run `test=retry` |
| Port budgets | 375, 420, 470, 515 ps, ring 1.6 ns | in the SDC; met in run S1 | run S1 |
| Tile utilization | 62% | 62.0% routed | run T2 |
| Tile outline | square | 80.5 x 80.5 um | run T2 |
| Channels | at most 10 um | 8.0 to 8.6 um | `make check-floorplan` |
| Layers | tile M1-M6, top M1-M7, power M8-M9 | as specified | `make check-floorplan` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.38%, top 1.84%, 2.2% in all | runs W1, W2 |
| Idle power | at most 15% of full load | 6.4% (20.5 of 318.6 mW) | `make checks-power`, 2026-12-24 01:45 |
| Partial-load power | at most 35% of full load | 32.7% (104.1 of 318.6 mW) | same run |
| Flops behind clock gates | at least 90% | 96.9% (tile and unit) | `make checks` |
| SLVT cells | at most 28% | tile 2.7%, top's own 15.5%, unit 4.0% | `make checks`, run P2 |
| Placed cells | about 364,000 | 365,019 by sign-off's count of all levels; 431,840 counting every routed buffer (16 x 24,254 + 43,776) | runs W2, T2, P2 |
| Mutants caught (top) | 85% of 30, 70% of 20 control | 76.7%, control passed | CI run of commit 9ae71e1 |
| Mutants caught (tile) | 85% of 30, 70% of 20 control | 76.7%, control passed | run W1 |
| Line and branch coverage | at least 90% | 99.4% and 98.6% (top), 98.9% and 98.9% (tile) | runs W1, W2 |


## Status

RTL freeze is declared at commit 4477512 (with the package tables of
be704ac). The routed tile holds 3,797.9 um2 of cells, which at 62%
utilization gives a core of 78.3 um and a square tile of 80.5 um. The top's
outline follows at 362.394 um x 386.910 um. Later RTL changes need a reason
from a report, a review or a failing test.

Closed:

- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`), with both reviews' findings,
- the Murphi models of the commit, replay and resend rules (`make model`),
- the reference model and the twelve-run self-checking bench, which passes on
  the RTL, on both netlists from random starts, and in the four-state
  simulator,
- the full-size RTL at TILE_COLS = 4 (`runs/tile_cols.rst` gives the choice),
- both levels from RTL to routed layout and GDS, with scan chains, clock
  trees, the power grid to M9 and timing views of the tile,
- the whole sign-off runs of both levels (`runs/signoff_tile.rst`,
  `runs/signoff_top.rst`): timing, electrical, clocks, DRC, LVS, IR, power,
  coverage, equivalence and gate-level simulation pass at both levels,
- the project's own checks (`signoff/checks/`): gated share, SLVT share,
  scan shift through every chain, four-state reset, flat timing and power
  ratios, each seen to fail on a bad input (`make checks-bad`).

Open (each stands in `signoff/pending` where the sign-off command judges it):

- mutant scores below the 85% bar at both levels (top and tile 76.7%);
  the control bars pass. The survivors and why no port-level test reaches
  them are listed in `signoff/pending`,
- the top's `levels` and `record` items need one whole run of each level
  that is kept with `--record`, after the mutant rows are settled,
- the top's own logic grows from about 15,000 synthesized cells to 43,760
  placed, 9,600 of them hold buffers on scan paths, and the strip stands at
  79% utilization,
- FF hold margin at the top is 2.6 ps, and global routing of the top ends
  with 7 tracks of overflow that detailed routing resolves.

The tools and the steps they run are listed in `tools/README.rst`. The
sign-off command `signoff` is a required tool; only its SIGNOFF PASS at both
levels counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the commit and replay rules |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, shared flow scripts, floorplan check |
| `tools/` | the tool layer: make include, synthesis script, equivalence job, versions |
| `signoff/` | sign-off configurations, locked limits, own checks, open items |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's checks must reject |

## Building

Required tools: the `signoff` command (the project's sign-off), the tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Rumur (for
`make model`) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command (23 minutes from a clean checkout on 15 cores; ends with a line 'N passed, N failed'): function checks of both levels, the tile through global placement with its stage checks and equivalence, early sign-off of both levels, the floorplan check and its bad-input test |
| `make model` | the Murphi models (outside CI) |
| `make tile-route`, `make tile-gds`, `make tile-views` | the tile to GDS and its LEF and Liberty views |
| `make top-place` | the top through placement |
| `make signoff` | both levels to GDS, then the sign-off command and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` from the routed levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode, the tile's views), with a check of the abstract's pins and the top's Liberty models compared with flat timing at the ports (`compare.rpt`), in about half a minute; `make handoff-bad` shows both checks failing on broken copies |
