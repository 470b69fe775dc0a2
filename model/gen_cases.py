import sys
from itertools import product
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.bench_script import (  # noqa: E402
    ALL_PORTS, AXI_EXOKAY, AXI_SHUFFLE, AXI_STALL_AR, READY_HIGH, READY_LOW, READY_RANDOM,
    REG_BIST_CTRL, REG_BIST_STATUS, REG_CTRL, REG_ERR_STATUS, REG_ID, REG_PTAB_BASE_LO, REG_PTAB_SIZE,
    REG_STATUS, WINDOW_HIT_CLOSE, WINDOW_HIT_OPEN, WINDOW_STORM_CLOSE, WINDOW_STORM_OPEN, Case,
)
from model.ptw_model import (  # noqa: E402
    INV_ALL, INV_GUEST_PAGE, INV_HOST_PAGE, INV_PARTITION, PSIZE_16M, PSIZE_4K, PSIZE_64K,
    PSIZE_RESERVED, RESP_DECERR, RESP_SLVERR, invalidation, mask, radix_entry,
)
from model.world import SHIFT_1G, SHIFT_2M, SHIFT_4K, Partition  # noqa: E402

OUTPUT = ROOT / "tests" / "cases"
SIZES = (PSIZE_4K, PSIZE_64K, PSIZE_16M)


class SetBudget:
    """Group indices whose cache sets (index bits 6:0) are not yet used in a section."""

    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def clear(self):
        self.used = set()

    def index(self, partition, pair=True):
        for _ in range(10000):
            index = self.rng.getrandbits(11 + partition.htsize)
            own = index & 0x7F
            partner = ~index & 0x7F
            if own in self.used or (pair and partner in self.used):
                continue
            self.used.add(own)
            if pair:
                self.used.add(partner)
            return index
        raise RuntimeError("no free cache set")


def probe_descriptor(case):
    return case.world.descriptor(0, case.rng.getrandbits(66) << 12, PSIZE_RESERVED)


def random_offset(rng, page):
    return rng.getrandbits(page.shift) & ~mask(12) | rng.getrandbits(12)


def spread_pages(case, partition, count, budget=None, sizes=SIZES, leaves=(SHIFT_4K, SHIFT_2M, SHIFT_1G)):
    pages = []
    for number in range(count):
        psize = case.rng.choice(sizes)
        leaf = case.rng.choice(leaves)
        index = budget.index(partition) if budget else None
        pages.append(partition.new_page(psize, leaf, role=case.rng.choice((0, 0, 1)), index=index))
    return pages


def move(case, page):
    """Remaps a page to a fresh guest real block; the new block is mapped before the update."""
    partition = page.partition
    gra = partition.space.allocate(page.shift, page.leaf_shift)
    return case.update(lambda: partition.move_page(page, grpn=gra >> 12))


def remap_leaf(case, page, offset=0):
    partition = page.partition
    gra = page.gra | (offset & mask(page.shift))
    partition.map(gra, page.leaf_shift)
    frame = partition.world.host.allocate(page.leaf_shift, page.leaf_shift)
    perms = partition.rng.choice((1, 3, 7))
    return case.update(lambda: partition.set_leaf(gra, page.leaf_shift, frame, perms)), gra


def page_command(page, kind, offset=0):
    partition = page.partition
    if kind == INV_GUEST_PAGE:
        return invalidation(kind, partition.lpid, page.psize, page.address(offset))
    if kind == INV_HOST_PAGE:
        gra = page.gra | (offset & mask(page.shift))
        code = {SHIFT_4K: 0, SHIFT_2M: 1, SHIFT_1G: 2}[page.leaf_shift]
        return invalidation(kind, partition.lpid, code, gra)
    if kind == INV_PARTITION:
        return invalidation(kind, partition.lpid)
    return invalidation(INV_ALL)


# EVERY CONTEXT

# At least NUM_CONTEXTS and four per port, so that each context takes one walk of a burst.
BURST = 16


def every_context(case, requests, holds):
    """Issues a burst while the given lines are held, so the walks sit in contexts of their own."""
    for address in holds:
        case.hold(address)
    for number, descriptor in enumerate(requests):
        case.issue(number % 4, descriptor)
    case.wait(400)
    case.release()
    case.quiet()


def hit_again(case, requests):
    case.mark_reads()
    for number, descriptor in enumerate(requests):
        case.issue((number + 1) % 4, descriptor)
    case.quiet()
    case.check_reads(0)


# HIT

