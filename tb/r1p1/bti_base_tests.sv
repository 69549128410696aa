// Release 1.0 bench tests as a tester

`timescale 1ns/1ps

module bti_base_tests (
`include "bti_tester_pins.svh"
);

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
  localparam int SNAP_TERM_COUNT = 2;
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

  localparam logic [31:0] IDENT_VALUE = 32'h4254_0001;

  // Cycles of clk after which a reset pin change has taken effect
  localparam int CORE_RESET_SETTLE = 6;

  real period_ns;
  real ring_offset_ns;

  // Set by run() to start the clocks, cleared when its test has passed
  bit running = 0;
  bit clk_stopped = 0;
  bit ring_clk_stopped = 0;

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

  // Drive the resets and the term-load port
  // The class sets these variables and triggers the pin's event, and the processes below
  // copy them to the pins in the same time step. No class method writes a unit input,
  // because the simulator does not re-evaluate its clock-gate logic after such a write,
  // and in the final netlist that logic includes the gate in front of the load register.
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
  int unsigned errors;
  bit finished;

  // What the bench believes the core holds
  logic [8:0] node;
  logic [127:0] table_entries [TABLE_ENTRIES];
  bit table_known [TABLE_ENTRIES];
  int load_pointer;
  int unsigned applied_writes;
  int unsigned posted_writes;
  bit last_valid;
  logic [3:0] last_stamp;

  // Step under check
  bit step_armed;
  logic [3:0] step_stamp;
  int step_count;
  int unsigned step_number;
  logic [511:0] expected [TABLE_ENTRIES];
  bit seen [TABLE_ENTRIES];
  int seen_count;
  int unsigned last_dispatch_cycle;
  int unsigned step_start_cycle;
  bit local_atoms [int];
  int remote_homes [int];

  // Events since the core reset pin last rose
  int unsigned dispatched;
  int unsigned requests;
  int unsigned responses;
  int unsigned local_reads;
  int unsigned local_responses;
  int unsigned remote_lookups;
  int unsigned walked_terms;
  int unsigned stale_local_base;
  int unsigned unsolicited_base;

  // Requests still in the network
  bit tag_busy [128];
  logic [19:0] tag_atom [128];
  logic [3:0] tag_stamp [128];
  bit atom_busy [int];
  bit tag_used [128];
  int unsigned tag_cycle [128];
  int unsigned tag_answer [128];
  longint unsigned tag_reuse_cycles;
  longint unsigned tag_wait_cycles;
  int unsigned tag_reuses;
  int unsigned most_outstanding;
  int unsigned outstanding;

  // Timing records
  int unsigned first_local_offer [int];
  int unsigned dispatch_offer [TABLE_ENTRIES];
  int unsigned dispatch_order [$];
  int unsigned request_cycles [$];
  bit lrd_req_waiting;
  bit dispatch_waiting;
  int unsigned dispatch_offer_start;

  // Reset tracking
  int unsigned core_low_cycles;
  int unsigned core_rise_cycle;
  int unsigned lrd_resp_ready_rise;
  int unsigned presp_ready_rise;
  int unsigned tload_ready_rise;
  bit after_core_reset;
  realtime core_fall_time;
  realtime core_rise_time;

  // Term building
  logic [127:0] stage [TABLE_ENTRIES];
  int unsigned local_counter;
  bit tload_noise;
  int unsigned loads_seen;
  int unsigned last_load_cycle;

  // Clocks, from the time at which run() starts them, stopped low once the
  // test has passed
  initial begin
    clk = 0;
    wait (running);
    do
      #(period_ns / 2.0) clk = ~clk;
    while (running || clk);
    clk_stopped = 1;
  end

  // The ring phase comes from the seed, as run() sets it
  initial begin
    ring_clk = 0;
    wait (running);
    #(ring_offset_ns);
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

  // Report, and stop the whole run at the first failed test
  function automatic void finish_bench();
    int unsigned total;
    if (finished)
      return;
    finished = 1;
    total = errors + host.errors + preq_check.errors + lrd_req_check.errors + dispatch_check.errors;
    $display("  %0d cycles of clk, %0d errors", cycle, total);
    if (total == 0)
      $display("  test %0s passed", test_name);
    else begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void error(input string text);
    errors++;
    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $time);
  endfunction

  function automatic void figure(input string name, input real value);
    $display("FIGURE %s %0.2f", name, value);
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
    if (errors + host.errors + preq_check.errors + lrd_req_check.errors + dispatch_check.errors >= 20)
      finish_bench();
  end

  // Check ports around a core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_cycles <= core_low_cycles + 1;
      after_core_reset <= 1;
      lrd_resp_ready_rise <= 0;
      presp_ready_rise <= 0;
      tload_ready_rise <= 0;
      if (core_low_cycles >= CORE_RESET_SETTLE) begin
        if (tload_ready !== 1'b0 || presp_ready !== 1'b0 || lrd_resp_ready !== 1'b0)
          error($sformatf("a ready is not low during core reset (tload %b presp %b lrd_resp %b)",
                          tload_ready, presp_ready, lrd_resp_ready));
        if (preq_valid !== 1'b0 || lrd_req_valid !== 1'b0 || dispatch_valid !== 1'b0)
          error($sformatf("a valid is not low during core reset (preq %b lrd_req %b dispatch %b)",
                          preq_valid, lrd_req_valid, dispatch_valid));
      end
    end else begin
      if (core_low_cycles != 0)
        core_rise_cycle <= cycle;
      core_low_cycles <= 0;
      if ($isunknown({tload_ready, presp_ready, lrd_resp_ready, preq_valid, lrd_req_valid, dispatch_valid}))
        error("a control output is unknown after reset");
      if (after_core_reset) begin
        if (lrd_resp_ready && lrd_resp_ready_rise == 0)
          lrd_resp_ready_rise <= cycle;
        if (lrd_resp_ready_rise == 0 && cycle == core_rise_cycle + CORE_RESET_SETTLE + 1 && core_rise_cycle != 0)
          error("lrd_resp_ready still low six cycles after rst_n rose");
        if (presp_ready && presp_ready_rise == 0)
          presp_ready_rise <= cycle;
        if (tload_ready && tload_ready_rise == 0)
          tload_ready_rise <= cycle;
        if (lrd_resp_ready_rise != 0 && !lrd_resp_ready)
          error("lrd_resp_ready fell out of reset");
        if (lrd_resp_ready_rise != 0 && cycle == lrd_resp_ready_rise + 3) begin
          if (presp_ready_rise == 0 || presp_ready_rise + 2 < lrd_resp_ready_rise
              || presp_ready_rise > lrd_resp_ready_rise + 2)
            error("presp_ready and lrd_resp_ready did not rise together after core reset");
          $display("  core answers %0d cycles after rst_n rises", lrd_resp_ready_rise - core_rise_cycle);
        end
        if (lrd_resp_ready_rise != 0 && cycle == lrd_resp_ready_rise + 8) begin
          if (tload_ready_rise == 0 && load_pointer < TABLE_ENTRIES)
            error("tload_ready is not high after core reset with the table not full");
          after_core_reset <= 0;
        end
      end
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

  // Check local reads
  always @(posedge clk) begin
    if (!rst_n) begin
      lrd_req_waiting <= 0;
      local_reads = 0;
      local_responses = 0;
    end else begin
      if (lrd_req_valid && !lrd_req_waiting) begin
        if (!first_local_offer.exists(int'(lrd_req_data)))
          first_local_offer[int'(lrd_req_data)] = cycle;
      end
      if (lrd_req_valid && lrd_req_ready) begin
        local_reads = local_reads + 1;
        if (!step_armed)
          error($sformatf("local read of atom %h outside a step", lrd_req_data));
        else if (!local_atoms.exists(int'(lrd_req_data)))
          error($sformatf("local read of atom %h, which is no local member of the step", lrd_req_data));
      end
      if (lrd_resp_valid && lrd_resp_ready)
        local_responses = local_responses + 1;
      lrd_req_waiting <= lrd_req_valid && !lrd_req_ready;
    end
  end

  // Check position requests and follow responses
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
        request_cycles.push_back(cycle);
        if (!step_armed)
          error($sformatf("position request for atom %h outside a step", atom));
        else begin
          if (preq_data[39:36] != step_stamp)
            error($sformatf("position request for atom %h carries stamp %0d in step %0d", atom,
                            preq_data[39:36], step_stamp));
          if (!remote_homes.exists(int'(atom)))
            error($sformatf("position request for atom %h, which is no remote member of the step", atom));
          else if (remote_homes[int'(atom)] != int'(preq_data[28:20]))
            error($sformatf("position request for atom %h names home %0d, the table says %0d", atom,
                            preq_data[28:20], remote_homes[int'(atom)]));
        end
        if (tag_busy[tag])
          error($sformatf("tracker tag %0d requested again while outstanding", tag));
        if (atom_busy.exists(int'(atom)))
          error($sformatf("atom %h requested again while its request is outstanding", atom));
        if (tag_used[tag]) begin
          tag_reuses = tag_reuses + 1;
          tag_reuse_cycles = tag_reuse_cycles + (cycle - tag_cycle[tag]);
          tag_wait_cycles = tag_wait_cycles + (cycle - tag_answer[tag]);
        end
        tag_used[tag] = 1;
        tag_cycle[tag] = cycle;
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
        tag = presp_data[122:116];
        if (tag_busy[tag] && tag_atom[tag] == presp_data[115:96] && tag_stamp[tag] == presp_data[126:123]) begin
          tag_answer[tag] = cycle;
          tag_busy[tag] = 0;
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
      dispatch_waiting <= 0;
    end else begin
      if (dispatch_valid && !dispatch_waiting)
        dispatch_offer_start = cycle;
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
          dispatch_offer[index] = dispatch_offer_start;
          dispatch_order.push_back(index);
        end
      end
      dispatch_waiting <= dispatch_valid && !dispatch_ready;
    end
  end

  // Bench procedures
  // They are static methods of a class so that the simulator compiles each
  // once instead of expanding it at every call.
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
    static function logic [19:0] new_local_atom();
      local_counter = local_counter + 1;
      return 20'h8_0000 | 20'(local_counter % 32'h1_0000);
    endfunction

    static function logic [8:0] remote_home(input logic [19:0] atom);
      logic [8:0] home;
      home = 9'((int'(atom) * 37 + 11) % 512);
      if (home == node)
        home = home + 9'd1;
      return home;
    endfunction

    // Place local members first in the list, then shuffle unless asked not to
    static function logic [127:0] build_term(input int term_type, input int locals, input logic [19:0] remote0,
                                                input logic [19:0] remote1, input logic [19:0] remote2,
                                                input bit shuffle);
      logic [19:0] atoms [4];
      logic [8:0] homes [4];
      logic [19:0] remotes [3];
      logic [19:0] swap_atom;
      logic [8:0] swap_home;
      int count;
      int pick;
      remotes[0] = remote0;
      remotes[1] = remote1;
      remotes[2] = remote2;
      count = term_type == 0 ? 2 : term_type == 1 ? 3 : 4;
      for (int m = 0; m < 4; m++) begin
        atoms[m] = 20'(random32());
        homes[m] = 9'(random32());
      end
      for (int m = 0; m < count; m++) begin
        if (m < locals) begin
          atoms[m] = new_local_atom();
          homes[m] = node;
        end else begin
          atoms[m] = remotes[m - locals];
          homes[m] = remote_home(atoms[m]);
        end
      end
      if (shuffle)
        for (int m = count - 1; m > 0; m--) begin
          pick = below(m + 1);
          swap_atom = atoms[m];
          swap_home = homes[m];
          atoms[m] = atoms[pick];
          homes[m] = homes[pick];
          atoms[pick] = swap_atom;
          homes[pick] = swap_home;
        end
      return make_entry(term_type, 10'(random32()), atoms, homes);
    endfunction

    // Pick a term of random type and sharing from a pool of remote atoms
    static function logic [127:0] random_term(input int unsigned pool_base, input int unsigned pool_size,
                                                 input int unsigned local_only_percent);
      int term_type;
      int count;
      int locals;
      logic [19:0] remotes [3];
      term_type = below(4);
      count = term_type == 0 ? 2 : term_type == 1 ? 3 : 4;
      locals = 1 + below(count);
      if (below(100) < local_only_percent)
        locals = count;
      for (int i = 0; i < 3; i++)
        remotes[i] = 20'(pool_base + below(pool_size));
      if (remotes[1] == remotes[0])
        remotes[1] = 20'(pool_base + (remotes[0] - pool_base + 1) % pool_size);
      if (remotes[2] == remotes[0] || remotes[2] == remotes[1])
        remotes[2] = 20'(pool_base + (remotes[1] - pool_base + 1) % pool_size);
      if (remotes[2] == remotes[0])
        remotes[2] = 20'(pool_base + (remotes[0] - pool_base + 2) % pool_size);
      return build_term(term_type, locals, remotes[0], remotes[1], remotes[2], 1);
    endfunction

    // Load staged entries through the term-load port
    // Inputs change at the falling edge of clk, so the unit samples them a half
    // cycle later whatever the order of events at the rising edge.
    static task load_table(input int count);
      int unsigned waited;
      int unsigned target;
      int start;
      start = load_pointer;
      @(negedge clk);
      for (int i = 0; i < count; i++) begin
        if (tload_noise && below(4) == 0) begin
          drive_tload(0, tload_data_level);
          repeat (1 + below(3)) @(negedge clk);
        end
        drive_tload(1, stage[i]);
        target = loads_seen + 1;
        waited = 0;
        while (loads_seen < target) begin
          @(negedge clk);
          waited++;
          if (waited > 2000) begin
            error($sformatf("term load %0d not accepted within 2000 cycles", i));
            drive_tload(0, tload_data_level);
            return;
          end
          if (loads_seen < target && tload_noise && below(8) == 0) begin
            drive_tload(0, {random32(), random32(), random32(), random32()});
            @(negedge clk);
            drive_tload(1, stage[i]);
          end
        end
      end
      drive_tload(0, {random32(), random32(), random32(), random32()});
      if (load_pointer != start + count)
        error($sformatf("load pointer at %0d after loading %0d entries from %0d", load_pointer, count, start));
    endtask

    // Send one frame, repeating it when the ring loses it
    static task ring_access(input int kind, input int address, input logic [31:0] data,
                               output logic [31:0] header, output logic [31:0] reply);
      bit ok;
      int unsigned losses;
      int unsigned sends;
      ok = 0;
      losses = 0;
      sends = 0;

      // Count no loss while the station may still be out of frame after a ring reset,
      // because back-to-back frames keep it there until the next empty slot.
      while (!ok && losses < 3 && sends < 12) begin
        host.transact(kind, address, data, header, reply, ok);
        sends++;
        if (!ok && !host.resync)
          losses++;
      end
      if (!ok) begin
        error($sformatf("ring frame to register %0d was lost %0d times", address, sends));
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

    // Take a snapshot of a core register
    static task snap(input int index, output logic [31:0] value);
      bit accepted;
      logic [7:0] status;
      int unsigned polls;
      polls = 0;
      do begin
        if (polls > 0)
          wait_ring_cycles(4);
        write_register(REG_SNAP_SELECT, index, accepted);
        polls++;
      end while (!accepted && polls < 50);
      if (!accepted)
        error("SNAP_SELECT write never accepted");
      polls = 0;
      do begin
        read_register(REG_SNAP_DATA, value, status);
        if (!status[0])
          error("SNAP_DATA read not accepted");
        polls++;
      end while (!status[1] && polls < 200);
      if (!status[1])
        error($sformatf("snapshot of core register %0d never completed", index));
    endtask

    // Read STATUS and compare it with what the bench expects
    static task read_status(output logic [31:0] value);
      snap(SNAP_STATUS, value);
    endtask

    static task check_status(input bit expect_idle);
      logic [31:0] value;
      read_status(value);
      if (value[4] != last_valid || (last_valid && value[3:0] != last_stamp))
        error($sformatf("STATUS shows stamp %0d valid %b, expected %0d valid %b", value[3:0], value[4],
                        last_stamp, last_valid));
      if (value[15:8] != 8'(applied_writes))
        error($sformatf("STATUS counts %0d applied writes, expected %0d", value[15:8], 8'(applied_writes)));
      if (expect_idle && !value[5])
        error("STATUS does not show idle");
    endtask

    // Post a NODE or STEP write and wait until it has crossed
    static task wait_crossing();
      logic [31:0] value;
      logic [7:0] status;
      int unsigned polls;
      polls = 0;
      do begin
        read_register(REG_WRITE_STATE, value, status);
        polls++;
      end while (value[0] && polls < 500);
      if (value[0])
        error("WRITE_STATE still shows a write crossing after 500 reads");
      if (value[15:8] != 8'(posted_writes))
        error($sformatf("WRITE_STATE counts %0d posted writes, expected %0d", value[15:8], 8'(posted_writes)));
    endtask

    static task post_write(input int address, input logic [31:0] value);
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
    endtask

    static task config_write(input int address, input logic [31:0] value);
      post_write(address, value);
      wait_crossing();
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

    static task wait_sweep();
      logic [31:0] value;
      int unsigned polls;
      polls = 0;
      do begin
        read_status(value);
        polls++;
      end while (!value[6] && polls < 100);
      if (!value[6])
        error("tag sweep never done after core reset");
    endtask

    // Set up the scoreboard for a step
    static task arm_step(input logic [3:0] stamp, input int count, input bit new_number);
      logic [127:0] entry;
      if (new_number)
        step_number = step_number + 1 + below(3);
      memory.step_number = step_number;
      network.step_number = step_number;
      step_stamp = stamp;
      step_count = count;
      seen_count = 0;
      local_atoms.delete();
      remote_homes.delete();
      first_local_offer.delete();
      dispatch_order.delete();
      request_cycles.delete();
      for (int i = 0; i < TABLE_ENTRIES; i++)
        seen[i] = 0;
      for (int i = 0; i < count; i++) begin
        entry = table_entries[i];
        if (!table_known[i])
          error($sformatf("step walks entry %0d, which was never loaded", i));
        expected[i] = expected_word(entry, i, stamp, step_number);
        for (int m = 0; m < member_count(entry); m++)
          if (member_is_local(entry, m, node))
            local_atoms[int'(entry_atom(entry, m))] = 1;
          else
            remote_homes[int'(entry_atom(entry, m))] = int'(entry_home(entry, m));
      end
      step_armed = 1;
      step_start_cycle = cycle;
    endtask

    static function int unsigned count_remote(input int count);
      int unsigned total;
      total = 0;
      for (int i = 0; i < count; i++)
        total += remote_members(table_entries[i], node);
      return total;
    endfunction

    // Note a step the unit has started
    static function void step_started(input logic [3:0] stamp, input int count);
      last_valid = 1;
      last_stamp = stamp;
      load_pointer = 0;
      remote_lookups += count_remote(count);
      walked_terms += count;
    endfunction

    // Start a step that the unit must take
    static task start_step(input logic [3:0] stamp, input int count);
      logic [31:0] value;
      arm_step(stamp, count, 1);
      config_write(REG_STEP, {18'd0, 10'(count), stamp});
      step_started(stamp, count);
      read_status(value);
      if (!value[4] || value[3:0] != stamp)
        error($sformatf("step %0d did not start: STATUS %h", stamp, value));
      if (value[15:8] != 8'(applied_writes))
        error($sformatf("STATUS counts %0d applied writes, expected %0d", value[15:8], 8'(applied_writes)));
      $display("  step stamp %0d started with %0d terms at cycle %0d", stamp, count, cycle);
    endtask

    // Send a step start that the unit must ignore
    static task ignored_step(input logic [3:0] stamp, input int count);
      config_write(REG_STEP, {18'd0, 10'(count), stamp});
      check_status(0);
      $display("  step start with stamp %0d ignored as expected", stamp);
    endtask

    // Wait for every term, then for idle
    static task finish_step(input bit counters);
      logic [31:0] value;
      int unsigned quiet;
      int last_seen;
      int unsigned polls;
      quiet = 0;
      last_seen = seen_count;
      while (seen_count < step_count) begin
        @(posedge clk);
        quiet = seen_count == last_seen ? quiet + 1 : 0;
        last_seen = seen_count;
        if (quiet > 30000) begin
          error($sformatf("step %0d stalled with %0d of %0d terms dispatched (%0d requests in the network)",
                          step_stamp, seen_count, step_count, outstanding));
          finish_bench();
        end
      end
      polls = 0;
      do begin
        read_status(value);
        polls++;
      end while (!value[5] && polls < 200);
      if (!value[5])
        error("unit never idle after its step");
      if (!value[4] || value[3:0] != step_stamp)
        error($sformatf("STATUS shows stamp %0d valid %b after step %0d", value[3:0], value[4], step_stamp));
      $display("  step stamp %0d done: %0d terms in %0d cycles, %0d requests, at most %0d in flight", step_stamp,
               step_count, last_dispatch_cycle - step_start_cycle, request_cycles.size(), most_outstanding);
      if (counters)
        check_counters(1);
    endtask

    // Compare the core counters with the bench's own counts
    static task check_counters(input bit exact_drops);
      logic [31:0] value [12];
      logic [31:0] extra;
      int unsigned stale_local;
      int unsigned unsolicited;
      network.hold_responses = 1;
      wait_cycles(4);
      for (int i = 0; i < 12; i++)
        snap(i, value[i]);
      snap(12 + below(4), extra);
      if (extra != 0)
        error($sformatf("snapshot of an unused index reads %h", extra));
      stale_local = memory.stale_delivered - stale_local_base;
      unsolicited = memory.unsolicited_delivered - unsolicited_base;
      $display("  counters: dispatched %0d lookups %0d hits %0d merges %0d requests %0d parked %0d", value[3],
               value[4], value[5], value[6], value[7], value[8]);
      $display("  counters: response drops %0d local drops %0d fills skipped %0d", value[9], value[10], value[11]);
      if (value[SNAP_DISPATCHED] != dispatched)
        error($sformatf("DISPATCHED is %0d, %0d terms were seen", value[SNAP_DISPATCHED], dispatched));
      if (value[SNAP_REQUESTS] != requests)
        error($sformatf("REQUESTS is %0d, %0d requests were seen", value[SNAP_REQUESTS], requests));
      if (value[SNAP_REMOTE_LOOKUPS] != remote_lookups)
        error($sformatf("REMOTE_LOOKUPS is %0d, the walked terms hold %0d remote members",
                        value[SNAP_REMOTE_LOOKUPS], remote_lookups));
      if (value[SNAP_REMOTE_LOOKUPS] != value[SNAP_CACHE_HITS] + value[SNAP_MERGES] + value[SNAP_REQUESTS])
        error("REMOTE_LOOKUPS differs from CACHE_HITS + MERGES + REQUESTS");
      if (value[SNAP_PARKED] > walked_terms)
        error($sformatf("PARKED is %0d, only %0d terms were walked", value[SNAP_PARKED], walked_terms));
      if (exact_drops && value[SNAP_RESP_DROPPED] != responses - requests)
        error($sformatf("RESP_DROPPED is %0d, %0d responses answered %0d requests", value[SNAP_RESP_DROPPED],
                        responses, requests));
      if (value[SNAP_LOCAL_DROPPED] < local_responses - local_reads)
        error($sformatf("LOCAL_DROPPED is %0d, at least %0d responses answered no read",
                        value[SNAP_LOCAL_DROPPED], local_responses - local_reads));
      if (value[SNAP_PARKED] == 0 && value[SNAP_LOCAL_DROPPED] != local_responses - local_reads)
        error($sformatf("LOCAL_DROPPED is %0d with nothing parked, %0d responses answered no read",
                        value[SNAP_LOCAL_DROPPED], local_responses - local_reads));
      if (local_responses - local_reads != stale_local + unsolicited)
        error("local memory answered reads it never accepted");
      network.hold_responses = 0;
    endtask

    // Pulse the core reset
    static task assert_core_reset();
      @(negedge clk);
      drive_rst_n(0);
      core_fall_time = $realtime;
    endtask

    // Start a new epoch at every release, power-up included, because the models answer
    // reads and requests that the unit took before its reset acted, and those count as stale
    static task release_core_reset();
      @(negedge clk);
      drive_rst_n(1);
      core_rise_time = $realtime;
      memory.epoch = memory.epoch + 1;
      network.epoch = network.epoch + 1;
      step_armed = 0;
      last_valid = 0;
      applied_writes = 0;
      remote_lookups = 0;
      walked_terms = 0;
      stale_local_base = memory.stale_delivered;
      unsolicited_base = memory.unsolicited_delivered;
    endtask

    static task core_reset(input int unsigned low);
      assert_core_reset();
      repeat (low - 1) @(negedge clk);
      release_core_reset();
      $display("  core reset for %0d cycles at cycle %0d", low, cycle);
    endtask

    static task ring_reset(input int unsigned low);
      @(negedge ring_clk);
      drive_ring_rst_n(0);
      repeat (low) @(negedge ring_clk);
      drive_ring_rst_n(1);
      posted_writes = 0;
      $display("  ring reset for %0d ring cycles at cycle %0d", low, cycle);
    endtask

    // Check ring registers that need no core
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

    // Bring the unit up from power-on
    static task power_up();
      logic [31:0] value;
      drive_rst_n(0);
      drive_ring_rst_n(0);
      repeat (6) @(negedge ring_clk);
      drive_ring_rst_n(1);
      repeat (19) @(negedge clk);
      release_core_reset();
      wait_ring_cycles(2);
      check_ring_registers();
      wait_sweep();
      snap(SNAP_NODE, value);
      $display("  NODE after power-up is %0d", value[8:0]);
      node = value[8:0];
      check_status(1);
    endtask

    // Tests

    // Sustained remote misses at the network's round trip
    static task test_workload();
      int unsigned interval_start;
      int unsigned tags;
      int unsigned shared_base;
      real interval;
      memory.configure(2, 2, 100, 0);
      network.configure(400, 400, 0, 100, 0);
      set_node(9'h0a5);

      // Every remote member misses
      for (int i = 0; i < TABLE_ENTRIES; i++)
        stage[i] = build_term(TYPE_DIHEDRAL, 1, 20'(3 * i + 1), 20'(3 * i + 2), 20'(3 * i + 3), 1);
      load_table(TABLE_ENTRIES);
      start_step(4'd1, TABLE_ENTRIES);
      finish_step(1);

      // Every term parked, so they leave in table order
      for (int k = 1; k < dispatch_order.size(); k++)
        if (dispatch_order[k] < dispatch_order[k - 1]) begin
          error($sformatf("parked term %0d dispatched after term %0d", dispatch_order[k], dispatch_order[k - 1]));
          break;
        end
      interval = real'(request_cycles[1279] - request_cycles[255]) / 1024.0;
      $display("  unique misses: %0d requests, %0.2f cycles each between requests 256 and 1280",
               request_cycles.size(), interval);
      tags = 0;
      for (int i = 0; i < 128; i++)
        tags += tag_used[i];
      $display("  %0d tracker tags seen, each requested again %0.1f cycles after its last request and %0.1f after its response on average",
               tags, real'(tag_reuse_cycles) / real'(tag_reuses), real'(tag_wait_cycles) / real'(tag_reuses));
      figure("remote_miss_interval", interval);

      // Each remote atom is shared by three terms close together
      shared_base = 20'h0_4000;
      for (int i = 0; i < TABLE_ENTRIES; i++)
        stage[i] = build_term(TYPE_DIHEDRAL, 1, 20'(shared_base + i), 20'(shared_base + i + 5),
                              20'(shared_base + i + 11), 1);
      load_table(TABLE_ENTRIES);
      start_step(4'd2, TABLE_ENTRIES);
      finish_step(1);
      interval_start = request_cycles.size() / 4;
      interval = real'(request_cycles[3 * interval_start] - request_cycles[interval_start])
                 / real'(2 * interval_start);
      $display("  shared atoms: %0d requests, %0.2f cycles each", request_cycles.size(), interval);
      figure("remote_miss_interval_shared", interval);
    endtask

    // Resident streams for the interval and latency figures
    static task test_resident();
      logic [19:0] warm [24];
      int first_stream;
      int last_stream;
      int first_local;
      int last_local;
      int count;
      int unsigned latency;
      int unsigned worst_one;
      int unsigned worst_four;
      int unsigned worst_gap;
      int unsigned gap;
      int unsigned first_offer;
      int previous;
      logic [127:0] entry;
      logic [31:0] value;
      memory.configure(2, 2, 100, 0);
      network.configure(30, 30, 0, 100, 0);
      set_node(9'h013);

      // Warm remote atoms in distinct sets, then wait with local terms
      for (int k = 0; k < 24; k++)
        warm[k] = 20'((k + 1) << 12 | (k + 1));
      count = 0;
      for (int t = 0; t < 8; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 1, warm[3 * t], warm[3 * t + 1], warm[3 * t + 2], 1);
      for (int t = 0; t < 40; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);

      // Stream with one local member, then with four
      first_stream = count;
      for (int t = 0; t < 48; t++) begin
        int a;
        int b;
        int c;
        a = below(24);
        b = (a + 1 + below(23)) % 24;
        c = (b + 1) % 24 == a ? (b + 2) % 24 : (b + 1) % 24;
        stage[count++] = build_term(t % 8 == 7 ? 3 : TYPE_DIHEDRAL, 1, warm[a], warm[b], warm[c], 1);
      end
      first_local = count;
      for (int t = 0; t < 16; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
      last_local = count - 1;
      last_stream = count - 1;
      for (int t = 0; t < 16; t++)
        stage[count++] = build_term(below(2), 1, warm[below(12)], warm[12 + below(12)], 0, 1);
      load_table(count);
      start_step(4'd5, count);
      finish_step(1);

      // Latency from the first local read offer
      worst_one = 0;
      worst_four = 0;
      for (int i = first_stream; i <= last_stream; i++) begin
        entry = table_entries[i];
        first_offer = 32'hffff_ffff;
        for (int m = 0; m < member_count(entry); m++)
          if (member_is_local(entry, m, node) && first_local_offer.exists(int'(entry_atom(entry, m))))
            if (first_local_offer[int'(entry_atom(entry, m))] < first_offer)
              first_offer = first_local_offer[int'(entry_atom(entry, m))];
        if (first_offer == 32'hffff_ffff) begin
          error($sformatf("no local read seen for term %0d", i));
          continue;
        end
        latency = dispatch_offer[i] - first_offer + 2;
        if ($test$plusargs("trace"))
          $display("    term %0d local offer %0d dispatch offer %0d", i, first_offer, dispatch_offer[i]);
        if (i >= first_local) begin
          if (latency > worst_four)
            worst_four = latency;
        end else if (latency > worst_one)
          worst_one = latency;
      end

      // Intervals between consecutive dispatches within each stream
      worst_gap = 0;
      previous = -1;
      foreach (dispatch_order[k]) begin
        if (dispatch_order[k] >= first_stream && dispatch_order[k] <= last_stream) begin
          if (previous >= 0 && (previous >= first_local) == (dispatch_order[k] >= first_local)) begin
            gap = dispatch_offer[dispatch_order[k]] - dispatch_offer[previous];
            if (gap > worst_gap)
              worst_gap = gap;
          end
          previous = dispatch_order[k];
        end else
          previous = -1;
      end
      // Resident dihedrals complete in table order, so they leave in it
      previous = -1;
      foreach (dispatch_order[k])
        if (dispatch_order[k] >= first_stream && dispatch_order[k] <= last_stream) begin
          if (previous >= 0 && dispatch_order[k] < previous)
            error($sformatf("resident term %0d dispatched after term %0d", dispatch_order[k], previous));
          previous = dispatch_order[k];
        end

      $display("  resident latency: one local member %0d cycles, four local members %0d cycles", worst_one,
               worst_four);
      $display("  resident dihedral interval: %0d cycles at most", worst_gap);
      figure("resident_dihedral_interval", worst_gap);
      figure("resident_dispatch_latency", worst_one > worst_four ? worst_one : worst_four);
      if (worst_gap > 4)
        error($sformatf("resident dihedrals dispatched %0d cycles apart, the limit is 4", worst_gap));
      if (worst_one > 10 || worst_four > 10)
        error("a resident term dispatched later than 10 cycles after its table read");

      // All stream lookups must have hit
      snap(SNAP_REQUESTS, value);
      if (value != 24)
        error($sformatf("%0d requests where only the 24 warm atoms should miss", value));
    endtask

    // Idle covers buffers, the dispatch register and local reads
    static task hold_and_probe(input int which, input logic [3:0] stamp, input logic [3:0] next_stamp);
      logic [31:0] value;
      arm_step(stamp, 3, 1);
      if (which == 0)
        sink.hold = 1;
      else if (which == 1)
        memory.hold_requests = 1;
      else
        memory.hold_responses = 1;
      config_write(REG_STEP, {18'd0, 10'd3, stamp});
      step_started(stamp, 3);
      wait_cycles(100);
      read_status(value);
      if (value[5])
        error($sformatf("STATUS shows idle with %0s held", which == 0 ? "dispatch_ready" :
                        which == 1 ? "lrd_req_ready" : "local responses"));
      if (!value[4] || value[3:0] != stamp)
        error($sformatf("step %0d did not start: STATUS %h", stamp, value));
      if (tload_ready)
        error("tload_ready high while terms are held");
      config_write(REG_STEP, {18'd0, 10'd3, next_stamp});
      check_status(0);
      $display("  step start ignored while %0s", which == 0 ? "dispatch is held" :
               which == 1 ? "local reads are held" : "local responses are held");
      sink.hold = 0;
      memory.hold_requests = 0;
      memory.hold_responses = 0;
      finish_step(0);
    endtask

    static task test_review();
      logic [31:0] value;
      int unsigned waited;
      memory.configure(1, 3, 100, 0);
      network.configure(20, 80, 1, 100, 0);
      set_node(9'h1f0);

      // Fill the table and offer one entry more
      for (int i = 0; i < TABLE_ENTRIES; i++)
        stage[i] = i < 16 ? build_term(below(4), 4, 0, 0, 0, 1) : random_term(20'h0_0100, 300, 20);
      load_table(TABLE_ENTRIES);
      @(negedge clk);
      drive_tload(1, {random32(), random32(), random32(), random32()});
      repeat (300) @(negedge clk);
      drive_tload(0, tload_data_level);
      $display("  table full, an extra entry was refused");

      // Hold each part of the drain in turn
      hold_and_probe(0, 4'd1, 4'd2);
      hold_and_probe(1, 4'd2, 4'd3);
      hold_and_probe(2, 4'd3, 4'd4);

      // A second load starts from entry 0 and keeps the rest
      for (int i = 0; i < 5; i++)
        stage[i] = build_term(below(4), 1, 20'h0_0200 + i, 20'h0_0300 + i, 20'h0_0400 + i, 1);
      load_table(5);
      start_step(4'd4, 8);
      finish_step(1);

      // An empty step, then a repeated stamp
      start_step(4'd5, 0);
      check_status(1);
      ignored_step(4'd5, 3);

      // The whole table with remote members
      for (int i = 0; i < 16; i++)
        stage[i] = table_entries[i];
      load_table(16);
      start_step(4'd6, TABLE_ENTRIES);
      finish_step(1);

      // A core reset returns the load pointer to 0 and keeps the entries
      for (int i = 0; i < 3; i++)
        stage[i] = build_term(TYPE_ANGLE, 3, 0, 0, 0, 1);
      load_table(3);
      core_reset(12);
      wait_sweep();
      for (int i = 0; i < 2; i++)
        stage[i] = build_term(TYPE_BOND, 2, 0, 0, 0, 1);
      load_table(2);
      start_step(4'd6, 3);
      finish_step(1);
    endtask

    // Core resets with reads and requests outstanding
    static task test_core_reset();
      logic [31:0] value;
      logic [3:0] stamp;
      int unsigned waited;
      memory.configure(6, 14, 90, 10);
      network.configure(40, 200, 1, 90, 0);
      sink.ready_percent = 80;
      set_node(9'h044);
      for (int i = 0; i < 256; i++)
        stage[i] = random_term(20'h0_1000, 200, 10);
      load_table(256);

      // Reset in mid-step while local reads are outstanding
      start_step(4'd3, 256);
      while (seen_count < 60)
        @(posedge clk);
      waited = 0;
      while (memory.reads.size() < 2 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      $display("  %0d local reads and %0d requests outstanding at the reset", memory.reads.size(), outstanding);
      fork
        core_reset(12);
        begin
          // Offer a term load through the reset so it goes in at the first ready cycle
          int unsigned target;
          repeat (CORE_RESET_SETTLE + 2) @(negedge clk);
          stage[0] = build_term(TYPE_DIHEDRAL, 2, 20'h0_1001, 20'h0_1002, 0, 1);
          drive_tload(1, stage[0]);
          target = loads_seen + 1;
          while (loads_seen < target)
            @(negedge clk);
          drive_tload(0, tload_data_level);
          if (last_load_cycle != tload_ready_rise)
            error("first term load after core reset was not taken in its first ready cycle");
        end
      join
      wait_cycles(40);
      $display("  %0d stale local responses and %0d stale position responses drained",
               memory.stale_delivered - stale_local_base, network.stale_delivered);
      wait_sweep();
      check_status(1);
      check_counters(1);

      // The interrupted stamp starts again
      start_step(4'd3, 256);
      finish_step(1);

      // A step with stamp 0 starts after a reset
      core_reset(8);
      wait_sweep();
      for (int i = 0; i < 40; i++)
        stage[i] = random_term(20'h0_1000, 200, 30);
      load_table(40);
      start_step(4'd0, 40);
      finish_step(1);

      // Reset again at minimum length with dispatch stalled
      sink.ready_percent = 30;
      start_step(4'd1, 40);
      while (seen_count < 10)
        @(posedge clk);
      core_reset(8);
      sink.ready_percent = 100;

      // A step start posted at once may find the sweep unfinished
      arm_step(4'd1, 40, 0);
      config_write(REG_STEP, {18'd0, 10'd40, 4'd1});
      read_status(value);
      if (value[4]) begin
        $display("  step start right after core reset was taken");
        step_started(4'd1, 40);
      end else begin
        $display("  step start right after core reset was ignored");
        if (seen_count != 0)
          error("terms dispatched by an ignored step start");
        wait_sweep();
        start_step(4'd1, 40);
      end
      finish_step(1);

      // Core resets at each phase of a configuration write
      stamp = 2;
      config_sweep(0, stamp);
      node_write_through_reset();
      start_step(stamp, 4);
      finish_step(1);
    endtask

    // Ring resets while the core runs
    static task test_ring_reset();
      logic [31:0] value;
      logic [3:0] stamp;
      logic [7:0] status;
      bit accepted;
      memory.configure(1, 4, 90, 5);
      network.configure(100, 300, 1, 90, 5);
      sink.ready_percent = 90;
      host.background_percent = 30;
      set_node(9'h0c3);
      for (int i = 0; i < TABLE_ENTRIES; i++)
        stage[i] = random_term(20'h0_2000, 600, 10);
      load_table(TABLE_ENTRIES);

      // Reset the ring in mid-step; the step must finish
      start_step(4'd7, TABLE_ENTRIES);
      wait_cycles(1500);
      ring_reset(6);
      read_register(REG_WRITE_STATE, value, status);
      if (value[15:8] != 0 || value[0])
        error($sformatf("WRITE_STATE reads %h after ring reset", value));
      check_ring_registers();
      snap(SNAP_NODE, value);
      if (value[8:0] != node)
        error("NODE lost across a ring reset");

      // Reset the ring with a snapshot in progress
      host.background_percent = 0;
      fork
        write_register(REG_SNAP_SELECT, SNAP_TERM_COUNT, accepted);
        begin
          wait_ring_cycles(3);
          ring_reset(4);
        end
      join
      snap(SNAP_TERM_COUNT, value);
      if (value[9:0] != TABLE_ENTRIES)
        error($sformatf("TERM_COUNT reads %0d after ring reset", value[9:0]));
      host.background_percent = 30;
      finish_step(1);

      // Another ring reset while idle, then a step
      ring_reset(5);
      start_step(4'd8, 200);
      wait_cycles(300);
      ring_reset(8);
      finish_step(1);
      check_ring_registers();

      // Ring resets at each phase of a configuration write
      stamp = 9;
      config_sweep(1, stamp);
      check_counters(1);
    endtask

    // Resets at each phase of a configuration write
    static task write_with_reset(input bit ring_side, input bit step_write, input int unsigned delay,
                                 input logic [3:0] stamp);
      logic [31:0] value;
      logic [31:0] header;
      logic [31:0] reply;
      logic [8:0] new_node;
      logic [8:0] old_node;
      logic [7:0] sequence_number;
      bit ok;
      bit applied;
      bit must_apply;
      bit must_not_apply;
      bit started;
      old_node = node;
      new_node = 9'(node + 1 + below(100));
      sequence_number = host.next_sequence;
      if (step_write)
        arm_step(stamp, 4, 1);
      fork
        host.transact(KIND_WRITE, step_write ? REG_STEP : REG_NODE,
                      step_write ? {18'd0, 10'd4, stamp} : 32'(new_node), header, reply, ok);
        begin
          wait_cycles(delay);
          if (ring_side)
            ring_reset(5);
          else begin
            core_reset(10);
            if (step_write)
              arm_step(stamp, 4, 0);
          end
        end
      join
      if (ring_side)
        posted_writes = 0;
      else if (!ok)
        error("a ring frame was lost during a core reset");
      else if (header[0])
        posted_writes++;
      if (!ring_side)
        wait_sweep();
      wait_crossing();
      read_status(value);
      snap(SNAP_NODE, reply);
      applied = value[15:8] == 8'(applied_writes + 1);
      if (!applied && value[15:8] != 8'(applied_writes))
        error($sformatf("STATUS counts %0d applied writes, expected %0d or one more", value[15:8],
                        8'(applied_writes)));

      // Judge the outcome by when the station took the data word
      // A request raised before the core reset ends must be acknowledged
      // without being applied; one raised well after it is an ordinary write.
      must_apply = 0;
      must_not_apply = 0;
      if (!ring_side) begin
        must_not_apply = host.data_time[sequence_number] + 10.0 + 4.0 * period_ns < core_rise_time;
        must_apply = host.data_time[sequence_number] > core_rise_time + 40.0 * period_ns;
      end
      if (must_not_apply && applied)
        error("a write raised before the core reset ended was applied after it");
      if (must_apply && !applied)
        error("a write raised after the core reset ended was not applied");
      started = applied && value[4] && value[3:0] == stamp;
      if (step_write) begin
        if (applied && !started && (ring_side
            || host.data_time[sequence_number] > core_rise_time + 300.0 * period_ns))
          error("an applied step start did not start its step");
        if (!applied && value[4] && value[3:0] == stamp)
          error("a step started without its write being counted");
      end else begin
        if (applied && reply[8:0] != new_node)
          error("an applied NODE write did not change NODE");
        if (ring_side && !applied && reply[8:0] != old_node)
          error("NODE changed without its write being counted");
        if (reply[8:0] != old_node && reply[8:0] != new_node)
          error("NODE holds neither the old nor the new value");
        node = reply[8:0];
      end
      if (applied)
        applied_writes++;
      $display("  %0s write, %0s reset after %0d cycles: %0s", step_write ? "STEP" : "NODE",
               ring_side ? "ring" : "core", delay, started ? "step started" : applied ? "applied" : "not applied");

      // Repeat the write as a host would
      // A step start applied before the tag sweep finished is ignored and
      // must be repeated too.
      if (step_write) begin
        if (started) begin
          step_started(stamp, 4);
          finish_step(0);
          ignored_step(stamp, 4);
        end else begin
          if (seen_count != 0)
            error("terms of an unapplied step start were dispatched");
          start_step(stamp, 4);
          finish_step(0);
        end
      end else if (node != new_node)
        set_node(new_node);
    endtask

    // Sweep one kind of reset over the life of a STEP write, then of a NODE write
    static task config_sweep(input bit ring_side, inout logic [3:0] stamp);
      int unsigned delays [10];
      memory.configure(1, 2, 100, 0);
      network.configure(10, 20, 1, 100, 0);
      sink.ready_percent = 100;
      host.background_percent = 0;
      for (int i = 0; i < 4; i++)
        stage[i] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
      load_table(4);
      delays = '{0, 10, 19, 28, 37, 46, 60, 80, 110, 160};
      foreach (delays[i]) begin
        write_with_reset(ring_side, 1, delays[i] + below(4), stamp);
        stamp = stamp + 1;
      end
      foreach (delays[i])
        if (i % 2 == int'(ring_side))
          write_with_reset(ring_side, 0, delays[i] + below(4), stamp);
    endtask

    // Hold the core in reset while a NODE write is raised
    static task node_write_through_reset();
      logic [31:0] value;
      logic [8:0] old_node;
      old_node = node;
      assert_core_reset();
      wait_cycles(20);
      post_write(REG_NODE, 32'(old_node ^ 9'h155));
      wait_ring_cycles(20);
      release_core_reset();
      wait_crossing();
      wait_sweep();
      read_status(value);
      if (value[15:8] != 0)
        error($sformatf("a NODE write raised through core reset was applied (count %0d)", value[15:8]));
      snap(SNAP_NODE, value);
      if (value[8:0] != old_node)
        error($sformatf("NODE is %0d after a write raised through core reset, expected %0d", value[8:0],
                        old_node));
      $display("  NODE write raised through core reset acknowledged without being applied");
      set_node(old_node ^ 9'h155);
      check_status(1);
    endtask

    // Bad position and local responses are dropped and counted
    static task test_bad_response();
      int unsigned injected;
      int unsigned kinds [5];
      logic [31:0] value;
      logic [31:0] earlier;
      memory.configure(1, 4, 90, 10);
      network.configure(40, 150, 1, 80, 10);
      sink.ready_percent = 70;
      tload_noise = 1;
      set_node(9'h002);
      for (int i = 0; i < 400; i++)
        stage[i] = random_term(20'h0_3000, 300, 10);
      load_table(400);
      start_step(4'd9, 400);
      injected = 0;
      while (seen_count < step_count) begin
        wait_cycles(20 + below(40));
        if (network.inject(below(5))) begin
          injected++;
        end
        if (memory.reads.size() == 0 && below(4) == 0)
          memory.inject_unsolicited(20'h8_f000 + below(100));
      end
      $display("  %0d bad responses injected during the step", injected);
      finish_step(1);

      // Duplicates of delivered responses now name free entries
      for (int i = 0; i < 8; i++) begin
        if (network.inject(4))
          injected++;
        wait_cycles(5);
      end
      memory.inject_unsolicited(20'h8_f0ff);
      wait_cycles(20);
      check_counters(1);
      if (network.bad_delivered != injected)
        error($sformatf("%0d bad responses delivered of %0d injected", network.bad_delivered, injected));

      // Local terms only, so that every local drop is counted exactly
      for (int i = 0; i < 100; i++)
        stage[i] = build_term(below(4), 4, 0, 0, 0, 1);
      load_table(100);
      start_step(4'd10, 100);
      while (seen_count < step_count) begin
        wait_cycles(5 + below(20));
        if (memory.reads.size() == 0)
          memory.inject_unsolicited(20'h8_f000 + below(100));
      end
      finish_step(1);
      tload_noise = 0;
    endtask

    // Heavy set conflicts while terms are parked
    static task test_conflicts();
      logic [19:0] atoms [6][16];
      logic [31:0] value;
      logic [31:0] skipped;
      int count;
      memory.configure(1, 3, 100, 0);
      network.configure(150, 350, 1, 100, 0);
      set_node(9'h101);
      for (int g = 0; g < 6; g++)
        for (int j = 0; j < 16; j++)
          atoms[g][j] = 20'((g + 1) << 12 | j << 8 | (g + 1));

      // Fill both ways of six sets, then pin them while other atoms of the set miss
      count = 0;
      for (int g = 0; g < 6; g++)
        stage[count++] = build_term(TYPE_ANGLE, 1, atoms[g][0], atoms[g][1], 0, 1);
      for (int t = 0; t < 40; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
      for (int t = 0; t < 200; t++) begin
        int g;
        g = below(6);
        if (t % 3 == 2)
          stage[count++] = build_term(TYPE_DIHEDRAL, 1, atoms[g][2 + below(14)], atoms[g][2 + below(14)] ^ 20'h0_0100 | 20'h0_0200,
                                      atoms[(g + 1) % 6][2 + below(14)], 1);
        else
          stage[count++] = build_term(TYPE_DIHEDRAL, 1, atoms[g][0], atoms[g][1], atoms[g][2 + below(14)], 1);
      end
      load_table(count);
      start_step(4'd11, count);
      finish_step(1);
      snap(SNAP_FILLS_SKIPPED, value);
      $display("  %0d fills skipped for pinned sets", value);

      // Chain dihedrals without local members, each ending with the atom that starts the
      // next, so that the same atom is looked up again in the following cycle
      network.configure(60, 60, 0, 100, 0);
      for (int t = 0; t < 48; t++) begin
        logic [19:0] atoms [4];
        logic [8:0] homes [4];
        for (int m = 0; m < 4; m++) begin
          atoms[m] = 20'((3 * t + m + 64) << 12 | (3 * t + m + 64));
          homes[m] = remote_home(atoms[m]);
        end
        stage[t] = make_entry(TYPE_DIHEDRAL, 10'(t), atoms, homes);
      end
      load_table(48);
      snap(SNAP_REQUESTS, value);
      start_step(4'd13, 48);
      finish_step(1);
      if (requests - value != 145)
        error($sformatf("%0d requests for 145 distinct atoms in a chain of shared members", requests - value));

      // Pin both ways of one set under 40 terms that all wait on a slow atom of the same set,
      // so that the atom's fill is skipped and its tracker entry serves 40 replays. The 38 slow
      // misses ahead of it hold the lower entries, which moves the shared atom up to tag 38 in
      // a tracker that allocates from the bottom.
      network.configure(12, 12, 0, 100, 0);
      network.slow_round_trip = 500;
      network.slow_mask = 20'h0_0f00;
      network.slow_match = 20'h0_0200;
      count = 0;
      stage[count++] = build_term(TYPE_ANGLE, 1, 20'hd_90d9, 20'hd_91d9, 0, 1);
      for (int t = 0; t < 12; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
      for (int t = 0; t < 13; t++)
        stage[count++] = build_term(t == 12 ? TYPE_ANGLE : TYPE_DIHEDRAL, 1, 20'h5_0200 + 20'(3 * t) * 20'h1001,
                                    20'h5_0200 + 20'(3 * t + 1) * 20'h1001, 20'h5_0200 + 20'(3 * t + 2) * 20'h1001, 1);
      for (int t = 0; t < 40; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 1, 20'hd_90d9, 20'hd_91d9, 20'hd_92d9, 1);
      for (int t = 0; t < 8; t++)
        stage[count++] = build_term(TYPE_BOND, 1, 20'h0_e000 + 20'(t), 0, 0, 1);
      load_table(count);
      snap(SNAP_REQUESTS, value);
      snap(SNAP_FILLS_SKIPPED, skipped);
      start_step(4'd14, count);
      finish_step(1);
      if (requests - value != 49)
        error($sformatf("%0d requests for 49 distinct atoms around a pinned set", requests - value));
      for (int i = 0; i < 128; i++)
        if (tag_used[i] && tag_atom[i] == 20'hd_92d9)
          $display("  the atom shared by 40 terms took tracker tag %0d", i);
      snap(SNAP_FILLS_SKIPPED, value);
      $display("  %0d fills skipped with 40 terms waiting on one atom of a pinned set", value - skipped);

      // Park terms on a fast atom behind slow misses, then fill both ways of its set again
      // while they wait. Their holds must keep the atom in the cache until they replay.
      count = 0;
      for (int t = 0; t < 6; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 1, 20'h3_0200 + 20'(3 * t) * 20'h1001,
                                    20'h3_0200 + 20'(3 * t + 1) * 20'h1001, 20'h3_0200 + 20'(3 * t + 2) * 20'h1001, 1);
      for (int t = 0; t < 4; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
      for (int t = 0; t < 8; t++)
        stage[count++] = build_term(TYPE_BOND, 1, 20'hc_70c7, 0, 0, 1);
      for (int t = 0; t < 12; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
      stage[count++] = build_term(TYPE_BOND, 1, 20'hc_71c7, 0, 0, 1);
      for (int t = 0; t < 12; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
      stage[count++] = build_term(TYPE_BOND, 1, 20'hc_73c7, 0, 0, 1);
      for (int t = 0; t < 4; t++)
        stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
      load_table(count);
      snap(SNAP_REQUESTS, value);
      start_step(4'd15, count);
      finish_step(1);
      if (requests - value != 21)
        error($sformatf("%0d requests for 21 distinct atoms with a held set", requests - value));
      for (int i = 0; i < 128; i++)
        if (tag_used[i] && tag_atom[i] == 20'hc_70c7)
          $display("  the atom held by 8 parked terms took tracker tag %0d", i);
      network.slow_round_trip = 0;
      network.slow_mask = 20'h1_0000;
      network.slow_match = 20'h1_0000;
    endtask

    // A cold cache with a tracker that runs out, then shared and filled entries
    static task test_tracker_full();
      int count;
      core_reset(10);
      memory.configure(1, 3, 100, 0);
      network.configure(350, 450, 1, 100, 0);
      sink.ready_percent = 90;
      wait_sweep();
      set_node(9'h0ff);
      for (int i = 0; i < 360; i++)
        stage[i] = i % 5 == 4 ? random_term(20'h0_7000, 40, 0) :
                   build_term(TYPE_DIHEDRAL, 1, 20'h0_8000 + 3 * i, 20'h0_8001 + 3 * i, 20'h0_8002 + 3 * i, 1);
      load_table(360);
      start_step(4'd13, 360);
      finish_step(1);
      start_step(4'd14, 360);
      finish_step(1);

      // A term takes a filled entry's data and parks on a slow miss
      network.configure(12, 12, 0, 100, 0);
      network.slow_round_trip = 300;
      count = 0;
      for (int r = 0; r < 24; r++) begin
        logic [19:0] fast;
        fast = 20'h0_5000 + r;
        stage[count++] = build_term(TYPE_BOND, 1, fast, 0, 0, 1);
        for (int f = 0; f < r % 6; f++)
          stage[count++] = build_term(TYPE_DIHEDRAL, 4, 0, 0, 0, 1);
        stage[count++] = build_term(TYPE_ANGLE, 1, fast, 20'h1_5000 + r, 0, 1);
        for (int f = 0; f < 4; f++)
          stage[count++] = build_term(TYPE_DIHEDRAL, 1, 20'h0_6000 + 3 * (4 * r + f), 20'h0_6001 + 3 * (4 * r + f),
                                      20'h0_6002 + 3 * (4 * r + f), 1);
      end
      load_table(count);
      start_step(4'd15, count);
      finish_step(1);
      network.slow_round_trip = 0;
    endtask

    // An atom cached at one step is looked up again 16 steps later
    static task test_alias();
      logic [19:0] kept [16];
      logic [31:0] value;
      logic [31:0] earlier;
      memory.configure(1, 2, 100, 0);
      network.configure(15, 40, 1, 100, 0);
      set_node(9'h077);
      for (int k = 0; k < 16; k++)
        kept[k] = 20'((k + 40) << 12 | (k + 40));
      for (int i = 0; i < 3; i++)
        stage[i] = build_term(below(4), 4, 0, 0, 0, 1);
      stage[3] = build_term(TYPE_ANGLE, 1, 20'h0_0a0a, 20'h0_0b0b, 0, 1);
      for (int t = 0; t < 8; t++)
        stage[4 + t] = build_term(TYPE_ANGLE, 1, kept[2 * t], kept[2 * t + 1], 0, 1);
      load_table(12);
      for (int s = 0; s < 18; s++) begin
        snap(SNAP_REQUESTS, earlier);
        start_step(4'(s + 1), s == 0 || s >= 16 ? 12 : 4);
        finish_step(s == 0 || s >= 16);
        snap(SNAP_REQUESTS, value);
        if (value - earlier != (s == 0 || s >= 16 ? 18 : 2))
          error($sformatf("%0d requests in step %0d where every remote atom is stale", value - earlier, s));
      end
    endtask

    // Slow local memory with parked terms
    static task test_stalls();
      memory.configure(3, 40, 60, 30);
      network.configure(20, 200, 1, 70, 5);
      sink.ready_percent = 60;
      set_node(9'h150);
      for (int i = 0; i < 300; i++)
        stage[i] = random_term(20'h0_9000, 150, 15);
      load_table(300);
      start_step(4'd3, 300);
      finish_step(1);
      memory.configure(1, 25, 80, 20);
      start_step(4'd4, 300);
      finish_step(1);
    endtask

    // Random traffic on every port
    static task test_random();
      int count;
      memory.configure(1, 1 + below(20), 50 + below(51), below(30));
      network.configure(10 + below(50), 60 + below(300), 1, 50 + below(51), below(10));
      sink.ready_percent = 40 + below(61);
      host.background_percent = 20;
      tload_noise = 1;
      set_node(9'(below(512)));
      for (int s = 0; s < 4; s++) begin
        count = 50 + below(200);
        for (int i = 0; i < count; i++)
          stage[i] = random_term(20'h0_a000 + 64 * s, 100 + below(200), below(30));
        load_table(count);
        start_step(4'(s + 2), count);
        finish_step(1);
      end
      tload_noise = 0;
    endtask

  endclass

  // Run one test from power-up, with the stimulus and checks of bti_tb
  task automatic run(input string name, input int unsigned run_seed);
    test_name = name;
    seed = run_seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    ring_offset_ns = 0.37 + real'(seed % 7) * 1.13;
    state = seed * 32'h9e37_79b9 + 32'h0bad_cafe;
    if (state == 0)
      state = 1;
    memory.seed(seed + 11);
    network.seed(seed + 23);
    sink.seed(seed + 37);
    host.seed(seed + 41);
    cycle = 0;
    errors = 0;
    finished = 0;
    node = 0;
    load_pointer = 0;
    applied_writes = 0;
    posted_writes = 0;
    last_valid = 0;
    last_stamp = 0;
    step_armed = 0;
    step_stamp = 0;
    step_count = 0;
    step_number = 100;
    seen_count = 0;
    last_dispatch_cycle = 0;
    step_start_cycle = 0;
    dispatched = 0;
    requests = 0;
    responses = 0;
    local_reads = 0;
    local_responses = 0;
    remote_lookups = 0;
    walked_terms = 0;
    stale_local_base = 0;
    unsolicited_base = 0;
    most_outstanding = 0;
    outstanding = 0;
    lrd_req_waiting = 0;
    dispatch_waiting = 0;
    dispatch_offer_start = 0;
    core_low_cycles = 0;
    core_rise_cycle = 0;
    lrd_resp_ready_rise = 0;
    presp_ready_rise = 0;
    tload_ready_rise = 0;
    after_core_reset = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    local_counter = 0;
    tload_noise = 0;
    loads_seen = 0;
    last_load_cycle = 0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_known[i] = 0;
      table_entries[i] = '0;
      seen[i] = 0;
      expected[i] = '0;
      dispatch_offer[i] = 0;
    end
    tag_reuse_cycles = 0;
    tag_wait_cycles = 0;
    tag_reuses = 0;
    for (int i = 0; i < 128; i++) begin
      tag_used[i] = 0;
      tag_cycle[i] = 0;
      tag_answer[i] = 0;
      tag_busy[i] = 0;
      tag_atom[i] = '0;
      tag_stamp[i] = '0;
    end
    tload_valid_level = 0;
    tload_data_level = '0;
    rst_n_level = 0;
    ring_rst_n_level = 0;
    tload_valid = 0;
    tload_data = '0;
    scan_en = 0;
    scan_in = '0;
    scan_ring_in = 0;
    rst_n = 0;
    ring_rst_n = 0;
    case (test_name)
      "workload": cycle_limit = 60000;
      default: cycle_limit = 80000;
    endcase
    $display("  test %0s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    running = 1;

    Harness::power_up();
    case (test_name)
      "workload": Harness::test_workload();
      "resident": Harness::test_resident();
      "review": Harness::test_review();
      "core_reset": Harness::test_core_reset();
      "ring_reset": Harness::test_ring_reset();
      "bad_response": Harness::test_bad_response();
      "conflicts": Harness::test_conflicts();
      "tracker_full": Harness::test_tracker_full();
      "alias": Harness::test_alias();
      "stalls": Harness::test_stalls();
      "random": Harness::test_random();
      default: error($sformatf("unknown test %0s", test_name));
    endcase
    wait_cycles(20);
    $display("  test %0s done", test_name);
    finish_bench();
    running = 0;
    wait (clk_stopped && ring_clk_stopped);
  endtask

endmodule
