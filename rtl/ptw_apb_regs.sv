// APB control registers and their crossings to clk.
module ptw_apb_regs (
  // APB side
  input  logic        pclk,
  input  logic        prst,           // synchronized presetn, active high
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk side
  input  logic        clk,
  input  logic        rst,            // synchronized rst_n, active high
  output logic        cfg_enable,
  output logic [51:16] cfg_ptab_base,
  output logic [3:0]  cfg_ptab_size,
  input  logic        walker_idle,
  input  logic        err_valid,      // one cycle a fault response leaves a port
  input  logic [3:0]  err_fault,
  input  logic [1:0]  err_port,
  input  logic [3:0]  err_id,
  input  logic [11:0] err_lpid,
  input  logic [77:12] err_va,
  output logic        bist_start,     // one-cycle request at clk
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [25:0] bist_fail
);
endmodule
