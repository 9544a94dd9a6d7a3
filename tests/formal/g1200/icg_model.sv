// ============================================================================
// icg_model.sv
// Behavioural model of the kit clock gate for proofs
// ============================================================================

// The enable latch is open while CLK is low, so GCLK rises with CLK only where
// ENA or SE was high at the end of the low phase.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
