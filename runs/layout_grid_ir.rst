Power grid for a 2% static drop
===============================

The first grid dropped 163 mV on VDD and 325 mV on VSS at the slow corner (``make
flow-ir``, see the drop record). Its per-node voltage files put every one of the worst
nodes on a macro, and the cells no worse than 64 mV (VDD) and 114 mV (VSS):

.. code-block:: text

   core.cache.ways[0].high.macro  VSS  0.325 V    fakeram7_256x32, x = 26.44 to 34.80 um
   core.cache.ways[1].high.macro  VSS  0.268 V
   core.cache.ways[0].low.macro   VSS  0.216 V
   core.cache.ways[0].low.macro   VDD  0.467 V    (163 mV)

Cause
-----

VSS dropped twice as much as VDD because the 256x32 high-word macros reached VSS through
one strap and VDD through two. With a strap of each net every 5.4 um, the VSS strap at
x = 34.68 um lay on the macros' east edge, past the end of their M4 bars (34.75 um), and
got no via stack. The 256x34 tag macro, too, lay under one VSS strap and two VDD
straps. All 3 mW of the stacked pair then ran through one 0.32 um M9 strap for 40 to
85 um, up to the rows north of the cache block, because the 0.08 um M8 straps across
the macros add little beside it. The bump plan added to it: VSS had eight bumps and VDD
ten, and the nearest VSS bump to the cache block stood at x = 50 um.

The strap is the larger part. The old layout fed from the new bump array (below) still
dropped 272 mV on VSS at the same macro, against 22 mV on VDD. The rest of the drop came
from the M8 straps, 0.08 um wide every 5.4 um, which carry about a quarter of what the M9
straps carry across the core.

Fix
---

``flow/pdn.tcl`` now builds:

- M9 straps 0.96 um wide, a VSS and a VDD strap in every 3 um (0.54 um apart, the wide
  metal spacing being 0.5 um below 1 um of width). The offset is chosen so that every
  macro, the 6.08 um register files included, lies under at least two full straps of
  each net. 64% of M9 is supply.
- M8 followpins 0.2 um wide over every M1 and M2 rail, in a grid of their own. They
  merge with the M8 pads of the rails' stacks, which join them to the rail and to the M9
  strap above, and they stop with the rows, so no M8 shape comes near a macro edge.
- Via stacks from M2 to M9 at every rail under every strap of its net, and from M4 to M9
  at every macro bar under every strap of its net, limited to three cuts (0.114 um
  pitch) so that the pads on M3 to M5 and the patches the grid builder adds on M5 and
  M6 stay about 0.3 um long, as before. The pads on M6 to M8 take the strap's width.
  With the macro stacks as wide as the strap, the patches were 0.85 um long and the
  floorplan check's layer section failed; the first build below was rebuilt for that.

The analysis and the sign-off settings feed the grid from a bump array of 25 um pitch
centred on the die, VDD and VSS alternating like a chessboard: 25 bumps per rail, each
rail with a bump every 50 um along every row and column, the outer bumps 12.7 um from
the die edge, pads 16 um wide. ``scripts/power_sources.py`` writes it for both the flow
and ``signoff/bti.toml``. The power is the flow's: cells at a default activity of 0.1
per cycle, 42.6 mW at the slow corner, and the specified 15.5 mW of macros, about
92 mA per rail at 0.63 V. The workload's own power is not known while the gate-level
workload fails, and this is the assumption of the first analysis, so the figures
compare.

Results
-------

Both layouts were built from synthesis with ``make flow-final`` and analysed with
``make flow-ir`` (the new one in ``build/grid_flow``):

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - Slow VDD (mV)
     - Slow VSS (mV)
     - Fast VDD (mV)
     - Fast VSS (mV)
   * - Old grid, old bumps (10 VDD, 8 VSS)
     - 163.0 (25.9%)
     - 325.0 (51.6%)
     - 137.0 (17.8%)
     - 270.0 (35.1%)
   * - New grid, 25 um array
     - 5.73 (0.91%)
     - 6.87 (1.09%)
     - 7.94 (1.03%)
     - 9.11 (1.18%)

The average drop is 0.40 mV on VDD and 0.35 mV on VSS. The worst nodes are now cells in
dense rows (VDD at x = 137 um, y = 14 um; VSS at x = 130 um, y = 36 um), and no macro
drops more than 3.9 mV. Every macro is reached by two to six straps of each net, and the
grid builder removed no via. The first build of the new grid, with the macro stacks as
wide as the straps, gave 8.08 and 7.78 mV at the slow corner after a different
placement.

