-- ============================================================================
-- wcb_pipeline.m : partition merge and flush pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variant switches
-- ----------------------------------------------------------------------------

const
  ENTRIES        : 2;
  LANES          : 2;
  LINES          : 2;
  WRITES         : 4;
  QUEUE_DEPTH    : 2;
  FLUSH_LIMIT    : 20;

  -- The broken variants built by model.mk override these three.
  HISTORY_DEPTH  : 2;
  READ_SET_DELAY : 1;
  FLUSH_WAITS    : true;

type
  entry_t   : 0..ENTRIES-1;
  lane_t    : 0..LANES-1;
  line_t    : 0..LINES-1;
  write_t   : 1..WRITES;
  count_t   : 0..WRITES;
  queue_t   : 0..QUEUE_DEPTH-1;
  fill_t    : 0..QUEUE_DEPTH;
  slot_t    : 0..2;
  history_t : 1..HISTORY_DEPTH;
  bits_t    : array [write_t] of boolean;

  op_kind_t : enum { Merge, FlushRead };

  op_t : record
    kind  : op_kind_t;
    entry : entry_t;
    write : write_t;
    first : boolean;
  end;

  stage_t : record
    valid : boolean;
    op    : op_t;
    data  : bits_t;
  end;

  result_t : record
    valid : boolean;
    entry : entry_t;
    data  : bits_t;
  end;

  lane_rec : record
    queue   : array [queue_t] of op_t;
    count   : fill_t;
    pipe    : array [slot_t] of stage_t;
    history : array [history_t] of result_t;
  end;

  -- landed is not hardware: it holds the writes matched into each sector
  entry_rec : record
    valid    : boolean;
    flushing : boolean;
    line     : line_t;
    written  : array [lane_t] of boolean;
    pending  : array [lane_t] of count_t;
    landed   : array [lane_t] of bits_t;
  end;

  flush_state_t : enum { Idle, Granted, Reading };

  flush_rec : record
    state    : flush_state_t;
    entry    : entry_t;
    read_set : array [lane_t] of boolean;
    to_push  : array [lane_t] of boolean;
    done     : array [lane_t] of boolean;
    cycles   : 0..FLUSH_LIMIT;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase    : 0..1;
  entry    : array [entry_t] of entry_rec;
  engine   : flush_rec;
  lane     : array [lane_t] of lane_rec;
  macro    : array [entry_t] of array [lane_t] of bits_t;
  accepted : count_t;
  flushed  : bits_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_bits(var bits : bits_t);
begin
  for w : write_t do
    bits[w] := false;
  endfor;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.op;
  undefine stage.data;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.valid := false;
  e.flushing := false;
  undefine e.line;
  for s : lane_t do
    e.written[s] := false;
    e.pending[s] := 0;
    clear_bits(e.landed[s]);
  endfor;
end;

procedure clear_engine();
begin
  engine.state := Idle;
  undefine engine.entry;
  for s : lane_t do
    engine.read_set[s] := false;
    engine.to_push[s] := false;
    engine.done[s] := false;
  endfor;
  engine.cycles := 0;
end;

function same_bits(a : bits_t; b : bits_t) : boolean;
begin
  for w : write_t do
    if a[w] != b[w] then
      return false;
    endif;
  endfor;
  return true;
end;

-- A flush read must not take its slot while a merge of its entry is between
-- read and write, because the macro still holds the value before that merge.
function flush_blocked(s : lane_t; e : entry_t) : boolean;
begin
  if !FLUSH_WAITS then
    return false;
  endif;
  for k : 0..1 do
    if lane[s].pipe[k].valid then
      if lane[s].pipe[k].op.kind = Merge & lane[s].pipe[k].op.entry = e then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push_op(s : lane_t; op : op_t);
begin
  assert lane[s].count < QUEUE_DEPTH "lane queue overflow";
  lane[s].queue[lane[s].count] := op;
  lane[s].count := lane[s].count + 1;
end;

procedure pop_op(s : lane_t);
begin
  for q : 0..QUEUE_DEPTH-2 do
    if q + 1 < lane[s].count then
      lane[s].queue[q] := lane[s].queue[q + 1];
    endif;
  endfor;
  lane[s].count := lane[s].count - 1;
  undefine lane[s].queue[lane[s].count];
end;

procedure read_macro(var stage : stage_t; e : entry_t; s : lane_t);
begin
  if isundefined(macro[e][s][1]) then
    undefine stage.data;
  else
    stage.data := macro[e][s];
  endif;
end;

-- ----------------------------------------------------------------------------
-- Write-slot cycle of a lane: M stage and write-back
-- ----------------------------------------------------------------------------

