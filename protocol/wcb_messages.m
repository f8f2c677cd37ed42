-- ============================================================================
-- wcb_messages.m : flush, upward port and power-off messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variant switches
-- ----------------------------------------------------------------------------

const
  PARTS       : 2;
  ENTRIES     : 2;
  LINES       : 2;
  SECTORS     : 2;
  WRITES      : 2;
  FIFO_BEATS  : 3;
  CREDIT_INIT : 1;
  HIGH_WATER  : 2;
  SLEEPS      : 1;

  -- The broken variants built by model.mk override these three.
  IDLE_NEEDS_HOLD     : true;
  POWER_DRAIN_ON_IDLE : true;
  CANDIDATE_LATCHED   : true;

type
  part_t   : 0..PARTS-1;
  entry_t  : 0..ENTRIES-1;
  line_t   : 0..LINES-1;
  sector_t : 0..SECTORS-1;
  write_t  : 1..WRITES;
  wcount_t : 0..WRITES;
  bits_t   : array [write_t] of boolean;

  write_rec : record
    port   : part_t;
    line   : line_t;
    sector : sector_t;
    whole  : boolean;
  end;

  entry_state_t : enum { Free, Open, Flushing };

  entry_rec : record
    state   : entry_state_t;
    line    : line_t;
    rank    : entry_t;
    aged    : boolean;
    written : array [sector_t] of boolean;
    full    : array [sector_t] of boolean;
    content : array [sector_t] of bits_t;
  end;

  flush_state_t : enum { NoFlush, Granted, Ready, Sending };

  part_rec : record
    ready     : boolean;
    hold_seen : boolean;
    idle      : boolean;
    input     : wcount_t;
    entry     : array [entry_t] of entry_rec;
    cand      : boolean;
    cand_entry : entry_t;
    flush     : flush_state_t;
    line      : line_t;
    buffer    : array [sector_t] of bits_t;
    beats     : array [sector_t] of boolean;
    isolated  : boolean;
  end;

  beat_rec : record
    port   : part_t;
    line   : line_t;
    ids    : bits_t;
    last   : boolean;
  end;

  power_state_t : enum { Awake, Draining, OffRequested, RailLow };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- crossbar and writes
  xb        : array [part_t] of wcount_t;
  issued    : wcount_t;
  write     : array [write_t] of write_rec;
  delivered : bits_t;

  -- partitions
  part      : array [part_t] of part_rec;

  -- messages between partitions and top, one slot each
  grant_msg : array [part_t] of boolean;
  send_msg  : array [part_t] of boolean;
  beat_msg  : array [part_t] of boolean;
  beat_data : array [part_t] of beat_rec;

  -- scheduler and FIFO
  queue      : array [part_t] of part_t;
  queued     : 0..PARTS;
  streaming  : boolean;
  reserved   : 0..FIFO_BEATS;
  used       : 0..SECTORS;
  fifo       : array [0..FIFO_BEATS-1] of beat_rec;
  fifo_count : 0..FIFO_BEATS;
  credits    : 0..CREDIT_INIT;
  in_l2      : 0..CREDIT_INIT;
  flush_flag  : boolean;
  flush_done  : boolean;
  power_drain : boolean;

  -- upward receiver
  line_open : boolean;
  line_ids  : bits_t;
  line_port : part_t;
  line_addr : line_t;

  -- power controller and chip side
  power      : power_state_t;
  sleep_req  : boolean;
  off_req    : boolean;
  rail_good  : boolean;
  sleeps     : 0..SLEEPS;
  age_enable : boolean;
  strict     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_bits(var bits : bits_t);
begin
  for w : write_t do
    bits[w] := false;
  endfor;
end;

function no_bits(bits : bits_t) : boolean;
begin
  return forall w : write_t do !bits[w] endforall;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.state := Free;
  undefine e.line;
  undefine e.rank;
  e.aged := false;
  for s : sector_t do
    e.written[s] := false;
    e.full[s] := false;
    clear_bits(e.content[s]);
  endfor;
end;

