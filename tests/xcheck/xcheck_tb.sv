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

  // DESIGN PORTS, declared and connected by the shared file
  `include "xbar_top_instance.svh"

  // SCAN OFF
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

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
