Tests for the surviving mutants of release 1.1
==============================================

The mutant check of the sign-off command, run on release 1.1 with the twelve runs of
``bti_tb``, caught 23 of the 30 mutants that it drew over all modules, against a bar of
26, and 20 of 20 in control logic. Two of the seven survivors are known from release 1.0
(the waiter count of tracker entry 4 and bit 6 of the core's term count, see the
verification document, Mutant survivors). This record covers the other five. Each was
answered with a port-level run of a new bench, ``bti_mutant_tb`` (verification document,
Victim and hold-queue bench), designed from the specification's rule for what the mutant
breaks, or with a proof that no input can show it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 34 18 40

   * - Mutant
     - Change
     - Caught by
     - How it shows at the ports
   * - 5
     - ``bti_sequencer.sv:215``, the walker ignores the set whose tag word the fill reads
     - ``victim_held_set``
     - The walker looks up A while B's fill reads A's set. T hits the old A, parks, and its
       replay misses the way that B now holds, so T never dispatches and the step stalls.
   * - 21
     - ``bti_ops.sv:209``, the way of hold slot 5 inverted in the second-way pin
     - ``victim_tentative``
     - T's tentative pin of A in the second way, in slot 5, is not seen by B's fill, which
       takes A's way. T's replay misses and the step stalls (terms 164 and 404, place 5).
   * - 24
     - ``bti_ops.sv:208``, the first-way pin of slot 5 compares the set of slot 7
     - ``victim_tentative``
     - The same in the first way (term 284, place 5). In the check's order the scheduling
       bench's ``park_mid_fill`` stalls on it first.
   * - 29
     - ``bti_ops.sv:206``, hold slot 2 counts as occupied whatever the queue holds
     - ``victim_lru``
     - A stale hit of E in slot 2 counts as a pin, so C's fill takes D's way in place of the
       least recently used E. V then requests D again and finds E, and the exact request
       counts fail: ``atom 00010212 requested 2 times in step 6, expected 1``.
   * - 26
     - ``bti_ops.sv:197``, the replayed member in the compare stage left out of the replay
       queue's room check
     - Not caught
     - None. The room check never refuses a member, so the mutant changes no output (see
       below).

Each mutant was first modelled as a source edit (``tests/cases/sched_mutants_r1p1.json``,
applied by ``tests/mutants/mutate.py``) and the bench was built on each copy with Verilator
5.046 and without assertions. The six listed runs pass on release 1.1 and on release 1.0.
On release 1.1 and the five copies each run was also tried with seeds 1 to 6, and it passed
on release 1.1 and failed on its mutants for every seed. The bench was then
run on the check's own mutated netlist (``build/so_mut/mutants/bench2``, with
``+signoff_mutant=N``), where it fails on 5, 21, 24 and 29 with the lines below and passes
with no mutant on::

    5  victim_held_set:  ERROR: step 3 stalled with 510 of 512 terms dispatched, 512 walked, 0 requests in the network
    21 victim_tentative: ERROR: step 3 stalled with 510 of 512 terms dispatched, 512 walked, 0 requests in the network
    24 victim_tentative: ERROR: step 3 stalled with 511 of 512 terms dispatched, 512 walked, 0 requests in the network
    29 victim_lru:       ERROR: atom 00010212 requested 2 times in step 6, expected 1

The victim runs place B's response from the first local read of a marker term two entries
before T. With responses 5 to 2 cycles before T's first local read (``victim_held_set``),
24 of the 32 fills took A's way before T's lookup and A was requested again. With responses
at that read and one cycle later (``victim_tentative``), no fill took A's way in either
walk. The six runs take 0.4 s of simulation and the build about 10 s at four threads.

Replay queue room
-----------------

Mutant 26 drops the replayed member in the compare stage from ``replay_space``, which is
``replay_count + a + c < 8`` for the replay queue and the replayed remote members in the
address and compare stages. The mutant and the RTL decide differently only when that sum
is 8, and the sum stays below 8 in every state that the RTL can reach, so ``replay_space``
is always high in both and they behave alike.

The reason is that a replayed remote member enters the pipeline only when the fill engine
does not own the port, one token per cycle, while the queue drains one hold per cycle
except when a pin change waits for the fill's two port cycles or walker holds go first.
Walker terms have at most four members, and a replayed term lands three cycles after the
last member of the one before. ``make replay-space-proof`` proves the bound with PDR in an
environment of ``bti_ops`` that allows every order of walker and replay tokens, any hold
kind and any fill state sequence, and more than the sequencer and the fill engine allow.
It passed in 2 min 36 s on one thread. ``make replay-space-proof-fail`` lets replayed
members through while the fill owns the port, and the proof then fails at step 20.

