-- ============================================================================
-- slot_credit.m: slot ownership and flow control of one slice
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One context is modelled in full. Two full contexts exceed the run time, so
-- the others appear only as packets ahead of it at the read-out (OTHER).
const
  CONTEXTS      : 1;
  SLOTS_PER     : 2;
  SLOTS         : 2;
  SEQ_MOD       : 4;
  COMMIT_AGE    : 5;
  STATUS_STAGES : 4;

  -- L of the count rule, in cycles
  FLOW_LOOP     : 9;

  -- The fabric books one slot by number instead of counting.
  BOOK_BY_SLOT  : false;

type
  context_t : 0..CONTEXTS-1;
  half_t    : 0..SLOTS_PER-1;
  slot_t    : 0..SLOTS-1;
  seq_t     : 0..SEQ_MOD-1;
  age_t     : 1..FLOW_LOOP;
  stage_t   : 1..STATUS_STAGES;
  count_t   : 0..SLOTS;
  credit_t  : -FLOW_LOOP..SLOTS_PER;

  kind_t : enum { NONE, DATA, CONFIG };
  read_t : enum { HOLD, NEXT, OTHER };

  cell_t : record
    kind    : kind_t;
    context : context_t;
    first   : boolean;
    last    : boolean;
    seq     : seq_t;
    bad     : boolean;
    enable  : boolean;
    booked  : half_t;
  end;

  slot_state_t : enum { FREE, OPEN, COMPLETE, READING };

  slot_rec_t : record
    state  : slot_state_t;
    behind : boolean;
  end;

var
  -- fabric
  history    : array [age_t] of cell_t;
  next_seq   : array [context_t] of seq_t;
  in_packet  : array [context_t] of boolean;
  losses     : array [context_t] of seq_t;
  overbooked : boolean;

  -- context table
  enabled    : array [context_t] of boolean;
  opened     : array [context_t] of slot_t;
  expected   : array [context_t] of seq_t;
  fresh      : array [context_t] of boolean;

  -- slots and read-out
  slot       : array [slot_t] of slot_rec_t;
  queue      : array [slot_t] of slot_t;
  queued     : count_t;
  busy       : boolean;
  other      : boolean;
  reading    : slot_t;

  -- status path: slice output, top status, top output, macro sample
  flags      : array [stage_t] of array [slot_t] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function SlotOf(c : context_t; h : half_t) : slot_t;
begin
  return c * SLOTS_PER + h;
end;

function OwnerOf(s : slot_t) : context_t;
begin
  return s / SLOTS_PER;
end;

function CanLaunch() : boolean;
begin
  return history[1].kind = NONE & history[2].kind = NONE;
end;

function StartsSent(c : context_t) : 0..FLOW_LOOP;
var n : 0..FLOW_LOOP;
begin
  n := 0;
  for i : age_t do
    if history[i].kind = DATA & history[i].context = c & history[i].first then
      n := n + 1;
    end;
  end;
  return n;
end;

function Credit(c : context_t) : credit_t;
var n : credit_t;
begin
  n := 0;
  for h : half_t do
    if flags[STATUS_STAGES][SlotOf(c, h)] then
      n := n + 1;
    end;
  end;
  return n - StartsSent(c);
end;

function Booked(c : context_t; h : half_t) : boolean;
begin
  return exists i : age_t do
    history[i].kind = DATA & history[i].context = c & history[i].first & history[i].booked = h
  end;
end;

function StartAllowed(c : context_t; h : half_t) : boolean;
begin
  if BOOK_BY_SLOT then
    return flags[STATUS_STAGES][SlotOf(c, h)] & !Booked(c, h);
  else
    return Credit(c) >= 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Context table and slots
-- ----------------------------------------------------------------------------

procedure Close(c : context_t);
begin
  undefine opened[c];
  undefine expected[c];
  undefine fresh[c];
end;

procedure DropOpen(c : context_t);
var s : slot_t;
begin
  if !isundefined(opened[c]) then
    s := opened[c];
    assert slot[s].state = OPEN "drop of a slot that is not open";
    slot[s].state := FREE;
    Close(c);
  end;
end;

