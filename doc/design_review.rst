.. ===========================================================================
.. design_review.rst
.. Design review findings and their fixes
.. ===========================================================================

=============
Design review
=============

The plan was reviewed against the requirements alone and then fixed. A
second review worked further cases through the corrected plan, and those
were fixed in the Tournus-MMA specification. Findings of the first closure
of the layout carry the prefix CR, and those of the review of speed grade
1200 (Tournus-MMA specification, section 16) the prefix SG, and those of
the reviews of revision B0, ECO 2 and release 1.3.1 (section 17) the
prefix RB. The findings
are listed in the following table with the test or run that covers each
one and the stage by which that test exists.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 27 22 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Exists by
   * - DR-1
     - A history flop flips after the E1 check passes, and E6 writes the
       wrong value under a valid code, so scrub, restore and drain return it
       silently.
     - high
     - The codeword is encoded at E1 from the checked value and carried down
       the history, so a history upset is a correctable checkpoint error.
     - ``+test=checkpoint`` (history injection in the last MAC before DRAIN)
     - trial netlist
   * - DR-2
     - One enable per cell gates the history with a younger operation's
       mask, so an older operation never reaches its checkpoint.
     - high
     - Each history stage is gated by the enable of the operation entering
       it, and E6 writes on that operation's enable and commit.
     - ``+test=masks`` (one full MAC, six with row 0 masked, DRAIN, and
       again with a residue injection)
     - trial netlist
   * - DR-3
     - With no operation every function gate stays closed, so after reset
       the scrub reads random words and raises a fatal error.
     - high
     - An internal clear of every cell is committed before ``op_ready``
       rises, and scrubbing starts only after it.
     - ``+test=init``, the four-state reset simulation, gate-level runs from
       random starts
     - trial netlist
   * - DR-4
     - A replay reissues the same bytes after a link parity error, which
       fails again and turns into a fatal error.
     - high
     - A parity error cancels the operation and every younger one before
       they accumulate, and the core resends them from ``err_tag``.
     - ``+test=parity``
     - trial netlist
   * - DR-5
     - A gate override in partial load reloads masked cells, and accumulator
       and residue move together with no error.
     - high
     - Overrides act only on gates of valid-qualified registers. The
       accumulator, residue, history and checkpoint gates take none.
     - ``+test=masks`` (every override set, mixed masks, one retry)
     - trial netlist
   * - DR-6
     - (a) A DRAIN right after a MAC reads word 0 at that MAC's E6 write.
       (b) A scrub write-back restores an older value over a newer E6 write.
     - medium
     - The drain waits for the E6 writes of older operations. An E6 write
       wins, and a write-back to a word written after its read is dropped.
     - ``+test=drain`` (MAC then DRAIN), ``+test=checkpoint`` (injection
       swept across E6)
     - trial netlist
   * - DR-7
     - A handshake completes on the edge that resets the input stage, or
       before the tiles leave reset, and the operation is lost.
     - medium
     - ``op_ready``, ``rd_valid`` and ``err_valid`` are forced low by the
       asynchronous reset, and ``op_ready`` waits for the initial clear.
     - ``+test=reset``
     - trial netlist
   * - DR-8
     - With T0 and T2 ungated and a scrub every cycle, the gated share is
       about 86% and partial load lands at about 35%.
     - medium
     - T2 and T0 are gated, the scrub reads one word every 16 cycles, and
       the power budget is stated.
     - ``signoff/checks/power_ratios.py`` on the three workloads,
       ``signoff/checks/gated_share.py``: idle 6.4%, partial 32.7%,
       96.9% of flops gated
     - first full pass
   * - DR-9
     - A 72 um tile sized from synthesized area routes at 67 to 77%
       utilization.
     - high
     - The side is set from the routed cell area of the first full pass,
       with a trial side of 78 um.
     - ``flow/checks/floorplan_check.py`` (utilization): 62.0% routed at
       an 80.5 um side
     - first full pass
   * - DR-10
     - One feed point per bump gives about 3.9% drop at the top against its
       share.
     - medium
     - Each bump is modelled as feed points across a 16 um pad, and the 3%
       is shared as 0.5% tile and 2.5% top.
     - IR at both levels in the sign-off run: 0.38% tile, 1.84% top
     - first full pass
   * - DR-11
     - Hold buffers and repeaters add about 10% after synthesis, so a sizing
       rule on synthesized cells picks the wrong column count.
     - medium
     - ``TILE_COLS`` is set from the placed count after hold repair.
       Fixing it at 4 was not taken, since the requirements accept 3 to 5.
     - ``placed_cells`` and ``all_levels_cells`` of the first sign-off run
       against 364,000 (365,019 cells of all levels), drain length and
       port widths in every bench run
     - first full pass
   * - DR-12
     - The column mask sat on the tile's north edge, away from the other
       control pins on the west.
     - medium
     - ``col_mask`` moved to the west edge with ``row_mask`` and ``ctl_*``.
     - ``flow/checks/floorplan_check.py`` (pin sides)
     - trial netlist
   * - SR-1
     - An operand bit flips after the parity check, and the residue check
       passes because the other operand is a multiple of 3.
     - high
     - Each enabled cell recomputes both operand residues from its T1 bytes
       and compares them with the carried ones, pipelined into the E1 error.
     - ``+test=masks`` (operand injection)
     - trial netlist
   * - SR-2
     - After a parity error, operations already on the link are accumulated
       ahead of the resent ones and then again.
     - high
     - Discard mode drops every operation until the poisoned tag returns,
       with tags unique among uncommitted operations.
     - ``+test=parity`` (core that reacts late)
     - trial netlist
   * - SR-3
     - A scrub error in a tile row waiting to drain starts a retry in the
       middle of the readout.
     - medium
     - ``ctl_drain`` stops scrubbing in every tile before the first read,
       and an error in the settling window is handled before the first
       strobe.
     - ``+test=checkpoint`` (scrub error while a drain waits)
     - trial netlist
   * - SR-4
     - An error injected into the initial clear restores from checkpoints
       that were never written.
     - medium
     - Injection fires only after the tile's first commit, and an error of
       the initial clear repeats the clear with no restore.
     - ``+test=init``
     - trial netlist
   * - SR-5
     - The readout override overwrites beats held in the skid buffer.
     - medium
     - The override opens only the drain stages that never hold a beat, and
       never the skid buffer or the port registers.
     - ``+test=drain`` (override under back-pressure)
     - trial netlist
   * - CR-1
     - Flat timing read the SDC without the built trees, so every clock
       was ideal and the port budgets counted from time zero. It reported
       hold +13.6 ps where the propagated clocks give +3.9 ps.
     - medium
     - The flat check marks the trees as built and propagates the clocks
       through both levels.
     - ``make check-top-flat_timing`` (func and shift, SS and FF)
     - first closure
   * - CR-2
     - The top's scan chains were stitched by location before the clock
       tree, so almost every link joined two leaves of the tree. At the
       fast corner their skew failed hold on 7,000 shift paths, which took
       9,600 hold buffers.
     - medium
     - After the tree, each chain is ordered leaf by leaf, from late to
       early arrival (section 13). The top's hold buffers fell to 1,192.
     - run P3 (``runs/top_closure.rst``), ``make check-top-scan_shift``
     - first closure
   * - CR-3
     - The placement wire estimate gave 0.17 fF/um where the routed nets
       extract at 0.19 to 0.21, so setup failed first after global routing,
       whose repair added 11,500 buffers.
     - medium
     - The top's placement estimate takes 20% more capacitance, and the
       global routes, which read setup 15 to 33 ps worse than extraction,
       are repaired only below -15 ps.
     - run P3 (``runs/top_closure.rst``)
     - first closure
   * - CR-4
     - The input registers are clocked up to 40 ps after the ports'
       external clock at the fast corner, from the 5% derates on a 270 ps
       tree, so each input bit took five hold buffers.
     - low
     - Hold repair after the tree may use the kit's delay cells, which give
       that delay in one or two cells.
     - run P3, sign-off run W4 (``hold`` at FF)
     - first closure
   * - ECO-1
     - Read and clear are two steps. A capture reads a copy up to 11 ring
       cycles old, and the clear written by the next update lands about 290
       ring cycles later, so an event counted between the two is in neither
       interval.
     - medium
     - The clear is carried out at the segment's next snapshot edge. The
       snapshot takes the counts before that edge and the counts restart
       from that edge's increments. The ring side holds that clear snapshot
       until a capture loads it and completes no handshake meanwhile, so a
       second clear waits (section 7.5).
     - ECO 1 testbench runs ``clear_intervals``, ``clear_hold``,
       ``clear_tiles`` and ``clear_resets``
     - ECO 1
   * - ECO-2
     - A drain beat with corrected words from two tile columns adds 2 to
       the drain-correction count at the clearing edge, and a count that
       reads 1 after a clear loses one of them.
     - low
     - A count cleared at an edge takes that edge's own increment, up to 4
       for drain corrections, and saturates at 255 as before.
     - ECO 1 testbench runs ``clear_edges`` (top segment) and
       ``clear_tiles`` (tile (3,3))
     - ECO 1
   * - ECO-3
     - Release 1.0 stores top control bits 10 to 0 only, and the tile's bits
       15 and 14 have no load, so synthesis removed them. The ECO needs a
       new ``ring_clk`` flop in each segment, which the scan rule neither
       scanned nor excepted.
     - medium
     - The new control flop and the hold flag are scan flops stitched into
       the level's ``ring_clk`` chain, the other new flops join the nearest
       chain of their clock, and the synchronizer flops stay off the chains
       (section 13). The frozen clock-tree exceptions name the new sinks.
     - ``make eco1-checks`` at commit 401b554 (scan shift on the ECO
       databases), frozen check of each ECO sign-off configuration
     - ECO 1
   * - ECO-4
     - The replaced count cones are swept, fill and decap cells are taken
       out for the new cells, and the repair can resize and move locked
       cells. Each is a moved or removed start cell, so a frozen placement
       check that excepts only the new cells fails at both levels.
     - medium
     - The exceptions name the swept gates, the removed fill and decap
       cells and the resized cells that moved, each group with its reason.
       The ECO's own goals bound the cells added, removed and moved and the
       nets rerouted.
     - frozen check of each ECO sign-off configuration
     - ECO 1
   * - SG-1
     - The tile decodes its T0 clock-gate enable from ``ctl_valid``,
       ``ctl_drain`` and the masks at its ports. The strip's registers reach
       the gate's enable over up to 450 um and must meet its setup against
       the gate's clock pin, which arrives before the tile's registers that
       the 60/40 split counts from. At 0.9375 ns the path was met only after
       the top was placed again, and the grade's period is 104 ps shorter.
       The specification also called every tile port registered, which
       these ports are not.
     - high
     - The strip decodes each tile's enable one register ahead, beside the
       distribution register of its masks, and sends it on the tile pin
       ``ctl_enable``, which drives the gate with no logic. The tile's
       constraints budget that pin against the gate's clock pin, and the
       interface lists the tile ports that are not registered (section
       16.2, interface section 8.1).
     - Flat timing of the grade at SS names the worst path through the
       ``ctl_enable`` pins (``make g1200-check-top-flat_timing``): +107.6 ps
       in run G17, from ``tile_enable[7]`` to tile (1,3)'s gate (+147.3 ps
       in run G7). The check as a whole passes at +13.8 ps in run G17
       (``runs/g1200.rst``, section 5). The
       testbench's ``+test=masks`` and ``+test=partial`` on the grade's
       netlists (gate-level runs of the sign-off command), and
       ``make g1200-proof`` for the function.
     - release 1.2
   * - SG-2
     - Placing the cells in the array's order helps none of the tile's
       worst paths. The E0 prediction starts at ``clear_t2``, which feeds all
       16 cells, the T1 to T2 multiplier lies inside one cell, and the
       syndrome path lies in the corrector. Moving the corrector east would
       stretch the read and restore paths of the west cells from about
       40 um to 60 or 70 um.
     - medium
     - No array order. The checkpoint store stays in the middle of the tile,
       and a tile-wide register with a fanout of 16 cells is copied for each
       cell row where timing needs it (section 16.3).
     - ``runs/g1200.rst``, the worst paths of each tile path class in the
       trial and the final layout
     - release 1.2
   * - SG-3
     - A restructure of the E0 loop that keeps the product as a carry-save
       pair breaks the residue prediction. The pair can wrap at 2^32 when
       the product does not. With an accumulator of 0, a = b = 1 and the
       pair 0xFFFFFFFF and 2, the prediction gives residue 0 for the result
       1, so every such MAC raises a false residue error, retries and ends
       in a fatal error.
     - medium
     - The restructure comes last, only where placed timing needs it. It
       must re-derive the prediction with the carry terms, repeat the
       exhaustive operand-pair check of the predictor, and be proven equal
       to the release 1.1 RTL by a sequential proof with the T2 invariant on
       smtbmc z3 (section 16.3).
     - None needed. No restructure was made, because placed and routed
       timing met without it, so neither the proof nor the exhaustive check
       had anything to cover.
     - release 1.2
   * - SG-4
     - Figures of the plan were rounded the wrong way or taken from the
       wrong release. A tile port budget of 0.500 ns exceeds 60% of
       0.8333 ns, a register spread of 42 ps is looser than the check's
       41.67 ps, the power baseline came from release 1.0, and the leakage
       estimate read as if power limited the SLVT cells, when the cap of
       28% adds only about 2 mW.
     - low
     - The plan gives 0.49998 ns, 41.67 ps, the ratios of release 1.1 (run
       R2) and the leakage estimate with the cap as the limit that binds
       (sections 16.1 and 16.4).
     - The grade's clock-tree check (``make g1200-check-top-clock_tree``,
       run G17: spread 30.4 ps of 41.67 ps, worst slew 78.2 ps of 83.3 ps,
       register slew 46.8 ps of 60 ps) and power report
       (``doc/power_g1200.rst``)
     - release 1.2
   * - RB-1
     - The strip keeps about 60 clock gates over 362 um. In release 1.2 two
       replay buffer gates drove four buffers each over 175 to 199 um and
       reached 83.0 to 88.8 ps of slew (limit 83.3 ps), and only the edits
       on the routed tree mended them. A trunk above the strip changes
       neither net. A gated net left out of the tree builder's list gets no
       tree, and gated nets in the list are not balanced against each
       other.
     - high
     - Every gated net of the strip is in the builder's list, in a first
       pass below the gates at up to 100 um between tree cells, and a
       second pass from the strip's tap balances the gates against the
       ungated registers (section 17.2). The edit stage stays in the
       grade's settings and does not run for B0.
     - Clock-tree check on the routed B0 top with no clock edits
       (``make b0-check-top-clock_tree``, run N21: PASS, worst slew
       71.4 ps, spread 32.7 ps). The trees below replay buffer entries 1
       and 2 read 51.9 ps and 71.2 ps in run N20 (``make b0-gate-trees``,
       ``runs/b0.rst`` section 3).
     - release 1.3
   * - RB-2
     - A B0 top outline added as a goal to the grade's locked limits, which
       release 1.2's configuration also includes, would fail release 1.2's
       140,213.87 um2, so ``make signoff`` could not pass every release.
     - medium
     - B0's top outline goal stands in ``signoff/mma_top_b0.limits.toml``,
       which only the B0 top configuration includes beside the grade's
       limits.
     - ``make signoff`` at commit d138b39 runs the chains of releases 1.2
       and 1.3 side by side. Release run R5 (``runs/release_r5.rst``) gave SIGNOFF PASS at
       all eight configurations, with the goals of ``mma_top_g1200`` (its
       140,213.87 um2) and of ``mma_top_b0`` (138,844.01 um2 against release
       1.2's outline) both passing in the same run.
     - release 1.3
   * - RB-3
     - VDD bumps sit at y = 25 + 50k um, so the north row's pads span 367
       to 383 um. An 18 um strip gives a die 380.91 um high that loses the
       north row, while the strip's power density rises with 2.02% of the
       2.5% IR share already used.
     - medium
     - The die stays at least 383 um high (strip at least 20.25 um, 75
       rows), and the strip's height is the largest of the track demand,
       the cell area at 62% and the bump bound (section 17.3).
     - ``make b0-strip-height`` (20.25 um, bump row binding), the floorplan
       check of the lower strip (``make b0-check-floorplan``, its bad case
       ``make b0-check-floorplan-bad``) and the B0 top's IR drop with the
       bump file in runs NW4 and NW5.
     - release 1.3
   * - RB-4
     - With a tile's residue check disabled, an injected error is stored
       as the cell's residue and every later operation on the cell fails
       its comparison and is counted, so a bench that expects one count
       fails.
     - medium
     - The specification and the model of ECO 2 state the persistence and
       both ends of it (architecture section 12.4 as planned).
     - ECO 2's bench case; not yet written, since ECO 2 is the next job.
     - ECO 2
   * - RB-5
     - A plain incremental route moves neighbouring nets and the clock
       trunks, and lowering the top layer on a routed database stops at its
       old guides, so a metal-only change could not hold M5 and M6.
     - medium
     - ECO 2 routes its changed nets in a scratch session from B0's DEF
       with every other net made special, on M1 to M4, and splices their
       wiring into the patched DEF. B0 lists the spares within reach and the
       layers that their routes would use (``flow/b0/eco2_spares.rpt``).
     - B1's frozen check with base layers, M5, M6 and their vias held; not
       yet run, since ECO 2 is the next job.
     - ECO 2
   * - RB-6
     - The stage's first query took the registers in the fan-in of the west
       ports and of ``rd_ready`` and the skid entries, but not the output
       multiplexer, the two ECC encoders and the reset gating of the port
       registers, which lie in the fan-in of those registers' D pins, nor the
       collector's gate of ``err_tag`` and ``err_kind``. About 1,000 cells
       would stand outside the region with some 1,050 nets across its edge.
     - high
     - The query also takes every cell that is not a register and whose
       loads all lie in the stage, until none is added, and the clock gate of
       each register of the stage (section 17.6). The correction registers
       into ``rd_ecc`` and ``rd_data`` are a path class of their own.
     - The member report of the floorplan (944 registers, 8 clock gates,
       2,160 cells, 483.74 um2) and the region check on the routed top
       (``make b0-check-west-stage``, run N32: no register or gate of the
       stage outside the region), whose bad case
       (``make b0-check-west-stage-bad``) fails on a skid register planted
       east of it. The class of the correction registers into ``rd_ecc``
       read +50.8 ps at placement (run Q9) and +18.7 ps on the routed top
       (``runs/b0_131.rst`` sections 2 and 3).
     - release 1.3.1
   * - RB-7
     - A region sized from the stage's cells before repair (about 475 um2)
       would stand at 68 to 77% once the strip's growth to routing is added,
       above the top's placement density of 60%.
     - medium
     - The width comes from the same query on release 1.3's routed top,
       3,316 cells and 638.08 um2 with repair and tree cells, at 60% over
       the strip's height: 52.542 um (``flow/b0/west_stage_size.rpt``).
     - The region check on the routed top reports the region at the west
       edge, 52.542 um x 20.250 um in whole sites, and its utilization,
       51.2% (545.25 of 1,063.98 um2) (run N32, ``make b0-check-west-stage``).
     - release 1.3.1
   * - RB-8
     - Left free, ``retry_active`` and ``fatal_q`` would stay by the
       sequencer and the collector, as the ``err_tag`` registers did at
       225 um from their pins.
     - medium
     - Both are members by name; they are found by the fan-in of
       ``err_retry`` and ``err_fatal`` as well. Their paths into the issue
       stage's data-gate enable and the distribution's byte-gate enables,
       and the core reset into the output gates, are path classes of their
       own. No port copy of either register was needed.
     - The routed top's setup by the flow's timer (run N32):
       ``retry_active`` into the issue stage's data-gate enable +123.7 ps,
       ``fatal_q`` into the byte-gate enables +165.6 ps, the core reset into
       the output gates +21.4 ps (``runs/b0_131.rst`` section 3).
     - release 1.3.1
   * - RB-9
     - The strip's first spare point stands inside the region, so a spare
       line cut back to start east of it loses a cluster and leaves the
       region's corner registers about 53 um from one, while the whole line
       would fence the first cluster's flops out of the region. The
       procedure that joins repair, tree and hold cells to the strip's group
       would take the stage's buffers out of it as well.
     - medium
     - The spare line keeps its twelve points over the region and the strip
       together, and each spare flop and each new cell joins the group of
       the fence in which it stands (section 17.6).
     - The spare check on the routed top (``make b0-checks``, run N32:
       12 of 12 strip clusters, reach 24.1 um of 25 um), with clusters
       ``strip_00`` and ``strip_01`` and their four flops in the region,
       and the region check's count of the stage's repeaters, 596 of 1,291 of
       them inside the region.
     - release 1.3.1
   * - RB-10
     - The delay cell of about 20 ps on each skid gate, not the depth of
       their subtrees, kept the skid registers the latest of the die, and
       with the region they would stand at the far end of the strip's tree.
     - low
     - The skid gates' delay cells are dropped, since ``rd_ready`` runs a
       few tens of um to the gates. The tiles' bias of the strip's tap
       stays at 48 ps, and the tree stage reads the tiles 51.7 ps after the
       strip, as intended.
     - The clock-tree check on the routed top with no clock edits (run
       N32: PASS, spread 34.1 ps, offset 16.4 ps, slew 76.5 ps, 39.6 ps at registers) and flat timing (PASS, setup +0.5 ps on rd_ready into the skid buffer's fill counter, hold +2.6 ps); ``rd_ready`` into the skid
       gates' enables reads +70.5 ps at the top alone (+3.3 ps in run N21).
     - release 1.3.1
