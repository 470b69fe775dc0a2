Release 1.4: a group read that ends with an error, a context's own installs
around an invalidation and presetn with walks in flight, cases.

Every case writes regions.hex, the host regions that its walks may read, and
an update may set or clear the AXI response of its line.

test=errors ends with eight group reads of a page of partition 0, with SLVERR
and DECERR on each beat in turn. The page's entry lies in the failing beat,
which holds other data: the entry with a guest real page that nothing maps,
or one that another host page maps. The request gets fault 6 or 7. Once the
error has gone, the page is asked again and must read the group again and get
its own translation, and then hit.

test=inval ends with four sweeps at a read latency of five cycles. Each step
walks one page of a partition whose cache entries were just cleared, and one
command is accepted on a chosen cycle after the address of a 2 MB leaf entry
is taken: a partition command after the root moved to a copy without the
page's root entry (fault 5), a host-page command after a new leaf of the page,
the same with six walks of another partition loading the fill slots, and a
host-page command that takes read permission from the leaf of the page's
group (fault 4). The answer after the acknowledgement and two later requests
must give the new outcome, and the acceptances must cover every cycle from 4
before the leaf's beat to 12 after it, or to 36 after it for the group's
leaf, which the group probe follows.

test=fence_registers ends with presetn alone, four pclk cycles long, while
twelve walks of partitions whose entries are not cached are in flight, first
with every read held on the address channel and then with it stalling. Every
walk must answer with its translation, and the registers are written again
only once STATUS shows the walker idle.

Applied after the ECO 3 patches.

diff -ruN a/model/bench_script.py b/model/bench_script.py
--- a/model/bench_script.py
+++ b/model/bench_script.py
@@ -52,6 +52,10 @@
 OP_ERR_LISTED = 0x34
 OP_APB_RESET = 0x35
 
+# ACCEPTANCE SWEEPS
+OP_SWEEP_NOTE = 0x40
+OP_SWEEP_CHECK = 0x41
+
 # WINDOW KINDS
 WINDOW_HIT_OPEN = 0
 WINDOW_HIT_CLOSE = 1
@@ -284,6 +288,14 @@
     def wait_ack(self, timeout=8000):
         self.op(OP_WAIT_ACK, field32=timeout)
 
+    def sweep_note(self, slot):
+        """Notes the cycle of the last acceptance against the first beat of the watched line since its watch."""
+        self.op(OP_SWEEP_NOTE, slot, note=f"acceptance against the first beat of watch {slot}")
+
+    def sweep_check(self, low, high):
+        """Every offset from low to high must have been noted since the last check."""
+        self.op(OP_SWEEP_CHECK, 0, 0, low, high, note=f"acceptances from beat {low:+d} to {high:+d}")
+
     # TEST ACCESS PORT
 
     def tap_idcode(self, trst=False, pulse_in_shift=False, pauses=False):
@@ -343,13 +355,21 @@
             lines.append(f"{line:016x}{world.base.errors[line]:04x}")
         (folder / "errors.hex").write_text("\n".join(lines) + "\n")
 
+        # An error change is flagged in bit 1 of the second field and carries the response in the data.
         lines = [HEADER]
         for epoch, update in enumerate(world.updates, start=1):
             for line, (byte_mask, data) in sorted(update.lines.items()):
                 lines.append(f"{epoch:04x}{int(update.immediate):04x}{byte_mask:08x}{line:016x}{data:064x}")
+            for line, resp in sorted(update.errors.items()):
+                lines.append(f"{epoch:04x}{int(update.immediate) | 2:04x}{0:08x}{line:016x}{resp:064x}")
         (folder / "updates.hex").write_text("\n".join(lines) + "\n")
 
         lines = [HEADER]
