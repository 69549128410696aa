Count of answers due after a core reset
=======================================

After a core reset the tracker counts the position requests that were outstanding, drops
that many responses and sends no request until they are in. A response that nobody asked
for, taken in the cycle right after the last of them, stopped every later request. This
record gives the cause, the mend, the test, and the layouts and sign-off runs of every
level that followed. The same layouts had to win back two figures that releases 1.2 and
1.2.1 had met before the reset mends: hold of at least 10 ps at FF after detailed routing,
and no more than one gcell edge over capacity after release 1.2.1's ECO.

Cause
-----

The tracker takes a dropped answer off ``owed_q`` a cycle late, from the registered
``owed_seen_q``, while ``owed_any`` read ``owed_q != 0``. In the cycle after the last
answer due was taken, ``owed_q`` still held 1, so a response taken then was counted as
owed too. The count wrapped from 0 to 255, ``request_load`` stayed blocked, and only a
reset of both domains cleared it. The tracker's assertion ``owed_underflow`` fires on it.
The local read queue takes its count down in the same cycle and does not have the fault.

Mend
----

``owed_any`` is now ``owed_q > owed_seen_q``: an answer is due only while the count exceeds
the drop not yet taken off it. The change is the same in ``rtl/bti_tracker.sv`` and
``rtl/r1p1/bti_tracker.sv``, so it reaches every level, and release 1.2.1's patch applies
to the mended file unchanged. ``tb/reset/owed.patch`` holds the diff.

Test
----

The reset bench has a new test, ``stray_after_owed``, with two runs (seeds 1 and 5). The
core is reset with 20 or 18 requests out. After the 24 or 21 answers due, the network
offers two responses that nobody asked for (tags 82 and 83, stamp 3), and the bench
requires that they are taken in the two cycles right after the last answer due. A step
with stamp 10 over the same table must then send 120 requests and complete within 6,000
cycles, and ``RESP_DROPPED`` must count the answers due and both strays.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``stray_after_owed``, seeds 1 and 5
   * - Releases 1.0, 1.1, 1.2 and 1.2.1, mended (``make bench-reset``)
     - pass at every level, the second step done after 1,850 to 1,997 cycles
   * - Release 1.2 with ``owed.patch`` taken out (``make bench-reset-fail``)
     - both fail: ``ERROR: step 10 dispatched 0 of 40 terms in 6000 cycles: REQUESTS 0,
       RESP_DROPPED 26`` (23 for seed 5), after ``owed_underflow`` fired
   * - Release 1.2 with every reset mend taken out
     - both pass, because the old answers name free entries

The other ten runs of the reset bench pass at every level as before and still fail on the
RTL without the reset mends.

Layouts
-------

Every level was laid out again at eight threads, and both ECOs ran again on the new
layouts. The kit update's ECO and the frozen block's flow needed no change of setting.

Release 1.2 was first laid out with its settings unchanged. Sign-off's timing check on
that layout read +1.9 ps of hold at FF, on paths between registers on different branches
of the tree (``core.cache.pins.count_q``, ``core.holds.way_q``), and +2.5 ps from
``lrd_resp_valid``. The flow had repaired hold to 15 ps on estimated wires. A hold margin
of 20 ps before routing was tried next and took 10,036 hold buffers at the tree step,
against 1,952 at 15 ps, with 6 edges over capacity after the global route
(``tracker_count_layout_r1p2_hold20``), so it was not kept. The flow now repairs hold once more after detailed routing
(``flow/route_hold.tcl``): it extracts the routed layout and puts a buffer in front of
every register or macro pin short of the margin at the fast corner, then routes the changed
nets again.

.. list-table::
   :header-rows: 1

   * - Release 1.2 layout (run)
     - Buffers after routing
     - Hold at FF, sign-off's slack check
   * - Settings unchanged (``tracker_count_layout_r1p2_unchanged``)
     - none
     - +1.9 ps
   * - Repair after routing to 13 ps (``tracker_count_layout_r1p2_hold13``)
     - 28
     - +10.6 ps
   * - Repair after routing to 15 ps, kept (``tracker_count_layout_r1p2``, and
       ``tracker_count_bti_r1p2_record`` in sign-off)
     - 70
     - +13.1 ps

The flow's own view of the routed layout puts output ports such as ``dispatch_data[268]``
at +1.5 ps, where sign-off reads them above +13 ps. Their budgets count from a reference
register that the flow picks over both corners at once, and sign-off one corner at a time,
so the repair leaves output ports to sign-off.

Release 1.2.1's ECO could not repair one scan link into a tracker entry, because it held
every start net that the patch left alone, and the patch's new loads on the clock tree had
moved the capture leaf. Its repair now frees the held nets into endpoints short of 15 ps
(8 nets into 19 endpoints on the new layout). Sign-off's slack check on the ECO then read
+13.1 ps of hold at FF (``tracker_count_eco_r1p2``).

The ECO's passes over the congestion stopped at three. On the new layout ten passes left
six edges over capacity (``tracker_count_eco_r1p2_passes10``), so the limit went to 30.
The count then stayed at one from pass 16 to 30 (``tracker_count_eco_r1p2_passes30_report``), because a route that ends with no edge over capacity stores no markers and
writes the earlier route's markers into its report, from which the script counted. The
script now drops the markers before each route and counts the route's own, and the count
reaches none at pass 17. The change of limit redid the stage only once the stage stamps
carried the pass count: a comma in the repair arguments had cut every setting after it
from the stamp.

