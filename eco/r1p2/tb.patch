Release 1.2.1 bench of record: a copy of release 1.2's bench top, renamed
bti_r1p2_eco_tb, with a fifth kind of tester, and that tester, which runs the
sustained unique misses with slow atoms at a chosen round trip. make copies
tb/r1p2/bti_r1p2_tb.sv to build/r1p2_eco/tb/bti_r1p2_eco_tb.sv and applies
this patch there (target r1p2-eco-tb).

--- a/bti_r1p2_eco_tb.sv
+++ b/bti_r1p2_eco_tb.sv
@@ -1,8 +1,8 @@
-// Term import unit testbench, release 1.2
+// Term import unit testbench, release 1.2.1
 
 `timescale 1ns/1ps
 
-module bti_r1p2_tb;
+module bti_r1p2_eco_tb;
 
   // Tester modules of each kind
   // Each tester runs one test from the initial state of its models and
@@ -13,10 +13,12 @@
   localparam int SCHED_SLOTS = 2;
   localparam int VICTIM_SLOTS = 1;
   localparam int WORKLOAD_SLOTS = 1;
+  localparam int SLOW_SLOTS = 1;
   localparam int SCHED_FIRST = BASE_SLOTS;
   localparam int VICTIM_FIRST = BASE_SLOTS + SCHED_SLOTS;
   localparam int WORKLOAD_FIRST = VICTIM_FIRST + VICTIM_SLOTS;
-  localparam int SLOTS = WORKLOAD_FIRST + WORKLOAD_SLOTS;
+  localparam int SLOW_FIRST = WORKLOAD_FIRST + WORKLOAD_SLOTS;
+  localparam int SLOTS = SLOW_FIRST + SLOW_SLOTS;
 
   // Simulated time after which the run stops, beyond the testers' own watchdogs
   localparam realtime RUN_LIMIT_NS = 2_000_000.0;
@@ -157,6 +159,7 @@
   bti_sched_tests_2 sched_2 (`BTI_TESTER_PINS(SCHED_FIRST + 1));
   bti_victim_tests victim (`BTI_TESTER_PINS(VICTIM_FIRST));
   bti_workload_tests workload (`BTI_TESTER_PINS(WORKLOAD_FIRST));
