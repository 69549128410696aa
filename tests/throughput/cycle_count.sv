// Cycle account of the workload streams
//
// Bound into the locked bench (bti_tb), this probe classifies every core cycle of the two
// streams of +test=workload three times, for the tag port, for the sequencer and for the
// walker's admission, each class by its own condition, and fails unless each cycle falls in
// exactly one class of each. It follows every tracker entry, the tracker credits, the
// parked-slot credits and every parked record from the ports, fails on a port that shows
// what its model does not, and prints a table per stream over the window of the bench's
// figure: the 256th to the 1,280th request of the first walk, the middle half of the
// requests of the second. It drives nothing. The probed signals are ports of unit
// instances inside bti_tb.dut:
//
//   dut                   dispatch_valid dispatch_ready
//   dut.core.cache.tags   enable write address                      (bti_sram_256x34, the tag port)
//   dut.core.cache        lookup_valid lookup_set fill_busy fill_read block_set_valid block_set
//                         pin_busy entry_skip scrub_busy sweep_done
//   dut.core.sequencer    rst node_id walk_start walk_count walk_active replay_ready replay_pop
//                         walker_admit tracker_credit_ok park_credit_ok buffer_free read_request
//                         read_valid read_entry local_space op_space block_all token_valid
//                         token_local token_member token_id token_replay token_last empty, and
//                         in release 1.1 tracker_credit_level replay_space
//   dut.core.term_table   tload_valid tload_ready
//   dut.core.tracker      alloc_valid alloc_slot preq_valid preq_ready preq_data presp_valid
//                         presp_ready presp_data entry_free fill_tag pending credit_debit
//                         credit_return_valid credit_return credit_refund_valid credit_refund
//                         credit_ok
//   dut.core.park         resolve_valid resolve_parked resolve_record generation empty, and
//                         the parameter that sets its credits (ENTRIES, in release 1.1 RECORDS)
//   dut.core.lookup       event_remote event_hit event_merge
//
// Each instance path is a macro below, so that a bench file of a revised design (listed
// before this file) or +define+ can move it. The tracker size is taken from the width of
// the tracker's pending vector. What the probe assumes of the RTL, each checked against a
// port every cycle so that a revision that breaks it fails rather than miscounts: the fill
// states read from the cache's holds (block_set_valid in the tag read, fill_read in the
// choice, pin_busy without fill_read in the write), the tag read one cycle after the token,
// the table's two-cycle read, the credits a walker admission or member debits, a response
// taken one cycle after the port, and the fields of the parked record.
//
// Release 1.1 is counted when CC_R1P1 is defined, which mk/throughput.mk does for a design
// whose sequencer has the tracker_credit_level port. The probe then keeps the release slot,
// the walker slot and its waiting entry member by member from the table's entries and the
// tokens, and fails unless the sequencer issues, reads and admits exactly as these slots,
// the credit level and the fill holds allow. The tracker credits are then one per walker
// remote member, and a parked head's member stays clear once seen clear.
// CC_R1P2 is defined as well for the 1 GHz grade, whose sequencer (its tracker_short signal)
// keeps the release slot first once four credits are free.
//
// Plusargs: +cycle_count_break miscounts one class (idle tag cycles are counted whatever
// the fill engine does), which the sum check must refuse. +cycle_count_timeline=N adds a
// line per N cycles of each window with the transfers, fills, admissions, releases, entries
// and credits and the sequencer's main classes.
//
// The report comes when a walk's terms are dispatched and its entries and records are
// released. A stream or window that is missing, a class sum that differs from the window's
// cycles or any failed port check prints CYCLE COUNT FAIL and ends the run with exit status 1
// after the bench's last line; otherwise the last line is CYCLE COUNT PASS.

`timescale 1ns/1ps

`ifndef CC_DUT
`define CC_DUT dut
`endif
`ifndef CC_TAGS
`define CC_TAGS `CC_DUT.core.cache.tags
`endif
`ifndef CC_CACHE
`define CC_CACHE `CC_DUT.core.cache
`endif
`ifndef CC_SEQUENCER
`define CC_SEQUENCER `CC_DUT.core.sequencer
`endif
`ifndef CC_TABLE
`define CC_TABLE `CC_DUT.core.term_table
`endif
`ifndef CC_TRACKER
`define CC_TRACKER `CC_DUT.core.tracker
`endif
`ifndef CC_PARK
`define CC_PARK `CC_DUT.core.park
`endif
`ifndef CC_LOOKUP
`define CC_LOOKUP `CC_DUT.core.lookup
`endif

