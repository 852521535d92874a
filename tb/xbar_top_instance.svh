// The ports of xbar_top and its instance dut, shared by the bench and the own
// harnesses. The including module defines PORTS and drives clk and tck.
  logic             rst_n;
  logic             trst_n;
  logic             fabric_ready;
  logic [PORTS-1:0] in_valid;
  logic [63:0]      in_data [PORTS];
  logic [2:0]       in_bytes [PORTS];
  logic [PORTS-1:0] in_last;
  logic [PORTS-1:0] sender_ready;
  logic [7:0]       in_credit [PORTS];
  logic [7:0]       in_pkt_credit [PORTS];
  logic [PORTS-1:0] out_valid;
  logic [63:0]      out_data [PORTS];
  logic [2:0]       out_bytes [PORTS];
  logic [PORTS-1:0] out_last;
  logic [PORTS-1:0] out_ready;
  logic             tms;
  logic             tdi;
  logic             tdo;
  logic             scan_en;
  logic             test_mode;
  logic [61:0]      scan_in;
  logic [61:0]      scan_out;

  xbar_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fabric_ready      (fabric_ready),
    .in0_valid         (in_valid[0]),
    .in0_data          (in_data[0]),
    .in0_bytes         (in_bytes[0]),
    .in0_last          (in_last[0]),
    .in0_sender_ready  (sender_ready[0]),
    .in0_credit        (in_credit[0]),
    .in0_pkt_credit    (in_pkt_credit[0]),
    .in1_valid         (in_valid[1]),
    .in1_data          (in_data[1]),
    .in1_bytes         (in_bytes[1]),
    .in1_last          (in_last[1]),
    .in1_sender_ready  (sender_ready[1]),
    .in1_credit        (in_credit[1]),
    .in1_pkt_credit    (in_pkt_credit[1]),
    .in2_valid         (in_valid[2]),
    .in2_data          (in_data[2]),
    .in2_bytes         (in_bytes[2]),
    .in2_last          (in_last[2]),
    .in2_sender_ready  (sender_ready[2]),
    .in2_credit        (in_credit[2]),
    .in2_pkt_credit    (in_pkt_credit[2]),
    .in3_valid         (in_valid[3]),
    .in3_data          (in_data[3]),
    .in3_bytes         (in_bytes[3]),
    .in3_last          (in_last[3]),
    .in3_sender_ready  (sender_ready[3]),
    .in3_credit        (in_credit[3]),
    .in3_pkt_credit    (in_pkt_credit[3]),
    .in4_valid         (in_valid[4]),
    .in4_data          (in_data[4]),
    .in4_bytes         (in_bytes[4]),
    .in4_last          (in_last[4]),
    .in4_sender_ready  (sender_ready[4]),
    .in4_credit        (in_credit[4]),
    .in4_pkt_credit    (in_pkt_credit[4]),
    .in5_valid         (in_valid[5]),
    .in5_data          (in_data[5]),
    .in5_bytes         (in_bytes[5]),
    .in5_last          (in_last[5]),
    .in5_sender_ready  (sender_ready[5]),
    .in5_credit        (in_credit[5]),
    .in5_pkt_credit    (in_pkt_credit[5]),
    .in6_valid         (in_valid[6]),
    .in6_data          (in_data[6]),
    .in6_bytes         (in_bytes[6]),
    .in6_last          (in_last[6]),
    .in6_sender_ready  (sender_ready[6]),
    .in6_credit        (in_credit[6]),
    .in6_pkt_credit    (in_pkt_credit[6]),
    .in7_valid         (in_valid[7]),
    .in7_data          (in_data[7]),
    .in7_bytes         (in_bytes[7]),
    .in7_last          (in_last[7]),
    .in7_sender_ready  (sender_ready[7]),
    .in7_credit        (in_credit[7]),
    .in7_pkt_credit    (in_pkt_credit[7]),
    .out0_valid        (out_valid[0]),
    .out0_data         (out_data[0]),
    .out0_bytes        (out_bytes[0]),
    .out0_last         (out_last[0]),
    .out0_ready        (out_ready[0]),
    .out1_valid        (out_valid[1]),
    .out1_data         (out_data[1]),
    .out1_bytes        (out_bytes[1]),
    .out1_last         (out_last[1]),
    .out1_ready        (out_ready[1]),
    .out2_valid        (out_valid[2]),
    .out2_data         (out_data[2]),
    .out2_bytes        (out_bytes[2]),
    .out2_last         (out_last[2]),
    .out2_ready        (out_ready[2]),
    .out3_valid        (out_valid[3]),
    .out3_data         (out_data[3]),
    .out3_bytes        (out_bytes[3]),
    .out3_last         (out_last[3]),
    .out3_ready        (out_ready[3]),
    .out4_valid        (out_valid[4]),
    .out4_data         (out_data[4]),
    .out4_bytes        (out_bytes[4]),
    .out4_last         (out_last[4]),
    .out4_ready        (out_ready[4]),
    .out5_valid        (out_valid[5]),
    .out5_data         (out_data[5]),
    .out5_bytes        (out_bytes[5]),
    .out5_last         (out_last[5]),
    .out5_ready        (out_ready[5]),
    .out6_valid        (out_valid[6]),
    .out6_data         (out_data[6]),
    .out6_bytes        (out_bytes[6]),
    .out6_last         (out_last[6]),
    .out6_ready        (out_ready[6]),
    .out7_valid        (out_valid[7]),
    .out7_data         (out_data[7]),
    .out7_bytes        (out_bytes[7]),
    .out7_last         (out_last[7]),
    .out7_ready        (out_ready[7]),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
