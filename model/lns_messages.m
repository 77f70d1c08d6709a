-- Lane and reorder pool messages of one sequenced session, scaled down to a
-- six-value Ns range and two pool slots.
--
-- Every Ns is kept relative to the expected value E, which therefore always
-- reads 0. Every rule compares Ns values only by difference, so this is
-- exact and saves a factor of six. A generation is kept as a stale flag
-- against the installed context. An install either gives a new generation,
-- which makes every held packet stale, or keeps the one in the context.

const
  NS_RANGE : 6;
  HALF : 3;
  WINDOW : 1;
  SLOTS : 2;
  PACKETS : 3;
  LANE_DEPTH : 1;
  OUT_DEPTH : 1;
  REPLAY_DEPTH : 1;
  FORCE_DEPTH : 1;
  SESSION_CHANGES : 1;

type
  ns_t : 0..NS_RANGE-1;
  packet_t : scalarset(PACKETS);
  slot_t : scalarset(SLOTS);
  slots_t : 0..SLOTS;

  reason_t : enum { NONE, NO_SESSION, SEQUENCE, NO_ROOM, STALE };
  desc_kind_t : enum { PACKET, REPLAY };
  msg_kind_t : enum { RESULT, HOLD, ANSWER, PURGE };
  answer_t : enum { ANSWER_DELIVER, ANSWER_DROP, ANSWER_KEEP };
  fence_t : enum { FENCE_DOWN, FENCE_UP, FENCE_WRITTEN };

  -- lane queue entry; old is a ghost field
  desc_t : record
    kind : desc_kind_t;
    packet : packet_t;
    ns : ns_t;
    slot : slot_t;
    stale : boolean;
    purged : boolean;
    forced : boolean;
    old : boolean;
  end;

  -- slice result stream; counted and old are ghost fields
  msg_t : record
    kind : msg_kind_t;
    packet : packet_t;
    ns : ns_t;
    deliver : boolean;
    reason : reason_t;
    stale : boolean;
    force : boolean;
    distance : ns_t;
    slot : slot_t;
    answer : answer_t;
    counted : boolean;
    query : boolean;
    query_ns : ns_t;
    old : boolean;
  end;

  -- pool tag; late and old are ghost fields
  tag_t : record
    valid : boolean;
    in_flight : boolean;
    due : boolean;
    forced : boolean;
    ns : ns_t;
    stale : boolean;
    purged : boolean;
    late : boolean;
    old : boolean;
    packet : packet_t;
  end;

  -- pending force; passed is a ghost field
  force_t : record
    distance : ns_t;
    ns : ns_t;
    passed : boolean;
  end;

var
  -- ghost: packets between ingress and egress
  live : array [packet_t] of boolean;

  -- ghost: last delivery seen at egress
  order_valid : boolean;
  order_last : ns_t;

  drain : boolean;

  -- lane and context
  lane : array [0..LANE_DEPTH-1] of desc_t;
  lane_count : 0..LANE_DEPTH;
  installed : boolean;
  held : slots_t;
  lane_credit : boolean;
  slice_free : slots_t;

  out : array [0..OUT_DEPTH-1] of msg_t;
  out_count : 0..OUT_DEPTH;

  -- pool bank
  pool : array [slot_t] of tag_t;
  credit_return : slots_t;
  search_active : boolean;
  search_ns : ns_t;
  replays : array [0..REPLAY_DEPTH-1] of desc_t;
  replay_count : 0..REPLAY_DEPTH;
  forces : array [0..FORCE_DEPTH-1] of force_t;
  force_count : 0..FORCE_DEPTH;
  fence : fence_t;

-- serial order
function ahead(a : ns_t; b : ns_t) : ns_t;
begin
  return (a + NS_RANGE - b) % NS_RANGE;
end;

function lower(a : ns_t; b : ns_t) : boolean;
begin
  return ahead(b, a) > 0 & ahead(b, a) < HALF;
end;

-- queues
procedure lane_push(d : desc_t);
begin
  lane[lane_count] := d;
  lane_count := lane_count + 1;
end;

procedure lane_pop();
begin
  for i : 0..LANE_DEPTH-1 do
    if i + 1 < lane_count then
      lane[i] := lane[i+1];
    else
      undefine lane[i];
    end;
  end;
  lane_count := lane_count - 1;
