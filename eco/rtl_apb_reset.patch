Release 1.3, ECO 3: first APB transfer after presetn, and the revision.

A transfer whose setup phase fell while the pclk reset was high used to end
with apb_pready high and apb_prdata 0. u_apb_regs.reset_missed, a pclk flop
that takes the synchronized reset, holds apb_pready low for the first pclk
cycle after the reset falls and masks apb_penable in that cycle, so a pending
read loads its data and apb_pslverr as in a setup phase and a pending write
waits. apb_pready now rises on the third pclk edge after presetn rises, and on
the first in test mode. ID reads 0x50540003 and IDCODE 0x3A7EC0D3.

Applied after the ECO 1 patches.

diff -ru a/rtl/ptw_apb_regs.sv b/rtl/ptw_apb_regs.sv
--- a/rtl/ptw_apb_regs.sv
+++ b/rtl/ptw_apb_regs.sv
@@ -48,7 +48,7 @@
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
   localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h5054_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5054_0003;
 
   // ERROR WORD
   typedef struct packed {
@@ -61,6 +61,8 @@
     logic [3:0]  fault;
   } error_word_t;
 
+  logic        reset_missed;    // prst one pclk cycle late
+  logic        penable;         // apb_penable, ignored in that cycle
   logic        setup_phase;
   logic        write_access;
   logic        ctrl_enable;
@@ -90,11 +92,20 @@
   logic        bist_request_sync;
 
   // PCLK SIDE
-  assign setup_phase = apb_psel && !apb_penable;
-  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;
+  // A transfer whose setup phase fell while prst was high reaches its
+  // access phase with nothing loaded. In the first cycle after prst falls
+  // such a transfer is taken as a setup phase, with pready low, so that a
+  // read loads its data and a write waits; it then ends on the next edge.
+  always_ff @(posedge pclk) begin
+    reset_missed <= prst;
+  end
+
+  assign penable = apb_penable && !reset_missed;
+  assign setup_phase = apb_psel && !penable;
+  assign write_access = apb_psel && penable && apb_pwrite && apb_pready;
 
-  // Every access completes in its first access cycle.
-  assign apb_pready = !prst;
+  // Every other access completes in its first access cycle.
+  assign apb_pready = !prst && !reset_missed;
 
   // CONFIGURATION
   always_ff @(posedge pclk) begin
diff -ru a/rtl/ptw_pkg.sv b/rtl/ptw_pkg.sv
--- a/rtl/ptw_pkg.sv
+++ b/rtl/ptw_pkg.sv
@@ -78,7 +78,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h2a7e_c0d3;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3a7e_c0d3;
 
   // CONTEXTS AND RESPONSE QUEUES
   localparam int CTX_W = 5;                       // context number at every size
