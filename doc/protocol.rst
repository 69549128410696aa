Protocol models
===============

The miss, merge, park, fill and release protocol of the position cache and
the request tracker is checked in two small Murphi models before the cache,
tracker and parked-queue RTL is written. The message model
(``protocol/messages.m``) moves whole messages and whole lookups one at a
time, in any interleaving. The pipeline model (``protocol/pipeline.m``) steps
the lookup pipeline one clock cycle at a time, with the tag word, the pin
counts, the tracker, the allocation register, the fill engine and the
admission credits. Both are checked with Rumur.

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
error for it. ``make -C protocol all`` runs both targets.

Message model
-------------

The tracker entries are free, pending or filled, and each holds an atom ID, a
stamp, a waiter count and the returned position. A walked term has two remote
members. Each member is looked up in turn: a live entry for the atom is
merged (the member becomes a waiter and takes the data if the entry is
filled), otherwise a current cache way is hit and pinned, otherwise an entry
is allocated and a request is sent. A term with a member still waiting is
parked and its positions are dropped. The queue head is released when none
of its tracker members' entries is pending, and the replay looks every member
up again. Complete terms are dispatched in any order.

Requests and responses are merged into one set of messages in flight, and any
message can arrive next. A response fills its entry only when the entry is
pending with the same atom ID and stamp, and it is dropped otherwise. A fill
chooses its victim, writes the way, adds the entry's waiter count to the
way's pin count and frees the entry. When both ways are pinned the fill is
skipped. One core reset can happen at any point of a step. It clears the
walker, tracker, queue, buffers, pins and cache tags, keeps every message in
flight, and the step is restarted with the same stamp. After the first step
the second step starts once the unit is idle.

A state that a rule does not expect is an error: a release that finds its
atom in a pending entry, a release or replay that finds the atom nowhere, a
miss with no free entry although the term holds a credit, a full queue or
network, and a fill of an atom that is already cached.

Pipeline model
--------------

One rule is one clock cycle. Its inputs are the response that arrives in the
cycle (at most one, for any pending entry), ``dispatch_ready``, and the atoms
of the term the walker admits. Within a cycle the model acts in this order:

1. The allocation register writes its entry into the tracker. The compare in
   the same cycle sees it, which is the bypass that lets a second miss to the
   same atom one cycle later merge.
2. The oldest complete term is dispatched when ``dispatch_ready`` is high,
   and its members give back their waiter counts and pins.
3. The compare stage matches the tracker, compares the tag word read in the
   previous cycle and selects the way. A miss loads the allocation register.
   After a term's last compare it is parked or kept complete, and its unused
   credits return.
4. A fill in its write cycle chooses the victim from the tag word and the pin
   counts, writes the tag word and the way's data, adds the waiter count to
   the pin count and frees the entry.
5. The read stage reads the set of the member the sequencer issues. It stalls
   in the fill's read cycle, and in the fill's write cycle when the set
   differs. A read of the set being written gets the written word.
6. The fill engine starts a fill for the lowest filled entry when it is idle.
7. The arriving response marks its entry filled.
8. The sequencer, when free, starts the queue head's replay if the head is
   ready and a term buffer is free, and otherwise admits the next term if
   credits allow. Admission debits one tracker entry per remote member, one
   parked slot and one term buffer.

Timing of one lookup, counted from its read:

========  =========================================================
Cycle     Action
========  =========================================================
t         tag word and both ways' data read (or forwarded)
t+1       tracker match, tag compare, way select, pin or waiter count
t+2       new entry written, visible to the compare at t+2
========  =========================================================

A fill reads its set at cycle f and writes at f+1. The waiter count it
transfers includes the releases made by a dispatch in cycle f+1.

Sizes
-----

At two tracker entries and terms of two remote members, admission credits
keep any two terms from holding live entries at the same time, so no merge
and no fully pinned set can occur. A first run at that size passed with a
fault in the merge and did not report it. The message model therefore uses
three entries. In the pipeline model a second miss to the same atom one cycle
later needs the next term admitted while the previous term still holds both
of its credits, which takes four entries.

