module sample (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_X _1_ (.A(a), .Y(y));
endmodule
