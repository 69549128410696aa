Cycle account of the workload streams on release 1.1
=====================================================

Release 1.1 (``rtl/r1p1/``) takes tracker credits per walker remote member, gives the
sequencer a release slot beside the walker slot, lets the walker read its next entry early
and credits 64 parked records. The ``workload`` run measures 8.51 cycles per remote miss on
its unique atoms and 9.93 on its shared atoms, where release 1.0 measures 10.93 and 11.33
(``runs/bench_cycle_count.rst``) and the tracker sizing in the specification allows
405 / 48 = 8.44. This run counts every cycle of the same two windows on the revision, with
the probe adapted to its scheduling, and counts release 1.0 again with the same probe.

What ran
--------

The probe and ``mk/throughput.mk`` of commit 57830f7 were run on the RTL of commit bfab08d.
The design file of the revision, ``design_r1p1.json``, takes ``rtl/r1p1/X.sv`` in place of
``rtl/X.sv`` for the seven units that the revision changes. It was not yet in the
repository, so an uncommitted copy in ``build/`` was used. Verilator 5.046 ran at three
threads.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Command
     - Time
     - Result
   * - ``make cycle-count``
     - 47 s
     - Pass, 10.93 and 11.33
   * - ``make cycle-count DESIGN_JSON=build/design_r1p1.json``
     - 43 s
     - Pass, 8.51 and 9.93
   * - ``make cycle-count-fail``
     - 105 s
     - Pass, four bad inputs refused
   * - ``make cycle-count-fail DESIGN_JSON=build/design_r1p1.json``
     - 143 s
     - Pass, five bad inputs refused

On the revision the count ended with:

.. code-block:: text

   BENCH PASS
   CYCLE COUNT PASS: both streams counted, every cycle classified once
   cycle-count: stream 1: 8.51 cycles per request, bench figure remote_miss_interval 8.51
   cycle-count: stream 2: 9.93 cycles per request, bench figure remote_miss_interval_shared 9.93
   cycle-count: PASS: both streams counted, bench passed with the same output and figures

The bench's 20 lines of output were the same with and without the probe on both designs.
On release 1.0 every row that the probe printed before is unchanged from
``runs/bench_cycle_count.rst``. The rows added since are new counts, described below.

``cycle-count-fail`` still binds the probe to a wrong tag macro and still runs it with
``+cycle_count_break``. It now also builds the probe on RTL copies with one fault each from
``tests/cases/cycle_count_rtl_faults.json``, made by ``tests/mutants/mutate.py``, and takes
the faults whose edits fall in the design's own sources. Each fault only slows the design,
so the bench must still pass while the count fails with the line the fault names. It also
checks that a design file without a sequencer gets no release
(``cycle-count: FAIL: 0 files of ... declare bti_sequencer``).

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Fault
     - Design
     - Failure reported by the count
   * - ``tracker_credit_high``
     - 1.0
     - ``tracker credit_ok 0 with 4 credits counted`` (1,332 times)
   * - ``park_credit_high``
     - 1.0
     - ``parked-slot credit_ok 0 with 16 credits counted`` (3,914 times)
   * - ``walker_read_early_r1p1``
     - 1.1
     - ``walker admission 1 where the walker slot gives 0 (slot 1 members 0111 local 1000,
       waiting 0, in flight 0, credit level 0, ...)`` (569 times)
   * - ``tracker_credit_high_r1p1``
     - 1.1
     - ``tracker credit_ok 0 with 2 credits counted, 1 after the debit`` (12,273 times)
   * - ``park_credit_high_r1p1``
     - 1.1
     - ``parked-slot credit_ok 0 with 16 credits counted`` (4,119 times)

The wrong tag macro gave 3,467 failures on both designs, and ``+cycle_count_break`` gave
``the tag port classes add up to 8757 cycles, the window has 8715`` on the revision.

How the revision is counted
---------------------------

