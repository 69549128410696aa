Vanuatu-BTI specification
=========================

Vanuatu-BTI is the bonded-term import unit of one geometry core of the molecular-dynamics
node. Each node has four geometry cores and each core has one unit. A bonded term (a bond,
an angle or a dihedral) has two to four member atoms and belongs to the node that owns one
of them. Each time step the unit walks its term table, finds the position of every member,
and hands complete terms to the bonded-force pipeline. Members owned by this node are read
from the local atom memory. Remote members are looked up in a two-way position cache, and
misses are requested from their home nodes through the network adapter. A term that waits
for a request is parked and is replayed in order when its requests are complete.

The block is implemented flat on the ASAP7 kit at 900 MHz, with nine SRAM macros and about
50,000 placed cells, and is then taken through a kit update by ECO. What is seen at the
ports and the ring registers is specified in the interface specification, and the protocol
models are described in the protocol models document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Macros
   * - Term table
     - 512 entries banked by address bit 0, load pointer, walker
     - 2 x ``fakeram_256x128``
   * - Lookup pipeline
     - Member sequencer, local or remote split, tag compare, way select, tracker match
     -
   * - Position cache
     - Tag word for both ways (per way a 12-bit tag, a valid bit and a 4-bit stamp),
       96-bit positions per way, an LRU bit per set and a 7-bit pin count per way in
       flip-flops, fill engine and scrubber
     - ``fakeram7_256x34``, 2 x ``fakeram_256x64``, 2 x ``fakeram7_256x32``
   * - Request tracker
     - ``TRACKER_ENTRIES`` entries of atom ID, home node, state, waiter count and 96-bit
       returned position, the ID match of every remote lookup, and the request queue
     -
   * - Parked-term queue
     - 64 records of 46 bits: table index and, per member, its source and 7-bit tracker
       tag
     - 2 x ``fakeregfile_32x46``
   * - Term assembler
     - Four term buffers, dispatch selection, the 512-bit dispatch register
     -
   * - Ring station
     - Ring framing, the ring-side registers and the crossings to the core
     -
   * - Core configuration
     - ``NODE``, the step start, ``STATUS`` and the event counters, in the core domain
     -

The cache is indexed by atom ID bits [7:0] and tagged by bits [19:8]. A cached position is
valid for lookups only while its stamp equals the current step stamp, so the cache needs
no flush between steps.

Pipeline
--------

A step starts with an applied ``STEP`` command while the unit is idle. The walker reads one
entry per term, and the sequencer looks up one member per cycle with local members first,
so dihedrals whose positions are all resident dispatch every four cycles.

The timeline of a resident dihedral with one local member counts from the cycle in which
the table macro is clocked (cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Table macro read
   * - 1
     - Entry registered, split into local and remote members
   * - 2
     - Local read request offered on ``lrd_req``
   * - 3, 4, 5
     - Remote members 1 to 3 read the tag and data macros
   * - 4, 5, 6
     - Tag compare, tracker match and way select of each remote member
   * - 5, 6, 7
     - Remote positions written into the term buffer
   * - 4
     - Local response at the latest (two cycles after acceptance)
   * - 8
     - Dispatch register loaded

The case that sets the limit is a term with four local members. Its requests are offered
at cycles 2 to 5, the last response arrives at cycle 7 and the dispatch register is loaded
at cycle 10. This is why the interface specification assumes a local memory that answers
two cycles after accepting a request, and not three. With three cycles the last load would
come at cycle 11, one past the limit.

A remote lookup checks the tracker first. A live entry for the atom makes the member a
waiter of that entry, which either gives its data at once or is still pending (a merge).
Otherwise a cache hit gives the position and pins the way. Otherwise a new entry is
allocated in the cycle after the compare, in time for the tracker match of the next
lookup, so a second miss to the same atom one cycle later merges. A term with any waiting
member is parked: its buffer is freed, its outstanding local reads are marked to be
discarded, and its record is written to the queue. The queue head is released when each
entry that it waits on is no longer pending, or has been freed and allocated again since
the park, which a one-bit generation per entry shows. A member of the head that has been
seen clear once stays clear until the head leaves, because entries can be allocated again
more than once while a head waits on a late response. In release 1.2.1 a pending entry
holds the head only if the head's own record allocated it (Release 1.2.1). Release reads
the table entry again and replays every member through the lookup pipeline.

Scheduling
~~~~~~~~~~

The sequencer holds two terms: the release slot, which takes the replay of the queue head,
and the walker slot, which takes the next term of the walk. The walker slot has a landing
register behind it, so that resident dihedrals issue back to back. Each cycle one member
is issued from one slot, local members of a term first.

.. list-table::
   :header-rows: 1

   * - Resource
     - Rule
   * - Table port
     - One read per cycle. A release read goes first, when the release slot is free and no
       release read is in flight. A walker read needs room in the landing register, a free
       term buffer and a parked-slot credit, and is made only once the remote members left
       in the walker slot hold their tracker credits.
   * - Issue
     - The release slot issues first. A walker remote member that holds a credit goes ahead
       of it and then yields for one cycle, so that a freed entry becomes a request at once
       and a stream of walker members cannot hold releases off.
   * - Tracker credits
     - A walker remote member is issued only with a tracker credit, and its issue debits
       one. A member that does not allocate returns it: a tracker match from the address
       stage, a cache hit after its compare. A fill that frees an entry returns one. A
       replay needs none, because it never allocates.
   * - Hold queues
     - Holds of walker members (pins and waiters) are tentative until the term resolves,
       and are committed when it parks or dropped when it completes. Replay holds
       (decrements) are committed at once and go through a queue of their own. The issue
       register takes committed walker holds first, so a decrement never passes the
       increment it undoes.
   * - Term buffers
     - The walker holds at most two (its slot and the landing register), so a release
       waits for a buffer only on dispatch.

A walker term can therefore wait in its slot, between its remote members, for entries to
free, while releases go on. Its tentative holds do not stop fills (rule 3), so the fills
that return the credits are never held up by the term that waits for them.

Release 1.0 schedules differently. Admission debits four tracker credits per term and
needs four free. A term can therefore be admitted while 44 entries are in use, and with
three remote members it allocates three more, so at most 47 entries are in use. One
working entry serves the walker and releases, and releases always go first. Every queued
hold, tentative or committed, blocks a fill of its set, the head's members are not
latched, and the parked-slot credits are sized by the tracker's 48 entries. The frozen
block keeps that RTL (RTL freeze).

Protocol rules
--------------

1. Tracker entries are free, pending (request queued or sent) or filled (data held).
   Every member that waits on an entry or takes data from it counts as a waiter until its
   term dispatches or its replay has read the data.
2. A response is matched by tag, and is dropped and counted when the entry is not
   pending or its atom ID or stamp differs. No two
   outstanding requests share a tag.
3. The fill reads the set's tag word, chooses the victim (an unpinned invalid or stale way
   first, then the LRU way, else the other way, never a pinned way), and writes the tag
   word and that way's data in the next cycle. The fill has priority over lookups on the
   cache ports. A fill never starts on a set while a lookup of that set is in its address
   or compare stage or a committed hold for that set is queued, and the sequencer holds
   back remote members of the fill's set during its two port cycles. No lookup therefore
   reads a set that a fill is writing, and no forwarding is needed. A tentative pin does
   not stop the fill: the victim choice treats every way with a pin increment not yet
   applied (tentative, committed, or in the issue register) as pinned. A tentative waiter
   on an entry keeps that entry from being armed for its fill, on the chained path too,
   and the fill engine takes another entry meanwhile.
