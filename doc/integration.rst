Kilikiti-PTW integration notes
==============================

Kilikiti-PTW is the guest hashed-page-table walker of one four-core cluster, and the die carries one instance per cluster. It is a flat hard block on ASAP7 with one supply (VDD, VSS), bumped directly on M9. The cores connect on the west edge, the L2 and the fabric on the east edge, and APB, JTAG and scan on the south edge.

The ports, memory formats, registers and ordering outcomes are given in the Kilikiti-PTW interface, and scan and BIST in the Kilikiti-PTW test notes. These notes give what the integrator must arrange around the block. The tables under ``doc/tables`` are generated from a layout and its hand-off views, and each names the run it came from. Figures that rest on the macros' typical-only views are estimates.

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

The three clocks are asynchronous to each other, and every crossing is synchronized inside the block. ``clk`` must run for a reset of the walker and for every BIST run, including one started from the TAP. ``tck`` may be stopped whenever the TAP is not in use. Uncertainty inside the block is 25 ps for setup and 8 ps for hold.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the propagated clock arrival from each clock pin to the block's registers on the extracted final layout. The port budgets of the block count from the mean arrival, so the top balances its clock tree to the mean. Macros and clock gates are left out of the table. The macro clock pins of run 17 arrive between 42.8 ps earlier and 29.6 ps later than the register mean at FF, and between 62.6 ps earlier and 52.3 ps later at SS.

.. include:: tables/clock_insertion.rst

The Liberty models give the clock tree path at each clock pin over every sink, macros included, in section Port timing. Those ranges are wider than the register range above and must not be used as the balancing target.

Resets and start-up
-------------------

The minimum lengths and the effect of each reset alone are in the Kilikiti-PTW interface, section Resets.

.. list-table:: Power-on sequence
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - With ``clk`` and ``pclk`` running, assert ``rst_n``, ``presetn`` and ``trst_n`` together.
   * - 2
     - Hold ``trst_n`` low for at least 1 ns, ``presetn`` for at least 4 pclk cycles and ``rst_n`` for at least 16 clk cycles. Where ``pclk`` runs slower than 250 MHz, ``rst_n`` must also last at least one clk period plus three pclk periods.
   * - 3
     - Release the three resets in any order.
   * - 4
     - Program the APB registers (section APB programming) once ``presetn`` is released. Requests are taken only once ENABLE is set.

``trst_n`` must go low at power-on, before ``rst_n`` and ``presetn`` are released. The TAP holds test mode and can start with it set, and ``trst_n`` clears it at once. A change of test mode leaves the clk and pclk state arbitrary until ``rst_n`` and ``presetn`` are asserted again, so test mode must already be clear when those resets end. Once that holds, the order of the releases does not matter. Where no JTAG controller drives ``trst_n``, tie it to the power-on reset.

Other rules:

- Any reset may be asserted in any cycle, in mid-transfer on any port.
- ``rst_n`` is also the reset of the AXI and invalidation interfaces. The L2 port and the fabric must be reset with it, asserted and released together. The walker drops its outstanding reads at ``rst_n``, and beats of an old read would otherwise reach a new walk that uses the same ARID.
- An invalidation not acknowledged when ``rst_n`` is asserted is dropped. Its source must not wait for that acknowledgement. Every cache is empty after the reset, so the command need not be sent again.
- In test mode the ``rst_n`` and ``presetn`` pins drive the domain resets directly, without the synchronizers.

Test mode
---------

Test mode is entered only through the TAP, by instruction 0010 (SCAN_MODE) with a 1 in its data register. In functional use ``scan_en`` must be tied or driven to 0, because it is also the test enable of every clock gate, and the scan pins must be reachable from the die's test access. Test mode holds while ``tck`` is stopped, and ``trst_n`` clears it at once. To return to functional use after a test, assert ``trst_n`` (or load SCAN_MODE with 0) and then ``rst_n`` and ``presetn``. The protocol is in the Kilikiti-PTW test notes, section Test protocol.

AXI read master
---------------

