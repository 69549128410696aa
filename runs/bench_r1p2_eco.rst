Bench of record of release 1.2.1
================================

Release 1.2.1 changes how the parked-term queue releases its head, so that one remote atom
answered late no longer holds the records behind it for further round trips. Its limits
add two goals, the slow-atom cost at the 400- and 444-cycle round trips, each at most 1.05.
The bench of record, ``bti_r1p2_eco_tb``, runs every test of release 1.2's bench with the
same stimulus and checks and adds ``sustained_444``, which gives the second goal its
figures.

Bench
-----

The bench is a test patch, ``eco/r1p2/tb.patch``. ``make r1p2-eco-tb`` copies release 1.2's
top level to ``build/r1p2_eco/tb/bti_r1p2_eco_tb.sv`` and applies the patch there, which
also writes the new tester ``bti_slow_atom_tests.sv``. The locked benches in ``tb/`` are
not changed, and the new top instantiates their testers as they are. A copy is replaced
only when its content changes. Because ``design_r1p2_eco.json`` names these copies beside
the patched RTL, ``r1p2-eco-rtl`` makes them too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``bti_r1p2_eco_tb.sv``
     - Release 1.2's top level, renamed, with a fifth kind of tester that takes
       ``sustained_444`` and ``slow_atoms``
   * - ``bti_slow_atom_tests.sv``
     - The slow-atom tester on the harness of ``tb/r1p1/``: 512 dihedrals with one local
       and three fresh remote members, a step without slow atoms, then the same table
       with one atom in N answered after D cycles

``sustained_444`` runs at the 444-cycle round trip with one atom in 64 answered after 889
cycles and prints ``sustained_miss_interval_444`` and
``sustained_miss_interval_slow_atoms_444``. Besides the checks of every run (scoreboard,
handshakes, counters, watchdog), each step must dispatch all its terms with parked terms
in table order, request every remote atom exactly once and hold at most 68 terms. The test
fails when the unique-miss interval is above 8.6 cycles or the slow-atom cost is above
1.05. ``slow_atoms`` is the same procedure without bars, set by ``+round_trip``,
``+slow_rate`` and ``+slow_delay``. It is not in the bench and serves the run record
*Slow atoms on release 1.2.1*.

The test joins the run ``random:8,sustained_shared,sustained_444``, so the bench keeps
twelve runs. The cost figure at 400 cycles comes from the locked ``sustained`` test, which
already answers one atom in 64 after 800 cycles.

Runs
----

The runs below were made on the files of commit 5d6c000 with Verilator 5.046 on four
threads, the RTL from ``make r1p2-eco-rtl``.

.. code-block:: text

   make bench-figures-r1p2-eco
   signoff run <copy without [[extra_bench]]> --only lock,design,bench,coverage,mutants --out build/signoff_bench_alone/out -j 4
   signoff run signoff/bti_r1p2_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench -j 4

The first sign-off run used a copy of ``signoff/bti_r1p2_eco.toml`` under
``build/signoff_bench_alone/`` with the three extra benches taken out, so that it counts
the bench of record alone.

Results
-------

The bench built in 35 s and ran its twelve runs in 10.9 s of simulation, every one
passing. The longest run, ``alias,merge_offer``, took 1.70 s.

.. code-block:: text

   bti_r1p2_eco_tb: PASS test=workload in 0.53 s
       FIGURE remote_miss_interval 7.66
       FIGURE remote_miss_interval_shared 9.62
   bti_r1p2_eco_tb: PASS test=stalls,park_mid_fill,workload_444 in 0.67 s
       FIGURE remote_miss_interval 8.48
       FIGURE remote_miss_interval_shared 9.57
   bti_r1p2_eco_tb: PASS test=random:3,sustained in 1.04 s
       FIGURE sustained_miss_interval 7.66
       FIGURE sustained_miss_interval_slow_atoms 7.92
   bti_r1p2_eco_tb: PASS test=random:8,sustained_shared,sustained_444 in 1.21 s
       FIGURE sustained_miss_interval_shared 9.65
       FIGURE sustained_miss_interval_444 8.48
       FIGURE sustained_miss_interval_slow_atoms_444 8.78
   bti_r1p2_eco_tb: 12 runs in 10.9 s of simulation, logs in build/bench_r1p2_eco