// Bind into the bench top that the build names, bti_tb when none is named
`ifndef CC_BENCH
`define CC_BENCH bti_tb
`endif

bind `CC_BENCH bti_cycle_count cycle_count (
  .clk                 (clk),
  .dispatch_valid      (`CC_DUT.dispatch_valid),
  .dispatch_ready      (`CC_DUT.dispatch_ready),
  .tag_enable          (`CC_TAGS.enable),
  .tag_write           (`CC_TAGS.write),
  .tag_address         (`CC_TAGS.address),
  .lookup_valid        (`CC_CACHE.lookup_valid),
  .lookup_set          (`CC_CACHE.lookup_set),
  .fill_busy           (`CC_CACHE.fill_busy),
  .fill_read           (`CC_CACHE.fill_read),
  .block_set_valid     (`CC_CACHE.block_set_valid),
  .block_set           (`CC_CACHE.block_set),
  .pin_busy            (`CC_CACHE.pin_busy),
  .entry_skip          (`CC_CACHE.entry_skip),
  .scrub_busy          (`CC_CACHE.scrub_busy),
  .sweep_done          (`CC_CACHE.sweep_done),
  .seq_rst             (`CC_SEQUENCER.rst),
  .node_id             (`CC_SEQUENCER.node_id),
  .walk_start          (`CC_SEQUENCER.walk_start),
  .walk_count          (`CC_SEQUENCER.walk_count),
  .walk_active         (`CC_SEQUENCER.walk_active),
  .replay_ready        (`CC_SEQUENCER.replay_ready),
  .replay_pop          (`CC_SEQUENCER.replay_pop),
  .walker_admit        (`CC_SEQUENCER.walker_admit),
  .tracker_credit_ok   (`CC_SEQUENCER.tracker_credit_ok),
  .park_credit_ok      (`CC_SEQUENCER.park_credit_ok),
  .buffer_free         (`CC_SEQUENCER.buffer_free),
  .read_request        (`CC_SEQUENCER.read_request),
  .read_valid          (`CC_SEQUENCER.read_valid),
  .read_entry          (`CC_SEQUENCER.read_entry),
  .local_space         (`CC_SEQUENCER.local_space),
  .op_space            (`CC_SEQUENCER.op_space),
  .block_all           (`CC_SEQUENCER.block_all),
  .token_valid         (`CC_SEQUENCER.token_valid),
  .token_local         (`CC_SEQUENCER.token_local),
  .token_member        (`CC_SEQUENCER.token_member),
  .token_id            (`CC_SEQUENCER.token_id),
  .token_replay        (`CC_SEQUENCER.token_replay),
  .token_last          (`CC_SEQUENCER.token_last),
  .sequencer_empty     (`CC_SEQUENCER.empty),
`ifdef CC_R1P1
  .credit_level        (`CC_SEQUENCER.tracker_credit_level),
  .replay_space        (`CC_SEQUENCER.replay_space),
  .park_credits        (`CC_PARK.RECORDS),
`else
  .credit_level        (3'd0),
  .replay_space        (1'b0),
  .park_credits        (`CC_PARK.ENTRIES),
`endif
  .tload_valid         (`CC_TABLE.tload_valid),
  .tload_ready         (`CC_TABLE.tload_ready),
  .entries             ($bits(`CC_TRACKER.pending)),
  .alloc_valid         (`CC_TRACKER.alloc_valid),
  .alloc_slot          (7'(`CC_TRACKER.alloc_slot)),
  .preq_valid          (`CC_TRACKER.preq_valid),
  .preq_ready          (`CC_TRACKER.preq_ready),
  .preq_data           (`CC_TRACKER.preq_data),
  .presp_valid         (`CC_TRACKER.presp_valid),
  .presp_ready         (`CC_TRACKER.presp_ready),
  .presp_tag           (`CC_TRACKER.presp_data[122:116]),
  .entry_free          (`CC_TRACKER.entry_free),
  .fill_tag            (7'(`CC_TRACKER.fill_tag)),
  .pending             (128'(`CC_TRACKER.pending)),
  .credit_debit        (`CC_TRACKER.credit_debit),
  .credit_return_valid (`CC_TRACKER.credit_return_valid),
  .credit_return       (`CC_TRACKER.credit_return),
  .credit_refund_valid (`CC_TRACKER.credit_refund_valid),
  .credit_refund       (`CC_TRACKER.credit_refund),
  .credit_ok           (`CC_TRACKER.credit_ok),
  .resolve_valid       (`CC_PARK.resolve_valid),
  .resolve_parked      (`CC_PARK.resolve_parked),
  .resolve_record      (`CC_PARK.resolve_record),
  .generation          (128'(`CC_PARK.generation)),
  .park_empty          (`CC_PARK.empty),
  .event_remote        (`CC_LOOKUP.event_remote),
  .event_hit           (`CC_LOOKUP.event_hit),
  .event_merge         (`CC_LOOKUP.event_merge)
);

module bti_cycle_count (
  input logic         clk,
  input logic         dispatch_valid,
  input logic         dispatch_ready,
  input logic         tag_enable,
  input logic         tag_write,
  input logic [7:0]   tag_address,
  input logic         lookup_valid,
  input logic [7:0]   lookup_set,
  input logic         fill_busy,
  input logic         fill_read,
  input logic         block_set_valid,
  input logic [7:0]   block_set,
  input logic         pin_busy,
  input logic         entry_skip,
  input logic         scrub_busy,
  input logic         sweep_done,
  input logic         seq_rst,
  input logic [8:0]   node_id,
  input logic         walk_start,
  input logic [9:0]   walk_count,
  input logic         walk_active,
  input logic         replay_ready,
  input logic         replay_pop,
  input logic         walker_admit,
  input logic         tracker_credit_ok,
  input logic         park_credit_ok,
  input logic [3:0]   buffer_free,
  input logic         read_request,
  input logic         read_valid,
  input logic [127:0] read_entry,
  input logic         local_space,
  input logic         op_space,
  input logic         block_all,
  input logic         token_valid,
  input logic         token_local,
  input logic [1:0]   token_member,
  input logic [19:0]  token_id,
  input logic         token_replay,
  input logic         token_last,
  input logic         sequencer_empty,
  input logic [2:0]   credit_level,
  input logic         replay_space,
  input int           park_credits,
  input logic         tload_valid,
  input logic         tload_ready,
  input int           entries,
  input logic         alloc_valid,
  input logic [6:0]   alloc_slot,
  input logic         preq_valid,
  input logic         preq_ready,
  input logic [39:0]  preq_data,
  input logic         presp_valid,
  input logic         presp_ready,
  input logic [6:0]   presp_tag,
  input logic         entry_free,
  input logic [6:0]   fill_tag,
  input logic [127:0] pending,
  input logic         credit_debit,
  input logic         credit_return_valid,
  input logic [2:0]   credit_return,
  input logic         credit_refund_valid,
  input logic [2:0]   credit_refund,
  input logic         credit_ok,
  input logic         resolve_valid,
  input logic         resolve_parked,
  input logic [45:0]  resolve_record,
  input logic [127:0] generation,
  input logic         park_empty,
  input logic         event_remote,
  input logic         event_hit,
  input logic         event_merge
);

  // Tracker credits that a walker admission (release 1.0) or a walker remote member
  // (release 1.1) debits, and the life of an entry that the specification's sizing counts
`ifdef CC_R1P1
  localparam int CREDITS_PER_DEBIT = 1;
`else
  localparam int CREDITS_PER_DEBIT = 4;
`endif
  localparam real SPEC_ENTRY_LIFE = 405.0;

  localparam int STREAMS = 2;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_ALLOCS = 4096;
  localparam int MAX_PARKED = 256;

  // Tag port classes
  localparam int T_WALKER = 0;
  localparam int T_REPLAY = 1;
  localparam int T_FILL_READ = 2;
  localparam int T_FILL_WRITE = 3;
  localparam int T_SCRUB = 4;
  localparam int T_SKIPPED = 5;
  localparam int T_OTHER = 6;
  localparam int T_IDLE_FILL = 7;
  localparam int T_IDLE = 8;
  localparam int T_CLASSES = 9;

  // Sequencer classes, both releases
  localparam int S_READ_WALKER = 0;
  localparam int S_READ_RELEASE = 1;
  localparam int S_ISSUE_WALKER = 2;
  localparam int S_ISSUE_REPLAY = 3;
  localparam int S_TRACKER_CREDITS = 4;
  localparam int S_PARK_CREDITS = 5;
  localparam int S_BUFFERS = 6;
  localparam int S_HEAD_RESPONSE = 7;
  localparam int S_HEAD_QUEUE = 8;
  localparam int S_FILL = 9;
  localparam int S_LANDING = 10;
  localparam int S_HOLDS = 11;
  localparam int S_LOCAL = 12;
  localparam int S_UNEXPLAINED = 13;
  localparam int S_IDLE = 14;
  localparam int S_READ_AHEAD = 15;
  localparam int S_REPLAY_HOLDS = 16;
  localparam int S_CLASSES = 17;

  // Walker admission classes, both releases
  localparam int A_ADMIT = 0;
  localparam int A_CREDITS = 1;
  localparam int A_PARK_CREDITS = 2;
  localparam int A_BUFFERS = 3;
  localparam int A_RELEASE_FIRST = 4;
  localparam int A_SLOT_RELEASE = 5;
  localparam int A_SLOT_WALKER = 6;
  localparam int A_UNEXPLAINED = 7;
  localparam int A_NOT_WALKING = 8;
  localparam int A_LANDING = 9;
  localparam int A_WAITING = 10;
  localparam int A_UNSTARTED = 11;
  localparam int A_CLASSES = 12;

  // Per-cycle events and busy flags
  localparam int E_FILL = 0;
  localparam int E_SKIP = 1;
  localparam int E_FREE = 2;
  localparam int E_RELEASE = 3;
  localparam int E_DISPATCH = 4;
  localparam int E_MERGE = 5;
  localparam int E_HIT = 6;
  localparam int E_ALLOC = 7;
  localparam int E_ADMIT = 8;
  localparam int E_TABLE_READ = 9;
  localparam int E_REQUEST = 10;
  localparam int E_RESPONSE = 11;
  localparam int E_FILL_BUSY = 12;
  localparam int E_PREQ_BUSY = 13;
  localparam int E_TABLE_BUSY = 14;
  localparam int E_TAG_ACCESS = 15;
  localparam int E_SEQ_BUSY = 16;
  localparam int E_REMOTE = 17;
  localparam int E_PARKED = 18;
  localparam int E_READ_WITH_ISSUE = 19;
  localparam int E_READ_AHEAD = 20;
  localparam int E_CREDIT_WAIT = 21;

  string tag_names [T_CLASSES] = '{
    "walker lookup read",
    "replay lookup read",
    "fill tag read",
    "fill tag write",
    "scrub/sweep",
    "other: write slot of a skipped fill, no access",
    "other access, unexplained",
    "idle, a fill holds lookups back (arm, choose)",
    "idle, fill engine idle"
  };
  int tag_order [T_CLASSES] = '{T_WALKER, T_REPLAY, T_FILL_READ, T_FILL_WRITE, T_SCRUB, T_SKIPPED, T_OTHER,
                                T_IDLE_FILL, T_IDLE};

  // Class names of each release, and the classes shown in its tables
  string seq_names [S_CLASSES];
  string admit_names [A_CLASSES];
  string admit_short [A_CLASSES];
  int seq_order [$];
  int admit_order [$];

`ifdef CC_R1P1
  initial begin
    seq_names[S_ISSUE_REPLAY] = "member issued from the release slot";
    seq_names[S_ISSUE_WALKER] = "member issued from the walker slot";
    seq_names[S_READ_RELEASE] = "table read for a release";
    seq_names[S_READ_WALKER] = "table read for the walker, its slot empty";
    seq_names[S_READ_AHEAD] = "table read ahead for the walker slot";
    seq_names[S_TRACKER_CREDITS] = "stalled: walker member waits for a credit";
    seq_names[S_FILL] = "stalled: fill owning the port or set";
    seq_names[S_HOLDS] = "stalled: walker hold queue full";
    seq_names[S_REPLAY_HOLDS] = "stalled: replay hold queue full";
    seq_names[S_LOCAL] = "stalled: local read queue full";
    seq_names[S_LANDING] = "stalled: slots empty, table read landing";
    seq_names[S_BUFFERS] = "stalled: term buffers";
    seq_names[S_PARK_CREDITS] = "stalled: parked-slot credits";
    seq_names[S_HEAD_RESPONSE] = "stalled: release slot waits on its head";
    seq_names[S_HEAD_QUEUE] = "stalled: parked head clear, not yet offered";
    seq_names[S_UNEXPLAINED] = "stalled: unexplained";
    seq_names[S_IDLE] = "idle (nothing to do)";
    seq_order = '{S_ISSUE_REPLAY, S_ISSUE_WALKER, S_READ_RELEASE, S_READ_WALKER, S_READ_AHEAD, S_TRACKER_CREDITS,
                  S_FILL, S_HOLDS, S_REPLAY_HOLDS, S_LOCAL, S_LANDING, S_BUFFERS, S_PARK_CREDITS, S_HEAD_RESPONSE,
                  S_HEAD_QUEUE, S_UNEXPLAINED, S_IDLE};

    admit_names[A_ADMIT] = "admits a term (table read for the walker)";
    admit_names[A_CREDITS] = "slot's remote members outnumber the credits";
    admit_names[A_PARK_CREDITS] = "out of parked-slot credits";
    admit_names[A_BUFFERS] = "no free term buffer";
    admit_names[A_RELEASE_FIRST] = "a release takes the table read";
    admit_names[A_LANDING] = "its last read still landing";
    admit_names[A_WAITING] = "slot and waiting entry both taken";
    admit_names[A_UNSTARTED] = "four-member term in the slot not started";
    admit_names[A_UNEXPLAINED] = "unexplained";
    admit_names[A_NOT_WALKING] = "walk finished or not started";
    admit_short[A_ADMIT] = "  walker admitting";
    admit_short[A_CREDITS] = "  walker short of credits for its slot";
    admit_short[A_PARK_CREDITS] = "  walker out of parked-slot credits";
    admit_short[A_BUFFERS] = "  walker without a term buffer";
    admit_short[A_RELEASE_FIRST] = "  walker behind a release's read";
    admit_short[A_LANDING] = "  walker behind its landing read";
    admit_short[A_WAITING] = "  walker with slot and waiting entry taken";
    admit_short[A_UNSTARTED] = "  walker behind an unstarted term";
    admit_short[A_UNEXPLAINED] = "  walker unexplained";
    admit_short[A_NOT_WALKING] = "  walk finished or not started";
    admit_order = '{A_ADMIT, A_CREDITS, A_PARK_CREDITS, A_BUFFERS, A_RELEASE_FIRST, A_LANDING, A_WAITING,
                    A_UNSTARTED, A_UNEXPLAINED, A_NOT_WALKING};
  end
`else
  initial begin
    seq_names[S_READ_WALKER] = "table read for the walker (admission)";
    seq_names[S_READ_RELEASE] = "table read for a release (replay)";
    seq_names[S_ISSUE_WALKER] = "member issued from a walker term";
    seq_names[S_ISSUE_REPLAY] = "member issued from a replay";
    seq_names[S_TRACKER_CREDITS] = "stalled: tracker credits";
    seq_names[S_PARK_CREDITS] = "stalled: parked-slot credits";
    seq_names[S_BUFFERS] = "stalled: term buffers";
    seq_names[S_HEAD_RESPONSE] = "stalled: parked head waits on a response";
    seq_names[S_HEAD_QUEUE] = "stalled: parked head ready, queue fetch";
    seq_names[S_FILL] = "stalled: fill owning the port or set";
    seq_names[S_LANDING] = "stalled: read slot busy, table read landing";
    seq_names[S_HOLDS] = "stalled: other, hold queue full";
    seq_names[S_LOCAL] = "stalled: other, local read queue full";
    seq_names[S_UNEXPLAINED] = "stalled: unexplained";
    seq_names[S_IDLE] = "idle (nothing to do)";
    seq_order = '{S_READ_WALKER, S_READ_RELEASE, S_ISSUE_WALKER, S_ISSUE_REPLAY, S_TRACKER_CREDITS, S_PARK_CREDITS,
                  S_BUFFERS, S_HEAD_RESPONSE, S_HEAD_QUEUE, S_FILL, S_LANDING, S_HOLDS, S_LOCAL, S_UNEXPLAINED,
                  S_IDLE};

    admit_names[A_ADMIT] = "admits a term (table read for the walker)";
    admit_names[A_CREDITS] = "out of tracker credits";
    admit_names[A_PARK_CREDITS] = "out of parked-slot credits";
    admit_names[A_BUFFERS] = "no free term buffer";
    admit_names[A_RELEASE_FIRST] = "a parked head is ready, release first";
    admit_names[A_SLOT_RELEASE] = "read slot held by a release";
    admit_names[A_SLOT_WALKER] = "read slot held by the walker's last term";
    admit_names[A_UNEXPLAINED] = "unexplained";
    admit_names[A_NOT_WALKING] = "walk finished or not started";
    admit_short[A_ADMIT] = "  walker admitting";
    admit_short[A_CREDITS] = "  walker out of tracker credits";
    admit_short[A_PARK_CREDITS] = "  walker out of parked-slot credits";
    admit_short[A_BUFFERS] = "  walker without a term buffer";
    admit_short[A_RELEASE_FIRST] = "  walker behind a ready release";
    admit_short[A_SLOT_RELEASE] = "  walker behind a release's read slot";
    admit_short[A_SLOT_WALKER] = "  walker behind its last term";
    admit_short[A_UNEXPLAINED] = "  walker unexplained";
    admit_short[A_NOT_WALKING] = "  walk finished or not started";
    admit_order = '{A_ADMIT, A_CREDITS, A_PARK_CREDITS, A_BUFFERS, A_RELEASE_FIRST, A_SLOT_RELEASE, A_SLOT_WALKER,
                    A_UNEXPLAINED, A_NOT_WALKING};
  end
`endif

  // Per-cycle records, indexed by the probe's cycle count
  int unsigned    cycle;
  bit [15:0]      tag_mask [MAX_CYCLES];
  bit [31:0]      seq_mask [MAX_CYCLES];
  bit [15:0]      admit_mask [MAX_CYCLES];
  bit [31:0]      event_mask [MAX_CYCLES];
  byte unsigned   live_count [MAX_CYCLES];
  shortint        credit_count [MAX_CYCLES];
  byte unsigned   debit_count [MAX_CYCLES];
  byte unsigned   refund_count [MAX_CYCLES];
  byte unsigned   return_count [MAX_CYCLES];
  shortint        park_credit_count [MAX_CYCLES];
  bit             overflow;

  // Streams: one per walk start
  int             stream;
  int unsigned    stream_start [STREAMS];
  int unsigned    stream_terms [STREAMS];
  int unsigned    stream_dispatched [STREAMS];
  int unsigned    stream_requests [STREAMS];
  int unsigned    request_cycle [STREAMS][MAX_REQUESTS];
  bit             stream_done [STREAMS];
  int unsigned    stream_end [STREAMS];
  int unsigned    extra_walks;

  // Allocation records of each stream
  int unsigned    alloc_count [STREAMS];
  int unsigned    rec_alloc [STREAMS][MAX_ALLOCS];
  int unsigned    rec_request [STREAMS][MAX_ALLOCS];
  int unsigned    rec_response [STREAMS][MAX_ALLOCS];
  int unsigned    rec_free [STREAMS][MAX_ALLOCS];
  int unsigned    rec_next [STREAMS][MAX_ALLOCS];
  bit [3:0]       rec_seen [STREAMS][MAX_ALLOCS];
  int             entry_record [128];

  // Parked-slot credits of each stream, from the admission that takes one to the resolve or
  // release that gives it back
  int unsigned    hold_count [STREAMS];
  int unsigned    hold_from [STREAMS][MAX_ALLOCS];
  int unsigned    hold_resolve [STREAMS][MAX_ALLOCS];
  int unsigned    hold_front [STREAMS][MAX_ALLOCS];
  int unsigned    hold_clear [STREAMS][MAX_ALLOCS];
  int unsigned    hold_to [STREAMS][MAX_ALLOCS];
  bit             hold_parked [STREAMS][MAX_ALLOCS];

  // Tracker model: 0 free, 1 pending, 2 filled
  byte unsigned   entry_state [128];
  bit             entry_unsent [128];
  int             live;
  int             credits;
  bit             response_d1;
  logic [6:0]     response_tag_d1;
  bit             hit_d1;
  int             park_credit;

  // Token pipeline and table reads in flight
  bit             a_remote;
  bit             a_replay;
  logic [7:0]     a_set;
  bit             read_d1;
  bit             read_d2;
  int             held;

  // Release 1.1 sequencer: the release slot, the walker slot and its waiting entry, each
  // with the members left, the local ones and the atoms
  bit             release_valid;
  bit [3:0]       release_left;
  bit [3:0]       release_local;
  logic [19:0]    release_id [4];
  bit             walker_valid;
  bit [3:0]       walker_left;
  bit [3:0]       walker_local;
  logic [19:0]    walker_id [4];
  bit             waiting_valid;
  bit [3:0]       waiting_left;
  bit [3:0]       waiting_local;
  logic [19:0]    waiting_id [4];
  bit             walker_won;
  bit             read_replay_d1;
  bit             read_replay_d2;

  // Parked records, front first
  logic [45:0]    parked [$];
  int unsigned    admitted [$];
  int unsigned    parked_admitted [$];
  int unsigned    parked_resolved [$];
  int unsigned    front_from;
  int             front_clear;
  bit [3:0]       head_seen;
  bit             head_clear_d1;
  bit             front_started;
  bit             last_read_replay;

  // Failures
  int unsigned    failures;
  int unsigned    failure_kinds [string];
  string          failure_first [string];
  bit             seen_reset;
  bit             break_count;
  bit             reported [STREAMS];
  int unsigned    timeline;

  // Show the first three failures of each kind, a kind being the text without its digits
  function automatic void fail(input string text);
    string kind;
    kind = "";
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        kind = {kind, string'(text[i])};
    failures++;
    if (!failure_kinds.exists(kind)) begin
      failure_kinds[kind] = 0;
      failure_first[kind] = text;
    end
    failure_kinds[kind]++;
    if (failure_kinds[kind] <= 3)
      $display("CYCLE COUNT FAIL: %s (probe cycle %0d, %0t)", text, cycle, $time);
  endfunction

  function automatic int ones(input bit [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // A member of the head record is clear when it waits on nothing, or on an entry that is
  // no longer pending or has been allocated again since the park
  function automatic bit [3:0] head_members_clear();
    logic [45:0] record;
    bit [3:0] clear;
    logic [6:0] tag;
    if (parked.size() == 0)
      return 4'b0000;
    record = parked[0];
    clear = 4'b1111;
    for (int m = 0; m < 4; m++) begin
      tag = record[10 + 9 * m +: 7];
      if (record[9 + 9 * m] && int'(tag) < entries && pending[tag] && generation[tag] == record[17 + 9 * m])
        clear[m] = 1'b0;
    end
    return clear;
  endfunction

  // Release 1.1 keeps a member clear once seen clear while its record is the head. The probe
  // latches from the cycle the record reaches the front of its queue, a few cycles before the
  // park's head register takes it, so that it never finds the head clear later than the park.
  function automatic bit head_clear();
    if (parked.size() == 0)
      return 1'b0;
`ifdef CC_R1P1
    return &(head_members_clear() | head_seen);
`else
    return &head_members_clear();
`endif
  endfunction

  // Record a parked-slot credit given back: the admission that took it, the resolve of its
  // term and, for a parked term, when its record reached the front and was seen clear
  function automatic void hold(input int unsigned from, input int unsigned resolved, input bit was_parked);
    int unsigned index;
    if (stream < 0 || hold_count[stream] >= MAX_ALLOCS)
      return;
    index = hold_count[stream];
    hold_from[stream][index] = from;
    hold_resolve[stream][index] = resolved;
    hold_front[stream][index] = was_parked ? front_from : resolved;
    hold_clear[stream][index] = was_parked ? (front_clear < 0 ? cycle : int'(front_clear)) : resolved;
    hold_to[stream][index] = cycle;
    hold_parked[stream][index] = was_parked;
    hold_count[stream]++;
  endfunction

  // Member that a sequencer slot issues next: a local one first, the lowest-numbered first
  function automatic int next_member(input bit [3:0] left, input bit [3:0] local_members);
    bit [3:0] pool;
    pool = |(left & local_members) ? left & local_members : left;
    for (int m = 0; m < 4; m++)
      if (pool[m])
        return m;
    return 3;
  endfunction

  initial begin
    cycle = 0;
    overflow = 0;
    stream = -1;
    extra_walks = 0;
    failures = 0;
    seen_reset = 0;
    break_count = $test$plusargs("cycle_count_break");
    if (!$value$plusargs("cycle_count_timeline=%d", timeline))
      timeline = 0;
    for (int s = 0; s < STREAMS; s++) begin
      stream_done[s] = 0;
      reported[s] = 0;
      stream_requests[s] = 0;
      stream_dispatched[s] = 0;
      alloc_count[s] = 0;
      hold_count[s] = 0;
    end
    for (int e = 0; e < 128; e++) begin
      entry_state[e] = 0;
      entry_unsent[e] = 0;
      entry_record[e] = -1;
    end
    live = 0;
    credits = 0;
    held = 0;
    read_d1 = 0;
    read_d2 = 0;
    a_remote = 0;
    a_replay = 0;
    a_set = '0;
    response_d1 = 0;
    response_tag_d1 = '0;
    hit_d1 = 0;
    park_credit = 0;
    release_valid = 0;
    walker_valid = 0;
    waiting_valid = 0;
    walker_won = 0;
    read_replay_d1 = 0;
    read_replay_d2 = 0;
    head_seen = '0;
    head_clear_d1 = 0;
    front_started = 0;
    last_read_replay = 0;
    if (break_count)
      $display("cycle-count: +cycle_count_break given, idle tag cycles are miscounted");
  end

  // Classify the cycle that ends at this edge, check what the ports show, then step the models
  always @(posedge clk) begin
    bit [15:0] tmask;
    bit [31:0] smask;
    bit [15:0] amask;
    bit read_slot;
    bit walker_ready;
    bit [31:0] emask;
    bit sweeping;
    bit fill_reading;
    bit fill_writing;
    bit fill_choosing;
    bit fill_arming;
    bit fill_freeing;
    bit explained;
    bit nothing;
    bit flight;
    bit busy_entry;
    bit buffers_none;
    bit clear_now;
    int release_member;
    bit release_pick_local;
    bit release_fill;
    bit release_ok;
    bit release_last;
    int walker_member;
    bit walker_pick_local;
    bit walker_fill;
    bit walker_ok;
    bit walker_last;
    bit walker_first;
    bit issue_release;
    bit issue_walker;
    bit release_flight;
    bit walker_flight;
    bit credit_room;
    bit walker_room;
    bit release_go;
    bit walker_go;
    bit release_stall;
    bit walker_stall;
    bit slots_empty;
    bit walker_free;
    bit land_walker;
    bit [3:0] land_members;
    bit [3:0] land_local;
    logic [19:0] land_id [4];
    int credit_floor;
    logic [6:0] tag;
    int index;

    if (seq_rst || !seen_reset) begin
      // Nothing is counted before the core's first reset
      seen_reset = seen_reset | seq_rst;
      live = 0;
      credits = entries;
      held = 0;
      read_d1 = 0;
      read_d2 = 0;
      a_remote = 0;
      response_d1 = 0;
      hit_d1 = 0;
      park_credit = park_credits;
      release_valid = 0;
      walker_valid = 0;
      waiting_valid = 0;
      walker_won = 0;
      read_replay_d1 = 0;
      read_replay_d2 = 0;
      head_seen = '0;
      head_clear_d1 = 0;
      front_started = 0;
      last_read_replay = 0;
      parked.delete();
      admitted.delete();
      parked_admitted.delete();
      parked_resolved.delete();
      front_clear = -1;
      for (int e = 0; e < 128; e++) begin
        entry_state[e] = 0;
        entry_unsent[e] = 0;
        entry_record[e] = -1;
      end
    end else begin
      // Tag port
      sweeping = ~sweep_done | scrub_busy;
      fill_reading = block_set_valid;
      fill_choosing = fill_read;
      fill_writing = pin_busy & ~fill_read;
      // Release 1.1 frees the entry of a skipped fill in a state of its own, which holds no lookup back
      fill_arming = fill_busy & block_all & ~fill_reading & ~fill_choosing & ~fill_writing;
      fill_freeing = fill_busy & ~block_all & ~fill_reading & ~fill_choosing & ~fill_writing;
      explained = sweeping | fill_reading | (fill_writing & ~entry_skip) | lookup_valid;
      tmask = '0;
      tmask[T_WALKER] = lookup_valid & ~a_replay;
      tmask[T_REPLAY] = lookup_valid & a_replay;
      tmask[T_FILL_READ] = ~sweeping & fill_reading;
      tmask[T_FILL_WRITE] = ~sweeping & fill_writing & ~entry_skip;
      tmask[T_SCRUB] = sweeping;
      tmask[T_SKIPPED] = ~sweeping & fill_writing & entry_skip;
      tmask[T_OTHER] = tag_enable & ~explained;
      tmask[T_IDLE_FILL] = ~tag_enable & ~sweeping & ~lookup_valid & (fill_arming | fill_choosing);
      tmask[T_IDLE] = ~tag_enable & ~sweeping & ~lookup_valid & (break_count ? ~(fill_reading | fill_writing)
                                                                             : ~fill_busy | fill_freeing);

      if (lookup_valid != a_remote)
        fail($sformatf("the cache sees lookup_valid %b where the sequencer's token of the last cycle gives %b",
                       lookup_valid, a_remote));
      if (lookup_valid && lookup_set != a_set)
        fail($sformatf("lookup of set %0d where the token names set %0d", lookup_set, a_set));
      if ((tmask[T_WALKER] || tmask[T_REPLAY]) && (!tag_enable || tag_write || tag_address != lookup_set))
        fail($sformatf("lookup of set %0d, the tag port shows enable %b write %b address %0d",
                       lookup_set, tag_enable, tag_write, tag_address));
      if (tmask[T_FILL_READ] && (!tag_enable || tag_write || tag_address != block_set))
        fail($sformatf("fill read of set %0d, the tag port shows enable %b write %b address %0d",
                       block_set, tag_enable, tag_write, tag_address));
      if (tmask[T_FILL_WRITE] && (!tag_enable || !tag_write || tag_address != block_set))
        fail($sformatf("fill write of set %0d, the tag port shows enable %b write %b address %0d",
                       block_set, tag_enable, tag_write, tag_address));
      if (tmask[T_SKIPPED] && tag_enable)
        fail("the tag port is accessed in the write slot of a skipped fill");
      if (tmask[T_SCRUB] && !tag_enable)
        fail("the tag port is idle during the sweep or the scrub");
      if (tag_write && !(tmask[T_FILL_WRITE] || tmask[T_SCRUB]))
        fail($sformatf("tag write of set %0d with no fill, sweep or scrub", tag_address));
      if (tmask[T_OTHER])
        fail($sformatf("tag access of set %0d (write %b) that no lookup, fill, sweep or scrub explains",
                       tag_address, tag_write));

      // Sequencer
      nothing = ~token_valid & ~read_request;
      flight = read_d1 | read_d2;
      busy_entry = held > 0;
      buffers_none = (buffer_free == 4'd0);
      clear_now = head_clear();
      smask = '0;
      smask[S_ISSUE_REPLAY] = token_valid & token_replay;
      smask[S_ISSUE_WALKER] = token_valid & ~token_replay;
      smask[S_READ_RELEASE] = ~token_valid & replay_pop;
`ifdef CC_R1P1
      // Each slot's next member and what holds it
      release_member = next_member(release_left, release_local);
      release_pick_local = |(release_left & release_local);
      release_last = (release_left & ~(4'b0001 << release_member)) == 4'b0000;
      release_fill = ~release_pick_local & (block_all | block_set_valid & (release_id[release_member][7:0] == block_set));
      release_ok = release_valid & (release_pick_local ? local_space : replay_space & ~release_fill);
      walker_member = next_member(walker_left, walker_local);
      walker_pick_local = |(walker_left & walker_local);
      walker_last = (walker_left & ~(4'b0001 << walker_member)) == 4'b0000;
      walker_fill = ~walker_pick_local & (block_all | block_set_valid & (walker_id[walker_member][7:0] == block_set));
      walker_ok = walker_valid & (walker_pick_local ? local_space : op_space & tracker_credit_ok & ~walker_fill);

      // Issue the release slot first, unless a walker remote member with a credit has not just won
`ifdef CC_R1P2
      // The 1 GHz grade lets the walker go first only while fewer than four credits are free
      walker_first = walker_ok & ~walker_pick_local & ~walker_won & (int'(credit_level) < 4);
`else
      walker_first = walker_ok & ~walker_pick_local & ~walker_won;
`endif
      issue_release = release_ok & ~walker_first;
      issue_walker = walker_ok & ~issue_release;

      // Read a release into its empty slot, the walker's next entry once its slot's remote members have credits
      release_flight = read_d1 & read_replay_d1 | read_d2 & read_replay_d2;
      walker_flight = read_d1 & ~read_replay_d1 | read_d2 & ~read_replay_d2;
      credit_room = ~walker_valid | (int'(credit_level) >= ones(32'(walker_left & ~walker_local)));
      walker_room = ~waiting_valid & ~walker_flight & credit_room & (~walker_valid | ~&walker_left);
      release_go = ~release_valid & ~release_flight & replay_ready & ~buffers_none;
      walker_go = walker_room & ~release_go & walk_active & park_credit_ok & ~buffers_none;

      smask[S_READ_WALKER] = ~token_valid & walker_admit & ~walker_valid;
      smask[S_READ_AHEAD] = ~token_valid & walker_admit & walker_valid;

      // Charge a stall to the release slot's hold, else to the walker slot's
      release_stall = nothing & release_valid;
      walker_stall = nothing & ~release_valid & walker_valid;
      slots_empty = nothing & ~release_valid & ~walker_valid;
      smask[S_LOCAL] = release_stall & release_pick_local & ~local_space | walker_stall & walker_pick_local & ~local_space;
      smask[S_FILL] = release_stall & release_fill | walker_stall & tracker_credit_ok & walker_fill;
      smask[S_REPLAY_HOLDS] = release_stall & ~release_pick_local & ~release_fill & ~replay_space;
      smask[S_TRACKER_CREDITS] = walker_stall & ~walker_pick_local & ~tracker_credit_ok;
      smask[S_HOLDS] = walker_stall & ~walker_pick_local & tracker_credit_ok & ~walker_fill & ~op_space;
      smask[S_LANDING] = slots_empty & flight;
      smask[S_BUFFERS] = slots_empty & ~flight & buffers_none & (replay_ready | walk_active & park_credit_ok);
      smask[S_PARK_CREDITS] = slots_empty & ~flight & ~replay_ready & walk_active & ~park_credit_ok;
      smask[S_HEAD_RESPONSE] = slots_empty & ~flight & ~replay_ready & ~walk_active & ~park_empty & ~clear_now;
      smask[S_HEAD_QUEUE] = slots_empty & ~flight & ~replay_ready & ~walk_active & ~park_empty & clear_now;
      smask[S_IDLE] = slots_empty & ~flight & ~replay_ready & ~walk_active & park_empty;
      smask[S_UNEXPLAINED] = release_stall & release_ok | walker_stall & walker_ok
                           | slots_empty & ~flight & ~buffers_none & (replay_ready | walk_active & park_credit_ok);

      if (token_valid != (issue_release | issue_walker) || token_valid && token_replay != issue_release)
        fail($sformatf("token %b replay %b where the slots give release %b walker %b (slots %b%b%b, members %b %b, credit %b)",
                       token_valid, token_replay, issue_release, issue_walker, release_valid, walker_valid,
                       waiting_valid, release_left, walker_left, tracker_credit_ok));
      if (issue_release && (int'(token_member) != release_member || token_local != release_pick_local
                            || token_id != release_id[release_member] || token_last != release_last))
        fail($sformatf("release member %0d local %b last %b atom %h, the release slot gives %0d %b %b %h",
                       token_member, token_local, token_last, token_id, release_member, release_pick_local,
                       release_last, release_id[release_member]));
      if (issue_walker && (int'(token_member) != walker_member || token_local != walker_pick_local
                           || token_id != walker_id[walker_member] || token_last != walker_last))
        fail($sformatf("walker member %0d local %b last %b atom %h, the walker slot gives %0d %b %b %h",
                       token_member, token_local, token_last, token_id, walker_member, walker_pick_local,
                       walker_last, walker_id[walker_member]));
      if (replay_pop != release_go)
        fail($sformatf("release read %b where the release slot gives %b (slot %b, in flight %b, ready %b, buffers %b)",
                       replay_pop, release_go, release_valid, release_flight, replay_ready, buffer_free));
      if (walker_admit != walker_go)
        fail($sformatf("walker admission %b where the walker slot gives %b (slot %b members %b local %b, waiting %b, in flight %b, credit level %0d, parked-slot credit %b, buffers %b)",
                       walker_admit, walker_go, walker_valid, walker_left, walker_local, waiting_valid,
                       walker_flight, credit_level, park_credit_ok, buffer_free));
      if (waiting_valid && !walker_valid)
        fail("a waiting walker entry with the walker slot empty");
      if (sequencer_empty != (!release_valid && !walker_valid && !waiting_valid && !flight))
        fail($sformatf("sequencer empty %b with slots %b%b%b and reads in flight %b%b",
                       sequencer_empty, release_valid, walker_valid, waiting_valid, read_d1, read_d2));

      // Walker admission: a release read goes first, then the walker needs its own read landed, the
      // waiting entry free, credits for its slot's remote members and its slot's term started
      walker_ready = walk_active & park_credit_ok & ~buffers_none & ~replay_pop & ~walker_admit;
      amask = '0;
      amask[A_ADMIT] = walker_admit;
      amask[A_NOT_WALKING] = ~walk_active;
      amask[A_PARK_CREDITS] = walk_active & ~walker_admit & ~park_credit_ok;
      amask[A_BUFFERS] = walk_active & ~walker_admit & park_credit_ok & buffers_none;
      amask[A_RELEASE_FIRST] = walk_active & ~walker_admit & park_credit_ok & ~buffers_none & replay_pop;
      amask[A_LANDING] = walker_ready & walker_flight;
      amask[A_WAITING] = walker_ready & ~walker_flight & waiting_valid;
      amask[A_CREDITS] = walker_ready & ~walker_flight & ~waiting_valid & ~credit_room;
      amask[A_UNSTARTED] = walker_ready & ~walker_flight & ~waiting_valid & credit_room & walker_valid & &walker_left;
      amask[A_UNEXPLAINED] = walker_ready & walker_room;
      if (amask[A_UNEXPLAINED])
        fail("the walker has a parked-slot credit, a buffer and room in its slot but is not admitted");

      if (smask[S_UNEXPLAINED])
        fail($sformatf("the sequencer neither issues nor reads, with slots %b%b%b, replay ready %b, walker %b, credits %b%b, buffers %b",
                       release_valid, walker_valid, waiting_valid, replay_ready, walk_active, tracker_credit_ok,
                       park_credit_ok, buffer_free));
`else
      smask[S_READ_WALKER] = ~token_valid & walker_admit;
      smask[S_FILL] = nothing & busy_entry & (block_all | block_set_valid);
      smask[S_HOLDS] = nothing & busy_entry & ~block_all & ~block_set_valid & ~op_space;
      smask[S_LOCAL] = nothing & busy_entry & ~block_all & ~block_set_valid & op_space & ~local_space;
      smask[S_LANDING] = nothing & ~busy_entry & flight;
      smask[S_BUFFERS] = nothing & ~busy_entry & ~flight & buffers_none & (replay_ready | walk_active & tracker_credit_ok
                                                                             & park_credit_ok);
      smask[S_TRACKER_CREDITS] = nothing & ~busy_entry & ~flight & ~replay_ready & walk_active & ~tracker_credit_ok;
      smask[S_PARK_CREDITS] = nothing & ~busy_entry & ~flight & ~replay_ready & walk_active & tracker_credit_ok
                              & ~park_credit_ok;
      smask[S_HEAD_RESPONSE] = nothing & ~busy_entry & ~flight & ~replay_ready & ~walk_active & ~park_empty & ~clear_now;
      smask[S_HEAD_QUEUE] = nothing & ~busy_entry & ~flight & ~replay_ready & ~walk_active & ~park_empty & clear_now;
      smask[S_IDLE] = nothing & ~busy_entry & ~flight & ~replay_ready & ~walk_active & park_empty;
      smask[S_UNEXPLAINED] = nothing & (busy_entry & ~block_all & ~block_set_valid & op_space & local_space
                                        | ~busy_entry & ~flight & ~buffers_none & (replay_ready | walk_active
                                          & tracker_credit_ok & park_credit_ok));

      if (token_valid && !busy_entry)
        fail("a member issued with no table entry held");
      if (sequencer_empty != (!busy_entry && !flight))
        fail($sformatf("sequencer empty %b with %0d entries held and reads in flight %b%b",
                       sequencer_empty, held, read_d1, read_d2));
      // Walker admission: the read slot is free with no read landing, no entry waiting and the
      // held entry started, and a busy slot belongs to the term read last
      read_slot = ~flight & (held < 2) & (held == 0 | front_started);
      walker_ready = walk_active & tracker_credit_ok & park_credit_ok & ~buffers_none;
      amask = '0;
      amask[A_ADMIT] = walker_admit;
      amask[A_NOT_WALKING] = ~walk_active;
      amask[A_CREDITS] = walk_active & ~walker_admit & ~tracker_credit_ok;
      amask[A_PARK_CREDITS] = walk_active & ~walker_admit & tracker_credit_ok & ~park_credit_ok;
      amask[A_BUFFERS] = walk_active & ~walker_admit & tracker_credit_ok & park_credit_ok & buffers_none;
      amask[A_RELEASE_FIRST] = walker_ready & ~walker_admit & replay_ready;
      amask[A_SLOT_RELEASE] = walker_ready & ~walker_admit & ~replay_ready & ~read_slot & last_read_replay;
      amask[A_SLOT_WALKER] = walker_ready & ~walker_admit & ~replay_ready & ~read_slot & ~last_read_replay;
      amask[A_UNEXPLAINED] = walker_ready & ~walker_admit & ~replay_ready & read_slot;
      if (read_request && !read_slot)
        fail($sformatf("table read with the read slot busy (reads in flight %b%b, %0d entries held, started %b)",
                       read_d1, read_d2, held, front_started));
      if (amask[A_UNEXPLAINED])
        fail("the walker has credits, a buffer and the read slot but is not admitted");

      if (smask[S_UNEXPLAINED])
        fail($sformatf("the sequencer neither issues nor reads, with %0d entries held, replay ready %b, walker %b, credits %b%b, buffers %b",
                       held, replay_ready, walk_active, tracker_credit_ok, park_credit_ok, buffer_free));
`endif

      if (read_request != (replay_pop | walker_admit))
        fail($sformatf("table read %b, release %b, walker admission %b", read_request, replay_pop, walker_admit));
      if (replay_pop && walker_admit)
        fail("a release and a walker admission in one cycle");
      if (read_valid != read_d2)
        fail($sformatf("table output valid %b two cycles after a read request %b", read_valid, read_d2));
      if (replay_ready && !head_clear_d1)
        fail("release offered while the parked head still waits");
      if (park_empty != (parked.size() == 0))
        fail($sformatf("the parked queue shows empty %b with %0d records", park_empty, parked.size()));
      if (replay_pop && (parked.size() == 0))
        fail("release with no parked record");
      if (park_credit_ok != (park_credit > 0))
        fail($sformatf("parked-slot credit_ok %b with %0d credits counted", park_credit_ok, park_credit));

      // Tracker
      for (int e = 0; e < entries && e < 128; e++)
        if (pending[e] != (entry_state[e] == 1))
          fail($sformatf("tracker entry %0d shows pending %b, the probe holds state %0d", e, pending[e], entry_state[e]));
`ifdef CC_R1P1
      // The member in the address stage is debited before credit_ok and the level are offered
      credit_floor = credits - (credit_debit ? CREDITS_PER_DEBIT : 0);
      if (credit_ok != (credit_floor > 0 || credit_return_valid || credit_refund_valid))
        fail($sformatf("tracker credit_ok %b with %0d credits counted, %0d after the debit, return %b refund %b",
                       credit_ok, credits, credit_floor, credit_return_valid, credit_refund_valid));
      if (int'(credit_level) != (credit_floor >= 4 ? 4 : credit_floor))
        fail($sformatf("tracker credit level %0d with %0d credits counted after the debit", credit_level, credit_floor));
      if (credit_debit != (a_remote & ~a_replay))
        fail($sformatf("tracker debit %b where the token of the last cycle gives a walker remote member %b",
                       credit_debit, a_remote & ~a_replay));
      if (credit_return_valid != event_merge || credit_return_valid && credit_return != 3'd1)
        fail($sformatf("tracker credit return %b of %0d with a walker merge %b", credit_return_valid, credit_return,
                       event_merge));
      if (credit_refund_valid != hit_d1 || credit_refund_valid && credit_refund != 3'd1)
        fail($sformatf("tracker credit refund %b of %0d with a walker cache hit %b in the last cycle",
                       credit_refund_valid, credit_refund, hit_d1));
`else
      if (credit_ok != (credits >= CREDITS_PER_DEBIT))
        fail($sformatf("tracker credit_ok %b with %0d credits counted", credit_ok, credits));
`endif
      if (event_remote != (event_hit | event_merge | alloc_valid) || event_hit + event_merge + alloc_valid > 1)
        fail($sformatf("walker lookup %b with hit %b merge %b allocation %b", event_remote, event_hit, event_merge,
                       alloc_valid));

      // Events and busy flags
      emask = '0;
      emask[E_FILL] = tmask[T_FILL_WRITE];
      emask[E_SKIP] = entry_skip;
      emask[E_FREE] = entry_free;
      emask[E_RELEASE] = replay_pop;
      emask[E_DISPATCH] = dispatch_valid & dispatch_ready;
      emask[E_MERGE] = event_merge;
      emask[E_HIT] = event_hit;
      emask[E_ALLOC] = alloc_valid;
      emask[E_ADMIT] = walker_admit;
      emask[E_TABLE_READ] = read_request;
      emask[E_REQUEST] = preq_valid & preq_ready;
      emask[E_RESPONSE] = presp_valid & presp_ready;
      emask[E_FILL_BUSY] = fill_busy;
      emask[E_PREQ_BUSY] = preq_valid;
      emask[E_TABLE_BUSY] = read_request | (tload_valid & tload_ready);
      emask[E_TAG_ACCESS] = tag_enable;
      emask[E_SEQ_BUSY] = token_valid | read_request;
      emask[E_REMOTE] = event_remote;
      emask[E_PARKED] = resolve_valid & resolve_parked;
      emask[E_READ_WITH_ISSUE] = token_valid & read_request;
`ifdef CC_R1P1
      emask[E_READ_AHEAD] = walker_admit & walker_valid;
      emask[E_CREDIT_WAIT] = walker_valid & ~walker_pick_local & ~tracker_credit_ok;
`else
      emask[E_READ_AHEAD] = walker_admit & busy_entry;
      emask[E_CREDIT_WAIT] = amask[A_CREDITS];
`endif

      if (cycle < MAX_CYCLES) begin
        tag_mask[cycle] = tmask;
        admit_mask[cycle] = amask;
        seq_mask[cycle] = smask;
        event_mask[cycle] = emask;
        live_count[cycle] = 8'(live);
        credit_count[cycle] = 16'(credits);
        debit_count[cycle] = credit_debit ? 8'(CREDITS_PER_DEBIT) : 8'd0;
        park_credit_count[cycle] = 16'(park_credit);
        refund_count[cycle] = credit_refund_valid ? 8'(credit_refund) : 8'd0;
        return_count[cycle] = credit_return_valid ? 8'(credit_return) : 8'd0;
      end else if (!overflow) begin
        overflow = 1;
        fail($sformatf("the run is longer than the probe's %0d cycles", MAX_CYCLES));
      end

      // Streams
      if (walk_start) begin
        if (stream + 1 < STREAMS) begin
          stream++;
          stream_start[stream] = cycle;
          for (int e = 0; e < 128; e++)
            entry_record[e] = -1;
          stream_terms[stream] = walk_count;
          $display("cycle-count: stream %0d (%s) walks %0d terms from probe cycle %0d", stream + 1,
                   stream == 0 ? "unique atoms" : "shared atoms", walk_count, cycle);
        end else begin
          extra_walks++;
          fail("a third walk started, the probe counts the two streams of +test=workload");
        end
      end
      if (stream >= 0 && !stream_done[stream]) begin
        if (emask[E_REQUEST]) begin
          if (stream_requests[stream] < MAX_REQUESTS)
            request_cycle[stream][stream_requests[stream]] = cycle;
          stream_requests[stream]++;
        end
        if (emask[E_DISPATCH])
          stream_dispatched[stream]++;
      end

      // Tracker model, records of the entry life
      if (alloc_valid) begin
        if (int'(alloc_slot) >= entries || entry_state[alloc_slot] != 0)
          fail($sformatf("allocation of tracker entry %0d in state %0d", alloc_slot, entry_state[alloc_slot]));
        if (entry_record[alloc_slot] >= 0 && stream >= 0) begin
          index = entry_record[alloc_slot];
          rec_next[stream][index] = cycle;
          rec_seen[stream][index][3] = 1;
        end
        entry_record[alloc_slot] = -1;
        if (stream >= 0 && alloc_count[stream] < MAX_ALLOCS) begin
          index = alloc_count[stream];
          rec_alloc[stream][index] = cycle;
          rec_seen[stream][index] = '0;
          entry_record[alloc_slot] = index;
        end
        if (stream >= 0)
          alloc_count[stream]++;
      end
      if (emask[E_REQUEST]) begin
        tag = preq_data[35:29];
        if (entry_state[tag] != 1 || !entry_unsent[tag])
          fail($sformatf("request for tracker entry %0d in state %0d, unsent %b", tag, entry_state[tag],
                         entry_unsent[tag]));
        entry_unsent[tag] = 0;
        if (entry_record[tag] >= 0) begin
          rec_request[stream][entry_record[tag]] = cycle;
          rec_seen[stream][entry_record[tag]][0] = 1;
        end
      end
      if (emask[E_RESPONSE] && int'(presp_tag) < entries && entry_state[presp_tag] == 1
          && entry_record[presp_tag] >= 0 && !rec_seen[stream][entry_record[presp_tag]][1]) begin
        rec_response[stream][entry_record[presp_tag]] = cycle;
        rec_seen[stream][entry_record[presp_tag]][1] = 1;
      end
      if (entry_free) begin
        if (int'(fill_tag) >= entries || entry_state[fill_tag] != 2)
          fail($sformatf("tracker entry %0d freed in state %0d", fill_tag, entry_state[fill_tag]));
        if (entry_record[fill_tag] >= 0) begin
          rec_free[stream][entry_record[fill_tag]] = cycle;
          rec_seen[stream][entry_record[fill_tag]][2] = 1;
        end
      end

      // Parked queue model
      if (replay_pop || parked.size() == 0)
        head_seen = '0;
      else
        head_seen |= head_members_clear();
      if (parked.size() != 0 && front_clear < 0 && clear_now)
        front_clear = int'(cycle);
      if (replay_pop && parked.size() != 0) begin
        void'(parked.pop_front());
        hold(parked_admitted.pop_front(), parked_resolved.pop_front(), 1'b1);
        front_from = cycle + 1;
        front_clear = -1;
      end
      if (resolve_valid) begin
        if (admitted.size() == 0) begin
          fail("a walker term resolves with no admission counted");
        end else if (resolve_parked) begin
          parked_admitted.push_back(admitted.pop_front());
          parked_resolved.push_back(cycle);
        end else begin
          hold(admitted.pop_front(), cycle, 1'b0);
        end
      end
      if (walker_admit)
        admitted.push_back(cycle);
      if (resolve_valid && resolve_parked) begin
        if (parked.size() == 0) begin
          front_from = cycle + 1;
          front_clear = -1;
        end
        if (parked.size() >= MAX_PARKED)
          fail("more parked records than the probe holds");
        else
          parked.push_back(resolve_record);
      end
      head_clear_d1 = clear_now & ~replay_pop;

      // Step the tracker model to the next cycle
      if (response_d1 && int'(response_tag_d1) < entries && entry_state[response_tag_d1] == 1)
        entry_state[response_tag_d1] = 2;
      if (entry_free && int'(fill_tag) < entries) begin
        entry_state[fill_tag] = 0;
        live--;
      end
      if (alloc_valid && int'(alloc_slot) < entries) begin
        entry_state[alloc_slot] = 1;
        entry_unsent[alloc_slot] = 1;
        live++;
      end
      response_d1 = emask[E_RESPONSE];
      response_tag_d1 = presp_tag;
      credits = credits - (credit_debit ? CREDITS_PER_DEBIT : 0)
              + (credit_return_valid ? int'(credit_return) : 0)
              + (credit_refund_valid ? int'(credit_refund) : 0)
              + (entry_free ? 1 : 0);
      hit_d1 = event_hit;
      park_credit = park_credit - (walker_admit ? 1 : 0) + (resolve_valid && !resolve_parked ? 1 : 0)
                  + (replay_pop ? 1 : 0);

      // Step the sequencer model
`ifdef CC_R1P1
      // Decode the landing entry as the sequencer does
      land_members = read_entry[117:116] == 2'd0 ? 4'b0011 : read_entry[117:116] == 2'd1 ? 4'b0111 : 4'b1111;
      for (int m = 0; m < 4; m++) begin
        land_id[m] = read_entry[29 * m +: 20];
        land_local[m] = land_members[m] & (read_entry[29 * m + 20 +: 9] == node_id);
      end

      // Land a release in its slot, or take its issued member off
      if (read_valid && read_replay_d2) begin
        if (release_valid)
          fail("a release lands with the release slot taken");
        release_valid = 1;
        release_left = land_members;
        release_local = land_local;
        release_id = land_id;
      end else if (issue_release) begin
        release_left &= ~(4'b0001 << release_member);
        release_valid = ~release_last;
      end

      // Move the waiting entry or the landing one into a freed walker slot, else let it wait
      walker_free = ~walker_valid | issue_walker & walker_last;
      land_walker = read_valid & ~read_replay_d2;
      if (land_walker && waiting_valid && !walker_free)
        fail("a walker entry lands with the walker slot and its waiting entry taken");
      if (walker_free && !waiting_valid) begin
        walker_valid = land_walker;
        walker_left = land_walker ? land_members : 4'b0000;
        walker_local = land_local;
        walker_id = land_id;
      end else begin
        if (walker_free) begin
          walker_valid = 1;
          walker_left = waiting_left;
          walker_local = waiting_local;
          walker_id = waiting_id;
          waiting_valid = 0;
        end else if (issue_walker) begin
          walker_left &= ~(4'b0001 << walker_member);
        end
        if (land_walker) begin
          waiting_valid = 1;
          waiting_left = land_members;
          waiting_local = land_local;
          waiting_id = land_id;
        end
      end
      walker_won = walker_first & release_ok;
      read_replay_d2 = read_replay_d1;
      read_replay_d1 = replay_pop;
`else
      held = held + (read_valid ? 1 : 0) - (token_valid && token_last ? 1 : 0);
      if (held < 0 || held > 2)
        fail($sformatf("the sequencer holds %0d table entries", held));
      if (token_valid)
        front_started = ~token_last;
      if (read_request)
        last_read_replay = replay_pop;
`endif
      read_d2 = read_d1;
      read_d1 = read_request;
      a_remote = token_valid & ~token_local;
      a_replay = token_replay;
      a_set = token_id[7:0];

      // A stream ends once its terms are dispatched, its entries freed and its records released
      if (stream >= 0 && !stream_done[stream] && stream_dispatched[stream] >= stream_terms[stream] && live == 0
          && parked.size() == 0) begin
        stream_done[stream] = 1;
        stream_end[stream] = cycle;
        $display("cycle-count: stream %0d done at probe cycle %0d: %0d requests, %0d terms dispatched",
                 stream + 1, cycle, stream_requests[stream], stream_dispatched[stream]);
        report(stream);
      end
    end
    cycle++;
  end

  // Sum of per-cycle values over the window
  function automatic longint unsigned tag_sum(input int unsigned lo, input int unsigned hi, input int k);
    longint unsigned total = 0;
    for (int unsigned c = lo; c < hi; c++)
      total += tag_mask[c][k];
    return total;
  endfunction

  function automatic longint unsigned seq_sum(input int unsigned lo, input int unsigned hi, input int k);
    longint unsigned total = 0;
    for (int unsigned c = lo; c < hi; c++)
      total += seq_mask[c][k];
    return total;
  endfunction

  function automatic longint unsigned admit_sum(input int unsigned lo, input int unsigned hi, input int k);
    longint unsigned total = 0;
    for (int unsigned c = lo; c < hi; c++)
      total += admit_mask[c][k];
    return total;
  endfunction

  function automatic longint unsigned event_sum(input int unsigned lo, input int unsigned hi, input int k);
    longint unsigned total = 0;
    for (int unsigned c = lo; c < hi; c++)
      total += event_mask[c][k];
    return total;
  endfunction

  // Pad a text to a width, the simulator's $display does not
  function automatic string pad(input string text, input int width, input bit left);
    string result;
    result = text;
    while (result.len() < width)
      result = left ? {" ", result} : {result, " "};
    return result;
  endfunction

  function automatic void row(input string name, input longint unsigned count, input int unsigned requests);
    $display("    %s %s %s", pad(name, 48, 0), pad($sformatf("%0d", count), 7, 1),
             pad($sformatf("%0.2f", real'(count) / real'(requests)), 8, 1));
  endfunction

  function automatic void text_row(input string name, input string first, input string second);
    $display("    %s %s %s", pad(name, 48, 0), pad(first, 7, 1), pad(second, 8, 1));
  endfunction

  // Window in slices of +cycle_count_timeline cycles: transfers, fills, admissions and
  // releases, the average entries not free and credits, and the sequencer's main classes
  function automatic void show_timeline(input int unsigned lo, input int unsigned hi);
    int unsigned counts [12];
    longint unsigned live_sum;
    longint signed credit_sum;
    int unsigned length;
    $display("  Timeline, %0d cycles a line: start req resp fill free admit release | live credits | issue credit-stall fill-stall landing other",
             timeline);
    for (int unsigned from = lo; from < hi; from += timeline) begin
      for (int k = 0; k < 12; k++)
        counts[k] = 0;
      live_sum = 0;
      credit_sum = 0;
      length = 0;
      for (int unsigned c = from; c < hi && c < from + timeline; c++) begin
        length++;
        counts[0] += event_mask[c][E_REQUEST];
        counts[1] += event_mask[c][E_RESPONSE];
        counts[2] += event_mask[c][E_FILL];
        counts[3] += event_mask[c][E_FREE];
        counts[4] += event_mask[c][E_ADMIT];
        counts[5] += event_mask[c][E_RELEASE];
        counts[6] += seq_mask[c][S_ISSUE_WALKER] + seq_mask[c][S_ISSUE_REPLAY];
        counts[7] += seq_mask[c][S_TRACKER_CREDITS];
        counts[8] += seq_mask[c][S_FILL];
        counts[9] += seq_mask[c][S_LANDING];
        counts[10] += seq_mask[c][S_READ_WALKER] + seq_mask[c][S_READ_RELEASE];
        live_sum += live_count[c];
        credit_sum += credit_count[c];
      end
      $display("    %s %s %s %s %s %s %s | %s %s | %s %s %s %s %s", pad($sformatf("%0d", from - lo), 6, 1),
               pad($sformatf("%0d", counts[0]), 3, 1), pad($sformatf("%0d", counts[1]), 4, 1),
               pad($sformatf("%0d", counts[2]), 4, 1), pad($sformatf("%0d", counts[3]), 4, 1),
               pad($sformatf("%0d", counts[4]), 5, 1), pad($sformatf("%0d", counts[5]), 7, 1),
               pad($sformatf("%0.1f", real'(live_sum) / real'(length)), 4, 1),
               pad($sformatf("%0.1f", real'(credit_sum) / real'(length)), 7, 1),
               pad($sformatf("%0d", counts[6]), 5, 1), pad($sformatf("%0d", counts[7]), 12, 1),
               pad($sformatf("%0d", counts[8]), 10, 1), pad($sformatf("%0d", counts[9]), 7, 1),
               pad($sformatf("%0d", length - counts[6] - counts[7] - counts[8] - counts[9]), 5, 1));
    end
  endfunction

  function automatic void report(input int s);
    int unsigned lo_request;
    int unsigned hi_request;
    int unsigned lo;
    int unsigned hi;
    int unsigned requests;
    int unsigned cycles;
    longint unsigned total;
    longint unsigned count;
    longint unsigned seq_busy;
    longint unsigned live_sum;
    longint signed credit_sum;
    longint signed park_credit_sum;
    longint signed free_sum;
    longint signed free_by_admit [A_CLASSES];
    int unsigned live_max;
    int unsigned overlaps_tag;
    int unsigned overlaps_seq;
    int unsigned overlaps_admit;
    int unsigned first_overlap;
    real seg [4];
    int unsigned seg_n [4];
    int unsigned allocs;
    real life;
    real hold_life;
    real hold_seg [5];
    int unsigned hold_n [5];
    int unsigned holds;
    real per_request;
    int unsigned n;

    reported[s] = 1;
    n = stream_requests[s];
    if (s == 0) begin
      lo_request = 255;
      hi_request = 1279;
    end else begin
      lo_request = n / 4;
      hi_request = 3 * (n / 4);
    end
    if (n > MAX_REQUESTS || hi_request >= n || lo_request >= hi_request) begin
      fail($sformatf("stream %0d has %0d requests, too few for its window (request %0d to %0d)", s + 1, n,
                     lo_request + 1, hi_request + 1));
      return;
    end
    lo = request_cycle[s][lo_request];
    hi = request_cycle[s][hi_request];
    requests = hi_request - lo_request;
    cycles = hi - lo;
    if (hi > MAX_CYCLES || cycles == 0) begin
      fail($sformatf("stream %0d window outside the probe's records", s + 1));
      return;
    end

    $display("");
    $display("CYCLE COUNT stream %0d, %s: window from request %0d to request %0d (probe cycles %0d to %0d)",
             s + 1, s == 0 ? "unique atoms" : "shared atoms", lo_request + 1, hi_request + 1, lo, hi);
    $display("  cycles %0d, requests %0d, cycles per request %0.2f", cycles, requests,
             real'(cycles) / real'(requests));
    if (event_sum(lo, hi, E_REQUEST) != requests)
      fail($sformatf("stream %0d: %0d requests counted in the window, %0d expected", s + 1,
                     event_sum(lo, hi, E_REQUEST), requests));

    // Every cycle once
    overlaps_tag = 0;
    overlaps_seq = 0;
    first_overlap = 0;
    for (int unsigned c = lo; c < hi; c++) begin
      if (ones(32'(tag_mask[c])) != 1) begin
        if (overlaps_tag == 0 && overlaps_seq == 0)
          first_overlap = c;
        overlaps_tag++;
      end
      if (ones(32'(seq_mask[c])) != 1) begin
        if (overlaps_tag == 0 && overlaps_seq == 0)
          first_overlap = c;
        overlaps_seq++;
      end
    end

    $display("  Tag port (one access a cycle)                     cycles  per req");
    total = 0;
    for (int i = 0; i < T_CLASSES; i++) begin
      count = tag_sum(lo, hi, tag_order[i]);
      total += count;
      row(tag_names[tag_order[i]], count, requests);
    end
    row("total", total, requests);
    if (total != cycles || overlaps_tag != 0)
      fail($sformatf("stream %0d: the tag port classes add up to %0d cycles, the window has %0d (%0d cycles not classified exactly once, the first at probe cycle %0d)",
                     s + 1, total, cycles, overlaps_tag, first_overlap));

    $display("  Sequencer and walker                              cycles  per req");
    total = 0;
    foreach (seq_order[i]) begin
      count = seq_sum(lo, hi, seq_order[i]);
      total += count;
      row(seq_names[seq_order[i]], count, requests);
    end
    row("total", total, requests);
    if (total != cycles || overlaps_seq != 0)
      fail($sformatf("stream %0d: the sequencer classes add up to %0d cycles, the window has %0d (%0d cycles not classified exactly once, the first at probe cycle %0d)",
                     s + 1, total, cycles, overlaps_seq, first_overlap));
    if (seq_sum(lo, hi, S_UNEXPLAINED) != 0)
      fail($sformatf("stream %0d: %0d sequencer cycles unexplained", s + 1, seq_sum(lo, hi, S_UNEXPLAINED)));

    $display("  Walker admission                                  cycles  per req");
    total = 0;
    overlaps_admit = 0;
    for (int unsigned c = lo; c < hi; c++)
      if (ones(32'(admit_mask[c])) != 1)
        overlaps_admit++;
    foreach (admit_order[i]) begin
      count = admit_sum(lo, hi, admit_order[i]);
      total += count;
      row(admit_names[admit_order[i]], count, requests);
    end
    row("total", total, requests);
    if (total != cycles || overlaps_admit != 0)
      fail($sformatf("stream %0d: the walker admission classes add up to %0d cycles, the window has %0d (%0d cycles not classified exactly once)",
                     s + 1, total, cycles, overlaps_admit));

    $display("  Events                                            count  per req");
    row("requests sent", event_sum(lo, hi, E_REQUEST), requests);
    row("responses taken", event_sum(lo, hi, E_RESPONSE), requests);
    row("walker remote lookups", event_sum(lo, hi, E_REMOTE), requests);
    row("  allocations", event_sum(lo, hi, E_ALLOC), requests);
    row("  merges", event_sum(lo, hi, E_MERGE), requests);
    row("  cache hits", event_sum(lo, hi, E_HIT), requests);
    row("fills (tag written)", event_sum(lo, hi, E_FILL), requests);
    row("fills skipped", event_sum(lo, hi, E_SKIP), requests);
    row("tracker entries freed", event_sum(lo, hi, E_FREE), requests);
    row("walker admissions", event_sum(lo, hi, E_ADMIT), requests);
    row("terms parked", event_sum(lo, hi, E_PARKED), requests);
    row("releases", event_sum(lo, hi, E_RELEASE), requests);
    row("dispatches", event_sum(lo, hi, E_DISPATCH), requests);
    row("table reads in a cycle that also issues", event_sum(lo, hi, E_READ_WITH_ISSUE), requests);
    row("walker table reads with a term held", event_sum(lo, hi, E_READ_AHEAD), requests);
    row("cycles the walker waits for a tracker credit", event_sum(lo, hi, E_CREDIT_WAIT), requests);

    // Credits
    begin
      longint unsigned debited = 0;
      longint unsigned refunded = 0;
      longint unsigned returned = 0;
      for (int unsigned c = lo; c < hi; c++) begin
        debited += debit_count[c];
        refunded += refund_count[c];
        returned += return_count[c];
      end
      $display("  Tracker credits                                   count  per req");
`ifdef CC_R1P1
      row("debited at issue of a walker remote member", debited, requests);
      row("refunded a cycle after a cache hit", refunded, requests);
      row("returned at a tracker match", returned, requests);
`else
      row("debited at admission", debited, requests);
      row("refunded for local members", refunded, requests);
      row("returned after the last compare", returned, requests);
`endif
      row("returned by freed entries", event_sum(lo, hi, E_FREE), requests);
    end

    // Entry life of the allocations in the window
    for (int k = 0; k < 4; k++) begin
      seg[k] = 0.0;
      seg_n[k] = 0;
    end
    allocs = 0;
    for (int unsigned i = 0; i < alloc_count[s] && i < MAX_ALLOCS; i++) begin
      if (rec_alloc[s][i] >= lo && rec_alloc[s][i] < hi) begin
        allocs++;
        if (rec_seen[s][i][0]) begin
          seg[0] += real'(rec_request[s][i] - rec_alloc[s][i]);
          seg_n[0]++;
        end
        if (rec_seen[s][i][0] && rec_seen[s][i][1]) begin
          seg[1] += real'(rec_response[s][i] - rec_request[s][i]);
          seg_n[1]++;
        end
        if (rec_seen[s][i][1] && rec_seen[s][i][2]) begin
          seg[2] += real'(rec_free[s][i] - rec_response[s][i]);
          seg_n[2]++;
        end
        if (rec_seen[s][i][2] && rec_seen[s][i][3]) begin
          seg[3] += real'(rec_next[s][i] - rec_free[s][i]);
          seg_n[3]++;
        end
      end
    end
    if (allocs == 0)
      fail($sformatf("stream %0d: no allocation in the window", s + 1));
    for (int k = 0; k < 4; k++)
      seg[k] = seg_n[k] == 0 ? 0.0 : seg[k] / real'(seg_n[k]);
    life = seg[0] + seg[1] + seg[2];
    live_sum = 0;
    credit_sum = 0;
    park_credit_sum = 0;
    live_max = 0;
    free_sum = 0;
    for (int i = 0; i < A_CLASSES; i++)
      free_by_admit[i] = 0;
    for (int unsigned c = lo; c < hi; c++) begin
      live_sum += live_count[c];
      credit_sum += credit_count[c];
      park_credit_sum += park_credit_count[c];
      free_sum += longint'(entries - int'(live_count[c]));
      for (int i = 0; i < A_CLASSES; i++)
        if (admit_mask[c][i])
          free_by_admit[i] += longint'(entries - int'(live_count[c]));
      if (live_count[c] > live_max)
        live_max = live_count[c];
    end
    $display("  Tracker entry life, %s cycles  allocs", pad($sformatf("%0d allocations in the window", allocs), 31, 0));
    text_row("allocate -> request accepted on preq", $sformatf("%0.1f", seg[0]), $sformatf("%0d", seg_n[0]));
    text_row("request -> response accepted", $sformatf("%0.1f", seg[1]), $sformatf("%0d", seg_n[1]));
    text_row("response -> entry freed", $sformatf("%0.1f", seg[2]), $sformatf("%0d", seg_n[2]));
    text_row("freed -> allocated again", $sformatf("%0.1f", seg[3]), $sformatf("%0d", seg_n[3]));
    text_row("allocate -> freed (life)", $sformatf("%0.1f", life), "");
    text_row("allocate -> allocated again (entry cycle)", $sformatf("%0.1f", life + seg[3]), "");
    $display("  Tracker occupancy                                 average  maximum");
    text_row($sformatf("entries not free (of %0d)", entries), $sformatf("%0.2f", real'(live_sum) / real'(cycles)),
             $sformatf("%0d", live_max));
    text_row("entries free", $sformatf("%0.2f", real'(free_sum) / real'(cycles)), "");
    foreach (admit_order[i])
      if (free_by_admit[admit_order[i]] != 0)
        text_row(admit_short[admit_order[i]],
                 $sformatf("%0.2f", real'(free_by_admit[admit_order[i]]) / real'(cycles)), "");
    text_row("free tracker credits", $sformatf("%0.2f", real'(credit_sum) / real'(cycles)), "");
    text_row($sformatf("free parked-slot credits (of %0d)", park_credits),
             $sformatf("%0.2f", real'(park_credit_sum) / real'(cycles)), "");
    if (seg_n[0] != allocs || seg_n[1] != allocs || seg_n[2] != allocs)
      fail($sformatf("stream %0d: of %0d allocations in the window %0d were requested, %0d answered, %0d freed",
                     s + 1, allocs, seg_n[0], seg_n[1], seg_n[2]));

    // Parked-slot credits taken in the window, and how long each was held
    holds = 0;
    for (int k = 0; k < 5; k++) begin
      hold_seg[k] = 0.0;
      hold_n[k] = 0;
    end
    for (int unsigned i = 0; i < hold_count[s]; i++)
      if (hold_from[s][i] >= lo && hold_from[s][i] < hi) begin
        holds++;
        hold_seg[0] += real'(hold_resolve[s][i] - hold_from[s][i]);
        hold_seg[4] += real'(hold_to[s][i] - hold_from[s][i]);
        if (hold_parked[s][i]) begin
          hold_seg[1] += real'(hold_front[s][i] - hold_resolve[s][i]);
          hold_seg[2] += real'(hold_clear[s][i] - hold_front[s][i]);
          hold_seg[3] += real'(hold_to[s][i] - hold_clear[s][i]);
          hold_n[1]++;
        end
      end
    hold_n[0] = holds;
    hold_n[2] = hold_n[1];
    hold_n[3] = hold_n[1];
    hold_n[4] = holds;
    for (int k = 0; k < 5; k++)
      hold_seg[k] = hold_n[k] == 0 ? 0.0 : hold_seg[k] / real'(hold_n[k]);
    hold_life = hold_seg[4];
    if (holds != event_sum(lo, hi, E_ADMIT))
      fail($sformatf("stream %0d: of %0d walker admissions in the window %0d gave their parked-slot credit back",
                     s + 1, event_sum(lo, hi, E_ADMIT), holds));
    $display("  Parked-slot credit life, %s cycles   terms", pad($sformatf("%0d admissions", holds), 22, 0));
    text_row("admission -> term resolved", $sformatf("%0.1f", hold_seg[0]), $sformatf("%0d", hold_n[0]));
    text_row("resolved -> front of the parked queue", $sformatf("%0.1f", hold_seg[1]), $sformatf("%0d", hold_n[1]));
    text_row("front -> every member clear", $sformatf("%0.1f", hold_seg[2]), $sformatf("%0d", hold_n[2]));
    text_row("every member clear -> released", $sformatf("%0.1f", hold_seg[3]), $sformatf("%0d", hold_n[3]));
    text_row("admission -> credit given back", $sformatf("%0.1f", hold_seg[4]), $sformatf("%0d", hold_n[4]));

    // Bounds per request
    per_request = real'(cycles) / real'(requests);
    seq_busy = event_sum(lo, hi, E_SEQ_BUSY);
    $display("  Bound per request                                 cycles  per req");
    row("tag port: accesses and held write slots", event_sum(lo, hi, E_TAG_ACCESS) + tag_sum(lo, hi, T_SKIPPED),
        requests);
    row("sequencer: member issue or table read", seq_busy, requests);
    row("table port: reads and loads", event_sum(lo, hi, E_TABLE_BUSY), requests);
    row("fill engine: busy", event_sum(lo, hi, E_FILL_BUSY), requests);
    row("request port: preq_valid", event_sum(lo, hi, E_PREQ_BUSY), requests);
    text_row($sformatf("tracker: specification's life %0.0f / %0d", SPEC_ENTRY_LIFE, entries), "",
             $sformatf("%0.2f", SPEC_ENTRY_LIFE / real'(entries)));
    text_row($sformatf("tracker: measured life %0.1f / %0d", life, entries), "",
             $sformatf("%0.2f", life / real'(entries)));
    text_row($sformatf("tracker: measured entry cycle %0.1f / %0d", life + seg[3], entries), "",
             $sformatf("%0.2f", (life + seg[3]) / real'(entries)));
    text_row($sformatf("parked slots: %0.1f held x %0.2f admits / %0d", hold_life, real'(holds) / real'(requests),
                       park_credits), "",
             $sformatf("%0.2f", hold_life * real'(holds) / real'(requests) / real'(park_credits)));
    row("measured: window cycles", cycles, requests);
    if (timeline != 0)
      show_timeline(lo, hi);
    $display("");
  endfunction

  final begin
    for (int s = 0; s < STREAMS; s++)
      if (!reported[s])
        fail($sformatf("stream %0d (%s) missing: %0s", s + 1, s == 0 ? "unique atoms" : "shared atoms",
                       stream < s ? "its walk never started" : "it never finished"));
    if (failures != 0) begin
      foreach (failure_kinds[kind])
        $display("CYCLE COUNT FAIL: %0d like: %s", failure_kinds[kind], failure_first[kind]);
      $display("CYCLE COUNT FAIL: %0d failures", failures);
      $fflush();
`ifdef VERILATOR
      $c("std::exit(1);");
`else
      $fatal(1, "cycle count failed");
`endif
    end else begin
      $display("CYCLE COUNT PASS: both streams counted, every cycle classified once");
    end
  end

endmodule
