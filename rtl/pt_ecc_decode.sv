// ============================================================================
// pt_ecc_decode.sv : entry correction from the syndrome
// ============================================================================

module pt_ecc_decode
  import pt_pkg::*;
(
  input  logic [ENTRY_W-1:0]  data,
  input  logic [CHECK_W-1:0]  syndrome,
  output logic [ENTRY_W-1:0]  entry,
  output logic                corrected,
  output logic                uncorrectable
);

  logic [ENTRY_W-1:0]  flip;
  logic [CHECK_W-1:0]  check_flip;
  logic                syndrome_zero;

  // Error position
  always_comb begin
    for (int i = 0; i < ENTRY_W; i++) begin
      flip[i] = (syndrome == ECC_COLUMN[i]);
    end
    for (int j = 0; j < CHECK_W; j++) begin
      check_flip[j] = (syndrome == CHECK_W'(1 << j));
    end
  end

  assign syndrome_zero = (syndrome == '0);
  assign entry         = data ^ flip;

  // A syndrome that matches no column has more than one bit in error.
  assign corrected     = (|flip) | (|check_flip);
  assign uncorrectable = !syndrome_zero && !corrected;

endmodule