Release 1.2's own last global route leaves four edges over the adjusted capacity by one
track each, two at the queue macros' south-west corner and two in the tag compare, where
the layout before this mend had none. All have free tracks. The router stops its extra
iterations once no edge is short of tracks, and further incremental passes, on the loaded
global route, and a queue-macro closure smaller by 0.3 um, did not take the count to
zero. It stood in ``signoff/pending`` until the queue closure was mended (run record
*Release 1.2's queue closure and the release bars*).

Synthesis gave release 1.1 47,531 cells where the build before this mend gave 50,998. The
netlist passes sign-off's equivalence check and the level's own, and every bench and
mutant figure is unchanged, so the count is taken as the synthesis result.

Sign-off
--------

Each level ran its ``make signoff-*`` target with ``SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=8``, one level at a time. The runs are named ``tracker_count_LEVEL_record``
in ``runs/runs.csv``.

.. code-block:: text

   SIGNOFF PASS bti: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bti_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ECO check: PASS
   SIGNOFF PASS bti_r1p1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bti_r1p2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bti_r1p2_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bti``
     - ``bti_eco``
     - ``bti_r1p1``
     - ``bti_r1p2``
     - ``bti_r1p2_eco``
   * - Setup slack, func, SS
     - +73.7 ps
     - +38.6 ps
     - +63.1 ps
     - +58.9 ps
     - +60.8 ps
   * - Hold slack, worst mode, FF
     - +7.2 ps
     - +9.8 ps
     - +4.6 ps
     - +13.1 ps
     - +13.1 ps
   * - Placed cells (synthesized)
     - 58,471 (47,677)
     - 58,681 (47,677)
     - 56,504 (47,531)
     - 60,126 (49,978)
     - 61,653 (51,972)
   * - Standard-cell area
     - 10,057 um2
     - 10,109 um2
     - 10,189 um2
     - 10,740 um2
     - 11,017 um2
   * - Power at the workload
     - 56.7 mW
     - 56.8 mW
     - 56.8 mW
     - 64.0 mW
     - 64.2 mW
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
   * - Scan shift, setup at SS
     - +368.3 ps
     - +359.3 ps
     - +344.3 ps
     - +397.3 ps
     - +397.3 ps
   * - Clock skew and slew at TT
     - 21.3 ps and 38.9 ps
     - 22.6 ps and 39.8 ps
     - 19.5 ps and 35.3 ps
     - 43.2 ps and 38.1 ps
     - 44.5 ps and 55.4 ps
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Before and after the mend, from the runs ``reset_mends_LEVEL_record`` and
``tracker_count_LEVEL_record`` (setup at SS, hold at FF, and edges over capacity after
the last global route, or after release 1.2.1's ECO):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, before and after
     - Hold, before and after
     - Edges over capacity, before and after
   * - ``bti``
     - +73.3 and +73.7 ps
     - +7.5 and +7.2 ps
     - 2 and 9
   * - ``bti_eco``
     - +32.8 and +38.6 ps
     - +10.2 and +9.8 ps
     - not recorded
   * - ``bti_r1p1``
     - +67.9 and +63.1 ps
     - +6.7 and +4.6 ps
     - 13 and 3
   * - ``bti_r1p2``
     - +59.8 and +58.9 ps
     - +8.2 and +13.1 ps
     - 0 and 4
   * - ``bti_r1p2_eco``
     - +44.1 and +60.8 ps
     - +9.8 and +13.1 ps
     - 13 and 0 (the earlier count read the route's report, see Layouts)

Excerpt of the check lines of ``bti_r1p2_eco``'s run (``build/signoff/bti_r1p2_eco``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 427 s
   PASS  slack        36 of 36 items passed, 686 s
   PASS  bench        16 of 16 items passed, 2288 s
   PASS  drc          3 of 3 items passed, 3006 s
   PASS  gatesim      24 of 24 items passed, 3024 s
   PASS  mutants      2 of 2 items passed, 3340 s
   PASS  goals        8 of 8 items passed, 0 s

The kit update's ECO check reads ``1995 changed (1015 resized, 770 swapped, 0 moved, 210
added, 0 removed; 531 stand elsewhere); limit 3393 = 1639 banned + 3% of 58471 standard
cells``. Release 1.2.1's ECO targets read no start cell moved or resized, no cell removed,
1,527 cells added and ``nets rerouted: 2401, at most 3058 (5% of 61174 start nets)``.

Hand-off and other checks
-------------------------

``make handoff`` wrote the views of every level from its new database, each timing view in
a session of its own, and every view check passed (140 to 164 s a level at two threads).
``make liberty-moved-r1p2-eco`` then compared release 1.2.1's models with release 1.2's:
of 4,086 tables at each corner, 1,406 moved by more than 5 ps at the slow corner, 1,381 at
the typical and 1,054 at the fast. ``make mutant-outputs`` passed (three survivors equal on
the bench's outputs, the visible mutant differs).

CI
--

``make ci`` passed on a clean clone of commit 5c7f04c with an empty environment and HOME,
at ``CI_THREADS=4`` beside the sign-off runs, in 109 minutes. The commits after it change
the documents, the run records, ``signoff/pending`` and ``runs/signoff.csv``, and a
comment of release 1.2.1's ECO script, which CI does not run. The ECO run again after that
comment gave the same final DEF.

Not done
--------

- ``make signoff`` was not run on a clean checkout in this record; the run of record
  *Release 1.2's queue closure and the release bars* judges every level at the release
  bars.
- The proof of release 1.2.1's release rule was not run again.
- Release 1.2's own global route kept four edges over capacity, mended later (run record
  *Release 1.2's queue closure and the release bars*).
- The flow's hold repair after routing leaves output ports to sign-off, whose check is the
  only judge of their hold.
