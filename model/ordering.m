-- Plaice-TDP frame ordering: admission, decode, reassembly and release,
-- one message at a time.  doc/ordering.rst explains the model.

const
  TERMINALS: 2;
  ENGINES: 2;
  ENTRIES: 3;
  RESERVE_ENTRIES: 1;
  GRANULES: 4;
  RESERVE_GRANULES: 2;
  BANK_ROOM: 2;
  SEQ_MOD: 8;
  SEQ_HALF: 4;
  SEQ_BASE: 6;
  SEQ_SPAN: 4;
  FRAMES: 4;

  -- rule variants; doc/ordering.rst gives the counterexample for each false setting
  TIMEOUT_ON: true;
  RECHECK_ON_ADMIT: true;
  OWN_TERMINAL_FALLBACK: true;

type
  terminal_t: 0..TERMINALS - 1;
  engine_t: 0..ENGINES - 1;
  entry_t: 0..ENTRIES - 1;
  granule_t: 0..GRANULES - 1;
  seq_t: 0..SEQ_MOD - 1;
  uid_t: 0..FRAMES - 1;
  sent_t: 0..FRAMES;
  room_t: 0..BANK_ROOM;
  size_t: enum { Small, Large };
  state_t: enum { Free, Queued, Decoding, Waiting };

  entry_r: record
    state: state_t;
    terminal: terminal_t;
    seq: seq_t;
    uid: uid_t;
    size: size_t;
    engine: engine_t;
  end;

  descriptor_r: record
    valid: boolean;
    legal: boolean;
    checked: boolean;
    terminal: terminal_t;
    seq: seq_t;
    uid: uid_t;
    size: size_t;
  end;

  bank_r: record
    count: room_t;
    slot: array [0..BANK_ROOM - 1] of entry_t;
  end;

  done_r: record
    valid: boolean;
    tag: entry_t;
  end;

var
  table: array [entry_t] of entry_r;
  granule_used: array [granule_t] of boolean;
  granule_owner: array [granule_t] of entry_t;
  reorder: array [granule_t] of uid_t;
  bank: array [engine_t] of bank_r;
  engine_busy: array [engine_t] of boolean;
  engine_tag: array [engine_t] of entry_t;
  done: array [engine_t] of done_r;
  expected_valid: array [terminal_t] of boolean;
  expected: array [terminal_t] of seq_t;
  ingress: descriptor_r;
  sent: sent_t;

  -- observer of the output
  released_any: array [terminal_t] of boolean;
  last_released: array [terminal_t] of seq_t;
  released: array [uid_t] of boolean;

-- sequence arithmetic

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

