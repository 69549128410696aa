-- Lookup pipeline, cycle by cycle

const
  ATOMS: 4;
  SETS: 2;
  WAYS: 2;
  ENTRIES: 4;
  TERMS: 2;
  MEMBERS: 2;
  SLOTS: 2;
  BUFFERS: 2;
  STEPS: 2;

type
  atom_t: 1..ATOMS;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  term_t: 0..TERMS-1;
  member_t: 0..MEMBERS-1;
  step_t: 1..STEPS;
  count_t: 0..TERMS*MEMBERS;

  entry_state_t: enum { Free, Pending, Filled };
  term_state_t: enum { Unwalked, Lookup, Complete, Parked, Replay, Dispatched };
  source_t: enum { NoSource, FromCache, FromTracker };
  hold_t: enum { HoldNone, HoldEntry, HoldWay };
  fill_phase_t: enum { FillIdle, FillRead, FillWrite };

  entry_r: record
    state: entry_state_t;
    atom: atom_t;
    waiters: count_t;
    skipped: boolean;
  end;

  -- tag word and data of one way, stamp and data collapsed to the step
  way_r: record
    valid: boolean;
    atom: atom_t;
    stamp: step_t;
    data_atom: atom_t;
    data_stamp: step_t;
  end;

  member_r: record
    atom: atom_t;
    source: source_t;
    tag: entry_t;
    has_data: boolean;
    hold: hold_t;
    hold_way: way_t;
  end;

  term_r: record
    state: term_state_t;
    credits: 0..MEMBERS;
    members: array [member_t] of member_r;
  end;

var
  step: step_t;
  walk: 0..TERMS;
  tracker: array [entry_t] of entry_r;
  tags: array [set_t] of array [way_t] of way_r;
  pins: array [set_t] of array [way_t] of count_t;
  lru: array [set_t] of way_t;
  terms: array [term_t] of term_r;
  queue: array [0..SLOTS-1] of term_t;
  parked: 0..SLOTS;
  tracker_credits: 0..ENTRIES;
  park_credits: 0..SLOTS;
  buffers_free: 0..BUFFERS;

  -- sequencer
  sequencing: boolean;
  sequence_term: term_t;
  sequence_member: member_t;

  -- compare stage
  compare_valid: boolean;
  compare_term: term_t;
  compare_member: member_t;
  compare_word: array [way_t] of way_r;

  -- allocation register, written into the tracker one cycle after the compare
  allocate_valid: boolean;
  allocate_entry: entry_t;
  allocate_atom: atom_t;

  -- fill engine
  fill_phase: fill_phase_t;
  fill_entry: entry_t;

function set_of(a: atom_t): set_t;
begin
  if a = ATOMS then return 1; else return 0; endif;
end;

function holders_entry(e: entry_t): count_t;
var count: count_t;
begin
  count := 0;
  for t: term_t do
    for m: member_t do
      if terms[t].state != Unwalked & terms[t].state != Dispatched
         & terms[t].members[m].hold = HoldEntry & terms[t].members[m].tag = e then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function holders_way(s: set_t; w: way_t): count_t;
var count: count_t;
begin
  count := 0;
  for t: term_t do
    for m: member_t do
      if terms[t].state != Unwalked & terms[t].state != Dispatched
         & terms[t].members[m].hold = HoldWay & terms[t].members[m].hold_way = w
         & set_of(terms[t].members[m].atom) = s then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

procedure free_entry(e: entry_t);
begin
  if holders_entry(e) > 0 then
    error "ownership: entry freed while a waiter still needs it";
  endif;
  undefine tracker[e];
  tracker[e].state := Free;
  tracker[e].waiters := 0;
  tracker[e].skipped := false;
  tracker_credits := tracker_credits + 1;
end;

function live_entry(a: atom_t): 0..ENTRIES;
begin
  for e: entry_t do
    if tracker[e].state != Free & tracker[e].atom = a then return e; endif;
  endfor;
  return ENTRIES;
end;

function word_way(word: array [way_t] of way_r; a: atom_t): 0..WAYS;
begin
  for w: way_t do
    if word[w].valid & word[w].atom = a & word[w].stamp = step then return w; endif;
  endfor;
  return WAYS;
end;

procedure check_data(a: atom_t; data_atom: atom_t; data_stamp: step_t);
begin
  if data_atom != a | data_stamp != step then
    error "data: member given the position of another atom or step";
  endif;
end;

