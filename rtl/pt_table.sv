// ============================================================================
// pt_table.sv : entry macros, read pipeline and write-back
// ============================================================================

module pt_table
  import wb_pkg::*;
  import pt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 init_done,

  // Lookup from the request queue
  input  logic                 lookup_valid,
  input  logic [HANDLE_W-1:0]  lookup_handle,
  input  logic [LINE_W-1:0]    lookup_line,
  output logic                 lookup_grant,

  // Register command
  input  logic                 command_valid,
  input  logic [2:0]           command_op,
  input  logic [HANDLE_W-1:0]  command_handle,
  input  logic                 command_high,
  input  logic [ENTRY_W-1:0]   command_entry,
  input  logic [CHECK_W-1:0]   command_inject,
  output logic                 command_grant,
  output logic                 command_done,
  output logic [3:0]           command_status,
  output logic [31:0]          command_rdata,

  // Retirement
  input  logic                 retire_running,
  input  logic                 retire_drained,
  input  logic [HANDLE_W-1:0]  retire_handle,
  input  logic                 free_valid,
  output logic                 free_grant,
  output logic                 free_done,
  output logic                 retire_start,
  output logic [HANDLE_W-1:0]  retire_start_handle,
  output logic                 retire_lookup_pending,

  // Lookup in stage D and its result toward the merge table
  output logic [HANDLE_W-1:0]  next_handle,
  output logic [LINE_W-1:0]    next_line,
  output logic                 result_valid,
  output logic [HANDLE_W-1:0]  result_handle,
  output logic [LINE_W-1:0]    result_line,
  output logic                 result_error,
  output logic                 result_install,
  output logic [BASE_W-1:0]    result_base,

  // Check events
  output logic                 ecc_corrected,
  output logic                 ecc_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                 init_active;
  logic [7:0]           init_row;

  logic                 write_valid;
  logic [HANDLE_W-1:0]  write_handle;   // handle of the operation that left stage D
  logic [ENTRY_W-1:0]   write_entry;
  logic [CHECK_W-1:0]   write_inject;
  logic                 recent_valid;
  logic [HANDLE_W-1:0]  recent_handle;
  logic [ENTRY_W-1:0]   recent_entry;
  logic [ENTRY_W-1:0]   older_entry;

  logic                 read_open;
  logic                 issue_valid;
  logic [2:0]           issue_op;
  logic [HANDLE_W-1:0]  issue_handle;

  logic                 access_valid;
  logic [1:0]           access_macro;
  logic [3:0]           macro_ce;
  logic                 macro_we;
  logic [7:0]           macro_addr;
  logic [ROW_W-1:0]     macro_wdata;
  logic [ROW_W-1:0]     macro_rdata [4];

  logic                 b_valid;
  logic [2:0]           b_op;
  logic [HANDLE_W-1:0]  b_handle;
  logic [3:0]           b_macro;
  logic [LINE_W-1:0]    b_line;
  logic [CODE_W-1:0]    b_row;

  logic                 c_valid;
  logic [2:0]           c_op;
  logic [HANDLE_W-1:0]  c_handle;
  logic [LINE_W-1:0]    c_line;
  logic [ENTRY_W-1:0]   c_data;
  logic [CHECK_W-1:0]   c_syndrome;
  logic [ENTRY_W-1:0]   c_entry;
  logic                 c_corrected;
  logic                 c_uncorrectable;

  logic                 d_valid;
  logic [2:0]           d_op;
  logic [HANDLE_W-1:0]  d_handle;
  logic [LINE_W-1:0]    d_line;
  logic [ENTRY_W-1:0]   d_entry;
  logic                 d_corrected;
  logic                 d_uncorrectable;
  logic                 d_forward_write;
  logic                 d_forward_recent;
  logic                 d_forward_older;

  logic                 forward_write;
  logic                 forwarded;
  logic [ENTRY_W-1:0]   entry;
  logic                 corrected;
  logic                 uncorrectable;
  logic [1:0]           state;
  logic [LENGTH_W-1:0]  length;
  logic                 state_free;
  logic                 state_valid;
  logic                 state_retiring;
  logic                 line_in_range;
  logic                 lookup_served;
  logic [1:0]           command_state;
  logic                 write_allowed;
  logic                 retire_allowed;
  logic                 write_next;
  logic [ENTRY_W-1:0]   write_next_entry;
  logic [3:0]           status_next;
  logic [31:0]          rdata_next;
  logic                 pending_next;

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------
  // Starts one cycle after reset so that the macros are not written while
  // rst_n is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_done   <= 1'b0;
      init_row    <= '0;
    end else begin
      if (!init_active && !init_done) begin
        init_active <= 1'b1;
      end
      if (init_active) begin
        init_row <= init_row + 8'd1;
      end
      if (init_active && init_row == 8'hFF) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage A: port arbitration and macro access
  // ---------------------------------------------------------------------------
  // A write-back takes the port, and no row is read in that cycle.
  assign read_open     = init_done && !write_valid;
  assign command_grant = read_open && command_valid;
  assign free_grant    = read_open && !command_valid && free_valid;
  assign lookup_grant  = read_open && !command_valid && !free_valid && lookup_valid;
  assign issue_valid   = command_grant || free_grant || lookup_grant;

  always_comb begin
    issue_op     = TABLE_LOOKUP;
    issue_handle = lookup_handle;
    if (command_valid) begin
      issue_op     = command_op;
      issue_handle = command_handle;
    end else if (free_valid) begin
      issue_op     = TABLE_FREE;
      issue_handle = retire_handle;
    end
  end

  assign access_valid = write_valid || issue_valid;
  assign access_macro = write_valid ? write_handle[9:8] : issue_handle[9:8];
  assign macro_we     = init_active || write_valid;

  always_comb begin
    if (init_active) begin
      macro_addr = init_row;
    end else if (write_valid) begin
      macro_addr = write_handle[7:0];
    end else begin
      macro_addr = issue_handle[7:0];
    end
  end

  // write_entry resets to zero, which is the FREE row that initialization
  // writes into all four macros at once.
  assign macro_wdata = {{(ROW_W - CODE_W){1'b0}}, ecc_check(write_entry) ^ write_inject, write_entry};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign macro_ce[m] = init_active || (access_valid && access_macro == 2'(m));

    wb_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_op    <= TABLE_LOOKUP;
    end else begin
      b_valid <= issue_valid;
      b_op    <= issue_op;
    end
  end

  always_ff @(posedge clk) begin
    b_handle <= issue_handle;
    b_macro  <= macro_ce;
    b_line   <= lookup_line;
  end

  // ---------------------------------------------------------------------------
  // Stage B: row capture and syndrome
  // ---------------------------------------------------------------------------
  always_comb begin
    b_row = '0;
    for (int m = 0; m < 4; m++) begin
      if (b_macro[m]) begin
        b_row = b_row | macro_rdata[m][CODE_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_op    <= TABLE_LOOKUP;
    end else begin
      c_valid <= b_valid;
      c_op    <= b_op;
    end
  end

  always_ff @(posedge clk) begin
    c_handle   <= b_handle;
    c_line     <= b_line;
    c_data     <= b_row[ENTRY_W-1:0];
    c_syndrome <= b_row[ENTRY_W +: CHECK_W] ^ ecc_check(b_row[ENTRY_W-1:0]);
  end

  // ---------------------------------------------------------------------------
  // Stage C: correction
  // ---------------------------------------------------------------------------
  pt_ecc_decode u_decode (
    .data          (c_data),
    .syndrome      (c_syndrome),
    .entry         (c_entry),
    .corrected     (c_corrected),
    .uncorrectable (c_uncorrectable)
  );

  // Rows written after this read was issued are forwarded in stage D. The
  // write of the operation now in stage D lands in the next cycle, the
  // current write becomes the recent one and the recent one the older one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid          <= 1'b0;
      d_op             <= TABLE_LOOKUP;
      d_corrected      <= 1'b0;
      d_uncorrectable  <= 1'b0;
      d_forward_write  <= 1'b0;
      d_forward_recent <= 1'b0;
      d_forward_older  <= 1'b0;
    end else begin
      d_valid          <= c_valid;
      d_op             <= c_op;
      d_corrected      <= c_corrected;
      d_uncorrectable  <= c_uncorrectable;
      d_forward_write  <= (c_handle == d_handle);
      d_forward_recent <= write_valid && (c_handle == write_handle);
      d_forward_older  <= recent_valid && (c_handle == recent_handle);
    end
  end

  always_ff @(posedge clk) begin
    d_handle <= c_handle;
    d_line   <= c_line;
    d_entry  <= c_entry;
  end

  // ---------------------------------------------------------------------------
  // Stage D: forwarding
  // ---------------------------------------------------------------------------
  assign forward_write = d_forward_write && write_valid;
  assign forwarded     = forward_write || d_forward_recent || d_forward_older;

  always_comb begin
    if (forward_write) begin
      entry = write_entry;
    end else if (d_forward_recent) begin
      entry = recent_entry;
    end else if (d_forward_older) begin
      entry = older_entry;
    end else begin
      entry = d_entry;
    end
  end

  assign next_handle   = d_handle;
  assign next_line     = d_line;
  assign corrected     = d_corrected && !forwarded;
  assign uncorrectable = d_uncorrectable && !forwarded;

  // ---------------------------------------------------------------------------
  // Stage D: decisions
  // ---------------------------------------------------------------------------
  assign state          = entry[STATE_LSB +: 2];
  assign length         = entry[LENGTH_LSB +: LENGTH_W];
  assign state_free     = (state == STATE_FREE);
  assign state_valid    = (state == STATE_VALID);
  assign state_retiring = (state == STATE_RETIRING);
  assign line_in_range  = ({1'b0, d_line} < length);

  // Lookup
  assign lookup_served = !uncorrectable && line_in_range
                      && (state_valid || (state_retiring && !retire_drained));

  // Register commands
  assign command_state  = command_entry[STATE_LSB +: 2];
  assign write_allowed  = (state_free || uncorrectable)
                       && (command_state == STATE_FREE || command_state == STATE_VALID);
  assign retire_allowed = !retire_running && state_valid && !uncorrectable;

  always_comb begin
    write_next       = corrected;
    write_next_entry = entry;
    status_next      = STATUS_OK;
    rdata_next       = '0;
    case (d_op)
      TABLE_READ: begin
        if (uncorrectable) begin
          status_next = STATUS_ECC_ERROR;
        end
        if (command_high) begin
          rdata_next = {10'd0, state, 1'b0, length, entry[37:32]};
        end else begin
          rdata_next = entry[31:0];
        end
      end
      TABLE_WRITE: begin
        if (write_allowed) begin
          write_next       = 1'b1;
          write_next_entry = command_entry;
        end else begin
          status_next = STATUS_DENIED;
        end
      end
      TABLE_RETIRE: begin
        if (retire_running) begin
          status_next = STATUS_BUSY;
        end else if (retire_allowed) begin
          write_next       = 1'b1;
          write_next_entry = {STATE_RETIRING, entry[STATE_LSB-1:0]};
        end else begin
          status_next = STATUS_DENIED;
        end
      end
      TABLE_FREE: begin
        write_next       = 1'b1;
        write_next_entry = {STATE_FREE, entry[STATE_LSB-1:0]};
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Write-back and write history
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_entry  <= '0;
      write_inject <= '0;
      recent_valid <= 1'b0;
    end else begin
      write_valid  <= d_valid && write_next;
      recent_valid <= write_valid;
      if (d_valid && write_next) begin
        write_entry  <= write_next_entry;
        write_inject <= (d_op == TABLE_WRITE) ? command_inject : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_handle  <= d_handle;
    recent_handle <= write_handle;
    recent_entry  <= write_entry;
    older_entry   <= recent_entry;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid      <= 1'b0;
      command_done      <= 1'b0;
      retire_start      <= 1'b0;
      free_done         <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      command_status    <= STATUS_OK;
    end else begin
      result_valid      <= d_valid && d_op == TABLE_LOOKUP;
      command_done      <= d_valid && (d_op == TABLE_READ || d_op == TABLE_WRITE || d_op == TABLE_RETIRE);
      retire_start      <= d_valid && d_op == TABLE_RETIRE && retire_allowed;
      free_done         <= d_valid && d_op == TABLE_FREE;
      ecc_corrected     <= d_valid && corrected;
      ecc_uncorrectable <= d_valid && uncorrectable;
      command_status    <= status_next;
    end
  end

  always_ff @(posedge clk) begin
    result_line    <= d_line;
    result_error   <= !lookup_served;
    result_install <= lookup_served && state_valid;
    result_base    <= entry[BASE_W-1:0];
    command_rdata  <= rdata_next;
  end

  assign result_handle       = write_handle;
  assign retire_start_handle = write_handle;

  // ---------------------------------------------------------------------------
  // Lookups of the retiring handle
  // ---------------------------------------------------------------------------
  assign pending_next = (b_valid && b_op == TABLE_LOOKUP && b_handle == retire_handle)
                     || (c_valid && c_op == TABLE_LOOKUP && c_handle == retire_handle)
                     || (d_valid && d_op == TABLE_LOOKUP && d_handle == retire_handle)
                     || (result_valid && result_handle == retire_handle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_lookup_pending <= 1'b0;
    end else begin
      retire_lookup_pending <= pending_next;
    end
  end

endmodule
