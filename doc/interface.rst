Kilikiti-PTW interface
======================

This note gives what a user of the walker sees at its ports, in its registers and in memory, and the outcome wherever two requests meet on one address or resource. The numbers here are the ones the testbench and the reference model check.

Ports
-----

All functional ports are on ``clk`` unless the table says otherwise. Every valid/ready pair follows the usual rule: a transfer happens on a rising edge where both are high, a valid stays high with its payload unchanged until the transfer, and a ready may change at any time. No ready is high while the logic behind it is in reset.

Core ports (n = 0 to 3, west edge, core 0 at the north):

=========================  ====  =====  =====================================================
Port                       Dir   Width  Meaning
=========================  ====  =====  =====================================================
``coreN_req_valid``        in    1      request valid
``coreN_req_ready``        out   1      the walker takes the request on this edge
``coreN_req_va``           in    78     guest virtual address
``coreN_req_lpid``         in    12     partition ID
``coreN_req_psize``        in    2      guest page size: 0 = 4 KB, 1 = 64 KB, 2 = 16 MB, 3 reserved
``coreN_req_id``           in    4      request tag; never reused while outstanding on that port
``coreN_rsp_valid``        out   1      response valid
``coreN_rsp_ready``        in    1      the core takes the response
``coreN_rsp_id``           out   4      tag of the request answered
``coreN_rsp_rpn``          out   40     host real page, address bits 51:12
``coreN_rsp_attr``         out   12     attributes, see below
``coreN_rsp_fault``        out   4      fault code, 0 for a translation
=========================  ====  =====  =====================================================

AXI4 read master (east edge). The ID width is ``AXI_ID_W`` = ceil(log2(``NUM_CONTEXTS``)), 4 bits at 16 contexts.

======================  ====  ========  ===============================================
Port                    Dir   Width     Meaning
======================  ====  ========  ===============================================
``axi_arvalid``         out   1
``axi_arready``         in    1
``axi_arid``            out   AXI_ID_W  context number
``axi_araddr``          out   52        byte address, aligned to the read's size
``axi_arlen``           out   8         3 for a group, else 0
``axi_arsize``          out   3         5 for a group, 4 for a partition entry, 3 for a radix entry
``axi_arburst``         out   2         1 (INCR)
``axi_arcache``         out   4         4'b0011 (normal, cacheable, bufferable)
``axi_arprot``          out   3         3'b011 (privileged, non-secure, data)
``axi_rvalid``          in    1
``axi_rready``          out   1         held high outside reset and test mode
``axi_rid``             in    AXI_ID_W
``axi_rdata``           in    256
``axi_rresp``           in    2         OKAY, SLVERR or DECERR; EXOKAY is taken as OKAY
``axi_rlast``           in    1
======================  ====  ========  ===============================================

Narrow reads return their bytes on the lanes of their address (``araddr[4:0]``), as AXI4 states. Beats of different IDs may interleave and arrive in any order between IDs. The walker never writes memory and has no write channels.

Invalidation (east edge):

=====================  ====  =====  ==========================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ==========================================
``inv_req_valid``      in    1
``inv_req_ready``      out   1
``inv_req_data``       in    128    command, see below
``inv_ack_valid``      out   1      one acknowledgement for each command, in order
``inv_ack_ready``      in    1
=====================  ====  =====  ==========================================

APB (south edge, ``pclk``): ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``. APB4 without ``pprot`` and ``pstrb``: every write is a whole word.

JTAG (south edge, ``tck``): ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``. Scan (south edge): ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``. Clock and reset (west edge, middle): ``clk``, ``rst_n``.

Requests and responses
----------------------

A request is taken when ``coreN_req_valid`` and ``coreN_req_ready`` are high on one edge. Each request gets exactly one response on the same port, with its ``id``. Responses on one port can come back in any order. The core must keep ``coreN_rsp_ready`` high for the walker to keep taking requests from that port, because every request issued holds one of the port's four response-queue slots.

``rsp_attr`` of a translation:

