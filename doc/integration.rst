.. ===========================================================================
.. integration.rst
.. Notes for placing the unit in a core
.. ===========================================================================

=============================
Tournus-MMA integration notes
=============================

Tournus-MMA is the residue-checked INT8 outer-product unit of one core. The
chip holds eight copies of it, one in each core, and every copy is the same
hard block ``mma_top``. It contains a control strip along its north edge
and a 4 x 4 grid of one hardened tile, ``mma_tile``. There are no memory
macros, and all storage is flip-flops. The block is built in ASAP7 and
timed at the SS corner (0.63 V, 100 C) with ``clk`` at 0.8333 ns (1.2 GHz).
The function and the cycle timing of the ports are given in the
Tournus-MMA specification and the Tournus-MMA interface. These notes give
what the chip needs to place, clock, reset, program, test and supply the
block.

These notes describe release 1.3.2, the one release offered for
integration. It serves cores at 1.2 GHz and cores at 1.0667 GHz. Its
sign-off runs time it at 0.8333 ns with the port budgets of 1.2 GHz cores,
each of which is the budget of a 1.0667 GHz core scaled by 8/9
(section 2.2). A 1.0667 GHz core runs ``clk`` at 0.9375 ns with its own
budgets. There every port path keeps at least as much time inside the block
(0.5625 ns against 0.4993 ns on the operand inputs, for example), every
internal path has 104 ps more, hold does not depend on the period, and the
limit on the clock tree's spread, 5% of the period, is looser. For these
reasons the timing at 0.8333 ns covers cores at 1.0667 GHz, but no sign-off
of release 1.3.2 at 1.0667 GHz was run. Release 1.3.2 is signed off at
0.8333 ns by release run R8.

Releases 1.0 to 1.3.1 are withdrawn from integration, because they carry
five faults at the ports that release 1.3.2 mends (Tournus-MMA release
notes, section 9). One of them can lose data. In those releases the top's
pending parity injection reads the ring's tag and replay flag live on
``ring_clk``, so a ring update near a ``clk`` edge while an injection is
pending can make the tiles accumulate a MAC twice with no error.

1 Outline and pins
==================

1.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner. Tile
(r, c) stands in tile row r from the north and tile column c from the west,
as in the Tournus-MMA specification, section 1. The figures of the outline
are given in the following table.

==============================  =============================================
Item                            Value
==============================  =============================================
Die                             362.394 um x 383.130 um (138,844.01 um2)
Tile                            80.5 um x 80.5 um, 16 copies, orientation R0
Tile pitch                      88.560 um in x and in y
Lower-left corner of (r, c)     x = 8.208 + 88.56·c, y = 8.640 + 88.56·(3 - r)
Control strip                   y = 362.880 to 383.130 um (20.25 um), full width
Channels                        8.006 um (east) to 8.640 um (south)
Signal routing                  M1 to M7
Supply mesh                     M8 and M9
==============================  =============================================

The block uses every metal layer up to M9, and no chip wiring may cross it.
The channels between the tiles hold only wires and repeaters.

1.2 Pins
--------

Signal pins sit on the north, west and south edges, and the east edge has
none. Pins on the north and south edges are on M5, and pins on the west edge
are on M4. The groups are given in the following table, with their span
measured along the edge from the origin.

====================  ====================================================  =====  =====  =====  ==================
Group                 Ports                                                 Edge   Layer  Count  Span (um)
====================  ====================================================  =====  =====  =====  ==================
operation link        ``op_valid``, ``op_ready``, ``op_data[63:0]``         north  M5     66     x 74.3 to 105.0
row operands          ``opnd_row_data[127:0]``, ``opnd_row_par[15:0]``      north  M5     144    x 105.1 to 178.2
clock and reset       ``clk``, ``rst_n``                                    north  M5     2      x 180.2 and 180.3
column operands       ``opnd_col_data[127:0]``, ``opnd_col_par[15:0]``      north  M5     144    x 184.2 to 259.9
readout               ``rd_valid``, ``rd_ready``, ``rd_last``,              west   M4     147    y 339.2 to 353.2
                      ``rd_ecc[15:0]``, ``rd_data[127:0]``
error and retry       ``err_valid``, ``err_tag[7:0]``, ``err_kind[1:0]``,   west   M4     14     y 375.2 to 376.4
                      ``err_retry``, ``err_resend``, ``err_fatal``
