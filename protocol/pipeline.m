-- Lookup pipeline, cycle by cycle

const
  ATOMS: 4;
  SETS: 2;
  WAYS: 2;
  ENTRIES: 3;
  TERMS: 2;
  MEMBERS: 2;
  SLOTS: 2;
  BUFFERS: 2;
  STEPS: 2;
  WALKER_DEPTH: 4;
  REPLAY_DEPTH: 2;

type
  atom_t: 1..ATOMS;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  term_t: 0..TERMS-1;
  member_t: 0..MEMBERS-1;
  step_t: 1..STEPS;
  count_t: 0..TERMS*MEMBERS;
  walker_depth_t: 0..WALKER_DEPTH;
  replay_depth_t: 0..REPLAY_DEPTH;

  entry_state_t: enum { Free, Pending, Filled };
  term_state_t: enum { Unwalked, Lookup, Complete, Parked, Replay, Dispatched };
  hold_t: enum { HoldNone, HoldEntry, HoldWay };
  fill_state_t: enum { FillIdle, FillArm, FillRead, FillChoose, FillWrite };

  entry_r: record
    state: entry_state_t;
    atom: atom_t;
    waiters: count_t;
    skipped: boolean;
    generation: boolean;
  end;

  -- tag word and data of one way, the data collapsed to its atom and step
  way_r: record
    valid: boolean;
    atom: atom_t;
    stamp: step_t;
    data_atom: atom_t;
    data_stamp: step_t;
  end;

  word_t: array [way_t] of way_r;

  -- pin or waiter change in the hold queue, with the member it belongs to (ghost)
  op_r: record
    pin: boolean;
    decrement: boolean;
    tag: entry_t;
    set: set_t;
    way: way_t;
    term: term_t;
    member: member_t;
  end;

  -- waits, tag and generation form the parked record, hold and hold_way are ghost state
  member_r: record
    atom: atom_t;
    waits: boolean;
    tag: entry_t;
    generation: boolean;
    has_data: boolean;
    hold: hold_t;
    hold_tag: entry_t;
    hold_way: way_t;
  end;

  term_r: record
    state: term_state_t;
    members: array [member_t] of member_r;
  end;

  source_t: enum { FromNone, FromRelease, FromWalker };

var
  step: step_t;
  walk: 0..TERMS;
  tracker: array [entry_t] of entry_r;
  tags: array [set_t] of word_t;
  pins: array [set_t] of array [way_t] of count_t;
  lru: array [set_t] of way_t;
  terms: array [term_t] of term_r;
  queue: array [0..SLOTS-1] of term_t;
  parked: 0..SLOTS;
  head_ready: boolean;
  tracker_credits: 0..ENTRIES;
  park_credits: 0..SLOTS;
  buffers_free: 0..BUFFERS;

  -- sequencer: release slot and walker slot
  release_valid: boolean;
  release_term: term_t;
  release_member: member_t;
  walker_valid: boolean;
  walker_term: term_t;
  walker_member: member_t;

  -- address stage
  address_valid: boolean;
  address_term: term_t;
  address_member: member_t;

  -- compare stage, with the tracker match and tag word sampled in the address stage
  compare_valid: boolean;
  compare_term: term_t;
  compare_member: member_t;
  compare_same: boolean;
  compare_match: 0..ENTRIES;
  compare_word: word_t;

  -- allocation of the previous compare, for the bypass
  previous_allocate: boolean;
  previous_tag: entry_t;

  -- next free entry, kept ready for allocation
  slot_valid: boolean;
  slot: entry_t;

  -- resolution one cycle after a walker term's last compare
  resolve_valid: boolean;
  resolve_term: term_t;

  -- walker hold queue: walker_ops[0..walker_committed-1] may issue, the rest are tentative
  walker_ops: array [0..WALKER_DEPTH-1] of op_r;
  walker_queued: walker_depth_t;
  walker_committed: walker_depth_t;

  -- replay hold queue, every change committed
  replay_ops: array [0..REPLAY_DEPTH-1] of op_r;
  replay_queued: replay_depth_t;

  issue_valid: boolean;
  issue: op_r;

  -- a term was dispatched in the last cycle (ghost, for the liveness property)
  progress: boolean;

  -- fill engine
  service_valid: boolean;
  service_entry: entry_t;
  service_free_only: boolean;
  fill_state: fill_state_t;
  fill_entry: entry_t;
  fill_set: set_t;
  fill_free_only: boolean;
  write_way: way_t;
  write_skip: boolean;

