Chip integration guide
======================

Vanuatu-BTI (top module ``bti``) is a hard block for the ASAP7 kit. It runs its core at
900 MHz on ``clk`` and its register-ring station at 100 MHz on ``ring_clk``, with nine
SRAM macros inside, and is timed in two modes: ``func`` for operation and ``shift`` for
scan.

The block is being floorplanned again at a new outline. Every figure that depends on the
layout names the run it comes from, and is taken from the current layout (run
``layout_shift_hold``, 250.56 x 125.28 um) and its final sign-off run
``layout_signoff_final``.
Refresh these figures from the runs listed in the last section once the new outline is
signed off. The frozen pin orders, the budgets, the clocks and the resets do not change
with the outline.

Views
-----

``make handoff`` writes the views of the final database into ``build/handoff/bti``, and
``make handoff HANDOFF_LEVEL=bti_eco`` those of the ECO for the kit update into
``build/handoff/bti_eco``. Each folder holds a ``manifest.tsv`` with the size and SHA-256
of every file, and a ``sources.tsv`` naming the database, DEF, GDS, netlist, RC rules and
constraints that the views were written from.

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
   * - ``banned_cells.txt``, ``changed_instances.*``
     - The kit update's banned cells and the ECO's count of changed instances, in the
       ECO's folder only
     - Checking the chip's own cells against the update

The corners are the kit's: slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast
(FF, 0.77 V, 0 C). Each model was written with only its own corner's libraries loaded,
so that its clock-to-output is that corner's. The models leave out the ``set_driving_cell``
of the constraints, which would otherwise be counted into every arc, so the chip's own
drivers time the inputs. There is one Liberty file for each SRAM macro, characterized at
the typical corner only, and it stands in every corner. The constraints derate the
macros' own delays by 10% each way for this, and the models were written with these
derates.

The kit's extraction rules hold one RC corner, so the three SPEF files carry the same
wires. Each was extracted in its corner's session, and they differ in a few coupling
values (run ``handoff_frozen``). The ECO's views use the kit update's scaled rules
instead.

The models hold the ``func`` mode only. ``scan_en`` has no arc in them, because the mode
holds it at 0, so time scan shift flat, with ``bti.v``, the SPEF and ``bti_shift.sdc``.
``write_timing_model`` leaves out exceptions with ``-to``, so the 1 ns bounds and the hold
cuts between ``clk`` and ``ring_clk`` are not in the models. These paths lie inside the
block and are signed off there.

Outline and pins
----------------

The block is a rectangle, wide edge north, with its origin at the lower left corner. Every
signal pin is an M5 rectangle 0.024 um wide and 0.084 um deep at the die edge, centred on
an M5 track (pitch 0.048 um, offset 0.012 um). The wide channels leave the north edge,
and clocks, resets, scan and the register ring leave the south edge. Pins are placed by
``flow/pins.tcl``, and the Floorplan document, section Pins, gives the reasons.

North edge, west to east, in one row with 0.24 um (five tracks) between neighbours,
centred on the edge:

.. list-table::
   :header-rows: 1

   * - Window
     - Pins
     - Order, west to east
     - Order frozen
     - x of pin centres (um), run ``layout_shift_hold``
   * - Local read
     - 152
     - ``lrd_req_valid``, ``lrd_req_ready``, ``lrd_req_data[0..19]``, ``lrd_resp_valid``,
       ``lrd_resp_ready``, ``lrd_resp_data[0..127]``
     - no
     - 9.228 to 45.468
   * - Dispatch
     - 514
     - ``dispatch_data[0..511]``, ``dispatch_valid``, ``dispatch_ready``
     - yes
     - 45.708 to 168.828
   * - Adapter
     - 172
     - ``preq_valid``, ``preq_ready``, ``preq_data[0..39]``, ``presp_valid``,
       ``presp_ready``, ``presp_data[0..127]``
     - yes
     - 169.068 to 210.108
   * - Term load
     - 130
     - ``tload_valid``, ``tload_ready``, ``tload_data[0..127]``
     - no
     - 210.348 to 241.308

The dispatch and adapter orders are those of the neighbouring force pipeline and network
adapter, and never change. The local-read and term-load orders may still change, and
every window moves with the die width, because the row is centred.

South edge, 89 pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Place
     - x (um), run ``layout_shift_hold``
   * - ``clk``
     - middle of the edge
     - 125.292
   * - ``rst_n``, ``scan_en``
     - 2.4 and 3.6 um west of the middle
     - 122.892, 121.692
   * - ``scan_in[i]``, ``scan_out[i]``
     - side by side, 0.48 um apart, under the middle of the i-th eighth of the die
     - 15.420 and 15.900 for i = 0, then about every 31.32 (an eighth of the die)
   * - ``ring_clk``, ``ring_rst_n``, ``scan_ring_in``, ``scan_ring_out``,
       ``ring_in_valid``, ``ring_in_data[0..31]``, ``ring_out_valid``,
       ``ring_out_data[0..31]``
     - one group in this order, 0.24 um apart, from 9% of the die width east of the
       middle
     - 147.852 to 164.412

