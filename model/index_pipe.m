-- sbuf row-index pipeline

const
  ROWS: 2;
  SEGS: 3;
  MAXSEG: 2;
  ENGINES: 2;

type
  row_t: 0..ROWS-1;
  seg_t: scalarset(SEGS);
  seq_t: 0..MAXSEG;
  engine_t: 0..ENGINES-1;
  state_t: enum {FREE, OPEN, CLOSED, CONSUMED};
  op_t: enum {START, NEWSEG, CLOSE, TAKE, REFRESH, DONE, EVICT, RECLAIM};
  client_t: enum {PACKER, ENGINE0, ENGINE1, EVICTOR, RECLAIMER};
  step_t: enum {IDLE, WAIT, HOLD};

  entry_t: record
    head_valid: boolean;
    head_seg: seg_t;
    head_seq: seq_t;
    nseg: seq_t;
    length: seq_t;
  end;

  stage_t: record
    valid: boolean;
    client: client_t;
    op: op_t;
    row: row_t;
    seg: seg_t;
    length: seq_t;
    ok: boolean;
    open: boolean;
  end;

  access_t: record
    valid: boolean;
    write: boolean;
    row: row_t;
    value: entry_t;
  end;

  segment_t: record
    busy: boolean;
    row: row_t;
    link: seg_t;
    written: boolean;
  end;

  engine_rec: record
    step: step_t;
    row: row_t;
    open: boolean;
    head_valid: boolean;
    head_seg: seg_t;
    length: seq_t;
  end;

  packer_rec: record
    open: boolean;
    row: row_t;
    has_tail: boolean;
    tail: seg_t;
    nseg: seq_t;
  end;

var
  sram: array[row_t] of entry_t;
  golden: array[row_t] of entry_t;
  state: array[row_t] of state_t;
  held: array[row_t] of boolean;
  onchip: array[row_t] of boolean;
  request: array[client_t] of stage_t;
  stage1: stage_t;
  stage2: stage_t;
  wrapper: access_t;
  rd_out: entry_t;
  bypass: access_t;
  seg: array[seg_t] of segment_t;
  engine: array[engine_t] of engine_rec;
  packer: packer_rec;

-- procedures

function live(r: row_t): boolean;
begin
  return state[r] = OPEN | state[r] = CLOSED;
end;

function engine_client(e: engine_t): client_t;
begin
  return e = 0 ? ENGINE0 : ENGINE1;
end;

function client_engine(c: client_t): engine_t;
begin
  return c = ENGINE0 ? 0 : 1;
end;

function writes(op: op_t): boolean;
begin
  return op = START | op = NEWSEG | op = CLOSE | op = EVICT;
end;

procedure release(s: seg_t);
begin
  for e: engine_t do
    assert !(engine[e].step = HOLD & engine[e].head_valid & engine[e].head_seg = s)
      "segment freed under a reader's snapshot";
  end;
  assert !(packer.has_tail & packer.tail = s) "segment freed under its packer";
  undefine seg[s];
  seg[s].busy := false;
end;

procedure post(c: client_t; op: op_t; r: row_t);
begin
  assert !request[c].valid "client posted twice";
  undefine request[c];
  request[c].valid := true;
  request[c].client := c;
  request[c].op := op;
  request[c].row := r;
end;

-- grant stage: flop checks and flop updates

function grantable(c: client_t): boolean;
begin
  if !request[c].valid then
    return false;
  endif;
  if request[c].op = START then
    return state[request[c].row] = FREE;
  endif;
  return true;
end;

procedure grant(c: client_t; var st: stage_t);
var r: row_t;
begin
  st := request[c];
  r := st.row;
  undefine request[c];
  request[c].valid := false;
  st.ok := true;
  switch st.op
  case START:
    state[r] := OPEN;
    held[r] := false;
    onchip[r] := false;
    packer.open := true;
  case CLOSE:
    state[r] := CLOSED;
    packer.open := false;
    packer.has_tail := false;
    undefine packer.tail;
  case TAKE:
    st.ok := live(r) & !held[r];
    if st.ok then
      held[r] := true;
      st.open := state[r] = OPEN;
    endif;
  case DONE:
    state[r] := CONSUMED;
    held[r] := false;
  case EVICT:
    st.ok := live(r) & !held[r] & onchip[r];
  case RECLAIM:
    state[r] := FREE;
    for s: seg_t do
      if seg[s].busy & seg[s].row = r then
        release(s);
      endif;
    end;
  else
  endswitch;