scan, tile column 0   ``scan_in`` and ``scan_out`` 0 to 3 and 16            south  M5     10     x 47.4 to 48.3
scan, tile column 1   ``scan_in`` and ``scan_out`` 4 to 7 and 17            south  M5     10     x 136.0 to 136.9
ring and scan enable  ``ring_clk``, ``ring_rst_n``, ``ring_in``,            south  M5     8      x 178.5 to 179.1
                      ``ring_out``, ``ring_shift``, ``ring_update``,
                      ``ring_capture``, ``scan_en``
scan, top             ``scan_in`` and ``scan_out`` 20 to 24                 south  M5     10     x 179.2 to 180.1
scan, tile column 2   ``scan_in`` and ``scan_out`` 8 to 11 and 18           south  M5     10     x 224.6 to 225.4
scan, tile column 3   ``scan_in`` and ``scan_out`` 12 to 15 and 19          south  M5     10     x 313.2 to 314.0
====================  ====================================================  =====  =====  =====  ==================

This gives 575 signal pins, 356 on the north edge, 161 on the west and 58 on
the south, besides the supply pins of section 6. The pins of a north group
are placed freely within its span and are not in bit order. The west and
south groups are in order. The chip takes every pin position from the
abstract that ``make handoff`` writes into ``build/handoff-1.3.2``
(section 7). The operand pins lie over the strip's input registers, and
their budget (section 2.2) assumes the core's vector register file next to
the north edge. The readout and error pins lie at the north end of the west
edge, next to the west port stage (section 1.3).

1.3 West port stage
-------------------

The readout's port stage, the error collector's port registers and the
retry sequencer's ``retry_active`` are placed in a region of 52.542 um x
20.250 um at the strip's west end, over the strip's full height and next to
the ``err_*`` and ``rd_*`` pins (Tournus-MMA specification, section 17.6).
The region holds the six skid entries with their clock gates, the port
registers of ``rd_data``, ``rd_ecc``, ``rd_valid``, ``rd_last`` and
``err_*``, the output multiplexer, the two ECC encoders and the reset
gating, 944 registers and 8 clock gates in all, and 50.6% of its area is
used on the routed top. The readout's capture and correction registers lie
between the tiles and the region.

Flat timing (section 2.3) counts the port budgets from the register
nearest the die's mean clock arrival, which is a tile register. An
integration that adds delay on ``rd_ready`` or on the west outputs beyond
their budgets should therefore time those paths flat.

1.4 Spare cells
---------------

Each tile holds 25 clusters of spare cells, 429 cells in all, and the strip
12 clusters of 208 cells, for metal-only fixes (Tournus-MMA specification,
sections 17.1 and 17.7). Spare inputs are tied inside the block and spare
outputs are open, so they add no port, no path and no load at the block's
pins. The spare scan flops sit in the scan chains of their clock and are
counted in the chain lengths of section 5. The cluster beside each ring
segment also holds two unscanned flops on ``clk``, which stay off the
chains. The spare flops are on the ungated root of their clock, so they add
a little clock power in every workload.

2 Clocks, modes and timing views
================================

2.1 Clocks and modes
--------------------

The block has two clocks and two modes, as given in the following table.
The clocks are asynchronous to each other in both modes. Every crossing
between them lies inside the block, behind a synchronizer or a handshake
whose data is held, and its paths are bounded to 0.8333 ns.

==========================  =========  ==========  ===============================================
Clock                       func mode  shift mode  Source
==========================  =========  ==========  ===============================================
``clk``, 1.2 GHz cores      0.8333 ns  10 ns       one third of the 3.6 GHz memory interface clock
``clk``, 1.0667 GHz cores   0.9375 ns  10 ns       one third of the 3.2 GHz memory interface clock
``ring_clk``                4.0 ns     10 ns       asynchronous to ``clk``
==========================  =========  ==========  ===============================================

The sign-off runs and the hand-off views take ``clk`` at 0.8333 ns.
``ring_clk`` runs at 250 MHz in the func mode for cores of either clock.

``scan_en`` selects the mode. It is 0 in the func mode, where ``scan_in``
is ignored. In the shift mode it is 1 while the chains shift, where it also
opens every clock gate, and 0 for a capture. In the shift mode it is timed
against ``clk`` with 4.0 ns of external delay into every scan flop and
clock gate test input of both clocks (Tournus-MMA interface, section 1).
Both modes are timed with 28 ps of setup uncertainty, 10 ps of hold
uncertainty and 5% on-chip variation on cells and wires.

