// ============================================================================
// mma_drain_control.sv
// Drain window, settle wait and credited read strobes
// ============================================================================

module mma_drain_control
  import mma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 drain_commit,
  input  logic                 retry_active,
  input  logic                 abort,
  input  logic                 credit_ok,

  output logic [GRID_ROWS-1:0] tile_drain,
  output logic [GRID_ROWS-1:0] strobe,
  output logic                 strobe_any,
  output logic                 active,
  output logic                 capture_valid,
  output logic [1:0]           capture_row,
  output logic                 capture_last
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_SETTLE,
    DRAIN_READ,
    DRAIN_CLOSE
  } drain_state_t;

  drain_state_t state;
  drain_state_t state_next;
  logic [2:0]   settle;
  logic [5:0]   beat;

  // ---------------------------------------------------------------------------
  // Strobe issue
  // ---------------------------------------------------------------------------
  // A checkpoint error of a scrub read still in flight reaches E4 within the
  // settle time; its retry then holds the strobes until the restore is done
  assign strobe_any = (state == DRAIN_READ) & credit_ok & ~retry_active & ~abort;

  for (genvar row = 0; row < GRID_ROWS; row++) begin : g_strobe
    assign strobe[row] = strobe_any & (beat[5:4] == 2'(row));
  end

  always_comb begin
    state_next = state;
    case (state)
      DRAIN_IDLE: begin
        if (drain_commit) begin
          state_next = DRAIN_SETTLE;
        end
      end
      DRAIN_SETTLE: begin
        if (settle == 3'd4) begin
          state_next = DRAIN_READ;
        end
      end
      DRAIN_READ: begin
        if (strobe_any && (beat == 6'(DRAIN_BEATS - 1))) begin
          state_next = DRAIN_CLOSE;
        end
      end
      default: begin
        state_next = DRAIN_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= DRAIN_IDLE;
      settle     <= 3'd0;
      beat       <= 6'd0;
      tile_drain <= '0;
      active     <= 1'b0;
    end else begin
      state      <= state_next;
      tile_drain <= {GRID_ROWS{state_next != DRAIN_IDLE}};
      active     <= (state_next != DRAIN_IDLE);
      if (state == DRAIN_SETTLE) begin
        settle <= settle + 3'd1;
      end else begin
        settle <= 3'd0;
      end
      if (state == DRAIN_IDLE) begin
        beat <= 6'd0;
      end else if (strobe_any) begin
        beat <= beat + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Strobe pipeline, matching the tile's port and read registers
  // ---------------------------------------------------------------------------
  logic [3:0] strobe_stage [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_stage[0] <= '0;
      strobe_stage[1] <= '0;
      strobe_stage[2] <= '0;
    end else begin
      strobe_stage[0] <= {strobe_any, beat[5:4], beat == 6'(DRAIN_BEATS - 1)};
      strobe_stage[1] <= strobe_stage[0];
      strobe_stage[2] <= strobe_stage[1];
    end
  end

  assign {capture_valid, capture_row, capture_last} = strobe_stage[2];

endmodule
