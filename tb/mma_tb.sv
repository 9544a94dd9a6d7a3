// ============================================================================
// mma_tb.sv
// Self-checking top-level testbench of the unit
// ============================================================================

`timescale 1ns/1ps

module mma_tb;

  import mma_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         op_valid;
  logic [63:0]  op_data;
  logic         op_ready;
  logic [127:0] opnd_row_data;
  logic [15:0]  opnd_row_par;
  logic [127:0] opnd_col_data;
  logic [15:0]  opnd_col_par;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic [15:0]  rd_ecc;
  logic         rd_last;
  logic         rd_ready;
  logic         err_valid;
  logic [7:0]   err_tag;
  logic [1:0]   err_kind;
  logic         err_retry;
  logic         err_resend;
  logic         err_fatal;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_capture;
  logic         ring_out;
  logic         scan_en;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

  mma_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_ready      (op_ready),
    .opnd_row_data (opnd_row_data),
    .opnd_row_par  (opnd_row_par),
    .opnd_col_data (opnd_col_data),
    .opnd_col_par  (opnd_col_par),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ecc        (rd_ecc),
    .rd_last       (rd_last),
    .rd_ready      (rd_ready),
    .err_valid     (err_valid),
    .err_tag       (err_tag),
    .err_kind      (err_kind),
    .err_retry     (err_retry),
    .err_resend    (err_resend),
    .err_fatal     (err_fatal),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string test_name;
  int    seed;
  real   clk_period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;
  bit    bench_started;
  bit    failed;

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------
  int     edge_count;
  image_t drain_expect [$];
  int     beat_index;
  int     drains_done;
  bit     drain_waiting;
  bit     drain_ready_high;
  bit     hold_pending;
  beat_t  held_beat;
  beat_t  last_beat;
  logic [7:0] last_tag;
  logic [1:0] last_kind;
  bit     prev_retry;
  bit     fatal_seen;
  int     retry_edges;
  bit     episode_residue [256];
  bit     in_reset;
  int     reset_edges;
  int     release_edge;
  bit     ready_seen;
  bit     x_check_on;

  // Event record
  int     event_count [4];
  int     retry_events;
  int     resend_events;
  int     fatal_events;
  int     window_hits;
  int     event_edge [$];
  logic [7:0] event_tag [$];
  logic [1:0] event_kind [$];

  bit     checks_on;
  bit     events_forbidden;
  int     drain_commit_edge;
  bit     drain_delayed;
  int     ready_due_edge;
  int     retry_end_edge;

  // ---------------------------------------------------------------------------
  // Random numbers, independent of the simulator
  // ---------------------------------------------------------------------------
  logic [63:0] rng_state;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % 32'(limit));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, seed %0d, edge %0d, %0.3f ns)", reason, test_name, seed,
               edge_count, $realtime);
      $error("%s", reason);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Edges are placed at rounded absolute times, so the 0.9375 ns period is exact on average
  initial begin
    longint half_count;
    real next_edge;
    clk = 1'b0;
    half_count = 0;
    wait (bench_started);
    forever begin
      half_count++;
      next_edge = half_count * clk_period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (bench_started);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Core model: operations, commit and resend
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [63:0]  word;
    logic [127:0] row_data;
    logic [127:0] col_data;
    logic [15:0]  row_par;
    logic [15:0]  col_par;
    int           accept_edge;
    int           accept_at;
    bit           deferred;
  } op_t;

  mma_model model;

  op_t pending [$];
  op_t inflight [$];
  op_t resend_list [$];
  op_t current_op;
  bit  presenting;
  int  gap_left;
  int  gap_percent;
  int  late_cycles;
  int  late_left;
  bit  discard_mode;
  bit  junk_when_idle;
  bit  hold_valid_in_reset;
  bit  core_stopped;
  logic [7:0] next_tag_value;

  // Acceptance record per tag and stream windows
  bit  tag_accepted [256];
  int  tag_accept_edge [256];
  int  accepted_count;
  int  window_first_edge;
  int  window_last_edge;
  real window_first_ns;
  real window_last_ns;
  int  window_count;
  bit  window_open;

  function automatic logic [7:0] next_tag();
    logic [7:0] tag;
    tag = next_tag_value;
    next_tag_value = (next_tag_value == 8'd255) ? 8'd1 : next_tag_value + 8'd1;
    return tag;
  endfunction

  function automatic op_t new_op(input logic [3:0] opcode, input logic clear,
                                 input logic [15:0] row_mask, input logic [15:0] col_mask);
    op_t op;
    op.word = op_word(opcode, clear, row_mask, col_mask, next_tag());
    op.row_data = random128();
    op.col_data = random128();
    op.row_par = parity16(op.row_data);
    op.col_par = parity16(op.col_data);
    op.accept_edge = 0;
    op.accept_at = 0;
    op.deferred = 1'b0;
    tag_accepted[op_tag(op.word)] = 1'b0;
    tag_accept_edge[op_tag(op.word)] = -1;
    return op;
  endfunction

  // Wrong parity on bytes that the operation does not enable, which must be ignored
  function automatic void spoil_unused_parity(ref op_t op);
    logic [15:0] rows_used;
    logic [15:0] cols_used;
    rows_used = 16'd0;
    cols_used = 16'd0;
    if (op_opcode(op.word) == OPCODE_MAC) begin
      rows_used = op_row_mask(op.word);
      cols_used = op_col_mask(op.word);
    end
    op.row_par = op.row_par ^ (16'(random32()) & ~rows_used);
    op.col_par = op.col_par ^ (16'(random32()) & ~cols_used);
  endfunction

  function automatic void push_op(input op_t op);
    pending.push_back(op);
  endfunction

  function automatic logic [7:0] push_mac(input logic [15:0] row_mask, input logic [15:0] col_mask,
                                          input logic clear);
    op_t op;
    op = new_op(OPCODE_MAC, clear, row_mask, col_mask);
    pending.push_back(op);
    return op_tag(op.word);
  endfunction

  function automatic logic [7:0] push_drain();
    op_t op;
    op = new_op(OPCODE_DRAIN, 1'b0, 16'(random32()), 16'(random32()));
    pending.push_back(op);
    return op_tag(op.word);
  endfunction

  function automatic logic [7:0] push_nop(input logic [3:0] opcode);
    op_t op;
    op = new_op(opcode, 1'(random32()), 16'(random32()), 16'(random32()));
    spoil_unused_parity(op);
    pending.push_back(op);
    return op_tag(op.word);
  endfunction

  function automatic void commit_op(input op_t op);
    case (op_opcode(op.word))
      OPCODE_MAC: begin
        model.commit_mac(op.word, op.row_data, op.col_data);
      end
      OPCODE_DRAIN: begin
        drain_expect.push_back(model.image());
        drain_waiting = 1'b1;
        drain_commit_edge = edge_count - 1;
        drain_delayed = 1'b0;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic int find_inflight(input logic [7:0] tag);
    for (int k = 0; k < inflight.size(); k++) begin
      if (op_tag(inflight[k].word) == tag) begin
        return k;
      end
    end
    return -1;
  endfunction

  // The core resends from the poisoned operation on, with a clean link this time
  function automatic void end_discard();
    op_t op;
    if (presenting) begin
      resend_list.push_back(current_op);
      presenting = 1'b0;
    end
    for (int k = resend_list.size() - 1; k >= 0; k--) begin
      op = resend_list[k];
      op.row_par = parity16(op.row_data);
      op.col_par = parity16(op.col_data);
      op.accept_at = 0;
      op.deferred = 1'b0;
      pending.push_front(op);
    end
    resend_list.delete();
    discard_mode = 1'b0;
  endfunction

  // Core and unit are reset together, so nothing uncommitted survives
  function automatic void core_lost();
    presenting = 1'b0;
    inflight.delete();
    resend_list.delete();
    discard_mode = 1'b0;
    late_left = 0;
    drain_expect.delete();
    drain_waiting = 1'b0;
    beat_index = 0;
    hold_pending = 1'b0;
    drain_ready_high = 1'b0;
    model.reset();
    last_tag = 8'd0;
    last_kind = 2'd0;
    last_beat = '0;
    fatal_seen = 1'b0;
    prev_retry = 1'b0;
    retry_edges = 0;
    core_stopped = 1'b0;
    reset_edges = 0;
    in_reset = 1'b1;
    ready_due_edge = -1;
    retry_end_edge = -1;
    for (int k = 0; k < 256; k++) begin
      episode_residue[k] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core driver, on the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (bench_started) begin
      if (late_left > 0) begin
        late_left--;
        if (late_left == 0) begin
          end_discard();
        end
      end
      if (!rst_n) begin
        if (presenting) begin
          pending.push_front(current_op);
          presenting = 1'b0;
        end
      end else if (!presenting && !core_stopped) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (pending.size() > 0 && edge_count >= pending[0].accept_at - 1) begin
          current_op = pending.pop_front();
          presenting = 1'b1;
          gap_left = (random_below(100) < gap_percent) ? 1 + random_below(4) : 0;
        end
      end
      if (presenting) begin
        op_valid = 1'b1;
        op_data = current_op.word;
        opnd_row_data = current_op.row_data;
        opnd_col_data = current_op.col_data;
        opnd_row_par = current_op.row_par;
        opnd_col_par = current_op.col_par;
      end else if (!rst_n && hold_valid_in_reset) begin
        op_valid = 1'b1;
        op_data = op_word(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFFF, 8'hEE);
        opnd_row_data = random128();
        opnd_col_data = random128();
        opnd_row_par = parity16(opnd_row_data);
        opnd_col_par = parity16(opnd_col_data);
      end else begin
        op_valid = 1'b0;
        if (junk_when_idle) begin
          op_data = {random32(), random32()};
          opnd_row_data = random128();
          opnd_col_data = random128();
          opnd_row_par = 16'(random32());
          opnd_col_par = 16'(random32());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readout sink
  // ---------------------------------------------------------------------------
  int rd_policy;
  int rd_low_left;

  always @(negedge clk) begin
    if (bench_started) begin
      case (rd_policy)
        0: rd_ready = 1'b1;
        1: rd_ready = random_below(2) == 1;
        2: rd_ready = 1'b0;
        default: begin
          if (rd_low_left > 0) begin
            rd_low_left--;
            rd_ready = 1'b0;
          end else begin
            rd_ready = 1'b1;
            if (random_below(100) < 8) begin
              rd_low_left = 1 + random_below(12);
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor and scoreboard on the core clock
  // ---------------------------------------------------------------------------
  function automatic beat_t observed_beat();
    beat_t beat;
    beat.data = rd_data;
    beat.ecc = rd_ecc;
    beat.last = rd_last;
    return beat;
  endfunction

  function automatic int drain_lock();
    int count;
    count = 0;
    foreach (inflight[k]) begin
      if (op_opcode(inflight[k].word) == OPCODE_DRAIN) begin
        count++;
      end
    end
    if (drain_expect.size() > 1 || (drain_expect.size() == 1 && beat_index < 48)) begin
      count++;
    end
    return count;
  endfunction

  // Edge at which err_retry falls after a residue or checkpoint event at edge E with n
  // operations to replay: the replay starts at Q = E+23 and the last entry reaches E4 at
  // Q+n+9, or the retry ends at Q when there is nothing to replay
  function automatic int retry_end(input int event_at, input int replays);
    return event_at + 23 + ((replays > 0) ? replays + 9 : 0);
  endfunction

  function automatic void handle_event(input int event_at);
    int index;
    logic [7:0] tag;
    logic [1:0] kind;
    tag = err_tag;
    kind = err_kind;
    last_tag = tag;
    last_kind = kind;
    event_count[kind]++;
    event_edge.push_back(event_at);
    event_tag.push_back(tag);
    event_kind.push_back(kind);
    if (fatal_seen) begin
      fail($sformatf("event (tag %0d kind %0d) reported after a fatal error", tag, kind));
    end
    drain_delayed = 1'b1;
    if (events_forbidden) begin
      fail($sformatf("event (tag %0d kind %0d fatal %b) in a run without errors", tag, kind, err_fatal));
    end
    if (err_resend && kind != KIND_PARITY) begin
      fail($sformatf("err_resend with err_kind %0d", kind));
    end

    // Fatal events
    if (err_fatal) begin
      fatal_seen = 1'b1;
      fatal_events++;
      if (kind == KIND_FATAL) begin
        if (tag != 8'd0) begin
          fail($sformatf("uncorrectable checkpoint event with tag %0d, expected 0", tag));
        end
      end else if (kind == KIND_RESIDUE) begin
        index = find_inflight(tag);
        if (index < 0 || !inflight[index].deferred || !episode_residue[tag]) begin
          fail($sformatf("fatal residue event for tag %0d, which had no residue error in this retry", tag));
        end
      end else begin
        fail($sformatf("fatal event of kind %0d", kind));
      end
      inflight.delete();
      core_stopped = 1'b1;
      return;
    end
    if (kind == KIND_FATAL) begin
      fail("err_kind 3 without err_fatal");
    end

    case (kind)
      KIND_RESIDUE: begin
        index = find_inflight(tag);
        if (index < 0) begin
          fail($sformatf("residue event for tag %0d, which is not in flight", tag));
        end
        if (!err_retry) begin
          fail("residue event without err_retry");
        end
        if (!inflight[index].deferred && inflight[index].accept_edge + 10 != event_at) begin
          fail($sformatf("residue event for tag %0d at %0d edges after acceptance, expected 10",
                         tag, event_at - inflight[index].accept_edge));
        end
        if (episode_residue[tag]) begin
          fail($sformatf("second residue error on tag %0d in one retry was not fatal", tag));
        end
        episode_residue[tag] = 1'b1;
        retry_events++;
        retry_end_edge = retry_end(event_at, inflight.size() - index);
        foreach (inflight[k]) begin
          inflight[k].deferred = 1'b1;
        end
      end
      KIND_PARITY: begin
        index = find_inflight(tag);
        if (index < 0) begin
          fail($sformatf("parity event for tag %0d, which is not in flight", tag));
        end
        if (!err_resend) begin
          fail("parity event without err_resend");
        end
        if (!inflight[index].deferred && inflight[index].accept_edge + 10 != event_at) begin
          fail($sformatf("parity event for tag %0d at %0d edges after acceptance, expected 10",
                         tag, event_at - inflight[index].accept_edge));
        end
        resend_events++;
        if (prev_retry) begin
          retry_end_edge = event_at;
        end
        while (inflight.size() > index) begin
          resend_list.push_back(inflight[index]);
          inflight.delete(index);
        end
        discard_mode = 1'b1;
        late_left = late_cycles;
      end
      default: begin
        if (!err_retry) begin
          fail("checkpoint event without err_retry");
        end
        if (!prev_retry) begin
          // The oldest operation in flight, which excludes one accepted at this very edge
          logic [7:0] expected;
          expected = 8'd0;
          for (int k = inflight.size() - 1; k >= 0; k--) begin
            if (inflight[k].accept_edge < event_at) begin
              expected = op_tag(inflight[k].word);
            end
          end
          if (tag != expected) begin
            fail($sformatf("checkpoint event with tag %0d, expected the oldest in flight %0d",
                           tag, expected));
          end
        end else if (tag != 8'd0 && find_inflight(tag) < 0) begin
          fail($sformatf("checkpoint event during a retry with tag %0d, not in flight", tag));
        end
        if (drain_waiting) begin
          window_hits++;
        end
        retry_events++;
        index = find_inflight(tag);
        retry_end_edge = retry_end(event_at, inflight.size() - ((index < 0) ? 0 : index));
        foreach (inflight[k]) begin
          inflight[k].deferred = 1'b1;
        end
      end
    endcase
  endfunction

  function automatic void take_beat();
    beat_t expected;
    beat_t seen;
    seen = observed_beat();
    if (drain_expect.size() == 0) begin
      fail("readout beat with no drain committed");
      return;
    end
    expected = expected_beat(drain_expect[0], beat_index);
    if (seen !== expected) begin
      fail($sformatf("drain beat %0d: data %h ecc %h last %b, expected data %h ecc %h last %b",
                     beat_index, seen.data, seen.ecc, seen.last, expected.data, expected.ecc,
                     expected.last));
    end
    if (beat_index == 0) begin
      drain_waiting = 1'b0;
      drain_ready_high = 1'b1;
    end
    beat_index++;
    if (beat_index == BEATS) begin
      ready_due_edge = edge_count + 1;
      void'(drain_expect.pop_front());
      beat_index = 0;
      drains_done++;
      drain_ready_high = 1'b0;
    end
  endfunction

  task automatic monitor_step();
    int observed_edge;
    bit accepted;
    observed_edge = edge_count - 1;

    // Reset asserted
    if (!rst_n) begin
      reset_edges++;
      if (op_ready === 1'b1) begin
        fail("op_ready high while rst_n is low");
      end
      if (rd_valid === 1'b1) begin
        fail("rd_valid high while rst_n is low");
      end
      if (err_valid === 1'b1) begin
        fail("err_valid high while rst_n is low");
      end
      if (x_check_on && reset_edges >= 3) begin
        if (err_fatal !== 1'b0 || err_retry !== 1'b0 || err_tag !== 8'd0 || err_kind !== 2'd0) begin
          fail("error outputs not cleared by rst_n");
        end
        if (rd_data !== 128'd0 || rd_ecc !== 16'd0 || rd_last !== 1'b0) begin
          fail("readout outputs not cleared by rst_n");
        end
      end
      prev_retry = 1'b0;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
      ready_seen = 1'b0;
      x_check_on = 1'b1;
      hold_pending = 1'b0;
    end

    // No unknown functional output. scan_out is left out: in a netlist it is
    // the last flop of a chain, which no reset reaches.
    if (x_check_on && edge_count > release_edge + 1) begin
      if ($isunknown({op_ready, rd_valid, rd_data, rd_ecc, rd_last, err_valid, err_tag, err_kind,
                      err_retry, err_resend, err_fatal})) begin
        fail("unknown value on an output");
      end
    end

    // Error outputs
    if (err_valid) begin
      handle_event(observed_edge);
    end else begin
      if (err_tag !== last_tag || err_kind !== last_kind) begin
        fail("err_tag or err_kind changed without an event");
      end
      if (err_resend) begin
        fail("err_resend without err_valid");
      end
      if (err_fatal && !fatal_seen) begin
        fail("err_fatal rose without an event");
      end
      if (err_retry && !prev_retry) begin
        fail("err_retry rose without an event");
      end
    end
    if (fatal_seen && !err_fatal) begin
      fail("err_fatal fell before rst_n");
    end
    if (fatal_seen && err_retry && !err_valid) begin
      fail("err_retry still high after a fatal error");
    end
    if (prev_retry && !err_retry && !fatal_seen) begin
      if (observed_edge != retry_end_edge) begin
        fail($sformatf("err_retry fell at edge %0d, expected %0d", observed_edge, retry_end_edge));
      end
      while (inflight.size() > 0 && inflight[0].deferred) begin
        commit_op(inflight.pop_front());
      end
      if (!op_ready && drain_lock() == 0) begin
        fail("op_ready did not rise with the fall of err_retry");
      end
      for (int k = 0; k < 256; k++) begin
        episode_residue[k] = 1'b0;
      end
    end
    retry_edges = err_retry ? retry_edges + 1 : 0;
    if (retry_edges > 400) begin
      fail("err_retry high for more than 400 cycles");
    end
    prev_retry = err_retry;

    // Commit on the error output
    while (inflight.size() > 0 && !inflight[0].deferred &&
           inflight[0].accept_edge + 10 <= observed_edge) begin
      if (err_retry) begin
        fail("operation reached its commit edge during a retry without being aborted");
      end
      commit_op(inflight.pop_front());
    end

    // op_ready rules
    if (op_ready) begin
      if (observed_edge < release_edge + 9) begin
        fail($sformatf("op_ready rose %0d edges after rst_n release, before the initial clear can commit",
                       observed_edge - release_edge));
      end
      if (err_retry) begin
        fail("op_ready high during a retry");
      end
      if (err_fatal) begin
        fail("op_ready high after a fatal error");
      end
      if (drain_lock() > 0) begin
        int drain_edge;
        drain_edge = -1;
        foreach (inflight[k]) begin
          if (op_opcode(inflight[k].word) == OPCODE_DRAIN) begin
            drain_edge = inflight[k].accept_edge;
          end
        end
        fail($sformatf("op_ready high after edge %0d while a drain is unfinished (DRAIN accepted at edge %0d, %0d beats out)",
                       observed_edge, drain_edge, beat_index));
      end
      if (!ready_seen && observed_edge != release_edge + 19) begin
        fail($sformatf("op_ready rose %0d edges after rst_n release, expected exactly 19",
                       observed_edge - release_edge));
      end
      ready_seen = 1'b1;
    end
    if (!ready_seen && observed_edge > release_edge + 40) begin
      fail("op_ready not high 40 cycles after rst_n release");
    end
    if (observed_edge == ready_due_edge && !op_ready && !err_retry && !fatal_seen
        && drain_lock() == 0) begin
      fail("op_ready not high at the edge after beat 63 was taken");
    end
    if (drain_waiting && !drain_delayed && drain_expect.size() == 1 && beat_index == 0
        && observed_edge == drain_commit_edge + 16 && !rd_valid) begin
      fail("beat 0 not offered 16 edges after the DRAIN committed");
    end

    // Readout outputs
    if (hold_pending && observed_beat() !== held_beat) begin
      fail("readout beat changed under back-pressure");
    end
    if (hold_pending && !rd_valid) begin
      fail("rd_valid fell under back-pressure");
    end
    if (!rd_valid && observed_beat() !== last_beat) begin
      fail("rd_data, rd_ecc or rd_last moved while rd_valid is low");
    end
    if (beat_index > 0 && drain_ready_high && !rd_valid) begin
      fail($sformatf("bubble before beat %0d with rd_ready held high", beat_index));
    end
    if (!rd_ready) begin
      drain_ready_high = 1'b0;
    end

    // Handshakes at this edge
    hold_pending = 1'b0;
    if (rd_valid) begin
      last_beat = observed_beat();
      if (rd_ready) begin
        take_beat();
      end else begin
        hold_pending = 1'b1;
        held_beat = observed_beat();
      end
    end
    accepted = op_valid && op_ready;
    if (accepted) begin
      if (!presenting) begin
        fail("operation accepted while none was presented");
      end
      current_op.accept_edge = edge_count;
      current_op.deferred = err_retry;
      presenting = 1'b0;
      accepted_count++;
      if (!tag_accepted[op_tag(current_op.word)]) begin
        tag_accept_edge[op_tag(current_op.word)] = edge_count;
      end
      tag_accepted[op_tag(current_op.word)] = 1'b1;
      if (window_open) begin
        if (window_count == 0) begin
          window_first_edge = edge_count;
          window_first_ns = $realtime;
        end
        window_count++;
        window_last_edge = edge_count;
        window_last_ns = $realtime;
      end
      if (discard_mode) begin
        resend_list.push_back(current_op);
      end else begin
        inflight.push_back(current_op);
      end
    end
  endtask

  always @(posedge clk) begin
    if (bench_started) begin
      edge_count++;
      if (!rst_n) begin
        checks_on = 1'b1;
      end
      if (checks_on) begin
        monitor_step();
      end
    end
  end

  // Outputs fall as soon as rst_n is asserted
  always @(negedge rst_n) begin
    if (bench_started && checks_on && x_check_on) begin
      #0.001;
      if (op_ready !== 1'b0 || rd_valid !== 1'b0 || err_valid !== 1'b0) begin
        fail("op_ready, rd_valid or err_valid not low at once after rst_n fell");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring model and monitor
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic data;
    logic shift;
    logic update;
    logic capture;
  } ring_request_t;

  // Source of each ring position: -1 a known bit, -2 unknown, k >= 0 captured status bit k
  int            ring_source [RING_LENGTH];
  logic [RING_LENGTH-1:0] ring_value;
  bit            ring_model_on;
  ring_request_t request_1;
  ring_request_t request_2;
  int            out_source_1;
  int            out_source_2;
  logic          out_value_1;
  logic          out_value_2;
  logic          captured [RING_LENGTH];
  bit            captured_known [RING_LENGTH];
  int            ring_edge_count;
  int            ring_release_edge;
  bit            ring_x_check_on;

  function automatic void ring_model_set(input logic [RING_LENGTH-1:0] value);
    for (int p = 0; p < RING_LENGTH; p++) begin
      ring_source[p] = -1;
    end
    ring_value = value;
    request_1 = '0;
    request_2 = '0;
    out_source_1 = -1;
    out_source_2 = -1;
    out_value_1 = value[RING_LENGTH-1];
    out_value_2 = value[RING_LENGTH-1];
    ring_model_on = 1'b1;
  endfunction

  function automatic void ring_model_off();
    ring_model_on = 1'b0;
    for (int p = 0; p < RING_LENGTH; p++) begin
      ring_source[p] = -2;
    end
  endfunction

  function automatic void ring_apply(input ring_request_t request);
    if (request.capture) begin
      for (int p = 0; p < RING_LENGTH; p++) begin
        ring_source[p] = p;
        captured_known[p] = 1'b0;
      end
    end else if (request.update) begin
    end else if (request.shift) begin
      for (int p = RING_LENGTH - 1; p > 0; p--) begin
        ring_source[p] = ring_source[p-1];
      end
      ring_value = {ring_value[RING_LENGTH-2:0], request.data};
      ring_source[0] = -1;
    end
  endfunction

  always @(posedge ring_clk) begin
    if (bench_started) begin
      ring_edge_count++;
      if (ring_x_check_on && $isunknown(ring_out)) begin
        fail("unknown value on ring_out");
      end
      if (!ring_rst_n) begin
        ring_model_off();
      end else if (ring_model_on) begin
        if (out_source_2 == -1 && ring_out !== out_value_2) begin
          fail($sformatf("ring_out %b, expected %b", ring_out, out_value_2));
        end
        if (out_source_2 >= 0) begin
          captured[out_source_2] = ring_out;
          captured_known[out_source_2] = 1'b1;
        end
        ring_apply(request_2);
        out_source_2 = out_source_1;
        out_value_2 = out_value_1;
        out_source_1 = ring_source[RING_LENGTH-1];
        out_value_1 = ring_value[RING_LENGTH-1];
        request_2 = request_1;
        request_1 = {ring_in, ring_shift, ring_update, ring_capture};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring driver, on the falling edge of ring_clk
  // ---------------------------------------------------------------------------
  logic [31:0] top_control_word;
  logic [15:0] tile_control_word [16];
  logic [31:0] top_status;
  logic [15:0] tile_status [16];

  task automatic ring_cycle(input logic data, input logic shift, input logic update,
                            input logic capture);
    @(negedge ring_clk);
    ring_in = data;
    ring_shift = shift;
    ring_update = update;
    ring_capture = capture;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  function automatic logic [RING_LENGTH-1:0] control_vector();
    logic [RING_LENGTH-1:0] vector;
    vector[31:0] = top_control_word;
    for (int n = 0; n < 16; n++) begin
      vector[32 + 16*n +: 16] = tile_control_word[n];
    end
    return vector;
  endfunction

  function automatic void clear_controls();
    top_control_word = 32'd0;
    for (int n = 0; n < 16; n++) begin
      tile_control_word[n] = 16'd0;
    end
  endfunction

  // Shift a vector in so that position p ends up holding vector[p]
  task automatic ring_shift_in(input logic [RING_LENGTH-1:0] vector);
    for (int p = RING_LENGTH - 1; p >= 0; p--) begin
      ring_cycle(vector[p], 1'b1, 1'b0, 1'b0);
    end
    ring_idle(1);
  endtask

  // One 16-bit step, so that positions 0 to 15 hold word and every segment takes its
  // neighbour's old bits
  task automatic ring_shift_word(input logic [15:0] word);
    for (int p = 15; p >= 0; p--) begin
      ring_cycle(word[p], 1'b1, 1'b0, 1'b0);
    end
  endtask

  // Shift is held with the update, which must win over it
  task automatic ring_update_pulse();
    ring_cycle(1'(random32()), 1'b1, 1'b1, 1'b0);
    ring_idle(3);
  endtask

  task automatic ring_write_controls();
    ring_shift_in(control_vector());
    ring_update_pulse();
  endtask

  // Capture at the next falling edge of ring_clk, shift the status out while the controls
  // go in, and update
  task automatic ring_capture_status();
    logic [RING_LENGTH-1:0] status;
    if (!ring_model_on) begin
      fail("ring read with the ring model off");
    end
    ring_cycle(1'b1, 1'b1, 1'b1, 1'b1);
    ring_idle(3);
    ring_shift_in(control_vector());
    ring_idle(4);
    for (int p = 0; p < RING_LENGTH; p++) begin
      if (!captured_known[p]) begin
        fail($sformatf("ring status bit %0d never reached ring_out", p));
      end
      status[p] = captured[p];
    end
    ring_update_pulse();
    top_status = status[31:0];
    for (int n = 0; n < 16; n++) begin
      tile_status[n] = status[32 + 16*n +: 16];
    end
  endtask

  // A count reaches the ring's status copy up to 16 ring cycles after its event
  task automatic ring_read_status();
    ring_idle(20);
    ring_capture_status();
  endtask

  function automatic int tile_index(input int row, input int col);
    return 4 * (row / 4) + col / 4;
  endfunction

  function automatic int cell_index(input int row, input int col);
    return 4 * (row % 4) + col % 4;
  endfunction

  // Arm one injection in the tile that holds cell (row, col)
  function automatic void set_injection(input int row, input int col, input logic [1:0] kind,
                                        input int bit_index, input logic arm);
    int n;
    n = tile_index(row, col);
    tile_control_word[n] = tile_control(tile_control_word[n][0], arm, kind, cell_index(row, col),
                                        bit_index);
  endfunction

  // Expected counts; -1 leaves a count unchecked
  task automatic expect_status(input int parity, input int retries, input int drain_fixes,
                               input int fatals);
    if (parity >= 0 && int'(top_status[7:0]) != parity) begin
      fail($sformatf("parity error count %0d, expected %0d", top_status[7:0], parity));
    end
    if (retries >= 0 && int'(top_status[15:8]) != retries) begin
      fail($sformatf("retry count %0d, expected %0d", top_status[15:8], retries));
    end
    if (drain_fixes >= 0 && int'(top_status[23:16]) != drain_fixes) begin
      fail($sformatf("drain correction count %0d, expected %0d", top_status[23:16], drain_fixes));
    end
    if (fatals >= 0 && int'(top_status[31:24]) != fatals) begin
      fail($sformatf("fatal count %0d, expected %0d", top_status[31:24], fatals));
    end
  endtask

  task automatic expect_tile_status(input int n, input int residues, input int corrections);
    if (residues >= 0 && int'(tile_status[n][7:0]) != residues) begin
      fail($sformatf("tile %0d residue count %0d, expected %0d", n, tile_status[n][7:0], residues));
    end
    if (corrections >= 0 && int'(tile_status[n][15:8]) != corrections) begin
      fail($sformatf("tile %0d correction count %0d, expected %0d", n, tile_status[n][15:8],
                     corrections));
    end
  endtask

  // Every tile count zero except those given
  task automatic expect_other_tiles_zero(input int skip_a, input int skip_b);
    for (int n = 0; n < 16; n++) begin
      if (n != skip_a && n != skip_b) begin
        expect_tile_status(n, 0, 0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  function automatic bit unit_quiet();
    return pending.size() == 0 && !presenting && inflight.size() == 0 && resend_list.size() == 0
           && !discard_mode && !err_retry && drain_expect.size() == 0 && !hold_pending
           && rst_n;
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!unit_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish in %0d cycles (pending %0d, in flight %0d, drains %0d)",
                       what, limit, pending.size(), inflight.size(), drain_expect.size()));
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (op_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("op_ready not high within %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_accepted(input logic [7:0] tag, input int limit);
    int waited;
    waited = 0;
    while (!tag_accepted[tag]) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("operation with tag %0d not accepted within %0d cycles", tag, limit));
      end
    end
  endtask

  task automatic wait_events(input int total, input int limit);
    int waited;
    waited = 0;
    while (event_edge.size() < total) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d events seen, expected %0d within %0d cycles", event_edge.size(), total,
                       limit));
      end
    end
  endtask

  task automatic expect_events(input int residue, input int parity, input int checkpoint,
                               input int fatal);
    if (residue >= 0 && event_count[0] != residue) begin
      fail($sformatf("%0d residue events, expected %0d", event_count[0], residue));
    end
    if (parity >= 0 && event_count[1] != parity) begin
      fail($sformatf("%0d parity events, expected %0d", event_count[1], parity));
    end
    if (checkpoint >= 0 && event_count[2] != checkpoint) begin
      fail($sformatf("%0d checkpoint events, expected %0d", event_count[2], checkpoint));
    end
    if (fatal >= 0 && fatal_events != fatal) begin
      fail($sformatf("%0d fatal events, expected %0d", fatal_events, fatal));
    end
  endtask

  function automatic void clear_event_record();
    for (int k = 0; k < 4; k++) begin
      event_count[k] = 0;
    end
    retry_events = 0;
    resend_events = 0;
    fatal_events = 0;
    event_edge.delete();
    event_tag.delete();
    event_kind.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset(input int cycles, input real phase_ns);
    @(negedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    core_lost();
    repeat (cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    #(phase_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge_count;
    clear_controls();
  endtask

  // The ring holds off for a few cycles after its release; the model starts from zeros then
  task automatic ring_settle();
    ring_idle(12);
    ring_model_set('0);
    ring_x_check_on = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    core_lost();
    repeat (10) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    ring_settle();
    wait_ready(60);
  endtask

  // ---------------------------------------------------------------------------
  // Streams and drains
  // ---------------------------------------------------------------------------
  task automatic open_window();
    window_open = 1'b1;
    window_count = 0;
  endtask

  task automatic close_window();
    window_open = 1'b0;
  endtask

  function automatic logic [15:0] random_mask();
    case (random_below(5))
      0: return 16'hFFFF;
      1: return 16'(1) << random_below(16);
      2: return 16'(random32()) & 16'(random32());
      default: return 16'(random32());
    endcase
  endfunction

  task automatic drain_and_check(input int policy, input int limit);
    int saved;
    saved = rd_policy;
    rd_policy = policy;
    void'(push_drain());
    wait_quiet(limit, "drain");
    rd_policy = saved;
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    int misses;
    int cycles;
    misses = check_residue_prediction(32'(seed) * 32'h9E37_79B9 + 32'd1, 1'b0);
    if (misses != 0) begin
      fail($sformatf("residue prediction differs from direct arithmetic in %0d cases", misses));
    end
    if (check_residue_prediction(32'd7, 1'b1) == 0) begin
      fail("residue check does not see a prediction without the carry term");
    end
    if (check_codes() != 0) begin
      fail("SEC-DED tables or decoder differ from their definition");
    end
    $display("residue prediction checked for all 65536 operand pairs");

    start_up();
    void'(push_mac(16'hFFFF, 16'hFFFF, 1'b1));
    wait_quiet(200, "first operation");
    open_window();
    for (int k = 0; k < 1200; k++) begin
      void'(push_mac(16'hFFFF, 16'hFFFF, random_below(200) == 0));
    end
    wait_quiet(3000, "steady stream");
    close_window();
    cycles = window_last_edge - window_first_edge + 1;
    $display("FIGURE macs_per_cycle %0d", (256 * window_count) / cycles);
    $display("FIGURE steady_start_ns %0.3f", window_first_ns);
    $display("FIGURE steady_end_ns %0.3f", window_last_ns);
    if (window_count != 1200 || cycles != 1200) begin
      fail($sformatf("steady stream took %0d cycles for %0d operations", cycles, window_count));
    end
    drain_and_check(0, 400);
    expect_events(0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: idle
  // ---------------------------------------------------------------------------
  task automatic run_idle();
    start_up();
    wait_cycles(50);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_cycles(1200);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    drain_and_check(0, 400);
    expect_events(0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: partial
  // ---------------------------------------------------------------------------
  task automatic run_partial();
    int cycles;
    op_t op;
    start_up();
    void'(push_mac(16'hFFFF, 16'hFFFF, 1'b1));
    wait_quiet(200, "first operation");
    open_window();
    for (int k = 0; k < 1200; k++) begin
      op = new_op(OPCODE_MAC, 1'b0, 16'h00FF, 16'h00FF);
      if (k % 16 == 5) begin
        spoil_unused_parity(op);
      end
      push_op(op);
    end
    wait_quiet(3000, "partial stream");
    close_window();
    cycles = window_last_edge - window_first_edge + 1;
    $display("FIGURE partial_macs_per_cycle %0d", (64 * window_count) / cycles);
    $display("FIGURE partial_start_ns %0.3f", window_first_ns);
    $display("FIGURE partial_end_ns %0.3f", window_last_ns);
    if (cycles != window_count) begin
      fail($sformatf("partial stream took %0d cycles for %0d operations", cycles, window_count));
    end
    drain_and_check(0, 400);
    expect_events(0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: drain
  // ---------------------------------------------------------------------------
  task automatic random_macs(input int count);
    op_t op;
    for (int k = 0; k < count; k++) begin
      op = new_op(OPCODE_MAC, random_below(8) == 0, random_mask(), random_mask());
      spoil_unused_parity(op);
      push_op(op);
    end
  endtask

  task automatic run_drain();
    start_up();
    junk_when_idle = 1'b1;

    // rd_ready held high
    random_macs(40);
    drain_and_check(0, 600);

    // rd_ready toggling
    random_macs(40);
    drain_and_check(1, 1200);

    // rd_ready held low, then high
    random_macs(40);
    rd_policy = 2;
    void'(push_drain());
    wait_cycles(300);
    if (beat_index != 0 || op_ready) begin
      fail("drain advanced or op_ready rose with rd_ready held low");
    end
    rd_policy = 0;
    wait_quiet(600, "drain after back-pressure");

    // MAC then DRAIN back to back, and a MAC right behind the DRAIN
    for (int k = 0; k < 6; k++) begin
      void'(push_mac(random_mask() | 16'h0001, random_mask() | 16'h8000, k == 2));
      void'(push_drain());
      void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
      wait_quiet(800, "MAC and DRAIN back to back");
    end

    // Drain pipeline override under back-pressure
    top_control_word[0] = 1'b1;
    ring_write_controls();
    wait_cycles(20);
    random_macs(30);
    drain_and_check(1, 1500);
    random_macs(30);
    rd_policy = 2;
    void'(push_drain());
    wait_cycles(200);
    rd_policy = 3;
    wait_quiet(1500, "drain with the override");
    random_macs(10);
    drain_and_check(3, 1500);
    top_control_word[0] = 1'b0;
    ring_read_status();
    expect_status(0, 0, 0, 0);
    expect_other_tiles_zero(-1, -1);
    expect_events(0, 0, 0, 0);
    if (drains_done != 12) begin
      fail($sformatf("%0d drains completed, expected 12", drains_done));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------
  task automatic run_random();
    op_t op;
    int choice;
    start_up();
    junk_when_idle = 1'b1;
    gap_percent = 20;
    rd_policy = 3;
    for (int k = 0; k < 500; k++) begin
      choice = random_below(100);
      if (choice < 70) begin
        op = new_op(OPCODE_MAC, random_below(10) == 0, random_mask(), random_mask());
        spoil_unused_parity(op);
        push_op(op);
      end else if (choice < 80) begin
        void'(push_nop(OPCODE_NOP));
      end else if (choice < 86) begin
        void'(push_nop(4'(3 + random_below(13))));
      end else if (choice < 89) begin
        void'(push_drain());
      end else if (choice < 92) begin
        // Idle stretch with nothing on the link
        wait_quiet(5000, "random stream");
        wait_cycles(random_below(40));
      end else begin
        op = new_op(OPCODE_MAC, 1'b1, random_mask(), random_mask());
        push_op(op);
      end
      if (random_below(50) == 0) begin
        rd_policy = random_below(4);
        if (rd_policy == 2) begin
          rd_policy = 3;
        end
      end
    end
    wait_quiet(20000, "random stream");
    drain_and_check(3, 1500);
    expect_events(0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: retry
  // ---------------------------------------------------------------------------
  task automatic run_retry();
    logic [7:0] tag_x;
    logic [7:0] tag_y;
    start_up();

    // One residue injection in a back-to-back stream
    set_injection(5, 9, 2'd0, 0, 1'b1);
    ring_write_controls();
    wait_cycles(20);
    // Later operations leave row 5 alone, because the wrong residue would fail them too
    for (int k = 0; k < 40; k++) begin
      void'(push_mac((k == 0) ? 16'hFFFF : 16'hFFDF, 16'hFFFF, k == 0));
    end
    wait_quiet(2000, "stream with one residue error");
    expect_events(1, 0, 0, 0);
    drain_and_check(0, 600);

    // The status read also writes the arm for the next part
    set_injection(5, 9, 2'd0, 0, 1'b0);
    set_injection(0, 0, 2'd0, 0, 1'b1);
    ring_read_status();
    expect_status(0, 1, 0, 0);
    expect_tile_status(tile_index(5, 9), 1, 0);
    expect_other_tiles_zero(tile_index(5, 9), -1);

    // Two errors close together: X fails, then Y fails during the replay
    wait_cycles(20);
    for (int k = 0; k < 5; k++) begin
      void'(push_mac(16'hFFFE, 16'hFFFF, 1'b0));
    end
    set_injection(15, 15, 2'd0, 0, 1'b1);
    ring_shift_in(control_vector());
    tag_x = push_mac(16'h7FFF, 16'hFFFF, 1'b0);
    tag_y = push_mac(16'hFFFE, 16'hFFFF, 1'b0);
    for (int k = 0; k < 5; k++) begin
      void'(push_mac(16'h7FFE, 16'hFFFF, 1'b0));
    end
    wait_accepted(tag_x, 400);
    ring_update_pulse();
    wait_quiet(2000, "stream with two residue errors");
    expect_events(3, 0, 0, 0);
    if (event_tag[1] != tag_x || event_tag[2] != tag_y) begin
      fail($sformatf("residue events for tags %0d and %0d, expected %0d and %0d", event_tag[1],
                     event_tag[2], tag_x, tag_y));
    end
    drain_and_check(1, 1200);
    set_injection(0, 0, 2'd0, 0, 1'b0);
    set_injection(15, 15, 2'd0, 0, 1'b0);
    set_injection(10, 6, 2'd0, 0, 1'b1);
    ring_read_status();
    expect_status(0, 3, 0, 0);
    expect_tile_status(tile_index(0, 0), 1, 0);
    expect_tile_status(tile_index(15, 15), 1, 0);

    // A second residue error on the same operation is fatal
    wait_cycles(20);
    set_injection(4, 15, 2'd0, 0, 1'b1);
    ring_shift_in(control_vector());
    for (int k = 0; k < 4; k++) begin
      void'(push_mac(16'hFBFF, 16'hFFFF, 1'b0));
    end
    tag_x = push_mac(16'hFFFF, 16'hFFFF, 1'b0);
    wait_accepted(tag_x, 400);
    ring_update_pulse();
    wait_events(5, 400);
    if (event_tag[4] != tag_x || !fatal_seen) begin
      fail("no fatal event for the second residue error on one operation");
    end
    wait_cycles(100);
    if (op_ready || err_retry || !err_fatal) begin
      fail("after a fatal error op_ready or err_retry is high, or err_fatal fell");
    end
    set_injection(10, 6, 2'd0, 0, 1'b0);
    set_injection(4, 15, 2'd0, 0, 1'b0);
    ring_read_status();
    expect_status(0, 4, 0, 1);
    expect_events(5, 0, 0, 1);

    // Reset clears the fatal state
    pending.delete();
    core_reset(8, 0.1);
    wait_ready(60);
    random_macs(20);
    drain_and_check(0, 600);
  endtask

  // ---------------------------------------------------------------------------
  // Run: parity
  // ---------------------------------------------------------------------------
  task automatic run_parity();
    op_t op;
    logic [7:0] tag_p;
    start_up();
    late_cycles = 3;

    // Link parity error on an enabled byte, with the stream behind it
    for (int k = 0; k < 30; k++) begin
      op = new_op(OPCODE_MAC, k == 0, 16'hFFFF, 16'hFFFF);
      if (k == 12) begin
        op.row_par[7] = ~op.row_par[7];
      end
      if (k == 8) begin
        op.word = op_word(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFF7, op_tag(op.word));
        op.col_par[3] = ~op.col_par[3];
      end
      if (k == 5) begin
        op.word = op_word(OPCODE_MAC, 1'b0, 16'hFF7F, 16'hFFFF, op_tag(op.word));
        op.row_par[7] = ~op.row_par[7];
      end
      push_op(op);
    end
    void'(push_nop(OPCODE_NOP));
    wait_quiet(2000, "stream with a row parity error");
    for (int k = 0; k < 12; k++) begin
      op = new_op(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFFF);
      if (k == 3) begin
        op.col_par[11] = ~op.col_par[11];
      end
      push_op(op);
    end
    wait_quiet(2000, "stream with a column parity error");
    expect_events(0, 2, 0, 0);
    drain_and_check(0, 600);

    // Ring parity injection on a fresh operation, core six cycles late
    late_cycles = 6;
    tag_p = next_tag_value + 8'd10;
    top_control_word = top_control(1'b0, 1'b1, tag_p, 1'b0);
    ring_write_controls();
    wait_cycles(20);
    for (int k = 0; k < 25; k++) begin
      if (k == 10) begin
        void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
      end else begin
        void'(push_mac(random_mask(), random_mask(), 1'b0));
      end
    end
    wait_quiet(2000, "stream with a ring parity injection");
    expect_events(0, 3, 0, 0);
    if (event_tag[2] != tag_p) begin
      fail($sformatf("parity event for tag %0d, expected %0d", event_tag[2], tag_p));
    end

    // Parity injection on the replay of an operation that had a residue error
    top_control_word = 32'd0;
    ring_write_controls();
    late_cycles = 3;
    tag_p = next_tag_value + 8'd4;
    top_control_word = top_control(1'b0, 1'b1, tag_p, 1'b1);
    set_injection(10, 10, 2'd0, 0, 1'b1);
    ring_write_controls();
    wait_cycles(20);
    for (int k = 0; k < 12; k++) begin
      void'(push_mac((k == 4) ? 16'hFFFF : 16'hFBFF, 16'hFFFF, 1'b0));
    end
    wait_quiet(3000, "replay with a parity injection");
    expect_events(1, 4, 0, 0);
    if (event_tag[3] != tag_p || event_kind[3] != KIND_RESIDUE || event_tag[4] != tag_p
        || event_kind[4] != KIND_PARITY) begin
      fail("expected a residue event and then a parity event on the replay of one operation");
    end
    drain_and_check(1, 1200);
    top_control_word = 32'd0;
    set_injection(10, 10, 2'd0, 0, 1'b0);
    ring_read_status();
    expect_status(4, 1, 0, 0);
    expect_tile_status(tile_index(10, 10), 1, 0);
    expect_other_tiles_zero(tile_index(10, 10), -1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: checkpoint
  // ---------------------------------------------------------------------------
  // 16 scrub slots of 16 cycles, one slot lost to the flip's own write, and 48 cycles for the
  // ring update, the arm's synchroniser and the report
  localparam int SCRUB_BOUND = 16 * 16 + 16 + 48;

  // Scrub reads fall 36 + 16k edges after the first edge that samples rst_n high, and a
  // checkpoint event follows its read by 4 edges
  localparam int SCRUB_PHASE = 8;

  // Four checkpoint flips, two tiles apart, walk through the tiles one 16-bit ring step at a
  // time, so tile n gets min(4, n/2 + 1) flips in cell 10, bit 10. Traffic writes every tile
  // but never local row 2.
  function automatic int sweep_flips(input int n);
    return (n / 2 + 1 < 4) ? n / 2 + 1 : 4;
  endfunction

  task automatic sweep_checkpoint_flips();
    logic [15:0] armed;
    int first;
    int update_edge;
    int latency;
    int phase;
    int latency_max;
    armed = tile_control(1'b0, 1'b1, 2'd1, 10, 10);
    for (int k = 0; k < 4; k++) begin
      ring_shift_word(armed);
      ring_shift_word(16'd0);
    end
    ring_shift_word(16'd0);
    latency_max = 0;
    for (int n = 0; n < 16; n++) begin
      first = event_edge.size();
      update_edge = edge_count;
      ring_update_pulse();
      for (int k = 0; k < 24; k++) begin
        void'(push_mac(16'hBBBB, 16'(random32()) | 16'h8421, 1'b0));
      end
      wait_events(first + 1, SCRUB_BOUND);
      if (event_kind[first] != KIND_CKPT) begin
        fail($sformatf("flip in step %0d gave an event of kind %0d", n, event_kind[first]));
      end

      // Scrub period
      latency = event_edge[first] - update_edge;
      latency_max = (latency > latency_max) ? latency : latency_max;
      if (latency > SCRUB_BOUND) begin
        fail($sformatf("flip in step %0d found %0d cycles after the update, bound %0d", n, latency,
                       SCRUB_BOUND));
      end

      // Every tile scrubs in the same slots, so its events fall 40 + 16k edges after release
      phase = (event_edge[first] - release_edge) % 16;
      if (phase != SCRUB_PHASE) begin
        fail($sformatf("scrub event of step %0d in slot phase %0d, expected %0d", n, phase,
                       SCRUB_PHASE));
      end
      fork
        ring_shift_word(16'd0);
        wait_quiet(2000, "restore after a flip in the sweep");
      join
    end
    $display("scrub found each step's flips within %0d cycles", latency_max);

    // The last shift leaves only zeros in the tile segments
    ring_update_pulse();
  endtask

  // A checkpoint flip in every tile, timed against an E6 write of the same word. The tiles
  // of each diagonal form a group. Group 0 has the write at the edge of the flip, which moves
  // the flip onto the new word, group 1 has it one edge earlier, group 2 one edge later, which
  // overwrites the flip, and group 3 has none. Only group 2 loses its flip.
  function automatic int flip_group(input int n);
    return (n % 4 - n / 4) & 3;
  endfunction

  task automatic flips_against_e6();
    int cells [4];
    int first_edge;
    int first;
    real update_ns;
    real position;
    logic [7:0] tags [3];
    cells = '{6, 0, 9, 15};
    for (int n = 0; n < 16; n++) begin
      tile_control_word[n] = tile_control(1'b0, 1'b1, 2'd1, cells[flip_group(n)], 12);
    end
    ring_shift_in(control_vector());

    // The update takes effect 10 ns after the falling edge of ring_clk that sets it. Its
    // falling edge is chosen so that this lies at least 0.2 periods away from any clk edge,
    // and the arm then reaches the tile at the first clk edge after it (c1).
    do begin
      ring_idle(1);
      update_ns = $realtime + ring_period_ns + 10.0;
      position = update_ns / clk_period_ns + 0.5;
    end while (position - $floor(position) < 0.2 || position - $floor(position) > 0.8);
    first_edge = int'($floor(position)) + 1;

    // The flip is written at c1+4, and a MAC accepted at A writes its checkpoint at A+12.
    // Back-to-back MACs from c1-9 write the cells of groups 1, 0 and 2 at c1+3 to c1+5.
    first = event_edge.size();
    for (int k = 0; k < 3; k++) begin
      op_t op;
      int target;
      target = cells[(k == 0) ? 1 : (k == 1) ? 0 : 2];
      op = new_op(OPCODE_MAC, 1'b0, 16'h1111 << (target / 4), 16'h1111 << (target % 4));
      op.accept_at = first_edge - 9 + k;
      tags[k] = op_tag(op.word);
      push_op(op);
    end
    ring_update_pulse();
    for (int k = 0; k < 3; k++) begin
      wait_accepted(tags[k], 100);
      if (tag_accept_edge[tags[k]] != first_edge - 9 + k) begin
        fail($sformatf("timed MAC accepted at edge %0d, expected %0d", tag_accept_edge[tags[k]],
                       first_edge - 9 + k));
      end
    end
    wait_events(first + 1, SCRUB_BOUND);
    wait_quiet(2000, "restore after the flips against E6");
  endtask

  // A scrub read of a word with an error and an E6 write of that word at the next edge, in
  // every tile but tile 1. After a core reset the scrub reads word k at edge 36 + 16k and
  // every 256 edges after, counted from the first edge that samples rst_n high, as long as
  // no restore, drain or granted flip intervenes. A history flip leaves a single-bit error
  // in word 5, 18 edges before its read, and a second MAC writes word 5 one edge after the
  // read. The scrub reports the error, and its write-back must give way to the new word.
  task automatic scrub_against_e6();
    int read_edge;
    int first;
    op_t first_op;
    op_t second_op;
    for (int n = 0; n < 16; n++) begin
      tile_control_word[n] = (n == 1) ? 16'd0 : tile_control(1'b0, 1'b1, 2'd2, 5, 17);
    end
    ring_write_controls();
    read_edge = release_edge + 36 + 16 * 5;
    while (read_edge - 31 < edge_count + 4) begin
      read_edge += 256;
    end
    first = event_edge.size();
    first_op = new_op(OPCODE_MAC, 1'b0, 16'h2222, 16'h2222);
    first_op.accept_at = read_edge - 31;
    push_op(first_op);
    second_op = new_op(OPCODE_MAC, 1'b0, 16'h2222, 16'h2222);
    second_op.accept_at = read_edge - 11;
    push_op(second_op);
    wait_events(first + 1, 400);
    if (tag_accept_edge[op_tag(first_op.word)] != first_op.accept_at
        || tag_accept_edge[op_tag(second_op.word)] != second_op.accept_at) begin
      fail("timed MACs against the scrub not accepted at their edges");
    end
    if (event_kind[first] != KIND_CKPT || event_edge[first] != read_edge + 4) begin
      fail($sformatf("scrub error of word 5 reported at edge %0d with kind %0d, expected edge %0d",
                     event_edge[first], event_kind[first], read_edge + 4));
    end
    wait_quiet(600, "restore after the scrub against E6");
    drain_and_check(0, 600);
  endtask

  // Check bits 0, 5 and 6 of word 6 in tile 0 flipped while a held drain stops the scrub,
  // after the drain has read that word. Their syndrome is the column of data bit 30, so the
  // scrub takes the word for a single-bit error in bit 30, writes it back with bit 30
  // inverted and starts a retry. The restore loads accumulator (1, 2) with it, and the MACs
  // after that accumulate on a value with 01 or 10 in its top digit.
  task automatic miscorrected_word();
    int first;
    rd_policy = 2;
    void'(push_drain());
    while (!drain_waiting) begin
      @(negedge clk);
    end
    clear_controls();
    set_injection(1, 2, 2'd1, 32, 1'b1);
    ring_write_controls();
    set_injection(1, 2, 2'd1, 37, 1'b0);
    ring_write_controls();
    set_injection(1, 2, 2'd1, 37, 1'b1);
    ring_write_controls();
    set_injection(1, 2, 2'd1, 38, 1'b0);
    ring_write_controls();
    set_injection(1, 2, 2'd1, 38, 1'b1);
    ring_write_controls();
    wait_cycles(10);
    first = event_edge.size();
    rd_policy = 0;
    wait_events(first + 1, 2 * SCRUB_BOUND);
    if (event_kind[first] != KIND_CKPT || event_tag[first] != 8'd0) begin
      fail("three flipped check bits not taken for a single-bit error by the scrub");
    end
    wait_quiet(600, "restore of a miscorrected word");
    model.acc[16*1 + 2] = model.acc[16*1 + 2] ^ 32'h4000_0000;
    for (int k = 0; k < 8; k++) begin
      void'(push_mac(16'h0002, 16'h0004, 1'b0));
    end
    drain_and_check(0, 600);
    if (event_edge.size() != first + 1) begin
      fail("an event followed the restore of a miscorrected word");
    end
  endtask

  // First clk edge after an update set at the falling edge of ring_clk at set_ns (c1 of the
  // interface's ring timing), or -1 when the update lands within 0.2 periods of a clk edge
  function automatic int update_c1(input real set_ns);
    real position;
    position = (set_ns + 2.5 * ring_period_ns) / clk_period_ns + 0.5;
    if (position - $floor(position) < 0.2 || position - $floor(position) > 0.8) begin
      return -1;
    end
    return int'($floor(position)) + 1;
  endfunction

  // A checkpoint flip held one edge by a scrub write-back and then met by an E6 write of its
  // word, in tile (2,2). The flip must still land, on the new word.
  //
  // The word of cell 6 gets a planted flip after its first scrub read, so the second round
  // reads it at R with a single-bit error and writes it back at R+2. A second flip of the same
  // word is timed to c1 = R-2, so its write (c1+4) is held by that write-back, and a MAC
  // writes the word at c1+5. The flip is then applied at c1+6 to the new word, which the
  // restore of the scrub's retry finds, so the tile counts two corrections.
  //
  // Tile (2,2) needs its arm at 1, 0 and 1 on three updates with only one 16-bit ring step
  // between them. Every other tile that the steps pass holds the same armed control, set while
  // the core is in reset so that it never fires. The second update gives tile (2,1) a rising
  // arm, and its flip of the same word is found by the same scrub slot.
  task automatic held_flip_against_e6();
    localparam int CELL = 6;
    localparam int TILE = 10;
    logic [15:0] armed;
    logic [7:0]  mac_tag;
    real first_ns;
    int  first_edge;
    int  release_at;
    int  read_edge;
    int  target;
    int  set_1;
    int  set_2;
    int  set_3;
    int  edge_1;
    int  edge_2;
    int  found;
    op_t op;

    clear_event_record();
    @(negedge clk);
    rst_n = 1'b0;
    core_lost();

    // Arms set in reset, which never fire
    armed = tile_control(1'b0, 1'b1, 2'd1, CELL, 20);
    for (int n = 0; n < 16; n++) begin
      tile_control_word[n] = (n == TILE) ? (armed & ~16'h0002) : armed;
    end
    top_control_word = 32'd0;
    ring_write_controls();

    // Shift bits for the first update
    tile_control_word[TILE - 1] = armed & ~16'h0002;
    tile_control_word[TILE] = armed;
    ring_shift_in(control_vector());
    first_ns = $realtime;
    first_edge = edge_count;

    // Release edge and the three falling edges of ring_clk that set the updates, counted from
    // the present one. No flip write may fall on a scrub slot, which would move the schedule.
    found = 0;
    for (int release_try = first_edge + 3; release_try < first_edge + 67 && found == 0;
         release_try++) begin
      read_edge = release_try + 36 + 16 * CELL + 256;
      for (int k3 = 41; k3 < 200 && found == 0; k3++) begin
        if (update_c1(first_ns + ring_period_ns * k3) == read_edge - 2) begin
          set_3 = k3;
          set_2 = -1;
          for (int k2 = k3 - 20; k2 > 20 && set_2 < 0; k2--) begin
            edge_2 = update_c1(first_ns + ring_period_ns * k2) + 4;
            if (edge_2 > 3 && (edge_2 - release_try - 36) % 16 != 0) begin
              set_2 = k2;
            end
          end
          set_1 = -1;
          for (int k1 = set_2 - 20; k1 > 0 && set_1 < 0; k1--) begin
            edge_1 = update_c1(first_ns + ring_period_ns * k1) + 4;
            if (edge_1 > read_edge - 256 && (edge_1 - release_try - 36) % 16 != 0) begin
              set_1 = k1;
            end
          end
          if (set_2 > 0 && set_1 > 0) begin
            found = 1;
            release_at = release_try;
          end
        end
      end
    end
    if (found == 0) begin
      fail("no ring edges found for the held flip against E6");
    end
    read_edge = release_at + 36 + 16 * CELL + 256;
    target = read_edge - 2;

    // MAC that writes the word at c1+5
    op = new_op(OPCODE_MAC, 1'b0, 16'h0100 << (CELL / 4), 16'h0100 << (CELL % 4));
    op.accept_at = target - 7;
    mac_tag = op_tag(op.word);
    push_op(op);

    fork
      begin
        while (edge_count != release_at - 1) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
      begin
        ring_idle(set_1 - 1);
        ring_update_pulse();
        ring_shift_word(16'd0);
        ring_idle(set_2 - set_1 - 20);
        ring_update_pulse();
        ring_shift_word(16'd0);
        ring_idle(set_3 - set_2 - 20);
        ring_update_pulse();
      end
    join
    if (release_edge != release_at) begin
      fail($sformatf("core reset released at edge %0d, expected %0d", release_edge, release_at));
    end

    // One checkpoint event, from the second round's read of the word
    wait_events(1, 600);
    if (tag_accept_edge[mac_tag] != target - 7) begin
      fail($sformatf("timed MAC accepted at edge %0d, expected %0d", tag_accept_edge[mac_tag],
                     target - 7));
    end
    if (event_kind[0] != KIND_CKPT || event_tag[0] != 8'd0 || event_edge[0] != read_edge + 4) begin
      fail($sformatf("scrub event at edge %0d with kind %0d and tag %0d, expected edge %0d, kind 2, tag 0",
                     event_edge[0], event_kind[0], event_tag[0], read_edge + 4));
    end
    wait_quiet(600, "restore after the held flip");
    drain_and_check(0, 600);
    clear_controls();
    ring_read_status();
    expect_events(0, 0, 1, 0);
    expect_status(0, 1, 0, 0);
    expect_tile_status(TILE, 0, 2);
    expect_tile_status(TILE - 1, 0, 1);
    expect_other_tiles_zero(TILE - 1, TILE);
  endtask

  task automatic run_checkpoint();
    int scrub_events;
    int history_before;
    int history_count;
    start_up();

    // Every tile's scrub, corrector and counters, then a reset that clears the counts
    sweep_checkpoint_flips();
    flips_against_e6();
    clear_controls();
    ring_read_status();
    expect_status(0, event_count[KIND_CKPT], 0, 0);
    for (int n = 0; n < 16; n++) begin
      expect_tile_status(n, 0, sweep_flips(n) + ((flip_group(n) == 2) ? 0 : 1));
    end
    core_reset(8, 0.15);
    wait_ready(60);

    // Scrub write-back against an E6 write, on the scrub schedule that the reset starts
    clear_event_record();
    scrub_against_e6();
    scrub_events = event_count[KIND_CKPT];
    clear_event_record();

    // Scrub finds a flipped data bit with nothing in flight, with the other arms written 0
    random_macs(20);
    wait_quiet(600, "first operations");
    clear_controls();
    set_injection(2, 6, 2'd1, 9, 1'b1);
    ring_write_controls();
    wait_events(1, 600);
    wait_quiet(600, "restore after a scrub correction");
    expect_events(0, 0, 1, 0);
    if (event_tag[0] != 8'd0) begin
      fail("checkpoint event with nothing in flight must carry tag 0");
    end
    drain_and_check(0, 600);
    miscorrected_word();

    // Flipped check bit found while a stream runs that never writes that cell
    clear_controls();
    set_injection(11, 12, 2'd1, 35, 1'b1);
    ring_write_controls();
    for (int k = 0; k < 400; k++) begin
      void'(push_mac(16'hF7FF, random_mask(), 1'b0));
    end
    wait_quiet(3000, "stream during a scrub correction");
    expect_events(0, 0, 3, 0);
    drain_and_check(0, 600);

    // The tiles that are free also get a history flip in cell 6, for the burst below
    for (int n = 0; n < 16; n++) begin
      if (n != tile_index(11, 12)) begin
        tile_control_word[n] = tile_control(1'b0, 1'b1, 2'd2, 6, 21);
      end
    end
    set_injection(11, 12, 2'd1, 35, 1'b0);
    set_injection(14, 1, 2'd2, 20, 1'b1);
    ring_read_status();
    expect_status(0, scrub_events + 3, 0, 0);
    for (int n = 0; n < 16; n++) begin
      expect_tile_status(n, 0, (n == 0 || n == tile_index(11, 12)) ? 2 : 1);
    end
    history_before = int'(tile_status[tile_index(14, 1)][15:8]);

    // History bit flipped in the last MAC before the DRAIN, armed by the read above. In the
    // other tiles the first MAC of the burst takes the flip in cell 6 and the second writes
    // that word again at the next edge, which drops the flip, so the drain corrects only
    // the one in tile 12.
    wait_cycles(20);
    for (int k = 0; k < 10; k++) begin
      void'(push_mac(16'hBFFF, 16'hFFFF, 1'b0));
    end
    void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
    void'(push_drain());
    wait_quiet(1000, "history injection and DRAIN");
    clear_controls();
    ring_read_status();
    history_count = int'(tile_status[tile_index(14, 1)][15:8]) - history_before;
    if (int'(top_status[23:16]) + history_count != 1) begin
      fail($sformatf("history bit flip counted %0d times by the drain and %0d by the tile, expected once in all",
                     top_status[23:16], history_count));
    end

    // Two flips in one word while a held drain has stopped the scrub: the drain corrector
    // finds it uncorrectable, which is fatal, and the beat carries the data bits as read.
    // Word 13 of tile 0 and word 14 of tile 15 get them, after the reads that the credits
    // allow have passed. Word 2 of tile 1 gets them after the drain has read it, so only the
    // scrub finds it.
    rd_policy = 2;
    void'(push_drain());
    while (!drain_waiting) begin
      @(negedge clk);
    end
    clear_controls();
    set_injection(3, 1, 2'd1, 6, 1'b1);
    set_injection(15, 14, 2'd1, 4, 1'b1);
    set_injection(0, 6, 2'd1, 20, 1'b1);

    // Data bit 11 flipped once in each tile of tile row 2, which every lane corrects
    for (int column = 0; column < 4; column++) begin
      set_injection(8 + column, 4 * column + (column + 1) % 4, 2'd1, 11, 1'b1);
    end
    ring_write_controls();
    set_injection(3, 1, 2'd1, 6, 1'b0);
    set_injection(15, 14, 2'd1, 4, 1'b0);
    set_injection(0, 6, 2'd1, 20, 1'b0);
    ring_write_controls();
    set_injection(3, 1, 2'd1, 10, 1'b1);
    set_injection(15, 14, 2'd1, 9, 1'b1);
    set_injection(0, 6, 2'd1, 25, 1'b1);
    ring_write_controls();
    wait_cycles(10);
    drain_expect[0][16*3 + 1] = drain_expect[0][16*3 + 1] ^ 32'h0000_0440;
    drain_expect[0][16*15 + 14] = drain_expect[0][16*15 + 14] ^ 32'h0000_0210;
    rd_policy = 3;
    wait_quiet(2000, "drain with an uncorrectable word");
    if (!fatal_seen || event_kind[event_kind.size() - 1] != KIND_FATAL) begin
      fail("uncorrectable word in a drain did not give a fatal event of kind 3");
    end
    wait_cycles(50);
    if (op_ready || !err_fatal) begin
      fail("op_ready high or err_fatal low after an uncorrectable drain word");
    end

    // The fatal count takes the two drain beats and every later scrub read of the three words
    wait_cycles(SCRUB_BOUND);
    ring_read_status();
    if (int'(top_status[31:24]) < 3) begin
      fail($sformatf("fatal count %0d after two uncorrectable beats and a scrub of an uncorrectable word",
                     top_status[31:24]));
    end
    core_reset(8, 0.2);
    wait_ready(60);
    drain_and_check(0, 600);
    $display("checkpoint events while a drain waited: %0d", window_hits);

    // Flip held by a scrub write-back, then met by an E6 write
    held_flip_against_e6();
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset
  // ---------------------------------------------------------------------------
  task automatic run_reset();
    logic [RING_LENGTH-1:0] pattern;

    // Random start state, then both resets together at their minimum lengths
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    junk_when_idle = 1'b1;
    rd_policy = 1;
    for (int k = 0; k < 40; k++) begin
      @(negedge clk);
      ring_in = 1'(random32());
      ring_shift = 1'(random32());
      ring_update = 1'(random32());
      ring_capture = 1'(random32());
    end
    rd_policy = 0;
    fork
      core_reset(8, 0.0);
      ring_reset(8);
    join
    ring_in = 1'b0;
    ring_settle();
    wait_ready(60);
    random_macs(30);
    drain_and_check(1, 1200);

    // Core reset alone in mid-traffic, op_valid held high, at several phases
    hold_valid_in_reset = 1'b1;
    pattern = {random32(), random32(), random32(), random32(), random32(), random32(), random32(),
               random32(), random32()};
    for (int p = 0; p < 16; p++) begin
      pattern[32 + 16*p + 1] = 1'b0;
    end
    pattern[1] = 1'b0;
    ring_shift_in(pattern);
    for (int k = 0; k < 3; k++) begin
      random_macs(60);
      wait_cycles(20 + 7 * k);
      core_reset(8, 0.2 * k + 0.05);
      wait_ready(60);
      wait_quiet(1500, "stream after a core reset");
      drain_and_check(3, 1500);
    end

    // The ring's shift stages are untouched by the core resets
    ring_shift_in(control_vector());
    ring_update_pulse();

    // Core reset in mid-drain
    random_macs(20);
    rd_policy = 1;
    void'(push_drain());
    while (beat_index < 20) begin
      @(negedge clk);
    end
    core_reset(8, 0.3);
    rd_policy = 0;
    wait_ready(60);
    random_macs(20);
    drain_and_check(0, 600);

    // Ring reset alone in mid-shift, with traffic
    random_macs(200);
    fork
      begin
        for (int p = 0; p < 100; p++) begin
          ring_cycle(1'(random32()), 1'b1, 1'b0, 1'b0);
        end
        ring_reset(8);
        ring_settle();
      end
    join
    wait_quiet(3000, "traffic across a ring reset");
    drain_and_check(0, 600);
    ring_shift_in(control_vector());

    // First ring access right after the ring reset ends. Ones are shifted while the ring
    // still holds off (edges 2 to 7 after the release) and zeros from edge 8 on, so any
    // early shift leaves a one behind.
    ring_reset(8);
    ring_model_off();
    for (int p = 1; p <= 20; p++) begin
      ring_cycle(p < 7, 1'b1, 1'b0, 1'b0);
    end
    ring_idle(4);
    ring_model_set('0);
    ring_x_check_on = 1'b1;

    // The next shift-in pushes those zeros out past ring_out

    // Core reset across each cycle of the ring-to-clk transfer of an arm, one tile each time.
    // The arm always reaches the clk domain before the initial clear commits, so it never fires.
    for (int k = 0; k < 3; k++) begin
      int events_before;
      set_injection(0, 4 * k, 2'd0, 0, 1'b1);
      ring_shift_in(control_vector());
      fork
        ring_update_pulse();
        begin
          wait_cycles(4 + 6 * k);
          core_reset(8, 0.1);
        end
      join
      wait_ready(60);
      events_before = event_count[0];
      for (int m = 0; m < 10; m++) begin
        void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
      end
      wait_quiet(1500, "stream after a reset during an arm transfer");
      if (event_count[0] != events_before) begin
        fail($sformatf("an arm crossing a core reset %0d edges after the update fired", 4 + 6 * k));
      end
    end
    drain_and_check(0, 600);
    expect_events(0, 0, 0, 0);

    // Ring reset across a clk-to-ring status transfer, from link parity errors, after a
    // parity error timed against the top's status copy
    core_reset(8, 0.2);
    wait_ready(60);
    ring_idle(20);
    capture_against_copy();
    wait_quiet(600, "resend after a timed parity error");
    for (int k = 0; k < 4; k += 3) begin
      op_t op;
      int events_before;
      events_before = event_count[1];
      op = new_op(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFFF);
      op.col_par[k] = ~op.col_par[k];
      push_op(op);
      while (event_count[1] == events_before) begin
        @(negedge clk);
      end
      ring_idle(k);
      ring_reset(8);
      ring_settle();
      ring_idle(20);
      ring_read_status();
      expect_status(k / 3 + 2, 0, 0, 0);
      wait_quiet(600, "resend after a parity error");
    end

    // Both resets together in mid-traffic
    random_macs(100);
    wait_cycles(30);
    fork
      core_reset(8, 0.4);
      begin
        ring_reset(8);
        ring_settle();
      end
    join
    wait_ready(60);
    random_macs(30);
    drain_and_check(3, 1500);
    ring_read_status();
    expect_status(0, 0, 0, 0);
    expect_other_tiles_zero(-1, -1);
  endtask

  // After a ring reset the top copies its counts at ring edges 6, 12, 18 and on, counted
  // from the first that samples ring_rst_n high. The copy of ring edge r holds the counts as
  // they were before the third clk edge after ring edge r-3. A parity error is counted 2
  // edges after its acceptance, here 4 edges after that hold, so the capture that loads the
  // copy of ring edge r at r+1 must still show no parity error.
  task automatic capture_against_copy();
    int copy_edge;
    int hold_edge;
    real request_ns;
    op_t op;
    ring_reset(8);
    ring_settle();
    copy_edge = ring_release_edge + 6;
    while (copy_edge - 3 < ring_edge_count + 3) begin
      copy_edge += 6;
    end

    // Ring edge r-3 lies a whole number of ring periods after the last rising edge
    request_ns = $realtime - ring_period_ns / 2.0
                 + ring_period_ns * real'(copy_edge - 3 - ring_edge_count);
    hold_edge = int'($floor(request_ns / clk_period_ns + 0.5)) + 3;
    op = new_op(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFFF);
    op.col_par[5] = ~op.col_par[5];
    op.accept_at = hold_edge + 2;
    push_op(op);
    while (ring_edge_count < copy_edge - 3) begin
      @(negedge ring_clk);
    end
    ring_capture_status();
    if (tag_accept_edge[op_tag(op.word)] != op.accept_at) begin
      fail($sformatf("timed MAC accepted at edge %0d, expected %0d",
                     tag_accept_edge[op_tag(op.word)], op.accept_at));
    end
    expect_status(0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: masks
  // ---------------------------------------------------------------------------
  task automatic dr2_sequence(input bit inject);
    void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
    if (inject) begin
      wait_quiet(200, "full MAC");
      set_injection(1, 15, 2'd0, 0, 1'b1);
      ring_write_controls();
      wait_cycles(30);
    end
    for (int k = 0; k < 6; k++) begin
      void'(push_mac(16'hFFFE, (k == 5) ? 16'hFFFF : 16'h7FFF, 1'b0));
    end
    void'(push_drain());
    wait_quiet(1000, "DR-2 sequence");
  endtask

  // A residue injection in cell 5 walks through the tiles as in the checkpoint sweep, so
  // every tile's residue check and count is used once
  task automatic sweep_residue_errors();
    int first;
    ring_shift_word(tile_control(1'b0, 1'b1, 2'd0, 5, 0));
    ring_shift_word(16'd0);
    ring_shift_word(16'd0);
    for (int n = 0; n < 16; n++) begin
      first = event_edge.size();
      ring_update_pulse();

      // Spaced out, so that the abort takes the next operation before it accumulates on the
      // wrong residue
      for (int k = 0; k < 6; k++) begin
        void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
        wait_cycles(8);
      end
      wait_events(first + 1, 200);
      if (event_kind[first] != KIND_RESIDUE) begin
        fail($sformatf("residue injection in tile %0d gave an event of kind %0d", n,
                       event_kind[first]));
      end
      fork
        if (n < 15) begin
          ring_shift_word(16'd0);
        end
        wait_quiet(1000, "replay after a residue error in the sweep");
      join
    end
    expect_events(16, 0, 0, 0);
    clear_event_record();
  endtask

  task automatic run_masks();
    op_t op;
    int residues [16];
    start_up();
    sweep_residue_errors();

    // One full MAC, six with row 0 masked, DRAIN; then with a residue error on the last
    dr2_sequence(1'b0);
    dr2_sequence(1'b1);
    expect_events(1, 0, 0, 0);

    // Every override set, mixed masks, idle gaps and one retry
    clear_controls();
    top_control_word[0] = 1'b1;
    for (int n = 0; n < 16; n++) begin
      tile_control_word[n][0] = 1'b1;
    end
    set_injection(9, 0, 2'd0, 0, 1'b1);
    ring_write_controls();
    wait_cycles(20);
    gap_percent = 30;
    junk_when_idle = 1'b1;
    for (int k = 0; k < 300; k++) begin
      op = new_op(OPCODE_MAC, random_below(12) == 0, random_mask(), random_mask());
      spoil_unused_parity(op);
      push_op(op);
      if (k == 150) begin
        void'(push_drain());
      end
      if (k == 200) begin
        void'(push_mac(16'h0200, 16'h0001, 1'b0));
      end
    end
    wait_quiet(4000, "stream with every override set");
    drain_and_check(1, 1200);
    expect_events(2, 0, 0, 0);
    gap_percent = 0;

    // Operand bit flipped after the parity check, other operand a multiple of 3
    clear_controls();
    set_injection(6, 6, 2'd3, 3, 1'b1);
    set_injection(9, 10, 2'd3, 12, 1'b1);
    set_injection(2, 0, 2'd3, 5, 1'b1);
    ring_write_controls();
    wait_cycles(20);
    for (int k = 0; k < 4; k++) begin
      void'(push_mac(16'hFDBB, 16'hFFFF, 1'b0));
    end
    op = new_op(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFFF);
    op.col_data[8*6 +: 8] = 8'hFD;
    op.col_data[8*0 +: 8] = 8'h09;
    op.row_data[8*9 +: 8] = 8'h03;
    op.row_par = parity16(op.row_data);
    op.col_par = parity16(op.col_data);
    push_op(op);
    for (int k = 0; k < 4; k++) begin
      void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
    end
    wait_quiet(2000, "operand injection");
    expect_events(3, 0, 0, 0);
    drain_and_check(0, 600);
    clear_controls();
    ring_read_status();
    expect_status(0, 19, 0, 0);
    for (int n = 0; n < 16; n++) begin
      residues[n] = 1;
    end
    residues[tile_index(1, 15)]++;
    residues[tile_index(6, 6)]++;
    residues[tile_index(9, 10)]++;
    residues[tile_index(2, 0)]++;

    // Random traffic can enable cell (9, 0) again before the abort, so that count stays open
    residues[tile_index(9, 0)] = -1;
    for (int n = 0; n < 16; n++) begin
      expect_tile_status(n, residues[n], 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: init
  // ---------------------------------------------------------------------------
  task automatic run_init();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    core_lost();
    repeat (10) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    ring_settle();

    // Injections armed while the core is in reset never fire
    clear_controls();
    set_injection(0, 0, 2'd0, 0, 1'b1);
    set_injection(5, 5, 2'd1, 4, 1'b1);
    set_injection(10, 3, 2'd2, 6, 1'b1);
    top_control_word = top_control(1'b0, 1'b1, next_tag_value, 1'b0);
    ring_write_controls();
    wait_cycles(20);
    rst_n = 1'b1;

    // Idle after reset with every output known
    wait_cycles(100);
    if (!op_ready || err_fatal || err_retry) begin
      fail("after 100 idle cycles op_ready is low or an error is raised");
    end
    for (int k = 0; k < 30; k++) begin
      void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
    end
    wait_quiet(2000, "stream after the armed reset");
    wait_cycles(400);
    drain_and_check(0, 600);
    expect_events(0, 0, 0, 0);
    ring_read_status();
    expect_status(0, 0, 0, 0);
    expect_other_tiles_zero(-1, -1);

    // Core reset again with op_valid held high; first access after release
    hold_valid_in_reset = 1'b1;
    random_macs(10);
    core_reset(8, 0.0);
    wait_ready(60);
    wait_quiet(1000, "first access after reset");
    drain_and_check(0, 600);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    failed = 1'b0;
    bench_started = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.9375;
    end
    ring_period_ns = 4.0;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    ring_phase_ns = 0.1 + real'(random_below(3800)) / 1000.0;
    model = new();
    build_columns();

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checks_on = 1'b0;
    op_valid = 1'b0;
    op_data = 64'd0;
    opnd_row_data = 128'd0;
    opnd_row_par = 16'hFFFF;
    opnd_col_data = 128'd0;
    opnd_col_par = 16'hFFFF;
    rd_ready = 1'b1;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    scan_en = 1'b0;
    scan_in = 25'd0;

    edge_count = 0;
    ring_edge_count = 0;
    ring_release_edge = 0;
    presenting = 1'b0;
    gap_left = 0;
    gap_percent = 0;
    late_cycles = 3;
    late_left = 0;
    discard_mode = 1'b0;
    junk_when_idle = 1'b0;
    hold_valid_in_reset = 1'b0;
    core_stopped = 1'b0;
    next_tag_value = 8'd1;
    accepted_count = 0;
    window_open = 1'b0;
    window_count = 0;
    window_first_edge = 0;
    window_last_edge = 0;
    rd_policy = 0;
    rd_low_left = 0;
    drains_done = 0;
    beat_index = 0;
    release_edge = 0;
    ready_seen = 1'b1;
    ready_due_edge = -1;
    retry_end_edge = -1;
    drain_commit_edge = 0;
    drain_delayed = 1'b0;
    x_check_on = 1'b0;
    ring_x_check_on = 1'b0;
    ring_model_on = 1'b0;
    window_hits = 0;
    events_forbidden = (test_name == "workload" || test_name == "idle" || test_name == "partial"
                        || test_name == "drain" || test_name == "random");
    for (int k = 0; k < 256; k++) begin
      tag_accepted[k] = 1'b0;
    end
    for (int p = 0; p < RING_LENGTH; p++) begin
      captured[p] = 1'b0;
      captured_known[p] = 1'b0;
    end
    clear_controls();
    clear_event_record();
    core_lost();
    in_reset = 1'b0;

    // Both resets fall after time 0, so that flops with an asynchronous reset see an edge
    #0.1;
    rst_n = (test_name == "reset");
    ring_rst_n = (test_name == "reset");
    bench_started = 1'b1;

    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "partial":    run_partial();
      "drain":      run_drain();
      "random":     run_random();
      "retry":      run_retry();
      "parity":     run_parity();
      "checkpoint": run_checkpoint();
      "reset":      run_reset();
      "masks":      run_masks();
      "init":       run_init();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(2000, "end of run");
    if (drain_expect.size() != 0 || beat_index != 0) begin
      fail("drain left unfinished at the end of the run");
    end
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    wait (bench_started);
    #(400000.0);
    fail("watchdog: run did not finish in 400 us");
  end

endmodule
