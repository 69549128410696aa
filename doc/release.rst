Releases
========

Vanuatu-BTI is released as five levels of one repository. Release 1.0 holds ``bti``, the
frozen block, and ``bti_eco``, the same block taken through the kit owners' update by ECO.
Release 1.1 holds ``bti_r1p1``, the revised scheduling laid out anew on the updated kit as
a drop-in for release 1.0. Release 1.1.1 is release 1.1's database with a bench of record
for its scheduling. Release 1.2 holds ``bti_r1p2``, the 1 GHz grade of release 1.1, and
release 1.2.1 holds ``bti_r1p2_eco``, release 1.2's routed database with the slow-atom fix
added by a functional ECO. Every level carries the reset mends.

Reset mends
-----------

Four faults around resets lay in RTL that every level uses, so every level was built
again with the mends. Each level keeps its name, ports, clocks, macros, floorplan and
limits.

What changed
~~~~~~~~~~~~

- A term load, a local response or a position response could be taken at the edge that
  starts a core reset and then be lost, because the readies were registered and fell only
  a cycle later. ``tload_ready``, ``lrd_resp_ready``, ``presp_ready``, ``preq_valid``,
  ``lrd_req_valid`` and ``dispatch_valid`` are now low in every cycle in which the core is
  in reset. A tenth copy of the core reset drives only these gates, so that its net stays
  short.
- Answers to reads and requests taken before a core reset could fill entries of a later
  step. The local read queue and the tracker now count what is outstanding when the reset
  takes effect, drop that many responses after it, counting them as dropped, and send
  nothing new on that channel until then. A response taken right after the last of them
  is handled as any other. The counts clear when both resets overlap.
- A ring reset that ended between a header and its data word left the ring station out of
  frame, so it passed headers as data and applied data words as writes. The station now
  decodes and passes nothing after a reset whose last slot held a word, until the next
  empty slot.
- A core reset during a snapshot reloaded ``snap_data`` while the ring station could be
  sampling it. The core now takes a snapshot once for each request, and not again after a
  reset.

The RTL changes are in ``rtl/`` and ``rtl/r1p1/``, and release 1.2.1's patch
(``eco/r1p2/rtl.patch``) applies to the mended files unchanged. The interface
specification (Clocks and resets, Register ring) states the behaviour, and the reset bench
tests it on every level (verification plan, Reset bench).

How each level was built again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``bti``: a new layout by the frozen block's flow at eight threads, whose digests are the
  new ``signoff/frozen.sha256``.
- ``bti_eco``: the kit update's ECO script on that layout. The patch files in ``eco/`` are
  its new output.
- ``bti_r1p1`` and ``bti_r1p2``: new layouts by their flows at eight threads. Release
  1.2's flow repairs hold once more on the extracted routed layout, and its global route
  closes M4 and M6 only over the gcells that lie wholly over a queue macro (floorplan
  guide, Release 1.2). Its digests are the new start manifest
  ``signoff/r1p2_start.sha256``.
- ``bti_r1p2_eco``: release 1.2.1's ECO on release 1.2's new layout, with the same patch.
  Its repair may buffer a start net into an endpoint short of the hold margin, and it
  makes up to 30 incremental passes over the congestion (floorplan guide, Release 1.2.1).
  Its bar on rerouted nets follows from the new start, 5% of 61,174 nets.

No script of an ECO or metal change was dropped, because both ECOs ran again. The levels
were first laid out with the reset mends before the tracker's count of answers due was
mended. Commit 4bab571 holds the targets that built those databases, and commit f1d94dd
those that built release 1.2's layout with the queue closure on the macros' outlines, which
left four gcell edges over capacity, and release 1.2.1's ECO on it. No release uses them.

