import random

from model.ptw_model import (
    ENTRY_BYTES, PAGE_SHIFT, PSIZE_4K, GuestEntry, Memory, PartitionEntry, field,
    fold_hash, group_address, group_indices, mask, radix_entry, walk,
)

SHIFT_1G = 30
SHIFT_2M = 21
SHIFT_4K = 12
LEVEL_OF_LEAF = {SHIFT_1G: 2, SHIFT_2M: 3, SHIFT_4K: 4}
TABLE_KEY_SHIFT = {2: 39, 3: 30, 4: 21}
LEVEL_RANGE = {2: (38, 30), 3: (29, 21), 4: (20, 12)}


class RegionAllocator:
    """Hands out aligned regions of one address space, keeping leaf sizes apart.

    A 1 GB slot is either one 1 GB leaf or a directory of 2 MB slots. A 2 MB slot
    is either one 2 MB leaf, an arena of 4 KB and 64 KB blocks, or partition of a
    16 MB block that is mapped by 4 KB leaves.
    """

    def __init__(self, rng, slot_bits, low_slot=1):
        self.rng = rng
        self.slot_bits = slot_bits
        self.low_slot = low_slot
        self.slots_1g = {}
        self.slots_2m = {}
        self.arena = None
        self.reserved = []

    def _free_1g(self):
        while True:
            slot = self.rng.randrange(self.low_slot, 1 << self.slot_bits)
            base = slot << SHIFT_1G
            if slot in self.slots_1g:
                continue
            if any(start < base + (1 << SHIFT_1G) and base < end for start, end in self.reserved):
                continue
            return slot

    def _directory_slot(self):
        candidates = [slot for slot, kind in self.slots_1g.items() if kind == "directory"]
        if candidates and self.rng.random() < 0.8:
            return self.rng.choice(candidates)
        slot = self._free_1g()
        self.slots_1g[slot] = "directory"
        return slot

    def _run_2m(self, count, kind):
        for _ in range(64):
            slot = self._directory_slot()
            first = self.rng.randrange(0, 512, count)
            run = range((slot << 9) + first, (slot << 9) + first + count)
            if all(index not in self.slots_2m for index in run):
                for index in run:
                    self.slots_2m[index] = kind
                return run.start << SHIFT_2M
        raise RuntimeError("no free 2 MB run")

    def reserve(self, size, align_shift):
        while True:
            base = self.rng.randrange(0, 1 << (self.slot_bits + SHIFT_1G), 1 << align_shift)
            end = base + size
            if base < self.low_slot << SHIFT_1G:
                continue
            if end > 1 << (self.slot_bits + SHIFT_1G):
                continue
            if any(start < end and base < stop for start, stop in self.reserved):
                continue
            if any(base < (slot + 1) << SHIFT_1G and slot << SHIFT_1G < end for slot in self.slots_1g):
                continue
            self.reserved.append((base, end))
            return base

    def allocate(self, shift, leaf_shift):
        if leaf_shift == SHIFT_1G:
            slot = self._free_1g()
            self.slots_1g[slot] = "leaf"
            offset = self.rng.randrange(0, 1 << SHIFT_1G, 1 << shift) if shift < SHIFT_1G else 0
            return (slot << SHIFT_1G) + offset
        if leaf_shift == SHIFT_2M:
            count = 1 << (shift - SHIFT_2M) if shift > SHIFT_2M else 1
            base = self._run_2m(count, "leaf")
            offset = self.rng.randrange(0, 1 << SHIFT_2M, 1 << shift) if shift < SHIFT_2M else 0
            return base + offset
        if shift > SHIFT_2M:
            return self._run_2m(1 << (shift - SHIFT_2M), "reserved")
        if shift > 16:
            base = self._run_2m(1, "reserved")
            return base + self.rng.randrange(0, 1 << SHIFT_2M, 1 << shift)
        return self._from_arena(shift)

    def _from_arena(self, shift):
        if self.arena is not None:
            start = self.arena[1] + self.rng.randrange(0, 4) * 4096
            start = (start + (1 << shift) - 1) & ~mask(shift)
            if start + (1 << shift) <= self.arena[0] + (1 << SHIFT_2M):
                self.arena[1] = start + (1 << shift)
                return start
        base = self._run_2m(1, "arena")
        self.arena = [base, base]
        return self._from_arena(shift)

    def leaf_shift(self, address):
        if self.slots_1g.get(address >> SHIFT_1G) == "leaf":
            return SHIFT_1G
        if self.slots_2m.get(address >> SHIFT_2M) == "leaf":
            return SHIFT_2M
        return SHIFT_4K


