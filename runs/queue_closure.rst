Release 1.2's queue closure and the release bars
================================================

Release 1.2 asks that detailed routing start with no gcell edge over the adjusted
capacity. The layout made with the tracker's mended count (run record *Count of answers
due after a core reset*, run ``tracker_count_layout_r1p2``) left four such edges after its
last global route, where the earlier layouts of the level had none. This record gives
what was seen, the cause, the change, the check that now judges the figure, the layouts
and sign-off runs that followed, and the clean-checkout run of ``make signoff`` at the
release bars. All runs are at eight threads on the same machine.

Seen
----

The global-route stage of ``tracker_count_layout_r1p2`` (``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - Route
     - Edges over the adjusted capacity
   * - First route, after 6 of its 30 extra iterations
     - 14 (none short of tracks, so the router stops)
   * - After the repair of the design
     - 14
   * - After the repair of timing (the router rerouted 2 nets and those around the
       congestion, in up to 3 passes)
     - 4
   * - After power recovery, the last route
     - 4

The last four, each over by one track:

- a horizontal edge at 102.60 to 103.17 um east, 14.82 to 15.39 um north (capacity 3,
  usage 4), and a vertical edge in the gcell west of it (capacity 18, usage 19). Both lie
  at the south-west corner of the west queue macro, ``core.park.banks[0].records.macro``,
  placed at 102.38, 14.88 um, whose M4 pins run along its west edge.
- two vertical edges at 168.15 to 168.72 um east, 79.80 to 80.37 and 81.51 to 82.08 um
  north (capacity 9, usage 10), in the tracker's tag compare. A VDD strap of M9 stands over
  that gcell column, and its via stack at every VDD rail, from 168.28 to 168.56 um, takes
  most of the column's M3, M5 and M7 tracks; the column west of it had 30.

Two attempts at the global-route stage alone were taken back:

- ``queue_closure_passes_r1p2``: 30 further incremental routes with no edit after the
  flow's last route, each with the congestion markers dropped before it. The count stayed
  at 4 in every pass.
- ``queue_closure_reroute_r1p2``: 10 passes in which each signal net named by the markers
  (35 nets) was taken off one pin and put back inside the incremental session. The count
  stayed at 4, and the router logged no reroute of its own.

Cause
-----

``flow/route_prepare.tcl`` closes M4 and M6 over each queue macro, so that the banks'
shared nets go round the back-to-back pair. The adjustment takes every gcell that its
region touches, and the region was the macro's outline. The gcells are 0.57 um, and the
west bank's outline starts 0.35 um inside a gcell column and 0.06 um inside a gcell row.
The closure therefore also took M4 and M6 from the gcell column that holds the bank's M4
pins, which the nets reach from the west, and from the row along its lower edge, which
the macro covers only in part. Both corner edges lay in those gcells. The first route
left 14 edges, and the repair's reroute cleared only some of them.

Change
------

The closure now stands 0.6 um inside each macro's outline, so that it takes only the
gcells wholly over a macro and leaves the partly covered ones open. The change is in
``flow/route_prepare.tcl``, which release 1.2.1's ECO also reads. No placement, clock
tree or other setting changed: the database after the clock tree is the same file as
before (SHA-1 11a5b9a8 of ``4_cts.odb``).

.. list-table::
   :header-rows: 1

   * - Route of the stage
     - Closure on the outline (``tracker_count_layout_r1p2``)
     - Closure 0.6 um inside (``queue_closure_layout_r1p2``)
   * - First route
     - 14
     - 5
   * - After the repair of the design
     - 14
     - 5
   * - After the repair of timing
     - 4
     - none: the router rerouted 2 nets and those around the congestion in up to 50
       passes, and stored no congestion marker
   * - After power recovery, the last route
     - 4
     - none, and no marker stored

Of the five edges after the first route, one lies at the west bank's lower edge (102.60
to 103.17 um east, 14.25 to 14.82 um north) and four in the tag compare. The repair
inserted 591 hold buffers at the global route, against 610 before. After detailed routing
the flow's hold repair added 49 buffers, and detailed routing ends with no violation.

The check
---------

``make flow-r1p2-grt-overflow`` reads the global-route stage's log, finds the last route
that the stage ran, and judges it by the router's own result line: a count of edges over
the adjusted capacity fails, and only the router's statement that the route stored no
congestion marker passes. A log with no route, a last route that states no result, or a
stage that wrote no database after its last route also fails. The script is
``scripts/route_overflow_check.py``; the router's result lines are given to it by the flow
include. ``make check-r1p2`` runs it on the layout, and ``make flow-grt-overflow-fail`` runs
it on a committed excerpt of ``tracker_count_layout_r1p2``'s log and on two copies of that
excerpt with a line cut (in ``make check-r1p2`` and in CI).

