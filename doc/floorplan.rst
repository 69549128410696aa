Floorplan
=========

The block is a 243.00 x 121.50 um rectangle with its wide edge north. Every wide channel
leaves the north edge, and clocks, resets, scan and the register ring leave the south edge.
The cache macros stand in three columns at the west edge, the two term-table banks at the
east edge, and the two parked-term queue macros in the south, a little west of the middle,
with rows below them.
Standard cells fill the rest at about half density. The layout settings are in
``flow/config.mk`` and the scripts beside it, and ``make flow-place`` builds the placed
design.

.. figure:: images/placement.png
   :width: 100%

   Placed design: macros hatched, standard cells grey. The picture is drawn from the
   placed DEF by ``make flow-placement-image``.

Outline
-------

The core is sized from the synthesis at 48 tracker entries (47,717 standard cells, 15,201
registers), so that its cells with their scan flip-flops and the macros fill half of it.
The keep-out around the macros is not counted as used area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells
     - 7,715.7
     - synthesized netlist, macros taken out
   * - Scan flip-flops
     - 1,108.2
     - 15,201 swaps, each 0.0729 um2 larger (five sites)
   * - Macros
     - 5,495.0
     - two 256x128, two 256x64, two 256x32, one 256x34, two 32x46
   * - Sum
     - 14,318.9
     -
   * - Core at 50%
     - 28,637.8
     -

A 2:1 die whose core lies 1.08 um inside each edge then needs a height of about 121.4 um.
Rounded to whole rows (0.27 um), the die is 450 rows high, 121.50 um, and 243.00 um wide,
which is a whole number of sites (0.054 um). The die takes 29,524.5 um2 and the core
240.84 x 119.34 um, or 28,742 um2. The keep-out rings round the macros take another
790 um2 of the core, where no row is placed.

Macros
------

The fakeram macros have all their signal pins on one edge, on M4, so they are never turned
by 90 degrees. In their own orientation (R0) the pins face west; mirrored about the
vertical axis (MY) they face east. Each macro faces its pins to the logic that uses them,
and ``flow/macros.tcl`` finds every macro by its master name, so the instance names of
the RTL wrappers do not matter.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Place
     - Pins face
   * - ``fakeram_256x64`` (cache positions, low word)
     - 2
     - west edge, stacked, 84 um
     - east
   * - ``fakeram7_256x32`` (cache positions, high word)
     - 2
     - across the channel from them, stacked
     - west
   * - ``fakeram7_256x34`` (cache tags)
     - 1
     - back to back with the 256x32 column, centred on it
     - east, toward the tag compare
   * - ``fakeram_256x128`` (term table)
     - 2
     - east edge, side by side, 84 um tall
     - west
   * - ``fakeregfile_32x46`` (parked-term queue)
     - 2
     - south, back to back, centred on the bump column nearest 0.42 of the core width,
       13.8 um above the core edge
     - west and east

Macros stacked in one column stand 0.192 um (four M4 pitches) apart, because the supply
bars along their edges break the M4 spacing when they abut. The two stacked columns make a
cache block 84 um tall and about 44 um wide in the south-west
corner. The 35 um of rows above it hold the local-read logic under its pins, and positions
flow east out of the block into the assembler. The term-table banks stand at the south end
of the east edge, and the channels between and in front of them open north under the
term-load pins. Every macro sits with its lower edge on a multiple of 0.048 um, so that its
M4 pins lie on M4 tracks.

Every macro has a keep-out of 1.08 um (four rows, 20 sites) on each side, in which no row is
placed. It leaves room for a via and a turn onto M5 in front of each pin, clear of the
cells. A channel of 8.64 um lies in front of every pin edge that faces another macro. It
is sized from the pins it serves:

- Routing: the 256x64 macro has 139 signal pins on its 42 um edge, and the 256x32 macro 75
  on the other side of the same channel. The channel holds 180 M5 tracks, so that every
  pin of the wider macro can turn onto a track of its own before the nets cross the
  256x32 column on M6 and M7.
- Hold buffers: the two macros take 116 inputs per 42 um of channel. One BUFx2 per input
  takes 8.5 um2 of the 272 um2 of rows that the channel holds (6.48 um between the
  keep-outs), and five per input take 42 um2, so the channel can hold the hold repair at
  the fast corner without leaving its rows.
