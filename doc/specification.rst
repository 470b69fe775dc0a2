Kilikiti-PTW specification
==========================

Kilikiti-PTW walks the guest hashed page table for one cluster of four cores. A core sends a guest virtual address, a partition ID and a page size. The walker returns the 40-bit host real page, the attributes and a fault code.

The guest table is hashed. The virtual page is folded into a primary and a secondary group, each of eight 16-byte entries. Group addresses are guest-real, so every group address, and the guest real page found in the matching entry, is translated by a four-level partition-scoped radix walk over the host tables. Three caches serve the common case without memory reads, and walk contexts carry the misses.

The block is implemented flat on ASAP7 as level ``ptw`` with top module ``ptw_top``. It runs on ``clk`` at 1.175 GHz (0.851 ns). The plan is about 80,000 cells, 26 SRAM macros and 16 walk contexts, with scan, memory BIST and a JTAG TAP.

Ports, memory formats, registers, fault codes and the outcome wherever requests meet are given in the Kilikiti-PTW interface. This document does not repeat them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Contents
   * - Core ports (4)
     - ``ptw_core_port``
     - Input register, response queue of four entries, queue credit taken before issue
   * - Issue arbiter
     - ``ptw_issue_arb``
     - One lookup slot a cycle, shared by new requests, context re-entries, fill beats and sweeps
   * - Partition entry cache
     - ``ptw_pate_cache``
     - Eight partition table entries in flip-flops (hashed table base and size, host radix root and size)
   * - Hash unit
     - ``ptw_hash``
     - Primary and secondary group addresses from the virtual page
   * - Lookup pipeline
     - ``ptw_lookup``
     - Tag read, data read, compare, host translation lookup, response
   * - Group cache
     - ``ptw_group_cache``
     - 2 ways by 128 sets, tags in two 128x64 macros, data in eight 256x128 macros (one 16-byte slice each), valid and LRU bits in flip-flops
   * - Compare unit
     - ``ptw_compare``
     - All eight entries of a group matched in parallel, lowest index wins
   * - Host translation cache
     - ``ptw_htc``
     - 512 entries, 4 ways by 128 sets, tag and data of each way in eight 128x64 macros, valid and LRU bits in flip-flops
   * - Walk cache
     - ``ptw_walk_cache``
     - Intermediate host directory entries, 4 ways by 32 sets, tag and data of each way in eight 32x46 macros
   * - Walk contexts
     - ``ptw_context``, ``ptw_context_array``
     - One outstanding walk each, merge match of every new miss against every live context, allocation
   * - Memory interface
     - ``ptw_axi_master``
     - AXI4 read master, ARID equal to the context number, one read outstanding per context, fill steering
   * - Invalidation unit
     - ``ptw_inval``
     - Command register, context restarts, cache sweeps, acknowledgements in arrival order
   * - Control registers
     - ``ptw_apb_regs``
     - APB slave on ``pclk`` with the table base, enable, error log and BIST registers, and their crossings to ``clk``
   * - Memory BIST
     - ``ptw_mbist``
     - One March C- sequencer at ``clk``, compare and 26 fail bits
   * - Test access port
     - ``ptw_tap``
     - IEEE 1149.1 controller and instruction register on ``tck``
   * - Wrappers
     - ``ptw_sram_256x128``, ``ptw_sram_128x64``, ``ptw_sram_32x46``, ``ptw_clock_gate``, ``ptw_sync``, ``ptw_reset_sync``
     - Every macro (with its BIST collar and test bypass), clock gate and synchronizer

The size parameter is ``NUM_CONTEXTS``, accepted from 4 to 20 and planned at 16. It sets the context array, the width of the merge and invalidation match and ``AXI_ID_W``. The first synthesis counts the cells at 16. The parameter is then set within its range to come nearest 80,000 cells, provided the synthesized count stays under about 110,000, which is the most that one sign-off run fits on the build machine.

Hit pipeline
------------

Every lookup passes every stage, and each macro is read or written at one fixed stage, so two slots never meet on a macro. A new request takes two slots in consecutive cycles, the primary group first and the secondary group second.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - Input port register
   * - 1
     - Port arbitration, partition entry lookup, hash fold
   * - 2
     - Group address, set index to both tag macros, merge match against every live context
   * - 3
     - Tag read and compare, hit way to the data macros' address
   * - 4
     - Data read of eight slices into the group register (BIST compares from this register, not from the macro pins)
   * - 5
     - Compare of eight entries and selection
   * - 6
     - Guest real page of the match to the host translation cache index, walk cache index for context lookups
   * - 7
     - Host translation cache read, four-way compare and select
   * - 8
     - Response formed into the output port register

Slot rules:

- A request issues only when a context is reserved for it and a slot in its port's response queue is reserved. The free count is the free contexts less those reserved by lookups in flight.
- A reservation that a resolution returns can be taken by a request that issues in the same cycle. A context freed by an answer counts from the next cycle.
- While the free count is zero and no reservation is returned, port slots do not issue. The request waits in its input register and the port holds its ready low.
- The issue arbiter gives each cycle to one slot in this order: the secondary slot of the request issued in the previous cycle, fill, sweep, context, port. Only port slots need a reservation, and because they come last, a port slot that waits for one never takes a cycle from another kind.
- The input register is released when the secondary slot issues.
- The request is resolved exactly once. It is resolved at stage 8 of the primary slot if the primary group matched, and otherwise at stage 8 of the secondary slot. The other slot is squashed, and the secondary slot carries the primary slot's outcome with it.
- A match in either cached group answers, since a valid table never holds a match in both groups. Where both match, the primary wins.
- Resolution either responds or commits a walk, which is told which groups were cached without a match. A committed walk merges onto a live context with the same key (partition, ``va[77:12]`` and page size, 80 bits) or turns its reservation into a new context. A response or a merge returns the reservation.
- The merge vector found at stage 2 travels with the slot and is updated every cycle. A context that answers or is freed drops out of it, and a context allocated later with an equal key is added.
- Merges and allocations are committed only at stage 8. A merge is taken ahead of a response in the same cycle, so it is answered by that response, unless that response is a no match (see Walks).

A primary hit reaches the output register 8 cycles after the input register and a secondary hit 9 cycles after it. A request holds its reservation from the issue of its primary slot until its resolution 7 or 8 cycles later. Two slots a request give one translation every two cycles when every lookup hits, at every size from 4 to 20 contexts (section Sizes and margins).

Walks
-----

A context walks in a fixed order. Its lookups re-enter the same pipeline and its reads go out on AXI.

#. The partition table entry (16 bytes), if it is not cached.
#. The host translation of each group address that is needed. The host translation cache is tried first, then the walk cache and the remaining radix levels (8 bytes each).
#. The group fetch (128 bytes, four beats of 256 bits) for each group that must be read, as described below.
#. The host translation of the matching entry's guest real page.
#. The response.

The guest real address of a match is the entry's guest page joined with the virtual address bits below the guest page size. Host translation cache entries always cover 4 KB of guest real space. A larger host page is installed as the 4 KB piece that was asked for, with the host page size in the tag.

