// ============================================================================
// mma_issue_stage.sv
// Issue register I1, parity check, residues and mask decode
// ============================================================================

module mma_issue_stage
  import mma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fresh_issue,
  input  logic [44:0]           fresh_word,
  input  logic [127:0]          fresh_row_data,
  input  logic [15:0]           fresh_row_par,
  input  logic [127:0]          fresh_col_data,
  input  logic [15:0]           fresh_col_par,
  input  logic [3:0]            fresh_index,

  input  logic                  replay_issue,
  input  logic [44:0]           replay_word,
  input  logic [127:0]          replay_row_data,
  input  logic [15:0]           replay_row_par,
  input  logic [127:0]          replay_col_data,
  input  logic [15:0]           replay_col_par,
  input  logic [3:0]            replay_index,
  input  logic                  replay_poisoned,

  input  logic                  init_issue,
  input  logic                  kill,

  input  logic                  inject_arm,
  input  logic [TAG_BITS-1:0]   inject_tag,
  input  logic                  inject_replay_only,

  output logic                  issue_valid,
  output logic                  issue_mac,
  output logic                  issue_drain,
  output logic                  issue_init,
  output logic                  issue_clear,
  output logic [3:0]            issue_index,
  output logic [TAG_BITS-1:0]   issue_tag,
  output logic [ARRAY_ROWS-1:0] row_mask,
  output logic [ARRAY_COLS-1:0] col_mask,
  output logic [ARRAY_ROWS-1:0] row_enable,
  output logic [ARRAY_COLS-1:0] col_enable,
  output logic [127:0]          row_data,
  output logic [31:0]           row_res,
  output logic [127:0]          col_data,
  output logic [31:0]           col_res,
  output logic                  poison,
  output logic                  parity_detect
);

  // ---------------------------------------------------------------------------
  // Source select
  // ---------------------------------------------------------------------------
  localparam logic [44:0] INIT_WORD = {8'd0, {ARRAY_COLS{1'b1}}, {ARRAY_ROWS{1'b1}}, 1'b1, OP_MAC};

  logic         load;
  logic [44:0]  source_word;
  logic [127:0] source_row_data;
  logic [15:0]  source_row_par;
  logic [127:0] source_col_data;
  logic [15:0]  source_col_par;
  logic [3:0]   source_index;

  assign load = fresh_issue | replay_issue | init_issue;

  always_comb begin
    source_word     = fresh_word;
    source_row_data = fresh_row_data;
    source_row_par  = fresh_row_par;
    source_col_data = fresh_col_data;
    source_col_par  = fresh_col_par;
    source_index    = fresh_index;
    if (replay_issue) begin
      source_word     = replay_word;
      source_row_data = replay_row_data;
      source_row_par  = replay_row_par;
      source_col_data = replay_col_data;
      source_col_par  = replay_col_par;
      source_index    = replay_index;
    end else if (init_issue) begin
      source_word     = INIT_WORD;
      source_row_data = '0;
      source_row_par  = '1;
      source_col_data = '0;
      source_col_par  = '1;
      source_index    = 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // I1 register
  // ---------------------------------------------------------------------------
  logic         valid_q;
  logic         init_q;
  logic         replayed_q;
  logic         poisoned_q;
  logic [44:0]  word_q;
  logic [127:0] row_data_q;
  logic [15:0]  row_par_q;
  logic [127:0] col_data_q;
  logic [15:0]  col_par_q;
  logic [3:0]   index_q;
  logic         data_clk;

  mma_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    init_q     <= init_issue;
    replayed_q <= replay_issue;
    poisoned_q <= replay_issue & replay_poisoned;
    word_q     <= source_word;
    row_data_q <= source_row_data;
    row_par_q  <= source_row_par;
    col_data_q <= source_col_data;
    col_par_q  <= source_col_par;
    index_q    <= source_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic                  checked;
  logic [ARRAY_ROWS-1:0] op_row_mask;
  logic [ARRAY_COLS-1:0] op_col_mask;

  assign issue_valid = valid_q & ~kill;
  assign issue_mac   = (word_q[3:0] == OP_MAC);
  assign issue_drain = (word_q[3:0] == OP_DRAIN);
  assign issue_init  = init_q;
  assign issue_clear = word_q[4];
  assign issue_index = index_q;
  assign issue_tag   = word_q[44:37];
  assign op_row_mask = word_q[20:5];
  assign op_col_mask = word_q[36:21];
  assign checked     = issue_valid & issue_mac & ~init_q;

  // ---------------------------------------------------------------------------
  // Parity check, odd parity per byte
  // ---------------------------------------------------------------------------
  logic [ARRAY_ROWS-1:0] row_bad;
  logic [ARRAY_COLS-1:0] col_bad;
  logic                  parity_error;

  for (genvar k = 0; k < ARRAY_ROWS; k++) begin : g_row_check
    assign row_bad[k] = ~(^{row_data_q[8*k +: 8], row_par_q[k]});
  end

  for (genvar k = 0; k < ARRAY_COLS; k++) begin : g_col_check
    assign col_bad[k] = ~(^{col_data_q[8*k +: 8], col_par_q[k]});
  end

  assign parity_error = checked & ((|(row_bad & op_row_mask)) | (|(col_bad & op_col_mask)));

  // ---------------------------------------------------------------------------
  // Ring parity injection, one shot per rising arm
  // ---------------------------------------------------------------------------
  logic arm_previous;
  logic inject_pending;
  logic inject_hit;

  assign inject_hit = checked & inject_pending & (issue_tag == inject_tag) &
                      (replayed_q | ~inject_replay_only);

  // The previous value resets to 1, so an arm already set at reset never fires
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_previous   <= 1'b1;
      inject_pending <= 1'b0;
    end else begin
      arm_previous <= inject_arm;
      if (inject_arm && !arm_previous) begin
        inject_pending <= 1'b1;
      end else if (inject_hit) begin
        inject_pending <= 1'b0;
      end
    end
  end

  // A replayed entry that was poisoned before stays poisoned, so the core
  // still gets its resend; only a new detection is counted
  assign parity_detect = parity_error | inject_hit;
  assign poison        = parity_detect | (checked & poisoned_q);

  // ---------------------------------------------------------------------------
  // Masks and operand residues for I2
  // ---------------------------------------------------------------------------
  assign row_enable = (issue_valid & issue_mac) ? op_row_mask : '0;
  assign col_enable = (issue_valid & issue_mac) ? op_col_mask : '0;
  assign row_mask   = poison ? '0 : row_enable;
  assign col_mask   = poison ? '0 : col_enable;
  assign row_data   = row_data_q;
  assign col_data   = col_data_q;

  for (genvar k = 0; k < ARRAY_ROWS; k++) begin : g_row_res
    assign row_res[2*k +: 2] = res_byte(row_data_q[8*k +: 8]);
  end

  for (genvar k = 0; k < ARRAY_COLS; k++) begin : g_col_res
    assign col_res[2*k +: 2] = res_byte(col_data_q[8*k +: 8]);
  end

endmodule
