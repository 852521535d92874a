// Link receiver: registers one partition link and writes its two top queues.
module xbar_link_receiver (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             link_valid,
  input  logic             link_sel,
  input  logic [63:0]      link_data,
  output logic [1:0]       write_enable,
  output logic [1:0][6:0]  write_address,
  output logic [63:0]      write_data
);

  logic            valid_q;
  logic            sel_q;
  logic [63:0]     data_q;
  logic [1:0][6:0] write_pointer_q;

  // LINK REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    sel_q <= link_sel;
    data_q <= link_data;
  end

  // QUEUE WRITE
  assign write_enable[0] = valid_q & ~sel_q;
  assign write_enable[1] = valid_q & sel_q;
  assign write_address = write_pointer_q;
  assign write_data = data_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (core_reset) begin
        write_pointer_q[s] <= 7'd0;
      end else if (write_enable[s]) begin
        write_pointer_q[s] <= write_pointer_q[s] + 7'd1;
      end
    end
  end

endmodule
