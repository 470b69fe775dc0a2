Kilikiti-PTW integration notes
==============================

Kilikiti-PTW is the guest hashed-page-table walker of one four-core cluster, so the die carries one instance per cluster. It is a flat hard block on ASAP7 with a single supply (VDD, VSS), bumped directly on M9. The cores connect on the west edge, the L2 and the fabric on the east edge, and control, JTAG and scan on the south edge.

The ports, memory formats, registers and ordering outcomes are given in the Kilikiti-PTW interface. These notes add what an integrator must arrange around the block. The hand-off views are built by ``make handoff`` from the final layout (section Hand-off views). Figures that rest on the macros' typical-only views are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Domain
   * - ``clk``
     - 1.175 GHz (0.851 ns)
     - 100 MHz
     - walker, caches, AXI, invalidation, BIST
   * - ``pclk``
     - 250 MHz (4 ns)
     - 100 MHz
     - APB slave
   * - ``tck``
     - 25 MHz (40 ns)
     - 25 MHz
     - TAP

The three clocks are asynchronous to each other, and no phase or frequency relation between them is needed. Every crossing is synchronized inside the block. ``clk`` must run for a reset of the walker and for a BIST run, including one started from the TAP. ``tck`` may be stopped whenever the TAP is not in use.

Resets
------

The minimum lengths and the effect of each reset alone are in the Kilikiti-PTW interface, section Resets. Any reset may be asserted in any cycle.

- At power-on, assert all three resets together with ``clk`` and ``pclk`` running. Hold ``rst_n`` for at least 16 clk cycles and ``presetn`` for at least 4 pclk cycles. Where ``pclk`` runs slower than 250 MHz, ``rst_n`` must also last at least one clk period plus three pclk periods.
- ``trst_n`` must be asserted at power-on. The TAP holds test mode, and without ``trst_n`` it can start with test mode set while ``tck`` is stopped. Where no JTAG controller drives ``trst_n``, tie it to the power-on reset.
- The releases can come in any order. Software programs the APB registers after ``presetn`` is released, and requests are taken only once ENABLE is set.
- ``rst_n`` is also the reset of the AXI and invalidation interfaces. The L2 port and the fabric must be reset with it, asserted and released together. The walker drops its outstanding reads at ``rst_n``, and beats of an old read would otherwise reach a new walk that uses the same ARID.
- An invalidation not acknowledged when ``rst_n`` is asserted is dropped. Its source must not wait for that acknowledgement. Every cache is empty after the reset, so the command need not be sent again.
- In test mode the ``rst_n`` and ``presetn`` pins drive the domain resets directly.

AXI read master
---------------

- The walker only reads. It has no write channels and never writes memory.
- ARID is the number of the walk context that issues the read, and ``AXI_ID_W`` is ceil(log2(``NUM_CONTEXTS``)), 4 bits at 16 contexts. Each context has at most one read outstanding, so at most ``NUM_CONTEXTS`` reads are outstanding.
- There are three kinds of read. A group is one 128-byte INCR burst of four 256-bit beats. A partition entry (16 bytes) and a radix entry (8 bytes) are single narrow beats, whose bytes come on the lanes of ``araddr[4:0]``. Every read is aligned to its size, so none crosses a 4 KB boundary. The AR field values are in the interface, section Ports.
- Beats of different IDs may interleave and arrive in any order between IDs. Beats of one ID come in order, as AXI4 requires.
- ``axi_rready`` is held high outside reset and test mode, so the walker never stalls the R channel. Beats of a read whose context was restarted are taken and discarded.
- SLVERR and DECERR end the walk with faults 6 and 7. EXOKAY is taken as OKAY.
- The walker has no time-out. The L2 must answer every read, or the context that issued it waits forever.
- The reads must see the stores that the hypervisor and the guests made visible before them, so the L2 port must be coherent with the cores' stores to the page tables.

Invalidation
------------

The hypervisor owns the invalidation port. A command is taken only while CTRL.ENABLE is 1 and no BIST run is running. Commands are handled one at a time, so ``inv_req_ready`` stays low from acceptance until the acknowledgement is taken.

.. list-table:: Invalidation sequence
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Change the tables in memory.
   * - 2
     - Make the change visible to reads from the walker's AXI port (a barrier on the hypervisor's side).
   * - 3
     - Send the command on ``inv_req_data`` with ``inv_req_valid``.
   * - 4
     - Wait for ``inv_ack_valid`` and take it with ``inv_ack_ready``.
   * - 5
     - Invalidate the cores' own TLBs for the same range. A response delivered before the acknowledgement may hold the old translation.

