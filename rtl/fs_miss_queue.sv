// ============================================================================
// fs_miss_queue.sv : waiting fetches, replay selection and credits
// ============================================================================

module fs_miss_queue
  import wb_pkg::*;
#(
  parameter int FILL_LINES   = 2,
  parameter int LINE_INDEX_W = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // F3 outcome per bank
  input  logic [1:0]                        result_valid,
  input  logic [1:0]                        result_replay,
  input  logic [1:0][1:0]                   result_outcome,
  input  logic [1:0][LINE_INDEX_W-1:0]      result_line,
  input  logic [1:0]                        result_error,
  input  logic [1:0][1:0]                   result_port,
  input  logic [1:0][HANDLE_W-1:0]          result_handle,
  input  logic [1:0][OFFSET_W-1:0]          result_offset,
  input  logic [1:0][WARP_W-1:0]            result_warp,

  // Fill-buffer events
  input  logic [FILL_LINES-1:0]             line_release,
  input  logic [FILL_LINES-1:0]             line_error,
  input  logic                              line_free,
  output logic [1:0]                        allocate_allowed,

  // Replay candidate
  output logic                              replay_valid,
  output logic [1:0]                        replay_port,
  output logic [HANDLE_W-1:0]               replay_handle,
  output logic [OFFSET_W-1:0]               replay_offset,
  output logic [WARP_W-1:0]                 replay_warp,
  output logic                              replay_error,
  input  logic                              replay_taken,

  // New-fetch credits
  input  logic [1:0]                        issue_new,
  output logic [1:0]                        new_allowed,

  // Retiring handle
  input  logic [HANDLE_W-1:0]               retiring_handle,
  output logic                              holds_handle
);

  localparam int ENTRIES = 8;

  localparam logic [1:0] OUTCOME_DONE  = 2'd0;
  localparam logic [1:0] OUTCOME_WAIT  = 2'd1;
  localparam logic [1:0] OUTCOME_READY = 2'd2;
  localparam logic [1:0] OUTCOME_RETRY = 2'd3;

  // Entry state reuses the outcome codes WAIT, READY and RETRY
  logic [ENTRIES-1:0]                   entry_valid;
  logic [ENTRIES-1:0]                   entry_in_flight;
  logic [ENTRIES-1:0][1:0]              entry_state;
  logic [ENTRIES-1:0][LINE_INDEX_W-1:0] entry_line;
  logic [ENTRIES-1:0]                   entry_error;
  logic [ENTRIES-1:0][1:0]              entry_port;
  logic [ENTRIES-1:0][HANDLE_W-1:0]     entry_handle;
  logic [ENTRIES-1:0][OFFSET_W-1:0]     entry_offset;
  logic [ENTRIES-1:0][WARP_W-1:0]       entry_warp;

  logic [1:0]                           new_miss;
  logic [ENTRIES-1:0]                   free;
  logic [ENTRIES-1:0]                   free_low;
  logic [ENTRIES-1:0]                   free_high;
  logic [1:0][ENTRIES-1:0]              place;
  logic [ENTRIES-1:0]                   retrying;
  logic [ENTRIES-1:0]                   idle;
  logic [ENTRIES-1:0]                   ready_request;
  logic [ENTRIES-1:0]                   retry_request;
  logic [ENTRIES-1:0]                   ready_select;
  logic [ENTRIES-1:0]                   retry_select;
  logic [ENTRIES-1:0]                   select;
  logic                                 candidate_load;
  logic                                 retry_open;
  logic [2:0]                           replay_entry;
  logic [2:0]                           replay_entry_f1;
  logic [2:0]                           replay_entry_f2;
  logic                                 replay_retry;
  logic                                 replay_retry_f1;
  logic                                 replay_retry_f2;
  logic [1:0]                           replay_back;
  logic                                 retry_back;
  logic                                 retry_waiting;
  logic                                 retry_busy;

  logic [3:0]                           credits;
  logic [3:0]                           credits_next;
  logic [1:0]                           credits_returned;
  logic                                 credit_bank;

  // --------------------------------------------------------------------------
  // Placement of new misses
  // --------------------------------------------------------------------------
  // Credits guarantee a free entry for every new fetch in flight. Bank 0
  // takes the lowest free entry and bank 1 the highest.
  assign new_miss[0] = result_valid[0] & ~result_replay[0] & (result_outcome[0] != OUTCOME_DONE);
  assign new_miss[1] = result_valid[1] & ~result_replay[1] & (result_outcome[1] != OUTCOME_DONE);
  assign free        = ~entry_valid;
  assign free_low    = free & (~free + ENTRIES'(1));

  always_comb begin
    free_high = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (free[i]) begin
        free_high = ENTRIES'(1) << i;
      end
    end
  end

  assign place[0] = {ENTRIES{new_miss[0]}} & free_low;
  assign place[1] = {ENTRIES{new_miss[1]}} & free_high;

  // --------------------------------------------------------------------------
  // Replay in flight
  // --------------------------------------------------------------------------
  // One replay starts a cycle at most, and a single entry number follows it
  // through F1 and F2 for either bank.
  always_ff @(posedge clk) begin
    replay_entry_f1 <= replay_entry;
    replay_entry_f2 <= replay_entry_f1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_retry_f1 <= 1'b0;
      replay_retry_f2 <= 1'b0;
    end else begin
      replay_retry_f1 <= replay_retry;
      replay_retry_f2 <= replay_retry_f1;
    end
  end

  assign replay_back = result_valid & result_replay;
  assign retry_back  = |replay_back & replay_retry_f2;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_in_flight <= '0;
      entry_state     <= '0;
      entry_error     <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        // Line installed or failed
        if (entry_valid[i] && entry_state[i] == OUTCOME_WAIT && line_release[entry_line[i]]) begin
          entry_state[i] <= OUTCOME_READY;
          entry_error[i] <= line_error[entry_line[i]];
        end

        // Replay granted
        if (replay_taken && replay_entry == 3'(i)) begin
          entry_in_flight[i] <= 1'b1;
        end

        // Replay or new miss back from F3
        for (int b = 0; b < 2; b++) begin
          if (replay_back[b] && replay_entry_f2 == 3'(i)) begin
            entry_in_flight[i] <= 1'b0;
            entry_state[i]     <= result_outcome[b];
            entry_error[i]     <= result_error[b];
            if (result_outcome[b] == OUTCOME_DONE) begin
              entry_valid[i] <= 1'b0;
            end
          end
          if (place[b][i]) begin
            entry_valid[i]     <= 1'b1;
            entry_in_flight[i] <= 1'b0;
            entry_state[i]     <= result_outcome[b];
            entry_error[i]     <= result_error[b];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (replay_back[b] && replay_entry_f2 == 3'(i)) begin
          entry_line[i] <= result_line[b];
        end
        if (place[b][i]) begin
          entry_line[i]   <= result_line[b];
          entry_port[i]   <= result_port[b];
          entry_handle[i] <= result_handle[b];
          entry_offset[i] <= result_offset[b];
          entry_warp[i]   <= result_warp[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retry precedence
  // --------------------------------------------------------------------------
  // While any entry retries, only the retry replay in flight may allocate a
  // fill-buffer line at F3, and one retry at a time is in flight. A line that
  // is free when a retry is picked therefore stays free until it arrives.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      retrying[i] = entry_valid[i] & (entry_state[i] == OUTCOME_RETRY);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_waiting <= 1'b0;
    end else begin
      retry_waiting <= |retrying;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_busy <= 1'b0;
    end else if (candidate_load && |retry_select) begin
      retry_busy <= 1'b1;
    end else if (retry_back) begin
      retry_busy <= 1'b0;
    end
  end

  assign allocate_allowed = {2{~retry_waiting}} | (replay_back & {2{replay_retry_f2}});

  // --------------------------------------------------------------------------
  // Replay candidate
  // --------------------------------------------------------------------------
  // Retry entries wait for a free fill-buffer line. They have a round-robin
  // of their own, which goes ahead of the ready entries. The candidate is
  // held until F1 takes it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      idle[i] = entry_valid[i] & ~entry_in_flight[i] & ~(replay_valid & (replay_entry == 3'(i)));
    end
  end

  assign candidate_load = ~replay_valid | replay_taken;
  assign retry_open     = candidate_load & line_free & retry_waiting & ~retry_busy;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      retry_request[i] = idle[i] & (entry_state[i] == OUTCOME_RETRY) & retry_open;
      ready_request[i] = idle[i] & (entry_state[i] == OUTCOME_READY) & candidate_load;
    end
  end

  fs_round_robin #(
    .WIDTH (ENTRIES)
  ) u_retry_select (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (retry_request),
    .grant   (retry_select)
  );

  fs_round_robin #(
    .WIDTH (ENTRIES)
  ) u_select (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ready_request & {ENTRIES{~|retry_request}}),
    .grant   (ready_select)
  );

  assign select = retry_select | ready_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_retry <= 1'b0;
      replay_error <= 1'b0;
    end else if (candidate_load) begin
      replay_valid <= |select;
      replay_retry <= |retry_select;
      replay_error <= |(select & entry_error);
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (select[i]) begin
          replay_entry  <= 3'(i);
          replay_port   <= entry_port[i];
          replay_handle <= entry_handle[i];
          replay_offset <= entry_offset[i];
          replay_warp   <= entry_warp[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Every new fetch takes a credit at F1, which comes back when it hits or
  // when its entry is freed. With one credit left it is offered to one bank
  // a cycle, and each offer passes the turn to the other bank, so a bank
  // whose fetch waits gets every second offer however the credits come back.
  always_comb begin
    credits_returned = 2'd0;
    for (int b = 0; b < 2; b++) begin
      if (result_valid[b] && result_outcome[b] == OUTCOME_DONE) begin
        credits_returned = credits_returned + 2'd1;
      end
    end
    credits_next = credits + 4'(credits_returned) - 4'(issue_new[0]) - 4'(issue_new[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 4'(ENTRIES);
      credit_bank <= 1'b0;
      new_allowed <= 2'b00;
    end else begin
      credits        <= credits_next;
      credit_bank    <= credit_bank ^ (credits_next == 4'd1);
      new_allowed[0] <= (credits_next >= 4'd2) | ((credits_next == 4'd1) & credit_bank);
      new_allowed[1] <= (credits_next >= 4'd2) | ((credits_next == 4'd1) & ~credit_bank);
    end
  end

  // --------------------------------------------------------------------------
  // Retiring handle
  // --------------------------------------------------------------------------
  always_comb begin
    holds_handle = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      holds_handle = holds_handle | (entry_valid[e] & (entry_handle[e] == retiring_handle));
    end
  end

endmodule
