// ============================================================================
// l15_hit_probe.sv : L1.5 hit latency at the slice ports
// ============================================================================

`timescale 1ns/1ps

`ifndef L15_HIT_BOUND
`define L15_HIT_BOUND 8
`endif

module l15_hit_probe #(
  parameter int BOUND = 8
);

  // ---------------------------------------------------------------------------
  // Slice ports
  // ---------------------------------------------------------------------------
  wire              clk   = whaleback_tb.dut.clk;
  wire              rst_n = whaleback_tb.dut.rst_n;

  wire [3:0]        miss_valid = {whaleback_tb.dut.u_slice3.miss_valid, whaleback_tb.dut.u_slice2.miss_valid,
                                  whaleback_tb.dut.u_slice1.miss_valid, whaleback_tb.dut.u_slice0.miss_valid};
  wire [3:0]        miss_ready = {whaleback_tb.dut.u_slice3.miss_ready, whaleback_tb.dut.u_slice2.miss_ready,
                                  whaleback_tb.dut.u_slice1.miss_ready, whaleback_tb.dut.u_slice0.miss_ready};
  wire [3:0][21:0]  miss_key   = {{whaleback_tb.dut.u_slice3.miss_handle, whaleback_tb.dut.u_slice3.miss_line},
                                  {whaleback_tb.dut.u_slice2.miss_handle, whaleback_tb.dut.u_slice2.miss_line},
                                  {whaleback_tb.dut.u_slice1.miss_handle, whaleback_tb.dut.u_slice1.miss_line},
                                  {whaleback_tb.dut.u_slice0.miss_handle, whaleback_tb.dut.u_slice0.miss_line}};

  wire [3:0]        fill_valid = {whaleback_tb.dut.u_slice3.fill_valid, whaleback_tb.dut.u_slice2.fill_valid,
                                  whaleback_tb.dut.u_slice1.fill_valid, whaleback_tb.dut.u_slice0.fill_valid};
  wire [3:0]        fill_error = {whaleback_tb.dut.u_slice3.fill_error, whaleback_tb.dut.u_slice2.fill_error,
                                  whaleback_tb.dut.u_slice1.fill_error, whaleback_tb.dut.u_slice0.fill_error};
  wire [3:0][21:0]  fill_key   = {{whaleback_tb.dut.u_slice3.fill_handle, whaleback_tb.dut.u_slice3.fill_line},
                                  {whaleback_tb.dut.u_slice2.fill_handle, whaleback_tb.dut.u_slice2.fill_line},
                                  {whaleback_tb.dut.u_slice1.fill_handle, whaleback_tb.dut.u_slice1.fill_line},
                                  {whaleback_tb.dut.u_slice0.fill_handle, whaleback_tb.dut.u_slice0.fill_line}};

  wire [3:0]        retire_valid = {whaleback_tb.dut.u_slice3.retire_valid, whaleback_tb.dut.u_slice2.retire_valid,
                                    whaleback_tb.dut.u_slice1.retire_valid, whaleback_tb.dut.u_slice0.retire_valid};

  // ---------------------------------------------------------------------------
  // Other traffic
  // ---------------------------------------------------------------------------
  wire axi_address = whaleback_tb.dut.axi_arvalid & whaleback_tb.dut.axi_arready;
  wire axi_last    = whaleback_tb.dut.axi_rvalid & whaleback_tb.dut.axi_rready & whaleback_tb.dut.axi_rlast;

  wire axi_active  = whaleback_tb.dut.axi_arvalid | whaleback_tb.dut.axi_rvalid;
  wire ring_active = whaleback_tb.dut.ring_in_valid | whaleback_tb.dut.ring_out_valid
                   | (|whaleback_tb.dut.reg_req_valid) | (|whaleback_tb.dut.reg_rsp_valid);
  wire table_miss  = whaleback_tb.dut.pt_req_valid;
  wire walking     = (|retire_valid) | whaleback_tb.dut.l15_walk_valid;

  int axi_open;

  // A read counts as open from its address handshake to its last beat, so a
  // read held back by the fabric still counts as traffic.
  function automatic bit quiet();
    return rst_n === 1'b1 && axi_open == 0 && axi_active === 1'b0 && ring_active === 1'b0
        && table_miss === 1'b0 && walking === 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  bit          timing;
  int          slice;
  logic [21:0] key;
  longint      cycle;
  longint      start;
  int          timed;
  int          longest;
  string       longest_text;

  // Both ports are sampled on the falling edge, after the rising edge's
  // updates have settled, so a handshake and a beat seen there are taken on
  // the next rising edge.
  always @(negedge clk) begin
    longint latency;
    string  text;

    cycle++;

    if (axi_address === 1'b1) axi_open++;
    if (axi_last === 1'b1 && axi_open > 0) axi_open--;
    if (rst_n !== 1'b1) axi_open = 0;

    if (timing) begin
      if (!quiet() || miss_valid !== 4'b0) begin
        timing = 1'b0;
      end else if (fill_valid[slice] === 1'b1) begin
        if (fill_key[slice] === key && fill_error[slice] === 1'b0) begin
          latency = cycle - start;
          text = $sformatf("slice %0d handle 0x%03h line 0x%03h", slice, key[21:12], key[11:0]);
          timed++;
          if (latency > longest) begin
            longest = int'(latency);
            longest_text = text;
          end
          if (latency > BOUND) begin
            $display("L15 FAIL: L1.5 hit at %s took %0d cycles, bound %0d", text, latency, BOUND);
            $fatal(1, "L1.5 hit bound exceeded");
          end
        end
        timing = 1'b0;
      end
    end else if ($countones(miss_valid & miss_ready) == 1 && $countones(miss_valid) == 1
                 && fill_valid === 4'b0 && quiet()) begin
      for (int s = 0; s < 4; s++) begin
        if (miss_valid[s] === 1'b1 && miss_ready[s] === 1'b1) begin
          timing = 1'b1;
          slice = s;
          key = miss_key[s];
          start = cycle;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  final begin
    if (timed == 0) begin
      $display("L15 FAIL: no uncontended L1.5 hit was timed");
      $error("no L1.5 hit timed");
    end else begin
      $display("l15: uncontended hits timed %0d, longest %0d cycles at %s, bound %0d",
               timed, longest, longest_text, BOUND);
      $display("FIGURE l15_hit_cycles %0d (%0d timed)", longest, timed);
    end
  end

endmodule

bind whaleback_tb l15_hit_probe #(.BOUND(`L15_HIT_BOUND)) u_l15_hit_probe ();