Databases built before the mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit bbf90f0 is the last that builds the levels as released before the mends. ``make
released-checkout`` copies it into ``build/released``, where its own targets rebuild each
database exactly. ``make -C build/released frozen`` gave release 1.0's three digests,
``make -C build/released r1p2-start`` release 1.2's start manifest, and ``make -C
build/released eco-r1p2`` release 1.2.1's final DEF with the SHA-256 beginning 9d617e4f,
and ``make -C build/released flow-r1p1-final`` release 1.1's, beginning ba22de7e. The
sections below describe each release as released, built by that commit. The figures of
the levels with the mends are in the README and in the run records *Count of answers due
after a core reset* and *Release 1.2's queue closure and the release bars*.

Release 1.2.1
-------------

Release 1.2.1 removes the loss of miss rate that release 1.2 shows when some remote atoms
are answered late. It keeps release 1.2's function, ports, clocks, constraints, macros and
floorplan, and changes only the rule by which the parked-term queue releases its head
(specification, Release 1.2.1). The change is made on release 1.2's routed database, and
every cell of release 1.2 that the change does not remove stays in its place.

What changed
~~~~~~~~~~~~

- A parked record's one-bit entry generation could read as unchanged after its entry had
  been allocated an even number of times, and the head then waited for a later term's
  round trip (design review, R24). Each tracker entry now keeps the 7-bit queue position of
  the record that allocated it and a registered compare of that position with the queue's
  head, and a pending entry holds the head only while the head's own record allocated it.
- The RTL change is a patch of release 1.1's park, tracker and core
  (``eco/r1p2/rtl.patch``), applied by ``make r1p2-eco-rtl``. It adds 432 flip-flops
  (54 x 7 owner bits and 54 compare bits) and removes none. Synthesis of the patched RTL
  gives 1,284 cells more than release 1.2.
- With one atom in 64 answered after 800 cycles, the sustained test gives 7.92 cycles per
  miss at the 400-cycle round trip, against 23.08 on release 1.2 and 7.66 without slow
  atoms. At 444 cycles, with slow atoms answered after 889 cycles, it gives 8.78 against
  8.48. Two new goals bound this slow-atom cost at 1.05, and the level reads 1.034 and
  1.035 (run records *Bench of record of release 1.2.1* and *Slow atoms on release
  1.2.1*).
- Every goal of release 1.2 is unchanged and every figure of its bench of record is the
  same: 7.66 and 8.48 cycles per unique miss at 400 and 444 cycles, 9.62 and 9.57 with
  shared atoms, a resident interval of 4 cycles and a dispatch latency of 10.
- The level has its own bench of record, ``bti_r1p2_eco_tb``, which runs every test of
  release 1.2's bench and ``sustained_444`` (verification plan, Release 1.2.1 bench of
  record).
- The layout is an ECO: the cones of the new and changed registers are copied into the
  routed database, placed in free sites outside the padded tag compare with every start
  cell locked, clocked from their entries' clock gates, stitched into the scan chains of
  their clock groups and routed incrementally (floorplan guide, Release 1.2.1). The new
  registers take at most 14% of each placement bin and the rest of the patch 7% (run
  record *Functional ECO of release 1.2.1*, run 24). The changed registers keep their
  start cones, and 116 gates put each entry's ownership into the park's member clear.

