// March C- memory BIST engine for a group of queue memories.
module xbar_mbist #(
  parameter int MACROS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              start,
  output logic              bist_enable,
  output logic              bist_write,
  output logic              bist_read,
  output logic [6:0]        bist_address,
  output logic              bist_data,
  output logic              bist_clear,
  input  logic [MACROS-1:0] macro_fail,
  output logic              done,
  output logic              fail
);

  localparam int LAST_ELEMENT = 5;
  localparam int FAIL_LEAD    = 4;    // cycles from the final fail to done

  logic       start_q;
  logic       running;
  logic       draining;
  logic       issue_slot;        // one operation every other cycle
  logic [2:0] element;
  logic [6:0] address;
  logic       second_op;
  logic [3:0] drain_count;

  logic       launch;
  logic       two_ops;
  logic       descending;
  logic       first_data;
  logic       op_write;
  logic       op_data;
  logic       address_end;
  logic       next_descending;

  // ELEMENT DECODE
  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign launch = enable & start & ~start_q;
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign first_data = (element == 3'd2) || (element == 3'd4);
  assign op_write = (element == 3'd0) || second_op;
  assign op_data = first_data ^ second_op;
  assign address_end = descending ? (address == 7'd0) : (address == 7'd127);

  // SEQUENCER
  always_ff @(posedge clk) begin
    start_q <= start;
    if (!rst_n || !enable) begin
      running <= 1'b0;
      draining <= 1'b0;
      issue_slot <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
      drain_count <= 4'd0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
      draining <= 1'b0;
      issue_slot <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
      drain_count <= 4'd0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (running) begin
      issue_slot <= ~issue_slot;
      if (issue_slot) begin
        if (two_ops && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!address_end) begin
            address <= descending ? address - 7'd1 : address + 7'd1;
          end else if (element == 3'(LAST_ELEMENT)) begin
            running <= 1'b0;
            draining <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= next_descending ? 7'd127 : 7'd0;
          end
        end
      end
    end else if (draining) begin
      // Done and fail cross into tck through separate synchronizers, each
      // path bounded to one clk cycle. Fail therefore settles FAIL_LEAD cycles
      // before done rises, so a capture that shows done shows the final fail.
      drain_count <= drain_count + 4'd1;
      if (drain_count == 4'(15 - FAIL_LEAD)) begin
        fail <= |macro_fail;
      end
      if (drain_count == 4'd15) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // MACRO COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= 7'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_enable <= 1'b1;
      bist_clear <= launch;
      bist_write <= running & issue_slot & op_write;
      bist_read <= running & issue_slot & ~op_write;
      bist_address <= address;
      bist_data <= op_data;
    end
  end

  // ASSERTIONS
  for (genvar k = 1; k <= FAIL_LEAD; k++) begin : g_fail_lead
    fail_settled: assert property (@(posedge clk) disable iff (!rst_n || !enable) !(done && !$past(done)) || fail == $past(fail, k));
  end

endmodule
