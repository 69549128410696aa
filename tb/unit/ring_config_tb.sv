// Ring station and core configuration unit test

module ring_config_tb;

  localparam logic [1:0] WRITE_REQUEST = 2'd0;
  localparam logic [1:0] READ_REQUEST = 2'd1;
  localparam logic [1:0] WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] READ_RESPONSE = 2'd3;

  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] NODE = 8'h01;
  localparam logic [7:0] STEP = 8'h02;
  localparam logic [7:0] WRITE_STATE = 8'h03;
  localparam logic [7:0] SNAP_SELECT = 8'h04;
  localparam logic [7:0] SNAP_DATA = 8'h05;

  localparam logic [3:0] STATUS = 4'd0;
  localparam logic [3:0] CORE_NODE = 4'd1;
  localparam logic [3:0] TERM_COUNT = 4'd2;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rst;
  logic        ring_rst;

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic        cfg_req;
  logic        cfg_select;
  logic [31:0] cfg_data;
  logic        cfg_ack;
  logic        snap_req;
  logic [3:0]  snap_index;
  logic        snap_ack;
  logic [31:0] snap_data;

  logic        idle = 1'b1;
  logic        sweep_done = 1'b1;
  logic [8:0]  events = 9'd0;
  logic [8:0]  node_id;
  logic        step_start;
  logic [3:0]  step_stamp;
  logic [9:0]  term_count;

  int          passed = 0;
  int          failed = 0;
  int          step_starts = 0;
  logic [7:0]  sequence_number = 8'd0;
  logic        rst_before = 1'b0;
  logic        ring_rst_before = 1'b0;

  // Clocks of unrelated phase and ratio
  real         core_half_period = 0.5555;

  always #(core_half_period) clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Reset trees
  bti_reset_sync #(
    .COPIES (1)
  ) core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .rst         (rst)
  );

  bti_reset_sync #(
    .COPIES (1)
  ) ring_reset (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .rst         (ring_rst)
  );

  // Units under test
  bti_ring_station station (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_select     (cfg_select),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .snap_req       (snap_req),
    .snap_index     (snap_index),
    .snap_ack       (snap_ack),
    .snap_data      (snap_data)
  );

  bti_config config_unit (
    .clk        (clk),
    .rst        (rst),
    .ring_rst_n (ring_rst_n),
    .cfg_req    (cfg_req),
    .cfg_select (cfg_select),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .snap_req   (snap_req),
    .snap_index (snap_index),
    .snap_ack   (snap_ack),
    .snap_data  (snap_data),
    .idle       (idle),
    .sweep_done (sweep_done),
    .events     (events),
    .node_id    (node_id),
    .step_start (step_start),
    .step_stamp (step_stamp),
    .term_count (term_count)
  );

  // Record checks
  function automatic void check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, name);
    end
  endfunction

  // Watch the reset rules and count step starts
  always @(posedge clk) begin
    if (rst_before && (cfg_ack || snap_ack)) begin
      check(1'b0, "acknowledge high during core reset");
    end
    rst_before <= rst;
    if (step_start) begin
      step_starts++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_before && ring_out_valid) begin
      check(1'b0, "ring output valid during ring reset");
    end
    ring_rst_before <= ring_rst;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL: watchdog expired");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Ring host
  task automatic ring_cycle();
    @(posedge ring_clk);
    #1;
  endtask

  task automatic core_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic frame(input logic [1:0] kind, input logic [5:0] hops, input logic [7:0] address,
                       input logic [31:0] data, output logic [31:0] header_out,
                       output logic [31:0] data_out);
    sequence_number = sequence_number + 8'd1;
    ring_in_valid = 1'b1;
    ring_in_data = {kind, hops, address, sequence_number, 8'd0};
    ring_cycle();
    header_out = ring_out_data;
    ring_in_data = data;
    ring_cycle();
    data_out = ring_out_data;
    ring_in_valid = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data,
                                output logic accepted);
    logic [31:0] header;
    logic [31:0] echo;
    frame(WRITE_REQUEST, 6'd0, address, data, header, echo);
    check(header[31:30] == WRITE_RESPONSE && header[23:8] == {address, sequence_number}
          && echo == data, "write response frame");
    accepted = header[0];
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value,
                               output logic [7:0] status);
    logic [31:0] header;
    frame(READ_REQUEST, 6'd0, address, 32'd0, header, value);
    check(header[31:30] == READ_RESPONSE && header[29:8] == {6'd0, address, sequence_number},
          "read response frame");
    status = header[7:0];
  endtask

  task automatic wait_write_done();
    logic [31:0] value;
    logic [7:0] status;
    int tries;
    tries = 0;
    value = 32'd1;
    while (value[0] && tries < 40) begin
      register_read(WRITE_STATE, value, status);
      tries++;
    end
    check(!value[0], "write crossing completes");
  endtask

  task automatic snapshot(input logic [3:0] index, output logic [31:0] value);
    logic accepted;
    logic [7:0] status;
    int tries;
    accepted = 1'b0;
    tries = 0;
    while (!accepted && tries < 20) begin
      register_write(SNAP_SELECT, {28'd0, index}, accepted);
      tries++;
    end
    check(accepted, "snapshot started");
    status = 8'd0;
    tries = 0;
    while (!status[1] && tries < 20) begin
      register_read(SNAP_DATA, value, status);
      tries++;
    end
    check(status[1], "snapshot completes");
  endtask

  task automatic expect_core(input logic [3:0] index, input logic [31:0] expected, input string name);
    logic [31:0] value;
    snapshot(index, value);
    check(value == expected, name);
    if (value != expected) begin
      $display("  index %0d read %h, expected %h", index, value, expected);
    end
  endtask

  task automatic write_and_wait(input logic [7:0] address, input logic [31:0] data);
    logic accepted;
    register_write(address, data, accepted);
    check(accepted, "write accepted");
    wait_write_done();
  endtask

  task automatic wait_ring_reset_end();
    ring_cycle();
    while (ring_rst) begin
      ring_cycle();
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    snapshot(STATUS, status);
  endtask

  // Tests
  initial begin
    logic [31:0] value;
    logic [31:0] header;
    logic [31:0] status;
    logic [7:0] response_status;
    logic accepted;
    logic rejected_accepted;
    int starts_before;
    int count_before;
    logic [3:0] stamp;

    // Power-up with both resets
    $display("test: power-up and access in the first ring cycle after reset");
    repeat (10) ring_cycle();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_reset_end();
    register_read(IDENT, value, response_status);
    check(value == 32'h4254_0001 && response_status == 8'h03, "IDENT read in the first cycle");
    expect_core(CORE_NODE, 32'd0, "NODE cleared at power-up");
    expect_core(STATUS, 32'h0000_0060, "STATUS after power-up");

    // Words for other stations
    $display("test: forwarding and empty slots");
    frame(READ_REQUEST, 6'd3, STEP, 32'hdead_beef, header, value);
    check(header[31:24] == {READ_REQUEST, 6'd2} && header[23:0] == {STEP, sequence_number, 8'd0},
          "request hop count decreased");
    check(value == 32'hdead_beef, "request data word passed");
    frame(WRITE_RESPONSE, 6'd0, NODE, 32'h1234_5678, header, value);
    check(header == {WRITE_RESPONSE, 6'd0, NODE, sequence_number, 8'd0} && value == 32'h1234_5678,
          "response passed unchanged");
    frame(READ_RESPONSE, 6'd5, IDENT, 32'h0000_0001, header, value);
    check(header == {READ_RESPONSE, 6'd5, IDENT, sequence_number, 8'd0} && value == 32'h1,
          "response with hops passed unchanged");
    ring_cycle();
    check(!ring_out_valid, "empty slot passed as empty");
    register_read(NODE, value, response_status);
    check(value == 32'd0 && response_status == 8'd0, "write-only register does not read");
    register_read(8'h2a, value, response_status);
    check(value == 32'd0 && response_status == 8'd0, "unused address does not read");
    register_write(IDENT, 32'h1, accepted);
    check(!accepted, "write to IDENT not accepted");

    // NODE write
    $display("test: NODE write crosses and is applied");
    write_and_wait(NODE, 32'h0000_0123);
    check(node_id == 9'h123, "core node number");
    expect_core(CORE_NODE, 32'h0000_0123, "NODE read back");
    expect_core(STATUS, 32'h0000_0160, "STATUS counts one applied write");
    register_read(WRITE_STATE, value, response_status);
    check(value == 32'h0000_0100, "WRITE_STATE counts one posted write");

    // Rejected write while crossing
    $display("test: write rejected while another is crossing");
    register_write(NODE, 32'h0000_0044, accepted);
    register_write(NODE, 32'h0000_0055, rejected_accepted);
    check(accepted && !rejected_accepted, "second write rejected");
    register_write(SNAP_SELECT, 32'h0, accepted);
    register_write(SNAP_SELECT, 32'h1, rejected_accepted);
    check(accepted && !rejected_accepted, "second snapshot rejected");
    wait_write_done();
    expect_core(CORE_NODE, 32'h0000_0044, "first write applied, second not");
    expect_core(STATUS, 32'h0000_0260, "STATUS counts two applied writes");
    register_read(WRITE_STATE, value, response_status);
    check(value == 32'h0000_0200, "WRITE_STATE counts two posted writes");

    // Step starts
    $display("test: step start rules");
    sweep_done = 1'b0;
    starts_before = step_starts;
    write_and_wait(STEP, {18'd0, 10'd300, 4'd5});
    check(step_starts == starts_before, "no step before the sweep is done");
    expect_core(STATUS, 32'h0000_0320, "STATUS shows sweep not done");
    sweep_done = 1'b1;
    write_and_wait(STEP, {18'd0, 10'd300, 4'd5});
    check(step_starts == starts_before + 1 && step_stamp == 4'd5 && term_count == 10'd300,
          "step started");
    expect_core(STATUS, 32'h0000_0475, "STATUS shows stamp 5");
    expect_core(TERM_COUNT, 32'd300, "TERM_COUNT read back");
    write_and_wait(STEP, {18'd0, 10'd100, 4'd5});
    check(step_starts == starts_before + 1, "repeated stamp ignored");
    expect_core(TERM_COUNT, 32'd300, "TERM_COUNT kept");
    idle = 1'b0;
    write_and_wait(STEP, {18'd0, 10'd100, 4'd6});
    check(step_starts == starts_before + 1, "no step while busy");
    expect_core(STATUS, 32'h0000_0655, "STATUS counts ignored steps and shows busy");
    idle = 1'b1;

    // Counters
    $display("test: snapshot of every core register");
    for (int k = 0; k < 9; k++) begin
      for (int n = 0; n <= k; n++) begin
        core_cycle();
        events = 9'd1 << k;
      end
      core_cycle();
      events = 9'd0;
    end
    core_cycle();
    events = 9'h1ff;
    core_cycle();
    events = 9'd0;
    for (int k = 0; k < 9; k++) begin
      expect_core(4'(k + 3), 32'(k + 2), $sformatf("counter %0d", k + 3));
    end
    for (int k = 12; k < 16; k++) begin
      expect_core(4'(k), 32'd0, $sformatf("index %0d reads zero", k));
    end

    // Ring reset at each phase of a STEP write
    $display("test: ring reset during a write");
    stamp = 4'd7;
    for (int offset = 0; offset < 10; offset++) begin
      read_status(status);
      count_before = int'(status[15:8]);
      starts_before = step_starts;
      fork
        begin
          repeat (3) ring_cycle();
          frame(WRITE_REQUEST, 6'd0, STEP, {18'd0, 10'd20, stamp}, header, value);
        end
        begin
          repeat (offset) ring_cycle();
          ring_rst_n = 1'b0;
          repeat (4) ring_cycle();
          ring_rst_n = 1'b1;
        end
      join
      wait_ring_reset_end();
      register_read(WRITE_STATE, value, response_status);
      check(value[15:8] == 8'd0 && response_status == 8'h03, "WRITE_STATE read in the first cycle");
      wait_write_done();
      read_status(status);
      check(int'(status[15:8]) - count_before == step_starts - starts_before
            && step_starts - starts_before <= 1, "write applied at most once");
      check((status[3:0] == stamp) == (step_starts != starts_before), "host can tell");
      if (status[3:0] != stamp) begin
        write_and_wait(STEP, {18'd0, 10'd20, stamp});
      end
      check(step_starts == starts_before + 1 && step_stamp == stamp, "step started exactly once");
      stamp = stamp + 4'd1;
    end
    expect_core(CORE_NODE, 32'h0000_0044, "ring reset keeps NODE");

    // Core reset at each phase of a STEP write
    $display("test: core reset during a write");
    for (int offset = 0; offset < 16; offset++) begin
      starts_before = step_starts;
      fork
        begin
          register_write(STEP, {18'd0, 10'd20, stamp}, accepted);
          check(accepted, "write accepted");
        end
        begin
          @(posedge cfg_req);
          repeat (2 * offset) core_cycle();
          rst_n = 1'b0;
          repeat (8) core_cycle();
          rst_n = 1'b1;
        end
      join
      wait_write_done();
      check(step_starts - starts_before <= 1, "write applied at most once");
      read_status(status);
      check(status[4] == 1'b0 && status[15:8] == 8'd0, "core reset clears stamp valid and count");
      starts_before = step_starts;
      write_and_wait(STEP, {18'd0, 10'd20, stamp});
      check(step_starts == starts_before + 1, "step restarts with the same stamp");
      stamp = stamp + 4'd1;
    end
    expect_core(CORE_NODE, 32'h0000_0044, "core reset keeps NODE");
    expect_core(4'd3, 32'd0, "core reset clears counters");

    // Requests raised across a core reset
    $display("test: requests raised during a core reset, served in the first cycle after it");
    rst_n = 1'b0;
    repeat (2) ring_cycle();
    register_write(NODE, 32'h0000_0077, accepted);
    check(accepted, "write accepted during core reset");
    register_write(SNAP_SELECT, {28'd0, STATUS}, accepted);
    check(accepted, "snapshot accepted during core reset");
    repeat (3) ring_cycle();
    register_read(WRITE_STATE, value, response_status);
    check(value[0], "write held while the core is in reset");
    rst_n = 1'b1;
    core_cycle();
    while (rst) begin
      core_cycle();
    end
    core_cycle();
    check(cfg_ack && snap_ack, "both acknowledged in the first cycle after reset");
    wait_write_done();
    status = 32'd0;
    response_status = 8'd0;
    while (!response_status[1]) begin
      register_read(SNAP_DATA, status, response_status);
    end
    check(status == 32'h0000_0060, "snapshot taken in the first cycle");
    expect_core(CORE_NODE, 32'h0000_0044, "raised write acknowledged without being applied");
    write_and_wait(NODE, 32'h0000_0077);
    expect_core(CORE_NODE, 32'h0000_0077, "repeated write applied");

    // Core clock slower than the ring clock
    $display("test: handshakes with a core clock slower than the ring clock");
    core_half_period = 23.0;
    read_status(status);
    count_before = int'(status[15:8]);
    for (int k = 0; k < 6; k++) begin
      accepted = 1'b0;
      while (!accepted) begin
        register_write(NODE, 32'(9'h100 + k), accepted);
      end
    end
    wait_write_done();
    read_status(status);
    check(int'(status[15:8]) == count_before + 6, "every accepted write applied once");
    expect_core(CORE_NODE, 32'h0000_0105, "last write applied");
    expect_core(TERM_COUNT, 32'd0, "TERM_COUNT after a previous snapshot");
    expect_core(CORE_NODE, 32'h0000_0105, "NODE after a previous snapshot");
    expect_core(STATUS, {16'd0, 8'(count_before + 6), 8'h60}, "STATUS after a previous snapshot");

    // A slow core may acknowledge a request dropped by a ring reset only after the reset has
    // ended, so here only the at-most-once rule holds.
    register_write(NODE, 32'h0000_0066, accepted);
    check(accepted, "write accepted");
    repeat (3) ring_cycle();
    ring_rst_n = 1'b0;
    repeat (4) ring_cycle();
    ring_rst_n = 1'b1;
    wait_ring_reset_end();
    accepted = 1'b0;
    while (!accepted) begin
      register_write(NODE, 32'h0000_0088, accepted);
    end
    wait_write_done();
    read_status(status);
    check(int'(status[15:8]) <= count_before + 8, "each write applied at most once");
    core_half_period = 0.5555;

    // Both resets together
    $display("test: both resets clear NODE");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) ring_cycle();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_reset_end();
    register_write(NODE, 32'h0000_0011, accepted);
    check(accepted, "write accepted in the first cycle after both resets");
    wait_write_done();
    expect_core(STATUS, 32'h0000_0160, "write after both resets applied");
    expect_core(CORE_NODE, 32'h0000_0011, "NODE written after both resets");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) ring_cycle();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_reset_end();
    expect_core(CORE_NODE, 32'd0, "NODE cleared by both resets");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
