Release 1.1.1
=============

Release 1.1.1 gives ``bti_r1p1`` its own testbench of record, ``bti_r1p1_tb``
(``runs/bench_r1p1.rst``). The RTL, the constraints and the three layouts are those of
release 1.1.

Recorded run
------------

``make signoff-r1p1 SIGNOFF_FLAGS=--record`` was run at eight threads in a checkout of
commit 1e4503d beside the lock, with only documents changed after it. The layout came
from the same session's build of that commit's sources, whose RTL, constraints and flow
are those of commit 04bea34. Its final DEF has the SHA-256 beginning ba22de7e, as in the
recorded run of release 1.1. The level's own checks passed, and ``make bench-figures``
found the same workload and resident figures in both benches. The sign-off command read
SIGNOFF PASS, and its figures were committed to ``runs/signoff.csv`` in 783562e.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 745 s
   PASS  power        4 of 4 items passed, 1087 s
   PASS  gatesim      24 of 24 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1615 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bti_r1p1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``layout_r1p1``)
     - Release 1.1.1
   * - ``bench_remote_miss_interval``
     - 8.51
     - 8.51
   * - ``bench_remote_miss_interval_shared``
     - 9.93
     - 9.93
   * - ``bench_resident_dihedral_interval``, ``bench_resident_dispatch_latency``
     - 4, 10
     - 4, 10
   * - ``bench_sustained_miss_interval``, ``_shared``, ``_slow_atoms``
     -
     - 8.51, 10.07, 8.8
   * - Setup and hold slack
     - +92.3 ps, +7.4 ps
     - +92.3 ps, +7.4 ps
   * - ``power_mw``
     - 57.7406
     - 57.7342
   * - Mutants (all, control)
     - 27 and 20 with the extra benches
     - 27 and 20, with the release 1.0 bench as the extra bench

Power moved by 0.01%. The workload run applies the same stimulus in the same cycles, but
it ends a few clock cycles later, while the tester's clocks run down, which is the likely
cause. This was not traced further.

The run was made with a clean clone running ``make ci`` beside it on eight threads, so its
check times are longer than the release 1.1 record's.

The run's report also gives the figures of release 1.1 that the README takes from it:

.. code-block:: text

   ir drop/VDD 1.028 % (at most 2), 7.2 mV at core.park.banks[1].records.macro
   ir drop/VSS 1.1203 % (at most 2), 7.84 mV at core.park.banks[0].records.macro
   lvs shorts 0 shorts
   lvs opens 0 of 61755 nets open
   slack setup/shift/SS 0.40869 ns (at least 0), ring_station.snap_index[1] to config_registers.snap_data[15]
   slack hold/shift/FF 0.007409 ns (at least 0), core.tracker.entries[24].data_here[89] to core.tracker.entries[22].data_here[95]

Release run
-----------

``make signoff`` was run from a clean clone of commit 783562e beside the lock, with an
empty environment and home folder and the pinned thread counts. It rebuilt all three
levels in 4,831 s (81 minutes), with a ``make ci`` of another clean clone running beside
it for its first 15 minutes, and exited 0.

.. code-block:: text

   frozen_digest: PASS: all 3 views as frozen
   SIGNOFF PASS bti: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bti_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   bench-figures: PASS
   PASS  frozen       4 of 4 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bti_r1p1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the mutant check of ``bti_r1p1`` counted ``bti_r1p1_tb`` alone: 27 of
30 caught (2 proved equivalent, 1 set aside) and 20 of 20 in control logic, with coverage
at 100% of 1,056 lines and 489 branches. Every figure agreed with ``runs/signoff.csv``.
Release 1.1's final DEF came out with the SHA-256 beginning ba22de7e, as in its recorded
run, and the frozen block matched its digests. The failure cases in the log (a changed
frozen digest, a mutant edit with missing text, the ECO's bad copies) failed as they must.

A first start of this run, from a clone outside the project's parent folder, was stopped
during the frozen block's rebuild, before any sign-off check, because the lock check
compares the project with the locked files beside it and would have failed there.

``make ci`` on a clean clone of commit 70ce9c5 with an empty environment and home folder
passed in 868 s.
