Protocol models
===============

The miss, merge, park, fill and release protocol of the position cache and
the request tracker is checked in two small Murphi models. They follow the
protocol rules of the specification: a member holds nothing until its term
parks, pin and waiter changes pass through a hold queue, a fill never starts
on a set that a lookup or a committed change still uses, and a parked term is
released on the pending state and generation of the entries it waits on. The
message model (``protocol/messages.m``) moves whole messages and whole
lookups one at a time, in any interleaving, and follows the RTL of release
1.0. The pipeline model (``protocol/pipeline.m``) steps the lookup pipeline
one clock cycle at a time, with the address and compare stages, the tag
word, the pin counts, the tracker, both hold queues, the fill engine, the
parked queue, the release and walker slots and the tracker credits. It
follows the scheduling of release 1.1, which the RTL does not implement yet:
a credit for each walker remote member, a release slot that issues beside
the walker slot, replay changes in a hold queue of their own, tentative pins
that only keep their way from being a victim, and tentative waiters that
only keep their entry from the fill engine. Both models are checked with
Rumur.

Running the models
------------------

You run both models with ``make -C protocol model`` from the top of the
repository. The target installs the ``rumur`` package when it is missing,
generates each verifier, compiles it with ``cc -O2 -mcx16 -pthread`` and runs
it with a time-out of 300 seconds on two threads. It fails on any assertion,
invariant, unreached cover statement, liveness failure, deadlock or time-out.
Build products go to ``build/protocol/``, and each run's full output is kept
there as ``messages.out`` and ``pipeline.out``.

You run the deliberate faults with ``make -C protocol model-faults``. Each
patch in ``tests/cases/protocol/`` is applied to a copy of the models under
``build/protocol/faults/`` and the target fails unless the checker reports an
error trace or a liveness violation for it. An unreached cover statement
alone does not count. ``make -C protocol all`` runs both targets.

Message model
-------------

The tracker entries are free, pending or filled, and each holds an atom ID, a
stamp, a waiter count, a generation bit and the returned position. A walked
term has two remote members. Admission needs four tracker credits and keeps
two, because the two absent members are refunded before the first lookup.
Each member is looked up in turn: a live entry for the atom is merged (the
member takes the data if the entry is filled), otherwise a current cache way
is hit, otherwise an entry is allocated, its generation is toggled and a
request is sent. Every lookup queues a tentative change in the hold queue: a
waiter increment for a tracker member and a pin increment for a cache member.

After the last lookup the term is resolved. A term with a member that waits
on a pending entry is parked: its changes are committed, its positions are
dropped, and its record keeps the wait flag, tag and generation of each
member. A term without such a member is complete, its tentative changes are
removed and it holds nothing. Committed changes are applied one at a time, in
order, in any interleaving with the other rules. The queue head is released
when each entry it waits on is no longer pending or has a different
generation. The replay looks every member up by atom ID, in the tracker and
then in the cache, takes the data, and queues a committed decrement of what
it found.

Requests and responses are merged into one set of messages in flight, and
any message can arrive next. A response fills its entry only when the entry
is pending with the same atom ID and stamp, and it is dropped otherwise. A
fill is allowed only while the hold queue is empty (the model has one set).
It chooses its victim, writes the way, adds the entry's waiter count to the
way's pin count and frees the entry. When both ways are pinned the fill is
skipped, and the entry is freed once its waiter count is zero and the queue
is empty. One core reset can happen at any point of a step. It clears the
walker, tracker, generations, hold queue, parked queue, buffers, pins and
cache tags, keeps every message in flight, and the step is restarted with the
same stamp. After the first step the second step starts once the unit is
idle.

A state that a rule does not expect is an error: a replay that finds its atom
pending or nowhere, a miss with no free entry although the term holds a
credit, a full parked queue, hold queue or network, and a fill of an atom
that is already cached.

Pipeline model
--------------

One rule is one clock cycle. Its inputs are the response that arrives in the
cycle (at most one, for any pending entry), ``dispatch_ready``, a bubble in
which a local member of a term that has not started takes the issue port, and
the atoms of the term the walker takes next. Every register is updated from
the values at the start of the cycle, as in the RTL. Within a cycle the model
acts as follows:

1. The address stage samples the tracker match of its atom and the tag word
   and data of its set, for use in the compare stage of the next cycle.
2. The oldest complete term is dispatched when ``dispatch_ready`` is high.
   It gives back nothing.
3. The change in the issue register is applied. A pin change waits while
   the fill engine holds the pin port.
