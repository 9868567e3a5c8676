module mcf_slice (a, y);
  input a;
  output y;
  wire [3:0] chain;

  INVx1_ASAP7_75t_SL first (.A(a), .Y(chain[0]));
  INVx1_ASAP7_75t_SL second (.A(chain[0]), .Y(chain[1]));
  INVx1_ASAP7_75t_SL third (.A(chain[1]), .Y(chain[2]));
  INVx1_ASAP7_75t_L fourth (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_L \out$buffer  (.A(chain[3]), .Y(y));
endmodule
