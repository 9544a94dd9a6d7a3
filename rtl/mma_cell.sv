// ============================================================================
// mma_cell.sv
// Multiply-accumulate cell with residue check and checkpoint
// ============================================================================

module mma_cell
  import mma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  gate_override,

  input  logic [7:0]            row_byte,
  input  logic [1:0]            row_residue,
  input  logic [7:0]            col_byte,
  input  logic [1:0]            col_residue,
  input  logic                  clear,

  input  logic                  enable_t0,
  input  logic                  enable_t1,
  input  logic                  enable_t2,
  input  logic                  enable_e0,
  input  logic                  check_e0,
  input  logic                  enable_e1,
  input  logic                  enable_e2,
  input  logic                  enable_e3,
  input  logic                  enable_e4,
  input  logic                  commit_write,

  input  logic                  restore_write,
  input  logic [ACC_BITS-1:0]   restore_data,
  input  logic [1:0]            restore_residue,
  input  logic                  writeback,
  input  logic [CODE_BITS-1:0]  writeback_word,

  input  logic [15:0]           operand_flip,
  input  logic                  inject_operand,
  input  logic                  inject_residue,

  output logic                  error,
  output logic [CODE_BITS-1:0]  ckpt
);

  // ---------------------------------------------------------------------------
  // T1 operand register
  // ---------------------------------------------------------------------------
  logic        clk_t1;
  logic [7:0]  operand_a;
  logic [7:0]  operand_b;
  logic [1:0]  residue_a;
  logic [1:0]  residue_b;
  logic [15:0] operand_mask;

  mma_clock_gate u_gate_t1 (
    .clk         (clk),
    .enable      (enable_t0 | gate_override),
    .test_enable (scan_en),
    .gated_clk   (clk_t1)
  );

  assign operand_mask = operand_flip & {16{inject_operand}};

  always_ff @(posedge clk_t1) begin
    operand_a <= row_byte ^ operand_mask[7:0];
    operand_b <= col_byte ^ operand_mask[15:8];
    residue_a <= row_residue;
    residue_b <= col_residue;
  end

  // ---------------------------------------------------------------------------
  // T2 product register and operand recheck
  // ---------------------------------------------------------------------------
  logic        clk_t2;
  logic [15:0] product;
  logic [1:0]  residue_product;
  logic        recheck_t2;
  logic        clear_t2;

  mma_clock_gate u_gate_t2 (
    .clk         (clk),
    .enable      (enable_t1 | gate_override),
    .test_enable (scan_en),
    .gated_clk   (clk_t2)
  );

  always_ff @(posedge clk_t2) begin
    product         <= $signed(operand_a) * $signed(operand_b);
    residue_product <= res_mul(residue_a, residue_b);
    recheck_t2      <= (res_byte(operand_a) != residue_a) | (res_byte(operand_b) != residue_b);
    clear_t2        <= clear;
  end

  // ---------------------------------------------------------------------------
  // E0 accumulate
  // ---------------------------------------------------------------------------
  logic                clk_e0;
  logic [ACC_BITS-1:0] acc;
  logic [1:0]          residue_acc;
  logic                recheck_e0;
  logic [ACC_BITS-1:0] acc_start;
  logic [1:0]          residue_start;
  logic [ACC_BITS:0]   sum;
  logic                carry;
  logic                sign;
  logic [1:0]          residue_partial;
  logic [1:0]          residue_wrap;
  logic [1:0]          residue_next;

  mma_clock_gate u_gate_e0 (
    .clk         (clk),
    .enable      (enable_t2 | restore_write),
    .test_enable (scan_en),
    .gated_clk   (clk_e0)
  );

  assign acc_start     = clear_t2 ? '0 : acc;
  assign residue_start = clear_t2 ? 2'd0 : residue_acc;
  assign sum           = {1'b0, acc_start} + {1'b0, {(ACC_BITS - 16){product[15]}}, product};
  assign carry         = sum[ACC_BITS];
  assign sign          = product[15];

  // Everything but the carry is known early, so only a short tail follows the adder
  assign residue_partial = res_add(residue_start, residue_product);
  assign residue_wrap    = {carry & ~sign, sign & ~carry};
  assign residue_next    = res_add(residue_partial, residue_wrap) ^ {1'b0, inject_residue};

  always_ff @(posedge clk_e0) begin
    if (restore_write) begin
      acc         <= restore_data;
      residue_acc <= restore_residue;
      recheck_e0  <= 1'b0;
    end else begin
      acc         <= sum[ACC_BITS-1:0];
      residue_acc <= residue_next;
      recheck_e0  <= recheck_t2;
    end
  end

  // ---------------------------------------------------------------------------
  // E1 residue check
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= check_e0 & ((res_word32_tree(acc) != residue_acc) | recheck_e0);
    end
  end

  // ---------------------------------------------------------------------------
  // History hist1 to hist5
  // ---------------------------------------------------------------------------
  logic                 clk_hist1;
  logic                 clk_hist2;
  logic                 clk_hist3;
  logic                 clk_hist4;
  logic                 clk_hist5;
  logic [CODE_BITS-1:0] hist1;
  logic [CODE_BITS-1:0] hist2;
  logic [CODE_BITS-1:0] hist3;
  logic [CODE_BITS-1:0] hist4;
  logic [CODE_BITS-1:0] hist5;

  mma_clock_gate u_gate_hist1 (
    .clk         (clk),
    .enable      (enable_e0),
    .test_enable (scan_en),
    .gated_clk   (clk_hist1)
  );

  mma_clock_gate u_gate_hist2 (
    .clk         (clk),
    .enable      (enable_e1),
    .test_enable (scan_en),
    .gated_clk   (clk_hist2)
  );

  mma_clock_gate u_gate_hist3 (
    .clk         (clk),
    .enable      (enable_e2),
    .test_enable (scan_en),
    .gated_clk   (clk_hist3)
  );

  mma_clock_gate u_gate_hist4 (
    .clk         (clk),
    .enable      (enable_e3),
    .test_enable (scan_en),
    .gated_clk   (clk_hist4)
  );

  mma_clock_gate u_gate_hist5 (
    .clk         (clk),
    .enable      (enable_e4),
    .test_enable (scan_en),
    .gated_clk   (clk_hist5)
  );

  always_ff @(posedge clk_hist1) begin
    hist1 <= encode39(acc);
  end

  always_ff @(posedge clk_hist2) begin
    hist2 <= hist1;
  end

  always_ff @(posedge clk_hist3) begin
    hist3 <= hist2;
  end

  always_ff @(posedge clk_hist4) begin
    hist4 <= hist3;
  end

  always_ff @(posedge clk_hist5) begin
    hist5 <= hist4;
  end

  // ---------------------------------------------------------------------------
  // E6 checkpoint
  // ---------------------------------------------------------------------------
  logic clk_ckpt;

  mma_clock_gate u_gate_ckpt (
    .clk         (clk),
    .enable      (commit_write | writeback),
    .test_enable (scan_en),
    .gated_clk   (clk_ckpt)
  );

  // Write-backs and injected flips arrive on the shared write-back word
  always_ff @(posedge clk_ckpt) begin
    if (commit_write) begin
      ckpt <= hist5;
    end else begin
      ckpt <= writeback_word;
    end
  end

endmodule
