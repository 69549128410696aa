// Request tracker

module bti_tracker #(
  parameter int ENTRIES = 64,
  parameter int TAG_WIDTH = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_rst,
  input  logic                 full_reset,
  input  logic                 test_enable,
  input  logic [3:0]           stamp,

  input  logic                 match_valid,
  input  logic [19:0]          match_id,
  input  logic                 compare_active,
  output logic                 match_any,
  output logic                 match_pending,
  output logic                 match_filled,
  output logic [TAG_WIDTH-1:0] match_tag,

  input  logic                 fill_busy,
  input  logic                 fill_read,
  input  logic [TAG_WIDTH-1:0] fill_tag,
  output logic [95:0]          read_data,
  output logic [6:0]           fill_waiters,

  input  logic                 alloc_valid,
  input  logic [19:0]          alloc_id,
  input  logic [8:0]           alloc_home,
  output logic                 alloc_slot_valid,
  output logic [TAG_WIDTH-1:0] alloc_slot,

  input  logic                 waiter_valid,
  input  logic [TAG_WIDTH-1:0] waiter_tag,
  input  logic                 waiter_decrement,

  output logic                 service_valid,
  output logic [TAG_WIDTH-1:0] service_tag,
  output logic [19:0]          service_id,
  output logic                 service_free_only,
  input  logic                 entry_free,
  input  logic                 entry_skip,

  input  logic                 waiter_hold_valid,
  input  logic [TAG_WIDTH-1:0] waiter_hold_tag,
  input  logic                 waiter_hold_clear,
  output logic                 fill_tentative,
  output logic                 service_tentative,

  input  logic                 credit_debit,
  input  logic                 credit_held,
  input  logic                 credit_return_valid,
  input  logic [2:0]           credit_return,
  input  logic                 credit_refund_valid,
  input  logic [2:0]           credit_refund,
  output logic                 credit_ok,
  output logic [2:0]           credit_level,

  output logic                 preq_valid,
  input  logic                 preq_ready,
  output logic [39:0]          preq_data,

  input  logic                 presp_valid,
  output logic                 presp_ready,
  input  logic [126:0]         presp_data,

  output logic [ENTRIES-1:0]   pending,
  output logic [ENTRIES-1:0]   generation,
  output logic                 empty,
  output logic                 event_request,
  output logic                 event_dropped
);

  localparam int INDEX = $clog2(ENTRIES);
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_FILLED = 2'd2;

  // Entry state
  logic [1:0]          state_q [ENTRIES];
  logic [ENTRIES-1:0]  skipped_q;
  logic [ENTRIES-1:0]  unsent_q;
  logic [ENTRIES-1:0]  generation_q;
  logic [6:0]          waiters_q [ENTRIES];
  logic [19:0]         id_q [ENTRIES];
  logic [8:0]          home_q [ENTRIES];
  logic [95:0]         data_q [ENTRIES];

  logic [ENTRIES-1:0]  live;
  logic [ENTRIES-1:0]  filled;
  logic [ENTRIES-1:0]  free;
  logic [ENTRIES-1:0]  service;

  // Match
  logic [ENTRIES-1:0]  match_q;
  logic [ENTRIES-1:0]  match_next;
  logic [ENTRIES-1:0]  read_select;

  // Allocation
  logic [ENTRIES-1:0]  alloc_onehot;
  logic [ENTRIES-1:0]  alloc_candidates;
  logic                candidate_valid;
  logic [TAG_WIDTH-1:0] candidate_slot;

  // Entries that the walker term in the lookup waits on before it resolves
  logic [ENTRIES-1:0]  tentative_q;
  logic [ENTRIES-1:0]  hold_onehot;

  // Credits
  logic [7:0]          credit_q;
  logic [7:0]          credit_floor;

  // Requests
  logic                request_valid_q;
  logic [39:0]         request_data_q;
  logic                request_load;
  logic                request_taken;

  // Requests outstanding, and answers still due to requests sent before a core reset
  logic [7:0]          outstanding_q;
  logic [7:0]          owed_q;
  logic                owed_any;
  logic                response_owed;
  logic                taken_seen_q;
  logic                filled_seen_q;
  logic                owed_seen_q;
  logic                unsent_any;
  logic [TAG_WIDTH-1:0] unsent_pick;

  // Responses
  logic                response_ready_q;
  logic                response_valid_q;
  logic                response_ready_seen_q;
  logic [126:0]        response_q;
  logic                response_take;
  logic [TAG_WIDTH-1:0] response_tag;
  logic                response_in_range;
  logic [19:0]         response_entry_id;
  logic                response_entry_pending;
  logic                response_accept;

  // Service pick
  logic                service_any;
  logic [TAG_WIDTH-1:0] service_pick;
  logic                event_request_q;
  logic                event_dropped_q;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : flags
    assign live[entry] = (state_q[entry] != STATE_FREE);
    assign filled[entry] = (state_q[entry] == STATE_FILLED);
    assign free[entry] = (state_q[entry] == STATE_FREE);
    assign pending[entry] = (state_q[entry] == STATE_PENDING);
    assign service[entry] = filled[entry] & (~skipped_q[entry] | (waiters_q[entry] == 7'd0))
                          & ~tentative_q[entry] & ~(fill_busy & (fill_tag == TAG_WIDTH'(entry)));
  end

  assign empty = ~|live;
  assign generation = generation_q;

  // Match the address-stage atom against every live entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : matching
    assign match_next[entry] = match_valid & live[entry] & (id_q[entry] == match_id);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_q <= '0;
    end else begin
      match_q <= match_next;
    end
  end

  assign match_any = |match_q;
  assign match_pending = |(match_q & pending);
  assign match_filled = |(match_q & filled);

  always_comb begin
    match_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (match_q[entry]) begin
        match_tag = match_tag | TAG_WIDTH'(entry);
      end
    end
  end

  // Share the data read between the compare stage and the fill
  always_comb begin
    read_select = '0;
    if (compare_active) begin
      read_select = match_q;
    end else if (fill_read) begin
      read_select[fill_tag[INDEX-1:0]] = 1'b1;
    end
  end

  always_comb begin
    read_data = 96'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_data = read_data | ({96{read_select[entry]}} & data_q[entry]);
    end
  end

  // Select the fill entry by comparing tags, so that a tag past the last entry reads 0 when
  // the tracker size is no power of 2
  always_comb begin
    fill_waiters = 7'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fill_tag[INDEX-1:0] == INDEX'(entry)) begin
        fill_waiters = waiters_q[entry];
      end
    end
  end

  // Keep the next free entry ready for allocation
  always_comb begin
    alloc_onehot = '0;
    if (alloc_slot_valid) begin
      alloc_onehot[alloc_slot[INDEX-1:0]] = 1'b1;
    end
  end

  assign alloc_candidates = free & ~alloc_onehot;

  always_comb begin
    candidate_valid = 1'b0;
    candidate_slot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (alloc_candidates[entry]) begin
        candidate_valid = 1'b1;
        candidate_slot = TAG_WIDTH'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_slot_valid <= 1'b0;
      alloc_slot <= '0;
    end else if (alloc_valid || !alloc_slot_valid) begin
      alloc_slot_valid <= candidate_valid;
      alloc_slot <= candidate_slot;
    end
  end

  // Register the response port
  always_ff @(posedge clk) begin
    if (rst) begin
      response_ready_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_ready_seen_q <= 1'b0;
    end else begin
      response_ready_q <= 1'b1;
      response_valid_q <= presp_valid;
      response_ready_seen_q <= presp_ready;
    end
  end

  // Take nothing in a reset cycle, whose edge clears the port registers
  assign presp_ready = response_ready_q & ~port_rst;

  always_ff @(posedge clk) begin
    response_q <= presp_data[126:0];
  end

  // Check the response against the entry its tag names
  assign response_take = response_valid_q & response_ready_seen_q;
  assign response_tag = response_q[116 +: TAG_WIDTH];
  assign response_in_range = ({25'd0, response_q[122:116]} < ENTRIES);

  // Read the named entry, where a tag past the last one reads as free
  always_comb begin
    response_entry_id = 20'd0;
    response_entry_pending = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (response_tag[INDEX-1:0] == INDEX'(entry)) begin
        response_entry_id = id_q[entry];
        response_entry_pending = pending[entry];
      end
    end
  end

  assign response_owed = response_take & owed_any;
  assign response_accept = response_take & ~owed_any & response_in_range & response_entry_pending
                         & (response_entry_id == response_q[115:96]) & (response_q[126:123] == stamp);

  // Pick the next request to send
  always_comb begin
    unsent_any = 1'b0;
    unsent_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (unsent_q[entry]) begin
        unsent_any = 1'b1;
        unsent_pick = TAG_WIDTH'(entry);
      end
    end
  end

  // No request is sent while an answer from before a core reset is due, because the
  // network answers in any order and its answer could not be told from theirs
  assign request_load = unsent_any & (~request_valid_q | preq_ready) & ~owed_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
    end else if (request_load) begin
      request_valid_q <= 1'b1;
    end else if (preq_ready) begin
      request_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_data_q <= {stamp, 7'(unsent_pick), home_q[unsent_pick[INDEX-1:0]], id_q[unsent_pick[INDEX-1:0]]};
    end
  end

  // Offer nothing in a reset cycle
  assign preq_valid = request_valid_q & ~port_rst;
  assign preq_data = request_data_q;
  assign request_taken = preq_valid & preq_ready;

  // Count the answers due at a core reset: the requests the network has taken and not yet
  // answered. The count moves to the answers due in the reset's first cycle, before the
  // entries clear, and the first that many responses after the reset are dropped. Requests,
  // fills and drops are counted a cycle late, which keeps the port and the tag compare off
  // the counters, so one seen in the first reset cycle is still counted in the next, and an
  // answer is due only while the count exceeds the drop not yet taken off it. When both
  // resets overlap nothing is due.
  assign owed_any = (owed_q > {7'd0, owed_seen_q});

  always_ff @(posedge clk) begin
    taken_seen_q <= request_taken;
    filled_seen_q <= response_accept;
    owed_seen_q <= response_owed;
  end

  always_ff @(posedge clk) begin
    if (full_reset) begin
      outstanding_q <= 8'd0;
      owed_q <= 8'd0;
    end else if (rst) begin
      outstanding_q <= 8'd0;
      owed_q <= owed_q + outstanding_q + {7'd0, taken_seen_q} - {7'd0, filled_seen_q} - {7'd0, owed_seen_q};
    end else begin
      outstanding_q <= outstanding_q + {7'd0, taken_seen_q} - {7'd0, filled_seen_q};
      owed_q <= owed_q - {7'd0, owed_seen_q};
    end
  end

  // Pick the next entry for the fill engine
  always_comb begin
    service_any = 1'b0;
    service_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (service[entry]) begin
        service_any = 1'b1;
        service_pick = TAG_WIDTH'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      service_valid <= 1'b0;
    end else begin
      service_valid <= service_any;
    end
  end

  always_ff @(posedge clk) begin
    service_tag <= service_pick;
    service_id <= id_q[service_pick[INDEX-1:0]];
    service_free_only <= skipped_q[service_pick[INDEX-1:0]];
  end

  // Update every entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    logic allocate_here;
    logic accept_here;
    logic free_here;
    logic skip_here;
    logic sent_here;
    logic waiter_here;
    logic id_clk;
    logic data_clk;
    logic [19:0] id_here;
    logic [8:0]  home_here;
    logic [95:0] data_here;

    assign allocate_here = alloc_valid & (alloc_slot == TAG_WIDTH'(entry));
    assign accept_here = response_accept & (response_tag == TAG_WIDTH'(entry));
    assign free_here = entry_free & (fill_tag == TAG_WIDTH'(entry));
    assign skip_here = entry_skip & (fill_tag == TAG_WIDTH'(entry));
    assign sent_here = request_load & (unsent_pick == TAG_WIDTH'(entry));
    assign waiter_here = waiter_valid & (waiter_tag == TAG_WIDTH'(entry));

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[entry] <= STATE_FREE;
        skipped_q[entry] <= 1'b0;
        unsent_q[entry] <= 1'b0;
        waiters_q[entry] <= 7'd0;
        generation_q[entry] <= 1'b0;
      end else begin
        if (allocate_here) begin
          generation_q[entry] <= ~generation_q[entry];
        end

        if (allocate_here) begin
          state_q[entry] <= STATE_PENDING;
        end else if (free_here) begin
          state_q[entry] <= STATE_FREE;
        end else if (accept_here) begin
          state_q[entry] <= STATE_FILLED;
        end

        if (allocate_here || free_here) begin
          skipped_q[entry] <= 1'b0;
        end else if (skip_here) begin
          skipped_q[entry] <= 1'b1;
        end

        if (allocate_here) begin
          unsent_q[entry] <= 1'b1;
        end else if (sent_here) begin
          unsent_q[entry] <= 1'b0;
        end

        if (allocate_here || free_here) begin
          waiters_q[entry] <= 7'd0;
        end else if (waiter_here && waiter_decrement) begin
          waiters_q[entry] <= waiters_q[entry] - 7'd1;
        end else if (waiter_here) begin
          waiters_q[entry] <= waiters_q[entry] + 7'd1;
        end
      end
    end

    bti_clock_gate id_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (test_enable),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      id_here <= alloc_id;
      home_here <= alloc_home;
    end

    assign id_q[entry] = id_here;
    assign home_q[entry] = home_here;

    bti_clock_gate data_gate (
      .clk         (clk),
      .enable      (accept_here),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_here <= response_q[95:0];
    end

    assign data_q[entry] = data_here;

    // Check the entry transitions
    always @(posedge clk) begin
      if (!rst) begin
        entry_allocated_live: assert (!(allocate_here && live[entry]));
        entry_freed_unfilled: assert (!(free_here && !filled[entry]));
        entry_freed_with_waiters: assert (!(free_here && skipped_q[entry] && waiters_q[entry] != 7'd0));
        waiter_underflow: assert (!(waiter_here && waiter_decrement && waiters_q[entry] == 7'd0));
        waiter_overflow: assert (!(waiter_here && !waiter_decrement && waiters_q[entry] == 7'd127));
        waiter_on_free_entry: assert (!(waiter_here && !live[entry]));
      end
    end
  end

  // Mark the entries that the unresolved walker term waits on. They are not offered to the
  // fill engine, and the engine does not start on one, because a waiter still to be
  // committed would be lost. The walker term's resolve clears the marks, with the hold
  // reported in that cycle, which is its own last one.
  always_comb begin
    hold_onehot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (waiter_hold_tag == TAG_WIDTH'(entry)) begin
        hold_onehot[entry] = waiter_hold_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tentative_q <= '0;
    end else if (waiter_hold_clear) begin
      tentative_q <= '0;
    end else begin
      tentative_q <= tentative_q | hold_onehot;
    end
  end

  // Report a mark on the armed entry and on the offered one. The offer was picked a cycle
  // before it is taken, so a chained fill checks it again.
  always_comb begin
    fill_tentative = waiter_hold_valid & (waiter_hold_tag == fill_tag);
    service_tentative = waiter_hold_valid & (waiter_hold_tag == service_tag);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fill_tag == TAG_WIDTH'(entry) && tentative_q[entry]) begin
        fill_tentative = 1'b1;
      end
      if (service_tag == TAG_WIDTH'(entry) && tentative_q[entry]) begin
        service_tentative = 1'b1;
      end
    end
  end

  // Count free entries not promised to walker remote members. A member is debited in the
  // address stage, so the one there is taken off before the count is offered.
  assign credit_floor = credit_q - {7'd0, credit_debit};

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 8'(ENTRIES);
    end else begin
      credit_q <= credit_floor
                + (credit_return_valid ? {5'd0, credit_return} : 8'd0)
                + (credit_refund_valid ? {5'd0, credit_refund} : 8'd0)
                + {7'd0, entry_free};
    end
  end

  assign credit_ok = (credit_floor != 8'd0) | credit_return_valid | credit_refund_valid;
  assign credit_level = (credit_floor >= 8'd4) ? 3'd4 : credit_floor[2:0];

  // Report requests sent and responses dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      event_request_q <= 1'b0;
      event_dropped_q <= 1'b0;
    end else begin
      event_request_q <= request_taken;
      event_dropped_q <= response_take & ~response_accept;
    end
  end

  assign event_request = event_request_q;
  assign event_dropped = event_dropped_q;

  // Check credits and matches. The balance lets through the all-zero state that a zero
  // start shows before the reset tree acts.
  always @(posedge clk) begin
    int live_count;
    live_count = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      live_count = live_count + int'(live[entry]);
    end
    if (!rst) begin
      tracker_credit_overflow: assert (credit_q <= 8'(ENTRIES));
      tracker_credit_short: assert (!(credit_debit && credit_q == 8'd0));
      tracker_credit_balance: assert ((int'(credit_q) + int'(credit_held) + int'(credit_refund_valid) + live_count == ENTRIES)
                                      || (credit_q == 8'd0 && live_count == 0));
      match_not_unique: assert ((match_q & (match_q - 1'b1)) == '0);
      request_while_owed: assert (!(preq_valid && owed_any));
      fill_not_outstanding: assert (!(filled_seen_q && outstanding_q == 8'd0 && !taken_seen_q));
      owed_underflow: assert (!(owed_seen_q && owed_q == 8'd0));
      fill_and_free_same_cycle: assert (!(entry_free && entry_skip));
    end
  end

endmodule
