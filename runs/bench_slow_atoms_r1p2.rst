Slow atoms on the 1 GHz grade
=============================

The sustained test's third step answers one remote atom in 64 after 800 cycles and prints
``sustained_miss_interval_slow_atoms``, which has no bar. On release 1.1 with 48 tracker
entries the figure is 8.80 cycles per miss. On the grade, with 54 entries, it is 23.08.
Release 1.2 keeps this as a known limit and does not fix it (design review, Release 1.2
review, R24). No goal figure is affected.

Runs
----

Every figure below comes from the run ``random:3,sustained`` of ``bti_r1p2_tb`` at
1.000 ns, seed 1. Temporary design files, not committed, took ``design_r1p2.json`` and
changed one thing each: ``TRACKER_ENTRIES`` in a copy of the grade's top level, release
1.1's sequencer in place of the grade's, or the trial parked-term queue described below.

.. list-table:: ``sustained_miss_interval_slow_atoms`` over tracker entries
   :header-rows: 1

   * - Entries
     - Release 1.1 sequencer
     - Grade sequencer
     - Grade sequencer, trial fix
     - Without slow atoms
   * - 48
     - 8.80
     - 8.80
     - 8.79
     - 8.51
   * - 52
     - 23.04
     - 18.15
     - 8.09
     - 8.04
   * - 54 (the grade)
     - 26.06
     - 23.08
     - 7.92
     - 7.66
   * - 56
     - 24.71
     - 15.66
     - 7.58
     - 7.34
   * - 64
     - 11.60
     - 10.25
     - 6.50
     - 6.48

The last column is ``sustained_miss_interval`` of the same run. Neither sequencer nor the
trial fix changes it. The grade's sequencer lowers the slow-atom figure from 52
entries up but does not remove the rise.

Cause
-----

A parked record notes, for each member it waits on, the tracker entry's tag and that
entry's one-bit generation. The head of the queue is released once every such entry is
no longer pending or shows another generation. The fix of R17 (design review, Release 1.1
review) keeps a member clear once it has been seen clear while its record is the head,
which covers entries reallocated during the head's own wait. It does not cover entries
reallocated while the record still waits behind the head. After an even number of
reallocations the generation reads as it did at the park, and the entry is pending again
for a later term. The head then waits for that
term's allocation to be answered, a full round trip.

While a slow atom holds the head for 800 cycles, the records behind it stay long enough
for their entries to be reallocated 2 to 10 times. At 48 entries the tracker stays full,
so the aliasing allocations are already part-way through their round trip when the record
reaches the head. The mean head wait (23.3 cycles) then stays under the term interval that
the tracker sets (3 x 8.51 cycles), and the figure barely moves. At 54 entries the walker
runs further ahead and the mean head wait rises to 63.8 cycles. The parked-term queue fills
to 63 or 64 records, admission drops to one term per release, and the tracker drains to 10
to 25 entries in use. Because the tracker allocates the lowest free entry, the same low
tags are taken again and again, their generations come round sooner, and the state lasts
to the end of the step.

A scratch copy of the bench, not committed, traced the core at every cycle of the step
with the grade's sequencer. The lines below sum the trace over windows of 1,000 cycles.
``live``, ``cred`` and ``park`` are the mean entries in use, tracker credits and parked
records, and ``pop`` and ``adm`` count the heads released and the terms admitted.

.. code-block:: text

   48 entries
   start    req  live  pend  cred  park  pop  adm  disp  Wr   Rr  wait  relv  walkv  nowok_cr  fill
   33809      98  47.6  47.0   0.3  59.6   37   33    38   98  111     0   272   938      840   355
   34809     127  47.6  46.8   0.3  59.5   38   43    37  129  113     0   276   919      818   468
   54 entries
   31479      57  30.7  30.2  23.2  63.6   20   20    19   57   58    33    94   165        0   208
   42479      25   9.7   9.4  44.3  63.8    7    7     8   25   22    26    41    78        0    92
   55479      15   8.3   8.1  45.7  63.9    5    5     5   15   15     5    33    51        0    70

The heads that waited more than 30 cycles were classed by what blocked them last. At 54
entries 97 members were blocked by an aliased allocation and 2 by their own record's, and
the aliased waits averaged 303 cycles. At 48 entries the counts were 56 and 2. Two heads
of the 54-entry trace:

.. code-block:: text

   index  22 resolved 28573 arrived 29953 popped 30330 waited 377: m2 tag 13: own alloc 28569, 2 allocs since, freed 2 times before arrival -> ALIAS
   index 118 resolved 31171 arrived 34201 popped 34567 waited 366: m1 tag 0: own alloc 31169, 6 allocs since, freed 6 times before arrival -> ALIAS

Trial fix
---------

A scratch copy of ``bti_park``, not committed, notes for every tracker entry the queue
position of the record that allocated it. A pending entry then blocks the head only while
the head's own record allocated it. An entry allocated by a later record has already been
filled for the head, and an allocation that the head merged onto belongs to an older
record, which left the queue only once it was filled. An assertion
(``park_owner_behind_head``) checks that an entry the head waits on but does not own was
allocated by a record still behind the head.

.. list-table:: Slow-atom step at 54 entries, grade sequencer
   :header-rows: 1

   * - Result
     - Grade RTL
     - Trial fix
   * - ``sustained_miss_interval_slow_atoms``
     - 23.08
     - 7.92
   * - Wait of a tag from its response to its next request, 10th, 50th, 90th percentile
     - 22, 81, 634
     - 12, 15, 15
   * - Longest gap between requests 256 and 1,280
     - 674
     - 240
   * - Step length in cycles, most terms held
     - 34,829, 65
     - 12,380, 50

With release 1.1's sequencer the fix also gives 7.92 at 54 entries. All 36 runs of the
bench of record and both locked benches passed on the fix at 54 entries and 1.000 ns, and
no assertion fired. Every goal figure was unchanged (7.66 and 8.48 per unique miss, 9.62
and 9.57 with shared atoms, resident interval 4 and latency 10), as were the sustained
figures without slow atoms (7.66 and 9.65).

The fix was not adopted. Release 1.2 keeps release 1.1's scheduling apart from the
sequencer change that its shared-atom goal required (R23). The fix adds about 430
registers (a 7-bit position and a generation copy for each of 54 entries) and 54
comparators to the decision that releases the head, and no goal needs it.

Not checked
-----------

The trial fix has no proof and was checked only by the bench runs above. Coverage,
mutants, synthesis and timing were not run on it, so its timing on the release path at
1 GHz is not known. The entry sweep ran the sustained run alone, with seed 1 and the
test's one setting of slow atoms (one in 64, 800 cycles). Slow atoms at the 444-cycle
round trip, other rates and other delays were not tried. The core was traced only at 48
and 54 entries with the grade's sequencer. How often a real step meets atoms this slow is
not known.