end;

procedure out_push(m : msg_t);
begin
  assert out_count < OUT_DEPTH "result stream overrun";
  out[out_count] := m;
  out_count := out_count + 1;
end;

procedure out_pop();
begin
  for i : 0..OUT_DEPTH-1 do
    if i + 1 < out_count then
      out[i] := out[i+1];
    else
      undefine out[i];
    end;
  end;
  out_count := out_count - 1;
end;

procedure replay_push(d : desc_t);
begin
  replays[replay_count] := d;
  replay_count := replay_count + 1;
end;

procedure replay_pop();
begin
  for i : 0..REPLAY_DEPTH-1 do
    if i + 1 < replay_count then
      replays[i] := replays[i+1];
    else
      undefine replays[i];
    end;
  end;
  replay_count := replay_count - 1;
end;

-- A force that finds one pending is dropped. Aging covers it.
procedure force_push(m : msg_t);
begin
  if force_count < FORCE_DEPTH then
    forces[force_count].distance := m.distance;
    forces[force_count].passed := false;
    forces[force_count].ns := m.ns;
    force_count := force_count + 1;
  else
    cover "force dropped behind a pending one" true;
  end;
end;

procedure force_pop();
begin
  for i : 0..FORCE_DEPTH-1 do
    if i + 1 < force_count then
      forces[i] := forces[i+1];
    else
      undefine forces[i];
    end;
  end;
  force_count := force_count - 1;
end;

-- egress checks
procedure egress(p : packet_t; ns : ns_t; deliver : boolean; old : boolean);
begin
  assert live[p] "second result for one packet";
  if deliver & !old then
    if order_valid then
      assert ahead(ns, order_last) >= 1 & ahead(ns, order_last) <= HALF "delivery out of Ns order";
    end;
    order_valid := true;
    order_last := ns;
  end;
  live[p] := false;
end;

procedure free_slot(s : slot_t);
begin
  undefine pool[s];
  pool[s].valid := false;
  credit_return := credit_return + 1;
end;

-- Searches and probes compare way and Ns alone.
function idle(s : slot_t) : boolean;
begin
  return pool[s].valid & !pool[s].in_flight & !pool[s].purged;
end;

-- the walk reads the generation from the slot's word
function candidate(s : slot_t; stale : boolean) : boolean;
begin
  return idle(s) & pool[s].stale = stale;
end;

function quiet() : boolean;
begin
  return !exists s : slot_t do pool[s].valid & pool[s].in_flight end;
end;

function lowest(s : slot_t; stale : boolean) : boolean;
begin
  return candidate(s, stale)
    & !exists t : slot_t do t != s & candidate(t, stale) & lower(pool[t].ns, pool[s].ns) end;
end;

function due_waits(s : slot_t) : boolean;
begin
  return idle(s) & pool[s].due;
end;

-- the scanner launches nothing while the chain runs or a due slot waits
function chain_busy() : boolean;
begin
  return search_active | exists s : slot_t do due_waits(s) end;
end;

-- first Ns that a force searches, E as the hold saw it
function probe_first(f : force_t) : ns_t;
begin
  return (f.ns + NS_RANGE - f.distance) % NS_RANGE;
end;

function probed(s : slot_t; f : force_t) : boolean;
begin
  return idle(s) & ahead(pool[s].ns, probe_first(f)) <= f.distance;
end;

-- the search ends on the lowest idle entry from E up to the forcing packet
function probe_hit(s : slot_t; f : force_t) : boolean;
begin
  return probed(s, f)
    & !exists t : slot_t do
        probed(t, f) & ahead(pool[t].ns, probe_first(f)) < ahead(pool[s].ns, probe_first(f))
      end;
end;

function probes_miss(f : force_t) : boolean;
begin
  return !exists s : slot_t do probed(s, f) end;
end;

procedure send_replay(s : slot_t; forced : boolean; probe : boolean);
var d : desc_t;
begin
  if forced & !probe & !pool[s].purged then
    assert lowest(s, pool[s].stale) "forced release passes a lower held packet";
  end;
  pool[s].in_flight := true;
  pool[s].due := false;
  pool[s].forced := forced;
  undefine d;
  d.kind := REPLAY;
  d.packet := pool[s].packet;
  d.ns := pool[s].ns;
  d.slot := s;
  d.stale := pool[s].stale;
  d.purged := pool[s].purged;
  d.forced := forced;
  d.old := pool[s].old;
  replay_push(d);
