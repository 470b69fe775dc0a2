`timescale 1ns / 1ps

module fence_xcheck_tb;

  `include "ptw_gate_pins.svh"

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_PORT_FENCE = 12'h018;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int READY_CYCLES = 16;
  // Three cycles from the first clk edge that samples the rst_n release
  localparam int RELEASE_READY_CYCLES = 1 + 3;
  localparam int ANSWER_CYCLES = 400;
  localparam int REQUESTS = 3;

  int failures;
  bit monitoring;
  int floating_port;       // inputs of this port are X after reset
  string floating;         // which of them: all, valid or rsp_ready
  logic [3:0] fence_mask;  // written to PORT_FENCE

  // CONTROL OUTPUTS
  localparam int CONTROLS = 14;
  wire [CONTROLS-1:0] control = {req_ready, rsp_valid, axi_arvalid, axi_rready,
                                 inv_req_ready, inv_ack_valid, apb_pready, apb_pslverr};
  string control_names [CONTROLS] = '{
    "core3_req_ready", "core2_req_ready", "core1_req_ready", "core0_req_ready",
    "core3_rsp_valid", "core2_rsp_valid", "core1_rsp_valid", "core0_rsp_valid",
    "axi_arvalid", "axi_rready", "inv_req_ready", "inv_ack_valid", "apb_pready", "apb_pslverr"};
  bit reported [CONTROLS];

  wire test_mode = `TEST_MODE_OUTPUT ^ `TEST_MODE_INVERTED;

  function automatic void fail(string message);
    failures++;
    $display("XCHECK FAIL at %.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_known(string moment);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[CONTROLS - 1 - index])) begin
        fail($sformatf("%s: %s is %b", moment, control_names[index], control[CONTROLS - 1 - index]));
      end
    end
  endfunction

  function automatic bit fenced(int port);
    return fence_mask[port];
  endfunction

  function automatic logic [3:0] working_ports();
    logic [3:0] ports;
    for (int port = 0; port < 4; port++) ports[port] = port != floating_port && !fenced(port);
    return ports;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #0.426 clk = 1'b1;
      #0.425 clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      pclk = 1'b1;
      #2.0 pclk = 1'b0;
      #2.0;
    end
  end

  // X MONITOR
  always @(negedge clk or negedge pclk) begin
    if (monitoring) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (!reported[index] && $isunknown(control[CONTROLS - 1 - index])) begin
          reported[index] = 1'b1;
          fail($sformatf("%s became %b", control_names[index], control[CONTROLS - 1 - index]));
        end
      end
    end
  end

  // FENCED PORT
  // Every change counts, zero-width pulses of the zero-delay run included.
  bit fenced_ready_seen;
  bit fenced_valid_seen;
  always @(req_ready or rsp_valid or monitoring) begin
    if (monitoring && fenced(floating_port)) begin
      if (!fenced_ready_seen && req_ready[floating_port] !== 1'b0) begin
        fenced_ready_seen = 1'b1;
        fail($sformatf("fenced core%0d_req_ready rose to %b", floating_port, req_ready[floating_port]));
      end
      if (!fenced_valid_seen && rsp_valid[floating_port] !== 1'b0) begin
        fenced_valid_seen = 1'b1;
        fail($sformatf("fenced core%0d_rsp_valid rose to %b", floating_port, rsp_valid[floating_port]));
      end
    end
  end

  task automatic float_inputs(int port);
    if (floating != "rsp_ready") req_valid[port] = 1'bx;
    if (floating == "all") begin
      req_va[port] = 'x;
      req_lpid[port] = 'x;
      req_psize[port] = 'x;
      req_id[port] = 'x;
    end
    if (floating != "valid") rsp_ready[port] = 1'bx;
  endtask

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    while (apb_pready !== 1'b1) begin
      if (++cycles > 16) begin
        fail($sformatf("APB access to 0x%03h never saw pready", address));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("APB write of 0x%03h ended with pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("APB read of 0x%03h ended with pslverr %b", address, error));
  endtask

  // Clear-to-set order of the interface: ENABLE 0 seen at clk and the walker
  // idle, then PORT_FENCE, then ENABLE.
  task automatic set_fence(string phase);
    logic [31:0] value;
    apb_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b01) fail($sformatf("%s: STATUS is %h before the fence write, expected idle and ENABLE 0", phase, value));
    apb_write(ADDR_PORT_FENCE, {28'b0, fence_mask});
    apb_read(ADDR_PORT_FENCE, value);
    if (value !== {28'b0, fence_mask}) fail($sformatf("%s: PORT_FENCE reads %h, written %h", phase, value, fence_mask));
    $display("XCHECK %s: PORT_FENCE %b written and read back %h", phase, fence_mask, value);
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  // AXI MEMORY
  // Every read returns zeros with OKAY, so a partition entry reads V = 0.
  // Addresses are taken at the falling edge before the handshake and answered
  // from the next falling edge on.
  typedef struct {
    logic [AXI_ID_BITS-1:0] id;
    int beats;
  } read_t;
  read_t reads [$];
  bit beat_taken;
  int reads_seen;

  initial begin
    axi_arready = 1'b0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        reads.delete();
        beat_taken = 1'b0;
        axi_arready = 1'b0;
        axi_rvalid = 1'b0;
        axi_rlast = 1'b0;
        continue;
      end
      if (beat_taken) begin
        reads[0].beats--;
        if (reads[0].beats == 0) void'(reads.pop_front());
      end
      axi_rvalid = reads.size() > 0;
      axi_rid = axi_rvalid ? reads[0].id : '0;
      axi_rlast = axi_rvalid && reads[0].beats == 1;
      axi_rdata = '0;
      axi_rresp = '0;
      beat_taken = axi_rvalid && axi_rready === 1'b1;
      if (axi_arready && axi_arvalid === 1'b1) begin
        reads.push_back('{id: axi_arid, beats: int'(axi_arlen) + 1});
        reads_seen++;
      end
      axi_arready = 1'b1;
    end
  end

  // REQUESTS
  // Per port: a reserved page size (fault 3), a partition above the one-entry
  // table (fault 2) and partition 0, whose zero entry is read (fault 2).
  int answers [4];
  int taken [4];
  logic [3:0] expected_fault [4][16];
  bit owed [4][16];

  task automatic request(int port, logic [3:0] id, logic [11:0] lpid, logic [1:0] psize, logic [3:0] fault);
    int cycles;
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_id[port] = id;
    req_lpid[port] = lpid;
    req_psize[port] = psize;
    req_va[port] = {port[5:0], 36'h0, id, 32'h1000 * (port + 1)};
    expected_fault[port][id] = fault;
    cycles = 0;
    while (req_ready[port] !== 1'b1) begin
      if (++cycles > READY_CYCLES) begin
        fail($sformatf("core%0d request %0d not taken within %0d clk", port, id, READY_CYCLES));
        req_valid[port] = 1'b0;
        return;
      end
      @(negedge clk);
    end
    owed[port][id] = 1'b1;
    taken[port]++;
    @(negedge clk);
    req_valid[port] = 1'b0;
    req_id[port] = '0;
    req_lpid[port] = '0;
    req_psize[port] = '0;
    req_va[port] = '0;
  endtask

  always @(negedge clk) begin
    if (monitoring) begin
      for (int port = 0; port < 4; port++) begin
        if (port != floating_port && rsp_valid[port] === 1'b1 && rsp_ready[port] === 1'b1) begin
          logic [3:0] id;
          id = rsp_id[port];
          if ($isunknown(id) || !owed[port][id]) begin
            fail($sformatf("core%0d answered id %h, which it does not owe", port, id));
          end else begin
            owed[port][id] = 1'b0;
            answers[port]++;
            if (rsp_fault[port] !== expected_fault[port][id] || rsp_rpn[port] !== '0 || rsp_attr[port] !== '0) begin
              fail($sformatf("core%0d id %0d answered fault %h rpn %h attr %h, expected fault %h",
                             port, id, rsp_fault[port], rsp_rpn[port], rsp_attr[port], expected_fault[port][id]));
            end
          end
        end
      end
    end
  end

  task automatic requests(int port);
    request(port, 4'd1, 12'd0, 2'd3, 4'h3);
    request(port, 4'd2, 12'd7, 2'd0, 4'h2);
    request(port, 4'd3, 12'd0, 2'd0, 4'h2);
  endtask

  // Every working port must see its ready rise, have each request taken and
  // answered, and the fenced port none of it.
  task automatic traffic(string phase, int ready_limit);
    logic [3:0] ports;
    int cycles;
    int ready_cycles [4];
    int cycles_done;
    ports = working_ports();
    for (int port = 0; port < 4; port++) begin
      answers[port] = 0;
      taken[port] = 0;
      ready_cycles[port] = -1;
    end

    cycles = 0;
    while ((req_ready & ports) !== ports && cycles < ready_limit) begin
      for (int port = 0; port < 4; port++) begin
        if (ready_cycles[port] < 0 && req_ready[port] === 1'b1) ready_cycles[port] = cycles;
      end
      @(negedge clk);
      cycles++;
    end
    for (int port = 0; port < 4; port++) begin
      if (ready_cycles[port] < 0 && req_ready[port] === 1'b1) ready_cycles[port] = cycles;
      if (ports[port] && ready_cycles[port] < 0) begin
        fail($sformatf("%s: core%0d_req_ready is %b after %0d clk", phase, port, req_ready[port], ready_limit));
      end
    end

    fork
      if (ports[0]) requests(0);
      if (ports[1]) requests(1);
      if (ports[2]) requests(2);
      if (ports[3]) requests(3);
    join

    cycles_done = 0;
    while (cycles_done < ANSWER_CYCLES) begin
      bit all_answered;
      all_answered = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (ports[port] && answers[port] < REQUESTS) all_answered = 1'b0;
      end
      if (all_answered) break;
      @(negedge clk);
      cycles_done++;
    end
    for (int port = 0; port < 4; port++) begin
      if (ports[port]) begin
        if (answers[port] != REQUESTS) fail($sformatf("%s: core%0d answered %0d of %0d", phase, port, answers[port], REQUESTS));
        $display("XCHECK %s: core%0d ready after %0d clk, took %0d, answered %0d of %0d",
                 phase, port, ready_cycles[port], taken[port], answers[port], REQUESTS);
      end
    end
  endtask

  // INVALIDATION
  task automatic invalidate_all(string phase);
    int cycles;
    @(negedge clk);
    inv_req_valid = 1'b1;
    inv_req_data = {2'd3, 126'b0};
    cycles = 0;
    while (inv_req_ready !== 1'b1 && cycles <= READY_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (inv_req_ready !== 1'b1) fail($sformatf("%s: inv_req_ready is %b after %0d clk", phase, inv_req_ready, READY_CYCLES));
    @(negedge clk);
    inv_req_valid = 1'b0;
    inv_req_data = '0;
    cycles = 0;
    while (inv_ack_valid !== 1'b1 && cycles <= ANSWER_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (inv_ack_valid !== 1'b1) fail($sformatf("%s: no invalidation acknowledgement within %0d clk", phase, ANSWER_CYCLES));
    else $display("XCHECK %s: invalidation acknowledged after %0d clk", phase, cycles);
    @(negedge clk);
  endtask

  // RESETS
  task automatic reset_clk_side();
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_pclk_side();
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    quiet_inputs();
    tck = 1'b0;
    trst_n = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    failures = 0;
    monitoring = 1'b0;
    reads_seen = 0;
    if (!$value$plusargs("floating_port=%d", floating_port)) floating_port = 0;
    if (!$value$plusargs("fence=%b", fence_mask)) fence_mask = 4'b0001 << floating_port;
    if (!$value$plusargs("floating=%s", floating)) floating = "all";
    if (floating_port < 0 || floating_port > 3) $fatal(1, "floating_port %0d", floating_port);
    if (floating != "all" && floating != "valid" && floating != "rsp_ready") $fatal(1, "floating %s", floating);
    $display("XCHECK core%0d inputs X after reset (%s), PORT_FENCE %b", floating_port, floating, fence_mask);

    fork
      begin
        #1.0 trst_n = 1'b1;
      end
      reset_clk_side();
      reset_pclk_side();
    join
    repeat (4) @(posedge pclk);
    repeat (8) @(posedge clk);
    @(negedge clk);
    expect_known("after reset");
    if (test_mode !== 1'b0) fail($sformatf("test mode (%s) is %b after trst_n with tck stopped", `TEST_MODE_CELL, test_mode));

    // FENCE, THEN ENABLE
    float_inputs(floating_port);
    monitoring = 1'b1;
    set_fence("enable");
    traffic("enable", READY_CYCLES);
    invalidate_all("enable");
    $display("XCHECK enable: %0d AXI reads", reads_seen);

    // RST_N ALONE
    // PORT_FENCE keeps its value and the clk copy is loaded again before any
    // ready rises.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    traffic("rst_n", RELEASE_READY_CYCLES);

    // PRESETN ALONE
    // PORT_FENCE and CTRL clear, so every ready falls, and the fence is
    // written again before ENABLE.
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    if (req_ready !== 4'b0000) fail($sformatf("presetn: readies are %b after ENABLE cleared", req_ready));
    apb_read(ADDR_PORT_FENCE, value);
    if (value !== 32'h0) fail($sformatf("presetn: PORT_FENCE reads %h after presetn", value));
    set_fence("presetn");
    traffic("presetn", READY_CYCLES);
    invalidate_all("presetn");

    repeat (16) @(negedge clk);
    expect_known("at the end");
    if (test_mode !== 1'b0) fail($sformatf("test mode is %b at the end", test_mode));
    $display("XCHECK at the end: test mode %b, controls %b, %0d AXI reads", test_mode, control, reads_seen);

    if (failures == 0) begin
      $display("XCHECK RESULT PASS");
    end else begin
      $display("XCHECK RESULT FAIL");
      $error("%0d fence X check failures", failures);
    end
    $finish;
  end

  initial begin
    #6000;
    $display("XCHECK FAIL the bench timed out");
    $display("XCHECK RESULT FAIL");
    $fatal(1, "time-out");
  end

endmodule
