// Top level of the crossbar: four row-group partitions, 32 top queues, eight outputs, configuration and test.
module xbar_top (
  input  logic        clk,
  input  logic        rst_n,
  output logic        fabric_ready,

  // INGRESS
  input  logic        in0_valid,
  input  logic [63:0] in0_data,
  input  logic [2:0]  in0_bytes,
  input  logic        in0_last,
  input  logic        in0_sender_ready,
  output logic [7:0]  in0_credit,
  output logic [7:0]  in0_pkt_credit,
  input  logic        in1_valid,
  input  logic [63:0] in1_data,
  input  logic [2:0]  in1_bytes,
  input  logic        in1_last,
  input  logic        in1_sender_ready,
  output logic [7:0]  in1_credit,
  output logic [7:0]  in1_pkt_credit,
  input  logic        in2_valid,
  input  logic [63:0] in2_data,
  input  logic [2:0]  in2_bytes,
  input  logic        in2_last,
  input  logic        in2_sender_ready,
  output logic [7:0]  in2_credit,
  output logic [7:0]  in2_pkt_credit,
  input  logic        in3_valid,
  input  logic [63:0] in3_data,
  input  logic [2:0]  in3_bytes,
  input  logic        in3_last,
  input  logic        in3_sender_ready,
  output logic [7:0]  in3_credit,
  output logic [7:0]  in3_pkt_credit,
  input  logic        in4_valid,
  input  logic [63:0] in4_data,
  input  logic [2:0]  in4_bytes,
  input  logic        in4_last,
  input  logic        in4_sender_ready,
  output logic [7:0]  in4_credit,
  output logic [7:0]  in4_pkt_credit,
  input  logic        in5_valid,
  input  logic [63:0] in5_data,
  input  logic [2:0]  in5_bytes,
  input  logic        in5_last,
  input  logic        in5_sender_ready,
  output logic [7:0]  in5_credit,
  output logic [7:0]  in5_pkt_credit,
  input  logic        in6_valid,
  input  logic [63:0] in6_data,
  input  logic [2:0]  in6_bytes,
  input  logic        in6_last,
  input  logic        in6_sender_ready,
  output logic [7:0]  in6_credit,
  output logic [7:0]  in6_pkt_credit,
  input  logic        in7_valid,
  input  logic [63:0] in7_data,
  input  logic [2:0]  in7_bytes,
  input  logic        in7_last,
  input  logic        in7_sender_ready,
  output logic [7:0]  in7_credit,
  output logic [7:0]  in7_pkt_credit,

  // EGRESS
  output logic        out0_valid,
  output logic [63:0] out0_data,
  output logic [2:0]  out0_bytes,
  output logic        out0_last,
  input  logic        out0_ready,
  output logic        out1_valid,
  output logic [63:0] out1_data,
  output logic [2:0]  out1_bytes,
  output logic        out1_last,
  input  logic        out1_ready,
  output logic        out2_valid,
  output logic [63:0] out2_data,
  output logic [2:0]  out2_bytes,
  output logic        out2_last,
  input  logic        out2_ready,
  output logic        out3_valid,
  output logic [63:0] out3_data,
  output logic [2:0]  out3_bytes,
  output logic        out3_last,
  input  logic        out3_ready,
  output logic        out4_valid,
  output logic [63:0] out4_data,
  output logic [2:0]  out4_bytes,
  output logic        out4_last,
  input  logic        out4_ready,
  output logic        out5_valid,
  output logic [63:0] out5_data,
  output logic [2:0]  out5_bytes,
  output logic        out5_last,
  input  logic        out5_ready,
  output logic        out6_valid,
  output logic [63:0] out6_data,
  output logic [2:0]  out6_bytes,
  output logic        out6_last,
  input  logic        out6_ready,
  output logic        out7_valid,
  output logic [63:0] out7_data,
  output logic [2:0]  out7_bytes,
  output logic        out7_last,
  input  logic        out7_ready,

  // TEST ACCESS PORT
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [61:0] scan_in,
  output logic [61:0] scan_out
);

  localparam int DESC_ENTRIES = 5;    // default of xbar_rowgroup, reported in PARAMETERS

  logic                        rst_n_sync;
  logic                        rowgroup_rst_n_q;     // the one register that samples rst_n_sync
  logic [1:0]                  rst_n_hold_q;         // rowgroup_rst_n_q in the last two cycles
  logic                        rowgroup_mbist_en_q;
  logic                        rowgroup_mbist_start_q;
  logic                        core_reset_q;
  logic                        rowgroup_reset;
  logic                        partition_reset_q;    // mirrors the partitions' core reset
  logic                        credit_reset_q;

  logic                        bist_select_tck;
  logic                        bist_start_tck;
  logic                        bist_select_sync;
  logic [1:0]                  bist_select_hold_q;   // select in the last two cycles
  logic                        bist_select_held;
  logic                        bist_start_sync;
  logic [4:0]                  bist_done;
  logic [4:0]                  bist_fail;
  logic [9:0]                  bist_status_tck;

  logic [3:0][3:0]             link_valid;
  logic [3:0][3:0]             link_sel;
  logic [3:0][3:0][63:0]       link_data;
  logic [3:0][3:0][1:0]        link_credit;
  logic [7:0][2:0]             ingress_error;
  logic [7:0][7:0]             rowgroup_credit;
  logic [7:0][7:0]             rowgroup_pkt_credit;

  logic [3:0][7:0]             queue_write_enable;
  logic [3:0][7:0][6:0]        queue_write_address;
  logic [3:0][3:0][63:0]       queue_write_data;
  logic [3:0][7:0][7:0]        queue_write_count;
  logic [7:0][3:0]             queue_read_enable;
  logic [7:0][3:0][6:0]        queue_read_address;
  logic [7:0][3:0][63:0]       queue_read_data;
  logic [7:0][3:0]             queue_credit;

  logic                        bist_enable;
  logic                        bist_write;
  logic                        bist_read;
  logic [6:0]                  bist_address;
  logic                        bist_data;
  logic                        bist_clear;
  logic [31:0]                 queue_bist_fail;

  logic [7:0]                  room;
  logic [7:0]                  read_issued;
  logic [7:0]                  arrival_valid;
  logic [7:0][63:0]            arrival_data;
  logic [7:0]                  arrival_header;
  logic [7:0]                  arrival_last;
  logic [7:0][2:0]             arrival_bytes;

  logic [7:0]                  config_request;
  logic [7:0]                  config_header;
  logic [7:0]                  config_last;
  logic [7:0][63:0]            config_word;
  logic [7:0]                  config_grant;
  logic [7:0]                  answer_valid;
  logic [31:0]                 answer_value;
  logic [3:0][1:0]             slice_answer_valid_q;
  logic [3:0][31:0]            slice_answer_value_q;

  logic [7:0]                  out_valid;
  logic [7:0][63:0]            out_data;
  logic [7:0][2:0]             out_bytes;
  logic [7:0]                  out_last;
  logic [7:0]                  out_ready;

  // RESET AND READY
  xbar_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Only rowgroup_rst_n_q samples rst_n_sync, since flops that sample its
  // asynchronous fall can resolve it apart, and every core reset follows it.
  // Once low it stays low for at least three cycles, so that a pulse that
  // clears the synchronizer for a single edge still lowers ready. The
  // partitions and the top's core reset each take it through one more
  // register, so the top also drops the error pulses of words that the
  // partitions took before their reset.
  // Select is held for three cycles as well, because trst_n can clear it one
  // cycle after it was synchronized.
  assign bist_select_held = bist_select_sync | (|bist_select_hold_q);

  always_ff @(posedge clk) begin
    rowgroup_rst_n_q <= rst_n_sync & (rowgroup_rst_n_q | ~(|rst_n_hold_q));
    rst_n_hold_q <= {rst_n_hold_q[0], rowgroup_rst_n_q};
    bist_select_hold_q <= {bist_select_hold_q[0], bist_select_sync};
    rowgroup_mbist_en_q <= bist_select_held;
    rowgroup_mbist_start_q <= bist_start_sync;
    core_reset_q <= ~rowgroup_rst_n_q | bist_select_held;
    partition_reset_q <= rowgroup_reset;
    credit_reset_q <= partition_reset_q;
  end

  // Ready is low from the third cycle of the partitions' reset to its last,
  // so it falls after their last credit pulse and rises as their cores leave
  // reset, three cycles before the first pulse of the grant.
  assign rowgroup_reset = ~rowgroup_rst_n_q | rowgroup_mbist_en_q;

  always_ff @(posedge clk) begin
    fabric_ready <= ~(rowgroup_reset & partition_reset_q & credit_reset_q);
  end

  // TEST ACCESS PORT
  xbar_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_select (bist_select_tck),
    .bist_start  (bist_start_tck),
    .bist_status (bist_status_tck)
  );

  xbar_sync #(.WIDTH(2)) u_bist_control_sync (
    .clk      (clk),
    .async_in ({bist_start_tck, bist_select_tck}),
    .sync_out ({bist_start_sync, bist_select_sync})
  );

  xbar_sync #(.WIDTH(10)) u_bist_status_sync (
    .clk      (tck),
    .async_in ({bist_fail, bist_done}),
    .sync_out (bist_status_tck)
  );

  // ROW-GROUP PARTITIONS
  xbar_rowgroup u_rowgroup0 (
    .clk               (clk),
    .rst_n             (rowgroup_rst_n_q),
    .in0_valid         (in0_valid),
    .in0_data          (in0_data),
    .in0_bytes         (in0_bytes),
    .in0_last          (in0_last),
    .in0_sender_ready  (in0_sender_ready),
    .in0_credit        (rowgroup_credit[0]),
    .in0_pkt_credit    (rowgroup_pkt_credit[0]),
    .in1_valid         (in1_valid),
    .in1_data          (in1_data),
    .in1_bytes         (in1_bytes),
    .in1_last          (in1_last),
    .in1_sender_ready  (in1_sender_ready),
    .in1_credit        (rowgroup_credit[1]),
    .in1_pkt_credit    (rowgroup_pkt_credit[1]),
    .lnk0_valid        (link_valid[0][0]),
    .lnk0_sel          (link_sel[0][0]),
    .lnk0_data         (link_data[0][0]),
    .lnk0_credit       (link_credit[0][0]),
    .lnk1_valid        (link_valid[0][1]),
    .lnk1_sel          (link_sel[0][1]),
    .lnk1_data         (link_data[0][1]),
    .lnk1_credit       (link_credit[0][1]),
    .lnk2_valid        (link_valid[0][2]),
    .lnk2_sel          (link_sel[0][2]),
    .lnk2_data         (link_data[0][2]),
    .lnk2_credit       (link_credit[0][2]),
    .lnk3_valid        (link_valid[0][3]),
    .lnk3_sel          (link_sel[0][3]),
    .lnk3_data         (link_data[0][3]),
    .lnk3_credit       (link_credit[0][3]),
    .error0            (ingress_error[0]),
    .error1            (ingress_error[1]),
    .mbist_en          (rowgroup_mbist_en_q),
    .mbist_start       (rowgroup_mbist_start_q),
    .mbist_done        (bist_done[0]),
    .mbist_fail        (bist_fail[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:0]),
    .scan_out          (scan_out[11:0])
  );

  xbar_rowgroup u_rowgroup1 (
    .clk               (clk),
    .rst_n             (rowgroup_rst_n_q),
    .in0_valid         (in2_valid),
    .in0_data          (in2_data),
    .in0_bytes         (in2_bytes),
    .in0_last          (in2_last),
    .in0_sender_ready  (in2_sender_ready),
    .in0_credit        (rowgroup_credit[2]),
    .in0_pkt_credit    (rowgroup_pkt_credit[2]),
    .in1_valid         (in3_valid),
    .in1_data          (in3_data),
    .in1_bytes         (in3_bytes),
    .in1_last          (in3_last),
    .in1_sender_ready  (in3_sender_ready),
    .in1_credit        (rowgroup_credit[3]),
    .in1_pkt_credit    (rowgroup_pkt_credit[3]),
    .lnk0_valid        (link_valid[1][0]),
    .lnk0_sel          (link_sel[1][0]),
    .lnk0_data         (link_data[1][0]),
    .lnk0_credit       (link_credit[1][0]),
    .lnk1_valid        (link_valid[1][1]),
    .lnk1_sel          (link_sel[1][1]),
    .lnk1_data         (link_data[1][1]),
    .lnk1_credit       (link_credit[1][1]),
    .lnk2_valid        (link_valid[1][2]),
    .lnk2_sel          (link_sel[1][2]),
    .lnk2_data         (link_data[1][2]),
    .lnk2_credit       (link_credit[1][2]),
    .lnk3_valid        (link_valid[1][3]),
    .lnk3_sel          (link_sel[1][3]),
    .lnk3_data         (link_data[1][3]),
    .lnk3_credit       (link_credit[1][3]),
    .error0            (ingress_error[2]),
    .error1            (ingress_error[3]),
    .mbist_en          (rowgroup_mbist_en_q),
    .mbist_start       (rowgroup_mbist_start_q),
    .mbist_done        (bist_done[1]),
    .mbist_fail        (bist_fail[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:12]),
    .scan_out          (scan_out[23:12])
  );

  xbar_rowgroup u_rowgroup2 (
    .clk               (clk),
    .rst_n             (rowgroup_rst_n_q),
    .in0_valid         (in4_valid),
    .in0_data          (in4_data),
    .in0_bytes         (in4_bytes),
    .in0_last          (in4_last),
    .in0_sender_ready  (in4_sender_ready),
    .in0_credit        (rowgroup_credit[4]),
    .in0_pkt_credit    (rowgroup_pkt_credit[4]),
    .in1_valid         (in5_valid),
    .in1_data          (in5_data),
    .in1_bytes         (in5_bytes),
    .in1_last          (in5_last),
    .in1_sender_ready  (in5_sender_ready),
    .in1_credit        (rowgroup_credit[5]),
    .in1_pkt_credit    (rowgroup_pkt_credit[5]),
    .lnk0_valid        (link_valid[2][0]),
    .lnk0_sel          (link_sel[2][0]),
    .lnk0_data         (link_data[2][0]),
    .lnk0_credit       (link_credit[2][0]),
    .lnk1_valid        (link_valid[2][1]),
    .lnk1_sel          (link_sel[2][1]),
    .lnk1_data         (link_data[2][1]),
    .lnk1_credit       (link_credit[2][1]),
    .lnk2_valid        (link_valid[2][2]),
    .lnk2_sel          (link_sel[2][2]),
    .lnk2_data         (link_data[2][2]),
    .lnk2_credit       (link_credit[2][2]),
    .lnk3_valid        (link_valid[2][3]),
    .lnk3_sel          (link_sel[2][3]),
    .lnk3_data         (link_data[2][3]),
    .lnk3_credit       (link_credit[2][3]),
    .error0            (ingress_error[4]),
    .error1            (ingress_error[5]),
    .mbist_en          (rowgroup_mbist_en_q),
    .mbist_start       (rowgroup_mbist_start_q),
    .mbist_done        (bist_done[2]),
    .mbist_fail        (bist_fail[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[35:24]),
    .scan_out          (scan_out[35:24])
  );

  xbar_rowgroup u_rowgroup3 (
    .clk               (clk),
    .rst_n             (rowgroup_rst_n_q),
    .in0_valid         (in6_valid),
    .in0_data          (in6_data),
    .in0_bytes         (in6_bytes),
    .in0_last          (in6_last),
    .in0_sender_ready  (in6_sender_ready),
    .in0_credit        (rowgroup_credit[6]),
    .in0_pkt_credit    (rowgroup_pkt_credit[6]),
    .in1_valid         (in7_valid),
    .in1_data          (in7_data),
    .in1_bytes         (in7_bytes),
    .in1_last          (in7_last),
    .in1_sender_ready  (in7_sender_ready),
    .in1_credit        (rowgroup_credit[7]),
    .in1_pkt_credit    (rowgroup_pkt_credit[7]),
    .lnk0_valid        (link_valid[3][0]),
    .lnk0_sel          (link_sel[3][0]),
    .lnk0_data         (link_data[3][0]),
    .lnk0_credit       (link_credit[3][0]),
    .lnk1_valid        (link_valid[3][1]),
    .lnk1_sel          (link_sel[3][1]),
    .lnk1_data         (link_data[3][1]),
    .lnk1_credit       (link_credit[3][1]),
    .lnk2_valid        (link_valid[3][2]),
    .lnk2_sel          (link_sel[3][2]),
    .lnk2_data         (link_data[3][2]),
    .lnk2_credit       (link_credit[3][2]),
    .lnk3_valid        (link_valid[3][3]),
    .lnk3_sel          (link_sel[3][3]),
    .lnk3_data         (link_data[3][3]),
    .lnk3_credit       (link_credit[3][3]),
    .error0            (ingress_error[6]),
    .error1            (ingress_error[7]),
    .mbist_en          (rowgroup_mbist_en_q),
    .mbist_start       (rowgroup_mbist_start_q),
    .mbist_done        (bist_done[3]),
    .mbist_fail        (bist_fail[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:36]),
    .scan_out          (scan_out[47:36])
  );

  assign scan_out[61:48] = 14'd0;

  // INGRESS CREDIT PORTS
  // Until rst_n has reached them, the partitions' credit registers show their
  // power-up values. The ports are masked with fabric_ready, so that no pulse
  // leaves while it is low, at power-on too.
  assign in0_credit = rowgroup_credit[0] & {8{fabric_ready}};
  assign in0_pkt_credit = rowgroup_pkt_credit[0] & {8{fabric_ready}};
  assign in1_credit = rowgroup_credit[1] & {8{fabric_ready}};
  assign in1_pkt_credit = rowgroup_pkt_credit[1] & {8{fabric_ready}};
  assign in2_credit = rowgroup_credit[2] & {8{fabric_ready}};
  assign in2_pkt_credit = rowgroup_pkt_credit[2] & {8{fabric_ready}};
  assign in3_credit = rowgroup_credit[3] & {8{fabric_ready}};
  assign in3_pkt_credit = rowgroup_pkt_credit[3] & {8{fabric_ready}};
  assign in4_credit = rowgroup_credit[4] & {8{fabric_ready}};
  assign in4_pkt_credit = rowgroup_pkt_credit[4] & {8{fabric_ready}};
  assign in5_credit = rowgroup_credit[5] & {8{fabric_ready}};
  assign in5_pkt_credit = rowgroup_pkt_credit[5] & {8{fabric_ready}};
  assign in6_credit = rowgroup_credit[6] & {8{fabric_ready}};
  assign in6_pkt_credit = rowgroup_pkt_credit[6] & {8{fabric_ready}};
  assign in7_credit = rowgroup_credit[7] & {8{fabric_ready}};
  assign in7_pkt_credit = rowgroup_pkt_credit[7] & {8{fabric_ready}};

  // LINK RECEIVERS AND TOP QUEUES
  for (genvar k = 0; k < 4; k++) begin : g_row
    for (genvar g = 0; g < 4; g++) begin : g_link
      xbar_link_receiver u_link_receiver (
        .clk           (clk),
        .core_reset    (core_reset_q),
        .link_valid    (link_valid[k][g]),
        .link_sel      (link_sel[k][g]),
        .link_data     (link_data[k][g]),
        .write_enable  (queue_write_enable[k][2*g+1:2*g]),
        .write_address (queue_write_address[k][2*g+1:2*g]),
        .write_data    (queue_write_data[k][g]),
        .write_count   (queue_write_count[k][2*g+1:2*g])
      );

      for (genvar s = 0; s < 2; s++) begin : g_queue
        xbar_sram u_queue (
          .clk           (clk),
          .scan_en       (scan_en),
          .write_enable  (queue_write_enable[k][2*g+s]),
          .write_address (queue_write_address[k][2*g+s]),
          .write_data    (queue_write_data[k][g]),
          .read_enable   (queue_read_enable[2*g+s][k]),
          .read_address  (queue_read_address[2*g+s][k]),
          .read_data     (queue_read_data[2*g+s][k]),
          .bist_enable   (bist_enable),
          .bist_write    (bist_write),
          .bist_read     (bist_read),
          .bist_address  (bist_address),
          .bist_data     (bist_data),
          .bist_clear    (bist_clear),
          .bist_fail     (queue_bist_fail[8*k+2*g+s])
        );

        assign link_credit[k][g][s] = queue_credit[2*g+s][k];
      end
    end
  end

  // OUTPUTS
  for (genvar o = 0; o < 8; o++) begin : g_output
    logic [3:0]      queue_written;
    logic [3:0][7:0] write_count;

    for (genvar k = 0; k < 4; k++) begin : g_written
      assign queue_written[k] = queue_write_enable[k][o];
      assign write_count[k] = queue_write_count[k][o];
    end

    xbar_output_scheduler u_output_scheduler (
      .clk            (clk),
      .core_reset     (core_reset_q),
      .queue_written  (queue_written),
      .write_count    (write_count),
      .read_enable    (queue_read_enable[o]),
      .read_address   (queue_read_address[o]),
      .read_data      (queue_read_data[o]),
      .link_credit    (queue_credit[o]),
      .room           (room[o]),
      .read_issued    (read_issued[o]),
      .arrival_valid  (arrival_valid[o]),
      .arrival_data   (arrival_data[o]),
      .arrival_header (arrival_header[o]),
      .arrival_last   (arrival_last[o]),
      .arrival_bytes  (arrival_bytes[o])
    );

    xbar_egress u_egress (
      .clk            (clk),
      .core_reset     (core_reset_q),
      .read_issued    (read_issued[o]),
      .room           (room[o]),
      .arrival_valid  (arrival_valid[o]),
      .arrival_data   (arrival_data[o]),
      .arrival_header (arrival_header[o]),
      .arrival_last   (arrival_last[o]),
      .arrival_bytes  (arrival_bytes[o]),
      .config_request (config_request[o]),
      .config_header  (config_header[o]),
      .config_last    (config_last[o]),
      .config_word    (config_word[o]),
      .config_grant   (config_grant[o]),
      .answer_valid   (slice_answer_valid_q[o/2][o%2]),
      .answer_value   (slice_answer_value_q[o/2]),
      .out_valid      (out_valid[o]),
      .out_data       (out_data[o]),
      .out_bytes      (out_bytes[o]),
      .out_last       (out_last[o]),
      .out_ready      (out_ready[o])
    );
  end

  // EGRESS PORTS
  assign out0_valid = out_valid[0];
  assign out0_data = out_data[0];
  assign out0_bytes = out_bytes[0];
  assign out0_last = out_last[0];
  assign out_ready[0] = out0_ready;
  assign out1_valid = out_valid[1];
  assign out1_data = out_data[1];
  assign out1_bytes = out_bytes[1];
  assign out1_last = out_last[1];
  assign out_ready[1] = out1_ready;
  assign out2_valid = out_valid[2];
  assign out2_data = out_data[2];
  assign out2_bytes = out_bytes[2];
  assign out2_last = out_last[2];
  assign out_ready[2] = out2_ready;
  assign out3_valid = out_valid[3];
  assign out3_data = out_data[3];
  assign out3_bytes = out_bytes[3];
  assign out3_last = out_last[3];
  assign out_ready[3] = out3_ready;
  assign out4_valid = out_valid[4];
  assign out4_data = out_data[4];
  assign out4_bytes = out_bytes[4];
  assign out4_last = out_last[4];
  assign out_ready[4] = out4_ready;
  assign out5_valid = out_valid[5];
  assign out5_data = out_data[5];
  assign out5_bytes = out_bytes[5];
  assign out5_last = out_last[5];
  assign out_ready[5] = out5_ready;
  assign out6_valid = out_valid[6];
  assign out6_data = out_data[6];
  assign out6_bytes = out_bytes[6];
  assign out6_last = out_last[6];
  assign out_ready[6] = out6_ready;
  assign out7_valid = out_valid[7];
  assign out7_data = out_data[7];
  assign out7_bytes = out_bytes[7];
  assign out7_last = out_last[7];
  assign out_ready[7] = out7_ready;

  // CONFIGURATION UNIT
  xbar_config_unit #(.DESC_ENTRIES(DESC_ENTRIES)) u_config_unit (
    .clk            (clk),
    .core_reset     (core_reset_q),
    .request        (config_request),
    .request_header (config_header),
    .request_last   (config_last),
    .request_word   (config_word),
    .error          (ingress_error),
    .grant          (config_grant),
    .answer_valid   (answer_valid),
    .answer_value   (answer_value)
  );

  // The answer bus spans the eight egress ports, so each slice of two
  // outputs takes it through a register of its own.
  for (genvar g = 0; g < 4; g++) begin : g_answer
    always_ff @(posedge clk) begin
      if (core_reset_q) begin
        slice_answer_valid_q[g] <= 2'b00;
      end else begin
        slice_answer_valid_q[g] <= answer_valid[2*g+1:2*g];
      end
    end

    always_ff @(posedge clk) begin
      if (answer_valid[2*g+1:2*g] != 2'b00) begin
        slice_answer_value_q[g] <= answer_value;
      end
    end
  end

  // MEMORY BIST
  xbar_mbist #(.MACROS(32)) u_mbist (
    .clk          (clk),
    .rst_n        (rowgroup_rst_n_q),
    .enable       (rowgroup_mbist_en_q),
    .start        (rowgroup_mbist_start_q),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .macro_fail   (queue_bist_fail),
    .done         (bist_done[4]),
    .fail         (bist_fail[4])
  );

  // ASSERTIONS
  always @(posedge clk) begin
    assert (fabric_ready || out_valid == 8'd0)
      else $error("egress word offered while the fabric is not ready");
  end

endmodule
