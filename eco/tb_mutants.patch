Release 1.1 bench: sharper checks for the mutants that survived a second draw.

The testbench keeps every fault response it takes and a new step checks that
ERR_INFO and the ERR_VA words name one of them, whichever fault the log took,
then clears the log. The AXI memory can hold arready low. The fence_registers
case gets a 64-entry partition table and ends with corner walks: two groups of
one cache set moved and cleared by guest-page commands, a walk of another page
while a guest-page command waits for a queued response, no match in every
context and each request again alone, an address outside the partition in
every context, guest-page commands on the neighbouring 4 KB pages while every
walk waits for AR, partition entry reads returning around the mark of a
partition command, group fills that end under a stream of hits, two faults in
one cycle swept across the end of the error log's handshake, and partitions 5
and 37 with partition 5 in each entry slot. The other eleven cases are
unchanged.

diff -ruN a/model/bench_script.py b/model/bench_script.py
--- a/model/bench_script.py	2026-12-25 06:45:34.734060021 +0000
+++ b/model/bench_script.py	2026-12-25 07:01:27.817325546 +0000
@@ -49,6 +49,7 @@
 OP_FENCE = 0x31
 OP_CHECK_PROMPT = 0x32
 OP_CHECK_LATENCY = 0x33
+OP_ERR_LISTED = 0x34
 
 # WINDOW KINDS
 WINDOW_HIT_OPEN = 0
@@ -76,6 +77,7 @@
 AXI_STALL_AR = 1
 AXI_SHUFFLE = 2
 AXI_EXOKAY = 4
+AXI_BLOCK_AR = 8
 
 # REGISTERS
 REG_ID = 0x000
@@ -166,6 +168,10 @@
         """Hits sampled with fence_sample since the last check took at most cycles each."""
         self.op(OP_CHECK_LATENCY, field32=cycles, note=f"hit latency at most {cycles}")
 