+        for start, end in world.merged_regions():
+            lines.append(f"{start:016x}{end:016x}")
+        (folder / "regions.hex").write_text("\n".join(lines) + "\n")
+
+        lines = [HEADER]
         for lpid, va, psize in world.descriptors:
             lines.append(f"{(lpid << 80) | (psize << 78) | va:024x}")
         (folder / "requests.hex").write_text("\n".join(lines) + "\n")
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,7 +13,7 @@
 )
 from model.ptw_model import (  # noqa: E402
     INV_ALL, INV_GUEST_PAGE, INV_HOST_PAGE, INV_PARTITION, PSIZE_16M, PSIZE_4K, PSIZE_64K,
-    PSIZE_RESERVED, RESP_DECERR, RESP_SLVERR, invalidation, mask, radix_entry,
+    PSIZE_RESERVED, RESP_DECERR, RESP_OKAY, RESP_SLVERR, invalidation, mask, radix_entry,
 )
 from model.world import SHIFT_1G, SHIFT_2M, SHIFT_4K, Partition  # noqa: E402
 
@@ -630,10 +630,140 @@
         case.release()
         case.quiet()
 
+    own_install_sweeps(case)
     case.finish()
     return case
 
 
+# A CONTEXT'S OWN INSTALLS AROUND ACCEPTANCE
+
+# Each step walks one page alone from a cache emptied of its partition, every read taking five cycles, and one
+# command is accepted a chosen number of cycles after the address of a watched leaf entry is taken: the page's 2 MB
+# leaf, or the 2 MB leaf of its group, which the group probe follows. After the acknowledgement the owed answer and
+# two later requests must give the new outcome. The second request waits until the step's walk has ended, because a
+# group read after the sweep is only installed by then.
+PAGE_LEAF = 0
+GROUP_LEAF = 1
+GROUP_LINE = 2
+PAGE_STEPS = range(20)
+GROUP_STEPS = range(44)
+PAGE_COVER = (-4, 12)
+GROUP_COVER = (-4, 36)
+
+
+def own_region_gra(partition):
+    """A 4 KB guest real page under a 2 MB leaf, in a root entry that nothing else of the partition uses."""
+    rng = partition.rng
+    used = {slot >> 9 for slot in partition.space.slots_1g}
+    index = rng.choice([index for index in range(1 << partition.rts) if index not in used])
+    slot = (index << 9) | rng.randrange(512)
+    partition.space.slots_1g[slot] = "directory"
+    block = (slot << 9) | rng.randrange(512)
+    partition.space.slots_2m[block] = "leaf"
+    return (block << SHIFT_2M) | (rng.randrange(512) << SHIFT_4K)
+
+
+def copy_root(case, partition, dropped_gra):
+    """Points the partition entry at a copy of the root in which the entry that covers dropped_gra is invalid."""
+    world = case.world
+    root = world.host.allocate(16, SHIFT_4K)
+    world.add_region(root, 8 << partition.rts)
+    dropped = (dropped_gra >> 39) & mask(partition.rts)
+    for index in range(1 << partition.rts):
+        value, _ = world.current.read(partition.root + 8 * index, 8)
+        if value and index != dropped:
+            world.write(root + 8 * index, 8, value)
+    partition.root = root
+    partition.entry = partition.entry._replace(root=root)
+    return case.update(lambda: world.write(world.ptab_base + 16 * partition.lpid, 16, partition.entry.pack()))
+
+
+def own_install_step(case, partition, offset, change, reference, load=()):
+    """change(page) makes the memory update and returns its epoch, the command and an immediate update to make
+    once the step is over, or None."""
+    world = case.world
+    case.invalidate(invalidation(INV_PARTITION, partition.lpid), settles=len(world.updates))
+    case.wait_ack()
+    page = partition.new_page(PSIZE_4K, SHIFT_2M, role=0, gra=own_region_gra(partition))
+    descriptor = page.request()
+    case.watch(PAGE_LEAF, partition.entry_address(page.gra, 3))
+    case.watch(GROUP_LEAF, partition.entry_address(partition.group_gra(page.index), 3))
+    case.watch(GROUP_LINE, partition.group_host(page.index))
+    case.issue(0, descriptor)
+    if load:
+        case.wait_ar(GROUP_LINE)
+        for number, other in enumerate(load):
+            case.issue(1 + number % 3, other)
+    case.wait_ar(reference)
+    case.wait(offset)
+    epoch, command, restore = change(page)
+    case.invalidate(command, settles=epoch)
+    case.wait_ack()
+    case.sweep_note(reference)
+    case.issue(1, descriptor)
+    case.quiet()
+    case.issue(2, descriptor)
+    case.quiet()
+    if restore:
+        case.update(restore, immediate=True)
+
+
+def own_install_sweeps(case):
+    world = case.world
+    case.axi(5, 5)
+
+    case.section("partition commands after the root moved to a copy without the page's root entry")
+    moved = world.partition(13, htsize=0, rts=8, table_leaf_shift=SHIFT_2M)
+
+    def drop_root_entry(page):
+        return copy_root(case, moved, page.gra), invalidation(INV_PARTITION, moved.lpid), None
+
+    for offset in PAGE_STEPS:
+        own_install_step(case, moved, offset, drop_root_entry, PAGE_LEAF)
+    case.sweep_check(*PAGE_COVER)
+
+    case.section("host-page commands after a new 2 MB leaf of the page")
+    remapped = world.partition(14, htsize=0, rts=8, table_leaf_shift=SHIFT_2M)
+
+    def new_leaf(page):
+        frame = world.host.allocate(SHIFT_2M, SHIFT_2M)
+        perms = case.rng.choice((1, 3, 7))
+        epoch = case.update(lambda: remapped.set_leaf(page.gra, SHIFT_2M, frame, perms))
+        return epoch, page_command(page, INV_HOST_PAGE), None
+
+    for offset in PAGE_STEPS:
+        own_install_step(case, remapped, offset, new_leaf, PAGE_LEAF)
+    case.sweep_check(*PAGE_COVER)
+
+    # Walks that find no match read both of their groups, so the same requests load the fill slots every time.
+    case.section("host-page commands after a new 2 MB leaf of the page, with six walks of another partition")
+    busy = world.partition(17, htsize=0, rts=1)
+    load = []
+    for _ in range(6):
+        index = case.rng.getrandbits(11)
+        busy.group_host(index)
+        busy.group_host(~index & mask(11))
+        load.append(world.descriptor(busy.lpid, busy.random_va(PSIZE_4K, index=index), PSIZE_4K))
+    for offset in PAGE_STEPS:
+        own_install_step(case, remapped, offset, new_leaf, PAGE_LEAF, load)
+    case.sweep_check(*PAGE_COVER)
+
+    case.section("host-page commands that take read permission from the 2 MB leaf of the page's group")
+    unreadable = world.partition(15, htsize=0, rts=8, table_leaf_shift=SHIFT_2M)
+
+    def no_read(page):
+        table_gra = unreadable.group_gra(page.index)
+        frame, perms = unreadable.leaves[(SHIFT_2M, table_gra >> SHIFT_2M)]
+        epoch = case.update(lambda: unreadable.set_leaf(table_gra, SHIFT_2M, frame, perms & 6))
+        return (epoch, invalidation(INV_HOST_PAGE, unreadable.lpid, 1, table_gra),
+                lambda: unreadable.set_leaf(table_gra, SHIFT_2M, frame, perms))
+
+    for offset in GROUP_STEPS:
+        own_install_step(case, unreadable, offset, no_read, GROUP_LEAF)
+    case.sweep_check(*GROUP_COVER)
+    case.axi()
+
+
 # RESETS
 
 def reset_case():
