// ============================================================================
// tile_box.sv
// Tile boundary left open in the top-level checks
// ============================================================================

module mma_tile_box
  import mma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ctl_valid,
  input  logic                    ctl_clear,
  input  logic                    ctl_commit,
  input  logic                    ctl_abort,
  input  logic                    ctl_restore,
  input  logic                    ctl_drain,
  input  logic [TILE_ROWS-1:0]    row_mask,
  input  logic [TILE_COLS-1:0]    col_mask,
  input  logic [8*TILE_ROWS-1:0]  row_data,
  input  logic [2*TILE_ROWS-1:0]  row_res,
  input  logic [8*TILE_COLS-1:0]  col_data,
  input  logic [2*TILE_COLS-1:0]  col_res,

  output logic                    rd_valid,
  output logic [CODE_BITS-1:0]    rd_word,
  output logic                    err_residue,
  output logic                    err_ckpt,
  output logic                    err_ckpt_fatal,
  output logic                    err_busy,

  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in,
  input  logic                    ring_shift,
  input  logic                    ring_update,
  input  logic                    ring_capture,
  output logic                    ring_out,

  input  logic                    scan_en,
  input  logic [4:0]              scan_in,
  output logic [4:0]              scan_out
);

endmodule
