`timescale 1ns / 1ps

module scan_shift_tb;

  `include "ptw_gate_pins.svh"

  localparam realtime SHIFT_PERIOD = 10.0;   // clk and pclk from one tester source
  localparam realtime TCK_PERIOD = 40.0;
  localparam int CHAINS = 16;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;

  int    shift_cycles;
  string stream_path;
  logic  stream_in [CHAINS][$];
  logic  stream_out [CHAINS][$];
  logic  test_mode_read;

  // JTAG
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms_value);
    logic ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic ignored;
    tap_move(1'b1);   // Select-DR
    tap_move(1'b1);   // Select-IR
    tap_move(1'b0);   // Capture-IR
    tap_move(1'b0);   // Shift-IR
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], ignored);
    end
    tap_move(1'b1);   // Update-IR
    tap_move(1'b0);   // Run-Test/Idle
  endtask

  task automatic scan_data_bit(input logic value, output logic captured);
    tap_move(1'b1);   // Select-DR
    tap_move(1'b0);   // Capture-DR
    tap_move(1'b0);   // Shift-DR
    tap_step(1'b1, value, captured);
    tap_move(1'b1);   // Update-DR
    tap_move(1'b0);   // Run-Test/Idle, the register takes the bit
  endtask

  task automatic enter_test_mode();
    logic ignored;
    trst_n = 1'b0;
    #5;
    trst_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    load_instruction(IR_SCAN_MODE);
    scan_data_bit(1'b1, ignored);
    // A second scan reads the register back at Capture-DR and writes 1 again.
    scan_data_bit(1'b1, test_mode_read);
  endtask

  // PATTERN
  // Each bit is a hash of chain and cycle. Streams from one linear sequence
  // with different seeds are shifted copies of each other, and a swap of two
  // chains could then match at another length.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] hash;
    hash = 32'(cycle) * 32'h9E3779B1 + 32'(chain) * 32'h85EBCA77 + 32'h1;
    hash ^= hash >> 16;
    hash *= 32'h85EBCA6B;
    hash ^= hash >> 13;
    hash *= 32'hC2B2AE35;
    hash ^= hash >> 16;
    return hash[0];
  endfunction

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        stream_in[chain].push_back(pattern_bit(chain, cycle));
      end
    end
  endtask

  // SHIFT
  task automatic shift();
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_in[chain][cycle];
      end
      #(SHIFT_PERIOD / 4);
      clk = 1'b1;
      pclk = 1'b1;
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain].push_back(scan_out[chain]);
      end
      #(SHIFT_PERIOD / 4);
      clk = 1'b0;
      pclk = 1'b0;
      #(SHIFT_PERIOD / 4);
    end
  endtask

  // REPORT
  task automatic write_streams();
    int file;
    file = $fopen(stream_path, "w");
    if (file == 0) begin
      $fatal(1, "cannot write %s", stream_path);
    end
    $fdisplay(file, "TEST_MODE %b", test_mode_read);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "CHAIN %0d IN ", chain);
      for (int cycle = 0; cycle < stream_in[chain].size(); cycle++) $fwrite(file, "%b", stream_in[chain][cycle]);
      $fwrite(file, "\nCHAIN %0d OUT ", chain);
      for (int cycle = 0; cycle < stream_out[chain].size(); cycle++) $fwrite(file, "%b", stream_out[chain][cycle]);
      $fwrite(file, "\n");
    end
    $fdisplay(file, "DONE");
    $fclose(file);
  endtask

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || !$value$plusargs("streams=%s", stream_path)) begin
      $fatal(1, "needs +shift_cycles=N and +streams=FILE");
    end
    quiet_inputs();
    clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;

    enter_test_mode();
    $display("SCAN test mode read back through the TAP: %b", test_mode_read);

    scan_en = 1'b1;
    make_patterns();
    #(SHIFT_PERIOD);
    shift();
    write_streams();
    $display("SCAN %0d shift cycles on %0d chains written to %s", shift_cycles, CHAINS, stream_path);
    $finish;
  end

endmodule
