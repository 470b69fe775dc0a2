`timescale 1ns / 1ps

module reset_xcheck_tb;

  `include "ptw_gate_pins.svh"

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int READY_CYCLES = 16;

  int failures;
  int wait_cycles;
  bit monitoring;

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

  function automatic logic control_value(string name);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_names[index] == name) return control[CONTROLS - 1 - index];
    end
    $fatal(1, "no control output %s", name);
  endfunction

  function automatic void expect_controls(string moment, string names [], logic value);
    foreach (names[index]) begin
      logic seen;
      seen = control_value(names[index]);
      if (seen !== value) fail($sformatf("%s: %s is %b, expected %b", moment, names[index], seen, value));
    end
  endfunction

  function automatic void expect_known(string moment);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[CONTROLS - 1 - index])) begin
        fail($sformatf("%s: %s is %b", moment, control_names[index], control[CONTROLS - 1 - index]));
      end
    end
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

  // APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    while (apb_pready !== 1'b1) begin
      if (++cycles > 16) begin
        fail("APB write never saw pready");
        break;
      end
      @(negedge pclk);
    end
    if (apb_pslverr !== 1'b0) fail($sformatf("APB write of 0x%03h ended with pslverr %b", address, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // RESETS
  // Each reset is held for exactly its minimum. tck never toggles, so only
  // trst_n can clear the TAP and test mode.
  task automatic reset_clk_side();
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    expect_known("end of rst_n");
    expect_controls("end of rst_n", '{"core0_req_ready", "core1_req_ready", "core2_req_ready",
      "core3_req_ready", "core0_rsp_valid", "core1_rsp_valid", "core2_rsp_valid", "core3_rsp_valid",
      "axi_arvalid", "axi_rready", "inv_req_ready", "inv_ack_valid"}, 1'b0);
    rst_n = 1'b1;
  endtask

  task automatic reset_pclk_side();
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    expect_controls("end of presetn", '{"apb_pready", "apb_pslverr"}, 1'b0);
    presetn = 1'b1;
  endtask

  initial begin
    quiet_inputs();
    tck = 1'b0;
    trst_n = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    failures = 0;
    monitoring = 1'b0;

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
    expect_controls("after reset", '{"axi_rready", "apb_pready"}, 1'b1);
    expect_controls("after reset, ENABLE 0", '{"core0_req_ready", "core1_req_ready", "core2_req_ready",
      "core3_req_ready", "inv_req_ready", "core0_rsp_valid", "core1_rsp_valid", "core2_rsp_valid",
      "core3_rsp_valid", "axi_arvalid", "inv_ack_valid", "apb_pslverr"}, 1'b0);
    $display("XCHECK after reset: test mode %b, tdo %b, controls %b", test_mode, tdo, control);
    monitoring = 1'b1;

    apb_write(ADDR_CTRL, 32'h1);
    wait_cycles = 0;
    while (req_ready !== 4'b1111 || inv_req_ready !== 1'b1) begin
      @(negedge clk);
      if (++wait_cycles > READY_CYCLES) begin
        fail($sformatf("ENABLE written, but after %0d clk the core readies are %b and inv_req_ready %b",
                       READY_CYCLES, req_ready, inv_req_ready));
        break;
      end
    end
    $display("XCHECK readies %b and inv_req_ready %b within %0d clk of the end of the CTRL write", req_ready, inv_req_ready, wait_cycles);
    repeat (64) @(negedge clk);
    expect_controls("64 clk after ENABLE", '{"core0_req_ready", "core1_req_ready", "core2_req_ready",
      "core3_req_ready", "inv_req_ready", "axi_rready"}, 1'b1);
    if (test_mode !== 1'b0) fail($sformatf("test mode is %b at the end", test_mode));
    $display("XCHECK at the end: test mode %b, tdo %b, controls %b", test_mode, tdo, control);

    if (failures == 0) begin
      $display("XCHECK RESULT PASS");
    end else begin
      $display("XCHECK RESULT FAIL");
      $error("%0d reset X check failures", failures);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("XCHECK FAIL the bench timed out");
    $display("XCHECK RESULT FAIL");
    $fatal(1, "time-out");
  end

endmodule