def hit_case():
    case = Case("hit", seed=11, ptab_size=5)
    world = case.world
    partition = world.partition(1, htsize=2, rts=2)
    budget = SetBudget(case.rng)
    primary, secondary = [], []
    for _ in range(12):
        index = budget.index(partition)
        for _ in range(2):
            primary.append(partition.new_page(case.rng.choice(SIZES), case.rng.choice((SHIFT_4K, SHIFT_2M)),
                                         role=0, index=index))
        partner = ~index & mask(11 + partition.htsize)
        for _ in range(2):
            secondary.append(partition.new_page(case.rng.choice(SIZES), case.rng.choice((SHIFT_4K, SHIFT_1G)),
                                           role=1, index=partner))
    requests = [page.request(random_offset(case.rng, page)) for page in primary + secondary]
    primary_requests = requests[: len(primary)]
    secondary_requests = requests[len(primary):]

    case.start()
    probe = probe_descriptor(case)
    case.credit_probe(probe)

    case.section("warm the caches")
    for round_number in range(2):
        for number, descriptor in enumerate(requests):
            case.issue(number % 4, descriptor)
        case.quiet()

    case.section("all four ports request every cycle, all hits")
    stream = 320
    for number in range(stream):
        for port in range(4):
            case.issue(port, case.rng.choice(requests))
    case.window(WINDOW_HIT_OPEN, 128)
    case.window(WINDOW_HIT_CLOSE, 4 * stream - 256)
    case.quiet()

    case.section("latency of single hits on an idle walker")
    for number, descriptor in enumerate(primary_requests[:4] + secondary_requests[:4]):
        case.issue(number % 4, descriptor, sample_latency=True)
        case.quiet()

    case.section("pages just walked by every context hit")
    sets = [budget.index(partition) & 0x7F for _ in range(BURST // 2)]

    def pages_in(cache_set, tags):
        return [partition.new_page(PSIZE_4K, case.rng.choice((SHIFT_4K, SHIFT_2M)), role=0,
                                   index=(tag << 7) | cache_set) for tag in tags]

    pages = [page for cache_set in sets for page in pages_in(cache_set, (2, 3))]
    requests = [page.request(random_offset(case.rng, page)) for page in pages]
    every_context(case, requests, [partition.group_host(page.index) for page in pages])
    hit_again(case, requests)

    # Walks held at a radix read, before they take a way, keep the first contexts busy in the second pass.
    for tags, held in (((4, 5), 0), ((6, 7), 2)):
        case.section(f"two fills at once into each set, with {held} walks held in the first contexts")
        blocking = [partition.new_page(PSIZE_4K, SHIFT_4K, va=fresh_group_va(partition, PSIZE_4K)) for _ in range(held)]
        for number, page in enumerate(blocking):
            case.hold(partition.entry_address(partition.group_gra(page.index), 4))
            case.issue(2 + number, page.request())
        case.wait(100)
        for cache_set in sets:
            pair = [page.request(random_offset(case.rng, page)) for page in pages_in(cache_set, tags)]
            for attempt in range(2):
                if attempt:
                    case.mark_reads()
                tickets = [case.issue(port, descriptor) for port, descriptor in enumerate(pair)]
                for ticket in tickets:
                    case.wait_ticket(ticket)
            case.check_reads(0)
        case.release()
        case.quiet()

    case.section("eight partitions, each partition entry read once")
    case.invalidate(invalidation(INV_ALL), settles=len(world.updates))
    case.wait_ack()
    first = [partition] + [world.partition(lpid, htsize=case.rng.choice((0, 1)), rts=case.rng.choice((1, 4)))
                           for lpid in range(2, 16, 2)]
    second = [world.partition(lpid, htsize=case.rng.choice((0, 1)), rts=case.rng.choice((1, 4)))
              for lpid in [0] + list(range(3, 16, 2))]

    def walk_each(members, rounds):
        for number, member in enumerate(members):
            page = member.new_page(PSIZE_4K, SHIFT_4K)
            case.issue(number % 4, page.request())
            case.quiet()
        for round_number in range(rounds):
            for number, member in enumerate(members):
                page = member.new_page(case.rng.choice(SIZES), SHIFT_4K)
                case.issue(number % 4, page.request(random_offset(case.rng, page)))
            case.quiet()

    for slot, member in enumerate(first):
        case.watch(slot, world.ptab_base + 16 * member.lpid)
    walk_each(first, 2)
    for slot in range(len(first)):
        case.check_ar(slot, 1)

    case.section("eight other partitions into the full partition entry cache, each read once")
    for slot, member in enumerate(second):
        case.watch(slot, world.ptab_base + 16 * member.lpid)
    walk_each(second, 2)
    for slot in range(len(second)):
        case.check_ar(slot, 1)

    case.section("four 2 MB regions with equal low region bits, each directory entry read once")
    case.invalidate(invalidation(INV_ALL), settles=len(world.updates))
    case.wait_ack()
    regional = world.partition(16, htsize=0, rts=1, table_leaf_shift=SHIFT_4K)
    table_region = regional.table_base & ~mask(SHIFT_2M)
    regions = [table_region] + [table_region ^ (flip << 26) for flip in (1, 2, 3)]
    for slot, region in enumerate(regions):
        regional.map(region, SHIFT_4K)
        case.watch(slot, regional.entry_address(region, 3))
    pieces = case.rng.sample(range(1, 512), 12)
    for number, piece in enumerate(pieces):
        region = regions[1 + number % 3]
        page = regional.new_page(PSIZE_4K, SHIFT_4K, role=0, gra=region + (piece << 12))
        case.issue(number % 4, page.request())
        case.quiet()
    for slot in range(len(regions)):
        case.check_ar(slot, 1)

    # Each of the 13 walks has two lookups left after its group read, the host translation and the fill from a
    # cached 2 MB directory entry, and no read. A sweep of another partition holds them back. With one slot a cycle
    # the 26 lookups fill cycles 0 to 25 after the sweep, and a walk's second lookup issues at least 9 cycles after
    # its first, so the second lookups, and the answers that follow them, spread over at most 16 cycles.
    case.section("thirteen walks held back by a sweep take their lookups one a cycle")
    busy = world.partition(17, htsize=0, rts=1)
    region = busy.space.allocate(SHIFT_2M, SHIFT_2M)
    walk_budget = SetBudget(case.rng)
    pages = [busy.new_page(PSIZE_4K, SHIFT_2M, role=0, index=walk_budget.index(busy), gra=region + (number << 12),
                           decoys=False) for number in range(14)]
    case.issue(0, pages[0].request())
    case.quiet()
    for page in pages[1:]:
        case.hold(busy.group_host(page.index))
    tickets = [case.issue(number % 4, page.request()) for number, page in enumerate(pages[1:])]
    case.wait(400)
    case.invalidate(invalidation(INV_PARTITION, partition.lpid))
    case.wait_inv_accept()
    case.release()
    case.check_span(tickets[0], len(tickets), 2 * len(tickets) - 10)
    case.wait_ack()
    case.quiet()

    case.credit_probe(probe)
    case.finish()
    return case


# STORM

def storm_case():
    case = Case("storm", seed=23)
    world = case.world
    parts = [
        world.partition(1, htsize=0, rts=1),
        world.partition(2, htsize=3, rts=3, table_leaf_shift=SHIFT_2M),
        world.partition(5, htsize=12, rts=5),
        world.partition(9, htsize=28, rts=9),
    ]
    pages = []
    for partition in parts:
        pages += spread_pages(case, partition, 90)

    case.start()
    probe = probe_descriptor(case)
    case.credit_probe(probe)
    case.axi(10, 40, gap=2, flags=AXI_SHUFFLE)

    case.section("walk storm")
    per_port = 170
    recent = []
    streams = [[] for _ in range(4)]
    for number in range(per_port):
        for port in range(4):
            if recent and case.rng.random() < 0.3:
                descriptor = case.rng.choice(recent[-8:])
            else:
                page = case.rng.choice(pages)
                descriptor = page.request(random_offset(case.rng, page))
            recent.append(descriptor)
            streams[port].append(descriptor)
    for number in range(per_port):
        for port in range(4):
            case.issue(port, streams[port][number])
    case.window(WINDOW_STORM_OPEN, 64)
    case.window(WINDOW_STORM_CLOSE, 4 * per_port - 192)
    case.quiet(60000)

    case.axi()
    case.credit_probe(probe)
    case.finish()
    return case


# BIST FROM APB

STUCK_FAULTS = (
    (3, 200, 77, 1),     # u_gc_data_3
    (9, 5, 63, 0),       # u_gc_tag_1
    (12, 100, 0, 1),     # u_htc_tag_2
    (14, 127, 31, 0),    # u_htc_data_0
    (21, 31, 45, 1),     # u_wc_tag_3
    (23, 0, 12, 0),      # u_wc_data_1
)


def low_page(partition, budget):
    """Page 0x10 of partition 0: its group and its guest real page have all-zero cache tags."""
    page = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, va=0x10 << 12, gra=0x7_3000)
    budget.used.add(page.index & 0x7F)
    return page


def bist_apb_case():
    case = Case("bist_apb", seed=31, ptab_size=2)
    world = case.world
    partition0 = world.partition(0, htsize=0, rts=1, table_base=0)
    partition1 = world.partition(1, htsize=1, rts=2)
    budget = SetBudget(case.rng)
    page_low = low_page(partition0, budget)
    low = page_low.request()
    pages = spread_pages(case, partition0, 12, budget) + spread_pages(case, partition1, 12, budget)
    traffic = [page.request(random_offset(case.rng, page)) for page in pages]

    case.start()
    case.section("registers")
    case.apb_read(REG_ID, 0x5054_0001)
    case.apb_read(0x030, 0, slverr=True)
    case.apb_read(0x7FC, 0, slverr=True)
    case.apb_read(REG_PTAB_SIZE, world.ptab_size, 0xF)
    case.apb_read(REG_CTRL, 1, 1)
    case.apb_write(REG_ID, 0xFFFF_FFFF)
    case.apb_read(REG_ID, 0x5054_0001)
    case.apb_read(REG_STATUS, 3, 7)
    probe = probe_descriptor(case)
    case.credit_probe(probe)

    case.section("bist with no faults")
    case.bist_apb(0, figures=True)
    case.apb_read(REG_BIST_STATUS, 1, 7)

    case.section("traffic, then bist while walks are in flight")
    for number, descriptor in enumerate([low] + traffic):
        case.issue(number % 4, descriptor)
    case.quiet()
    case.axi(20, 60)
    for number, descriptor in enumerate(traffic[:8]):
        case.issue(number % 4, descriptor)
    case.wait(10)
    for number, descriptor in enumerate(traffic):
        case.issue(number % 4, descriptor)
    case.bist_apb(0)
    case.quiet()
    case.axi()

    case.section("page 0x10 of partition 0 after bist must be read from memory")
    case.watch(0, partition0.group_host(page_low.index))
    case.issue(1, low)
    case.wait_ar(0, 1, timeout=400)
    case.quiet()

    case.section("one stuck-at fault in one macro of each kind")
    fail_mask = 0
    for macro, row, column, value in STUCK_FAULTS:
        case.fault(macro, row, column, value)
        fail_mask |= 1 << macro
    case.bist_apb(fail_mask)
    case.apb_read(REG_BIST_STATUS, 5, 7)
    case.fault_clear()
    case.bist_apb(0)

    case.section("traffic after bist")
    for number, descriptor in enumerate(traffic + [low]):
        case.issue(number % 4, descriptor)
    case.quiet()
    case.credit_probe(probe)
    case.finish()
    return case


# TAP

def tap_case():
    case = Case("tap", seed=41, ptab_size=1)
    world = case.world
    partition0 = world.partition(0, htsize=0, rts=1, table_base=0)
    budget = SetBudget(case.rng)
    page_low = low_page(partition0, budget)
    low = page_low.request()
    pages = spread_pages(case, partition0, 8, budget)
    traffic = [page.request(random_offset(case.rng, page)) for page in pages]

    case.start()
    case.section("idcode after trst_n, bypass")
    case.tap_idcode(trst=True)
    case.tap_bypass(0b1111)
    case.tap_bypass(0b0101)
    case.expect_test_mode(0)

    case.section("scans through pause, and an instruction scan of no bits, which loads IDCODE")
    case.tap_idcode(pauses=True)
    case.expect_test_mode(0)

    case.section("scan mode entry and exit")
    case.tap_scan(1)
    case.expect_test_mode(1)
    case.reset(pclk_cycles=4)
    case.tap_scan(0)
    case.expect_test_mode(0)
    case.reset(clk_cycles=16, pclk_cycles=4)
    case.program()
    for number, descriptor in enumerate([low] + traffic):
        case.issue(number % 4, descriptor)
    case.quiet()

    case.section("bist from the tap, then page 0x10 of partition 0")
    case.tap_bist(0)
    case.watch(0, partition0.group_host(page_low.index))
    case.issue(2, low)
    case.wait_ar(0, 1, timeout=400)
    case.quiet()

    case.section("apb and tap start together")
    case.tap_bist(0, together=True)
    for number, descriptor in enumerate(traffic):
        case.issue(number % 4, descriptor)
    case.quiet()
    case.tap_idcode()
    case.finish()
    return case


# INVALIDATION

PHASES = ("partition entry", "radix walk", "group beat 0", "group beat 1", "group beat 2",
          "group beat 3", "final translation", "response held")
KINDS = (INV_GUEST_PAGE, INV_HOST_PAGE, INV_PARTITION, INV_ALL)


def fresh_group_va(partition, psize):
    """A page whose primary group lies in a 4 KB piece of the table that nothing has mapped."""
    for _ in range(1000):
        va = partition.random_va(psize)
        index = partition.indices(va, psize)[0]
        if (SHIFT_4K, partition.group_gra(index) >> SHIFT_4K) not in partition.leaves:
            return va
    raise RuntimeError("table is full")


def inval_case():
    case = Case("inval", seed=53, ptab_size=6)
    world = case.world
    shared = world.partition(1, htsize=1, rts=2)
    warm_shared = shared.new_page(PSIZE_4K, SHIFT_4K)
    next_lpid = [2]

    def own_partition():
        partition = world.partition(next_lpid[0], htsize=case.rng.choice((0, 2)), rts=case.rng.choice((1, 3)))
        next_lpid[0] += 1
        return partition

    case.start()
    case.axi(6, 10)

    for kind, phase in product(KINDS, PHASES):
        case.section(f"invalidation kind {kind} during {phase}")
        fresh = phase == "partition entry" or kind == INV_PARTITION
        partition = own_partition() if fresh else shared
        warm = partition.new_page(PSIZE_4K, SHIFT_4K) if fresh else warm_shared
        psize = case.rng.choice(SIZES)
        leaf = SHIFT_4K if phase in ("radix walk", "final translation") else case.rng.choice((SHIFT_4K, SHIFT_2M))
        page = partition.new_page(psize, leaf, role=0, va=fresh_group_va(partition, psize))
        offset = random_offset(case.rng, page)
        descriptor = page.request(offset)
        group_host = partition.group_host(page.index)
        piece = page.gra | (offset & mask(page.shift))

        if phase != "partition entry":
            case.issue(3, warm.request())
            case.quiet()

        hold_address, beat = None, 0
        if phase == "partition entry":
            hold_address = world.ptab_base + 16 * partition.lpid
        elif phase == "radix walk":
            hold_address = partition.entry_address(partition.group_gra(page.index), 4)
        elif phase.startswith("group beat"):
            hold_address, beat = group_host, int(phase[-1])
        elif phase == "final translation":
            hold_address = partition.entry_address(piece, 4)

        if hold_address is not None:
            case.hold(hold_address, beat)
            case.watch(0, hold_address)
        else:
            case.rsp_ready(1 << 0, READY_LOW)
        case.issue(0, descriptor)
        if hold_address is not None:
            case.wait_ar(0)
            if beat:
                case.wait_beat(0, beat)
        else:
            case.wait(120)

        if kind == INV_HOST_PAGE:
            epoch, _ = remap_leaf(case, page, offset)
        elif kind == INV_PARTITION:
            shadow = Partition(world, partition.lpid, partition.htsize, partition.rts, SHIFT_4K, write_entry=False)
            shadow_page = shadow.new_page(psize, leaf, role=0, va=page.va)
            shadow_page.request(offset)
            epoch = case.update(lambda: world.write(world.ptab_base + 16 * partition.lpid, 16, shadow.entry.pack()))
            world.partitions[partition.lpid] = shadow
        else:
            epoch = move(case, page)
            page.request(offset)
        case.invalidate(page_command(page, kind, offset), settles=epoch)
        case.wait_inv_accept()
        case.wait(4)
        if hold_address is not None:
            case.release(hold_address)
        else:
            case.wait(30)
            case.rsp_ready(1 << 0, READY_HIGH)
        case.wait_ack()
        case.issue(1, descriptor)
        case.quiet()

    case.section("back-to-back invalidations while walks are in flight")
    partition = shared
    pages = [partition.new_page(case.rng.choice(SIZES), SHIFT_4K) for _ in range(4)]
    descriptors = [page.request(random_offset(case.rng, page)) for page in pages]
    case.axi(20, 40, flags=AXI_SHUFFLE)
    for port, descriptor in enumerate(descriptors):
        case.issue(port, descriptor)
    case.wait(25)
    epochs = []
    for number, page in enumerate(pages):
        if number == 1:
            epoch, _ = remap_leaf(case, page)
        else:
            epoch = move(case, page)
        epochs.append(epoch)
    for number, page in enumerate(pages):
        kind = (INV_GUEST_PAGE, INV_HOST_PAGE, INV_GUEST_PAGE, INV_ALL)[number]
        case.invalidate(page_command(page, kind), settles=epochs[number])
    case.wait_ack()
    for port, page in enumerate(pages):
        case.issue((port + 1) % 4, page.request())
        case.issue((port + 2) % 4, descriptors[port])
    case.quiet()
    case.axi(6, 10)

    case.section("requests on each cycle around acceptance, response held")
    for offset in range(-6, 9):
        friend = partition.new_page(PSIZE_4K, SHIFT_4K)
        page = partition.new_page(case.rng.choice(SIZES), SHIFT_4K, role=0, index=friend.index, decoys=False)
        descriptor = page.request(random_offset(case.rng, page))
        case.issue(2, friend.request())
        case.quiet()
        epoch = move(case, page)
        lpid, va, psize = world.descriptors[descriptor]
        page.request(va)
        case.rsp_ready(1 << 1, READY_LOW)
        command = page_command(page, INV_GUEST_PAGE, va)
        if offset < 0:
            case.issue(1, descriptor)
            case.wait(-offset)
            case.invalidate(command, settles=epoch)
        else:
            case.invalidate(command, settles=epoch)
            case.wait(offset)
            case.issue(1, descriptor)
        case.wait(40)
        case.rsp_ready(1 << 1, READY_HIGH)
        case.wait_ack()
        case.issue(3, descriptor)
        case.quiet()

    # The reads stay held past the acknowledgement, so a context that kept its data would answer late and stale.
    budget = SetBudget(case.rng)
    for lpid in (0x2A, 0x15):
        case.section(f"a partition invalidation of partition {lpid} with a group read outstanding in every context")
        partition = world.partition(lpid, htsize=1, rts=2)
        warm = partition.new_page(PSIZE_4K, SHIFT_4K, index=budget.index(partition))
        case.issue(0, warm.request())
        case.quiet()
        pages = [partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(partition)) for _ in range(BURST)]
        requests = [page.request() for page in pages]
        for page in pages:
            case.hold(partition.group_host(page.index))
        for number, descriptor in enumerate(requests):
            case.issue(number % 4, descriptor)
        case.wait(400)
        shadow = Partition(world, lpid, partition.htsize, partition.rts, SHIFT_4K, write_entry=False)
        for page in pages:
            shadow.new_page(PSIZE_4K, SHIFT_4K, role=0, va=page.va).request()
        epoch = case.update(lambda: world.write(world.ptab_base + 16 * lpid, 16, shadow.entry.pack()))
        world.partitions[lpid] = shadow
        case.invalidate(invalidation(INV_PARTITION, lpid), settles=epoch)
        case.wait_ack()
        case.release()
        case.quiet()

    case.finish()
    return case


