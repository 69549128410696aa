Cycle account of the 1 GHz grade
================================

Release 1.2 runs release 1.1's RTL with the core clock at 1.000 ns. The network does not
get faster with the core, so the grade takes a round trip of 444 cycles (the 444 ns of 400
cycles at 900 MHz) and keeps 400 cycles as the fast case. Its goals must hold at both, at
most 8.6 cycles per remote miss on unique atoms and 10.13 on shared atoms. An entry then
lives about 453 cycles, and 48 entries give 9.41 cycles per miss at 444. The grade's top
level (``rtl/r1p2/bti.sv``) therefore has 54 tracker entries, and its sequencer
(``rtl/r1p2/bti_sequencer.sv``) changes one issue rule. This run counts every cycle of
both workload streams at both round trips, on the grade and on the same RTL with release
1.1's sequencer.

What ran
--------

The runs were made on the RTL, bench, design file, probe and ``mk/throughput.mk`` that
commit 73f48a6 holds, before they were committed. Verilator 5.046 ran at three threads,
and every run but the first ``cycle-count-fail`` used ``+period_ns=1.0``.

.. list-table::
   :header-rows: 1
   :widths: 52 10 38

   * - Command
     - Time
     - Result
   * - ``make cycle-count DESIGN_JSON=design_r1p2.json``, ``workload`` and ``workload_444``
     - 42 s, 49 s
     - Fail, the probe is not in the bench
   * - ``make cycle-count-fail DESIGN_JSON=design_r1p2.json``
     - 95 s
     - Fail, no bad input refused
   * - ``make cycle-count-r1p2``
     - 120 s
     - Pass, 7.66 and 9.62 at 400, 8.48 and 9.57 at 444
   * - ``make cycle-count-fail-r1p2``
     - 129 s
     - Pass, four bad inputs refused
   * - ``make cycle-count`` at 400 and 444 on a copy of the count's design file with
       ``rtl/r1p1/bti_sequencer.sv``
     - 72 s, 63 s
     - Pass, 7.66 and 10.23 at 400, 8.48 and 10.20 at 444
   * - ``scripts/run_bench.py --period 1.0`` on ``design_r1p2.json``, runs
       ``resident,tracker_starve,victim_tentative`` and ``stalls,park_mid_fill,workload_444``
     - 23 s
     - Pass, resident interval 4.00 and latency 10.00, 8.48 and 9.57 at 444
   * - The same with release 1.1's issue rule in the grade's sequencer, runs
       ``stalls,park_mid_fill,workload_444`` and ``workload``
     - 24 s
     - Both fail on ``sequencer_release_first``, as they must

The probe is bound into a module named ``bti_tb``. The grade's bench has the top
``bti_r1p2_tb``, and Verilator drops a bind whose target module is missing without a
message. With ``design_r1p2.json`` as it is, both builds therefore succeed, the bench
passes, and the probe prints nothing. ``cycle-count`` then fails as it should:

.. code-block:: text

   cycle-count: stream 1:  cycles per request, bench figure remote_miss_interval 8.48
   cycle-count: stream 2:  cycles per request, bench figure remote_miss_interval_shared 9.57
   cycle-count: FAIL: [no CYCLE COUNT PASS] [stream 1  against remote_miss_interval 8.48] [stream 2  against remote_miss_interval_shared 9.57]

``cycle-count-fail`` failed for the same reason, with every case reported as ``exit 0`` and
``no FAIL``. It also ran ``workload`` at 1.111 ns, its default.

``make cycle-count-r1p2`` (``mk/cycle_count_r1p2.mk``) writes a copy of the bench's top
file with the module renamed ``bti_tb`` and a design file that lists it in place of
``tb/r1p2/bti_r1p2_tb.sv``, both in ``build/cycle_count_r1p2_bench``. Every other file of
the bench and the RTL are read in place. It then runs ``cycle-count`` on that design file
with ``+test=workload`` (the release 1.0 tester, 400 cycles) and ``+test=workload_444``.
``make cycle-count-fail-r1p2`` runs ``cycle-count-fail`` on the same design file at
1.0 ns. At 444 the count ended with:

.. code-block:: text

   BENCH PASS
   CYCLE COUNT PASS: both streams counted, every cycle classified once
   cycle-count: stream 1: 8.48 cycles per request, bench figure remote_miss_interval 8.48
   cycle-count: stream 2: 9.57 cycles per request, bench figure remote_miss_interval_shared 9.57
   cycle-count: PASS: both streams counted, bench passed with the same output and figures

