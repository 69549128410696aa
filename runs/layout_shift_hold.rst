Scan-shift hold of scan_en after the new grid
=============================================

On the layout with the new power grid (``build/grid_flow``), sign-off's slack item failed
one scan-shift hold path, from the port ``scan_en`` to the SE pins of the ring station:

.. code-block:: text

   fail hold/shift/SS: -0.005699 ns (at least 0), scan_en to ring_station.posted_count[4]$_SDFFE_PP0P_/SE; 16 of 46497 endpoints miss
   fail hold/shift/TT: -0.002999 ns (at least 0), scan_en to ring_station.posted_count[4]$_SDFFE_PP0P_/SE; 1 of 46497 endpoints miss

On the old grid the same item passed with 0.7 ps (SS) and 5.8 ps (TT).

Cause
-----

Scan shift times ``scan_en`` from the mean arrival of each clock's registers, with a
minimum input delay of 0, and cuts hold between the clocks only from registers. The path
from the port into the ring registers is therefore checked for hold. The layout
constraints time ``scan_en`` against ``clk`` alone and take the functional cut of hold
between the clocks, so the flow's hold repair never saw this path. Its slack was left to
the placement and the tree, and moved by a few picoseconds with each rebuild. The data
path is three cells from the port, and the ring registers are clocked at the end of the
delayed ring tree (322 to 326 ps at SS).

Fix
---

``constraints/bti_flow.sdc`` now gives ``scan_en`` a second input delay on ``ring_clk``,
from the ring registers' mean arrival as in scan shift, with ``-min 0`` and
``-add_delay`` and no ``-max``. Hold repair then covers the path to the ring SE pins at
the flow's 10 ps margin, while setup and the 1 ns crossing bound see ``scan_en`` against
``clk`` alone, as before. Read on the old routed database, the new constraints gave the
same setup slack (61.6 ps) and no setup path from ``ring_clk`` through ``scan_en``, and
showed the ring SE pins at 0.45 ps of hold.

The block was rebuilt from synthesis with ``make flow-all FLOW_THREADS=8`` in
``build/flow`` (3.5 minutes). The ring tree again took 13 delay buffers (303.6 ps against
298.1 ps for ``clk`` at the slow corner). The floorplan check passed in every section.

Results
-------

``signoff run signoff/bti.toml --only slack,clocks,electrical,routing,drc --out
build/signoff_hold -j 8`` on the rebuilt layout (27 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 452 s
   PASS  slack        36 of 36 items passed, 454 s
   PASS  routing      6 of 6 items passed, 655 s
   PASS  drc          3 of 3 items passed, 925 s
   PASS  clocks       16 of 16 items passed, 1638 s

DRC found no marker beyond the 92,651 of the classes that stock blocks show (68 of 338
windows).

The narrowest path is still ``scan_en`` into the ring station, now met:

.. code-block:: text

     0.2771 v scan_en (in)
     0.3410 v ring_station.ring_out_data[21]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
     0.3224 ^ ring_station.ring_out_data[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0042   slack (MET)

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Item
     - Old layout
     - New layout
   * - Setup, func, SS / TT / FF
     - 73.7 / 230.8 / 296.6
     - 92.6 / 250.6 / 306.1
   * - Hold, func, SS / TT / FF
     - 24.8 / 15.6 / 7.2
     - 25.7 / 14.5 / 6.7
   * - Setup, shift, SS / TT / FF
     - 355.1 / 572.2 / 684.8
     - 358.3 / 573.7 / 686.2
   * - Hold, shift, SS / TT / FF
     - -5.7 / -3.0 / 0.8
     - 4.2 / 10.3 / 6.7

.. list-table:: Flow figures (final report after extraction, ``make flow-ir``)
   :header-rows: 1

   * - Figure
     - Old layout
     - New layout
   * - Setup and hold slack (ps)
     - 61.6 and 6.9
     - 73.7 and 6.8
   * - Router markers
     - 0
     - 0
   * - Placed cells (no taps or fill), cell area
     - 57,509, 10,022 um2
     - 57,559, 10,016 um2
   * - Signal wire
     - 494.0 mm
     - 495.1 mm
   * - Hold buffers after the tree and after global route
     - 2,221 and 1,123
     - 2,220 and 1,097
   * - Drop at the slow corner, VDD and VSS (mV)
     - 5.73 and 6.87
     - 5.84 and 7.79
   * - Drop at the fast corner, VDD and VSS (mV)
     - 7.94 and 9.11
     - 7.95 and 10.30

The worst drop stays under 2% (1.24% on VSS at the slow corner).

Open points
-----------

The shift hold at SS is met by 4.2 ps, not by the flow's 10 ps. Sign-off's worst path
starts from the ``clk`` copy of ``scan_en``, and the flow repairs the path from the ring
copy. At SS the clk registers' mean arrival is 295.6 ps and the ring registers' 300.6 ps,
so the clk copy starts 5 ps earlier and takes that much of the margin. The gap is set by
the ring delay buffers, which stop within 10 ps of the clk latency, so a later layout can
lose up to 10 ps here. Making the margin certain would need the ring copy to start at
the earlier of the two arrivals, which was not tried.

The floorplan guide and its pictures still give the drop and timing of
``build/grid_flow``. The rest of sign-off (LVS, grid, equivalence and the simulation
items) was not run on this layout.