The make target reads the design file, finds the one source that declares
``bti_sequencer`` and builds the probe with ``+define+CC_R1P1`` when that sequencer has the
revision's ``tracker_credit_level`` port. Nothing under ``tb/`` or ``rtl/`` is edited, and
the same probe file serves both designs.

For the revision the probe keeps the release slot, the walker slot and the walker's
waiting entry, each with its members left, the local ones and their atoms, decoded from
``read_entry`` as the sequencer decodes it. From these, the fill holds, the queue spaces
and the credit ports it works out which member issues from which slot, and whether a
release or the walker reads the table, and it fails on any cycle where the tokens,
``replay_pop`` or ``walker_admit`` differ. Its tracker credits count one debit per walker
remote member in the address stage, a return at a tracker match and a refund a cycle after
a cache hit, and ``credit_ok`` and the credit level must agree with that count. A member of
the parked head is held clear once seen clear. The probe starts to hold it when the record
reaches the front of its queue, a few cycles before the park's head register takes it,
so that it never finds the head clear later than the park does.

A sequencer cycle without an issue or a read is charged to the release slot's hold when
that slot holds a term, else to the walker slot's hold. For the walker a missing tracker
credit is charged before a fill. With both slots empty the cycle goes to a landing read,
the buffers, the parked-slot credits or the parked head, as on release 1.0. The walker's
admission is classed by the first thing that stops it: a release read, its own read still
landing, a full waiting entry, too few credits for its slot's remote members, or a
four-member term in its slot not yet started.

On both releases the probe now also counts the parked-slot credits (48 on release 1.0,
64 on the revision) against ``park_credit_ok``, and follows each credit from the admission
that takes it to the resolve or release that gives it back. This gives the parked-slot
credit life and a bound per request from it.

The two tables
--------------

Each stream's table of the revision is set beside release 1.0's. A dash marks a class that
the release does not have. Rows of the same meaning share a line. The sequencer's stalls on
tracker credits do not, because on release 1.0 they are cycles with no term held and an
admission short of four credits, and on the revision a walker member waiting for one. The
unique stream has 11,193 cycles for 1,024 requests on release 1.0 and 8,715 on the revision.