- The term-table channels serve 269 pins (139 inputs) per 84 um and get the same width.

Pins
----

The north edge holds 968 signal pins on M5, five tracks (0.24 um) apart, in one row centred
on the edge. The row is 232.08 um long and leaves 5.46 um at each end of the 243.00 um
edge, and four free M5 tracks lie between neighbouring pins. Because the row starts half a
track off the grid, four gaps round to four or six tracks instead. West to east, the windows
are:

.. list-table::
   :header-rows: 1

   * - Window
     - Pins
     - Order
     - x (um)
   * - Local read
     - 152
     - ``lrd_req_valid``, ``lrd_req_ready``, ``lrd_req_data[0..19]``, ``lrd_resp_valid``,
       ``lrd_resp_ready``, ``lrd_resp_data[0..127]``
     - 5.48 to 41.68
   * - Dispatch
     - 514
     - ``dispatch_data[0..511]``, ``dispatch_valid``, ``dispatch_ready``
     - 41.92 to 165.08
   * - Adapter
     - 172
     - ``preq_valid``, ``preq_ready``, ``preq_data[0..39]``, ``presp_valid``,
       ``presp_ready``, ``presp_data[0..127]``
     - 165.32 to 206.36
   * - Term load
     - 130
     - ``tload_valid``, ``tload_ready``, ``tload_data[0..127]``
     - 206.60 to 237.56

The dispatch and adapter orders are the neighbours' frozen orders and must never change;
``flow/pins.tcl`` writes them as the project's pin constraint, placing each pin at its own
position. The order within the local-read and term-load windows is free.

The south edge holds 89 pins on M5. ``clk`` is at the middle of the edge, with ``rst_n``
and ``scan_en`` just west of it. Each core chain's ``scan_in[i]`` and ``scan_out[i]`` sit
side by side under the middle of the i-th eighth of the die, where the chain is placed.
The ring pins (``ring_clk``, ``ring_rst_n``, ``scan_ring_in``, ``scan_ring_out`` and the
ring data) form one group east of the middle, between the pin pairs of chains 4 and 5,
near the ring station.

Power grid
----------

Rails on M1 and M2 follow the rows. VSS and VDD straps on M9, 0.96 um wide, alternate
every 1.5 um (one of each net in every 3 um) and run north to south over the whole core,
macros included. Below 1 um of width M9 needs only 0.5 um of spacing, so the straps cover
64% of the layer. Each rail is joined to every strap of its net by a via stack from M2 to
M9, three cuts wide, and nothing but these stacks is placed on M3 to M7. The stacks' pads
on M3 to M5 are 0.3 um wide, and those on M6 to M8 take the strap's width.

M8 straps 0.2 um wide lie over every rail, following the rows. Each one merges with the
M8 pads of its rail's stacks, which join it to the rail below and the M9 straps above, so
the straps on M8 and M9 form one mesh over the rows. They end with the rows, so M8 keeps
the macros' keep-outs clear.