+  bti_slow_atom_tests slow (`BTI_TESTER_PINS(SLOW_FIRST));
 
   initial begin
     wait (t_go[0]);
@@ -188,6 +191,12 @@
     t_done[WORKLOAD_FIRST] = 1;
   end
 
+  initial begin
+    wait (t_go[SLOW_FIRST]);
+    slow.run(t_name[SLOW_FIRST], t_seed[SLOW_FIRST]);
+    t_done[SLOW_FIRST] = 1;
+  end
+
 `undef BTI_TESTER_PINS
 
   // The tests of each tester
@@ -203,6 +212,8 @@
         return 2;
       "workload_400", "workload_444":
         return 3;
+      "sustained_444", "slow_atoms":
+        return 4;
       default:
         return -1;
     endcase
@@ -235,14 +246,14 @@
     int start;
     int kind;
     int slot;
-    int used [4];
-    int first [4];
-    int slots [4];
+    int used [5];
+    int first [5];
+    int slots [5];
     int tests;
 
-    first = '{0, SCHED_FIRST, VICTIM_FIRST, WORKLOAD_FIRST};
-    slots = '{BASE_SLOTS, SCHED_SLOTS, VICTIM_SLOTS, WORKLOAD_SLOTS};
-    used = '{0, 0, 0, 0};
+    first = '{0, SCHED_FIRST, VICTIM_FIRST, WORKLOAD_FIRST, SLOW_FIRST};
+    slots = '{BASE_SLOTS, SCHED_SLOTS, VICTIM_SLOTS, WORKLOAD_SLOTS, SLOW_SLOTS};
+    used = '{0, 0, 0, 0, 0};
     tests = 0;
     if (!$value$plusargs("test=%s", list))
       list = "workload";
--- /dev/null
+++ b/bti_slow_atom_tests.sv
@@ -0,0 +1,195 @@
+// Slow-atom tester at a chosen round trip
+
+`timescale 1ns/1ps
+
+module bti_slow_atom_tests (
+`include "bti_tester_pins.svh"
+);
+
+  import bti_ref::*;
+
+  `include "bti_harness.svh"
+
+  // Terms held by the unit at once: the parked-term queue and the term buffers
+  localparam int QUEUE_RECORDS = 64;
+  localparam int TERM_BUFFERS = 4;
+
+  // Bars of sustained_444: release 1.1's unique-miss bar, and the slow-atom cost of
+  // release 1.2.1
+  localparam real MISS_INTERVAL_BAR = 8.6;
+  localparam real SLOW_ATOM_COST_BAR = 1.05;
+
+  // Slow atoms of sustained_444: one in 64, answered after the 889 ns that 800 cycles
+  // take at 900 MHz
+  localparam int unsigned ROUND_TRIP_444 = 444;
+  localparam int unsigned SLOW_RATE_444 = 64;
+  localparam int unsigned SLOW_DELAY_444 = 889;
+
+  // Check the order of parked terms
+  function automatic void term_seen(input int index);
+    if (sure_parked[index]) begin
+      if (index < last_parked_index)
+        error($sformatf("parked term %0d dispatched after parked term %0d", index, last_parked_index));
+      last_parked_index = index;
+    end
+  endfunction
+
+  // Bench procedures of the slow-atom runs
+  // The terms and the model settings are those of the sustained test of the scheduling
+  // tester. Their members come in another order than in that test, because the harness
+  // draws there follow another sequence.
+  class SlowAtoms extends Harness;
+
+    // Check that every remote atom of the step was requested exactly once
+    static function void check_requests();
+      int unsigned extra;
+      int unsigned missing;
+      extra = 0;
+      missing = 0;
+      foreach (remote_refs[atom])
+        if (!atom_requests.exists(atom))
+          missing++;
+        else
+          extra += atom_requests[atom] - 1;
+      if (missing != 0)
+        error($sformatf("%0d remote atoms of step %0d were never requested", missing, step_stamp));
+      if (extra != 0)
+        error($sformatf("%0d requests beyond one per atom in step %0d", extra, step_stamp));
+      $display("  %0d requests for %0d remote atoms", step_requests, remote_refs.num());
+    endfunction
+
+    // Wait for the end of the step, then for idle, and check terms, requests and counters
+    static task finish_step();
+      close_step();
+      $display("  step stamp %0d done: %0d of %0d terms dispatched in %0d cycles, at most %0d requests in flight, at most %0d terms held",
+               step_stamp, seen_count, step_count, last_dispatch_cycle - step_start_cycle, most_outstanding, most_held);
+      if (seen_count != step_count)
+        error($sformatf("%0d of %0d terms dispatched in step %0d", seen_count, step_count, step_stamp));
+      if (most_held > QUEUE_RECORDS + TERM_BUFFERS)
+        error($sformatf("%0d terms walked and not dispatched at once, more than %0d records and %0d buffers hold",
+                        most_held, QUEUE_RECORDS, TERM_BUFFERS));
+      check_requests();
+      check_counters();
+      if (local_responses - local_reads != (memory.stale_delivered - stale_local_base)
+                                           + (memory.unsolicited_delivered - unsolicited_base))
+        error("local memory answered reads it never accepted");
+    endtask
+
+    // Cycles per request between two requests of the step
+    static function real interval(input int first, input int last);
+      if (last >= request_cycles.size() || first >= last) begin
+        error($sformatf("interval over requests %0d to %0d, only %0d requests seen", first, last,
+                        request_cycles.size()));
+        return 0.0;
+      end
+      return real'(request_cycles[last] - request_cycles[first]) / real'(last - first);
+    endfunction
+
+    // Show the wait of each tag from its response to its next request, and the longest gap
+    static function void request_spread(input int first, input int last);
+      int waits [$];
+      int unsigned gap;
+      gap = 0;
+      for (int i = first; i <= last && i < request_cycles.size(); i++) begin
+        if (request_waits[i] >= 0)
+          waits.push_back(request_waits[i]);
+        if (i > first && request_cycles[i] - request_cycles[i - 1] > gap)
+          gap = request_cycles[i] - request_cycles[i - 1];
+      end
+      waits.sort();
+      if (waits.size() == 0)
+        return;
+      $display("  requests %0d to %0d: a tag is requested again %0d, %0d and %0d cycles after its response (10th, 50th, 90th percentile), longest gap %0d cycles",
+               first + 1, last + 1, waits[waits.size() / 10], waits[waits.size() / 2], waits[waits.size() * 9 / 10],
+               gap);
+    endfunction
+
+    // Sustained unique misses, then the same table with one atom in RATE answered after DELAY
+    // cycles. The rate is a power of two. With bars set, the test fails above the unique-miss
+    // bar or the slow-atom cost bar.
+    static task run_slow_atoms(input int unsigned round_trip, input int unsigned rate, input int unsigned delay,
+                               input string suffix, input bit bars);
+      real unique_interval;
+      real slow_interval;
+      real cost;
+      memory.configure(2, 2, 100, 0);
+      network.configure(round_trip, round_trip, 0, 100, 0);
+      $display("  network round trip %0d cycles, one atom in %0d answered after %0d cycles", round_trip, rate, delay);
+      set_node(9'h0a5);
+
+      // Give every term one local and three fresh remote atoms
+      for (int i = 0; i < TABLE_ENTRIES; i++)
+        stage[i] = term(TYPE_DIHEDRAL, 1, 20'(3 * i + 1), 20'(3 * i + 2), 20'(3 * i + 3), 1);
+      load_table(TABLE_ENTRIES);
+
+      // Measure the unique misses without slow atoms
+      start_step(4'd1, TABLE_ENTRIES);
+      finish_step();
+      unique_interval = interval(255, 1279);
+      $display("  unique misses: %0d requests, %0.3f cycles each between requests 256 and 1280",
+               request_cycles.size(), unique_interval);
+      $display("FIGURE sustained_miss_interval%0s %0.2f", suffix, unique_interval);
+      request_spread(255, 1279);
+
+      // Run the table again with the slow atoms
+      network.slow_round_trip = delay;
+      network.slow_mask = 20'(rate - 1);
+      network.slow_match = 20'h0_0005 & 20'(rate - 1);
+      start_step(4'd3, TABLE_ENTRIES);
+      finish_step();
+      slow_interval = interval(255, 1279);
+      $display("  unique misses, one atom in %0d answered after %0d cycles: %0.3f cycles each between requests 256 and 1280",
+               rate, delay, slow_interval);
+      $display("FIGURE sustained_miss_interval_slow_atoms%0s %0.2f", suffix, slow_interval);
+      request_spread(255, 1279);
+      network.slow_round_trip = 0;
+
+      // Compare both steps
+      cost = unique_interval == 0.0 ? 0.0 : slow_interval / unique_interval;
+      $display("  slow-atom cost %0.3f at %0d cycles%0s", cost, round_trip,
+               bars ? $sformatf(", the bar is %0.2f", SLOW_ATOM_COST_BAR) : "");
+      if (bars && unique_interval > MISS_INTERVAL_BAR)
+        error($sformatf("remote-miss interval %0.3f cycles, above %0.2f", unique_interval, MISS_INTERVAL_BAR));
+      if (bars && cost > SLOW_ATOM_COST_BAR)
+        error($sformatf("slow-atom cost %0.3f, above %0.2f", cost, SLOW_ATOM_COST_BAR));
+    endtask
+
+  endclass
+
+  // Run one test from power-up; the top calls this once
+  // slow_atoms takes +round_trip (400), +slow_rate (64) and +slow_delay (800) and has no bar.
+  task automatic run(input string name, input int unsigned run_seed);
+    int unsigned round_trip;
+    int unsigned rate;
+    int unsigned delay;
+    set_up_run(name, run_seed);
+    cycle_limit = 150000;
+    stall_limit = 20000;
+    step_number = 200;
+
+    Harness::power_up();
+    case (test_name)
+      "sustained_444": SlowAtoms::run_slow_atoms(ROUND_TRIP_444, SLOW_RATE_444, SLOW_DELAY_444, "_444", 1);
+      "slow_atoms": begin
+        round_trip = 400;
+        rate = 64;
+        delay = 800;
+        void'($value$plusargs("round_trip=%d", round_trip));
+        void'($value$plusargs("slow_rate=%d", rate));
+        void'($value$plusargs("slow_delay=%d", delay));
+        if (rate < 2 || (rate & (rate - 1)) != 0)
+          error($sformatf("+slow_rate=%0d is no power of two", rate));
+        else begin
+          cycle_limit = 1000000;
+          SlowAtoms::run_slow_atoms(round_trip, rate, delay, "_run", 0);
+        end
+      end
+      default: error($sformatf("unknown test %0s", test_name));
+    endcase
+    wait_cycles(20);
+    $display("  test %0s done", test_name);
+    finish_bench();
+    stop_clocks();
+  endtask
+
+endmodule