end;

-- modify stage

procedure modify(var st: stage_t; v: entry_t; var n: entry_t);
begin
  n := v;
  switch st.op
  case START:
    undefine n;
    n.head_valid := false;
    n.head_seq := 0;
    n.nseg := 0;
  case NEWSEG:
    if !v.head_valid then
      n.head_valid := true;
      n.head_seg := st.seg;
      n.head_seq := v.nseg;
    endif;
    n.nseg := v.nseg + 1;
  case CLOSE:
    n.length := st.length;
  case EVICT:
    st.ok := st.ok & !held[st.row] & v.head_valid;
    if st.ok then
      st.ok := seg[v.head_seg].written & !(state[st.row] = OPEN & v.head_seq + 1 = v.nseg);
    endif;
    if st.ok then
      n.head_seq := v.head_seq + 1;
      if n.head_seq < v.nseg then
        n.head_seg := seg[v.head_seg].link;
      else
        n.head_valid := false;
        undefine n.head_seg;
      endif;
    endif;
  else
  endswitch;
end;

procedure finish(var result: access_t);
var v: entry_t;
var n: entry_t;
var e: engine_t;
var r: row_t;
begin
  r := stage2.row;
  if bypass.valid & bypass.row = r then
    v := bypass.value;
  else
    v := rd_out;
  endif;
  assert v = golden[r] "modify stage read a stale entry";
  modify(stage2, v, n);

  -- side effects of the update
  if stage2.op = EVICT & stage2.ok then
    assert !held[r] "eviction changed a held row";
    onchip[r] := n.head_valid;
    release(v.head_seg);
  endif;
  if stage2.op = NEWSEG then
    onchip[r] := true;
  endif;

  -- engine responses
  if stage2.client = ENGINE0 | stage2.client = ENGINE1 then
    e := client_engine(stage2.client);
    if stage2.op = TAKE & stage2.ok then
      engine[e].step := HOLD;
      engine[e].open := stage2.open;
      engine[e].head_valid := n.head_valid;
      if n.head_valid then
        engine[e].head_seg := n.head_seg;
      endif;
      if !stage2.open then
        assert !isundefined(n.length) "closed row without its length";
        engine[e].length := n.length;
      endif;
    elsif stage2.op = REFRESH then
      assert state[r] != OPEN & !isundefined(n.length) "refresh missed the close";
      engine[e].step := HOLD;
      engine[e].open := false;
      engine[e].length := n.length;
    else
      undefine engine[e];
      engine[e].step := IDLE;
    endif;
  endif;

  golden[r] := n;
  result.valid := true;
  result.write := writes(stage2.op);
  result.row := r;
  result.value := n;
end;

-- one clock cycle

procedure clock(c: client_t; granting: boolean);
var next_wrapper: access_t;
var next_bypass: access_t;
var next_stage: stage_t;
begin
  -- modify and write back
  undefine next_bypass;
  next_bypass.valid := false;
  if stage2.valid then
    finish(next_bypass);
  endif;
  undefine next_wrapper;
  next_wrapper.valid := false;
  if next_bypass.valid & next_bypass.write then
    next_wrapper := next_bypass;
  endif;

  -- grant a read into a free wrapper cycle
  undefine next_stage;
  next_stage.valid := false;
  if granting then
    assert !next_wrapper.valid "read granted in a write cycle";
    grant(c, next_stage);
    next_wrapper.valid := true;
    next_wrapper.write := false;
    next_wrapper.row := next_stage.row;
  endif;

  -- macro edge
  undefine rd_out;
  if wrapper.valid then
    if wrapper.write then
      sram[wrapper.row] := wrapper.value;
    else
      rd_out := sram[wrapper.row];
    endif;
  endif;

  -- advance
  stage2 := stage1;
  stage1 := next_stage;
  wrapper := next_wrapper;
  bypass := next_bypass;
end;

function write_cycle(): boolean;
begin
  return stage2.valid & writes(stage2.op);
end;

