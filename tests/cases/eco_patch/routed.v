module embrasure_rf(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire d1;
  wire d2;
  wire q1n;
  wire q2n;
  wire e;
  NAND2x1_ASAP7_75t_L g1 (.A(a), .B(b), .Y(e));
  INVx1_ASAP7_75t_L g2 (.A(e), .Y(d1));
  NOR2x1_ASAP7_75t_L g3 (.A(q1n), .B(c), .Y(d2));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.QN(q1n), .CLK(clk), .D(d1));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (.QN(q2n), .CLK(clk), .D(d2));
  INVx1_ASAP7_75t_L g4 (.A(q2n), .Y(y));
endmodule
