// ============================================================================
// wb_miss_arbiter.sv : round-robin over the slice miss ports
// ============================================================================

module wb_miss_arbiter
  import wb_pkg::*;
#(
  parameter int WAIT_W = 18
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        accept,

  // Slice miss ports
  input  logic [SLICES-1:0]           miss_valid,
  output logic [SLICES-1:0]           miss_ready,
  input  logic [SLICES*HANDLE_W-1:0]  miss_handle,
  input  logic [SLICES*LINE_W-1:0]    miss_line,

  // Lookup toward the L1.5
  output logic                        lookup_valid,
  input  logic                        lookup_issue,
  output logic [1:0]                  lookup_slice,
  output logic [HANDLE_W-1:0]         lookup_handle,
  output logic [LINE_W-1:0]           lookup_line,
  output logic [7:0]                  lookup_set,

  // Lookup outcome
  input  logic                        outcome_valid,
  input  logic [1:0]                  outcome_slice,
  input  logic                        outcome_done,
  input  logic                        outcome_park,
  input  logic                        outcome_retry,
  input  logic [WAIT_W-1:0]           outcome_wait,
  input  logic [WAIT_W-1:0]           wait_pending,
  input  logic                        request_free,

  // Retirement
  input  logic [HANDLE_W-1:0]         retire_handle,
  output logic                        holds_retire_handle
);

  // ---------------------------------------------------------------------------
  // Slot states
  // ---------------------------------------------------------------------------
  localparam logic [2:0] SLOT_EMPTY   = 3'd0;
  localparam logic [2:0] SLOT_REQUEST = 3'd1;
  localparam logic [2:0] SLOT_BUSY    = 3'd2;
  localparam logic [2:0] SLOT_PARKED  = 3'd3;
  localparam logic [2:0] SLOT_RETRY   = 3'd4;

  logic [2:0]          slot_state  [SLICES];
  logic [HANDLE_W-1:0] slot_handle [SLICES];
  logic [LINE_W-1:0]   slot_line   [SLICES];
  logic [WAIT_W-1:0]   slot_wait   [SLICES];

  logic                accepting;
  logic [1:0]          next_slice;
  logic [SLICES-1:0]   requesting;
  logic                grant_valid;
  logic [1:0]          grant;
  logic [1:0]          candidate;
  logic                load_lookup;
  logic [SLICES-1:0]   slot_holds;

  // ---------------------------------------------------------------------------
  // Miss ports
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= accept;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      miss_ready[s] = accepting & (slot_state[s] == SLOT_EMPTY);
      requesting[s] = (slot_state[s] == SLOT_REQUEST);
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------
  always_comb begin
    grant_valid = 1'b0;
    grant       = next_slice;
    candidate   = next_slice;
    for (int k = 0; k < SLICES; k++) begin
      candidate = next_slice + 2'(k);
      if (!grant_valid && requesting[candidate]) begin
        grant_valid = 1'b1;
        grant       = candidate;
      end
    end
  end

  // The L1.5 issues at most every second cycle, so the lookup register is
  // refilled only once it is empty and no issue slot is lost.
  assign load_lookup = grant_valid & ~lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slice   <= 2'd0;
      lookup_valid <= 1'b0;
    end else begin
      if (load_lookup) begin
        next_slice   <= grant + 2'd1;
        lookup_valid <= 1'b1;
      end else if (lookup_issue) begin
        lookup_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_lookup) begin
      lookup_slice  <= grant;
      lookup_handle <= slot_handle[grant];
      lookup_line   <= slot_line[grant];
      lookup_set    <= slot_line[grant][7:0] ^ slot_handle[grant][7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  // A slot keeps its miss until the L1.5 has answered it, so a lookup that
  // must wait returns here and is arbitrated again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        slot_state[s] <= SLOT_EMPTY;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        case (slot_state[s])
          SLOT_EMPTY: begin
            if (miss_valid[s] && miss_ready[s]) begin
              slot_state[s] <= SLOT_REQUEST;
            end
          end
          SLOT_REQUEST: begin
            if (load_lookup && grant == 2'(s)) begin
              slot_state[s] <= SLOT_BUSY;
            end
          end
          SLOT_BUSY: begin
            if (outcome_valid && outcome_slice == 2'(s)) begin
              if (outcome_done) begin
                slot_state[s] <= SLOT_EMPTY;
              end else if (outcome_park) begin
                slot_state[s] <= SLOT_PARKED;
              end else if (outcome_retry) begin
                slot_state[s] <= SLOT_RETRY;
              end
            end
          end
          SLOT_PARKED: begin
            if ((slot_wait[s] & wait_pending) == '0) begin
              slot_state[s] <= SLOT_REQUEST;
            end
          end
          SLOT_RETRY: begin
            if (request_free) begin
              slot_state[s] <= SLOT_REQUEST;
            end
          end
          default: begin
            slot_state[s] <= SLOT_EMPTY;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (miss_valid[s] && miss_ready[s]) begin
        slot_handle[s] <= miss_handle[s*HANDLE_W +: HANDLE_W];
        slot_line[s]   <= miss_line[s*LINE_W +: LINE_W];
      end
      if (outcome_valid && outcome_park && outcome_slice == 2'(s)) begin
        slot_wait[s] <= outcome_wait;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retiring handle
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slot_holds[s] = (miss_valid[s] && miss_handle[s*HANDLE_W +: HANDLE_W] == retire_handle)
                    || (slot_state[s] != SLOT_EMPTY && slot_handle[s] == retire_handle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds_retire_handle <= 1'b0;
    end else begin
      holds_retire_handle <= (|slot_holds) | (lookup_valid & (lookup_handle == retire_handle));
    end
  end

endmodule
