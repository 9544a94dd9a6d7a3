-- =============================================================================
-- mma_link.m
-- Link-level model of commit, retry and resend
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  OPS          : 6;      -- operations the core has to send
  TAGS         : 3;      -- tag space, so at most 3 uncommitted operations
  BUF          : 4;      -- replay buffer entries
  FAULTS       : 3;      -- injected errors in one run
  EVENTS       : 16;     -- depth of the error output as seen by the core
  SLOTS        : 8;      -- handshakes whose E4 slot has not passed

  -- A replayed entry marked poisoned fails its parity check again even when
  -- the fault was a one-shot injection.
  STICKY_POISON : true;

  -- The retry sequencer drops err_retry at the E4 of the newest replayed
  -- entry also when that entry is reported for resend.
  END_ON_RESEND : true;

type
  seq_t    : 0..OPS-1;
  count_t  : 0..OPS;
  tag_t    : 0..TAGS-1;
  gen_t    : 0..3;
  fault_t  : 0..FAULTS;
  entry_t  : 0..BUF-1;
  fill_t   : 0..BUF;
  event_n  : 0..EVENTS;
  slot_n   : 0..SLOTS;

  -- The core reads the error output late. Its own sends are queued with the
  -- events, so that a late event is applied only to operations sent before it.
  core_state : enum { C_NEW, C_SENT, C_WAIT, C_HELD, C_RESEND, C_DONE };

  -- unit stage of one buffer entry
  stage_t : enum { QUEUED, ISSUED, ACCUMULATED };

  mode_t : enum { RUN, RESTORE, REPLAY, DEAD };

  event_kind : enum { M_SENT, M_SLOT, M_RETRY, M_RESEND, M_RETRY_END, M_FATAL };

  event_t : record
    kind  : event_kind;
    seq   : seq_t;
    gen   : gen_t;
    tag   : tag_t;
    retry : boolean;
  end;

  slot_t : record
    seq  : seq_t;
    gen  : gen_t;
    live : boolean;
  end;

  entry_rec : record
    seq      : seq_t;
    gen      : gen_t;
    stage    : stage_t;
    poisoned : boolean;
    link_bad : boolean;
    res_err  : boolean;
    corrupt  : boolean;
    slotted  : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  -- core
  cstate    : array [seq_t] of core_state;
  cgen      : array [seq_t] of gen_t;
  core_retry: boolean;
  core_dead : boolean;

  -- error output, in time order
  events    : array [0..EVENTS-1] of event_t;
  nevents   : event_n;

  -- E4 slots of accepted handshakes, in acceptance order
  slots     : array [0..SLOTS-1] of slot_t;
  nslots    : slot_n;

  -- unit
  buf       : array [entry_t] of entry_rec;
  nbuf      : fill_t;
  mode      : mode_t;
  discard   : boolean;
  discard_tag : tag_t;
  retry_seq : seq_t;
  replay_last : seq_t;
  acc_count : count_t;
  acc_corrupt : boolean;
  ckpt_count : count_t;
  ckpt_error : boolean;
  faults    : fault_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function tag_of(s: seq_t): tag_t;
begin
  return s % TAGS;
end;

function oldest_open(): count_t;
begin
  for s: seq_t do
    if cstate[s] != C_DONE then
      return s;
    end;
  end;
  return OPS;
end;

function retry_level(): boolean;
begin
  return mode = RESTORE | mode = REPLAY;
end;

procedure post(kind: event_kind; s: seq_t; g: gen_t; t: tag_t; r: boolean;
               use_seq: boolean; use_tag: boolean);
begin
  if nevents = EVENTS then
    error "event queue too small";
  end;
  events[nevents].kind := kind;
  events[nevents].retry := r;
  if use_seq then
    events[nevents].seq := s;
    events[nevents].gen := g;
  else
    undefine events[nevents].seq;
    undefine events[nevents].gen;
  end;
  if use_tag then
    events[nevents].tag := t;
  else
    undefine events[nevents].tag;
  end;
  nevents := nevents + 1;
end;

procedure pop_event();
begin
  for i: 0..EVENTS-2 do
    events[i] := events[i+1];
  end;
  undefine events[EVENTS-1];
  nevents := nevents - 1;
end;

procedure pop_slot();
begin
  for i: 0..SLOTS-2 do
    slots[i] := slots[i+1];
  end;
  undefine slots[SLOTS-1];
  nslots := nslots - 1;
