.. ===========================================================================
.. interface.rst
.. Tournus-MMA ports, timing and concurrent requests
.. ===========================================================================

=====================
Tournus-MMA interface
=====================

1 Top ports
===========

The core's issue stage sends one matrix operation per cycle to ``mma_top``
over a 64-bit valid and ready link, with a row vector and a column vector
of sixteen signed INT8 values. Results return over a 128-bit valid and ready
readout, and errors are reported on a set of event and level outputs. A
serial ring on its own clock holds overrides, error injection and counters.
The architecture, the pipeline and the codes are given in the Tournus-MMA
specification.

Every port is sampled or driven on the rising edge of its clock. The ports
of ``mma_top`` are given in the following table. Budgets are external delays
in the func mode (Tournus-MMA specification, section 12.2) of a core at
1.0667 GHz. A core at 1.2 GHz (0.8333 ns) takes 8/9 of each, rounded up to
the picosecond (Tournus-MMA integration notes, section 2.2). Scan ports
take 4.0 ns in the shift mode. ``scan_en`` is timed in the shift mode
alone, against ``clk`` into the scan flops and clock gate test inputs of
both clocks.

==================  ===  =====  =====  ============  =======  ==============================================
Port                Dir  Width  Side   Clock         Budget   Meaning
==================  ===  =====  =====  ============  =======  ==============================================
``clk``             in   1      north                         core clock, 0.9375 ns or 0.8333 ns
``rst_n``           in   1      north  async                  core reset, active low
``op_valid``        in   1      north  ``clk``       420 ps   operation valid
``op_data``         in   64     north  ``clk``       420 ps   operation word (section 1.1)
``op_ready``        out  1      north  ``clk``       420 ps   the unit can accept an operation
``opnd_row_data``   in   128    north  ``clk``       375 ps   row operands, byte k for row k
``opnd_row_par``    in   16     north  ``clk``       375 ps   odd parity of each row byte
``opnd_col_data``   in   128    north  ``clk``       375 ps   column operands, byte k for column k
``opnd_col_par``    in   16     north  ``clk``       375 ps   odd parity of each column byte
``rd_valid``        out  1      west   ``clk``       470 ps   readout beat valid
``rd_data``         out  128    west   ``clk``       470 ps   readout beat
``rd_ecc``          out  16     west   ``clk``       470 ps   two (72,64) codes
``rd_last``         out  1      west   ``clk``       470 ps   last beat of a drain (beat 63)
``rd_ready``        in   1      west   ``clk``       470 ps   the core takes the beat
``err_valid``       out  1      west   ``clk``       515 ps   one-cycle pulse for each reported event
``err_tag``         out  8      west   ``clk``       515 ps   tag of the event
``err_kind``        out  2      west   ``clk``       515 ps   kind of the event (section 4.1)
``err_retry``       out  1      west   ``clk``       515 ps   restore and replay in progress
``err_resend``      out  1      west   ``clk``       515 ps   with ``err_valid``, resend from ``err_tag``
``err_fatal``       out  1      west   ``clk``       515 ps   fatal error, held until ``rst_n``
``ring_clk``        in   1      south                         ring clock, 4.0 ns, asynchronous to ``clk``
``ring_rst_n``      in   1      south  async                  ring reset, active low
``ring_in``         in   1      south  ``ring_clk``  1.6 ns   serial data into the ring
``ring_shift``      in   1      south  ``ring_clk``  1.6 ns   shift the ring
``ring_update``     in   1      south  ``ring_clk``  1.6 ns   copy the shift bits into the controls
``ring_capture``    in   1      south  ``ring_clk``  1.6 ns   copy the status into the shift bits
``ring_out``        out  1      south  ``ring_clk``  1.6 ns   serial data out of the ring
``scan_en``         in   1      south  ``clk``       4.0 ns   scan enable, 0 in the func mode
``scan_in``         in   25     south                         scan chain inputs (section 1.3)
``scan_out``        out  25     south                         scan chain outputs, tied low in the RTL
==================  ===  =====  =====  ============  =======  ==============================================

The link, operand, clock and reset pins sit on the north edge, with
``clk`` and ``rst_n`` at its centre. The readout and error pins sit at the
north end of the west edge.

1.1 Operation word
------------------

The fields of ``op_data`` are given in the following table.

=========  ===========  ========================================================
Bits       Field        Meaning
=========  ===========  ========================================================
[3:0]      opcode       4'h0 NOP, 4'h1 MAC, 4'h2 DRAIN, other values run as NOP
[4]        clear        MAC only, enabled cells start from 0
[20:5]     row_mask     bit R enables row R
[36:21]    col_mask     bit C enables column C
[44:37]    tag          identifies the operation in error reports
[63:45]    reserved     must be zero, ignored
=========  ===========  ========================================================

