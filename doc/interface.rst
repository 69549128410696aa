Interface specification
=======================

Vanuatu-BTI is the bonded-term import unit of one geometry core. Each time step it walks
its term table, finds the position of every member of every term, and hands complete terms
to the bonded-force pipeline. Members owned by this node are read from the local atom
memory. Remote members are looked up in a two-way position cache, and misses are requested
from their home nodes through the network adapter. This document gives everything that is
seen at the ports and the ring registers, so that the block can be verified from it.

Every wide channel uses valid and ready. A transfer takes place on a rising edge of ``clk``
at which both are high. The unit holds an output's data and valid stable from the cycle
valid rises until the transfer. It does not require its sources to do the same.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns), or 1 GHz (1.000 ns) in the 1 GHz grade (release
       1.2). Every channel except the ring belongs to it.
   * - ``ring_clk``
     - in
     - Register-ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. Hold it low for at least 8 cycles
       of ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous at the pin. Hold it low for at least 4 cycles
       of ``ring_clk``.

Each reset is synchronized in its own domain, so its effect begins and ends up to six
cycles of its clock after the pin changes. In those cycles after ``rst_n`` falls, the
unit can still offer and accept transfers, and a term load taken then is written at the
pointer at which it was taken. From the first cycle in which the core reset takes effect
until it ends, ``tload_ready``, ``presp_ready``, ``lrd_resp_ready``, ``preq_valid``,
``lrd_req_valid`` and ``dispatch_valid`` are low, so no transfer takes place in a cycle
in which the core is in reset. From the first cycle after the core reset ends,
``lrd_resp_ready`` and ``presp_ready`` are high. The first cycle in which a ready output
is high can come at any count of cycles after ``rst_n`` rises, and a source must wait for
it.

A local read or a position request is outstanding from the edge at which the memory or
the adapter takes it until its response is taken. The unit counts the reads and the
requests that are outstanding when a core reset takes effect. After the reset it takes
the first that many responses on each channel as their answers, drops them and counts
them in ``LOCAL_DROPPED`` or ``RESP_DROPPED``. It sends no new read or request on a
channel until all of that channel's old responses have been taken. The memory and the
network must therefore answer every read and request that they took, each exactly once,
and no response that was not asked for may arrive while old ones are still due. A
response taken after the last old one, even in the next cycle, is handled as any other.
When the two resets overlap, as at power-up, the unit takes it that nothing is outstanding.

A core reset alone clears the walker, the tracker, the parked-term queue, the term
buffers, the dispatch register, the pin counts, the load pointer, the last started stamp,
the count of applied writes (``STATUS[15:8]``) and the core counters. It keeps ``NODE``
and the term table contents. After the core reset ends, the unit invalidates every cache
tag in a sweep of 256 cycles. A step cannot start before the sweep is done (``STATUS``
shows it), while term loads are accepted during the sweep.

A ring reset alone clears the ring station, including ``SNAP_SELECT``, ``SNAP_DATA`` and
its data valid bit. The core keeps running with its last configuration, and a step in
progress completes.

``NODE`` resets to 0. It is cleared only when the two resets overlap, as at power-up. They
need only overlap, and need not start or end together.

Scan ports (``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_ring_in``,
``scan_ring_out``) are for test only. In functional operation ``scan_en`` is held at 0 and
the scan outputs carry no meaning.

Term load
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tload_valid``
     - in
     - 1
     - A term-table entry is offered.
   * - ``tload_ready``
     - out
     - 1
     - High when the unit is idle, out of reset and the table is not full.
   * - ``tload_data``
     - in
     - 128
     - The entry, in the term format below.

Each accepted entry is written at the load pointer, which then advances by one. The load
pointer returns to 0 on a core reset and on every accepted step start, so each load after a
step replaces the table from entry 0. When the pointer reaches 512, ``tload_ready`` stays low
until the next step start or core reset. During a step ``tload_ready`` is low, so a replay
always reads the entry that was parked.

.. list-table:: Term entry
   :header-rows: 1

   * - Bits
     - Field
   * - [29m+19 : 29m]
     - Atom ID of member m (m = 0 to 3)
   * - [29m+28 : 29m+20]
     - Home node of member m
   * - [117:116]
     - Type: 0 bond (members 0 and 1), 1 angle (members 0 to 2), 2 dihedral (members 0 to 3).
       The code 3 is treated as a dihedral.
   * - [127:118]
     - Parameter index

