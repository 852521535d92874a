// Descriptor FIFO of one queue: word count, closed flag and real word count per packet.
module xbar_desc_fifo #(
  parameter int ENTRIES = 5
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [10:0] push_words,
  input  logic        push_closed,
  input  logic [10:0] push_real,
  input  logic        close,
  input  logic [10:0] close_real,
  input  logic        pop,
  output logic        head_valid,
  output logic [10:0] head_words,
  output logic        head_closed,
  output logic [10:0] head_real
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);

  logic [INDEX_BITS-1:0]          head_q;
  logic [INDEX_BITS-1:0]          tail_q;
  logic [INDEX_BITS-1:0]          newest_q;      // entry of the latest push
  logic [COUNT_BITS-1:0]          count_q;

  logic [ENTRIES-1:0][10:0]       entry_words;
  logic [ENTRIES-1:0]             entry_closed;
  logic [ENTRIES-1:0][10:0]       entry_real;

  logic                           close_entry;
  logic                           status_closed;
  logic [10:0]                    status_real;

  // POINTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_q <= '0;
      tail_q <= '0;
      newest_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= (tail_q == LAST_INDEX) ? '0 : tail_q + 1'b1;
        newest_q <= tail_q;
      end
      if (pop) begin
        head_q <= (head_q == LAST_INDEX) ? '0 : head_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // ENTRY STORAGE
  // A close updates the newest entry only while it is still queued. Once
  // popped, the link scheduler holds the packet and takes the close itself.
  assign close_entry = close & (count_q != '0);
  assign status_closed = push ? push_closed : 1'b1;
  assign status_real = push ? push_real : close_real;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        push_here;
    logic        close_here;
    logic        words_clk;
    logic        status_clk;
    logic [10:0] words_q;
    logic        closed_q;
    logic [10:0] real_q;

    assign push_here = push & (tail_q == INDEX_BITS'(e));
    assign close_here = close_entry & (newest_q == INDEX_BITS'(e));

    xbar_clock_gate u_words_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (scan_en),
      .gated_clk   (words_clk)
    );

    xbar_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (push_here | close_here),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge words_clk) begin
      words_q <= push_words;
    end

    always_ff @(posedge status_clk) begin
      closed_q <= status_closed;
      real_q <= status_real;
    end

    assign entry_words[e] = words_q;
    assign entry_closed[e] = closed_q;
    assign entry_real[e] = real_q;
  end

  // HEAD
  assign head_valid = (count_q != '0);
  assign head_words = entry_words[head_q];
  assign head_closed = entry_closed[head_q];
  assign head_real = entry_real[head_q];

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (core_reset) !(push && count_q == COUNT_BITS'(ENTRIES)));
  no_underflow: assert property (@(posedge clk) disable iff (core_reset) !(pop && count_q == '0));
  one_writer: assert property (@(posedge clk) disable iff (core_reset) !(push && close));

endmodule
