// ============================================================================
// wb_l15.sv : shared handle-tagged L1.5, 64 KB
// ============================================================================

module wb_l15
  import wb_pkg::*;
#(
  parameter int INSTALLS = 16,
  parameter int WAIT_W   = INSTALLS + 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   init_done,

  // Lookup from the miss arbiter
  input  logic                   lookup_valid,
  output logic                   lookup_issue,
  input  logic [1:0]             lookup_slice,
  input  logic [HANDLE_W-1:0]    lookup_handle,
  input  logic [LINE_W-1:0]      lookup_line,
  input  logic [7:0]             lookup_set,
  output logic                   outcome_valid,
  output logic [1:0]             outcome_slice,
  output logic                   outcome_done,
  output logic                   outcome_park,
  output logic                   outcome_retry,
  output logic [WAIT_W-1:0]      outcome_wait,
  output logic [WAIT_W-1:0]      wait_pending,
  output logic                   request_free,

  // Program table request
  output logic                   pt_req_valid,
  input  logic                   pt_req_ready,
  output logic [HANDLE_W-1:0]    pt_req_handle,
  output logic [LINE_W-1:0]      pt_req_line,

  // Program table fill
  input  logic                   pt_fill_valid,
  output logic                   pt_fill_ready,
  input  logic [HANDLE_W-1:0]    pt_fill_handle,
  input  logic [LINE_W-1:0]      pt_fill_line,
  input  logic                   pt_fill_beat,
  input  logic                   pt_fill_error,
  input  logic                   pt_fill_install,
  input  logic [BEAT_W-1:0]      pt_fill_data,

  // Beat toward the broadcast
  output logic                   beat_valid,
  output logic                   beat_from_queue,
  output logic [HANDLE_W-1:0]    beat_handle,
  output logic [LINE_W-1:0]      beat_line,
  output logic                   beat_index,
  output logic                   beat_error,
  output logic [BEAT_W-1:0]      read_data,
  output logic [BEAT_W-1:0]      queue_data,

  // Retirement
  input  logic                   retire_valid,
  input  logic [HANDLE_W-1:0]    retire_handle,
  input  logic                   l15_walk_valid,
  output logic                   l15_walk_done,
  input  logic                   arbiter_holds_retire,
  input  logic                   broadcast_holds_retire,
  output logic                   retire_path_quiet,

  // Register interface
  input  logic                   reg_req_valid,
  input  logic [2:0]             reg_req_op,
  input  logic [1:0]             reg_req_field,
  input  logic [9:0]             reg_req_index,
  output logic                   reg_rsp_valid,
  output logic [3:0]             reg_rsp_status,
  output logic [31:0]            reg_rsp_rdata
);

  // ---------------------------------------------------------------------------
  // Fill queue
  // ---------------------------------------------------------------------------
  logic                  queue_head_valid;
  logic                  queue_head_index;
  logic [HANDLE_W-1:0]   queue_head_handle;
  logic [LINE_W-1:0]     queue_head_line;
  logic                  queue_head_beat;
  logic                  queue_head_error;
  logic                  queue_head_install;
  logic                  queue_issue;
  logic [1:0]            queue_pending;
  logic [2*HANDLE_W-1:0] queue_handle;
  logic [2*LINE_W-1:0]   queue_line;
  logic [1:0]            queue_install;
  logic                  queue_release;
  logic                  queue_release_index;
  logic                  queue_macro_index;
  logic [BEAT_W-1:0]     macro_data;
  logic                  queue_holds_retire;

  wb_l15_fill_queue u_fill_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .accept              (init_done),
    .pt_fill_valid       (pt_fill_valid),
    .pt_fill_ready       (pt_fill_ready),
    .pt_fill_handle      (pt_fill_handle),
    .pt_fill_line        (pt_fill_line),
    .pt_fill_beat        (pt_fill_beat),
    .pt_fill_error       (pt_fill_error),
    .pt_fill_install     (pt_fill_install),
    .pt_fill_data        (pt_fill_data),
    .head_valid          (queue_head_valid),
    .head_index          (queue_head_index),
    .head_handle         (queue_head_handle),
    .head_line           (queue_head_line),
    .head_beat           (queue_head_beat),
    .head_error          (queue_head_error),
    .head_install        (queue_head_install),
    .head_issue          (queue_issue),
    .entry_pending       (queue_pending),
    .entry_handle        (queue_handle),
    .entry_line          (queue_line),
    .entry_install       (queue_install),
    .release_valid       (queue_release),
    .release_index       (queue_release_index),
    .macro_index         (queue_macro_index),
    .macro_data          (macro_data),
    .broadcast_data      (queue_data),
    .retire_handle       (retire_handle),
    .holds_retire_handle (queue_holds_retire)
  );

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------
  logic        tag_ce;
  logic        tag_we;
  logic [7:0]  tag_addr;
  logic [63:0] tag_wdata;
  logic [63:0] tag_rdata;
  logic [7:0]  data_ce;
  logic [7:0]  data_we;
  logic [7:0]  data_addr;
  logic [3:0]  read_select;
  logic        pipeline_holds_retire;
  logic        count_lookup;
  logic        count_hit;
  logic        count_miss;
  logic        count_install;

  wb_l15_pipeline #(
    .INSTALLS (INSTALLS)
  ) u_pipeline (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .init_done             (init_done),
    .lookup_valid          (lookup_valid),
    .lookup_issue          (lookup_issue),
    .lookup_slice          (lookup_slice),
    .lookup_handle         (lookup_handle),
    .lookup_line           (lookup_line),
    .lookup_set            (lookup_set),
    .outcome_valid         (outcome_valid),
    .outcome_slice         (outcome_slice),
    .outcome_done          (outcome_done),
    .outcome_park          (outcome_park),
    .outcome_retry         (outcome_retry),
    .outcome_wait          (outcome_wait),
    .wait_pending          (wait_pending),
    .request_free          (request_free),
    .pt_req_valid          (pt_req_valid),
    .pt_req_ready          (pt_req_ready),
    .pt_req_handle         (pt_req_handle),
    .pt_req_line           (pt_req_line),
    .queue_head_valid      (queue_head_valid),
    .queue_head_index      (queue_head_index),
    .queue_head_handle     (queue_head_handle),
    .queue_head_line       (queue_head_line),
    .queue_head_beat       (queue_head_beat),
    .queue_head_error      (queue_head_error),
    .queue_head_install    (queue_head_install),
    .queue_issue           (queue_issue),
    .queue_pending         (queue_pending),
    .queue_handle          (queue_handle),
    .queue_line            (queue_line),
    .queue_install         (queue_install),
    .queue_release         (queue_release),
    .queue_release_index   (queue_release_index),
    .queue_macro_index     (queue_macro_index),
    .tag_ce                (tag_ce),
    .tag_we                (tag_we),
    .tag_addr              (tag_addr),
    .tag_wdata             (tag_wdata),
    .tag_rdata             (tag_rdata),
    .data_ce               (data_ce),
    .data_we               (data_we),
    .data_addr             (data_addr),
    .beat_valid            (beat_valid),
    .beat_from_queue       (beat_from_queue),
    .read_select           (read_select),
    .beat_handle           (beat_handle),
    .beat_line             (beat_line),
    .beat_index            (beat_index),
    .beat_error            (beat_error),
    .retire_handle         (retire_handle),
    .l15_walk_valid        (l15_walk_valid),
    .l15_walk_done         (l15_walk_done),
    .holds_retire_handle   (pipeline_holds_retire),
    .count_lookup          (count_lookup),
    .count_hit             (count_hit),
    .count_miss            (count_miss),
    .count_install         (count_install)
  );

  // ---------------------------------------------------------------------------
  // Tag macro
  // ---------------------------------------------------------------------------
  wb_sram_256x64 u_tag_sram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // ---------------------------------------------------------------------------
  // Data macros
  // ---------------------------------------------------------------------------
  // Ways 0 and 1 form the west group and ways 2 and 3 the east group. Each
  // pair holds one beat of two ways and registers its read beside itself.
  logic [BEAT_W-1:0] west_beat0;
  logic [BEAT_W-1:0] west_beat1;
  logic [BEAT_W-1:0] east_beat0;
  logic [BEAT_W-1:0] east_beat1;

  wb_l15_data_pair u_pair_west_beat0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      ({data_ce[2], data_ce[0]}),
    .we      ({data_we[2], data_we[0]}),
    .addr    (data_addr),
    .wdata   (macro_data),
    .rdata   (west_beat0)
  );

  wb_l15_data_pair u_pair_west_beat1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      ({data_ce[3], data_ce[1]}),
    .we      ({data_we[3], data_we[1]}),
    .addr    (data_addr),
    .wdata   (macro_data),
    .rdata   (west_beat1)
  );

  wb_l15_data_pair u_pair_east_beat0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      ({data_ce[6], data_ce[4]}),
    .we      ({data_we[6], data_we[4]}),
    .addr    (data_addr),
    .wdata   (macro_data),
    .rdata   (east_beat0)
  );

  wb_l15_data_pair u_pair_east_beat1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      ({data_ce[7], data_ce[5]}),
    .we      ({data_we[7], data_we[5]}),
    .addr    (data_addr),
    .wdata   (macro_data),
    .rdata   (east_beat1)
  );

  assign read_data = ({BEAT_W{read_select[0]}} & west_beat0)
                   | ({BEAT_W{read_select[1]}} & east_beat0)
                   | ({BEAT_W{read_select[2]}} & west_beat1)
                   | ({BEAT_W{read_select[3]}} & east_beat1);

  // ---------------------------------------------------------------------------
  // Status registers
  // ---------------------------------------------------------------------------
  wb_l15_status u_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .initialized    (init_done),
    .count_lookup   (count_lookup),
    .count_hit      (count_hit),
    .count_miss     (count_miss),
    .count_install  (count_install),
    .reg_req_valid  (reg_req_valid),
    .reg_req_op     (reg_req_op),
    .reg_req_field  (reg_req_field),
    .reg_req_index  (reg_req_index),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_status (reg_rsp_status),
    .reg_rsp_rdata  (reg_rsp_rdata)
  );

  // ---------------------------------------------------------------------------
  // Retire path
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_path_quiet <= 1'b0;
    end else begin
      retire_path_quiet <= ~(retire_valid
                             & (arbiter_holds_retire
                              | broadcast_holds_retire
                              | pipeline_holds_retire
                              | queue_holds_retire));
    end
  end

endmodule
