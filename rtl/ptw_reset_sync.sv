// Reset synchronizer: asserts at once, releases on the clock.
module ptw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,     // the pin drives the reset directly in test mode
  output logic rst            // active high, used as a synchronous reset
);

  logic released;   // first stage, high one clock after release
  logic reset_held; // second stage, falls once released has been sampled

  // ASYNCHRONOUS STAGES
  // The cell gives only QN, so the first stage is set by the reset and
  // samples 0, and the second is cleared and samples the first's QN. The
  // second stage's QN is then the active-high reset with no inverter.
  DFFASRHQNx1_ASAP7_75t_R u_stage_0 (
    .QN     (released),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage_1 (
    .QN     (reset_held),
    .D      (released),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // TEST MODE BYPASS
  assign rst = test_mode ? !rst_n_in : reset_held;

endmodule