procedure Complete(s : slot_t);
var c : context_t;
    older : boolean;
begin
  assert slot[s].state = OPEN "completion of a slot that is not open";
  c := OwnerOf(s);
  older := false;
  for h : half_t do
    if SlotOf(c, h) != s & slot[SlotOf(c, h)].state = COMPLETE then
      older := true;
    end;
  end;
  slot[s].state := COMPLETE;
  slot[s].behind := older;
  assert queued < SLOTS "completion queue overflow";
  queue[queued] := s;
  queued := queued + 1;
end;

procedure Leave();
var s : slot_t;
    c : context_t;
begin
  s := queue[0];
  for i := 1 to SLOTS - 1 do
    if i < queued then
      queue[i - 1] := queue[i];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];

  assert slot[s].state = COMPLETE "read-out of a slot that is not complete";
  assert !slot[s].behind "packets of one context leave out of order";
  slot[s].state := READING;
  undefine slot[s].behind;
  c := OwnerOf(s);
  for h : half_t do
    if slot[SlotOf(c, h)].state = COMPLETE then
      slot[SlotOf(c, h)].behind := false;
    end;
  end;
  busy := true;
  other := false;
  reading := s;
end;

procedure CommitData(cell : cell_t);
var c : context_t;
    s : slot_t;
    found : boolean;
begin
  c := cell.context;

  -- discarded cells leave no trace
  if cell.bad | !enabled[c] then
    if !isundefined(opened[c]) then
      fresh[c] := false;
    end;
    return;
  end;

  -- gap and start drop the open packet
  if !isundefined(opened[c]) then
    if cell.seq != expected[c] | cell.first then
      DropOpen(c);
    end;
  end;

  -- start takes the lower free slot
  if cell.first then
    found := false;
    for h : half_t do
      if !found & slot[SlotOf(c, h)].state = FREE then
        s := SlotOf(c, h);
        found := true;
      end;
    end;
    if !found then
      assert overbooked "start dropped for want of a slot";
      return;
    end;
    slot[s].state := OPEN;
    opened[c] := s;
    fresh[c] := true;
  else
    if isundefined(opened[c]) then
      return;
    end;
    assert fresh[c] "cells of two packets joined";
  end;

  -- append
  if cell.last then
    Complete(opened[c]);
    Close(c);
  else
    expected[c] := (cell.seq + 1) % SEQ_MOD;
  end;
end;

procedure CommitConfig(cell : cell_t);
begin
  if cell.enable then
    enabled[cell.context] := true;
  else
    DropOpen(cell.context);
    enabled[cell.context] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure Cycle(cell : cell_t; read : read_t);
var freed : slot_t;
    finished : boolean;
begin
  -- status path
  for i := STATUS_STAGES to 2 by -1 do
    flags[i] := flags[i - 1];
  end;
  for s : slot_t do
    flags[1][s] := slot[s].state = FREE & enabled[OwnerOf(s)];
  end;

  -- read-out, where OTHER stands for a packet of another context
  finished := false;
  if busy & read != HOLD then
    if !other then
      freed := reading;
      finished := true;
    end;
    busy := false;
    undefine other;
    undefine reading;
  end;
  if read = NEXT & queued > 0 then
    Leave();
  elsif read = OTHER then
    busy := true;
    other := true;
  end;

  -- commit of the cell launched COMMIT_AGE edges ago
  switch history[COMMIT_AGE].kind
    case DATA:
      CommitData(history[COMMIT_AGE]);
    case CONFIG:
      CommitConfig(history[COMMIT_AGE]);
    else
  endswitch;

  -- The slot is released after the commit, so a start at this edge still sees it held.
  if finished then
    assert slot[freed].state = READING "free of a slot that is not being read";
    slot[freed].state := FREE;
  end;

  -- fabric side
  if cell.kind = DATA then
    if cell.bad then
      losses[cell.context] := losses[cell.context] + 1;
    else
      losses[cell.context] := 0;
    end;
    next_seq[cell.context] := (cell.seq + 1) % SEQ_MOD;
    in_packet[cell.context] := cell.first & !cell.last;
  end;

  -- launch history, only the starts kept once committed
  for i := FLOW_LOOP to 2 by -1 do
    history[i] := history[i - 1];
  end;
  history[1] := cell;
  if FLOW_LOOP > COMMIT_AGE then
    if history[COMMIT_AGE + 1].kind = DATA & history[COMMIT_AGE + 1].first then
      undefine history[COMMIT_AGE + 1].last;
      undefine history[COMMIT_AGE + 1].seq;
      undefine history[COMMIT_AGE + 1].bad;
    else
      undefine history[COMMIT_AGE + 1];
      history[COMMIT_AGE + 1].kind := NONE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  undefine history;
  for i : age_t do
    history[i].kind := NONE;
  end;
  for c : context_t do
    next_seq[c] := 0;
    in_packet[c] := false;
    losses[c] := 0;
    enabled[c] := true;
    Close(c);
  end;
  overbooked := false;

  undefine slot;
  for s : slot_t do
    slot[s].state := FREE;
  end;
  undefine queue;
  queued := 0;
  busy := false;
  undefine other;
  undefine reading;

  for i : stage_t do
    for s : slot_t do
      flags[i][s] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric and read-out choices, one rule per edge
