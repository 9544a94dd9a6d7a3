// ============================================================================
// mma_ring_top.sv
// Top segment of the control ring and its crossings
// ============================================================================

module mma_ring_top (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_enable,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        chain_in,
  output logic        ring_out,
  output logic        tile_shift,
  output logic        tile_update,
  output logic        tile_capture,
  output logic        chain_out,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] status,
  output logic        override,
  output logic        parity_arm,
  output logic [7:0]  parity_tag,
  output logic        parity_replay_only
);

  // ---------------------------------------------------------------------------
  // Port registers, broadcast to every tile segment
  // ---------------------------------------------------------------------------
  logic in_first;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tile_shift   <= 1'b0;
      tile_update  <= 1'b0;
      tile_capture <= 1'b0;
    end else begin
      tile_shift   <= ring_enable & ring_shift;
      tile_update  <= ring_enable & ring_update;
      tile_capture <= ring_enable & ring_capture;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_first <= ring_in;
  end

  // ---------------------------------------------------------------------------
  // Second register, matching the one in each tile segment
  // ---------------------------------------------------------------------------
  logic in_second;
  logic shift_second;
  logic update_second;
  logic capture_second;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift_second   <= 1'b0;
      update_second  <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      shift_second   <= tile_shift;
      update_second  <= tile_update;
      capture_second <= tile_capture;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_second <= in_first;
  end

  // ---------------------------------------------------------------------------
  // Shift stage, positions 0 to 31
  // ---------------------------------------------------------------------------
  logic [31:0] shift_bits;
  logic [31:0] status_copy;
  logic        shift_clk;

  mma_clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (capture_second | (shift_second & ~update_second) | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!ring_rst_n) begin
      shift_bits <= '0;
    end else if (capture_second) begin
      shift_bits <= status_copy;
    end else begin
      shift_bits <= {shift_bits[30:0], in_second};
    end
  end

  assign chain_out = shift_bits[31];

  always_ff @(posedge ring_clk) begin
    ring_out <= chain_in;
  end

  // ---------------------------------------------------------------------------
  // Control bits (31 to 11 are reserved and not stored)
  // ---------------------------------------------------------------------------
  logic [10:0] control;
  logic        control_clk;

  mma_clock_gate u_control_gate (
    .clk         (ring_clk),
    .enable      ((update_second & ~capture_second) | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!ring_rst_n) begin
      control <= '0;
    end else begin
      control <= shift_bits[10:0];
    end
  end

  // Tag and replay bit are held stable while the arm bit is 1, so they
  // are read in the clk domain without a synchroniser of their own
  mma_sync u_sync_override (
    .clk      (clk),
    .data_in  (control[0]),
    .data_out (override)
  );

  mma_sync u_sync_arm (
    .clk      (clk),
    .data_in  (control[1]),
    .data_out (parity_arm)
  );

  assign parity_tag         = control[9:2];
  assign parity_replay_only = control[10];

  // ---------------------------------------------------------------------------
  // Status handshake, four-phase
  // ---------------------------------------------------------------------------
  logic        request;
  logic        request_clk;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic [31:0] status_hold;
  logic        hold_clk;
  logic        copy_clk;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_ring) begin
      request <= 1'b1;
    end else if (request && acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  mma_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_clk)
  );

  mma_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (request_clk & ~acknowledge),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_clk;
    end
  end

  mma_sync u_sync_acknowledge (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  mma_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      ((request & acknowledge_ring) | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

endmodule
