Verification
============

The unit is verified at its ports by one self-checking testbench, ``bti_tb``, written from
the Interface specification and not from the RTL. It instantiates ``bti`` as ``dut`` with
its default parameters and surrounds it with models of everything the unit talks to: the
local atom memory, the network adapter, the force pipeline and the register ring. A
reference model predicts every dispatch word, and a scoreboard checks every word that the
unit dispatches against it.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/bti_ref.sv``
     - Reference model (package ``bti_ref``): the position of an atom at a step, the fields
       of a term entry, and the exact dispatch word of a table entry for a stamp and step
   * - ``tb/bti_handshake_check.sv``
     - Output handshake checker, placed on ``preq``, ``lrd_req`` and ``dispatch``
   * - ``tb/bti_local_memory.sv``
     - Local atom memory with a programmable latency range, request back-pressure,
       response stalls and unsolicited responses
   * - ``tb/bti_network.sv``
     - Network adapter with a programmable round trip, reordering, back-pressure,
       withdrawn offers, a slow round trip for chosen atoms and five kinds of bad response
   * - ``tb/bti_dispatch_sink.sv``
     - Force pipeline with a random ``dispatch_ready``
   * - ``tb/bti_ring_host.sv``
     - Ring host: frames requests, checks every word that the station passes, and
       optionally adds traffic for other stations
   * - ``tb/bti_tb.sv``
     - Top level: clocks, resets, monitors, scoreboard, and the runs

Positions depend on the full step number that the bench keeps, not only on the 4-bit
stamp. A position that the unit keeps from an older step therefore differs from the right
one in every bit field the scoreboard compares, even when the stamps alias after 16 steps.
The memory and the adapter answer with the position of the step in which the request was
accepted.

Every term of a run is built by the bench. Local atoms have IDs from 0x80000 up and carry
the unit's ``NODE`` as home. Remote atoms keep one home node, derived from the ID, in every
entry that names them. The fields of members beyond a term's type are filled with random
values, so a unit that reads them fails the scoreboard.

Inputs are driven at the falling edge of ``clk`` (``ring_clk`` for the ring), so the unit
samples them half a cycle later in RTL and in zero-delay netlists alike. ``clk`` runs at
``+period_ns`` (1.111 ns as passed by sign-off) and ``ring_clk`` at 10 ns, with a phase
offset that depends on the seed. ``scan_en``, ``scan_in`` and ``scan_ring_in`` are held at 0.

Checks
------

These checks run in every run, whatever it drives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Area
     - Check
   * - Dispatch
     - Each word equals the reference word of its table index for the step in progress,
       field by field, including the zero fields and the positions and IDs of unused
       members. Each index is dispatched once per step, and never outside a step or beyond
       the term count.
   * - Local reads
     - Every read names a local member of the step in progress.
   * - Position requests
     - The stamp is the step's, the atom is a remote member of the step, the home node is
       the one in the table, and neither the tag nor the atom has a request outstanding.
   * - Handshakes
     - On ``preq``, ``lrd_req`` and ``dispatch``, valid stays high and data stays stable
       until the transfer, and neither is unknown while valid.
   * - Core reset
     - From the seventh cycle of a core reset, ``tload_ready``, ``presp_ready``,
       ``lrd_resp_ready``, ``preq_valid``, ``lrd_req_valid`` and ``dispatch_valid`` are low.
       ``lrd_resp_ready`` is high within seven cycles of ``rst_n`` rising, ``presp_ready``
       rises within two cycles of it, ``tload_ready`` follows while the table is not full,
       and ``lrd_resp_ready`` stays high. No control output is unknown after reset.
   * - Ring
     - Every word leaves one ``ring_clk`` cycle after it enters. Requests for other stations
       leave with the hop count decreased, responses and data words unchanged, and empty
       slots stay empty. A request addressed to the station comes back as its response with
       the same address and sequence number, and a write response carries the written
       data. ``ring_out_valid`` is low from the seventh cycle of a ring reset, and the
       station answers again within 16 cycles of the reset ending.
   * - Registers
     - ``IDENT`` reads 0x4254_0001. Reads of ``NODE``, ``STEP`` and unused addresses give 0
       and are not accepted, writes to read-only addresses are not accepted.
       ``WRITE_STATE`` counts the accepted ``NODE`` and ``STEP`` writes since the ring
       reset. ``STATUS`` shows the last started stamp, its valid bit and the count of
       applied writes that the bench expects, and a snapshot of index 12 to 15 reads 0.
   * - Counters
     - At the end of most steps, with the unit idle: ``DISPATCHED`` and ``REQUESTS`` equal
       the transfers seen since the core reset, ``REMOTE_LOOKUPS`` equals the remote members
       of the walked entries and the sum of ``CACHE_HITS``, ``MERGES`` and ``REQUESTS``,
       ``RESP_DROPPED`` equals the responses delivered less the requests sent,
       ``LOCAL_DROPPED`` is at least the local responses delivered less the reads accepted
       and equal to it when nothing was parked, and ``PARKED`` is at most the terms walked.
   * - Term loads
     - No entry is accepted during a step or with 512 entries loaded, and each accepted
       entry is written at the load pointer that the bench keeps.
   * - Watchdog
     - A run stops with BENCH FAIL past its cycle limit (60,000 or 80,000 cycles), when a
       step goes 30,000 cycles without a dispatch, or after 20 errors.

