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

The unit is **not signed off**. Both levels are routed and meet timing at
SS and FF, but the full sign-off runs and the static IR drop are still open,
and the bench's mutant scores are below their bars (see Status). Figures
below come from the runs named in `runs/index.rst` on commit fd36604 or
later flow-only commits, unless the row says otherwise.

The targets of the specification are compared with the measured results in
the following table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 0.9375 ns | tile WNS +30.5 ps, top WNS +13.2 ps, 0 TNS | runs T2, P2 |
| Hold at SS and FF | no negative slack | tile +6.4 ps, top +2.3 ps | runs T2, P2 |
| Sign-off timing groups of the top | slack, electrical, clocks | all pass (setup +25.2 ps, hold +2.6 ps) | run S1 |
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
| Static IR drop | 0.5% tile, 2.5% top | not measured yet | open |
| Idle power | at most 15% of full load | 6.4% | `make checks`, routed top of 2026-12-23 23:51 |
| Partial-load power | at most 35% of full load | 32.7% | same run |
| Flops behind clock gates | at least 90% | 96.9% (tile and unit) | `make checks` |
| SLVT cells | at most 28% | tile 2.7%, top's own 15.5%, unit 4.0% | `make checks`, run P2 |
| Placed cells | about 364,000 | 431,840 routed (16 x 24,254 + 43,776) | runs T2, P2 |
| Mutants caught (top) | 85% of 30, 70% of 20 control | 56.7%, 60% | sign-off run of 2026-12-24 00:23 |
| Mutants caught (tile) | 85% of 30, 70% of 20 control | 76.7%, control passed | sign-off run of 2026-12-24 00:30 |


## Status

Closed:

- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`), with both reviews' findings,
- the Murphi models of the commit, replay and resend rules (`make model`),
- the reference model and the twelve-run self-checking bench, which passes on
  the RTL in the sign-off command and in the four-state simulator,
- the full-size RTL at TILE_COLS = 4 (`runs/tile_cols.rst` gives the choice),
- both levels from RTL to routed layout and GDS, with scan chains, clock
  trees, the power grid to M9 and timing views of the tile,
- the project's own checks (`signoff/checks/`): gated share, SLVT share,
  scan shift through every chain, four-state reset, flat timing and power
  ratios, each seen to fail on a bad input (`make checks-bad`),
- crossings and structure of both routed levels in the sign-off command.

Open (each stands in `signoff/pending` where the sign-off command judges it):

- mutant scores below the bars at both levels; better tests are the next work,
- the full sign-off runs of both levels, with coverage, gate-level
  simulation, power, static IR drop, DRC and LVS,
- the top's own logic grows from about 15,000 synthesized cells to 43,776
  routed, 9,600 of them hold buffers on scan paths, and the strip stands at
  78% utilization; the unit holds 431,840 cells against about 364,000,
- FF hold margin at the top is 2.3 ps, and global routing of the top ends
  with 7 tracks of overflow that detailed routing resolves,
- the RTL is not frozen yet.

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
| `make ci` | the test command: function checks of both levels, the tile through global placement with its stage checks and equivalence, early sign-off of both levels, the floorplan check and its bad-input test |
| `make model` | the Murphi models (outside CI) |
| `make tile-route`, `make tile-gds`, `make tile-views` | the tile to GDS and its LEF and Liberty views |
| `make top-place` | the top through placement |
| `make signoff` | both levels to GDS, then the sign-off command and the project's own checks |
