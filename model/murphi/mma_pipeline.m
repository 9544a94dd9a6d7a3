-- =============================================================================
-- mma_pipeline.m
-- Cycle model of strip, tile pipeline and checkpoint
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  OPS          : 5;      -- program length, see op_kind and op_mask
  DRAIN_SEQ    : 3;      -- the one DRAIN of the program
  CELLS        : 2;      -- checkpoint words of the one tile
  BUF          : 3;      -- replay buffer entries
  SCRUB_PERIOD : 4;      -- cycles between scrub reads
  DRAIN_WINDOW : 6;      -- cycles from ctl_drain to the first read strobe
  RESTORE_WAIT : 4;      -- cycles from ctl_restore before err_busy is watched
  REACT        : 2;      -- longest delay of the core on err_resend
  STALL_LIMIT  : 40;     -- cycles without progress that count as a hang
  READY_MARGIN : 2;      -- free entries op_ready keeps after I0

  -- op_ready is cleared at the edge that accepts a DRAIN
  READY_DRAIN_SAME_EDGE : true;

  -- a replayed entry marked poisoned fails its parity check again, also
  -- after a one-shot injection
  STICKY_POISON : true;

  -- a scrub write-back to a word written after the scrub read is dropped
  SCRUB_DROP_STALE : true;

  -- stage positions
  I1 : 0;
  I2 : 1;
  T0 : 2;
  T2 : 4;
  E0 : 5;
  E3 : 8;
  E4 : 9;
  E5 : 10;
  STAGES : 11;

type
  seq_t    : 0..OPS-1;
  count_t  : 0..OPS;
  cell_t   : 0..CELLS-1;
  value_t  : 0..31;               -- set of operations applied, one bit each
  fill_t   : 0..BUF;
  entry_t  : 0..BUF-1;
  stage_t  : 0..STAGES-1;
  kind_t   : enum { MAC, DRAIN };

  mode_t   : enum { RUN, WAIT_E6, RESTORE, REPLAY, DEAD };
  drain_t  : enum { D_IDLE, D_WINDOW, D_READ };
  fault_k  : enum { F_NONE, F_PARITY, F_RESIDUE, F_CKPT0, F_CKPT1 };

  slot_rec : record
    valid    : boolean;            -- data in the tile
    live     : boolean;            -- still owned by the strip
    seq      : seq_t;
    poisoned : boolean;
    res_err  : boolean;
    commit   : boolean;            -- E4 decision, read at E5
    hist     : array [cell_t] of value_t;
  end;

  entry_rec : record
    seq      : seq_t;
    poisoned : boolean;
    issued   : boolean;
  end;

  word_rec : record
    value : value_t;
    flip  : boolean;               -- one correctable bit error
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  -- core
  next_seq    : count_t;
  resend_wait : 0..REACT;
  resend_on   : boolean;
  resend_seq  : seq_t;

  -- strip
  op_ready    : boolean;
  i0_valid    : boolean;
  i0_seq      : seq_t;
  pipe        : array [stage_t] of slot_rec;
  buf         : array [entry_t] of entry_rec;
  nbuf        : fill_t;
  discard     : boolean;
  discard_seq : seq_t;
  mode        : mode_t;
  count       : 0..7;
  retry_seq   : seq_t;
  retry_known : boolean;
  episode     : boolean;
  ckpt_cap    : boolean;           -- err_ckpt at E3
  restore_reg : boolean;
  abort_reg   : boolean;
  drain       : drain_t;
  drain_count : 0..7;
  drain_word  : 0..CELLS;

  -- tile
  abort_port  : boolean;
  restore_port: boolean;
  busy        : boolean;
  restore_word: 0..CELLS;
  drain_port  : boolean;
  strobe_reg  : boolean;
  strobe_port : boolean;
  strobe_word : cell_t;
  strobe_next : cell_t;
  acc         : array [cell_t] of value_t;
  ckpt        : array [cell_t] of word_rec;
  scrub_timer : 0..SCRUB_PERIOD-1;
  scrub_next  : cell_t;
  scrub_rd    : boolean;           -- word read, being checked
  scrub_fix   : boolean;           -- write-back due at this edge
  scrub_word  : cell_t;
  scrub_value : value_t;
  scrub_flip  : boolean;
  scrub_stale : boolean;           -- word written after the scrub read
  err_ckpt    : boolean;           -- write-back done, pulse registered
  err_ckpt_port : boolean;         -- tile output register

  -- checking
  gold        : array [cell_t] of value_t;
  stall       : 0..STALL_LIMIT;