function set_of(a: atom_t): set_t;
begin
  if a = ATOMS then return 1; else return 0; endif;
end;

function member_set(t: term_t; m: member_t): set_t;
begin
  return set_of(terms[t].members[m].atom);
end;

-- A dispatched replay can still hold until its release is issued
function live(t: term_t): boolean;
begin
  return terms[t].state != Unwalked;
end;

function holders_entry(e: entry_t): count_t;
var count: count_t;
begin
  count := 0;
  for t: term_t do
    for m: member_t do
      if live(t) & terms[t].members[m].hold = HoldEntry & terms[t].members[m].hold_tag = e then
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
      if live(t) & terms[t].members[m].hold = HoldWay & terms[t].members[m].hold_way = w
         & member_set(t, m) = s then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function live_entry(a: atom_t): 0..ENTRIES;
begin
  for e: entry_t do
    if tracker[e].state != Free & tracker[e].atom = a then return e; endif;
  endfor;
  return ENTRIES;
end;

function word_way(word: word_t; a: atom_t): 0..WAYS;
begin
  for w: way_t do
    if word[w].valid & word[w].stamp = step & word[w].atom = a then return w; endif;
  endfor;
  return WAYS;
end;

procedure check_data(a: atom_t; data_atom: atom_t; data_stamp: step_t);
begin
  if data_atom != a | data_stamp != step then
    error "data: member given the position of another atom or step";
  endif;
end;

-- Free an entry, moving its holders to the way it was written to
procedure free_entry(e: entry_t; moved: boolean; s: set_t; w: way_t);
begin
  for t: term_t do
    for m: member_t do
      if live(t) & terms[t].members[m].hold = HoldEntry & terms[t].members[m].hold_tag = e then
        if !moved then
          error "ownership: entry freed while a waiter still needs it";
        endif;
        terms[t].members[m].hold := HoldWay;
        undefine terms[t].members[m].hold_tag;
        terms[t].members[m].hold_way := w;
      endif;
    endfor;
  endfor;
  tracker[e].state := Free;
  undefine tracker[e].atom;
  tracker[e].waiters := 0;
  tracker[e].skipped := false;
  tracker_credits := tracker_credits + 1;
end;

-- A fill may not start on a set with a committed change queued or issuing
function queue_conflict(s: set_t): boolean;
begin
  for i: 0..WALKER_DEPTH-1 do
    if i < walker_committed & walker_ops[i].set = s then return true; endif;
  endfor;
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_queued & replay_ops[i].set = s then return true; endif;
  endfor;
  return issue_valid & issue.set = s;
end;

-- A tentative waiter keeps its entry from the fill engine
function tentative_waiter(e: entry_t): boolean;
begin
  for i: 0..WALKER_DEPTH-1 do
    if i >= walker_committed & i < walker_queued & !walker_ops[i].pin & walker_ops[i].tag = e then
      return true;
    endif;
  endfor;
  return false;
end;

-- A way with a pin increment not yet applied, tentative or committed, is never a victim
function pin_due(s: set_t; w: way_t): boolean;
begin
  for i: 0..WALKER_DEPTH-1 do
    if i < walker_queued & walker_ops[i].pin & walker_ops[i].set = s & walker_ops[i].way = w then
      return true;
    endif;
  endfor;
  return issue_valid & issue.pin & !issue.decrement & issue.set = s & issue.way = w;
end;

-- Walker members in the address or compare stage hold a credit
function walker_in_flight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if address_valid & terms[address_term].state = Lookup then count := count + 1; endif;
  if compare_valid & terms[compare_term].state = Lookup then count := count + 1; endif;
  return count;
end;

function replay_in_flight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if address_valid & terms[address_term].state = Replay then count := count + 1; endif;
  if compare_valid & terms[compare_term].state = Replay then count := count + 1; endif;
  return count;