.. list-table:: Figures of the bench of record
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2.1
     - Release 1.2
   * - ``remote_miss_interval``, 400 and 444 cycles
     - at most 8.6
     - 7.66, 8.48
     - 7.66, 8.48
   * - ``remote_miss_interval_shared``, 400 and 444 cycles
     - at most 10.13
     - 9.62, 9.57
     - 9.62, 9.57
   * - ``resident_dihedral_interval``, ``resident_dispatch_latency``
     - at most 4 and 10
     - 4.00, 10.00
     - 4.00, 10.00
   * - ``slow_atom_cost`` (7.92 / 7.66)
     - at most 1.05
     - 1.034
     - 3.013 (23.08 / 7.66)
   * - ``slow_atom_cost_444`` (8.78 / 8.48)
     - at most 1.05
     - 1.035
     - 2.025 (17.17 / 8.48)
   * - ``sustained_miss_interval_shared``
     -
     - 9.65
     - 9.65

The release 1.2 column is release 1.2's bench on its own RTL (run record *Bench of record
of the 1 GHz grade*) and, for the 444-cycle cost, ``make bench-r1p2-eco-fail``.

.. list-table:: Sign-off checks
   :header-rows: 1

   * - Check
     - Bench of record alone
     - With the three locked benches
   * - ``bench``
     - 16 of 16 items, 117 s
     - 16 of 16 items, 210 s
   * - ``coverage``
     - 100% of lines (1,066), 99.8% of branches (492 of 493), 124 s
     - the same, 236 s
   * - ``mutants``
     - 27 of 30 caught, 20 of 20 in control logic, 445 s
     - the same, 477 s

The branch left out is the else arm of ``owner`` in ``bti_park.sv`` line 209, which reads
a tag of 54 or more. It belongs to the park's release checks, which only assertions read.
The mutant check proved two mutants equivalent, set one aside and redrew 19 others by its
rules. The survivors are release 1.2's three (run record *Bench of record of the 1 GHz
grade*, Survivors): the waiter count of a free tracker entry, bit 6 of the core's term
count, and the replay queue's room check. No mutant of the default draw falls in the new
release rule.

Mutants of the release rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the draw leaves the new logic out, four mutants of it were written by hand and
run through ``tests/mutants/mutate.py`` against the twelve runs (case file and logs in
``build/bench_r1p2_eco_hand/``, not committed). Two of them were run again with
``+verilator+noassert``, as the mutant check sees the RTL without assertions.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Result
   * - Owner compare left out of ``member_clear`` (release 1.2's rule)
     - Caught by ``sustained_444`` alone: slow-atom cost 2.025. ``sustained`` prints 23.08
       and passes, because that figure has no bar in the locked test.
   * - ``head_owned`` of every entry stuck at 0
     - Caught in every run by ``park_release_unfilled``, and without assertions by a step
       that stalls or the watchdog
   * - ``alloc_position`` one record late
     - Caught in every run by ``replay_missed``, and without assertions by a stalled step
   * - ``alloc_position`` without ``write_enable``
     - Survives: every run passes and prints the same figures

The last survivor changes the owner only for an allocation made in the cycle in which a
record is written. No run of the bench reaches a case in which this moves a release, and
no proof was run to show whether one exists.

Locked benches and the comparison
---------------------------------

``make bench-locked-r1p2-eco`` ran the release 1.0 bench (``bti_tb``, runs of
``design.json``, 2.7 s), release 1.1's bench of record (``bti_r1p1_tb``, 7.8 s) and release
1.2's (``bti_r1p2_tb``, 10.4 s) on the new RTL at 1.000 ns, every run passing. The
sign-off configuration runs the same three benches as ``[[extra_bench]]`` entries.
``make bench-figures-r1p2-eco`` then compared the bench of record's FIGURE lines with each
locked bench, test by test, over every test that prints figures and runs once in that
bench: ``workload`` and ``resident`` against ``bti_tb``, these and ``sustained`` and
``sustained_shared`` against ``bti_r1p1_tb``, and these and ``workload_444`` against
``bti_r1p2_tb``. All 20 lines were the same.

``make bench-figures-r1p2-eco-fail`` compared each locked bench with the bench of
record's workload run at seed 2 (shared-atom interval 9.83), and each of the three
comparisons failed as it must. ``make bench-r1p2-eco-fail`` ran ``sustained_444`` on
release 1.2's RTL, where it failed with ``slow-atom cost 2.025, above 1.05``.

Cycle account
-------------

``make cycle-count-r1p2-eco`` counted the workload streams of the bench of record at both
round trips (commit 1aedaff). The probe passed and gave the bench's figures: 7.66 and 9.62
cycles per request at 400 cycles, 8.48 and 9.57 at 444. ``make cycle-count-fail-r1p2-eco``
refused the wrong instance, the miscounted class and release 1.1's tracker and
parked-term queue faults moved to the patched copies. The probe models release 1.1's
release rule, so it has no fault of the new rule, and the workload streams have no slow
atom for the two rules to differ on.

Not checked
-----------

The bench was not run on a netlist. The gate-level, timing and layout checks of the level
were not part of these runs.