@@ -1000,6 +1130,7 @@
     case.axi(4, 12, gap=1, flags=AXI_SHUFFLE)
     every_context(case, requests, holds)
     case.axi(4, 12)
+    group_error_refetch(case, queued)
 
     case.credit_probe(probe)
     case.apb_write(REG_ERR_STATUS, 3)
@@ -1007,6 +1138,39 @@
     return case
 
 
+# GROUP READS THAT END WITH AN ERROR
+
+# The page's entry lies in the beat that fails, and that beat carries other data: the entry with a guest real page
+# that nothing maps, or one that another host page maps. Nothing of the read may be installed, so the request after
+# the error has gone reads the group again and gets the page's own translation.
+def group_error_refetch(case, partition):
+    world = case.world
+    for number, (beat, resp) in enumerate(product(range(4), (RESP_SLVERR, RESP_DECERR))):
+        case.section(f"response {resp} on beat {beat} of a group read with other data, then the page again")
+        page = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, va=fresh_group_va(partition, PSIZE_4K),
+                                  slot=2 * beat + case.rng.randrange(2), write=False)
+        descriptor = page.request()
+        other_gra = partition.space.allocate(SHIFT_4K, SHIFT_4K)
+        if number % 2:
+            partition.map(other_gra, SHIFT_4K)
+        partition.write_entry(page.index, page.slot, page.entry._replace(grpn=other_gra >> 12).pack())
+        group = partition.group_host(page.index)
+        world.set_error(group + 32 * beat, resp)
+
+        def error_gone():
+            partition.write_entry(page.index, page.slot, page.entry.pack())
+            world.set_error(group + 32 * beat, RESP_OKAY)
+
+        case.invalidate(invalidation(INV_PARTITION, partition.lpid), settles=len(world.updates))
+        case.wait_ack()
+        case.watch(0, group)
+        case.wait_ticket(case.issue(number % 4, descriptor))
+        case.update(error_gone, immediate=True)
+        case.wait_ticket(case.issue((number + 1) % 4, descriptor))
+        case.check_ar(0, 2)
+        hit_again(case, [descriptor])
+
+
 # BACKPRESSURE
 
 def backpressure_case():