The context compares a group as its beats arrive and keeps its own match, so forward progress never depends on the filled group staying in the cache. AXI may interleave beats of different reads, so a fill is written beat by beat (two data macros a beat) through issue slots of its own. The tag is written after the last slice, so a partly written group is never seen.

Group fills take a way by these rules:

- The fill clears the victim way's valid bit before its first slice write. A lookup issued before that point sees the old group whole, and a later lookup misses the way.
- The way stays reserved from then until the tag is written or the fill is abandoned. An abandoned fill leaves the way invalid.
- A fill is abandoned when a beat of its read has an error response. That beat writes no slice, and nothing of the read is installed.
- Two fills never take one way. The victim is the LRU way among those not reserved, and when no way of the set is free the group is not installed. The context still answers from its own match.

A walk answers "no match" (fault 1) only after it has read both groups from memory itself. Cached groups that held no match are never taken as proof, because the guest may have written a valid entry since they were cached. The walk translates and fetches the primary group, and translates and fetches the secondary group only when the primary holds no match, whether their tags missed or they were cached without a match. A page matched in the primary therefore never faults on the secondary group's address. Every group it reads replaces the cached copy.

A no match is given only to requesters that were on the context before the first group read of its current pass was granted. A requester that merges later is marked late, because the guest may have added its entry after those reads. A walk that ends with no match answers the other requesters and then reads both groups again for the late ones, and so does a walk onto which a request merges in its answer cycle. A walk with a translation or any other fault answers every requester. While a context that found no match is answering, it is not freed in a cycle in which a request at stage 8 names it, so that a merge in that cycle lands on a live context.

The response's ``attr[11:10]`` gives the coverage, which is the smaller of the guest and the host page size. The ``rpn`` is the host page of the requested 4 KB piece. A core can therefore install the translation at the coverage size, and never at the guest page size where a smaller host page lies beneath it.

A walk also ends with a fault when a host directory entry is invalid or forbids the access, the partition entry is invalid, the page size is reserved or AXI returns an error. The walker never writes memory.

Invalidation and ordering
-------------------------

An invalidation command (kind, partition ID, address, page size) is handled one at a time, and its acknowledgement follows the order of arrival.

- The victim is held in a register from acceptance to acknowledgement. It is matched against every live context at acceptance, and again at every context allocation and every result that a context takes. A fill is checked at issue against its own context's mark.
- A matching context is marked to restart, and its merged requesters stay with it. A restart wins over a fault from the same walk.
- At acceptance, every context of the victim's partition with a read outstanding or a fill pending restarts and installs nothing from that read, whether its own key matches the victim or not. A group read for one page holds entries of other pages, so its data can carry the entry that the command removes. The kind "all" applies this to every partition. A stream of back-to-back commands for one partition therefore holds that partition's walks until the stream ends.
- A context marked to restart installs nothing until it restarts. A walk cache or host cache fill that it was granted before the mark and that has not issued goes out as a plain lookup, and the context restarts on its result. Its group fill writes no slice and no tag, also where the way was reserved in the cycle of the mark. The group read that follows still goes out, because only its last beat releases the reserved way.
- A context with a read outstanding keeps its AXI transaction and takes every beat, because ``axi_rready`` stays high.
- The sweep clears the matching valid bits in the group cache (both groups of the virtual page, or every group inside the host page), the host translation cache, the walk cache and the partition entry cache. It runs as issue slots of the pipeline, one set of every cache a slot.
- A guest-page command whose partition entry is not cached cannot locate its two groups, because the hash needs the table base and size. It clears every cached group of that partition and restarts every context of that partition.
- The acknowledgement waits until the sweep is done, every lookup issued before the last sweep slot has left the pipeline, and every response queued before then has been taken by its core.

After the acknowledgement no response carries a translation that the command removed. This relies on the hypervisor having made its memory change visible to the L2 before it sends the command, so that any read issued after acceptance returns the new table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func, capture and mbist
     - Period in shift
     - Domain
   * - ``clk``
     - 0.851 ns
     - 10 ns
     - Everything but the APB slave and the TAP
   * - ``pclk``
     - 4 ns
     - 10 ns
     - APB slave and its side of the crossings
   * - ``tck``
     - 40 ns
     - 40 ns
     - TAP

The three clocks are asynchronous to each other in functional operation. Uncertainty is 25 ps for setup and 8 ps for hold. Every crossing uses one of the schemes below, and no other logic crosses.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From, to
     - Scheme
   * - CTRL.ENABLE
     - pclk, clk
     - Two-flop synchronizer (``ptw_sync``)
   * - PTAB_BASE, PTAB_SIZE, PORT_FENCE (release 1.1)
     - pclk, clk
     - Held. Software writes them only while ENABLE is 0 and STATUS[0] is 1. The clk side loads its copy of PORT_FENCE on every edge while its synchronized ENABLE is 0. It loads its copies of PTAB_BASE and PTAB_SIZE only while the synchronized ENABLE has been 0 for two cycles and the walker is idle, so walks in flight when ENABLE falls finish on their table.
   * - STATUS idle, ENABLE seen, BIST running
     - clk, pclk
     - Two-flop synchronizer, one per bit
   * - Error record (fault, port, id, partition, address)
     - clk, pclk
     - Four-phase handshake, data held by the clk side from request until the acknowledge falls. A fault answered during a handshake waits whole at clk and goes in the next record. Later faults only set that record's lost bit.
   * - BIST start from APB
     - pclk, clk
     - Four-phase handshake
   * - BIST start from the TAP
     - tck, clk
     - Four-phase handshake
   * - BIST result (DONE, fail[25:0])
     - clk, pclk and tck
     - One held word. DONE is synchronized. The pclk side loads the fail bits on the first cycle of its synchronized DONE and shows DONE from the next cycle. The TAP captures the clk side's fail bits while its synchronized DONE is 1.
   * - Test mode (SCAN_MODE)
     - tck, clk and pclk
     - Static. It is set before a test and cleared after it, and it holds while ``tck`` is stopped. The clk and pclk state is arbitrary after a change until ``rst_n`` and ``presetn`` are asserted.

A handshake receiver takes a request only on a rising edge of its synchronized request seen after its own reset. A request in flight when either side is reset is therefore taken once or dropped, never taken twice.

Resets
------

The resets are ``rst_n`` for clk, ``presetn`` for pclk and ``trst_n`` for tck. The clk and pclk flip-flops have synchronous resets, because ASAP7 has no scan flip-flop with an asynchronous one. Each of these two domains has a reset synchronizer (``ptw_reset_sync``) built from asynchronously cleared flip-flops, which are kept off the scan chains. Its reset asserts at once and releases on the second edge of its clock. In test mode the pin drives the domain reset directly, so the tester controls it.

The RTL keeps these rules:

- Every valid, state, count and credit register is reset. Datapath registers behind a valid bit carry no reset.
- A clock gate's enable is forced on while its domain's reset is asserted, because the flip-flops behind it reset synchronously and need clock edges.
- A port's ready is the AND of its register and the release of its domain's reset, so no port takes a transfer while the logic behind it is in reset.
- The TAP's flip-flops are cleared asynchronously by ``trst_n``, as IEEE 1149.1 requires, so test mode clears with ``tck`` stopped.
- No reset length depends on ``tck``, because ``tck`` may be stopped. On the tck crossing the TAP is the sender, so a clk reset only drops the acknowledge.

The minimum lengths below are times of a running clock with the reset pin low. They are the values in the Kilikiti-PTW interface, section Resets. The worst synchronizer delay is taken as three periods of the receiving clock (one for the phase of the first edge, one for a metastable first flop, one for the second flop).

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 60 20 20

   * - What must be cleared
     - Needs
     - Time
   * - clk flip-flops behind the reset synchronizer
     - 1 clk
     - 0.85 ns
   * - Flip-flops behind a clock gate (enable forced on)
     - 2 clk
     - 1.70 ns
   * - Pipeline stages 0 to 8, response queues, contexts (valid and state bits reset directly)
     - 1 clk
     - 0.85 ns
   * - clk-to-pclk error handshake. The request falls on the first clk edge, and the pclk acknowledge must be low before release.
     - 1 clk + 3 pclk
     - 12.85 ns
   * - pclk-to-clk and tck-to-clk BIST start. The clk side receives, and its acknowledge falls with the reset.
     - 1 clk
     - 0.85 ns
   * - AXI and invalidation interfaces. The L2 port and the fabric are reset by the same ``rst_n``.
     - none
     -

The largest need is 12.85 ns, which is 15.1 clk periods. The minimum is set at 16 clk (13.6 ns). The two release edges of the synchronizer add 1.7 ns that this sum does not count. Where ``pclk`` runs slower than 250 MHz, ``rst_n`` must stay low for at least 1 clk plus 3 pclk periods.

.. list-table:: ``presetn``
   :header-rows: 1
   :widths: 60 20 20

   * - What must be cleared
     - Needs
     - Time
   * - pclk flip-flops behind the reset synchronizer
     - 1 pclk
     - 4 ns
   * - pclk-to-clk BIST start handshake. The request falls on the first pclk edge, and the clk acknowledge must be low before release.
     - 1 pclk + 3 clk
     - 6.55 ns
   * - clk-to-pclk error handshake. The pclk side receives, and its acknowledge falls with the reset.
     - 1 pclk
     - 4 ns

The largest need is 6.55 ns, under two pclk periods. The minimum is set at 4 pclk (16 ns), which leaves more than twice the need.

``trst_n`` clears the TAP asynchronously and needs no clock. Its minimum of 1 ns low is far above the minimum pulse width of the asynchronous clear pins. The clk side drops its acknowledge of a TAP request within 3 clk (2.6 ns) of the request falling, while a new TAP request needs at least six ``tck`` cycles of TAP states (240 ns).

A reset of one domain alone leaves the other domains running. The effects at the ports are listed in the Kilikiti-PTW interface, section Resets. Across the domains they are:

- ``rst_n`` alone clears the walker and the clk side of every crossing. STATUS[1] and STATUS[2] read 0 until the clk side is back. The APB registers and the error log keep their values, and an error record in flight is logged once or not at all. The walker is idle after the reset, and the clk side copies PTAB_BASE and PTAB_SIZE again while its synchronized ENABLE is still 0. The BIST result is cleared at clk. APB shows the run's DONE and fail bits until its synchronized DONE falls, within three pclk cycles, and then DONE 0 until the next run ends. Because the TAP captures the fail bits from the clk side, a capture made before the TAP's synchronized DONE falls, up to three tck cycles after the reset, can show DONE with fail bits 0. A BIST start in flight from APB or the TAP is dropped. Test mode is not touched.
- ``presetn`` alone clears the APB registers. The walker sees ENABLE fall within three clk cycles, stops taking requests and invalidations, and finishes the walks in flight on the table that software set, because the clk copies of PTAB_BASE and PTAB_SIZE take the cleared values only once the walker is idle. A BIST start already seen at clk goes ahead, and its result is readable afterwards. The error record in flight is dropped, and a fault that waited behind it at clk is logged after the reset.
- ``trst_n`` alone clears the TAP and test mode at once. A TAP BIST request not yet seen at clk is dropped, and a run already started completes. If the domains were in test mode, their state is arbitrary afterwards, so ``rst_n`` and ``presetn`` must be asserted before functional use.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - clk 0.851 ns, pclk 4 ns, tck 40 ns
     - ``scan_en`` 0, test mode 0, BIST active 0
   * - ``shift``
     - clk 10 ns, pclk 10 ns, tck 40 ns
     - ``scan_en`` 1, test mode 1
   * - ``capture``
     - clk 0.851 ns, pclk 4 ns, tck 40 ns
     - ``scan_en`` 0, test mode 1
   * - ``mbist``
     - clk 0.851 ns, pclk 4 ns, tck 40 ns
     - ``scan_en`` 0, test mode 0, BIST active 1

Test mode is the output of the TAP's SCAN_MODE register, and BIST active is ``bist_active`` of ``ptw_mbist``. In shift mode clk and pclk are timed as one clock, so the chains' crossings between them are checked.

Scan
----

- Sixteen chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``) hold every clk and pclk flip-flop. The TAP's flip-flops and the reset synchronizers' flip-flops stay off the chains, since they are cleared asynchronously. From release 1.2 the spare flip-flops, whose scan input and enable are tied, are also off the chains (section Spare cells). Release 1.3 puts the one spare flop that it uses on a chain (section First APB transfer after reset (release 1.3)), and release 1.4 uses none.
- The chains are stitched by placement after the first global placement. Their lengths are within 1% of each other (the longest less the shortest is at most 1% of the longest). At about 17,000 flip-flops a chain holds about 1,060, so the spread may be 10 flip-flops.
- A lockup latch is placed wherever a chain passes from one clock to the other.
- Clock gates take ``scan_en`` on their test enable.
- In test mode each macro's read data is replaced by its write-data inputs through the collar, so no X reaches a scan flip-flop. The core-port valid outputs, ``axi_arvalid``, ``axi_rready`` and ``inv_ack_valid`` are held low, so no neighbour sees a transfer.

The macros are not tested by scan. March C- covers them.

BIST
----

March C- runs on all 26 macros at once at clk. One sequencer walks 256 addresses, and a macro with fewer rows is enabled only inside its range. The background bit is written to every column. The group-data macros are compared from the group register, not from their pins.

- A run is started from APB (BIST_CTRL.START) or from the TAP (Update-DR of BIST_CTRL with 1). Starts that meet make one run.
- A start is taken only while the walker is idle. Idle means no lookup in the pipeline, no live context, no invalidation between acceptance and acknowledgement, and every response queue empty. While a start waits, the readies stay as they are, so software clears CTRL.ENABLE first, or the start can wait behind steady traffic.
- During a run the core and invalidation readies stay low.
- At the end every valid bit of every cache is cleared, since March C- leaves the macros holding its background.
- DONE and the 26 fail bits are read from BIST_STATUS and BIST_FAIL on APB and from the TAP's BIST_STATUS register. Both read the same held word.