- The walker only reads. It has no write channels and never writes memory.
- ARID is the number of the walk context that issues the read. ``AXI_ID_W`` is ceil(log2(``NUM_CONTEXTS``)), which is 4 bits at the 13 contexts of this release. Each context has at most one read outstanding, so at most 13 reads are outstanding.
- A group is one 128-byte INCR burst of four 256-bit beats. A partition entry (16 bytes) and a radix entry (8 bytes) are single narrow beats, whose bytes come on the lanes of ``araddr[4:0]``. Every read is aligned to its size, so none crosses a 4 KB boundary.
- Beats of different IDs may interleave and arrive in any order between IDs. Beats of one ID come in order, as AXI4 requires.
- ``axi_rready`` is held high outside reset and test mode, so the walker never stalls the R channel.
- SLVERR and DECERR end the walk with faults 6 and 7. EXOKAY is taken as OKAY.
- The walker has no time-out. The L2 must answer every read, or the context that issued it waits forever.
- The L2 port must be coherent with the cores' stores to the page tables, because the reads must see the stores that the hypervisor and the guests made visible before them.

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
   * - A host radix leaf
     - 1, host page
     - Guest real address and host page size
   * - A host directory entry at level 2 or 3
     - 1, host page
     - Guest real address and the size of the region that the entry maps: 1 GB at level 2, 2 MB at level 3
   * - A host radix entry at level 1, or the radix root
     - 2, partition
     - None
   * - A partition table entry, or a whole partition
     - 2, partition
     - None
   * - Everything
     - 3, all
     - None

The acknowledgement also waits until every response queued before the sweep ended has been taken, so a core that holds its ``rsp_ready`` low delays it.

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
     - With CTRL.ENABLE at 0, read STATUS until bit 0 (idle) is 1. After ``presetn`` alone, walks in flight may still be finishing on the old table.
   * - 3
     - Write PTAB_BASE_LO, PTAB_BASE_HI and PTAB_SIZE.
   * - 4
     - Write 1 to CTRL.ENABLE.
   * - 5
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

A change of the PTAB registers does not clear the partition entry cache, which is why step 6 is needed.

ERR_INFO, ERR_VA_LO and ERR_VA_HI hold the first fault answered since ERR_STATUS bit 0 was last cleared. Software reads them and then writes 1 to ERR_STATUS bit 0. ERR_STATUS bit 1 shows that a later fault was lost while one was held.

BIST is started and read through APB or the TAP as the Kilikiti-PTW test notes describe in section BIST. Software clears CTRL.ENABLE before it starts a run, because a start waits until the walker is idle.

From release 1.1, a core that failed test is fenced off with PORT_FENCE, in the same steps as a move of the partition table: clear CTRL.ENABLE, read STATUS until bit 0 is 1 and bit 1 is 0, write PORT_FENCE, then set CTRL.ENABLE. ``presetn`` clears PORT_FENCE, so the boot code writes it again after every ``presetn`` and before ENABLE. ``rst_n`` alone needs nothing. In releases 1.0 to 1.2 the first read after ``presetn`` must wait two pclk cycles. From release 1.3 it need not wait (Kilikiti-PTW interface, section Registers).

Port timing
-----------

The tables below summarize the Liberty models by port group and corner. Setup and hold are the requirements at the block's pin against the clock at the block's clock pin, so the top adds its own clock skew between the two. A negative setup means the data may arrive after the clock edge. The ports of the four cores are folded into one ``coreN`` group.

.. include:: tables/port_timing.rst

Notes on the figures:

- ``scan_en`` is held at 0 in ``func`` and is untimed in the models. Shift is timed by the block's own ``shift`` mode at 100 MHz.
- ``axi_arburst``, ``axi_arcache`` and ``axi_arprot`` are constants, and the clock pins themselves carry no setup or hold.
- The core request inputs need negative setup and up to about 240 ps of hold at SS, so the top must hold them that long after the clock edge at the block's pin.
- In the session that wrote the models of run 17, with no input drivers and the model constraints, ``func`` read +23.16 ps of setup at SS and -1.79 ps of hold at FF. The hold path runs from ``core3_req_lpid[4]`` through its input buffer and one gate to ``g_port[3].u_port.in_key[72]``; without a driver the pin switches in 0 ps. With the SDC's BUFx2 driver the flow reads +12.27 ps of hold at FF in ``func`` on the same layout, and sign-off's hold check passes. These are not sign-off figures; the model's hold arc of that pin carries the requirement to the top.

