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
  // The select is built from kit cells, so that synthesis cannot fold the pin
  // into the registers' reset logic. Folded, it left consensus terms through
  // which the pin reached some registers with test mode held at 0.
  logic test_mode_n;
  logic pin_reset;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  INVx1_ASAP7_75t_R u_pin_inv (
    .A (rst_n_in),
    .Y (pin_reset)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (reset_held),
    .Y  (rst)
  );

endmodule
