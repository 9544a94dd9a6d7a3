.. ===========================================================================
.. plan.rst
.. Tournus-MMA specification
.. ===========================================================================

=========================
Tournus-MMA specification
=========================

1 Design
========

Tournus-MMA is the INT8 outer-product unit of one processor core. In each
cycle it accepts one matrix operation from the core's issue stage together
with a row vector and a column vector of sixteen signed INT8 values, and adds
their outer product into a 16 x 16 array of 32-bit accumulators. Every
accumulate is checked by a modulo-3 residue and every operand byte by odd
parity. Every committed accumulator value is kept in a SEC-DED coded
checkpoint, so that an error is repaired by restoring the checkpoints and
replaying the operations that were not yet committed. Results leave over a
128-bit readout with ECC in 64 beats.

The unit is built in ASAP7 for 1.0667 GHz (period 0.9375 ns) at the SS
corner, 0.63 V and 100 C. It has two levels. The tile ``mma_tile`` is
hardened once and placed 16 times. The top ``mma_top`` holds the control
strip and the 4 x 4 grid of tiles. There are no macros, and all storage is
flip-flops. The ports and their cycle timing are given in the Tournus-MMA
interface.

Tile (tr, tc) sits in tile row tr from the north and tile column tc from
the west, both 0 to 3. Inside a tile, cell (i, j) is in local row i and
local column j. It holds the accumulator of global row R = 4·tr + i and
global column C = 4·tc + j, and its local index is w = 4·i + j.

The main modules of the RTL are listed below, one module per file in
``rtl/``.

============================  ================================================
Module                        Contents
============================  ================================================
``mma_pkg``                   sizes, residue and code functions
``mma_top``                   strip and tile grid
``mma_input_stage``           input register I0, ready flag and discard mode
``mma_replay_buffer``         12 entries of accepted operations
``mma_issue``                 issue register I1, fresh or replayed
``mma_distribution``          distribution register I2 and tile control
``mma_error_collector``       E3 capture and E4 decision
``mma_retry_sequencer``       abort, restore and replay
``mma_drain``                 drain controller, corrector, skid buffer
``mma_ring_top``              top ring segment and ring input registers
``mma_tile``                  4 x 4 cells and the tile units
``mma_tile_ctrl``             port registers, valid and enable pipeline
``mma_tile_ckpt``             restore, scrub, corrector and drain read
``mma_ring_tile``             tile ring segment
``mma_cell``                  one multiply-accumulate cell
``mma_clock_gate``            wrapper of ``ICGx1_ASAP7_75t_R``
``mma_sync``                  two-flop synchronizer, not scanned
``mma_reset_sync``            reset synchronizer, asynchronous assertion
``mma_reset_distribution``    reset register stages to the tiles
============================  ================================================

The strip units other than ``mma_top`` may be merged or split by the RTL, as
long as one module stays in one file. The clock gate wrapper connects its
``enable`` to ``ENA``, ``test_enable`` to ``SE`` (driven by ``scan_en``) and
``gated_clk`` to ``GCLK``. Where an override is allowed (section 10.2), the
user of the gate ORs it into ``enable``.

2 Sizes
=======

``TILE_COLS`` is the number of cell columns in a tile. It is the package
constant ``mma_pkg::TILE_COLS`` and is never overridden at an instance. It
is planned at 4 and may be set from 3 to 5. The value is chosen after the
trial placement with hold repair, as the one whose placed cell count for the
whole unit comes nearest 364,000, because the target counts placed cells and
not synthesized ones. The column vector, the column mask, the throughput and
the drain length scale with it. This specification is written at
``TILE_COLS`` = 4, the value in use.

The planned sizes are given in the following table.

==================================  ==============================
Quantity                            Value at TILE_COLS = 4
==================================  ==============================
Array                               16 rows x 16 columns
Tile                                4 x 4 cells
Throughput                          256 MACs per cycle
Cells per tile                      about 23,000 placed, 24,300 routed (planned 22,000)
Cells of the top's own logic        about 22,000 placed, 24,400 routed (planned 12,000)
Placed cells of the unit            about 390,000 (planned 364,000)
Routed cells of the unit            about 412,000
Replay buffer                       12 entries
Readout                             64 beats of 128 bits
Control ring                        288 bits
==================================  ==============================

The replay buffer holds every accepted operation until it commits. An
operation accepted at edge A is written at A+1 and freed at A+10, so in a
steady stream of back-to-back operations 9 entries are held, one more
operation waits in I0, and 2 entries must stay free because ``op_ready`` is
registered and decides one cycle ahead (section 6.1). This gives 12 entries.

The trial placement settled ``TILE_COLS``. At 4 columns the tile has 23,944
cells after hold repair and the top's own logic 20,957 placed cells, so the
unit holds about 404,000 cells, 40,000 over the target. At 3 columns the
tile synthesizes to 16,943 cells, which gives about 316,600 for the unit,
47,000 under it. ``TILE_COLS`` therefore stays at 4. The run record of the
choice gives the counts.

The planned size of about 364,000 cells counted the logic alone. The layout
needs more for four reasons. Every flop becomes a scan flop, and the scan
enable of the top takes a tree of 344 buffers. Each tile gets a clock tree
of about 540 buffers and the top one of about 1,100. Hold repair adds about
800 cells in each tile and 1,200 in the top, most of them on the input
registers, whose clock arrives after the ports' external clock. The top's
operand and readout nets run up to 380 um to the far tile row and take about
6,000 repeaters. The sizes in the table are those of the layout at RTL
freeze, with 24,254 routed cells in each tile and 24,413 of the top's own.
The design is neither padded nor cut to meet the first estimate.

3 Pipeline
==========

An operation is accepted at edge A when ``op_valid`` and ``op_ready`` are
both 1. A flowing operation is never stalled. A low ``op_ready`` only holds
new operations back. The register stages of a MAC are given in the
following table, with each edge counted from A.

=====  =====  =======  ========================================================
Edge   Stage  Place    Register contents
=====  =====  =======  ========================================================
A      I0     strip    operation word, operand bytes and parities
A+1    I1     strip    issue register, from I0 or from the replay buffer,
                       and the replay buffer write of the I0 word
A+2    I2     strip    distribution register with the parity result, byte
                       residues and decoded masks, holding masked bytes
A+3    T0     tile     tile input (port) register
A+4    T1     cell     operand bytes and their carried residues
A+5    T2     cell     16-bit product, its residue and the operand recheck
A+6    E0     cell     accumulator and its predicted residue (accumulate edge)
A+7    E1     cell     residue check of the written value, hist1 codeword
A+8    E2     tile     tile error register, OR over the cells
A+9    E3     strip    error capture from every tile
A+10   E4     strip    decision with ``err_*`` outputs, commit or abort
A+11   E5     tile     commit register (``ctl_commit`` sampled), hist5
A+12   E6     cell     checkpoint write of hist5 if committed and enabled
=====  =====  =======  ========================================================

Parity is checked at I1 from the I1 contents, and only on bytes of enabled
rows and columns of a MAC. The result is registered into I2 and carried with
the operation to E4 in the strip's shadow pipeline. The residue of every byte
is computed at I1 and registered into I2 beside the byte.

The accumulate, its carry-out and the predicted residue close in one cycle
at E0. The error outputs for the operation change at A+10, 4 cycles after
the accumulate edge, where the requirement allows 5. Neither the accumulate
loop nor the error path may take another stage.

The history stages hist1 (E1) to hist5 (E5) each hold a 39-bit checkpoint
codeword. The codeword is encoded at E1 from the value that the residue check
tests in the same cycle, so that every history flop is covered by the code.
Each stage is clock-gated by the enable of the operation that enters it, and
the tile carries each operation's valid bit and row and column enables beside
the history, because the stages hold different operations.

An operation commits at E4 when no error is reported for it and no abort is
in progress. The strip then frees its replay buffer entry and drives
``ctl_commit`` from the E4 register, so that the tile's E5 register samples it
at A+11 for the operation that enters hist5 at that edge.

4 Residue check
===============

4.1 Encoding
------------

The residue ``res(x)`` of an integer is the mathematical x mod 3, encoded on
2 bits as 2'b00 for 0, 2'b01 for 1 and 2'b10 for 2. The code 2'b11 is invalid
and compares unequal to every value. A signed operand byte has the residue of
its signed value (res(-1) = 2 and res(-128) = 1). The 32-bit accumulator word
U is read as unsigned, from 0 to 2^32 - 1. Because 4 = 1 mod 3, its residue
is the sum of its sixteen 2-bit digits, mod 3.

4.2 Prediction
--------------

The cell predicts the residue of its new accumulator from the operand
residues, the sign of the product and the carry-out of its adder. The
prediction is derived in the following steps.

1. The product p = a·b of two signed bytes is exact in 16 bits, and
   res(p) = res(a)·res(b) mod 3. Let s = p[15], which is 1 when p < 0.
2. The adder forms the 33-bit sum S = U + zext33(sext32(p)). Its carry-out
   is c = S[32] and the new accumulator is U' = S[31:0].
3. Read as unsigned, sext32(p) equals p + 2^32·s. The sum is therefore
   S = U + p + 2^32·s, and also S = U' + 2^32·c.