Physical
--------

The die is 252.288 x 181.440 um with a core of 247.968 x 177.120 um, fixed at RTL freeze. The block routes signals on M1 to M7. Its M8 and M9 carry only the power mesh, so the top routes no signal over it.

Pins
~~~~

Signal pins lie on M4 on the west and east edges and on M5 on the south edge. The north edge has none. Core 0 is the northernmost port on the west edge, and ``clk`` and ``rst_n`` lie between core 1 and core 2.

.. include:: tables/pin_map.rst

Bumps
~~~~~

VDD and VSS bumps are each on a 50 um pitch, and the VSS array is the VDD array shifted by 25 um in x and in y. The pads are 16 um square. The block's M8 and M9 straps are 2 um wide on a 7.143 um pitch a net (seven pairs a bump pitch), so an M9 and an M8 strap of the pad's own net run through the centre of every pad, with one more M9 strap of the net 7.143 um to either side under the pad. The block must be placed so that its straps lie under the die's bumps of the same net at the positions below. The IR figures of section Power count each bump as feeding all three straps under its pad.

.. include:: tables/bumps.rst

Power
-----

The figures below are copied from the run records of run 17 (runs/closure_final.rst) and are not generated.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 18 28

   * - Workload
     - Power
     - VDD drop
     - VSS drop
     - Run
   * - Walk storm
     - 145.36 mW
     - 2.19% (15.3 mV)
     - 2.02% (14.2 mV)
     - run 17, the whole sign-off run's power and ir checks
   * - BIST on all macros
     - 139.52 mW
     - 2.18% (15.3 mV)
     - 2.01% (14.1 mV)
     - run 17, ``signoff run --only power,ir`` with the BIST workload

The specification's limit is 2.4% of static drop per rail at the heavier workload's own power, which is the walk storm's. Each rail carries about 208 mA at that power with the 0.7 V supply. The worst points lie at the south-east walk-cache macros: ``u_wc_data_0.u_macro`` on VDD and ``u_wc_data_2.u_macro`` on VSS. Sign-off charges each macro its Liberty power and the specification's macro power on top.

The drop of the die's grid and bumps adds to the block's own. The block leaves 0.21 points of margin on VDD and 0.38 points on VSS on run 17, and the margin rests on each bump feeding all three M9 straps under its pad. Fed on the centre strap alone, the layout of run 10 read 2.83% on VDD and 3.24% on VSS.

Kit limits
----------

- The fakeram macros (``fakeram_256x128``, ``fakeram7_128x64``, ``fakeram_32x46``) have a typical Liberty view only, and every corner times them with that view. Releases 1.0 to 1.3 use a 10% cell derate on them in place of the 5% OCV of the cells. From release 1.4 they are derated at SS and FF from the kit's own corner spread (Kilikiti-PTW specification, section Sizes and margins). SS and FF figures that pass through a macro are estimates.
- The kit ships no layout for these macros, so their cells in the GDS are empty and sign-off checks them as black boxes. The memories' own layouts must be merged under the same cell names before tape-out.
- The kit has one set of extraction rules for all corners.
- ASAP7 has no scan flip-flop with an asynchronous reset, so the clk and pclk flip-flops reset synchronously and the resets need running clocks.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final layout of the flow folder (``FLOW_DIR``). The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents
   * - GDS
     - ``ptw_top.gds``
     - Layout of the block with the kit's cell layouts of the three threshold flavors. The memory macros are empty cells.
   * - LEF
     - ``ptw_top.lef``
     - Outline, signal pins on M4 and M5, supply pins on M9, every layer from M1 to M9 blocked over the die
   * - Liberty
     - ``ptw_top_SS.lib``, ``ptw_top_TT.lib``, ``ptw_top_FF.lib``
     - Timing model of mode ``func``, one file for each corner
   * - Netlist
     - ``ptw_top.v``
     - Final Verilog netlist, scan stitched, without fill and tap cells
   * - SPEF
     - ``ptw_top_SS.spef``, ``ptw_top_TT.spef``, ``ptw_top_FF.spef``
     - Parasitics of the final layout
   * - SDC
     - ``ptw_top_func.sdc``, ``ptw_top_shift.sdc``, ``ptw_top_capture.sdc``, ``ptw_top_mbist.sdc``
     - Each mode's constraint files joined in the order that sign-off reads them, in ps and fF
   * - Chain description
     - ``scan_chains.json``
     - Chains with their ports, ordered flip-flops, clocks and lockup latches
   * - BIST description
     - ``bist.json``
     - Macros in fail-bit order, March C- elements, BIST registers and TAP instructions

