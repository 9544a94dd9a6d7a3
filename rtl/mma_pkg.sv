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
    logic [6:0] column;
    case (index)
      0 : column = 7'd7;
      1 : column = 7'd11;
      2 : column = 7'd13;
      3 : column = 7'd14;
      4 : column = 7'd19;
      5 : column = 7'd21;
      6 : column = 7'd22;
      7 : column = 7'd25;
      8 : column = 7'd26;
      9 : column = 7'd28;
      10: column = 7'd35;
      11: column = 7'd37;
      12: column = 7'd38;
      13: column = 7'd41;
      14: column = 7'd42;
      15: column = 7'd44;
      16: column = 7'd49;
      17: column = 7'd50;
      18: column = 7'd52;
      19: column = 7'd56;
      20: column = 7'd67;
      21: column = 7'd69;
      22: column = 7'd70;
      23: column = 7'd73;
      24: column = 7'd74;
      25: column = 7'd76;
      26: column = 7'd81;
      27: column = 7'd82;
      28: column = 7'd84;
      29: column = 7'd88;
      30: column = 7'd97;
      31: column = 7'd98;
      default: column = 7'd0;
    endcase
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
    logic [7:0] column;
    case (index)
      0 : column = 8'd7;
      1 : column = 8'd11;
      2 : column = 8'd13;
      3 : column = 8'd14;
      4 : column = 8'd19;
      5 : column = 8'd21;
      6 : column = 8'd22;
      7 : column = 8'd25;
      8 : column = 8'd26;
      9 : column = 8'd28;
      10: column = 8'd35;
      11: column = 8'd37;
      12: column = 8'd38;
      13: column = 8'd41;
      14: column = 8'd42;
      15: column = 8'd44;
      16: column = 8'd49;
      17: column = 8'd50;
      18: column = 8'd52;
      19: column = 8'd56;
      20: column = 8'd67;
      21: column = 8'd69;
      22: column = 8'd70;
      23: column = 8'd73;
      24: column = 8'd74;
      25: column = 8'd76;
      26: column = 8'd81;
      27: column = 8'd82;
      28: column = 8'd84;
      29: column = 8'd88;
      30: column = 8'd97;
      31: column = 8'd98;
      32: column = 8'd100;
      33: column = 8'd104;
      34: column = 8'd112;
      35: column = 8'd131;
      36: column = 8'd133;
      37: column = 8'd134;
      38: column = 8'd137;
      39: column = 8'd138;
      40: column = 8'd140;
      41: column = 8'd145;
      42: column = 8'd146;
      43: column = 8'd148;
      44: column = 8'd152;
      45: column = 8'd161;
      46: column = 8'd162;
      47: column = 8'd164;
      48: column = 8'd168;
      49: column = 8'd176;
      50: column = 8'd193;
      51: column = 8'd194;
      52: column = 8'd196;
      53: column = 8'd200;
      54: column = 8'd208;
      55: column = 8'd224;
      56: column = 8'd31;
      57: column = 8'd47;
      58: column = 8'd55;
      59: column = 8'd59;
      60: column = 8'd61;
      61: column = 8'd62;
      62: column = 8'd79;
      63: column = 8'd87;
      default: column = 8'd0;
    endcase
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
