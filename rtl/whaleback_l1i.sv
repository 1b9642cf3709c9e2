// ============================================================================
// whaleback_l1i.sv : instruction cache top level
// ============================================================================

module whaleback_l1i (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           scan_en,
  input  logic [13:0]    scan_in,
  output logic [13:0]    scan_out,

  // Fetch request, port p = 4 x core + sub-core
  input  logic [15:0]    fetch_req_valid,
  output logic [15:0]    fetch_req_ready,
  input  logic [159:0]   fetch_req_handle,
  input  logic [223:0]   fetch_req_offset,
  input  logic [95:0]    fetch_req_warp,

  // Fetch response
  output logic [15:0]    fetch_rsp_valid,
  output logic [2047:0]  fetch_rsp_data,
  output logic [95:0]    fetch_rsp_warp,
  output logic [15:0]    fetch_rsp_error,

  // Drain, one per core
  output logic [3:0]     drain_req_valid,
  output logic [39:0]    drain_req_handle,
  input  logic [3:0]     drain_ack,

  // AXI4 read master
  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [3:0]     axi_arid,
  output logic [43:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [3:0]     axi_rid,
  input  logic [255:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,

  // Register ring
  input  logic           ring_in_valid,
  input  logic [31:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [31:0]    ring_out_data
);

  import wb_pkg::*;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  localparam int RESET_SLICE0    = 0;
  localparam int RESET_PT        = 4;
  localparam int RESET_L15       = 5;
  localparam int RESET_ARBITER   = 6;
  localparam int RESET_BROADCAST = 7;
  localparam int RESET_NODE0     = 8;
  localparam int CORE_RESETS     = 14;

  logic                   core_rst_sync_n;
  logic                   ring_rst_sync_n;
  logic [CORE_RESETS-1:0] core_rst_n;

  wb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  wb_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (ring_rst_sync_n)
  );

  wb_reset_tree #(
    .LEAVES (CORE_RESETS)
  ) u_core_reset_tree (
    .clk        (clk),
    .rst_sync_n (core_rst_sync_n),
    .rst_n      (core_rst_n)
  );

  // The ring domain runs at 5 ns and takes its reset straight from the
  // synchronizer. A registered stage would move the first accepted ring word
  // past the third ring_clk edge after the release.

  // ---------------------------------------------------------------------------
  // Pins forced low in reset
  // ---------------------------------------------------------------------------
  logic [15:0] slice_fetch_req_ready;
  logic        pt_axi_arvalid;
  logic        pt_axi_rready;

  wb_reset_gate #(
    .WIDTH (18)
  ) u_reset_gate (
    .rst_async_n (rst_n),
    .d           ({slice_fetch_req_ready, pt_axi_arvalid, pt_axi_rready}),
    .q           ({fetch_req_ready, axi_arvalid, axi_rready})
  );

  // ---------------------------------------------------------------------------
  // Read address constants
  // ---------------------------------------------------------------------------
  // Every read is one line in two 32-byte INCR beats. The constants are tied
  // here rather than in the program table, whose timing view has no arc to
  // a constant output.
  logic [ADDR_W-1:6] pt_axi_araddr;

  assign axi_araddr  = {pt_axi_araddr, 6'd0};
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains 10 to 13 belong to the top and are tied off until stitching.
  assign scan_out[13:10] = 4'b0000;

  // ---------------------------------------------------------------------------
  // Partition and unit interconnect
  // ---------------------------------------------------------------------------
  localparam int INSTALLS = 16;
  localparam int WAIT_W   = INSTALLS + 2;

  logic [3:0]                  miss_valid;
  logic [3:0]                  miss_ready;
  logic [39:0]                 miss_handle;
  logic [47:0]                 miss_line;

  logic                        fill_valid;
  logic [HANDLE_W-1:0]         fill_handle;
  logic [LINE_W-1:0]           fill_line;
  logic                        fill_beat;
  logic                        fill_error;
  logic [BEAT_W-1:0]           fill_data;

  logic                        retire_valid;
  logic [HANDLE_W-1:0]         retire_handle;
  logic                        retire_free;
  logic [3:0]                  retire_drained;
  logic [3:0]                  retire_done;
  logic                        l15_walk_valid;
  logic                        l15_walk_done;
  logic                        retire_path_quiet;
  logic [HANDLE_W-1:0]         retire_handle_copy;

  logic                        pt_req_valid;
  logic                        pt_req_ready;
  logic [HANDLE_W-1:0]         pt_req_handle;
  logic [LINE_W-1:0]           pt_req_line;

  logic                        pt_fill_valid;
  logic                        pt_fill_ready;
  logic [HANDLE_W-1:0]         pt_fill_handle;
  logic [LINE_W-1:0]           pt_fill_line;
  logic                        pt_fill_beat;
  logic                        pt_fill_error;
  logic                        pt_fill_install;
  logic [BEAT_W-1:0]           pt_fill_data;

  logic                        lookup_valid;
  logic                        lookup_issue;
  logic [1:0]                  lookup_slice;
  logic [HANDLE_W-1:0]         lookup_handle;
  logic [LINE_W-1:0]           lookup_line;
  logic [7:0]                  lookup_set;
  logic                        outcome_valid;
  logic [1:0]                  outcome_slice;
  logic                        outcome_done;
  logic                        outcome_park;
  logic                        outcome_retry;
  logic [WAIT_W-1:0]           outcome_wait;
  logic [WAIT_W-1:0]           wait_pending;
  logic                        request_free;

  logic                        beat_valid;
  logic                        beat_from_queue;
  logic [HANDLE_W-1:0]         beat_handle;
  logic [LINE_W-1:0]           beat_line;
  logic                        beat_index;
  logic                        beat_error;
  logic [BEAT_W-1:0]           read_data;
  logic [BEAT_W-1:0]           queue_data;

  logic                        arbiter_holds_retire;
  logic                        broadcast_holds_retire;

  // Register interfaces, indexed by ring node
  logic [5:0]                  reg_req_valid;
  logic [2:0]                  reg_req_op     [6];
  logic [1:0]                  reg_req_field  [6];
  logic [9:0]                  reg_req_index  [6];
  logic [31:0]                 reg_req_wdata  [6];
  logic [5:0]                  reg_rsp_valid;
  logic [3:0]                  reg_rsp_status [6];
  logic [31:0]                 reg_rsp_rdata  [6];
  logic [5:0]                  init_done;

  // ---------------------------------------------------------------------------
  // Fetch slices
  // ---------------------------------------------------------------------------
  fetch_slice u_slice0 (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_SLICE0 + 0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .fetch_req_valid  (fetch_req_valid[3:0]),
    .fetch_req_ready  (slice_fetch_req_ready[3:0]),
    .fetch_req_handle (fetch_req_handle[39:0]),
    .fetch_req_offset (fetch_req_offset[55:0]),
    .fetch_req_warp   (fetch_req_warp[23:0]),
    .fetch_rsp_valid  (fetch_rsp_valid[3:0]),
    .fetch_rsp_data   (fetch_rsp_data[511:0]),
    .fetch_rsp_warp   (fetch_rsp_warp[23:0]),
    .fetch_rsp_error  (fetch_rsp_error[3:0]),
    .drain_req_valid  (drain_req_valid[0]),
    .drain_req_handle (drain_req_handle[9:0]),
    .drain_ack        (drain_ack[0]),
    .miss_valid       (miss_valid[0]),
    .miss_ready       (miss_ready[0]),
    .miss_handle      (miss_handle[9:0]),
    .miss_line        (miss_line[11:0]),
    .fill_valid       (fill_valid),
    .fill_handle      (fill_handle),
    .fill_line        (fill_line),
    .fill_beat        (fill_beat),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .retire_valid     (retire_valid),
    .retire_handle    (retire_handle),
    .retire_free      (retire_free),
    .retire_drained   (retire_drained[0]),
    .retire_done      (retire_done[0]),
    .reg_req_valid    (reg_req_valid[2]),
    .reg_req_op       (reg_req_op[2]),
    .reg_req_field    (reg_req_field[2]),
    .reg_req_index    (reg_req_index[2]),
    .reg_req_wdata    (reg_req_wdata[2]),
    .reg_rsp_valid    (reg_rsp_valid[2]),
    .reg_rsp_status   (reg_rsp_status[2]),
    .reg_rsp_rdata    (reg_rsp_rdata[2]),
    .init_done        (init_done[2])
  );

  fetch_slice u_slice1 (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_SLICE0 + 1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .fetch_req_valid  (fetch_req_valid[7:4]),
    .fetch_req_ready  (slice_fetch_req_ready[7:4]),
    .fetch_req_handle (fetch_req_handle[79:40]),
    .fetch_req_offset (fetch_req_offset[111:56]),
    .fetch_req_warp   (fetch_req_warp[47:24]),
    .fetch_rsp_valid  (fetch_rsp_valid[7:4]),
    .fetch_rsp_data   (fetch_rsp_data[1023:512]),
    .fetch_rsp_warp   (fetch_rsp_warp[47:24]),
    .fetch_rsp_error  (fetch_rsp_error[7:4]),
    .drain_req_valid  (drain_req_valid[1]),
    .drain_req_handle (drain_req_handle[19:10]),
    .drain_ack        (drain_ack[1]),
    .miss_valid       (miss_valid[1]),
    .miss_ready       (miss_ready[1]),
    .miss_handle      (miss_handle[19:10]),
    .miss_line        (miss_line[23:12]),
    .fill_valid       (fill_valid),
    .fill_handle      (fill_handle),
    .fill_line        (fill_line),
    .fill_beat        (fill_beat),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .retire_valid     (retire_valid),
    .retire_handle    (retire_handle),
    .retire_free      (retire_free),
    .retire_drained   (retire_drained[1]),
    .retire_done      (retire_done[1]),
    .reg_req_valid    (reg_req_valid[3]),
    .reg_req_op       (reg_req_op[3]),
    .reg_req_field    (reg_req_field[3]),
    .reg_req_index    (reg_req_index[3]),
    .reg_req_wdata    (reg_req_wdata[3]),
    .reg_rsp_valid    (reg_rsp_valid[3]),
    .reg_rsp_status   (reg_rsp_status[3]),
    .reg_rsp_rdata    (reg_rsp_rdata[3]),
    .init_done        (init_done[3])
  );

  fetch_slice u_slice2 (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_SLICE0 + 2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .fetch_req_valid  (fetch_req_valid[11:8]),
    .fetch_req_ready  (slice_fetch_req_ready[11:8]),
    .fetch_req_handle (fetch_req_handle[119:80]),
    .fetch_req_offset (fetch_req_offset[167:112]),
    .fetch_req_warp   (fetch_req_warp[71:48]),
    .fetch_rsp_valid  (fetch_rsp_valid[11:8]),
    .fetch_rsp_data   (fetch_rsp_data[1535:1024]),
    .fetch_rsp_warp   (fetch_rsp_warp[71:48]),
    .fetch_rsp_error  (fetch_rsp_error[11:8]),
    .drain_req_valid  (drain_req_valid[2]),
    .drain_req_handle (drain_req_handle[29:20]),
    .drain_ack        (drain_ack[2]),
    .miss_valid       (miss_valid[2]),
    .miss_ready       (miss_ready[2]),
    .miss_handle      (miss_handle[29:20]),
    .miss_line        (miss_line[35:24]),
    .fill_valid       (fill_valid),
    .fill_handle      (fill_handle),
    .fill_line        (fill_line),
    .fill_beat        (fill_beat),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .retire_valid     (retire_valid),
    .retire_handle    (retire_handle),
    .retire_free      (retire_free),
    .retire_drained   (retire_drained[2]),
    .retire_done      (retire_done[2]),
    .reg_req_valid    (reg_req_valid[4]),
    .reg_req_op       (reg_req_op[4]),
    .reg_req_field    (reg_req_field[4]),
    .reg_req_index    (reg_req_index[4]),
    .reg_req_wdata    (reg_req_wdata[4]),
    .reg_rsp_valid    (reg_rsp_valid[4]),
    .reg_rsp_status   (reg_rsp_status[4]),
    .reg_rsp_rdata    (reg_rsp_rdata[4]),
    .init_done        (init_done[4])
  );

  fetch_slice u_slice3 (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_SLICE0 + 3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .fetch_req_valid  (fetch_req_valid[15:12]),
    .fetch_req_ready  (slice_fetch_req_ready[15:12]),
    .fetch_req_handle (fetch_req_handle[159:120]),
    .fetch_req_offset (fetch_req_offset[223:168]),
    .fetch_req_warp   (fetch_req_warp[95:72]),
    .fetch_rsp_valid  (fetch_rsp_valid[15:12]),
    .fetch_rsp_data   (fetch_rsp_data[2047:1536]),
    .fetch_rsp_warp   (fetch_rsp_warp[95:72]),
    .fetch_rsp_error  (fetch_rsp_error[15:12]),
    .drain_req_valid  (drain_req_valid[3]),
    .drain_req_handle (drain_req_handle[39:30]),
    .drain_ack        (drain_ack[3]),
    .miss_valid       (miss_valid[3]),
    .miss_ready       (miss_ready[3]),
    .miss_handle      (miss_handle[39:30]),
    .miss_line        (miss_line[47:36]),
    .fill_valid       (fill_valid),
    .fill_handle      (fill_handle),
    .fill_line        (fill_line),
    .fill_beat        (fill_beat),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .retire_valid     (retire_valid),
    .retire_handle    (retire_handle),
    .retire_free      (retire_free),
    .retire_drained   (retire_drained[3]),
    .retire_done      (retire_done[3]),
    .reg_req_valid    (reg_req_valid[5]),
    .reg_req_op       (reg_req_op[5]),
    .reg_req_field    (reg_req_field[5]),
    .reg_req_index    (reg_req_index[5]),
    .reg_req_wdata    (reg_req_wdata[5]),
    .reg_rsp_valid    (reg_rsp_valid[5]),
    .reg_rsp_status   (reg_rsp_status[5]),
    .reg_rsp_rdata    (reg_rsp_rdata[5]),
    .init_done        (init_done[5])
  );

  // ---------------------------------------------------------------------------
  // Program table
  // ---------------------------------------------------------------------------
  program_table u_program_table (
    .clk               (clk),
    .rst_n             (core_rst_n[RESET_PT]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .pt_req_valid      (pt_req_valid),
    .pt_req_ready      (pt_req_ready),
    .pt_req_handle     (pt_req_handle),
    .pt_req_line       (pt_req_line),
    .pt_fill_valid     (pt_fill_valid),
    .pt_fill_ready     (pt_fill_ready),
    .pt_fill_handle    (pt_fill_handle),
    .pt_fill_line      (pt_fill_line),
    .pt_fill_beat      (pt_fill_beat),
    .pt_fill_error     (pt_fill_error),
    .pt_fill_install   (pt_fill_install),
    .pt_fill_data      (pt_fill_data),
    .axi_arvalid       (pt_axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (pt_axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (pt_axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .retire_valid      (retire_valid),
    .retire_handle     (retire_handle),
    .retire_free       (retire_free),
    .retire_drained    (retire_drained),
    .retire_done       (retire_done),
    .l15_walk_valid    (l15_walk_valid),
    .l15_walk_done     (l15_walk_done),
    .retire_path_quiet (retire_path_quiet),
    .reg_req_valid     (reg_req_valid[0]),
    .reg_req_op        (reg_req_op[0]),
    .reg_req_field     (reg_req_field[0]),
    .reg_req_index     (reg_req_index[0]),
    .reg_req_wdata     (reg_req_wdata[0]),
    .reg_rsp_valid     (reg_rsp_valid[0]),
    .reg_rsp_status    (reg_rsp_status[0]),
    .reg_rsp_rdata     (reg_rsp_rdata[0]),
    .init_done         (init_done[0])
  );

  // ---------------------------------------------------------------------------
  // Retiring handle copy
  // ---------------------------------------------------------------------------
  // The arbiter, the L1.5 and the broadcast compare against this copy, because
  // the program table's register is too far away to reach the compares within
  // the cycle. The handle holds still through a retirement, so the copy only
  // differs in its first cycle, long before the quiet window is counted.
  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_ARBITER]) begin
      retire_handle_copy <= '0;
    end else begin
      retire_handle_copy <= retire_handle;
    end
  end

  // ---------------------------------------------------------------------------
  // Miss arbiter
  // ---------------------------------------------------------------------------
  wb_miss_arbiter #(
    .WAIT_W (WAIT_W)
  ) u_miss_arbiter (
    .clk                 (clk),
    .rst_n               (core_rst_n[RESET_ARBITER]),
    .accept              (init_done[1]),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_handle         (miss_handle),
    .miss_line           (miss_line),
    .lookup_valid        (lookup_valid),
    .lookup_issue        (lookup_issue),
    .lookup_slice        (lookup_slice),
    .lookup_handle       (lookup_handle),
    .lookup_line         (lookup_line),
    .lookup_set          (lookup_set),
    .outcome_valid       (outcome_valid),
    .outcome_slice       (outcome_slice),
    .outcome_done        (outcome_done),
    .outcome_park        (outcome_park),
    .outcome_retry       (outcome_retry),
    .outcome_wait        (outcome_wait),
    .wait_pending        (wait_pending),
    .request_free        (request_free),
    .retire_handle       (retire_handle_copy),
    .holds_retire_handle (arbiter_holds_retire)
  );

  // ---------------------------------------------------------------------------
  // L1.5
  // ---------------------------------------------------------------------------
  wb_l15 #(
    .INSTALLS (INSTALLS)
  ) u_l15 (
    .clk                    (clk),
    .rst_n                  (core_rst_n[RESET_L15]),
    .scan_en                (scan_en),
    .init_done              (init_done[1]),
    .lookup_valid           (lookup_valid),
    .lookup_issue           (lookup_issue),
    .lookup_slice           (lookup_slice),
    .lookup_handle          (lookup_handle),
    .lookup_line            (lookup_line),
    .lookup_set             (lookup_set),
    .outcome_valid          (outcome_valid),
    .outcome_slice          (outcome_slice),
    .outcome_done           (outcome_done),
    .outcome_park           (outcome_park),
    .outcome_retry          (outcome_retry),
    .outcome_wait           (outcome_wait),
    .wait_pending           (wait_pending),
    .request_free           (request_free),
    .pt_req_valid           (pt_req_valid),
    .pt_req_ready           (pt_req_ready),
    .pt_req_handle          (pt_req_handle),
    .pt_req_line            (pt_req_line),
    .pt_fill_valid          (pt_fill_valid),
    .pt_fill_ready          (pt_fill_ready),
    .pt_fill_handle         (pt_fill_handle),
    .pt_fill_line           (pt_fill_line),
    .pt_fill_beat           (pt_fill_beat),
    .pt_fill_error          (pt_fill_error),
    .pt_fill_install        (pt_fill_install),
    .pt_fill_data           (pt_fill_data),
    .beat_valid             (beat_valid),
    .beat_from_queue        (beat_from_queue),
    .beat_handle            (beat_handle),
    .beat_line              (beat_line),
    .beat_index             (beat_index),
    .beat_error             (beat_error),
    .read_data              (read_data),
    .queue_data             (queue_data),
    .retire_valid           (retire_valid),
    .retire_handle          (retire_handle_copy),
    .l15_walk_valid         (l15_walk_valid),
    .l15_walk_done          (l15_walk_done),
    .arbiter_holds_retire   (arbiter_holds_retire),
    .broadcast_holds_retire (broadcast_holds_retire),
    .retire_path_quiet      (retire_path_quiet),
    .reg_req_valid          (reg_req_valid[1]),
    .reg_req_op             (reg_req_op[1]),
    .reg_req_field          (reg_req_field[1]),
    .reg_req_index          (reg_req_index[1]),
    .reg_rsp_valid          (reg_rsp_valid[1]),
    .reg_rsp_status         (reg_rsp_status[1]),
    .reg_rsp_rdata          (reg_rsp_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Fill broadcast
  // ---------------------------------------------------------------------------
  wb_fill_broadcast u_fill_broadcast (
    .clk                 (clk),
    .rst_n               (core_rst_n[RESET_BROADCAST]),
    .beat_valid          (beat_valid),
    .beat_from_queue     (beat_from_queue),
    .beat_handle         (beat_handle),
    .beat_line           (beat_line),
    .beat_index          (beat_index),
    .beat_error          (beat_error),
    .read_data           (read_data),
    .queue_data          (queue_data),
    .fill_valid          (fill_valid),
    .fill_handle         (fill_handle),
    .fill_line           (fill_line),
    .fill_beat           (fill_beat),
    .fill_error          (fill_error),
    .fill_data           (fill_data),
    .retire_handle       (retire_handle_copy),
    .holds_retire_handle (broadcast_holds_retire)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  // Nodes in ring order: program table, L1.5, slices 0 to 3.
  logic [5:0]  ring_valid;
  logic [31:0] ring_data [6];

  wb_ring_node #(
    .NODE (3'd0)
  ) u_ring_node0 (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_rst_async_n (ring_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_NODE0 + 0]),
    .rst_async_n      (rst_n),
    .scan_en          (scan_en),
    .in_valid         (ring_in_valid),
    .in_data          (ring_in_data),
    .out_valid        (ring_valid[0]),
    .out_data         (ring_data[0]),
    .reg_req_valid    (reg_req_valid[0]),
    .reg_req_op       (reg_req_op[0]),
    .reg_req_field    (reg_req_field[0]),
    .reg_req_index    (reg_req_index[0]),
    .reg_req_wdata    (reg_req_wdata[0]),
    .reg_rsp_valid    (reg_rsp_valid[0]),
    .reg_rsp_status   (reg_rsp_status[0]),
    .reg_rsp_rdata    (reg_rsp_rdata[0]),
    .init_done        (init_done[0])
  );

  wb_ring_node #(
    .NODE (3'd1)
  ) u_ring_node1 (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_rst_async_n (ring_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_NODE0 + 1]),
    .rst_async_n      (rst_n),
    .scan_en          (scan_en),
    .in_valid         (ring_valid[0]),
    .in_data          (ring_data[0]),
    .out_valid        (ring_valid[1]),
    .out_data         (ring_data[1]),
    .reg_req_valid    (reg_req_valid[1]),
    .reg_req_op       (reg_req_op[1]),
    .reg_req_field    (reg_req_field[1]),
    .reg_req_index    (reg_req_index[1]),
    .reg_req_wdata    (reg_req_wdata[1]),
    .reg_rsp_valid    (reg_rsp_valid[1]),
    .reg_rsp_status   (reg_rsp_status[1]),
    .reg_rsp_rdata    (reg_rsp_rdata[1]),
    .init_done        (init_done[1])
  );

  wb_ring_node #(
    .NODE (3'd2)
  ) u_ring_node2 (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_rst_async_n (ring_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_NODE0 + 2]),
    .rst_async_n      (rst_n),
    .scan_en          (scan_en),
    .in_valid         (ring_valid[1]),
    .in_data          (ring_data[1]),
    .out_valid        (ring_valid[2]),
    .out_data         (ring_data[2]),
    .reg_req_valid    (reg_req_valid[2]),
    .reg_req_op       (reg_req_op[2]),
    .reg_req_field    (reg_req_field[2]),
    .reg_req_index    (reg_req_index[2]),
    .reg_req_wdata    (reg_req_wdata[2]),
    .reg_rsp_valid    (reg_rsp_valid[2]),
    .reg_rsp_status   (reg_rsp_status[2]),
    .reg_rsp_rdata    (reg_rsp_rdata[2]),
    .init_done        (init_done[2])
  );

  wb_ring_node #(
    .NODE (3'd3)
  ) u_ring_node3 (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_rst_async_n (ring_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_NODE0 + 3]),
    .rst_async_n      (rst_n),
    .scan_en          (scan_en),
    .in_valid         (ring_valid[2]),
    .in_data          (ring_data[2]),
    .out_valid        (ring_valid[3]),
    .out_data         (ring_data[3]),
    .reg_req_valid    (reg_req_valid[3]),
    .reg_req_op       (reg_req_op[3]),
    .reg_req_field    (reg_req_field[3]),
    .reg_req_index    (reg_req_index[3]),
    .reg_req_wdata    (reg_req_wdata[3]),
    .reg_rsp_valid    (reg_rsp_valid[3]),
    .reg_rsp_status   (reg_rsp_status[3]),
    .reg_rsp_rdata    (reg_rsp_rdata[3]),
    .init_done        (init_done[3])
  );

  wb_ring_node #(
    .NODE (3'd4)
  ) u_ring_node4 (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_rst_async_n (ring_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_NODE0 + 4]),
    .rst_async_n      (rst_n),
    .scan_en          (scan_en),
    .in_valid         (ring_valid[3]),
    .in_data          (ring_data[3]),
    .out_valid        (ring_valid[4]),
    .out_data         (ring_data[4]),
    .reg_req_valid    (reg_req_valid[4]),
    .reg_req_op       (reg_req_op[4]),
    .reg_req_field    (reg_req_field[4]),
    .reg_req_index    (reg_req_index[4]),
    .reg_req_wdata    (reg_req_wdata[4]),
    .reg_rsp_valid    (reg_rsp_valid[4]),
    .reg_rsp_status   (reg_rsp_status[4]),
    .reg_rsp_rdata    (reg_rsp_rdata[4]),
    .init_done        (init_done[4])
  );

  wb_ring_node #(
    .NODE (3'd5)
  ) u_ring_node5 (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_rst_async_n (ring_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_NODE0 + 5]),
    .rst_async_n      (rst_n),
    .scan_en          (scan_en),
    .in_valid         (ring_valid[4]),
    .in_data          (ring_data[4]),
    .out_valid        (ring_valid[5]),
    .out_data         (ring_data[5]),
    .reg_req_valid    (reg_req_valid[5]),
    .reg_req_op       (reg_req_op[5]),
    .reg_req_field    (reg_req_field[5]),
    .reg_req_index    (reg_req_index[5]),
    .reg_req_wdata    (reg_req_wdata[5]),
    .reg_rsp_valid    (reg_rsp_valid[5]),
    .reg_rsp_status   (reg_rsp_status[5]),
    .reg_rsp_rdata    (reg_rsp_rdata[5]),
    .init_done        (init_done[5])
  );

  assign ring_out_valid = ring_valid[5];
  assign ring_out_data  = ring_data[5];

endmodule
