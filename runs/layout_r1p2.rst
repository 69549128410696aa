Layout of the 1 GHz grade
=========================

The trial layout (run record *Trial layout of the 1 GHz grade*) met timing at 1.000 ns with
the flow's own repair and repeated release 1.1's two weaknesses: a scan link between gated
tracker branches with +9.25 ps of hold at FF, and global-route overflow where the queue
macros and the tracker's tag compare sit. This record gives the runs that removed both,
on the grade's RTL with its sequencer (commit e4e927d), at eight flow threads. Each run was
judged at global route, and only the last was routed in detail.

Hold of scan links
------------------

The clock tree's hook reorders each chain by clock leaf once the tree stands. A gated entry
of the tracker has a small tree of its own under its clock gate, so ordering by leaf alone
still let a chain step between the leaves of different gates many times, and each step is
a shift path between two branches whose arrivals can lie tens of picoseconds apart. The
grade orders each chain by clock gate first and by leaf within a gate
(``BTI_SCAN_GATE_GROUPS``), which cut the links between gates from 341 to 1,499 a chain
in the placed order to 59 to 71, one fewer than the chain's gate groups. The flow's hold
margin was raised from 10 to 15 ps, so that the routed layout keeps the 10 ps that the
repair aims at.

.. code-block:: text

   Scan order core0: links between clock gates 1499 -> 59
   Scan order core1: links between clock gates 1163 -> 71
   Scan order ring: links between clock gates 0 -> 0

The worst hold at FF after detailed routing is now +13.8 ps in sign-off, in both modes, on
the term-load input ``tload_data[0]``, and no scan link between tracker entries is among
the worst paths. No hold stage on the routed database was needed.

Global-route overflow
---------------------

Every run below started from the same netlist unless noted, and the counts are gcell edges
over the adjusted capacity at the end of the global route, after the repair. All of them
had free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over
     - Where
   * - Trial
     - release 1.1's settings
     - 8
     - a column over the west queue macro's pin edge (x = 102.6 um), single edges
   * - 2
     - scan order by gate, hold margin 15 ps
     - 11
     - the same column
   * - 3
     - no horizontal tracks on M4 and M6 over the back-to-back queue pair
     - 4
     - the pair's corners
   * - 4
     - 100 rounds of the first route in place of 30
     - 4
     - no change, taken back
   * - 5
     - placement density 0.60 in place of 0.62
     - 1
     - the pair's south-west corner
   * - 6
     - the closed region widened by the macro halo, with M2
     - 5
     - just outside it, taken back
   * - 7
     - the grade's sequencer (new netlist), region widened on M4 and M6
     - 36
     - the tracker's tag compare, 164 to 172 um east, 74 to 95 um north
   * - 8
     - clock gates moved to the centre of their registers after global placement
     - 23
     - the compare
   * - 9
     - padding meant for the compare, given to every cell (the option was design-wide)
     - 336
     - everywhere east of the centre, taken back
   * - 10
     - the region back to the pair's outline
     - 18
     - the compare
   * - 11
     - density 0.56
     - 57
     - the compare, taken back
   * - 12
     - the placer's routability aim at 90% of the capacity
     - 100
     - the compare, taken back
   * - 13
     - reserve of 10% in place of 25% on M6
     - 15
     - the compare, now across the rows
   * - 14
     - the same on M5 and M7
     - 2
     - the compare
   * - 15
     - the same on M4
     - 3
     - the compare
   * - 16
     - the compare's cells padded by a site on each side
     - 2
     - the compare and the queue pair
   * - 17
     - its ID registers padded too
     - 2
     - the queue pair's edges
   * - 18
     - queue macros facing each other across an 8.64 um channel
     - 1
     - over the east queue macro
   * - 19
     - no horizontal tracks on M4 and M6 over either queue macro
     - 0
     - none, but sign-off's drop rose to 1.91% (below), taken back
   * - 20
     - each facing bank centred on a bump column of its own
     - 0
     - none, drop 1.83%, taken back
   * - 21
     - the pair back to back again, with no horizontal tracks over either macro
     - 0
     - none after the repair (5 after the first route)

The queue pair stands back to back with its pins on the outer edges, as in release 1.1.
Both banks take the same write data and addresses, so each of those nets runs from one
bank's west edge to the other's east edge, across the pair or round it. The macros and
their own M5 and M6 straps leave two or three tracks in each gcell over them, and the
router overfilled them. Closing M4 and M6 over each macro sends those nets round the pair.