Notes on the views:

- Each timing model is written in a session that loads only its own corner, because with several corners loaded every model gets the slow corner's clock-to-output times.
- The models are written from ``func`` without ``set_driving_cell``, so the top must give its own drivers. They carry the 5% OCV derate and the macro derates of the block's constraints for their corner.
- Path exceptions with ``-through`` or ``-to`` are left out of the models, so the models can be tighter than the block's own timing.
- The kit has one set of extraction rules, so the three SPEF files carry the same resistance and capacitance.
- The abstract's M9 blockage covers the supply pins as well, so the top's bumps and grid must be allowed to land on the pins inside it.
- The SDC files source the sign-off command's helper for the clock arrival (``at_mean_arrival``), which places the port budgets at the mean arrival of the clock at the registers.
- ``make handoff`` traces the chains again on the final database and stops unless they equal the flow's chain description. Run 14 (layout of ce26dcb) fails this comparison, because its chain description was traced from an earlier placement. The description must be traced again (``make $(FLOW_DIR)/scan_chains.json``) before the hand-off of a layout.

Release 1.1
-----------

Release 1.1 is ECO 1, the core port fence, made on the release 1.0 layout. For chip integration it changes the following, and nothing else:

- No pin, bump, strap, outline or macro moves. The LEF of release 1.1 (``handoff/eco1/ptw_top.lef``) carries the same pins as release 1.0's.
- APB offset 0x018 is PORT_FENCE, RW, reset 0. In release 1.0 it was unlisted and answered with ``pslverr``.
- ID reads 0x50540002 (version 2) and the IDCODE 0x2A7EC0D3 (version 2), so software and the tester can tell the releases apart. A tester program that compares the IDCODE must take the new value.
- The timing views are those of ``handoff/eco1``, written from the ECO's layout in the same way as the release's. The table below compares their core-port arcs with release 1.0's (``scripts/compare_views.py``, run 20): the least and greatest table entry of each group, and the largest change of an entry. The payload pins (address, partition ID, page size, tag) keep their release timing within 3 ps, because their registers and load enables are those of release 1.0. ``coreN_req_valid`` and ``coreN_req_ready`` pass the new fence logic, and the top must budget for their new values.

.. list-table:: Core-port arcs, release 1.0 against release 1.1 (ps)
   :header-rows: 1
   :widths: 30 8 22 22 18

   * - Arc
     - Corner
     - Release 1.0
     - Release 1.1
     - Largest change
   * - Payload inputs, hold
     - SS
     - 74.63 to 282.41
     - 74.66 to 282.55
     - +2.70
   * - Payload inputs, hold
     - FF
     - 65.82 to 169.76
     - 65.85 to 169.82
     - +1.31
   * - ``coreN_req_valid``, hold
     - SS
     - 91.52 to 213.45
     - 91.02 to 242.17
     - +52.29
   * - ``coreN_req_valid``, hold
     - FF
     - 69.06 to 134.64
     - 73.57 to 148.62
     - +31.00
   * - ``coreN_req_valid``, setup
     - SS
     - 36.24 to 158.67
     - 41.28 to 172.52
     - +27.94
   * - ``coreN_req_ready``, clock to output
     - SS
     - 426.39 to 858.81
     - 441.84 to 869.30
     - +47.33
   * - ``coreN_req_ready``, clock to output
     - FF
     - 252.02 to 452.71
     - 250.77 to 473.82
     - +29.33

- A fenced core's request inputs still reach the payload registers of its port, which load with the release 1.0 enable and are on the scan chains. In scan capture those flip-flops can take X from an unpowered core, so the tester masks them on such a die, or the top clamps the dead core's outputs. Functional operation is not affected, because the valid bit of a fenced port never sets.

Release 1.2
-----------