class Update:
    def __init__(self, immediate):
        self.immediate = immediate
        self.lines = {}

    def put(self, line, offset, size, value):
        byte_mask, data = self.lines.get(line, (0, 0))
        byte_mask |= mask(size) << offset
        data &= ~(mask(8 * size) << (8 * offset))
        data |= (value & mask(8 * size)) << (8 * offset)
        self.lines[line] = (byte_mask, data)

    def apply(self, memory):
        for line, (byte_mask, data) in self.lines.items():
            bit_mask = 0
            for byte in range(32):
                if byte_mask >> byte & 1:
                    bit_mask |= 0xFF << (8 * byte)
            memory.lines[line] = (memory.lines.get(line, 0) & ~bit_mask) | (data & bit_mask)


class Page:

    def __init__(self, partition, va, psize, role, index, slot, entry, leaf_shift):
        self.partition = partition
        self.va = va
        self.psize = psize
        self.role = role
        self.index = index
        self.slot = slot
        self.entry = entry
        self.leaf_shift = leaf_shift

    @property
    def shift(self):
        return PAGE_SHIFT[self.psize]

    @property
    def gra(self):
        return (self.entry.grpn << 12) & ~mask(self.shift)

    def address(self, offset=0):
        return self.va | (offset & mask(self.shift))

    def request(self, offset=0):
        """Descriptor of a request for one 4 KB piece, with the piece mapped on the host side."""
        va = self.address(offset)
        self.partition.map(self.gra | (va & mask(self.shift)), self.leaf_shift)
        return self.partition.world.descriptor(self.partition.lpid, va, self.psize)


