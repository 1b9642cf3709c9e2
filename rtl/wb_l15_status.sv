// ============================================================================
// wb_l15_status.sv : L1.5 status registers and counters
// ============================================================================

module wb_l15_status
  import wb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               initialized,

  // Events
  input  logic               count_lookup,
  input  logic               count_hit,
  input  logic               count_miss,
  input  logic               count_install,

  // Register interface
  input  logic               reg_req_valid,
  input  logic [2:0]         reg_req_op,
  input  logic [1:0]         reg_req_field,
  input  logic [9:0]         reg_req_index,
  output logic               reg_rsp_valid,
  output logic [3:0]         reg_rsp_status,
  output logic [31:0]        reg_rsp_rdata
);

  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] installs;
  logic [31:0] selected;
  logic        readable;
  logic [3:0]  events;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Events are registered first, so the lookup outcome logic does not run
  // into the 32-bit incrementers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 4'b0000;
    end else begin
      events <= {count_install, count_miss, count_hit, count_lookup};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups  <= 32'd0;
      hits     <= 32'd0;
      misses   <= 32'd0;
      installs <= 32'd0;
    end else begin
      if (events[0]) begin
        lookups <= lookups + 32'd1;
      end
      if (events[1]) begin
        hits <= hits + 32'd1;
      end
      if (events[2]) begin
        misses <= misses + 32'd1;
      end
      if (events[3]) begin
        installs <= installs + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  assign readable = (reg_req_op == OP_READ) && (reg_req_field == FIELD_STATUS) && (reg_req_index <= 10'd4);

  always_comb begin
    case (reg_req_index[2:0])
      3'd0:    selected = {31'd0, initialized};
      3'd1:    selected = lookups;
      3'd2:    selected = hits;
      3'd3:    selected = misses;
      default: selected = installs;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid  <= 1'b0;
      reg_rsp_status <= STATUS_OK;
      reg_rsp_rdata  <= 32'd0;
    end else begin
      reg_rsp_valid <= reg_req_valid;
      if (reg_req_valid) begin
        if (reg_req_op == OP_WRITE) begin
          reg_rsp_status <= STATUS_DENIED;
          reg_rsp_rdata  <= 32'd0;
        end else if (readable) begin
          reg_rsp_status <= STATUS_OK;
          reg_rsp_rdata  <= selected;
        end else begin
          reg_rsp_status <= STATUS_BAD_ADDR;
          reg_rsp_rdata  <= 32'd0;
        end
      end
    end
  end

endmodule
