Release 1.4: walks in flight across presetn alone keep the table that software set.

The clk copies cfg_ptab_base and cfg_ptab_size loaded on every clk edge while
the synchronized ENABLE was 0. presetn clears ENABLE and the table registers
together, so the copies took 0 while contexts still walked: partition entries
were read at lpid x 16 and valid partitions were answered with fault 2. The
copies now load only while the walker is idle and the synchronized ENABLE has
been 0 for two clk cycles. The second cycle, held in u_apb_regs.enable_late,
covers a request taken in the last cycle of ENABLE, which reaches the
walker_idle flop one cycle late. The PORT_FENCE copy is unchanged.

Applied after eco/rtl_restart_install.patch.

diff -ru a/rtl/ptw_apb_regs.sv b/rtl/ptw_apb_regs.sv
--- a/rtl/ptw_apb_regs.sv
+++ b/rtl/ptw_apb_regs.sv
@@ -260,9 +260,9 @@
   end
 
   // CLK SIDE
-  // The configuration copy loads on every cycle while the synchronized
-  // ENABLE is low. rst clears that synchronizer, so a reset of rst alone
-  // copies the registers again.
+  // The configuration copies load while the synchronized ENABLE is low.
+  // rst clears that synchronizer, so a reset of rst alone copies the
+  // registers again.
   ptw_sync u_enable_sync (
     .clk (clk),
     .rst (rst),
@@ -270,8 +270,25 @@
     .q   (cfg_enable)
   );
 
+  // The table copy also waits for the walker to be idle, so walks still in
+  // flight when presetn clears the registers finish on the old table. A
+  // request taken in the last cycle of ENABLE reaches the walker_idle flop
+  // one cycle late, and enable_late covers that cycle.
+  logic enable_late;    // cfg_enable one clk cycle late
+  logic table_load;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      enable_late <= 1'b0;
+    end else begin
+      enable_late <= cfg_enable;
+    end
+  end
+
+  assign table_load = !cfg_enable && !enable_late && walker_idle;
+
   always_ff @(posedge clk) begin
-    if (!cfg_enable) begin
+    if (table_load) begin
       cfg_ptab_base <= {ptab_base_hi, ptab_base_lo};
       cfg_ptab_size <= ptab_size;
     end
