// ============================================================================
// pt_request_queue.sv : L1.5 miss buffer and merge-table credits
// ============================================================================

module pt_request_queue
  import wb_pkg::*;
  import pt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  // Request from the L1.5
  input  logic                 pt_req_valid,
  output logic                 pt_req_ready,
  input  logic [HANDLE_W-1:0]  pt_req_handle,
  input  logic [LINE_W-1:0]    pt_req_line,

  // Toward the table pipeline
  output logic                 lookup_valid,
  output logic [HANDLE_W-1:0]  lookup_handle,
  output logic [LINE_W-1:0]    lookup_line,
  input  logic                 lookup_grant,

  // Credits returned by the merge table
  input  logic                 credit_merged,
  input  logic                 credit_freed,

  // Retirement
  input  logic [HANDLE_W-1:0]  retire_handle,
  output logic                 retire_request_pending
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                 head_valid;
  logic [HANDLE_W-1:0]  head_handle;
  logic [LINE_W-1:0]    head_line;
  logic                 tail_valid;
  logic [HANDLE_W-1:0]  tail_handle;
  logic [LINE_W-1:0]    tail_line;

  logic                 accept;
  logic                 head_load;
  logic                 tail_load;
  logic                 head_valid_next;
  logic                 tail_valid_next;
  logic [4:0]           credits;
  logic [4:0]           credits_next;
  logic                 pending_next;

  // ---------------------------------------------------------------------------
  // Two-entry buffer
  // ---------------------------------------------------------------------------
  assign accept        = pt_req_valid && pt_req_ready;
  assign lookup_valid  = head_valid;
  assign lookup_handle = head_handle;
  assign lookup_line   = head_line;

  // The head refills from the tail, or from the port when the tail is empty.
  assign head_load = (!head_valid || lookup_grant) && (tail_valid || accept);
  assign tail_load = accept && head_valid && !lookup_grant;

  assign head_valid_next = (head_valid && !lookup_grant) || tail_valid || accept;
  assign tail_valid_next = (tail_valid && head_valid && !lookup_grant) || tail_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_handle <= tail_valid ? tail_handle : pt_req_handle;
      head_line   <= tail_valid ? tail_line : pt_req_line;
    end
    if (tail_load) begin
      tail_handle <= pt_req_handle;
      tail_line   <= pt_req_line;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A request takes a merge-table credit when it is accepted and returns it
  // when it merges or when its entry is freed, so every request that reaches
  // the merge table finds a free entry.
  assign credits_next = credits - {4'd0, accept} + {4'd0, credit_merged} + {4'd0, credit_freed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits      <= 5'(ENTRIES);
      pt_req_ready <= 1'b0;
    end else begin
      credits      <= credits_next;
      pt_req_ready <= init_done && credits_next != '0 && !tail_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests of the retiring handle
  // ---------------------------------------------------------------------------
  assign pending_next = (head_valid && head_handle == retire_handle)
                     || (tail_valid && tail_handle == retire_handle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_request_pending <= 1'b0;
    end else begin
      retire_request_pending <= pending_next;
    end
  end

endmodule
