Release 1.2
===========

Release 1.2 adds ``bti_r1p2``, the 1 GHz grade of release 1.1 (run records *Trial layout
of the 1 GHz grade* and *Layout of the 1 GHz grade*). This record gives the release run of
``make signoff``, which rebuilds every level from a clean checkout and runs the sign-off
command on each with the release bars.

What ran
--------

A clean clone of commit 327af33 (the recorded run's figures committed, documents changed
after it only) was made beside the lock and built with an empty environment and a new
home folder:

.. code-block:: text

   env -i PATH="$PATH" HOME=/tmp/rel_home TERM=dumb TMPDIR=/tmp make signoff

The run took 109 minutes at eight threads. A clean-clone run of ``make ci``
(commit ce1c67b, the same sources) ran beside it for its first 23 minutes.

Results
-------

.. code-block:: text

   frozen_digest: PASS: all 3 views as frozen
   SIGNOFF PASS bti: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bti_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ECO check: PASS
   SIGNOFF PASS bti_r1p1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bti_r1p2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict at the release bars
     - Record compared
     - Final DEF
   * - ``bti``
     - SIGNOFF PASS, 29 checks
     - 19 of 19 figures
     - as the frozen digests
   * - ``bti_eco``
     - SIGNOFF PASS, 30 checks
     - 19 of 19
     - rebuilt by the ECO script
   * - ``bti_r1p1``
     - SIGNOFF PASS, 30 checks
     - 22 of 22
     - SHA-256 beginning ba22de7e, as release 1.1
   * - ``bti_r1p2``
     - SIGNOFF PASS, 30 checks
     - 22 of 22
     - SHA-256 beginning e03c098d, as the recorded run

Every level's own checks passed in the same run: the frozen block's digests and their
failing case, the clock report, the timing under the scaled capacitance, the drop
analysis, the scan shift, the reset check, the cell counts and the surviving mutants'
outputs for release 1.0; the ECO's banned-cell, changed-cell and macro checks; and for
releases 1.1 and 1.2 the banned cells and their planted case, the SLVT share (1.3% for
the grade), the floorplan check, the scan shift through every chain, the reset check of
release 1.2, both equivalence proofs and the comparison of the benches' figures.

Releases 1.0 and 1.1 came out as before with release 1.2 in the repository, although the
hooks that the grade added to are shared: the grade's scan order by clock gate is asked for
by a setting of its own, and every other change is a new file or a setting of the grade.

Not run here: ``make handoff`` for the levels (run in the working checkout, run record
*Layout of the 1 GHz grade*) and the protocol models.
