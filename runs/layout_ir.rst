Static drop of the grid
=======================

Sign-off's drop check could not run (its power workload fails on the final netlist, see
the full sign-off record), so the router's own analysis was run on the final database
(``make flow-ir``). Each rail is fed at bumps 50 um apart, VSS half a pitch from VDD, as
16 um sources; the macros draw their specified power (15.5 mW) and the cells their power
at a default activity of 0.1 per cycle, about 42 mW at the slow corner.

.. code-block:: text

   slow VDD: worst drop 163.00 mV, 25.87% of 0.63 V
   slow VSS: worst drop 325.00 mV, 51.59% of 0.63 V
   fast VDD: worst drop 137.00 mV, 17.79% of 0.77 V
   fast VSS: worst drop 270.00 mV, 35.06% of 0.77 V

The average drop on VDD is 14 mV. Mapped in 25 um tiles, the worst points all lie in the
cache block at the west edge. In a trial with 2 mW on every macro the 256x32 macros'
VSS pins read up to 420 mV and the rows next to them over 100 mV. The five cache
macros draw 8.5 mW through the few 0.32 um M9 straps that cross each of them, and the
nearest VSS bumps stand 25 to 50 um away. M9 is thin (about 1.25 ohm per um of strap at
this width), and the 0.08 um M8 straps add little across it.

A trial with 1.6 um M9 straps (same pitch) cut the worst drop about 3.5 times:

.. code-block:: text

   slow VDD: worst drop 45.90 mV, 7.29% of 0.63 V
   slow VSS: worst drop 95.90 mV, 15.22% of 0.63 V

It is still over the 2% limit, and detailed routing then left eight markers (six M8 steps,
two M8 notches) where the mesh straps meet the macro stacks at the east edge of the
256x64 macros. The grid keeps its 0.32 um straps until both are solved; the next trial
is wide M9 straps with the M8 mesh cleared from the macro edges, and a bump at the cache
block for each rail.

Not checked: sign-off's own drop analysis, and the drop at the workload's activity.
