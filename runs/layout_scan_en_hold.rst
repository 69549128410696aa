Scan-shift hold of scan_en at every corner
==========================================

The final sign-off of the first outline met the shift-mode hold of ``scan_en`` into the
ring station by 4.2 ps at SS (``runs/layout_shift_hold.rst``). The margin rested on where
the ring tree's delay buffers happened to stop: scan shift times ``scan_en`` from the mean
arrival of each clock's registers, sign-off checks both copies at every SE pin, and the
layout constraints repaired only the ring copy into the ring registers.

Steps
-----

Each step was rebuilt with ``make flow-final`` and judged by ``signoff run
signoff/bti.toml --only slack,clocks`` (the first by the full run ``bti_o3``).

1. The layout constraints start the hold-only ring copy at the earlier of the two mean
   arrivals at every corner (``scan_en_ring_lead`` in ``constraints/bti_flow.sdc``).
   Run ``bti_o3``: +10.4 ps SS, +7.6 ps TT, +2.0 ps FF. At FF the ring tree ended 15 ps
   ahead of the ``clk`` tree, so the ring copy now reached the ``clk`` registers' SE pins
   first (``config_registers.ring_reset_sync.stage[0]``), which the flow's hold cut
   between the clocks hides.
2. The ring tree is delayed until it is 5 ps or more behind the ``clk`` tree at both
   corners (``flow/cts_finish.tcl``), so that only the 115 ring registers see an earlier
   copy. Run ``slack_o4``: the ring SE pins missed by 32.6 ps (SS), 19.7 ps (TT) and
   7.2 ps (FF). The repair had stopped at -34.5 ps and reported that the 115 endpoints
   took setup slack it could not win back (RSZ-9487): the functional 1 ns bound between
   the clocks timed the ``clk`` copy of ``scan_en`` into the ring registers with 99.6 ps
   to spare, a path that exists only in the layout constraints.
3. The layout constraints cut that setup path (``set_false_path -setup -from scan_en -to
   ring_clk``). Sign-off's modes do not carry the cut: the functional mode holds
   ``scan_en`` at 0 and scan shift times it against each clock with a 4 ns budget. The
   repair then ended at +10.0 ps. Run ``slack_o6``: every slack item passes.

Result
------

``make flow-clocks`` now reports the hold of the paths from ``scan_en`` in scan shift at
each corner of the flow, on the extracted final layout:

.. code-block:: text

   scan_en hold, slow corner: 61.5 ps to core.tracker.entries[38].data_here[62]$_DFF_P_/SE
   scan_en hold, fast corner: 34.4 ps to core.tracker.entries[30].data_here[11]$_DFF_P_/SE

.. list-table:: Worst shift-mode hold in sign-off (ps)
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
     - Worst path
   * - first outline, final
     - +4.2
     - +10.3
     - +6.7
     - ``scan_en`` to the ring station
   * - ``bti_o3``
     - +10.4
     - +7.6
     - +2.0
     - ``scan_en`` to ``clk`` registers
   * - ``slack_o4``
     - -32.6
     - -19.7
     - -7.2
     - ``scan_en`` to the ring station
   * - ``slack_o6``
     - +8.9
     - +7.4
     - +4.0
     - ``lrd_resp_data`` inputs, not ``scan_en``

In ``slack_o6`` no path from ``scan_en`` is among the ten worst hold paths of any corner
in shift mode (the tenth is +17.8 ps at SS). The worst are now input ports of the
local-read channel, whose minimum input delay of 0 counts from the ``clk`` registers'
mean arrival. The ring tree ends 31 ps behind the ``clk`` tree at
the slow corner and 9 ps at the fast one, since a delay buffer is slower at SS; the ring
ports' budgets count from the ring registers' own mean arrival, so this costs nothing.
