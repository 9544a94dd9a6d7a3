// ============================================================================
// reset_x_bad.sv
// Error output from a flop without reset
// ============================================================================

module reset_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic err_valid,
  output logic ring_out
);

  always_ff @(posedge clk) begin
    err_valid <= ~err_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
    end else begin
      ring_out <= ~ring_out;
    end
  end

endmodule
