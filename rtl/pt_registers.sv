// ============================================================================
// pt_registers.sv : register commands, status and error counters
// ============================================================================

module pt_registers
  import wb_pkg::*;
  import pt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  // From the ring node
  input  logic                 reg_req_valid,
  input  logic [2:0]           reg_req_op,
  input  logic [1:0]           reg_req_field,
  input  logic [9:0]           reg_req_index,
  input  logic [31:0]          reg_req_wdata,
  output logic                 reg_rsp_valid,
  output logic [3:0]           reg_rsp_status,
  output logic [31:0]          reg_rsp_rdata,

  // Entry commands through the table pipeline
  output logic                 command_valid,
  output logic [2:0]           command_op,
  output logic [HANDLE_W-1:0]  command_handle,
  output logic                 command_high,
  output logic [ENTRY_W-1:0]   command_entry,
  output logic [CHECK_W-1:0]   command_inject,
  input  logic                 command_grant,
  input  logic                 command_done,
  input  logic [3:0]           command_status,
  input  logic [31:0]          command_rdata,

  // Retirement status
  input  logic                 retire_running,
  input  logic [HANDLE_W-1:0]  retire_handle,

  // Counter events
  input  logic                 ecc_corrected,
  input  logic                 ecc_uncorrectable,
  input  logic                 axi_error_event,
  input  logic                 error_fill_event
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                 pending;
  logic                 issued;
  logic [2:0]           op;
  logic [1:0]           field;
  logic [9:0]           index;
  logic [31:0]          wdata;
  logic [31:0]          staged_low;
  logic [CHECK_W-1:0]   inject_mask;
  logic                 set_inject;

  logic [31:0]          corrected_count;
  logic [31:0]          uncorrectable_count;
  logic [31:0]          axi_error_count;
  logic [31:0]          error_fill_count;
  logic [3:0]           count_event;

  logic                 table_command;
  logic                 stage_low;
  logic [2:0]           table_op;
  logic [3:0]           local_status;
  logic [31:0]          local_rdata;
  logic                 local_answer;

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------
  // The node presents nothing before init_done, but a command that still
  // arrives is answered IN_RESET.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      issued  <= 1'b0;
      op      <= OP_READ;
      field   <= FIELD_ENTRY_LO;
      index   <= '0;
      wdata   <= '0;
    end else begin
      if (reg_req_valid && init_done && !pending) begin
        pending <= 1'b1;
        issued  <= 1'b0;
        op      <= reg_req_op;
        field   <= reg_req_field;
        index   <= reg_req_index;
        wdata   <= reg_req_wdata;
      end else if (local_answer || command_done) begin
        pending <= 1'b0;
      end
      if (command_grant) begin
        issued <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  always_comb begin
    table_command = 1'b0;
    stage_low     = 1'b0;
    set_inject    = 1'b0;
    table_op      = TABLE_READ;
    local_status  = STATUS_BAD_ADDR;
    local_rdata   = '0;
    case (op)
      OP_READ: begin
        if (field == FIELD_ENTRY_LO || field == FIELD_ENTRY_HI) begin
          table_command = 1'b1;
          table_op      = TABLE_READ;
        end else if (field == FIELD_STATUS && index <= 10'd5) begin
          local_status = STATUS_OK;
          case (index[2:0])
            3'd0:    local_rdata = {retire_running, 21'd0, retire_handle};
            3'd1:    local_rdata = corrected_count;
            3'd2:    local_rdata = uncorrectable_count;
            3'd3:    local_rdata = axi_error_count;
            3'd4:    local_rdata = error_fill_count;
            default: local_rdata = {25'd0, inject_mask};
          endcase
        end
      end
      OP_WRITE: begin
        if (field == FIELD_ENTRY_LO) begin
          stage_low    = 1'b1;
          local_status = STATUS_OK;
        end else if (field == FIELD_ENTRY_HI) begin
          table_command = 1'b1;
          table_op      = TABLE_WRITE;
        end else if (field == FIELD_STATUS && index == 10'd5) begin
          set_inject   = 1'b1;
          local_status = STATUS_OK;
        end else if (field == FIELD_STATUS && index <= 10'd4) begin
          local_status = STATUS_DENIED;
        end
      end
      OP_RETIRE: begin
        table_command = 1'b1;
        table_op      = TABLE_RETIRE;
      end
      default: begin
      end
    endcase
  end

  assign local_answer   = pending && !table_command;
  assign command_valid  = pending && table_command && !issued;
  assign command_op     = table_op;
  assign command_handle = index;
  assign command_high   = (field == FIELD_ENTRY_HI);
  assign command_entry  = {wdata[21:20], wdata[18:6], wdata[5:0], staged_low};
  assign command_inject = inject_mask;

  // ---------------------------------------------------------------------------
  // Staged low word
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_low <= '0;
    end else if (local_answer && stage_low) begin
      staged_low <= wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Check-bit inversion mask
  // ---------------------------------------------------------------------------
  // Software plants an ECC error with it. The entry write that uses the mask
  // clears it, so each planted error needs its own write of the mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask <= '0;
    end else if (local_answer && set_inject) begin
      inject_mask <= wdata[CHECK_W-1:0];
    end else if (command_done && op == OP_WRITE && command_status == STATUS_OK) begin
      inject_mask <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid  <= 1'b0;
      reg_rsp_status <= STATUS_OK;
      reg_rsp_rdata  <= '0;
    end else begin
      reg_rsp_valid <= (reg_req_valid && !init_done) || local_answer || command_done;
      if (reg_req_valid && !init_done) begin
        reg_rsp_status <= STATUS_IN_RESET;
        reg_rsp_rdata  <= '0;
      end else if (local_answer) begin
        reg_rsp_status <= local_status;
        reg_rsp_rdata  <= local_rdata;
      end else if (command_done) begin
        reg_rsp_status <= command_status;
        reg_rsp_rdata  <= command_rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Events are registered first, which takes them off the fill handshake path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event         <= '0;
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      axi_error_count     <= '0;
      error_fill_count    <= '0;
    end else begin
      count_event <= {error_fill_event, axi_error_event, ecc_uncorrectable, ecc_corrected};
      if (count_event[0]) begin
        corrected_count <= corrected_count + 32'd1;
      end
      if (count_event[1]) begin
        uncorrectable_count <= uncorrectable_count + 32'd1;
      end
      if (count_event[2]) begin
        axi_error_count <= axi_error_count + 32'd1;
      end
      if (count_event[3]) begin
        error_fill_count <= error_fill_count + 32'd1;
      end
    end
  end

endmodule