@@ -2142,11 +2306,45 @@
     port_traffic(case, list(range(4)), pages, 36)
     case.quiet()
     corner_walks(case)
+    presetn_walks(case)
     case.credit_probe(probe)
     case.finish()
     return case
 
 
+# PRESETN WITH WALKS IN FLIGHT
+
+# Twelve walks, three a port, each of a partition whose entry is not cached. With the address channel held, every
+# walk still waits for its partition entry when presetn clears the table registers. The walks must finish on the
+# table that software set, and software writes the registers again only once STATUS shows the walker idle.
+def presetn_walks(case):
+    world = case.world
+    lpids = iter(range(40, 64))
+    for title, latency, flags in (("every read held on the address channel", (4, 4), AXI_BLOCK_AR),
+                                  ("the address channel stalling", (10, 40), AXI_STALL_AR)):
+        case.section(f"presetn alone with twelve walks in flight and {title}")
+        pages = []
+        for _ in range(12):
+            partition = world.partition(next(lpids), htsize=case.rng.choice((0, 1)), rts=case.rng.choice((1, 3)))
+            pages.append(partition.new_page(case.rng.choice(SIZES), case.rng.choice((SHIFT_4K, SHIFT_2M)),
+                                            role=case.rng.choice((0, 1))))
+        requests = [page.request(random_offset(case.rng, page)) for page in pages]
+        case.axi(*latency, flags=flags)
+        tickets = [case.issue(number % 4, descriptor) for number, descriptor in enumerate(requests)]
+        for ticket in tickets:
+            case.wait_issued(ticket)
+        case.reset(pclk_cycles=4)
+        case.wait(40)
+        case.axi()
+        for ticket in tickets:
+            case.wait_ticket(ticket)
+        case.apb_poll(REG_STATUS, 1, 3)
+        case.program()
+        for number, descriptor in enumerate(requests):
+            case.issue((number + 1) % 4, descriptor)
+        case.quiet()
+
+
 # CORNER WALKS
 
 def corner_walks(case):
diff -ruN a/model/world.py b/model/world.py
--- a/model/world.py
+++ b/model/world.py
@@ -115,6 +115,7 @@
     def __init__(self, immediate):
         self.immediate = immediate
         self.lines = {}
+        self.errors = {}          # line to AXI response, RESP_OKAY to clear
 
     def put(self, line, offset, size, value):
         byte_mask, data = self.lines.get(line, (0, 0))