March C- takes ten operations an address, so a run is about 2,560 clk cycles (2.2 us) plus the compare latency. The macro models in the testbench read a fault list from a bench package, so a run can show a failure.

Core port fence (release 1.1)
-----------------------------

Release 1.1 adds PORT_FENCE, so that a cluster whose core failed test can be sold with that core turned off. The wires of an unpowered core hold garbage, which simulation shows as X, and in release 1.0 such a port could fill its input register and take contexts and queue slots. The change is made as an ECO on the release 1.0 layout (section Release 1.1 of the README).

- ``u_apb_regs`` holds the four PORT_FENCE bits at pclk, reset by ``presetn``, at offset 0x018. The read mux lists the offset, and ID reads version 2.
- ``u_apb_regs.cfg_port_fence`` is the clk copy. It loads on every clk edge while the synchronized ENABLE is 0, and ``rst_n`` clears it. After ``rst_n`` alone the copy is loaded again in the first cycle after release, at least two cycles before the synchronized ENABLE can rise, so a fenced port's ready never rises.
- In each core port the fence bit gates ``req_ready`` and the set of the input register's valid bit. A fenced port's valid bit therefore never sets, and an X on ``req_valid`` is masked by the 0 of the fence. The payload registers keep their release 1.0 load enable (``req_valid`` and the unfenced ready). Their 336 data inputs, on some of the block's nearest hold paths, are left as released, and they hold don't-care data while the valid bit is 0.
- The TAP's IDCODE version field becomes 2 (0x2A7EC0D3), so a tester can tell release 1.1.

The ECO adds eight flip-flops: four at pclk beside the APB registers and four at clk beside the core ports that they fence. They are scan flip-flops on the nearest chains of their clock, so the chains keep their 1% spread. Nothing else changes: arbitration, merge, invalidation, BIST, the TAP and the hit pipeline keep their release 1.0 behaviour and latency.

Spare cells (release 1.2)
-------------------------

Release 1.2 adds spare gates and flip-flops over the standard-cell area of the release 1.1 layout, so that a fix found later can be made in metal alone. Function, ports, pins and the chains are those of release 1.1. The change is ECO 2 (section ECO 2 of the README), made by ``eco/eco2_spares.tcl``.

A group holds fourteen cells of the design's own library subset, all RVT, the flavor of 77,883 of the 101,858 cells of release 1.1:

.. list-table:: Spare group
   :header-rows: 1
   :widths: 22 10 38 30

   * - Cell
     - Count
     - Instances
     - Inputs held by
   * - ``INVx1``
     - 2
     - ``inv0``, ``inv1``
     - tie-low
   * - ``BUFx4``
     - 1
     - ``buf``
     - tie-low
   * - ``NAND2x1``
     - 2
     - ``nand0``, ``nand1``
     - tie-high
   * - ``NOR2x1``
     - 2
     - ``nor0``, ``nor1``
     - tie-low
   * - ``AOI22x1``
     - 1
     - ``aoi22``
     - tie-low
   * - ``OAI22x1``
     - 1
     - ``oai22``
     - tie-high
   * - ``XOR2x1``
     - 1
     - ``xor``
     - tie-high
   * - ``SDFHx1``
     - 2
     - ``flop0``, ``flop1``
     - tie-low on D, SI and SE; CLK on a leaf net
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - ``tielo``, ``tiehi``
     - none

A group takes 6.75 um of row (1.82 um2). Instances are named ``spare_<group>_<cell>`` and the tie nets ``spare_<group>_lo`` and ``spare_<group>_hi``, so the one pattern ``spare*`` finds them. Every spare input is held by the group's own tie cells, never by a rail, and every spare output is left open.

``SDFHx1`` is the one exception to the don't-use list. The list bars every scan flop so that synthesis maps plain flops, which the flow then swaps for ``SDFH``. A spare flop must already be the scan flop that the swap puts in, so that a used spare can join a chain, and ``SDFHx1`` is its smallest drive.

Each spare flop's clock pin joins the nearest leaf net of its clock (``pclk`` for the APB group, ``clk`` for the others), since a register clock pin with no clock fails the timing check of every mode. A leaf net here clocks registers and reaches the clock port through buffers and inverters alone, so a spare flop is never behind a clock gate. The 148 spare flops joined 81 leaf nets, at a median of 1.9 um (mean 4.4 um) from the net's nearest pin. In the north band's channels the registers are on gated clocks, and there the nearest ungated leaf is up to 34.6 um away (group ``t1_8``). The spare flops are on no chain, so the sixteen chains stay as in release 1.1 until a spare flop is used.

Placement
~~~~~~~~~

Fill is removed and every start cell is locked. Spares go into free row sites, two sites clear of any clock tree buffer or gate, and are legalized without moving a start cell.

- The APB group is placed first, at the free sites nearest the centroid of the 32 ``apb_prdata`` registers, the ``apb_pslverr`` register and the gate that drives ``apb_pready``'s port buffer, all found by query. Every cell of the group lies within 8.6 um of that point. The release 1.3 fix of the first APB read after ``presetn`` fits its cells (one flip-flop, two inverters and two NOR2 gates), as the ECO 2 run record shows on the release 1.1 netlist. Release 1.3 also takes the group's two NAND2 for ID bit 0.
- The core is cut into 12 x 9 tiles of 20.66 x 19.68 um. A tile whose area is at least 40% standard-cell rows gets one group at the free sites nearest its centre. That is 73 of the 108 tiles. The other 35 lie mostly over macros and their halos.

The 40% threshold sets the count at about 1% of the cells. Trial placements of the groups on the release 1.1 layout gave:

.. list-table:: Tile threshold
   :header-rows: 1

   * - Rows in the tile
     - Groups
     - Worst distance
     - 99th percentile
   * - 50% or more
     - 60
     - 68.3 um
     - 53.7 um
   * - 40% or more
     - 74
     - 30.6 um
     - 21.5 um
   * - 30% or more
     - 87
     - 22.3 um
     - 18.8 um

With 40%, release 1.2 has 74 groups of 14 cells (1,036 cells, 1.0% of 101,858, 134.9 um2). Utilization rises by 0.3 points, from 69.5% to 69.8% of the core as the utilization check counts it (cells, taps and macros). The distance is Manhattan, from each of the 101,841 logic cells' centres to the centre of the nearest group: median 10.2 um, 99th percentile 21.5 um, worst 30.6 um.

Using a spare
~~~~~~~~~~~~~

