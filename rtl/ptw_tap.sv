// IEEE 1149.1 test access port.
module ptw_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,      // SCAN_MODE register, static to the other domains

  // clk side
  input  logic        clk,
  input  logic        rst,
  output logic        bist_start,     // one-cycle request at clk
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [25:0] bist_fail
);

  import ptw_pkg::*;

  // Every tck flop is cleared by trst_n at once, so the TAP and test mode
  // reset with tck stopped. None of them is on a scan chain.

  // CONTROLLER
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
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [IR_W-1:0] ir_shift;
  logic [IR_W-1:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[IR_W-1:1]};
        UPDATE_IR: ir <= ir_shift;
        default: ;
      endcase
    end
  end

  // STATUS FROM CLK
  // Running and done pass two tck flops; the fail bits are captured only
  // while the synchronized done is high, when the clk side holds them.
  logic [1:0] status_stage_0;
  logic [1:0] status_stage_1;
  logic       running_sync;
  logic       done_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_stage_0 <= 2'b00;
      status_stage_1 <= 2'b00;
    end else begin
      status_stage_0 <= {bist_running, bist_done};
      status_stage_1 <= status_stage_0;
    end
  end

  assign {running_sync, done_sync} = status_stage_1;

  // DATA REGISTERS
  // One shift register serves every instruction. Its length is 32 for
  // IDCODE, 28 for BIST_STATUS and 1 for the others, and bit 0 leaves first.
  logic [31:0] dr_shift;
  logic        bist_request;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_SCAN_MODE: dr_shift <= {31'd0, test_mode};
        IR_BIST_CTRL: dr_shift <= {31'd0, bist_request};
        IR_BIST_STATUS: dr_shift <= {4'd0, running_sync, done_sync, done_sync ? bist_fail : 26'd0};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift[27:0] <= {tdi, dr_shift[27:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // TEST MODE
  // Test-Logic-Reset clears it as trst_n does, so five cycles with tms
  // high also return the block to functional mode.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_SCAN_MODE) begin
      test_mode <= dr_shift[0];
    end
  end

  // BIST REQUEST
  // Four-phase to clk: the request stays high until the clk side answers.
  // trst_n drops a request that clk has not seen yet, and never makes a
  // false edge for one that it has.
  logic ack_stage_0;
  logic ack_stage_1;
  logic bist_request_ack;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ack_stage_0 <= 1'b0;
      ack_stage_1 <= 1'b0;
    end else begin
      ack_stage_0 <= bist_request_ack;
      ack_stage_1 <= ack_stage_0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (ack_stage_1) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_CTRL && dr_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // CLK SIDE
  // The clk side resets to seen. tck is often stopped with the request
  // still high, and a reset of rst alone must not take it again.
  logic bist_request_sync;

  ptw_sync #(.RESET_VALUE(1'b1)) u_bist_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (bist_request),
    .q   (bist_request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_request_ack <= 1'b1;
    end else begin
      bist_request_ack <= bist_request_sync;
    end
  end

  assign bist_start = bist_request_sync && !bist_request_ack;

endmodule