A MAC adds a(R)·b(C) into accumulator (R, C) for every cell with
``row_mask[R]`` and ``col_mask[C]`` both set, where a(R) is byte R of
``opnd_row_data`` and b(C) is byte C of ``opnd_col_data``. The sum is the
32-bit two's-complement sum, which wraps. With clear set, each enabled cell
starts from 0. A NOP and a DRAIN enable no cell, and a MAC with no row or no
column set changes nothing. The tags of operations that are not yet
committed must be unique. This is the core's duty, and the tag is otherwise
free.

1.2 Operand vectors
-------------------

The operand vectors and their parities are sampled at the same edge as the
operation and matter only for a MAC. Parity is checked only on the bytes of
enabled rows and columns, with the odd parity of the Tournus-MMA
specification, section 5.1.

1.3 Scan ports
--------------

The 25 scan chains are mapped to ``scan_in`` and ``scan_out`` as given in
the Tournus-MMA specification, section 13. In the func mode ``scan_en`` must
be 0 and ``scan_in`` is ignored.

2 Operations
============

2.1 Timing convention
---------------------

Edges are rising edges of ``clk``. An input is sampled at an edge. An
output "at edge X" is the value that a register takes at X, which the core
samples at X+1. An operation is accepted at edge A when ``op_valid`` and
``op_ready`` are both 1 in the cycle before A. While ``op_ready`` is 0 the
core may change or withdraw ``op_valid`` and ``op_data``.

2.2 MAC
-------

A MAC flows through the unit in a fixed number of cycles and is never
stalled. Its events at the top and tile ports are given in the following
table. The register stages behind them are given in the Tournus-MMA
specification, section 3.

=====  ============================================  =====================================
Edge   Top ports                                     Tile ports
=====  ============================================  =====================================
A      ``op_data``, operands and parities sampled
A+2                                                  ``ctl_*``, masks, bytes and residues
                                                     driven by the top
A+3                                                  sampled by the tile
A+6                                                  accumulate edge in every enabled cell
A+8                                                  ``err_residue`` driven by the tile
A+9                                                  ``err_residue`` sampled by the top
A+10   ``err_*`` for the MAC, or no event            ``ctl_commit`` driven by the top
A+11                                                 ``ctl_commit`` sampled by the tile
A+12                                                 checkpoint written
=====  ============================================  =====================================

The core commits the operation at A+10 when no event is reported for it at
that edge. With back-to-back
MACs ``op_ready`` stays 1 and the unit does 256 MACs per cycle.

2.3 Acceptance
--------------

The rules for ``op_ready`` are given in the Tournus-MMA specification,
section 6.1. The port-visible results are these:

* ``op_ready`` is 0 while ``rst_n`` is 0, and rises after its release at
  the edge given in the Tournus-MMA specification, section 6.5.
* ``op_ready`` falls at the acceptance edge of a DRAIN, so no operation is
  accepted at the next edge.
* ``op_ready`` falls at the edge of a residue or checkpoint event (edge E in
  section 4.2), and an operation accepted at E itself is kept and replayed.
* ``op_ready`` stays 0 after a fatal error.

3 Readout
=========

3.1 Drain
---------

A DRAIN commits at E4 like a NOP and then reads every checkpoint. The
nominal timing of a drain with ``rd_ready`` held at 1 and no error is given
in the following table. D is the DRAIN's E4 edge (D = A+10), at which
``ctl_drain`` rises, and S is the edge of the first read strobe.

=========  ===================================================================
Edge       Event
=========  ===================================================================
A          DRAIN accepted, ``op_ready`` falls
D = A+10   DRAIN at E4, committed, no event, ``ctl_drain`` rises at the top
D+1        ``ctl_drain`` sampled by the tiles, scrubbing stops
D+1..D+5   settling window, in which a checkpoint event delays S
S = D+6    first read strobe to tile row 0
S+2        tile row 0 drives word 0 on ``rd_word``
S+5        beat 0 on ``rd_*`` (A+21)
S+5+b      beat b, for b = 0 to 63
S+63       last strobe (tile row 3, word 15)
S+64       ``ctl_drain`` falls
S+65       ``op_ready`` rises
S+68       beat 63 with ``rd_last`` = 1 (A+84)
=========  ===================================================================

The settling window is sized from the tile's scrub timing. A scrub read
issued at the edge at which a tile samples ``ctl_drain`` (D+1) gives its
``err_ckpt`` pulse after D+3. The strip captures it at D+4 and decides it
at D+5, so a checkpoint event that a scrub read in flight can cause is
always decided before the first strobe.

The binding rules of the readout are these:

* Beats leave in order b = 0 to 63, with the contents given in the
  Tournus-MMA specification, section 6.7, and ``rd_ecc`` as in its section
  5.3. ``rd_last`` is 1 on beat 63 alone.
* A drain returns every accumulator as left by the operations accepted
  before the DRAIN. A MAC accepted at the edge before the DRAIN is included.
* With ``rd_ready`` held at 1 the 64 beats are offered on 64 consecutive
  edges.
