// ============================================================================
// fs_round_robin.sv : round-robin arbiter with one-hot grant
// ============================================================================

module fs_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // Requesters above the last grant go first. Requester 0 is never above.
  logic [WIDTH-1:1] upper_mask;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:1] mask_next;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] any_grant;

  assign upper_request = request & {upper_mask, 1'b0};
  assign upper_grant   = upper_request & (~upper_request + WIDTH'(1));
  assign any_grant     = request & (~request + WIDTH'(1));
  assign grant         = (|upper_request) ? upper_grant : any_grant;

  always_comb begin
    for (int i = 1; i < WIDTH; i++) begin
      mask_next[i] = |(grant & ((WIDTH'(1) << i) - WIDTH'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= '0;
    end else if (|request) begin
      upper_mask <= mask_next;
    end
  end

endmodule
