// ============================================================================
// fs_miss_resolve.sv : F3 outcome of each bank's lookup
// ============================================================================

module fs_miss_resolve
  import wb_pkg::*;
#(
  parameter int FILL_LINES   = 2,
  parameter int LINE_INDEX_W = 1
) (
  // F2 hit registers
  input  logic [1:0]                           hit_valid,
  input  logic [1:0]                           hit_new,
  input  logic [1:0]                           hit,
  input  logic [1:0]                           hit_error,
  input  logic [1:0][HANDLE_W-1:0]             hit_handle,
  input  logic [1:0][OFFSET_W-1:0]             hit_offset,

  // Fill-buffer lines
  input  logic [FILL_LINES-1:0]                line_busy,
  input  logic [FILL_LINES-1:0][HANDLE_W-1:0]  line_handle,
  input  logic [FILL_LINES-1:0][LINE_W-1:0]    line_line,
  input  logic [FILL_LINES-1:0]                line_error,
  input  logic [FILL_LINES-1:0]                line_release,
  input  logic [1:0]                           allocate_allowed,

  // Outcome
  output logic [1:0]                           respond,
  output logic [1:0][1:0]                      outcome,
  output logic [1:0][LINE_INDEX_W-1:0]         outcome_line,
  output logic [1:0]                           outcome_error,
  output logic [1:0]                           allocate,
  output logic [1:0][LINE_INDEX_W-1:0]         allocate_index,
  output logic                                 line_free,

  // Counter events
  output logic [1:0]                           count_hit,
  output logic [1:0]                           count_miss,
  output logic [1:0]                           count_error
);

  localparam logic [1:0] OUTCOME_DONE  = 2'd0;
  localparam logic [1:0] OUTCOME_WAIT  = 2'd1;
  localparam logic [1:0] OUTCOME_READY = 2'd2;
  localparam logic [1:0] OUTCOME_RETRY = 2'd3;

  logic [1:0]                         miss;
  logic [1:0][FILL_LINES-1:0]         match;
  logic [1:0]                         joined;
  logic [1:0][LINE_INDEX_W-1:0]       join_index;
  logic [1:0]                         join_release;
  logic [1:0]                         join_error;
  logic                               same_line;
  logic                               follow;
  logic [FILL_LINES-1:0]              free;
  logic [FILL_LINES-1:0]              free_first;
  logic [FILL_LINES-1:0]              free_rest;
  logic [FILL_LINES-1:0]              free_second;
  logic [LINE_INDEX_W-1:0]            first_index;
  logic [LINE_INDEX_W-1:0]            second_index;

  // --------------------------------------------------------------------------
  // Lookup result
  // --------------------------------------------------------------------------
  // An error replay answers with fetch_rsp_error whatever the tags say.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      respond[b]     = hit_valid[b] & (hit[b] | hit_error[b]);
      miss[b]        = hit_valid[b] & ~hit[b] & ~hit_error[b];
      count_hit[b]   = hit_valid[b] & hit_new[b] & hit[b];
      count_miss[b]  = hit_valid[b] & hit_new[b] & ~hit[b];
      count_error[b] = hit_valid[b] & hit_error[b];
    end
  end

  // --------------------------------------------------------------------------
  // Match against fill-buffer lines
  // --------------------------------------------------------------------------
  // A line stays busy up to and including the cycle in which its tag row is
  // written. A fetch that read the old row reaches F3 by then, finds the
  // line releasing and replays instead of allocating it again.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      join_index[b] = '0;
      for (int f = 0; f < FILL_LINES; f++) begin
        match[b][f]   = line_busy[f]
                      & (line_handle[f] == hit_handle[b])
                      & (line_line[f] == hit_offset[b][13:2]);
        join_index[b] = join_index[b] | ({LINE_INDEX_W{match[b][f]}} & LINE_INDEX_W'(f));
      end
      joined[b]       = |match[b];
      join_release[b] = |(match[b] & line_release);
      join_error[b]   = |(match[b] & line_release & line_error);
    end
  end

  // --------------------------------------------------------------------------
  // Free lines
  // --------------------------------------------------------------------------
  always_comb begin
    free        = ~line_busy;
    free_first  = free & (~free + FILL_LINES'(1));
    free_rest   = free & ~free_first;
    free_second = free_rest & (~free_rest + FILL_LINES'(1));
    first_index  = '0;
    second_index = '0;
    for (int f = 0; f < FILL_LINES; f++) begin
      first_index  = first_index  | ({LINE_INDEX_W{free_first[f]}}  & LINE_INDEX_W'(f));
      second_index = second_index | ({LINE_INDEX_W{free_second[f]}} & LINE_INDEX_W'(f));
    end
  end

  assign line_free = |free;

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------
  // Bank 1 follows bank 0 when both miss one unknown line in the same cycle.
  // A bank that may not allocate retries unless it joins a busy line.
  assign same_line = (hit_handle[0] == hit_handle[1]) & (hit_offset[0][13:2] == hit_offset[1][13:2]);
  assign follow    = miss[0] & ~joined[0] & same_line & allocate_allowed[0];

  always_comb begin
    allocate       = 2'b00;
    allocate_index = '0;
    for (int b = 0; b < 2; b++) begin
      outcome[b]       = OUTCOME_DONE;
      outcome_line[b]  = join_index[b];
      outcome_error[b] = hit_valid[b] & hit_error[b];
    end

    // Bank 0
    if (miss[0]) begin
      if (joined[0] && join_release[0]) begin
        outcome[0]       = OUTCOME_READY;
        outcome_error[0] = join_error[0];
      end else if (joined[0]) begin
        outcome[0] = OUTCOME_WAIT;
      end else if (allocate_allowed[0] && |free_first) begin
        outcome[0]        = OUTCOME_WAIT;
        outcome_line[0]   = first_index;
        allocate[0]       = 1'b1;
        allocate_index[0] = first_index;
      end else begin
        outcome[0] = OUTCOME_RETRY;
      end
    end

    // Bank 1
    if (miss[1]) begin
      if (joined[1] && join_release[1]) begin
        outcome[1]       = OUTCOME_READY;
        outcome_error[1] = join_error[1];
      end else if (joined[1]) begin
        outcome[1] = OUTCOME_WAIT;
      end else if (follow) begin
        outcome[1]      = allocate[0] ? OUTCOME_WAIT : OUTCOME_RETRY;
        outcome_line[1] = first_index;
      end else if (allocate_allowed[1] && allocate[0] && |free_second) begin
        outcome[1]        = OUTCOME_WAIT;
        outcome_line[1]   = second_index;
        allocate[1]       = 1'b1;
        allocate_index[1] = second_index;
      end else if (allocate_allowed[1] && !allocate[0] && |free_first) begin
        outcome[1]        = OUTCOME_WAIT;
        outcome_line[1]   = first_index;
        allocate[1]       = 1'b1;
        allocate_index[1] = first_index;
      end else begin
        outcome[1] = OUTCOME_RETRY;
      end
    end
  end

endmodule