The macros' supply pins are horizontal M4 bars across the whole macro. Every M9 strap
that crosses a cache or term-table macro drops a via stack, three cuts wide, to each bar
of its net. The strap offset (0.84 um from the core edge to the first VSS strap's centre)
puts every macro under at least two full straps of each net, so no macro hangs on one
strap, nor on a strap that ends past its bars. The M9 straps are the block's supply pins.

The two queue register files (``fakeregfile_32x46``) need more. Each draws about 5 mW,
nearly all of it clock-driven internal power, which is 7.8 mA on a macro 6.08 um wide,
and only two straps of each net cross it. Plain stacks left them at 3.2% (VDD) and 3.4%
(VSS) of drop in the sign-off check, against 2% allowed. The currents in the check's own
files show the macro's current leaving its bars at the two strap crossings of each bar
and running along the straps to where they leave the macro. The same analysis, run again
in OpenROAD with the check's resistances and instance powers and with one layer made
ideal at a time (``make drop-layers``), gives each layer's share. At the worse macro, on
VSS (23.3 mV), they were:

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - Drop left (mV)
     - Reason
   * - none
     - 23.3
     -
   * - M9
     - 8.8
     - the macro's current runs down two straps from their ends, outside any bump pad
   * - V4 to V8
     - 14.7
     - every stack has a single V5 cut (11.8 ohm), because the M5 landing over a 96 nm bar
       is too short for a second one; V5 alone leaves 18.3
   * - M8
     - 18.5
     - the mesh feeds the straps only where they leave the macro
   * - M4
     - 20.8
     - the current flows along the bars to the two strap crossings
   * - M1 to M3
     - 21.3
     -

The queue macros therefore get a grid of their own. Under every M9 strap that crosses
one lies an M5 strap, 0.408 um wide (M5 allows 480 nm), tied to every bar of its net
along its length. Over every supply bar lies an M6 strap, 0.288 um wide, which crosses the
M5 straps with wide V5 cuts and the M9 straps with stacks three columns wide, so that the
M7 pads stay under M7's 640 nm width limit. The straps are aligned to the core grid's M9
straps, which gives every instance a grid of its own in ``flow/pdn.tcl``. The queue pair
is also centred on the bump column nearest its planned place (0.42 of the core width)
and midway between the first two bump rows, so that one VDD and one VSS pad lie over the
straps that feed it. The macros' routing is unchanged, and signals still cross them on
M5 and M6 between the straps and on M7.

.. figure:: images/ir_drop.png
   :width: 100%

   Worst static drop per 1 um tile at the slow corner, VDD above and VSS below, red at
   2% of 0.63 V. Each macro shows as one point, its supply node. Drawn by ``make
   flow-ir`` on the frozen block with the reset mends, in the clean-checkout run of ``make
   signoff`` at commit 9dc7e1d (run record *Release 1.2's queue closure and the release
   bars*): worst 7.61 mV on VDD and 8.10 mV on VSS.

For the static drop, each rail is fed at supply bumps in an array of 25 um pitch centred
on the die, VDD and VSS alternating like a chessboard, so that each rail has a bump every
50 um along every row and column (25 bumps per rail). A bump's pad is 16 um wide, and
every M9 strap of its net under the pad is fed at three points along it (399 points for
VDD and 405 for VSS). ``scripts/power_sources.py`` writes these points from the final DEF
into the sign-off settings. ``make flow-ir`` runs the same analysis as the sign-off check
in OpenROAD, with the check's resistances and feed points, one corner at a time. It
differs from the check in two ways: its cells switch at a default activity of 0.1 per
cycle (45 mW at the slow corner, against about 13 mW of cells at the workload), and it
works at the slow and fast supplies rather than the typical one.

.. list-table:: Worst static drop, run ``layout_signoff_frozen`` and ``make flow-ir`` on the frozen block
   :header-rows: 1

   * - Analysis
     - VDD drop
     - VSS drop
     - Limit
   * - Sign-off, typical, 0.7 V, workload activity
     - 7.2 mV (1.03%), queue macro
     - 7.84 mV (1.12%), queue macro
     - 14 mV
   * - Flow, slow, 0.63 V, default activity
     - 7.56 mV (1.20%), queue macro
     - 8.15 mV (1.29%), queue macro
     - 12.6 mV
   * - Flow, fast, 0.77 V, default activity
     - 8.98 mV (1.17%), cell
     - 9.67 mV (1.26%), cell
     - 15.4 mV

The margin depends on the bump density: with one bump per rail every 2,500 um2 instead
of 1,250 um2, the first outline's macros without a bump of their net nearby dropped 16 to
33 mV, because a macro block is joined to the mesh only where its straps leave it for
the rows.

Placement and scan
------------------

Global placement is timing and routability driven at a target density of 0.62. After the
buffering that follows it, a setup repair aims at 40 ps of slack at the slow corner, the
margin that the frozen block must keep. Mux-D scan
flip-flops replace the plain ones after the floorplan. After global placement the chains
are stitched by location:

- Flip-flops clocked by ``ring_clk`` form the ring chain, and all others the eight core
  chains.
- The core flip-flops are cut into eight strips of equal count from west to east. In each
  strip the chain climbs the west half and comes back down the east half, band by band
  (5.4 um), so it starts and ends near the south edge.
- A flip-flop whose only load is the D input of another flip-flop (a synchronizer or a
  shift register) is always followed by that flip-flop, so no chain ends on the first
  stage of a synchronizer.
- Each chain's last flip-flop drives its scan output through a buffer of its own, and
  ``scan_en`` drives every SE pin.

Because the scan flip-flops only have an inverted output, every chain inverts at each
stage.

Clock tree
----------

The ``clk`` tree starts at the south-centre pin. A root buffer at the core centre is
placed before the tree is built, so that the trunk runs from the pin north to the centre
and the tree fans out under it. The trunk nets are routed on M5 to M7
at double spacing. A rule of double width is not kept there, because the router does not
widen the cuts of these layers and writes such wires as taper. Tree buffers are LVT
``BUFx4`` to ``BUFx12`` with a ``BUFx16f`` root, and the tree is estimated with M5's
resistance, which is much lower than the platform's default for clock wires.

The macro clock pins are asked to lead the registers by 105 ps at the slow corner, which
the tree builds as skew. Buffer delays shrink by about 40% from the slow corner to the
fast one, so this gives the 60 ps lead at the fast corner that the fakeram's 50 ps hold
needs with the hold uncertainty. Setup paths into the macros carry the lead, and paths
out of them gain it.

The ``ring_clk`` tree is small (115 registers) and is delayed at its root until its mean
latency is at least 5 ps behind the ``clk`` tree's at both corners. In scan shift both
clocks time ``scan_en`` from the mean arrival of their own registers, and each copy is
checked for hold at every SE pin. A ring tree that ends early would start the ring copy
ahead of the ``clk`` registers' own, where the flow's hold cut between the clocks hides
it. With the later ring tree, only the 115 ring registers see an earlier copy (the
``clk`` one), and the layout constraints start their hold-only copy of ``scan_en`` at the
earlier of the two mean arrivals, so that the repair covers it whatever the gap.

Once the tree is built, the scan chains are ordered again by clock leaf: each chain keeps
its flip-flops and ports, and a flip-flop stays right before its follower, but neighbours
share a leaf wherever they can. Shift paths between registers on one leaf share their
whole clock path, so they need no hold buffer. The constraints are then read again, so
that the port budgets count from the built tree's mean arrival, and setup and hold are
repaired with 40 ps of setup margin at the slow corner and 10 ps of hold margin at the
fast corner.

``make flow-clocks`` reports each clock at both corners from the extracted final
database (the functional and shift modes give the same figures, since only the periods
differ). Latency is the late arrival at the register clock pins; the port deviation is
the largest distance of a register on a port path from the registers' mean arrival. The
figures below are from the frozen block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Latency (ps)
     - Skew (ps)
     - Port deviation (ps)
     - Macro lead (ps)
   * - ``clk``
     - slow
     - 15,086
     - 314 to 338, mean 326
     - 23.2
     - 9.7
     - 102.1 to 107.2
   * - ``clk``
     - fast
     - 15,086
     - 183 to 206, mean 192
     - 22.4
     - 7.8
     - 57.8 to 63.9
   * - ``ring_clk``
     - slow
     - 115
     - 359, mean 359
     - 0.8
     - 0.4
     -
   * - ``ring_clk``
     - fast
     - 115
     - 202, mean 202
     - 0.9
     - 0.4
     -

The worst hold slack at a macro input is 40.9 ps over all corners, with one hold buffer
in front of the 771 macro inputs. In scan shift, the worst hold slack of a path from
``scan_en`` is 61.5 ps at the slow corner and 34.4 ps at the fast one.

Routing
-------

Signals route on M2 to M7 with the layers' capacity cut by 25% for global routing, and
the supply uses M1 and M2 rails and M8 and M9 straps. After global routing the design is
repaired once more with the same margins, then routed in detail, filled with filler
cells and written as the final DEF and GDS (``make flow-final``). The fakeram macros have
no layout in the platform and stay empty in the GDS.

.. figure:: images/layout.png
   :width: 100%

   Routed design with the reset mends, without the M8 and M9 straps, drawn from the final
   DEF of run ``tracker_count_layout_bti`` by ``make flow-image``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no taps or fill)
     - 58,303, of which 3,958 hold buffers and 2,014 clock buffers
   * - Cell area
     - 10,043 um2 (54.5% of the core with macros)
   * - Signal wire
     - 488 mm, none on M1, M8 or M9
   * - Router markers
     - 0
   * - Flow's setup slack after extraction
     - 58.2 ps

