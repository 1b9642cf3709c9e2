// ============================================================================
// pt_fill_buffer.sv : AXI read data and fill beats toward the broadcast
// ============================================================================

module pt_fill_buffer
  import wb_pkg::*;
  import pt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // AXI4 read data channel
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [AXI_ID_W-1:0]  axi_rid,
  input  logic [BEAT_W-1:0]    axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,

  // Merge-table entry of the read data beat
  output logic [AXI_ID_W-1:0]  beat_id,
  input  logic [HANDLE_W-1:0]  beat_handle,
  input  logic [LINE_W-1:0]    beat_line,
  input  logic                 beat_install,
  input  logic                 beat_failed,
  input  logic                 beat_retiring,
  output logic                 beat_insert,
  output logic                 beat_error,

  // Error fills
  input  logic                 error_pick_valid,
  input  logic [AXI_ID_W-1:0]  error_pick_id,
  input  logic [HANDLE_W-1:0]  error_handle,
  input  logic [LINE_W-1:0]    error_line,
  input  logic                 error_beat,
  output logic                 error_insert,

  // Beats leaving the buffer
  output logic                 pop_valid,
  output logic [AXI_ID_W-1:0]  pop_id,
  output logic                 pop_final,

  // Retirement
  input  logic                 retire_running,
  input  logic [HANDLE_W-1:0]  retire_handle,

  // Fill toward the broadcast
  output logic                 pt_fill_valid,
  input  logic                 pt_fill_ready,
  output logic [HANDLE_W-1:0]  pt_fill_handle,
  output logic [LINE_W-1:0]    pt_fill_line,
  output logic                 pt_fill_beat,
  output logic                 pt_fill_error,
  output logic                 pt_fill_install,
  output logic [BEAT_W-1:0]    pt_fill_data,

  // Counter events
  output logic                 axi_error_event,
  output logic                 error_fill_event
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                 read_valid;
  logic [AXI_ID_W-1:0]  read_id;
  logic                 read_last;
  logic                 read_response_error;
  logic [BEAT_W-1:0]    read_data;
  logic                 read_clock;

  logic                 capture;
  logic                 room;
  logic                 read_move;
  logic                 read_valid_next;
  logic                 error_turn;
  logic                 error_turn_next;

  logic                 insert;
  logic [HANDLE_W-1:0]  insert_handle;
  logic [LINE_W-1:0]    insert_line;
  logic                 insert_beat;
  logic                 insert_error;
  logic                 insert_install;
  logic [AXI_ID_W-1:0]  insert_id;
  logic [BEAT_W-1:0]    insert_data;

  logic                 out_valid;
  logic [AXI_ID_W-1:0]  out_id;
  logic [BEAT_W-1:0]    out_data;
  logic                 out_clock;
  logic                 out_load;
  logic                 out_valid_next;
  logic                 out_match;

  logic                 skid_valid;
  logic [HANDLE_W-1:0]  skid_handle;
  logic [LINE_W-1:0]    skid_line;
  logic                 skid_beat;
  logic                 skid_error;
  logic                 skid_install;
  logic [AXI_ID_W-1:0]  skid_id;
  logic [BEAT_W-1:0]    skid_data;
  logic                 skid_clock;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 skid_match;

  logic                 pop;

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------
  assign capture = axi_rvalid && axi_rready;

  wb_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (capture),
    .scan_en   (scan_en),
    .clk_gated (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_id             <= '0;
      read_last           <= 1'b0;
      read_response_error <= 1'b0;
    end else if (capture) begin
      read_id             <= axi_rid;
      read_last           <= axi_rlast;
      read_response_error <= axi_rresp[1];
    end
  end

  assign beat_id = read_id;

  // ---------------------------------------------------------------------------
  // Insertion
  // ---------------------------------------------------------------------------
  // Read data goes first. While error fills wait, every other cycle is kept
  // for them and axi_rready is lowered a cycle ahead.
  assign pop          = out_valid && pt_fill_ready;
  assign room         = !skid_valid || pop;
  assign read_move    = read_valid && room;
  assign error_insert = error_turn && error_pick_valid && !read_valid && room;
  assign insert       = read_move || error_insert;

  always_comb begin
    if (read_valid) begin
      insert_handle = beat_handle;
      insert_line   = beat_line;
      insert_beat   = read_last;
      insert_error  = read_response_error || beat_failed;
      insert_id     = read_id;
    end else begin
      insert_handle = error_handle;
      insert_line   = error_line;
      insert_beat   = error_beat;
      insert_error  = 1'b1;
      insert_id     = error_pick_id;
    end
  end

  // Fills of the retiring handle are never installed in the L1.5, also when
  // they were read before the retirement started.
  assign insert_install = read_valid && beat_install && !insert_error && !beat_retiring;
  assign insert_data    = insert_error ? '0 : read_data;

  assign beat_insert = read_move;
  assign beat_error  = insert_error;

  assign read_valid_next = (read_valid && !read_move) || capture;
  assign error_turn_next = error_turn ? (error_pick_valid && !error_insert) : error_pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      error_turn <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
      error_turn <= error_turn_next;
      axi_rready <= !error_turn_next && (!read_valid_next || !skid_valid_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid register
  // ---------------------------------------------------------------------------
  assign out_load        = (!out_valid || pop) && (skid_valid || insert);
  assign out_valid_next  = (out_valid && !pop) || skid_valid || insert;
  assign skid_load       = insert && (skid_valid || (out_valid && !pop));
  assign skid_valid_next = skid_load || (skid_valid && !pop);

  assign out_match  = retire_running && pt_fill_handle == retire_handle;
  assign skid_match = retire_running && skid_handle == retire_handle;

  wb_clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_load),
    .scan_en   (scan_en),
    .clk_gated (out_clock)
  );

  wb_clock_gate u_skid_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .clk_gated (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : insert_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= insert_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      skid_valid      <= 1'b0;
      pt_fill_install <= 1'b0;
      skid_install    <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      if (out_load) begin
        pt_fill_install <= skid_valid ? (skid_install && !skid_match) : insert_install;
      end else begin
        pt_fill_install <= pt_fill_install && !out_match;
      end
      if (skid_load) begin
        skid_install <= insert_install;
      end else begin
        skid_install <= skid_install && !skid_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_fill_beat  <= 1'b0;
      pt_fill_error <= 1'b0;
      out_id        <= '0;
      skid_beat     <= 1'b0;
      skid_error    <= 1'b0;
      skid_id       <= '0;
    end else begin
      if (out_load) begin
        pt_fill_beat  <= skid_valid ? skid_beat : insert_beat;
        pt_fill_error <= skid_valid ? skid_error : insert_error;
        out_id        <= skid_valid ? skid_id : insert_id;
      end
      if (skid_load) begin
        skid_beat  <= insert_beat;
        skid_error <= insert_error;
        skid_id    <= insert_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      pt_fill_handle <= skid_valid ? skid_handle : insert_handle;
      pt_fill_line   <= skid_valid ? skid_line : insert_line;
    end
    if (skid_load) begin
      skid_handle <= insert_handle;
      skid_line   <= insert_line;
    end
  end

  assign pt_fill_valid = out_valid;
  assign pt_fill_data  = out_data;

  // ---------------------------------------------------------------------------
  // Entry updates and counter events
  // ---------------------------------------------------------------------------
  // Beat 1 is always the second beat of its entry to leave, because the fabric
  // returns the beats of one ID in order and error fills are inserted in order.
  assign pop_valid = pop;
  assign pop_id    = out_id;
  assign pop_final = pt_fill_beat;

  assign axi_error_event  = read_move && read_response_error;
  assign error_fill_event = pop && pt_fill_beat && pt_fill_error;

endmodule
