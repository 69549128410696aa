// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and parities traced from the netlist
  `include "chains.svh"

  localparam int CHAINS = 9;
  localparam real PERIOD = 10.0;
  localparam int EXTRA = 64;
  localparam int REPORTED = 10;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         scan_en = 1;
  logic [7:0]   scan_in = '0;
  logic         scan_ring_in = 0;
  logic [7:0]   scan_out;
  logic         scan_ring_out;

  bti dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out),
    .tload_valid    (1'b0),
    .tload_ready    (),
    .tload_data     ('0),
    .preq_valid     (),
    .preq_ready     (1'b0),
    .preq_data      (),
    .presp_valid    (1'b0),
    .presp_ready    (),
    .presp_data     ('0),
    .lrd_req_valid  (),
    .lrd_req_ready  (1'b0),
    .lrd_req_data   (),
    .lrd_resp_valid (1'b0),
    .lrd_resp_ready (),
    .lrd_resp_data  ('0),
    .dispatch_valid (),
    .dispatch_ready (1'b0),
    .dispatch_data  (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  int longest;
  int pattern_length;
  int cycles;
  bit pattern [CHAINS][$];
  int passed = 0;
  int failed = 0;
  int chain_failed [CHAINS];

  function automatic logic [CHAINS-1:0] outputs();
    return {scan_ring_out, scan_out};
  endfunction

  task automatic drive(int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      logic value;
      value = cycle < pattern_length ? pattern[c][cycle] : 1'b0;
      if (c < 8)
        scan_in[c] = value;
      else
        scan_ring_in = value;
    end
  endtask

  initial begin
    // Size the pattern beyond the longest chain
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    pattern_length = longest + EXTRA;
    cycles = longest - 1 + pattern_length;

    // Fill each chain's pattern from a 16-bit LFSR with its own seed
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1F35 * (c + 1));
      for (int k = 0; k < pattern_length; k++) begin
        pattern[c].push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    $display("Scan shift: %0d chains, longest %0d, %0d pattern bits a chain, %0d shift cycles",
             CHAINS, longest, pattern_length, cycles);
    for (int c = 0; c < CHAINS; c++)
      $display("  chain %0d: %0d flip-flops, %s", c, CHAIN_LENGTH[c],
               CHAIN_INVERTS[c] ? "inverting" : "not inverting");

    // Shift with both clocks on one period
    drive(0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2);
      clk = 1;
      ring_clk = 1;
      #(PERIOD / 2);
      clk = 0;
      ring_clk = 0;

      // Check each output against the bit that entered its chain LENGTH edges ago
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        logic expected;
        logic actual;
        index = cycle - CHAIN_LENGTH[c] + 1;
        if (index < 0 || index >= pattern_length)
          continue;
        expected = pattern[c][index] ^ CHAIN_INVERTS[c];
        actual = outputs()[c];
        if (actual === expected) begin
          passed++;
        end
        else begin
          failed++;
          chain_failed[c]++;
          if (failed <= REPORTED)
            $display("  MISMATCH chain %0d, cycle %0d, bit %0d: got %b, expected %b",
                     c, cycle, index, actual, expected);
        end
      end

      drive(cycle + 1);
      if ((cycle + 1) % 500 == 0 || cycle + 1 == cycles)
        $display("Scan shift: cycle %0d of %0d, %0d passed, %0d failed", cycle + 1, cycles, passed, failed);
    end

    for (int c = 0; c < CHAINS; c++)
      if (chain_failed[c] > 0)
        $display("  chain %0d: %0d bits failed", c, chain_failed[c]);
    $display("Scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed != CHAINS * pattern_length)
      $error("Scan shift FAILED");
    else
      $display("Scan shift PASSED");
    $finish;
  end

endmodule