procedure write_cycle(s : lane_t);
var
  newest : result_t;
  base   : bits_t;
  found  : boolean;
  e      : entry_t;
  w      : write_t;
  h      : history_t;
begin
  -- write slot of the merge read five cycles ago
  if lane[s].pipe[2].valid then
    if lane[s].pipe[2].op.kind = Merge then
      e := lane[s].pipe[2].op.entry;
      if !entry[e].valid then
        error "merge written into a released entry";
      endif;
      macro[e][s] := lane[s].pipe[2].data;
      entry[e].pending[s] := entry[e].pending[s] - 1;
    endif;
  endif;
  clear_stage(lane[s].pipe[2]);

  -- M stage
  newest.valid := false;
  undefine newest.entry;
  undefine newest.data;
  if lane[s].pipe[1].valid then
    e := lane[s].pipe[1].op.entry;
    if lane[s].pipe[1].op.kind = Merge then
      w := lane[s].pipe[1].op.write;
      found := false;
      if lane[s].pipe[1].op.first then
        clear_bits(base);
        found := true;
      else
        for h : history_t do
          if !found & lane[s].history[h].valid then
            if lane[s].history[h].entry = e then
              base := lane[s].history[h].data;
              found := true;
              cover h = 1 "forwarded from the previous merge";
              cover h = 2 & lane[s].history[1].valid "forwarded past a younger merge";
            endif;
          endif;
        endfor;
      endif;
      if !found then
        if isundefined(lane[s].pipe[1].data[1]) then
          error "merge used macro data of an earlier line";
        endif;
        base := lane[s].pipe[1].data;
      endif;
      if base[w] then
        error "write merged twice";
      endif;
      base[w] := true;
      for v : write_t do
        if v <= w & base[v] != entry[e].landed[s][v] then
          error "merge lost an earlier write of its sector";
        endif;
      endfor;
      lane[s].pipe[1].data := base;
      newest.valid := true;
      newest.entry := e;
      newest.data := base;
    else
      -- flush read result leaves the C register
      if isundefined(lane[s].pipe[1].data[1]) then
        error "flush read returned data of an earlier line";
      endif;
      if !same_bits(lane[s].pipe[1].data, entry[e].landed[s]) then
        error "flushed sector differs from the writes that landed in it";
      endif;
      for v : write_t do
        if lane[s].pipe[1].data[v] then
          if flushed[v] then
            error "write flushed twice";
          endif;
          flushed[v] := true;
        endif;
      endfor;
      engine.done[s] := true;
    endif;
  endif;

  -- history shifts once per read slot, bubbles included
  for j : history_t do
    h := HISTORY_DEPTH + 1 - j;
    if h > 1 then
      lane[s].history[h] := lane[s].history[h - 1];
    endif;
  endfor;
  lane[s].history[1] := newest;
end;

-- ----------------------------------------------------------------------------
-- Read-slot cycle of a lane: issue from the queue or the flush bypass
-- ----------------------------------------------------------------------------

procedure read_cycle(s : lane_t);
var
  issue : stage_t;
  head  : op_t;
begin
  clear_stage(issue);

  if lane[s].count > 0 then
    head := lane[s].queue[0];
    if head.kind = Merge | !flush_blocked(s, head.entry) then
      issue.valid := true;
      issue.op := head;
      pop_op(s);
    else
      cover true "flush read waited for a merge of its entry";
    endif;
  elsif engine.state = Reading & engine.to_push[s] then
    if !flush_blocked(s, engine.entry) then
      issue.valid := true;
      issue.op.kind := FlushRead;
      issue.op.entry := engine.entry;
      undefine issue.op.write;
      issue.op.first := false;
      engine.to_push[s] := false;
      cover true "flush read took the bypass";
    endif;
  endif;

  if issue.valid then
    if issue.op.kind = FlushRead | !issue.op.first then
      read_macro(issue, issue.op.entry, s);
    endif;
  endif;

  lane[s].pipe[2] := lane[s].pipe[1];
  lane[s].pipe[1] := lane[s].pipe[0];
  lane[s].pipe[0] := issue;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  phase := 0;
  for e : entry_t do
    clear_entry(entry[e]);
    for s : lane_t do
      undefine macro[e][s];
    endfor;
  endfor;
  clear_engine();
  for s : lane_t do
    undefine lane[s].queue;
    lane[s].count := 0;
    for k : slot_t do
      clear_stage(lane[s].pipe[k]);
    endfor;
    for h : history_t do
      lane[s].history[h].valid := false;
      undefine lane[s].history[h].entry;
      undefine lane[s].history[h].data;
    endfor;
  endfor;
  accepted := 0;
  clear_bits(flushed);
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset write_valid : boolean; write_line : line_t; write_sector : lane_t;
        grant : boolean; grant_entry : entry_t do