2.2 Port budgets
----------------

A budget is the external delay of a port. For an input it is the time after
the clock edge that the core may take before the input is stable at the
pin. For an output it is the time that the core needs after the pin before
its capturing edge. The minimum external delay is 0 on every port, which
means that hold is met with any delay outside the block that is not
negative.

The block is timed with the budgets of 1.2 GHz cores, and the hand-off
constraints carry them. The core's units next to the block are closed at
the same clock, so each of these budgets is the budget of a 1.0667 GHz core
scaled by 8/9, the ratio of the two periods, and rounded up to the ps. The
budgets of the func mode for 1.2 GHz cores are given in the following
table, with the time that each leaves inside the block at 0.8333 ns.

===================  =================================================  ============  ======  ========
Group                Ports                                              Clock         Budget  In block
===================  =================================================  ============  ======  ========
operation link       ``op_valid``, ``op_data``, ``op_ready``            ``clk``       374 ps  459.3 ps
operand vectors      ``opnd_row_data``, ``opnd_row_par``,               ``clk``       334 ps  499.3 ps
                     ``opnd_col_data``, ``opnd_col_par``
readout              ``rd_valid``, ``rd_data``, ``rd_ecc``,             ``clk``       418 ps  415.3 ps
                     ``rd_last``, ``rd_ready``
error and retry      ``err_*``                                          ``clk``       458 ps  375.3 ps
ring                 ``ring_in``, ``ring_shift``, ``ring_update``,      ``ring_clk``  1.6 ns  2.4 ns
                     ``ring_capture``, ``ring_out``
scan, ``clk``        ``scan_in`` and ``scan_out`` 0 to 15, 20 to 23     ``clk``       334 ps  499.3 ps
scan, ``ring_clk``   ``scan_in`` and ``scan_out`` 16 to 19, 24          ``ring_clk``  1.6 ns  2.4 ns
===================  =================================================  ============  ======  ========

A core at 1.0667 GHz may take the budgets of the following table with
``clk`` at 0.9375 ns. Each of them leaves at least as much time inside the
block as the budget of its group in the table above.

===================  =================================================  ============  ======  ========
Group                Ports                                              Clock         Budget  In block
===================  =================================================  ============  ======  ========
operation link       ``op_valid``, ``op_data``, ``op_ready``            ``clk``       420 ps  517.5 ps
operand vectors      ``opnd_row_data``, ``opnd_row_par``,               ``clk``       375 ps  562.5 ps
                     ``opnd_col_data``, ``opnd_col_par``
readout              ``rd_valid``, ``rd_data``, ``rd_ecc``,             ``clk``       470 ps  467.5 ps
                     ``rd_last``, ``rd_ready``
error and retry      ``err_*``                                          ``clk``       515 ps  422.5 ps
ring                 ``ring_in``, ``ring_shift``, ``ring_update``,      ``ring_clk``  1.6 ns  2.4 ns
                     ``ring_capture``, ``ring_out``
scan, ``clk``        ``scan_in`` and ``scan_out`` 0 to 15, 20 to 23     ``clk``       375 ps  562.5 ps
scan, ``ring_clk``   ``scan_in`` and ``scan_out`` 16 to 19, 24          ``ring_clk``  1.6 ns  2.4 ns
===================  =================================================  ============  ======  ========

In the shift mode every port takes 4.0 ns, which is 40% of the 10 ns
period, for cores of either clock. The scan ports carry no data in the func
mode, and their budgets there only keep every path timed. The error outputs
have the largest budget because the recovery unit sits across the core.
Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Each budget counts from the mean arrival of its clock at the block's own
registers, not from the clock pin. In the routed block that arrival is
370.2 ps after the pin for ``clk`` and 425.2 ps for ``ring_clk`` at SS.
The hand-off constraints name the register nearest the mean arrival at SS,
from which the budgets count. The chip's
clock tree must therefore reach the block's clock pins earlier than the
core registers that talk to the block, by about these figures. The Liberty
views of section 7 carry the arcs from the pins.

``rst_n`` and ``ring_rst_n`` are asynchronous. Inside the block the path
from each of them to its synchronizer is bounded to 0.8333 ns, with no
hold check.

2.3 Timing views
----------------

