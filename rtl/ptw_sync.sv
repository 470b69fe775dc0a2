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

  logic [WIDTH-1:0] stage_0;   // samples d, may go metastable
  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_0 <= RESET_VALUE;
      stage_1 <= RESET_VALUE;
    end else begin
      stage_0 <= d;
      stage_1 <= stage_0;
    end
  end

  assign q = stage_1;

endmodule