-- Give back a hold by atom ID: tracker first, then the way in the given word
procedure release_hold(t: term_t; m: member_t; word: array [way_t] of way_r; read_data: boolean);
var a: atom_t; e: 0..ENTRIES; w: 0..WAYS; s: set_t;
begin
  a := terms[t].members[m].atom;
  s := set_of(a);
  e := live_entry(a);
  w := word_way(word, a);
  if e != ENTRIES then
    if tracker[e].state != Filled then
      error "replay: entry still pending at release";
    endif;
    if terms[t].members[m].hold != HoldEntry | terms[t].members[m].tag != e then
      error "ownership: release hit an entry the member does not hold";
    endif;
    assert tracker[e].waiters > 0 "ownership: waiter count underflow";
    tracker[e].waiters := tracker[e].waiters - 1;
    terms[t].members[m].hold := HoldNone;
    if read_data then terms[t].members[m].has_data := true; endif;
    if tracker[e].waiters = 0 & tracker[e].skipped then free_entry(e); endif;
  elsif w != WAYS then
    if terms[t].members[m].hold != HoldWay | terms[t].members[m].hold_way != w then
      error "ownership: release hit a way the member does not hold";
    endif;
    if read_data then
      check_data(a, word[w].data_atom, word[w].data_stamp);
      terms[t].members[m].has_data := true;
    endif;
    assert pins[s][w] > 0 "ownership: pin count underflow";
    pins[s][w] := pins[s][w] - 1;
    terms[t].members[m].hold := HoldNone;
  else
    error "replay missed: atom in neither tracker nor cache";
  endif;
end;

-- Tracker match, tag compare and way select of a walked member
procedure compare_lookup(t: term_t; m: member_t);
var a: atom_t; s: set_t; e: 0..ENTRIES; w: 0..WAYS; chosen: 0..ENTRIES;
begin
  a := terms[t].members[m].atom;
  s := set_of(a);
  e := live_entry(a);
  w := word_way(compare_word, a);

  -- merge onto a live entry
  if e != ENTRIES then
    tracker[e].waiters := tracker[e].waiters + 1;
    terms[t].members[m].source := FromTracker;
    terms[t].members[m].tag := e;
    terms[t].members[m].hold := HoldEntry;
    terms[t].members[m].has_data := tracker[e].state = Filled;

  -- hit and pin
  elsif w != WAYS then
    check_data(a, compare_word[w].data_atom, compare_word[w].data_stamp);
    pins[s][w] := pins[s][w] + 1;
    lru[s] := 1 - w;
    terms[t].members[m].source := FromCache;
    terms[t].members[m].hold := HoldWay;
    terms[t].members[m].hold_way := w;
    terms[t].members[m].has_data := true;

  -- miss, allocate in the next cycle
  else
    chosen := ENTRIES;
    for f: entry_t do
      if chosen = ENTRIES & tracker[f].state = Free then chosen := f; endif;
    endfor;
    if chosen = ENTRIES | terms[t].credits = 0 then
      error "admission: miss found no free entry";
    endif;
    terms[t].credits := terms[t].credits - 1;
    allocate_valid := true;
    allocate_entry := chosen;
    allocate_atom := a;
    terms[t].members[m].source := FromTracker;
    terms[t].members[m].tag := chosen;
    terms[t].members[m].hold := HoldEntry;
    terms[t].members[m].has_data := false;
  endif;
end;

-- Decide park or complete after the last compare
procedure close_term(t: term_t);
var waiting: boolean;
begin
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
      assert parked < SLOTS "parked queue overflow despite credit";
      queue[parked] := t;
      parked := parked + 1;
      buffers_free := buffers_free + 1;
      for k: member_t do terms[t].members[k].has_data := false; endfor;
      terms[t].state := Parked;
    else
      park_credits := park_credits + 1;
      terms[t].state := Complete;
    endif;
  endif;
end;

function head_ready(): boolean;
var t: term_t;
begin
  if parked = 0 then return false; endif;
  t := queue[0];
  for m: member_t do
    if terms[t].members[m].source = FromTracker then
      if tracker[terms[t].members[m].tag].state = Pending then return false; endif;

      -- an entry still in the allocation register counts as pending
      if allocate_valid & allocate_entry = terms[t].members[m].tag then return false; endif;
    endif;
  endfor;
  return true;
end;

function idle(): boolean;
begin
  if walk < TERMS | parked > 0 | sequencing | compare_valid | allocate_valid
     | buffers_free < BUFFERS | fill_phase != FillIdle then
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

procedure clear_term(t: term_t);
begin
  undefine terms[t];
  terms[t].state := Unwalked;
  terms[t].credits := 0;
end;

