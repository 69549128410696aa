-- Position request and response protocol

const
  ATOMS: 3;
  ENTRIES: 5;
  WAYS: 2;
  TERMS: 2;
  MEMBERS: 2;
  SLOTS: 2;
  BUFFERS: 2;
  STEPS: 2;
  NETWORK: 4;
  RESETS: 1;
  DEBIT: 4;
  DEPTH: 8;

type
  atom_t: 1..ATOMS;
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  term_t: 0..TERMS-1;
  member_t: 0..MEMBERS-1;
  step_t: 1..STEPS;
  count_t: 0..TERMS*MEMBERS;

  entry_state_t: enum { Free, Pending, Filled };
  term_state_t: enum { Unwalked, Lookup, Complete, Parked, Replay, Dispatched };
  hold_t: enum { HoldNone, HoldEntry, HoldWay };

  entry_r: record
    state: entry_state_t;
    atom: atom_t;
    stamp: step_t;
    waiters: count_t;
    data_atom: atom_t;
    data_stamp: step_t;
    skipped: boolean;
    generation: boolean;
  end;

  way_r: record
    valid: boolean;
    atom: atom_t;
    stamp: step_t;
    data_atom: atom_t;
    data_stamp: step_t;
    pins: count_t;
  end;

  -- message in flight, request and response merged
  message_r: record
    atom: atom_t;
    tag: entry_t;
    stamp: step_t;
  end;

  -- pin or waiter change, with the member it belongs to (ghost)
  op_r: record
    pin: boolean;
    decrement: boolean;
    index: 0..ENTRIES-1;
    term: term_t;
    member: member_t;
  end;

  -- waits, tag and generation form the parked record, hold and hold_index are ghost state
  member_r: record
    atom: atom_t;
    waits: boolean;
    tag: entry_t;
    generation: boolean;
    has_data: boolean;
    data_atom: atom_t;
    data_stamp: step_t;
    hold: hold_t;
    hold_index: 0..ENTRIES-1;
  end;

  term_r: record
    state: term_state_t;
    next: 0..MEMBERS;
    credits: 0..MEMBERS;
    members: array [member_t] of member_r;
  end;

var
  step: step_t;
  walk: 0..TERMS;
  current: 0..TERMS;
  tracker: array [entry_t] of entry_r;
  cache: array [way_t] of way_r;
  lru: way_t;
  network: array [0..NETWORK-1] of message_r;
  in_flight: 0..NETWORK;
  terms: array [term_t] of term_r;
  queue: array [0..SLOTS-1] of term_t;
  parked: 0..SLOTS;
  tracker_credits: 0..ENTRIES;
  park_credits: 0..SLOTS;
  buffers_free: 0..BUFFERS;
  resets_left: 0..RESETS;
  ops: array [0..DEPTH-1] of op_r;
  queued: 0..DEPTH;
  committed: 0..DEPTH;

-- Shared functions

function holders(kind: hold_t; index: 0..ENTRIES-1): count_t;
var count: count_t;
begin
  count := 0;
  for t: term_t do
    for m: member_t do
      if terms[t].state != Unwalked
         & terms[t].members[m].hold = kind & terms[t].members[m].hold_index = index then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

procedure free_entry(e: entry_t);
begin
  if holders(HoldEntry, e) > 0 then
    error "ownership: entry freed while a waiter still needs it";
  endif;
  tracker[e].state := Free;
  undefine tracker[e].atom;
  undefine tracker[e].stamp;
  undefine tracker[e].data_atom;
  undefine tracker[e].data_stamp;
  tracker[e].waiters := 0;
  tracker[e].skipped := false;
  tracker_credits := tracker_credits + 1;
end;

-- Queue a pin or waiter change, tentative until its term parks
procedure push_op(pin: boolean; decrement: boolean; index: 0..ENTRIES-1; t: term_t; m: member_t);
begin
  assert queued < DEPTH "hold queue overflow";
  ops[queued].pin := pin;
  ops[queued].decrement := decrement;
  ops[queued].index := index;
  ops[queued].term := t;
  ops[queued].member := m;
  queued := queued + 1;
end;

function message_before(a: message_r; b: message_r): boolean;
begin
  if a.tag != b.tag then return a.tag < b.tag; endif;
  if a.atom != b.atom then return a.atom < b.atom; endif;
  return a.stamp < b.stamp;
