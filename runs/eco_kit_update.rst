Kit update ECO on the frozen block
==================================

The kit update (specification, Kit update) bans 117 cells and raises the wire capacitance
of M2 to M7. ``make eco`` took the frozen block (``make frozen``, run
``layout_signoff_frozen``) through it as an ECO, and ``make signoff-eco`` judged the
result. An earlier trial on the first outline's database, which stood in for the frozen
one while it was being closed, gave similar figures and is superseded by this run.

Of the 58,303 standard cells, 1,230 were banned: 499 of the lowest SLVT drive of their
function and 731 three-input AOI and OAI cells. A lowest-drive SLVT cell on a path with
less than 150 ps of setup slack under the scaled extraction took the next SLVT drive
(196 cells). The others took the same drive in LVT (303), which has the same footprint and
keeps its place and wires. Each three-input cell became the two-pair cell of its flavour
and drive, with ``B1`` and ``B2`` both on the old ``B`` net (705 RVT, 17 LVT and 9 SLVT
``OAI22`` and ``AOI22``). The pair is joined to the existing net rather than tied by a
cell, because ``B & B`` and ``B | B`` are ``B``, no instance is added, and the timer sees the
second pin's load on ``B``. The two-pair cells are two sites wider, so they were legalized
with every other cell locked.

The swap alone cost 71 ps of setup at the slow corner. The repair, with the clock tree held,
the banned cells barred and unchanged cells locked, resized 203 cells and added 290 hold
buffers. Slack from the ECO's own extraction with the scaled rules, against the layout
constraints, from ``build/eco/slack.txt``:

.. code-block:: text

   frozen   slow  setup    44.6 ps  tns      0.0 ps  hold    6.1 ps  tns      0.0 ps
   frozen   fast  setup   288.2 ps  tns      0.0 ps  hold    3.1 ps  tns      0.0 ps
   swap     slow  setup   -26.8 ps  tns   -157.0 ps  hold    5.1 ps  tns      0.0 ps
   swap     fast  setup   283.8 ps  tns      0.0 ps  hold    2.6 ps  tns      0.0 ps
   final    slow  setup    30.4 ps  tns      0.0 ps  hold   30.5 ps  tns      0.0 ps
   final    fast  setup   284.9 ps  tns      0.0 ps  hold   10.2 ps  tns      0.0 ps

Each incremental detailed route ended with no violation. The steps took 9 s (swap),
14 s (repair with the route of the swapped nets) and 13 s (route, fillers and outputs) on
three threads, and all of ``make eco`` 67 s. The patch is in ``eco/swap.patch``,
``eco/repair.patch``, ``eco/route.patch`` and ``eco/total.patch``.

Sign-off
--------

``make signoff-eco SIGNOFF_THREADS=8`` ran the project's ECO checks, the scan trace and
shift of the ECO's netlist, and ``signoff run signoff/bti_eco.toml`` with the scaled rules
at SS, TT and FF (18.5 minutes):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bti_eco: run once with --record, and commit it
   SIGNOFF FAIL bti_eco (not signed off): 29 passed; failed: record

   PASS banned: no banned master among 145893 instances and 58593 netlist cells
   PASS changes: 1722 changed (701 resized, 731 swapped, 0 moved, 290 added, 0 removed; 491 stand
        elsewhere); limit 2979 = 1230 banned + 3% of 58303 standard cells; sign-off counts the same
        (290 added, 0 removed, 1432 resized, 491 moved)
   PASS macros: 9 macros in place and orientation

Every check passed but the record, which needs a first run with ``--record``; the release
run of ``make signoff`` records it. The frozen check kept ports, pins, pin order, outline
and clock tree unchanged. The 491 cells that stand elsewhere are two-pair cells
moved by their own legalization; no unchanged cell moved. The scan chains of the ECO's
netlist trace in the frozen order and shift.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block, kit rules
     - ECO, scaled rules
   * - Setup slack, func, SS / TT / FF
     - +67.9 / +227.9 / +298.6 ps
     - +41.6 / +211.1 / +287.2 ps
   * - Hold slack, func, SS / TT / FF
     - +8.9 / +7.4 / +4.0 ps
     - +22.8 / +18.1 / +9.5 ps
   * - Hold slack, shift, SS / TT / FF
     - +8.9 / +7.4 / +4.0 ps
     - +22.8 / +18.1 / +9.5 ps
   * - Static drop, VDD / VSS
     - 1.03% / 1.12%
     - 1.03% / 1.12%
   * - Power at the workload
     - 56.4 mW
     - 56.5 mW
   * - Wire capacitance at SS
     - 76.4 pF
     - 83.8 pF
   * - Placed cells, cell area
     - 58,303, 10,043 um2
     - 58,593, 10,095 um2
   * - SLVT share of the final netlist
     - 2.4%
     - 1.9%

The worst setup path stays the tracker's service selection, 26.3 ps shorter than in the
frozen block. The worst hold paths gained from the hold buffers that the repair added at
the scaled extraction's 3 ps margin.
