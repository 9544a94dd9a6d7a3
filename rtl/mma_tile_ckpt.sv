// ============================================================================
// mma_tile_ckpt.sv
// Checkpoint restore, scrub, drain read and corrector
// ============================================================================

module mma_tile_ckpt
  import mma_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  restore,
  input  logic                                  drain,
  input  logic                                  strobe,
  input  logic                                  scrub_allowed,
  input  logic [TILE_CELLS-1:0][CODE_BITS-1:0]  ckpt_words,
  input  logic [TILE_CELLS-1:0]                 commit_write,
  input  logic                                  flip_request,
  input  logic [3:0]                            flip_target,
  input  logic [CODE_BITS-1:0]                  code_flip,
  output logic                                  flip_grant,

  output logic [TILE_CELLS-1:0]                 restore_write,
  output logic [ACC_BITS-1:0]                   restore_data,
  output logic [1:0]                            restore_residue,
  output logic [TILE_CELLS-1:0]                 writeback,
  output logic [CODE_BITS-1:0]                  writeback_word,

  output logic                                  rd_valid,
  output logic [CODE_BITS-1:0]                  rd_word,
  output logic                                  err_ckpt,
  output logic                                  err_ckpt_fatal,
  output logic                                  err_busy,
  output logic [7:0]                            correction_count
);

  localparam int ADDR_BITS = $clog2(TILE_CELLS);
  localparam logic [ADDR_BITS-1:0] LAST_WORD = ADDR_BITS'(TILE_CELLS - 1);

  // ---------------------------------------------------------------------------
  // Restore sequencer
  // ---------------------------------------------------------------------------
  logic                 restore_issuing;
  logic [ADDR_BITS-1:0] restore_addr;
  logic                 restore_read;
  logic [ADDR_BITS-1:0] restore_read_addr;
  logic                 restore_done;

  assign restore_read      = restore | restore_issuing;
  assign restore_read_addr = restore ? '0 : restore_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_issuing <= 1'b0;
      restore_addr    <= '0;
    end else if (restore) begin
      restore_issuing <= 1'b1;
      restore_addr    <= ADDR_BITS'(1);
    end else if (restore_issuing) begin
      restore_issuing <= (restore_addr != LAST_WORD);
      restore_addr    <= restore_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_busy <= 1'b0;
    end else if (restore) begin
      err_busy <= 1'b1;
    end else if (restore_done) begin
      err_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain counter
  // ---------------------------------------------------------------------------
  logic [ADDR_BITS-1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !drain) begin
      drain_count <= '0;
    end else if (strobe) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Scrub timer
  // ---------------------------------------------------------------------------
  logic [3:0]           scrub_timer;
  logic [ADDR_BITS-1:0] scrub_addr;
  logic                 scrub_slot;
  logic                 scrub_read;

  // An injected flip takes the read port from the scrub, which then waits for its next slot
  assign scrub_slot = scrub_allowed & (scrub_timer == 4'd15) & ~err_busy & ~restore_read & ~drain;
  assign scrub_read = scrub_slot & ~flip_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_timer <= '0;
      scrub_addr  <= '0;
    end else begin
      scrub_timer <= scrub_timer + 1'b1;
      if (scrub_read) begin
        scrub_addr <= scrub_addr + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shared read port, raw codewords to the drain
  // ---------------------------------------------------------------------------
  logic                 read_request;
  logic [ADDR_BITS-1:0] read_select;
  logic [CODE_BITS-1:0] selected_word;
  logic                 drain_read;
  logic                 clk_read;
  logic                 clk_drain;
  logic [CODE_BITS-1:0] read_word;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 read_valid;
  logic                 read_restore;
  logic                 read_dirty;
  logic                 correct_single;

  assign drain_read   = strobe & ~restore_read;
  assign read_request = restore_read | scrub_read;
  assign flip_grant   = flip_request & ~restore_read & ~strobe & ~correct_single;

  always_comb begin
    if (restore_read) begin
      read_select = restore_read_addr;
    end else if (strobe) begin
      read_select = drain_count;
    end else if (flip_grant) begin
      read_select = flip_target;
    end else begin
      read_select = scrub_addr;
    end
  end

  mma_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  assign selected_word = ckpt_words[read_select];

  always_ff @(posedge clk_read) begin
    read_word <= selected_word;
    read_addr <= read_select;
  end

  // The drain has a register of its own, so the port does not carry the corrector load
  mma_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_read),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  always_ff @(posedge clk_drain) begin
    rd_word <= selected_word;
  end

  // Checkpoint writes other than the corrected write-back
  logic [TILE_CELLS-1:0] flip_write;
  logic [TILE_CELLS-1:0] ckpt_written;

  assign flip_write   = (TILE_CELLS'(1) << flip_target) & {TILE_CELLS{flip_grant}};
  assign ckpt_written = commit_write | flip_write;

  // A write at the read edge leaves the old word in the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_restore <= 1'b0;
      read_dirty   <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_valid   <= restore_read | scrub_read;
      read_restore <= restore_read;
      read_dirty   <= ckpt_written[read_select];
      rd_valid     <= drain_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Corrector
  // ---------------------------------------------------------------------------
  logic [6:0]           syndrome;
  logic [6:0]           check_flip;
  logic [CODE_BITS-1:0] corrected_word;
  logic                 clk_correct;
  logic [CODE_BITS-1:0] correct_word;
  logic [ADDR_BITS-1:0] correct_addr;
  logic                 correct_restore;
  logic                 correct_fatal;
  logic                 correct_dirty;

  assign syndrome       = syndrome39(read_word);
  assign check_flip     = ((syndrome & (syndrome - 7'd1)) == 7'd0) ? syndrome : 7'd0;
  assign corrected_word = {read_word[38:32] ^ check_flip, correct39(read_word)};

  mma_clock_gate u_gate_correct (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_correct)
  );

  always_ff @(posedge clk_correct) begin
    correct_word <= corrected_word;
    correct_addr <= read_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_restore <= 1'b0;
      correct_single  <= 1'b0;
      correct_fatal   <= 1'b0;
      correct_dirty   <= 1'b0;
    end else begin
      correct_restore <= read_valid & read_restore;
      correct_single  <= read_valid & single39(syndrome);
      correct_fatal   <= read_valid & uncorrectable39(syndrome);
      correct_dirty   <= read_dirty | ckpt_written[read_addr];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator restore and corrected write-back
  // ---------------------------------------------------------------------------
  logic [TILE_CELLS-1:0] correct_onehot;

  assign correct_onehot  = TILE_CELLS'(1) << correct_addr;
  assign restore_done    = correct_restore & (correct_addr == LAST_WORD) & ~restore_issuing;
  assign restore_write   = correct_onehot & {TILE_CELLS{correct_restore}};
  assign restore_data    = correct_word[ACC_BITS-1:0];
  assign restore_residue = res_word32_tree(correct_word[ACC_BITS-1:0]);

  // A checkpoint write since the read, or at this edge, wins over the older corrected word.
  // The flip is granted only while no corrected word is due, so the two never share the bus.
  assign writeback      = (correct_onehot & {TILE_CELLS{correct_single & ~correct_dirty}} & ~commit_write) | flip_write;
  assign writeback_word = correct_single ? correct_word : selected_word ^ code_flip;

  // ---------------------------------------------------------------------------
  // Events and correction counter
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_ckpt         <= 1'b0;
      err_ckpt_fatal   <= 1'b0;
      correction_count <= '0;
    end else begin
      err_ckpt       <= correct_single & ~correct_restore;
      err_ckpt_fatal <= correct_fatal;
      if (correct_single && correction_count != 8'hFF) begin
        correction_count <= correction_count + 1'b1;
      end
    end
  end

endmodule
