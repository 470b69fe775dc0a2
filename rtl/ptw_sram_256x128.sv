// Group data macro with its BIST collar and test bypass.
module ptw_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         test_mode,     // rdata follows the macro's write-data pins
  input  logic         bist_active,   // the BIST pins below own the macro
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata     // background bit, written to every column
);
endmodule
