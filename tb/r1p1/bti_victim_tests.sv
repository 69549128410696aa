// Victim and hold-queue tester

`timescale 1ns/1ps

module bti_victim_tests (
`include "bti_tester_pins.svh"
);

  import bti_ref::*;

  `include "bti_harness.svh"

  // Places in the pin-change queue
  localparam int PIN_QUEUE = 8;

  // The victim runs add no check of their own on a scored term
  function automatic void term_seen(input int index);
  endfunction

  // Bench procedures of the victim runs
  class Bench extends Harness;

    static function logic [127:0] local_term();
      return term(TYPE_DIHEDRAL, 4, 0, 0, 0);
    endfunction

    // Check the requests of a finished step atom by atom, exactly where the run knows the count
    static function void check_requests();
      int unsigned missing;
      int unsigned wrong;
      missing = 0;
      wrong = 0;
      foreach (remote_refs[atom])
        if (!atom_requests.exists(atom))
          missing++;
      foreach (want_requests[atom])
        if ((atom_requests.exists(atom) ? atom_requests[atom] : 0) != want_requests[atom]) begin
          if (wrong < 8)
            error($sformatf("atom %h requested %0d times in step %0d, expected %0d", atom,
                            atom_requests.exists(atom) ? atom_requests[atom] : 0, step_stamp, want_requests[atom]));
          wrong++;
        end
      if (missing != 0)
        error($sformatf("%0d remote atoms of step %0d were never requested", missing, step_stamp));
      $display("  %0d requests for %0d remote atoms, %0d atoms with a known count, %0d of them off", step_requests,
               remote_refs.num(), want_requests.num(), wrong);
    endfunction

    // Wait for the end of the step, then for idle, and check requests and counters
    static task finish_step();
      close_step();
      $display("  step stamp %0d done: %0d terms in %0d cycles", step_stamp, step_count,
               last_dispatch_cycle - step_start_cycle);
      check_requests();
      check_counters();
    endtask

    // Runs

    // A fill of a set whose unpinned way a walker term has just hit
    // Each pair has a set of its own. Atom A is cached in one way of it and atom D in the
    // other. Term U hits D and parks on B, an atom of the same set, and on Z elsewhere, so D
    // stays pinned and U is not released by B's response. Term T then hits A and parks on a
    // fresh atom. B's response is placed, from the first local read of the marker term M two
    // entries before T, at a cycle near T's lookup of A. The fill must not take A's way once T
    // has looked A up, because T's replay reads it, and it must not write the set while the
    // lookup is in flight. Every pair adds seven remote members to the pin-change queue, so
    // A's hit takes each of its eight places in turn, and A sits in the first way in the
    // first eight pairs of sixteen and in the second way in the others.
    static task run_victim(input string name, input bit before_lookup);
      localparam int PAIRS = 32;
      localparam int LEAD = 32;
      logic [19:0] a [PAIRS];
      logic [19:0] b [PAIRS];
      logic [19:0] z [PAIRS];
      int m_index [PAIRS];
      int t_index [PAIRS];
      int place [PAIRS];
      int offset [PAIRS];
      bit timed [PAIRS];
      bit z_timed [PAIRS];
      int count;
      int pushes;
      int taken;
      int walks;
      string placed;
      memory.configure(2, 2, 100, 0);
      network.configure(20, 20, 0, 100, 0);
      network.slow_round_trip = 300;
      network.slow_mask = 20'hf_0000;
      network.slow_match = 20'h7_0000;
      set_node(9'h0c3);

      // Lead with local terms, so that the first pair does not meet the step's scrub
      count = 0;
      for (int i = 0; i < LEAD; i++)
        stage[count++] = local_term();
      pushes = 0;
      for (int p = 0; p < PAIRS; p++) begin
        logic [7:0] set;
        logic [19:0] first;
        logic [19:0] second;
        set = 8'(p);
        first = atom_at(12'h100 + p, set);
        second = atom_at(12'h200 + p, set);
        b[p] = atom_at(12'h700 + p, set);
        z[p] = atom_at(12'h780 + p, 8'h80 + p);
        a[p] = (p / PIN_QUEUE) % 2 == 0 ? first : second;

        // Fill the set's two ways one after the other
        stage[count++] = term(TYPE_DIHEDRAL, 3, first, 0, 0);
        stage[count++] = local_term();
        stage[count++] = term(TYPE_DIHEDRAL, 3, second, 0, 0);
        for (int i = 0; i < 6; i++)
          stage[count++] = local_term();

        // Pin D, mark the time, then hit A
        stage[count++] = term(TYPE_DIHEDRAL, 1, a[p] == first ? second : first, b[p], z[p]);
        m_index[p] = count;
        stage[count++] = local_term();
        stage[count++] = local_term();
        t_index[p] = count;
        place[p] = (pushes + 5) % PIN_QUEUE;
        stage[count++] = term(TYPE_DIHEDRAL, 2, a[p], atom_at(12'h300 + p, 8'hc0 + p), 0);
        pushes += 7;
        for (int i = 0; i < 2; i++)
          stage[count++] = local_term();
      end
      load_table(count);

      // Walk the table once with responses 5 to 2 cycles before T's first local read, where the
      // fill meets T's lookup of A, or twice with responses at that read and one cycle later,
      // where it meets T's tentative pin of A. M is read eight cycles before T.
      walks = before_lookup ? 1 : 2;
      for (int step = 0; step < walks; step++) begin
        for (int p = 0; p < PAIRS; p++) begin
          timed[p] = 0;
          z_timed[p] = 0;
          offset[p] = before_lookup ? 3 + p % 4 : 8 + (p / (PAIRS / 2) + step) % 2;
        end
        start_step(4'(3 + step), count);
        while (seen_count < step_count) begin
          @(posedge clk);
          for (int p = 0; p < PAIRS; p++) begin
            if (!timed[p] && walked[m_index[p]])
              timed[p] = move_response(b[p], first_offer[m_index[p]] + offset[p]);
            if (!z_timed[p] && walked[t_index[p]])
              z_timed[p] = move_response(z[p], first_offer[t_index[p]] + 30);
          end
        end
        finish_step();

        // Print where each response fell and whether A had to be requested again
        placed = "";
        taken = 0;
        for (int p = 0; p < PAIRS; p++) begin
          bit again;
          again = atom_requests.exists(int'(a[p])) && atom_requests[int'(a[p])] > 1;
          taken += again;
          placed = {placed, $sformatf(" %0d/%0d/%0d%s", place[p], (p / PIN_QUEUE) % 2,
                    response_cycle.exists(int'(b[p])) ? int'(response_cycle[int'(b[p])]) - int'(first_offer[t_index[p]]) : 999,
                    again ? "*" : "")};
        end
        $display("  %s: place/way/cycle of B's response after T's first local read, * where A was requested again:",
                 name);
        $display("   %0s", placed);
        $display("  %s: A requested again in %0d of %0d pairs", name, taken, PAIRS);
        if (!before_lookup && taken != 0)
          $display("  NOTE: %0d fills took A's way before T's lookup, so those pairs held no pin of T at the fill", taken);
        if (before_lookup && taken == 0)
          $display("  NOTE: no fill came before T's lookup of A");
      end
    endtask

    // The victim of a fill after hits of a term that did not park
    // Each instance has a set of its own, in which term P caches atoms D and E. Term W parks on
    // atom C of the set, and term X then hits E and D and does not park, so E is the least
    // recently used way and neither way is pinned when C's fill chooses its victim. The fill
    // must take E's way. Term V looks up D, E and C after W has been replayed: D and C must
    // hit and E must be requested again, and E's fill must be skipped because V pins both
    // ways. Each instance adds seven remote members of parked terms to the pin-change queue,
    // so X's hit of E takes each of the queue's eight places in turn.
    static task run_victim_lru();
      localparam int INSTANCES = 16;
      localparam int LEAD = 32;
      logic [19:0] c [INSTANCES];
      logic [19:0] d [INSTANCES];
      logic [19:0] e [INSTANCES];
      logic [19:0] f [INSTANCES];
      int place [INSTANCES];
      int count;
      int pushes;
      string placed;
      memory.configure(2, 2, 100, 0);
      network.configure(20, 20, 0, 100, 0);
      set_node(9'h0e9);

      count = 0;
      for (int i = 0; i < LEAD; i++)
        stage[count++] = local_term();
      pushes = 0;
      for (int i = 0; i < INSTANCES; i++) begin
        logic [7:0] set;
        set = 8'(16 + i);
        c[i] = atom_at(12'h300 + i, set);
        d[i] = atom_at(12'h100 + i, set);
        e[i] = atom_at(12'h200 + i, set);

        // Cache D and E, and request one atom elsewhere
        f[i] = atom_at(12'h400 + i, 8'h80 + i);
        stage[count++] = term(TYPE_DIHEDRAL, 2, d[i], e[i], 0);
        stage[count++] = term(TYPE_DIHEDRAL, 3, f[i], 0, 0);
        pushes += 3;
        for (int k = 0; k < 9; k++)
          stage[count++] = local_term();

        // Park on C, then hit E and D
        stage[count++] = term(TYPE_DIHEDRAL, 3, c[i], 0, 0);
        pushes += 1;
        place[i] = pushes % PIN_QUEUE;
        stage[count++] = term(TYPE_DIHEDRAL, 2, e[i], d[i], 0);
        for (int k = 0; k < 9; k++)
          stage[count++] = local_term();

        // Look all three up again
        stage[count++] = term(TYPE_DIHEDRAL, 1, d[i], e[i], c[i]);
        pushes += 3;
        for (int k = 0; k < 4; k++)
          stage[count++] = local_term();
      end
      load_table(count);
      start_step(4'd6, count);
      for (int i = 0; i < INSTANCES; i++) begin
        want_requests[int'(c[i])] = 1;
        want_requests[int'(d[i])] = 1;
        want_requests[int'(e[i])] = 2;
        want_requests[int'(f[i])] = 1;
      end
      finish_step();
      if (counter[SNAP_FILLS_SKIPPED] != INSTANCES)
        error($sformatf("FILLS_SKIPPED is %0d, V pinned both ways for the fill of E in each of %0d instances",
                        counter[SNAP_FILLS_SKIPPED], INSTANCES));
      placed = "";
      for (int i = 0; i < INSTANCES; i++)
        placed = {placed, $sformatf(" %0d", place[i])};
      $display("  places of X's hit of E in the pin-change queue:%0s", placed);
    endtask

  endclass

  // Run one test from power-up; the top calls this once
  task automatic run(input string name, input int unsigned run_seed);
    set_up_run(name, run_seed);
    cycle_limit = 100000;
    stall_limit = 5000;
    step_number = 300;

    Harness::power_up();
    case (test_name)
      "victim_tentative": Bench::run_victim("victim_tentative", 0);
      "victim_held_set": Bench::run_victim("victim_held_set", 1);
      "victim_lru": Bench::run_victim_lru();
      default: error($sformatf("unknown test %0s", test_name));
    endcase
    wait_cycles(20);
    $display("  test %0s done", test_name);
    finish_bench();
    stop_clocks();
  endtask

endmodule
