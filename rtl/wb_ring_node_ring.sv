// ============================================================================
// wb_ring_node_ring.sv : ring-domain half of a register ring node
// ============================================================================

module wb_ring_node_ring
  import wb_pkg::*;
#(
  parameter logic [2:0] NODE = 3'd0
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  // Ring
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  output logic         out_valid,
  output logic [31:0]  out_data,

  // Handshake with the core-domain half
  output logic         request,
  output logic [2:0]   command_op,
  output logic [1:0]   command_field,
  output logic [9:0]   command_index,
  output logic [31:0]  command_wdata,
  input  logic         acknowledge_sync,
  input  logic         core_busy_sync,
  input  logic         unit_ready_sync,
  input  logic [3:0]   response_status,
  input  logic [31:0]  response_rdata
);

  // ---------------------------------------------------------------------------
  // Command states
  // ---------------------------------------------------------------------------
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_DATA    = 2'd1;
  localparam logic [1:0] STATE_REQUEST = 2'd2;
  localparam logic [1:0] STATE_RELEASE = 2'd3;

  logic [1:0]  state;
  logic        expect_data;
  logic        answer_data;
  logic        header_word;
  logic        data_word;
  logic        addressed;
  logic        busy;
  logic        take;
  logic        answer_busy;
  logic        answer_in_reset;
  logic        capture_wdata;
  logic        capture_response;
  logic        response_pending;
  logic [7:0]  command_tag;
  logic [3:0]  held_status;
  logic [31:0] held_rdata;

  // ---------------------------------------------------------------------------
  // Frame parsing
  // ---------------------------------------------------------------------------
  // A valid word after a header is its data word. A gap inside a frame
  // drops back to expecting a header.
  assign header_word = in_valid & ~expect_data;
  assign data_word   = in_valid & expect_data;
  assign addressed   = header_word
                     & (in_data[HDR_KIND_LSB +: 2] == KIND_COMMAND)
                     & (in_data[HDR_NODE_LSB +: 3] == NODE);

  assign busy            = (state != STATE_IDLE) | response_pending | core_busy_sync;
  assign answer_in_reset = addressed & ~unit_ready_sync;
  assign answer_busy     = addressed & unit_ready_sync & busy;
  assign take            = addressed & unit_ready_sync & ~busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      answer_data <= 1'b0;
    end else begin
      expect_data <= header_word;
      answer_data <= answer_in_reset | answer_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  assign capture_wdata    = (state == STATE_DATA) & data_word;
  assign capture_response = (state == STATE_REQUEST) & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state   <= STATE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (data_word) begin
            state   <= STATE_REQUEST;
            request <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_REQUEST: begin
          if (acknowledge_sync) begin
            state   <= STATE_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The command fields stay still while the request is high, and the core
  // half samples them only after it has seen the synchronized request.
  logic header_clk;
  logic wdata_clk;
  logic response_clk;

  wb_clock_gate u_header_gate (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .enable    (take),
    .scan_en   (scan_en),
    .clk_gated (header_clk)
  );

  wb_clock_gate u_wdata_gate (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .enable    (capture_wdata),
    .scan_en   (scan_en),
    .clk_gated (wdata_clk)
  );

  wb_clock_gate u_response_gate (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .enable    (capture_response),
    .scan_en   (scan_en),
    .clk_gated (response_clk)
  );

  always_ff @(posedge header_clk) begin
    command_op    <= in_data[HDR_OP_LSB +: 3];
    command_field <= in_data[HDR_FIELD_LSB +: 2];
    command_index <= in_data[HDR_INDEX_LSB +: 10];
    command_tag   <= in_data[HDR_TAG_LSB +: 8];
  end

  always_ff @(posedge wdata_clk) begin
    command_wdata <= in_data;
  end

  always_ff @(posedge response_clk) begin
    held_status <= response_status;
    held_rdata  <= response_rdata;
  end

  // ---------------------------------------------------------------------------
  // Words passed on
  // ---------------------------------------------------------------------------
  // A taken command leaves the ring. A command that cannot run is turned
  // into its response where it stands.
  logic        pass_valid;
  logic        pass_header;
  logic [31:0] pass_data;

  assign pass_valid  = in_valid & ~take & ~(state == STATE_DATA);
  assign pass_header = header_word;

  always_comb begin
    pass_data = in_data;
    if (answer_in_reset) begin
      pass_data = {KIND_RESPONSE, in_data[29:12], STATUS_IN_RESET, in_data[7:0]};
    end else if (answer_busy) begin
      pass_data = {KIND_RESPONSE, in_data[29:12], STATUS_BUSY, in_data[7:0]};
    end else if (answer_data & data_word) begin
      pass_data = 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Response insertion
  // ---------------------------------------------------------------------------
  // A response goes out between frames. Words that arrive meanwhile wait in
  // a two-word buffer, which drains at the next gap. The command taken
  // before each response left a two-word gap, so the buffer never overflows.
  logic [1:0]  held_count;
  logic [32:0] held_word [2];
  logic        out_header;
  logic        insert_first;
  logic        insert_second;
  logic        push;
  logic        pop;
  logic [31:0] response_header;

  assign response_header = {KIND_RESPONSE, NODE, command_op, command_field, command_index,
                            held_status, command_tag};

  assign insert_first = response_pending & ~insert_second & ~(out_valid & out_header);
  assign pop          = ~insert_first & ~insert_second & (held_count != 2'd0);
  assign push         = pass_valid & (insert_first | insert_second | (held_count != 2'd0));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_pending <= 1'b0;
      insert_second    <= 1'b0;
    end else begin
      if (capture_response) begin
        response_pending <= 1'b1;
      end
      if (insert_first) begin
        insert_second <= 1'b1;
      end
      if (insert_second) begin
        insert_second    <= 1'b0;
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_count <= 2'd0;
    end else if (push && !pop) begin
      held_count <= held_count + 2'd1;
    end else if (pop && !push) begin
      held_count <= held_count - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      held_word[0] <= held_word[1];
    end
    if (push) begin
      if (held_count == 2'd0 || (held_count == 2'd1 && pop)) begin
        held_word[0] <= {pass_header, pass_data};
      end else begin
        held_word[1] <= {pass_header, pass_data};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid  <= 1'b0;
      out_header <= 1'b0;
    end else if (insert_first) begin
      out_valid  <= 1'b1;
      out_header <= 1'b1;
    end else if (insert_second) begin
      out_valid  <= 1'b1;
      out_header <= 1'b0;
    end else if (held_count != 2'd0) begin
      out_valid  <= 1'b1;
      out_header <= held_word[0][32];
    end else begin
      out_valid  <= pass_valid;
      out_header <= pass_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (insert_first) begin
      out_data <= response_header;
    end else if (insert_second) begin
      out_data <= held_rdata;
    end else if (held_count != 2'd0) begin
      out_data <= held_word[0][31:0];
    end else begin
      out_data <= pass_data;
    end
  end

endmodule
