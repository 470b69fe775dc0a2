// Guest hashed-page-table walker of one four-core cluster.
module ptw_top
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16,
  localparam int AXI_ID_W = $clog2(NUM_CONTEXTS)
) (
  // CLOCK AND RESET
  input  logic                  clk,
  input  logic                  rst_n,

  // CORE PORTS
  input  logic                  core0_req_valid,
  output logic                  core0_req_ready,
  input  logic [VA_W-1:0]       core0_req_va,
  input  logic [LPID_W-1:0]     core0_req_lpid,
  input  logic [1:0]            core0_req_psize,
  input  logic [ID_W-1:0]       core0_req_id,
  output logic                  core0_rsp_valid,
  input  logic                  core0_rsp_ready,
  output logic [ID_W-1:0]       core0_rsp_id,
  output logic [RPN_W-1:0]      core0_rsp_rpn,
  output logic [ATTR_W-1:0]     core0_rsp_attr,
  output logic [FAULT_W-1:0]    core0_rsp_fault,

  input  logic                  core1_req_valid,
  output logic                  core1_req_ready,
  input  logic [VA_W-1:0]       core1_req_va,
  input  logic [LPID_W-1:0]     core1_req_lpid,
  input  logic [1:0]            core1_req_psize,
  input  logic [ID_W-1:0]       core1_req_id,
  output logic                  core1_rsp_valid,
  input  logic                  core1_rsp_ready,
  output logic [ID_W-1:0]       core1_rsp_id,
  output logic [RPN_W-1:0]      core1_rsp_rpn,
  output logic [ATTR_W-1:0]     core1_rsp_attr,
  output logic [FAULT_W-1:0]    core1_rsp_fault,

  input  logic                  core2_req_valid,
  output logic                  core2_req_ready,
  input  logic [VA_W-1:0]       core2_req_va,
  input  logic [LPID_W-1:0]     core2_req_lpid,
  input  logic [1:0]            core2_req_psize,
  input  logic [ID_W-1:0]       core2_req_id,
  output logic                  core2_rsp_valid,
  input  logic                  core2_rsp_ready,
  output logic [ID_W-1:0]       core2_rsp_id,
  output logic [RPN_W-1:0]      core2_rsp_rpn,
  output logic [ATTR_W-1:0]     core2_rsp_attr,
  output logic [FAULT_W-1:0]    core2_rsp_fault,

  input  logic                  core3_req_valid,
  output logic                  core3_req_ready,
  input  logic [VA_W-1:0]       core3_req_va,
  input  logic [LPID_W-1:0]     core3_req_lpid,
  input  logic [1:0]            core3_req_psize,
  input  logic [ID_W-1:0]       core3_req_id,
  output logic                  core3_rsp_valid,
  input  logic                  core3_rsp_ready,
  output logic [ID_W-1:0]       core3_rsp_id,
  output logic [RPN_W-1:0]      core3_rsp_rpn,
  output logic [ATTR_W-1:0]     core3_rsp_attr,
  output logic [FAULT_W-1:0]    core3_rsp_fault,

  // AXI4 READ MASTER
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [PA_W-1:0]       axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic [3:0]            axi_arcache,
  output logic [2:0]            axi_arprot,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  // INVALIDATION
  input  logic                  inv_req_valid,
  output logic                  inv_req_ready,
  input  logic [INV_W-1:0]      inv_req_data,
  output logic                  inv_ack_valid,
  input  logic                  inv_ack_ready,

  // APB
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // JTAG
  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  trst_n,

  // SCAN
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

endmodule
