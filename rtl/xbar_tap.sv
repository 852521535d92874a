// IEEE 1149.1 test access port with the memory BIST control and status registers.
module xbar_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_select,
  output logic       bist_start,
  input  logic [9:0] bist_status     // already synchronized to tck
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0]  IDCODE       = 4'b0010;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1584_2001;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  instruction_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] dr_shift_q;

  // STATE MACHINE
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // The update registers load on the falling edge of tck in their Update
  // state, as IEEE 1149.1 gives, so paths into and out of them have half a
  // tck period.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. The bit from tdi enters
  // at the length of the selected register.
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        IDCODE:       dr_shift_q <= IDCODE_VALUE;
        MBIST_CTRL:   dr_shift_q <= {30'd0, bist_start, bist_select};
        MBIST_STATUS: dr_shift_q <= {22'd0, bist_status};
        default:      dr_shift_q <= 32'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        IDCODE:       dr_shift_q <= {tdi, dr_shift_q[31:1]};
        MBIST_CTRL:   dr_shift_q[1:0] <= {tdi, dr_shift_q[1]};
        MBIST_STATUS: dr_shift_q[9:0] <= {tdi, dr_shift_q[9:1]};
        default:      dr_shift_q[0] <= tdi;
      endcase
    end
  end

  // BIST CONTROL
  // Test-Logic-Reset clears select and start whether trst_n or tms led there,
  // so a board without trst_n can release the core from BIST.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_select <= 1'b0;
      bist_start <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      bist_select <= 1'b0;
      bist_start <= 1'b0;
    end else if (state_q == UPDATE_DR && instruction_q == MBIST_CTRL) begin
      bist_select <= dr_shift_q[0];
      bist_start <= dr_shift_q[1];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo <= dr_shift_q[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
