First routes and the power grid
===============================

Global routing of the first clock-tree database passed with no overflow. The first
routes overflowed 4,060 gcell edges, and the router's extra passes cleared them: ten
edges were left over the capacity that the 25% layer adjustment keeps back, each with
free tracks beyond it. The final congestion report reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              588348         79465           13.51%             1 /  0 /  3
   M3              816704        198929           24.36%             0 /  1 /  2
   M4              650312        194142           29.85%             1 /  0 /  1
   M5              716861        116891           16.31%             0 /  0 /  0
   M6              496179        130342           26.27%             1 /  0 /  4
   M7              489471         74925           15.31%             0 /  0 /  0

The congestion map marks only those edges, all horizontal, at x = 161 um, y = 84 um,
under the tracker, one track over the adjusted capacity. No channel between macros is
crowded, so detailed routing followed.

Its signal nets routed clean after five passes, but the final check of the whole layout
read the supply grid and the macro edges:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8098.
   Viol/Layer          M4     M8     V8
   Cut Spacing          0      0   4857
   Metal Spacing        3      0      0
   Min Step             0   3238      0

The first markers lie at (2.15, 90.13) um, one on each cut of the via arrays at the M9
straps.
Each M8 strap lay over a rail of its own net, so at every crossing with an M9 strap of
that net the rail's via stack and the strap's own M8 to M9 via stood on top of each
other, with their cuts 8 nm apart in y (the strap's offset is to its centre line, not to
its edge). The three M4 markers lay where the two stacked 256x64 macros, and the two
256x32 macros, met: the supply bars along their edges were 48 nm apart.

The M8 straps are now 0.08 um wide and centred midway between two rails, and stacked
macros stand 0.192 um apart. A first try with the offset taken as the strap's edge left
the straps 0.095 um from a rail, and its vias again too near the stack:

.. code-block:: text

   Viol/Layer          M8     V8
   Cut Spacing          0   2427
   Metal Spacing     1579      0

With the offset to the centre the route ended with none, in 20 s on eight threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Setup WNS at global route (ps)
     - Hold WNS at global route (ps)
   * - M8 over the rails, macros abutting
     - 8,098
     - 62.9
     - 6.8
   * - M8 0.095 um off the rails
     - 4,006
     - 63.3
     - 6.4
   * - M8 midway between rails
     - 0
     - 63.3
     - 6.4

The trunk's rule of double width and spacing was written as taper over the whole trunk:
on M5 to M7 the router keeps a wide rule only where the cuts can be as wide as the metal.
The rule now asks for double spacing alone, which the router keeps over the whole trunk.