Fields of members beyond the type's count are ignored. The members of a term must name
different atoms, because a term that names one cached atom several times can overflow the
7-bit pin count of its way. Atom IDs are unique across nodes. A member is local when its
home node equals ``NODE``, and remote otherwise. Every term is expected to have at least
one local member, because a term belongs to a node that owns one of its members. A term
without one is handled correctly, but the latency figures below do not apply to it.

Local atom-memory read
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``lrd_req_valid``, ``lrd_req_ready``
     - out, in
     - 1, 1
     - Read request handshake. The memory may hold ``lrd_req_ready`` low.
   * - ``lrd_req_data``
     - out
     - 20
     - Atom ID
   * - ``lrd_resp_valid``, ``lrd_resp_ready``
     - in, out
     - 1, 1
     - Read response handshake. ``lrd_resp_ready`` is high in every cycle out of core reset.
   * - ``lrd_resp_data``
     - in
     - 128
     - [95:0] position (x, y, z, 32 bits each, x lowest), [115:96] atom ID, [127:116]
       reserved

Responses return in request order, one for each accepted request. The latency figures
assume that the memory raises ``lrd_resp_valid`` for a request at most two cycles of
``clk`` after the cycle in which the request was accepted. The bound is two cycles at every
clock grade, so at 1 GHz the memory must answer within 2.0 ns. Any longer latency is
handled correctly, at lower throughput. A response is dropped and counted in
``LOCAL_DROPPED`` when its read was discarded (its term was parked), when no read is
outstanding, or when its atom ID differs from the one requested. A response dropped for
its atom ID leaves the read outstanding. The answers to reads outstanding at a core reset
are dropped as described in Clocks and resets.

Position request and response
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``preq_valid``, ``preq_ready``
     - out, in
     - 1, 1
     - Request handshake. The adapter may hold ``preq_ready`` low.
   * - ``preq_data``
     - out
     - 40
     - [19:0] atom ID, [28:20] home node, [35:29] tracker tag, [39:36] step stamp
   * - ``presp_valid``, ``presp_ready``
     - in, out
     - 1, 1
     - Response handshake. ``presp_ready`` is high out of core reset and may fall for
       single cycles.
   * - ``presp_data``
     - in
     - 128
     - [95:0] position, [115:96] atom ID, [122:116] tracker tag, [126:123] step stamp,
       [127] reserved

The network answers every request exactly once, after any delay and in any order. No two
outstanding requests share a tag, and at most one request is outstanding for an atom at
any time. A response is matched by its tag. It is dropped and counted in ``RESP_DROPPED``
when the tag names an entry that is free, is already filled or lies beyond
``TRACKER_ENTRIES``, or when its atom ID or stamp differs from the entry's. The answers to
requests outstanding at a core reset are dropped as described in Clocks and resets.

Term dispatch
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dispatch_valid``, ``dispatch_ready``
     - out, in
     - 1, 1
     - Dispatch handshake. The pipeline may hold ``dispatch_ready`` low.
   * - ``dispatch_data``
     - out
     - 512
     - The complete term, in the format below

.. list-table:: Dispatch word
   :header-rows: 1

   * - Bits
     - Field
   * - [32(4c+m)+31 : 32(4c+m)]
     - Coordinate c (0 x, 1 y, 2 z) of member m, so positions fill [383:0]
   * - [384+20m+19 : 384+20m]
     - Atom ID of member m
   * - [475:464]
     - Type [465:464] and parameter index [475:466], as in the entry
   * - [484:476]
     - Table index of the entry
   * - [488:485]
     - Step stamp
   * - [511:489]
     - Zero

The position and atom ID fields of members beyond the type's count are zero. Every term of
a step is dispatched exactly once in that step, with the positions of its atoms at that
step. Terms are dispatched from complete buffers, oldest first. The order between terms is
otherwise free: a term that waits for a remote position is parked and dispatched later,
in table order among the parked terms.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - One ring word per cycle of ``ring_clk`` in which valid is high
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - The same words, one cycle of ``ring_clk`` later

The ring has no back-pressure. A frame is two words in consecutive valid cycles, a header
and a data word, so the word after an empty slot is always a header. In normal operation
the station passes every word with a latency of exactly one cycle, and an empty slot
(valid low) as an empty slot. A request whose hop count is zero is addressed to this
station, which replaces it in the same two slots by its response. Any other request
leaves with its hop count decreased by one. Responses pass unchanged.

