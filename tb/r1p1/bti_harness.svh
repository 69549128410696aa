// Scheduling and victim tester harness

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

  real period_ns;

  // Set by run() to start the clocks, cleared when its test has passed
  bit running = 0;
  bit clk_stopped = 0;
  bit ring_clk_stopped = 0;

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
  int unsigned stall_limit;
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
  int want_requests [int];
  int unsigned step_requests;
  int unsigned step_responses;
  int unsigned request_cycles [$];
  int request_waits [$];
  int unsigned most_outstanding;
  int unsigned response_cycle [int];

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
  bit lrd_req_waiting;

  // Term building
  logic [127:0] stage [TABLE_ENTRIES];
  int unsigned local_counter;

  // Clocks, from the time at which run() starts them, stopped low once the
  // test has passed; the ring phase comes from the run's seed
  initial begin
    clk = 0;
    wait (running);
    do
      #(period_ns / 2.0) clk = ~clk;
    while (running || clk);
    clk_stopped = 1;
  end

  initial begin
    ring_clk = 0;
    wait (running);
    #(0.61 + real'(seed % 5) * 1.7);
    do
      #5.0 ring_clk = ~ring_clk;
    while (running || ring_clk);
    ring_clk_stopped = 1;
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
      $display("  test %0s passed", test_name);
    else begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // End a passed test: stop the clocks low and wait until they have stopped
  task automatic stop_clocks();
    running = 0;
    wait (clk_stopped && ring_clk_stopped);
  endtask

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
    end else if (cycle - progress_cycle > stall_limit) begin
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
    end else if (dispatch_valid && dispatch_ready) begin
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

        // Pass the term to term_seen(), which each bench defines
        term_seen(index);
      end
    end
  end

  // Take the test and seed from the top, seed the models and clear the run state
  task automatic set_up_run(input string name, input int unsigned run_seed);
    test_name = name;
    seed = run_seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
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
    errors = 0;
    finished = 0;
    node = 0;
    load_pointer = 0;
    loads_seen = 0;
    applied_writes = 0;
    posted_writes = 0;
    last_valid = 0;
    last_stamp = 0;
    step_armed = 0;
    step_stamp = 0;
    step_count = 0;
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
    lrd_req_waiting = 0;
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
    running = 1;
  endtask

  // Bench procedures
  // Static methods of a class, so that the simulator builds each procedure once and not at
  // every call. They never write a unit input directly. Each bench extends the class with
  // its own checks and runs.
  class Harness;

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
                                       input logic [19:0] second, input logic [19:0] third, input bit shuffle = 0);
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
      want_requests.delete();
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

    // Wait for the last term and for idle, and check the stamp
    static task close_step();
      logic [31:0] value;
      wait_terms();
      wait_status_bit(5, "idle after the step");
      read_status(value);
      if (!value[4] || value[3:0] != step_stamp)
        error($sformatf("STATUS shows stamp %0d valid %b after step %0d", value[3:0], value[4], step_stamp));
    endtask

    // Compare the core counters with the transfers seen since the core reset
    static task check_counters();
      network.hold_responses = 1;
      wait_cycles(6);
      for (int i = 0; i < 12; i++)
        snap(i, counter[i]);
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

    // Move the response of a requested atom to a cycle of the bench's choice, not into the past
    static function bit move_response(input logic [19:0] atom, input int unsigned due);
      foreach (network.flight[i])
        if (network.flight[i].atom == atom && !network.flight[i].bad && network.flight[i].epoch == network.epoch) begin
          network.flight[i].due = due > network.cycle + 1 ? due : network.cycle + 1;
          return 1;
        end
      return 0;
    endfunction

  endclass