end;

function live_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if tracker[e].state != Free then count := count + 1; endif;
  endfor;
  return count;
end;

function lookup_conflict(s: set_t): boolean;
begin
  return queue_conflict(s)
    | (address_valid & member_set(address_term, address_member) = s)
    | (compare_valid & member_set(compare_term, compare_member) = s);
end;

-- Apply a change from the issue register to the tracker or the pin counts
procedure apply_op(op: op_r);
var a: atom_t; t: term_t; m: member_t;
begin
  t := op.term;
  m := op.member;
  a := terms[t].members[m].atom;
  if !op.pin then
    if tracker[op.tag].state = Free | tracker[op.tag].atom != a then
      error "ownership: waiter change on an entry that does not track the atom";
    endif;
    if op.decrement then
      if terms[t].members[m].hold != HoldEntry | terms[t].members[m].hold_tag != op.tag then
        error "ownership: release hit an entry the member does not hold";
      endif;
      assert tracker[op.tag].waiters > 0 "ownership: waiter count underflow";
      tracker[op.tag].waiters := tracker[op.tag].waiters - 1;
      terms[t].members[m].hold := HoldNone;
      undefine terms[t].members[m].hold_tag;
    else
      tracker[op.tag].waiters := tracker[op.tag].waiters + 1;
      terms[t].members[m].hold := HoldEntry;
      terms[t].members[m].hold_tag := op.tag;
    endif;
  else
    if word_way(tags[op.set], a) != op.way then
      error "ownership: pin change on a way that does not hold the atom";
    endif;
    if op.decrement then
      if terms[t].members[m].hold != HoldWay | terms[t].members[m].hold_way != op.way then
        error "ownership: release hit a way the member does not hold";
      endif;
      assert pins[op.set][op.way] > 0 "ownership: pin count underflow";
      pins[op.set][op.way] := pins[op.set][op.way] - 1;
      terms[t].members[m].hold := HoldNone;
      undefine terms[t].members[m].hold_way;
    else
      pins[op.set][op.way] := pins[op.set][op.way] + 1;
      terms[t].members[m].hold := HoldWay;
      terms[t].members[m].hold_way := op.way;
    endif;
  endif;
end;

-- The head is released when each entry it waits on is no longer pending or was allocated again
function head_clear(): boolean;
var t: term_t; e: entry_t;
begin
  if parked = 0 then return false; endif;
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

function queue_empty(): boolean;
begin
  return walker_queued = 0 & replay_queued = 0 & !issue_valid;
end;

function idle(): boolean;
begin
  if walk < TERMS | parked > 0 | release_valid | walker_valid | address_valid | compare_valid
     | resolve_valid
     | buffers_free < BUFFERS | fill_state != FillIdle | service_valid | !queue_empty() then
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

function referenced(e: entry_t): boolean;
begin
  for t: term_t do
    for m: member_t do
      if (terms[t].state = Lookup | terms[t].state = Parked)
         & terms[t].members[m].waits & terms[t].members[m].tag = e then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure clear_term(t: term_t);
begin
  undefine terms[t];
  terms[t].state := Unwalked;
end;

procedure clear_stage_fields();
begin
  if !address_valid then
    undefine address_term;
    undefine address_member;
  endif;
  if !compare_valid then
    undefine compare_term;
    undefine compare_member;
    compare_same := false;
    undefine compare_match;
    undefine compare_word;
  endif;
  if !previous_allocate then undefine previous_tag; endif;
  if !resolve_valid then undefine resolve_term; endif;
  if !issue_valid then undefine issue; endif;
  for i: 0..WALKER_DEPTH-1 do
    if i >= walker_queued then undefine walker_ops[i]; endif;
  endfor;
  for i: 0..REPLAY_DEPTH-1 do
    if i >= replay_queued then undefine replay_ops[i]; endif;
  endfor;
  if !service_valid then
    undefine service_entry;
    service_free_only := false;
  endif;
  if fill_state = FillIdle then
    undefine fill_entry;
    undefine fill_set;
    fill_free_only := false;
  endif;
  if fill_state != FillWrite then
    undefine write_way;
    write_skip := false;
  endif;
  if !release_valid then
    undefine release_term;
    undefine release_member;
  endif;
  if !walker_valid then
    undefine walker_term;
    undefine walker_member;
  endif;
  for i: 0..SLOTS-1 do
    if i >= parked then undefine queue[i]; endif;
  endfor;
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
    tracker[e].generation := false;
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
  parked := 0;
  head_ready := false;
  tracker_credits := ENTRIES;
  park_credits := SLOTS;
  buffers_free := BUFFERS;
  release_valid := false;
  walker_valid := false;
  address_valid := false;
  compare_valid := false;
  previous_allocate := false;
  slot_valid := true;
  slot := 0;
  resolve_valid := false;
  walker_queued := 0;
  walker_committed := 0;
  replay_queued := 0;
  issue_valid := false;
  service_valid := false;
  fill_state := FillIdle;
  progress := false;
  clear_stage_fields();
