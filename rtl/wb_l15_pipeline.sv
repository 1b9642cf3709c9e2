// ============================================================================
// wb_l15_pipeline.sv : L1.5 lookup, install and walk pipeline
// ============================================================================

module wb_l15_pipeline
  import wb_pkg::*;
#(
  parameter int INSTALLS  = 16,
  parameter int INSTALL_W = $clog2(INSTALLS),
  parameter int WAIT_W    = INSTALLS + 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_done,

  // Lookup from the miss arbiter
  input  logic                   lookup_valid,
  output logic                   lookup_issue,
  input  logic [1:0]             lookup_slice,
  input  logic [HANDLE_W-1:0]    lookup_handle,
  input  logic [LINE_W-1:0]      lookup_line,
  input  logic [7:0]             lookup_set,

  // Lookup outcome
  output logic                   outcome_valid,
  output logic [1:0]             outcome_slice,
  output logic                   outcome_done,
  output logic                   outcome_park,
  output logic                   outcome_retry,
  output logic [WAIT_W-1:0]      outcome_wait,
  output logic [WAIT_W-1:0]      wait_pending,
  output logic                   request_free,

  // Miss toward the program table
  output logic                   pt_req_valid,
  input  logic                   pt_req_ready,
  output logic [HANDLE_W-1:0]    pt_req_handle,
  output logic [LINE_W-1:0]      pt_req_line,

  // Fill queue
  input  logic                   queue_head_valid,
  input  logic                   queue_head_index,
  input  logic [HANDLE_W-1:0]    queue_head_handle,
  input  logic [LINE_W-1:0]      queue_head_line,
  input  logic                   queue_head_beat,
  input  logic                   queue_head_error,
  input  logic                   queue_head_install,
  output logic                   queue_issue,
  input  logic [1:0]             queue_pending,
  input  logic [2*HANDLE_W-1:0]  queue_handle,
  input  logic [2*LINE_W-1:0]    queue_line,
  input  logic [1:0]             queue_install,
  output logic                   queue_release,
  output logic                   queue_release_index,
  output logic                   queue_macro_index,

  // Tag macro
  output logic                   tag_ce,
  output logic                   tag_we,
  output logic [7:0]             tag_addr,
  output logic [63:0]            tag_wdata,
  input  logic [63:0]            tag_rdata,

  // Data macros, index = 2 x way + beat
  output logic [7:0]             data_ce,
  output logic [7:0]             data_we,
  output logic [7:0]             data_addr,

  // Beat toward the broadcast, read_select index = 2 x beat + group
  output logic                   beat_valid,
  output logic                   beat_from_queue,
  output logic [3:0]             read_select,
  output logic [HANDLE_W-1:0]    beat_handle,
  output logic [LINE_W-1:0]      beat_line,
  output logic                   beat_index,
  output logic                   beat_error,

  // Retirement
  input  logic [HANDLE_W-1:0]    retire_handle,
  input  logic                   l15_walk_valid,
  output logic                   l15_walk_done,
  output logic                   holds_retire_handle,

  // Events for the status registers
  output logic                   count_lookup,
  output logic                   count_hit,
  output logic                   count_miss,
  output logic                   count_install
);

  // ---------------------------------------------------------------------------
  // Operation codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_LOOKUP  = 2'd0;
  localparam logic [1:0] KIND_FILL    = 2'd1;
  localparam logic [1:0] KIND_WALK    = 2'd2;

  localparam logic [1:0] CLASS_NONE   = 2'd0;
  localparam logic [1:0] CLASS_FIRST  = 2'd1;
  localparam logic [1:0] CLASS_SECOND = 2'd2;
  localparam logic [1:0] CLASS_ABORT  = 2'd3;

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------
  logic       init_busy;
  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_set  <= 8'd0;
    end else if (init_busy) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hFF) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign init_done = ~init_busy;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  // P0 reads the tag row, P1 compares it and writes it back, and P2 and P3
  // use the data macros. Read data waits a cycle in the pairs' read
  // registers and fill data in the fill queue's broadcast register, so P4
  // and P5 feed the broadcast.
  logic                  p1_valid;
  logic [1:0]            p1_kind;
  logic [1:0]            p1_slice;
  logic [HANDLE_W-1:0]   p1_handle;
  logic [LINE_W-1:0]     p1_line;
  logic [7:0]            p1_set;
  logic                  p1_queue_index;
  logic                  p1_beat;
  logic                  p1_error;
  logic [INSTALL_W-1:0]  p1_entry;
  logic [1:0]            p1_way;
  logic [3:0]            p1_reserved;
  logic                  p1_full;
  logic [WAIT_W-1:0]     p1_wait;
  logic                  p1_walk;
  logic                  p1_first;
  logic                  p1_second;
  logic                  p1_abort;

  logic                  p2_valid;
  logic [1:0]            p2_kind;
  logic [1:0]            p2_slice;
  logic [HANDLE_W-1:0]   p2_handle;
  logic [LINE_W-1:0]     p2_line;
  logic [7:0]            p2_set;
  logic                  p2_queue_index;
  logic                  p2_beat;
  logic                  p2_error;
  logic                  p2_hit;
  logic                  p2_write;
  logic [1:0]            p2_way;
  logic [WAIT_W-1:0]     p2_wait;

  logic                  p3_valid;
  logic                  p3_fill;
  logic [HANDLE_W-1:0]   p3_handle;
  logic [LINE_W-1:0]     p3_line;
  logic [7:0]            p3_set;
  logic                  p3_queue_index;
  logic                  p3_beat;
  logic                  p3_error;
  logic [1:0]            p3_way;

  logic                  p4_valid;
  logic [HANDLE_W-1:0]   p4_handle;
  logic [LINE_W-1:0]     p4_line;
  logic                  p4_beat;
  logic                  p4_error;

  logic                  p5_valid;
  logic [HANDLE_W-1:0]   p5_handle;
  logic [LINE_W-1:0]     p5_line;

  // ---------------------------------------------------------------------------
  // Walk sequencer
  // ---------------------------------------------------------------------------
  logic       walk_active;
  logic       walk_issued_all;
  logic       walk_done;
  logic [7:0] walk_set;
  logic       walk_request;
  logic       issue_walk;
  logic       walk_last_write;

  assign walk_request    = walk_active & ~walk_issued_all;
  assign walk_last_write = p1_walk & (p1_set == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active     <= 1'b0;
      walk_issued_all <= 1'b0;
      walk_done       <= 1'b0;
      walk_set        <= 8'd0;
    end else if (!l15_walk_valid) begin
      walk_active     <= 1'b0;
      walk_issued_all <= 1'b0;
      walk_done       <= 1'b0;
      walk_set        <= 8'd0;
    end else begin
      if (!walk_active && !walk_done) begin
        walk_active <= 1'b1;
      end
      if (issue_walk) begin
        walk_set <= walk_set + 8'd1;
        if (walk_set == 8'hFF) begin
          walk_issued_all <= 1'b1;
        end
      end
      if (walk_last_write) begin
        walk_active <= 1'b0;
        walk_done   <= 1'b1;
      end
    end
  end

  assign l15_walk_done = walk_done;

  // ---------------------------------------------------------------------------
  // Install table
  // ---------------------------------------------------------------------------
  logic [INSTALLS-1:0]   lookup_match;
  logic [7:0]            queue_head_set;
  logic                  fill_found;
  logic [INSTALL_W-1:0]  fill_index;
  logic [1:0]            fill_way;
  logic [3:0]            reserved;
  logic                  free_valid;
  logic [INSTALL_W-1:0]  free_index;
  logic                  table_allocate;
  logic                  table_release;
  logic [INSTALLS-1:0]   table_pending;
  logic                  update_hit;
  logic [1:0]            update_hit_way;
  logic                  update_allocate;
  logic [1:0]            update_victim;
  logic                  update_write;
  logic [63:0]           update_row;

  assign queue_head_set = queue_head_line[7:0] ^ queue_head_handle[7:0];

  wb_l15_install_table #(
    .ENTRIES (INSTALLS),
    .INDEX_W (INSTALL_W)
  ) u_install_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_handle   (lookup_handle),
    .lookup_line     (lookup_line),
    .lookup_match    (lookup_match),
    .fill_handle     (queue_head_handle),
    .fill_line       (queue_head_line),
    .fill_set        (queue_head_set),
    .fill_found      (fill_found),
    .fill_index      (fill_index),
    .fill_way        (fill_way),
    .reserved        (reserved),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .allocate        (table_allocate),
    .allocate_index  (p1_entry),
    .allocate_handle (p1_handle),
    .allocate_line   (p1_line),
    .allocate_set    (p1_set),
    .allocate_way    (update_victim),
    .release_entry   (table_release),
    .release_index   (p1_entry),
    .pending         (table_pending)
  );

  assign wait_pending = {queue_pending, table_pending};

  // ---------------------------------------------------------------------------
  // P0: issue
  // ---------------------------------------------------------------------------
  // Every operation holds the issue slot for two cycles. The tag macro takes
  // the write-back of a read-modify-write in the second cycle, so a later
  // read of the row always sees it, and a hit's two beats fill two
  // consecutive broadcast cycles.
  logic                  issue_open;
  logic                  issue_lookup;
  logic                  issue_fill;
  logic                  issue;
  logic [1:0]            turn;
  logic [HANDLE_W-1:0]   issue_handle;
  logic [LINE_W-1:0]     issue_line;
  logic [7:0]            issue_set;
  logic                  install_effective;
  logic [1:0]            fill_class;
  logic [1:0]            queue_match;

  assign issue_open = ~init_busy & ~p1_valid;

  // Lookups, fills and the walk take turns, so none of them is starved.
  always_comb begin
    issue_lookup = 1'b0;
    issue_fill   = 1'b0;
    issue_walk   = 1'b0;
    if (issue_open) begin
      case (turn)
        2'd1: begin
          if (queue_head_valid) begin
            issue_fill = 1'b1;
          end else if (walk_request) begin
            issue_walk = 1'b1;
          end else if (lookup_valid) begin
            issue_lookup = 1'b1;
          end
        end
        2'd2: begin
          if (walk_request) begin
            issue_walk = 1'b1;
          end else if (lookup_valid) begin
            issue_lookup = 1'b1;
          end else if (queue_head_valid) begin
            issue_fill = 1'b1;
          end
        end
        default: begin
          if (lookup_valid) begin
            issue_lookup = 1'b1;
          end else if (queue_head_valid) begin
            issue_fill = 1'b1;
          end else if (walk_request) begin
            issue_walk = 1'b1;
          end
        end
      endcase
    end
  end

  assign issue        = issue_lookup | issue_fill | issue_walk;
  assign lookup_issue = issue_lookup;
  assign queue_issue  = issue_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (issue_lookup) begin
      turn <= 2'd1;
    end else if (issue_fill) begin
      turn <= 2'd2;
    end else if (issue_walk) begin
      turn <= 2'd0;
    end
  end

  always_comb begin
    if (issue_fill) begin
      issue_handle = queue_head_handle;
      issue_line   = queue_head_line;
      issue_set    = queue_head_set;
    end else if (issue_walk) begin
      issue_handle = retire_handle;
      issue_line   = lookup_line;
      issue_set    = walk_set;
    end else begin
      issue_handle = lookup_handle;
      issue_line   = lookup_line;
      issue_set    = lookup_set;
    end
  end

  // Fill class. The program table sends beat 0 of a line before beat 1, so
  // beat 0 picks a victim and beat 1 installs the line. A beat without
  // install cancels an install in flight, and fills of the handle being
  // walked are never installed.
  assign install_effective = queue_head_install
                           & ~queue_head_error
                           & ~(l15_walk_valid & (queue_head_handle == retire_handle));

  always_comb begin
    if (install_effective) begin
      if (!fill_found && !queue_head_beat) begin
        fill_class = CLASS_FIRST;
      end else if (fill_found && queue_head_beat) begin
        fill_class = CLASS_SECOND;
      end else begin
        fill_class = CLASS_NONE;
      end
    end else if (fill_found) begin
      fill_class = CLASS_ABORT;
    end else begin
      fill_class = CLASS_NONE;
    end
  end

  // A lookup also waits for an install of its line that still sits in the
  // fill queue.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      queue_match[e] = queue_pending[e]
                     && queue_install[e]
                     && queue_handle[e*HANDLE_W +: HANDLE_W] == lookup_handle
                     && queue_line[e*LINE_W +: LINE_W] == lookup_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid  <= 1'b0;
      p1_walk   <= 1'b0;
      p1_first  <= 1'b0;
      p1_second <= 1'b0;
      p1_abort  <= 1'b0;
    end else begin
      p1_valid  <= issue;
      p1_walk   <= issue_walk;
      p1_first  <= issue_fill & (fill_class == CLASS_FIRST);
      p1_second <= issue_fill & (fill_class == CLASS_SECOND);
      p1_abort  <= issue_fill & (fill_class == CLASS_ABORT);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      p1_kind        <= issue_fill ? KIND_FILL : (issue_walk ? KIND_WALK : KIND_LOOKUP);
      p1_slice       <= lookup_slice;
      p1_handle      <= issue_handle;
      p1_line        <= issue_line;
      p1_set         <= issue_set;
      p1_queue_index <= queue_head_index;
      p1_beat        <= queue_head_beat;
      p1_error       <= queue_head_error;
      p1_entry       <= fill_found ? fill_index : free_index;
      p1_way         <= fill_way;
      p1_reserved    <= reserved;
      p1_full        <= ~free_valid;
      p1_wait        <= {queue_match, lookup_match};
    end
  end

  // ---------------------------------------------------------------------------
  // Tag macro
  // ---------------------------------------------------------------------------
  logic p1_rmw;

  assign p1_rmw = p1_walk | p1_first | p1_second;

  assign tag_ce    = init_busy | issue | p1_rmw;
  assign tag_we    = init_busy | (p1_rmw & update_write);
  assign tag_addr  = init_busy ? init_set : (p1_rmw ? p1_set : issue_set);
  assign tag_wdata = init_busy ? 64'd0 : update_row;

  // ---------------------------------------------------------------------------
  // P1: compare and write back
  // ---------------------------------------------------------------------------
  wb_l15_tag_update u_tag_update (
    .row        (tag_rdata),
    .handle     (p1_handle),
    .line_high  (p1_line[11:8]),
    .walk       (p1_walk),
    .first      (p1_first),
    .second     (p1_second),
    .second_way (p1_way),
    .reserved   (p1_reserved),
    .table_full (p1_full),
    .hit        (update_hit),
    .hit_way    (update_hit_way),
    .allocate   (update_allocate),
    .victim     (update_victim),
    .write      (update_write),
    .write_row  (update_row)
  );

  assign table_allocate = update_allocate;
  assign table_release  = p1_second | p1_abort;
  assign count_install  = p1_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid & ~p1_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_kind        <= p1_kind;
      p2_slice       <= p1_slice;
      p2_handle      <= p1_handle;
      p2_line        <= p1_line;
      p2_set         <= p1_set;
      p2_queue_index <= p1_queue_index;
      p2_beat        <= p1_beat;
      p2_error       <= p1_error;
      p2_hit         <= (p1_kind == KIND_LOOKUP) & update_hit;
      p2_write       <= update_allocate | p1_second;
      p2_wait        <= p1_wait;
      if (p1_kind == KIND_LOOKUP) begin
        p2_way <= update_hit_way;
      end else if (p1_first) begin
        p2_way <= update_victim;
      end else begin
        p2_way <= p1_way;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // P2: lookup outcome and program table request
  // ---------------------------------------------------------------------------
  // A miss that meets an install of its line in flight is parked until that
  // install ends, and then looks up again.
  logic              p2_lookup;
  logic [WAIT_W-1:0] p2_waiting;
  logic              send_request;
  logic              may_request;

  assign p2_lookup  = p2_valid & (p2_kind == KIND_LOOKUP);
  assign p2_waiting = p2_wait & wait_pending;

  assign outcome_valid = p2_lookup;
  assign outcome_slice = p2_slice;
  assign outcome_done  = p2_hit | ((p2_waiting == '0) & ~pt_req_valid & may_request);
  assign outcome_park  = ~p2_hit & (p2_waiting != '0);
  assign outcome_retry = ~p2_hit & (p2_waiting == '0) & (pt_req_valid | ~may_request);
  assign outcome_wait  = p2_waiting;
  assign request_free  = ~pt_req_valid;

  assign send_request = p2_lookup & outcome_done & ~p2_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_req_valid <= 1'b0;
    end else if (send_request) begin
      pt_req_valid <= 1'b1;
    end else if (pt_req_ready) begin
      pt_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_request) begin
      pt_req_handle <= p2_handle;
      pt_req_line   <= p2_line;
    end
  end

  // Request register precedence. A slice whose miss was sent back to retry
  // is owed the register, and while any slice is owed only one of them, the
  // holder, may take it. The holder passes on in turn once its lookup ends
  // in anything but a retry.
  logic [SLICES-1:0] retry_owed;
  logic [1:0]        retry_next;
  logic [1:0]        holder_pick;
  logic              holder_valid;
  logic [1:0]        holder_slice;

  always_comb begin
    holder_pick = retry_next;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (retry_owed[retry_next + 2'(k)]) begin
        holder_pick = retry_next + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_owed   <= '0;
      retry_next   <= 2'd0;
      holder_valid <= 1'b0;
      holder_slice <= 2'd0;
    end else begin
      if (outcome_valid) begin
        retry_owed[p2_slice] <= outcome_retry;
        if (holder_valid && holder_slice == p2_slice && !outcome_retry) begin
          retry_next <= p2_slice + 2'd1;
        end
      end
      holder_valid <= |retry_owed;
      holder_slice <= holder_pick;
    end
  end

  // The holder register follows the owed slices a cycle late. In that cycle
  // nobody, or the holder just served, may take the register, which only
  // delays a request.
  assign may_request = holder_valid ? (holder_slice == p2_slice) : (retry_owed == '0);

  assign count_lookup = p2_lookup;
  assign count_hit    = p2_lookup & p2_hit;
  assign count_miss   = send_request;

  // ---------------------------------------------------------------------------
  // Data macros
  // ---------------------------------------------------------------------------
  // Operations issue at least two cycles apart, so P2 and P3 never hold one
  // at the same time and the macros share one address.
  logic [3:0] read_first;
  logic [3:0] read_second;
  logic [7:0] fill_write;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_first[w]       = p2_valid && p2_hit && p2_way == 2'(w);
      read_second[w]      = p3_valid && !p3_fill && p3_way == 2'(w);
      fill_write[2*w]     = p2_valid && p2_write && p2_way == 2'(w) && !p2_beat;
      fill_write[2*w + 1] = p2_valid && p2_write && p2_way == 2'(w) && p2_beat;
      data_ce[2*w]        = read_first[w] | fill_write[2*w];
      data_ce[2*w + 1]    = read_second[w] | fill_write[2*w + 1];
    end
  end

  assign data_we = fill_write;

  assign data_addr         = p2_valid ? p2_set : p3_set;
  assign queue_macro_index = p2_queue_index;

  // ---------------------------------------------------------------------------
  // P3 to P5: broadcast
  // ---------------------------------------------------------------------------
  // The data selects are registered one-hot, so that the 256-bit select in
  // front of the broadcast register starts from flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid        <= 1'b0;
      beat_from_queue <= 1'b0;
      read_select     <= 4'b0000;
    end else begin
      p3_valid         <= p2_valid & ((p2_kind == KIND_FILL) | p2_hit);
      beat_from_queue  <= p3_valid & p3_fill;
      read_select[0]   <= p3_valid & ~p3_fill & ~p3_way[1];
      read_select[1]   <= p3_valid & ~p3_fill & p3_way[1];
      read_select[3:2] <= read_select[1:0];
    end
  end

  assign p4_valid = beat_from_queue | read_select[0] | read_select[1];
  assign p5_valid = read_select[2] | read_select[3];

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_fill        <= (p2_kind == KIND_FILL);
      p3_handle      <= p2_handle;
      p3_line        <= p2_line;
      p3_set         <= p2_set;
      p3_queue_index <= p2_queue_index;
      p3_beat        <= p2_beat;
      p3_error       <= p2_error;
      p3_way         <= p2_way;
    end
    if (p3_valid) begin
      p4_handle <= p3_handle;
      p4_line   <= p3_line;
      p4_beat   <= p3_fill & p3_beat;
      p4_error  <= p3_fill & p3_error;
    end
    if (p4_valid) begin
      p5_handle <= p4_handle;
      p5_line   <= p4_line;
    end
  end

  // Operations issue at least two cycles apart, so P4 and P5 never hold a
  // beat at the same time.
  assign beat_valid  = p4_valid | p5_valid;
  assign beat_handle = p4_valid ? p4_handle : p5_handle;
  assign beat_line   = p4_valid ? p4_line : p5_line;
  assign beat_index  = p4_valid ? p4_beat : 1'b1;
  assign beat_error  = p4_valid & p4_error;

  assign queue_release       = p3_valid & p3_fill;
  assign queue_release_index = p3_queue_index;

  // ---------------------------------------------------------------------------
  // Retiring handle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds_retire_handle <= 1'b0;
    end else begin
      holds_retire_handle <= (p1_valid & ~p1_walk & (p1_handle == retire_handle))
                           | (p2_valid & (p2_handle == retire_handle))
                           | (p3_valid & (p3_handle == retire_handle))
                           | (p4_valid & (p4_handle == retire_handle))
                           | (p5_valid & (p5_handle == retire_handle))
                           | (pt_req_valid & (pt_req_handle == retire_handle));
    end
  end

endmodule
