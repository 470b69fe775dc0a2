Release 1.4's revision: ID reads 0x50540004 and IDCODE 0x4A7EC0D3.

Applied after eco/rtl_tap_update.patch.

diff -ru a/rtl/ptw_apb_regs.sv b/rtl/ptw_apb_regs.sv
--- a/rtl/ptw_apb_regs.sv
+++ b/rtl/ptw_apb_regs.sv
@@ -48,7 +48,7 @@
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
   localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h5054_0003;
+  localparam logic [31:0] ID_VALUE = 32'h5054_0004;
 
   // ERROR WORD
   typedef struct packed {
diff -ru a/rtl/ptw_pkg.sv b/rtl/ptw_pkg.sv
--- a/rtl/ptw_pkg.sv
+++ b/rtl/ptw_pkg.sv
@@ -78,7 +78,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h3a7e_c0d3;
+  localparam logic [31:0] IDCODE_VALUE = 32'h4a7e_c0d3;
 
   // CONTEXTS AND RESPONSE QUEUES
   localparam int CTX_W = 5;                       // context number at every size
