First synthesis
===============

The first synthesis of the full RTL ran with ``make synth`` at the default of 64 tracker
entries, mapped to LVT and SLVT cells at the slow corner against the functional
constraints at 1111 ps, on four threads. It took 19 s (29 s of CPU). ``make cell-report``
counted its netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Both resets named
   * - Standard cells
     - 54,565
     - 53,348
   * - Flip-flops
     - 17,338
     - 17,338
   * - Buffers
     - 165
     - 103
   * - SLVT cells
     - 1,390 (2.5%)
     - 883 (1.7%)
   * - Macros
     - 9
     - 9
   * - Run time
     - 19 s
     - 16 s

In the first run synthesis took only ``rst_n`` as a reset pin. The script now names
``rst_n`` and ``ring_rst_n`` both, and the second column is the netlist that is kept. The
flip-flops are all ``DFFHQNx1`` to ``x3``, and the 149 clock gates of the RTL are kept. The
SLVT share is far below the specification's 28%.

The equivalence check of this netlist with the RTL passed in 23 s, and so did that of the
placed, scan-stitched netlist below in 37 s. The early sign-off run on this netlist
(``signoff run signoff/bti.toml --early build/synth/bti.v``, 2 minutes) passed its lock,
constrained, exceptions and sdc checks in both modes, and notes that the two reset pins are
timed by their 1 ns bound alone, with no port budget.

Timing at synthesis
-------------------

By the estimate of the layout that synthesis makes (wires from a rough placement, a clock
tree, and buffers on wide nets), the clock is met with 4 ps to spare. The latest path runs
from the request queue state of the tracker (``core.tracker.unsent_q``) to its request
register (``core.tracker.request_data_q``).

Timed with ideal clocks and wires by fan-out alone, before any repair, the worst slack is
-101 ps and the total -28,178 ps. The worst path runs from ``core.cache.fill_state_q[1]``
to the pin counts (``core.cache.pins.count_q[*][13]``) and crosses two unbuffered nets of
138 and 96 loads, which the layout is expected to buffer::

    Endpoint core.cache.pins.count_q[2][13]$_SDFFE_PP0P_/D, slack -101.3798
      76.9726   371.5527 v    138   115.5786   148.3300  _072753_/A -> Y (INVx6_ASAP7_75t_SL)
     113.5635  1006.0146 ^     96    70.8000   239.3274  _080076_/A -> Y (INVx3_ASAP7_75t_SL)

These paths are the ones to watch after placement.

Tracker size
------------

Two more sizes were synthesized, each in its own folder, to find the cost of a tracker
entry:

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Standard cells
     - Flip-flops
     - SLVT
     - Slack by the estimate
   * - 48
     - 48,483
     - 15,146
     - 1.2%
     - +1 ps
   * - 64
     - 53,348
     - 17,338
     - 1.7%
     - +4 ps
   * - 96
     - 66,071
     - 21,722
     - 1.9%
     - -65 ps

An entry costs 304 cells from 48 to 64 entries and 398 from 64 to 96, of which 137 are
flip-flops.

Layout adds cells. The netlist written from the layout flow's placed database of the
64-entry netlist (scan flip-flops swapped in and stitched, ports buffered and the design
repaired, but no clock tree and no hold repair yet) holds 58,911 standard cells, 10.4% more
than synthesis, beside 4,536 tap cells. The clock tree (about 900 buffers) and hold repair
at the SRAM inputs and ports (about 3,000) will bring that to about 63,000, or 18% over
synthesis.

To place 50,000 cells, synthesis would have to give 50,000 / 1.18 = 42,400, which lies
(53,348 - 42,400) / 304 = 36 entries below 64, at about 28 entries. That is outside the
accepted range, so the nearest size is 48 entries, which would place about
48,483 x 1.18 = 57,200 cells. Even with no growth in layout, 50,000 cells would lie at
48 + (50,000 - 48,483) / 304 = 53 entries.

The suggestion is ``TRACKER_ENTRIES = 48``. At that size the tracker covers 48 x 6.25 = 300
cycles of the 400-cycle round trip, so one remote miss can be sustained about every 8.3
cycles instead of every 6.25. The RTL and ``design.json`` were not changed.

Not checked
-----------

The growth after placement (clock tree and hold buffers) is an estimate, not a count. The
48-entry netlist was not placed. Hold and the shift mode were not timed at synthesis, and
the estimate of the layout does not replace timing after placement.
