Bench of record of release 1.2
==============================

Release 1.2 is the 1 GHz grade of release 1.1. It has its own top level with 54 tracker
entries and its own sequencer, which keeps the release slot first once four tracker
credits are free, and it is clocked at 1.000 ns. Its goals bind the remote-miss intervals
at the 400-cycle round trip of the 900 MHz part and at 444 cycles, the same 444 ns at
1 GHz. The bench of record, ``bti_r1p2_tb`` in ``tb/r1p2/``, runs the 30 tests of release
1.1's bench of record with the same stimulus and checks, and ``workload_444``, the
workload test at the longer round trip (verification document, Release 1.2 bench of
record).

The runs below were made on the RTL of commit e4e927d, the grade's sequencer included,
which the working tree had not changed. They used Verilator 5.046 on four threads.

Structure
---------

The top level is release 1.1's with a fourth kind of tester. It instantiates the locked
testers of ``tb/r1p1/`` as they are, one of each module, and ``bti_workload_tests`` from
``tb/r1p2/``. Every run already holds one test of the release 1.0 tester, which stands
once and sets its round trip to 400 cycles inside the workload test, so the longer round
trip needs a tester of its own.

The workload tester includes the harness of the scheduling and victim testers and adds
180 lines to it. The harness draws its random numbers in the same order as the release 1.0
tester wherever both make the same check, so the tester takes that tester's seeds, checks
the ring registers at power-up and snapshots an unused index after each step as it does,
and rewrites the home nodes of remote members with its home function. The terms, the model
settings, the step numbers and the figure computation are then those of ``workload``. The
ring clock keeps the harness's phase, so register accesses fall on other cycles and the
first step starts 281 cycles later than in ``workload``.

Duplication remains in three places. The top level repeats release 1.1's (about 300
lines), because that file names its testers. The tester repeats the ring register check
and the end-of-step checks of ``tb/r1p1/bti_base_tests.sv`` (about 40 lines), and the
body of the workload test with the round trip as an argument (about 60 lines).

Release 1.1's top level ends every run with ``0 tests passed``. The simulator loses a
count that is kept across a ``continue`` in a loop that waits, and a small case showed the
same. The verdict does not depend on it. The new top level splits the test list before
its loop and prints the right count.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Run (plusargs)
     - Figures
   * - ``workload``
     - ``remote_miss_interval``, ``remote_miss_interval_shared`` at 400 cycles; activity
       for power
   * - ``resident,tracker_starve,victim_tentative``
     - ``resident_dihedral_interval``, ``resident_dispatch_latency``
   * - ``review,release_backpressure,victim_held_set``
     -
   * - ``core_reset,reset_burst,victim_lru``
     -
   * - ``ring_reset,stamp_change,victim_tentative:2``
     -
   * - ``bad_response,bad_burst,victim_held_set:2``
     -
   * - ``conflicts,fill_release,victim_lru:2``
     -
   * - ``tracker_full,release_backpressure:2,park_full``
     -
   * - ``alias,merge_offer``
     -
   * - ``stalls,park_mid_fill,workload_444``
     - ``remote_miss_interval``, ``remote_miss_interval_shared`` at 444 cycles
   * - ``random:3,sustained``
     - ``sustained_miss_interval``, ``sustained_miss_interval_slow_atoms``
   * - ``random:8,sustained_shared``
     - ``sustained_miss_interval_shared``

``workload_444`` went into the shortest run that held two tests. Placed after
``alias,merge_offer`` first, it made that run the longest of the bench (1.44 s).

Results
-------

``make bench-r1p2`` built the bench in 17 s and ran the twelve runs in 7.5 s of
simulation, every one passing. Each of the 30 tests of release 1.1 printed the same lines
as in ``bti_r1p1_tb`` on the same RTL at 1.000 ns, cycle counts and counters included,
leaving out the top level's count of tests.

.. code-block:: text

   bti_r1p2_tb: PASS test=workload in 0.35 s
       FIGURE remote_miss_interval 7.66
       FIGURE remote_miss_interval_shared 9.62
   bti_r1p2_tb: PASS test=stalls,park_mid_fill,workload_444 in 0.61 s
       == test 3: workload_444, seed 1, at 20954000
       FIGURE remote_miss_interval 8.48
       FIGURE remote_miss_interval_shared 9.57
   bti_r1p2_tb: PASS test=random:3,sustained in 0.96 s
       FIGURE sustained_miss_interval 7.66
       FIGURE sustained_miss_interval_slow_atoms 23.08
   bti_r1p2_tb: PASS test=random:8,sustained_shared in 0.37 s
       FIGURE sustained_miss_interval_shared 9.65
   bti_r1p2_tb: 12 runs in 7.5 s of simulation, logs in build/bench_r1p2

