Release 1.1, ECO 1: core port fence, testbench.

The bench reads its cases from build/eco1/src/tests/cases, where the patched
generator writes them, and every IDCODE check expects 0x2A7EC0D3. It drives
garbage on fenced ports (random values, or X where the simulator has four
states) and fails if a fenced port's ready is ever other than 0 or it shows
a response that it is not owed. The credit probe leaves fenced ports out.
New steps for the script: garbage, the expected fence, the delay from ENABLE
or rst_n to each port's first request, and the hit interval and latency of
the open ports.

diff -ruN -x __pycache__ a/tb/ptw_tb.sv b/tb/ptw_tb.sv
--- a/tb/ptw_tb.sv	2026-12-25 05:03:43.230441574 +0000
+++ b/tb/ptw_tb.sv	2026-12-25 05:26:45.217798033 +0000
@@ -295,6 +295,22 @@
   int credit_baseline [4] = '{-1, -1, -1, -1};
   int reads_mark = 0;
 
+  logic [3:0] fence_expected = '0;          // ports fenced at clk, as the generator's model has it
+  int garbage_mode [4] = '{GARBAGE_OFF, GARBAGE_OFF, GARBAGE_OFF, GARBAGE_OFF};
+  bit four_state;
+  bit x_noted = 0;
+  longint prompt_cycle [2];
+  int prompt_head [2][4];
+  int fence_latency_max = -1;
+  bit ticket_fence_sample [MAX_TICKETS];
+
+  // A two-state simulator stores the X as 0 or 1, so the garbage driver then draws random values instead.
+  initial begin
+    logic probe;
+    probe = 1'bx;
+    four_state = $isunknown(probe);
+  end
+
   assign rready_exempt = test_mode_expected || exempt_cycles > 0;
 
   // REPORTING
@@ -381,9 +397,23 @@
     return -1;
   endfunction
 
+  function automatic bit owed(int port);
+    for (int id = 0; id < 16; id++) begin
+      if (outstanding[port][id] >= 0) return 1;
+    end
+    return 0;
+  endfunction
+
+  // The garbage driver owns rsp_ready of its port while no response is owed there.
+  function automatic bit garbage_ready(int port);
+    return garbage_mode[port] != GARBAGE_OFF && !owed(port);
+  endfunction
+
   function automatic void drive();
     for (int port = 0; port < 4; port++) begin
-      if (port_queue[port].size() > 0) begin
+      if (garbage_mode[port] != GARBAGE_OFF) begin
+        // request side driven by drive_garbage
+      end else if (port_queue[port].size() > 0) begin
         int ticket;
         ticket = port_queue[port][0];
         if (ticket_id[ticket] < 0) ticket_id[ticket] = free_id(port);
@@ -399,7 +429,7 @@
       end else begin
         req_valid[port] = 0;
       end
-      if (ready_mode[port] != READY_RANDOM) rsp_ready[port] = ready_mode[port] == READY_HIGH;
+      if (ready_mode[port] != READY_RANDOM && !garbage_ready(port)) rsp_ready[port] = ready_mode[port] == READY_HIGH;
     end
     if (inv_state == 0 && inv_queue.size() > 0) begin
       inv_state = 1;
@@ -409,12 +439,35 @@
     if (ack_mode != READY_RANDOM) inv_ack_ready = ack_mode == READY_HIGH;
   endfunction
 
+  // A fenced port gets a new valid and payload on every cycle, whatever the protocol says.
+  function automatic void drive_garbage();
+    for (int port = 0; port < 4; port++) begin
+      if (garbage_mode[port] == GARBAGE_OFF) continue;
+      if (garbage_mode[port] == GARBAGE_X && four_state) begin
+        req_valid[port] = 1'bx;
+        req_va[port] = 'x;
+        req_lpid[port] = 'x;
+        req_psize[port] = 'x;
+        req_id[port] = 'x;
+        if (garbage_ready(port)) rsp_ready[port] = 1'bx;
+      end else begin
+        req_valid[port] = 1'($urandom_range(1));
+        req_va[port] = {14'($urandom), $urandom, $urandom};
+        req_lpid[port] = 12'($urandom);
+        req_psize[port] = 2'($urandom);
+        req_id[port] = 4'($urandom);
+        if (garbage_ready(port)) rsp_ready[port] = 1'($urandom_range(1));
+      end
+    end
+  endfunction
+
   always @(negedge clk) begin
     for (int port = 0; port < 4; port++) begin
-      if (ready_mode[port] == READY_RANDOM) rsp_ready[port] = $urandom_range(2) != 0;
+      if (ready_mode[port] == READY_RANDOM && !garbage_ready(port)) rsp_ready[port] = $urandom_range(2) != 0;
     end
     if (ack_mode == READY_RANDOM) inv_ack_ready = $urandom_range(2) != 0;
     drive();
+    drive_garbage();
   end
 
   // MONITOR
@@ -431,6 +484,11 @@
         held_last[port] = 0;
         continue;
       end
+      if (fence_expected[port] && rsp_valid[port] !== 1'b0 && (rsp_valid[port] !== 1'b1 || $isunknown(rsp_id[port])
+                                                               || outstanding[port][rsp_id[port]] < 0)) begin
+        fail($sformatf("port %0d is fenced and shows rsp_valid %b with id %h, which is not owed", port, rsp_valid[port],
+                       rsp_id[port]));
+      end
       if (held_last[port] && (!rsp_valid[port] || payload != payload_last[port])) begin
         fail($sformatf("port %0d: response withdrawn or changed before rsp_ready", port));
       end
