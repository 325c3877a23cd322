module rpe_bank(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx1_ASAP7_75t_L _1_ (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L _2_ (.CLK(clk), .D(n1), .QN(q));
endmodule
