// ============================================================================
// wb_pkg.sv : shared widths, codes and ring frame fields
// ============================================================================

package wb_pkg;

  // ---------------------------------------------------------------------------
  // Addressing
  // ---------------------------------------------------------------------------
  localparam int HANDLE_W    = 10;
  localparam int OFFSET_W    = 14;   // 16-byte chunks
  localparam int LINE_W      = 12;   // offset[13:2]
  localparam int WARP_W      = 6;
  localparam int CHUNK_W     = 128;
  localparam int BEAT_W      = 256;
  localparam int PORTS       = 4;    // sub-core ports per slice
  localparam int SLICES      = 4;
  localparam int ADDR_W      = 44;
  localparam int BASE_W      = 38;   // physical line base, address bits 43:6
  localparam int LENGTH_W    = 13;   // program length in lines, 0 to 4096
  localparam int AXI_ID_W    = 4;

  // ---------------------------------------------------------------------------
  // Program table entry state
  // ---------------------------------------------------------------------------
  localparam logic [1:0] STATE_FREE     = 2'd0;
  localparam logic [1:0] STATE_VALID    = 2'd1;
  localparam logic [1:0] STATE_RETIRING = 2'd2;

  // ---------------------------------------------------------------------------
  // Register interface
  // ---------------------------------------------------------------------------
  localparam logic [2:0] OP_READ   = 3'd0;
  localparam logic [2:0] OP_WRITE  = 3'd1;
  localparam logic [2:0] OP_RETIRE = 3'd2;

  localparam logic [1:0] FIELD_ENTRY_LO = 2'd0;
  localparam logic [1:0] FIELD_ENTRY_HI = 2'd1;
  localparam logic [1:0] FIELD_STATUS   = 2'd2;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_BUSY     = 4'd1;
  localparam logic [3:0] STATUS_IN_RESET = 4'd2;
  localparam logic [3:0] STATUS_DENIED   = 4'd3;
  localparam logic [3:0] STATUS_BAD_ADDR = 4'd4;
  localparam logic [3:0] STATUS_ECC      = 4'd5;

  // ---------------------------------------------------------------------------
  // Ring frame header (word 0 of a two-word frame)
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_COMMAND  = 2'b01;
  localparam logic [1:0] KIND_RESPONSE = 2'b10;

  localparam int HDR_KIND_LSB   = 30;  // [31:30]
  localparam int HDR_NODE_LSB   = 27;  // [29:27]
  localparam int HDR_OP_LSB     = 24;  // [26:24]
  localparam int HDR_FIELD_LSB  = 22;  // [23:22]
  localparam int HDR_INDEX_LSB  = 12;  // [21:12]
  localparam int HDR_STATUS_LSB = 8;   // [11:8], responses only
  localparam int HDR_TAG_LSB    = 0;   // [7:0]

  localparam logic [2:0] NODE_PROGRAM_TABLE = 3'd0;
  localparam logic [2:0] NODE_L15           = 3'd1;
  localparam logic [2:0] NODE_SLICE0        = 3'd2;

endpackage