4. When the fill writes a way, the entry's waiter count is added to that way's pin count
   and the entry is freed at once. The waiters find the atom in the cache on their
   replay, and each replay read unpins the way once. When both ways are pinned the fill
   is skipped, and the entry stays filled, holding the data, until its waiter count
   reaches zero. A skipped fill is not retried.
5. A way read by a cache member is pinned when that member's term parks, until the
   member's replay has read the way. A term that completes without parking holds no pin,
   which is safe because no fill starts on a set with a lookup in flight and no fill
   evicts a tentatively pinned way (rule 3). Walker holds pass through an eight-deep
   queue and replay holds through a queue of their own, one hold per cycle into the
   shared issue register. The pin count is 7 bits wide because at most 64 parked terms
   can hold one way, each once, since the members of a term name different atoms. A
   replay therefore never misses, and a replay that misses is an assertion failure.
6. Stamps are 4 bits wide. At each step start the scrubber visits 32 sets and clears ways
   whose stamp is not current, so every set is scrubbed within eight step starts. The
   host leaves at least 15 starts of other stamps, or a core reset, between two starts of
   the same stamp (interface specification, Idle and step start), so every way is cleared
   before its stamp can be current again.
7. Admission uses credits. When the walker reads a term it debits one parked slot (64,
   one per record of the queue) and one term buffer. Each walker remote member debits one
   tracker credit at its issue and returns it unless it allocates (see Scheduling). A
   release needs only a term buffer, and buffers are freed by dispatch and by parking. A
   walker term that waits for a credit holds no resource that a release needs, and the
   entries it waits for are freed by fills that its holds cannot stop, so neither the
   walker nor a release can wait on a resource that a younger term holds.
8. The term table is written only between steps. Terms are dispatched from complete
   buffers, oldest first, and every term is dispatched exactly once per step.
9. Local responses are steered to term buffers in request order. A response whose read
   was discarded, that arrives with no read outstanding, or whose atom ID differs from the
   one requested is dropped and counted. A response with the wrong atom ID leaves its read
   outstanding.
10. After a core reset the cache tags are invalidated by a 256-cycle sweep before the
    first lookup, and ``lrd_resp_ready`` and ``presp_ready`` are high from the first cycle.
    The reads and requests outstanding when the reset takes effect are counted, the first
    that many responses on each channel are dropped and counted, and no new read or
    request is sent on a channel until they have all arrived. When the two resets
    overlap, nothing is counted as outstanding.
11. Configuration writes are applied at most once, and the host reads back whether they
    were. A step start whose stamp equals a valid last started stamp is ignored.

The rules on fills, pins, merges and credits were checked in two Murphi models before the
cache and tracker were written, and the pipeline model again with the scheduling of
release 1.1 before its RTL (see the protocol models document).

Tracker size
------------

An entry lives from its allocation until its fill: one cycle to allocate, the request
queue, a round trip of about 400 cycles, the response register and the fill, about 405
cycles in all. Since a fill frees the entry whatever waits on it, shared atoms do not
lengthen the life of an entry. With N entries the sustained interval between remote
misses is therefore about 405 / N cycles, and the required one miss per 6.25 cycles needs
N of at least 65. ``TRACKER_ENTRIES`` is chosen within 48 to 96 by the placed cell count.

The first synthesis, at 64 entries, gave 52,301 cells, of which 17,338 were flip-flops,
and each entry costs about 357 cells. Placement added about 10% and the clock tree and
hold repair about 8% more, so no size in the range places as few as 50,000 cells, and 48
entries is the nearest. At 48 entries synthesis gives 47,487 cells and the routed block
57,833 (the first synthesis record and the final sign-off run give the details).

At 48 entries the 7-bit tag can also name entries 48 to 127, which do not exist, and every
read by tag stays inside the entry arrays. The tracker selects an entry by comparing the
low six bits of the tag with each entry number, and the lookup pipeline and the
parked-term queue read the entry flags padded with zeros to 64 entries. A tag from 48 to
63 therefore reads as a free entry, and the range check refuses every tag from 48 up, so a
response that carries one is dropped and counted (rule 2). No read gives an unknown value,
and the synthesized netlist is proved equal to the RTL without any allowance for unknown
values (see the verification document, Equivalence with the RTL). The selects add 230
cells to synthesis, which gives 47,717 cells. The layout figures in this section come from
the netlist before that change, and the release 1.1 figures are in Release 1.1 below.

At 48 entries the estimate above gives one remote miss every 8.44 cycles. The 1 GHz grade
has 54 entries, for its longer round trip in cycles (Release 1.2).

Cycle account
~~~~~~~~~~~~~

The resources that a request uses bound the rate as well. The table counts the busy
cycles of each per request in the two streams of the bench's ``workload`` run, over the
windows of the bench's figures. Each stream is a step of 512 dihedrals with one local
member. In the unique stream every remote member names an atom that no other term uses,
and in the shared stream term i names the remote atoms b+i, b+i+5 and b+i+11 for a fixed
base b. The table was made by ``make cycle-count`` (run records *Cycle account of the
workload streams* and *Cycle account of the workload streams on release 1.1*). A
resource's bound is its busy cycles per request, and the
tracker's bound is the life of an entry divided by 48.

.. list-table::
   :header-rows: 1

   * - Resource, cycles per request
     - Unique, 1.0
     - Unique, 1.1
     - Shared, 1.0
     - Shared, 1.1
   * - Tag port (lookups, fill read and write)
     - 3.95
     - 4.00
     - 7.95
     - 7.95
   * - Sequencer (member issues)
     - 3.06
     - 2.99
     - 8.32
     - 8.67
   * - Fill engine
     - 3.04
     - 3.27
     - 3.84
     - 4.02
   * - Table port
     - 0.66
     - 0.66
     - 1.99
     - 1.99
   * - Request port
     - 1.00
     - 1.00
     - 1.00
     - 1.00
   * - Tracker, entry life / 48 (405 / 48 = 8.44 estimated)
     - 9.03
     - 8.52
     - 8.52
     - 8.52
   * - Measured interval
     - 10.93
     - 8.51
     - 11.33
     - 9.93

In release 1.0 no resource but the tracker binds the unique stream, and the tracker's
bound is not reached either. A freed entry waited 77 cycles before it was allocated again,
because the walker admitted a term only with four free credits, and releases, which went
first, held the sequencer while a burst of responses was filled. Requests then left in
bursts of about 45, the responses queued 31 cycles for the fill engine, and the pattern
repeated every 510 cycles. Neither a second tag port nor two fills in flight would have
removed that wait, because the tag port was busy 4 of the 10.93 cycles. The change is
therefore in the scheduling: credits per member, so that all 48 entries can be in use,
and a walker that waits for a credit at its next remote member beside the releases, so
that a freed entry is allocated again 3.5 cycles later on average. With the fills no
longer queued, an entry lives 409 cycles (2 to send, 400 round trip, 7 to its fill), and
the unique stream reaches 8.51 cycles per miss, within 1% of the tracker's bound of 8.52.

With shared atoms the sequencer binds: every term parks and replays all four members, so
it issues eight members per request, and the stream reaches 9.93 cycles per miss, where
the sequencer is busy 8.67. The one miss per 6.25 cycles that the requirements associate
with 64 entries is not reached at 48 entries. The account of the 1 GHz grade at both of
its round trips is given in Release 1.2.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - 1111 ps
     - 33.4 ps
     - 8 ps
     - Everything but the ring station
   * - ``ring_clk``
     - 10000 ps
     - 300 ps
     - 8 ps
     - Ring station, asynchronous to ``clk``
   * - Both, in ``shift``
     - 10000 ps
     - 300 ps
     - 8 ps
     - Scan shift

