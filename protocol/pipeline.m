-- Lookup pipeline, cycle by cycle

const
  ATOMS: 4;
  SETS: 2;
  WAYS: 2;
  ENTRIES: 6;
  TERMS: 2;
  MEMBERS: 2;
  SLOTS: 2;
  BUFFERS: 2;
  STEPS: 2;
  DEBIT: 4;
  DEPTH: 8;

type
  atom_t: 1..ATOMS;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  term_t: 0..TERMS-1;
  member_t: 0..MEMBERS-1;
  step_t: 1..STEPS;
  count_t: 0..TERMS*MEMBERS;
  depth_t: 0..DEPTH;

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
    allocs: 0..MEMBERS;
    members: array [member_t] of member_r;
  end;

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
  refund_due: boolean;
  park_credits: 0..SLOTS;
  buffers_free: 0..BUFFERS;

  -- sequencer
  sequencing: boolean;
  sequence_term: term_t;
  sequence_member: member_t;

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

  -- hold queue: ops[0..committed-1] may issue, the rest are tentative
  ops: array [0..DEPTH-1] of op_r;
  queued: depth_t;
  committed: depth_t;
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

-- A fill may not start on a set with a queued or issuing change
function queue_conflict(s: set_t): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < queued & ops[i].set = s then return true; endif;
  endfor;
  return issue_valid & issue.set = s;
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
  return queued = 0 & !issue_valid;
end;

function idle(): boolean;
begin
  if walk < TERMS | parked > 0 | sequencing | address_valid | compare_valid | resolve_valid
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
  terms[t].allocs := 0;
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
  for i: 0..DEPTH-1 do
    if i >= queued then undefine ops[i]; endif;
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
  if !sequencing then
    undefine sequence_term;
    undefine sequence_member;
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
  refund_due := false;
  park_credits := SLOTS;
  buffers_free := BUFFERS;
  sequencing := false;
  address_valid := false;
  compare_valid := false;
  previous_allocate := false;
  slot_valid := true;
  slot := 0;
  resolve_valid := false;
  queued := 0;
  committed := 0;
  issue_valid := false;
  service_valid := false;
  fill_state := FillIdle;
  progress := false;
  clear_stage_fields();
end;