end;

procedure push_slot(s: seq_t; g: gen_t; live: boolean);
begin
  if nslots = SLOTS then
    error "slot queue too small";
  end;
  slots[nslots].seq := s;
  slots[nslots].gen := g;
  slots[nslots].live := live;
  nslots := nslots + 1;
end;

-- a buffer entry leaves, so its pending slot becomes a plain one
procedure kill_slot(s: seq_t; g: gen_t);
begin
  for i: 0..SLOTS-1 do
    if i < nslots then
      if slots[i].seq = s & slots[i].gen = g then
        slots[i].live := false;
      end;
    end;
  end;
end;

procedure drop_entries(first: fill_t);
begin
  for i: entry_t do
    if i >= first & i < nbuf then
      if !buf[i].slotted then
        kill_slot(buf[i].seq, buf[i].gen);
      end;
      undefine buf[i];
    end;
  end;
  nbuf := first;
end;

procedure free_head();
begin
  for i: 0..BUF-2 do
    buf[i] := buf[i+1];
  end;
  undefine buf[BUF-1];
  nbuf := nbuf - 1;
end;

-- abort every entry, report the event and pass the slots behind it held
procedure start_retry(kind_tag: tag_t; at_slot: boolean; residue: boolean);
begin
  if at_slot then
    pop_slot();
  end;
  post(M_RETRY, 0, 0, kind_tag, true, false, true);
  for i: entry_t do
    if i < nbuf then
      buf[i].stage := QUEUED;
      buf[i].res_err := false;
      buf[i].corrupt := false;
      buf[i].slotted := true;
    end;
  end;
  while nslots > 0 do
    post(M_SLOT, slots[0].seq, slots[0].gen, 0, true, true, false);
    pop_slot();
  end;
  -- only a residue error makes the next one on the same entry fatal
  if nbuf > 0 & residue then
    retry_seq := buf[0].seq;
  elsif nbuf > 0 & !isundefined(retry_seq) then
    if retry_seq != buf[0].seq then
      undefine retry_seq;
    end;
  else
    undefine retry_seq;
  end;
  if nbuf > 0 then
    replay_last := buf[nbuf-1].seq;
  else
    undefine replay_last;
  end;
  mode := RESTORE;
end;

procedure end_retry();
begin
  if nbuf != 0 then
    error "err_retry falls with replayed operations uncommitted";
  end;
  post(M_RETRY_END, 0, 0, 0, false, false, false);
  undefine retry_seq;
  undefine replay_last;
  mode := RUN;
end;

procedure go_fatal();
begin
  post(M_FATAL, 0, 0, 0, false, false, false);
  drop_entries(0);
  mode := DEAD;
  discard := false;
  undefine discard_tag;
  undefine retry_seq;
  undefine replay_last;
  ckpt_error := false;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate "reset"
begin
  for s: seq_t do
    cstate[s] := C_NEW;
    cgen[s] := 0;
  end;
  core_retry := false;
  core_dead := false;
  undefine events;
  nevents := 0;
  undefine slots;
  nslots := 0;
  undefine buf;
  nbuf := 0;
  mode := RUN;
  discard := false;
  undefine discard_tag;
  undefine retry_seq;
  undefine replay_last;
  acc_count := 0;
  acc_corrupt := false;
  ckpt_count := 0;
  ckpt_error := false;
  faults := 0;
end;

-- -----------------------------------------------------------------------------
-- Core sends, unit accepts or drops
-- -----------------------------------------------------------------------------
ruleset s: seq_t do
  rule "core sends"
    !core_dead & mode = RUN & nbuf < BUF
    & (cstate[s] = C_RESEND
       & forall o: seq_t do o < s -> cstate[o] != C_RESEND end
     | cstate[s] = C_NEW
       & (forall o: seq_t do cstate[o] != C_RESEND end)
       & (forall o: seq_t do o < s -> cstate[o] != C_NEW end)
       & s < oldest_open() + TAGS)
  ==>
  begin
    cgen[s] := (cgen[s] + 1) % 4;
    cstate[s] := C_SENT;
    post(M_SENT, s, cgen[s], 0, false, true, false);
    if discard & discard_tag != tag_of(s) then
      push_slot(s, cgen[s], false);
    else
      if discard then
        discard := false;
        undefine discard_tag;
      end;
      buf[nbuf].seq := s;
      buf[nbuf].gen := cgen[s];
      buf[nbuf].stage := QUEUED;
      buf[nbuf].poisoned := false;
      buf[nbuf].link_bad := false;
      buf[nbuf].res_err := false;
      buf[nbuf].corrupt := false;
      buf[nbuf].slotted := false;
      nbuf := nbuf + 1;
      push_slot(s, cgen[s], true);
    end;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- I1 parity check, fresh or replayed
