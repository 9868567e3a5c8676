module mcf (clk, d, q);
  input clk;
  input d;
  output q;
  wire link0, link1, link2, link3, link4, link5, link6, link7, link8;

  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(link0));
  mcf_slice u_slice0 (.clk(clk), .d(link0), .q(link1));
  mcf_slice u_slice1 (.clk(clk), .d(link1), .q(link2));
  mcf_slice u_slice2 (.clk(clk), .d(link2), .q(link3));
  mcf_slice u_slice3 (.clk(clk), .d(link3), .q(link4));
  mcf_slice u_slice4 (.clk(clk), .d(link4), .q(link5));
  mcf_slice u_slice5 (.clk(clk), .d(link5), .q(link6));
  mcf_slice u_slice6 (.clk(clk), .d(link6), .q(link7));
  mcf_slice u_slice7 (.clk(clk), .d(link7), .q(link8));
  DFFHQNx1_ASAP7_75t_L last (.CLK(clk), .D(link8), .QN(q));
endmodule
