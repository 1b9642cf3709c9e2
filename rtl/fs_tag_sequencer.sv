// ============================================================================
// fs_tag_sequencer.sv : tag initialization, line installs and tag walk
// ============================================================================

module fs_tag_sequencer
  import wb_pkg::*;
#(
  parameter int FILL_LINES   = 2,
  parameter int LINE_INDEX_W = 1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Fill-buffer lines
  input  logic [FILL_LINES-1:0]                 line_installable,
  input  logic [FILL_LINES-1:0][HANDLE_W-1:0]   line_handle,
  input  logic [FILL_LINES-1:0][LINE_W-1:0]     line_line,
  output logic                                  install_start,
  output logic [LINE_INDEX_W-1:0]               install_start_index,
  output logic                                  install_end,
  output logic [LINE_INDEX_W-1:0]               install_index,
  input  logic [BEAT_W-1:0]                     install_beat0,
  input  logic [BEAT_W-1:0]                     install_beat1,

  // Replacement
  output logic [6:0]                            victim_set,
  input  logic [1:0]                            victim_way,
  output logic                                  install_touch,
  output logic [6:0]                            install_set,
  output logic [1:0]                            install_way,

  // Retirement
  input  logic                                  retire_start,
  input  logic [HANDLE_W-1:0]                   retire_handle,
  input  logic                                  retire_free,
  input  logic                                  walk_request,
  output logic                                  walk_complete,
  output logic [HANDLE_W-1:0]                   retiring_handle,

  // Bank access
  output logic                                  maintenance_active,
  output logic [1:0]                            tag_ce,
  output logic                                  tag_we,
  output logic [6:0]                            tag_address,
  output logic [63:0]                           tag_wdata,
  input  logic [63:0]                           tag_rdata,
  output logic [1:0][3:0]                       data_ce,
  output logic                                  data_we,
  output logic [7:0]                            data_address,
  output logic [1:0][CHUNK_W-1:0]               data_wdata,

  output logic                                  init_done
);

  localparam logic [2:0] SEQ_INIT          = 3'd0;
  localparam logic [2:0] SEQ_IDLE          = 3'd1;
  localparam logic [2:0] SEQ_INSTALL_READ  = 3'd2;
  localparam logic [2:0] SEQ_INSTALL_WRITE = 3'd3;
  localparam logic [2:0] SEQ_WALK_READ     = 3'd4;
  localparam logic [2:0] SEQ_WALK_WRITE    = 3'd5;

  logic [2:0]              state;
  logic [6:0]              init_row;
  logic [6:0]              walk_set;

  logic [FILL_LINES-1:0]   pick;
  logic [LINE_INDEX_W-1:0] pick_index;
  logic [6:0]              pick_set;
  logic                    start_install;
  logic                    start_walk;
  logic                    walk_pending;
  logic                    walk_turn;
  logic                    installing;
  logic                    tag_write;
  logic                    install_armed;
  logic                    install_blocked;
  logic [15:0]             install_tag;
  logic [63:0]             install_row;
  logic [63:0]             walk_row;

  // --------------------------------------------------------------------------
  // Next operation
  // --------------------------------------------------------------------------
  // Every operation returns to idle before the next one. A read-modify-write
  // of a tag row therefore ends before any other row is read, and fetches
  // get every third cycle during a walk. Installs go first, but a walk step
  // that waits takes the turn after each install, because a steady stream
  // of fills could otherwise hold the walk and the retirement.
  always_comb begin
    pick       = line_installable & (~line_installable + FILL_LINES'(1));
    pick_index = '0;
    pick_set   = '0;
    for (int f = 0; f < FILL_LINES; f++) begin
      pick_index = pick_index | ({LINE_INDEX_W{pick[f]}} & LINE_INDEX_W'(f));
      pick_set   = pick_set | ({7{pick[f]}} & (line_line[f][6:0] ^ line_handle[f][6:0]));
    end
  end

  assign victim_set          = pick_set;
  assign walk_pending        = walk_request & ~walk_complete;
  assign start_install       = (state == SEQ_IDLE) & (|line_installable) & ~(walk_turn & walk_pending);
  assign start_walk          = (state == SEQ_IDLE) & walk_pending & (~(|line_installable) | walk_turn);
  assign install_start       = start_install;
  assign install_start_index = pick_index;
  assign install_end         = state == SEQ_INSTALL_WRITE;
  assign install_touch       = state == SEQ_INSTALL_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= SEQ_INIT;
      init_row  <= '0;
      init_done <= 1'b0;
    end else begin
      case (state)
        SEQ_INIT: begin
          init_row <= init_row + 7'd1;
          if (init_row == 7'd127) begin
            state     <= SEQ_IDLE;
            init_done <= 1'b1;
          end
        end
        SEQ_IDLE: begin
          if (start_install) begin
            state <= SEQ_INSTALL_READ;
          end else if (start_walk) begin
            state <= SEQ_WALK_READ;
          end
        end
        SEQ_INSTALL_READ: begin
          state <= SEQ_INSTALL_WRITE;
        end
        SEQ_WALK_READ: begin
          state <= SEQ_WALK_WRITE;
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_turn <= 1'b0;
    end else if (start_walk) begin
      walk_turn <= 1'b0;
    end else if (start_install && walk_pending) begin
      walk_turn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_index <= '0;
      install_set   <= '0;
      install_way   <= '0;
    end else if (start_install) begin
      install_index <= pick_index;
      install_set   <= pick_set;
      install_way   <= victim_way;
    end
  end

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retiring_handle <= '0;
    end else if (retire_start) begin
      retiring_handle <= retire_handle;
    end
  end

  // Stale-fill block, from the first walk read to retire_free. It is not
  // armed at retire_valid, because a running warp of the handle still needs
  // its fills before its core acknowledges the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_armed <= 1'b0;
    end else if (retire_free) begin
      install_armed <= 1'b0;
    end else if (start_walk) begin
      install_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_set      <= '0;
      walk_complete <= 1'b0;
    end else if (!walk_request) begin
      walk_set      <= '0;
      walk_complete <= 1'b0;
    end else if (state == SEQ_WALK_WRITE) begin
      walk_set <= walk_set + 7'd1;
      if (walk_set == 7'd127) begin
        walk_complete <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag rows
  // --------------------------------------------------------------------------
  // The two copies are always written together, and the row is read from
  // the bank 0 copy alone.
  // A blocked install writes its victim way invalid rather than holding the
  // write enable, because the way's data rows are already overwritten. Its
  // waiting fetches are still released and replay.
  assign install_blocked = install_armed & (line_handle[install_index] == retiring_handle);
  assign install_tag     = {~install_blocked, line_handle[install_index], line_line[install_index][11:7]};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      install_row[16*w +: 16] = (install_way == 2'(w)) ? install_tag : tag_rdata[16*w +: 16];
      walk_row[16*w +: 16]    = (tag_rdata[16*w+15] && tag_rdata[16*w+5 +: HANDLE_W] == retiring_handle)
                              ? 16'd0
                              : tag_rdata[16*w +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Macro controls
  // --------------------------------------------------------------------------
  assign installing = (state == SEQ_INSTALL_READ) | (state == SEQ_INSTALL_WRITE);
  assign tag_write  = (state == SEQ_INIT) | (state == SEQ_INSTALL_WRITE) | (state == SEQ_WALK_WRITE);

  assign maintenance_active = state != SEQ_IDLE;
  assign tag_ce[0]          = maintenance_active;
  assign tag_ce[1]          = tag_write;
  assign tag_we             = tag_write;

  always_comb begin
    case (state)
      SEQ_INIT: begin
        tag_address = init_row;
        tag_wdata   = 64'd0;
      end
      SEQ_WALK_READ,
      SEQ_WALK_WRITE: begin
        tag_address = walk_set;
        tag_wdata   = walk_row;
      end
      default: begin
        tag_address = install_set;
        tag_wdata   = install_row;
      end
    endcase
  end

  // Beat 0 holds chunks 0 and 1 (row offset 0), beat 1 chunks 2 and 3
  assign data_we      = installing;
  assign data_address = {install_set, state == SEQ_INSTALL_WRITE};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 4; w++) begin
        data_ce[b][w] = installing & (install_way == 2'(w));
      end
      data_wdata[b] = (state == SEQ_INSTALL_WRITE) ? install_beat1[CHUNK_W*b +: CHUNK_W]
                                                   : install_beat0[CHUNK_W*b +: CHUNK_W];
    end
  end

endmodule
