-- ============================================================================
-- retire.m : handle retirement message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and configuration
-- ----------------------------------------------------------------------------

const
  SLICES                   : 2;   -- four in the design, cut to two for run time
  HANDLES                  : 2;

  -- Late change in the slice: a fill of the retiring handle is not installed.
  ERRATUM_FIX              : false;

  -- Rules of the design, all true in it. model-cases sets them false one at
  -- a time.
  ARM_FROM_WALK            : true;
  MERGE_BEFORE_BEAT_ONLY   : true;
  FREE_AFTER_BEATS         : true;
  DONE_AFTER_FETCHES       : true;
  L15_INSTALL_HIT_REWRITES : true;

  -- Core holds drain_ack until every fetch of the handle is answered.
  ACK_AFTER_RESPONSES      : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slice_t  : scalarset(SLICES);
  handle_t : scalarset(HANDLES);
  read_t   : scalarset(2);     -- merge-table entries of one line
  gen_t    : 0..1;
  beat_t   : 0..1;

  entry_state_t : enum { FREE, VALID, RETIRING };
  sequence_t    : enum { SEQ_IDLE, SEQ_DRAIN, SEQ_L15_WALK, SEQ_FINAL };
  retire_t      : enum { R_IDLE, R_DRAIN, R_DRAINED, R_WALK, R_WALKED, R_DONE };
  fetch_state_t : enum { F_IDLE, F_LOOKUP, F_WAIT };

  entry_t : record
    state : entry_state_t;
    gen   : gen_t;
  end;

  tag_t : record
    valid : boolean;
    gen   : gen_t;
    stale : boolean;   -- checker only: installed after the walk passed
  end;

  fill_line_t : record
    busy   : boolean;
    have   : array [beat_t] of boolean;
    failed : boolean;
    gen    : gen_t;
  end;

  fetch_t : record
    state  : fetch_state_t;
    handle : handle_t;
    demand : boolean;   -- a warp waits on it, so the core cannot acknowledge
    gen    : gen_t;
  end;

  slice_state_t : record
    retire : retire_t;
    fetch  : fetch_t;
    tag    : array [handle_t] of tag_t;
    line   : array [handle_t] of fill_line_t;
    miss   : array [handle_t] of boolean;
  end;

  merge_t : record
    busy    : boolean;
    failed  : boolean;
    sent    : beat_t;
    gen     : gen_t;
    install : boolean;
  end;

  l15_read_t : record
    busy : boolean;
    sent : beat_t;
    gen  : gen_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  entry     : array [handle_t] of entry_t;
  sequence  : sequence_t;
  retiring  : handle_t;
  retired   : boolean;
  table_req : array [handle_t] of boolean;
  merge     : array [handle_t] of array [read_t] of merge_t;

  l15_tag   : array [handle_t] of tag_t;
  l15_read  : array [handle_t] of l15_read_t;

  slice     : array [slice_t] of slice_state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_retiring(h : handle_t) : boolean;
begin
  return sequence != SEQ_IDLE & retiring = h;
end;

function walk_started(s : slice_t) : boolean;
begin
  return slice[s].retire = R_WALK | slice[s].retire = R_WALKED | slice[s].retire = R_DONE;
end;

function fill_blocked(s : slice_t; h : handle_t) : boolean;
begin
  if !ERRATUM_FIX | !is_retiring(h) then
    return false;
  endif;
  if ARM_FROM_WALK then
    return walk_started(s);
  endif;
  return slice[s].retire != R_IDLE;
end;

function all_drained() : boolean;
begin
  return forall s : slice_t do
    slice[s].retire != R_IDLE & slice[s].retire != R_DRAIN
  end;
end;

-- Misses of a retiring handle are served until every slice has drained.
function served(h : handle_t) : boolean;
begin
  return entry[h].state = VALID | (entry[h].state = RETIRING & !all_drained());
end;

function fetching(s : slice_t; h : handle_t) : boolean;
begin
  return slice[s].fetch.state != F_IDLE & slice[s].fetch.handle = h;
end;

function line_complete(s : slice_t; h : handle_t) : boolean;
begin
  return slice[s].line[h].busy & slice[s].line[h].have[0] & slice[s].line[h].have[1];