# RESETS

def reset_case():
    case = Case("reset", seed=61, ptab_base=0, ptab_size=3)
    world = case.world
    partition0 = world.partition(0, htsize=0, rts=1)
    partition2 = world.partition(2, htsize=1, rts=2)
    budget = SetBudget(case.rng)
    pages0 = spread_pages(case, partition0, 16)
    pages2 = spread_pages(case, partition2, 16)

    def traffic(pages, count):
        for number in range(count):
            page = case.rng.choice(pages)
            case.issue(number % 4, page.request(random_offset(case.rng, page)))

    case.section("all resets from the start, released at different times")
    case.start(clk_cycles=23, pclk_cycles=7, trst_ps=13000)
    probe = probe_descriptor(case)
    case.credit_probe(probe)
    case.axi(8, 30, flags=AXI_SHUFFLE)

    case.section("rst_n alone in mid-traffic")
    traffic(pages0 + pages2, 48)
    case.wait(70)
    case.reset(clk_cycles=16)
    case.quiet()

    case.section("presetn alone in mid-traffic")
    traffic(pages0, 48)
    case.wait(60)
    case.reset(pclk_cycles=4)
    case.apb_read(REG_CTRL, 0)
    case.apb_read(REG_PTAB_SIZE, 0)
    case.apb_read(REG_PTAB_BASE_LO, 0)
    case.apb_read(REG_ERR_STATUS, 0)
    case.apb_read(REG_ID, 0x5054_0001)
    case.apb_poll(REG_STATUS, 0, 2)
    case.wait(40)
    case.program()
    case.quiet()

    case.section("trst_n alone in mid-traffic")
    traffic(pages0 + pages2, 24)
    case.tap_idcode(trst=True, pulse_in_shift=True)
    case.quiet()

    case.section("all resets together in mid-traffic")
    traffic(pages0, 32)
    case.wait(50)
    case.reset(clk_cycles=16, pclk_cycles=4, trst_ps=1000)
    case.program()
    case.quiet()
    case.tap_idcode()

    case.section("rst_n in each cycle of the enable crossing")
    for offset in range(6):
        case.apb_write(REG_CTRL, 0)
        case.apb_poll(REG_STATUS, 0, 2)
        page = case.rng.choice(pages2)
        ticket = case.issue(offset % 4, page.request(random_offset(case.rng, page)))
        case.apb_write(REG_CTRL, 1)
        case.wait(offset)
        case.reset(clk_cycles=16)
        case.wait_ticket(ticket)
        case.quiet()

    case.section("rst_n in each cycle of the bist start crossing")
    for offset in range(4):
        case.apb_write(REG_BIST_CTRL, 1)
        case.wait(offset)
        page = case.rng.choice(pages2)
        case.issue(offset % 4, page.request(random_offset(case.rng, page)))
        case.reset(clk_cycles=16, ready_check=False)
        case.apb_poll(REG_BIST_STATUS, 0, 2, timeout=4000)
        case.apb_poll(REG_STATUS, 0, 4, timeout=4000)
        case.quiet()
        traffic(pages2, 8)
        case.quiet()

    case.section("rst_n at each beat of a group fetch")
    case.axi(6, 6, gap=3)
    for beat in range(4):
        budget.clear()
        victim = partition2.new_page(PSIZE_4K, SHIFT_4K, va=fresh_group_va(partition2, PSIZE_4K))
        address = partition2.group_host(victim.index)
        other = partition2.new_page(PSIZE_4K, SHIFT_4K)
        case.hold(address, beat)
        case.watch(0, address)
        case.issue(0, victim.request())
        case.wait_ar(0)
        if beat:
            case.wait_beat(0, beat)
        if beat == 2:
            case.ack_ready(READY_LOW)
            case.invalidate(invalidation(INV_ALL), settles=len(world.updates))
            case.wait_inv_accept()
        case.issue(1, other.request())
        case.reset(clk_cycles=16)
        case.release()
        case.ack_ready(READY_HIGH)
        case.quiet()
        case.issue(2, victim.request())
        case.quiet()

    case.axi()
    case.credit_probe(probe)
    case.finish()
    return case


