// Core port: input register, response queue and output register.
module ptw_core_port
  import ptw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   accept_enable,   // reset released, enabled, no BIST run

  // CORE REQUEST
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [VA_W-1:0]        req_va,
  input  logic [LPID_W-1:0]      req_lpid,
  input  logic [1:0]             req_psize,
  input  logic [ID_W-1:0]        req_id,

  // CORE RESPONSE
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [ID_W-1:0]        rsp_id,
  output logic [RPN_W-1:0]       rsp_rpn,
  output logic [ATTR_W-1:0]      rsp_attr,
  output logic [FAULT_W-1:0]     rsp_fault,

  // ISSUE
  output logic                   pending,         // the input register holds a request
  output key_t                   pending_key,
  output logic                   credit,          // a queue slot is free
  output logic [1:0]             free_slot,
  input  logic                   issue,           // primary slot issues and takes free_slot
  input  logic                   release_input,   // secondary slot issues

  // RESULTS
  input  logic                   done_valid,      // stage 8 answer
  input  logic [1:0]             done_slot,
  input  result_t                done_result,
  input  logic [QUEUE_DEPTH-1:0] answer_slots,    // context answer
  input  result_t                answer_result,

  // STATUS
  output logic [QUEUE_DEPTH-1:0] slot_busy,
  output logic [QUEUE_DEPTH-1:0] slot_filled,     // a response waits in the queue or the output register

  // ERROR LOG
  output logic                   err_valid,
  output logic [FAULT_W-1:0]     err_fault,
  output logic [ID_W-1:0]        err_id,
  output logic [LPID_W-1:0]      err_lpid,
  output logic [77:12]           err_va
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;
  localparam logic [1:0] SLOT_OUT = 2'd3;

  // INPUT REGISTER
  logic              in_valid;
  key_t              in_key;
  logic [ID_W-1:0]   in_id;

  assign req_ready = accept_enable && (!in_valid || release_input);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (req_valid && req_ready) begin
      in_valid <= 1'b1;
    end else if (release_input) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      in_key <= '{lpid: req_lpid, vpn: req_va[77:12], psize: req_psize};
      in_id <= req_id;
    end
  end

  assign pending = in_valid;
  assign pending_key = in_key;

  // SLOT STATE
  logic [QUEUE_DEPTH-1:0][1:0] state;
  logic [QUEUE_DEPTH-1:0]      free;
  logic [QUEUE_DEPTH-1:0]      ready;
  logic [1:0]                  ready_slot;
  logic                        any_ready;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      free[slot] = state[slot] == SLOT_FREE;
      ready[slot] = state[slot] == SLOT_READY;
      slot_busy[slot] = state[slot] != SLOT_FREE;
      slot_filled[slot] = state[slot] == SLOT_READY || state[slot] == SLOT_OUT;
    end
  end

  always_comb begin
    free_slot = 2'd0;
    for (int slot = QUEUE_DEPTH - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        free_slot = 2'(slot);
      end
    end
    ready_slot = 2'd0;
    for (int slot = QUEUE_DEPTH - 1; slot >= 0; slot--) begin
      if (ready[slot]) begin
        ready_slot = 2'(slot);
      end
    end
  end

  assign credit = |free;
  assign any_ready = |ready;

  // OUTPUT REGISTER CONTROL
  // A stage 8 answer goes straight to the output register when it opens,
  // else a waiting slot moves up. rsp_ready enters only the load enable.
  logic              out_valid;
  logic [1:0]        out_slot;
  logic [ID_W-1:0]   out_id;
  result_t           out_result;
  logic              taken;
  logic              out_open;
  logic              candidate;
  logic              out_load;
  logic              bypass;
  logic              move;

  assign taken = out_valid && rsp_ready && !test_mode;
  assign out_open = !out_valid || taken;
  assign candidate = done_valid || any_ready;
  assign out_load = candidate && out_open;
  assign bypass = done_valid && out_open;
  assign move = out_open && !done_valid && any_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (issue && free_slot == 2'(slot)) begin
          state[slot] <= SLOT_WAIT;
        end
        if (done_valid && done_slot == 2'(slot)) begin
          state[slot] <= bypass ? SLOT_OUT : SLOT_READY;
        end
        if (answer_slots[slot]) begin
          state[slot] <= SLOT_READY;
        end
        if (move && ready_slot == 2'(slot)) begin
          state[slot] <= SLOT_OUT;
        end
        if (taken && out_slot == 2'(slot)) begin
          state[slot] <= SLOT_FREE;
        end
      end
    end
  end

  // SLOT DATA
  logic                                slot_clk;
  logic                                slot_load;
  logic [QUEUE_DEPTH-1:0][ID_W-1:0]    slot_id;
  logic [QUEUE_DEPTH-1:0][LPID_W-1:0]  slot_lpid;
  logic [QUEUE_DEPTH-1:0][77:12]       slot_va;
  result_t [QUEUE_DEPTH-1:0]           slot_result;

  assign slot_load = issue || done_valid || |answer_slots;

  ptw_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (issue && free_slot == 2'(slot)) begin
        slot_id[slot] <= in_id;
        slot_lpid[slot] <= in_key.lpid;
        slot_va[slot] <= in_key.vpn;
      end
      if (done_valid && done_slot == 2'(slot)) begin
        slot_result[slot] <= done_result;
      end
      if (answer_slots[slot]) begin
        slot_result[slot] <= answer_result;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_slot <= done_valid ? done_slot : ready_slot;
      out_id <= done_valid ? slot_id[done_slot] : slot_id[ready_slot];
      out_result <= done_valid ? done_result : slot_result[ready_slot];
    end
  end

  assign rsp_valid = out_valid && !test_mode;
  assign rsp_id = out_id;
  assign rsp_rpn = out_result.rpn;
  assign rsp_attr = out_result.attr;
  assign rsp_fault = out_result.fault;

  // ERROR LOG
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= taken && out_result.fault != FAULT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      err_fault <= out_result.fault;
      err_id <= out_id;
      err_lpid <= slot_lpid[out_slot];
      err_va <= slot_va[out_slot];
    end
  end

endmodule