procedure clear_part(p : part_t);
begin
  part[p].input := 0;
  for e : entry_t do
    clear_entry(part[p].entry[e]);
  endfor;
  part[p].cand := false;
  undefine part[p].cand_entry;
  part[p].flush := NoFlush;
  undefine part[p].line;
  for s : sector_t do
    clear_bits(part[p].buffer[s]);
    part[p].beats[s] := false;
  endfor;
end;

function occupancy(p : part_t) : 0..ENTRIES;
var
  n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if part[p].entry[e].state != Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function holds_writes(p : part_t) : boolean;
begin
  if part[p].input != 0 then
    return true;
  endif;
  for e : entry_t do
    if part[p].entry[e].state != Free then
      return true;
    endif;
  endfor;
  for s : sector_t do
    if part[p].beats[s] then
      return true;
    endif;
  endfor;
  return false;
end;

function drain_asserted(p : part_t) : boolean;
begin
  return flush_flag | power_drain;
end;

function hold_asserted(p : part_t) : boolean;
begin
  return power = Draining;
end;

function granted(p : part_t) : boolean;
begin
  return exists k : part_t do k < queued & queue[k] = p endexists;
end;

-- st_idle: the write accepted in the cycle hold rose is still in the input
-- register until hold has been registered, so idle waits for hold_seen.
function idle(p : part_t) : boolean;
begin
  return (part[p].hold_seen | !IDLE_NEEDS_HOLD) & !holds_writes(p) &
         part[p].flush = NoFlush & !part[p].cand;
end;

-- Candidate order: oldest past the age limit, a full entry, the oldest at
-- the high-water mark, the oldest under drain.  ENTRIES means none.
function candidate(p : part_t) : 0..ENTRIES;
var
  best : 0..ENTRIES;
begin
  best := ENTRIES;
  for e : entry_t do
    if part[p].entry[e].state = Open & part[p].entry[e].aged then
      if best = ENTRIES then
        best := e;
      elsif part[p].entry[e].rank < part[p].entry[best].rank then
        best := e;
      endif;
    endif;
  endfor;
  if best != ENTRIES then
    return best;
  endif;

  for e : entry_t do
    if best = ENTRIES & part[p].entry[e].state = Open then
      if forall s : sector_t do part[p].entry[e].full[s] endforall then
        best := e;
      endif;
    endif;
  endfor;
  if best != ENTRIES then
    return best;
  endif;

  if occupancy(p) >= HIGH_WATER | drain_asserted(p) then
    for e : entry_t do
      if part[p].entry[e].state = Open then
        if best = ENTRIES then
          best := e;
        elsif part[p].entry[e].rank < part[p].entry[best].rank then
          best := e;
        endif;
      endif;
    endfor;
  endif;
  return best;
end;

procedure release_entry(p : part_t; e : entry_t);
begin
  for x : entry_t do
    if x != e & part[p].entry[x].state != Free then
      if part[p].entry[x].rank > part[p].entry[e].rank then
        part[p].entry[x].rank := part[p].entry[x].rank - 1;
      endif;
    endif;
  endfor;
  clear_entry(part[p].entry[e]);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- A strict chip never withdraws pm_sleep_req before pm_off_req, and its
-- software writes no flush command while pm_sleep_req is high.  Either way
-- software writes one flush command once every write has been accepted, so
-- that a write parked below every flush reason still has a way out.
ruleset with_age : boolean; with_strict : boolean do
startstate "reset"
begin
  for p : part_t do
    xb[p] := 0;
    part[p].ready := true;
    part[p].hold_seen := false;
    part[p].idle := false;
    part[p].isolated := false;
    clear_part(p);
    grant_msg[p] := false;
    send_msg[p] := false;
    beat_msg[p] := false;
    undefine beat_data[p];
    undefine queue[p];
  endfor;
  issued := 0;
  undefine write;
  clear_bits(delivered);
  queued := 0;
  streaming := false;
  reserved := 0;
  used := 0;
  undefine fifo;
  fifo_count := 0;
  credits := CREDIT_INIT;
  in_l2 := 0;
  flush_flag := false;
  flush_done := false;
  power_drain := false;
  line_open := false;
  clear_bits(line_ids);
  undefine line_port;
  undefine line_addr;
  power := Awake;
  sleep_req := false;
  off_req := false;
  rail_good := true;
  sleeps := 0;
  age_enable := with_age;
  strict := with_strict;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Crossbar
