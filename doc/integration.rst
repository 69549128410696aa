Chip integration guide
======================

Vanuatu-BTI (top module ``bti``) is a hard block for the ASAP7 kit. It runs its core at
900 MHz on ``clk`` and its register-ring station at 100 MHz on ``ring_clk``, with nine
SRAM macros inside, and is timed in two modes: ``func`` for operation and ``shift`` for
scan.

The block is frozen at 243.00 x 121.50 um and passed sign-off, with 27 checks passed and
seven not applicable (run ``layout_signoff_frozen``). Every figure that depends on the
layout names its source: that sign-off run, or the final DEF, the flow's reports
(``make flow-clocks``, ``make flow-ir``) or the hand-off views (``make handoff``) of the
same frozen layout, whose DEF has the digest that sign-off read.

Views
-----

``make handoff`` writes the views of the final database into ``build/handoff/bti``, and
``make handoff HANDOFF_LEVEL=bti_eco`` those of the ECO for the kit update into
``build/handoff/bti_eco``. Both levels' views were written from the frozen block and the
ECO on it, and every view check passed on both (run ``handoff_frozen``). Each folder holds
a ``manifest.tsv`` with the size and SHA-256 of every file, and a ``sources.tsv`` naming
the database, DEF, GDS, netlist, RC rules and constraints that the views were written
from.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use it for
   * - ``bti.gds``
     - Layout, a copy of the final GDS
     - Chip assembly and its DRC and LVS
   * - ``bti.lef``
     - Abstract: size, pins, and every used layer (M1 to M9) blocked over the block
     - Floorplan and routing of the chip
   * - ``bti_slow.lib``, ``bti_typical.lib``, ``bti_fast.lib``
     - Timing model of the ``func`` mode, one cell ``bti``, one library per corner
     - Chip timing with the block as one cell
   * - ``bti.v``
     - Netlist without supply ports and without tap, fill and decap cells
     - Flat timing with the SPEF, simulation, equivalence
   * - ``bti_physical.v``
     - Netlist with every cell and its ``VDD`` and ``VSS`` connections
     - Chip LVS and supply connectivity
   * - ``bti_slow.spef``, ``bti_typical.spef``, ``bti_fast.spef``
     - Extracted parasitics, instance names as in ``bti.v``
     - Flat timing
   * - ``bti_func.sdc``, ``bti_shift.sdc``
     - Block constraints of each mode, every budget a number
     - Flat timing of the block's paths
   * - ``checks.txt``
     - The views checked against each other, with the reason of each check
     - Seeing what the views were checked for
   * - ``banned_cells.txt``
     - The kit update's banned cells, in the folders of the ECO and of release 1.1 only
     - Checking the chip's own cells against the update
   * - ``total.patch``
     - The ECO's total patch, as its list of changed instances, in the ECO's folder only
     - Seeing what the ECO changed

The corners are the kit's: slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast
(FF, 0.77 V, 0 C). Each model was written with only its own corner's libraries loaded,
so that its clock-to-output is that corner's. The models leave out the ``set_driving_cell``
of the constraints, which would otherwise be counted into every arc, so the chip's own
drivers time the inputs. There is one Liberty file for each SRAM macro, characterized at
the typical corner only, and it stands in every corner. The constraints derate the
macros' own delays by 10% each way for this, and the models were written with these
derates.

The kit's extraction rules hold one RC corner, so the three SPEF files carry the same
wires. Each was extracted in its corner's session. On the first outline they differed
in 97 of 2.96 million lines, by at most 0.75% in a coupling value (run
``handoff_frozen``). The views of the ECO and of release 1.1 use the kit update's scaled
rules instead.

The models hold the ``func`` mode only. ``scan_en`` has no arc in them, because the mode
holds it at 0, so time scan shift flat, with ``bti.v``, the SPEF and ``bti_shift.sdc``.
``write_timing_model`` leaves out exceptions with ``-to``, so the 1 ns bounds and the hold
cuts between ``clk`` and ``ring_clk`` are not in the models. These paths lie inside the
block and are signed off there.

Outline and pins
----------------

