Release 1.4: the TAP updates on the falling edge of tck.

u_tap loaded the instruction, SCAN_MODE and the BIST_CTRL request on the
rising edge of tck that leaves Update-IR or Update-DR, half a cycle later than
IEEE 1149.1 gives. ir, test_mode and bist_request are now falling-edge flops,
loaded in Update-IR, Update-DR and Test-Logic-Reset and cleared at once by
trst_n as before. Capture and shift stay on the rising edge, and tdo on the
falling edge.

Applied after eco/rtl_error_record.patch.

diff -ru a/rtl/ptw_tap.sv b/rtl/ptw_tap.sv
--- a/rtl/ptw_tap.sv
+++ b/rtl/ptw_tap.sv
@@ -19,7 +19,9 @@
   import ptw_pkg::*;
 
   // Every tck flop is cleared by trst_n at once, so the TAP and test mode
-  // reset with tck stopped. None of them is on a scan chain.
+  // reset with tck stopped. None of them is on a scan chain. Capture and
+  // shift work on the rising edge of tck. The update stages (instruction,
+  // SCAN_MODE and the BIST request) and tdo work on the falling edge.
 
   // CONTROLLER
   typedef enum logic [3:0] {
@@ -80,18 +82,25 @@
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ir_shift <= '0;
-      ir <= IR_IDCODE;
     end else begin
       case (state)
-        TEST_LOGIC_RESET: ir <= IR_IDCODE;
         CAPTURE_IR: ir_shift <= 4'b0001;
         SHIFT_IR: ir_shift <= {tdi, ir_shift[IR_W-1:1]};
-        UPDATE_IR: ir <= ir_shift;
         default: ;
       endcase
     end
   end
 
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      ir <= IR_IDCODE;
+    end else if (state == TEST_LOGIC_RESET) begin
+      ir <= IR_IDCODE;
+    end else if (state == UPDATE_IR) begin
+      ir <= ir_shift;
+    end
+  end
+
   // STATUS FROM CLK
   // Running and done pass two tck flops; the fail bits are captured only
   // while the synchronized done is high, when the clk side holds them.
@@ -141,7 +150,7 @@
   // TEST MODE
   // Test-Logic-Reset clears it as trst_n does, so five cycles with tms
   // high also return the block to functional mode.
-  always_ff @(posedge tck or negedge trst_n) begin
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       test_mode <= 1'b0;
     end else if (state == TEST_LOGIC_RESET) begin
@@ -169,7 +178,7 @@
     end
   end
 
-  always_ff @(posedge tck or negedge trst_n) begin
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       bist_request <= 1'b0;
     end else if (ack_stage_1) begin