.. figure:: ../doc/images/ir_drop.png
   :width: 100%

   Worst drop per 1 um tile at the slow corner, VDD above and VSS below, red at 12.6 mV
   (2%). Macros show as one point each, their supply node.

The 2% depends on the bump density. The same routed block fed from sparser arrays:

.. list-table::
   :header-rows: 1

   * - Bumps
     - Per rail
     - Slow VDD (mV)
     - Slow VSS (mV)
     - Worst node
   * - 25 um array (adopted)
     - 25
     - 5.7
     - 6.9
     - cells
   * - 35.4 um chessboard, each rail's bumps 50 um apart on the diagonal
     - 14
     - 16.0
     - 30.3
     - 256x128 bank 0 (VDD), 256x32 way 0 (VSS)
   * - Old plan, each rail on a 50 um square
     - 10 and 8
     - 29.2
     - 33.5
     - 256x64 way 0 (VDD), 256x32 way 0 (VSS)

With fewer bumps, a macro that has no bump of a net within about 15 um falls back on
the strap path to the rows north of its block, and crosses 2% again. A coarser bump
pitch would need another way to feed the macro blocks, which was not tried.

The layout kept its route and timing (flow's final report after extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - Router markers
     - 0
     - 0
   * - Setup and hold slack (ps)
     - 75.1 and 8.1
     - 61.6 and 6.9
   * - Placed cells (no taps or fill), cell area
     - 57,833, 10,053 um2
     - 57,509, 10,022 um2
   * - Signal wire
     - 496.8 mm
     - 494.0 mm
   * - Global route capacity of M5 and M7 (tracks)
     - 716,818 and 489,441
     - 605,920 and 417,542
   * - ``clk`` at the slow corner (``make flow-clocks``)
     - 299 to 321 ps, skew 21.3 ps
     - 309 to 332 ps, skew 22.2 ps
   * - Worst hold slack at a macro input, hold buffers there
     - 35.3 ps, 1
     - 36.9 ps, 31

The stacks, now under a strap every 1.5 um, take 15% of M5's and M7's global route
capacity, and global
routing ended with three edges one track over, against thirteen before. Placement and
the tree came out different. The setup slack stays above the 40 ps margin that the frozen
block keeps. The floorplan check (``make flow-check``) passes in every section.

Sign-off
--------

``signoff run signoff/bti.toml --only grid,routing,drc,lvs,slack --out
build/signoff_grid -j 8`` ran on the new layout, with ``[files]`` pointed at
``build/grid_flow/final`` for the run (14 minutes):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 154 s
   PASS  grid         7 of 7 items passed, 164 s
   FAIL  slack        34 of 36 items passed, 324 s
           fail hold/shift/SS: -0.005699 ns (at least 0), scan_en to ring_station.posted_count[4]$_SDFFE_PP0P_/SE; 16 of 46497 endpoints miss
           fail hold/shift/TT: -0.002999 ns (at least 0), scan_en to ring_station.posted_count[4]$_SDFFE_PP0P_/SE; 1 of 46497 endpoints miss
   PASS  routing      6 of 6 items passed, 662 s
   PASS  drc          3 of 3 items passed, 819 s

DRC found no marker beyond the 93,112 of the classes that stock blocks show (68 of 338
windows). Worst slack by mode and corner, against the full sign-off of the old grid:

.. list-table::
   :header-rows: 1

   * - Item
     - Old grid (ps)
     - New grid (ps)
   * - Setup, func, SS / TT / FF
     - 106.9 / 267.4 / 319.2
     - 73.7 / 230.8 / 296.6
   * - Hold, func, SS / TT / FF
     - 26.7 / 16.0 / 9.8
     - 24.8 / 15.6 / 7.2
   * - Setup, shift, SS / TT / FF
     - 359.3 / 575.0 / 686.8
     - 355.1 / 572.2 / 684.8
   * - Hold, shift, SS / TT / FF
     - 0.7 / 5.8 / 8.4
     - -5.7 / -3.0 / 0.8

The shift-mode hold of ``scan_en`` at the ring station's SE pins was already the
narrowest item (0.7 ps before). Its data path is three cells from the port, and the
capture clock arrives at the end of the delayed ring tree (324 ps at SS), so its slack
moves by a few picoseconds with every new placement and tree. It needs a hold margin on
that branch of ``scan_en``, which the flow's hold repair did not give here. This is left
open.

Not checked: sign-off's own drop and power checks, which need the gate-level workload,
and current density (the kit has no limits). ``build/flow`` still holds the old layout
until ``make flow-all`` runs again, and ``signoff/bti.toml`` names it, so the sources
there match the new grid only after that rebuild.