4. Hence U' = U + p + 2^32·(s - c). Since 2^32 = 1 mod 3,
   res(U') = res(U) + res(p) + s - c mod 3.
5. Since -1 = 2 mod 3, the term -c is written as 2·c, which gives

   res(U') = ( res(U) + res(a)·res(b) + s + 2·c ) mod 3.

When the operation's clear bit is set, an enabled cell uses U = 0 and
res(U) = 0, so U' = sext32(p) and c = 0.

At E1 the cell computes res(U') from the written word and compares it with
the predicted residue. The reference model checks the formula for all 65,536
pairs (a, b), with U drawn at random and at the edge values 0, 1,
0x7FFFFFFF, 0x80000000 and 0xFFFFFFFF.

4.3 Operand recheck
-------------------

The byte residues are computed at I1 from the parity-checked bytes, so the
prediction alone would pass a byte that flips after the parity check when
the other operand is a multiple of 3. To avoid this, each cell recomputes
res(a) and res(b) from its T1 bytes and compares them with the residues
carried beside them. A mismatch of an enabled operation is registered at T2
and again at E0, outside the accumulate loop, and is ORed into the cell error
at E1. The residue check then covers the distribution wires, the tile and
cell registers, the multiplier and the adder.

5 Codes
=======

5.1 Byte parity
---------------

Each operand byte k carries odd parity, ``par[k] = ~^data[8k+7:8k]``, so the
nine bits of byte and parity hold an odd number of ones. A zero byte has a
parity bit of 1.

5.2 Checkpoint code
-------------------

Checkpoints and the history use a (39,32) Hsiao SEC-DED code. The codeword
is cw[38:0] = {check[6:0], data[31:0]}. Data bit i has the column H[i], the
i-th 7-bit value of weight 3 in ascending order. The 32 columns are given in
the following table.

=========  =====================================================
Data bits  H[i], decimal
=========  =====================================================
0 to 7     7, 11, 13, 14, 19, 21, 22, 25
8 to 15    26, 28, 35, 37, 38, 41, 42, 44
16 to 23   49, 50, 52, 56, 67, 69, 70, 73
24 to 31   74, 76, 81, 82, 84, 88, 97, 98
=========  =====================================================

Check bit j is the XOR of every data bit i with H[i][j] = 1, and has the
column (1 << j). The codeword of data 0 is all zeros. The decoder forms the
7-bit syndrome as the recomputed check bits XOR the received ones and acts
on it as follows.

==========================  ====================================
Syndrome                    Result
==========================  ====================================
0                           no error
equal to H[i]               data bit i flipped, corrected
weight 1                    check bit flipped, data good
any other value             uncorrectable
==========================  ====================================

5.3 Readout code
----------------

Each half of a readout beat carries a (72,64) Hsiao SEC-DED code.
``rd_ecc[7:0]`` codes ``rd_data[63:0]`` and ``rd_ecc[15:8]`` codes
``rd_data[127:64]``. Data bit i of a half has the 8-bit column G[i]. Bits 0
to 55 take the 56 values of weight 3 in ascending order (7, 11, 13, 14, ...,
224). Bits 56 to 63 take the first 8 values of weight 5 in ascending order
(31, 47, 55, 59, 61, 62, 79, 87). Check bit j is the XOR of every data bit i
with G[i][j] = 1. Only the encoder is in the unit.

6 Commit and recovery
=====================

6.1 Acceptance and replay buffer
--------------------------------

Each replay buffer entry holds the fields of an accepted operation word
(opcode, clear, masks and tag), both operand vectors with their parities and
a poisoned flag. It is written at A+1 from I0 and freed when its operation
commits at E4, or when it is cancelled after a parity error.

``op_ready`` is registered and is also forced low by the asynchronously
asserted reset. It is 1 when all of the following hold:

* the unit is out of reset and the initial clear has committed,
* no retry is in progress and no fatal error has been seen,
* no accepted DRAIN is still reading checkpoints,
* at least 2 entries remain free after counting the operation in I0.

With back-to-back MACs ``op_ready`` stays 1, which gives 256 MACs per cycle.

6.2 Parity error and resend
---------------------------

A parity error cannot be repaired inside the unit, because the replay
buffer holds the same bytes. When a MAC at I1, fresh or replayed, has a
parity error on an enabled byte, or a ring parity injection matches it, the
operation is poisoned. It continues down the shadow pipeline with every mask
forced to 0 at I2, so no cell accumulates it. Its buffer entry is marked
poisoned, and every younger operation is cancelled and freed (the one in I0,
and during a replay every later buffer entry).

From the edge at which the poisoned operation leaves I1, the unit is in
discard mode for its tag. It drives ``op_ready`` by its usual rules
(Tournus-MMA interface, section 4.3) and drops every accepted operation
until one arrives with the poisoned tag. That operation is accepted
normally and ends discard mode. Because tags of uncommitted operations are unique, the first operation with
that tag is the core's resend.

When the poisoned operation reaches E4 and no older operation has aborted
it, the strip reports it for resend (Tournus-MMA interface, section 4.3) and
frees its entry. If an older operation aborts it first, it is replayed with
the others. A replayed entry whose poisoned flag is set is poisoned again at
I1 whatever its recheck gives, so the resend is always reported. A
replayed entry without the flag is checked again at I1, where a link error
fails again because the buffer holds the original bytes.

6.3 Residue and checkpoint errors
---------------------------------

A residue error is any tile's ``err_residue`` captured at E3 for the valid
MAC that is at E4 in the next cycle. It is reported at E4, and the operation
and every younger one are aborted. The strip invalidates I0 to E3 and pulses
``ctl_abort`` to the tiles. The retry sequencer then takes these steps:

1. It waits 2 cycles, for the E6 writes of older committed operations.
2. It pulses ``ctl_restore`` to every tile, waits at least 4 cycles and then
   until every ``err_busy`` is 0.
3. It replays the buffer entries from the failing operation to the newest,
   one per cycle into I1, with ``op_ready`` held at 0.
4. It ends the retry at the edge at which the last replayed operation
   reaches E4, or when the restore completes if nothing is replayed.

A second residue error on the same buffer entry within its own retry is
fatal. An error on another entry during a replay starts a new retry from
that entry.

A checkpoint error is an ``err_ckpt`` pulse from any tile captured at E3. It
is taken at E4 as an error of the oldest uncommitted operation, which is the
one at E4 if there is one and otherwise the oldest in flight or waiting for
replay. When there is none, the error is reported with tag 0, and the retry
is a restore followed by the replay of an operation accepted at the edge of
the error, if any (Tournus-MMA interface, section 4.2).

6.4 Priority and fatal errors
-----------------------------

Any ``err_ckpt_fatal`` pulse, and an uncorrectable word found by the top's
drain corrector, is fatal. After a fatal error the unit reports nothing more,
keeps ``op_ready`` at 0 and ends any retry, until ``rst_n``.

When several errors meet at one E4 edge, a fatal error is reported ahead of
a residue error, and a residue error ahead of a checkpoint error. The one
reported takes the others into the same abort. A poisoned operation at E4 is
reported for resend only when no residue or checkpoint abort takes it at
that edge.

6.5 Initial clear
-----------------

The accumulator, history and checkpoint registers are behind function gates,
so a reset cannot clear them. After ``rst_n`` is released and the tiles are
out of reset, the strip therefore issues one internal MAC with every row and
column enabled, clear set, zero operands and tag 0. It does not come from the
link, is not written to the replay buffer and is not subject to parity
injection. When it reaches E4 with no error it commits, and every
accumulator, residue and checkpoint then holds zero with a valid codeword.
Scrubbing starts and ``op_ready`` may rise. When any error is seen for it, it
is issued again with no restore, and nothing is reported on ``err_*``. The
repeat is counted in the retry count.

In the error-free case ``op_ready`` is first sampled high at the 20th ``clk``
edge after the first edge that samples ``rst_n`` high, when ``rst_n`` is
released away from a clock edge (one edge later is possible otherwise).
Counted from that edge as edge 0, the reset synchronizer releases at edge 1
and the strip's own reset stage at edge 2. The strip then waits 6 edges,
which cover the two register stages to the tiles and the tile's port
register, and the initial clear enters I1 at edge 9. It reaches E4 at edge
18, and the ``op_ready`` register takes 1 at edge 19. A repeated initial
clear delays it by the time of the repeat.

6.6 Checkpoint, restore and scrub
---------------------------------

A cell writes its checkpoint at E6 with the codeword in hist5, when the
operation in hist5 enabled the cell and was committed at E5. A restore
writes every accumulator with the corrected data of its checkpoint, and its
residue with the residue of that data. It runs through the tile's one corrector, one
word per cycle, pipelined. A single-bit error found by the restore is
corrected, the corrected codeword is written back and the tile's correction
count is incremented, with no ``err_ckpt`` pulse. An uncorrectable word gives
an ``err_ckpt_fatal`` pulse, and the accumulator takes the data bits as read.

Each tile scrubs one checkpoint word every 16 cycles, in the order 0 to 15.
A word with a single-bit error is written back corrected, counted and
reported by an ``err_ckpt`` pulse, which starts a retry. A word that cannot
be corrected gives an ``err_ckpt_fatal`` pulse. Scrubbing starts after the
tile's first ``ctl_commit`` since its reset, and stops while the tile
restores or is in a drain window. An E6 write has priority over a scrub
write-back, and a write-back to a word that was written after the scrub read
it is dropped.

6.7 Drain
---------

A DRAIN flows down the pipeline like a NOP and commits at E4. The drain
controller then raises ``ctl_drain`` to all 16 tiles, which stops scrubbing,
and lets a settling window pass. A scrub read in flight finishes in the
window, and the E6 writes of older operations are done before it ends. A
checkpoint error reported in the window is handled first by a restore-only
retry, and the drain continues after it.

The controller then reads the checkpoints by tile row. The 4 tiles of tile
row 0 each return words 0 to 15, then tile rows 1, 2 and 3 follow. The top
corrects the 4 words of a beat, adds the two readout codes and sends the beat
through a skid buffer as deep as the drain pipeline. Reads are paced by
credits (Tournus-MMA interface, section 3.2), so that with ``rd_ready`` held
at 1 the 64 beats leave with no bubble, and under back-pressure no beat is
lost. Beat b holds the words of tile row tr = b / 16 and word w = b mod 16.
The 32 bits of tile (tr, tc) sit in ``rd_data[32·tc+31:32·tc]`` and hold
accumulator (4·tr + w / 4, 4·tc + w mod 4).

A single-bit error in a drained word is corrected and counted in the drain
correction count, with no event. An uncorrectable word is fatal, and its beat
carries the data bits as read. A drain changes no accumulator or checkpoint.
``ctl_drain`` falls at the edge after the last read strobe, and
``op_ready`` may rise at the next edge.

7 Control ring
==============

7.1 Structure
-------------

The control ring is one serial shift register on ``ring_clk``. It runs
through the top's 32-bit segment and then the 16 tile segments of 16 bits in
the order (0,0), (0,1), (0,2), (0,3), (1,0) and on to (3,3), which gives
L = 288 positions. Every segment has shift bits, control bits written by
update and status bits loaded by capture. The positions and the protocol at
the ports are given in the Tournus-MMA interface, section 5.

The ring inputs are registered once at the top and broadcast to every
segment, where they are registered again, so an action takes effect in every
segment at the same edge. The top holds its segment and the broadcast idle
for 4 ring cycles after its synchronized reset release, so that the tiles'
delayed resets have ended before any action reaches them.

7.2 Tile segment
----------------

The control bits of a tile segment are given in the following table.

=======  ================  ====================================================
Bits     Field             Meaning
=======  ================  ====================================================
[0]      override          opens the T0, T1 and T2 clock gates
[1]      arm               injection fires once per rising edge
[3:2]    kind              0 residue, 1 checkpoint, 2 history, 3 operand
[7:4]    cell              target cell w
[13:8]   bit               target bit, 0 to 38
[14]     count clear       a rising edge clears the counts (release 1.1)
[15]     reserved          written as 0
=======  ================  ====================================================

The injection kinds act on the target cell as follows.

===========  ==================================================================
Kind         Effect
===========  ==================================================================
residue      predicted residue of the next enabled accumulate XOR 2'b01
checkpoint   bit ``bit`` of the checkpoint word flipped once, 2 edges after
             the injection fires
history      bit ``bit`` of the codeword of the next enabled operation
             flipped where that operation writes it into the checkpoint at E6
operand      bit ``bit[3:0]`` of the T1 operand register flipped at its next
             enabled load (0 to 7 row byte a, 8 to 15 column byte b)
===========  ==================================================================

An injection fires once for each rising edge of the synchronized arm bit,
so arm must be written 0 and then 1 to fire again. The kind, cell and bit
fields must be stable while arm is 1. They may be written by the same update
that raises arm, because the synchronizer delays the arm. An arm that is
already 1 when the clock domain of the tile leaves reset does not fire, and
neither does an arm that rises before the tile's first commit, which is the
initial clear. The clock domain copies the fields when it sees the arm rise,
and the injection then waits for its event.

Checkpoint and history flips reach the checkpoint through the tile's shared
write-back word, so the hist1 to hist5 flops are never flipped themselves. A
history flip marks its operation in the history, and an aborted operation
carries no flip. The operation's E6 write stores the clean codeword, and the
flip is written one edge later, which leaves the checkpoint word as an upset
in any history stage would. Any flip that meets an E6 write of the same word
is applied one edge later in the same way, and a further E6 write of the
word while it waits drops it. A restore read, a drain read or a corrected
write-back holds a flip until the read port is free.

The tile's status bits are given in the following table. Both counts
saturate at 255 and are cleared by ``rst_n`` and by a count clear
(section 7.5).

=======  ======================================================================
Bits     Count
=======  ======================================================================
[7:0]    residue errors of the tile (events at E2)
[15:8]   checkpoint corrections by scrub and restore
=======  ======================================================================

7.3 Top segment
---------------

The control bits of the top segment are given in the following table.

=======  ================  ====================================================
Bits     Field             Meaning
=======  ================  ====================================================
[0]      override          opens the I2 gates and the drain capture and
                           correct stages
[1]      parity arm        parity injection fires once per rising edge
[9:2]    parity tag        tag of the MAC to poison
[10]     replay only       fire only on a replayed issue
[11]     count clear       a rising edge clears the counts (release 1.1)
[31:12]  reserved          written as 0
=======  ================  ====================================================

The parity injection poisons the first MAC at I1 whose tag equals the
parity tag, and that is a replayed issue when bit 10 is set. The top's status
bits are given in the following table. Every count saturates at 255 and is
cleared by ``rst_n`` and by a count clear (section 7.5).

=======  ======================================================================
Bits     Count
=======  ======================================================================
[7:0]    parity errors reported for resend
[15:8]   retries (residue and checkpoint retries, repeated initial clears)
[23:16]  drain corrections
[31:24]  fatal errors
=======  ======================================================================

7.4 Crossings
-------------

Controls cross from ``ring_clk`` to ``clk`` through ``mma_sync`` two-flop
synchronizers of one bit each, used for the override bits and the arm bits.
The fields qualified by an arm are held stable while it is 1. Status crosses
from ``clk`` to ``ring_clk`` by a four-phase request and acknowledge
handshake with one synchronizer each way. The ring side keeps a status copy
that is refreshed continuously, and capture loads that copy. The core side
leaves reset with its request low and starts a transfer only when the
acknowledge is low, so the handshake recovers from a reset of either side
in any phase.

7.5 Count clear (release 1.1)
-----------------------------

Release 1.1 adds a count clear to each segment, and release 1.0 lacks it.
The service processor samples the error rates per interval, so it must read
and zero the counts while the unit runs, with every event in exactly one
interval. Reading and clearing in two ring operations would lose the events
between them, so the clear is carried out at the segment's own snapshot
edge, and the snapshot taken there is the interval's reading.

The count-clear bit (tile bit 14, top bit 11) is a new ``ring_clk`` control
flop. It crosses to ``clk`` through one more ``mma_sync``, as the arm bits
do, and an edge flop beside it turns a rising edge into a clear request. The
edge flop follows the synchronizer in reset too, so a bit that is already 1
at release does not clear. At the next snapshot edge the request loads every
count of the segment with that edge's own increment instead of the sum, and
opens the counts' clock gate, and the snapshot register stores a clear mark
beside the counts. When the ring side copies a marked snapshot it sets a hold
flag. While the hold is set a tile segment keeps its acknowledge high and the
top segment starts no request, so the copy keeps the clear snapshot and no
new snapshot is taken. The ring edge at which a capture loads the shift bits
clears the hold. The timing at the ports is given in the Tournus-MMA
interface, section 5.4.

A ring reset clears the control bit, the hold and the copy, and not the
counts. A core reset clears the counts and a pending request as in 1.0. No
port, pin, mode, clock or budget changes. The change is built as a
functional ECO on the signed-off routed databases of both levels
(section 15).

8 Clocks and modes
==================

The unit has two clocks and two modes, as given in the following table.

============  ==========================  ==========================
Clock         func mode                   shift mode
============  ==========================  ==========================
``clk``       0.9375 ns (1.0667 GHz)      10 ns (100 MHz)
``ring_clk``  4.0 ns (250 MHz)            10 ns (100 MHz)
============  ==========================  ==========================

The core clock is one third of the 3.2 GHz memory interface clock. The ring
clock is asynchronous to it. In the shift mode the tester drives both
clocks at one period and phase. ``scan_en`` is 1 while the chains shift,
which opens every clock gate through its ``SE`` pin, and 0 for a capture.
From release 1.3.2 on, the shift mode times ``scan_en`` as an input of
``clk`` with a 4.0 ns budget into every scan flop and gate test input of
both clocks, and the functional paths at the shift period with it. The
crossings between the clocks start at registers there too, and keep their
functional bound. Both modes are timed at the SS and FF corners with 28 ps
of setup uncertainty, 10 ps of hold uncertainty and 5% on-chip variation.

9 Resets
========

Each reset is asserted asynchronously, active low, and synchronized once at
the top (``mma_reset_sync``, 2 flops). It is sent to the tiles through 2
register stages, and each tile registers it again, so the tiles see
synchronous resets. The effect of each reset and its minimum assertion length
are given in the following table.

==============  ======================================================  ==============
Reset           Effect                                                  Minimum length
==============  ======================================================  ==============
``rst_n``       forces ``op_ready``, ``rd_valid`` and                   8 ``clk``
                ``err_valid`` to 0 at once and clears ``err_fatal``
                and ``err_retry``, the strip, the tiles' valid and
                enable bits, the counters and the scrub, drain and
                injection state, and loses the operations in flight
``ring_rst_n``  clears the ring's shift stages, its controls            8 ``ring_clk``
                (override off, arms 0) and its status copies
==============  ======================================================  ==============

For each reset, eight cycles of its own clock cover the 2 synchronizer flops,
the 2 distribution stages and the tile's port register, with a margin of 3. A core reset leaves the
accumulators, residues, history data and checkpoints as they were, and the
initial clear then sets them to zero.

Each reset alone leaves the other domain running. A ring reset in mid-traffic
changes no result and does not touch the core domain's counters. A core reset
leaves the ring's shift stages and controls as they were, and an arm that is
1 does not fire again after it. A status copy taken within 16 ring cycles
after an edge of ``rst_n`` may hold any mix of old and new counts.

10 Power
========

10.1 Clock gating
-----------------

A cell is enabled by a MAC when its row and its column are unmasked. A tile
is enabled when the operation is valid and at least one of its cells is
enabled. The clock gates are given in the following table.

===============================  ===========================  ========
Registers                        Gate enable                  Override
===============================  ===========================  ========
I2 bytes of a row or column      row or column enabled        top [0]
replay buffer entry              write of that entry          none
T0 tile input                    tile enable                  tile [0]
T1 cell operands                 cell enable                  tile [0]
T2 product                       cell enable of the op in T2  tile [0]
E0 accumulator and residue       cell enable                  none
hist1 to hist5                   enable of the op entering    none
checkpoint word                  E6 write or write-back       none
drain capture and correct        beat valid                   top [0]
skid buffer and ``rd_*``         beat load                    none
===============================  ===========================  ========

The input, issue, shadow pipeline, error, control and ring registers may run
on the free clock. A tile holds about 5,200 flops, of which 4,896 sit in the
gated cell registers (16 cells of 20 T1, 18 T2, 34 E0, 195 history and 39
checkpoint bits) and 94 in T0. With about 4,500 of the strip's 6,000 flops
gated as well, the gated share is about 94% against the limit of 90%.

10.2 Overrides
--------------

The ring overrides open only gates on registers whose contents are qualified
by a valid bit, so an override never changes a result. The accumulator,
residue, history and checkpoint gates take no override, because opening them
would reload a masked cell's held product and write it into the accumulator
and its residue together, with no error raised. The skid buffer and the
``rd_*`` port registers take none either, because opening them under
back-pressure would overwrite a beat that is still held.

10.3 Budget
-----------

Idle power must be at most 15% and partial-load power at most 35% of
full-load power, on the activity of the routed netlist. The three workloads
are the testbench's full-load, idle and partial-load runs (section 14.1).
SLVT cells must be at most 28% of the cells.

Let the full-load power be split into a part N that does not scale with the
masks (clock to the gates, ungated flops, scrub and the strip's work per
operation), the distribution D and the cells C, so that N + D + C = 1.
Partial load enables 8 of 16 rows and 8 of 16 columns. It runs a quarter of
the cells and half of the distribution, so

   N + D/2 + C/4 ≤ 0.35.

Substituting C = 1 - N - D gives 3N/4 + D/4 ≤ 0.10, that is

   N ≤ 0.133 - D/3.

The non-scaling share must therefore stay under 13.3% of full load minus a
third of the distribution's share. This is stricter than the idle target,
which holds N to 15%.

11 Floorplan
============

11.1 Tile
---------

The tile is square. Its side is set for 62% utilization of the routed cell
area, with scan flops, hold buffers, the clock tree and repair included. The
trial side follows from about 22,000 cells at about 0.17 um² each, which
give 3,740 um². At 62% they need 6,030 um², a square of 77.7 um. The trial
started at 78 um. Scan flops, hold buffers, the clock tree and repair grew
the cell area by 11% from synthesis to routing, so the trial routed the tile
at 84, 80 and 80.5 um and reached 55.9%, 62.6% and 62.0%. The side is
80.5 um until the first full pass fixes it on the frozen RTL.

Row operands and control enter on the west, column operands on the north,
and the readout and error leave on the east, so that operands flow east and
south across the tile as in the array. Every operand is registered at the
tile's edge and then fans out to four cells, so the placer is left to
arrange the cells. The routed tile holds each of the 16 cells as a cluster
of its own, but not in the array's order, with the checkpoint store in the
middle, between the cells whose histories it keeps, and the ring segment at
the south edge beside the ring pins. The tile routes on M1 to M6 and has its
power straps on M5 and M6, with power pins on M6. The pin sides are given in
the Tournus-MMA interface, section 8.

11.2 Top
--------

The top is a 4 x 4 grid of tiles under a control strip along the north edge.
Channels of 8 um, against a limit of 10 um, lie between the tiles, between
the strip and the first tile row, and around the west, east and south sides
of the grid. They hold only wires and repeaters.

The strip is 24 um high and spans the die. It holds about 6,000 flops (the
replay buffer alone has 12 x 334 bits) at about 0.36 um² as scan flops, and
about 6,000 other cells at about 0.11 um², about 2,800 um² in all. With
24% added for hold buffers, the clock tree and repair, it needs about
3,500 um², which at 50% utilization over the die width of 362 um is 20 um.
The strip is drawn 24 um high, because the horizontal runs of the operand
distribution share it with the strip's own wiring. The routed strip holds
4,049 um² of cells in its 8,708 um², a utilization of 46.5% against the
limit of 70%.

The die size follows from these figures, with the tile at 80.5 um:

* width 8 + 4 x 80.5 + 3 x 8 + 8 = 362 um,
* height 24 + 8 + 4 x 80.5 + 3 x 8 + 8 = 386 um.

The layout rounds the channels up to the placement grid, which gives a die
of 362.394 um x 386.910 um with channels of 8.0 to 8.6 um.

The strip is ordered by data flow. The operand and link pins sit over the
input registers in the middle of the north edge, and the replay buffer lies
below them. The issue stage and the distribution registers run along the
south side of the strip above the tile columns that they feed, and the
readout's capture and skid registers lie along the south side too, above the
tiles whose beats they take. The error collector and the retry sequencer sit
in the middle beside the clock pins, and their outputs run west to the
``err_*`` pins within the 515 ps budget. The top routes on M1 to M7.
Long vertical runs use M7 over the tile columns and drop into the channels
near the tile pins. Horizontal runs stay in the strip and the channels.

11.3 Power grid and IR drop
---------------------------

The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh that
reaches the tiles' M6 pins through M7. The supply is fed from a bump array
with each rail at a 50 um pitch in both directions, offset 25 um from the
other rail. Each bump is a 16 um pad on the M9 straps and is modelled as feed
points across the straps under the pad.

The static IR drop is limited to 3% per rail in all. Because the drops of
the two levels add, the limit is shared as 0.5% (3.2 mV) for the tile and
2.5% (15.8 mV) for the top.

12 Timing budgets
=================

12.1 Tile ports
---------------

Every tile port is registered inside the tile, except the clocks,
``scan_en`` and the ports that reach the T0 clock gate, which the
Tournus-MMA interface, section 8.1, lists. At each tile port 60% of the
period (0.5625 ns) is given to the top's wires and 40% (0.375 ns) to the
tile, so the tile's constraints put 0.5625 ns of input and output delay on
its clock-domain ports. The ring ports of the tile take 1.6 ns against
``ring_clk``. Flat timing across the hierarchy checks the real paths. Clock
paths are balanced so that the strip's registers and the tiles' registers
see the same mean arrival.

12.2 Top ports
--------------

The external delays of the top's ports in the func mode are given in the
following table. In the shift mode every port takes 40% of the 10 ns period
(4.0 ns), and from release 1.3.2 on this includes ``scan_en``. Every port
is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

==========================  ===========================  =========
Port group                  Ports                        Budget
==========================  ===========================  =========
operation link              ``op_valid``, ``op_data``,   420 ps
                            ``op_ready``
operand vectors             ``opnd_*``                   375 ps
readout                     ``rd_*``                     470 ps
error and retry             ``err_*``                    515 ps
ring                        ``ring_*`` on ``ring_clk``   1.6 ns
==========================  ===========================  =========

12.3 Crossings and exceptions
-----------------------------

Paths between ``clk`` and ``ring_clk`` in both directions, and from
``rst_n`` and ``ring_rst_n`` to their synchronizers, carry
``set_max_delay 0.9375 -ignore_clock_latency`` with ``set_false_path
-hold``. Every such path ends at a synchronizer or at data that a
synchronized bit qualifies, and the two clocks have no phase relation, so
hold is not checked on them. The bound of one core period keeps the skew of
the qualified fields below the two-flop delay of their arm. There are no
multicycle paths.

In the shift mode of release 1.3.2 the bound and the hold exception start
at the registers of each clock, and a hardened tile, which takes both
clocks, is left out of those lists. ``scan_en``, an input of ``clk``, is
then timed into the ``ring_clk`` flops with setup and hold, as the tester
drives both clocks at one period and phase.

13 Scan
=======

Every flop is an ASAP7 scan flop except those of ``mma_sync`` and
``mma_reset_sync``. Each tile has four chains on ``clk`` and one on
``ring_clk``. At the top the chains of each tile column are joined in
series from tile row 0 to tile row 3, and the top's own flops form four
``clk`` chains and one ``ring_clk`` chain. This gives 25 chains, mapped to
``scan_in`` and ``scan_out`` as given in the following table.

=========  ==================================================================
Index      Chain
=========  ==================================================================
4·c + k    tile column c, ``clk`` chain k (0 to 3), tiles (0,c) to (3,c)
16 + c     tile column c, ``ring_clk`` chain, tiles (0,c) to (3,c)
20 to 23   the top's ``clk`` chains
24         the top's ``ring_clk`` chain
=========  ==================================================================

In the RTL the top connects the tile scan ports in series in that order
(tile port index 4 is the ring chain) and ties the top's own ``scan_out``
bits low. The flow swaps in the scan flops and stitches the chains after
synthesis. Once the top's clock trees are built, each of its chains is
ordered again leaf by leaf, and the leaves from late to early clock arrival
in bands of 5 ps, so that a shift path sees almost no skew and needs no
hold buffer. The first and last flop of each chain keep their places. The longest chain runs down a tile column, about 4 x 1,300 flops,
and shifts in about 52 us at 100 MHz.

ECO 1 (release 1.1) adds five scan flops to each segment's chains and
leaves the count-clear synchronizer off them. The chain lengths of both
releases are given in the following table.

===========================  ==============  ==============
Chain                        Release 1.0     Release 1.1
===========================  ==============  ==============
tile ``clk`` chains 0 to 3   1,332, 1,332,   1,332, 1,335,
                             1,332, 1,333    1,332, 1,333
tile ``ring_clk`` chain      51              53
top chain 4·c + 1            5,328           5,340
top chains 16 to 19          204             212
top's own chain 21           1,774           1,777
top's own chain 24           94              96
===========================  ==============  ==============

The other chains keep their 1.0 lengths.

14 Verification
===============

14.1 Testbench runs
-------------------

The self-checking testbench ``mma_tb`` (``tb/mma_tb.sv``) checks the unit
against its reference model (``tb/mma_model_pkg.sv``) at every cycle and at
every port. Its runs are given in the following table. Each run has a
watchdog, and together they take about 30 to 40 s. Each ends with ``BENCH PASS``
as its last line, or prints ``BENCH FAIL``.

=====================  ========================================================
Plusargs               Content
=====================  ========================================================
+test=workload         every row and column enabled, back-to-back random MACs
                       and a DRAIN, printing ``FIGURE macs_per_cycle N`` over
                       the steady window, which must be 256
+test=idle             clock running after reset and the initial clear with no
                       operation, then one DRAIN of zeros
+test=partial          8 of 16 rows and 8 of 16 columns enabled, back-to-back
                       random MACs, then DRAIN
+test=retry            residue injection through the ring with a retry and a
                       bit-exact DRAIN, two errors close together, and a second
                       error on the same operation (fatal, then reset)
+test=parity           link parity error and ring parity injection on a fresh
                       and on a replayed operation, and the resend with
                       operations already on the link and a late core
+test=checkpoint       checkpoint injection in every tile with correction,
                       retry and exact counts, a flip timed at four offsets
                       against the E6 write of its word, a scrub write-back
                       against an E6 write, flipped check bits, a history
                       injection in the last MAC before DRAIN, double flips
                       in one word (fatal), and a scrub error while a drain
                       waits
+test=drain            DRAIN with ``rd_ready`` held high, toggling and held
                       low, MAC and DRAIN back to back, and the readout
                       override set under back-pressure
+test=reset            each reset alone in mid-traffic and mid-drain and both
                       together, at the minimum lengths, from a random start
                       and in each cycle of a ring-to-core transfer, with an
                       access in the first cycle after each reset
+test=masks            one full MAC, six with row 0 masked and a DRAIN, again
                       with a residue injection on the last, every override
                       set with mixed masks, idle gaps and one retry, and the
                       operand injection
+test=init             injection armed before the release of ``rst_n``, 100
                       idle cycles after reset with no unknown control output,
                       and the ``op_ready`` timing
+test=random +seed=1   random stream of MAC, NOP, DRAIN, masks and clears,
                       with random ``rd_ready``
+test=random +seed=2   the same with another seed
=====================  ========================================================

14.2 Gate-level runs
--------------------

The sign-off run repeats the testbench on the synthesized and the final
netlist, from three random start states and from all ones. The three
workloads on the routed netlist give the activity for the power ratios. A
short four-state simulation from an unknown state checks that no control
output is unknown after reset, and a scan shift simulation passes a pattern
through every chain.

14.3 Project checks
-------------------

The project's own scripts measure what the sign-off command does not, as
given in the following table.

=======================================  =====================================
Check                                    Limit
=======================================  =====================================
tile utilization and square outline      62%, square
channel widths                           10 um
pin sides                                section 11 and the interface
routing layers                           M6 tile, M7 top
scan chains, by shift simulation         25 chains at the top
control outputs after reset              none unknown
flat timing across the hierarchy         no negative slack
clock-gated flop share                   at least 90%
SLVT share                               at most 28%
clock-tree slew                          10% of the period, at most 320 ps, at every clock pin; 60 ps at register clock pins
clock arrival across the hierarchy       every register within 5% of the period (at least 30 ps) of the mean
retry test on the routed netlists        passes
idle and partial-load power ratios       15% and 35%
error latency                            4 cycles after E0, at most 5
=======================================  =====================================

Flat timing and the clock check read the routed top and all 16 tiles
together with their parasitics, in both modes at SS and FF, with the clocks
propagated through both levels' trees. The clock limits follow common
practice and the port budgets. A clock edge slower than a tenth of the
period spends a visible part of the cycle in the tree's variation, and the
kit's cells are characterized to 320 ps. Register clock pins keep the
60 ps to which the sign-off command holds them at the typical corner. A
register within 5% of the period of the mean arrival is a valid reference
for the port budgets (section 12), and the means of the strip and of the
tiles must agree as closely (section 12.1). Hold between any two registers
is checked on its real path by flat timing.

The commit, abort and replay rules of section 6 are model-checked with
Murphi models of the messages and of the strip's pipeline before the retry
sequencer's RTL is written. ``make model`` runs them outside CI. The
decisions that the models fix are those of section 6 and of the Tournus-MMA
interface: a replayed entry keeps its poisoned flag, a retry also ends when
its newest replayed entry is reported for resend, the drain's first read
strobe comes only after every checkpoint event that a scrub read in flight
can cause has been decided, and ``op_ready`` falls at the edge that accepts
a DRAIN. The pipeline model gives the scrub one cycle more latency than the
tile has, so its window (6 cycles) is one longer than the RTL's (5 cycles).

15 ECO 1
========

The count clear of section 7.5 is built as a functional ECO on the
signed-off routed databases of release 1.0. The 1.0 RTL, scripts and
sign-off configurations stay as they are, so ``make signoff`` at commit
401b554 rebuilds and signs off 1.0 first. The ECO's scripts stay in the
tree, outside the build of release 1.3.2. The RTL and testbench change is the patch
``eco/eco1.patch``, which make applies to a copy of the sources in
``build/eco1/src``.

Each level takes the change in the same steps, the tile first:

1. The patched RTL is synthesized with the 1.0 settings.
2. The registers that are new, or whose fan-in cone differs between the
   1.0 and the patched netlists, are listed, and their cones are copied
   from the patched netlist into the routed database. Registers match by
   name, and the copied gates and nets get new names. Gates of the 1.0
   cones that no longer drive anything are removed.
3. The new cells are placed near the pins that they connect, with every
   other cell locked. Only the fill and decap cells where they go are taken
   out.
4. The new scan flops are stitched into the nearest chain of their clock,
   the control flop and the hold flag into the level's ``ring_clk`` chain.
   The synchronizer flops stay off the chains.
5. The changed nets are routed incrementally, the ECO stage's timing repair
   runs on extracted parasitics, and the free rows are filled again.

The top then reads the ECO tile's timing views, whose abstract must equal
the 1.0 one, and takes its own patch the same way. Each level has an ECO
sign-off configuration with the same locked limits, a frozen table that
starts at the 1.0 routed database and keeps ports, pins, pin order,
outline, placement and clock tree, and exceptions for the new, removed
and moved cells with their reasons. Its own goals bound the cells added,
removed and moved and the nets rerouted. Release 1.1 is the ECO 1 layout
with its hand-off views.

16 Speed grade 1200 (release 1.2)
=================================

Speed grade 1200 clocks the unit at 1.2 GHz (0.8333 ns), one third of the
3.6 GHz interface clock of cores with DDR5-7200 memory, at the same SS corner
(0.63 V, 100 C). Release 1.2 is the unit at this grade with the function of
release 1.1, that is ``rtl/`` with ``eco/eco1.patch``. It is synthesized
afresh at the new period and laid out through the whole flow, so it is a new
layout and not an ECO. The 1.0667 GHz grade of releases 1.0 and 1.1 keeps
its sources, scripts and configurations, and rebuilds unchanged.

The grade needs one RTL change, ``eco/g1200.patch``, which make applies after
``eco/eco1.patch`` to a copy of the sources in ``build/g1200/src``. It moves
the decode of each tile's input clock-gate enable into the strip (section
16.2). No stage is added to the accumulate loop, to the error path or to any
operation, so every port keeps the cycle timing of the Tournus-MMA interface.
Clock, mode, module and port names are those of release 1.1. The grade has
its own constraints in ``constraints/g1200/``, its own build folders
``build/g1200/tile`` and ``build/g1200/top``, and its own sign-off
configurations ``signoff/mma_tile_g1200.toml`` and
``signoff/mma_top_g1200.toml``. Each of these includes the grade's own
locked limits and none of the 1.0667 GHz ones, whose clock would bind first.

16.1 Clocks and budgets
-----------------------

The vector register file, the issue stage and the recovery unit next to the
unit are closed at the same grade, and each keeps its share of the cycle.
The external delays of the top therefore scale by 0.8333/0.9375 = 8/9, and
are rounded up to the ps. Each tile port still gives 60% of the period to
the top's wires, 0.6 x 0.8333 ns = 0.49998 ns, and 40% to the tile. The
clock-tree limits of section 14.3 follow the period, which gives a slew
limit of 83.3 ps and a register spread of 41.67 ps. The uncertainties stay
at 28 ps and 10 ps, because jitter and margin do not shrink with the
period. The ring clock and the shift mode are unchanged. The figures of
both grades are given in the following table.

====================================  ==================  ==================
Figure                                1.0667 GHz          Speed grade 1200
====================================  ==================  ==================
``clk`` period, func mode             0.9375 ns           0.8333 ns
``ring_clk`` period, func mode        4.0 ns              4.0 ns
both clocks, shift mode               10 ns               10 ns
setup and hold uncertainty            28 ps, 10 ps        28 ps, 10 ps
crossings and reset paths             0.9375 ns           0.8333 ns
operand vectors                       375 ps              334 ps
operation link                        420 ps              374 ps
readout                               470 ps              418 ps
error and retry                       515 ps              458 ps
ring ports                            1.6 ns              1.6 ns
tile ports on ``clk`` (60%)           0.5625 ns           0.49998 ns
clock slew (10% of the period)        93.8 ps             83.3 ps
clock slew at register pins           60 ps               60 ps
register spread (5% of the period)    46.9 ps             41.67 ps
====================================  ==================  ==================

The top's scan ports on ``clk`` take the operand budget in the func mode,
334 ps at the grade, as they take 375 ps at 1.0667 GHz.

16.2 Tile enable pin
--------------------

In releases 1.0 and 1.1 the tile decodes the enable of its T0 clock gate
``u_gate_t0`` from ``ctl_valid``, ``ctl_drain`` and the masks, straight from
its ports. The strip's registers of these signals reach the gate's enable
over up to 450 um of channel, and must meet its setup against the gate's
clock pin. The tree clocks that pin earlier than the tile's registers, so the
path does not fit the 60/40 split of section 12.1. At 0.9375 ns it gave
the worst slack of an early placement of the top (-16.5 ps) and was met
only after the strip's cells were placed again (run P1, worst slack
+42.7 ps). The grade's period is 104 ps shorter, and neither sizing nor a
faster threshold shortens a 450 um wire.

The grade decodes each tile's enable in ``mma_distribution`` and sends it on
a new tile input, ``ctl_enable``, on the west edge with the other control
pins. For tile n = 4·r + c the register ``tile_enable[n]`` is reset to 0 and
loads at the edge at which the distribution register loads the tile's valid
and masks. It takes the AND of the following:

* the valid bit of the MAC being issued (``mac_valid``),
* the inverse of ``drain_next``, the value that the drain control's
  ``tile_drain`` register takes at the same edge,
* the OR of the row mask bits 4·r to 4·r+3,
* the OR of the column mask bits 4·c to 4·c+3.

A read strobe never enables a tile, because the drain window is open
whenever a strobe is issued. At the tile's pins ``ctl_enable`` therefore
equals in every cycle the decode that release 1.1 makes inside the tile from
the same pins, and no stage or latency is added (Tournus-MMA interface,
section 8.4). The pin drives the gate's enable with no logic between, so
the channel wire is the whole path. The ring's gate override of the tile
enters through the gate's test input together with ``scan_en``. This gate
is therefore the exception to the rule of section 1 that an override is
ORed into the enable.

The tile's constraints give ``ctl_enable`` the usual 0.49998 ns, counted
from the gate's own clock pin (``u_gate_t0.u_icg/CLK``) once the tree is
built. Its minimum of 0 counts from the clock port's edge, which comes
before every arrival in the tile, so hold is not relaxed. The tile's sign-off
configuration budgets the pin against that clock pin as well.

16.3 Timing closure
-------------------

In the released tile the worst paths of the E0 residue prediction (from
``clear_t2`` and ``acc``), of the checkpoint syndrome with its uncorrectable
flag and of the T1 to T2 multiplier ended at +30.5 ps, +32.5 ps and
+38.9 ps (run T2). At 0.8333 ns each must gain 65 to 74 ps, and the top's
paths into the tiles lose as much. The levers, in the order in which they
are tried, are given in the following table with their use at the grade.

=====  ==========================================================  ==========================
Order  Lever                                                       Use at the grade
=====  ==========================================================  ==========================
1      tile enable pin (section 16.2)                              RTL patch
2      SLVT cells on the critical cones, within the cap            tile and top
       (section 16.4)
3      sizing, with the scan flops ``SDFHx1`` to ``SDFHx4`` at     tile and top, the scan
       the L, R and SL thresholds free for the top's repairs       flops at the top only
4      clock gates of the DC family barred at the top              top
5      tree leaves of up to 32 registers within 40 um at the top   top
6      skew on purpose, where the path on the register's other     tried, none spent
       side has slack
6a     clock tree edits on the routed top: repeaters where a       top (ECO stage)
       buffer's input slew is over 80 ps, delay cells ahead of
       the root's branch to the strip
7      a copy of each tile-wide register with a fanout of 16       not needed
       cells (such as ``clear_t2``) for each cell row
8      restructure of the E0 loop                                  not made
=====  ==========================================================  ==========================

The tile uses the released settings unchanged with the grade's constraints,
and its synthesis and repair pick SLVT where a path needs it. It met timing
without the copies of ``clear_t2``. The top's settings for the grade are
sourced over the released ones (``flow/g1200/mma_top.tcl``). Synthesis still
maps every flop to ``DFFHQNx1``, because the scan swap replaces each flop
one for one, and the repairs then size the scan flops and change their
threshold. The strip's worst paths end at clock-gate enables. The kit's
gates of the DC family (``ICGx*DC``) need 58 to 72 ps of enable setup at SS,
against 34 to 41 ps for the others, so the top does not use them. The
strip's gates drive 130 to 340 registers through two or three levels of the
tree, and a gate's clock pin arrives up to 215 ps ahead of the registers
that feed its enable. Leaves of up to 32 registers within 40 um, against 16
within 20 um in release 1.0, take one level out of each gate's subtree. The
tree builder was allowed up to 20 ps of skew on purpose and spent none, so
the grade does not ask for it.

The tree builder's root buffer drives the strip with tile row 0 at 40 um
and tile rows 1 to 3 at 178 um. The strip and row 0 then arrive 28 ps
before the other tiles, which flat timing charges to the strip's input
ports, and the long branch breaks the slew limit. The ECO stage of the top
therefore edits the routed tree ahead of the last repair: a repeater midway
on every tree net whose load sees more than 80 ps of slew, and two BUFx4
ahead of the root's branch to the strip, which bring the strip and row 0
to the tiles' mean (``runs/g1200.rst``, section 5).

A restructure of the E0 loop comes last, and only where placed timing shows
that the other levers are not enough. Merging the product's partial products
into the accumulator addition changes what T2 holds. A carry-save pair that
wraps at 2^32 adds carry terms to the residue prediction of section 4, whose
present formula then fails. Such a change must re-derive the prediction,
repeat the exhaustive check of the predictor over every operand pair, and be
proven equal to the release 1.1 RTL by a sequential proof with the T2
invariant, on smtbmc z3. Placed and routed timing met without it at the
grade. The worst paths of each path class in the trial and final layouts are
kept in ``runs/g1200.rst``.

16.4 SLVT cells
---------------

Synthesis and repair may pick SLVT for any logic cell at both levels, and
the top's repairs may also give its scan flops the SL threshold. The limit
of section 10.3 applies, at most 28% of the cells of the unit. Release 1.1
uses 3.5%. The grade's layout uses 3.7% in the tile and 4.9% over the unit
(runs G7 and G17).

Power does not bind before that limit. Dynamic power rises by
1.2/1.0667 = 1.125 in every workload, so the ratios of release 1.1
(run R2, idle 6.6%, partial load 32.3%) hold at the grade. An SLVT cell of
the kit leaks about 20 nW at TT against about 2 nW for LVT. At the cap,
28% of about 413,000 cells, the added leakage is about 2.1 mW. Leakage added
alike to every workload lifts the partial-load ratio from 32.3% to 35% only
when it reaches 4.7% of full-load power, about 15 mW at the grade.

16.5 Floorplan and outline
--------------------------

The tile stays an 80.5 um square, which the grade's routed tile fills to 62.1%
(62.6% with the taps, as sign-off counts). The top keeps its outline of
362.394 um x 386.910 um, with the 4 x 4 grid, the 24 um strip along the north
edge and channels of 8 um. The pin groups and their edges are those of release
1.1 at both levels, with ``ctl_enable`` among the tile's control pins at the
middle of the west edge. The checkpoint store stays in the middle of the tile,
where it reaches all 16 cells. The layers and the power grid are those of
section 11.

The static IR drop rises with the current. From release 1.1's 0.38% at the
tile and 1.84% at the top, the factor of 1.125 gives estimates of about
0.43% and 2.1%, within the shares of 0.5% and 2.5% (section 11.3). The
grade's sign-off runs read 0.33% at the tile (run GW1) and 2.02% at the top
(run GW6). Run GW2 had read 0.56% at the top with the tiles' power missing.

16.6 Verification at the grade
------------------------------

The testbench of release 1.1 (``tb/`` with the bench part of
``eco/eco1.patch``) runs unchanged on the grade with ``+period_ns=0.8333``,
on the RTL and, in the sign-off run, on the grade's netlists. The grade's
RTL is proven to have the function of the release 1.1 RTL by the four
checks given in the following table (``tests/formal/g1200/``).

==============  ==================================================  ==============================
Check           Claim                                               Method
==============  ==================================================  ==============================
strip_enable    each ``tile_enable`` register of the strip equals   k-induction, smtbmc z3
                the decode of that tile's valid, drain and masks
top_enable      every tile's ``ctl_enable`` equals the release 1.1  k-induction, smtbmc z3
                decode of that tile's own pins
tile            the release 1.1 tile equals the grade tile with     equivalence checker, register
                ``ctl_enable`` decoded from its pins                by register
top             the release 1.1 top equals the grade top at every   equivalence checker, register
                output and tile pin, tiles as boxes                 by register
==============  ==================================================  ==============================

``make g1200-proof`` passes only when all four end in a proof. Every check
leaves ``scan_en`` free, so the proof holds in both modes of the RTL, in
which ``scan_en`` only opens the clock gates through their test inputs.
``make g1200-proof-bad`` applies two faults of ``tests/cases/g1200_proof/``,
each to its own copy of the grade tree, and passes only when every copy gives
a counterexample. ``drain_state.patch`` takes ``drain_next`` from the present
drain state instead of the next one, and ``shift_enable.patch`` holds the
tile enables low while ``scan_en`` is high. Both induction checks find each
fault, and no check that holds ``scan_en`` at 0 finds the second.

The first ``clk`` edge after power-up is not covered, because the T0 operand
registers have no reset and can load in one design and hold in the other.
The bytes that differ can reach the T1, T2 and accumulator registers of a
cell before the tile reset takes hold, and the initial clear overwrites all
of them before they are read, but no check proves this yet. A scan shift
leaves the flops in the same kind of state, so the core reset must follow a
shift before operations are sent.

The project's checks of section 14.3 run on the grade with its period and
clock rules (``make g1200-checks``). They are flat timing across the
hierarchy, the clock tree, scan shift, unknown control outputs after reset,
the gated and SLVT shares, the retry on the routed netlists and the three
power ratios at 1.2 GHz, which the grade's power report gives.

The make targets of the grade are given in the following table.

=====================  ===================================================================
Target                 Content
=====================  ===================================================================
``g1200-TARGET``       any level or check target with the grade's sources and settings
``g1200-proof``        the four checks of the grade's RTL
``g1200-proof-bad``    the same checks on the faulty copy, which must fail
=====================  ===================================================================

17 Revision B0 (release 1.3)
============================

Revision B0 is the next base of the 1.2 GHz grade, released as 1.3. It has
the function, sources, constraints, clocks, modes, ports, pins and budgets of
release 1.2, so the RTL, the testbench and the equivalence, coverage and
mutant runs judge the same logic. Both levels are laid out again with three
changes: spare-cell clusters, a top ``clk`` distribution built by script,
and a strip cut to 20.25 um. The revision has its own build folders
``build/b0/tile`` and ``build/b0/top``, its settings in ``flow/b0/`` and its
sign-off configurations ``signoff/mma_tile_b0.toml`` and
``signoff/mma_top_b0.toml``. The top's configuration includes the grade's
locked limits and the revision's own outline goal
(``signoff/mma_top_b0.limits.toml``), so that release 1.2 keeps passing its
own. Releases 1.0 to 1.2 keep their sources, scripts and configurations.

17.1 Spare cells
----------------

The spares serve control fixes of the size of the ECO 1 cones. They stand
in clusters, each with the cells given in the following table.

=====================  =====  =========================================================
Cell                   Count  Use
=====================  =====  =========================================================
SDFHx1_ASAP7_75t_R     2      scan flops on ``clk``, stitched into a chain
NAND2x1, NOR2x1        2 + 2  gates of any polarity
AOI21x1, OAI21x1       1 + 1  compound gates
AO22x1                 2      a multiplexer with its select and its inverse
XOR2x2 (L flavour)     2      parity and compare terms
INVx1                  2      inverters
BUFx4                  1      a buffer of middle drive, also for timing repair of a fix
TIEHIx1, TIELOx1       1 + 1  ties of every spare input
=====================  =====  =========================================================

The cluster beside each level's ring segment also holds two scan flops on
``ring_clk`` and two unscanned DFFHQNx1 on ``clk`` for a new synchronizer.
The R flavour XOR2 cells are barred at both levels, so the L flavour serves.

The clusters are created by ``flow/common/spares.tcl`` right after the first
global placement, before the scan chains are stitched. The tile has 18
clusters: one at the centroid of each MAC cell's own cells, one beside the
ring segment and one beside the checkpoint store. The strip has 12, spaced
evenly along its width at its mid-height, with the ring extras in the one
nearest the top's ring segment. Each cluster goes to the least used
placement bin within a few microns of its point (4 um bins within 5 um at
the tile, 6.75 um bins within 8 um in the strip), so that it does not push
the datapath cones apart. The gates and ties are placed on legal sites,
then fixed and marked dont_touch with their tie nets, so that placement and
repair leave them. The flops stay free for the tree builder and the
repairs. Their clock pins are on the port net of their clock, so they end on
the ungated root branch, and the stitcher puts each scan spare into the
nearest chain of its clock. A spare flop may be sized by repair like any
other flop. The unscanned pair stays off the chains.

The tile holds 310 spare cells (40.4 um2, 1.3% of its cells) and the strip
208 (27.4 um2). The routed tile fills 63.1% of its outline with the taps
(62.6% in release 1.2). The ungated spare flops lower the gated share from
96.8% to 96.1% at both levels.

17.2 Top clock distribution
---------------------------

``flow/b0/top_clock.tcl`` builds the top's ``clk`` distribution in the
clock tree stage from coordinates computed from the tile grid. Every cell of
the trunk and H-tree is a BUFx12f, placed on a free site in a channel, fixed
and routed with the tree's double-spacing rule. The trunk runs from the
``clk`` pin at the north centre down the middle vertical channel, with a
cell under the strip and one at each row channel down to the grid's middle.
The tiles' clock pins lie on their west edges, so the H-tree is centred on
the mean of the four west channels rather than on the grid. Its root drives
one half for each pair of tile columns, each half one quadrant buffer for
each pair of rows, and each quadrant buffer four leaves, one per tile, in
the channel west of the tile's column. Every tile pin therefore sees the
same cells and wire lengths, and the 16 pins arrive within 9 ps of each
other after routing. A leaf for both tiles of a column gave 63 ps of slew at
their pins, one leaf per tile 45 to 49 ps.

The strip's tree hangs from a tap of the first trunk cell. The tree builder
runs twice with an explicit list of nets. The first pass builds every gated
net of both clocks (73 gates), with at most 100 um between tree cells. The
second builds from the strip's tap and from a tap beside the ``ring_clk``
pin, with at most 80 um, and balances the gates' clock pins against the
ungated registers with the delay that it found below each gate. Delay cells
ahead of the strip's tap then set the strip's mean arrival against the
tiles' mean (tile pin arrival plus the inner latency of the tile's timing
view), computed from the placed tree with a bias of 48 ps. Of these, 33 ps
correct the placement estimate, which reads the tiles later than
extraction does, and 15 ps keep the die's mean, which the tiles' registers
set, close enough to the latest strip registers.

