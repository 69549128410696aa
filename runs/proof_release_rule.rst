Proof of release 1.2.1's release rule
======================================

Release 1.2.1 releases the head of the parked-term queue once no entry it waits on is
pending for the head's own record. The claim to prove is that a head never leaves with a
member whose entry has not been filled since the member waited on it. The unbounded proof
did not complete, so the claim is **undecided**. A bounded check to 40 cycles found no
failure, and the check fails on a planted fault as it should.

Harness
-------

``tests/formal/release_rule.sv`` holds release 1.2.1's park and tracker (the copies that
``make r1p2-eco-rtl`` writes) at 4 tracker entries and 4 parked records. The harness
plays the lookup pipeline, the sequencer, the network and the fill engine, and allows more
than they do:

- A walker member compares in any cycle. It allocates the entry the tracker offers, merges
  onto any pending entry, or waits on nothing. Its record field takes the generation as the
  lookup does (the new generation on allocation, the current one on a merge).
- A term resolves one cycle after its last compare, and the next term may compare in that
  cycle. Terms are admitted with their first compare against the park's credits.
- Any pending entry is answered at any time, and any filled entry is freed or skipped at
  any time.
- A head is popped in any cycle in which ``replay_ready`` is high.

The check keeps its own copy of every record, with a "filled since the member waited" flag
per member. The flag is set when the tracker accepts a response for the member's entry
after the member's compare, and it ignores pending, owner and generation. At each pop every
waiting member of the head must carry the flag (``release_filled``), and the head must be
the oldest record (``queue_order``). The two assertions of the patch
(``park_release_unfilled``, ``park_owner_behind_head``) and every other assertion of the
park and tracker are checked too. Invariants for the induction tie the records in the
register file, the head, the owners of pending entries and the ready head to the copy.

The covers show that the size makes records share entries:

.. list-table::
   :header-rows: 1

   * - Cover
     - Reached at cycle
   * - A member merges onto an entry allocated by an older record
     - 4
   * - The queue holds 4 records
     - 8
   * - An entry is allocated again while a record that waited on it is parked
     - 8
   * - The head waits on an entry pending for a later record
     - 8
   * - A head leaves past an entry allocated again for another record
     - 9

Runs
----

All runs are at one thread each on the 15-core machine, with four or fewer at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Result
     - Time
   * - Prove (``make release-rule-proof RELEASE_RULE_TIMEOUT=1200``)
     - ABC PDR
     - Undecided, so the target fails: 33 of 90 assertions proved, ``release_filled``,
       both assertions of the patch and the invariants on owners and the head still open
     - Stopped at 1,200 s
   * - Prove by k-induction, depth 3
     - smtbmc with Yices
     - Undecided: base case passes, the first induction step did not return
     - Stopped at 900 s
   * - Bounded check
     - ABC BMC3, 40 cycles
     - No assertion fails, invariants included
     - 176 s
   * - Covers
     - smtbmc with Yices, 30 cycles
     - All 5 reached
     - 4 s
   * - Planted fault (``release-rule-proof-fail``)
     - ABC PDR
     - Fails at cycle 5 on ``entry_owned_parked``
     - 13 s

A first harness that kept release 1.1's lookup pipeline in place of the harness's own
lookup, with atom IDs cut to 3 bits and the register file cut to 2 rows per bank, was not
kept. PDR left the release checks open after 3,600 s, and the bounded check reached 26
cycles in 3,554 s with no failure.

Planted fault
-------------

``tests/cases/release_rule_bad.py`` writes a park whose allocation position is
``write_q`` alone, so a term that allocates in the cycle its older neighbour is written
gets that neighbour's position. PDR fails at cycle 5 on ``entry_owned_parked``: a pending
entry's owner is a parked record that has no member waiting on it. With only the release
checks kept, a bounded check fails at cycle 12 on ``park_release_unfilled``: the head
leaves while one of its members waits on an entry that is pending for the head itself,
because the entry names the record before it.

What is left out
----------------

- The lookup pipeline, sequencer, cache, fill engine and network are the harness's, not
  the RTL. The match of atom IDs, the bypass of a miss in the next compare and the credits
  of walker members are replaced by freer choices, so a merge may take any pending entry.
- The tracker's entry clock gates are written as enables (``tests/formal/tracker_gates.py``)
  because the proof has a single clock.
- The register file macro keeps 2 rows per bank (``tests/formal/fakeregfile_rows.sv``),
  which gives every one of the 4 records a row of its own.
- Waiter counts, replay tokens and the hold queues are tied off. They only decide when an
  entry is freed, and the harness frees a filled entry at any time.
- Queue positions wrap after 128 records. The bounded check does not reach a wrap, and an
  unbounded proof would have covered it.
- Sizes above 4 entries and 4 records were not run.

What to do next
---------------

The open invariants are the ones that link each pending entry to the waiting member of
the record that allocated it. Either they need a stronger form before induction closes,
or PDR needs longer than 1,200 s. The target's own limit of 3,600 s has not been run on
this harness. Until a prove run ends in PASS, the release rule is
supported only by the bounded check and the covers above.