The views are written at the corners given in the following table.
Sign-off times setup and hold at the slow and the fast corner in both
modes. Power and the static IR drop are taken at the typical corner.

=====  =======  ======  ===========  =================================
View   Corner   Supply  Temperature  Views written
=====  =======  ======  ===========  =================================
SS     slow     0.63 V  100 C        Liberty and SPEF of top and tile
FF     fast     0.77 V  0 C          Liberty and SPEF of top and tile
TT     typical  0.70 V  25 C         Liberty of the tile
=====  =======  ======  ===========  =================================

The sign-off runs of release run R8, at 0.8333 ns, gave a worst setup slack
of +29.2 ps and a worst hold slack of +10.0 ps at the tile, and +42.5 ps and
+1.1 ps at the top, over both modes and corners. Flat timing across the
hierarchy, with the tile netlists and their parasitics in place of the tile
views and the clocks propagated through both levels' trees, gave +21.1 ps
and +1.7 ps.

Each tile takes an enable, ``ctl_enable``, among its control pins on its
west edge. The strip drives it from a register, and it enables the tile's
input clock gate with no logic between (Tournus-MMA interface, sections 8.1
and 8.4). The pin lies inside the block, and the chip sees it only in flat
analysis. There the path from the strip's ``tile_enable`` register to the
gate is timed against the gate's own clock pin, as every clock-gate enable
is.

3 Resets
========

The block has one reset for each clock, both active low. Each reset is
asserted asynchronously and synchronized at the top by two flops, and it
reaches the tiles through two register stages and the tile's port register.
Both clocks must therefore run while their reset is asserted. The resets are
given in the following table.

==============  ============  ==============  ==========================================================
Reset           Clock         Minimum length  Clears
==============  ============  ==============  ==========================================================
``rst_n``       ``clk``       8 cycles        the strip, the tiles' valid and enable bits, the error,
                                              scrub, drain and injection state, the counters and the
                                              operations in flight
``ring_rst_n``  ``ring_clk``  8 cycles        the ring's shift bits, its controls (overrides off, arms
                                              0) and its status copies
==============  ============  ==============  ==========================================================

Eight cycles cover the two synchronizer flops, the two distribution stages
and the tile's port register, with three to spare. The sequence after power
up is as follows.

1. Start both clocks with ``scan_en`` at 0.
2. Assert ``rst_n`` and ``ring_rst_n`` for at least the minimum length,
   together or in either order.
3. Release them. Neither release waits for the other.
4. Offer the first operation once ``op_ready`` is 1. In the error-free case
   the core first samples ``op_ready`` high at the 20th ``clk`` edge after
   the first edge that samples ``rst_n`` high, or one edge later when the
   release falls close to an edge. In between, the block runs an internal
   clear that sets every accumulator, residue and checkpoint to zero. An
   error in that clear repeats it and delays ``op_ready``, and the core must
   therefore wait for ``op_ready`` rather than count cycles.
5. Start ring actions at the 9th ``ring_clk`` edge after ``ring_rst_n``
   rises. Actions at the first 7 edges are ignored, and the 8th may go
   either way.

While ``rst_n`` is 0, ``op_ready``, ``rd_valid`` and ``err_valid`` are 0,
and no transfer is accepted. They fall with ``rst_n`` itself, with no clock
edge, and ``err_retry`` and ``err_fatal`` fall with them. After the reset,
``err_tag``, ``err_kind``, ``rd_data``, ``rd_ecc`` and ``rd_last`` are 0.

Either reset can also be applied alone in operation. A core reset loses the
operations and readout beats in flight and runs the internal clear again. It
keeps the ring's shift bits and controls, but an arm that is 1 does not fire
again. Such an arm must be written 0 and then 1 after ``op_ready`` has
risen. A ring reset changes no result and keeps the counts. It turns the
overrides off and clears the arms, although an injection that has already
reached the ``clk`` domain still fires. A capture within 16 ring cycles
after an edge of ``rst_n`` may show a mix of old and new counts.

4 Control ring
==============

4.1 Protocol
------------

The clock-gate overrides, the error injection and the error counters sit on
one serial ring of 288 positions on ``ring_clk``. The ring runs through the
top's 32-bit segment and then through the 16 tile segments of 16 bits each,
from tile (0,0) along each tile row to tile (3,3). Each segment has shift
bits, control bits loaded by an update and status bits loaded by a capture.
The ring inputs are sampled at a ``ring_clk`` edge n and act at edge n+2 in
every segment at once. The actions are given in the following table, and the
higher row wins when more than one input is 1.