@@ -462,6 +520,11 @@
             latency_samples++;
             if (latency > latency_max) latency_max = latency;
           end
+          if (ticket_fence_sample[ticket]) begin
+            int latency;
+            latency = int'(first_seen[port] - 1 - ticket_issue[ticket]);
+            if (latency > fence_latency_max) fence_latency_max = latency;
+          end
         end
       end
       held_last[port] = rsp_valid[port] && !rsp_ready[port];
@@ -470,6 +533,9 @@
 
     // requests
     for (int port = 0; port < 4; port++) begin
+      if (fence_expected[port] && req_ready[port] !== 1'b0) begin
+        fail($sformatf("port %0d is fenced and req_ready is %b", port, req_ready[port]));
+      end
       if (!rst_n) begin
         if (req_ready[port] && cycle > 2) fail($sformatf("port %0d: req_ready high in reset", port));
         continue;
@@ -477,6 +543,10 @@
       if (req_ready[port] && !enable_expected && cycle > disable_deadline) begin
         fail($sformatf("port %0d: req_ready high while ENABLE is low", port));
       end
+      if (garbage_mode[port] != GARBAGE_OFF) begin
+        if (req_valid[port] !== 1'b0 && req_ready[port] !== 1'b0) fail($sformatf("port %0d takes garbage", port));
+        continue;
+      end
       if (req_valid[port] && req_ready[port]) begin
         int ticket;
         ticket = port_queue[port].pop_front();
@@ -532,6 +602,12 @@
       apb_completions++;
       apb_sampled_data = apb_prdata;
       apb_sampled_error = apb_pslverr;
+      if (apb_pwrite && apb_paddr == REG_CTRL && apb_pwdata[0]) begin
+        prompt_cycle[PROMPT_ENABLE] = cycle;
+        for (int port = 0; port < 4; port++) begin
+          prompt_head[PROMPT_ENABLE][port] = port_queue[port].size() > 0 ? port_queue[port][0] : -1;
+        end
+      end
     end
   end
 
@@ -790,8 +866,10 @@
           repeat (clk_cycles) @(posedge clk);
           @(negedge clk);
           rst_n = 1;
+          prompt_cycle[PROMPT_RESET] = cycle;
           for (int port = 0; port < 4; port++) begin
             pending[port] = port_queue[port].size() > 0 ? port_queue[port][0] : -1;
+            prompt_head[PROMPT_RESET][port] = pending[port];
           end
         end
       end
@@ -842,12 +920,14 @@
       saved[port] = ready_mode[port];
       ready_mode[port] = READY_LOW;
       start[port] = accepted[port];
+      if (fence_expected[port]) continue;
       repeat (10) begin
         ticket_request[probe_ticket] = request;
         ticket_port[probe_ticket] = port;
         ticket_id[probe_ticket] = -1;
         ticket_state[probe_ticket] = 0;
         ticket_sample[probe_ticket] = 0;
+        ticket_fence_sample[probe_ticket] = 0;
         port_queue[port].push_back(probe_ticket);
         probe_ticket++;
       end
@@ -857,6 +937,8 @@
     for (int k = 0; k < 2000 && cycle - last_accept_cycle < 64; k++) @(negedge clk);
     for (int port = 0; port < 4; port++) begin
       int taken;
+      ready_mode[port] = saved[port];
+      if (fence_expected[port]) continue;
       taken = accepted[port] - start[port];
       if (credit_baseline[port] < 0) begin
         credit_baseline[port] = taken;
@@ -866,7 +948,6 @@
         fail($sformatf("port %0d takes %0d requests with rsp_ready low, %0d at the start", port, taken,
                        credit_baseline[port]));
       end
-      ready_mode[port] = saved[port];
     end
     drive();
     quiet(20000);
@@ -991,11 +1072,13 @@
   initial begin
     $timeformat(-9, 1, " ns", 0);
     foreach (outstanding[port, id]) outstanding[port][id] = -1;
+    foreach (prompt_head[reference, port]) prompt_head[reference][port] = -1;
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test= given");
       finish_run();
     end
-    folder = {"tests/cases/", test_name};
+    // The patched generator writes its cases here, beside the released ones in tests/cases.
+    folder = {"build/eco1/src/tests/cases/", test_name};
     load_case();
     @(negedge clk);
 
@@ -1021,6 +1104,7 @@
           ticket_id[ticket] = -1;
           ticket_state[ticket] = 0;
           ticket_sample[ticket] = field16[0];
+          ticket_fence_sample[ticket] = field16[1];
           ticket_port[ticket] = int'(field8);
           port_queue[field8].push_back(ticket);
           drive();
@@ -1127,9 +1211,9 @@
             tap_scan(1, 0, 64'h0, out);
             tap_scan(0, 0, 64'h0, out);
             tap_scan(0, 32, 64'h0, out, -1, 12);
-            if (out[31:0] != 32'h1A7E_C0D3) fail($sformatf("IDCODE paused after bit 12 reads %h", out[31:0]));
+            if (out[31:0] != IDCODE) fail($sformatf("IDCODE paused after bit 12 reads %h", out[31:0]));
             tap_scan(0, 32, 64'h0, out, -1, 31);
-            if (out[31:0] != 32'h1A7E_C0D3) fail($sformatf("IDCODE paused after its last bit reads %h", out[31:0]));
+            if (out[31:0] != IDCODE) fail($sformatf("IDCODE paused after its last bit reads %h", out[31:0]));
           end
           if (field8[1]) begin
             tap_scan(0, 32, 64'h0, out, 10);
@@ -1137,11 +1221,11 @@
             tap_at_idle = 1;
           end
           tap_scan(0, 32, 64'h0, out);
-          if (out[31:0] != 32'h1A7E_C0D3) fail($sformatf("IDCODE reads %h", out[31:0]));
+          if (out[31:0] != IDCODE) fail($sformatf("IDCODE reads %h", out[31:0]));
           tap_instruction(4'b0001, captured);
           if (captured != 4'b0001) fail($sformatf("the instruction register captures %b", captured));
           tap_scan(0, 32, 64'h0, out);
-          if (out[31:0] != 32'h1A7E_C0D3) fail($sformatf("IDCODE after the instruction reads %h", out[31:0]));
+          if (out[31:0] != IDCODE) fail($sformatf("IDCODE after the instruction reads %h", out[31:0]));
           @(negedge clk);
         end
         OP_TAP_BYPASS: begin
@@ -1173,15 +1257,24 @@
         end
         OP_WINDOW: begin
           int base;
-          base = (field8 == WINDOW_HIT_OPEN || field8 == WINDOW_STORM_OPEN) ? responses_total : window_count;
+          bit opens;
+          opens = field8 == WINDOW_HIT_OPEN || field8 == WINDOW_STORM_OPEN || field8 == WINDOW_FENCE_OPEN;
+          base = opens ? responses_total : window_count;
           wait_count(0, 0, base + int'(field32), 100000);
-          if (field8 == WINDOW_HIT_OPEN || field8 == WINDOW_STORM_OPEN) begin
+          if (opens) begin
             window_cycle = cycle;
             window_count = responses_total;
             if (field8 == WINDOW_STORM_OPEN) $display("FIGURE storm_start_ns %.1f", $realtime);
           end else begin
             if (field8 == WINDOW_HIT_CLOSE) hit_interval = real'(cycle - window_cycle) / real'(responses_total - window_count);
             if (field8 == WINDOW_STORM_CLOSE) $display("FIGURE storm_end_ns %.1f", $realtime);
+            // A note, not a figure, so that hit_interval stays the figure of the hit case.
+            if (field8 == WINDOW_FENCE_CLOSE) begin
+              real interval;
+              interval = real'(cycle - window_cycle) / real'(responses_total - window_count);
+              $display("NOTE ports %b fenced: hit interval %.2f", fence_expected, interval);
+              if (interval > 2.005) fail($sformatf("hit interval %.2f next to fenced ports is over 2.0", interval));
+            end
           end
         end
         OP_CREDIT: credit_probe(int'(field32));
@@ -1210,6 +1303,48 @@
             fail($sformatf("%0d AXI reads since the mark, expected %0d", u_l2.reads_total - reads_mark, field32));
           end
         end
+        OP_GARBAGE: begin
+          if (field16 == GARBAGE_X && !x_noted) begin
+            $display("NOTE %s", four_state ? "X stretches drive X" : "two-state simulator: X stretches drive random values");
+            x_noted = 1;
+          end
+          for (int port = 0; port < 4; port++) begin
+            if (!field8[port]) continue;
+            if (field16 != GARBAGE_OFF && port_queue[port].size() > 0) begin
+              fail($sformatf("port %0d has requests queued where the script drives garbage", port));
+            end
+            garbage_mode[port] = int'(field16);
+          end
+          drive();
+        end
+        OP_FENCE: fence_expected = field8[3:0];
+        OP_CHECK_PROMPT: begin
+          int reference;
+          string event_name;
+          reference = int'(field8);
+          event_name = reference == PROMPT_RESET ? "rst_n rose" : "ENABLE was written";
+          for (int port = 0; port < 4; port++) begin
+            int ticket;
+            longint taken;
+            ticket = prompt_head[reference][port];
+            if (ticket < 0) continue;
+            wait_ticket(ticket, 1, 400);
+            taken = ticket_issue[ticket] - prompt_cycle[reference];
+            $display("NOTE port %0d takes its first request %0d cycles after %s", port, taken, event_name);
+            if ((ticket_state[ticket] == 1 || ticket_state[ticket] == 2) && taken > longint'(field32)) begin
+              fail($sformatf("port %0d took its first request %0d cycles after %s, at most %0d expected", port, taken,
+                             event_name, field32));
+            end
+          end
+        end
+        OP_CHECK_LATENCY: begin
+          $display("NOTE ports %b fenced: hit latency %0d", fence_expected, fence_latency_max);
+          if (fence_latency_max < 0) fail("no hit latency sampled");
+          else if (fence_latency_max > int'(field32)) begin
+            fail($sformatf("hit latency %0d next to fenced ports is over %0d", fence_latency_max, field32));
+          end
+          fence_latency_max = -1;
+        end
         OP_SECTION: begin
           section = int'(field32);
           $display("NOTE %t section %0d", $realtime, section);
diff -ruN -x __pycache__ a/tb/ptw_tb_pkg.sv b/tb/ptw_tb_pkg.sv
--- a/tb/ptw_tb_pkg.sv	2026-12-25 05:03:43.230482470 +0000
+++ b/tb/ptw_tb_pkg.sv	2026-12-25 05:05:34.052426658 +0000
@@ -41,12 +41,27 @@
   localparam int OP_READS_MARK = 'h2D;
   localparam int OP_CHECK_READS = 'h2E;
   localparam int OP_CHECK_SPAN = 'h2F;
+  localparam int OP_GARBAGE = 'h30;
+  localparam int OP_FENCE = 'h31;
+  localparam int OP_CHECK_PROMPT = 'h32;
+  localparam int OP_CHECK_LATENCY = 'h33;
 
   // WINDOW KINDS
   localparam int WINDOW_HIT_OPEN = 0;
   localparam int WINDOW_HIT_CLOSE = 1;
   localparam int WINDOW_STORM_OPEN = 2;
   localparam int WINDOW_STORM_CLOSE = 3;
+  localparam int WINDOW_FENCE_OPEN = 4;
+  localparam int WINDOW_FENCE_CLOSE = 5;
+
+  // GARBAGE MODES
+  localparam int GARBAGE_OFF = 0;
+  localparam int GARBAGE_RANDOM = 1;
+  localparam int GARBAGE_X = 2;
+
+  // PROMPT REFERENCES
+  localparam int PROMPT_ENABLE = 0;
+  localparam int PROMPT_RESET = 1;
 
   // READY MODES
   localparam int READY_LOW = 0;
@@ -70,6 +85,8 @@
   localparam logic [11:0] REG_BIST_STATUS = 12'h044;
   localparam logic [11:0] REG_BIST_FAIL = 12'h048;
 
+  localparam logic [31:0] IDCODE = 32'h2A7E_C0D3;
+
   // FILE SIZES
   localparam int MAX_LINES = 65536;
   localparam int MAX_STEPS = 16384;