The block is a rectangle of 243.00 x 121.50 um (29,524.5 um2), wide edge north, with its
origin at the lower left corner, and its core lies 1.08 um inside each edge (run
``layout_signoff_frozen``). Every signal pin is an M5 rectangle 0.024 um wide and
0.084 um deep at the die edge, centred on an M5 track (pitch 0.048 um, offset 0.012 um).
The wide channels leave the north edge, and clocks, resets, scan and the register ring
leave the south edge. Pins are placed by ``flow/pins.tcl``, and the Floorplan document,
section Pins, gives the reasons.

North edge, west to east, in one row with 0.24 um (five tracks) between neighbours,
centred on the edge. The row starts half a track off the grid, so rounding to the track
leaves four gaps of 0.192 or 0.288 um, after ``lrd_resp_data[31]``, ``dispatch_data[0]``,
``dispatch_data[128]`` and ``dispatch_data[486]``. Take each pin's exact place from
``bti.lef``.

.. list-table::
   :header-rows: 1

   * - Window
     - Pins
     - Order, west to east
     - Order frozen
     - x of pin centres (um), final DEF
   * - Local read
     - 152
     - ``lrd_req_valid``, ``lrd_req_ready``, ``lrd_req_data[0..19]``, ``lrd_resp_valid``,
       ``lrd_resp_ready``, ``lrd_resp_data[0..127]``
     - no
     - 5.484 to 41.676
   * - Dispatch
     - 514
     - ``dispatch_data[0..511]``, ``dispatch_valid``, ``dispatch_ready``
     - yes
     - 41.916 to 165.084
   * - Adapter
     - 172
     - ``preq_valid``, ``preq_ready``, ``preq_data[0..39]``, ``presp_valid``,
       ``presp_ready``, ``presp_data[0..127]``
     - yes
     - 165.324 to 206.364
   * - Term load
     - 130
     - ``tload_valid``, ``tload_ready``, ``tload_data[0..127]``
     - no
     - 206.604 to 237.564

The dispatch and adapter orders are those of the neighbouring force pipeline and network
adapter, and never change. The local-read and term-load orders are the block's own
choice and are fixed by the frozen layout.

South edge, 89 pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Place
     - x (um), final DEF
   * - ``clk``
     - middle of the edge
     - 121.500
   * - ``rst_n``, ``scan_en``
     - 2.4 and 3.6 um west of the middle
     - 119.100, 117.900
   * - ``scan_in[i]``, ``scan_out[i]``
     - side by side, 0.48 um apart, under the middle of the i-th eighth of the die
     - 14.940 and 15.420 for i = 0, then about every 30.38 (an eighth of the die)
   * - ``ring_clk``, ``ring_rst_n``, ``scan_ring_in``, ``scan_ring_out``,
       ``ring_in_valid``, ``ring_in_data[0..31]``, ``ring_out_valid``,
       ``ring_out_data[0..31]``
     - one group in this order, 0.24 um apart, from 9% of the die width east of the
       middle
     - 143.388 to 159.948

The ports, their directions and their protocols are specified in the interface
specification.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, 0.96 um wide, running north to south over
the whole core, from y = 1.07 to 120.43 um (``VDD``) and to 120.46 um (``VSS``, most of
them from 1.04 um). The nets alternate every 1.5 um, so each has a strap every 3 um: 80
``VDD`` and 81 ``VSS`` straps, the first ``VSS`` strap centred 1.92 um and the first
``VDD`` strap 3.42 um from the west edge (final DEF). Connect the chip's supply to the
straps from above, through V9. The block has no other supply pin, no well or bias pin and
a single supply domain.

The drop inside the block was analysed with a bump model: bumps in an array of 25 um
pitch centred on the die, ``VDD`` and ``VSS`` alternating like a chessboard, so that each
net has a bump every 50 um along every row and column (25 bumps per net, one per
1,250 um2). A bump's pad is 16 um wide, and every strap of its net under the pad is fed
at three points, 6 um apart, which gives 399 feed points on ``VDD`` and 405 on ``VSS``.
``scripts/power_sources.py`` writes these points from the final DEF. The drop with
sparser bumps was not measured on the frozen layout, so the figures below hold only if
the chip places bumps of each net over the block at least this densely.

The specification allows the block a static drop of 2% of the supply on each net, and
both analyses below measure it from the bump model above. The chip's own budget, with the
package and the bumps, is not set in the project's documents, so the table gives each
drop as a share of the block's 2% only.