- A used gate's inputs are cut from the tie net and joined to the fix's nets, and its output drives the loads. Unused inputs stay on the tie net, and a NAND or OAI input can be held high from the group's ``spare_<group>_hi``.
- A used flop keeps its clock pin, which is already on a leaf net. D, SI and SE are cut from the tie net. The flop joins the nearest chain of its clock: SI from the flop ahead of it, its QN to the SI of the flop after it, and SE on that region's ``scan_en`` net. The chain's length changes by one and must stay within the 1% balance of section Scan, and since ``SDFHx1`` stores the complement on QN, the chain's polarity is traced again and the chain description written again from the ECO's database.
- The scan shift and floorplan checks exempt a flop only while its D, SI and SE are all on nets driven by a tie cell and its QN drives nothing. A used flop, whose D or QN has joined the fix's nets or whose scan input has left the tie net, therefore fails both until it is on a chain. (In release 1.2 itself the checks exempted a flop by SI and SE alone; the rule on D and QN came after the release 1.2 run, and the release 1.2 layout passes both rules.)

First APB transfer after reset (release 1.3)
--------------------------------------------

Releases 1.0 to 1.2 load the APB read data and ``apb_pslverr`` in the setup phase, and the pclk reset holds them at 0. A read whose setup phase falls while that reset is still high therefore ends with ``apb_pready`` high and data 0, which APB does not allow. Release 1.3 corrects this as the block's first metal-only ECO (ECO 3, described in the ECO 3 run record). The base layers, pins and outline are release 1.2's, and only metal and via shapes change. ID and the IDCODE carry version 3.

Function
~~~~~~~~

- ``u_apb_regs.reset_missed`` is a pclk flip-flop whose D is the synchronized pclk reset. It is 1 throughout the reset and in the first pclk cycle after the reset falls, and 0 after that. It has no reset of its own.
- ``apb_pready`` is NOT reset AND NOT ``reset_missed``, so it rises one pclk edge later after ``presetn`` than in releases 1.0 to 1.2, in test mode as well.
- Inside the block ``apb_penable`` is taken as ``apb_penable`` AND NOT ``reset_missed``. In the cycle after the reset falls, a pending transfer is therefore seen as a setup phase, so a read loads its data and ``apb_pslverr``, and a write is not taken, because ``apb_pready`` is low. The transfer ends once, on the next edge, with the register's value.
- ID reads version 3 and the IDCODE's version field (bits 31:28) is 3. The values of every release are in the Kilikiti-PTW interface, section TAP.

What a master sees, with the edges of ``apb_pready``, is given in the Kilikiti-PTW interface, sections Registers and Resets. Hit latency, throughput, the port fence, BIST, the other ports and the minimum length of every reset stay as in release 1.1.

Cells used
~~~~~~~~~~

The fix is mapped onto the release 1.2 final netlist, and the names below are that netlist's. The read fix takes five cells of the APB group, as the ECO 2 run record planned it on the release 1.1 netlist. The revision takes the group's two NAND2 and the XOR2 of one tile group.

.. list-table:: Spares used by release 1.3
   :header-rows: 1
   :widths: 20 24 56

   * - Spare
     - Function
     - Connections
   * - ``spare_apb_flop0``
     - ``reset_missed``, held inverted on QN
     - D from ``net5328`` (the synchronized pclk reset). CLK stays on ``clknet_leaf_6_pclk``. SI, SE and QN join chain 15 (section Scan chain below), and QN also drives ``spare_apb_inv0``.
   * - ``spare_apb_inv0``
     - ``reset_missed``
     - A from the flop's QN
   * - ``spare_apb_inv1``
     - NOT ``apb_penable``
     - A from ``net13`` (``apb_penable`` behind ``input13``)
   * - ``spare_apb_nor0``
     - ``apb_penable`` AND NOT ``reset_missed``
     - A from ``spare_apb_inv1``, B from ``spare_apb_inv0``. Drives the five internal loads of ``net13``.
   * - ``spare_apb_nor1``
     - ``apb_pready``
     - A from ``net5328``, B from ``spare_apb_inv0``. Drives the port buffer ``output779`` in place of ``net779``, which keeps its other loads (the internal NOT reset).
   * - ``spare_apb_nand0``
     - NAND of the two ID decodes
     - A from ``eco1__044837_``, B from ``eco1__034716_``
   * - ``spare_apb_nand1``
     - AND of the two ID decodes
     - Both inputs from ``spare_apb_nand0``. Drives A1 of ``eco1__118408_`` in place of ``eco1__044837_``.
   * - ``spare_t9_0_xor``
     - IDCODE bit 28
     - A from ``eco1__042193_`` (the output of ``eco1__107690_``), B from ``eco1__042194_``. Drives D of ``u_tap.dr_shift[28]`` in place of ``eco1__042193_``.

ID bit 0 and IDCODE bit 28 are not a one-wire change. ECO 1's resynthesis left ID bit 0 at a constant 0, so no net in the cone of ``apb_prdata[0]`` is true only at offset 0x000. The load term of ``apb_prdata[0]`` is the AO32 ``eco1__118408_``, whose product inputs are all 1 at offset 0x000, and the decode that ID bit 1 uses (``eco1__034716_``) is low exactly at offset 0x000. The two NAND2 form the AND of its first product input (``eco1__044837_``) and that decode and drive A1 in its place. They lie within 4.9 um of the gates that they join.

``u_tap.dr_shift[28]`` takes its D from the AO32 ``eco1__107690_``, which is 0 in Capture-DR, so it has no IDCODE capture term. Bit 29's term ``eco1__042194_`` (Capture-DR with IDCODE in the instruction register) is added through the XOR2, which acts as an OR because the old input is 0 whenever the new term is 1. The XOR2 is that of the nearest tile group, ``t9_0``, 14.4 um away.

Spares left
~~~~~~~~~~~

Of the 1,036 spare cells of release 1.2, 1,028 stay unused, 147 of the 148 spare flops among them. The APB group keeps ``spare_apb_flop1``, the AOI22, the OAI22, the XOR2 and the BUFx4, with its two tie cells. Group ``t9_0`` keeps every cell but its XOR2, and the other tile groups are unchanged.

Scan chain
~~~~~~~~~~

The used flop is an ``SDFH`` on ``pclk``. It joins chain 15, which holds every pclk flip-flop, between ``u_apb_regs.ptab_base_lo[15]`` and ``u_apb_regs.apb_prdata[31]``, the pclk segment whose two flops lie nearest it (2.4 and 2.3 um). Its SI leaves the tie net for the net of ``ptab_base_lo[15]``'s QN, its QN drives the SI of ``apb_prdata[31]``, and its SE joins the ``scan_en`` net of ``apb_prdata[31]``. Both neighbours are on ``pclk``, so no lockup latch is added.

.. list-table:: Chain 15
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Length
     - 1,171 flops
     - 1,172 flops
   * - Polarity, ``scan_in`` to ``scan_out``
     - inverted
     - true
   * - Spread of the sixteen chains
     - 1,167 to 1,171 flops (0.34%)
     - 1,167 to 1,172 flops (0.43%)

The flop drives the chain from QN alone, which adds one inversion and makes the chain true. The spread stays inside the 1% balance of section Scan. The chain description of release 1.3 is traced from the ECO's final database and differs from release 1.2's by this one flop.

If the two new scan hops need a hold delay, it is taken from the APB group's BUFx4 or from a neighbouring group, because both inverters of the APB group carry the fix. The hold on these hops is reported in the ECO 3 run record.