# ERRORS

def errors_case():
    case = Case("errors", seed=71, ptab_size=5)
    world = case.world
    checks = []
    lpids = iter([2, 4] + list(range(6, 32)))

    # Partition entries share 32-byte lines in pairs, so the two whose entry reads fail have no neighbour.
    def fresh(htsize=0, rts=1, table_leaf_shift=SHIFT_2M):
        return world.partition(next(lpids), htsize=htsize, rts=rts, table_leaf_shift=table_leaf_shift)

    def expect(descriptor, title):
        checks.append((descriptor, title))

    def primary_page(partition, psize=PSIZE_4K, leaf=SHIFT_4K):
        return partition.new_page(psize, leaf, role=0)

    # partition entry read errors
    for resp in (RESP_SLVERR, RESP_DECERR):
        partition = fresh()
        page = primary_page(partition)
        world.set_error(world.ptab_base + 16 * partition.lpid, resp)
        expect(page.request(), f"response {resp} on the partition entry")

    # radix reads for the group address
    for resp, level in ((RESP_SLVERR, 2), (RESP_DECERR, 4), (RESP_SLVERR, 1)):
        partition = fresh(table_leaf_shift=SHIFT_4K)
        page = primary_page(partition)
        world.set_error(partition.entry_address(partition.group_gra(page.index), level), resp)
        expect(page.request(), f"response {resp} on a level {level} entry of the group address")

    # group reads
    for resp, beat, role in ((RESP_SLVERR, 0, 0), (RESP_DECERR, 3, 0), (RESP_SLVERR, 1, 1), (RESP_DECERR, 2, 1)):
        partition = fresh()
        page = partition.new_page(PSIZE_4K, SHIFT_4K, role=role)
        world.set_error(partition.group_host(page.index) + 32 * beat, resp)
        expect(page.request(), f"response {resp} on beat {beat} of the {('primary', 'secondary')[role]} group")

    # radix reads for the matched guest page
    for resp, level in ((RESP_SLVERR, 4), (RESP_DECERR, 3)):
        partition = fresh()
        page = primary_page(partition)
        descriptor = page.request()
        world.set_error(partition.entry_address(page.gra, level), resp)
        expect(descriptor, f"response {resp} on a level {level} entry of the guest page")

    # partition entry fields
    for title, change in (("V = 0", {"valid": 0}), ("HTSIZE 29", {"htsize": 29}), ("RTS 0", {"rts": 0}),
                          ("RTS 14", {"rts": 14})):
        partition = fresh()
        page = primary_page(partition)
        descriptor = page.request()
        world.write(world.ptab_base + 16 * partition.lpid, 16, partition.entry._replace(**change).pack())
        expect(descriptor, f"partition entry with {title}")
    expect(world.descriptor(32, case.rng.getrandbits(66) << 12, PSIZE_4K), "lpid 32 with 32 entries")
    expect(world.descriptor(4095, case.rng.getrandbits(66) << 12, PSIZE_64K), "lpid 4095")
    expect(world.descriptor(1, case.rng.getrandbits(66) << 12, PSIZE_RESERVED), "reserved page size")

    # host entries on the way to a group
    def both_groups(partition, page):
        primary, secondary = partition.indices(page.va, page.psize)
        return [partition.group_gra(primary), partition.group_gra(secondary)]

    partition = fresh(table_leaf_shift=SHIFT_4K)
    page = primary_page(partition)
    for gra in both_groups(partition, page):
        partition.group_host((gra - partition.group_gra(0)) // 128)
        world.write(partition.entry_address(gra, 1), 8, radix_entry(0, 0, 0))
    expect(page.request(), "invalid level 1 entry on the group path")

    partition = fresh(table_leaf_shift=SHIFT_4K)
    page = primary_page(partition)
    for gra in both_groups(partition, page):
        partition.group_host((gra - partition.group_gra(0)) // 128)
        world.write(partition.entry_address(gra, 1), 8, radix_entry(1, 1, 0x40000000, 7))
    expect(page.request(), "leaf at level 1 on the group path")

    partition = fresh(table_leaf_shift=SHIFT_4K)
    page = primary_page(partition)
    for gra in both_groups(partition, page):
        partition.group_host((gra - partition.group_gra(0)) // 128)
        world.write(partition.entry_address(gra, 2), 8, radix_entry(0, 0, 0))
    expect(page.request(), "invalid level 2 entry on the group path")

    partition = fresh(table_leaf_shift=SHIFT_4K)
    page = primary_page(partition)
    for gra in both_groups(partition, page):
        partition.group_host((gra - partition.group_gra(0)) // 128)
        address = partition.entry_address(gra, 4)
        world.write(address, 8, radix_entry(0, 1, 0))
    expect(page.request(), "invalid 4 KB leaves of both groups")

    partition = fresh(table_leaf_shift=SHIFT_4K)
    page = primary_page(partition)
    for gra in both_groups(partition, page):
        partition.group_host((gra - partition.group_gra(0)) // 128)
        address = partition.entry_address(gra, 4)
        world.write(address, 8, radix_entry(1, 0, partition.world.host.allocate(12, 12)))
    expect(page.request(), "level 4 entries without L on the group path")

    partition = fresh(table_leaf_shift=SHIFT_2M)
    page = primary_page(partition)
    table_gra = partition.group_gra(page.index)
    frame, _ = partition.leaves[(SHIFT_2M, table_gra >> SHIFT_2M)]
    partition.set_leaf(table_gra, SHIFT_2M, frame, 0b110)
    expect(page.request(), "2 MB leaf of the table without read permission")

    partition = fresh(rts=1)
    page = primary_page(partition)
    descriptor = page.request()
    world.write(world.ptab_base + 16 * partition.lpid, 16,
                partition.entry._replace(table_base=partition.table_base | (1 << 45)).pack())
    expect(descriptor, "hashed table outside the partition")

    # host entries on the way to the guest page
    partition = fresh()
    page = primary_page(partition)
    descriptor = page.request()
    world.write(partition.entry_address(page.gra, 3), 8, radix_entry(0, 0, 0))
    expect(descriptor, "invalid level 3 entry of the guest page")

    partition = fresh()
    page = primary_page(partition)
    descriptor = page.request()
    world.write(partition.entry_address(page.gra, 4), 8, radix_entry(0, 1, 0x1000, 7))
    expect(descriptor, "invalid leaf of the guest page")

    partition = fresh()
    page = primary_page(partition)
    descriptor = page.request()
    world.write(partition.entry_address(page.gra, 4), 8, radix_entry(1, 0, 0x1000, 7))
    expect(descriptor, "level 4 entry of the guest page without L")

    partition = fresh(rts=1)
    page = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, decoys=False, write=False)
    page.entry = page.entry._replace(grpn=page.entry.grpn | (1 << 30))
    partition.write_entry(page.index, page.slot, page.entry.pack())
    expect(world.descriptor(partition.lpid, page.va, page.psize), "guest page outside the partition")

    # no match
    partition = fresh()
    page = primary_page(partition)
    page.request()
    other = partition.random_va(PSIZE_64K, index=page.index)
    expect(world.descriptor(partition.lpid, other, PSIZE_64K), "no match in either group")

    case.start()
    probe = probe_descriptor(case)
    case.credit_probe(probe)
    case.wait(400)
    case.apb_write(REG_ERR_STATUS, 3)
    case.apb_read(REG_ERR_STATUS, 0)
    case.axi(4, 12)

    for number, (descriptor, title) in enumerate(checks):
        case.section(title)
        ticket = case.issue(number % 4, descriptor)
        case.wait_ticket(ticket)
        case.wait(60)
        case.err_check(ticket)

    case.section("a second fault while one is held")
    first = case.issue(1, checks[0][0])
    case.wait_ticket(first)
    second = case.issue(2, checks[5][0])
    case.wait_ticket(second)
    case.wait(60)
    case.err_check(first, lost=True)

    # Partition entries 0 and 1 share a line that no error touches, and so does entry 31 with 30.
    queued = world.partition(0, htsize=0, rts=1)
    good = [queued.new_page(PSIZE_4K, SHIFT_4K).request() for _ in range(3)]
    for number, descriptor in enumerate(good):
        case.issue(number % 4, descriptor)
    case.quiet()
    for port in range(4):
        for position in range(4):
            case.section(f"error log with four responses queued on port {port}, fault at position {position}")
            lpid = case.rng.randrange(1, 4096)
            faulty = world.descriptor(lpid, case.rng.getrandbits(66) << 12, PSIZE_RESERVED)
            case.rsp_ready(1 << port, READY_LOW)
            tickets = []
            for number in range(4):
                tickets.append(case.issue(port, faulty if number == position else good[(number + port) % 3]))
            case.wait(40)
            case.rsp_ready(1 << port, READY_HIGH)
            case.wait_ticket(tickets[position])
            case.quiet()
            case.wait(60)
            case.err_check(tickets[position])

    case.section("an error on beat 0, 1 or 2 of a group read in every context")
    budget = SetBudget(case.rng)
    faulting = world.partition(1, htsize=1, rts=7)
    requests, holds = [], []
    for number in range(BURST):
        page = faulting.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(faulting))
        address = faulting.group_host(page.index)
        world.set_error(address + 32 * (number % 3), (RESP_SLVERR, RESP_DECERR)[number % 2])
        requests.append(page.request())
        holds.append(address)
    every_context(case, requests, holds)

    case.section("a level 4 entry of the guest page with V = 1 and L = 0 in every context")
    requests, holds = [], []
    for number in range(BURST):
        page = faulting.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(faulting))
        requests.append(page.request())
        world.write(faulting.entry_address(page.gra, 4), 8, radix_entry(1, 0, 0x1000, 7))
        holds.append(faulting.group_host(page.index))
    every_context(case, requests, holds)

    case.section("good walks in every context after the faults, root index bits of RTS 13, then hits")
    assert 31 not in world.partitions
    wide = world.partition(31, htsize=2, rts=13)
    requests, holds = [], []
    top_slots = case.rng.sample(range(512), BURST)
    for number in range(BURST):
        gra = None
        if number % 2:
            slot = (0x1FFF << 9) | top_slots[number]
            wide.space.slots_1g[slot] = "directory"
            gra = (slot << SHIFT_1G) | (case.rng.getrandbits(18) << SHIFT_4K)
        page = wide.new_page(PSIZE_4K if gra else case.rng.choice(SIZES),
                             SHIFT_4K if gra else case.rng.choice((SHIFT_4K, SHIFT_2M, SHIFT_1G)), role=0,
                             index=budget.index(wide), gra=gra)
        requests.append(page.request(random_offset(case.rng, page)))
        holds.append(wide.group_host(page.index))
    every_context(case, requests, holds)
    hit_again(case, requests)

    # A context that keeps a no match for another pass stays live, so the idle bit shows one that never frees.
    case.section("no match in every context, then STATUS shows the walker idle")
    requests, holds = [], []
    for number in range(BURST):
        index = budget.index(faulting)
        faulting.group_host(~index & mask(11 + faulting.htsize))
        requests.append(world.descriptor(faulting.lpid, faulting.random_va(PSIZE_4K, index=index), PSIZE_4K))
        holds.append(faulting.group_host(index))
    every_context(case, requests, holds)
    case.apb_poll(REG_STATUS, 3, 3)

    case.section("host faults of the guest page and translations answered in one burst")
    budget.clear()
    requests, holds = [], []
    for number in range(BURST):
        page = faulting.new_page(PSIZE_4K, SHIFT_4K, role=0, index=budget.index(faulting))
        requests.append(page.request())
        if number % 2:
            world.write(faulting.entry_address(page.gra, 4), 8, radix_entry(1, 0, 0x1000, 7))
        holds.append(faulting.group_host(page.index))
    case.axi(4, 12, gap=1, flags=AXI_SHUFFLE)
    every_context(case, requests, holds)
    case.axi(4, 12)

    case.credit_probe(probe)
    case.apb_write(REG_ERR_STATUS, 3)
    case.finish()
    return case


# BACKPRESSURE

def backpressure_case():
    case = Case("backpressure", seed=83)
    world = case.world
    partition1 = world.partition(1, htsize=0, rts=1)
    partition3 = world.partition(3, htsize=4, rts=4)
    pages = spread_pages(case, partition1, 30) + spread_pages(case, partition3, 30)

    case.start()
    probe = probe_descriptor(case)
    case.credit_probe(probe)

    case.section("stalls on every channel")
    case.axi(5, 120, gap=6, flags=AXI_STALL_AR | AXI_SHUFFLE | AXI_EXOKAY)
    case.rsp_ready((1 << 1) | (1 << 3), READY_RANDOM)
    case.rsp_ready(1 << 2, READY_LOW)
    for number in range(300):
        page = case.rng.choice(pages)
        case.issue(number % 4, page.request(random_offset(case.rng, page)))
    case.wait(400)
    case.rsp_ready(1 << 2, READY_HIGH)
    case.wait(300)

    case.section("invalidations with inv_ack_ready low")
    case.ack_ready(READY_LOW)
    moved = pages[3]
    epoch = move(case, moved)
    case.invalidate(page_command(moved, INV_GUEST_PAGE), settles=epoch)
    case.wait(150)
    case.ack_ready(READY_RANDOM)
    remapped = pages[40]
    epoch, _ = remap_leaf(case, remapped)
    case.invalidate(page_command(remapped, INV_PARTITION), settles=epoch)
    case.wait_ack()
    for number in range(40):
        page = case.rng.choice(pages)
        case.issue(number % 4, page.request(random_offset(case.rng, page)))
    case.issue(0, moved.request())
    case.issue(1, remapped.request())
    case.quiet(60000)

    case.rsp_ready(ALL_PORTS, READY_HIGH)
    case.ack_ready(READY_HIGH)
    case.axi()
    case.credit_probe(probe)
    case.finish()
    return case


# DESIGN REVIEW ROWS

OUTCOMES = ("tag miss", "no match", "match")

# PROTOCOL MODEL TRACES

# Each trace takes a partition of its own, whose entry is read once before the trace starts.
def trace_partition(case, lpid, warm=True):
    world = case.world
    if lpid in world.partitions:
        return world.partitions[lpid]
    partition = world.partition(lpid, htsize=0, rts=1)
    if warm:
        case.issue(0, partition.new_page(PSIZE_4K, SHIFT_4K).request())
        case.quiet()
    return partition


def partner(partition, index):
    return ~index & mask(11 + partition.htsize)


def cached_page(case, partition, port=3):
    page = partition.new_page(PSIZE_4K, SHIFT_4K)
    request = page.request()
    case.issue(port, request)
    case.quiet()
    return page, request


def trace_no_late_reread(case):
    case.section("trace messages NO_LATE_REREAD: a request merges after the walk read its groups, "
                 "and the entry was added in between")
    partition = trace_partition(case, 18)
    index = SetBudget(case.rng).index(partition)
    va = partition.random_va(PSIZE_4K, index=index)
    page = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, va=va, decoys=False, write=False)
    descriptor = page.request()
    secondary = partition.group_host(partner(partition, index))
    case.hold(secondary, 3)
    case.watch(0, secondary)
    case.issue(1, descriptor)
    case.wait_beat(0, 3)
    case.update(lambda: partition.write_entry(page.index, page.slot, page.entry.pack()), immediate=True)
    case.issue(0, descriptor)
    case.wait(30)
    case.release(secondary)
    case.quiet()
    case.issue(2, descriptor)
    case.quiet()


def trace_no_accept_restart(case):
    case.section("trace messages NO_ACCEPT_RESTART: a page invalidated between the beats of a read for another page")
    partition = trace_partition(case, 19)
    index = SetBudget(case.rng).index(partition)
    page_a = partition.new_page(PSIZE_4K, SHIFT_4K, index=index, slot=0, decoys=False)
    page_b = partition.new_page(PSIZE_4K, SHIFT_4K, index=index, slot=3, decoys=False)
    a_request, b_request = page_a.request(), page_b.request()
    address = partition.group_host(index)
    case.hold(address, 1)
    case.watch(0, address)
    case.issue(1, a_request)
    case.wait_beat(0, 1)
    epoch = move(case, page_b)
    page_b.request()
    case.invalidate(page_command(page_b, INV_GUEST_PAGE), settles=epoch)
    case.wait_inv_accept()
    case.wait(4)
    case.release(address)
    case.wait_ack()
    case.issue(0, b_request)
    case.quiet()


def trace_no_pate_sweep(case):
    case.section("trace messages NO_PATE_SWEEP: a cached page invalidated after its partition entry was evicted")
    partition = trace_partition(case, 20)
    page, request = cached_page(case, partition, port=1)
    for lpid in range(7, 15):
        other = case.world.partitions[lpid]
        case.issue(lpid % 4, other.new_page(PSIZE_4K, SHIFT_4K).request())
        case.quiet()
    epoch = move(case, page)
    page.request()
    case.invalidate(page_command(page, INV_GUEST_PAGE), settles=epoch)
    case.wait_ack()
    case.issue(2, request)
    case.quiet()


def trace_skip_known_groups(case):
    case.section("trace messages SKIP_KNOWN_GROUPS: an entry added to a group cached without it")
    partition = trace_partition(case, 21)
    index = SetBudget(case.rng).index(partition)
    page_a = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=index, decoys=False)
    case.issue(1, page_a.request())
    case.quiet()
    va = partition.random_va(PSIZE_4K, index=index, role=1)
    page_b = partition.new_page(PSIZE_4K, SHIFT_4K, role=1, va=va, decoys=False, write=False)
    descriptor = page_b.request()
    case.update(lambda: partition.write_entry(page_b.index, page_b.slot, page_b.entry.pack()), immediate=True)
    case.issue(0, descriptor)
    case.quiet()
    case.issue(2, descriptor)
    case.quiet()


