Reset mends
===========

Four faults around resets lay in RTL that every level uses. This record gives their
causes, the mends, and the runs that built and signed off each level again.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Cause
   * - A term load taken at the edge that starts a core reset is never written.
     - ``tload_ready`` was a register cleared by ``rst``, so it stayed high in the first
       reset cycle while the same edge cleared the load's capture registers.
       ``lrd_resp_ready`` and ``presp_ready`` were built the same way.
   * - Answers to reads and requests made before a core reset fill entries of a later step.
     - The local read queue cleared its pointers at the reset and forgot the reads that the
       memory had taken. The tracker took any response whose tag, atom and stamp matched a
       pending entry, even one whose request had not been sent.
   * - A ring reset that ends in mid-frame misframes the ring and posts data words as
       writes.
     - The station cleared ``expect_data`` at the reset and decoded the first word after
       it as a header.
   * - A core reset during a snapshot reloads ``snap_data`` while the ring station may be
       sampling it.
     - The reset cleared ``snap_ack``, and the data loaded whenever the synchronized
       request was high and the acknowledge low.

Mends
-----

The six handshake outputs are gated by a tenth copy of the core reset. A first form used
each unit's own reset copy, and synthesis then named the path from the tracker's reset
copy through its tree to ``preq_valid`` as the latest of the block. The tracker counts
requests, fills and dropped answers a cycle late, because the count of outstanding
requests on ``preq_ready`` and the tag compare were the latest paths of the next
synthesis (``outstanding_q[7]``, 6 ps short in the kit update's ECO before repair).

The ring station first waited for an empty slot after every reset. The locked unit test of
the ring station and the configuration then failed 1,008 of its checks, because it sends a
frame in the first ring cycle after the reset, which the requirements ask to be served. An
empty slot in the last reset cycle now counts, so only a reset whose last slot held a word
waits for the next gap.

The snapshot mend first kept the acknowledge through a core reset. The locked unit test
treats an acknowledge in a reset cycle as a fault, so the acknowledge is cleared as before
and the core records instead that it has taken the snapshot for the raised request.

Checks on the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends
     - With the mends
   * - Release 1.0 bench, ``ring_reset``, seeds 1 to 100, locked ring host
     - 94 of 100 (21, 25, 34, 35, 61, 90 fail)
     - 100 of 100
   * - Reset bench, ten runs, release 1.2 (``make bench-reset-fail``, ``make bench-reset``)
     - 0 of 10
     - 10 of 10, and at releases 1.0, 1.1 and 1.2.1
   * - Locked benches: release 1.0 on ``design.json``, release 1.1 on ``design_r1p1.json``,
       release 1.2.1's on its own RTL
     - 12 of 12 each
     - 12 of 12 each
   * - Locked unit test of the ring station and the configuration (``make unit``)
     - 1,038 passed
     - 1,038 passed

Layouts
-------

Each flow ran at eight threads from its committed settings, with no change of setting.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow WNS
     - Edges over capacity, last global route
     - Router violations
   * - ``bti`` (frozen block's flow)
     - +60.8 ps
     - 2 (2 as released)
     - 0
   * - ``bti_r1p1``
     - +58.8 ps
     - 13 (82 as released)
     - 0
   * - ``bti_r1p2``
     - +48.2 ps
     - 0, with 7 after the first route
     - 0

The kit update's ECO on the new frozen block changed 1,447 cells: 801 swapped, 357 resized
and 289 added by the repair. Release 1.2.1's ECO on release 1.2's new layout placed a
patch of 432 registers and 669 other cells (1,101 in all) and 469 repair cells, moved,
resized and removed no start cell, and rerouted 2,392 nets against 3,055. Its incremental
global route left 38 edges over capacity after the repair and 13 after three further
passes (1 on the layout before the mends), all with free tracks, and detailed routing ended
with no violation. ``signoff/pending`` gives the figure.

Sign-off
--------

Each level ran its ``make signoff-*`` target with ``SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=8``: the level's own checks, the benches' figures where the level has them,
and the sign-off command, one level at a time. The runs are named
``reset_mends_LEVEL_record`` in ``runs/runs.csv``.

.. code-block:: text

   SIGNOFF PASS bti: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bti_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ECO check: PASS
   SIGNOFF PASS bti_r1p2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bti_r1p2_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bti_r1p1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bti``
     - ``bti_eco``
     - ``bti_r1p1``
     - ``bti_r1p2``
     - ``bti_r1p2_eco``
   * - Sign-off with ``--record``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, func, SS
     - +73.3 ps
     - +32.8 ps
     - +67.9 ps
     - +59.8 ps
     - +44.1 ps
   * - Hold slack, worst mode, FF
     - +7.5 ps
     - +10.2 ps
     - +6.7 ps
     - +8.2 ps
     - +9.8 ps
   * - Placed cells (synthesized)
     - 57,529 (47,598)
     - 57,818 (47,598)
     - 60,747 (50,998)
     - 60,056 (50,258)
     - 61,626 (51,730)
   * - Standard-cell area
     - 9,995 um2
     - 10,046 um2
     - 10,302 um2
     - 10,772 um2
     - 11,052 um2
   * - Power at the workload
     - 56.0 mW
     - 56.2 mW
     - 57.3 mW
     - 64.2 mW
     - 64.4 mW
   * - Static IR drop, worst rail
     - 1.12%
     - 1.12%
     - 1.12%
     - 1.24%
     - 1.24%
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
     - 100% and 99.8%
   * - Mutants, overall and control
     - 90% and 100%
     - 90% and 100%
     - 90% and 100%
     - 90% and 100%
     - 90% and 100%
   * - Remote-miss interval, 400 cycles, unique and shared
     - 10.93 and 11.33
     - 10.93 and 11.33
     - 8.51 and 9.93
     - 7.66 and 9.62
     - 7.66 and 9.62
   * - Resident dihedral interval and dispatch latency
     - 4 and 10 cycles
     - 4 and 10 cycles
     - 4 and 10 cycles
     - 4 and 10 cycles
     - 4 and 10 cycles
   * - Slow-atom cost at 400 and 444 cycles
     - 
     - 
     - 
     - 
     - 1.034 and 1.035

   * - Figure
     - ``bti``
     - ``bti_eco``
     - ``bti_r1p1``
     - ``bti_r1p2``
     - ``bti_r1p2_eco``
   * - Sign-off with ``--record``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - not run
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, func, SS
     - +73.3 ps
     - +32.8 ps
     - not run
     - +59.8 ps
     - +44.1 ps
   * - Hold slack, worst mode, FF
     - +7.5 ps
     - +10.2 ps
     - not run
     - +8.2 ps
     - +9.8 ps
   * - Placed cells (synthesized)
     - 57,529 (47,598)
     - 57,818 (47,598)
     - not run
     - 60,056 (50,258)
     - 61,626 (51,730)
   * - Standard-cell area
     - 9,995 um2
     - 10,046 um2
     - not run
     - 10,772 um2
     - 11,052 um2
   * - Power at the workload
     - 56.0 mW
     - 56.2 mW
     - not run
     - 64.2 mW
     - 64.4 mW
   * - Static IR drop, worst rail
     - 1.12%
     - 1.12%
     - not run
     - 1.24%
     - 1.24%
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
     - not run
     - 100% and 100%
     - 100% and 99.8%
   * - Mutants, overall and control
     - 90% and 100%
     - 90% and 100%
     - not run
     - 90% and 100%
     - 90% and 100%
   * - Remote-miss interval, 400 cycles, unique and shared
     - 10.93 and 11.33
     - 10.93 and 11.33
     - not run
     - 7.66 and 9.62
     - 7.66 and 9.62
   * - Resident dihedral interval and dispatch latency
     - 4 and 10 cycles
     - 4 and 10 cycles
     - not run
     - 4 and 10 cycles
     - 4 and 10 cycles
   * - Slow-atom cost at 400 and 444 cycles
     - 
     - 
     - 
     - 
     - 1.034 and 1.035

.. list-table:: Before and after the mends (released figures from the README's table of the releases)
   :header-rows: 1

   * - Level
     - Setup, before and after
     - Hold at FF, before and after
     - Placed cells, before and after
     - Power, before and after
   * - ``bti``
     - +67.9 and +73.3 ps
     - +4.0 and +7.5 ps
     - 58,303 and 57,529
     - 56.4 and 56.0 mW
   * - ``bti_eco``
     - +41.6 and +32.8 ps
     - +9.5 and +10.2 ps
     - 58,593 and 57,818
     - 56.5 and 56.2 mW
   * - ``bti_r1p1``
     - +92.3 and +67.9 ps
     - +7.4 and +6.7 ps
     - 60,720 and 60,747
     - 57.7 and 57.3 mW
   * - ``bti_r1p2``
     - +55.5 and +59.8 ps
     - +13.8 and +8.2 ps
     - 59,154 and 60,056
     - 63.5 and 64.2 mW
   * - ``bti_r1p2_eco``
     - +52.1 and +44.1 ps
     - +12.2 and +9.8 ps
     - 60,630 and 61,626
     - 63.7 and 64.4 mW

Excerpt of the check lines of ``bti_r1p2_eco``'s run (``build/signoff/bti_r1p2_eco``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  slack        36 of 36 items passed, 432 s
   PASS  bench        16 of 16 items passed, 1859 s
   PASS  clocks       16 of 16 items passed, 2320 s
   PASS  gatesim      24 of 24 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  ir           2 of 2 items passed, 2477 s
   PASS  mutants      2 of 2 items passed, 2594 s
   PASS  goals        8 of 8 items passed, 0 s

The kit update's ECO check reads ``1447 changed (357 resized, 801 swapped, 0 moved, 289
added, 0 removed; 457 stand elsewhere); limit 2759 = 1034 banned + 3% of 57529 standard
cells``. The frozen block's setup slack under the scaled capacitance of the kit update is
+49.4 ps at SS (``make flow-scaled-timing``), against the 40 ps that it must keep.

Release 1.2 asks for at least 10 ps of hold at FF after detailed routing, and release
1.2.1 keeps every limit of release 1.2. The new layout of release 1.2 has +8.2 ps on the
path from ``scan_in[1]`` to a tracker entry's scan input, which the flow's hold margin of
15 ps did not see under its estimated parasitics, and release 1.2.1's ECO, whose repair
fixed that path, ends at +9.8 ps on a scan link between two entries' ID registers. Both
stand in ``signoff/pending``. Sign-off's hold check, with its 8 ps of uncertainty, passes
on both.

CI
--

``make ci`` passed on a clean clone of commit ed352dc with an empty environment and HOME,
at ``CI_THREADS=4`` beside the sign-off runs, in 99 minutes. Its first run, on commit
fbd2b86, stopped at ``xcheck-fail``: with ``dispatch_valid`` gated low in every reset cycle,
the planted removal of the dispatch register's reset no longer showed at the outputs. The
failing case now removes the reset of the term buffers' busy bits (verification plan,
Failing inputs).

Databases built before the mends
--------------------------------

``make released-checkout`` copies commit bbf90f0 into ``build/released``. There, ``make
frozen`` gave release 1.0's three digests, ``make r1p2-start`` release 1.2's start
manifest, and ``make eco-r1p2`` release 1.2.1's final DEF with the SHA-256 beginning
9d617e4f and its ECO figures (2,207 nets rerouted), and ``make flow-r1p1-final`` release
1.1's final DEF beginning ba22de7e.

Not done
--------

- ``make signoff`` was not run on a clean checkout with the mends, so no level has been
  judged at the release bars on its new layout.
- The proof of release 1.2.1's release rule was not run again on the mended tracker. Its
  harness ties the two new reset inputs to its own reset.
- The hand-off views, the Liberty arcs that moved and the abstract check were not run
  again on the new layouts, and neither was ``make mutant-outputs``.
- Release 1.2.1's global-route overflow and the hold margins of releases 1.2 and 1.2.1
  were not worked on.
