Scheduling bench on release 1.0 and on the revised scheduling
=============================================================

The scheduling bench (verification document, Scheduling bench) was run with
``make sched-bench`` on the RTL of ``design.json`` (release 1.0) and on a design file in
``build/`` that takes ``sequencer``, ``lookup``, ``tracker``, ``ops``, ``cache`` and
``core`` from ``rtl/r1p1/`` of the RTL branch at commit 32c47fa and the rest from
``rtl/``. Both used Verilator 5.046 at two threads. ``make sched-bench-fail`` was run on
release 1.0. The next commit of the RTL branch, 69ecb96, removes unused signals, and every
run printed on it exactly what it printed on 32c47fa.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Release 1.0
     - Revision 32c47fa
   * - ``tracker_starve``
     - Pass, 64 fills skipped, 48 tags
     - Pass, 64 fills skipped, 48 tags
   * - ``release_backpressure``, seeds 1 and 2
     - Pass, dispatch held up to 777 cycles
     - Pass, dispatch held up to 782 cycles
   * - ``fill_release``
     - Pass, 3 fills skipped, 13 of 40 second lookups within 10 cycles of the response
     - Pass, 18 fills skipped, 14 of 40
   * - ``merge_offer``
     - Pass, 13.6k to 14.0k cycles per step
     - Pass, 13.6k cycles in step 3, 21.8k to 27.0k in steps 4 to 6
   * - ``park_mid_fill``
     - Pass, 58 and 57 fills skipped
     - Pass, 60 and 60 fills skipped
   * - ``park_full``
     - Pass, at most 49 terms held
     - Pass, at most 49 terms held
   * - ``bad_burst``
     - Pass, 67 bad responses, all dropped
     - Pass, 65 bad responses, all dropped
   * - ``reset_burst``
     - Pass, both step starts ignored before the sweep, then taken
     - Pass
   * - ``stamp_change``
     - Pass, the start posted early taken at the second post, the one posted at the last
       term at the first, 219 cycles after it
     - Pass, the same, 223 cycles after it
   * - ``sustained``
     - Fail, 10.931 cycles per miss (bar 8.6)
     - Pass, 8.511
   * - ``sustained_shared``
     - Pass, 10.746 (bar 11.33)
     - Pass, 10.150
   * - All twelve
     - 11 of 12, 2.0 s of simulation, 19 s with the build
     - 12 of 12, 3.2 s of simulation, 21 s with the build

Release 1.0 fails ``sustained`` as expected, because its interval is the gap that release
1.1 is to close::

    unique misses: 1536 requests, 10.931 cycles each between requests 256 and 1280, the bar is 8.60
    ERROR: remote-miss interval 10.931 cycles, above 8.60 (cycle 20375, 22657000)

Every run other than ``sustained`` also passed with seeds 1 to 8 on release 1.0 and on
32c47fa.
``make sched-bench-fail`` passed in 18 s: on the RTL copy whose dispatch ignores buffer
age, ``release_backpressure`` reported ``parked term 6 dispatched after parked term 7``
first, at cycle 1813.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (run, seed 1)
     - Release 1.0
     - Revision 32c47fa
   * - ``remote_miss_interval`` (``sustained``)
     - 10.93
     - 8.51
   * - Wait of a tag from its response to its next request, 10th, 50th and 90th percentile
     - 20, 132, 132
     - 12, 12, 15
   * - Longest gap between requests 256 and 1,280
     - 113
     - 258
   * - ``remote_miss_interval_shared`` (``sustained_shared``)
     - 10.75
     - 10.15
   * - The same for seeds 1 to 12
     - 10.75 to 11.88
     - 10.10 to 10.30, lower for every seed
   * - ``remote_miss_interval_slow_atoms`` (``sustained``, one atom in 64 after 800 cycles)
     - 10.45
     - 34.16

The shared stream of ``bti_tb`` gives 11.33 on release 1.0. This bench draws another order
of members, which moves the figure by up to a cycle.

Findings on the revision
------------------------

A late answer stops the revised walk. With one remote atom in 64 answered after 800 cycles
(``sustained``, seed 1, step stamp 3 from cycle 16598), the revision sends a request every
34.16 cycles where release 1.0 sends one every 10.45. The step takes 51,159 cycles and
holds up to 49 terms at once (release 1.0 up to 30), the 90th percentile of a tag's wait
after its response is 1,284 cycles, and one gap between requests lasts 809 cycles.

A scratch copy of the bench, not committed, read the parked-term queue and the tracker at
every cycle of that step. The head of the queue was held 45,498 cycles by members whose
tracker entry had been freed and allocated to another atom twice since the park, so that
its one-bit generation read as unchanged and the entry as pending, and 798 cycles by
entries still pending for its own atoms. On release 1.0 the first figure was 0 cycles in
both steps. The revised walker runs ahead until the 48 parked slots are taken, so parks
outlast two lives of an entry and the wait repeats. The specification says that the head
is released when an entry "has been freed and allocated again since the park".
The same wait slows ``merge_offer`` from step 4 on, where a held response starts it.

