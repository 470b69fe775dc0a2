Release 1.4: a group beat with SLVERR while every other context fills a
group, case.

test=errors ends with two passes of thirteen walks of cold pages of
partition 0, one walk in each context. Every group read is held, and the
read of one walk ends with SLVERR on one beat while the other twelve wait
with their fills open. That walk takes context 0 in the first pass and
context 12 in the second, since contexts are taken lowest first. Each of the
twelve pages answered with a translation is asked again and must hit with
no AXI read.

Applied after the release 1.4 patches.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1169,6 +1169,7 @@
     every_context(case, requests, holds)
     case.axi(4, 12)
     group_error_refetch(case, queued)
+    fill_drop_neighbours(case, queued)
 
     case.section("faults of page size 3 from every port, the log cleared at many moments")
     stream = [world.descriptor(case.rng.randrange(4096), case.rng.getrandbits(66) << 12, PSIZE_RESERVED)
@@ -1217,6 +1218,51 @@
         hit_again(case, [descriptor])
 
 
+# A DROPPED GROUP BEAT BESIDE OTHER FILLS
+
+# Twelve walks of cold pages fill their groups while a thirteenth walk's group read ends with SLVERR on one beat.
+# Every group read is held until all of them have been probed, and the failing one is released alone. Contexts are
+# taken lowest first, so the failing walk is issued first in one pass (context 0) and last in the other (context 12),
+# and every context fills a good group in one pass or both. The other walks must keep their groups.
+FILL_NEIGHBOURS = 12
+
+
+def fill_drop_neighbours(case, partition):
+    world = case.world
+    budget = SetBudget(case.rng)
+    for failing_first, beat in ((True, 1), (False, 3)):
+        place = "first" if failing_first else "last"
+        case.section(f"SLVERR on beat {beat} of a group read issued {place} beside twelve good fills, then hits")
+        pages = [partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(partition))
+                 for _ in range(FILL_NEIGHBOURS)]
+        requests = [page.request() for page in pages]
+        failing = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(partition))
+        failing_group = partition.group_host(failing.index)
+        world.set_error(failing_group + 32 * beat, RESP_SLVERR)
+
+        case.invalidate(invalidation(INV_PARTITION, partition.lpid), settles=len(world.updates))
+        case.wait_ack()
+        case.hold(failing_group)
+        for number, page in enumerate(pages):
+            case.hold(partition.group_host(page.index), from_beat=number % 4)
+        if failing_first:
+            ticket = case.issue(0, failing.request())
+            case.wait_issued(ticket)
+            case.wait(20)
+        for number, descriptor in enumerate(requests):
+            case.issue(number % 4, descriptor)
+        if not failing_first:
+            case.wait(20)
+            ticket = case.issue(3, failing.request())
+        case.wait(400)
+        case.release(failing_group)
+        case.wait_ticket(ticket)
+        case.wait(20)
+        case.release()
+        case.quiet()
+        hit_again(case, requests)
+
+
 # BACKPRESSURE
 
 def backpressure_case():
