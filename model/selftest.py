import random
import sys

from model.ptw_model import (
    FAULT_HOST_GROUP, FAULT_HOST_PAGE, FAULT_NO_MATCH, FAULT_PAGE_SIZE, FAULT_PARTITION,
    FAULT_SLVERR, PSIZE_16M, PSIZE_4K, PSIZE_64K, RESP_SLVERR, GuestEntry, Memory,
    PartitionEntry, Response, entry_matches, fold_hash, group_indices, radix_entry, walk,
)
from model.world import SHIFT_1G, SHIFT_2M, SHIFT_4K, World

failures = []
checks = 0


def check(title, got, expected):
    global checks
    checks += 1
    if got != expected:
        failures.append(f"{title}: got {got!r}, expected {expected!r}")


# HASH
# Each vector sets bits in one field of va, so the folded value can be read off by hand.

HASH_VECTORS = (
    (1 << 28, PSIZE_4K, 0x1),                  # va[28] is h[0]
    (1 << 66, PSIZE_4K, 1 << 38),              # va[66] is h[38]
    (1 << 67, PSIZE_4K, 0x1),                  # va[67] folds onto h[0]
    (1 << 77, PSIZE_4K, 1 << 10),              # va[77] folds onto h[10]
    (1 << 12, PSIZE_4K, 0x1),                  # va[12] is the lowest page bit at 4 KB
    (1 << 12, PSIZE_64K, 0x0),                 # and below the page at 64 KB
    (1 << 16, PSIZE_64K, 0x1),
    (1 << 27, PSIZE_16M, 1 << 3),
    (0x1234_5000, PSIZE_4K, 0x2344),           # 0x1 from va[66:28], 0x2345 from va[27:12]
    ((0x7FF << 67) | (0x7FF << 28), PSIZE_4K, 0x0),
)

for va, psize, expected in HASH_VECTORS:
    check(f"hash of {va:#x} at size {psize}", fold_hash(va, psize), expected)

check("group indices at HTSIZE 0", group_indices(0x1234_5000, PSIZE_4K, 0), (0x344, 0x4BB))
check("group indices at HTSIZE 3", group_indices(0x1234_5000, PSIZE_4K, 3), (0x2344, 0x1CBB))

# ENTRY MATCH

entry = GuestEntry(vpn=0x12345, psize=PSIZE_4K, secondary=0, valid=1, attrs=0x2AB, grpn=0x40010)
check("entry pack", entry.pack() & ((1 << 70) - 1), 0x12345 | (1 << 69))
check("entry round trip", GuestEntry.unpack(entry.pack()), entry)
check("entry matches", entry_matches(entry, 0x1234_5ABC, PSIZE_4K, 0), True)
check("wrong role", entry_matches(entry, 0x1234_5ABC, PSIZE_4K, 1), False)
check("wrong size", entry_matches(entry, 0x1234_5ABC, PSIZE_64K, 0), False)
check("invalid entry", entry_matches(entry._replace(valid=0), 0x1234_5000, PSIZE_4K, 0), False)
large = GuestEntry(vpn=0x12345, psize=PSIZE_64K, secondary=1, valid=1, attrs=0, grpn=0)
check("bits below 64 KB ignored", entry_matches(large, 0x1234_0000, PSIZE_64K, 1), True)
check("bit above 64 KB compared", entry_matches(large, 0x1235_0000, PSIZE_64K, 1), False)

# A SMALL TABLE BUILT BY HAND

PTAB = 0x1_0000
ROOT = 0x2_0000
memory = Memory()
memory.write(PTAB, 16, PartitionEntry(1, 0x4000_0000, 0, ROOT, 1).pack())
memory.write(PTAB + 16, 16, PartitionEntry(0, 0x4000_0000, 0, ROOT, 1).pack())
memory.write(ROOT, 8, radix_entry(1, 0, 0x2_1000))               # L1[0] to the L2 table
memory.write(0x2_1000 + 8 * 1, 8, radix_entry(1, 0, 0x2_2000))   # L2[1] for gra 0x4000_0000
memory.write(0x2_2000, 8, radix_entry(1, 1, 0x8000_0000, 7))     # 2 MB leaf
memory.write(0x2_2000 + 8 * 1, 8, radix_entry(1, 0, 0x2_3000))   # L3[1] to a 4 KB table
memory.write(0x2_3000 + 8 * 5, 8, radix_entry(1, 1, 0xABC_D000, 5))