startstate "cold"
begin
  step := 1;
  walk := 0;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].state := Free;
    tracker[e].waiters := 0;
    tracker[e].skipped := false;
  endfor;
  for s: set_t do
    for w: way_t do
      undefine tags[s][w];
      tags[s][w].valid := false;
      pins[s][w] := 0;
    endfor;
    lru[s] := 0;
  endfor;
  for t: term_t do clear_term(t); endfor;
  undefine queue;
  parked := 0;
  tracker_credits := ENTRIES;
  park_credits := SLOTS;
  buffers_free := BUFFERS;
  sequencing := false;
  undefine sequence_term;
  undefine sequence_member;
  compare_valid := false;
  undefine compare_term;
  undefine compare_member;
  undefine compare_word;
  allocate_valid := false;
  undefine allocate_entry;
  undefine allocate_atom;
  fill_phase := FillIdle;
  undefine fill_entry;
end;

-- One clock cycle; inputs are the arriving response, dispatch ready and the next term's atoms
ruleset response: 0..ENTRIES; ready: boolean; a0: atom_t; a1: atom_t do
  rule "clock"
    (response = ENTRIES | tracker[response].state = Pending)
    & a0 != a1
    & ((a0 = 1 & a1 = 2) | (walk < TERMS & (!sequencing | sequence_member = MEMBERS - 1)))
    & !(step = STEPS & idle() & all_dispatched())
  ==>
  var
    dispatch_term: 0..TERMS;
    fill_set: set_t;
    victim: 0..WAYS;
    read_stall: boolean;
    read_set: set_t;
    t: term_t;
    m: member_t;
    next_compare_valid: boolean;
    next_compare_term: term_t;
    next_compare_member: member_t;
    next_word: array [way_t] of way_r;
  begin
    -- write the allocation register into the tracker, seen by this cycle's match
    if allocate_valid then
      assert tracker[allocate_entry].state = Free "allocation into a live entry";
      tracker[allocate_entry].state := Pending;
      tracker[allocate_entry].atom := allocate_atom;
      tracker[allocate_entry].waiters := 1;
      tracker[allocate_entry].skipped := false;
      allocate_valid := false;
      undefine allocate_entry;
      undefine allocate_atom;
    endif;

    -- dispatch the oldest complete term, its releases land before the fill takes the count
    dispatch_term := TERMS;
    for k: term_t do
      if dispatch_term = TERMS & terms[k].state = Complete then dispatch_term := k; endif;
    endfor;
    if dispatch_term < TERMS & ready then
      t := dispatch_term;
      for k: member_t do
        if !terms[t].members[k].has_data then
          error "data: dispatched member without its position";
        endif;
        if terms[t].members[k].hold != HoldNone then
          release_hold(t, k, tags[set_of(terms[t].members[k].atom)], false);
        endif;
      endfor;
      terms[t].state := Dispatched;
      buffers_free := buffers_free + 1;
    endif;

    -- compare stage
    if compare_valid then
      t := compare_term;
      m := compare_member;
      if terms[t].state = Lookup then
        compare_lookup(t, m);
      else
        release_hold(t, m, compare_word, true);
      endif;
      if m = MEMBERS - 1 then close_term(t); endif;
    endif;

    -- fill write: whole tag word and the victim's data, one cycle after the read
    if fill_phase = FillWrite then
      fill_set := set_of(tracker[fill_entry].atom);
      victim := WAYS;
      for w: way_t do
        if victim = WAYS & pins[fill_set][w] = 0
           & (!tags[fill_set][w].valid | tags[fill_set][w].stamp != step) then
          victim := w;
        endif;
      endfor;
      if victim = WAYS & pins[fill_set][lru[fill_set]] = 0 then victim := lru[fill_set]; endif;
      if victim = WAYS & pins[fill_set][1 - lru[fill_set]] = 0 then victim := 1 - lru[fill_set]; endif;
      if victim = WAYS then
        tracker[fill_entry].skipped := true;
        if tracker[fill_entry].waiters = 0 then free_entry(fill_entry); endif;
      else
        tags[fill_set][victim].valid := true;
        tags[fill_set][victim].atom := tracker[fill_entry].atom;
        tags[fill_set][victim].stamp := step;
        tags[fill_set][victim].data_atom := tracker[fill_entry].atom;
        tags[fill_set][victim].data_stamp := step;
        pins[fill_set][victim] := pins[fill_set][victim] + tracker[fill_entry].waiters;
        lru[fill_set] := 1 - victim;
        for k: term_t do
          for j: member_t do
            if terms[k].state != Unwalked & terms[k].state != Dispatched
               & terms[k].members[j].hold = HoldEntry & terms[k].members[j].tag = fill_entry then
              terms[k].members[j].hold := HoldWay;
              terms[k].members[j].hold_way := victim;
            endif;
          endfor;
        endfor;
        tracker[fill_entry].waiters := 0;
        free_entry(fill_entry);
      endif;
    endif;

    -- read stage: fill has the ports, a same-set read in the write cycle is forwarded
    next_compare_valid := false;
    read_stall := fill_phase = FillRead;
    if sequencing then
      read_set := set_of(terms[sequence_term].members[sequence_member].atom);
      if fill_phase = FillWrite & fill_set != read_set then read_stall := true; endif;
      if !read_stall then
        next_compare_valid := true;
        next_compare_term := sequence_term;
        next_compare_member := sequence_member;
        next_word := tags[read_set];
        if sequence_member = MEMBERS - 1 then
          sequencing := false;
          undefine sequence_term;
          undefine sequence_member;
        else
          sequence_member := sequence_member + 1;
        endif;
      endif;
    endif;
    compare_valid := next_compare_valid;
    if next_compare_valid then
      compare_term := next_compare_term;
      compare_member := next_compare_member;
      compare_word := next_word;
    else
      undefine compare_term;
      undefine compare_member;
      undefine compare_word;
    endif;

    -- advance the fill engine, the read takes the ports from the next cycle's lookup
    if fill_phase = FillWrite then
      fill_phase := FillIdle;
      undefine fill_entry;
    elsif fill_phase = FillRead then
      fill_phase := FillWrite;
    else
      for e: entry_t do
        if fill_phase = FillIdle & tracker[e].state = Filled & !tracker[e].skipped then
          fill_phase := FillRead;
          fill_entry := e;
        endif;
      endfor;
    endif;

    -- response arrives
    if response < ENTRIES then
      tracker[response].state := Filled;
    endif;

    -- sequencer: release ahead of the walker
    if !sequencing then
      if head_ready() & buffers_free > 0 then
        t := queue[0];
        for i := 0 to SLOTS - 2 do
          if i + 1 < parked then queue[i] := queue[i+1]; endif;
        endfor;
        parked := parked - 1;
        undefine queue[parked];
        park_credits := park_credits + 1;
        buffers_free := buffers_free - 1;
        terms[t].state := Replay;
        sequencing := true;
        sequence_term := t;
        sequence_member := 0;
      elsif walk < TERMS & tracker_credits >= MEMBERS & park_credits > 0 & buffers_free > 0 then
        tracker_credits := tracker_credits - MEMBERS;
        park_credits := park_credits - 1;
        buffers_free := buffers_free - 1;
        terms[walk].state := Lookup;
        terms[walk].credits := MEMBERS;
        terms[walk].members[0].atom := a0;
        terms[walk].members[1].atom := a1;
        for k: member_t do
          terms[walk].members[k].source := NoSource;
          terms[walk].members[k].has_data := false;
          terms[walk].members[k].hold := HoldNone;
        endfor;
        sequencing := true;
        sequence_term := walk;
        sequence_member := 0;
        walk := walk + 1;
      endif;
    endif;

    -- next step once idle
    if idle() & all_dispatched() & step < STEPS then
      for s: set_t do
        for w: way_t do
          assert pins[s][w] = 0 "lost pin at step end";
        endfor;
      endfor;
      step := step + 1;
      walk := 0;
      for k: term_t do clear_term(k); endfor;
    endif;
  end;
endruleset;

rule "rest"
  step = STEPS & idle() & all_dispatched()
==>
begin
end;

-- Properties

invariant "waiter count equals members holding the entry"
  forall e: entry_t do
    tracker[e].state = Free | tracker[e].waiters = holders_entry(e)
  endforall;

invariant "pin count equals members holding the way"
  forall s: set_t do forall w: way_t do pins[s][w] = holders_way(s, w) endforall endforall;

invariant "an atom is never both tracked and cached"
  forall a: atom_t do
    !(live_entry(a) != ENTRIES & word_way(tags[set_of(a)], a) != WAYS)
  endforall;

invariant "parked queue holds parked terms oldest first"
  forall i: 0..SLOTS-1 do
    i >= parked | (terms[queue[i]].state = Parked & (i = 0 | queue[i-1] < queue[i]))
  endforall;

liveness "every started step completes"
  step = STEPS & idle() & all_dispatched();

cover "fill skipped with both ways pinned"
  exists e: entry_t do tracker[e].state = Filled & tracker[e].skipped endexists;

cover "second miss merges through the allocation register"
  allocate_valid & compare_valid
  & terms[compare_term].members[compare_member].atom = allocate_atom;
