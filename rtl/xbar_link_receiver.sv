// Link receiver: steers one partition link into its two top queues.
module xbar_link_receiver (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             link_valid,
  input  logic             link_sel,
  input  logic [63:0]      link_data,
  output logic [1:0]       write_enable,
  output logic [1:0][6:0]  write_address,
  output logic [63:0]      write_data,
  output logic [1:0][7:0]  write_count       // words written per queue, modulo 256
);

  // QUEUE WRITE
  // The pin registers of the queue memories are the link's landing
  // registers, so the link is taken straight into a write request.
  assign write_enable[0] = link_valid & ~link_sel;
  assign write_enable[1] = link_valid & link_sel;
  assign write_address[0] = write_count[0][6:0];
  assign write_address[1] = write_count[1][6:0];
  assign write_data = link_data;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (core_reset) begin
        write_count[s] <= 8'd0;
      end else if (write_enable[s]) begin
        write_count[s] <= write_count[s] + 8'd1;
      end
    end
  end

endmodule