=========  ==================================================================
Bits       Meaning
=========  ==================================================================
11:10      coverage: the smaller of the guest and the host page, 0 = 4 KB, 1 = 64 KB, 2 = 2 MB, 3 = 16 MB
9:3        the guest entry's memory attributes, passed through
2:0        permissions, bit 0 read, 1 write, 2 execute: the guest entry's bits ANDed with the host leaf's
=========  ==================================================================

The response's ``rpn`` is the host page of the 4 KB piece that holds the requested address. The translation is valid for the whole naturally aligned block of the coverage size that holds that address, so a core can install it at that size (with ``rpn`` aligned down). A response with a fault has ``rpn`` and ``attr`` zero.

Fault codes:

====  ==================  ======================================================================
Code  Name                Cause
====  ==================  ======================================================================
0     none                translation
1     no match            neither group, read from memory by this walk after the request joined it, holds a matching valid entry
2     partition invalid   ``lpid`` at or above the partition table size, or the entry has V = 0 or a bad size field
3     page size           ``psize`` is 3
4     host group          a host entry on the way to a group address is invalid, or the leaf forbids reads
5     host page           a host entry on the way to the matched guest page is invalid
6     bus error           AXI returned SLVERR on a read of this walk
7     decode error        AXI returned DECERR on a read of this walk
====  ==================  ======================================================================

A request with ``psize`` 3 gets fault 3 whatever its partition ID. When one walk meets both SLVERR and DECERR, the first error response sets the code. A walk that is restarted by an invalidation never answers with a fault taken before the restart. A read with an error response on any beat installs nothing in the caches, and a later request for the page reads it again.

Memory formats
--------------

All tables are little-endian. The walker reads partition entries, groups and radix entries, and nothing else.

Partition table entry (16 bytes at ``PTAB_BASE + lpid * 16``):

=====  =======  ============================================================
Word   Bits     Field
=====  =======  ============================================================
0      63       V
0      51:18    hashed table base, address bits 51:18
0      4:0      HTSIZE: the table holds 2^(11 + HTSIZE) groups, HTSIZE at most 28
1      51:16    host radix root table, address bits 51:16
1      4:0      RTS: index bits of the root level, 1 to 13
=====  =======  ============================================================

Other bits are reserved and read as don't-care. An entry with HTSIZE over 28 or RTS outside 1 to 13 is invalid (fault 2).

Hash. With the page shift p = 12, 16 or 24 for the three page sizes,

    h[38:0] = va[66:28] XOR va[27:p] XOR va[77:67]

with each operand zero-extended at the top. The primary group index is ``h AND mask`` and the secondary ``(NOT h) AND mask``, with mask = 2^(11 + HTSIZE) - 1. A group's guest real address is the base OR'ed with ``index * 128``, so base bits below the table size are ignored.

Guest entry (16 bytes, entry i of a group at ``group + 16 * i``), as one 128-bit little-endian value:

=========  =========================================================
Bits       Field
=========  =========================================================
65:0       virtual page, va[77:12]; bits below the page size are ignored
67:66      page size code
68         H: 1 when the entry lives in its secondary group
69         V
79:70      attributes: 70 read, 71 write, 72 execute, 79:73 memory attributes
127:88     guest real page, address bits 51:12; bits below the page size are ignored
=========  =========================================================

Other bits are reserved and ignored. An entry matches a request when V is 1, H equals the group's role (0 primary, 1 secondary), the page size equals the request's, and the virtual page bits at and above the page size equal the request's. The lowest-numbered matching entry wins. The table must not hold a valid match for one page in both groups. Where the walker sees both, the primary wins.

The guest real address of a match is the entry's page bits at and above the page size joined with the request's ``va`` bits below it.

Host radix entry (8 bytes). Guest real addresses are translated in four levels with 4 KB tables below the root:

=====  ==========================  ===========================
Level  Index                        Leaf size if L = 1
=====  ==========================  ===========================
1      gra[38 + RTS : 39]           not allowed (invalid)
2      gra[38:30]                   1 GB
3      gra[29:21]                   2 MB
4      gra[20:12]                   4 KB (L must be 1)
=====  ==========================  ===========================