Both designs credit 48 parked slots, not the 64 records of the queue, so ``park_full``
holds at most 49 terms at once (``NOTE: at most 49 terms were held at once``). In the
revision the walker no longer waits for four tracker credits, so this limit is the one it
meets in ``merge_offer`` and in the step with late answers.

No run failed on the revision, and no assertion fired.

The revision with a fix removed
-------------------------------

The revision holds off a fill while a walker term's tentative waiter is queued on the
armed entry (``fill_tentative`` in the arm check), and at CHOOSE it leaves out every way
with a pin increment still queued (``way_held_q``). To see whether the bench notices
these faults, scratch copies of 69ecb96, not committed, were built with one fix removed
each and run with ``run_bench.py --src``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy of 69ecb96
     - Runs that failed, first report
   * - Arm check without ``fill_tentative``, and its assertion removed
     - ``release_backpressure`` (16,504 ns), ``fill_release`` (4,669 ns) and
       ``stamp_change`` (4,863 ns), each on ``waiter_on_free_entry`` in the tracker.
       ``merge_offer`` passed.
   * - CHOOSE leaves out only ways with a tentative pin increment
     - ``park_mid_fill``, ``replay_missed`` at 6,679 ns
   * - CHOOSE leaves out no way with a queued pin increment
     - ``park_mid_fill``, ``replay_missed`` at 1,657 ns

Every other run passed on each copy. ``park_mid_fill`` finds the park in
the middle of a fill. The merge onto an armed entry is found by three of the general runs,
not by ``merge_offer``, which reaches that window in few pairs.

What the runs reached
---------------------

``merge_offer`` and ``park_mid_fill`` print where each timed lookup fell, counted from the
term's first local read plus two cycles. A lookup that the walker issues after waiting w
cycles for an entry comes w cycles later than that.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Pairs
     - Release 1.0
     - Revision 32c47fa
   * - ``merge_offer``, written fills: lookup at most 3 cycles after the response, where
       a wait of 3 minus that distance meets the fill's offer
     - 15 of 32
     - 7 of 32
   * - ``merge_offer``, skipped fills: lookup from 26 cycles before to 4 after the earlier
       waiter's replay read, where a wait of 4 minus that distance meets the offer
     - 9 of 28
     - 3 of 28, 24 more than 26 cycles before it
   * - ``park_mid_fill``: the fill's response 2 or 3 cycles after the first local read,
       which arms the fill in the cycle of the park when the walker does not wait
     - 64 of 120
     - 42 of 120, 36 responses before the read

On the revision the pairs of ``merge_offer`` lost their timing from the middle of step 3
on, where the wait described above set in, so at most three pairs can have met the
skipped-fill case.

Shared harness
--------------

The scheduling bench and the victim and hold-queue bench repeated about 900 lines of
harness (the unit, its models, port monitors, scoring, and the register, load and step
procedures). At commit 9cdeeb3 both include ``tests/sched/bti_harness.svh`` and keep only
their own checks and runs, which takes the two files from 3,045 lines to 2,173.

``make sched-bench`` and ``make mutant-bench`` with ``DESIGN_JSON=design_r1p1.json`` ran
at four threads before and after the change, and every one of the 18 run logs came out the
same apart from the ``$finish`` line's file and the wall and processor times. The failure
runs still report their bad designs::

   sched-bench: PASS: the bad design was reported
   mutant-bench: PASS: the bad design was reported

The sign-off command's function checks on the new files (``signoff run
signoff/bti_r1p1.toml --only design,bench,coverage,mutants -j 4``) gave the recorded
figures: coverage 100% of lines (1056 of 1056) and branches (489 of 489), mutants 27 of
30 over all modules (survivors 4, 11 and 26) and 20 of 20 in control logic, SIGNOFF
PARTIAL. The layout, gate-level and release checks were not repeated for this change,
which touches no RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (bdb53f0)
     - After (9cdeeb3)
   * - Lines of the two benches and the harness
     - 3,045
     - 2,173
   * - Runs passed, scheduling and victim benches
     - 12 and 6
     - 12 and 6, logs unchanged
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants, all modules and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Pairs that the duplicate finder lists in ``tests/sched``, largest
     - 3, 177 lines
     - 3, 14 lines

The before figures of coverage and mutants are those of the recorded run
(runs/layout_r1p1.rst).

Not checked
-----------

- The latency of a term that waits inside the unit after its table read, which the ports
  show only through the first local read.
- Gate-level runs, coverage and mutants of this bench, and any revision after 69ecb96.
- The cause of the slowdown was read from internal state in a scratch bench, and no fix
  was tried.
