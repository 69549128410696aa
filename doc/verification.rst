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
accepted. Like the real memory and network, they are not reset by ``rst_n``. A read or
request that the unit takes before its reset has acted, at power-up too, is answered after
``rst_n`` rises, and the unit must drop the answer. The bench starts a new epoch whenever
``rst_n`` rises, so the counter check takes such answers as stale.

Every term of a run is built by the bench. Local atoms have IDs from 0x80000 up and carry
the unit's ``NODE`` as home. Remote atoms keep one home node, derived from the ID, in every
entry that names them. The fields of members beyond a term's type are filled with random
values, so a unit that reads them fails the scoreboard.

The bench changes the resets and the term-load port at the falling edge of their clock
(``ring_clk`` for ``ring_rst_n``), so the unit samples them half a cycle later in RTL and
in zero-delay netlists alike. The models drive the other inputs by a nonblocking
assignment at the rising edge, and the unit samples them at the next one. ``clk`` runs at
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
       data. ``ring_out_valid`` is low from the seventh cycle of a ring reset. A frame
       whose header enters from the seventh ring cycle after ``ring_rst_n`` rises must come
       back whole and right, or not at all, and an empty slot that enters then must stay
       empty. The station must answer the first such frame that follows an empty slot.
       A register access in a frame that the station dropped whole is sent again.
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
       is looked up again one cycle later. Each atom must be requested once. Then 40
       dihedrals share a slow atom whose set their other two members pin, so its fill is
       skipped and its tracker entry serves 40 replays. The 38 slow misses ahead of them put
       the shared atom on tag 38. Last, eight bonds park on a fast atom behind slow misses
       while two more atoms of its set are filled, and the atom must still be cached when
       they replay. Both steps must finish, with the unit idle and the exact request count.
     - R1, tracker waiter count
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

On release 1.1 (``design_r1p1.json``) the same twelve runs of ``bti_tb`` give a resident
dihedral interval of 4 cycles, a resident dispatch latency of 10, and 8.51 and 9.93 cycles
per remote miss (run ``layout_r1p1``). The ``workload`` run there sees all 48 tags in use,
and a freed entry is allocated again 3.5 cycles later on average (run record *Cycle
account of the workload streams on release 1.1*).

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
takes about 30 seconds and the twelve runs about 2.4 seconds of simulation together.

Bench procedures are static methods of a class in ``bti_tb``, because the simulator
otherwise expands every task at each of its calls and the build grows to many minutes.
These methods never write a unit input. To change ``rst_n``, ``ring_rst_n`` or the
term-load port, a method sets a bench variable (``rst_n_level``, ``ring_rst_n_level``,
``tload_valid_level``, ``tload_data_level``) and triggers the pin's event, and an always
block at module scope copies the variable to the pin in the same time step. The pins
therefore change at the same instants as before. A pin written from a class method makes
every run fail on the final netlist, as explained in Final netlist below. Keep to this
rule when you add a run.

Status
------

The bench as it stands was run with these three commands. The first runs the structure
checks and the bench on the RTL, the second the bench on the synthesized netlist
(``build/synth/bti.v``, current with the RTL) and on the final netlist, each from three
random starts and from all ones, and the third the mutant check::

    signoff run signoff/bti.toml --only design,bench --out build/bench2_bench -j 4
    signoff run signoff/bti.toml --only gatesim --out build/bench2_gatesim -j 4
    signoff run signoff/bti.toml --only mutants --out build/bench2_mutants -j 4

The final netlist is the one that the sign-off command builds from
``build/flow/final/bti.def``. Its SHA-256 began with 15702e68 and did not change during
the gate-level run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - Structure (``design``)
     - Pass, 14 of 14 items
     - 29 s
   * - Bench on the RTL
     - All twelve runs pass, figures as above
     - 2.6 s of simulation, 42 s with the build
   * - Synthesized netlist
     - All twelve runs pass from each of the four starts (48 of 48)
     - 20 to 24 s of simulation per start
   * - Final netlist
     - All twelve runs pass from each of the four starts (48 of 48)
     - 65 to 70 s of simulation per start
   * - Mutants
     - 27 of 30 caught (90 %), 20 of 20 in control logic (100 %)
     - 405 s

On the RTL, and on the synthesized netlist from every start, each run prints the same
lines as with the pins written from the class, cycle for cycle, so the change moves no
input. From the all-ones start the runs on the final netlist print the same lines as on
the RTL. From a random start the drop counts can differ, because the unit may offer reads
and requests before its reset has acted (see below). Coverage was not run again, because
the RTL runs are unchanged.

Release 1.1 was checked by its recorded sign-off run (``layout_r1p1``), from a clean
checkout, with ``bti_sched_tb`` and ``bti_mutant_tb`` beside ``bti_tb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Structure (``design``)
     - Pass, 14 of 14 items
   * - Bench on the RTL
     - All twelve runs of ``bti_tb`` pass, figures as above
   * - Synthesized and final netlist
     - All twelve runs pass from each of the four starts on both (24 of 24 items)
   * - Coverage
     - 100% of lines and of branches, by ``bti_tb`` alone as well
   * - Mutants
     - 27 of 30 caught (90%), 20 of 20 in control logic; ``bti_tb`` alone catches 23
   * - Equivalence
     - The synthesized netlist equals the RTL with no allowance for unknown values, and
       the final netlist the synthesized one (6 of 6 items)

Before that run, the twelve runs and more seeds were run on the revised RTL with its
assertions: ``random`` with seeds 1 to 400, ``core_reset``, ``ring_reset``,
``tracker_full``, ``conflicts``, ``stalls`` and ``bad_response`` with seeds 1 to 60, and
``workload``, ``resident``, ``review`` and ``alias`` with seeds 1 to 3, 772 runs in all,
every one passing. The scheduling bench, run as a bench of its own on
``design_r1p1.json``, passed its eleven tests with seeds 1 to 8 (88 runs) on the revision
as signed off.

RTL with every tracker read in range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change that keeps every read by tracker tag inside the entry arrays (see the
specification, Tracker size) was checked on the RTL with this command, on three threads::

    signoff run signoff/bti.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff_fn

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - Structure (``design``)
     - Pass, 14 of 14 items
     - 19 s
   * - Bench on the RTL
     - All twelve runs pass, figures as above
     - 83 s
   * - Coverage
     - 100 % of lines (969 of 969) and 100 % of branches (434 of 434)
     - 78 s
   * - Mutants
     - 27 of 30 caught (90 %), 20 of 20 in control logic (100 %)
     - 474 s

The lock check had nothing to compare and did not apply. The same three mutants survive
as before (see Mutant survivors). The control draw now takes one mutant from the new
response check of the tracker (line 247, the pending flag that it reads stuck at 1),
which ``bad_response`` catches, and no longer the one of the parked-term queue's fetch. The
unit test of the ring station and configuration (``make unit``) passed 1038 checks with
0 failures, and the reset check (``make xcheck``) passed 8202 checks on the RTL and on
the synthesized netlist. The gate-level runs were not repeated.

Gate-level runs from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier bench failed 20 of the 48 runs on the synthesized netlist, ten runs each from
the first and the second random start, with ``local memory answered reads it never
accepted``. From such a start the unit can offer a local read (``lrd_req_valid`` high) in
the first cycles of the power-up reset, before its reset has acted, which the
specification allows. The memory model took the read and answered it after ``rst_n``
rose, and the unit dropped the answer as it should. The bench counted reads only while
``rst_n`` was high and started no new epoch at power-up, so its counter check found an
answer without a read. The power-up reset now ends through the same step as every other
core reset, which starts a new epoch, and such answers count as stale. The checks that
the outputs are low from the seventh cycle of a reset, and that nothing is accepted
behind a port in reset, are unchanged. The phase of ``ring_clk`` is set in the block
that drives it, so that it does not depend on the order in which initial blocks run.

Final netlist
~~~~~~~~~~~~~