.. list-table:: Static drop from the bumps
   :header-rows: 1

   * - Analysis
     - Corner and power
     - ``VDD``
     - ``VSS``
     - Share of the block's 2%
     - Run
   * - Flow's drop analysis
     - slow, cells at the default activity (45.2 mW) and macros at their Liberty power
       (27.9 mW)
     - 7.56 mV (1.20%)
     - 8.15 mV (1.29%)
     - 60% and 65%
     - ``make flow-ir`` on the frozen layout
   * - Flow's drop analysis
     - fast, as above (cells 71.8 mW, macros 27.9 mW)
     - 8.98 mV (1.17%)
     - 9.67 mV (1.26%)
     - 58% and 63%
     - ``make flow-ir`` on the frozen layout
   * - Sign-off
     - typical, power at the workload
     - 7.2 mV (1.03%)
     - 7.84 mV (1.12%)
     - 51% and 56%
     - ``layout_signoff_frozen``

Sign-off and the flow's slow corner find the worst node on both nets at the two
``fakeregfile_32x46`` queue macros, and at the fast corner the worst nodes are standard
cells. The queue macros are fed by a grid of their own, with an M5 strap under every M9
strap that crosses them and an M6 strap over every supply bar, and the pair is centred
under a bump column (Floorplan document, section Power grid).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 1111 ps (900 MHz)
     - 10000 ps
     - 33.4 ps (300 ps in ``shift``)
     - 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10000 ps (100 MHz)
     - 10000 ps
     - 300 ps
     - 8 ps

The two clocks are asynchronous to each other. Each has its own tree inside the block,
built from its port. The ``ring_clk`` tree is delayed at its root until its mean latency
is at least 5 ps behind the ``clk`` tree's at both corners, so that in ``shift`` the
``ring_clk`` copy of ``scan_en`` never reaches the ``clk`` registers first. The clock
report of the final database (``make flow-clocks``, which gives the same figures in both
modes) has, for the frozen layout:

.. list-table:: Clock latency at the register clock pins (ps), ``make flow-clocks``
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Latency
     - Mean
     - Skew
     - Port deviation
     - Macro clock pins lead by
   * - ``clk``
     - slow
     - 15,086
     - 314.4 to 337.6
     - 325.8
     - 23.2
     - 9.7
     - 102.1 to 107.2
   * - ``clk``
     - fast
     - 15,086
     - 183.2 to 205.6
     - 192.2
     - 22.4
     - 7.8
     - 57.8 to 63.9
   * - ``ring_clk``
     - slow
     - 115
     - 358.5 to 359.4
     - 359.0
     - 0.8
     - 0.4
     -
   * - ``ring_clk``
     - fast
     - 115
     - 201.5 to 202.4
     - 201.9
     - 0.9
     - 0.4
     -

Latency is the late arrival from the port, with the constraints' derates. The port
deviation is the largest distance of a register on a port path from its clock's mean
arrival. The ``ring_clk`` tree ends 33.2 ps behind the ``clk`` tree at the slow corner
and 9.7 ps at the fast one. The ring ports' budgets count from the ring registers' own
mean arrival, so the gap does not shorten them. Sign-off, which has the typical corner
too, puts the mean arrival of ``clk`` at 302.4, 223.8 and 180.0 ps and that of
``ring_clk`` at 333.4, 242.2 and 188.7 ps at the slow, typical and fast corners (run
``layout_signoff_frozen``).

The timing models carry the trees as ``min_clock_tree_path`` and ``max_clock_tree_path``
on the clock pins, so a chip tree balanced against the models sees them:

.. list-table:: Clock tree latency in the timing models (ps), ``make handoff``
   :header-rows: 1

   * - Clock
     - Transition
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - rise
     - 308.8
     - 232.3
     - 189.3
   * - ``clk``
     - fall
     - 327.0
     - 243.9
     - 197.7
   * - ``ring_clk``
     - rise
     - 336.9
     - 244.4
     - 190.2
   * - ``ring_clk``
     - fall
     - 374.8
     - 258.9
     - 195.7

Port budgets
------------

Each port's budget is a share of its clock's period, given to the logic outside the block
as an input or output delay. It counts from the mean clock arrival at the block's
registers, not from the clock port. Place the registers on the other side of each
channel at the same arrival, and their own clock-to-output and wires must fit within the
budget. A register there that is clocked earlier or later than the block's mean moves the
budget by the difference.

