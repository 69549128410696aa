// Release rule of the parked-term queue

// Release 1.2.1's park and tracker at four tracker entries and four parked records. The
// harness plays the lookup pipeline, the sequencer, the network and the fill engine, and
// allows more than they do: a walker member may allocate the offered entry, merge onto any
// pending entry or wait on nothing, any pending entry may be answered at any time, and any
// filled entry may be freed at any time.
module release_rule #(
  parameter int ENTRIES = 4,
  parameter int RECORDS = 4
) (
  input logic       clk,
  input logic       rst,

  input logic       compare,
  input logic [1:0] compare_member,
  input logic [1:0] compare_kind,
  input logic [1:0] merge_tag,
  input logic       compare_last,
  input logic [8:0] term_index,

  input logic       respond,
  input logic [1:0] respond_tag,
  input logic       entry_free,
  input logic       entry_skip,
  input logic [1:0] fill_tag,

  input logic       replay_pop
);

  localparam int INDEX = $clog2(ENTRIES);
  localparam int SLOT = $clog2(RECORDS);
  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_ALLOCATE = 2'd1;
  localparam logic [1:0] WAIT_MERGE = 2'd2;

  // Tracker and park
  logic                 alloc_valid;
  logic                 alloc_slot_valid;
  logic [6:0]           alloc_slot;
  logic [ENTRIES-1:0]   pending;
  logic [ENTRIES-1:0]   generation;
  logic [ENTRIES-1:0]   head_owned;
  logic [7*ENTRIES-1:0] owner_position;
  logic [6:0]           alloc_position;
  logic [6:0]           head_position;
  logic                 walker_admit;
  logic                 park_credit_ok;
  logic                 resolve_valid_q;
  logic                 resolve_parked;
  logic [45:0]          resolve_record;
  logic                 replay_ready;
  logic [8:0]           replay_index;

  // Walker term being compared, as the lookup accumulates it
  logic                 term_open_q;
  logic [3:0]           term_used_q;
  logic [3:0]           term_waits_q;
  logic [INDEX-1:0]     term_tag_q [4];
  logic [3:0]           term_generation_q;
  logic [3:0]           term_filled_q;
  logic [8:0]           term_index_q;
  logic [INDEX-1:0]     compare_tag;
  logic                 compare_generation;
  logic                 compare_waits;
  logic [ENTRIES-1:0]   fill_now;

  // Admit a walker term with its first compare
  assign walker_admit = compare & ~term_open_q;

  // Choose the entry of a waiting member, with the generation the lookup records
  assign alloc_valid = compare & (compare_kind == WAIT_ALLOCATE);
  assign compare_waits = compare & ((compare_kind == WAIT_ALLOCATE) | (compare_kind == WAIT_MERGE));
  assign compare_tag = (compare_kind == WAIT_ALLOCATE) ? alloc_slot[INDEX-1:0] : merge_tag;
  assign compare_generation = (compare_kind == WAIT_ALLOCATE) ? ~generation[alloc_slot[INDEX-1:0]]
                                                              : generation[merge_tag];

  // Resolve the term a cycle after its last compare
  always_ff @(posedge clk) begin
    if (rst) begin
      term_open_q <= 1'b0;
      term_used_q <= 4'b0000;
      resolve_valid_q <= 1'b0;
    end else begin
      resolve_valid_q <= compare & compare_last;
      if (compare) begin
        term_open_q <= ~compare_last;
        term_used_q <= compare_last ? 4'b0000 : (term_used_q | (4'b0001 << compare_member));
      end
    end
  end

  assign resolve_parked = |term_waits_q;

  always_comb begin
    resolve_record = {37'd0, term_index_q};
    for (int member = 0; member < 4; member++) begin
      resolve_record[9+9*member] = term_waits_q[member];
      resolve_record[10+9*member +: 7] = 7'(term_tag_q[member]);
      resolve_record[17+9*member] = term_generation_q[member];
    end
  end

  // Fills of each entry in this cycle
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : fills
    assign fill_now[entry] = tracker.response_accept & (tracker.response_tag == 7'(entry));
  end

  // Accumulate the term's members. The filled flag is the check's own record: set when the
  // member's entry is answered after the member's compare, and never cleared until the next
  // term starts.
  for (genvar member = 0; member < 4; member++) begin : term_members
    logic start;
    logic here;

    assign start = compare & ~term_open_q;
    assign here = compare & (compare_member == member[1:0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        term_waits_q[member] <= 1'b0;
        term_tag_q[member] <= '0;
        term_generation_q[member] <= 1'b0;
        term_filled_q[member] <= 1'b0;
      end else if (here && compare_waits) begin
        term_waits_q[member] <= 1'b1;
        term_tag_q[member] <= compare_tag;
        term_generation_q[member] <= compare_generation;
        term_filled_q[member] <= fill_now[compare_tag];
      end else if (here || start) begin
        term_waits_q[member] <= 1'b0;
        term_tag_q[member] <= '0;
        term_generation_q[member] <= 1'b0;
        term_filled_q[member] <= 1'b0;
      end else begin
        term_filled_q[member] <= term_filled_q[member] | fill_now[term_tag_q[member]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare && !term_open_q) begin
      term_index_q <= term_index;
    end
  end

  bti_tracker #(
    .ENTRIES   (ENTRIES),
    .TAG_WIDTH (7)
  ) tracker (
    .clk                 (clk),
    .rst                 (rst),
    .port_rst            (rst),
    .full_reset          (rst),
    .test_enable         (1'b0),
    .stamp               (4'd0),
    .match_valid         (1'b0),
    .match_id            (20'd0),
    .compare_active      (1'b0),
    .match_any           (),
    .match_pending       (),
    .match_filled        (),
    .match_tag           (),
    .fill_busy           (1'b0),
    .fill_read           (1'b0),
    .fill_tag            (7'(fill_tag)),
    .read_data           (),
    .fill_waiters        (),
    .alloc_valid         (alloc_valid),
    .alloc_id            (20'd0),
    .alloc_home          (9'd0),
    .alloc_slot_valid    (alloc_slot_valid),
    .alloc_slot          (alloc_slot),
    .waiter_valid        (1'b0),
    .waiter_tag          (7'd0),
    .waiter_decrement    (1'b0),
    .service_valid       (),
    .service_tag         (),
    .service_id          (),
    .service_free_only   (),
    .entry_free          (entry_free),
    .entry_skip          (entry_skip),
    .waiter_hold_valid   (1'b0),
    .waiter_hold_tag     (7'd0),
    .waiter_hold_clear   (resolve_valid_q),
    .fill_tentative      (),
    .service_tentative   (),
    .credit_debit        (alloc_valid),
    .credit_held         (1'b0),
    .credit_return_valid (1'b0),
    .credit_return       (3'd0),
    .credit_refund_valid (1'b0),
    .credit_refund       (3'd0),
    .credit_ok           (),
    .credit_level        (),
    .preq_valid          (),
    .preq_ready          (1'b1),
    .preq_data           (),
    .presp_valid         (respond),
    .presp_ready         (),
    .presp_data          ({4'd0, 7'(respond_tag), 20'd0, 96'd0}),
    .pending             (pending),
    .generation          (generation),
    .alloc_position      (alloc_position),
    .head_position       (head_position),
    .head_owned          (head_owned),
    .owner_position      (owner_position),
    .empty               (),
    .event_request       (),
    .event_dropped       ()
  );

  bti_park #(
    .ENTRIES (ENTRIES),
    .RECORDS (RECORDS)
  ) park (
    .clk            (clk),
    .rst            (rst),
    .resolve_valid  (resolve_valid_q),
    .resolve_parked (resolve_parked),
    .resolve_record (resolve_record),
    .walker_admit   (walker_admit),
    .credit_ok      (park_credit_ok),
    .pending        (pending),
    .generation     (generation),
    .head_owned     (head_owned),
    .owner_position (owner_position),
    .alloc_position (alloc_position),
    .head_position  (head_position),
    .replay_ready   (replay_ready),
    .replay_index   (replay_index),
    .replay_pop     (replay_pop),
    .empty          (),
    .event_parked   ()
  );

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (rst);

  // Hold the environment to what the lookup, the sequencer and the fill engine promise
  always_comb begin
    if (started && !rst) begin
      member_once: assume (!(compare && term_open_q && term_used_q[compare_member]));
      kind_known: assume (compare_kind != 2'd3);
      park_credit: assume (!(walker_admit && !park_credit_ok));
      slot_offered: assume (!(alloc_valid && !alloc_slot_valid));
      merge_pending: assume (!(compare && compare_kind == WAIT_MERGE && !pending[merge_tag]));
      pop_ready: assume (!(replay_pop && !replay_ready));
      free_filled: assume (!(entry_free && !tracker.filled[fill_tag]));
      free_or_skip: assume (!(entry_free && entry_skip));
    end
  end

  // Follow every parked record in a slot of its own, with the same filled flags
  logic [6:0]       written_q;
  logic [6:0]       popped_q;
  logic             write;
  logic [SLOT-1:0]  write_slot;
  logic [SLOT-1:0]  head_slot;
  logic [3:0]       slot_waits_q [RECORDS];
  logic [INDEX-1:0] slot_tag_q [RECORDS][4];
  logic [3:0]       slot_generation_q [RECORDS];
  logic [3:0]       slot_filled_q [RECORDS];
  logic [8:0]       slot_index_q [RECORDS];

  assign write = resolve_valid_q & resolve_parked;
  assign write_slot = written_q[SLOT-1:0];
  assign head_slot = popped_q[SLOT-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= 7'd0;
      popped_q <= 7'd0;
    end else begin
      written_q <= written_q + {6'd0, write};
      popped_q <= popped_q + {6'd0, replay_pop};
    end
  end

  for (genvar slot = 0; slot < RECORDS; slot++) begin : slots
    for (genvar member = 0; member < 4; member++) begin : members
      always_ff @(posedge clk) begin
        if (rst) begin
          slot_waits_q[slot][member] <= 1'b0;
          slot_tag_q[slot][member] <= '0;
          slot_generation_q[slot][member] <= 1'b0;
          slot_filled_q[slot][member] <= 1'b0;
        end else if (write && write_slot == slot[SLOT-1:0]) begin
          slot_waits_q[slot][member] <= term_waits_q[member];
          slot_tag_q[slot][member] <= term_tag_q[member];
          slot_generation_q[slot][member] <= term_generation_q[member];
          slot_filled_q[slot][member] <= term_filled_q[member] | fill_now[term_tag_q[member]];
        end else begin
          slot_filled_q[slot][member] <= slot_filled_q[slot][member] | fill_now[slot_tag_q[slot][member]];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_index_q[slot] <= 9'd0;
      end else if (write && write_slot == slot[SLOT-1:0]) begin
        slot_index_q[slot] <= term_index_q;
      end
    end
  end

  // A head leaves only once every entry it waited on has been filled since its member
  // waited, and the records leave in the order they were parked
  always_ff @(posedge clk) begin
    if (started && !rst) begin
      queue_order: assert (!(replay_pop && replay_index != slot_index_q[head_slot]));
    end
  end

  for (genvar member = 0; member < 4; member++) begin : release_checks
    always_ff @(posedge clk) begin
      if (started && !rst) begin
        release_filled: assert (!(replay_pop && slot_waits_q[head_slot][member]
                                  && !slot_filled_q[head_slot][member]));
      end
    end
  end

  // Invariants for the induction

  // Queue of the park
  logic [6:0]  count;
  logic [45:0] row_data [4];
  logic [6:0]  term_position;

  assign count = park.write_q - park.read_q;
  assign term_position = park.write_q;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    for (genvar row = 0; row < 2; row++) begin : rows
      assign row_data[2*row+bank] = park.banks[bank].records.macro.memory[row];
    end
  end

  always_ff @(posedge clk) begin
    if (started && !rst) begin
      queue_write: assert (written_q == park.write_q);
      queue_read: assert (popped_q == park.read_q);
      queue_credit: assert (park.credit_q + count + {6'd0, term_open_q} + {6'd0, resolve_valid_q} == 7'(RECORDS));
      head_stage: assert ((2'(park.fetch_q) + 2'(park.arrive_q) + 2'(park.head_valid_q) <= 2'd1)
                          && (!(park.fetch_q || park.arrive_q || park.head_valid_q) || count != 7'd0));
      head_fetch: assert (!park.fetch_q || (park.fetch_bank_q == park.read_q[0] && park.fetch_row_q == park.read_q[5:1]));
      head_arrive: assert (!park.arrive_q || (park.arrive_bank_q == park.read_q[0]
                                              && park.read_data[park.read_q[0]] == row_data[park.read_q[1:0]]));
      head_record: assert (!park.head_valid_q || park.head_q == row_data[park.read_q[1:0]][44:0]);
      head_ready: assert (!park.head_ready_q || (park.head_valid_q && !park.arrive_q));
      term_used: assert (term_open_q ? ((term_waits_q & ~term_used_q) == 4'b0000) : (term_used_q == 4'b0000));
    end
  end

  // Each parked record as written, and each of its waiting members either filled since or
  // waiting on a pending entry of the same generation allocated by this record or an older one
  for (genvar slot = 0; slot < RECORDS; slot++) begin : slot_checks
    logic [SLOT-1:0] offset;
    logic            live;
    logic [6:0]      position;
    logic [45:0]     record;

    assign offset = SLOT'(slot[SLOT-1:0] - head_slot);
    assign live = ({{(7-SLOT){1'b0}}, offset} < count);
    assign position = park.read_q + 7'(offset);

    always_comb begin
      record = {37'd0, slot_index_q[slot]};
      for (int member = 0; member < 4; member++) begin
        record[9+9*member] = slot_waits_q[slot][member];
        record[10+9*member +: 7] = 7'(slot_tag_q[slot][member]);
        record[17+9*member] = slot_generation_q[slot][member];
      end
    end

    always_ff @(posedge clk) begin
      if (started && !rst) begin
        slot_written: assert (!live || row_data[position[1:0]] == record);
      end
    end

    for (genvar member = 0; member < 4; member++) begin : members
      logic [INDEX-1:0] tag;
      logic [6:0]       owner;

      assign tag = slot_tag_q[slot][member];
      assign owner = owner_position[7*tag +: 7];

      always_ff @(posedge clk) begin
        if (started && !rst) begin
          slot_unfilled: assert (!(live && slot_waits_q[slot][member] && !slot_filled_q[slot][member])
                                 || (pending[tag] && generation[tag] == slot_generation_q[slot][member]
                                     && owner - park.read_q <= 7'(offset)));
        end
      end
    end
  end

  for (genvar member = 0; member < 4; member++) begin : term_checks
    logic [INDEX-1:0] tag;
    logic [6:0]       owner;

    assign tag = term_tag_q[member];
    assign owner = owner_position[7*tag +: 7];

    always_ff @(posedge clk) begin
      if (started && !rst) begin
        term_unfilled: assert (!(term_waits_q[member] && !term_filled_q[member])
                               || (pending[tag] && generation[tag] == term_generation_q[member]
                                   && owner - park.read_q <= count));
      end
    end
  end

  // Every pending entry belongs to a waiting member of the record that allocated it, or of
  // the walker term, and that member has not seen it filled
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_checks
    logic [6:0]      owner;
    logic [6:0]      distance;
    logic [SLOT-1:0] owner_slot;
    logic [3:0]      slot_holds;
    logic [3:0]      term_holds;

    assign owner = tracker.entries[entry].owner_here;
    assign distance = owner - park.read_q;
    assign owner_slot = owner[SLOT-1:0];

    for (genvar member = 0; member < 4; member++) begin : members
      assign slot_holds[member] = slot_waits_q[owner_slot][member] & ~slot_filled_q[owner_slot][member]
                                & (slot_tag_q[owner_slot][member] == INDEX'(entry))
                                & (slot_generation_q[owner_slot][member] == generation[entry]);
      assign term_holds[member] = term_waits_q[member] & ~term_filled_q[member]
                                & (term_tag_q[member] == INDEX'(entry))
                                & (term_generation_q[member] == generation[entry]);
    end

    always_ff @(posedge clk) begin
      if (started && !rst) begin
        entry_owner: assert (!pending[entry] || distance <= count);
        entry_owned_parked: assert (!(pending[entry] && distance < count) || (|slot_holds));
        entry_owned_term: assert (!(pending[entry] && distance == count)
                                  || ((term_open_q || resolve_valid_q) && (|term_holds)));
        entry_head_owned: assert (!((park.head_valid_q || park.arrive_q) && pending[entry] && owner == park.read_q)
                                  || tracker.entries[entry].head_owned_here);
        entry_waiters: assert (tracker.waiters_q[entry] == 7'd0);
      end
    end
  end

  // The head's members seen clear, and a ready head, have been filled since
  for (genvar member = 0; member < 4; member++) begin : head_checks
    logic ok;

    assign ok = ~slot_waits_q[head_slot][member] | slot_filled_q[head_slot][member];

    always_ff @(posedge clk) begin
      if (started && !rst) begin
        head_seen: assert (!(park.head_valid_q && park.member_seen_q[member]) || ok);
        head_ready_filled: assert (!park.head_ready_q || ok);
      end
    end
  end

  // Tracker entries offered and counted
  always_ff @(posedge clk) begin
    int live_count;
    live_count = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      live_count = live_count + int'(tracker.live[entry]);
    end
    if (started && !rst) begin
      slot_free: assert (!alloc_slot_valid || ({25'd0, alloc_slot} < ENTRIES && tracker.free[alloc_slot[INDEX-1:0]]));
      credits_counted: assert (int'(tracker.credit_q) + live_count == ENTRIES);
    end
  end

  // Reach the cases where records share entries
  logic [3:0] waits_reused;
  logic [3:0] head_reused;
  logic [3:0] head_behind;
  logic       merge_older;

  for (genvar member = 0; member < 4; member++) begin : reuse
    logic [RECORDS-1:0] reused;

    for (genvar slot = 0; slot < RECORDS; slot++) begin : slots
      assign reused[slot] = slot_checks[slot].live & slot_waits_q[slot][member] & slot_filled_q[slot][member]
                          & pending[slot_tag_q[slot][member]];
    end

    assign waits_reused[member] = |reused;
    assign head_reused[member] = replay_pop & reused[head_slot];
    assign head_behind[member] = park.release_checks[member].waits_pending
                               & (park.release_checks[member].owner != park.read_q);
  end

  assign merge_older = compare & (compare_kind == WAIT_MERGE)
                     & (owner_position[7*merge_tag +: 7] != alloc_position);

  always_ff @(posedge clk) begin
    if (started && !rst) begin
      queue_full: cover (count == 7'(RECORDS));
      merged_onto_older: cover (merge_older);
      entry_reused_while_parked: cover (|waits_reused);
      head_left_past_reused_entry: cover (|head_reused);
      head_waits_on_later_record: cover (|head_behind);
    end
  end

endmodule