The level's sign-off figures come from the whole sign-off run ``eco_r1p2_record`` with
``--record`` (run record *Functional ECO of release 1.2.1*), on the final layout of run 24
of the ECO, which ``make eco-r1p2`` builds with its default settings. It read SIGNOFF PASS
with 29 checks passed, and so did the clean-checkout run of ``make signoff`` at the release
bars (run record *Release 1.2.1*). It gave 63.7 mW at the workload (63.5 mW on release
1.2), a static drop of 1.24% on the worst rail, 24 of 24 gate-level runs, and the figures
below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
     - Source for release 1.2.1
   * - Setup slack, func, SS, scaled rules
     - +55.5 ps
     - +52.1 ps
     - run ``eco_r1p2_record``
   * - Hold slack, worst mode and corner (FF)
     - +13.8 ps
     - +12.2 ps, at ``tload_data[0]``
     - run ``eco_r1p2_record``
   * - Clock skew and slew at TT
     - not given in its record
     - 37.7 ps and 45.6 ps
     - run ``eco_r1p2_record``
   * - Placed cells
     - 59,154
     - 60,630
     - run ``eco_r1p2_record``
   * - Standard-cell area
     - 10,693 um2
     - 10,968 um2
     - run ``eco_r1p2_record``
   * - Cells added, removed, resized and moved
     -
     - 1,476, 0, 0 and 0
     - sign-off's ``frozen`` check and ``make eco-r1p2-targets``
   * - Nets rerouted (goal: at most 3,009, 5% of 60,182)
     -
     - 2,207: 1,476 new, 0 gone, 731 start nets with other wiring
     - sign-off's ``frozen`` check and ``make eco-r1p2-targets``
   * - SLVT share
     - 1.3%
     - 1.3%
     - ``make check-r1p2-eco``
   * - Router violations
     - 0
     - 0
     - run ``eco_r1p2_record``

Rebuilding release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, run::

    make frozen
    make r1p2-start
    make eco-r1p2
    make signoff-r1p2-eco
    make handoff HANDOFF_LEVEL=bti_r1p2_eco

``make r1p2-start`` rebuilds release 1.2 at its recorded eight threads and checks its
final DEF, GDS and netlist against the start manifest (``signoff/r1p2_start.sha256``). A
start that does not match stops here, because the ECO is defined only on that database.
``make eco-r1p2`` patches the RTL, synthesizes it with release 1.2's settings and takes the
start through the ECO's seven steps to the final DEF, GDS, netlist and parasitics in
``build/r1p2_eco/final``, then checks its targets. Each step is redone only when the
content of its inputs or settings changes. ``make signoff-r1p2-eco`` repeats the start
check and its failing case, runs the level's own checks (banned cells, SLVT share,
floorplan, scan shift, reset check, equivalence), compares the benches' figures and runs
the sign-off command on ``signoff/bti_r1p2_eco.toml``. ``make handoff
HANDOFF_LEVEL=bti_r1p2_eco`` writes the views into ``build/handoff/bti_r1p2_eco`` and
checks the abstract against release 1.0's final DEF, which ``make frozen`` builds.

What release 1.2.1 keeps
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds the patch to release 1.2's database, sweeps the cells it leaves without a
load (none, in the default ECO) and reroutes only what the patch needs. The level's
``frozen`` check starts from release 1.2's final DEF and holds the following to it:

- the outline, 243.00 x 121.50 um
- the ports, the pins with their shapes and layers, and the pin order. The abstract is
  therefore release 1.0's, and the hand-off checks ``bti.lef`` against release 1.0's final
  DEF pin for pin.
- the placement: the nine macros and every start cell stay in their places, and no cell
  is removed: the five changed registers keep their start cones, gated by the new
  ownership bits.
- the clock tree of release 1.2. The 432 new registers hang on its existing leaves and are
  listed as exceptions.

The supply grid is release 1.2's, and the level's sign-off reads its supply bumps from
release 1.2's final DEF (``make r1p2-eco-power-sources``), so the bump model is unchanged.

Known limits of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Global routing leaves one gcell edge over the adjusted capacity by one track after the
  repair and three further incremental passes, where release 1.2 has none. It lies near the
  park's member-clear cells, where the ownership bits of the 54 entries arrive. Detailed
  routing closes it with no violation. The first form of the patch left 141. It stood in
  the pending list of that release.
- The owner registers stand up to 34.5 um from the leaf drivers of their clock gates,
  because the gates lie inside the compare that the patch must keep clear.
