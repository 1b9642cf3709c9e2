// ============================================================================
// wb_l15_install_table.sv : L1.5 installs between their two beats
// ============================================================================

module wb_l15_install_table
  import wb_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Lookup query
  input  logic [HANDLE_W-1:0]    lookup_handle,
  input  logic [LINE_W-1:0]      lookup_line,
  output logic [ENTRIES-1:0]     lookup_match,

  // Fill query
  input  logic [HANDLE_W-1:0]    fill_handle,
  input  logic [LINE_W-1:0]      fill_line,
  input  logic [7:0]             fill_set,
  output logic                   fill_found,
  output logic [INDEX_W-1:0]     fill_index,
  output logic [1:0]             fill_way,
  output logic [3:0]             reserved,
  output logic                   free_valid,
  output logic [INDEX_W-1:0]     free_index,

  // Updates from the tag stage
  input  logic                   allocate,
  input  logic [INDEX_W-1:0]     allocate_index,
  input  logic [HANDLE_W-1:0]    allocate_handle,
  input  logic [LINE_W-1:0]      allocate_line,
  input  logic [7:0]             allocate_set,
  input  logic [1:0]             allocate_way,
  input  logic                   release_entry,
  input  logic [INDEX_W-1:0]     release_index,

  output logic [ENTRIES-1:0]     pending
);

  logic [ENTRIES-1:0]  valid;
  logic [HANDLE_W-1:0] handle [ENTRIES];
  logic [LINE_W-1:0]   line   [ENTRIES];
  logic [7:0]          set    [ENTRIES];
  logic [1:0]          way    [ENTRIES];
  logic [ENTRIES-1:0]  fill_match;

  // ---------------------------------------------------------------------------
  // Queries
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] = valid[e] && handle[e] == lookup_handle && line[e] == lookup_line;
      fill_match[e]   = valid[e] && handle[e] == fill_handle && line[e] == fill_line;
    end
  end

  // At most one entry holds a line, so the matches are ORed together.
  always_comb begin
    fill_found = |fill_match;
    fill_index = '0;
    fill_way   = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_match[e]) begin
        fill_index = fill_index | INDEX_W'(e);
        fill_way   = fill_way | way[e];
      end
    end
  end

  always_comb begin
    reserved = 4'b0000;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && set[e] == fill_set) begin
        reserved[way[e]] = 1'b1;
      end
    end
  end

  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_valid = 1'b1;
        free_index = INDEX_W'(e);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_entry && release_index == INDEX_W'(e)) begin
          valid[e] <= 1'b0;
        end
        if (allocate && allocate_index == INDEX_W'(e)) begin
          valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && allocate_index == INDEX_W'(e)) begin
        handle[e] <= allocate_handle;
        line[e]   <= allocate_line;
        set[e]    <= allocate_set;
        way[e]    <= allocate_way;
      end
    end
  end

  assign pending = valid;

endmodule