* Beat 0 is offered no later than 16 edges after the DRAIN's E4 edge when no
  checkpoint event is reported in the settling window.
* ``op_ready`` stays 0 from the DRAIN's acceptance until at least beat 0 is
  offered, and rises no later than the edge after beat 63 is taken.

3.2 Back-pressure
-----------------

A beat is taken at an edge at which ``rd_valid`` and ``rd_ready`` are both
1. While ``rd_valid`` is 1 and ``rd_ready`` is 0, ``rd_data``, ``rd_ecc`` and
``rd_last`` hold the offered beat, so no beat is lost however ``rd_ready``
toggles. While ``rd_valid`` is 0 the three outputs keep the last beat, and
they are 0 after ``rst_n``.

The read strobes are paced by credits. A strobe is issued at exactly the
edges X from D+6 on (section 3.1) at which fewer than 64 strobes have been
issued, no retry runs (``err_retry`` is 0 at X-1 and at X), and fewer than 7
of the beats strobed before X have not been taken before X. ``ctl_drain``,
which holds off the scrub slots (section 8.3), falls at the edge after the
last strobe.

4 Errors
========

4.1 Events
----------

Each event is a one-cycle pulse of ``err_valid`` at an E4 edge, with
``err_kind`` and ``err_tag``. The kinds are given in the following table.

======  ========================  ==========================================  ====================
Kind    Cause                     ``err_tag``                                 Effect
======  ========================  ==========================================  ====================
0       residue error             the failing MAC                             retry
1       parity error              the poisoned MAC                            resend
2       correctable checkpoint    oldest uncommitted operation, or 0          retry
3       uncorrectable checkpoint  0                                           fatal
======  ========================  ==========================================  ====================

A second residue error on the same operation within its own retry is
reported with kind 0, its tag and ``err_fatal``. ``err_tag`` and
``err_kind`` keep the values of the last event and are 0 after ``rst_n``.
``err_resend`` is 1 only with ``err_valid``. ``err_retry`` and ``err_fatal``
are levels. After a fatal event nothing more is reported until ``rst_n``.

4.2 Retry
---------

A residue error on the MAC F accepted at A is reported at E = A+10. The
timing of the retry is given in the following table, where n is the number
of buffer entries from F to the newest accepted operation, including one
accepted at E.

==========  =====================================================  ==============================
Edge        Top ports                                              Tile ports
==========  =====================================================  ==============================
E           ``err_valid`` 1, ``err_kind`` 0, ``err_tag`` F,        ``ctl_abort`` driven
            ``err_retry`` rises, ``op_ready`` falls
E+1                                                                ``ctl_abort`` sampled, older
                                                                   operation's checkpoint written
E+2                                                                ``ctl_restore`` driven
E+3                                                                ``ctl_restore`` sampled
E+4                                                                ``err_busy`` rises, word 0
                                                                   read for the restore
E+19                                                               word 15 read
E+21                                                               ``err_busy`` falls
Q = E+23                                                           every ``err_busy`` seen 0
Q+1..Q+n    entries F to the newest replayed into I1
Q+10..      replayed operations reach E4, with their own events
Q+n+9       ``err_retry`` falls, ``op_ready`` rises
==========  =====================================================  ==============================

Every replayed operation has its accumulate edge 6 cycles after it enters I1
and its E4 edge 4 cycles later, as in section 2.2. The core commits F and the
operations after it only when ``err_retry`` falls. A checkpoint event starts
the same sequence. When no operation accepted before E is uncommitted
(``err_tag`` 0), n is 1 when an operation is accepted at E and 0 otherwise.
With n = 0, ``err_retry`` falls and ``op_ready`` rises at Q.

Every tile holds ``err_busy`` at 1 for the same 17 edges, so Q is always
E+23. A checkpoint event during the restore, or a residue or checkpoint event
during the replay, starts the sequence again, and E is then the edge of the
latest event, with n counted from its entry. A parity event on the replayed
entry j (section 4.3) ends the retry at its own edge, Q+j+9. ``op_ready`` rises with the fall of ``err_retry`` unless a
replayed DRAIN holds it at 0 (section 3.1).

4.3 Resend
----------

A parity error on the MAC P accepted at A is found at I1. The timing of the
resend is given in the following table.

===========  ==================================================================
Edge         Event
===========  ==================================================================
A            P accepted
A+2          P poisoned with no cell enabled, the operation accepted at A+1
             cancelled, discard mode entered
A+2..R-1     every accepted operation dropped
A+10         ``err_valid`` 1, ``err_kind`` 1, ``err_resend`` 1, ``err_tag`` P
R            the core's resend of P is accepted, discard mode ends
R+1..        operations accepted and executed as usual
===========  ==================================================================