The readout's six skid gates take their enable from ``rd_ready``, whose
budget counts from the strip's mean arrival, while their clock pins stand
well ahead of their registers above their subtrees. Each gate drives 129
registers across the readout's width, so the first pass builds its subtree
with leaves of up to 64 registers within 80 um, which takes one level out,
and in release 1.3 each gate got a delay cell of about 20 ps on its clock
pin (useful skew). Their registers kept over 90 ps of setup slack as
launchers, and a larger delay put them over the spread limit. Release
1.3.1 drops the delay (section 17.6). The scan enable tree is repaired with ``scan_en`` free in the tree
stage, because the functional constraints hold it at 0 and the repairs
otherwise see no slew on the nets that reach the tiles.

The grade's clock edits on the routed top are not run for B0, because the
routed tree meets the clock rules without them. The ECO stage of B0 edits
data nets instead: each load pin over the slew limit on the extracted
routed wires gets a repeater midway from its driver, ahead of the repair on
extracted wires. Two distribution nets along the strip's lowest row, where
M4 is nearly full, needed one each.

17.3 Strip height and outline
-----------------------------

The strip's height is derived from release 1.2's routed top by
``make b0-strip-height``, which writes ``flow/b0/strip_height.rpt`` and
compares it with the committed copy. Three bounds are taken in whole rows of
0.27 um, as given in the following table.

