// Credit return of one input: pending word and descriptor credit, one pulse per bit and cycle.
module xbar_credit_return #(
  parameter int DESC_ENTRIES = 8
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

  for (genvar o = 0; o < 8; o++) begin : g_bit
    assign word_credit[o] = send & (word_pending_q[o] != 7'd0);
    assign packet_credit[o] = send & (packet_pending_q[o] != '0);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        word_pending_q[o] <= 7'(QUEUE_WORDS);
        packet_pending_q[o] <= PACKET_BITS'(DESC_ENTRIES);
      end else begin
        word_pending_q[o] <= word_pending_q[o] + 7'(link_word[o]) + 7'(drop_word[o]) - 7'(word_credit[o]);
        packet_pending_q[o] <= packet_pending_q[o] + PACKET_BITS'(link_packet[o]) + PACKET_BITS'(drop_packet[o])
                               - PACKET_BITS'(packet_credit[o]);
      end
    end

    word_bound: assert property (@(posedge clk) disable iff (core_reset) word_pending_q[o] <= 7'(QUEUE_WORDS));
    packet_bound: assert property (@(posedge clk) disable iff (core_reset) packet_pending_q[o] <= PACKET_BITS'(DESC_ENTRIES));
  end

endmodule
