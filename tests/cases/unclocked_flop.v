module unclocked_flop (clk, spare_clk, d, q, r);
  input clk;
  input spare_clk;
  input d;
  output q;
  output r;
  wire first_qn;
  wire second_qn;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(first_qn));
  INVx1_ASAP7_75t_R first_out (.A(first_qn), .Y(q));
  DFFHQNx1_ASAP7_75t_R second (.CLK(spare_clk), .D(first_qn), .QN(second_qn));
  INVx1_ASAP7_75t_R second_out (.A(second_qn), .Y(r));
endmodule
