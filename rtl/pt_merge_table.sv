// ============================================================================
// pt_merge_table.sv : outstanding lines, merging and read addresses
// ============================================================================

module pt_merge_table
  import wb_pkg::*;
  import pt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Lookup in stage D and its result one cycle later
  input  logic [HANDLE_W-1:0]  next_handle,
  input  logic [LINE_W-1:0]    next_line,
  input  logic                 result_valid,
  input  logic [HANDLE_W-1:0]  result_handle,
  input  logic [LINE_W-1:0]    result_line,
  input  logic                 result_error,
  input  logic                 result_install,
  input  logic [BASE_W-1:0]    result_base,
  output logic                 credit_merged,
  output logic                 credit_freed,

  // AXI4 read address channel
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [AXI_ID_W-1:0]  axi_arid,
  output logic [ADDR_W-1:6]    axi_araddr,

  // Read data beat being placed in the fill buffer
  input  logic [AXI_ID_W-1:0]  beat_id,
  output logic [HANDLE_W-1:0]  beat_handle,
  output logic [LINE_W-1:0]    beat_line,
  output logic                 beat_install,
  output logic                 beat_failed,
  output logic                 beat_retiring,
  input  logic                 beat_insert,
  input  logic                 beat_error,

  // Error fills
  output logic                 error_pick_valid,
  output logic [AXI_ID_W-1:0]  error_pick_id,
  output logic [HANDLE_W-1:0]  error_handle,
  output logic [LINE_W-1:0]    error_line,
  output logic                 error_beat,
  input  logic                 error_insert,

  // Beats sent toward the broadcast
  input  logic                 pop_valid,
  input  logic [AXI_ID_W-1:0]  pop_id,
  input  logic                 pop_final,

  // Retirement
  input  logic                 retire_running,
  input  logic [HANDLE_W-1:0]  retire_handle,
  output logic                 retire_entry_pending
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   entry_error;
  logic [ENTRIES-1:0]   entry_install;
  logic [ENTRIES-1:0]   entry_first_sent;
  logic [ENTRIES-1:0]   entry_first_inserted;
  logic [ENTRIES-1:0]   entry_last_inserted;
  logic [ENTRIES-1:0]   entry_failed;
  logic [HANDLE_W-1:0]  entry_handle  [ENTRIES];
  logic [LINE_W-1:0]    entry_line    [ENTRIES];
  logic [BASE_W-1:0]    entry_address [ENTRIES];
  logic [ENTRIES-1:0]   entry_clock;

  logic [ENTRIES-1:0]   key_match;
  logic [ENTRIES-1:0]   key_match_next;
  logic                 same_key;
  logic [ENTRIES-1:0]   last_allocate;
  logic [ENTRIES-1:0]   merge_match;
  logic                 merge_hit;
  logic                 allocate;
  logic [AXI_ID_W-1:0]  allocate_id;
  logic [ENTRIES-1:0]   allocate_select;
  logic [ENTRIES-1:0]   field_load;
  logic [BASE_W-1:0]    line_address;

  logic                 ar_load;
  logic [AXI_ID_W-1:0]  ar_head_id;
  logic                 ar_not_empty;
  logic                 free_not_empty;

  logic [ENTRIES-1:0]   error_pending;
  logic [ENTRIES-1:1]   error_upper;
  logic [ENTRIES-1:0]   upper_pending;
  logic                 pick_valid_next;
  logic [AXI_ID_W-1:0]  pick_id_next;
  logic [ENTRIES-1:0]   retire_match;
  logic [ENTRIES-1:0]   entry_retiring;

  // ---------------------------------------------------------------------------
  // Merge or allocate
  // ---------------------------------------------------------------------------
  // Handle and line are compared one cycle early, while the lookup is in
  // stage D. The entry allocated in that cycle is compared with the lookup
  // that allocated it instead, because its fields were still being written.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      key_match_next[i] = entry_handle[i] == next_handle && entry_line[i] == next_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_match     <= '0;
      same_key      <= 1'b0;
      last_allocate <= '0;
    end else begin
      key_match     <= key_match_next;
      same_key      <= next_handle == result_handle && next_line == result_line;
      last_allocate <= allocate_select;
    end
  end

  // A line stays open for merging until its first beat has left the fill
  // buffer. Error fills and reads never merge with each other.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      merge_match[i] = (last_allocate[i] ? same_key : key_match[i])
                    && entry_valid[i] && !entry_first_sent[i]
                    && entry_error[i] == result_error;
    end
  end

  assign merge_hit    = |merge_match;
  assign allocate     = result_valid && !merge_hit;
  assign line_address = result_base + {{(BASE_W - LINE_W){1'b0}}, result_line};

  // Credits guarantee a free entry for every lookup result.
  pt_id_fifo #(.START_FULL(1'b1)) u_free_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pop_valid && pop_final),
    .push_id   (pop_id),
    .pop       (allocate),
    .head_id   (allocate_id),
    .not_empty (free_not_empty)
  );

  free_entry_available : assert property (@(posedge clk) disable iff (!rst_n) allocate |-> free_not_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_merged <= 1'b0;
      credit_freed  <= 1'b0;
    end else begin
      credit_merged <= result_valid && merge_hit;
      credit_freed  <= pop_valid && pop_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The fields of the entry at the head of the free list load with every
  // lookup result, merged or not. That entry is not valid, so a load without
  // allocation is harmless, and the clock gate enable avoids the merge compare.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign field_load[i]      = result_valid && allocate_id == AXI_ID_W'(i);
    assign allocate_select[i] = field_load[i] && !merge_hit;

    wb_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (field_load[i]),
      .scan_en   (scan_en),
      .clk_gated (entry_clock[i])
    );

    logic [HANDLE_W-1:0]  handle;
    logic [LINE_W-1:0]    line;
    logic [BASE_W-1:0]    address;

    always_ff @(posedge entry_clock[i]) begin
      handle  <= result_handle;
      line    <= result_line;
      address <= line_address;
    end

    assign entry_handle[i]  = handle;
    assign entry_line[i]    = line;
    assign entry_address[i] = address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i]          <= 1'b0;
        entry_error[i]          <= 1'b0;
        entry_install[i]        <= 1'b0;
        entry_first_sent[i]     <= 1'b0;
        entry_first_inserted[i] <= 1'b0;
        entry_last_inserted[i]  <= 1'b0;
        entry_failed[i]         <= 1'b0;
      end else if (allocate_select[i]) begin
        entry_valid[i]          <= 1'b1;
        entry_error[i]          <= result_error;
        entry_install[i]        <= result_install;
        entry_first_sent[i]     <= 1'b0;
        entry_first_inserted[i] <= 1'b0;
        entry_last_inserted[i]  <= 1'b0;
        entry_failed[i]         <= 1'b0;
      end else begin
        if (beat_insert && beat_id == AXI_ID_W'(i) && beat_error) begin
          entry_failed[i] <= 1'b1;
        end
        if (error_insert && error_pick_id == AXI_ID_W'(i)) begin
          entry_first_inserted[i] <= 1'b1;
          entry_last_inserted[i]  <= entry_first_inserted[i];
        end
        if (pop_valid && pop_id == AXI_ID_W'(i)) begin
          entry_first_sent[i] <= 1'b1;
          if (pop_final) begin
            entry_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read address channel
  // ---------------------------------------------------------------------------
  pt_id_fifo #(.START_FULL(1'b0)) u_read_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (allocate && !result_error),
    .push_id   (allocate_id),
    .pop       (ar_load),
    .head_id   (ar_head_id),
    .not_empty (ar_not_empty)
  );

  assign ar_load = ar_not_empty && (!axi_arvalid || axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_arid   <= ar_head_id;
      axi_araddr <= entry_address[ar_head_id];
    end
  end

  // ---------------------------------------------------------------------------
  // Beat information
  // ---------------------------------------------------------------------------
  assign beat_handle   = entry_handle[beat_id];
  assign beat_line     = entry_line[beat_id];
  assign beat_install  = entry_install[beat_id];
  assign beat_failed   = entry_failed[beat_id];
  assign beat_retiring = entry_retiring[beat_id];

  // ---------------------------------------------------------------------------
  // Error fill selection
  // ---------------------------------------------------------------------------
  // The pick is registered. The fill buffer never inserts error beats in two
  // consecutive cycles, so the pick always reflects the last insertion.
  // Entries above the one that last sent its second beat go first, which
  // bounds the wait of every pending entry to one round of the table.
  assign error_pending = entry_valid & entry_error & ~entry_last_inserted;
  assign upper_pending = error_pending & {error_upper, 1'b0};

  always_comb begin
    pick_valid_next = |error_pending;
    pick_id_next    = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (error_pending[i]) begin
        pick_id_next = AXI_ID_W'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (upper_pending[i]) begin
        pick_id_next = AXI_ID_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pick_valid <= 1'b0;
      error_pick_id    <= '0;
      error_upper      <= '0;
    end else begin
      error_pick_valid <= pick_valid_next;
      error_pick_id    <= pick_id_next;
      if (error_insert && error_beat) begin
        for (int i = 1; i < ENTRIES; i++) begin
          error_upper[i] <= AXI_ID_W'(i) > error_pick_id;
        end
      end
    end
  end

  assign error_handle = entry_handle[error_pick_id];
  assign error_line   = entry_line[error_pick_id];
  assign error_beat   = entry_first_inserted[error_pick_id];

  // ---------------------------------------------------------------------------
  // Entries of the retiring handle
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      retire_match[i] = entry_valid[i] && entry_handle[i] == retire_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_entry_pending <= 1'b0;
      entry_retiring       <= '0;
    end else begin
      retire_entry_pending <= |retire_match;
      entry_retiring       <= retire_running ? retire_match : '0;
    end
  end

endmodule
