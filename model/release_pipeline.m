-- Plaice-TDP reassembly controller and sequence table, cycle by cycle.
-- One "clock" firing is one core_clk edge; the other rules are inputs that
-- change between edges.  doc/ordering.rst explains the model.

const
  TERMINALS: 2;
  ENTRIES: 3;
  RESERVE_ENTRIES: 1;
  SEQ_MOD: 8;
  SEQ_HALF: 4;
  SEQ_BASE: 6;
  SEQ_SPAN: 4;
  FRAMES: 4;
  TIMEOUT_ON: true;

  -- early release passes over frames whose in-order check is still due
  CHECK_BEFORE_EARLY: true;

  -- decide one cycle early, to show that the checks catch it
  EARLY_DECIDE: false;

  -- hold an early release for a busy output as well, to show that it must be decided again
  HOLD_EARLY: false;

type
  terminal_t: 0..TERMINALS - 1;
  entry_t: 0..ENTRIES - 1;
  count_t: 0..ENTRIES;
  seq_t: 0..SEQ_MOD - 1;
  uid_t: 0..FRAMES - 1;
  sent_t: 0..FRAMES;

  fsm_t: enum {
    CLEARING, IDLE,
    ADMIT_WAIT1, ADMIT_WAIT2, ADMIT_DECIDE, ADMIT_COMMIT,
    CHECK_ISSUE, CHECK_WAIT1, CHECK_WAIT2, CHECK_DECIDE,
    EARLY, RELEASE, CHAIN_WAIT, CHAIN_DECIDE
  };

  kind_t: enum { ADMIT, DUPLICATE, LATE, WAIT };
  state_t: enum { Free, Decoding, Waiting };

  word_r: record
    valid: boolean;
    seq: seq_t;
  end;

  entry_r: record
    state: state_t;
    terminal: terminal_t;
    seq: seq_t;
    uid: uid_t;
    check: boolean;
    expired: boolean;
  end;

  descriptor_r: record
    valid: boolean;
    terminal: terminal_t;
    seq: seq_t;
    uid: uid_t;
    refused: boolean;
    armed: boolean;
  end;

