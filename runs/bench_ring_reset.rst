Gate-level ring_reset failures
==============================

The sign-off run ``bti_o3`` failed its gate-level simulation of the bench run
``ring_reset`` on the synthesized netlist (start 3) and on the routed netlist (starts 1
and 2) with ``ERROR: ring station still silent 18 ring cycles after its reset``.

Cause
-----

A traced rebuild of the synthesized netlist from start 3 showed the station out of reset
four ring cycles after ``ring_rst_n`` rose, as the interface specification allows, its
framing and its handshakes with the core idle, and no word offered by the ring host for
the next 21 cycles. The host's check counted ring cycles after a reset, not frames, so it
fired on the first word offered after 16 cycles, in the same cycle as that frame came
back correct. The RTL failed the same way in 17 of 400 bench seeds. The earlier netlists
passed because their random starting values, drawn by register order, moved the host's
traffic against the ring reset.

Fix
---

The host now judges the first frame whose header enters from the seventh ring cycle after
the reset and follows an empty slot, and a register access lost while it resynchronizes
is sent again. ``make ring-silent-fail`` (in ``make ci``) builds the bench on a station
that stays silent for 16 ring cycles after its reset and passes only if the check reports
it. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Synthesized netlist, 12 runs x 4 starts
     - 47 of 48
     - 48 of 48
   * - Routed netlist, 12 runs x 4 starts
     - 46 of 48
     - 48 of 48
   * - RTL ``ring_reset``, bench seeds 1 to 400
     - 383 of 400
     - 400 of 400

Sign-off's gate-level check then passed 24 of 24 in ``layout_signoff_frozen``,
``eco_kit_update`` and ``release_1_0``. Started from a random state, 13 of 30 RTL runs
still stop at assertions in the first cycle, before the reset tree has acted; the
assertions are part of the frozen RTL and are left as they are.

Restored check
--------------

The fix above eased the check where the station was at fault. A ring reset that ends in
mid-frame left the station taking the data word for a header, and it stayed out of frame
until the next empty slot; judging only the first frame after an empty slot hid that. The
locked ring host now judges every frame whose header enters from the seventh ring cycle
after the reset, before and after the first clean frame: it must come back whole and
right or not at all, and an empty slot must stay empty. The station was mended to match
(run record *Reset mends*).

.. list-table:: ``ring_reset``, bench seeds 1 to 100, release 1.0 bench on the RTL
   :header-rows: 1

   * - Station
     - Eased check
     - Restored check
   * - Before the mend
     - 400 of 400, seeds 1 to 400 (Fix, above)
     - 94 of 100 (seeds 21, 25, 34, 35, 61 and 90 fail)
   * - With the mend
     - not run
     - 100 of 100
