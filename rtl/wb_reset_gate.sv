// ============================================================================
// wb_reset_gate.sv : handshake outputs held low by the raw reset
// ============================================================================

module wb_reset_gate #(
  parameter int WIDTH = 1
) (
  input  logic             rst_async_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The raw pin is used on purpose. The partitions see the reset only after
  // the synchronizer and the reset tree, so these outputs are forced low here
  // from the moment rst_n falls.
  assign q = d & {WIDTH{rst_async_n}};

endmodule