.. list-table:: Command kind by what changed
   :header-rows: 1
   :widths: 40 20 40

   * - Change
     - Kind
     - Address and size
   * - A guest entry
     - 0, guest page
     - Virtual address and guest page size
   * - A host radix entry
     - 1, host page
     - Guest real address and host page size
   * - A partition table entry, or a whole partition
     - 2, partition
     - None
   * - Everything
     - 3, all
     - None

The acknowledgement also waits until every response queued before the sweep ended has been taken. A core that holds its ``rsp_ready`` low therefore delays the acknowledgement.

APB programming
---------------

.. list-table:: Start-up
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Build the partition table, the guest hashed tables and the host radix tables in memory.
   * - 2
     - With CTRL.ENABLE at 0, write PTAB_BASE_LO, PTAB_BASE_HI and PTAB_SIZE.
   * - 3
     - Write 1 to CTRL.ENABLE.
   * - 4
     - Read STATUS until bit 1 (ENABLE as seen at clk) is 1.

While ENABLE is 0 the core and invalidation readies are low, so requests wait rather than fault.

.. list-table:: Moving the partition table
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Stop the cores' requests for the partitions concerned.
   * - 2
     - Write 0 to CTRL.ENABLE. Walks in flight finish.
   * - 3
     - Read STATUS until bit 0 (idle) is 1 and bit 1 is 0.
   * - 4
     - Write PTAB_BASE_LO, PTAB_BASE_HI and PTAB_SIZE.
   * - 5
     - Write 1 to CTRL.ENABLE and read STATUS until bit 1 is 1.
   * - 6
     - Send an invalidation of kind all and wait for its acknowledgement, then let the cores resume.

Note that a change of the PTAB registers does not clear the partition entry cache. Entries cached from the old table stay until an invalidation removes them, which is why step 6 is needed.

Error log. ERR_INFO, ERR_VA_LO and ERR_VA_HI hold the first fault answered since ERR_STATUS bit 0 was last cleared. Software reads them and then writes 1 to ERR_STATUS bit 0. ERR_STATUS bit 1 shows that a later fault was lost while one was held.

BIST
----

A BIST run is March C- on all 26 macros at clk and takes about 2,560 clk cycles (2.2 us). A start from either side is held until the walker is idle, and the readies stay high while it is held, so software stops traffic (CTRL.ENABLE to 0) before it starts BIST, or the start can wait behind steady traffic. During the run the core and invalidation readies are low. Every cache is empty after the run, so traffic resumes with misses. An ``rst_n`` during a run stops it without DONE.

.. list-table:: BIST from APB
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Write 1 to BIST_CTRL bit 0 (START).
   * - 2
     - Read BIST_STATUS until bit 0 (DONE) is 1.
   * - 3
     - Read BIST_STATUS bit 2 (any fail) and BIST_FAIL[25:0].

.. list-table:: BIST from the TAP
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Keep ``clk`` running and ``rst_n`` released, since the run is at clk.
   * - 2
     - Load instruction 0011 (BIST_CTRL), shift a 1 into the 1-bit data register and pass Update-DR.
   * - 3
     - Load instruction 0100 (BIST_STATUS) and shift out 28 bits. Bits 0 to 25 are the fail bits, bit 26 is DONE and bit 27 is RUNNING, with bit 0 first.
   * - 4
     - Repeat the shift until DONE is 1.

The order of the fail bits is in the interface, section Registers. APB and the TAP read the same result, and starts from both sides that meet make one run.

Test mode and scan
------------------

- Test mode is entered through the TAP. Load instruction 0010 (SCAN_MODE), shift a 1 and pass Update-DR. Test mode holds while ``tck`` is stopped, and ``trst_n`` must stay high for the whole test because it clears test mode.
- Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]`` and hold every clk and pclk flip-flop. Their lengths are within 1% of each other, and a lockup latch sits wherever a chain changes clock. The TAP and the reset synchronizers are not on the chains.
- ``scan_en`` at 1 shifts, with ``clk`` and ``pclk`` driven at 100 MHz. Capture is at speed with ``scan_en`` at 0, ``clk`` at 0.851 ns and ``pclk`` at 4 ns.
- In test mode the macros' read data follow their write-data inputs, so scan does not test the macros (BIST does). The core-port valid outputs, ``axi_arvalid``, ``axi_rready`` and ``inv_ack_valid`` are held low, so the neighbours see no transfer.
- To leave test mode, load SCAN_MODE with 0 or assert ``trst_n``. Then assert ``rst_n`` and ``presetn`` before functional use, because the scan load leaves arbitrary state.
- In functional use ``scan_en`` must be 0. It is also the test enable of every clock gate.

