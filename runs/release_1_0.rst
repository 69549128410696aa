Release 1.0
===========

Release 1.0 was rebuilt and signed off from a clean checkout of commit 9e102ec in a folder
of its own, where the lock check could compare the locked limits, with an empty home
folder and the pinned thread counts.

The first pass of ``make signoff`` (13.5 minutes up to the first sign-off run) rebuilt the
frozen block, checked its digests and the digest check's failure run, and ran the
project's own scripts:

.. code-block:: text

   PASS bti.def: 781a7684d81b536d as frozen
   PASS bti.gds: fab73bd8ff817555 as frozen
   PASS 6_final.v: 72d6deea78c64699 as frozen
   frozen_digest: PASS: all 3 views as frozen
   PASS: the frozen check refused the changed digest
   PASS: scan shift
   cell_report: PASS: SLVT share 2.4% is within 28%
   PASS: every mutant as expected (waiters4 equal, count6 equal, table1 equal, waiter18 differ)

The sign-off command then refused to record and apply the release bars in one run
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``). The ECO's figures were recorded by a run of their own (``signoff run
signoff/bti_eco.toml --record``, SIGNOFF PASS bti_eco, commit 6b7bc67), ``make signoff``
was changed to apply the release bars alone, and the same checkout was brought to commit
6b7bc67, which changed only ``runs/signoff.csv``, ``mk/signoff.mk`` and documents. ``make
signoff-bti signoff-eco`` then ran both levels with ``--release`` (36 minutes):

.. code-block:: text

   signoff run signoff/bti.toml --release --out build/signoff/bti -j 8
   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bti: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bti_eco.toml --release --out build/signoff/bti_eco -j 8
   PASS  frozen       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bti_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS banned: no banned master among 145893 instances and 58593 netlist cells
   PASS changes: 1722 changed (701 resized, 731 swapped, 0 moved, 290 added, 0 removed; 491 stand
        elsewhere); limit 2979 = 1230 banned + 3% of 58303 standard cells
   PASS macros: 9 macros in place and orientation

The ECO rebuilt in the clean checkout wrote the same patch files as the committed ones.
The figures of both runs agreed with ``runs/signoff.csv``, so the targets table of the
README holds for this release. The hand-off views of both levels were written by ``make
handoff`` on the same databases in the working checkout, and every view check passed.

Not repeated in the clean checkout: the hand-off views, and ``make ci`` (run on its own
clean clone, ``ci: PASS`` in 7.6 minutes).
