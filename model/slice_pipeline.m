-- ============================================================================
-- slice_pipeline.m : fetch slice tag pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and configuration
-- ----------------------------------------------------------------------------

const
  SLOTS               : 3;   -- fetches in flight: two warps on port 0, one on port 1
  WAYS                : 2;
  LINES               : 2;   -- line i belongs to handle i, and both map to the one set
  FILL_LINES          : 2;
  RETIRED             : 0;   -- the handle that the run retires

  -- Late change: a fill of the retiring handle is not installed.
  ERRATUM_FIX         : false;

  -- Rules of the design, all true in it. model-cases sets them false one at
  -- a time.
  ONE_PER_PORT        : true;
  MISS_COMPARE        : true;
  BOTH_BEATS          : true;
  HOLD_RMW            : true;
  ARM_FROM_WALK       : true;
  BLOCK_CLEARS_VICTIM : true;

  -- Core holds drain_ack until every fetch of the handle is answered.
  ACK_AFTER_RESPONSES : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slot_t   : 0..SLOTS - 1;
  grant_t  : 0..SLOTS;      -- SLOTS means no grant
  port_t   : 0..1;
  way_t    : 0..WAYS - 1;
  line_t   : 0..LINES - 1;
  fill_t   : 0..FILL_LINES - 1;
  bank_t   : 0..1;
  beat_t   : 0..1;
  gen_t    : 0..1;
  age_t    : 0..2;

  stage_t       : enum { IDLE, READY, F1, F2, WAIT, WAIT_LINE };
  entry_state_t : enum { FREE, VALID, RETIRING };
  retire_t      : enum { R_IDLE, R_DRAIN, R_DRAINED, R_WALKING, R_WALKED, R_DONE };

  tag_t : record
    valid : boolean;
    line  : line_t;
    gen   : gen_t;
    stale : boolean;   -- checker only: installed after the walk read the set
  end;

  row_t : array [way_t] of tag_t;

  data_t : record
    valid : boolean;
    line  : line_t;
    gen   : gen_t;
  end;

  -- A fetch of chunk 0 reads bank 0, row 0 (beat 0), and a fetch of chunk 3
  -- reads bank 1, row 1 (beat 1), so bank and beat are the same index here.
  fetch_t : record
    state  : stage_t;
    line   : line_t;
    bank   : bank_t;
    demand : boolean;   -- a warp waits on it, so the core cannot acknowledge
    gen    : gen_t;
    failed : boolean;   -- replay of an error fill
    hit    : boolean;
    fill   : fill_t;
  end;

  fill_line_t : record
    busy   : boolean;
    line   : line_t;
    have   : array [beat_t] of boolean;
    failed : boolean;
    gen    : gen_t;
  end;

  install_t : record
    active : boolean;
    age    : age_t;
    fill   : fill_t;
    victim : way_t;
    row    : row_t;
  end;

  walk_t : record
    active : boolean;
    age    : age_t;
    row    : row_t;
  end;

  beat_in_t : record
    valid  : boolean;
    fill   : fill_t;
    beat   : beat_t;
    failed : boolean;
  end;

  recent_t : record
    valid : boolean;
    line  : line_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  tag       : row_t;
  data      : array [way_t] of array [beat_t] of data_t;
  fetch     : array [slot_t] of fetch_t;
  fill      : array [fill_t] of fill_line_t;
  install   : install_t;
  walk      : walk_t;
  beat_in   : beat_in_t;
  installed : recent_t;      -- tag written in the previous cycle

  entry_state : entry_state_t;
  entry_gen   : gen_t;
  retire      : retire_t;
  retired     : boolean;
  walk_turn   : boolean;     -- an install started while the walk waited

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function port_of(s : slot_t) : port_t;
begin
  if s < 2 then
    return 0;
  endif;
  return 1;
end;

function gen_of(l : line_t) : gen_t;
begin
  if l = RETIRED then
    return entry_gen;
  endif;
  return 0;
