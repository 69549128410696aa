// Control outputs known after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_HALF = 0.5555ns;
  localparam realtime RING_HALF = 5.0ns;
  localparam int START_CYCLE = 7;
  localparam int REPORTED = 10;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;

  logic         tload_valid = 0;
  logic         tload_ready;
  logic [127:0] tload_data = 'x;
  logic         lrd_req_valid;
  logic         lrd_req_ready = 0;
  logic         lrd_resp_valid = 0;
  logic         lrd_resp_ready;
  logic [127:0] lrd_resp_data = 'x;
  logic         preq_valid;
  logic         preq_ready = 0;
  logic         presp_valid = 0;
  logic         presp_ready;
  logic [127:0] presp_data = 'x;
  logic         dispatch_valid;
  logic         dispatch_ready = 0;
  logic         ring_in_valid = 0;
  logic [31:0]  ring_in_data = 'x;
  logic         ring_out_valid;

  bti dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .tload_valid    (tload_valid),
    .tload_ready    (tload_ready),
    .tload_data     (tload_data),
    .lrd_req_valid  (lrd_req_valid),
    .lrd_req_ready  (lrd_req_ready),
    .lrd_req_data   (),
    .lrd_resp_valid (lrd_resp_valid),
    .lrd_resp_ready (lrd_resp_ready),
    .lrd_resp_data  (lrd_resp_data),
    .preq_valid     (preq_valid),
    .preq_ready     (preq_ready),
    .preq_data      (),
    .presp_valid    (presp_valid),
    .presp_ready    (presp_ready),
    .presp_data     (presp_data),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (),
    .scan_ring_in   (1'b0),
    .scan_ring_out  ()
  );

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(RING_HALF / 3);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  string phase = "power-up";
  int passed = 0;
  int failed = 0;
  int core_cycle = 0;
  int ring_cycle = 0;
  int core_reset_cycles = 0;
  int ring_reset_cycles = 0;
  bit core_checking = 0;
  bit ring_checking = 0;
  int high [string];
  int loads = 0;

  task automatic check(string name, logic value, int cycle);
    if (!high.exists(name))
      high[name] = 0;
    if (!$isunknown(value)) begin
      passed++;
      high[name] += value;
    end
    else begin
      failed++;
      if (failed <= REPORTED)
        $display("  UNKNOWN %s = %b in %s, cycle %0d", name, value, phase, cycle);
    end
  endtask

  // Count the cycles of each reset and start checking in its seventh
  always @(posedge clk) begin
    core_cycle++;
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles == START_CYCLE - 1)
      core_checking = 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_reset_cycles = ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (ring_reset_cycles == START_CYCLE - 1)
      ring_checking = 1;
  end

  // Sample the outputs in the middle of each cycle
  always @(negedge clk) begin
    if (core_checking) begin
      check("tload_ready", tload_ready, core_cycle + 1);
      check("preq_valid", preq_valid, core_cycle + 1);
      check("presp_ready", presp_ready, core_cycle + 1);
      check("lrd_req_valid", lrd_req_valid, core_cycle + 1);
      check("lrd_resp_ready", lrd_resp_ready, core_cycle + 1);
      check("dispatch_valid", dispatch_valid, core_cycle + 1);
    end

    // Drive the ready inputs low in reset and at random after it
    lrd_req_ready <= rst_n ? $urandom_range(1) : 1'b0;
    preq_ready <= rst_n ? $urandom_range(1) : 1'b0;
    dispatch_ready <= rst_n ? $urandom_range(1) : 1'b0;

    // Offer term loads of known data now and then, and leave the data unknown between them
    if (!tload_valid || tload_ready) begin
      logic offer;
      offer = rst_n && $urandom_range(3) == 0;
      tload_valid <= offer;
      tload_data <= offer ? {$urandom, $urandom, $urandom, $urandom} : 'x;
      loads += offer;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking)
      check("ring_out_valid", ring_out_valid, ring_cycle + 1);
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(CORE_HALF / 2);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #(RING_HALF / 2);
  endtask

  task automatic report();
    $display("X check: %s done at core cycle %0d, ring cycle %0d: %0d passed, %0d failed",
             phase, core_cycle, ring_cycle, passed, failed);
  endtask

  initial begin
    // Both resets, as at power-up
    $display("X check: %s, both resets asserted", phase);
    ring_cycles(12);
    rst_n = 1;
    ring_rst_n = 1;
    core_cycles(400);
    report();

    // Core reset alone
    phase = "core reset";
    rst_n = 0;
    core_cycles(16);
    rst_n = 1;
    core_cycles(400);
    report();

    // Ring reset alone
    phase = "ring reset";
    ring_rst_n = 0;
    ring_cycles(8);
    ring_rst_n = 1;
    ring_cycles(40);
    report();

    foreach (high[name])
      $display("  %s high in %0d checked cycles", name, high[name]);
    $display("  %0d term loads offered", loads);
    $display("X check: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed == 0)
      $error("X check FAILED");
    else
      $display("X check PASSED");
    $finish;
  end

endmodule