What stays frozen
~~~~~~~~~~~~~~~~~

The ECO starts from the ECO 2 final database and adds, removes, moves and resizes no cell, fill included. It cuts the used spare pins from their tie nets, joins them as mapped, and routes the touched nets again with an incremental global route and a detailed route of those nets. A ``5_4_eco`` stage reports timing with its own extraction with via resistances and repairs nothing.

Sign-off's frozen check compares the layout with the release 1.2 final DEF and keeps base layers, pins, pin order, outline and clock tree with no exception. Cells added, removed, moved and resized are each held at 0, and the nets routed again are recorded. The used flop's clock pin was already a sink of its leaf net, so the clock tree is release 1.2's. The reference netlist of the equivalence and RTL checks is synthesized from the RTL with ECO 1's and ECO 3's patches, so both prove the metal fix against the new RTL. The LEF is release 1.2's.

Spare-use rules
~~~~~~~~~~~~~~~

The fix follows section Spare cells, Using a spare:

- Every input of a used gate is cut from its tie net and joined to the fix's nets. ``spare_apb_nand1`` takes both inputs from ``spare_apb_nand0``, so no used gate keeps a tied input.
- The used flop keeps its clock pin. D, SI and SE are cut from the tie net, the flop joins the nearest chain of its clock, and the chain's length, polarity and description are traced again.
- The scan shift and floorplan checks treat the used flop as a chain member. The other 147 spare flops stay exempt by their tie connections (D, SI and SE on tie nets, QN unloaded).

Release 1.4
-----------

Release 1.4 mends seven faults of release 1.3's RTL and times the macros at SS and FF from the kit's own corner spread. The RTL is the frozen RTL with ECO 1's and ECO 3's patches and then release 1.4's patches in ``eco/``, applied to a copy. It is laid out anew by the same flow and floorplan scripts, with the same outline, and its signal pins are placed from release 1.3's abstract, so that its abstract is release 1.3's. Release 1.2's spare groups are placed again on the routed database by the same spare stage (``eco/eco2_spares.tcl``). ID reads version 4 and the IDCODE's version field is 4 (0x50540004 and 0x4A7EC0D3).

.. list-table:: Mends of release 1.4
   :header-rows: 1
   :widths: 58 22 20

   * - Mend
     - Section
     - Bench run
   * - A read with an error response on any beat installs nothing.
     - Walks
     - ``test=errors``
   * - A context marked to restart installs nothing until it restarts, also from a fill or a group granted just before the mark.
     - Invalidation and ordering
     - ``test=inval``
   * - The clk copies of PTAB_BASE and PTAB_SIZE load only while the walker is idle, so walks in flight across ``presetn`` alone finish on their table.
     - Clocks, Resets
     - ``test=fence_registers``
   * - APB shows DONE one pclk cycle after the synchronized DONE, always with the run's fail bits.
     - Clocks
     - ``test=bist_apb``
   * - A fault answered during an error handshake waits whole and is logged next, and ERR_STATUS[1] is set only with bit 0.
     - Clocks
     - ``test=errors``
   * - A reservation returned at stage 8 can be taken by an issue in the same cycle, which lets 4 contexts keep one translation every two cycles.
     - Hit pipeline, Sizes and margins
     - ``test=hit``, also with the bench built at 4 and 20 contexts
   * - The TAP loads the instruction, SCAN_MODE and the BIST request on the falling edge of ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 gives.
     - Kilikiti-PTW interface, section TAP
     - ``test=tap``

The macros are derated at SS and FF from the kit's corner spread (section Sizes and margins). To keep stage 3 and the group cache's registers within the cycle, the group tag macros get earlier clock taps and faster repeaters and the group data macros later taps (section Clocking).

Hit latency, the ports, the pins and the minimum length of every reset stay as in release 1.3. The subsections Cells used, Spares left and Scan chain of the release 1.3 section describe release 1.3's layout, not release 1.4's. In release 1.4 the APB read fix and the revision are ordinary logic of the RTL, synthesized with the rest, and no spare cell is used. The chains are stitched anew by placement. Chain lengths, slack, cell and spare counts of release 1.4 are in runs/release14.rst.

Floorplan
---------

The outline is a rectangle at 1.4:1, wide east-west, sized for 66% starting utilization (cells and macros over the core area). All numbers in this section are estimates until trial synthesis replaces them. The outline is fixed at RTL freeze.

.. list-table:: Area estimate
   :header-rows: 1

   * - Item
     - Count
     - Each
     - Area
   * - Scan flip-flops
     - 17,000
     - 0.36 um2
     - 6,120 um2
   * - Other cells
     - 63,000
     - 0.09 um2
     - 5,670 um2
   * - 256x128 macros (16.72 x 84.0 um)
     - 8
     - 1,404 um2
     - 11,236 um2
   * - 128x64 macros (16.72 x 21.6 um)
     - 10
     - 361 um2
     - 3,612 um2
   * - 32x46 macros (6.08 x 11.2 um)
     - 8
     - 68 um2
     - 545 um2

The cells come to 11,790 um2, rounded to 12,000 um2, and the macros to 15,392 um2. At 66% the core is 27,392 / 0.66 = 41,500 um2. At 1.4:1 that is sqrt(41,500 x 1.4) = 241 um wide and 172 um high.

Macro bands:

- North band. The eight group-data macros form four pair tiles, R0 and MY facing, with their pins into a common channel. The channel holds both slices' collars, the group register bits and the comparators. A tile is 2 x 16.72 um plus a channel of about 14.8 um, so 48.2 um wide and 84 um high (4,049 um2). The two tag macros face each other at the middle of the row, so the way select reaches every data macro within about 100 um. Four data tiles and the tag pair (2 x 16.72 um plus the same channel) fill the 241 um row.
- Middle. The lookup pipeline and compare unit sit below the north band, the core-port logic west of centre, the contexts east of centre, and the AXI master, fill path and invalidation unit against the east edge.
- South band. The host translation cache's eight macros form facing pairs (one way's tag and data a pair) under stage 7. The walk cache's eight small macros sit toward the east, near the AXI master. APB, TAP and scan pins pass between the macro pairs.

The south band is the tightest row. Four host-cache pair tiles of about 47.5 um and the walk-cache pairs need close to the full 241 um if every channel holds rows. The floorplan script may stack the host-cache pairs two high or make their channels routing-only under a placement blockage, and trial placement decides.

Keep-outs and placement rules:

- Macros keep R0 or MY, because their pins are on M4 along one side.
- A macro is flush with the core edge or at least 14 um from it, and two macros abut or are at least 14 um apart, because shorter rows beside a macro get no taps.
- Each macro has a placement halo for its pin access and its grid connection on M4 and M5.
- Logic outside the north band starts near 61% local density, so placement density must be watched as the clock tree and repair add cells.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins at 16 contexts
   * - West
     - Core ports in core order, core 0 at the north, then ``clk`` and ``rst_n`` at the middle
     - 642
   * - East
     - AXI4 read master and invalidation
     - 475
   * - South
     - APB, JTAG and scan
     - 121