end;

function reading(h : handle_t) : boolean;
begin
  return exists m : read_t do merge[h][m].busy end;
end;

-- A miss merges with a read of its own kind until that read's first beat
-- has been sent, and otherwise gets a read of its own.
function can_merge(h : handle_t; m : read_t) : boolean;
begin
  return merge[h][m].busy
       & merge[h][m].failed = !served(h)
       & (merge[h][m].sent = 0 | !MERGE_BEFORE_BEAT_ONLY);
end;

function path_quiet(h : handle_t) : boolean;
begin
  if !table_req[h] & !reading(h) & forall s : slice_t do !slice[s].miss[h] end then
    if !FREE_AFTER_BEATS then
      return true;
    endif;
    return !l15_read[h].busy & forall s : slice_t do !line_complete(s, h) end;
  endif;
  return false;
end;

procedure clear_tag(var tag : tag_t);
begin
  tag.valid := false;
  undefine tag.gen;
  tag.stale := false;
end;

procedure clear_line(var line : fill_line_t);
begin
  line.busy := false;
  for b : beat_t do
    line.have[b] := false;
  end;
  undefine line.failed;
  undefine line.gen;
end;

procedure clear_fetch(var fetch : fetch_t);
begin
  fetch.state := F_IDLE;
  undefine fetch.handle;
  undefine fetch.demand;
  undefine fetch.gen;
end;

procedure respond(s : slice_t; failed : boolean; gen : gen_t; stale : boolean);
begin
  if failed then
    assert !slice[s].fetch.demand "error fill while the core still drains";
  else
    if stale & gen != slice[s].fetch.gen then
      error "known erratum: stale fill installed after the walk returned after reuse";
    endif;
    assert gen = slice[s].fetch.gen "fetch returned another program's line";
  endif;
  clear_fetch(slice[s].fetch);
end;

-- A miss allocates the fill-buffer line and its miss goes out with it, so
-- a lookup stalls while an earlier miss of the handle still waits in the
-- arbiter.
procedure look_up(s : slice_t);
var
  h : handle_t;
begin
  h := slice[s].fetch.handle;
  if slice[s].tag[h].valid then
    respond(s, false, slice[s].tag[h].gen, slice[s].tag[h].stale);
  elsif slice[s].line[h].busy then
    slice[s].fetch.state := F_WAIT;
  elsif !slice[s].miss[h] then
    slice[s].line[h].busy := true;
    slice[s].line[h].failed := false;
    slice[s].miss[h] := true;
    slice[s].fetch.state := F_WAIT;
  else
    slice[s].fetch.state := F_LOOKUP;
  endif;
end;

-- Slices take a beat only for a waiting fill-buffer line, and the L1.5
-- installs a table fill after its second beat.
procedure deliver(h : handle_t; beat : beat_t; failed : boolean; gen : gen_t;
                  from_table : boolean; install : boolean);
begin
  for s : slice_t do
    if slice[s].line[h].busy & !line_complete(s, h) then
      if failed then
        slice[s].line[h].failed := true;
      elsif !slice[s].line[h].have[0] & !slice[s].line[h].have[1] then
        slice[s].line[h].gen := gen;
      elsif !slice[s].line[h].failed then
        assert slice[s].line[h].gen = gen "fill-buffer line mixes two programs";
      endif;
      slice[s].line[h].have[beat] := true;
    endif;
  end;

  if from_table & beat = 1 & install then
    if l15_tag[h].valid then
      assert L15_INSTALL_HIT_REWRITES "line installed in two L1.5 ways";
    endif;
    l15_tag[h].valid := true;
    l15_tag[h].gen := gen;
    l15_tag[h].stale := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Ring commands
-- ----------------------------------------------------------------------------

