`timescale 1ns / 1ps

`ifndef CREDIT_COUNTER
`define CREDIT_COUNTER credit_q
`endif

module credit_loop_tb;

  localparam int PORTS = 8;
  localparam int GROUPS = 4;
  localparam int PACKET_LENGTH = 256;
  localparam int PACKET_WORDS = 33;
  localparam int WATCHDOG_CYCLES = 20000;

  // CLOCKS
  logic clk;
  logic tck;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #20.0 tck = ~tck;
  end

  // DESIGN PORTS, declared and connected by the shared file
  `include "xbar_top_instance.svh"

  // TIED INPUTS
  // Senders are always ready, the TAP stays in Test-Logic-Reset and scan is off
  assign sender_ready = '1;
  assign tms = 1'b1;
  assign tdi = 1'b0;
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  // PROBES
  // Top queue (k, o) is read by output scheduler o and counted by link
  // scheduler o / 2 of partition k, in its counter o % 2. The counter also
  // falls by one for every word taken for the link.
  logic       probe_read [GROUPS][PORTS];
  logic [7:0] probe_credit [GROUPS][PORTS];
  logic       probe_take [GROUPS][PORTS];

  for (genvar o = 0; o < PORTS; o++) begin : g_probe
    assign probe_read[0][o] = dut.g_output[o].u_output_scheduler.read_enable[0];
    assign probe_read[1][o] = dut.g_output[o].u_output_scheduler.read_enable[1];
    assign probe_read[2][o] = dut.g_output[o].u_output_scheduler.read_enable[2];
    assign probe_read[3][o] = dut.g_output[o].u_output_scheduler.read_enable[3];
    assign probe_credit[0][o] = dut.u_rowgroup0.g_group[o / 2].u_link_scheduler.`CREDIT_COUNTER[o % 2];
    assign probe_credit[1][o] = dut.u_rowgroup1.g_group[o / 2].u_link_scheduler.`CREDIT_COUNTER[o % 2];
    assign probe_credit[2][o] = dut.u_rowgroup2.g_group[o / 2].u_link_scheduler.`CREDIT_COUNTER[o % 2];
    assign probe_credit[3][o] = dut.u_rowgroup3.g_group[o / 2].u_link_scheduler.`CREDIT_COUNTER[o % 2];
    assign probe_take[0][o] = dut.u_rowgroup0.g_group[o / 2].u_link_scheduler.take_credit[o % 2];
    assign probe_take[1][o] = dut.u_rowgroup1.g_group[o / 2].u_link_scheduler.take_credit[o % 2];
    assign probe_take[2][o] = dut.u_rowgroup2.g_group[o / 2].u_link_scheduler.take_credit[o % 2];
    assign probe_take[3][o] = dut.u_rowgroup3.g_group[o / 2].u_link_scheduler.take_credit[o % 2];
  end

  // LOOP MEASUREMENT
  // A read in cycle r whose credit reaches the counter at the edge that ends
  // cycle c has a loop of c + 1 - r cycles: the cycles from the read request
  // to the first one that sees the counter raised. Returns are matched to
  // reads in order.
  int   bound;
  int   cycle;
  bit   measuring;
  int   pending [GROUPS][PORTS][$];
  int   previous_credit [GROUPS][PORTS];
  bit   previous_take [GROUPS][PORTS];
  int   reads [GROUPS][PORTS];
  int   longest [GROUPS][PORTS];
  int   shortest [GROUPS][PORTS];
  int   overlapped;          // returns in a cycle that also took credit
  int   errors;

  initial begin
    bound = 4;
    void'($value$plusargs("bound=%d", bound));
    cycle = 0;
    measuring = 1'b0;
    overlapped = 0;
    errors = 0;
    for (int k = 0; k < GROUPS; k++) begin
      for (int o = 0; o < PORTS; o++) begin
        reads[k][o] = 0;
        longest[k][o] = 0;
        shortest[k][o] = 1 << 30;
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < GROUPS; k++) begin
      for (int o = 0; o < PORTS; o++) begin
        if (measuring) begin
          int returned;
          int distance;
          returned = int'(probe_credit[k][o]) - previous_credit[k][o] + int'(previous_take[k][o]);
          if (returned == 1) begin
            if (previous_take[k][o]) begin
              overlapped++;
            end
            if (pending[k][o].size() == 0) begin
              errors++;
              $display("credit_loop: counter (%0d, %0d) raised in cycle %0d with no read outstanding", k, o, cycle);
            end else begin
              distance = cycle - pending[k][o].pop_front();
              reads[k][o]++;
              if (distance > longest[k][o]) begin
                longest[k][o] = distance;
              end
              if (distance < shortest[k][o]) begin
                shortest[k][o] = distance;
              end
            end
          end else if (returned != 0) begin
            errors++;
            $display("credit_loop: counter (%0d, %0d) moved by %0d in cycle %0d", k, o, returned, cycle);
          end
          if (probe_read[k][o] === 1'b1) begin
            pending[k][o].push_back(cycle);
          end
        end
        previous_credit[k][o] = int'(probe_credit[k][o]);
        previous_take[k][o] = probe_take[k][o];
      end
    end
    measuring <= fabric_ready;
    cycle <= cycle + 1;
  end

  // SENDERS
  // Every port sends one packet to each output, a word only against credit.
  int word_credit [PORTS][PORTS];
  int packet_credit [PORTS][PORTS];
  bit sent_word [PORTS];
  bit sent_header [PORTS];
  int sent_queue [PORTS];
  int packets_sent;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (!fabric_ready) begin
          word_credit[p][q] = 0;
          packet_credit[p][q] = 0;
        end else begin
          word_credit[p][q] += int'(in_credit[p][q]) - int'(sent_word[p] && sent_queue[p] == q);
          packet_credit[p][q] += int'(in_pkt_credit[p][q]) - int'(sent_header[p] && sent_queue[p] == q);
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_sender
    initial begin
      in_valid[p] = 1'b0;
      in_last[p] = 1'b0;
      in_data[p] = 64'd0;
      in_bytes[p] = 3'd0;
      sent_word[p] = 1'b0;
      sent_header[p] = 1'b0;
      sent_queue[p] = 0;
      wait (rst_n === 1'b1);
      wait (fabric_ready === 1'b1);
      for (int step = 0; step < PORTS; step++) begin
        int dest;
        dest = (p + step) % PORTS;
        for (int index = 0; index < PACKET_WORDS; index++) begin
          @(negedge clk);
          in_valid[p] = 1'b0;
          sent_word[p] = 1'b0;
          sent_header[p] = 1'b0;
          while (word_credit[p][dest] == 0 || (index == 0 && packet_credit[p][dest] == 0)) begin
            @(negedge clk);
          end
          in_valid[p] = 1'b1;
          in_data[p] = index == 0 ? {43'(p), 3'd0, 14'(PACKET_LENGTH), 4'(dest)} : {32'(p), 32'(index)};
          in_last[p] = (index == PACKET_WORDS - 1);
          in_bytes[p] = 3'((PACKET_LENGTH - 1) % 8);
          sent_word[p] = 1'b1;
          sent_header[p] = (index == 0);
          sent_queue[p] = dest;
        end
        packets_sent++;
      end
      @(negedge clk);
      in_valid[p] = 1'b0;
      in_last[p] = 1'b0;
      sent_word[p] = 1'b0;
      sent_header[p] = 1'b0;
    end
  end

  // RECEIVERS
  // Ready falls in about a third of the cycles, so the top queues fill and
  // the reads are spread out.
  int words_out [PORTS];

  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (out_valid[o] && out_ready[o]) begin
        words_out[o]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      out_ready[o] <= ($urandom % 3) != 0;
    end
  end

  // RUN
  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    packets_sent = 0;
    out_ready = '1;
    for (int o = 0; o < PORTS; o++) begin
      words_out[o] = 0;
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;

    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
      if (packets_sent == PORTS * PORTS && all_delivered()) begin
        break;
      end
    end
    repeat (20) @(posedge clk);
    report();
    $finish;
  end

  function automatic bit all_delivered();
    for (int o = 0; o < PORTS; o++) begin
      if (words_out[o] != PORTS * PACKET_WORDS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // REPORT
  task automatic report();
    int worst;
    int best;
    int measured;
    worst = 0;
    best = 1 << 30;
    measured = 0;
    for (int k = 0; k < GROUPS; k++) begin
      for (int o = 0; o < PORTS; o++) begin
        if (reads[k][o] == 0) begin
          errors++;
          $display("credit_loop: no read of top queue (%0d, %0d) was measured", k, o);
        end else begin
          measured += reads[k][o];
          if (longest[k][o] > worst) begin
            worst = longest[k][o];
          end
          if (shortest[k][o] < best) begin
            best = shortest[k][o];
          end
        end
        if (pending[k][o].size() != 0) begin
          errors++;
          $display("credit_loop: %0d reads of top queue (%0d, %0d) never reached the counter", pending[k][o].size(), k, o);
        end
      end
    end
    if (!all_delivered()) begin
      errors++;
      $display("credit_loop: traffic did not drain by cycle %0d", cycle);
    end
    $display("credit_loop: %0d reads over 32 top queues, %0d returns in cycles that also took credit", measured, overlapped);
    $display("credit_loop: shortest loop %0d cycles, longest %0d, bound %0d", best, worst, bound);
    $display("credit_loop_cycles %0d", worst);
    if (worst > bound) begin
      errors++;
      $display("credit_loop: the loop exceeds its bound of %0d cycles", bound);
    end
    $display("%s", errors == 0 ? "CREDIT LOOP PASS" : "CREDIT LOOP FAIL");
  endtask

endmodule
