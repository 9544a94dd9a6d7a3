// ============================================================================
// mma_sync.sv
// Two-flop synchroniser for one bit
// ============================================================================

module mma_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta     <= data_in;
    data_out <= meta;
  end

endmodule
