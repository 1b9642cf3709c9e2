// ============================================================================
// pt_id_fifo.sv : queue of merge-table entry numbers
// ============================================================================

module pt_id_fifo
  import pt_pkg::*;
#(
  parameter bit START_FULL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [3:0]  push_id,
  input  logic        pop,
  output logic [3:0]  head_id,
  output logic        not_empty
);

  logic [3:0]  slot [ENTRIES];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [4:0]  count;

  assign head_id   = slot[read_pointer];
  assign not_empty = (count != '0);

  // The free list starts with every entry number in order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        slot[i] <= START_FULL ? 4'(i) : 4'd0;
      end
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= START_FULL ? 5'(ENTRIES) : 5'd0;
    end else begin
      if (push) begin
        slot[write_pointer] <= push_id;
        write_pointer       <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

endmodule
