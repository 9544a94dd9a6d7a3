// ============================================================================
// mma_top.sv
// Tournus-MMA unit: control strip and 4 x 4 tile grid
// ============================================================================

module mma_top
  import mma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         op_valid,
  input  logic [63:0]  op_data,
  output logic         op_ready,
  input  logic [127:0] opnd_row_data,
  input  logic [15:0]  opnd_row_par,
  input  logic [127:0] opnd_col_data,
  input  logic [15:0]  opnd_col_par,

  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [15:0]  rd_ecc,
  output logic         rd_last,
  input  logic         rd_ready,

  output logic         err_valid,
  output logic [7:0]   err_tag,
  output logic [1:0]   err_kind,
  output logic         err_retry,
  output logic         err_resend,
  output logic         err_fatal,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_out,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [24:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [24:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic                 core_rst_n;
  logic                 strip_rst_n;
  logic [GRID_ROWS-1:0] tile_rst_n;
  logic                 ring_sync_rst_n;
  logic                 ring_enable;
  logic [GRID_ROWS-1:0] tile_ring_rst_n;

  mma_reset_distribution u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .strip_rst_n     (strip_rst_n),
    .tile_rst_n      (tile_rst_n),
    .ring_sync_rst_n (ring_sync_rst_n),
    .ring_enable     (ring_enable),
    .tile_ring_rst_n (tile_ring_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Strip signals
  // ---------------------------------------------------------------------------
  logic                  i0_valid;
  logic                  i0_write;
  logic [44:0]           i0_word;
  logic [127:0]          i0_row_data;
  logic [15:0]           i0_row_par;
  logic [127:0]          i0_col_data;
  logic [15:0]           i0_col_par;

  logic [44:0]           replay_word;
  logic [127:0]          replay_row_data;
  logic [15:0]           replay_row_par;
  logic [127:0]          replay_col_data;
  logic [15:0]           replay_col_par;
  logic                  replay_poisoned;
  logic                  replay_issue;
  logic [3:0]            replay_index;
  logic [3:0]            head;
  logic [3:0]            tail;
  logic [3:0]            live_count;
  logic                  live_next_empty;
  logic [TAG_BITS-1:0]   head_tag;
  logic                  drain_pending;

  logic                  issue_valid;
  logic                  issue_mac;
  logic                  issue_drain;
  logic                  issue_init;
  logic                  issue_clear;
  logic [3:0]            issue_index;
  logic [TAG_BITS-1:0]   issue_tag;
  logic [ARRAY_ROWS-1:0] issue_row_mask;
  logic [ARRAY_COLS-1:0] issue_col_mask;
  logic [ARRAY_ROWS-1:0] issue_row_enable;
  logic [ARRAY_COLS-1:0] issue_col_enable;
  logic [127:0]          issue_row_data;
  logic [31:0]           issue_row_res;
  logic [127:0]          issue_col_data;
  logic [31:0]           issue_col_res;
  logic                  poison;
  logic                  parity_detect;

  logic                  abort;
  logic                  free;
  logic                  init_commit;
  logic                  init_repeat;
  logic                  drain_commit;
  logic                  fatal_next;
  logic                  busy_any;
  logic [31:0]           status;

  logic                  retry_active;
  logic                  retry_next;
  logic                  init_issue;
  logic                  init_done;
  logic                  fresh_issue;

  logic [GRID_ROWS-1:0]  drain_strobe;
  logic                  drain_strobe_any;
  logic                  drain_active;
  logic                  drain_open;
  logic                  drain_accept;
  logic                  capture_valid;
  logic [1:0]            capture_row;
  logic                  capture_last;
  logic                  credit_ok;
  logic                  drain_uncorrectable;
  logic [2:0]            drain_corrections;

  logic                  override;
  logic                  parity_arm;
  logic [TAG_BITS-1:0]   parity_tag;
  logic                  parity_replay_only;
  logic                  ready_next;
  logic                  collector_valid;
  logic                  collector_resend;
  logic                  ready_q;
  logic                  readout_valid;

  // ---------------------------------------------------------------------------
  // Tile signals
  // ---------------------------------------------------------------------------
  logic [GRID_ROWS-1:0]         tile_valid;
  logic [GRID_ROWS-1:0]         tile_clear;
  logic [GRID_ROWS-1:0]         tile_commit;
  logic [GRID_ROWS-1:0]         tile_abort;
  logic [GRID_ROWS-1:0]         tile_restore;
  logic [GRID_ROWS-1:0]         tile_drain;
  logic [ARRAY_ROWS-1:0]        tile_row_mask;
  logic [ARRAY_COLS-1:0]        tile_col_mask;
  logic [8*ARRAY_ROWS-1:0]      tile_row_data;
  logic [2*ARRAY_ROWS-1:0]      tile_row_res;
  logic [8*ARRAY_COLS-1:0]      tile_col_data;
  logic [2*ARRAY_COLS-1:0]      tile_col_res;
  // The strip knows when drained words arrive, so the tiles' rd_valid is not used
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES-1:0]             tile_rd_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [TILES*CODE_BITS-1:0]   tile_rd_word;
  logic [TILES-1:0]             tile_err_residue;
  logic [TILES-1:0]             tile_err_ckpt;
  logic [TILES-1:0]             tile_err_ckpt_fatal;
  logic [TILES-1:0]             tile_err_busy;
  logic [TILES:0]               ring_chain;
  logic                         ring_tile_shift;
  logic                         ring_tile_update;
  logic                         ring_tile_capture;
  logic [4:0]                   tile_scan_out [TILES];

  // ---------------------------------------------------------------------------
  // Acceptance rule
  // ---------------------------------------------------------------------------
  // Two free entries after the op in I0 cover the op that can still be
  // accepted while the registered op_ready falls. A DRAIN is decoded at the
  // link itself, so op_ready is already low at the edge after its acceptance.
  assign drain_accept = op_valid & ready_q & (op_data[3:0] == OP_DRAIN);
  assign drain_open   = drain_pending | drain_active;
  assign ready_next   = init_done & ~retry_next & ~fatal_next & ~drain_open & ~drain_accept &
                        ~(i0_valid & (i0_word[3:0] == OP_DRAIN)) &
                        (({1'b0, live_count} + {4'd0, i0_valid}) <= 5'(REPLAY_DEPTH - 2));

  // During a retry I0 only fills the buffer; the replay issues it later
  assign fresh_issue = i0_write & ~retry_active & ~abort;

  // ---------------------------------------------------------------------------
  // I0 input stage
  // ---------------------------------------------------------------------------
  mma_input_stage u_input (
    .clk           (clk),
    .rst_n         (strip_rst_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .opnd_row_data (opnd_row_data),
    .opnd_row_par  (opnd_row_par),
    .opnd_col_data (opnd_col_data),
    .opnd_col_par  (opnd_col_par),
    .op_ready      (ready_q),
    .ready_next    (ready_next),
    .poison        (poison),
    .poison_tag    (issue_tag),
    .valid         (i0_valid),
    .write         (i0_write),
    .op_word       (i0_word),
    .row_data      (i0_row_data),
    .row_par       (i0_row_par),
    .col_data      (i0_col_data),
    .col_par       (i0_col_par)
  );

  // ---------------------------------------------------------------------------
  // Replay buffer
  // ---------------------------------------------------------------------------
  mma_replay_buffer u_replay_buffer (
    .clk             (clk),
    .rst_n           (strip_rst_n),
    .scan_en         (scan_en),
    .write           (i0_write),
    .write_word      (i0_word),
    .write_row_data  (i0_row_data),
    .write_row_par   (i0_row_par),
    .write_col_data  (i0_col_data),
    .write_col_par   (i0_col_par),
    .free            (free),
    .poison          (poison),
    .poison_index    (issue_index),
    .read_index      (replay_index),
    .read_word       (replay_word),
    .read_row_data   (replay_row_data),
    .read_row_par    (replay_row_par),
    .read_col_data   (replay_col_data),
    .read_col_par    (replay_col_par),
    .read_poisoned   (replay_poisoned),
    .head            (head),
    .tail            (tail),
    .live_count      (live_count),
    .live_next_empty (live_next_empty),
    .head_tag        (head_tag),
    .drain_pending   (drain_pending)
  );

  // ---------------------------------------------------------------------------
  // I1 issue stage
  // ---------------------------------------------------------------------------
  mma_issue_stage u_issue (
    .clk                (clk),
    .rst_n              (strip_rst_n),
    .scan_en            (scan_en),
    .fresh_issue        (fresh_issue),
    .fresh_word         (i0_word),
    .fresh_row_data     (i0_row_data),
    .fresh_row_par      (i0_row_par),
    .fresh_col_data     (i0_col_data),
    .fresh_col_par      (i0_col_par),
    .fresh_index        (tail),
    .replay_issue       (replay_issue),
    .replay_word        (replay_word),
    .replay_row_data    (replay_row_data),
    .replay_row_par     (replay_row_par),
    .replay_col_data    (replay_col_data),
    .replay_col_par     (replay_col_par),
    .replay_index       (replay_index),
    .replay_poisoned    (replay_poisoned),
    .init_issue         (init_issue),
    .kill               (abort),
    .inject_arm         (parity_arm),
    .inject_tag         (parity_tag),
    .inject_replay_only (parity_replay_only),
    .issue_valid        (issue_valid),
    .issue_mac          (issue_mac),
    .issue_drain        (issue_drain),
    .issue_init         (issue_init),
    .issue_clear        (issue_clear),
    .issue_index        (issue_index),
    .issue_tag          (issue_tag),
    .row_mask           (issue_row_mask),
    .col_mask           (issue_col_mask),
    .row_enable         (issue_row_enable),
    .col_enable         (issue_col_enable),
    .row_data           (issue_row_data),
    .row_res            (issue_row_res),
    .col_data           (issue_col_data),
    .col_res            (issue_col_res),
    .poison             (poison),
    .parity_detect      (parity_detect)
  );

  // ---------------------------------------------------------------------------
  // I2 distribution
  // ---------------------------------------------------------------------------
  mma_distribution u_distribution (
    .clk           (clk),
    .rst_n         (strip_rst_n),
    .scan_en       (scan_en),
    .override      (override),
    .mac_valid     (issue_valid & issue_mac),
    .clear         (issue_clear),
    .row_mask      (issue_row_mask),
    .col_mask      (issue_col_mask),
    .row_enable    (issue_row_enable),
    .col_enable    (issue_col_enable),
    .row_data      (issue_row_data),
    .row_res       (issue_row_res),
    .col_data      (issue_col_data),
    .col_res       (issue_col_res),
    .strobe        (drain_strobe),
    .tile_valid    (tile_valid),
    .tile_clear    (tile_clear),
    .tile_row_mask (tile_row_mask),
    .tile_col_mask (tile_col_mask),
    .tile_row_data (tile_row_data),
    .tile_row_res  (tile_row_res),
    .tile_col_data (tile_col_data),
    .tile_col_res  (tile_col_res)
  );

  // ---------------------------------------------------------------------------
  // Error collector
  // ---------------------------------------------------------------------------
  mma_error_collector u_collector (
    .clk                 (clk),
    .rst_n               (strip_rst_n),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_mac           (issue_mac),
    .issue_drain         (issue_drain),
    .issue_init          (issue_init),
    .issue_poisoned      (poison),
    .issue_index         (issue_index),
    .tile_err_residue    (tile_err_residue),
    .tile_err_ckpt       (tile_err_ckpt),
    .tile_err_ckpt_fatal (tile_err_ckpt_fatal),
    .tile_err_busy       (tile_err_busy),
    .drain_uncorrectable (drain_uncorrectable),
    .drain_corrections   (drain_corrections),
    .parity_detect       (parity_detect),
    .retry_active        (retry_active),
    .live_any            (live_count != 4'd0),
    .head_tag            (head_tag),
    .abort               (abort),
    .free                (free),
    .init_commit         (init_commit),
    .init_repeat         (init_repeat),
    .drain_commit        (drain_commit),
    .fatal_next          (fatal_next),
    .busy_any            (busy_any),
    .err_valid           (collector_valid),
    .err_tag             (err_tag),
    .err_kind            (err_kind),
    .err_resend          (collector_resend),
    .err_fatal           (err_fatal),
    .tile_commit         (tile_commit),
    .tile_abort          (tile_abort),
    .status              (status)
  );

  // Port flags fall as soon as the reset is asserted
  assign op_ready   = ready_q & core_rst_n;
  assign rd_valid   = readout_valid & core_rst_n;
  assign err_valid  = collector_valid & core_rst_n;
  assign err_resend = collector_resend & core_rst_n;
  assign err_retry  = retry_active;

  // ---------------------------------------------------------------------------
  // Retry sequencer
  // ---------------------------------------------------------------------------
  mma_retry_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (strip_rst_n),
    .abort           (abort),
    .fatal_next      (fatal_next),
    .busy_any        (busy_any),
    .live_count      (live_count),
    .live_next_empty (live_next_empty),
    .head            (head),
    .poison          (poison),
    .init_commit     (init_commit),
    .init_repeat     (init_repeat),
    .retry_active    (retry_active),
    .retry_next      (retry_next),
    .tile_restore    (tile_restore),
    .replay_issue    (replay_issue),
    .replay_index    (replay_index),
    .init_issue      (init_issue),
    .init_done       (init_done)
  );

  // ---------------------------------------------------------------------------
  // Drain control and readout
  // ---------------------------------------------------------------------------
  mma_drain_control u_drain (
    .clk           (clk),
    .rst_n         (strip_rst_n),
    .drain_commit  (drain_commit),
    .retry_active  (retry_active),
    .abort         (abort),
    .credit_ok     (credit_ok),
    .tile_drain    (tile_drain),
    .strobe        (drain_strobe),
    .strobe_any    (drain_strobe_any),
    .active        (drain_active),
    .capture_valid (capture_valid),
    .capture_row   (capture_row),
    .capture_last  (capture_last)
  );

  mma_readout u_readout (
    .clk                 (clk),
    .rst_n               (strip_rst_n),
    .scan_en             (scan_en),
    .override            (override),
    .tile_rd_word        (tile_rd_word),
    .capture_valid       (capture_valid),
    .capture_row         (capture_row),
    .capture_last        (capture_last),
    .strobe              (drain_strobe_any),
    .credit_ok           (credit_ok),
    .drain_uncorrectable (drain_uncorrectable),
    .drain_corrections   (drain_corrections),
    .rd_ready            (rd_ready),
    .rd_valid            (readout_valid),
    .rd_data             (rd_data),
    .rd_ecc              (rd_ecc),
    .rd_last             (rd_last)
  );

  // ---------------------------------------------------------------------------
  // Control ring, top segment
  // ---------------------------------------------------------------------------
  mma_ring_top u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_sync_rst_n),
    .ring_enable        (ring_enable),
    .ring_in            (ring_in),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .ring_capture       (ring_capture),
    .chain_in           (ring_chain[TILES]),
    .ring_out           (ring_out),
    .tile_shift         (ring_tile_shift),
    .tile_update        (ring_tile_update),
    .tile_capture       (ring_tile_capture),
    .chain_out          (ring_chain[0]),
    .clk                (clk),
    .rst_n              (strip_rst_n),
    .scan_en            (scan_en),
    .status             (status),
    .override           (override),
    .parity_arm         (parity_arm),
    .parity_tag         (parity_tag),
    .parity_replay_only (parity_replay_only)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------
  // Tile chains run down each tile column; the strip's own chains are
  // stitched after synthesis, so their outputs are tied low here
  for (genvar column = 0; column < GRID_COLS; column++) begin : g_scan_out
    assign scan_out[4*column +: 4] = tile_scan_out[12 + column][3:0];
    assign scan_out[16 + column]   = tile_scan_out[12 + column][4];
  end

  assign scan_out[24:20] = 5'd0;

  // ---------------------------------------------------------------------------
  // Tile grid
  // ---------------------------------------------------------------------------
  mma_tile u_tile_0_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .ctl_valid      (tile_valid[0]),
    .ctl_clear      (tile_clear[0]),
    .ctl_commit     (tile_commit[0]),
    .ctl_abort      (tile_abort[0]),
    .ctl_restore    (tile_restore[0]),
    .ctl_drain      (tile_drain[0]),
    .row_mask       (tile_row_mask[3:0]),
    .col_mask       (tile_col_mask[3:0]),
    .row_data       (tile_row_data[31:0]),
    .row_res        (tile_row_res[7:0]),
    .col_data       (tile_col_data[31:0]),
    .col_res        (tile_col_res[7:0]),
    .rd_valid       (tile_rd_valid[0]),
    .rd_word        (tile_rd_word[38:0]),
    .err_residue    (tile_err_residue[0]),
    .err_ckpt       (tile_err_ckpt[0]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[0]),
    .err_busy       (tile_err_busy[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .ring_in        (ring_chain[0]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[1]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[16], scan_in[3:0]}),
    .scan_out       (tile_scan_out[0])
  );

  mma_tile u_tile_0_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .ctl_valid      (tile_valid[0]),
    .ctl_clear      (tile_clear[0]),
    .ctl_commit     (tile_commit[0]),
    .ctl_abort      (tile_abort[0]),
    .ctl_restore    (tile_restore[0]),
    .ctl_drain      (tile_drain[0]),
    .row_mask       (tile_row_mask[3:0]),
    .col_mask       (tile_col_mask[7:4]),
    .row_data       (tile_row_data[31:0]),
    .row_res        (tile_row_res[7:0]),
    .col_data       (tile_col_data[63:32]),
    .col_res        (tile_col_res[15:8]),
    .rd_valid       (tile_rd_valid[1]),
    .rd_word        (tile_rd_word[77:39]),
    .err_residue    (tile_err_residue[1]),
    .err_ckpt       (tile_err_ckpt[1]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[1]),
    .err_busy       (tile_err_busy[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .ring_in        (ring_chain[1]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[2]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[17], scan_in[7:4]}),
    .scan_out       (tile_scan_out[1])
  );

  mma_tile u_tile_0_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .ctl_valid      (tile_valid[0]),
    .ctl_clear      (tile_clear[0]),
    .ctl_commit     (tile_commit[0]),
    .ctl_abort      (tile_abort[0]),
    .ctl_restore    (tile_restore[0]),
    .ctl_drain      (tile_drain[0]),
    .row_mask       (tile_row_mask[3:0]),
    .col_mask       (tile_col_mask[11:8]),
    .row_data       (tile_row_data[31:0]),
    .row_res        (tile_row_res[7:0]),
    .col_data       (tile_col_data[95:64]),
    .col_res        (tile_col_res[23:16]),
    .rd_valid       (tile_rd_valid[2]),
    .rd_word        (tile_rd_word[116:78]),
    .err_residue    (tile_err_residue[2]),
    .err_ckpt       (tile_err_ckpt[2]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[2]),
    .err_busy       (tile_err_busy[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .ring_in        (ring_chain[2]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[3]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[18], scan_in[11:8]}),
    .scan_out       (tile_scan_out[2])
  );

  mma_tile u_tile_0_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .ctl_valid      (tile_valid[0]),
    .ctl_clear      (tile_clear[0]),
    .ctl_commit     (tile_commit[0]),
    .ctl_abort      (tile_abort[0]),
    .ctl_restore    (tile_restore[0]),
    .ctl_drain      (tile_drain[0]),
    .row_mask       (tile_row_mask[3:0]),
    .col_mask       (tile_col_mask[15:12]),
    .row_data       (tile_row_data[31:0]),
    .row_res        (tile_row_res[7:0]),
    .col_data       (tile_col_data[127:96]),
    .col_res        (tile_col_res[31:24]),
    .rd_valid       (tile_rd_valid[3]),
    .rd_word        (tile_rd_word[155:117]),
    .err_residue    (tile_err_residue[3]),
    .err_ckpt       (tile_err_ckpt[3]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[3]),
    .err_busy       (tile_err_busy[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .ring_in        (ring_chain[3]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[4]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[19], scan_in[15:12]}),
    .scan_out       (tile_scan_out[3])
  );

  mma_tile u_tile_1_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .ctl_valid      (tile_valid[1]),
    .ctl_clear      (tile_clear[1]),
    .ctl_commit     (tile_commit[1]),
    .ctl_abort      (tile_abort[1]),
    .ctl_restore    (tile_restore[1]),
    .ctl_drain      (tile_drain[1]),
    .row_mask       (tile_row_mask[7:4]),
    .col_mask       (tile_col_mask[3:0]),
    .row_data       (tile_row_data[63:32]),
    .row_res        (tile_row_res[15:8]),
    .col_data       (tile_col_data[31:0]),
    .col_res        (tile_col_res[7:0]),
    .rd_valid       (tile_rd_valid[4]),
    .rd_word        (tile_rd_word[194:156]),
    .err_residue    (tile_err_residue[4]),
    .err_ckpt       (tile_err_ckpt[4]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[4]),
    .err_busy       (tile_err_busy[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .ring_in        (ring_chain[4]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[5]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[0]),
    .scan_out       (tile_scan_out[4])
  );

  mma_tile u_tile_1_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .ctl_valid      (tile_valid[1]),
    .ctl_clear      (tile_clear[1]),
    .ctl_commit     (tile_commit[1]),
    .ctl_abort      (tile_abort[1]),
    .ctl_restore    (tile_restore[1]),
    .ctl_drain      (tile_drain[1]),
    .row_mask       (tile_row_mask[7:4]),
    .col_mask       (tile_col_mask[7:4]),
    .row_data       (tile_row_data[63:32]),
    .row_res        (tile_row_res[15:8]),
    .col_data       (tile_col_data[63:32]),
    .col_res        (tile_col_res[15:8]),
    .rd_valid       (tile_rd_valid[5]),
    .rd_word        (tile_rd_word[233:195]),
    .err_residue    (tile_err_residue[5]),
    .err_ckpt       (tile_err_ckpt[5]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[5]),
    .err_busy       (tile_err_busy[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .ring_in        (ring_chain[5]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[6]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[1]),
    .scan_out       (tile_scan_out[5])
  );

  mma_tile u_tile_1_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .ctl_valid      (tile_valid[1]),
    .ctl_clear      (tile_clear[1]),
    .ctl_commit     (tile_commit[1]),
    .ctl_abort      (tile_abort[1]),
    .ctl_restore    (tile_restore[1]),
    .ctl_drain      (tile_drain[1]),
    .row_mask       (tile_row_mask[7:4]),
    .col_mask       (tile_col_mask[11:8]),
    .row_data       (tile_row_data[63:32]),
    .row_res        (tile_row_res[15:8]),
    .col_data       (tile_col_data[95:64]),
    .col_res        (tile_col_res[23:16]),
    .rd_valid       (tile_rd_valid[6]),
    .rd_word        (tile_rd_word[272:234]),
    .err_residue    (tile_err_residue[6]),
    .err_ckpt       (tile_err_ckpt[6]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[6]),
    .err_busy       (tile_err_busy[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .ring_in        (ring_chain[6]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[7]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[2]),
    .scan_out       (tile_scan_out[6])
  );

  mma_tile u_tile_1_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .ctl_valid      (tile_valid[1]),
    .ctl_clear      (tile_clear[1]),
    .ctl_commit     (tile_commit[1]),
    .ctl_abort      (tile_abort[1]),
    .ctl_restore    (tile_restore[1]),
    .ctl_drain      (tile_drain[1]),
    .row_mask       (tile_row_mask[7:4]),
    .col_mask       (tile_col_mask[15:12]),
    .row_data       (tile_row_data[63:32]),
    .row_res        (tile_row_res[15:8]),
    .col_data       (tile_col_data[127:96]),
    .col_res        (tile_col_res[31:24]),
    .rd_valid       (tile_rd_valid[7]),
    .rd_word        (tile_rd_word[311:273]),
    .err_residue    (tile_err_residue[7]),
    .err_ckpt       (tile_err_ckpt[7]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[7]),
    .err_busy       (tile_err_busy[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .ring_in        (ring_chain[7]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[8]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[3]),
    .scan_out       (tile_scan_out[7])
  );

  mma_tile u_tile_2_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .ctl_valid      (tile_valid[2]),
    .ctl_clear      (tile_clear[2]),
    .ctl_commit     (tile_commit[2]),
    .ctl_abort      (tile_abort[2]),
    .ctl_restore    (tile_restore[2]),
    .ctl_drain      (tile_drain[2]),
    .row_mask       (tile_row_mask[11:8]),
    .col_mask       (tile_col_mask[3:0]),
    .row_data       (tile_row_data[95:64]),
    .row_res        (tile_row_res[23:16]),
    .col_data       (tile_col_data[31:0]),
    .col_res        (tile_col_res[7:0]),
    .rd_valid       (tile_rd_valid[8]),
    .rd_word        (tile_rd_word[350:312]),
    .err_residue    (tile_err_residue[8]),
    .err_ckpt       (tile_err_ckpt[8]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[8]),
    .err_busy       (tile_err_busy[8]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[2]),
    .ring_in        (ring_chain[8]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[9]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[4]),
    .scan_out       (tile_scan_out[8])
  );

  mma_tile u_tile_2_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .ctl_valid      (tile_valid[2]),
    .ctl_clear      (tile_clear[2]),
    .ctl_commit     (tile_commit[2]),
    .ctl_abort      (tile_abort[2]),
    .ctl_restore    (tile_restore[2]),
    .ctl_drain      (tile_drain[2]),
    .row_mask       (tile_row_mask[11:8]),
    .col_mask       (tile_col_mask[7:4]),
    .row_data       (tile_row_data[95:64]),
    .row_res        (tile_row_res[23:16]),
    .col_data       (tile_col_data[63:32]),
    .col_res        (tile_col_res[15:8]),
    .rd_valid       (tile_rd_valid[9]),
    .rd_word        (tile_rd_word[389:351]),
    .err_residue    (tile_err_residue[9]),
    .err_ckpt       (tile_err_ckpt[9]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[9]),
    .err_busy       (tile_err_busy[9]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[2]),
    .ring_in        (ring_chain[9]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[10]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[5]),
    .scan_out       (tile_scan_out[9])
  );

  mma_tile u_tile_2_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .ctl_valid      (tile_valid[2]),
    .ctl_clear      (tile_clear[2]),
    .ctl_commit     (tile_commit[2]),
    .ctl_abort      (tile_abort[2]),
    .ctl_restore    (tile_restore[2]),
    .ctl_drain      (tile_drain[2]),
    .row_mask       (tile_row_mask[11:8]),
    .col_mask       (tile_col_mask[11:8]),
    .row_data       (tile_row_data[95:64]),
    .row_res        (tile_row_res[23:16]),
    .col_data       (tile_col_data[95:64]),
    .col_res        (tile_col_res[23:16]),
    .rd_valid       (tile_rd_valid[10]),
    .rd_word        (tile_rd_word[428:390]),
    .err_residue    (tile_err_residue[10]),
    .err_ckpt       (tile_err_ckpt[10]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[10]),
    .err_busy       (tile_err_busy[10]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[2]),
    .ring_in        (ring_chain[10]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[11]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[6]),
    .scan_out       (tile_scan_out[10])
  );

  mma_tile u_tile_2_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .ctl_valid      (tile_valid[2]),
    .ctl_clear      (tile_clear[2]),
    .ctl_commit     (tile_commit[2]),
    .ctl_abort      (tile_abort[2]),
    .ctl_restore    (tile_restore[2]),
    .ctl_drain      (tile_drain[2]),
    .row_mask       (tile_row_mask[11:8]),
    .col_mask       (tile_col_mask[15:12]),
    .row_data       (tile_row_data[95:64]),
    .row_res        (tile_row_res[23:16]),
    .col_data       (tile_col_data[127:96]),
    .col_res        (tile_col_res[31:24]),
    .rd_valid       (tile_rd_valid[11]),
    .rd_word        (tile_rd_word[467:429]),
    .err_residue    (tile_err_residue[11]),
    .err_ckpt       (tile_err_ckpt[11]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[11]),
    .err_busy       (tile_err_busy[11]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[2]),
    .ring_in        (ring_chain[11]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[12]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[7]),
    .scan_out       (tile_scan_out[11])
  );

  mma_tile u_tile_3_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .ctl_valid      (tile_valid[3]),
    .ctl_clear      (tile_clear[3]),
    .ctl_commit     (tile_commit[3]),
    .ctl_abort      (tile_abort[3]),
    .ctl_restore    (tile_restore[3]),
    .ctl_drain      (tile_drain[3]),
    .row_mask       (tile_row_mask[15:12]),
    .col_mask       (tile_col_mask[3:0]),
    .row_data       (tile_row_data[127:96]),
    .row_res        (tile_row_res[31:24]),
    .col_data       (tile_col_data[31:0]),
    .col_res        (tile_col_res[7:0]),
    .rd_valid       (tile_rd_valid[12]),
    .rd_word        (tile_rd_word[506:468]),
    .err_residue    (tile_err_residue[12]),
    .err_ckpt       (tile_err_ckpt[12]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[12]),
    .err_busy       (tile_err_busy[12]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[3]),
    .ring_in        (ring_chain[12]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[13]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[8]),
    .scan_out       (tile_scan_out[12])
  );

  mma_tile u_tile_3_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .ctl_valid      (tile_valid[3]),
    .ctl_clear      (tile_clear[3]),
    .ctl_commit     (tile_commit[3]),
    .ctl_abort      (tile_abort[3]),
    .ctl_restore    (tile_restore[3]),
    .ctl_drain      (tile_drain[3]),
    .row_mask       (tile_row_mask[15:12]),
    .col_mask       (tile_col_mask[7:4]),
    .row_data       (tile_row_data[127:96]),
    .row_res        (tile_row_res[31:24]),
    .col_data       (tile_col_data[63:32]),
    .col_res        (tile_col_res[15:8]),
    .rd_valid       (tile_rd_valid[13]),
    .rd_word        (tile_rd_word[545:507]),
    .err_residue    (tile_err_residue[13]),
    .err_ckpt       (tile_err_ckpt[13]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[13]),
    .err_busy       (tile_err_busy[13]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[3]),
    .ring_in        (ring_chain[13]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[14]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[9]),
    .scan_out       (tile_scan_out[13])
  );

  mma_tile u_tile_3_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .ctl_valid      (tile_valid[3]),
    .ctl_clear      (tile_clear[3]),
    .ctl_commit     (tile_commit[3]),
    .ctl_abort      (tile_abort[3]),
    .ctl_restore    (tile_restore[3]),
    .ctl_drain      (tile_drain[3]),
    .row_mask       (tile_row_mask[15:12]),
    .col_mask       (tile_col_mask[11:8]),
    .row_data       (tile_row_data[127:96]),
    .row_res        (tile_row_res[31:24]),
    .col_data       (tile_col_data[95:64]),
    .col_res        (tile_col_res[23:16]),
    .rd_valid       (tile_rd_valid[14]),
    .rd_word        (tile_rd_word[584:546]),
    .err_residue    (tile_err_residue[14]),
    .err_ckpt       (tile_err_ckpt[14]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[14]),
    .err_busy       (tile_err_busy[14]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[3]),
    .ring_in        (ring_chain[14]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[15]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[10]),
    .scan_out       (tile_scan_out[14])
  );

  mma_tile u_tile_3_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .ctl_valid      (tile_valid[3]),
    .ctl_clear      (tile_clear[3]),
    .ctl_commit     (tile_commit[3]),
    .ctl_abort      (tile_abort[3]),
    .ctl_restore    (tile_restore[3]),
    .ctl_drain      (tile_drain[3]),
    .row_mask       (tile_row_mask[15:12]),
    .col_mask       (tile_col_mask[15:12]),
    .row_data       (tile_row_data[127:96]),
    .row_res        (tile_row_res[31:24]),
    .col_data       (tile_col_data[127:96]),
    .col_res        (tile_col_res[31:24]),
    .rd_valid       (tile_rd_valid[15]),
    .rd_word        (tile_rd_word[623:585]),
    .err_residue    (tile_err_residue[15]),
    .err_ckpt       (tile_err_ckpt[15]),
    .err_ckpt_fatal (tile_err_ckpt_fatal[15]),
    .err_busy       (tile_err_busy[15]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n[3]),
    .ring_in        (ring_chain[15]),
    .ring_shift     (ring_tile_shift),
    .ring_update    (ring_tile_update),
    .ring_capture   (ring_tile_capture),
    .ring_out       (ring_chain[16]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[11]),
    .scan_out       (tile_scan_out[15])
  );

endmodule
