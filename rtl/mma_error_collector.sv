// ============================================================================
// mma_error_collector.sv
// Shadow pipeline, error capture and the E4 decision
// ============================================================================

module mma_error_collector
  import mma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  issue_valid,
  input  logic                  issue_mac,
  input  logic                  issue_drain,
  input  logic                  issue_init,
  input  logic                  issue_poisoned,
  input  logic [3:0]            issue_index,

  input  logic [TILES-1:0]      tile_err_residue,
  input  logic [TILES-1:0]      tile_err_ckpt,
  input  logic [TILES-1:0]      tile_err_ckpt_fatal,
  input  logic [TILES-1:0]      tile_err_busy,

  input  logic                  drain_uncorrectable,
  input  logic [2:0]            drain_corrections,
  input  logic                  parity_detect,
  input  logic                  retry_active,
  input  logic                  live_any,
  input  logic [TAG_BITS-1:0]   head_tag,

  output logic                  abort,
  output logic                  free,
  output logic                  init_commit,
  output logic                  init_repeat,
  output logic                  drain_commit,
  output logic                  fatal_next,
  output logic                  busy_any,

  output logic                  err_valid,
  output logic [TAG_BITS-1:0]   err_tag,
  output logic [1:0]            err_kind,
  output logic                  err_resend,
  output logic                  err_fatal,
  output logic [GRID_ROWS-1:0]  tile_commit,
  output logic [GRID_ROWS-1:0]  tile_abort,
  output logic [31:0]           status
);

  // ---------------------------------------------------------------------------
  // Shadow pipeline, I2 to E3, beside T0 to E2 in the tiles
  // ---------------------------------------------------------------------------
  localparam int STAGES = 8;

  logic [STAGES-1:0] stage_valid;
  logic [7:0]        stage_info [STAGES];
  logic [7:0]        issue_info;

  assign issue_info = {issue_mac, issue_drain, issue_init, issue_poisoned, issue_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic stage_clk;
    logic stage_load;
    logic [7:0] stage_source;

    if (stage == 0) begin : g_first
      assign stage_load   = issue_valid;
      assign stage_source = issue_info;
    end else begin : g_next
      assign stage_load   = stage_valid[stage-1];
      assign stage_source = stage_info[stage-1];
    end

    mma_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [7:0] info;

    always_ff @(posedge stage_clk) begin
      info <= stage_source;
    end

    assign stage_info[stage] = info;
  end

  logic       e3_valid;
  logic       e3_mac;
  logic       e3_drain;
  logic       e3_init;
  logic       e3_poisoned;
  logic [3:0] e3_index;

  assign e3_valid = stage_valid[STAGES-1];
  assign {e3_mac, e3_drain, e3_init, e3_poisoned, e3_index} = stage_info[STAGES-1];

  // ---------------------------------------------------------------------------
  // E3 capture of the tile error ports
  // ---------------------------------------------------------------------------
  logic [TILES-1:0] residue_q;
  logic [TILES-1:0] ckpt_q;
  logic [TILES-1:0] ckpt_fatal_q;
  logic [TILES-1:0] busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_q    <= '0;
      ckpt_q       <= '0;
      ckpt_fatal_q <= '0;
      busy_q       <= '0;
    end else begin
      residue_q    <= tile_err_residue;
      ckpt_q       <= tile_err_ckpt;
      ckpt_fatal_q <= tile_err_ckpt_fatal;
      busy_q       <= tile_err_busy;
    end
  end

  assign busy_any = |busy_q;

  // ---------------------------------------------------------------------------
  // E4 decision
  // ---------------------------------------------------------------------------
  logic       fatal_q;
  logic       episode_valid;
  logic [3:0] episode_index;
  logic       residue_hit;
  logic       fatal_source;
  logic       residue_repeat;
  logic       fatal_event;
  logic       residue_event;
  logic       ckpt_event;
  logic       resend_event;
  logic       commit;
  logic       report;
  logic [1:0] kind;
  logic [7:0] tag;

  assign residue_hit    = e3_valid & e3_mac & ~e3_poisoned & (|residue_q);
  assign fatal_source   = (|ckpt_fatal_q) | drain_uncorrectable;
  assign residue_repeat = residue_hit & ~e3_init & retry_active & episode_valid &
                          (e3_index == episode_index);

  // Fatal beats residue, residue beats checkpoint, and an abort takes a
  // poisoned op before its resend is reported
  assign fatal_event   = ~fatal_q & (fatal_source | residue_repeat);
  assign residue_event = ~fatal_q & ~fatal_event & residue_hit & ~e3_init;
  assign init_repeat   = ~fatal_q & ~fatal_event & residue_hit & e3_init;
  assign ckpt_event    = ~fatal_q & ~fatal_event & ~residue_hit & (|ckpt_q);
  assign abort         = residue_event | ckpt_event;
  assign resend_event  = ~fatal_q & ~fatal_event & ~abort & e3_valid & e3_poisoned;
  assign commit        = ~fatal_q & ~fatal_event & ~abort & ~init_repeat & e3_valid & ~e3_poisoned;

  assign free         = (commit & ~e3_init) | resend_event;
  assign init_commit  = commit & e3_init;
  assign drain_commit = commit & e3_drain;
  assign fatal_next   = fatal_q | fatal_event;
  assign report       = fatal_event | residue_event | ckpt_event | resend_event;

  // The op at E4 is always the oldest live entry, so its tag is the head's
  always_comb begin
    kind = KIND_PARITY;
    tag  = head_tag;
    if (fatal_event) begin
      kind = fatal_source ? KIND_CKPT_FATAL : KIND_RESIDUE;
      tag  = fatal_source ? 8'd0 : head_tag;
    end else if (residue_event) begin
      kind = KIND_RESIDUE;
    end else if (ckpt_event) begin
      kind = KIND_CKPT;
      tag  = live_any ? head_tag : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      episode_valid <= 1'b0;
      episode_index <= 4'd0;
    end else if (residue_event) begin
      episode_valid <= 1'b1;
      episode_index <= e3_index;
    end else if (ckpt_event || !retry_active || (free && (e3_index == episode_index))) begin
      episode_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Error port and tile control registers
  // ---------------------------------------------------------------------------
  logic event_clk;

  mma_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (report | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      err_tag  <= '0;
      err_kind <= '0;
    end else begin
      err_tag  <= tag;
      err_kind <= kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid   <= 1'b0;
      err_resend  <= 1'b0;
      fatal_q     <= 1'b0;
      tile_commit <= '0;
      tile_abort  <= '0;
    end else begin
      err_valid   <= report;
      err_resend  <= resend_event;
      fatal_q     <= fatal_next;
      tile_commit <= {GRID_ROWS{commit}};
      tile_abort  <= {GRID_ROWS{abort}};
    end
  end

  assign err_fatal = fatal_q;

  // ---------------------------------------------------------------------------
  // Status counters, saturating
  // ---------------------------------------------------------------------------
  logic [7:0] parity_count;
  logic [7:0] retry_count;
  logic [7:0] correction_count;
  logic [7:0] fatal_count;
  logic       count_clk;
  logic       count_step;
  logic [8:0] correction_sum;

  assign count_step     = parity_detect | abort | init_repeat | (drain_corrections != 3'd0) |
                          fatal_source | residue_repeat;
  assign correction_sum = {1'b0, correction_count} + {6'd0, drain_corrections};

  mma_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      parity_count     <= '0;
      retry_count      <= '0;
      correction_count <= '0;
      fatal_count      <= '0;
    end else begin
      if (parity_detect && (parity_count != 8'hff)) begin
        parity_count <= parity_count + 8'd1;
      end
      if ((abort || init_repeat) && (retry_count != 8'hff)) begin
        retry_count <= retry_count + 8'd1;
      end
      correction_count <= correction_sum[8] ? 8'hff : correction_sum[7:0];
      if ((fatal_source || residue_repeat) && (fatal_count != 8'hff)) begin
        fatal_count <= fatal_count + 8'd1;
      end
    end
  end

  assign status = {fatal_count, correction_count, retry_count, parity_count};

endmodule
