// ============================================================================
// fetch_slice.sv : fetch slice partition, one per core
// ============================================================================

module fetch_slice #(
  parameter int FILL_LINES = 3
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [1:0]     scan_in,
  output logic [1:0]     scan_out,

  // Fetch request
  input  logic [3:0]     fetch_req_valid,
  output logic [3:0]     fetch_req_ready,
  input  logic [39:0]    fetch_req_handle,
  input  logic [55:0]    fetch_req_offset,
  input  logic [23:0]    fetch_req_warp,

  // Fetch response
  output logic [3:0]     fetch_rsp_valid,
  output logic [511:0]   fetch_rsp_data,
  output logic [23:0]    fetch_rsp_warp,
  output logic [3:0]     fetch_rsp_error,

  // Drain
  output logic           drain_req_valid,
  output logic [9:0]     drain_req_handle,
  input  logic           drain_ack,

  // Miss toward the L1.5
  output logic           miss_valid,
  input  logic           miss_ready,
  output logic [9:0]     miss_handle,
  output logic [11:0]    miss_line,

  // Fill broadcast
  input  logic           fill_valid,
  input  logic [9:0]     fill_handle,
  input  logic [11:0]    fill_line,
  input  logic           fill_beat,
  input  logic           fill_error,
  input  logic [255:0]   fill_data,

  // Retirement
  input  logic           retire_valid,
  input  logic [9:0]     retire_handle,
  input  logic           retire_free,
  output logic           retire_drained,
  output logic           retire_done,

  // Register interface
  input  logic           reg_req_valid,
  input  logic [2:0]     reg_req_op,
  input  logic [1:0]     reg_req_field,
  input  logic [9:0]     reg_req_index,
  input  logic [31:0]    reg_req_wdata,
  output logic           reg_rsp_valid,
  output logic [3:0]     reg_rsp_status,
  output logic [31:0]    reg_rsp_rdata,
  output logic           init_done
);

  import wb_pkg::*;

  localparam int LINE_INDEX_W = (FILL_LINES > 1) ? $clog2(FILL_LINES) : 1;

  // F0
  logic [PORTS-1:0]                      head_valid;
  logic [PORTS-1:0][HANDLE_W-1:0]        head_handle;
  logic [PORTS-1:0][OFFSET_W-1:0]        head_offset;
  logic [PORTS-1:0][WARP_W-1:0]          head_warp;
  logic [PORTS-1:0]                      pop;

  // F1
  logic                                  replay_valid;
  logic [1:0]                            replay_port;
  logic [HANDLE_W-1:0]                   replay_handle;
  logic [OFFSET_W-1:0]                   replay_offset;
  logic [WARP_W-1:0]                     replay_warp;
  logic                                  replay_error;
  logic                                  replay_taken;
  logic [1:0]                            new_allowed;
  logic [1:0]                            issue_valid;
  logic [1:0]                            issue_new;
  logic [1:0][1:0]                       issue_port;
  logic [1:0][HANDLE_W-1:0]              issue_handle;
  logic [1:0][OFFSET_W-1:1]              issue_offset;
  logic [1:0][WARP_W-1:0]                issue_warp;
  logic [1:0]                            issue_replay;
  logic [1:0]                            issue_error;

  // Maintenance
  logic                                  maintenance_active;
  logic [1:0]                            maintenance_tag_ce;
  logic                                  maintenance_tag_we;
  logic [6:0]                            maintenance_tag_address;
  logic [63:0]                           maintenance_tag_wdata;
  logic [1:0][3:0]                       maintenance_data_ce;
  logic                                  maintenance_data_we;
  logic [7:0]                            maintenance_data_address;
  logic [1:0][CHUNK_W-1:0]               maintenance_data_wdata;
  logic [1:0][63:0]                      tag_rdata;

  // F2
  logic [1:0]                            hit_valid;
  logic [1:0]                            hit_new;
  logic [1:0]                            hit;
  logic [1:0][1:0]                       hit_way;
  logic [1:0][CHUNK_W-1:0]               hit_data;
  logic [1:0][1:0]                       hit_port;
  logic [1:0][HANDLE_W-1:0]              hit_handle;
  logic [1:0][OFFSET_W-1:0]              hit_offset;
  logic [1:0][WARP_W-1:0]                hit_warp;
  logic [1:0]                            hit_replay;
  logic [1:0]                            hit_error;

  // F3
  logic [1:0]                            respond;
  logic [1:0][1:0]                       outcome;
  logic [1:0][LINE_INDEX_W-1:0]          outcome_line;
  logic [1:0]                            outcome_error;
  logic [1:0]                            allocate;
  logic [1:0][LINE_INDEX_W-1:0]          allocate_index;
  logic [1:0][LINE_W-1:0]                allocate_line;
  logic                                  line_free;
  logic [1:0]                            allocate_allowed;
  logic [1:0]                            count_hit;
  logic [1:0]                            count_miss;
  logic [1:0]                            count_error;
  logic [1:0]                            hit_touch;
  logic [1:0][6:0]                       hit_set;

  // Fill buffer
  logic [FILL_LINES-1:0]                 line_busy;
  logic [FILL_LINES-1:0][HANDLE_W-1:0]   line_handle;
  logic [FILL_LINES-1:0][LINE_W-1:0]     line_line;
  logic [FILL_LINES-1:0]                 line_error;
  logic [FILL_LINES-1:0]                 line_installable;
  logic [FILL_LINES-1:0]                 line_release;
  logic                                  install_start;
  logic [LINE_INDEX_W-1:0]               install_start_index;
  logic                                  install_end;
  logic [LINE_INDEX_W-1:0]               install_index;
  logic [BEAT_W-1:0]                     install_beat0;
  logic [BEAT_W-1:0]                     install_beat1;

  // Replacement
  logic [6:0]                            victim_set;
  logic [1:0]                            victim_way;
  logic                                  install_touch;
  logic [6:0]                            install_set;
  logic [1:0]                            install_way;

  // Retirement
  logic                                  retire_start;
  logic                                  retirement_seen;
  logic                                  walk_request;
  logic                                  walk_complete;
  logic [HANDLE_W-1:0]                   retiring_handle;
  logic [PORTS-1:0]                      skid_holds_handle;
  logic                                  queue_holds_handle;
  logic                                  lines_hold_handle;
  logic                                  handle_in_flight;

  // Response
  logic [PORTS-1:0][WARP_W-1:0]          rsp_warp;
  logic [PORTS-1:0][CHUNK_W-1:0]         rsp_data;

  // ==========================================================================
  // F0 port buffers
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    fs_skid_buffer u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .open        (init_done),
      .req_valid   (fetch_req_valid[p]),
      .req_ready   (fetch_req_ready[p]),
      .req_handle  (fetch_req_handle[HANDLE_W*p +: HANDLE_W]),
      .req_offset  (fetch_req_offset[OFFSET_W*p +: OFFSET_W]),
      .req_warp    (fetch_req_warp[WARP_W*p +: WARP_W]),
      .head_valid  (head_valid[p]),
      .head_handle (head_handle[p]),
      .head_offset (head_offset[p]),
      .head_warp   (head_warp[p]),
      .pop         (pop[p]),
      .retiring_handle (retiring_handle),
      .holds_handle    (skid_holds_handle[p])
    );
  end

  // ==========================================================================
  // F1 arbitration
  // ==========================================================================
  fs_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_handle      (head_handle),
    .head_offset      (head_offset),
    .head_warp        (head_warp),
    .pop              (pop),
    .replay_valid     (replay_valid),
    .replay_port      (replay_port),
    .replay_handle    (replay_handle),
    .replay_offset    (replay_offset),
    .replay_warp      (replay_warp),
    .replay_error     (replay_error),
    .replay_taken     (replay_taken),
    .maintenance_busy (maintenance_active),
    .new_allowed      (new_allowed),
    .issue_valid      (issue_valid),
    .issue_new        (issue_new),
    .issue_port       (issue_port),
    .issue_handle     (issue_handle),
    .issue_offset     (issue_offset),
    .issue_warp       (issue_warp),
    .issue_replay     (issue_replay),
    .issue_error      (issue_error)
  );

  // ==========================================================================
  // F1 and F2 banks
  // ==========================================================================
  for (genvar b = 0; b < 2; b++) begin : g_bank
    fs_bank #(
      .BANK (1'(b))
    ) u_bank (
      .clk                      (clk),
      .rst_n                    (rst_n),
      .scan_en                  (scan_en),
      .issue_valid              (issue_valid[b]),
      .issue_port               (issue_port[b]),
      .issue_handle             (issue_handle[b]),
      .issue_offset             (issue_offset[b]),
      .issue_warp               (issue_warp[b]),
      .issue_replay             (issue_replay[b]),
      .issue_error              (issue_error[b]),
      .maintenance_active       (maintenance_active),
      .maintenance_tag_ce       (maintenance_tag_ce[b]),
      .maintenance_tag_we       (maintenance_tag_we),
      .maintenance_tag_address  (maintenance_tag_address),
      .maintenance_tag_wdata    (maintenance_tag_wdata),
      .maintenance_data_ce      (maintenance_data_ce[b]),
      .maintenance_data_we      (maintenance_data_we),
      .maintenance_data_address (maintenance_data_address),
      .maintenance_data_wdata   (maintenance_data_wdata[b]),
      .tag_rdata                (tag_rdata[b]),
      .hit_valid                (hit_valid[b]),
      .hit_new                  (hit_new[b]),
      .hit                      (hit[b]),
      .hit_way                  (hit_way[b]),
      .hit_data                 (hit_data[b]),
      .hit_port                 (hit_port[b]),
      .hit_handle               (hit_handle[b]),
      .hit_offset               (hit_offset[b]),
      .hit_warp                 (hit_warp[b]),
      .hit_replay               (hit_replay[b]),
      .hit_error                (hit_error[b])
    );

    assign hit_touch[b]     = hit_valid[b] & hit[b] & ~hit_error[b];
    assign hit_set[b]       = hit_offset[b][8:2] ^ hit_handle[b][6:0];
    assign allocate_line[b] = hit_offset[b][13:2];
  end

  // ==========================================================================
  // F3 outcome, miss queue and fill buffer
  // ==========================================================================
  fs_miss_resolve #(
    .FILL_LINES   (FILL_LINES),
    .LINE_INDEX_W (LINE_INDEX_W)
  ) u_resolve (
    .hit_valid      (hit_valid),
    .hit_new        (hit_new),
    .hit            (hit),
    .hit_error      (hit_error),
    .hit_handle     (hit_handle),
    .hit_offset     (hit_offset),
    .line_busy      (line_busy),
    .line_handle    (line_handle),
    .line_line      (line_line),
    .line_error     (line_error),
    .line_release   (line_release),
    .allocate_allowed (allocate_allowed),
    .respond        (respond),
    .outcome        (outcome),
    .outcome_line   (outcome_line),
    .outcome_error  (outcome_error),
    .allocate       (allocate),
    .allocate_index (allocate_index),
    .line_free      (line_free),
    .count_hit      (count_hit),
    .count_miss     (count_miss),
    .count_error    (count_error)
  );

  fs_miss_queue #(
    .FILL_LINES   (FILL_LINES),
    .LINE_INDEX_W (LINE_INDEX_W)
  ) u_miss_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (hit_valid),
    .result_replay  (hit_replay),
    .result_outcome (outcome),
    .result_line    (outcome_line),
    .result_error   (outcome_error),
    .result_port    (hit_port),
    .result_handle  (hit_handle),
    .result_offset  (hit_offset),
    .result_warp    (hit_warp),
    .line_release   (line_release),
    .line_error     (line_error),
    .line_free      (line_free),
    .allocate_allowed (allocate_allowed),
    .replay_valid   (replay_valid),
    .replay_port    (replay_port),
    .replay_handle  (replay_handle),
    .replay_offset  (replay_offset),
    .replay_warp    (replay_warp),
    .replay_error   (replay_error),
    .replay_taken   (replay_taken),
    .issue_new      (issue_new),
    .new_allowed    (new_allowed),
    .retiring_handle (retiring_handle),
    .holds_handle    (queue_holds_handle)
  );

  fs_fill_buffer #(
    .FILL_LINES   (FILL_LINES),
    .LINE_INDEX_W (LINE_INDEX_W)
  ) u_fill_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .allocate            (allocate),
    .allocate_index      (allocate_index),
    .allocate_handle     (hit_handle),
    .allocate_line       (allocate_line),
    .line_busy           (line_busy),
    .line_handle         (line_handle),
    .line_line           (line_line),
    .line_error          (line_error),
    .line_installable    (line_installable),
    .line_release        (line_release),
    .install_start       (install_start),
    .install_start_index (install_start_index),
    .install_end         (install_end),
    .install_index       (install_index),
    .install_beat0       (install_beat0),
    .install_beat1       (install_beat1),
    .fill_valid          (fill_valid),
    .fill_handle         (fill_handle),
    .fill_line           (fill_line),
    .fill_beat           (fill_beat),
    .fill_error          (fill_error),
    .fill_data           (fill_data),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_handle         (miss_handle),
    .miss_line           (miss_line)
  );

  // ==========================================================================
  // Tag maintenance and replacement
  // ==========================================================================
  fs_tag_sequencer #(
    .FILL_LINES   (FILL_LINES),
    .LINE_INDEX_W (LINE_INDEX_W)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .line_installable    (line_installable),
    .line_handle         (line_handle),
    .line_line           (line_line),
    .install_start       (install_start),
    .install_start_index (install_start_index),
    .install_end         (install_end),
    .install_index       (install_index),
    .install_beat0       (install_beat0),
    .install_beat1       (install_beat1),
    .victim_set          (victim_set),
    .victim_way          (victim_way),
    .install_touch       (install_touch),
    .install_set         (install_set),
    .install_way         (install_way),
    .retire_start        (retire_start),
    .retire_handle       (retire_handle),
    .retire_free         (retire_free),
    .walk_request        (walk_request),
    .walk_complete       (walk_complete),
    .retiring_handle     (retiring_handle),
    .maintenance_active  (maintenance_active),
    .tag_ce              (maintenance_tag_ce),
    .tag_we              (maintenance_tag_we),
    .tag_address         (maintenance_tag_address),
    .tag_wdata           (maintenance_tag_wdata),
    .tag_rdata           (tag_rdata[0]),
    .data_ce             (maintenance_data_ce),
    .data_we             (maintenance_data_we),
    .data_address        (maintenance_data_address),
    .data_wdata          (maintenance_data_wdata),
    .init_done           (init_done)
  );

  fs_plru u_plru (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_touch     (hit_touch),
    .hit_set       (hit_set),
    .hit_way       (hit_way),
    .install_touch (install_touch),
    .install_set   (install_set),
    .install_way   (install_way),
    .victim_set    (victim_set),
    .victim_way    (victim_way)
  );

  // ==========================================================================
  // Retirement
  // ==========================================================================
  // A slice reports done only when no fetch, fill-buffer line or install of
  // the retiring handle is left in it. A fill-buffer line stays busy until
  // its tag write, so it also covers an install in progress.
  always_comb begin
    lines_hold_handle = 1'b0;
    for (int l = 0; l < FILL_LINES; l++) begin
      lines_hold_handle = lines_hold_handle | (line_busy[l] & (line_handle[l] == retiring_handle));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_in_flight <= 1'b0;
    end else begin
      handle_in_flight <= (|skid_holds_handle) | queue_holds_handle | lines_hold_handle;
    end
  end

  fs_retire u_retire (
    .clk             (clk),
    .rst_n           (rst_n),
    .retire_valid    (retire_valid),
    .retire_start    (retire_start),
    .retire_drained  (retire_drained),
    .retire_done     (retire_done),
    .retirement_seen (retirement_seen),
    .drain_req_valid (drain_req_valid),
    .drain_ack       (drain_ack),
    .walk_request    (walk_request),
    .walk_complete   (walk_complete),
    .handle_in_flight (handle_in_flight)
  );

  assign drain_req_handle = retiring_handle;

  // ==========================================================================
  // F3 steering and F4 response
  // ==========================================================================
  fs_response u_response (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .respond       (respond),
    .respond_error (hit_error),
    .respond_port  (hit_port),
    .respond_warp  (hit_warp),
    .respond_data  (hit_data),
    .rsp_valid     (fetch_rsp_valid),
    .rsp_error     (fetch_rsp_error),
    .rsp_warp      (rsp_warp),
    .rsp_data      (rsp_data)
  );

  assign fetch_rsp_warp = rsp_warp;
  assign fetch_rsp_data = rsp_data;

  // ==========================================================================
  // Registers
  // ==========================================================================
  fs_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .count_hit       (count_hit),
    .count_miss      (count_miss),
    .count_allocate  (allocate),
    .count_error     (count_error),
    .init_done       (init_done),
    .retirement_seen (retirement_seen),
    .retire_drained  (retire_drained),
    .retire_done     (retire_done),
    .reg_req_valid   (reg_req_valid),
    .reg_req_op      (reg_req_op),
    .reg_req_field   (reg_req_field),
    .reg_req_index   (reg_req_index),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp_status  (reg_rsp_status),
    .reg_rsp_rdata   (reg_rsp_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // Status registers take no write data, and tag rows are read from the
  // bank 0 copy alone.
  logic unused;

  assign unused = ^{scan_in, reg_req_wdata, tag_rdata[1]};

endmodule