.. list-table:: Budgets in ``func``, and the one budget of ``shift``
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Input or output delay
   * - ``dispatch_*``
     - ``clk``
     - 40%
     - 444.4 ps
   * - ``tload_*``
     - ``clk``
     - 35%
     - 388.85 ps
   * - ``preq_*``, ``presp_*``
     - ``clk``
     - 50%
     - 555.5 ps
   * - ``lrd_req_*``
     - ``clk``
     - 45%
     - 499.95 ps
   * - ``lrd_resp_*``
     - ``clk``
     - 55%
     - 611.05 ps
   * - ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - ``clk``
     - 40%
     - 444.4 ps
   * - ``ring_in_*``, ``ring_out_*``, ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - 40%
     - 4000 ps
   * - Every port in ``shift``
     - its own clock
     - 40% of 10 ns
     - 4000 ps

Every minimum input and output delay is 0. The block's constraints drive every input
with a ``BUFx2_ASAP7_75t_L`` and load the outputs with 4 fF, and ``preq_valid`` and
``preq_data`` with 10 fF. In ``shift``, ``scan_en`` is timed against both clocks.

In ``bti_func.sdc`` and ``bti_shift.sdc`` the mean arrival stands as a reference pin: the
register whose arrival lies nearest the mean at both the slow and the fast corner
(``core.assembler.buffers[1].slots[2].position_here[46]$_DFF_P_/CLK`` for ``clk`` and
``ring_station.ring_out_data[5]$_DFF_P_/CLK`` for ``ring_clk`` on the frozen layout).
These files therefore hold only with the block's own netlist, and change with every
layout. They source nothing and refer to no file outside them.

Resets and asynchronous inputs
------------------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring station. Both are active low and
asynchronous at the pin. Each is synchronized by two stages in its own domain and spread
through a pipelined tree, so its effect begins and ends up to six cycles of its clock
after the pin changes, and the unit may still offer and accept transfers in the cycles
after ``rst_n`` falls. ``ring_rst_n`` is also synchronized in the ``clk`` domain, for the
power-up clear of ``NODE``. The core uses synchronous resets and the data registers have
none.

.. list-table::
   :header-rows: 1

   * - Reset
     - Hold it low for
     - While asserted
     - Afterwards
   * - ``rst_n``
     - 8 cycles of ``clk``
     - ``tload_ready``, ``presp_ready``, ``lrd_resp_ready``, ``preq_valid``,
       ``lrd_req_valid`` and ``dispatch_valid`` are low. The walker, tracker,
       parked-term queue, term buffers, dispatch register, load pointer and counters
       clear. ``NODE`` and the term table are kept.
     - ``lrd_resp_ready`` and ``presp_ready`` rise from the first cycle. The cache tags
       are swept for 256 cycles before a step can start.
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - ``ring_out_valid`` is low and the ring station clears. The core keeps running.
     -
   * - Both together
     -
     - As above, and ``NODE`` returns to its reset value, as at power-up.
     -

The path from each reset pin to its synchronizer is bounded to 1 ns without clock
latency, and hold is not checked on it. The chip may drive the resets from any clock or
none. No other input is asynchronous.

Inside the block, ``ring_clk`` and ``clk`` meet only in the ring station's configuration
writes and snapshots and in the ring reset's copy in the core. Writes and snapshots cross
with a four-phase request and acknowledge through two-stage synchronizers, and their data
is held stable while the request or acknowledge is raised, so it is read only after the
synchronized edge. Every crossing path is bounded to 1 ns and hold is not checked between
the clocks. At the ports, ``ring_in_*``, ``ring_out_*``, ``scan_ring_in`` and
``scan_ring_out`` belong to ``ring_clk``, and every other port except the clocks and
resets to ``clk``.

Test
----

The block is fully scanned with mux-D flip-flops in eight core chains on ``clk`` and one
ring chain on ``ring_clk``. In ``shift``, hold ``scan_en`` high and pulse both clocks
together at 10 ns. ``scan_en`` also enables the clock gates' test input. In ``func`` hold
``scan_en`` at 0, and the scan outputs then carry no meaning.