Release 1.2 is ECO 2, which adds 74 groups of spare cells (1,036 cells) to the release 1.1 layout so that later fixes can be made in metal alone (Kilikiti-PTW specification, section Spare cells). It changes no function. For chip integration it changes the following, and nothing else:

- No pin, bump, strap, outline or macro moves. The LEF of release 1.2 (``handoff/eco2/ptw_top.lef``) is byte for byte release 1.1's.
- ID and IDCODE read as in release 1.1, since the RTL is release 1.1's. A tester tells the releases apart only by the GDS and netlist sums in the README.
- The spare flip-flops are on no chain, and the chain description is release 1.1's, traced again from the release 1.2 database.
- The SPEF files and the Liberty models of ``handoff/eco2`` come from an extraction that includes the kit's via resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), as sign-off's extraction does. Releases 1.0 and 1.1 stay as released, without them. The extraction is OpenROAD's, made from the final DEF, so it also splits capacitance between ground and coupling as sign-off's does, which the router's own extraction did not (runs/timing_correlation.rst). The three SPEF files still carry the same resistance and capacitance.

The views were built twice on the same layout, first with release 1.1's extraction and then with the via resistances (``make eco2-compare``, ECO 2 run record). The table gives, for each interface, the largest change of any table entry against release 1.1 (``scripts/compare_views.py``).

.. list-table:: Largest change of an arc entry against release 1.1 (ps)
   :header-rows: 1
   :widths: 34 8 29 29

   * - Arcs
     - Corner
     - Spares alone
     - Spares and the via-resistance extraction
   * - Core ports, every group
     - SS
     - -3.81 to +3.36
     - -6.54 to +9.27
   * - Core ports, every group
     - FF
     - -1.94 to +1.63
     - -4.01 to +5.05
   * - AXI outputs, clock to output
     - SS
     - +0.38 to +19.18
     - -42.07 to +28.98
   * - AXI outputs, clock to output
     - FF
     - -0.60 to +17.78
     - -3.32 to +18.87
   * - AXI and invalidation inputs
     - SS
     - -6.40 to +5.78
     - -17.40 to +12.80
   * - APB outputs, clock to output
     - SS
     - 0.00 to +1.90
     - -15.27 to +38.19
   * - Scan and JTAG
     - SS
     - -5.12 to +4.98
     - -17.39 to +3.26

The spares alone move the models by their clock-pin load and the rerouted leaf nets. On the 81 leaf nets that gained a spare flop, the latest clock arrival rose by up to 6.2 ps at SS, and the AXI outputs' least clock-to-output rose from 420.5 to 425.2 ps at SS. The larger moves in the last column are the extraction's. The top must take the release 1.2 models in place of release 1.1's.

Release 1.3
-----------

Release 1.3 is ECO 3, made in metal and vias alone on the release 1.2 layout with spare cells that release 1.2 placed (Kilikiti-PTW specification, section First APB transfer after reset (release 1.3)). An APB read that is pending when ``presetn`` ends now ends once with the register's value, where releases 1.0 to 1.2 ended it with data 0. For chip integration it changes the following, and nothing else:

- No pin, bump, strap, outline, macro or cell moves. The LEF of release 1.3 (``handoff/eco3/ptw_top.lef``) carries release 1.2's pins and outline, and the ECO 3 run record compares the two files.
- ``apb_pready`` rises one pclk edge later after ``presetn``: on the third edge, and in test mode on the first edge after ``presetn`` rises, where earlier releases raise it with ``presetn`` (Kilikiti-PTW interface, section Resets). A master that waits for ``apb_pready`` needs no change, and boot code no longer waits two pclk cycles before its first read. A top-level test that expects ``apb_pready`` on a fixed edge after ``presetn`` must take the later edge.
- ID and the IDCODE carry version 3 (Kilikiti-PTW interface, section TAP). A tester program that compares the IDCODE must take the new value.
- The chain description differs from release 1.2's by one flop on chain 15, which lengthens that chain to 1,172 flops and makes it true from ``scan_in`` to ``scan_out`` (Kilikiti-PTW test notes, section Scan chains).
- The BIST description lists release 1.2's macros, March elements, registers and instructions. Its text for the IDCODE instruction is taken from the interface, which no longer names one release's code there. Generated from this interface, the description differs from release 1.2's in that text alone. Its ``idcode`` field is read from the RTL package of the release: 0x3A7EC0D3 for release 1.3. The descriptions of releases 1.1 and 1.2 as released read the release 1.0 package and give 0x1A7EC0D3, which is wrong for them; built from the current scripts they give 0x2A7EC0D3.
- The timing views are written from the ECO's layout with release 1.2's extraction with via resistances. The port buffer of ``apb_pready`` is now driven by a spare NOR2 of the APB group and the touched nets are routed again, so the APB arcs move. The ECO 3 run record compares the views with release 1.2's, and the top must take the release 1.3 models.

