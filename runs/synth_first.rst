First synthesis
===============

The first synthesis of the full RTL ran with ``make synth`` at the default of 64 tracker
entries, mapped to LVT and SLVT cells at the slow corner against the functional
constraints at 1111 ps, on four threads. It took 19 s (29 s of CPU). ``make cell-report``
counted its netlist, and two changes to the script followed:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Both resets named
     - With a margin for layout
   * - Standard cells
     - 54,565
     - 53,348
     - 52,301
   * - Flip-flops
     - 17,338
     - 17,338
     - 17,338
   * - Buffers
     - 165
     - 103
     - 119
   * - SLVT cells
     - 1,390 (2.5%)
     - 883 (1.7%)
     - 852 (1.6%)
   * - Worst setup slack, no wire load
     -
     - +113 ps
     - +163 ps
   * - Run time
     - 19 s
     - 16 s
     - 20 s

In the first run synthesis took only ``rst_n`` as a reset pin, so the script now names
``rst_n`` and ``ring_rst_n`` both. Synthesis then met the clock by 4 ps by its own estimate
of the layout, because it trades all spare time for area. The script therefore maps with
cell delays 10% late, 5% over the derate of the constraints, which gave 50 ps more slack
when the netlist is timed against the constraints alone. The last column is the netlist
that is kept.

The flip-flops are all ``DFFHQNx1`` to ``x3``, and the 149 clock gates of the RTL are kept.
The SLVT share is far below the specification's 28%.

The equivalence check with the RTL passed for the kept netlist in 25 s, and for a placed,
scan-stitched netlist of the second column in 37 s. The early sign-off run on the second
column (``signoff run signoff/bti.toml --early build/synth/bti.v``, 2 minutes) passed its
lock, constrained, exceptions and sdc checks, and notes that the two reset pins are timed
by their 1 ns bound alone, with no port budget.

Timing at synthesis
-------------------

With ideal clocks and wires by fan-out alone, before any repair and under the synthesis
margin, the worst slack is -130 ps. The worst path runs from the lookup's atom ID register
to the hold logic (``core.lookup.c_id_q[17]`` to ``core.holds.commit_q[3]``), and most of
its delay lies in one net of 68 loads driven by the smallest inverter, which is left to the
layout to buffer::

    Endpoint core.holds.commit_q[3]$_SDFFE_PP0P_/D, slack -129.5334
      354.1961   427.7198 ^     68    60.1667   694.3717  _053139_/A -> Y (INVx1_ASAP7_75t_L)

With those nets buffered, as its estimate of the layout assumes, synthesis meets the clock.
Its latest path then runs from the request queue state of the tracker
(``core.tracker.unsent_q``) to its request register (``core.tracker.request_data_q``).
These two paths are the ones to watch after placement.

Tracker size
------------

Two more sizes were synthesized with the kept script, each in its own folder, to find the
cost of a tracker entry:

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Standard cells
     - Flip-flops
     - SLVT
     - Slack by the estimate
   * - 48
     - 48,588
     - 15,146
     - 1.6%
     - +3 ps
   * - 64
     - 52,301
     - 17,338
     - 1.6%
     - +1 ps
   * - 96
     - 65,742
     - 21,722
     - 2.0%
     - -87 ps

An entry costs 137 flip-flops. The whole count moves by 232 cells an entry from 48 to 64
and by 420 from 64 to 96, because each build maps differently by about a thousand cells, so
the mean from 48 to 96, (65,742 - 48,588) / 48 = 357 cells an entry, is taken as the slope.

Layout adds cells. The netlist written from the layout flow's placed database of the
second column (scan flip-flops swapped in and stitched, ports buffered and the design
repaired, but no clock tree and no hold repair yet) holds 58,911 standard cells, 10.4% more
than synthesis, beside 4,536 tap cells. The clock tree (about 900 buffers) and hold repair
at the SRAM inputs and ports (about 3,000) will bring that to about 18% over synthesis.

To place 50,000 cells, synthesis would have to give 50,000 / 1.18 = 42,400, which lies
(52,301 - 42,400) / 357 = 28 entries below 64, at about 36 entries. That is outside the
accepted range, so the nearest size is 48 entries, which would place about
48,588 x 1.18 = 57,300 cells. Even with no growth in layout, 50,000 cells would lie at
48 + (50,000 - 48,588) / 357 = 52 entries.

The suggestion is ``TRACKER_ENTRIES = 48``. At that size the tracker covers 48 x 6.25 = 300
cycles of the 400-cycle round trip, so one remote miss can be sustained about every 8.3
cycles instead of every 6.25. The RTL and ``design.json`` were not changed.

Not checked
-----------

The growth after placement (clock tree and hold buffers) is an estimate, not a count. The
48-entry netlist was not placed. Hold and the shift mode were not timed at synthesis, and
the estimate of the layout does not replace timing after placement.
