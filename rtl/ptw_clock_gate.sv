// Integrated clock gate.
module ptw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en
  output logic gclk
);
endmodule
