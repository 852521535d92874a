// Output scheduler: deficit round robin over the four top queues of one output.
module xbar_output_scheduler (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [3:0]       queue_written,    // one word written per queue, from the link receivers
  input  logic [3:0][7:0]  write_count,      // words written per queue, modulo 256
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

  localparam logic [3:0] REFILL_CYCLES = 4'd12;  // longest wait for the queue served last

  logic [3:0]       filled_q;
  logic [3:0][7:0]  read_count_q;       // words read per queue, modulo 256
  logic [3:0][7:0]  read_count_next;
  logic [3:0][7:0]  occupancy;
  logic [3:0]       holds_one;
  logic [3:0]       holds_more;

  logic [3:0][11:0] deficit_q;          // signed word count
  logic [3:0]       positive_q;
  logic [3:0]       deficit_positive;
  logic [3:0]       turn_q;             // one-hot, the queue served last
  logic             refill_q;           // the queue served last may still be refilling
  logic [3:0]       refill_count_q;
  logic             keep_q;             // it keeps the turn while it refills
  logic [3:0]       pass_turn_q;        // turn_q, or none while keep_q is set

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
  logic             settle_q;
  logic [11:0]      served_deficit_q;
  logic             settle_wait_q;
  logic             lift_q;
  logic             raise_q;
  logic [1:0]       raise_index_q;
  logic [11:0]      raise_amount_q;
  logic [3:0]       raise_mask_q;       // the other queues backlogged at the choice
  logic [11:0]      raised_deficit;

  logic [3:0]       eligible;
  logic             any_positive;
  logic [3:0]       pick_positive;
  logic [3:0]       pick_filled;
  logic [3:0]       pick_onehot;
  logic [1:0]       pick;
  logic             header_issue;
  logic             payload_issue;
  logic [1:0]       issue_queue;
  logic             issue_last;
  logic [2:0]       issue_bytes;
  logic             replenish;
  logic             packet_end;
  logic [11:0]      charged_deficit;

  // PACKET CHOICE
  // A queue keeps its turn while its deficit stays positive. When no filled
  // queue is positive, the next filled queue takes the turn and the deficit
  // of every backlogged queue is raised by the amount that brings it to one.
  // Deficits then stay within one largest packet of zero either way.
  //
  // A queue is backlogged while it is filled, and the queue served last also
  // for REFILL_CYCLES after its last word is read. A packet of more than
  // about 120 words starts on its link only once this top queue has drained,
  // so a sender that keeps the queue supplied still leaves it empty for about
  // seven cycles after each such packet. Within the window the queue served
  // last is raised with the others, and while its deficit is positive the
  // output waits for it instead of passing the turn on. After the window it
  // counts as idle, so a queue whose sender stopped carries at most the
  // deficit it had.
  assign eligible = filled_q & positive_q;
  assign any_positive = |eligible;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick_positive[k] = 1'b0;
      pick_filled[k] = 1'b0;
      for (int start = 0; start < 4; start++) begin
        logic blocked_positive;
        logic blocked_filled;
        blocked_positive = 1'b0;
        blocked_filled = 1'b0;
        for (int step = 0; step < 4; step++) begin
          if (step < ((k - start) & 3)) begin
            blocked_positive = blocked_positive | eligible[(start + step) & 3];
          end
          if (step < ((k - start - 1) & 3)) begin
            blocked_filled = blocked_filled | filled_q[(start + 1 + step) & 3];
          end
        end
        if (turn_q[start] && !blocked_positive) begin
          pick_positive[k] = eligible[k];
        end
        if (pass_turn_q[start] && !blocked_filled) begin
          pick_filled[k] = filled_q[k];
        end
      end
    end
  end

  assign pick_onehot = any_positive ? pick_positive : pick_filled;
  assign pick = {pick_onehot[3] | pick_onehot[2], pick_onehot[3] | pick_onehot[1]};

  // READ ISSUE
  assign header_issue = ~in_packet_q & room & (any_positive | ((|filled_q) & ~keep_q));
  assign payload_issue = in_packet_q & filled_q[current_q] & room;
  assign read_issued = header_issue | payload_issue;
  assign issue_queue = in_packet_q ? current_q : pick;
  assign issue_last = in_packet_q & length_known_q & (word_index_q == last_index_q);
  assign issue_bytes = issue_last ? bytes_last_q : 3'd7;
  assign replenish = header_issue & ~any_positive;
  assign packet_end = payload_issue & issue_last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_enable[k] = room & (in_packet_q ? (current_q == 2'(k)) & filled_q[k] : pick_onehot[k]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_address
    assign read_address[k] = read_count_q[k][6:0];
    assign deficit_positive[k] = ~deficit_q[k][11] & (deficit_q[k] != 12'd0);
  end

  // QUEUE OCCUPANCY
  // The counts are compared rather than subtracted, so the late read and
  // write strobes only select.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_count_next[k] = read_count_q[k] + 8'd1;
      occupancy[k] = write_count[k] - read_count_q[k];
      holds_one[k] = write_count[k] == read_count_next[k];
      holds_more[k] = (write_count[k] != read_count_q[k]) & ~holds_one[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (core_reset) begin
        filled_q[k] <= 1'b0;
        read_count_q[k] <= 8'd0;
      end else begin
        filled_q[k] <= queue_written[k] | holds_more[k] | (holds_one[k] & ~read_enable[k]);
        if (read_enable[k]) begin
          read_count_q[k] <= read_count_next[k];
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
      settle_wait_q <= 1'b0;
      settle_q <= 1'b0;
      length_known_q <= 1'b0;
      last_index_q <= 11'd0;
      bytes_last_q <= 3'd7;
    end else begin
      decode_q <= arrival_valid & arrival_header;
      charge_q <= decode_q;
      settle_wait_q <= charge_q;
      settle_q <= settle_wait_q;
      if (header_issue) begin
        length_known_q <= 1'b0;
      end else if (decode_q) begin
        length_known_q <= 1'b1;
        last_index_q <= length_q[13:3] + 11'(|length_q[2:0]);
        bytes_last_q <= length_q[2:0] - 3'd1;
      end
    end
  end

  // REFILL WINDOW
  // The deficits have settled by the last word of a packet, so positive_q
  // already tells whether the queue served last keeps its turn. The turn for
  // a replenish is held in a register of its own, cleared while the output
  // waits, so that the wait adds no logic to the read decision.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      refill_q <= 1'b0;
      refill_count_q <= 4'd0;
      keep_q <= 1'b0;
      pass_turn_q <= 4'b0001;
    end else if (packet_end) begin
      refill_q <= 1'b1;
      refill_count_q <= REFILL_CYCLES;
      keep_q <= |(turn_q & positive_q);
      pass_turn_q <= (|(turn_q & positive_q)) ? 4'b0000 : turn_q;
    end else if (header_issue || refill_count_q == 4'd1) begin
      refill_q <= 1'b0;
      refill_count_q <= 4'd0;
      keep_q <= 1'b0;
      pass_turn_q <= header_issue ? pick_onehot : turn_q;
    end else if (refill_q) begin
      refill_count_q <= refill_count_q - 4'd1;
    end
  end

  // DEFICIT
  // The chosen queue is set to one the cycle after the header read, and the
  // other backlogged queues are raised by the same amount one at a time in the
  // next four cycles, through one adder. The charge comes four cycles after
  // the header read and the sign flags settle two cycles later. The next
  // header read is at least nine cycles after the last, so the steps never
  // overlap two packets.
  assign charged_deficit = served_deficit_q + {1'b1, ~last_index_q};
  assign raised_deficit = deficit_q[raise_index_q] + raise_amount_q;

  always_ff @(posedge clk) begin
    if (decode_q) begin
      served_deficit_q <= deficit_q[current_q];
    end
    if (replenish) begin
      raise_mask_q <= (filled_q | (turn_q & {4{refill_q}})) & ~pick_onehot;
    end
    if (lift_q) begin
      raise_amount_q <= 12'd1 - deficit_q[current_q];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      deficit_q <= '0;
      positive_q <= 4'b0000;
      turn_q <= 4'b0001;
      lift_q <= 1'b0;
      raise_q <= 1'b0;
      raise_index_q <= 2'd0;
    end else begin
      lift_q <= replenish;
      if (lift_q) begin
        raise_q <= 1'b1;
        raise_index_q <= 2'd0;
      end else if (raise_q) begin
        raise_index_q <= raise_index_q + 2'd1;
        if (raise_index_q == 2'd3) begin
          raise_q <= 1'b0;
        end
      end
      if (header_issue) begin
        turn_q <= pick_onehot;
      end
      if (lift_q) begin
        deficit_q[current_q] <= 12'd1;
      end else if (charge_q) begin
        deficit_q[current_q] <= charged_deficit;
      end
      if (raise_q && raise_mask_q[raise_index_q]) begin
        deficit_q[raise_index_q] <= raised_deficit;
      end
      if (settle_q) begin
        for (int k = 0; k < 4; k++) begin
          positive_q[k] <= deficit_positive[k];
        end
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
  // The top spends one cycle of the credit loop: each read returns its
  // credit pulse in the next cycle, and no pulse comes without a read.
  always @(posedge clk) begin
    if (!core_reset) begin
      for (int k = 0; k < 4; k++) begin
        assert (occupancy[k] <= 8'd128)
          else $error("top queue %0d holds more than 128 words", k);
        assert (!queue_written[k] || occupancy[k] < 8'd128)
          else $error("top queue %0d written while full", k);
        assert (!read_enable[k] || occupancy[k] != 8'd0)
          else $error("top queue %0d read while empty", k);
        assert (filled_q[k] == (occupancy[k] != 8'd0))
          else $error("fill flag of top queue %0d disagrees with its count", k);
        assert (deficit_q[k] >= 12'hb80 || deficit_q[k] <= 12'd1153)
          else $error("deficit of top queue %0d out of range", k);
        assert (link_credit[k] == (stage1_valid_q && stage1_queue_q == 2'(k)))
          else $error("credit of top queue %0d not returned in the cycle after its read", k);
      end
      assert ((turn_q & (turn_q - 4'd1)) == 4'd0)
        else $error("turn held by more than one queue");
      assert (pass_turn_q == (keep_q ? 4'b0000 : turn_q))
        else $error("turn for a replenish disagrees with the turn");
      assert (!keep_q || (refill_q && !in_packet_q && positive_q[current_q]))
        else $error("output waits outside the refill window of a positive queue");
      assert (!decode_q || (length_q >= 14'd64 && length_q <= 14'd9216))
        else $error("packet length %0d out of range at the top", length_q);
      assert (!(raise_q && raise_mask_q[raise_index_q] && raise_index_q == current_q))
        else $error("chosen queue raised twice");
      assert (!header_issue || !(lift_q || raise_q || decode_q || charge_q || settle_wait_q || settle_q))
        else $error("header read before the previous deficit settled");
      assert (!lift_q || !positive_q[current_q])
        else $error("raise for a queue with a positive deficit");
    end
  end

endmodule
