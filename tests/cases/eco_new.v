module eco_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n3;
  wire q;
  wire d;

  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(y));
  XOR2x2_ASAP7_75t_R g4 (.A(n1), .B(c), .Y(d));
  DFFHQNx1_ASAP7_75t_R \state_q$_DFF_P_ (.CLK(clk), .D(d), .QN(q));
endmodule