The workload tester run at 400 cycles (``+test=workload_400``) printed the FIGURE lines of
``workload``, the same 1,536 and 523 requests and the same counters, on the grade's RTL
and on release 1.1's (8.51 and 9.93 there, the figures of release 1.1's record). The step
lengths, counted from the bench's step start, differed by one cycle.

.. list-table:: Figures of the bench of record
   :header-rows: 1

   * - Figure
     - Goal
     - 400 cycles
     - 444 cycles
     - Release 1.1 RTL, 400 and 444
   * - ``remote_miss_interval``
     - at most 8.6
     - 7.66
     - 8.48
     - 8.51, 9.41
   * - ``remote_miss_interval_shared``
     - at most 10.13
     - 9.62
     - 9.57
     - 9.93, 9.86
   * - ``resident_dihedral_interval``
     - at most 4
     - 4.00
     -
     - 4.00
   * - ``resident_dispatch_latency``
     - at most 10
     - 10.00
     -
     - 10.00

The remote-miss figures of the last column were measured with the same tester on a design
file that takes release 1.1's RTL, and its resident figures are those of ``make
bench-r1p1``. The grade's RTL meets both goals at both round trips, with 54 tags in use
and a tag requested again 458.6 cycles after its last request at 444 cycles. The worst
shared-atom figure is 9.62 cycles at 400, against 10.13. Release 1.1's RTL meets the
shared-atom goal and misses the unique-miss goal at 444 cycles.

The sustained runs have no bar. ``sustained_miss_interval`` is 7.66 cycles and
``sustained_miss_interval_shared`` 9.65. ``sustained_miss_interval_slow_atoms``, in which
one atom in 64 is answered after 800 cycles, is 23.08 against 8.80 on release 1.1's RTL
with 48 entries. At the 90th percentile a tag waits 634 cycles from its response to its
next request. This is a known limit of release 1.2 (run record *Slow atoms on the 1 GHz
grade*).

The sign-off command ran its bench, coverage and mutant checks at four threads with the
default draw, counting the bench of record alone and neither extra bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 12 of 12 runs pass, 9.31 s of RTL simulation
   * - ``coverage``
     - 100% of lines (1,058) and of branches (489)
   * - ``mutants``
     - 27 of 30 caught, 20 of 20 in control logic (2 others proved equivalent, 1 set
       aside), in 359 s

The mutant check set aside 19 more draws by its rules and drew again in their place.

Survivors
---------

The three survivors are those of release 1.1 (verification document, Release 1.1
survivors). None of them changes an output that a port shows, so no test was added.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Mutant
     - Change, and why no test catches it
   * - 4
     - ``rtl/r1p1/bti_tracker.sv:382``, ``free_here`` of tracker entry 4 stuck at 0 in the
       waiter count. A free entry's count is read by nothing and the next allocation
       clears it (verification document, Mutant survivors).
   * - 11
     - ``rtl/r1p1/bti_core.sv:197``, bit 6 of the core's term count inverted. The walker
       takes the count a fixed 66 cycles after its load, where the two inversions cancel.
   * - 27
     - ``rtl/r1p1/bti_ops.sv:197``, the replayed member in the compare stage left out of
       ``replay_space``, which ``make replay-space-proof`` shows never changes an output.

Comparison and failure runs
---------------------------

``make bench-figures-r1p2`` ran both locked benches on the grade's RTL at 1.000 ns
(``bti_tb`` 12 runs in 2.5 s, ``bti_r1p1_tb`` 12 runs in 6.5 s, all passing) and compared
their ``workload`` and ``resident`` FIGURE lines with the bench of record's. All eight
lines were the same (7.66, 9.62, 4.00, 10.00). ``bti_r1p1_tb`` also printed the same
sustained figures as the bench of record. ``make bench-figures-r1p2-fail`` compared both
with the bench of record's workload run at seed 2, whose shared-atom interval is 9.83, and
failed as it must:

.. code-block:: text

   FIGURE remote_miss_interval_shared 9.62          FIGURE remote_miss_interval_shared 9.83          DIFFERS
   bench-figures: FAIL: 1 FIGURE lines differ
   PASS: both comparisons refused the workload run with another seed

Both targets together took 81 s.

Not run
-------

The gate-level runs, the power check, the goals check and the rest of sign-off were not
run, and neither was ``make ci``. ``workload_444`` ran with seed 1 only. The mutant output
comparison and the replay-space proof were not run again on the grade's RTL, which takes
the tracker, the core and the hold queues unchanged from release 1.1. Which run first
fails on each caught mutant was not looked at on this RTL, and ``workload_444`` was not run
by hand on the mutant builds.