Checks
------

The flow stops when the constraints name something that is not in the netlist, when an
endpoint is unconstrained (as the constraints are read, and again once the chains are
stitched), when a macro is placed illegally, or when a supply pin or a part of the grid is
not connected. ``make flow-hooks-fail`` shows each of these checks stopping a bad copy of
the floorplan. ``make flow-check`` holds the placed design and the
flow settings to the targets below, and ``make flow-check-fail`` shows it failing on a
small bad placement kept in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Section
     - Target
   * - Outline
     - 2:1 die, wide edge north
   * - Utilization
     - cells, taps and macros over the core, 45% to 62% once placed (52.1% on the frozen
       block)
   * - Halos
     - no cell within 1.08 um of a macro
   * - Macros
     - nine, none turned by 90 degrees, pins on the planned side, at least 8.64 um to the
       core edge or to another macro in front of them
   * - Pins
     - the 968 north pins in the order above, all other pins on the south edge
   * - Layers
     - signal layers M2 to M7, supply rails and straps only on M1, M2, M8 and M9
   * - Scan
     - eight core chains from ``scan_in[i]`` to ``scan_out[i]`` on ``clk`` and one ring chain
       on ``ring_clk``, every scan flip-flop in one chain, core chains within 10% of each
       other in length, no chain ending on a synchronizer's first stage, ``scan_en`` on
       every SE pin

