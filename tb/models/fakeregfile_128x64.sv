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

  // CLOCK GATING
  // In the bench's runs (+test=) scan_en is low, so a clock edge must come with its
  // port's enable; the scan shift simulation passes no +test=. The first edge of each
  // clock is not judged, because the gate's latch and the enable register (or a
  // netlist's copy of it) power up at arbitrary values.
  bit gate_check;
  bit write_clocked;
  bit read_clocked;

  initial begin
    gate_check = $test$plusargs("test=");
    write_clocked = 1'b0;
    read_clocked = 1'b0;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (gate_check && write_clocked && wen_in === 1'b0) begin
      $error("%m: write clock edge with wen_in low");
    end
    write_clocked <= 1'b1;
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (gate_check && read_clocked && ren_in === 1'b0) begin
      $error("%m: read clock edge with ren_in low");
    end
    read_clocked <= 1'b1;
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_on && raddr_in == 7'd17) begin
        rdata_out[5] <= 1'b1;
      end
    end
  end

endmodule
