// ============================================================================
// fakeram7_256x256.v : simulation model of the 256x256 memory macro
// ============================================================================

// A write replaces the row and the read port returns the row as it was before
// the edge. Read data is unknown after a cycle without chip enable.
module fakeram7_256x256 (
  input  wire            clk,
  input  wire            ce_in,
  input  wire            we_in,
  input  wire   [7:0]    addr_in,
  input  wire   [255:0]  wd_in,
  output reg    [255:0]  rd_out
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
