// ============================================================================
// strip_enable.sv
// Tile enable registers against the strip's own registers
// ============================================================================

module strip_enable_check
  import mma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    override,

  input  logic                    mac_valid,
  input  logic                    clear,
  input  logic [ARRAY_ROWS-1:0]   row_mask,
  input  logic [ARRAY_COLS-1:0]   col_mask,
  input  logic [ARRAY_ROWS-1:0]   row_enable,
  input  logic [ARRAY_COLS-1:0]   col_enable,
  input  logic [8*ARRAY_ROWS-1:0] row_data,
  input  logic [2*ARRAY_ROWS-1:0] row_res,
  input  logic [8*ARRAY_COLS-1:0] col_data,
  input  logic [2*ARRAY_COLS-1:0] col_res,

  input  logic                    drain_commit,
  input  logic                    retry_active,
  input  logic                    abort,
  input  logic                    credit_ok
);

  // ---------------------------------------------------------------------------
  // Strip as in the top
  // ---------------------------------------------------------------------------
  logic [GRID_ROWS-1:0]  tile_drain;
  logic                  drain_next;
  logic [GRID_ROWS-1:0]  strobe;
  logic [GRID_ROWS-1:0]  tile_valid;
  logic [TILES-1:0]      tile_enable;
  logic [ARRAY_ROWS-1:0] tile_row_mask;
  logic [ARRAY_COLS-1:0] tile_col_mask;

  mma_drain_control u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .drain_commit  (drain_commit),
    .retry_active  (retry_active),
    .abort         (abort),
    .credit_ok     (credit_ok),
    .tile_drain    (tile_drain),
    .drain_next    (drain_next),
    .strobe        (strobe),
    .strobe_any    (),
    .active        (),
    .capture_valid (),
    .capture_row   (),
    .capture_last  ()
  );

  mma_distribution u_distribution (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .override      (override),
    .mac_valid     (mac_valid),
    .clear         (clear),
    .row_mask      (row_mask),
    .col_mask      (col_mask),
    .row_enable    (row_enable),
    .col_enable    (col_enable),
    .row_data      (row_data),
    .row_res       (row_res),
    .col_data      (col_data),
    .col_res       (col_res),
    .strobe        (strobe),
    .drain_next    (drain_next),
    .tile_valid    (tile_valid),
    .tile_clear    (),
    .tile_enable   (tile_enable),
    .tile_row_mask (tile_row_mask),
    .tile_col_mask (tile_col_mask),
    .tile_row_data (),
    .tile_row_res  (),
    .tile_col_data (),
    .tile_col_res  ()
  );

  // ---------------------------------------------------------------------------
  // Enable decoded as release 1.1 does in each tile
  // ---------------------------------------------------------------------------
  logic [TILES-1:0] port_enable;

  for (genvar row = 0; row < GRID_ROWS; row++) begin : g_row
    for (genvar col = 0; col < GRID_COLS; col++) begin : g_col
      assign port_enable[GRID_COLS*row+col] = tile_valid[row] & ~tile_drain[row]
                                            & (|tile_row_mask[TILE_ROWS*row +: TILE_ROWS])
                                            & (|tile_col_mask[TILE_COLS*col +: TILE_COLS]);
    end
  end

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (clocked) begin
      assert (tile_enable == port_enable);
    end
  end

endmodule
