// Scheduling tester body

  import bti_ref::*;

  `include "bti_harness.svh"

  // Terms held by the unit at once: the parked-term queue and the term buffers
  localparam int QUEUE_RECORDS = 64;
  localparam int TERM_BUFFERS = 4;

  // Sustained remote-miss bars of release 1.1
  localparam real MISS_INTERVAL_BAR = 8.6;
  localparam real SHARED_INTERVAL_BAR = 11.33;

  // Run state of this bench
  int unsigned last_load_cycle;
  bit exact_requests;
  bit arm_on_last;
  int unsigned last_old_dispatch;
  logic [3:0] arm_stamp;
  int arm_count;
  int unsigned first_presp_ready;
  int unsigned first_tload_ready;
  bit first_cycle_response;
  int unsigned dispatch_stall;
  int unsigned longest_dispatch_stall;
  bit dispatch_stalls;
  int unsigned stretch_left;

  // Note the first cycles of presp_ready and tload_ready after a core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      first_presp_ready <= 0;
      first_tload_ready <= 0;
      first_cycle_response <= 0;
    end else begin
      if (presp_ready === 1'b1 && first_presp_ready == 0) begin
        first_presp_ready <= cycle;
        first_cycle_response <= presp_valid;
      end
      if (tload_ready === 1'b1 && first_tload_ready == 0)
        first_tload_ready <= cycle;
    end
  end

  // Note the cycle of the last term load
  always @(posedge clk)
    if (tload_valid && tload_ready)
      last_load_cycle = cycle;

  // Measure how long dispatch is offered before its transfer
  always @(posedge clk) begin
    if (!rst_n) begin
      dispatch_stall <= 0;
    end else begin
      dispatch_stall <= dispatch_valid && !dispatch_ready ? dispatch_stall + 1 : 0;
      if (dispatch_stall > longest_dispatch_stall)
        longest_dispatch_stall <= dispatch_stall;
    end
  end

  // Check the order of parked terms and arm a step that waits for the last term
  function automatic void term_seen(input int index);
    // Parked terms leave in table order
    if (sure_parked[index]) begin
      if (index < last_parked_index)
        error($sformatf("parked term %0d dispatched after parked term %0d", index, last_parked_index));
      last_parked_index = index;
    end

    // Arm the next step with the last term of this one, so that its start can be posted early
    if (arm_on_last && seen_count == step_count) begin
      arm_on_last = 0;
      last_old_dispatch = cycle;
      Sched::check_requests();
      Harness::arm_step(arm_stamp, arm_count, 1);
    end
  endfunction

  // Hold dispatch ready low for long stretches, with short bursts of random ready between
  always @(posedge clk) begin
    if (!dispatch_stalls) begin
      stretch_left <= 0;
    end else if (stretch_left != 0) begin
      stretch_left <= stretch_left - 1;
    end else if (sink.hold) begin
      sink.hold = 0;
      sink.ready_percent = 20 + below(81);
      stretch_left <= 40 + below(260);
    end else begin
      sink.hold = 1;
      stretch_left <= 200 + below(600);
    end
  end

  // Bench procedures of the scheduling runs
  class Sched extends Harness;

    static function logic [127:0] local_term();
      return term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
    endfunction

    // Check the requests of a finished step atom by atom
    static function void check_requests();
      int unsigned extra;
      int unsigned missing;
      extra = 0;
      missing = 0;
      foreach (remote_refs[atom]) begin
        if (!atom_requests.exists(atom))
          missing++;
        else if (atom_requests[atom] > 1) begin
          extra += atom_requests[atom] - 1;
          if (exact_requests)
            $display("  atom %h requested %0d times", atom, atom_requests[atom]);
        end
      end
      if (missing != 0)
        error($sformatf("%0d remote atoms of step %0d were never requested", missing, step_stamp));
      if (exact_requests && extra != 0)
        error($sformatf("%0d requests beyond one per atom in step %0d, where no atom can leave the cache", extra,
                        step_stamp));
      $display("  %0d requests for %0d remote atoms, %0d beyond one per atom%0s", step_requests, remote_refs.num(),
               extra, exact_requests ? " (exactly one required)" : "");
    endfunction

    // Wait for the end of the step, then for idle, and check requests and counters
    static task finish_step();
      close_step();
      $display("  step stamp %0d done: %0d terms in %0d cycles, at most %0d requests in flight, at most %0d terms held",
               step_stamp, step_count, last_dispatch_cycle - step_start_cycle, most_outstanding, most_held);
      if (most_held > QUEUE_RECORDS + TERM_BUFFERS)
        error($sformatf("%0d terms walked and not dispatched at once, more than %0d records and %0d buffers hold",
                        most_held, QUEUE_RECORDS, TERM_BUFFERS));
      check_requests();
      check_counters();
      check_local_answers();
    endtask

    // Local responses beyond the reads must be stale answers or answers to no read
    static function void check_local_answers();
      int unsigned stale_local;
      int unsigned unsolicited;
      stale_local = memory.stale_delivered - stale_local_base;
      unsolicited = memory.unsolicited_delivered - unsolicited_base;
      if (local_responses - local_reads != stale_local + unsolicited)
        error("local memory answered reads it never accepted");
    endfunction

    // Print the remote-miss interval between requests first and last of a stream
    static function real interval(input int first, input int last);
      if (last >= request_cycles.size() || first >= last) begin
        error($sformatf("interval over requests %0d to %0d, only %0d requests seen", first, last,
                        request_cycles.size()));
        return 0.0;
      end
      return real'(request_cycles[last] - request_cycles[first]) / real'(last - first);
    endfunction

    // Show how evenly requests leave between two of them: the wait of each tag from its
    // response to its next request, the longest gap and the densest 100 cycles
    static function void request_spread(input int first, input int last);
      int waits [$];
      int unsigned gap;
      int unsigned densest;
      int window_start;
      gap = 0;
      densest = 0;
      window_start = first;
      for (int i = first; i <= last && i < request_cycles.size(); i++) begin
        if (request_waits[i] >= 0)
          waits.push_back(request_waits[i]);
        if (i > first && request_cycles[i] - request_cycles[i - 1] > gap)
          gap = request_cycles[i] - request_cycles[i - 1];
        while (request_cycles[i] - request_cycles[window_start] >= 100)
          window_start++;
        if (i - window_start + 1 > densest)
          densest = i - window_start + 1;
      end
      waits.sort();
      if (waits.size() == 0)
        return;
      $display("  requests %0d to %0d: a tag is requested again %0d, %0d and %0d cycles after its response (10th, 50th, 90th percentile)",
               first + 1, last + 1, waits[waits.size() / 10], waits[waits.size() / 2], waits[waits.size() * 9 / 10]);
      $display("  requests %0d to %0d: longest gap %0d cycles, at most %0d requests in 100 cycles", first + 1, last + 1,
               gap, densest);
    endfunction

    // Runs

    // The tracker runs dry behind terms parked on pinned sets
    // Both ways of four sets are filled, then pinned by terms that park on a slow atom. A burst
    // of dihedrals follows, each with one fresh atom of a pinned set, so that every fill of
    // those sets must skip and its entry stays filled until a parked term behind the pinning
    // terms replays it. A third of the burst looks up a pinned atom first, so a term that
    // waits for a tracker entry after it holds a hit on the pinned set.
    static task run_tracker_starve();
      logic [19:0] pinned [4][2];
      logic [19:0] slow;
      int count;
      memory.configure(2, 2, 100, 0);
      network.configure(30, 30, 0, 100, 0);
      network.slow_round_trip = 1500;
      network.slow_mask = 20'hf_0000;
      network.slow_match = 20'h7_0000;
      set_node(9'h0d1);
      slow = 20'h7_00f0;
      for (int s = 0; s < 4; s++) begin
        pinned[s][0] = atom_at(12'h011, 8'h20 + s);
        pinned[s][1] = atom_at(12'h012, 8'h20 + s);
      end

      // Stage warm terms, their wait, the pinning terms and the burst
      count = 0;
      for (int s = 0; s < 4; s++)
        stage[count++] = term(TYPE_ANGLE, 1, pinned[s][0], pinned[s][1], 0, 1);
      for (int t = 0; t < 24; t++)
        stage[count++] = local_term();
      for (int s = 0; s < 4; s++)
        stage[count++] = term(TYPE_DIHEDRAL, 1, pinned[s][0], pinned[s][1], slow, 1);
      for (int t = 0; t < 72; t++) begin
        logic [19:0] in_set;
        logic [19:0] elsewhere;
        logic [19:0] another;
        in_set = atom_at(12'h100 + t, 8'h20 + t % 4);
        elsewhere = atom_at(12'h200 + t, 8'h40 + t);
        another = atom_at(12'h300 + t, 8'h90 + t);
        if (t % 3 == 0)
          stage[count++] = term(TYPE_DIHEDRAL, 1, pinned[t % 4][t % 2], in_set, elsewhere, 0);
        else
          stage[count++] = term(TYPE_DIHEDRAL, 1, elsewhere, in_set, another, 1);
      end
      for (int t = 0; t < 8; t++)
        stage[count++] = local_term();
      load_table(count);

      // Lengthen the round trip once the warm atoms are on their way
      exact_requests = 0;
      start_step(4'd2, count);
      while (step_requests < 8)
        @(posedge clk);
      network.configure(400, 400, 0, 100, 0);
      finish_step();
      if (counter[SNAP_FILLS_SKIPPED] == 0)
        error("no fill skipped although both ways of the burst's sets were pinned");
      $display("  %0d tracker tags seen, %0d fills skipped", tags_seen(), counter[SNAP_FILLS_SKIPPED]);
    endtask

    static function int tags_seen();
      int tags;
      tags = 0;
      for (int i = 0; i < 128; i++)
        tags += tag_used[i];
      return tags;
    endfunction

    // Releases and walker terms under long dispatch stalls and slow local reads
    static task run_release_backpressure();
      logic [19:0] warm [24];
      logic [19:0] shared [30];
      logic [19:0] fresh;
      int count;
      int kind;
      memory.configure(6, 30, 50, 25);
      network.configure(80, 260, 1, 85, 5);
      host.background_percent = 10;
      set_node(9'(17 + below(400)));
      for (int k = 0; k < 24; k++)
        warm[k] = atom_at(12'h050 + k, 8'h10 + k);
      for (int k = 0; k < 30; k++)
        shared[k] = atom_at(12'h060 + k, 8'h30 + k);
      for (int pass = 0; pass < 2; pass++) begin
        count = 0;
        for (int k = 0; k < 8; k++)
          stage[count++] = term(TYPE_DIHEDRAL, 1, warm[3 * k], warm[3 * k + 1], warm[3 * k + 2], 1);
        for (int t = 0; t < 292; t++) begin
          fresh = atom_at(12'h400 + 8 * t + pass, t);
          kind = below(10);
          if (kind < 4)
            stage[count++] = term(TYPE_DIHEDRAL, 1, warm[below(8)], warm[8 + below(8)], warm[16 + below(8)], 1);
          else if (kind < 8)
            stage[count++] = term(TYPE_DIHEDRAL, 1, fresh, warm[below(12)], shared[below(30)], 1);
          else
            stage[count++] = term(below(4), 2, fresh, shared[below(15)], shared[15 + below(15)], 1);
        end
        load_table(count);
        exact_requests = 0;
        start_step(4'(7 + pass), count);
        dispatch_stalls = 1;
        wait_terms();
        dispatch_stalls = 0;
        sink.hold = 0;
        sink.ready_percent = 100;
        finish_step();
        $display("  dispatch offered for up to %0d cycles before its transfer", longest_dispatch_stall);
        memory.configure(20, 60, 40, 30);
      end
    endtask

    // Fills that land while terms of their set are replayed, and merges onto entries that fill
    // while their own term is still being looked up
    static task run_fill_release();
      logic [19:0] shared;
      logic [19:0] merged;
      int count;
      int near;
      int early;
      int late;
      int lookup;
      int distance;
      int first_b [40];
      logic [19:0] merged_atoms [40];
      memory.configure(2, 2, 100, 0);
      network.configure(200, 206, 0, 100, 0);
      set_node(9'h133);

      // Three sets, each with one atom shared by twelve terms and one fresh atom per term
      count = 0;
      for (int g = 0; g < 3; g++) begin
        shared = atom_at(12'h0a0, 8'h50 + g);
        for (int k = 0; k < 12; k++)
          stage[count++] = term(TYPE_DIHEDRAL, 1, shared, atom_at(12'h0b0 + k, 8'h50 + g),
                                atom_at(12'h0c0 + 16 * g + k, 8'h60 + 16 * g + k), 0);
      end
      for (int t = 0; t < 6; t++)
        stage[count++] = local_term();
      load_table(count);
      exact_requests = 0;
      start_step(4'd9, count);
      finish_step();
      $display("  %0d fills skipped while the shared atoms' terms were replayed", counter[SNAP_FILLS_SKIPPED]);

      // Each atom of a first term is looked up again by a later term at a distance that moves
      // across the response and the fill; every atom has a set of its own
      network.configure(40, 44, 0, 100, 0);
      count = 0;
      for (int j = 0; j < 40; j++) begin
        merged = atom_at(12'h200 + j, 8'h10 + j);
        merged_atoms[j] = merged;
        stage[count++] = term(TYPE_DIHEDRAL, 1, merged, atom_at(12'h300 + j, 8'h40 + j),
                              atom_at(12'h400 + j, 8'h70 + j), 1);
        for (int f = 0; f < 6 + j % 10; f++)
          stage[count++] = term(TYPE_BOND, 2, 0, 0, 0, 1);
        first_b[j] = count;
        stage[count++] = term(TYPE_DIHEDRAL, 1, merged, atom_at(12'h500 + j, 8'ha0 + j),
                              atom_at(12'h600 + j, 8'hd0 + j), 0);
      end
      load_table(count);
      exact_requests = 1;
      start_step(4'd10, count);
      finish_step();

      // Place each second lookup against its atom's response: the lookup of the first remote
      // member compares two cycles after the term's first local read is offered
      near = 0;
      early = 0;
      late = 0;
      for (int j = 0; j < 40; j++) begin
        if (!response_cycle.exists(int'(merged_atoms[j])) || first_offer[first_b[j]] == 0) begin
          error($sformatf("no response or no local read seen around merged atom %h", merged_atoms[j]));
          continue;
        end
        lookup = int'(first_offer[first_b[j]]) + 2;
        distance = lookup - int'(response_cycle[int'(merged_atoms[j])]);
        if (distance < 0)
          early++;
        else if (distance <= 10)
          near++;
        else
          late++;
      end
      $display("  second lookups: %0d before the response, %0d within 10 cycles after it, %0d later", early, near,
               late);
      if (near == 0)
        error("no second lookup came within 10 cycles of its atom's response");
    endtask

    // Park more terms than the queue holds
    static task run_park_full();
      logic [19:0] warm;
      logic [19:0] slow [2];
      int count;
      memory.configure(2, 2, 100, 0);
      network.configure(30, 30, 0, 100, 0);
      network.slow_round_trip = 2500;
      network.slow_mask = 20'hf_0000;
      network.slow_match = 20'h7_0000;
      set_node(9'h0f5);
      warm = 20'h0_1133;
      slow[0] = 20'h7_00f1;
      slow[1] = 20'h7_01f2;
      count = 0;
      stage[count++] = term(TYPE_BOND, 1, warm, 0, 0, 1);
      for (int t = 0; t < 20; t++)
        stage[count++] = local_term();
      for (int t = 0; t < 130; t++)
        stage[count++] = term(TYPE_ANGLE, 1, warm, slow[t < 100 ? 0 : 1], 0, 0);
      for (int t = 0; t < 4; t++)
        stage[count++] = local_term();
      load_table(count);
      exact_requests = 1;
      start_step(4'd4, count);
      finish_step();
      if (most_held >= QUEUE_RECORDS)
        $display("  the parked-term queue filled: %0d terms held at once", most_held);
      else
        $display("  NOTE: at most %0d terms were held at once, so the %0d records of the parked-term queue never filled",
                 most_held, QUEUE_RECORDS);
      if (counter[SNAP_PARKED] < most_held - TERM_BUFFERS)
        error($sformatf("PARKED is %0d, but %0d terms were held at once", counter[SNAP_PARKED], most_held));
    endtask

    // Bad responses in the middle of a burst of good ones
    // Two fresh atoms share a set of their own and the shared atoms take the last 16 sets, so
    // that no atom can leave the cache and each is requested once.
    static task run_bad_burst();
      logic [19:0] pool [16];
      int count;
      int injected;
      int kinds [5];
      int kind;
      memory.configure(1, 3, 100, 0);
      network.configure(380, 420, 1, 100, 5);
      set_node(9'h02a);
      for (int k = 0; k < 16; k++)
        pool[k] = atom_at(12'h070 + k, 8'hf0 + k);
      count = 0;
      for (int t = 0; t < 240; t++)
        stage[count++] = term(TYPE_DIHEDRAL, 1, atom_at(12'h100 + t, t), atom_at(12'h500 + t, t), pool[below(16)], 1);
      load_table(count);
      exact_requests = 1;
      start_step(4'd11, count);

      // Offer a bad response right behind a good one whenever a response is on the port
      injected = 0;
      kind = 0;
      foreach (kinds[k])
        kinds[k] = 0;
      while (seen_count < step_count && injected < 80) begin
        @(posedge clk);
        if (presp_valid && step_responses > 20 && below(6) == 0) begin
          if (network.inject(kind)) begin
            injected++;
            kinds[kind]++;
          end
          kind = (kind + 1) % 5;
          wait_cycles(2 + below(8));
        end
      end
      $display("  %0d bad responses offered during the burst: %0d wrong tag, %0d tag 127, %0d wrong atom, %0d wrong stamp, %0d duplicates",
               injected, kinds[0], kinds[1], kinds[2], kinds[3], kinds[4]);
      finish_step();
      if (network.bad_delivered != injected)
        error($sformatf("%0d bad responses delivered of %0d offered", network.bad_delivered, injected));
      if (counter[SNAP_RESP_DROPPED] != injected)
        error($sformatf("RESP_DROPPED is %0d after %0d bad responses", counter[SNAP_RESP_DROPPED], injected));
      if (injected < 40)
        error($sformatf("only %0d bad responses offered", injected));
    endtask

    // Core resets while requests and releases stream, then a step at once
    static task run_reset_burst();
      logic [19:0] pool [50];
      int count;
      memory.configure(2, 6, 100, 0);
      network.configure(300, 420, 1, 100, 0);
      sink.ready_percent = 90;
      set_node(9'h1c4);
      for (int k = 0; k < 50; k++)
        pool[k] = atom_at(12'h080 + k, 8'h80 + k);
      count = 0;
      for (int t = 0; t < 300; t++)
        stage[count++] = term(TYPE_DIHEDRAL, 1, atom_at(12'h100 + t, t), atom_at(12'h700 + t, t + 41),
                              pool[below(50)], 1);
      load_table(count);
      exact_requests = 0;

      // Reset while the walker sends requests, then while parked terms are released
      start_step(4'd5, count);
      while (step_requests < 40)
        @(posedge clk);
      reset_and_restart(4'd6, count, "requests");
      while (!(seen_count >= 60 && step_responses >= 60 && outstanding >= 20))
        @(posedge clk);
      @(posedge clk iff (dispatch_valid && dispatch_ready));
      reset_and_restart(4'd7, count, "releases");
      finish_step();
      check_status(1);
    endtask

    // Reset for the minimum time with stale responses held, offer a term load through the
    // reset, let both go in the first cycle the unit takes them, and post a step start at once
    static task reset_and_restart(input logic [3:0] stamp, input int count, input string during);
      logic [127:0] replacement;
      bit started;
      int unsigned target;
      int due;
      $display("  core reset during %0s: %0d dispatched, %0d requests in the network", during, seen_count, outstanding);
      network.hold_responses = 1;
      assert_core_reset();
      repeat (3) @(negedge clk);
      replacement = term(TYPE_DIHEDRAL, 1, atom_at(12'h900 + stamp, 8'h77), atom_at(12'ha00 + stamp, 8'h78),
                         atom_at(12'hb00 + stamp, 8'h79), 1);
      drive_tload(1, replacement);
      repeat (4) @(negedge clk);
      release_core_reset();
      network.hold_responses = 0;
      due = 0;
      foreach (network.flight[i])
        if (network.flight[i].due <= network.cycle + 1)
          due++;
      target = loads_seen + 1;
      while (loads_seen < target)
        @(negedge clk);
      drive_tload(0, tload_data_level);
      if (last_load_cycle != first_tload_ready)
        error("the term load offered through the reset was not taken in the first cycle of tload_ready");
      if (due != 0 && !first_cycle_response)
        error($sformatf("%0d stale responses were due, but none was offered in the first cycle of presp_ready", due));
      $display("  after the reset: first presp_ready and tload_ready at cycles %0d and %0d, %0d stale responses due, %0d in the network",
               first_presp_ready, first_tload_ready, due, network.flight.size());

      // Walk the kept table, whose entry 0 the load has replaced
      arm_step(stamp, count, 1);
      try_step(stamp, count, started);
      if (!started) begin
        $display("  step start right after the reset ignored, sweep not done");
        wait_status_bit(6, "the tag sweep done");
        try_step(stamp, count, started);
        if (!started)
          error($sformatf("step %0d did not start after the sweep", stamp));
      end
    endtask

    // A new time step as soon as a step of shared atoms ends
    static task run_stamp_change();
      logic [19:0] pool [48];
      int count;
      int index [3];
      int unsigned attempts;
      int unsigned ignored;
      bit busy;
      bit started;
      memory.configure(1, 2, 100, 0);
      network.configure(100, 200, 1, 100, 0);
      set_node(9'h06e);
      for (int k = 0; k < 48; k++)
        pool[k] = atom_at(12'h0f0 + k, 8'h08 + k);
      count = 0;
      for (int t = 0; t < 256; t++) begin
        index[0] = below(48);
        index[1] = (index[0] + 1 + below(46)) % 48;
        index[2] = (index[1] + 1) % 48 == index[0] ? (index[1] + 2) % 48 : (index[1] + 1) % 48;
        stage[count++] = term(TYPE_DIHEDRAL, 1, pool[index[0]], pool[index[1]], pool[index[2]], 1);
      end
      load_table(count);
      exact_requests = 1;
      start_step(4'd3, count);
      for (int s = 0; s < 2; s++) begin
        // Post the next start from the last eighth of the step on, then from its last term
        arm_stamp = 4'(4 + s);
        arm_count = s == 1 ? 64 : count;
        arm_on_last = 1;
        while (s == 0 ? seen_count < step_count - step_count / 8 : arm_on_last)
          @(posedge clk);
        attempts = 0;
        ignored = 0;
        do begin
          busy = arm_on_last;
          try_step(arm_stamp, arm_count, started);
          if (started && arm_on_last)
            error("a step started before the last term of the step before was dispatched");
          ignored += !started && busy;
          attempts++;
        end while (!started && attempts < 20);
        if (!started)
          error($sformatf("step %0d never started", 4 + s));
        $display("  step start taken by attempt %0d, %0d cycles after the last term of the step before, %0d posted while it ran",
                 attempts, cycle - last_old_dispatch, ignored);
      end
      finish_step();
      check_status(1);
    endtask

    // Sustained misses: dihedrals with one local and three fresh remote members
    // The intervals are measured over other requests than the workload run's and
    // printed under figure names of their own, since the goals bind the worst
    // figure of each name over all runs.
    static task run_sustained(input bit shared_atoms);
      real measured;
      int quarter;
      int unsigned base;
      memory.configure(2, 2, 100, 0);
      network.configure(400, 400, 0, 100, 0);
      set_node(9'h0a5);
      base = shared_atoms ? 20'h0_4000 : 20'h0_0000;
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (shared_atoms)
          stage[i] = term(TYPE_DIHEDRAL, 1, 20'(base + i), 20'(base + i + 5), 20'(base + i + 11), 1);
        else
          stage[i] = term(TYPE_DIHEDRAL, 1, 20'(3 * i + 1), 20'(3 * i + 2), 20'(3 * i + 3), 1);
      load_table(TABLE_ENTRIES);
      exact_requests = 1;
      start_step(shared_atoms ? 4'd2 : 4'd1, TABLE_ENTRIES);
      finish_step();
      $display("  %0d tracker tags seen, each requested again %0.1f cycles after its last request and %0.1f after its response",
               tags_seen(), reuses == 0 ? 0.0 : real'(reuse_cycles) / real'(reuses),
               reuses == 0 ? 0.0 : real'(reuse_wait_cycles) / real'(reuses));
      if (shared_atoms) begin
        quarter = request_cycles.size() / 4;
        measured = interval(quarter, 3 * quarter);
        $display("  shared atoms: %0d requests, %0.3f cycles each between requests %0d and %0d, the bar is %0.2f",
                 request_cycles.size(), measured, quarter, 3 * quarter, SHARED_INTERVAL_BAR);
        $display("FIGURE sustained_miss_interval_shared %0.2f", measured);
        request_spread(quarter, 3 * quarter);
        if (measured > SHARED_INTERVAL_BAR)
          error($sformatf("remote-miss interval with shared atoms %0.3f cycles, above %0.2f", measured,
                          SHARED_INTERVAL_BAR));
      end else begin
        measured = interval(255, 1279);
        $display("  unique misses: %0d requests, %0.3f cycles each between requests 256 and 1280, the bar is %0.2f",
                 request_cycles.size(), measured, MISS_INTERVAL_BAR);
        $display("FIGURE sustained_miss_interval %0.2f", measured);
        request_spread(255, 1279);
        if (measured > MISS_INTERVAL_BAR)
          error($sformatf("remote-miss interval %0.3f cycles, above %0.2f", measured, MISS_INTERVAL_BAR));

        // Answer one atom in 64 after 800 cycles; the interval has no bar and is only printed
        network.slow_round_trip = 800;
        network.slow_mask = 20'h0_003f;
        network.slow_match = 20'h0_0005;
        start_step(4'd3, TABLE_ENTRIES);
        finish_step();
        measured = interval(255, 1279);
        $display("  unique misses, one atom in 64 answered after 800 cycles: %0.3f cycles each between requests 256 and 1280",
                 measured);
        $display("FIGURE sustained_miss_interval_slow_atoms %0.2f", measured);
        request_spread(255, 1279);
        network.slow_round_trip = 0;
      end
    endtask


    // Merges onto an entry whose fill is offered, while the tracker is out of entries
    // Fresh misses keep every entry in use. In each pair a term W requests atom A, whose
    // response the bench holds back, and a term T looks A up first and then needs a new
    // entry. When the term before T is walked, A's response is moved to a cycle that steps
    // across the pairs and steps, so that T's merge meets the fill's offer in some pair. A
    // second request of A, made when T comes after the free, gets the normal round trip.
    // In even pairs the fill of A writes the cache, and a later fresh atom of the set must
    // then find A's way still pinned by T. In odd pairs both ways of A's set are pinned by a
    // parked term Q, so A's fill is skipped and its entry is offered once W's replay has
    // taken the data.
    static task run_merge_offer();
      localparam int PAIRS = 15;
      logic [19:0] a [PAIRS];
      logic [19:0] g [PAIRS];
      int t_index [PAIRS];
      int offset [PAIRS];
      bit timed [PAIRS];
      bit again [PAIRS];
      int slot;
      int background;
      int count;
      int shift;
      string written;
      string skipped_list;
      memory.configure(2, 2, 100, 0);
      network.configure(400, 400, 0, 100, 0);

      // Hold A no longer than a normal round trip: a parked term can wait on an entry that was
      // allocated to A after it, so a response held until T's walk could stop that walk
      network.slow_round_trip = 600;
      network.slow_mask = 20'hf_0000;
      network.slow_match = 20'h7_0000;
      set_node(9'h0b7);

      // Lay out the pairs every 30 entries over a stream of fresh misses, so that no pair's W
      // comes before the last pair's T
      background = 0;
      for (int i = 0; i < TABLE_ENTRIES; i++)
        stage[i] = '0;
      for (int k = 0; k < PAIRS; k++) begin
        logic [7:0] set;
        logic [7:0] side;
        set = 8'h80 + 8'(k);
        side = 8'hc0 + 8'(k);
        a[k] = atom_at(12'h700 + k, set);
        g[k] = atom_at(12'h740 + k, side);
        slot = 30 * k;
        stage[slot + 3] = term(TYPE_BOND, 1, atom_at(12'h200 + k, set), 0, 0, 1);
        if (k % 2 == 1)
          stage[slot + 4] = term(TYPE_BOND, 1, atom_at(12'h240 + k, set), 0, 0, 1);
        stage[slot + 30] = term(TYPE_DIHEDRAL, 1, a[k], atom_at(12'h300 + k, side), atom_at(12'h340 + k, side), 0);
        if (k % 2 == 1)
          stage[slot + 31] = term(TYPE_DIHEDRAL, 1, atom_at(12'h200 + k, set), atom_at(12'h240 + k, set), g[k], 0);
        // Place T further from W where the fill is skipped, so that the parked terms ahead of
        // W have left when A returns and W's replay follows A's response at once
        t_index[k] = slot + (k % 2 == 0 ? 44 : 52);
        if (k % 2 == 0)
          stage[slot + 44] = term(TYPE_DIHEDRAL, 1, a[k], atom_at(12'h200 + k, set), atom_at(12'h280 + k, set), 0);
        else
          stage[slot + 52] = term(TYPE_DIHEDRAL, 1, a[k], atom_at(12'h2c0 + k, side), atom_at(12'h380 + k, side), 0);
      end
      count = 30 * (PAIRS - 1) + 62;
      for (int i = 0; i < count; i++)
        if (stage[i] == '0) begin
          stage[i] = term(TYPE_DIHEDRAL, 1, atom_at(12'h100 + background / 128, background % 128),
                          atom_at(12'h100 + (background + 1) / 128, (background + 1) % 128),
                          atom_at(12'h100 + (background + 2) / 128, (background + 2) % 128), 1);
          background += 3;
        end
      load_table(count);
      exact_requests = 0;

      // Four steps, each with the offsets moved
      for (int step = 0; step < 4; step++) begin
        for (int k = 0; k < PAIRS; k++) begin
          timed[k] = 0;
          again[k] = 0;
          shift = (4 * (k / 2) + 7 * step + k % 2) % 28;
          offset[k] = shift - 2;
        end
        start_step(4'(3 + step), count);
        while (seen_count < step_count) begin
          @(posedge clk);
          for (int k = 0; k < PAIRS; k++)
            if (!timed[k] && walked[t_index[k] - 1]) begin
              timed[k] = move_response(a[k], first_offer[t_index[k] - 1] + offset[k]);
              if (timed[k] && k % 2 == 1)
                void'(move_response(g[k], first_offer[t_index[k] - 1] + offset[k] + 40));
            end else if (timed[k] && !again[k] && atom_requests.exists(int'(a[k])) && atom_requests[int'(a[k])] > 1)

              // Give a second request of A, after its entry was freed, the normal round trip
              again[k] = move_response(a[k], network.cycle + 400);
        end
        finish_step();

        // Place T's lookup of A, two cycles after T's first local read as the walker issues it
        // without a wait, against A's response in even pairs and W's replay in odd ones
        written = "";
        skipped_list = "";
        for (int k = 0; k < PAIRS; k++)
          if (!response_cycle.exists(int'(a[k])) || replay_offer[t_index[k] - (k % 2 == 0 ? 14 : 22)] == 0)
            error($sformatf("pair %0d: no response of atom %h or no replay of its first term seen", k, a[k]));
          else if (k % 2 == 0)
            written = {written, $sformatf(" %0d", int'(first_offer[t_index[k]]) + 2 - int'(response_cycle[int'(a[k])]))};
          else
            skipped_list = {skipped_list, $sformatf(" %0d", int'(first_offer[t_index[k]]) - int'(replay_offer[t_index[k] - (k % 2 == 0 ? 14 : 22)]))};
        $display("  T's lookup after A's response, fills written:%0s", written);
        $display("  T's lookup after W's replay read, fills skipped:%0s", skipped_list);
        $display("  %0d fills skipped so far", counter[SNAP_FILLS_SKIPPED]);
      end
    endtask

    // A term parks in the cycle in which a fill of a set it hit arms
    // In each set, way A is cached and unpinned and way D is pinned by a parked term U that
    // waits on atom B of the same set. Term T hits A and then misses twice elsewhere, so it
    // parks a few cycles after its first local read. B's response is moved to a cycle near
    // that park, stepping across the pairs. B's fill must then leave A alone, because T's
    // replay needs it.
    static task run_park_mid_fill();
      localparam int PAIRS = 60;
      logic [19:0] b [PAIRS];
      int t_index [PAIRS];
      int offset [PAIRS];
      bit timed [PAIRS];
      int count;
      string placed;
      memory.configure(2, 2, 100, 0);
      network.configure(40, 40, 0, 100, 0);

      // Hold B for a bounded time only, as in merge_offer
      network.slow_round_trip = 100;
      network.slow_mask = 20'hf_0000;
      network.slow_match = 20'h7_0000;
      set_node(9'h16c);
      for (int i = 0; i < 4 * PAIRS + 32; i++)
        stage[i] = '0;
      for (int k = 0; k < PAIRS; k++) begin
        logic [7:0] set;
        set = 8'(k);
        b[k] = atom_at(12'h700 + k, set);
        stage[4 * k] = term(TYPE_BOND, 1, atom_at(12'h100 + k, set), 0, 0, 1);
        stage[4 * k + 1] = term(TYPE_BOND, 1, atom_at(12'h140 + k, set), 0, 0, 1);
        stage[4 * k + 22] = term(TYPE_ANGLE, 1, atom_at(12'h140 + k, set), b[k], 0, 0);
        t_index[k] = 4 * k + 31;
        stage[4 * k + 31] = term(TYPE_DIHEDRAL, 1, atom_at(12'h100 + k, set), atom_at(12'h300 + k, 8'h80 + k),
                                 atom_at(12'h340 + k, 8'h80 + k), 0);
      end
      count = 4 * PAIRS + 32;
      for (int i = 0; i < count; i++)
        if (stage[i] == '0)
          stage[i] = local_term();
      load_table(count);
      exact_requests = 0;
      for (int step = 0; step < 2; step++) begin
        for (int k = 0; k < PAIRS; k++) begin
          timed[k] = 0;
          offset[k] = -4 + (k + 7 * step) % 15;
        end
        start_step(4'(6 + step), count);
        while (seen_count < step_count) begin
          @(posedge clk);
          for (int k = 0; k < PAIRS; k++)
            if (!timed[k] && walked[t_index[k]])
              timed[k] = move_response(b[k], first_offer[t_index[k]] + offset[k]);
        end
        finish_step();

        // Place B's response against T's first local read
        placed = "";
        for (int k = 0; k < PAIRS; k++)
          if (response_cycle.exists(int'(b[k])))
            placed = {placed, $sformatf(" %0d", int'(response_cycle[int'(b[k])]) - int'(first_offer[t_index[k]]))};
        $display("  B's response after T's first local read:%0s", placed);
      end
    endtask

  endclass

  // Run one test from power-up; the top calls this once
  task automatic run(input string name, input int unsigned run_seed);
    set_up_run(name, run_seed);
    cycle_limit = test_name == "merge_offer" || test_name == "sustained" ? 150000 : 60000;
    stall_limit = 20000;
    step_number = 200;
    last_load_cycle = 0;
    exact_requests = 0;
    first_presp_ready = 0;
    first_tload_ready = 0;
    first_cycle_response = 0;
    arm_on_last = 0;
    arm_stamp = 0;
    arm_count = 0;
    last_old_dispatch = 0;
    dispatch_stalls = 0;
    stretch_left = 0;
    dispatch_stall = 0;
    longest_dispatch_stall = 0;

    Harness::power_up();
    case (test_name)
      "tracker_starve": Sched::run_tracker_starve();
      "release_backpressure": Sched::run_release_backpressure();
      "fill_release": Sched::run_fill_release();
      "park_full": Sched::run_park_full();
      "bad_burst": Sched::run_bad_burst();
      "reset_burst": Sched::run_reset_burst();
      "stamp_change": Sched::run_stamp_change();
      "merge_offer": Sched::run_merge_offer();
      "park_mid_fill": Sched::run_park_mid_fill();
      "sustained": Sched::run_sustained(0);
      "sustained_shared": Sched::run_sustained(1);
      default: error($sformatf("unknown test %0s", test_name));
    endcase
    wait_cycles(20);
    $display("  test %0s done", test_name);
    finish_bench();
    stop_clocks();
  endtask
