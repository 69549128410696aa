Placement at 48 tracker entries
===============================

With ``TRACKER_ENTRIES`` set to 48, synthesis gives 47,438 standard cells and 15,201
registers (from 52,301 and 17,338 at 64 entries). The cell area without macros falls from
8,720.6 to 7,753.2 um2, so the old outline (259.20 x 129.60 um) would have started at
about 46% instead of 50%. The outline was derived again as the floorplan document shows:
464 rows, a 250.56 x 125.28 um die and a core of 30,583 um2. Pin windows, macro columns
and the grid follow the die by script, so nothing else changed.

``make flow-place`` then ran on eight threads in 46 s, and ``make flow-timing`` and
``make flow-check`` on the placed design:

.. code-block:: text

   placed cells: 52001
   cell area um2: 9353.1
   utilization pct: 48.6
   setup wns ps (slow): 70.2
   hold wns ps (fast): -13.4
       70.2  core.tracker.waiters_q[45][0]$_SDFFE_PP0P_/QN  ->  core.tracker.service_id[7]$_DFF_P_/D
   Floorplan check: all sections pass

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 entries, old outline
     - 48 entries, new outline
   * - Placed cells (no taps)
     - 56,933
     - 52,001
   * - Cell area (um2)
     - 10,476
     - 9,353
   * - Utilization
     - 49.2%
     - 48.6%
   * - Setup WNS, slow, ideal clocks (ps)
     - 63.8
     - 70.2
   * - Hold WNS, fast, ideal clocks (ps)
     - -14.0
     - -13.4
   * - Chain length
     - 2,152 or 2,153
     - 1,885 or 1,886

The worst paths are still the tracker's selections, now over 48 entries. The setup
repair after placement aims at 40 ps, and the same margin is now set for every repair
step of the flow (``SETUP_SLACK_MARGIN``), including the sizing at the floorplan.

Not checked in this run: the clock tree, routing and the drop, which the later records
cover.
