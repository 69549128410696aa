Full sign-off of the routed block
=================================

The block with the ring tree at the clk latency, the chains ordered by clock leaf and a
hold margin of 10 ps was built from synthesis to GDS with ``make flow-final`` in about
three minutes on eight threads, and the whole sign-off ran on it (``signoff run
signoff/bti.toml --out build/signoff_full -j 8``, 28 minutes). The verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 578 s
   PASS  clocks       16 of 16 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  lvs          7 of 7 items passed, 221 s
   PASS  routing      6 of 6 items passed, 1163 s
   PASS  equiv        6 of 6 items passed, 578 s
   FAIL  gatesim      2 of 24 items passed, 1163 s
   ERROR power        0 of 1 items passed, 478 s
   ERROR ir           0 of 1 items passed, 478 s
   SIGNOFF FAIL bti (not signed off): 23 passed; failed: gatesim, structure, crossings, power, ir, record

Placement, grid, macros, electrical, parasitics, corners, sdc, constrained, exceptions,
bench, coverage, mutants, rtl, design, size and goals passed as well.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 106.9
     - 267.4
     - 319.2
     - 26.7
     - 16.0
     - 9.8
   * - shift
     - 359.3
     - 575.0
     - 686.8
     - 0.7
     - 5.8
     - 8.4

Against the first sign-off of the layout items, the shift hold at SS rose from -184.1 to
+0.7 ps and the functional hold at FF from -2.2 to +9.8 ps. Sign-off's clock figures are
17.4 ps of skew, 300.9 ps of latency, 30.8 ps of clock slew at the typical corner and
10.0 ps of port skew. DRC found no marker beyond the 70,625 of the classes that stock
blocks show, and the router's checker none.

What failed, and why:

- ``gatesim``, and with it ``power`` and ``ir``: the workload fails on the final netlist
  from every start, with each dispatched word carrying the next term's data:

  .. code-block:: text

     ERROR: term 0 dispatch word differs (got/want): x0=cec7b3b3/b8212d42 y0=401140f6/24a5dbeb ...
     ERROR: term 1 dispatch word differs (got/want): x0=ae581372/cec7b3b3 y0=d973c973/401140f6 ...

  The synthesized netlist fails too, from two of its four starts and with another error
  (local responses with no read outstanding). Equivalence proves all 15,201 registers'
  next states, clocks, resets and the 771 macro inputs of the final netlist equal to the
  synthesized netlist's, and the simulator collapses the clock tree into the clock pin,
  so the layout adds no function. A rebuilt copy of that simulation with a monitor on
  the dispatch register shows its gated clock firing once per term, with the next term's
  word already at its input, so the shift arises upstream of the assembler. The cause was
  not found in this run. Power and drop were therefore not analysed by sign-off.
- ``structure`` (23 constant outputs such as ``dispatch_data[489]``, 13 unread inputs
  such as ``lrd_resp_data[116]``) and ``crossings`` (275 crossings without an entry):
  these need entries in the sign-off settings with their reasons, outside the layout.
- ``record``: ``runs/signoff.csv`` has no row yet; it is written by a run with
  ``--record``.

Not checked by sign-off: the static drop. The router's own analysis (``make flow-ir``)
with the same bumps and the macros at their specified power is in the floorplan
document; it puts the worst drop far over 2% in the cache block.
