// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module tb;

  `include "chains.svh"

  localparam int WALK   = 64;
  localparam int ONE_AT = 24;
  localparam int EDGES  = 2 * LONGEST + WALK;

  // --------------------------------------------------------------------------
  // Shift clock and scan ports
  // --------------------------------------------------------------------------
  logic              clock       = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  `include "dut.svh"

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain gets a walking one in zeros, then its own PRBS-31 sequence.
  bit pattern [CHAINS][EDGES];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      automatic logic [30:0] prbs = 31'h2545_F491 ^ (31'(c) * 31'h0101_0101);
      for (int i = 0; i < EDGES; i++) begin
        if (i < WALK) begin
          pattern[c][i] = (i == ONE_AT);
        end else begin
          pattern[c][i] = prbs[30] ^ prbs[27];
          prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // After e shift edges the last flop of a chain of length L holds input bit
  // e - L, complemented when the chain inverts.
  int compared   [CHAINS];
  int mismatched [CHAINS];
  int unknown    [CHAINS];
  int first_bad  [CHAINS];
  int early      [CHAINS];
  int walked     [CHAINS];
  int polarity   [CHAINS];
  int run_length [CHAINS];
  bit run_value  [CHAINS];

  initial begin
    automatic int failures = 0;

    for (int c = 0; c < CHAINS; c++) begin
      compared[c]   = 0;
      mismatched[c] = 0;
      unknown[c]    = 0;
      first_bad[c]  = -1;
      early[c]      = 0;
      walked[c]     = -1;
      polarity[c]   = -1;
      run_length[c] = 0;
    end

    #0;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end

    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      @(posedge clock);
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        logic seen;
        seen = scan_out[c] ^ INVERTS[c];

        // The walking one is found by its run of zeros, whatever the chain's
        // polarity, so a chain that gained or lost a stage shows both.
        if ($isunknown(scan_out[c])) begin
          run_length[c] = 0;
        end else if (run_length[c] > 0 && scan_out[c] == run_value[c]) begin
          run_length[c]++;
        end else begin
          if (walked[c] < 0 && run_length[c] >= ONE_AT) begin
            walked[c]   = edge_count - ONE_AT;
            polarity[c] = run_value[c];
          end
          run_value[c]  = scan_out[c];
          run_length[c] = 1;
        end

        // Every flop starts at X, so nothing known may come out before the
        // first input bit has passed the whole chain.
        if (edge_count < LENGTH[c] && !$isunknown(scan_out[c])) begin
          early[c]++;
        end

        if (edge_count >= LENGTH[c]) begin
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
            if (first_bad[c] < 0) first_bad[c] = edge_count;
          end else if (seen !== pattern[c][edge_count - LENGTH[c]]) begin
            mismatched[c]++;
            if (first_bad[c] < 0) first_bad[c] = edge_count;
          end
        end

        if (edge_count < EDGES) begin
          scan_in[c] = pattern[c][edge_count];
        end
      end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    $display("scan: %s, %0d chains, %0d shift edges", LEVEL, CHAINS, EDGES);
    $display("scan: %5s %9s %7s %6s %7s %7s %9s %9s %8s  %6s  %s", "chain", "clock", "length", "early", "walked",
             "inverts", "compared", "mismatch", "unknown", "result", "route");
    for (int c = 0; c < CHAINS; c++) begin
      bit good;
      good = early[c] == 0 && mismatched[c] == 0 && unknown[c] == 0 && walked[c] == LENGTH[c] &&
             polarity[c] == INVERTS[c] && compared[c] == EDGES - LENGTH[c] + 1;
      $display("scan: %5d %9s %7d %6d %7d %7d %9d %9d %8d  %6s  %s", c, CLOCK[c], LENGTH[c], early[c], walked[c],
               polarity[c], compared[c], mismatched[c], unknown[c], good ? "pass" : "FAIL", ROUTE[c]);
      if (!good) begin
        failures++;
        $error("scan: chain %0d (scan_in[%0d] to scan_out[%0d]) of %s fails: %0d flops and inversion %0d counted, %0d known bits before the first arrived, walking one after %0d edges with inversion %0d, %0d mismatched and %0d unknown of %0d bits, first at edge %0d",
               c, c, c, LEVEL, LENGTH[c], INVERTS[c], early[c], walked[c], polarity[c], mismatched[c], unknown[c],
               compared[c], first_bad[c]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %s: %0d chains", LEVEL, CHAINS);
    end else begin
      $display("SCAN FAIL %s: %0d of %0d chains", LEVEL, failures, CHAINS);
    end
    $finish;
  end

endmodule
