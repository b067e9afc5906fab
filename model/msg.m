-- sbuf segment and row messages

const
  LANES: 2;
  ENGINES: 2;
  ROWS: 2;
  SEGS: 3;
  SLOTS: 2;
  WORDS: 2;
  MAXSEG: 2;
  QUOTA: 1;
  RESERVE: 2;
  LOW_MARK: 3;
  QUEUE: 3;
  AXI_DEPTH: 2;
  REACH: ROWS/LANES*MAXSEG;

type
  lane_t: 0..LANES-1;
  port_t: 0..ENGINES-1;
  row_t: 0..ROWS-1;
  seg_t: scalarset(SEGS);
  slot_t: 0..SLOTS-1;
  counter_t: -SEGS..REACH+SEGS;
  offset_t: -REACH-SEGS..2*(REACH+SEGS);
  seq_t: 0..MAXSEG;
  length_t: 0..MAXSEG*WORDS;
  word_t: 0..WORDS;
  state_t: enum {FREE, OPEN, CLOSED, CONSUMED, RETIRED};
  place_t: enum {IDLE, ENTER, CHIP, FILLED};

  entry_t: record
    state: state_t;
    gen: boolean;
    held: boolean;
    head_valid: boolean;
    head_seg: seg_t;
    head_seq: seq_t;
    nseg: seq_t;
    first_slot: counter_t;
    length: length_t;
  end;

  segment_t: record
    busy: boolean;
    row: row_t;
    gen: boolean;
    seq: seq_t;
    words: word_t;
    link: seg_t;
    pushed: boolean;
    wr_done: boolean;
    written: boolean;
    passed: boolean;
  end;

  packer_t: record
    open: boolean;
    row: row_t;
    words: length_t;
    target: length_t;
    has_tail: boolean;
    tail: seg_t;
    pad: boolean;
    pad_seg: seg_t;
  end;

  write_t: record
    seg: seg_t;
    slot: counter_t;
  end;

  spill_t: record
    count: 0..QUEUE;
    queue: array[0..QUEUE-1] of write_t;
    write: counter_t;
    live: 0..ROWS/LANES;
    rows: array[0..ROWS/LANES-1] of row_t;
  end;

  stamp_t: record
    valid: boolean;
    row: row_t;
    gen: boolean;
    seq: seq_t;
  end;

  axi_t: record
    count: 0..AXI_DEPTH;
    lane: array[0..AXI_DEPTH-1] of lane_t;
    entry: array[0..AXI_DEPTH-1] of write_t;
  end;

  engine_t: record
    place: place_t;
    want: row_t;
    open: boolean;
    head_valid: boolean;
    head_seg: seg_t;
    head_seq: seq_t;
    nseg: seq_t;
    first_slot: counter_t;
    length: length_t;
    seq: seq_t;
    word: word_t;
    cur: seg_t;
  end;

var
  entry: array[row_t] of entry_t;
  seg: array[seg_t] of segment_t;
  packer: array[lane_t] of packer_t;
  spill: array[lane_t] of spill_t;
  ring: array[lane_t] of array[slot_t] of stamp_t;
  axi: axi_t;
  engine: array[port_t] of engine_t;
  oldest: row_t;

-- procedures

function lane_of(r: row_t): lane_t;
begin
  return r % LANES;
end;

function place(x: offset_t): slot_t;
begin
  return ((x % SLOTS) + SLOTS) % SLOTS;
end;

function free_count(): 0..SEGS;
var n: 0..SEGS;
begin
  n := 0;
  for s: seg_t do
    if !seg[s].busy then
      n := n + 1;
    endif;
  end;
  return n;
end;

function unwritten(l: lane_t): 0..SEGS;
var n: 0..SEGS;
begin
  n := 0;
  for s: seg_t do
    if seg[s].busy & lane_of(seg[s].row) = l & !seg[s].wr_done then
      n := n + 1;
    endif;
  end;
  return n;
end;

function live(r: row_t): boolean;
begin
  return entry[r].state = OPEN | entry[r].state = CLOSED;
