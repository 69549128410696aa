// Reach of the three surviving mutants

`timescale 1ns/1ps

module tracker_probe (
  input logic       clk,
  input logic       rst,
  input logic       free_here,
  input logic       waiter_here,
  input logic       allocate_here,
  input logic [1:0] state,
  input logic [6:0] waiters,
  input logic       fill_busy,
  input logic [6:0] fill_tag
);

  int unsigned frees = 0;
  int unsigned frees_counted = 0;
  int unsigned stale_cycles = 0;
  int unsigned stale_reads = 0;
  int unsigned stale_cleared = 0;
  logic        stale;

  // A free entry whose waiter count is not zero holds a count that the mutant left behind
  assign stale = (state == 2'd0) & (waiters != 7'd0);

  // Count frees of entry 4 and every use of a count left behind
  always @(posedge clk) begin
    if (!rst) begin
      if (free_here) begin
        frees++;
        if (waiters != 7'd0 || waiter_here)
          frees_counted++;
      end
      if (stale) begin
        stale_cycles++;
        if (fill_busy && fill_tag == 7'd4)
          stale_reads++;
        if (allocate_here)
          stale_cleared++;
      end
    end
  end

  final begin
    $display("PROBE waiters4 frees=%0d frees_counted=%0d stale_cycles=%0d stale_reads=%0d stale_cleared=%0d",
             frees, frees_counted, stale_cycles, stale_reads, stale_cleared);
  end

endmodule

module core_probe (
  input logic       clk,
  input logic       rst,
  input logic       step_apply,
  input logic       walk_start,
  input logic [9:0] term_count
);

  int unsigned loads = 0;
  int unsigned loads_bit6 = 0;
  int unsigned walks = 0;
  int unsigned gap = 0;
  int unsigned gap_least = 0;
  int unsigned gap_most = 0;
  bit          counting = 0;

  // Count term-count loads and the cycles from each load to its walk start
  always @(posedge clk) begin
    if (rst) begin
      counting <= 0;
    end else begin
      if (step_apply) begin
        loads++;
        if (term_count[6])
          loads_bit6++;
      end
      if (walk_start && counting) begin
        walks++;
        if (walks == 1 || gap < gap_least)
          gap_least = gap;
        if (gap > gap_most)
          gap_most = gap;
      end
      // Count from the edge that loaded the count, one before step_apply is seen
      if (step_apply) begin
        counting <= 1;
        gap <= 2;
      end else if (walk_start) begin
        counting <= 0;
      end else begin
        gap <= gap + 1;
      end
    end
  end

  final begin
    $display("PROBE count6 loads=%0d loads_bit6=%0d walks=%0d gap_least=%0d gap_most=%0d",
             loads, loads_bit6, walks, gap_least, gap_most);
  end

endmodule

module table_probe (
  input logic       clk,
  input logic       rst,
  input logic [1:0] bank_enable,
  input logic       read_valid,
  input logic       output_bank
);

  int unsigned idle_cycles = 0;
  int unsigned reads = 0;

  // Count cycles in which bank 1 is idle, and the reads that take its word
  always @(posedge clk) begin
    if (!rst) begin
      if (!bank_enable[1])
        idle_cycles++;
      if (read_valid && output_bank)
        reads++;
    end
  end

  final begin
    $display("PROBE table1 idle_cycles=%0d reads=%0d", idle_cycles, reads);
  end

endmodule

bind bti_tracker tracker_probe waiters4 (
  .clk           (clk),
  .rst           (rst),
  .free_here     (entries[4].free_here),
  .waiter_here   (entries[4].waiter_here),
  .allocate_here (entries[4].allocate_here),
  .state         (state_q[4]),
  .waiters       (waiters_q[4]),
  .fill_busy     (fill_busy),
  .fill_tag      (7'(fill_tag))
);

bind bti_core core_probe count6 (
  .clk        (clk),
  .rst        (rst[7]),
  .step_apply (step_apply_q),
  .walk_start (walk_start),
  .term_count (term_count)
);

bind bti_table table_probe table1 (
  .clk         (clk),
  .rst         (rst),
  .bank_enable (bank_enable),
  .read_valid  (read_valid),
  .output_bank (output_bank_q)
);