end;

function armed() : boolean;
begin
  if !ERRATUM_FIX then
    return false;
  endif;
  if ARM_FROM_WALK then
    return retire = R_WALKING | retire = R_WALKED | retire = R_DONE;
  endif;
  return retire != R_IDLE;
end;

function after_walk_read() : boolean;
begin
  return retire = R_WALKING | retire = R_WALKED | retire = R_DONE;
end;

function fill_complete(f : fill_t) : boolean;
begin
  if !fill[f].busy then
    return false;
  endif;
  if BOTH_BEATS then
    return fill[f].have[0] & fill[f].have[1];
  endif;
  return fill[f].have[1];
end;

function fill_for(l : line_t) : grant_t;
begin
  for f : fill_t do
    if fill[f].busy & fill[f].line = l then
      return f;
    endif;
  end;
  return SLOTS;
end;

function free_fill() : grant_t;
begin
  for f : fill_t do
    if !fill[f].busy then
      return f;
    endif;
  end;
  return SLOTS;
end;

function eligible(s : slot_t; b : bank_t) : boolean;
begin
  return fetch[s].state = READY & fetch[s].bank = b;
end;

function holds_retired() : boolean;
begin
  return (exists s : slot_t do fetch[s].state != IDLE & fetch[s].line = RETIRED end)
       | (exists f : fill_t do fill[f].busy & fill[f].line = RETIRED end);
end;

procedure clear_tag(var t : tag_t);
begin
  t.valid := false;
  undefine t.line;
  undefine t.gen;
  t.stale := false;
end;

procedure clear_fetch(var x : fetch_t);
begin
  x.state := IDLE;
  undefine x.line;
  undefine x.bank;
  undefine x.demand;
  undefine x.gen;
  undefine x.failed;
  undefine x.hit;
  undefine x.fill;
end;

procedure clear_fill(var x : fill_line_t);
begin
  x.busy := false;
  undefine x.line;
  for b : beat_t do
    x.have[b] := false;
  end;
  undefine x.failed;
  undefine x.gen;
end;

procedure clear_install();
begin
  install.active := false;
  undefine install.age;
  undefine install.fill;
  undefine install.victim;
  undefine install.row;
end;

procedure clear_walk();
begin
  walk.active := false;
  undefine walk.age;
  undefine walk.row;
end;

-- Data rows of an invalid way are never read again before an install
-- rewrites them, so they are dropped to keep the state space small.
procedure write_tags(row : row_t);
begin
  tag := row;
  for w : way_t do
    if !tag[w].valid then
      for b : beat_t do
        data[w][b].valid := false;
        undefine data[w][b].line;
        undefine data[w][b].gen;
      end;
    endif;
  end;
end;

-- Fetches waiting on a fill-buffer line replay through F1.
procedure release(f : fill_t; failed : boolean);
begin
  for s : slot_t do
    if fetch[s].state = WAIT & fetch[s].fill = f then
      fetch[s].state := READY;
      fetch[s].failed := failed;
      undefine fetch[s].fill;
    endif;
  end;
  clear_fill(fill[f]);
  for s : slot_t do
    if fetch[s].state = WAIT_LINE then
      fetch[s].state := READY;
    endif;
  end;
end;

procedure respond(s : slot_t);
begin
  if fetch[s].failed then
    assert !fetch[s].demand "error fill while the core still drains";
  endif;
  clear_fetch(fetch[s]);
end;

-- F1 reads the tag copy and the data macros of the fetch's bank. The data
-- check is made here, because nothing changes the read data after F1.
procedure read_tags(s : slot_t);
var
  d : data_t;
