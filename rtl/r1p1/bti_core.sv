// Core datapath

module bti_core #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic         clk,
  input  logic [7:0]   rst,
  input  logic         port_rst,
  input  logic         full_reset,
  input  logic         test_enable,

  input  logic         tload_valid,
  output logic         tload_ready,
  input  logic [127:0] tload_data,

  output logic         lrd_req_valid,
  input  logic         lrd_req_ready,
  output logic [19:0]  lrd_req_data,
  input  logic         lrd_resp_valid,
  output logic         lrd_resp_ready,
  input  logic [127:0] lrd_resp_data,

  output logic         preq_valid,
  input  logic         preq_ready,
  output logic [39:0]  preq_data,
  input  logic         presp_valid,
  output logic         presp_ready,
  input  logic [127:0] presp_data,

  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [511:0] dispatch_data,

  input  logic [8:0]   node_id,
  input  logic         step_start,
  input  logic [3:0]   step_stamp,
  input  logic [9:0]   term_count,
  output logic         idle,
  output logic         sweep_done,
  output logic [8:0]   events
);

  localparam int TAG_WIDTH = 7;

  // Step control
  logic                 step_pending_q;
  logic [1:0]           step_delay_q;
  logic                 step_apply_q;
  logic                 walk_wait_q;
  logic [3:0]           stamp_q;
  logic [9:0]           count_q;
  logic                 walk_start;
  logic                 idle_q;
  logic                 idle_next;
  logic                 load_allowed;

  // Table and sequencer
  logic                 read_request;
  logic [8:0]           read_index;
  logic                 read_valid;
  logic [127:0]         read_entry;
  logic                 walk_active;
  logic                 replay_ready;
  logic [8:0]           replay_index;
  logic                 replay_pop;
  logic                 walker_admit;
  logic                 buffer_reserve;
  logic [1:0]           reserve_buffer;
  logic [3:0]           buffer_free;
  logic                 meta_write;
  logic [1:0]           meta_buffer;
  logic [79:0]          meta_ids;
  logic [11:0]          meta_type_param;
  logic [8:0]           meta_index;
  logic [3:0]           meta_expected;
  logic                 sequencer_empty;

  // Member tokens
  logic                 token_valid;
  logic                 token_local;
  logic [1:0]           token_member;
  logic [19:0]          token_id;
  logic [8:0]           token_home;
  logic [1:0]           token_buffer;
  logic [8:0]           token_index;
  logic                 token_replay;
  logic                 token_first;
  logic                 token_last;

  // Lookup
  logic                 a_remote;
  logic                 a_replay;
  logic [19:0]          a_id;
  logic                 c_remote;
  logic                 c_replay;
  logic [7:0]           c_set;
  logic [33:0]          tag_word;
  logic [95:0]          way0_data;
  logic [95:0]          way1_data;
  logic                 match_any;
  logic                 match_pending;
  logic                 match_filled;
  logic [TAG_WIDTH-1:0] match_tag;
  logic [95:0]          tracker_data;
  logic                 alloc_slot_valid;
  logic [TAG_WIDTH-1:0] alloc_slot;
  logic                 alloc_valid;
  logic [19:0]          alloc_id;
  logic [8:0]           alloc_home;
  logic                 op_push;
  logic                 op_tentative;
  logic                 op_pin;
  logic [TAG_WIDTH-1:0] op_tag;
  logic [7:0]           op_set;
  logic                 op_way;
  logic                 remote_write;
  logic [1:0]           remote_buffer;
  logic [1:0]           remote_member;
  logic [95:0]          remote_data;
  logic                 remote_present;
  logic                 lru_update;
  logic [7:0]           lru_set;
  logic                 lru_way;
  logic                 resolve_valid;
  logic                 resolve_parked;
  logic [1:0]           resolve_buffer;
  logic [45:0]          resolve_record;
  logic                 credit_debit;
  logic                 credit_held;
  logic                 credit_return_valid;
  logic [2:0]           credit_return;
  logic                 lookup_refund_valid;
  logic [2:0]           lookup_refund;
  logic                 waiter_hold_valid;
  logic [TAG_WIDTH-1:0] waiter_hold_tag;
  logic                 event_remote;
  logic                 event_hit;
  logic                 event_merge;
  logic                 lookup_empty;

  // Tracker, fill and holds
  logic                 fill_busy;
  logic                 fill_read;
  logic [TAG_WIDTH-1:0] fill_tag;
  logic [6:0]           fill_waiters;
  logic                 service_valid;
  logic [TAG_WIDTH-1:0] service_tag;
  logic [19:0]          service_id;
  logic                 service_free_only;
  logic                 entry_free;
  logic                 entry_skip;
  logic                 tracker_credit_ok;
  logic [2:0]           tracker_credit_level;
  logic                 fill_tentative;
  logic                 service_tentative;
  logic [TRACKER_ENTRIES-1:0] pending;
  logic [TRACKER_ENTRIES-1:0] generation;
  logic                 tracker_empty;
  logic                 event_request;
  logic                 event_response_dropped;
  logic                 waiter_valid;
  logic [TAG_WIDTH-1:0] waiter_tag;
  logic                 waiter_decrement;
  logic                 pin_valid;
  logic [7:0]           pin_set;
  logic                 pin_way;
  logic                 pin_decrement;
  logic                 pin_busy;
  logic [7:0]           query_set;
  logic                 query_conflict;
  logic                 op_space;
  logic                 replay_space;
  logic [1:0]           query_pinned;
  logic                 ops_empty;
  logic                 block_all;
  logic                 block_set_valid;
  logic [7:0]           block_set;
  logic                 scrub_busy;
  logic                 fill_idle;
  logic                 event_skipped;

  // Park, local reads and assembler
  logic                 park_credit_ok;
  logic                 park_empty;
  logic                 event_parked;
  logic                 local_space;
  logic                 local_write;
  logic [1:0]           local_buffer;
  logic [1:0]           local_member;
  logic [95:0]          local_data;
  logic                 local_empty;
  logic                 event_local_dropped;
  logic                 assembler_empty;
  logic                 event_dispatched;
  logic [8:0]           events_q;
  logic                 unused_reserved;

  // Apply a step start four cycles after the command, once loads in flight are written
  always_ff @(posedge clk) begin
    if (rst[7]) begin
      step_pending_q <= 1'b0;
      step_delay_q <= 2'd0;
      step_apply_q <= 1'b0;
      walk_wait_q <= 1'b0;
      stamp_q <= 4'd0;
      count_q <= 10'd0;
    end else begin
      step_apply_q <= 1'b0;
      if (step_start) begin
        step_pending_q <= 1'b1;
        step_delay_q <= 2'd2;
      end else if (step_pending_q && step_delay_q != 2'd0) begin
        step_delay_q <= step_delay_q - 2'd1;
      end else if (step_pending_q) begin
        step_pending_q <= 1'b0;
        step_apply_q <= 1'b1;
        stamp_q <= step_stamp;
        count_q <= term_count;
      end
      if (step_apply_q) begin
        walk_wait_q <= 1'b1;
      end else if (walk_wait_q && !scrub_busy) begin
        walk_wait_q <= 1'b0;
      end
    end
  end

  assign walk_start = walk_wait_q & ~scrub_busy;

  // Report idle when nothing is walking, parked, tracked, buffered or read
  assign idle_next = ~step_start & ~step_pending_q & ~step_apply_q & ~walk_wait_q & ~scrub_busy & ~walk_active
                   & sequencer_empty & lookup_empty & ops_empty & fill_idle & tracker_empty
                   & park_empty & assembler_empty & local_empty;

  always_ff @(posedge clk) begin
    if (rst[7]) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= idle_next;
    end
  end

  assign idle = idle_q;
  assign load_allowed = idle_q & ~step_start & ~step_pending_q;

  bti_table term_table (
    .clk           (clk),
    .rst           (rst[0]),
    .port_rst      (port_rst),
    .tload_valid   (tload_valid),
    .tload_ready   (tload_ready),
    .tload_data    (tload_data),
    .load_allowed  (load_allowed),
    .pointer_clear (step_apply_q),
    .read_request  (read_request),
    .read_index    (read_index),
    .read_valid    (read_valid),
    .read_entry    (read_entry)
  );

  bti_sequencer sequencer (
    .clk                 (clk),
    .rst                 (rst[0]),
    .node_id             (node_id),
    .walk_start          (walk_start),
    .walk_count          (count_q),
    .walk_active         (walk_active),
    .replay_ready        (replay_ready),
    .replay_index        (replay_index),
    .replay_pop          (replay_pop),
    .tracker_credit_ok   (tracker_credit_ok),
    .tracker_credit_level (tracker_credit_level),
    .park_credit_ok      (park_credit_ok),
    .buffer_free         (buffer_free),
    .walker_admit        (walker_admit),
    .credit_refund_valid (),
    .credit_refund       (),
    .buffer_reserve      (buffer_reserve),
    .reserve_buffer      (reserve_buffer),
    .read_request        (read_request),
    .read_index          (read_index),
    .read_valid          (read_valid),
    .read_entry          (read_entry),
    .meta_write          (meta_write),
    .meta_buffer         (meta_buffer),
    .meta_ids            (meta_ids),
    .meta_type_param     (meta_type_param),
    .meta_index          (meta_index),
    .meta_expected       (meta_expected),
    .local_space         (local_space),
    .op_space            (op_space),
    .replay_space        (replay_space),
    .block_all           (block_all),
    .block_set_valid     (block_set_valid),
    .block_set           (block_set),
    .token_valid         (token_valid),
    .token_local         (token_local),
    .token_member        (token_member),
    .token_id            (token_id),
    .token_home          (token_home),
    .token_buffer        (token_buffer),
    .token_index         (token_index),
    .token_replay        (token_replay),
    .token_first         (token_first),
    .token_last          (token_last),
    .empty               (sequencer_empty)
  );

  bti_lookup #(
    .ENTRIES   (TRACKER_ENTRIES),
    .TAG_WIDTH (TAG_WIDTH)
  ) lookup (
    .clk              (clk),
    .rst              (rst[1]),
    .stamp            (stamp_q),
    .token_valid      (token_valid),
    .token_local      (token_local),
    .token_member     (token_member),
    .token_id         (token_id),
    .token_home       (token_home),
    .token_buffer     (token_buffer),
    .token_index      (token_index),
    .token_replay     (token_replay),
    .token_first      (token_first),
    .token_last       (token_last),
    .a_remote         (a_remote),
    .a_replay         (a_replay),
    .a_id             (a_id),
    .c_remote         (c_remote),
    .c_replay         (c_replay),
    .c_set            (c_set),
    .tag_word         (tag_word),
    .way0_data        (way0_data),
    .way1_data        (way1_data),
    .match_any        (match_any),
    .match_pending    (match_pending),
    .match_filled     (match_filled),
    .match_tag        (match_tag),
    .tracker_data     (tracker_data),
    .generation       (generation),
    .alloc_slot_valid (alloc_slot_valid),
    .alloc_slot       (alloc_slot),
    .alloc_valid      (alloc_valid),
    .alloc_id         (alloc_id),
    .alloc_home       (alloc_home),
    .op_push          (op_push),
    .op_tentative     (op_tentative),
    .op_pin           (op_pin),
    .op_tag           (op_tag),
    .op_set           (op_set),
    .op_way           (op_way),
    .remote_write     (remote_write),
    .remote_buffer    (remote_buffer),
    .remote_member    (remote_member),
    .remote_data      (remote_data),
    .remote_present   (remote_present),
    .lru_update       (lru_update),
    .lru_set          (lru_set),
    .lru_way          (lru_way),
    .resolve_valid    (resolve_valid),
    .resolve_parked   (resolve_parked),
    .resolve_buffer   (resolve_buffer),
    .resolve_record   (resolve_record),
    .credit_debit        (credit_debit),
    .credit_held         (credit_held),
    .credit_return_valid (credit_return_valid),
    .credit_return       (credit_return),
    .credit_refund_valid (lookup_refund_valid),
    .credit_refund       (lookup_refund),
    .waiter_hold_valid   (waiter_hold_valid),
    .waiter_hold_tag     (waiter_hold_tag),
    .event_remote     (event_remote),
    .event_hit        (event_hit),
    .event_merge      (event_merge),
    .empty            (lookup_empty)
  );

  bti_tracker #(
    .ENTRIES   (TRACKER_ENTRIES),
    .TAG_WIDTH (TAG_WIDTH)
  ) tracker (
    .clk                 (clk),
    .rst                 (rst[2]),
    .port_rst            (port_rst),
    .full_reset          (full_reset),
    .test_enable         (test_enable),
    .stamp               (stamp_q),
    .match_valid         (a_remote),
    .match_id            (a_id),
    .compare_active      (c_remote),
    .match_any           (match_any),
    .match_pending       (match_pending),
    .match_filled        (match_filled),
    .match_tag           (match_tag),
    .fill_busy           (fill_busy),
    .fill_read           (fill_read),
    .fill_tag            (fill_tag),
    .read_data           (tracker_data),
    .fill_waiters        (fill_waiters),
    .alloc_valid         (alloc_valid),
    .alloc_id            (alloc_id),
    .alloc_home          (alloc_home),
    .alloc_slot_valid    (alloc_slot_valid),
    .alloc_slot          (alloc_slot),
    .waiter_valid        (waiter_valid),
    .waiter_tag          (waiter_tag),
    .waiter_decrement    (waiter_decrement),
    .service_valid       (service_valid),
    .service_tag         (service_tag),
    .service_id          (service_id),
    .service_free_only   (service_free_only),
    .entry_free          (entry_free),
    .entry_skip          (entry_skip),
    .waiter_hold_valid   (waiter_hold_valid),
    .waiter_hold_tag     (waiter_hold_tag),
    .waiter_hold_clear   (resolve_valid),
    .fill_tentative      (fill_tentative),
    .service_tentative   (service_tentative),
    .credit_debit        (credit_debit),
    .credit_held         (credit_held),
    .credit_return_valid (credit_return_valid),
    .credit_return       (credit_return),
    .credit_refund_valid (lookup_refund_valid),
    .credit_refund       (lookup_refund),
    .credit_ok           (tracker_credit_ok),
    .credit_level        (tracker_credit_level),
    .preq_valid          (preq_valid),
    .preq_ready          (preq_ready),
    .preq_data           (preq_data),
    .presp_valid         (presp_valid),
    .presp_ready         (presp_ready),
    .presp_data          (presp_data[126:0]),
    .pending             (pending),
    .generation          (generation),
    .empty               (tracker_empty),
    .event_request       (event_request),
    .event_dropped       (event_response_dropped)
  );

  bti_cache #(
    .TAG_WIDTH (TAG_WIDTH)
  ) cache (
    .clk               (clk),
    .rst               (rst[3]),
    .stamp             (stamp_q),
    .lookup_valid      (a_remote),
    .lookup_set        (a_id[7:0]),
    .compare_valid     (c_remote),
    .compare_set       (c_set),
    .tag_word          (tag_word),
    .way0_data         (way0_data),
    .way1_data         (way1_data),
    .lru_update        (lru_update),
    .lru_set           (lru_set),
    .lru_way           (lru_way),
    .service_valid     (service_valid),
    .service_tag       (service_tag),
    .service_id        (service_id),
    .service_free_only (service_free_only),
    .fill_busy         (fill_busy),
    .fill_read         (fill_read),
    .fill_tag          (fill_tag),
    .fill_data         (tracker_data),
    .fill_waiters      (fill_waiters),
    .entry_free        (entry_free),
    .entry_skip        (entry_skip),
    .fill_tentative    (fill_tentative),
    .service_tentative (service_tentative),
    .query_set         (query_set),
    .query_conflict    (query_conflict),
    .query_pinned      (query_pinned),
    .pin_valid         (pin_valid),
    .pin_set           (pin_set),
    .pin_way           (pin_way),
    .pin_decrement     (pin_decrement),
    .pin_busy          (pin_busy),
    .block_all         (block_all),
    .block_set_valid   (block_set_valid),
    .block_set         (block_set),
    .scrub_start       (step_apply_q),
    .scrub_busy        (scrub_busy),
    .sweep_done        (sweep_done),
    .fill_idle         (fill_idle),
    .event_skipped     (event_skipped)
  );

  bti_ops #(
    .TAG_WIDTH (TAG_WIDTH)
  ) holds (
    .clk              (clk),
    .rst              (rst[4]),
    .push             (op_push),
    .push_tentative   (op_tentative),
    .push_pin         (op_pin),
    .push_tag         (op_tag),
    .push_set         (op_set),
    .push_way         (op_way),
    .resolve_valid    (resolve_valid),
    .resolve_parked   (resolve_parked),
    .a_remote         (a_remote),
    .a_replay         (a_replay),
    .c_remote         (c_remote),
    .c_replay         (c_replay),
    .space            (op_space),
    .replay_space     (replay_space),
    .query_set        (query_set),
    .query_conflict   (query_conflict),
    .query_pinned     (query_pinned),
    .waiter_valid     (waiter_valid),
    .waiter_tag       (waiter_tag),
    .waiter_decrement (waiter_decrement),
    .pin_busy         (pin_busy),
    .pin_valid        (pin_valid),
    .pin_set          (pin_set),
    .pin_way          (pin_way),
    .pin_decrement    (pin_decrement),
    .empty            (ops_empty)
  );

  bti_park #(
    .ENTRIES (TRACKER_ENTRIES)
  ) park (
    .clk            (clk),
    .rst            (rst[4]),
    .resolve_valid  (resolve_valid),
    .resolve_parked (resolve_parked),
    .resolve_record (resolve_record),
    .walker_admit   (walker_admit),
    .credit_ok      (park_credit_ok),
    .pending        (pending),
    .generation     (generation),
    .replay_ready   (replay_ready),
    .replay_index   (replay_index),
    .replay_pop     (replay_pop),
    .empty          (park_empty),
    .event_parked   (event_parked)
  );

  bti_local_read local_read (
    .clk            (clk),
    .rst            (rst[5]),
    .port_rst       (port_rst),
    .full_reset     (full_reset),
    .push           (token_valid & token_local),
    .push_buffer    (token_buffer),
    .push_member    (token_member),
    .push_id        (token_id),
    .space          (local_space),
    .discard_valid  (resolve_valid & resolve_parked),
    .discard_buffer (resolve_buffer),
    .lrd_req_valid  (lrd_req_valid),
    .lrd_req_ready  (lrd_req_ready),
    .lrd_req_data   (lrd_req_data),
    .lrd_resp_valid (lrd_resp_valid),
    .lrd_resp_ready (lrd_resp_ready),
    .lrd_resp_data  (lrd_resp_data[115:0]),
    .write_valid    (local_write),
    .write_buffer   (local_buffer),
    .write_member   (local_member),
    .write_data     (local_data),
    .empty          (local_empty),
    .event_dropped  (event_local_dropped)
  );

  bti_assembler assembler (
    .clk              (clk),
    .rst              (rst[6]),
    .port_rst         (port_rst),
    .test_enable      (test_enable),
    .stamp            (stamp_q),
    .reserve          (buffer_reserve),
    .reserve_buffer   (reserve_buffer),
    .buffer_free      (buffer_free),
    .meta_write       (meta_write),
    .meta_buffer      (meta_buffer),
    .meta_ids         (meta_ids),
    .meta_type_param  (meta_type_param),
    .meta_index       (meta_index),
    .meta_expected    (meta_expected),
    .remote_write     (remote_write),
    .remote_buffer    (remote_buffer),
    .remote_member    (remote_member),
    .remote_data      (remote_data),
    .remote_present   (remote_present),
    .local_write      (local_write),
    .local_buffer     (local_buffer),
    .local_member     (local_member),
    .local_data       (local_data),
    .release_valid    (resolve_valid & resolve_parked),
    .release_buffer   (resolve_buffer),
    .dispatch_valid   (dispatch_valid),
    .dispatch_ready   (dispatch_ready),
    .dispatch_data    (dispatch_data),
    .empty            (assembler_empty),
    .event_dispatched (event_dispatched)
  );

  // Reserved response bits carry nothing
  assign unused_reserved = ^{presp_data[127], lrd_resp_data[127:116]};

  // Register the counter events
  always_ff @(posedge clk) begin
    if (rst[7]) begin
      events_q <= 9'd0;
    end else begin
      events_q <= {event_skipped, event_local_dropped, event_response_dropped, event_parked,
                   event_request, event_merge, event_hit, event_remote, event_dispatched};
    end
  end

  assign events = events_q;

endmodule