On the full log of ``tracker_count_layout_r1p2``, kept before the new layout:

.. code-block:: text

   FAIL grt-overflow: 4 gcell edges over capacity after the last global route
   (5_1_grt.log, last route at line 278, result at line 279)

On the new layout, in ``make signoff-r1p2``:

.. code-block:: text

   PASS grt-overflow: no gcell edge over capacity after the last global route
   (build/r1p2/flow/logs/asap7/bti/base/5_1_grt.log, last route at line 279, result at line 280)

Release 1.2.1
-------------

``make eco-r1p2`` ran again on the new layout of release 1.2, with its settings unchanged.
Its first incremental route of the patch left 61 edges over capacity and the repair's route
44, and its further passes took the count to none at pass 21 of 30. Its first detailed
route left violations, and its second, with three more held nets left free, none.
Sign-off's slack check on the ECO's layout (``queue_closure_eco_r1p2``, ``--only slack``)
read +45.1 ps of setup at SS and +11.2 ps of hold at FF.

Sign-off
--------

Both levels that the new layout touches ran their ``make signoff-*`` target with
``SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8``, one at a time. The other three levels'
layouts and records are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bti_r1p2``, before and now
     - ``bti_r1p2_eco``, before and now
   * - Verdict
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - Setup slack, func, SS
     - +58.9 ps, +61.8 ps
     - +60.8 ps, +45.1 ps
   * - Hold slack, worst mode, FF
     - +13.1 ps, +11.3 ps
     - +13.1 ps, +11.2 ps
   * - Placed cells
     - 60,126, 60,086
     - 61,653, 61,608
   * - Standard-cell area
     - 10,740 um2, 10,755 um2
     - 11,017 um2, 11,031 um2
   * - Power at the workload
     - 64.0 mW, 64.0 mW
     - 64.2 mW, 64.2 mW
   * - SLVT share (own cell report)
     - 6.7%, 4.9%
     - 6.6%, 4.8%
   * - Edges over capacity after the last global route, or after the ECO's passes
     - 4, none
     - none, none
   * - Runs
     - ``tracker_count_bti_r1p2_record``, ``queue_closure_bti_r1p2_record``
     - ``tracker_count_bti_r1p2_eco_record``, ``queue_closure_bti_r1p2_eco_record``

Release 1.2.1's ECO targets in the same run read no start cell moved or resized, no cell
removed, 1,522 cells added and ``nets rerouted: 2433, at most 3056 (5% of 61134 start
nets)``. Its floorplan check read 57.9% of the core used and core chains of 2,033 to
2,129 flip-flops. The worst setup path of release 1.2.1 now runs from the tracker's
``waiters_q[36]`` to ``service_id[15]``, at +45.1 ps, 15.7 ps below the layout before; every
limit and goal of the level holds.

Excerpt of the check lines of ``bti_r1p2``'s run (``build/signoff/bti_r1p2``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 626 s
   PASS  ir           2 of 2 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 2418 s
   PASS  mutants      2 of 2 items passed, 2718 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bti_r1p2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of ``bti_r1p2_eco``'s (``build/signoff/bti_r1p2_eco``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 808 s
   PASS  drc          3 of 3 items passed, 2855 s
   PASS  mutants      2 of 2 items passed, 3118 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bti_r1p2_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Hand-off
--------

``make handoff HANDOFF_LEVEL=bti_r1p2`` and ``HANDOFF_LEVEL=bti_r1p2_eco`` wrote both
levels' views from the new databases, each timing view in a session of its own, and every
view check passed (148 s and about 150 s). ``make liberty-moved-r1p2-eco`` then found, of
4,086 tables at each corner, 1,418 moved by more than 5 ps at the slow corner, 1,414 at the
typical and 1,282 at the fast.

Release bars
------------

