diff -ruN a/tb/mma_tb.sv b/tb/mma_tb.sv
--- a/tb/mma_tb.sv
+++ b/tb/mma_tb.sv
@@ -3410,6 +3410,400 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Shared by the runs below
+  // ---------------------------------------------------------------------------
+  // MAC on every row and column, with good parity and the given tag
+  function automatic op_t tagged_mac(input logic [7:0] tag);
+    op_t op;
+    op = new_op(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFFF);
+    op.word = op_word(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFFF, tag);
+    tag_accepted[tag] = 1'b0;
+    tag_accept_edge[tag] = -1;
+    return op;
+  endfunction
+
+  // rst_n falls at phase_ns after a falling clk edge. err_retry and err_fatal must fall with
+  // it, before the next rising edge, as op_ready, rd_valid and err_valid do.
+  task automatic core_reset_at_once(input real phase_ns, input string what);
+    logic retry_before;
+    logic fatal_before;
+    @(negedge clk);
+    #(phase_ns);
+    retry_before = err_retry;
+    fatal_before = err_fatal;
+    if (retry_before !== 1'b1 && fatal_before !== 1'b1) begin
+      fail($sformatf("%s: neither err_retry nor err_fatal high before rst_n fell", what));
+    end
+    rst_n = 1'b0;
+    core_lost();
+    #0.001;
+    if (err_retry !== 1'b0 || err_fatal !== 1'b0) begin
+      fail($sformatf("%s: err_retry %b, err_fatal %b right after rst_n fell, before any clk edge (were %b, %b), expected both 0",
+                     what, err_retry, err_fatal, retry_before, fatal_before));
+    end
+    repeat (8) begin
+      @(posedge clk);
+    end
+    @(negedge clk);
+    #(phase_ns);
+    rst_n = 1'b1;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: reset_levels
+  // ---------------------------------------------------------------------------
+  task automatic run_reset_levels();
+    int  first;
+    int  c1;
+    int  step;
+    op_t op;
+    start_up();
+
+    // Residue retry, and rst_n halfway between two edges while err_retry is high
+    clear_controls();
+    tile_control_word[6] = tile_control(1'b0, 1'b1, 2'd0, 9, 0);
+    ring_write_controls();
+    wait_cycles(10);
+    first = event_edge.size();
+    void'(push_mac(16'hFFFF, 16'hFFFF, 1'b0));
+    wait_events(first + 1, 200);
+    if (event_kind[first] != KIND_RESIDUE || !err_retry) begin
+      fail("residue injection gave no retry");
+    end
+    while (edge_count < event_edge[first] + 7) begin
+      @(negedge clk);
+    end
+    core_reset_at_once(0.0, "rst_n during a retry");
+    wait_ready(60);
+    random_macs(10);
+    drain_and_check(0, 600);
+
+    // Second residue error on one MAC within its own retry, then rst_n between two edges
+    clear_event_record();
+    clear_controls();
+    tile_control_word[2] = tile_control(1'b0, 1'b1, 2'd0, 12, 0);
+    ring_write_controls();
+    tile_control_word[3] = tile_control(1'b0, 1'b1, 2'd0, 12, 0);
+    ring_shift_in(control_vector());
+    ring_find_update(edge_count + 30, step, c1);
+    op = new_op(OPCODE_MAC, 1'b0, 16'h0008, 16'h1100);
+    op.accept_at = c1 - 10;
+    push_op(op);
+    ring_idle(step - 1);
+    ring_update_pulse();
+    wait_events(2, 400);
+    if (!fatal_seen || !err_fatal) begin
+      fail("no fatal event for two residue errors on one MAC");
+    end
+    while (edge_count < event_edge[1] + 12) begin
+      @(negedge clk);
+    end
+    core_reset_at_once(0.15, "rst_n after a fatal error");
+    pending.delete();
+    wait_ready(60);
+    random_macs(10);
+    drain_and_check(0, 600);
+    expect_events(2, 0, 0, 1);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: residue_count
+  // ---------------------------------------------------------------------------
+  // Six MACs on every cell, with a residue injection in cell 5 of tile (3,3) that the first
+  // one takes
+  logic [7:0] burst_tags [6];
+
+  task automatic residue_burst(input int first_at, output logic [7:0] first_tag);
+    op_t op;
+    for (int k = 0; k < 6; k++) begin
+      op = new_op(OPCODE_MAC, 1'b0, 16'hFFFF, 16'hFFFF);
+      if (k == 0) begin
+        op.accept_at = first_at;
+      end
+      burst_tags[k] = op_tag(op.word);
+      push_op(op);
+    end
+    first_tag = burst_tags[0];
+  endtask
+
+  task automatic expect_back_to_back();
+    for (int k = 1; k < 6; k++) begin
+      if (tag_accept_edge[burst_tags[k]] != tag_accept_edge[burst_tags[0]] + k) begin
+        fail($sformatf("MAC %0d of the burst accepted at edge %0d, expected %0d", k,
+                       tag_accept_edge[burst_tags[k]], tag_accept_edge[burst_tags[0]] + k));
+      end
+    end
+  endtask
+
+  task automatic run_residue_count();
+    int  first;
+    int  probes;
+    int  step;
+    int  c1;
+    int  snapshot;
+    int  copy_edge;
+    int  first_at;
+    bit  close;
+    bit  found;
+    logic [7:0] first_tag;
+    start_up();
+
+    // One error, one count
+    clear_controls();
+    tile_control_word[15] = tile_control(1'b0, 1'b1, 2'd0, 5, 0);
+    ring_write_controls();
+    wait_cycles(10);
+    first = event_edge.size();
+    residue_burst(0, first_tag);
+    wait_quiet(1000, "six MACs with one residue error");
+    expect_back_to_back();
+    expect_events(1, 0, 0, 0);
+    if (event_tag[first] != first_tag) begin
+      fail($sformatf("residue event for tag %0d, expected the first MAC's tag %0d", event_tag[first],
+                     first_tag));
+    end
+    drain_and_check(0, 600);
+    clear_controls();
+    ring_read_status();
+    expect_status(0, 1, 0, 0);
+    expect_tile_status(15, 1, 0);
+    expect_other_tiles_zero(15, -1);
+
+    // The same with the tile's count clear at the edge after the error's own count step
+    core_reset(8, 0.1);
+    wait_ready(60);
+    clear_event_record();
+    find_tile_phase(probes);
+    clear_controls();
+    tile_control_word[15] = tile_control(1'b0, 1'b1, 2'd0, 5, 0) | (16'd1 << TILE_CLEAR_BIT);
+    ring_shift_in(control_vector());
+    step = 1;
+    found = 1'b0;
+    while (!found) begin
+      step++;
+      c1 = update_c1($realtime + ring_period_ns * step);
+      if (c1 > 0) begin
+        snapshot = tile_snapshot_after(c1 + 3, copy_edge, close);
+        found = !close && snapshot >= c1 + 9;
+      end
+    end
+    first_at = snapshot - 10;
+    first = event_edge.size();
+    residue_burst(first_at, first_tag);
+    ring_idle(step - 1);
+    ring_update_pulse();
+    wait_quiet(1000, "six MACs with a residue error around the clear");
+    expect_back_to_back();
+    if (tag_accept_edge[first_tag] != first_at) begin
+      fail($sformatf("first MAC accepted at edge %0d, expected %0d", tag_accept_edge[first_tag],
+                     first_at));
+    end
+    if (event_edge.size() != first + 1 || event_tag[first] != first_tag) begin
+      fail("expected one residue event for the first MAC around the clear");
+    end
+    clear_controls();
+    ring_read_status();
+    expect_tile_status(15, probes + 1, 0);
+    ring_read_status();
+    expect_tile_status(15, 0, 0);
+    expect_status(0, probes + 1, 0, 0);
+    expect_other_tiles_zero(15, -1);
+    drain_and_check(0, 600);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: checkpoint_tag
+  // ---------------------------------------------------------------------------
+  // A checkpoint flip in word 9 of tile (1,1), timed so that the next scrub slot reads that
+  // word at R, and one MAC accepted at R+3, the edge before the event. Scrub slots fall on
+  // release + 36 + 16j and read word j mod 16 while nothing holds them back.
+  task automatic run_checkpoint_tag();
+    localparam int TILE = 5;
+    localparam int WORD = 9;
+    logic [7:0] mac_tag;
+    int  step;
+    int  c1;
+    int  flip_edge;
+    int  read_edge;
+    int  first;
+    bit  found;
+    op_t op;
+    start_up();
+    clear_controls();
+    tile_control_word[TILE] = tile_control(1'b0, 1'b1, 2'd1, WORD, 7);
+    ring_shift_in(control_vector());
+    ring_idle(1);
+    step = 0;
+    found = 1'b0;
+    while (!found) begin
+      step++;
+      c1 = update_c1($realtime + ring_period_ns * step);
+      if (c1 > 0) begin
+        flip_edge = c1 + 4;
+        read_edge = release_edge + 36 + 16 * ((flip_edge - release_edge - 36) / 16 + 1);
+        found = (flip_edge - release_edge - 36) % 16 != 0 && read_edge - flip_edge >= 2
+                && ((read_edge - release_edge - 36) / 16) % 16 == WORD;
+      end
+      if (step > 120) begin
+        fail("no ring edge found for the timed checkpoint flip");
+      end
+    end
+    mac_tag = 8'd244;
+    op = tagged_mac(mac_tag);
+    op.accept_at = read_edge + 3;
+    push_op(op);
+    first = event_edge.size();
+    ring_idle(step - 1);
+    ring_update_pulse();
+    wait_events(first + 1, 600);
+    if (tag_accept_edge[mac_tag] != read_edge + 3) begin
+      fail($sformatf("MAC accepted at edge %0d, expected %0d", tag_accept_edge[mac_tag],
+                     read_edge + 3));
+    end
+    if (event_edge[first] != read_edge + 4 || event_kind[first] != KIND_CKPT
+        || event_tag[first] != mac_tag) begin
+      fail($sformatf("event at edge %0d, kind %0d, tag %0d, expected edge %0d, kind 2, tag %0d",
+                     event_edge[first], event_kind[first], event_tag[first], read_edge + 4,
+                     mac_tag));
+    end
+    wait_quiet(600, "replay after the checkpoint event");
+    expect_events(0, 0, 1, 0);
+    drain_and_check(0, 600);
+    clear_controls();
+    ring_read_status();
+    expect_status(0, 1, 0, 0);
+    expect_tile_status(TILE, 0, 1);
+    expect_other_tiles_zero(TILE, -1);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: parity_arm_init
+  // ---------------------------------------------------------------------------
+  // The top's parity arm rises in the clk domain at edge k after the release of rst_n, before
+  // the initial clear commits at edge 18, so it never fires. c1 is placed at edge k-1.
+  task automatic run_parity_arm_init();
+    localparam logic [7:0] TAG = 8'd65;
+    int  arm_edges [4];
+    int  step;
+    int  c1;
+    int  release_at;
+    int  events_before;
+    op_t op;
+    arm_edges = '{3, 8, 13, 17};
+    start_up();
+    foreach (arm_edges[i]) begin
+      ring_reset(8);
+      ring_settle();
+      @(negedge clk);
+      rst_n = 1'b0;
+      core_lost();
+      clear_controls();
+      top_control_word = top_control(1'b0, 1'b1, TAG, 1'b0);
+      ring_shift_in(control_vector());
+      ring_idle(1);
+      step = 0;
+      c1 = -1;
+      while (c1 < 0 || c1 - arm_edges[i] + 1 < edge_count + 4) begin
+        step++;
+        c1 = update_c1($realtime + ring_period_ns * step);
+      end
+      release_at = c1 - arm_edges[i] + 1;
+      fork
+        begin
+          while (edge_count != release_at - 1) begin
+            @(negedge clk);
+          end
+          rst_n = 1'b1;
+        end
+        begin
+          ring_idle(step - 1);
+          ring_update_pulse();
+        end
+      join
+      if (release_edge != release_at) begin
+        fail($sformatf("rst_n released at edge %0d, expected %0d", release_edge, release_at));
+      end
+      wait_ready(60);
+      events_before = event_edge.size();
+      op = tagged_mac(TAG);
+      push_op(op);
+      wait_quiet(600, "MAC after an early parity arm");
+      if (event_edge.size() != events_before) begin
+        fail($sformatf("parity arm that rose at edge %0d after the release of rst_n, before the initial clear committed, fired on tag %0d (event kind %0d)",
+                       arm_edges[i], event_tag[events_before], event_kind[events_before]));
+      end
+    end
+    drain_and_check(0, 600);
+    expect_events(0, 0, 0, 0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: parity_pending
+  // ---------------------------------------------------------------------------
+  // The fields of the top's parity injection are copied when its arm rises. Neither a ring
+  // reset nor a later update of the fields changes the pending injection.
+  task automatic run_parity_pending();
+    logic [7:0] tag;
+    logic [7:0] other;
+    int  first;
+    start_up();
+    late_cycles = 1;
+    tag = 8'((int'(next_tag_value) + 64) % 128);
+    if (tag == 8'd0) begin
+      tag = 8'd1;
+    end
+    other = tag | 8'h80;
+
+    // Ring reset once the arm has reached the clk domain
+    clear_controls();
+    top_control_word = top_control(1'b0, 1'b1, tag, 1'b0);
+    ring_write_controls();
+    ring_idle(2);
+    ring_reset(8);
+    ring_settle();
+    first = event_edge.size();
+    push_op(tagged_mac(8'd0));
+    wait_quiet(600, "MAC with tag 0 after a ring reset");
+    if (event_edge.size() != first) begin
+      fail($sformatf("parity injection armed for tag %0d fired on tag %0d after a ring reset",
+                     tag, event_tag[first]));
+    end
+    push_op(tagged_mac(tag));
+    wait_quiet(600, "MAC with the armed tag after a ring reset");
+    if (event_edge.size() != first + 1 || event_kind[first] != KIND_PARITY || event_tag[first] != tag) begin
+      fail($sformatf("pending parity injection did not poison the MAC with tag %0d after a ring reset",
+                     tag));
+    end
+
+    // Arm 1, arm 0 with the same fields, then arm 0 with another tag
+    top_control_word = top_control(1'b0, 1'b1, tag, 1'b0);
+    ring_write_controls();
+    top_control_word = top_control(1'b0, 1'b0, tag, 1'b0);
+    ring_write_controls();
+    top_control_word = top_control(1'b0, 1'b0, other, 1'b0);
+    ring_write_controls();
+    first = event_edge.size();
+    push_op(tagged_mac(other));
+    wait_quiet(600, "MAC with the tag written while the arm was 0");
+    if (event_edge.size() != first) begin
+      fail($sformatf("parity injection armed for tag %0d fired on tag %0d, written later with the arm at 0",
+                     tag, event_tag[first]));
+    end
+    push_op(tagged_mac(tag));
+    wait_quiet(600, "MAC with the armed tag after the field update");
+    if (event_edge.size() != first + 1 || event_kind[first] != KIND_PARITY || event_tag[first] != tag) begin
+      fail($sformatf("pending parity injection did not poison the MAC with tag %0d after the field update",
+                     tag));
+    end
+    expect_events(0, 2, 0, 0);
+    drain_and_check(0, 600);
+    clear_controls();
+    ring_read_status();
+    expect_status(2, 0, 0, 0);
+    expect_other_tiles_zero(-1, -1);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Test list
   // ---------------------------------------------------------------------------
   // +test takes one name or several separated by commas, run in order in one simulation
@@ -3466,6 +3860,11 @@
       "clear_cases":     run_clear_cases();
       "clear_resets":    run_clear_resets();
       "clear_tiles":     run_clear_tiles();
+      "reset_levels":    run_reset_levels();
+      "residue_count":   run_residue_count();
+      "checkpoint_tag":  run_checkpoint_tag();
+      "parity_arm_init": run_parity_arm_init();
+      "parity_pending":  run_parity_pending();
       default:           fail($sformatf("unknown test %s", name));
     endcase
   endtask