.. list-table:: Chains of the frozen layout (``scan_chains.txt``)
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Flip-flops
     - Output inverted
   * - core0, core2, core3, core4, core6, core7
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 1886
     - no
   * - core1, core5
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 1885
     - yes
   * - ring
     - ``scan_ring_in``
     - ``scan_ring_out``
     - 115
     - yes

The chains hold all 15,201 flip-flops. The scan flip-flops have only an inverted output,
so a chain of odd length inverts. The chains are stitched by place after global
placement, and their lengths and membership change with every layout. The chain list is
``scan_chains.txt`` in the flow's results. In ``shift`` the paths from ``scan_en`` meet
hold by 61.5 ps at the slow corner and 34.4 ps at the fast one (``make flow-clocks`` on
the frozen layout). The Verification document, section Scan shift, shows a pattern
shifted through all nine chains of the final netlist.

Power
-----

Sign-off's power at the workload is 56.42 mW at the typical corner in ``func``, with
extracted parasitics (run ``layout_signoff_frozen``). Of this, 43.39 mW is counted in the
SRAM macros, from their Liberty files and their specified 15.5 mW, so that share is an
estimate. The flow's drop analysis assumes more: at the default activity the cells draw
45.2 mW at the slow corner and 71.8 mW at the fast one, and the macros 27.9 mW by their
Liberty files (``make flow-ir`` on the frozen layout).

Release 1.1
-----------

Release 1.1 (level ``bti_r1p1``) is a drop-in for release 1.0. Its views are written by
``make handoff HANDOFF_LEVEL=bti_r1p1`` into ``build/handoff/bti_r1p1``. The abstract is
unchanged: the outline, the pins with their shapes, layers and order, the supply straps
and the bump model are those of the frozen block, and the hand-off's abstract check passes
the new ``bti.lef`` against release 1.0's final DEF pin for pin, as sign-off's ``frozen``
check does for the ports, pins, pin order and outline (run ``layout_r1p1``). The ports, the
interface specification and the constraints are unchanged, so the chip's netlist and
constraints need no edit. The block is built on the updated kit, and its SPEF and timing
models carry the update's wire capacitance at every corner.

What moved is what depends on the new layout. Replace these figures of release 1.0 when
you take release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source for release 1.1
   * - Power at the workload, TT
     - 56.42 mW
     - 57.74 mW (43.43 mW in the macros)
     - run ``layout_r1p1``
   * - Mean ``clk`` arrival, SS, TT, FF
     - 302.4, 223.8, 180.0 ps
     - 324.8, 240.8, 193.5 ps
     - run ``layout_r1p1``
   * - Mean ``ring_clk`` arrival, SS, TT, FF
     - 333.4, 242.2, 188.7 ps
     - 377.0, 272.3, 211.1 ps
     - run ``layout_r1p1``
   * - ``clk`` tree in the models, rise, slow, typical, fast
     - 308.8, 232.3, 189.3 ps
     - 328.5, 246.7, 200.5 ps
     - ``make handoff``
   * - ``ring_clk`` tree in the models, rise, slow, typical, fast
     - 336.9, 244.4, 190.2 ps
     - 379.3, 273.7, 212.1 ps
     - ``make handoff``
   * - ``clk`` registers, mean latency and skew, slow
     - 325.8 ps, 23.2 ps
     - 346.4 ps, 30.5 ps
     - ``make flow-r1p1-clocks``
   * - ``clk`` registers, mean latency and skew, fast
     - 192.2 ps, 22.4 ps
     - 205.0 ps, 22.9 ps
     - ``make flow-r1p1-clocks``
   * - Macro clock pins lead, slow and fast
     - 102.1 to 107.2, 57.8 to 63.9 ps
     - 90.0 to 101.3, 57.1 to 61.5 ps
     - ``make flow-r1p1-clocks``
   * - Input hold in the fast model, worst per channel
     - ``lrd_resp_data`` 184.1, ``ring_in_data`` 175.2, ``dispatch_ready`` 146.3 ps
     - ``lrd_resp_data`` 177.7, ``ring_in_data`` 195.8, ``dispatch_ready`` 176.6 ps
     - ``make handoff``
   * - Worst hold slack in the block, FF
     - +4.0 ps at ``lrd_resp_data[99]``
     - +7.4 ps on a scan link inside the tracker
     - run ``layout_r1p1``
   * - Scan flip-flops, core chains
     - 15,201, chains of 1,885 and 1,886
     - 15,523, chains of 1,926
     - ``scan_chains.txt`` of the level's flow
   * - Static drop, worst rail
     - 1.12%
     - 1.12%
     - run ``layout_r1p1``

