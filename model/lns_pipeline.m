-- Lane pipeline L0 to L3, cycle by cycle, at one bucket of two ways with
-- tiny context and counter words. Every operation is also applied to ghost
-- tables in the order it enters L0, and what L2 computes must match that
-- sequential result.
--
-- Ns takes two values, which gives the deliver and hold classes of the
-- sequence check, and replays are never forced. The other classes are
-- covered by the message model.

const
  WAYS : 2;
  KEYS : 2;
  NS_RANGE : 2;
  OUT_DEPTH : 1;

type
  way_t : scalarset(WAYS);
  key_t : 0..KEYS;
  ns_t : 0..NS_RANGE-1;
  bit_t : 0..1;
  stage_t : 0..3;
  hash_word_t : array [way_t] of key_t;

  -- context word 0 holds E
  ctx_t : record
    expected : ns_t;
  end;

  -- a packet counter split over word 0 (low bit) and word 1 (high bit)
  cnt_t : record
    packets : 0..3;
  end;

  kind_t : enum { PACKET, REPLAY, KEY_READ, KEY_WRITE, CTX_READ, CTX_WRITE, CNT_READ, CNT_WRITE };

  outcome_t : enum {
    DELIVER, HOLD, NO_SESSION,
    ANSWER_DELIVER, ANSWER_STALE, ANSWER_KEEP,
    REGISTER_DONE
  };

  op_t : record
    kind : kind_t;
    key : key_t;
    ns : ns_t;
    way : way_t;
    word : bit_t;
    data : key_t;
    hit : boolean;
    hash_read : hash_word_t;
    ctx_read : ctx_t;
    cnt_read : cnt_t;
    outcome : outcome_t;
    value : key_t;
    expect_outcome : outcome_t;
    expect_value : key_t;
    tag : boolean;
  end;

var
  -- macros and lane registers
  hash : hash_word_t;
  ctx : array [way_t] of ctx_t;
  cnt : array [way_t] of cnt_t;
  snapshot : cnt_t;
  result_ctx_valid : boolean;
  result_cnt_valid : boolean;
  result_way : way_t;
  result_ctx : ctx_t;
  result_cnt : cnt_t;

  stage_valid : array [stage_t] of boolean;
  stage : array [stage_t] of op_t;
  cycle_b : boolean;
  stalled : boolean;

  -- output queue entries keep only their order tag
  out : array [0..OUT_DEPTH-1] of boolean;
  out_count : 0..OUT_DEPTH;

  -- register master, one access at a time
  register_busy : boolean;

  -- ghost: sequential model and message order
  ghost_hash : hash_word_t;
  ghost_ctx : array [way_t] of ctx_t;
  ghost_cnt : array [way_t] of cnt_t;
  ghost_snapshot : cnt_t;
  tag_in : boolean;

function uses_tables(o : op_t) : boolean;
begin
  return o.kind != KEY_READ & o.kind != KEY_WRITE;
end;



function is_register_kind(k : kind_t) : boolean;
begin
  return k != PACKET & k != REPLAY;
end;

function writes(k : kind_t) : boolean;
begin
  return k = KEY_WRITE | k = CTX_WRITE | k = CNT_WRITE;
end;

function is_register(o : op_t) : boolean;
begin
  return is_register_kind(o.kind);
end;

-- L0 compare: software keeps the keys of one bucket distinct
procedure lookup(var o : op_t; h : hash_word_t);
begin
  if o.kind = PACKET then
    o.hit := false;
    for w : way_t do
      if h[w] = o.key then
        o.hit := true;
        o.way := w;
      end;
    end;
  elsif o.kind = REPLAY then
    o.hit := h[o.way] != 0;
  else
    o.hit := true;
  end;
end;

-- L2 work on forwarded words: sequence check, counter add, register merge
procedure execute(var o : op_t; var c : ctx_t; var n : cnt_t; var s : cnt_t;
                  var write_ctx : boolean; var write_cnt : boolean);