end;

function owned(s: seg_t; r: row_t): boolean;
begin
  return seg[s].busy & seg[s].row = r & seg[s].gen = entry[r].gen;
end;

function write_pending(l: lane_t; x: counter_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < spill[l].count & spill[l].queue[i].slot = x then
      return true;
    endif;
  end;
  for i: 0..AXI_DEPTH-1 do
    if i < axi.count & axi.lane[i] = l & axi.entry[i].slot = x then
      return true;
    endif;
  end;
  return false;
end;

function overwritten(l: lane_t; x: counter_t): boolean;
begin
  for i: 1..AXI_DEPTH-1 do
    if i < axi.count & axi.lane[i] = l & place(axi.entry[i].slot) = place(x) then
      return true;
    endif;
  end;
  return false;
end;

-- allocator

function may_grant(l: lane_t): boolean;
begin
  if entry[oldest].state = OPEN & lane_of(oldest) = l then
    return free_count() > 0;
  endif;
  return unwritten(l) < QUOTA & free_count() > RESERVE;
end;

procedure release(s: seg_t);
begin
  if seg[s].passed & seg[s].wr_done then
    for e: port_t do
      assert !(engine[e].place = CHIP & engine[e].cur = s) "segment freed under its reader";
    end;
    for l: lane_t do
      assert !(packer[l].has_tail & packer[l].tail = s) "segment freed under its packer";
      assert !(packer[l].pad & packer[l].pad_seg = s) "segment freed before padding";
    end;
    undefine seg[s];
    seg[s].busy := false;
  endif;
end;

procedure pass(s: seg_t);
begin
  assert seg[s].busy & !seg[s].passed "free for a segment that is not in use";
  seg[s].passed := true;
  release(s);
end;

-- spill queue

procedure push(l: lane_t; s: seg_t);
begin
  assert seg[s].busy & seg[s].words = WORDS & !seg[s].pushed "push of an incomplete segment";
  assert spill[l].count < QUEUE "spill queue overflow";
  if entry[seg[s].row].state != FREE & entry[seg[s].row].gen = seg[s].gen then
    assert spill[l].write = entry[seg[s].row].first_slot + seg[s].seq "segment pushed out of production order";
  endif;
  spill[l].queue[spill[l].count].seg := s;
  spill[l].queue[spill[l].count].slot := spill[l].write;
  spill[l].count := spill[l].count + 1;
  spill[l].write := spill[l].write + 1;
  seg[s].pushed := true;
end;

-- Slot numbers are kept relative to the lane's reclaim pointer, so the model
-- has no free-running counter. Reclaim moves every number of the lane down.
procedure shift(l: lane_t; d: counter_t);
var old: array[slot_t] of stamp_t;
begin
  spill[l].write := spill[l].write - d;
  for i: 0..QUEUE-1 do
    if i < spill[l].count then
      spill[l].queue[i].slot := spill[l].queue[i].slot - d;
    endif;
  end;
  for i: 0..AXI_DEPTH-1 do
    if i < axi.count & axi.lane[i] = l then
      axi.entry[i].slot := axi.entry[i].slot - d;
    endif;
  end;
  for r: row_t do
    if lane_of(r) = l & entry[r].state != FREE then
      entry[r].first_slot := entry[r].first_slot - d;
    endif;
  end;
  for e: port_t do
    if engine[e].place != IDLE & lane_of(engine[e].want) = l then
      engine[e].first_slot := engine[e].first_slot - d;
    endif;
  end;
  old := ring[l];
  for x: slot_t do
    ring[l][x] := old[place(x + d)];
  end;
end;

-- oldest row and reclaim

-- Retire and reclaim run as soon as a row is consumed. A slower reclaim only
-- holds ring writes and row starts back for longer.
procedure settle();
var r: row_t;
begin
  while entry[oldest].state = CONSUMED do
    entry[oldest].state := RETIRED;
    oldest := (oldest + 1) % ROWS;
  end;
  for l: lane_t do
    while spill[l].live > 0 & entry[spill[l].rows[0]].state = RETIRED do
      r := spill[l].rows[0];
      for x: slot_t do
        if ring[l][x].valid & ring[l][x].row = r then
          undefine ring[l][x];
          ring[l][x].valid := false;
        endif;
      end;
      entry[r].state := FREE;
      undefine entry[r].first_slot;
      for i: 0..ROWS/LANES-1 do
        if i + 1 < spill[l].live & i + 1 < ROWS/LANES then
          spill[l].rows[i] := spill[l].rows[i+1];
        else
          undefine spill[l].rows[i];
        endif;
      end;
      undefine spill[l].rows[ROWS/LANES-1];
      spill[l].live := spill[l].live - 1;
      if spill[l].live > 0 then
        shift(l, entry[spill[l].rows[0]].first_slot);
      else
        shift(l, spill[l].write);
      endif;
    end;
  end;
end;

-- wavefront consumer

function position(e: port_t): length_t;
begin
  return engine[e].seq * WORDS + engine[e].word;
end;

function wavefront(e: port_t; q: length_t): boolean;
var r: row_t;
var p: row_t;
begin
  r := engine[e].want;
  if r = oldest then
    return true;
  endif;
  p := (r + ROWS - 1) % ROWS;
  if entry[p].state = CONSUMED | entry[p].state = RETIRED then
    return true;
  endif;
  for f: port_t do
    if f != e & engine[f].place != IDLE & engine[f].want = p then
      return position(f) > q;
    endif;
  end;
  return false;
end;

function readable(e: port_t; q: length_t): boolean;
var r: row_t;
var l: lane_t;
begin
  r := engine[e].want;
  l := lane_of(r);
  if engine[e].open then
    return packer[l].open & packer[l].row = r & q < packer[l].words;
  endif;
  return q < engine[e].length;
end;

function stale(e: port_t): boolean;
var l: lane_t;
begin
  l := lane_of(engine[e].want);
  return engine[e].open & !(packer[l].open & packer[l].row = engine[e].want);
end;

procedure snapshot(e: port_t);
var r: row_t;
begin
  r := engine[e].want;
  engine[e].open := entry[r].state = OPEN;
  engine[e].head_valid := entry[r].head_valid;
  if entry[r].head_valid then
    engine[e].head_seg := entry[r].head_seg;
  else
    undefine engine[e].head_seg;
  endif;
  engine[e].head_seq := entry[r].head_seq;
  engine[e].nseg := entry[r].nseg;
  engine[e].first_slot := entry[r].first_slot;
  if entry[r].state = CLOSED then
    engine[e].length := entry[r].length;
  else
    undefine engine[e].length;
  endif;
end;

procedure finish(e: port_t);
var r: row_t;
var s: seg_t;
var chip: boolean;
begin
  r := engine[e].want;
  chip := engine[e].place = CHIP;
  if chip then
    s := engine[e].cur;
  endif;
  engine[e].place := IDLE;
  if chip then
    pass(s);
  endif;
  entry[r].state := CONSUMED;
  entry[r].held := false;
  undefine entry[r].head_seg;
  undefine entry[r].head_valid;
  undefine entry[r].head_seq;
  undefine entry[r].nseg;
  undefine entry[r].length;
  undefine engine[e].open;
  undefine engine[e].head_valid;
  undefine engine[e].head_seg;
  undefine engine[e].head_seq;
  undefine engine[e].nseg;
  undefine engine[e].first_slot;
  undefine engine[e].length;
  undefine engine[e].seq;
  undefine engine[e].word;
  undefine engine[e].cur;
  engine[e].want := (r + ENGINES) % ROWS;
  settle();
end;

-- packers

ruleset l: lane_t do

  ruleset n: length_t do
  rule "start row"
    !packer[l].open & !packer[l].pad & entry[(packer[l].row + LANES) % ROWS].state = FREE
  ==>
  var r: row_t;
  begin
    r := (packer[l].row + LANES) % ROWS;
    entry[r].state := OPEN;
    entry[r].gen := !entry[r].gen;
    entry[r].held := false;
    entry[r].head_valid := false;
    entry[r].head_seq := 0;
    entry[r].nseg := 0;
    entry[r].first_slot := spill[l].write;
    packer[l].open := true;
    packer[l].row := r;
    packer[l].words := 0;
    packer[l].target := n;
    packer[l].has_tail := false;
    assert spill[l].live < ROWS/LANES "reclaim queue overflow";
    spill[l].rows[spill[l].live] := r;
    spill[l].live := spill[l].live + 1;
  endrule;
  endruleset;

  ruleset s: seg_t do
    rule "allocate segment"
      packer[l].open & !seg[s].busy & packer[l].words < packer[l].target
      & (!packer[l].has_tail | seg[packer[l].tail].words = WORDS)
      & may_grant(l)
    ==>
    var r: row_t;
    begin
      r := packer[l].row;
      if packer[l].has_tail then
        assert owned(packer[l].tail, r) "link written into a segment the row no longer owns";
        seg[packer[l].tail].link := s;
      endif;
      seg[s].busy := true;
      seg[s].row := r;
      seg[s].gen := entry[r].gen;
      seg[s].seq := entry[r].nseg;
      seg[s].words := 0;
      seg[s].pushed := false;
      seg[s].wr_done := false;
      seg[s].written := false;
      seg[s].passed := false;
      packer[l].tail := s;
      packer[l].has_tail := true;
      if !entry[r].head_valid then
        entry[r].head_valid := true;
        entry[r].head_seg := s;
        entry[r].head_seq := entry[r].nseg;
      endif;
      entry[r].nseg := entry[r].nseg + 1;
    endrule;
  endruleset;

  rule "append word"
    packer[l].open & packer[l].has_tail & seg[packer[l].tail].words < WORDS
    & packer[l].words < packer[l].target
  ==>
  begin
    assert owned(packer[l].tail, packer[l].row) "word written into a segment the row no longer owns";
    seg[packer[l].tail].words := seg[packer[l].tail].words + 1;
    packer[l].words := packer[l].words + 1;
    if seg[packer[l].tail].words = WORDS then
      push(l, packer[l].tail);
    endif;
  endrule;

  rule "close row"
    packer[l].open & packer[l].words = packer[l].target
  ==>
  var r: row_t;
  begin
    r := packer[l].row;
    entry[r].state := CLOSED;
    entry[r].length := packer[l].words;
    packer[l].open := false;
    if packer[l].has_tail then
      if seg[packer[l].tail].words < WORDS then
        packer[l].pad := true;
        packer[l].pad_seg := packer[l].tail;
      endif;
    endif;
    packer[l].has_tail := false;
    undefine packer[l].tail;
    undefine packer[l].words;
    undefine packer[l].target;
  endrule;

  rule "pad last segment"
    packer[l].pad
  ==>
  begin
    seg[packer[l].pad_seg].words := WORDS;
    push(l, packer[l].pad_seg);
    packer[l].pad := false;
    undefine packer[l].pad_seg;
  endrule;

-- ring writes

  rule "ring write"
    spill[l].count > 0 & axi.count < AXI_DEPTH
    & spill[l].queue[0].slot < SLOTS
  ==>
  var s: seg_t;
  var x: counter_t;
  begin
    s := spill[l].queue[0].seg;
    x := spill[l].queue[0].slot;
    ring[l][place(x)].valid := true;
    ring[l][place(x)].row := seg[s].row;
    ring[l][place(x)].gen := seg[s].gen;
    ring[l][place(x)].seq := seg[s].seq;
    axi.lane[axi.count] := l;
    axi.entry[axi.count] := spill[l].queue[0];
    axi.count := axi.count + 1;
    for i: 0..QUEUE-1 do
      if i + 1 < spill[l].count & i + 1 < QUEUE then
        spill[l].queue[i] := spill[l].queue[i+1];
      else
        undefine spill[l].queue[i];
      endif;
    end;
    undefine spill[l].queue[QUEUE-1];
    spill[l].count := spill[l].count - 1;
  endrule;

endruleset;

-- write responses

ruleset okay: boolean do
  rule "write response"
    axi.count > 0
  ==>
  var s: seg_t;
  var l: lane_t;
  var x: counter_t;
  var r: row_t;
  begin
    s := axi.entry[0].seg;
    l := axi.lane[0];
    x := axi.entry[0].slot;
    assert seg[s].busy & seg[s].pushed & !seg[s].wr_done "write response for a segment with no write";
    seg[s].wr_done := true;
    seg[s].written := okay;
    -- A later write to the same slot may already have landed, and then the
    -- slot keeps its data.
    if (!okay | x < 0) & !overwritten(l, x) then
      undefine ring[l][place(x)];
      ring[l][place(x)].valid := false;
    endif;
    if !okay then
      r := seg[s].row;
      if live(r) & x >= entry[r].first_slot & x < entry[r].first_slot + entry[r].nseg then
        assert seg[s].gen = entry[r].gen "write error charged to a later row";
      endif;
    endif;
    for i: 0..AXI_DEPTH-1 do
      if i + 1 < axi.count & i + 1 < AXI_DEPTH then
        axi.lane[i] := axi.lane[i+1];
        axi.entry[i] := axi.entry[i+1];
      else
        undefine axi.lane[i];
        undefine axi.entry[i];
      endif;
    end;
    undefine axi.lane[AXI_DEPTH-1];
    undefine axi.entry[AXI_DEPTH-1];
    axi.count := axi.count - 1;
    release(s);
  endrule;
endruleset;

-- eviction

ruleset r: row_t do
  rule "evict head"
    free_count() < LOW_MARK & live(r) & !entry[r].held & entry[r].head_valid
    & seg[entry[r].head_seg].written
    & !(entry[r].state = OPEN & entry[r].head_seq + 1 = entry[r].nseg)
  ==>
  var h: seg_t;
  begin
    h := entry[r].head_seg;
    assert owned(h, r) & seg[h].seq = entry[r].head_seq "row head is not the row's segment";
    entry[r].head_seq := entry[r].head_seq + 1;
    if entry[r].head_seq < entry[r].nseg then
      assert !isundefined(seg[h].link) "evicted head has no successor";
      entry[r].head_seg := seg[h].link;
    else
      entry[r].head_valid := false;
      undefine entry[r].head_seg;
    endif;
    pass(h);
  endrule;
endruleset;

-- engines

ruleset e: port_t do

  rule "take row"
    engine[e].place = IDLE & live(engine[e].want)
  ==>
  begin
    assert !entry[engine[e].want].held "row taken twice";
    entry[engine[e].want].held := true;
    snapshot(e);
    engine[e].seq := 0;
    engine[e].word := 0;
    engine[e].place := ENTER;
  endrule;

  rule "refresh entry"
    engine[e].place != IDLE
    & (stale(e)
       | (engine[e].place = ENTER & !engine[e].head_valid & engine[e].seq >= engine[e].nseg
          & readable(e, engine[e].seq * WORDS)))
  ==>
  var r: row_t;
  var was_open: boolean;
  begin
    r := engine[e].want;
    assert entry[r].held & live(r) "refresh of a row the engine does not hold";
    was_open := engine[e].open;
    snapshot(e);
    if was_open & !engine[e].open then
      assert entry[r].state = CLOSED "row left its packer without closing";
    endif;
    assert !(engine[e].place = ENTER & engine[e].seq >= engine[e].nseg
             & readable(e, engine[e].seq * WORDS)) "refresh found no new segment";
  endrule;

  rule "enter segment"
    engine[e].place = ENTER & readable(e, engine[e].seq * WORDS)
    & (engine[e].seq < engine[e].head_seq | engine[e].seq < engine[e].nseg)
  ==>
  var r: row_t;
  var l: lane_t;
  var x: counter_t;
  begin
    assert !(engine[e].head_valid & engine[e].seq > engine[e].head_seq) "reader lost its place";
    if engine[e].head_valid & engine[e].seq = engine[e].head_seq then
      engine[e].place := CHIP;
      engine[e].cur := engine[e].head_seg;
    else
      r := engine[e].want;
      l := lane_of(r);
      x := engine[e].first_slot + engine[e].seq;
      assert x >= 0 & x < spill[l].write "fill from a reclaimed slot";
      assert !write_pending(l, x) "fill before the write response";
      assert ring[l][place(x)].valid "fill of a slot whose write failed";
      assert ring[l][place(x)].row = r & ring[l][place(x)].gen = entry[r].gen
        & ring[l][place(x)].seq = engine[e].seq "fill returned another segment";
      engine[e].place := FILLED;
    endif;
  endrule;

  rule "read words"
    (engine[e].place = CHIP | engine[e].place = FILLED) & engine[e].word < WORDS
    & readable(e, position(e)) & wavefront(e, position(e))
  ==>
  var s: seg_t;
  begin
    while engine[e].word < WORDS & readable(e, position(e)) & wavefront(e, position(e)) do
      if engine[e].place = CHIP then
        s := engine[e].cur;
        assert owned(s, engine[e].want) & seg[s].seq = engine[e].seq "reader got another row's segment";
        assert engine[e].word < seg[s].words "reader passed the committed words";
      endif;
      engine[e].word := engine[e].word + 1;
    end;
  endrule;

  rule "next segment"
    (engine[e].place = CHIP | engine[e].place = FILLED) & engine[e].word = WORDS
    & readable(e, position(e))
  ==>
  var s: seg_t;
  begin
    if engine[e].place = CHIP then
      s := engine[e].cur;
      assert !isundefined(seg[s].link) "next segment not linked";
      engine[e].cur := seg[s].link;
      pass(s);
    else
      engine[e].place := ENTER;
      undefine engine[e].cur;
    endif;
    engine[e].seq := engine[e].seq + 1;
    engine[e].word := 0;
  endrule;

  rule "finish row"
    engine[e].place != IDLE & !engine[e].open
    & position(e) = engine[e].length
  ==>
  begin
    finish(e);
  endrule;

endruleset;

-- reset

startstate
begin
  for r: row_t do
    undefine entry[r];
    entry[r].state := FREE;
    entry[r].gen := false;
  end;
  for s: seg_t do
    undefine seg[s];
    seg[s].busy := false;
  end;
  for l: lane_t do
    undefine packer[l];
    packer[l].open := false;
    packer[l].pad := false;
    packer[l].has_tail := false;
    packer[l].row := (l + ROWS - LANES) % ROWS;
    undefine spill[l];
    spill[l].count := 0;
    spill[l].write := 0;
    spill[l].live := 0;
    for x: slot_t do
      undefine ring[l][x];
      ring[l][x].valid := false;
    end;
  end;
  for e: port_t do
    undefine engine[e];
    engine[e].place := IDLE;
    engine[e].want := e;
  end;
  undefine axi;
  axi.count := 0;
  oldest := 0;
end;

-- properties

invariant "row head is the first on-chip segment"
  forall r: row_t do
    (live(r) & !entry[r].held & entry[r].head_valid)
    -> (owned(entry[r].head_seg, r) & seg[entry[r].head_seg].seq = entry[r].head_seq)
  end;

invariant "open row keeps its tail"
  forall l: lane_t do
    packer[l].has_tail -> owned(packer[l].tail, packer[l].row)
  end;

invariant "every segment in use has an owner"
  forall s: seg_t do
    (seg[s].busy & !seg[s].passed)
    -> (seg[s].gen = entry[seg[s].row].gen
        & (live(seg[s].row) | exists e: port_t do engine[e].place = CHIP & engine[e].cur = s end))
  end;

invariant "no live row behind the reclaim pointer"
  forall r: row_t do
    live(r) -> entry[r].first_slot >= 0
  end;
