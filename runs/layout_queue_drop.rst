Outline and static drop at the queue macros
===========================================

The block was floorplanned again at the specified outline, 243.00 x 121.50 um (29,524.5
um2, limit 29,600), and the static drop at the two ``fakeregfile_32x46`` queue macros was
traced to its cause and fixed in the grid. Each step was judged by the full sign-off run
``signoff run signoff/bti.toml -j 8 --out build/signoff/NAME`` on the routed block.

First run at the new outline
----------------------------

Commit 30824a6 (run ``bti_o2``, RTL before the in-range tracker reads) raised the queue
pair 13.77 um off the core's south edge, so that the straps over it are fed from both
ends, and gave its stacks the strap's full width. The drop fell but stayed over the
limit, and the wide stacks broke two deck rules:

.. code-block:: text

   FAIL  drc    fail rule/M7.W.2: 48 of 'Max. horizontal width of M7 : 640nm' at (96.42, 28.03) ...
                fail rule/M8.S.5: 53 of 'Min. spacing between two M8' edges ... : 80nm' at (154.33, 14.71) ...
   OPEN  ir     fail drop/VDD: 3.1944 % (at most 2), 22.4 mV at core.park.banks[0].records.macro
                fail drop/VSS: 3.3547 % (at most 2), 23.5 mV at core.park.banks[0].records.macro

The M7 markers lie on the M7 pads of the full-width stacks (0.96 um across a layer whose
horizontal width is limited to 0.64 um). The M8 markers lie on the M8 rails of the rows
between the queue keep-out and the term table's. Both went with the stacks.

Cause
-----

The check's current file shows each queue macro's 7.8 mA leaving its 11 bars of a net
at the two crossings of each bar with an M9 strap, and running along those two straps
to where they leave the macro. The check's analysis was run again in OpenROAD with its
resistances and instance powers, one layer made ideal at a time (the method of ``make
drop-layers``), on the ``bti_o2`` layout. It reproduced the check's figures (3.18% and
3.33%) and gave these shares at the worse macro on VSS:

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - Drop left (mV)
   * - none
     - 23.3
   * - M9
     - 8.8
   * - V4 to V8
     - 14.7
   * - V5 alone
     - 18.3
   * - M8
     - 18.5
   * - M4
     - 20.8
   * - M5 to M7
     - 22.9
   * - M1 to M3
     - 21.3

Every stack had a single V5 cut (``via5_6_24_32_1_1``), even where V4 and V6 to V8 had
eight or nine, because the M5 landing over a 96 nm bar is 46 nm tall and a V5 cut needs
54. The rest is the two straps over the macro, outside any bump pad. The cells next to
the macro dropped under 1 mV at its north end, so the mesh around it was not the cause.

The router's own drop analysis read 2.16% and 2.22% on the same layout and powers. With
the flow's corners loaded it takes M1 to M7 and the cuts from the corner's layer
estimates, and without them its figures still differ from OpenROAD's. ``make flow-ir``
now runs OpenROAD on the final DEF, with the check's resistances, sources and corner
supplies, and reads 1.87% at the slow corner on the final layout because its cells run at
the default activity (43 mW against about 28 mW at the workload).

Fix
---

The queue macros got a grid of their own (``flow/pdn.tcl``): an M5 strap, 0.408 um wide,
under every M9 strap that crosses them, tied to every bar of its net, and an M6 strap,
0.288 um wide, over every bar, with wide V5 cuts to the M5 straps and stacks of three
columns up to M9. The pair was also centred on the bump column nearest its planned place
and midway between the first two bump rows. In the same analysis on the placed block the
worst queue macro then read 1.02% (VDD) and 1.11% (VSS). Placing the pair on the bump
column without the new grid gave 1.92% and 1.67%, and the new grid at the old place
2.34% and 2.25%, so both parts were kept. The floorplan check now allows M5 and M6
supply straps within a keep-out of a queue macro.

Run ``bti_o3`` (commit d08b0d1, with the in-range tracker reads):

.. code-block:: text

   PASS  drc          3 of 3 items passed
   FAIL  ir           2 of 3 items passed
           pass drop/VDD: 1.0291 % (at most 2), 7.2 mV at core.park.banks[1].records.macro
           pass drop/VSS: 1.1199 % (at most 2), 7.84 mV at core.park.banks[0].records.macro
           fail pending/*: nothing fails under the pending row bti:ir: remove the row
   FAIL  gatesim      22 of 24 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bti_o2``
     - ``bti_o3``
   * - Drop, VDD / VSS
     - 3.19% / 3.35%
     - 1.03% / 1.12%
   * - DRC rules failed
     - M7.W.2, M8.S.5
     - none
   * - Setup slack, func, SS
     - +146.6 ps
     - +56.7 ps
   * - Hold slack, func, FF
     - +9.3 ps
     - +9.3 ps
   * - Hold slack, shift, SS / TT / FF
     - +2.6 / +2.1 / +4.1 ps
     - +10.4 / +7.6 / +2.0 ps
   * - Power at the workload
     - 56.2 mW
     - 55.9 mW

The pending row for the drop was removed. The setup slack moved to the tracker's service
selection, which the in-range reads made longer. The gate-level ``ring_reset`` runs that
failed and the shift hold at FF are treated in their own records.
