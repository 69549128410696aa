// Term import unit testbench, release 1.2

`timescale 1ns/1ps

module bti_r1p2_tb;

  // Tester modules of each kind
  // Each tester runs one test from the initial state of its models and
  // checks, and stands once because the simulator binds a class declared in a
  // module to a single instance. A run therefore holds at most this many tests
  // of each kind.
  localparam int BASE_SLOTS = 1;
  localparam int SCHED_SLOTS = 2;
  localparam int VICTIM_SLOTS = 1;
  localparam int WORKLOAD_SLOTS = 1;
  localparam int SCHED_FIRST = BASE_SLOTS;
  localparam int VICTIM_FIRST = BASE_SLOTS + SCHED_SLOTS;
  localparam int WORKLOAD_FIRST = VICTIM_FIRST + VICTIM_SLOTS;
  localparam int SLOTS = WORKLOAD_FIRST + WORKLOAD_SLOTS;

  // Simulated time after which the run stops, beyond the testers' own watchdogs
  localparam realtime RUN_LIMIT_NS = 2_000_000.0;

  // Time between one test's end and the next one's start
  localparam realtime GAP_NS = 100.0;

  // Unit pins
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic tload_valid;
  logic tload_ready;
  logic [127:0] tload_data;
  logic preq_valid;
  logic preq_ready;
  logic [39:0] preq_data;
  logic presp_valid;
  logic presp_ready;
  logic [127:0] presp_data;
  logic lrd_req_valid;
  logic lrd_req_ready;
  logic [19:0] lrd_req_data;
  logic lrd_resp_valid;
  logic lrd_resp_ready;
  logic [127:0] lrd_resp_data;
  logic dispatch_valid;
  logic dispatch_ready;
  logic [511:0] dispatch_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_ring_in;
  logic scan_ring_out;

  bti dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .tload_valid(tload_valid),
    .tload_ready(tload_ready),
    .tload_data(tload_data),
    .preq_valid(preq_valid),
    .preq_ready(preq_ready),
    .preq_data(preq_data),
    .presp_valid(presp_valid),
    .presp_ready(presp_ready),
    .presp_data(presp_data),
    .lrd_req_valid(lrd_req_valid),
    .lrd_req_ready(lrd_req_ready),
    .lrd_req_data(lrd_req_data),
    .lrd_resp_valid(lrd_resp_valid),
    .lrd_resp_ready(lrd_resp_ready),
    .lrd_resp_data(lrd_resp_data),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_data(dispatch_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_ring_in(scan_ring_in),
    .scan_ring_out(scan_ring_out)
  );

  // The unit's inputs as each tester drives them
  logic t_clk [SLOTS];
  logic t_ring_clk [SLOTS];
  logic t_rst_n [SLOTS];
  logic t_ring_rst_n [SLOTS];
  logic t_tload_valid [SLOTS];
  logic [127:0] t_tload_data [SLOTS];
  logic t_preq_ready [SLOTS];
  logic t_presp_valid [SLOTS];
  logic [127:0] t_presp_data [SLOTS];
  logic t_lrd_req_ready [SLOTS];
  logic t_lrd_resp_valid [SLOTS];
  logic [127:0] t_lrd_resp_data [SLOTS];
  logic t_dispatch_ready [SLOTS];
  logic t_ring_in_valid [SLOTS];
  logic [31:0] t_ring_in_data [SLOTS];
  logic t_scan_en [SLOTS];
  logic [7:0] t_scan_in [SLOTS];
  logic t_scan_ring_in [SLOTS];

  // The tester whose pins reach the unit
  int active = 0;

  assign clk = t_clk[active];
  assign ring_clk = t_ring_clk[active];
  assign rst_n = t_rst_n[active];
  assign ring_rst_n = t_ring_rst_n[active];
  assign tload_valid = t_tload_valid[active];
  assign tload_data = t_tload_data[active];
  assign preq_ready = t_preq_ready[active];
  assign presp_valid = t_presp_valid[active];
  assign presp_data = t_presp_data[active];
  assign lrd_req_ready = t_lrd_req_ready[active];
  assign lrd_resp_valid = t_lrd_resp_valid[active];
  assign lrd_resp_data = t_lrd_resp_data[active];
  assign dispatch_ready = t_dispatch_ready[active];
  assign ring_in_valid = t_ring_in_valid[active];
  assign ring_in_data = t_ring_in_data[active];
  assign scan_en = t_scan_en[active];
  assign scan_in = t_scan_in[active];
  assign scan_ring_in = t_scan_ring_in[active];

  // What the top asks of each tester, and its answer
  bit t_go [SLOTS] = '{default: 0};
  bit t_done [SLOTS] = '{default: 0};
  string t_name [SLOTS];
  int unsigned t_seed [SLOTS];

`define BTI_TESTER_PINS(i) \
    .clk(t_clk[i]), .ring_clk(t_ring_clk[i]), .rst_n(t_rst_n[i]), .ring_rst_n(t_ring_rst_n[i]), \
    .tload_valid(t_tload_valid[i]), .tload_ready(tload_ready), .tload_data(t_tload_data[i]), \
    .preq_valid(preq_valid), .preq_ready(t_preq_ready[i]), .preq_data(preq_data), \
    .presp_valid(t_presp_valid[i]), .presp_ready(presp_ready), .presp_data(t_presp_data[i]), \
    .lrd_req_valid(lrd_req_valid), .lrd_req_ready(t_lrd_req_ready[i]), .lrd_req_data(lrd_req_data), \
    .lrd_resp_valid(t_lrd_resp_valid[i]), .lrd_resp_ready(lrd_resp_ready), .lrd_resp_data(t_lrd_resp_data[i]), \
    .dispatch_valid(dispatch_valid), .dispatch_ready(t_dispatch_ready[i]), .dispatch_data(dispatch_data), \
    .ring_in_valid(t_ring_in_valid[i]), .ring_in_data(t_ring_in_data[i]), .ring_out_valid(ring_out_valid), \
    .ring_out_data(ring_out_data), .scan_en(t_scan_en[i]), .scan_in(t_scan_in[i]), .scan_out(scan_out), \
    .scan_ring_in(t_scan_ring_in[i]), .scan_ring_out(scan_ring_out)

  // Testers, each running its test when the top raises its go
  bti_base_tests base (`BTI_TESTER_PINS(0));
  bti_sched_tests sched (`BTI_TESTER_PINS(SCHED_FIRST));
  bti_sched_tests_2 sched_2 (`BTI_TESTER_PINS(SCHED_FIRST + 1));
  bti_victim_tests victim (`BTI_TESTER_PINS(VICTIM_FIRST));
  bti_workload_tests workload (`BTI_TESTER_PINS(WORKLOAD_FIRST));

  initial begin
    wait (t_go[0]);
    base.run(t_name[0], t_seed[0]);
    t_done[0] = 1;
  end

  initial begin
    wait (t_go[SCHED_FIRST]);
    sched.run(t_name[SCHED_FIRST], t_seed[SCHED_FIRST]);
    t_done[SCHED_FIRST] = 1;
  end

  initial begin
    wait (t_go[SCHED_FIRST + 1]);
    sched_2.run(t_name[SCHED_FIRST + 1], t_seed[SCHED_FIRST + 1]);
    t_done[SCHED_FIRST + 1] = 1;
  end

  initial begin
    wait (t_go[VICTIM_FIRST]);
    victim.run(t_name[VICTIM_FIRST], t_seed[VICTIM_FIRST]);
    t_done[VICTIM_FIRST] = 1;
  end

  initial begin
    wait (t_go[WORKLOAD_FIRST]);
    workload.run(t_name[WORKLOAD_FIRST], t_seed[WORKLOAD_FIRST]);
    t_done[WORKLOAD_FIRST] = 1;
  end

`undef BTI_TESTER_PINS

  // The tests of each tester
  function automatic int kind_of(input string name);
    case (name)
      "workload", "resident", "review", "core_reset", "ring_reset", "bad_response", "conflicts",
      "tracker_full", "alias", "stalls", "random":
        return 0;
      "tracker_starve", "release_backpressure", "fill_release", "merge_offer", "park_mid_fill",
      "park_full", "bad_burst", "reset_burst", "stamp_change", "sustained", "sustained_shared":
        return 1;
      "victim_tentative", "victim_held_set", "victim_lru":
        return 2;
      "workload_400", "workload_444":
        return 3;
      default:
        return -1;
    endcase
  endfunction

  function automatic void fail(input string text);
    $display("ERROR: %s", text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Watchdog over the whole run
  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run exceeded %0.0f ns", RUN_LIMIT_NS));
  end

  // Run +test=NAME[:SEED],... in order, each on the next free tester of its kind
  // A test without a seed takes +seed (default 1). The seed sets the stimulus
  // and the ring clock's phase as in the test's own bench, and the tester's
  // clocks start with the test. The first failed test ends the run.
  initial begin
    string list;
    string entries [$];
    string entry;
    string name;
    int unsigned seed;
    int unsigned entry_seed;
    int colon;
    int start;
    int kind;
    int slot;
    int used [4];
    int first [4];
    int slots [4];
    int tests;

    first = '{0, SCHED_FIRST, VICTIM_FIRST, WORKLOAD_FIRST};
    slots = '{BASE_SLOTS, SCHED_SLOTS, VICTIM_SLOTS, WORKLOAD_SLOTS};
    used = '{0, 0, 0, 0};
    tests = 0;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // Split the list at its commas
    // The tests then run from a loop without continue, because the simulator loses a
    // count kept across a continue in a loop that waits.
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        entries.push_back(list.substr(start, i - 1));
        start = i + 1;
      end

    foreach (entries[e]) begin
      entry = entries[e];
      colon = -1;
      for (int k = 0; k < entry.len(); k++)
        if (entry[k] == ":")
          colon = k;
      if (colon < 0) begin
        name = entry;
        entry_seed = seed;
      end else begin
        name = entry.substr(0, colon - 1);
        entry_seed = entry.substr(colon + 1, entry.len() - 1).atoi();
      end
      kind = kind_of(name);
      if (kind < 0)
        fail($sformatf("unknown test '%s' in '%s'", name, list));
      if (used[kind] >= slots[kind])
        fail($sformatf("more than %0d tests of the kind of %s in one run", slots[kind], name));
      slot = first[kind] + used[kind];
      used[kind]++;
      tests++;

      // Leave the unit's pins alone for a while between tests
      if (tests > 1)
        #(GAP_NS);
      $display("== test %0d: %0s, seed %0d, at %0t", tests, name, entry_seed, $time);
      active = slot;
      t_name[slot] = name;
      t_seed[slot] = entry_seed;
      t_go[slot] = 1;
      wait (t_done[slot]);
    end
    $display("  %0d tests passed", tests);
    $display("BENCH PASS");
    $finish;
  end

endmodule
