// ============================================================================
// fs_issue.sv : F1 arbitration of ports and replays onto banks
// ============================================================================

module fs_issue
  import wb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Port heads (F0)
  input  logic [PORTS-1:0]                  head_valid,
  input  logic [PORTS-1:0][HANDLE_W-1:0]    head_handle,
  input  logic [PORTS-1:0][OFFSET_W-1:0]    head_offset,
  input  logic [PORTS-1:0][WARP_W-1:0]      head_warp,
  output logic [PORTS-1:0]                  pop,

  // Replay candidate
  input  logic                              replay_valid,
  input  logic [1:0]                        replay_port,
  input  logic [HANDLE_W-1:0]               replay_handle,
  input  logic [OFFSET_W-1:0]               replay_offset,
  input  logic [WARP_W-1:0]                 replay_warp,
  input  logic                              replay_error,
  output logic                              replay_taken,

  // Bank availability
  input  logic                              maintenance_busy,
  input  logic [1:0]                        new_allowed,

  // Granted fetch per bank
  output logic [1:0]                        issue_valid,
  output logic [1:0]                        issue_new,
  output logic [1:0][1:0]                   issue_port,
  output logic [1:0][HANDLE_W-1:0]          issue_handle,
  output logic [1:0][OFFSET_W-1:1]          issue_offset,
  output logic [1:0][WARP_W-1:0]            issue_warp,
  output logic [1:0]                        issue_replay,
  output logic [1:0]                        issue_error
);

  logic [PORTS-1:0]      replay_here;
  logic [PORTS-1:0]      candidate_valid;
  logic [PORTS-1:0]      candidate_bank;
  logic [1:0][PORTS-1:0] request;
  logic [1:0][PORTS-1:0] grant;
  logic [1:0]            replay_granted;

  // --------------------------------------------------------------------------
  // One candidate per port
  // --------------------------------------------------------------------------
  // A port with a replay waiting offers only the replay, so no port can win
  // both banks in one cycle and its response register never sees two fetches.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      replay_here[p]     = replay_valid & (replay_port == 2'(p));
      candidate_bank[p]  = replay_here[p] ? replay_offset[0] : head_offset[p][0];
      candidate_valid[p] = replay_here[p] | (head_valid[p] & new_allowed[head_offset[p][0]]);
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbiters
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = candidate_valid[p] & (candidate_bank[p] == 1'(b)) & ~maintenance_busy;
      end
    end

    fs_round_robin #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .grant   (grant[b])
    );
  end

  // --------------------------------------------------------------------------
  // Granted fetch
  // --------------------------------------------------------------------------
  // Offset bit 0 is the bank and is not passed on.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      replay_granted[b] = |(grant[b] & replay_here);
      issue_valid[b]    = |grant[b];
      issue_new[b]      = issue_valid[b] & ~replay_granted[b];
      issue_replay[b]   = replay_granted[b];
      issue_error[b]    = replay_granted[b] & replay_error;
      issue_port[b]     = 2'd0;
      issue_handle[b]   = '0;
      issue_offset[b]   = '0;
      issue_warp[b]     = '0;
      for (int p = 0; p < PORTS; p++) begin
        issue_port[b]   = issue_port[b]   | ({2{grant[b][p]}} & 2'(p));
        issue_handle[b] = issue_handle[b] | ({HANDLE_W{grant[b][p]}} & head_handle[p]);
        issue_offset[b] = issue_offset[b] | ({(OFFSET_W-1){grant[b][p]}} & head_offset[p][OFFSET_W-1:1]);
        issue_warp[b]   = issue_warp[b]   | ({WARP_W{grant[b][p]}} & head_warp[p]);
      end
      if (replay_granted[b]) begin
        issue_handle[b] = replay_handle;
        issue_offset[b] = replay_offset[OFFSET_W-1:1];
        issue_warp[b]   = replay_warp;
      end
    end
  end

  assign replay_taken = |replay_granted;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pop[p] = (grant[0][p] | grant[1][p]) & ~replay_here[p];
    end
  end

endmodule