-- ----------------------------------------------------------------------------

ruleset p : part_t; l : line_t; s : sector_t; whole : boolean do
rule "crossbar offers a write"
  xb[p] = 0 & issued < WRITES
==>
begin
  issued := issued + 1;
  write[issued].port := p;
  write[issued].line := l;
  write[issued].sector := s;
  write[issued].whole := whole;
  xb[p] := issued;
end;
endruleset;

ruleset p : part_t do
rule "partition accepts a write"
  xb[p] != 0 & part[p].ready & !part[p].isolated & part[p].input = 0
==>
begin
  cover hold_asserted(p) & !part[p].hold_seen "write accepted in the cycle hold rose";
  part[p].input := xb[p];
  xb[p] := 0;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

ruleset p : part_t do
rule "partition registers hold"
  !part[p].isolated & part[p].hold_seen != hold_asserted(p)
==>
begin
  part[p].hold_seen := hold_asserted(p);
  part[p].ready := !hold_asserted(p);
  if !hold_asserted(p) then
    part[p].idle := false;
  endif;
end;
endruleset;

-- st_idle is a register, so the controller sees the state of an earlier cycle.
ruleset p : part_t do
rule "partition updates st_idle"
  !part[p].isolated & part[p].idle != idle(p)
==>
begin
  part[p].idle := idle(p);
end;
endruleset;

ruleset p : part_t do
rule "line match or allocation"
  !part[p].isolated & part[p].input != 0
==>
var
  w     : write_t;
  found : boolean;
  e     : entry_t;
begin
  w := part[p].input;
  found := false;
  for x : entry_t do
    if !found & part[p].entry[x].state = Open then
      if part[p].entry[x].line = write[w].line then
        e := x;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    cover exists x : entry_t do
      part[p].entry[x].state = Flushing & part[p].entry[x].line = write[w].line
    endexists "second entry for a line that is flushing";
    for x : entry_t do
      if !found & part[p].entry[x].state = Free then
        e := x;
        found := true;
        part[p].entry[x].state := Open;
        part[p].entry[x].line := write[w].line;
        part[p].entry[x].rank := occupancy(p) - 1;
      endif;
    endfor;
  endif;
  if found then
    part[p].entry[e].written[write[w].sector] := true;
    if write[w].whole then
      part[p].entry[e].full[write[w].sector] := true;
    endif;
    part[p].entry[e].content[write[w].sector][w] := true;
    part[p].input := 0;
  endif;
end;
endruleset;

-- Ages rise together, so an entry passes the limit only after every older one.
ruleset p : part_t; e : entry_t do
rule "entry passes the age limit"
  age_enable & !part[p].isolated & part[p].entry[e].state != Free & !part[p].entry[e].aged &
  forall x : entry_t do
    (part[p].entry[x].state != Free & part[p].entry[x].rank < part[p].entry[e].rank)
      -> part[p].entry[x].aged
  endforall
==>
begin
  part[p].entry[e].aged := true;
end;
endruleset;

ruleset p : part_t do
rule "partition offers a flush candidate"
  !part[p].isolated & !part[p].cand & part[p].flush = NoFlush & candidate(p) != ENTRIES
==>
begin
  part[p].cand := true;
  part[p].cand_entry := candidate(p);
end;
endruleset;

ruleset p : part_t do
rule "partition takes a grant"
  grant_msg[p]
==>
var
  e : 0..ENTRIES;
begin
  grant_msg[p] := false;
  if part[p].isolated then
    error "grant sent to an isolated partition";
  endif;
  if !part[p].cand | part[p].flush != NoFlush then
    error "grant without a candidate";
  endif;
  -- The reason behind fq_cand can go away while the grant is in flight (a
  -- withdrawn sleep request ends the drain), so the offered entry is latched.
  if CANDIDATE_LATCHED then
    e := part[p].cand_entry;
  else
    e := candidate(p);
  endif;
  if e = ENTRIES then
    error "grant with no entry to flush";
  endif;
  if part[p].entry[e].state != Open then
    error "grant for an entry that is not open";
  endif;
  part[p].cand := false;
  undefine part[p].cand_entry;
  part[p].entry[e].state := Flushing;
  part[p].line := part[p].entry[e].line;
  part[p].flush := Granted;
