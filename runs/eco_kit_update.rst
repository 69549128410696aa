Kit update ECO on the stand-in database
=======================================

The kit update (specification, Kit update) bans 117 cells and raises the wire capacitance
of M2 to M7. ``make eco`` took the routed block of the last sign-off run through it as an
ECO. That database stands in for the frozen one, which will come from ``make flow-final``
at the smaller outline, so every figure here is to be measured again on it.

Of the 57,559 standard cells, 1,434 were banned: 812 of the lowest SLVT drive of their
function and 622 three-input AOI and OAI cells. A lowest-drive SLVT cell on a path with
less than 150 ps of setup slack under the scaled extraction took the next SLVT drive
(303 cells). The others took the same drive in LVT (509), which has the same footprint and
keeps its place and wires. Each three-input cell became the two-pair cell of its flavour
and drive, with ``B1`` and ``B2`` both on the old ``B`` net (569 RVT, 24 LVT and 29 SLVT
``OAI22x1`` and ``AOI22x1``). The pair is joined to the existing net rather than tied by a
cell, because ``B & B`` and ``B | B`` are ``B``, no instance is added, and the timer sees the
second pin's load on ``B``. The two-pair cells are two sites wider, so they were legalized
with every other cell locked.

The swap alone cost 58 ps of setup at the slow corner. The repair, with the clock tree held
and the banned cells barred, resized 79 cells and added 206 hold buffers. A hold buffer
goes where an endpoint meets hold by less than the 3 ps margin, including coupling and
variation. Slack from the ECO's own extraction with the scaled rules, against the layout
constraints (scan enable free), from ``build/eco/slack.txt``:

.. code-block:: text

   frozen   slow  setup    67.9 ps  tns      0.0 ps  hold   12.6 ps  tns      0.0 ps
   frozen   fast  setup   270.1 ps  tns      0.0 ps  hold    7.2 ps  tns      0.0 ps
   swap     slow  setup     9.7 ps  tns      0.0 ps  hold   12.6 ps  tns      0.0 ps
   swap     fast  setup   270.1 ps  tns      0.0 ps  hold    7.4 ps  tns      0.0 ps
   final    slow  setup    30.6 ps  tns      0.0 ps  hold   12.6 ps  tns      0.0 ps
   final    fast  setup   270.2 ps  tns      0.0 ps  hold    9.7 ps  tns      0.0 ps

Each incremental detailed route ended with no violation. The steps took 11 s (swap),
18 s (repair with the route of the swapped nets) and 18 s (route, fillers and outputs) on
three threads, the GDS merge 12 s, and all of ``make eco`` 84 s.

Sign-off of the timing and frozen groups (``signoff run signoff/bti_eco.toml --only
lock,timing,frozen -j 3``, 28 minutes) passed every item with the scaled rules at SS, TT and
FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block, kit rules
     - ECO, scaled rules
   * - Setup slack, func SS
     - 92.6 ps
     - 45.5 ps
   * - Hold slack, func FF
     - 6.7 ps
     - 10.1 ps
   * - Hold slack, shift SS
     - 4.2 ps
     - 8.6 ps
   * - Clock skew
     - 20.2 ps
     - 20.3 ps
   * - Wire capacitance
     - 77.0 pF
     - 84.5 pF
   * - SLVT share of the netlist
     - 3.6%
     - 2.7%

The frozen check kept ports, pins, pin order, outline and clock tree, and counted 206 cells
added, 1,513 resized (a change of function counts as a resize there) and 468 moved, all of
them among the resized. ``make eco-check`` counts the same from the two databases: 1,719
changed cells against a limit of 3,160 (1,434 banned and 3% of 57,559), no banned master in
the database or the netlist, and the nine macros where they were. The scan chains of the
ECO's netlist trace in the frozen order and shift (``make scan-shift``, 17,550 of 17,550).

A second subset (``--only equiv,structure,placement,routing -j 3``, 7 minutes) passed too.
The equivalence check proves the ECO's netlist equal to the synthesized one with
``scan_en`` held at 0, the two-pair cells included. The router's checker finds no
violation. Cell area grew from 10,016 to 10,061 um2, and 57,765 cells are placed.

Not run on this layout: the function groups, crossings, macros, grid, power, drop, DRC
and LVS of sign-off, and its goals, whose die-area bar of 29,600 um2 this stand-in (31,390
um2) does not meet.
