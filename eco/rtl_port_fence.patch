Release 1.1, ECO 1: core port fence.

Adds PORT_FENCE at APB offset 0x018 (four bits at pclk, cleared by presetn)
and its clk copy u_apb_regs.cfg_port_fence, loaded with the table copy while
the synchronized ENABLE is low and cleared by rst_n. Each core port's fence
bit gates req_ready and the set of the input register's valid bit. The
payload registers keep the release 1.0 load enable. ID reads version 2
(0x50540002) and the IDCODE version field becomes 2 (0x2A7EC0D3).

--- a/rtl/ptw_apb_regs.sv
+++ b/rtl/ptw_apb_regs.sv
@@ -18,6 +18,7 @@
   output logic        cfg_enable,
   output logic [51:16] cfg_ptab_base,
   output logic [3:0]  cfg_ptab_size,
+  output logic [3:0]  cfg_port_fence,  // bit n fences core port n
   input  logic        walker_idle,
   input  logic        err_valid,      // one cycle a fault response leaves a port
   input  logic [3:0]  err_fault,
@@ -38,6 +39,7 @@
   localparam logic [11:0] ADDR_PTAB_BASE_HI = 12'h00C;
   localparam logic [11:0] ADDR_PTAB_SIZE = 12'h010;
   localparam logic [11:0] ADDR_STATUS = 12'h014;
+  localparam logic [11:0] ADDR_PORT_FENCE = 12'h018;
   localparam logic [11:0] ADDR_ERR_STATUS = 12'h020;
   localparam logic [11:0] ADDR_ERR_INFO = 12'h024;
   localparam logic [11:0] ADDR_ERR_VA_LO = 12'h028;
@@ -46,7 +48,7 @@
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
   localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h5054_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5054_0002;
 
   // ERROR WORD
   typedef struct packed {
@@ -65,6 +67,7 @@
   logic [15:0] ptab_base_lo;    // base bits 31:16
   logic [19:0] ptab_base_hi;    // base bits 51:32
   logic [3:0]  ptab_size;
+  logic [3:0]  port_fence;
   logic [1:0]  err_status;      // [0] logged, [1] lost
   logic [23:0] err_info;
   logic [31:0] err_va_lo;
@@ -100,12 +103,14 @@
       ptab_base_lo <= '0;
       ptab_base_hi <= '0;
       ptab_size <= '0;
+      port_fence <= '0;
     end else if (write_access) begin
       case (apb_paddr)
         ADDR_CTRL: ctrl_enable <= apb_pwdata[0];
         ADDR_PTAB_BASE_LO: ptab_base_lo <= apb_pwdata[31:16];
         ADDR_PTAB_BASE_HI: ptab_base_hi <= apb_pwdata[19:0];
         ADDR_PTAB_SIZE: ptab_size <= apb_pwdata[3:0];
+        ADDR_PORT_FENCE: port_fence <= apb_pwdata[3:0];
         default: ;
       endcase
     end
@@ -221,6 +226,7 @@
       ADDR_PTAB_BASE_HI: read_data[19:0] = ptab_base_hi;
       ADDR_PTAB_SIZE: read_data[3:0] = ptab_size;
       ADDR_STATUS: read_data[2:0] = {bist_running_sync, enable_sync, walker_idle_sync};
+      ADDR_PORT_FENCE: read_data[3:0] = port_fence;
       ADDR_ERR_STATUS: read_data[1:0] = err_status;
       ADDR_ERR_INFO: read_data[23:0] = err_info;
       ADDR_ERR_VA_LO: read_data = err_va_lo;
@@ -260,6 +266,17 @@
     end
   end
 
+  // The fence copy is reset, unlike the table copy, because it gates the
+  // core readies. It loads again in the first cycle after rst, two cycles
+  // before the synchronized ENABLE can rise.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_port_fence <= '0;
+    end else if (!cfg_enable) begin
+      cfg_port_fence <= port_fence;
+    end
+  end
+
   always_ff @(posedge clk) begin
     walker_idle_q <= walker_idle;
   end
--- a/rtl/ptw_core_port.sv
+++ b/rtl/ptw_core_port.sv
@@ -7,6 +7,7 @@
   input  logic                   scan_en,
   input  logic                   test_mode,
   input  logic                   accept_enable,   // reset released, enabled, no BIST run
+  input  logic                   fence,           // the port takes no request
 
   // CORE REQUEST
   input  logic                   req_valid,
@@ -57,11 +58,16 @@
   localparam logic [1:0] SLOT_OUT = 2'd3;
 
   // INPUT REGISTER
+  // The payload keeps the unfenced load enable, so that only the valid bit
+  // and the ready output change with the fence. While the valid bit is 0
+  // the payload is don't-care.
   logic              in_valid;
   key_t              in_key;
   logic [ID_W-1:0]   in_id;
+  logic              open_ready;
 
-  assign req_ready = accept_enable && (!in_valid || release_input);
+  assign open_ready = accept_enable && (!in_valid || release_input);
+  assign req_ready = open_ready && !fence;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -74,7 +80,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (req_valid && req_ready) begin
+    if (req_valid && open_ready) begin
       in_key <= '{lpid: req_lpid, vpn: req_va[77:12], psize: req_psize};
       in_id <= req_id;
     end
--- a/rtl/ptw_pkg.sv
+++ b/rtl/ptw_pkg.sv
@@ -78,7 +78,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1a7e_c0d3;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2a7e_c0d3;
 
   // CONTEXTS AND RESPONSE QUEUES
   localparam int CTX_W = 5;                       // context number at every size
--- a/rtl/ptw_top.sv
+++ b/rtl/ptw_top.sv
@@ -138,6 +138,7 @@
   logic          cfg_enable;
   logic [51:16]  cfg_ptab_base;
   logic [3:0]    cfg_ptab_size;
+  logic [3:0]    cfg_port_fence;
   logic          walker_idle;
   logic          err_valid;
   logic [3:0]    err_fault;
@@ -167,6 +168,7 @@
     .cfg_enable    (cfg_enable),
     .cfg_ptab_base (cfg_ptab_base),
     .cfg_ptab_size (cfg_ptab_size),
+    .cfg_port_fence (cfg_port_fence),
     .walker_idle   (walker_idle),
     .err_valid     (err_valid),
     .err_fault     (err_fault),
@@ -322,6 +324,7 @@
       .scan_en       (scan_en),
       .test_mode     (test_mode),
       .accept_enable (accept_enable),
+      .fence         (cfg_port_fence[port]),
       .req_valid     (core_req_valid[port]),
       .req_ready     (core_req_ready[port]),
       .req_va        (core_req_va[port]),
