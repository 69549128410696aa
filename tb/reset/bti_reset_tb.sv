// Reset testbench

`timescale 1ns/1ps

module bti_reset_tb;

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
  localparam int SNAP_REMOTE_LOOKUPS = 4;
  localparam int SNAP_CACHE_HITS = 5;
  localparam int SNAP_MERGES = 6;
  localparam int SNAP_REQUESTS = 7;
  localparam int SNAP_RESP_DROPPED = 9;
  localparam int SNAP_LOCAL_DROPPED = 10;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;

  localparam logic [31:0] IDENT_VALUE = 32'h4254_0001;

  // Cycles of each clock after which a reset pin change has taken effect
  localparam int CORE_SETTLE = 6;
  localparam int RING_SETTLE = 7;

  // Word roles on the ring
  localparam bit ROLE_HEADER = 0;
  localparam bit ROLE_DATA = 1;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real period_ns;
  real ring_offset_ns;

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
  logic presp_old;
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

  bti_local_memory memory (
    .clk(clk),
    .lrd_req_valid(lrd_req_valid),
    .lrd_req_ready(lrd_req_ready),
    .lrd_req_data(lrd_req_data),
    .lrd_resp_valid(lrd_resp_valid),
    .lrd_resp_ready(lrd_resp_ready),
    .lrd_resp_data(lrd_resp_data)
  );

  bti_reset_network network (
    .clk(clk),
    .preq_valid(preq_valid),
    .preq_ready(preq_ready),
    .preq_data(preq_data),
    .presp_valid(presp_valid),
    .presp_ready(presp_ready),
    .presp_data(presp_data),
    .presp_old(presp_old)
  );

  bti_dispatch_sink sink (
    .clk(clk),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready)
  );

  bti_handshake_check #(.WIDTH(40), .NAME("preq")) preq_check (
    .clk(clk), .active(rst_n), .valid(preq_valid), .ready(preq_ready), .data(preq_data));
  bti_handshake_check #(.WIDTH(20), .NAME("lrd_req")) lrd_req_check (
    .clk(clk), .active(rst_n), .valid(lrd_req_valid), .ready(lrd_req_ready), .data(lrd_req_data));
  bti_handshake_check #(.WIDTH(512), .NAME("dispatch")) dispatch_check (
    .clk(clk), .active(rst_n), .valid(dispatch_valid), .ready(dispatch_ready), .data(dispatch_data));

  // Drive the reset pins and the term-load port
  // Tasks set these variables and trigger the pin's event, and the processes below copy them to
  // the pins, so that every unit input is written by a module process.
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

  task automatic drive_rst_n(input logic level);
    rst_n_level = level;
    -> rst_n_drive;
  endtask

  task automatic drive_ring_rst_n(input logic level);
    ring_rst_n_level = level;
    -> ring_rst_n_drive;
  endtask

  task automatic drive_tload(input logic valid, input logic [127:0] data);
    tload_valid_level = valid;
    tload_data_level = data;
    -> tload_drive;
  endtask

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
  int unsigned loads_seen;
  int unsigned loads_in_reset;
  bit load_reset_pending;
  int unsigned step_number;
  int unsigned interrupted_step;

  // Step under check
  bit step_armed;
  logic [3:0] step_stamp;
  int step_count;
  logic [511:0] expected [TABLE_ENTRIES];
  bit seen [TABLE_ENTRIES];
  int seen_count;
  int unsigned step_start_cycle;
  bit local_atoms [int];
  int remote_homes [int];

  // Port events since the core reset pin last rose
  int unsigned requests;
  int unsigned old_responses;
  int unsigned memory_first_old_cycle;
  int unsigned write_posted_cycle;
  bit tag_busy [128];
  logic [19:0] tag_atom [128];
  int unsigned last_old_cycle;

  // Responses nobody asked for, and the cycles at which the unit took them
  logic [127:0] stray_words [$];
  int unsigned stray_cycles [$];

  // Core reset tracking
  int unsigned core_low_cycles;

  // Stream of term loads
  bit stream_on;
  bit stream_taken;

  // Clocks
  // The snapshot test runs at 1 GHz. Its ring clock rises 5 ns after the offset, which puts
  // every rising edge 0.51 ns after one of clk.
  initial begin
    string name;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if ($value$plusargs("test=%s", name) && name == "snapshot")
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    string name;
    int unsigned ring_seed;
    ring_clk = 0;
    if (!$value$plusargs("seed=%d", ring_seed))
      ring_seed = 1;
    ring_offset_ns = 0.37 + real'(ring_seed % 7) * 1.13;
    if ($value$plusargs("test=%s", name) && name == "snapshot")
      ring_offset_ns = 0.5 + 0.51 + 5.0;
    #(ring_offset_ns);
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
    return errors + preq_check.errors + lrd_req_check.errors + dispatch_check.errors;
  endfunction

  function automatic void finish_bench();
    int unsigned total;
    if (finished)
      return;
    finished = 1;
    total = total_errors();
    $display("  %0d cycles of clk, %0d errors", cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void error(input string text);
    errors++;
    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $time);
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
  end

  // Check the outputs that must be low while the core is in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_cycles <= core_low_cycles + 1;
      if (core_low_cycles >= CORE_SETTLE) begin
        if (tload_ready !== 1'b0 || presp_ready !== 1'b0 || lrd_resp_ready !== 1'b0)
          error($sformatf("a ready is not low in core reset (tload %b presp %b lrd_resp %b)", tload_ready,
                          presp_ready, lrd_resp_ready));
        if (preq_valid !== 1'b0 || lrd_req_valid !== 1'b0 || dispatch_valid !== 1'b0)
          error($sformatf("a valid is not low in core reset (preq %b lrd_req %b dispatch %b)", preq_valid,
                          lrd_req_valid, dispatch_valid));
      end
    end else
      core_low_cycles <= 0;
  end

  // Follow term loads
  // A load taken while rst_n is low comes before the reset acts, so it goes in at the running
  // pointer. The pointer returns to 0 once the pin rises.
  always @(posedge clk) begin
    if (!rst_n)
      load_reset_pending = 1;
    else if (load_reset_pending) begin
      load_reset_pending = 0;
      load_pointer = 0;
    end
    if (tload_valid && tload_ready) begin
      loads_seen++;
      if (!rst_n)
        loads_in_reset++;
      if (load_pointer >= TABLE_ENTRIES)
        error("a term load was taken with the table full");
      else if (step_armed && seen_count < step_count)
        error("a term load was taken during a step");
      else begin
        table_entries[load_pointer] = tload_data;
        table_known[load_pointer] = 1;
      end
      load_pointer++;
      if (stream_on)
        stream_taken = 1;
    end
  end

  // Offer a new entry in every cycle after the last one was taken
  always @(negedge clk) begin
    if (stream_on && stream_taken) begin
      stream_taken = 0;
      drive_tload(1, local_term(below(3)));
    end
  end

  // Check local reads
  always @(posedge clk) begin
    if (lrd_req_valid && lrd_req_ready) begin
      if (!step_armed)
        error($sformatf("local read of atom %h outside a step", lrd_req_data));
      else if (!local_atoms.exists(int'(lrd_req_data)))
        error($sformatf("local read of atom %h, which is no local member of the step", lrd_req_data));
    end
  end

  // Check position requests and follow their answers
  always @(posedge clk) begin
    logic [6:0] tag;
    if (preq_valid && preq_ready) begin
      tag = preq_data[35:29];
      requests++;
      if (!step_armed)
        error($sformatf("position request for atom %h outside a step", preq_data[19:0]));
      else begin
        if (preq_data[39:36] != step_stamp)
          error($sformatf("position request for atom %h carries stamp %0d in step %0d", preq_data[19:0],
                          preq_data[39:36], step_stamp));
        if (!remote_homes.exists(int'(preq_data[19:0])))
          error($sformatf("position request for atom %h, which is no remote member of the step",
                          preq_data[19:0]));
      end
      if (tag_busy[tag])
        error($sformatf("tracker tag %0d requested for atom %h while its request for atom %h is outstanding",
                        tag, preq_data[19:0], tag_atom[tag]));
      tag_busy[tag] = 1;
      tag_atom[tag] = preq_data[19:0];
    end
    if (presp_valid && presp_ready) begin
      tag = presp_data[122:116];
      if (presp_old) begin
        old_responses++;
        last_old_cycle = cycle;
      end else if (stray_cycles.size() < stray_words.size()
                   && presp_data[126:0] == stray_words[stray_cycles.size()][126:0])
        stray_cycles.push_back(cycle);
      else if (tag_busy[tag] && tag_atom[tag] == presp_data[115:96])
        tag_busy[tag] = 0;
    end
  end

  // Name the members whose positions belong to the step that a reset interrupted
  function automatic void report_term(input int index);
    logic [127:0] entry;
    logic [19:0] atom;
    logic [95:0] got;
    string members;
    entry = table_entries[index];
    members = "";
    for (int m = 0; m < member_count(entry); m++) begin
      atom = entry_atom(entry, m);
      got = {dispatch_data[32 * (8 + m) +: 32], dispatch_data[32 * (4 + m) +: 32], dispatch_data[32 * m +: 32]};
      if (interrupted_step != 0 && got != position(atom, step_number) && got == position(atom, interrupted_step))
        members = {members, $sformatf(" %0d", m)};
    end
    if (members != "" && dispatch_data[511:384] === expected[index][511:384])
      error($sformatf("term %0d carries the interrupted step's positions for members%s (got/want):%s", index, members,
                      word_difference(dispatch_data, expected[index])));
    else
      error($sformatf("term %0d differs from the entry taken at index %0d with this step's positions (got/want):%s",
                      index, index, word_difference(dispatch_data, expected[index])));
  endfunction

  // Score dispatched terms
  always @(posedge clk) begin
    int index;
    if (dispatch_valid && dispatch_ready) begin
      index = int'(dispatch_data[484:476]);
      if (!step_armed)
        error($sformatf("term %0d dispatched outside a step", index));
      else if (index >= step_count)
        error($sformatf("term %0d dispatched beyond the step's count %0d", index, step_count));
      else if (seen[index])
        error($sformatf("term %0d dispatched twice in step %0d", index, step_stamp));
      else begin
        if (dispatch_data !== expected[index])
          report_term(index);
        seen[index] = 1;
        seen_count++;
      end
    end
  end

  // Ring traffic
  typedef struct packed {
    logic valid;
    logic role;
    logic [31:0] frame;
    logic [31:0] data;
  } word_t;

  word_t ring_words[$];
  word_t driven_word;
  word_t station_word;
  int unsigned station_word_high;
  bit station_word_pin;
  int unsigned ring_low_cycles;
  int unsigned ring_high_cycles;
  int unsigned frames;
  bit ring_checks;

  // Frame records, by frame number
  logic [31:0] frame_header [int];
  logic [31:0] frame_data [int];
  bit frame_host [int];
  bit frame_judged [int];
  int unsigned frame_entered [int];
  bit frame_header_out [int];
  logic [31:0] frame_header_seen [int];
  bit frame_finished [int];
  bit frame_answered [int];
  logic [31:0] reply_header [int];
  logic [31:0] reply_data [int];
  int unsigned frames_passed;
  int unsigned frames_dropped;
  int unsigned frames_changed;

  // Output wholeness
  bit out_previous_valid;
  bit out_previous_role;
  int unsigned out_previous_frame;

  function automatic int unsigned new_frame(input logic [31:0] header, input logic [31:0] data, input bit host);
    int unsigned id;
    id = frames++;
    frame_header[id] = header;
    frame_data[id] = data;
    frame_host[id] = host;
    frame_judged[id] = 0;
    frame_entered[id] = 0;
    frame_header_out[id] = 0;
    frame_header_seen[id] = '0;
    frame_finished[id] = 0;
    frame_answered[id] = 0;
    reply_header[id] = '0;
    reply_data[id] = '0;
    return id;
  endfunction

  function automatic void push_frame(input int unsigned id);
    ring_words.push_back({1'b1, ROLE_HEADER, id, frame_header[id]});
    ring_words.push_back({1'b1, ROLE_DATA, id, frame_data[id]});
  endfunction

  function automatic void push_gap();
    ring_words.push_back({1'b0, ROLE_HEADER, 32'hffff_ffff, 32'd0});
  endfunction

  // Judge one word as it leaves the station
  function automatic void ring_output(input word_t word, input int unsigned entered_high, input bit entered_pin,
                                      input logic out_valid, input logic [31:0] out_data);
    int unsigned id;
    logic [31:0] expected_header;
    bit passed;
    bit in_reset;
    id = word.frame;
    in_reset = !ring_rst_n || ring_high_cycles <= RING_SETTLE;
    if (ring_rst_n && ring_high_cycles > RING_SETTLE && $isunknown(out_valid))
      error("ring_out_valid is unknown");
    if (ring_low_cycles >= RING_SETTLE && out_valid !== 1'b0)
      error("ring_out_valid is not low during ring reset");
    if (out_valid === 1'b1 && !word.valid)
      error("ring station filled an empty slot");

    // Every frame that leaves is whole
    if (out_valid === 1'b1 && word.valid && word.role == ROLE_DATA
        && !(out_previous_valid && out_previous_role == ROLE_HEADER && out_previous_frame == id))
      error($sformatf("data word %h left the station without its header", word.data));
    if (out_previous_valid && out_previous_role == ROLE_HEADER && !in_reset
        && !(out_valid === 1'b1 && word.valid && word.role == ROLE_DATA && out_previous_frame == id))
      error($sformatf("header %h left the station without its data word", frame_header[out_previous_frame]));
    out_previous_valid = out_valid === 1'b1 && word.valid;
    out_previous_role = word.role;
    out_previous_frame = id;
    if (!word.valid)
      return;

    // Keep the header's fate until the data word leaves
    if (word.role == ROLE_HEADER) begin
      frame_header_out[id] = out_valid === 1'b1;
      frame_header_seen[id] = out_data;
      frame_entered[id] = entered_high;
      frame_judged[id] = entered_pin && entered_high >= RING_SETTLE;
      return;
    end
    frame_finished[id] = 1;
    if (frame_host[id]) begin
      frame_answered[id] = frame_header_out[id] && out_valid === 1'b1
                           && frame_header_seen[id][31:30] == frame_header[id][31:30] + 2'd2
                           && frame_header_seen[id][23:8] == frame_header[id][23:8];
      reply_header[id] = frame_header_seen[id];
      reply_data[id] = out_data;
      if (!frame_answered[id] && frame_judged[id] && ring_rst_n)
        error($sformatf("request %h %h to this station came back as %0s %h %0s %h", frame_header[id],
                        frame_data[id], frame_header_out[id] ? "valid" : "empty", frame_header_seen[id],
                        out_valid === 1'b1 ? "valid" : "empty", out_data));
      if (frame_answered[id] && frame_header[id][31:30] == 2'(KIND_WRITE) && out_data != frame_data[id])
        error($sformatf("write response to frame %h %h carries data %h", frame_header[id], frame_data[id],
                        out_data));
      return;
    end
    expected_header = frame_header[id];
    expected_header[29:24] = expected_header[29:24] - 6'd1;
    passed = frame_header_out[id] && frame_header_seen[id] == expected_header && out_valid === 1'b1
             && out_data == frame_data[id];
    if (passed)
      frames_passed++;
    else if (!frame_header_out[id] && out_valid !== 1'b1)
      frames_dropped++;
    else if (frame_judged[id] && ring_rst_n) begin
      frames_changed++;
      if (frames_changed <= 3)
        error($sformatf("ring frame %h %h entered %0d ring cycles after the ring reset and came back as %0s %h %0s %h",
                        frame_header[id], frame_data[id], frame_entered[id],
                        frame_header_out[id] ? "valid" : "empty", frame_header_seen[id],
                        out_valid === 1'b1 ? "valid" : "empty", out_data));
    end
  endfunction

  // Drive the ring and watch what leaves the station
  // A word driven at one edge is taken by the station at the next and leaves at the one after.
  always @(posedge ring_clk) begin
    word_t next;
    if (ring_checks)
      ring_output(station_word, station_word_high, station_word_pin, ring_out_valid, ring_out_data);
    station_word = driven_word;
    station_word_high = ring_high_cycles;
    station_word_pin = ring_rst_n;
    if (!ring_rst_n) begin
      ring_low_cycles++;
      ring_high_cycles = 0;
    end else begin
      ring_low_cycles = 0;
      ring_high_cycles++;
    end
    next = ring_words.size() > 0 ? ring_words.pop_front() : {1'b0, ROLE_HEADER, 32'hffff_ffff, 32'd0};
    driven_word = next;
    ring_in_valid <= next.valid;
    ring_in_data <= next.valid ? next.data : random32();
  end

  // Send one request to this station and wait for its response, repeating it when it is lost
  task automatic ring_access(input int kind, input int address, input logic [31:0] data,
                             output logic [31:0] header, output logic [31:0] reply);
    int unsigned id;
    int unsigned waited;
    logic [7:0] sequence_number;
    for (int attempt = 0; attempt < 4; attempt++) begin
      sequence_number = 8'(frames);
      id = new_frame({2'(kind), 6'd0, 8'(address), sequence_number, 8'd0}, data, 1);
      push_gap();
      push_frame(id);
      push_gap();
      waited = 0;
      while (!frame_finished[id] && waited < 60) begin
        @(posedge ring_clk);
        waited++;
      end
      if (frame_answered[id]) begin
        header = reply_header[id];
        reply = reply_data[id];
        return;
      end
    end
    error($sformatf("ring frame to register %0d lost four times", address));
    header = '0;
    reply = '0;
  endtask

  task automatic read_register(input int address, output logic [31:0] value, output logic [7:0] status);
    logic [31:0] header;
    ring_access(KIND_READ, address, 32'd0, header, value);
    status = header[7:0];
  endtask

  task automatic write_register(input int address, input logic [31:0] value, output bit accepted);
    logic [31:0] header;
    logic [31:0] reply;
    ring_access(KIND_WRITE, address, value, header, reply);
    accepted = header[0];
  endtask

  // Take a snapshot of a core register
  task automatic read_snapshot(output logic [31:0] value);
    logic [7:0] status;
    int unsigned polls;
    polls = 0;
    do begin
      read_register(REG_SNAP_DATA, value, status);
      polls++;
    end while (!status[1] && polls < 200);
    if (!status[1])
      error("snapshot never completed");
  endtask

  task automatic snap(input int index, output logic [31:0] value);
    bit accepted;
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
    read_snapshot(value);
  endtask

  // Post a NODE or STEP write and wait until it has crossed
  task automatic config_write(input int address, input logic [31:0] value);
    bit accepted;
    logic [31:0] state_value;
    logic [7:0] status;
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
    write_posted_cycle = cycle;
    polls = 0;
    do begin
      read_register(REG_WRITE_STATE, state_value, status);
      polls++;
    end while (state_value[0] && polls < 500);
    if (state_value[0])
      error("WRITE_STATE still shows a write crossing after 500 reads");
  endtask

  task automatic set_node(input logic [8:0] value);
    logic [31:0] readback;
    config_write(REG_NODE, value);
    node = value;
    snap(SNAP_NODE, readback);
    if (readback[8:0] != value)
      error($sformatf("NODE reads back %0d after writing %0d", readback[8:0], value));
  endtask

  task automatic wait_sweep();
    logic [31:0] value;
    int unsigned polls;
    polls = 0;
    do begin
      snap(SNAP_STATUS, value);
      polls++;
    end while (!value[6] && polls < 100);
    if (!value[6])
      error("tag sweep never done after core reset");
    $display("  tag sweep done by cycle %0d", cycle);
  endtask

  task automatic sweep_after_reset();
    wait_cycles(CORE_SETTLE + 256);
    wait_sweep();
  endtask

  // Build terms
  int unsigned local_counter;
  int unsigned remote_counter;

  function automatic logic [19:0] new_local_atom();
    local_counter++;
    return 20'h8_0000 | 20'(local_counter % 32'h8_0000);
  endfunction

  function automatic logic [19:0] new_remote_atom();
    remote_counter++;
    return 20'h1_0000 + 20'(remote_counter);
  endfunction

  function automatic logic [8:0] remote_home(input logic [19:0] atom);
    logic [8:0] home;
    home = 9'((int'(atom) * 37 + 11) % 512);
    if (home == node)
      home = home + 9'd1;
    return home;
  endfunction

  function automatic logic [127:0] local_term(input int term_type);
    logic [19:0] atoms [4];
    logic [8:0] homes [4];
    for (int m = 0; m < 4; m++) begin
      atoms[m] = new_local_atom();
      homes[m] = node;
    end
    return make_entry(term_type, 10'(random32()), atoms, homes);
  endfunction

  // One local member in a random place and three remote atoms that no other term uses
  function automatic logic [127:0] remote_dihedral();
    logic [19:0] atoms [4];
    logic [8:0] homes [4];
    int local_member;
    local_member = below(4);
    for (int m = 0; m < 4; m++)
      if (m == local_member) begin
        atoms[m] = new_local_atom();
        homes[m] = node;
      end else begin
        atoms[m] = new_remote_atom();
        homes[m] = remote_home(atoms[m]);
      end
    return make_entry(TYPE_DIHEDRAL, 10'(random32()), atoms, homes);
  endfunction

  // Load entries through the term-load port
  // Inputs change at the falling edge of clk, so the unit samples them half a cycle later.
  task automatic load_table(input logic [127:0] entries [$]);
    int unsigned target;
    int unsigned waited;
    int start;
    @(negedge clk);
    start = load_pointer;
    foreach (entries[i]) begin
      drive_tload(1, entries[i]);
      target = loads_seen + 1;
      waited = 0;
      while (loads_seen < target) begin
        @(negedge clk);
        if (++waited > 2000) begin
          error($sformatf("term load %0d not taken within 2000 cycles", i));
          drive_tload(0, '0);
          return;
        end
      end
    end
    drive_tload(0, '0);
    if (load_pointer != start + entries.size())
      error($sformatf("load pointer at %0d after loading %0d entries from %0d", load_pointer, entries.size(),
                      start));
  endtask

  // Set up the scoreboard for a step
  task automatic arm_step(input logic [3:0] stamp, input int count);
    logic [127:0] entry;
    step_number = step_number + 1 + below(3);
    memory.step_number = step_number;
    network.step_number = step_number;
    step_stamp = stamp;
    step_count = count;
    seen_count = 0;
    local_atoms.delete();
    remote_homes.delete();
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
  endtask

  // Start a step that the unit must take
  task automatic post_step(input logic [3:0] stamp, input int count);
    arm_step(stamp, count);
    config_write(REG_STEP, {18'd0, 10'(count), stamp});
    load_pointer = 0;
    step_start_cycle = write_posted_cycle;
  endtask

  task automatic start_step(input logic [3:0] stamp, input int count);
    logic [31:0] value;
    post_step(stamp, count);
    snap(SNAP_STATUS, value);
    if (!value[4] || value[3:0] != stamp)
      error($sformatf("step %0d did not start: STATUS %h", stamp, value));
    $display("  step stamp %0d started with %0d terms at cycle %0d", stamp, count, cycle);
  endtask

  // Wait for every term, then for idle
  task automatic finish_step();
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
      if (quiet > 20000) begin
        error($sformatf("step %0d stalled with %0d of %0d terms dispatched", step_stamp, seen_count, step_count));
        finish_bench();
      end
    end
    polls = 0;
    do begin
      snap(SNAP_STATUS, value);
      polls++;
    end while (!value[5] && polls < 200);
    if (!value[5])
      error("unit never idle after its step");
    step_armed = 0;
    $display("  step stamp %0d done: %0d terms by cycle %0d", step_stamp, step_count, cycle);
  endtask

  // Hold the core reset pin low for a number of cycles, changing it between clk edges
  // The models start a new epoch at the release, so that whatever the unit took before its
  // reset counts as old.
  task automatic core_reset(input int unsigned low);
    @(negedge clk);
    drive_rst_n(0);
    repeat (low) @(negedge clk);
    drive_rst_n(1);
    if (step_armed)
      interrupted_step = step_number;
    memory.epoch++;
    network.epoch++;
    step_armed = 0;
    requests = 0;
    old_responses = 0;
    last_old_cycle = 0;
    for (int i = 0; i < 128; i++)
      tag_busy[i] = 0;
    $display("  core reset held for %0d cycles, released at cycle %0d", low, cycle);
  endtask

  // Bring the unit up with both resets together, as at power-up
  task automatic power_up();
    logic [31:0] value;
    logic [7:0] status;
    drive_rst_n(0);
    drive_ring_rst_n(0);
    repeat (6) @(negedge ring_clk);
    drive_ring_rst_n(1);
    repeat (19) @(negedge clk);
    drive_rst_n(1);
    wait_ring_cycles(RING_SETTLE + 2);
    ring_checks = 1;
    read_register(REG_IDENT, value, status);
    if (value != IDENT_VALUE || !status[0])
      error($sformatf("IDENT reads %h status %h", value, status));
    wait_sweep();
  endtask

  // Read the counters that the reset tests compare
  task automatic check_remote_counters(input int unsigned old_answers);
    logic [31:0] lookups;
    logic [31:0] hits;
    logic [31:0] merges;
    logic [31:0] sent;
    logic [31:0] dropped;
    snap(SNAP_REMOTE_LOOKUPS, lookups);
    snap(SNAP_CACHE_HITS, hits);
    snap(SNAP_MERGES, merges);
    snap(SNAP_REQUESTS, sent);
    snap(SNAP_RESP_DROPPED, dropped);
    $display("  counters: lookups %0d hits %0d merges %0d requests %0d response drops %0d", lookups, hits, merges,
             sent, dropped);
    if (lookups != hits + merges + sent)
      error($sformatf("REMOTE_LOOKUPS %0d differs from CACHE_HITS + MERGES + REQUESTS %0d at idle", lookups,
                      hits + merges + sent));
    if (sent != requests)
      error($sformatf("REQUESTS is %0d, %0d requests were seen", sent, requests));
    if (dropped != old_answers)
      error($sformatf("RESP_DROPPED is %0d, %0d answers to requests from before the reset were delivered",
                      dropped, old_answers));
  endtask

  // Tests

  // Term loads through the first cycles of a core reset
  task automatic test_load_reset();
    logic [127:0] entries [$];
    int unsigned early;
    int unsigned low;
    int unsigned taken;
    memory.configure(2, 2, 100, 0);
    set_node(9'h0a5);
    for (int i = 0; i < TABLE_ENTRIES; i++)
      entries.push_back(local_term(below(3)));
    load_table(entries);
    start_step(4'd1, TABLE_ENTRIES);
    finish_step();

    // Stream new entries from entry 0 and reset the core in mid-stream
    early = 3 + below(5);
    low = 8 + below(10);
    loads_in_reset = 0;
    taken = loads_seen;
    @(negedge clk);
    drive_tload(1, local_term(below(3)));
    stream_on = 1;
    while (loads_seen < taken + early)
      @(posedge clk);
    core_reset(low);
    stream_on = 0;
    drive_tload(0, '0);
    $display("  %0d entries taken before the reset pin fell and %0d while it was low", loads_seen - taken
             - loads_in_reset, loads_in_reset);

    // Two loads after the reset go in at entries 0 and 1
    entries.delete();
    entries.push_back(local_term(0));
    entries.push_back(local_term(1));
    load_table(entries);
    wait_sweep();
    start_step(4'd2, TABLE_ENTRIES);
    finish_step();
  endtask

  // Local reads outstanding at a core reset
  task automatic test_local_reset();
    logic [127:0] entries [$];
    logic [31:0] dropped;
    memory.configure(700, 700, 100, 0);
    set_node(9'h0c6);
    for (int i = 0; i < 40; i++)
      entries.push_back(local_term(TYPE_BOND));
    load_table(entries);

    // Reset once three reads wait for their answers
    fork
      post_step(4'd3, 40);
      begin
        while (memory.reads.size() < 3)
          @(posedge clk);
        $display("  %0d local reads outstanding when the reset pin falls", memory.reads.size());
        core_reset(10);
      end
    join
    sweep_after_reset();
    start_step(4'd4, 40);
    finish_step();

    // The old answers must come once the new step is under way
    $display("  first answer to an old read at cycle %0d, new step posted at cycle %0d", memory_first_old_cycle,
             step_start_cycle);
    if (memory_first_old_cycle == 0 || memory_first_old_cycle < step_start_cycle)
      error("no old local answer came after the new step was posted, so the test covered nothing");
    snap(SNAP_LOCAL_DROPPED, dropped);
    $display("  LOCAL_DROPPED %0d, %0d old answers delivered", dropped, memory.stale_delivered);
    if (dropped != memory.stale_delivered)
      error($sformatf("LOCAL_DROPPED is %0d, %0d answers to reads from before the reset were delivered", dropped,
                      memory.stale_delivered));
  endtask

  // Reset the core once enough position requests are out, while their step is being posted
  task automatic reset_with_requests(input logic [3:0] stamp, input int count, input int unsigned out,
                                     input int unsigned low = 10);
    fork
      post_step(stamp, count);
      begin
        while (network.owed(0) < out)
          @(posedge clk);
        $display("  %0d position requests outstanding when the reset pin falls", network.owed(0));
        core_reset(low);
      end
    join
    $display("  %0d old answers owed after the reset", network.owed(1));
  endtask

  // Remote requests outstanding at a core reset, restarted with the same stamp
  task automatic test_remote_restart();
    logic [127:0] entries [$];
    memory.configure(2, 2, 100, 0);
    network.latency_min = 700;
    network.latency_max = 900;
    set_node(9'h13b);
    for (int i = 0; i < 60; i++)
      entries.push_back(remote_dihedral());
    load_table(entries);
    network.ready_after_old = 1;
    reset_with_requests(4'd5, 60, 20 + below(26));
    sweep_after_reset();
    start_step(4'd5, 60);
    finish_step();
    $display("  %0d old answers delivered, the first at cycle %0d", old_responses, network.first_old_cycle);
    if (network.owed(1) != 0)
      error($sformatf("%0d old answers never delivered", network.owed(1)));
    check_remote_counters(old_responses);
    network.ready_after_old = 0;
  endtask

  // Remote requests outstanding at a core reset, with their stamp used again 16 steps later
  task automatic test_remote_stamp();
    logic [127:0] entries [$];
    int unsigned wait_start;
    memory.configure(2, 2, 100, 0);
    network.latency_min = 100;
    network.latency_max = 200;
    set_node(9'h07e);
    for (int i = 0; i < 30; i++)
      entries.push_back(remote_dihedral());
    load_table(entries);
    network.hold_new = 1;
    reset_with_requests(4'd6, 30, 20);
    network.hold_new = 0;
    network.release_on_match = 1;
    sweep_after_reset();

    // Fifteen empty steps bring the stamp round again
    for (int s = 1; s < 16; s++)
      start_step(4'(6 + s), 0);
    start_step(4'd6, 30);

    // A unit that sends nothing while it owes answers gets them after 1000 quiet cycles
    wait_start = cycle;
    while (requests == 0 && cycle < wait_start + 1000)
      @(posedge clk);
    if (requests == 0) begin
      $display("  no request in 1000 cycles, releasing the %0d held answers", network.owed(1));
      network.release_held();
    end else
      $display("  first request %0d cycles after the step was confirmed", cycle - wait_start);
    finish_step();
    $display("  %0d held answers went out after a matching request", network.matched);

    // Deliver what is still held before the counters are read
    network.release_held();
    while (network.owed(1) != 0)
      @(posedge clk);
    wait_cycles(20);
    check_remote_counters(old_responses);
    network.release_on_match = 0;
  endtask

  // Two responses nobody asked for, the first taken in the cycle after the last old answer
  task automatic test_stray_after_owed();
    logic [127:0] entries [$];
    logic [31:0] sent;
    logic [31:0] dropped;
    int unsigned low;
    int unsigned owed;
    int unsigned wait_start;
    memory.configure(2, 2, 100, 0);
    network.latency_min = 550;
    network.latency_max = 650;
    set_node(9'h0d2);
    for (int i = 0; i < 40; i++)
      entries.push_back(remote_dihedral());
    load_table(entries);

    // Queue the strays with a tag past every tracker size and a stamp no step uses
    for (int i = 0; i < 2; i++) begin
      stray_words.push_back({1'b0, 4'd3, 7'(82 + i), 20'h0_f00d + 20'(i), 96'(random32())});
      network.strays.push_back(stray_words[i]);
    end

    // Reset once some 20 requests are out. Both figures come from the seed alone, because the
    // ring traffic draws from the bench's generator at a rate set by the clk period.
    low = 8 + seed % 6;
    reset_with_requests(4'd9, 40, 17 + seed * 3 % 7, low);
    owed = network.owed(1);

    // Wait for the old answers and both strays
    wait_start = cycle;
    while (stray_cycles.size() < 2 && cycle < wait_start + 2000)
      @(posedge clk);
    $display("  %0d old answers taken, the last at cycle %0d, %0d strays taken", old_responses, last_old_cycle,
             stray_cycles.size());
    foreach (stray_cycles[i])
      $display("  stray %0d taken at cycle %0d", i, stray_cycles[i]);
    if (owed == 0 || old_responses != owed)
      error($sformatf("%0d old answers owed after the reset and %0d taken", owed, old_responses));
    if (stray_cycles.size() < 2)
      error($sformatf("%0d of 2 strays taken within 2000 cycles", stray_cycles.size()));
    else if (stray_cycles[0] != last_old_cycle + 1 || stray_cycles[1] != last_old_cycle + 2)
      error($sformatf("strays taken at cycles %0d and %0d, not in the two cycles after the last old answer at %0d",
                      stray_cycles[0], stray_cycles[1], last_old_cycle));
    sweep_after_reset();

    // Run the table again with a new stamp, within a bound
    start_step(4'd10, 40);
    wait_start = cycle;
    while (seen_count < step_count && cycle < wait_start + 6000)
      @(posedge clk);
    if (seen_count < step_count) begin
      snap(SNAP_REQUESTS, sent);
      snap(SNAP_RESP_DROPPED, dropped);
      error($sformatf("step %0d dispatched %0d of %0d terms in 6000 cycles: REQUESTS %0d, RESP_DROPPED %0d",
                      step_stamp, seen_count, step_count, sent, dropped));
      finish_bench();
    end
    finish_step();
    $display("  step took %0d cycles with %0d requests for %0d remote atoms", cycle - wait_start, requests,
             remote_homes.size());
    if (requests != remote_homes.size())
      error($sformatf("%0d requests for %0d remote atoms", requests, remote_homes.size()));
    check_remote_counters(old_responses + stray_cycles.size());
  endtask

  // Ring reset released in mid-frame while frames pass back to back
  task automatic test_ring_frame();
    logic [31:0] value;
    logic [7:0] status;
    logic [31:0] header;
    int unsigned low;
    int unsigned id;
    bit middle;
    for (int episode = 0; episode < 4; episode++) begin
      set_node(9'h0a5);
      middle = (seed + episode) % 2 == 1;
      low = 4 + below(6);

      // Frames for stations 3 and 5 hops on, whose data words read as NODE writes to this one
      for (int f = 0; f < 40; f++) begin
        header = {1'b0, 1'(below(2)), f % 2 == 0 ? 6'd3 : 6'd5, 8'(below(256)), 8'(below(256)), 8'd0};
        id = new_frame(header, {16'h0001, 16'(random32())}, 0);
        push_frame(id);
      end
      push_gap();
      for (int f = 0; f < 6; f++) begin
        header = {1'b0, 1'(below(2)), 6'd3, 8'(below(256)), 8'(below(256)), 8'd0};
        id = new_frame(header, {16'h0001, 16'(random32())}, 0);
        push_frame(id);
      end
      push_gap();

      // Reset the ring in mid-traffic and release it before a header or a data word
      wait_ring_cycles(16 + below(4));
      @(negedge ring_clk);
      drive_ring_rst_n(0);
      repeat (low) @(negedge ring_clk);
      while ((driven_word.role == ROLE_DATA) != middle)
        @(negedge ring_clk);
      low = ring_low_cycles;
      drive_ring_rst_n(1);
      $display("  ring reset %0d: %0d ring cycles, released before a %0s word", episode, low,
               middle ? "data" : "header");
      while (ring_words.size() > 0)
        @(posedge ring_clk);
      wait_ring_cycles(4);

      // Nothing but the host may have written
      read_register(REG_WRITE_STATE, value, status);
      if (value[15:8] != 0)
        error($sformatf("WRITE_STATE counts %0d writes after the ring reset, the host posted none", value[15:8]));
      snap(SNAP_NODE, value);
      if (value[8:0] != node)
        error($sformatf("NODE is %h after the ring reset, the host wrote %h", value[8:0], node));
      if (frames_changed > 3)
        error($sformatf("%0d more frames came back changed after ring reset %0d", frames_changed - 3, episode));
      frames_changed = 0;
      $display("  %0d frames passed whole and %0d dropped so far", frames_passed, frames_dropped);
    end
  endtask

  // Core reset while the ring station samples a snapshot. The station's own assertion
  // snap_data_held reports data that changes under its synchronized acknowledge.
  task automatic test_snapshot();
    logic [31:0] value;
    logic [31:0] earlier;
    int unsigned delay;
    bit accepted;
    for (int round = 0; round < 12; round++) begin
      delay = (3 * round + seed) % 36;
      set_node(9'(below(512)));
      earlier = {16'd0, 8'd1, 1'b0, 1'b1, 1'b1, 1'b0, 4'd0};

      // Reset the core a number of cycles after the station posted the request, which
      // the core acknowledges some four cycles later
      write_register(REG_SNAP_SELECT, SNAP_STATUS, accepted);
      wait_cycles(delay);
      core_reset(16);
      if (!accepted)
        error("SNAP_SELECT write not accepted");
      read_snapshot(value);
      $display("  round %0d: reset %0d cycles after the request was posted, STATUS snapshot %h", round, delay, value);
      if (value != earlier && !(value[31:16] == 0 && value[15:7] == 0 && value[4:0] == 0))
        error($sformatf("STATUS snapshot %h fits neither %h before the reset nor a value after it", value, earlier));
      wait_sweep();
    end
  endtask

  // Note when the memory first answers an old read
  always @(posedge clk)
    if (memory.stale_delivered != 0 && memory_first_old_cycle == 0)
      memory_first_old_cycle = cycle;

  // Choose and run the test
  initial begin
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "load_reset";
    void'($value$plusargs("seed=%d", seed));
    state = seed * 32'h9e37_79b9 + 32'h0bad_cafe;
    if (state == 0)
      state = 1;
    memory.seed(seed + 11);
    network.seed(seed + 23);
    sink.seed(seed + 37);
    cycle = 0;
    cycle_limit = 60000;
    errors = 0;
    finished = 0;
    node = 0;
    load_pointer = 0;
    loads_seen = 0;
    loads_in_reset = 0;
    load_reset_pending = 0;
    step_number = 100;
    interrupted_step = 0;
    step_armed = 0;
    step_stamp = 0;
    step_count = 0;
    seen_count = 0;
    step_start_cycle = 0;
    requests = 0;
    old_responses = 0;
    last_old_cycle = 0;
    core_low_cycles = 0;
    stream_on = 0;
    stream_taken = 0;
    local_counter = 0;
    remote_counter = 0;
    ring_low_cycles = 0;
    ring_high_cycles = 0;
    frames = 0;
    ring_checks = 0;
    frames_passed = 0;
    frames_dropped = 0;
    frames_changed = 0;
    out_previous_valid = 0;
    out_previous_role = ROLE_HEADER;
    out_previous_frame = 0;
    driven_word = '0;
    station_word = '0;
    station_word_high = 0;
    station_word_pin = 0;
    memory_first_old_cycle = 0;
    write_posted_cycle = 0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_known[i] = 0;
      table_entries[i] = '0;
      seen[i] = 0;
      expected[i] = '0;
    end
    for (int i = 0; i < 128; i++) begin
      tag_busy[i] = 0;
      tag_atom[i] = '0;
    end
    tload_valid_level = 0;
    tload_data_level = '0;
    rst_n_level = 0;
    ring_rst_n_level = 0;
    tload_valid = 0;
    tload_data = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    scan_ring_in = 0;
    rst_n = 0;
    ring_rst_n = 0;
    $display("  test %0s seed %0d, clk period %0.3f ns, ring clock offset %0.2f ns", test_name, seed, period_ns,
             ring_offset_ns);

    power_up();
    case (test_name)
      "load_reset": test_load_reset();
      "local_reset": test_local_reset();
      "remote_restart": test_remote_restart();
      "remote_stamp": test_remote_stamp();
      "stray_after_owed": test_stray_after_owed();
      "ring_frame": test_ring_frame();
      "snapshot": test_snapshot();
      default: error($sformatf("unknown test %0s", test_name));
    endcase
    wait_cycles(20);
    $display("  test %0s done", test_name);
    finish_bench();
  end

endmodule
