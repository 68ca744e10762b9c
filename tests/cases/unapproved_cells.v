module unapproved_cells (
  input  clk,
  input  a,
  input  b,
  input  c,
  input  d,
  input  enable,
  output q,
  output gated_clk
);

  wire sum_n;
  wire sum;

  AOI211x1_ASAP7_75t_R u_stack (.A1(a), .A2(b), .B(c), .C(d), .Y(sum_n));
  INVxp67_ASAP7_75t_R u_inv (.A(sum_n), .Y(sum));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(sum), .QN(q));
  ICGx2p67DC_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));

endmodule
