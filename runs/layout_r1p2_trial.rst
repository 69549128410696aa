Trial layout of the 1 GHz grade
===============================

The grade's RTL was taken through placement and global route at 1.000 ns on the updated
kit, in the frozen outline and with release 1.1's flow settings, to sort the paths that
the shorter period breaks. The RTL was release 1.1's with 54 tracker entries and release
1.1's sequencer (the sequencer change of the grade came later, run record *Cycle account of
the 1 GHz grade*). Synthesis read ``constraints/r1p2/bti_func.sdc``. The flow ran at eight
threads, with the repair margins of release 1.1 (40 ps of setup at SS, 10 ps of hold at FF):

.. code-block:: text

   make synth-r1p2
   make flow-r1p2-grt FLOW_THREADS=8
   make flow-r1p2-classes FLOW_THREADS=8
   make flow-r1p2-final FLOW_THREADS=8

Synthesis gave 50,009 cells (16,357 registers, 741 SLVT, 1.5%) and estimated the clock met
with 2 ps to spare, the latest path running from the cache's fill state to the tracker's
service ID. Placement to global route took 87 s.

Paths by class
--------------

``scripts/path_classes.tcl`` sorts every setup endpoint at SS by the worst path into it:
register to register, into an SRAM, out of an SRAM, and each port group in and out. The
port budgets are in the constraints, so a port path's slack is measured against its inside
share (dispatch 570 ps, term load 620, request and response 470, local read out 520 and
back 420). Near means within 50 ps, 5% of the period. The first table is the placement
before the repair, the second the global route after the flow's repair.

.. list-table:: After global placement, before the repair
   :header-rows: 1

   * - Class
     - Failing
     - Near
     - Worst slack
   * - Register to register
     - 1
     - 40
     - -2.5 ps (cache ``fill_state_q`` to tracker ``service_free_only``)
   * - SRAM out
     - 0
     - 0
     - +56.0 ps (tag macro to tracker ``waiters_q``)
   * - Request in (``preq_ready``)
     - 0
     - 0
     - +94.5 ps
   * - Scan enable in
     - 0
     - 0
     - +96.3 ps
   * - Local read out, in and out
     - 0
     - 0
     - +100.0 ps (``lrd_req_ready``), +134.3 ps (``lrd_req_data``)
   * - Local read back, in and out
     - 0
     - 0
     - +169.2 ps (``lrd_resp_data``), +194.0 ps (``lrd_resp_ready``)
   * - SRAM in
     - 0
     - 0
     - +230.7 ps (cache fill state to the tag macro)
   * - Request out
     - 0
     - 0
     - +238.1 ps
   * - Dispatch, out and in
     - 0
     - 0
     - +291.8 ps, +385.6 ps
   * - Response, in and out
     - 0
     - 0
     - +320.4 ps, +328.4 ps
   * - Term load, out and in
     - 0
     - 0
     - +384.6 ps, +494.2 ps

.. list-table:: After global route, every class
   :header-rows: 1

   * - Class
     - Failing
     - Near
     - Worst slack
   * - Register to register
     - 0
     - 0
     - +52.8 ps
   * - Local read out, in (``lrd_req_ready``)
     - 0
     - 0
     - +75.6 ps
   * - Request in
     - 0
     - 0
     - +80.2 ps
   * - Scan enable in
     - 0
     - 0
     - +83.9 ps
   * - SRAM in
     - 0
     - 0
     - +134.6 ps
   * - SRAM out
     - 0
     - 0
     - +539.6 ps
   * - Every other port class
     - 0
     - 0
     - +121.2 ps or more

Only the register-to-register class came within 5% of the period, with one endpoint 2.5 ps
short, and the flow's repair closed it by sizing and by swapping cells to faster threshold
voltages. The tracker's match path, which needs about 1.015 ns in release 1.1's layout, is
not among the worst after the repair. No class called for an RTL change, a macro move or
port registers moved toward their pins. The SLVT share of the trial's final netlist was
1.3% (801 of 60,689 cells), well under the 10% planned.

Congestion and the layout
-------------------------

The first global route ended with 14 gcell edges over the adjusted capacity, and 8 after
the repair, each by one track and all with free tracks. Seven of the 14 lay in one column
of gcells at x = 102.6 um, over the west queue macro's pin edge, where the write data and
addresses that both queue macros share cross the back-to-back pair. The rest were single
edges.

.. figure:: ../doc/images/congestion_r1p2_trial.png
   :width: 100%

   Gcell edges over the adjusted capacity after the trial's global route and repair (red),
   with the macros, drawn by ``scripts/congestion_map.py``.

.. figure:: ../doc/images/layout_r1p2_trial.png
   :width: 100%

   The trial routed to the end, drawn from its final DEF by ``scripts/layout_image.tcl``.

Detailed routing ended with no violation. The flow's final report read +52.8 ps of setup at
SS and +9.25 ps of hold at FF, below the 10 ps that the repair aims at. The worst hold path
was again a scan link between two tracker entries whose clock gates sit on different
branches (``entries[12].data_here[57]`` to ``entries[37].data_here[56]``), the kind that
gave release 1.1 its +7.4 ps.

What followed
-------------

Timing needed no more than the repair's sizing and threshold swaps. The layout work went to
the two weaknesses the trial repeated: the hold of scan links between gated branches and the
global-route overflow. The run record *Layout of the 1 GHz grade* gives both.