end;

-- A query marks every idle entry at its Ns due, duplicates included. The
-- mark stays until the slot launches or is freed.
procedure mark_due(n : ns_t);
begin
  for s : slot_t do
    if idle(s) & pool[s].ns = n then
      cover "two slots due" exists t : slot_t do t != s & pool[t].valid & pool[t].due end;
      pool[s].due := true;
    end;
  end;
end;

-- Ghost bookkeeping of E moving past n. An entry or forcing packet at or
-- below n falls behind E for good, even where the six-value range later
-- shows its Ns ahead again.
procedure fall_behind(n : ns_t);
begin
  for s : slot_t do
    if pool[s].valid & !pool[s].stale & !pool[s].late & pool[s].ns <= n then
      pool[s].late := true;
    end;
  end;
  for i : 0..FORCE_DEPTH-1 do
    if i < force_count & !forces[i].passed & forces[i].ns <= n then
      forces[i].passed := true;
    end;
  end;
end;

-- E moves to n + 1: shift every Ns of the installed generation
procedure advance(n : ns_t);
var k : ns_t;
begin
  k := (n + 1) % NS_RANGE;
  if order_valid then
    order_last := ahead(order_last, k);
  end;
  for i : 0..LANE_DEPTH-1 do
    if i < lane_count then
      if lane[i].kind = PACKET | !lane[i].stale then
        lane[i].ns := ahead(lane[i].ns, k);
      end;
    end;
  end;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count then
      if (out[i].kind = RESULT & !out[i].old) | (out[i].kind = HOLD & !out[i].stale) then
        out[i].ns := ahead(out[i].ns, k);
      end;
      if out[i].kind = RESULT | out[i].kind = ANSWER then
        if out[i].query then
          out[i].query_ns := ahead(out[i].query_ns, k);
        end;
      end;
    end;
  end;
  for s : slot_t do
    if pool[s].valid & !pool[s].stale then
      pool[s].ns := ahead(pool[s].ns, k);
    end;
  end;
  for i : 0..FORCE_DEPTH-1 do
    if i < force_count then
      forces[i].ns := ahead(forces[i].ns, k);
    end;
  end;
  if search_active then
    search_ns := ahead(search_ns, k);
  end;
  for i : 0..REPLAY_DEPTH-1 do
    if i < replay_count & !replays[i].stale then
      replays[i].ns := ahead(replays[i].ns, k);
    end;
  end;
end;

-- A new generation makes every held packet stale. Their Ns no longer
-- matter, because they can only leave with reason stale, so they are set
-- to 0. A query still compares Ns alone, but the purge reaches the bank
-- before any launch.
procedure retire();
begin
  for i : 0..LANE_DEPTH-1 do
    if i < lane_count & lane[i].kind = REPLAY then
      lane[i].stale := true;
      lane[i].ns := 0;
    end;
  end;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count then
      if out[i].kind = HOLD then
        out[i].stale := true;
        out[i].ns := 0;
      end;
    end;
  end;
  for s : slot_t do
    if pool[s].valid then
      pool[s].stale := true;
      pool[s].ns := 0;
    end;
  end;
  search_active := false;
  undefine search_ns;
  for i : 0..REPLAY_DEPTH-1 do
    if i < replay_count then
      replays[i].stale := true;
      replays[i].ns := 0;
    end;
  end;
end;

-- Ghost bookkeeping of a key write. Everything held or decided until now
-- is marked old, because it belongs to the install that ends, and its
-- deliveries take no part in the order of the next.
procedure end_install();
begin
  order_valid := false;
  undefine order_last;
  for i : 0..LANE_DEPTH-1 do
    if i < lane_count & lane[i].kind = REPLAY then
      lane[i].old := true;
    end;
  end;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count then
      out[i].old := true;
      if out[i].kind = RESULT then
        out[i].ns := 0;
      end;
    end;
  end;
  for s : slot_t do
    if pool[s].valid then
      pool[s].old := true;
    end;
  end;
  for i : 0..REPLAY_DEPTH-1 do
    if i < replay_count then
      replays[i].old := true;
    end;
  end;
end;

