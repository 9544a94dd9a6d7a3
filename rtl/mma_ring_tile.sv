// ============================================================================
// mma_ring_tile.sv
// Tile segment of the control ring
// ============================================================================

module mma_ring_tile (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] status,
  output logic        gate_override,
  output logic        inject_arm,
  output logic [15:0] control
);

  // ---------------------------------------------------------------------------
  // Second input register
  // ---------------------------------------------------------------------------
  logic ring_rst_q_n;
  logic shift_q;
  logic update_q;
  logic capture_q;

  always_ff @(posedge ring_clk) begin
    ring_rst_q_n <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      shift_q   <= 1'b0;
      update_q  <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      shift_q   <= ring_shift;
      update_q  <= ring_update;
      capture_q <= ring_capture;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift stage
  // ---------------------------------------------------------------------------
  logic        clk_shift;
  logic [15:0] shift_stage;
  logic [15:0] status_copy;

  // Capture beats update, and update beats shift
  mma_clock_gate u_gate_shift (
    .clk         (ring_clk),
    .enable      (capture_q | (shift_q & ~update_q) | ~ring_rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    if (!ring_rst_q_n) begin
      shift_stage <= '0;
    end else if (capture_q) begin
      shift_stage <= status_copy;
    end else begin
      shift_stage <= {shift_stage[14:0], ring_in};
    end
  end

  assign ring_out = shift_stage[15];

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------
  logic clk_control;

  mma_clock_gate u_gate_control (
    .clk         (ring_clk),
    .enable      ((update_q & ~capture_q) | ~ring_rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (!ring_rst_q_n) begin
      control <= '0;
    end else begin
      control <= shift_stage;
    end
  end

  // ---------------------------------------------------------------------------
  // Control synchronisers into clk
  // ---------------------------------------------------------------------------
  mma_sync u_sync_override (
    .clk      (clk),
    .data_in  (control[0]),
    .data_out (gate_override)
  );

  mma_sync u_sync_arm (
    .clk      (clk),
    .data_in  (control[1]),
    .data_out (inject_arm)
  );

  // ---------------------------------------------------------------------------
  // Status handshake, clk side
  // ---------------------------------------------------------------------------
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        clk_snapshot;
  logic        snapshot_load;
  logic [15:0] snapshot;

  mma_sync u_sync_acknowledge (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign snapshot_load = ~request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (snapshot_load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  mma_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (clk_snapshot)
  );

  // Held from the request until the acknowledge returns, so the ring side reads it stable
  always_ff @(posedge clk_snapshot) begin
    snapshot <= status;
  end

  // ---------------------------------------------------------------------------
  // Status handshake, ring side
  // ---------------------------------------------------------------------------
  logic clk_copy;
  logic copy_load;

  mma_sync u_sync_request (
    .clk      (ring_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign copy_load = request_sync & ~acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  mma_clock_gate u_gate_copy (
    .clk         (ring_clk),
    .enable      (copy_load | ~ring_rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    if (!ring_rst_q_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= snapshot;
    end
  end

endmodule
