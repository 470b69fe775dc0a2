Release 1.4: a group read that ends with an error, a context's own installs
around an invalidation and presetn with walks in flight, testbench.

The memory model loads the host regions of the case (the partition table,
every radix table and the hashed tables) from regions.hex and fails every
read that does not lie inside one of them, and a case with no regions fails.
An update line with bit 1 of its second field set changes the AXI response of
its line, not its data. Two steps measure where commands were accepted: one
notes the cycle of the last acceptance against the first beat of a watched
line, and the other fails unless every cycle of a range was noted since it
last ran.

Applied after the ECO 3 patches.

diff -ruN a/tb/ptw_l2_model.sv b/tb/ptw_l2_model.sv
--- a/tb/ptw_l2_model.sv
+++ b/tb/ptw_l2_model.sv
@@ -43,6 +43,7 @@
   bit watch_on [8];
   int watch_ars [8];
   int watch_beats [8];
+  realtime watch_first_beat [8] = '{8{-1.0}};   // time of the first beat since the watch
 
   // STATE
   axi_read reads [$];
@@ -67,12 +68,25 @@
 
   logic [319:0] image [MAX_LINES];
   logic [79:0] errors [1024];
+  logic [127:0] region_image [MAX_REGIONS];
+  longint unsigned region_start [$];
+  longint unsigned region_end [$];
 
   function automatic void load(string folder);
     foreach (image[i]) image[i] = '1;
     foreach (errors[i]) errors[i] = '1;
+    foreach (region_image[i]) region_image[i] = '1;
     $readmemh({folder, "/memory.hex"}, image);
     $readmemh({folder, "/errors.hex"}, errors);