end;

-- Keep the network sorted so that arrival order is the only freedom
procedure send(e: entry_t; a: atom_t);
var message: message_r; position: 0..NETWORK;
begin
  assert in_flight < NETWORK "network overflow";
  message.atom := a;
  message.tag := e;
  message.stamp := step;
  position := in_flight;
  while position > 0 & message_before(message, network[position-1]) do
    network[position] := network[position-1];
    position := position - 1;
  endwhile;
  network[position] := message;
  in_flight := in_flight + 1;
end;

procedure take_data(t: term_t; m: member_t; a: atom_t; s: step_t);
begin
  if a != terms[t].members[m].atom | s != step then
    error "data: member given the position of another atom or step";
  endif;
  terms[t].members[m].has_data := true;
  terms[t].members[m].data_atom := a;
  terms[t].members[m].data_stamp := s;
end;

function live_entry(a: atom_t): 0..ENTRIES;
begin
  for e: entry_t do
    if tracker[e].state != Free & tracker[e].atom = a & tracker[e].stamp = step then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function cache_way(a: atom_t): 0..WAYS;
begin
  for w: way_t do
    if cache[w].valid & cache[w].atom = a & cache[w].stamp = step then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- Find a replayed member's atom by ID, tracker first, and queue the release
procedure release_hold(t: term_t; m: member_t);
var a: atom_t; e: 0..ENTRIES; w: 0..WAYS;
begin
  a := terms[t].members[m].atom;
  e := live_entry(a);
  w := cache_way(a);
  if e != ENTRIES then
    if tracker[e].state != Filled then
      error "replay: entry still pending at release";
    endif;
    take_data(t, m, tracker[e].data_atom, tracker[e].data_stamp);
    push_op(false, true, e, t, m);
  elsif w != WAYS then
    take_data(t, m, cache[w].data_atom, cache[w].data_stamp);
    lru := 1 - w;
    push_op(true, true, w, t, m);
  else
    error "replay missed: atom in neither tracker nor cache";
  endif;
  committed := queued;
end;

-- First lookup of a walked member, its hold is queued as tentative
procedure lookup(t: term_t; m: member_t);
var a: atom_t; e: 0..ENTRIES; w: 0..WAYS; chosen: 0..ENTRIES;
begin
  a := terms[t].members[m].atom;
  e := live_entry(a);
  w := cache_way(a);
  terms[t].members[m].waits := false;

  -- merge onto a live entry
  if e != ENTRIES then
    push_op(false, false, e, t, m);
    if tracker[e].state = Filled then
      take_data(t, m, tracker[e].data_atom, tracker[e].data_stamp);
    else
      terms[t].members[m].waits := true;
      terms[t].members[m].tag := e;
      terms[t].members[m].generation := tracker[e].generation;
    endif;

  -- hit
  elsif w != WAYS then
    push_op(true, false, w, t, m);
    lru := 1 - w;
    take_data(t, m, cache[w].data_atom, cache[w].data_stamp);

  -- allocate and request
  else
    chosen := ENTRIES;
    for f: entry_t do
      if chosen = ENTRIES & tracker[f].state = Free then chosen := f; endif;
    endfor;
    if chosen = ENTRIES | terms[t].credits = 0 then
      error "admission: miss found no free entry";
    endif;
    terms[t].credits := terms[t].credits - 1;
    tracker[chosen].state := Pending;
    tracker[chosen].atom := a;
    tracker[chosen].stamp := step;
    tracker[chosen].waiters := 0;
    tracker[chosen].skipped := false;
    tracker[chosen].generation := !tracker[chosen].generation;
    send(chosen, a);
    push_op(false, false, chosen, t, m);
    terms[t].members[m].waits := true;
    terms[t].members[m].tag := chosen;
    terms[t].members[m].generation := tracker[chosen].generation;
  endif;
end;

