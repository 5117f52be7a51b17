module hold_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0, n1, n2, n3, n4, n5, n6, n7, n8;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n0));
  HB4xp67_ASAP7_75t_R hold1 (.A(n0), .Y(n1));
  HB4xp67_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  HB4xp67_ASAP7_75t_R hold3 (.A(n2), .Y(n3));
  HB4xp67_ASAP7_75t_R hold4 (.A(n3), .Y(n4));
  HB4xp67_ASAP7_75t_R hold5 (.A(n4), .Y(n5));
  HB4xp67_ASAP7_75t_R hold6 (.A(n5), .Y(n6));
  HB4xp67_ASAP7_75t_R hold7 (.A(n6), .Y(n7));
  HB4xp67_ASAP7_75t_R hold8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n8), .QN(q));
endmodule
