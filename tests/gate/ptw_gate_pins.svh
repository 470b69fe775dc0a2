  // PINS
  // The AXI ID ports are declared wider than any context count; the netlist
  // uses the low bits.
  localparam int AXI_ID_BITS = 8;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic [3:0]  req_valid;
  wire  [3:0]  req_ready;
  logic [77:0] req_va [4];
  logic [11:0] req_lpid [4];
  logic [1:0]  req_psize [4];
  logic [3:0]  req_id [4];
  wire  [3:0]  rsp_valid;
  logic [3:0]  rsp_ready;
  wire  [3:0]  rsp_id [4];
  wire  [39:0] rsp_rpn [4];
  wire  [11:0] rsp_attr [4];
  wire  [3:0]  rsp_fault [4];

  wire                   axi_arvalid;
  logic                  axi_arready;
  wire [AXI_ID_BITS-1:0] axi_arid;
  wire [51:0]            axi_araddr;
  wire [7:0]             axi_arlen;
  wire [2:0]             axi_arsize;
  wire [1:0]             axi_arburst;
  wire [3:0]             axi_arcache;
  wire [2:0]             axi_arprot;
  logic                  axi_rvalid;
  wire                   axi_rready;
  logic [AXI_ID_BITS-1:0] axi_rid;
  logic [255:0]          axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;

  logic         inv_req_valid;
  wire          inv_req_ready;
  logic [127:0] inv_req_data;
  wire          inv_ack_valid;
  logic         inv_ack_ready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        tck;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic        trst_n;

  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // QUIET INPUTS
  task automatic quiet_inputs();
    req_valid = '0;
    rsp_ready = '1;
    for (int port = 0; port < 4; port++) begin
      req_va[port] = '0;
      req_lpid[port] = '0;
      req_psize[port] = '0;
      req_id[port] = '0;
    end
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    inv_req_valid = 1'b0;
    inv_req_data = '0;
    inv_ack_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // NETLIST
  ptw_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_va    (req_va[0]),
    .core0_req_lpid  (req_lpid[0]),
    .core0_req_psize (req_psize[0]),
    .core0_req_id    (req_id[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_ready (rsp_ready[0]),
    .core0_rsp_id    (rsp_id[0]),
    .core0_rsp_rpn   (rsp_rpn[0]),
    .core0_rsp_attr  (rsp_attr[0]),
    .core0_rsp_fault (rsp_fault[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_va    (req_va[1]),
    .core1_req_lpid  (req_lpid[1]),
    .core1_req_psize (req_psize[1]),
    .core1_req_id    (req_id[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_ready (rsp_ready[1]),
    .core1_rsp_id    (rsp_id[1]),
    .core1_rsp_rpn   (rsp_rpn[1]),
    .core1_rsp_attr  (rsp_attr[1]),
    .core1_rsp_fault (rsp_fault[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_va    (req_va[2]),
    .core2_req_lpid  (req_lpid[2]),
    .core2_req_psize (req_psize[2]),
    .core2_req_id    (req_id[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_ready (rsp_ready[2]),
    .core2_rsp_id    (rsp_id[2]),
    .core2_rsp_rpn   (rsp_rpn[2]),
    .core2_rsp_attr  (rsp_attr[2]),
    .core2_rsp_fault (rsp_fault[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_va    (req_va[3]),
    .core3_req_lpid  (req_lpid[3]),
    .core3_req_psize (req_psize[3]),
    .core3_req_id    (req_id[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_ready (rsp_ready[3]),
    .core3_rsp_id    (rsp_id[3]),
    .core3_rsp_rpn   (rsp_rpn[3]),
    .core3_rsp_attr  (rsp_attr[3]),
    .core3_rsp_fault (rsp_fault[3]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .inv_req_valid   (inv_req_valid),
    .inv_req_ready   (inv_req_ready),
    .inv_req_data    (inv_req_data),
    .inv_ack_valid   (inv_ack_valid),
    .inv_ack_ready   (inv_ack_ready),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