begin
  write_ctx := false;
  write_cnt := false;
  o.value := 0;
  switch o.kind
  case PACKET:
    if !o.hit then
      o.outcome := NO_SESSION;
    else
      write_ctx := true;
      write_cnt := true;
      if o.ns = c.expected then
        o.outcome := DELIVER;
        c.expected := (o.ns + 1) % NS_RANGE;
        n.packets := (n.packets + 1) % 4;
      else
        o.outcome := HOLD;
      end;
    end;
  case REPLAY:
    if !o.hit then
      cover "replay of a removed session" true;
      o.outcome := ANSWER_STALE;
    else
      write_ctx := true;
      write_cnt := true;
      if o.ns = c.expected then
        o.outcome := ANSWER_DELIVER;
        c.expected := (o.ns + 1) % NS_RANGE;
        n.packets := (n.packets + 1) % 4;
      else
        o.outcome := ANSWER_KEEP;
      end;
    end;
  case KEY_READ:
    o.outcome := REGISTER_DONE;
    o.value := o.hash_read[o.way];
  case KEY_WRITE:
    o.outcome := REGISTER_DONE;
  case CTX_READ:
    o.outcome := REGISTER_DONE;
    o.value := c.expected;
  case CTX_WRITE:
    o.outcome := REGISTER_DONE;
    write_ctx := true;
    c.expected := o.data;
  case CNT_READ:
    o.outcome := REGISTER_DONE;
    if o.word = 0 then
      s := n;
      o.value := n.packets % 2;
    else
      cover "snapshot differs from counter" s.packets / 2 != n.packets / 2;
      o.value := s.packets / 2;
    end;
  case CNT_WRITE:
    o.outcome := REGISTER_DONE;
    write_cnt := true;
    if o.word = 0 then
      n.packets := (n.packets / 2) * 2 + o.data;
    else
      n.packets := o.data * 2 + n.packets % 2;
    end;
  end;
end;

-- sequential model: the whole operation at once, when it enters L0
procedure apply_ghost(var o : op_t);
var g : op_t; c : ctx_t; n : cnt_t; write_ctx : boolean; write_cnt : boolean;
begin
  g := o;
  g.hash_read := ghost_hash;
  lookup(g, ghost_hash);
  if g.kind = KEY_WRITE then
    ghost_hash[g.way] := g.data;
  end;
  if g.hit & uses_tables(g) then
    c := ghost_ctx[g.way];
    n := ghost_cnt[g.way];
  else
    undefine c;
    undefine n;
  end;
  execute(g, c, n, ghost_snapshot, write_ctx, write_cnt);
  if write_ctx then
    ghost_ctx[g.way] := c;
  end;
  if write_cnt then
    ghost_cnt[g.way] := n;
  end;
  o.expect_outcome := g.outcome;
  o.expect_value := g.value;
end;

procedure out_push(tag : boolean);
begin
  assert out_count < OUT_DEPTH "output queue overrun";
  out[out_count] := tag;
  out_count := out_count + 1;
end;

-- Tags are kept relative to the head of the queue, which is always false.
procedure out_pop();
begin
  assert !out[0] "message lost or repeated";
  for i : 0..OUT_DEPTH-1 do
    if i + 1 < out_count then
      out[i] := !out[i+1];
    else
      undefine out[i];
    end;
  end;
  out_count := out_count - 1;
  for i : stage_t do
    if stage_valid[i] & !is_register(stage[i]) then
      stage[i].tag := !stage[i].tag;
    end;
  end;
  tag_in := !tag_in;
end;

-- L0 entry, offered by the crossbar or the register master at slot start
procedure enter(o : op_t);
begin
  stage[0] := o;
  stage_valid[0] := true;
  if is_register(o) then
    register_busy := true;
  else
    stage[0].tag := tag_in;
    tag_in := !tag_in;
  end;
  apply_ghost(stage[0]);
end;

function stalled_next() : boolean;
begin
  return out_count = OUT_DEPTH;
end;

-- A key write owns L0 in the slot after its own, so nothing enters then.
function may_enter_descriptor() : boolean;
begin
  return !stalled_next() & !(stage_valid[1] & stage[1].kind = KEY_WRITE);
end;