A scratch probe, not committed, read the sum in simulation. It never exceeded 4 in the
twelve scheduling runs and 6 in 150 seeds of a stress run of replays of all-remote terms,
walker terms of three hits and a miss, and held bursts of responses.

The proof assumes that the hold queues, the lookup stages and the sequencer leave reset in
the same cycle, and it models the fill engine's states and not its choices. The mutant
check still counts 26 as a survivor, because no bench run can catch a mutant that changes
no output, and the check's own proof did not decide it.

Sign-off
--------

The sign-off command was run on an uncommitted copy of the release 1.1 configuration and
design file in ``build/``, with ``[[extra_bench]]`` entries for ``bti_sched_tb`` (its
twelve runs) and ``bti_mutant_tb`` (its six runs)::

    signoff run build/bti_mut.toml --only design,bench,coverage,mutants --out build/so_mut -j 4

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``bti_tb`` alone (``so_r1p1_park``)
     - With both extra benches
   * - Structure (``design``)
     - Pass, 14 of 14 items
     - Pass, 14 of 14 items, 4 s
   * - Bench (``bti_tb``)
     - Pass
     - Pass, 16 of 16 items, 47 s
   * - Coverage
     - 100 % of lines (1056 of 1056) and of branches (489 of 489)
     - The same, 68 s
   * - Mutants, all modules
     - Fail, 23 of 30 (76.7 %, bar 85 %)
     - Pass, 27 of 30 (90 %), 2 proved equivalent, 1 set aside, 257 s
   * - Mutants, control logic
     - Pass, 20 of 20
     - Pass, 20 of 20

The survivors are 4, 11 and 26. Every run of both extra benches passed twice with no mutant
on. The structure items name only the bench of the design file, so the command's reading of
the extra benches for reaches into ``dut``, DPI and file writes is not shown. The new bench
has none. The check's notes say what binds at a release::

    note: all: 76.7% by the design's own bench alone, which is what binds at a release

One try with ``--release``, ``signoff run build/bti_mut.toml --release --only mutants --out
build/so_mut_release -j 4``, was refused::

    SIGNOFF ERROR: a release runs every check: drop --only

A whole release run was not tried. By the command's help, extra benches count for coverage
and mutants but not at a release, so a release is still judged on ``bti_tb`` alone, which
catches 23 of 30. Closing the bar at a release needs these runs in the locked bench or a
decision on how extra benches count.

Reseeding the locked bench
--------------------------

The locked bench takes a seed in every test, so its own runs with other seeds were tried on
the mutated netlist of the release run (*Release 1.1*, the run record),
which the mutant check had built in ``build/signoff/bti_r1p1/mutants/bench0``. Each of
its eleven tests ran with seeds 1 to 40 on every survivor and with no mutant on
(``+signoff_mutant=150``), 3,520 runs in all, as in this scratch loop::

   bench=build/signoff/bti_r1p1/mutants/bench0/obj/bench
   $bench +verilator+seed+1 +test=$test +seed=$seed +period_ns=1.111 +signoff_mutant=$mutant

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Runs that failed, of 440
   * - none
     - 0
   * - 5
     - 8 (``conflicts`` with 7 of the 40 seeds, ``tracker_full`` with one)
   * - 4, 11, 21, 24, 26, 29
     - 0

Any choice of seeds for the locked bench's runs therefore reaches 24 of 30 at most, short
of the bar of 26, and the design file's run list was left as released. The loop is not
committed as a target, and the seeds were not tried on the RTL or with the extra benches.

Not checked
-----------

- Whether a victim run meets its window depends on the cycles between a response and the
  fill's tag read, which the specification does not give. The runs print where each response
  fell, and print a NOTE when the fills of ``victim_tentative`` took A's way before T's lookup
  or no fill of ``victim_held_set`` did.
- The runs were not run on the gate-level netlists, and the gate-level check of the
  sign-off command was not run.
- The source edits model the check's mutants by place and change. The check's own netlist
  was run only with ``bti_mutant_tb`` and, for 24, ``park_mid_fill``.

Bench of record
---------------

At commit 1e4503d the tests of ``bti_tb``, of the scheduling bench and of ``bti_mutant_tb``
run together in release 1.1's bench of record, ``bti_r1p1_tb``. With the default draw it
catches 27 of 30 mutants and 20 of 20 in control logic by itself, and the survivors are
4, 11 and 26 as above (``runs/bench_r1p1.rst``).