=================  =============================================================
Input at edge n    Action at edge n+2
=================  =============================================================
``ring_capture``   every segment copies its status into its shift bits
``ring_update``    every segment copies its shift bits into its controls
``ring_shift``     every position takes the one below it, and position 0 takes
                   the ``ring_in`` sampled at n
=================  =============================================================

``ring_out`` is a register that takes position 287 at every ring edge. It
therefore shows position 287 as of the previous edge.

4.2 Register map
----------------

Bit k of the top's segment lies at position k. Tile (tr, tc) is segment
n = 4·tr + tc, and its bit k lies at position 32 + 16·n + k. Position 0 is
next to ``ring_in``, and position 287 is bit 15 of tile (3,3). The control
fields are given in the following table.

=======  =======  ============  ================================================
Segment  Bits     Field         Action
=======  =======  ============  ================================================
top      [0]      override      opens the I2 clock gates and the drain's capture
                                and correct stages
top      [1]      parity arm    each rising edge poisons one MAC
top      [9:2]    parity tag    tag of the MAC to poison
top      [10]     replay only   poison only a replayed issue of that tag
top      [31:11]  reserved      written as 0
tile     [0]      override      opens the T0, T1 and T2 clock gates
tile     [1]      arm           each rising edge fires one injection
tile     [3:2]    kind          0 residue, 1 checkpoint, 2 history, 3 operand
tile     [7:4]    cell          target cell w = 4·i + j
tile     [13:8]   bit           target bit, 0 to 38
tile     [15:14]  reserved      written as 0
=======  =======  ============  ================================================

The counters are given in the following table. Each one stops at 255 and is
cleared by ``rst_n`` alone.

=======  =======  ==============================================================
Segment  Bits     Count
=======  =======  ==============================================================
top      [7:0]    parity errors reported for resend
top      [15:8]   retries, repeated internal clears included
top      [23:16]  single-bit errors corrected in drains
top      [31:24]  fatal errors
tile     [7:0]    residue errors of the tile
tile     [15:8]   checkpoint words corrected by scrub or restore
=======  =======  ==============================================================

4.3 Programming
---------------

A capture overwrites every shift bit with status, and an update loads all
288 controls at once, from whatever the shift bits hold. The controls cannot
be read back. The ring's controller must therefore keep its own copy of the
whole control pattern and shift all of it in before each update.

To write the controls, shift in the 288 bits with the bit for position 287
first, and then assert ``ring_update`` for one edge. To read the counters,
assert ``ring_capture`` at edge n and ``ring_shift`` at edges n+1 to n+288.
The bit sampled from ``ring_out`` at edge n+4+k is position 287 - k, and the
counts of tile (3,3) come out first and the top's last. A count reaches the
ring's status copy no more than 16 ring cycles after its event.

An override or an arm reaches the ``clk`` domain through a two-flop
synchronizer, no more than 3 ``clk`` edges after the update acts. The
overrides open clock gates only on registers whose contents a valid bit
qualifies. They change power and never a result, and they may be set or
cleared at any time.

An injection fires once for each rising edge of its arm, at the first event
that it can act on after the arm reaches the ``clk`` domain. Which operation
that is depends on the crossing and is not defined. The kind, cell and bit
fields may be written by the update that raises the arm, but must not change
while the arm is 1. A second injection therefore takes one update with the
arm at 0 and another with it at 1. An arm that rises before the internal
clear has committed never fires. The tile's kinds of injection are given in
the following table.

==========  ==============================================  ==========================================
Kind        Effect in the target cell                       Seen at the ports
==========  ==============================================  ==========================================
residue     the predicted residue of the next enabled       residue event (``err_kind`` 0) and a retry
            accumulate is XORed with 2'b01
checkpoint  bit ``bit`` of the checkpoint word is flipped   the next scrub corrects it with a
            once, 2 edges after firing                      checkpoint event (``err_kind`` 2) and a
                                                            retry, and a restore or a drain corrects
                                                            and counts it with no event
history     bit ``bit`` is flipped in the codeword that     as for checkpoint, once that operation
            the next enabled operation writes at E6         has written its word