begin
  fetch[s].state := F1;
  fetch[s].hit := false;
  if fetch[s].failed then
    return;
  endif;
  for w : way_t do
    if tag[w].valid & tag[w].line = fetch[s].line then
      d := data[w][fetch[s].bank];
      assert d.valid & d.line = tag[w].line & d.gen = tag[w].gen "tag and data disagree";
      if tag[w].stale & d.gen != fetch[s].gen then
        error "known erratum: stale fill installed after the walk returned after reuse";
      endif;
      assert d.gen = fetch[s].gen "fetch returned another program's line";
      fetch[s].hit := true;
    endif;
  end;
end;

-- F3 for a miss: replay if the line was written after this fetch read the
-- tags, else merge with a fill-buffer line or allocate one.
procedure handle_miss(s : slot_t);
var
  f : grant_t;
begin
  if MISS_COMPARE & installed.valid & installed.line = fetch[s].line then
    fetch[s].state := READY;
    return;
  endif;
  f := fill_for(fetch[s].line);
  if f = SLOTS then
    f := free_fill();
    if f = SLOTS then
      fetch[s].state := WAIT_LINE;
      return;
    endif;
    fill[f].busy := true;
    fill[f].line := fetch[s].line;
    fill[f].failed := false;
  endif;
  fetch[s].state := WAIT;
  fetch[s].fill := f;
end;

-- ----------------------------------------------------------------------------
-- Arbitration
-- ----------------------------------------------------------------------------

-- Tag port taken by a write of a read-modify-write in flight.
function tag_busy() : boolean;
begin
  return (install.active & install.age = 2) | (walk.active & walk.age = 2);
end;

-- Fills first: a complete line starts its tag read. A walk that waits
-- takes the turn after each install.
function install_candidate() : grant_t;
begin
  if install.active | tag_busy() | (HOLD_RMW & walk.active)
     | (walk_turn & retire = R_DRAINED) then
    return SLOTS;
  endif;
  for f : fill_t do
    if fill_complete(f) & !fill[f].failed then
      return f;
    endif;
  end;
  return SLOTS;
end;

function walk_starts() : boolean;
begin
  return retire = R_DRAINED & !walk.active & !tag_busy()
       & install_candidate() = SLOTS
       & !(HOLD_RMW & install.active);
end;

-- A fetch reads its bank's tag copy and all four data macros.
function fetch_free() : boolean;
begin
  return !tag_busy() & !install.active & install_candidate() = SLOTS & !walk_starts();
end;

function port_taken(s : slot_t; other : grant_t) : boolean;
begin
  return ONE_PER_PORT & other != SLOTS & port_of(other) = port_of(s);
end;

-- Arbitration is round-robin, so the model takes any choice that leaves no
-- bank idle while it has a fetch that could go.
function legal(g0 : grant_t; g1 : grant_t; victim : way_t) : boolean;
begin
  if install_candidate() = SLOTS & victim != 0 then
    return false;
  endif;
  if !fetch_free() then
    return g0 = SLOTS & g1 = SLOTS;
  endif;
  if g0 != SLOTS & (!eligible(g0, 0) | port_taken(g0, g1)) then
    return false;
  endif;
  if g1 != SLOTS & !eligible(g1, 1) then
    return false;
  endif;
  if g0 = SLOTS then
    if exists s : slot_t do eligible(s, 0) & !port_taken(s, g1) end then
      return false;
    endif;
  endif;
  if g1 = SLOTS then
    if exists s : slot_t do eligible(s, 1) & !port_taken(s, g0) end then
      return false;
    endif;
  endif;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Cores, ring and fill broadcast
-- ----------------------------------------------------------------------------

-- The warp on port 1 runs the other handle only, which keeps the run short.
ruleset s : slot_t; l : line_t; b : bank_t; demand : boolean do

  rule "core requests a fetch"
    fetch[s].state = IDLE
    & (port_of(s) = 1 -> l != RETIRED)
    & (l != RETIRED -> demand)
    & (l = RETIRED -> (entry_state = VALID | (entry_state = RETIRING & retire = R_DRAIN)))
  ==>
  begin
    fetch[s].state := READY;
    fetch[s].line := l;
    fetch[s].bank := b;
    fetch[s].demand := demand;
    fetch[s].gen := gen_of(l);
    fetch[s].failed := false;
  end;