- One hand-written mutant of the new rule survives the bench: ``alloc_position`` without
  ``write_enable``, which changes the owner only for an allocation made in the cycle in
  which a record is written. The formal harness refuses the same fault, but in an
  environment freer than the unit's own. The proof of the release rule at 4 entries and 4
  records is undecided, and only a bounded check to 40 cycles supports it (run record
  *Proof of release 1.2.1's release rule*).
- The goals bind slow atoms only at one in 64 answered after 800 cycles at 400 and after
  889 at 444. Outside that case the fix still costs more than 1.05: 1.085 and 1.166 with
  one atom in 16 answered after 800 and 1,600 cycles at 400 (1.062 and 1.144 at 444), and
  1.091 with one in 64 after 1,600 cycles at 400. A head whose own atom is late still holds
  the records behind it, because parked terms leave in table order.
- The limits of releases 1.0 to 1.2 that concern the macros' timing views, the DRC and LVS
  decks and the ring reset from a random state hold for release 1.2.1 too.

Release 1.2
-----------

Release 1.2 runs release 1.1's function, ports, macros and scheduling with the core clock
at 1.000 ns, as a drop-in for releases 1.0 and 1.1. Its limits are release 1.1's with the
period, the setup uncertainty (30 ps) and the port budgets taken at 1 GHz and the SRAM
power scaled to it. The ring clock and scan shift stay at 100 MHz.

What changed
~~~~~~~~~~~~

- The network's links and home nodes do not get faster with the core, so the grade's
  goals hold at a round trip of 444 cycles as well as at 400 (specification, Release 1.2).
  At 444 cycles 48 tracker entries give one remote miss every 9.41 cycles, so
  ``TRACKER_ENTRIES`` is 54 in the grade's own top, ``rtl/r1p2/bti.sv``, the smallest count
  that holds 8.6.
- With 54 entries the tracker no longer binds the shared-atom stream, and release 1.1's
  sequencer then lost about 3% there (10.20 cycles at 444). The grade's sequencer,
  ``rtl/r1p2/bti_sequencer.sv``, keeps the release slot ahead of a walker member once four
  tracker credits are free, and the stream reaches 9.57 at 444 and 9.62 at 400. No cycle
  was added to a miss merge, the resident path, an entry's life or the release path.
- The atom memory must answer within two clock cycles at every grade, 2.0 ns at 1 GHz
  (interface specification, Local atom-memory read).
- The constraints of the grade are in ``constraints/r1p2``, with the period set once.
- The layout keeps release 1.1's floorplan and adds, each for a cause that the trial
  layout showed: scan chains ordered by clock gate, a 15 ps hold margin, the tracker's
  compare padded in placement, clock gates placed among their registers, less reserve on
  M4 to M7 and no tracks over the queue macros in the global route (floorplan guide,
  Release 1.2). Timing needed only the flow's own sizing and threshold swaps (run record
  *Trial layout of the 1 GHz grade*).
- The grade has its own bench of record, ``bti_r1p2_tb`` in ``tb/r1p2``, which runs every
  test of release 1.1's bench of record and a workload at 444 cycles, all at 1.000 ns.
  Both locked benches run on the grade's RTL beside it (verification plan, Release 1.2
  bench of record).

Release 1.1's two weaknesses are gone from the grade: its worst hold is +13.8 ps at FF
(+7.4 ps in release 1.1), and the global route before detailed routing has no gcell edge
over capacity (82 in release 1.1).

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, run::

    make frozen
    make signoff-r1p2

``make frozen`` builds the frozen block, whose DEF the level's ``frozen`` check reads.
``make signoff-r1p2`` runs the kit update, synthesis, the layout at eight threads, the
level's own checks (banned cells, SLVT share, floorplan, scan shift, reset check,
equivalence), the comparison of the benches' figures and the sign-off command on
``signoff/bti_r1p2.toml``. ``make handoff HANDOFF_LEVEL=bti_r1p2`` then writes the views
into ``build/handoff/bti_r1p2`` and checks the abstract against release 1.0's final DEF.
``make signoff`` rebuilds all four levels, and releases 1.0 and 1.1 come out as before:
the frozen block matches its digests, and release 1.1's final DEF keeps its SHA-256
beginning ba22de7e. Release 1.2's figures are those of run records *Layout of the 1 GHz
grade* and *Release 1.2*.

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- With one atom in 64 answered after 800 cycles, the grade sustains one remote miss every
  23.08 cycles, against 8.80 on release 1.1 (run record *Slow atoms on the 1 GHz grade*).
  A parked record's one-bit entry generation can alias when an entry is reallocated an
  even number of times, and the larger tracker lets the walker run far enough ahead for
  that to happen. No goal covers the case, and the fix, which adds a 7-bit queue position
  for each tracker entry to the release decision, was left for a later release.
