// ============================================================================
// mma_reset_distribution.sv
// Reset synchronisers and reset stages towards the tiles
// ============================================================================

module mma_reset_distribution
  import mma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  output logic                 core_rst_n,
  output logic                 strip_rst_n,
  output logic [GRID_ROWS-1:0] tile_rst_n,
  output logic                 ring_sync_rst_n,
  output logic                 ring_enable,
  output logic [GRID_ROWS-1:0] tile_ring_rst_n
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic core_stage_n;

  mma_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // The synchroniser output drives only the port masks and these stages,
  // so the masks stay fast; the strip takes its reset one edge later
  always_ff @(posedge clk) begin
    strip_rst_n  <= core_rst_n;
    core_stage_n <= core_rst_n;
    tile_rst_n   <= {GRID_ROWS{core_stage_n}};
  end

  // ---------------------------------------------------------------------------
  // Ring reset
  // ---------------------------------------------------------------------------
  logic       ring_stage_n;
  logic [2:0] release_count;

  mma_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_stage_n    <= ring_sync_rst_n;
    tile_ring_rst_n <= {GRID_ROWS{ring_stage_n}};
  end

  // The segment and the broadcast stay off for 4 ring cycles after release,
  // so every tile segment is out of reset before the first action arrives
  always_ff @(posedge ring_clk) begin
    if (!ring_sync_rst_n) begin
      release_count <= 3'd0;
      ring_enable   <= 1'b0;
    end else begin
      if (release_count != 3'd4) begin
        release_count <= release_count + 3'd1;
      end
      ring_enable <= (release_count == 3'd4);
    end
  end

endmodule
