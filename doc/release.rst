Release 1.0
===========

Release 1.0 of Vanuatu-BTI is the bonded-term import unit at 48 tracker entries, laid out
flat on the ASAP7 kit at 900 MHz in a 243.00 x 121.50 um block with nine SRAM macros, in
two levels:

- ``bti``, the frozen block on today's kit, as ``make frozen`` rebuilds it.
- ``bti_eco``, the same block after the kit owners' update, taken as an ECO on the
  frozen database. It holds no banned cell and meets every target under the update's
  wire capacitance.

Both levels are signed off by the sign-off command with the release bars, and each comes
with its hand-off views for chip integration (``make handoff``).

Rebuilding the release
----------------------

From a clean checkout, run::

    make signoff

This rebuilds the frozen block at eight threads and checks its digests, runs the
project's own scripts on it, runs the sign-off command on ``signoff/bti.toml``, then
builds the ECO at three threads, runs its own checks and the sign-off command on
``signoff/bti_eco.toml``. Both sign-off runs apply the release bars, under which nothing
may be open and each run's figures must agree with those that the levels' recorded runs
wrote to ``runs/signoff.csv``. Then run::

    make handoff
    make handoff HANDOFF_LEVEL=bti_eco

to write the views into ``build/handoff/bti`` and ``build/handoff/bti_eco``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen
     - ``rtl/``, listed in ``design.json``
   * - Constraints by mode, and the layout's own
     - ``constraints/``
   * - Layout flow and grid
     - ``flow/``, with the tool settings in ``tools/``
   * - Kit update and ECO
     - ``scripts/kit_update.py``, ``eco/`` (scripts and the generated patch)
   * - Sign-off settings
     - ``signoff/``
   * - Run records
     - ``runs/``
   * - Hand-off views
     - written by ``make handoff``; see the chip integration guide

Known limits
------------

- The sustained remote-miss interval is 10.93 cycles at 48 tracker entries, against 8.4
  estimated in the specification (``signoff/pending``).
- The SRAM macros' timing views are typical only, so paths into and out of them are
  estimates at the slow and fast corners.
- The sign-off DRC runs the deck on 65 of the die's 325 windows, and LVS traces metal to
  the cells' pins without extracting devices.
- Three mutants survive; their outputs equal the RTL's on 192 bench runs (Verification,
  Mutant survivors), which is evidence, not a proof.
- Started from a random state, 13 of 30 RTL runs of ``ring_reset`` stop at an assertion in
  the first cycle, before the reset tree has acted (Verification).
