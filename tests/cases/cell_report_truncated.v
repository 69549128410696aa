// expect: has no endmodule
// A netlist cut off in the middle of an instance.
module bti(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  INVx2_ASAP7_75t_L u_inv (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk),