During a ring reset ``ring_out_valid`` is low. When the last slot of the reset is empty,
the station takes the first word after the reset as a header. When it holds a word, the
reset may have ended in mid-frame, so the station takes and passes no word, with
``ring_out_valid`` low, until the next empty slot. Frames that enter before that slot are
dropped whole, and the host must send them again.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - Kind: 0 write request, 1 read request, 2 write response, 3 read response
   * - [29:24]
     - Hop count
   * - [23:16]
     - Register address
   * - [15:8]
     - Sequence number, returned unchanged in the response
   * - [7:0]
     - Status, zero in requests. Bit 0 accepted, bit 1 data valid, bits [7:2] zero.

A response keeps the request's hop count. Status bit 1 is set in an accepted read response
(for ``SNAP_DATA`` only once its snapshot is complete) and is clear in every other
response. In a write response the data word is the written data. In a read response it is
the register's value, or zero for an address that does not read (accepted is then 0).

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``IDENT``
     - read
     - 0x4254_0001
   * - 0x01
     - ``NODE``
     - write
     - [8:0] this node's number. Applied in the core across the crossing. Write it only
       while the unit is idle, because a member that is local at the walk must still be
       local at its replay.
   * - 0x02
     - ``STEP``
     - write
     - [3:0] step stamp, [13:4] term count (0 to 512). A step-start command, applied in the
       core across the crossing.
   * - 0x03
     - ``WRITE_STATE``
     - read
     - [0] a write to ``NODE`` or ``STEP`` is still crossing, [15:8] number of accepted
       ``NODE`` and ``STEP`` writes since the ring reset, modulo 256
   * - 0x04
     - ``SNAP_SELECT``
     - read, write
     - [3:0] index of a core register. A write starts a snapshot of that register.
   * - 0x05
     - ``SNAP_DATA``
     - read
     - The last completed snapshot. Status bit 1 (data valid) is set once the snapshot
       started by the last ``SNAP_SELECT`` write is complete. While data valid is clear,
       the data word may already hold the new snapshot.

A write to ``NODE`` or ``STEP`` is posted. It is accepted (status bit 0) only when no
earlier write is still crossing, and otherwise it is discarded and the host must repeat
it. A write to ``SNAP_SELECT`` is accepted when no snapshot is in progress, and a
``SNAP_SELECT`` write that follows a ``SNAP_DATA`` read showing data valid is accepted.
Writes to any other address are not accepted and change nothing. A posted write is applied
in the core at most once. Whether it was applied is read back through the snapshot path:
``STATUS`` counts applied writes, and ``NODE`` and ``TERM_COUNT`` read back the core's own
copies. A core reset does not stop a snapshot in progress. It completes with the value
that the core took before the reset, or with the value after the reset if the core had
not yet taken one.

.. list-table:: Core registers, read by snapshot
   :header-rows: 1

   * - Index
     - Name
     - Description
   * - 0
     - ``STATUS``
     - [3:0] last started stamp, [4] last started stamp valid, [5] idle, [6] tag sweep
       done, [15:8] count of applied ``NODE`` and ``STEP`` writes modulo 256
   * - 1
     - ``NODE``
     - [8:0] the core's copy of ``NODE``
   * - 2
     - ``TERM_COUNT``
     - [9:0] term count of the last started step
   * - 3
     - ``DISPATCHED``
     - Terms dispatched
   * - 4
     - ``REMOTE_LOOKUPS``
     - Remote member lookups issued by the walker (replays are not counted)
   * - 5
     - ``CACHE_HITS``
     - Of those, lookups that missed the tracker and hit the cache
   * - 6
     - ``MERGES``
     - Of those, lookups that matched a live tracker entry
   * - 7
     - ``REQUESTS``
     - Position requests sent
   * - 8
     - ``PARKED``
     - Terms parked
   * - 9
     - ``RESP_DROPPED``
     - Position responses dropped
   * - 10
     - ``LOCAL_DROPPED``
     - Local responses dropped
   * - 11
     - ``FILLS_SKIPPED``
     - Cache fills skipped because both ways of the set were pinned

Counters are 32 bits wide, wrap, and are cleared by a core reset only. Bits that the ring
and core register tables do not list read 0, and so does a snapshot of an index from 12 to
15. When the unit is idle, ``REMOTE_LOOKUPS`` equals the sum of ``CACHE_HITS``, ``MERGES``
and ``REQUESTS``, because every walker lookup that misses both the tracker and the cache
allocates an entry and sends one request.