startstate
begin
  for p : packet_t do
    live[p] := false;
  end;
  order_valid := false;
  undefine order_last;
  drain := false;

  undefine lane;
  lane_count := 0;
  installed := true;
  held := 0;
  lane_credit := false;
  slice_free := SLOTS;

  undefine out;
  out_count := 0;

  undefine pool;
  for s : slot_t do
    pool[s].valid := false;
  end;
  credit_return := 0;
  search_active := false;
  undefine search_ns;
  undefine replays;
  replay_count := 0;
  undefine forces;
  force_count := 0;
  fence := FENCE_DOWN;
end;

-- ingress: any Ns, so loss, duplicates and any order
ruleset p : packet_t; n : ns_t do
  rule "packet arrives"
    !drain & fence != FENCE_UP & !live[p] & lane_count < LANE_DEPTH & replay_count = 0
  ==>
  var d : desc_t;
  begin
    live[p] := true;
    undefine d;
    d.kind := PACKET;
    d.packet := p;
    d.ns := n;
    d.purged := false;
    d.old := false;
    lane_push(d);
  end;
end;

-- crossbar: replays ahead of packets
rule "replay to lane"
  replay_count > 0 & lane_count < LANE_DEPTH
==>
begin
  lane_push(replays[0]);
  replay_pop();
end;

rule "lane takes a pool credit"
  !lane_credit & slice_free > 0
==>
begin
  lane_credit := true;
  slice_free := slice_free - 1;
end;

rule "pool credit returns"
  credit_return > 0
==>
begin
  credit_return := credit_return - 1;
  slice_free := slice_free + 1;
end;

-- lane: sequence check of a packet, where d is Ns itself
  rule "lane checks packet"
    lane_count > 0 & lane[0].kind = PACKET & out_count < OUT_DEPTH
  ==>
  var m : msg_t; n : ns_t; moved : boolean;
  begin
    n := lane[0].ns;
    moved := false;
    undefine m;
    m.kind := RESULT;
    m.packet := lane[0].packet;
    m.ns := n;
    m.stale := false;
    m.old := false;
    m.deliver := false;
    m.query := false;
    if !installed then
      m.reason := NO_SESSION;
    elsif n = 0 | (n > WINDOW & n < HALF & held = 0) then
      cover "resync past a gap" n > 0;
      m.deliver := true;
      m.reason := NONE;
      moved := true;
      if held > 0 then
        m.query := true;
        m.query_ns := (n + 1) % NS_RANGE;
      end;
    elsif n < HALF then
      if lane_credit then
        m.kind := HOLD;
        m.force := n > WINDOW;
        m.distance := m.force ? n : 0;
        cover "hold with force" m.force;
        undefine m.deliver;
        undefine m.query;
        lane_credit := false;
        held := held + 1;
      else
        cover "no room" true;
        m.reason := NO_ROOM;
      end;
    else
      m.reason := SEQUENCE;
    end;
    lane_pop();
    out_push(m);
    if moved then
      fall_behind(n);
      advance(n);
    end;
  end;

-- lane: sequence check of a replay
rule "lane checks replay"
  lane_count > 0 & lane[0].kind = REPLAY & out_count < OUT_DEPTH
==>
var m : msg_t; n : ns_t; moved : boolean;
begin
  n := lane[0].ns;
  moved := false;
  undefine m;
  m.kind := ANSWER;
  m.packet := lane[0].packet;
  m.slot := lane[0].slot;
  m.stale := false;
  m.old := lane[0].old;
  m.query := false;
  m.counted := false;
  if !installed | lane[0].stale | lane[0].purged then
    cover "stale after reinstall" installed;
    cover "stale after removal" !installed;
    cover "purged replay dropped" lane[0].purged;
    m.answer := ANSWER_DROP;
    m.reason := STALE;
  elsif n >= HALF then
    cover "held packet late" true;
    m.answer := ANSWER_DROP;
    m.reason := SEQUENCE;
    m.counted := true;
    held := held - 1;
  elsif n = 0 | lane[0].forced then
    cover "forced past a gap" n > 0;
    cover "forced past a packet held after the choice"
      exists t : slot_t do candidate(t, false) & t != lane[0].slot & pool[t].ns < n end;
    m.answer := ANSWER_DELIVER;
    m.counted := true;
    held := held - 1;
    moved := true;
    if held > 0 then
      m.query := true;
      m.query_ns := (n + 1) % NS_RANGE;
    end;
  else
    cover "keep" true;
    m.answer := ANSWER_KEEP;
  end;
  lane_pop();
  out_push(m);
  if moved then
    fall_behind(n);
    advance(n);
  end;