The core domain uses synchronous resets, because the kit's scan flip-flops have no
asynchronous reset. Each reset pin is synchronized in its own domain by two stages and
distributed through a pipelined, replicated tree. Data registers have no reset.

Configuration writes cross from the ring to the core with a four-phase request and
acknowledge handshake through two-stage synchronizers, with the data held stable while the
request is raised. Snapshots cross back the same way, and the ring station samples the
snapshot register only while the synchronized acknowledge is high. The core takes the
snapshot once for each request, as its acknowledge first rises. A core reset drops the
acknowledge, which rises again after the reset while the request is still raised, but
the snapshot is not taken again for that request. The data therefore does not change
from the first rise of the acknowledge until the ring station has sampled it, even when a
reset too short to reach the ring domain falls in between. Every
crossing path is bounded by a 1 ns maximum delay in the constraints.

Clock gates (the kit's integrated clock gate behind a wrapper) gate the tracker entries,
the term buffers, the dispatch register and the skid buffers. Their test enable is
``scan_en``. Full scan uses mux-D scan flip-flops, swapped in after the floorplan and
stitched by location after global placement, in eight core chains and one ring-domain
chain. Scan enable is timed in ``shift`` as a buffered tree at 10 ns, and is held at 0 by
case analysis in ``func`` only.

Port budgets
------------

Each budget is a share of the interface clock's period and counts from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - Input or output delay
     - Left inside the block
   * - ``dispatch_*``
     - 40%
     - 444 ps
     - 633 ps
   * - ``tload_*``
     - 35%
     - 389 ps
     - 689 ps
   * - ``preq_*``, ``presp_*``
     - 50%
     - 556 ps
     - 522 ps
   * - ``lrd_req_*``
     - 45%
     - 500 ps
     - 578 ps
   * - ``lrd_resp_*``
     - 55%
     - 611 ps
     - 467 ps
   * - ``ring_*``
     - 40% of ``ring_clk``
     - 4000 ps
     - 5700 ps
   * - Scan ports in ``shift``
     - 40% of 10 ns
     - 4000 ps
     - 5700 ps

The inside share is the period less the budget and the setup uncertainty. Every input of
a core channel is registered before use and every output is driven from a register, so
the inside share holds only a wire, a buffer chain and a flip-flop. The ring station
decodes the header between its input and output registers, which its 5.7 ns leaves room
for.

Power
-----

The SRAM macros draw 3 mW per ``fakeram_256x128``, 2 mW per ``fakeram_256x64``, 1.5 mW per
``fakeram7_256x32`` and ``fakeram7_256x34``, and 0.5 mW per ``fakeregfile_32x46``, 15.5 mW
in all. The sign-off check adds these figures to the macros' Liberty power. At the
workload each ``fakeregfile_32x46`` then draws about 5.5 mW, nearly all of it the clock's
internal power in its Liberty view, so the two queue macros are the densest loads of the
supply grid. The static IR drop on each rail must stay within 2% of the supply.

Floorplan
---------

The die is a 2:1 rectangle with its wide edge north, and its core lies 1.08 um inside each
edge. The core is sized for 50% starting utilization: the synthesized standard cells with
their scan flip-flops and the nine macros fill half of it. The keep-out around the macros
is not counted as used area. At 48 tracker entries the cells take 8,861 um2 and the macros
5,495 um2, so the core is 28,713 um2 and the die about 243.0 x 121.5 um. The die area
must not exceed 29,600 um2, which leaves room for rounding to whole rows and sites.

The floorplan, power grid and clock tree are derived in the floorplan document.

RTL freeze
----------

The RTL of release 1.0 in ``rtl/`` is frozen. A change to it from now on needs a reason
from a sign-off report, a review finding or a failing test, given in its commit. Release
1.1 revises seven units in new files under ``rtl/r1p1/``, which ``design_r1p1.json``
lists in place of their release 1.0 files, so that ``make frozen`` still rebuilds the
frozen block byte for byte (run record *Release 1.1*).

Frozen block
------------

The block was frozen at commit 17069ed, and its RTL has since changed only by the reset
mends (run record *Reset mends*). Its database is what ``make frozen`` builds from the
committed files: synthesis and the layout flow at eight threads, checked against the
digests in ``signoff/frozen.sha256`` (the DEF, the final netlist, and the GDS without its
write times), which are those of the layout with the mends. The kit update's ECO starts
from it. The database frozen at commit 17069ed, which passed the sign-off command on its
own (run record *Sign-off of the frozen block*), is rebuilt by the targets of commit
bbf90f0 (``make released-checkout``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 243.00 x 121.50 um (29,524.5 um2)
   * - Synthesized and placed cells
     - 47,717 and 58,303
   * - Setup slack, functional, SS
     - +67.9 ps (+44.6 ps under the kit update's wire capacitance, flow extraction)
   * - Hold slack, worst of both modes and all corners
     - +4.0 ps (FF)
   * - Static drop
     - 1.03% (VDD), 1.12% (VSS)
   * - Power at the workload
     - 56.4 mW

Kit update
----------

The kit owners' update bans two sets of cells and raises the wire capacitance of the
signal layers. The ECO takes the frozen block through it. You apply the update with
``make kit-update``, which runs ``scripts/kit_update.py`` on the kit's slow-corner
Liberty, its extraction rules and its layer estimates, and writes these files into
``build/kit_update``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``banned_cells.txt``
     - Every banned cell, one per line
   * - ``banned_cells.json``
     - Rule, function, drive and replacement of each banned cell
   * - ``dont_use.txt``
     - The banned list as name patterns for the repair steps
   * - ``rcx_patterns_scaled.rules``
     - The extraction rules with the scaled wire capacitance
   * - ``layer_rc_scaled.tcl``
     - The flow's layer estimates with the scaled wire capacitance
   * - ``summary.txt``
     - Counts of the run, also printed while it runs

Banned cells
~~~~~~~~~~~~

Two rules ban cells:

1. Every SLVT cell whose drive is the lowest among the SLVT cells of its function.
2. Every AOI or OAI cell with exactly three inputs, in every flavour (LVT, RVT, SLVT and
   SRAM).

Two cells have the same function when they have the same input and output pins and each
output has the same truth table over the inputs, computed from the Liberty function.
Flip-flops and latches are grouped by their storage group (clock, next state, clear,
preset and bank width, each as a truth table) and by what each output gives of the
stored state, and clock gates by their state table and gating style. Tie cells have a
constant function with a single drive, so the SLVT ones are banned. Fillers, taps and
decaps have no Liberty view and are outside the rules. The multi-bit flip-flops of the
kit are covered, although the flow does not load them.

The drive of a cell is the strength in its name (``x1``, ``xp33`` for 0.33, ``x1p5`` for
1.5). It is checked against the output resistance of the delay tables, taken as the
slope of delay against load at the smallest input transition and the two largest loads,
on the cell's weakest arc. Within each SLVT function a cell of lower strength must not
drive more than 5% harder than a stronger one, or the update stops. The output pin's
``max_capacitance`` is not used, because the kit rounds it to a few values (23.04, 46.08,
92.16 fF and so on) that many drives share and that put ``NAND2x1p5`` below ``NAND2x1``.
Cells of equal strength at the lowest drive are banned together. The hold buffers
``HB1xp67`` to ``HB4xp67``, for example, have the buffer's function and share its lowest
drive.

A cell is AOI when the complement of its output is an OR of ANDs over disjoint inputs,
with at least two terms and a term of two or more inputs, and OAI when it is the dual.
This is decided from the truth table, and with three inputs it finds ``AOI21`` and
``OAI21`` in each flavour.

Every banned cell has a replacement of the same function and pins for the ECO. A
lowest-drive SLVT cell is replaced by the next SLVT drive, or by the same drive in LVT
when its function has no other SLVT drive. A three-input AOI or OAI cell is replaced by
a four-input cell of the same kind and flavour with one pair of inputs joined on one
net (an ``AOI22`` with ``B1`` and ``B2`` both on ``B`` for an ``AOI21``), and the pin map is
checked by truth table. The replacement is the weakest allowed cell whose output
resistance is at most 5% above the banned cell's. Note that replacing a hold buffer by
``BUFx2`` shortens its delay, so hold must be checked again after the ECO.

.. Generated by scripts/kit_update.py: begin

On the kit's SS Liberty the update bans 117 cells, 95 of the lowest SLVT drive of their
function and 24 three-input AOI and OAI cells, 2 of them under both rules.

=========  ==========================  ==========================  ==========
Function   Banned SLVT cell            Replacement                 By
=========  ==========================  ==========================  ==========
A2O1A1I    A2O1A1Ixp33_ASAP7_75t_SL    A2O1A1Ixp33_ASAP7_75t_L     LVT
A2O1A1O1I  A2O1A1O1Ixp25_ASAP7_75t_SL  A2O1A1O1Ixp25_ASAP7_75t_L   LVT
AND2       AND2x2_ASAP7_75t_SL         AND2x4_ASAP7_75t_SL         next drive
AND3       AND3x1_ASAP7_75t_SL         AND3x2_ASAP7_75t_SL         next drive
AND4       AND4x1_ASAP7_75t_SL         AND4x2_ASAP7_75t_SL         next drive
AND5       AND5x1_ASAP7_75t_SL         AND5x2_ASAP7_75t_SL         next drive
AO21       AO21x1_ASAP7_75t_SL         AO21x2_ASAP7_75t_SL         next drive
AO211      AO211x2_ASAP7_75t_SL        AO211x2_ASAP7_75t_L         LVT
AO22       AO22x1_ASAP7_75t_SL         AO22x2_ASAP7_75t_SL         next drive
AO221      AO221x1_ASAP7_75t_SL        AO221x2_ASAP7_75t_SL        next drive
AO222      AO222x2_ASAP7_75t_SL        AO222x2_ASAP7_75t_L         LVT
AO31       AO31x2_ASAP7_75t_SL         AO31x2_ASAP7_75t_L          LVT
AO32       AO32x1_ASAP7_75t_SL         AO32x2_ASAP7_75t_SL         next drive
AO322      AO322x2_ASAP7_75t_SL        AO322x2_ASAP7_75t_L         LVT
AO33       AO33x2_ASAP7_75t_SL         AO33x2_ASAP7_75t_L          LVT
AO331      AO331x1_ASAP7_75t_SL        AO331x2_ASAP7_75t_SL        next drive
AO332      AO332x1_ASAP7_75t_SL        AO332x2_ASAP7_75t_SL        next drive
AO333      AO333x1_ASAP7_75t_SL        AO333x2_ASAP7_75t_SL        next drive
AOI21      AOI21xp33_ASAP7_75t_SL      AOI22xp5_ASAP7_75t_SL       tied pair
AOI211     AOI211xp5_ASAP7_75t_SL      AOI211x1_ASAP7_75t_SL       next drive
AOI22      AOI22xp33_ASAP7_75t_SL      AOI22xp5_ASAP7_75t_SL       next drive
AOI221     AOI221xp5_ASAP7_75t_SL      AOI221x1_ASAP7_75t_SL       next drive
AOI222     AOI222xp33_ASAP7_75t_SL     AOI222xp33_ASAP7_75t_L      LVT
AOI31      AOI31xp33_ASAP7_75t_SL      AOI31xp67_ASAP7_75t_SL      next drive
AOI311     AOI311xp33_ASAP7_75t_SL     AOI311xp33_ASAP7_75t_L      LVT
AOI32      AOI32xp33_ASAP7_75t_SL      AOI32xp33_ASAP7_75t_L       LVT
AOI321     AOI321xp33_ASAP7_75t_SL     AOI321xp33_ASAP7_75t_L      LVT
AOI322     AOI322xp5_ASAP7_75t_SL      AOI322xp5_ASAP7_75t_L       LVT
AOI33      AOI33xp33_ASAP7_75t_SL      AOI33xp33_ASAP7_75t_L       LVT
AOI331     AOI331xp33_ASAP7_75t_SL     AOI331xp33_ASAP7_75t_L      LVT
AOI332     AOI332xp33_ASAP7_75t_SL     AOI332xp33_ASAP7_75t_L      LVT
AOI333     AOI333xp33_ASAP7_75t_SL     AOI333xp33_ASAP7_75t_L      LVT
BUF        HB1xp67_ASAP7_75t_SL        BUFx2_ASAP7_75t_SL          next drive
BUF        HB2xp67_ASAP7_75t_SL        BUFx2_ASAP7_75t_SL          next drive
BUF        HB3xp67_ASAP7_75t_SL        BUFx2_ASAP7_75t_SL          next drive
BUF        HB4xp67_ASAP7_75t_SL        BUFx2_ASAP7_75t_SL          next drive
DFFASRHQN  DFFASRHQNx1_ASAP7_75t_SL    DFFASRHQNx1_ASAP7_75t_L     LVT
DFFHQ      DFFHQx4_ASAP7_75t_SL        DFFHQx4_ASAP7_75t_L         LVT
DFFHQN     DFFHQNx1_ASAP7_75t_SL       DFFHQNx2_ASAP7_75t_SL       next drive
DFFHQNV2X  DFFHQNV2Xx1_ASAP7_75t_SL    DFFHQNV2Xx2_ASAP7_75t_SL    next drive
DFFHQNV4X  DFFHQNH2V2Xx1_ASAP7_75t_SL  DFFHQNH2V2Xx2_ASAP7_75t_SL  next drive
DFFHQNV4X  DFFHQNV4Xx1_ASAP7_75t_SL    DFFHQNV4Xx2_ASAP7_75t_SL    next drive
DFFLQ      DFFLQx4_ASAP7_75t_SL        DFFLQx4_ASAP7_75t_L         LVT
DFFLQN     DFFLQNx1_ASAP7_75t_SL       DFFLQNx2_ASAP7_75t_SL       next drive
DHL        DHLx1_ASAP7_75t_SL          DHLx2_ASAP7_75t_SL          next drive
DLL        DLLx1_ASAP7_75t_SL          DLLx2_ASAP7_75t_SL          next drive
FA         FAx1_ASAP7_75t_SL           FAx1_ASAP7_75t_L            LVT
HA         HAxp5_ASAP7_75t_SL          HAxp5_ASAP7_75t_L           LVT
ICG        ICGx1_ASAP7_75t_SL          ICGx2_ASAP7_75t_SL          next drive
INV        INVxp33_ASAP7_75t_SL        INVxp67_ASAP7_75t_SL        next drive
MAJ        MAJx2_ASAP7_75t_SL          MAJx3_ASAP7_75t_SL          next drive
MAJI       MAJIxp5_ASAP7_75t_SL        MAJIxp5_ASAP7_75t_L         LVT
NAND2      NAND2xp33_ASAP7_75t_SL      NAND2xp5_ASAP7_75t_SL       next drive
NAND3      NAND3xp33_ASAP7_75t_SL      NAND3x1_ASAP7_75t_SL        next drive
NAND4      NAND4xp25_ASAP7_75t_SL      NAND4xp75_ASAP7_75t_SL      next drive
NAND5      NAND5xp2_ASAP7_75t_SL       NAND5xp2_ASAP7_75t_L        LVT
NOR2       NOR2xp33_ASAP7_75t_SL       NOR2xp67_ASAP7_75t_SL       next drive
NOR3       NOR3xp33_ASAP7_75t_SL       NOR3x1_ASAP7_75t_SL         next drive
NOR4       NOR4xp25_ASAP7_75t_SL       NOR4xp75_ASAP7_75t_SL       next drive
NOR5       NOR5xp2_ASAP7_75t_SL        NOR5xp2_ASAP7_75t_L         LVT
O2A1O1I    O2A1O1Ixp33_ASAP7_75t_SL    O2A1O1Ixp5_ASAP7_75t_SL     next drive
OA21       OA21x2_ASAP7_75t_SL         OA21x2_ASAP7_75t_L          LVT
OA211      OA211x2_ASAP7_75t_SL        OA211x2_ASAP7_75t_L         LVT
OA22       OA22x2_ASAP7_75t_SL         OA22x2_ASAP7_75t_L          LVT
OA221      OA221x2_ASAP7_75t_SL        OA221x2_ASAP7_75t_L         LVT
OA222      OA222x2_ASAP7_75t_SL        OA222x2_ASAP7_75t_L         LVT
OA31       OA31x2_ASAP7_75t_SL         OA31x2_ASAP7_75t_L          LVT
OA33       OA33x2_ASAP7_75t_SL         OA33x2_ASAP7_75t_L          LVT
OA331      OA331x1_ASAP7_75t_SL        OA331x2_ASAP7_75t_SL        next drive
OA332      OA332x1_ASAP7_75t_SL        OA332x2_ASAP7_75t_SL        next drive
OA333      OA333x1_ASAP7_75t_SL        OA333x2_ASAP7_75t_SL        next drive
OAI21      OAI21xp33_ASAP7_75t_SL      OAI22xp5_ASAP7_75t_SL       tied pair
OAI211     OAI211xp5_ASAP7_75t_SL      OAI211xp5_ASAP7_75t_L       LVT
OAI22      OAI22xp33_ASAP7_75t_SL      OAI22xp5_ASAP7_75t_SL       next drive
OAI221     OAI221xp5_ASAP7_75t_SL      OAI221xp5_ASAP7_75t_L       LVT
OAI222     OAI222xp33_ASAP7_75t_SL     OAI222xp33_ASAP7_75t_L      LVT
OAI31      OAI31xp33_ASAP7_75t_SL      OAI31xp67_ASAP7_75t_SL      next drive
OAI311     OAI311xp33_ASAP7_75t_SL     OAI311xp33_ASAP7_75t_L      LVT
OAI32      OAI32xp33_ASAP7_75t_SL      OAI32xp33_ASAP7_75t_L       LVT
OAI321     OAI321xp33_ASAP7_75t_SL     OAI321xp33_ASAP7_75t_L      LVT
OAI322     OAI322xp33_ASAP7_75t_SL     OAI322xp33_ASAP7_75t_L      LVT
OAI33      OAI33xp33_ASAP7_75t_SL      OAI33xp33_ASAP7_75t_L       LVT
OAI331     OAI331xp33_ASAP7_75t_SL     OAI331xp33_ASAP7_75t_L      LVT
OAI332     OAI332xp33_ASAP7_75t_SL     OAI332xp33_ASAP7_75t_L      LVT
OAI333     OAI333xp33_ASAP7_75t_SL     OAI333xp33_ASAP7_75t_L      LVT
OR2        OR2x2_ASAP7_75t_SL          OR2x4_ASAP7_75t_SL          next drive
OR3        OR3x1_ASAP7_75t_SL          OR3x2_ASAP7_75t_SL          next drive
OR4        OR4x1_ASAP7_75t_SL          OR4x2_ASAP7_75t_SL          next drive
OR5        OR5x1_ASAP7_75t_SL          OR5x2_ASAP7_75t_SL          next drive
SDFH       SDFHx1_ASAP7_75t_SL         SDFHx2_ASAP7_75t_SL         next drive
SDFL       SDFLx1_ASAP7_75t_SL         SDFLx2_ASAP7_75t_SL         next drive
TIEHI      TIEHIx1_ASAP7_75t_SL        TIEHIx1_ASAP7_75t_L         LVT
TIELO      TIELOx1_ASAP7_75t_SL        TIELOx1_ASAP7_75t_L         LVT
XNOR2      XNOR2xp5_ASAP7_75t_SL       XNOR2x1_ASAP7_75t_SL        next drive
XOR2       XOR2xp5_ASAP7_75t_SL        XOR2x1_ASAP7_75t_SL         next drive
=========  ==========================  ==========================  ==========

Three-input AOI and OAI cells of every flavour, with the replacement's pins:

========================  ========================  =====================
Banned cell               Replacement               Pins
========================  ========================  =====================
AOI21x1_ASAP7_75t_L       AOI22x1_ASAP7_75t_L       A1=A1 A2=A2 B1=B B2=B
AOI21xp33_ASAP7_75t_L     AOI22xp33_ASAP7_75t_L     A1=A1 A2=A2 B1=B B2=B
AOI21xp5_ASAP7_75t_L      AOI22xp5_ASAP7_75t_L      A1=A1 A2=A2 B1=B B2=B
OAI21x1_ASAP7_75t_L       OAI22x1_ASAP7_75t_L       A1=A1 A2=A2 B1=B B2=B
OAI21xp33_ASAP7_75t_L     OAI22xp33_ASAP7_75t_L     A1=A1 A2=A2 B1=B B2=B
OAI21xp5_ASAP7_75t_L      OAI22xp5_ASAP7_75t_L      A1=A1 A2=A2 B1=B B2=B
AOI21x1_ASAP7_75t_R       AOI22x1_ASAP7_75t_R       A1=A1 A2=A2 B1=B B2=B
AOI21xp33_ASAP7_75t_R     AOI22xp33_ASAP7_75t_R     A1=A1 A2=A2 B1=B B2=B
AOI21xp5_ASAP7_75t_R      AOI22xp5_ASAP7_75t_R      A1=A1 A2=A2 B1=B B2=B
OAI21x1_ASAP7_75t_R       OAI22x1_ASAP7_75t_R       A1=A1 A2=A2 B1=B B2=B
OAI21xp33_ASAP7_75t_R     OAI22xp33_ASAP7_75t_R     A1=A1 A2=A2 B1=B B2=B
OAI21xp5_ASAP7_75t_R      OAI22xp5_ASAP7_75t_R      A1=A1 A2=A2 B1=B B2=B
AOI21x1_ASAP7_75t_SL      AOI22x1_ASAP7_75t_SL      A1=A1 A2=A2 B1=B B2=B
AOI21xp33_ASAP7_75t_SL    AOI22xp5_ASAP7_75t_SL     A1=A1 A2=A2 B1=B B2=B
AOI21xp5_ASAP7_75t_SL     AOI22xp5_ASAP7_75t_SL     A1=A1 A2=A2 B1=B B2=B
OAI21x1_ASAP7_75t_SL      OAI22x1_ASAP7_75t_SL      A1=A1 A2=A2 B1=B B2=B
OAI21xp33_ASAP7_75t_SL    OAI22xp5_ASAP7_75t_SL     A1=A1 A2=A2 B1=B B2=B
OAI21xp5_ASAP7_75t_SL     OAI22xp5_ASAP7_75t_SL     A1=A1 A2=A2 B1=B B2=B
AOI21x1_ASAP7_75t_SRAM    AOI22x1_ASAP7_75t_SRAM    A1=A1 A2=A2 B1=B B2=B
AOI21xp33_ASAP7_75t_SRAM  AOI22xp33_ASAP7_75t_SRAM  A1=A1 A2=A2 B1=B B2=B
AOI21xp5_ASAP7_75t_SRAM   AOI22xp5_ASAP7_75t_SRAM   A1=A1 A2=A2 B1=B B2=B
OAI21x1_ASAP7_75t_SRAM    OAI22x1_ASAP7_75t_SRAM    A1=A1 A2=A2 B1=B B2=B
OAI21xp33_ASAP7_75t_SRAM  OAI22xp33_ASAP7_75t_SRAM  A1=A1 A2=A2 B1=B B2=B
OAI21xp5_ASAP7_75t_SRAM   OAI22xp5_ASAP7_75t_SRAM   A1=A1 A2=A2 B1=B B2=B
========================  ========================  =====================

Functions with a single SLVT drive (44), replaced in LVT at the same drive: A2O1A1I,
A2O1A1O1I, AO211, AO222, AO31, AO322, AO33, AOI222, AOI311, AOI32, AOI321, AOI322, AOI33,
AOI331, AOI332, AOI333, DFFASRHQN, DFFHQ, DFFLQ, FA, HA, MAJI, NAND5, NOR5, OA21, OA211,
OA22, OA221, OA222, OA31, OA33, OAI211, OAI221, OAI222, OAI311, OAI32, OAI321, OAI322,
OAI33, OAI331, OAI332, OAI333, TIEHI, TIELO.

.. Generated by scripts/kit_update.py: end

You regenerate the list above with ``make kit-update-doc``, and ``make
kit-update-doc-check`` fails when it differs from what the kit gives.

Wire capacitance
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Capacitance
   * - M2 to M5
     - 1.10 times the kit's
   * - M6 and M7
     - 1.06 times the kit's

In the extraction rules the coupling and fringe columns of every table of a scaled
layer's wires are multiplied, and resistance is kept. The M1 tables are left as they
are, including their coupling to M2. The same rules file serves the extraction of the
flow's timing under the update (``make flow-scaled-timing``) and the sign-off corners of
the ECO level, as the ``rcx`` of each ``[[corner]]`` entry.

The flow's estimates are the kit's layer values with the scaled capacitance. The kit
gives M8 and M9 no values, so they take the resistance that the flow gives them and no
capacitance, which the supply grid on those layers does not need.

Release 1.1
-----------

Release 1.1 (level ``bti_r1p1``) is the revised scheduling laid out anew on the updated
kit in the frozen block's outline, pins, pin order, macro places and bump model. The kit
update's banned cells are barred in synthesis and at every layout step, and the flow's
estimates and extraction and every sign-off corner use the scaled wire capacitance. It
passed the sign-off command in its recorded run from a clean checkout (run record
*Sign-off of release 1.1*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 243.00 x 121.50 um (29,524.5 um2), as the frozen block
   * - Synthesized and placed cells
     - 50,630 and 60,720
   * - Setup slack, functional, SS, scaled rules
     - +92.3 ps
   * - Hold slack, worst of both modes and all corners, scaled rules
     - +7.4 ps (FF)
   * - Static drop
     - 1.12% at the worst rail
   * - Power at the workload
     - 57.7 mW
   * - Remote-miss interval, unique and shared streams of Cycle account
     - 8.51 and 9.93 cycles

Release 1.2
-----------

Release 1.2 (level ``bti_r1p2``, design file ``design_r1p2.json``) is the 1 GHz grade of
release 1.1. It keeps release 1.1's function, ports, macros and scheduling and runs the
core clock at 1.000 ns. It is laid out on the updated kit, with the banned cells unused and
the scaled wire capacitance at every corner, in the frozen block's outline (243.0 x
121.5 um), pins, pin order and bump model, so chip integration sees release 1.0's abstract.
Its design file lists the grade's own top level (``rtl/r1p2/bti.sv``, with
``TRACKER_ENTRIES`` at 54 where ``rtl/bti.sv`` keeps 48) and sequencer
(``rtl/r1p2/bti_sequencer.sv``), and release 1.1's files for the other units.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1000 ps
     - 30 ps (3%)
     - 8 ps
   * - ``ring_clk``
     - 10000 ps
     - 300 ps
     - 8 ps
   * - Both, in ``shift``
     - 10000 ps
     - 300 ps
     - 8 ps

The constraints are ``constraints/r1p2/bti_func.sdc``, ``bti_shift.sdc`` and
``bti_flow.sdc`` in the same folder. The functional file sets the period once, as
``core_period``, and derives the uncertainty and every core budget from it.

Port budgets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~

The budgets are the same shares as in Port budgets above, taken of the shorter period.
The inside share is the period less the budget and the setup uncertainty, as before.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - Input or output delay
     - Left inside at 1.000 ns
     - Left inside at 1.111 ns
   * - ``dispatch_*``
     - 40%
     - 400 ps
     - 570 ps
     - 633 ps
   * - ``tload_*``
     - 35%
     - 350 ps
     - 620 ps
     - 689 ps
   * - ``preq_*``, ``presp_*``
     - 50%
     - 500 ps
     - 470 ps
     - 522 ps
   * - ``lrd_req_*``
     - 45%
     - 450 ps
     - 520 ps
     - 578 ps
   * - ``lrd_resp_*``
     - 55%
     - 550 ps
     - 420 ps
     - 467 ps
   * - ``ring_*``, and the scan ports in ``shift``
     - 40% of 10 ns
     - 4000 ps
     - 5700 ps
     - 5700 ps

The SRAM macros' power scales with the clock. The sign-off check adds 3.34 mW per
``fakeram_256x128``, 2.23 mW per ``fakeram_256x64``, 1.67 mW per ``fakeram7_256x32`` and
``fakeram7_256x34``, and 0.56 mW per ``fakeregfile_32x46``, 17.27 mW in all.

Round trip and atom memory
~~~~~~~~~~~~~~~~~~~~~~~~~~

The links and home nodes do not get faster with the core clock, so the grade assumes a
network round trip of 444 core cycles, the 444 ns that 400 cycles take at 900 MHz, and
takes 400 cycles as the fast case. Its goals must hold at both round trips (interface
specification, Performance).

The pipeline counts cycles, not time. A resident term with four local members offers its
last local request at cycle 5 and is loaded into the dispatch register at cycle 10 only if
the atom memory answers two cycles after accepting a request (Pipeline). The interface
specification therefore states a two-cycle answer at every clock grade, which at 1 GHz is
2.0 ns. A memory that keeps the 2.22 ns of the 900 MHz part answers in three cycles at
1 GHz, and the term is loaded at cycle 11.

Tracker size of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

At 444 cycles an entry lives about 453 cycles (2 to send, 444 round trip, 7 to its fill),
and 48 entries give 453 / 48 = 9.44 cycles per miss, 10% over the goal of 8.6. Neither
locked bench shows this, because both run the network at 400 cycles.
``TRACKER_ENTRIES`` was therefore set again by the workload's measured interval at 444
cycles, on release 1.1's sequencer. 53 entries give 8.81 cycles per miss and 54 give
8.48, so 54 is the smallest count that meets 8.6 (run record *Cycle account of the 1 GHz
grade*).

With release 1.1's sequencer the shared stream loses about 3% once the tracker no longer
binds it (from 53 entries at 444 and 52 at 400). At 54 entries it takes 10.20 cycles per
miss at 444 and 10.23 at 400, against release 1.1's 9.93 at 48 entries, and misses the
shared-atom goal at both round trips.

Sequencer change
~~~~~~~~~~~~~~~~

Release 1.1 lets a walker remote member that holds a credit go ahead of the release slot
every other cycle (Scheduling). With 54 entries the shared stream has credits to spare, so
walker and release members alternate and both slots empty together. Both then stay empty
through the next replay read, the walker read that waits for its parked-slot credit, and
the landing, three cycles in all. The grade keeps the release slot first once four
credits are free, and lets the walker member go first only while fewer are free
(``tracker_short``). The sequencer's ports are unchanged, and two assertions check the
rule: the credit level is never above 4, and no walker member issues ahead of a ready
release while four or more credits are free.

The unique stream's cycle account is the same before and after the change. The change
adds no cycle to a miss merge, the resident path, an entry's life (453.0 cycles before and
after) or the release path. No later change may add a cycle to any of these unless the
cycle account shows every goal met at both round trips. Each cycle added to an entry's
life costs 1/54 cycle per miss. The shared-atom goal of 10.13 cycles is release 1.1's 9.93
with 2% allowed, so a loss of up to 2% on that stream meets the goal and shows only in the
cycle account.

Cycle account of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table counts busy cycles per request as in Cycle account above, on the grade's RTL at
1.000 ns and at both round trips. It was made by ``make cycle-count-r1p2`` (run record
*Cycle account of the 1 GHz grade*). The tracker's bound is the life of an entry divided
by 54.

.. list-table::
   :header-rows: 1

   * - Resource, cycles per request
     - Unique, 400
     - Unique, 444
     - Shared, 400
     - Shared, 444
   * - Tag port (lookups, fill read and write)
     - 4.03
     - 4.03
     - 8.18
     - 8.01
   * - Sequencer (member issues and table reads)
     - 3.03
     - 3.03
     - 8.50
     - 8.38
   * - Fill engine
     - 3.24
     - 3.24
     - 3.98
     - 3.85
   * - Table port
     - 0.68
     - 0.68
     - 2.04
     - 2.00
   * - Request port
     - 1.00
     - 1.00
     - 1.00
     - 1.00
   * - Tracker, entry life / 54
     - 7.57
     - 8.39
     - 7.57
     - 8.39
   * - Measured interval
     - 7.66
     - 8.48
     - 9.62
     - 9.57
   * - Measured before the sequencer change
     - 7.66
     - 8.48
     - 10.23
     - 10.20

The unique stream stays within 0.1 cycle of the tracker's bound at both round trips. In
the shared stream the sequencer change removes 1.1 cycles per request of empty slots at
444, and the tag port, busy 8.01 cycles per request, is now the floor. Both streams meet
their goals at both round trips.

Design figures
~~~~~~~~~~~~~~

The grade passed the sign-off command in its recorded run (run record *Layout of the 1 GHz
grade*). Its flow keeps release 1.1's settings and adds what its layout needed (floorplan
guide, Release 1.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 243.00 x 121.50 um (29,524.5 um2), as the frozen block
   * - Synthesized and placed cells
     - 50,256 and 59,154
   * - Setup slack, functional, SS, scaled rules
     - +55.5 ps at 1.000 ns
   * - Hold slack, worst of both modes and all corners, scaled rules
     - +13.8 ps (FF)
   * - SLVT share
     - 1.3%
   * - Static drop
     - 1.24% at the worst rail
   * - Power at the workload
     - 63.5 mW
   * - Remote-miss interval, unique and shared atoms, at 400 and 444 cycles
     - 7.66 and 9.62, 8.48 and 9.57 cycles

Release 1.2.1
-------------

Release 1.2.1 (level ``bti_r1p2_eco``, design file ``design_r1p2_eco.json``) is a
functional ECO of release 1.2 on its routed database. It removes the loss of miss rate
on the 1 GHz grade when some atoms are answered late (design review, R24). The ports,
clocks, constraints, macros, floorplan and every rule but the release of the queue head
are those of release 1.2. The RTL change touches the parked-term queue, the request
tracker and the core that joins them, and is kept as a patch of release 1.1's three files
(``eco/r1p2/rtl.patch``). You apply it with ``make r1p2-eco-rtl``, which writes the
patched copies into ``build/r1p2_eco/rtl``, where the design file reads them.

Slow atoms
~~~~~~~~~~

The sustained test's slow-atom step runs the unique stream again and answers the remote
atoms whose ID bits [5:0] are 5, one in 64, after 800 cycles, or after 889 at the
444-cycle round trip (the 889 ns that 800 cycles take at 900 MHz). Its interval is taken
over requests 256 to 1,280, as for the unique stream. On release 1.2 it sustains one
remote miss every 23.08 cycles, against 7.66 in the same run without slow atoms. In time
the 1 GHz part then takes 23.08 ns per miss and release 1.1 at 900 MHz takes 9.78 ns (8.80
cycles of 1.111 ns), so the faster grade is 2.4 times slower in this case (run record
*Slow atoms on the 1 GHz grade*).

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles per miss, without slow atoms
     - Cycles per miss, with slow atoms
     - Time per miss, with slow atoms
   * - Release 1.1, 900 MHz, 48 entries
     - 8.51
     - 8.80
     - 9.78 ns
   * - Release 1.2, 1 GHz, 54 entries
     - 7.66
     - 23.08
     - 23.08 ns

A parked record notes, for each member it waits on, the entry's tag and its one-bit
generation. While the record waits behind the head, that entry can be filled, freed and
allocated again by later terms. Once it has been allocated an even number of times the
generation reads as it did at the park, and the entry is pending again for a later term.
The record, once it reaches the head, then waits for that term's round trip. Release
1.1's rule that keeps a member clear once seen clear covers only allocations made while
the record is the head.

Release rule
~~~~~~~~~~~~

Each tracker entry keeps the 7-bit queue position of the record that allocated it, its
owner. A pending entry holds the head only while the head's own record allocated it. A
member of the head is clear when any of the following holds:

1. It does not wait, or its tag names no entry.
2. Its entry is not pending.
3. Its entry was not allocated by the head's record (``head_owned`` low).
4. Its entry's generation differs from the one in the record.
5. It has been seen clear since its record became the head.

The third condition is new, and the other four are release 1.1's. A head
therefore never leaves with a member not yet filled for it. An entry allocated by a later
record was filled for the head before it was freed and allocated again. An entry that the
head merged onto was allocated by an older record, and that record left the queue only
once the entry was filled. A changed generation and a member seen clear also show an
entry filled since the park, so none of the old conditions releases a head early.

The position written at an allocation (``alloc_position``) is the queue's write pointer,
plus one if a record is being written in that cycle. The walker term that allocates
resolves into the next record written, after any record still being written. This gives
the allocating term's own record, because one walker term resolves at a time and every
term that allocates an entry parks (an allocating member waits). A replay never
allocates.

Each entry registers, every cycle, whether its owner equals the queue's read pointer
(``head_position``). The registered bit (``head_owned``) goes to the queue, which reads it
in the same cycle as the entry's pending flag. The compare can be registered because the
read pointer moves at a pop and the next head is read three cycles later (fetch, read,
arrive), so the bit has settled before the head needs it. After an allocation the bit is
stale for one cycle. That can only hold the head one cycle longer and never release it
early, because a new owner equals the head's position only when the queue is empty.

Two assertions check the rule in simulation. ``park_release_unfilled`` fails when a head
leaves with a member whose entry is still pending for the head's own record, and
``park_owner_behind_head`` fails when an entry that the head waits on is pending for a
record that is neither behind the head nor the walker term's.

Edge cases
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Queue full, wrap of the position
     - The parked-slot credits keep the queue's records and the admitted walker terms at
       64 or fewer, so the owner of every pending entry lies within 64 positions of the
       head. Positions are compared only for equality and wrap at 128, so no two owners
       in that window alias.
   * - Tracker full
     - No entry is allocated and no owner is written. The walker waits for a credit as in
       Scheduling, and the rule is unchanged.
   * - Entry freed and allocated again in one cycle
     - The allocator offers only an entry that was free in the cycle before, so this does
       not occur (assertion ``entry_allocated_live``). The entry's state gives allocation
       priority over a free, and every allocation writes the owner, so the entry would
       belong to its new record.
   * - Merge onto an older record's entry
     - The entry is pending only while its owner is still in the queue. The owner leaves
       only once the entry is filled, before the merging record can become the head.
   * - Reset
     - The owner and ``head_owned`` registers have no reset. An owner is written at each
       allocation, and every entry is free after a reset, so an unwritten owner is never
       read as pending. The queue's pointers restart at 0.
   * - Bad or dropped response
     - The response is dropped and counted (rule 2). The entry stays pending for its own
       record, which holds the head until the right response arrives, as in release 1.2.
   * - Step start with a new stamp
     - A step starts only while the unit is idle, with the queue and the tracker empty, so
       no owner is read across the stamp change. Positions count on from step to step.

Registers and signals
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Flip-flops
     - Clock
     - Reset
     - Contents
   * - ``owner_here``
     - Each tracker entry
     - 54 x 7
     - The entry's allocation clock gate (``id_gate``), as its ID register
     - none
     - Queue position of the record that allocated the entry
   * - ``head_owned_here``
     - Each tracker entry
     - 54
     - ``clk``, ungated
     - none
     - Owner equal to the read pointer, registered

The 432 flip-flops are all new. No register of release 1.2 is removed. The queue's head
decision (``head_ready_q``) and its seen-clear bits (``member_seen_q``) keep their
registers and gain ``head_owned`` in their fan-in.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Width
     - Use
   * - ``alloc_position``
     - Queue
     - Tracker
     - 7
     - Position written into the owner at an allocation
   * - ``head_position``
     - Queue
     - Tracker
     - 7
     - The read pointer, a register
   * - ``head_owned``
     - Tracker
     - Queue
     - 54
     - One registered bit per entry, read by the head decision
   * - ``owner_position``
     - Tracker
     - Queue
     - 54 x 7
     - Every owner, read by the assertions only

The position and its compare stay with each entry in the tracker, and only the registered
bit per entry goes to the queue (design review, R26). The entries' ID registers and clock
gates sit in the padded tag compare, about 120 um from the head decision beside the queue
macros. Both long paths start at a register: the read pointer crosses to the compares,
and ``head_owned`` crosses back to the decision, each in a cycle of its own. In the ECO
the new cells are placed in free sites outside the padded compare, beside the clock gate
that clocks them. No long clock net is added, and the padded region gets no denser.

Cycle account of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change adds no cycle to a miss merge, the resident path, an entry's life or the
release path. The owner is written at the same edge as the entry's state, and the head
decision reads ``head_owned`` in the same cycle as the pending flag. The table gives the
figures of release 1.2's bench of record at 1.000 ns, seed 1, on release 1.2 (run record
*Bench of record of release 1.2*) and on the patched RTL (run record *Slow atoms on
release 1.2.1*).

