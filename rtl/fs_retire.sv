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
  input  logic walk_complete
);

  localparam logic [1:0] RETIRE_IDLE  = 2'd0;
  localparam logic [1:0] RETIRE_DRAIN = 2'd1;
  localparam logic [1:0] RETIRE_WALK  = 2'd2;
  localparam logic [1:0] RETIRE_DONE  = 2'd3;

  logic [1:0] state;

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
    end else if (!retire_valid) begin
      state           <= RETIRE_IDLE;
      drain_req_valid <= 1'b0;
      retire_drained  <= 1'b0;
      retire_done     <= 1'b0;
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
            state       <= RETIRE_DONE;
            retire_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