+    def err_listed(self):
+        """A logged fault must be one answered since the last such check; the log is then cleared."""
+        self.op(OP_ERR_LISTED, note="error log checked against the faults answered")
+
     def apb_read(self, address, value, value_mask=0xFFFF_FFFF, slverr=False):
         self.op(OP_APB_READ, int(slverr), 0, address, (value_mask << 32) | value, note=f"apb read {address:#05x}")
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 06:45:34.734124873 +0000
+++ b/model/gen_cases.py	2026-12-25 07:14:06.997188792 +0000
@@ -6,7 +6,7 @@
 sys.path.insert(0, str(ROOT))
 
 from model.bench_script import (  # noqa: E402
-    ALL_PORTS, AXI_EXOKAY, AXI_SHUFFLE, AXI_STALL_AR, GARBAGE_OFF, GARBAGE_RANDOM, GARBAGE_X, ID_VALUE,
+    ALL_PORTS, AXI_BLOCK_AR, AXI_EXOKAY, AXI_SHUFFLE, AXI_STALL_AR, GARBAGE_OFF, GARBAGE_RANDOM, GARBAGE_X, ID_VALUE,
     PROMPT_ENABLE, PROMPT_RESET, READY_HIGH, READY_LOW, READY_RANDOM, REG_BIST_CTRL, REG_BIST_STATUS, REG_CTRL,
     REG_ERR_STATUS, REG_ID, REG_PORT_FENCE, REG_PTAB_BASE_LO, REG_PTAB_SIZE, REG_STATUS, WINDOW_FENCE_CLOSE,
     WINDOW_FENCE_OPEN, WINDOW_HIT_CLOSE, WINDOW_HIT_OPEN, WINDOW_STORM_CLOSE, WINDOW_STORM_OPEN, Case,
@@ -2040,7 +2040,8 @@
 
 
 def fence_registers_case():
-    case = Case("fence_registers", seed=107, ptab_size=4)
+    # 64 entries, so that partition IDs 5 and 37 of the corner walks both have one.
+    case = Case("fence_registers", seed=107, ptab_size=6)
     world = case.world
     partition = world.partition(3, htsize=1, rts=3)
     pages = spread_pages(case, partition, 32)
@@ -2137,11 +2138,207 @@
     set_fence(case, 0, first=[case.rng.choice(pages).request() for _ in range(4)])
     port_traffic(case, list(range(4)), pages, 36)
     case.quiet()
+    corner_walks(case)
     case.credit_probe(probe)
     case.finish()
     return case
 
 
+# CORNER WALKS
+
+def corner_walks(case):
+    world = case.world
+    budget = SetBudget(case.rng)
+
+    # The two groups fill both ways of the set, so one of the pair asked for together looks up way 0. Guest-page
+    # commands leave the partition entry cached, so the requests look up the groups again before they walk.
+    case.section("two groups of cache set 76 moved and cleared by guest-page commands, then asked for together")
+    moved = world.partition(8, htsize=0, rts=1)
+    pages = [moved.new_page(PSIZE_4K, SHIFT_4K, role=0, index=76 + 128 * number) for number in range(2)]
+    for page in pages:
+        case.issue(0, page.request())
+        case.quiet()
+    for page in pages:
+        case.invalidate(page_command(page, INV_GUEST_PAGE), settles=move(case, page))
+    case.wait_ack()
+    for number, page in enumerate(pages):
+        case.issue(number, page.request())
+    case.quiet()
+
+    # The command waits in its queue phase for the hit held on port 0. A walk of another page of the victim's
+    # partition is not restarted, so it reads no partition entry.
+    case.section("a walk of another page while a guest-page command waits for a queued response")
+    waiting = world.partition(10, htsize=0, rts=1)
+    victim = waiting.new_page(PSIZE_4K, SHIFT_4K, role=0)
+    other = waiting.new_page(PSIZE_4K, SHIFT_4K, role=0)
+    case.issue(0, victim.request())
+    case.quiet()
+    case.rsp_ready(1 << 0, READY_LOW)
+    case.issue(0, victim.request())
+    case.wait(40)
+    case.invalidate(page_command(victim, INV_GUEST_PAGE))
+    case.wait_inv_accept()
+    case.wait(40)
+    case.watch(0, world.ptab_base + 16 * waiting.lpid)
+    case.wait_ticket(case.issue(1, other.request()), timeout=2000)
+    case.check_ar(0, 0)
+    case.rsp_ready(1 << 0, READY_HIGH)
+    case.wait_ack()
+    case.quiet()
+
+    # Every context is left free with the key of its last no match, and each request then walks again alone.
+    case.section("no match in every context, then each request again on its own")
+    empty = world.partition(12, htsize=1, rts=2)
+    requests, holds = [], []
+    for number in range(BURST):
+        index = budget.index(empty)
+        empty.group_host(~index & mask(11 + empty.htsize))
+        requests.append(world.descriptor(empty.lpid, empty.random_va(PSIZE_4K, index=index), PSIZE_4K))
+        holds.append(empty.group_host(index))
+    every_context(case, requests, holds)
+    for number, descriptor in enumerate(requests):
+        case.wait_ticket(case.issue(number % 4, descriptor), timeout=2000)
+    case.quiet()
+
+    # Two walks of partition 18 fill the master's AR stages while AR is blocked, so every walk of partition 16 then
+    # waits for its first radix read with no read outstanding. The commands name the 4 KB page next to each walk's
+    # page in the same 64 KB block. No walk matches, so none restarts, and the partition entry is not read again.
+    case.section("guest-page commands on the neighbouring 4 KB pages while every walk waits for AR")
+    budget.clear()
+    near = world.partition(16, htsize=0, rts=1)
+    side = world.partition(18, htsize=0, rts=1)
+    warm = [near.new_page(PSIZE_4K, SHIFT_4K, role=0, index=0), side.new_page(PSIZE_4K, SHIFT_4K, role=0)]
+    for number, page in enumerate(warm):
+        case.issue(number, page.request())
+    case.quiet()
+    case.axi(flags=AXI_BLOCK_AR)
+    for number in range(2):
+        case.issue(number, side.new_page(PSIZE_4K, SHIFT_4K, role=0).request())
+    case.wait(60)
+    # Each group lies in a 4 KB piece of the table of its own, so its host translation misses.
+    pages = [near.new_page(PSIZE_4K, SHIFT_4K, role=0, index=32 * (number + 1) + case.rng.randrange(32))
+             for number in range(BURST - 2)]
+    for number, page in enumerate(pages):
+        case.issue(number % 4, page.request())
+    case.wait(200)
+    case.watch(0, world.ptab_base + 16 * near.lpid)
+    for page in pages:
+        case.invalidate(invalidation(INV_GUEST_PAGE, near.lpid, PSIZE_4K, page.va ^ (1 << 12)))
+    case.wait_ack()
+    case.axi()
+    case.quiet()
+    case.check_ar(0, 0)
+
+    case.section("a guest page outside the partition in every context")
+    budget.clear()
+    narrow = world.partition(14, htsize=1, rts=1)
+    requests, holds = [], []
+    for number in range(BURST):
+        page = narrow.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(narrow), decoys=False, write=False)
+        page.entry = page.entry._replace(grpn=page.entry.grpn | (1 << 30))
+        narrow.write_entry(page.index, page.slot, page.entry.pack())
+        requests.append(world.descriptor(narrow.lpid, page.va, page.psize))
+        holds.append(narrow.group_host(page.index))
+    every_context(case, requests, holds)
+
+    # A partition entry read that returns in the mark cycle of a partition command must not be installed, or walks
+    # after the acknowledgement would take the entry from before the command. The entry is cleared in memory before
+    # the command, and the return is swept across that cycle.
+    case.section("partition entry reads returning around the mark of a partition command")
+    moving = world.partition(24, htsize=0, rts=1)
+    pages = [moving.new_page(PSIZE_4K, SHIFT_4K, role=0) for _ in range(2)]
+    requests = [page.request() for page in pages]
+    entry_address = world.ptab_base + 16 * moving.lpid
+    for offset in range(12):
+        case.hold(entry_address)
+        case.issue(0, requests[0])
+        case.wait(30)
+        epoch = case.update(lambda: world.write(entry_address, 16, moving.entry._replace(valid=0).pack()))
+        case.release(entry_address)
+        case.wait(offset)
+        case.invalidate(page_command(pages[0], INV_PARTITION), settles=epoch)
+        case.wait_ack()
+        case.issue(1, requests[1])
+        case.quiet()
+        epoch = case.update(lambda: world.write(entry_address, 16, moving.entry.pack()))
+        case.invalidate(page_command(pages[0], INV_PARTITION), settles=epoch)
+        case.wait_ack()
+        case.quiet()
+
+    # Context 0 keeps its group read held while the other fills end under a stream of hits. With gaps between the
+    # beats, a request's primary slot can issue as a beat arrives, so that beat waits behind the secondary slot. Every
+    # fill must still install its group, so the pages then hit.
+    case.section("group fills that end under a stream of hits, then every page again without a read")
+    budget.clear()
+    busy = world.partition(22, htsize=1, rts=2)
+    hits = [busy.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(busy)).request() for _ in range(4)]
+    for port, descriptor in enumerate(hits):
+        case.issue(port, descriptor)
+    case.quiet()
+    pages = [busy.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(busy)) for _ in range(8)]
+    requests = [page.request() for page in pages]
+    lines = [busy.group_host(page.index) for page in pages]
+    for address in lines:
+        case.hold(address)
+    case.issue(0, requests[0])
+    case.wait(20)
+    for number, descriptor in enumerate(requests[1:]):
+        case.issue((number + 1) % 4, descriptor)
+    case.wait(300)
+    case.axi(4, 8, gap=3)
+    for number in range(96):
+        case.issue(number % 4, hits[number % 4])
+    for address in lines[1:]:
+        case.release(address)
+        case.wait(6)
+    case.wait(100)
+    case.release(lines[0])
+    case.quiet()
+    case.axi()
+    hit_again(case, requests)
+
+    # The log takes the second fault of a cycle one cycle after the first, and keeps it only when a handshake ends in
+    # between. Two faults on port 0 give a handshake of the first fault and then one of the lost count alone, and the
+    # pair on ports 1 and 3 is swept across the ends of both, with ERR_STATUS cleared after the first was logged. The
+    # read before each release puts port 0's faults at one pclk phase, so the sweep moves by whole clk cycles.
+    case.section("faults on ports 1 and 3 in one cycle, swept across the end of the error log's handshake")
+    case.err_listed()
+    for offset in range(56):
+        faults = [world.descriptor(case.rng.randrange(1, 4096), case.rng.getrandbits(66) << 12, PSIZE_RESERVED)
+                  for _ in range(4)]
+        case.rsp_ready(0b1011, READY_LOW)
+        for port, descriptor in zip((0, 0, 1, 3), faults):
+            case.issue(port, descriptor)
+        case.wait(30)
+        case.apb_read(REG_ERR_STATUS, 0, 0)
+        case.rsp_ready(0b0001, READY_HIGH)
+        case.wait(12)
+        case.apb_write(REG_ERR_STATUS, 3)
+        case.wait(offset)
+        case.rsp_ready(0b1010, READY_HIGH)
+        case.quiet()
+        case.wait(80)
+        case.err_listed()
+
+    # The entry cache fills its lowest free slot, so after each command of kind all the fillers put partition 5 one
+    # slot higher. A walk of partition 37 must take its own entry, whichever slot holds the other.
+    case.section("partitions 5 and 37, whose IDs differ in bit 5 alone, with partition 5 in each entry slot")
+    fillers = [world.partition(lpid, htsize=0, rts=1).new_page(PSIZE_4K, SHIFT_4K, role=0)
+               for lpid in (1, 2, 4, 6, 7, 9, 11)]
+    low = world.partition(5, htsize=0, rts=1).new_page(PSIZE_4K, SHIFT_4K, role=0)
+    high = world.partition(37, htsize=0, rts=1)
+    for slot in range(8):
+        case.invalidate(invalidation(INV_ALL))
+        case.wait_ack()
+        for number, page in enumerate(fillers[:slot]):
+            case.issue(number % 4, page.request())
+        case.quiet()
+        case.issue(0, low.request())
+        case.quiet()
+        case.issue(1, high.new_page(PSIZE_4K, SHIFT_4K, role=0).request())
+        case.quiet()
+
+
 CASES = (hit_case, storm_case, bist_apb_case, tap_case, inval_case, reset_case, errors_case,
          backpressure_case, review_case, fence_ports_case, fence_resets_case, fence_registers_case)
 
