Release 1.4: BIST_STATUS shows DONE only with the fail bits of its own run.

u_apb_regs.bist_fail_q loads only while bist_done_sync is 1, but the read mux
showed DONE from bist_done_sync at once. For one pclk cycle DONE therefore
came with the previous run's fail bits, or with 0 after presetn, so a failing
run could read as passing and a passing run after a failing one as failing.
A pclk flop, bist_fail_loaded, now follows bist_done_sync one cycle late, and
BIST_STATUS and BIST_FAIL show DONE and the fail bits only while both are 1.
DONE rises one pclk cycle later than before and falls as before. The fail
bits load only on the first cycle of the synchronized done, so that rst_n
alone, which clears done and the fail bits together at clk, leaves the run's
bits on show until DONE falls. The TAP captures the clk side's fail bits
directly and is unchanged.

Applied after eco/rtl_table_copy.patch.

diff -ru a/rtl/ptw_apb_regs.sv b/rtl/ptw_apb_regs.sv
--- a/rtl/ptw_apb_regs.sv
+++ b/rtl/ptw_apb_regs.sv
@@ -208,16 +208,31 @@
   end
 
   // BIST RESULT
-  // Loaded only while the synchronized done is high, when the clk side
-  // holds the fail bits still.
+  // Loaded on the first cycle of the synchronized done, when the clk side
+  // holds the fail bits still, and kept while it stays high, since a clk
+  // reset clears done and the fail bits together. DONE shows from the cycle
+  // after the load, so that it never comes with the bits of an earlier run.
+  logic bist_fail_loaded;    // bist_done_sync one pclk cycle late
+  logic bist_result_valid;
+
   always_ff @(posedge pclk) begin
     if (prst) begin
       bist_fail_q <= '0;
-    end else if (bist_done_sync) begin
+    end else if (bist_done_sync && !bist_fail_loaded) begin
       bist_fail_q <= bist_fail;
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      bist_fail_loaded <= 1'b0;
+    end else begin
+      bist_fail_loaded <= bist_done_sync;
+    end
+  end
+
+  assign bist_result_valid = bist_done_sync && bist_fail_loaded;
+
   // READ DATA
   // Registered at the end of the setup phase and held until the next one,
   // which keeps APB inputs off the output paths.
@@ -225,7 +240,7 @@
   logic        read_listed;
   logic [25:0] bist_fail_valid;
 
-  assign bist_fail_valid = bist_done_sync ? bist_fail_q : '0;
+  assign bist_fail_valid = bist_result_valid ? bist_fail_q : '0;
 
   always_comb begin
     read_data = '0;
@@ -243,7 +258,7 @@
       ADDR_ERR_VA_LO: read_data = err_va_lo;
       ADDR_ERR_VA_HI: read_data = err_va_hi;
       ADDR_BIST_CTRL: read_data = '0;
-      ADDR_BIST_STATUS: read_data[2:0] = {|bist_fail_valid, bist_running_sync, bist_done_sync};
+      ADDR_BIST_STATUS: read_data[2:0] = {|bist_fail_valid, bist_running_sync, bist_result_valid};
       ADDR_BIST_FAIL: read_data[25:0] = bist_fail_valid;
       default: read_listed = 1'b0;
     endcase