-- -----------------------------------------------------------------------------
-- Program
-- -----------------------------------------------------------------------------
function op_kind(s: seq_t): kind_t;
begin
  if s = DRAIN_SEQ then
    return DRAIN;
  end;
  return MAC;
end;

-- cell enables of each MAC: 3 both cells, 1 cell 0, 2 cell 1
function op_mask(s: seq_t): 0..3;
begin
  switch s
  case 0: return 3;
  case 1: return 1;
  case 2: return 2;
  case 4: return 3;
  else return 0;
  end;
end;

function enabled(s: seq_t; c: cell_t): boolean;
begin
  return op_kind(s) = MAC & (op_mask(s) / (c + 1)) % 2 = 1;
end;

function bit(s: seq_t): value_t;
var v: value_t;
begin
  v := 1;
  for k: seq_t do
    if k < s then
      v := v * 2;
    end;
  end;
  return v;
end;

function has(v: value_t; s: seq_t): boolean;
begin
  return (v / bit(s)) % 2 = 1;
end;

-- value of cell c after every enabled operation up to s
function model_upto(c: cell_t; last: count_t): value_t;
var v: value_t;
begin
  v := 0;
  for s: seq_t do
    if s < last & enabled(s, c) then
      v := v + bit(s);
    end;
  end;
  return v;
end;

procedure clear_slot(var p: slot_rec);
begin
  p.valid := false;
  p.live := false;
  undefine p.seq;
  undefine p.poisoned;
  undefine p.res_err;
  undefine p.commit;
  undefine p.hist;
end;

procedure free_entry(s: seq_t);
begin
  if nbuf = 0 | buf[0].seq != s then
    error "buffer entry freed out of order";
  end;
  for i: 0..BUF-2 do
    buf[i] := buf[i+1];
  end;
  undefine buf[BUF-1];
  nbuf := nbuf - 1;
end;

-- -----------------------------------------------------------------------------
-- Start after the initial clear has committed
-- -----------------------------------------------------------------------------
startstate "cleared"
begin
  next_seq := 0;
  resend_wait := 0;
  resend_on := false;
  undefine resend_seq;
  op_ready := true;
  i0_valid := false;
  undefine i0_seq;
  for k: stage_t do
    clear_slot(pipe[k]);
  end;
  undefine buf;
  nbuf := 0;
  discard := false;
  undefine discard_seq;
  mode := RUN;
  count := 0;
  undefine retry_seq;
  retry_known := false;
  episode := false;
  ckpt_cap := false;
  restore_reg := false;
  abort_reg := false;
  drain := D_IDLE;
  drain_count := 0;
  drain_word := 0;
  abort_port := false;
  restore_port := false;
  busy := false;
  restore_word := 0;
  drain_port := false;
  strobe_reg := false;
  strobe_port := false;
  undefine strobe_word;
  undefine strobe_next;
  for c: cell_t do
    acc[c] := 0;
    ckpt[c].value := 0;
    ckpt[c].flip := false;
    gold[c] := 0;
  end;
  scrub_timer := 0;
  scrub_next := 0;
  scrub_rd := false;
  scrub_fix := false;
  undefine scrub_word;
  undefine scrub_value;
  undefine scrub_flip;
  scrub_stale := false;
  err_ckpt := false;
  err_ckpt_port := false;
  stall := 0;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------
function finished(): boolean;
begin
  return next_seq = OPS & !resend_on & nbuf = 0 & !i0_valid & mode = RUN
         & drain = D_IDLE & !ckpt_cap & !err_ckpt & !err_ckpt_port & !scrub_rd & !scrub_fix
         & !busy & !restore_port & !restore_reg & !abort_port & !abort_reg
         & !strobe_reg & !strobe_port & !drain_port
         & (forall k: stage_t do !pipe[k].valid end)
         & (forall c: cell_t do !ckpt[c].flip end)
       | mode = DEAD;
