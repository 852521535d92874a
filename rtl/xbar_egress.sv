// Egress port: output register with a three-word skid buffer and the answer path of configuration packets.
module xbar_egress (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        read_issued,
  output logic        room,
  input  logic        arrival_valid,
  input  logic [63:0] arrival_data,
  input  logic        arrival_header,
  input  logic        arrival_last,
  input  logic [2:0]  arrival_bytes,
  output logic        config_request,    // the output register holds an unanswered configuration word
  output logic        config_header,
  output logic        config_last,
  output logic [63:0] config_word,
  input  logic        config_grant,
  input  logic        answer_valid,
  input  logic [31:0] answer_value,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [2:0]  out_bytes,
  output logic        out_last,
  input  logic        out_ready
);

  localparam int SKID_WORDS = 3;

  logic [2:0]       reserved_q;          // words held or in flight, at most four
  logic             departure;
  logic             config_packet_q;
  logic             arrival_config;

  logic             waiting_q;           // output register holds a configuration word
  logic             output_header_q;
  logic             output_free;
  logic             header_release;
  logic             load;

  logic [1:0]                  skid_count_q;
  logic [SKID_WORDS-1:0][63:0] skid_data_q;
  logic [SKID_WORDS-1:0]       skid_header_q;
  logic [SKID_WORDS-1:0]       skid_last_q;
  logic [SKID_WORDS-1:0][2:0]  skid_bytes_q;
  logic [SKID_WORDS-1:0]       skid_config_q;
  logic                        skid_push;
  logic                        skid_pop;
  logic [1:0]                  skid_write_index;

  logic [63:0]      load_data;
  logic             load_header;
  logic             load_last;
  logic [2:0]       load_bytes;
  logic             load_config;

  // SLOTS
  // The read for a word is issued two cycles before the word arrives, so a
  // slot is taken at the read and given back in the cycle after the word
  // leaves the port. Room therefore depends on flops only, and out_ready
  // never reaches the output scheduler. Four slots keep the port busy in
  // every cycle.
  assign departure = out_valid & out_ready;
  assign room = reserved_q != 3'd4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reserved_q <= 3'd0;
    end else begin
      reserved_q <= reserved_q + 3'(read_issued) - 3'(departure);
    end
  end

  // CONFIGURATION WORDS
  assign arrival_config = arrival_header ? (arrival_data[3:0] == 4'd8) : config_packet_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_packet_q <= 1'b0;
    end else if (arrival_valid) begin
      config_packet_q <= arrival_config;
    end
  end

  // OUTPUT REGISTER SOURCE
  assign output_free = ~(out_valid | waiting_q) | departure;
  assign load = output_free & ((skid_count_q != 2'd0) | arrival_valid);
  assign skid_pop = output_free & (skid_count_q != 2'd0);
  assign skid_push = arrival_valid & ~(output_free & (skid_count_q == 2'd0));

  always_comb begin
    if (skid_count_q != 2'd0) begin
      load_data = skid_data_q[0];
      load_header = skid_header_q[0];
      load_last = skid_last_q[0];
      load_bytes = skid_bytes_q[0];
      load_config = skid_config_q[0];
    end else begin
      load_data = arrival_data;
      load_header = arrival_header;
      load_last = arrival_last;
      load_bytes = arrival_bytes;
      load_config = arrival_config;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      waiting_q <= 1'b0;
    end else if (load) begin
      out_valid <= ~load_config;
      waiting_q <= load_config;
    end else if (answer_valid || header_release) begin
      out_valid <= 1'b1;
      waiting_q <= 1'b0;
    end else if (departure) begin
      out_valid <= 1'b0;
    end
  end

  // An answer replaces the low half of a command word in place. The header
  // leaves with the reply port as destination once the output owns the unit.
  assign header_release = waiting_q & output_header_q & config_grant;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_bytes <= 3'd0;
      out_last <= 1'b0;
    end else if (load) begin
      out_bytes <= load_bytes;
      out_last <= load_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= load_data;
      output_header_q <= load_header;
    end else if (header_release) begin
      out_data[3:0] <= {1'b0, out_data[20:18]};
    end else if (answer_valid) begin
      out_data[31:0] <= answer_value;
    end
  end

  assign config_request = waiting_q;
  assign config_header = output_header_q;
  assign config_last = out_last;
  assign config_word = out_data;

  // SKID BUFFER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
    end
  end

  assign skid_write_index = skid_count_q - 2'(skid_pop);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SKID_WORDS; slot++) begin
      if (skid_push && skid_write_index == 2'(slot)) begin
        skid_data_q[slot] <= arrival_data;
        skid_header_q[slot] <= arrival_header;
        skid_last_q[slot] <= arrival_last;
        skid_bytes_q[slot] <= arrival_bytes;
        skid_config_q[slot] <= arrival_config;
      end else if (skid_pop && slot < SKID_WORDS - 1) begin
        skid_data_q[slot] <= skid_data_q[slot + 1];
        skid_header_q[slot] <= skid_header_q[slot + 1];
        skid_last_q[slot] <= skid_last_q[slot + 1];
        skid_bytes_q[slot] <= skid_bytes_q[slot + 1];
        skid_config_q[slot] <= skid_config_q[slot + 1];
      end
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!skid_push || skid_count_q != 2'(SKID_WORDS) || skid_pop)
        else $error("egress skid buffer overflow");
      assert (!read_issued || room)
        else $error("egress read issued without room");
      assert (!answer_valid || (waiting_q && !output_header_q))
        else $error("configuration answer without a waiting command word");
      assert (3'(out_valid | waiting_q) + 3'(skid_count_q) <= 3'(reserved_q))
        else $error("egress holds more words than it reserved");
    end
  end

endmodule
