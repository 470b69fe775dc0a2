// Reset synchronizer: asserts at once, releases on the clock.
module ptw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,     // the pin drives the reset directly in test mode
  output logic rst            // active high, used as a synchronous reset
);
endmodule