Idle and step start
-------------------

The unit is idle when the walk is done, no term is parked, the tracker is empty, every
term buffer and the dispatch register are empty, and no local read is queued or
outstanding. The same condition drives ``tload_ready``, the step start and ``STATUS`` bit 5.

An applied ``STEP`` write starts a step only when the unit is idle, the tag sweep is done,
and the stamp differs from the last started stamp or that stamp is not valid. Otherwise
the command is ignored, although it still counts as applied, so the host checks ``STATUS``
bits [4:0]. Between two starts of the same stamp there must be at least 15 starts of other
stamps, or a core reset, because a cached position is served whenever its stamp equals the
step's. A started step sets the last started stamp and its valid bit, sets the term count,
returns the load pointer to 0 and starts the walker at entry 0. The walker reads entries 0
to count minus 1, each once. A step with a count of 0 ends at once. A core reset clears
the valid bit, so the host can restart the step that the reset interrupted with the same
stamp.

After a core reset, a ``NODE`` or ``STEP`` write whose request is already raised when the
reset ends is acknowledged without being applied. The ring station then sees a normal
acknowledge, and the host sees from ``STATUS`` that the write was not applied.

Cache behaviour that shows at the ports
---------------------------------------

Positions change every step, so a cached position serves only lookups of the step whose
stamp it carries. Stamps are 4 bits wide. At each step start the unit clears 32 sets of
ways whose stamp is not current, so every set is cleared within eight starts. When stamps
are used again no sooner than Idle and step start requires, no lookup returns a stale
position. A lookup is served from the tracker when a live entry holds its atom, else from
the cache, and otherwise it allocates an entry and sends one request. A second lookup of
the same atom one cycle later merges with that entry, so no atom is requested twice while
its request is outstanding. The order between a fill and a lookup of the same set is free:
the lookup sees either the old or the new contents, and in both cases the position is the
right one.

Performance
-----------

The following figures assume ``dispatch_ready`` high, ``lrd_req_ready`` high, a local
memory that answers within two cycles as stated above, and no parked term ahead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Definition
   * - Resident dihedral interval
     - at most 4 cycles
     - Cycles between dispatches in a stream of dihedrals with one local member each,
       whose three remote members all hit the cache
   * - Resident dispatch latency
     - at most 10 cycles
     - From the table read of a four-member term with all positions resident to the first
       cycle in which it is offered on ``dispatch``. The table read of a term is two cycles
       before its first local read request is offered on ``lrd_req``.
   * - Remote-miss interval
     - see the specification
     - Sustained cycles per remote miss at a round trip of 400 cycles

The table read is seen at the ports through the local read, because the sequencer issues
local members first and offers the first local request two cycles after the table read.

A term with four local members is offered ten cycles after its table read and a term
with one local member eight cycles after it, while the walker reads a dihedral every four
cycles whatever its members. Where a four-local dihedral follows a one-local one in the
stream, the gap between their dispatches is therefore six cycles, and the stream keeps one
dispatch every four cycles on average.

The round trip of a position request counts from the edge at which ``preq`` takes the
request to the edge at which ``presp`` takes its response.

1 GHz grade
~~~~~~~~~~~

The network's links and home nodes do not get faster with the core clock. At 1 GHz the
round trip is therefore taken as 444 cycles of ``clk``, the 444 ns that 400 cycles take
at 900 MHz, and 400 cycles is the fast case. The 1 GHz grade must meet every figure below
at both round trips, with the assumptions above, ``preq_ready`` high and every response
returned exactly one round trip after its request.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value at 400 and at 444 cycles
     - Definition
   * - Remote-miss interval
     - at most 8.6 cycles
     - A step of 512 dihedrals, each with one local member and three remote atoms that no
       other term uses. The cycles from the 256th to the 1,280th position request,
       divided by 1,024.
   * - Shared-atom remote-miss interval
     - at most 10.13 cycles
     - A step of 512 dihedrals, each with one local member, in which term i names the
       remote atoms b+i, b+i+5 and b+i+11 for a fixed base b. The cycles over the middle
       half of the step's requests, divided by their number. The value is release 1.1's
       9.93 with 2% allowed.
   * - Resident dihedral interval
     - at most 4 cycles
     - As above
   * - Resident dispatch latency
     - at most 10 cycles
     - As above
