// Row-group partition: two inputs, sixteen queues in eight memories, four links.
module xbar_rowgroup #(
  parameter int DESC_ENTRIES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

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

  // LINKS
  output logic        lnk0_valid,
  output logic        lnk0_sel,
  output logic [63:0] lnk0_data,
  input  logic [1:0]  lnk0_credit,
  output logic        lnk1_valid,
  output logic        lnk1_sel,
  output logic [63:0] lnk1_data,
  input  logic [1:0]  lnk1_credit,
  output logic        lnk2_valid,
  output logic        lnk2_sel,
  output logic [63:0] lnk2_data,
  input  logic [1:0]  lnk2_credit,
  output logic        lnk3_valid,
  output logic        lnk3_sel,
  output logic [63:0] lnk3_data,
  input  logic [1:0]  lnk3_credit,

  // ERRORS
  output logic [2:0]  error0,
  output logic [2:0]  error1,

  // MEMORY BIST
  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  // SCAN
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // BOUNDARY INPUT REGISTERS
  logic                  rst_n_q;
  logic                  mbist_en_q;
  logic                  mbist_start_q;
  logic [1:0]            in_valid_q;
  logic [1:0][63:0]      in_data_q;
  logic [1:0][2:0]       in_bytes_q;
  logic [1:0]            in_last_q;
  logic [1:0]            sender_ready_q;
  logic [3:0][1:0]       link_credit_q;

  // BOUNDARY OUTPUT REGISTERS
  logic [1:0][7:0]       in_credit_q;
  logic [1:0][7:0]       in_pkt_credit_q;
  logic [1:0][2:0]       error_q;
  logic                  mbist_done_q;
  logic                  mbist_fail_q;

  logic                  core_reset;

  // INGRESS TO QUEUES, INDEXED [INPUT]
  logic [1:0][3:0]       write_enable;
  logic [1:0][6:0]       write_address;
  logic [1:0][63:0]      write_data;
  logic [1:0][7:0]       word_written;
  logic [1:0][7:0]       push;
  logic [1:0][10:0]      push_words;
  logic [1:0]            push_closed;
  logic [1:0][10:0]      push_real;
  logic [1:0]            close_valid;
  logic [1:0][2:0]       close_queue;
  logic [1:0][10:0]      close_real;
  logic [1:0][7:0]       drop_word;
  logic [1:0][7:0]       drop_packet;
  logic [1:0][2:0]       error;

  // DESCRIPTOR FIFOS, INDEXED [INPUT][OUTPUT]
  logic [1:0][7:0]       head_valid;
  logic [1:0][7:0][10:0] head_words;
  logic [1:0][7:0]       head_closed;
  logic [1:0][7:0][10:0] head_real;
  logic [1:0][7:0]       pop;

  // MEMORIES, INDEXED [GROUP][INPUT]
  logic [3:0][1:0]       read_enable;
  logic [3:0][6:0]       read_address;
  logic [3:0][1:0][63:0] read_data;
  logic [3:0][1:0]       bist_fail;

  // LINKS, INDEXED [GROUP]
  logic [3:0]            link_valid;
  logic [3:0]            link_sel;
  logic [3:0][63:0]      link_data;
  logic [3:0]            returned_valid;
  logic [3:0]            returned_input;
  logic [3:0]            returned_sel;
  logic [1:0][7:0]       link_word;

  logic                  bist_enable;
  logic                  bist_write;
  logic                  bist_read;
  logic [6:0]            bist_address;
  logic                  bist_data;
  logic                  bist_clear;
  logic                  bist_done;
  logic                  bist_any_fail;
  logic [1:0][7:0]       word_credit;
  logic [1:0][7:0]       packet_credit;

  // BOUNDARY INPUTS
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    mbist_en_q <= mbist_en;
    mbist_start_q <= mbist_start;
    in_data_q <= {in1_data, in0_data};
    in_bytes_q <= {in1_bytes, in0_bytes};
    in_last_q <= {in1_last, in0_last};
    sender_ready_q <= {in1_sender_ready, in0_sender_ready};
    link_credit_q <= {lnk3_credit, lnk2_credit, lnk1_credit, lnk0_credit};
  end

  // The core leaves reset in the cycle in which the top raises fabric_ready.
  assign core_reset = ~rst_n_q | mbist_en_q;

  // Words are dropped here while the core is in reset, so the reset tree
  // reaches only register inputs and no logic path of the ingress units.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid_q <= 2'b00;
    end else begin
      in_valid_q <= {in1_valid, in0_valid};
    end
  end

  // INGRESS
  for (genvar i = 0; i < 2; i++) begin : g_input
    xbar_ingress u_ingress (
      .clk           (clk),
      .core_reset    (core_reset),
      .word_valid    (in_valid_q[i]),
      .word_data     (in_data_q[i]),
      .word_bytes    (in_bytes_q[i]),
      .word_last     (in_last_q[i]),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i]),
      .write_data    (write_data[i]),
      .word_written  (word_written[i]),
      .push          (push[i]),
      .push_words    (push_words[i]),
      .push_closed   (push_closed[i]),
      .push_real     (push_real[i]),
      .close_valid   (close_valid[i]),
      .close_queue   (close_queue[i]),
      .close_real    (close_real[i]),
      .drop_word     (drop_word[i]),
      .drop_packet   (drop_packet[i]),
      .error         (error[i])
    );

    for (genvar o = 0; o < 8; o++) begin : g_queue
      xbar_desc_fifo #(.ENTRIES(DESC_ENTRIES)) u_desc_fifo (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .push        (push[i][o]),
        .push_words  (push_words[i]),
        .push_closed (push_closed[i]),
        .push_real   (push_real[i]),
        .close       (close_valid[i] & (close_queue[i] == o[2:0])),
        .close_real  (close_real[i]),
        .pop         (pop[i][o]),
        .head_valid  (head_valid[i][o]),
        .head_words  (head_words[i][o]),
        .head_closed (head_closed[i][o]),
        .head_real   (head_real[i][o])
      );
    end

    // CREDIT RETURN
    for (genvar o = 0; o < 8; o++) begin : g_link_word
      assign link_word[i][o] = returned_valid[o / 2] & (returned_input[o / 2] == i[0]) & (returned_sel[o / 2] == o[0]);
    end

    xbar_credit_return #(.DESC_ENTRIES(DESC_ENTRIES)) u_credit_return (
      .clk           (clk),
      .core_reset    (core_reset),
      .sender_ready  (sender_ready_q[i]),
      .link_word     (link_word[i]),
      .drop_word     (drop_word[i]),
      .link_packet   (pop[i]),
      .drop_packet   (drop_packet[i]),
      .word_credit   (word_credit[i]),
      .packet_credit (packet_credit[i])
    );
  end

  // COLUMN GROUPS
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [1:0][1:0]       group_head_valid;
    logic [1:0][1:0][10:0] group_head_words;
    logic [1:0][1:0]       group_head_closed;
    logic [1:0][1:0][10:0] group_head_real;
    logic [1:0][1:0]       group_pop;
    logic [1:0][1:0]       group_written;
    logic [1:0]            group_close;
    logic [1:0]            group_close_sel;

    for (genvar i = 0; i < 2; i++) begin : g_input
      for (genvar s = 0; s < 2; s++) begin : g_sel
        assign group_head_valid[i][s] = head_valid[i][2 * g + s];
        assign group_head_words[i][s] = head_words[i][2 * g + s];
        assign group_head_closed[i][s] = head_closed[i][2 * g + s];
        assign group_head_real[i][s] = head_real[i][2 * g + s];
        assign pop[i][2 * g + s] = group_pop[i][s];
        assign group_written[i][s] = word_written[i][2 * g + s];
      end
      assign group_close[i] = close_valid[i] & (close_queue[i][2:1] == g[1:0]);
      assign group_close_sel[i] = close_queue[i][0];

      // Queue (i, 2g + s) is the half of this memory with address bit 6 = s.
      xbar_sram u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable[i][g]),
        .write_address (write_address[i]),
        .write_data    (write_data[i]),
        .read_enable   (read_enable[g][i]),
        .read_address  (read_address[g]),
        .read_data     (read_data[g][i]),
        .bist_enable   (bist_enable),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[g][i])
      );
    end

    xbar_link_scheduler u_link_scheduler (
      .clk            (clk),
      .core_reset     (core_reset),
      .head_valid     (group_head_valid),
      .head_words     (group_head_words),
      .head_closed    (group_head_closed),
      .head_real      (group_head_real),
      .pop            (group_pop),
      .word_written   (group_written),
      .close_valid    (group_close),
      .close_sel      (group_close_sel),
      .close_real     (close_real),
      .read_enable    (read_enable[g]),
      .read_address   (read_address[g]),
      .read_data      (read_data[g]),
      .link_credit    (link_credit_q[g]),
      .link_valid     (link_valid[g]),
      .link_sel       (link_sel[g]),
      .link_data      (link_data[g]),
      .returned_valid (returned_valid[g]),
      .returned_input (returned_input[g]),
      .returned_sel   (returned_sel[g])
    );
  end

  // MEMORY BIST
  xbar_mbist #(.MACROS(8)) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .enable       (mbist_en_q),
    .start        (mbist_start_q),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .macro_fail   (bist_fail),
    .done         (bist_done),
    .fail         (bist_any_fail)
  );

  // BOUNDARY OUTPUTS
  // The link schedulers hold the link output registers.
  always_ff @(posedge clk) begin
    in_credit_q <= word_credit;
    in_pkt_credit_q <= packet_credit;
    error_q <= error;
    mbist_done_q <= bist_done;
    mbist_fail_q <= bist_any_fail;
  end

  assign in0_credit = in_credit_q[0];
  assign in1_credit = in_credit_q[1];
  assign in0_pkt_credit = in_pkt_credit_q[0];
  assign in1_pkt_credit = in_pkt_credit_q[1];
  assign error0 = error_q[0];
  assign error1 = error_q[1];
  assign mbist_done = mbist_done_q;
  assign mbist_fail = mbist_fail_q;

  assign lnk0_valid = link_valid[0];
  assign lnk0_sel = link_sel[0];
  assign lnk0_data = link_data[0];
  assign lnk1_valid = link_valid[1];
  assign lnk1_sel = link_sel[1];
  assign lnk1_data = link_data[1];
  assign lnk2_valid = link_valid[2];
  assign lnk2_sel = link_sel[2];
  assign lnk2_data = link_data[2];
  assign lnk3_valid = link_valid[3];
  assign lnk3_sel = link_sel[3];
  assign lnk3_data = link_data[3];

  // Scan chains are stitched in the netlist.
  assign scan_out = 12'd0;

endmodule
