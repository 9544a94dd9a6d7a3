// ============================================================================
// tile_port_enable.sv
// Grade tile with its gate enable decoded from its ports
// ============================================================================

module mma_tile_port_enable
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

  logic port_enable;

  assign port_enable = ctl_valid & ~ctl_drain & (|row_mask) & (|col_mask);

  mma_tile u_tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_valid      (ctl_valid),
    .ctl_enable     (port_enable),
    .ctl_clear      (ctl_clear),
    .ctl_commit     (ctl_commit),
    .ctl_abort      (ctl_abort),
    .ctl_restore    (ctl_restore),
    .ctl_drain      (ctl_drain),
    .row_mask       (row_mask),
    .col_mask       (col_mask),
    .row_data       (row_data),
    .row_res        (row_res),
    .col_data       (col_data),
    .col_res        (col_res),
    .rd_valid       (rd_valid),
    .rd_word        (rd_word),
    .err_residue    (err_residue),
    .err_ckpt       (err_ckpt),
    .err_ckpt_fatal (err_ckpt_fatal),
    .err_busy       (err_busy),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_capture   (ring_capture),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
