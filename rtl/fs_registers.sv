// ============================================================================
// fs_registers.sv : slice status register and event counters
// ============================================================================

module fs_registers
  import wb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Events of this cycle, 0 to 2 each
  input  logic [1:0]  count_hit,
  input  logic [1:0]  count_miss,
  input  logic [1:0]  count_allocate,
  input  logic [1:0]  count_error,

  // Status
  input  logic        init_done,
  input  logic        retirement_seen,
  input  logic        retire_drained,
  input  logic        retire_done,

  // Register interface
  input  logic        reg_req_valid,
  input  logic [2:0]  reg_req_op,
  input  logic [1:0]  reg_req_field,
  input  logic [9:0]  reg_req_index,
  output logic        reg_rsp_valid,
  output logic [3:0]  reg_rsp_status,
  output logic [31:0] reg_rsp_rdata
);

  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0][1:0]  event_count;
  logic [COUNTERS-1:0][31:0] counter;
  logic [31:0]               status_word;
  logic [31:0]               read_word;
  logic [2:0]                status;
  logic [2:0]                status_code;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Events are registered once before the add to keep the adders off the
  // F3 decision paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
      counter     <= '0;
    end else begin
      event_count[0] <= 2'(count_hit[0])      + 2'(count_hit[1]);
      event_count[1] <= 2'(count_miss[0])     + 2'(count_miss[1]);
      event_count[2] <= 2'(count_allocate[0]) + 2'(count_allocate[1]);
      event_count[3] <= 2'(count_error[0])    + 2'(count_error[1]);
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] <= counter[c] + 32'(event_count[c]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------
  assign status_word = {28'd0, retire_done, retire_drained, retirement_seen, init_done};

  always_comb begin
    case (reg_req_index[2:0])
      3'd0:    read_word = status_word;
      3'd1:    read_word = counter[0];
      3'd2:    read_word = counter[1];
      3'd3:    read_word = counter[2];
      default: read_word = counter[3];
    endcase
  end

  always_comb begin
    if (!init_done) begin
      status = STATUS_IN_RESET[2:0];
    end else if (reg_req_op == OP_WRITE) begin
      status = STATUS_DENIED[2:0];
    end else if (reg_req_op != OP_READ || reg_req_field != FIELD_STATUS || reg_req_index > 10'd4) begin
      status = STATUS_BAD_ADDR[2:0];
    end else begin
      status = STATUS_OK[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      status_code   <= '0;
      reg_rsp_rdata <= '0;
    end else begin
      reg_rsp_valid <= reg_req_valid;
      if (reg_req_valid) begin
        status_code   <= status;
        reg_rsp_rdata <= (status == STATUS_OK[2:0]) ? read_word : 32'd0;
      end
    end
  end

  // The slice answers only codes 0 to 4
  assign reg_rsp_status = {1'b0, status_code};

endmodule