Release 1.1
-----------

Release 1.1 is laid out anew from synthesis on the updated kit, and must remain a drop-in for
release 1.0. Its settings are in ``flow/config_r1p1.mk``, which includes ``flow/config.mk``
and changes only what the kit update needs, so the outline, pins and their order, macro
places, power grid and supply bumps are those described above. ``design_r1p1.json`` names
the RTL and this settings file, and ``make flow-r1p1-final`` builds the layout in
``build/r1p1/flow``.

The level reads its own copy of what ``make kit-update`` writes, in ``build/r1p1/kit``. The
copy is refreshed only when a file's content changes, so a new run of the kit update does
not repeat the layout. The settings differ from release 1.0 as follows:

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.1
   * - Barred cells (``DONT_USE_CELLS``)
     - the platform's bars and the 117 banned cells, in synthesis and at every step that
       adds or resizes cells. The floorplan's repair runs before the stage bars any cell,
       so ``flow/kit_dont_use.tcl`` bars them first there.
   * - Layer estimates (``LAYER_PARASITICS_FILE``)
     - ``flow/kit_update_rc.tcl``, which reads the update's layer values. The platform's
       single signal and clock wire values are raised by the update's mean factor over M2
       to M7 (1.087), because placement and the clock tree estimate with them.
   * - Extraction (``RCX_RULES``)
     - the update's scaled rules, also for the final report
   * - Repair margins
     - unchanged, 40 ps of setup at the slow corner and 10 ps of hold at the fast corner

The 40 ps setup margin was kept for the frozen block to absorb the update's wire
capacitance later. The revision's flow already times with that capacitance, so the margin
now only guards the revised RTL. It was left in place because the layout met timing with
it: +92.3 ps of setup at SS and +7.4 ps of hold at FF in the sign-off check (run
``layout_r1p1``), against +67.9 and +4.0 ps on the frozen block under the kit's own rules.

The revised RTL synthesizes to 50,630 cells, 2,913 more than release 1.0, in the same
outline. The flow's reports give 47% utilization at the floorplan, as for release 1.0,
53% after placement and 56% at the end (52% and 54% for release 1.0). The macros stay
where they are, because neither the cycle count nor the layout gave a reason to move
one: the data flow between the units is unchanged, and the only new congestion lies
away from the macros.

That congestion is east of the centre, under the adapter window, where the tracker's
registers meet the clock gates of its entries. Global routing left 82 gcell edges over
the adjusted capacity there, all with free tracks (2 on the frozen block), and detailed
routing cleared them with no violation. The static drop is 1.12% at the worst rail in
sign-off, as on the frozen block, because the grid, bumps and macro powers are the same.

.. figure:: images/layout_r1p1.png
   :width: 100%

   Final layout of release 1.1 with the reset mends, drawn from the final DEF of run
   ``tracker_count_layout_r1p1`` by ``make flow-r1p1-image``.