operand     bit ``bit[3:0]`` of the T1 operand register is  residue event and a retry
            flipped at its next enabled load (0 to 7 row
            byte, 8 to 15 column byte)
==========  ==============================================  ==========================================

The parity injection of the top poisons the first MAC at I1 whose tag equals
the parity tag. The parity tag and the replay only bit are copied into
``clk`` registers at the edge at which the arm fires, so a later update or
ring reset leaves a pending injection as it is. The core then sees a resend event (``err_kind`` 1 with
``err_resend``) and must resend from that tag, as the Tournus-MMA interface,
section 4.3, gives.

As an example, a residue injection into cell 5 of tile (1,2), which is
segment 6 at positions 128 to 143, sets position 129 (arm) and positions 132
and 134 (cell 5), and leaves positions 130 and 131 (kind 0) at 0. The rest
of the pattern repeats the controls in use. The core then sees a residue
event with the tag of the hit MAC and a retry, the top's retry count and the
tile's residue count each rise by 1, and the next drain still returns the
exact result.

5 Scan
======

Every flop is a scan flop except those of the synchronizers and the
unscanned spare flops of section 1.4. The flow stitches the chains after
synthesis. The RTL ties ``scan_out`` low, and only the netlists of section 7
carry the chains. The 25 chains are given in the following table, with their
lengths as traced in the routed netlist by the shift simulation, spare flops
included. Chains 0 to 19 each run down one tile column c, from tile row 0 to
tile row 3. Inverted means that ``scan_out`` gives the complement of the bit
shifted in.

=================  ============  ==================================  =====  ========
Chains             Clock         Contents                            Flops  Inverted
=================  ============  ==================================  =====  ========
4·c                ``clk``       tile chain 0 of tile column c       5,380  no
4·c + k, k ≥ 1     ``clk``       tile chain k of tile column c       5,384  no
16 + c             ``ring_clk``  tile ring chain of tile column c    220    no
20                 ``clk``       the top's own flops                 1,786  no
21 to 23           ``clk``       the top's own flops                 1,787  yes
24                 ``ring_clk``  the top's own ring flops            98     no
=================  ============  ==================================  =====  ========

A tile holds 1,345 flops in its chain 0, 1,346 in each of its chains 1 to 3
and 55 in its ring chain. Tile chain 0 and the tile ring chain invert, and
four tiles in series cancel that. The block scans 94,253 flops in all.

In the shift mode both clocks run at 100 MHz with ``scan_en`` at 1, and the
clock gates are open through their test enable. The longest chain holds
5,384 flops. One load, overlapped with the unload of the previous pattern,
therefore takes 5,384 shifts or 53.8 us at 10 ns. The shift simulation holds
both resets high and pulses both clocks together, and that is the tested
condition.

6 Power
=======

6.1 Supply pins
---------------

The block has one supply net, VDD, and its ground, VSS. It is fed from above
through a mesh of vertical M9 straps over horizontal M8 straps, and the M9
straps are its supply pins. Below the mesh, M7 straps reach the tiles' M6
supply pins and the strip's M5 and M6 straps, and M1 and M2 rails feed the
cells. The straps of the mesh are given in the following table. The M9
straps run the full height of the block and the M8 straps its full width.

=====  =====  ==========  ======  ========  ========  ====================
Net    Layer  Direction   Straps  Width     Pitch     Centres
=====  =====  ==========  ======  ========  ========  ====================
VDD    M9     vertical    28      1.6 um    12.5 um   x 11.70 to 349.20 um
VSS    M9     vertical    29      1.6 um    12.5 um   x 5.45 to 355.45 um
VDD    M8     horizontal  30      1.6 um    12.5 um   y 11.70 to 374.20 um
VSS    M8     horizontal  31      1.6 um    12.5 um   y 5.45 to 380.45 um
=====  =====  ==========  ======  ========  ========  ====================

6.2 Bumps
---------

The IR-drop analysis feeds each rail from a bump array at a 50 um pitch in
both directions, with the VSS array offset by 25 um in x and y from the VDD
array. Each bump is a 16 um square pad over the M9 straps of its net. The
arrays are given in the following table, with bump centres measured from the
block's origin.

=====  ============================================  =====  ================  ===========
Net    Bump centres                                  Bumps  Straps under pad  Feed points
=====  ============================================  =====  ================  ===========
VDD    x = 25 + 50·i (i = 0 to 6),                   56     1                 224
       y = 25 + 50·j (j = 0 to 7)
