module eco_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire q;
  wire d;

  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(y));
  OR2x2_ASAP7_75t_R g3 (.A(n1), .B(c), .Y(d));
  SDFHx1_ASAP7_75t_R \state_q$_DFF_P_ (.CLK(clk), .D(d), .QN(q), .SE(1'b0), .SI(1'b0));
endmodule
