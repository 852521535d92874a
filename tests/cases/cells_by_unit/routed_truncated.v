module xbar_top (clk,
    tck);
 input clk;
 input tck;

 wire n1;
 wire net1;

 INVx1_ASAP7_75t_R _1_ (.A(net1),
    .Y(n1));
 INVx2_ASAP7_75t_R _2_ (.A(n1));
 AND2x2_ASAP7_75t_SL _3_ (.A(net1),
    .B(n1));
 CKINVDCx5p33_ASAP7_75t_R _6_ (.A(n1));
 INVx1_ASAP7_75t_R _7__12 (.A(tck));
 SDFHx1_ASAP7_75t_L \u_tap.state_q$_DFF_P_  (.CLK(tck),
    .D(n1),
    .SE(1'b0),
    .SI(1'b0));
 ICGx4_ASAP7_75t_R \g_queue[0].u_read_gate.u_icg  (.CLK(clk),
    .ENA(n1),
    .SE(1'b0));
 BUFx2_ASAP7_75t_R hold1 (.A(n1));
 BUFx2_ASAP7_75t_R place2 (.A(n1));
 BUFx2_ASAP7_75t_R wire3 (.A(n1));
 BUFx2_ASAP7_75t_R load_slew4 (.A(n1));
 BUFx2_ASAP7_75t_R rebuffer5 (.A(n1));
 BUFx2_ASAP7_75t_L input6 (.A(clk),
    .Y(net1));
 BUFx2_ASAP7_75t_L output7 (.A(n1));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk));
 INVx1_ASAP7_75t_L clkload0 (.A(clk));
 BUFx12_ASAP7_75t_L partition_clock_root (.A(clk));
 BUFx12_ASAP7_75t_L top_clock_delay_0 (.A(clk));
 BUFx4_ASAP7_75t_L clock_reach_0 (.A(clk));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(n1));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(n1));
 TIEHIx1_ASAP7_75t_L \g_queue[0].u_macro_1  (.H());
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLERxp5_ASAP7_75t_R FILLER_1 ();
 fakeregfile_128x64 \g_queue[0].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[1].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[2].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[3].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[4].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[5].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[6].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[7].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[8].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[9].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[10].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[11].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[12].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[13].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[14].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[15].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[16].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[17].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[18].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[19].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[20].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[21].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[22].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[23].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[24].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[25].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[26].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[27].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[28].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[29].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[30].u_macro  (.clk(clk));
 fakeregfile_128x64 \g_queue[31].u_macro  (.clk(clk));
 xbar_rowgroup u_rowgroup0 (.clk(clk));
 xbar_rowgroup u_rowgroup1 (.clk(clk));
 xbar_rowgroup u_rowgroup2 (.clk(clk));
 xbar_rowgroup u_rowgroup3 (.clk(clk));
 assign net1 = clk;
