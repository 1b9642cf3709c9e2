// ============================================================================
// fs_plru.sv : tree pseudo-LRU state of the 128 sets
// ============================================================================

module fs_plru (
  input  logic            clk,
  input  logic            rst_n,

  // Hits of both banks
  input  logic [1:0]      hit_touch,
  input  logic [1:0][6:0] hit_set,
  input  logic [1:0][1:0] hit_way,

  // Install
  input  logic            install_touch,
  input  logic [6:0]      install_set,
  input  logic [1:0]      install_way,

  // Victim of one set
  input  logic [6:0]      victim_set,
  output logic [1:0]      victim_way
);

  localparam int SETS = 128;

  // Bit 0 picks the half, bit 1 the way in ways 0 and 1, bit 2 the way in
  // ways 2 and 3. Each bit points at the older side.
  logic [SETS-1:0][2:0] tree;
  logic [SETS-1:0][2:0] tree_next;
  logic [2:0]           victim_tree;

  function automatic logic [2:0] touched(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] result;
    result    = state;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------
  // Touches in one cycle apply in the order bank 0, bank 1, install.
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      tree_next[s] = tree[s];
      if (hit_touch[0] && hit_set[0] == 7'(s)) begin
        tree_next[s] = touched(tree_next[s], hit_way[0]);
      end
      if (hit_touch[1] && hit_set[1] == 7'(s)) begin
        tree_next[s] = touched(tree_next[s], hit_way[1]);
      end
      if (install_touch && install_set == 7'(s)) begin
        tree_next[s] = touched(tree_next[s], install_way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree <= '0;
    end else begin
      tree <= tree_next;
    end
  end

  // --------------------------------------------------------------------------
  // Victim
  // --------------------------------------------------------------------------
  assign victim_tree = tree[victim_set];
  assign victim_way  = victim_tree[0] ? {1'b1, victim_tree[2]} : {1'b0, victim_tree[1]};

endmodule
