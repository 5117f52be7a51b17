module vqc_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0, y0, y1, y2, y3;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n0));
  vqc_slice u_slice0 (.clk(clk), .a(n0), .y(y0));
  vqc_slice u_slice1 (.clk(clk), .a(y0), .y(y1));
  vqc_slice u_slice2 (.clk(clk), .a(y1), .y(y2));
  vqc_slice u_slice3 (.clk(clk), .a(y2), .y(y3));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(y3), .QN(q));
endmodule
