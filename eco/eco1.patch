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
