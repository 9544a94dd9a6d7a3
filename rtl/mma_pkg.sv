// ============================================================================
// mma_pkg.sv
// Sizes, residue and SEC-DED functions
// ============================================================================

package mma_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int TILE_ROWS   = 4;
  localparam int TILE_COLS   = 4;
  localparam int GRID_ROWS   = 4;
  localparam int GRID_COLS   = 4;
  localparam int ARRAY_ROWS  = GRID_ROWS * TILE_ROWS;
  localparam int ARRAY_COLS  = GRID_COLS * TILE_COLS;
  localparam int TILE_CELLS  = TILE_ROWS * TILE_COLS;
  localparam int TILES       = GRID_ROWS * GRID_COLS;
  localparam int DRAIN_BEATS = GRID_ROWS * TILE_CELLS;
  localparam int ACC_BITS    = 32;
  localparam int CODE_BITS   = 39;
  localparam int CHECK_BITS  = 7;
  localparam int TAG_BITS    = 8;
  localparam int REPLAY_DEPTH = 12;

  // ---------------------------------------------------------------------------
  // Opcodes and error kinds
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_NOP   = 4'h0;
  localparam logic [3:0] OP_MAC   = 4'h1;
  localparam logic [3:0] OP_DRAIN = 4'h2;

  localparam logic [1:0] KIND_RESIDUE    = 2'd0;
  localparam logic [1:0] KIND_PARITY     = 2'd1;
  localparam logic [1:0] KIND_CKPT       = 2'd2;
  localparam logic [1:0] KIND_CKPT_FATAL = 2'd3;

  // ---------------------------------------------------------------------------
  // Modulo-3 residues
  // ---------------------------------------------------------------------------

  // Sum of two residues, each 0..2
  function automatic logic [1:0] res_add(input logic [1:0] x, input logic [1:0] y);
    logic [2:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  // Product of two residues, each 0..2
  function automatic logic [1:0] res_mul(input logic [1:0] x, input logic [1:0] y);
    logic [1:0] product;
    if (x == 2'd0 || y == 2'd0) begin
      product = 2'd0;
    end else if (x == y) begin
      product = 2'd1;
    end else begin
      product = 2'd2;
    end
    return product;
  endfunction

  // Residue of an unsigned word, digit by digit, since 4 = 1 modulo 3
  function automatic logic [1:0] res_word32(input logic [31:0] word);
    logic [1:0] sum;
    sum = 2'd0;
    for (int digit = 0; digit < 16; digit++) begin
      sum = res_add(sum, (word[2*digit +: 2] == 2'd3) ? 2'd0 : word[2*digit +: 2]);
    end
    return sum;
  endfunction

  // Residue of a signed byte, as the mathematical value modulo 3
  function automatic logic [1:0] res_byte(input logic [7:0] value);
    logic [1:0] low;
    low = res_add(res_add((value[1:0] == 2'd3) ? 2'd0 : value[1:0],
                          (value[3:2] == 2'd3) ? 2'd0 : value[3:2]),
                  res_add((value[5:4] == 2'd3) ? 2'd0 : value[5:4],
                          (value[7:6] == 2'd3) ? 2'd0 : value[7:6]));
    // The sign bit weighs -128 rather than +128, and 256 = 1 modulo 3
    return value[7] ? res_add(low, 2'd2) : low;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED (39,32) checkpoint code
  // ---------------------------------------------------------------------------

  // Column of data bit i: the i-th 7-bit value of weight 3, ascending
  function automatic logic [6:0] column39(input int index);
    int found;
    logic [6:0] column;
    found = 0;
    column = 7'd0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value[6:0]) == 3) begin
        if (found == index) begin
          column = value[6:0];
        end
        found++;
      end
    end
    return column;
  endfunction

  function automatic logic [6:0] check39(input logic [31:0] data);
    logic [6:0] check;
    check = 7'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ column39(bit_index);
      end
    end
    return check;
  endfunction

  function automatic logic [38:0] encode39(input logic [31:0] data);
    return {check39(data), data};
  endfunction

  function automatic logic [6:0] syndrome39(input logic [38:0] codeword);
    return check39(codeword[31:0]) ^ codeword[38:32];
  endfunction

  // Data bits after single-error correction
  function automatic logic [31:0] correct39(input logic [38:0] codeword);
    logic [6:0] syndrome;
    logic [31:0] data;
    syndrome = syndrome39(codeword);
    data = codeword[31:0];
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (syndrome == column39(bit_index)) begin
        data[bit_index] = ~data[bit_index];
      end
    end
    return data;
  endfunction

  // Nonzero syndrome that names a data column or one check bit
  function automatic logic single39(input logic [6:0] syndrome);
    logic single;
    single = ($countones(syndrome) == 1);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (syndrome == column39(bit_index)) begin
        single = 1'b1;
      end
    end
    return single;
  endfunction

  function automatic logic uncorrectable39(input logic [6:0] syndrome);
    return (syndrome != 7'd0) && !single39(syndrome);
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED (72,64) readout code
  // ---------------------------------------------------------------------------

  // Column of data bit i: the 56 8-bit values of weight 3, then the first 8 of weight 5
  function automatic logic [7:0] column72(input int index);
    int found;
    logic [7:0] column;
    found = 0;
    column = 8'd0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        if (found == index) begin
          column = value[7:0];
        end
        found++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 5) begin
        if (found == index) begin
          column = value[7:0];
        end
        found++;
      end
    end
    return column;
  endfunction

  function automatic logic [7:0] check72(input logic [63:0] data);
    logic [7:0] check;
    check = 8'd0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ column72(bit_index);
      end
    end
    return check;
  endfunction

  // ---------------------------------------------------------------------------
  // Modulo-3 residue as a balanced tree
  // ---------------------------------------------------------------------------

  // Same value as res_word32, summed pairwise to keep the depth at four adders
  function automatic logic [1:0] res_word32_tree(input logic [31:0] word);
    logic [1:0] level [16];
    for (int digit = 0; digit < 16; digit++) begin
      level[digit] = (word[2*digit +: 2] == 2'd3) ? 2'd0 : word[2*digit +: 2];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        level[index] = res_add(level[2*index], level[2*index+1]);
      end
    end
    return level[0];
  endfunction

endpackage
