// ============================================================================
// wb_l15_data_pair.sv : two L1.5 data macros and their read select
// ============================================================================

module wb_l15_data_pair
  import wb_pkg::*;
(
  input  logic               clk,
  input  logic [1:0]         ce,
  input  logic [1:0]         we,
  input  logic [7:0]         addr,
  input  logic [BEAT_W-1:0]  wdata,
  input  logic               select,
  output logic [BEAT_W-1:0]  rdata
);

  logic [BEAT_W-1:0] lower_rdata;
  logic [BEAT_W-1:0] upper_rdata;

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

  // The select sits beside the pair's pin channel, so only one bus leaves it.
  assign rdata = select ? upper_rdata : lower_rdata;

endmodule
