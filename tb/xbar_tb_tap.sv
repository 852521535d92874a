module xbar_tb_tap (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  int         errors;
  realtime    update_time;      // rising edge that entered the last Update-DR
  realtime    capture_time;     // rising edge that left the last Capture-DR
  realtime    select_time;      // rising edge that entered the last Select-DR-Scan
  realtime    load_time;        // falling edge in Update-DR that loaded the last cut's scan
  realtime    cut_time;         // fall of trst_n in the last cut
  realtime    update_fall_time; // falling edge inside the last Update-DR

  // Requests from the bench, served by one process
  localparam int REQUEST_NONE   = 0;
  localparam int REQUEST_START  = 1;      // release trst_n and go to Run-Test-Idle
  localparam int REQUEST_IR     = 2;
  localparam int REQUEST_DR     = 3;
  localparam int REQUEST_SAMPLE = 4;      // capture and shift the low bits, ending in Update-DR
  localparam int REQUEST_IDLE   = 5;
  localparam int REQUEST_TRST   = 6;      // trst_n alone, then a data scan in the first tck cycle after it
  localparam int REQUEST_CUT    = 7;      // a data scan, then trst_n cut_delay after the edge that loads it
  localparam int REQUEST_UPDATE_CUT = 8;  // a data scan, then trst_n cut_delay after the falling edge in Update-DR
  localparam int REQUEST_LOGIC_RESET = 9; // five tms ones, then Run-Test-Idle

  int          request;
  logic [63:0] request_data;
  int          request_length;
  int          request_pause;     // shift bit after which IR and DR scans pass through Pause, or -1
  logic [63:0] result;
  real         cut_delay;
  real         cut_length;        // trst_n low time in an update cut

  initial begin
    state = TEST_LOGIC_RESET;
    errors = 0;
    request = REQUEST_NONE;
    request_pause = -1;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  initial begin
    logic [3:0] captured_ir;
    forever begin
      wait (request != REQUEST_NONE);
      case (request)
        REQUEST_START: begin
          @(negedge tck);
          trst_n = 1'b1;
          reset_state();
        end
        REQUEST_IR: begin
          scan_ir(request_data[3:0], request_length, request_pause, captured_ir);
          result = 64'(captured_ir);
        end
        REQUEST_DR: scan_dr(request_data, request_length, request_pause, result);
        REQUEST_SAMPLE: sample_dr(request_length, result);
        REQUEST_IDLE: idle(request_length);
        REQUEST_TRST: begin
          @(negedge tck);
          pulse_trst();
          scan_dr(request_data, request_length, -1, result);
        end
        REQUEST_CUT: begin
          scan_dr_to_update(request_data, request_length, -1, result);
          @(negedge tck);
          update_fall_time = $realtime;
          load_time = $realtime;
          #(cut_delay);
          cut_time = $realtime;
          pulse_trst();
        end
        REQUEST_UPDATE_CUT: begin
          scan_dr_to_update(request_data, request_length, -1, result);
          @(negedge tck);
          update_fall_time = $realtime;
          #(cut_delay);
          cut_time = $realtime;
          trst_n = 1'b0;
          state = TEST_LOGIC_RESET;
          #(cut_length);
          trst_n = 1'b1;
          idle(1);
        end
        REQUEST_LOGIC_RESET: reset_state();
        default: ;
      endcase
      request = REQUEST_NONE;
    end
  end

  function automatic tap_state_t next_state(tap_state_t current, bit select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return select ? UPDATE_IR : SHIFT_IR;
      default:          return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // One tck cycle; tdo must be low outside the shift states
  // trst_n low for two tck cycles, then Run-Test/Idle
  task automatic pulse_trst();
    trst_n = 1'b0;
    state = TEST_LOGIC_RESET;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    state = RUN_TEST_IDLE;
  endtask

  task automatic step(input bit select, input bit data, output bit seen);
    @(negedge tck);
    if (state == UPDATE_DR) update_fall_time = $realtime;
    tms <= select;
    tdi <= data;
    @(posedge tck);
    seen = tdo;
    if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
      errors++;
      $display("ERROR tap: tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, state.name());
    end
    if (state == CAPTURE_DR) capture_time = $realtime;
    state = trst_n ? next_state(state, select) : TEST_LOGIC_RESET;
    if (state == UPDATE_DR) update_time = $realtime;
    if (state == SELECT_DR) select_time = $realtime;
  endtask

  task automatic reset_state();
    bit seen;
    repeat (5) step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
  endtask

  // From Exit1 through Pause for two cycles to Exit2, then back to Shift unless the scan is complete
  task automatic pause_shift(input bit complete);
    bit seen;
    step(1'b0, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    if (!complete) step(1'b0, 1'b0, seen);
  endtask

  // From Run-Test-Idle, or Test-Logic-Reset, back to Run-Test-Idle. A length of zero goes from Capture
  // straight to Exit1, so Update loads what was captured.
  task automatic scan_ir(input logic [3:0] instruction, input int length, input int pause_at, output logic [3:0] captured);
    bit seen;
    captured = '0;
    if (state == TEST_LOGIC_RESET) step(1'b0, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    step(length == 0, 1'b0, seen);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1 || index == pause_at, instruction[index], seen);
      captured[index] = seen;
      if (index == pause_at) pause_shift(index == length - 1);
    end
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
  endtask

  task automatic scan_dr(input logic [63:0] data, input int length, input int pause_at, output logic [63:0] captured);
    bit seen;
    scan_dr_to_update(data, length, pause_at, captured);
    step(1'b0, 1'b0, seen);
  endtask

  // Ends in Update-DR, after the rising edge that entered it
  task automatic scan_dr_to_update(input logic [63:0] data, input int length, input int pause_at, output logic [63:0] captured);
    bit seen;
    captured = '0;
    if (state == TEST_LOGIC_RESET) step(1'b0, 1'b0, seen);
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    step(length == 0, 1'b0, seen);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1 || index == pause_at, data[index], seen);
      captured[index] = seen;
      if (index == pause_at) pause_shift(index == length - 1);
    end
    step(1'b1, 1'b0, seen);
  endtask

  // Capture and shift out only the low bits, then loop back to Capture-DR through Update-DR
  task automatic sample_dr(input int length, output logic [63:0] captured);
    bit seen;
    captured = '0;
    if (state == TEST_LOGIC_RESET) step(1'b0, 1'b0, seen);
    if (state == RUN_TEST_IDLE || state == UPDATE_DR) step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, 1'b0, seen);
      captured[index] = seen;
    end
    step(1'b1, 1'b0, seen);
  endtask

  task automatic idle(input int cycles);
    bit seen;
    repeat (cycles) step(1'b0, 1'b0, seen);
  endtask

endmodule