=================================  ====  ==========  ====================================
Bound                              Rows  Height um   Source
=================================  ====  ==========  ====================================
Horizontal track demand            68    18.36       global routes across the strip, M4
                                                     binds (301 guides at the peak column)
Cell area with spares at 62%       67    18.09       4,024.9 um2 of strip cells and
                                                     27.7 um2 of spares
North row of VDD bumps             75    20.25       pads up to 383.0 um, feed points at
                                                     369 to 381 um
=================================  ====  ==========  ====================================

The bump row binds, so the strip is 20.25 um high and the die 362.394 um x
383.130 um (138,844.01 um2), 3.78 um lower than release 1.2's. The bump file
of releases 1.0 to 1.2 serves unchanged, because every pad and feed point
lies on the lower die. The channel under the strip stays 8.06 um. At this
height M4 carries up to 90% of its free tracks at the busiest column, so
the strip's routing has little spare capacity on that layer.

17.4 Spares for ECO 2
---------------------

``make b0-eco2-spares`` lists, from the routed B0 tile, the free spares
within 20 um of the ring segment's control register and of the E2 residue
error flop, with the share of M2 to M4 that routed wires already use
between them (``flow/b0/eco2_spares.rpt``). On the tile of release 1.3.2
the ring cluster lies 9 to 14 um from the control register and holds the
``ring_clk`` flop, the AO22 and the unscanned pair that ECO 2 needs. The
cluster of cell (2,3) lies 9 to 11 um from the E2 flop and holds its NOR2
and inverter. Routes between them use at most 34% of the track length on M2
to M4, so a fix is expected to stay on M1 to M4 and their vias. No trial route
of the ECO nets was made.