-- -----------------------------------------------------------------------------
ruleset i: entry_t; fault: 0..2 do
  rule "issue"
    (mode = RUN | mode = REPLAY) & i < nbuf & buf[i].stage = QUEUED
    & (i = 0 | buf[i-1].stage != QUEUED)
    & (fault = 0 | faults < FAULTS)
    & (fault != 1 | mode = RUN)
  ==>
  var failed: boolean;
  begin
    -- fault 1 is a link error kept in the buffer copy, fault 2 a one-shot
    -- ring injection
    if fault = 1 then
      buf[i].link_bad := true;
    end;
    if fault != 0 then
      faults := faults + 1;
    end;
    failed := fault != 0 | buf[i].link_bad | (STICKY_POISON & buf[i].poisoned);
    buf[i].stage := ISSUED;
    if failed then
      buf[i].poisoned := true;
      drop_entries(i + 1);
      discard := true;
      discard_tag := tag_of(buf[i].seq);
      if mode = REPLAY then
        replay_last := buf[i].seq;
      end;
    else
      buf[i].poisoned := false;
    end;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- E0 accumulate
-- -----------------------------------------------------------------------------
ruleset i: entry_t; fault: boolean do
  rule "accumulate"
    (mode = RUN | mode = REPLAY) & i < nbuf & buf[i].stage = ISSUED
    & (i = 0 | buf[i-1].stage = ACCUMULATED)
    & (!fault | faults < FAULTS & !buf[i].poisoned)
  ==>
  begin
    if !buf[i].poisoned then
      if buf[i].seq != acc_count then
        error "accumulator takes an operation out of order";
      end;
      acc_count := acc_count + 1;
      buf[i].corrupt := acc_corrupt;
      if fault then
        faults := faults + 1;
        buf[i].res_err := true;
        buf[i].corrupt := true;
        acc_corrupt := true;
      end;
    end;
    buf[i].stage := ACCUMULATED;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Scrub finds a correctable checkpoint error
-- -----------------------------------------------------------------------------
rule "checkpoint error"
  mode != DEAD & !ckpt_error & faults < FAULTS
==>
begin
  faults := faults + 1;
  ckpt_error := true;
end;

-- checkpoint error with no operation at E4
rule "checkpoint retry"
  (mode = RUN | mode = REPLAY) & ckpt_error
  & (nbuf = 0 | buf[0].stage != ACCUMULATED)
==>
begin
  ckpt_error := false;
  if nbuf = 0 then
    start_retry(0, false, false);
  else
    start_retry(tag_of(buf[0].seq), false, false);
  end;
end;

-- -----------------------------------------------------------------------------
-- E4 decision on the oldest entry
-- -----------------------------------------------------------------------------
rule "decide"
  (mode = RUN | mode = REPLAY) & nbuf > 0 & buf[0].stage = ACCUMULATED
  & (buf[0].slotted
     | nslots > 0 & slots[0].seq = buf[0].seq & slots[0].gen = buf[0].gen)
==>
var s: seq_t;
    g: gen_t;
    first: boolean;
begin
  s := buf[0].seq;
  g := buf[0].gen;
  first := !buf[0].slotted;

  if buf[0].res_err & mode = REPLAY & !isundefined(retry_seq) & retry_seq = s then
    go_fatal();

  elsif buf[0].res_err then
    start_retry(tag_of(s), first, true);

  elsif ckpt_error then
    ckpt_error := false;
    start_retry(tag_of(s), first, false);

  elsif buf[0].poisoned then
    if s != ckpt_count then
      error "resend is not for the oldest uncommitted operation";
    end;
    if nbuf != 1 then
      error "operations younger than a poisoned one survive";
    end;
    if first then
      pop_slot();
    end;
    post(M_RESEND, s, g, tag_of(s), retry_level(), false, true);
    free_head();
    if mode = REPLAY & replay_last = s & END_ON_RESEND then
      end_retry();
    end;

  else
    if s != ckpt_count then
      error "checkpoint takes an operation out of order";
    end;
    if buf[0].corrupt then
      error "corrupt accumulator value committed";
    end;
    ckpt_count := ckpt_count + 1;
    if first then
      pop_slot();
      post(M_SLOT, s, g, 0, retry_level(), true, false);
    end;
    free_head();
    if mode = REPLAY & replay_last = s then
      end_retry();
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Restore from the checkpoint
-- -----------------------------------------------------------------------------
rule "restore done"
  mode = RESTORE
