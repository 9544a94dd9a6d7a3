// ============================================================================
// mma_replay_buffer.sv
// Replay buffer of accepted, uncommitted operations
// ============================================================================

module mma_replay_buffer
  import mma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    write,
  input  logic [44:0]             write_word,
  input  logic [127:0]            write_row_data,
  input  logic [15:0]             write_row_par,
  input  logic [127:0]            write_col_data,
  input  logic [15:0]             write_col_par,

  input  logic                    free,
  input  logic                    poison,
  input  logic [3:0]              poison_index,

  input  logic [3:0]              read_index,
  output logic [44:0]             read_word,
  output logic [127:0]            read_row_data,
  output logic [15:0]             read_row_par,
  output logic [127:0]            read_col_data,
  output logic [15:0]             read_col_par,
  output logic                    read_poisoned,

  output logic [3:0]              head,
  output logic [3:0]              tail,
  output logic [3:0]              live_count,
  output logic                    live_next_empty,
  output logic [TAG_BITS-1:0]     head_tag,
  output logic                    drain_pending
);

  localparam int DEPTH = REPLAY_DEPTH;

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  logic [44:0]  entry_word     [DEPTH];
  logic [127:0] entry_row_data [DEPTH];
  logic [15:0]  entry_row_par  [DEPTH];
  logic [127:0] entry_col_data [DEPTH];
  logic [15:0]  entry_col_par  [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    mma_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && (tail == entry[3:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [44:0]  word;
    logic [127:0] row_data;
    logic [15:0]  row_par;
    logic [127:0] col_data;
    logic [15:0]  col_par;

    always_ff @(posedge entry_clk) begin
      word     <= write_word;
      row_data <= write_row_data;
      row_par  <= write_row_par;
      col_data <= write_col_data;
      col_par  <= write_col_par;
    end

    assign entry_word[entry]     = word;
    assign entry_row_data[entry] = row_data;
    assign entry_row_par[entry]  = row_par;
    assign entry_col_data[entry] = col_data;
    assign entry_col_par[entry]  = col_par;
  end

  // Select by one-hot compare, so indexes 12 to 15 read zero
  always_comb begin
    read_word     = '0;
    read_row_data = '0;
    read_row_par  = '0;
    read_col_data = '0;
    read_col_par  = '0;
    head_tag      = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == 4'(entry)) begin
        read_word     = entry_word[entry];
        read_row_data = entry_row_data[entry];
        read_row_par  = entry_row_par[entry];
        read_col_data = entry_col_data[entry];
        read_col_par  = entry_col_par[entry];
      end
      if (head == 4'(entry)) begin
        head_tag = entry_word[entry][44:37];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] live_next;
  logic [DEPTH-1:0] poisoned;
  logic [DEPTH-1:0] drain_entry;
  logic [3:0]       head_next;
  logic [3:0]       tail_next;

  function automatic logic [3:0] wrap_increment(input logic [3:0] index);
    return (index == 4'(DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // Entries from head to the poisoned one, in ring order, survive a cancel
  function automatic logic older_or_same(input logic [3:0] entry, input logic [3:0] oldest,
                                         input logic [3:0] newest);
    logic covered;
    if (oldest <= newest) begin
      covered = (entry >= oldest) && (entry <= newest);
    end else begin
      covered = (entry >= oldest) || (entry <= newest);
    end
    return covered;
  endfunction

  always_comb begin
    live_next = live;
    head_next = head;
    tail_next = tail;

    if (poison) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (!older_or_same(4'(entry), head, poison_index)) begin
          live_next[entry] = 1'b0;
        end
      end
      tail_next = wrap_increment(poison_index);
    end

    if (free) begin
      live_next[head] = 1'b0;
      head_next       = wrap_increment(head);
    end

    if (write) begin
      live_next[tail] = 1'b1;
      tail_next       = wrap_increment(tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      head <= 4'd0;
      tail <= 4'd0;
    end else begin
      live <= live_next;
      head <= head_next;
      tail <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poisoned <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (write && (tail == 4'(entry))) begin
          poisoned[entry] <= 1'b0;
        end else if (poison && (poison_index == 4'(entry))) begin
          poisoned[entry] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    read_poisoned = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == 4'(entry)) begin
        read_poisoned = poisoned[entry];
      end
    end
  end

  always_comb begin
    live_count = 4'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      live_count = live_count + {3'd0, live[entry]};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_drain
    assign drain_entry[entry] = live[entry] && (entry_word[entry][3:0] == OP_DRAIN);
  end

  // Nothing is written or cancelled while a retry waits for its last commit,
  // so only the free of the last live entry empties the buffer
  assign drain_pending   = |drain_entry;
  assign live_next_empty = (live_count == 4'd0) || ((live_count == 4'd1) && free);

endmodule
