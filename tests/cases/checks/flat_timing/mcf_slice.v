module mcf_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire tree1, tree2, tree3, tree4, tree5, tree6, tree7, tree8, tree9, tree10;
  wire middle;

  BUFx2_ASAP7_75t_L buffer1 (.A(clk), .Y(tree1));
  BUFx2_ASAP7_75t_L buffer2 (.A(tree1), .Y(tree2));
  BUFx2_ASAP7_75t_L buffer3 (.A(tree2), .Y(tree3));
  BUFx2_ASAP7_75t_L buffer4 (.A(tree3), .Y(tree4));
  BUFx2_ASAP7_75t_L buffer5 (.A(tree4), .Y(tree5));
  BUFx2_ASAP7_75t_L buffer6 (.A(tree5), .Y(tree6));
  BUFx2_ASAP7_75t_L buffer7 (.A(tree6), .Y(tree7));
  BUFx2_ASAP7_75t_L buffer8 (.A(tree7), .Y(tree8));
  BUFx2_ASAP7_75t_L buffer9 (.A(tree8), .Y(tree9));
  BUFx2_ASAP7_75t_L buffer10 (.A(tree9), .Y(tree10));
  DFFHQNx1_ASAP7_75t_L late (.CLK(tree10), .D(d), .QN(middle));
  DFFHQNx1_ASAP7_75t_L early (.CLK(clk), .D(middle), .QN(q));
  fakeram7_256x32 store (.clk(clk));
endmodule
