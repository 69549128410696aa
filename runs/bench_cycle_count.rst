Cycle account of the workload streams
=====================================

Release 1.0 measures 10.93 cycles per remote miss on the ``workload`` run's unique atoms
and 11.33 on its shared atoms, where the tracker sizing in the specification allows
405 / 48 = 8.44. This run counts what the tag port, the sequencer and the walker do in
every cycle of the two windows of those figures, on the release 1.0 RTL (``design.json``
and ``rtl/`` of commit 341c5a7, unchanged).

What ran
--------

``make cycle-count`` (``mk/throughput.mk``) takes the RTL files, the macros and the bench
files from ``DESIGN_JSON`` (by default ``design.json``) and builds the locked bench twice
with Verilator 5.046 at three threads: as it is, and with ``tests/throughput/cycle_count.sv``,
a probe bound into ``bti_tb``. Both run ``+test=workload +period_ns=1.111``. The target
passed in 37 s:

.. code-block:: text

   BENCH PASS
   CYCLE COUNT PASS: both streams counted, every cycle classified once
   cycle-count: stream 1: 10.93 cycles per request, bench figure remote_miss_interval 10.93
   cycle-count: stream 2: 11.33 cycles per request, bench figure remote_miss_interval_shared 11.33
   cycle-count: PASS: both streams counted, bench passed with the same output and figures

The bench passed with the probe and without it, its 20 lines of output were the same in
both runs, and its figures stayed 10.93 and 11.33.

The probe reads only ports: of the tag macro wrapper ``bti_sram_256x34`` (``tags`` in the
cache), of the sequencer, table, tracker, cache, parked-term queue and lookup instances,
and ``dispatch_*`` of ``dut``. Each instance path is a macro at the top of the probe. It
classifies each cycle three times: once for the tag port, once for the sequencer (a cycle
with a member issue counts as an issue, also when a table read goes with it) and once for
the walker's admission. Each class has its own condition, and the count fails unless every
cycle of a window is in exactly one class of each and the sums equal the window's cycles.
The probe also keeps models of the tracker entries, the tracker credits, the parked
records, the entries the sequencer holds and the token pipeline, and fails on any port
that disagrees with them (for example a tag write with no fill, a lookup that is not on
the tag port, a credit_ok that the counted credits do not give). The windows are the
bench's: the 256th to the 1,280th request of the first step, and the middle half of the
requests of the second (the 131st to the 391st of 523).

``make cycle-count-fail`` passed in 52 s. It builds the probe once on a design file that
lists ``tests/cases/cycle_count_wrong_tags.sv`` among the bench files, which binds the
probe's tag port to way 0's low position macro, and once as it is, run with
``+cycle_count_break``, which counts idle tag cycles whatever the fill engine does. Both
runs must end with exit status 1 and the bench must still pass:

.. code-block:: text

   == wrong
   CYCLE COUNT FAIL: 2059 like: fill read of set 3, the tag port shows enable 0 write 0 address 44
   CYCLE COUNT FAIL: 1024 like: fill write of set 1, the tag port shows enable 0 write 0 address 1
   CYCLE COUNT FAIL: 384 like: the tag port is idle during the sweep or the scrub
   CYCLE COUNT FAIL: 3467 failures
   == break
   CYCLE COUNT FAIL: stream 1: the tag port classes add up to 11466 cycles, the window has 11193
       (273 cycles not classified exactly once, the first at probe cycle 4327)
   CYCLE COUNT FAIL: 2 failures
   cycle-count-fail: PASS: the count failed on the wrong instance and on the miscounted class

Run on ``+test=resident``, the probe fails with ``stream 1 has 24 requests, too few for its
window`` and ``stream 2 (shared atoms) missing``.

The two tables
--------------

The probe prints one table per stream. They are set side by side here, each with the
cycles (or count) in the window and the same per request. Stream 1 has 11,193 cycles and
1,024 requests, stream 2 has 2,947 cycles and 260 requests.

