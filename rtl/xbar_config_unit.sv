// Configuration unit: executes the commands of configuration packets and counts ingress errors.
module xbar_config_unit #(
  parameter int DESC_ENTRIES = 5
) (
  input  logic            clk,
  input  logic            core_reset,
  input  logic [7:0]      request,           // per output: a configuration word waits in its output register
  input  logic [7:0]      request_header,
  input  logic [7:0]      request_last,
  input  logic [7:0][63:0] request_word,
  input  logic [7:0][2:0] error,             // per input: error pulses by kind
  output logic [7:0]      grant,             // per output: owns the unit, so its header may leave
  output logic [7:0]      answer_valid,
  output logic [31:0]     answer_value
);

  localparam logic [31:0] IDENTIFIER = 32'h5842_4152;

  logic             owner_valid_q;
  logic [2:0]       owner_q;
  logic             outstanding_q;     // a word of the owner is taken and not yet answered
  logic             final_q;
  logic [7:0]       header_request;
  logic [7:0]       request_after;     // header requests above the last owner
  logic [2:0]       next_owner;
  logic             take;
  logic [63:0]      taken_word;

  logic             command_valid_q;
  logic [2:0]       command_owner_q;
  logic             command_write_q;
  logic [15:0]      command_address_q;
  logic [31:0]      command_data_q;

  logic [31:0]           scratch_q;
  logic [7:0][2:0]       error_q;
  logic [7:0][2:0][15:0] error_count_q;
  logic [15:0]           error_count_view [32];   // by address bits 5, 3:0

  logic             execute_write;
  logic             error_space;
  logic [2:0]       error_input;
  logic [1:0]       error_kind;
  logic [31:0]      read_value;

  // OWNERSHIP
  // A packet is owned from its header to its last word, so the commands of
  // two packets never interleave. Waiting outputs are served in round robin
  // from the last owner, so an output waits for at most seven packets of the
  // others, however many packets each of them holds.
  assign header_request = request & request_header;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      request_after[o] = header_request[o] & (3'(o) > owner_q);
    end
  end

  // Lowest set bit, as a tree of halves rather than a chain of eight
  function automatic logic [2:0] lowest_index(logic [7:0] requests);
    logic [3:0] half;
    lowest_index[2] = requests[3:0] == 4'd0;
    half = lowest_index[2] ? requests[7:4] : requests[3:0];
    lowest_index[1] = half[1:0] == 2'd0;
    lowest_index[0] = lowest_index[1] ? ~half[2] : ~half[0];
  endfunction

  assign next_owner = (request_after != 8'd0) ? lowest_index(request_after) : lowest_index(header_request);

  // The owner releases its header on the grant, so only command words are
  // taken. An output keeps its request up until the answer has reached its
  // output register, so a low request of the owner closes the word in flight.
  assign take = owner_valid_q & ~outstanding_q & request[owner_q] & ~request_header[owner_q];
  assign taken_word = request_word[owner_q];

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      grant[o] = owner_valid_q & (owner_q == 3'(o));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      owner_valid_q <= 1'b0;
      owner_q <= 3'd7;                 // output 0 first after a reset
      outstanding_q <= 1'b0;
      final_q <= 1'b0;
    end else if (!owner_valid_q) begin
      if (header_request != 8'd0) begin
        owner_valid_q <= 1'b1;
        owner_q <= next_owner;
      end
    end else if (take) begin
      outstanding_q <= 1'b1;
      final_q <= request_last[owner_q];
    end else if (outstanding_q && !request[owner_q]) begin
      outstanding_q <= 1'b0;
      if (final_q) begin
        owner_valid_q <= 1'b0;
      end
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      command_owner_q <= owner_q;
      command_write_q <= taken_word[63];
      command_address_q <= taken_word[47:32];
      command_data_q <= taken_word[31:0];
    end
  end

  // ADDRESS DECODE
  assign execute_write = command_valid_q & command_write_q;
  assign error_space = (command_address_q[15:6] == 10'd0) & (command_address_q[5] ^ command_address_q[4]) & (command_address_q[1:0] != 2'd3);
  assign error_input = {command_address_q[5], command_address_q[3:2]};
  assign error_kind = command_address_q[1:0];

  always_comb begin
    if (error_space) begin
      read_value = {16'd0, error_count_view[{error_input, error_kind}]};
    end else if (command_address_q == 16'h0000) begin
      read_value = IDENTIFIER;
    end else if (command_address_q == 16'h0001) begin
      read_value = scratch_q;
    end else if (command_address_q == 16'h0002) begin
      read_value = 32'(DESC_ENTRIES);
    end else begin
      read_value = 32'd0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      scratch_q <= 32'd0;
    end else if (execute_write && command_address_q == 16'h0001) begin
      scratch_q <= command_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_q <= '0;
    end else begin
      error_q <= error;
    end
  end

  // A write and an error on one counter in one cycle keep the written value.
  for (genvar p = 0; p < 8; p++) begin : g_input
    for (genvar k = 0; k < 3; k++) begin : g_kind
      always_ff @(posedge clk) begin
        if (core_reset) begin
          error_count_q[p][k] <= 16'd0;
        end else if (execute_write && error_space && error_input == 3'(p) && error_kind == 2'(k)) begin
          error_count_q[p][k] <= command_data_q[15:0];
        end else if (error_q[p][k] && error_count_q[p][k] != 16'hffff) begin
          error_count_q[p][k] <= error_count_q[p][k] + 16'd1;
        end
      end

      assign error_count_view[4*p+k] = error_count_q[p][k];
    end

    assign error_count_view[4*p+3] = 16'd0;
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      answer_valid <= 8'd0;
    end else begin
      for (int o = 0; o < 8; o++) begin
        answer_valid[o] <= command_valid_q & (command_owner_q == 3'(o));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid_q) begin
      answer_value <= read_value;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(take && command_valid_q))
        else $error("configuration words taken in consecutive cycles");
      assert ((answer_valid & (answer_valid - 8'd1)) == 8'd0)
        else $error("configuration answer to several outputs");
      for (int o = 0; o < 8; o++) begin
        assert (!request[o] || request_header[o] || (owner_valid_q && owner_q == 3'(o)))
          else $error("command word waits at output %0d without owning the unit", o);
      end
    end
  end

endmodule