end;

-- pool: result stream, one message at a time
rule "pool passes result"
  out_count > 0 & out[0].kind = RESULT
==>
begin
  egress(out[0].packet, out[0].ns, out[0].deliver, out[0].old);
  if out[0].query then
    mark_due(out[0].query_ns);
  end;
  out_pop();
end;

ruleset s : slot_t do
  rule "pool writes hold"
    out_count > 0 & out[0].kind = HOLD & !pool[s].valid
  ==>
  begin
    pool[s].valid := true;
    pool[s].in_flight := false;
    pool[s].due := false;
    pool[s].forced := false;
    pool[s].ns := out[0].ns;
    pool[s].stale := out[0].stale;
    pool[s].purged := false;
    pool[s].late := false;
    pool[s].old := out[0].old;
    pool[s].packet := out[0].packet;
    if out[0].force then
      force_push(out[0]);
    end;
    out_pop();
  end;
end;

rule "hold finds no free slot"
  out_count > 0 & out[0].kind = HOLD & forall s : slot_t do pool[s].valid end
==>
begin
  error "hold without a free slot";
end;

rule "pool takes answer"
  out_count > 0 & out[0].kind = ANSWER
==>
var s : slot_t;
begin
  s := out[0].slot;
  assert pool[s].valid & pool[s].in_flight "answer for a slot not in flight";
  assert pool[s].packet = out[0].packet "answer names another packet's slot";
  if out[0].answer = ANSWER_KEEP then
    pool[s].in_flight := false;
    pool[s].forced := false;
  else
    egress(pool[s].packet, pool[s].ns, out[0].answer = ANSWER_DELIVER, out[0].old);
    free_slot(s);
    if out[0].query then
      mark_due(out[0].query_ns);
    end;
  end;
  out_pop();
end;

-- Holds of the next install come behind the purge, so every valid entry
-- is one of the install that ended. Its generation no longer matters once
-- it is purged, and the stale and late flags are cleared to save states.
-- So is its due mark, which the bank keeps but never uses on a purged
-- slot.
--
-- The purge also ends a pending force of its way. Probes compare way and
-- Ns alone, so a force of the ending install would otherwise probe the
-- next session's entries and could force one past a lower held packet.
rule "pool takes purge"
  out_count > 0 & out[0].kind = PURGE
==>
begin
  for s : slot_t do
    if pool[s].valid then
      assert pool[s].old "purge marks an entry of the new install";
      cover "purge marks a held entry" !pool[s].purged;
      pool[s].purged := true;
      pool[s].stale := false;
      pool[s].late := false;
      pool[s].due := false;
    end;
  end;
  cover "purge ends a pending force" force_count > 0;
  undefine forces;
  force_count := 0;
  fence := FENCE_DOWN;
  out_pop();
end;

-- pool: chain. The bank picks the lowest due slot index, which says
-- nothing about Ns, so any due slot may go first.
ruleset s : slot_t do
  rule "chain launches a due slot"
    fence = FENCE_DOWN & !search_active & replay_count < REPLAY_DEPTH & due_waits(s)
  ==>
  begin
    cover "due slot launched behind E" pool[s].late;
    send_replay(s, false, false);
    search_active := true;
    search_ns := (pool[s].ns + 1) % NS_RANGE;
  end;

  rule "chain hits"
    fence = FENCE_DOWN & search_active & replay_count < REPLAY_DEPTH
    & idle(s) & pool[s].ns = search_ns
  ==>
  begin
    cover "chain" true;
    send_replay(s, false, false);
    search_ns := (search_ns + 1) % NS_RANGE;
  end;
end;

rule "chain ends"
  search_active & !exists s : slot_t do idle(s) & pool[s].ns = search_ns end
==>
begin
  search_active := false;
  undefine search_ns;
end;

-- A fence ends a chain run at a hit. The due marks stay.
rule "fence stops the chain"
  fence != FENCE_DOWN & search_active
  & exists s : slot_t do idle(s) & pool[s].ns = search_ns end
