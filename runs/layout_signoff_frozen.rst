Sign-off of the frozen block
============================

The frozen block was rebuilt from a clean checkout of commit 17069ed with ``make
flow-final FLOW_THREADS=8`` (synthesis to GDS in 1 minute 42 seconds) and signed off with
``signoff run signoff/bti.toml -j 7 --record --out build/signoff/bti`` (20.7 minutes),
which wrote ``runs/signoff.csv``. The rebuilt DEF and final netlist were identical to
those of the working build, and the GDS differed only in its write times, so ``make
frozen`` now checks all three against ``signoff/frozen.sha256``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS bti: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared in this run because the clean checkout stood in a folder of its
own. In the working checkout ``signoff lock`` and the lock check pass.

.. code-block:: text

   setup/func/SS  0.067935 ns, core.tracker.waiters_q[47][0]$_SDFFE_PP0P_/QN to core.tracker.service_id[17]$_DFF_P_/D
   hold/func/FF   0.003979 ns, lrd_resp_data[99] to core.local_read.response_q[99]$_DFF_P_/D
   drop/VDD       1.0291 % (at most 2), 7.2 mV at core.park.banks[1].records.macro
   drop/VSS       1.1203 % (at most 2), 7.84 mV at core.park.banks[0].records.macro
   die_area_um2   29524 (at most 29600)

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline (``layout_signoff_final``)
     - Frozen block
   * - Die
     - 250.56 x 125.28 um, 31,390 um2
     - 243.00 x 121.50 um, 29,524.5 um2
   * - Utilization of the core, placed cells and macros
     - 51.1%
     - 54.5%
   * - Synthesized and placed cells
     - 47,487 and 57,559
     - 47,717 and 58,303
   * - Setup slack, func, SS / TT / FF
     - +92.6 / +250.6 / +306.1 ps
     - +67.9 / +227.9 / +298.6 ps
   * - Hold slack, func, SS / TT / FF
     - +25.7 / +14.5 / +6.7 ps
     - +8.9 / +7.4 / +4.0 ps
   * - Hold slack, shift, SS / TT / FF
     - +4.2 / +10.3 / +6.7 ps
     - +8.9 / +7.4 / +4.0 ps
   * - Static drop, VDD / VSS
     - 3.9% / 4.7%
     - 1.03% / 1.12%
   * - Power at the workload
     - 56.1 mW
     - 56.4 mW
   * - Clock skew, mean arrival at SS
     - 20.2 ps, 300.6 ps
     - 20.4 ps, 302.4 ps (``clk``) and 333.4 ps (``ring_clk``)
   * - Signal wire, vias
     - 495.1 mm
     - 488.4 mm, 700,326
   * - Coverage, mutants
     - 100/100%, 90% and 100%
     - 100/100%, 90% and 100% (same three survivors)

The worst setup path is the tracker's service selection, 24.7 ps shorter than before
because the in-range reads by tag lengthened it. It keeps the 40 ps that review finding
R11 asks for at SS. The worst hold paths in both modes are inputs of the local-read
channel, timed with a minimum input delay of 0 from the ``clk`` registers' mean arrival.

Timing under the kit update's wire capacitance (``make flow-scaled-timing`` on this
layout, the flow's own extraction, functional mode):

.. code-block:: text

   kit wire capacitance, mode func
   slow  setup    58.2 ps  tns      0.0 ps  endpoints under 40 ps     0  hold    5.6 ps
   fast  setup   295.3 ps  tns      0.0 ps  endpoints under 40 ps     0  hold    2.2 ps
   scaled wire capacitance, mode func
   slow  setup    44.6 ps  tns      0.0 ps  endpoints under 40 ps     0  hold    6.9 ps
   fast  setup   288.1 ps  tns      0.0 ps  endpoints under 40 ps     0  hold    3.1 ps

No slack is negative at either corner under the scaled capacitance. The flow's
extraction reads the setup at SS 9.7 ps lower and the hold at FF 1.8 ps lower than
sign-off does on the same layout.

Violation classes at the smaller outline
----------------------------------------

The classes that a smaller core could bring were read on this layout, and only the ones
in the run records *Outline and static drop at the queue macros* and *Scan-shift hold of
scan_en at every corner* appeared:

- Congestion: global routing ended with 4 overflowing gcell edges of 3.16 million tracks
  (26.4% used; M4 the fullest at 37.2%), the tightest area at the queue pair's south-west
  corner at 93% of what detailed routing can fill, and detailed routing with no violation.
  The north edge and the macro channels showed no hot spot.
- Hold at macro inputs: 40.9 ps worst over all corners, with one hold buffer in front of
  the 771 macro inputs (``make flow-clocks``).
- Slew and capacitance: no pin over its limit at any corner or mode (sign-off's
  electrical check, worst slew 0.219 ns against 0.32 ns and worst load 11.2 fF against
  23.0 fF at SS).

Not checked in this run: the typical corner and the shift mode under the scaled
capacitance (the ECO's sign-off times every corner and mode with it).
