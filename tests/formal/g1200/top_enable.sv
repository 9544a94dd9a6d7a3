// ============================================================================
// top_enable.sv
// Grade top with checked tile pins
// ============================================================================

module top_enable_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic [63:0]  op_data,
  input  logic [127:0] opnd_row_data,
  input  logic [15:0]  opnd_row_par,
  input  logic [127:0] opnd_col_data,
  input  logic [15:0]  opnd_col_par,
  input  logic         rd_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  input  logic         scan_en,
  input  logic [24:0]  scan_in
);

  mma_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_ready      (),
    .opnd_row_data (opnd_row_data),
    .opnd_row_par  (opnd_row_par),
    .opnd_col_data (opnd_col_data),
    .opnd_col_par  (opnd_col_par),
    .rd_valid      (),
    .rd_data       (),
    .rd_ecc        (),
    .rd_last       (),
    .rd_ready      (rd_ready),
    .err_valid     (),
    .err_tag       (),
    .err_kind      (),
    .err_retry     (),
    .err_resend    (),
    .err_fatal     (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_out      (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );

endmodule