Runs
----

Each run is chosen with ``+test=NAME`` and, for the random run, ``+seed=N``. The last line
of a run is BENCH PASS or BENCH FAIL, and progress is printed as the run goes.

.. list-table::
   :header-rows: 1
   :widths: 14 48 20 18

   * - Run
     - What it drives and checks
     - Covers
     - Figures
   * - ``workload``
     - 400-cycle round trip, two-cycle memory, every ready high. A full table of
       dihedrals with one local and three fresh remote members (1,536 misses), then a
       table in which each remote atom is shared by three terms 5 and 11 entries apart.
       Every parked term must leave in table order in the first step.
     - R9, R2, review case 4; activity for power
     - ``remote_miss_interval``, ``remote_miss_interval_shared``
   * - ``resident``
     - Two-cycle memory, every ready high. 24 remote atoms are fetched, then 48 dihedrals
       with one local member and three of those atoms, 16 dihedrals with four local
       members and some bonds and angles. All stream lookups must hit (24 requests in all),
       and the dihedrals must leave in table order.
     - R5, review case 5
     - ``resident_dihedral_interval``, ``resident_dispatch_latency``
   * - ``review``
     - Fills the table and offers one entry more. Holds ``dispatch_ready``, then
       ``lrd_req_ready``, then the local responses at the end of a three-term local step:
       ``STATUS`` must not show idle, ``tload_ready`` must be low, and a step start with a
       new stamp must be ignored until the terms drain. Then a second load of five entries
       from entry 0, a step of 8 that reads them and three older entries, an empty step,
       a repeated stamp, a full table, and a core reset that returns the load pointer to 0
       and keeps the entries.
     - Review cases 1 and 6
     -
   * - ``core_reset``
     - Core reset in mid-step with local reads and requests outstanding, a term load and
       stale responses offered through the reset, exact drop counts, and the interrupted
       stamp started again. Stamp 0 after a reset, an eight-cycle reset with dispatch
       stalled, a step start posted at once after a reset. Core resets at ten phases of a
       ``STEP`` write and five of a ``NODE`` write, then a ``NODE`` write raised while the
       core is held in reset.
     - R6, R7, review cases 2 and 3
     -
   * - ``ring_reset``
     - Ring resets in mid-step with traffic for other stations (the step must finish), with
       a snapshot in progress, while idle and at the start of a step, then at ten phases
       of a ``STEP`` write and five of a ``NODE`` write. The ring is accessed from the
       first cycle after each reset.
     - R7
     -
   * - ``bad_response``
     - About 60 bad position responses of five kinds (tag of another pending entry, tag
       127, wrong atom, wrong stamp, duplicate of a delivered one), unsolicited local
       responses, withdrawn response offers and term loads, random ready on every port.
       The drop counters must match exactly, locally in an all-local step.
     - Response rules of the specification
     -
   * - ``conflicts``
     - Six sets, each with 16 atoms that share the low and the high byte of the ID. Both
       ways of each set are filled, then pinned by parked terms while other atoms of the
       set miss (``FILLS_SKIPPED`` is printed). Then a chain of dihedrals without local
       members in which each term ends with the atom that starts the next, so the same atom
       is looked up again one cycle later. Each atom must be requested once.
     - R1
     -
   * - ``tracker_full``
     - Core reset, then a step with a cold cache and a 350 to 450-cycle round trip, so the
       tracker runs out within the first terms. Every fifth term draws from 40 shared
       atoms. A second step finds every way stale. Then terms that take data from an entry
       filled after 12 cycles and park on an atom that returns after 300 cycles, followed
       by fresh misses that reuse the entries.
     - R3, R2, R4
     -
   * - ``alias``
     - 18 short steps. Sixteen remote atoms fetched in the first step are untouched until
       the seventeenth, whose stamp equals the first's. Two remote atoms are looked up in
       every step. Every remote atom must be requested again in each step.
     - Stamp aliasing, cache scrub
     -
   * - ``stalls``
     - Local memory answering in 3 to 40 cycles with ready 60% and stalls, round trip 20 to
       200 cycles reordered, request ready 70%, dispatch ready 60%, many parked terms.
     - R5
     -
   * - ``random``
     - Random latencies, readies, withdrawals, term loads with gaps, ring traffic for other
       stations, four steps of random terms over shared pools. Seeds 3 and 8 are listed.
     - General
     -