4. The walker term whose last compare was in the previous cycle is resolved.
   A parked term commits its tentative changes, writes its record and frees
   its buffer. A complete term's changes are rewound.
5. The compare stage takes the match (or the bypass from an allocation in the
   previous cycle) and compares the sampled tag word. A walker lookup pushes
   a tentative change into the walker hold queue, and a replay pushes a
   committed decrement into the replay hold queue. A walker miss writes the
   next free entry at the end of the cycle, with its generation toggled. A
   walker lookup that does not allocate gives its credit back.
6. The fill engine advances. It arms on the entry offered in the previous
   cycle when no committed change of its set is queued or issuing. It then
   starts only if no lookup of the set is in the address or compare stage and
   no tentative waiter is queued for the entry. It reads the tag word, chooses
   the victim from the word, the pin counts and the pin increments not yet
   applied, and writes the tag word and the way's data while it adds the
   entry's waiter count to the pin count and frees the entry. A skipped entry
   with no waiters is freed by the arm cycle. A write can chain into the next
   fill under the same checks, except the mask.
7. The tracker offers the lowest filled entry that the fill engine may take,
   leaving out entries with a tentative waiter queued.
8. The arriving response marks its entry filled.
9. The issue register takes the oldest committed walker change, or else the
   oldest replay change.
10. The sequencer sends one remote member into the address stage: the
    release slot's next member if it can go, otherwise the walker slot's.
    No member goes while the fill engine blocks all members (arm and choose
    cycles, and a write that chains) or the member's set (read cycle), or
    while its hold queue has no room. A walker member also needs a credit,
    which it debits.
11. A slot whose last member has gone is loaded again. The release slot takes
    the queue head if the head was ready in the previous cycle and a buffer
    is free. Otherwise the walker slot takes the next term if a parked slot
    and a buffer are free, and debits both. Only one slot is loaded per cycle.

Timing of one lookup, counted from its address stage:

========  =========================================================
Cycle     Action
========  =========================================================
t         tag word and both ways' data read, tracker matched by ID
t+1       bypass, tag compare, way select, change pushed, entry written
t+2       walker term resolved after its last member, changes committed
========  =========================================================

A fill that arms in cycle f reads its set at f+1, chooses at f+2 and writes
at f+3. A fill of the set can therefore never see a lookup between the read
of a tag word and the compare that uses it, so the written word is never
forwarded. A walker term that parks at f or f+1 commits a pin increment that
the fill's arm saw as tentative, and that increment can wait in the issue
register until after the write, because the fill holds the pin port. This is
why the victim choice counts every pin increment not yet applied, and not
only the tentative ones.

Sizes
-----

In the message model admission debits four tracker credits, so a second
term can be admitted while the first one still holds an entry only with five
entries or more. The message model uses five: a term that allocates one
entry then leaves four credits, and the next term can merge onto that
pending entry.

The pipeline model takes a credit for each walker remote member, and uses
three entries. A second miss to the same atom one cycle later needs the next
term's lookup to be issued while the previous term's two members still hold
their credits, so it needs a third entry. Three entries also let the second
term take the last credit with its first member and wait for another in the
middle of the term. A waiting walker term keeps at most one entry fewer than
its remote members from the fill engine, so the tracker must have more
entries than that, or the term can wait on its own entries for ever. The
walker hold queue has four places, enough for the committed changes of a
parked term and the tentative changes of the walker term, and the replay
hold queue two, enough for one release.

Both models check two terms per step. The pipeline model at two steps first
ran past the five-minute limit (3.2 million states at 300 s). It fits after
three reductions that do not change its behaviour: the first term of a step
is chosen up to a renaming of the atoms of set 0, a new step starts with
every way stale and the LRU bits cleared (a stale way and an invalid way
behave alike, and an LRU bit is always written before it is read), and the
generation of an entry that no parked record names is cleared. Bubbles are
allowed only ahead of a term's first remote member.

============================  ==================  =====================
Item                          Message model       Pipeline model
============================  ==================  =====================
Atoms                         3                   4
Sets x ways                   1 x 2               2 x 2
Atoms per set                 3                   3 and 1
Tracker entries               5                   3
Tracker credits               4 per term          1 per remote member
Hold queue depth              8                   4 walker, 2 replay
Issue slots                   one lookup at once  release and walker
Parked slots                  2                   2
Term buffers                  2                   2
Terms per step                2                   2
Remote members per term       2                   2
Steps (stamps)                2                   2
Messages in flight            4                   not modelled
Core resets                   1                   none
============================  ==================  =====================

Properties
----------

=============  ===========================================================
Property       How it is checked
=============  ===========================================================
Data           Every position a member takes, and every dispatched
               position, is the one for its own atom at the current step.