The hand-off includes a chain description, generated by the stitching step from the final layout. For each chain it gives the scan-in and scan-out ports, the length, the ordered scan flip-flop instances with their clocks, and the lockup latches.

Physical
--------

The outline is estimated at 241 x 172 um and is fixed at RTL freeze. The block routes signals on M1 to M7, and its M8 and M9 carry the power straps, so the top routes no signal over it.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``core0_*`` to ``core3_*`` in core order, core 0 at the north, with ``clk`` and ``rst_n`` at the middle
   * - East
     - ``axi_*`` and ``inv_*``
   * - South
     - APB (with ``pclk`` and ``presetn``), JTAG and scan

The block's M8 and M9 straps are pitched to the die's bumps. VDD and VSS bumps are each on a 50 um pitch, and the VSS array is the VDD array shifted by 25 um in x and in y. The pads are 16 um square, each over an M9 strap of its own net. The block must be placed so that its straps lie under the die's bumps of the same net, at the offset that its LEF gives.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final layout of the flow folder (``FLOW_DIR``). Each view is made again when the layout or its script changes. The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - View
     - File
     - Contents
   * - GDS
     - ``ptw_top.gds``
     - Layout of the block, merged from the routed DEF and the kit's cell layouts of the three threshold flavors. The memory macros are empty cells, see below.
   * - LEF
     - ``ptw_top.lef``
     - Abstract with the outline, the signal pins on M4 and M5, the power pins on M9, and every layer from M1 to M9 blocked over the whole die
   * - Liberty
     - ``ptw_top_SS.lib``, ``ptw_top_FF.lib``, ``ptw_top_TT.lib``
     - Timing model of the block in mode ``func``, one file for each corner
   * - Netlist
     - ``ptw_top.v``
     - Final Verilog netlist, scan stitched, without fill and tap cells
   * - SPEF
     - ``ptw_top_SS.spef``, ``ptw_top_FF.spef``, ``ptw_top_TT.spef``
     - Parasitics extracted from the final layout
   * - SDC
     - ``ptw_top_func.sdc`` and one file for each other mode
     - The mode's constraint files joined in the order that sign-off reads them, in ps and fF
   * - Chain description
     - ``scan_chains.json``
     - As in section Test mode and scan
   * - BIST description
     - ``bist.json``
     - Macros in fail-bit order with their masters and sizes, the March C- elements, the BIST registers and the TAP instructions

Note the following when the views are used:

- The kit ships no layout for the fakeram macros, so their cells in the GDS are empty and sign-off checks them as black boxes. The integrator must merge the memories' own layouts under the same cell names (``fakeram_256x128``, ``fakeram7_128x64``, ``fakeram_32x46``).
- Each timing model is written in a session that loads only its own corner, because with several corners loaded every model gets the slow corner's clock-to-output times. The constraints used for them have no ``set_driving_cell``, because the model would otherwise carry the input driver's delay in every arc. The top must give its own drivers.
- Path exceptions with ``-through`` or ``-to`` are left out of the models, so the models can be tighter than the block's own timing.
- The kit has one set of extraction rules, so the three SPEF files carry the same resistance and capacitance.
- The abstract's M9 blockage covers the supply pins too, so the top's bumps and grid must be allowed to land on the pins inside it.
- The SDC files source the sign-off command's helper for the clock arrival (``at_mean_arrival``), which places the port budgets at the mean arrival of the clock at the registers.
- The chain description is written when the chains are stitched, after placement. ``make handoff`` traces the final database again and stops unless it gives the same chains, flip-flops, order, clocks and lockup latches.

IDCODE
------

The IDCODE register reads 0x1A7EC0D3. That is version 0x1 in bits 31:28, part number 0xA7EC in bits 27:12, a placeholder manufacturer code of 0x069 in bits 11:1, and the mandatory 1 in bit 0. The manufacturer field must be set to the integrator's JEDEC identity code at integration. The value is ``IDCODE_VALUE`` in ``rtl/ptw_pkg.sv``, and a change takes a new synthesis and layout run.

Power
-----

The power of the block will be given from the first power run on the routed layout, for both peak workloads (the walk storm and BIST on every macro). The macros alone draw 36.8 mW at clk when every one is active. Static IR drop inside the block is held to 2.4% per rail at the heavier workload's power, and the drop of the die's grid adds to it.