.. code-block:: text

                                                        stream 1, unique     stream 2, shared
                                                        cycles  per req      cycles  per req
   Tag port (one access a cycle)
     walker lookup read                                   1023     1.00         780     3.00
     replay lookup read                                   1008     0.98         771     2.97
     fill tag read                                        1008     0.98         258     0.99
     fill tag write                                       1008     0.98         258     0.99
     scrub/sweep                                             0     0.00           0     0.00
     other: write slot of a skipped fill, no access          0     0.00           0     0.00
     other access, unexplained                               0     0.00           0     0.00
     idle, a fill holds lookups back (arm, choose)         273     0.27         139     0.53
     idle, fill engine idle                               6873     6.71         741     2.85
     total                                               11193    10.93        2947    11.33
   Sequencer and walker
     table read for the walker (admission)                  84     0.08          21     0.08
     table read for a release (replay)                     336     0.33          75     0.29
     member issued from a walker term                     1365     1.33        1039     4.00
     member issued from a replay                          1344     1.31        1029     3.96
     stalled: tracker credits                             6762     6.60         322     1.24
     stalled: parked-slot credits                            0     0.00           0     0.00
     stalled: term buffers                                   0     0.00           0     0.00
     stalled: parked head waits on a response                0     0.00           0     0.00
     stalled: parked head ready, queue fetch                 0     0.00           0     0.00
     stalled: fill owning the port or set                 1134     1.11         263     1.01
     stalled: read slot busy, table read landing           168     0.16         198     0.76
     stalled: other, hold queue full                         0     0.00           0     0.00
     stalled: other, local read queue full                   0     0.00           0     0.00
     stalled: unexplained                                    0     0.00           0     0.00
     idle (nothing to do)                                    0     0.00           0     0.00
     total                                               11193    10.93        2947    11.33
   Walker admission
     admits a term (table read for the walker)             341     0.33         260     1.00
     out of tracker credits                               7837     7.65        1344     5.17
     out of parked-slot credits                              0     0.00           0     0.00
     no free term buffer                                     0     0.00           0     0.00
     a parked head is ready, release first                1218     1.19         497     1.91
     read slot held by a release                          1092     1.07         657     2.53
     read slot held by the walker's last term              705     0.69         189     0.73
     unexplained                                             0     0.00           0     0.00
     walk finished or not started                            0     0.00           0     0.00
     total                                               11193    10.93        2947    11.33
   Events                                               count  per req       count  per req
     requests sent                                        1024     1.00         260     1.00
     responses taken                                      1008     0.98         258     0.99
     walker remote lookups                                1024     1.00         780     3.00
       allocations                                        1024     1.00         260     1.00
       merges                                                0     0.00         520     2.00
       cache hits                                            0     0.00           0     0.00
     fills (tag written)                                  1008     0.98         258     0.99
     fills skipped                                           0     0.00           0     0.00
     tracker entries freed                                1008     0.98         258     0.99
     walker admissions                                     341     0.33         260     1.00
     terms parked                                          341     0.33         260     1.00
     releases                                              336     0.33         257     0.99
     dispatches                                            336     0.33         257     0.99
     table reads in a cycle that also issues               257     0.25         421     1.62
   Tracker credits
     debited at admission                                 1364     1.33        1040     4.00
     refunded for local members                            341     0.33         259     1.00
     returned after the last compare                         0     0.00         520     2.00
     returned by freed entries                            1008     0.98         258     0.99
   Tracker entry life                                   cycles   allocs      cycles   allocs
     allocate -> request accepted on preq                  2.0     1024         2.0      260
     request -> response accepted                        400.0     1024       400.0      260
     response -> entry freed                              31.2     1024         7.0      260
     freed -> allocated again                             76.9     1024        98.6      260
     allocate -> freed (life)                            433.2                409.0
     allocate -> allocated again (entry cycle)           510.2                507.5
   Tracker occupancy                                   average  maximum     average  maximum
     entries not free (of 48)                            39.05       45       37.07       45
     entries free                                         8.95                10.93
       walker admitting                                   0.62                 1.08
       walker out of tracker credits                      2.31                 2.09
       walker behind a ready release                      2.28                 3.16
       walker behind a release's read slot                2.08                 3.57
       walker behind its last term                        1.65                 1.04
     free tracker credits                                 8.13                 8.25
   Bound per request                                    cycles  per req      cycles  per req
     tag port: accesses and held write slots              4047     3.95        2067     7.95
     sequencer: member issue or table read                3129     3.06        2164     8.32
     table port: reads and loads                           677     0.66         517     1.99
     fill engine: busy                                    3108     3.04         998     3.84
     request port: preq_valid                             1024     1.00         260     1.00
     tracker: specification's life 405 / 48                        8.44                 8.44
     tracker: measured life / 48                                   9.03                 8.52
     tracker: measured entry cycle / 48                           10.63                10.57
     measured: window cycles                             11193    10.93        2947    11.33

