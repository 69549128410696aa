// Workload tester at a chosen round trip

`timescale 1ns/1ps

module bti_workload_tests (
`include "bti_tester_pins.svh"
);

  import bti_ref::*;

  `include "bti_harness.svh"

  localparam logic [31:0] IDENT_VALUE = 32'h4254_0001;

  // Dispatch order of the step under check
  int unsigned dispatch_order [$];

  function automatic void term_seen(input int index);
    dispatch_order.push_back(index);
  endfunction

  // Bench procedures of the workload runs
  // The terms, the draws and the model settings are those of the workload test of the
  // release 1.0 bench. The harness draws its random numbers in the same order as that
  // bench, so the procedures below add only what it does differently.
  class Workload extends Harness;

    // Give the remote members the home nodes of the release 1.0 bench
    static function logic [127:0] rehome(input logic [127:0] entry);
      logic [19:0] atom;
      logic [8:0] home;
      for (int m = 0; m < member_count(entry); m++)
        if (!member_is_local(entry, m, node)) begin
          atom = entry_atom(entry, m);
          home = 9'((int'(atom) * 37 + 11) % 512);
          if (home == node)
            home = home + 9'd1;
          entry[29*m+20 +: 9] = home;
        end
      return entry;
    endfunction

    // Check the ring registers that need no core
    // The three draws here come before the terms are built, as in the release 1.0 bench.
    static task check_ring_registers();
      logic [31:0] value;
      logic [7:0] status;
      bit accepted;
      read_register(REG_IDENT, value, status);
      if (value != IDENT_VALUE || !status[0])
        error($sformatf("IDENT reads %h status %h", value, status));
      read_register(REG_NODE, value, status);
      if (value != 0 || status[0])
        error($sformatf("a read of write-only NODE gives %h status %h", value, status));
      read_register(8'h40 + below(64), value, status);
      if (value != 0 || status[0])
        error($sformatf("a read of an unused address gives %h status %h", value, status));
      write_register(REG_IDENT, random32(), accepted);
      if (accepted)
        error("a write to IDENT was accepted");
      write_register(REG_WRITE_STATE, random32(), accepted);
      if (accepted)
        error("a write to WRITE_STATE was accepted");
      read_register(REG_IDENT, value, status);
      if (value != IDENT_VALUE)
        error("IDENT changed after a write");
    endtask

    // Wait for the end of the step, then for idle, and check the counters
    static task finish_step();
      logic [31:0] extra;
      close_step();
      $display("  step stamp %0d done: %0d terms in %0d cycles, %0d requests, at most %0d in flight", step_stamp,
               step_count, last_dispatch_cycle - step_start_cycle, request_cycles.size(), most_outstanding);
      check_counters();

      // Check the rest as the release 1.0 bench does
      snap(12 + below(4), extra);
      if (extra != 0)
        error($sformatf("snapshot of an unused index reads %h", extra));
      if (counter[SNAP_PARKED] == 0 && counter[SNAP_LOCAL_DROPPED] != local_responses - local_reads)
        error($sformatf("LOCAL_DROPPED is %0d with nothing parked, %0d responses answered no read",
                        counter[SNAP_LOCAL_DROPPED], local_responses - local_reads));
      if (local_responses - local_reads != (memory.stale_delivered - stale_local_base)
                                           + (memory.unsolicited_delivered - unsolicited_base))
        error("local memory answered reads it never accepted");
    endtask

    // Sustained remote misses at the given round trip
    static task run_workload(input int unsigned round_trip);
      int unsigned tags;
      int unsigned shared_base;
      int quarter;
      real interval;
      memory.configure(2, 2, 100, 0);
      network.configure(round_trip, round_trip, 0, 100, 0);
      $display("  network round trip %0d cycles", round_trip);
      set_node(9'h0a5);

      // Give every term three fresh remote atoms
      for (int i = 0; i < TABLE_ENTRIES; i++)
        stage[i] = rehome(term(TYPE_DIHEDRAL, 1, 20'(3 * i + 1), 20'(3 * i + 2), 20'(3 * i + 3), 1));
      load_table(TABLE_ENTRIES);
      dispatch_order.delete();
      start_step(4'd1, TABLE_ENTRIES);
      finish_step();

      // Check that the parked terms left in table order
      for (int k = 1; k < dispatch_order.size(); k++)
        if (dispatch_order[k] < dispatch_order[k - 1]) begin
          error($sformatf("parked term %0d dispatched after term %0d", dispatch_order[k], dispatch_order[k - 1]));
          break;
        end

      // Measure the unique misses
      if (request_cycles.size() < 1280) begin
        error($sformatf("%0d requests in the unique-miss step, 1280 needed", request_cycles.size()));
        return;
      end
      interval = real'(request_cycles[1279] - request_cycles[255]) / 1024.0;
      $display("  unique misses: %0d requests, %0.2f cycles each between requests 256 and 1280",
               request_cycles.size(), interval);
      tags = 0;
      for (int i = 0; i < 128; i++)
        tags += tag_used[i];
      $display("  %0d tracker tags seen, each requested again %0.1f cycles after its last request and %0.1f after its response on average",
               tags, reuses == 0 ? 0.0 : real'(reuse_cycles) / real'(reuses),
               reuses == 0 ? 0.0 : real'(reuse_wait_cycles) / real'(reuses));
      $display("FIGURE remote_miss_interval %0.2f", interval);

      // Share each remote atom among three terms close together
      shared_base = 20'h0_4000;
      for (int i = 0; i < TABLE_ENTRIES; i++)
        stage[i] = rehome(term(TYPE_DIHEDRAL, 1, 20'(shared_base + i), 20'(shared_base + i + 5),
                               20'(shared_base + i + 11), 1));
      load_table(TABLE_ENTRIES);
      start_step(4'd2, TABLE_ENTRIES);
      finish_step();
      quarter = request_cycles.size() / 4;
      if (quarter == 0) begin
        error("no request in the shared-atom step");
        return;
      end
      interval = real'(request_cycles[3 * quarter] - request_cycles[quarter]) / real'(2 * quarter);
      $display("  shared atoms: %0d requests, %0.2f cycles each", request_cycles.size(), interval);
      $display("FIGURE remote_miss_interval_shared %0.2f", interval);
    endtask

  endclass

  // Run one test from power-up; the top calls this once
  task automatic run(input string name, input int unsigned run_seed);
    set_up_run(name, run_seed);

    // Seed the draws and the models as the release 1.0 bench does
    state = run_seed * 32'h9e37_79b9 + 32'h0bad_cafe;
    if (state == 0)
      state = 1;
    memory.seed(run_seed + 11);
    network.seed(run_seed + 23);
    sink.seed(run_seed + 37);
    host.seed(run_seed + 41);
    cycle_limit = 60000;
    stall_limit = 30000;
    step_number = 100;

    Harness::power_up();
    Workload::check_ring_registers();
    case (test_name)
      "workload_400": Workload::run_workload(400);
      "workload_444": Workload::run_workload(444);
      default: error($sformatf("unknown test %0s", test_name));
    endcase
    wait_cycles(20);
    $display("  test %0s done", test_name);
    finish_bench();
    stop_clocks();
  endtask

endmodule
