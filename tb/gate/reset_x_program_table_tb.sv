// ============================================================================
// reset_x_program_table_tb.sv : four-state reset of the program table netlist
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "reset_checks.svh"

  localparam real CORE_HALF = 0.444;

  localparam int RESET_CYCLES = 32;
  localparam int ACTED        = 16;
  localparam int SETTLE       = 200;
  localparam int LIMIT        = 4000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic           clk     = 1'b0;
  logic           rst_n   = 1'b0;
  logic           scan_en = 1'b0;

  wire            pt_req_ready;
  wire            pt_fill_valid;
  wire  [9:0]     pt_fill_handle;
  wire  [11:0]    pt_fill_line;
  wire            pt_fill_beat;
  wire            pt_fill_error;
  wire            pt_fill_install;
  wire  [255:0]   pt_fill_data;
  wire            axi_arvalid;
  wire  [3:0]     axi_arid;
  wire  [43:6]    axi_araddr;
  wire            axi_rready;
  wire            retire_valid;
  wire  [9:0]     retire_handle;
  wire            retire_free;
  wire            l15_walk_valid;
  wire            reg_rsp_valid;
  wire  [3:0]     reg_rsp_status;
  wire  [31:0]    reg_rsp_rdata;
  wire            init_done;
  wire  [1:0]     scan_out;

  always #(CORE_HALF) clk = ~clk;

  // Idle inputs: no L1.5 miss, no read data, no retirement progress and no
  // register command. The broadcast and the read address channel are ready.
  program_table dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (2'd0),
    .scan_out          (scan_out),
    .pt_req_valid      (1'b0),
    .pt_req_ready      (pt_req_ready),
    .pt_req_handle     (10'd0),
    .pt_req_line       (12'd0),
    .pt_fill_valid     (pt_fill_valid),
    .pt_fill_ready     (1'b1),
    .pt_fill_handle    (pt_fill_handle),
    .pt_fill_line      (pt_fill_line),
    .pt_fill_beat      (pt_fill_beat),
    .pt_fill_error     (pt_fill_error),
    .pt_fill_install   (pt_fill_install),
    .pt_fill_data      (pt_fill_data),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (1'b1),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (1'b0),
    .axi_rready        (axi_rready),
    .axi_rid           (4'd0),
    .axi_rdata         (256'd0),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b0),
    .retire_valid      (retire_valid),
    .retire_handle     (retire_handle),
    .retire_free       (retire_free),
    .retire_drained    (4'd0),
    .retire_done       (4'd0),
    .l15_walk_valid    (l15_walk_valid),
    .l15_walk_done     (1'b0),
    .retire_path_quiet (1'b1),
    .reg_req_valid     (1'b0),
    .reg_req_op        (3'd0),
    .reg_req_field     (2'd0),
    .reg_req_index     (10'd0),
    .reg_req_wdata     (32'd0),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_status    (reg_rsp_status),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .init_done         (init_done)
  );

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The partition's reset is already synchronized at the top, so it is
  // released between clock edges like any synchronous input.
  int core_cycle = 0;
  int ready_cycle = -1;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The controls are sampled once before the first clock edge, to show that
  // the run starts from X.
  initial begin
    #(CORE_HALF / 2);
    start_sample(wide_t'({pt_req_ready, pt_fill_valid, pt_fill_beat, pt_fill_error, pt_fill_install,
                          axi_arvalid, axi_rready, retire_valid, retire_free, l15_walk_valid, reg_rsp_valid,
                          init_done}));
  end

  // The AXI4 read address payload is undefined while axi_arvalid is low, as
  // AXI4 allows, and scan_out carries the chains only while scan_en is high.
  always @(negedge clk) begin
    if (core_cycle >= ACTED) begin
      checked_cycles++;

      control("pt_req_ready", wide_t'(pt_req_ready), 1, 1'b0, core_cycle);
      control("pt_fill_valid", wide_t'(pt_fill_valid), 1, 1'b1, core_cycle);
      control("pt_fill_beat", wide_t'(pt_fill_beat), 1, 1'b0, core_cycle);
      control("pt_fill_error", wide_t'(pt_fill_error), 1, 1'b0, core_cycle);
      control("pt_fill_install", wide_t'(pt_fill_install), 1, 1'b0, core_cycle);
      control("axi_arvalid", wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      control("axi_rready", wide_t'(axi_rready), 1, 1'b0, core_cycle);
      control("retire_valid", wide_t'(retire_valid), 1, 1'b1, core_cycle);
      control("retire_free", wide_t'(retire_free), 1, 1'b1, core_cycle);
      control("l15_walk_valid", wide_t'(l15_walk_valid), 1, 1'b1, core_cycle);
      control("reg_rsp_valid", wide_t'(reg_rsp_valid), 1, 1'b1, core_cycle);
      control("init_done", wide_t'(init_done), 1, 1'b0, core_cycle);

      data("pt_fill_handle", wide_t'(pt_fill_handle), 10, wide_t'(pt_fill_valid), 1, 1'b1, core_cycle);
      data("pt_fill_line", wide_t'(pt_fill_line), 12, wide_t'(pt_fill_valid), 1, 1'b1, core_cycle);
      data("pt_fill_data", wide_t'(pt_fill_data), 256, wide_t'(pt_fill_valid), 1, 1'b0, core_cycle);
      data("axi_arid", wide_t'(axi_arid), 4, wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      data("axi_araddr", wide_t'(axi_araddr), 38, wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      data("retire_handle", wide_t'(retire_handle), 10, wide_t'(retire_valid), 1, 1'b0, core_cycle);
      data("reg_rsp_status", wide_t'(reg_rsp_status), 4, wide_t'(reg_rsp_valid), 1, 1'b0, core_cycle);
      data("reg_rsp_rdata", wide_t'(reg_rsp_rdata), 32, wide_t'(reg_rsp_valid), 1, 1'b0, core_cycle);
      data("scan_out", wide_t'(scan_out), 2, {WIDEST{scan_en}}, 2, 1'b1, core_cycle);
    end

    if (ready_cycle < 0 && rst_n && init_done === 1'b1) begin
      ready_cycle = core_cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Run and verdict
  // --------------------------------------------------------------------------
  initial begin
    int failures;

    wait (ready_cycle >= 0 || core_cycle >= LIMIT);
    repeat (SETTLE) @(posedge clk);
    @(negedge clk);
    #0.1;

    failures = report("program_table");
    if (ready_cycle < 0) begin
      failures++;
      $error("reset: program_table initialization not ended %0d cycles after the reset", LIMIT - RESET_CYCLES);
    end else begin
      $display("reset: program_table reset released at cycle %0d, initialized at cycle %0d", RESET_CYCLES,
               ready_cycle);
    end

    if (failures == 0) begin
      $display("RESET PASS program_table: %0d outputs known from cycle %0d to %0d", port_names.size(), ACTED,
               core_cycle);
    end else begin
      $display("RESET FAIL program_table: %0d outputs", failures);
    end
    $finish;
  end

endmodule
