First sign-off of the routed block
==================================

The first routed block (hold margin 5 ps, chains in stitch order) was run through the
layout items of sign-off (``signoff run signoff/bti.toml --only
slack,electrical,clocks,placement,macros,grid,routing``, 24 minutes on eight jobs, most of
it in ``clocks``). Placement, grid, macros, electrical, routing and clocks passed. Slack
failed on hold:

.. code-block:: text

   fail hold/func/FF: -0.002241 ns (at least 0), lrd_resp_data[104] to core.local_read.response_q[104]$_DFF_P_/D; 4 of 31179 endpoints miss, by 0.004436 ns in all
   fail hold/shift/SS: -0.18407 ns (at least 0), scan_en to config_registers.snap_data[29]$_DFFE_PP_/SE; 15102 of 46497 endpoints miss, by 1209 ns in all
   fail hold/shift/FF: -0.10955 ns (at least 0), scan_en to config_registers.snap_data[29]$_DFFE_PP_/SE; 15108 of 46497 endpoints miss, by 660.6 ns in all

In scan shift the constraints give ``scan_en`` an input delay from the mean arrival of
each clock's registers. Its copy on ``ring_clk`` starts at the ring tree's 38 ps (fast
corner) and ends at clk registers clocked at 186 ps:

.. code-block:: text

     0.0377 ^ ring_station.ring_out_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0905 v config_registers.snap_data[29]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
     0.1859 ^ config_registers.snap_data[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -0.1096   slack (VIOLATED)

The layout constraints hid this path, because the functional constraints that they build
on cut hold between the two clocks. The ring tree is now built to the clk tree's
latency: after the tree, buffers are added at the ring root until the mean ring latency
at the slow corner is within 10 ps of the clk latency (12 buffers, 304 ps against
300 ps). Both copies of ``scan_en`` then start from the same latency. The layout
constraints now time ``scan_en`` against clk alone, because a copy on ``ring_clk``
would count the longer ring tree into the 1 ns crossing bound and fail by 184 ps in the
flow (15,236 false setup misses in one trial).

The four functional misses are input paths whose registers sit late on the tree. The
flow's hold margin was 5 ps; it is now 10 ps, which the new scan order pays for (see the
clock tree record).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Next run
   * - Hold WNS, func, FF (ps)
     - -2.2
     - see the full sign-off record
   * - Hold WNS, shift, SS (ps)
     - -184.1
     - see the full sign-off record
   * - Ring tree latency, slow (ps)
     - 78
     - 304
   * - Placed cells (no taps)
     - 64,577
     - 57,833
   * - Timing-repair buffers
     - 12,560
     - 5,730
