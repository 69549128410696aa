Trial layout of release 1.1 on the updated kit
==============================================

The release 1.1 flow (``design_r1p1.json``, ``flow/config_r1p1.mk``) was run from
synthesis to the final DEF and GDS on the release 1.0 RTL, which the design file still
lists, to see whether the updated kit alone costs timing or routing. Synthesis bars the
kit update's 117 banned cells, every layout step bars them through ``DONT_USE_CELLS``, the
estimates use the update's layer values and the extraction its scaled rules. The repair
margins are release 1.0's, 40 ps of setup at the slow corner and 10 ps of hold at the fast
one.

What ran, on eight threads for the flow and four for synthesis:

.. code-block:: text

   make synth-r1p1
   make flow-r1p1-place FLOW_THREADS=8; make flow-r1p1-timing
   make flow-r1p1-grt FLOW_THREADS=8
   make flow-r1p1-final FLOW_THREADS=8
   signoff run signoff/bti_r1p1.toml --only slack,electrical --out build/signoff/r1p1_slack -j 8
   signoff run signoff/bti_r1p1.toml --only frozen --out build/signoff/r1p1_frozen -j 8
   make check-r1p1; make handoff HANDOFF_LEVEL=bti_r1p1; make flow-r1p1-image; make flow-r1p1-clocks
   signoff run signoff/bti_r1p1.toml --out build/signoff/bti_r1p1 -j 8

Placement and global route
--------------------------

The layout was judged at placement and after global routing before it was routed in
detail. Both figures are the flow's own estimates with the update's layer values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 flow (frozen block)
     - Release 1.1 trial
   * - Synthesized standard cells, SLVT share
     - 47,717, 1.2%
     - 49,122, 0.8%
   * - Placed cells, utilization with taps and macros
     - 52,121, 51.6%
     - 53,723, 51.7%
   * - Placed setup WNS / TNS at SS
     - +73.5 / 0 ps
     - +57.3 / 0 ps
   * - Placed hold at FF, before the clock tree
     - -12.2 ps
     - -13.0 ps
   * - Setup / hold after the clock tree's repair
     - +61.4 / +10.0 ps
     - +66.8 / +10.1 ps
   * - Global route, first overflow
     - 14,427 tracks on 7,932 edges
     - 13,873 tracks on 7,640 edges
   * - Global route, edges over the adjusted capacity at the end (all with free tracks)
     - 4, then 2 after repair
     - 9, then 6 after repair
   * - Tightest global-route area
     - 93% of what detailed routing can fill
     - 99%, at (136.8, 80.9) um
   * - Setup WNS / TNS at SS after the route repair
     - +54.9 / 0 ps
     - +54.7 / 0 ps
   * - Hold buffers added by the route repair
     - 982
     - 866

The placement is about 16 ps tighter than release 1.0's because the estimates now carry
the update's capacitance, and the repair still reaches the 40 ps margin. Congestion is of
the same kind and size as on the frozen block, so the layout was routed.

Final layout and sign-off slack
-------------------------------

