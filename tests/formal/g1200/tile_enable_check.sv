// ============================================================================
// tile_enable_check.sv
// Grade tile replaced by a check of its gate enable pin
// ============================================================================

module mma_tile
  import mma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ctl_valid,
  input  logic                    ctl_enable,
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

  // Outputs free
  (* anyseq *) logic                 free_rd_valid;
  (* anyseq *) logic [CODE_BITS-1:0] free_rd_word;
  (* anyseq *) logic [3:0]           free_errors;
  (* anyseq *) logic                 free_ring_out;

  assign rd_valid       = free_rd_valid;
  assign rd_word        = free_rd_word;
  assign err_residue    = free_errors[0];
  assign err_ckpt       = free_errors[1];
  assign err_ckpt_fatal = free_errors[2];
  assign err_busy       = free_errors[3];
  assign ring_out       = free_ring_out;
  assign scan_out       = '0;

  // Enable pin against the release 1.1 decode of the other pins
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (clocked) begin
      assert (ctl_enable == (ctl_valid & ~ctl_drain & (|row_mask) & (|col_mask)));
    end
  end

endmodule