class Partition:
    def __init__(self, world, lpid, htsize, rts, table_leaf_shift, write_entry=True, table_base=None):
        self.world = world
        self.lpid = lpid
        self.htsize = htsize
        self.rts = rts
        self.rng = world.rng
        self.space = RegionAllocator(self.rng, 9 + rts)
        self.root = world.host.allocate(16, SHIFT_4K)
        self.tables = {}
        self.leaves = {}
        self.leaf_entries = set()
        self.slots = {}
        table_size_shift = 18 + htsize
        if table_base is not None:
            self.table_base = table_base
            self.space.reserved.append((table_base, table_base + (1 << table_size_shift)))
        elif table_size_shift <= SHIFT_2M:
            self.table_base = self.space.allocate(table_size_shift, table_leaf_shift)
        else:
            self.table_base = self.space.reserve(1 << table_size_shift, table_size_shift)
        self.table_leaf_shift = self.space.leaf_shift(self.table_base)
        self.entry = PartitionEntry(1, self.table_base, htsize, self.root, rts)
        if write_entry:
            world.write(world.ptab_base + 16 * lpid, 16, self.entry.pack())

    # HOST RADIX

    def map(self, gra, leaf_shift, frame=None, perms=None):
        key = (leaf_shift, gra >> leaf_shift)
        if key in self.leaves:
            return self.leaves[key]
        entry_address = self.root + 8 * field(gra, 38 + self.rts, 39)
        for level in range(2, LEVEL_OF_LEAF[leaf_shift] + 1):
            table = self._table(level, gra, entry_address)
            high, low = LEVEL_RANGE[level]
            entry_address = table + 8 * field(gra, high, low)
        if frame is None:
            frame = self.world.host.allocate(leaf_shift, leaf_shift)
        if perms is None:
            perms = self.rng.choice((1, 3, 5, 7, 7, 7))
        self.world.write(entry_address, 8, radix_entry(1, 1, frame, perms))
        self.leaf_entries.add(entry_address)
        self.leaves[key] = (frame, perms)
        return frame, perms

    def _table(self, level, gra, entry_address):
        key = (level, gra >> TABLE_KEY_SHIFT[level])
        if key not in self.tables:
            if entry_address in self.leaf_entries:
                raise RuntimeError(f"leaf already covers {gra:#x}")
            table = self.world.host.allocate(SHIFT_4K, SHIFT_4K)
            self.world.write(entry_address, 8, radix_entry(1, 0, table))
            self.tables[key] = (table, entry_address)
        return self.tables[key][0]

    def entry_address(self, gra, level):
        """Host address of the radix entry that translates gra at one level (tables must exist)."""
        if level == 1:
            return self.root + 8 * field(gra, 38 + self.rts, 39)
        table = self.tables[(level, gra >> TABLE_KEY_SHIFT[level])][0]
        high, low = LEVEL_RANGE[level]
        return table + 8 * field(gra, high, low)

    def set_leaf(self, gra, leaf_shift, frame, perms, valid=1):
        address = self.entry_address(gra, LEVEL_OF_LEAF[leaf_shift])
        self.world.write(address, 8, radix_entry(valid, 1, frame, perms))
        self.leaves[(leaf_shift, gra >> leaf_shift)] = (frame, perms)

    # HASHED TABLE

    def group_gra(self, index):
        return group_address(self.table_base, self.htsize, index)

    def group_host(self, index):
        gra = self.group_gra(index)
        frame, _ = self.map(gra, self.table_leaf_shift, perms=self.rng.choice((1, 3, 5, 7)))
        return frame | (gra & mask(self.table_leaf_shift))

    def free_slot(self, index, lowest=True):
        used = self.slots.setdefault(index, set())
        free = [slot for slot in range(8) if slot not in used]
        if not free:
            return None
        return free[0] if lowest else self.rng.choice(free)

    def write_entry(self, index, slot, value):
        self.slots.setdefault(index, set()).add(slot)
        self.world.write(self.group_host(index) + ENTRY_BYTES * slot, ENTRY_BYTES, value)

    def indices(self, va, psize):
        return group_indices(va, psize, self.htsize)

    def random_va(self, psize, index=None, role=0):
        """A page-aligned address, steered so its primary (role 0) or secondary group is index."""
        va = self.rng.getrandbits(78) & ~mask(PAGE_SHIFT[psize])
        if index is not None:
            index_mask = mask(11 + self.htsize)
            target_low = index if role == 0 else ~index & index_mask
            target = (self.rng.getrandbits(39) & ~index_mask) | target_low
            va ^= (fold_hash(va, psize) ^ target) << 28
        return va

    def random_attrs(self):
        return (self.rng.getrandbits(7) << 3) | self.rng.choice((1, 3, 5, 7, 7))

    def new_page(self, psize=PSIZE_4K, leaf_shift=SHIFT_4K, role=0, index=None, va=None,
                 slot=None, decoys=True, write=True, gra=None):
        shift = PAGE_SHIFT[psize]
        for _ in range(1000):
            candidate = va if va is not None else self.random_va(psize, index, role)
            group = self.indices(candidate, psize)[role]
            if slot is not None:
                chosen = slot if slot not in self.slots.get(group, set()) else None
            else:
                chosen = self.free_slot(group, lowest=not decoys)
            if chosen is not None:
                break
            if va is not None:
                raise RuntimeError("group full")
        else:
            raise RuntimeError("no page found")
        if gra is None:
            gra = self.space.allocate(shift, leaf_shift)
        junk_vpn = self.rng.getrandbits(shift - 12) if shift > 12 else 0
        junk_grpn = self.rng.getrandbits(shift - 12) if shift > 12 else 0
        entry = GuestEntry((candidate >> 12) | junk_vpn, psize, role, 1, self.random_attrs(),
                           (gra >> 12) | junk_grpn)
        page = Page(self, candidate, psize, role, group, chosen, entry, leaf_shift)
        for other in self.indices(candidate, psize):
            self.group_host(other)
        if write:
            if decoys:
                self.add_decoys(page)
            self.write_entry(group, chosen, entry.pack())
        return page

    def add_decoys(self, page):
        """Near misses in free slots below the page's own: none of them may match."""
        entry = page.entry
        low = page.shift - 12
        variants = [
            entry._replace(valid=0),
            entry._replace(secondary=1 - entry.secondary),
            entry._replace(psize=(entry.psize + 1) % 3),
            entry._replace(vpn=entry.vpn ^ (1 << self.rng.randrange(low, 66))),
        ]
        self.rng.shuffle(variants)
        for variant in variants[: self.rng.randrange(0, 3)]:
            slot = self.free_slot(page.index)
            if slot is None or slot >= page.slot:
                return
            self.write_entry(page.index, slot, variant.pack())

    def move_page(self, page, grpn=None, attrs=None):
        entry = page.entry
        if grpn is None:
            gra = self.space.allocate(page.shift, page.leaf_shift)
            grpn = gra >> 12
        entry = entry._replace(grpn=grpn, attrs=self.random_attrs() if attrs is None else attrs)
        page.entry = entry
        self.write_entry(page.index, page.slot, entry.pack())
        return page