-- a is later than b
function later(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < SEQ_HALF;
end;

-- a is earlier than b
function earlier(a: seq_t; b: seq_t): boolean;
begin
  return distance(b, a) >= 1 & distance(b, a) < SEQ_HALF;
end;

-- resources

function need(size: size_t): granule_t;
begin
  return (size = Small) ? 1 : 2;
end;

function units(size: size_t): room_t;
begin
  return (size = Small) ? 1 : 2;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: entry_t do
    if table[i].state = Free then n := n + 1; endif;
  endfor;
  return n;
end;

function free_granules(): 0..GRANULES;
var n: 0..GRANULES;
begin
  n := 0;
  for g: granule_t do
    if !granule_used[g] then n := n + 1; endif;
  endfor;
  return n;
end;

function bank_units(e: engine_t): 0..2 * BANK_ROOM;
var n: 0..2 * BANK_ROOM;
begin
  n := 0;
  for k: 0..BANK_ROOM - 1 do
    if k < bank[e].count then n := n + units(table[bank[e].slot[k]].size); endif;
  endfor;
  return n;
end;

function owned_granules(i: entry_t): 0..GRANULES;
var n: 0..GRANULES;
begin
  n := 0;
  for g: granule_t do
    if granule_used[g] & granule_owner[g] = i then n := n + 1; endif;
  endfor;
  return n;
end;

function bank_places(e: engine_t; i: entry_t): room_t;
var n: room_t;
begin
  n := 0;
  for k: 0..BANK_ROOM - 1 do
    if k < bank[e].count & bank[e].slot[k] = i then n := n + 1; endif;
  endfor;
  return n;
end;

function admitted(i: entry_t): boolean;
begin
  return table[i].state != Free;
end;

-- admission checks

function duplicate(t: terminal_t; s: seq_t): boolean;
begin
  return exists i: entry_t do admitted(i) & table[i].terminal = t & table[i].seq = s endexists;
end;

function late(t: terminal_t; s: seq_t): boolean;
begin
  return expected_valid[t] & distance(s, expected[t]) >= SEQ_HALF;
end;

function privileged(t: terminal_t; s: seq_t): boolean;
begin
  return exists i: entry_t do admitted(i) & table[i].terminal = t & later(table[i].seq, s) endexists;
end;

function table_room(t: terminal_t; s: seq_t; size: size_t): boolean;
begin
  if privileged(t, s) then
    return free_entries() >= 1 & free_granules() >= need(size);
  endif;
  return free_entries() >= 1 + RESERVE_ENTRIES & free_granules() >= need(size) + RESERVE_GRANULES;
end;

function bank_room(e: engine_t; size: size_t): boolean;
begin
  return bank[e].count < BANK_ROOM & bank_units(e) + units(size) <= BANK_ROOM;
end;

function admissible(): boolean;
begin
  return table_room(ingress.terminal, ingress.seq, ingress.size)
       & exists e: engine_t do bank_room(e, ingress.size) endexists;
end;

-- descriptor waiting at the resource step
function at_resource_step(): boolean;
begin
  return ingress.valid & ingress.legal & ingress.checked
       & (!RECHECK_ON_ADMIT | (!duplicate(ingress.terminal, ingress.seq) & !late(ingress.terminal, ingress.seq)));
end;

-- release

-- no other admitted frame of its terminal holds an earlier sequence
function earliest(i: entry_t): boolean;
begin
  return forall j: entry_t do
    j = i | !admitted(j) | table[j].terminal != table[i].terminal | !earlier(table[j].seq, table[i].seq)
  endforall;
end;

-- every admitted frame has ended its drain
function all_waiting(): boolean;
begin
  return forall j: entry_t do !admitted(j) | table[j].state = Waiting endforall;
end;

function in_order(i: entry_t): boolean;
begin
  return table[i].state = Waiting & table[i].seq = expected[table[i].terminal];
end;

function blocked_candidate(i: entry_t): boolean;
begin
  return table[i].state = Waiting & earliest(i)
       & !(table[i].terminal = ingress.terminal & later(table[i].seq, ingress.seq));
end;

-- fallback when nothing else qualifies: the blocked descriptor's own terminal
function fallback_candidate(i: entry_t): boolean;
begin
  return OWN_TERMINAL_FALLBACK & table[i].state = Waiting & earliest(i)
       & !exists j: entry_t do blocked_candidate(j) endexists;
end;

function lowest_candidate(i: entry_t): boolean;
begin
  if blocked_candidate(i) then
    return forall j: entry_t do j >= i | !blocked_candidate(j) endforall;
  endif;
  return fallback_candidate(i) & forall j: entry_t do j >= i | !fallback_candidate(j) endforall;
end;

procedure release(i: entry_t);
var t: terminal_t;
begin
  t := table[i].terminal;

  -- data
  for g: granule_t do
    if granule_used[g] & granule_owner[g] = i then
      assert !isundefined(reorder[g]) "released granule never written";
      assert reorder[g] = table[i].uid "released frame carries another frame's data";
    endif;
  endfor;

  -- order
  assert earliest(i) "frame overtakes an admitted frame of its terminal";
  assert !released[table[i].uid] "frame released twice";
  if released_any[t] then
    assert later(table[i].seq, last_released[t]) "released sequences out of order";
  endif;
  released[table[i].uid] := true;
  released_any[t] := true;
  last_released[t] := table[i].seq;
  expected[t] := (table[i].seq + 1) % SEQ_MOD;

  -- free granules and entry
  for g: granule_t do
    if granule_used[g] & granule_owner[g] = i then
      granule_used[g] := false;
      undefine granule_owner[g];
      undefine reorder[g];
    endif;
  endfor;
  undefine table[i];
  table[i].state := Free;
end;

procedure drop_descriptor();
begin
  undefine ingress;
  ingress.valid := false;
end;

startstate
begin
  undefine table;
  for i: entry_t do table[i].state := Free; endfor;
  for g: granule_t do granule_used[g] := false; endfor;
  undefine granule_owner;
  undefine reorder;
  undefine bank;
  undefine engine_tag;
  undefine done;
  for e: engine_t do
    bank[e].count := 0;
    engine_busy[e] := false;
    done[e].valid := false;
  endfor;
  undefine expected;
  undefine last_released;
  for t: terminal_t do
    expected_valid[t] := false;
    released_any[t] := false;
  endfor;
  for u: uid_t do released[u] := false; endfor;
  undefine ingress;
  ingress.valid := false;
  sent := 0;
end;

-- demodulator: any terminal, any sequence of its span, either size,
-- so frames may be lost, repeated or reordered

ruleset t: terminal_t; k: 0..SEQ_SPAN - 1; z: size_t do
  rule "send"
    sent < FRAMES & !ingress.valid
  ==>
  begin
    ingress.valid := true;
    ingress.legal := true;
    ingress.checked := false;
    ingress.terminal := t;
    ingress.seq := (SEQ_BASE + k) % SEQ_MOD;
    ingress.uid := sent;
    ingress.size := z;
    sent := sent + 1;
  end;
endruleset;

rule "send illegal"
  sent < FRAMES & !ingress.valid
==>
begin
  ingress.valid := true;
  ingress.legal := false;
  sent := sent + 1;
end;

-- ingress checks, in the order of the admission rules

rule "drop format"
  ingress.valid & !ingress.legal
==>
begin
  drop_descriptor();
end;

rule "drop duplicate"
  ingress.valid & ingress.legal & (!ingress.checked | RECHECK_ON_ADMIT)
  & duplicate(ingress.terminal, ingress.seq)
==>
begin
  drop_descriptor();
end;

rule "drop late"
  ingress.valid & ingress.legal & (!ingress.checked | RECHECK_ON_ADMIT)
  & !duplicate(ingress.terminal, ingress.seq) & late(ingress.terminal, ingress.seq)
==>
begin
  drop_descriptor();
end;

rule "wait for resources"
  ingress.valid & ingress.legal & !ingress.checked
  & !duplicate(ingress.terminal, ingress.seq) & !late(ingress.terminal, ingress.seq)
==>
begin
  ingress.checked := true;
end;

-- scheduler: any bank with room
ruleset e: engine_t do
  rule "admit"
    at_resource_step() & table_room(ingress.terminal, ingress.seq, ingress.size)
    & bank_room(e, ingress.size)
  ==>
  var i: entry_t;
      found: boolean;
      left: 0..2;
  begin
    found := false;
    for j: entry_t do
      if !found & table[j].state = Free then
        i := j;
        found := true;
      endif;
    endfor;
    assert found "no free entry at admission";

    table[i].state := Queued;
    table[i].terminal := ingress.terminal;
    table[i].seq := ingress.seq;
    table[i].uid := ingress.uid;
    table[i].size := ingress.size;
    table[i].engine := e;

    left := need(ingress.size);
    for g: granule_t do
      if left > 0 & !granule_used[g] then
        granule_used[g] := true;
        granule_owner[g] := i;
        left := left - 1;
      endif;
    endfor;
    assert left = 0 "granules short at admission";

    bank[e].slot[bank[e].count] := i;
    bank[e].count := bank[e].count + 1;

    if !expected_valid[ingress.terminal] then
      expected_valid[ingress.terminal] := true;
      expected[ingress.terminal] := ingress.seq;
    endif;
    drop_descriptor();
  end;
endruleset;

-- engines

ruleset e: engine_t do
  rule "grant"
    !engine_busy[e] & bank[e].count > 0
  ==>
  var i: entry_t;
  begin
    i := bank[e].slot[0];
    assert table[i].state = Queued & table[i].engine = e "grant of a frame that is not queued";
    table[i].state := Decoding;
    engine_busy[e] := true;
    engine_tag[e] := i;
    for k: 0..BANK_ROOM - 2 do
      if k + 1 < bank[e].count then
        bank[e].slot[k] := bank[e].slot[k + 1];
      endif;
    endfor;
    bank[e].count := bank[e].count - 1;
    undefine bank[e].slot[bank[e].count];
  end;

  rule "decode done"
    engine_busy[e] & !done[e].valid
  ==>
  begin
    done[e].valid := true;
    done[e].tag := engine_tag[e];
    engine_busy[e] := false;
    undefine engine_tag[e];
  end;

  -- reassembly takes the drained words
  rule "drain"
    done[e].valid
  ==>
  var i: entry_t;
  begin
    i := done[e].tag;
    assert table[i].state = Decoding & table[i].engine = e "drain of a frame that is not decoding";
    for g: granule_t do
      if granule_used[g] & granule_owner[g] = i then
        reorder[g] := table[i].uid;
      endif;
    endfor;
    table[i].state := Waiting;
    undefine done[e];
    done[e].valid := false;
  end;
endruleset;

-- release

ruleset i: entry_t do
  rule "release in order"
    in_order(i)
  ==>
  begin
    release(i);
  end;

  rule "release on timeout"
    TIMEOUT_ON & table[i].state = Waiting & !in_order(i) & earliest(i)
  ==>
  begin
    release(i);
  end;

  -- a privileged descriptor that the reserve can take is not blocked, and nothing
  -- goes early while a frame is queued, decoding or draining
  rule "release for blocked admission"
    at_resource_step() & !admissible()
    & !(privileged(ingress.terminal, ingress.seq)
        & free_entries() >= 1 & free_granules() >= need(ingress.size))
    & all_waiting()
    & !in_order(i) & lowest_candidate(i)
  ==>
  begin
    release(i);
  end;
endruleset;

-- with the timeout off a frame whose predecessor is lost may stay until
-- admission needs its resources, so only the ingress must drain
rule "idle"
  sent = FRAMES & !ingress.valid
  & (!TIMEOUT_ON | forall i: entry_t do !admitted(i) endforall)
==>
begin
end;

-- ownership

invariant "granule owned by a free entry"
  forall g: granule_t do !granule_used[g] | admitted(granule_owner[g]) endforall;

invariant "granules leaked or short"
  forall i: entry_t do
    admitted(i) -> need(table[i].size) = owned_granules(i)
  endforall;

invariant "granule in use with no frame"
  (forall i: entry_t do !admitted(i) endforall) -> (forall g: granule_t do !granule_used[g] endforall);

invariant "queued frame not in its bank once"
  forall i: entry_t do
    table[i].state = Queued -> bank_places(table[i].engine, i) = 1
  endforall;

invariant "bank holds a frame that is not queued"
  forall e: engine_t do forall k: 0..BANK_ROOM - 1 do
    k >= bank[e].count | (table[bank[e].slot[k]].state = Queued & table[bank[e].slot[k]].engine = e)
  endforall endforall;

invariant "decoding frame not on its engine"
  forall i: entry_t do
    (table[i].state = Decoding) ->
      ((engine_busy[table[i].engine] & engine_tag[table[i].engine] = i)
       | (done[table[i].engine].valid & done[table[i].engine].tag = i))
  endforall;

-- order

invariant "two admitted frames with one sequence"
  forall i: entry_t do forall j: entry_t do
    i = j | !admitted(i) | !admitted(j) | table[i].terminal != table[j].terminal | table[i].seq != table[j].seq
  endforall endforall;

invariant "admitted frame outside the expected window"
  forall i: entry_t do
    !admitted(i) | (expected_valid[table[i].terminal]
                    & distance(table[i].seq, expected[table[i].terminal]) < SEQ_HALF)
  endforall;

-- progress

liveness "descriptor taken"
  !ingress.valid;

liveness "pool drains"
  !TIMEOUT_ON | (sent = FRAMES & !ingress.valid & forall i: entry_t do !admitted(i) endforall);
