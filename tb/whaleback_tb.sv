// ============================================================================
// whaleback_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module whaleback_tb;

  // ---------------------------------------------------------------------------
  // Vector records
  // ---------------------------------------------------------------------------
  // A record is 256 bits: op [255:248], a [247:240], b [239:224], c [223:192],
  // d [191:160], e [159:128] and f [127:0]. A memory line is 576 bits: error
  // beats [575:568], rresp [561:560], line address [549:512] and data.
  localparam int OPS_DEPTH    = 16384;
  localparam int MEMORY_DEPTH = 4096;

  localparam logic [7:0] OP_ITEM        = 8'h01;
  localparam logic [7:0] OP_STREAM      = 8'h02;
  localparam logic [7:0] OP_FETCH_AT    = 8'h03;
  localparam logic [7:0] OP_WAIT_IDLE   = 8'h04;
  localparam logic [7:0] OP_WAIT        = 8'h05;
  localparam logic [7:0] OP_RING        = 8'h06;
  localparam logic [7:0] OP_RING_WAIT   = 8'h07;
  localparam logic [7:0] OP_POLL        = 8'h08;
  localparam logic [7:0] OP_AXI_MODE    = 8'h09;
  localparam logic [7:0] OP_AXI_WAIT    = 8'h0A;
  localparam logic [7:0] OP_AXI_MARK    = 8'h0B;
  localparam logic [7:0] OP_AXI_EXPECT  = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET  = 8'h0D;
  localparam logic [7:0] OP_RING_RESET  = 8'h0E;
  localparam logic [7:0] OP_DRAIN_MODE  = 8'h0F;
  localparam logic [7:0] OP_DRAIN_ACK   = 8'h10;
  localparam logic [7:0] OP_DRAIN_WAIT  = 8'h11;
  localparam logic [7:0] OP_MEASURE     = 8'h12;
  localparam logic [7:0] OP_PHASE       = 8'h13;
  localparam logic [7:0] OP_END         = 8'h14;
  localparam logic [7:0] OP_WAIT_READY  = 8'h15;
  localparam logic [7:0] OP_MARK        = 8'h16;
  localparam logic [7:0] OP_RETIRE_ARM  = 8'h17;
  localparam logic [7:0] OP_SHARE       = 8'h18;
  localparam logic [7:0] OP_AGE_BOUND   = 8'h19;
  localparam logic [7:0] OP_STOP        = 8'h1A;
  localparam logic [7:0] OP_ALONE       = 8'h1B;
  localparam logic [7:0] OP_ALONE_WAIT  = 8'h1C;
  localparam logic [7:0] OP_RESET_AT    = 8'h1D;

  localparam int KIND_DATA   = 0;
  localparam int KIND_ERROR  = 1;
  localparam int KIND_EITHER = 2;

  localparam int STOP_ON_DRAIN = 32'h100;
  localparam int SERIAL        = 32'h200;
  localparam int LATENCY_CHECK = 32'h400;

  localparam int AT_MARK = 0;
  localparam int AT_AR   = 1;

  localparam int CHECK_EXACT  = 0;
  localparam int CHECK_DELTA  = 1;
  localparam int CHECK_ONE_OF = 2;
  localparam int CHECK_IF_OK  = 3;

  localparam int RETRY_BUSY = 16'h01;
  localparam int STORE      = 16'h02;
  localparam int RAW        = 16'h04;
  localparam int RESET_AT   = 16'h08;
  localparam int POLLING    = 16'h100;

  localparam int AXI_REORDER    = 1;
  localparam int AXI_INTERLEAVE = 2;
  localparam int AXI_HOLD       = 4;
  localparam int AXI_PARK       = 8;
  localparam int AXI_RELEASE    = 16;

  // ---------------------------------------------------------------------------
  // Ring codes
  // ---------------------------------------------------------------------------
  localparam int STATUS_OK       = 0;
  localparam int STATUS_BUSY     = 1;
  localparam int STATUS_IN_RESET = 2;
  localparam int STATUS_ECC      = 5;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam real    RING_PERIOD_NS    = 5.0;
  localparam int     HIT_LATENCY       = 5;
  localparam longint WATCHDOG_CYCLES   = 80000;
  localparam int     RESPONSE_TIMEOUT  = 5000;
  localparam int     RING_TIMEOUT      = 600;
  localparam int     ERROR_LIMIT       = 20;
  localparam int     CHECKS_FROM_CYCLE = 16;

  // 36.0 GB/s a slice is 1.998 chunks a cycle at the 0.888 ns period.
  localparam real MIN_CHUNKS_PER_CYCLE = 1.998;

  // ---------------------------------------------------------------------------
  // DUT ports
  // ---------------------------------------------------------------------------
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          scan_en;
  logic [13:0]   scan_in;
  logic [13:0]   scan_out;

  logic [15:0]   fetch_req_valid;
  logic [15:0]   fetch_req_ready;
  logic [159:0]  fetch_req_handle;
  logic [223:0]  fetch_req_offset;
  logic [95:0]   fetch_req_warp;
  logic [15:0]   fetch_rsp_valid;
  logic [2047:0] fetch_rsp_data;
  logic [95:0]   fetch_rsp_warp;
  logic [15:0]   fetch_rsp_error;

  logic [3:0]    drain_req_valid;
  logic [39:0]   drain_req_handle;
  logic [3:0]    drain_ack;

  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_arid;
  logic [43:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [3:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;

  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;

  whaleback_l1i dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_handle (fetch_req_handle),
    .fetch_req_offset (fetch_req_offset),
    .fetch_req_warp   (fetch_req_warp),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data),
    .fetch_rsp_warp   (fetch_rsp_warp),
    .fetch_rsp_error  (fetch_rsp_error),
    .drain_req_valid  (drain_req_valid),
    .drain_req_handle (drain_req_handle),
    .drain_ack        (drain_ack),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  real         period_ns;
  string       test_name;
  int unsigned random_state;
  longint      cycle;
  longint      ring_cycle;
  int          error_count;
  bit          finished;
  bit          checks_enabled;
  int          phase_number;
  string       phase_name;

  logic [255:0] ops [0:OPS_DEPTH-1];
  logic [575:0] memory_file [0:MEMORY_DEPTH-1];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // $finish lets the calling process run on to the end of the time step, so
  // every process checks finished before it does anything.
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, phase_name, message);
    if (error_count >= ERROR_LIMIT) finish_run();
  endfunction

  // ---------------------------------------------------------------------------
  // Memory image
  // ---------------------------------------------------------------------------
  logic [511:0] image_data   [logic [37:0]];
  logic [7:0]   image_errors [logic [37:0]];
  logic [1:0]   image_rresp  [logic [37:0]];

  function automatic void load_vectors();
    string base;
    base = {"tb/vectors/", test_name};
    for (int i = 0; i < OPS_DEPTH; i++) ops[i] = '0;
    for (int i = 0; i < MEMORY_DEPTH; i++) memory_file[i] = {8'hFF, 568'b0};
    $readmemh({base, ".hex"}, ops);
    $readmemh({base, "_mem.hex"}, memory_file);
    for (int i = 0; i < MEMORY_DEPTH; i++) begin
      if (memory_file[i][575:568] == 8'hFF) break;
      image_data[memory_file[i][549:512]]   = memory_file[i][511:0];
      image_errors[memory_file[i][549:512]] = memory_file[i][575:568];
      image_rresp[memory_file[i][549:512]]  = memory_file[i][561:560];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core models: requests
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] item;
    logic [31:0] flags;
  } request_t;

  request_t    port_queue [16][$];
  bit          presenting [16];
  request_t    presented [16];
  logic [5:0]  presented_warp [16];
  bit          warp_busy [16][64];
  bit          out_valid [16][64];
  int          out_item [16][64];
  int          out_flags [16][64];
  longint      out_cycle [16][64];
  int          outstanding [16];
  bit          first_access_expected [16];
  bit          first_access_seen [16];
  longint      first_access_cycle [16];

  longint      fetches_sent;
  longint      responses_seen;
  longint      fetches_skipped;
  int          max_hit_latency;
  bit          measuring;
  longint      measured_responses;
  bit          sharing;
  int          port_responses [16];
  longint      reset_assert_cycle;
  longint      reset_release_cycle;
  bit          reset_flushed;

  function automatic logic [9:0] item_handle(int item);
    return ops[item][233:224];
  endfunction

  function automatic logic [13:0] item_offset(int item);
    return ops[item][205:192];
  endfunction

  function automatic int item_kind(int item);
    return int'(ops[item][247:240]);
  endfunction

  function automatic string describe(int port, int warp, int item);
    return $sformatf("port %0d warp %0d handle 0x%03h offset 0x%04h", port, warp,
                     item_handle(item), item_offset(item));
  endfunction

  function automatic void flush_ports();
    for (int p = 0; p < 16; p++) begin
      port_queue[p].delete();
      presenting[p] = 1'b0;
      first_access_expected[p] = 1'b0;
      first_access_seen[p] = 1'b0;
    end
  endfunction

  function automatic void drop_outstanding();
    for (int p = 0; p < 16; p++) begin
      for (int w = 0; w < 64; w++) begin
        out_valid[p][w] = 1'b0;
        warp_busy[p][w] = 1'b0;
      end
      outstanding[p] = 0;
    end
  endfunction

  function automatic bit ports_idle(logic [15:0] ports);
    for (int p = 0; p < 16; p++) begin
      if (!ports[p]) continue;
      if (port_queue[p].size() != 0 || presenting[p] || outstanding[p] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core models: responses
  // ---------------------------------------------------------------------------
  function automatic void check_response(int p);
    int          warp;
    int          item;
    int          kind;
    logic [127:0] data;
    logic [127:0] expected;
    logic        error;
    longint      latency;

    warp = int'(fetch_rsp_warp[6*p +: 6]);
    data = fetch_rsp_data[128*p +: 128];
    error = fetch_rsp_error[p];

    // A response registered before rst_n fell is still seen at the first edge
    // after it, and counts. Any later one fails.
    if (!rst_n && cycle > reset_assert_cycle + 1) begin
      fail($sformatf("port %0d warp %0d responds while rst_n is low", p, warp));
      return;
    end
    if (!out_valid[p][warp]) begin
      fail($sformatf("port %0d warp %0d responds with no fetch outstanding", p, warp));
      return;
    end

    item = out_item[p][warp];
    kind = item_kind(item);
    expected = ops[item][127:0];
    if ($isunknown(error) || (error && data !== 128'b0)) begin
      fail($sformatf("%s: error response with data %h", describe(p, warp, item), data));
    end else if (kind == KIND_DATA && error) begin
      fail($sformatf("%s: expected data %h, got an error", describe(p, warp, item), expected));
    end else if (kind == KIND_ERROR && !error) begin
      fail($sformatf("%s: expected an error, got data %h", describe(p, warp, item), data));
    end else if (kind != KIND_ERROR && !error && data !== expected) begin
      fail($sformatf("%s: expected data %h, got %h", describe(p, warp, item), expected, data));
    end

    latency = cycle - out_cycle[p][warp];
    if ((out_flags[p][warp] & LATENCY_CHECK) != 0) begin
      if (latency > max_hit_latency) max_hit_latency = int'(latency);
      if (latency > HIT_LATENCY) begin
        fail($sformatf("%s: hit took %0d cycles", describe(p, warp, item), latency));
      end
    end

    out_valid[p][warp] = 1'b0;
    warp_busy[p][warp] = 1'b0;
    outstanding[p]--;
    responses_seen++;
    if (measuring) measured_responses++;
    if (sharing) port_responses[p]++;
  endfunction

  function automatic void check_reset_outputs();
    if (!checks_enabled) return;
    if ($isunknown({fetch_req_ready, fetch_rsp_valid, drain_req_valid, axi_arvalid, axi_rready})) begin
      fail("control output unknown");
    end
    if (!rst_n) begin
      if (fetch_req_ready !== 16'b0) fail($sformatf("fetch_req_ready %h while rst_n is low", fetch_req_ready));
      if (axi_arvalid !== 1'b0) fail("axi_arvalid high while rst_n is low");
      if (axi_rready !== 1'b0) fail("axi_rready high while rst_n is low");
    end
  endfunction

  function automatic void check_timeouts();
    for (int p = 0; p < 16; p++) begin
      if (outstanding[p] == 0) continue;
      for (int w = 0; w < 64; w++) begin
        if (out_valid[p][w] && cycle - out_cycle[p][w] > RESPONSE_TIMEOUT) begin
          fail($sformatf("%s: no response after %0d cycles", describe(p, w, out_item[p][w]),
                         RESPONSE_TIMEOUT));
          out_valid[p][w] = 1'b0;
        end
      end
    end
  endfunction

  // The oldest open fetch is held to a bound while a load runs, so that a
  // fetch that waits as long as the load lasts fails during it. The loops
  // run over one flat index, because the simulator unrolls short nested
  // loops and the build then takes many minutes.
  int          age_bound;
  bit          age_reported [16][64];
  longint      longest_open;

  function automatic void check_ages();
    int     p;
    int     w;
    longint age;
    for (int i = 0; i < 16 * 64; i++) begin
      p = i / 64;
      w = i % 64;
      if (!out_valid[p][w]) continue;
      age = cycle - out_cycle[p][w];
      if (age > longest_open) longest_open = age;
      if (age > age_bound && !age_reported[p][w]) begin
        age_reported[p][w] = 1'b1;
        fail($sformatf("port %0d warp %0d handle 0x%03h line 0x%03h: open for %0d cycles, bound %0d",
                       p, w, item_handle(out_item[p][w]), item_offset(out_item[p][w]) >> 2, age,
                       age_bound));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core models: transfers and new requests
  // ---------------------------------------------------------------------------
  bit          drain_stop [4];
  logic [9:0]  drain_stop_handle [4];

  function automatic int pick_warp(int p);
    int start;
    start = random_range(0, 63);
    for (int i = 0; i < 64; i++) begin
      if (!warp_busy[p][(start + i) % 64]) return (start + i) % 64;
    end
    return -1;
  endfunction

  function automatic void transfer(int p);
    int warp;
    warp = int'(presented_warp[p]);
    if (!first_access_seen[p] && first_access_expected[p] && cycle > reset_release_cycle) begin
      first_access_seen[p] = 1'b1;
      first_access_cycle[p] = cycle;
    end
    out_valid[p][warp] = 1'b1;
    out_item[p][warp] = int'(presented[p].item);
    out_flags[p][warp] = int'(presented[p].flags);
    out_cycle[p][warp] = cycle;
    age_reported[p][warp] = 1'b0;
    outstanding[p]++;
    fetches_sent++;
    presenting[p] = 1'b0;
  endfunction

  function automatic void present(int p);
    request_t head;
    int       warp;
    int       core;

    core = p / 4;
    while (port_queue[p].size() != 0) begin
      head = port_queue[p][0];
      if ((head.flags & STOP_ON_DRAIN) != 0 && drain_stop[core]
          && item_handle(int'(head.item)) == drain_stop_handle[core]) begin
        void'(port_queue[p].pop_front());
        fetches_skipped++;
      end else begin
        break;
      end
    end

    fetch_req_valid[p] <= 1'b0;
    if (port_queue[p].size() == 0) return;
    head = port_queue[p][0];
    if ((head.flags & SERIAL) != 0 && outstanding[p] != 0) return;
    if (random_percent(int'(head.flags[7:0]))) return;
    warp = pick_warp(p);
    if (warp < 0) return;

    void'(port_queue[p].pop_front());
    presenting[p] = 1'b1;
    presented[p] = head;
    presented_warp[p] = 6'(warp);
    warp_busy[p][warp] = 1'b1;
    fetch_req_valid[p] <= 1'b1;
    fetch_req_handle[10*p +: 10] <= item_handle(int'(head.item));
    fetch_req_offset[14*p +: 14] <= item_offset(int'(head.item));
    fetch_req_warp[6*p +: 6] <= 6'(warp);
  endfunction

  // ---------------------------------------------------------------------------
  // Drain acknowledge models
  // ---------------------------------------------------------------------------
  typedef enum int { DRAIN_IDLE, DRAIN_STOPPING, DRAIN_ACKING, DRAIN_DONE } drain_state_t;

  drain_state_t drain_state [4];
  bit           drain_manual [4];
  int           drain_delay_min [4];
  int           drain_delay_max [4];
  int           drain_hold_percent [4];
  bit           drain_hold [4];
  int           drain_wait [4];
  bit           drain_ack_request [4];
  bit           drain_force [4];
  bit           drain_seen [4];
  bit           drain_ack_seen [4];
  logic [9:0]   drain_last_handle [4];
  bit           retire_armed;
  logic [9:0]   retire_handle;

  function automatic int handle_in_flight(int core, logic [9:0] handle);
    int count;
    count = 0;
    for (int p = 4 * core; p < 4 * core + 4; p++) begin
      if (presenting[p] && item_handle(int'(presented[p].item)) == handle) count++;
      for (int w = 0; w < 64; w++) begin
        if (out_valid[p][w] && item_handle(out_item[p][w]) == handle) count++;
      end
      for (int i = 0; i < port_queue[p].size(); i++) begin
        if ((port_queue[p][i].flags & STOP_ON_DRAIN) == 0
            && item_handle(int'(port_queue[p][i].item)) == handle) count++;
      end
    end
    return count;
  endfunction

  function automatic void drain_step(int c);
    logic [9:0] handle;
    handle = drain_req_handle[10*c +: 10];

    if (!rst_n) begin
      drain_state[c] = DRAIN_IDLE;
      drain_ack_seen[c] = 1'b0;
      drain_ack[c] <= 1'b0;
      return;
    end

    if (drain_ack_seen[c] && drain_req_valid[c]) begin
      fail($sformatf("core %0d: drain_req_valid still high the cycle after drain_ack", c));
    end
    drain_ack_seen[c] = drain_ack[c] && drain_req_valid[c];

    if (drain_req_valid[c]) begin
      if (!retire_armed) begin
        fail($sformatf("core %0d: drain request for 0x%03h with no retirement started", c, handle));
      end else if (handle != retire_handle) begin
        fail($sformatf("core %0d: drain request for 0x%03h, retiring 0x%03h", c, handle, retire_handle));
      end
      if (drain_state[c] != DRAIN_IDLE && handle != drain_last_handle[c]) begin
        fail($sformatf("core %0d: drain_req_handle changed while valid", c));
      end
    end

    case (drain_state[c])
      DRAIN_IDLE: begin
        if (drain_req_valid[c]) begin
          drain_state[c] = DRAIN_STOPPING;
          drain_seen[c] = 1'b1;
          drain_last_handle[c] = handle;
          drain_stop[c] = 1'b1;
          drain_stop_handle[c] = handle;
          drain_wait[c] = random_range(drain_delay_min[c], drain_delay_max[c]);
          drain_hold[c] = random_percent(drain_hold_percent[c]);
        end
      end
      DRAIN_STOPPING: begin
        if (!drain_req_valid[c]) begin
          fail($sformatf("core %0d: drain_req_valid fell before drain_ack", c));
          drain_state[c] = DRAIN_DONE;
        end else if (drain_force[c] || handle_in_flight(c, drain_last_handle[c]) == 0) begin
          if (drain_manual[c] ? drain_ack_request[c] : drain_wait[c] == 0) begin
            drain_ack[c] <= 1'b1;
            drain_ack_request[c] = 1'b0;
            drain_force[c] = 1'b0;
            drain_state[c] = DRAIN_ACKING;
          end else if (drain_wait[c] > 0) begin
            drain_wait[c]--;
          end
        end
      end
      DRAIN_ACKING: begin
        if (!drain_hold[c] || !drain_req_valid[c]) drain_ack[c] <= 1'b0;
        if (!drain_req_valid[c]) drain_state[c] = DRAIN_DONE;
      end
      default: begin
        drain_ack[c] <= 1'b0;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4 slave
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] serial;
    logic [3:0]  id;
    logic [37:0] line;
    logic        beat;
    logic        parked;
    logic [63:0] ready_cycle;
  } burst_t;

  burst_t      bursts [$];
  bit          id_busy [16];
  int          burst_serial;
  bit          r_presenting;
  int          r_serial;
  bit          ar_waiting;
  logic [60:0] ar_waiting_fields;

  int          axi_mode;
  int          axi_arready_stall;
  int          axi_latency_min;
  int          axi_latency_max;
  int          axi_gap;

  int          ar_count [logic [37:0]];
  longint      ar_time [logic [37:0]];
  int          ar_total;
  int          ar_all;

  function automatic void axi_reset();
    bursts.delete();
    for (int i = 0; i < 16; i++) id_busy[i] = 1'b0;
    r_presenting = 1'b0;
    ar_waiting = 1'b0;
    axi_rvalid <= 1'b0;
    axi_arready <= 1'b0;
  endfunction

  function automatic int axi_open(bit parked_only);
    int count;
    count = 0;
    foreach (bursts[i]) begin
      if (!parked_only || bursts[i].parked) count++;
    end
    return count;
  endfunction

  function automatic int find_burst(int serial);
    foreach (bursts[i]) begin
      if (int'(bursts[i].serial) == serial) return i;
    end
    return -1;
  endfunction

  function automatic void axi_accept_address();
    burst_t     burst;
    logic [37:0] line;
    line = axi_araddr[43:6];

    if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'd1 || axi_araddr[5:0] != 6'd0) begin
      fail($sformatf("AR id %0d addr %h: arlen %0d arsize %0d arburst %0d", axi_arid, axi_araddr,
                     axi_arlen, axi_arsize, axi_arburst));
    end
    if (id_busy[axi_arid]) fail($sformatf("AR id %0d reused while outstanding", axi_arid));
    if (!image_data.exists(line)) fail($sformatf("AR of line %h outside the programs", line));

    burst.serial = 32'(burst_serial);
    burst.id = axi_arid;
    burst.line = line;
    burst.beat = 1'b0;
    burst.parked = 1'b0;
    burst.ready_cycle = 64'(cycle + random_range(axi_latency_min, axi_latency_max));
    burst_serial++;
    bursts.push_back(burst);
    id_busy[axi_arid] = 1'b1;
    ar_count[line] = ar_count.exists(line) ? ar_count[line] + 1 : 1;
    ar_time[line] = cycle;
    ar_total++;
    ar_all++;
  endfunction

  function automatic void axi_present_beat();
    int          choice;
    int          started;
    int          count;
    burst_t      burst;
    logic [511:0] line_data;
    logic [7:0]  errors;

    if ((axi_mode & AXI_HOLD) != 0) return;
    if (random_percent(axi_gap)) return;

    started = -1;
    count = 0;
    foreach (bursts[i]) begin
      if (bursts[i].parked) continue;
      if (bursts[i].beat && started < 0) started = i;
      if (bursts[i].ready_cycle <= 64'(cycle)) count++;
    end

    choice = -1;
    if (started >= 0 && ((axi_mode & AXI_INTERLEAVE) == 0 || random_percent(50))) begin
      choice = started;
    end else if (count > 0) begin
      int pick;
      pick = (axi_mode & AXI_REORDER) != 0 ? random_range(0, count - 1) : 0;
      foreach (bursts[i]) begin
        if (!bursts[i].parked && bursts[i].ready_cycle <= 64'(cycle)) begin
          if (pick == 0) begin
            choice = i;
            break;
          end
          pick--;
        end
      end
    end
    if (choice < 0) return;

    burst = bursts[choice];
    line_data = image_data.exists(burst.line) ? image_data[burst.line] : '0;
    errors = image_errors.exists(burst.line) ? image_errors[burst.line] : 8'd0;
    r_presenting = 1'b1;
    r_serial = int'(burst.serial);
    axi_rvalid <= 1'b1;
    axi_rid <= burst.id;
    axi_rdata <= burst.beat ? line_data[511:256] : line_data[255:0];
    axi_rresp <= errors[burst.beat] ? image_rresp[burst.line] : 2'd0;
    axi_rlast <= burst.beat;
  endfunction

  function automatic void axi_step();
    int index;

    if (!rst_n) begin
      axi_reset();
      return;
    end

    if (ar_waiting && (axi_arvalid !== 1'b1
                       || {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != ar_waiting_fields)) begin
      fail($sformatf("AR id %0d addr %h changed or withdrawn before arready", ar_waiting_fields[60:57],
                     ar_waiting_fields[56:13]));
    end
    if (axi_arvalid === 1'b1 && axi_arready) axi_accept_address();
    ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
    ar_waiting_fields = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
    axi_arready <= !random_percent(axi_arready_stall);

    if (r_presenting && axi_rready) begin
      index = find_burst(r_serial);
      if (bursts[index].beat) begin
        id_busy[bursts[index].id] = 1'b0;
        bursts.delete(index);
      end else begin
        bursts[index].beat = 1'b1;
        bursts[index].parked = (axi_mode & AXI_PARK) != 0;
      end
      r_presenting = 1'b0;
      axi_rvalid <= 1'b0;
    end
    if (!r_presenting) axi_present_beat();
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock domain
  // ---------------------------------------------------------------------------
  always @(posedge clk) if (!finished) begin
    cycle++;
    if (cycle == CHECKS_FROM_CYCLE) checks_enabled = 1'b1;
    check_reset_outputs();

    for (int p = 0; p < 16; p++) begin
      if (checks_enabled && fetch_rsp_valid[p] === 1'b1) check_response(p);
    end
    if (!rst_n && !reset_flushed && cycle > reset_assert_cycle) begin
      drop_outstanding();
      reset_flushed = 1'b1;
    end

    for (int p = 0; p < 16; p++) begin
      if (presenting[p] && fetch_req_ready[p] === 1'b1) begin
        if (!rst_n) fail($sformatf("port %0d: request taken while rst_n is low", p));
        transfer(p);
      end
    end

    for (int c = 0; c < 4; c++) drain_step(c);
    axi_step();
    for (int p = 0; p < 16; p++) begin
      if (!presenting[p]) present(p);
    end
    if (cycle % 256 == 0) check_timeouts();
    if (age_bound != 0) check_ages();
  end

  // ---------------------------------------------------------------------------
  // Fetch slice alone
  // ---------------------------------------------------------------------------
  // A second slice, outside the design, meets misses that all end in error
  // fills. Its clock runs only while its load is on, so it costs the other
  // runs nothing. Its reset follows rst_n besides its own, so that it is
  // seen in reset for as long as the design's slices are.
  logic          alone_clock_on;
  logic          alone_clk;
  logic          alone_release;
  logic          alone_rst_n;
  logic [1:0]    alone_scan_out;
  logic [3:0]    alone_req_valid;
  logic [3:0]    alone_req_ready;
  logic [39:0]   alone_req_handle;
  logic [55:0]   alone_req_offset;
  logic [23:0]   alone_req_warp;
  logic [3:0]    alone_rsp_valid;
  logic [511:0]  alone_rsp_data;
  logic [23:0]   alone_rsp_warp;
  logic [3:0]    alone_rsp_error;
  logic          alone_drain_valid;
  logic [9:0]    alone_drain_handle;
  logic          alone_miss_valid;
  logic          alone_miss_ready;
  logic [9:0]    alone_miss_handle;
  logic [11:0]   alone_miss_line;
  logic          alone_fill_valid;
  logic [9:0]    alone_fill_handle;
  logic [11:0]   alone_fill_line;
  logic          alone_fill_beat;
  logic          alone_fill_error;
  logic          alone_retire_drained;
  logic          alone_retire_done;
  logic          alone_reg_valid;
  logic [3:0]    alone_reg_status;
  logic [31:0]   alone_reg_rdata;
  logic          alone_init_done;

  assign alone_clk = clk & alone_clock_on;
  assign alone_rst_n = rst_n & alone_release;

  fetch_slice u_alone (
    .clk              (alone_clk),
    .rst_n            (alone_rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (alone_scan_out),
    .fetch_req_valid  (alone_req_valid),
    .fetch_req_ready  (alone_req_ready),
    .fetch_req_handle (alone_req_handle),
    .fetch_req_offset (alone_req_offset),
    .fetch_req_warp   (alone_req_warp),
    .fetch_rsp_valid  (alone_rsp_valid),
    .fetch_rsp_data   (alone_rsp_data),
    .fetch_rsp_warp   (alone_rsp_warp),
    .fetch_rsp_error  (alone_rsp_error),
    .drain_req_valid  (alone_drain_valid),
    .drain_req_handle (alone_drain_handle),
    .drain_ack        (1'b0),
    .miss_valid       (alone_miss_valid),
    .miss_ready       (alone_miss_ready),
    .miss_handle      (alone_miss_handle),
    .miss_line        (alone_miss_line),
    .fill_valid       (alone_fill_valid),
    .fill_handle      (alone_fill_handle),
    .fill_line        (alone_fill_line),
    .fill_beat        (alone_fill_beat),
    .fill_error       (alone_fill_error),
    .fill_data        (256'b0),
    .retire_valid     (1'b0),
    .retire_handle    (10'b0),
    .retire_free      (1'b0),
    .retire_drained   (alone_retire_drained),
    .retire_done      (alone_retire_done),
    .reg_req_valid    (1'b0),
    .reg_req_op       (3'b0),
    .reg_req_field    (2'b0),
    .reg_req_index    (10'b0),
    .reg_req_wdata    (32'b0),
    .reg_rsp_valid    (alone_reg_valid),
    .reg_rsp_status   (alone_reg_status),
    .reg_rsp_rdata    (alone_reg_rdata),
    .init_done        (alone_init_done)
  );

  typedef struct packed {
    logic [9:0]  handle;
    logic [11:0] line;
    logic        beat;
    logic        error;
    logic [63:0] due;
  } alone_beat_t;

  bit          alone_loading;
  longint      alone_load_end;
  int          alone_bound;
  int          alone_next_line;
  bit          alone_presenting [4];
  logic [5:0]  alone_warp [4];
  bit          alone_open [4][64];
  longint      alone_open_cycle [4][64];
  logic [9:0]  alone_open_handle [4][64];
  logic [11:0] alone_open_line [4][64];
  bit          alone_reported [4][64];
  bit          alone_exempt [4][64];
  int          alone_hold;
  alone_beat_t alone_held [$];
  int          alone_outstanding;
  longint      alone_sent;
  longint      alone_answered;
  longint      alone_misses;
  longint      alone_longest;
  alone_beat_t alone_beats [$];

  function automatic bit alone_waits_on(logic [9:0] handle, logic [11:0] line, bit exempt);
    bit found;
    found = 1'b0;
    for (int i = 0; i < 4 * 64; i++) begin
      if (alone_open[i / 64][i % 64] && alone_open_handle[i / 64][i % 64] == handle
          && alone_open_line[i / 64][i % 64] == line) begin
        found = 1'b1;
        if (exempt) alone_exempt[i / 64][i % 64] = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic bit alone_idle();
    if (alone_outstanding != 0 || alone_beats.size() != 0 || alone_held.size() != 0) return 1'b0;
    for (int q = 0; q < 4; q++) if (alone_presenting[q]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void alone_respond(int q);
    int warp;
    warp = int'(alone_rsp_warp[6*q +: 6]);
    if (!alone_open[q][warp]) begin
      fail($sformatf("slice alone port %0d warp %0d responds with no fetch outstanding", q, warp));
      return;
    end
    if (alone_rsp_error[q] !== 1'b1 || alone_rsp_data[128*q +: 128] !== 128'b0) begin
      fail($sformatf("slice alone port %0d warp %0d handle 0x%03h line 0x%03h: expected an error, got error %b data %h",
                     q, warp, alone_open_handle[q][warp], alone_open_line[q][warp], alone_rsp_error[q],
                     alone_rsp_data[128*q +: 128]));
    end
    alone_open[q][warp] = 1'b0;
    alone_outstanding--;
    alone_answered++;
  endfunction

  // Both beats of a fill come in consecutive cycles, the first in the cycle
  // after the miss handshake or one later, in either order, with the error
  // on beat 0, beat 1 or both.
  function automatic void alone_send_fill(logic [9:0] handle, logic [11:0] line);
    alone_beat_t first;
    alone_beat_t second;
    int          errors;
    errors = random_range(1, 3);
    first.handle = handle;
    first.line = line;
    first.beat = random_percent(50);
    first.error = errors[0];
    first.due = 64'(cycle + random_range(0, 1));
    if (alone_beats.size() != 0 && alone_beats[$].due >= first.due) first.due = alone_beats[$].due + 1;
    second = first;
    second.beat = !first.beat;
    second.error = errors[1];
    second.due = first.due + 1;
    alone_beats.push_back(first);
    alone_beats.push_back(second);
  endfunction

  // The first misses of the load are held like reads that the fabric keeps,
  // until the load ends. Their fetches wait for the fabric and are not held
  // to the bound. The load then runs on the fill-buffer lines that are left.
  function automatic void alone_take_miss();
    alone_beat_t held;
    bit          hold;
    hold = alone_held.size() < alone_hold && alone_loading;
    if (!alone_waits_on(alone_miss_handle, alone_miss_line, hold)) begin
      fail($sformatf("slice alone: miss request for handle 0x%03h line 0x%03h, which no open fetch waits on",
                     alone_miss_handle, alone_miss_line));
    end
    alone_misses++;
    if (hold) begin
      held = '0;
      held.handle = alone_miss_handle;
      held.line = alone_miss_line;
      alone_held.push_back(held);
    end else begin
      alone_send_fill(alone_miss_handle, alone_miss_line);
    end
  endfunction

  function automatic void alone_present(int q);
    int          start;
    int          warp;
    logic [9:0]  handle;
    logic [11:0] line;
    alone_req_valid[q] <= 1'b0;
    if (!alone_loading) return;
    start = random_range(0, 63);
    warp = -1;
    for (int i = 0; i < 64; i++) begin
      if (!alone_open[q][(start + i) % 64]) begin
        warp = (start + i) % 64;
        break;
      end
    end
    if (warp < 0) return;
    // Every fetch names a line that no other fetch of the load names.
    handle = 10'h2A5 + 10'(alone_next_line >> 12);
    line = 12'(alone_next_line);
    alone_next_line++;
    alone_presenting[q] = 1'b1;
    alone_warp[q] = 6'(warp);
    alone_req_valid[q] <= 1'b1;
    alone_req_handle[10*q +: 10] <= handle;
    alone_req_offset[14*q +: 14] <= {line, 2'(random_range(0, 3))};
    alone_req_warp[6*q +: 6] <= 6'(warp);
    alone_open_handle[q][warp] = handle;
    alone_open_line[q][warp] = line;
  endfunction

  function automatic void alone_check_ages();
    int     q;
    int     w;
    longint age;
    for (int i = 0; i < 4 * 64; i++) begin
      q = i / 64;
      w = i % 64;
      if (!alone_open[q][w] || alone_exempt[q][w]) continue;
      age = cycle - alone_open_cycle[q][w];
      if (age > alone_longest) alone_longest = age;
      if (age > alone_bound && !alone_reported[q][w]) begin
        alone_reported[q][w] = 1'b1;
        fail($sformatf("slice alone port %0d warp %0d handle 0x%03h line 0x%03h: open for %0d cycles, bound %0d",
                       q, w, alone_open_handle[q][w], alone_open_line[q][w], age, alone_bound));
      end
    end
  endfunction

  always @(posedge clk) if (!finished && alone_clock_on && alone_rst_n) begin
    for (int q = 0; q < 4; q++) begin
      if (alone_rsp_valid[q] === 1'b1) alone_respond(q);
    end

    for (int q = 0; q < 4; q++) begin
      if (alone_presenting[q] && alone_req_ready[q] === 1'b1) begin
        alone_open[q][alone_warp[q]] = 1'b1;
        alone_open_cycle[q][alone_warp[q]] = cycle;
        alone_reported[q][alone_warp[q]] = 1'b0;
        alone_exempt[q][alone_warp[q]] = 1'b0;
        alone_outstanding++;
        alone_sent++;
        alone_presenting[q] = 1'b0;
      end
    end

    if (alone_miss_valid === 1'b1 && alone_miss_ready) alone_take_miss();
    alone_fill_valid <= 1'b0;
    if (alone_beats.size() != 0 && alone_beats[0].due <= 64'(cycle)) begin
      alone_fill_valid <= 1'b1;
      alone_fill_handle <= alone_beats[0].handle;
      alone_fill_line <= alone_beats[0].line;
      alone_fill_beat <= alone_beats[0].beat;
      alone_fill_error <= alone_beats[0].error;
      void'(alone_beats.pop_front());
    end

    if (alone_loading && cycle >= alone_load_end) begin
      alone_loading = 1'b0;
      foreach (alone_held[i]) alone_send_fill(alone_held[i].handle, alone_held[i].line);
      alone_held.delete();
    end
    for (int q = 0; q < 4; q++) begin
      if (!alone_presenting[q]) alone_present(q);
    end
    if (alone_loading) alone_check_ages();
  end

  task automatic alone_start(longint load, int bound, int hold);
    @(negedge clk);
    alone_release = 1'b0;
    alone_clock_on = 1'b1;
    alone_miss_ready = 1'b1;
    wait_cycles(4);
    alone_release = 1'b1;
    alone_bound = bound;
    alone_hold = hold;
    alone_load_end = cycle + load;
    alone_loading = 1'b1;
    $display("cycle %0d: slice alone loaded for %0d cycles, bound %0d, %0d fills held", cycle, load, bound, hold);
  endtask

  task automatic alone_finish(longint limit);
    while (alone_loading || (!alone_idle() && cycle - alone_load_end < limit)) @(negedge clk);
    $display("cycle %0d: slice alone %0d fetches, %0d answered, %0d misses, longest open %0d cycles",
             cycle, alone_sent, alone_answered, alone_misses, alone_longest);
    if (!alone_idle()) begin
      fail($sformatf("slice alone: %0d fetches still open %0d cycles after the load", alone_outstanding,
                     cycle - alone_load_end));
      for (int i = 0; i < 4 * 64; i++) begin
        if (alone_open[i / 64][i % 64]) begin
          $display("  port %0d warp %0d handle 0x%03h line 0x%03h open since cycle %0d", i / 64, i % 64,
                   alone_open_handle[i / 64][i % 64], alone_open_line[i / 64][i % 64],
                   alone_open_cycle[i / 64][i % 64]);
        end
      end
    end
    @(negedge clk);
    alone_clock_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Ring host
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] id;
    logic [31:0] header;
    logic [31:0] data;
    logic [7:0]  mode;
    logic [15:0] flags;
    logic [7:0]  status_mask;
    logic [7:0]  slot;
    logic [7:0]  condition_slot;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
    logic [31:0] mask;
    logic        reset_window;
    logic        reset_timed;
    logic [15:0] reset_offset;
    logic [63:0] sent;
    logic [63:0] sent_cycle;
  } ring_command_t;

  ring_command_t ring_queue [$];
  ring_command_t ring_pending [logic [7:0]];
  logic [63:0]   raw_expected [$];
  int            result_status [int];
  logic [31:0]   result_data [int];
  logic [31:0]   slot_data [256];
  int            slot_status [256];
  int            ring_next_id;
  int            ring_tag_count;
  bit            ring_epoch;
  bit            ring_tx_second;
  logic [31:0]   ring_tx_data;
  bit            ring_rx_second;
  logic [31:0]   ring_rx_header;
  int            ring_edges_after_release;
  bit            core_reset_window;
  longint        ring_commands_sent;
  longint        ring_responses_seen;
  longint        ring_busy_seen;
  bit            reset_at_sent;
  longint        reset_at_cycle;

  function automatic int ring_enqueue(logic [255:0] record_word);
    ring_command_t command;
    command = '0;
    command.id = 32'(ring_next_id);
    command.mode = record_word[247:240];
    command.flags = record_word[239:224];
    command.header = record_word[223:192];
    command.data = record_word[191:160];
    command.status_mask = record_word[135:128];
    command.slot = record_word[143:136];
    command.condition_slot = record_word[151:144];
    command.expect_a = record_word[31:0];
    command.expect_b = record_word[63:32];
    command.mask = record_word[95:64];
    ring_queue.push_back(command);
    ring_next_id++;
    return int'(command.id);
  endfunction

  function automatic bit ring_idle();
    return ring_queue.size() == 0 && ring_pending.num() == 0 && raw_expected.size() == 0;
  endfunction

  function automatic bit ring_data_ok(ring_command_t command, logic [31:0] word);
    logic [31:0] base;
    logic [31:0] difference;
    logic [31:0] expected;
    case (int'(command.mode))
      CHECK_DELTA: begin
        base = command.slot == 8'hFF ? 32'd0 : slot_data[command.slot];
        difference = word - base;
        return difference >= command.expect_a && difference <= command.expect_b;
      end
      CHECK_ONE_OF: begin
        return (word & command.mask) == (command.expect_a & command.mask)
            || (word & command.mask) == (command.expect_b & command.mask);
      end
      CHECK_IF_OK: begin
        expected = slot_status[command.condition_slot] == STATUS_OK ? command.expect_a : command.expect_b;
        return (word & command.mask) == (expected & command.mask);
      end
      default: return (word & command.mask) == (command.expect_a & command.mask);
    endcase
  endfunction

  function automatic string reset_note(ring_command_t command);
    if (command.reset_timed) return $sformatf(" (rst_n fell %0d cycles after its header)", command.reset_offset);
    return command.reset_window ? " (met a core reset)" : "";
  endfunction

  function automatic void ring_frame(logic [31:0] head, logic [31:0] word);
    ring_command_t command;
    logic [7:0]    allowed;
    int            status;

    if (head[31:30] != 2'b10 || head[29:27] > 3'd5) begin
      if (raw_expected.size() != 0 && raw_expected[0] == {head, word}) begin
        void'(raw_expected.pop_front());
      end else begin
        fail($sformatf("ring frame %h %h not expected", head, word));
      end
      return;
    end

    if (!ring_pending.exists(head[7:0])) begin
      fail($sformatf("ring response %h %h with no command outstanding under tag %h", head, word, head[7:0]));
      return;
    end
    command = ring_pending[head[7:0]];
    ring_pending.delete(head[7:0]);
    ring_responses_seen++;
    status = int'(head[11:8]);
    if (status == STATUS_BUSY) ring_busy_seen++;

    if (head[29:12] != command.header[29:12]) begin
      fail($sformatf("ring response %h does not echo command %h", head, command.header));
    end

    // A command that meets a core reset gets IN_RESET or the unit's own
    // answer, so only IN_RESET is added to what it may return.
    allowed = command.status_mask;
    if (command.reset_window) allowed[STATUS_IN_RESET] = 1'b1;
    if (!allowed[status[2:0]] || status > 7) begin
      fail($sformatf("ring command %h data %h: status %0d, allowed %b%s", command.header, command.data,
                     status, allowed, reset_note(command)));
    end else if (status != STATUS_OK && status != STATUS_ECC && word != 32'd0) begin
      fail($sformatf("ring command %h: status %0d with data %h%s", command.header, status, word,
                     reset_note(command)));
    end else if (status == STATUS_OK && (command.flags & POLLING) == 0 && !ring_data_ok(command, word)) begin
      fail($sformatf("ring command %h data %h: read %h, expected %h/%h mask %h%s", command.header,
                     command.data, word, command.expect_a, command.expect_b, command.mask,
                     reset_note(command)));
    end

    if ((command.flags & RETRY_BUSY) != 0
        && (status == STATUS_BUSY || (command.reset_window && status == STATUS_IN_RESET))) begin
      command.reset_window = core_reset_window;
      ring_queue.push_back(command);
      return;
    end
    result_status[int'(command.id)] = status;
    result_data[int'(command.id)] = word;
    if ((command.flags & STORE) != 0) begin
      slot_status[command.slot] = status;
      slot_data[command.slot] = word;
    end
  endfunction

  // Tags carry an epoch bit that flips at every ring reset, so a response to a
  // command from before the reset cannot match a newer one.
  function automatic logic [7:0] ring_free_tag();
    logic [7:0] tag;
    tag = {ring_epoch, 7'(ring_tag_count)};
    while (ring_pending.exists(tag)) begin
      ring_tag_count++;
      tag = {ring_epoch, 7'(ring_tag_count)};
    end
    ring_tag_count++;
    return tag;
  endfunction

  always @(posedge ring_clk) begin
    ring_command_t command;
    logic [7:0]    tag;

    ring_cycle++;
    if (finished) begin
    end else if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_tx_second = 1'b0;
      ring_rx_second = 1'b0;
      ring_edges_after_release = 0;
    end else begin
      if (ring_edges_after_release < 1000) ring_edges_after_release++;

      if (ring_rx_second) begin
        ring_rx_second = 1'b0;
        if (ring_out_valid !== 1'b1) fail($sformatf("ring frame %h without its data word", ring_rx_header));
        else ring_frame(ring_rx_header, ring_out_data);
      end else if (ring_out_valid === 1'b1) begin
        ring_rx_second = 1'b1;
        ring_rx_header = ring_out_data;
      end else if (checks_enabled && $isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end

      // Words driven at the second edge after the release are taken at the
      // third, the first edge at which the ring accepts them.
      if (ring_tx_second) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx_data;
        ring_tx_second = 1'b0;
      end else if (ring_edges_after_release >= 2 && ring_queue.size() != 0 && ring_pending.num() < 100) begin
        command = ring_queue.pop_front();
        if ((command.flags & RAW) != 0) begin
          raw_expected.push_back({command.header, command.data});
          ring_in_data <= command.header;
        end else begin
          tag = ring_free_tag();
          command.header[7:0] = tag;
          command.sent = 64'(ring_cycle);
          command.sent_cycle = 64'(cycle);
          if (core_reset_window) command.reset_window = 1'b1;
          ring_pending[tag] = command;
          ring_in_data <= command.header;
          ring_commands_sent++;
          if ((command.flags & RESET_AT) != 0) begin
            reset_at_sent = 1'b1;
            reset_at_cycle = cycle;
          end
          if (ring_edges_after_release == 2) begin
            $display("ring: command %h driven for the third edge after the ring reset", command.header);
          end
        end
        ring_in_valid <= 1'b1;
        ring_tx_data = command.data;
        ring_tx_second = 1'b1;
      end else begin
        ring_in_valid <= 1'b0;
      end

      foreach (ring_pending[t]) begin
        if (64'(ring_cycle) - ring_pending[t].sent > 64'(RING_TIMEOUT)) begin
          fail($sformatf("ring command %h data %h: no response after %0d ring cycles",
                         ring_pending[t].header, ring_pending[t].data, RING_TIMEOUT));
          ring_pending.delete(t);
        end
      end
    end
  end

  function automatic void ring_host_reset();
    ring_queue.delete();
    ring_pending.delete();
    raw_expected.delete();
    ring_epoch = !ring_epoch;
    ring_tag_count = 0;
    ring_tx_second = 1'b0;
    ring_rx_second = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  longint mark_cycle;

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_result(int id, output int status, output logic [31:0] data);
    longint start;
    start = cycle;
    while (!result_status.exists(id)) begin
      @(negedge clk);
      if (cycle - start > RING_TIMEOUT * 8) begin
        fail($sformatf("ring result %0d never arrived", id));
        status = -1;
        data = '0;
        return;
      end
    end
    status = result_status[id];
    data = result_data[id];
  endtask

  task automatic poll(logic [255:0] record_word);
    logic [255:0] command;
    int           status;
    logic [31:0]  data;
    int           id;
    int           tries;
    logic [31:0]  value;
    logic [31:0]  mask;

    tries = int'(record_word[247:240]);
    value = record_word[31:0];
    mask = record_word[63:32];
    command = '0;
    command[239:224] = 16'(POLLING);
    command[223:192] = record_word[223:192];
    command[191:160] = record_word[191:160];
    command[135:128] = 8'b0000_0111;
    for (int attempt = 0; attempt < tries; attempt++) begin
      id = ring_enqueue(command);
      wait_ring_result(id, status, data);
      if (status == STATUS_OK && (data & mask) == value) return;
      repeat (int'(record_word[159:128])) @(posedge ring_clk);
      @(negedge clk);
    end
    fail($sformatf("ring poll of %h gave up: status %0d data %h, waiting for %h mask %h",
                   record_word[223:192], status, data, value, mask));
  endtask

  task automatic wait_until_idle(int limit, logic [15:0] ports);
    longint start;
    start = cycle;
    while (!ports_idle(ports)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("fetches still open after %0d cycles", limit));
        for (int p = 0; p < 16; p++) begin
          if (ports[p] && (port_queue[p].size() != 0 || presenting[p] || outstanding[p] != 0)) begin
            $display("  port %0d: %0d queued, presenting %0d (ready %b), %0d outstanding", p,
                     port_queue[p].size(), presenting[p], fetch_req_ready[p], outstanding[p]);
          end
        end
        finish_run();
      end
    end
  endtask

  task automatic core_reset(bit assert_reset);
    @(negedge clk);
    if (assert_reset) begin
      #(period_ns * 0.2);
      rst_n = 1'b0;
      reset_assert_cycle = cycle;
      reset_flushed = 1'b0;
      core_reset_window = 1'b1;
      foreach (ring_pending[t]) begin
        ring_pending[t].reset_window = 1'b1;
        if (!ring_pending[t].reset_timed) begin
          ring_pending[t].reset_timed = 1'b1;
          ring_pending[t].reset_offset = 16'(cycle - longint'(ring_pending[t].sent_cycle));
        end
      end
      flush_ports();
      for (int c = 0; c < 4; c++) begin
        drain_stop[c] = 1'b0;
        drain_state[c] = DRAIN_IDLE;
      end
      #(0.01);
      if (axi_arvalid !== 1'b0) fail("axi_arvalid not forced low by the reset");
      $display("cycle %0d: rst_n asserted, %0d AXI reads outstanding", cycle, bursts.size());
    end else begin
      #(period_ns * 0.3);
      rst_n = 1'b1;
      reset_release_cycle = cycle;
      $display("cycle %0d: rst_n released", cycle);
    end
  endtask

  task automatic ring_reset(bit assert_reset);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.3);
    if (assert_reset) begin
      ring_rst_n = 1'b0;
      ring_host_reset();
      $display("cycle %0d: ring_rst_n asserted", cycle);
    end else begin
      ring_rst_n = 1'b1;
      $display("cycle %0d: ring_rst_n released", cycle);
    end
    @(negedge clk);
  endtask

  task automatic measure(int skip, int window);
    longint start;
    real    chunks_per_cycle;
    real    gbps;
    start = responses_seen;
    while (responses_seen == start) @(negedge clk);
    wait_cycles(skip);
    measured_responses = 0;
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
    chunks_per_cycle = real'(measured_responses) / (4.0 * window);
    gbps = chunks_per_cycle * 16.0 / period_ns;
    $display("%0d responses in %0d cycles, %.4f chunks a cycle per slice", measured_responses,
             window, chunks_per_cycle);
    $display("FIGURE slice_fetch_gbps %.2f", gbps);
    if (chunks_per_cycle < MIN_CHUNKS_PER_CYCLE) begin
      fail($sformatf("%.4f chunks a cycle per slice, below %.3f", chunks_per_cycle,
                     MIN_CHUNKS_PER_CYCLE));
    end
  endtask

  // Round-robin over ports that keep one bank busy gives each its share.
  task automatic measure_share(int skip, int window, logic [15:0] ports, int minimum);
    longint start;
    int     low;
    int     high;
    start = responses_seen;
    while (responses_seen == start) @(negedge clk);
    wait_cycles(skip);
    for (int p = 0; p < 16; p++) port_responses[p] = 0;
    sharing = 1'b1;
    wait_cycles(window);
    sharing = 1'b0;
    low = window;
    high = 0;
    for (int p = 0; p < 16; p++) begin
      if (!ports[p]) continue;
      if (port_responses[p] < low) low = port_responses[p];
      if (port_responses[p] > high) high = port_responses[p];
      if (port_responses[p] < minimum) begin
        fail($sformatf("port %0d: %0d responses in %0d cycles, fewer than %0d", p,
                       port_responses[p], window, minimum));
      end
    end
    $display("%0d to %0d responses a port in %0d cycles", low, high, window);
  endtask

  task automatic run_ops();
    logic [255:0] r;
    logic [7:0]   op;
    longint       start;
    int           count;
    longint       first;
    longint       last;

    for (int pc = 0; pc < OPS_DEPTH && !finished; pc++) begin
      r = ops[pc];
      op = r[255:248];
      case (op)
        OP_ITEM: begin
        end

        OP_STREAM: begin
          for (int rep = 0; rep < int'(r[191:160]); rep++) begin
            for (int i = 0; i < int'(r[239:224]); i++) begin
              port_queue[r[243:240]].push_back('{item: 32'(r[223:192]) + 32'(i), flags: r[159:128]});
            end
          end
          if (!rst_n) first_access_expected[r[243:240]] = 1'b1;
        end

        OP_FETCH_AT: begin
          start = cycle;
          if (int'(r[191:160]) == AT_AR) begin
            while (!ar_time.exists(r[37:0])) begin
              @(negedge clk);
              if (cycle - start > 2000) begin
                fail($sformatf("no AR of line %h", r[37:0]));
                break;
              end
            end
            start = ar_time.exists(r[37:0]) ? ar_time[r[37:0]] : cycle;
          end else begin
            start = mark_cycle;
          end
          while (cycle < start + longint'(signed'(r[159:128]))) @(negedge clk);
          port_queue[r[243:240]].push_back('{item: r[223:192], flags: 32'd0});
        end

        OP_WAIT_IDLE: wait_until_idle(int'(r[191:160]), r[143:128] == 16'd0 ? 16'hFFFF : r[143:128]);

        OP_WAIT: wait_cycles(longint'(r[191:160]));

        OP_RING: void'(ring_enqueue(r));

        OP_RING_WAIT: begin
          start = cycle;
          while (!ring_idle()) begin
            @(negedge clk);
            if (cycle - start > longint'(r[191:160]) * 6) begin
              fail($sformatf("ring still busy: %0d queued, %0d outstanding, %0d pass-through frames",
                             ring_queue.size(), ring_pending.num(), raw_expected.size()));
              ring_queue.delete();
              ring_pending.delete();
              raw_expected.delete();
            end
          end
        end

        OP_POLL: poll(r);

        OP_AXI_MODE: begin
          axi_mode = int'(r[247:240]);
          axi_arready_stall = int'(r[239:224]);
          axi_latency_min = int'(r[223:192]);
          axi_latency_max = int'(r[191:160]);
          axi_gap = int'(r[159:128]);
          // A parked burst keeps its second beat until a mode that releases it.
          if ((axi_mode & AXI_RELEASE) != 0) begin
            foreach (bursts[i]) bursts[i].parked = 1'b0;
          end
        end

        OP_AXI_WAIT: begin
          start = cycle;
          while (axi_open(r[240]) < int'(r[191:160])) begin
            @(negedge clk);
            if (cycle - start > longint'(r[159:128])) begin
              fail($sformatf("%0d AXI reads %s, waited for %0d", axi_open(r[240]),
                             r[240] ? "parked" : "outstanding", r[191:160]));
              break;
            end
          end
          $display("cycle %0d: %0d AXI reads outstanding, %0d parked", cycle, bursts.size(), axi_open(1'b1));
        end

        OP_AXI_MARK: begin
          ar_count.delete();
          ar_time.delete();
          ar_total = 0;
        end

        OP_AXI_EXPECT: begin
          count = r[127] ? ar_total : (ar_count.exists(r[37:0]) ? ar_count[r[37:0]] : 0);
          if (count < int'(r[223:192]) || count > int'(r[191:160])) begin
            fail($sformatf("%0d AR for %s, expected %0d to %0d", count,
                           r[127] ? "all lines" : $sformatf("line %h", r[37:0]), r[223:192], r[191:160]));
          end
        end

        OP_CORE_RESET: core_reset(r[240]);

        OP_RING_RESET: ring_reset(r[240]);

        OP_DRAIN_MODE: begin
          for (int c = 0; c < 4; c++) begin
            if (r[240 + c]) begin
              drain_manual[c] = r[224];
              drain_delay_min[c] = int'(r[223:192]);
              drain_delay_max[c] = int'(r[191:160]);
              drain_hold_percent[c] = int'(r[159:128]);
            end
          end
        end

        OP_DRAIN_ACK: begin
          for (int c = 0; c < 4; c++) begin
            if (r[240 + c]) begin
              drain_ack_request[c] = 1'b1;
              drain_force[c] = r[224];
            end
          end
        end

        OP_DRAIN_WAIT: begin
          start = cycle;
          while (({drain_seen[3], drain_seen[2], drain_seen[1], drain_seen[0]} & r[243:240])
                 != r[243:240]) begin
            @(negedge clk);
            if (cycle - start > longint'(r[191:160])) begin
              fail($sformatf("drain requests seen %b, expected %b", {drain_seen[3], drain_seen[2],
                             drain_seen[1], drain_seen[0]}, r[243:240]));
              break;
            end
          end
        end

        OP_MEASURE: measure(int'(r[223:192]), int'(r[191:160]));

        OP_SHARE: measure_share(int'(r[223:192]), int'(r[191:160]), r[143:128], int'(r[31:0]));

        OP_PHASE: begin
          phase_number = int'(r[223:192]);
          phase_name = $sformatf("%s", r[127:0]);
          $display("cycle %0d: phase %0d %s", cycle, phase_number, phase_name);
        end

        OP_END: begin
          wait_until_idle(4000, 16'hFFFF);
          start = cycle;
          while (!ring_idle() && cycle - start < 4000) @(negedge clk);
          if (!ring_idle()) fail("ring commands still open at the end");
          $display("%0d fetches, %0d responses, %0d skipped at drain, %0d ring commands, %0d responses (%0d busy), %0d AXI reads",
                   fetches_sent, responses_seen, fetches_skipped, ring_commands_sent, ring_responses_seen,
                   ring_busy_seen, ar_all);
          if (max_hit_latency > 0) $display("longest hit %0d cycles", max_hit_latency);
          finish_run();
        end

        OP_WAIT_READY: begin
          start = cycle;
          while (fetch_req_ready !== 16'hFFFF) begin
            @(negedge clk);
            if (cycle - start > longint'(r[191:160])) begin
              fail($sformatf("fetch_req_ready %h after %0d cycles", fetch_req_ready, r[191:160]));
              break;
            end
          end
          core_reset_window = 1'b0;
          count = 0;
          first = 0;
          last = 0;
          for (int p = 0; p < 16; p++) begin
            if (!first_access_expected[p]) continue;
            first_access_expected[p] = 1'b0;
            if (!first_access_seen[p]) begin
              fail($sformatf("port %0d: request held through the reset never taken", p));
              continue;
            end
            if (count == 0 || first_access_cycle[p] < first) first = first_access_cycle[p];
            if (count == 0 || first_access_cycle[p] > last) last = first_access_cycle[p];
            count++;
          end
          if (count != 0) begin
            $display("requests held through the reset taken on %0d ports at their first ready edge, %0d to %0d cycles after the release",
                     count, first - reset_release_cycle, last - reset_release_cycle);
          end
        end

        OP_MARK: mark_cycle = cycle;

        OP_RETIRE_ARM: begin
          if (r[240]) begin
            retire_armed = 1'b1;
            retire_handle = r[233:224];
            for (int c = 0; c < 4; c++) begin
              drain_seen[c] = 1'b0;
              drain_state[c] = DRAIN_IDLE;
              drain_stop[c] = 1'b0;
            end
          end else begin
            if (drain_req_valid !== 4'b0) fail($sformatf("drain_req_valid %b after the retirement", drain_req_valid));
            retire_armed = 1'b0;
          end
        end

        OP_AGE_BOUND: begin
          if (r[223:192] != 0) begin
            age_bound = int'(r[223:192]);
            longest_open = 0;
            for (int i = 0; i < 16 * 64; i++) age_reported[i / 64][i % 64] = 1'b0;
          end else begin
            $display("cycle %0d: longest open fetch %0d cycles, bound %0d", cycle, longest_open, age_bound);
            age_bound = 0;
          end
        end

        OP_STOP: begin
          for (int p = 0; p < 16; p++) port_queue[p].delete();
          $display("cycle %0d: new fetches stopped, %0d sent, %0d answered", cycle, fetches_sent, responses_seen);
        end

        OP_ALONE: alone_start(longint'(r[223:192]), int'(r[191:160]), int'(r[159:128]));

        OP_ALONE_WAIT: alone_finish(longint'(r[191:160]));

        // rst_n falls at the first falling edge of clk at least the given
        // number of cycles after the header of the command marked RESET_AT
        // entered ring_in.
        OP_RESET_AT: begin
          start = cycle;
          while (!reset_at_sent && cycle - start < RING_TIMEOUT * 8) @(negedge clk);
          if (!reset_at_sent) begin
            fail("the command marked for a reset was never sent");
          end else begin
            while (cycle < reset_at_cycle + longint'(r[223:192])) @(negedge clk);
            core_reset(1'b1);
            wait_cycles(longint'(r[191:160]) - 1);
            core_reset(1'b0);
          end
          reset_at_sent = 1'b0;
        end

        default: begin
          fail($sformatf("vector record %0d has op %h", pc, op));
          finish_run();
        end
      endcase
    end
    if (finished) return;
    fail("vectors ended without an end record");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  function automatic void initialize();
    cycle = 0;
    ring_cycle = 0;
    error_count = 0;
    finished = 1'b0;
    checks_enabled = 1'b0;
    phase_number = 0;
    phase_name = "reset";
    random_state = 32'h1F2E3D4C;

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fetch_req_valid = '0;
    fetch_req_handle = '0;
    fetch_req_offset = '0;
    fetch_req_warp = '0;
    drain_ack = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    flush_ports();
    drop_outstanding();
    fetches_sent = 0;
    responses_seen = 0;
    fetches_skipped = 0;
    max_hit_latency = 0;
    measuring = 1'b0;
    measured_responses = 0;
    sharing = 1'b0;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    reset_flushed = 1'b1;
    mark_cycle = 0;

    for (int c = 0; c < 4; c++) begin
      drain_stop[c] = 1'b0;
      drain_stop_handle[c] = '0;
      drain_state[c] = DRAIN_IDLE;
      drain_manual[c] = 1'b0;
      drain_delay_min[c] = 0;
      drain_delay_max[c] = 8;
      drain_hold_percent[c] = 50;
      drain_hold[c] = 1'b0;
      drain_wait[c] = 0;
      drain_ack_request[c] = 1'b0;
      drain_force[c] = 1'b0;
      drain_seen[c] = 1'b0;
      drain_ack_seen[c] = 1'b0;
      drain_last_handle[c] = '0;
    end
    retire_armed = 1'b0;
    retire_handle = '0;

    bursts.delete();
    for (int i = 0; i < 16; i++) id_busy[i] = 1'b0;
    r_presenting = 1'b0;
    ar_waiting = 1'b0;
    burst_serial = 0;
    r_serial = 0;
    ar_waiting_fields = '0;
    axi_mode = 0;
    axi_arready_stall = 0;
    axi_latency_min = 2;
    axi_latency_max = 2;
    axi_gap = 0;
    ar_total = 0;
    ar_all = 0;

    age_bound = 0;
    longest_open = 0;
    reset_at_sent = 1'b0;
    reset_at_cycle = 0;

    alone_clock_on = 1'b0;
    alone_release = 1'b1;
    alone_req_valid = '0;
    alone_req_handle = '0;
    alone_req_offset = '0;
    alone_req_warp = '0;
    alone_miss_ready = 1'b0;
    alone_fill_valid = 1'b0;
    alone_fill_handle = '0;
    alone_fill_line = '0;
    alone_fill_beat = 1'b0;
    alone_fill_error = 1'b0;
    alone_loading = 1'b0;
    alone_load_end = 0;
    alone_bound = 0;
    alone_next_line = 0;
    alone_outstanding = 0;
    alone_sent = 0;
    alone_answered = 0;
    alone_misses = 0;
    alone_longest = 0;
    alone_beats.delete();
    alone_held.delete();
    alone_hold = 0;
    for (int q = 0; q < 4; q++) begin
      alone_presenting[q] = 1'b0;
      alone_warp[q] = '0;
    end
    for (int i = 0; i < 4 * 64; i++) begin
      alone_open[i / 64][i % 64] = 1'b0;
      alone_reported[i / 64][i % 64] = 1'b0;
      alone_exempt[i / 64][i % 64] = 1'b0;
    end

    ring_next_id = 0;
    ring_tag_count = 0;
    ring_epoch = 1'b0;
    ring_tx_second = 1'b0;
    ring_tx_data = '0;
    ring_rx_second = 1'b0;
    ring_rx_header = '0;
    ring_edges_after_release = 0;
    core_reset_window = 1'b1;
    ring_commands_sent = 0;
    ring_responses_seen = 0;
    ring_busy_seen = 0;
    for (int i = 0; i < 256; i++) begin
      slot_data[i] = '0;
      slot_status[i] = -1;
    end
  endfunction

  initial begin
    int unsigned seed;

    initialize();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (seed * 32'h9E3779B9);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 33 + test_name[i];
    if (random_state == 0) random_state = 1;
    load_vectors();
    $display("test %s, clk period %.3f ns, ring_clk period %.1f ns", test_name, period_ns, RING_PERIOD_NS);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.3);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        wait_cycles(WATCHDOG_CYCLES);
        fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
      begin
        wait_cycles(100);
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.3);
        ring_rst_n = 1'b1;
        wait_cycles(10);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        run_ops();
      end
    join_none
  end

endmodule