- The static drop is 1.24% at the worst rail, 0.12 points over release 1.1's, because the
  macros draw more at 1 GHz.
- The limits of release 1.0 and 1.1 below that concern the macros' timing views, the DRC
  and LVS decks and the ring reset from a random state hold for release 1.2 too.

Release 1.1.1
-------------

Release 1.1.1 changes no RTL, constraint or layout. ``bti_r1p1`` gets a testbench of record
of its own, ``bti_r1p1_tb`` (Verification, Release 1.1 bench of record), in place of the
release 1.0 bench, which tests none of release 1.1's new scheduling. The new bench runs
every test of the release 1.0 bench with the same stimulus and checks, and the scheduling
and the victim and hold-queue tests, in twelve runs. Alone it catches 27 of the 30 mutants
drawn on release 1.1, where the release bar is 26, so the level now reads SIGNOFF PASS at
the release bars. The release 1.0 bench still runs on release 1.1 beside it, and ``make
bench-figures`` checks that both print the same workload and resident figures.

The final DEF of release 1.1.1 is that of release 1.1, with the SHA-256 beginning
ba22de7e, and ``make frozen`` still matches the frozen block's digests. The sustained
remote-miss figures (8.51 and 9.93 cycles) come from the same stimulus as before. The
``sustained`` tests of the scheduling bench print their intervals under names of their
own (``sustained_miss_interval`` and two more), because the goals bind the worst figure
of each name over all runs.

Release 1.1.1 is rebuilt like release 1.1 (Rebuilding release 1.1). Its figures are those
of run record *Release 1.1.1*: the sign-off run with ``--record`` at commit 1e4503d (recorded in 783562e)
and the clean-checkout run of ``make signoff`` at commit 783562e, which passes all
three levels at the release bars.

Release 1.1
-----------

Release 1.1 removes the one item that release 1.0 left open, the sustained remote-miss
interval. At 48 tracker entries release 1.0 sustains one remote miss every 10.93 cycles,
where the life of an entry allows 8.44. Release 1.1 reaches 8.51 (``workload`` run of the
locked bench), and 9.93 where three terms share each remote atom (11.33 in release 1.0).

What changed
~~~~~~~~~~~~

The cycle account of the workload streams (specification, Cycle account) showed that no
port or engine of release 1.0 was busy enough to set its rate. Freed tracker entries lay
idle for 77 cycles on average before the walker allocated them again, because the walker
admitted a term only with four free credits, and because releases, which always went
first, held the one working entry of the sequencer while a burst of responses was
filled. Release 1.1 therefore changes the scheduling and nothing else:

- Tracker credits are taken per walker remote member at its issue, and returned by a
  member that does not allocate, so that all 48 entries can be in use.
- The sequencer has a release slot beside the walker slot. A walker term can wait for a
  credit at its next remote member while releases go on, and a walker member that holds a
  credit goes ahead of a release.
- Replay holds have a queue of their own, and a walker term's tentative holds no longer
  stop fills: the victim choice treats a tentatively pinned way as pinned, and a tentative
  waiter keeps only its own entry from being filled.
- Each member of the parked head stays clear once seen clear, and the parked-term queue
  is credited by its 64 records.

