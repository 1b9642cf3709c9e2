// ============================================================================
// reset_x_whaleback_l1i_tb.sv : four-state reset of the top-level netlist
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "reset_checks.svh"

  localparam real CORE_HALF   = 0.444;
  localparam real RING_HALF   = 2.5;
  localparam real RING_OFFSET = 1.3;

  localparam int RESET_CYCLES = 200;
  localparam int RING_LEAD    = 10;
  localparam int ACTED        = 16;
  localparam int SETTLE       = 1000;
  localparam int LIMIT        = 6000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic           clk        = 1'b0;
  logic           ring_clk   = 1'b0;
  logic           rst_n      = 1'b0;
  logic           ring_rst_n = 1'b0;
  logic           scan_en    = 1'b0;

  wire  [15:0]    fetch_req_ready;
  wire  [15:0]    fetch_rsp_valid;
  wire  [2047:0]  fetch_rsp_data;
  wire  [95:0]    fetch_rsp_warp;
  wire  [15:0]    fetch_rsp_error;
  wire  [3:0]     drain_req_valid;
  wire  [39:0]    drain_req_handle;
  wire            axi_arvalid;
  wire  [3:0]     axi_arid;
  wire  [43:0]    axi_araddr;
  wire  [7:0]     axi_arlen;
  wire  [2:0]     axi_arsize;
  wire  [1:0]     axi_arburst;
  wire            axi_rready;
  wire            ring_out_valid;
  wire  [31:0]    ring_out_data;
  wire  [13:0]    scan_out;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Idle inputs: no fetch, no drain acknowledge, no read data, no ring word.
  whaleback_l1i dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (14'd0),
    .scan_out         (scan_out),
    .fetch_req_valid  (16'd0),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_handle (160'd0),
    .fetch_req_offset (224'd0),
    .fetch_req_warp   (96'd0),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data),
    .fetch_rsp_warp   (fetch_rsp_warp),
    .fetch_rsp_error  (fetch_rsp_error),
    .drain_req_valid  (drain_req_valid),
    .drain_req_handle (drain_req_handle),
    .drain_ack        (4'd0),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b1),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rid          (4'd0),
    .axi_rdata        (256'd0),
    .axi_rresp        (2'd0),
    .axi_rlast        (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_data     (32'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Both resets are low from time zero. Each is released between the edges of
  // its own clock, the ring reset first and the core reset 10 core cycles
  // later, as the testbench on RTL does.
  int core_cycle = 0;
  int ring_cycle = 0;
  int ready_cycle = -1;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  initial begin
    repeat (RESET_CYCLES - RING_LEAD) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_LEAD) @(posedge clk);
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
    start_sample(wide_t'({fetch_req_ready, fetch_rsp_valid, fetch_rsp_error, drain_req_valid, axi_arvalid,
                          axi_rready, ring_out_valid}));
  end

  // Outputs are sampled in the middle of every core cycle, those of each clock
  // domain once its reset has held for 16 cycles of its clock. The AXI4 read
  // address payload is undefined while axi_arvalid is low, as AXI4 allows, and
  // scan_out carries the chains only while scan_en is high.
  always @(negedge clk) begin
    if (core_cycle >= ACTED) begin
      checked_cycles++;

      control("fetch_req_ready", wide_t'(fetch_req_ready), 16, 1'b0, core_cycle);
      control("fetch_rsp_valid", wide_t'(fetch_rsp_valid), 16, 1'b1, core_cycle);
      control("fetch_rsp_error", wide_t'(fetch_rsp_error), 16, 1'b1, core_cycle);
      control("drain_req_valid", wide_t'(drain_req_valid), 4, 1'b1, core_cycle);
      control("axi_arvalid", wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      control("axi_rready", wide_t'(axi_rready), 1, 1'b0, core_cycle);

      data("fetch_rsp_data", wide_t'(fetch_rsp_data), 2048, wide_t'(fetch_rsp_valid), 16, 1'b0, core_cycle);
      data("fetch_rsp_warp", wide_t'(fetch_rsp_warp), 96, wide_t'(fetch_rsp_valid), 16, 1'b0, core_cycle);
      data("drain_req_handle", wide_t'(drain_req_handle), 40, wide_t'(drain_req_valid), 4, 1'b0, core_cycle);
      data("axi_arid", wide_t'(axi_arid), 4, wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      data("axi_araddr", wide_t'(axi_araddr), 44, wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      data("axi_arlen", wide_t'(axi_arlen), 8, wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      data("axi_arsize", wide_t'(axi_arsize), 3, wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      data("axi_arburst", wide_t'(axi_arburst), 2, wide_t'(axi_arvalid), 1, 1'b1, core_cycle);
      data("scan_out", wide_t'(scan_out), 14, {WIDEST{scan_en}}, 14, 1'b1, core_cycle);
    end

    if (ring_cycle >= ACTED) begin
      control("ring_out_valid", wide_t'(ring_out_valid), 1, 1'b1, core_cycle);
      data("ring_out_data", wide_t'(ring_out_data), 32, wide_t'(ring_out_valid), 1, 1'b0, core_cycle);
    end

    if (ready_cycle < 0 && rst_n && fetch_req_ready === 16'hFFFF) begin
      ready_cycle = core_cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Initialization
  // --------------------------------------------------------------------------
  // The partitions' init_done pins show when each has cleared its memories.
  // The L1.5 has no such pin. It clears one of its 256 rows a cycle, so it has
  // ended well within the settling time that follows.
  wire [4:0] init_done = {dut.u_program_table.init_done, dut.u_slice3.init_done, dut.u_slice2.init_done,
                          dut.u_slice1.init_done, dut.u_slice0.init_done};
  int init_cycle = -1;

  always @(negedge clk) begin
    if (init_cycle < 0 && rst_n && init_done === 5'b11111) begin
      init_cycle = core_cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Run and verdict
  // --------------------------------------------------------------------------
  initial begin
    int failures;

    wait ((ready_cycle >= 0 && init_cycle >= 0) || core_cycle >= LIMIT);
    repeat (SETTLE) @(posedge clk);
    @(negedge clk);
    #0.1;

    failures = report("whaleback_l1i");
    if (ready_cycle < 0 || init_cycle < 0) begin
      failures++;
      $error("reset: whaleback_l1i initialization not ended %0d cycles after the reset (ready %0d, init_done %b)",
             LIMIT - RESET_CYCLES, ready_cycle, init_done);
    end else begin
      $display("reset: whaleback_l1i core reset released at cycle %0d, every fetch port ready at cycle %0d, partitions initialized at cycle %0d",
               RESET_CYCLES, ready_cycle, init_cycle);
    end

    if (failures == 0) begin
      $display("RESET PASS whaleback_l1i: %0d outputs known from cycle %0d to %0d", port_names.size(), ACTED,
               core_cycle);
    end else begin
      $display("RESET FAIL whaleback_l1i: %0d outputs", failures);
    end
    $finish;
  end

endmodule
