// expect: SLVT share 40.0% is over 28%
// A readable netlist in which two of five cells are SLVT.
module bti(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;
  NAND2x2_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L u_and (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  BUFx2_ASAP7_75t_L u_out (.A(q), .Y(y));
endmodule
