// ============================================================================
// wb_l15_tag_update.sv : L1.5 tag compare, victim choice and row update
// ============================================================================

module wb_l15_tag_update
  import wb_pkg::*;
(
  input  logic [63:0]          row,
  input  logic [HANDLE_W-1:0]  handle,
  input  logic [3:0]           line_high,

  input  logic                 walk,
  input  logic                 first,
  input  logic                 second,
  input  logic [1:0]           second_way,
  input  logic [3:0]           reserved,
  input  logic                 table_full,

  output logic                 hit,
  output logic [1:0]           hit_way,
  output logic                 allocate,
  output logic [1:0]           victim,
  output logic                 write,
  output logic [63:0]          write_row
);

  // ---------------------------------------------------------------------------
  // Way fields
  // ---------------------------------------------------------------------------
  // Each 16-bit way holds valid (15), handle (14:5) and line[11:8] (4:1).
  // Bit 0 of ways 0 and 1 holds the set's replacement pointer.
  logic [3:0]          valid;
  logic [3:0]          handle_equal;
  logic [3:0]          way_hit;
  logic [3:0]          clear;
  logic [1:0]          pointer;
  logic [3:0]          candidate;
  logic [3:0]          empty;
  logic [1:0]          turn;
  logic                found;
  logic [1:0]          next_pointer;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      valid[w]        = row[16*w + 15];
      handle_equal[w] = (row[16*w + 5 +: HANDLE_W] == handle);
      way_hit[w]      = valid[w] & handle_equal[w] & (row[16*w + 1 +: 4] == line_high);
      clear[w]        = walk & valid[w] & handle_equal[w];
    end
  end

  assign pointer = {row[16], row[0]};

  // ---------------------------------------------------------------------------
  // Hit
  // ---------------------------------------------------------------------------
  assign hit = |way_hit;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Victim
  // ---------------------------------------------------------------------------
  // An empty way that no install holds is taken first. Otherwise the ways
  // are tried in turn from the set's pointer.
  assign candidate = ~reserved;
  assign empty     = candidate & ~valid;

  always_comb begin
    victim = 2'd0;
    found  = 1'b0;
    turn   = pointer;
    if (|empty) begin
      for (int w = 3; w >= 0; w--) begin
        if (empty[w]) begin
          victim = 2'(w);
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        turn = pointer + 2'(k);
        if (!found && candidate[turn]) begin
          victim = turn;
          found  = 1'b1;
        end
      end
    end
  end

  // A line already present is never installed a second time.
  assign allocate = first & ~hit & ~table_full & (|candidate);

  // ---------------------------------------------------------------------------
  // Row written back
  // ---------------------------------------------------------------------------
  assign next_pointer = victim + 2'd1;

  always_comb begin
    write_row = row;
    for (int w = 0; w < 4; w++) begin
      if (clear[w]) begin
        write_row[16*w + 15] = 1'b0;
      end
      if (allocate && victim == 2'(w)) begin
        write_row[16*w + 15] = 1'b0;
      end
      if (second && second_way == 2'(w)) begin
        write_row[16*w + 1 +: 15] = {1'b1, handle, line_high};
      end
    end
    if (allocate) begin
      write_row[0]  = next_pointer[0];
      write_row[16] = next_pointer[1];
    end
  end

  assign write = (|clear) | allocate | second;

endmodule
