First placements
================

The full netlist went from the floorplan through detailed placement with ``make
flow-place`` on six threads, on the outline, macro columns, pins and grid of the floorplan
document. Each run took about 90 s from the synthesized netlist; the flow through global
placement, which CI runs, took 35 s. Timing is at the slow corner with ideal clocks and
placement parasitics, from ``make flow-timing``. Cell counts leave out the 4,536 taps.

The first netlist (54,574 synthesized cells) placed with 10.5 ps of setup slack. The next
one, synthesized with both resets named (52,310 cells), missed by 12.4 ps on one path:

.. code-block:: text

   Startpoint: core.cache.fill_state_q[1]$_SDFFE_PP0P_
   Endpoint: core.tracker.credit_q[7]$_SDFF_PP0_
    11   12.2  153.7  102.4  296.0 ^ _055778_/Y (AO32x1_ASAP7_75t_L)
     2    9.4  168.2   81.6  735.5 v _073336_/CON (FAx1_ASAP7_75t_L)
     1    1.0   55.9   79.0 1036.3 v _073374_/SN (FAx1_ASAP7_75t_R)
                             -12.4   slack (VIOLATED)

The path runs from the cache's fill state through the lookup decision into the tracker's
credit counter. Its time goes to an AO32x1 driving eleven loads with a 154 ps slew and to
two full-adder cells of the counter, 80 ps each. The flow placed and buffered the design,
but repaired only slew and capacitance after placement, so the path was never sized.

A setup repair now follows the buffering (``flow/place_repair.tcl``). It aims at the
40 ps margin that the frozen block must keep at the slow corner, and rebuilds no logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - New netlist
     - New netlist, repaired
   * - Setup WNS, slow (ps)
     - 10.5
     - -12.4
     - 62.2
   * - Setup TNS, slow (ps)
     - 0
     - -12.4
     - 0
   * - Hold WNS, fast, ideal clocks (ps)
     - -13.2
     - -12.2
     - -12.5
   * - Global placement overflow
     - 0.099
     - 0.099
     - 0.099
   * - Standard cells
     - 58,911
     - 57,859
     - 57,377
   * - Cell area (um2)
     - 10,555
     - 10,515
     - 10,486
   * - Utilization, with taps and macros
     - 49.4%
     - 49.3%
     - 49.2%

The repair took out 1,830 buffers and put 1,316 back in better places, resized 15 cells
and swapped the pins of 4, in 8 s, so the area fell slightly. After it, the ten
worst paths all lie in the tracker, between 62 and 69 ps:

.. code-block:: text

    62.2  core.tracker.state_q[63][0]$_SDFFE_PP0P_/QN  ->  core.tracker.alloc_slot[0]$_SDFFE_PP0P_/D
    62.7  core.tracker.waiters_q[45][0]$_SDFFE_PP0P_/QN  ->  core.tracker.service_id[1]$_DFF_P_/D
    66.8  core.tracker.unsent_q[59]$_SDFFE_PP0P_/QN  ->  core.tracker.request_data_q[3]$_DFFE_PP_/D
    67.9  core.tracker.waiters_q[61][0]$_SDFFE_PP0P_/QN  ->  core.tracker.service_id[14]$_DFF_P_/D
    68.0  core.tracker.waiters_q[19][0]$_SDFFE_PP0P_/QN  ->  core.tracker.service_id[7]$_DFF_P_/D
    68.2  core.tracker.unsent_q[59]$_SDFFE_PP0P_/QN  ->  core.tracker.request_data_q[14]$_DFFE_PP_/D
    68.9  core.tracker.unsent_q[59]$_SDFFE_PP0P_/QN  ->  core.tracker.request_data_q[0]$_DFFE_PP_/D
    68.9  core.tracker.waiters_q[61][0]$_SDFFE_PP0P_/QN  ->  core.tracker.service_id[3]$_DFF_P_/D
    69.1  core.tracker.unsent_q[59]$_SDFFE_PP0P_/QN  ->  core.tracker.request_data_q[19]$_DFFE_PP_/D
    69.4  core.tracker.unsent_q[59]$_SDFFE_PP0P_/QN  ->  core.tracker.request_data_q[4]$_DFFE_PP_/D

The netlist that synthesis then mapped with a 5% late margin (52,434 cells) placed with the
same settings at 63.8 ps of setup slack and no failing endpoint, with 56,933 cells,
10,476 um2 and a hold slack of -14.0 ps at the fast corner. Its worst paths are the same
tracker paths, from 63.8 to 73.3 ps.

These are the tracker's 64-entry selections: the free-slot choice for allocation, the
choice of the entry to serve, and the choice of the next unsent request. Each is a chain of
about 25 gates over the 64 entries followed by a 64-way multiplexer, so logic depth, not
wire, sets them.

The floorplan check passed on every placement (``make flow-check``): 8 core chains of 2,152
or 2,153 flip-flops and a ring chain of 115, all 17,338 flip-flops scanned, the 968 north
pins in their frozen order, nine macros with their pins as planned, and 49.2% utilization.
The early sign-off run on the placed DEF passed its lock, placement (taps), exceptions,
constrained and sdc checks.

Not checked: hold after a clock tree, the macro clock taps, routing and its congestion,
and static IR drop. All slacks here rest on ideal clocks and on the fakeram models, which
have a typical view only and are derated by the constraints.