Ownership      An entry's waiter count, and a way's pin count, always equal
               the number of members whose increment has been applied and
               whose release has not (ghost state). Every applied change
               must land on an entry or way that holds the member's atom,
               and a release on the one the member holds. An entry is never
               freed while a member holds it, except by a fill that moves
               the holds to the way it writes.
Coherence      No atom is held by a live entry and a current way at once.
No miss        A replay that misses, or finds its atom pending, is an
               assertion failure.
Ports          No lookup reads the tag word in a fill's read or write cycle,
               and no compare shares the tracker read with a fill's choose
               cycle (pipeline model).
Order          The queue holds parked terms oldest first. A term is
               dispatched once, and a step ends only when every term of it
               was dispatched. Pins are zero at every step end.
Credits        The tracker credits, the walker members in the address and
               compare stages and the live entries always add up to the
               number of entries (pipeline model).
Deadlock       Liveness: from every reachable state the final step can
               complete (message model), or a dispatch or the end of the
               final step can be reached (pipeline model, equivalent because
               dispatches are finite). Rumur's stuck-state check is also on.
Reachability   Cover statements show that a skipped fill, a merge onto a
               pending entry, a replay from a way its entry was filled into,
               a head released past an entry allocated again, a stale
               response after reset, a merge through the bypass, a fill held
               off by a lookup and by a queued change, and a rewind of
               tentative changes are all reached. In the pipeline model they
               also show a walker term waiting for a credit in the middle of
               the term, a replay member issued while it waits, a replay
               change queued beside tentative changes, a filled entry kept
               from the fill engine by a tentative waiter, a stale offer of
               such an entry refused at the arm, and a victim chosen beside a
               pin increment not yet applied.
=============  ===========================================================

Decisions
---------

These points are left open by the specification. The models decide them as
the RTL does, and a change to any of them needs the models run again.

* A walker lookup queues its change at the compare, tentatively. The change
  is committed when the term parks and rewound when it completes. In the
  message model, and in the pipeline model of release 1.0, a fill of the set
  is held off from the compare to the change's issue. In the pipeline model
  of release 1.1 a tentative change holds off no fill of its set, because a
  walker term that waits for a credit keeps its changes tentative for an
  unbounded time. A tentative waiter keeps only its entry from the fill
  engine, and a tentative pin only keeps its way from being a victim.
* The tracker's offer to the fill engine is registered, so it is one cycle
  older than the queue it was masked with. The arm therefore checks the mask
  again for the entry it is about to fill. A chained fill needs no such
  check, because a member that compares in the cycle before a write was
  issued in an arm cycle or a chaining write cycle, in which the sequencer
  sends no remote member.
* A replay finds its release by atom ID, in the tracker first and then in
  the cache, and queues it as a committed change in the replay hold queue.
  The entry recorded at park cannot be used, because a fill may have freed it
  and moved its count to a way. The issue register takes committed walker
  changes ahead of replay changes, so that a decrement never passes the
  increment it undoes.
* A walker remote member is issued only with a tracker credit, which it
  debits at issue. A lookup that does not allocate gives the credit back at
  its compare, and a fill that frees an entry gives one back. The release
  slot has the issue port first, and the walker slot issues when the release
  slot cannot.
* A fill arms only when no committed change of its set is queued or issuing,
  and starts only when no lookup of the set is in the address or compare
  stage. The sequencer holds back every remote member in the arm and choose
  cycles, and members of the set in the read cycle, so no lookup reads a set
  being written.
* The fill takes the waiter count in its write cycle. No committed change of
  its set can be applied between the arm and the write, and a tentative
  waiter on its entry holds off the arm, so none is lost.
* A parked member records the entry's generation after its allocation. The
  head is released when each waited entry is no longer pending or has
  another generation, so a release is never held up by a later allocation of
  the same entry.
* A skipped fill is not retried. The fill engine frees the entry when its
  waiter count is zero and its set has no change queued.
* The fill engine handles one entry at a time, lowest filled entry first.
* The victim is an unpinned invalid or stale way, else the LRU way if
  unpinned, else the other way if unpinned. A fill and a hit both make their
  way the most recently used.
* A response for a pending entry with the same atom ID and stamp is accepted
  even if it answers a request from before a core reset, because it carries
  the same position. The later response for that entry is dropped, since
  the entry is then filled or free.
* After a core reset the step is restarted with the same stamp, and messages
  in flight are not cleared.

Counterexamples and bench cases
-------------------------------

