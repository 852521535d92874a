// Queue memory wrapper: one 128x64 register file with registered pins, clock gates and BIST access.
module xbar_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        read_clk;
  logic        write_clk;
  logic [1:0]  check_q;          // BIST read in flight, one bit per cycle
  logic [1:0]  expected_q;

  // MACRO PIN REGISTERS
  always_ff @(posedge clk) begin
    if (bist_enable) begin
      write_enable_q <= bist_write;
      write_address_q <= bist_address;
      write_data_q <= {64{bist_data}};
      read_enable_q <= bist_read;
      read_address_q <= bist_address;
    end else begin
      write_enable_q <= write_enable;
      write_address_q <= write_address;
      write_data_q <= write_data;
      read_enable_q <= read_enable;
      read_address_q <= read_address;
    end
  end

  // MACRO CLOCKS
  xbar_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  xbar_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}})
  );

  // BIST COMPARE
  always_ff @(posedge clk) begin
    check_q[0] <= bist_enable & bist_read;
    expected_q[0] <= bist_data;
    check_q[1] <= check_q[0];
    expected_q[1] <= expected_q[0];
  end

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q[1] && (read_data != {64{expected_q[1]}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
