module sample (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L _2_ (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_SL hold3 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
