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

endmodule