end;

-- One clock cycle. Its inputs are the arriving response, dispatch ready, a bubble that
-- keeps the issue port for a local member of a term not yet started, and the next term's
-- atoms. The first term of a step takes one of three atom pairs, the others being
-- renamings of set 0.
ruleset response: 0..ENTRIES; ready: boolean; bubble: boolean; a0: atom_t; a1: atom_t do
  rule "clock"
    (response = ENTRIES | tracker[response].state = Pending)
    & a0 != a1
    & ((a0 = 1 & a1 = 2) | (walk < TERMS & (!walker_valid | walker_member = MEMBERS - 1)))
    & (!bubble | (release_valid & release_member = 0) | (walker_valid & walker_member = 0))
    & (walk > 0 | (a0 = 1 & (a1 = 2 | a1 = ATOMS)) | (a0 = ATOMS & a1 = 1))
    & !(step = STEPS & idle() & all_dispatched())
  ==>
  var
    t: term_t;
    m: member_t;
    a: atom_t;
    s: set_t;
    e: 0..ENTRIES;

    -- sampled at the start of the cycle
    sample_match: 0..ENTRIES;
    sample_word: word_t;
    sample_same: boolean;
    sample_free: array [entry_t] of boolean;
    fill_waiters: count_t;
    service_pick: 0..ENTRIES;
    head_clear_now: boolean;
    replay_ready: boolean;
    admit_ok: boolean;
    block_all: boolean;
    source: source_t;
    issue_done: boolean;
    issue_load: boolean;
    issue_walker: boolean;
    chain_go: boolean;
    arm_go: boolean;
    dispatch_term: 0..TERMS;

    -- compare results
    bypass: boolean;
    tracker_hit: boolean;
    hit_pending: boolean;
    hit_filled: boolean;
    hit_tag: entry_t;
    hit_way: 0..WAYS;
    cache_hit: boolean;
    allocate: boolean;
    present: boolean;
    push: boolean;
    push_op: op_r;
    push_tentative: boolean;
    parks: boolean;
    resolved: boolean;
    resolved_parked: boolean;
    victim: 0..WAYS;
    walker_length: walker_depth_t;
    walker_held: walker_depth_t;
    replay_length: replay_depth_t;
    release_done: boolean;
    walker_done: boolean;
    released: boolean;
  begin
    -- sample the address stage: tracker match and the tag word of its set
    sample_match := ENTRIES;
    sample_same := false;
    if address_valid then
      assert fill_state != FillRead & fill_state != FillWrite "port: lookup read in a fill port cycle";
      a := terms[address_term].members[address_member].atom;
      sample_match := live_entry(a);
      sample_word := tags[set_of(a)];
      sample_same := compare_valid & terms[compare_term].members[compare_member].atom = a;
    endif;
    for f: entry_t do sample_free[f] := tracker[f].state = Free; endfor;

    -- sample the fill engine's inputs, leaving out entries with a tentative waiter
    if fill_state != FillIdle then fill_waiters := tracker[fill_entry].waiters; endif;
    service_pick := ENTRIES;
    for f: entry_t do
      if service_pick = ENTRIES & tracker[f].state = Filled
         & (!tracker[f].skipped | tracker[f].waiters = 0)
         & !(fill_state != FillIdle & fill_entry = f) & !tentative_waiter(f) then
        service_pick := f;
      endif;
    endfor;

    -- the offer is a cycle old, so the arm checks the mask again
    arm_go := false;
    if fill_state = FillArm then
      arm_go := !lookup_conflict(fill_set) & !(fill_free_only & fill_waiters != 0)
                & !tentative_waiter(fill_entry);
    endif;
    chain_go := false;
    if fill_state = FillWrite & service_valid & !service_free_only then
      chain_go := !lookup_conflict(set_of(tracker[service_entry].atom));
    endif;
    block_all := fill_state = FillArm | fill_state = FillChoose
                 | (fill_state = FillWrite & service_valid & !service_free_only);

    -- sample the sequencer's inputs: the release slot first, then the walker slot
    head_clear_now := head_clear();
    replay_ready := parked > 0 & head_ready;
    admit_ok := walk < TERMS & park_credits > 0 & buffers_free > 0;
    source := FromNone;
    if !bubble & !block_all then
      if release_valid then
        s := member_set(release_term, release_member);
        if !(fill_state = FillRead & fill_set = s)
           & replay_queued + replay_in_flight() < REPLAY_DEPTH then
          source := FromRelease;
        endif;
      endif;
      if source = FromNone & walker_valid then
        s := member_set(walker_term, walker_member);
        if !(fill_state = FillRead & fill_set = s) & tracker_credits > 0
           & walker_queued + walker_in_flight() < WALKER_DEPTH then
          source := FromWalker;
        endif;
      endif;
    endif;

    -- sample the issue register, committed walker changes go ahead of replay changes
    issue_done := issue_valid & (!issue.pin | !(fill_state = FillChoose | fill_state = FillWrite));
    issue_walker := walker_committed > 0;
    issue_load := (issue_walker | replay_queued > 0) & (!issue_valid | issue_done);

    -- dispatch the oldest complete term
    dispatch_term := TERMS;
    for k: term_t do
      if dispatch_term = TERMS & terms[k].state = Complete then dispatch_term := k; endif;
    endfor;
    progress := dispatch_term < TERMS & ready;
    if dispatch_term < TERMS & ready then
      t := dispatch_term;
      for k: member_t do
        if !terms[t].members[k].has_data then
          error "data: dispatched member without its position";
        endif;
        terms[t].members[k].waits := false;
        undefine terms[t].members[k].tag;
        undefine terms[t].members[k].generation;
        undefine terms[t].members[k].has_data;
      endfor;
      terms[t].state := Dispatched;
      buffers_free := buffers_free + 1;
    endif;

    -- apply the change in the issue register
    if issue_done then apply_op(issue); endif;

    -- resolve the walker term whose last compare was in the previous cycle
    resolved := resolve_valid;
    resolved_parked := false;
    if resolve_valid then
      t := resolve_term;
      parks := false;
      for k: member_t do
        if terms[t].members[k].waits then parks := true; endif;
      endfor;
      resolved_parked := parks;
      if parks then
        assert parked < SLOTS "parked queue overflow despite credit";
        queue[parked] := t;
        parked := parked + 1;
        buffers_free := buffers_free + 1;
        for k: member_t do
          terms[t].members[k].has_data := false;
        endfor;
        terms[t].state := Parked;
      else
        park_credits := park_credits + 1;
        terms[t].state := Complete;
        for k: member_t do
          undefine terms[t].members[k].tag;
          undefine terms[t].members[k].generation;
        endfor;
      endif;
      resolve_valid := false;
    endif;

    -- compare stage: tracker match with the bypass, tag compare, hold or release
    push := false;
    allocate := false;
    if compare_valid then
      assert fill_state != FillChoose "port: compare and fill share the tracker read";
      t := compare_term;
      m := compare_member;
      a := terms[t].members[m].atom;
      s := set_of(a);
      bypass := compare_same & previous_allocate;
      tracker_hit := bypass | compare_match < ENTRIES;
      hit_pending := bypass | (compare_match < ENTRIES & tracker[compare_match].state = Pending);
      hit_filled := !bypass & compare_match < ENTRIES & tracker[compare_match].state = Filled;
      if bypass then
        hit_tag := previous_tag;
      elsif compare_match < ENTRIES then
        hit_tag := compare_match;
      endif;
      assert !(bypass & compare_match < ENTRIES) "compare: atom tracked twice";
      hit_way := word_way(compare_word, a);
      cache_hit := !tracker_hit & hit_way < WAYS;
      present := hit_filled | cache_hit;
      if tracker_hit & !hit_pending & !hit_filled then
        error "compare: tracker match on an entry freed since the address stage";
      endif;
      if cache_hit then
        check_data(a, compare_word[hit_way].data_atom, compare_word[hit_way].data_stamp);
        lru[s] := 1 - hit_way;
      endif;

      push := true;
      undefine push_op;
      push_op.pin := cache_hit;
      push_op.set := s;
      push_op.term := t;
      push_op.member := m;
      if cache_hit then push_op.way := hit_way; endif;

      if terms[t].state = Lookup then
        push_tentative := true;
        push_op.decrement := false;
        allocate := !tracker_hit & hit_way = WAYS;
        terms[t].members[m].waits := allocate | hit_pending;
        if allocate then
          if !slot_valid then error "credit: miss found no free entry"; endif;
          push_op.tag := slot;
          terms[t].members[m].tag := slot;
          terms[t].members[m].generation := !tracker[slot].generation;
        else
          tracker_credits := tracker_credits + 1;
          if tracker_hit then
            push_op.tag := hit_tag;
            if hit_pending then
              terms[t].members[m].tag := hit_tag;
              terms[t].members[m].generation := tracker[hit_tag].generation;
            endif;
          endif;
        endif;
        terms[t].members[m].has_data := present;
        if m = MEMBERS - 1 then
          resolve_valid := true;
          resolve_term := t;
        endif;
      else
        push_tentative := false;
        push_op.decrement := true;
        if hit_pending then error "replay: entry still pending at release"; endif;
        if !present then error "replay missed: atom in neither tracker nor cache"; endif;
        if tracker_hit then push_op.tag := hit_tag; endif;
        terms[t].members[m].has_data := true;
        if m = MEMBERS - 1 then terms[t].state := Complete; endif;
      endif;
    endif;

    -- fill engine: arm, read, choose, write
    if fill_state = FillWrite then
      if write_skip then
        tracker[fill_entry].skipped := true;
      else
        tags[fill_set][write_way].valid := true;
        tags[fill_set][write_way].atom := tracker[fill_entry].atom;
        tags[fill_set][write_way].stamp := step;
        tags[fill_set][write_way].data_atom := tracker[fill_entry].atom;
        tags[fill_set][write_way].data_stamp := step;
        pins[fill_set][write_way] := pins[fill_set][write_way] + fill_waiters;
        lru[fill_set] := 1 - write_way;
        free_entry(fill_entry, true, fill_set, write_way);
      endif;
      if chain_go then
        fill_state := FillRead;
        fill_entry := service_entry;
        fill_set := set_of(tracker[service_entry].atom);
        fill_free_only := false;
      else
        fill_state := FillIdle;
      endif;
    elsif fill_state = FillChoose then
      assert word_way(tags[fill_set], tracker[fill_entry].atom) = WAYS "fill of an atom already cached";
      victim := WAYS;
      for v: way_t do
        if victim = WAYS & pins[fill_set][v] = 0 & !pin_due(fill_set, v)
           & (!tags[fill_set][v].valid | tags[fill_set][v].stamp != step) then
          victim := v;
        endif;
      endfor;
      if victim = WAYS & pins[fill_set][lru[fill_set]] = 0 & !pin_due(fill_set, lru[fill_set]) then
        victim := lru[fill_set];
      endif;
      if victim = WAYS & pins[fill_set][1 - lru[fill_set]] = 0 & !pin_due(fill_set, 1 - lru[fill_set]) then
        victim := 1 - lru[fill_set];
      endif;
      write_skip := victim = WAYS;
      if victim < WAYS then write_way := victim; endif;
      fill_state := FillWrite;
    elsif fill_state = FillRead then
      fill_state := FillChoose;
    elsif fill_state = FillArm then
      if arm_go & fill_free_only then
        free_entry(fill_entry, false, 0, 0);
      endif;
      if arm_go & !fill_free_only then
        fill_state := FillRead;
      else
        fill_state := FillIdle;
      endif;
    elsif service_valid then
      if !queue_conflict(set_of(tracker[service_entry].atom)) then
        fill_state := FillArm;
        fill_entry := service_entry;
        fill_set := set_of(tracker[service_entry].atom);
        fill_free_only := service_free_only;
      endif;
    endif;

    -- register the offer for the fill engine
    service_valid := service_pick < ENTRIES;
    if service_valid then
      service_entry := service_pick;
      service_free_only := tracker[service_pick].skipped;
    endif;

    -- write the allocated entry
    if allocate then
      assert tracker[slot].state = Free "allocation into a live entry";
      tracker[slot].state := Pending;
      tracker[slot].atom := a;
      tracker[slot].waiters := 0;
      tracker[slot].skipped := false;
      tracker[slot].generation := !tracker[slot].generation;
      previous_tag := slot;
    endif;
    previous_allocate := allocate;

    -- keep the next free entry ready
    if allocate | !slot_valid then
      e := ENTRIES;
      for f: entry_t do
        if e = ENTRIES & sample_free[f] & !(slot_valid & slot = f) then e := f; endif;
      endfor;
      slot_valid := e < ENTRIES;
      if e < ENTRIES then slot := e; else undefine slot; endif;
    endif;

    -- response arrives
    if response < ENTRIES then
      tracker[response].state := Filled;
    endif;

    -- walker queue: rewind a term that completed, push, commit a term that parked
    walker_length := walker_queued;
    walker_held := walker_committed;
    if resolved & !resolved_parked then walker_length := walker_committed; endif;
    if resolved & resolved_parked then walker_held := walker_queued; endif;
    replay_length := replay_queued;
    if push & push_tentative then
      assert walker_length < WALKER_DEPTH "walker hold queue overflow";
      walker_ops[walker_length] := push_op;
      walker_length := walker_length + 1;
    elsif push then
      assert replay_length < REPLAY_DEPTH "replay hold queue overflow";
      replay_ops[replay_length] := push_op;
      replay_length := replay_length + 1;
    endif;

    -- move the oldest issuable change to the issue register
    if issue_load then
      if issue_walker then
        issue := walker_ops[0];
        for i: 0..WALKER_DEPTH-2 do
          if i + 1 < walker_length then walker_ops[i] := walker_ops[i+1]; endif;
        endfor;
        walker_length := walker_length - 1;
        walker_held := walker_held - 1;
      else
        issue := replay_ops[0];
        for i: 0..REPLAY_DEPTH-2 do
          if i + 1 < replay_length then replay_ops[i] := replay_ops[i+1]; endif;
        endfor;
        replay_length := replay_length - 1;
      endif;
      issue_valid := true;
    elsif issue_done then
      issue_valid := false;
    endif;
    walker_queued := walker_length;
    walker_committed := walker_held;
    replay_queued := replay_length;

    -- address stage moves to compare
    compare_valid := address_valid;
    if address_valid then
      compare_term := address_term;
      compare_member := address_member;
      compare_same := sample_same;
      compare_match := sample_match;
      compare_word := sample_word;
    endif;

    -- the chosen slot sends its next remote member, a walker member debits a credit
    address_valid := source != FromNone;
    release_done := !release_valid;
    walker_done := !walker_valid;
    if source = FromRelease then
      address_term := release_term;
      address_member := release_member;
      if release_member = MEMBERS - 1 then
        release_done := true;
        release_valid := false;
      else
        release_member := release_member + 1;
      endif;
    elsif source = FromWalker then
      address_term := walker_term;
      address_member := walker_member;
      tracker_credits := tracker_credits - 1;
      if walker_member = MEMBERS - 1 then
        walker_done := true;
        walker_valid := false;
      else
        walker_member := walker_member + 1;
      endif;
    endif;

    -- load the queue head into the release slot, else the next walker term
    released := false;
    if release_done & replay_ready & buffers_free > 0 then
      t := queue[0];
      for i := 0 to SLOTS - 2 do
        if i + 1 < parked then queue[i] := queue[i+1]; endif;
      endfor;
      parked := parked - 1;
      park_credits := park_credits + 1;
      buffers_free := buffers_free - 1;
      terms[t].state := Replay;
      release_valid := true;
      release_term := t;
      release_member := 0;
      head_ready := false;
      released := true;
    else
      head_ready := head_clear_now;
    endif;
    if walker_done & !released & admit_ok then
      park_credits := park_credits - 1;
      buffers_free := buffers_free - 1;
      terms[walk].state := Lookup;
      terms[walk].members[0].atom := a0;
      terms[walk].members[1].atom := a1;
      for k: member_t do
        terms[walk].members[k].waits := false;
        terms[walk].members[k].has_data := false;
        terms[walk].members[k].hold := HoldNone;
      endfor;
      walker_valid := true;
      walker_term := walk;
      walker_member := 0;
      walk := walk + 1;
    endif;

    -- next step once idle
    if idle() & all_dispatched() & step < STEPS then
      for s2: set_t do
        for w: way_t do
          assert pins[s2][w] = 0 "lost pin at step end";
        endfor;
      endfor;
      step := step + 1;
      walk := 0;
      for k: term_t do clear_term(k); endfor;

      -- make every way stale and drop what the new step cannot observe, since a stale
      -- way and an invalid way behave alike and the LRU bit is written before it is read
      for s2: set_t do
        for w: way_t do
          undefine tags[s2][w];
          tags[s2][w].valid := true;
          tags[s2][w].stamp := step - 1;
        endfor;
        lru[s2] := 0;
      endfor;
    endif;

    -- forget generations that no record can compare with
    for f: entry_t do
      if !referenced(f) & !(tracker[f].state = Pending & previous_allocate & previous_tag = f) then
        tracker[f].generation := false;
      endif;
    endfor;
    clear_stage_fields();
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

