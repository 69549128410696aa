Start database of release 1.2.1
===============================

Release 1.2.1 is a functional ECO on release 1.2's routed database, so that database must
come back exactly from committed files before any patch is applied. It was rebuilt on a
fresh machine from commit 5f78df4 with ``make flow-r1p2-final`` at eight flow threads, the
count of the recorded run. Synthesis to GDS took about two minutes.

The final DEF came out with the SHA-256 beginning e03c098d, as in the release run of
release 1.2. The digests of its final DEF, GDS (without the write times) and netlist are
now committed as the start manifest, which ``make r1p2-start`` checks and
``make r1p2-start-check-fail`` shows refusing a DEF with one cell moved by a site.

.. code-block:: text

   PASS bti.def: e03c098d2b0e5586 as frozen
   PASS bti.gds: b74bae8ec24ce832 as frozen
   PASS 6_final.v: 50d764d850fa9b02 as frozen
   frozen_digest: PASS: all 3 views as frozen

The sign-off command was then run on the rebuilt database with the release bars
(``signoff run signoff/bti_r1p2.toml --release``). Every check passed but ``frozen``, whose
start, release 1.0's final DEF, had not been built yet in that checkout. Once
``make frozen`` had rebuilt release 1.0 (its digests as frozen), ``--only frozen`` passed
its four items. The ``record`` check compared all 22 figures with release 1.2's row in
the sign-off record and found each one equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded
     - Rebuilt
   * - Setup slack, func SS
     - +55.5 ps
     - +55.5 ps
   * - Hold slack, FF
     - +13.8 ps
     - +13.8 ps
   * - Power at the workload
     - 63.5 mW
     - 63.5 mW
   * - Sustained interval with slow atoms
     - 23.08 cycles
     - 23.08 cycles
   * - Synthesized cells
     - 50,256
     - 50,256
