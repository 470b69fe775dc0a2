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
endmodule
