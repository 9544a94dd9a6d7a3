// ============================================================================
// mma_retry_sequencer.sv
// Initial clear, restore and replay sequencing
// ============================================================================

module mma_retry_sequencer
  import mma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 abort,
  input  logic                 fatal_next,
  input  logic                 busy_any,
  input  logic [3:0]           live_count,
  input  logic                 live_next_empty,
  input  logic [3:0]           head,
  input  logic                 poison,
  input  logic                 init_commit,
  input  logic                 init_repeat,

  output logic                 retry_active,
  output logic                 retry_next,
  output logic [GRID_ROWS-1:0] tile_restore,
  output logic                 replay_issue,
  output logic [3:0]           replay_index,
  output logic                 init_issue,
  output logic                 init_done
);

  // ---------------------------------------------------------------------------
  // States
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    RETRY_IDLE,
    RETRY_WAIT,
    RETRY_RESTORE,
    RETRY_REPLAY,
    RETRY_FINISH
  } retry_state_t;

  retry_state_t state;

  // ---------------------------------------------------------------------------
  // Initial clear
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    INIT_WAIT,
    INIT_ISSUE,
    INIT_FLIGHT,
    INIT_DONE
  } init_state_t;

  init_state_t init_state;
  logic [2:0]  init_count;

  // The wait covers the two tile reset stages and the tile's own register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_state <= INIT_WAIT;
      init_count <= 3'd0;
    end else begin
      case (init_state)
        INIT_WAIT: begin
          init_count <= init_count + 3'd1;
          if (init_count == 3'd5) begin
            init_state <= INIT_ISSUE;
          end
        end
        INIT_ISSUE: begin
          if (init_issue) begin
            init_state <= INIT_FLIGHT;
          end
        end
        INIT_FLIGHT: begin
          if (init_commit) begin
            init_state <= INIT_DONE;
          end else if (init_repeat || abort) begin
            init_state <= INIT_ISSUE;
          end
        end
        default: begin
          init_state <= INIT_DONE;
        end
      endcase
    end
  end

  assign init_issue = (init_state == INIT_ISSUE) & (state == RETRY_IDLE) & ~abort;
  assign init_done  = (init_state == INIT_DONE);

  // ---------------------------------------------------------------------------
  // Retry
  // ---------------------------------------------------------------------------
  retry_state_t state_next;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [3:0]   remaining;
  logic [3:0]   remaining_next;
  logic [3:0]   index_next;
  logic         restore_next;

  assign replay_issue = (state == RETRY_REPLAY) & (remaining != 4'd0) & ~poison & ~abort & ~fatal_next;

  always_comb begin
    state_next     = state;
    count_next     = count;
    remaining_next = remaining;
    index_next     = replay_index;
    restore_next   = 1'b0;

    if (fatal_next) begin
      state_next = RETRY_IDLE;
    end else if (abort) begin
      state_next = RETRY_WAIT;
      count_next = 3'd0;
    end else begin
      case (state)
        // Older committed ops finish their checkpoint writes
        RETRY_WAIT: begin
          count_next = count + 3'd1;
          if (count == 3'd1) begin
            state_next   = RETRY_RESTORE;
            count_next   = 3'd0;
            restore_next = 1'b1;
          end
        end

        // err_busy is up at the strip's capture 4 edges after the pulse,
        // so it is read only from then on
        RETRY_RESTORE: begin
          if (count != 3'd4) begin
            count_next = count + 3'd1;
          end else if (!busy_any) begin
            if (live_count == 4'd0) begin
              state_next = RETRY_IDLE;
            end else begin
              state_next     = RETRY_REPLAY;
              remaining_next = live_count;
              index_next     = head;
            end
          end
        end

        RETRY_REPLAY: begin
          if (poison || (remaining == 4'd0)) begin
            state_next     = RETRY_FINISH;
            remaining_next = 4'd0;
          end else begin
            remaining_next = remaining - 4'd1;
            index_next     = (replay_index == 4'(REPLAY_DEPTH - 1)) ? 4'd0 : replay_index + 4'd1;
          end
        end

        RETRY_FINISH: begin
          if (live_next_empty) begin
            state_next = RETRY_IDLE;
          end
        end

        default: begin
          state_next = RETRY_IDLE;
        end
      endcase
    end
  end

  assign retry_next = (state_next != RETRY_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= RETRY_IDLE;
      count        <= 3'd0;
      remaining    <= 4'd0;
      replay_index <= 4'd0;
      retry_active <= 1'b0;
      tile_restore <= '0;
    end else begin
      state        <= state_next;
      count        <= count_next;
      remaining    <= remaining_next;
      replay_index <= index_next;
      retry_active <= retry_next;
      tile_restore <= {GRID_ROWS{restore_next}};
    end
  end

endmodule