def trace_no_way_reserve(case):
    case.section("trace messages NO_WAY_RESERVE: two contexts fetch one group with their beats interleaved")
    partition = trace_partition(case, 22)
    index = SetBudget(case.rng).index(partition)
    page_a = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=index, decoys=False)
    page_b = partition.new_page(PSIZE_4K, SHIFT_4K, role=1, index=index, decoys=False)
    requests = [page_a.request(), page_b.request()]
    address = partition.group_host(index)
    case.axi(6, 12, gap=2, flags=AXI_SHUFFLE)
    case.hold(address, 1)
    case.watch(0, address)
    case.issue(0, requests[1])
    case.wait(20)
    case.issue(1, requests[0])
    case.wait_ar(0, 2)
    case.wait_beat(0, 2)
    case.release(address)
    case.quiet()
    case.axi()
    case.mark_reads()
    case.issue_together([(2, requests[0]), (3, requests[1])])
    case.quiet()
    case.check_reads(0)


def trace_ack_before_drain_messages(case):
    case.section("trace messages ACK_BEFORE_DRAIN: an invalidation while the core holds the walk's response")
    partition = trace_partition(case, 23)
    page = partition.new_page(PSIZE_4K, SHIFT_4K)
    request = page.request()
    case.rsp_ready(1 << 1, READY_LOW)
    case.issue(1, request)
    case.wait(300)
    epoch = move(case, page)
    page.request()
    case.invalidate(page_command(page, INV_GUEST_PAGE), settles=epoch)
    case.wait(60)
    case.rsp_ready(1 << 1, READY_HIGH)
    case.wait_ack()
    case.issue(2, request)
    case.quiet()


