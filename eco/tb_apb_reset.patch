Release 1.3, ECO 3: first APB transfer after presetn, testbench.

The bench reads its cases from build/eco3/src/tests/cases and expects IDCODE
0x3A7EC0D3. apb_pready must be low just after presetn rises and rise on the
third pclk edge after it, or on the first in test mode. The bound of three
waits on the first transfer after presetn leaves out a transfer that started
before presetn rose. A new step puts the setup phase of one transfer on a
chosen pclk edge of a presetn pulse and checks the edge it ends on, that it
ends once, its data and pslverr, and reads a write back.

Applied after the ECO 1 patches.

diff -ruN a/tb/ptw_tb.sv b/tb/ptw_tb.sv
--- a/tb/ptw_tb.sv
+++ b/tb/ptw_tb.sv
@@ -284,6 +284,9 @@
   bit test_mode_expected = 0;
   int exempt_cycles = 16;
   bit fast_apb_check = 0;
+  realtime presetn_rose = 0.0;
+  int apb_last_waits;
+  int apb_reset_transfers = 0;
 
   int latency_max = -1;
   int latency_samples = 0;
@@ -332,6 +335,7 @@
     if (hit_interval >= 0.0) begin
       $display("FIGURE hit_interval %.2f", hit_interval);
     end
+    if (apb_reset_transfers > 0) $display("NOTE apb transfers across presetn: %0d", apb_reset_transfers);
     $display("NOTE reads %0d, at most %0d outstanding, %0d responses", u_l2.reads_total, u_l2.outstanding_max,
              responses_total);
     if (total == 0) begin
@@ -620,12 +624,42 @@
     end
   end
 
+  // PREADY AFTER PRESETN
+  // apb_pready rises on the third pclk edge after presetn rises, and on the
+  // first in test mode, where the pin bypasses the reset synchronizer. It is
+  // read on the falling edge after each of those edges.
+  int release_edges = -1;                   // pclk edges since presetn rose, -1 while it is low
+  int ready_edge = 3;
+  string release_mode = "";
+
+  always @(posedge presetn) begin
+    release_edges = 0;
+    ready_edge = test_mode_expected ? 1 : 3;
+    release_mode = test_mode_expected ? " in test mode" : "";
+  end
+
+  always @(negedge presetn) release_edges = -1;
+
+  always @(posedge pclk) begin
+    if (release_edges >= 0 && release_edges <= ready_edge) release_edges++;
+  end
+
+  always @(negedge pclk) begin
+    if (presetn === 1'b1 && release_edges >= 1 && release_edges <= ready_edge
+        && apb_pready !== (release_edges == ready_edge)) begin
+      fail($sformatf("apb_pready is %b after pclk edge %0d from presetn, expected to rise on edge %0d%s", apb_pready,
+                     release_edges, ready_edge, release_mode));
+    end
+  end
+
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit slverr);
     int waits;
     int start;
+    realtime setup_time;
     waits = 0;
     @(negedge pclk);
+    setup_time = $realtime;
     apb_psel = 1;
     apb_penable = 0;
     apb_pwrite = write;
@@ -648,8 +682,13 @@
     slverr = apb_sampled_error;
     apb_psel = 0;
     apb_penable = 0;
-    if (fast_apb_check && waits > 3) fail("first apb transfer after presetn took more than three cycles");
-    fast_apb_check = 0;
+    apb_last_waits = waits;
+    // A transfer that started before presetn last rose waits out the reset, so
+    // the bound applies to the first one that starts after it.
+    if (setup_time >= presetn_rose) begin
+      if (fast_apb_check && waits > 3) fail("first apb transfer after presetn took more than three cycles");
+      fast_apb_check = 0;
+    end
     if (write && address == REG_CTRL && !data[0]) begin
       enable_expected = 0;
       disable_deadline = cycle + 6;
@@ -892,12 +931,15 @@
           repeat (pclk_cycles) @(posedge pclk);
           @(negedge pclk);
           presetn = 1;
+          presetn_rose = $realtime;
           fast_apb_check = 1;
