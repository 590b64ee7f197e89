module slvt_over (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(b), .Y(n2));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(y));
endmodule