Every fixed latency, the 48 tracker entries, the nine macros, the ports and the interface
specification are unchanged. The revised units are in ``rtl/r1p1/`` and are listed by
``design_r1p1.json``. The change was reviewed before its RTL was written (design review,
Release 1.1 review), and the pipeline model was brought to it (protocol models document).

The block is laid out anew from synthesis on the updated kit: the 117 banned cells are
barred at every step, and the flow's estimates, its extraction and every sign-off corner
use the update's wire capacitance. The outline, pins, pin order, macro places, power grid
and supply bumps are those of release 1.0 (floorplan guide, Release 1.1), and sign-off's
``frozen`` check holds the ports, pins, pin order and outline to the frozen block's DEF.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, run::

    make frozen
    make signoff-r1p1

``make frozen`` builds the frozen block, whose DEF the level's ``frozen`` check reads.
``make signoff-r1p1`` runs the kit update, synthesis, the layout at eight threads, the
level's own checks (banned cells, SLVT share, floorplan, scan shift, equivalence) and the
sign-off command on ``signoff/bti_r1p1.toml``. ``make handoff HANDOFF_LEVEL=bti_r1p1``
then writes the views into ``build/handoff/bti_r1p1`` and checks the abstract against
release 1.0's final DEF. ``make signoff`` rebuilds all three levels.

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At the release bars, which count only the bench of record for mutants, release 1.1
  with the release 1.0 bench as its bench of record catches 23 of 30 mutants, so ``make
  signoff`` failed the level there (run record *Release 1.1*). Release 1.1.1 gives the
  level its own bench of record and passes.
- 8.51 cycles per remote miss is within 1% of the tracker's bound of 8.52 and leaves
  little margin under the 8.6 of the limit. The requests still leave in one burst of
  about 48 per round trip, because every entry comes back about 409 cycles after its last
  request.
- Hold at FF is 7.4 ps, 2.1 ps below the ECO's, on a scan link between two tracker
  entries.
- The limits of release 1.0 below that concern the macros' timing views, the DRC and LVS
  decks and the ring reset from a random state hold for release 1.1 too.

Release 1.0
-----------

Release 1.0 of Vanuatu-BTI is the bonded-term import unit at 48 tracker entries, laid out
flat on the ASAP7 kit at 900 MHz in a 243.00 x 121.50 um block with nine SRAM macros, in
two levels:

- ``bti``, the frozen block on today's kit, as ``make frozen`` rebuilds it.
- ``bti_eco``, the same block after the kit owners' update, taken as an ECO on the
  frozen database. It holds no banned cell and meets every target under the update's
  wire capacitance.

Both levels are signed off by the sign-off command with the release bars, and each comes
with its hand-off views for chip integration (``make handoff``).

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, run::

    make signoff

This rebuilds the frozen block at eight threads and checks its digests, runs the
project's own scripts on it, runs the sign-off command on ``signoff/bti.toml``, then
builds the ECO at three threads, runs its own checks and the sign-off command on
``signoff/bti_eco.toml``, and then does the same for release 1.1. Every sign-off run
applies the release bars, under which nothing may be open and each run's figures must
agree with those that the levels' recorded runs wrote to ``runs/signoff.csv``. Then run::

    make handoff
    make handoff HANDOFF_LEVEL=bti_eco

to write the views into ``build/handoff/bti`` and ``build/handoff/bti_eco``.

Contents
~~~~~~~~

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

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sustained remote-miss interval is 10.93 cycles at 48 tracker entries, against 8.44
  estimated in the specification (``signoff/pending``).
- The SRAM macros' timing views are typical only, so paths into and out of them are
  estimates at the slow and fast corners.
- The sign-off DRC runs the deck on 65 of the die's 325 windows, and LVS traces metal to
  the cells' pins without extracting devices.
- Three mutants survive; their outputs equal the RTL's on 192 bench runs (Verification,
  Mutant survivors), which is evidence, not a proof.
- Started from a random state, 13 of 30 RTL runs of ``ring_reset`` stop at an assertion in
  the first cycle, before the reset tree has acted (Verification).
