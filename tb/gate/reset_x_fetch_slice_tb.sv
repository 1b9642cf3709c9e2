// ============================================================================
// reset_x_fetch_slice_tb.sv : four-state reset of the fetch slice netlist
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "reset_checks.svh"

  localparam real CORE_HALF = 0.444;

  localparam int RESET_CYCLES = 32;
  localparam int ACTED        = 16;
  localparam int SETTLE       = 200;
  localparam int LIMIT        = 3000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic           clk     = 1'b0;
  logic           rst_n   = 1'b0;
  logic           scan_en = 1'b0;

  wire  [3:0]     fetch_req_ready;
  wire  [3:0]     fetch_rsp_valid;
  wire  [511:0]   fetch_rsp_data;
  wire  [23:0]    fetch_rsp_warp;
  wire  [3:0]     fetch_rsp_error;
  wire            drain_req_valid;
  wire  [9:0]     drain_req_handle;
  wire            miss_valid;
  wire  [9:0]     miss_handle;
  wire  [11:0]    miss_line;
  wire            retire_drained;
  wire            retire_done;
  wire            reg_rsp_valid;
  wire  [3:0]     reg_rsp_status;
  wire  [31:0]    reg_rsp_rdata;
  wire            init_done;
  wire  [1:0]     scan_out;

  always #(CORE_HALF) clk = ~clk;

  // Idle inputs: no fetch, fill, retirement or register command.
  fetch_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (2'd0),
    .scan_out         (scan_out),
    .fetch_req_valid  (4'd0),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_handle (40'd0),
    .fetch_req_offset (56'd0),
    .fetch_req_warp   (24'd0),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data),
    .fetch_rsp_warp   (fetch_rsp_warp),
    .fetch_rsp_error  (fetch_rsp_error),
    .drain_req_valid  (drain_req_valid),
    .drain_req_handle (drain_req_handle),
    .drain_ack        (1'b0),
    .miss_valid       (miss_valid),
    .miss_ready       (1'b1),
    .miss_handle      (miss_handle),
    .miss_line        (miss_line),
    .fill_valid       (1'b0),
    .fill_handle      (10'd0),
    .fill_line        (12'd0),
    .fill_beat        (1'b0),
    .fill_error       (1'b0),
    .fill_data        (256'd0),
    .retire_valid     (1'b0),
    .retire_handle    (10'd0),
    .retire_free      (1'b0),
    .retire_drained   (retire_drained),
    .retire_done      (retire_done),
    .reg_req_valid    (1'b0),
    .reg_req_op       (3'd0),
    .reg_req_field    (2'd0),
    .reg_req_index    (10'd0),
    .reg_req_wdata    (32'd0),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_status   (reg_rsp_status),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .init_done        (init_done)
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
    start_sample(wide_t'({fetch_req_ready, fetch_rsp_valid, fetch_rsp_error, drain_req_valid, miss_valid,
                          retire_drained, retire_done, reg_rsp_valid, init_done}));
  end

  // scan_out carries the chains only while scan_en is high.
  always @(negedge clk) begin
    if (core_cycle >= ACTED) begin
      checked_cycles++;

      control("fetch_req_ready", wide_t'(fetch_req_ready), 4, 1'b0, core_cycle);
      control("fetch_rsp_valid", wide_t'(fetch_rsp_valid), 4, 1'b1, core_cycle);
      control("fetch_rsp_error", wide_t'(fetch_rsp_error), 4, 1'b1, core_cycle);
      control("drain_req_valid", wide_t'(drain_req_valid), 1, 1'b1, core_cycle);
      control("miss_valid", wide_t'(miss_valid), 1, 1'b1, core_cycle);
      control("retire_drained", wide_t'(retire_drained), 1, 1'b1, core_cycle);
      control("retire_done", wide_t'(retire_done), 1, 1'b1, core_cycle);
      control("reg_rsp_valid", wide_t'(reg_rsp_valid), 1, 1'b1, core_cycle);
      control("init_done", wide_t'(init_done), 1, 1'b0, core_cycle);

      data("fetch_rsp_data", wide_t'(fetch_rsp_data), 512, wide_t'(fetch_rsp_valid), 4, 1'b0, core_cycle);
      data("fetch_rsp_warp", wide_t'(fetch_rsp_warp), 24, wide_t'(fetch_rsp_valid), 4, 1'b0, core_cycle);
      data("drain_req_handle", wide_t'(drain_req_handle), 10, wide_t'(drain_req_valid), 1, 1'b0, core_cycle);
      data("miss_handle", wide_t'(miss_handle), 10, wide_t'(miss_valid), 1, 1'b0, core_cycle);
      data("miss_line", wide_t'(miss_line), 12, wide_t'(miss_valid), 1, 1'b0, core_cycle);
      data("reg_rsp_status", wide_t'(reg_rsp_status), 4, wide_t'(reg_rsp_valid), 1, 1'b0, core_cycle);
      data("reg_rsp_rdata", wide_t'(reg_rsp_rdata), 32, wide_t'(reg_rsp_valid), 1, 1'b0, core_cycle);
      data("scan_out", wide_t'(scan_out), 2, {WIDEST{scan_en}}, 2, 1'b1, core_cycle);
    end

    if (ready_cycle < 0 && rst_n && init_done === 1'b1 && fetch_req_ready === 4'hF) begin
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

    failures = report("fetch_slice");
    if (ready_cycle < 0) begin
      failures++;
      $error("reset: fetch_slice initialization not ended %0d cycles after the reset", LIMIT - RESET_CYCLES);
    end else begin
      $display("reset: fetch_slice reset released at cycle %0d, initialized and ready at cycle %0d",
               RESET_CYCLES, ready_cycle);
    end

    if (failures == 0) begin
      $display("RESET PASS fetch_slice: %0d outputs known from cycle %0d to %0d", port_names.size(), ACTED,
               core_cycle);
    end else begin
      $display("RESET FAIL fetch_slice: %0d outputs", failures);
    end
    $finish;
  end

endmodule