Both models check two terms per step. The message model at three terms and
three entries ran past the five-minute limit (15.5 million states at 300 s),
and a pipeline run at three terms and four entries was stopped at 1.6
million states after 130 s with its queue still growing.

============================  ==============  ===============
Item                          Message model   Pipeline model
============================  ==============  ===============
Atoms                         3               4
Sets x ways                   1 x 2           2 x 2
Atoms per set                 3               3 and 1
Tracker entries               3               4
Parked slots                  2               2
Term buffers                  2               2
Terms per step                2               2
Remote members per term       2               2
Steps (stamps)                2               2
Messages in flight            4               not modelled
Core resets                   1               none
============================  ==============  ===============

Properties
----------

=============  ===========================================================
Property       How it is checked
=============  ===========================================================
Data           Every position a member takes, and every dispatched
               position, is the one for its own atom at the current step.
Ownership      An entry's waiter count, and a way's pin count, always equal
               the number of live members that hold it (ghost state). An
               entry is never freed while a member holds it. A release
               must land on the entry or way the member holds, so a
               reallocated entry never serves the old atom.
Coherence      No atom is held by a live entry and a current way at once.
No miss        A replay that misses, or finds its atom pending, is an
               assertion failure.
Order          The queue holds parked terms oldest first. A term is
               dispatched once, and a step ends only when every term of it
               was dispatched. Pins are zero at every step end.
Deadlock       Liveness: from every reachable state the final step can
               complete with the unit idle. Rumur's stuck-state check is
               also on.
Reachability   Cover statements show that a skipped fill, a merge onto a
               pending entry, a replay from a pinned way, a queue head
               waiting on a reallocated entry, a stale response after
               reset and a merge through the allocation register are all
               reached.
=============  ===========================================================

Decisions
---------

These points are left open by the specification and were decided for the
models. The RTL must implement them as written here.

* A member's waiter count or pin is given back by atom ID, in the tracker
  first and then in the cache, both at dispatch and at a replay's read. The
  entry recorded at lookup cannot be used, because a fill may have freed it
  and moved its count to a way, and the entry may already serve another
  atom. The late release queue must therefore carry the atom ID.
* A release made in the fill's write cycle is included in the waiter count
  that the fill moves to the pin count. Otherwise the decrement is lost and
  the way stays pinned.
* The queue head is ready when none of its tracker members' entries is
  pending and none is still in the allocation register.
* A parked term keeps no positions. Its replay looks every member up again,
  with the same tracker-then-cache order for tracker and cache members.
* A skipped fill is not retried. The entry stays filled until its waiter
  count is zero and is then freed, so the atom is neither tracked nor cached
  and its next lookup misses again.
* The fill engine handles one entry at a time, lowest filled entry first. It
  holds the cache ports in its read cycle and its write cycle.
* The victim is an unpinned invalid or stale way, else the LRU way if
  unpinned, else the other way if unpinned. A fill and a hit both make their
  way the most recently used.
* A response for a pending entry with the same atom ID and stamp is accepted
  even if it answers a request from before a core reset, because it carries
  the same position. The later response for that entry is dropped, since
  the entry is then filled or free.
* After a core reset the step is restarted with the same stamp, and messages
  in flight are not cleared.
* The sequencer admits the next term in the cycle in which the previous
  term's last member is read. Credits returned at a last compare can be used
  by an admission in the same cycle, and a replay takes priority over the
  walker.
* The parked record is written at the last compare and can be released from
  the following cycle on.

Counterexamples and bench cases
-------------------------------

**Release before allocation.** The first pipeline run failed with "replay:
entry still pending at release". A term whose last member misses is parked
at that compare, but its entry is written one cycle later from the
allocation register. With an empty queue and a free sequencer, the release
check saw the entry still free, started the replay, and the replay found the
entry pending. The sequence in the trace, with all members in set 0:

1. Step 1, term 0 has atoms 1 and 2. Both miss, term 0 parks, both responses
   arrive, and both fills write set 0. Term 0 is replayed and dispatched.
