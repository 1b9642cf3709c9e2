// ============================================================================
// program_table.sv : program table partition
// ============================================================================

module program_table
  import wb_pkg::*;
  import pt_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [1:0]     scan_in,
  output logic [1:0]     scan_out,

  // Request from the L1.5
  input  logic           pt_req_valid,
  output logic           pt_req_ready,
  input  logic [9:0]     pt_req_handle,
  input  logic [11:0]    pt_req_line,

  // Fill toward the broadcast
  output logic           pt_fill_valid,
  input  logic           pt_fill_ready,
  output logic [9:0]     pt_fill_handle,
  output logic [11:0]    pt_fill_line,
  output logic           pt_fill_beat,
  output logic           pt_fill_error,
  output logic           pt_fill_install,
  output logic [255:0]   pt_fill_data,

  // AXI4 read master
  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [3:0]     axi_arid,
  output logic [43:6]    axi_araddr,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [3:0]     axi_rid,
  input  logic [255:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,

  // Retirement
  output logic           retire_valid,
  output logic [9:0]     retire_handle,
  output logic           retire_free,
  input  logic [3:0]     retire_drained,
  input  logic [3:0]     retire_done,
  output logic           l15_walk_valid,
  input  logic           l15_walk_done,
  input  logic           retire_path_quiet,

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


  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                 lookup_valid;
  logic [HANDLE_W-1:0]  lookup_handle;
  logic [LINE_W-1:0]    lookup_line;
  logic                 lookup_grant;

  logic                 command_valid;
  logic [2:0]           command_op;
  logic [HANDLE_W-1:0]  command_handle;
  logic                 command_high;
  logic [ENTRY_W-1:0]   command_entry;
  logic [CHECK_W-1:0]   command_inject;
  logic                 command_grant;
  logic                 command_done;
  logic [3:0]           command_status;
  logic [31:0]          command_rdata;

  logic [HANDLE_W-1:0]  next_handle;
  logic [LINE_W-1:0]    next_line;
  logic                 result_valid;
  logic [HANDLE_W-1:0]  result_handle;
  logic [LINE_W-1:0]    result_line;
  logic                 result_error;
  logic                 result_install;
  logic [BASE_W-1:0]    result_base;
  logic                 credit_merged;
  logic                 credit_freed;

  logic [AXI_ID_W-1:0]  beat_id;
  logic [HANDLE_W-1:0]  beat_handle;
  logic [LINE_W-1:0]    beat_line;
  logic                 beat_install;
  logic                 beat_failed;
  logic                 beat_retiring;
  logic                 beat_insert;
  logic                 beat_error;
  logic                 error_pick_valid;
  logic [AXI_ID_W-1:0]  error_pick_id;
  logic [HANDLE_W-1:0]  error_handle;
  logic [LINE_W-1:0]    error_line;
  logic                 error_beat;
  logic                 error_insert;
  logic                 pop_valid;
  logic [AXI_ID_W-1:0]  pop_id;
  logic                 pop_final;

  logic                 retire_start;
  logic [HANDLE_W-1:0]  retire_start_handle;
  logic                 retire_running;
  logic                 retire_drained_all;
  logic                 free_valid;
  logic                 free_grant;
  logic                 free_done;
  logic                 retire_lookup_pending;
  logic                 retire_request_pending;
  logic                 retire_entry_pending;

  logic                 ecc_corrected;
  logic                 ecc_uncorrectable;
  logic                 axi_error_event;
  logic                 error_fill_event;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // L1.5 misses
  // ---------------------------------------------------------------------------
  pt_request_queue u_request_queue (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .init_done              (init_done),
    .pt_req_valid           (pt_req_valid),
    .pt_req_ready           (pt_req_ready),
    .pt_req_handle          (pt_req_handle),
    .pt_req_line            (pt_req_line),
    .lookup_valid           (lookup_valid),
    .lookup_handle          (lookup_handle),
    .lookup_line            (lookup_line),
    .lookup_grant           (lookup_grant),
    .credit_merged          (credit_merged),
    .credit_freed           (credit_freed),
    .retire_handle          (retire_handle),
    .retire_request_pending (retire_request_pending)
  );

  // ---------------------------------------------------------------------------
  // Entry table
  // ---------------------------------------------------------------------------
  pt_table u_table (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .init_done             (init_done),
    .lookup_valid          (lookup_valid),
    .lookup_handle         (lookup_handle),
    .lookup_line           (lookup_line),
    .lookup_grant          (lookup_grant),
    .command_valid         (command_valid),
    .command_op            (command_op),
    .command_handle        (command_handle),
    .command_high          (command_high),
    .command_entry         (command_entry),
    .command_inject        (command_inject),
    .command_grant         (command_grant),
    .command_done          (command_done),
    .command_status        (command_status),
    .command_rdata         (command_rdata),
    .retire_running        (retire_running),
    .retire_drained        (retire_drained_all),
    .retire_handle         (retire_handle),
    .free_valid            (free_valid),
    .free_grant            (free_grant),
    .free_done             (free_done),
    .retire_start          (retire_start),
    .retire_start_handle   (retire_start_handle),
    .retire_lookup_pending (retire_lookup_pending),
    .next_handle           (next_handle),
    .next_line             (next_line),
    .result_valid          (result_valid),
    .result_handle         (result_handle),
    .result_line           (result_line),
    .result_error          (result_error),
    .result_install        (result_install),
    .result_base           (result_base),
    .ecc_corrected         (ecc_corrected),
    .ecc_uncorrectable     (ecc_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Merge table and read address channel
  // ---------------------------------------------------------------------------
  pt_merge_table u_merge_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .next_handle          (next_handle),
    .next_line            (next_line),
    .result_valid         (result_valid),
    .result_handle        (result_handle),
    .result_line          (result_line),
    .result_error         (result_error),
    .result_install       (result_install),
    .result_base          (result_base),
    .credit_merged        (credit_merged),
    .credit_freed         (credit_freed),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .beat_id              (beat_id),
    .beat_handle          (beat_handle),
    .beat_line            (beat_line),
    .beat_install         (beat_install),
    .beat_failed          (beat_failed),
    .beat_retiring        (beat_retiring),
    .beat_insert          (beat_insert),
    .beat_error           (beat_error),
    .error_pick_valid     (error_pick_valid),
    .error_pick_id        (error_pick_id),
    .error_handle         (error_handle),
    .error_line           (error_line),
    .error_beat           (error_beat),
    .error_insert         (error_insert),
    .pop_valid            (pop_valid),
    .pop_id               (pop_id),
    .pop_final            (pop_final),
    .retire_running       (retire_running),
    .retire_handle        (retire_handle),
    .retire_entry_pending (retire_entry_pending)
  );

  // ---------------------------------------------------------------------------
  // Read data and fill beats
  // ---------------------------------------------------------------------------
  pt_fill_buffer u_fill_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .beat_id          (beat_id),
    .beat_handle      (beat_handle),
    .beat_line        (beat_line),
    .beat_install     (beat_install),
    .beat_failed      (beat_failed),
    .beat_retiring    (beat_retiring),
    .beat_insert      (beat_insert),
    .beat_error       (beat_error),
    .error_pick_valid (error_pick_valid),
    .error_pick_id    (error_pick_id),
    .error_handle     (error_handle),
    .error_line       (error_line),
    .error_beat       (error_beat),
    .error_insert     (error_insert),
    .pop_valid        (pop_valid),
    .pop_id           (pop_id),
    .pop_final        (pop_final),
    .retire_running   (retire_running),
    .retire_handle    (retire_handle),
    .pt_fill_valid    (pt_fill_valid),
    .pt_fill_ready    (pt_fill_ready),
    .pt_fill_handle   (pt_fill_handle),
    .pt_fill_line     (pt_fill_line),
    .pt_fill_beat     (pt_fill_beat),
    .pt_fill_error    (pt_fill_error),
    .pt_fill_install  (pt_fill_install),
    .pt_fill_data     (pt_fill_data),
    .axi_error_event  (axi_error_event),
    .error_fill_event (error_fill_event)
  );

  // ---------------------------------------------------------------------------
  // Retirement
  // ---------------------------------------------------------------------------
  pt_retire u_retire (
    .clk                 (clk),
    .rst_n               (rst_n),
    .retire_start        (retire_start),
    .retire_start_handle (retire_start_handle),
    .free_valid          (free_valid),
    .free_grant          (free_grant),
    .free_done           (free_done),
    .handle_busy         (retire_lookup_pending || retire_request_pending || retire_entry_pending),
    .retire_valid        (retire_valid),
    .retire_handle       (retire_handle),
    .retire_free         (retire_free),
    .retire_drained      (retire_drained),
    .retire_done         (retire_done),
    .l15_walk_valid      (l15_walk_valid),
    .l15_walk_done       (l15_walk_done),
    .retire_path_quiet   (retire_path_quiet),
    .running             (retire_running),
    .drained             (retire_drained_all)
  );

  // ---------------------------------------------------------------------------
  // Register interface
  // ---------------------------------------------------------------------------
  pt_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .reg_req_valid     (reg_req_valid),
    .reg_req_op        (reg_req_op),
    .reg_req_field     (reg_req_field),
    .reg_req_index     (reg_req_index),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_status    (reg_rsp_status),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_handle    (command_handle),
    .command_high      (command_high),
    .command_entry     (command_entry),
    .command_inject    (command_inject),
    .command_grant     (command_grant),
    .command_done      (command_done),
    .command_status    (command_status),
    .command_rdata     (command_rdata),
    .retire_running    (retire_running),
    .retire_handle     (retire_handle),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .axi_error_event   (axi_error_event),
    .error_fill_event  (error_fill_event)
  );

endmodule