17.5 Verification and sign-off
------------------------------

The testbench runs on B0's netlists with ``+period_ns=0.8333`` in the
sign-off runs. The project's checks of section 14.3 run on B0 with the
grade's period (``make b0-checks``), together with the spare check and the
floorplan check of the lower strip. The spare check reports, for each
level, the clusters and their cells by function, every spare input tied
and every spare gate output open, each scan spare on a chain of its own
clock and the unscanned pair on none, and the largest distance from a
register to its nearest cluster (bars of 20 um at the tile and 25 um in the
strip). ``make checks-bad-spares`` shows it failing on a hand-made bad
input.

The make targets of the revision are given in the following table.

========================  ===================================================================
Target                    Content
========================  ===================================================================
``signoff-b0``            B0 alone: layout, sign-off of both levels and its checks
``b0-checks``             the project's checks on B0, with spares and the floorplan
``b0-strip-height``       the strip height from release 1.2's data, against the committed report
``b0-eco2-spares``        the spares for ECO 2, against the committed list
``b0-west-stage-size``    the west port stage's size by query on a routed top
``b0-check-west-stage``   the west port stage's region on the routed top, its members
                          and utilization
``b0-west-congestion``    the routed track use over the strip's west end
``b0-doc-images``         the routed top and the placement of both levels with the spares
``signoff``               release 1.3.2: both levels to GDS, their sign-off and the checks
                          of ``b0-checks``