def trace_early_reissue(case):
    case.section("trace messages EARLY_REISSUE: an invalidation accepted with a group read outstanding")
    partition = trace_partition(case, 24)
    page = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, va=fresh_group_va(partition, PSIZE_4K))
    request = page.request()
    address = partition.group_host(page.index)
    case.hold(address)
    case.watch(0, address)
    case.issue(1, request)
    case.wait_ar(0)
    epoch = move(case, page)
    page.request()
    case.invalidate(page_command(page, INV_GUEST_PAGE), settles=epoch)
    case.wait_inv_accept()
    case.wait(40)
    case.check_ar(0, 1)
    case.release(address)
    case.wait_ack()
    case.quiet()
    case.check_ar(0, 2)


def trace_ready_at_drain(case):
    case.section("trace messages READY_AT_DRAIN: back-to-back invalidations with a response held by the core")
    partition = trace_partition(case, 25)
    page, request = cached_page(case, partition, port=1)
    case.rsp_ready(1 << 1, READY_LOW)
    case.issue(1, request)
    case.wait(20)
    for _ in range(2):
        epoch = move(case, page)
        page.request()
        case.invalidate(page_command(page, INV_GUEST_PAGE), settles=epoch)
    case.wait(60)
    case.rsp_ready(1 << 1, READY_HIGH)
    case.wait_ack()
    case.issue(2, request)
    case.quiet()


def trace_restart_drops_merged(case):
    case.section("trace messages RESTART_DROPS_MERGED: a guest-page invalidation without the partition entry, "
                 "two requesters merged on a context of another page")
    world = case.world
    partition = trace_partition(case, 26, warm=False)
    page_a = partition.new_page(PSIZE_4K, SHIFT_4K)
    page_b = partition.new_page(PSIZE_4K, SHIFT_4K)
    a_request, b_request = page_a.request(), page_b.request()
    address = world.ptab_base + 16 * partition.lpid
    case.hold(address)
    case.watch(0, address)
    case.issue(0, b_request)
    case.wait_ar(0)
    case.issue(1, b_request)
    case.wait(20)
    epoch = move(case, page_a)
    page_a.request()
    case.invalidate(page_command(page_a, INV_GUEST_PAGE), settles=epoch)
    case.wait_inv_accept()
    case.wait(4)
    case.release(address)
    case.wait_ack()
    case.quiet()
    case.issue(2, a_request)
    case.quiet()


def trace_hold_restart(case):
    case.section("trace messages HOLD_RESTART: a partition invalidation while two merged requesters wait "
                 "for their context's first read")
    partition = trace_partition(case, 28)
    case.axi(4, 4, flags=AXI_STALL_AR)
    for delay in range(4, 28, 2):
        page = partition.new_page(PSIZE_4K, SHIFT_4K)
        request = page.request()
        case.issue_together([(1, request), (0, request)])
        case.wait(delay)
        epoch = move(case, page)
        page.request()
        case.invalidate(invalidation(INV_PARTITION, partition.lpid), settles=epoch)
        case.wait_ack()
        case.quiet()
    case.axi()


def trace_no_squash(case):
    case.section("trace pipeline NO_SQUASH: a primary hit with a host translation cache miss, one walk, one response")
    partition = trace_partition(case, 29)
    index = SetBudget(case.rng).index(partition)
    first = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=index)
    seconds = [partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=index) for _ in range(2)]
    case.issue(1, first.request())
    case.quiet()
    case.watch(0, partition.group_host(index))
    case.watch(1, partition.group_host(partner(partition, index)))
    case.issue(0, seconds[0].request())
    case.quiet()
    case.issue_together([(2, seconds[1].request()), (3, seconds[1].request())])
    case.quiet()
    case.check_ar(0, 0)
    case.check_ar(1, 0)


def trace_stale_merge_vector(case):
    case.section("trace pipeline STALE_MERGE_VECTOR: two requests for one cold page two cycles apart, one walk")
    partition = trace_partition(case, 29)
    page = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, va=fresh_group_va(partition, PSIZE_4K))
    request = page.request()
    case.watch(0, partition.group_host(page.index))
    case.issue(1, request)
    case.wait(2)
    case.issue(0, request)
    case.quiet()
    case.check_ar(0, 1)


def trace_answer_before_merge(case):
    case.section("trace pipeline ANSWER_BEFORE_MERGE: a second request swept around the answer of a walk "
                 "with a translation, with no match and with a bus error")
    world = case.world
    partition = trace_partition(case, 30)
    first_index = SetBudget(case.rng).index(partition) & ~0x1F
    pieces = {"translation": first_index, "no match": first_index + 16,
              "bus error": (first_index + 32) & mask(11 + partition.htsize)}
    for outcome, start in pieces.items():
        descriptors = []
        for index in range(start, start + 16):
            partition.group_host(partner(partition, index))
            if outcome == "translation":
                descriptors.append(partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=index, decoys=False).request())
                continue
            if outcome == "bus error":
                world.set_error(partition.group_host(index) + 32, RESP_SLVERR)
            descriptors.append(world.descriptor(partition.lpid, partition.random_va(PSIZE_4K, index=index), PSIZE_4K))
        for descriptor in descriptors[:2]:
            calibration = case.issue(0, descriptor)
            case.quiet()
        for offset, descriptor in zip(range(-12, 2), descriptors[2:]):
            ticket = case.issue(0, descriptor)
            case.wait_relative(ticket, calibration, offset)
            case.issue(1, descriptor)
            case.quiet()


def trace_no_allocation_match(case):
    case.section("trace pipeline NO_ALLOCATION_MATCH: requests on each cycle around acceptance, "
                 "with the host translation missing and its read held past the acknowledgement")
    partition = trace_partition(case, 31)
    budget = SetBudget(case.rng)
    for offset in range(-3, 4):
        index = budget.index(partition)
        page_a = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=index, decoys=False)
        page_b = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=index, decoys=False)
        b_request = page_b.request()
        case.issue(1, page_a.request())
        case.quiet()
        leaf = partition.entry_address(page_b.gra, 4)
        case.hold(leaf)
        epoch = move(case, page_b)
        page_b.request()
        command = page_command(page_b, INV_GUEST_PAGE)
        if offset < 0:
            case.issue(0, b_request)
            case.wait(-offset)
            case.invalidate(command, settles=epoch)
        else:
            case.invalidate(command, settles=epoch)
            case.wait(offset)
            case.issue(0, b_request)
        case.wait_ack()
        case.wait(10)
        case.release(leaf)
        case.quiet()
        case.issue(2, b_request)
        case.quiet()


def trace_ack_at_sweep_issue(case):
    case.section("trace pipeline ACK_AT_SWEEP_ISSUE: a request for an invalidated page in the cycle after the "
                 "acknowledgement")
    partition = trace_partition(case, 31)
    page, request = cached_page(case, partition, port=1)
    epoch = move(case, page)
    page.request()
    case.invalidate(page_command(page, INV_GUEST_PAGE), settles=epoch)
    case.wait_ack()
    case.issue(0, request)
    case.quiet()


