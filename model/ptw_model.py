from typing import NamedTuple

# PAGE SIZES
PSIZE_4K = 0
PSIZE_64K = 1
PSIZE_16M = 2
PSIZE_RESERVED = 3
PAGE_SHIFT = {PSIZE_4K: 12, PSIZE_64K: 16, PSIZE_16M: 24}

# COVERAGE CODES
COVER_CODE = {12: 0, 16: 1, 21: 2, 24: 3}

# HOST PAGE SIZE CODES (host-page invalidation)
HOST_SIZE_CODE = {12: 0, 21: 1, 30: 2}

# FAULT CODES
FAULT_NONE = 0
FAULT_NO_MATCH = 1
FAULT_PARTITION = 2
FAULT_PAGE_SIZE = 3
FAULT_HOST_GROUP = 4
FAULT_HOST_PAGE = 5
FAULT_SLVERR = 6
FAULT_DECERR = 7

# AXI RESPONSES
RESP_OKAY = 0
RESP_EXOKAY = 1
RESP_SLVERR = 2
RESP_DECERR = 3
RESP_FAULT = {RESP_SLVERR: FAULT_SLVERR, RESP_DECERR: FAULT_DECERR}

# INVALIDATION KINDS
INV_GUEST_PAGE = 0
INV_HOST_PAGE = 1
INV_PARTITION = 2
INV_ALL = 3

LINE_BYTES = 32
GROUP_BYTES = 128
ENTRY_BYTES = 16
ADDRESS_BITS = 52


def mask(width):
    return (1 << width) - 1


def field(value, high, low):
    return (value >> low) & mask(high - low + 1)


# HASH

def fold_hash(va, psize):
    shift = PAGE_SHIFT[psize]
    return field(va, 66, 28) ^ field(va, 27, shift) ^ field(va, 77, 67)


def group_indices(va, psize, htsize):
    folded = fold_hash(va, psize)
    index_mask = mask(11 + htsize)
    return folded & index_mask, ~folded & index_mask


def group_address(table_base, htsize, index):
    return (table_base & mask(ADDRESS_BITS) & ~mask(18 + htsize)) | (index * GROUP_BYTES)


# GUEST ENTRY

class GuestEntry(NamedTuple):
    vpn: int          # va[77:12]
    psize: int
    secondary: int    # H
    valid: int
    attrs: int        # bits 79:70 of the entry: 0 read, 1 write, 2 execute, 9:3 memory attributes
    grpn: int         # guest real address bits 51:12

    def pack(self):
        return (self.vpn & mask(66)) | (self.psize << 66) | (self.secondary << 68) \
            | (self.valid << 69) | ((self.attrs & mask(10)) << 70) | ((self.grpn & mask(40)) << 88)

    @staticmethod
    def unpack(value):
        return GuestEntry(field(value, 65, 0), field(value, 67, 66), field(value, 68, 68),
                          field(value, 69, 69), field(value, 79, 70), field(value, 127, 88))


def entry_matches(entry, va, psize, role):
    if not entry.valid or entry.secondary != role or entry.psize != psize:
        return False
    low = PAGE_SHIFT[psize] - 12
    return (entry.vpn >> low) == (field(va, 77, 12) >> low)


def match_group(group, va, psize, role):
    for slot in range(8):
        entry = GuestEntry.unpack(field(group, 128 * slot + 127, 128 * slot))
        if entry_matches(entry, va, psize, role):
            return entry
    return None


def guest_real_address(entry, va, psize):
    shift = PAGE_SHIFT[psize]
    page = (entry.grpn << 12) & ~mask(shift)
    return page | (va & mask(shift))


# PARTITION ENTRY

class PartitionEntry(NamedTuple):
    valid: int
    table_base: int   # guest real address, bits 51:18 used
    htsize: int
    root: int         # host address, bits 51:16 used
    rts: int

    def pack(self):
        low = (self.valid << 63) | (self.table_base & mask(52) & ~mask(18)) | (self.htsize & mask(5))
        high = (self.root & mask(52) & ~mask(16)) | (self.rts & mask(5))
        return low | (high << 64)

    @staticmethod
    def unpack(value):
        low = field(value, 63, 0)
        high = field(value, 127, 64)
        return PartitionEntry(field(low, 63, 63), low & mask(52) & ~mask(18), field(low, 4, 0),
                              high & mask(52) & ~mask(16), field(high, 4, 0))

    def usable(self):
        return self.valid == 1 and self.htsize <= 28 and 1 <= self.rts <= 13


# HOST RADIX ENTRY

def radix_entry(valid, leaf, frame, perms=0):
    return (valid << 63) | (leaf << 62) | (frame & mask(52) & ~mask(12)) | (perms & 7)