Facing the pins across a channel, as the cache's position macros do, put both ends of a
shared net in the channel and cleared the overflow too, but it moved each bank off the bump
column that the pair is centred on. The queue macros draw the block's densest supply
current, and sign-off's static drop (``--only ir``, 582 s a run) rose with the move:

.. list-table::
   :header-rows: 1

   * - Queue arrangement
     - Drop, VDD
     - Drop, VSS
   * - Back to back, centred on one bump column (trial layout)
     - 1.14%
     - 1.24%
   * - Facing across an 8.64 um channel (run 19)
     - 1.91%
     - 1.38%
   * - Facing, each bank on a bump column of its own (run 20)
     - 1.83%
     - 1.17%

Both facing layouts met the 2% limit, but with a tenth of the margin, so the pair stayed
back to back and keeps release 1.1's place.

The tracker's tag compare is about 1,800 cells and 1,080 ID registers that converge on the
54 match registers. The placer packed them to its target density, and with the grade's
larger tracker the traffic between the entries' data in the west and the compare in the
east ran over the capacity at the compare's west edge. Padding the compare's cells gave it
room, and the smaller reserve on M4 to M7 follows from what those layers carry: no cell
pins, only the grid's via stacks and the macros' own pins. M2 and M3 keep the platform's
25% for pin access. A lower density everywhere and a tighter routability aim both moved
the compare and made it worse, so neither was kept. Run 8's gate move was kept, because a
gate among its registers shortens its tree.

The first route of run 21 ended with 5 edges over. The route after the repair left none
and stored no congestion marker of its own, so detailed routing started with no overflow.
It ended with no violation.

Sign-off
--------

The layout of run 21 at commit 7913fd6 passed the sign-off command with ``--record`` in the
working checkout (29 checks, about 29 minutes at eight threads beside other jobs), and its
row was committed as 327af33:

.. code-block:: text

   make flow-r1p2-final FLOW_THREADS=8
   signoff run signoff/bti_r1p2.toml --record --out build/signoff/bti_r1p2 -j 8

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS bti_r1p2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``bti_r1p1``)
     - Release 1.2 (``bti_r1p2``)
   * - Period
     - 1.111 ns
     - 1.000 ns
   * - Setup slack, func, SS
     - +92.3 ps
     - +55.5 ps, on an event counter of the configuration registers
   * - Hold slack, worst mode and corner (FF)
     - +7.4 ps
     - +13.8 ps
   * - Synthesized and placed cells
     - 50,630 and 60,720
     - 50,256 and 59,154
   * - SLVT share of the final netlist
     - 0.4%
     - 1.3%
   * - Standard-cell area, utilization at the end
     - 10,334 um2, 56%
     - 10,693 um2, 56.8%
   * - Wire length
     - 519,048 um
     - 557,483 um
   * - Power at the workload, TT
     - 57.7 mW
     - 63.5 mW (48.2 mW in the macros)
   * - Static drop, VDD and VSS
     - 1.03%, 1.12%
     - 1.14%, 1.24%
   * - Global-route edges over capacity before detailed routing
     - 82
     - 0
   * - Remote-miss interval, 400 and 444 cycles
     - 8.51, 9.41
     - 7.66, 8.48
   * - Shared-atom interval, 400 and 444 cycles
     - 9.93, 9.86
     - 9.62, 9.57

The tracker's match path of release 1.1 no longer binds. The worst setup path at SS is the
carry of a 32-bit event counter, +55.5 ps, and the class table of the trial holds for the
final layout: no class came within 50 ps. The SLVT share stayed at 1.3%, far under the 10%
planned, because the repair met the period with few threshold swaps. The drop is release
1.1's scaled by the macros' higher power, and stays at the queue macros.

The level's own checks passed on the same layout (``make check-r1p2``): no banned cell
among 147,676 instances of the final DEF and the final and synthesized netlists, the
planted banned cell refused, SLVT share 1.3%, the floorplan check, the scan shift through
eight chains of 2,030 or 2,031 and one of 115 flip-flops, the reset check on the RTL and
the synthesized netlist, and both equivalence proofs. ``make handoff
HANDOFF_LEVEL=bti_r1p2`` wrote every view in 73 s and passed the abstract against the
level's own DEF and release 1.0's final DEF, pin for pin.

Not checked here: the DRC deck ran on 65 of the 325 windows, and 88,381 markers of rules
that stock blocks break too were not judged. LVS traced metal and vias to the cells' pins
without extracting devices, as for the other levels. The facing queue layouts of runs 18 to
20 were not routed to sign-off beyond the drop check, and run 19's full sign-off run was
made before the final arrangement. The message of commit 7913fd6 gives run 19's hold of
+14.0 ps; the layout it commits, run 21, has +13.8 ps.