-- ----------------------------------------------------------------------------

ruleset read : read_t do
  rule "idle cycle"
    read != NEXT | busy | queued > 0
  ==>
  var cell : cell_t;
  begin
    undefine cell;
    cell.kind := NONE;
    Cycle(cell, read);
  end;
end;

-- Fewer than SEQ_MOD cells of a context are lost in a row, since a longer run
-- would alias the sequence number.
ruleset c : context_t; first : boolean; last : boolean; bad : boolean; h : half_t; read : read_t do
  rule "data cell"
    (read != NEXT | busy | queued > 0) & CanLaunch() & (first | last) & (!first -> in_packet[c])
    & (bad -> losses[c] < SEQ_MOD - 1)
    & (first -> StartAllowed(c, h))
    & ((BOOK_BY_SLOT & first) | h = 0)
  ==>
  var cell : cell_t;
  begin
    undefine cell;
    cell.kind := DATA;
    cell.context := c;
    cell.first := first;
    cell.last := last;
    cell.seq := next_seq[c];
    cell.bad := bad;
    if BOOK_BY_SLOT & first then
      cell.booked := h;
    end;
    Cycle(cell, read);
  end;
end;

-- A misbehaving fabric may break the rule once, so that a start with no free slot is explored.
ruleset c : context_t; last : boolean; read : read_t do
  rule "start against the rule"
    (read != NEXT | busy | queued > 0) & CanLaunch() & !overbooked
    & !(exists h : half_t do StartAllowed(c, h) end)
  ==>
  var cell : cell_t;
  begin
    undefine cell;
    cell.kind := DATA;
    cell.context := c;
    cell.first := true;
    cell.last := last;
    cell.seq := next_seq[c];
    cell.bad := false;
    if BOOK_BY_SLOT then
      cell.booked := 0;
    end;
    overbooked := true;
    Cycle(cell, read);
  end;
end;

ruleset c : context_t; enable : boolean; read : read_t do
  rule "configuration cell"
    (read != NEXT | busy | queued > 0) & CanLaunch()
  ==>
  var cell : cell_t;
  begin
    undefine cell;
    cell.kind := CONFIG;
    cell.context := c;
    cell.enable := enable;
    Cycle(cell, read);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "slot owned once"
  forall s : slot_t do
    (slot[s].state = OPEN)
      = (!isundefined(opened[OwnerOf(s)]) & opened[OwnerOf(s)] = s)
  & (slot[s].state = READING)
      = (busy & !other & reading = s)
  & (slot[s].state = COMPLETE)
      = (exists i : slot_t do i < queued & queue[i] = s end)
  end;

invariant "queue entries distinct"
  forall i : slot_t do forall j : slot_t do
    (i < j & j < queued) -> queue[i] != queue[j]
  end end;

liveness "slice can drain"
  queued = 0 & !busy & forall s : slot_t do slot[s].state = FREE end;

ruleset c : context_t do
  liveness "context can open a packet"
    !isundefined(opened[c])
end;