end;
endruleset;

-- Lane ordering puts every write matched before the flushing bit ahead of the
-- flush read, so the read set and the data are taken in one step here.
ruleset p : part_t; e : entry_t do
rule "flush reads and release"
  !part[p].isolated & part[p].flush = Granted & part[p].entry[e].state = Flushing
==>
begin
  for s : sector_t do
    part[p].beats[s] := part[p].entry[e].written[s];
    part[p].buffer[s] := part[p].entry[e].content[s];
  endfor;
  release_entry(p, e);
  part[p].flush := Ready;
end;
endruleset;

ruleset p : part_t do
rule "partition takes send"
  send_msg[p]
==>
begin
  send_msg[p] := false;
  if part[p].isolated | part[p].flush != Ready then
    error "send while no line is ready";
  endif;
  part[p].flush := Sending;
end;
endruleset;

ruleset p : part_t; s : sector_t do
rule "partition sends a beat"
  !part[p].isolated & part[p].flush = Sending & !beat_msg[p] & part[p].beats[s] &
  forall x : sector_t do x < s -> !part[p].beats[x] endforall
==>
begin
  beat_msg[p] := true;
  beat_data[p].port := p;
  beat_data[p].line := part[p].line;
  beat_data[p].ids := part[p].buffer[s];
  beat_data[p].last := forall x : sector_t do x > s -> !part[p].beats[x] endforall;
  part[p].beats[s] := false;
  clear_bits(part[p].buffer[s]);
  if beat_data[p].last then
    part[p].flush := NoFlush;
    undefine part[p].line;
  endif;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Scheduler and FIFO
-- ----------------------------------------------------------------------------

ruleset p : part_t do
rule "scheduler grants"
  part[p].cand & !part[p].isolated & !granted(p) & !grant_msg[p] &
  FIFO_BEATS - fifo_count - reserved >= SECTORS
==>
begin
  grant_msg[p] := true;
  queue[queued] := p;
  queued := queued + 1;
  reserved := reserved + SECTORS;
end;
endruleset;

rule "scheduler sends the head of the grant queue"
  queued > 0 & !streaming & part[queue[0]].flush = Ready & !send_msg[queue[0]]
==>
begin
  send_msg[queue[0]] := true;
  streaming := true;
end;

ruleset p : part_t do
rule "FIFO takes a beat"
  beat_msg[p]
==>
begin
  beat_msg[p] := false;
  if !streaming | queued = 0 then
    error "beat while no line is sending";
  endif;
  if queue[0] != p then
    error "beat from a partition out of grant order";
  endif;
  if reserved = 0 | fifo_count = FIFO_BEATS then
    error "beat without FIFO space";
  endif;
  fifo[fifo_count] := beat_data[p];
  fifo_count := fifo_count + 1;
  reserved := reserved - 1;
  used := used + 1;
  if beat_data[p].last then
    -- unused reservation goes back at the last beat
    reserved := reserved - (SECTORS - used);
    used := 0;
    for k : part_t do
      if k + 1 < queued then
        queue[k] := queue[k + 1];
      endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
    streaming := false;
  endif;
  undefine beat_data[p];
end;
endruleset;

rule "register flush command"
  !flush_done & !flush_flag & !(strict & sleep_req) & issued = WRITES &
  forall p : part_t do xb[p] = 0 & part[p].input = 0 endforall
==>
begin
  flush_flag := true;
  flush_done := true;
end;

rule "drain flag clears"
  (flush_flag | (power_drain & !POWER_DRAIN_ON_IDLE)) & queued = 0 &
  forall p : part_t do occupancy(p) = 0 endforall
==>
begin
  flush_flag := false;
  if !POWER_DRAIN_ON_IDLE then
    power_drain := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Upward port
-- ----------------------------------------------------------------------------

rule "upward beat"
  fifo_count > 0 & credits > 0
==>
var
  beat : beat_rec;