-- Apply the change at the head of the hold queue
procedure apply_op();
var op: op_r; a: atom_t; t: term_t; m: member_t;
begin
  op := ops[0];
  for i: 0..DEPTH-2 do
    if i + 1 < queued then ops[i] := ops[i+1]; endif;
  endfor;
  queued := queued - 1;
  committed := committed - 1;
  undefine ops[queued];
  t := op.term;
  m := op.member;
  a := terms[t].members[m].atom;
  if !op.pin then
    if tracker[op.index].state = Free | tracker[op.index].atom != a then
      error "ownership: waiter change on an entry that does not track the atom";
    endif;
    if op.decrement then
      if terms[t].members[m].hold != HoldEntry | terms[t].members[m].hold_index != op.index then
        error "ownership: release hit an entry the member does not hold";
      endif;
      assert tracker[op.index].waiters > 0 "ownership: waiter count underflow";
      tracker[op.index].waiters := tracker[op.index].waiters - 1;
      terms[t].members[m].hold := HoldNone;
      undefine terms[t].members[m].hold_index;
    else
      tracker[op.index].waiters := tracker[op.index].waiters + 1;
      terms[t].members[m].hold := HoldEntry;
      terms[t].members[m].hold_index := op.index;
    endif;
  else
    if cache_way(a) != op.index then
      error "ownership: pin change on a way that does not hold the atom";
    endif;
    if op.decrement then
      if terms[t].members[m].hold != HoldWay | terms[t].members[m].hold_index != op.index then
        error "ownership: release hit a way the member does not hold";
      endif;
      assert cache[op.index].pins > 0 "ownership: pin count underflow";
      cache[op.index].pins := cache[op.index].pins - 1;
      terms[t].members[m].hold := HoldNone;
      undefine terms[t].members[m].hold_index;
    else
      cache[op.index].pins := cache[op.index].pins + 1;
      terms[t].members[m].hold := HoldWay;
      terms[t].members[m].hold_index := op.index;
    endif;
  endif;
end;

procedure clear_term(t: term_t);
begin
  undefine terms[t];
  terms[t].state := Unwalked;
  terms[t].next := 0;
  terms[t].credits := 0;
end;

procedure clear_core();
begin
  walk := 0;
  current := TERMS;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].state := Free;
    tracker[e].waiters := 0;
    tracker[e].skipped := false;
    tracker[e].generation := false;
  endfor;
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
    cache[w].pins := 0;
  endfor;
  lru := 0;
  for t: term_t do clear_term(t); endfor;
  undefine queue;
  parked := 0;
  tracker_credits := ENTRIES;
  park_credits := SLOTS;
  buffers_free := BUFFERS;
  undefine ops;
  queued := 0;
  committed := 0;
end;

-- The head is released when each entry it waits on is no longer pending or was allocated again
function head_ready(): boolean;
var t: term_t; e: entry_t;
begin
  t := queue[0];
  for m: member_t do
    if terms[t].members[m].waits then
      e := terms[t].members[m].tag;
      if tracker[e].state = Pending & tracker[e].generation = terms[t].members[m].generation then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Forget generations that no record can compare with
procedure forget_generations();
var referenced: boolean;
begin
  for e: entry_t do
    referenced := false;
    for t: term_t do
      for m: member_t do
        if (terms[t].state = Lookup | terms[t].state = Parked)
           & terms[t].members[m].waits & terms[t].members[m].tag = e then
          referenced := true;
        endif;
      endfor;
    endfor;
    if !referenced then tracker[e].generation := false; endif;
  endfor;
end;

function idle(): boolean;
begin
  if walk < TERMS | parked > 0 | current < TERMS | buffers_free < BUFFERS | queued > 0 then
    return false;
  endif;
  for e: entry_t do
    if tracker[e].state != Free then return false; endif;
  endfor;
  return true;
end;

function all_dispatched(): boolean;
begin
  for t: term_t do
    if terms[t].state != Dispatched then return false; endif;
  endfor;
  return true;
end;

startstate "cold"
begin
  step := 1;
  undefine network;
  in_flight := 0;
  resets_left := RESETS;
  clear_core();
end;

-- Walker admits a term: four credits taken, those of the absent members refunded
ruleset a0: atom_t; a1: atom_t do
  rule "admit term"
    current = TERMS & walk < TERMS & a0 != a1
    & !(parked > 0 & head_ready())
    & tracker_credits >= DEBIT & park_credits > 0 & buffers_free > 0
  ==>
  begin
    tracker_credits := tracker_credits - MEMBERS;
    park_credits := park_credits - 1;
    buffers_free := buffers_free - 1;
    terms[walk].state := Lookup;
    terms[walk].next := 0;
    terms[walk].credits := MEMBERS;
    terms[walk].members[0].atom := a0;
    terms[walk].members[1].atom := a1;
    for m: member_t do
      terms[walk].members[m].waits := false;
      terms[walk].members[m].has_data := false;
      terms[walk].members[m].hold := HoldNone;
    endfor;
    current := walk;
    walk := walk + 1;
  end;
