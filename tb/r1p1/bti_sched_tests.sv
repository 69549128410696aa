// Scheduling testers

`timescale 1ns/1ps

// Two modules with the same body, because the simulator binds a class declared
// in a module to a single instance
module bti_sched_tests (
`include "bti_tester_pins.svh"
);
`include "bti_sched_body.svh"
endmodule

module bti_sched_tests_2 (
`include "bti_tester_pins.svh"
);
`include "bti_sched_body.svh"
endmodule