=======  =======================================================
Bits     Field
=======  =======================================================
63       V
62       L: leaf
51:12    next table, or the host page frame aligned to its size
2:0      leaves: bit 0 read, 1 write, 2 execute
=======  =======================================================

Other bits are reserved and ignored. A guest real address with bits set above bit 38 + RTS is outside the partition (fault 4 or 5). A group fetch needs the leaf's read bit.

Invalidation command
--------------------

=========  =============================================================
Bits       Field
=========  =============================================================
127:126    kind: 0 guest page, 1 host page, 2 partition, 3 all
125:114    partition ID (kinds 0 to 2)
113:112    page size: guest code for kind 0; host code for kind 1 (0 = 4 KB, 1 = 2 MB, 2 = 1 GB)
77:0       kind 0: the virtual address; kind 1: the guest real address in bits 51:0
=========  =============================================================

Bits 111:78 and the fields that a kind does not use are ignored. The hypervisor changes memory first and then sends the command. After ``inv_ack_valid`` is taken, no response carries a translation that the command removed, and no cache holds one:

- guest page: both groups of that page in that partition (every group of the partition where its partition entry is not cached);
- host page: every group, host translation and walk cache entry of the partition whose guest real address lies in that page;
- partition: everything of that partition, its partition entry included;
- all: every cache entry.

Commands are handled one at a time in arrival order. ``inv_req_ready`` is low from acceptance until the acknowledgement is taken.

Registers
---------

APB offsets, 32-bit registers. An address with ``paddr[1:0]`` not 0 is unlisted. A read of an unlisted offset returns zero with ``pslverr`` high, and a write to one is ignored and ends with ``pslverr`` high. A write to a read-only register is ignored and ends with ``pslverr`` low. Bits that a register does not list read as 0 and ignore writes, and BIST_CTRL reads as 0.

======  ===============  ====  ==========  ============================================================
Offset  Name             Type  Reset       Fields
======  ===============  ====  ==========  ============================================================
0x000   ID               RO    0x50540004  [31:16] "PT", [15:0] version, 4 in release 1.4 (earlier releases in section TAP)
0x004   CTRL             RW    0           [0] ENABLE: take requests and invalidations
0x008   PTAB_BASE_LO     RW    0           [31:16] partition table base bits 31:16
0x00C   PTAB_BASE_HI     RW    0           [19:0] partition table base bits 51:32
0x010   PTAB_SIZE        RW    0           [3:0] the table holds 2^n entries, n at most 12
0x014   STATUS           RO    0           [0] walker idle, [1] ENABLE as seen at clk, [2] BIST running
0x018   PORT_FENCE       RW    0           [3:0] bit n fences core port n (release 1.1; unlisted in release 1.0)
0x020   ERR_STATUS       W1C   0           [0] an error was logged, [1] an error was lost while one was held
0x024   ERR_INFO         RO    0           [3:0] fault code, [5:4] port, [9:6] id, [21:10] partition ID, [23:22] va bits 77:76
0x028   ERR_VA_LO        RO    0           va bits 43:12
0x02C   ERR_VA_HI        RO    0           va bits 75:44
0x040   BIST_CTRL        WO    0           [0] START: writing 1 requests a March C- run
0x044   BIST_STATUS      RO    0           [0] DONE, [1] RUNNING, [2] any fail
0x048   BIST_FAIL        RO    0           [25:0] fail bit of each macro
======  ===============  ====  ==========  ============================================================

The read data and ``apb_pslverr`` are registered at the end of the setup phase, and a write is taken in the access phase. Every transfer ends in its first access cycle, except one that is pending when the pclk reset ends.

From release 1.3, a transfer whose setup phase falls before ``apb_pready`` has risen after ``presetn`` ends once, on the pclk edge after the one on which ``apb_pready`` rises. A read loads its data and ``apb_pslverr`` on the edge on which ``apb_pready`` rises, as in a setup phase. A read of ID therefore returns the ID, a read of an unlisted offset returns zero with ``apb_pslverr`` high, and a write is taken once. Software need not wait before its first transfer.

