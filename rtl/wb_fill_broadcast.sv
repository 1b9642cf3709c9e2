// ============================================================================
// wb_fill_broadcast.sv : fill beat register at the die center
// ============================================================================

module wb_fill_broadcast
  import wb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Beat from the L1.5
  input  logic                   beat_valid,
  input  logic                   beat_from_queue,
  input  logic [HANDLE_W-1:0]    beat_handle,
  input  logic [LINE_W-1:0]      beat_line,
  input  logic                   beat_index,
  input  logic                   beat_error,
  input  logic [BEAT_W-1:0]      read_data,
  input  logic [BEAT_W-1:0]      queue_data,

  // Toward the four slices
  output logic                   fill_valid,
  output logic [HANDLE_W-1:0]    fill_handle,
  output logic [LINE_W-1:0]      fill_line,
  output logic                   fill_beat,
  output logic                   fill_error,
  output logic [BEAT_W-1:0]      fill_data,

  // Retirement
  input  logic [HANDLE_W-1:0]    retire_handle,
  output logic                   holds_retire_handle
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fill_handle <= beat_handle;
      fill_line   <= beat_line;
      fill_beat   <= beat_index;
      fill_error  <= beat_error;
      fill_data   <= beat_from_queue ? queue_data : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds_retire_handle <= 1'b0;
    end else begin
      holds_retire_handle <= fill_valid & (fill_handle == retire_handle);
    end
  end

endmodule
