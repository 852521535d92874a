// Output scheduler: deficit round robin over the four top queues of one output.
module xbar_output_scheduler (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [3:0]       queue_written,    // one word written per queue, from the link receivers
  output logic [3:0]       read_enable,
  output logic [3:0][6:0]  read_address,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]       link_credit,      // one pulse per word read, to partition k
  input  logic             room,             // the egress can take one more word
  output logic             read_issued,
  output logic             arrival_valid,
  output logic [63:0]      arrival_data,
  output logic             arrival_header,
  output logic             arrival_last,
  output logic [2:0]       arrival_bytes
);

  // A turn is worth one packet of the largest size, so every queue that is
  // short of credit is positive again after a single replenish.
  localparam logic [11:0] QUANTUM = 12'd1153;

  logic [3:0][7:0]  occupancy_q;
  logic [3:0]       filled_q;
  logic [3:0][6:0]  read_pointer_q;

  logic [3:0][11:0] deficit_q;          // signed word count
  logic [3:0]       positive_q;
  logic [1:0]       pointer_q;

  logic             in_packet_q;
  logic [1:0]       current_q;
  logic [10:0]      word_index_q;
  logic             length_known_q;
  logic [10:0]      last_index_q;
  logic [2:0]       bytes_last_q;

  logic             stage1_valid_q;
  logic             stage1_header_q;
  logic             stage1_last_q;
  logic [2:0]       stage1_bytes_q;
  logic [1:0]       stage1_queue_q;
  logic             stage2_valid_q;
  logic             stage2_header_q;
  logic             stage2_last_q;
  logic [2:0]       stage2_bytes_q;
  logic [1:0]       stage2_queue_q;

  logic [13:0]      length_q;
  logic             decode_q;
  logic             charge_q;

  logic [3:0]       eligible;
  logic             any_positive;
  logic [3:0]       candidates;
  logic [1:0]       search_start;
  logic [1:0]       pick;
  logic             header_issue;
  logic             payload_issue;
  logic [1:0]       issue_queue;
  logic             issue_last;
  logic [2:0]       issue_bytes;
  logic             replenish;
  logic [11:0]      charged_deficit;

  // PACKET CHOICE
  assign eligible = filled_q & positive_q;
  assign any_positive = |eligible;
  assign candidates = any_positive ? eligible : filled_q;
  assign search_start = any_positive ? pointer_q : pointer_q + 2'd1;

  always_comb begin
    pick = search_start;
    for (int step = 3; step >= 0; step--) begin
      if (candidates[2'(search_start + 2'(step))]) begin
        pick = 2'(search_start + 2'(step));
      end
    end
  end

  // READ ISSUE
  assign header_issue = ~in_packet_q & (|filled_q) & room;
  assign payload_issue = in_packet_q & filled_q[current_q] & room;
  assign read_issued = header_issue | payload_issue;
  assign issue_queue = in_packet_q ? current_q : pick;
  assign issue_last = in_packet_q & length_known_q & (word_index_q == last_index_q);
  assign issue_bytes = issue_last ? bytes_last_q : 3'd7;
  assign replenish = header_issue & ~any_positive;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_enable[k] = read_issued & (issue_queue == 2'(k));
    end
  end

  assign read_address = read_pointer_q;

  // QUEUE OCCUPANCY
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (core_reset) begin
        occupancy_q[k] <= 8'd0;
        filled_q[k] <= 1'b0;
        read_pointer_q[k] <= 7'd0;
      end else begin
        occupancy_q[k] <= occupancy_q[k] + 8'(queue_written[k]) - 8'(read_enable[k]);
        filled_q[k] <= queue_written[k] | (occupancy_q[k] > 8'd1) | ((occupancy_q[k] == 8'd1) & ~read_enable[k]);
        if (read_enable[k]) begin
          read_pointer_q[k] <= read_pointer_q[k] + 7'd1;
        end
      end
    end
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_packet_q <= 1'b0;
      current_q <= 2'd0;
      word_index_q <= 11'd0;
    end else if (header_issue) begin
      in_packet_q <= 1'b1;
      current_q <= pick;
      word_index_q <= 11'd1;
    end else if (payload_issue) begin
      word_index_q <= word_index_q + 11'd1;
      if (issue_last) begin
        in_packet_q <= 1'b0;
      end
    end
  end

  // READ TAGS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= read_issued;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_header_q <= ~in_packet_q;
    stage1_last_q <= issue_last;
    stage1_bytes_q <= issue_bytes;
    stage1_queue_q <= issue_queue;
    stage2_header_q <= stage1_header_q;
    stage2_last_q <= stage1_last_q;
    stage2_bytes_q <= stage1_bytes_q;
    stage2_queue_q <= stage1_queue_q;
  end

  // ARRIVAL
  assign arrival_valid = stage2_valid_q;
  assign arrival_data = read_data[stage2_queue_q];
  assign arrival_header = stage2_header_q;
  assign arrival_last = stage2_last_q;
  assign arrival_bytes = stage2_bytes_q;

  // HEADER DECODE
  // Every packet at the top has 9 or more words, so words 1 to 3 are read
  // before the length is known and none of them can be the last.
  always_ff @(posedge clk) begin
    if (arrival_valid && arrival_header) begin
      length_q <= arrival_data[17:4];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decode_q <= 1'b0;
      charge_q <= 1'b0;
      length_known_q <= 1'b0;
      last_index_q <= 11'd0;
      bytes_last_q <= 3'd7;
    end else begin
      decode_q <= arrival_valid & arrival_header;
      charge_q <= decode_q;
      if (header_issue) begin
        length_known_q <= 1'b0;
      end else if (decode_q) begin
        length_known_q <= 1'b1;
        last_index_q <= length_q[13:3] + 11'(|length_q[2:0]);
        bytes_last_q <= length_q[2:0] - 3'd1;
      end
    end
  end

  // DEFICIT
  assign charged_deficit = deficit_q[current_q] + {1'b1, ~last_index_q};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      deficit_q <= '0;
      positive_q <= 4'b0000;
      pointer_q <= 2'd0;
    end else begin
      if (header_issue) begin
        pointer_q <= pick;
      end
      if (replenish) begin
        for (int k = 0; k < 4; k++) begin
          deficit_q[k] <= positive_q[k] ? QUANTUM : deficit_q[k] + QUANTUM;
        end
        positive_q <= 4'b1111;
      end else if (charge_q) begin
        deficit_q[current_q] <= charged_deficit;
        positive_q[current_q] <= ~charged_deficit[11] & (charged_deficit != 12'd0);
      end
    end
  end

  // LINK CREDIT
  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_credit <= 4'b0000;
    end else begin
      link_credit <= read_enable;
    end
  end

  // ASSERTIONS
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk) disable iff (core_reset) occupancy_q[k] <= 8'd128)
      else $error("top queue %0d holds more than 128 words", k);
    assert property (@(posedge clk) disable iff (core_reset) queue_written[k] |-> occupancy_q[k] < 8'd128)
      else $error("top queue %0d written while full", k);
    assert property (@(posedge clk) disable iff (core_reset) read_enable[k] |-> occupancy_q[k] != 8'd0)
      else $error("top queue %0d read while empty", k);
    assert property (@(posedge clk) disable iff (core_reset) read_enable[k] |=> link_credit[k])
      else $error("credit of top queue %0d not returned in the cycle after the read", k);
    assert property (@(posedge clk) disable iff (core_reset) filled_q[k] == (occupancy_q[k] != 8'd0))
      else $error("fill flag of top queue %0d disagrees with its count", k);
  end

  assert property (@(posedge clk) disable iff (core_reset) decode_q |-> length_q >= 14'd64 && length_q <= 14'd9216)
    else $error("packet length %0d out of range at the top", length_q);
  assert property (@(posedge clk) disable iff (core_reset) !(replenish && charge_q))
    else $error("replenish and charge in one cycle");
  assert property (@(posedge clk) disable iff (core_reset) header_issue |-> !decode_q && !charge_q)
    else $error("header read before the previous length was charged");

endmodule