Up to release 1.3 the pin placer placed the pins inside their edge regions. From release 1.4 the floorplan places every signal pin where release 1.3's abstract has it (``PIN_PLACEMENT`` in ``flow/config.mk``), because the placer's positions follow the netlist and moved pins by up to 2 um along the south edge in the first release 1.4 layouts.

Power grid
----------

Signal routing uses M1 to M7. M8 and M9 carry power only. Every strap layer alternates VDD and VSS, ground first except on M8 and M9, and the pitch below is that of one net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Where
   * - M1, M2
     - horizontal
     - 0.018 um
     - rows
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - core
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - core and large macros
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - core, to the die edges
   * - M5 over macros
     - vertical
     - 0.12 um
     - 2.16 um (1.08 um over 32x46)
     - every macro, joined to its M4 supply bars
   * - M6 over 32x46
     - horizontal
     - 0.288 um
     - 1.08 um
     - walk-cache macros
   * - M7 over macros
     - vertical
     - 0.544 um
     - 2.7 um (1.35 um over 32x46)
     - every macro; 0.64 um is the layer's maximum width
   * - M8
     - horizontal
     - 2.0 um
     - 7.143 um (50/7)
     - whole die, to the edges
   * - M9
     - vertical
     - 2.0 um
     - 7.143 um (50/7)
     - whole die, to the edges

VDD and VSS bumps are each on a 50 um pitch over the whole block, and the VSS array is the VDD array shifted by 25 um in x and in y. The VSS bumps lie 12.5 um from the core origin in x and y. The bump pads are 16 um square. An M9 strap and an M8 strap of the pad's own net run through the centre of every pad. In the IR analysis each bump feeds the grid at the nodes of every M9 strap of its net whose centre line passes under its pad, every 1 um along the pad. At the pitch above these are the centre strap and the two straps 7.143 um to either side, whose centre lines lie 0.86 um inside the pad's edge.

Sizing
~~~~~~

The heavier workload draws about 144 mW, so each rail carries about 206 mA, and the specification's 2.4% is 16.8 mV. Sign-off reads 0.38 to 0.46 ohm a square on M5 to M9, so the top layers are no better than M7 and the mesh must win by area.

- M8 and M9 straps are at most 2.0 um wide, and straps over 1 um wide need 1.0 um of spacing. Straps of the two nets must then be at least 3 um apart.
- A VDD bump lies 25 um from a VSS bump, so a strap of each net falls under every bump only if an odd number of strap pairs spans the 50 um bump pitch. Seven pairs give 7.143 um, 3.571 um between the nets and 1.571 um of spacing. Each net then covers 28% of each layer, about 1.4 ohm a square, against 10 ohm a square for a single 2 um strap a bump pitch.
- The mesh starts with VDD 1.79 um from the core edge, so that a VDD strap of each layer lies within 4 um of the south and west edges, where macros sit.
- Macro supply pins are M4 bars 0.096 um high on a 0.768 um pitch across the macro. The macro grids put an M5 strap of each net over every bar at least every 2.16 um. On the small walk-cache macros the M5 to M6 and M6 to M7 vias limited the drop, so those get M5 and M6 at 1.08 um and M7 at 1.35 um.
- Over the large macros M6 keeps the core's 5.4 um, because signals cross the macros on M6. The first trial with M6 at 1.08 um over every macro took a quarter of the M6 tracks and left 41,499 tracks of global-route overflow.
- The core's straps stay 2 um off each macro's pin edge. Macros that abut get no halo between them, so that their grids reach the macro edges.

The walk-cache corner is the hot spot. Sign-off charges each 32x46 macro its Liberty power (3.3 mW) and 0.6 mW more, so the eight of them draw about 31 mW (45 mA) in 52 x 22 um at the south-east corner. That corner lies 32 um from the nearest VDD bump row and 33 um east of the last VSS bump column.

On the routed layout of the power-grid run (the run record Power grid, 2026-12-24) sign-off read the following. Both workloads pass with 0.06 points of margin.

.. list-table::
   :header-rows: 1

   * - Workload
     - power_mw
     - VDD
     - VSS
   * - Walk storm
     - 144.75
     - 2.344%
     - 2.336%
   * - BIST on all macros
     - 138.81
     - 2.341%
     - 2.330%

The worst point of both rails is ``u_wc_data_2.u_macro`` (16.4 mV). The margin rests on the feed under the whole pad. Fed on the centre strap of each bump alone, the same layout reads 2.83% on VDD and 3.24% on VSS on the walk storm.

Clocking
--------

- The ``clk`` tree is built from the west-edge pin at the middle to a central trunk, and branches from there to the bands.
- The macros' clock pins are taken off the tree and hung on it after CTS, by default at least 50 ps ahead of the register mean at the fast corner, where hold binds. At SS this is about 86 ps. It meets most of the macros' 50 ps input hold without hundreds of buffers, and gives the read paths the same time back.
- The group and host cache tag macros and the group data macros take leads of their own (``MACRO_CLOCK_LEADS`` and ``MACRO_CLOCK_BUFFERS`` in ``flow/config.mk``). The two group tag macros are aimed 85 ps ahead of the register mean at FF and the four host cache tag macros 75 ps, both fed through BUFx8 in place of BUFx4, and the eight group data macros 30 ps ahead. At the SS macro derate the tag read, compare and way select need that time to reach the data macros' address and the group cache's valid, reservation and LRU registers in one cycle, and the host cache's tag read its valid registers (section Sizes and margins).
- The flop-to-macro paths (set index, host cache index, fill data, collars) are budgeted for the SS loss. Delay cells take what hold remains.
- Clock-pin slew must stay under 60 ps at the typical corner. The tree is built to meet 60 ps at the slow corner: once it stands, every driver in the ``clk``, ``pclk`` and ``tck`` trees whose pins read over 45 ps at SS from placement parasitics steps up a size, a clock gate at its largest size gets a buffer at its output, a buffer at its largest size has its loads split between two, and a clock port whose first net is over gets a buffer at its pin (``flow/clock_sizing.tcl``). From release 1.4 the routed ECO stage repeats the sizing on the extracted wires for clock buffers over 55 ps at SS (``ECO_CLOCK_SLEW``, ``flow/eco.tcl``), since routing added up to 22.5 ps to the placement estimate on some leaf nets. The project's own script reads the slew at every pin of the tree at every corner and mode and judges each corner against 60 ps.
- ``pclk`` and ``tck`` get small trees of their own from their south-edge pins.

Sizes and margins
-----------------

The area budget is derived in section Floorplan.