The ports, their directions and their protocols are specified in the interface
specification.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, 0.96 um wide, running north to south over
the whole core (y = 1.07 to 124.21 um). The nets alternate every 1.5 um, so each has a
strap every 3 um: 83 straps each on the current outline, the first ``VSS`` strap 1.44 um
and the first ``VDD`` strap 2.94 um from the west edge. Connect the chip's supply to the
straps from above, through V9. The block has no other supply pin, no well or bias
pin and a single supply domain.

The drop inside the block was analysed with a bump model: bumps in an array of 25 um
pitch centred on the die, ``VDD`` and ``VSS`` alternating like a chessboard, so that each
net has a bump every 50 um along every row and column (25 bumps per net on the current
outline). A bump's pad is 16 um wide, and every strap of its net under the pad is fed at
three points, 6 um apart. ``scripts/power_sources.py`` writes these points from the final
DEF. If the chip's bumps are sparser, the drop grows quickly: the run record *Power grid
for a 2% static drop* gives 16.0 mV on ``VDD`` and 30.3 mV on ``VSS`` at the slow corner
with 14 bumps per net (run ``layout_grid_ir``).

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
   * - Router's drop analysis
     - slow, cells at activity 0.1 and macros as specified
     - 5.84 mV (0.93%)
     - 7.79 mV (1.24%)
     - 46% and 62%
     - ``layout_shift_hold``
   * - Router's drop analysis
     - fast, as above
     - 7.95 mV (1.03%)
     - 10.30 mV (1.34%)
     - 52% and 67%
     - ``layout_shift_hold``
   * - Sign-off
     - typical, power at the workload
     - 27.3 mV (3.9%)
     - 32.7 mV (4.7%)
     - 195% and 233%
     - ``layout_signoff_final``

Sign-off's drop exceeds the limit only at the two ``fakeregfile_32x46`` queue macros,
while every cell stays under 1%. The macros' connection to the grid is the suspect, and
the item is open (see Known limits).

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
built from its port, and the ``ring_clk`` tree is delayed at its root to match the
``clk`` tree's latency. The clock report of the final database (``make flow-clocks``,
which gives the same figures in both modes) has, for the current layout:

.. list-table:: Clock latency at the register clock pins (ps), run ``layout_shift_hold``
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Latency
     - Mean
     - Skew
     - Macro clock pins lead by
   * - ``clk``
     - slow
     - 15,086
     - 309.6 to 329.8
     - 317.5
     - 20.2
     - 94.6 to 101.9
   * - ``clk``
     - fast
     - 15,086
     - 177.5 to 199.6
     - 187.8
     - 22.2
     - 57.1 to 60.1
   * - ``ring_clk``
     - slow
     - 115
     - 324.6 to 325.8
     - 325.3
     - 1.1
     -
   * - ``ring_clk``
     - fast
     - 115
     - 181.2 to 182.2
     - 181.7
     - 0.9
     -

Latency is the late arrival from the port, with the constraints' derates. The timing
models carry the trees as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the
clock pins, so a chip tree balanced against the models sees them.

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
(``core.tracker.entries[4].data_here[47]$_DFF_P_/CLK`` for ``clk`` and
``ring_station.snap_value[22]$_SDFFE_PP0P_/CLK`` for ``ring_clk`` on the current layout).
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

.. list-table:: Chains, run ``layout_shift_hold``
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

The scan flip-flops have only an inverted output, so a chain of odd length inverts. The
chains are stitched by place after global placement, and their lengths and membership
change with every layout. The chain list is ``scan_chains.txt`` in the flow's results.
The Verification document, section Scan shift, shows a pattern shifted through all nine
chains of the final netlist.

Power
-----

Sign-off's power at the workload is 56.1 mW at the typical corner in ``func``, with
extracted parasitics and the SRAM macros at their specified 15.5 mW (run
``layout_signoff_final``). The router's drop analysis assumes more: the cells at an
activity of 0.1 per cycle draw 42.6 mW at the slow corner, and with the macros about
92 mA flows on each net (run ``layout_grid_ir``, record *Power grid for a 2% static
drop*).

Known limits
------------

- The block is not signed off. Sign-off's static drop is 3.9% on ``VDD`` and 4.7% on
  ``VSS`` at the two queue macros, against 2%, while the router's analysis of the same
  grid gives under 1.3%. The fix is open.
- Hold in ``shift`` at the slow corner passes by 4.2 ps only (run
  ``layout_signoff_final``), and a later layout can lose up to 10 ps there.
- The sustained remote-miss interval is 10.93 cycles at 48 tracker entries, against the
  8.4 that the specification estimates.
- The SRAM macros have typical timing only, so every path into or out of them is an
  estimate. The fakeram macros have no layout and are empty cells in the GDS.
- The abstract has no antenna figures, as the ASAP7 kit has no antenna rules.
- The ECO for the kit update is not built yet, so ``build/handoff/bti_eco`` does not
  exist.

Refreshing the figures
----------------------

After the new outline is routed, ``make flow-final`` and then ``make handoff`` write new
views, and the checks and the manifest are redone with them. Take the pin positions from
the new ``bti.lef``, the latencies from ``make flow-clocks``, the router's drop from
``make flow-ir`` (with ``scripts/power_sources.py`` for the bumps), the chain lengths from
the new ``scan_chains.txt``, and the sign-off drop, power and slack from the next sign-off
run's record. Then replace the run names in the tables above.