The core must send P and every operation after it again, starting with P.
The operations it sent between A+1 and R are accepted by the handshake and
have no effect. ``op_ready`` follows its usual rules in discard mode. A
DRAIN that discard mode drops, or that is cancelled behind P, reads no
checkpoint. ``op_ready`` is then 0 at the DRAIN's acceptance edge and at the
next edge, and rises at the edge after them unless another rule holds it at
0. The resend R can come at any edge after A+10. A parity error on a
replayed entry behaves the same way, with the later entries of the replay
cancelled.

4.4 Fatal errors
----------------

An ``err_ckpt_fatal`` from any tile, an uncorrectable word in a drain and a
second residue error on the same entry are fatal. The timing of a fatal
event at edge X is given in the following table.

==============  ===============================================================
Edge            Event
==============  ===============================================================
X               ``err_valid`` 1, ``err_fatal`` rises, ``err_retry`` falls,
                ``err_kind`` 3 and ``err_tag`` 0 (or kind 0 and the tag of a
                second residue error)
X+1             ``err_valid`` 0
X+1 to reset    ``err_fatal`` 1, ``op_ready`` 0, no further event
==============  ===============================================================

A drain in progress still delivers its 64 beats, and the failing beat carries
the data bits as read. Only ``rst_n`` ends the fatal state.

5 Control ring
==============

5.1 Protocol
------------

The ring inputs are sampled at each ``ring_clk`` edge n, and the action takes
effect at edge n+2 in every segment at once. The actions are given in the
following table, in order of priority when more than one input is 1.

=================  ============================================================
Input at edge n    Effect at edge n+2
=================  ============================================================
``ring_capture``   every segment loads its status into its shift bits
``ring_update``    every segment copies its shift bits into its controls
``ring_shift``     position 0 takes the ``ring_in`` sampled at n, and position
                   p takes position p-1
=================  ============================================================

``ring_out`` is a register that takes position 287 at every ring edge, so it
shows position 287 as of the previous edge. To write the controls, the
controller shifts 288 bits with the bit for position 287 first, and then
requests one update. To read the status, it requests one capture and then
288 shifts. With the capture at edge n and the shifts at n+1 to n+288, the
value sampled from ``ring_out`` at edge n+4+k is position 287-k. A capture
replaces every shift bit with status, so the controls cannot be read back,
and an update must follow a full shift of the control pattern.

5.2 Position map
----------------

The segments sit on the ring positions given in the following table, with
tile n = 4·tr + tc. The fields of each segment are given in the Tournus-MMA
specification, sections 7.2 and 7.3.

====================  ==================  ==================================
Segment               Positions           Segment bit k at position
====================  ==================  ==================================
top                   0 to 31             k
tile (tr, tc)         32+16n to 47+16n    32 + 16n + k
====================  ==================  ==================================

Position 0 is next to ``ring_in`` and position 287 is bit 15 of tile (3,3).

5.3 Timing of controls and status
---------------------------------

``ring_clk`` may take any phase to ``clk``. For a given phase the crossings
are exact, and their timing is given here. Let u be the ring edge at which an
update takes effect (n+2 in section 5.1) and c1 the first ``clk`` edge after
u. The timing of the controls is given in the following table.

=========  ===================================================================
Edge       Event
=========  ===================================================================
c1+1       override and arm bits set in the ``clk`` domain
c1+2       a rising arm fires, its fields are copied, and the injection is
           pending from this edge on
c1+3       the tile requests a checkpoint flip
c1+4       the checkpoint flip is written into its word
=========  ===================================================================

A pending injection acts on the first operation that reaches the stage of its
kind at c1+2 or later, as given in the following table. For the tile kinds
that operation must enable the target cell.

===========  ================================================================
Kind         Operation hit
===========  ================================================================
residue      the first MAC with its T2 edge (A+5) at c1+2 or later
operand      the first MAC with its T0 edge (A+3) at c1+2 or later
history      the first MAC with its E0 edge (A+6) at c1+2 or later
parity       the first MAC with the parity tag and its I1 edge (A+1) at c1+2
             or later
===========  ================================================================

When the stage edge in the table is the edge E+1 of a retry, at which the
tiles sample ``ctl_abort`` (section 4.2), a residue or operand injection is
not taken by the aborted operation and stays pending for the first eligible
MAC of the replay. A history injection is taken by the operation whose E0
edge is E+1 and is lost with the abort.

A checkpoint flip that meets an E6 write of its word at c1+4 is applied at
c1+5 to the new word. An E6 write at c1+5 or later overwrites the flipped
word. A restore read, a drain read or a corrected write-back due at c1+4
holds the flip until the read port is free.

Each segment moves its counts to a status copy on ``ring_clk`` by a
four-phase handshake, and ``ring_capture`` loads the latest copy. A capture
sampled at ring edge n loads the shift bits at n+2 from the copy taken at
n+1 or earlier. The counts step at the edges given in the following table.

========================  =====================================================
Count                     Edge
========================  =====================================================
parity errors             A+2 for the poisoned MAC accepted at A
retries                   E, the edge of the event, or the E4 edge of a
                          repeated initial clear
