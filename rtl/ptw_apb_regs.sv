// APB control registers and their crossings to clk.
module ptw_apb_regs (
  // APB side
  input  logic        pclk,
  input  logic        prst,           // synchronized presetn, active high
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk side
  input  logic        clk,
  input  logic        rst,            // synchronized rst_n, active high
  output logic        cfg_enable,
  output logic [51:16] cfg_ptab_base,
  output logic [3:0]  cfg_ptab_size,
  input  logic        walker_idle,
  input  logic        err_valid,      // one cycle a fault response leaves a port
  input  logic [3:0]  err_fault,
  input  logic [1:0]  err_port,
  input  logic [3:0]  err_id,
  input  logic [11:0] err_lpid,
  input  logic [77:12] err_va,
  output logic        bist_start,     // one-cycle request at clk
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [25:0] bist_fail
);

  // OFFSETS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PTAB_BASE_LO = 12'h008;
  localparam logic [11:0] ADDR_PTAB_BASE_HI = 12'h00C;
  localparam logic [11:0] ADDR_PTAB_SIZE = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_ERR_INFO = 12'h024;
  localparam logic [11:0] ADDR_ERR_VA_LO = 12'h028;
  localparam logic [11:0] ADDR_ERR_VA_HI = 12'h02C;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h5054_0001;

  // ERROR WORD
  typedef struct packed {
    logic        error;   // a fault to log
    logic        lost;    // a fault was dropped at clk while a word was held
    logic [65:0] va;      // va[77:12]
    logic [11:0] lpid;
    logic [3:0]  id;
    logic [1:0]  port;
    logic [3:0]  fault;
  } error_word_t;

  logic        setup_phase;
  logic        write_access;
  logic        ctrl_enable;
  logic [15:0] ptab_base_lo;    // base bits 31:16
  logic [19:0] ptab_base_hi;    // base bits 51:32
  logic [3:0]  ptab_size;
  logic [1:0]  err_status;      // [0] logged, [1] lost
  logic [23:0] err_info;
  logic [31:0] err_va_lo;
  logic [31:0] err_va_hi;
  logic [25:0] bist_fail_q;
  logic        bist_request;
  logic        bist_request_ack;
  logic        err_request_seen;
  logic        err_request_sync;
  logic        walker_idle_sync;
  logic        enable_sync;
  logic        bist_running_sync;
  logic        bist_done_sync;
  logic        bist_ack_sync;
  logic        walker_idle_q;
  logic        err_request;
  logic        err_ack_sync;
  logic        err_lost_pending;
  logic        err_idle;
  logic        bist_request_sync;

  // PCLK SIDE
  assign setup_phase = apb_psel && !apb_penable;
  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;

  // Every access completes in its first access cycle.
  assign apb_pready = !prst;

  // CONFIGURATION
  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_enable <= 1'b0;
      ptab_base_lo <= '0;
      ptab_base_hi <= '0;
      ptab_size <= '0;
    end else if (write_access) begin
      case (apb_paddr)
        ADDR_CTRL: ctrl_enable <= apb_pwdata[0];
        ADDR_PTAB_BASE_LO: ptab_base_lo <= apb_pwdata[31:16];
        ADDR_PTAB_BASE_HI: ptab_base_hi <= apb_pwdata[19:0];
        ADDR_PTAB_SIZE: ptab_size <= apb_pwdata[3:0];
        default: ;
      endcase
    end
  end

  // STATUS SYNCHRONIZERS
  ptw_sync #(.WIDTH(4)) u_status_sync (
    .clk (pclk),
    .rst (prst),
    .d   ({bist_done, bist_running, cfg_enable, walker_idle_q}),
    .q   ({bist_done_sync, bist_running_sync, enable_sync, walker_idle_sync})
  );

  // ERROR LOG CAPTURE
  // The held word is taken on the first cycle of a synchronized request,
  // and a W1C in the same cycle acts first. The receiving side of each
  // request resets to seen, so a request left high across that side's
  // reset is never taken twice.
  error_word_t err_word;
  logic        err_capture;
  logic [1:0]  err_status_cleared;

  ptw_sync #(.RESET_VALUE(1'b1)) u_err_request_sync (
    .clk (pclk),
    .rst (prst),
    .d   (err_request),
    .q   (err_request_sync)
  );

  assign err_capture = err_request_sync && !err_request_seen;
  assign err_status_cleared = (write_access && apb_paddr == ADDR_ERR_STATUS)
                              ? err_status & ~apb_pwdata[1:0]
                              : err_status;

  always_ff @(posedge pclk) begin
    if (prst) begin
      err_request_seen <= 1'b1;
      err_status <= 2'b00;
    end else begin
      err_request_seen <= err_request_sync;
      err_status <= err_status_cleared;
      if (err_capture) begin
        if (err_word.error && !err_status_cleared[0]) begin
          err_status[0] <= 1'b1;
        end
        if ((err_word.error && err_status_cleared[0]) || err_word.lost) begin
          err_status[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      err_info <= '0;
      err_va_lo <= '0;
      err_va_hi <= '0;
    end else if (err_capture && err_word.error && !err_status_cleared[0]) begin
      err_info <= {err_word.va[65:64], err_word.lpid, err_word.id, err_word.port, err_word.fault};
      err_va_lo <= err_word.va[31:0];
      err_va_hi <= err_word.va[63:32];
    end
  end

  // BIST REQUEST
  // Four-phase: the request stays high until the clk side answers, so a
  // reset of either side alone never makes a false edge. A START written
  // while a request is in flight joins it, as both ask for the same run.
  ptw_sync u_bist_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (bist_request_ack),
    .q   (bist_ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      bist_request <= 1'b0;
    end else if (bist_ack_sync) begin
      bist_request <= 1'b0;
    end else if (write_access && apb_paddr == ADDR_BIST_CTRL && apb_pwdata[0]) begin
      bist_request <= 1'b1;
    end
  end

  // BIST RESULT
  // Loaded only while the synchronized done is high, when the clk side
  // holds the fail bits still.
  always_ff @(posedge pclk) begin
    if (prst) begin
      bist_fail_q <= '0;
    end else if (bist_done_sync) begin
      bist_fail_q <= bist_fail;
    end
  end

  // READ DATA
  // Registered at the end of the setup phase and held until the next one,
  // which keeps APB inputs off the output paths.
  logic [31:0] read_data;
  logic        read_listed;
  logic [25:0] bist_fail_valid;

  assign bist_fail_valid = bist_done_sync ? bist_fail_q : '0;

  always_comb begin
    read_data = '0;
    read_listed = 1'b1;
    case (apb_paddr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data[0] = ctrl_enable;
      ADDR_PTAB_BASE_LO: read_data[31:16] = ptab_base_lo;
      ADDR_PTAB_BASE_HI: read_data[19:0] = ptab_base_hi;
      ADDR_PTAB_SIZE: read_data[3:0] = ptab_size;
      ADDR_STATUS: read_data[2:0] = {bist_running_sync, enable_sync, walker_idle_sync};
      ADDR_ERR_STATUS: read_data[1:0] = err_status;
      ADDR_ERR_INFO: read_data[23:0] = err_info;
      ADDR_ERR_VA_LO: read_data = err_va_lo;
      ADDR_ERR_VA_HI: read_data = err_va_hi;
      ADDR_BIST_CTRL: read_data = '0;
      ADDR_BIST_STATUS: read_data[2:0] = {|bist_fail_valid, bist_running_sync, bist_done_sync};
      ADDR_BIST_FAIL: read_data[25:0] = bist_fail_valid;
      default: read_listed = 1'b0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (setup_phase) begin
      apb_prdata <= (!apb_pwrite && read_listed) ? read_data : '0;
      apb_pslverr <= !read_listed;
    end
  end

  // CLK SIDE
  // The configuration copy loads on every cycle while the synchronized
  // ENABLE is low. rst clears that synchronizer, so a reset of rst alone
  // copies the registers again.
  ptw_sync u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (ctrl_enable),
    .q   (cfg_enable)
  );

  always_ff @(posedge clk) begin
    if (!cfg_enable) begin
      cfg_ptab_base <= {ptab_base_hi, ptab_base_lo};
      cfg_ptab_size <= ptab_size;
    end
  end

  always_ff @(posedge clk) begin
    walker_idle_q <= walker_idle;
  end

  // ERROR LOG HOLD
  // A fault is held in err_word from the request until the acknowledge has
  // fallen again. Faults that arrive meanwhile set lost, which travels with
  // the next word.
  ptw_sync u_err_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (err_request_seen),
    .q   (err_ack_sync)
  );

  assign err_idle = !err_request && !err_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_request <= 1'b0;
      err_lost_pending <= 1'b0;
    end else if (err_idle && (err_valid || err_lost_pending)) begin
      err_request <= 1'b1;
      err_lost_pending <= 1'b0;
    end else begin
      if (err_request && err_ack_sync) begin
        err_request <= 1'b0;
      end
      if (err_valid) begin
        err_lost_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (err_idle) begin
      err_word.error <= err_valid;
      err_word.lost <= err_lost_pending;
      err_word.va <= err_va;
      err_word.lpid <= err_lpid;
      err_word.id <= err_id;
      err_word.port <= err_port;
      err_word.fault <= err_fault;
    end
  end

  // BIST START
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
