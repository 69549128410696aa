// Force pipeline stand-in

`timescale 1ns/1ps

module bti_dispatch_sink (
  input  logic clk,
  input  logic dispatch_valid,
  output logic dispatch_ready
);

  // Settings, written by the bench
  int unsigned ready_percent;
  bit hold;

  int unsigned state;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic seed(input int unsigned value);
    state = value * 32'h6c07_8965 + 32'h5bd1_e995;
    if (state == 0)
      state = 1;
  endtask

  initial begin
    ready_percent = 100;
    hold = 0;
    state = 1;
    dispatch_ready = 0;
  end

  // Draw ready for the next cycle
  always @(posedge clk)
    dispatch_ready <= !hold && (random32() % 100) < ready_percent;

endmodule