@@ -130,6 +131,7 @@
                 if byte_mask >> byte & 1:
                     bit_mask |= 0xFF << (8 * byte)
             memory.lines[line] = (memory.lines.get(line, 0) & ~bit_mask) | (data & bit_mask)
+        memory.errors.update(self.errors)
 
 
 class Page:
@@ -171,6 +173,7 @@
         self.rng = world.rng
         self.space = RegionAllocator(self.rng, 9 + rts)
         self.root = world.host.allocate(16, SHIFT_4K)
+        world.add_region(self.root, 8 << rts)
         self.tables = {}
         self.leaves = {}
         self.leaf_entries = set()
@@ -206,14 +209,26 @@
         self.world.write(entry_address, 8, radix_entry(1, 1, frame, perms))
         self.leaf_entries.add(entry_address)
         self.leaves[key] = (frame, perms)
+        self.table_region(gra, leaf_shift, frame)
         return frame, perms
 
+    def table_region(self, gra, leaf_shift, frame):
+        """The host bytes of the hashed table under one leaf, where the walker reads groups."""
+        table_shift = 18 + self.htsize
+        table = self.table_base & mask(52) & ~mask(table_shift)
+        leaf = gra & ~mask(leaf_shift)
+        low = max(table, leaf)
+        high = min(table + (1 << table_shift), leaf + (1 << leaf_shift))
+        if low < high:
+            self.world.add_region(frame + low - leaf, high - low)
+
     def _table(self, level, gra, entry_address):
         key = (level, gra >> TABLE_KEY_SHIFT[level])
         if key not in self.tables:
             if entry_address in self.leaf_entries:
                 raise RuntimeError(f"leaf already covers {gra:#x}")
             table = self.world.host.allocate(SHIFT_4K, SHIFT_4K)
+            self.world.add_region(table, 1 << SHIFT_4K)
             self.world.write(entry_address, 8, radix_entry(1, 0, table))
             self.tables[key] = (table, entry_address)
         return self.tables[key][0]
@@ -230,6 +245,7 @@
         address = self.entry_address(gra, LEVEL_OF_LEAF[leaf_shift])
         self.world.write(address, 8, radix_entry(valid, 1, frame, perms))
         self.leaves[(leaf_shift, gra >> leaf_shift)] = (frame, perms)
+        self.table_region(gra, leaf_shift, frame)
 
     # HASHED TABLE
 
@@ -343,6 +359,21 @@
         self.partitions = {}
         self.descriptors = []
         self.descriptor_index = {}
+        self.regions = []
+        self.add_region(ptab_base, ENTRY_BYTES << ptab_size)
+
+    def add_region(self, start, size):
+        """Host bytes that the walker may read: the partition table, radix tables and hashed tables."""
+        self.regions.append((start, start + size))
+
+    def merged_regions(self):
+        merged = []
+        for start, end in sorted(self.regions):
+            if merged and start <= merged[-1][1]:
+                merged[-1] = (merged[-1][0], max(merged[-1][1], end))
+            else:
+                merged.append((start, end))
+        return merged
 
     def partition(self, lpid, htsize=0, rts=1, table_leaf_shift=SHIFT_4K, write_entry=True, table_base=None):
         partition = Partition(self, lpid, htsize, rts, table_leaf_shift, write_entry, table_base)
@@ -364,7 +395,10 @@
         self.current.write(address, size, value)
 
     def set_error(self, address, resp):
-        self.base.errors[address >> 5] = resp
+        if self.open_update is None:
+            self.base.errors[address >> 5] = resp
+        else:
+            self.open_update.errors[address >> 5] = resp
         self.current.errors[address >> 5] = resp
 
     def begin_update(self, immediate=False):
@@ -373,7 +407,7 @@
     def end_update(self):
         update = self.open_update
         self.open_update = None
-        if len(update.lines) != 1:
+        if len(set(update.lines) | set(update.errors)) != 1:
             raise RuntimeError("an update must change exactly one line")
         self.updates.append(update)
         return len(self.updates)
