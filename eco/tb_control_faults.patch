Release 1.4: BIST status as polled, the error log under a fault stream, test
mode at the TAP's update edge and the bench at another size, testbench.

The bench reads its cases from build/src/tests/cases and expects IDCODE
0x4A7EC0D3. Where the define PTW_NUM_CONTEXTS is given, it sets ptw_top's
NUM_CONTEXTS. The bench keeps the time of each fault that it takes.

New steps read BIST_STATUS back to back from APB, through a run started from
APB or from the release of presetn alone, and capture the TAP's BIST_STATUS
scan after scan. Every read that shows DONE for a run must carry that run's
fail bits. Another step keeps faults coming on every port while ERR_STATUS is
cleared at chosen moments. The record logged after a clear must be the first
fault answered after it, or one answered at most 64 ns before it that was
still in the handshake, and ERR_STATUS[1] must never read without bit 0.
Another updates SCAN_MODE with tck held low after the falling edge in
Update-DR and reads test mode at axi_rready while tck is stopped.

Applied after eco/tb_walk_faults.patch.

diff -ruN a/tb/ptw_tb.sv b/tb/ptw_tb.sv
--- a/tb/ptw_tb.sv
+++ b/tb/ptw_tb.sv
@@ -113,7 +113,12 @@
   wire  tdo;
   wire [15:0] scan_out;
 
