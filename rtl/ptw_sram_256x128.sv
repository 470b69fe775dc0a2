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

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  // BIST COLLAR
  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {128{bist_wdata}} : wdata;

  // MACRO
  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // TEST BYPASS
  assign rdata = test_mode ? macro_wdata : macro_rdata;

endmodule
