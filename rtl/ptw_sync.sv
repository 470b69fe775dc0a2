// Two-flop synchronizer.
module ptw_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,       // synchronous, active high
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
endmodule