endruleset;

-- Release the queue head, ahead of the walker
rule "release head"
  current = TERMS & parked > 0 & head_ready() & buffers_free > 0
==>
begin
  current := queue[0];
  for i := 0 to SLOTS - 2 do
    if i + 1 < parked then queue[i] := queue[i+1]; endif;
  endfor;
  parked := parked - 1;
  undefine queue[parked];
  park_credits := park_credits + 1;
  buffers_free := buffers_free - 1;
  terms[current].state := Replay;
  terms[current].next := 0;
  forget_generations();
end;

-- Look up the next member of the term in the pipeline
rule "lookup member"
  current < TERMS
==>
var t: term_t; m: member_t; waiting: boolean;
begin
  t := current;
  m := terms[t].next;
  if terms[t].state = Lookup then
    lookup(t, m);
  else
    release_hold(t, m);
  endif;
  terms[t].next := terms[t].next + 1;

  -- resolve the term after its last compare
  if terms[t].next = MEMBERS then
    current := TERMS;
    waiting := false;
    for k: member_t do
      if !terms[t].members[k].has_data then waiting := true; endif;
    endfor;
    if terms[t].state = Replay then
      assert !waiting "replay left a member without data";
      terms[t].state := Complete;
    else
      tracker_credits := tracker_credits + terms[t].credits;
      terms[t].credits := 0;
      if waiting then
        -- parking commits the term's holds and drops every position already taken
        assert parked < SLOTS "parked queue overflow despite credit";
        committed := queued;
        queue[parked] := t;
        parked := parked + 1;
        buffers_free := buffers_free + 1;
        for k: member_t do
          terms[t].members[k].has_data := false;
          undefine terms[t].members[k].data_atom;
          undefine terms[t].members[k].data_stamp;
        endfor;
        terms[t].state := Parked;
      else
        -- a complete term holds nothing, its tentative holds are dropped
        for k := committed to DEPTH - 1 do
          if k < queued then undefine ops[k]; endif;
        endfor;
        queued := committed;
        for k: member_t do
          terms[t].members[k].waits := false;
          undefine terms[t].members[k].tag;
          undefine terms[t].members[k].generation;
        endfor;
        park_credits := park_credits + 1;
        terms[t].state := Complete;
        forget_generations();
      endif;
    endif;
  endif;
end;

-- Apply one committed pin or waiter change
rule "hold change"
  committed > 0
==>
begin
  apply_op();
end;

-- Dispatch a complete term
ruleset t: term_t do
  rule "dispatch"
    terms[t].state = Complete
  ==>
  begin
    for m: member_t do
      if !terms[t].members[m].has_data
         | terms[t].members[m].data_atom != terms[t].members[m].atom
         | terms[t].members[m].data_stamp != step then
        error "data: dispatched position is not the atom's for this step";
      endif;
    endfor;
    terms[t].state := Dispatched;
    buffers_free := buffers_free + 1;
  end;
endruleset;

-- Response adapter: any order, matched by tag
ruleset i: 0..NETWORK-1 do
  rule "response arrives"
    i < in_flight
  ==>
  var message: message_r; e: entry_t; j: 0..NETWORK;
  begin
    message := network[i];
    -- close the gap with a while loop, a for loop with start above end runs downward
    j := i;
    while j + 1 < in_flight do
      network[j] := network[j+1];
      j := j + 1;
    endwhile;
    in_flight := in_flight - 1;
    undefine network[in_flight];
    e := message.tag;
    if tracker[e].state = Pending & tracker[e].atom = message.atom
       & tracker[e].stamp = message.stamp then
      tracker[e].state := Filled;
      tracker[e].data_atom := message.atom;
      tracker[e].data_stamp := message.stamp;
    endif;
  end;
endruleset;