The hand-off of the level (``make handoff HANDOFF_LEVEL=bti_r1p1``) checks its abstract
against release 1.0's final DEF as well as its own, and sign-off's ``frozen`` check keeps
the ports, pin shapes, pin order and outline of ``build/flow/final/bti.def``.

Release 1.2
-----------

Release 1.2 keeps release 1.1's floorplan: the outline, pins and their order, macro places,
power grid and supply bumps are those described above, and ``flow/config_r1p2.mk`` starts
from ``flow/config.mk`` with the kit update's settings of release 1.1. ``make
flow-r1p2-final`` builds the layout in ``build/r1p2/flow``. The grade adds the following,
each for a cause that its trial layout showed (run records *Trial layout of the 1 GHz
grade* and *Layout of the 1 GHz grade*):

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.2
   * - Tracker compare (``PRE_GLOBAL_PLACE_TCL``)
     - ``flow/compare_padding.tcl`` pads the tag compare's cells and the tracker's ID
       registers by one site on each side, about 2,900 cells, so that the compare is not
       packed to the target density
   * - Clock gates (``POST_GLOBAL_PLACE_TCL``)
     - ``flow/gate_place.tcl`` moves each clock gate to the centre of its registers after
       global placement, then stitches the chains as before
   * - Placement density
     - 0.60 in place of 0.62
   * - Scan order (``BTI_SCAN_GATE_GROUPS``)
     - by clock gate, then by leaf, once the tree stands
   * - Hold margin
     - 15 ps at the fast corner, before routing
   * - Hold after routing (``POST_DETAIL_ROUTE_TCL``)
     - ``flow/route_hold.tcl`` extracts the routed layout and puts a buffer in front of
       each register or macro pin short of 15 ps at the fast corner that has 60 ps of
       setup to spare, then routes the changed nets again, in up to three rounds
   * - Global route (``PRE_GLOBAL_ROUTE_TCL``)
     - ``flow/route_prepare.tcl`` keeps 10% of M4 to M7 in reserve in place of 25%, and
       closes M4 and M6 over each queue macro so that the banks' shared nets go round the
       pair. The closure stands 0.6 um inside each macro's outline, so that it takes only
       the gcells (0.57 um) that lie wholly over the macro and leaves open those along the
       pin edge and the lower edge, which the macro covers only in part

As released, the grade synthesizes to 50,256 cells. The flow's reports give 49%
utilization at the floorplan, 53% after placement and 56% at the end, and sign-off reads
56.8%. The global route before detailed routing has no gcell edge over capacity, where
release 1.1 had 82, and detailed routing ends with no violation. ``make check-r1p2`` judges
the last global route by the router's own result in the stage's log (``make
flow-r1p2-grt-overflow``). The static drop is 1.24% at the worst rail
in sign-off, release 1.1's scaled by the macros' power at 1 GHz. A queue pair facing
across a channel also routed clean, but moved each bank off its bump column and raised
the drop to 1.9%, so the pair stays back to back.

.. figure:: images/layout_r1p2.png
   :width: 100%

   Final layout of release 1.2, drawn from the final DEF of run
   ``queue_closure_layout_r1p2`` by ``make flow-r1p2-image``.

``make flow-r1p2-classes`` sorts the setup endpoints by class after placement and global
route, and ``make flow-r1p2-congestion-map`` draws the gcells that the global route left
over capacity on the final DEF.

Release 1.2.1
-------------