.. code-block:: text

                                                          release 1.0       release 1.1
   Tag port (one access a cycle)                      cycles  per req   cycles  per req
     walker lookup read                                 1023     1.00     1024     1.00
     replay lookup read                                 1008     0.98     1026     1.00
     fill tag read                                      1008     0.98     1022     1.00
     fill tag write                                     1008     0.98     1023     1.00
     scrub/sweep                                           0     0.00        0     0.00
     other: write slot of a skipped fill, no access        0     0.00        0     0.00
     other access, unexplained                             0     0.00        0     0.00
     idle, a fill holds lookups back (arm, choose)       273     0.27       42     0.04
     idle, fill engine idle                             6873     6.71     4578     4.47
     total                                             11193    10.93     8715     8.51
   Sequencer and walker                               cycles  per req   cycles  per req
     member issued from a replay (release slot)         1344     1.31     1368     1.34
     member issued from a walker term (slot)            1365     1.33     1365     1.33
     table read for the walker (admission)                84     0.08        -        -
     table read for a release                            336     0.33      331     0.32
     table read for the walker, its slot empty             -        -        0     0.00
     table read ahead for the walker slot                  -        -        0     0.00
     stalled: walker member waits for a credit             -        -     5071     4.95
     stalled: fill owning the port or set               1134     1.11      580     0.57
     stalled: walker hold queue full                       0     0.00        0     0.00
     stalled: replay hold queue full                       -        -        0     0.00
     stalled: local read queue full                        0     0.00        0     0.00
     stalled: no term held, table read landing           168     0.16        0     0.00
     stalled: term buffers                                 0     0.00        0     0.00
     stalled: tracker credits                           6762     6.60        -        -
     stalled: parked-slot credits                          0     0.00        0     0.00
     stalled: parked head waits on a response              0     0.00        0     0.00
     stalled: parked head clear, not yet offered           0     0.00        0     0.00
     stalled: unexplained                                  0     0.00        0     0.00
     idle (nothing to do)                                  0     0.00        0     0.00
     total                                             11193    10.93     8715     8.51
   Walker admission                                   cycles  per req   cycles  per req
     admits a term (table read for the walker)           341     0.33      341     0.33
     slot's remote members outnumber the credits           -        -     7284     7.11
     out of tracker credits                             7837     7.65        -        -
     out of parked-slot credits                            0     0.00        0     0.00
     no free term buffer                                   0     0.00       11     0.01
     a release takes the table read                        -        -      342     0.33
     its last read still landing                           -        -      682     0.67
     slot and waiting entry both taken                     -        -       55     0.05
     four-member term in the slot not started              -        -        0     0.00
     a parked head is ready, release first              1218     1.19        -        -
     read slot held by a release                        1092     1.07        -        -
     read slot held by the walker's last term            705     0.69        -        -
     unexplained                                           0     0.00        0     0.00
     walk finished or not started                          0     0.00        0     0.00
     total                                             11193    10.93     8715     8.51
   Events                                              count  per req    count  per req
     requests sent                                      1024     1.00     1024     1.00
     responses taken                                    1008     0.98     1022     1.00
     walker remote lookups                              1024     1.00     1024     1.00
       allocations                                      1024     1.00     1024     1.00
       merges                                              0     0.00        0     0.00
       cache hits                                          0     0.00        0     0.00
     fills (tag written)                                1008     0.98     1023     1.00
     fills skipped                                         0     0.00        0     0.00
     tracker entries freed                              1008     0.98     1023     1.00
     walker admissions                                   341     0.33      341     0.33
     terms parked                                        341     0.33      341     0.33
     releases                                            336     0.33      342     0.33
     dispatches                                          336     0.33      342     0.33
     table reads in a cycle that also issues             257     0.25      352     0.34
     walker table reads with a term held                 320     0.31      341     0.33
     cycles the walker waits for a tracker credit       7837     7.65     6219     6.07
   Tracker credits                                     count  per req    count  per req
     debited (1.0 admission, 1.1 member)                1364     1.33     1024     1.00
     refunded (1.0 local members, 1.1 hits)              341     0.33        0     0.00
     returned (1.0 after the term, 1.1 matches)            0     0.00        0     0.00
     returned by freed entries                          1008     0.98     1023     1.00
   Tracker entry life                                 cycles   allocs   cycles   allocs
     allocate -> request accepted on preq                2.0     1024      2.0     1024
     request -> response accepted                      400.0     1024    400.0     1024
     response -> entry freed                            31.2     1024      7.0     1024
     freed -> allocated again                           76.9     1024      3.5     1024
     allocate -> freed (life)                          433.2             409.0
     allocate -> allocated again (entry cycle)         510.2             412.5
   Tracker occupancy                                 average  maximum  average  maximum
     entries not free (of 48)                          39.05       45    47.58       48
     entries free                                       8.95              0.42
       walker admitting                                 0.62              0.05
       walker short of credits for its slot                -              0.23
       walker behind a release's read                      -              0.03
       walker behind its landing read                      -              0.09
       walker with slot and waiting entry taken            -              0.01
       walker out of tracker credits                    2.31                 -
       walker behind a ready release                    2.28                 -
       walker behind a release's read slot              2.08                 -
       walker behind its last term                      1.65                 -
     free tracker credits                               8.13              0.30
     free parked-slot credits (48, 64)                 34.76             46.73
   Parked-slot credit life                            cycles    terms   cycles    terms
     admission -> term resolved                         10.1      341     29.1      341
     resolved -> front of the parked queue             398.5      341    388.5      341
     front -> every member clear                        25.2      341     21.5      341
     every member clear -> released                      6.6      341      2.8      341
     admission -> credit given back                    440.5      341    441.9      341
   Bound per request                                  cycles  per req   cycles  per req
     tag port: accesses and held write slots            4047     3.95     4095     4.00
     sequencer: member issue or table read              3129     3.06     3064     2.99
     table port: reads and loads                         677     0.66      683     0.67
     fill engine: busy                                  3108     3.04     3344     3.27
     request port: preq_valid                           1024     1.00     1024     1.00
     tracker: specification's life 405 / 48                      8.44              8.44
     tracker: measured life / 48                                 9.03              8.52
     tracker: measured entry cycle / 48                         10.63              8.59
     parked slots: held x admits / credits                       3.06              2.30
     measured: window cycles                           11193    10.93     8715     8.51