drain corrections         5 edges after the read strobe of the beat, where
                          the beat is offered if ``rd_ready`` is held at 1
fatal errors              the edge of the fatal event, and for a later
                          uncorrectable beat of the same drain, its edge as
                          above
tile residue errors       A+9 for the failing MAC accepted at A
tile corrections          R+2 for a scrub or restore read at R
========================  =====================================================

The top segment runs its handshake every 6 ring cycles. When ``rst_n`` stays
high from the release of ``ring_rst_n`` on, it takes its copies at ring edges
6, 12, 18 and on, counted from the first ring edge that samples
``ring_rst_n`` high as edge 1. The copy taken at ring edge r holds the counts
as they were before H, the third ``clk`` edge after ring edge r-3.

While both resets are high, a tile segment takes a snapshot of its counts at
a ``clk`` edge K, as they were before K, and copies it at the third ring edge
after K. Its next snapshot is taken at the third ``clk`` edge after the third
ring edge after the third ``clk`` edge after that copy. Neither handshake
takes more than 11 ring cycles from a count step to the copy that shows it,
so a capture sampled 16 ring cycles or more after the step always shows it.

5.4 Count clear
---------------

Release 1.1 lets the ring read and zero the error counts while the unit
runs, and every event is counted in exactly one interval. Release 1.0 lacks
this, and there the counts are cleared only by ``rst_n``.

Each segment has a count-clear bit, bit 14 of a tile segment and bit 11 of
the top segment. A rising edge of the bit, as seen in the ``clk`` domain,
makes a clear request for that segment alone. The bit must be written 0 and
then 1 to clear again, and a bit that is already 1 when ``rst_n`` rises does
not clear. With u and c1 as in section 5.3, the events are given in the
following table.

=========================  ====================================================
Edge                       Event
=========================  ====================================================
c1+1                       count-clear bit set in the ``clk`` domain
c1+2                       clear request pending from this edge on
first snapshot edge        the snapshot takes the counts as they were before
at c1+3 or later           this edge, and is marked as a clear snapshot. Each
                           count of the segment restarts from this edge's
                           own increment (0 to 1, or 0 to 4 for the drain
                           corrections), saturating at 255.
the copy of that           the status copy holds the clear snapshot and stops
snapshot                   refreshing
ring edge at which a       the shift bits take the clear snapshot, and the
capture loads the shift    copy refreshes again from the next handshake
bits (n+2 for a capture
sampled at n)
=========================  ====================================================

The snapshot edges are those of section 5.3: the ``clk`` edge K of a tile
segment and the edge H of the top segment. While the clear snapshot is held,
the segment completes no handshake, so no snapshot is taken and a second
clear request waits for the capture. A capture sampled 16 ring cycles or more
after the update that raised the bit therefore reads exactly the counts up to
the clear, and the counts that a later capture reads start from the same
edge. A capture that comes before the clear snapshot is copied reads the
previous copy, and the next capture reads the clear snapshot.

A ring reset clears the count-clear bit, the hold and the status copy, and
leaves the counts and a pending request. A clear snapshot held or in flight
at a ring reset is lost. The reset acts on the top segment's ring side from
the first ring edge after ``ring_rst_n`` falls, and on a tile segment's ring
side from the fourth, behind the two distribution stages and the tile's own
register (Tournus-MMA specification, section 9). A tile's clear snapshot
taken before that edge is still copied, and is lost with the copy. A core reset clears the counts and a pending
request, and leaves a held clear snapshot, which the next capture reads.

6 Resets
========

The effect and the minimum length of each reset are given in the
Tournus-MMA specification, section 9. The resets behave at the ports as
follows.

* ``op_ready``, ``rd_valid`` and ``err_valid`` fall at once when ``rst_n``
  falls, with no clock edge, and no transfer is accepted while it is 0.
  ``err_fatal`` and ``err_retry`` fall at once as well. ``err_tag``,
  ``err_kind``, ``rd_data``, ``rd_ecc`` and ``rd_last`` are 0 after reset.
* After ``rst_n`` rises, the first operation is accepted at the first edge
  after ``op_ready`` rises (section 2.3). Every accumulator is then 0.
* While ``ring_rst_n`` is 0 every ring action is ignored. Actions requested
  at the first 7 ring edges after ``ring_rst_n`` rises are ignored as well,
  and actions from the 9th edge on are honoured. The 8th may go either way,
  depending on where the release falls against the synchronizer's first
  edge.

7 Concurrent requests
=====================

