// Walk cache macro with its BIST collar and test bypass.
module ptw_sram_32x46 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata,
  input  logic        test_mode,
  input  logic        bist_active,
  input  logic        bist_ce,        // already limited to rows 0 to 31 by the sequencer
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata
);
endmodule