The shared stream has 260 requests in 2,947 cycles on release 1.0 and in 2,581 on the
revision.

.. code-block:: text

                                                          release 1.0       release 1.1
   Tag port (one access a cycle)                      cycles  per req   cycles  per req
     walker lookup read                                  780     3.00      780     3.00
     replay lookup read                                  771     2.97      757     2.91
     fill tag read                                       258     0.99      265     1.02
     fill tag write                                      258     0.99      265     1.02
     scrub/sweep                                           0     0.00        0     0.00
     other: write slot of a skipped fill, no access        0     0.00        0     0.00
     other access, unexplained                             0     0.00        0     0.00
     idle, a fill holds lookups back (arm, choose)       139     0.53      115     0.44
     idle, fill engine idle                              741     2.85      399     1.53
     total                                              2947    11.33     2581     9.93
   Sequencer and walker                               cycles  per req   cycles  per req
     member issued from a replay (release slot)         1029     3.96     1008     3.88
     member issued from a walker term (slot)            1039     4.00     1040     4.00
     table read for the walker (admission)                21     0.08        -        -
     table read for a release                             75     0.29       83     0.32
     table read for the walker, its slot empty             -        -      104     0.40
     table read ahead for the walker slot                  -        -       20     0.08
     stalled: walker member waits for a credit             -        -       15     0.06
     stalled: fill owning the port or set                263     1.01      198     0.76
     stalled: walker hold queue full                       0     0.00        0     0.00
     stalled: replay hold queue full                       -        -        0     0.00
     stalled: local read queue full                        0     0.00        0     0.00
     stalled: no term held, table read landing           198     0.76      113     0.43
     stalled: term buffers                                 0     0.00        0     0.00
     stalled: tracker credits                            322     1.24        -        -
     stalled: parked-slot credits                          0     0.00        0     0.00
     stalled: parked head waits on a response              0     0.00        0     0.00
     stalled: parked head clear, not yet offered           0     0.00        0     0.00
     stalled: unexplained                                  0     0.00        0     0.00
     idle (nothing to do)                                  0     0.00        0     0.00
     total                                              2947    11.33     2581     9.93
   Walker admission                                   cycles  per req   cycles  per req
     admits a term (table read for the walker)           260     1.00      260     1.00
     slot's remote members outnumber the credits           -        -      287     1.10
     out of tracker credits                             1344     5.17        -        -
     out of parked-slot credits                            0     0.00     1884     7.25
     no free term buffer                                   0     0.00       23     0.09
     a release takes the table read                        -        -       41     0.16
     its last read still landing                           -        -       77     0.30
     slot and waiting entry both taken                     -        -        5     0.02
     four-member term in the slot not started              -        -        4     0.02
     a parked head is ready, release first               497     1.91        -        -
     read slot held by a release                         657     2.53        -        -
     read slot held by the walker's last term            189     0.73        -        -
     unexplained                                           0     0.00        0     0.00
     walk finished or not started                          0     0.00        0     0.00
     total                                              2947    11.33     2581     9.93
   Events                                              count  per req    count  per req
     requests sent                                       260     1.00      260     1.00
     responses taken                                     258     0.99      264     1.02
     walker remote lookups                               780     3.00      780     3.00
       allocations                                       260     1.00      260     1.00
       merges                                            520     2.00      520     2.00
       cache hits                                          0     0.00        0     0.00
     fills (tag written)                                 258     0.99      265     1.02
     fills skipped                                         0     0.00        0     0.00
     tracker entries freed                               258     0.99      265     1.02
     walker admissions                                   260     1.00      260     1.00
     terms parked                                        260     1.00      260     1.00
     releases                                            257     0.99      253     0.97
     dispatches                                          257     0.99      252     0.97
     table reads in a cycle that also issues             421     1.62      306     1.18
     walker table reads with a term held                 249     0.96      138     0.53
     cycles the walker waits for a tracker credit       1344     5.17       64     0.25
   Tracker credits                                     count  per req    count  per req
     debited (1.0 admission, 1.1 member)                1040     4.00      780     3.00
     refunded (1.0 local members, 1.1 hits)              259     1.00        0     0.00
     returned (1.0 after the term, 1.1 matches)          520     2.00      520     2.00
     returned by freed entries                           258     0.99      265     1.02
   Tracker entry life                                 cycles   allocs   cycles   allocs
     allocate -> request accepted on preq                2.0      260      2.0      260
     request -> response accepted                      400.0      260    400.0      260
     response -> entry freed                             7.0      260      7.0      260
     freed -> allocated again                           98.6      260     54.3      257
     allocate -> freed (life)                          409.0             409.0
     allocate -> allocated again (entry cycle)         507.5             463.3
   Tracker occupancy                                 average  maximum  average  maximum
     entries not free (of 48)                          37.07       45    41.84       48
     entries free                                      10.93              6.16
       walker admitting                                 1.08              0.61
       walker short of credits for its slot                -              0.17
       walker out of parked-slot credits                0.00              5.26
       walker without a term buffer                     0.00              0.02
       walker behind a release's read                      -              0.03
       walker behind its landing read                      -              0.06
       walker with slot and waiting entry taken            -              0.00
       walker behind an unstarted term                     -              0.00
       walker out of tracker credits                    2.09                 -
       walker behind a ready release                    3.16                 -
       walker behind a release's read slot              3.57                 -
       walker behind its last term                      1.04                 -
     free tracker credits                               8.25              5.86
     free parked-slot credits (48, 64)                  9.25              0.94
   Parked-slot credit life                            cycles    terms   cycles    terms
     admission -> term resolved                          9.9      260     13.2      260
     resolved -> front of the parked queue             408.1      260    621.1      260
     front -> every member clear                         5.8      260      0.0      260
     every member clear -> released                      4.4      260      9.2      260
     admission -> credit given back                    428.1      260    643.6      260
   Bound per request                                  cycles  per req   cycles  per req
     tag port: accesses and held write slots            2067     7.95     2067     7.95
     sequencer: member issue or table read              2164     8.32     2255     8.67
     table port: reads and loads                         517     1.99      513     1.97
     fill engine: busy                                   998     3.84     1046     4.02
     request port: preq_valid                            260     1.00      260     1.00
     tracker: specification's life 405 / 48                      8.44              8.44
     tracker: measured life / 48                                 8.52              8.52
     tracker: measured entry cycle / 48                         10.57              9.65
     parked slots: held x admits / credits                       8.92             10.06
     measured: window cycles                            2947    11.33     2581     9.93