In releases 1.0 to 1.2, such a read ends on the same edge relative to ``apb_pready``, but with data 0 and ``apb_pslverr`` low whatever the offset, because the read data register is still in reset when it loads. APB does not allow this. Writes are not affected. Software for those releases starts its first read at least two pclk cycles after ``presetn`` rises.

Software writes PTAB_BASE, PTAB_SIZE and PORT_FENCE only while ENABLE is 0 and STATUS[0] is 1. The clk side copies PORT_FENCE while it sees ENABLE low, and PTAB_BASE and PTAB_SIZE while it sees ENABLE low and the walker is idle.

ERR_INFO and the ERR_VA words hold the first fault answered after ERR_STATUS[0] was last cleared, and faults answered in one cycle count in port order, lowest port first. Because faults cross to pclk one record at a time, the record logged after a clear can also be a fault answered up to 9 pclk and 7 clk cycles (about 42 ns at the functional clocks) before the clear. ERR_STATUS[1] is set only together with bit 0. A clear of ERR_STATUS leaves ERR_INFO and the ERR_VA words holding the old record until a new fault is logged.

BIST_STATUS and BIST_FAIL are valid once DONE is 1 and stay until the next run starts. DONE shows one pclk cycle after the end of the run reaches pclk, and it always shows with the run's fail bits. After ``rst_n`` alone they keep showing the run's result until the cleared DONE reaches pclk, within three pclk cycles. A start during a run is ignored.

Fail bit order: 0 to 7 ``u_gc_data_0..7``, 8 and 9 ``u_gc_tag_0..1``, 10 to 13 ``u_htc_tag_0..3``, 14 to 17 ``u_htc_data_0..3``, 18 to 21 ``u_wc_tag_0..3``, 22 to 25 ``u_wc_data_0..3``.

TAP
---

IEEE 1149.1, a 4-bit instruction register that captures 0001, and ``tdo`` driven on the falling edge of ``tck``. ``trst_n`` clears the TAP at once, with or without ``tck``. The instruction, SCAN_MODE and the BIST_CTRL request are updated on the falling edge of ``tck`` in Update-IR and Update-DR. Releases 1.0 to 1.3 update them on the rising edge that leaves those states, half a ``tck`` cycle later.

===========  ======  ========  ==================================================
Instruction  Code    DR bits   Meaning
===========  ======  ========  ==================================================
IDCODE       0001    32        identification code, release in bits 31:28; the reset instruction
SCAN_MODE    0010    1         test mode; Update-DR sets it, it holds while ``tck`` is stopped
BIST_CTRL    0011    1         Update-DR with 1 requests a March C- run
BIST_STATUS  0100    28        captures {RUNNING, DONE, fail[25:0]}, fail in the low bits
BYPASS       1111    1         and every unlisted code
===========  ======  ========  ==================================================

Bit 0 of each data register is shifted out first.

BIST_STATUS captures the fail bits of the clk side while DONE as seen at ``tck`` is 1. ``rst_n`` alone clears the result at clk, and DONE falls at ``tck`` up to three ``tck`` cycles later. A capture in that window can show DONE with fail bits 0.

ID (bits 15:0) and the IDCODE (bits 31:28) carry the release's version:

=============  ==========  ==========
Release        ID          IDCODE
=============  ==========  ==========
1.0, 1.0.1     0x50540001  0x1A7EC0D3
1.1, 1.2       0x50540002  0x2A7EC0D3
1.3            0x50540003  0x3A7EC0D3
1.4            0x50540004  0x4A7EC0D3
=============  ==========  ==========

Where requests meet
-------------------

