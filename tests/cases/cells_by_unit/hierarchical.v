/* Hierarchy as the top's synthesis keeps it: one register file in each queue wrapper,
   two sizes of output scheduler, one glue cell and one glue flop at the top */
module xbar_clock_gate(clk, gated);
  input clk;
  output gated;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(gated));
endmodule

module xbar_sram(clk, q);
  input clk;
  output q;
  wire gated;
  xbar_clock_gate u_read_gate (.clk(clk), .gated(gated));
  DFFHQNx1_ASAP7_75t_L \write_enable_q$_DFF_P_  (.CLK(clk), .D(q), .QN(q));
  fakeregfile_128x64 u_macro (.clk(gated));
endmodule

(* keep_hierarchy *)
module \xbar_output_scheduler$xbar_top.g_output[0].u_output_scheduler (clk);
  input clk;
  INVx1_ASAP7_75t_R _1_ (.A(clk), .Y());
  INVx1_ASAP7_75t_R _2_ (.A(clk), .Y());
endmodule

module xbar_output_scheduler(clk);
  input clk;
  INVx1_ASAP7_75t_R _1_ (.A(clk), .Y());
endmodule

module xbar_egress(clk);
  input clk;
  BUFx2_ASAP7_75t_R _1_ (.A(clk), .Y());
endmodule

module xbar_link_receiver(clk);
  input clk;
  wire [1:0] state;
  DFFHQNx1_ASAP7_75t_L \state[0]$_DFF_P_  (.CLK(clk), .D(state[1]), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_L \state[1]$_DFF_P_  (.CLK(clk), .D(state[0]), .QN(state[1]));
endmodule

module xbar_config_unit(clk);
  input clk;
  NAND2xp33_ASAP7_75t_SL _1_ (.A(clk), .B(clk), .Y());
  NOR2xp33_ASAP7_75t_SL _2_ (.A(clk), .B(clk), .Y());
  A2O1A1Ixp33_ASAP7_75t_R _3_ (.A1(clk), .A2(clk), .B(clk), .C(clk), .Y());
endmodule

module xbar_mbist(clk);
  input clk;
  INVx2_ASAP7_75t_L _1_ (.A(clk), .Y());
endmodule

module xbar_tap(tck);
  input tck;
  DFFASRHQNx1_ASAP7_75t_L _1_ (.CLK(tck), .D(tck), .QN(), .RESETN(tck), .SETN(tck));
endmodule

module xbar_reset_sync(clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L _1_ (.CLK(clk), .D(clk), .QN());
endmodule

module \xbar_sync$xbar_top.u_bist_status_sync (clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L _1_ (.CLK(clk), .D(clk), .QN());
endmodule

module xbar_top(clk, tck);
  input clk;
  input tck;
  wire [3:0] spare;
  assign spare = 4'h0;
  xbar_link_receiver \g_row[0].g_link[0].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[0].g_link[0].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[0].g_link[0].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[0].g_link[1].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[0].g_link[1].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[0].g_link[1].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[0].g_link[2].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[0].g_link[2].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[0].g_link[2].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[0].g_link[3].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[0].g_link[3].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[0].g_link[3].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[1].g_link[0].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[1].g_link[0].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[1].g_link[0].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[1].g_link[1].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[1].g_link[1].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[1].g_link[1].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[1].g_link[2].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[1].g_link[2].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[1].g_link[2].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[1].g_link[3].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[1].g_link[3].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[1].g_link[3].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[2].g_link[0].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[2].g_link[0].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[2].g_link[0].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[2].g_link[1].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[2].g_link[1].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[2].g_link[1].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[2].g_link[2].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[2].g_link[2].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[2].g_link[2].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[2].g_link[3].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[2].g_link[3].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[2].g_link[3].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[3].g_link[0].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[3].g_link[0].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[3].g_link[0].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[3].g_link[1].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[3].g_link[1].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[3].g_link[1].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[3].g_link[2].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[3].g_link[2].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[3].g_link[2].g_queue[1].u_queue  (.clk(clk), .q());
  xbar_link_receiver \g_row[3].g_link[3].u_link_receiver  (.clk(clk));
  xbar_sram \g_row[3].g_link[3].g_queue[0].u_queue  (.clk(clk), .q());
  xbar_sram \g_row[3].g_link[3].g_queue[1].u_queue  (.clk(clk), .q());
  \xbar_output_scheduler$xbar_top.g_output[0].u_output_scheduler  \g_output[0].u_output_scheduler  (.clk(clk));
  xbar_output_scheduler \g_output[1].u_output_scheduler  (.clk(clk));
  xbar_output_scheduler \g_output[2].u_output_scheduler  (.clk(clk));
  xbar_output_scheduler \g_output[3].u_output_scheduler  (.clk(clk));
  xbar_output_scheduler \g_output[4].u_output_scheduler  (.clk(clk));
  xbar_output_scheduler \g_output[5].u_output_scheduler  (.clk(clk));
  xbar_output_scheduler \g_output[6].u_output_scheduler  (.clk(clk));
  xbar_output_scheduler \g_output[7].u_output_scheduler  (.clk(clk));
  xbar_egress \g_output[0].u_egress  (.clk(clk));
  xbar_egress \g_output[1].u_egress  (.clk(clk));
  xbar_egress \g_output[2].u_egress  (.clk(clk));
  xbar_egress \g_output[3].u_egress  (.clk(clk));
  xbar_egress \g_output[4].u_egress  (.clk(clk));
  xbar_egress \g_output[5].u_egress  (.clk(clk));
  xbar_egress \g_output[6].u_egress  (.clk(clk));
  xbar_egress \g_output[7].u_egress  (.clk(clk));
  xbar_rowgroup u_rowgroup0 (.clk(clk));
  xbar_rowgroup u_rowgroup1 (.clk(clk));
  xbar_rowgroup u_rowgroup2 (.clk(clk));
  xbar_rowgroup u_rowgroup3 (.clk(clk));
  xbar_config_unit u_config_unit (.clk(clk));
  xbar_mbist u_mbist (.clk(clk));
  xbar_tap u_tap (.tck(tck));
  xbar_reset_sync u_reset_sync (.clk(clk));
  xbar_sync u_bist_control_sync (.clk(clk));
  \xbar_sync$xbar_top.u_bist_status_sync  u_bist_status_sync (.clk(tck));
  DFFHQNx1_ASAP7_75t_L \core_reset_q$_DFF_P_  (.CLK(clk), .D(clk), .QN());
  AND2x2_ASAP7_75t_R _9_ (.A(clk), .B(tck), .Y());
endmodule

module xbar_sync(clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L \first_stage$_DFF_P_  (.CLK(clk), .D(clk), .QN());
  DFFHQNx1_ASAP7_75t_L \sync_out$_DFF_P_  (.CLK(clk), .D(clk), .QN());
endmodule
