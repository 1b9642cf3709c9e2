// ============================================================================
// wb_l15_fill_queue.sv : two-entry buffer for program table fills
// ============================================================================

module wb_l15_fill_queue
  import wb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accept,

  // Program table fills
  input  logic                   pt_fill_valid,
  output logic                   pt_fill_ready,
  input  logic [HANDLE_W-1:0]    pt_fill_handle,
  input  logic [LINE_W-1:0]      pt_fill_line,
  input  logic                   pt_fill_beat,
  input  logic                   pt_fill_error,
  input  logic                   pt_fill_install,
  input  logic [BEAT_W-1:0]      pt_fill_data,

  // Oldest entry not yet issued
  output logic                   head_valid,
  output logic                   head_index,
  output logic [HANDLE_W-1:0]    head_handle,
  output logic [LINE_W-1:0]      head_line,
  output logic                   head_beat,
  output logic                   head_error,
  output logic                   head_install,
  input  logic                   head_issue,

  // Entries not yet issued, for the lookup comparison
  output logic [1:0]             entry_pending,
  output logic [2*HANDLE_W-1:0]  entry_handle,
  output logic [2*LINE_W-1:0]    entry_line,
  output logic [1:0]             entry_install,

  // Release as the beat moves toward the broadcast
  input  logic                   release_valid,
  input  logic                   release_index,

  // Data toward the macros and the broadcast
  input  logic                   macro_index,
  output logic [BEAT_W-1:0]      macro_data,
  output logic [BEAT_W-1:0]      broadcast_data,

  // Retirement
  input  logic [HANDLE_W-1:0]    retire_handle,
  output logic                   holds_retire_handle
);

  logic [1:0]          valid;
  logic [1:0]          issued;
  logic [HANDLE_W-1:0] handle  [2];
  logic [LINE_W-1:0]   line    [2];
  logic [1:0]          beat;
  logic [1:0]          error;
  logic [1:0]          install;
  logic [BEAT_W-1:0]   data    [2];
  logic                write_pointer;
  logic                issue_pointer;
  logic                load;
  logic [1:0]          load_entry;
  logic                write_entry_free;
  logic                accepting;
  logic                broadcast_clk;

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= accept;
    end
  end

  assign write_entry_free = ~valid[write_pointer] | (release_valid & (release_index == write_pointer));
  assign pt_fill_ready    = accepting & write_entry_free;
  assign load             = pt_fill_valid & pt_fill_ready;
  assign load_entry[0]    = load & ~write_pointer;
  assign load_entry[1]    = load & write_pointer;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid         <= 2'b00;
      issued        <= 2'b00;
      write_pointer <= 1'b0;
      issue_pointer <= 1'b0;
    end else begin
      if (release_valid) begin
        valid[release_index] <= 1'b0;
      end
      if (head_issue) begin
        issued[issue_pointer] <= 1'b1;
        issue_pointer         <= ~issue_pointer;
      end
      if (load) begin
        valid[write_pointer]  <= 1'b1;
        issued[write_pointer] <= 1'b0;
        write_pointer         <= ~write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load_entry[e]) begin
        handle[e]  <= pt_fill_handle;
        line[e]    <= pt_fill_line;
        beat[e]    <= pt_fill_beat;
        error[e]   <= pt_fill_error;
        install[e] <= pt_fill_install;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat data, clocked only on a load
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] entry_data;

    wb_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load_entry[e]),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= pt_fill_data;
    end

    assign data[e] = entry_data;
  end

  assign macro_data = data[macro_index];

  // The beat waits a cycle here as its entry is released, in step with the
  // L1.5 read data that waits in the pairs' read registers.
  wb_clock_gate u_broadcast_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (release_valid),
    .scan_en   (scan_en),
    .clk_gated (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_data <= data[release_index];
  end

  // ---------------------------------------------------------------------------
  // Head and pending entries
  // ---------------------------------------------------------------------------
  assign head_valid   = valid[issue_pointer] & ~issued[issue_pointer];
  assign head_index   = issue_pointer;
  assign head_handle  = handle[issue_pointer];
  assign head_line    = line[issue_pointer];
  assign head_beat    = beat[issue_pointer];
  assign head_error   = error[issue_pointer];
  assign head_install = install[issue_pointer];

  assign entry_pending = valid & ~issued;
  assign entry_handle  = {handle[1], handle[0]};
  assign entry_line    = {line[1], line[0]};
  assign entry_install = install;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds_retire_handle <= 1'b0;
    end else begin
      holds_retire_handle <= (valid[0] & (handle[0] == retire_handle))
                           | (valid[1] & (handle[1] == retire_handle));
    end
  end

endmodule
