// Link scheduler of one column group: four queues, two top queues, one link.
module xbar_link_scheduler (
  input  logic                  clk,
  input  logic                  core_reset,

  // DESCRIPTOR FIFO HEADS, INDEXED [INPUT][SEL]
  input  logic [1:0][1:0]       head_valid,
  input  logic [1:0][1:0][10:0] head_words,
  input  logic [1:0][1:0]       head_closed,
  input  logic [1:0][1:0][10:0] head_real,
  output logic [1:0][1:0]       pop,

  // INGRESS EVENTS
  input  logic [1:0][1:0]       word_written,
  input  logic [1:0]            close_valid,     // per input, for this column group
  input  logic [1:0]            close_sel,
  input  logic [1:0][10:0]      close_real,

  // QUEUE MEMORIES, ONE PER INPUT
  output logic [1:0]            read_enable,
  output logic [6:0]            read_address,
  input  logic [1:0][63:0]      read_data,

  // LINK
  input  logic [1:0]            link_credit,     // boundary register of the top queue credit
  output logic                  link_valid,
  output logic                  link_sel,
  output logic [63:0]           link_data,

  // INGRESS WORD CREDIT
  output logic                  returned_valid,
  output logic                  returned_input,
  output logic                  returned_sel
);

  localparam logic [7:0] TOP_QUEUE_WORDS = 8'd128;
  localparam logic [7:0] DRAINED_CREDIT = 8'd112;   // the top queue holds at most its words in flight
  localparam logic [3:0] HOLD_CYCLES = 4'd15;       // longest idle wait of the link for one sel

  // TOP QUEUE CREDIT
  logic [1:0][7:0]        credit_q;
  logic [1:0]             credit_left_q;   // the credit is not zero
  logic [1:0]             credit_covers_q; // credit covers the slot's need
  logic [1:0]             credit_high_q;   // credit is at least DRAINED_CREDIT

  // QUEUE CONTENTS
  logic [1:0][1:0][6:0]   stored_q;        // words written and not yet read
  logic [1:0][1:0][5:0]   read_pointer_q;
  logic [1:0][1:0]        stored_any_q;    // the word count is not zero

  // WAITING PACKETS, ONE SLOT PER TOP QUEUE
  logic [1:0]             slot_valid_q;
  logic [1:0]             start_open_q;    // the slot is valid and its start not held
  logic [1:0]             slot_input_q;
  logic [1:0][10:0]       slot_words_q;
  logic [1:0][7:0]        slot_need_q;     // min(W, 128)
  logic [1:0][11:0]       input_balance_q; // words granted to input 0 minus input 1
  logic [1:0]             input_favour_q;  // input 1 goes next when both wait
  logic [1:0]             filled_q;
  logic [1:0]             filled_both_q;   // the other input was backlogged at the fill
  logic [11:0]            sel_balance_q;   // words started on sel 0 minus sel 1
  logic                   sel_favour_q;    // sel 1 goes next when both are ready
  logic                   started_q;
  logic                   started_sel_q;
  logic                   started_both_q;  // the other sel was backlogged at the start
  logic [1:0]             held_q;          // starts of this sel wait for the favoured one
  logic [3:0]             hold_count_q;
  logic [1:0]             hold_spent_q;    // its wait ran out, until it starts a packet
  logic [11:0]            sel_charged;

  // PACKET ON THE LINK
  logic                   active_q;
  logic                   active_input_q;
  logic                   active_sel_q;
  logic [10:0]            words_left_q;    // link words still to issue
  logic                   final_word_q;
  logic                   closed_q;
  logic [10:0]            real_words_q;    // R, valid when closed
  logic [10:0]            real_sent_q;
  logic                   filler_q;        // the next word is filler

  // CLOSE EVENTS, ONE CYCLE LATE
  logic [1:0]             close_valid_q;
  logic [1:0]             close_sel_q;
  logic [1:0][10:0]       close_real_q;

  // READ PIPELINE
  logic [1:0]             stage_valid_q;
  logic [1:0]             stage_sel_q;
  logic [1:0]             stage_input_q;
  logic [1:0]             stage_filler_q;

  logic [1:0]             fill;
  logic [1:0]             fill_input;
  logic [1:0][10:0]       fill_words;
  logic [1:0][1:0][7:0]   fill_need;       // [input][sel]
  logic [1:0]             start_ready;
  logic [1:0]             start_allowed;
  logic [1:0]             slot_valid_next;
  logic [1:0]             held_next;
  logic [1:0]             refill_wait;     // the slot waits only for the top queue's last words
  logic                   hold_expired;
  logic [11:0]            sel_raised;
  logic [11:0]            sel_lowered;
  logic                   start;
  logic                   start_sel;
  logic                   start_input;
  logic                   go;
  logic                   issue;
  logic                   issue_sel;
  logic                   issue_input;
  logic                   issue_real;
  logic [1:0][1:0]        read_word;
  logic [1:0]             take_credit;

  logic                   start_closed;
  logic [10:0]            start_real;
  logic                   active_close;
  logic                   next_closed;
  logic [10:0]            next_real;
  logic                   sent_at_real;
  logic                   sent_below_real;

  // CREDIT CHECKS
  for (genvar s = 0; s < 2; s++) begin : g_credit_check
    assign start_ready[s] = slot_valid_q[s] & credit_covers_q[s];
    assign refill_wait[s] = slot_valid_q[s] & ~credit_covers_q[s] & credit_high_q[s] & ~hold_spent_q[s];
  end

  // ISSUE
  // A packet starts only in a cycle with no packet on the link, which the
  // last word of the previous one leaves, so packets follow back to back.
  assign start_allowed = start_open_q & credit_covers_q;
  assign start = ~active_q & (|start_allowed);
  always_comb begin
    if (&start_allowed) begin
      start_sel = sel_favour_q;
    end else begin
      start_sel = start_allowed[1];
    end
  end
  assign start_input = slot_input_q[start_sel];

  assign go = active_q & credit_left_q[active_sel_q] & (filler_q | stored_any_q[active_input_q][active_sel_q]);
  assign issue = go | start;
  assign issue_sel = active_q ? active_sel_q : start_sel;
  assign issue_input = active_q ? active_input_q : start_input;
  assign issue_real = start | ~filler_q;

  for (genvar i = 0; i < 2; i++) begin : g_read
    assign read_enable[i] = issue & issue_real & (issue_input == i[0]);
    for (genvar s = 0; s < 2; s++) begin : g_read_sel
      assign read_word[i][s] = read_enable[i] & (issue_sel == s[0]);
      assign pop[i][s] = start & (start_input == i[0]) & (start_sel == s[0]);
    end
  end
  assign read_address = {issue_sel, read_pointer_q[issue_input][issue_sel]};

  for (genvar s = 0; s < 2; s++) begin : g_take
    assign take_credit[s] = issue & (issue_sel == s[0]);
  end

  // TOP QUEUE CREDIT COUNTERS
  // Checked, taken and returned in the same cycle. Both next values and the
  // start check for each of them are formed ahead, so the issue decision only
  // selects. In the cycle that fills a slot the check is made against the
  // count before it moves and may hold the start back by one cycle.
  for (genvar s = 0; s < 2; s++) begin : g_credit
    logic [7:0] credit_taken;
    logic [7:0] credit_kept;
    logic       covers_below;    // credit - 1 covers the need
    logic       covers_now;
    logic       covers_above;    // credit + 1 covers the need
    logic       left_taken;
    logic       left_kept;
    logic       covers_taken;
    logic       covers_kept;
    logic [1:0] fill_covers;

    assign credit_taken = link_credit[s] ? credit_q[s] : credit_q[s] - 8'd1;
    assign credit_kept = link_credit[s] ? credit_q[s] + 8'd1 : credit_q[s];
    assign covers_below = (credit_q[s] > slot_need_q[s]);
    assign covers_now = (credit_q[s] >= slot_need_q[s]);
    assign covers_above = ({1'b0, credit_q[s]} + 9'd1 >= {1'b0, slot_need_q[s]});
    assign left_taken = link_credit[s] | (credit_q[s] > 8'd1);
    assign left_kept = link_credit[s] | (credit_q[s] != 8'd0);
    assign covers_taken = link_credit[s] ? covers_now : covers_below;
    assign covers_kept = link_credit[s] ? covers_above : covers_now;

    for (genvar i = 0; i < 2; i++) begin : g_fill_check
      assign fill_covers[i] = (credit_q[s] > fill_need[i][s]);
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        credit_q[s] <= TOP_QUEUE_WORDS;
        credit_left_q[s] <= 1'b1;
        credit_covers_q[s] <= 1'b0;
        credit_high_q[s] <= 1'b1;
      end else begin
        credit_q[s] <= take_credit[s] ? credit_taken : credit_kept;
        credit_left_q[s] <= take_credit[s] ? left_taken : left_kept;
        credit_high_q[s] <= (credit_q[s] >= DRAINED_CREDIT);
        if (fill[s]) begin
          credit_covers_q[s] <= fill_covers[fill_input[s]];
        end else begin
          credit_covers_q[s] <= take_credit[s] ? covers_taken : covers_kept;
        end
      end
    end
  end

  // QUEUE WORD COUNTS AND READ POINTERS
  // As for the credit, the nonzero flag is formed ahead for both outcomes.
  for (genvar i = 0; i < 2; i++) begin : g_queue_input
    for (genvar s = 0; s < 2; s++) begin : g_queue_sel
      logic [6:0] stored_read;
      logic [6:0] stored_kept;
      logic       any_read;
      logic       any_kept;

      assign stored_read = word_written[i][s] ? stored_q[i][s] : stored_q[i][s] - 7'd1;
      assign stored_kept = word_written[i][s] ? stored_q[i][s] + 7'd1 : stored_q[i][s];
      assign any_read = word_written[i][s] | (stored_q[i][s] > 7'd1);
      assign any_kept = word_written[i][s] | (stored_q[i][s] != 7'd0);

      always_ff @(posedge clk) begin
        if (core_reset) begin
          stored_q[i][s] <= 7'd0;
          stored_any_q[i][s] <= 1'b0;
          read_pointer_q[i][s] <= 6'd0;
        end else begin
          stored_q[i][s] <= read_word[i][s] ? stored_read : stored_kept;
          stored_any_q[i][s] <= read_word[i][s] ? any_read : any_kept;
          if (read_word[i][s]) begin
            read_pointer_q[i][s] <= read_pointer_q[i][s] + 6'd1;
          end
        end
      end
    end
  end

  // SLOT FILL
  // Each top queue has one slot, filled by deficit round robin between the
  // two inputs. A packet that waits in its slot for credit reserves the top
  // queue, while the other slot keeps the link busy.
  //
  // The balances count words served to one side minus the other. A side
  // that is not backlogged earns no credit, so a charge made while it is
  // idle moves the balance toward zero and stops there.
  //
  // An input counts as backlogged on a top queue while its FIFO head is
  // valid or its packet for that queue is on the link. A packet longer than
  // the queue memory leaves the FIFO empty until its sender has written the
  // rest of it, so while the favoured input still sends, the slot waits for
  // its next header rather than take the other input's. The link is busy
  // with the favoured input's packet meanwhile.
  //
  // A balance is charged in the cycle after its decision, from the slot
  // registers. Fills of one slot are at least two cycles apart and starts at
  // least nine, so the next decision always sees the charge.
  for (genvar s = 0; s < 2; s++) begin : g_fill
    logic [1:0]  sending;
    logic [1:0]  backlogged;
    logic        favoured_sends;
    logic [11:0] raised;
    logic [11:0] lowered;
    logic [11:0] charged;

    for (genvar i = 0; i < 2; i++) begin : g_backlog
      assign sending[i] = active_q & (active_input_q == i[0]) & (active_sel_q == s[0]);
      assign backlogged[i] = head_valid[i][s] | sending[i];
    end
    assign favoured_sends = input_favour_q[s] ? ~head_valid[1][s] & sending[1] : ~head_valid[0][s] & sending[0];
    assign fill[s] = ~slot_valid_q[s] & (head_valid[0][s] | head_valid[1][s]) & ~favoured_sends;
    assign slot_valid_next[s] = fill[s] | (slot_valid_q[s] & ~(start & (start_sel == s[0])));
    assign fill_input[s] = (head_valid[0][s] & head_valid[1][s]) ? input_favour_q[s] : head_valid[1][s];
    assign fill_words[s] = head_words[fill_input[s]][s];
    for (genvar i = 0; i < 2; i++) begin : g_need
      assign fill_need[i][s] = (head_words[i][s][10:7] != 4'd0) ? TOP_QUEUE_WORDS : head_words[i][s][7:0];
    end

    assign raised = input_balance_q[s] + {1'b0, slot_words_q[s]};
    assign lowered = input_balance_q[s] - {1'b0, slot_words_q[s]};
    always_comb begin
      if (slot_input_q[s]) begin
        charged = (!filled_both_q[s] && lowered[11]) ? 12'd0 : lowered;
      end else begin
        charged = (!filled_both_q[s] && !raised[11]) ? 12'd0 : raised;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_valid_q[s] <= 1'b0;
        filled_q[s] <= 1'b0;
        input_balance_q[s] <= 12'd0;
        input_favour_q[s] <= 1'b0;
      end else begin
        filled_q[s] <= fill[s];
        slot_valid_q[s] <= slot_valid_next[s];
        if (filled_q[s]) begin
          input_balance_q[s] <= charged;
          input_favour_q[s] <= ~charged[11] & (charged != 12'd0);
        end
      end
    end

    always_ff @(posedge clk) begin
      filled_both_q[s] <= &backlogged;
      if (fill[s]) begin
        slot_input_q[s] <= fill_input[s];
        slot_words_q[s] <= fill_words[s];
        slot_need_q[s] <= fill_need[fill_input[s]][s];
      end
    end
  end

  // LINK SHARE BETWEEN THE TWO TOP QUEUES
  // Same rule, where a sel counts as backlogged while its slot is ready to
  // start, or while its packet lacks credit although its top queue holds no
  // more than the words in flight. A packet of more than 112 words needs so
  // much credit that it waits about seven cycles after the previous packet
  // of its sel. When the favoured sel waits so, the link stays idle for it, at
  // most HOLD_CYCLES cycles. A sel whose wait ran out counts as idle until it
  // starts again, so an output that has stopped costs its link one such wait.
  // The slot still holds the started packet's word count in the cycle after
  // the start.
  assign sel_raised = sel_balance_q + {1'b0, slot_words_q[0]};
  assign sel_lowered = sel_balance_q - {1'b0, slot_words_q[1]};
  always_comb begin
    if (started_sel_q) begin
      sel_charged = (!started_both_q && sel_lowered[11]) ? 12'd0 : sel_lowered;
    end else begin
      sel_charged = (!started_both_q && !sel_raised[11]) ? 12'd0 : sel_raised;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      started_q <= 1'b0;
      sel_balance_q <= 12'd0;
      sel_favour_q <= 1'b0;
    end else begin
      started_q <= start;
      if (started_q) begin
        sel_balance_q <= sel_charged;
        sel_favour_q <= ~sel_charged[11] & (sel_charged != 12'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    started_sel_q <= start_sel;
    started_both_q <= &(start_ready | refill_wait);
  end

  // The hold is formed a cycle ahead and merged with the slot's valid flag
  // in start_open_q, so the start decision keeps its depth. The favour moves
  // only in the cycle after a start, while the link is busy, so a hold
  // formed a cycle ahead names the right sel.
  assign hold_expired = (|held_q) & ~active_q & (hold_count_q == HOLD_CYCLES - 4'd1);
  assign held_next[0] = sel_favour_q & refill_wait[1] & ~hold_expired;
  assign held_next[1] = ~sel_favour_q & refill_wait[0] & ~hold_expired;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_q <= 2'b00;
      start_open_q <= 2'b00;
      hold_count_q <= 4'd0;
      hold_spent_q <= 2'b00;
    end else begin
      held_q <= held_next;
      start_open_q <= slot_valid_next & ~held_next;
      if (!(|held_q) || active_q || hold_expired) begin
        hold_count_q <= 4'd0;
      end else begin
        hold_count_q <= hold_count_q + 4'd1;
      end
      for (int sel = 0; sel < 2; sel++) begin
        if (start && start_sel == sel[0]) begin
          hold_spent_q[sel] <= 1'b0;
        end else if (hold_expired && sel_favour_q == sel[0]) begin
          hold_spent_q[sel] <= 1'b1;
        end
      end
    end
  end

  // CLOSE EVENTS
  // The descriptor FIFO takes a close at once, so a packet that starts in the
  // next cycle reads it there. The link takes it one cycle late, which is
  // early enough because the packet cannot have issued its closing word yet.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      close_valid_q <= 2'b00;
    end else begin
      close_valid_q <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_sel_q <= close_sel;
    close_real_q <= close_real;
  end

  // PACKET ON THE LINK
  assign start_closed = head_closed[start_input][start_sel];
  assign start_real = head_real[start_input][start_sel];
  assign active_close = ~closed_q & close_valid_q[active_input_q] & (close_sel_q[active_input_q] == active_sel_q);
  assign next_closed = closed_q | active_close;
  assign next_real = closed_q ? real_words_q : close_real_q[active_input_q];
  assign sent_at_real = (real_sent_q == next_real);
  assign sent_below_real = (real_sent_q + 11'd1 == next_real);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (go && final_word_q) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_input_q <= start_input;
      active_sel_q <= start_sel;
      words_left_q <= slot_words_q[start_sel] - 11'd1;
      final_word_q <= (slot_words_q[start_sel] == 11'd2);
      closed_q <= start_closed;
      real_words_q <= start_real;
      real_sent_q <= 11'd1;
      filler_q <= start_closed & (start_real == 11'd1);
    end else begin
      closed_q <= next_closed;
      real_words_q <= next_real;
      if (go) begin
        words_left_q <= words_left_q - 11'd1;
        final_word_q <= (words_left_q == 11'd2);
      end
      if (go && issue_real) begin
        real_sent_q <= real_sent_q + 11'd1;
        filler_q <= next_closed & sent_below_real;
      end else begin
        filler_q <= next_closed & sent_at_real;
      end
    end
  end

  // READ PIPELINE AND LINK REGISTER
  // Stage 0 is the request at the memory pins, stage 1 the macro read.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid_q <= 2'b00;
      link_valid <= 1'b0;
    end else begin
      stage_valid_q <= {stage_valid_q[0], issue};
      link_valid <= stage_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_sel_q <= {stage_sel_q[0], issue_sel};
    stage_input_q <= {stage_input_q[0], issue_input};
    stage_filler_q <= {stage_filler_q[0], ~issue_real};
    link_sel <= stage_sel_q[1];
    link_data <= read_data[stage_input_q[1]] & {64{~stage_filler_q[1]}};
  end

  // The ingress credit of a real word leaves with the word, so the pending
  // counter sends it in the cycle after the top registers the word.
  assign returned_valid = stage_valid_q[1] & ~stage_filler_q[1];
  assign returned_input = stage_input_q[1];
  assign returned_sel = stage_sel_q[1];

  // CHECKS
  late_charge: assert property (@(posedge clk) disable iff (core_reset) !(started_q && start));
  hold_one_sel: assert property (@(posedge clk) disable iff (core_reset) !(&held_q));
  hold_bound: assert property (@(posedge clk) disable iff (core_reset) hold_count_q < HOLD_CYCLES);
  start_open: assert property (@(posedge clk) disable iff (core_reset) start_open_q == (slot_valid_q & ~held_q));
  for (genvar s = 0; s < 2; s++) begin : g_check
    late_fill_charge: assert property (@(posedge clk) disable iff (core_reset) !(filled_q[s] && fill[s]));
    credit_bound: assert property (@(posedge clk) disable iff (core_reset) credit_q[s] <= TOP_QUEUE_WORDS);
    credit_taken: assert property (@(posedge clk) disable iff (core_reset) !(take_credit[s] && credit_q[s] == 8'd0));
    credit_flag: assert property (@(posedge clk) disable iff (core_reset) credit_left_q[s] == (credit_q[s] != 8'd0));
  end
  header_stored: assert property (@(posedge clk) disable iff (core_reset) !(start && !stored_any_q[start_input][start_sel]));
  for (genvar i = 0; i < 2; i++) begin : g_check_input
    for (genvar s = 0; s < 2; s++) begin : g_check_sel
      stored_bound: assert property (@(posedge clk) disable iff (core_reset) stored_q[i][s] <= 7'd64);
      stored_flag: assert property (@(posedge clk) disable iff (core_reset) stored_any_q[i][s] == (stored_q[i][s] != 7'd0));
    end
  end

endmodule
