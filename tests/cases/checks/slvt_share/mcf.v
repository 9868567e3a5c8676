module mcf (a, y);
  input a;
  output y;
  wire [8:0] link;

  BUFx2_ASAP7_75t_L input_buffer (.A(a), .Y(link[0]));
  mcf_slice u_slice0 (.a(link[0]), .y(link[1]));
  mcf_slice u_slice1 (.a(link[1]), .y(link[2]));
  mcf_slice u_slice2 (.a(link[2]), .y(link[3]));
  mcf_slice u_slice3 (.a(link[3]), .y(link[4]));
  mcf_slice u_slice4 (.a(link[4]), .y(link[5]));
  mcf_slice u_slice5 (.a(link[5]), .y(link[6]));
  mcf_slice u_slice6 (.a(link[6]), .y(link[7]));
  mcf_slice u_slice7 (.a(link[7]), .y(link[8]));
  BUFx2_ASAP7_75t_L output_buffer (.A(link[8]), .Y(y));
endmodule