``handoff``               the views of release 1.3.2 in ``build/handoff-1.3.2``
========================  ===================================================================

17.6 West port stage (release 1.3.1)
------------------------------------

Section 6 places the readout, the error collector and the retry sequencer
at the strip's west end, next to the ``err_*`` pins at the north end of the
west edge and the ``rd_*`` pins below them. In release 1.3 the strip's cells
were fenced into the strip and otherwise placed freely, so the registers
that drive ``err_tag`` stood about 225 um from their pins and ``rd_ready``
entered 206 um from the skid gates, and flat timing missed on those ports.
Release 1.3.1 gives the port stage a region of its own at the west end of
the strip, beside the strip's fence.

The stage is found on the netlist by a query in ``flow/b0/west_stage.tcl``,
which the floorplan runs after the scan swap. It takes the registers in the
fan-in of every output port on the west edge up to the first register, the
registers and clock gates in the fan-out of ``rd_ready`` up to the first
register or gate enable, the registers below those gates (the six 129-bit
skid entries), and ``retry_active`` and the collector's ``fatal_q`` by name.
It then adds the clock gate of each register of the stage, and every cell
that is not a register and whose loads all lie in the stage, until none is
added. A register is never added by that rule, so the readout's capture
and correction registers and the collector's capture registers stay free.
The trace from the ports stops at the core reset's synchronizer without
taking it in, because that register drives every reset of the unit. The
members on the synthesized netlist are given in the following table
(``build/b0/top/west_stage.rpt``).

