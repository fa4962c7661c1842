-- ============================================================================
-- write_pipeline.m: slice write pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- A word is 2 bytes, a line one word in each of 2 banks, a slot 2 lines. A cell
-- carries 1 to 3 payload bytes, payload byte k in beat k. One context with its
-- two slots is modelled, since slot reuse needs both and a second context only
-- adds table entries.
const
  CONTEXTS    : 1;
  SLOTS_PER   : 2;
  SLOTS       : 2;
  WORD_BYTES  : 2;
  BANKS       : 2;
  LINE_BYTES  : 4;
  SLOT_BYTES  : 8;
  SLOT_WORDS  : 4;
  SLOT_LINES  : 2;
  CELL_BYTES  : 3;
  WINDOW      : 4;
  SEQ_MOD     : 2;

  -- Read-out back-pressure and parity errors together exceed the run time, so
  -- they are checked in separate runs.
  READ_STALLS      : false;
  PARITY_ERRORS    : true;

  -- Commit the context state only when all three beats passed parity.
  COMMIT_ALL_BEATS : true;

type
  context_t : 0..CONTEXTS-1;
  half_t    : 0..SLOTS_PER-1;
  slot_t    : 0..SLOTS-1;
  seq_t     : 0..SEQ_MOD-1;
  tag_t     : 0..1;
  beat_t    : 0..2;
  parity_t  : 0..3;          -- beat that fails parity, 3 for none
  length_t  : 1..CELL_BYTES;
  pos_t     : 0..SLOT_BYTES;
  addr_t    : 0..SLOT_BYTES-1;
  word_t    : 0..SLOT_WORDS-1;
  window_t  : 0..WINDOW-1;
  lane_t    : 0..WORD_BYTES-1;
  bank_t    : 0..BANKS-1;
  line_t    : 0..SLOT_LINES-1;
  count_t   : 0..SLOTS;

  byte_t : record
    context : context_t;
    tag     : tag_t;
    pos     : pos_t;
    eop     : boolean;
  end;

  header_t : record
    context : context_t;
    first   : boolean;
    last    : boolean;
    length  : length_t;
    seq     : seq_t;
  end;

  beat_rec_t : record
    valid : boolean;
    index : beat_t;
    ok    : boolean;
    data  : byte_t;
    head  : header_t;
  end;

  assembly_t : record
    valid : boolean;
    head  : header_t;
    ok    : boolean;
    data  : array [0..1] of byte_t;
  end;

  entry_t : record
    open     : boolean;
    slot     : slot_t;
    pointer  : pos_t;
    expected : seq_t;
  end;

  decision_t : record
    valid    : boolean;
    context  : context_t;
    slot     : slot_t;
    pointer  : pos_t;
    length   : length_t;
    complete : boolean;
  end;

  rotated_t : record
    valid    : boolean;
    context  : context_t;
    slot     : slot_t;
    base     : word_t;
    offset   : lane_t;
    length   : length_t;
    complete : boolean;
    total    : pos_t;
    window   : array [window_t] of byte_t;
  end;

  word_rec_t : record
    valid : boolean;
    index : word_t;
    data  : array [lane_t] of byte_t;
  end;

  op_t : enum { IDLE, WRITE, READ };

  request_t : record
    op     : op_t;
    slot   : slot_t;
    word   : array [bank_t] of word_rec_t;
    line   : line_t;
    length : pos_t;
    final  : boolean;
  end;

  slot_state_t : enum { FREE, OPEN, COMPLETE, READING };

  slot_rec_t : record
    state  : slot_state_t;
    behind : boolean;
    tag    : tag_t;
  end;

  done_t : record
    slot   : slot_t;
    length : pos_t;
  end;

  reader_t : record
    active : boolean;
    slot   : slot_t;
    length : pos_t;
    next   : line_t;
  end;

  sending_t : record
    active : boolean;
    index  : beat_t;
    head   : header_t;
    bad    : parity_t;
    data   : array [beat_t] of byte_t;
  end;

  source_t : record
    in_packet : boolean;
    pos       : pos_t;
    tag       : tag_t;
    seq       : seq_t;
    losses    : seq_t;
  end;

var
  -- fabric
  source    : array [context_t] of source_t;
  sending   : sending_t;

  -- input register, cell assembly and context read
  inreg     : beat_rec_t;
  assembly  : assembly_t;
  snapshot  : entry_t;

  -- context table and held partial words
  table     : array [context_t] of entry_t;
  partial   : array [context_t] of array [lane_t] of byte_t;

  -- write stages
  decision  : decision_t;
  rotated   : rotated_t;
  request   : request_t;

  -- packet buffer and slots
  memory    : array [slot_t] of array [addr_t] of byte_t;
  slot      : array [slot_t] of slot_rec_t;

  -- read-out
  queue     : array [slot_t] of done_t;
  queued    : count_t;
  reader    : reader_t;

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