The input hold figures are the hold constraints of the fast timing model, in ps after
the ``clk`` or ``ring_clk`` edge at the block's pin, so a larger figure asks the chip to
hold the input longer. ``ring_in_*`` and ``dispatch_ready`` ask 20 to 30 ps more than in
release 1.0, because the ring tree and the ``clk`` tree are later. Check them against the
chip's own paths before you take the release. In ``shift`` the paths from ``scan_en`` meet
hold by 72.2 ps at the slow corner (``make flow-r1p1-clocks``). The chains now all have
an even length, so none of the core chains inverts, and the ring chain still does.

Release 1.2
-----------

Release 1.2 (level ``bti_r1p2``) is release 1.1 at a 1 GHz core clock, and a drop-in for
release 1.0 like release 1.1. ``make handoff HANDOFF_LEVEL=bti_r1p2`` writes its views into
``build/handoff/bti_r1p2`` and passes the new ``bti.lef`` against release 1.0's final DEF
pin for pin, so the outline, the pins with their shapes, layers and order, the supply
straps and the bump model are unchanged (run ``layout_r1p2``). The ports and the interface
specification are unchanged too. The constraints of each mode are in
``constraints/r1p2``, and the views' SDC files are written from them.

Take the grade with these assumptions and figures. Where a figure has a release 1.1
counterpart, that is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Source for release 1.2
   * - ``clk``
     - 1.111 ns, 33.4 ps setup uncertainty
     - 1.000 ns, 30 ps setup uncertainty, 8 ps hold
     - constraints
   * - Dispatch budget, outside and inside the block
     - 444 and 633 ps
     - 400 and 570 ps
     - constraints
   * - Term load budget
     - 389 and 689 ps
     - 350 and 620 ps
     - constraints
   * - Position request and response budget
     - 556 and 522 ps
     - 500 and 470 ps
     - constraints
   * - Local read request budget
     - 500 and 578 ps
     - 450 and 520 ps
     - constraints
   * - Local read response budget
     - 611 and 467 ps
     - 550 and 420 ps
     - constraints
   * - Ring and scan shift
     - 100 MHz, 40% of 10 ns
     - unchanged
     - constraints
   * - Atom memory answer
     - two cycles, 2.22 ns
     - two cycles, 2.0 ns
     - interface specification
   * - Network round trip that the goals hold at
     - 400 cycles
     - 444 cycles, and 400 as the fast case
     - interface specification
   * - Tracker entries
     - 48
     - 54
     - ``rtl/r1p2/bti.sv``
   * - Power at the workload, TT
     - 57.74 mW
     - 63.49 mW (48.21 mW in the macros)
     - run ``layout_r1p2``
   * - Static drop, worst rail
     - 1.12%
     - 1.24%
     - run ``layout_r1p2``
   * - Mean ``clk`` arrival at the registers, slow and fast
     - 346.4 and 205.0 ps
     - 330.4 and 194.5 ps
     - ``make flow-r1p2-clocks``
   * - ``clk`` register skew, slow and fast
     - 30.5 and 22.9 ps
     - 25.6 and 20.1 ps
     - ``make flow-r1p2-clocks``
   * - Mean ``ring_clk`` arrival, slow and fast
     - 377.0 and 211.1 ps
     - 364.2 and 203.3 ps
     - ``make flow-r1p2-clocks``
   * - Macro clock pins lead, slow and fast
     - 90.0 to 101.3, 57.1 to 61.5 ps
     - 94.4 to 106.4, 52.1 to 63.1 ps
     - ``make flow-r1p2-clocks``
   * - Worst hold slack in the block, FF
     - +7.4 ps on a scan link inside the tracker
     - +13.8 ps at the ``tload_data[0]`` input
     - run ``layout_r1p2``
   * - Scan flip-flops, core chains
     - 15,523, chains of 1,926
     - 16,242, chains of 2,030 and 2,031
     - ``scan_chains.txt`` of the level's flow

