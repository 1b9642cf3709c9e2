// ============================================================================
// fetch_slice.sv : fetch slice partition, one per core
// ============================================================================

module fetch_slice #(
  parameter int FILL_LINES = 2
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

endmodule
