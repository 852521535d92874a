// Ingress unit of one input: header decode, queue writes, drops and error pulses.
module xbar_ingress (
  input  logic             clk,
  input  logic             core_reset,

  // INPUT REGISTER
  input  logic             word_valid,
  input  logic [63:0]      word_data,
  input  logic [2:0]       word_bytes,
  input  logic             word_last,

  // QUEUE MEMORIES, ONE PER COLUMN GROUP
  output logic [3:0]       write_enable,
  output logic [6:0]       write_address,
  output logic [63:0]      write_data,
  output logic [7:0]       word_written,

  // DESCRIPTORS
  output logic [7:0]       push,
  output logic [10:0]      push_words,
  output logic             push_closed,
  output logic [10:0]      push_real,
  output logic             close_valid,
  output logic [2:0]       close_queue,
  output logic [10:0]      close_real,

  // DROPS AND ERRORS
  output logic [7:0]       drop_word,
  output logic [7:0]       drop_packet,
  output logic [2:0]       error
);

  logic             in_packet_q;       // the next word is payload
  logic             forward_q;         // payload is stored, not dropped
  logic [2:0]       queue_q;
  logic [10:0]      position_q;        // word number of the next word, header = 1
  logic [10:0]      words_left_q;      // stored words still due, the next one included
  logic             final_word_q;      // the next word is word W
  logic [2:0]       last_bytes_q;
  logic [7:0][5:0]  write_pointer_q;

  logic             header;
  logic             payload;
  logic [3:0]       dest;
  logic [13:0]      length;
  logic [2:0]       header_queue;
  logic             header_good;
  logic [10:0]      payload_words;
  logic [2:0]       packet_queue;
  logic             store;
  logic             drop;

  // HEADER DECODE
  assign header = word_valid & ~in_packet_q;
  assign payload = word_valid & in_packet_q;

  assign dest = word_data[3:0];
  assign length = word_data[17:4];
  assign header_queue = (dest == 4'd8) ? word_data[20:18] : dest[2:0];
  assign header_good = (~dest[3] | (dest[2:0] == 3'd0)) & (length >= 14'd64) & (length <= 14'd9216);
  assign payload_words = length[13:3] + {10'd0, (length[2:0] != 3'd0)};

  // QUEUE WRITE
  assign packet_queue = in_packet_q ? queue_q : header_queue;
  assign store = (header & header_good) | (payload & forward_q);
  assign drop = word_valid & ~store;

  for (genvar g = 0; g < 4; g++) begin : g_write
    assign write_enable[g] = store & (packet_queue[2:1] == g[1:0]);
  end
  assign write_address = {packet_queue[0], write_pointer_q[packet_queue]};
  assign write_data = word_data;

  for (genvar q = 0; q < 8; q++) begin : g_queue
    assign word_written[q] = store & (packet_queue == q[2:0]);
    assign push[q] = header & header_good & (header_queue == q[2:0]);
    assign drop_word[q] = drop & (packet_queue == q[2:0]);
    assign drop_packet[q] = header & ~header_good & (header_queue == q[2:0]);
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (core_reset) begin
        write_pointer_q[q] <= 6'd0;
      end else if (word_written[q]) begin
        write_pointer_q[q] <= write_pointer_q[q] + 6'd1;
      end
    end
  end

  // DESCRIPTOR PUSH AND CLOSE
  // A header with last set is a one-word packet, so it is pushed closed.
  assign push_words = payload_words + 11'd1;
  assign push_closed = word_last;
  assign push_real = 11'd1;
  assign close_valid = payload & forward_q & (word_last | final_word_q);
  assign close_queue = queue_q;
  assign close_real = position_q;

  // ERRORS
  assign error[0] = header & ~header_good;
  assign error[1] = (header & header_good & word_last) | (payload & forward_q & word_last & ~final_word_q);
  assign error[2] = payload & forward_q & final_word_q & (~word_last | (word_bytes != last_bytes_q));

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_packet_q <= 1'b0;
      forward_q <= 1'b0;
    end else if (header) begin
      in_packet_q <= ~word_last;
      forward_q <= header_good;
    end else if (payload) begin
      if (word_last) begin
        in_packet_q <= 1'b0;
        forward_q <= 1'b0;
      end else if (final_word_q) begin
        forward_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      queue_q <= header_queue;
      position_q <= 11'd2;
      words_left_q <= payload_words;
      final_word_q <= (payload_words == 11'd1);
      last_bytes_q <= length[2:0] - 3'd1;
    end else if (payload && forward_q) begin
      position_q <= position_q + 11'd1;
      words_left_q <= words_left_q - 11'd1;
      final_word_q <= (words_left_q == 11'd2);
    end
  end

endmodule
