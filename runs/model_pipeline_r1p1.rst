Pipeline model of the release 1.1 scheduling
============================================

The pipeline model was moved to the scheduling of release 1.1: a credit for each walker
remote member, a release slot beside the walker slot, a replay hold queue of its own,
tentative pins that only keep their way from being a victim, and tentative waiters that
only keep their entry from the fill engine. The RTL does not implement this scheduling
yet. The run was ``make -C protocol all`` on two threads.

Counterexamples
---------------

The scheduling as first written masked an entry with a tentative waiter only in the
tracker's offer. The offer is registered, so the fill engine could arm on an entry that a
walker member had merged onto in the cycle before. The model reported it at once
("ownership: waiter change on an entry that does not track the atom", 2,691 states). The
arm now checks the mask for its own entry, and ``pipeline-mask-at-offer.patch`` keeps the
old rule as a fault case.

The victim choice first left out only the ways with a tentative pin. A walker term that
parks in a fill's arm or read cycle commits its pin, which then waits in the issue
register while the fill holds the pin port, so the choose cycle saw the way as unpinned.
No state of the model at two terms depends on this. A copy with three terms per step and
the old victim choice reported it by hand:

::

   The following is the error trace for the error:
           ownership: pin change on a way that does not hold the atom
   5537348 states, 23654330 rules fired in 369s.

The victim choice now leaves out every way with a pin increment not yet applied.

Results
-------

::

   model messages: pass in 72 s
   model pipeline: pass in 59 s
   fault pipeline-mask-at-offer: reported as expected:  ownership: waiter change on an entry that does not track the atom
   fault pipeline-replay-behind-tentative: reported as expected: liveness property "a term is dispatched or the last step is complete" violated

.. list-table::
   :header-rows: 1

   * - Pipeline model
     - Entries
     - States
     - Rules fired
     - Time
   * - Release 1.0 scheduling
     - 6
     - 1,200,667
     - 3,793,962
     - 172 s
   * - Release 1.1 scheduling
     - 3
     - 579,086
     - 1,826,128
     - 59 s

All twelve cover statements of the pipeline model were reached. Every fault patch in
``tests/cases/protocol/`` was reported, and ``pipeline-release-before-allocation.patch``
was made again for the new model, with the same fault.

Not checked
-----------

Two copies that found no error at two terms show what this size cannot see: one that
issues replay changes ahead of committed walker changes, and one whose victim choice
ignores pending pins altogether. The second stopped only at its unreached cover
statement. The three-term copy was run once, to its first error, and not with the fixes.
The message model still follows release 1.0.