function Lines(n : pos_t) : 0..SLOT_LINES;
begin
  return (n + LINE_BYTES - 1) / LINE_BYTES;
end;

function Blank(b : byte_t) : boolean;
begin
  return isundefined(b.pos);
end;

procedure Copy(var target : byte_t; source_byte : byte_t);
begin
  if Blank(source_byte) then
    undefine target;
  else
    target := source_byte;
  end;
end;

function SameEntry(a : entry_t; b : entry_t) : boolean;
begin
  if a.open != b.open then
    return false;
  end;
  if !a.open then
    return true;
  end;
  return a.slot = b.slot & a.pointer = b.pointer & a.expected = b.expected;
end;

function ReadWanted() : boolean;
begin
  return reader.active | queued > 0;
end;

-- ----------------------------------------------------------------------------
-- Context table
-- ----------------------------------------------------------------------------

procedure Close(c : context_t);
begin
  table[c].open := false;
  undefine table[c].slot;
  undefine table[c].pointer;
  undefine table[c].expected;
end;

-- A drop rewinds and frees the slot. Its old contents and the held partial
-- word are undefined here so that any later use of them is caught.
procedure Drop(c : context_t);
var s : slot_t;
begin
  s := table[c].slot;
  assert slot[s].state = OPEN "drop of a slot that is not open";
  slot[s].state := FREE;
  undefine memory[s];
  undefine partial[c];
  Close(c);
end;

procedure Commit(last_beat : beat_rec_t);
var c : context_t;
    head : header_t;
    s : slot_t;
    found : boolean;
    clean : boolean;
    taken : boolean;
begin
  head := assembly.head;
  c := head.context;
  assert SameEntry(snapshot, table[c]) "context state changed between read and commit";

  clean := assembly.ok & inreg.ok & last_beat.ok;
  if COMMIT_ALL_BEATS then
    taken := clean;
  else
    taken := assembly.ok;
  end;
  if !taken then
    return;
  end;

  -- gap and start drop the open packet
  if table[c].open then
    if head.seq != table[c].expected | head.first then
      Drop(c);
    end;
  end;

  -- start takes the lower free slot, other cells need an open packet
  if head.first then
    found := false;
    for h : half_t do
      if !found & slot[SlotOf(c, h)].state = FREE then
        s := SlotOf(c, h);
        found := true;
      end;
    end;
    if !found then
      return;
    end;
    slot[s].state := OPEN;
    table[c].open := true;
    table[c].slot := s;
    table[c].pointer := 0;
  elsif !table[c].open then
    return;
  end;

  -- over-length
  if table[c].pointer + head.length > SLOT_BYTES then
    Drop(c);
    return;
  end;

  -- append
  if clean then
    decision.valid := true;
    decision.context := c;
    decision.slot := table[c].slot;
    decision.pointer := table[c].pointer;
    decision.length := head.length;
    decision.complete := head.last;
  end;
  if head.last then
    s := table[c].slot;
    slot[s].state := COMPLETE;
    slot[s].behind := exists h : half_t do
      SlotOf(c, h) != s & slot[SlotOf(c, h)].state = COMPLETE
    end;
    Close(c);
  else
    table[c].pointer := table[c].pointer + head.length;
    table[c].expected := (head.seq + 1) % SEQ_MOD;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rotate and merge
-- ----------------------------------------------------------------------------

procedure Rotate();
var k : 0..CELL_BYTES;
begin
  undefine rotated;
  rotated.valid := false;
  if !decision.valid then
    return;
  end;
  assert inreg.valid & inreg.index = 2 "beat 2 missing at the rotate stage";

  rotated.valid := true;
  rotated.context := decision.context;
  rotated.slot := decision.slot;
  rotated.base := decision.pointer / WORD_BYTES;
  rotated.offset := decision.pointer % WORD_BYTES;
  rotated.length := decision.length;
  rotated.complete := decision.complete;
  rotated.total := decision.pointer + decision.length;
  for k := 0 to CELL_BYTES - 1 do
    if k < decision.length then
      if k < 2 then
        rotated.window[rotated.offset + k] := assembly.data[k];
      else
        rotated.window[rotated.offset + k] := inreg.data;
      end;
    end;
  end;
end;

procedure Merge(var next : request_t; var done : done_t; var finished : boolean);
var c : context_t;
    window : array [window_t] of byte_t;
    last : 0..WINDOW;
    full : 0..WINDOW / WORD_BYTES;
    remain : lane_t;
    b : bank_t;
