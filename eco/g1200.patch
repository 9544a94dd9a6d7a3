--- a/rtl/mma_distribution.sv
+++ b/rtl/mma_distribution.sv
@@ -22,9 +22,11 @@
   input  logic [8*ARRAY_COLS-1:0]         col_data,
   input  logic [2*ARRAY_COLS-1:0]         col_res,
   input  logic [GRID_ROWS-1:0]            strobe,
+  input  logic                            drain_next,
 
   output logic [GRID_ROWS-1:0]            tile_valid,
   output logic [GRID_ROWS-1:0]            tile_clear,
+  output logic [TILES-1:0]                tile_enable,
   output logic [ARRAY_ROWS-1:0]           tile_row_mask,
   output logic [ARRAY_COLS-1:0]           tile_col_mask,
   output logic [8*ARRAY_ROWS-1:0]         tile_row_data,
@@ -63,6 +65,40 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Tile enables, decoded one cycle ahead of the tile
+  // ---------------------------------------------------------------------------
+  // Each tile's input gate takes its enable straight from its pin, so the
+  // strip decodes it from the values that the tile's valid, drain and mask
+  // ports will carry in the next cycle. A read strobe never enables a tile,
+  // because the drain window is open whenever one is issued. The parity
+  // check makes mac_valid the latest input, so it enters last.
+  logic [GRID_ROWS-1:0] rows_issued;
+  logic [GRID_COLS-1:0] cols_issued;
+  logic [TILES-1:0]     enable_next;
+
+  for (genvar row = 0; row < GRID_ROWS; row++) begin : g_rows_issued
+    assign rows_issued[row] = |row_mask[TILE_ROWS*row +: TILE_ROWS];
+  end
+
+  for (genvar col = 0; col < GRID_COLS; col++) begin : g_cols_issued
+    assign cols_issued[col] = |col_mask[TILE_COLS*col +: TILE_COLS];
+  end
+
+  for (genvar row = 0; row < GRID_ROWS; row++) begin : g_enable_row
+    for (genvar col = 0; col < GRID_COLS; col++) begin : g_enable_col
+      assign enable_next[GRID_COLS*row+col] = ~drain_next & rows_issued[row] & cols_issued[col];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tile_enable <= '0;
+    end else begin
+      tile_enable <= {TILES{mac_valid}} & enable_next;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Operand bytes, held while their row or column is masked
   // ---------------------------------------------------------------------------
   for (genvar k = 0; k < ARRAY_ROWS; k++) begin : g_row_byte
--- a/rtl/mma_drain_control.sv
+++ b/rtl/mma_drain_control.sv
@@ -15,6 +15,7 @@
   input  logic                 credit_ok,
 
   output logic [GRID_ROWS-1:0] tile_drain,
+  output logic                 drain_next,
   output logic [GRID_ROWS-1:0] strobe,
   output logic                 strobe_any,
   output logic                 active,
@@ -70,6 +71,8 @@
     endcase
   end
 
+  assign drain_next = (state_next != DRAIN_IDLE);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state      <= DRAIN_IDLE;
--- a/rtl/mma_tile.sv
+++ b/rtl/mma_tile.sv
@@ -9,6 +9,7 @@
   input  logic                    clk,
   input  logic                    rst_n,
   input  logic                    ctl_valid,
+  input  logic                    ctl_enable,
   input  logic                    ctl_clear,
   input  logic                    ctl_commit,
   input  logic                    ctl_abort,
@@ -86,19 +87,19 @@
   // Port registers (T0 operands)
   // ---------------------------------------------------------------------------
   logic                   gate_override;
-  logic                   tile_enable;
   logic                   clk_t0;
   logic [8*TILE_ROWS-1:0] row_data_q;
   logic [2*TILE_ROWS-1:0] row_res_q;
   logic [8*TILE_COLS-1:0] col_data_q;
   logic [2*TILE_COLS-1:0] col_res_q;
 
-  assign tile_enable = ctl_valid & ~ctl_drain & (|row_mask) & (|col_mask);
-
+  // The strip decodes the tile enable one cycle ahead, and the pin drives the
+  // gate with no logic so that the long channel wire is the whole path. The
+  // gate override opens the gate through its test input instead.
   mma_clock_gate u_gate_t0 (
     .clk         (clk),
-    .enable      (tile_enable | gate_override),
-    .test_enable (scan_en),
+    .enable      (ctl_enable),
+    .test_enable (scan_en | gate_override),
     .gated_clk   (clk_t0)
   );
 
--- a/rtl/mma_top.sv
+++ b/rtl/mma_top.sv
@@ -159,6 +159,8 @@
   logic [GRID_ROWS-1:0]         tile_abort;
   logic [GRID_ROWS-1:0]         tile_restore;
   logic [GRID_ROWS-1:0]         tile_drain;
+  logic                         drain_next;
+  logic [TILES-1:0]             tile_enable;
   logic [ARRAY_ROWS-1:0]        tile_row_mask;
   logic [ARRAY_COLS-1:0]        tile_col_mask;
   logic [8*ARRAY_ROWS-1:0]      tile_row_data;
@@ -317,8 +319,10 @@
     .col_data      (issue_col_data),
     .col_res       (issue_col_res),
     .strobe        (drain_strobe),
+    .drain_next    (drain_next),
     .tile_valid    (tile_valid),
     .tile_clear    (tile_clear),
