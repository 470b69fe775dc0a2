// Round-robin arbiter with a one-hot grant.
module ptw_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [WIDTH-1:0]   request,
  input  logic               advance,     // the grant was taken
  output logic [WIDTH-1:0]   grant
);

  logic [WIDTH-1:0] above;   // requesters after the last winner
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] earlier;

  assign upper = request & above;
  assign pick = |upper ? upper : request;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      earlier[bit_index] = 1'b0;
      for (int lower = 0; lower < bit_index; lower++) begin
        earlier[bit_index] = earlier[bit_index] || pick[lower];
      end
    end
    grant = pick & ~earlier;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '0;
    end else if (advance && |request) begin
      above <= earlier;
    end
  end

endmodule
