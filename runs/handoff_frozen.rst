Hand-off views of the frozen block
==================================

``make handoff`` wrote the views of the frozen block into ``build/handoff/bti`` from the
final database of the layout that the final sign-off ran on (run ``layout_shift_hold``,
57,559 placed cells, 250.56 x 125.28 um). The sources were copies of that build, so the
views belong to the current outline and are written again once the new outline is
routed. The clean run took 95 s on two threads, one session at a time, and wrote 14
files (370 MB).

Checks
------

Every check passed on the first run:

.. code-block:: text

   pass size: 250.56 x 125.28 um
   pass pins: 1059 pins in both
   pass shapes: every pin's shapes match, on M5, M9
   Abstract check: passed
   pass pins: every port in every model, and no other
   pass width: every bus has the netlist's range
   Model port check: passed
   pass corners: 1202 arcs and latencies shrink from slow to typical to fast
   SDC check: passed, .../build/handoff/bti/bti_func.sdc
   SDC check: passed, .../build/handoff/bti/bti_shift.sdc

The abstract was compared with the final DEF, and each of the three timing models with
the synthesized netlist and both hand-off netlists (31 ports, 10 of them buses, and the
supply ports of the physical netlist as the models' supply pins). ``make
handoff-check-fail`` then wrote nine bad inputs and each check failed on its own:

.. code-block:: text

   failed as expected: lef_pin_removed: FAIL pins: 1 DEF pins missing in the LEF: scan_out[3]
   failed as expected: lef_direction: FAIL direction: rst_n is OUTPUT in the LEF and INPUT in the DEF
   failed as expected: lef_layer: FAIL shapes: clk: 1 LEF shapes on M4 against 1 DEF shapes on M5, 1 not in the DEF
   failed as expected: lef_size: FAIL size: LEF SIZE 250.614 x 125.28 against the DEF die 250.56 x 125.28 um
   failed as expected: lib_direction: ... dispatch_valid is input in the model and output in the netlist
   failed as expected: lib_bus_width: ... preq_data is [38:0] in the model and [39:0] in the netlist
   failed as expected: lib_pin_removed: ... 1 ports missing in the model: ring_rst_n
   failed as expected: lib_fast_as_slow: FAIL corners: 1202 of 1202 arcs do not shrink from slow to fast, ...
   failed as expected: sdc_source: FAIL source: line 28 sources a file: source /opt/signoff/sdc.tcl
   PASS: every hand-off check failed on its bad input

Timing in the hand-off sessions
-------------------------------

Each mode's session read its constraints against the extracted tree and reported its
worst slack with the resolved constraints. The router's timer gives figures close to
sign-off's, but not equal, and the difference was not looked into.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Item
     - Hand-off session
     - Sign-off (``layout_signoff_final``)
   * - Setup, func, slow
     - 81.3
     - 92.6
   * - Hold, func, fast
     - 6.8
     - 6.7
   * - Hold, shift, slow
     - 2.1
     - 4.2

The corner sessions read the functional constraints without the driving cells, as the
models need. There the port paths start with an ideal edge, and hold at the input ports
reads 4.0, 3.8 and 5.9 ps short at the slow, typical and fast corners (for example
``lrd_resp_data[99]`` to ``core.local_read.response_q[99]``). The models carry these
paths as hold constraints on the input pins, which the chip meets with its own drivers.

The models' clock trees, as the smallest entry of their ``max_clock_tree_path`` tables
(rising edge):

.. list-table:: Clock tree in the models (ps)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 300.6
     - 225.7
     - 183.4
   * - ``ring_clk``
     - 304.2
     - 219.9
     - 170.7

The three SPEF files come from one set of rules, extracted in each corner's session. They
differ in 97 of 2.96 million lines, by at most 0.75% in a coupling value.

ECO level
---------

The ECO database was not there yet. A trial of ``make handoff HANDOFF_LEVEL=bti_eco`` with
the frozen database, its final netlist and the scaled rules of ``make
flow-scaled-timing``, and two small files standing in for the banned-cell list and the
changed-instance count, ran every session and check in 83 s, copied both files and
listed them in ``sources.tsv``. Its setup slack at the slow corner was 70.3 ps. The trial's folders were
deleted afterwards.

Not checked
-----------

- The GDS is a copy of the final one, with the same checksum; its content was not
  checked again here.
- The models were not compared with flat timing of the block in a chip.
- The shift constraints were written and checked as text, but not read back in a
  session of their own. The functional ones were read back by each corner session.

Views of the frozen block and the ECO
-------------------------------------

The views above came from the first outline's database and are superseded. ``make
handoff`` and ``make handoff HANDOFF_LEVEL=bti_eco`` then wrote the views of the frozen
block (commit 17069ed, ``make frozen``) and of the ECO on it (run ``eco_kit_update``) in
54 s and 58 s on two threads. The ECO's folder also holds the banned-cell list and the
ECO's total patch as its changed-instance list. Every check passed on both levels:

.. code-block:: text

   pass size: 243 x 121.5 um
   pass pins: 1059 pins in both
   Abstract check: passed
   Model port check: passed
   Model corner check: passed
   SDC check: passed, bti_func.sdc
   SDC check: passed, bti_shift.sdc

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Frozen block
   * - Block size in the LEF
     - 250.56 x 125.28 um
     - 243.00 x 121.50 um
   * - Files handed off
     - 14
     - 14 (``bti``), 16 (``bti_eco``)

The hand-off views were not written again in the clean checkout of the release run.