================  =========  =====  =========  =====  ==========
Unit              Registers  Gates  Repeaters  Logic  Area (um2)
================  =========  =====  =========  =====  ==========
top level         0          0      0          4      0.38
u_collector       13         1      14         16     7.28
u_readout         930        7      309        813    469.24
u_replay_buffer   0          0      12         40     6.47
u_sequencer       1          0      0          0      0.36
total             944        8      335        873    483.74
================  =========  =====  =========  =====  ==========

The readout's members are the 774 skid registers, its port registers with
their output multiplexer, the two ECC encoders and the reset gating, and
the skid gates, the port gate and the correction gate. The collector gives
the ``err_*`` registers with the event gate, and the replay buffer the
logic that feeds ``err_tag`` alone.

The region's width comes from the same query on release 1.3's routed top,
whose stage holds 3,316 cells and 638.08 um2 with its repair, hold and tree
cells. At the top's placement density of 60% over the strip's 20.25 um that
needs 52.542 um, 973 sites (``flow/b0/west_stage_size.rpt``,
``make b0-west-stage-size``). The region is 52.542 um x 20.250 um at the
die's west edge over the strip's full height, and the strip's fence starts
at its east edge. Cells that repair, the tree builder and hold repair add
join the fence in which they stand, the region's included. The spare line
keeps its twelve points over the region and the strip together, so
clusters ``strip_00`` and ``strip_01`` stand in the region and their flops
join the stage's group.