``make signoff`` builds and judges the five levels one after the other. It ran as one
command on a clean clone of commit 9dc7e1d beside the lock, alone on the machine, with an
empty environment and HOME, at its default eight threads (runs ``release_bars_all_LEVEL``).
It started at 05:24 and ended at 09:41, 257 minutes in all, and every target passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Record items
     - Setup at SS, hold at FF
     - Sign-off report written
   * - ``bti``
     - SIGNOFF PASS
     - 19 of 19
     - +73.7 ps, +7.2 ps
     - 06:21
   * - ``bti_eco``
     - SIGNOFF PASS
     - 19 of 19
     - +38.6 ps, +9.8 ps
     - 07:03
   * - ``bti_r1p1``
     - SIGNOFF PASS
     - 22 of 22
     - +63.1 ps, +4.6 ps
     - 07:49
   * - ``bti_r1p2``
     - SIGNOFF PASS
     - 22 of 22
     - +61.8 ps, +11.3 ps
     - 08:42
   * - ``bti_r1p2_eco``
     - SIGNOFF PASS
     - 27 of 27
     - +45.1 ps, +11.2 ps
     - 09:40

Each slack in the table is that of the level's run with ``--record`` to the tenth of a
picosecond, and each ``record`` check held every main figure within 2% of
``runs/signoff.csv``. The run's own checks passed as well:

- ``make signoff-own``: the frozen block, built from synthesis, matched
  ``signoff/frozen.sha256`` in its DEF, GDS and netlist, and the check refused the copy with
  the DEF's digest changed; the clock report, timing under the kit update's capacitance,
  drop (``make flow-ir``: worst 8.10 mV, 1.29% of 0.63 V, on VSS at the slow corner and
  default activity), scan shift, reset check, cell report (SLVT 3.9%) and the surviving mutants' outputs
  passed.
- ``bti_eco``'s ECO check: 1,995 cells changed (1,015 resized, 770 swapped, 210 added) against
  the limit of 3,393, no banned master, the nine macros in place.
- ``make check-r1p2``: ``PASS grt-overflow: no gcell edge over capacity after the last
  global route`` (last route at line 278 of the stage's log, result at line 279; the
  working checkout's log holds one more line of run times), and the check failed on the
  excerpt with four edges and on both cut copies.
- release 1.2.1: release 1.2's DEF, GDS and netlist matched the start manifest
  ``signoff/r1p2_start.sha256``, and the check refused the DEF with one filler moved by a
  site. The ECO's targets read no start cell moved or resized, no cell removed, 1,522 cells
  added and 2,433 nets rerouted against the bar of 3,056 (5% of 61,134 start nets), and the
  target check refused a start cell moved by a site. The ECO's passes over the congestion
  reached no edge over capacity at pass 21 of 30. The banned-cell check, with its planted
  cell, and the cell report passed.

.. code-block:: text

   SIGNOFF PASS bti: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bti_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bti_r1p1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bti_r1p2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bti_r1p2_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of ``bti_r1p2_eco``'s check lines in this run (``build/signoff/bti_r1p2_eco`` of
the clone):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 337 s
   PASS  slack        36 of 36 items passed, 438 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  ir           2 of 2 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 2219 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s

``make flow-ir`` in ``make signoff-own`` draws the drop map into
``doc/images/ir_drop.png``. The committed picture had been drawn on the frozen block's
layout before the tracker's mend (worst 7.55 mV on VDD and 8.14 mV on VSS at the slow
corner, cells at 42.5 mW), so this run left that file changed in its clone. The picture is
now the one of this run (7.61 mV and 8.10 mV, cells at 43.4 mW): ``make flow-ir`` on the working checkout's frozen block
drew the same bytes, and the floorplan guide's caption names this run.

Before this run, the targets of ``make signoff`` had run on clean clones of commit f26d0ab,
some side by side, to fit a session (runs ``release_bars_LEVEL``): ``bti`` and
``bti_r1p2_eco`` read SIGNOFF PASS at the release bars; ``bti_r1p2`` read SIGNOFF FAIL only
on its frozen check, with ``there is no file build/flow/final/bti.def``, because its clone
had not built the frozen block's DEF, which ``make signoff`` builds first; and ``bti_eco``
and ``bti_r1p1`` were stopped while four runs shared the machine. Two sign-off runs side by
side needed more than the machine's 47 GB: the system killed one run's sign-off process,
which held 17 GB, and that run was made again alone.

Not done
--------

- ``make signoff-eco`` and ``make signoff-r1p2`` need the frozen block's layout, which
  ``make signoff`` builds first: run alone on a clean checkout, the first stops at once and
  the second fails its frozen check. The README says so; the targets are unchanged.

CI
--

``.ci/run`` (``make ci``) passed on a clean clone of commit 756c962, which holds this
record, with an empty environment and HOME, at its default eight threads, alone on the
machine, in 63 minutes. The commits after it change only the README, the floorplan guide's captions and this
record.
