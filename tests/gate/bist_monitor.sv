// Reports every March C- result that the bench reads over APB or the TAP.
module bist_monitor;

  localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam int STATUS_BITS = 28;

  // FAULT PRESET
  // +bist_fault=MACRO,ROW,COLUMN,VALUE puts a stuck-at fault into the bench
  // package's list before the first read, to show that the check fails.
  initial begin
    int macro_index;
    int row;
    int column;
    int value;
    string fault;
    if ($value$plusargs("bist_fault=%s", fault)) begin
      if ($sscanf(fault, "%d,%d,%d,%d", macro_index, row, column, value) != 4) begin
        $fatal(1, "bist_fault needs MACRO,ROW,COLUMN,VALUE, not %s", fault);
      end
      ptw_fault_pkg::add_stuck_fault(macro_index, row, column, value[0]);
      $display("BISTMON preset fault macro %0d row %0d column %0d value %0d", macro_index, row, column, value);
    end
  end

  // APB READS
  logic [31:0] last_status = 'x;
  bit run_seen = 0;

  always @(posedge ptw_tb.pclk) begin
    if (ptw_tb.apb_psel === 1'b1 && ptw_tb.apb_penable === 1'b1 && ptw_tb.apb_pready === 1'b1
        && ptw_tb.apb_pwrite === 1'b0) begin
      if (ptw_tb.apb_paddr == ADDR_BIST_STATUS) begin
        last_status = ptw_tb.apb_prdata;
        if (last_status[1] === 1'b1) run_seen = 1;
      end
      if (ptw_tb.apb_paddr == ADDR_BIST_FAIL) begin
        $display("BISTMON apb at %.1f ns: done %b running %b ran %0d fail %h faults %0d", $realtime,
                 last_status[0], last_status[1], run_seen, ptw_tb.apb_prdata[25:0],
                 ptw_fault_pkg::stuck_faults.size());
        run_seen = 0;
      end
    end
  end

  // TAP STATE
  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t next_state(tap_state_t state, logic tms);
    case (state)
      RESET:      return tms ? RESET : IDLE;
      IDLE:       return tms ? SELECT_DR : IDLE;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : IDLE;
      SELECT_IR:  return tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : IDLE;
    endcase
  endfunction

  // TAP READS
  // tdo changes on the falling edge, so the bit seen at a rising edge in
  // Shift-DR is the one being shifted out.
  tap_state_t state = RESET;
  logic [3:0] instruction = IR_IDCODE;
  logic [3:0] instruction_shift;
  logic [STATUS_BITS-1:0] shifted;
  int shift_count;

  always @(posedge ptw_tb.tck or negedge ptw_tb.trst_n) begin
    if (ptw_tb.trst_n !== 1'b1) begin
      state <= RESET;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        RESET: instruction <= IR_IDCODE;
        CAPTURE_DR: shift_count <= 0;
        SHIFT_DR: begin
          if (shift_count < STATUS_BITS) shifted[shift_count] <= ptw_tb.tdo;
          shift_count <= shift_count + 1;
        end
        SHIFT_IR: instruction_shift <= {ptw_tb.tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
      if (state == EXIT1_DR && ptw_tb.tms && instruction == IR_BIST_STATUS && shift_count == STATUS_BITS) begin
        $display("BISTMON tap at %.1f ns: done %b running %b fail %h faults %0d", $realtime,
                 shifted[26], shifted[27], shifted[25:0], ptw_fault_pkg::stuck_faults.size());
      end
      state <= next_state(state, ptw_tb.tms);
    end
  end

endmodule