The scan enable buffers are placed at the centre of their loads when the
chains are stitched, so that they join the fence of their loads. Unplaced,
they had no room in the strip, whose rows the two fences fill, and went to
the channels, where 60 of their nets crossed the channel between tile
columns 1 and 2 and overflowed it at global route.

With the stage at the west end, the error collector, the drain control and
the retry sequencer follow it, so the drain's paths from the correction
registers of tile column 3 into the issue stage, the replay entry gates and
the tile enables cross the strip twice. The timing-driven placement weights
nets from 30% of the endpoints rather than 10%, and the setup repairs close
every end that can meet rather than stopping where the worst end looks out
of reach.

The skid gates' delay cells of release 1.3 are dropped, because
``rd_ready`` now runs a few tens of um to them. The tiles' bias of the
strip's tap stays at 48 ps.

17.7 Release 1.3.2
------------------

Release 1.3.2 is revision B0 with five mends of the RTL at the ports and
scan enable timed in the shift mode. The mends are a patch
(``eco/release132.patch``) that make applies after ECO 1 and the grade's
patch to B0's own copy of the sources, with their tests in a patch of the
testbench (``eco/release132_tests.patch``). They are given in the
following table.

===================  ==========================================  =====================================
Unit                 Mend                                        Rule
===================  ==========================================  =====================================
``mma_top``          ``err_retry`` and ``err_fatal`` masked by   interface, section 6
                     the synchronized core reset
``mma_tile``         the residue count steps for the first       interface, section 5.3
                     failure since the last abort, and after
                     the first commit only once per error
error collector      a checkpoint event with no live buffer      specification, section 6.3
                     entry takes the tag of the operation kept
                     in I0
issue stage          the parity injection fires only once the    integration notes, section 4.3
                     initial clear has committed
issue stage          tag and replay flag copied into ``clk``     interface, section 5.3
                     registers at the firing edge
===================  ==========================================  =====================================

Before the first commit only the initial clear is in flight, and a
failure repeats it with no abort, so the tile counts every such failure.
After it, every counted residue error is followed by an abort (or by a
fatal error), which clears the tile's mark. The copies of the parity fields
are the ``to`` registers of the crossing from the ring's control register,
so no comparison reads the ring's bits live.

In the shift mode ``scan_en`` is an input of ``clk`` with the 4.0 ns budget
(section 8), and the crossing bound starts at each clock's registers. The
tile's repairs give ``scan_en`` the shift mode's earliest arrival
(``scan_enable_timed``), and its port gets a buffer of its own, since the
first routed tile missed hold by 33 ps at SS from ``scan_en`` into two
accumulator flops behind a late gated clock. The top's flops meet that
hold through the enable tree's delay, so the top leaves it out. With it,
the top's repair on extracted wires undid its later rounds and left hold
at -1.2 ps at sign-off.

Every wire of the strip tap's tree from a builder's buffer that is longer
than 60 um gets a repeater midway (``strip_repeat_distance``), because the
tree builder can leave first-level buffers over 120 um from the tree's
root buffer, and a wire of 72.8 um already gives 83.4 ps of slew at SS.
The trees below the clock gates are left as built. The builder balances
gated against ungated registers only to within a buffer level, so each
replay buffer entry gate whose registers come more than 10 ps after the
strip's mean, by the placement estimate, takes its clock from one level up
the builder's tree (``gate_balance``). On the top of release 1.3.2 every
entry gate stands within that window, the spread is 40.4 ps at SS and the
worst clock slew 72.8 ps, inside the limits of section 16.1.

The tile adds spare clusters until every point of its core, on a 1 um grid,
lies within 18 um of a placed cluster (``spare_reach``,
``spare_reach_grid``), so that no register can be placed out of reach. The
clusters of the cell modules' centroids leave the edges and corners
uncovered, and the tile of release 1.3.2 gets seven clusters there, 25 in
all. Its farthest register stands 15.8 um from a cluster, within the
tile's bar of 20 um (section 17.5).

The port budgets of section 12.2 count from the register whose clock
arrival lies nearest the tree's mean at every corner, which the
constraints pick as they are read. Every stage from the clock tree on
reads them again once its wires are priced, ahead of its repairs. Read
before that, they pick by the cells' delays alone, which can leave the
register tens of picoseconds from the mean at FF, so that the repairs pad
outputs for hold and flat timing misses their setup.