The bench's output was the same with and without the probe in both runs (23 lines at 400,
25 at 444).

The probe counts the grade under ``CC_R1P2``, which ``mk/throughput.mk`` defines when the
sequencer assigns ``tracker_short``. Of the RTL faults only ``tracker_credit_high_r1p1`` and
``park_credit_high_r1p1`` edit files that the grade lists. ``walker_read_early_r1p1`` edits
release 1.1's sequencer, which the grade replaces.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Bad input
     - Failure reported by the count
   * - Wrong tag macro
     - ``fill read of set 3, the tag port shows enable 0`` and others (3,467 failures)
   * - ``+cycle_count_break``
     - ``the tag port classes add up to 7884 cycles, the window has 7846``
   * - ``tracker_credit_high_r1p1``
     - ``tracker credit_ok 0 with 2 credits counted, 1 after the debit`` (10,963 times)
   * - ``park_credit_high_r1p1``
     - ``parked-slot credit_ok 0 with 16 credits counted`` (1,263 times)

The design file without a sequencer was refused a release, and the bench passed in each
case.

Tracker size
------------

The tracker was sized before the sequencer change, on the workload test of the release 1.0
bench at 1.0 ns with release 1.1's sequencer. The round trip was changed in a copy of that
bench and ``TRACKER_ENTRIES`` in a copy of the grade's top level, neither of which is in the
repository.

.. list-table::
   :header-rows: 1

   * - Entries
     - Unique, 444
     - Shared, 444
     - Unique, 400
     - Shared, 400
   * - 48
     - 9.41
     - 9.86
     - 8.51
     - 9.93
   * - 50
     - 9.04
     - 9.85
     -
     -
   * - 52
     - 8.90
     - 9.87
     - 8.04
     - 10.17
   * - 53
     - 8.81
     - 10.17
     -
     -
   * - 54
     - 8.48
     - 10.20
     - 7.66
     - 10.23
   * - 55
     - 8.42
     - 10.22
     -
     -
   * - 56
     - 8.12
     - 10.21
     - 7.34
     - 10.13
   * - 58
     - 7.95
     - 10.23
     -
     -
   * - 60
     - 7.59
     - 10.15
     -
     -
   * - 64
     - 7.17
     - 10.13
     - 6.48
     - 10.10
   * - 72
     - 6.32
     - 10.16
     -
     -

54 is the smallest count that holds 8.6 at 444. Once the tracker no longer binds the
shared stream (from 53 entries at 444 and 52 at 400), that stream takes 10.10 to 10.23
cycles, about 3% more than release 1.1's 9.93, and misses 10.13 at both round trips at 54.
No count up to 72 brings it closer to 9.93. The count of this record, on the grade's own
bench with release 1.1's sequencer, gives the same four figures at 54 entries.

Cause
-----

Release 1.1 lets a walker remote member that holds a tracker credit go ahead of the
release slot, then yield for one cycle. With 54 entries the shared stream has spare
credits (9.01 free on average at 444), so walker and release members alternate. Both slots
then empty in the same cycle, and both stay empty through the next replay read, the walker
read that waits for its parked-slot credit, and the landing, three cycles in all. The count
charges these cycles to a walker table read with its slot empty (0.55 per request at 444)
and to a landing read with both slots empty (0.56). Release 1.1 at 48 entries and 400
cycles lost 0.40 and 0.43 to the same two classes (run record *Cycle account of the
workload streams on release 1.1*). The parked queue stays full meanwhile. The walker is
out of parked-slot credits in 9.20 of the 10.20 cycles per request, and a parked record
waits 629 cycles to reach the front.

Change
------

The grade keeps the release slot first once four credits are free. With fewer free
(``tracker_short``, bit 2 of the credit level clear, which saturates at 4), the walker
member still goes first as in release 1.1. The sequencer's ports are unchanged. Two
assertions were added: ``sequencer_credit_level`` (the credit level never above 4) and
``sequencer_release_first`` (no walker member issued ahead of a ready release while four or
more credits are free).

With release 1.1's rule put back into the grade's sequencer, ``sequencer_release_first``
stopped ``stalls`` at 1,646 ns and ``workload`` at 16,339 ns, in its shared step.

Shared atoms
------------

Each round trip's window has 260 requests. It takes 2,652 cycles before the change and
2,489 after at 444, and 2,661 and 2,501 at 400. Classes at zero in all four runs are left
out.