Neither model found a counterexample against the rules it follows. The
pipeline model found two against the scheduling of release 1.1 as first
written, and both are now part of it: a stale offer and a pin that stops
counting, described below. The following cases come from the reachable
collisions that the cover statements confirm, and the bench should run each
of them:

* Two terms share an atom, the second merges onto the pending entry, and
  both park. The response fills a way and the pin count becomes 2. Both
  replays find the atom in the way and unpin it.
* Two parked terms pin both ways of a set, and a third atom of that set
  misses. Its fill is skipped, the replays take the position from the
  tracker, and the entry is freed only after the last replay's release.
* A parked term waits on an entry that is filled into the cache and freed,
  then allocated again to another atom before the release. The head is
  released on the changed generation, and the replay finds its own atom in
  the pinned way.
* A core reset with requests outstanding, then the same step restarted. The
  old responses arrive while entries with the same tags are pending for
  other atoms, and are dropped.
* A miss to atom A in one compare and a lookup of A in the next cycle. The
  second lookup merges through the bypass and no second request is sent.
* A response whose fill arms while a lookup of the same set is in the
  address or compare stage, or while a change of the set is queued. The fill
  waits, and starts once the set is clear.
* A term that hits a way and then completes. Its tentative pin is rewound
  and the way stays unpinned.
* A walker term takes the last credit with its first member, which misses,
  and waits for another. Meanwhile the parked head is released, its replay
  queues its decrements beside the walker term's tentative changes, and the
  entries of the set are filled and freed.
* A walker lookup merges onto a filled entry in the cycle in which the fill
  engine takes that entry's offer. The arm refuses the entry, and the engine
  takes another.
* A walker term that hit a way parks while a fill of the same set is between
  its arm and its choose cycle. The victim is the other way, or the fill is
  skipped.

``pipeline-fill-during-compare.patch`` lets a fill start with a lookup of its
set in the compare stage. The first error found is "ownership: waiter change
on an entry that does not track the atom". In the model of release 1.0 it
came in this sequence (set 1 holds atom 4 only, so the second term must look
up atom 1 of set 0):

1. Step 1, term 0 has atoms 1 and 4. Both miss, term 0 parks, and its two
   waiter increments are applied.
2. The responses fill both entries, and the fill of atom 4 (set 1) starts.
3. Term 1 has atoms 1 and 2. Its lookup of atom 1 reads set 0 in the fill's
   choose cycle and is in the compare stage in the write cycle, where it
   matches the filled entry of atom 1 and queues a waiter increment. The
   write chains into the fill of atom 1 in the same cycle.
4. The fill of atom 1 frees the entry and moves only term 0's count to the
   way. Term 1 parks on atom 2, and its increment lands on the free entry.

Without the ghost checks the lost count leaves atom 1's way with one pin for
two parked members. A replay miss follows only when a third atom of the set
evicts the way before term 1's replay, which needs a third term. A run by
hand at three terms and three parked slots, with the ownership checks and
count invariants removed from a copy, found no replay miss in 7.2 million
states before a 540 s time-out stopped it, so the model reports this fault by the
lost change and not by a miss.