Where two requests meet on one resource, the outcome is given in the
following table. "Free" means that either order can occur and the bench must
accept both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - MAC accepted at the edge before a DRAIN
     - The MAC's checkpoint write (A+11 for the DRAIN's A) comes before the
       first read, so the drain includes it.
   * - MAC offered after a DRAIN
     - Not accepted until ``op_ready`` rises after the last read, so it is
       never in the drain and never changes a beat.
   * - Residue error on another entry during a replay
     - Reported with kind 0 and that entry's tag. A new retry starts from
       that entry and ``err_retry`` stays 1.
   * - Residue error on the same entry during its own retry
     - Fatal (section 4.4).
   * - Checkpoint error during a retry
     - Reported with kind 2 and the tag of the oldest uncommitted operation,
       which during the wait and the restore is the oldest entry to be
       replayed, or 0 when there is none.
       The restore is repeated once the one in progress has finished, and
       the replay starts again from the oldest uncommitted entry.
   * - Parity error on a replayed entry
     - Reported for resend at its E4 edge while ``err_retry`` is 1. The
       later entries are cancelled, and ``err_retry`` falls when the
       poisoned entry reaches E4.
   * - Poisoned MAC overtaken by an older operation's retry
     - It is replayed with its poisoned flag and poisoned again, so its
       resend is still reported and discard mode still ends on its tag.
   * - Checkpoint error reported in a drain's settling window
     - Restore-only retry (kind 2, tag 0). The first read strobe follows the
       edge at which ``err_retry`` falls, and the beats are unchanged.
   * - Checkpoint error at the DRAIN's own E4 edge
     - Taken as an error of the DRAIN (kind 2, its tag). The DRAIN is
       aborted and replayed with the retry.
   * - Error during the reads of a drain
     - Scrubbing is stopped and no MAC is in flight, so only the drain
       corrector reports. A single-bit error is corrected and counted with no
       event, and an uncorrectable word is fatal.
   * - Scrub read in flight when ``ctl_drain`` rises
     - It completes, and its ``err_ckpt`` pulse comes no later than 3 edges
       after the tile samples ``ctl_drain``, inside the settling window.
   * - Scrub write-back against an E6 write to the same word
     - The E6 write wins. A write-back to a word written after the scrub
       read it (an E6 write at the edge of the read counts as after) is
       dropped. The scrub's ``err_ckpt`` pulse is still sent and starts a
       retry, whose restore reads the new word.
   * - Checkpoint injection against an E6 write to the same word
     - The flip applies to the value written at that edge, so it is never
       lost. An E6 write at a later edge overwrites the flipped word
       (section 5.3).
   * - Checkpoint injection against a scrub of the same word
     - A flip after the scrub read drops the write-back. The flipped word is
       corrected by the next scrub, a restore or a drain.
   * - Scrub against a restore
     - No scrub starts while ``err_busy`` is 1. A scrub in flight when
       ``ctl_restore`` arrives completes. Its write-back and the restore
       write the same corrected word, in a free order, and the tile's
       correction count rises by 1 or 2. Its ``err_ckpt`` pulse is taken as
       a checkpoint error during a retry.
   * - Ring update of an override while operations flow
     - Free. An override never changes a result.
   * - Ring update of an arm while operations flow
     - The injection hits the first eligible event from c1+2 on, which the
       phase of ``ring_clk`` to ``clk`` fixes (section 5.3).
   * - Ring update of the kind, cell or bit fields while arm is 1
     - Not allowed. The ring's controller must write arm 0 first.
   * - Ring capture against a counter increment
     - The capture shows the counts as of the last copy before it, as
       given in section 5.3.
   * - Parity error with operations already on the link
     - Every operation accepted after the poisoned one is dropped until the
       resend of its tag (section 4.3).
   * - Two or more errors at one E4 edge
     - One event. Fatal beats residue, which beats checkpoint. The reported
       error takes the others into the same abort, and a poisoned operation
       at E4 is reported for resend only when no abort takes it.
   * - Errors from several tiles for one operation
     - One event, and one retry.
   * - ``rst_n`` in mid-traffic or mid-drain
     - Operations and beats in flight are lost, and the outputs fall at
       once. The ring keeps its shift bits and controls. The initial clear
       runs again and leaves every accumulator at 0.
   * - ``ring_rst_n`` in mid-traffic
     - No result changes. Overrides turn off and arms fall. An injection
       that has already reached the ``clk`` domain still fires as armed.
       The core domain's counts are kept, and the status copy refills as
       section 5.3 gives.
   * - ``rst_n`` and ``ring_rst_n`` together
     - Each acts as it does alone.
   * - ``rst_n`` during a ring-to-core transfer
     - An arm that rises in the ``clk`` domain before the initial clear has
       committed does not fire. An override crossing at the same time takes
       effect as usual, because its synchronizer is not reset.
   * - Injection armed before the initial clear
     - An arm that reaches the ``clk`` domain before the tile's first
       commit (the initial clear), in reset or after it, never fires. It
       must be written 0 and then 1 after the initial clear has committed.
       The initial clear itself is never hit.
   * - Readout override under back-pressure
     - The override opens only the drain's capture and correct stages, never
       the skid buffer or the ``rd_*`` registers, so the held beat stays
       and no beat is lost or repeated. Setting or clearing it is free.
   * - DRAIN or NOP in discard mode
     - Dropped like a MAC, and resent by the core. ``op_ready`` after a
       dropped DRAIN is given in section 4.3.