def trace_ack_before_drain_pipeline(case):
    case.section("trace pipeline ACK_BEFORE_DRAIN: a hit queued just before acceptance, rsp_ready low past the sweep")
    partition = trace_partition(case, 0)
    for delay in range(2, 14, 2):
        page, request = cached_page(case, partition, port=1)
        case.rsp_ready(1 << 1, READY_LOW)
        case.issue(1, request)
        case.wait(delay)
        epoch = move(case, page)
        page.request()
        case.invalidate(page_command(page, INV_GUEST_PAGE), settles=epoch)
        case.wait(40)
        case.rsp_ready(1 << 1, READY_HIGH)
        case.wait_ack()
        case.issue(2, request)
        case.quiet()


def trace_ready_at_sweep_end(case):
    case.section("trace pipeline READY_AT_SWEEP_END: back-to-back invalidations on an idle walker")
    partition = trace_partition(case, 0)
    page, request = cached_page(case, partition, port=1)
    for _ in range(2):
        epoch = move(case, page)
        page.request()
        case.invalidate(page_command(page, INV_GUEST_PAGE), settles=epoch)
    case.wait_ack()
    case.issue(0, request)
    case.quiet()


def trace_no_context_reserve(case):
    case.section("trace pipeline NO_CONTEXT_RESERVE: one free context and two consecutive misses")
    partition = trace_partition(case, 0)
    held = [partition.new_page(PSIZE_4K, SHIFT_4K, va=fresh_group_va(partition, PSIZE_4K)) for _ in range(12)]
    misses = [partition.new_page(PSIZE_4K, SHIFT_4K).request() for _ in range(2)]
    for page in held:
        case.hold(partition.group_host(page.index))
    for number, page in enumerate(held):
        case.issue(number % 4, page.request())
    case.wait(300)
    case.issue_together([(0, misses[0]), (1, misses[1])])
    case.wait(200)
    case.release()
    case.quiet()


def trace_reservation_leak(case):
    case.section("trace pipeline RESERVATION_LEAK: the credit check after a run of hits from two ports")
    partition = trace_partition(case, 0)
    _, request = cached_page(case, partition)
    for _ in range(24):
        case.issue_together([(0, request), (1, request)])
    case.quiet()
    case.credit_probe(probe_descriptor(case))


# Counterexample traces of the protocol models, each a function of the case.
TRACES = [
    trace_no_late_reread, trace_no_accept_restart, trace_no_pate_sweep, trace_skip_known_groups,
    trace_no_way_reserve, trace_ack_before_drain_messages, trace_early_reissue, trace_ready_at_drain,
    trace_restart_drops_merged, trace_hold_restart, trace_no_squash, trace_stale_merge_vector,
    trace_answer_before_merge, trace_no_allocation_match, trace_ack_at_sweep_issue,
    trace_ack_before_drain_pipeline, trace_ready_at_sweep_end, trace_no_context_reserve, trace_reservation_leak,
]