``pipeline-release-before-allocation.patch`` records the generation of a
missed entry from before its allocation. The head then looks released at
once, and the replay finds its entry pending ("replay: entry still pending
at release").

``pipeline-mask-at-offer.patch`` keeps an entry with a tentative waiter out of
the fill engine's offer only, as the scheduling was first written. The error
is "ownership: waiter change on an entry that does not track the atom" in
this sequence:

1. Term 0 has atoms 1 and 2. Both miss, entries 0 and 1 are allocated and
   term 0 parks. The response for atom 2 fills entry 1, and the tracker
   registers its offer.
2. Term 1 has atoms 2 and 4. Its lookup of atom 2 merges onto entry 1 and
   queues a tentative waiter increment, in the cycle in which the fill engine
   takes the offer.
3. The fill arms in the next cycle, when no lookup of set 0 is in flight and
   no committed change is queued. It writes atom 2 into a way with term 0's
   one pin and frees entry 1.
4. Term 1's lookup of atom 4 misses and term 1 parks. Its increment on entry
   1 is issued after the entry is free.

With two threads a run can stop first at the invariant "pin count equals
members holding the way", in a variant in which term 1 parks during the fill
and its increment is applied in the write cycle, after the fill took the
waiter count. Either way the way holds one pin fewer than its holders, and a
third atom of the set could evict it before a replay.

``pipeline-replay-behind-tentative.patch`` lets replay changes issue only
when no tentative walker change is queued, as they would behind them in a
single hold queue. The liveness property fails:

1. Term 0 has atoms 1 and 2. Both miss and term 0 parks on entries 0 and 1.
2. Term 1 has atoms 3 and 2. Atom 3 misses and takes the last credit, so term
   1 waits for a credit before its lookup of atom 2.
3. Both responses arrive, term 0 is released, and its replay queues
   decrements on entries 0 and 1. They cannot issue while term 1's change is
   tentative, and as committed changes of set 0 they keep the fill engine off
   entries 0 and 1.
4. No entry is freed, no credit comes back, and term 1 never completes.

The second counterexample needs three terms. A copy of the pipeline model
with three terms per step, whose victim choice leaves out only tentative
pins, reports "ownership: pin change on a way that does not hold the atom"
after 5,537,348 states in 369 s (see ``runs/model_pipeline_r1p1.rst``):

1. Term 0 has atoms 1 and 2, both miss, and term 0 parks. Term 1 has atoms 1
   and 3, merges onto the filled entry of atom 1, misses atom 3 and parks.
2. Term 0 is released and its replay reads both atoms from the tracker. The
   fills write atom 1 into way 0 with term 1's pin and atom 2 into way 1 with
   no pin.
3. Term 2 has atoms 2 and 4. Its lookup of atom 2 hits way 1 and queues a
   tentative pin. The fill of atom 3 arms in the cycle in which term 2 parks,
   after atom 4 missed.
4. The pin increment is committed and waits in the issue register while the
   fill holds the pin port. The choose cycle sees way 1 unpinned and way 0
   pinned, and atom 3 replaces atom 2 in way 1.
5. Term 2's pin increment then lands on way 1, which no longer holds atom 2.
   Its replay would miss.

Results
-------

The figures below are from ``make -C protocol all`` with two threads (see
``runs/model_pipeline_r1p1.rst``). Exploration takes about 30 s of the pipeline
model's time and the liveness proof the rest.

==========  ==========  ============  ========  ========
Model       States      Rules fired   Time      Result
==========  ==========  ============  ========  ========
messages    2,432,295   8,739,102     72 s      no error
pipeline    579,086     1,826,128     59 s      no error
==========  ==========  ============  ========  ========

``make -C protocol model-faults`` applies each deliberate fault and expects
an error:

==========================================  ==================================================================
Fault patch                                 Reported error
==========================================  ==================================================================
messages-fill-drops-waiters                 invariant "pin count equals members holding the way"
messages-merge-uncounted                    ownership: release hit an entry the member does not hold
pipeline-fill-during-compare                ownership: waiter change on an entry that does not track the atom
pipeline-mask-at-offer                      ownership: waiter change on an entry that does not track the atom
pipeline-release-before-allocation          replay: entry still pending at release
pipeline-replay-behind-tentative            liveness "a term is dispatched or the last step is complete"
==========================================  ==================================================================

What the models leave out
-------------------------

* Local members, local reads and the steering of local responses. Every
  modelled term has two remote members, and local members appear only as
  bubbles ahead of a term's first remote member.
* The term table, its read latency, the walker's landing register and the
  early issue of a walker term's local members. A slot is loaded in the
  cycle of its previous term's last member issue, so the latency from a
  term's table read to its dispatch is outside the model.
* The parked queue's register file. The head is released from the cycle
  after its release check, without the fetch cycles. The check only becomes
  true once and stays true, so a later release is covered.
* The response register and the request queue with ``preq`` back-pressure.
  A request is in flight as soon as its entry is allocated, and a response
  marks its entry filled in the cycle it arrives.
* Scrubbing, the sweep after reset and stamp aliasing. Only two steps are
  modelled, so a stale way is always recognized by its stamp.
* Core resets in the pipeline model, more than one core reset in the message
  model, and the ring and configuration rules.
* Terms of three or four remote members, more than two terms per step, and
  counters wider than the model needs. A fault whose effect needs a third
  term in a step (such as an eviction before a replay) is only seen at the
  change that goes wrong, or not at all. The victim choice's count of pin
  increments committed after the fill armed is one of them: without it the
  model at two terms finds no error, and only the run at three terms above
  shows the fault.
* The order of committed walker changes ahead of replay changes. At this
  size no replay decrement reaches the issue register before the increment
  it undoes, so a copy that issues replay changes first finds no error.
* Release 1.1 in the message model, which still debits four credits at
  admission and keeps one hold queue.
* Throughput. The model shows no figure for the interval between requests,
  and it cannot show that a walker term waiting for credits is served in any
  bounded time beyond the liveness property.
* More than one set in the message model, and lookups that overlap in time
  there, since each lookup is a single step.