procedure work_a(entering : boolean; o : op_t);
var write_ctx : boolean; write_cnt : boolean; c : ctx_t; n : cnt_t; tag : boolean;
begin
  -- a stall is decided for the whole slot before it starts
  stalled := stalled_next();
  if stalled then
    cover "stall with a result register loaded" stage_valid[2] & (result_ctx_valid | result_cnt_valid);
    return;
  end;

  if entering then
    cover "packet right after a key write" o.kind = PACKET & stage_valid[2] & stage[2].kind = KEY_WRITE;
    enter(o);
  end;

  -- L0: hash read
  if stage_valid[0] then
    stage[0].hash_read := hash;
  end;

  -- L1: context and counter read
  if stage_valid[1] then
    if stage[1].hit & uses_tables(stage[1]) then
      stage[1].ctx_read := ctx[stage[1].way];
      stage[1].cnt_read := cnt[stage[1].way];
    end;
  end;

  -- L2: forward select, execute, result registers
  if stage_valid[2] then
    if stage[2].hit & uses_tables(stage[2]) then
      c := stage[2].ctx_read;
      n := stage[2].cnt_read;
      if result_ctx_valid & result_way = stage[2].way then
        cover "context forwarded" stage[2].kind = PACKET;
        cover "context forwarded to a register read" stage[2].kind = CTX_READ;
        c := result_ctx;
      end;
      if result_cnt_valid & result_way = stage[2].way then
        cover "counter forwarded" stage[2].kind = PACKET;
        cover "counter write merges a forwarded count" stage[2].kind = CNT_WRITE;
        n := result_cnt;
      end;
      cover "other way not forwarded" (result_ctx_valid | result_cnt_valid) & result_way != stage[2].way;
    else
      undefine c;
      undefine n;
    end;
    execute(stage[2], c, n, snapshot, write_ctx, write_cnt);
    assert stage[2].outcome = stage[2].expect_outcome "outcome differs from sequential model";
    assert stage[2].value = stage[2].expect_value "read data differs from sequential model";
    result_ctx_valid := write_ctx;
    result_cnt_valid := write_cnt;
    undefine result_way;
    undefine result_ctx;
    undefine result_cnt;
    if write_ctx | write_cnt then
      result_way := stage[2].way;
    end;
    if write_ctx then
      result_ctx := c;
    end;
    if write_cnt then
      result_cnt := n;
    end;

    -- Checked here, so L3 keeps only the order tag.
    if is_register(stage[2]) then
      undefine stage[2];
      stage[2].kind := KEY_READ;
    else
      tag := stage[2].tag;
      undefine stage[2];
      stage[2].kind := PACKET;
      stage[2].tag := tag;
    end;
  else
    result_ctx_valid := false;
    result_cnt_valid := false;
    undefine result_way;
    undefine result_ctx;
    undefine result_cnt;
  end;
end;

procedure work_b();
begin
  if stalled then
    stalled := false;
    return;
  end;

  -- L0: compare, hit way registered
  if stage_valid[0] then
    lookup(stage[0], stage[0].hash_read);
    if stage[0].kind != KEY_WRITE & stage[0].kind != KEY_READ then
      undefine stage[0].hash_read;
    end;
  end;

  -- L1: a key write writes the word that it read one slot earlier
  if stage_valid[1] then
    if stage[1].kind = KEY_WRITE then
      stage[1].hash_read[stage[1].way] := stage[1].data;
      hash := stage[1].hash_read;
    end;
  end;

  -- L2: macro write
  if result_ctx_valid then
    ctx[result_way] := result_ctx;
  end;
  if result_cnt_valid then
    cnt[result_way] := result_cnt;
  end;

  -- L3: into the output queue, or the register access completes
  if stage_valid[3] then
    if is_register(stage[3]) then
      assert register_busy "register done without an access";
      register_busy := false;
    else
      out_push(stage[3].tag);
    end;
  end;

  -- advance
  for i : 0..2 do
    stage_valid[3-i] := stage_valid[2-i];
    stage[3-i] := stage[2-i];
  end;
  stage_valid[0] := false;
  undefine stage[0];