def review_case():
    case = Case("review", seed=97, ptab_size=5)
    world = case.world
    budget = SetBudget(case.rng)
    partition = world.partition(1, htsize=3, rts=1)
    warm = partition.new_page(PSIZE_4K, SHIFT_4K)

    case.start()
    probe = probe_descriptor(case)
    case.credit_probe(probe)
    case.issue(0, warm.request())
    case.quiet()

    # R1
    for primary_outcome, secondary_outcome in product(OUTCOMES, repeat=2):
        case.section(f"R1 primary {primary_outcome}, secondary {secondary_outcome}")
        primary_index = budget.index(partition)
        secondary_index = ~primary_index & mask(11 + partition.htsize)
        va = partition.random_va(PSIZE_4K, index=primary_index)
        in_primary = primary_outcome == "match" or (primary_outcome == "tag miss" and secondary_outcome != "match")
        in_secondary = secondary_outcome == "match" or (primary_outcome == "no match" and secondary_outcome == "tag miss")
        descriptor = world.descriptor(partition.lpid, va, PSIZE_4K)
        if in_primary:
            partition.new_page(PSIZE_4K, SHIFT_4K, role=0, va=va).request()
        if in_secondary:
            partition.new_page(PSIZE_4K, SHIFT_4K, role=1, va=va).request()
        if primary_outcome != "tag miss":
            filler = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=primary_index)
            case.issue(1, filler.request())
        if secondary_outcome != "tag miss":
            filler = partition.new_page(PSIZE_4K, SHIFT_4K, role=0, index=secondary_index)
            case.issue(2, filler.request())
        case.quiet()
        case.watch(0, partition.group_host(primary_index))
        case.watch(1, partition.group_host(secondary_index))
        case.issue(3, descriptor)
        case.quiet()
        if "match" in (primary_outcome, secondary_outcome):
            case.check_ar(0, 0)
            case.check_ar(1, 0)
        case.issue(0, descriptor)
        case.issue(1, descriptor)
        case.quiet()

    # R2
    case.section("R2 second request swept around the completion of a context")
    budget.clear()
    sweep = world.partition(2, htsize=0, rts=1)
    warm2 = sweep.new_page(PSIZE_4K, SHIFT_4K)
    table_page = warm2.index >> 5
    indices = [(table_page << 5) | number for number in range(32) if (table_page << 5) | number != warm2.index]
    region = sweep.space.allocate(SHIFT_2M, SHIFT_4K)
    sweep.map(region, SHIFT_4K)

    def sweep_page(index):
        page = sweep.new_page(PSIZE_4K, SHIFT_4K, role=0, index=index, decoys=False)
        return page.request()

    case.axi(12, 12)
    case.issue(0, warm2.request())
    case.quiet()
    calibration = case.issue(0, sweep_page(indices[0]))
    case.quiet()
    for number in range(13):
        first = sweep_page(indices[1 + number])
        other = sweep_page(indices[14 + number])
        ticket = case.issue(0, first)
        case.wait_relative(ticket, calibration, number - 10)
        case.issue(1, first)
        case.issue(2, other)
        case.quiet()

    case.section("R2 merge keys that differ in one field")
    twin_partition = world.partition(8, htsize=0, rts=1)
    for psize, other_psize in ((PSIZE_4K, PSIZE_64K), (PSIZE_64K, PSIZE_16M)):
        va = sweep.random_va(PSIZE_16M)
        first = sweep.new_page(psize, SHIFT_4K, va=va).request(0x5000)
        second = sweep.new_page(other_psize, SHIFT_4K, va=va).request(0x5000)
        twin = twin_partition.new_page(psize, SHIFT_4K, va=va).request(0x5000)
        neighbour = sweep.new_page(PSIZE_4K, SHIFT_4K, va=va | 0x6000).request()
        for lead, others in ((first, (second, twin, neighbour)), (second, (first,)), (twin, (first,))):
            case.issue(0, lead)
            case.wait(14)
            case.issue_together([(port + 1, other) for port, other in enumerate(others)])
            case.quiet()

    case.section("R2 a cold page, two requests a few cycles apart, one walk")
    for gap in range(1, 5):
        index = indices[26 + gap]
        descriptor = sweep_page(index)
        case.watch(0, sweep.group_host(index))
        case.issue(0, descriptor)
        case.wait(gap)
        case.issue(3, descriptor)
        case.quiet()
        case.check_ar(0, 1)
    case.axi()

    # R3
    case.section("R3 four ports with mixed primary and secondary hits")
    budget.clear()
    hits = []
    for number in range(4):
        index = budget.index(partition)
        hits.append(partition.new_page(case.rng.choice(SIZES), SHIFT_4K, role=0, index=index))
        hits.append(partition.new_page(case.rng.choice(SIZES), SHIFT_2M, role=1,
                                  index=~index & mask(11 + partition.htsize)))
    hit_requests = [page.request(random_offset(case.rng, page)) for page in hits]
    for number, descriptor in enumerate(hit_requests):
        case.issue(number % 4, descriptor)
    case.quiet()
    for number in range(24):
        for port in range(4):
            case.issue(port, case.rng.choice(hit_requests))
    case.quiet()

    case.section("R3 every context busy, then one free context and two consecutive misses")
    held = [partition.new_page(PSIZE_4K, SHIFT_4K, va=fresh_group_va(partition, PSIZE_4K)) for _ in range(22)]
    held_requests = [page.request() for page in held]
    for page in held:
        case.hold(partition.group_host(page.index))
    for number, descriptor in enumerate(held_requests):
        case.issue(number % 4, descriptor)
    case.wait(400)
    case.release(partition.group_host(held[0].index))
    case.wait(150)
    case.release(partition.group_host(held[1].index))
    case.wait(150)
    case.release()
    case.quiet()

    # R4
    case.section("R4 sub-pages of large guest pages over 4 KB host pages")
    budget.clear()
    for psize in (PSIZE_64K, PSIZE_16M):
        for order in range(2):
            page = partition.new_page(psize, SHIFT_4K, role=order)
            low = case.rng.getrandbits(12)
            pieces = [page.request(low), page.request(0x5000 | low)]
            if order:
                pieces.reverse()
            for _ in range(2):
                case.issue(0, pieces[0])
                case.wait(1)
                case.issue(1, pieces[1])
                case.quiet()
            case.issue_together([(2, pieces[1]), (3, pieces[0])])
            case.quiet()

    case.section("(e) a 16 MB guest page over scattered 4 KB host pages")
    page = partition.new_page(PSIZE_16M, SHIFT_4K)
    pieces = [page.request(case.rng.getrandbits(24)) for _ in range(8)]
    for number, descriptor in enumerate(pieces):
        case.issue(number % 4, descriptor)
    case.quiet()
    for number, descriptor in enumerate(pieces):
        case.issue((number + 1) % 4, descriptor)
    case.quiet()
    mixed = [(PSIZE_64K, SHIFT_2M), (PSIZE_16M, SHIFT_2M), (PSIZE_16M, SHIFT_1G), (PSIZE_4K, SHIFT_1G)]
    for number, (psize, leaf) in enumerate(mixed):
        page = partition.new_page(psize, leaf)
        case.issue(number, page.request(random_offset(case.rng, page)))
    case.quiet()

    # R6
    case.section("R6 trst_n with tck stopped clears test mode, then traffic")
    case.tap_scan(1)
    case.expect_test_mode(1)
    case.tck(0)
    case.reset(trst_ps=2000)
    case.expect_test_mode(0)
    for number, descriptor in enumerate(hit_requests):
        case.issue(number % 4, descriptor)
    case.quiet()
    case.tck(1)

    # (a)
    case.section("(a) a fill replaces a valid way while its old group is asked for between beats")
    budget.clear()
    third = world.partition(3, htsize=0, rts=1)
    third_warm = third.new_page(PSIZE_4K, SHIFT_4K)
    case.issue(0, third_warm.request())
    case.quiet()
    base_set = case.rng.randrange(128)
    while base_set in ((third_warm.index & 0x7F), (~third_warm.index & 0x7F)):
        base_set = case.rng.randrange(128)
    same_set = [base_set | (way << 7) for way in range(1, 6)]
    old_a = third.new_page(PSIZE_4K, SHIFT_4K, index=same_set[0])
    old_b = third.new_page(PSIZE_4K, SHIFT_4K, index=same_set[1])
    failing = third.new_page(PSIZE_4K, SHIFT_4K, index=same_set[2])
    refill = third.new_page(PSIZE_4K, SHIFT_4K, index=same_set[3])
    other = third.new_page(PSIZE_4K, SHIFT_4K, index=(base_set + 64) % 128)
    requests_a = [page.request() for page in (old_a, old_b, failing, refill, other)]
    world.set_error(third.group_host(failing.index) + 32, RESP_SLVERR)
    case.issue(0, requests_a[0])
    case.quiet()
    case.issue(1, requests_a[1])
    case.quiet()
    case.axi(6, 6, gap=5, flags=AXI_SHUFFLE)
    for victim in (2, 3):
        case.watch(0, third.group_host((failing, refill)[victim - 2].index))
        case.issue(0, requests_a[victim])
        case.issue(1, requests_a[4])
        case.wait_beat(0, 1)
        case.issue(2, requests_a[0])
        case.wait(4)
        case.issue(3, requests_a[1])
        case.quiet()
        case.issue(0, requests_a[0])
        case.issue(1, requests_a[1])
        case.issue(2, requests_a[victim])
        case.quiet()
    case.axi()

    # (b)
    case.section("(b) a fault with both groups cached, then an entry written without invalidation")
    fourth = world.partition(4, htsize=0, rts=1)
    primary_index = budget.index(fourth)
    secondary_index = ~primary_index & mask(11)
    va = fourth.random_va(PSIZE_64K, index=primary_index)
    descriptor = world.descriptor(fourth.lpid, va, PSIZE_64K)
    filler_p = fourth.new_page(PSIZE_4K, SHIFT_4K, index=primary_index)
    filler_s = fourth.new_page(PSIZE_4K, SHIFT_4K, index=secondary_index)
    case.issue(0, filler_p.request())
    case.issue(1, filler_s.request())
    case.quiet()
    case.issue(2, descriptor)
    case.quiet()
    late = fourth.new_page(PSIZE_64K, SHIFT_4K, role=0, va=va, decoys=False, write=False)
    late.request()
    case.update(lambda: fourth.write_entry(late.index, late.slot, late.entry.pack()), immediate=True)
    case.issue(3, descriptor)
    case.quiet()

    # (c)
    case.section("(c) a page invalidated while a walk reads its group for another page")
    fifth = world.partition(5, htsize=0, rts=1)
    fifth_warm = fifth.new_page(PSIZE_4K, SHIFT_4K)
    case.issue(0, fifth_warm.request())
    case.quiet()
    shared_index = budget.index(fifth)
    page_x = fifth.new_page(PSIZE_4K, SHIFT_4K, index=shared_index, decoys=False)
    page_y = fifth.new_page(PSIZE_4K, SHIFT_4K, index=shared_index, decoys=False)
    x_request, y_request = page_x.request(), page_y.request()
    address = fifth.group_host(shared_index)
    case.hold(address)
    case.watch(0, address)
    case.issue(0, y_request)
    case.wait_ar(0)
    epoch = move(case, page_x)
    page_x.request()
    case.invalidate(page_command(page_x, INV_GUEST_PAGE), settles=epoch)
    case.wait_inv_accept()
    case.wait(4)
    case.release(address)
    case.wait_ack()
    case.issue(1, x_request)
    case.quiet()

    # (d)
    case.section("(d) a guest-page invalidation after the partition entry was evicted")
    sixth = world.partition(6, htsize=0, rts=1)
    page_d = sixth.new_page(PSIZE_4K, SHIFT_4K, index=budget.index(sixth))
    d_request = page_d.request()
    case.issue(0, d_request)
    case.quiet()
    for lpid in range(7, 18):
        other_partition = world.partition(lpid, htsize=0, rts=1)
        other_page = other_partition.new_page(PSIZE_4K, SHIFT_4K, index=budget.index(other_partition))
        case.issue(lpid % 4, other_page.request())
        case.quiet()
    epoch = move(case, page_d)
    page_d.request()
    case.invalidate(page_command(page_d, INV_GUEST_PAGE), settles=epoch)
    case.wait_ack()
    case.issue(1, d_request)
    case.quiet()

    # R5 with a partition command. The table pieces move to new host frames and reads of the old frames are held
    # past the acknowledgement, so a walk that kept a swept host translation answers late and stale.
    swept = world.partition(27, htsize=0, rts=1, table_leaf_shift=SHIFT_4K)
    free_pieces = case.rng.sample(range(64), 28)
    for blockers in range(0, 13, 2):
        case.section(f"R5 lookups overtaken by the sweep of a partition command, {blockers} other contexts held")
        pieces = [free_pieces.pop() for _ in range(4)]
        warm_requests, targets = [], []
        for piece in pieces:
            warm_requests.append(swept.new_page(PSIZE_4K, SHIFT_4K, index=piece << 5).request())
            targets += [swept.new_page(PSIZE_4K, SHIFT_4K, role=0, index=(piece << 5) | (1 + number), decoys=False)
                        for number in range(4)]
        targets = targets[:BURST - blockers]
        requests = [target.request() for target in targets]
        blocking = [partition.new_page(PSIZE_4K, SHIFT_4K, va=fresh_group_va(partition, PSIZE_4K))
                    for _ in range(blockers)]
        blocking_requests = [page.request() for page in blocking]
        holds = [swept.group_host(target.index) for target in targets]
        holds += [partition.group_host(page.index) for page in blocking]
        moves = []
        for piece in pieces:
            piece_gra = swept.group_gra(piece << 5) & ~mask(SHIFT_4K)
            old_frame, perms = swept.leaves[(SHIFT_4K, piece_gra >> SHIFT_4K)]
            new_frame = world.host.allocate(SHIFT_4K, SHIFT_4K)
            for line in range(128):
                world.write(new_frame + 32 * line, 32, world.current.line(old_frame + 32 * line))
            for target in targets:
                if target.index >> 5 == piece:
                    gra = swept.space.allocate(SHIFT_4K, SHIFT_4K)
                    target.entry = target.entry._replace(grpn=gra >> 12)
                    world.write(new_frame + (target.index * 128 & 0xFFF) + 16 * target.slot, 16, target.entry.pack())
                    target.request()
            moves.append((piece_gra, new_frame, perms))
        for number, descriptor in enumerate(warm_requests):
            case.issue(number % 4, descriptor)
        case.quiet()
        for address in holds:
            case.hold(address)
        ports = [port for port in range(4) for _ in range(4)]
        for descriptor in blocking_requests:
            case.issue(ports.pop(0), descriptor)
        case.wait(150)
        for descriptor in requests:
            case.issue(ports.pop(0), descriptor)
        case.wait(19)  # acceptance among the first lookups of the burst
        for piece_gra, new_frame, perms in moves:
            epoch = case.update(lambda: swept.set_leaf(piece_gra, SHIFT_4K, new_frame, perms))
        case.invalidate(invalidation(INV_PARTITION, swept.lpid), settles=epoch)
        case.wait_ack()
        case.release()
        case.quiet()

    case.section("counterexample traces of the protocol models")
    for trace in TRACES:
        trace(case)
    case.apb_poll(REG_STATUS, 3, 3)

    case.credit_probe(probe)
    case.finish()
    return case


CASES = (hit_case, storm_case, bist_apb_case, tap_case, inval_case, reset_case, errors_case,
         backpressure_case, review_case)


def main():
    names = sys.argv[1:]
    for build in CASES:
        if names and build.__name__.removesuffix("_case") not in names:
            continue
        case = build()
        case.write(OUTPUT)
        print(f"{case.name}: {len(case.world.descriptors)} requests, {len(case.ops)} steps, "
              f"{len(case.world.base.lines)} memory lines, {len(case.world.updates)} updates")


if __name__ == "__main__":
    main()