8 Tile ports
============

8.1 Ports
---------

The ports of ``mma_tile`` are given in the following table. Budgets are
external delays in the func mode (Tournus-MMA specification, section 12.1),
and scan ports take 4.0 ns in the shift mode. At speed grade 1200 each
budget of 0.5625 ns is 0.49998 ns (Tournus-MMA specification, section 16.1).

==================  ===  =====  =====  ============  ==========  ==================================
Port                Dir  Width  Side   Clock         Budget      Meaning
==================  ===  =====  =====  ============  ==========  ==================================
``clk``             in   1      west                             core clock
``rst_n``           in   1      west   ``clk``       0.5625 ns   synchronous reset, active low
``ctl_valid``       in   1      west   ``clk``       0.5625 ns   operation or read strobe
``ctl_enable``      in   1      west   ``clk``       0.49998 ns  T0 gate enable, release 1.2 only
``ctl_clear``       in   1      west   ``clk``       0.5625 ns   MAC clear
``ctl_commit``      in   1      west   ``clk``       0.5625 ns   commit of the operation at E5
``ctl_abort``       in   1      west   ``clk``       0.5625 ns   abort pulse
``ctl_restore``     in   1      west   ``clk``       0.5625 ns   restore pulse
``ctl_drain``       in   1      west   ``clk``       0.5625 ns   drain window
``row_mask``        in   4      west   ``clk``       0.5625 ns   local row enables
``col_mask``        in   4      west   ``clk``       0.5625 ns   local column enables
``row_data``        in   32     west   ``clk``       0.5625 ns   byte i for local row i
``row_res``         in   8      west   ``clk``       0.5625 ns   2-bit residue of each row byte
``col_data``        in   32     north  ``clk``       0.5625 ns   byte j for local column j
``col_res``         in   8      north  ``clk``       0.5625 ns   2-bit residue of each column byte
``rd_valid``        out  1      east   ``clk``       0.5625 ns   checkpoint word valid
``rd_word``         out  39     east   ``clk``       0.5625 ns   raw checkpoint codeword
``err_residue``     out  1      east   ``clk``       0.5625 ns   residue error pulse (E2)
``err_ckpt``        out  1      east   ``clk``       0.5625 ns   scrub found a single-bit error
``err_ckpt_fatal``  out  1      east   ``clk``       0.5625 ns   uncorrectable checkpoint word
``err_busy``        out  1      east   ``clk``       0.5625 ns   restore in progress
``ring_clk``        in   1      south                            ring clock
``ring_rst_n``      in   1      south  ``ring_clk``  1.6 ns      synchronous ring reset
``ring_in``         in   1      south  ``ring_clk``  1.6 ns      ring input, from the previous segment
``ring_shift``      in   1      south  ``ring_clk``  1.6 ns      broadcast shift
``ring_update``     in   1      south  ``ring_clk``  1.6 ns      broadcast update
``ring_capture``    in   1      south  ``ring_clk``  1.6 ns      broadcast capture
``ring_out``        out  1      south  ``ring_clk``  1.6 ns      ring output, to the next segment
``scan_en``         in   1      south  ``clk``       4.0 ns      scan enable, timed in the shift mode
``scan_in``         in   5      south                            [3:0] ``clk`` chains, [4] ring chain
``scan_out``        out  5      south                            tied low in the RTL
==================  ===  =====  =====  ============  ==========  ==================================

``ctl_enable`` exists only in the tile of release 1.2 (speed grade 1200).
The tiles of releases 1.0 and 1.1 do not have it. Its budget counts from the
clock pin of the T0 clock gate, not from the mean arrival at the tile's
registers (section 8.4).

Every output of the tile is driven by a register. Every input is sampled by
a register at the tile's edge and reaches no other load, except the inputs
given in the following table.

==============================================  ========  ==========================================
Ports                                           Releases  Load inside the tile
==============================================  ========  ==========================================
``clk``, ``ring_clk``                           all       clock trees
``scan_en``                                     all       scan multiplexers and the test input of
                                                          every clock gate
``ctl_valid``, ``ctl_drain``, ``row_mask``,     1.0, 1.1  port registers, and the enable of the T0
``col_mask``                                              clock gate through the tile's decode
``ctl_enable``                                  1.2       enable of the T0 clock gate, no logic
                                                          between
==============================================  ========  ==========================================

In release 1.2 ``ctl_valid``, ``ctl_drain`` and the masks reach only their
port registers.

8.2 Control encoding
--------------------

The tile decodes its control ports as sampled by its port register. The
encodings are given in the following table.

