Final sign-off of the frozen block
==================================

The full sign-off run ``signoff run signoff/bti.toml --out build/signoff/bti -j 10
--record`` (24.5 minutes) ran on the layout rebuilt with the new power grid and the
hold-only ``scan_en`` constraint on ``ring_clk``, with the bench that drives every unit
input from module scope. It wrote ``runs/signoff.csv``. Every check passed but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.9021 % (at most 2), 27.3 mV at core.park.banks[0].records.macro (101.828, 9.648)
           fail drop/VSS: 4.6676 % (at most 2), 32.7 mV at core.park.banks[1].records.macro (108.988, 8.88)
   SIGNOFF FAIL bti (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Full run before the new grid
     - This run
   * - Setup slack, func, SS
     - +106.9 ps
     - +92.6 ps
   * - Hold slack, func, FF
     - +9.8 ps
     - +6.7 ps
   * - Hold slack, shift, SS
     - +0.7 ps
     - +4.2 ps
   * - Clock skew, latency
     - 17.4 ps, 300.9 ps
     - 20.2 ps, 300.6 ps
   * - Placed cells
     - 57,833
     - 57,559
   * - Power at the workload
     - not run (workload failed)
     - 56.1 mW
   * - Static drop
     - not run
     - 3.9% VDD, 4.7% VSS
   * - Gate-level runs passing
     - 2 of 24
     - 24 of 24

The drop exceeds the limit only at the two ``fakeregfile_32x46`` queue macros. In the
voltage file the cells around them stay above 0.695 V (under 0.7% of drop), and the
next worst macro node is the second queue macro. The flow's own analysis of the same grid
gave 0.93% and 1.24% at the slow corner, with the bumps that sign-off also uses. The
difference points at the connection of these small macros to the grid: their M4 supply
bars reach the M9 straps through few three-cut via stacks, and sign-off takes the cut
resistance from the kit. This was not checked further, and the item stands in
``signoff/pending``.
