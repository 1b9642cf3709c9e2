// ============================================================================
// fs_response.sv : F3 steering and F4 response registers
// ============================================================================

module fs_response
  import wb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // F3 input per bank
  input  logic [1:0]                       respond,
  input  logic [1:0]                       respond_error,
  input  logic [1:0][1:0]                  respond_port,
  input  logic [1:0][WARP_W-1:0]           respond_warp,
  input  logic [1:0][CHUNK_W-1:0]          respond_data,

  // F4 response per port
  output logic [PORTS-1:0]                 rsp_valid,
  output logic [PORTS-1:0]                 rsp_error,
  output logic [PORTS-1:0][WARP_W-1:0]     rsp_warp,
  output logic [PORTS-1:0][CHUNK_W-1:0]    rsp_data
);

  logic [PORTS-1:0]              steer_valid;
  logic [PORTS-1:0]              steer_bank;
  logic [PORTS-1:0]              steer_error;
  logic [PORTS-1:0][WARP_W-1:0]  steer_warp;

  logic [PORTS-1:0]              f3_valid;
  logic [PORTS-1:0]              f3_bank;
  logic [PORTS-1:0]              f3_error;
  logic [PORTS-1:0][WARP_W-1:0]  f3_warp;
  logic [1:0][CHUNK_W-1:0]       f3_data;

  // --------------------------------------------------------------------------
  // F3 steering
  // --------------------------------------------------------------------------
  // At most one bank steers to a port, because F1 grants each port one fetch
  // a cycle at most.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic from_bank0;
      logic from_bank1;
      from_bank0     = respond[0] & (respond_port[0] == 2'(p));
      from_bank1     = respond[1] & (respond_port[1] == 2'(p));
      steer_valid[p] = from_bank0 | from_bank1;
      steer_bank[p]  = from_bank1;
      steer_error[p] = from_bank1 ? respond_error[1] : respond_error[0];
      steer_warp[p]  = from_bank1 ? respond_warp[1] : respond_warp[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid <= '0;
      f3_bank  <= '0;
      f3_error <= '0;
    end else begin
      f3_valid <= steer_valid;
      f3_bank  <= steer_bank;
      f3_error <= steer_error & steer_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_warp <= steer_warp;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_data
    logic               clk_data;
    logic [CHUNK_W-1:0] data;

    wb_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (respond[b]),
      .scan_en   (scan_en),
      .clk_gated (clk_data)
    );

    always_ff @(posedge clk_data) begin
      data <= respond_data[b];
    end

    assign f3_data[b] = data;
  end

  // --------------------------------------------------------------------------
  // F4 response registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_error <= '0;
      rsp_warp  <= '0;
    end else begin
      rsp_valid <= f3_valid;
      rsp_error <= f3_error;
      for (int p = 0; p < PORTS; p++) begin
        if (f3_valid[p]) begin
          rsp_warp[p] <= f3_warp[p];
        end
      end
    end
  end

  // An error response carries zero data
  for (genvar p = 0; p < PORTS; p++) begin : g_port_data
    logic               clk_data;
    logic [CHUNK_W-1:0] data;

    wb_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (f3_valid[p]),
      .scan_en   (scan_en),
      .clk_gated (clk_data)
    );

    always_ff @(posedge clk_data) begin
      data <= f3_error[p] ? '0 : (f3_bank[p] ? f3_data[1] : f3_data[0]);
    end

    assign rsp_data[p] = data;
  end

endmodule