VSS    x = 50 + 50·i, y = 50 + 50·j (i, j = 0 to 6)  49     2                 392
=====  ============================================  =====  ================  ===========

Each bump is modelled as four feed points 4 um apart along every strap of
its net under the pad. ``flow/mma_top/bumps.py`` derives the points from the
routed layout for the top's sign-off configuration. The chip's bump map must
place the block's bumps at these positions, or the analysis must be rerun
with the feed points of the chip's own map.

Every pad and feed point lies on the die. The north row of VDD pads ends at
y = 383.0 um, 0.13 um below the die's north edge.

6.3 IR drop
-----------

The static drop is limited to 3% per rail in all. Because the drops of the
two levels add, the limit is shared between them. The shares and the drops
measured at the power of the full-load workload are given in the following
table. The drops are taken at the typical corner, and the percentages are
of its 0.70 V supply.

=======  =====  ========  ==================
Level    Share  Measured  Run
=======  =====  ========  ==================
tile     0.5%   0.35%     R8
top      2.5%   2.03%     R8
in all   3%     2.38%     R8, both added
=======  =====  ========  ==================

At full load the block draws 354.32 mW at the typical corner with ``clk``
at 0.8333 ns, of which each tile draws 20.92 to 21.10 mW. Idle and partial
load draw 7.3% and 33.2% of full load. The Tournus-MMA power report of
release 1.3.2 gives the three workloads. No power figure was taken with
``clk`` at 0.9375 ns.

7 Hand-off views
================

``make handoff`` writes the views of release 1.3.2 into
``build/handoff-1.3.2/``. It takes them from the routed databases of both
levels that ``make signoff`` builds and checks, and it fails when any
view cannot be written. A hand-off rests on a sign-off run of the same
databases. For release 1.3.2 that is release run R8, which gave SIGNOFF
PASS at both levels and passed every project check. The views are
given in the following table.

=============================================================  ============================================
Files                                                          Contents
=============================================================  ============================================
``mma_top.gds``                                                layout of the block, merged with the tile's
``mma_top.lef``                                                abstract with the outline, the signal pins,
                                                               the M8 and M9 supply pins and obstructions
``mma_top_ss.lib``, ``mma_top_ff.lib``                         timing model of the block
``mma_top.v``                                                  final netlist of the top, with the 16 tile
                                                               instances
``mma_tile.v``                                                 final netlist of the tile
``mma_top_ss_ff.spef``                                         parasitics of the top, SS and FF
``mma_tile_ss_ff.spef``                                        parasitics of the tile, SS and FF
``mma_top_func.sdc``, ``mma_top_shift.sdc``                    constraints of the func and the shift mode
``mma_tile.lef``                                               abstract of the tile
``mma_tile_ss.lib``, ``mma_tile_tt.lib``, ``mma_tile_ff.lib``  timing model of the tile
``compare.rpt``                                                the top's timing models against flat timing
                                                               at the ports
=============================================================  ============================================

Each Liberty view is written in a session of its own corner, and the top's
views time the tiles through the tile's view of the same corner. The kit's
extraction rules hold one RC corner. The SS and FF parasitics of a level
therefore come from one extraction, and each level has one SPEF file for
both corners. For flat analysis the two netlists are read together, with
the top's parasitics on the top and the tile's on each tile instance, as
the flat timing of section 2.3 does. The netlists carry the scan chains of
section 5.

The constraints carry the 0.8333 ns period, the budgets of 1.2 GHz cores
and the exceptions of section 2. A chip at 1.0667 GHz times the views with
its own period of 0.9375 ns and may take the budgets of 1.0667 GHz cores
(section 2.2). The abstract holds the 575 signal pins of section 1.2 on
their edges, and the top's timing models agree with flat timing at the
ports within 1.49 ps, against a limit of 10 ps.

8 Open items
============

Release 1.3.2 is signed off: one ``make signoff`` from a clean checkout
(release run R8) gave SIGNOFF PASS at both of its levels and passed every
project check (Tournus-MMA release notes, section 9). Its views in
``build/handoff-1.3.2`` come from that run's databases. The margins at the
ports are small: the top's hold meets by 1.1 ps at sign-off and flat
timing by 21.1 ps (setup) and 1.7 ps (hold). No sign-off at 1.0667 GHz was
run.
