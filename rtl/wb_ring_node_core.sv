// ============================================================================
// wb_ring_node_core.sv : core-domain half of a register ring node
// ============================================================================

module wb_ring_node_core
  import wb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Handshake with the ring-domain half
  input  logic         request_sync,
  input  logic [2:0]   command_op,
  input  logic [1:0]   command_field,
  input  logic [9:0]   command_index,
  input  logic [31:0]  command_wdata,
  output logic         acknowledge,
  output logic         busy,
  output logic [3:0]   response_status,
  output logic [31:0]  response_rdata,

  // Register interface of the unit
  output logic         reg_req_valid,
  output logic [2:0]   reg_req_op,
  output logic [1:0]   reg_req_field,
  output logic [9:0]   reg_req_index,
  output logic [31:0]  reg_req_wdata,
  input  logic         reg_rsp_valid,
  input  logic [3:0]   reg_rsp_status,
  input  logic [31:0]  reg_rsp_rdata,
  input  logic         init_done
);

  // ---------------------------------------------------------------------------
  // Handshake states
  // ---------------------------------------------------------------------------
  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_UNIT  = 2'd1;
  localparam logic [1:0] STATE_ACK   = 2'd2;

  logic [1:0] state;
  logic [2:0] settle_count;
  logic       settled;
  logic       request_seen;
  logic       start;
  logic       refuse;
  logic       answer;
  logic       capture;

  // After a core reset, a request that is still high may be one whose
  // answer the ring half is about to sample on the acknowledge from before
  // the reset. The core half waits 7 cycles after its reset before it acts
  // on a request, which with the reset itself is more than one ring period.
  // By then the ring half has either taken the held answer and dropped the
  // request, or it waits for a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled      = &settle_count;
  assign request_seen = request_sync & settled;

  assign start   = (state == STATE_IDLE) & request_seen & init_done;
  assign refuse  = (state == STATE_IDLE) & request_seen & ~init_done;
  assign answer  = (state == STATE_UNIT) & reg_rsp_valid;
  assign capture = answer | refuse;

  // After a ring reset the request falls while the unit still works. The
  // unit's answer is then taken and dropped, and the half returns to idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      acknowledge   <= 1'b0;
      busy          <= 1'b0;
      reg_req_valid <= 1'b0;
    end else begin
      reg_req_valid <= start;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_UNIT;
            busy  <= 1'b1;
          end else if (refuse) begin
            state       <= STATE_ACK;
            busy        <= 1'b1;
            acknowledge <= 1'b1;
          end
        end
        STATE_UNIT: begin
          if (reg_rsp_valid) begin
            state       <= STATE_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= STATE_IDLE;
            busy        <= 1'b0;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Held command and response
  // ---------------------------------------------------------------------------
  logic request_clk;
  logic response_clk;

  wb_clock_gate u_request_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .clk_gated (request_clk)
  );

  // The response gate is not opened by the reset. The ring half may sample
  // the held answer after the core reset has begun, so the word changes
  // only on a capture.
  wb_clock_gate u_response_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (capture),
    .scan_en   (scan_en),
    .clk_gated (response_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_req_op    <= command_op;
    reg_req_field <= command_field;
    reg_req_index <= command_index;
    reg_req_wdata <= command_wdata;
  end

  always_ff @(posedge response_clk) begin
    if (refuse) begin
      response_status <= STATUS_IN_RESET;
      response_rdata  <= 32'd0;
    end else begin
      response_status <= reg_rsp_status;
      response_rdata  <= reg_rsp_rdata;
    end
  end

endmodule
