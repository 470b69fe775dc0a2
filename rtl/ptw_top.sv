// Guest hashed-page-table walker of one four-core cluster.
module ptw_top
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 13,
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

  localparam int N = NUM_CONTEXTS;

  // RESETS AND TEST MODE
  logic rst;
  logic prst;
  logic test_mode;

  ptw_reset_sync u_reset_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ptw_reset_sync u_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  assign scan_out = '0;

  // CONTROL REGISTERS
  logic          cfg_enable;
  logic [51:16]  cfg_ptab_base;
  logic [3:0]    cfg_ptab_size;
  logic          walker_idle;
  logic          err_valid;
  logic [3:0]    err_fault;
  logic [1:0]    err_port;
  logic [3:0]    err_id;
  logic [11:0]   err_lpid;
  logic [77:12]  err_va;
  logic          bist_start_apb;
  logic          bist_start_tap;
  logic          bist_running;
  logic          bist_done;
  logic [25:0]   bist_fail;

  ptw_apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst          (prst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst           (rst),
    .cfg_enable    (cfg_enable),
    .cfg_ptab_base (cfg_ptab_base),
    .cfg_ptab_size (cfg_ptab_size),
    .walker_idle   (walker_idle),
    .err_valid     (err_valid),
    .err_fault     (err_fault),
    .err_port      (err_port),
    .err_id        (err_id),
    .err_lpid      (err_lpid),
    .err_va        (err_va),
    .bist_start    (bist_start_apb),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // TEST ACCESS PORT
  ptw_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .clk          (clk),
    .rst          (rst),
    .bist_start   (bist_start_tap),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // MEMORY BIST
  logic          bist_active;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_wdata;
  logic          bist_ce_256;
  logic          bist_ce_128;
  logic          bist_ce_32;
  logic [1023:0] group_q;

  logic [7:0]        gc_data_ce;
  logic [7:0]        gc_data_we;
  logic [7:0][7:0]   gc_data_addr;
  logic [7:0][127:0] gc_data_wdata;
  logic [7:0][127:0] gc_data_rdata;
  logic [1:0]        gc_tag_ce;
  logic [1:0]        gc_tag_we;
  logic [1:0][6:0]   gc_tag_addr;
  logic [1:0][63:0]  gc_tag_wdata;
  logic [1:0][63:0]  gc_tag_rdata;
  logic [3:0]        htc_tag_ce;
  logic [3:0]        htc_tag_we;
  logic [3:0][6:0]   htc_tag_addr;
  logic [3:0][63:0]  htc_tag_wdata;
  logic [3:0][63:0]  htc_tag_rdata;
  logic [3:0]        htc_data_ce;
  logic [3:0]        htc_data_we;
  logic [3:0][6:0]   htc_data_addr;
  logic [3:0][63:0]  htc_data_wdata;
  logic [3:0][63:0]  htc_data_rdata;
  logic [3:0]        wc_tag_ce;
  logic [3:0]        wc_tag_we;
  logic [3:0][4:0]   wc_tag_addr;
  logic [3:0][45:0]  wc_tag_wdata;
  logic [3:0][45:0]  wc_tag_rdata;
  logic [3:0]        wc_data_ce;
  logic [3:0]        wc_data_we;
  logic [3:0][4:0]   wc_data_addr;
  logic [3:0][45:0]  wc_data_wdata;
  logic [3:0][45:0]  wc_data_rdata;

  ptw_mbist u_mbist (
    .clk            (clk),
    .rst            (rst),
    .start_apb      (bist_start_apb),
    .start_tap      (bist_start_tap),
    .walker_idle    (walker_idle),
    .bist_active    (bist_active),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_ce_256    (bist_ce_256),
    .bist_ce_128    (bist_ce_128),
    .bist_ce_32     (bist_ce_32),
    .running        (bist_running),
    .done           (bist_done),
    .fail           (bist_fail),
    .gc_group_q     (group_q),
    .gc_tag_rdata   (gc_tag_rdata),
    .htc_tag_rdata  (htc_tag_rdata),
    .htc_data_rdata (htc_data_rdata),
    .wc_tag_rdata   (wc_tag_rdata),
    .wc_data_rdata  (wc_data_rdata)
  );

  // ACCEPT ENABLE
  // Every ready is low while the domain is in reset, the walker is
  // disabled or a BIST run owns the macros. All three are flops.
  logic accept_enable;

  assign accept_enable = !rst && cfg_enable && !bist_active;

  // CORE PORTS
  logic [NUM_PORTS-1:0]                 core_req_valid;
  logic [NUM_PORTS-1:0]                 core_req_ready;
  logic [NUM_PORTS-1:0][VA_W-1:0]       core_req_va;
  logic [NUM_PORTS-1:0][LPID_W-1:0]     core_req_lpid;
  logic [NUM_PORTS-1:0][1:0]            core_req_psize;
  logic [NUM_PORTS-1:0][ID_W-1:0]       core_req_id;
  logic [NUM_PORTS-1:0]                 core_rsp_valid;
  logic [NUM_PORTS-1:0]                 core_rsp_ready;
  logic [NUM_PORTS-1:0][ID_W-1:0]       core_rsp_id;
  logic [NUM_PORTS-1:0][RPN_W-1:0]      core_rsp_rpn;
  logic [NUM_PORTS-1:0][ATTR_W-1:0]     core_rsp_attr;
  logic [NUM_PORTS-1:0][FAULT_W-1:0]    core_rsp_fault;

  assign core_req_valid = {core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
  assign core_req_va = {core3_req_va, core2_req_va, core1_req_va, core0_req_va};
  assign core_req_lpid = {core3_req_lpid, core2_req_lpid, core1_req_lpid, core0_req_lpid};
  assign core_req_psize = {core3_req_psize, core2_req_psize, core1_req_psize, core0_req_psize};
  assign core_req_id = {core3_req_id, core2_req_id, core1_req_id, core0_req_id};
  assign core_rsp_ready = {core3_rsp_ready, core2_rsp_ready, core1_rsp_ready, core0_rsp_ready};

  assign {core3_req_ready, core2_req_ready, core1_req_ready, core0_req_ready} = core_req_ready;
  assign {core3_rsp_valid, core2_rsp_valid, core1_rsp_valid, core0_rsp_valid} = core_rsp_valid;
  assign {core3_rsp_id, core2_rsp_id, core1_rsp_id, core0_rsp_id} = core_rsp_id;
  assign {core3_rsp_rpn, core2_rsp_rpn, core1_rsp_rpn, core0_rsp_rpn} = core_rsp_rpn;
  assign {core3_rsp_attr, core2_rsp_attr, core1_rsp_attr, core0_rsp_attr} = core_rsp_attr;
  assign {core3_rsp_fault, core2_rsp_fault, core1_rsp_fault, core0_rsp_fault} = core_rsp_fault;

  logic [NUM_PORTS-1:0]                 port_pending;
  key_t [NUM_PORTS-1:0]                 port_key;
  logic [NUM_PORTS-1:0]                 port_credit;
  logic [NUM_PORTS-1:0][1:0]            port_free_slot;
  logic [NUM_PORTS-1:0]                 grant_port;
  logic [NUM_PORTS-1:0]                 release_port;
  logic [NUM_PORTS-1:0]                 done_valid;
  logic [1:0]                           done_slot;
  result_t                              done_result;
  logic [NUM_QSLOTS-1:0]                answer_slots;
  result_t                              answer_result;
  logic [NUM_QSLOTS-1:0]                slot_busy;
  logic [NUM_QSLOTS-1:0]                slot_filled;
  logic [NUM_PORTS-1:0]                 port_err_valid;
  logic [NUM_PORTS-1:0][FAULT_W-1:0]    port_err_fault;
  logic [NUM_PORTS-1:0][ID_W-1:0]       port_err_id;
  logic [NUM_PORTS-1:0][LPID_W-1:0]     port_err_lpid;
  logic [NUM_PORTS-1:0][65:0]           port_err_va;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    ptw_core_port u_port (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .accept_enable (accept_enable),
      .req_valid     (core_req_valid[port]),
      .req_ready     (core_req_ready[port]),
      .req_va        (core_req_va[port]),
      .req_lpid      (core_req_lpid[port]),
      .req_psize     (core_req_psize[port]),
      .req_id        (core_req_id[port]),
      .rsp_valid     (core_rsp_valid[port]),
      .rsp_ready     (core_rsp_ready[port]),
      .rsp_id        (core_rsp_id[port]),
      .rsp_rpn       (core_rsp_rpn[port]),
      .rsp_attr      (core_rsp_attr[port]),
      .rsp_fault     (core_rsp_fault[port]),
      .pending       (port_pending[port]),
      .pending_key   (port_key[port]),
      .credit        (port_credit[port]),
      .free_slot     (port_free_slot[port]),
      .issue         (grant_port[port]),
      .release_input (release_port[port]),
      .done_valid    (done_valid[port]),
      .done_slot     (done_slot),
      .done_result   (done_result),
      .answer_slots  (answer_slots[port * QUEUE_DEPTH +: QUEUE_DEPTH]),
      .answer_result (answer_result),
      .slot_busy     (slot_busy[port * QUEUE_DEPTH +: QUEUE_DEPTH]),
      .slot_filled   (slot_filled[port * QUEUE_DEPTH +: QUEUE_DEPTH]),
      .err_valid     (port_err_valid[port]),
      .err_fault     (port_err_fault[port]),
      .err_id        (port_err_id[port]),
      .err_lpid      (port_err_lpid[port]),
      .err_va        (port_err_va[port])
    );
  end

  // ERROR LOG
  // Faults leaving two ports in one cycle are sent on two cycles, lowest
  // port first. A third in the same cycle only adds to the lost count,
  // which the second pulse has already set.
  logic [NUM_PORTS-1:0] err_first;
  logic [NUM_PORTS-1:0] err_rest;
  logic                 err_extra;
  logic [1:0]           err_first_port;
  logic [1:0]           err_second_port;
  logic [1:0]   err_held_port;
  logic [3:0]   err_held_fault;
  logic [3:0]   err_held_id;
  logic [11:0]  err_held_lpid;
  logic [77:12] err_held_va;

  always_comb begin
    err_first = '0;
    err_first_port = 2'd0;
    err_second_port = 2'd0;
    for (int port = NUM_PORTS - 1; port >= 0; port--) begin
      if (port_err_valid[port]) begin
        err_first = '0;
        err_first[port] = 1'b1;
        err_first_port = 2'(port);
      end
    end
    err_rest = port_err_valid & ~err_first;
    for (int port = NUM_PORTS - 1; port >= 0; port--) begin
      if (err_rest[port]) begin
        err_second_port = 2'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_extra <= 1'b0;
    end else begin
      err_valid <= |port_err_valid || err_extra;
      err_extra <= |err_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (|port_err_valid) begin
      err_port <= err_first_port;
      err_fault <= port_err_fault[err_first_port];
      err_id <= port_err_id[err_first_port];
      err_lpid <= port_err_lpid[err_first_port];
      err_va <= port_err_va[err_first_port];
    end else if (err_extra) begin
      err_port <= err_held_port;
      err_fault <= err_held_fault;
      err_id <= err_held_id;
      err_lpid <= err_held_lpid;
      err_va <= err_held_va;
    end
  end

  always_ff @(posedge clk) begin
    if (|err_rest) begin
      err_held_port <= err_second_port;
      err_held_fault <= port_err_fault[err_second_port];
      err_held_id <= port_err_id[err_second_port];
      err_held_lpid <= port_err_lpid[err_second_port];
      err_held_va <= port_err_va[err_second_port];
    end
  end

  // ISSUE ARBITER
  logic fill_request;
  logic sweep_request;
  logic context_request;
  logic reservation_return;
  logic context_freed;
  logic secondary;
  logic grant_fill;
  logic grant_sweep;
  logic grant_context;

  ptw_issue_arb #(
    .NUM_CONTEXTS (N)
  ) u_issue_arb (
    .clk                (clk),
    .rst                (rst),
    .port_pending       (port_pending),
    .port_credit        (port_credit),
    .fill_request       (fill_request),
    .sweep_request      (sweep_request),
    .context_request    (context_request),
    .reservation_return (reservation_return),
    .context_freed      (context_freed),
    .grant_port         (grant_port),
    .secondary          (secondary),
    .release_port       (release_port),
    .grant_fill         (grant_fill),
    .grant_sweep        (grant_sweep),
    .grant_context      (grant_context)
  );

  // PARTITION ENTRY CACHE
  // Lookups 0 to 3 are the input registers, 4 the invalidation unit.
  logic [LPID_W-1:0]      inv_lpid;
  logic [4:0][LPID_W-1:0] pate_lpid;
  logic [4:0]             pate_hit;
  logic [4:0][7:0]        pate_match;
  logic [7:0][51:18]      pate_table_base;
  logic [7:0][4:0]        pate_table_size;
  logic [LPID_W-1:0]      alloc_pate_lpid;
  logic                   alloc_pate_hit;
  pate_t                  alloc_pate_entry;
  logic                   pate_install;
  logic [LPID_W-1:0]      pate_install_lpid;
  pate_t                  pate_install_entry;
  logic                   pate_clear_all;
  logic                   pate_clear_one;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      pate_lpid[port] = port_key[port].lpid;
    end
    pate_lpid[4] = inv_lpid;
  end

  ptw_pate_cache #(
    .LOOKUPS (5)
  ) u_pate_cache (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear_all     (pate_clear_all || bist_active),
    .clear_one     (pate_clear_one),
    .clear_lpid    (inv_lpid),
    .install       (pate_install),
    .install_lpid  (pate_install_lpid),
    .install_entry (pate_install_entry),
    .lookup_lpid   (pate_lpid),
    .lookup_hit    (pate_hit),
    .lookup_match  (pate_match),
    .table_base    (pate_table_base),
    .table_size    (pate_table_size),
    .read_lpid     (alloc_pate_lpid),
    .read_hit      (alloc_pate_hit),
    .read_entry    (alloc_pate_entry)
  );

  // INVALIDATION
  logic              inv_active;
  logic              inv_mark;
  logic              inv_all;
  logic              inv_whole;
  logic [77:12]      inv_vpn;
  logic [1:0]        inv_psize;
  logic [51:7]       victim_gra;
  logic [51:7]       victim_mask;
  logic [2:0]        sweep_mode;
  logic [6:0]        sweep_set;
  logic [GC_TAG_W-1:0] sweep_tag;
  logic              sweep_last;
  logic              after_sweep;
  logic              sweep_done;
  logic              inval_busy;

  ptw_inval u_inval (
    .clk            (clk),
    .rst            (rst),
    .enable         (cfg_enable && !bist_active),
    .inv_req_valid  (inv_req_valid),
    .inv_req_ready  (inv_req_ready),
    .inv_req_data   (inv_req_data),
    .inv_ack_valid  (inv_ack_valid),
    .inv_ack_ready  (inv_ack_ready),
    .pate_hit       (pate_hit[4]),
    .pate_match     (pate_match[4]),
    .pate_table_base (pate_table_base),
    .pate_table_size (pate_table_size),
    .pate_clear_all (pate_clear_all),
    .pate_clear_one (pate_clear_one),
    .active         (inv_active),
    .mark           (inv_mark),
    .all            (inv_all),
    .whole          (inv_whole),
    .lpid           (inv_lpid),
    .vpn            (inv_vpn),
    .psize          (inv_psize),
    .victim_gra     (victim_gra),
    .victim_mask    (victim_mask),
    .sweep_request  (sweep_request),
    .grant_sweep    (grant_sweep),
    .sweep_mode     (sweep_mode),
    .sweep_set      (sweep_set),
    .sweep_tag      (sweep_tag),
    .sweep_last     (sweep_last),
    .after_sweep    (after_sweep),
    .sweep_done     (sweep_done),
    .queue_filled   (slot_filled),
    .busy           (inval_busy)
  );

  // LOOKUP PIPELINE
  key_t              merge_key;
  logic [N-1:0]      merge_match;
  logic [N-1:0]      context_free;
  logic [N-1:0]      context_freeing;
  logic [2:0]        context_kind;
  logic [CTX_W-1:0]  context_ctx;
  logic [6:0]        context_set;
  logic [GC_TAG_W-1:0] context_tag;
  logic [CTX_W-1:0]  set_ctx;
  logic [25:12]      set_gra;
  logic [CTX_W-1:0]  data_ctx;
  logic [LPID_W-1:0] data_lpid;
  logic [51:12]      data_gra;
  host_t             data_host;
  directory_t        data_directory;
  logic              commit_alloc;
  logic              commit_merge;
  logic [N-1:0]      commit_target;
  logic [NUM_QSLOTS-1:0] commit_requester;
  key_t              commit_key;
  logic [HASH_W-1:0] commit_hash;
  logic              commit_match;
  logic [51:12]      commit_page;
  logic [9:0]        commit_attr;
  logic              commit_pate_hit;
  pate_t             commit_pate;
  logic              commit_restart;
  logic [N-1:0]      merge_pending;
  logic              result_valid;
  logic [CTX_W-1:0]  result_ctx;
  logic              result_htc_hit;
  host_t             result_host;
  logic              result_wc_hit;
  directory_t        result_directory;
  logic              result_after_sweep;
  logic [CTX_W-1:0]  fill_ctx;
  logic [1:0]        fill_beat;
  logic              fill_last;
  logic [6:0]        fill_set;
  logic [GC_TAG_W-1:0] fill_tag;
  logic [255:0]      fill_data;
  logic [N-1:0]      fill_ok;
  logic              fill_drop;
  logic [CTX_W-1:0]  fill_drop_ctx;
  logic              drop_release;
  logic              fill_release;
  logic [CTX_W-1:0]  fill_release_ctx;
  logic              lookup_busy;

  ptw_lookup #(
    .NUM_CONTEXTS (N)
  ) u_lookup (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .bist_active        (bist_active),
    .cfg_ptab_size      (cfg_ptab_size),
    .grant_port         (grant_port),
    .secondary          (secondary),
    .grant_fill         (grant_fill),
    .grant_sweep        (grant_sweep),
    .grant_context      (grant_context),
    .port_key           (port_key),
    .port_free_slot     (port_free_slot),
    .fill_ctx           (fill_ctx),
    .fill_beat          (fill_beat),
    .fill_last          (fill_last),
    .fill_set           (fill_set),
    .fill_tag           (fill_tag),
    .fill_data          (fill_data),
    .fill_ok            (fill_ok),
    .sweep_mode         (sweep_mode),
    .sweep_set          (sweep_set),
    .sweep_tag          (sweep_tag),
    .sweep_last         (sweep_last),
    .after_sweep        (after_sweep),
    .sweep_done         (sweep_done),
    .context_kind       (context_kind),
    .context_ctx        (context_ctx),
    .context_set        (context_set),
    .context_tag        (context_tag),
    .port_pate_hit      (pate_hit[3:0]),
    .port_pate_match    (pate_match[3:0]),
    .pate_table_base    (pate_table_base),
    .pate_table_size    (pate_table_size),
    .alloc_pate_lpid    (alloc_pate_lpid),
    .alloc_pate_hit     (alloc_pate_hit),
    .alloc_pate_entry   (alloc_pate_entry),
    .merge_key          (merge_key),
    .merge_match        (merge_match),
    .context_freeing    (context_freeing),
    .context_free       (context_free),
    .set_ctx            (set_ctx),
    .set_gra            (set_gra),
    .data_ctx           (data_ctx),
    .data_lpid          (data_lpid),
    .data_gra           (data_gra),
    .data_host          (data_host),
    .data_directory     (data_directory),
    .inv_active         (inv_active),
    .inv_all            (inv_all),
    .inv_whole          (inv_whole),
    .inv_lpid           (inv_lpid),
    .inv_vpn            (inv_vpn),
    .inv_psize          (inv_psize),
    .victim_gra         (victim_gra),
    .victim_mask        (victim_mask),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_result        (done_result),
    .reservation_return (reservation_return),
    .commit_alloc       (commit_alloc),
    .commit_merge       (commit_merge),
    .commit_target      (commit_target),
    .commit_requester   (commit_requester),
    .commit_key         (commit_key),
    .commit_hash        (commit_hash),
    .commit_match       (commit_match),
    .commit_page        (commit_page),
    .commit_attr        (commit_attr),
    .commit_pate_hit    (commit_pate_hit),
    .commit_pate        (commit_pate),
    .commit_restart     (commit_restart),
    .merge_pending      (merge_pending),
    .result_valid       (result_valid),
    .result_ctx         (result_ctx),
    .result_htc_hit     (result_htc_hit),
    .result_host        (result_host),
    .result_wc_hit      (result_wc_hit),
    .result_directory   (result_directory),
    .result_after_sweep (result_after_sweep),
    .drop_release       (drop_release),
    .drop_ctx           (fill_drop_ctx),
    .fill_release       (fill_release),
    .fill_release_ctx   (fill_release_ctx),
    .busy               (lookup_busy),
    .group_q            (group_q),
    .gc_tag_ce          (gc_tag_ce),
    .gc_tag_we          (gc_tag_we),
    .gc_tag_addr        (gc_tag_addr),
    .gc_tag_wdata       (gc_tag_wdata),
    .gc_tag_rdata       (gc_tag_rdata),
    .gc_data_ce         (gc_data_ce),
    .gc_data_we         (gc_data_we),
    .gc_data_addr       (gc_data_addr),
    .gc_data_wdata      (gc_data_wdata),
    .gc_data_rdata      (gc_data_rdata),
    .htc_tag_ce         (htc_tag_ce),
    .htc_tag_we         (htc_tag_we),
    .htc_tag_addr       (htc_tag_addr),
    .htc_tag_wdata      (htc_tag_wdata),
    .htc_tag_rdata      (htc_tag_rdata),
    .htc_data_ce        (htc_data_ce),
    .htc_data_we        (htc_data_we),
    .htc_data_addr      (htc_data_addr),
    .htc_data_wdata     (htc_data_wdata),
    .htc_data_rdata     (htc_data_rdata),
    .wc_tag_ce          (wc_tag_ce),
    .wc_tag_we          (wc_tag_we),
    .wc_tag_addr        (wc_tag_addr),
    .wc_tag_wdata       (wc_tag_wdata),
    .wc_tag_rdata       (wc_tag_rdata),
    .wc_data_ce         (wc_data_ce),
    .wc_data_we         (wc_data_we),
    .wc_data_addr       (wc_data_addr),
    .wc_data_wdata      (wc_data_wdata),
    .wc_data_rdata      (wc_data_rdata)
  );

  // WALK CONTEXTS
  logic [N-1:0]           read_request;
  logic [N-1:0][PA_W-1:0] read_address;
  logic [N-1:0][1:0]      read_kind;
  logic [N-1:0]           read_grant;
  logic                   beat_valid;
  logic [CTX_W-1:0]       beat_ctx;
  logic [3:0]             beat_fault;
  logic                   beat_last;
  logic                   beat_pate_ok;
  pate_t                  beat_pate;
  logic [63:0]            beat_radix;
  logic                   beat_match;
  logic [51:12]           beat_page;
  logic [9:0]             beat_attr;
  logic [CTX_W-1:0]       lookup_ctx;
  logic [77:12]           lookup_vpn;
  logic [1:0]             lookup_psize;
  logic                   lookup_secondary;
  logic [6:0]             lookup_set;
  logic [GC_TAG_W-1:0]    lookup_tag;
  logic                   any_live;

  ptw_context_array #(
    .NUM_CONTEXTS (N)
  ) u_contexts (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_ptab_base      (cfg_ptab_base),
    .merge_key          (merge_key),
    .merge_match        (merge_match),
    .context_free       (context_free),
    .context_freeing    (context_freeing),
    .context_freed      (context_freed),
    .any_live           (any_live),
    .commit_alloc       (commit_alloc),
    .commit_merge       (commit_merge),
    .commit_target      (commit_target),
    .commit_requester   (commit_requester),
    .commit_key         (commit_key),
    .commit_hash        (commit_hash),
    .commit_match       (commit_match),
    .commit_page        (commit_page),
    .commit_attr        (commit_attr),
    .commit_pate_hit    (commit_pate_hit),
    .commit_pate        (commit_pate),
    .commit_restart     (commit_restart),
    .merge_pending      (merge_pending),
    .context_request    (context_request),
    .context_kind       (context_kind),
    .context_ctx        (context_ctx),
    .context_set        (context_set),
    .context_tag        (context_tag),
    .grant_context      (grant_context),
    .result_valid       (result_valid),
    .result_ctx         (result_ctx),
    .result_htc_hit     (result_htc_hit),
    .result_host        (result_host),
    .result_wc_hit      (result_wc_hit),
    .result_directory   (result_directory),
    .result_after_sweep (result_after_sweep),
    .set_ctx            (set_ctx),
    .set_gra            (set_gra),
    .data_ctx           (data_ctx),
    .data_lpid          (data_lpid),
    .data_gra           (data_gra),
    .data_host          (data_host),
    .data_directory     (data_directory),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_kind          (read_kind),
    .read_grant         (read_grant),
    .beat_valid         (beat_valid),
    .beat_ctx           (beat_ctx),
    .beat_fault         (beat_fault),
    .beat_last          (beat_last),
    .beat_pate_ok       (beat_pate_ok),
    .beat_pate          (beat_pate),
    .beat_radix         (beat_radix),
    .beat_match         (beat_match),
    .beat_page          (beat_page),
    .beat_attr          (beat_attr),
    .lookup_ctx         (lookup_ctx),
    .lookup_vpn         (lookup_vpn),
    .lookup_psize       (lookup_psize),
    .lookup_secondary   (lookup_secondary),
    .lookup_set         (lookup_set),
    .lookup_tag         (lookup_tag),
    .fill_ok            (fill_ok),
    .fill_release       (fill_release),
    .fill_release_ctx   (fill_release_ctx),
    .fill_drop          (fill_drop),
    .fill_drop_ctx      (fill_drop_ctx),
    .pate_install       (pate_install),
    .pate_install_lpid  (pate_install_lpid),
    .pate_install_entry (pate_install_entry),
    .answer_slots       (answer_slots),
    .answer_result      (answer_result),
    .inv_active         (inv_active),
    .inv_mark           (inv_mark),
    .inv_all            (inv_all),
    .inv_whole          (inv_whole),
    .inv_lpid           (inv_lpid),
    .inv_vpn            (inv_vpn),
    .inv_psize          (inv_psize)
  );

  // AXI MASTER
  ptw_axi_master #(
    .NUM_CONTEXTS (N)
  ) u_axi_master (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_kind        (read_kind),
    .read_grant       (read_grant),
    .lookup_ctx       (lookup_ctx),
    .lookup_vpn       (lookup_vpn),
    .lookup_psize     (lookup_psize),
    .lookup_secondary (lookup_secondary),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .beat_valid       (beat_valid),
    .beat_ctx         (beat_ctx),
    .beat_fault       (beat_fault),
    .beat_last        (beat_last),
    .beat_pate_ok     (beat_pate_ok),
    .beat_pate        (beat_pate),
    .beat_radix       (beat_radix),
    .beat_match       (beat_match),
    .beat_page        (beat_page),
    .beat_attr        (beat_attr),
    .fill_request     (fill_request),
    .fill_ctx         (fill_ctx),
    .fill_beat        (fill_beat),
    .fill_last        (fill_last),
    .fill_set         (fill_set),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .grant_fill       (grant_fill),
    .fill_drop        (fill_drop),
    .fill_drop_ctx    (fill_drop_ctx),
    .drop_release     (drop_release)
  );

  // WALKER IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      walker_idle <= 1'b0;
    end else begin
      walker_idle <= !(|port_pending) && !lookup_busy && !any_live && !inval_busy
                     && !(|slot_busy) && !fill_request;
    end
  end

  // GROUP CACHE MACROS
  ptw_sram_256x128 u_gc_data_0 (
    .clk         (clk),
    .ce          (gc_data_ce[0]),
    .we          (gc_data_we[0]),
    .addr        (gc_data_addr[0]),
    .wdata       (gc_data_wdata[0]),
    .rdata       (gc_data_rdata[0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_256x128 u_gc_data_1 (
    .clk         (clk),
    .ce          (gc_data_ce[1]),
    .we          (gc_data_we[1]),
    .addr        (gc_data_addr[1]),
    .wdata       (gc_data_wdata[1]),
    .rdata       (gc_data_rdata[1]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_256x128 u_gc_data_2 (
    .clk         (clk),
    .ce          (gc_data_ce[2]),
    .we          (gc_data_we[2]),
    .addr        (gc_data_addr[2]),
    .wdata       (gc_data_wdata[2]),
    .rdata       (gc_data_rdata[2]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_256x128 u_gc_data_3 (
    .clk         (clk),
    .ce          (gc_data_ce[3]),
    .we          (gc_data_we[3]),
    .addr        (gc_data_addr[3]),
    .wdata       (gc_data_wdata[3]),
    .rdata       (gc_data_rdata[3]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_256x128 u_gc_data_4 (
    .clk         (clk),
    .ce          (gc_data_ce[4]),
    .we          (gc_data_we[4]),
    .addr        (gc_data_addr[4]),
    .wdata       (gc_data_wdata[4]),
    .rdata       (gc_data_rdata[4]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_256x128 u_gc_data_5 (
    .clk         (clk),
    .ce          (gc_data_ce[5]),
    .we          (gc_data_we[5]),
    .addr        (gc_data_addr[5]),
    .wdata       (gc_data_wdata[5]),
    .rdata       (gc_data_rdata[5]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_256x128 u_gc_data_6 (
    .clk         (clk),
    .ce          (gc_data_ce[6]),
    .we          (gc_data_we[6]),
    .addr        (gc_data_addr[6]),
    .wdata       (gc_data_wdata[6]),
    .rdata       (gc_data_rdata[6]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_256x128 u_gc_data_7 (
    .clk         (clk),
    .ce          (gc_data_ce[7]),
    .we          (gc_data_we[7]),
    .addr        (gc_data_addr[7]),
    .wdata       (gc_data_wdata[7]),
    .rdata       (gc_data_rdata[7]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_gc_tag_0 (
    .clk         (clk),
    .ce          (gc_tag_ce[0]),
    .we          (gc_tag_we[0]),
    .addr        (gc_tag_addr[0]),
    .wdata       (gc_tag_wdata[0]),
    .rdata       (gc_tag_rdata[0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_gc_tag_1 (
    .clk         (clk),
    .ce          (gc_tag_ce[1]),
    .we          (gc_tag_we[1]),
    .addr        (gc_tag_addr[1]),
    .wdata       (gc_tag_wdata[1]),
    .rdata       (gc_tag_rdata[1]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // HOST TRANSLATION CACHE MACROS
  ptw_sram_128x64 u_htc_tag_0 (
    .clk         (clk),
    .ce          (htc_tag_ce[0]),
    .we          (htc_tag_we[0]),
    .addr        (htc_tag_addr[0]),
    .wdata       (htc_tag_wdata[0]),
    .rdata       (htc_tag_rdata[0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_htc_tag_1 (
    .clk         (clk),
    .ce          (htc_tag_ce[1]),
    .we          (htc_tag_we[1]),
    .addr        (htc_tag_addr[1]),
    .wdata       (htc_tag_wdata[1]),
    .rdata       (htc_tag_rdata[1]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_htc_tag_2 (
    .clk         (clk),
    .ce          (htc_tag_ce[2]),
    .we          (htc_tag_we[2]),
    .addr        (htc_tag_addr[2]),
    .wdata       (htc_tag_wdata[2]),
    .rdata       (htc_tag_rdata[2]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_htc_tag_3 (
    .clk         (clk),
    .ce          (htc_tag_ce[3]),
    .we          (htc_tag_we[3]),
    .addr        (htc_tag_addr[3]),
    .wdata       (htc_tag_wdata[3]),
    .rdata       (htc_tag_rdata[3]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_htc_data_0 (
    .clk         (clk),
    .ce          (htc_data_ce[0]),
    .we          (htc_data_we[0]),
    .addr        (htc_data_addr[0]),
    .wdata       (htc_data_wdata[0]),
    .rdata       (htc_data_rdata[0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_htc_data_1 (
    .clk         (clk),
    .ce          (htc_data_ce[1]),
    .we          (htc_data_we[1]),
    .addr        (htc_data_addr[1]),
    .wdata       (htc_data_wdata[1]),
    .rdata       (htc_data_rdata[1]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_htc_data_2 (
    .clk         (clk),
    .ce          (htc_data_ce[2]),
    .we          (htc_data_we[2]),
    .addr        (htc_data_addr[2]),
    .wdata       (htc_data_wdata[2]),
    .rdata       (htc_data_rdata[2]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_128x64 u_htc_data_3 (
    .clk         (clk),
    .ce          (htc_data_ce[3]),
    .we          (htc_data_we[3]),
    .addr        (htc_data_addr[3]),
    .wdata       (htc_data_wdata[3]),
    .rdata       (htc_data_rdata[3]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_128),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // WALK CACHE MACROS
  ptw_sram_32x46 u_wc_tag_0 (
    .clk         (clk),
    .ce          (wc_tag_ce[0]),
    .we          (wc_tag_we[0]),
    .addr        (wc_tag_addr[0]),
    .wdata       (wc_tag_wdata[0]),
    .rdata       (wc_tag_rdata[0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_32),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_32x46 u_wc_tag_1 (
    .clk         (clk),
    .ce          (wc_tag_ce[1]),
    .we          (wc_tag_we[1]),
    .addr        (wc_tag_addr[1]),
    .wdata       (wc_tag_wdata[1]),
    .rdata       (wc_tag_rdata[1]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_32),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_32x46 u_wc_tag_2 (
    .clk         (clk),
    .ce          (wc_tag_ce[2]),
    .we          (wc_tag_we[2]),
    .addr        (wc_tag_addr[2]),
    .wdata       (wc_tag_wdata[2]),
    .rdata       (wc_tag_rdata[2]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_32),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_32x46 u_wc_tag_3 (
    .clk         (clk),
    .ce          (wc_tag_ce[3]),
    .we          (wc_tag_we[3]),
    .addr        (wc_tag_addr[3]),
    .wdata       (wc_tag_wdata[3]),
    .rdata       (wc_tag_rdata[3]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_32),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_32x46 u_wc_data_0 (
    .clk         (clk),
    .ce          (wc_data_ce[0]),
    .we          (wc_data_we[0]),
    .addr        (wc_data_addr[0]),
    .wdata       (wc_data_wdata[0]),
    .rdata       (wc_data_rdata[0]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_32),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_32x46 u_wc_data_1 (
    .clk         (clk),
    .ce          (wc_data_ce[1]),
    .we          (wc_data_we[1]),
    .addr        (wc_data_addr[1]),
    .wdata       (wc_data_wdata[1]),
    .rdata       (wc_data_rdata[1]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_32),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_32x46 u_wc_data_2 (
    .clk         (clk),
    .ce          (wc_data_ce[2]),
    .we          (wc_data_we[2]),
    .addr        (wc_data_addr[2]),
    .wdata       (wc_data_wdata[2]),
    .rdata       (wc_data_rdata[2]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_32),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  ptw_sram_32x46 u_wc_data_3 (
    .clk         (clk),
    .ce          (wc_data_ce[3]),
    .we          (wc_data_we[3]),
    .addr        (wc_data_addr[3]),
    .wdata       (wc_data_wdata[3]),
    .rdata       (wc_data_rdata[3]),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_ce     (bist_ce_32),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

endmodule
