// ============================================================================
// program_table.sv : program table partition
// ============================================================================

module program_table (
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

endmodule