Release 1.2.1 is a functional ECO on release 1.2's routed database, so its floorplan is
release 1.2's: the outline, pins and their order, macro places, power grid, supply bumps
and clock tree stay as they are, and every cell of release 1.2 that the ECO keeps stays in
its place. ``make eco-r1p2`` adds the patch in seven steps (specification, Release 1.2.1,
ECO method), with the settings in ``tools/r1p2_eco.mk`` and the scripts in ``eco/r1p2``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.2.1
   * - Placement bins
     - squares of ten rows (2.7 um), each filled to at most 0.70 of its row area
   * - Padded compare
     - every bin that holds a cell of the tag compare, as ``flow/compare_padding.tcl``
       finds it, is closed to the patch (305 of 4,050 bins)
   * - Patch share of a bin (``ECO_R1P2_PATCH_SHARE``)
     - at most 7% of a bin's row area. A smaller share near the compare
       (``ECO_R1P2_EDGE_BINS``) is off.
   * - Start cells
     - locked during placement and repair
   * - New registers
     - placed toward their entry's clock gate and clocked from the nearest leaf of its
       tree (owner bits) or of the ungated tree (compare bits)
   * - Gates of the entries' state bits
     - each beside the driver of the start net that it gates
   * - Other new cells
     - at the mean of their nets, each net weighing once whatever its fanout
   * - Scan
     - each new register follows the last flip-flop of its own leaf, and the core chains
       are cut again between clock groups, the longest within 2% of the mean
   * - Repair
     - 40 ps of setup at the slow corner and 15 ps of hold at the fast corner, inside the
       incremental global route, on the patch's cells and new buffers, and on the start
       nets into endpoints short of 15 ps of hold, which may take a buffer
   * - Global route after the repair
     - up to 30 further incremental passes while edges stay over capacity
       (``ECO_R1P2_OVERFLOW_PASSES``)
   * - Detailed routing
     - only the patch's nets and those whose pins changed, with the wires of every other
       start net held, but those on M1 or M2 within 0.08 um of a new pin

The entries' clock gates stand among their ID registers inside the compare, which the
patch must leave as dense as it was, so the owner registers land at the compare's edge. The
new registers may take up to 14% of a bin (``ECO_R1P2_REGISTER_SHARE``) and the rest of the
patch 7%, so that each register finds room near its clock leaf. On release 1.2's current
layout the first incremental global route of the patch leaves 61 gcell edges over the
adjusted capacity and the repair's route 44, and the further passes take the count to none
at pass 21 (run ``queue_closure_eco_r1p2``, run record *Release 1.2's queue closure and the
release bars*). Detailed routing ends with no violation. As released (run 24 of run record
*Functional ECO of release 1.2.1*), three further passes left one edge over by one track,
near the park's member-clear cells, and the first form of the patch (run 5), which copied
the changed registers' cones, left 141 edges. The floorplan check of ``make
check-r1p2-eco`` passes on the current final layout, with 57.9% of the core used and core
chains of 2,033 to 2,129 flip-flops (run ``queue_closure_bti_r1p2_eco_record``).

.. figure:: images/eco_r1p2_patch.png
   :width: 100%

   Release 1.2.1's patch over the dimmed routed layout: new logic and repair cells green,
   new registers yellow, and release 1.2's padded tag compare cyan. Drawn from the ECO's
   final DEF (run 24) by ``make eco-r1p2-image``.

The picture shows the 1,476 cells that the ECO adds: 432 registers, 547 cells of their
cones, 116 gates of the entries' state bits and 381 cells of the repair. They all lie east
of the block's centre, around the compare and west and south-west of it. The compare is
drawn as the placement padding finds it, 3,108 cells in two blocks between about 160 and
205 um east and 63 and 107 um north, and no new cell lies inside it.

- The new registers ring the compare, from 146.6 to 218.3 um east and 50.8 to 118.5 um
  north, with a mean at 183.2, 92.5 um. The farthest stands 34.5 um from the driver of its
  clock leaf.
- The gates stand from 135.2 to 220.2 um east and 46.2 to 119.9 um north (mean 169.6,
  83.4 um), beside the tracker's state decodes that they gate.
- The cone cells, from 139.9 to 220.2 um east and 38.6 to 120.2 um north (mean 170.0,
  74.6 um), and the repair's cells, from 115.7 to 220.0 um east and 22.9 to 120.2 um north
  (mean 176.1, 85.1 um), fill the bins around the compare. 31 new cells lie south of 45 um
  and west of 150 um.
- The queue macros, at 102.4 to 115.6 um east and 14.9 to 31.7 um north, get no new cell
  over or beside them. The nearest new cell stands 24.2 um from the pair, and the route's
  closure of M4 and M6 over the macros is kept.

The compare's extent is from the log of ``make eco-r1p2-image`` (``build/r1p2_eco/image``).
The new cells' extents and means are the placement points of every cell of the final DEF
that release 1.2's final DEF lacks, filler, decap and tap cells aside, read from the two DEF
files.