==>
begin
  cover "due slot waits on a fence" exists s : slot_t do due_waits(s) end;
  search_active := false;
  undefine search_ns;
end;

-- pool: scanner, a hold with force ahead of aging
ruleset s : slot_t do
  rule "force probe hits"
    fence = FENCE_DOWN & force_count > 0 & !chain_busy()
    & replay_count < REPLAY_DEPTH & probe_hit(s, forces[0])
  ==>
  begin
    -- Once E has passed the forcing packet, the probes look behind E, and
    -- what they hit is late like any entry that E has passed.
    assert forces[0].passed | pool[s].late
      | !exists t : slot_t do t != s & idle(t) & !pool[t].late & pool[t].ns < pool[s].ns end
      "probed force passes a lower held packet";
    cover "search passes E + 1" ahead(pool[s].ns, probe_first(forces[0])) > 1;
    send_replay(s, true, true);
    force_pop();
  end;
end;

-- A force ends when its search finds nothing. It may also end
-- while a fence is up or the chain is busy, because the slot that it chose
-- may be purged or launched by the chain before the scanner's launch.
rule "force ends without a launch"
  force_count > 0
  & (fence != FENCE_DOWN | chain_busy()
     | probes_miss(forces[0]))
==>
begin
  cover "every probe misses" probes_miss(forces[0]);
  force_pop();
end;

-- Age is left free, so slot t may reach the hold limit at any time. This
-- covers the low-slots trigger too.
ruleset s : slot_t; t : slot_t do
  rule "slot ages out"
    fence = FENCE_DOWN & force_count = 0 & !chain_busy()
    & candidate(t, pool[t].stale) & lowest(s, pool[t].stale)
    & replay_count < REPLAY_DEPTH
  ==>
  begin
    send_replay(s, true, false);
  end;
end;

-- a purged slot goes back on its own
ruleset s : slot_t do
  rule "purged slot sent back"
    fence = FENCE_DOWN & !chain_busy() & pool[s].valid & !pool[s].in_flight & pool[s].purged
    & replay_count < REPLAY_DEPTH
  ==>
  begin
    send_replay(s, true, false);
  end;
end;

-- software: every key write is fenced. A launch in the cycle that raises
-- the fence is no different from one just before, so here the fence stops
-- launches at once.
--
-- The fence stops only launches, so a packet that arrives or is held while
-- the fence waits has the same effect as one just before the fence. To
-- save states, the fence is raised only while a replay is in flight and
-- the lane's queue is empty, and no packet arrives until the write. A write
-- that finds the bank quiet follows its fence at once.
rule "fence raised"
  SESSION_CHANGES = 1 & !drain & fence = FENCE_DOWN & !quiet() & lane_count = 0
==>
begin
  cover "fence waits on a replay" true;
  fence := FENCE_UP;
end;

function write_ready() : boolean;
begin
  return quiet() & out_count < OUT_DEPTH
    & (fence = FENCE_UP | (SESSION_CHANGES = 1 & !drain & fence = FENCE_DOWN));
end;

-- Key write in the lane, with the purge behind its earlier results.
-- Nothing launches an entry of the ending install until the purge marks
-- it, and it then leaves with reason stale, so its Ns is set to 0 here.
procedure write_key();
var m : msg_t;
begin
  end_install();
  for s : slot_t do
    if pool[s].valid then
      pool[s].ns := 0;
    end;
  end;
  undefine m;
  m.kind := PURGE;
  out_push(m);
  fence := FENCE_WRITTEN;
end;

-- The held count is rewritten at install, so it is left undefined while
-- the key is zero.
rule "session removed"
  write_ready() & installed
==>
begin
  installed := false;
  undefine held;
  write_key();
end;

rule "session installed with a new generation"
  write_ready()
==>
begin
  installed := true;
  held := 0;
  retire();
  write_key();
end;

-- The install writes a new E, anywhere from the old one.
ruleset n : ns_t do
  rule "session installed with its generation"
    write_ready()
  ==>
  begin
    advance(n);
    installed := true;
    held := 0;
    write_key();
  end;
end;

-- liveness: from any state, stopping traffic must drain the pool
rule "drain starts"
  !drain
==>
begin
  drain := true;
end;

rule "drain ends"
  drain & forall p : packet_t do !live[p] end
==>
begin
  drain := false;