The SRAM macros draw more at 1 GHz, and sign-off counts 3.34, 2.23, 1.67 and 0.56 mW per
macro for the 256x128, 256x64, 256x32 and 256x34, and 32x46 macros. In the fast timing
model the largest hold constraint at an input is 150.3 ps at ``ring_in_data``, 131.9 ps
at ``lrd_resp_data`` and 122.2 ps at ``dispatch_ready`` (the largest entry of each pin's
hold table), so check the chip's paths on those channels against the new models. In
``shift`` the paths from ``scan_en`` meet hold by 72.0 ps at the slow corner.

Release 1.2.1
-------------

Release 1.2.1 (level ``bti_r1p2_eco``) is release 1.2 with the slow-atom fix added to its
routed database by a functional ECO, and a drop-in for release 1.2 and for release 1.0. The
ports, the interface specification, the clocks and the constraints in ``constraints/r1p2``
are those of release 1.2, so the chip's netlist and constraints need no edit. Every cell of
release 1.2 that the ECO keeps stays in its place, and the new cells lie east of the
centre (floorplan guide, Release 1.2.1).

Views
~~~~~

``make handoff HANDOFF_LEVEL=bti_r1p2_eco`` writes the views into
``build/handoff/bti_r1p2_eco`` from the ECO's routed database and its final DEF and GDS in
``build/r1p2_eco``, with release 1.2's scaled extraction rules and banned-cell list:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``bti.gds``
     - Layout, a copy of the ECO's final GDS
   * - ``bti.lef``
     - Abstract
   * - ``bti_slow.lib``, ``bti_typical.lib``, ``bti_fast.lib``
     - Timing model of the ``func`` mode at each corner
   * - ``bti.v``, ``bti_physical.v``
     - Netlist without and with supply connections and physical cells
   * - ``bti_slow.spef``, ``bti_typical.spef``, ``bti_fast.spef``
     - Extracted parasitics with the scaled rules
   * - ``bti_func.sdc``, ``bti_shift.sdc``
     - Block constraints of each mode, written from ``constraints/r1p2``
   * - ``banned_cells.txt``
     - The kit update's banned cells, as in release 1.2

The abstract is unchanged pin for pin. Sign-off's ``frozen`` check holds the ports, pins,
pin order and outline to release 1.2's final DEF, and the hand-off stops unless the new
``bti.lef`` matches release 1.0's final DEF in size, pins, directions, uses and shapes, so
the outline, the pins with their layers and order, the supply straps and the bump model
are those of the frozen block. The SDC files name a reference register for each clock's
mean arrival, so take them from this level's views and not from release 1.2's.

The new registers hang on the leaves of release 1.2's clock tree, so the clock latency
of the block's registers can move. In the ECO's sign-off the worst hold in the block is
+12.2 ps at the ``tload_data[0]`` input at FF, against +13.8 ps in release 1.2 (run
``eco_r1p2_record``).

Power
~~~~~

Sign-off's power at the workload is 63.5 mW at the typical corner for release 1.2 (run
``layout_r1p2``). The change in release 1.2.1 is the patch's 432 registers, 547 cells of
their cones and 116 gates, with the 381 cells that the repair added. Release 1.2.1 draws
63.65 mW in the same workload (run ``eco_r1p2_record``), 0.2 mW more: 4.47 mW of it in the
clock network, 9.12 mW in registers, 1.86 mW in logic and 48.21 mW in the macros, with
1.20 mW of leakage. Its static drop stays at 1.24% on the worst rail.

Timing arcs moved against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds loads to the leaves of release 1.2's clock tree and reroutes some of its
nets, so arcs of the timing models can move. ``make liberty-moved-r1p2-eco`` compares
release 1.2.1's models with release 1.2's at each corner, once both hand-offs have been
written, and fails on an arc that only one model has. It writes
``build/handoff/bti_r1p2_eco/liberty_moved_CORNER.tsv`` for the slow, typical and fast
corners. Each file lists every timing table of the model that moved by more than 5 ps at
some point of release 1.2's table, with its pin, timing type, related pin and table name,
the largest shift and the least value before and after. The table below sums the three
files of the hand-off written from the ECO's final database (run 24 of its run record) by
class, with the count of moved tables and the range of their largest shifts in ps. 4,086
tables were compared at each corner, and no arc was added or lost: 1,481 tables moved at the
slow corner, 1,456 at the typical and 1,373 at the fast.