begin
  finished := false;
  if !rotated.valid then
    return;
  end;
  c := rotated.context;
  window := rotated.window;

  -- held partial word fills the bytes below the offset
  for j : lane_t do
    if j < rotated.offset then
      assert !Blank(partial[c][j]) "held partial word missing";
      window[j] := partial[c][j];
    end;
  end;

  last := rotated.offset + rotated.length;
  full := last / WORD_BYTES;
  remain := last % WORD_BYTES;

  -- full words, and the tail word at the end of the packet
  for i := 0 to WINDOW / WORD_BYTES - 1 do
    if i < full | (i = full & remain > 0 & rotated.complete) then
      assert rotated.base + i < SLOT_WORDS "write past the slot";
      b := (rotated.base + i) % BANKS;
      assert !next.word[b].valid "two words on one bank";
      next.op := WRITE;
      next.slot := rotated.slot;
      next.word[b].valid := true;
      next.word[b].index := rotated.base + i;
      for j : lane_t do
        Copy(next.word[b].data[j], window[i * WORD_BYTES + j]);
      end;
    end;
  end;

  -- keep the partial word for the next cell of the packet
  undefine partial[c];
  if remain > 0 & !rotated.complete then
    for j : lane_t do
      if j < remain then
        partial[c][j] := window[full * WORD_BYTES + j];
      end;
    end;
  end;

  if rotated.complete then
    done.slot := rotated.slot;
    done.length := rotated.total;
    finished := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Banks and read-out
-- ----------------------------------------------------------------------------

procedure WriteWord(s : slot_t; w : word_rec_t);
begin
  assert slot[s].state = OPEN | slot[s].state = COMPLETE "write to a slot that no packet holds";
  for j : lane_t do
    Copy(memory[s][w.index * WORD_BYTES + j], w.data[j]);
  end;
end;

procedure ReadLine(s : slot_t; line : line_t; n : pos_t);
var a : pos_t;
begin
  assert slot[s].state = READING "read of a slot that is not being read";
  for j := 0 to LINE_BYTES - 1 do
    a := line * LINE_BYTES + j;
    if a < n then
      assert !Blank(memory[s][a]) "read-out of a byte that was never written";
      if a = 0 then
        slot[s].tag := memory[s][a].tag;
      end;
      assert memory[s][a].context = OwnerOf(s)
           & memory[s][a].tag = slot[s].tag
           & memory[s][a].pos = a
           & memory[s][a].eop = (a = n - 1)
        "read-out differs from the packet sent";
    end;
  end;
end;

procedure Schedule(var next : request_t);
var s : slot_t;
    c : context_t;
begin
  if !reader.active then
    if queued = 0 then
      return;
    end;
    s := queue[0].slot;
    reader.active := true;
    reader.slot := s;
    reader.length := queue[0].length;
    reader.next := 0;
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
  end;

  next.op := READ;
  next.slot := reader.slot;
  next.line := reader.next;
  next.length := reader.length;
  next.final := reader.next + 1 = Lines(reader.length);
  if next.final then
    undefine reader;
    reader.active := false;
  else
    reader.next := reader.next + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure Tick(incoming : beat_rec_t; stall : boolean);
var next : request_t;
    done : done_t;
    completed : boolean;
    freed : slot_t;
    finished : boolean;
begin
  -- banks perform the request registered at the last edge
  finished := false;
  switch request.op
    case WRITE:
      for b : bank_t do
        if request.word[b].valid then
          WriteWord(request.slot, request.word[b]);
        end;
      end;
    case READ:
      ReadLine(request.slot, request.line, request.length);
      if request.final then
        freed := request.slot;
        finished := true;
      end;
    else
  endswitch;

  -- bank requests: merged words win, reads take the cycles left
  undefine next;
  next.op := IDLE;
  for b : bank_t do
    next.word[b].valid := false;
  end;
  Merge(next, done, completed);
  if next.op = IDLE & !stall then
    Schedule(next);
  end;
  request := next;

  -- completion is eligible from the next edge
  if completed then
    assert queued < SLOTS "completion queue overflow";
    queue[queued] := done;
    queued := queued + 1;
  end;

  Rotate();

  -- commit at the edge that registers beat 2
  undefine decision;
  decision.valid := false;
  if inreg.valid & inreg.index = 1 then
    assert incoming.valid & incoming.index = 2 "cell cut short";
    Commit(incoming);
  end;

  -- The read-out releases its slot after the commit, so a start at this edge still sees it held.
  if finished then
    assert slot[freed].state = READING "free of a slot that is not being read";
    slot[freed].state := FREE;
    undefine slot[freed].tag;
    undefine memory[freed];
  end;

  -- cell assembly and context read
  if inreg.valid & inreg.index = 0 then
    undefine assembly;
    assembly.valid := true;
    assembly.head := inreg.head;
    assembly.ok := inreg.ok;
    Copy(assembly.data[0], inreg.data);
    snapshot := table[inreg.head.context];
  elsif inreg.valid & inreg.index = 1 then
    assembly.ok := assembly.ok & inreg.ok;
    Copy(assembly.data[1], inreg.data);
  else
    undefine assembly;
    assembly.valid := false;
    undefine snapshot;
  end;

  inreg := incoming;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