ruleset h : handle_t do

  rule "ring writes a free entry"
    entry[h].state = FREE
  ==>
  begin
    entry[h].state := VALID;
    entry[h].gen := 1;
  end;

  -- One retirement and one reuse per run bound the state space.
  rule "ring starts a retirement"
    sequence = SEQ_IDLE & entry[h].state = VALID & !retired
  ==>
  begin
    entry[h].state := RETIRING;
    sequence := SEQ_DRAIN;
    retiring := h;
    retired := true;
    for s : slice_t do
      assert slice[s].retire = R_IDLE "retire_valid reached a slice still retiring";
      slice[s].retire := R_DRAIN;
    end;
  end;

  -- A second start is answered busy and changes nothing.
  rule "ring start while busy"
    sequence != SEQ_IDLE
  ==>
  begin
  end;

end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

ruleset s : slice_t; h : handle_t; demand : boolean do

  rule "core fetches"
    slice[s].fetch.state = F_IDLE
    & (entry[h].state = VALID
       | (entry[h].state = RETIRING & slice[s].retire = R_DRAIN))
  ==>
  begin
    slice[s].fetch.handle := h;
    slice[s].fetch.demand := demand;
    slice[s].fetch.gen := entry[h].gen;
    look_up(s);
  end;

end;

ruleset s : slice_t do

  rule "core acknowledges the drain"
    slice[s].retire = R_DRAIN
    & !(fetching(s, retiring) & slice[s].fetch.demand)
    & (!ACK_AFTER_RESPONSES | !fetching(s, retiring))
  ==>
  begin
    slice[s].retire := R_DRAINED;
  end;

end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------

ruleset s : slice_t do

  rule "slice replays a fetch"
    slice[s].fetch.state = F_LOOKUP
  ==>
  begin
    look_up(s);
  end;

end;

ruleset s : slice_t; h : handle_t do

  -- The tag write of a complete fill-buffer line.
  rule "slice installs a line"
    line_complete(s, h)
  ==>
  begin
    if slice[s].line[h].failed then
      if fetching(s, h) then
        respond(s, true, 0, false);
      endif;
    else
      if !fill_blocked(s, h) then
        assert !slice[s].tag[h].valid "line installed in two slice ways";
        slice[s].tag[h].valid := true;
        slice[s].tag[h].gen := slice[s].line[h].gen;
        slice[s].tag[h].stale := is_retiring(h)
                               & (slice[s].retire = R_WALKED | slice[s].retire = R_DONE);
      endif;
      if fetching(s, h) then
        slice[s].fetch.state := F_LOOKUP;
      endif;
    endif;
    clear_line(slice[s].line[h]);
  end;

end;

ruleset s : slice_t do

  rule "slice starts its walk"
    slice[s].retire = R_DRAINED
  ==>
  begin
    slice[s].retire := R_WALK;
  end;

  rule "slice walk passes the set"
    slice[s].retire = R_WALK
  ==>
  begin
    clear_tag(slice[s].tag[retiring]);
    slice[s].retire := R_WALKED;
  end;

  rule "slice reports done"
    slice[s].retire = R_WALKED
    & (!DONE_AFTER_FETCHES
       | (!fetching(s, retiring) & !slice[s].line[retiring].busy))
  ==>
  begin
    slice[s].retire := R_DONE;
  end;

end;

-- ----------------------------------------------------------------------------
-- Miss arbiter and L1.5
-- ----------------------------------------------------------------------------

ruleset s : slice_t; h : handle_t do

  rule "L1.5 looks up a miss"
    slice[s].miss[h]
    & (l15_tag[h].valid -> !l15_read[h].busy)
    & (!l15_tag[h].valid -> !table_req[h])
  ==>
  begin
    if l15_tag[h].valid then
      l15_read[h].busy := true;
      l15_read[h].sent := 0;
      l15_read[h].gen := l15_tag[h].gen;
    else
      table_req[h] := true;
    endif;
    slice[s].miss[h] := false;
  end;

end;

ruleset h : handle_t do

  rule "L1.5 broadcasts a read beat"
    l15_read[h].busy
  ==>
  begin
    deliver(h, l15_read[h].sent, false, l15_read[h].gen, false, false);
    if l15_read[h].sent = 1 then
      l15_read[h].busy := false;
      undefine l15_read[h].sent;
      undefine l15_read[h].gen;
    else
      l15_read[h].sent := 1;
    endif;
  end;

end;

rule "L1.5 walks the retiring handle"
  sequence = SEQ_L15_WALK
