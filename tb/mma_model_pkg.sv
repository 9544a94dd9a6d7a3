// ============================================================================
// mma_model_pkg.sv
// Bit-exact reference model of the unit
// ============================================================================

package mma_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and encodings
  // ---------------------------------------------------------------------------
  localparam int ROWS        = 16;
  localparam int COLS        = 16;
  localparam int BEATS       = 64;
  localparam int RING_LENGTH = 288;

  localparam logic [3:0] OPCODE_NOP   = 4'h0;
  localparam logic [3:0] OPCODE_MAC   = 4'h1;
  localparam logic [3:0] OPCODE_DRAIN = 4'h2;

  localparam logic [1:0] KIND_RESIDUE    = 2'd0;
  localparam logic [1:0] KIND_PARITY     = 2'd1;
  localparam logic [1:0] KIND_CKPT       = 2'd2;
  localparam logic [1:0] KIND_FATAL      = 2'd3;

  // Accumulators in row-major order, word 16*R + C
  typedef logic [ROWS*COLS-1:0][31:0] image_t;

  typedef struct packed {
    logic         last;
    logic [15:0]  ecc;
    logic [127:0] data;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Operation word
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] op_word(input logic [3:0] opcode, input logic clear,
                                          input logic [15:0] row_mask,
                                          input logic [15:0] col_mask,
                                          input logic [7:0] tag);
    logic [63:0] word;
    word = 64'd0;
    word[3:0]   = opcode;
    word[4]     = clear;
    word[20:5]  = row_mask;
    word[36:21] = col_mask;
    word[44:37] = tag;
    return word;
  endfunction

  function automatic logic [3:0] op_opcode(input logic [63:0] word);
    return word[3:0];
  endfunction

  function automatic logic op_clear(input logic [63:0] word);
    return word[4];
  endfunction

  function automatic logic [15:0] op_row_mask(input logic [63:0] word);
    return word[20:5];
  endfunction

  function automatic logic [15:0] op_col_mask(input logic [63:0] word);
    return word[36:21];
  endfunction

  function automatic logic [7:0] op_tag(input logic [63:0] word);
    return word[44:37];
  endfunction

  // ---------------------------------------------------------------------------
  // Byte parity, odd
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] parity16(input logic [127:0] data);
    logic [15:0] parity;
    for (int k = 0; k < 16; k++) begin
      parity[k] = ~(^data[8*k +: 8]);
    end
    return parity;
  endfunction

  // ---------------------------------------------------------------------------
  // Residues modulo 3, by integer arithmetic
  // ---------------------------------------------------------------------------
  function automatic int mod3(input longint value);
    longint remainder;
    remainder = value % 3;
    if (remainder < 0) begin
      remainder = remainder + 3;
    end
    return int'(remainder);
  endfunction

  function automatic int res_signed8(input logic [7:0] value);
    longint wide;
    wide = longint'($signed(value));
    return mod3(wide);
  endfunction

  function automatic int res_unsigned32(input logic [31:0] value);
    return mod3(longint'({32'd0, value}));
  endfunction

  // Residue of a 32-bit word as the sum of its 2-bit digits
  function automatic int res_digits32(input logic [31:0] value);
    int sum;
    sum = 0;
    for (int digit = 0; digit < 16; digit++) begin
      sum = sum + int'(value[2*digit +: 2]);
    end
    return sum % 3;
  endfunction

  // One accumulate step and the residue that the cell predicts for it
  typedef struct {
    logic [31:0] next;
    logic        carry;
    logic        sign;
    int          predicted;
  } step_t;

  function automatic step_t accumulate(input logic [31:0] acc, input logic clear,
                                       input logic [7:0] a, input logic [7:0] b);
    logic signed [15:0] wide_a;
    logic signed [15:0] wide_b;
    step_t step;
    logic [15:0] product;
    logic [31:0] start;
    logic [32:0] sum;
    int start_res;
    wide_a = 16'($signed(a));
    wide_b = 16'($signed(b));
    product = wide_a * wide_b;
    start = clear ? 32'd0 : acc;
    start_res = clear ? 0 : res_digits32(start);
    sum = {1'b0, start} + {1'b0, {{16{product[15]}}, product}};
    step.next = sum[31:0];
    step.carry = sum[32];
    step.sign = product[15];
    step.predicted = (start_res + res_signed8(a) * res_signed8(b) + int'(step.sign)
                      + 2 * int'(step.carry)) % 3;
    return step;
  endfunction

  // Prediction against direct arithmetic for every operand pair; returns the misses.
  // With broken set, the carry term is left out, so the check itself is seen to fail.
  function automatic int check_residue_prediction(input logic [31:0] seed, input logic broken);
    int misses;
    logic [31:0] state;
    logic [31:0] starts [7];
    step_t step;
    int predicted;
    misses = 0;
    state = seed | 32'd1;
    starts[0] = 32'h0000_0000;
    starts[1] = 32'h0000_0001;
    starts[2] = 32'h7FFF_FFFF;
    starts[3] = 32'h8000_0000;
    starts[4] = 32'hFFFF_FFFF;
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        starts[5] = state;
        starts[6] = ~state;
        for (int k = 0; k < 8; k++) begin
          logic clear;
          clear = (k == 7);
          step = accumulate(starts[(k == 7) ? 0 : k], clear, 8'(a), 8'(b));
          predicted = step.predicted;
          if (broken) begin
            predicted = ((clear ? 0 : res_digits32(starts[(k == 7) ? 0 : k]))
                         + res_signed8(8'(a)) * res_signed8(8'(b)) + int'(step.sign)) % 3;
          end
          if (predicted != res_unsigned32(step.next)) begin
            misses++;
          end
          if (res_digits32(step.next) != res_unsigned32(step.next)) begin
            misses++;
          end
        end
      end
    end
    return misses;
  endfunction

  // ---------------------------------------------------------------------------
  // Code columns, built once
  // ---------------------------------------------------------------------------
  logic [6:0] columns39 [32];
  logic [7:0] columns72 [64];
  bit         columns_built = 1'b0;

  function automatic void build_columns();
    int count;
    count = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(7'(value)) == 3 && count < 32) begin
        columns39[count] = 7'(value);
        count++;
      end
    end
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        columns72[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 5 && count < 64) begin
        columns72[count] = 8'(value);
        count++;
      end
    end
    columns_built = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED (39,32) checkpoint code
  // ---------------------------------------------------------------------------
  function automatic logic [6:0] column39(input int index);
    if (!columns_built) begin
      build_columns();
    end
    return columns39[index];
  endfunction

  function automatic logic [38:0] encode39(input logic [31:0] data);
    logic [6:0] check;
    check = 7'd0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check = check ^ column39(i);
      end
    end
    return {check, data};
  endfunction

  typedef struct packed {
    logic [31:0] data;
    logic        single;
    logic        uncorrectable;
  } decoded39_t;

  function automatic decoded39_t decode39(input logic [38:0] codeword);
    decoded39_t result;
    logic [6:0] syndrome;
    syndrome = encode39(codeword[31:0])[38:32] ^ codeword[38:32];
    result.data = codeword[31:0];
    result.single = 1'b0;
    result.uncorrectable = 1'b0;
    if (syndrome != 7'd0) begin
      if ($countones(syndrome) == 1) begin
        result.single = 1'b1;
      end else begin
        for (int i = 0; i < 32; i++) begin
          if (syndrome == column39(i)) begin
            result.data[i] = ~result.data[i];
            result.single = 1'b1;
          end
        end
        result.uncorrectable = ~result.single;
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED (72,64) readout code
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] column72(input int index);
    if (!columns_built) begin
      build_columns();
    end
    return columns72[index];
  endfunction

  function automatic logic [7:0] ecc72(input logic [63:0] data);
    logic [7:0] check;
    check = 8'd0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        check = check ^ column72(i);
      end
    end
    return check;
  endfunction

  // Code tables and decoder against their definition; returns the faults found
  function automatic int check_codes();
    int faults;
    logic [6:0] expected39 [32];
    logic [7:0] tail72 [8];
    logic [31:0] data;
    decoded39_t decoded;
    faults = 0;
    expected39 = '{7'd7, 7'd11, 7'd13, 7'd14, 7'd19, 7'd21, 7'd22, 7'd25, 7'd26, 7'd28,
                   7'd35, 7'd37, 7'd38, 7'd41, 7'd42, 7'd44, 7'd49, 7'd50, 7'd52, 7'd56,
                   7'd67, 7'd69, 7'd70, 7'd73, 7'd74, 7'd76, 7'd81, 7'd82, 7'd84, 7'd88,
                   7'd97, 7'd98};
    tail72 = '{8'd31, 8'd47, 8'd55, 8'd59, 8'd61, 8'd62, 8'd79, 8'd87};
    for (int i = 0; i < 32; i++) begin
      if (column39(i) != expected39[i]) begin
        faults++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (column72(56 + i) != tail72[i]) begin
        faults++;
      end
    end
    if (encode39(32'd0) != 39'd0) begin
      faults++;
    end
    data = 32'hC0DE_5A17;
    for (int i = 0; i < 39; i++) begin
      decoded = decode39(encode39(data) ^ (39'd1 << i));
      if (decoded.data != data || !decoded.single || decoded.uncorrectable) begin
        faults++;
      end
      for (int j = i + 1; j < 39; j++) begin
        decoded = decode39(encode39(data) ^ (39'd1 << i) ^ (39'd1 << j));
        if (!decoded.uncorrectable) begin
          faults++;
        end
      end
    end
    return faults;
  endfunction

  // ---------------------------------------------------------------------------
  // Committed state
  // ---------------------------------------------------------------------------
  class mma_model;
    image_t acc;

    function new();
      acc = '0;
    endfunction

    // The initial clear after a core reset leaves every accumulator at zero
    function void reset();
      acc = '0;
    endfunction

    function void commit_mac(input logic [63:0] word, input logic [127:0] row_data,
                             input logic [127:0] col_data);
      step_t step;
      logic [15:0] row_mask;
      logic [15:0] col_mask;
      row_mask = op_row_mask(word);
      col_mask = op_col_mask(word);
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLS; c++) begin
          if (row_mask[r] && col_mask[c]) begin
            step = accumulate(acc[16*r + c], op_clear(word), row_data[8*r +: 8],
                              col_data[8*c +: 8]);
            acc[16*r + c] = step.next;
          end
        end
      end
    endfunction

    function image_t image();
      return acc;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Readout order
  // ---------------------------------------------------------------------------
  function automatic int beat_row(input int beat);
    return 4 * (beat / 16) + (beat % 16) / 4;
  endfunction

  function automatic int beat_col(input int beat, input int tile_col);
    return 4 * tile_col + (beat % 16) % 4;
  endfunction

  function automatic beat_t expected_beat(input image_t state, input int beat);
    beat_t result;
    for (int tile_col = 0; tile_col < 4; tile_col++) begin
      result.data[32*tile_col +: 32] =
        state[16*beat_row(beat) + beat_col(beat, tile_col)];
    end
    result.ecc[7:0]  = ecc72(result.data[63:0]);
    result.ecc[15:8] = ecc72(result.data[127:64]);
    result.last = (beat == BEATS - 1);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring segments
  // ---------------------------------------------------------------------------
  function automatic int tile_base(input int tile_row, input int tile_col);
    return 32 + 16 * (4 * tile_row + tile_col);
  endfunction

  function automatic logic [15:0] tile_control(input logic override, input logic arm,
                                               input logic [1:0] kind, input int cell_number,
                                               input int bit_index);
    logic [15:0] control;
    control = 16'd0;
    control[0] = override;
    control[1] = arm;
    control[3:2] = kind;
    control[7:4] = 4'(cell_number);
    control[13:8] = 6'(bit_index);
    return control;
  endfunction

  function automatic logic [31:0] top_control(input logic override, input logic arm,
                                              input logic [7:0] tag, input logic replay_only);
    logic [31:0] control;
    control = 32'd0;
    control[0] = override;
    control[1] = arm;
    control[9:2] = tag;
    control[10] = replay_only;
    return control;
  endfunction

endpackage
