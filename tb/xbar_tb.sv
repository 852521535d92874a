module xbar_tb;
  import xbar_tb_pkg::*;

  // CLOCKS
  real  period_ns;
  logic clk;
  logic tck;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The TAP clock is free-running and out of phase with clk. IEEE 1149.1 lets tck stop
  // low, so a sequence may lengthen one low phase to place the next rising edge.
  real  tck_stretch_ns;

  initial begin
    tck = 1'b0;
    tck_stretch_ns = 0.0;
    #7.3;
    forever begin
      #20.0;
      if (tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
      tck = 1'b1;
      #20.0;
      tck = 1'b0;
    end
  end

  // DESIGN PORTS, declared and connected by the shared file
  `include "xbar_top_instance.svh"

  xbar_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // BENCH STATE
  localparam int LENGTH_FIXED = 0;
  localparam int LENGTH_SHORT = 1;
  localparam int LENGTH_MIXED = 2;
  localparam int LENGTH_SOME_LONG = 3;
  localparam int LENGTH_EARLY_LAST = 4;     // last after one to six words

  // Output 0 gives each of four backlogged row groups at least 1/(1 + 3 x 1.5) = 18% of its words, and
  // input 0 gets at least 40% of its row group's share, so a 189-word packet behind a full top queue
  // leaves within (128 + 189 / 0.4) / 0.18 = 3,340 cycles; the bound adds one deficit round.
  localparam int LONG_BOUND = 4000;
  localparam int EGRESS_WORDS = 4;
  localparam int FLOW_PACKETS = 12;          // back-to-back packets of each lone flow
  localparam int OWED_LENGTH = 1500;         // the other input's packet ahead of a lone flow
  localparam int SHARE_SETTLE = 300;
  localparam int SHARE_WINDOW = 2000;
  localparam int LONG_SHARE_SETTLE = 1500;
  localparam int LONG_SHARE_WINDOW = 10000;   // about four rounds of 9,216 bytes a side
  localparam int OUTPUT_SHARE_LONG = 4608;
  localparam int OUTPUT_SHARE_SETTLE = 1000;
  localparam int OUTPUT_SHARE_WINDOW = 5000;
  localparam int HOLD_SHORT_LENGTH = 1017;    // 129 words, one more than a top queue holds
  localparam int HOLD_LONG_LENGTH = 4608;
  localparam int HOLD_LINK_IDLE = 15;         // cycles a link may idle for a refilling top queue
  localparam int OUTPUT_REFILL_IDLE = 12;     // and an output
  localparam int HOLD_STOP_LEFT = 8;          // words of the stopped packet still to leave at the stop
  localparam int HOLD_STOP_CYCLES = 200;
  localparam int HOLD_ROUNDS = 3;
  localparam int HOLD_PHASES = 8;             // every link of every row group, with the short side on each output
  localparam int HOLD_STEADY_ROUNDS = 2;
  localparam int HOLD_REFILL_GAP = 13;        // link idle sought for each refill, two under the limit
  localparam int HOLD_PAUSE_LEAD = 4;         // words of a short packet still to cross the link when its egress pauses
  localparam int HOLD_PAUSE_MAX = 12;
  localparam int STOP_OTHER_LENGTH = 600;     // 76 words, which start without a drained top queue
  localparam int STOP_WINDOW = 300;
  localparam int HOLD_LIMIT = 20000;
  localparam int CONFIG_FLOOD_LEAD = 1000;
  localparam int CONFIG_FLOOD_CYCLES = 8000;
  localparam int CONFIG_TURN = 16;            // from one packet's last answer word to the next packet's header
  localparam int BIST_FAIL_LEAD = 4;

  // March C- on 128 words is 1,280 operations. At one every other cycle the last comes 2,558 cycles
  // after the first, so no engine can be done within that many cycles of start.
  localparam longint MARCH_SPAN = 2 * (10 * 128 - 1);
  localparam longint ENGINE_SPREAD = 4;      // cycles between status samples at the first done bit

  string         test_name;
  longint        cycle;
  int            error_count;
  int            error_limit;
  int            tap_errors_seen;
  bit            checks_on;
  bit            reset_window;       // a reset was started and fabric_ready has not fallen yet
  bit            ready_before;       // fabric_ready at the previous edge
  longint        ready_rise_cycle;
  longint        ready_fall_cycle;
  realtime       ready_rise_time;
  realtime       ready_fall_time;
  int            ready_falls;
  register_model registers;

  // senders
  int            word_credit [PORTS][PORTS];
  int            desc_credit [PORTS][PORTS];
  packet         current [PORTS];
  int            next_index [PORTS];
  int            driven_index [PORTS];
  bit            started [PORTS];
  packet         offers [PORTS][$];
  int            serial [PORTS];
  int            deck [PORTS][$];
  int            pending_length [PORTS];   // drawn once, so a long packet waits for its credit; 0 for configuration
  bit            generate_on [PORTS];
  logic [7:0]    dest_mask [PORTS];
  int            length_mode [PORTS];
  int            fixed_length [PORTS];
  int            config_permille [PORTS];
  int            malformed_permille [PORTS];
  bit            whole_packet [PORTS];
  int            gap_permille [PORTS];     // chance of an idle cycle before each word after the header
  longint        packets_in [PORTS];
  longint        first_allowed [PORTS];  // first edge after fabric_ready rose at which credit allowed a header
  packet         first_packet [PORTS];
  longint        drop_check_at [PORTS];    // edge by which an idle queue's dropped packet is paid back
  int            drop_check_queue [PORTS];

  // egress MACs and scoreboard
  packet         expected [PORTS][PORTS][$];
  packet         open_packet [PORTS];
  int            open_index [PORTS];
  packet         config_cursor;
  int            ready_permille [PORTS];
  bit            ready_held_low [PORTS];
  bit            held_valid [PORTS];
  bit            held_taken [PORTS];
  logic [63:0]   held_data [PORTS];
  logic [2:0]    held_bytes [PORTS];
  bit            held_last [PORTS];
  longint        packets_out [PORTS];
  longint        words_out [PORTS];
  longint        last_move [PORTS];
  longint        longest_gap [PORTS];
  longint        last_progress;

  // figures
  bit            window_on;
  longint        window_cycles;
  longint        moved [PORTS];
  longint        moved_from [PORTS][PORTS];
  longint        bytes_from [PORTS][PORTS];
  int            latency_max;
  int            latency_min;
  int            latency_count;
  longint        long_max;           // header in to last word out of tracked packets
  int            long_count;
  bit            long_tracking;
  bit            scratch_writes;     // generated configuration packets may write SCRATCH

  // credit bound per row group and output
  longint        credit_group [PORTS/2][PORTS];
  longint        delivered_group [PORTS/2][PORTS];
  longint        dropped_group [PORTS/2][PORTS];
  longint        held_most;

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", error_count, test_name);
    end
  endfunction

  function automatic string word_text(logic [63:0] data, bit last, logic [2:0] bytes);
    return $sformatf("%016h last %0b bytes %0d", data, last, bytes);
  endfunction

  // TRAFFIC GENERATION
  function automatic int draw_length(int port);
    int pick;
    case (length_mode[port])
      LENGTH_FIXED: return fixed_length[port];
      LENGTH_SHORT: return MIN_LENGTH + int'($urandom % 300);
      LENGTH_EARLY_LAST: return MIN_LENGTH + int'($urandom % 200);
      LENGTH_MIXED: begin
        pick = int'($urandom % 4);
        if (pick < 2) return MIN_LENGTH;
        if (pick == 2) return 65 + int'($urandom % 1454);
        return 1519 + int'($urandom % (MAX_LENGTH - 1518));
      end
      default: begin
        pick = int'($urandom % 16);
        if (pick == 0) return 1519 + int'($urandom % (MAX_LENGTH - 1518));
        if (pick < 4) return 301 + int'($urandom % 1218);
        return MIN_LENGTH + int'($urandom % 237);
      end
    endcase
  endfunction

  function automatic packet data_packet(int port, int dest, int length);
    packet pk = new(port);
    pk.words.push_back(make_header(dest, length, 0, port, serial[port]));
    serial[port]++;
    for (int index = 1; index < words_of(length); index++) begin
      pk.words.push_back(random_word());
    end
    pk.bytes = last_bytes(length);
    pk.classify();
    return pk;
  endfunction

  function automatic packet config_packet(int port, int reply, logic [63:0] commands[$], int length = 0);
    packet pk = new(port);
    if (length == 0) length = 8 * commands.size();
    pk.words.push_back(make_header(CONFIG_DEST, length, reply, port, serial[port]));
    serial[port]++;
    foreach (commands[index]) pk.words.push_back(commands[index]);
    pk.bytes = last_bytes(length);
    pk.classify();
    return pk;
  endfunction

  // A packet that the fabric drops whole, charged to queue: an invalid destination, or a length out of range
  // on a data or a configuration header
  function automatic packet dropped_packet(int port, int queue, int words);
    packet pk = new(port);
    int dest = queue;
    int length = $urandom % 2 ? 1 + int'($urandom % (MIN_LENGTH - 1)) : MAX_LENGTH + 1 + int'($urandom % 7000);
    case ($urandom % 3)
      0: if (queue > 0) begin
        dest = queue + PORTS;
        length = MIN_LENGTH + int'($urandom % 200);
      end
      1: dest = CONFIG_DEST;
      default: ;
    endcase
    pk.words.push_back(make_header(dest, length, queue, port, serial[port]));
    serial[port]++;
    while (pk.words.size() < words) pk.words.push_back(random_word());
    pk.bytes = int'($urandom % 8);
    pk.classify();
    return pk;
  endfunction

  // Commands whose answers are known in clean traffic
  function automatic packet random_config(int port, int reply);
    logic [63:0] commands[$];
    int count = 8 + int'($urandom % 9);
    for (int index = 0; index < count; index++) begin
      case ($urandom % 6)
        0: commands.push_back(command(ADDRESS_ID));
        1: commands.push_back(command(ADDRESS_PARAMETERS));
        2: commands.push_back(command(scratch_writes ? ADDRESS_SCRATCH : ADDRESS_ID, $urandom, 1'b1));
        3: commands.push_back(command(error_address(int'($urandom % PORTS), int'($urandom % 3))));
        4: commands.push_back(command(16'($urandom)));
        default: commands.push_back(command(ADDRESS_SCRATCH));
      endcase
    end
    return config_packet(port, reply, commands);
  endfunction

  // Turn a data packet into one of the malformed cases, charged to the same queue
  function automatic void spoil(packet pk);
    int queue = pk.charge;
    int kind = int'($urandom % 5);
    int keep = 1 + int'($urandom % pk.words.size());
    if (kind == 0 && queue == 0) kind = 1;
    case (kind)
      0: pk.words[0][3:0] = 4'(queue + PORTS);
      1: pk.words[0][17:4] = $urandom % 2 ? 14'(1 + $urandom % (MIN_LENGTH - 1)) : 14'(MAX_LENGTH + 1 + $urandom % 7000);
      2: begin
        while (pk.words.size() > keep) pk.words.pop_back();
        pk.bytes = int'($urandom % 8);
      end
      3: repeat (1 + $urandom % 4) pk.words.push_back(random_word());
      default: pk.bytes = (pk.bytes + 1 + int'($urandom % 7)) % 8;
    endcase
    pk.classify();
  endfunction

  function automatic bit can_start(int port, int queue, int need);
    return desc_credit[port][queue] >= 1 && word_credit[port][queue] >= need;
  endfunction

  // Next packet of a port: a directed offer, else a generated one. Destinations are dealt from a
  // shuffled deck of the allowed outputs, so every input sends each output its share in every round
  // and the load stays uniform over short windows. A queue without credit is passed over for now, and
  // when no queue left in the deck has credit, any queue with credit is taken.
  function automatic void start_packet(int port);
    int length;
    int need;
    bit is_config;
    int pick;
    int dest;
    int keep;
    int choices[$];
    if (offers[port].size() > 0) begin
      current[port] = offers[port].pop_front();
      next_index[port] = 0;
      started[port] = 1'b0;
      return;
    end
    if (workload_sender(port)) return;
    if (!generate_on[port] || dest_mask[port] == 0) return;

    if (deck[port].size() == 0) begin
      for (int dest = 0; dest < PORTS; dest++) begin
        if (dest_mask[port][dest]) deck[port].push_back(dest);
      end
      deck[port].shuffle();
    end
    if (pending_length[port] < 0) pending_length[port] = int'($urandom % 1000) < config_permille[port] ? 0 : draw_length(port);
    length = pending_length[port];
    is_config = length == 0;
    need = 1;
    if (whole_packet[port]) need = is_config ? 17 : (words_of(length) < QUEUE_WORDS ? words_of(length) : QUEUE_WORDS);
    pick = -1;
    foreach (deck[port][index]) begin
      if (pick < 0 && can_start(port, deck[port][index], need)) pick = index;
    end
    if (pick >= 0) begin
      dest = deck[port][pick];
      deck[port].delete(pick);
    end else begin
      for (int queue = 0; queue < PORTS; queue++) begin
        if (dest_mask[port][queue] && can_start(port, queue, need)) choices.push_back(queue);
      end
      if (choices.size() == 0) return;
      dest = choices[$urandom % choices.size()];
    end
    current[port] = is_config ? random_config(port, dest) : data_packet(port, dest, length);
    if (!is_config && int'($urandom % 1000) < malformed_permille[port]) spoil(current[port]);
    if (length_mode[port] == LENGTH_EARLY_LAST) begin
      keep = 1 + int'($urandom % 6);
      while (current[port].words.size() > keep) current[port].words.pop_back();
      current[port].classify();
    end
    pending_length[port] = -1;
    current[port].long_tracked = long_tracking && current[port].total > 100;
    next_index[port] = 0;
    started[port] = 1'b0;
  endfunction

  // INGRESS
  function automatic void word_taken(int port);
    packet pk = current[port];
    int index = driven_index[port];
    if (pk == null || index < 0) return;
    if (index == 0) begin
      pk.header_in = cycle;
      started[port] = 1'b1;
      if (first_packet[port] == null) first_packet[port] = pk;
      packets_in[port]++;
      if (pk.egress >= 0) expected[port][pk.egress].push_back(pk);
    end
    if (index < pk.total) pk.time_in.push_back(cycle);
    if (pk.egress < 0 || index >= pk.total) dropped_group[port / 2][pk.charge]++;
    if (index == pk.words.size() - 1) begin
      while (pk.time_in.size() < pk.total) pk.time_in.push_back(cycle);
      if (pk.error != NO_ERROR) registers.add_error(port, pk.error, pk.header_in, cycle);
      if (pk.idle_drop) begin
        drop_check_at[port] = cycle + DROP_DELAY;
        drop_check_queue[port] = pk.charge;
      end
      current[port] = null;
    end
  endfunction

  // A packet whose header never went in is offered again; a started one is lost with the fabric's state
  function automatic void abandon(int port);
    if (current[port] != null && !started[port]) begin
      offers[port].push_front(current[port]);
    end
    current[port] = null;
    driven_index[port] = -1;
  endfunction

  function automatic void sample_credit(int port, bit ready);
    logic [7:0] words = in_credit[port];
    logic [7:0] descs = in_pkt_credit[port];
    if (checks_on && (words != 0 || descs != 0)) begin
      if (!ready) fail($sformatf("in%0d credit %02h/%02h while fabric_ready is low", port, words, descs));
      else if (!sender_ready[port]) fail($sformatf("in%0d credit %02h/%02h while in%0d_sender_ready is low", port, words, descs, port));
      else if (cycle - ready_rise_cycle < 2) fail($sformatf("in%0d credit %02h/%02h %0d cycles after fabric_ready rose", port, words, descs, cycle - ready_rise_cycle));
    end
    if (checks_on && ^{words, descs} === 1'bx) fail($sformatf("in%0d credit is unknown", port));
    for (int queue = 0; queue < PORTS; queue++) begin
      if (words[queue]) credit_group[port / 2][queue]++;
    end
    if (!ready || !sender_ready[port]) begin
      for (int queue = 0; queue < PORTS; queue++) begin
        word_credit[port][queue] = 0;
        desc_credit[port][queue] = 0;
      end
      abandon(port);
      return;
    end
    for (int queue = 0; queue < PORTS; queue++) begin
      word_credit[port][queue] += int'(words[queue]);
      desc_credit[port][queue] += int'(descs[queue]);
      if (word_credit[port][queue] > QUEUE_WORDS) fail($sformatf("in%0d holds %0d word credits toward output %0d", port, word_credit[port][queue], queue));
      if (desc_credit[port][queue] > DESC_ENTRIES) fail($sformatf("in%0d holds %0d descriptor credits toward output %0d", port, desc_credit[port][queue], queue));
    end
  endfunction

  function automatic void drive_sender(int port, bit ready);
    packet pk;
    int index;
    int queue;
    bit last;
    driven_index[port] = -1;
    if (ready && sender_ready[port] && checks_on) begin
      if (first_allowed[port] == 0) begin
        for (int queue = 0; queue < PORTS; queue++) begin
          if (word_credit[port][queue] >= 1 && desc_credit[port][queue] >= 1) first_allowed[port] = cycle;
        end
      end
      if (current[port] == null) start_packet(port);
      pk = current[port];
      if (pk != null) begin
        index = next_index[port];
        queue = pk.charge;
        if (word_credit[port][queue] >= 1 && (index > 0 || desc_credit[port][queue] >= 1)
            && !(index > 0 && gap_permille[port] > 0 && int'($urandom % 1000) < gap_permille[port])) begin
          word_credit[port][queue]--;
          if (index == 0) desc_credit[port][queue]--;
          last = index == pk.words.size() - 1;
          in_valid[port] <= 1'b1;
          in_data[port] <= pk.words[index];
          in_last[port] <= last;
          in_bytes[port] <= last ? 3'(pk.bytes) : 3'($urandom);
          driven_index[port] = index;
          next_index[port] = index + 1;
          return;
        end
      end
    end
    in_valid[port] <= 1'b0;
    in_data[port] <= random_word();
    in_last[port] <= 1'($urandom);
    in_bytes[port] <= 3'($urandom);
  endfunction

  // CONFIGURATION ANSWERS
  function automatic void evaluate(packet pk, int index);
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    if (index == 0) begin
      pk.answer_min.push_back(pk.answer_header());
      pk.answer_max.push_back(pk.answer_header());
      pk.evaluated_at.push_back(cycle);
      return;
    end
    word = pk.forwarded[index];
    if (index >= pk.time_in.size()) begin
      fail($sformatf("in%0d configuration word %0d answered before it entered the fabric", pk.source, index));
      pk.time_in.push_back(cycle);
    end
    registers.read_range(word[47:32], pk.time_in[index], cycle, low, high);
    pk.answer_min.push_back({word[63:32], low});
    pk.answer_max.push_back({word[63:32], high});
    pk.evaluated_at.push_back(cycle);
    if (word[63]) registers.write(word[47:32], word[31:0], pk.time_in[index], cycle);
  endfunction

  function automatic void evaluate_through(packet pk, int index);
    while (pk.answer_min.size() <= index && pk.answer_min.size() < pk.total) evaluate(pk, pk.answer_min.size());
  endfunction

  function automatic void check_answer(int port, packet pk, int index, logic [63:0] data);
    logic [63:0] low = pk.answer_min[index];
    logic [63:0] high = pk.answer_max[index];
    logic [63:0] word = pk.forwarded[index];
    int counter;
    if (data[63:32] !== low[63:32] || data[31:0] < low[31:0] || data[31:0] > high[31:0]) begin
      if (low == high) fail($sformatf("out%0d answer word %0d from in%0d is %016h, expected %016h", port, index, pk.source, data, low));
      else fail($sformatf("out%0d answer word %0d from in%0d is %016h, expected %08h with low half %08h to %08h",
                          port, index, pk.source, data, low[63:32], low[31:0], high[31:0]));
    end
    if (pk.file_words.size() > index && (pk.file_words[index] < low || pk.file_words[index] > high)) begin
      fail($sformatf("reference model answers %016h for word %0d from in%0d, the bench's rules %016h to %016h",
                     pk.file_words[index], index, pk.source, low, high));
    end
    counter = registers.counter(word[47:32]);
    if (index > 0 && !word[63] && counter >= 0 && pk.evaluated_at[index] == cycle) begin
      registers.rebase(counter, int'(data[31:0]), pk.time_in[index], cycle);
    end
  endfunction

  // EGRESS
  function automatic void egress_word(int port, logic [63:0] data, bit last, logic [2:0] bytes);
    packet pk;
    int index;
    int source;
    logic [63:0] want;
    bit want_last;
    logic [2:0] want_bytes;
    if (open_packet[port] == null) begin
      source = source_of(data);
      if (expected[source][port].size() == 0) begin
        fail($sformatf("out%0d header %016h names in%0d, which has no packet outstanding to out%0d", port, data, source, port));
        return;
      end
      pk = expected[source][port][0];
      if (pk.is_config) begin
        if (config_cursor != null && config_cursor != pk) evaluate_through(config_cursor, config_cursor.total - 1);
        config_cursor = pk;
      end
      pk.header_out = cycle;
      if (pk.timed) begin
        latency_count++;
        if (cycle - pk.header_in > latency_max) latency_max = int'(cycle - pk.header_in);
        if (cycle - pk.header_in < latency_min) latency_min = int'(cycle - pk.header_in);
      end
      open_packet[port] = pk;
      open_index[port] = 0;
    end

    pk = open_packet[port];
    index = open_index[port];
    want_last = index == pk.total - 1;
    want_bytes = want_last ? 3'(pk.out_bytes) : 3'd7;
    if (pk.is_config) begin
      evaluate_through(pk, index);
      pk.observed.push_back(data);
      check_answer(port, pk, index, data);
    end else begin
      want = pk.forwarded[index];
      if (data !== want) fail($sformatf("out%0d word %0d of %0d from in%0d is %016h, expected %016h", port, index, pk.total, pk.source, data, want));
    end
    if (last !== want_last || bytes !== want_bytes) begin
      fail($sformatf("out%0d word %0d of %0d from in%0d has last %b bytes %0d, expected last %0b bytes %0d",
                     port, index, pk.total, pk.source, last, bytes, want_last, want_bytes));
    end
    delivered_group[pk.source / 2][port]++;
    if (window_on) begin
      moved_from[pk.source][port]++;
      bytes_from[pk.source][port] += int'(bytes) + 1;
    end
    open_index[port] = index + 1;
    if (want_last || last) begin
      expected[pk.source][port].delete(0);
      open_packet[port] = null;
      packets_out[port]++;
      pk.last_out = cycle;
      if (pk.long_tracked) begin
        long_count++;
        if (cycle - pk.header_in > long_max) long_max = cycle - pk.header_in;
      end
    end
  endfunction

  function automatic void sample_egress(int port, bit ready);
    bit taken = out_valid[port] && out_ready[port];
    if (!checks_on) return;
    if (out_valid[port] !== 1'b0 && out_valid[port] !== 1'b1) fail($sformatf("out%0d_valid is unknown", port));
    if (out_valid[port] && !ready) fail($sformatf("out%0d_valid is high while fabric_ready is low", port));
    if (held_valid[port] && !held_taken[port] && !reset_window && ready && ready_before) begin
      if (!out_valid[port] || out_data[port] !== held_data[port] || out_bytes[port] !== held_bytes[port] || out_last[port] !== held_last[port]) begin
        fail($sformatf("out%0d changed before it was taken: %s, was %s", port,
                       out_valid[port] ? word_text(out_data[port], out_last[port], out_bytes[port]) : "no word",
                       word_text(held_data[port], held_last[port], held_bytes[port])));
      end
    end
    held_valid[port] = out_valid[port];
    held_taken[port] = taken;
    held_data[port] = out_data[port];
    held_bytes[port] = out_bytes[port];
    held_last[port] = out_last[port];
    if (!taken || !ready) return;

    egress_word(port, out_data[port], out_last[port], out_bytes[port]);
    words_out[port]++;
    last_progress = cycle;
    if (window_on) begin
      moved[port]++;
      if (cycle - last_move[port] > longest_gap[port]) longest_gap[port] = cycle - last_move[port];
    end
    last_move[port] = cycle;
  endfunction

  function automatic void drive_ready(int port);
    if (ready_held_low[port]) out_ready[port] <= 1'b0;
    else if (ready_permille[port] >= 1000) out_ready[port] <= 1'b1;
    else out_ready[port] <= int'($urandom % 1000) < ready_permille[port];
  endfunction

  // Word credits come back only for words that the top has taken. Besides the top queue, words that
  // the egress stage has read but not yet sent (its register and three-word skid buffer) count here.
  function automatic void check_credit_bound();
    longint held;
    for (int group = 0; group < PORTS / 2; group++) begin
      for (int port = 0; port < PORTS; port++) begin
        held = credit_group[group][port] - 2 * QUEUE_WORDS - dropped_group[group][port] - delivered_group[group][port];
        if (held > held_most) held_most = held;
        if (held > TOP_QUEUE_WORDS + EGRESS_WORDS) begin
          fail($sformatf("row group %0d returned %0d word credits toward out%0d (%0d for dropped words) for %0d words delivered",
                         group, credit_group[group][port] - 2 * QUEUE_WORDS, port, dropped_group[group][port], delivered_group[group][port]));
        end
      end
    end
  endfunction

  // A packet dropped on an idle queue leaves nothing stored, so the sender holds all its credit again
  function automatic void check_drop_paid(int port, int queue);
    if (word_credit[port][queue] != QUEUE_WORDS || desc_credit[port][queue] != DESC_ENTRIES) begin
      fail($sformatf("in%0d has %0d word and %0d descriptor credits toward out%0d %0d cycles after a dropped packet on an idle queue, expected %0d and %0d",
                     port, word_credit[port][queue], desc_credit[port][queue], queue, DROP_DELAY, QUEUE_WORDS, DESC_ENTRIES));
    end
  endfunction

  // The fabric drops everything at a reset, and the MACs drop their open packets
  function automatic void forget_traffic();
    for (int source = 0; source < PORTS; source++) begin
      for (int port = 0; port < PORTS; port++) begin
        expected[source][port].delete();
      end
    end
    for (int group = 0; group < PORTS / 2; group++) begin
      for (int port = 0; port < PORTS; port++) begin
        credit_group[group][port] = 0;
        delivered_group[group][port] = 0;
        dropped_group[group][port] = 0;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      open_packet[port] = null;
    end
    config_cursor = null;
    registers.reset(cycle);
  endfunction

  // EDGE PROCESS
  always @(posedge clk) begin
    bit ready;
    cycle++;
    ready = fabric_ready === 1'b1;
    if (checks_on && fabric_ready !== 1'b0 && fabric_ready !== 1'b1) fail("fabric_ready is unknown");
    if (ready && !ready_before) begin
      ready_rise_cycle = cycle;
      ready_rise_time = $realtime;
      last_progress = cycle;
      for (int port = 0; port < PORTS; port++) begin
        first_allowed[port] = 0;
        first_packet[port] = null;
      end
    end
    if (u_tap.errors != tap_errors_seen) begin
      tap_errors_seen = u_tap.errors;
      fail("tdo is not low outside the shift states");
    end

    for (int port = 0; port < PORTS; port++) begin
      if (in_valid[port] && ready) word_taken(port);
    end
    for (int port = 0; port < PORTS; port++) begin
      sample_egress(port, ready);
    end
    for (int port = 0; port < PORTS; port++) begin
      sample_credit(port, ready);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (drop_check_at[port] != 0 && cycle >= drop_check_at[port]) begin
        check_drop_paid(port, drop_check_queue[port]);
        drop_check_at[port] = 0;
      end
    end
    if (!ready && ready_before) begin
      ready_fall_cycle = cycle;
      ready_fall_time = $realtime;
      ready_falls++;
      reset_window = 1'b0;
      forget_traffic();
    end
    if (checks_on) check_credit_bound();
    if (window_on) window_cycles++;
    if (checks_on && ready && cycle - last_progress > 4000 && outstanding() > 0) begin
      fail($sformatf("no word has left the fabric for %0d cycles with %0d packets outstanding", cycle - last_progress, outstanding()));
      last_progress = cycle;
    end

    for (int port = 0; port < PORTS; port++) begin
      drive_sender(port, ready);
    end
    for (int port = 0; port < PORTS; port++) begin
      drive_ready(port);
    end
    ready_before = ready;
  end

  function automatic int outstanding();
    int count = 0;
    for (int source = 0; source < PORTS; source++) begin
      for (int port = 0; port < PORTS; port++) begin
        count += expected[source][port].size();
      end
    end
    return count;
  endfunction

  // SEQUENCE HELPERS
  // The test sequence acts on falling edges of clk, so the edge process sees each change whole
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_traffic(logic [7:0] ports, logic [7:0] dests, int mode, int length = MIN_LENGTH, bit whole = 1'b1, int config_share = 0,
                             int malformed_share = 0, int gap_share = 0);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        generate_on[port] = 1'b1;
        dest_mask[port] = dests;
        length_mode[port] = mode;
        fixed_length[port] = length;
        whole_packet[port] = whole;
        config_permille[port] = config_share;
        malformed_permille[port] = malformed_share;
        gap_permille[port] = gap_share;
        deck[port].delete();
        pending_length[port] = -1;
      end
    end
  endtask

  task automatic stop_traffic();
    for (int port = 0; port < PORTS; port++) begin
      generate_on[port] = 1'b0;
    end
  endtask

  function automatic bit senders_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (current[port] != null || offers[port].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Wait for every packet to leave, then for the credit to settle
  task automatic drain(int limit = 20000);
    int waited = 0;
    stop_traffic();
    while ((!senders_idle() || outstanding() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d packets still outstanding after %0d cycles", outstanding(), limit));
      for (int source = 0; source < PORTS; source++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (expected[source][port].size() > 0) begin
            $display("  in%0d to out%0d: %0d packets, first header %016h", source, port,
                     expected[source][port].size(), expected[source][port][0].forwarded[0]);
          end
        end
      end
    end
    wait_cycles(64);
  endtask

  task automatic check_credit_returned();
    for (int port = 0; port < PORTS; port++) begin
      if (!sender_ready[port]) continue;
      for (int queue = 0; queue < PORTS; queue++) begin
        if (word_credit[port][queue] != QUEUE_WORDS || desc_credit[port][queue] != DESC_ENTRIES) begin
          fail($sformatf("in%0d holds %0d word and %0d descriptor credits toward out%0d after draining, expected %0d and %0d",
                         port, word_credit[port][queue], desc_credit[port][queue], queue, QUEUE_WORDS, DESC_ENTRIES));
        end
      end
    end
  endtask

  task automatic wait_ready(bit level, int limit, output int waited);
    waited = 0;
    while (fabric_ready !== level && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic send(packet pk);
    offers[pk.source].push_back(pk);
  endtask

  // Offer a packet and wait until it has left, or was dropped and its credit returned
  task automatic send_and_wait(packet pk, int limit = 5000);
    int waited = 0;
    send(pk);
    while ((offers[pk.source].size() > 0 || current[pk.source] == pk || (pk.egress >= 0 && pk.last_out == 0)) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("packet %016h from in%0d did not leave within %0d cycles", pk.words[0], pk.source, limit));
  endtask

  // Core reset alone: check the reset bounds of the specification
  task automatic pulse_rst_n(int low_cycles, int late_port = -1);
    int waited;
    wait_cycles(1);
    reset_window = 1'b1;
    rst_n = 1'b0;
    wait_ready(1'b0, 20, waited);
    if (fabric_ready !== 1'b0 || waited > 4) fail($sformatf("fabric_ready fell %0d cycles after rst_n, expected within 4", waited));
    if (late_port >= 0) sender_ready[late_port] = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    wait_ready(1'b1, 40, waited);
    if (fabric_ready !== 1'b1 || waited < 3 || waited > 8) fail($sformatf("fabric_ready rose %0d cycles after rst_n, expected 3 to 8", waited));
  endtask

  // The stand-alone partition's clock enable and reset (BIST STATUS AT A PARTITION'S PORTS)
  logic alone_on;
  logic alone_clock;
  logic alone_rst_n;

  task automatic power_on();
    int waited;
    logic [63:0] captured;
    // Design assertions stay off until the reset has reached every register: the
    // core reset register itself has no reset, so it holds its power-up value at the
    // first clock edge
    $assertoff;

    // Power-on reset with a falling edge ahead of the first clock: in simulation an
    // asynchronous reset acts on that edge, and gate-level runs start every register at
    // a random value, so a reset low from time 0 would leave the reset synchronizers
    // unreset until the first clock edge
    rst_n = 1'b1;
    #(period_ns / 10.0);
    rst_n = 1'b0;
    // The stand-alone partition of the BIST status check is reset with the design and
    // its clock then stopped, so that no register of it holds a power-up value when its
    // clock starts again with assertions on (release-11's gate-level mbist runs fired its
    // credit bound at that first edge)
    alone_rst_n = 1'b0;
    alone_on = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    sender_ready = '0;
    in_valid = '0;
    in_last = '0;
    out_ready = '0;
    for (int port = 0; port < PORTS; port++) begin
      in_data[port] = '0;
      in_bytes[port] = '0;
    end
    wait_cycles(4);
    sender_ready = '1;
    ctrl_written = 2'b00;
    tap(u_tap.REQUEST_START, 0, 0, captured);
    wait_cycles(3);
    $asserton;
    checks_on = 1'b1;
    rst_n = 1'b1;
    wait_ready(1'b1, 40, waited);
    if (fabric_ready !== 1'b1 || waited < 3 || waited > 8) fail($sformatf("fabric_ready rose %0d cycles after rst_n, expected 3 to 8", waited));
    alone_on = 1'b0;
    last_progress = cycle;
  endtask

  task automatic open_window();
    window_on = 1'b1;
    window_cycles = 0;
    for (int port = 0; port < PORTS; port++) begin
      moved[port] = 0;
      longest_gap[port] = 0;
      last_move[port] = cycle;
      for (int source = 0; source < PORTS; source++) begin
        moved_from[source][port] = 0;
        bytes_from[source][port] = 0;
      end
    end
  endtask

  function automatic real share(longint part, longint whole);
    return whole > 0 ? 100.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  function automatic real lowest_occupancy();
    real lowest = 100.0;
    for (int port = 0; port < PORTS; port++) begin
      if (share(moved[port], window_cycles) < lowest) lowest = share(moved[port], window_cycles);
    end
    return lowest;
  endfunction

  function automatic void print_occupancy(string what);
    string line = "";
    for (int port = 0; port < PORTS; port++) line = {line, $sformatf(" %0.1f", share(moved[port], window_cycles))};
    $display("%s: share of %0d cycles that moved a word, per output:%s", what, window_cycles, line);
  endfunction

  // CONFIGURATION ACCESS
  // One read or write through a configuration packet from port 0; returns the register's value before it
  task automatic access(logic [15:0] address, logic [31:0] data, bit write, int reply, output logic [31:0] value);
    logic [63:0] commands[$];
    packet pk;
    commands.push_back(command(address, data, write));
    repeat (7) commands.push_back(command(ADDRESS_ID));
    pk = config_packet(0, reply, commands);
    send_and_wait(pk);
    value = pk.observed.size() > 1 ? pk.observed[1][31:0] : 'x;
  endtask

  // TAP ACCESS
  logic [1:0] ctrl_written;

  task automatic tap(int request, logic [63:0] data, int length, output logic [63:0] result, input int pause_at = -1);
    u_tap.request_data = data;
    u_tap.request_length = length;
    u_tap.request_pause = pause_at;
    u_tap.request = request;
    wait (u_tap.request == u_tap.REQUEST_NONE);
    result = u_tap.result;
  endtask

  task automatic tap_ir(logic [3:0] instruction, int length = 4, int pause_at = -1);
    logic [63:0] captured;
    tap(u_tap.REQUEST_IR, 64'(instruction), length, captured, pause_at);
    if (length == 4 && captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_write_ctrl(logic [1:0] value, bit load_ir = 1'b1);
    logic [63:0] captured;
    if (load_ir) tap_ir(IR_MBIST_CTRL);
    tap(u_tap.REQUEST_DR, 64'(value), 2, captured);
    if (captured[1:0] !== ctrl_written) fail($sformatf("MBIST_CTRL captured %b, expected %b as last written", captured[1:0], ctrl_written));
    ctrl_written = value;
  endtask

  task automatic tap_status(output logic [9:0] status);
    logic [63:0] captured;
    tap_ir(IR_MBIST_STATUS);
    tap(u_tap.REQUEST_DR, 64'd0, 10, captured);
    status = captured[9:0];
  endtask

  // trst_n alone, then IDCODE read from the first tck cycle after it rises
  task automatic tap_reset_and_idcode();
    logic [63:0] captured;
    tap(u_tap.REQUEST_TRST, 64'd0, 32, captured);
    ctrl_written = 2'b00;
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE read %08h after trst_n, expected %08h", captured[31:0], IDCODE));
  endtask

  // Rising clk edges up to a time that is not one of them
  function automatic longint clk_rises_by(realtime at);
    return longint'($floor(at / period_ns + 0.5));
  endfunction

  // The partitions are copies of one block under one select and start
  function automatic void check_partitions_alike(logic [3:0] done, longint sampled);
    if (done !== 4'b0000 && done !== 4'b1111) begin
      fail($sformatf("MBIST_STATUS done bits of the partitions read %b, sampled %0d clk cycles after start", done, sampled));
    end
  endfunction

  // Done bits as sampled by a tck edge placed in mid-cycle after clk rise number 'rise'. That edge
  // ends a lengthened low phase, so the call must come at least 70 ns ahead of it.
  task automatic tap_sample_at(longint rise, output logic [4:0] done);
    logic [63:0] captured;
    realtime at;
    at = rise * period_ns;
    if ($realtime > at - 70.0) fail($sformatf("status sample at %0.1f ns asked for at %0.1f ns", at, $realtime));
    else #(at - 70.0 - $realtime);
    fork
      tap(u_tap.REQUEST_SAMPLE, 64'd0, 5, captured);
      begin
        @(negedge tck);
        tck_stretch_ns = at - 20.0 - $realtime;
      end
    join
    if (u_tap.select_time < at - 0.001 || u_tap.select_time > at + 0.001) fail($sformatf("status sampled at %0.3f ns, placed at %0.3f ns", u_tap.select_time, at));
    done = captured[4:0];
  endtask

  // Start the engines again with select held: start falls and rises. Returns the clk cycle count at
  // the tck edge that loads start, the falling edge in Update-DR.
  task automatic restart_mbist(output longint start_cycle);
    tap_write_ctrl(2'b01);
    tap_write_ctrl(2'b11, 1'b0);
    start_cycle = clk_rises_by(u_tap.update_fall_time);
  endtask

  // Each further run of the engines is sampled once, halving the cycles between the last sample
  // without a done bit and the first with one, down to ENGINE_SPREAD. Every sample must find the four
  // partitions alike. The top's engine lacks the partitions' boundary registers and may lead them.
  task automatic check_engines_together(longint clear_rise, longint done_rise);
    logic [4:0] done;
    longint     start_cycle;
    longint     middle;
    bit         clear_seen;
    int         runs;
    clear_seen = 1'b1;
    runs = 0;
    if (done_rise < 0) begin
      fail("no memory BIST sample saw a done bit");
      return;
    end
    if (clear_rise < MARCH_SPAN) begin
      clear_rise = MARCH_SPAN;
      clear_seen = 1'b0;
    end
    while (done_rise - clear_rise > ENGINE_SPREAD || !clear_seen) begin
      middle = done_rise - clear_rise > ENGINE_SPREAD ? (clear_rise + done_rise) / 2 : clear_rise;
      restart_mbist(start_cycle);
      tap_ir(IR_MBIST_STATUS);
      tap_sample_at(start_cycle + 1 + middle, done);
      runs++;
      check_partitions_alike(done[3:0], middle);
      $display("mbist: run %0d sampled %0d clk cycles after start, done bits %b", runs, middle, done);
      if (done === 5'b00000) begin
        clear_rise = middle;
        clear_seen = 1'b1;
      end else if (middle <= MARCH_SPAN) begin
        fail($sformatf("MBIST_STATUS done bits %b %0d clk cycles after start, within the %0d cycles of 1,280 operations",
                       done, middle, MARCH_SPAN));
        return;
      end else begin
        done_rise = middle;
      end
    end
    $display("mbist: first done bit after %0d and by %0d clk cycles from start, %0d more runs sampled", clear_rise, done_rise, runs);
  endtask

  // Run the engines after select is set; returns the status and the clk cycles from start to done.
  // The last sample with no done bit and the first with one are given in clk rises after the first
  // rise that can take start.
  task automatic run_mbist(output logic [9:0] status, output int cycles_low, output int cycles_high,
                           output longint clear_rise, output longint done_rise);
    logic [63:0] sample;
    realtime previous;
    realtime start_time;
    longint start_cycle;
    longint sampled;
    int polls = 0;
    tap_write_ctrl(2'b11);
    start_time = u_tap.update_time;
    start_cycle = cycle;
    clear_rise = 0;
    done_rise = -1;
    previous = start_time;
    tap_ir(IR_MBIST_STATUS);
    do begin
      previous = u_tap.capture_time;
      tap(u_tap.REQUEST_SAMPLE, 64'd0, 5, sample);
      polls++;
      sampled = clk_rises_by(u_tap.select_time) - start_cycle - 1;
      check_partitions_alike(sample[3:0], sampled);
      if (sample[4:0] === 5'b00000) clear_rise = sampled;
      else if (done_rise < 0) done_rise = sampled;
    end while (sample[4:0] !== 5'b11111 && polls < 60);
    tap(u_tap.REQUEST_IDLE, 64'd0, 1, sample);
    cycles_high = int'((u_tap.capture_time - start_time) / period_ns);
    cycles_low = int'((previous - start_time) / period_ns);
    if (polls >= 60) fail($sformatf("memory BIST not done after %0d polls: done bits %b", polls, sample[4:0]));
    tap_status(status);
  endtask

  // PEAK WORKLOAD
  localparam int BACKLOG_PACKETS = 8;
  localparam int FILL_CYCLES = 10000;
  localparam int WORKLOAD_WINDOW = 100000;

  bit    backlog_on;
  packet backlog [PORTS][$];

  // The workload owns every sender while it runs. An input without credit for any of its eight packets
  // stays idle.
  function automatic bit workload_sender(int port);
    if (!backlog_on) return 1'b0;
    while (backlog[port].size() < BACKLOG_PACKETS) begin
      backlog[port].push_back(data_packet(port, int'($urandom % PORTS), MIN_LENGTH));
    end
    foreach (backlog[port][index]) begin
      if (can_start(port, backlog[port][index].charge, backlog[port][index].total)) begin
        current[port] = backlog[port][index];
        backlog[port].delete(index);
        next_index[port] = 0;
        started[port] = 1'b0;
        return 1'b1;
      end
    end
    return 1'b1;
  endfunction

  // TESTS
  task automatic test_workload();
    real occupancy;
    int seed;
    int window;
    window = WORKLOAD_WINDOW;
    void'($value$plusargs("window=%d", window));
    if ($value$plusargs("seed=%d", seed)) $display("workload: seed %0d", seed);
    backlog_on = 1'b1;

    // The packets held in the fabric rise for about 10,000 cycles and then level off
    wait_cycles(FILL_CYCLES);
    open_window();
    wait_cycles(window);
    window_on = 1'b0;
    backlog_on = 1'b0;
    for (int port = 0; port < PORTS; port++) backlog[port].delete();

    occupancy = lowest_occupancy();
    $display("workload: %0d cycles of fill, then a window of %0d cycles", FILL_CYCLES, window_cycles);
    print_occupancy("workload");
    for (int port = 0; port < PORTS; port++) $display("OCCUPANCY out%0d %0.2f%%", port, share(moved[port], window_cycles));
    $display("FIGURE occupancy_pct %0.2f", occupancy);
    if (occupancy < 95.0) fail($sformatf("lowest output occupancy %0.2f%% is below 95%%", occupancy));
    drain();
    check_credit_returned();
  endtask

  task automatic test_latency();
    int order[$];
    packet pk;
    for (int pair = 0; pair < PORTS * PORTS; pair++) order.push_back(pair);
    order.shuffle();
    wait_cycles(100);
    foreach (order[index]) begin
      pk = data_packet(order[index] / PORTS, order[index] % PORTS, MIN_LENGTH + int'($urandom % 200));
      pk.timed = 1'b1;
      send_and_wait(pk);
      wait_cycles(4);
    end
    if (latency_count != PORTS * PORTS) fail($sformatf("%0d latency samples, expected %0d", latency_count, PORTS * PORTS));
    drain();

    // Eight rounds of lone flows at full rate, in which every input sends back-to-back packets to its own
    // output and the two inputs of a row group use different links, so no packet meets another on a link
    // or an output. Over the rounds every input reaches every output.
    for (int round = 0; round < PORTS; round++) begin
      owe_lone_flows(round);
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < FLOW_PACKETS; index++) begin
          pk = data_packet(port, lone_output(port, round), index % 2 ? MIN_LENGTH : MIN_LENGTH + int'($urandom % 200));
          pk.timed = 1'b1;
          send(pk);
        end
      end
      drain();
    end
    $display("latency: header in to header out over %0d uncontended packets, %0d to %0d cycles", latency_count, latency_min, latency_max);
    $display("LATENCY header in to header out: %0d cycles (largest of %0d packets)", latency_max, latency_count);
    $display("LATENCY header in to header out: %0d cycles (smallest of %0d packets)", latency_min, latency_count);
    $display("FIGURE max_latency_cycles %0d", latency_max);
    if (latency_count != PORTS * PORTS * (1 + FLOW_PACKETS)) begin
      fail($sformatf("%0d latency samples, expected %0d", latency_count, PORTS * PORTS * (1 + FLOW_PACKETS)));
    end
    if (latency_max > LATENCY_MAX) fail($sformatf("largest latency %0d cycles is above %0d", latency_max, LATENCY_MAX));
    check_credit_returned();
  endtask

  // Each input of a row group sends a short packet beside a long one of the other input to the output
  // of its next lone flow, so the flow starts while its input is owed bytes on that top queue. Its next
  // packet is then always waiting when one ends, and the packets must still follow back to back.
  task automatic owe_lone_flows(int round);
    int target;
    for (int side = 0; side < 2; side++) begin
      for (int group = 0; group < PORTS / 2; group++) begin
        target = lone_output(2 * group + side, round);
        send(data_packet(2 * group + 1 - side, target, OWED_LENGTH));
        send(data_packet(2 * group + side, target, MIN_LENGTH));
      end
      drain();
    end
  endtask

  // Output of an input in a round of lone flows. In even rounds input 2k+1 goes two outputs further than
  // input 2k, so the two never share a column group.
  function automatic int lone_output(int port, int round);
    return (port + round + 2 * (port % 2) * (1 - round % 2)) % PORTS;
  endfunction

  // The lowest output swings widely with a few 9,216-byte packets per output, so the figure is the
  // share over all outputs together; the lowest is printed beside it.
  task automatic test_mixed();
    real occupancy;
    longint total;
    set_traffic(8'hFF, 8'hFF, LENGTH_MIXED);
    wait_cycles(2000);
    open_window();
    wait_cycles(20000);
    window_on = 1'b0;
    total = 0;
    for (int port = 0; port < PORTS; port++) total += moved[port];
    occupancy = share(total, PORTS * window_cycles);
    print_occupancy("mixed sizes");
    $display("FIGURE mixed_occupancy_pct %0.2f", occupancy);
    $display("FIGURE mixed_lowest_occupancy_pct %0.2f", lowest_occupancy());
    drain(40000);
    check_credit_returned();
  endtask

  // Review case R2 on every link in turn: inputs 0, 2, 4 and 6 load output 2g, and input 2k+1 sends
  // only to output 2g+1 over link g of row group k, which leaves it three cycles in four. The loaded
  // output changes only with g, so the run settles longer then. The bound allows one packet for the
  // edges of the window.
  task automatic test_blocking();
    real occupancy;
    real lowest;
    real bound;
    lowest = 100.0;
    for (int link = 0; link < PORTS / 2; link++) begin
      for (int group = 0; group < PORTS / 2; group++) begin
        stop_traffic();
        set_traffic(8'b0101_0101, 8'(1 << (2 * link)), LENGTH_FIXED);
        set_traffic(8'(2 << (2 * group)), 8'(2 << (2 * link)), LENGTH_FIXED);
        wait_cycles(group == 0 ? 1200 : 300);
        open_window();
        wait_cycles(800);
        window_on = 1'b0;
        occupancy = share(moved_from[2 * group + 1][2 * link + 1], window_cycles);
        bound = 75.0 - share(9, window_cycles);
        if (occupancy < bound) begin
          fail($sformatf("output %0d moved a word from in%0d in %0.2f%% of cycles, below %0.2f%%", 2 * link + 1, 2 * group + 1, occupancy, bound));
        end
        if (occupancy < lowest) lowest = occupancy;
      end
    end
    $display("blocking pattern: output 2g+1 behind link g moved a word in at least %0.2f%% of cycles on all 16 links", lowest);
    $display("FIGURE blocking_occupancy_pct %0.2f", lowest);
    drain();
    check_credit_returned();
  endtask

  // Long packets of input 0 against short ones of input 1, on an output that every row group loads
  task automatic test_starvation();
    real long_share;
    real tolerance;
    real out1;
    real pair_share;
    longint group_words [PORTS / 2];
    set_traffic(8'b0000_0001, 8'b0000_0001, LENGTH_FIXED, 1500);
    set_traffic(8'b0000_0010, 8'b0000_0011, LENGTH_FIXED);
    set_traffic(8'b0101_0100, 8'b0000_0001, LENGTH_FIXED, 600);
    set_traffic(8'b1010_1000, 8'b0000_0001, LENGTH_FIXED);
    long_tracking = 1'b1;
    wait_cycles(1500);
    open_window();
    wait_cycles(10000);
    window_on = 1'b0;
    long_tracking = 1'b0;
    print_occupancy("starvation");
    long_share = share(moved_from[0][0], moved_from[0][0] + moved_from[1][0]);
    tolerance = share(words_of(1500), moved_from[0][0] + moved_from[1][0]);
    out1 = share(moved[1], window_cycles);
    $display("starvation: in0 %0d and in1 %0d words to out0, %0d long packets, longest %0d cycles header in to last out, out1 gap %0d",
             moved_from[0][0], moved_from[1][0], long_count, long_max, longest_gap[1]);
    $display("FIGURE long_share_pct %0.2f", long_share);
    $display("FIGURE long_packet_max_cycles %0d", long_max);
    $display("FIGURE shared_link_out1_pct %0.2f", out1);
    if (long_share < 40.0 - tolerance || long_share > 60.0 + tolerance) begin
      fail($sformatf("input 0 took %0.1f%% of the bytes it shares with input 1 on output 0", long_share));
    end
    if (long_count < 4) fail($sformatf("only %0d long packets left in the window", long_count));
    if (long_max > LONG_BOUND) fail($sformatf("a long packet took %0d cycles, above %0d", long_max, LONG_BOUND));
    if (out1 < 40.0) fail($sformatf("output 1 moved a word in %0.1f%% of cycles while sharing its link", out1));

    // The other row groups send 600-byte and 64-byte packets from their two inputs: every link 0
    // and output 0 share their bytes between backlogged queues
    for (int group = 0; group < PORTS / 2; group++) begin
      group_words[group] = moved_from[2 * group][0] + moved_from[2 * group + 1][0];
      if (group > 0) begin
        pair_share = share(moved_from[2 * group][0], group_words[group]);
        tolerance = share(words_of(600), group_words[group]);
        $display("starvation: row group %0d gives in%0d %0.1f%% of its words to out0", group, 2 * group, pair_share);
        if (pair_share < 40.0 - tolerance || pair_share > 60.0 + tolerance) begin
          fail($sformatf("in%0d took %0.1f%% of the bytes it shares with in%0d on output 0", 2 * group, pair_share, 2 * group + 1));
        end
      end
    end
    for (int first = 0; first < PORTS / 2; first++) begin
      for (int second = first + 1; second < PORTS / 2; second++) begin
        pair_share = share(group_words[first], group_words[first] + group_words[second]);
        tolerance = share(words_of(1500), group_words[first] + group_words[second]);
        $display("starvation: row groups %0d and %0d, %0.1f%% to the first on out0", first, second, pair_share);
        if (pair_share < 40.0 - tolerance || pair_share > 60.0 + tolerance) begin
          fail($sformatf("row group %0d took %0.1f%% of the bytes it shares with row group %0d on output 0", first, pair_share, second));
        end
      end
    end
    drain();
    check_credit_returned();

    // Byte shares on every output and every link
    for (int phase = 0; phase < PORTS; phase++) share_phase(phase);
    for (int phase = 0; phase < PORTS / 2; phase++) link_phase(phase, 1'b0);
    for (int phase = 0; phase < PORTS; phase++) link_phase(phase, 1'b1);
    for (int port = 0; port < PORTS; port++) ready_permille[port] = 1000;
    drain();
    check_credit_returned();

    long_share_phase(0);
    long_share_phase(1);
    output_share_phase(0);
    output_share_phase(1);

    for (int phase = 0; phase < HOLD_PHASES; phase++) hold_phase(phase);
    check_credit_returned();
    for (int phase = 0; phase < HOLD_PHASES; phase++) stop_phase(phase);
    check_credit_returned();
  endtask

  // Two queues that stay backlogged each get 40% to 60% of the bytes they share; the window's edges may
  // cut one packet
  function automatic void check_share(string what, longint first, longint second, int largest_bytes);
    real value = share(first, first + second);
    real tolerance = share(largest_bytes, first + second);
    if (first + second == 0) begin
      fail($sformatf("%s moved no bytes while backlogged", what));
    end else if (value < 40.0 - tolerance || value > 60.0 + tolerance) begin
      fail($sformatf("%s took %0.1f%% of the bytes they share (%0d and %0d bytes)", what, value, first, second));
    end
  endfunction

  // Row groups 0 and 1 load one output from all four inputs and row groups 2 and 3 another, with longer
  // packets on one input of each row group. Over eight phases every row group meets its pair on every
  // output, and every link of every row group carries both inputs. Consecutive phases use other column
  // groups, so the queues that still drain from the last phase share no link with the new load.
  task automatic share_phase(int phase);
    int target [2];
    int length [PORTS];
    int largest;
    longint group_bytes [PORTS / 2];
    string line;
    target[0] = (2 * phase + phase / 4) % PORTS;
    target[1] = (target[0] + PORTS / 2) % PORTS;
    stop_traffic();
    largest = 0;
    for (int port = 0; port < PORTS; port++) begin
      length[port] = port % 2 == phase % 2 ? MIN_LENGTH : 136 + 64 * ((phase + port / 2) % 4);
      if (8 * words_of(length[port]) > largest) largest = 8 * words_of(length[port]);
      set_traffic(8'(1 << port), 8'(1 << target[port / 4]), LENGTH_FIXED, length[port]);
    end
    wait_cycles(SHARE_SETTLE);
    open_window();
    wait_cycles(SHARE_WINDOW);
    window_on = 1'b0;

    line = "";
    for (int group = 0; group < PORTS / 2; group++) begin
      int output_port = target[group / 2];
      longint first = bytes_from[2 * group][output_port];
      longint second = bytes_from[2 * group + 1][output_port];
      group_bytes[group] = first + second;
      line = {line, $sformatf(" in%0d %0.1f%%", 2 * group, share(first, first + second))};
      check_share($sformatf("in%0d and in%0d on output %0d", 2 * group, 2 * group + 1, output_port), first, second, largest);
    end
    for (int pair = 0; pair < 2; pair++) begin
      line = {line, $sformatf(", row group %0d %0.1f%% of out%0d", 2 * pair, share(group_bytes[2 * pair], group_bytes[2 * pair] + group_bytes[2 * pair + 1]),
                              target[pair])};
      check_share($sformatf("row groups %0d and %0d on output %0d", 2 * pair, 2 * pair + 1, target[pair]),
                  group_bytes[2 * pair], group_bytes[2 * pair + 1], largest);
    end
    $display("share phase %0d:%s", phase, line);
  endtask

  // Each row group sends from its two inputs to the two outputs of one column group, a different one for
  // each row group, with longer packets on one input. Its link then carries both top queues backlogged,
  // while the outputs take what it sends. Over four phases every link of every row group is loaded.
  // In the paused phases the long packets are longer and the egress MAC of the short packets drops ready
  // at random, so the credit of their top queue comes back late and unevenly. Eight paused phases give
  // each input the short packets on every link.
  task automatic link_phase(int phase, bit paused);
    int target [PORTS];
    int length [PORTS];
    int offset;
    int largest;
    bit short_side;
    string line;
    string mark;
    stop_traffic();
    offset = phase % 4;
    if (paused) mark = " paused";
    largest = 0;
    for (int port = 0; port < PORTS; port++) begin
      target[port] = 2 * ((port / 2 + offset) % 4) + (port + offset) % 2;
      short_side = (port + offset / 2 + phase / 4) % 2 == 0;
      length[port] = short_side ? MIN_LENGTH : (paused ? 600 : 136) + 64 * ((offset + port / 2) % 4);
      ready_permille[target[port]] = paused && short_side ? 700 : 1000;
      if (8 * words_of(length[port]) > largest) largest = 8 * words_of(length[port]);
      set_traffic(8'(1 << port), 8'(1 << target[port]), LENGTH_FIXED, length[port]);
    end
    wait_cycles(SHARE_SETTLE);
    open_window();
    wait_cycles(SHARE_WINDOW);
    window_on = 1'b0;

    line = "";
    for (int group = 0; group < PORTS / 2; group++) begin
      longint first = bytes_from[2 * group][target[2 * group]];
      longint second = bytes_from[2 * group + 1][target[2 * group + 1]];
      line = {line, $sformatf(" in%0d %0.1f%% of link %0d", 2 * group, share(first, first + second), target[2 * group] / 2)};
      check_share($sformatf("in%0d to out%0d and in%0d to out%0d", 2 * group, target[2 * group], 2 * group + 1, target[2 * group + 1]),
                  first, second, largest);
    end
    $display("link phase %0d%s:%s", phase, mark, line);
  endtask

  // Packets of 129 words or more start only on an empty top queue, so a queue of 1,017-byte or 500-byte
  // packets against one of 9,216-byte packets is often empty or not ready when a scheduler decides. Each
  // phase runs three pairs at once on separate outputs and links: two row groups on one output, the two
  // top queues of one link, and the two inputs of one top queue.
  task automatic long_share_phase(int phase);
    int first_port [3];
    int second_port [3];
    int first_output [3];
    int second_output [3];
    int first_length [3];
    string line;
    stop_traffic();
    if (phase == 0) begin
      first_port = '{0, 4, 6};
      second_port = '{2, 5, 7};
      first_output = '{3, 4, 6};
      second_output = '{3, 5, 6};
      first_length = '{1017, 1017, 500};
    end else begin
      first_port = '{4, 2, 0};
      second_port = '{6, 3, 1};
      first_output = '{6, 2, 0};
      second_output = '{6, 3, 0};
      first_length = '{500, 1017, 1017};
    end
    for (int pair = 0; pair < 3; pair++) begin
      set_traffic(8'(1 << first_port[pair]), 8'(1 << first_output[pair]), LENGTH_FIXED, first_length[pair], 1'b0);
      set_traffic(8'(1 << second_port[pair]), 8'(1 << second_output[pair]), LENGTH_FIXED, MAX_LENGTH, 1'b0);
    end
    wait_cycles(LONG_SHARE_SETTLE);
    open_window();
    wait_cycles(LONG_SHARE_WINDOW);
    window_on = 1'b0;

    line = "";
    for (int pair = 0; pair < 3; pair++) begin
      longint first = bytes_from[first_port[pair]][first_output[pair]];
      longint second = bytes_from[second_port[pair]][second_output[pair]];
      line = {line, pair > 0 ? "," : "", $sformatf(" in%0d %0.1f%% against in%0d", first_port[pair], share(first, first + second), second_port[pair])};
      check_share($sformatf("in%0d to out%0d (%0d bytes) and in%0d to out%0d (%0d bytes)", first_port[pair], first_output[pair],
                            first_length[pair], second_port[pair], second_output[pair], MAX_LENGTH),
                  first, second, 8 * words_of(MAX_LENGTH));
    end
    $display("long share phase %0d:%s", phase, line);
    drain();
    check_credit_returned();
  endtask

  // Every output takes 1,017-byte packets from one row group against 4,608-byte packets from the next,
  // so each output scheduler keeps the share of a top queue that is often empty when it decides. The
  // two phases load the even and then the odd outputs, each input on one output.
  task automatic output_share_phase(int phase);
    int short_port [PORTS / 2];
    int long_port [PORTS / 2];
    int target [PORTS / 2];
    string line;
    stop_traffic();
    for (int group = 0; group < PORTS / 2; group++) begin
      target[group] = 2 * group + phase;
      short_port[group] = 2 * group + phase;
      long_port[group] = 2 * ((group + 1) % (PORTS / 2)) + 1 - phase;
      set_traffic(8'(1 << short_port[group]), 8'(1 << target[group]), LENGTH_FIXED, HOLD_SHORT_LENGTH, 1'b0);
      set_traffic(8'(1 << long_port[group]), 8'(1 << target[group]), LENGTH_FIXED, OUTPUT_SHARE_LONG, 1'b0);
    end
    wait_cycles(OUTPUT_SHARE_SETTLE);
    open_window();
    wait_cycles(OUTPUT_SHARE_WINDOW);
    window_on = 1'b0;

    line = "";
    for (int group = 0; group < PORTS / 2; group++) begin
      longint first = bytes_from[short_port[group]][target[group]];
      longint second = bytes_from[long_port[group]][target[group]];
      line = {line, group > 0 ? "," : "", $sformatf(" out%0d in%0d %0.1f%% against in%0d, idle %0d", target[group], short_port[group],
                                                  share(first, first + second), long_port[group], longest_gap[target[group]] - 1)};
      if (longest_gap[target[group]] - 1 > OUTPUT_REFILL_IDLE) begin
        fail($sformatf("out%0d moved no word for %0d cycles with in%0d and in%0d backlogged, above %0d", target[group],
                       longest_gap[target[group]] - 1, short_port[group], long_port[group], OUTPUT_REFILL_IDLE));
      end
      check_share($sformatf("in%0d (%0d bytes) and in%0d (%0d bytes) on out%0d", short_port[group], HOLD_SHORT_LENGTH,
                            long_port[group], OUTPUT_SHARE_LONG, target[group]),
                  first, second, 8 * words_of(OUTPUT_SHARE_LONG));
    end
    $display("output share phase %0d:%s", phase, line);
    drain();
    check_credit_returned();
  endtask

  int hold_pause [PORTS / 2] = '{default: 0};   // egress pause of each row group's short side, kept from phase to phase

  // Steps of a row group in a hold phase
  localparam int HOLD_AFTER_LONG = 0;
  localparam int HOLD_STEADY = 1;
  localparam int HOLD_TAIL = 2;
  localparam int HOLD_STOPPED = 3;
  localparam int HOLD_RELEASED = 4;
  localparam int HOLD_MEASURE = 5;
  localparam int HOLD_DONE = 6;

  // Each row group sends 129-word packets from input 2k and 577-word packets from input 2k+1 to the two
  // outputs of one link, so the short side needs most of its top queue for every packet and the link
  // idles while that queue refills. The two sides first share the bytes over two rounds, while the
  // short side's egress pauses near the end of each packet for as long as makes the link wait 13 cycles
  // for the refill. The pause is tuned from one wait to the next. The short side's output is then
  // stopped after a long packet, while that side is owed bytes, with a few words of its packet still
  // queued. The link may then idle at most 15 cycles before it carries the long side,
  // and after the release the two sides must share the bytes again over three rounds that each end with
  // a long packet. Over eight phases every row group takes each of its links with the short side on
  // either output. The stop comes only in the first four, which give each row group every link once.
  task automatic hold_phase(int phase);
    int     link [PORTS / 2];
    int     short_output [PORTS / 2];
    int     long_output [PORTS / 2];
    int     step [PORTS / 2];
    int     rounds [PORTS / 2];
    longint long_packets [PORTS / 2];
    longint long_words [PORTS / 2];
    longint stop_cycle [PORTS / 2];
    longint last_link_word [PORTS / 2];
    longint last_long_word [PORTS / 2];
    longint longest_idle [PORTS / 2];
    longint longest_wait [PORTS / 2];
    longint short_bytes [PORTS / 2];
    longint long_bytes [PORTS / 2];
    longint steady_short [PORTS / 2];
    longint steady_long [PORTS / 2];
    int     steady_rounds [PORTS / 2];
    longint short_words [PORTS / 2];
    longint short_end [PORTS / 2];
    bit     gap_open [PORTS / 2];
    longint pause_end [PORTS / 2];
    int     refill_gaps [PORTS / 2];
    int     refill_hits [PORTS / 2];
    int     gap;
    int     short_total;
    bit     with_stop;
    int     side;
    int     short_port;
    int     long_port;
    int     waited;
    int     wait_bound;
    bit     running;
    bit     long_ended;
    bit     link_word;
    packet  tail;
    string  line;

    stop_traffic();
    for (int group = 0; group < PORTS / 2; group++) begin
      link[group] = (group + phase) % 4;
      side = (phase / 4 + group) % 2;
      short_output[group] = 2 * link[group] + side;
      long_output[group] = 2 * link[group] + 1 - side;
      set_traffic(8'(1 << (2 * group)), 8'(1 << short_output[group]), LENGTH_FIXED, HOLD_SHORT_LENGTH, 1'b0);
      set_traffic(8'(2 << (2 * group)), 8'(1 << long_output[group]), LENGTH_FIXED, HOLD_LONG_LENGTH, 1'b0);
      step[group] = HOLD_AFTER_LONG;
      rounds[group] = 0;
      long_packets[group] = packets_out[long_output[group]];
      last_link_word[group] = cycle;
      longest_idle[group] = 0;
      longest_wait[group] = 0;
      steady_rounds[group] = 0;
      short_words[group] = 0;
      gap_open[group] = 1'b0;
      pause_end[group] = 0;
      refill_gaps[group] = 0;
      refill_hits[group] = 0;
    end
    short_total = words_of(HOLD_SHORT_LENGTH);
    with_stop = phase < HOLD_PHASES / 2;
    open_window();

    // A word credit comes back in the cycle after the top registers the word, so the credit pulses of
    // the two queues repeat the link's words with a fixed delay
    waited = 0;
    running = 1'b1;
    while (running && waited < HOLD_LIMIT) begin
      wait_cycles(1);
      waited++;
      running = 1'b0;
      for (int group = 0; group < PORTS / 2; group++) begin
        short_port = 2 * group;
        long_port = 2 * group + 1;
        link_word = in_credit[short_port][short_output[group]] | in_credit[long_port][long_output[group]];
        long_ended = packets_out[long_output[group]] != long_packets[group];
        long_packets[group] = packets_out[long_output[group]];

        // Egress pause of the short side, tuned on each wait that ends with a short packet
        if (step[group] <= HOLD_STEADY) begin
          if (gap_open[group] && link_word) begin
            gap_open[group] = 1'b0;
            if (in_credit[short_port][short_output[group]]) begin
              gap = int'(cycle - short_end[group] - 1);
              hold_pause[group] += HOLD_REFILL_GAP - gap;
              if (hold_pause[group] < 0) hold_pause[group] = 0;
              if (hold_pause[group] > HOLD_PAUSE_MAX) hold_pause[group] = HOLD_PAUSE_MAX;
              if (step[group] == HOLD_STEADY) begin
                refill_gaps[group]++;
                if (gap == HOLD_REFILL_GAP) refill_hits[group]++;
              end
            end
          end
          if (in_credit[short_port][short_output[group]]) begin
            short_words[group]++;
            if (short_words[group] % short_total == short_total - HOLD_PAUSE_LEAD) pause_end[group] = cycle + hold_pause[group];
            if (short_words[group] % short_total == 0) begin
              short_end[group] = cycle;
              gap_open[group] = 1'b1;
            end
          end
          ready_held_low[short_output[group]] = cycle < pause_end[group];
        end

        if (link_word) begin
          if (step[group] >= HOLD_STOPPED && step[group] < HOLD_DONE && cycle - last_link_word[group] - 1 > longest_idle[group]) begin
            longest_idle[group] = cycle - last_link_word[group] - 1;
          end
          last_link_word[group] = cycle;
        end

        case (step[group])
          HOLD_AFTER_LONG: begin
            if (long_ended) begin
              steady_short[group] = bytes_from[short_port][short_output[group]];
              steady_long[group] = bytes_from[long_port][long_output[group]];
              step[group] = HOLD_STEADY;
            end
          end
          HOLD_STEADY: begin
            if (long_ended) steady_rounds[group]++;
            if (steady_rounds[group] == HOLD_STEADY_ROUNDS) begin
              steady_short[group] = bytes_from[short_port][short_output[group]] - steady_short[group];
              steady_long[group] = bytes_from[long_port][long_output[group]] - steady_long[group];
              ready_held_low[short_output[group]] = 1'b0;
              step[group] = with_stop ? HOLD_TAIL : HOLD_DONE;
            end
          end
          HOLD_TAIL: begin
            tail = open_packet[short_output[group]];
            if (tail != null && tail.source == short_port && tail.total - open_index[short_output[group]] <= HOLD_STOP_LEFT) begin
              ready_held_low[short_output[group]] = 1'b1;
              stop_cycle[group] = cycle;
              last_long_word[group] = cycle;
              long_words[group] = words_out[long_output[group]];
              step[group] = HOLD_STOPPED;
            end
          end
          HOLD_STOPPED: begin
            if (words_out[long_output[group]] != long_words[group] || cycle - stop_cycle[group] >= HOLD_STOP_CYCLES) begin
              if (cycle - last_long_word[group] - 1 > longest_wait[group]) longest_wait[group] = cycle - last_long_word[group] - 1;
              last_long_word[group] = cycle;
            end
            long_words[group] = words_out[long_output[group]];
            if (cycle - stop_cycle[group] >= HOLD_STOP_CYCLES) begin
              ready_held_low[short_output[group]] = 1'b0;
              step[group] = HOLD_RELEASED;
            end
          end
          HOLD_RELEASED: begin
            if (long_ended) begin
              short_bytes[group] = bytes_from[short_port][short_output[group]];
              long_bytes[group] = bytes_from[long_port][long_output[group]];
              step[group] = HOLD_MEASURE;
            end
          end
          HOLD_MEASURE: begin
            if (long_ended) rounds[group]++;
            if (rounds[group] == HOLD_ROUNDS) begin
              short_bytes[group] = bytes_from[short_port][short_output[group]] - short_bytes[group];
              long_bytes[group] = bytes_from[long_port][long_output[group]] - long_bytes[group];
              step[group] = HOLD_DONE;
            end
          end
          default: ;
        endcase
        if (step[group] != HOLD_DONE) running = 1'b1;
      end
    end
    window_on = 1'b0;

    // The link may still carry the last words of the stopped packet, then idles for its queue, and the
    // long packet's first word then crosses the fabric in at most the latency bound
    wait_bound = HOLD_STOP_LEFT + HOLD_LINK_IDLE + LATENCY_MAX;
    line = "";
    for (int group = 0; group < PORTS / 2; group++) begin
      short_port = 2 * group;
      long_port = 2 * group + 1;
      ready_held_low[short_output[group]] = 1'b0;
      line = {line, group > 0 ? "," : "", $sformatf(" link %0d of row group %0d in%0d %0.1f%% (%0d of %0d waits of %0d)",
                                                  link[group], group, short_port, share(steady_short[group], steady_short[group] + steady_long[group]),
                                                  refill_hits[group], refill_gaps[group], HOLD_REFILL_GAP)};
      if (with_stop) begin
        line = {line, $sformatf(", out%0d stopped, idle %0d, out%0d waited %0d, in%0d %0.1f%%", short_output[group], longest_idle[group],
                                long_output[group], longest_wait[group], short_port, share(short_bytes[group], short_bytes[group] + long_bytes[group]))};
      end
      if (step[group] != HOLD_DONE) begin
        fail($sformatf("hold phase %0d: row group %0d still at step %0d after %0d cycles", phase, group, step[group], waited));
        continue;
      end
      // The rounds begin and end with a long packet, so only short packets are cut at the edges
      check_share($sformatf("in%0d to out%0d (%0d bytes) and in%0d to out%0d (%0d bytes) over %0d rounds with %0d-cycle waits", short_port,
                            short_output[group], HOLD_SHORT_LENGTH, long_port, long_output[group], HOLD_LONG_LENGTH, HOLD_STEADY_ROUNDS,
                            HOLD_REFILL_GAP),
                  steady_short[group], steady_long[group], 8 * words_of(HOLD_SHORT_LENGTH));
      if (refill_hits[group] == 0) begin
        fail($sformatf("hold phase %0d: no wait of link %0d of row group %0d lasted %0d cycles", phase, link[group], group, HOLD_REFILL_GAP));
      end
      if (!with_stop) continue;
      if (longest_idle[group] > HOLD_LINK_IDLE) begin
        fail($sformatf("link %0d of row group %0d idled %0d cycles between words with in%0d and in%0d backlogged, above %0d",
                       link[group], group, longest_idle[group], short_port, long_port, HOLD_LINK_IDLE));
      end
      if (longest_wait[group] > wait_bound) begin
        fail($sformatf("out%0d moved no word for %0d cycles while out%0d was stopped, above %0d",
                       long_output[group], longest_wait[group], short_output[group], wait_bound));
      end

      // A stopped queue is owed nothing once it runs again, so the first round favours the long side
      // and the tolerance is one long packet
      check_share($sformatf("in%0d to out%0d (%0d bytes) and in%0d to out%0d (%0d bytes) after out%0d was stopped", short_port, short_output[group],
                            HOLD_SHORT_LENGTH, long_port, long_output[group], HOLD_LONG_LENGTH, short_output[group]),
                  short_bytes[group], long_bytes[group], 8 * words_of(HOLD_LONG_LENGTH));
    end
    $display("hold phase %0d:%s", phase, line);
    drain();
  endtask

  // Each row group sends 1,017-byte packets from input 2k and 600-byte packets from input 2k+1 to the two
  // outputs of one link, and the output of the 1,017-byte side is stopped with a few words of its packet
  // still queued. Its next packet then waits for a refill that cannot come, so the link may idle for it
  // once, for at most 15 cycles, however many packets of the other side follow. The rotation is that of
  // the hold phases.
  task automatic stop_phase(int phase);
    int     link [PORTS / 2];
    int     short_output [PORTS / 2];
    int     other_output [PORTS / 2];
    bit     stopped [PORTS / 2];
    bit     released [PORTS / 2];
    longint stop_cycle [PORTS / 2];
    longint idle [PORTS / 2];
    longint other_packets [PORTS / 2];
    int     side;
    int     short_port;
    int     other_port;
    int     waited;
    bit     running;
    packet  tail;
    string  line;

    stop_traffic();
    for (int group = 0; group < PORTS / 2; group++) begin
      link[group] = (group + phase) % 4;
      side = (phase / 4 + group) % 2;
      short_output[group] = 2 * link[group] + side;
      other_output[group] = 2 * link[group] + 1 - side;
      set_traffic(8'(1 << (2 * group)), 8'(1 << short_output[group]), LENGTH_FIXED, HOLD_SHORT_LENGTH, 1'b0);
      set_traffic(8'(2 << (2 * group)), 8'(1 << other_output[group]), LENGTH_FIXED, STOP_OTHER_LENGTH, 1'b0);
      stopped[group] = 1'b0;
      released[group] = 1'b0;
      idle[group] = 0;
    end

    // Link words are seen as their credit pulses, as in the hold phases
    waited = 0;
    running = 1'b1;
    while (running && waited < HOLD_LIMIT) begin
      wait_cycles(1);
      waited++;
      running = 1'b0;
      for (int group = 0; group < PORTS / 2; group++) begin
        short_port = 2 * group;
        other_port = 2 * group + 1;
        if (!stopped[group]) begin
          tail = open_packet[short_output[group]];
          if (tail != null && tail.source == short_port && tail.total - open_index[short_output[group]] <= HOLD_STOP_LEFT) begin
            ready_held_low[short_output[group]] = 1'b1;
            stop_cycle[group] = cycle;
            other_packets[group] = packets_out[other_output[group]];
            stopped[group] = 1'b1;
          end
        end else if (!released[group]) begin
          if (!in_credit[short_port][short_output[group]] && !in_credit[other_port][other_output[group]]) idle[group]++;
          if (cycle - stop_cycle[group] >= STOP_WINDOW) begin
            ready_held_low[short_output[group]] = 1'b0;
            other_packets[group] = packets_out[other_output[group]] - other_packets[group];
            released[group] = 1'b1;
          end
        end
        if (!released[group]) running = 1'b1;
      end
    end

    line = "";
    for (int group = 0; group < PORTS / 2; group++) begin
      ready_held_low[short_output[group]] = 1'b0;
      line = {line, group > 0 ? "," : "", $sformatf(" link %0d of row group %0d out%0d stopped, idle %0d, out%0d %0d packets",
                                                  link[group], group, short_output[group], idle[group], other_output[group], other_packets[group])};
      if (!released[group]) begin
        fail($sformatf("stop phase %0d: row group %0d never stopped out%0d", phase, group, short_output[group]));
      end else if (idle[group] > HOLD_LINK_IDLE) begin
        fail($sformatf("link %0d of row group %0d idled %0d cycles in %0d while out%0d was stopped and in%0d backlogged, above %0d",
                       link[group], group, idle[group], STOP_WINDOW, short_output[group], 2 * group + 1, HOLD_LINK_IDLE));
      end
    end
    $display("stop phase %0d:%s", phase, line);
    drain();
  endtask

  task automatic test_ready();
    int choices[5] = '{150, 500, 800, 950, 1000};
    scratch_writes = 1'b1;

    // Senders pause inside packets too, so a link often catches up with its queue in mid-packet
    set_traffic(8'hFF, 8'hFF, LENGTH_SOME_LONG, MIN_LENGTH, 1'b0, 20, 0, 150);
    for (int phase = 0; phase < 10; phase++) begin
      for (int port = 0; port < PORTS; port++) ready_permille[port] = choices[(phase + port) % 5];
      wait_cycles(500);
    end

    // Minimum-size packets, so that ready often falls with a header in flight
    set_traffic(8'hFF, 8'hFF, LENGTH_FIXED);
    for (int phase = 0; phase < 3; phase++) begin
      for (int port = 0; port < PORTS; port++) ready_permille[port] = choices[(phase + port) % 3];
      wait_cycles(400);
    end
    set_traffic(8'hFF, 8'hFF, LENGTH_SOME_LONG, MIN_LENGTH, 1'b0, 20);

    // One output stopped until its queues fill: credit must stop at the top queue's size
    for (int port = 0; port < PORTS; port++) ready_permille[port] = 700;
    ready_held_low[3] = 1'b1;
    wait_cycles(1500);
    for (int group = 0; group < PORTS / 2; group++) begin
      $display("ready: row group %0d holds %0d words toward the stopped out3", group,
               credit_group[group][3] - 2 * QUEUE_WORDS - dropped_group[group][3] - delivered_group[group][3]);
    end
    ready_held_low[3] = 1'b0;
    wait_cycles(1000);
    for (int port = 0; port < PORTS; port++) ready_permille[port] = 1000;
    drain(40000);
    check_credit_returned();

    // Configuration packets queued behind data: each input sends two data packets and then a configuration
    // packet to one output while every output is stopped. Ready then toggles, mostly low, so that the egress
    // stage still holds data words when each configuration header reaches it.
    for (int round = 0; round < 4; round++) config_behind_data(round);
    for (int port = 0; port < PORTS; port++) ready_permille[port] = 1000;
    drain();
    check_credit_returned();
  endtask

  task automatic config_behind_data(int round);
    packet answers[$];
    packet pk;
    int output_port;
    for (int port = 0; port < PORTS; port++) ready_held_low[port] = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      output_port = (port + round) % PORTS;
      repeat (2) send(data_packet(port, output_port, MIN_LENGTH + int'($urandom % 200)));
      pk = random_config(port, output_port);
      answers.push_back(pk);
      send(pk);
    end
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      ready_permille[port] = 150 + 100 * ((port + round) % 4);
      ready_held_low[port] = 1'b0;
    end
    foreach (answers[index]) wait_left(answers[index]);
  endtask

  // VECTORS FROM THE REFERENCE MODEL
  packet first_checked[$];
  packet case_list[$];
  int    case_counts [PORTS][3];

  function automatic void read_cases(string path);
    int fd;
    int code;
    int port;
    int count;
    int bytes;
    int egress;
    int total;
    int out_bytes;
    int error;
    int stored;
    int dropped;
    int kind;
    int value;
    string tag;
    string rest;
    logic [63:0] word;
    packet pk;
    case_list.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      return;
    end
    forever begin
      code = $fscanf(fd, " %s", tag);
      if (code != 1 || tag == "E") break;
      if (tag == "#") begin
        code = $fgets(rest, fd);
      end else if (tag == "P") begin
        code = $fscanf(fd, " %d %d %d", port, count, bytes);
        pk = new(port);
        for (int index = 0; index < count; index++) begin
          code = $fscanf(fd, " w %h", word);
          pk.words.push_back(word);
        end
        pk.bytes = bytes;
        pk.classify();
      end else if (tag == "O") begin
        code = $fscanf(fd, " %d %d %d %d %d %d", egress, total, out_bytes, error, stored, dropped);
        for (int index = 0; index < total; index++) begin
          code = $fscanf(fd, " x %h", word);
          pk.file_words.push_back(word);
        end
        if ((egress == PORTS ? -1 : egress) != pk.egress || total != pk.total || error != pk.error
            || stored != pk.stored || dropped != pk.dropped || (total > 0 && out_bytes != pk.out_bytes)) begin
          fail($sformatf("%s: packet %016h from in%0d: reference model gives egress %0d, %0d words, bytes %0d, error %0d, credit %0d+%0d; bench rules %0d, %0d, %0d, %0d, %0d+%0d",
                         path, pk.words[0], pk.source, egress, total, out_bytes, error, stored, dropped,
                         pk.egress, pk.total, pk.out_bytes, pk.error, pk.stored, pk.dropped));
        end
        if (!pk.is_config && total == pk.total) begin
          foreach (pk.forwarded[index]) begin
            if (pk.forwarded[index] !== pk.file_words[index]) begin
              fail($sformatf("%s: packet %016h from in%0d word %0d: reference model %016h, bench rules %016h",
                             path, pk.words[0], pk.source, index, pk.file_words[index], pk.forwarded[index]));
            end
          end
        end
        case_list.push_back(pk);
      end else if (tag == "C") begin
        code = $fscanf(fd, " %d %d %d", port, kind, value);
        case_counts[port][kind] = value;
      end else begin
        fail($sformatf("%s: unexpected record %s", path, tag));
        break;
      end
    end
    $fclose(fd);
    if (case_list.size() == 0) fail({"no packets in ", path});
  endfunction

  // Read every error counter in one packet; the scoreboard checks the answer against its own count,
  // and compare also checks it against case_counts
  task automatic check_error_counters(bit compare = 1'b1);
    logic [63:0] commands[$];
    packet pk;
    int want;
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < 3; kind++) commands.push_back(command(error_address(port, kind)));
    end
    pk = config_packet(0, 6, commands);
    send_and_wait(pk);
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < 3; kind++) begin
        want = case_counts[port][kind];
        if (compare && (pk.observed.size() != pk.total || pk.observed[1 + 3 * port + kind][31:0] !== 32'(want))) begin
          fail($sformatf("error count of in%0d kind %0d is %0d, the reference model gives %0d", port, kind,
                         pk.observed.size() == pk.total ? pk.observed[1 + 3 * port + kind][31:0] : 0, want));
        end
      end
    end
  endtask

  task automatic test_malformed();
    packet pk;
    set_traffic(8'hFF, 8'hFF, LENGTH_SHORT, MIN_LENGTH, 1'b0);
    wait_cycles(1500);
    drain();

    read_cases("tests/cases/malformed.txt");
    foreach (case_list[index]) send(case_list[index]);
    drain();
    check_credit_returned();

    // A dropped packet on an idle queue returns its credit within DROP_DELAY cycles of its last word
    pk = new(3);
    pk.words.push_back(make_header(11, 9216, 0, 3, serial[3]));
    repeat (19) pk.words.push_back(random_word());
    pk.classify();
    pk.idle_drop = 1'b1;
    send(pk);
    while (offers[3].size() > 0 || current[3] != null) wait_cycles(1);
    wait_cycles(40);
    case_counts[3][KIND_DROPPED]++;
    check_error_counters();

    // Every queue of every input: a dropped packet while the queue is idle, whose credit must all be back
    // within DROP_DELAY cycles, then one right behind a packet to the same queue, so that the returns of
    // dropped and stored words meet on one credit bit
    for (int round = 0; round < PORTS; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        pk = dropped_packet(port, (port + round) % PORTS, 1 + int'($urandom % 12));
        pk.idle_drop = 1'b1;
        send(pk);
      end
      while (!senders_idle()) wait_cycles(1);
      wait_cycles(DROP_DELAY + 2);
      for (int port = 0; port < PORTS; port++) begin
        send(data_packet(port, (port + round) % PORTS, MIN_LENGTH + int'($urandom % 300)));
        send(dropped_packet(port, (port + round) % PORTS, 1 + int'($urandom % 12)));
        case_counts[port][KIND_DROPPED] += 2;
      end
      drain(5000);
    end
    check_credit_returned();
    wait_cycles(40);
    check_error_counters();

    // A one-word packet, which the fabric completes with filler, and one or ten one-word dropped packets on
    // the same queue, in either order and 0 to 7 cycles apart. In some cycle the return of a stored word or
    // descriptor meets that of a dropped one on one credit bit. Where both inputs of a row group use one
    // link, one of them starts late, inside its run of drops, where credit is already waiting.
    for (int step = 0; step < 32; step++) begin
      coincide(step % 8, step / 16, (step / 8) % 2 ? 10 : 1, (step + 1) % PORTS);
    end
    check_credit_returned();
    wait_cycles(40);
    check_error_counters();

    // Drops straight behind a one-word packet on every queue of every input
    for (int shift = 0; shift < PORTS; shift++) drops_behind(shift, 12);
    check_credit_returned();
    wait_cycles(40);
    check_error_counters();

    // Every descriptor of every queue in use: packets cut short after a few words while the outputs stop
    for (int port = 0; port < PORTS; port++) ready_held_low[port] = 1'b1;
    set_traffic(8'hFF, 8'hFF, LENGTH_EARLY_LAST, MIN_LENGTH, 1'b0);
    wait_cycles(400);
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < PORTS; queue++) begin
        if (desc_credit[port][queue] != 0) fail($sformatf("in%0d has %0d descriptor credits toward a stopped out%0d, expected none",
                                                          port, desc_credit[port][queue], queue));
      end
    end
    stop_traffic();
    for (int port = 0; port < PORTS; port++) ready_held_low[port] = 1'b0;
    drain();
    wait_cycles(40);
    check_error_counters(1'b0);

    // Early last past word 1024 on every link of every partition
    for (int port = 0; port < PORTS; port++) begin
      for (int link = 0; link < 2; link++) begin
        pk = data_packet(port, 2 * (link + 2 * (port % 2)) + (port / 2) % 2, MAX_LENGTH);
        while (pk.words.size() > 1030) pk.words.pop_back();
        pk.classify();
        send(pk);
      end
    end
    drain();
    wait_cycles(40);
    check_error_counters(1'b0);

    // Malformed packets of every kind among traffic on every queue, with pauses inside packets
    set_traffic(8'hFF, 8'hFF, LENGTH_SHORT, MIN_LENGTH, 1'b0, 0, 150, 100);
    wait_cycles(1500);
    drain();
    wait_cycles(40);
    check_error_counters(1'b0);

    set_traffic(8'hFF, 8'hFF, LENGTH_SHORT, MIN_LENGTH, 1'b0);
    open_window();
    wait_cycles(1500);
    window_on = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (moved[port] == 0) fail($sformatf("out%0d moved nothing after the malformed packets", port));
    end
    drain();
    check_credit_returned();
  endtask

  // On every input at once: a one-word packet to queue shift + input, and drops one-word dropped packets
  // on the same queue, gap cycles after it or before it
  task automatic coincide(int gap, bit drops_first, int drops, int shift);
    packet short_packet [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      short_packet[port] = data_packet(port, (port + shift) % PORTS, MIN_LENGTH);
      while (short_packet[port].words.size() > 1) short_packet[port].words.pop_back();
      short_packet[port].classify();
      case_counts[port][KIND_SHORT]++;
      case_counts[port][KIND_DROPPED] += drops;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (drops_first) repeat (drops) send(dropped_packet(port, (port + shift) % PORTS, 1));
      else send(short_packet[port]);
    end
    while (!senders_idle()) wait_cycles(1);
    wait_cycles(gap);
    for (int port = 0; port < PORTS; port++) begin
      if (drops_first) send(short_packet[port]);
      else repeat (drops) send(dropped_packet(port, (port + shift) % PORTS, 1));
    end
    drain(2000);
  endtask

  // On every input at once: a one-word packet to queue shift + input, with drops one-word dropped packets
  // on the same queue right behind it. Its descriptor returns when it starts on its link, inside the run
  // of returns for the drops, so that two returns meet on one credit bit that already has credit waiting.
  task automatic drops_behind(int shift, int drops);
    packet short_packet;
    for (int port = 0; port < PORTS; port++) begin
      short_packet = data_packet(port, (port + shift) % PORTS, MIN_LENGTH);
      while (short_packet.words.size() > 1) short_packet.words.pop_back();
      short_packet.classify();
      send(short_packet);
      repeat (drops) send(dropped_packet(port, (port + shift) % PORTS, 1));
      case_counts[port][KIND_SHORT]++;
      case_counts[port][KIND_DROPPED] += drops;
    end
    drain(2000);
  endtask

  task automatic wait_left(packet pk, int limit = 5000);
    int waited = 0;
    while (pk.last_out == 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("packet %016h from in%0d did not leave within %0d cycles", pk.words[0], pk.source, limit));
  endtask

  task automatic test_config();
    logic [63:0] commands[$];
    packet busy;
    packet early;
    packet middle;
    packet late;
    packet write;
    packet pk;
    logic [31:0] value;
    wait_cycles(50);

    // Vectors from the reference model, one at a time from reset
    read_cases("tests/cases/config.txt");
    foreach (case_list[index]) begin
      send_and_wait(case_list[index]);
      wait_cycles(20);
    end
    check_error_counters();

    // Three packets wait while the unit is busy for out3: round robin serves out5, out1, out2
    repeat (250) commands.push_back(command(ADDRESS_ID));
    busy = config_packet(0, 3, commands);
    send(busy);
    while (busy.header_in == 0) wait_cycles(1);
    wait_cycles(20);
    commands.delete();
    commands = '{command(ADDRESS_SCRATCH, 32'h5555_0005, 1'b1), command(ADDRESS_SCRATCH), command(ADDRESS_ID),
                 command(ADDRESS_ID), command(ADDRESS_ID), command(ADDRESS_ID), command(ADDRESS_ID), command(ADDRESS_ID)};
    late = config_packet(4, 5, commands);
    commands[0] = command(ADDRESS_SCRATCH, 32'h2222_0002, 1'b1);
    middle = config_packet(6, 2, commands);
    commands[0] = command(ADDRESS_SCRATCH, 32'h1111_0001, 1'b1);
    early = config_packet(3, 1, commands);
    send(late);
    send(middle);
    send(early);
    wait_left(busy);
    wait_left(late);
    wait_left(middle);
    wait_left(early);
    $display("config: unit busy for out3 from %0d to %0d; answers for out1 at %0d, out2 at %0d, out5 at %0d",
             busy.header_out, busy.last_out, early.header_out, middle.header_out, late.header_out);
    if (!(early.header_in < busy.last_out && middle.header_in < busy.last_out && late.header_in < busy.last_out)) begin
      fail("the three packets did not meet at the busy unit");
    end
    if (!(busy.header_out < late.header_out && late.header_out < early.header_out && early.header_out < middle.header_out)) begin
      fail("waiting configuration packets were not served in round robin from out3");
    end

    // An error count written while errors of that kind arrive
    for (int index = 0; index < 120; index++) begin
      pk = new(3);
      pk.words.push_back(make_header(10, MIN_LENGTH, 0, 3, serial[3]));
      pk.classify();
      send(pk);
    end
    wait_cycles(60);
    commands.delete();
    commands = '{command(error_address(3, KIND_DROPPED), 32'h0000_1000, 1'b1), command(error_address(3, KIND_DROPPED)),
                 command(ADDRESS_ID), command(ADDRESS_ID), command(ADDRESS_ID), command(error_address(3, KIND_DROPPED)),
                 command(ADDRESS_ID), command(ADDRESS_ID)};
    write = config_packet(0, 4, commands);
    send_and_wait(write);
    while (offers[3].size() > 0 || current[3] != null) wait_cycles(1);
    wait_cycles(40);
    access(error_address(3, KIND_DROPPED), 0, 1'b0, 4, value);
    $display("config: count written to 1000 in a stream of errors: read %0h after the write, %0h at the end",
             write.observed[2][31:0], value);
    if (value < 32'h1000 || value > 32'h1000 + 120) fail($sformatf("error count %0h after a write of 1000 and 120 errors", value));

    // Every error count stops at FFFF: each is set to FFFE, and each input then shows every kind of error
    // twice or three times
    commands.delete();
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < 3; kind++) commands.push_back(command(error_address(port, kind), 32'h0000_FFFE, 1'b1));
    end
    send_and_wait(config_packet(0, 3, commands));
    for (int port = 0; port < PORTS; port++) begin
      repeat (2 + $urandom % 2) begin
        send(dropped_packet(port, int'($urandom % PORTS), 1 + int'($urandom % 4)));
        pk = data_packet(port, int'($urandom % PORTS), MIN_LENGTH + int'($urandom % 100));
        pk.words = pk.words[0:$urandom % 6];
        pk.classify();
        send(pk);
        pk = data_packet(port, int'($urandom % PORTS), MIN_LENGTH + int'($urandom % 100));
        pk.bytes = (pk.bytes + 1 + int'($urandom % 7)) % 8;
        pk.classify();
        send(pk);
      end
      for (int kind = 0; kind < 3; kind++) case_counts[port][kind] = COUNT_MAX;
    end
    drain();
    wait_cycles(40);
    check_error_counters();

    // Configuration packets among traffic
    scratch_writes = 1'b1;
    set_traffic(8'hFF, 8'hFF, LENGTH_SHORT, MIN_LENGTH, 1'b1, 50);
    wait_cycles(2500);
    drain();
    check_credit_returned();

    config_flood();
  endtask

  // Reads whose answers the register model knows, for the flood
  function automatic packet flood_packet(int port, int reply, int count);
    logic [63:0] commands[$];
    logic [15:0] choices[4] = '{ADDRESS_ID, ADDRESS_SCRATCH, ADDRESS_PARAMETERS, error_address(port, KIND_DROPPED)};
    for (int index = 0; index < count; index++) commands.push_back(command(choices[$urandom % 4]));
    return config_packet(port, reply, commands);
  endfunction

  // Inputs 0 to 5 keep two configuration packets each queued for out2, so out2 always holds another one when the
  // unit frees. In the middle of it in7 sends one configuration packet answered on out4, behind in6's data to
  // out4. The unit serves one packet at a time and turns to the waiting outputs in round robin, so an output
  // with a configuration packet at its head waits for at most seven packets, one of each other output. Each
  // lasts no longer than the longest answer of the flood, from its header out to its last word, plus the turn
  // between two packets.
  task automatic config_flood();
    packet       lone;
    packet       pk;
    packet       flood[$];
    logic [63:0] commands[$];
    int          watched[2] = '{2, 4};
    longint      seen_words [PORTS];
    longint      seen_cycle [PORTS];
    longint      gap_most [PORTS];
    longint      turns [$];
    longint      service_most;
    longint      turn_most;
    longint      bound;
    longint      flood_end;
    int          waiting;

    for (int port = 0; port < PORTS; port++) begin
      seen_words[port] = words_out[port];
      seen_cycle[port] = cycle;
      gap_most[port] = 0;
    end
    for (int step = 0; step < CONFIG_FLOOD_LEAD + CONFIG_FLOOD_CYCLES; step++) begin
      for (int port = 0; port < 6; port++) begin
        while (offers[port].size() < 2) begin
          pk = flood_packet(port, 2, 40 + int'($urandom % 80));
          flood.push_back(pk);
          send(pk);
        end
      end
      while (offers[6].size() < 2) send(data_packet(6, 4, MIN_LENGTH + int'($urandom % 200)));
      if (step == CONFIG_FLOOD_LEAD) begin
        repeat (8) commands.push_back(command(ADDRESS_ID));
        lone = config_packet(7, 4, commands);
        send(lone);
      end
      wait_cycles(1);

      foreach (watched[index]) begin
        int port = watched[index];
        waiting = 0;
        for (int source = 0; source < PORTS; source++) waiting += expected[source][port].size();
        if (words_out[port] != seen_words[port] || waiting == 0) begin
          seen_words[port] = words_out[port];
          seen_cycle[port] = cycle;
        end else if (cycle - seen_cycle[port] > gap_most[port]) begin
          gap_most[port] = cycle - seen_cycle[port];
        end
      end
    end
    flood_end = cycle;
    for (int port = 0; port < 6; port++) offers[port].delete();
    offers[6].delete();
    wait_left(lone, 40000);
    drain(40000);
    check_credit_returned();

    // Bound from the flood's own answers on out2
    service_most = 0;
    turn_most = 0;
    foreach (flood[index]) begin
      if (flood[index].last_out != 0 && flood[index].last_out - flood[index].header_out > service_most) begin
        service_most = flood[index].last_out - flood[index].header_out;
      end
      if (flood[index].header_out != 0) turns.push_back(flood[index].header_out);
    end
    turns.sort();
    for (int index = 1; index < turns.size(); index++) begin
      if (turns[index] - turns[index - 1] > turn_most) turn_most = turns[index] - turns[index - 1];
    end
    bound = 7 * (service_most + CONFIG_TURN) + LATENCY_MAX;
    $display("config flood: answers on out2 take at most %0d cycles, %0d between headers; bound %0d; longest stop out2 %0d, out4 %0d; in7's answer left out4 at %0d, flood ended at %0d",
             service_most, turn_most, bound, gap_most[2], gap_most[4], lone.header_out, flood_end);
    foreach (watched[index]) begin
      int port = watched[index];
      if (gap_most[port] > bound) begin
        fail($sformatf("out%0d moved no word for %0d cycles while it held packets in the configuration flood, bound %0d", port, gap_most[port], bound));
      end
    end
    if (lone.header_out == 0 || lone.header_out > flood_end) begin
      fail($sformatf("in7's configuration packet for out4 was answered at cycle %0d, after the flood for out2 ended at %0d", lone.header_out, flood_end));
    end
  endtask

  task automatic wait_mid_packet(int port, int words, int limit = 20000);
    int waited = 0;
    while (!(current[port] != null && started[port] && next_index[port] > words && next_index[port] < current[port].words.size() - 2)
           && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("in%0d never got %0d words into a packet", port, words));
  endtask

  // Every sender had a packet waiting, so its first header went in at the first edge its credit allowed
  task automatic check_first_headers(logic [7:0] ports);
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) continue;
      if (first_packet[port] == null || first_packet[port].header_in != first_allowed[port] + 1) begin
        fail($sformatf("in%0d: credit allowed a header at cycle %0d, and the first header went in at %0d", port, first_allowed[port],
                       first_packet[port] == null ? 0 : first_packet[port].header_in));
      end
      first_checked.push_back(first_packet[port]);
    end
  endtask

  task automatic test_reset();
    logic [3:0]  unused_codes[3] = '{4'b0000, 4'b0101, 4'b1011};
    logic [31:0] value;
    logic [63:0] captured;
    int          falls;
    int          waited;
    int          rise;
    set_traffic(8'hFF, 8'hFF, LENGTH_SOME_LONG, MIN_LENGTH, 1'b0, 20);
    access(ADDRESS_SCRATCH, 32'hDEAD_BEEF, 1'b1, 2, value);
    tap_ir(IR_BYPASS);
    wait_cycles(500);

    // rst_n alone with senders mid-packet, and in5 released after the grant would have ended
    wait_mid_packet(2, 2);
    $display("reset: rst_n falls at cycle %0d with in2 at word %0d of %0d", cycle, next_index[2], current[2].words.size());
    generate_on[5] = 1'b0;
    pulse_rst_n(6, 5);
    wait_cycles(150);
    check_first_headers(8'b1101_1111);
    sender_ready[5] = 1'b1;
    wait_cycles(100);
    for (int queue = 0; queue < PORTS; queue++) begin
      if (word_credit[5][queue] != QUEUE_WORDS || desc_credit[5][queue] != DESC_ENTRIES) begin
        fail($sformatf("in5 released late holds %0d word and %0d descriptor credits toward out%0d, expected %0d and %0d",
                       word_credit[5][queue], desc_credit[5][queue], queue, QUEUE_WORDS, DESC_ENTRIES));
      end
    end
    generate_on[5] = 1'b1;

    // The TAP kept its instruction through rst_n
    tap(u_tap.REQUEST_DR, 64'hA5, 8, captured);
    if (captured[7:0] !== 8'h4A) fail($sformatf("BYPASS after rst_n shifted %02h out for A5 in, expected 4A", captured[7:0]));
    foreach (unused_codes[index]) begin
      tap_ir(unused_codes[index]);
      tap(u_tap.REQUEST_DR, 64'h3C, 8, captured);
      if (captured[7:0] !== 8'h78) fail($sformatf("instruction %b shifted %02h out for 3C in, expected BYPASS to give 78", unused_codes[index], captured[7:0]));
    end

    // Scans that pause in mid-shift and before the update, and updates that follow a capture directly
    tap_ir(IR_IDCODE, 4, 1);
    tap(u_tap.REQUEST_DR, 64'd0, 32, captured, 12);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE read through Pause-DR gave %08h, expected %08h", captured[31:0], IDCODE));
    tap_ir(IR_MBIST_CTRL, 4, 3);
    tap(u_tap.REQUEST_DR, 64'd0, 0, captured);
    tap(u_tap.REQUEST_DR, 64'(ctrl_written), 2, captured, 1);
    if (captured[1:0] !== ctrl_written) begin
      fail($sformatf("MBIST_CTRL captured %b after an update with no shift, expected %b as last written", captured[1:0], ctrl_written));
    end
    tap_ir(4'b0000, 0);
    tap(u_tap.REQUEST_DR, 64'h96, 8, captured);
    if (captured[7:0] !== 8'h2C) fail($sformatf("an instruction update with no shift gave %02h out for 96 in, expected BYPASS to give 2C", captured[7:0]));
    access(ADDRESS_SCRATCH, 0, 1'b0, 2, value);
    if (value !== 0) fail($sformatf("SCRATCH is %08h after rst_n, expected 0", value));
    wait_cycles(500);

    // rst_n alone while in2 is deep in a long packet
    offers[2].push_back(data_packet(2, 4, MAX_LENGTH));
    wait_mid_packet(2, 100);
    $display("reset: rst_n falls at cycle %0d with in2 at word %0d of %0d", cycle, next_index[2], current[2].words.size());
    pulse_rst_n(3);
    wait_cycles(200);
    check_first_headers(8'hFF);
    wait_cycles(800);

    // trst_n alone: traffic and registers go on, and IDCODE is read in the first tck cycle after it
    access(ADDRESS_SCRATCH, 32'h600D_0001, 1'b1, 5, value);
    falls = ready_falls;
    tap_reset_and_idcode();
    wait_cycles(500);
    if (ready_falls != falls || fabric_ready !== 1'b1) fail("fabric_ready fell on trst_n alone");
    access(ADDRESS_SCRATCH, 0, 1'b0, 5, value);
    if (value !== 32'h600D_0001) fail($sformatf("SCRATCH is %08h after trst_n alone, expected 600D0001", value));

    // A rst_n pulse between two clock edges is a reset too, because rst_n asserts asynchronously
    @(negedge clk);
    reset_window = 1'b1;
    #(period_ns / 10.0);
    rst_n = 1'b0;
    #(period_ns / 5.0);
    rst_n = 1'b1;
    wait_ready(1'b0, 20, waited);
    if (fabric_ready !== 1'b0 || waited > 4) fail($sformatf("fabric_ready fell %0d cycles after a short rst_n pulse, expected within 4", waited));
    wait_ready(1'b1, 40, rise);
    if (fabric_ready !== 1'b1 || waited + rise < 3 || waited + rise > 8) begin
      fail($sformatf("fabric_ready rose %0d cycles after a short rst_n pulse, expected 3 to 8", waited + rise));
    end
    access(ADDRESS_SCRATCH, 0, 1'b0, 5, value);
    if (value !== 0) fail($sformatf("SCRATCH is %08h after a short rst_n pulse, expected 0", value));
    wait_cycles(300);
    drain(40000);
    check_credit_returned();

    // BIST select cut short by trst_n, from before the first clk edge to four cycles after the setting
    // tck edge, in quarter-cycle steps so that trst_n falls in every quarter of a clk cycle
    for (int step = 0; step < 16; step++) cut_select(period_ns * (0.1 + 0.25 * step), 32'h5E1E_C700 + 32'(step));

    foreach (first_checked[index]) begin
      if (first_checked[index] != null && first_checked[index].egress >= 0 && first_checked[index].last_out == 0) begin
        fail($sformatf("the first packet from in%0d after a reset never left", first_checked[index].source));
      end
    end

    runt_error_count();
    single_edge_reset();
  endtask

  // A 100 ps rst_n pulse 600 ps before an edge, which no edge sees low, then a one-word packet with dest 12 on
  // in2 at the next edge while fabric_ready is still high. The reset drops the packet and clears the counters,
  // so its error must not be counted after the restart.
  task automatic runt_error_count();
    packet       pk;
    logic [31:0] value;
    int          waited;
    int          rise;
    wait_cycles(100);
    pk = new(2);
    pk.words.push_back(make_header(12, MIN_LENGTH, 0, 2, serial[2]));
    serial[2]++;
    pk.classify();

    @(posedge clk);
    #(period_ns * 0.4);
    reset_window = 1'b1;
    rst_n = 1'b0;
    #(period_ns * 0.1);
    rst_n = 1'b1;
    send(pk);
    wait_ready(1'b0, 20, waited);
    if (fabric_ready !== 1'b0 || waited > 4) fail($sformatf("fabric_ready fell %0d cycles after a 100 ps rst_n pulse, expected within 4", waited));
    if (pk.header_in == 0) fail("in2's packet with dest 12 was not taken before fabric_ready fell");
    wait_ready(1'b1, 40, rise);
    if (fabric_ready !== 1'b1 || waited + rise < 3 || waited + rise > 8) begin
      fail($sformatf("fabric_ready rose %0d cycles after a 100 ps rst_n pulse, expected 3 to 8", waited + rise));
    end

    wait_cycles(40);
    access(error_address(2, KIND_DROPPED), 0, 1'b0, 5, value);
    $display("reset: in2 kind 0 error count %0d after a 100 ps rst_n pulse that dropped its packet", value);
    if (value !== 0) fail($sformatf("ERROR_COUNT of in2 kind 0 reads %0d after the 100 ps rst_n pulse that dropped in2's packet, expected 0", value));
  endtask

  // The synchronized reset low at one edge only, as after a runt that clears only the synchronizer's second
  // stage. test_mode hands rst_n straight through the synchronizer, so raising it for the second edge of a
  // short pulse gives that case at the ports. The reset must still lower fabric_ready and restart the core as
  // after rst_n, and the credit grant must not come twice, which sample_credit checks against each queue's 64
  // words.
  task automatic single_edge_reset();
    logic [31:0] value;
    int          waited;
    int          rise;
    set_traffic(8'hFF, 8'hFF, LENGTH_SHORT, MIN_LENGTH, 1'b0, 20);
    access(ADDRESS_SCRATCH, 32'h0E06_E001, 1'b1, 6, value);
    wait_cycles(300);

    reset_window = 1'b1;
    #(period_ns / 10.0);
    rst_n = 1'b0;
    #(period_ns / 5.0);
    rst_n = 1'b1;
    wait_cycles(1);
    test_mode = 1'b1;
    wait_cycles(1);
    test_mode = 1'b0;
    wait_ready(1'b0, 2, waited);
    if (fabric_ready !== 1'b0) begin
      fail("fabric_ready stayed high after a reset that the synchronizer held low at one clk edge, expected to fall within 4 cycles");
    end else begin
      wait_ready(1'b1, 40, rise);
      if (fabric_ready !== 1'b1 || 2 + waited + rise < 3 || 2 + waited + rise > 8) begin
        fail($sformatf("fabric_ready rose %0d cycles after a reset held low at one clk edge, expected 3 to 8", 2 + waited + rise));
      end
    end

    wait_cycles(150);
    check_first_headers(8'hFF);
    access(ADDRESS_SCRATCH, 0, 1'b0, 6, value);
    if (value !== 0) fail($sformatf("SCRATCH is %08h after a reset held low at one clk edge, expected 0", value));
    drain();
    check_credit_returned();
  endtask

  // Select and its clear reach clk through two synchronizer flops, up to three cycles after the tck edge
  // or trst_n, and ready then falls and rises as for rst_n: within 7 cycles of the setting edge, and 3 to
  // 11 cycles after trst_n. A select shorter than one and a half cycles may be missed, and the core then
  // goes on untouched.
  task automatic cut_select(real delay, logic [31:0] mark);
    logic [63:0] captured;
    logic [31:0] value;
    int          falls;
    bit          restarted;
    real         fall_cycles;
    real         rise_cycles;
    set_traffic(8'hFF, 8'hFF, LENGTH_SHORT, MIN_LENGTH, 1'b0, 20);
    access(ADDRESS_SCRATCH, mark, 1'b1, 3, value);
    tap_ir(IR_MBIST_CTRL);
    falls = ready_falls;
    reset_window = 1'b1;
    u_tap.cut_delay = delay;
    tap(u_tap.REQUEST_CUT, 64'd1, 2, captured);
    if (captured[1:0] !== ctrl_written) fail($sformatf("MBIST_CTRL captured %b, expected %b as last written", captured[1:0], ctrl_written));
    ctrl_written = 2'b00;
    wait_cycles(20);
    reset_window = 1'b0;

    // Ready
    restarted = ready_falls != falls;
    fall_cycles = (ready_fall_time - u_tap.load_time) / period_ns;
    rise_cycles = (ready_rise_time - u_tap.cut_time) / period_ns;
    $display("reset: trst_n %0.2f ns after select was set at %0.1f ns, fabric_ready fell %0d times", delay, u_tap.load_time, ready_falls - falls);
    if (ready_falls - falls > 1) begin
      fail($sformatf("fabric_ready fell %0d times for one BIST select cut short by trst_n", ready_falls - falls));
    end else if (!restarted && delay >= 1.5 * period_ns) begin
      fail($sformatf("fabric_ready stayed high when trst_n cleared BIST select %0.2f ns after the tck edge that set it", delay));
    end else if (restarted) begin
      if (fall_cycles > 7.0) fail($sformatf("fabric_ready fell %0.1f cycles after the tck edge that set BIST select, expected within 7", fall_cycles));
      if (fabric_ready !== 1'b1 || rise_cycles < 3.0 || rise_cycles > 11.0) begin
        fail($sformatf("fabric_ready rose %0.1f cycles after trst_n cleared BIST select, expected 3 to 11", rise_cycles));
      end
    end

    // Restart as after rst_n, or no trace of select at all
    wait_cycles(150);
    if (restarted) check_first_headers(8'hFF);
    access(ADDRESS_SCRATCH, 0, 1'b0, 3, value);
    if (value !== (restarted ? 32'd0 : mark)) begin
      fail($sformatf("SCRATCH is %08h after BIST select was cut short %s, expected %08h", value,
                     restarted ? "and the core restarted" : "with no restart", restarted ? 32'd0 : mark));
    end
    drain();
    check_credit_returned();
  endtask

  task automatic enter_mbist();
    int waited;
    reset_window = 1'b1;
    tap_write_ctrl(2'b01);
    wait_ready(1'b0, 400, waited);
    if (fabric_ready !== 1'b0) fail("fabric_ready stayed high with BIST select set");
  endtask

  task automatic leave_mbist();
    int waited;
    tap_write_ctrl(2'b00);
    wait_ready(1'b1, 400, waited);
    if (fabric_ready !== 1'b1) fail("fabric_ready stayed low after BIST select was cleared");
  endtask

  task automatic check_mbist(logic [9:0] status, logic [4:0] want_fail);
    if (status[4:0] !== 5'b11111 || status[9:5] !== want_fail) begin
      fail($sformatf("MBIST_STATUS done %b fail %b, expected done 11111 fail %b", status[4:0], status[9:5], want_fail));
    end
  endtask

  task automatic test_mbist();
    string       fault;
    int          fault_group;
    logic [4:0]  want_fail;
    logic [7:0]  ports;
    logic [9:0]  status;
    logic [31:0] value;
    int          cycles_low;
    int          cycles_high;
    longint      clear_rise;
    longint      done_rise;
    int          waited;
    fault_group = -1;
    want_fail = '0;
    ports = 8'hFF;
    // A fault in every macro of the design fails all five engines; the fabric then carries no traffic
    if ($value$plusargs("sram_fault=%s", fault)) begin
      for (int group = 0; group < PORTS / 2; group++) begin
        if (fault == $sformatf("u_rowgroup%0d", group)) fault_group = group;
      end
      if (fault == "dut") fault_group = PORTS / 2;
      if (fault_group < 0) fail({"the bench knows no engine for the fault in ", fault});
      if (fault_group == PORTS / 2) begin
        want_fail = '1;
        ports = '0;
      end else begin
        want_fail[fault_group] = 1'b1;
        ports[2 * fault_group +: 2] = 2'b00;
      end
    end
    fork
      alone_bist(fault_group == 2);
    join_none
    set_traffic(ports, 8'hFF, LENGTH_SOME_LONG, MIN_LENGTH, 1'b0, 10);
    if (ports != 0) access(ADDRESS_SCRATCH, 32'h0BAD_CAFE, 1'b1, 1, value);
    wait_cycles(1000);

    // Entry and exit in mid-traffic
    enter_mbist();
    run_mbist(status, cycles_low, cycles_high, clear_rise, done_rise);
    $display("mbist: all engines done between %0d and %0d clk cycles after start, status %b", cycles_low, cycles_high, status);
    $display("FIGURE mbist_cycles %0d", cycles_high);
    check_mbist(status, want_fail);
    if (cycles_high < 1820 || cycles_low > 3380) fail($sformatf("BIST took %0d to %0d cycles, expected about 2,600", cycles_low, cycles_high));
    leave_mbist();
    wait_cycles(1000);
    if (ports != 0) begin
      access(ADDRESS_SCRATCH, 0, 1'b0, 1, value);
      if (value !== 0) fail($sformatf("SCRATCH is %08h after memory BIST, expected 0", value));
    end
    if (fault_group >= 0) begin
      drain();
      check_credit_returned();
      return;
    end

    // rst_n alone stops a running engine and keeps select
    enter_mbist();
    tap_write_ctrl(2'b11);
    wait_cycles(1000);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(100);
    if (fabric_ready !== 1'b0 || ready_falls == 0) fail("fabric_ready rose after rst_n with BIST select set");
    tap_status(status);
    if (status[4:0] !== 5'b00000) fail($sformatf("MBIST_STATUS done %b after rst_n stopped the engines, expected 00000", status[4:0]));
    tap_write_ctrl(2'b01);
    run_mbist(status, cycles_low, cycles_high, clear_rise, done_rise);
    check_mbist(status, want_fail);

    // The engines finish together
    check_engines_together(clear_rise, done_rise);
    leave_mbist();
    wait_cycles(1000);

    // trst_n alone clears select and the core restarts
    enter_mbist();
    tap_write_ctrl(2'b11);
    wait_cycles(800);
    tap_reset_and_idcode();
    wait_ready(1'b1, 400, waited);
    if (fabric_ready !== 1'b1) fail("fabric_ready stayed low after trst_n cleared BIST select");
    wait_cycles(1500);
    drain(40000);
    check_credit_returned();

    update_cut();
    logic_reset();
  endtask

  // MBIST_CTRL is loaded on the falling edge of tck in Update-DR, so trst_n 10 ns after that edge clears a
  // select that was set, and the core restarts as after rst_n. Ready falls within 7 cycles of that edge and
  // rises 3 to 11 cycles after trst_n, as for a select cut short after the rising edge.
  task automatic update_cut();
    logic [63:0] captured;
    logic [31:0] value;
    int          falls;
    real         fall_cycles;
    real         rise_cycles;
    set_traffic(8'hFF, 8'hFF, LENGTH_SHORT, MIN_LENGTH, 1'b0, 20);
    access(ADDRESS_SCRATCH, 32'h0DD5_0C07, 1'b1, 3, value);
    tap_ir(IR_MBIST_CTRL);
    falls = ready_falls;
    reset_window = 1'b1;
    u_tap.cut_delay = 10.0;
    u_tap.cut_length = 100.0;
    tap(u_tap.REQUEST_UPDATE_CUT, 64'd1, 2, captured);
    if (captured[1:0] !== ctrl_written) fail($sformatf("MBIST_CTRL captured %b, expected %b as last written", captured[1:0], ctrl_written));
    ctrl_written = 2'b00;
    wait_cycles(20);
    reset_window = 1'b0;

    fall_cycles = (ready_fall_time - u_tap.update_fall_time) / period_ns;
    rise_cycles = (ready_rise_time - u_tap.cut_time) / period_ns;
    $display("mbist: trst_n 10 ns after the falling tck edge in Update-DR at %0.1f ns, fabric_ready fell %0d times",
             u_tap.update_fall_time, ready_falls - falls);
    if (ready_falls - falls != 1) begin
      fail($sformatf("fabric_ready fell %0d times when trst_n fell 10 ns after the falling tck edge in Update-DR that sets BIST select, expected once",
                     ready_falls - falls));
    end else begin
      if (fall_cycles > 7.0) fail($sformatf("fabric_ready fell %0.1f cycles after the falling tck edge in Update-DR, expected within 7", fall_cycles));
      if (fabric_ready !== 1'b1 || rise_cycles < 3.0 || rise_cycles > 11.0) begin
        fail($sformatf("fabric_ready rose %0.1f cycles after trst_n cleared BIST select, expected 3 to 11", rise_cycles));
      end
    end

    wait_cycles(150);
    check_first_headers(8'hFF);
    access(ADDRESS_SCRATCH, 0, 1'b0, 3, value);
    if (value !== 0) fail($sformatf("SCRATCH is %08h after BIST select was cut short in Update-DR, expected 0", value));
    drain();
    check_credit_returned();
  endtask

  // Five tms ones reach Test-Logic-Reset from any state, and clear select and start as trst_n does
  task automatic logic_reset();
    logic [63:0] captured;
    int          waited;
    set_traffic(8'hFF, 8'hFF, LENGTH_SHORT, MIN_LENGTH, 1'b0, 20);
    wait_cycles(200);
    enter_mbist();
    tap(u_tap.REQUEST_LOGIC_RESET, 64'd0, 0, captured);
    tap(u_tap.REQUEST_DR, 64'd0, 32, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE read %08h after five tms ones, expected %08h", captured[31:0], IDCODE));
    wait_ready(1'b1, 400, waited);
    if (fabric_ready !== 1'b1) fail("fabric_ready stayed low after five tms ones took the TAP to Test-Logic-Reset with BIST select set");
    tap_ir(IR_MBIST_CTRL);
    tap(u_tap.REQUEST_DR, 64'd0, 2, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("MBIST_CTRL captured %b after Test-Logic-Reset, expected 00", captured[1:0]));
    ctrl_written = 2'b00;
    wait_cycles(150);
    check_first_headers(8'hFF);
    drain();
    check_credit_returned();
  endtask

  // BIST STATUS AT A PARTITION'S PORTS
  // Done and fail of an engine cross into tck through separate synchronizers, so fail must reach its final value
  // BIST_FAIL_LEAD cycles before done rises. Only a partition's own ports show the two apart, and dut's are inside
  // it, so the bench runs an engine in a partition of its own. Its name holds u_rowgroup2, so that
  // +sram_fault=u_rowgroup2 makes its macros fail as well.
  logic alone_mbist_en;
  logic alone_mbist_start;
  logic alone_mbist_done;
  logic alone_mbist_fail;
  logic alone_done_before;
  logic alone_fail_before;
  int   alone_fail_steady;      // cycles that mbist_fail has held its value
  bit   alone_finished;

  assign alone_clock = clk & alone_on;

  xbar_rowgroup u_rowgroup2_alone (
    .clk              (alone_clock),
    .rst_n            (alone_rst_n),
    .in0_valid        (1'b0),
    .in0_data         (64'd0),
    .in0_bytes        (3'd0),
    .in0_last         (1'b0),
    .in0_sender_ready (1'b0),
    .in0_credit       (),
    .in0_pkt_credit   (),
    .in1_valid        (1'b0),
    .in1_data         (64'd0),
    .in1_bytes        (3'd0),
    .in1_last         (1'b0),
    .in1_sender_ready (1'b0),
    .in1_credit       (),
    .in1_pkt_credit   (),
    .lnk0_valid       (),
    .lnk0_sel         (),
    .lnk0_data        (),
    .lnk0_credit      (2'b00),
    .lnk1_valid       (),
    .lnk1_sel         (),
    .lnk1_data        (),
    .lnk1_credit      (2'b00),
    .lnk2_valid       (),
    .lnk2_sel         (),
    .lnk2_data        (),
    .lnk2_credit      (2'b00),
    .lnk3_valid       (),
    .lnk3_sel         (),
    .lnk3_data        (),
    .lnk3_credit      (2'b00),
    .error0           (),
    .error1           (),
    .mbist_en         (alone_mbist_en),
    .mbist_start      (alone_mbist_start),
    .mbist_done       (alone_mbist_done),
    .mbist_fail       (alone_mbist_fail),
    .scan_en          (1'b0),
    .scan_in          (12'd0),
    .scan_out         ()
  );

  initial begin
    alone_on = 1'b0;
    alone_rst_n = 1'b1;
    alone_mbist_en = 1'b0;
    alone_mbist_start = 1'b0;
    alone_finished = 1'b0;
  end

  always @(posedge alone_clock) begin
    alone_fail_steady = alone_mbist_fail === alone_fail_before ? alone_fail_steady + 1 : 0;
    if (alone_rst_n && alone_mbist_done === 1'b1 && alone_done_before === 1'b0 && alone_fail_steady < BIST_FAIL_LEAD) begin
      fail($sformatf("u_rowgroup2_alone: mbist_fail held its value %0d cycles when mbist_done rose, expected at least %0d",
                     alone_fail_steady, BIST_FAIL_LEAD));
    end
    alone_fail_before = alone_mbist_fail;
    alone_done_before = alone_mbist_done;
  end

  task automatic alone_bist(bit want_fail);
    int waited;
    alone_on = 1'b1;
    alone_rst_n = 1'b0;
    wait_cycles(4);
    alone_rst_n = 1'b1;
    alone_mbist_en = 1'b1;
    wait_cycles(4);
    alone_mbist_start = 1'b1;
    waited = 0;
    while (alone_mbist_done !== 1'b1 && waited < 3380) begin
      wait_cycles(1);
      waited++;
    end
    $display("mbist: u_rowgroup2_alone done after %0d cycles, fail %b", waited, alone_mbist_fail);
    if (alone_mbist_done !== 1'b1) fail($sformatf("u_rowgroup2_alone: mbist_done not set %0d cycles after start", waited));
    else if (alone_mbist_fail !== want_fail) fail($sformatf("u_rowgroup2_alone: mbist_fail is %b, expected %b", alone_mbist_fail, want_fail));
    wait_cycles(BIST_FAIL_LEAD);
    alone_mbist_start = 1'b0;
    alone_mbist_en = 1'b0;
    wait_cycles(4);
    alone_on = 1'b0;
    alone_finished = 1'b1;
  endtask

  // MAIN SEQUENCE
  // Each test runs in a process of its own, which keeps the bench's compiled processes small
  bit powered;
  bit finished;

  initial begin
    int seed;
    registers = new();
    error_limit = 1;
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    latency_min = 1 << 30;
    for (int port = 0; port < PORTS; port++) begin
      current[port] = null;
      driven_index[port] = -1;
      pending_length[port] = -1;
      ready_permille[port] = 1000;
      gap_permille[port] = 0;
      drop_check_at[port] = 0;
      open_packet[port] = null;
    end
    if (!(test_name inside {"workload", "latency", "mixed", "blocking", "starvation", "ready", "malformed", "config", "reset", "mbist"})) begin
      fail({"unknown test ", test_name});
    end
    power_on();
    powered = 1'b1;
    wait (finished);
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d packets in, %0d packets and %0d words out", port, packets_in[port], packets_out[port], words_out[port]);
    end
    $display("test %s: %0d cycles, %0d errors, at most %0d words held past the credit toward one output", test_name, cycle, error_count, held_most);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

  initial begin
    wait (powered);
    if (test_name == "workload") begin
      test_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "latency") begin
      test_latency();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "mixed") begin
      test_mixed();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "blocking") begin
      test_blocking();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "starvation") begin
      test_starvation();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "ready") begin
      test_ready();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "malformed") begin
      test_malformed();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "config") begin
      test_config();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset") begin
      test_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (powered);
    if (test_name == "mbist") begin
      test_mbist();
      wait (alone_finished);
      finished = 1'b1;
    end
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR watchdog: test %s still running after %0.0f ns", test_name, limit_ns);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