.. list-table::
   :header-rows: 1

   * - Class
     - Slow
     - Typical
     - Fast
   * - Clock latency (``clk`` clock tree path, the latest sink)
     - 2, +20.0 to +22.6
     - 2, +17.0 to +17.3
     - 2, +13.6 to +14.5
   * - ``clk`` pulse width and period
     - 3, +9.6 to +12.8
     - 1, +8.7
     - 1, +6.2
   * - Clock to output
     - 340, -9.3 to +55.2
     - 333, +5.3 to +34.2
     - 293, +5.0 to +21.8
   * - Output transition
     - 60, -31.7 to +24.0
     - 70, -30.8 to +27.6
     - 74, -30.0 to +31.6
   * - Setup of inputs
     - 527, -26.7 to +22.9
     - 512, -18.5 to +13.9
     - 491, -15.6 to +9.1
   * - Hold of inputs
     - 528, -18.9 to +31.2
     - 518, -11.5 to +21.0
     - 498, -7.5 to +14.2
   * - Scan ports
     - 21, -99.2 to +75.0
     - 20, -59.2 to +47.2
     - 14, -37.6 to +32.1

Most moves follow the clock. The new registers load the leaves of release 1.2's tree, and
the owner registers stand up to 34.5 um from their leaf drivers, so the latest sink's
latency rises by 14 to 23 ps, and the clock-to-output and hold arcs of the port registers
rise with their own leaves while setup falls. The scan outputs move most, because the
chain ends were cut again and other flip-flops now drive ``scan_out[3]`` to
``scan_out[7]``. Time the chip again against these models at every corner. The largest
transitions move with the extracted index points of each table, and are worth checking on
the nets of your own that the ports drive. The first form of the ECO (run 5) moved 998,
772 and 567 tables at the three corners, with the latency 9 to 14 ps later, and the layout
of run 23 1,477, 1,478 and 1,449, with the latency 18 to 30 ps later. The hand-offs of the
current levels, built with the reset mends, where release 1.2 also repairs hold after
routing and closes only the gcells wholly over the queue macros, move 1,418 tables at the
slow corner, 1,414 at the typical and 1,282 at the fast (run record *Release 1.2's queue
closure and the release bars*).

Known limits
------------

- Hold is thin at the local-read response inputs: ``lrd_resp_data[99]`` meets it by
  4.0 ps at the fast corner and ``lrd_resp_data[111]`` by 8.9 ps at the slow corner, in
  both modes (run ``layout_signoff_frozen``). Their minimum input delay of 0 counts from
  the block's mean ``clk`` arrival, so the data from the chip's registers on this channel,
  with their clock arrival, clock-to-output and wire, must not change before it.
- The sustained remote-miss interval of release 1.0 is 10.93 cycles at 48 tracker entries
  (run ``layout_signoff_frozen``), against the 8.44 that the specification estimates.
  Release 1.1 reaches 8.51 (run ``layout_r1p1``).
- The SRAM macros have typical timing only, so every path into or out of them is an
  estimate. The fakeram macros have no layout and are empty cells in the GDS.
- Sign-off's DRC deck ran on 65 of the die's 325 windows at every level, and the markers
  of rules that stock blocks break too were not judged (89,065 of them on release 1.1,
  run ``layout_r1p1``). Its LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device, as the kit has no LVS deck (run ``layout_signoff_frozen``).
- The abstract has no antenna figures, as the ASAP7 kit has no antenna rules.

Refreshing the figures
----------------------

``make frozen`` rebuilds the layout at its pinned thread count and checks the final DEF,
the GDS (without its write times) and the final netlist against the frozen block's
digests, so a rebuild that passes it has the layout that every figure above was taken
from. If the layout ever changes, ``make flow-final`` and then ``make handoff`` write new
views, and the checks and the manifest are redone with them. Take the pin positions from
the new ``bti.lef``, the latencies from ``make flow-clocks``, the flow's drop from
``make flow-ir`` (with ``scripts/power_sources.py`` for the bumps), the chain lengths
from the new ``scan_chains.txt``, and the sign-off drop, power and slack from a new
sign-off run. Then replace the run names in the tables above.