2. Term 1 has atoms 1 and 3. Atom 1 hits its way and pins it. Atom 3 misses
   on the term's last compare, so term 1 parks with an otherwise empty queue.
3. In the next cycle the release of term 1 must not start. It starts only
   after the response for atom 3 has filled the entry.

The fix is the allocation-register term in the head's readiness, and
``pipeline-release-before-allocation.patch`` reproduces the failure. The
case needs three terms per step, because with two terms the first term of a
step always misses on the cold or stale cache and parks ahead of the second.
The patch therefore runs at three terms and two entries, where the failure
was found, and drops the cover statements that this size cannot reach. The
bench case runs this sequence and asserts that no replay finds its entry
pending.

**Checks without collisions.** At two tracker entries the message model
passed with the merge fault applied, because credits made every merge
unreachable. The bench needs the same care: a case for merges and for fully
pinned sets must admit terms while earlier terms still hold entries, so it
must run with spare tracker entries and a slow response path.

The following cases come from the reachable collisions that the cover
statements confirm, and the bench should run each of them:

* Two terms share an atom, the second merges onto the pending entry, and
  both park. The response fills a way and the pin count becomes 2. Both
  replays read the way and unpin it.
* Two complete terms whose dispatch is held off (``dispatch_ready`` low) pin
  both ways of a set, and a third atom of that set misses. Its fill is
  skipped, the members take the position from the tracker, and the entry is
  freed only after the last of them is replayed or dispatched.
* A parked term waits on an entry that is filled into the cache and freed,
  then reallocated to another atom before the release. The release waits
  for the new atom's response, and the replay finds its own atom in the
  pinned way.
* A core reset with requests outstanding, then the same step restarted. The
  old responses arrive while entries with the same tags are pending for
  other atoms, and are dropped.
* A miss to atom A in one cycle and a lookup of A in the next cycle. The
  second lookup merges and no second request is sent.
* A lookup read in the write cycle of a fill to the same set. The lookup
  uses the written word, so it hits the filled atom and does not allocate.
  ``pipeline-no-forwarding.patch`` shows the failure without forwarding.

Results
-------

The figures below are from ``make -C protocol model`` with two threads.

==========  ==========  ============  ========  ========
Model       States      Rules fired   Time      Result
==========  ==========  ============  ========  ========
messages    1,282,515   4,205,958     32 s      no error
pipeline    303,112     1,169,556     24 s      no error
==========  ==========  ============  ========  ========

The pipeline model was also run once by hand at three terms and two
entries, the size of the release-before-allocation case, from a copy with
those two constants changed and the cover statements removed (the same
``rumur`` and ``cc`` commands as the Makefile). It found no error in 323,398
states and 27 s. This run is not part of ``make -C protocol model``.

``make -C protocol model-faults`` applies each deliberate fault and expects
an error:

==========================================  ==========================================================
Fault patch                                 Reported error
==========================================  ==========================================================
messages-fill-drops-waiters                 invariant "pin count equals members holding the way"
messages-merge-uncounted                    invariant "waiter count equals members holding the entry"
pipeline-no-forwarding                      replay missed: atom in neither tracker nor cache
pipeline-release-before-allocation          replay: entry still pending at release
==========================================  ==========================================================

What the models leave out
-------------------------

* Local members, local reads and the steering of local responses. Every
  modelled term has only remote members.
* The term table, its read cycles and the dispatch register's timing. A
  released term is issued from the cycle after the release.
* The request queue and ``preq`` back-pressure. A request is in flight as
  soon as its entry is allocated.
* The late pin release queue. Pins and waiter counts are given back in the
  cycle of the dispatch or replay read.
* Scrubbing and stamp aliasing. Only two steps are modelled, from a cold
  cache, so a stale way is always recognized by its stamp.
* Core resets in the pipeline model, more than one core reset in the message
  model, and the ring and configuration rules.
* Terms of three or four remote members, more than two terms per step, and
  counters wider than the model needs.
* Credit exhaustion in the pipeline model. At four entries and two terms the
  credits never run short, and the message model covers that case.
* The one-cycle merge in the message model, where a lookup is a single
  step.
