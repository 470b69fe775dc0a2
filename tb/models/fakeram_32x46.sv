module fakeram_32x46 (
  output logic [45:0]  rd_out,
  input  logic [4:0]   addr_in,
  input  logic         we_in,
  input  logic [45:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import ptw_fault_pkg::*;

  localparam int ROWS = 32;
  localparam int BITS = 46;

  logic [BITS-1:0] memory [ROWS];
  int              instance_index;

  initial begin
    instance_index = macro_index($sformatf("%m"));
  end

  // ACCESS
  // A write replaces the word, and a read gives the word before the edge.
  // An unknown address or write enable while enabled clears the array to X,
  // as the kit model does. rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < ROWS; row++) begin
          memory[row] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        rd_out <= BITS'(apply_faults(instance_index, int'(addr_in), 128'(memory[addr_in])));
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