ruleset c: client_t do
  rule "cycle with grant"
    grantable(c) & !write_cycle()
  ==>
  begin
    clock(c, true);
  endrule;
endruleset;

rule "cycle"
  stage1.valid | stage2.valid | wrapper.valid
==>
begin
  clock(PACKER, false);
endrule;

-- packer requests

rule "request start"
  !packer.open & !request[PACKER].valid
==>
begin
  packer.row := (packer.row + 1) % ROWS;
  packer.nseg := 0;
  post(PACKER, START, packer.row);
endrule;

ruleset s: seg_t do
  rule "request new segment"
    packer.open & !request[PACKER].valid & packer.nseg < MAXSEG & !seg[s].busy
  ==>
  begin
    seg[s].busy := true;
    seg[s].row := packer.row;
    seg[s].written := false;
    undefine seg[s].link;
    if packer.has_tail then
      assert seg[packer.tail].busy & seg[packer.tail].row = packer.row "link into a foreign segment";
      seg[packer.tail].link := s;
    endif;
    packer.has_tail := true;
    packer.tail := s;
    packer.nseg := packer.nseg + 1;
    post(PACKER, NEWSEG, packer.row);
    request[PACKER].seg := s;
  endrule;

  rule "ring write done"
    seg[s].busy & !seg[s].written
  ==>
  begin
    seg[s].written := true;
  endrule;
endruleset;

rule "request close"
  packer.open & !request[PACKER].valid
==>
begin
  post(PACKER, CLOSE, packer.row);
  request[PACKER].length := packer.nseg;
endrule;

-- engine requests

ruleset e: engine_t do
  ruleset r: row_t do
    rule "request take"
      engine[e].step = IDLE
    ==>
    begin
      engine[e].step := WAIT;
      engine[e].row := r;
      post(engine_client(e), TAKE, r);
    endrule;
  endruleset;

  rule "request refresh"
    engine[e].step = HOLD & engine[e].open & !(packer.open & packer.row = engine[e].row)
  ==>
  begin
    engine[e].step := WAIT;
    post(engine_client(e), REFRESH, engine[e].row);
  endrule;

  rule "request done"
    engine[e].step = HOLD & !engine[e].open
  ==>
  begin
    engine[e].step := WAIT;
    post(engine_client(e), DONE, engine[e].row);
  endrule;
endruleset;

-- eviction and reclaim requests

ruleset r: row_t do
  rule "request eviction"
    !request[EVICTOR].valid & live(r) & !held[r] & onchip[r]
  ==>
  begin
    post(EVICTOR, EVICT, r);
  endrule;

  rule "request reclaim"
    !request[RECLAIMER].valid & state[r] = CONSUMED
  ==>
  begin
    post(RECLAIMER, RECLAIM, r);
  endrule;
endruleset;

-- reset

startstate
begin
  for r: row_t do
    undefine sram[r];
    undefine golden[r];
    state[r] := FREE;
    held[r] := false;
    onchip[r] := false;
  end;
  for c: client_t do
    undefine request[c];
    request[c].valid := false;
  end;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine wrapper;
  wrapper.valid := false;
  undefine rd_out;
  undefine bypass;
  bypass.valid := false;
  for s: seg_t do
    undefine seg[s];
    seg[s].busy := false;
  end;
  for e: engine_t do
    undefine engine[e];
    engine[e].step := IDLE;
  end;
  undefine packer;
  packer.open := false;
  packer.has_tail := false;
  packer.row := ROWS - 1;
end;

-- properties

invariant "reader snapshot head stays owned"
  forall e: engine_t do
    (engine[e].step = HOLD & engine[e].head_valid)
    -> (seg[engine[e].head_seg].busy & seg[engine[e].head_seg].row = engine[e].row)
  end;

invariant "one reader per row"
  forall e: engine_t do
    forall f: engine_t do
      (e != f & engine[e].step = HOLD & engine[f].step = HOLD) -> engine[e].row != engine[f].row
    end
  end;

invariant "on-chip flag mirrors the entry"
  forall r: row_t do
    (live(r) & !(stage1.valid & stage1.row = r) & !(stage2.valid & stage2.row = r))
    -> (onchip[r] = golden[r].head_valid)
  end;
