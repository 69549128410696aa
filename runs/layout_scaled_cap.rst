Timing under the kit update's wire capacitance
==============================================

The routed block was timed in the functional mode with the kit's extraction rules and
with a copy whose coupling and fringe capacitance is 1.10 times larger on M2 to M5 and
1.06 times on M6 and M7 (``make flow-scaled-timing``; ``scripts/scale_rcx_rules.py``
scales 1,845 rows of the rules, and the estimate's layer capacitance is scaled the same
way). Each case is extracted afresh and read at both corners, with the port budgets from
the built tree:

.. code-block:: text

   kit wire capacitance, mode func
   slow  setup    95.0 ps  tns      0.0 ps  endpoints under 40 ps     0  hold   26.6 ps
   fast  setup   315.7 ps  tns      0.0 ps  endpoints under 40 ps     0  hold    9.8 ps
   scaled wire capacitance, mode func
   slow  setup    88.1 ps  tns      0.0 ps  endpoints under 40 ps     0  hold   26.7 ps
   fast  setup   312.0 ps  tns      0.0 ps  endpoints under 40 ps     0  hold   10.3 ps

The worst paths stay the tracker's service selection, 6.9 ps worse:

.. code-block:: text

    88.1  core.tracker.waiters_q[46][0]$_SDFFE_PP0P_/QN  ->  core.tracker.service_id[5]$_DFF_P_/D
    89.5  core.tracker.response_q[119]$_DFF_P_/QN  ->  core.tracker.entries[33].data_gate.gate/ENA
    90.3  core.tracker.waiters_q[46][0]$_SDFFE_PP0P_/QN  ->  core.tracker.service_id[10]$_DFF_P_/D

The design review feared 35 to 40 ps on the compare-cycle path. No endpoint falls under
40 ps after scaling at either corner, so that path keeps more than 40 ps wherever it lies.
The worst paths are deep logic with short wires, which lose little to wire capacitance. The scaled script was seen to fail on a file without capacitance tables. The scaled rules are now
written by ``make kit-update`` (``scripts/kit_update.py``), whose rules file is the same as
this run's byte for byte, and whose layer estimates carry the same products.

Not checked: the shift mode and the typical corner under the scaled capacitance, and the
banned cells of the update, which are the ECO's.