var
  -- sequence table macro, its input flops and the wrapper's read register
  memory: array [terminal_t] of word_r;
  pin_en: boolean;
  pin_we: boolean;
  pin_addr: terminal_t;
  pin_wdata: word_r;
  dout: word_r;
  dout_known: boolean;
  rdata: word_r;
  rdata_known: boolean;
  clear_addr: terminal_t;

  -- controller
  fsm: fsm_t;
  key_terminal: terminal_t;
  key_sequence: seq_t;
  read_entry: entry_t;
  duplicate_q: boolean;
  privileged_q: boolean;
  kind_q: kind_t;
  set_expected_q: boolean;
  short_q: boolean;
  gap_q: boolean;
  held: boolean;

  table: array [entry_t] of entry_r;
  ingress: descriptor_r;
  sent: sent_t;

  -- observer of the output
  released_any: array [terminal_t] of boolean;
  last_released: array [terminal_t] of seq_t;
  released: array [uid_t] of boolean;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function later(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < SEQ_HALF;
end;

function earlier(a: seq_t; b: seq_t): boolean;
begin
  return distance(b, a) >= 1 & distance(b, a) < SEQ_HALF;
end;

function admitted(i: entry_t): boolean;
begin
  return table[i].state != Free;
end;

function used_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for i: entry_t do
    if admitted(i) then n := n + 1; endif;
  endfor;
  return n;
end;

function match_same(i: entry_t; t: terminal_t; s: seq_t): boolean;
begin
  return admitted(i) & table[i].terminal = t & table[i].seq = s;
end;

function match_later(i: entry_t; t: terminal_t; s: seq_t): boolean;
begin
  return admitted(i) & table[i].terminal = t & later(table[i].seq, s);
end;

function match_earlier(i: entry_t; t: terminal_t; s: seq_t): boolean;
begin
  return admitted(i) & table[i].terminal = t & earlier(table[i].seq, s);
end;

function has_earlier(i: entry_t): boolean;
begin
  return exists j: entry_t do match_earlier(j, table[i].terminal, table[i].seq) endexists;
end;

function waiting(i: entry_t): boolean;
begin
  return table[i].state = Waiting;
end;

function check_pick(i: entry_t): boolean;
begin
  return waiting(i) & table[i].check;
end;

-- the table word after any write that is on the pins
function current(t: terminal_t): word_r;
begin
  if pin_en & pin_we & pin_addr = t then
    return pin_wdata;
  endif;
  return memory[t];
end;

function current_valid(t: terminal_t): boolean;
var w: word_r;
begin
  w := current(t);
  return w.valid;
end;

function current_seq(t: terminal_t): seq_t;
var w: word_r;
begin
  w := current(t);
  return w.seq;
end;

-- early-release candidates, lowest entry first
function early_candidate(i: entry_t): boolean;
begin
  return waiting(i) & !has_earlier(i) & !(CHECK_BEFORE_EARLY & table[i].check)
       & ((TIMEOUT_ON & table[i].expired)
          | (ingress.valid & ingress.armed & !match_later(i, ingress.terminal, ingress.seq)));
end;

function fallback_candidate(i: entry_t): boolean;
begin
  return ingress.valid & ingress.armed & waiting(i) & !has_earlier(i)
       & !(CHECK_BEFORE_EARLY & table[i].check) & match_later(i, ingress.terminal, ingress.seq);
end;

function early_want(): boolean;
begin
  return (ingress.valid & ingress.armed)
       | (TIMEOUT_ON & exists i: entry_t do waiting(i) & table[i].expired endexists);
end;

procedure release_frame(i: entry_t);
var t: terminal_t;
begin
  t := table[i].terminal;
  assert waiting(i) "released frame has not been drained";
  assert !has_earlier(i) "frame overtakes an admitted frame of its terminal";
  assert !released[table[i].uid] "frame released twice";
  if released_any[t] then
    assert later(table[i].seq, last_released[t]) "released sequences out of order";
  endif;
  assert current_valid(t) "release of a terminal with no expected sequence";
  assert gap_q = (current_seq(t) != table[i].seq) "gap flag wrong";
  released[table[i].uid] := true;
  released_any[t] := true;
  last_released[t] := table[i].seq;
  undefine table[i];
  table[i].state := Free;
end;

startstate
begin
  undefine memory;
  pin_en := false;
  undefine pin_we;
  undefine pin_addr;
  undefine pin_wdata;
  undefine dout;
  dout_known := false;
  undefine rdata;
  rdata_known := false;
  clear_addr := 0;
  fsm := CLEARING;
  undefine key_terminal;
  undefine key_sequence;
  undefine read_entry;
  undefine duplicate_q;
  undefine privileged_q;
  undefine kind_q;
  undefine set_expected_q;
  undefine short_q;
  undefine gap_q;
  held := false;
  undefine table;
  for i: entry_t do table[i].state := Free; endfor;
  undefine ingress;
  ingress.valid := false;
  sent := 0;
  undefine last_released;
  for t: terminal_t do released_any[t] := false; endfor;
  for u: uid_t do released[u] := false; endfor;
end;

-- inputs between edges

ruleset t: terminal_t; k: 0..SEQ_SPAN - 1 do
  rule "descriptor"
    !ingress.valid & sent < FRAMES
  ==>
  begin
    ingress.valid := true;
    ingress.terminal := t;
    ingress.seq := (SEQ_BASE + k) % SEQ_MOD;
    ingress.uid := sent;
    ingress.refused := false;
    ingress.armed := false;
    sent := sent + 1;
  end;
endruleset;

ruleset i: entry_t do
  rule "drain ends"
    table[i].state = Decoding
  ==>
  begin
    table[i].state := Waiting;
    table[i].check := true;
  end;

  rule "timeout expires"
    TIMEOUT_ON & waiting(i) & !table[i].expired
  ==>
  begin
    table[i].expired := true;
  end;
endruleset;

-- 64 cycles after a refusal for want of entries, once every admitted frame has
-- ended its drain
rule "admission blocked"
  ingress.valid & ingress.refused & !ingress.armed
  & forall i: entry_t do !admitted(i) | waiting(i) endforall
==>
begin
  ingress.armed := true;
end;

-- one clock edge; ready is out_ready at the output, choose_early the
-- arbitration between admission and early release in IDLE

ruleset ready: boolean; choose_early: boolean do
  rule "clock"
    (ready | fsm = RELEASE | held) & (!choose_early | fsm = IDLE)
  ==>
  var next_fsm: fsm_t;
      next_en: boolean;
      next_we: boolean;
      next_addr: terminal_t;
      next_wdata: word_r;
      next_dout: word_r;
      next_dout_known: boolean;
      found: boolean;
      pick: entry_t;
      free_entry: entry_t;
      allowed: count_t;
  begin
    next_fsm := fsm;
    next_en := false;
    undefine next_we;
    undefine next_addr;
    undefine next_wdata;
    undefine pick;
    undefine free_entry;
    found := false;

    switch fsm
    case CLEARING:
      next_en := true;
      next_we := true;
      next_addr := clear_addr;
      next_wdata.valid := false;
      next_wdata.seq := 0;
      if clear_addr = TERMINALS - 1 then
        next_fsm := IDLE;
      else
        clear_addr := clear_addr + 1;
      endif;

    -- a held release keeps read_entry, so only admissions run until the output is ready
    case IDLE:
      if held then
        if ready then
          held := false;
          next_fsm := RELEASE;
        elsif ingress.valid then
          next_en := true;
          next_we := false;
          next_addr := ingress.terminal;
          key_terminal := ingress.terminal;
          key_sequence := ingress.seq;
          next_fsm := ADMIT_WAIT1;
        endif;
      else
      for i: entry_t do
        if !found & check_pick(i) then
          pick := i;
          found := true;
        endif;
      endfor;
      if found then
        read_entry := pick;
        next_fsm := CHECK_ISSUE;
      elsif ingress.valid & !(choose_early & early_want()) then
        next_en := true;
        next_we := false;
        next_addr := ingress.terminal;
        key_terminal := ingress.terminal;
        key_sequence := ingress.seq;
        next_fsm := ADMIT_WAIT1;
      elsif early_want() then
        next_fsm := EARLY;
      endif;
      endif;

    case ADMIT_WAIT1:
      if EARLY_DECIDE then
        duplicate_q := exists i: entry_t do match_same(i, key_terminal, key_sequence) endexists;
        privileged_q := exists i: entry_t do match_later(i, key_terminal, key_sequence) endexists;
        next_fsm := ADMIT_DECIDE;
      else
        next_fsm := ADMIT_WAIT2;
      endif;

    case ADMIT_WAIT2:
      duplicate_q := exists i: entry_t do match_same(i, key_terminal, key_sequence) endexists;
      privileged_q := exists i: entry_t do match_later(i, key_terminal, key_sequence) endexists;
      next_fsm := ADMIT_DECIDE;

    case ADMIT_DECIDE:
      assert rdata_known "admission decides on undefined read data";
      assert rdata = current(key_terminal) "admission reads a stale sequence table word";
      allowed := privileged_q ? ENTRIES - 1 : ENTRIES - 1 - RESERVE_ENTRIES;
      set_expected_q := !rdata.valid;
      short_q := used_entries() > allowed;
      if duplicate_q then
        kind_q := DUPLICATE;
      elsif rdata.valid & distance(key_sequence, rdata.seq) >= SEQ_HALF then
        kind_q := LATE;
      elsif !short_q then
        kind_q := ADMIT;
      else
        kind_q := WAIT;
      endif;
      next_fsm := ADMIT_COMMIT;

    case ADMIT_COMMIT:
      switch kind_q
      case ADMIT:
        if set_expected_q then
          next_en := true;
          next_we := true;
          next_addr := key_terminal;
          next_wdata.valid := true;
          next_wdata.seq := key_sequence;
        endif;
        for i: entry_t do
          if !found & table[i].state = Free then
            free_entry := i;
            found := true;
          endif;
        endfor;
        assert found "admitted with no free entry";
        table[free_entry].state := Decoding;
        table[free_entry].terminal := ingress.terminal;
        table[free_entry].seq := ingress.seq;
        table[free_entry].uid := ingress.uid;
        table[free_entry].check := false;
        table[free_entry].expired := false;
        undefine ingress;
        ingress.valid := false;
      case DUPLICATE, LATE:
        undefine ingress;
        ingress.valid := false;
      case WAIT:
        if short_q then
          ingress.refused := true;
        endif;
      endswitch;
      undefine kind_q;
      undefine duplicate_q;
      undefine privileged_q;
      undefine set_expected_q;
      undefine short_q;
      next_fsm := IDLE;

    case CHECK_ISSUE:
      next_en := true;
      next_we := false;
      next_addr := table[read_entry].terminal;
      next_fsm := CHECK_WAIT1;

    case CHECK_WAIT1:
      next_fsm := EARLY_DECIDE ? CHECK_DECIDE : CHECK_WAIT2;

    case CHECK_WAIT2:
      next_fsm := CHECK_DECIDE;

    case CHECK_DECIDE:
      assert rdata_known "check decides on undefined read data";
      assert rdata = current(table[read_entry].terminal) "check reads a stale sequence table word";
      table[read_entry].check := false;
      if rdata.valid & rdata.seq = table[read_entry].seq then
        gap_q := false;
        next_fsm := RELEASE;
      else
        next_fsm := IDLE;
      endif;

    -- candidate search in flops, no table access
    case EARLY:
      for i: entry_t do
        if !found & early_candidate(i) then
          pick := i;
          found := true;
        endif;
      endfor;
      if !found then
        for i: entry_t do
          if !found & fallback_candidate(i) then
            pick := i;
            found := true;
          endif;
        endfor;
      endif;
      if found then
        read_entry := pick;
        gap_q := true;
        next_fsm := RELEASE;
      else
        next_fsm := IDLE;
      endif;
      if ingress.valid then
        ingress.armed := false;
        ingress.refused := false;
      endif;

    -- a release frees resources, so the blocked descriptor tries again first
    case RELEASE:
      if ready then
        if ingress.valid then
          ingress.armed := false;
        endif;
        key_terminal := table[read_entry].terminal;
        key_sequence := (table[read_entry].seq + 1) % SEQ_MOD;
        next_en := true;
        next_we := true;
        next_addr := table[read_entry].terminal;
        next_wdata.valid := true;
        next_wdata.seq := (table[read_entry].seq + 1) % SEQ_MOD;
        release_frame(read_entry);
        undefine read_entry;
        undefine gap_q;
        next_fsm := CHAIN_WAIT;
      elsif ingress.valid then
        -- the output is busy: an in-order release waits while descriptors are admitted, and an
        -- early one is dropped, since an admission can bring an earlier frame of its terminal
        if !gap_q | HOLD_EARLY then
          held := true;
        else
          undefine read_entry;
          undefine gap_q;
        endif;
        next_fsm := IDLE;
      endif;

    case CHAIN_WAIT:
      next_fsm := CHAIN_DECIDE;

    case CHAIN_DECIDE:
      for i: entry_t do
        if !found & waiting(i) & match_same(i, key_terminal, key_sequence) then
          pick := i;
          found := true;
        endif;
      endfor;
      if found then
        read_entry := pick;
        gap_q := false;
        next_fsm := RELEASE;
      else
        next_fsm := IDLE;
      endif;
    endswitch;

    -- macro and wrapper at the edge
    next_dout_known := dout_known;
    if dout_known then
      next_dout := dout;
    endif;
    if pin_en then
      if pin_we then
        memory[pin_addr] := pin_wdata;
        next_dout_known := false;
      else
        next_dout := memory[pin_addr];
        next_dout_known := true;
      endif;
    endif;
    rdata_known := dout_known;
    if dout_known then
      rdata := dout;
    else
      undefine rdata;
    endif;
    dout_known := next_dout_known;
    if next_dout_known then
      dout := next_dout;
    else
      undefine dout;
    endif;

    pin_en := next_en;
    if next_en then
      pin_we := next_we;
      pin_addr := next_addr;
      if next_we then
        pin_wdata := next_wdata;
      else
        undefine pin_wdata;
      endif;
    else
      undefine pin_we;
      undefine pin_addr;
      undefine pin_wdata;
    endif;
    fsm := next_fsm;
    if fsm = IDLE | fsm = CLEARING then
      undefine key_terminal;
      undefine key_sequence;
    endif;
  end;
endruleset;

-- ownership

invariant "one admitted frame per sequence"
  forall i: entry_t do forall j: entry_t do
    i = j | !admitted(i) | !match_same(j, table[i].terminal, table[i].seq)
  endforall endforall;

invariant "admitted frame outside the expected window"
  forall i: entry_t do
    !admitted(i) | (current_valid(table[i].terminal)
                    & distance(table[i].seq, current_seq(table[i].terminal)) < SEQ_HALF)
  endforall;

invariant "released entry still read"
  (fsm = RELEASE | fsm = CHECK_ISSUE | held) -> waiting(read_entry);

-- progress

liveness "descriptor taken"
  !ingress.valid;

liveness "pool drains"
  !TIMEOUT_ON | (sent = FRAMES & !ingress.valid & forall i: entry_t do !admitted(i) endforall);