end;

-- ownership
function references(s : slot_t) : 0..LANE_DEPTH+REPLAY_DEPTH+OUT_DEPTH;
var n : 0..LANE_DEPTH+REPLAY_DEPTH+OUT_DEPTH;
begin
  n := 0;
  for i : 0..LANE_DEPTH-1 do
    if i < lane_count & lane[i].kind = REPLAY then
      if lane[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..REPLAY_DEPTH-1 do
    if i < replay_count then
      if replays[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & out[i].kind = ANSWER then
      if out[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function places(p : packet_t) : 0..LANE_DEPTH+OUT_DEPTH+SLOTS;
var n : 0..LANE_DEPTH+OUT_DEPTH+SLOTS;
begin
  n := 0;
  for i : 0..LANE_DEPTH-1 do
    if i < lane_count & lane[i].kind = PACKET then
      if lane[i].packet = p then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & (out[i].kind = RESULT | out[i].kind = HOLD) then
      if out[i].packet = p then
        n := n + 1;
      end;
    end;
  end;
  for s : slot_t do
    if pool[s].valid then
      if pool[s].packet = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function holds_in_stream() : 0..OUT_DEPTH;
var n : 0..OUT_DEPTH;
begin
  n := 0;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & out[i].kind = HOLD then
      n := n + 1;
    end;
  end;
  return n;
end;

function occupied() : slots_t;
var n : slots_t;
begin
  n := 0;
  for s : slot_t do
    if pool[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- held count that the context should show, from the packets held under
-- the installed key
function held_owed() : 0..OUT_DEPTH+SLOTS;
var n : 0..OUT_DEPTH+SLOTS;
begin
  n := 0;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & out[i].kind = HOLD & !out[i].old then
      n := n + 1;
    end;
  end;
  for s : slot_t do
    if pool[s].valid & !pool[s].old then
      n := n + 1;
    end;
  end;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & out[i].kind = ANSWER & out[i].counted & !out[i].old then
      n := n - 1;
    end;
  end;
  return n;
end;

invariant "slot owned once"
  forall s : slot_t do
    (pool[s].valid & pool[s].in_flight -> references(s) = 1)
    & (!(pool[s].valid & pool[s].in_flight) -> references(s) = 0)
  end;

invariant "replay names its slot's packet"
  (forall i : 0..LANE_DEPTH-1 do
    (i < lane_count & lane[i].kind = REPLAY) -> pool[lane[i].slot].packet = lane[i].packet
  end)
  & (forall i : 0..REPLAY_DEPTH-1 do
    i < replay_count -> pool[replays[i].slot].packet = replays[i].packet
  end);

invariant "packet in one place"
  forall p : packet_t do
    live[p] -> places(p) = 1
  end;

invariant "credits add up"
  slice_free + (lane_credit ? 1 : 0) + holds_in_stream() + occupied() + credit_return = SLOTS;

invariant "held count matches pool"
  installed -> held = held_owed();

-- A packet held before a key write must never count for the session
-- installed after it, so its replay has to be dropped as stale.
invariant "replay of an earlier install is stale"
  (forall i : 0..LANE_DEPTH-1 do
    (i < lane_count & lane[i].kind = REPLAY & lane[i].old)
      -> (!installed | lane[i].stale | lane[i].purged)
  end)
  & (forall i : 0..REPLAY_DEPTH-1 do
    (i < replay_count & replays[i].old) -> (!installed | replays[i].stale | replays[i].purged)
  end);

invariant "due mark only on an idle slot"
  forall s : slot_t do
    (pool[s].valid & pool[s].due) -> idle(s)
  end;

function query_on_way(n : ns_t) : boolean;
begin
  return exists i : 0..OUT_DEPTH-1 do
    i < out_count & (out[i].kind = RESULT | out[i].kind = ANSWER) & out[i].query & out[i].query_ns = n
  end;
end;

-- An idle entry at E of the installed session is due, or the query that
-- names it is still in the result stream, so it never waits for aging.
invariant "entry at E is due"
  installed -> forall s : slot_t do
    (idle(s) & !pool[s].stale & !pool[s].old & !pool[s].late & pool[s].ns = 0)
      -> (pool[s].due | query_on_way(0))
  end;

liveness "pool drains"
  !drain | forall p : packet_t do !live[p] end;
