// Integrated clock gate.
module ptw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en
  output logic gclk
);

  ICGx2_ASAP7_75t_R u_gate (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
