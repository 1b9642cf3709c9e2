// ============================================================================
// wb_l15_data_pair.sv : two L1.5 data macros and their read register
// ============================================================================

module wb_l15_data_pair
  import wb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         ce,
  input  logic [1:0]         we,
  input  logic [7:0]         addr,
  input  logic [BEAT_W-1:0]  wdata,
  output logic [BEAT_W-1:0]  rdata
);

  logic [BEAT_W-1:0] lower_rdata;
  logic [BEAT_W-1:0] upper_rdata;
  logic              read_valid;
  logic              read_upper;
  logic              read_clk;

  wb_sram_256x256 u_sram_lower (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr),
    .wdata (wdata),
    .rdata (lower_rdata)
  );

  wb_sram_256x256 u_sram_upper (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr),
    .wdata (wdata),
    .rdata (upper_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------
  // Only the hit way is read, so at most one macro of the pair reads in a
  // cycle and the select follows from its enable. The register sits beside
  // the pin channel, and only its 256 bits travel toward the die center.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_upper <= 1'b0;
    end else begin
      read_valid <= |(ce & ~we);
      read_upper <= ce[1] & ~we[1];
    end
  end

  wb_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= read_upper ? upper_rdata : lower_rdata;
  end

endmodule