end;

-- Beats reach the slice from its own misses and from other slices' misses.
-- Error beats of the retiring handle come once this core has acknowledged.
ruleset f : fill_t; b : beat_t; failed : boolean do

  rule "broadcast delivers a beat"
    !beat_in.valid
    & fill[f].busy & !fill[f].have[b] & !fill_complete(f)
    & (failed -> (fill[f].line = RETIRED
                  & (retire = R_DRAINED | retire = R_WALKING | retire = R_WALKED)))
  ==>
  begin
    beat_in.valid := true;
    beat_in.fill := f;
    beat_in.beat := b;
    beat_in.failed := failed;
  end;

end;

rule "ring starts the retirement"
  entry_state = VALID & !retired
==>
begin
  entry_state := RETIRING;
  retired := true;
  assert retire = R_IDLE "retire_valid while retiring";
  retire := R_DRAIN;
end;

rule "core acknowledges the drain"
  retire = R_DRAIN
  & !(exists s : slot_t do
        fetch[s].state != IDLE & fetch[s].line = RETIRED & fetch[s].demand end)
  & (!ACK_AFTER_RESPONSES
     | !(exists s : slot_t do fetch[s].state != IDLE & fetch[s].line = RETIRED end))
==>
begin
  retire := R_DRAINED;
end;

rule "table frees the handle"
  retire = R_DONE
==>
begin
  for w : way_t do
    if tag[w].valid & tag[w].line = RETIRED then
      if tag[w].stale then
        error "known erratum: stale fill installed after the slice walk";
      endif;
      error "walk left a line of the retired handle";
    endif;
  end;
  entry_state := FREE;
  retire := R_IDLE;
end;

rule "ring writes the free entry"
  entry_state = FREE
==>
begin
  entry_state := VALID;
  entry_gen := 1;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- One firing is one cycle of the slice. The parameters are the F1 grant of