With the pins written from class methods, every run failed on the final netlist from its
first step, from every start. Each dispatched word held the entry that follows its table
index, because each entry was written with the data of the next load. The record Gate simulation of the final
netlist traces this to the simulator. It evaluates the logic that computes gated clocks
in a pass of its own, and in the scan-stitched netlist nearly all logic falls in that
pass. A pin written from a class method does not wake that logic, so the gate
``tload_valid & ~reset`` in front of the load-valid register is evaluated one edge late.
The design is not at fault, and the bench now writes every pin from module scope as
described in Running the bench.

.. list-table:: Same synthesized and final netlists, four starts each
   :header-rows: 1

   * - Testbench
     - Synthesized netlist
     - Final netlist
   * - Pins written from class methods
     - 48 of 48 runs pass
     - 0 of 48 runs pass
   * - Pins written by module-scope processes
     - 48 of 48 runs pass
     - 48 of 48 runs pass

The first row was run from the previous revision of the bench (4c73ddd), with the same
command and the same netlists.

Ring station after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring reset can end between a header and its data word, because the ring has no
back-pressure and the host keeps sending through the reset. The station takes the first
word after its reset as a header only when the last slot of the reset was empty.
Otherwise it drops every word, with ``ring_out_valid`` low, until the next empty slot, so
frames leave whole or not at all (Interface specification, Register ring).

The ring host judges the station from the seventh ring cycle after ``ring_rst_n`` rises,
by when the interface lets the reset take effect. From then on, before and after the first
clean frame, a frame must come back whole and right or not at all, and an empty slot must
stay empty. The host reports a station that does not answer the first frame that enters
from that cycle after an empty slot, and sends again any access that was dropped whole.

With the station as built, ``ring_reset`` passes with the bench seeds 1 to 100 (100 of
100, ``scripts/run_bench.py --design design.json`` with ``+test=ring_reset +seed=N``). On a
station that takes the first word after every reset for a header, the check fails at 6 of
these seeds, for example at seed 90 with ``ring frame 00024f00 00000c88 that entered 8 ring
cycles after the ring reset came back changed``.

``make ring-silent-fail`` shows the check failing on a station that keeps
``ring_out_valid`` low for 16 ring cycles after its reset (``tests/cases/ring_silent.json``).
It passes only when ``ring_reset`` reports ``ring station still silent on a frame``.

From a random start on the RTL before the reset mends, 13 of 30 ``ring_reset`` runs
stopped at 1 ns on an assertion of the local read queue, the tracker or the parked-term
queue; these runs were not repeated on the mended RTL. The reset tree has not yet
delivered its reset in that cycle, and these assertions are off only while ``rst`` is
high. The sign-off bench runs the RTL from the zero start and does not meet this.

Mutant survivors
~~~~~~~~~~~~~~~~

The ``conflicts`` run catches two mutants of the tracker's waiter count that no run
reached before: bit 4 of the decrement stuck at 0 and the waiter select of entry 18
inverted. Both are confined to one entry (38 and 18), so whether a run reaches them
depends on which entries the tracker allocates, which the specification leaves free.
Three mutants survive the mutant check. The table gives each as the check names it and
the reason why no port shows it. The reasons are an argument from the RTL, and the output
comparison below tests them by simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``rtl/bti_tracker.sv:369``, a free of entry 4 no longer clears its waiter count
     - An entry is freed only after its fill, when its waiters have become cache pins or
       have fallen to zero. The count of a free entry is read by nothing, and the next
       allocation of the entry clears it.
   * - ``rtl/bti_core.sv:186``, bit 6 of the core's term count inverted
     - The inverted bit is also what the register holds back, so the bit toggles in every
       cycle while the count is held. The walker is its only reader and takes the count a
       fixed 66 cycles after it is loaded (the step start and its 64-cycle scrub), where
       the two inversions cancel.
   * - ``rtl/bti_sram_256x128.sv:12``, bank 1 of the term table enabled in every cycle
     - Writes still need the write enable, so the only change is that the bank's read
       output holds a word where the model drives X in cycles without a read. The table's
       output is used only in the cycle in which its read is valid.

Output comparison
^^^^^^^^^^^^^^^^^

``make mutant-outputs`` builds the bench on the RTL and on a mutated copy of the RTL for
each survivor, runs every design on the same runs, and compares what the unit does at its
ports. It runs in ``build/mutants`` on two threads and writes ``build/mutants/report.txt``.

``tests/mutants/mutate.py`` copies the sources listed in ``design.json`` into
``build/mutants/NAME/src`` and applies the edits of one mutant from
``tests/mutants/survivors.json``. Each edit names its file, its line and the exact
original text. The text must be found exactly once, wherever the line has moved to, or the
script stops with ``mutate: FAIL``. The edits model the check's mutants in the source.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Name
     - Mutant
     - Edit
   * - ``waiters4``
     - ``rtl/bti_tracker.sv:349``
     - The clear of ``waiters_q`` takes ``free_here && entry != 4`` in place of
       ``free_here``.
   * - ``count6``
     - ``rtl/bti_core.sv:186``
     - Bit 6 of ``count_q`` is inverted where the walker reads it (line 252) and in the
       register's hold path (after line 195), so that it toggles while held, as the check
       inverts the register's output.
   * - ``table1``
     - ``rtl/bti_sram_256x128.sv:12``
     - ``rtl/bti_table.sv:112`` ties the enable of bank 1's macro to 1.

The bench is built with Verilator as in the bench check, with the unknowns of the RTL and
the macro models set at run time, and without the RTL's assertions, as the mutant check
reads the RTL. Two files are added to the bench and change none of its inputs.
``tests/mutants/port_log.sv`` is bound into ``bti`` and prints every transfer on each
port (``tload``, ``lrd_req``, ``lrd_resp``, ``preq``, ``presp``, ``dispatch`` and each
valid ring word) with its cycle and data, and every change of every output at each edge of
its clock. ``tests/mutants/probes.sv`` counts how often the runs reach each mutant. The
output log of each run must be identical to the RTL's, line for line, and the script
reports the first line that differs.

Each design runs 64 runs from three starts, 192 runs in all. The starts set every
uninitialized variable to all ones (as the mutant check runs), to zeros, or to random
values. Each start also has its own simulator seed, which draws the value of every X that
the RTL or a macro model assigns, so the unknown word that bank 1 gives in the RTL between
reads takes three different values. The runs are the twelve bench runs and 52 more with
seeds that the bench does not list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Runs
     - Why
   * - ``random``, seeds 1 to 30 but 3 and 8
     - Term counts of 50 to 249, with bit 6 set in about three steps of five, and random
       timing on every port
   * - ``tracker_full``, seeds 2 to 6
     - The tracker runs out, so every entry is freed and allocated again, with waiters
       on shared atoms
   * - ``conflicts``, seeds 2 to 6
     - Skipped fills and long waiter counts on one entry
   * - ``stalls``, seeds 2 to 6
     - Slow memory and network, with many parked terms
   * - ``core_reset``, seeds 2 to 4
     - Core resets at many phases of a step start, so that walks are cut in their scrub
   * - ``review``, seeds 2 and 3
     - Reloads from entry 0, steps that read older entries, and a full table
   * - ``bad_response``, seeds 2 to 4
     - Bad and duplicate responses while entries are freed
   * - ``workload``, seed 2
     - A full table of 512 terms

The target also runs two failing inputs from ``tests/cases``. ``mutant_missing.json`` is an
edit whose original text is not in the RTL, and ``mutate.py`` must refuse it.
``mutant_visible.json`` inverts the waiter select of tracker entry 18, a mutant that the
``conflicts`` run catches, and its outputs must differ from the RTL's. The target fails
when a survivor's outputs differ in any run, when the visible mutant's do not, when the
bench fails on the RTL, or when a build or a run of the RTL fails. With the visible mutant
listed as equal, the script ends with ``FAIL: waiter18 differ, expected equal``.

Results
^^^^^^^

