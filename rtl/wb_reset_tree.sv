// ============================================================================
// wb_reset_tree.sv : two-stage registered reset distribution
// ============================================================================

module wb_reset_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  output logic [LEAVES-1:0] rst_n
);

  logic              root;
  logic [LEAVES-1:0] leaf;

  // Root stage
  always_ff @(posedge clk) begin
    root <= rst_sync_n;
  end

  // One register per destination
  always_ff @(posedge clk) begin
    leaf <= {LEAVES{root}};
  end

  assign rst_n = leaf;

endmodule