Detailed routing ended with no violation, and the flow's own final report gave +57.1 ps of
setup at SS with no negative slack, from the scaled extraction. The sign-off command's
slack and electrical checks then passed at every mode and corner with the scaled rules
(170 s):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 168 s
   PASS  slack        36 of 36 items passed, 169 s
   figures: period_ns=1.111 setup_slack_ns=0.063175 hold_slack_ns=0.00673

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bti`` (kit rules)
     - ``bti_eco`` (scaled rules)
     - Release 1.1 trial (scaled rules)
   * - Setup slack, func, SS / TT / FF
     - +67.9 / +227.9 / +298.6 ps
     - +41.6 / +211.1 / +287.2 ps
     - +63.2 / +243.3 / +309.6 ps
   * - Hold slack, func, SS / TT / FF
     - +8.9 / +7.4 / +4.0 ps
     - +22.8 / +18.1 / +9.5 ps
     - +25.3 / +15.6 / +6.7 ps
   * - Setup slack, shift, SS
     - +419.8 ps
     -
     - +426.0 ps
   * - Standard cells of the final netlist, SLVT share
     - 58,303, 2.4%
     - 58,593, 1.9%
     - 58,551, 0.7%
   * - Banned cells in the final DEF, final and synthesized netlists
     -
     - 0
     - 0
   * - Design area with macros (flow's final report)
     - 15,661 um2, 54%
     -
     - 15,654 um2, 54%
   * - Router violations
     - 0
     - 0
     - 0

The worst setup path at SS runs through the carry chain of a 32-bit event counter in the
configuration registers, ``config_registers.counter[3][3]`` to ``counter[3][31]``, 23 cells
of LVT and RVT AND and OR gates. Its capture register's leaf is 45 ps earlier than the
launch's, of which 27.5 ps come back as common-path pessimism. The frozen block's worst path
was the tracker's service selection.

The worst hold path at FF is the input ``tload_data[0]`` into
``core.term_table.load_data_q[0]`` at +6.7 ps, through its port buffer and one hold
buffer. The minimum input delay counts from the registers' mean clock arrival, and this
register's leaf is 26 ps later than the reference register. It is the same kind of path as
the frozen block's worst, the local-read inputs at +4.0 ps. At SS the worst hold path is
``lrd_resp_data[102]`` at +25.3 ps, and at FF the worst setup path is ``preq_ready`` into
the tracker at +309.6 ps.

Setup and hold both met, so no setting was changed. The 40 ps setup margin is no longer
needed to absorb the update's capacitance, since the flow now times with it, but it was
kept as the margin for the revised RTL.

The clock tree came out close to the frozen block's (``make flow-r1p1-clocks``):

.. code-block:: text

   clock     corner sinks       count   min_ps  mean_ps   max_ps  skew_ps port_dev_ps
   clk       slow  registers   15086    309.6    317.2    329.1     19.4      8.3
   clk       slow  macros         11    206.8    210.0    213.6      6.8   lead 94.7 to 100.9
   clk       fast  registers   15086    181.0    188.9    203.7     22.6      5.8
   clk       fast  macros         11    120.3    123.7    127.3      7.0   lead 56.9 to 63.3
   ring_clk  slow  registers     115    360.1    360.9    361.5      1.4      0.5
   ring_clk  fast  registers     115    201.1    201.8    202.3      1.3      0.6

   macro inputs: worst hold slack 35.1 ps, 4 hold buffers in front of them
   scan_en hold, slow corner: 64.9 ps

Own checks
----------

``make check-r1p1`` (55 s) passed every check: no banned master among the 146,234 instances
of the final DEF, the 58,551 cells of the final netlist and the 49,122 of the synthesized
one, and the same check failing on the planted cell; an SLVT share of 0.7%; the floorplan
check of the placed DEF in every section; the nine scan chains traced in the listed order
and shifted (17,550 passed, 0 failed); and the synthesized netlist proved equal to the RTL
of ``design_r1p1.json`` and the placed netlist to the synthesized one. Sign-off's ``frozen``
check (92 s) kept the ports, pins, pin order and outline of release 1.0's final DEF.
``make handoff HANDOFF_LEVEL=bti_r1p1`` wrote every view and passed every view check in
65 s, and the new abstract matched release 1.0's final DEF in size, all 1,059 pins, their
directions, uses and shapes on M5 and M9.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, four threads
     - 11 s
   * - Netlist read and floorplan (four steps)
     - 7 s
   * - Placement (global, resizing, detailed)
     - 21 s
   * - Clock tree with its repair
     - 25 s
   * - Global route with its repair
     - 10 s
   * - Detailed route and fill cells
     - 8 s
   * - Final database, report and GDS merge
     - 15 s
   * - Sign-off slack and electrical checks
     - 170 s

Each stage figure is from its log, on eight threads. The three make calls with their
kit-update and synthesis steps took 38 s, 41 s and 31 s. ``make ci``, which now places
and checks both levels, took 674 s on a fresh clone of the branch. The RTL checks of the
two levels ran side by side in 238 s, and their early sign-off runs in 161 s.

Whole sign-off
--------------

Last, the whole sign-off of the level ran without the release bars (989 s). Every check
passed but two, which wait for the revised RTL and the level's first recorded run:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail bench_max_remote_miss_interval: 10.93 (at most 8.6)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bti_r1p1: run once with --record, and commit it
   SIGNOFF FAIL bti_r1p1 (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

It gave a cell area of 10,035.7 um2 (54.5% of the core with the macros), 56.3 mW at the
workload, a static drop of 1.03% on VDD and 1.12% on VSS at the queue macros, no DRC marker
in the judged rules on the 65 windows that the deck ran on, no router violation, 83.4 pF of wire capacitance, and the bench passing on the
synthesized and final netlists in all 24 gate-level runs. The ``frozen`` check kept the
ports, pins, pin order and outline of release 1.0.

Not checked
-----------

``make signoff`` was not run as a whole. It runs this level with the release bars, so it
fails at this level until the revised RTL lands in ``design_r1p1.json`` and a run with
``--record`` gives the level its row in ``runs/signoff.csv``. The release 1.0 RTL gives
10.93 cycles against the 8.6 of ``bench_max_remote_miss_interval``. The detailed placement
step's own report still uses the platform's layer values, because the flow script reads
them after the settings' file there. That step moves no cell to a new master, and its
report was not used.
