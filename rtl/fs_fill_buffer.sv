// ============================================================================
// fs_fill_buffer.sv : fill-buffer lines, beat capture and miss port
// ============================================================================

module fs_fill_buffer
  import wb_pkg::*;
#(
  parameter int FILL_LINES   = 2,
  parameter int LINE_INDEX_W = 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Allocation from F3
  input  logic [1:0]                             allocate,
  input  logic [1:0][LINE_INDEX_W-1:0]           allocate_index,
  input  logic [1:0][HANDLE_W-1:0]               allocate_handle,
  input  logic [1:0][LINE_W-1:0]                 allocate_line,

  // Line state
  output logic [FILL_LINES-1:0]                  line_busy,
  output logic [FILL_LINES-1:0][HANDLE_W-1:0]    line_handle,
  output logic [FILL_LINES-1:0][LINE_W-1:0]      line_line,
  output logic [FILL_LINES-1:0]                  line_error,
  output logic [FILL_LINES-1:0]                  line_installable,
  output logic [FILL_LINES-1:0]                  line_release,

  // Install
  input  logic                                   install_start,
  input  logic [LINE_INDEX_W-1:0]                install_start_index,
  input  logic                                   install_end,
  input  logic [LINE_INDEX_W-1:0]                install_index,
  output logic [BEAT_W-1:0]                      install_beat0,
  output logic [BEAT_W-1:0]                      install_beat1,

  // Fill broadcast
  input  logic                                   fill_valid,
  input  logic [HANDLE_W-1:0]                    fill_handle,
  input  logic [LINE_W-1:0]                      fill_line,
  input  logic                                   fill_beat,
  input  logic                                   fill_error,
  input  logic [BEAT_W-1:0]                      fill_data,

  // Miss port
  output logic                                   miss_valid,
  input  logic                                   miss_ready,
  output logic [HANDLE_W-1:0]                    miss_handle,
  output logic [LINE_W-1:0]                      miss_line
);

  logic [FILL_LINES-1:0]              have_beat0;
  logic [FILL_LINES-1:0]              have_beat1;
  logic [FILL_LINES-1:0]              installing;
  logic [FILL_LINES-1:0]              requested;
  logic [FILL_LINES-1:0]              complete;
  logic [FILL_LINES-1:0]              take;
  logic [FILL_LINES-1:0]              take_beat0;
  logic [FILL_LINES-1:0]              take_beat1;
  logic [FILL_LINES-1:0]              install_ending;
  logic [FILL_LINES-1:0]              unrequested;
  logic [FILL_LINES-1:0]              upper_unrequested;
  logic [FILL_LINES-1:0]              request_upper;
  logic [FILL_LINES-1:0]              request_pick;
  logic                               miss_load;
  logic [FILL_LINES-1:0][BEAT_W-1:0]  beat0_data;
  logic [FILL_LINES-1:0][BEAT_W-1:0]  beat1_data;

  // --------------------------------------------------------------------------
  // Line status
  // --------------------------------------------------------------------------
  always_comb begin
    for (int f = 0; f < FILL_LINES; f++) begin
      complete[f]         = have_beat0[f] & have_beat1[f];
      install_ending[f]   = install_end & (install_index == LINE_INDEX_W'(f));
      line_installable[f] = line_busy[f] & complete[f] & ~line_error[f] & ~installing[f];
      line_release[f]     = line_busy[f] & ((complete[f] & line_error[f]) | install_ending[f]);
      take[f]             = fill_valid & line_busy[f] & ~complete[f]
                          & (fill_handle == line_handle[f]) & (fill_line == line_line[f]);
      take_beat0[f]       = take[f] & ~fill_beat;
      take_beat1[f]       = take[f] & fill_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Line control
  // --------------------------------------------------------------------------
  // A line allocated in a cycle with a matching beat misses that beat. Its
  // own miss request brings both beats again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy  <= '0;
      have_beat0 <= '0;
      have_beat1 <= '0;
      line_error <= '0;
      installing <= '0;
      requested  <= '0;
    end else begin
      for (int f = 0; f < FILL_LINES; f++) begin
        if (line_release[f]) begin
          line_busy[f] <= 1'b0;
        end
        if (take_beat0[f]) begin
          have_beat0[f] <= 1'b1;
        end
        if (take_beat1[f]) begin
          have_beat1[f] <= 1'b1;
        end
        if (take[f] && fill_error) begin
          line_error[f] <= 1'b1;
        end
        if (install_start && install_start_index == LINE_INDEX_W'(f)) begin
          installing[f] <= 1'b1;
        end
        if (miss_load && request_pick[f]) begin
          requested[f] <= 1'b1;
        end
        for (int b = 0; b < 2; b++) begin
          if (allocate[b] && allocate_index[b] == LINE_INDEX_W'(f)) begin
            line_busy[f]  <= 1'b1;
            have_beat0[f] <= 1'b0;
            have_beat1[f] <= 1'b0;
            line_error[f] <= 1'b0;
            installing[f] <= 1'b0;
            requested[f]  <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FILL_LINES; f++) begin
      for (int b = 0; b < 2; b++) begin
        if (allocate[b] && allocate_index[b] == LINE_INDEX_W'(f)) begin
          line_handle[f] <= allocate_handle[b];
          line_line[f]   <= allocate_line[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat data
  // --------------------------------------------------------------------------
  for (genvar f = 0; f < FILL_LINES; f++) begin : g_line
    logic              clk_beat0;
    logic              clk_beat1;
    logic [BEAT_W-1:0] beat0;
    logic [BEAT_W-1:0] beat1;

    wb_clock_gate u_beat0_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (take_beat0[f]),
      .scan_en   (scan_en),
      .clk_gated (clk_beat0)
    );

    wb_clock_gate u_beat1_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (take_beat1[f]),
      .scan_en   (scan_en),
      .clk_gated (clk_beat1)
    );

    always_ff @(posedge clk_beat0) begin
      beat0 <= fill_data;
    end

    always_ff @(posedge clk_beat1) begin
      beat1 <= fill_data;
    end

    assign beat0_data[f] = beat0;
    assign beat1_data[f] = beat1;
  end

  // Install data of the line being installed
  assign install_beat0 = beat0_data[install_index];
  assign install_beat1 = beat1_data[install_index];

  // --------------------------------------------------------------------------
  // Miss port
  // --------------------------------------------------------------------------
  // One request per allocation. A request already presented stays until it
  // is taken, even if its line has completed from another slice's fill.
  // Lines above the last one requested go first.
  always_comb begin
    unrequested       = line_busy & ~requested & ~(have_beat0 & have_beat1);
    upper_unrequested = unrequested & request_upper;
    if (|upper_unrequested) begin
      request_pick = upper_unrequested & (~upper_unrequested + FILL_LINES'(1));
    end else begin
      request_pick = unrequested & (~unrequested + FILL_LINES'(1));
    end
  end

  assign miss_load = ~miss_valid | miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_upper <= '0;
    end else if (miss_load && |unrequested) begin
      for (int f = 0; f < FILL_LINES; f++) begin
        request_upper[f] <= |(request_pick & ((FILL_LINES'(1) << f) - FILL_LINES'(1)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid  <= 1'b0;
      miss_handle <= '0;
      miss_line   <= '0;
    end else if (miss_load) begin
      miss_valid <= |unrequested;
      for (int f = 0; f < FILL_LINES; f++) begin
        if (request_pick[f]) begin
          miss_handle <= line_handle[f];
          miss_line   <= line_line[f];
        end
      end
    end
  end

endmodule
