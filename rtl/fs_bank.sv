// ============================================================================
// fs_bank.sv : one bank, tag copy and four data ways
// ============================================================================

module fs_bank
  import wb_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // F1 fetch
  input  logic                  issue_valid,
  input  logic [1:0]            issue_port,
  input  logic [HANDLE_W-1:0]   issue_handle,
  input  logic [OFFSET_W-1:1]   issue_offset,
  input  logic [WARP_W-1:0]     issue_warp,
  input  logic                  issue_replay,
  input  logic                  issue_error,

  // Maintenance access
  input  logic                  maintenance_active,
  input  logic                  maintenance_tag_ce,
  input  logic                  maintenance_tag_we,
  input  logic [6:0]            maintenance_tag_address,
  input  logic [63:0]           maintenance_tag_wdata,
  input  logic [3:0]            maintenance_data_ce,
  input  logic                  maintenance_data_we,
  input  logic [7:0]            maintenance_data_address,
  input  logic [CHUNK_W-1:0]    maintenance_data_wdata,
  output logic [63:0]           tag_rdata,

  // F2 hit register
  output logic                  hit_valid,
  output logic                  hit_new,
  output logic                  hit,
  output logic [1:0]            hit_way,
  output logic [CHUNK_W-1:0]    hit_data,
  output logic [1:0]            hit_port,
  output logic [HANDLE_W-1:0]   hit_handle,
  output logic [OFFSET_W-1:0]   hit_offset,
  output logic [WARP_W-1:0]     hit_warp,
  output logic                  hit_replay,
  output logic                  hit_error
);

  localparam int WAYS = 4;

  logic [6:0]                   issue_set;
  logic                         tag_ce;
  logic                         tag_we;
  logic [6:0]                   tag_address;
  logic [WAYS-1:0]              data_ce;
  logic                         data_we;
  logic [7:0]                   data_address;
  logic [WAYS-1:0][CHUNK_W-1:0] data_rdata;

  logic                         f1_valid;
  logic [1:0]                   f1_port;
  logic [HANDLE_W-1:0]          f1_handle;
  logic [OFFSET_W-1:1]          f1_offset;
  logic [WARP_W-1:0]            f1_warp;
  logic                         f1_replay;
  logic                         f1_error;
  logic [OFFSET_W-1:1]          hit_offset_upper;

  logic [WAYS-1:0]              way_match;
  logic [CHUNK_W-1:0]           way_data;
  logic [1:0]                   way_index;
  logic                         clk_hit_data;

  // --------------------------------------------------------------------------
  // F1 macro access
  // --------------------------------------------------------------------------
  assign issue_set = issue_offset[8:2] ^ issue_handle[6:0];

  assign tag_ce       = maintenance_active ? maintenance_tag_ce : issue_valid;
  assign tag_we       = maintenance_active & maintenance_tag_we;
  assign tag_address  = maintenance_active ? maintenance_tag_address : issue_set;
  assign data_ce      = maintenance_active ? maintenance_data_ce : {WAYS{issue_valid}};
  assign data_we      = maintenance_active & maintenance_data_we;
  assign data_address = maintenance_active ? maintenance_data_address : {issue_set, issue_offset[1]};

  wb_sram_128x64 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_address),
    .wdata (maintenance_tag_wdata),
    .rdata (tag_rdata)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    wb_sram_256x128 u_data (
      .clk   (clk),
      .ce    (data_ce[w]),
      .we    (data_we),
      .addr  (data_address),
      .wdata (maintenance_data_wdata),
      .rdata (data_rdata[w])
    );
  end

  // --------------------------------------------------------------------------
  // F1 register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid  <= 1'b0;
      f1_replay <= 1'b0;
      f1_error  <= 1'b0;
    end else begin
      f1_valid  <= issue_valid;
      f1_replay <= issue_replay;
      f1_error  <= issue_error;
    end
  end

  always_ff @(posedge clk) begin
    f1_port   <= issue_port;
    f1_handle <= issue_handle;
    f1_offset <= issue_offset;
    f1_warp   <= issue_warp;
  end

  // --------------------------------------------------------------------------
  // F2 tag compare and way select
  // --------------------------------------------------------------------------
  always_comb begin
    way_data  = '0;
    way_index = 2'd0;
    for (int w = 0; w < WAYS; w++) begin
      way_match[w] = tag_rdata[16*w+15]
                   & (tag_rdata[16*w+5 +: HANDLE_W] == f1_handle)
                   & (tag_rdata[16*w +: 5] == f1_offset[13:9]);
      way_data     = way_data | ({CHUNK_W{way_match[w]}} & data_rdata[w]);
      way_index    = way_index | ({2{way_match[w]}} & 2'(w));
    end
  end

  // --------------------------------------------------------------------------
  // F2 hit register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid  <= 1'b0;
      hit        <= 1'b0;
      hit_replay <= 1'b0;
      hit_error  <= 1'b0;
    end else begin
      hit_valid  <= f1_valid;
      hit        <= f1_valid & (|way_match);
      hit_replay <= f1_replay;
      hit_error  <= f1_error;
    end
  end

  always_ff @(posedge clk) begin
    hit_way          <= way_index;
    hit_port         <= f1_port;
    hit_handle       <= f1_handle;
    hit_offset_upper <= f1_offset;
    hit_warp         <= f1_warp;
  end

  // Offset bit 0 names the bank
  assign hit_offset = {hit_offset_upper, BANK};
  assign hit_new    = hit_valid & ~hit_replay;

  wb_clock_gate u_hit_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (f1_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_hit_data)
  );

  always_ff @(posedge clk_hit_data) begin
    hit_data <= way_data;
  end

endmodule
