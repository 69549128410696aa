Power grid with M8 straps
=========================

The first grid of the full design put the rails (M1, M2), the M9 straps and the M8 straps
into one core grid, with via stacks from M2 to M9 and vias between M8 and M9. The grid
builder stopped on the floorplan of the 64-entry netlist:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 88.0110) - (258.1200, 89.1090) on M2 for nets: VSS
   ... 118 such channels, above the macros and in the cache channel
   [ERROR PDN-0179] Unable to repair all channels.

The builder looks for the rails' connection on the next strap layer of the grid, which is
M8. M8 runs parallel to the rails and never crosses them, so every part of the rows looks
like a channel without straps. Without the M8 straps the same grid built cleanly.

The M8 straps were moved into a second grid of their own, with copies of the M9 straps and
only the M8 to M9 vias. The first such grid placed its M8 straps without regard to the
rails, and the builder reported that they run into the via stacks of the other net:

.. code-block:: text

   [WARNING PDN-0252] The grid shorts to 5308 other shapes. The first is (118.2200, 17.1360) - (215.7400, 17.2800) on M8.

Each M8 strap is now 0.144 um wide and centred on a rail of its own net (VSS ten rows above
the core's lower edge, VDD nine rows above that, every 5.4 um). It then meets only stacks
of its own net, and passes those of the other net a row (0.27 um) away.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - M8 straps in the rail grid
     - stopped, PDN-0179
   * - M8 in its own grid, anywhere
     - built, 5,308 shorts
   * - M8 in its own grid, on rails
     - built, no short; both nets whole by the grid check, every macro supply pin connected

Not checked yet: the router's DRC on the grid (the cut pitches of the stacks), and static
IR drop.