==>
begin
  clear_tag(l15_tag[retiring]);
  sequence := SEQ_FINAL;
end;

-- ----------------------------------------------------------------------------
-- Program table
-- ----------------------------------------------------------------------------

ruleset h : handle_t; m : read_t do

  rule "table merges a request"
    table_req[h] & can_merge(h, m)
  ==>
  begin
    table_req[h] := false;
  end;

  rule "table starts a read"
    table_req[h] & !merge[h][m].busy
    & !(exists other : read_t do can_merge(h, other) end)
  ==>
  begin
    merge[h][m].busy := true;
    merge[h][m].sent := 0;
    merge[h][m].failed := !served(h);
    if served(h) then
      merge[h][m].gen := entry[h].gen;
    endif;
    table_req[h] := false;
  end;

  -- One step covers the AXI beat, the broadcast and its delivery. The L1.5
  -- installs the line only if the handle was VALID at both beats.
  rule "table broadcasts a fill beat"
    merge[h][m].busy
  ==>
  begin
    if merge[h][m].sent = 0 then
      merge[h][m].install := !merge[h][m].failed & entry[h].state = VALID;
    else
      merge[h][m].install := merge[h][m].install & entry[h].state = VALID;
    endif;
    if merge[h][m].failed then
      deliver(h, merge[h][m].sent, true, 0, true, false);
    else
      deliver(h, merge[h][m].sent, false, merge[h][m].gen, true, merge[h][m].install);
    endif;
    if merge[h][m].sent = 1 then
      merge[h][m].busy := false;
      undefine merge[h][m].failed;
      undefine merge[h][m].sent;
      undefine merge[h][m].gen;
      undefine merge[h][m].install;
    else
      merge[h][m].sent := 1;
    endif;
  end;

end;

rule "table starts the L1.5 walk"
  sequence = SEQ_DRAIN & all_drained() & !reading(retiring)
==>
begin
  sequence := SEQ_L15_WALK;
end;

rule "table frees the entry"
  sequence = SEQ_FINAL
  & (forall s : slice_t do slice[s].retire = R_DONE end)
  & path_quiet(retiring)
==>
begin
  for s : slice_t do
    if slice[s].tag[retiring].valid then
      if slice[s].tag[retiring].stale then
        error "known erratum: stale fill installed after the slice walk";
      endif;
      error "slice holds a line of the freed handle";
    endif;
  end;
  assert !l15_tag[retiring].valid "L1.5 holds a line of the freed handle";

  entry[retiring].state := FREE;
  for s : slice_t do
    assert slice[s].retire = R_DONE "retire_free reached a slice not done";
    slice[s].retire := R_IDLE;
  end;
  sequence := SEQ_IDLE;
  undefine retiring;
end;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------

startstate "both handles valid, caches empty"
begin
  for h : handle_t do
    entry[h].state := VALID;
    entry[h].gen := 0;
    table_req[h] := false;
    for m : read_t do
      merge[h][m].busy := false;
      undefine merge[h][m].failed;
      undefine merge[h][m].sent;
      undefine merge[h][m].gen;
      undefine merge[h][m].install;
    end;
    clear_tag(l15_tag[h]);
    l15_read[h].busy := false;
    undefine l15_read[h].sent;
    undefine l15_read[h].gen;
  end;
  sequence := SEQ_IDLE;
  undefine retiring;
  retired := false;

  for s : slice_t do
    slice[s].retire := R_IDLE;
    clear_fetch(slice[s].fetch);
    for h : handle_t do
      clear_tag(slice[s].tag[h]);
      clear_line(slice[s].line[h]);
      slice[s].miss[h] := false;
    end;
  end;
end;

invariant "one retirement at a time"
  forall h : handle_t do
    entry[h].state = RETIRING -> (sequence != SEQ_IDLE & retiring = h)
  end;

invariant "slices retire only with the sequencer"
  sequence = SEQ_IDLE -> forall s : slice_t do slice[s].retire = R_IDLE end;

liveness "every fetch is answered"
  forall s : slice_t do slice[s].fetch.state = F_IDLE end;

liveness "every retirement ends"
  sequence = SEQ_IDLE;