==>
begin
  acc_count := ckpt_count;
  acc_corrupt := false;
  if nbuf = 0 then
    end_retry();
  else
    mode := REPLAY;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slot of a dropped or cancelled handshake passes
-- -----------------------------------------------------------------------------
rule "quiet slot"
  nslots > 0 & !slots[0].live
==>
begin
  post(M_SLOT, slots[0].seq, slots[0].gen, 0, retry_level(), true, false);
  pop_slot();
end;

-- -----------------------------------------------------------------------------
-- Core reads the error output, late
-- -----------------------------------------------------------------------------
rule "core reads"
  nevents > 0 & !core_dead
==>
var e: event_t;
    found: boolean;
    hit: seq_t;
begin
  e := events[0];
  pop_event();
  found := false;
  undefine hit;

  switch e.kind

  case M_SENT:
    if cstate[e.seq] = C_SENT & cgen[e.seq] = e.gen then
      cstate[e.seq] := C_WAIT;
    end;

  case M_SLOT:
    if cgen[e.seq] != e.gen | cstate[e.seq] = C_RESEND then
      -- slot of a send the core has already written off
    elsif cstate[e.seq] = C_HELD & e.retry then
      -- already held by the retry event ahead of its slot
    elsif cstate[e.seq] != C_WAIT then
      error "slot for an operation that is not waiting";
    elsif e.retry then
      cstate[e.seq] := C_HELD;
    else
      if oldest_open() != e.seq then
        error "core commits out of order";
      end;
      if ckpt_count <= e.seq then
        error "core commits an operation the unit did not commit";
      end;
      cstate[e.seq] := C_DONE;
    end;

  case M_RETRY:
    core_retry := true;
    for s: seq_t do
      if !found & tag_of(s) = e.tag & (cstate[s] = C_WAIT | cstate[s] = C_HELD) then
        found := true;
        hit := s;
      end;
    end;
    if found then
      for s: seq_t do
        if s >= hit & cstate[s] = C_WAIT then
          cstate[s] := C_HELD;
        end;
      end;
    elsif e.tag != 0 then
      error "retry for a tag the core does not hold";
    end;

  case M_RESEND:
    for s: seq_t do
      if !found & tag_of(s) = e.tag & (cstate[s] = C_WAIT | cstate[s] = C_HELD) then
        found := true;
        hit := s;
      end;
    end;
    if !found then
      error "resend for a tag the core does not hold";
    end;
    for s: seq_t do
      if s < hit & cstate[s] != C_DONE & cstate[s] != C_HELD then
        error "resend while an older operation is open";
      end;
      -- every later send is void, also those made after the event
      if s >= hit & (cstate[s] = C_SENT | cstate[s] = C_WAIT | cstate[s] = C_HELD) then
        cstate[s] := C_RESEND;
      end;
    end;

  case M_RETRY_END:
    if !core_retry then
      error "err_retry falls while the core saw no retry";
    end;
    core_retry := false;
    for s: seq_t do
      if cstate[s] = C_HELD then
        if ckpt_count <= s then
          error "core commits a held operation the unit did not commit";
        end;
        cstate[s] := C_DONE;
      end;
    end;

  case M_FATAL:
    core_dead := true;

  end;
end;

-- -----------------------------------------------------------------------------
-- End of run
-- -----------------------------------------------------------------------------
rule "finished"
  nevents = 0
  & (core_dead | forall s: seq_t do cstate[s] = C_DONE end)
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------
invariant "every committed operation in the checkpoint once"
  forall s: seq_t do cstate[s] = C_DONE -> s < ckpt_count end;

invariant "run ends with every operation accumulated"
  (nevents = 0 & !core_dead & forall s: seq_t do cstate[s] = C_DONE end)
  -> ckpt_count = OPS & nbuf = 0;

invariant "accumulator never behind the checkpoint"
  ckpt_count <= acc_count;