+    $readmemh({folder, "/regions.hex"}, region_image);
+    region_start.delete();
+    region_end.delete();
+    foreach (region_image[i]) begin
+      if (region_image[i] == '1) break;
+      region_start.push_back(region_image[i][127:64]);
+      region_end.push_back(region_image[i][63:0]);
+    end
+    if (region_start.size() == 0) fail({"no table regions in ", folder, "/regions.hex"});
     foreach (image[i]) begin
       if (image[i][319:256] == '1) break;
       lines[image[i][319:256]] = image[i][255:0];
@@ -83,6 +97,18 @@
     end
   endfunction
 
+  function automatic void set_resp(longint unsigned line, logic [1:0] resp);
+    line_resp[line] = resp;
+  endfunction
+
+  // The walker reads partition entries, radix entries and groups, so every read lies inside one region.
+  function automatic bit inside_tables(longint unsigned address, int bytes);
+    foreach (region_start[i]) begin
+      if (address >= region_start[i] && address + bytes <= region_end[i]) return 1;
+    end
+    return 0;
+  endfunction
+
   function automatic void write_line(longint unsigned line, logic [31:0] byte_mask, logic [255:0] data);
     logic [255:0] value;
     value = '0;
@@ -119,6 +145,7 @@
     watch_on[slot] = 1;
     watch_ars[slot] = 0;
     watch_beats[slot] = 0;
+    watch_first_beat[slot] = -1.0;
   endfunction
 
   function automatic bit held(axi_read read);
@@ -157,6 +184,9 @@
       fail($sformatf("arlen %0d with arsize %0d", arlen, arsize));
     end
     if (address % (arlen == 3 ? 128 : size) != 0) fail($sformatf("unaligned read at %h", address));
+    if (!inside_tables(address, (int'(arlen) + 1) * size)) begin
+      fail($sformatf("read of %0d bytes at %h outside the tables", (int'(arlen) + 1) * size, address));
+    end
     foreach (reads[i]) begin
       if (reads[i].id == arid) fail($sformatf("second read outstanding on id %0d", arid));
     end
@@ -212,7 +242,10 @@
       ar_last = {arid, araddr, arlen, arsize};
       if (rvalid && rready && current != null) begin
         for (int slot = 0; slot < 8; slot++) begin
-          if (watch_on[slot] && watch_line[slot] == current.line) watch_beats[slot]++;
+          if (watch_on[slot] && watch_line[slot] == current.line) begin
+            if (watch_beats[slot] == 0) watch_first_beat[slot] = $realtime;
+            watch_beats[slot]++;
+          end
         end
         current.sent++;
         if (current.sent < current.beats) begin
diff -ruN a/tb/ptw_tb.sv b/tb/ptw_tb.sv
--- a/tb/ptw_tb.sv
+++ b/tb/ptw_tb.sv
@@ -276,6 +276,7 @@
   int inv_queue [$];
   int inv_settles [$];
   int inv_state = 0;                        // 0 idle, 1 presented, 2 accepted
+  realtime inv_accept_time = -1.0;
   int ack_mode = READY_HIGH;
   bit ack_last = 0;
 
@@ -596,6 +597,7 @@
       if (inv_state == 2 && inv_req_ready) fail("inv_req_ready high before the acknowledgement");
       if (inv_state == 1 && inv_req_ready) begin
         inv_state = 2;
+        inv_accept_time = $realtime;
         if (bist_watch) bist_handshakes.push_back($realtime);
       end
       if (inv_req_ready && !enable_expected && cycle > disable_deadline) begin
@@ -1189,15 +1191,48 @@
     end
   endtask
 
+  // Bit 1 of the second field marks a change of the line's AXI response, which the data carries.
   function automatic void apply_update(int epoch);
     for (int k = 0; k < update_count; k++) begin
       if (int'(updates[k][383:368]) == epoch) begin
-        u_l2.write_line(updates[k][319:256], updates[k][351:320], updates[k][255:0]);
+        if (updates[k][353]) u_l2.set_resp(updates[k][319:256], updates[k][1:0]);
+        else u_l2.write_line(updates[k][319:256], updates[k][351:320], updates[k][255:0]);
       end
     end
     mem_epoch = epoch;
   endfunction
 
+  // ACCEPTANCE SWEEPS
+  // Each offset counts clk cycles from the first beat of a watched line to the acceptance of the last command.
+  bit sweep_offsets [int];
+
+  function automatic string signed_text(int value);
+    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
+  endfunction
+
+  task automatic sweep_note(input int slot);
+    int offset;
+    if (inv_accept_time < 0.0 || u_l2.watch_first_beat[slot] < 0.0) begin
+      fail($sformatf("no acceptance or no beat of watched line %h to note", u_l2.watch_line[slot] << 5));
+      return;
+    end
+    offset = int'($floor((inv_accept_time - u_l2.watch_first_beat[slot]) / period_ns + 0.5));
+    sweep_offsets[offset] = 1;
+    if (debug) $display("DEBUG %t acceptance at beat %s of watched line %h", $realtime, signed_text(offset),
+                        u_l2.watch_line[slot] << 5);
+  endtask
+
+  task automatic sweep_check(input int low, input int high);
+    string missing;
+    missing = "";
+    for (int offset = low; offset <= high; offset++) begin
+      if (!sweep_offsets.exists(offset)) missing = {missing, " ", signed_text(offset)};
+    end
+    if (missing != "") fail($sformatf("no acceptance at beat%s", missing));
+    else $display("NOTE acceptances on every cycle from beat %s to %s", signed_text(low), signed_text(high));
+    sweep_offsets.delete();
+  endtask
+
   // SCRIPT
 
   initial begin
@@ -1423,6 +1458,8 @@
                            field64[63:32], field8[1]);
           @(negedge clk);
         end
+        OP_SWEEP_NOTE: sweep_note(int'(field8));
+        OP_SWEEP_CHECK: sweep_check(int'($signed(field32)), int'($signed(field64[31:0])));
         OP_READS_MARK: reads_mark = u_l2.reads_total;
         OP_CHECK_SPAN: begin
           longint first_answer;
diff -ruN a/tb/ptw_tb_pkg.sv b/tb/ptw_tb_pkg.sv
--- a/tb/ptw_tb_pkg.sv
+++ b/tb/ptw_tb_pkg.sv
@@ -48,6 +48,10 @@
   localparam int OP_ERR_LISTED = 'h34;
   localparam int OP_APB_RESET = 'h35;
 
+  // ACCEPTANCE SWEEPS
+  localparam int OP_SWEEP_NOTE = 'h40;
+  localparam int OP_SWEEP_CHECK = 'h41;
+
   // WINDOW KINDS
   localparam int WINDOW_HIT_OPEN = 0;
   localparam int WINDOW_HIT_CLOSE = 1;
@@ -96,6 +100,7 @@
   localparam int MAX_EXPECTED = 32768;
   localparam int MAX_UPDATES = 1024;
   localparam int MAX_COMMANDS = 1024;
+  localparam int MAX_REGIONS = 16384;
 
   // One read held by the memory model, with its data taken when the address was accepted.
   class axi_read;