These are the figures of ``make mutant-outputs`` on the RTL of f0b5f85. Two runs of the
target gave the same figures and took 232 s and 264 s at two threads (112 to 122 s to
build the five designs and 119 to 141 s to run them). Because that is longer than
``make ci`` allows, the target runs in ``make signoff-own``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mutant
     - Outputs
     - Reach in the 192 runs
   * - ``waiters4``
     - equal in 192 of 192
     - Entry 4 was freed 5358 times, 5262 of them with a nonzero count or a waiter
       update in the same cycle. The mutant left a count on the free entry in 1,543,512
       cycles. The fill read it in none of them, and 5046 allocations cleared it.
   * - ``count6``
     - equal in 192 of 192
     - 999 term counts were loaded, 309 of them with bit 6 set. All 930 walks that
       started took the count 66 cycles after its load. The other loads were cut by a
       core reset.
   * - ``table1``
     - equal in 192 of 192
     - Bank 1 was idle in 2,914,905 cycles, where the mutant reads a word and the RTL
       gives its unknown. The table's output was taken from bank 1 in 88,671 reads.
   * - ``waiter18`` (failing input)
     - differ in 51 of 192
     - The bench fails in 24 of these runs (every ``conflicts`` run and two
       ``tracker_full`` seeds). In the other 27 it passes, and the first difference is a
       transfer that moves by a cycle or changes places with another, a request with
       another tag, or a word read over the ring.

The bench passes on every survivor in all 192 runs, as it does in the mutant check. An
earlier run of the same comparison with the RTL's assertions left in, and the first two
starts on one seed, fired no assertion on the survivors.

This is evidence and not a proof. It shows that the three survivors give the same outputs,
cycle for cycle, as the RTL on these 192 runs, while each is reached thousands of times.
It does not show that no other input sequence can tell them apart, and for such inputs
only the argument in the first table applies. The comparison runs the RTL only, at the
default ``TRACKER_ENTRIES`` of 48, and the simulator has two states, so an unknown is
tried as a value and not carried as X. The edits are taken to match the check's mutants
because the check names the same place and change, and the bench passes on both. The
check's own netlists are not compared with them. The mutant check still counts the three
as survivors (27 of 30 caught), because no bench run can catch a mutant that changes no
output.

Release 1.1 bench of record
---------------------------

Release 1.1 is judged by its own testbench, ``bti_r1p1_tb`` in ``tb/r1p1/``, which
``design_r1p1.json`` names. It runs every test of ``bti_tb`` with the same stimulus and
checks, and the tests of the scheduling bench and of the victim and hold-queue bench
described below, 30 tests in twelve runs. ``bti_tb`` stays the bench of record of
``bti`` and ``bti_eco``, and still runs on release 1.1 as an extra bench in sign-off and
in ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/r1p1/bti_r1p1_tb.sv``
     - Top level: the unit as ``dut``, one tester of each kind, the multiplexer that
       passes the running tester's pins to the unit, the test sequence and a watchdog
   * - ``tb/r1p1/bti_base_tests.sv``
     - The tests of ``bti_tb`` with its monitors, scoreboard and procedures, as a tester
   * - ``tb/r1p1/bti_sched_tests.sv``, ``bti_sched_body.svh``
     - The scheduling tests, as two tester modules with one body
   * - ``tb/r1p1/bti_victim_tests.sv``
     - The victim and hold-queue tests, as a tester
   * - ``tb/r1p1/bti_harness.svh``, ``bti_tester_pins.svh``
     - Harness of the scheduling and victim testers, and the pins of every tester

A run is chosen with ``+test=NAME[:SEED],...``. Its tests run one after another, each on
a tester that has not run yet and whose models, monitors and clocks start with the test.
A test's seed sets its stimulus and the phase of its ring clock exactly as ``+seed`` does
in its own bench, so each test drives the same inputs in the same cycles as there. The
unit is not powered down between tests. Each test starts with both resets asserted, as
at power-up, so state without a reset (RAM contents, data registers) carries over from the
test before, which the gate-level runs from random starts cover as well. The first test
that fails ends the run with BENCH FAIL, and BENCH PASS follows the last one.

The simulator binds a class declared in a module to one instance of that module, and the
procedures of every tester are static methods of a class (see Running the bench). Each
tester module therefore stands once, and a run holds one ``bti_tb`` test, at most two
scheduling tests and one victim test.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Run (plusargs)
     - Figures
   * - ``workload``
     - ``remote_miss_interval``, ``remote_miss_interval_shared``; activity for power
   * - ``resident,tracker_starve,victim_tentative``
     - ``resident_dihedral_interval``, ``resident_dispatch_latency``
   * - ``review,release_backpressure,victim_held_set``
     -
   * - ``core_reset,reset_burst,victim_lru``
     -
   * - ``ring_reset,stamp_change,victim_tentative:2``
     -
   * - ``bad_response,bad_burst,victim_held_set:2``
     -
   * - ``conflicts,fill_release,victim_lru:2``
     -
   * - ``tracker_full,release_backpressure:2,park_full``
     -
   * - ``alias,merge_offer``
     -
   * - ``stalls,park_mid_fill``
     -
   * - ``random:3,sustained``
     - ``sustained_miss_interval``, ``sustained_miss_interval_slow_atoms``
   * - ``random:8,sustained_shared``
     - ``sustained_miss_interval_shared``

What each test drives and checks is given under Runs, Scheduling bench and Victim and
hold-queue bench. The workload run holds the workload test alone, so its figures and its
activity for power come from the same stimulus as in ``bti_tb``. The goals bind the worst
figure of each name over all runs, so the ``sustained`` tests print their intervals, which
cover other requests and a slow-atom case, under names of their own.

``make bench-r1p1`` builds the bench with Verilator and runs the twelve runs, and ``make
bench-locked-r1p1`` does the same with ``bti_tb`` on the same RTL. ``make bench-figures``
runs both and fails unless the ``workload`` and ``resident`` tests print the same FIGURE
lines in both. ``make bench-figures-fail`` shows that comparison failing on a workload run
with seed 2, whose shared-atom interval is 9.82 cycles against 9.93. ``make
bench-r1p1-fail`` builds the bench on two RTL copies with a planted fault and passes only
when ``release_backpressure`` and ``victim_lru`` report them. All four are in ``make ci``.

