// Credit return of one input: pending word and descriptor credit, one pulse per bit and cycle.
module xbar_credit_return #(
  parameter int DESC_ENTRIES = 5
) (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       sender_ready,
  input  logic [7:0] link_word,
  input  logic [7:0] drop_word,
  input  logic [7:0] link_packet,
  input  logic [7:0] drop_packet,
  output logic [7:0] word_credit,
  output logic [7:0] packet_credit
);

  localparam int QUEUE_WORDS = 64;
  localparam int PACKET_BITS = $clog2(DESC_ENTRIES + 1);

  logic [1:0]                  running_q;     // out of reset for one and two cycles
  logic [7:0][6:0]             word_pending_q;
  logic [7:0][PACKET_BITS-1:0] packet_pending_q;
  logic                        send;

  // GRANT AND RETURN
  // The pending counters start at the full queue size, which is the grant.
  assign send = running_q[1] & sender_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      running_q <= 2'b00;
    end else begin
      running_q <= {running_q[0], 1'b1};
    end
  end

  // PENDING COUNTERS
  // The returns arrive late in the cycle, so the counts they may lead to
  // are formed ahead and the returns only select one.
  for (genvar o = 0; o < 8; o++) begin : g_bit
    logic [6:0]             word_next;
    logic [PACKET_BITS-1:0] packet_next;

    assign word_credit[o] = send & (word_pending_q[o] != 7'd0);
    assign packet_credit[o] = send & (packet_pending_q[o] != '0);

    always_comb begin
      case ({link_word[o], drop_word[o], word_credit[o]})
        3'b001:         word_next = word_pending_q[o] - 7'd1;
        3'b100, 3'b010: word_next = word_pending_q[o] + 7'd1;
        3'b110:         word_next = word_pending_q[o] + 7'd2;
        3'b111:         word_next = word_pending_q[o] + 7'd1;
        default:        word_next = word_pending_q[o];
      endcase
    end

    always_comb begin
      case ({link_packet[o], drop_packet[o], packet_credit[o]})
        3'b001:         packet_next = packet_pending_q[o] - PACKET_BITS'(1);
        3'b100, 3'b010: packet_next = packet_pending_q[o] + PACKET_BITS'(1);
        3'b110:         packet_next = packet_pending_q[o] + PACKET_BITS'(2);
        3'b111:         packet_next = packet_pending_q[o] + PACKET_BITS'(1);
        default:        packet_next = packet_pending_q[o];
      endcase
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        word_pending_q[o] <= 7'(QUEUE_WORDS);
        packet_pending_q[o] <= PACKET_BITS'(DESC_ENTRIES);
      end else begin
        word_pending_q[o] <= word_next;
        packet_pending_q[o] <= packet_next;
      end
    end

    word_bound: assert property (@(posedge clk) disable iff (core_reset) word_pending_q[o] <= 7'(QUEUE_WORDS));
    packet_bound: assert property (@(posedge clk) disable iff (core_reset) packet_pending_q[o] <= PACKET_BITS'(DESC_ENTRIES));
  end

endmodule
