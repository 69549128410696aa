Sign-off of release 1.1
=======================

Release 1.1 (``design_r1p1.json``, the revised units in ``rtl/r1p1/``) was laid out anew
from synthesis on the updated kit and signed off by the sign-off command with
``--record``, from a clean clone of commit 63160d8 with an empty home folder. The flow ran
at eight threads and synthesis at four, as ``make frozen`` and ``make signoff-r1p1``
pin them:

.. code-block:: text

   make frozen
   make signoff-r1p1 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8

The whole command took 23.5 minutes, of which the sign-off command took 18. Its record row
was committed as e38d1dc. The same layout was built in the working checkout first, where
``make flow-r1p1-final`` took 1 minute 55 seconds and gave the same DEF.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 164 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 538 s
   PASS  bench        16 of 16 items passed, 750 s
   PASS  routing      6 of 6 items passed, 873 s
   PASS  gatesim      24 of 24 items passed, 933 s
   PASS  drc          3 of 3 items passed, 979 s
   PASS  ir           2 of 2 items passed, 1011 s
   PASS  mutants      2 of 2 items passed, 1085 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_remote_miss_interval=8.51 bench_remote_miss_interval_shared=9.93
            bench_resident_dihedral_interval=4 bench_resident_dispatch_latency=10 ...
   SIGNOFF PASS bti_r1p1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check was not applicable in that clone, which had no locked limits beside it. The
release run of ``make signoff`` (run record *Release 1.1*) repeats the level with the lock
compared.

Placement and global route
--------------------------

The revised RTL synthesizes to 50,630 cells, 2,913 more than release 1.0, mostly the
release slot, the replay hold queue and the per-entry masks. In the same outline it starts
at 47% utilization in the floorplan (release 1.0: 47%), 53% after placement (52%) and 56%
at the end (54%), by the flow's reports. The flow's own timing, with the update's layer
values and extraction, read +72.5 ps of setup at SS after placement and +76.6 ps after
the global route's repair, with no negative slack.

Global routing ended with 107 gcell edges over the adjusted capacity by 110 tracks, and 82
after the repair, all with free tracks, where the frozen block had 2 and the trial layout
on the release 1.0 RTL 6. Of the 98 edges in the congestion report, 69 lie in one 10 um
square at (160, 80) um, east of the centre under the adapter window, where the tracker's
registers meet the clock gates of its entries. Three quarters are horizontal. Detailed
routing cleared them and ended with no violation, and sign-off's routing check passed, so
the placement was kept.

.. figure:: ../doc/images/layout_r1p1.png
   :width: 100%

   Final layout of release 1.1, drawn from its final DEF by ``make flow-r1p1-image``.

Timing
------

The worst setup path at SS runs from the tracker's match register to the lookup's term
accumulator, through the member field that the compare stage builds:

.. code-block:: text

   Startpoint: core.tracker.match_q[33]$_SDFF_PP0_
   Endpoint: core.lookup.term_members_q[35]$_SDFFE_PP0P_
     0.4862 ^ core.tracker.match_q[33]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     0.6910 v rebuffer2044/Y (INVx6_ASAP7_75t_R)
     1.2751 ^ core.lookup.term_members_q[35]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
     1.3674   data required time
     0.0923   slack (MET)

The worst hold path at FF is a scan link between two tracker entries whose clock gates sit
on different branches of the tree, so that the capture clock arrives 41 ps after the
launch clock:

.. code-block:: text

   Startpoint: core.tracker.entries[24].data_here[89]$_DFF_P_
   Endpoint: core.tracker.entries[22].data_here[95]$_DFF_P_
     0.1780 ^ core.tracker.entries[24].data_here[89]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2347 v core.tracker.entries[22].data_here[95]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.2194 ^ core.tracker.entries[22].data_here[95]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0074   slack (MET)

Against the ECO
---------------

The table compares the level with the ECO of release 1.0, which carries the same limits
under the same scaled rules (run record *Kit update ECO*).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bti_eco``
     - ``bti_r1p1``
   * - Setup slack, func, SS
     - +41.6 ps
     - +92.3 ps
   * - Hold slack, worst mode and corner (FF)
     - +9.5 ps
     - +7.4 ps
   * - Synthesized cells
     - 47,717
     - 50,630
   * - Placed cells, with fill and taps left out
     - 58,593
     - 60,720
   * - Standard-cell area
     - 10,095 um2
     - 10,334 um2
   * - Wire length
     - 489,402 um
     - 519,048 um
   * - Power at the workload, TT
     - 56.5 mW
     - 57.7 mW (43.4 mW in the macros)
   * - Static drop, worst rail
     - 1.12%
     - 1.12%
   * - Remote-miss interval, unique and shared atoms
     - 10.93, 11.33 cycles
     - 8.51, 9.93 cycles

Setup is 50.7 ps better than the ECO's, because the layout was repaired with the update's
capacitance from the start and kept the 40 ps margin that the frozen block held for it.
Hold ends 2.1 ps below the ECO's. The flow repairs hold to a 10 ps margin at FF after the
clock tree and after the global route. After detailed routing the flow's final report
reads +5.9 ps at FF, sign-off +7.4 ps. The ECO kept the frozen block's clock tree and
added hold buffers on its routed database, while this layout builds its tree anew around
the larger netlist, and its worst link is a scan path between two gated branches. The
margin was left at the flow's setting, since +7.4 ps meets the limit.

Power is 1.2 mW higher for the larger netlist and the busier workload, which now keeps
every tracker entry in use. The wire length grew 6% with the cell count and the
congestion east of the centre.

Other checks
------------

The level's own checks passed in the same clone: no banned cell among 149,405 instances of
the final DEF and the 60,720 cells of the final netlist, the planted banned cell refused,
SLVT share 0.4%, the floorplan check, the scan shift through eight chains of 1,926 and one
of 115 flip-flops, and both equivalence proofs. ``make handoff HANDOFF_LEVEL=bti_r1p1``
wrote every view in 57 seconds in the working checkout, and the abstract check passed
against the level's own DEF and against release 1.0's final DEF, pin for pin.

Not checked here: the DRC deck ran on 65 of the 325 windows as for the other levels, and
89,065 markers of rules that stock blocks break too were not judged. The lock was not
compared in this clone.

The first run of the level's scan check on this layout failed: 192 scan enables of the
assembler's buffers were reached from ``scan_en`` through a pair of ``CKINVDCx20`` cells
that the timing repair inserted, which the chain trace did not take for inverters. The
trace now follows them (commit 7b04239), and the check passed with every scan enable on
``scan_en`` at the right polarity.