+    .tile_enable   (tile_enable),
     .tile_row_mask (tile_row_mask),
     .tile_col_mask (tile_col_mask),
     .tile_row_data (tile_row_data),
@@ -410,6 +414,7 @@
     .abort         (abort),
     .credit_ok     (credit_ok),
     .tile_drain    (tile_drain),
+    .drain_next    (drain_next),
     .strobe        (drain_strobe),
     .strobe_any    (drain_strobe_any),
     .active        (drain_active),
@@ -485,6 +490,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[0]),
     .ctl_valid      (tile_valid[0]),
+    .ctl_enable     (tile_enable[0]),
     .ctl_clear      (tile_clear[0]),
     .ctl_commit     (tile_commit[0]),
     .ctl_abort      (tile_abort[0]),
@@ -518,6 +524,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[0]),
     .ctl_valid      (tile_valid[0]),
+    .ctl_enable     (tile_enable[1]),
     .ctl_clear      (tile_clear[0]),
     .ctl_commit     (tile_commit[0]),
     .ctl_abort      (tile_abort[0]),
@@ -551,6 +558,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[0]),
     .ctl_valid      (tile_valid[0]),
+    .ctl_enable     (tile_enable[2]),
     .ctl_clear      (tile_clear[0]),
     .ctl_commit     (tile_commit[0]),
     .ctl_abort      (tile_abort[0]),
@@ -584,6 +592,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[0]),
     .ctl_valid      (tile_valid[0]),
+    .ctl_enable     (tile_enable[3]),
     .ctl_clear      (tile_clear[0]),
     .ctl_commit     (tile_commit[0]),
     .ctl_abort      (tile_abort[0]),
@@ -617,6 +626,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[1]),
     .ctl_valid      (tile_valid[1]),
+    .ctl_enable     (tile_enable[4]),
     .ctl_clear      (tile_clear[1]),
     .ctl_commit     (tile_commit[1]),
     .ctl_abort      (tile_abort[1]),
@@ -650,6 +660,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[1]),
     .ctl_valid      (tile_valid[1]),
+    .ctl_enable     (tile_enable[5]),
     .ctl_clear      (tile_clear[1]),
     .ctl_commit     (tile_commit[1]),
     .ctl_abort      (tile_abort[1]),
@@ -683,6 +694,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[1]),
     .ctl_valid      (tile_valid[1]),
+    .ctl_enable     (tile_enable[6]),
     .ctl_clear      (tile_clear[1]),
     .ctl_commit     (tile_commit[1]),
     .ctl_abort      (tile_abort[1]),
@@ -716,6 +728,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[1]),
     .ctl_valid      (tile_valid[1]),
+    .ctl_enable     (tile_enable[7]),
     .ctl_clear      (tile_clear[1]),
     .ctl_commit     (tile_commit[1]),
     .ctl_abort      (tile_abort[1]),
@@ -749,6 +762,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[2]),
     .ctl_valid      (tile_valid[2]),
+    .ctl_enable     (tile_enable[8]),
     .ctl_clear      (tile_clear[2]),
     .ctl_commit     (tile_commit[2]),
     .ctl_abort      (tile_abort[2]),
@@ -782,6 +796,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[2]),
     .ctl_valid      (tile_valid[2]),
+    .ctl_enable     (tile_enable[9]),
     .ctl_clear      (tile_clear[2]),
     .ctl_commit     (tile_commit[2]),
     .ctl_abort      (tile_abort[2]),
@@ -815,6 +830,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[2]),
     .ctl_valid      (tile_valid[2]),
+    .ctl_enable     (tile_enable[10]),
     .ctl_clear      (tile_clear[2]),
     .ctl_commit     (tile_commit[2]),
     .ctl_abort      (tile_abort[2]),
@@ -848,6 +864,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[2]),
     .ctl_valid      (tile_valid[2]),
+    .ctl_enable     (tile_enable[11]),
     .ctl_clear      (tile_clear[2]),
     .ctl_commit     (tile_commit[2]),
     .ctl_abort      (tile_abort[2]),
@@ -881,6 +898,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[3]),
     .ctl_valid      (tile_valid[3]),
+    .ctl_enable     (tile_enable[12]),
     .ctl_clear      (tile_clear[3]),
     .ctl_commit     (tile_commit[3]),
     .ctl_abort      (tile_abort[3]),
@@ -914,6 +932,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[3]),
     .ctl_valid      (tile_valid[3]),
+    .ctl_enable     (tile_enable[13]),
     .ctl_clear      (tile_clear[3]),
     .ctl_commit     (tile_commit[3]),
     .ctl_abort      (tile_abort[3]),
@@ -947,6 +966,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[3]),
     .ctl_valid      (tile_valid[3]),
+    .ctl_enable     (tile_enable[14]),
     .ctl_clear      (tile_clear[3]),
     .ctl_commit     (tile_commit[3]),
     .ctl_abort      (tile_abort[3]),
@@ -980,6 +1000,7 @@
     .clk            (clk),
     .rst_n          (tile_rst_n[3]),
     .ctl_valid      (tile_valid[3]),
+    .ctl_enable     (tile_enable[15]),
     .ctl_clear      (tile_clear[3]),
     .ctl_commit     (tile_commit[3]),
     .ctl_abort      (tile_abort[3]),
