// ============================================================================
// pt_retire.sv : handle retirement sequencer
// ============================================================================

module pt_retire
  import wb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Start and end in the table pipeline
  input  logic                 retire_start,
  input  logic [HANDLE_W-1:0]  retire_start_handle,
  output logic                 free_valid,
  input  logic                 free_grant,
  input  logic                 free_done,

  // Requests of the handle still inside the program table
  input  logic                 handle_busy,

  // Toward the slices and the L1.5
  output logic                 retire_valid,
  output logic [HANDLE_W-1:0]  retire_handle,
  output logic                 retire_free,
  input  logic [3:0]           retire_drained,
  input  logic [3:0]           retire_done,
  output logic                 l15_walk_valid,
  input  logic                 l15_walk_done,
  input  logic                 retire_path_quiet,

  // Status
  output logic                 running,
  output logic                 drained
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FLUSH,
    WALK,
    FREE_ISSUE,
    FREE_WAIT,
    RELEASE
  } step_t;

  step_t       step;
  logic [2:0]  quiet_cycles;
  logic        all_drained;
  logic        all_done;
  logic        path_quiet;

  // ---------------------------------------------------------------------------
  // Quiet window
  // ---------------------------------------------------------------------------
  // Counts cycles in which neither the top nor the program table holds a
  // request or beat of the handle, saturating at 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (!retire_path_quiet || handle_busy) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 3'd4) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  assign path_quiet  = (quiet_cycles == 3'd4);
  assign all_drained = &retire_drained;
  assign all_done    = (&retire_done) && l15_walk_done;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step           <= IDLE;
      retire_valid   <= 1'b0;
      l15_walk_valid <= 1'b0;
      retire_free    <= 1'b0;
      drained        <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (retire_start) begin
            step         <= DRAIN;
            retire_valid <= 1'b1;
          end
        end
        DRAIN: begin
          if (all_drained) begin
            step    <= FLUSH;
            drained <= 1'b1;
          end
        end
        // Fills read before the drain leave the program table before the
        // L1.5 walk starts, so none of them can land behind the walk.
        FLUSH: begin
          if (!handle_busy) begin
            step           <= WALK;
            l15_walk_valid <= 1'b1;
          end
        end
        WALK: begin
          if (all_done && path_quiet) begin
            step <= FREE_ISSUE;
          end
        end
        FREE_ISSUE: begin
          if (free_grant) begin
            step <= FREE_WAIT;
          end
        end
        FREE_WAIT: begin
          if (free_done) begin
            step        <= RELEASE;
            retire_free <= 1'b1;
          end
        end
        RELEASE: begin
          step           <= IDLE;
          retire_valid   <= 1'b0;
          l15_walk_valid <= 1'b0;
          retire_free    <= 1'b0;
          drained        <= 1'b0;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_handle <= '0;
    end else if (step == IDLE && retire_start) begin
      retire_handle <= retire_start_handle;
    end
  end

  assign free_valid = (step == FREE_ISSUE);
  assign running    = (step != IDLE);

endmodule
