`timescale 1ns / 1ps

module ptw_tb;
  import ptw_tb_pkg::*;

  localparam int AXI_ID_BITS = 8;   // wider than any context count; the walker drives the low bits
  localparam int MAX_TICKETS = 16384;
  localparam real WATCHDOG_NS = 400000.0;

  // CLOCKS

  real period_ns = 0.851;
  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  bit tck_run = 1;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    #0.137;
    forever begin
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #1.337;
    forever begin
      pclk = 1;
      #2.0;
      pclk = 0;
      #2.0;
    end
  end

  initial begin
    #7.77;
    forever begin
      if (tck_run) tck = 1;
      #20.0;
      tck = 0;
      #20.0;
    end
  end

  // DESIGN

  logic rst_n;
  logic presetn;
  logic trst_n;

  // Drive the resets low from an initial block, not a declaration, so that
  // a start from ones or X sees a falling edge on the asynchronous clears.
  initial begin
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
  end

  logic [3:0] req_valid = '0;
  wire  [3:0] req_ready;
  logic [77:0] req_va [4];
  logic [11:0] req_lpid [4];
  logic [1:0] req_psize [4];
  logic [3:0] req_id [4];
  wire  [3:0] rsp_valid;
  logic [3:0] rsp_ready = '1;
  wire  [3:0] rsp_id [4];
  wire  [39:0] rsp_rpn [4];
  wire  [11:0] rsp_attr [4];
  wire  [3:0] rsp_fault [4];

  wire                   axi_arvalid;
  logic                  axi_arready;
  wire [AXI_ID_BITS-1:0] axi_arid;
  wire [51:0]            axi_araddr;
  wire [7:0]             axi_arlen;
  wire [2:0]             axi_arsize;
  wire [1:0]             axi_arburst;
  wire [3:0]             axi_arcache;
  wire [2:0]             axi_arprot;
  logic                  axi_rvalid;
  wire                   axi_rready;
  logic [AXI_ID_BITS-1:0] axi_rid;
  logic [255:0]          axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;

  logic         inv_req_valid = 0;
  wire          inv_req_ready;
  logic [127:0] inv_req_data = '0;
  wire          inv_ack_valid;
  logic         inv_ack_ready = 1;

  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic tms = 1;
  logic tdi = 0;
  wire  tdo;
  wire [15:0] scan_out;

  ptw_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_va    (req_va[0]),
    .core0_req_lpid  (req_lpid[0]),
    .core0_req_psize (req_psize[0]),
    .core0_req_id    (req_id[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_ready (rsp_ready[0]),
    .core0_rsp_id    (rsp_id[0]),
    .core0_rsp_rpn   (rsp_rpn[0]),
    .core0_rsp_attr  (rsp_attr[0]),
    .core0_rsp_fault (rsp_fault[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_va    (req_va[1]),
    .core1_req_lpid  (req_lpid[1]),
    .core1_req_psize (req_psize[1]),
    .core1_req_id    (req_id[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_ready (rsp_ready[1]),
    .core1_rsp_id    (rsp_id[1]),
    .core1_rsp_rpn   (rsp_rpn[1]),
    .core1_rsp_attr  (rsp_attr[1]),
    .core1_rsp_fault (rsp_fault[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_va    (req_va[2]),
    .core2_req_lpid  (req_lpid[2]),
    .core2_req_psize (req_psize[2]),
    .core2_req_id    (req_id[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_ready (rsp_ready[2]),
    .core2_rsp_id    (rsp_id[2]),
    .core2_rsp_rpn   (rsp_rpn[2]),
    .core2_rsp_attr  (rsp_attr[2]),
    .core2_rsp_fault (rsp_fault[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_va    (req_va[3]),
    .core3_req_lpid  (req_lpid[3]),
    .core3_req_psize (req_psize[3]),
    .core3_req_id    (req_id[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_ready (rsp_ready[3]),
    .core3_rsp_id    (rsp_id[3]),
    .core3_rsp_rpn   (rsp_rpn[3]),
    .core3_rsp_attr  (rsp_attr[3]),
    .core3_rsp_fault (rsp_fault[3]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .inv_req_valid   (inv_req_valid),
    .inv_req_ready   (inv_req_ready),
    .inv_req_data    (inv_req_data),
    .inv_ack_valid   (inv_ack_valid),
    .inv_ack_ready   (inv_ack_ready),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // MEMORY

  logic rready_exempt;

  ptw_l2_model #(.ID_W(AXI_ID_BITS)) u_l2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (rready_exempt),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .arid      (axi_arid),
    .araddr    (axi_araddr),
    .arlen     (axi_arlen),
    .arsize    (axi_arsize),
    .arburst   (axi_arburst),
    .arcache   (axi_arcache),
    .arprot    (axi_arprot),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rid       (axi_rid),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp),
    .rlast     (axi_rlast)
  );

  // CASE DATA

  string test_name;
  string folder;
  logic [127:0] script [MAX_STEPS];
  logic [95:0] requests [MAX_REQUESTS];
  logic [95:0] expected [MAX_EXPECTED];
  logic [383:0] updates [MAX_UPDATES];
  logic [127:0] commands [MAX_COMMANDS];
  int expected_first [MAX_REQUESTS];
  int expected_count [MAX_REQUESTS];
  int update_count;

  // BENCH STATE

  longint cycle = 0;
  int failures = 0;
  int section = 0;
  int mem_epoch = 0;
  int settled_epoch = 0;

  int port_queue [4][$];
  int outstanding [4][16];
  int next_id [4];
  int ready_mode [4] = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
  int accepted [4];
  longint first_seen [4];
  bit held_last [4];
  logic [59:0] payload_last [4];
  int responses_total = 0;
  longint last_accept_cycle = 0;

  int ticket_count = 0;                     // tickets of the script, numbered as the generator numbers them
  int probe_ticket = MAX_TICKETS / 2;       // tickets of the credit probes
  int ticket_request [MAX_TICKETS];
  int ticket_port [MAX_TICKETS];
  int ticket_id [MAX_TICKETS];
  int ticket_state [MAX_TICKETS];   // 0 queued, 1 issued, 2 answered, 3 dropped by reset
  int ticket_epoch [MAX_TICKETS];
  bit ticket_sample [MAX_TICKETS];
  longint ticket_issue [MAX_TICKETS];
  longint ticket_answer [MAX_TICKETS];
  logic [55:0] ticket_value [MAX_TICKETS];

  int inv_queue [$];
  int inv_settles [$];
  int inv_state = 0;                        // 0 idle, 1 presented, 2 accepted
  int ack_mode = READY_HIGH;
  bit ack_last = 0;

  bit enable_expected = 0;
  longint disable_deadline = 0;
  bit test_mode_expected = 0;
  int exempt_cycles = 16;
  bit fast_apb_check = 0;

  int latency_max = -1;
  int latency_samples = 0;
  real hit_interval = -1.0;
  longint window_cycle;
  int window_count;
  bit bist_watch = 0;
  realtime bist_handshakes [$];
  int credit_baseline [4] = '{-1, -1, -1, -1};
  int reads_mark = 0;

  assign rready_exempt = test_mode_expected || exempt_cycles > 0;

  // REPORTING

  bit finished = 0;
  bit debug = $test$plusargs("debug");

  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1;
    total = failures + u_l2.failures;
    if (latency_samples > 0) begin
      $display("FIGURE hit_latency %0d", latency_max);
    end
    if (hit_interval >= 0.0) begin
      $display("FIGURE hit_interval %.2f", hit_interval);
    end
    $display("NOTE reads %0d, at most %0d outstanding, %0d responses", u_l2.reads_total, u_l2.outstanding_max,
             responses_total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", total);
    end
    $finish(0);
  endtask

  function automatic void fail(string text);
    if (finished) return;
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %t section %0d: %s", $realtime, section, text);
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  always @(posedge clk) begin
    if (failures + u_l2.failures >= 20) finish_run();
  end

  // EXPECTED RESPONSES

  function automatic bit acceptable(int ticket, logic [55:0] value, output string allowed);
    int request;
    int first;
    int lower;
    bit found;
    request = ticket_request[ticket];
    first = expected_first[request];
    lower = first;
    for (int k = first; k < first + expected_count[request]; k++) begin
      int epoch;
      epoch = int'(expected[k][79:64]);
      if (expected[k][56] ? epoch <= ticket_epoch[ticket] : epoch <= settled_epoch) lower = k;
    end
    allowed = "";
    found = 0;
    for (int k = lower; k < first + expected_count[request]; k++) begin
      if (int'(expected[k][79:64]) <= mem_epoch) begin
        allowed = {allowed, $sformatf(" %h", expected[k][55:0])};
        if (expected[k][55:0] == value) found = 1;
      end
    end
    return found;
  endfunction

  // PORT DRIVERS

  function automatic int free_id(int port);
    for (int k = 0; k < 16; k++) begin
      int id;
      id = (next_id[port] + k) % 16;
      if (outstanding[port][id] < 0) begin
        next_id[port] = (id + 1) % 16;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void drive();
    for (int port = 0; port < 4; port++) begin
      if (port_queue[port].size() > 0) begin
        int ticket;
        ticket = port_queue[port][0];
        if (ticket_id[ticket] < 0) ticket_id[ticket] = free_id(port);
        if (ticket_id[ticket] >= 0) begin
          req_valid[port] = 1;
          req_id[port] = 4'(ticket_id[ticket]);
          req_va[port] = requests[ticket_request[ticket]][77:0];
          req_psize[port] = requests[ticket_request[ticket]][79:78];
          req_lpid[port] = requests[ticket_request[ticket]][91:80];
        end else begin
          req_valid[port] = 0;
        end
      end else begin
        req_valid[port] = 0;
      end
      if (ready_mode[port] != READY_RANDOM) rsp_ready[port] = ready_mode[port] == READY_HIGH;
    end
    if (inv_state == 0 && inv_queue.size() > 0) begin
      inv_state = 1;
      inv_req_data = commands[inv_queue[0]];
    end
    inv_req_valid = inv_state == 1;
    if (ack_mode != READY_RANDOM) inv_ack_ready = ack_mode == READY_HIGH;
  endfunction

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (ready_mode[port] == READY_RANDOM) rsp_ready[port] = $urandom_range(2) != 0;
    end
    if (ack_mode == READY_RANDOM) inv_ack_ready = $urandom_range(2) != 0;
    drive();
  end

  // MONITOR

  always @(posedge clk) begin
    cycle++;
    if (exempt_cycles > 0) exempt_cycles--;

    // responses, checked before this edge's acknowledgement counts
    for (int port = 0; port < 4; port++) begin
      logic [59:0] payload;
      payload = {rsp_id[port], rsp_fault[port], rsp_attr[port], rsp_rpn[port]};
      if (!rst_n) begin
        held_last[port] = 0;
        continue;
      end
      if (held_last[port] && (!rsp_valid[port] || payload != payload_last[port])) begin
        fail($sformatf("port %0d: response withdrawn or changed before rsp_ready", port));
      end
      if (rsp_valid[port] && !held_last[port]) first_seen[port] = cycle;
      if (rsp_valid[port] && rsp_ready[port]) begin
        int id;
        int ticket;
        string allowed;
        logic [55:0] value;
        id = int'(rsp_id[port]);
        ticket = outstanding[port][id];
        if (debug) $display("DEBUG %t port %0d answers id %0d ticket %0d", $realtime, port, id, ticket);
        value = {rsp_fault[port], rsp_attr[port], rsp_rpn[port]};
        if (ticket < 0) begin
          fail($sformatf("port %0d: response for id %0d, which is not outstanding", port, id));
        end else begin
          if (!acceptable(ticket, value, allowed)) begin
            fail($sformatf("port %0d id %0d request %0d (ticket %0d): got %h, expected one of%s",
                           port, id, ticket_request[ticket], ticket, value, allowed));
          end
          outstanding[port][id] = -1;
          ticket_state[ticket] = 2;
          ticket_answer[ticket] = cycle;
          ticket_value[ticket] = value;
          responses_total++;
          if (ticket_sample[ticket]) begin
            int latency;
            latency = int'(first_seen[port] - 1 - ticket_issue[ticket]);
            latency_samples++;
            if (latency > latency_max) latency_max = latency;
          end
        end
      end
      held_last[port] = rsp_valid[port] && !rsp_ready[port];
      payload_last[port] = payload;
    end

    // requests
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        if (req_ready[port] && cycle > 2) fail($sformatf("port %0d: req_ready high in reset", port));
        continue;
      end
      if (req_ready[port] && !enable_expected && cycle > disable_deadline) begin
        fail($sformatf("port %0d: req_ready high while ENABLE is low", port));
      end
      if (req_valid[port] && req_ready[port]) begin
        int ticket;
        ticket = port_queue[port].pop_front();
        outstanding[port][ticket_id[ticket]] = ticket;
        ticket_state[ticket] = 1;
        ticket_issue[ticket] = cycle;
        ticket_epoch[ticket] = mem_epoch;
        accepted[port]++;
        last_accept_cycle = cycle;
        if (debug) $display("DEBUG %t port %0d takes id %0d ticket %0d request %0d", $realtime, port, ticket_id[ticket],
                            ticket, ticket_request[ticket]);
        if (bist_watch) bist_handshakes.push_back($realtime);
      end
    end

    // invalidations
    if (!rst_n) begin
      if (inv_req_ready && cycle > 2) fail("inv_req_ready high in reset");
      ack_last = 0;
    end else begin
      if (ack_last && !inv_ack_valid) fail("inv_ack_valid withdrawn before inv_ack_ready");
      if (inv_ack_valid && inv_ack_ready) begin
        if (inv_state != 2) begin
          fail("acknowledgement with no invalidation outstanding");
        end else begin
          int settles;
          void'(inv_queue.pop_front());
          settles = inv_settles.pop_front();
          if (settles > settled_epoch) settled_epoch = settles;
          inv_state = 0;
        end
      end
      ack_last = inv_ack_valid && !inv_ack_ready;
      if (inv_state == 2 && inv_req_ready) fail("inv_req_ready high before the acknowledgement");
      if (inv_state == 1 && inv_req_ready) begin
        inv_state = 2;
        if (bist_watch) bist_handshakes.push_back($realtime);
      end
      if (inv_req_ready && !enable_expected && cycle > disable_deadline) begin
        fail("inv_req_ready high while ENABLE is low");
      end
    end
  end

  // The walker's side is sampled here, at the edge itself; the tasks below only act on falling edges.
  int apb_completions = 0;
  logic [31:0] apb_sampled_data;
  bit apb_sampled_error;

  always @(posedge pclk) begin
    if (!presetn && apb_pready) fail("apb_pready high in reset");
    if (apb_psel && apb_penable && apb_pready) begin
      apb_completions++;
      apb_sampled_data = apb_prdata;
      apb_sampled_error = apb_pslverr;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slverr);
    int waits;
    int start;
    waits = 0;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    start = apb_completions;
    if (write && address == REG_CTRL && data[0]) enable_expected = 1;
    forever begin
      @(negedge pclk);
      if (apb_completions != start) break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("apb_pready never rose at %h", address));
        break;
      end
    end
    read_data = apb_sampled_data;
    slverr = apb_sampled_error;
    apb_psel = 0;
    apb_penable = 0;
    if (fast_apb_check && waits > 3) fail("first apb transfer after presetn took more than three cycles");
    fast_apb_check = 0;
    if (write && address == REG_CTRL && !data[0]) begin
      enable_expected = 0;
      disable_deadline = cycle + 6;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    apb_transfer(1, address, data, unused, slverr);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input bit slverr_expected);
    logic [31:0] data;
    bit slverr;
    apb_transfer(0, address, 0, data, slverr);
    if ((data & mask) != (value & mask) || slverr != slverr_expected) begin
      fail($sformatf("apb %h reads %h with pslverr %0d, expected %h under mask %h with pslverr %0d", address, data,
                     slverr, value, mask, slverr_expected));
    end
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                          input int polls);
    logic [31:0] data;
    bit slverr;
    for (int k = 0; k < polls; k++) begin
      apb_transfer(0, address, 0, data, slverr);
      if ((data & mask) == (value & mask)) return;
    end
    fail($sformatf("apb %h never read %h under mask %h (last %h)", address, value, mask, data));
  endtask

  // TEST ACCESS PORT

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  bit tap_at_idle = 0;

  task automatic tap_idle();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_at_idle = 1;
  endtask

  event tap_update;

  // A scan starts and ends in Run-Test/Idle, and tap_update fires as it passes Update-DR or Update-IR.
  // With pause_after, the scan passes Pause after that bit. A scan of no bits goes from Capture to Exit1.
  task automatic tap_scan(input bit instruction, input int bits, input logic [63:0] data_in,
                          output logic [63:0] data_out, input int trst_after = -1, input int pause_after = -1);
    bit out_bit;
    data_out = '0;
    if (!tap_at_idle) tap_idle();
    tap_step(1, 0, out_bit);
    if (instruction) tap_step(1, 0, out_bit);
    tap_step(0, 0, out_bit);
    tap_step(bits == 0, 0, out_bit);
    for (int k = 0; k < bits; k++) begin
      if (k == trst_after) begin
        trst_n = 0;
        #1.5;
        trst_n = 1;
        test_mode_expected = 0;
        exempt_cycles = 16;
        tap_at_idle = 0;
        return;
      end
      tap_step(k == bits - 1 || k == pause_after, data_in[k], out_bit);
      data_out[k] = out_bit;
      if (k == pause_after) begin
        tap_step(0, 0, out_bit);
        tap_step(0, 0, out_bit);
        tap_step(1, 0, out_bit);
        if (k != bits - 1) tap_step(0, 0, out_bit);
      end
    end
    tap_step(1, 0, out_bit);
    -> tap_update;
    tap_step(0, 0, out_bit);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    tap_scan(1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic tap_bist_status(output logic [27:0] status, input int polls);
    logic [63:0] out;
    logic [3:0] captured;
    bit seen_running;
    seen_running = 0;
    tap_instruction(4'b0100, captured);
    for (int k = 0; k < polls; k++) begin
      tap_scan(0, 28, 64'h0, out);
      status = out[27:0];
      if (status[27]) seen_running = 1;
      if ((seen_running || k > 2) && status[26] && !status[27]) return;
    end
    fail($sformatf("BIST_STATUS over the tap never showed DONE (last %h)", status));
  endtask

  // BIST

  task automatic bist_over_apb(input logic [25:0] fail_mask, input bit figures);
    logic [31:0] data;
    bit slverr;
    bit running_seen;
    realtime first_running;
    realtime last_running;
    running_seen = 0;
    bist_handshakes.delete();
    bist_watch = 1;
    apb_write(REG_BIST_CTRL, 1);
    for (int k = 0; k < 4000; k++) begin
      apb_transfer(0, REG_BIST_STATUS, 0, data, slverr);
      if (data[1]) begin
        if (!running_seen) first_running = $realtime;
        running_seen = 1;
        last_running = $realtime;
      end
      if (running_seen && data[0] && !data[1]) break;
    end
    bist_watch = 0;
    if (!running_seen || !data[0]) begin
      fail($sformatf("BIST over apb did not run to DONE (status %h)", data));
      return;
    end
    foreach (bist_handshakes[i]) begin
      if (bist_handshakes[i] > first_running && bist_handshakes[i] < last_running - 20.0) begin
        fail($sformatf("a request or invalidation was taken at %t during BIST", bist_handshakes[i]));
        break;
      end
    end
    apb_check(REG_BIST_STATUS, {29'h0, fail_mask != 0, 2'b01}, 32'h7, 0);
    apb_check(REG_BIST_FAIL, {6'h0, fail_mask}, 32'hFFFF_FFFF, 0);
    if (figures) begin
      $display("FIGURE bist_start_ns %.1f", first_running);
      $display("FIGURE bist_end_ns %.1f", last_running - 20.0);
    end
  endtask

  task automatic bist_over_tap(input logic [25:0] fail_mask, input bit together);
    logic [63:0] out;
    logic [3:0] captured;
    logic [27:0] status;
    int runs;
    bit poller_done;
    runs = 0;
    poller_done = !together;
    tap_instruction(4'b0011, captured);
    if (together) begin
      fork
        begin
          logic [31:0] data;
          bit slverr;
          bit running;
          bit done_seen;
          int after_done;
          @(tap_update);
          apb_write(REG_BIST_CTRL, 1);
          running = 0;
          done_seen = 0;
          after_done = 0;
          for (int k = 0; k < 6000 && after_done < 60; k++) begin
            apb_transfer(0, REG_BIST_STATUS, 0, data, slverr);
            if (data[1] && !running) runs++;
            running = data[1];
            if (runs > 0 && data[0] && !data[1]) done_seen = 1;
            if (done_seen) after_done++;
          end
          poller_done = 1;
        end
      join_none
    end
    tap_scan(0, 1, 64'h1, out);
    repeat (40) @(negedge tck);
    tap_bist_status(status, 40);
    if (status[25:0] != fail_mask) begin
      fail($sformatf("BIST_STATUS over the tap shows fail bits %h, expected %h", status[25:0], fail_mask));
    end
    wait (poller_done);
    if (together && runs != 1) fail($sformatf("apb and tap starts together made %0d runs", runs));
    apb_check(REG_BIST_STATUS, {29'h0, fail_mask != 0, 2'b01}, 32'h7, 0);
    apb_check(REG_BIST_FAIL, {6'h0, fail_mask}, 32'hFFFF_FFFF, 0);
  endtask

  // RESETS

  function automatic void drop_clk_domain();
    if (debug) $display("DEBUG %t rst_n asserted", $realtime);
    for (int port = 0; port < 4; port++) begin
      for (int id = 0; id < 16; id++) begin
        if (outstanding[port][id] >= 0) ticket_state[outstanding[port][id]] = 3;
        outstanding[port][id] = -1;
      end
      held_last[port] = 0;
    end
    inv_queue.delete();
    inv_settles.delete();
    inv_state = 0;
    inv_req_valid = 0;
    settled_epoch = mem_epoch;
  endfunction

  task automatic apply_reset(input int which, input bit skip_ready_check, input int clk_cycles, input int pclk_cycles,
                             input int trst_ps);
    int pending [4];
    fork
      begin
        if (which & 1) begin
          rst_n = 0;
          drop_clk_domain();
          repeat (clk_cycles) @(posedge clk);
          @(negedge clk);
          rst_n = 1;
          for (int port = 0; port < 4; port++) begin
            pending[port] = port_queue[port].size() > 0 ? port_queue[port][0] : -1;
          end
        end
      end
      begin
        if (which & 2) begin
          presetn = 0;
          enable_expected = 0;
          disable_deadline = cycle + longint'(8.0 / period_ns) + 6;
          repeat (pclk_cycles) @(posedge pclk);
          @(negedge pclk);
          presetn = 1;
          fast_apb_check = 1;
          // In test mode the pin bypasses the synchronizer, so apb_pready must follow it before any pclk edge.
          if (test_mode_expected) begin
            #0.01;
            if (apb_pready !== 1'b1) fail("apb_pready still low after presetn rose in test mode");
          end
        end
      end
      begin
        if (which & 4) begin
          trst_n = 0;
          #(trst_ps / 1000.0);
          trst_n = 1;
          test_mode_expected = 0;
          exempt_cycles = 16;
          tap_at_idle = 0;
        end
      end
    join
    @(negedge clk);
    if ((which & 1) && !skip_ready_check && enable_expected) begin
      repeat (4) @(negedge clk);
      for (int port = 0; port < 4; port++) begin
        if (pending[port] >= 0 && ticket_state[pending[port]] == 0) begin
          fail($sformatf("port %0d: the request waiting at rst_n release was not taken within three cycles", port));
        end
      end
    end
  endtask

  // CREDITS

  task automatic credit_probe(input int request);
    int saved [4];
    int start [4];
    for (int port = 0; port < 4; port++) begin
      saved[port] = ready_mode[port];
      ready_mode[port] = READY_LOW;
      start[port] = accepted[port];
      repeat (10) begin
        ticket_request[probe_ticket] = request;
        ticket_port[probe_ticket] = port;
        ticket_id[probe_ticket] = -1;
        ticket_state[probe_ticket] = 0;
        ticket_sample[probe_ticket] = 0;
        port_queue[port].push_back(probe_ticket);
        probe_ticket++;
      end
    end
    drive();
    last_accept_cycle = cycle;
    for (int k = 0; k < 2000 && cycle - last_accept_cycle < 64; k++) @(negedge clk);
    for (int port = 0; port < 4; port++) begin
      int taken;
      taken = accepted[port] - start[port];
      if (credit_baseline[port] < 0) begin
        credit_baseline[port] = taken;
        $display("NOTE port %0d takes %0d requests with rsp_ready low", port, taken);
        if (taken < 4) fail($sformatf("port %0d takes only %0d requests with rsp_ready low", port, taken));
      end else if (taken != credit_baseline[port]) begin
        fail($sformatf("port %0d takes %0d requests with rsp_ready low, %0d at the start", port, taken,
                       credit_baseline[port]));
      end
      ready_mode[port] = saved[port];
    end
    drive();
    quiet(20000);
  endtask

  // WAITING

  function automatic bit all_quiet();
    for (int port = 0; port < 4; port++) begin
      if (port_queue[port].size() > 0) return 0;
      for (int id = 0; id < 16; id++) begin
        if (outstanding[port][id] >= 0) return 0;
      end
    end
    return inv_queue.size() == 0 && inv_state == 0;
  endfunction

  task automatic quiet(input int timeout);
    for (int k = 0; k < timeout; k++) begin
      if (all_quiet()) return;
      @(negedge clk);
    end
    for (int port = 0; port < 4; port++) begin
      for (int id = 0; id < 16; id++) begin
        if (outstanding[port][id] >= 0) begin
          fail($sformatf("port %0d id %0d request %0d (ticket %0d) has no response", port, id,
                         ticket_request[outstanding[port][id]], outstanding[port][id]));
        end
      end
      if (port_queue[port].size() > 0) fail($sformatf("port %0d: %0d requests never taken", port,
                                                      port_queue[port].size()));
    end
    if (inv_state != 0 || inv_queue.size() > 0) fail("invalidations not acknowledged");
  endtask

  // kind 0 counts responses, 1 reads of a watched line, 2 beats of a watched line
  function automatic int counter(int kind, int slot);
    case (kind)
      0: return responses_total;
      1: return u_l2.watch_ars[slot];
      default: return u_l2.watch_beats[slot];
    endcase
  endfunction

  task automatic wait_count(input int kind, input int slot, input int target, input int timeout);
    for (int k = 0; k < timeout; k++) begin
      if (counter(kind, slot) >= target) return;
      @(negedge clk);
    end
    fail($sformatf("timed out waiting for %0d %s", target, kind == 0 ? "responses" :
                   $sformatf("%s of watched line %h", kind == 1 ? "reads" : "beats", u_l2.watch_line[slot] << 5)));
  endtask

  task automatic wait_ticket(input int ticket, input int state, input int timeout);
    for (int k = 0; k < timeout; k++) begin
      if (ticket_state[ticket] >= state) return;
      @(negedge clk);
    end
    fail($sformatf("timed out waiting for ticket %0d", ticket));
  endtask

  // ERROR LOG

  task automatic err_check(input int ticket, input bit lost);
    logic [77:0] va;
    logic [11:0] lpid;
    va = requests[ticket_request[ticket]][77:0];
    lpid = requests[ticket_request[ticket]][91:80];
    apb_check(REG_ERR_STATUS, {30'h0, lost, 1'b1}, 32'h3, 0);
    apb_check(REG_ERR_INFO, {8'h0, va[77:76], lpid, 4'(ticket_id[ticket]), 2'(ticket_port[ticket]),
                             ticket_value[ticket][55:52]}, 32'h00FF_FFFF, 0);
    apb_check(REG_ERR_VA_LO, va[43:12], 32'hFFFF_FFFF, 0);
    apb_check(REG_ERR_VA_HI, va[75:44], 32'hFFFF_FFFF, 0);
    apb_write(REG_ERR_STATUS, 3);
    apb_check(REG_ERR_STATUS, 0, 32'h3, 0);
  endtask

  // LOADING

  task automatic load_case();
    foreach (script[i]) script[i] = '1;
    foreach (requests[i]) requests[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    foreach (updates[i]) updates[i] = '1;
    foreach (commands[i]) commands[i] = '1;
    $readmemh({folder, "/script.hex"}, script);
    $readmemh({folder, "/requests.hex"}, requests);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/updates.hex"}, updates);
    $readmemh({folder, "/invalidations.hex"}, commands);
    u_l2.load(folder);
    foreach (expected_count[i]) expected_count[i] = 0;
    foreach (expected[k]) begin
      int request;
      if (expected[k] == '1) break;
      request = int'(expected[k][95:80]);
      if (expected_count[request] == 0) expected_first[request] = k;
      expected_count[request]++;
    end
    update_count = 0;
    foreach (updates[k]) begin
      if (updates[k] == '1) break;
      update_count++;
    end
    if (script[0] == '1) begin
      fail({"no script in ", folder});
      finish_run();
    end
  endtask

  function automatic void apply_update(int epoch);
    for (int k = 0; k < update_count; k++) begin
      if (int'(updates[k][383:368]) == epoch) begin
        u_l2.write_line(updates[k][319:256], updates[k][351:320], updates[k][255:0]);
      end
    end
    mem_epoch = epoch;
  endfunction

  // SCRIPT

  initial begin
    $timeformat(-9, 1, " ns", 0);
    foreach (outstanding[port, id]) outstanding[port][id] = -1;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      finish_run();
    end
    folder = {"tests/cases/", test_name};
    load_case();
    @(negedge clk);

    for (int step = 0; step < MAX_STEPS && !finished; step++) begin
      logic [7:0] code;
      logic [7:0] field8;
      logic [15:0] field16;
      logic [31:0] field32;
      logic [63:0] field64;
      {code, field8, field16, field32, field64} = script[step];
      case (int'(code))
        OP_END: begin
          quiet(20000);
          if (hit_interval > 2.005) fail($sformatf("hit_interval %.2f is over 2.0", hit_interval));
          if (latency_max > 10) fail($sformatf("hit_latency %0d is over 10", latency_max));
          finish_run();
        end
        OP_ISSUE: begin
          int ticket;
          ticket = ticket_count++;
          ticket_request[ticket] = int'(field32);
          ticket_port[ticket] = int'(field8);
          ticket_id[ticket] = -1;
          ticket_state[ticket] = 0;
          ticket_sample[ticket] = field16[0];
          ticket_port[ticket] = int'(field8);
          port_queue[field8].push_back(ticket);
          drive();
        end
        OP_WAIT: repeat (int'(field32)) @(negedge clk);
        OP_QUIET: quiet(int'(field32));
        OP_APB_WRITE: begin
          apb_write(field32[11:0], field64[31:0]);
          @(negedge clk);
        end
        OP_APB_READ: begin
          apb_check(field32[11:0], field64[31:0], field64[63:32], field8[0]);
          @(negedge clk);
        end
        OP_APB_POLL: begin
          apb_poll(field32[11:0], field64[31:0], field64[63:32], int'(field16));
          @(negedge clk);
        end
        OP_UPDATE: apply_update(int'(field32));
        OP_INVAL: begin
          inv_queue.push_back(int'(field32));
          inv_settles.push_back(int'(field64));
          drive();
        end
        OP_WAIT_INV_ACCEPT: begin
          for (int k = 0; k < int'(field32) && (inv_state != 2 || inv_queue.size() > 1); k++) @(negedge clk);
          if (inv_state != 2) fail("invalidation not accepted");
        end
        OP_WAIT_ACK: begin
          for (int k = 0; k < int'(field32) && (inv_state != 0 || inv_queue.size() > 0); k++) @(negedge clk);
          if (inv_state != 0 || inv_queue.size() > 0) fail("invalidation not acknowledged");
        end
        OP_RSP_READY: begin
          for (int port = 0; port < 4; port++) begin
            if (field8[port]) ready_mode[port] = int'(field16);
          end
          drive();
        end
        OP_ACK_READY: begin
          ack_mode = int'(field16);
          drive();
        end
        OP_AXI_MODE: begin
          u_l2.stall_ar = field8[0];
          u_l2.shuffle = field8[1];
          u_l2.exokay = field8[2];
          u_l2.gap_max = int'(field16);
          u_l2.latency_min = int'(field32[15:0]);
          u_l2.latency_max = int'(field32[31:16]);
        end
        OP_AXI_HOLD: u_l2.hold(field64, int'(field8));
        OP_AXI_RELEASE: begin
          if (field8[0]) u_l2.release_all();
          else u_l2.release_one(field64);
        end
        OP_AXI_WATCH: u_l2.watch(int'(field8), field64);
        OP_WAIT_AR: wait_count(1, int'(field8), int'(field32), int'(field64));
        OP_WAIT_BEAT: wait_count(2, int'(field8), int'(field32), int'(field64));
        OP_CHECK_AR: begin
          if (u_l2.watch_ars[field8] != int'(field32)) begin
            fail($sformatf("watched line %h was read %0d times, expected %0d", u_l2.watch_line[field8] << 5,
                           u_l2.watch_ars[field8], field32));
          end
        end
        OP_WAIT_TICKET: wait_ticket(int'(field32), 2, int'(field64));
        OP_WAIT_ISSUED: wait_ticket(int'(field32), 1, int'(field64));
        OP_WAIT_REL: begin
          longint target;
          int reference;
          wait_ticket(int'(field32), 1, 4000);
          reference = int'(field64[31:0]);
          target = ticket_issue[field32] + (ticket_answer[reference] - ticket_issue[reference]) + longint'($signed(field16));
          if (cycle >= target) fail("relative issue point already passed");
          while (cycle < target - 1) @(negedge clk);
        end
        OP_RESET: begin
          apply_reset(int'(field8), field16[0], int'(field32), int'(field64[31:0]), int'(field64[63:32]));
        end
        OP_BIST_APB: begin
          bist_over_apb(field64[25:0], field8[0]);
          @(negedge clk);
        end
        OP_FAULT: ptw_fault_pkg::add_stuck_fault(int'(field8), int'(field16), int'(field32), field64[0]);
        OP_FAULT_CLEAR: ptw_fault_pkg::clear_faults();
        OP_TAP_IDCODE: begin
          logic [63:0] out;
          logic [3:0] captured;
          // After a reset the instruction is IDCODE already, so the first scan is of the data register.
          if (field8[0]) begin
            trst_n = 0;
            #5.0;
            trst_n = 1;
            test_mode_expected = 0;
            exempt_cycles = 16;
            tap_step(0, 0, out[0]);
          end else begin
            tap_idle();
          end
          tap_at_idle = 1;
          // PAUSES AND AN EMPTY INSTRUCTION SCAN
          if (field8[2]) begin
            tap_scan(1, 4, 64'h2, out, -1, 1);
            if (out[3:0] != 4'b0001) fail($sformatf("the paused instruction scan captures %b", out[3:0]));
            tap_scan(1, 0, 64'h0, out);
            tap_scan(0, 0, 64'h0, out);
            tap_scan(0, 32, 64'h0, out, -1, 12);
            if (out[31:0] != 32'h1A7E_C0D3) fail($sformatf("IDCODE paused after bit 12 reads %h", out[31:0]));
            tap_scan(0, 32, 64'h0, out, -1, 31);
            if (out[31:0] != 32'h1A7E_C0D3) fail($sformatf("IDCODE paused after its last bit reads %h", out[31:0]));
          end
          if (field8[1]) begin
            tap_scan(0, 32, 64'h0, out, 10);
            tap_step(0, 0, out[0]);
            tap_at_idle = 1;
          end
          tap_scan(0, 32, 64'h0, out);
          if (out[31:0] != 32'h1A7E_C0D3) fail($sformatf("IDCODE reads %h", out[31:0]));
          tap_instruction(4'b0001, captured);
          if (captured != 4'b0001) fail($sformatf("the instruction register captures %b", captured));
          tap_scan(0, 32, 64'h0, out);
          if (out[31:0] != 32'h1A7E_C0D3) fail($sformatf("IDCODE after the instruction reads %h", out[31:0]));
          @(negedge clk);
        end
        OP_TAP_BYPASS: begin
          logic [63:0] out;
          logic [3:0] captured;
          tap_instruction(field32[3:0], captured);
          tap_scan(0, 9, 64'h16B, out);
          if (out[8:0] != 9'h0D6) fail($sformatf("bypass with code %b shifts out %h", field32[3:0], out[8:0]));
          @(negedge clk);
        end
        OP_TAP_SCAN: begin
          logic [63:0] out;
          logic [3:0] captured;
          tap_instruction(4'b0010, captured);
          if (field32[0]) test_mode_expected = 1;
          tap_scan(0, 1, 64'(field32[0]), out);
          test_mode_expected = field32[0];
          exempt_cycles = 16;
          @(negedge clk);
        end
        OP_TAP_BIST: begin
          bist_over_tap(field64[25:0], field8[0]);
          @(negedge clk);
        end
        OP_TCK: tck_run = field32[0];
        OP_EXPECT_TEST_MODE: begin
          repeat (10) @(negedge clk);
          if (axi_rready !== !field32[0]) fail($sformatf("axi_rready is %b in test mode %0d", axi_rready, field32[0]));
        end
        OP_WINDOW: begin
          int base;
          base = (field8 == WINDOW_HIT_OPEN || field8 == WINDOW_STORM_OPEN) ? responses_total : window_count;
          wait_count(0, 0, base + int'(field32), 100000);
          if (field8 == WINDOW_HIT_OPEN || field8 == WINDOW_STORM_OPEN) begin
            window_cycle = cycle;
            window_count = responses_total;
            if (field8 == WINDOW_STORM_OPEN) $display("FIGURE storm_start_ns %.1f", $realtime);
          end else begin
            if (field8 == WINDOW_HIT_CLOSE) hit_interval = real'(cycle - window_cycle) / real'(responses_total - window_count);
            if (field8 == WINDOW_STORM_CLOSE) $display("FIGURE storm_end_ns %.1f", $realtime);
          end
        end
        OP_CREDIT: credit_probe(int'(field32));
        OP_ERR_CHECK: begin
          err_check(int'(field32), field8[0]);
          @(negedge clk);
        end
        OP_READS_MARK: reads_mark = u_l2.reads_total;
        OP_CHECK_SPAN: begin
          longint first_answer;
          longint last_answer;
          first_answer = -1;
          last_answer = -1;
          for (int ticket = int'(field32); ticket < int'(field32) + int'(field16); ticket++) begin
            wait_ticket(ticket, 2, 8000);
            if (first_answer < 0 || ticket_answer[ticket] < first_answer) first_answer = ticket_answer[ticket];
            if (ticket_answer[ticket] > last_answer) last_answer = ticket_answer[ticket];
          end
          if (last_answer - first_answer > longint'(field64)) begin
            fail($sformatf("%0d answers took %0d cycles, at most %0d expected", field16, last_answer - first_answer,
                           field64));
          end
        end
        OP_CHECK_READS: begin
          if (u_l2.reads_total - reads_mark != int'(field32)) begin
            fail($sformatf("%0d AXI reads since the mark, expected %0d", u_l2.reads_total - reads_mark, field32));
          end
        end
        OP_SECTION: begin
          section = int'(field32);
          $display("NOTE %t section %0d", $realtime, section);
        end
        default: begin
          fail($sformatf("unknown step %h at %0d", code, step));
          finish_run();
        end
      endcase
    end
  end

endmodule