end;

startstate
begin
  for w : way_t do
    hash[w] := 0;
    ctx[w].expected := 0;
    cnt[w].packets := 0;
  end;
  snapshot.packets := 0;
  result_ctx_valid := false;
  result_cnt_valid := false;
  undefine result_way;
  undefine result_ctx;
  undefine result_cnt;

  for i : stage_t do
    stage_valid[i] := false;
  end;
  undefine stage;
  cycle_b := false;
  stalled := false;

  undefine out;
  out_count := 0;

  register_busy := false;

  ghost_hash := hash;
  ghost_ctx := ctx;
  ghost_cnt := cnt;
  ghost_snapshot := snapshot;
  tag_in := false;
end;

-- Egress ready is free and sampled in cycle B. A pop in cycle A could only
-- come in a stalled slot, where it changes nothing before cycle B.
procedure clock(ready : boolean; entering : boolean; o : op_t);
begin
  if cycle_b then
    work_b();
    if ready & out_count > 0 then
      out_pop();
    end;
  else
    work_a(entering, o);
  end;
  cycle_b := !cycle_b;
end;

ruleset ready : boolean do
  rule "clock"
    cycle_b | !ready
  ==>
  var o : op_t;
  begin
    undefine o;
    clock(ready, false, o);
  end;

  -- descriptors
  ruleset key : 1..KEYS; ns : ns_t do
    rule "slot takes a packet"
      !cycle_b & !ready & may_enter_descriptor()
    ==>
    var o : op_t;
    begin
      undefine o;
      o.kind := PACKET;
      o.key := key;
      o.ns := ns;
      clock(ready, true, o);
    end;
  end;

  ruleset way : way_t; ns : ns_t do
    rule "slot takes a replay"
      !cycle_b & !ready & may_enter_descriptor()
    ==>
    var o : op_t;
    begin
      undefine o;
      o.kind := REPLAY;
      o.way := way;
      o.ns := ns;
      clock(ready, true, o);
    end;
  end;

  -- register accesses; writes to counters go to word 1 only
  ruleset way : way_t; kind : kind_t; word : bit_t; data : key_t do
    rule "slot takes a register access"
      !cycle_b & !ready & may_enter_descriptor() & !register_busy & is_register_kind(kind)
      & (kind != CNT_READ & kind != CNT_WRITE -> word = 0)
      & (kind = CNT_WRITE -> word = 1)
      & (!writes(kind) -> data = 0)
      & (kind != KEY_WRITE -> data <= 1)
      & (kind = KEY_WRITE & data != 0 -> forall w : way_t do w = way | ghost_hash[w] != data end)
    ==>
    var o : op_t;
    begin
      undefine o;
      o.kind := kind;
      o.way := way;
      if kind = CNT_READ | kind = CNT_WRITE then
        o.word := word;
      end;
      if writes(kind) then
        o.data := data;
      end;
      clock(ready, true, o);
    end;
  end;
end;

-- Work left in the lane: it is 0 only when the lane is drained. A register
-- access that the lane no longer holds would never complete, so it weighs
-- more than anything can remove.
function backlog() : 0..20;
var n : 0..20;
begin
  n := out_count;
  for i : stage_t do
    if stage_valid[i] then
      n := n + 4 - i;
    end;
  end;
  if register_busy & !exists i : stage_t do stage_valid[i] & is_register(stage[i]) end then
    n := n + 10;
  end;
  return n;
end;

-- Deadlock: a slot with nothing offered and egress ready must reduce the
-- backlog, so the lane drains from every state. Its successor is reachable
-- through the clock rules too, so it adds no states.
rule "slot without input drains"
  !cycle_b
==>
var before : 0..20; o : op_t;
begin
  before := backlog();
  undefine o;
  clock(false, false, o);
  clock(true, false, o);
  assert before = 0 | backlog() < before "lane makes no progress";
end;

invariant "tables match sequential model when idle"
  (exists i : stage_t do stage_valid[i] end)
  | (hash = ghost_hash & ctx = ghost_ctx & cnt = ghost_cnt & snapshot = ghost_snapshot);

