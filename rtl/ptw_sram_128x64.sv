// Tag or host translation macro with its BIST collar and test bypass.
module ptw_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        test_mode,
  input  logic        bist_active,
  input  logic        bist_ce,        // already limited to rows 0 to 127 by the sequencer
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata
);
endmodule
