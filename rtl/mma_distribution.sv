// ============================================================================
// mma_distribution.sv
// Distribution register I2 feeding the tile rows and columns
// ============================================================================

module mma_distribution
  import mma_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            override,

  input  logic                            mac_valid,
  input  logic                            clear,
  input  logic [ARRAY_ROWS-1:0]           row_mask,
  input  logic [ARRAY_COLS-1:0]           col_mask,
  input  logic [ARRAY_ROWS-1:0]           row_enable,
  input  logic [ARRAY_COLS-1:0]           col_enable,
  input  logic [8*ARRAY_ROWS-1:0]         row_data,
  input  logic [2*ARRAY_ROWS-1:0]         row_res,
  input  logic [8*ARRAY_COLS-1:0]         col_data,
  input  logic [2*ARRAY_COLS-1:0]         col_res,
  input  logic [GRID_ROWS-1:0]            strobe,

  output logic [GRID_ROWS-1:0]            tile_valid,
  output logic [GRID_ROWS-1:0]            tile_clear,
  output logic [ARRAY_ROWS-1:0]           tile_row_mask,
  output logic [ARRAY_COLS-1:0]           tile_col_mask,
  output logic [8*ARRAY_ROWS-1:0]         tile_row_data,
  output logic [2*ARRAY_ROWS-1:0]         tile_row_res,
  output logic [8*ARRAY_COLS-1:0]         tile_col_data,
  output logic [2*ARRAY_COLS-1:0]         tile_col_res
);

  // ---------------------------------------------------------------------------
  // Valid and read strobes, one copy per tile row
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= {GRID_ROWS{mac_valid}} | strobe;
    end
  end

  // ---------------------------------------------------------------------------
  // Masks and clear
  // ---------------------------------------------------------------------------
  logic control_clk;

  mma_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (mac_valid | override),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    tile_clear    <= {GRID_ROWS{clear}};
    tile_row_mask <= row_mask;
    tile_col_mask <= col_mask;
  end

  // ---------------------------------------------------------------------------
  // Operand bytes, held while their row or column is masked
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < ARRAY_ROWS; k++) begin : g_row_byte
    logic byte_clk;

    mma_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[k] | override),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    logic [7:0] value;
    logic [1:0] residue;

    always_ff @(posedge byte_clk) begin
      value   <= row_data[8*k +: 8];
      residue <= row_res[2*k +: 2];
    end

    assign tile_row_data[8*k +: 8] = value;
    assign tile_row_res[2*k +: 2]  = residue;
  end

  for (genvar k = 0; k < ARRAY_COLS; k++) begin : g_col_byte
    logic byte_clk;

    mma_clock_gate u_gate (
      .clk         (clk),
      .enable      (col_enable[k] | override),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    logic [7:0] value;
    logic [1:0] residue;

    always_ff @(posedge byte_clk) begin
      value   <= col_data[8*k +: 8];
      residue <= col_res[2*k +: 2];
    end

    assign tile_col_data[8*k +: 8] = value;
    assign tile_col_res[2*k +: 2]  = residue;
  end

endmodule
