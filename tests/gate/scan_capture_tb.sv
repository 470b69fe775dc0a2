// Loads every scan chain, captures once at the clk period and unloads.
`timescale 1ns / 1ps

module scan_capture_tb;

  `include "ptw_gate_pins.svh"

  localparam realtime SHIFT_PERIOD = 10.0;   // clk and pclk from one tester source
  localparam realtime TCK_PERIOD = 40.0;
  localparam realtime SCAN_EN_SETTLE = 20.0;
  localparam int CHAINS = 16;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;

  int          shift_cycles;
  int          flush_cycles;
  int unsigned seed;
  int          capture_period_ps;   // 851 at the clk period
  realtime     capture_period;
  string       stream_path;
  logic        load_data [CHAINS][$];
  logic        unload_data [CHAINS][$];
  logic        unloaded [CHAINS][$];
  logic        test_mode_read;
  realtime     window_start;
  realtime     window_end;
  realtime     launch_time;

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
    tap_move(1'b0);   // Run-Test/Idle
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
    scan_data_bit(1'b1, test_mode_read);
  endtask

  // DATA
  task automatic make_data();
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        load_data[chain].push_back(1'($urandom));
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < shift_cycles + flush_cycles; cycle++) begin
        unload_data[chain].push_back(1'($urandom));
      end
    end
  endtask

  // SHIFT
  // scan_out is read before each rising edge, so the first bit of the unload
  // is the last flop's captured value.
  task automatic shift_cycle(input int cycle, input bit unload);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = unload ? unload_data[chain][cycle] : load_data[chain][cycle];
    end
    #(SHIFT_PERIOD / 4);
    if (unload) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain].push_back(scan_out[chain]);
      end
    end
    clk = 1'b1;
    pclk = 1'b1;
    #(SHIFT_PERIOD / 2);
    clk = 1'b0;
    pclk = 1'b0;
    #(SHIFT_PERIOD / 4);
  endtask

  // CAPTURE
  // Two clk pulses at the functional period with scan_en low: the first
  // launches from the loaded state, the second captures. pclk stays low.
  task automatic capture();
    window_start = $realtime;
    scan_en = 1'b0;
    #(SCAN_EN_SETTLE);
    launch_time = $realtime;
    repeat (2) begin
      clk = 1'b1;
      #(capture_period / 2);
      clk = 1'b0;
      #(capture_period / 2);
    end
    #(SCAN_EN_SETTLE);
    scan_en = 1'b1;
    #(SCAN_EN_SETTLE);
    window_end = $realtime;
  endtask

  // REPORT
  task automatic write_bits(input int file, input string label, input int chain, input logic bits [$]);
    $fwrite(file, "CHAIN %0d %s ", chain, label);
    foreach (bits[index]) $fwrite(file, "%b", bits[index]);
    $fwrite(file, "\n");
  endtask

  task automatic write_streams();
    int file;
    file = $fopen(stream_path, "w");
    if (file == 0) begin
      $fatal(1, "cannot write %s", stream_path);
    end
    $fdisplay(file, "TEST_MODE %b", test_mode_read);
    $fdisplay(file, "SEED %0d", seed);
    $fdisplay(file, "PERIOD %0d", capture_period_ps);
    // Times in ps, as in the simulator's timing-check report
    $fdisplay(file, "WINDOW %0d %0d", longint'(window_start * 1000.0), longint'(window_end * 1000.0));
    $fdisplay(file, "LAUNCH %0d %0d", longint'(launch_time * 1000.0),
              longint'((launch_time + capture_period) * 1000.0));
    for (int chain = 0; chain < CHAINS; chain++) begin
      write_bits(file, "LOAD", chain, load_data[chain]);
      write_bits(file, "UNLOAD_IN", chain, unload_data[chain]);
      write_bits(file, "OUT", chain, unloaded[chain]);
    end
    $fdisplay(file, "DONE");
    $fclose(file);
  endtask

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || !$value$plusargs("flush_cycles=%d", flush_cycles)
        || !$value$plusargs("seed=%d", seed) || !$value$plusargs("capture_period_ps=%d", capture_period_ps)
        || !$value$plusargs("streams=%s", stream_path)) begin
      $fatal(1, "needs +shift_cycles=N, +flush_cycles=N, +seed=N, +capture_period_ps=N and +streams=FILE");
    end
    capture_period = capture_period_ps / 1000.0;
    quiet_inputs();
    clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;

    enter_test_mode();
    $display("CAPTURE test mode read back through the TAP: %b", test_mode_read);
    make_data();

    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle < shift_cycles; cycle++) shift_cycle(cycle, 1'b0);
    capture();
    for (int cycle = 0; cycle < shift_cycles + flush_cycles; cycle++) shift_cycle(cycle, 1'b1);

    write_streams();
    $display("CAPTURE window %0t to %0t, launch at %0t", window_start, window_end, launch_time);
    $finish;
  end

endmodule
