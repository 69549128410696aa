// Scheduling testbench

`timescale 1ns/1ps

module bti_sched_tb;

  import bti_ref::*;

  // Ring registers
  localparam int REG_IDENT = 8'h00;
  localparam int REG_NODE = 8'h01;
  localparam int REG_STEP = 8'h02;
  localparam int REG_WRITE_STATE = 8'h03;
  localparam int REG_SNAP_SELECT = 8'h04;
  localparam int REG_SNAP_DATA = 8'h05;

  // Core registers
  localparam int SNAP_STATUS = 0;
  localparam int SNAP_NODE = 1;
  localparam int SNAP_DISPATCHED = 3;
  localparam int SNAP_REMOTE_LOOKUPS = 4;
  localparam int SNAP_CACHE_HITS = 5;
  localparam int SNAP_MERGES = 6;
  localparam int SNAP_REQUESTS = 7;
  localparam int SNAP_PARKED = 8;
  localparam int SNAP_RESP_DROPPED = 9;
  localparam int SNAP_LOCAL_DROPPED = 10;
  localparam int SNAP_FILLS_SKIPPED = 11;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;

  // Cycles after a reset pin change by which the unit must have followed it
  localparam int RESET_SETTLE = 7;

  // Terms held by the unit at once: the parked-term queue and the term buffers
  localparam int QUEUE_RECORDS = 64;
  localparam int TERM_BUFFERS = 4;

  // Sustained remote-miss bars of release 1.1
  localparam real MISS_INTERVAL_BAR = 8.6;
  localparam real SHARED_INTERVAL_BAR = 11.33;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real period_ns;

  // Unit ports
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

  // Models of the memory, the network, the force pipeline and the ring
  bti_local_memory memory (
    .clk(clk),
    .lrd_req_valid(lrd_req_valid),
    .lrd_req_ready(lrd_req_ready),
    .lrd_req_data(lrd_req_data),
    .lrd_resp_valid(lrd_resp_valid),
    .lrd_resp_ready(lrd_resp_ready),
    .lrd_resp_data(lrd_resp_data)
  );

  bti_network network (
    .clk(clk),
    .preq_valid(preq_valid),
    .preq_ready(preq_ready),
    .preq_data(preq_data),
    .presp_valid(presp_valid),
    .presp_ready(presp_ready),
    .presp_data(presp_data)
  );

  bti_dispatch_sink sink (
    .clk(clk),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready)
  );

  bti_ring_host host (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  bti_handshake_check #(.WIDTH(40), .NAME("preq")) preq_check (
    .clk(clk), .active(rst_n), .valid(preq_valid), .ready(preq_ready), .data(preq_data));
  bti_handshake_check #(.WIDTH(20), .NAME("lrd_req")) lrd_req_check (
    .clk(clk), .active(rst_n), .valid(lrd_req_valid), .ready(lrd_req_ready), .data(lrd_req_data));
  bti_handshake_check #(.WIDTH(512), .NAME("dispatch")) dispatch_check (
    .clk(clk), .active(rst_n), .valid(dispatch_valid), .ready(dispatch_ready), .data(dispatch_data));

  // Drive the resets and the term-load port from module scope
  // Class methods set the levels and trigger the events. A unit input written from a class
  // method is not seen by the clock-gate logic of a netlist in the same time step.
  logic rst_n_level;
  logic ring_rst_n_level;
  logic tload_valid_level;
  logic [127:0] tload_data_level;
  event rst_n_drive;
  event ring_rst_n_drive;
  event tload_drive;

  always @(rst_n_drive)
    rst_n = rst_n_level;

  always @(ring_rst_n_drive)
    ring_rst_n = ring_rst_n_level;

  always @(tload_drive) begin
    tload_valid = tload_valid_level;
    tload_data = tload_data_level;
  end

  // Run state
  string test_name;
  int unsigned seed;
  int unsigned state;
  int unsigned cycle;
  int unsigned cycle_limit;
  int progress_count;
  int unsigned progress_cycle;
  int unsigned errors;
  bit finished;

  // Core state as the bench knows it
  logic [8:0] node;
  logic [127:0] table_entries [TABLE_ENTRIES];
  bit table_known [TABLE_ENTRIES];
  int load_pointer;
  int unsigned loads_seen;
  int unsigned last_load_cycle;
  int unsigned applied_writes;
  int unsigned posted_writes;
  bit last_valid;
  logic [3:0] last_stamp;

  // Step under check
  bit step_armed;
  logic [3:0] step_stamp;
  int step_count;
  int unsigned step_number;
  int unsigned step_start_cycle;
  logic [511:0] expected [TABLE_ENTRIES];
  bit seen [TABLE_ENTRIES];
  int seen_count;
  bit walked [TABLE_ENTRIES];
  int walked_count;
  int most_held;
  bit sure_parked [TABLE_ENTRIES];
  int sure_parked_count;
  int last_parked_index;
  int unsigned first_offer [TABLE_ENTRIES];
  int unsigned replay_offer [TABLE_ENTRIES];
  int local_offers [int];
  int unsigned last_dispatch_cycle;
  int local_owner [int];
  int remote_home [int];
  int remote_refs [int];
  int atom_requests [int];
  int unsigned step_requests;
  int unsigned step_responses;
  int unsigned request_cycles [$];
  int request_waits [$];
  int unsigned most_outstanding;
  bit exact_requests;
  int unsigned response_cycle [int];
  bit arm_on_last;
  int unsigned last_old_dispatch;
  logic [3:0] arm_stamp;
  int arm_count;

  // Events since the core reset pin last rose
  int unsigned dispatched;
  int unsigned requests;
  int unsigned responses;
  int unsigned local_reads;
  int unsigned local_responses;
  int unsigned remote_lookups;
  int unsigned walked_terms;
  int unsigned parked_terms;
  int unsigned stale_local_base;
  int unsigned unsolicited_base;
  logic [31:0] counter [12];

  // Requests still in the network
  bit tag_busy [128];
  logic [19:0] tag_atom [128];
  logic [3:0] tag_stamp [128];
  bit tag_used [128];
  int unsigned tag_request_cycle [128];
  int unsigned tag_answer_cycle [128];
  longint unsigned reuse_cycles;
  longint unsigned reuse_wait_cycles;
  int unsigned reuses;
  bit atom_busy [int];
  int unsigned outstanding;

  // Core reset and port timing
  int unsigned core_low_cycles;
  int unsigned core_high_cycles;
  int unsigned first_presp_ready;
  int unsigned first_tload_ready;
  bit first_cycle_response;
  bit lrd_req_waiting;
  int unsigned dispatch_stall;
  int unsigned longest_dispatch_stall;
  bit dispatch_stalls;
  int unsigned stretch_left;

  // Term building
  logic [127:0] stage [TABLE_ENTRIES];
  int unsigned local_counter;

  // Clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int unsigned ring_seed;
    ring_clk = 0;
    if (!$value$plusargs("seed=%d", ring_seed))
      ring_seed = 1;
    #(0.61 + real'(ring_seed % 5) * 1.7);
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Draw bench choices
  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return limit == 0 ? 0 : random32() % limit;
  endfunction

  // Report and stop
  function automatic int unsigned total_errors();
    return errors + host.errors + preq_check.errors + lrd_req_check.errors + dispatch_check.errors;
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("  %0d cycles of clk, %0d errors", cycle, total_errors());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void error(input string text);
    errors++;
    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $time);
  endfunction

  // Name what a stalled step still waits for
  function automatic void report_stall();
    string text;
    int shown;
    text = "";
    for (int i = 0; i < 128; i++)
      if (tag_busy[i])
        text = {text, $sformatf(" %h (tag %0d, requested at cycle %0d)", tag_atom[i], i, tag_request_cycle[i])};
    $display("  requests in the network:%0s", text);
    text = "";
    shown = 0;
    for (int i = 0; i < step_count && shown < 12; i++)
      if (walked[i] && !seen[i]) begin
        text = {text, $sformatf(" %0d", i)};
        shown++;
      end
    $display("  walked terms not dispatched, first ones:%0s", text);
  endfunction

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int unsigned count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      error($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_bench();
    end
    if (total_errors() >= 20)
      finish_bench();

    // Stop a step that makes no progress
    if (!step_armed || seen_count >= step_count || seen_count != progress_count) begin
      progress_count <= seen_count;
      progress_cycle <= cycle;
    end else if (cycle - progress_cycle > 20000) begin
      error($sformatf("step %0d stalled with %0d of %0d terms dispatched, %0d walked, %0d requests in the network",
                      step_stamp, seen_count, step_count, walked_count, outstanding));
      report_stall();
      finish_bench();
    end
  end

  // Check the ports around a core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_cycles <= core_low_cycles + 1;
      core_high_cycles <= 0;
      first_presp_ready <= 0;
      first_tload_ready <= 0;
      first_cycle_response <= 0;
      if (core_low_cycles >= RESET_SETTLE) begin
        if ({tload_ready, presp_ready, lrd_resp_ready} !== 3'b000)
          error($sformatf("a ready is high in core reset (tload %b presp %b lrd_resp %b)", tload_ready,
                          presp_ready, lrd_resp_ready));
        if ({preq_valid, lrd_req_valid, dispatch_valid} !== 3'b000)
          error($sformatf("a valid is high in core reset (preq %b lrd_req %b dispatch %b)", preq_valid,
                          lrd_req_valid, dispatch_valid));
      end
    end else begin
      core_low_cycles <= 0;
      core_high_cycles <= core_high_cycles + 1;
      if ($isunknown({tload_ready, presp_ready, lrd_resp_ready, preq_valid, lrd_req_valid, dispatch_valid}))
        error("a control output is unknown out of core reset");
      if (presp_ready === 1'b1 && first_presp_ready == 0) begin
        first_presp_ready <= cycle;
        first_cycle_response <= presp_valid;
      end
      if (tload_ready === 1'b1 && first_tload_ready == 0)
        first_tload_ready <= cycle;
      if (core_high_cycles == RESET_SETTLE + 1 && (lrd_resp_ready !== 1'b1 || presp_ready !== 1'b1))
        error($sformatf("responses not taken %0d cycles after rst_n rose (presp_ready %b lrd_resp_ready %b)",
                        RESET_SETTLE + 1, presp_ready, lrd_resp_ready));
      if (core_high_cycles > RESET_SETTLE + 1 && lrd_resp_ready !== 1'b1)
        error("lrd_resp_ready fell out of core reset");
    end
  end

  // Follow term loads
  always @(posedge clk) begin
    if (tload_valid && tload_ready) begin
      loads_seen = loads_seen + 1;
      last_load_cycle = cycle;
      if (load_pointer >= TABLE_ENTRIES)
        error("a term load was accepted with the table full");
      else if (step_armed && seen_count < step_count)
        error("a term load was accepted during a step");
      else begin
        table_entries[load_pointer] = tload_data;
        table_known[load_pointer] = 1;
      end
      load_pointer = load_pointer + 1;
    end
    if (!rst_n)
      load_pointer = 0;
  end

  // Check local reads and note when each term is walked
  always @(posedge clk) begin
    int index;
    if (!rst_n) begin
      local_reads = 0;
      local_responses = 0;
      lrd_req_waiting <= 0;
    end else begin
      if (lrd_req_valid && !lrd_req_waiting && step_armed && local_owner.exists(int'(lrd_req_data))) begin
        index = local_owner[int'(lrd_req_data)];
        local_offers[int'(lrd_req_data)] = local_offers.exists(int'(lrd_req_data)) ? local_offers[int'(lrd_req_data)] + 1 : 1;
        if (local_offers[int'(lrd_req_data)] == 2 && replay_offer[index] == 0)
          replay_offer[index] = cycle;
        if (!walked[index]) begin
          walked[index] = 1;
          walked_count = walked_count + 1;
          first_offer[index] = cycle;
          if (walked_count - seen_count > most_held)
            most_held = walked_count - seen_count;
        end
      end
      if (lrd_req_valid && lrd_req_ready) begin
        local_reads = local_reads + 1;
        if (!step_armed)
          error($sformatf("local read of atom %h outside a step", lrd_req_data));
        else if (!local_owner.exists(int'(lrd_req_data)))
          error($sformatf("local read of atom %h, which is no local member of the step", lrd_req_data));
      end
      if (lrd_resp_valid && lrd_resp_ready)
        local_responses = local_responses + 1;
      lrd_req_waiting <= lrd_req_valid && !lrd_req_ready;
    end
  end

  // Check position requests and follow their responses
  always @(posedge clk) begin
    logic [19:0] atom;
    logic [6:0] tag;
    if (!rst_n) begin
      requests = 0;
      responses = 0;
      outstanding = 0;
      for (int i = 0; i < 128; i++)
        tag_busy[i] = 0;
      atom_busy.delete();
    end else begin
      if (preq_valid && preq_ready) begin
        atom = preq_data[19:0];
        tag = preq_data[35:29];
        requests = requests + 1;
        step_requests = step_requests + 1;
        request_cycles.push_back(cycle);
        if (!step_armed)
          error($sformatf("position request for atom %h outside a step", atom));
        else if (preq_data[39:36] != step_stamp)
          error($sformatf("position request for atom %h carries stamp %0d in step %0d", atom, preq_data[39:36],
                          step_stamp));
        else if (!remote_home.exists(int'(atom)))
          error($sformatf("position request for atom %h, which is no remote member of the step", atom));
        else begin
          if (remote_home[int'(atom)] != int'(preq_data[28:20]))
            error($sformatf("position request for atom %h names home %0d, the table says %0d", atom,
                            preq_data[28:20], remote_home[int'(atom)]));
          atom_requests[int'(atom)] = atom_requests.exists(int'(atom)) ? atom_requests[int'(atom)] + 1 : 1;
          if (atom_requests[int'(atom)] > remote_refs[int'(atom)])
            error($sformatf("atom %h requested %0d times in a step whose terms look it up %0d times", atom,
                            atom_requests[int'(atom)], remote_refs[int'(atom)]));
        end
        if (tag_busy[tag])
          error($sformatf("tracker tag %0d requested again while outstanding", tag));
        if (atom_busy.exists(int'(atom)))
          error($sformatf("atom %h requested again while its request is outstanding", atom));
        request_waits.push_back(tag_used[tag] ? int'(cycle - tag_answer_cycle[tag]) : -1);
        if (tag_used[tag]) begin
          reuses = reuses + 1;
          reuse_cycles = reuse_cycles + (cycle - tag_request_cycle[tag]);
          reuse_wait_cycles = reuse_wait_cycles + (cycle - tag_answer_cycle[tag]);
        end
        tag_used[tag] = 1;
        tag_request_cycle[tag] = cycle;
        tag_busy[tag] = 1;
        tag_atom[tag] = atom;
        tag_stamp[tag] = preq_data[39:36];
        atom_busy[int'(atom)] = 1;
        outstanding = outstanding + 1;
        if (outstanding > most_outstanding)
          most_outstanding = outstanding;
      end
      if (presp_valid && presp_ready) begin
        responses = responses + 1;
        step_responses = step_responses + 1;
        tag = presp_data[122:116];
        response_cycle[int'(presp_data[115:96])] = cycle;
        if (tag_busy[tag] && tag_atom[tag] == presp_data[115:96] && tag_stamp[tag] == presp_data[126:123]) begin
          tag_busy[tag] = 0;
          tag_answer_cycle[tag] = cycle;
          atom_busy.delete(int'(tag_atom[tag]));
          outstanding = outstanding - 1;
        end
      end
    end
  end

  // Score dispatched terms
  always @(posedge clk) begin
    int index;
    if (!rst_n) begin
      dispatched = 0;
      dispatch_stall <= 0;
    end else begin
      dispatch_stall <= dispatch_valid && !dispatch_ready ? dispatch_stall + 1 : 0;
      if (dispatch_stall > longest_dispatch_stall)
        longest_dispatch_stall <= dispatch_stall;
      if (dispatch_valid && dispatch_ready) begin
        dispatched = dispatched + 1;
        index = int'(dispatch_data[484:476]);
        last_dispatch_cycle = cycle;
        if (!step_armed)
          error($sformatf("term %0d dispatched outside a step", index));
        else if (index >= step_count)
          error($sformatf("term %0d dispatched beyond the step's count %0d", index, step_count));
        else if (seen[index])
          error($sformatf("term %0d dispatched twice in step %0d", index, step_stamp));
        else begin
          if (dispatch_data !== expected[index])
            error($sformatf("term %0d dispatch word differs (got/want):%s", index,
                            word_difference(dispatch_data, expected[index])));
          seen[index] = 1;
          seen_count = seen_count + 1;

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
            Sched::arm_step(arm_stamp, arm_count, 1);
          end
        end
      end
    end
  end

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

  // Bench procedures
  // Static methods of a class, so that the simulator builds each procedure once and not at
  // every call. They never write a unit input directly.
  class Sched;

    // Set the pins through the module's processes
    static function void drive_rst_n(input logic level);
      rst_n_level = level;
      -> rst_n_drive;
    endfunction

    static function void drive_ring_rst_n(input logic level);
      ring_rst_n_level = level;
      -> ring_rst_n_drive;
    endfunction

    static function void drive_tload(input logic valid, input logic [127:0] data);
      tload_valid_level = valid;
      tload_data_level = data;
      -> tload_drive;
    endfunction

    // Build terms
    static function logic [19:0] local_atom();
      local_counter = local_counter + 1;
      return 20'h8_0000 | 20'(local_counter % 32'h1_0000);
    endfunction

    static function logic [8:0] home_of(input logic [19:0] atom);
      logic [8:0] home;
      home = 9'((int'(atom) * 53 + 7) % 512);
      if (home == node)
        home = home + 9'd1;
      return home;
    endfunction

    // Place the local members first, then the remote ones in the order given, and shuffle
    // the members when asked
    static function logic [127:0] term(input int term_type, input int locals, input logic [19:0] first,
                                       input logic [19:0] second, input logic [19:0] third, input bit shuffle);
      logic [19:0] atoms [4];
      logic [8:0] homes [4];
      logic [19:0] remotes [3];
      logic [19:0] atom_swap;
      logic [8:0] home_swap;
      int members;
      int pick;
      remotes[0] = first;
      remotes[1] = second;
      remotes[2] = third;
      members = term_type == TYPE_BOND ? 2 : term_type == TYPE_ANGLE ? 3 : 4;
      for (int m = 0; m < 4; m++) begin
        atoms[m] = 20'(random32());
        homes[m] = 9'(random32());
      end
      for (int m = 0; m < members; m++)
        if (m < locals) begin
          atoms[m] = local_atom();
          homes[m] = node;
        end else begin
          atoms[m] = remotes[m - locals];
          homes[m] = home_of(atoms[m]);
        end
      if (shuffle)
        for (int m = members - 1; m > 0; m--) begin
          pick = below(m + 1);
          atom_swap = atoms[m];
          home_swap = homes[m];
          atoms[m] = atoms[pick];
          homes[m] = homes[pick];
          atoms[pick] = atom_swap;
          homes[pick] = home_swap;
        end
      return make_entry(term_type, 10'(random32()), atoms, homes);
    endfunction

    static function logic [19:0] atom_at(input int key, input int set);
      return {12'(key), 8'(set)};
    endfunction

    static function logic [127:0] local_term();
      return term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
    endfunction

    // Load staged entries, changing the port at the falling edge
    static task load_table(input int count);
      int unsigned target;
      int unsigned waited;
      int start;
      start = load_pointer;
      @(negedge clk);
      for (int i = 0; i < count; i++) begin
        drive_tload(1, stage[i]);
        target = loads_seen + 1;
        waited = 0;
        while (loads_seen < target) begin
          @(negedge clk);
          waited++;
          if (waited > 3000) begin
            error($sformatf("term load %0d not accepted within 3000 cycles", i));
            drive_tload(0, tload_data_level);
            return;
          end
        end
      end
      drive_tload(0, {random32(), random32(), random32(), random32()});
      if (load_pointer != start + count)
        error($sformatf("load pointer at %0d after loading %0d entries from %0d", load_pointer, count, start));
      $display("  %0d entries loaded from entry %0d", count, start);
    endtask

    // Send one frame, again when the ring loses it
    static task ring_access(input int kind, input int address, input logic [31:0] data,
                            output logic [31:0] header, output logic [31:0] reply);
      bit ok;
      int unsigned sends;
      ok = 0;
      sends = 0;
      while (!ok && sends < 8) begin
        host.transact(kind, address, data, header, reply, ok);
        sends++;
      end
      if (!ok) begin
        error($sformatf("ring frame to register %0d lost %0d times", address, sends));
        header = '0;
        reply = '0;
      end
    endtask

    static task read_register(input int address, output logic [31:0] value, output logic [7:0] status);
      logic [31:0] header;
      ring_access(KIND_READ, address, 32'd0, header, value);
      status = header[7:0];
    endtask

    static task write_register(input int address, input logic [31:0] value, output bit accepted);
      logic [31:0] header;
      logic [31:0] reply;
      ring_access(KIND_WRITE, address, value, header, reply);
      accepted = header[0];
    endtask

    // Snapshot a core register
    static task snap(input int index, output logic [31:0] value);
      bit accepted;
      logic [7:0] status;
      int unsigned polls;
      polls = 0;
      do begin
        if (polls > 0)
          wait_ring_cycles(3);
        write_register(REG_SNAP_SELECT, index, accepted);
        polls++;
      end while (!accepted && polls < 50);
      if (!accepted)
        error("SNAP_SELECT write never accepted");
      polls = 0;
      do begin
        read_register(REG_SNAP_DATA, value, status);
        polls++;
      end while (!status[1] && polls < 200);
      if (!status[1])
        error($sformatf("snapshot of core register %0d never completed", index));
    endtask

    static task read_status(output logic [31:0] value);
      snap(SNAP_STATUS, value);
    endtask

    static task check_status(input bit expect_idle);
      logic [31:0] value;
      read_status(value);
      if (value[4] != last_valid || (last_valid && value[3:0] != last_stamp))
        error($sformatf("STATUS shows stamp %0d valid %b, expected %0d valid %b", value[3:0], value[4], last_stamp,
                        last_valid));
      if (value[15:8] != 8'(applied_writes))
        error($sformatf("STATUS counts %0d applied writes, expected %0d", value[15:8], 8'(applied_writes)));
      if (expect_idle && !value[5])
        error("STATUS does not show idle");
    endtask

    // Post a NODE or STEP write and wait until it has crossed
    static task config_write(input int address, input logic [31:0] value);
      logic [31:0] state_word;
      logic [7:0] status;
      bit accepted;
      int unsigned polls;
      polls = 0;
      do begin
        if (polls > 0)
          wait_ring_cycles(2);
        write_register(address, value, accepted);
        polls++;
      end while (!accepted && polls < 200);
      if (!accepted)
        error($sformatf("write to register %0d never accepted", address));
      posted_writes++;
      polls = 0;
      do begin
        read_register(REG_WRITE_STATE, state_word, status);
        polls++;
      end while (state_word[0] && polls < 500);
      if (state_word[0])
        error("WRITE_STATE still shows a write crossing after 500 reads");
      if (state_word[15:8] != 8'(posted_writes))
        error($sformatf("WRITE_STATE counts %0d posted writes, expected %0d", state_word[15:8], 8'(posted_writes)));
      applied_writes++;
    endtask

    static task set_node(input logic [8:0] value);
      logic [31:0] readback;
      config_write(REG_NODE, value);
      node = value;
      snap(SNAP_NODE, readback);
      if (readback[8:0] != value)
        error($sformatf("NODE reads back %0d after writing %0d", readback[8:0], value));
    endtask

    static task wait_status_bit(input int bit_index, input string what);
      logic [31:0] value;
      int unsigned polls;
      polls = 0;
      do begin
        read_status(value);
        polls++;
      end while (!value[bit_index] && polls < 400);
      if (!value[bit_index])
        error($sformatf("STATUS never showed %0s", what));
    endtask

    // Set up the scoreboard of a step: expected words, local and remote atoms, how often each
    // remote atom is looked up, and the terms that must park. A term parks for certain when one
    // of its remote atoms appears in no earlier entry of the step, because that lookup misses.
    static function void arm_step(input logic [3:0] stamp, input int count, input bit new_number);
      logic [127:0] entry;
      int atom;
      if (new_number)
        step_number = step_number + 1 + below(3);
      memory.step_number = step_number;
      network.step_number = step_number;
      step_stamp = stamp;
      step_count = count;
      seen_count = 0;
      walked_count = 0;
      most_held = 0;
      sure_parked_count = 0;
      last_parked_index = -1;
      local_owner.delete();
      remote_home.delete();
      remote_refs.delete();
      atom_requests.delete();
      request_cycles.delete();
      request_waits.delete();
      response_cycle.delete();
      step_requests = 0;
      step_responses = 0;
      most_outstanding = outstanding;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        seen[i] = 0;
        walked[i] = 0;
        sure_parked[i] = 0;
        first_offer[i] = 0;
        replay_offer[i] = 0;
      end
      local_offers.delete();
      for (int i = 0; i < count; i++) begin
        entry = table_entries[i];
        if (!table_known[i])
          error($sformatf("step walks entry %0d, which was never loaded", i));
        expected[i] = expected_word(entry, i, stamp, step_number);
        for (int m = 0; m < member_count(entry); m++) begin
          atom = int'(entry_atom(entry, m));
          if (member_is_local(entry, m, node))
            local_owner[atom] = i;
          else begin
            if (!remote_refs.exists(atom)) begin
              remote_refs[atom] = 0;
              sure_parked[i] = 1;
            end
            remote_refs[atom] = remote_refs[atom] + 1;
            remote_home[atom] = int'(entry_home(entry, m));
          end
        end
        sure_parked_count += sure_parked[i];
      end
      step_armed = 1;
      step_start_cycle = cycle;
    endfunction

    // Note a step that the unit has started
    static function void step_started(input logic [3:0] stamp, input int count);
      last_valid = 1;
      last_stamp = stamp;
      load_pointer = 0;
      walked_terms += count;
      parked_terms += sure_parked_count;
      for (int i = 0; i < count; i++)
        remote_lookups += remote_members(table_entries[i], node);
    endfunction

    // Post a step start and report whether the unit took it
    static task try_step(input logic [3:0] stamp, input int count, output bit started);
      logic [31:0] value;
      config_write(REG_STEP, {18'd0, 10'(count), stamp});
      read_status(value);
      started = value[4] && value[3:0] == stamp;
      if (value[15:8] != 8'(applied_writes))
        error($sformatf("STATUS counts %0d applied writes, expected %0d", value[15:8], 8'(applied_writes)));
      if (started) begin
        step_started(stamp, count);
        $display("  step stamp %0d started with %0d terms at cycle %0d (%0d must park)", stamp, count, cycle,
                 sure_parked_count);
      end
    endtask

    static task start_step(input logic [3:0] stamp, input int count);
      bit started;
      arm_step(stamp, count, 1);
      try_step(stamp, count, started);
      if (!started)
        error($sformatf("step %0d did not start", stamp));
    endtask

    // Wait for every term of the step; the watchdog stops a step that stalls
    static task wait_terms();
      while (seen_count < step_count)
        @(posedge clk);
    endtask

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
      logic [31:0] value;
      wait_terms();
      wait_status_bit(5, "idle after the step");
      read_status(value);
      if (!value[4] || value[3:0] != step_stamp)
        error($sformatf("STATUS shows stamp %0d valid %b after step %0d", value[3:0], value[4], step_stamp));
      $display("  step stamp %0d done: %0d terms in %0d cycles, at most %0d requests in flight, at most %0d terms held",
               step_stamp, step_count, last_dispatch_cycle - step_start_cycle, most_outstanding, most_held);
      if (most_held > QUEUE_RECORDS + TERM_BUFFERS)
        error($sformatf("%0d terms walked and not dispatched at once, more than %0d records and %0d buffers hold",
                        most_held, QUEUE_RECORDS, TERM_BUFFERS));
      check_requests();
      check_counters();
    endtask

    // Compare the core counters with the transfers seen since the core reset
    static task check_counters();
      int unsigned stale_local;
      int unsigned unsolicited;
      network.hold_responses = 1;
      wait_cycles(6);
      for (int i = 0; i < 12; i++)
        snap(i, counter[i]);
      stale_local = memory.stale_delivered - stale_local_base;
      unsolicited = memory.unsolicited_delivered - unsolicited_base;
      $display("  counters: dispatched %0d lookups %0d hits %0d merges %0d requests %0d parked %0d",
               counter[SNAP_DISPATCHED], counter[SNAP_REMOTE_LOOKUPS], counter[SNAP_CACHE_HITS], counter[SNAP_MERGES],
               counter[SNAP_REQUESTS], counter[SNAP_PARKED]);
      $display("  counters: response drops %0d local drops %0d fills skipped %0d", counter[SNAP_RESP_DROPPED],
               counter[SNAP_LOCAL_DROPPED], counter[SNAP_FILLS_SKIPPED]);
      if (counter[SNAP_DISPATCHED] != dispatched)
        error($sformatf("DISPATCHED is %0d, %0d terms were seen", counter[SNAP_DISPATCHED], dispatched));
      if (counter[SNAP_REQUESTS] != requests)
        error($sformatf("REQUESTS is %0d, %0d requests were seen", counter[SNAP_REQUESTS], requests));
      if (counter[SNAP_REMOTE_LOOKUPS] != remote_lookups)
        error($sformatf("REMOTE_LOOKUPS is %0d, the walked terms hold %0d remote members",
                        counter[SNAP_REMOTE_LOOKUPS], remote_lookups));
      if (counter[SNAP_REMOTE_LOOKUPS] != counter[SNAP_CACHE_HITS] + counter[SNAP_MERGES] + counter[SNAP_REQUESTS])
        error("REMOTE_LOOKUPS differs from CACHE_HITS + MERGES + REQUESTS");
      if (counter[SNAP_PARKED] < parked_terms || counter[SNAP_PARKED] > walked_terms)
        error($sformatf("PARKED is %0d, at least %0d of %0d walked terms had to park", counter[SNAP_PARKED],
                        parked_terms, walked_terms));
      if (counter[SNAP_RESP_DROPPED] != responses - requests)
        error($sformatf("RESP_DROPPED is %0d, %0d responses answered %0d requests", counter[SNAP_RESP_DROPPED],
                        responses, requests));
      if (counter[SNAP_LOCAL_DROPPED] < local_responses - local_reads)
        error($sformatf("LOCAL_DROPPED is %0d, at least %0d responses answered no read", counter[SNAP_LOCAL_DROPPED],
                        local_responses - local_reads));
      if (local_responses - local_reads != stale_local + unsolicited)
        error("local memory answered reads it never accepted");
      network.hold_responses = 0;
    endtask

    // Pulse the core reset; a new epoch starts at every release, power-up included, because the
    // models still answer what the unit took before its reset and those answers are stale
    static task assert_core_reset();
      @(negedge clk);
      drive_rst_n(0);
    endtask

    static task release_core_reset();
      @(negedge clk);
      drive_rst_n(1);
      memory.epoch = memory.epoch + 1;
      network.epoch = network.epoch + 1;
      step_armed = 0;
      last_valid = 0;
      applied_writes = 0;
      remote_lookups = 0;
      walked_terms = 0;
      parked_terms = 0;
      stale_local_base = memory.stale_delivered;
      unsolicited_base = memory.unsolicited_delivered;
    endtask

    // Bring the unit up from power-on
    static task power_up();
      logic [31:0] value;
      logic [7:0] status;
      drive_rst_n(0);
      drive_ring_rst_n(0);
      repeat (6) @(negedge ring_clk);
      drive_ring_rst_n(1);
      repeat (19) @(negedge clk);
      release_core_reset();
      wait_ring_cycles(2);
      read_register(REG_IDENT, value, status);
      if (value != 32'h4254_0001 || !status[0])
        error($sformatf("IDENT reads %h status %h", value, status));
      wait_status_bit(6, "the tag sweep done after power-up");
      snap(SNAP_NODE, value);
      node = value[8:0];
      check_status(1);
      $display("  unit up at cycle %0d", cycle);
    endtask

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

    // Move the response of a requested atom to a cycle of the bench's choice
    static function bit set_due(input logic [19:0] atom, input int unsigned due);
      foreach (network.flight[i])
        if (network.flight[i].atom == atom && !network.flight[i].bad && network.flight[i].epoch == network.epoch) begin
          network.flight[i].due = due;
          return 1;
        end
      return 0;
    endfunction

    // Move a held response once its request is in the network, and not into the past
    static function bit move_response(input logic [19:0] atom, input int unsigned due);
      return set_due(atom, due > network.cycle + 1 ? due : network.cycle + 1);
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
        $display("FIGURE remote_miss_interval_shared %0.2f", measured);
        request_spread(quarter, 3 * quarter);
        if (measured > SHARED_INTERVAL_BAR)
          error($sformatf("remote-miss interval with shared atoms %0.3f cycles, above %0.2f", measured,
                          SHARED_INTERVAL_BAR));
      end else begin
        measured = interval(255, 1279);
        $display("  unique misses: %0d requests, %0.3f cycles each between requests 256 and 1280, the bar is %0.2f",
                 request_cycles.size(), measured, MISS_INTERVAL_BAR);
        $display("FIGURE remote_miss_interval %0.2f", measured);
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
        $display("FIGURE remote_miss_interval_slow_atoms %0.2f", measured);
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

  // Choose and run the test
  initial begin
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tracker_starve";
    void'($value$plusargs("seed=%d", seed));
    state = seed * 32'h2545_f491 + 32'h1f12_3bb5;
    if (state == 0)
      state = 1;
    memory.seed(seed + 101);
    network.seed(seed + 211);
    sink.seed(seed + 307);
    host.seed(seed + 401);
    cycle = 0;
    progress_count = 0;
    progress_cycle = 0;
    cycle_limit = test_name == "merge_offer" || test_name == "sustained" ? 150000 : 60000;
    errors = 0;
    finished = 0;
    node = 0;
    load_pointer = 0;
    loads_seen = 0;
    last_load_cycle = 0;
    applied_writes = 0;
    posted_writes = 0;
    last_valid = 0;
    last_stamp = 0;
    step_armed = 0;
    step_stamp = 0;
    step_count = 0;
    step_number = 200;
    step_start_cycle = 0;
    seen_count = 0;
    walked_count = 0;
    most_held = 0;
    sure_parked_count = 0;
    last_parked_index = -1;
    last_dispatch_cycle = 0;
    step_requests = 0;
    step_responses = 0;
    most_outstanding = 0;
    exact_requests = 0;
    dispatched = 0;
    requests = 0;
    responses = 0;
    local_reads = 0;
    local_responses = 0;
    remote_lookups = 0;
    walked_terms = 0;
    parked_terms = 0;
    stale_local_base = 0;
    unsolicited_base = 0;
    reuse_cycles = 0;
    reuse_wait_cycles = 0;
    reuses = 0;
    outstanding = 0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    first_presp_ready = 0;
    first_tload_ready = 0;
    first_cycle_response = 0;
    lrd_req_waiting = 0;
    arm_on_last = 0;
    arm_stamp = 0;
    arm_count = 0;
    last_old_dispatch = 0;
    dispatch_stalls = 0;
    stretch_left = 0;
    dispatch_stall = 0;
    longest_dispatch_stall = 0;
    local_counter = 0;
    for (int i = 0; i < 12; i++)
      counter[i] = '0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_entries[i] = '0;
      table_known[i] = 0;
      expected[i] = '0;
      seen[i] = 0;
      walked[i] = 0;
      sure_parked[i] = 0;
      first_offer[i] = 0;
      replay_offer[i] = 0;
      stage[i] = '0;
    end
    for (int i = 0; i < 128; i++) begin
      tag_busy[i] = 0;
      tag_atom[i] = '0;
      tag_stamp[i] = '0;
      tag_used[i] = 0;
      tag_request_cycle[i] = 0;
      tag_answer_cycle[i] = 0;
    end
    rst_n_level = 0;
    ring_rst_n_level = 0;
    tload_valid_level = 0;
    tload_data_level = '0;
    rst_n = 0;
    ring_rst_n = 0;
    tload_valid = 0;
    tload_data = '0;
    scan_en = 0;
    scan_in = '0;
    scan_ring_in = 0;
    $display("  test %0s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    Sched::power_up();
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
  end

endmodule