Figures
-------

The figures below were measured on the RTL with its default ``TRACKER_ENTRIES`` of 48.
The latency of a term is counted from its table read, taken as two cycles before the first
cycle in which its first local read is offered, to the first cycle in which the term is
offered on ``dispatch``. The interval is the largest gap between consecutive dispatches
within the stream of one-local dihedrals and within the stream of four-local dihedrals.
The remote-miss interval is the time between the 256th and the 1,280th request divided by
1,024, and with shared atoms the same over the middle half of the requests. Each figure is
the worst case over the measured terms.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Specified
   * - ``resident_dihedral_interval``
     - 4 cycles
     - at most 4
   * - ``resident_dispatch_latency``
     - 10 cycles (8 with one local member, 10 with four)
     - at most 10
   * - ``remote_miss_interval``
     - 10.93 cycles per miss
     - see the specification
   * - ``remote_miss_interval_shared``
     - 11.33 cycles per miss
     -

The ``workload`` run also prints how many tracker tags it saw and how long a tag waits
between its response and its next request. On the RTL 46 tags were in use and a tag waited
111 cycles on average, so an entry was reused 511 cycles after its last request, where the
tracker sizing in the specification counts about 405. The ports show why: the walker
issues no lookup while parked terms are released, and the releases follow one another
every 9 cycles, so requests leave in bursts of about 45.

Running the bench
-----------------

The sign-off command builds the bench with the RTL and the macro models, and runs every
entry of the bench's ``plusargs`` in ``design.json``::

    signoff run signoff/bti.toml --only design,bench --out build/signoff_bench

To run one case by hand, build with Verilator and pass the plusargs yourself::

    verilator --binary --timing -Wno-fatal --top-module bti_tb -Mdir build/tb/obj \
      tb/macros/*.v tb/cells/*.v $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
      tb/bti_ref.sv tb/bti_handshake_check.sv tb/bti_local_memory.sv tb/bti_network.sv \
      tb/bti_dispatch_sink.sv tb/bti_ring_host.sv tb/bti_tb.sv
    build/tb/obj/Vbti_tb +test=core_reset +seed=2 +period_ns=1.111

``+trace`` adds the offer cycles of each measured term to the ``resident`` run. The build
takes about 30 seconds and the twelve runs about 2.6 seconds of simulation together.

Bench procedures are static methods of a class in ``bti_tb``, because the simulator
otherwise expands every task at each of its calls and the build grows to many minutes.

Status
------

On the RTL with ``TRACKER_ENTRIES`` at 48, all twelve runs pass under the sign-off bench
check, and together they reach every line and every branch of the RTL in its coverage
check. On the synthesized netlist every run passes from three random starts and from all
ones. On the routed netlist every run fails from its first step: each dispatched word
holds the entry that follows its table index, so the table reads one entry late. That
netlist is simulated without delays through its clock tree, and whether the fault lies in
the netlist or in that simulation has not been settled. The mutant check has not run to
the end, because with no mutant on, the runs do not pass on the RTL as the mutant tool
reads it when unknown values are randomized (a parked term is replayed before its
entries are filled). The RTL itself passes with the same settings.

What is not covered
-------------------

- The order of dispatch is checked only in the first step of ``workload``, where every
  term is parked. Elsewhere the bench checks each term once and not the order between
  terms.
- The mapping of atom IDs to cache sets is not specified. The ``conflicts`` run assumes
  that the set index comes from the low or the high byte of the ID, and prints
  ``FILLS_SKIPPED`` without requiring it to be nonzero. The RTL skipped 185 fills in
  that run.
- ``PARKED``, ``CACHE_HITS`` and ``MERGES`` are checked through their sum and bounds only,
  except in ``resident``, where the request count is exact.
- A local response with a wrong atom ID while a read is outstanding is not injected,
  because the specification does not say whether it retires the read.
- Stale local responses are drained well within the tag sweep after a core reset. A
  memory that holds a response across a reset and past the sweep is not modelled.
- The bench cannot see ``TRACKER_ENTRIES`` and takes tag 127 as beyond it.
- Ring resets shorter than seven cycles are applied, but ``ring_out_valid`` is checked
  only from the seventh cycle of a reset.
- Scan shift and the scan ports are not exercised here.
- The bench runs on RTL here. Gate-level runs, coverage and mutants are run by the sign-off
  command on the same runs.