invariant "credits, walker members in flight and live entries add up to the tracker size"
  tracker_credits + walker_in_flight() + live_entries() = ENTRIES;

-- A dispatch can always be reached, and dispatches are finite, so every step completes
liveness "a term is dispatched or the last step is complete"
  progress | (step = STEPS & idle() & all_dispatched());

-- Reachability of the collisions

cover "fill skipped with both ways pinned"
  exists e: entry_t do tracker[e].state = Filled & tracker[e].skipped endexists;

cover "second miss merges through the bypass"
  compare_valid & compare_same & previous_allocate;

cover "fill held off by a lookup of its set"
  fill_state = FillArm & (address_valid & member_set(address_term, address_member) = fill_set
    | compare_valid & member_set(compare_term, compare_member) = fill_set);

cover "fill held off by a queued change of its set"
  fill_state = FillArm & queue_conflict(fill_set);

cover "parked head released past an entry allocated again"
  parked > 0 & exists m: member_t do
    terms[queue[0]].members[m].waits
    & tracker[terms[queue[0]].members[m].tag].state = Pending
    & tracker[terms[queue[0]].members[m].tag].generation != terms[queue[0]].members[m].generation
  endexists;

cover "tentative holds rewound by a term that completed"
  resolve_valid & terms[resolve_term].state = Lookup & walker_queued > walker_committed
  & !(terms[resolve_term].members[0].waits | terms[resolve_term].members[1].waits);

cover "walker term waits for a credit in the middle of the term"
  walker_valid & walker_member > 0 & tracker_credits = 0;

cover "replay member issued while the walker term waits"
  walker_valid & walker_member > 0 & address_valid & terms[address_term].state = Replay;

cover "replay change queued beside tentative changes"
  replay_queued > 0 & walker_queued > walker_committed;

cover "filled entry kept from the fill engine by a tentative waiter"
  exists e: entry_t do tracker[e].state = Filled & tentative_waiter(e) endexists;

cover "stale offer of a masked entry refused at the arm"
  fill_state = FillArm & tentative_waiter(fill_entry);

cover "fill chooses its victim beside a tentative pin"
  fill_state = FillChoose & exists w: way_t do pin_due(fill_set, w) endexists;