==========================================================  =====================================================================
Case                                                        Outcome
==========================================================  =====================================================================
Two ports ask for one page                                  Both get the same translation. If the second request reaches the end of the pipeline while the first walk is live, it merges onto that walk. The order of the two responses is free.
Two requests of one port for one page                        As above; the two responses leave the port's queue on two cycles, in either order.
A merge meets the completion of its context                 A merge committed in the cycle that the context answers with a translation or a fault other than 1 is answered by that context. If the answer is fault 1, the merged request is not given it, and the context reads both groups again for that request. A request never merges onto a context that is answering another page.
A cold page, two requests two cycles apart                   One walk; the second merges.
Primary and secondary outcomes of one request                Exactly one response. A primary match answers at the primary slot, else a secondary match at the secondary slot, else the request walks.
A request misses with no context free                       It never issues: a request issues only with a context and a queue slot reserved.
A page fault, with both groups cached                        The walk reads both groups from memory before it answers with fault 1, and each read replaces the cached copy. An entry written since the groups were cached is found. A request that merges onto the walk after its first group read is not answered from those reads, because the walk reads both groups again for it.
An invalidation in each phase of a walk                     The walk is restarted and its requesters stay with it. Data from a read that was outstanding at acceptance is used by nobody. Once marked, the walk installs nothing in any cache until it restarts, also from a fill it was granted just before. After the acknowledgement, no response carries a removed translation.
An invalidation arrives with a response held by the core     The acknowledgement waits until that response has been taken.
An invalidation of a page that a context reads for another   The context restarts and installs nothing from that read.
A guest-page invalidation with its partition entry evicted   Every cached group of that partition is cleared and every context of that partition restarts.
Back-to-back invalidations                                  Handled one at a time; acknowledgements in arrival order.
A fill and a lookup on one set                              A lookup issued before the fill starts sees the old group whole; later lookups miss the victim way until its tag is written. A fill that is abandoned leaves the way invalid. Two fills never share a way.
A hit on a group while its set is being filled               Hits on the other way go on as usual.
BIST starts from APB and TAP together                       One run. Both sides read the same DONE and fail bits.
A BIST start while the walker is busy                       Held until the walker is idle. Core and invalidation readies are low during the run, and every cache is empty after it.
Responses for two requesters on one port                    One per cycle, in any order.
==========================================================  =====================================================================

Port fence
----------

From release 1.1, PORT_FENCE turns core ports off, so that a cluster can be used with a core that failed test. The wires of a core that is turned off may hold any value, X included. A fenced port holds ``coreN_req_ready`` at 0 and never takes a request, whatever ``coreN_req_valid`` and the payload are. It owns no context or queue slot, so it gets no response and its ``coreN_rsp_ready`` is not read. The other ports, the invalidation port, BIST and the TAP work as in release 1.0, with the same throughput and latency.

The port sees the fence through a clk copy of PORT_FENCE, which is loaded on every clk cycle in which ENABLE as seen at clk (STATUS[1]) is 0. The setting procedure is therefore the same as for the table registers: clear ENABLE, wait for STATUS[0] and STATUS[1] to read 1 and 0, write PORT_FENCE, then set ENABLE.

==========================================================  =====================================================================
Case                                                        Outcome
==========================================================  =====================================================================
A fenced port with ``req_valid`` high, random or X          ``req_ready`` stays 0 on every cycle. No request is taken, and ``rsp_valid`` stays 0 (unless a response is owed, below).
An unfenced port next to fenced ones                        As in release 1.0: ready rises in the cycle in which ENABLE reaches clk (at most three clk cycles after the APB write), a request in its first cycle of ready is taken, and a hit takes 9 cycles at most. Two or more unfenced ports together get one hit every 2 cycles. One unfenced port alone gets one hit every 2.25 cycles at best, because each request holds one of its four queue slots about 9 cycles.
PORT_FENCE written while ENABLE is 1                        The register takes the value and a read returns it at once. The ports keep the old fence until clk next sees ENABLE low.
A response owed to a port when it is fenced                 Delivered as usual: ``rsp_valid`` rises and the response waits for ``rsp_ready``. A request taken before the fence changed is answered.
``presetn`` alone, with a fence set                         PORT_FENCE and CTRL clear to 0. Within three clk cycles the walker sees ENABLE fall and every ready is 0. The copy then follows PORT_FENCE = 0, so software writes PORT_FENCE again before it sets ENABLE.
``rst_n`` alone, with a fence set                           PORT_FENCE keeps its value. The clk copy is cleared with the walker and loaded again from PORT_FENCE before any ready rises, with no software action. A fenced port's ready stays 0 through and after the reset. The other core readies rise on the fourth clk edge after ``rst_n`` rises and ``inv_req_ready`` on the fifth (section Resets).
==========================================================  =====================================================================