diff -ruN a/tb/ptw_l2_model.sv b/tb/ptw_l2_model.sv
--- a/tb/ptw_l2_model.sv	2026-12-25 06:45:34.734439994 +0000
+++ b/tb/ptw_l2_model.sv	2026-12-25 07:01:27.816456716 +0000
@@ -29,6 +29,7 @@
 
   // SETTINGS
   bit stall_ar = 0;
+  bit block_ar = 0;    // arready held low
   bit shuffle = 0;
   bit exokay = 0;
   int latency_min = 4;
@@ -233,7 +234,7 @@
       arready <= 0;
       rvalid <= 0;
     end else begin
-      arready <= stall_ar ? ($urandom_range(3) != 0) : 1'b1;
+      arready <= !block_ar && (stall_ar ? ($urandom_range(3) != 0) : 1'b1);
       if (current == null && cycle >= next_beat_cycle) begin
         int candidates [$];
         candidates.delete();
diff -ruN a/tb/ptw_tb.sv b/tb/ptw_tb.sv
--- a/tb/ptw_tb.sv	2026-12-25 06:45:34.734484297 +0000
+++ b/tb/ptw_tb.sv	2026-12-25 07:01:27.816994044 +0000
@@ -304,6 +304,9 @@
   int fence_latency_max = -1;
   bit ticket_fence_sample [MAX_TICKETS];
 
+  logic [23:0] fault_info [$];              // faults answered since the last check of the log, as ERR_INFO has them
+  logic [63:0] fault_va [$];
+
   // A two-state simulator stores the X as 0 or 1, so the garbage driver then draws random values instead.
   initial begin
     logic probe;
@@ -525,6 +528,12 @@
             latency = int'(first_seen[port] - 1 - ticket_issue[ticket]);
             if (latency > fence_latency_max) fence_latency_max = latency;
           end
+          if (value[55:52] != 4'h0) begin
+            logic [95:0] request;
+            request = requests[ticket_request[ticket]];
+            fault_info.push_back({request[77:76], request[91:80], 4'(id), 2'(port), value[55:52]});
+            fault_va.push_back(request[75:12]);
+          end
         end
       end
       held_last[port] = rsp_valid[port] && !rsp_ready[port];
@@ -853,6 +862,8 @@
     inv_state = 0;
     inv_req_valid = 0;
     settled_epoch = mem_epoch;
+    fault_info.delete();
+    fault_va.delete();
   endfunction
 
   task automatic apply_reset(input int which, input bit skip_ready_check, input int clk_cycles, input int pclk_cycles,
@@ -1025,6 +1036,33 @@
     apb_check(REG_ERR_STATUS, 0, 32'h3, 0);
   endtask
 
+  // Whichever fault the log took, its fields must be those of one response.
+  task automatic err_listed();
+    logic [31:0] status;
+    logic [31:0] info;
+    logic [31:0] va_low;
+    logic [31:0] va_high;
+    bit slverr;
+    bit found;
+    apb_transfer(0, REG_ERR_STATUS, 0, status, slverr);
+    if (status[0]) begin
+      apb_transfer(0, REG_ERR_INFO, 0, info, slverr);
+      apb_transfer(0, REG_ERR_VA_LO, 0, va_low, slverr);
+      apb_transfer(0, REG_ERR_VA_HI, 0, va_high, slverr);
+      found = 0;
+      foreach (fault_info[k]) begin
+        if (fault_info[k] == info[23:0] && fault_va[k] == {va_high, va_low}) found = 1;
+      end
+      if (!found) begin
+        fail($sformatf("ERR_INFO %h with VA %h_%h matches none of the %0d faults answered since the last check",
+                       info[23:0], va_high, va_low, fault_info.size()));
+      end
+    end
+    apb_write(REG_ERR_STATUS, 3);
+    fault_info.delete();
+    fault_va.delete();
+  endtask
+
   // LOADING
 
   task automatic load_case();
@@ -1151,6 +1189,7 @@
           u_l2.stall_ar = field8[0];
           u_l2.shuffle = field8[1];
           u_l2.exokay = field8[2];
+          u_l2.block_ar = field8[3];
           u_l2.gap_max = int'(field16);
           u_l2.latency_min = int'(field32[15:0]);
           u_l2.latency_max = int'(field32[31:16]);
@@ -1282,6 +1321,10 @@
           err_check(int'(field32), field8[0]);
           @(negedge clk);
         end
+        OP_ERR_LISTED: begin
+          err_listed();
+          @(negedge clk);
+        end
         OP_READS_MARK: reads_mark = u_l2.reads_total;
         OP_CHECK_SPAN: begin
           longint first_answer;
diff -ruN a/tb/ptw_tb_pkg.sv b/tb/ptw_tb_pkg.sv
--- a/tb/ptw_tb_pkg.sv	2026-12-25 06:45:34.734463378 +0000
+++ b/tb/ptw_tb_pkg.sv	2026-12-25 06:57:24.266487909 +0000
@@ -45,6 +45,7 @@
   localparam int OP_FENCE = 'h31;
   localparam int OP_CHECK_PROMPT = 'h32;
   localparam int OP_CHECK_LATENCY = 'h33;
+  localparam int OP_ERR_LISTED = 'h34;
 
   // WINDOW KINDS
   localparam int WINDOW_HIT_OPEN = 0;