-- Cache fill: invalid or stale way, then LRU, never pinned, never with a change queued
ruleset e: entry_t do
  rule "fill"
    tracker[e].state = Filled & !tracker[e].skipped & queued = 0
  ==>
  var victim: 0..WAYS;
  begin
    victim := WAYS;
    for w: way_t do
      if victim = WAYS & cache[w].pins = 0 & (!cache[w].valid | cache[w].stamp != step) then
        victim := w;
      endif;
    endfor;
    if victim = WAYS & cache[lru].pins = 0 then victim := lru; endif;
    if victim = WAYS & cache[1-lru].pins = 0 then victim := 1 - lru; endif;

    if victim = WAYS then
      tracker[e].skipped := true;
    else
      assert cache_way(tracker[e].atom) = WAYS "fill of an atom already cached";
      cache[victim].valid := true;
      cache[victim].atom := tracker[e].atom;
      cache[victim].stamp := tracker[e].stamp;
      cache[victim].data_atom := tracker[e].data_atom;
      cache[victim].data_stamp := tracker[e].data_stamp;
      cache[victim].pins := cache[victim].pins + tracker[e].waiters;
      lru := 1 - victim;
      for t: term_t do
        for m: member_t do
          if terms[t].state != Unwalked
             & terms[t].members[m].hold = HoldEntry & terms[t].members[m].hold_index = e then
            terms[t].members[m].hold := HoldWay;
            terms[t].members[m].hold_index := victim;
          endif;
        endfor;
      endfor;
      tracker[e].waiters := 0;
      free_entry(e);
    endif;
  end;
endruleset;

-- The fill engine frees a skipped entry once nothing waits on it
ruleset e: entry_t do
  rule "free skipped entry"
    tracker[e].state = Filled & tracker[e].skipped & tracker[e].waiters = 0 & queued = 0
  ==>
  begin
    free_entry(e);
  end;
endruleset;

-- Core reset keeps messages in flight, the host restarts the step
rule "core reset"
  resets_left > 0 & (current < TERMS | walk > 0)
==>
begin
  resets_left := resets_left - 1;
  clear_core();
end;

-- Step start when idle
rule "start step"
  idle() & all_dispatched() & step < STEPS
==>
begin
  for w: way_t do
    assert cache[w].pins = 0 "lost pin at step end";
  endfor;
  step := step + 1;
  walk := 0;
  for t: term_t do clear_term(t); endfor;
end;

rule "rest"
  idle() & all_dispatched() & step = STEPS
==>
begin
end;

-- Properties

invariant "waiter count equals members holding the entry"
  forall e: entry_t do tracker[e].waiters = holders(HoldEntry, e) endforall;

invariant "pin count equals members holding the way"
  forall w: way_t do cache[w].pins = holders(HoldWay, w) endforall;

invariant "an atom is never both tracked and cached"
  forall a: atom_t do
    !(live_entry(a) != ENTRIES & cache_way(a) != WAYS)
  endforall;

invariant "parked queue holds parked terms oldest first"
  forall i: 0..SLOTS-1 do
    i >= parked | (terms[queue[i]].state = Parked & (i = 0 | queue[i-1] < queue[i]))
  endforall;

liveness "every started step completes"
  step = STEPS & idle() & all_dispatched();

-- Reachability of the collisions

cover "fill skipped with both ways pinned"
  exists e: entry_t do tracker[e].state = Filled & tracker[e].skipped endexists;

cover "replay of a member whose entry was filled into a pinned way"
  exists t: term_t do terms[t].state = Replay & terms[t].members[0].waits
    & terms[t].members[0].hold = HoldWay endexists;

cover "parked head released past an entry allocated again"
  parked > 0 & head_ready() & exists m: member_t do
    terms[queue[0]].members[m].waits
    & tracker[terms[queue[0]].members[m].tag].state = Pending
    & tracker[terms[queue[0]].members[m].tag].generation != terms[queue[0]].members[m].generation
  endexists;

cover "stale response in flight after a core reset"
  resets_left = 0 & in_flight > 0;

cover "member merges onto a pending entry"
  exists e: entry_t do tracker[e].state = Pending & tracker[e].waiters > 1 endexists;

cover "fill held off by a queued change"
  queued > 0 & exists e: entry_t do tracker[e].state = Filled & !tracker[e].skipped endexists;
