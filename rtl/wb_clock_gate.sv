// ============================================================================
// wb_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module wb_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  // The gate stays open during reset so that a synchronous reset reaches the
  // registers behind it.
  logic enable_or_reset;

  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (clk_gated)
  );

endmodule
