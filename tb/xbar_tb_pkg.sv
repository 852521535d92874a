package xbar_tb_pkg;

  // SIZES AND CODES
  localparam int PORTS           = 8;
  localparam int QUEUE_WORDS     = 64;
  localparam int DESC_ENTRIES    = 5;
  localparam int TOP_QUEUE_WORDS = 128;
  localparam int CONFIG_DEST     = 8;
  localparam int MIN_LENGTH      = 64;
  localparam int MAX_LENGTH      = 9216;
  localparam int COUNT_DELAY     = 16;       // an error is counted within this many cycles
  localparam int COUNT_MAX       = 'hFFFF;
  localparam int DROP_DELAY      = 4;        // credit of a dropped word returns within this many cycles
  localparam int LATENCY_MAX     = 14;

  localparam logic [31:0] ID_VALUE = 32'h5842_4152;
  localparam logic [31:0] IDCODE   = 32'h1584_2001;

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_SCRATCH    = 16'h0001;
  localparam logic [15:0] ADDRESS_PARAMETERS = 16'h0002;
  localparam logic [15:0] ADDRESS_ERRORS     = 16'h0010;

  localparam int KIND_DROPPED = 0;
  localparam int KIND_SHORT   = 1;
  localparam int KIND_LONG    = 2;
  localparam int NO_ERROR     = 3;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // PACKET FIELDS
  function automatic int dest_of(logic [63:0] header);
    return int'(header[3:0]);
  endfunction

  function automatic int length_of(logic [63:0] header);
    return int'(header[17:4]);
  endfunction

  function automatic int reply_of(logic [63:0] header);
    return int'(header[20:18]);
  endfunction

  function automatic int source_of(logic [63:0] header);
    return int'(header[23:21]);
  endfunction

  function automatic int words_of(int length);
    return 1 + (length + 7) / 8;
  endfunction

  function automatic int last_bytes(int length);
    return (length - 1) % 8;
  endfunction

  function automatic int charge_index(logic [63:0] header);
    int dest = dest_of(header);
    if (dest < PORTS) return dest;
    if (dest == CONFIG_DEST) return reply_of(header);
    return dest % PORTS;
  endfunction

  function automatic bit length_valid(int length);
    return length >= MIN_LENGTH && length <= MAX_LENGTH;
  endfunction

  // The bench's own user field: source port, serial number, random bits
  function automatic logic [63:0] make_header(int dest, int length, int reply, int source, int serial);
    logic [63:0] header;
    header[3:0]   = 4'(dest);
    header[17:4]  = 14'(length);
    header[20:18] = 3'(reply);
    header[23:21] = 3'(source);
    header[39:24] = 16'(serial);
    header[63:40] = 24'($urandom);
    return header;
  endfunction

  function automatic logic [63:0] command(logic [15:0] address, logic [31:0] data = 0, bit write = 0);
    return {write, 15'd0, address, data};
  endfunction

  function automatic logic [15:0] error_address(int port, int kind);
    return ADDRESS_ERRORS + 16'(4 * port + kind);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // INGRESS PACKET AND WHAT THE FABRIC OWES FOR IT
  class packet;
    logic [63:0] words[$];        // as offered, last on the final word
    int          bytes;           // in_bytes on the final word
    int          source;
    int          charge;
    int          egress;          // -1 when dropped
    int          error;
    int          total;           // W, words stored in the fabric
    int          stored;          // words whose credit returns from the top
    int          dropped;         // words whose credit returns at once
    int          out_bytes;
    bit          is_config;
    logic [63:0] forwarded[$];    // stored words, filler included
    longint      time_in[$];      // entry cycle of each forwarded word
    longint      header_in;
    longint      header_out;
    bit          timed;           // counts toward the latency figure
    bit          long_tracked;    // header-in to last-out is bounded
    bit          idle_drop;       // dropped on an idle queue: all credit back within DROP_DELAY
    longint      last_out;

    // configuration answer: word k lies between answer_min[k] and answer_max[k]
    logic [63:0] answer_min[$];
    logic [63:0] answer_max[$];
    longint      evaluated_at[$];
    int          evaluated;
    logic [63:0] observed[$];
    logic [63:0] file_words[$];   // the reference model's answer, when the packet came from a vector file

    function new(int source);
      this.source = source;
      this.bytes = 7;
    endfunction

    // The specification's outcome of the packet, as the reference model gives it
    function void classify();
      int dest;
      int length;
      int sent;
      logic [63:0] header;
      header = words[0];
      dest = dest_of(header);
      length = length_of(header);
      sent = words.size();
      charge = charge_index(header);
      is_config = dest == CONFIG_DEST;
      forwarded.delete();
      if (dest > CONFIG_DEST || !length_valid(length)) begin
        error = KIND_DROPPED;
        egress = -1;
        total = 0;
        stored = 0;
        dropped = sent;
        return;
      end

      total = words_of(length);
      egress = dest < PORTS ? dest : reply_of(header);
      out_bytes = last_bytes(length);
      error = NO_ERROR;
      stored = sent < total ? sent : total;
      dropped = sent > total ? sent - total : 0;
      if (sent < total) error = KIND_SHORT;
      else if (sent > total) error = KIND_LONG;
      else if (bytes != out_bytes) error = KIND_LONG;
      for (int index = 0; index < total; index++) begin
        forwarded.push_back(index < sent ? words[index] : 64'd0);
      end
    endfunction

    function logic [63:0] answer_header();
      return {forwarded[0][63:4], 4'(reply_of(forwarded[0]))};
    endfunction
  endclass

  // CONFIGURATION REGISTERS
  // Error counts are known as a range. Each counter keeps the value set by its last write
  // (or seen by its last read) and the window of cycles in which that command ran; an error
  // shown at cycles [first, last] is counted somewhere in (first, last + COUNT_DELAY].
  class register_model;
    logic [31:0] scratch;
    int          base[PORTS * 4];
    longint      base_from[PORTS * 4];
    longint      base_to[PORTS * 4];
    longint      error_first[PORTS * 4][$];
    longint      error_last[PORTS * 4][$];

    function new();
      reset(0);
    endfunction

    function void reset(longint now);
      scratch = 0;
      for (int index = 0; index < PORTS * 4; index++) begin
        base[index] = 0;
        base_from[index] = now;
        base_to[index] = now;
        error_first[index].delete();
        error_last[index].delete();
      end
    endfunction

    function int counter(logic [15:0] address);
      int offset = int'(address) - int'(ADDRESS_ERRORS);
      if (offset < 0 || offset >= 4 * PORTS || offset % 4 == 3) return -1;
      return offset;
    endfunction

    function void add_error(int port, int kind, longint first, longint last);
      error_first[4 * port + kind].push_back(first);
      error_last[4 * port + kind].push_back(last);
    endfunction

    // Range of a counter's value for a command that entered at time_in and ran by time_eval
    function void count_range(int index, longint time_in, longint time_eval, output int low, output int high);
      low = base[index];
      high = base[index];
      foreach (error_first[index][event_index]) begin
        longint first = error_first[index][event_index];
        longint last = error_last[index][event_index];
        if (first >= base_to[index] && last + COUNT_DELAY < time_in) low++;
        if (last + COUNT_DELAY >= base_from[index] && first <= time_eval) high++;
      end
      if (low > COUNT_MAX) low = COUNT_MAX;
      if (high > COUNT_MAX) high = COUNT_MAX;
    endfunction

    function void read_range(logic [15:0] address, longint time_in, longint time_eval,
                             output logic [31:0] low, output logic [31:0] high);
      int index = counter(address);
      int count_low;
      int count_high;
      low = 0;
      high = 0;
      case (address)
        ADDRESS_ID: begin
          low = ID_VALUE;
          high = ID_VALUE;
        end
        ADDRESS_SCRATCH: begin
          low = scratch;
          high = scratch;
        end
        ADDRESS_PARAMETERS: begin
          low = DESC_ENTRIES;
          high = DESC_ENTRIES;
        end
        default: begin
          if (index >= 0) begin
            count_range(index, time_in, time_eval, count_low, count_high);
            low = count_low;
            high = count_high;
          end
        end
      endcase
    endfunction

    function void rebase(int index, int value, longint time_in, longint time_eval);
      base[index] = value;
      base_from[index] = time_in;
      base_to[index] = time_eval;
    endfunction

    function void write(logic [15:0] address, logic [31:0] data, longint time_in, longint time_eval);
      int index = counter(address);
      if (address == ADDRESS_SCRATCH) scratch = data;
      if (index >= 0) rebase(index, int'(data[15:0]), time_in, time_eval);
    endfunction
  endclass

endpackage