LEVEL_RANGE = {2: (38, 30), 3: (29, 21), 4: (20, 12)}


# MEMORY

class Memory:

    def __init__(self):
        self.lines = {}
        self.errors = {}

    def copy(self):
        other = Memory()
        other.lines = dict(self.lines)
        other.errors = dict(self.errors)
        return other

    def line(self, address):
        return self.lines.get(address >> 5, 0)

    def read(self, address, size):
        """Little-endian read inside one line; returns (value, fault code or 0)."""
        assert address % size == 0 and size <= LINE_BYTES
        offset = address & 31
        value = field(self.line(address), 8 * (offset + size) - 1, 8 * offset)
        return value, RESP_FAULT.get(self.errors.get(address >> 5, RESP_OKAY), 0)

    def write(self, address, size, value):
        assert address % size == 0 and size <= LINE_BYTES
        offset = address & 31
        line = self.line(address)
        line &= ~(mask(8 * size) << (8 * offset))
        line |= (value & mask(8 * size)) << (8 * offset)
        self.lines[address >> 5] = line

    def read_group(self, address):
        value = 0
        for beat in range(4):
            data, fault = self.read(address + LINE_BYTES * beat, LINE_BYTES)
            if fault:
                return None, fault
            value |= data << (256 * beat)
        return value, 0


# WALK

class HostTranslation(NamedTuple):
    fault: int
    address: int
    shift: int        # leaf size: 12, 21 or 30
    perms: int


def host_translate(memory, partition, gra, fault_code):
    if gra >> (39 + partition.rts):
        return HostTranslation(fault_code, 0, 0, 0)
    index = field(gra, 38 + partition.rts, 39)
    entry, fault = memory.read(partition.root + 8 * index, 8)
    if fault:
        return HostTranslation(fault, 0, 0, 0)
    if not field(entry, 63, 63) or field(entry, 62, 62):
        return HostTranslation(fault_code, 0, 0, 0)
    for level in (2, 3, 4):
        high, low = LEVEL_RANGE[level]
        table = entry & mask(52) & ~mask(12)
        entry, fault = memory.read(table + 8 * field(gra, high, low), 8)
        if fault:
            return HostTranslation(fault, 0, 0, 0)
        if not field(entry, 63, 63):
            return HostTranslation(fault_code, 0, 0, 0)
        if field(entry, 62, 62):
            frame = entry & mask(52) & ~mask(low)
            return HostTranslation(0, frame | (gra & mask(low)), low, field(entry, 2, 0))
    return HostTranslation(fault_code, 0, 0, 0)


class Response(NamedTuple):
    fault: int
    rpn: int
    attr: int

    def pack(self):
        return (self.fault << 52) | (self.attr << 40) | self.rpn


def fault_response(code):
    return Response(code, 0, 0)


def walk(memory, ptab_base, ptab_size, lpid, va, psize):
    """The response that the walker must give, read from memory alone."""
    if psize == PSIZE_RESERVED:
        return fault_response(FAULT_PAGE_SIZE)
    if lpid >> ptab_size:
        return fault_response(FAULT_PARTITION)

    raw, fault = memory.read(ptab_base + 16 * lpid, 16)
    if fault:
        return fault_response(fault)
    partition = PartitionEntry.unpack(raw)
    if not partition.usable():
        return fault_response(FAULT_PARTITION)

    indices = group_indices(va, psize, partition.htsize)
    for role in (0, 1):
        address = group_address(partition.table_base, partition.htsize, indices[role])
        host = host_translate(memory, partition, address, FAULT_HOST_GROUP)
        if host.fault:
            return fault_response(host.fault)
        if not host.perms & 1:
            return fault_response(FAULT_HOST_GROUP)
        group, fault = memory.read_group(host.address)
        if fault:
            return fault_response(fault)
        entry = match_group(group, va, psize, role)
        if entry is None:
            continue

        gra = guest_real_address(entry, va, psize)
        page = host_translate(memory, partition, gra, FAULT_HOST_PAGE)
        if page.fault:
            return fault_response(page.fault)
        cover = COVER_CODE[min(PAGE_SHIFT[psize], page.shift)]
        attr = (cover << 10) | (field(entry.attrs, 9, 3) << 3) | (field(entry.attrs, 2, 0) & page.perms)
        return Response(FAULT_NONE, page.address >> 12, attr)

    return fault_response(FAULT_NO_MATCH)


# INVALIDATION COMMAND

def invalidation(kind, lpid=0, psize=0, address=0):
    return (kind << 126) | ((lpid & mask(12)) << 114) | ((psize & 3) << 112) | (address & mask(78))