Release 1.4
-----------

Release 1.4 mends seven RTL faults of release 1.3 and is a new layout of the mended RTL by the same flow, with release 1.2's spare groups placed again (Kilikiti-PTW specification, section Release 1.4). For chip integration it changes the following, and nothing else:

- The outline, the power grid and every signal pin are release 1.3's: the floorplan places the pins from release 1.3's abstract, and the abstract of release 1.4 is byte for byte release 1.3's. The GDS, netlist, SPEF, Liberty models and chain description are new. The timing models are in ``handoff/release14``, and the top must take them, since they carry the new macro derates.
- ID reads 0x50540004 and the IDCODE is 0x4A7EC0D3 (version 4). A tester program that compares the IDCODE must take the new value.
- The TAP updates the instruction, SCAN_MODE and the BIST request on the falling edge of ``tck`` in Update-IR and Update-DR, half a ``tck`` cycle earlier than release 1.3 (Kilikiti-PTW test notes, section Test protocol). A tester that waits for the next rising edge needs no change.
- APB shows BIST DONE one pclk cycle later than release 1.3, always with the run's fail bits. Software that polls for DONE needs no change.
- After ``presetn`` alone, walks in flight finish on the old table. Boot code reads STATUS until bit 0 is 1 before it writes the table registers (step 2 of the start-up table in section APB programming).
- ERR_STATUS no longer reads 2. Bit 1 is set only with bit 0 (Kilikiti-PTW interface, section Registers).
- The chains are stitched anew. Their lengths, order, polarity and lockup latches are in the chain description and in runs/release14.rst, and the tester must take them from there.
- The insertion delays, port timing and power of the sections above are release 1.0's (run 17). Those of release 1.4 are in runs/release14.rst.

IDCODE
------

The IDCODE register holds the release's version in bits 31:28 (4 in release 1.4, each release's code in the Kilikiti-PTW interface, section TAP), part number 0xA7EC in bits 27:12, a placeholder manufacturer code of 0x069 in bits 11:1, and the mandatory 1 in bit 0. The manufacturer field must be set to the integrator's JEDEC identity code, which is ``IDCODE_VALUE`` in the RTL package and takes a new synthesis and layout run.

Regenerating the tables
-----------------------

``make integration-tables`` writes every table in ``doc/tables`` from the final layout in ``FLOW_DIR`` and the views in ``HANDOFF_DIR``, after the flow and ``make handoff`` have run. It reads those files as they are and runs no flow stage. ``TABLES_LAYOUT`` names the layout in each table's header. The tables in this release were made on run 17 (commit 8bb2982), with Liberty models built by ``make handoff`` from that layout and a chain description traced from its final database.

Each generator stops and writes nothing when an input is missing or cannot be read. The pin map also stops when a pin lies off the edge that section Pins gives for it, and the chain table when a chain's length differs from the flip-flops it lists. Each of these was seen to fail once on a broken copy of the run 14 inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Broken input
     - Message
   * - Final DEF with ``clk`` moved to the east edge
     - ``PINS FAIL pin clk is on the East edge, the notes give West``
   * - FF clock report without its ``tck_insertion_mean_ps`` line
     - ``CLOCKS FAIL ... 6_final_clock_fast.txt has no tck_insertion_mean_ps with 1 value(s)``
   * - TT Liberty model cut off after 2 MB
     - ``PORTS FAIL file ends inside a group``
   * - Chain description with chain 7 given a length of 1,170
     - ``TEST TABLES FAIL chain 7 gives length 1170 and lists 1167 flops``
