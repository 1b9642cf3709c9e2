// ============================================================================
// fs_skid_buffer.sv : two-entry request buffer of one fetch port
// ============================================================================

module fs_skid_buffer
  import wb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                open,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [HANDLE_W-1:0] req_handle,
  input  logic [OFFSET_W-1:0] req_offset,
  input  logic [WARP_W-1:0]   req_warp,

  output logic                head_valid,
  output logic [HANDLE_W-1:0] head_handle,
  output logic [OFFSET_W-1:0] head_offset,
  output logic [WARP_W-1:0]   head_warp,
  input  logic                pop,

  input  logic [HANDLE_W-1:0] retiring_handle,
  output logic                holds_handle
);

  logic [1:0] entry_valid;
  logic [1:0] entry_valid_next;
  logic [1:0] entry_load;
  logic       read_pointer;
  logic       write_pointer;
  logic       push;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  assign push = req_valid & req_ready;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_load[e]       = push & (write_pointer == 1'(e));
      entry_valid_next[e] = (entry_valid[e] & ~(pop & (read_pointer == 1'(e)))) | entry_load[e];
    end
  end

  // Ready is registered and tells whether an entry is free in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      req_ready     <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      req_ready <= open & ~(&entry_valid_next);
    end
  end

  // --------------------------------------------------------------------------
  // Entry data
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                clk_entry;
    logic [HANDLE_W-1:0] handle;
    logic [OFFSET_W-1:0] offset;
    logic [WARP_W-1:0]   warp;

    wb_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .clk_gated (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      handle <= req_handle;
      offset <= req_offset;
      warp   <= req_warp;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head_valid  = entry_valid[read_pointer];
  assign head_handle = read_pointer ? g_entry[1].handle : g_entry[0].handle;
  assign head_offset = read_pointer ? g_entry[1].offset : g_entry[0].offset;
  assign head_warp   = read_pointer ? g_entry[1].warp   : g_entry[0].warp;

  // --------------------------------------------------------------------------
  // Retiring handle
  // --------------------------------------------------------------------------
  assign holds_handle = (entry_valid[0] & (g_entry[0].handle == retiring_handle))
                      | (entry_valid[1] & (g_entry[1].handle == retiring_handle));

endmodule