.. code-block:: text

   Cycles per request                                  444 cycles        400 cycles
                                                     before   after    before   after
   Sequencer and walker
     member issued from the release slot               4.00    4.01      3.99    4.15
     member issued from the walker slot                4.00    4.00      4.00    4.00
     table read for a release                          0.33    0.23      0.40    0.23
     table read for the walker, its slot empty         0.55    0.03      0.52    0.01
     table read ahead for the walker slot              0.07    0.10      0.08    0.11
     stalled: walker member waits for a credit         0.00    0.25      0.00    0.14
     stalled: fill owning the port or set              0.71    0.85      0.71    0.92
     stalled: slots empty, table read landing          0.56    0.09      0.54    0.06
     total                                            10.20    9.57     10.23    9.62
   Walker admission
     admits a term                                     1.00    1.00      1.00    1.00
     out of parked-slot credits                        9.20    0.00      9.24    0.00
     slot's remote members outnumber the credits       0.00    2.05      0.00    1.03
     no free term buffer                               0.00    1.27      0.00    1.60
     a release takes the table read                    0.00    1.00      0.00    1.04
     its last read still landing                       0.00    1.51      0.00    1.49
     slot and waiting entry both taken                 0.00    1.98      0.00    2.19
     four-member term in the slot not started          0.00    0.76      0.00    1.28
   Tag port
     lookup reads, walker and replay                   6.00    6.01      5.99    6.11
     fill tag read and write                           2.03    2.00      2.02    2.07
     idle, a fill holds lookups back                   0.41    0.38      0.47    0.34
     idle, fill engine idle                            1.76    1.18      1.75    1.10
   Bound per request
     tag port: accesses and held write slots           8.03    8.01      8.01    8.18
     sequencer: member issue or table read             8.93    8.38      8.99    8.50
     fill engine: busy                                 4.03    3.85      3.97    3.98
     tracker: measured life / 54                       8.39    8.39      7.57    7.57
     parked slots: held x admits / 64                 10.19    7.55     10.17    6.97
   Cycles and averages
     allocate -> freed (entry life)                   453.0   453.0     409.0   409.0
     freed -> allocated again                          46.7    69.5      29.2    97.0
     resolved -> front of the parked queue            629.4   457.7     631.2   419.4
     free tracker credits                              9.01    7.61     13.85   11.55
     free parked-slot credits (of 64)                  0.10   14.58      0.10   16.96

The change removes the empty-slot cycles (1.11 to 0.12 per request at 444). In return
the walker waits 0.25 for a credit and fills hold the sequencer 0.14 longer, 9.57 cycles
in all. The parked queue no longer fills, so the walker is stopped by its own slot and
buffers instead. The tag port, busy 8.01 cycles per request, is now the floor of the
stream at 444. At 400 the window holds 270 releases for its 260 requests, so more members
issue from the release slot (4.15) and the tag port is busy 8.18.

Unique atoms
------------

The unique stream's tables are the same line for line before and after the change at both
round trips. The tracker binds this stream, with 0.33 credits free on average at 444, and
the new rule changed no issue in it. It takes 8,682 cycles for 1,024 requests at 444 and
7,846 at 400.

.. code-block:: text

   Cycles per request                                  444 cycles   400 cycles
     stalled: walker member waits for a credit             4.76         3.94
     stalled: fill owning the port or set                  0.69         0.69
     allocate -> freed (entry life)                       453.0        409.0
     freed -> allocated again                               3.7          3.7
     tracker: measured entry cycle / 54                    8.46         7.64
     tag port: accesses and held write slots               4.03         4.03
     measured                                              8.48         7.66

The entry life is 2 cycles to send, the round trip and 7 to the fill, before and after.
The change adds no cycle to a miss merge, to the resident path (``resident`` gives 4.00 and
10.00 at 1.0 ns), to an entry's life or to the release path.

What was not run
----------------

Only seed 1 of each workload test was counted. The sizing runs above were not repeated on
the grade's sequencer except at 54 entries, and no other round trip than 400 and 444 was
counted. No RTL fault of the count's case file edits the grade's sequencer, so
``cycle-count-fail-r1p2`` does not show that the probe refuses a wrong issue rule. A count
at 444 with release 1.1's rule put back into the grade's sequencer stopped on
``sequencer_release_first`` in the shared step, before the probe reported on that stream.
The bench of record's other ten runs, both locked benches and the sign-off command were
not run here. ``make cycle-count DESIGN_JSON=design_r1p1.json`` was run once and fails in
the same way as the grade's, because that design file now names ``bti_r1p1_tb``. It was
not worked around.