+  // PTW_NUM_CONTEXTS builds the bench at another size than the design's own.
+`ifdef PTW_NUM_CONTEXTS
+  ptw_top #(.NUM_CONTEXTS(`PTW_NUM_CONTEXTS)) dut (
+`else
   ptw_top dut (
+`endif
     .clk             (clk),
     .rst_n           (rst_n),
     .core0_req_valid (req_valid[0]),
@@ -310,6 +315,7 @@
 
   logic [23:0] fault_info [$];              // faults answered since the last check of the log, as ERR_INFO has them
   logic [63:0] fault_va [$];
+  realtime fault_time [$];
 
   // A two-state simulator stores the X as 0 or 1, so the garbage driver then draws random values instead.
   initial begin
@@ -538,6 +544,7 @@
             request = requests[ticket_request[ticket]];
             fault_info.push_back({request[77:76], request[91:80], 4'(id), 2'(port), value[55:52]});
             fault_va.push_back(request[75:12]);
+            fault_time.push_back($realtime);
           end
         end
       end
@@ -905,6 +912,7 @@
     settled_epoch = mem_epoch;
     fault_info.delete();
     fault_va.delete();
+    fault_time.delete();
   endfunction
 
   task automatic apply_reset(input int which, input bit skip_ready_check, input int clk_cycles, input int pclk_cycles,
@@ -1105,6 +1113,7 @@
     apb_write(REG_ERR_STATUS, 3);
     fault_info.delete();
     fault_va.delete();
+    fault_time.delete();
   endtask
 
   // APB ACROSS PRESETN
@@ -1158,6 +1167,331 @@
     end
   endtask
 
+  // BACK-TO-BACK READS
+  // apb_psel stays high and each access phase is followed at once by the next
+  // setup phase, where apb_transfer leaves an idle cycle. The caller ends the
+  // reads by dropping apb_psel at once after the last.
+  task automatic apb_read_next(input logic [11:0] address, output logic [31:0] data);
+    int start;
+    int waits;
+    if (!apb_psel) @(negedge pclk);
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = 0;
+    apb_paddr = address;
+    @(negedge pclk);
+    apb_penable = 1;
+    start = apb_completions;
+    waits = 0;
+    do begin
+      @(negedge pclk);
+      waits++;
+    end while (apb_completions == start && waits <= 64);
+    if (apb_completions == start) fail($sformatf("apb_pready never rose at %h", address));
+    data = apb_sampled_data;
+    apb_penable = 0;
+  endtask
+
+  // BIST RESULT POLLED BACK TO BACK
+  // Every read that shows DONE must carry the fail bits of the run that set
+  // it. After a start the previous word may still show until a read finds DONE
+  // low. presetn alone clears the pclk side, so every read that shows DONE
+  // from its release on must carry the held result. A read samples every
+  // other pclk edge at best, so lead idle pclk cycles before the first read
+  // shift the edges that it samples.
+  task automatic bist_polled(input bit after_presetn, input int pclk_cycles, input int lead,
+                             input logic [25:0] fail_mask);
+    logic [31:0] data;
+    logic [31:0] first_wrong;
+    bit current;
+    int done_reads;
+    int misses;
+    int first_miss;
+    string source;
+    source = after_presetn ? $sformatf("polled from the release of a %0d-cycle presetn alone", pclk_cycles)
+                           : "polled through a run started from apb";
+    if (after_presetn) begin
+      apply_reset(2, 0, 0, pclk_cycles, 0);
+      repeat (lead) @(negedge pclk);
+      current = 1;
+    end else begin
+      apb_write(REG_BIST_CTRL, 1);
+      repeat (lead) @(negedge pclk);
+      current = 0;
+    end
+    done_reads = 0;
+    misses = 0;
+    for (int k = 0; k < 4000 && done_reads < 16; k++) begin
+      apb_read_next(REG_BIST_STATUS, data);
+      if (!data[0]) begin
+        current = 1;
+      end else if (current) begin
+        done_reads++;
+        if (data[2] != (fail_mask != 0)) begin
+          if (misses == 0) begin
+            first_miss = done_reads;
+            first_wrong = data;
+          end
+          misses++;
+        end
+      end
+    end
+    apb_psel = 0;
+    if (done_reads == 0) begin
+      fail($sformatf("BIST_STATUS %s never showed DONE", source));
+    end else if (misses > 0) begin
+      fail($sformatf("BIST_STATUS %s, lead %0d: %0d of %0d reads that show DONE lack the run's fail bits, the first at read %0d (%h), expected any fail %0d",
+                     source, lead, misses, done_reads, first_miss, first_wrong[2:0], fail_mask != 0));
+    end
+    apb_check(REG_BIST_FAIL, {6'h0, fail_mask}, 32'hFFFF_FFFF, 0);
+  endtask
+
+  // The TAP's BIST_STATUS captured scan after scan. With start, a run is
+  // started from apb during the first scan.
+  task automatic tap_bist_polled(input bit start, input logic [25:0] fail_mask);
+    logic [63:0] out;
+    logic [3:0] captured;
+    logic [27:0] status;
+    logic [27:0] first_wrong;
+    bit current;
+    int done_reads;
+    int misses;
+    tap_instruction(4'b0100, captured);
+    current = !start;
+    if (start) begin
+      fork
+        apb_write(REG_BIST_CTRL, 1);
+      join_none
+    end
+    done_reads = 0;
+    misses = 0;
+    for (int k = 0; k < 40 && done_reads < 4; k++) begin
+      tap_scan(0, 28, 64'h0, out);
+      status = out[27:0];
+      if (!status[26]) begin
+        current = 1;
+      end else if (current) begin
+        done_reads++;
+        if (status[25:0] != fail_mask) begin
+          if (misses == 0) first_wrong = status;
+          misses++;
+        end
+      end
+    end
+    if (done_reads == 0) begin
+      fail("BIST_STATUS over the tap never showed DONE");
+    end else if (misses > 0) begin
+      fail($sformatf("BIST_STATUS over the tap: %0d of %0d captures that show DONE lack the run's fail bits (%h, expected %h)",
+                     misses, done_reads, first_wrong[25:0], fail_mask));
+    end
+  endtask
+
+  // ERROR LOG UNDER A STREAM OF FAULTS
+  // When ERR_STATUS is cleared, a record may still be in the clk-to-pclk
+  // handshake with one more kept behind it. The kept one reaches the pclk side
+  // after the four legs of the handshake ahead and one of its own, each seen
+  // after up to three cycles of its receiving clock, about 43 ns at the
+  // bench's clocks. A fault answered up to err_flight_ns before the clear may
+  // therefore be the one logged after it, and it counts as answered after it.
+  real err_flight_ns = 64.0;
+  bit err_streaming = 0;
+  bit err_paused = 0;
+  int err_wait [4];
+  realtime apb_edge = 0.0;
+  int err_clears = 0;
+  int err_in_flight = 0;
+  real err_flight_max = 0.0;
+
+  always @(posedge pclk) begin
+    if (apb_psel && apb_penable && apb_pready) apb_edge = $realtime;
+  end
+
+  // Each port gets a request of the given range every 1 to gap_max cycles
+  // while its queue is empty.
+  task automatic err_stream(input int first, input int count, input int gap_max);
+    err_streaming = 1;
+    foreach (err_wait[port]) err_wait[port] = 0;
+    fork
+      while (err_streaming) begin
+        for (int port = 0; port < 4; port++) begin
+          if (err_wait[port] > 0) begin
+            err_wait[port]--;
+          end else if (!err_paused && port_queue[port].size() == 0 && probe_ticket < MAX_TICKETS) begin
+            ticket_request[probe_ticket] = first + int'($urandom_range(count - 1));
+            ticket_port[probe_ticket] = port;
+            ticket_id[probe_ticket] = -1;
+            ticket_state[probe_ticket] = 0;
+            ticket_sample[probe_ticket] = 0;
+            ticket_fence_sample[probe_ticket] = 0;
+            port_queue[port].push_back(probe_ticket);
+            probe_ticket++;
+            err_wait[port] = int'($urandom_range(gap_max, 1));
+          end
+        end
+        drive();
+        @(negedge clk);
+      end
+    join_none
+  endtask
+
+  task automatic err_stream_stop();
+    err_streaming = 0;
+    @(negedge clk);
+    quiet(20000);
+    if (probe_ticket >= MAX_TICKETS) fail("the fault stream ran out of tickets");
+    $display("NOTE error log cleared %0d times under a fault stream, %0d logged a record in flight at the clear, answered at most %.1f ns before it",
+             err_clears, err_in_flight, err_flight_max);
+    apb_write(REG_ERR_STATUS, 3);
+    fault_info.delete();
+    fault_va.delete();
+    fault_time.delete();
+  endtask
+
+  function automatic bit err_matches(int k, logic [31:0] info, logic [31:0] va_low, logic [31:0] va_high);
+    return fault_info[k] == info[23:0] && fault_va[k] == {va_high, va_low};
+  endfunction
+
+  // ERR_STATUS is cleared after wait_cycles and polled until it shows a fault
+  // logged. The record must be the first fault answered after the clear, or
+  // one in flight at it, and bit 1 must never show without bit 0. With
+  // settled, the stream pauses until every fault is answered and no record
+  // can be in flight, so only the first fault after the clear will do.
+  task automatic err_clear(input int wait_cycles, input bit settled);
+    logic [31:0] status;
+    logic [31:0] info;
+    logic [31:0] va_low;
+    logic [31:0] va_high;
+    bit slverr;
+    realtime cleared;
+    realtime lost_seen;
+    realtime last_read;
+    int lost_alone;
+    int first;
+    int logged;
+    int later;
+    if (settled) begin
+      err_paused = 1;
+      quiet(20000);
+      #(err_flight_ns);
+    end
+    repeat (wait_cycles) @(negedge clk);
+    apb_write(REG_ERR_STATUS, 3);
+    cleared = apb_edge;
+    err_clears++;
+    err_paused = 0;
+    lost_alone = 0;
+    for (int k = 0; k < 32; k++) begin
+      apb_transfer(0, REG_ERR_STATUS, 0, status, slverr);
+      if (status[1] && !status[0]) begin
+        if (lost_alone == 0) lost_seen = $realtime - cleared;
+        lost_alone++;
+      end
+      if (status[0]) break;
+    end
+    if (lost_alone > 0) begin
+      fail($sformatf("ERR_STATUS reads 2, lost with nothing logged, in %0d reads from %.1f ns after the clear at %t",
+                     lost_alone, lost_seen, cleared));
+    end
+    if (!status[0]) begin
+      fail($sformatf("nothing logged in 32 reads of ERR_STATUS after the clear at %t", cleared));
+      return;
+    end
+    apb_transfer(0, REG_ERR_INFO, 0, info, slverr);
+    apb_transfer(0, REG_ERR_VA_LO, 0, va_low, slverr);
+    apb_transfer(0, REG_ERR_VA_HI, 0, va_high, slverr);
+    last_read = $realtime;
+    apb_transfer(0, REG_ERR_STATUS, 0, status, slverr);
+
+    first = -1;
+    foreach (fault_time[k]) begin
+      if (fault_time[k] > cleared) begin
+        first = k;
+        break;
+      end
+    end
+    logged = -1;
+    if (first >= 0) begin
+      for (int k = first; k >= 0 && fault_time[k] >= cleared - err_flight_ns; k--) begin
+        if (err_matches(k, info, va_low, va_high)) begin
+          logged = k;
+          break;
+        end
+      end
+    end
+    if (first < 0) begin
+      fail($sformatf("no fault answered after the clear at %t", cleared));
+    end else if (logged < 0) begin
+      later = -1;
+      foreach (fault_info[k]) begin
+        if (later < 0 && err_matches(k, info, va_low, va_high)) later = k;
+      end
+      fail($sformatf("after the clear at %t the log holds ERR_INFO %h VA %h_%h, %s; the first fault answered after the clear was at %t with ERR_INFO %h",
+                     cleared, info[23:0], va_high, va_low,
+                     later < 0 ? "no fault answered" : $sformatf("the fault answered at %t", fault_time[later]),
+                     fault_time[first], fault_info[first]));
+    end else begin
+      if (logged != first) begin
+        err_in_flight++;
+        if (cleared - fault_time[logged] > err_flight_max) err_flight_max = cleared - fault_time[logged];
+      end
+      // A fault answered after the clear and after the logged one was lost while one was held.
+      for (int k = logged + 1; k < fault_time.size(); k++) begin
+        if (fault_time[k] > cleared && fault_time[k] < last_read - err_flight_ns && !status[1]) begin
+          fail($sformatf("ERR_STATUS reads %h after the fault answered at %t was lost while one was held", status[1:0],
+                         fault_time[k]));
+          break;
+        end
+      end
+    end
+    if (status[1] && !status[0]) fail($sformatf("ERR_STATUS reads %h at the end of the check", status[1:0]));
+
+    while (fault_time.size() > 0 && fault_time[0] < $realtime - err_flight_ns) begin
+      void'(fault_info.pop_front());
+      void'(fault_va.pop_front());
+      void'(fault_time.pop_front());
+    end
+  endtask
+
+  // TEST MODE AT THE FALLING EDGE OF TCK IN UPDATE-DR
+  // IEEE 1149.1 loads SCAN_MODE's output on the falling edge of tck in
+  // Update-DR. tck is held low after that edge for stopped_cycles of its
+  // periods, so test mode, which holds axi_rready low, must keep its old value
+  // after the rising edge into Update-DR and show the new one while tck is
+  // stopped. axi_rready is sampled 1 ns after each edge.
+  logic rready_entered;
+  logic rready_stopped;
+
+  task automatic tap_mode_edge(input bit value, input int stopped_cycles);
+    logic [63:0] out;
+    logic [3:0] captured;
+    tap_instruction(4'b0010, captured);
+    if (axi_rready !== value) fail($sformatf("axi_rready is %b before SCAN_MODE is updated to %0d", axi_rready, value));
+    if (value) test_mode_expected = 1;
+    fork
+      begin
+        @(tap_update);
+        #1.0;
+        rready_entered = axi_rready;
+        @(negedge tck);
+        tck_run = 0;
+        #(40.0 * stopped_cycles);
+        rready_stopped = axi_rready;
+        tck_run = 1;
+      end
+    join_none
+    tap_scan(0, 1, 64'(value), out);
+    #1.0;
+    test_mode_expected = value;
+    exempt_cycles = 16;
+    if (rready_entered !== value) begin
+      fail($sformatf("test mode %0d took effect on the rising edge of tck into Update-DR", value));
+    end else if (rready_stopped !== !value) begin
+      fail($sformatf("test mode %0d missing with tck held low for %0d ns after the falling edge in Update-DR (axi_rready %b), %s",
+                     value, 40 * stopped_cycles, rready_stopped,
+                     axi_rready === !value ? "and present once tck rose again" : "and after tck rose again"));
+    end
+  endtask
+
   // LOADING
 
   task automatic load_case();
@@ -1244,7 +1578,7 @@
       finish_run();
     end
     // The patched generator writes its cases here, beside the released ones in tests/cases.
-    folder = {"build/eco3/src/tests/cases/", test_name};
+    folder = {"build/src/tests/cases/", test_name};
     load_case();
     @(negedge clk);
 
@@ -1417,6 +1751,26 @@
           bist_over_tap(field64[25:0], field8[0]);
           @(negedge clk);
         end
+        OP_BIST_POLL: begin
+          bist_polled(field8[0], int'(field16[7:0]), int'(field16[15:8]), field64[25:0]);
+          @(negedge clk);
+        end
+        OP_TAP_BIST_POLL: begin
+          tap_bist_polled(field8[0], field64[25:0]);
+          @(negedge clk);
+        end
+        OP_ERR_STREAM: begin
+          if (field8[0]) err_stream(int'(field32), int'(field64), int'(field16));
+          else err_stream_stop();
+        end
+        OP_ERR_CLEAR: begin
+          err_clear(int'(field32), field8[0]);
+          @(negedge clk);
+        end
+        OP_TAP_MODE_EDGE: begin
+          tap_mode_edge(field32[0], int'(field16));
+          @(negedge clk);
+        end
         OP_TCK: tck_run = field32[0];
         OP_EXPECT_TEST_MODE: begin
           repeat (10) @(negedge clk);
diff -ruN a/tb/ptw_tb_pkg.sv b/tb/ptw_tb_pkg.sv
--- a/tb/ptw_tb_pkg.sv
+++ b/tb/ptw_tb_pkg.sv
@@ -52,6 +52,13 @@
   localparam int OP_SWEEP_NOTE = 'h40;
   localparam int OP_SWEEP_CHECK = 'h41;
 
+  // POLLS, FAULT STREAM AND TEST MODE EDGE
+  localparam int OP_BIST_POLL = 'h48;
+  localparam int OP_TAP_BIST_POLL = 'h49;
+  localparam int OP_ERR_STREAM = 'h4A;
+  localparam int OP_ERR_CLEAR = 'h4B;
+  localparam int OP_TAP_MODE_EDGE = 'h4C;
+
   // WINDOW KINDS
   localparam int WINDOW_HIT_OPEN = 0;
   localparam int WINDOW_HIT_CLOSE = 1;
@@ -91,7 +98,7 @@
   localparam logic [11:0] REG_BIST_STATUS = 12'h044;
   localparam logic [11:0] REG_BIST_FAIL = 12'h048;
 
-  localparam logic [31:0] IDCODE = 32'h3A7E_C0D3;
+  localparam logic [31:0] IDCODE = 32'h4A7E_C0D3;
 
   // FILE SIZES
   localparam int MAX_LINES = 65536;
