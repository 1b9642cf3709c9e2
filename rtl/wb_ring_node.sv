// ============================================================================
// wb_ring_node.sv : register ring node with its clock crossing
// ============================================================================

module wb_ring_node
  import wb_pkg::*;
#(
  parameter logic [2:0] NODE = 3'd0
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_rst_async_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         scan_en,

  // Ring
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  output logic         out_valid,
  output logic [31:0]  out_data,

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

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_busy;
  logic        core_busy_sync;
  logic        unit_ready_sync;
  logic [2:0]  command_op;
  logic [1:0]  command_field;
  logic [9:0]  command_index;
  logic [31:0] command_wdata;
  logic [3:0]  response_status;
  logic [31:0] response_rdata;

  // ---------------------------------------------------------------------------
  // Ring-domain half
  // ---------------------------------------------------------------------------
  wb_ring_node_ring #(
    .NODE (NODE)
  ) u_ring_side (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .request          (request),
    .command_op       (command_op),
    .command_field    (command_field),
    .command_index    (command_index),
    .command_wdata    (command_wdata),
    .acknowledge_sync (acknowledge_sync),
    .core_busy_sync   (core_busy_sync),
    .unit_ready_sync  (unit_ready_sync),
    .response_status  (response_status),
    .response_rdata   (response_rdata)
  );

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  // These are reset by the raw pins of their own domain, like the reset
  // synchronizers, so they follow their inputs from the release on. The
  // ring half then sees settled values at the first word it accepts.
  wb_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_async_n),
    .d     (request),
    .q     (request_sync)
  );

  wb_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_async_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  wb_sync u_busy_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_async_n),
    .d     (core_busy),
    .q     (core_busy_sync)
  );

  wb_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_async_n),
    .d     (init_done),
    .q     (unit_ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Core-domain half
  // ---------------------------------------------------------------------------
  wb_ring_node_core u_core_side (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_sync    (request_sync),
    .command_op      (command_op),
    .command_field   (command_field),
    .command_index   (command_index),
    .command_wdata   (command_wdata),
    .acknowledge     (acknowledge),
    .busy            (core_busy),
    .response_status (response_status),
    .response_rdata  (response_rdata),
    .reg_req_valid   (reg_req_valid),
    .reg_req_op      (reg_req_op),
    .reg_req_field   (reg_req_field),
    .reg_req_index   (reg_req_index),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp_status  (reg_rsp_status),
    .reg_rsp_rdata   (reg_rsp_rdata),
    .init_done       (init_done)
  );

endmodule
