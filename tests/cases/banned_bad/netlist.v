// Banned cells of the late kit release beside allowed ones of the same names
module apatite_hiz (a, b, c, y0, y1, y2, y3, y4);
  input a;
  input b;
  input c;
  output y0;
  output y1;
  output y2;
  output y3;
  output y4;
  wire n0;
  wire n1;

  XOR2xp5_ASAP7_75t_R u_xor (.A(a), .B(b), .Y(n0));
  XOR2x1_ASAP7_75t_R u_xor_wide (.A(a), .B(c), .Y(y0));
  NOR3xp33_ASAP7_75t_L u_nor (.A(a), .B(b), .C(c), .Y(y1));
  BUFx2_ASAP7_75t_SL u_buf_slvt (.A(n0), .Y(y2));
  BUFx2_ASAP7_75t_R u_buf_rvt (.A(n0), .Y(n1));
  INVxp33_ASAP7_75t_R u_inv_rvt (.A(n1), .Y(y3));
  INVxp33_ASAP7_75t_SL u_inv_slvt (.A(n1), .Y(y4));
endmodule