-- each bank and the victim way of an install that starts in this cycle.
ruleset g0 : grant_t; g1 : grant_t; victim : way_t do

  rule "clock"
    legal(g0, g1, victim)
  ==>
  var
    responses : array [port_t] of 0..SLOTS;
    written   : recent_t;
    new_row   : row_t;
    f         : fill_t;
    copies    : 0..WAYS;
    start     : grant_t;
    walks     : boolean;
  begin
    start := install_candidate();
    walks := walk_starts();

    -- F3: a hit or an error leaves toward the port's response register,
    -- and a miss is handled
    for p : port_t do
      responses[p] := 0;
    end;
    for s : slot_t do
      if fetch[s].state = F2 then
        if fetch[s].failed | fetch[s].hit then
          responses[port_of(s)] := responses[port_of(s)] + 1;
          respond(s);
        else
          handle_miss(s);
        endif;
      endif;
    end;
    for p : port_t do
      assert responses[p] <= 1 "two responses on one port in one cycle";
    end;

    -- F1 to F2
    for s : slot_t do
      if fetch[s].state = F1 then
        fetch[s].state := F2;
      endif;
    end;

    -- error fills release their waiters without an install
    for x : fill_t do
      if fill_complete(x) & fill[x].failed then
        release(x, true);
      endif;
    end;

    -- install in flight: beat 0 row, then beat 1 row with the tag write
    written.valid := false;
    undefine written.line;
    if install.active then
      f := install.fill;
      if install.age = 1 then
        data[install.victim][0].valid := fill[f].have[0];
        data[install.victim][0].line := fill[f].line;
        data[install.victim][0].gen := fill[f].gen;
      else
        data[install.victim][1].valid := fill[f].have[1];
        data[install.victim][1].line := fill[f].line;
        data[install.victim][1].gen := fill[f].gen;

        new_row := install.row;
        if armed() & fill[f].line = RETIRED then
          if BLOCK_CLEARS_VICTIM then
            clear_tag(new_row[install.victim]);
            write_tags(new_row);
          endif;
        else
          new_row[install.victim].valid := true;
          new_row[install.victim].line := fill[f].line;
          new_row[install.victim].gen := fill[f].gen;
          new_row[install.victim].stale := after_walk_read() & fill[f].line = RETIRED;
          write_tags(new_row);
          written.valid := true;
          written.line := fill[f].line;

          copies := 0;
          for w : way_t do
            if tag[w].valid & tag[w].line = fill[f].line then
              copies := copies + 1;
            endif;
          end;
          assert copies = 1 "line installed in two ways";
        endif;
        release(f, false);
        clear_install();
      endif;
    endif;

    -- walk in flight: write the row back with the handle's ways cleared
    if walk.active & walk.age = 2 then
      new_row := walk.row;
      for w : way_t do
        if new_row[w].valid & new_row[w].line = RETIRED then
          clear_tag(new_row[w]);
        endif;
      end;
      -- An install that overlaps the walk, which only a missing hold rule
      -- allows, may still restore a cleared way, so its rows stay.
      if install.active then
        tag := new_row;
      else
        write_tags(new_row);
      endif;
      clear_walk();
      retire := R_WALKED;
    endif;

    -- new reads: install, walk, fetches
    if start != SLOTS & retire = R_DRAINED then
      walk_turn := true;
    endif;
    if walks then
      walk_turn := false;
    endif;
    if start != SLOTS then
      install.active := true;
      install.age := 0;
      install.fill := start;
      install.victim := victim;
      install.row := tag;
    endif;
    if walks then
      walk.active := true;
      walk.age := 0;
      walk.row := tag;
      retire := R_WALKING;
    endif;
    for s : slot_t do
      if s = g0 | s = g1 then
        read_tags(s);
      endif;
    end;

    -- fill port: one beat per cycle into its fill-buffer line
    if beat_in.valid then
      f := beat_in.fill;
      if beat_in.failed then
        fill[f].failed := true;
      elsif !fill[f].have[0] & !fill[f].have[1] then
        fill[f].gen := gen_of(fill[f].line);
      elsif !fill[f].failed then
        assert fill[f].gen = gen_of(fill[f].line) "fill-buffer line mixes two programs";
      endif;
      fill[f].have[beat_in.beat] := true;
      beat_in.valid := false;
      undefine beat_in.fill;
      undefine beat_in.beat;
      undefine beat_in.failed;
    endif;

    -- retire_done once no fetch or line of the handle is left
    if retire = R_WALKED & !holds_retired() then
      retire := R_DONE;
    endif;

    if install.active then
      install.age := install.age + 1;
    endif;
    if walk.active then
      walk.age := walk.age + 1;
    endif;
    installed := written;
  end;

end;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------

startstate "tags clear after the reset walk"
begin
  for w : way_t do
    clear_tag(tag[w]);
    for b : beat_t do
      data[w][b].valid := false;
      undefine data[w][b].line;
      undefine data[w][b].gen;
    end;
  end;
  for s : slot_t do
    clear_fetch(fetch[s]);
  end;
  for f : fill_t do
    clear_fill(fill[f]);
  end;
  clear_install();
  clear_walk();
  beat_in.valid := false;
  undefine beat_in.fill;
  undefine beat_in.beat;
  undefine beat_in.failed;
  installed.valid := false;
  undefine installed.line;

  entry_state := VALID;
  entry_gen := 0;
  retire := R_IDLE;
  retired := false;
  walk_turn := false;
end;

liveness "every fetch is answered"
  forall s : slot_t do fetch[s].state = IDLE end;

liveness "the retirement ends"
  retire = R_IDLE;