# Page 0x1234_5000 sits in slot 2 of primary group 0x344 and maps to gra 0x4001_0000.
memory.write(0x8000_0000 + 0x344 * 128 + 32, 16, entry.pack())
# Page 0x1234_0000 (64 KB) folds to 0x234 ^ 0x1, sits in slot 7 of its secondary group
# and maps to gra 0x4020_0000.
va_large = 0x1234_0000
primary, secondary = group_indices(va_large, PSIZE_64K, 0)
check("64 KB group indices", (primary, secondary), (0x235, 0x5CA))
second = GuestEntry(vpn=0x1234F, psize=PSIZE_64K, secondary=1, valid=1, attrs=(0x7F << 3) | 7, grpn=0x40200)
memory.write(0x8000_0000 + secondary * 128 + 16 * 7, 16, second.pack())

check("primary hit", walk(memory, PTAB, 1, 0, 0x1234_5ABC, PSIZE_4K), Response(0, 0x80010, 0x2AB))
# 64 KB guest page over a 4 KB host leaf: the piece at va offset 0x5000 is the one mapped.
check("secondary hit", walk(memory, PTAB, 1, 0, 0x1234_5000, PSIZE_64K), Response(0, 0xABCD, 0x3FD))
check("unmapped piece", walk(memory, PTAB, 1, 0, 0x1234_6000, PSIZE_64K), Response(FAULT_HOST_PAGE, 0, 0))
check("no match", walk(memory, PTAB, 1, 0, 0x1234_6000, PSIZE_4K), Response(FAULT_NO_MATCH, 0, 0))
check("partition V = 0", walk(memory, PTAB, 1, 1, 0x1234_5000, PSIZE_4K), Response(FAULT_PARTITION, 0, 0))
check("lpid beyond the table", walk(memory, PTAB, 1, 2, 0x1234_5000, PSIZE_4K), Response(FAULT_PARTITION, 0, 0))
check("reserved page size", walk(memory, PTAB, 1, 0, 0x1234_5000, 3), Response(FAULT_PAGE_SIZE, 0, 0))
faulty = memory.copy()
faulty.errors[(0x8000_0000 + 0x344 * 128 + 64) >> 5] = RESP_SLVERR
check("slave error on beat 2", walk(faulty, PTAB, 1, 0, 0x1234_5000, PSIZE_4K), Response(FAULT_SLVERR, 0, 0))
faulty = memory.copy()
faulty.write(0x2_2000, 8, radix_entry(1, 1, 0x8000_0000, 6))
check("group leaf without read", walk(faulty, PTAB, 1, 0, 0x1234_5000, PSIZE_4K), Response(FAULT_HOST_GROUP, 0, 0))

# BUILDER AGAINST MODEL
# Every page the builder writes must be found with the guest real address and host frame it chose.

world = World(seed=5, ptab_base=0x30_0000_0000, ptab_size=3)
rng = random.Random(9)
partition = world.partition(3, htsize=4, rts=3)
for number in range(60):
    psize = rng.choice((PSIZE_4K, PSIZE_64K, PSIZE_16M))
    leaf = rng.choice((SHIFT_4K, SHIFT_2M, SHIFT_1G))
    page = partition.new_page(psize, leaf, role=rng.choice((0, 1)))
    offset = rng.getrandbits(page.shift)
    descriptor = page.request(offset)
    lpid, va, _ = world.descriptors[descriptor]
    frame, perms = partition.leaves[(leaf, (page.gra | (va & ((1 << page.shift) - 1))) >> leaf)]
    gra = page.gra | (va & ((1 << page.shift) - 1))
    expected_rpn = (frame | (gra & ((1 << leaf) - 1))) >> 12
    got = walk(world.current, world.ptab_base, world.ptab_size, lpid, va, psize)
    check(f"built page {number}", (got.fault, got.rpn, got.attr & 7),
          (0, expected_rpn, page.entry.attrs & perms & 7))

if failures:
    for line in failures:
        print("FAIL", line)
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1)
print(f"{checks} passed, 0 failed")