Slow atoms are judged against the same run without them, at each round trip. The goals
``slow_atom_cost`` and ``slow_atom_cost_444`` are the sustained interval with slow atoms
divided by the interval without them, and each must be at most 1.05. Slow atoms above
gives which atoms are late and by how much. At 400 cycles the patched RTL gives 7.92
cycles per miss with slow atoms against 7.66 without, a cost of 1.034, where release 1.2
gives 23.08 and 3.01. At 444 cycles it gives 8.78 against 8.48, a cost of 1.035, where
release 1.2 gives 17.17 and 2.025 (the 444-cycle row comes from release 1.2.1's bench of
record, run ``sustained_444``, and from the same procedure on release 1.2's RTL).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Remote-miss interval at 400 and 444 cycles
     - 7.66 and 8.48
     - 7.66 and 8.48
   * - Shared-atom interval at 400 and 444 cycles
     - 9.62 and 9.57
     - 9.62 and 9.57
   * - Resident dihedral interval and dispatch latency
     - 4 and 10
     - 4 and 10
   * - Sustained interval, unique and shared atoms, 400 cycles
     - 7.66 and 9.65
     - 7.66 and 9.65
   * - Sustained interval with slow atoms and ``slow_atom_cost``, 400 cycles
     - 23.08 and 3.01
     - 7.92 and 1.034
   * - Sustained interval without and with slow atoms, ``slow_atom_cost_444``, 444 cycles
       (slow atoms after 889 cycles)
     - 8.48 and 17.17, 2.025
     - 8.48 and 8.78, 1.035

Patch size
~~~~~~~~~~

Synthesis of the patched RTL at 1.000 ns, with the banned cells barred as for release 1.2,
gives 51,540 cells against release 1.2's 50,256. The patch is therefore 1,284 cells, 432
of them flip-flops, about 2.2% of release 1.2's 59,154 placed cells. The ECO was planned
at about 1,500 cells, under 3% of the block. As built (run record *Functional ECO of release
1.2.1*, run 24), the ECO adds 1,476 cells: the 432 flip-flops, 547 cells of their cones,
116 gates of the entries' state bits and 381 cells of the repair, and removes none.

ECO method
~~~~~~~~~~

The ECO adds the patch to release 1.2's routed database and leaves every start cell in
its place.

1. The start database is release 1.2 rebuilt from committed files at its recorded eight
   flow threads. The digests of its final DEF, GDS (without its write times) and netlist
   are committed as a manifest of their own (``signoff/r1p2_start.sha256``). ``make
   r1p2-start`` rebuilds and checks them, and ``make r1p2-start-check-fail`` shows the
   check refusing a DEF with one cell moved by a site. The rebuild gave the released DEF,
   and sign-off at the release bars matched all 22 recorded figures (run record *Start
   database of release 1.2.1*).
2. The fan-in cones of the new registers are taken from the synthesized patched RTL and
   copied into the routed database, with their register names kept; a cone stops at a
   net proven equal to one of the start's. The changed registers (the head decision and
   the four member-seen bits) keep their start cones: the new rule reads an entry's
   pending state only as pending AND head_owned, so each input of those cones that reads
   bit 0 of an entry's state takes it through a gate with the entry's compare register.
   The gated cones are proven equal to the new netlist's next states, and the final
   netlist to the new netlist, register by register. Start gates left without a load
   would be swept; none are.
3. New cells are placed in free sites outside the padded compare, beside the clock gate
   of their entry, with every start cell locked.
4. Each new flip-flop joins the scan chain that holds its clock gate's group, beside it.
   Chain ends are cut again at group boundaries, so that the longest chain stays within
   2% of the mean and each new group adds at most one link between clock gates (design
   review, R27).
5. The new and changed nets are routed incrementally on the start's routing: global
   routing and repair first, then detailed routing with the wires of every other start
   net held, so that the router does not move them. The repair may also buffer a start
   net whose endpoint is short of the hold margin, since the patch's loads on the clock
   tree move leaf arrivals.
6. Sign-off's frozen check starts from release 1.2's final DEF and keeps its ports, pins,
   pin order, outline, placement and clock tree. Its targets are that no start cell
   moves, that cells are removed only from the changed cones, and that fewer than 5% of
   the block's nets are rerouted.