end;

function fault_usable(fault: fault_k): boolean;
begin
  switch fault
  case F_NONE:
    return true;
  case F_PARITY:
    return pipe[I1].valid & pipe[I1].live
           & op_kind(pipe[I1].seq) = MAC;
  case F_RESIDUE:
    return pipe[T2].valid & pipe[T2].live
           & !pipe[T2].poisoned & op_kind(pipe[T2].seq) = MAC;
  case F_CKPT0:
    return !ckpt[0].flip;
  case F_CKPT1:
    return !ckpt[1].flip;
  end;
  return false;
end;

ruleset send: boolean; react: boolean; fault: fault_k do
  rule "clock"
    !finished()
    & (!send | op_ready & next_seq < OPS & !(resend_on & resend_wait = 0))
    & (!react | resend_on)
    & (!(resend_on & resend_wait = 0) | react)
    & fault_usable(fault)
  ==>
  var p: array [stage_t] of slot_rec;
      e4: slot_rec;
      written: array [cell_t] of boolean;
      before: array [cell_t] of word_rec;
      resend_now: boolean;
      restore_value: value_t;
      progress: boolean;
      accepted: boolean;
      cancel_i0: boolean;
      poison: boolean;
      replay_issue: boolean;
      replay_index: fill_t;
      abort: boolean;
      scrub_read: boolean;
      in_episode: boolean;
      used: 0..BUF+1;
      ready: boolean;
      s: seq_t;
      was_busy: boolean;
      was_word: 0..CELLS;
      was_restore_port: boolean;
      was_restore_reg: boolean;
      was_abort_port: boolean;
      was_abort_reg: boolean;
      was_drain_port: boolean;
      was_drain_active: boolean;
      was_strobe_reg: boolean;
      was_strobe_next: cell_t;
      was_strobe_port: boolean;
      was_strobe_word: cell_t;
      was_err_ckpt: boolean;
      was_err_port: boolean;
      was_scrub_rd: boolean;
      was_scrub_fix: boolean;
  begin
    -- ------------------------------------------------------------------
    -- Values before the edge
    -- ------------------------------------------------------------------
    p := pipe;
    before := ckpt;
    resend_now := false;
    was_busy := busy;
    was_word := restore_word;
    was_restore_port := restore_port;
    was_restore_reg := restore_reg;
    was_abort_port := abort_port;
    was_abort_reg := abort_reg;
    was_drain_port := drain_port;
    was_drain_active := drain != D_IDLE;
    was_strobe_reg := strobe_reg;
    was_strobe_port := strobe_port;
    undefine was_strobe_next;
    undefine was_strobe_word;
    if strobe_reg then
      was_strobe_next := strobe_next;
    end;
    if strobe_port then
      was_strobe_word := strobe_word;
    end;
    was_err_ckpt := err_ckpt;
    was_err_port := err_ckpt_port;
    was_scrub_rd := scrub_rd;
    was_scrub_fix := scrub_fix;
    progress := false;
    abort := false;
    cancel_i0 := false;
    poison := false;
    replay_issue := false;
    replay_index := 0;
    for c: cell_t do
      written[c] := false;
    end;

    used := nbuf;
    if i0_valid then
      used := used + 1;
    end;
    ready := mode = RUN & drain = D_IDLE & used + READY_MARGIN <= BUF;
    for i: entry_t do
      if i < nbuf & op_kind(buf[i].seq) = DRAIN then
        ready := false;
      end;
    end;
    if i0_valid & op_kind(i0_seq) = DRAIN then
      ready := false;
    end;

    -- ------------------------------------------------------------------
    -- Checkpoint reads: drain, restore, scrub
    -- ------------------------------------------------------------------
    if was_strobe_port then
      if ckpt[was_strobe_word].value != model_upto(was_strobe_word, DRAIN_SEQ) then
        error "drain reads a wrong value";
      end;
      progress := true;
    end;

    undefine restore_value;
    if was_busy then
      restore_value := ckpt[was_word].value;
    end;

    scrub_read := false;
    if scrub_timer = SCRUB_PERIOD - 1 then
      scrub_timer := 0;
      scrub_read := !was_drain_port & !was_busy;
    else
      scrub_timer := scrub_timer + 1;
    end;

    -- ------------------------------------------------------------------
    -- Checkpoint writes: E6 first, then restore and scrub write-back
    -- ------------------------------------------------------------------
    if p[E5].valid & p[E5].commit & !p[E5].poisoned then
      s := p[E5].seq;
      if was_busy then
        error "E6 write while restoring";
      end;
      for c: cell_t do
        if enabled(s, c) then
          if p[E5].hist[c] != model_upto(c, s + 1) then
            error "checkpoint written with a wrong value";
          end;
          ckpt[c].value := p[E5].hist[c];
          ckpt[c].flip := false;
          written[c] := true;
        end;
      end;
    end;

    if was_busy then
      acc[was_word] := restore_value;
      if !written[was_word] then
        ckpt[was_word].flip := false;
        written[was_word] := true;
      end;
      if was_word = CELLS - 1 then
        busy := false;
        restore_word := 0;
      else
        restore_word := restore_word + 1;
      end;
    end;
    if was_restore_port then
      busy := true;
      restore_word := 0;
    end;

    err_ckpt := false;
    if was_scrub_fix then
      if scrub_flip then
        err_ckpt := true;
        if !written[scrub_word] & (!scrub_stale | !SCRUB_DROP_STALE) then
          ckpt[scrub_word].value := scrub_value;
          ckpt[scrub_word].flip := false;
        end;
      end;
      scrub_fix := false;
      scrub_stale := false;
      undefine scrub_word;
      undefine scrub_value;
      undefine scrub_flip;
    end;
    if was_scrub_rd then
      scrub_rd := false;
      scrub_fix := true;
      if written[scrub_word] then
        scrub_stale := true;
      end;
    end;

    -- checkpoint injection, after this edge's writes
    if fault = F_CKPT0 | fault = F_CKPT1 then
      if fault = F_CKPT0 then
        s := 0;
      else
        s := 1;
      end;
      ckpt[s].flip := true;
      written[s] := true;
      if was_scrub_rd & scrub_word = s then
        scrub_stale := true;
      end;
    end;

    -- the read takes the word as it was before the edge
    if scrub_read then
      scrub_rd := true;
      scrub_word := scrub_next;
      scrub_value := before[scrub_next].value;
      scrub_flip := before[scrub_next].flip;
      scrub_stale := written[scrub_next];
      scrub_next := (scrub_next + 1) % CELLS;
    end;

    -- ------------------------------------------------------------------
    -- E0 accumulate
    -- ------------------------------------------------------------------
    if p[T2].valid & !p[T2].poisoned then
      s := p[T2].seq;
      if was_busy then
        error "accumulate while restoring";
      end;
      for c: cell_t do
        if enabled(s, c) then
          if p[T2].live then
            if has(acc[c], s) then
              error "operation accumulated twice";
            end;
            if acc[c] >= bit(s) then
              error "operation accumulated after a younger one";
            end;
          end;
          if !has(acc[c], s) then
            acc[c] := acc[c] + bit(s);
          end;
          p[T2].hist[c] := acc[c];
        end;
      end;
      if fault = F_RESIDUE then
        p[T2].res_err := true;
      end;
    end;

    -- ------------------------------------------------------------------
    -- E4 decision on the op leaving E3
    -- ------------------------------------------------------------------
    e4 := p[E3];
    in_episode := mode = WAIT_E6 | mode = RESTORE | mode = REPLAY | episode;
    if mode != DEAD & p[E3].valid & p[E3].live then
      s := p[E3].seq;
      progress := true;
      if p[E3].res_err & in_episode & retry_known & retry_seq = s then
        mode := DEAD;
      elsif p[E3].res_err | ckpt_cap then
        abort := true;
        if p[E3].res_err | retry_known & retry_seq != s then
          retry_known := p[E3].res_err;
        end;
        retry_seq := s;
      elsif p[E3].poisoned then
        free_entry(s);
        resend_on := true;
        resend_now := true;
        resend_seq := s;
        resend_wait := REACT;
        e4.commit := false;
        if mode = REPLAY & nbuf = 0 then
          mode := RUN;
          episode := false;
          retry_known := false;
        end;
      else
        free_entry(s);
        e4.commit := true;
        for c: cell_t do
          if enabled(s, c) then
            gold[c] := gold[c] + bit(s);
          end;
        end;
        if op_kind(s) = DRAIN then
          drain := D_WINDOW;
          drain_count := 0;
        end;
        if mode = REPLAY & nbuf = 0 then
          mode := RUN;
          episode := false;
          retry_known := false;
        end;
      end;
    elsif mode != DEAD & ckpt_cap & mode != WAIT_E6 & mode != RESTORE then
      -- checkpoint error with no op at E4
      abort := true;
      if nbuf > 0 then
        if retry_known & retry_seq != buf[0].seq then
          retry_known := false;
        end;
        retry_seq := buf[0].seq;
      else
        undefine retry_seq;
        retry_known := false;
      end;
    end;
    if abort then
      e4.commit := false;
      e4.live := false;
      mode := WAIT_E6;
      episode := true;
      count := 0;
      progress := true;
      for i: entry_t do
        if i < nbuf then
          buf[i].issued := false;
        end;
      end;
    end;
    if mode = DEAD then
      e4.commit := false;
    end;

    -- ------------------------------------------------------------------
    -- Parity check at I1 and replay issue
    -- ------------------------------------------------------------------
    if !abort & p[I1].valid & p[I1].live
       & (fault = F_PARITY | p[I1].poisoned) then
      poison := true;
      p[I1].poisoned := true;
      for i: entry_t do
        if i < nbuf & buf[i].seq = p[I1].seq then
          buf[i].poisoned := true;
          -- younger buffer entries are cancelled
          for j: entry_t do
            if j > i & j < nbuf then
              undefine buf[j];
            end;
          end;
          nbuf := i + 1;
        end;
      end;
      discard := true;
      discard_seq := p[I1].seq;
      cancel_i0 := true;
    end;

    if mode = REPLAY & !poison & !abort then
      for i: entry_t do
        if !replay_issue & i < nbuf & !buf[i].issued then
          replay_issue := true;
          replay_index := i;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Shift the pipeline
    -- ------------------------------------------------------------------
    for k: stage_t do
      if k >= T0 & k != E4 then
        pipe[k] := p[k-1];
      end;
    end;
    pipe[E4] := e4;
    pipe[I2] := p[I1];
    if abort then
      -- strip stages I0 to E3 are invalidated at once
      clear_slot(pipe[I2]);
      for k: stage_t do
        if k >= T0 & k <= E4 then
          pipe[k].live := false;
        end;
      end;
    end;
    if was_abort_port then
      -- the tile clears T0 to E5 an edge after its port sees ctl_abort
      for k: stage_t do
        if k >= T0 & pipe[k].valid & !pipe[k].live then
          clear_slot(pipe[k]);
        end;
      end;
    end;
    for k: stage_t do
      if k > I1 & !pipe[k].valid then
        clear_slot(pipe[k]);
      end;
    end;

    -- ------------------------------------------------------------------
    -- I1 and the replay buffer write from I0
    -- ------------------------------------------------------------------
    clear_slot(pipe[I1]);
    if i0_valid & !cancel_i0 then
      if nbuf = BUF then
        error "replay buffer overflow";
      end;
      buf[nbuf].seq := i0_seq;
      buf[nbuf].poisoned := false;
      buf[nbuf].issued := mode = RUN & !abort;
      nbuf := nbuf + 1;
      if mode = RUN & !abort then
        pipe[I1].valid := true;
        pipe[I1].live := true;
        pipe[I1].seq := i0_seq;
        pipe[I1].poisoned := false;
        pipe[I1].res_err := false;
        pipe[I1].commit := false;
        undefine pipe[I1].hist;
      end;
    end;
    if replay_issue then
      buf[replay_index].issued := true;
      pipe[I1].valid := true;
      pipe[I1].live := true;
      pipe[I1].seq := buf[replay_index].seq;
      pipe[I1].poisoned := STICKY_POISON & buf[replay_index].poisoned;
      pipe[I1].res_err := false;
      pipe[I1].commit := false;
      undefine pipe[I1].hist;
    end;

    -- ------------------------------------------------------------------
    -- Handshake into I0
    -- ------------------------------------------------------------------
    i0_valid := false;
    undefine i0_seq;
    accepted := false;
    if send then
      s := next_seq;
      next_seq := next_seq + 1;
      progress := true;
      if discard & discard_seq != s then
        -- dropped, the core sends it again after err_resend
      else
        discard := false;
        undefine discard_seq;
        i0_valid := true;
        i0_seq := s;
        accepted := true;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Core reacts to err_resend
    -- ------------------------------------------------------------------
    if react then
      next_seq := resend_seq;
      resend_on := false;
      undefine resend_seq;
      resend_wait := 0;
    elsif resend_on & resend_wait > 0 & !resend_now then
      resend_wait := resend_wait - 1;
    end;

    -- ------------------------------------------------------------------
    -- Retry sequencer
    -- ------------------------------------------------------------------
    restore_reg := false;
    switch mode
    case WAIT_E6:
      if !abort then
        count := count + 1;
        if count = 2 then
          restore_reg := true;
          mode := RESTORE;
          count := 0;
        end;
      end;
    case RESTORE:
      if count < RESTORE_WAIT then
        count := count + 1;
      elsif !was_busy then
        progress := true;
        count := 0;
        if nbuf = 0 then
          mode := RUN;
          episode := false;
          retry_known := false;
        else
          mode := REPLAY;
        end;
      end;
    else
    end;

    -- ------------------------------------------------------------------
    -- Drain controller
    -- ------------------------------------------------------------------
    strobe_reg := false;
    undefine strobe_next;
    switch drain
    case D_WINDOW:
      if mode = RUN & !abort & !(drain_count = 0 & !was_drain_active) then
        if drain_count = DRAIN_WINDOW - 1 then
          drain := D_READ;
          drain_word := 0;
        else
          drain_count := drain_count + 1;
        end;
      end;
    case D_READ:
      if abort | mode != RUN & mode != DEAD then
        error "retry started while the drain reads";
      end;
      strobe_reg := true;
      strobe_next := drain_word;
      progress := true;
      if drain_word = CELLS - 1 then
        drain := D_IDLE;
        drain_word := 0;
        drain_count := 0;
      else
        drain_word := drain_word + 1;
      end;
    else
    end;

    -- ------------------------------------------------------------------
    -- Port registers between strip and tile
    -- ------------------------------------------------------------------
    ckpt_cap := was_err_port;
    err_ckpt_port := was_err_ckpt;
    abort_port := was_abort_reg;
    abort_reg := abort;
    restore_port := was_restore_reg;
    drain_port := was_drain_active;
    strobe_port := was_strobe_reg;
    undefine strobe_word;
    if was_strobe_reg then
      strobe_word := was_strobe_next;
    end;

    -- ------------------------------------------------------------------
    -- op_ready, registered from the state before the edge
    -- ------------------------------------------------------------------
    if READY_DRAIN_SAME_EDGE & accepted & op_kind(i0_seq) = DRAIN then
      ready := false;
    end;
    if mode = DEAD then
      ready := false;
    end;
    op_ready := ready;

    -- an idle unit with op_ready high waits for the core, which is no hang
    if progress
       | op_ready & nbuf = 0 & !i0_valid & mode = RUN & drain = D_IDLE
         & (forall k: stage_t do !pipe[k].valid end) then
      stall := 0;
    elsif stall = STALL_LIMIT then
      error "no progress";
    else
      stall := stall + 1;
    end;
  end;
endruleset;

rule "finished"
  finished()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------
invariant "committed values reach the checkpoint"
  finished() & mode != DEAD
  -> forall c: cell_t do
       ckpt[c].value = gold[c] & acc[c] = gold[c]
       & gold[c] = model_upto(c, OPS)
     end;

invariant "checkpoint never holds an uncommitted operation"
  forall c: cell_t do
    forall s: seq_t do
      has(ckpt[c].value, s) -> has(gold[c], s)
    end
  end;
