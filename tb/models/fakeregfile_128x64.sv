// Simulation model of the fakeregfile_128x64 register file, with the pins of its LEF.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Fault injection for the memory BIST test: +sram_fault=NAME makes bit 5 of
  // word 17 stick at one in every instance whose path contains NAME.
  string fault_name;
  bit    fault_on;

  initial begin
    fault_on = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      fault_on = (fault_name.len() > 0) && has_text($sformatf("%m"), fault_name);
    end
  end

  function automatic bit has_text(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_on && raddr_in == 7'd17) begin
        rdata_out[5] <= 1'b1;
      end
    end
  end

endmodule