``+cycle_count_timeline=50`` on the revision shows the unique stream's rhythm from its
350th cycle:

.. code-block:: text

   start req resp fill free admit release | live credits | issue credit-stall fill-stall landing other
        350  12   12   13   13     4       4 | 47.2     0.5 |    33            9          4       0     4
        400  15   17   16   16     5       1 | 46.5     1.2 |    25            2         22       0     1
        450  17   16   16   16     6       0 | 46.0     1.7 |    23            0         27       0     0
        500   4    0    2    2     1       7 | 47.7     0.2 |    30           12          2       0     6
        550   0    0    0    0     0       3 | 48.0     0.0 |    16           31          0       0     3
        600   0    0    0    0     0       0 | 48.0     0.0 |     0           50          0       0     0
        650   0    0    0    0     0       0 | 48.0     0.0 |     0           50          0       0     0
        700   0    0    0    0     0       0 | 48.0     0.0 |     0           50          0       0     0
        750   9   12   11   11     3       4 | 47.4     0.4 |    26           17          3       0     4
        800  13   15   14   14     5       3 | 47.1     0.7 |    30            6         11       0     3

Where the cycles go
-------------------

Unique atoms. The tracker is now the bound and is nearly always full: 47.58 of its 48
entries are busy on average, a freed entry is allocated again 3.5 cycles later (76.9 on
release 1.0) and the entry comes round every 412.5 cycles (510.2). Each request now leaves
close behind the fill that freed its entry, so the responses come back at the fill
engine's pace of one every 3 cycles and do not queue for it. An entry is freed 7 cycles
after its response (31.2). The entry
life is 2 cycles to send, 400 of round trip and 7 to fill, 409 in all, which is 4 cycles
over the specification's 405. Its bound is 409 / 48 = 8.52 cycles per miss against the
measured 8.51 and the specification's 8.44, and the 4 cycles make up about the whole gap
(4 / 48 = 0.08). The walker's credit wait remains large. A walker member lacks a tracker
credit in 6,219 cycles (6.07 per miss, where release 1.0 was out of credits for 7.65), but
the wait now marks a full tracker rather than entries lying free. The requests leave in
bursts of 48, one close behind each response of the last burst, and the walker then waits
about 250 cycles.
Fills hold the sequencer for 0.57 cycles per miss (1.11) and hold lookups off an idle tag
port for 0.04 (0.27). No other resource comes near the tracker: the tag port is busy 4.00
cycles per miss, the fill engine 3.27, the sequencer 2.99 and the parked slots would
allow one miss every 2.30.

