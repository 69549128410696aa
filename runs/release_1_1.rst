Release 1.1
===========

``make signoff`` was run from a clean clone of commit 68e639b, in a folder where the lock
check could compare the locked limits, with an empty home folder and the pinned thread
counts. It rebuilt all three levels and took 72 minutes. The two levels of release 1.0
passed at the release bars as before. Release 1.1 passed every check but the mutant check,
which the release bars judge on the locked bench alone.

Release 1.0 after the revision
------------------------------

The revised units are new files in ``rtl/r1p1/``, and ``design.json`` still lists the
frozen ones. ``make frozen`` therefore rebuilt the frozen block byte for byte with release
1.1 in the repository, first in the working checkout at commit b1cfcee, after the design
file of release 1.1 had taken the revised units (4a300d9), and again in this run:

.. code-block:: text

   PASS bti.def: 781a7684d81b536d as frozen
   PASS bti.gds: fab73bd8ff817555 as frozen
   PASS 6_final.v: 72d6deea78c64699 as frozen
   frozen_digest: PASS: all 3 views as frozen
   PASS: the frozen check refused the changed digest
   PASS: every mutant as expected (waiters4 equal, count6 equal, table1 equal, waiter18 differ)

   SIGNOFF PASS bti: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS changes: 1722 changed (701 resized, 731 swapped, 0 moved, 290 added, 0 removed;
        491 stand elsewhere); limit 2979 = 1230 banned + 3% of 58303 standard cells
   PASS macros: 9 macros in place and orientation
   SIGNOFF PASS bti_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both levels' figures agreed with ``runs/signoff.csv`` (``record`` passed on each).

A first attempt of this run, from commit e38d1dc, failed in the frozen block's sign-off
when the machine's disk filled with build folders of earlier work: the timing checks
stopped with ``no space left on device`` and the coverage check lost a bench log. Nothing
in the repository caused it. The folders were removed and the run was started again from a
new clone, as recorded here.

Release 1.1 at the release bars
-------------------------------

The level's layout came out with the same final DEF as in its recorded run (SHA-256
beginning ba22de7e), and its own checks passed. The sign-off command passed the lock, the
``frozen`` check against the frozen block's DEF, the record and 26 other checks, and
failed the mutants:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 800 s
   FAIL  mutants      1 of 2 items passed, 987 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent,
           1 set aside)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL bti_r1p1 (not signed off): 29 passed; failed: mutants; not applicable:
   antenna, rebuilt, levels, faults

At the release bars the extra benches do not count, so the locked bench's twelve runs
alone judge the mutants drawn on the revised RTL. They catch 23 of 30, as the victim and
hold-queue bench's record shows (*Tests for the surviving mutants of release 1.1*). With
the scheduling bench and the victim and hold-queue bench the same draw gives 27 of 30,
which the level's recorded run counts (*Sign-off of release 1.1*, SIGNOFF PASS). The
locked bench cannot be changed, and the draw and the design must not be changed to remove
a survivor, so the item stays open in ``signoff/pending``.

Not repeated in this run: ``make ci``, which passed on clean clones of commit 63160d8 in
12.1 minutes, of commit d217980, with an empty environment and home folder, in 10.9
minutes, and of commit aefec09, with the shared harness of the two release 1.1 benches, in
12.4 minutes, and the hand-off views, which ``make handoff HANDOFF_LEVEL=bti_r1p1`` wrote
in the working checkout with every view check passing.