===============  ===============  ==============================================
``ctl_drain``    ``ctl_valid``    Meaning
===============  ===============  ==============================================
0                1                MAC with the masks, ``ctl_clear`` and operands
0                0                no operation, scrubbing allowed
1                1                read strobe for the next checkpoint word
1                0                drain window, no scrub
===============  ===============  ==============================================

The tile is enabled by a MAC with at least one bit set in each mask, and
its T0 data registers load only then. In release 1.2 the top signals this on
``ctl_enable`` (section 8.4). Cell (i, j) is enabled when the MAC is
valid and ``row_mask[i]`` and ``col_mask[j]`` are both set.

``ctl_commit``, ``ctl_abort`` and ``ctl_restore`` act as follows:

* ``ctl_commit`` is sampled at E5 for the operation that enters hist5 at the
  same edge. It is one bit for the whole tile, because the strip commits
  whole operations.
* ``ctl_abort`` clears the valid bits of T0, T1 and T2 and the valid and
  enable bits of E0 to E5, so that no later commit can pair with an aborted
  operation.
* ``ctl_restore`` starts the restore of all 16 accumulators (Tournus-MMA
  specification, section 6.6). ``err_busy`` stays 1 until the last
  accumulator is written.

8.3 Tile timing
---------------

The tile's port timing is given in the following table, with X as the edge
at which the port register samples the input.

==========================  ===================================================
Input at X                  Tile output
==========================  ===================================================
MAC                         ``err_residue`` at X+5 for an error, word in
                            the checkpoint at X+9 when committed
read strobe                 ``rd_valid`` 1 and ``rd_word`` at X+1, holding word
                            ``drain_count``, which then advances
``ctl_restore``             ``err_busy`` 1 from X+1 to X+17, word w read at
                            X+1+w
``ctl_drain`` rising        a scrub in flight gives its ``err_ckpt`` by X+3
==========================  ===================================================

A ``ctl_restore`` sampled while a restore runs starts it again from word 0.
The drain counter runs from 0 to 15 and is reset to 0 by ``rst_n`` and
whenever ``ctl_drain`` is 0. ``rd_valid`` is 0 at every edge that does not
follow a read strobe, and ``rd_word`` may then hold any value. ``err_ckpt`` pulses when the scrub finds and corrects a
single-bit error, and ``err_ckpt_fatal`` pulses when the scrub or the restore
finds an uncorrectable word. A restore gives no ``err_ckpt`` pulse.

The scrub timer is cleared while the port register holds ``rst_n`` at 0 and
counts every ``clk`` cycle after that. With Y as the first edge at which the
port register samples ``rst_n`` high, the scrub slots fall on the edges
Y+16+16k. Each slot reads the next word, from word 0 after the reset. A slot
reads nothing, and the word waits for the next slot, up to the edge after the
port register samples the first ``ctl_commit`` since the reset, while
``err_busy`` or ``ctl_drain`` is 1, during a restore read and when a
checkpoint flip is written at that edge. A single-bit error read at R gives
``err_ckpt`` at R+2, and the corrected word is written back at R+2 unless the
word was written since the read. At the top ports Y is edge 4, counted from
the first edge that samples ``rst_n`` high as edge 0. The first read after
the initial clear is then at edge 36 and takes word 0, and the error that a
read at R finds is reported at R+4.

8.4 Tile enable
---------------

In release 1.2 ``ctl_enable`` is the enable of the tile's T0 clock gate
``u_gate_t0``, which clocks the operand port registers (``row_data``,
``row_res``, ``col_data`` and ``col_res``). The gate takes the enable while
``clk`` is low, so these registers load at edge X exactly when ``ctl_enable``
is 1 in the cycle before X, with X as in section 8.3. The top drives
``ctl_enable`` from a register at the same edge as ``ctl_valid``,
``ctl_drain`` and the masks (A+2 for a MAC accepted at A, section 2.2).
While ``scan_en`` is 0, from the first ``clk`` edge after power-up on, every
cycle of every tile satisfies

   ``ctl_enable = ctl_valid & ~ctl_drain & (|row_mask) & (|col_mask)``

This is the decode that releases 1.0 and 1.1 make inside the tile. A read
strobe therefore never raises ``ctl_enable``, and neither does a MAC with
an empty mask slice for the tile. In the first functional cycle after a scan
shift the relation may not hold, because the shift loads the strip's mask
registers without the decode.

The tile's results need only that ``ctl_enable`` is 1 whenever the decode
is 1. A 1 in any other cycle loads operand registers that no valid
operation reads, which costs power and changes no result, as the gate
override does. The ring's gate override (tile bit 0) and ``scan_en`` open
the gate through its test input, and ``ctl_enable`` does not carry them.

The input delay of ``ctl_enable`` is at most 0.49998 ns after the edge at
the clock pin of the gate (``u_gate_t0.u_icg/CLK``), which the tile's tree
clocks ahead of its registers. Its minimum of 0 counts from the edge at the
``clk`` port, ahead of every arrival in the tile.