Results on the RTL of release 1.1, at commit 1e4503d (``runs/bench_r1p1.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench on the RTL
     - All twelve runs pass in 7 to 11 s of simulation together, with the figures of
       ``bti_tb``. Every one of the 30 tests prints the same lines as in its own bench.
   * - Synthesized and final netlist
     - All twelve runs pass from each of the four starts on both (24 of 24 items)
   * - Coverage
     - Pass by ``bti_r1p1_tb`` alone
   * - Mutants
     - 27 of 30 caught, 20 of 20 in control logic, by ``bti_r1p1_tb`` alone. The
       survivors are those of Release 1.1 survivors below.

Scheduling bench
----------------

Release 1.1 changes how the unit schedules lookups and parked-term releases. The
scheduling tests drive the unit at its ports around the limits of that scheduling. They
were written as a bench of their own, ``bti_sched_tb``, and now run as the scheduling
testers of ``bti_r1p1_tb``. They instantiate the models and the reference model of ``tb/``
as they are, keep the rules that the sign-off command puts on a bench (no reach into
``dut``, no DPI, no file writes, no parameter override, a watchdog) and, like ``bti_tb``,
write the unit's inputs from module scope. Their results as a bench of their own are in
``runs/bench_sched.rst``.

Each run makes the checks of ``bti_tb`` on dispatch words, local reads, position requests,
handshakes, core resets, registers and counters (see Checks), and these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Area
     - Check
   * - Parked order
     - A term with a remote atom that no earlier entry of the step names must miss, so it
       parks. These terms must be dispatched in table order, and ``PARKED`` must count at
       least as many.
   * - Requests per atom
     - Each remote atom of a step is requested at least once and at most as often as the
       step's entries name it. Where each cache set holds at most two atoms of the step, no
       atom can leave the cache, and each must be requested exactly once.
   * - Terms held
     - Terms whose first local read was offered and that are not yet dispatched never
       outnumber the 64 queue records and the four term buffers.
   * - Stall
     - A step that dispatches nothing for 20,000 cycles stops the run, which names the
       requests still in the network and the first walked terms not dispatched.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - Run
     - What it drives and checks
     - Covers
     - Figures
   * - ``tracker_starve``
     - Both ways of four cache sets are filled, then pinned by terms that park on an atom
       answered after 1,500 cycles. 72 dihedrals follow, each with a fresh atom of a pinned
       set and a third of them with a pinned atom first, so the tracker runs out while a
       term is between its remote members. Fills of those sets must skip (``FILLS_SKIPPED``
       above 0), and the releases behind the pinning terms must free their entries.
     - Rules 4 and 7, credits per member
     -
   * - ``release_backpressure``
     - Two steps of 300 resident, fresh and shared terms with ``dispatch_ready`` low for 200
       to 800 cycles at a time, local reads answered in 6 to 60 cycles with ready 40 to
       50%, and reordered responses. Seeds 1 and 2.
     - Release slot, rule 8
     -
   * - ``fill_release``
     - Twelve terms per set share one atom and bring a fresh one each, so fills of the set
       land while its terms are replayed. Then 40 atoms are each looked up again at a
       distance that moves across their response and fill, and must be requested once. At
       least one second lookup must come within 10 cycles after its atom's response.
     - Rules 3 and 4
     -
   * - ``merge_offer``
     - Fresh misses keep every tracker entry in use. In 15 pairs per step, over four steps,
       a term looks up first an atom whose response the bench places near that lookup,
       then needs a new entry. In half the pairs the fill writes the cache and a later fill
       of the set must find the atom's way still pinned. In the other half both ways are
       pinned, the fill is skipped, and the entry is offered once an earlier waiter's replay
       has read it. The run prints where each lookup fell.
     - Merge onto an entry whose fill is offered
     -
   * - ``park_mid_fill``
     - 60 pairs per step, over two steps. A term hits an unpinned way and parks a few cycles
       later, while a fill of the same set, whose other way is pinned, is placed near the
       park. The fill must leave the hit way alone, because the replay reads it.
     - Tentative pins at a fill
     -
   * - ``park_full``
     - 130 angles wait on two atoms answered after 2,500 cycles, behind a cached atom that
       each pins. The walker must stop when no parked slot is left and go on after the
       releases. The run prints the most terms held at once.
     - Rule 5, parked slots
     -
   * - ``bad_burst``
     - 240 dihedrals with a 380 to 420-cycle round trip. While the responses come in a
       burst, about 70 bad ones (wrong tag, tag 127, wrong atom, wrong stamp, duplicate)
       each follow a good one. ``RESP_DROPPED`` must equal them exactly.
     - Rule 2
     -
   * - ``reset_burst``
     - Eight-cycle core resets while the walker sends requests and while parked terms are
       released. Stale responses are held so that they are offered in the first cycle of
       ``presp_ready``, and a term load offered through the reset must be taken in the first
       cycle of ``tload_ready``. A step start posted at once is repeated after the sweep if
       it was ignored, and the kept table is walked with a new stamp.
     - Rule 10, core reset
     -
   * - ``stamp_change``
     - Three steps over 48 shared atoms. The second step's start is posted in the last
       eighth of the first step and repeated until taken, the third's at the last dispatch
       of the second. Every atom must be requested again, once, in each step.
     - Rule 6, step start
     -
   * - ``sustained``
     - 512 dihedrals with one local and three fresh remote members at a 400-cycle round
       trip. The run fails above 8.6 cycles per miss (requests 256 to 1,280), so it fails on
       release 1.0. A second step answers one atom in 64 after 800 cycles and only prints
       its interval.
     - Release 1.1 goal
     - ``remote_miss_interval``, ``remote_miss_interval_slow_atoms``
   * - ``sustained_shared``
     - Each remote atom is shared by three terms 5 and 11 entries apart. The run fails above
       11.33 cycles per miss over the middle half of the requests.
     - Release 1.1 goal
     - ``remote_miss_interval_shared``

Both interval runs also print, for the measured requests, how long each tracker tag waits
from its response to its next request, the longest gap between requests and the most
requests in 100 cycles.

``make bench-r1p1-fail`` builds the bench on an RTL copy whose dispatch no longer waits for
older complete buffers (``tests/cases/sched_order.json``, applied by
``tests/mutants/mutate.py``) and passes only when ``release_backpressure`` reports ``parked
term N dispatched after parked term M``.

The bench leaves some things unchecked:

- The table read shows at the ports only through the first local read, so the latency of a
  term that waits inside the unit after its read is not measured.
- ``merge_offer`` and ``park_mid_fill`` place a response against a local read, not against
  the lookup inside the unit. Whether a pair met its window is known only from the printed
  distances. Each held response is also bounded (600 and 100 cycles), because a parked
  term can wait on a later allocation of its own tracker entry, and a response held until
  a later walk could then stop that walk.
- The shared-atom interval depends on the order of members that the seed draws (10.75 to
  11.88 cycles on release 1.0 for seeds 1 to 12, ``runs/bench_sched.rst``), so compare
  designs on the same seed.
- No run fills the parked-term queue. See ``runs/bench_sched.rst``.

Victim and hold-queue bench
---------------------------

The victim and hold-queue tests, first a bench of their own (``bti_mutant_tb``) and now
the victim tester of ``bti_r1p1_tb``, drive the unit where the release 1.1 fill chooses its victim: a fill of a set that a walker term has
just hit, and the least recently used way after hits of a term that did not park. It was
written for the mutants that survived the mutant check on release 1.1, and it keeps the
rules and the checks of the scheduling bench (dispatch words, local reads, requests,
handshakes, core resets, registers and counters). The scheduling and victim testers
include one harness, ``tb/r1p1/bti_harness.svh``, which holds their models, port monitors,
scoring and the shared register, load and step procedures. The six runs of the bench of
their own took 0.4 s of simulation together (``runs/bench_mutants_r1p1.rst``).

Every run gives each case a cache set of its own and walks local dihedrals between the
terms that matter, so that the walker keeps four cycles per entry. Each remote member of a
term that parks takes the next place of the eight-deep pin-change queue of rule 5, and a
term that does not park gives its places back, so the bench counts the place of each hit
from the terms before it. The runs move the hits across all eight places and both ways.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it drives and checks
     - Covers
   * - ``victim_tentative``
     - 32 pairs, each in a set in which atom A is cached in one way and atom D in the
       other. Term U hits D and parks on B of the same set and on a slow atom elsewhere,
       so D stays pinned. Term T hits A and parks on a fresh atom. B's response is placed
       at T's first local read and one cycle later, from the first local read of a marker
       term two entries before T, over two walks. B's fill must leave A's way alone,
       because T's replay reads it, or the step stalls.
     - Rules 3 and 5, tentative pins at the victim choice
   * - ``victim_held_set``
     - The same table, with B's response placed 5 to 2 cycles before T's first local
       read, so that B's fill reads the set while the walker is about to look A up. The
       lookup must see either the old or the new contents and T must dispatch with A's
       position, whichever it is.
     - Rule 3, lookups held off the fill's set
   * - ``victim_lru``
     - 16 instances, each in a set of its own. Term P caches D and E, term W parks on C of
       the set, term X hits E and then D and does not park, and term V looks up D, E and C
       after W's replay. C's fill must take E's way, the least recently used and unpinned.
       Each atom's request count is exact (C and D once, E twice), and ``FILLS_SKIPPED``
       must be 16 because V pins both ways when E's fill comes.
     - Rule 3, holds of a term that did not park

Each run is listed with seeds 1 and 2. The runs print, for each pair, the place of A's hit,
its way and the cycle of B's response after T's first local read, and whether A was
requested again. A victim run prints a NOTE when its fills fell on the other side of T's
lookup of A than the run aims at.

``make bench-r1p1-fail`` also builds the bench on a release 1.1 copy whose hold slot 2 counts
as occupied whatever the queue holds (``occupied2`` in ``tests/cases/sched_mutants_r1p1.json``,
applied by ``tests/mutants/mutate.py``) and passes only when ``victim_lru`` reports an atom
requested twice that must be requested once. The same file holds the other four survivors
as edits.

Release 1.1 survivors
~~~~~~~~~~~~~~~~~~~~~

The mutant check catches 27 of the 30 mutants that it draws on release 1.1 and 20 of 20 in
control logic, by ``bti_r1p1_tb`` alone and, before it, by ``bti_tb`` with the two
benches of its tests as extra benches. ``bti_tb`` alone catches 23 and 20
(``runs/bench_mutants_r1p1.rst``).
The survivors are the two of release 1.0 (see Mutant survivors) and the replay queue's room
check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``rtl/r1p1/bti_ops.sv:197``, the replayed member in the compare stage left out of
       ``replay_space``
     - The replay queue and the replayed remote members in the address and compare stages
       never reach eight, so ``replay_space`` is always high, with or without that term.
       A replayed member enters the lookup only while the fill engine leaves the port free,
       one token per cycle, and the queue drains a hold in every cycle except when a pin
       change waits for the fill's choose and write cycles or walker holds go first.

``make replay-space-proof`` proves the bound with SymbiYosys (PDR) on
``rtl/r1p1/bti_ops.sv`` in ``tests/mutants/replay_space.sv``, an environment that allows
every order of walker and replay tokens, any hold kind and any sequence of fill states,
with walker terms of at most four members and three cycles between replayed terms. It
takes about 2.5 minutes on one thread. ``make replay-space-proof-fail`` lets replayed
members through while the fill owns the port (``tests/cases/replay_space_open.sby``), and
the proof then fails.

The mutant check counts extra benches for coverage and mutants, but not at a release, so
release 1.1 is judged at a release on ``bti_r1p1_tb`` alone.

The bench leaves some things unchecked:

- Whether a pair meets its window depends on the cycles from a response to the fill's tag
  read, which the specification leaves free. It is known only from the printed cycles and
  the notes.
- The place of a hit in the pin-change queue is counted from the remote members of parked
  terms, which the specification does not name as an order.
- The proof assumes that the hold queues, the lookup stages and the sequencer leave reset in
  the same cycle.

Scan and reset checks
---------------------

Two simulator checks cover what the bench leaves out. The scan shift check shows that every
scan chain of the final netlist shifts, and the reset check shows that no control output
is unknown after a reset. Netlists run from unknown values on cell models that
``scripts/cell_models.py`` writes at run time from the kit's slow-corner Liberty, with the
clock gate model in ``tb/cells`` and the macro models in ``tb/macros``. Its flip-flop
models update by a nonblocking assignment, so that a clock tree without delays cannot race
the data into the next flip-flop, however deep the tree is.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make scan-shift``
     - Chain trace and shift of the final netlist (``SCAN_NETLIST``, by default
       ``build/flow/results/asap7/bti/base/6_final.v``) in ``build/scan``
   * - ``make scan-shift-fail``
     - The same on two broken copies of that netlist, in ``build/scan/fail``
   * - ``make xcheck``
     - Reset check on the RTL and on the synthesized netlist (``XCHECK_NETLIST``, by
       default ``build/synth/bti.v``) in ``build/xcheck``
   * - ``make xcheck-fail``
     - Reset check on an RTL copy with a reset removed, in ``build/xcheck/fail``

The netlist is copied into the build folder before a run, so a layout that is rebuilt
meanwhile does not change it.

Scan shift
~~~~~~~~~~

``tests/scan/scan_chains.py`` traces each chain from its scan input to its scan output
along the SI and QN pins, through any buffers and inverters, and writes the length and
parity of each chain into ``chains.svh`` for the testbench. The trace fails when a chain
breaks or forks, when a scan flip-flop is in no chain, or when the SE pin of a flip-flop
or clock gate does not follow ``scan_en``. When the layout's chain list
(``scan_chains.txt``) is present, each chain must match it flip-flop by flip-flop.

``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` high and pulses ``clk`` and ``ring_clk``
together at the 10 ns shift period. It shifts a pseudo-random sequence from a 16-bit LFSR,
seeded differently for each chain and 64 bits longer than the longest chain, into all nine
chains at once. Each bit must appear at its scan output exactly as many edges later as the
chain is long, inverted where the chain inverts, and an unknown value counts as a failure.
Every bit passes through every flip-flop, so each flip-flop takes rising and falling
transitions, and a flip-flop behind a clock gate shifts only if the gate passes the clock
while ``scan_en`` is high.

.. list-table:: Chains of the final netlist (15,201 scan flip-flops, 117 clock gates)
   :header-rows: 1

   * - Chain
     - Ports
     - Flip-flops
     - Inverts
     - Bits checked
   * - core0, core2, core3, core4, core6, core7
     - ``scan_in[i]`` to ``scan_out[i]``
     - 1886
     - no
     - 1950 each
   * - core1, core5
     - ``scan_in[i]`` to ``scan_out[i]``
     - 1885
     - yes
     - 1950 each
   * - ring
     - ``scan_ring_in`` to ``scan_ring_out``
     - 115
     - yes
     - 1950

All nine traces matched the chain list, and the shift ran 3835 cycles with 17,550 bits
passed and 0 failed. The simulation took 2.0 s, and the whole target 12 s with the trace
and the cell models.

Reset check
~~~~~~~~~~~

``tests/xcheck/xcheck_tb.sv`` instantiates ``bti`` with ``clk`` at 1.111 ns and
``ring_clk`` at 10 ns. Both resets are asserted from the start for 12 ring cycles and
released for 400 core cycles. Then ``rst_n`` alone is asserted for 16 cycles and released
for 400, and ``ring_rst_n`` alone for 8 ring cycles and released for 40. The ready inputs
are low while the core is in reset and random after it. The unit is offered term loads of
random data in about a quarter of the cycles, and ``tload_data`` is unknown whenever
``tload_valid`` is low. The other valid inputs stay low with their data unknown. Every
control output (``tload_ready``, ``preq_valid``, ``presp_ready``, ``lrd_req_valid``,
``lrd_resp_ready``, ``dispatch_valid`` and ``ring_out_valid``) is sampled in the middle of
every cycle of its clock from the seventh cycle of the first reset on, and must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - Design
     - Checks passed
     - Failed
     - Simulation time
   * - RTL
     - 8202
     - 0
     - 0.15 s
   * - Synthesized netlist
     - 8202
     - 0
     - 0.8 s
   * - Final netlist (``XCHECK_NETLIST`` set to it)
     - 8202
     - 0
     - 1.1 s

In these runs 303 term loads were offered, ``tload_ready``, ``presp_ready`` and
``lrd_resp_ready`` were high in about 1220 checked cycles, and no step was started, so the
request, dispatch and ring valid outputs stayed low.

Failing inputs
~~~~~~~~~~~~~~

``tests/cases/scan_break.py`` and ``tests/cases/xcheck_break.py`` make the broken inputs at
run time. The broken scan netlists are checked against the chain lengths of the good one.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - SI nets of the 629th flip-flop of core0 and the 1258th of core3 exchanged
     - Trace fails on core0 and core3 (3772 flip-flops in no chain), shift 15,351 bits
       passed and 2199 failed
   * - SI of the 58th flip-flop of the ring chain tied to 0
     - Trace fails on the ring chain, shift 16,572 passed and 978 failed
   * - ``rtl/bti_assembler.sv`` without the reset of the term buffers' busy bits
       (``busy_q``)
     - 6984 passed and 1218 failed, ``tload_ready`` unknown from cycle 114 of the
       power-up, because the unit never reads as idle

Neither check simulates a capture cycle with ``scan_en`` low, so the change-over between
shift and capture is not checked, and neither uses delays, so the timing of shift paths is
left to timing sign-off.

Equivalence with the RTL
------------------------

``make equivalence`` proves the synthesized netlist equal to the RTL with ``scan_en`` held
at 0. The netlist must agree with the RTL whatever value an unknown of the RTL takes, so
the proof allows nothing for unknown values. This relies on every read by tracker tag
staying inside the entry arrays. Before that change, tags 48 to 63 read past the end of
the tracker's arrays at the default of 48 entries, and the RTL gave unknown values there.

.. list-table:: Synthesized netlist against the RTL at 48 entries, no allowance for unknown values
   :header-rows: 1

   * - RTL
     - Result
     - Time
   * - Previous revision (f0b5f85), reads past the end for tags 48 to 63
     - No answer when its time budget of 400 s ran out
     - 393 s
   * - Every read in range
     - Equivalent
     - 24 s

Both runs used three threads, and the second is ``make equivalence`` on this RTL. The first
was cut to 400 s for this comparison, so it shows only that the proof did not close in that
time.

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
- A local response with a wrong atom ID while a read is outstanding is not injected, so
  the rule that it leaves the read outstanding is not tested.
- This bench's memory answers stale reads well within the tag sweep after a core reset.
  Answers held past the sweep are tested by the reset bench (Reset bench).
- The bench cannot see ``TRACKER_ENTRIES`` and takes tag 127 as beyond it.
- The order in which tracker entries are allocated is not specified. The 40-waiter part
  of ``conflicts`` reaches tag 38 only because the RTL takes the lowest free entry, and it
  prints the tag without requiring it.
- Ring resets shorter than seven cycles are applied, but ``ring_out_valid`` is checked
  only from the seventh cycle of a reset.
- After a ring reset, frames that enter before the seventh ring cycle are not judged.
- Scan shift and the scan ports are not exercised by the bench. They are covered by the
  checks in Scan and reset checks.
- The bench runs on RTL here. Gate-level runs, coverage and mutants are run by the sign-off
  command on the same runs.

Reset bench
-----------

``bti_reset_tb`` tests what happens around a core or ring reset taken in mid-traffic, on
the RTL of every level. It was written from the interface specification, reuses the
reference model, the handshake checker, the local memory and the force pipeline of the
release 1.0 bench, and has a network model and a ring driver of its own
(``tb/reset/``). Each level's sign-off runs it as an extra bench, and ``make bench-reset``
runs it on the four RTL file lists at their clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``load_reset``
     - Term loads offered in every cycle while ``rst_n`` falls between two edges and stays
       low for 8 to 17 cycles. Every load that the port takes must be in the table at the
       pointer at which it was taken, as the following step of 512 terms dispatches them,
       and the readies must be low in every reset cycle.
   * - ``local_reset``
     - A memory that answers each read 700 cycles after it takes it. The core is reset with
       three reads outstanding, and a step with a new stamp then reads the same atoms
       before the old answers arrive. Every term must carry this step's positions, and
       ``LOCAL_DROPPED`` must count the old answers.
   * - ``remote_restart``
     - Answers 700 to 900 cycles after each request, a core reset with 20 to 45 requests
       out, and a restart with the same stamp while the adapter holds ``preq_ready`` low
       until the old answers are in. No two outstanding requests may share a tag, every
       term must carry this step's positions, and at idle ``REMOTE_LOOKUPS`` must equal
       ``CACHE_HITS + MERGES + REQUESTS``.
   * - ``remote_stamp``
     - The network holds every answer across a core reset, 15 steps with a count of 0, and
       a step with the first stamp again. Held answers that match a new request by tag,
       atom and stamp must be dropped and counted in ``RESP_DROPPED``.
   * - ``stray_after_owed``
     - Answers 550 to 650 cycles after each request and a core reset of 8 to 13 cycles with
       17 to 23 requests out. The network offers two responses that nobody asked for (tags
       82 and 83) in the two cycles right after the last old answer is taken, and the bench
       fails unless they are taken in exactly those cycles. A step with a new stamp over the
       same table must then send one request for each of its 120 remote atoms and complete
       within 6,000 cycles, and ``RESP_DROPPED`` must count the old answers and both strays.
   * - ``ring_frame``
     - Back-to-back frames for stations 3 and 5 hops on, whose data words would read as
       ``NODE`` writes, sent through four ring resets of 4 to 9 cycles released after a
       header and after a data word in turn. Frames must leave whole, those that enter from
       the seventh ring cycle after the reset must come back right or not at all, and
       ``NODE`` and ``WRITE_STATE`` must show only the host's writes.
   * - ``snapshot``
     - At 1 GHz with ``ring_clk`` rising 0.51 ns after ``clk``, a ``STATUS`` snapshot is
       requested and the core is reset for 16 cycles 0 to 35 cycles after the station
       posted the request, in twelve rounds. The ring station's assertion
       ``snap_data_held`` must not fire, and the snapshot must read a ``STATUS`` value of
       before or after the reset.

Twelve runs take under 2 s of simulation in all. ``make bench-reset-fail`` builds the
bench on release 1.2's RTL with the mends taken out again and passes only when every run
fails with the report of its own fault. The two ``stray_after_owed`` runs take out only
the tracker's count of answers due (``tb/reset/owed.patch``), and must report the stalled
step (``step 10 dispatched 0 of 40 terms in 6000 cycles: REQUESTS 0``). They run with
Verilator's error limit raised, because the tracker's ``owed_underflow`` assertion would
stop them first. The other ten take out every reset mend (``tb/reset/mends.patch``, the
change of the RTL with the assertion kept), for example ``term 0 carries the interrupted
step's positions for members 0 1`` in ``local_reset`` and the failed ``snap_data_held``
assertion in ``snapshot``.

.. list-table:: Reset bench results
   :header-rows: 1

   * - RTL
     - Runs passed
   * - Releases 1.0, 1.1, 1.2 and 1.2.1 with the mends (``make bench-reset``)
     - 12 of 12 at each level
   * - Release 1.2 without the mends (``make bench-reset-fail``)
     - 0 of 12, each with its own fault reported

The other six tests, with 24 seeds each, passed 144 of 144 on the mended RTL of releases 1.0, 1.1 and
1.2 and failed 144 of 144 on the RTL before the mends of releases 1.0 and 1.2. These seeds
were run by hand and are not repeated by a make target.

Weaknesses of the reset bench:

- In ``remote_stamp`` the mended unit sends no request while old answers are due, so the
  network releases the held answers once the new step has sent nothing for 1,000 cycles,
  not in the cycle after a matching request. On the RTL before the mends
  ``RESP_DROPPED`` happens to match, and only the position and tag checks fail.
- ``stray_after_owed`` passes on the RTL without any reset mend too, where the old
  answers name free entries and are dropped for that. It judges the count of answers due
  only where the count exists. The strays come about 270 cycles after the tag sweep, so
  strays during the sweep are not tested.
- In ``snapshot`` the RTL before the mends fails only for resets about 12 to 22 cycles
  after the acknowledge. Resets closer to it drop the acknowledge before any ring edge
  samples it.
- The bench runs on the RTL alone. Sign-off runs it in its bench, coverage and mutant
  checks, and its gate-level runs take only the level's own bench. The snapshot check
  rests on an assertion inside the ring station, which a netlist does not carry.

Release 1.2 bench of record
---------------------------

Release 1.2 (``design_r1p2.json``) is the 1 GHz grade of release 1.1, with 54 tracker
entries. It is judged by ``bti_r1p2_tb`` in ``tb/r1p2/``, which runs the 30 tests of
``bti_r1p1_tb`` on the locked testers of ``tb/r1p1/`` with the same stimulus and checks,
and ``workload_444``. Its goals bind the remote-miss intervals at the 400-cycle round trip
of the 900 MHz part and at 444 cycles, the same 444 ns at 1 GHz, so the bench prints both
figures at both round trips and the sign-off command takes the worst of each name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/r1p2/bti_r1p2_tb.sv``
     - Top level: that of release 1.1 with a fourth kind of tester, the workload tester
   * - ``tb/r1p2/bti_workload_tests.sv``
     - The workload test at a round trip of 400 or 444 cycles, as a tester on the
       harness of ``tb/r1p1/``

Runs are chosen as in ``bti_r1p1_tb``, and a run holds at most one workload test. The
twelve runs are those of release 1.1 with ``workload_444`` added to ``stalls,park_mid_fill``.
``workload`` stays alone in its run, because that run gives the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - Test
     - What it drives and checks
     - Covers
     - Figures
   * - ``workload_444``
     - The terms, model settings and checks of ``workload`` with the network's round trip
       at 444 cycles: a full table of dihedrals with three fresh remote members each, then
       a table in which each remote atom is shared by three terms. Every parked term of
       the first step must leave in table order.
     - Release 1.2 goals
     - ``remote_miss_interval``, ``remote_miss_interval_shared``

The workload tester takes the seeds of ``bti_tb``, checks the ring registers at power-up
and snapshots an unused index after each step as ``bti_tb`` does, so that it draws the
same random numbers, and it gives remote members the home nodes of ``bti_tb``. Its terms
are therefore those of ``workload`` bit for bit. Only the ring clock's phase differs, so
register accesses fall on other cycles. ``+test=workload_400`` runs the tester at 400
cycles and must print the FIGURE lines of ``workload``. Like ``workload``, the test checks
no bar on its figures. The goals are judged by the sign-off command.

Every run uses a 1.000 ns clock. The sign-off command passes ``+period_ns=1.0`` from the
design file, and the targets below pass ``--period 1.0`` to ``scripts/run_bench.py``,
whose default stays 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it runs
   * - ``make bench-r1p2``
     - The twelve runs of the bench of record, in ``build/bench_r1p2``
   * - ``make bench-locked-r1p2``
     - ``bti_tb`` with the runs of ``design.json`` and ``bti_r1p1_tb`` with the runs of
       ``design_r1p1.json``, both on the grade's RTL, in ``build/bench_r1p2_locked_r1p0``
       and ``build/bench_r1p2_locked_r1p1``
   * - ``make bench-figures-r1p2``
     - Both of the above, then a comparison that fails unless the ``workload`` and
       ``resident`` FIGURE lines of each locked bench equal the bench of record's
   * - ``make bench-figures-r1p2-fail``
     - The same comparisons against the bench of record's workload run with seed 2, whose
       shared-atom interval differs (9.83 cycles against 9.62). Each must fail on that
       figure.

Results on the grade's RTL at commit e4e927d, with the grade's own sequencer (run record
*Bench of record of release 1.2*):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench on the RTL
     - All twelve runs pass in 7 to 10 s of simulation together. Every one of the 30 tests
       of release 1.1 prints the same lines as in ``bti_r1p1_tb``.
   * - Figures at 400 and 444 cycles
     - 7.66 and 8.48 cycles per unique miss, 9.62 and 9.57 with shared atoms, so every
       goal is met at both. Resident interval 4 cycles and latency 10.
   * - Sustained figures, no bar
     - 7.66 cycles per unique miss, 9.65 with shared atoms, and 23.08 with one atom in 64
       answered after 800 cycles (8.80 on release 1.1)
   * - Coverage
     - 100% of lines (1,058) and branches (489) by ``bti_r1p2_tb`` alone
   * - Mutants
     - 27 of 30 caught, 20 of 20 in control logic, by ``bti_r1p2_tb`` alone without the
       extra benches. The survivors are those of Release 1.1 survivors.

The bench leaves some things unchecked:

- The runs were not repeated on the netlists.
- ``workload_444`` runs with seed 1 only. The shared-atom interval depends on the order of
  members that the seed draws.
- Cycle-exact equality with ``workload`` is not shown, because the ring clock's phase
  differs. The figures, request counts and counters at 400 cycles are the same.
- The slow-atom figure is a known limit of release 1.2 and is not fixed. A parked head can
  wait a further round trip on an entry whose one-bit generation has come round again
  (run record *Slow atoms on the 1 GHz grade*).

Release 1.2.1 bench of record
-----------------------------

Release 1.2.1 (``design_r1p2_eco.json``) changes only the release of the parked-term
queue's head (specification, Release 1.2.1). It is judged by ``bti_r1p2_eco_tb``, which
runs every test of release 1.2's bench of record with the same stimulus and checks and adds
``sustained_444``, within the same twelve runs. Two goals are added, ``slow_atom_cost`` and
``slow_atom_cost_444``, each the sustained interval with slow atoms divided by the same
run's interval without them, at most 1.05.

The bench is kept as a test patch, ``eco/r1p2/tb.patch``, so the locked benches stay as
they are. ``make r1p2-eco-tb`` copies release 1.2's top level to
``build/r1p2_eco/tb/bti_r1p2_eco_tb.sv`` and applies the patch there, and ``make
r1p2-eco-rtl`` makes these copies with the patched RTL, because the design file names
both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``bti_r1p2_eco_tb.sv``
     - Release 1.2's top level, renamed, with a fifth kind of tester, the slow-atom tester
   * - ``bti_slow_atom_tests.sv``
     - The slow-atom tester on the harness of ``tb/r1p1/``: 512 dihedrals with one local
       and three fresh remote members, a step without slow atoms, then the same table
       with one atom in N answered after D cycles

``sustained_444`` joins ``random:8,sustained_shared``, so the bench keeps twelve runs. The
cost at 400 cycles comes from the locked ``sustained`` test, which already answers one
atom in 64 after 800 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - Test
     - What it drives and checks
     - Covers
     - Figures
   * - ``sustained_444``
     - The slow-atom procedure at the 444-cycle round trip, with one atom in 64 answered
       after 889 cycles, the 889 ns that 800 cycles take at 900 MHz. Besides the checks of
       every run, each step must dispatch all its terms with parked terms in table order,
       request every remote atom exactly once and hold at most 68 terms. The test fails
       when the unique-miss interval is above 8.6 cycles or the slow-atom cost is above
       1.05.
     - Release 1.2.1 goals
     - ``sustained_miss_interval_444``, ``sustained_miss_interval_slow_atoms_444``

``+test=slow_atoms`` runs the same procedure without bars, set by ``+round_trip``,
``+slow_rate`` and ``+slow_delay``. It is not a run of the bench and serves the slow-atom
runs below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it runs
   * - ``make bench-r1p2-eco``
     - The twelve runs of the bench of record at 1.000 ns, in ``build/bench_r1p2_eco``
   * - ``make bench-locked-r1p2-eco``
     - ``bti_tb``, ``bti_r1p1_tb`` and ``bti_r1p2_tb`` with the runs of their own design
       files, all on the patched RTL at 1.000 ns
   * - ``make bench-figures-r1p2-eco``
     - Both of the above, then a comparison that fails unless every test that prints
       figures and runs once in a locked bench prints the same FIGURE lines in the bench
       of record
   * - ``make bench-figures-r1p2-eco-fail``
     - The same comparisons against the bench of record's workload run with seed 2, whose
       shared-atom interval differs (9.83 cycles against 9.62). Each must fail.
   * - ``make bench-r1p2-eco-fail``
     - ``sustained_444`` on release 1.2's RTL, which must fail on its slow-atom cost
   * - ``make slow-atoms-r1p2-eco``
     - The slow-atom runs outside sign-off, on release 1.2's RTL and on the fix
   * - ``make cycle-count-r1p2-eco``
     - The cycle account of the bench of record's workload streams at both round trips

Results on the patched RTL at commit 5d6c000 (run record *Bench of record of release
1.2.1*):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench on the RTL
     - All twelve runs pass in 10.9 s of simulation
   * - Figures at 400 and 444 cycles
     - 7.66 and 8.48 cycles per unique miss, 9.62 and 9.57 with shared atoms, resident
       interval 4 and latency 10, each equal to release 1.2's
   * - Slow atoms at 400 and 444 cycles
     - 7.92 and 8.78 cycles per miss against 7.66 and 8.48 without slow atoms, a
       ``slow_atom_cost`` of 1.034 and a ``slow_atom_cost_444`` of 1.035. Release 1.2
       gives 3.013 and 2.025.
   * - Coverage
     - 100% of lines (1,066) and 99.8% of branches (492 of 493) by ``bti_r1p2_eco_tb``
       alone
   * - Mutants
     - 27 of 30 caught, 20 of 20 in control logic, by ``bti_r1p2_eco_tb`` alone, without
       the extra benches
   * - Locked benches
     - ``bti_tb``, ``bti_r1p1_tb`` and ``bti_r1p2_tb`` pass every run on the patched RTL
   * - Figure comparison
     - All 20 compared FIGURE lines are the same. The failing case fails against each of
       the three locked benches, and ``sustained_444`` fails on release 1.2's RTL with
       ``slow-atom cost 2.025, above 1.05``.

The branch left out is the else arm of ``owner`` in ``bti_park.sv`` line 209, which reads
a tag of 54 or more. Only assertions read it. The three surviving mutants are those of
release 1.2 (Release 1.1 survivors), and no mutant of the default draw falls in the new
rule. The sign-off configuration runs the three locked benches as ``[[extra_bench]]``
entries beside the bench of record, and with them the bench, coverage and mutant checks
give the same results.

Assertions of the release rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two assertions in the patched park check the rule in every run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Fails when
   * - ``park_release_unfilled``
     - A head leaves with a member whose entry is still pending for the head's own record
   * - ``park_owner_behind_head``
     - An entry that the head waits on is pending for a record that is neither behind the
       head nor the walker term's

Mutants of the release rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four mutants of the new logic were written by hand and run through
``tests/mutants/mutate.py`` against the twelve runs, two of them also without assertions
(``+verilator+noassert``), as the mutant check runs the RTL:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Result
   * - Owner compare left out of the member clear (release 1.2's rule)
     - Caught by ``sustained_444``, slow-atom cost 2.025. The locked ``sustained`` prints
       23.08 and passes, because its figure has no bar in the test.
   * - ``head_owned`` of every entry stuck at 0
     - Caught in every run by ``park_release_unfilled``, and without assertions by a
       stalled step or the watchdog
   * - ``alloc_position`` one record late
     - Caught in every run by ``replay_missed``, and without assertions by a stalled step
   * - ``alloc_position`` without ``write_enable``
     - Survives: every run passes with the same figures

The survivor changes the owner only for an allocation made in the cycle in which a record
is written. No run of the bench reaches a case in which this moves a release. The proof
harness below plants the same fault and refuses it, but its environment allows more than
the unit's lookup and network do, so whether the unit itself can reach such a case is not
known.

Proof of the release rule
~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-rule-proof`` proves, on a harness that holds the patched park and tracker at
4 tracker entries and 4 parked records, that a head never leaves with a member whose entry
has not been filled since the member waited on it. The harness plays the lookup, the
sequencer, the network and the fill engine more freely than they act, and the check keeps
its own copy of every record. The target fails unless the proof ends in a pass, and
``make release-rule-proof-fail`` shows it failing on a park whose allocation position
leaves out the record being written, the fault of the surviving mutant above.

The proof is undecided (run record *Proof of release 1.2.1's release rule*):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Unbounded proof (PDR), stopped at 1,200 s
     - Undecided: 33 of 90 assertions proved. ``release_filled``, both assertions of the
       patch and the invariants on owners and the head are still open.
   * - k-induction to depth 3, stopped at 900 s
     - Undecided: the base case passes and the first induction step did not return
   * - Bounded check, 40 cycles
     - No assertion fails, in 176 s
   * - Covers, 30 cycles
     - All 5 reached, among them a head that leaves past an entry allocated again for
       another record (cycle 9)
   * - Planted fault
     - Fails at cycle 5 on ``entry_owned_parked``. With only the release checks kept, a
       bounded check fails at cycle 12 on ``park_release_unfilled``.

Until a proof ends in a pass, the rule is supported by the bounded check, the covers, the
assertions in the bench and the slow-atom runs. Sizes above 4 entries and 4 records, and a
wrap of the 7-bit queue position, were not reached.

Slow-atom runs
~~~~~~~~~~~~~~

``make slow-atoms-r1p2-eco`` runs the bench of record on release 1.2's RTL and on the fix
outside sign-off, 38 cases on each: ``sustained`` at 400 cycles and ``slow_atoms`` at 444
over seeds 1 to 10, and ``slow_atoms`` at both round trips with one atom in 16, 64 or 256
answered after 400, 800 or 1,600 cycles. It fails unless every run passes with every term
of both steps dispatched, and ``make slow-atoms-r1p2-eco-fail`` shows it failing on a rate
that the tester refuses. At commit bc5f04d all 76 runs passed (run record *Slow atoms on
release 1.2.1*):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2
     - Release 1.2.1
   * - One in 64 after 800 cycles at 400, seeds 1 to 10
     - cost 1.909 to 3.013
     - cost 1.034 on every seed
   * - One in 64 after 889 cycles at 444, seeds 1 to 10
     - cost 1.991 to 2.771
     - cost 1.035 on every seed
   * - Worst of the other rates and delays, seed 1
     - cost 5.751 (one in 16 after 1,600 cycles at 444)
     - cost 1.166 (one in 16 after 1,600 cycles at 400)

On the fix the cost stays over 1.05 with one atom in 16 answered after 800 or 1,600 cycles
and with one in 64 after 1,600 cycles at 400 cycles, because a head whose own atom is late
still holds the records behind it. The goals bind only one in 64 after 800 or 889 cycles.

Cycle account
~~~~~~~~~~~~~

``make cycle-count-r1p2-eco`` binds the cycle-count probe into the bench of record and
counts the workload streams at both round trips. At commit 1aedaff it gave the bench's
figures, 7.66 and 9.62 cycles per request at 400 and 8.48 and 9.57 at 444, and ``make
cycle-count-fail-r1p2-eco`` refused the wrong instance, a miscounted class and release
1.1's tracker and parked-term queue faults moved to the patched copies. The probe models
release 1.1's release rule, so it has no fault of the new rule, and the workload streams
have no slow atom on which the two rules differ.

Scan, reset and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it runs
     - Result
   * - Scan shift (``make eco-r1p2-scan``, or ``make scan-shift-r1p2-eco`` in
       ``make check-r1p2-eco``)
     - Trace and shift of all nine chains of the ECO's final netlist, with the ECO's
       chain list
     - 19,701 bits compared, 0 failed, on the ECO's final netlist (run record
       *Functional ECO of release 1.2.1*), and passed again in ``make check-r1p2-eco``
   * - Reset check (``make xcheck-r1p2-eco``)
     - The reset check on the patched RTL and on its synthesized netlist
     - 8,202 passed and 0 failed on each, in the level's ``make ci`` run at commit
       0a2dbee
   * - Equivalence (``make equivalence-r1p2-eco``)
     - The synthesized netlist against the patched RTL with ``scan_en`` held at 0, then
       the ECO's final netlist against the synthesized netlist
     - Synthesized netlist against the patched RTL: equivalent, in the level's ``make ci``
       run at commit 0a2dbee. Final netlist against the synthesized netlist: equal register
       by register, in ``make check-r1p2-eco`` on the default ECO (runs 23 and 24 of run record
       *Functional ECO of release 1.2.1*). The same check refused the final netlist of run
       22, whose owner-position inputs had been read from wrong start cells (108 points
       differ).
   * - ECO patch checks (``make eco-r1p2-targets-fail``, ``make
       eco-r1p2-substitute-fail`` in ``make check-r1p2-eco``)
     - The targets check on a copy of the final DEF with one start cell moved by a site; the
       netlist patch with the state bits gated by the owner register's bit 0 instead of
       the compare register
     - Both refused, as they must: ``FAIL start cells moved: 1`` and ``FAIL: the gated start
       cones are not proven equal to the new next states``

What was not run
~~~~~~~~~~~~~~~~

- The bench was run on the synthesized and final netlists only by sign-off's ``gatesim``
  check (24 of 24 in run ``eco_r1p2_record``), not by a run of the project's own.
- The reset check was not run on the final netlist.
- The hand-written mutant ``alloc_position`` without ``write_enable`` survives the bench.
  The proof harness refuses the same fault in its freer environment, and the proof of the
  rule on the correct RTL is undecided.
- The slow-atom rates and delays were run with seed 1 only, with fresh atoms only, and on
  the RTL only. Shared slow atoms, reordered responses and back-pressure were not combined
  with them.
