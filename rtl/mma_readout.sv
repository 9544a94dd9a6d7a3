// ============================================================================
// mma_readout.sv
// Drain capture, correction, skid buffer and readout port
// ============================================================================

module mma_readout
  import mma_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       override,

  input  logic [TILES*CODE_BITS-1:0] tile_rd_word,
  input  logic                       capture_valid,
  input  logic [1:0]                 capture_row,
  input  logic                       capture_last,
  input  logic                       strobe,
  output logic                       credit_ok,
  output logic                       drain_uncorrectable,
  output logic [2:0]                 drain_corrections,

  input  logic                       rd_ready,
  output logic                       rd_valid,
  output logic [127:0]               rd_data,
  output logic [15:0]                rd_ecc,
  output logic                       rd_last
);

  // A beat reaches the skid buffer 5 edges after its strobe. The port register
  // and the registered credit return add one edge each, so 7 beats can be
  // outstanding with no bubble while rd_ready stays high
  localparam int SKID_DEPTH = 6;
  localparam int CREDITS    = SKID_DEPTH + 1;

  // ---------------------------------------------------------------------------
  // Capture of the tile words, one gate per tile row
  // ---------------------------------------------------------------------------
  logic [CODE_BITS-1:0] capture_word [TILES];
  logic                 capture_q;
  logic [GRID_ROWS-1:0] capture_select [GRID_COLS];
  logic                 capture_last_q;

  for (genvar row = 0; row < GRID_ROWS; row++) begin : g_capture
    logic row_clk;

    mma_clock_gate u_gate (
      .clk         (clk),
      .enable      ((capture_valid && (capture_row == 2'(row))) || override),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    for (genvar column = 0; column < GRID_COLS; column++) begin : g_tile
      localparam int TILE = GRID_COLS * row + column;

      logic [CODE_BITS-1:0] word;

      always_ff @(posedge row_clk) begin
        word <= tile_rd_word[CODE_BITS*TILE +: CODE_BITS];
      end

      assign capture_word[TILE] = word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q      <= 1'b0;
      capture_last_q <= 1'b0;
    end else begin
      capture_q      <= capture_valid;
      capture_last_q <= capture_last;
    end
  end

  // One-hot row select, one copy per tile column, to keep the fanout of
  // each select bit at one word ahead of the decoder
  for (genvar column = 0; column < GRID_COLS; column++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_select[column] <= '0;
      end else begin
        capture_select[column] <= GRID_ROWS'(1) << capture_row;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Correction of the four words of one tile row
  // ---------------------------------------------------------------------------
  logic [127:0]          correct_data;
  logic [CHECK_BITS-1:0] correct_syndrome [GRID_COLS];
  logic                  correct_last;
  logic                  correct_q;
  logic                  correct_clk;
  logic [127:0]          decoded_data;
  logic [CHECK_BITS-1:0] decoded_syndrome [GRID_COLS];

  for (genvar column = 0; column < GRID_COLS; column++) begin : g_decode
    logic [CODE_BITS-1:0]  word;
    logic [CHECK_BITS-1:0] syndrome;

    always_comb begin
      word = '0;
      for (int row = 0; row < GRID_ROWS; row++) begin
        if (capture_select[column][row]) begin
          word = word | capture_word[GRID_COLS * row + column];
        end
      end
    end

    assign syndrome = syndrome39(word);

    assign decoded_data[32*column +: 32] = correct39(word);
    assign decoded_syndrome[column]      = syndrome;
  end

  mma_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (capture_q | override),
    .test_enable (scan_en),
    .gated_clk   (correct_clk)
  );

  // An uncorrectable word keeps the data bits as read, which correct39 gives.
  // The syndromes are classified after the register, off the decoder's path.
  always_ff @(posedge correct_clk) begin
    correct_data     <= decoded_data;
    correct_syndrome <= decoded_syndrome;
    correct_last     <= capture_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_q <= 1'b0;
    end else begin
      correct_q <= capture_q;
    end
  end

  logic [GRID_COLS-1:0] correct_single;
  logic [GRID_COLS-1:0] correct_fatal;

  for (genvar column = 0; column < GRID_COLS; column++) begin : g_classify
    assign correct_single[column] = single39(correct_syndrome[column]);
    assign correct_fatal[column]  = uncorrectable39(correct_syndrome[column]);
  end

  assign drain_uncorrectable = correct_q & (|correct_fatal);

  always_comb begin
    drain_corrections = 3'd0;
    for (int column = 0; column < GRID_COLS; column++) begin
      drain_corrections = drain_corrections + {2'd0, correct_q & correct_single[column]};
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic [128:0] skid_entry [SKID_DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   fill;
  logic         port_free;
  logic         skid_empty;
  logic         push;
  logic         pop;
  logic         port_load;
  logic         valid_q;

  assign port_free  = ~valid_q | rd_ready;
  assign skid_empty = (fill == 3'd0);
  assign pop        = port_free & ~skid_empty;
  assign push       = correct_q & ~(port_free & skid_empty);
  assign port_load  = port_free & (~skid_empty | correct_q);

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_clk;

    mma_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [128:0] beat;

    always_ff @(posedge entry_clk) begin
      beat <= {correct_last, correct_data};
    end

    assign skid_entry[entry] = beat;
  end

  function automatic logic [2:0] skid_increment(input logic [2:0] pointer);
    return (pointer == 3'(SKID_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fill          <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= skid_increment(write_pointer);
      end
      if (pop) begin
        read_pointer <= skid_increment(read_pointer);
      end
      fill <= fill + {2'd0, push} - {2'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers and ECC
  // ---------------------------------------------------------------------------
  logic [128:0] port_source;
  logic         port_clk;

  always_comb begin
    port_source = {correct_last, correct_data};
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (!skid_empty && (read_pointer == 3'(entry))) begin
        port_source = skid_entry[entry];
      end
    end
  end

  mma_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      rd_data <= '0;
      rd_ecc  <= '0;
      rd_last <= 1'b0;
    end else begin
      rd_data <= port_source[127:0];
      rd_ecc  <= {check72(port_source[127:64]), check72(port_source[63:0])};
      rd_last <= port_source[128];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (port_free) begin
      valid_q <= ~skid_empty | correct_q;
    end
  end

  assign rd_valid = valid_q;

  // ---------------------------------------------------------------------------
  // Credits for the read strobes
  // ---------------------------------------------------------------------------
  logic [2:0] outstanding;
  logic       taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q     <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      taken_q     <= valid_q & rd_ready;
      outstanding <= outstanding + {2'd0, strobe} - {2'd0, taken_q};
    end
  end

  assign credit_ok = (outstanding != 3'(CREDITS)) | taken_q;

endmodule