Caching
-------

A walk that answers with a translation leaves its partition entry, the group that held the match and the host translation of the requested 4 KB piece in the caches, whichever context carried it. A later request for the same piece hits without any memory read, unless an invalidation, a BIST run or ``rst_n`` has cleared the caches or other fills have evicted those entries.

The partition entry cache holds eight entries. With eight or fewer partitions in use since it was last emptied, each partition entry is read from memory once, apart from walks that miss it at the same time, which each read it. When eight other partitions are then used one after another, with no invalidation in between, each of their entries is also read once in the same way.

The walk cache holds the host directory entries of 2 MB regions of guest real space in four ways. With four or fewer regions in use since it was last emptied, the directory entry of each region is read from memory once, apart from walks that miss it at the same time.

Resets
------

=============  =========  ===================================================================================
Reset          Minimum    Effect of this reset alone
=============  =========  ===================================================================================
``rst_n``      16 clk     Clears the walker, its caches' valid bits, the AXI master and the invalidation unit. Outstanding reads are dropped: the L2 port and the fabric are reset with it. An unacknowledged invalidation is dropped. The APB registers keep their values and the clk side copies them again. A BIST run stops without DONE.
``presetn``    4 pclk     Clears the APB registers to their reset values, PORT_FENCE included. The walker sees ENABLE fall within three clk cycles and stops taking requests. Walks in flight finish on the table that software set, and software reads STATUS until bit 0 is 1 before it writes the table registers again. An APB transfer pending at the end of the reset ends once with the register's value from release 1.3, and with data 0 in releases 1.0 to 1.2 (section Registers).
``trst_n``     1 ns low   Clears the TAP and test mode at once. A TAP BIST request not yet seen at clk is dropped.
=============  =========  ===================================================================================

The lengths count cycles of a running clock with the reset low. ``rst_n`` must be low for at least 16 clk cycles, which covers the two-flop synchronizer, the deepest pipeline (9 stages) and the APB copy. ``presetn`` must be low for 4 pclk cycles. Each reset may start in any cycle, in mid-transfer on any port. After the reset is released, a port's ready rises within five cycles of its clock. With ENABLE at 1, the core readies rise on the fourth clk edge after ``rst_n`` rises (two edges in the reset synchronizer and two in ENABLE's), and ``inv_req_ready`` on the fifth, because it is registered once more. After a write of ENABLE, too, ``inv_req_ready`` rises one clk cycle after the core readies. A request in the first cycle of ready is taken. ``apb_pready`` rises on the pclk edge in the table below. In test mode the reset synchronizers are bypassed, so it rises earlier.

===========  ========================  ==============================
Release      ``apb_pready`` rises      In test mode
===========  ========================  ==============================
1.0 to 1.2   second pclk edge after    with ``presetn``, before any
             ``presetn`` rises         pclk edge
1.3          third pclk edge after     first pclk edge after
             ``presetn`` rises         ``presetn`` rises
===========  ========================  ==============================

Release 1.3 holds ``apb_pready`` low for one more cycle, in which a pending read loads (section Registers). The table assumes a running pclk during the reset. In test mode, where the tester may stop pclk for the whole of ``presetn``, release 1.3 sees no edge in the reset, so ``apb_pready`` rises with ``presetn``. The read data register sees no edge in the reset either, and the setup edge of a transfer set up during the reset comes after ``presetn`` rises, so the transfer ends once with the register's value (a read of ID returns the ID).