rule "cycle"
  (write_valid -> accepted < WRITES) &
  (!write_valid -> (write_line = 0 & write_sector = 0)) &
  (grant -> (engine.state = Idle & entry[grant_entry].valid & !entry[grant_entry].flushing)) &
  (!grant -> grant_entry = 0)
==>
var
  start      : array [entry_t] of entry_rec;
  start_fill : array [lane_t] of fill_t;
  target     : entry_t;
  found      : boolean;
  room       : boolean;
  op         : op_t;
  release    : boolean;
  e          : entry_t;
begin
  start := entry;
  for s : lane_t do
    start_fill[s] := lane[s].count;
  endfor;

  -- read set one cycle after the grant
  if engine.state = Granted then
    for s : lane_t do
      engine.read_set[s] := start[engine.entry].written[s];
      engine.to_push[s] := start[engine.entry].written[s];
    endfor;
    engine.state := Reading;
  endif;

  -- lanes
  for s : lane_t do
    if phase = s % 2 then
      read_cycle(s);
    else
      write_cycle(s);
    endif;
  endfor;

  -- flush reads into the lane queues
  if engine.state = Reading then
    for s : lane_t do
      if engine.to_push[s] & start_fill[s] < QUEUE_DEPTH then
        op.kind := FlushRead;
        op.entry := engine.entry;
        undefine op.write;
        op.first := false;
        push_op(s, op);
        engine.to_push[s] := false;
        start_fill[s] := start_fill[s] + 1;
      endif;
    endfor;
  endif;

  -- line match and allocation
  if write_valid then
    found := false;
    for x : entry_t do
      if !found & start[x].valid & !start[x].flushing then
        if start[x].line = write_line then
          target := x;
          found := true;
        endif;
      endif;
    endfor;
    for x : entry_t do
      if !found & !start[x].valid then
        target := x;
        found := true;
      endif;
    endfor;

    -- input stalls while a flush read waits for this lane
    room := start_fill[write_sector] < QUEUE_DEPTH & !engine.to_push[write_sector];

    cover found & !room & engine.to_push[write_sector] "input stalled behind a flush read";
    cover found & room & grant & target = grant_entry & !start[target].written[write_sector]
      "write to an unwritten sector in the grant cycle";

    if found & room then
      accepted := accepted + 1;
      op.kind := Merge;
      op.entry := target;
      op.write := accepted;
      op.first := !start[target].written[write_sector];
      push_op(write_sector, op);
      entry[target].valid := true;
      entry[target].line := write_line;
      entry[target].written[write_sector] := true;
      entry[target].pending[write_sector] := entry[target].pending[write_sector] + 1;
      entry[target].landed[write_sector][accepted] := true;
    endif;
  endif;

  -- entry release
  if engine.state = Reading then
    e := engine.entry;
    release := true;
    for s : lane_t do
      if engine.to_push[s] | (engine.read_set[s] & !engine.done[s]) | entry[e].pending[s] != 0 then
        release := false;
      endif;
    endfor;
    if release then
      for s : lane_t do
        for v : write_t do
          if entry[e].landed[s][v] & !flushed[v] then
            error "entry released with a write that was never flushed";
          endif;
        endfor;
        undefine macro[e][s];
      endfor;
      clear_entry(entry[e]);
      clear_engine();
    endif;
  endif;

  -- flush grant
  if grant then
    engine.entry := grant_entry;
    engine.cycles := 0;
    entry[grant_entry].flushing := true;
    if READ_SET_DELAY = 0 then
      for s : lane_t do
        engine.read_set[s] := start[grant_entry].written[s];
        engine.to_push[s] := start[grant_entry].written[s];
        engine.done[s] := false;
      endfor;
      engine.state := Reading;
    else
      engine.state := Granted;
    endif;
  elsif engine.state != Idle then
    if engine.cycles = FLUSH_LIMIT then
      error "flush did not finish within the cycle limit";
    endif;
    engine.cycles := engine.cycles + 1;
  endif;

  phase := 1 - phase;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one flush at a time"
  forall x : entry_t do
    entry[x].flushing -> (engine.state != Idle & engine.entry = x)
  endforall;

invariant "one open entry per line"
  forall x : entry_t do
    forall y : entry_t do
      (x != y & entry[x].valid & entry[y].valid & !entry[x].flushing & !entry[y].flushing)
        -> entry[x].line != entry[y].line
    endforall
  endforall;

invariant "every write flushed once the partition is empty"
  (accepted = WRITES & engine.state = Idle &
   forall x : entry_t do !entry[x].valid endforall)
    -> forall v : write_t do flushed[v] endforall;
