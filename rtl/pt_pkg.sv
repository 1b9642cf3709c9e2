// ============================================================================
// pt_pkg.sv : program table entry layout, check bits and operations
// ============================================================================

package pt_pkg;

  // ---------------------------------------------------------------------------
  // Entry layout
  // ---------------------------------------------------------------------------
  // A row holds {4'b0, check[6:0], state[1:0], length[12:0], base[37:0]}.
  localparam int ENTRY_W      = 53;
  localparam int CHECK_W      = 7;
  localparam int CODE_W       = 60;   // entry and check bits
  localparam int ROW_W        = 64;
  localparam int LENGTH_LSB   = 38;
  localparam int STATE_LSB    = 51;
  localparam int ENTRIES      = 16;   // merge-table entries, one per AXI ID

  // ---------------------------------------------------------------------------
  // Table operations
  // ---------------------------------------------------------------------------
  localparam logic [2:0] TABLE_LOOKUP = 3'd0;
  localparam logic [2:0] TABLE_READ   = 3'd1;
  localparam logic [2:0] TABLE_WRITE  = 3'd2;
  localparam logic [2:0] TABLE_RETIRE = 3'd3;
  localparam logic [2:0] TABLE_FREE   = 3'd4;

  localparam logic [3:0] STATUS_ECC_ERROR = 4'd5;

  // ---------------------------------------------------------------------------
  // SEC-DED code
  // ---------------------------------------------------------------------------
  // Odd-weight columns (35 of weight 3, 18 of weight 5), so an even nonzero
  // syndrome is always a double error. Each check bit covers 27 or 28 bits.
  localparam logic [CHECK_W-1:0] ECC_COLUMN [ENTRY_W] = '{
    7'b0000111, 7'b0001011, 7'b0010011, 7'b0100011, 7'b1000011, 7'b0001101,
    7'b0010101, 7'b0100101, 7'b1000101, 7'b0011001, 7'b0101001, 7'b1001001,
    7'b0110001, 7'b1010001, 7'b1100001, 7'b0001110, 7'b0010110, 7'b0100110,
    7'b1000110, 7'b0011010, 7'b0101010, 7'b1001010, 7'b0110010, 7'b1010010,
    7'b1100010, 7'b0011100, 7'b0101100, 7'b1001100, 7'b0110100, 7'b1010100,
    7'b1100100, 7'b0111000, 7'b1011000, 7'b1101000, 7'b1110000, 7'b0011111,
    7'b0101111, 7'b0110111, 7'b1010111, 7'b1100111, 7'b0111011, 7'b1011011,
    7'b1101011, 7'b0111101, 7'b1011101, 7'b1101101, 7'b1110101, 7'b1111001,
    7'b0111110, 7'b1011110, 7'b1101110, 7'b1110110, 7'b1111010
  };

  function automatic logic [CHECK_W-1:0] ecc_check(input logic [ENTRY_W-1:0] entry);
    logic [CHECK_W-1:0] check;
    check = '0;
    for (int i = 0; i < ENTRY_W; i++) begin
      if (entry[i]) begin
        check = check ^ ECC_COLUMN[i];
      end
    end
    return check;
  endfunction

endpackage
