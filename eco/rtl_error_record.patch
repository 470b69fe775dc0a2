Release 1.4: a fault that meets an error record in flight is kept whole.

While a word was in the clk-to-pclk handshake, the clk side kept only a lost
flag for new faults and then sent a word with no error and the lost bit. The
pclk side counted that word as lost even with nothing logged, so after a clear
ERR_STATUS could read 2 and the log took a later fault than the first. The
clk side now keeps the first fault that arrives during a handshake in
err_next and sends it whole in the next word. Faults after it only set the
lost bit that travels with it. The pclk side sets ERR_STATUS[1] only for a
word that carries a fault, so bit 1 is set only with bit 0. The crossing is
the same four-phase handshake.

Applied after eco/rtl_bist_status.patch.

diff -ru a/rtl/ptw_apb_regs.sv b/rtl/ptw_apb_regs.sv
--- a/rtl/ptw_apb_regs.sv
+++ b/rtl/ptw_apb_regs.sv
@@ -53,7 +53,7 @@
   // ERROR WORD
   typedef struct packed {
     logic        error;   // a fault to log
-    logic        lost;    // a fault was dropped at clk while a word was held
+    logic        lost;    // faults after this one were dropped at clk
     logic [65:0] va;      // va[77:12]
     logic [11:0] lpid;
     logic [3:0]  id;
@@ -87,7 +87,6 @@
   logic        walker_idle_q;
   logic        err_request;
   logic        err_ack_sync;
-  logic        err_lost_pending;
   logic        err_idle;
   logic        bist_request_sync;
 
@@ -167,7 +166,7 @@
         if (err_word.error && !err_status_cleared[0]) begin
           err_status[0] <= 1'b1;
         end
-        if ((err_word.error && err_status_cleared[0]) || err_word.lost) begin
+        if (err_word.error && (err_status_cleared[0] || err_word.lost)) begin
           err_status[1] <= 1'b1;
         end
       end
@@ -325,8 +324,15 @@
 
   // ERROR LOG HOLD
   // A fault is held in err_word from the request until the acknowledge has
-  // fallen again. Faults that arrive meanwhile set lost, which travels with
-  // the next word.
+  // fallen again. The first fault that arrives meanwhile waits whole in
+  // err_next and goes in the next word. Later ones only set the lost bit
+  // that travels with it.
+  logic        err_send;
+  logic        err_next_load;
+  logic        err_next_valid;
+  logic        err_next_lost;
+  logic [87:0] err_next;        // va, lpid, id, port and fault, as in err_word
+
   ptw_sync u_err_ack_sync (
     .clk (clk),
     .rst (rst),
@@ -335,28 +341,43 @@
   );
 
   assign err_idle = !err_request && !err_ack_sync;
+  assign err_send = err_idle && (err_valid || err_next_valid);
+  assign err_next_load = err_valid && (err_idle ? err_next_valid : !err_next_valid);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       err_request <= 1'b0;
-      err_lost_pending <= 1'b0;
-    end else if (err_idle && (err_valid || err_lost_pending)) begin
-      err_request <= 1'b1;
-      err_lost_pending <= 1'b0;
+      err_next_valid <= 1'b0;
+      err_next_lost <= 1'b0;
     end else begin
-      if (err_request && err_ack_sync) begin
+      if (err_send) begin
+        err_request <= 1'b1;
+      end else if (err_request && err_ack_sync) begin
         err_request <= 1'b0;
       end
-      if (err_valid) begin
-        err_lost_pending <= 1'b1;
+      if (err_next_load) begin
+        err_next_valid <= 1'b1;
+        err_next_lost <= 1'b0;
+      end else if (err_send) begin
+        err_next_valid <= 1'b0;
+      end else if (err_valid && err_next_valid) begin
+        err_next_lost <= 1'b1;
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (err_idle) begin
+    if (err_next_load) begin
+      err_next <= {err_va, err_lpid, err_id, err_port, err_fault};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (err_idle && err_next_valid) begin
+      err_word <= {1'b1, err_next_lost, err_next};
+    end else if (err_idle) begin
       err_word.error <= err_valid;
-      err_word.lost <= err_lost_pending;
+      err_word.lost <= 1'b0;
       err_word.va <= err_va;
       err_word.lpid <= err_lpid;
       err_word.id <= err_id;
