diff -ruN a/rtl/mma_error_collector.sv b/rtl/mma_error_collector.sv
--- a/rtl/mma_error_collector.sv
+++ b/rtl/mma_error_collector.sv
@@ -28,6 +28,8 @@
   input  logic                  retry_active,
   input  logic                  live_any,
   input  logic [TAG_BITS-1:0]   head_tag,
+  input  logic                  i0_kept,
+  input  logic [TAG_BITS-1:0]   i0_tag,
 
   output logic                  abort,
   output logic                  free,
@@ -171,7 +173,10 @@
   assign fatal_next   = fatal_q | fatal_event;
   assign report       = fatal_event | residue_event | ckpt_event | resend_event;
 
-  // The op at E4 is always the oldest live entry, so its tag is the head's
+  // The op at E4 is always the oldest live entry, so its tag is the head's.
+  // With no live entry the op in I0, if kept, is the oldest in flight, and it
+  // is written at this edge. Nothing at I1 can poison it then, because every
+  // op checked at I1 holds a live entry.
   always_comb begin
     kind = KIND_PARITY;
     tag  = head_tag;
@@ -182,7 +187,7 @@
       kind = KIND_RESIDUE;
     end else if (ckpt_event) begin
       kind = KIND_CKPT;
-      tag  = live_any ? head_tag : 8'd0;
+      tag  = live_any ? head_tag : (i0_kept ? i0_tag : 8'd0);
     end
   end
 
diff -ruN a/rtl/mma_input_stage.sv b/rtl/mma_input_stage.sv
--- a/rtl/mma_input_stage.sv
+++ b/rtl/mma_input_stage.sv
@@ -25,6 +25,7 @@
   input  logic [TAG_BITS-1:0]   poison_tag,
 
   output logic                  valid,
+  output logic                  kept,
   output logic                  write,
   output logic [44:0]           op_word,
   output logic [127:0]          row_data,
@@ -72,7 +73,8 @@
   assign tag_match = (op_word[44:37] == discard_tag);
 
   // A parity error at I1 cancels the younger op in I0
-  assign write = valid & ~poison & (~discard | tag_match);
+  assign kept  = valid & (~discard | tag_match);
+  assign write = kept & ~poison;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/mma_issue_stage.sv b/rtl/mma_issue_stage.sv
--- a/rtl/mma_issue_stage.sv
+++ b/rtl/mma_issue_stage.sv
@@ -33,6 +33,7 @@
   input  logic                  inject_arm,
   input  logic [TAG_BITS-1:0]   inject_tag,
   input  logic                  inject_replay_only,
+  input  logic                  init_done,
 
   output logic                  issue_valid,
   output logic                  issue_mac,
@@ -172,12 +173,33 @@
   // ---------------------------------------------------------------------------
   // Ring parity injection, one shot per rising arm
   // ---------------------------------------------------------------------------
-  logic arm_previous;
-  logic inject_pending;
-  logic inject_hit;
+  logic                arm_previous;
+  logic                inject_fire;
+  logic                inject_pending;
+  logic                inject_hit;
+  logic                inject_clk;
+  logic [TAG_BITS-1:0] pending_tag;
+  logic                pending_replay_only;
+
+  // An arm that rises before the initial clear has committed never fires
+  assign inject_fire = inject_arm & ~arm_previous & init_done;
+
+  // The ring holds tag and replay flag while the synchronized arm rises, so
+  // they are copied into clk registers at the firing edge
+  mma_clock_gate u_inject_gate (
+    .clk         (clk),
+    .enable      (inject_fire),
+    .test_enable (scan_en),
+    .gated_clk   (inject_clk)
+  );
+
+  always_ff @(posedge inject_clk) begin
+    pending_tag         <= inject_tag;
+    pending_replay_only <= inject_replay_only;
+  end
 
-  assign inject_hit = checked & inject_pending & (issue_tag == inject_tag) &
-                      (replayed_q | ~inject_replay_only);
+  assign inject_hit = checked & inject_pending & (issue_tag == pending_tag) &
+                      (replayed_q | ~pending_replay_only);
 
   // The previous value resets to 1, so an arm already set at reset never fires
   always_ff @(posedge clk) begin
@@ -186,7 +208,7 @@
       inject_pending <= 1'b0;
     end else begin
       arm_previous <= inject_arm;
-      if (inject_arm && !arm_previous) begin
+      if (inject_fire) begin
         inject_pending <= 1'b1;
       end else if (inject_hit) begin
         inject_pending <= 1'b0;
diff -ruN a/rtl/mma_tile.sv b/rtl/mma_tile.sv
--- a/rtl/mma_tile.sv
+++ b/rtl/mma_tile.sv
@@ -380,16 +380,26 @@
   // ---------------------------------------------------------------------------
   logic [7:0] residue_count;
   logic       count_clear;
+  logic       residue_counted;
+  logic       residue_step;
+
+  // A hit leaves the cell's residue wrong, so younger ops on that cell fail
+  // too until the abort arrives. Only the first failure since the last abort
+  // is counted. Before the first commit only the initial clear is in flight,
+  // and it is repeated with no abort, so every failure then counts.
+  assign residue_step = err_residue & ~residue_counted;
 
   always_ff @(posedge clk) begin
     if (!reset_q_n) begin
-      err_residue   <= 1'b0;
-      residue_count <= '0;
+      err_residue     <= 1'b0;
+      residue_counted <= 1'b0;
+      residue_count   <= '0;
     end else begin
-      err_residue <= (|cell_error) & ~abort_q;
+      err_residue     <= (|cell_error) & ~abort_q;
+      residue_counted <= (residue_counted | (err_residue & initialised)) & ~abort_q;
       if (count_clear) begin
-        residue_count <= {7'd0, err_residue};
-      end else if (err_residue && residue_count != 8'hFF) begin
+        residue_count <= {7'd0, residue_step};
+      end else if (residue_step && residue_count != 8'hFF) begin
         residue_count <= residue_count + 1'b1;
       end
     end
diff -ruN a/rtl/mma_top.sv b/rtl/mma_top.sv
--- a/rtl/mma_top.sv
+++ b/rtl/mma_top.sv
@@ -72,6 +72,7 @@
   // Strip signals
   // ---------------------------------------------------------------------------
   logic                  i0_valid;
+  logic                  i0_kept;
   logic                  i0_write;
   logic [44:0]           i0_word;
   logic [127:0]          i0_row_data;
@@ -147,6 +148,7 @@
   logic                  ready_next;
   logic                  collector_valid;
   logic                  collector_resend;
+  logic                  collector_fatal;
   logic                  ready_q;
   logic                  readout_valid;
 
@@ -215,6 +217,7 @@
     .poison        (poison),
     .poison_tag    (issue_tag),
     .valid         (i0_valid),
+    .kept          (i0_kept),
     .write         (i0_write),
     .op_word       (i0_word),
     .row_data      (i0_row_data),
@@ -281,6 +284,7 @@
     .inject_arm         (parity_arm),
     .inject_tag         (parity_tag),
     .inject_replay_only (parity_replay_only),
+    .init_done          (init_done),
     .issue_valid        (issue_valid),
     .issue_mac          (issue_mac),
     .issue_drain        (issue_drain),
@@ -354,6 +358,8 @@
     .retry_active        (retry_active),
     .live_any            (live_count != 4'd0),
     .head_tag            (head_tag),
+    .i0_kept             (i0_kept),
+    .i0_tag              (i0_word[44:37]),
     .abort               (abort),
     .free                (free),
     .init_commit         (init_commit),
@@ -365,7 +371,7 @@
     .err_tag             (err_tag),
     .err_kind            (err_kind),
     .err_resend          (collector_resend),
-    .err_fatal           (err_fatal),
+    .err_fatal           (collector_fatal),
     .tile_commit         (tile_commit),
     .tile_abort          (tile_abort),
     .count_clear         (count_clear),
@@ -377,7 +383,8 @@
   assign rd_valid   = readout_valid & core_rst_n;
   assign err_valid  = collector_valid & core_rst_n;
   assign err_resend = collector_resend & core_rst_n;
-  assign err_retry  = retry_active;
+  assign err_retry  = retry_active & core_rst_n;
+  assign err_fatal  = collector_fatal & core_rst_n;
 
   // ---------------------------------------------------------------------------
   // Retry sequencer