The free entries are split by the walker's admission class in the same cycle, so the five
lines add up to the average. ``+cycle_count_timeline=50`` adds a line per 50 cycles. One
period of the unique stream, from its 350th cycle:

.. code-block:: text

   start req resp fill free admit release | live credits | issue credit-stall fill-stall landing other
     350   0   15    5    5     1       2 | 44.4     2.9 |     5           35          5       2     3
     400   3   21   16   16     0       5 | 34.8    12.8 |    22            0         23       0     5
     450   0    3   17   17     0       6 | 18.5    29.5 |    23            0         21       0     6
     500  29    0    1    1    12       0 | 21.0    21.7 |    49            0          1       0     0
     550  10    3    3    3     1       1 | 44.0     2.8 |    13           31          2       2     2
     600   0    0    0    0     0       0 | 45.0     3.0 |     0           50          0       0     0
     650   0    3    2    2     1       1 | 44.9     3.0 |     1           44          1       2     2
     700   3    0    1    1     0       0 | 44.5     2.9 |     7           42          1       0     0
     750   0    0    0    0     0       0 | 45.0     3.0 |     0           50          0       0     0
     800   3    3    3    3     1       1 | 44.6     2.8 |     8           38          0       2     2
     850   0    0    0    0     0       0 | 45.0     3.0 |     0           50          0       0     0
     900   3   29   11   11     1       4 | 42.4     4.6 |    13           17         13       2     5

Where the cycles go
-------------------

Unique atoms. The tracker is the bound, but an entry comes round every 510 cycles and not
every 405: 2 to send, 400 of round trip, 31 waiting for its fill and 77 free before the
walker allocates it again. At 39 of 48 entries busy on average, 433 / 39 gives the 11 cycles
per miss. The requests leave in bursts of 30 to 40 and come back as such. The fill engine
takes one every 3 cycles (a tag read and a tag write on the single port, with the choice
between them), so a burst takes 120 to 150 cycles to fill, which is the 31 cycles. The
tag port is busy 3.95 cycles per miss on average and is saturated only in these bursts.
While the fills run, they hold the sequencer in 45% of its cycles (1.11 per miss), and the
parked terms whose responses have come are released one every 9 cycles. Releases go
first, so for about 100 cycles the walker admits nothing while the free entries grow to
about 30.
It then admits a term every 4 cycles until the entries run out, which sends the next
burst. Of the 8.95 entries free on average, 4.36 wait behind releases, 2.27 wait for the
walker's own pace after the releases, and 2.31 are free while the walker has run out of
credits: it debits four credits for a term with three remote members, so three free
entries cannot admit a term, and no more than 45 entries are ever busy. The walker lacks
credits in 70% of the window's cycles.

Shared atoms. The tracker no longer binds: its entries live 409 cycles (8.52 per miss),
since fills do not queue. Each request stands for one term with one allocation and two
merges, every term parks and its replay issues all four members again, so the sequencer
issues eight members per request and is busy 8.32 cycles of the 11.33. Fills hold it for
1.01 more, the two-cycle table read for 0.76 when it runs dry, and the credits for 1.24, in
phases when 45 entries are busy and the four credits that a term debits, for one
allocation on average, are not left.
Neither more tracker entries nor a second tag port brings this stream under about 8.3
cycles while each request costs eight member issues.

The specification's reading, that the gap comes from the single tag port, holds for the 31
cycles of fill queueing and the sequencer's 1.1 cycles per miss of fill holds. The larger
share in the unique stream is the 77 cycles an entry lies free behind releases that go
first and the four-credit admission, and the shared stream is bound by the sequencer.
