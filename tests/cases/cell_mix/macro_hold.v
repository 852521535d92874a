module sample (a, b, c, q);
  input a;
  input b;
  input c;
  output [1:0] q;
  wire n1;
  wire n2;
  wire n3;
  BUFx2_ASAP7_75t_R hold1 (.A(a),
    .Y(n1));
  BUFx2_ASAP7_75t_R hold2 (.A(n1),
    .Y(n2));
  BUFx4_ASAP7_75t_L hold3 (.A(b),
    .Y(n3));
  fakeregfile_128x64 u_macro (.rclk(c),
    .wclk(c),
    .ren_in(n2),
    .wen_in(c),
    .raddr_in({n3,
    c}),
    .rdata_out({q[1],
    q[0]}));
endmodule
