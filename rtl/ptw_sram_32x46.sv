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

  logic        macro_ce;
  logic        macro_we;
  logic [4:0]  macro_addr;
  logic [45:0] macro_wdata;
  logic [45:0] macro_rdata;
  logic        unused_rows;   // BIST address bits above this macro's rows

  // BIST COLLAR
  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr[4:0] : addr;
  assign macro_wdata = bist_active ? {46{bist_wdata}} : wdata;

  assign unused_rows = ^bist_addr[7:5];

  // MACRO
  fakeram_32x46 u_macro (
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