procedure Beat(var beat : beat_rec_t; k : beat_t);
begin
  undefine beat;
  beat.valid := true;
  beat.index := k;
  beat.ok := sending.bad != k;
  Copy(beat.data, sending.data[k]);
  if k = 0 then
    beat.head := sending.head;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for c : context_t do
    source[c].in_packet := false;
    undefine source[c].pos;
    source[c].tag := 0;
    source[c].seq := 0;
    source[c].losses := 0;
    Close(c);
  end;
  undefine sending;
  sending.active := false;

  undefine inreg;
  inreg.valid := false;
  undefine assembly;
  assembly.valid := false;
  undefine snapshot;
  undefine partial;

  undefine decision;
  decision.valid := false;
  undefine rotated;
  rotated.valid := false;
  undefine request;
  request.op := IDLE;

  undefine memory;
  undefine slot;
  for s : slot_t do
    slot[s].state := FREE;
  end;
  undefine queue;
  queued := 0;
  undefine reader;
  reader.active := false;
end;

-- ----------------------------------------------------------------------------
-- Rules, one per edge
-- ----------------------------------------------------------------------------

ruleset stall : boolean do
  rule "idle beat"
    !sending.active & (stall -> READ_STALLS & ReadWanted())
  ==>
  var beat : beat_rec_t;
  begin
    undefine beat;
    beat.valid := false;
    Tick(beat, stall);
  end;
end;

ruleset stall : boolean do
  rule "next beat"
    sending.active & (stall -> READ_STALLS & ReadWanted())
  ==>
  var beat : beat_rec_t;
  begin
    Beat(beat, sending.index);
    if sending.index = 2 then
      undefine sending;
      sending.active := false;
    else
      sending.index := sending.index + 1;
    end;
    Tick(beat, stall);
  end;
end;

-- Fewer than SEQ_MOD cells of a context are lost in a row, since a longer run
-- would alias the sequence number.
ruleset c : context_t; first : boolean; last : boolean; length : length_t; bad : parity_t; stall : boolean do
  rule "cell beat 0"
    !sending.active & (stall -> READ_STALLS & ReadWanted())
    & (first | source[c].in_packet)
    & (bad != 3 -> PARITY_ERRORS & source[c].losses < SEQ_MOD - 1)
    & (first -> (length <= SLOT_BYTES))
    & (!first -> (last -> source[c].pos + length <= SLOT_BYTES + 1)
               & (!last -> source[c].pos + length <= SLOT_BYTES))
  ==>
  var beat : beat_rec_t;
      base : pos_t;
  begin
    if first then
      source[c].tag := 1 - source[c].tag;
      base := 0;
    else
      base := source[c].pos;
    end;

    undefine sending;
    sending.active := true;
    sending.index := 1;
    sending.head.context := c;
    sending.head.first := first;
    sending.head.last := last;
    sending.head.length := length;
    sending.head.seq := source[c].seq;
    sending.bad := bad;
    for k : beat_t do
      if k < length then
        sending.data[k].context := c;
        sending.data[k].tag := source[c].tag;
        sending.data[k].pos := base + k;
        sending.data[k].eop := last & k = length - 1;
      end;
    end;

    source[c].seq := (source[c].seq + 1) % SEQ_MOD;
    if bad != 3 then
      source[c].losses := source[c].losses + 1;
    else
      source[c].losses := 0;
    end;
    source[c].in_packet := !last;
    if last then
      undefine source[c].pos;
    else
      source[c].pos := base + length;
    end;

    Beat(beat, 0);
    Tick(beat, stall);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "slot owned once"
  forall s : slot_t do
    (slot[s].state = OPEN)
      = (table[OwnerOf(s)].open & table[OwnerOf(s)].slot = s)
  & (slot[s].state = READING)
      = ((reader.active & reader.slot = s)
         | (request.op = READ & request.final & request.slot = s))
  & (slot[s].state = COMPLETE)
      = ((exists i : slot_t do i < queued & queue[i].slot = s end)
         | (decision.valid & decision.complete & decision.slot = s)
         | (rotated.valid & rotated.complete & rotated.slot = s))
  end;

liveness "slice can drain"
  queued = 0 & !reader.active & request.op = IDLE & !decision.valid & !rotated.valid
  & forall s : slot_t do slot[s].state = FREE end;