-          // In test mode the pin bypasses the synchronizer, so apb_pready must follow it before any pclk edge.
-          if (test_mode_expected) begin
-            #0.01;
-            if (apb_pready !== 1'b1) fail("apb_pready still low after presetn rose in test mode");
-          end
+          // Also in test mode apb_pready waits for a pclk edge after presetn rises.
+          fork
+            begin
+              #0.01;
+              if (apb_pready !== 1'b0) fail("apb_pready rose with presetn, before any pclk edge");
+            end
+          join_none
         end
       end
       begin
@@ -1063,6 +1105,57 @@
     fault_va.delete();
   endtask
 
+  // APB ACROSS PRESETN
+  // One transfer whose setup phase is sampled on the given pclk edge, edge 1
+  // being the first with presetn low (0 is the edge before it), while presetn
+  // is held low for reset_cycles. A transfer that is pending when the reset
+  // ends must end exactly once, on the first edge that samples apb_pready high,
+  // with the data and pslverr of its own register. A write is then read back.
+  task automatic apb_across_reset(input bit write, input int setup_edge, input int reset_cycles,
+                                  input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
+                                  input bit slverr_expected);
+    logic [31:0] data;
+    bit slverr;
+    int start;
+    int first_ready;
+    int end_edge;
+    int ended;
+    string kind;
+    string mode;
+    string where;
+    first_ready = reset_cycles + (test_mode_expected ? 2 : 4);
+    end_edge = setup_edge + 1 > first_ready ? setup_edge + 1 : first_ready;
+    kind = write ? "write" : "read";
+    mode = test_mode_expected ? " in test mode" : "";
+    where = $sformatf("apb %s %h with its setup on pclk edge %0d of a %0d-cycle presetn%s", kind, address, setup_edge,
+                      reset_cycles, mode);
+    @(negedge pclk);
+    start = apb_completions;
+    fork
+      begin
+        repeat (2) @(negedge pclk);
+        apply_reset(2, 0, 0, reset_cycles, 0);
+      end
+      begin
+        repeat (setup_edge) @(negedge pclk);
+        apb_transfer(write, address, write ? value : 32'h0, data, slverr);
+      end
+    join
+    ended = setup_edge + 1 + apb_last_waits;
+    apb_reset_transfers++;
+    if (ended != end_edge) fail($sformatf("%s ended on edge %0d, expected %0d", where, ended, end_edge));
+    if (apb_completions - start != 1) begin
+      fail($sformatf("%s saw apb_pready in %0d access cycles", where, apb_completions - start));
+    end
+    if (write) begin
+      if (slverr) fail($sformatf("%s ended with pslverr", where));
+      apb_check(address, value, mask, 0);
+    end else if ((data & mask) != (value & mask) || slverr != slverr_expected) begin
+      fail($sformatf("%s reads %h with pslverr %0d, expected %h with pslverr %0d", where, data, slverr, value,
+                     slverr_expected));
+    end
+  endtask
+
   // LOADING
 
   task automatic load_case();
@@ -1116,7 +1209,7 @@
       finish_run();
     end
     // The patched generator writes its cases here, beside the released ones in tests/cases.
-    folder = {"build/eco1/src/tests/cases/", test_name};
+    folder = {"build/eco3/src/tests/cases/", test_name};
     load_case();
     @(negedge clk);
 
@@ -1325,6 +1418,11 @@
           err_listed();
           @(negedge clk);
         end
+        OP_APB_RESET: begin
+          apb_across_reset(field8[0], int'(field16[7:0]), int'(field16[15:8]), field32[11:0], field64[31:0],
+                           field64[63:32], field8[1]);
+          @(negedge clk);
+        end
         OP_READS_MARK: reads_mark = u_l2.reads_total;
         OP_CHECK_SPAN: begin
           longint first_answer;
diff -ruN a/tb/ptw_tb_pkg.sv b/tb/ptw_tb_pkg.sv
--- a/tb/ptw_tb_pkg.sv
+++ b/tb/ptw_tb_pkg.sv
@@ -46,6 +46,7 @@
   localparam int OP_CHECK_PROMPT = 'h32;
   localparam int OP_CHECK_LATENCY = 'h33;
   localparam int OP_ERR_LISTED = 'h34;
+  localparam int OP_APB_RESET = 'h35;
 
   // WINDOW KINDS
   localparam int WINDOW_HIT_OPEN = 0;
@@ -86,7 +87,7 @@
   localparam logic [11:0] REG_BIST_STATUS = 12'h044;
   localparam logic [11:0] REG_BIST_FAIL = 12'h048;
 
-  localparam logic [31:0] IDCODE = 32'h2A7E_C0D3;
+  localparam logic [31:0] IDCODE = 32'h3A7E_C0D3;
 
   // FILE SIZES
   localparam int MAX_LINES = 65536;
