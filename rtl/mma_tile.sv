// ============================================================================
// mma_tile.sv
// Tile of 4 x TILE_COLS multiply-accumulate cells
// ============================================================================

module mma_tile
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]              scan_out
);

  // ---------------------------------------------------------------------------
  // Port registers (T0 control)
  // ---------------------------------------------------------------------------
  logic                 reset_q_n;
  logic                 valid_q;
  logic                 clear_q;
  logic                 commit_q;
  logic                 abort_q;
  logic                 restore_q;
  logic                 drain_q;
  logic [TILE_ROWS-1:0] row_mask_q;
  logic [TILE_COLS-1:0] col_mask_q;

  always_ff @(posedge clk) begin
    reset_q_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      valid_q    <= 1'b0;
      clear_q    <= 1'b0;
      commit_q   <= 1'b0;
      abort_q    <= 1'b0;
      restore_q  <= 1'b0;
      drain_q    <= 1'b0;
      row_mask_q <= '0;
      col_mask_q <= '0;
    end else begin
      valid_q    <= ctl_valid;
      clear_q    <= ctl_clear;
      commit_q   <= ctl_commit;
      abort_q    <= ctl_abort;
      restore_q  <= ctl_restore;
      drain_q    <= ctl_drain;
      row_mask_q <= row_mask;
      col_mask_q <= col_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers (T0 operands)
  // ---------------------------------------------------------------------------
  logic                   gate_override;
  logic                   tile_enable;
  logic                   clk_t0;
  logic [8*TILE_ROWS-1:0] row_data_q;
  logic [2*TILE_ROWS-1:0] row_res_q;
  logic [8*TILE_COLS-1:0] col_data_q;
  logic [2*TILE_COLS-1:0] col_res_q;

  assign tile_enable = ctl_valid & ~ctl_drain & (|row_mask) & (|col_mask);

  mma_clock_gate u_gate_t0 (
    .clk         (clk),
    .enable      (tile_enable | gate_override),
    .test_enable (scan_en),
    .gated_clk   (clk_t0)
  );

  always_ff @(posedge clk_t0) begin
    row_data_q <= row_data;
    row_res_q  <= row_res;
    col_data_q <= col_data;
    col_res_q  <= col_res;
  end

  // ---------------------------------------------------------------------------
  // Stage masks beside T1 to E5
  // ---------------------------------------------------------------------------
  localparam int STAGE_T1 = 0;
  localparam int STAGE_T2 = 1;
  localparam int STAGE_E0 = 2;
  localparam int STAGE_E1 = 3;
  localparam int STAGE_E2 = 4;
  localparam int STAGE_E3 = 5;
  localparam int STAGE_E4 = 6;
  localparam int STAGE_E5 = 7;
  localparam int STAGES   = 8;

  logic [TILE_ROWS-1:0]             rows_t0;
  logic [STAGES-1:0][TILE_ROWS-1:0] stage_rows;
  logic [STAGES-1:0][TILE_COLS-1:0] stage_cols;
  logic                             clear_t1;

  // The row mask carries the valid bit, so an abort only has to clear rows
  assign rows_t0 = row_mask_q & {TILE_ROWS{valid_q & ~drain_q}};

  always_ff @(posedge clk) begin
    if (!reset_q_n || abort_q) begin
      stage_rows <= '0;
    end else begin
      stage_rows <= {stage_rows[STAGES-2:0], rows_t0};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      stage_cols <= '0;
      clear_t1   <= 1'b0;
    end else begin
      stage_cols <= {stage_cols[STAGES-2:0], col_mask_q};
      clear_t1   <= clear_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell enables per stage
  // ---------------------------------------------------------------------------
  logic [TILE_CELLS-1:0] enable_t0;
  logic [TILE_CELLS-1:0] enable_t1;
  logic [TILE_CELLS-1:0] enable_t2;
  logic [TILE_CELLS-1:0] enable_e0;
  logic [TILE_CELLS-1:0] check_e0;
  logic [TILE_CELLS-1:0] enable_e1;
  logic [TILE_CELLS-1:0] enable_e2;
  logic [TILE_CELLS-1:0] enable_e3;
  logic [TILE_CELLS-1:0] enable_e4;
  logic [TILE_CELLS-1:0] commit_write;

  // Accumulate and residue check are held off in the abort cycle, so an aborted op
  // neither reaches E0 nor reports an error
  always_comb begin
    for (int i = 0; i < TILE_ROWS; i++) begin
      for (int j = 0; j < TILE_COLS; j++) begin
        enable_t0[i*TILE_COLS+j]    = rows_t0[i] & col_mask_q[j];
        enable_t1[i*TILE_COLS+j]    = stage_rows[STAGE_T1][i] & stage_cols[STAGE_T1][j];
        enable_t2[i*TILE_COLS+j]    = stage_rows[STAGE_T2][i] & stage_cols[STAGE_T2][j] & ~abort_q;
        enable_e0[i*TILE_COLS+j]    = stage_rows[STAGE_E0][i] & stage_cols[STAGE_E0][j];
        check_e0[i*TILE_COLS+j]     = stage_rows[STAGE_E0][i] & stage_cols[STAGE_E0][j] & ~abort_q;
        enable_e1[i*TILE_COLS+j]    = stage_rows[STAGE_E1][i] & stage_cols[STAGE_E1][j];
        enable_e2[i*TILE_COLS+j]    = stage_rows[STAGE_E2][i] & stage_cols[STAGE_E2][j];
        enable_e3[i*TILE_COLS+j]    = stage_rows[STAGE_E3][i] & stage_cols[STAGE_E3][j];
        enable_e4[i*TILE_COLS+j]    = stage_rows[STAGE_E4][i] & stage_cols[STAGE_E4][j];
        commit_write[i*TILE_COLS+j] = stage_rows[STAGE_E5][i] & stage_cols[STAGE_E5][j] & commit_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First commit since reset
  // ---------------------------------------------------------------------------
  logic initialised;

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      initialised <= 1'b0;
    end else if (commit_q) begin
      initialised <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------
  localparam logic [1:0] INJECT_RESIDUE = 2'd0;
  localparam logic [1:0] INJECT_CKPT    = 2'd1;
  localparam logic [1:0] INJECT_HISTORY = 2'd2;
  localparam logic [1:0] INJECT_OPERAND = 2'd3;

  logic                  inject_arm;
  logic                  inject_arm_q;
  logic                  inject_fire;
  logic                  inject_pending;
  logic                  clk_inject;
  // Bits 0 and 1 arrive through the synchronisers, and bits 14 and 15 are reserved
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]           ring_control;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]            inject_kind;
  logic [3:0]            inject_target;
  logic [5:0]            inject_bit;
  logic [TILE_CELLS-1:0] inject_cell;
  logic [TILE_CELLS-1:0] inject_operand;
  logic [TILE_CELLS-1:0] inject_residue;
  logic                  inject_history;
  logic                  inject_ckpt;
  logic [15:0]           operand_flip;
  logic [CODE_BITS-1:0]  code_flip;
  logic                  inject_taken;

  // The previous arm follows even in reset, so an arm already set at release does not fire
  always_ff @(posedge clk) begin
    inject_arm_q <= inject_arm;
  end

  assign inject_fire = inject_arm & ~inject_arm_q & initialised;

  // The other control bits are stable while the arm is set, so they are sampled at the rising edge
  mma_clock_gate u_gate_inject (
    .clk         (clk),
    .enable      (inject_fire),
    .test_enable (scan_en),
    .gated_clk   (clk_inject)
  );

  always_ff @(posedge clk_inject) begin
    inject_kind   <= ring_control[3:2];
    inject_target <= ring_control[7:4];
    inject_bit    <= ring_control[13:8];
  end

  assign inject_cell  = TILE_CELLS'(1) << inject_target;
  assign operand_flip = 16'd1 << inject_bit[3:0];
  assign code_flip    = CODE_BITS'(1) << inject_bit;

  always_comb begin
    inject_operand = '0;
    inject_residue = '0;
    inject_history = 1'b0;
    inject_ckpt    = 1'b0;
    if (inject_pending) begin
      case (inject_kind)
        INJECT_RESIDUE: inject_residue = inject_cell & enable_t2;
        INJECT_CKPT:    inject_ckpt    = 1'b1;
        INJECT_HISTORY: inject_history = |(inject_cell & enable_e0);
        default:        inject_operand = inject_cell & enable_t0;
      endcase
    end
  end

  assign inject_taken = |(inject_operand | inject_residue) | inject_history | inject_ckpt;

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      inject_pending <= 1'b0;
    end else if (inject_fire) begin
      inject_pending <= 1'b1;
    end else if (inject_taken) begin
      inject_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // History mark beside hist1 to hist5
  // ---------------------------------------------------------------------------
  // The history flip travels as a mark beside the op and is applied to the checkpoint at the
  // op's E6 write. The checkpoint then holds what a flip at hist1 would have left there, and
  // no cell needs a flip gate on its history.
  logic [4:0] history_mark;
  logic       history_commit;

  always_ff @(posedge clk) begin
    if (!reset_q_n || abort_q) begin
      history_mark <= '0;
    end else begin
      history_mark <= {history_mark[3:0], inject_history};
    end
  end

  assign history_commit = history_mark[4] & |(inject_cell & commit_write);

  // ---------------------------------------------------------------------------
  // Checkpoint flip
  // ---------------------------------------------------------------------------
  // The flip is written through the shared write-back word. An E6 write of the target at that
  // edge moves it to the next edge, and a second E6 write drops it, which leaves the checkpoint
  // as a flip of the first E6 codeword would. A history flip starts deferred, because it is due
  // at the E6 write of the marked op.
  logic flip_pending;
  logic flip_deferred;
  logic flip_collision;
  logic flip_request;
  logic flip_grant;

  assign flip_collision = |(inject_cell & commit_write);
  assign flip_request   = flip_pending & ~flip_collision;

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      flip_pending  <= 1'b0;
      flip_deferred <= 1'b0;
    end else if (inject_ckpt || history_commit) begin
      flip_pending  <= 1'b1;
      flip_deferred <= history_commit;
    end else if (flip_pending && flip_collision) begin
      flip_pending  <= ~flip_deferred;
      flip_deferred <= 1'b1;
    end else if (flip_grant) begin
      flip_pending  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell array
  // ---------------------------------------------------------------------------
  logic [TILE_CELLS-1:0]                 cell_error;
  logic [TILE_CELLS-1:0][CODE_BITS-1:0]  ckpt_words;
  logic [TILE_CELLS-1:0]                 restore_write;
  logic [ACC_BITS-1:0]                   restore_data;
  logic [1:0]                            restore_residue;
  logic [TILE_CELLS-1:0]                 writeback;
  logic [CODE_BITS-1:0]                  writeback_word;

  for (genvar i = 0; i < TILE_ROWS; i++) begin : g_row
    for (genvar j = 0; j < TILE_COLS; j++) begin : g_col
      localparam int W = i * TILE_COLS + j;

      mma_cell u_cell (
        .clk             (clk),
        .rst_n           (reset_q_n),
        .scan_en         (scan_en),
        .gate_override   (gate_override),
        .row_byte        (row_data_q[8*i +: 8]),
        .row_residue     (row_res_q[2*i +: 2]),
        .col_byte        (col_data_q[8*j +: 8]),
        .col_residue     (col_res_q[2*j +: 2]),
        .clear           (clear_t1),
        .enable_t0       (enable_t0[W]),
        .enable_t1       (enable_t1[W]),
        .enable_t2       (enable_t2[W]),
        .enable_e0       (enable_e0[W]),
        .check_e0        (check_e0[W]),
        .enable_e1       (enable_e1[W]),
        .enable_e2       (enable_e2[W]),
        .enable_e3       (enable_e3[W]),
        .enable_e4       (enable_e4[W]),
        .commit_write    (commit_write[W]),
        .restore_write   (restore_write[W]),
        .restore_data    (restore_data),
        .restore_residue (restore_residue),
        .writeback       (writeback[W]),
        .writeback_word  (writeback_word),
        .operand_flip    (operand_flip),
        .inject_operand  (inject_operand[W]),
        .inject_residue  (inject_residue[W]),
        .error           (cell_error[W]),
        .ckpt            (ckpt_words[W])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // E2 error register and residue error counter
  // ---------------------------------------------------------------------------
  logic [7:0] residue_count;

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      err_residue   <= 1'b0;
      residue_count <= '0;
    end else begin
      err_residue <= (|cell_error) & ~abort_q;
      if (err_residue && residue_count != 8'hFF) begin
        residue_count <= residue_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint restore, scrub and drain read
  // ---------------------------------------------------------------------------
  logic [7:0] correction_count;

  mma_tile_ckpt u_ckpt (
    .clk              (clk),
    .rst_n            (reset_q_n),
    .scan_en          (scan_en),
    .restore          (restore_q),
    .drain            (drain_q),
    .strobe           (valid_q & drain_q),
    .scrub_allowed    (initialised),
    .ckpt_words       (ckpt_words),
    .commit_write     (commit_write),
    .flip_request     (flip_request),
    .flip_target      (inject_target),
    .code_flip        (code_flip),
    .flip_grant       (flip_grant),
    .restore_write    (restore_write),
    .restore_data     (restore_data),
    .restore_residue  (restore_residue),
    .writeback        (writeback),
    .writeback_word   (writeback_word),
    .rd_valid         (rd_valid),
    .rd_word          (rd_word),
    .err_ckpt         (err_ckpt),
    .err_ckpt_fatal   (err_ckpt_fatal),
    .err_busy         (err_busy),
    .correction_count (correction_count)
  );

  // ---------------------------------------------------------------------------
  // Ring segment
  // ---------------------------------------------------------------------------
  mma_ring_tile u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .clk           (clk),
    .rst_n         (reset_q_n),
    .status        ({correction_count, residue_count}),
    .gate_override (gate_override),
    .inject_arm    (inject_arm),
    .control       (ring_control)
  );

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------
  // The chains are stitched after placement, so the ports are only placeholders here
  assign scan_out = 5'd0;

endmodule
