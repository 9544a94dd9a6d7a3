// ============================================================================
// mma_input_stage.sv
// Input register I0, ready flag and discard mode
// ============================================================================

module mma_input_stage
  import mma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  op_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           op_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0]          opnd_row_data,
  input  logic [15:0]           opnd_row_par,
  input  logic [127:0]          opnd_col_data,
  input  logic [15:0]           opnd_col_par,
  output logic                  op_ready,

  input  logic                  ready_next,
  input  logic                  poison,
  input  logic [TAG_BITS-1:0]   poison_tag,

  output logic                  valid,
  output logic                  write,
  output logic [44:0]           op_word,
  output logic [127:0]          row_data,
  output logic [15:0]           row_par,
  output logic [127:0]          col_data,
  output logic [15:0]           col_par
);

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  logic ready_q;
  logic accept;

  assign accept   = op_valid & ready_q;
  assign op_ready = ready_q;

  // ---------------------------------------------------------------------------
  // I0 data
  // ---------------------------------------------------------------------------
  logic data_clk;

  mma_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    op_word  <= op_data[44:0];
    row_data <= opnd_row_data;
    row_par  <= opnd_row_par;
    col_data <= opnd_col_data;
    col_par  <= opnd_col_par;
  end

  // ---------------------------------------------------------------------------
  // Discard mode after a parity error
  // ---------------------------------------------------------------------------
  logic                discard;
  logic [TAG_BITS-1:0] discard_tag;
  logic                tag_match;

  assign tag_match = (op_word[44:37] == discard_tag);

  // A parity error at I1 cancels the younger op in I0
  assign write = valid & ~poison & (~discard | tag_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (poison) begin
      discard <= 1'b1;
    end else if (valid && tag_match) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (poison) begin
      discard_tag <= poison_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid   <= 1'b0;
    end else begin
      ready_q <= ready_next;
      valid   <= accept;
    end
  end

endmodule
