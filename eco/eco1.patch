diff -ruN a/rtl/mma_error_collector.sv b/rtl/mma_error_collector.sv
--- a/rtl/mma_error_collector.sv	2026-12-24 11:04:45.543348538 +0000
+++ b/rtl/mma_error_collector.sv	2026-12-24 14:23:50.886403765 +0000
@@ -44,6 +44,7 @@
   output logic                  err_fatal,
   output logic [GRID_ROWS-1:0]  tile_commit,
   output logic [GRID_ROWS-1:0]  tile_abort,
+  input  logic                  count_clear,
   output logic [31:0]           status
 );
 
@@ -254,7 +255,7 @@
 
   mma_clock_gate u_count_gate (
     .clk         (clk),
-    .enable      (count_step | ~rst_n),
+    .enable      (count_step | count_clear | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (count_clk)
   );
@@ -265,6 +266,11 @@
       retry_count      <= '0;
       correction_count <= '0;
       fatal_count      <= '0;
+    end else if (count_clear) begin
+      parity_count     <= {7'd0, parity_detect};
+      retry_count      <= {7'd0, abort | init_repeat};
+      correction_count <= {5'd0, drain_corrections};
+      fatal_count      <= {7'd0, fatal_source | residue_repeat};
     end else begin
       if (parity_detect && (parity_count != 8'hff)) begin
         parity_count <= parity_count + 8'd1;
diff -ruN a/rtl/mma_ring_tile.sv b/rtl/mma_ring_tile.sv
--- a/rtl/mma_ring_tile.sv	2026-12-24 11:04:45.544017352 +0000
+++ b/rtl/mma_ring_tile.sv	2026-12-24 14:14:58.156761940 +0000
@@ -18,6 +18,7 @@
   input  logic [15:0] status,
   output logic        gate_override,
   output logic        inject_arm,
+  output logic        count_clear,
   output logic [15:0] control
 );
 
@@ -107,6 +108,16 @@
     .data_out (inject_arm)
   );
 
+  logic clear_sync;
+  logic clear_last;
+  logic clear_pending;
+
+  mma_sync u_sync_clear (
+    .clk      (clk),
+    .data_in  (control[14]),
+    .data_out (clear_sync)
+  );
+
   // ---------------------------------------------------------------------------
   // Status handshake, clk side
   // ---------------------------------------------------------------------------
@@ -117,6 +128,7 @@
   logic        clk_snapshot;
   logic        snapshot_load;
   logic [15:0] snapshot;
+  logic        snapshot_clear;
 
   mma_sync u_sync_acknowledge (
     .clk      (clk),
@@ -125,6 +137,7 @@
   );
 
   assign snapshot_load = ~request & ~acknowledge_sync;
+  assign count_clear   = snapshot_load & clear_pending;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -145,7 +158,27 @@
 
   // Held from the request until the acknowledge returns, so the ring side reads it stable
   always_ff @(posedge clk_snapshot) begin
-    snapshot <= status;
+    snapshot       <= status;
+    snapshot_clear <= clear_pending;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Count clear request
+  // ---------------------------------------------------------------------------
+  // The last value follows even in reset, so a bit already set at release does not clear
+  always_ff @(posedge clk) begin
+    clear_last <= clear_sync;
+  end
+
+  // A new edge wins over the snapshot edge that carries out the older request
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_pending <= 1'b0;
+    end else if (clear_sync && !clear_last) begin
+      clear_pending <= 1'b1;
+    end else if (snapshot_load) begin
+      clear_pending <= 1'b0;
+    end
   end
 
   // ---------------------------------------------------------------------------
@@ -153,6 +186,7 @@
   // ---------------------------------------------------------------------------
   logic clk_copy;
   logic copy_load;
+  logic copy_hold;
 
   mma_sync u_sync_request (
     .clk      (ring_clk),
@@ -162,14 +196,26 @@
 
   assign copy_load = request_sync & ~acknowledge;
 
+  // A clear snapshot stays in the copy until a capture has loaded it. The
+  // acknowledge is held meanwhile, so no new snapshot is taken.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_q_n) begin
       acknowledge <= 1'b0;
-    end else begin
+    end else if (!copy_hold) begin
       acknowledge <= request_sync;
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_q_n) begin
+      copy_hold <= 1'b0;
+    end else if (copy_load && snapshot_clear) begin
+      copy_hold <= 1'b1;
+    end else if (capture_q) begin
+      copy_hold <= 1'b0;
+    end
+  end
+
   mma_clock_gate u_gate_copy (
     .clk         (ring_clk),
     .enable      (copy_load | ~ring_rst_q_n),
diff -ruN a/rtl/mma_ring_top.sv b/rtl/mma_ring_top.sv
--- a/rtl/mma_ring_top.sv	2026-12-24 11:04:45.544057216 +0000
+++ b/rtl/mma_ring_top.sv	2026-12-24 14:23:50.886054710 +0000
@@ -25,7 +25,8 @@
   output logic        override,
   output logic        parity_arm,
   output logic [7:0]  parity_tag,
-  output logic        parity_replay_only
+  output logic        parity_replay_only,
+  output logic        count_clear
 );
 
   // ---------------------------------------------------------------------------
@@ -104,9 +105,9 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Control bits (31 to 11 are reserved and not stored)
+  // Control bits (31 to 12 are reserved and not stored)
   // ---------------------------------------------------------------------------
-  logic [10:0] control;
+  logic [11:0] control;
   logic        control_clk;
 
   mma_clock_gate u_control_gate (
@@ -120,7 +121,7 @@
     if (!ring_rst_n) begin
       control <= '0;
     end else begin
-      control <= shift_bits[10:0];
+      control <= shift_bits[11:0];
     end
   end
 
@@ -142,6 +143,38 @@
   assign parity_replay_only = control[10];
 
   // ---------------------------------------------------------------------------
+  // Count clear request
+  // ---------------------------------------------------------------------------
+  logic clear_sync;
+  logic clear_last;
+  logic clear_pending;
+  logic snapshot_load;
+
+  mma_sync u_sync_clear (
+    .clk      (clk),
+    .data_in  (control[11]),
+    .data_out (clear_sync)
+  );
+
+  // The last value follows even in reset, so a bit already set at release does not clear
+  always_ff @(posedge clk) begin
+    clear_last <= clear_sync;
+  end
+
+  // A new edge wins over the snapshot edge that carries out the older request
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_pending <= 1'b0;
+    end else if (clear_sync && !clear_last) begin
+      clear_pending <= 1'b1;
+    end else if (snapshot_load) begin
+      clear_pending <= 1'b0;
+    end
+  end
+
+  assign count_clear = snapshot_load & clear_pending;
+
+  // ---------------------------------------------------------------------------
   // Status handshake, four-phase
   // ---------------------------------------------------------------------------
   logic        request;
@@ -149,13 +182,15 @@
   logic        acknowledge;
   logic        acknowledge_ring;
   logic [31:0] status_hold;
+  logic        hold_clear;
   logic        hold_clk;
   logic        copy_clk;
+  logic        copy_hold;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       request <= 1'b0;
-    end else if (!request && !acknowledge_ring) begin
+    end else if (!request && !acknowledge_ring && !copy_hold) begin
       request <= 1'b1;
     end else if (request && acknowledge_ring) begin
       request <= 1'b0;
@@ -168,15 +203,18 @@
     .data_out (request_clk)
   );
 
+  assign snapshot_load = request_clk & ~acknowledge;
+
   mma_clock_gate u_hold_gate (
     .clk         (clk),
-    .enable      (request_clk & ~acknowledge),
+    .enable      (snapshot_load),
     .test_enable (scan_en),
     .gated_clk   (hold_clk)
   );
 
   always_ff @(posedge hold_clk) begin
     status_hold <= status;
+    hold_clear  <= clear_pending;
   end
 
   always_ff @(posedge clk) begin
@@ -208,4 +246,16 @@
     end
   end
 
+  // A clear snapshot stays in the copy until a capture has loaded it, and no
+  // new request starts meanwhile
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      copy_hold <= 1'b0;
+    end else if (request && acknowledge_ring && hold_clear) begin
+      copy_hold <= 1'b1;
+    end else if (capture_second) begin
+      copy_hold <= 1'b0;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mma_tile.sv b/rtl/mma_tile.sv
--- a/rtl/mma_tile.sv	2026-12-24 11:04:45.544220353 +0000
+++ b/rtl/mma_tile.sv	2026-12-24 14:14:58.157576408 +0000
@@ -378,6 +378,7 @@
   // E2 error register and residue error counter
   // ---------------------------------------------------------------------------
   logic [7:0] residue_count;
+  logic       count_clear;
 
   always_ff @(posedge clk) begin
     if (!reset_q_n) begin
@@ -385,7 +386,9 @@
       residue_count <= '0;
     end else begin
       err_residue <= (|cell_error) & ~abort_q;
-      if (err_residue && residue_count != 8'hFF) begin
+      if (count_clear) begin
+        residue_count <= {7'd0, err_residue};
+      end else if (err_residue && residue_count != 8'hFF) begin
         residue_count <= residue_count + 1'b1;
       end
     end
@@ -420,6 +423,7 @@
     .err_ckpt         (err_ckpt),
     .err_ckpt_fatal   (err_ckpt_fatal),
     .err_busy         (err_busy),
+    .count_clear      (count_clear),
     .correction_count (correction_count)
   );
 
@@ -440,6 +444,7 @@
     .status        ({correction_count, residue_count}),
     .gate_override (gate_override),
     .inject_arm    (inject_arm),
+    .count_clear   (count_clear),
     .control       (ring_control)
   );
 
diff -ruN a/rtl/mma_tile_ckpt.sv b/rtl/mma_tile_ckpt.sv
--- a/rtl/mma_tile_ckpt.sv	2026-12-24 11:04:45.544301986 +0000
+++ b/rtl/mma_tile_ckpt.sv	2026-12-24 14:14:58.158038114 +0000
@@ -32,6 +32,7 @@
   output logic                                  err_ckpt,
   output logic                                  err_ckpt_fatal,
   output logic                                  err_busy,
+  input  logic                                  count_clear,
   output logic [7:0]                            correction_count
 );
 
@@ -260,7 +261,9 @@
     end else begin
       err_ckpt       <= correct_single & ~correct_restore;
       err_ckpt_fatal <= correct_fatal;
-      if (correct_single && correction_count != 8'hFF) begin
+      if (count_clear) begin
+        correction_count <= {7'd0, correct_single};
+      end else if (correct_single && correction_count != 8'hFF) begin
         correction_count <= correction_count + 1'b1;
       end
     end
diff -ruN a/rtl/mma_top.sv b/rtl/mma_top.sv
--- a/rtl/mma_top.sv	2026-12-24 11:04:45.544332894 +0000
+++ b/rtl/mma_top.sv	2026-12-24 14:23:56.105774909 +0000
@@ -143,6 +143,7 @@
   logic                  parity_arm;
   logic [TAG_BITS-1:0]   parity_tag;
   logic                  parity_replay_only;
+  logic                  count_clear;
   logic                  ready_next;
   logic                  collector_valid;
   logic                  collector_resend;
@@ -363,6 +364,7 @@
     .err_fatal           (err_fatal),
     .tile_commit         (tile_commit),
     .tile_abort          (tile_abort),
+    .count_clear         (count_clear),
     .status              (status)
   );
 
@@ -460,7 +462,8 @@
     .override           (override),
     .parity_arm         (parity_arm),
     .parity_tag         (parity_tag),
-    .parity_replay_only (parity_replay_only)
+    .parity_replay_only (parity_replay_only),
+    .count_clear        (count_clear)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/tb/mma_model_pkg.sv b/tb/mma_model_pkg.sv
--- a/tb/mma_model_pkg.sv	2026-12-24 14:54:57.164857858 +0000
+++ b/tb/mma_model_pkg.sv	2026-12-24 14:57:26.258183302 +0000
@@ -411,6 +411,58 @@
     return control;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Count clear (release 1.1)
+  // ---------------------------------------------------------------------------
+  localparam int TILE_CLEAR_BIT = 14;
+  localparam int TOP_CLEAR_BIT  = 11;
+
+  localparam int COUNT_PARITY     = 0;
+  localparam int COUNT_RETRY      = 1;
+  localparam int COUNT_DRAIN      = 2;
+  localparam int COUNT_FATAL      = 3;
+  localparam int COUNT_RESIDUE    = 0;
+  localparam int COUNT_CORRECTION = 1;
+
+  function automatic int saturate_count(input int value);
+    return (value > 255) ? 255 : value;
+  endfunction
+
+  // Readings of every count over a run of read-and-clear intervals. Each clear snapshot
+  // ends an interval, and the counts restart at its edge, so the readings of one count add
+  // up to every event that it saw.
+  class count_ledger;
+    int top_sum [4];
+    int tile_sum [16][2];
+    int readings;
+
+    function new();
+      restart();
+    endfunction
+
+    function void restart();
+      for (int k = 0; k < 4; k++) begin
+        top_sum[k] = 0;
+      end
+      for (int n = 0; n < 16; n++) begin
+        tile_sum[n][0] = 0;
+        tile_sum[n][1] = 0;
+      end
+      readings = 0;
+    endfunction
+
+    function void add(input logic [31:0] top_status, input logic [15:0] tile_status [16]);
+      for (int k = 0; k < 4; k++) begin
+        top_sum[k] += int'(top_status[8*k +: 8]);
+      end
+      for (int n = 0; n < 16; n++) begin
+        tile_sum[n][0] += int'(tile_status[n][7:0]);
+        tile_sum[n][1] += int'(tile_status[n][15:8]);
+      end
+      readings++;
+    endfunction
+  endclass
+
   function automatic logic [31:0] top_control(input logic override, input logic arm,
                                               input logic [7:0] tag, input logic replay_only);
     logic [31:0] control;
diff -ruN a/tb/mma_tb.sv b/tb/mma_tb.sv
--- a/tb/mma_tb.sv	2026-12-24 14:54:57.164905517 +0000
+++ b/tb/mma_tb.sv	2026-12-24 15:50:11.231816177 +0000
@@ -2509,6 +2509,725 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Count clear
+  // ---------------------------------------------------------------------------
+  // Stream traffic never enables rows 3 and 7 (checkpoint flips), rows 3 and 11 (residue
+  // injections) or rows 12 to 15 (history flips), so each injection hits only the operation
+  // meant for it
+  localparam logic [15:0] STREAM_ROWS = 16'h0777;
+
+  count_ledger ledger;
+  int          expected_tile [16][2];
+  int          expected_drain;
+  bit          retry_at_clear;
+
+  function automatic void set_clear_bits(input logic [15:0] tiles, input logic top);
+    for (int n = 0; n < 16; n++) begin
+      tile_control_word[n][TILE_CLEAR_BIT] = tiles[n];
+    end
+    top_control_word[TOP_CLEAR_BIT] = top;
+  endfunction
+
+  function automatic void restart_ledger();
+    ledger.restart();
+    for (int n = 0; n < 16; n++) begin
+      expected_tile[n][COUNT_RESIDUE] = 0;
+      expected_tile[n][COUNT_CORRECTION] = 0;
+    end
+    expected_drain = 0;
+  endfunction
+
+  task automatic ledger_read();
+    ring_read_status();
+    ledger.add(top_status, tile_status);
+  endtask
+
+  // The readings since the ledger restarted against the events seen since the event record
+  // was cleared
+  task automatic check_ledger(input string what, input int fatal_extra);
+    int expected_top [4];
+    expected_top[COUNT_PARITY] = resend_events;
+    expected_top[COUNT_RETRY] = retry_events;
+    expected_top[COUNT_DRAIN] = expected_drain;
+    expected_top[COUNT_FATAL] = fatal_events + fatal_extra;
+    for (int k = 0; k < 4; k++) begin
+      if (ledger.top_sum[k] != expected_top[k]) begin
+        fail($sformatf("%s: top count %0d read %0d in %0d readings, events %0d", what, k,
+                       ledger.top_sum[k], ledger.readings, expected_top[k]));
+      end
+    end
+    for (int n = 0; n < 16; n++) begin
+      for (int c = 0; c < 2; c++) begin
+        if (ledger.tile_sum[n][c] != expected_tile[n][c]) begin
+          fail($sformatf("%s: tile %0d count %0d read %0d in %0d readings, events %0d", what, n,
+                         c, ledger.tile_sum[n][c], ledger.readings, expected_tile[n][c]));
+        end
+      end
+    end
+  endtask
+
+  // From the next falling edge of ring_clk, the k-th falling edge sets an update that lands
+  // 0.2 periods or more from any clk edge, with c1 at min_c1 or later. The update is then
+  // set by ring_idle(k - 1) and ring_update_pulse().
+  task automatic ring_find_update(input int min_c1, output int k, output int c1);
+    ring_idle(1);
+    k = 1;
+    c1 = update_c1($realtime + ring_period_ns);
+    while (c1 < min_c1) begin
+      k++;
+      c1 = update_c1($realtime + ring_period_ns * k);
+    end
+  endtask
+
+  // Link parity errors, one at a time, each with its resend
+  task automatic parity_errors(input int count);
+    op_t op;
+    int count_before;
+    for (int k = 0; k < count; k++) begin
+      count_before = resend_events;
+      op = new_op(OPCODE_MAC, 1'b0, STREAM_ROWS, 16'(random32()) | 16'h0001);
+      op.col_par[0] = ~op.col_par[0];
+      push_op(op);
+      while (resend_events == count_before) begin
+        @(negedge clk);
+      end
+      wait_quiet(600, "resend after a link parity error");
+    end
+  endtask
+
+  task automatic stream_macs(input int count);
+    op_t op;
+    for (int k = 0; k < count; k++) begin
+      op = new_op(OPCODE_MAC, 1'b0, STREAM_ROWS & 16'(random32()) | 16'h0001, random_mask());
+      push_op(op);
+    end
+  endtask
+
+  // Top status only, for the runs that count parity errors
+  task automatic expect_parity(input string what, input int count);
+    if (int'(top_status[7:0]) != count) begin
+      fail($sformatf("%s: parity error count %0d, expected %0d", what, top_status[7:0], count));
+    end
+  endtask
+
+  // Raises the top's count-clear bit with 12 shifts, on shift bits that hold zeros
+  task automatic raise_top_clear_short();
+    ring_cycle(1'b1, 1'b1, 1'b0, 1'b0);
+    for (int k = 0; k < TOP_CLEAR_BIT; k++) begin
+      ring_cycle(1'b0, 1'b1, 1'b0, 1'b0);
+    end
+    ring_cycle(1'b0, 1'b1, 1'b1, 1'b0);
+  endtask
+
+  // Clk edge H at which the top takes the snapshot for its copy at ring edge r, with ring
+  // edge 1 the first that samples ring_rst_n high, or -1 when ring edge r-3 lies within 0.2
+  // periods of a clk edge
+  function automatic int top_snapshot_edge(input int r);
+    real ring_ns;
+    real position;
+    ring_ns = 0.1 + ring_phase_ns + ring_period_ns / 2.0
+              + ring_period_ns * real'(ring_release_edge + r - 3 - 1);
+    position = ring_ns / clk_period_ns + 0.5;
+    if (position - $floor(position) < 0.2 || position - $floor(position) > 0.8) begin
+      return -1;
+    end
+    return int'($floor(position)) + 3;
+  endfunction
+
+  // After a ring reset, with no clear held since, finds the k-th falling edge of ring_clk
+  // from the next, whose update the top carries out at its snapshot edge H >= min_h
+  task automatic ring_find_top_clear(input int min_h, output int k, output int h);
+    int r;
+    int h_before;
+    int c1;
+    int found;
+    ring_idle(1);
+    found = 0;
+    r = 6 * ((ring_edge_count - ring_release_edge) / 6 + 2);
+    while (found == 0) begin
+      h = top_snapshot_edge(r);
+      h_before = top_snapshot_edge(r - 6);
+      if (h >= min_h && h_before > 0) begin
+        for (int step = 1; step < 200 && found == 0; step++) begin
+          c1 = update_c1($realtime + ring_period_ns * step);
+          if (c1 >= h_before - 1 && c1 + 3 <= h) begin
+            k = step;
+            found = 1;
+          end
+        end
+      end
+      r += 6;
+      if (found == 0 && r > 6 * ((ring_edge_count - ring_release_edge) / 6 + 40)) begin
+        fail("no update found for a timed top clear");
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: clear_intervals
+  // ---------------------------------------------------------------------------
+  // Each interval raises every count-clear bit together with a residue injection, a
+  // checkpoint flip, a ring parity injection and two history flips. The residue or the
+  // parity MAC is timed around the clear, and a DRAIN right behind the history MAC reads
+  // both flips in one beat. The next interval's first capture reads the clear snapshot.
+  task automatic run_clear_intervals();
+    localparam int INTERVALS = 3;
+    int c1;
+    int step;
+    int residue_tile;
+    int residue_column;
+    int ckpt_tile;
+    int history_cell;
+    op_t parity_op;
+    op_t residue_op;
+    op_t history_op;
+    start_up();
+    clear_event_record();
+    restart_ledger();
+    for (int interval = 0; interval < INTERVALS; interval++) begin
+      residue_tile = (interval == 0) ? 0 : 8 + interval;
+      residue_column = 4 * (residue_tile % 4) + random_below(4);
+      ckpt_tile = (interval == 1) ? 0 : 4 + interval;
+      history_cell = random_below(16);
+
+      // Clear and injections in one update
+      clear_controls();
+      tile_control_word[residue_tile] = tile_control(1'b0, 1'b1, 2'd0, 12 + residue_column % 4, 0);
+      tile_control_word[ckpt_tile] = tile_control(1'b0, 1'b1, 2'd1, 12 + random_below(4),
+                                                  random_below(39));
+      tile_control_word[12] = tile_control(1'b0, 1'b1, 2'd2, history_cell, random_below(39));
+      tile_control_word[13] = tile_control(1'b0, 1'b1, 2'd2, history_cell, random_below(39));
+      parity_op = new_op(OPCODE_MAC, 1'b0, STREAM_ROWS, random_mask() | 16'h0001);
+      residue_op = new_op(OPCODE_MAC, 1'b0, 16'h0008 << (4 * (residue_tile / 4)),
+                          16'h0001 << residue_column);
+      top_control_word = top_control(1'b0, 1'b1, op_tag(parity_op.word), 1'b0);
+      set_clear_bits(16'hFFFF, 1'b1);
+      ring_shift_in(control_vector());
+      ring_find_update(edge_count + 20, step, c1);
+
+      // One of the two MACs straddles the clear, the other follows later
+      if (interval % 2 == 0) begin
+        parity_op.accept_at = c1 + 1 + random_below(24);
+        push_op(parity_op);
+      end else begin
+        residue_op.accept_at = c1 - 3 + random_below(24);
+        push_op(residue_op);
+      end
+      stream_macs(12);
+      ring_idle(step - 1);
+      ring_update_pulse();
+      wait_quiet(3000, "stream around a clear");
+      push_op((interval % 2 == 0) ? residue_op : parity_op);
+      stream_macs(8);
+      wait_quiet(3000, "second injected MAC");
+
+      // The checkpoint flip is found by a scrub or a restore within a scrub round
+      wait_cycles(400);
+      wait_quiet(3000, "scrub of the checkpoint flip");
+
+      // Two history flips in one drain beat
+      history_op = new_op(OPCODE_MAC, 1'b0, 16'h1000 << (history_cell / 4),
+                          (16'h0001 << (history_cell % 4)) | (16'h0010 << (history_cell % 4)));
+      push_op(history_op);
+      void'(push_drain());
+      wait_quiet(1000, "drain of the history flips");
+      expected_drain += 2;
+      expected_tile[residue_tile][COUNT_RESIDUE]++;
+      expected_tile[ckpt_tile][COUNT_CORRECTION]++;
+      expected_tile[12][COUNT_CORRECTION]++;
+      expected_tile[13][COUNT_CORRECTION]++;
+
+      // Clear snapshot, with every bit and arm written 0
+      clear_controls();
+      ledger_read();
+    end
+
+    // The scrub corrects the last history words, then the counts since the last clear
+    wait_cycles(400);
+    wait_quiet(3000, "scrub of the history words");
+    drain_and_check(0, 600);
+    ledger_read();
+    check_ledger("read-and-clear intervals", 0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: clear_edges
+  // ---------------------------------------------------------------------------
+  // The top's snapshot edges follow a ring reset on a fixed schedule, so the clear can be
+  // timed onto an edge that also steps a count
+  task automatic clear_on_parity_step();
+    int h;
+    int step;
+    op_t op;
+    ring_reset(8);
+    ring_settle();
+    parity_errors(3);
+    clear_controls();
+    set_clear_bits(16'd0, 1'b1);
+    ring_shift_in(control_vector());
+    ring_find_top_clear(edge_count + 20, step, h);
+    op = new_op(OPCODE_MAC, 1'b0, STREAM_ROWS, 16'hFFFF);
+    op.col_par[3] = ~op.col_par[3];
+    op.accept_at = h - 2;
+    push_op(op);
+    ring_idle(step - 1);
+    ring_update_pulse();
+    wait_quiet(600, "parity error at the clear edge");
+    if (tag_accept_edge[op_tag(op.word)] != h - 2) begin
+      fail($sformatf("parity MAC accepted at edge %0d, expected %0d",
+                     tag_accept_edge[op_tag(op.word)], h - 2));
+    end
+    clear_controls();
+    ring_read_status();
+    expect_parity("clear snapshot with a parity step at its edge", 3);
+    ring_read_status();
+    expect_parity("count after a clear with a parity step at its edge", 1);
+  endtask
+
+  // History flips in tiles (3,0) and (3,1) put two corrected words into one drain beat, which
+  // is timed onto the clear edge
+  task automatic clear_on_drain_beat();
+    int h;
+    int step;
+    int word;
+    int beat;
+    op_t history_op;
+    op_t drain_op;
+    ring_reset(8);
+    ring_settle();
+    word = random_below(16);
+    beat = 48 + word;
+    clear_controls();
+    tile_control_word[12] = tile_control(1'b0, 1'b1, 2'd2, word, random_below(39));
+    tile_control_word[13] = tile_control(1'b0, 1'b1, 2'd2, word, random_below(39));
+    ring_write_controls();
+    set_clear_bits(16'd0, 1'b1);
+    ring_shift_in(control_vector());
+    ring_find_top_clear(edge_count + 30 + beat, step, h);
+    history_op = new_op(OPCODE_MAC, 1'b0, 16'h1000 << (word / 4),
+                        (16'h0001 << (word % 4)) | (16'h0010 << (word % 4)));
+    history_op.accept_at = h - 22 - beat;
+    push_op(history_op);
+    drain_op = new_op(OPCODE_DRAIN, 1'b0, 16'hFFFF, 16'hFFFF);
+    drain_op.accept_at = h - 21 - beat;
+    push_op(drain_op);
+    ring_idle(step - 1);
+    ring_update_pulse();
+    wait_quiet(1000, "drain beat at the clear edge");
+    if (tag_accept_edge[op_tag(drain_op.word)] != h - 21 - beat) begin
+      fail($sformatf("DRAIN accepted at edge %0d, expected %0d",
+                     tag_accept_edge[op_tag(drain_op.word)], h - 21 - beat));
+    end
+    clear_controls();
+    ring_read_status();
+    if (int'(top_status[23:16]) != 0) begin
+      fail($sformatf("clear snapshot holds %0d drain corrections, expected 0", top_status[23:16]));
+    end
+    ring_read_status();
+    if (int'(top_status[23:16]) != 2) begin
+      fail($sformatf("%0d drain corrections after a clear on a beat with two, expected 2",
+                     top_status[23:16]));
+    end
+  endtask
+
+  // Parity count saturated at 255, then cleared
+  task automatic clear_at_saturation();
+    parity_errors(258);
+    clear_controls();
+    set_clear_bits(16'd0, 1'b1);
+    ring_write_controls();
+    ring_idle(20);
+    parity_errors(2);
+    clear_controls();
+    ring_read_status();
+    expect_parity("clear snapshot of a saturated count", 255);
+    ring_read_status();
+    expect_parity("count after clearing a saturated count", 2);
+  endtask
+
+  task automatic run_clear_edges();
+    start_up();
+    late_cycles = 1;
+    clear_on_parity_step();
+    clear_on_drain_beat();
+    clear_at_saturation();
+    wait_cycles(400);
+    wait_quiet(3000, "scrub of the history words");
+    drain_and_check(0, 600);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: clear_hold
+  // ---------------------------------------------------------------------------
+  // A second clear written while the first clear snapshot is held waits for the capture,
+  // and a checkpoint flip in tile (1,2) lands between the two
+  task automatic run_clear_hold();
+    start_up();
+    clear_event_record();
+    restart_ledger();
+    late_cycles = 1;
+    parity_errors(2);
+    clear_controls();
+    set_clear_bits(16'hFFFF, 1'b1);
+    ring_write_controls();
+    ring_idle(30);
+    parity_errors(3);
+
+    // Bits to 0 and back to 1 before any capture
+    set_clear_bits(16'd0, 1'b0);
+    ring_write_controls();
+    set_clear_bits(16'hFFFF, 1'b1);
+    tile_control_word[6] = tile_control(1'b0, 1'b1, 2'd1, 13, 17) | (16'd1 << TILE_CLEAR_BIT);
+    ring_write_controls();
+    ring_idle(30);
+    parity_errors(1);
+
+    // First capture: the first clear snapshot
+    ledger_read();
+    expect_parity("first clear snapshot", 2);
+    expect_tile_status(6, 0, 0);
+
+    // The second clear is carried out after that capture
+    ring_idle(30);
+    parity_errors(2);
+    wait_cycles(400);
+    wait_quiet(3000, "scrub of the flip in tile (1,2)");
+    ledger_read();
+    expect_parity("second clear snapshot", 4);
+    clear_controls();
+    ledger_read();
+    expect_parity("count after the second clear", 2);
+    expected_tile[6][COUNT_CORRECTION] = 1;
+    check_ledger("two clears before one capture", 0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: clear_cases
+  // ---------------------------------------------------------------------------
+  // Clear raised while a residue retry runs
+  task automatic clear_during_retry();
+    int c1;
+    int step;
+    op_t op;
+    bit retry_seen;
+    clear_event_record();
+    restart_ledger();
+    clear_controls();
+    tile_control_word[9] = tile_control(1'b0, 1'b1, 2'd0, 12, 0);
+    ring_write_controls();
+    set_clear_bits(16'hFFFF, 1'b1);
+    ring_shift_in(control_vector());
+    ring_find_update(edge_count + 40, step, c1);
+    op = new_op(OPCODE_MAC, 1'b0, 16'h0800, 16'h0010);
+    op.accept_at = c1 - 15;
+    push_op(op);
+    stream_macs(10);
+    fork
+      begin
+        ring_idle(step - 1);
+        ring_update_pulse();
+      end
+      begin
+        while (edge_count < c1 + 2) begin
+          @(negedge clk);
+        end
+        retry_seen = err_retry;
+      end
+    join
+    if (!retry_seen) begin
+      fail("err_retry low at the edge at which the clear request is pending");
+    end
+    wait_quiet(2000, "retry across a clear");
+    clear_controls();
+    ledger_read();
+    ledger_read();
+    expected_tile[9][COUNT_RESIDUE] = 1;
+    check_ledger("clear during a retry", 0);
+    drain_and_check(0, 600);
+  endtask
+
+  // Clear only tile (1,2), then only the top, with residue errors in tiles (1,1) and (1,2)
+  task automatic clear_one_segment();
+    op_t op;
+    core_reset(8, 0.1);
+    wait_ready(60);
+    ring_idle(20);
+    clear_event_record();
+    clear_controls();
+    tile_control_word[5] = tile_control(1'b0, 1'b1, 2'd0, 12, 0);
+    tile_control_word[6] = tile_control(1'b0, 1'b1, 2'd0, 12, 0);
+    ring_write_controls();
+    void'(push_mac(16'h0080, 16'h0110, 1'b0));
+    wait_quiet(1000, "residue errors in tiles (1,1) and (1,2)");
+    parity_errors(1);
+
+    // Tile (1,2) alone
+    tile_control_word[5][1] = 1'b0;
+    tile_control_word[6][1] = 1'b0;
+    set_clear_bits(16'h0040, 1'b0);
+    ring_write_controls();
+    tile_control_word[5][1] = 1'b1;
+    tile_control_word[6][1] = 1'b1;
+    ring_read_status();
+    expect_status(1, 1, 0, 0);
+    expect_tile_status(5, 1, 0);
+    expect_tile_status(6, 1, 0);
+    void'(push_mac(16'h0080, 16'h0110, 1'b0));
+    wait_quiet(1000, "second residue errors in tiles (1,1) and (1,2)");
+    parity_errors(1);
+
+    // The top alone
+    tile_control_word[5][1] = 1'b0;
+    tile_control_word[6][1] = 1'b0;
+    set_clear_bits(16'd0, 1'b1);
+    ring_read_status();
+    expect_status(2, 2, 0, 0);
+    expect_tile_status(5, 2, 0);
+    expect_tile_status(6, 1, 0);
+    ring_idle(20);
+    parity_errors(1);
+    set_clear_bits(16'd0, 1'b0);
+    ring_read_status();
+    expect_status(2, 2, 0, 0);
+    expect_tile_status(5, 2, 0);
+    expect_tile_status(6, 1, 0);
+    ring_read_status();
+    expect_status(1, 0, 0, 0);
+    expect_other_tiles_zero(5, 6);
+    drain_and_check(0, 600);
+  endtask
+
+  // Second residue error on one MAC within its own retry, which is fatal, then a clear
+  task automatic clear_after_fatal();
+    int c1;
+    int step;
+    op_t op;
+    core_reset(8, 0.1);
+    wait_ready(60);
+    ring_idle(20);
+    clear_event_record();
+    restart_ledger();
+    clear_controls();
+    tile_control_word[2] = tile_control(1'b0, 1'b1, 2'd0, 12, 0);
+    ring_write_controls();
+
+    // The arm of tile (0,3) fires after the MAC's first pass and before its replay
+    tile_control_word[3] = tile_control(1'b0, 1'b1, 2'd0, 12, 0);
+    ring_shift_in(control_vector());
+    ring_find_update(edge_count + 30, step, c1);
+    op = new_op(OPCODE_MAC, 1'b0, 16'h0008, 16'h1100);
+    op.accept_at = c1 - 10;
+    push_op(op);
+    ring_idle(step - 1);
+    ring_update_pulse();
+    wait_events(2, 400);
+    if (!fatal_seen) begin
+      fail("no fatal event for two residue errors on one MAC");
+    end
+    wait_cycles(50);
+    clear_controls();
+    set_clear_bits(16'hFFFF, 1'b1);
+    ring_write_controls();
+    ring_idle(20);
+    set_clear_bits(16'd0, 1'b0);
+    ledger_read();
+    expect_status(0, 1, 0, 1);
+    expect_tile_status(2, 1, 0);
+    expect_tile_status(3, 1, 0);
+    ledger_read();
+    expect_status(0, 0, 0, 0);
+    expect_other_tiles_zero(-1, -1);
+    expected_tile[2][COUNT_RESIDUE] = 1;
+    expected_tile[3][COUNT_RESIDUE] = 1;
+    check_ledger("clear after a fatal error", 0);
+    pending.delete();
+    core_reset(8, 0.1);
+    wait_ready(60);
+    drain_and_check(0, 600);
+  endtask
+
+  task automatic run_clear_cases();
+    start_up();
+    late_cycles = 1;
+    clear_during_retry();
+    clear_one_segment();
+    clear_after_fatal();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: clear_resets
+  // ---------------------------------------------------------------------------
+  // Ring reset d ring cycles after the top's clear takes effect, when the request may be
+  // pending, carried out, copied or held. A request that survives the reset is carried out
+  // after it, so the capture reads every count before it. A clear snapshot lost with the
+  // copy leaves only the counts since the clear.
+  task automatic ring_reset_across_clear(input int delay, input bit hold_set,
+                                         inout int since_clear);
+    int count_before;
+    int count_after;
+    int read;
+    parity_errors(2 + random_below(2));
+    count_before = since_clear + resend_events;
+    clear_event_record();
+    raise_top_clear_short();
+    ring_idle(delay);
+    ring_reset(8);
+    ring_settle();
+    parity_errors(1);
+    count_after = resend_events;
+    clear_event_record();
+    clear_controls();
+    ring_read_status();
+    read = int'(top_status[7:0]);
+    if (hold_set ? read != count_after : (read != count_before && read != count_after)) begin
+      fail($sformatf("ring reset %0d ring cycles after a clear: parity count %0d, expected %0d%s",
+                     delay, read, count_after,
+                     hold_set ? "" : $sformatf(" or %0d", count_before)));
+    end
+    since_clear = count_after;
+  endtask
+
+  task automatic run_clear_resets();
+    int since_clear;
+    int c1;
+    int step;
+    start_up();
+    late_cycles = 1;
+    clear_event_record();
+
+    // Ring reset in each phase of the handshake, and with the clear snapshot held
+    since_clear = 0;
+    for (int delay = 2; delay < 8; delay++) begin
+      ring_reset_across_clear(delay, 1'b0, since_clear);
+    end
+    ring_reset_across_clear(40, 1'b1, since_clear);
+
+    // Core reset while the clear snapshot is held, which keeps it
+    parity_errors(2);
+    raise_top_clear_short();
+    ring_idle(30);
+    core_reset(8, 0.1);
+    wait_ready(60);
+    parity_errors(1);
+    clear_controls();
+    ring_read_status();
+    expect_parity("held clear snapshot across a core reset", since_clear + 2);
+    ring_read_status();
+    expect_parity("count after a core reset", 1);
+
+    // Bit already 1 when the core leaves reset
+    @(negedge clk);
+    rst_n = 1'b0;
+    core_lost();
+    raise_top_clear_short();
+    ring_idle(4);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_ready(60);
+    ring_idle(20);
+    parity_errors(2);
+    set_clear_bits(16'd0, 1'b1);
+    ring_read_status();
+    expect_parity("bit already set at the core's release", 2);
+
+    // Shift and update from the first honoured ring edge after a ring reset
+    ring_reset(8);
+    ring_model_off();
+    ring_idle(7);
+    raise_top_clear_short();
+    ring_idle(12);
+    ring_model_set(288'd1 << TOP_CLEAR_BIT);
+    ring_x_check_on = 1'b1;
+    parity_errors(1);
+    clear_controls();
+    ring_read_status();
+    expect_parity("clear shifted in from the ninth ring edge after a ring reset", 2);
+    ring_read_status();
+    expect_parity("count after that clear", 1);
+
+    // Update in the first ring cycle after the core's reset window: the top's clear bit
+    // waits in the shift bits, and the update lands with c1 at edge 4 after the release
+    ring_cycle(1'b1, 1'b1, 1'b0, 1'b0);
+    for (int k = 0; k < TOP_CLEAR_BIT; k++) begin
+      ring_cycle(1'b0, 1'b1, 1'b0, 1'b0);
+    end
+    ring_idle(1);
+    core_reset(8, 0.1);
+    ring_find_update(edge_count + 5, step, c1);
+    ring_idle(step - 1);
+    ring_update_pulse();
+    wait_ready(60);
+    ring_idle(20);
+    parity_errors(2);
+    clear_controls();
+    ring_read_status();
+    expect_parity("clear right after the core reset window", 0);
+    ring_read_status();
+    expect_parity("count after that clear", 2);
+    drain_and_check(0, 600);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test list
+  // ---------------------------------------------------------------------------
+  // +test takes one name or several separated by commas, run in order in one simulation
+  string test_names [$];
+
+  function automatic void split_test_list(input string list);
+    int start;
+    start = 0;
+    for (int k = 0; k <= list.len(); k++) begin
+      if (k == list.len() || list[k] == ",") begin
+        test_names.push_back(list.substr(start, k - 1));
+        start = k + 1;
+      end
+    end
+  endfunction
+
+  function automatic bit forbids_events(input string name);
+    return name == "workload" || name == "idle" || name == "partial" || name == "drain"
+           || name == "random";
+  endfunction
+
+  // Bench settings back to their defaults before the next test of a list
+  function automatic void next_test();
+    gap_percent = 0;
+    late_cycles = 3;
+    junk_when_idle = 1'b0;
+    hold_valid_in_reset = 1'b0;
+    rd_policy = 0;
+    rd_low_left = 0;
+    drains_done = 0;
+    window_hits = 0;
+    window_open = 1'b0;
+    clear_controls();
+    clear_event_record();
+    events_forbidden = forbids_events(test_name);
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":        run_workload();
+      "idle":            run_idle();
+      "partial":         run_partial();
+      "drain":           run_drain();
+      "random":          run_random();
+      "retry":           run_retry();
+      "parity":          run_parity();
+      "checkpoint":      run_checkpoint();
+      "reset":           run_reset();
+      "masks":           run_masks();
+      "init":            run_init();
+      "clear_intervals": run_clear_intervals();
+      "clear_edges":     run_clear_edges();
+      "clear_hold":      run_clear_hold();
+      "clear_cases":     run_clear_cases();
+      "clear_resets":    run_clear_resets();
+      default:           fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
   initial begin
@@ -2517,6 +3236,8 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    split_test_list(test_name);
+    test_name = test_names[0];
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -2528,6 +3249,7 @@
     void'(random32());
     ring_phase_ns = 0.1 + real'(random_below(3800)) / 1000.0;
     model = new();
+    ledger = new();
     build_columns();
 
     rst_n = 1'b1;
@@ -2579,8 +3301,7 @@
     ring_x_check_on = 1'b0;
     ring_model_on = 1'b0;
     window_hits = 0;
-    events_forbidden = (test_name == "workload" || test_name == "idle" || test_name == "partial"
-                        || test_name == "drain" || test_name == "random");
+    events_forbidden = forbids_events(test_name);
     for (int k = 0; k < 256; k++) begin
       tag_accepted[k] = 1'b0;
     end
@@ -2599,24 +3320,16 @@
     ring_rst_n = (test_name == "reset");
     bench_started = 1'b1;
 
-    case (test_name)
-      "workload":   run_workload();
-      "idle":       run_idle();
-      "partial":    run_partial();
-      "drain":      run_drain();
-      "random":     run_random();
-      "retry":      run_retry();
-      "parity":     run_parity();
-      "checkpoint": run_checkpoint();
-      "reset":      run_reset();
-      "masks":      run_masks();
-      "init":       run_init();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
-
-    wait_quiet(2000, "end of run");
-    if (drain_expect.size() != 0 || beat_index != 0) begin
-      fail("drain left unfinished at the end of the run");
+    foreach (test_names[k]) begin
+      test_name = test_names[k];
+      if (k > 0) begin
+        next_test();
+      end
+      run_test(test_name);
+      wait_quiet(2000, "end of run");
+      if (drain_expect.size() != 0 || beat_index != 0) begin
+        fail("drain left unfinished at the end of the run");
+      end
     end
     $display("FIGURE cycles %0d", edge_count);
     $display("BENCH PASS");