begin
  beat := fifo[0];
  for k : 0..FIFO_BEATS-2 do
    if k + 1 < fifo_count then
      fifo[k] := fifo[k + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  credits := credits - 1;
  in_l2 := in_l2 + 1;

  if line_open & (line_port != beat.port | line_addr != beat.line) then
    error "beats of two lines interleaved";
  endif;
  for w : write_t do
    if beat.ids[w] then
      if delivered[w] then
        error "write delivered twice";
      endif;
      delivered[w] := true;
      line_ids[w] := true;
    endif;
  endfor;
  line_open := true;
  line_port := beat.port;
  line_addr := beat.line;

  -- an older write of the same line and port must not still be inside
  if beat.last then
    for w : write_t do
      if line_ids[w] then
        for v : write_t do
          if v < w & !delivered[v] then
            if write[v].port = beat.port & write[v].line = beat.line then
              error "younger entry of a line drained before an older one";
            endif;
          endif;
        endfor;
      endif;
    endfor;
    line_open := false;
    clear_bits(line_ids);
    undefine line_port;
    undefine line_addr;
  endif;
end;

rule "L2 returns a credit"
  in_l2 > 0
==>
begin
  if credits = CREDIT_INIT then
    error "credit returned beyond the initial count";
  endif;
  in_l2 := in_l2 - 1;
  credits := credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Power controller
-- ----------------------------------------------------------------------------

rule "controller starts the drain"
  power = Awake & sleep_req
==>
begin
  power := Draining;
  power_drain := true;
end;

rule "sleep request withdrawn during the drain"
  power = Draining & !sleep_req
==>
begin
  cover true "sleep request withdrawn during the drain";
  power := Awake;
  power_drain := false;
end;

-- Withdrawal is honoured only while draining.  Isolation, partition reset and
-- pm_off_req are one step, so no withdrawal can fall between them.
rule "controller isolates and requests off"
  power = Draining & sleep_req &
  forall p : part_t do part[p].idle endforall
==>
begin
  for p : part_t do
    if holds_writes(p) then
      error "write lost at partition reset";
    endif;
    part[p].isolated := true;
    part[p].ready := false;
    part[p].hold_seen := false;
    part[p].idle := false;
    clear_part(p);
  endfor;
  power_drain := false;
  power := OffRequested;
  off_req := true;
end;

rule "controller sees the rail low"
  power = OffRequested & !rail_good
==>
begin
  power := RailLow;
end;

rule "controller powers on"
  power = RailLow & !sleep_req & rail_good
==>
begin
  cover true "power cycle completed";
  off_req := false;
  for p : part_t do
    part[p].isolated := false;
    part[p].ready := true;
  endfor;
  power := Awake;
end;

-- ----------------------------------------------------------------------------
-- Chip power switch
-- ----------------------------------------------------------------------------

rule "chip raises pm_sleep_req"
  !sleep_req & sleeps < SLEEPS & power = Awake
==>
begin
  sleep_req := true;
  sleeps := sleeps + 1;
end;

rule "chip lowers pm_sleep_req"
  sleep_req & ((!off_req & !strict) | (off_req & !rail_good))
==>
begin
  sleep_req := false;
end;

rule "switch turns the rail off"
  off_req & rail_good
==>
begin
  rail_good := false;
end;

rule "switch turns the rail on"
  !rail_good & !sleep_req
==>
begin
  if power != RailLow & power != OffRequested then
    error "rail good while the controller expects no power-on";
  endif;
  rail_good := true;
end;

-- ----------------------------------------------------------------------------
-- End state and properties
-- ----------------------------------------------------------------------------

-- Every path ends, so the checker's stuck-state search finds any deadlock.
-- The one state allowed to stop is the one where every write has left.
rule "quiescent"
  issued = WRITES & fifo_count = 0 & in_l2 = 0 & power = Awake & !sleep_req &
  forall w : write_t do delivered[w] endforall
==>
begin
end;

invariant "readies low while holding or isolated"
  forall p : part_t do
    (part[p].hold_seen | part[p].isolated) -> !part[p].ready
  endforall;

invariant "credits conserved"
  credits + in_l2 = CREDIT_INIT;

invariant "reservation covers every granted line"
  fifo_count + reserved <= FIFO_BEATS;