class World:

    def __init__(self, seed, ptab_base, ptab_size):
        self.rng = random.Random(seed)
        self.ptab_base = ptab_base
        self.ptab_size = ptab_size
        self.base = Memory()
        self.current = Memory()
        self.updates = []
        self.open_update = None
        self.updated_bytes = {}
        self.host = RegionAllocator(self.rng, 22, low_slot=2)
        self.host.slots_1g[ptab_base >> SHIFT_1G] = "leaf"
        self.partitions = {}
        self.descriptors = []
        self.descriptor_index = {}

    def partition(self, lpid, htsize=0, rts=1, table_leaf_shift=SHIFT_4K, write_entry=True, table_base=None):
        partition = Partition(self, lpid, htsize, rts, table_leaf_shift, write_entry, table_base)
        self.partitions[lpid] = partition
        return partition

    # MEMORY WRITES

    def write(self, address, size, value):
        line = address >> 5
        offset = address & 31
        if self.open_update is None:
            if self.updated_bytes.get(line, 0) & (mask(size) << offset):
                raise RuntimeError(f"base write over updated bytes at {address:#x}")
            self.base.write(address, size, value)
        else:
            self.open_update.put(line, offset, size, value)
            self.updated_bytes[line] = self.updated_bytes.get(line, 0) | (mask(size) << offset)
        self.current.write(address, size, value)

    def set_error(self, address, resp):
        self.base.errors[address >> 5] = resp
        self.current.errors[address >> 5] = resp

    def begin_update(self, immediate=False):
        self.open_update = Update(immediate)

    def end_update(self):
        update = self.open_update
        self.open_update = None
        if len(update.lines) != 1:
            raise RuntimeError("an update must change exactly one line")
        self.updates.append(update)
        return len(self.updates)

    # REQUESTS

    def descriptor(self, lpid, va, psize):
        key = (lpid, va, psize)
        if key not in self.descriptor_index:
            self.descriptor_index[key] = len(self.descriptors)
            self.descriptors.append(key)
        return self.descriptor_index[key]

    def expectations(self):
        """For each descriptor, the epochs at which its response changes."""
        memory = self.base.copy()
        table = [[] for _ in self.descriptors]
        for epoch in range(len(self.updates) + 1):
            if epoch:
                self.updates[epoch - 1].apply(memory)
            immediate = epoch > 0 and self.updates[epoch - 1].immediate
            for index, (lpid, va, psize) in enumerate(self.descriptors):
                response = walk(memory, self.ptab_base, self.ptab_size, lpid, va, psize)
                if not table[index] or table[index][-1][2] != response:
                    table[index].append((epoch, immediate, response))
        return table