Shared atoms. The tracker no longer binds: its entries live 409 cycles (8.52 per miss) and
6.16 lie free on average. The walker is out of parked-slot credits in 1,884 of the 2,581
cycles, and 5.26 of the free entries are free in those cycles. A parked record waits 621
cycles to reach the front of its queue and is clear as soon as it gets there, so the queue
drains at the pace of the releases, one every 10.2 cycles. That pace is the sequencer's.
A release is read only when the release slot is empty and no release read is in flight,
and its four members then issue in turn with the walker's four. The sequencer issues 7.88
members and makes 0.80 table reads per request, 8.67 busy cycles of the 9.93, and is held
0.76 by fills and 0.43 by a landing read. A walker member waiting for a tracker credit holds
it for 0.06 cycles per request, where release 1.0 lost 1.24 to admissions short of four
credits. The parked-slot bound, 644 cycles held per term over 64 credits, reads 10.06
cycles per request, a little above the measured 9.93. The queue grows by seven records over
the window (260 parked, 253 released), so a term admitted in it is held longer than the
credits in use are on average. More parked slots would let the walker run further ahead,
but the sequencer would still have its 8.67 busy cycles per request to do.

In short, the revision brings the unique stream to within 4 cycles of entry life of the
specification's bound, and the shared stream is bound by the sequencer's eight member
issues per request. The tag port, with 4.00 and 7.95 busy cycles per request, binds
neither stream.

What was not run
----------------

Only ``+test=workload`` with seed 1 was counted, on the two windows of the bench's figures.
The classes of the revision that no cycle reached in these windows (the hold queues full,
the term buffers in the sequencer view, the parked head waits) were not seen to fire. The
probe's parked-slot bound is an estimate from the credits taken in the window, not a run
with another number of parked slots, and no RTL with more parked slots or a second release
read was run.
