Bench of record of release 1.1
==============================

Release 1.1 was judged at the release bars by the release 1.0 bench, ``bti_tb``, which
tests none of its new scheduling. It caught 23 of the 30 mutants that the mutant check
draws on the revised RTL, against a bar of 26, while the scheduling bench and the victim
and hold-queue bench, as extra benches, brought the count to 27 outside a release. The
tests of all three benches now run in one testbench, ``bti_r1p1_tb`` in ``tb/r1p1/``,
which ``design_r1p1.json`` names (verification document, Release 1.1 bench of record).
These runs were made on the RTL of release 1.1 at commit 1e4503d, with Verilator 5.046.

Structure
---------

Each test runs on a tester module, the unit's inputs reach it through a multiplexer in
the top, and the tester's clocks start with the test. The first build had a tester
instance for each test of a run, so that every test started from fresh models. Only the
first test of each run passed, and every later one hung in its power-up at the ring
clock. The simulator binds a class declared in a module to the first instance of that
module, so the second tester's procedures waited on the first tester's clock, which had
stopped. A small case with two instances showed the same. Turning the class methods into
module tasks cured it but took the build of one tester from 13 s to 15 minutes (29 MB of
generated code against 8 MB), as the verification document warns. The bench therefore
has one instance of each tester module, and a run holds one test of the release 1.0
bench, at most two scheduling tests (two modules with one body) and one victim test.

``tb/r1p1/bti_base_tests.sv`` repeats the monitors, scoreboard and procedures of
``tb/bti_tb.sv`` (about 1,700 lines, which the duplicate finder lists), with the port
list, the clocks and ``run()`` changed. The release 1.0 bench is locked and holds them in
a module of its own, so the two cannot share one file. It will not change.

Results
-------

``make bench-r1p1`` ran the twelve runs in 7.1 s of simulation after a 16 s build, every
one passing. The lines that each of the 30 tests printed were compared with those of the
same test and seed in its own bench (``bti_tb``, and the scheduling and victim benches at
commit 04bea34), leaving out the bench's verdict lines. All 30 were the same, cycle counts
and counter values included, so the tests drive the same inputs in the same cycles as
before.

.. code-block:: text

   bti_r1p1_tb: PASS test=workload in 0.32 s
       FIGURE remote_miss_interval 8.51
       FIGURE remote_miss_interval_shared 9.93
   bti_r1p1_tb: PASS test=resident,tracker_starve,victim_tentative in 0.38 s
       FIGURE resident_dihedral_interval 4.00
       FIGURE resident_dispatch_latency 10.00
   bti_r1p1_tb: PASS test=random:3,sustained in 0.71 s
       FIGURE sustained_miss_interval 8.51
       FIGURE sustained_miss_interval_slow_atoms 8.80
   bti_r1p1_tb: PASS test=random:8,sustained_shared in 0.37 s
       FIGURE sustained_miss_interval_shared 10.07

The ``sustained`` tests printed their intervals as ``remote_miss_interval`` and
``remote_miss_interval_shared`` in their own bench. Their shared-atom interval (10.07)
covers other requests than the workload's (9.93), and the goals bind the worst figure of
each name over all runs, so they now print under names of their own.

The sign-off command's function checks were run on a copy of ``signoff/bti_r1p1.toml``
without its extra bench, so that the bench of record counts alone as at a release
(``--release`` runs every check and cannot be limited with ``--only``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``design``
     - 14 of 14 items
     - 31 s
   * - ``bench``
     - 16 of 16 items
     - 60 s
   * - ``coverage``
     - 100% of lines (1,056) and of branches (489)
     - 63 s
   * - ``mutants``
     - 27 of 30 caught, 20 of 20 in control logic (2 proved equivalent, 1 set aside)
     - 328 s
   * - ``gatesim`` (``signoff/bti_r1p1.toml``)
     - 24 of 24 items: every run on the synthesized and the final netlist from three
       random starts and from all ones
     - 405 s

The check caught 39 of the 47 caught mutants in run
``resident,tracker_starve,victim_tentative``. The survivors are the three that the extra
benches left before:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Mutant
     - Change
   * - 4
     - ``rtl/r1p1/bti_tracker.sv:382``, ``free_here`` of tracker entry 4 stuck at 0 in the
       waiter count. Known from release 1.0 (verification document, Mutant survivors).
   * - 11
     - ``rtl/r1p1/bti_core.sv:197``, bit 6 of the core's term count inverted. Known from
       release 1.0.
   * - 26
     - ``rtl/r1p1/bti_ops.sv:197``, the replayed member in the compare stage left out of
       ``replay_space``, which ``make replay-space-proof`` shows never changes an output.

Comparison and failure runs
---------------------------

``make bench-figures`` ran both benches on release 1.1 and compared the FIGURE lines of
their ``workload`` and ``resident`` tests. All four lines were the same (8.51, 9.93, 4.00,
10.00). ``make bench-figures-fail`` compared the release 1.0 bench's workload run with the
new bench's at seed 2 and failed as it must:

.. code-block:: text

   FIGURE remote_miss_interval_shared 9.93          FIGURE remote_miss_interval_shared 9.82          DIFFERS
   bench-figures: FAIL: 1 FIGURE lines differ
   PASS: the comparison refused the workload run with another seed

``make bench-r1p1-fail`` built the bench on the two planted faults of the earlier benches.
``release_backpressure`` reported a parked term out of table order, and ``victim_lru`` an
atom requested twice that must be requested once. ``make ci`` on a clean clone of commit
1e4503d, with an empty environment and HOME, passed in 1,224 s while a sign-off run used
eight of the machine's threads beside it.

Not run
-------

The scheduling bench's extra seeds (1 to 8 of each test) were not repeated in the new
bench. A test that shares a run starts with the RAM contents and data registers that the
test before left, which no test relies on. This was seen only through the passing runs
and the gate-level runs from random starts.