-- One clock cycle. Its inputs are the arriving response, dispatch ready, a bubble ahead of
-- a term's first remote lookup (a local member or the table read) and the next term's atoms.
-- The first term of a step takes one of three atom pairs, the others being renamings of set 0.
ruleset response: 0..ENTRIES; ready: boolean; bubble: boolean; a0: atom_t; a1: atom_t do
  rule "clock"
    (response = ENTRIES | tracker[response].state = Pending)
    & a0 != a1
    & ((a0 = 1 & a1 = 2) | (walk < TERMS & (!sequencing | sequence_member = MEMBERS - 1)))
    & (!bubble | (sequencing & sequence_member = 0))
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
    token_ok: boolean;
    issue_done: boolean;
    issue_load: boolean;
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
    length: depth_t;
    held: depth_t;
    sequence_done: boolean;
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

    -- sample the fill engine's inputs
    if fill_state != FillIdle then fill_waiters := tracker[fill_entry].waiters; endif;
    service_pick := ENTRIES;
    for f: entry_t do
      if service_pick = ENTRIES & tracker[f].state = Filled
         & (!tracker[f].skipped | tracker[f].waiters = 0)
         & !(fill_state != FillIdle & fill_entry = f) then
        service_pick := f;
      endif;
    endfor;
    arm_go := false;
    if fill_state = FillArm then
      arm_go := !lookup_conflict(fill_set) & !(fill_free_only & fill_waiters != 0);
    endif;
    chain_go := false;
    if fill_state = FillWrite & service_valid & !service_free_only then
      chain_go := !lookup_conflict(set_of(tracker[service_entry].atom));
    endif;
    block_all := fill_state = FillArm | fill_state = FillChoose
                 | (fill_state = FillWrite & service_valid & !service_free_only);

    -- sample the sequencer's inputs
    head_clear_now := head_clear();
    replay_ready := parked > 0 & head_ready;
    admit_ok := walk < TERMS & tracker_credits >= DEBIT & park_credits > 0 & buffers_free > 0;
    token_ok := false;
    if sequencing & !bubble then
      s := member_set(sequence_term, sequence_member);
      token_ok := !block_all & !(fill_state = FillRead & fill_set = s)
        & queued + (address_valid ? 1 : 0) + (compare_valid ? 1 : 0) < DEPTH;
    endif;

    -- sample the hold queue's issue, pin changes wait while the fill holds the pin port
    issue_done := issue_valid & (!issue.pin | !(fill_state = FillChoose | fill_state = FillWrite));
    issue_load := committed > 0 & (!issue_valid | issue_done);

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
      tracker_credits := tracker_credits + MEMBERS - terms[t].allocs;
      terms[t].allocs := 0;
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
          if !slot_valid then error "admission: miss found no free entry"; endif;
          push_op.tag := slot;
          terms[t].allocs := terms[t].allocs + 1;
          terms[t].members[m].tag := slot;
          terms[t].members[m].generation := !tracker[slot].generation;
        elsif tracker_hit then
          push_op.tag := hit_tag;
          if hit_pending then
            terms[t].members[m].tag := hit_tag;
            terms[t].members[m].generation := tracker[hit_tag].generation;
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
        if victim = WAYS & pins[fill_set][v] = 0
           & (!tags[fill_set][v].valid | tags[fill_set][v].stamp != step) then
          victim := v;
        endif;
      endfor;
      if victim = WAYS & pins[fill_set][lru[fill_set]] = 0 then victim := lru[fill_set]; endif;
      if victim = WAYS & pins[fill_set][1 - lru[fill_set]] = 0 then victim := 1 - lru[fill_set]; endif;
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

    -- pick the next entry for the fill engine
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

    -- hold queue: rewind a term that completed, push, commit, move the head to issue
    length := queued;
    held := committed;
    if resolved & !resolved_parked then length := committed; endif;
    if push then
      assert length < DEPTH "hold queue overflow";
      ops[length] := push_op;
      length := length + 1;
    endif;
    if push & !push_tentative then
      assert resolved | committed = queued "hold queue: release pushed behind tentative holds";
      held := length;
    elsif resolved & resolved_parked then
      held := queued;
    endif;
    if issue_load then
      issue := ops[0];
      issue_valid := true;
      for i: 0..DEPTH-2 do
        if i + 1 < length then ops[i] := ops[i+1]; endif;
      endfor;
      length := length - 1;
      held := held - 1;
    elsif issue_done then
      issue_valid := false;
    endif;
    queued := length;
    committed := held;

    -- address stage moves to compare
    compare_valid := address_valid;
    if address_valid then
      compare_term := address_term;
      compare_member := address_member;
      compare_same := sample_same;
      compare_match := sample_match;
      compare_word := sample_word;
    endif;

    -- sequencer sends the next remote member
    address_valid := token_ok;
    sequence_done := !sequencing;
    if token_ok then
      address_term := sequence_term;
      address_member := sequence_member;
      if sequence_member = MEMBERS - 1 then
        sequence_done := true;
        sequencing := false;
      else
        sequence_member := sequence_member + 1;
      endif;
    endif;

    -- refund the credits of the members a table read found local
    if refund_due then
      tracker_credits := tracker_credits + DEBIT - MEMBERS;
      refund_due := false;
    endif;

    -- release the queue head ahead of the walker, else admit the next term
    if sequence_done & replay_ready & buffers_free > 0 then
      t := queue[0];
      for i := 0 to SLOTS - 2 do
        if i + 1 < parked then queue[i] := queue[i+1]; endif;
      endfor;
      parked := parked - 1;
      park_credits := park_credits + 1;
      buffers_free := buffers_free - 1;
      terms[t].state := Replay;
      sequencing := true;
      sequence_term := t;
      sequence_member := 0;
      head_ready := false;
    else
      head_ready := head_clear_now;
      if sequence_done & !replay_ready & admit_ok then
        tracker_credits := tracker_credits - DEBIT;
        refund_due := true;
        park_credits := park_credits - 1;
        buffers_free := buffers_free - 1;
        terms[walk].state := Lookup;
        terms[walk].allocs := 0;
        terms[walk].members[0].atom := a0;
        terms[walk].members[1].atom := a1;
        for k: member_t do
          terms[walk].members[k].waits := false;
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

invariant "tracker credits never exceed the free entries"
  tracker_credits <= ENTRIES;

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
  resolve_valid & terms[resolve_term].state = Lookup & queued > committed
  & !(terms[resolve_term].members[0].waits | terms[resolve_term].members[1].waits);
