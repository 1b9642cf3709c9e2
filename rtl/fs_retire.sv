// ============================================================================
// fs_retire.sv : handle retirement, drain request and walk control
// ============================================================================

module fs_retire (
  input  logic clk,
  input  logic rst_n,

  input  logic retire_valid,
  output logic retire_start,
  output logic retire_drained,
  output logic retire_done,
  output logic retirement_seen,

  output logic drain_req_valid,
  input  logic drain_ack,

  output logic walk_request,
  input  logic walk_complete,
  input  logic handle_in_flight
);

  localparam logic [2:0] RETIRE_IDLE  = 3'd0;
  localparam logic [2:0] RETIRE_DRAIN = 3'd1;
  localparam logic [2:0] RETIRE_WALK  = 3'd2;
  localparam logic [2:0] RETIRE_FLUSH = 3'd3;
  localparam logic [2:0] RETIRE_DONE  = 3'd4;

  // The flush needs the handle absent for four cycles in a row, so that a
  // fetch still between F1 and F3 has reached the miss queue or answered.
  localparam logic [1:0] FLUSH_CYCLES = 2'd3;

  logic [2:0] state;
  logic [1:0] clear_count;

  assign retire_start    = (state == RETIRE_IDLE) & retire_valid;
  assign walk_request    = state == RETIRE_WALK;
  assign retirement_seen = state != RETIRE_IDLE;

  // A retirement that ends early, which only a reset elsewhere can cause,
  // drops the drain request and stops the walk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= RETIRE_IDLE;
      drain_req_valid <= 1'b0;
      retire_drained  <= 1'b0;
      retire_done     <= 1'b0;
      clear_count     <= 2'd0;
    end else if (!retire_valid) begin
      state           <= RETIRE_IDLE;
      drain_req_valid <= 1'b0;
      retire_drained  <= 1'b0;
      retire_done     <= 1'b0;
      clear_count     <= 2'd0;
    end else begin
      case (state)
        RETIRE_IDLE: begin
          state           <= RETIRE_DRAIN;
          drain_req_valid <= 1'b1;
        end
        RETIRE_DRAIN: begin
          if (drain_ack) begin
            state           <= RETIRE_WALK;
            drain_req_valid <= 1'b0;
            retire_drained  <= 1'b1;
          end
        end
        RETIRE_WALK: begin
          if (walk_complete) begin
            state       <= RETIRE_FLUSH;
            clear_count <= 2'd0;
          end
        end
        RETIRE_FLUSH: begin
          if (handle_in_flight) begin
            clear_count <= 2'd0;
          end else if (clear_count == FLUSH_CYCLES) begin
            state       <= RETIRE_DONE;
            retire_done <= 1'b1;
          end else begin
            clear_count <= clear_count + 2'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