Slot budget at 0.851 ns, slow corner, with 5% OCV, the SRAM's 10% derate on its typical-only view and 25 ps uncertainty, as planned for release 1.0. These are estimates, and the SRAM figures rest on an abstract, typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Path
     - Estimate
     - Margin
   * - Stage 3. Tag clock to output 240 ps, test bypass mux 30, 51-bit compare 150, way bit to eight macros 120, BIST address mux 30, setup 55, uncertainty 25, OCV 60
     - 710 ps
     - 141 ps
   * - Stage 2. Merge match fanned out to 16 contexts, 80-bit equality, OR
     - 550 ps
     - 301 ps
   * - Stage 2. Flop to the tag macros' set index, in a cycle shortened by their early clock (86 ps at SS, so 765 ps available)
     - 450 ps
     - 315 ps
   * - Stage 5. Entry compare and select from the group register
     - 500 ps
     - 351 ps
   * - Stage 4. Data clock to output 240 ps into the group register
     - 380 ps
     - 471 ps

Stage 3 is the limiting path, with 141 ps left after the test bypass, the BIST mux and OCV. The hit latency of 9 cycles (secondary hit) is one cycle inside the bound of 10.

Macro derates. The macros have a typical view only, and every corner times them on it. A 10% derate understates the kit's own spread between corners. Register clock-to-output entries of 50 ps and more in the kit's SS, TT and FF libraries reach 1.598 times TT at SS and 0.673 times TT at FF (``scripts/corner_spread.py``). From release 1.4 the macros therefore take 1.68 late at SS and 0.63 early at FF, which is that spread with the 5% OCV multiplied in. The derates of each corner and of the macros' setup and hold checks are given, with their basis, in ``constraints/ptw_common.sdc``, section MACRO DERATES. Every SS or FF figure through a macro still rests on the typical view and is an estimate.

At 1.68 the tag clock to output of stage 3 grows from 240 to 366 ps and the data macros' setup from 55 to 84 ps. The stage 3 estimate becomes 865 ps, 14 ps over the period, and the paths from the tag macros to the group cache's valid, reservation and LRU registers lose the same 126 ps. Release 1.4 takes the time back in the clock tree (section Clocking). The tag macros' earlier clock also shortens the cycle into their set index (stage 2), which its margin of 315 ps covers. The routed slack of these paths is in runs/release14.rst.

The throughput of one translation every two cycles has no margin, because every request takes exactly two slots. In an all-hit window no fill, re-entry or sweep takes a slot. It needs at least two unfenced ports. Each queue slot is held about 9 cycles from issue until the core takes the response, so one port's four slots carry one request every 2.25 cycles or more. With two ports requesting, each issues one request every 4 cycles and needs at most 2.5 slots. With all four, each issues one every 8 cycles and needs a little over one slot.

The contexts do not limit it at any accepted size. A port slot can issue in cycle c only if no primary slot issued in c-1. A request issued in cycle t returns its reservation at t+7 (primary resolution) or t+8 (secondary resolution), and an issue in that cycle can take it. The reservations still held in cycle c therefore belong to requests issued from c-7 to c-2, and primary slots are at least two cycles apart, so there are at most three. In an all-hit window no context is live, so four contexts leave a reservation for every cycle in which a port slot can issue.

IR budget. The specification's limit is 3% per rail at 1.25 times the heavier of the two peak workloads. Static drop is linear in current, so the limit at the workload's own power is 3% / 1.25 = 2.4%. The two workloads are bench runs of their own, the walk storm (all four ports requesting every cycle, every context busy) and BIST on every macro, and power is taken from the heavier. Every macro is charged its active power at clk:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Each
     - Total
   * - 256x128
     - 8
     - 2.5 mW
     - 20.0 mW
   * - 128x64
     - 10
     - 1.2 mW
     - 12.0 mW
   * - 32x46
     - 8
     - 0.6 mW
     - 4.8 mW

The macros come to 36.8 mW. The logic's power comes from the first power run on the routed layout.

Protocol models
---------------

The invalidation, merge and response ordering is model-checked in Murphi before the context and invalidation RTL is written. The models, what they check, what they leave out and their results are described in the protocol models note (doc/protocol_models.rst).

Status
------

RTL freeze is declared at commit a0f04f6. From then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it: the core is 247.968 x 177.120 um inside a die of 252.288 x 181.440 um (45,775 um2), the outline that 66% starting utilization gave on the frozen RTL at 1.4:1. The layout figures below come from ``make flow-routed-check`` on commit ce26dcb and the IR figures from sign-off's power and ir checks on that layout.

The protocol models found one rule that the first RTL did not follow. A requester that merged onto a walk after the walk issued its group reads could be answered with fault 1 from those reads, although the guest had added the entry in between. The RTL now has the models' fix (section Walks), and the counterexample of the finding and of every wrong variant of the models runs as a bench case in ``test=review``.

``NUM_CONTEXTS`` stays at 13. It was chosen at trial synthesis (80,979 cells). The late-merge rule then grew the design to 84,156 cells, and 12 contexts would now give about 81,400, which is nearer 80,000. The context array was not shrunk after the choice, since the count is an estimate and the design fits the machine's limit of about 110,000 cells.

The plan's macro clock lead is not met. The tree stage hangs each macro on an ungated clk net early enough for it, but the macros in the north-east lie about 340 um of wire from the west clk pin, and at FF the macros' clocks arrive between 40 ps late and 26 ps early against the register mean, not 50 ps early. Hold at every macro input is still met at FF, with 119 hold buffers at macro inputs out of 6,070 in the layout (run record route_first).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Synthesized cells at 16 contexts
     - about 80,000
     - 89,385 (trial synthesis)
   * - ``NUM_CONTEXTS`` chosen
     - 4 to 20
     - 13, giving 84,156 synthesized cells on the frozen RTL
   * - Cell area
     - about 12,000 um2
     - 15,183 um2 in the final layout, with scan flops, taps, the clock trees and hold buffers
   * - Core outline
     - 241 x 172 um
     - 247.968 x 177.120 um, fixed at RTL freeze
   * - Starting utilization
     - 66%
     - 68.0% after detailed placement, 70.1% final
   * - SLVT share of cells
     - at most 32%
     - 11.9% of final cells
   * - Setup slack at SS, every mode
     - not negative
     - +8.2 ps in func, capture and mbist, +3,802 ps in shift, routed and extracted
   * - Hold slack at FF, every mode
     - not negative
     - +10.2 ps, routed and extracted
   * - Router violations
     - none
     - 0
   * - Static IR drop at the workload's power
     - at most 2.4%
     - 2.31% on VDD and 2.37% on VSS on the walk storm
   * - Cycles per translation, all hit
     - at most 2.0
     - 2.00 (``test=hit``)
   * - Hit latency
     - at most 10 cycles
     - 8 for a primary hit, 9 for a secondary hit (``test=hit``)
   * - Chain length spread
     - at most 1%
     - 0.09% (1,167 to 1,168 flops, one lockup latch)
   * - BIST on the final netlist
     - passes
     - passes through APB and the TAP in four states from X (``make bist-gate``)

The table is release 1.0's. Releases 1.1 to 1.3 are ECOs on its layout, described in sections Core port fence (release 1.1), Spare cells (release 1.2) and First APB transfer after reset (release 1.3). Their sign-off figures are in the README and in the run records of the three ECOs. Release 1.4 is a new layout by the same flow (section Release 1.4), and its figures are in runs/release14.rst.
