`timescale 1ns / 1ps

module xcheck_tb #(
  parameter int CHECK_FROM = 8              // clk rising edges after rst_n falls
);

  localparam int PORTS = 8;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 300;
  localparam int SIGNALS = 42;
  localparam int PACKET_DEST = 3;
  localparam int PACKET_LENGTH = 64;
  localparam int PACKET_WORDS = 9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1584_2001;

  // CLOCKS
  logic clk;
  logic tck;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever #20.0 tck = ~tck;
  end

  // DESIGN PORTS
  logic             rst_n;
  logic             trst_n;
  logic             fabric_ready;
  logic [PORTS-1:0] in_valid;
  logic [63:0]      in_data [PORTS];
  logic [2:0]       in_bytes [PORTS];
  logic [PORTS-1:0] in_last;
  logic [PORTS-1:0] sender_ready;
  logic [7:0]       in_credit [PORTS];
  logic [7:0]       in_pkt_credit [PORTS];
  logic [PORTS-1:0] out_valid;
  logic [63:0]      out_data [PORTS];
  logic [2:0]       out_bytes [PORTS];
  logic [PORTS-1:0] out_last;
  logic [PORTS-1:0] out_ready;
  logic             tms;
  logic             tdi;
  logic             tdo;
  logic [59:0]      scan_out;

  xbar_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fabric_ready     (fabric_ready),
    .in0_valid        (in_valid[0]),
    .in0_data         (in_data[0]),
    .in0_bytes        (in_bytes[0]),
    .in0_last         (in_last[0]),
    .in0_sender_ready (sender_ready[0]),
    .in0_credit       (in_credit[0]),
    .in0_pkt_credit   (in_pkt_credit[0]),
    .in1_valid        (in_valid[1]),
    .in1_data         (in_data[1]),
    .in1_bytes        (in_bytes[1]),
    .in1_last         (in_last[1]),
    .in1_sender_ready (sender_ready[1]),
    .in1_credit       (in_credit[1]),
    .in1_pkt_credit   (in_pkt_credit[1]),
    .in2_valid        (in_valid[2]),
    .in2_data         (in_data[2]),
    .in2_bytes        (in_bytes[2]),
    .in2_last         (in_last[2]),
    .in2_sender_ready (sender_ready[2]),
    .in2_credit       (in_credit[2]),
    .in2_pkt_credit   (in_pkt_credit[2]),
    .in3_valid        (in_valid[3]),
    .in3_data         (in_data[3]),
    .in3_bytes        (in_bytes[3]),
    .in3_last         (in_last[3]),
    .in3_sender_ready (sender_ready[3]),
    .in3_credit       (in_credit[3]),
    .in3_pkt_credit   (in_pkt_credit[3]),
    .in4_valid        (in_valid[4]),
    .in4_data         (in_data[4]),
    .in4_bytes        (in_bytes[4]),
    .in4_last         (in_last[4]),
    .in4_sender_ready (sender_ready[4]),
    .in4_credit       (in_credit[4]),
    .in4_pkt_credit   (in_pkt_credit[4]),
    .in5_valid        (in_valid[5]),
    .in5_data         (in_data[5]),
    .in5_bytes        (in_bytes[5]),
    .in5_last         (in_last[5]),
    .in5_sender_ready (sender_ready[5]),
    .in5_credit       (in_credit[5]),
    .in5_pkt_credit   (in_pkt_credit[5]),
    .in6_valid        (in_valid[6]),
    .in6_data         (in_data[6]),
    .in6_bytes        (in_bytes[6]),
    .in6_last         (in_last[6]),
    .in6_sender_ready (sender_ready[6]),
    .in6_credit       (in_credit[6]),
    .in6_pkt_credit   (in_pkt_credit[6]),
    .in7_valid        (in_valid[7]),
    .in7_data         (in_data[7]),
    .in7_bytes        (in_bytes[7]),
    .in7_last         (in_last[7]),
    .in7_sender_ready (sender_ready[7]),
    .in7_credit       (in_credit[7]),
    .in7_pkt_credit   (in_pkt_credit[7]),
    .out0_valid       (out_valid[0]),
    .out0_data        (out_data[0]),
    .out0_bytes       (out_bytes[0]),
    .out0_last        (out_last[0]),
    .out0_ready       (out_ready[0]),
    .out1_valid       (out_valid[1]),
    .out1_data        (out_data[1]),
    .out1_bytes       (out_bytes[1]),
    .out1_last        (out_last[1]),
    .out1_ready       (out_ready[1]),
    .out2_valid       (out_valid[2]),
    .out2_data        (out_data[2]),
    .out2_bytes       (out_bytes[2]),
    .out2_last        (out_last[2]),
    .out2_ready       (out_ready[2]),
    .out3_valid       (out_valid[3]),
    .out3_data        (out_data[3]),
    .out3_bytes       (out_bytes[3]),
    .out3_last        (out_last[3]),
    .out3_ready       (out_ready[3]),
    .out4_valid       (out_valid[4]),
    .out4_data        (out_data[4]),
    .out4_bytes       (out_bytes[4]),
    .out4_last        (out_last[4]),
    .out4_ready       (out_ready[4]),
    .out5_valid       (out_valid[5]),
    .out5_data        (out_data[5]),
    .out5_bytes       (out_bytes[5]),
    .out5_last        (out_last[5]),
    .out5_ready       (out_ready[5]),
    .out6_valid       (out_valid[6]),
    .out6_data        (out_data[6]),
    .out6_bytes       (out_bytes[6]),
    .out6_last        (out_last[6]),
    .out6_ready       (out_ready[6]),
    .out7_valid       (out_valid[7]),
    .out7_data        (out_data[7]),
    .out7_bytes       (out_bytes[7]),
    .out7_last        (out_last[7]),
    .out7_ready       (out_ready[7]),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (60'd0),
    .scan_out         (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Cycle 1 is the first rising edge of clk, with rst_n already low.
  int          cycle;
  logic [7:0]  values [SIGNALS];
  string       names [SIGNALS];
  int          widths [SIGNALS];
  int          first_unknown [SIGNALS];
  int          last_unknown [SIGNALS];
  int          unknown_cycles [SIGNALS];

  initial begin
    cycle = 0;
    names[0] = "fabric_ready";
    widths[0] = 1;
    for (int p = 0; p < PORTS; p++) begin
      names[1 + p] = $sformatf("in%0d_credit", p);
      widths[1 + p] = 8;
      names[9 + p] = $sformatf("in%0d_pkt_credit", p);
      widths[9 + p] = 8;
      names[17 + p] = $sformatf("out%0d_valid", p);
      widths[17 + p] = 1;
      names[25 + p] = $sformatf("out%0d_last", p);
      widths[25 + p] = 1;
      names[33 + p] = $sformatf("out%0d_bytes", p);
      widths[33 + p] = 3;
    end
    names[41] = "tdo";
    widths[41] = 1;
    for (int n = 0; n < SIGNALS; n++) begin
      first_unknown[n] = 0;
      last_unknown[n] = 0;
      unknown_cycles[n] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic string bits(logic [7:0] value, int width);
    string text;
    text = "";
    for (int index = width - 1; index >= 0; index--) begin
      text = {text, value[index] === 1'b0 ? "0" : value[index] === 1'b1 ? "1" : value[index] === 1'bz ? "z" : "x"};
    end
    return text;
  endfunction

  // Outputs are sampled in the middle of each cycle, after the edge has settled
  always @(negedge clk) begin
    values[0] = {7'd0, fabric_ready};
    for (int p = 0; p < PORTS; p++) begin
      values[1 + p] = in_credit[p];
      values[9 + p] = in_pkt_credit[p];
      values[17 + p] = {7'd0, out_valid[p]};
      values[25 + p] = {7'd0, out_last[p]};
      values[33 + p] = {5'd0, out_bytes[p]};
    end
    values[41] = {7'd0, tdo};
    for (int n = 0; n < SIGNALS; n++) begin
      if ($isunknown(values[n])) begin
        last_unknown[n] = cycle;
        if (cycle >= CHECK_FROM) begin
          if (unknown_cycles[n] == 0) begin
            first_unknown[n] = cycle;
            $display("xcheck: %s is %s in cycle %0d", names[n], bits(values[n], widths[n]), cycle);
          end
          unknown_cycles[n]++;
        end
      end
    end
  end

  // SENDER OF PORT 0
  // One packet follows the grant, so the sender only counts the grant.
  int word_credit;
  int packet_credit;

  always @(posedge clk) begin
    if (!fabric_ready) begin
      word_credit <= 0;
      packet_credit <= 0;
    end else begin
      word_credit <= word_credit + int'(in_credit[0][PACKET_DEST]);
      packet_credit <= packet_credit + int'(in_pkt_credit[0][PACKET_DEST]);
    end
  end

  function automatic logic [63:0] packet_word(int index);
    if (index == 0) begin
      return {43'h5a5, 3'd0, 14'(PACKET_LENGTH), 4'(PACKET_DEST)};
    end
    return {32'hc0de_0000 | 32'(index), 32'h1234_5678 ^ 32'(index)};
  endfunction

  task automatic send_packet();
    wait (word_credit >= PACKET_WORDS && packet_credit >= 1);
    for (int index = 0; index < PACKET_WORDS; index++) begin
      @(negedge clk);
      in_valid[0] = 1'b1;
      in_data[0] = packet_word(index);
      in_last[0] = (index == PACKET_WORDS - 1);
      in_bytes[0] = 3'((PACKET_LENGTH - 1) % 8);
    end
    @(negedge clk);
    in_valid[0] = 1'b0;
    in_data[0] = 'x;
    in_bytes[0] = 'x;
    in_last[0] = 1'bx;
  endtask

  // RECEIVER
  int received;
  int stray;
  int word_errors;

  initial begin
    received = 0;
    stray = 0;
    word_errors = 0;
  end

  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (out_valid[o] === 1'b1 && out_ready[o]) begin
        if (o != PACKET_DEST) begin
          stray++;
        end else begin
          if (out_data[o] !== packet_word(received) || out_last[o] !== (received == PACKET_WORDS - 1)
              || out_bytes[o] !== 3'(received == PACKET_WORDS - 1 ? (PACKET_LENGTH - 1) % 8 : 7)) begin
            word_errors++;
            $display("xcheck: out%0d word %0d is %h last %b bytes %0d", o, received, out_data[o], out_last[o], out_bytes[o]);
          end
          received++;
        end
      end
    end
  end

  // TEST ACCESS PORT
  logic [31:0] idcode;
  logic [3:0]  captured_ir;

  task automatic tap_step(input logic mode, input logic data, output logic sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  // Both scans start and end in Run-Test-Idle
  task automatic read_idcode();
    logic sample;
    tap_step(1'b1, 1'b0, sample);       // Select-DR-Scan
    tap_step(1'b0, 1'b0, sample);       // Capture-DR
    tap_step(1'b0, 1'b0, sample);       // Shift-DR
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, sample);
      idcode[bit_index] = sample;
    end
    tap_step(1'b1, 1'b0, sample);       // Update-DR
    tap_step(1'b0, 1'b0, sample);       // Run-Test-Idle
  endtask

  // Loads IDCODE again, and reads back the Capture-IR pattern
  task automatic scan_ir();
    logic sample;
    tap_step(1'b1, 1'b0, sample);       // Select-DR-Scan
    tap_step(1'b1, 1'b0, sample);       // Select-IR-Scan
    tap_step(1'b0, 1'b0, sample);       // Capture-IR
    tap_step(1'b0, 1'b0, sample);       // Shift-IR
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, 1'(4'b0010 >> bit_index), sample);
      captured_ir[bit_index] = sample;
    end
    tap_step(1'b1, 1'b0, sample);       // Update-IR
    tap_step(1'b0, 1'b0, sample);       // Run-Test-Idle
  endtask

  // STIMULUS
  // Idle data lines are driven unknown, so no control output may depend on
  // them while valid is low.
  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    in_valid = '0;
    in_last = 'x;
    sender_ready = '1;
    out_ready = '1;
    for (int p = 0; p < PORTS; p++) begin
      in_data[p] = 'x;
      in_bytes[p] = 'x;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;

    fork
      begin
        logic sample;
        tap_step(1'b0, 1'b0, sample);   // Run-Test-Idle
        scan_ir();
        read_idcode();
      end
      begin
        repeat (IDLE_CYCLES) @(posedge clk);
        send_packet();
        repeat (100) @(posedge clk);
      end
    join

    repeat (20) @(posedge clk);
    report();
    $finish;
  end

  initial begin
    #20000;
    $display("xcheck: watchdog at cycle %0d", cycle);
    $display("XCHECK FAIL");
    $finish;
  end

  // REPORT
  task automatic report();
    int failures;
    int known_from;
    failures = 0;
    known_from = 0;
    for (int n = 0; n < SIGNALS; n++) begin
      if (last_unknown[n] + 1 > known_from) begin
        known_from = last_unknown[n] + 1;
      end
      if (unknown_cycles[n] != 0) begin
        failures++;
        $display("xcheck: %s unknown in %0d cycles, first %0d, last %0d", names[n], unknown_cycles[n], first_unknown[n], last_unknown[n]);
      end
    end
    if (known_from > cycle) begin
      $display("xcheck: %0d cycles, %0d signals checked from cycle %0d, some still unknown at the end", cycle, SIGNALS, CHECK_FROM);
    end else begin
      $display("xcheck: %0d cycles, %0d signals checked from cycle %0d, every one known from cycle %0d", cycle, SIGNALS, CHECK_FROM, known_from);
    end
    $display("xcheck: packet words received %0d of %0d, %0d wrong, %0d on other ports", received, PACKET_WORDS, word_errors, stray);
    $display("xcheck: IDCODE %h, Capture-IR %b", idcode, captured_ir);
    if (received != PACKET_WORDS || word_errors != 0 || stray != 0) begin
      failures++;
      $display("xcheck: the packet did not leave whole on out%0d", PACKET_DEST);
    end
    if (idcode !== IDCODE_VALUE || captured_ir !== 4'b0001) begin
      failures++;
      $display("xcheck: TAP scans read wrong values");
    end
    $display("%s", failures == 0 ? "XCHECK PASS" : "XCHECK FAIL");
  endtask

endmodule
