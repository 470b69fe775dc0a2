Kilikiti-PTW test notes
=======================

Kilikiti-PTW is tested through sixteen scan chains, which hold every clk and pclk flip-flop, and a March C- BIST, which covers all 26 SRAM macros. Both are reached through an IEEE 1149.1 TAP on ``tck``. Test mode is a register of the TAP, not a pin, so every test starts with a short TAP sequence. These notes give the test protocol, the chains, what pattern generation needs and how BIST is run and read. Ports and registers are defined in the Kilikiti-PTW interface.

Test protocol
-------------

Entering test mode
~~~~~~~~~~~~~~~~~~

The TAP has a 4-bit instruction register that captures 0001, and every data register shifts bit 0 first. ``tdo`` changes on the falling edge of ``tck``. The instruction and the SCAN_MODE and BIST_CTRL registers update on the falling edge of ``tck`` in Update-IR and Update-DR. Releases 1.0 to 1.3 update them on the rising edge that leaves those states.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Pulse ``trst_n`` low for at least 1 ns, or clock five ``tck`` cycles with ``tms`` at 1. The TAP is then in Test-Logic-Reset with test mode clear.
   * - 2
     - One cycle with ``tms`` at 0 to Run-Test/Idle.
   * - 3
     - Load instruction 0010 (SCAN_MODE) through Select-DR, Select-IR, Capture-IR and Shift-IR, shifting 0, 1, 0, 0 on ``tdi``, then Exit1-IR and Update-IR.
   * - 4
     - Go to Shift-DR, shift a single 1 with ``tms`` at 1 (Exit1-DR), and pass Update-DR. Test mode is set on the falling edge of ``tck`` in Update-DR.
   * - 5
     - Return to Run-Test/Idle. ``tck`` may now be stopped, and ``trst_n`` must stay high until the test ends.

A second pass through the SCAN_MODE data register captures the current value at Capture-DR, so the tester can read test mode back on ``tdo`` while it writes 1 again. The gate-level scan testbench does so.

After a TAP reset the instruction is IDCODE, so a Shift-DR from Run-Test/Idle reads the 32-bit code, bit 0 first. The tester tells the release from its version field in bits 31:28. Release 1.4 reads 0x4A7EC0D3, and the other releases' codes are in the Kilikiti-PTW interface, section TAP.

In test mode:

- the reset synchronizers are bypassed, and ``rst_n`` and ``presetn`` drive the clk and pclk domain resets directly,
- each macro's read data follow its write-data inputs through the collar, so no X from a macro reaches a scan flip-flop,
- the core-port valid outputs, ``axi_arvalid``, ``axi_rready`` and ``inv_ack_valid`` are held low, so the neighbours see no transfer,
- ``scan_en`` is also the test enable of every clock gate.

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase
     - ``scan_en``
     - ``clk``
     - ``pclk``
     - ``tck``
   * - Test-mode set-up
     - 0
     - free
     - free
     - 25 MHz, TAP sequence
   * - Shift
     - 1
     - 100 MHz
     - 100 MHz, the same edges as ``clk``
     - stopped or idle
   * - Capture
     - 0
     - at speed, 0.851 ns
     - 4 ns
     - stopped or idle
   * - BIST (functional)
     - 0
     - 0.851 ns
     - 4 ns for APB
     - 40 ns when the TAP starts or reads the run

The tester drives ``clk`` and ``pclk`` from one 100 MHz source while shifting, and the block's ``shift`` mode times the two as one clock, so the chain's crossings between them are checked. Capture pulses ``clk`` at its functional period and ``pclk`` at 4 ns. ``rst_n`` and ``presetn`` are held high during shift, and a pattern may drive them in capture because they reach the domain resets directly.

To leave test mode, load SCAN_MODE with 0, which clears it on the falling edge of ``tck`` in Update-DR, or assert ``trst_n``. Then assert ``rst_n`` and ``presetn`` before functional use, because the scan load leaves arbitrary state.

Scan chains
-----------

Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` on the south edge. In release 1.0 a load takes 1,168 shift cycles, 11.7 us at 100 MHz. The TAP's flip-flops and the reset synchronizers' flip-flops are off the chains, because they are cleared asynchronously and ASAP7 has no scan flip-flop with an asynchronous clear.

In releases 1.0 to 1.3, chains 4 to 14 pass an odd number of inverting scan connections, so their ``scan_out`` is the complement of the bit shifted in. So does chain 15 up to release 1.2, and release 1.3 makes it true (below). Chain 15 crosses from ``clk`` to ``pclk`` and holds the block's one lockup latch (``DLLx1_ASAP7_75t_R``), which holds the last ``clk`` bit for half a cycle.

.. include:: tables/scan_chains.rst

The chain description is ``scan_chains.json`` of the hand-off views. The stitching step writes it after placement, and ``make handoff`` traces the chains again on the final database and stops unless it finds the same chains, flip-flops, order, clocks and lockup latches. For each chain it gives the scan ports, the length, the number of inversions, the ordered flip-flop instances with their clocks and the lockup latches.

Release 1.1 adds eight scan flip-flops, the four PORT_FENCE bits and their four clk copies, each stitched just ahead of a neighbour of its own clock. Chain 15 takes the PORT_FENCE bits, and chains 6 and 7 two copies each, so the chains hold 1,167 to 1,171 flip-flops (0.34%), a load takes 1,171 shift cycles, and every chain keeps its polarity. The chain description of release 1.1 is traced from the ECO's final database. On a die sold with a core turned off, that port's payload flip-flops can capture X from the dead core's wires, so the tester masks them there.

Release 1.2 adds 148 spare ``SDFHx1`` flip-flops, two in each of the 74 spare groups (Kilikiti-PTW specification, section Spare cells). They are on no chain. Their D, SI and SE are held low by the group's tie cell and their QN is open, so a chain through them would shift and capture only constants and observe nothing, and stitching them would lengthen every chain by about nine flip-flops for no coverage. The chains, their order and polarity, and the chain description are those of release 1.1, traced again from the release 1.2 database. A spare flop that a later metal-only ECO uses is stitched into the nearest chain of its clock at that time, and the chain description is written again.

Release 1.3 uses one spare flop, ``spare_apb_flop0``, as the pclk register ``u_apb_regs.reset_missed`` (Kilikiti-PTW specification, section First APB transfer after reset (release 1.3)). It is stitched into chain 15 between ``u_apb_regs.ptab_base_lo[15]`` and ``u_apb_regs.apb_prdata[31]``, both on ``pclk``, so no lockup latch is added. The flop passes the chain on from its QN, which adds one inversion.

.. list-table:: Chain 15 in release 1.3
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Length
     - 1,171 flops
     - 1,172 flops
   * - ``scan_out`` against the bit shifted in
     - complement
     - same
   * - Load of the longest chain
     - 1,171 shift cycles
     - 1,172 shift cycles

In release 1.3 the sixteen chains hold 1,167 to 1,172 flip-flops (0.43%). The chain description of release 1.3 is traced from the ECO's final database and differs from release 1.2's only in chain 15. The other 147 spare flops stay off the chains. The chain table above is generated from run 17 of release 1.0, so the ECOs' chains are given in the text.

Release 1.4 is a new layout, and its chains are stitched anew by placement, and ``u_apb_regs.reset_missed`` is an ordinary scan flip-flop. No spare flop is on a chain. The lengths, order, polarity and lockup latches of release 1.4 are in its chain description and in runs/release14.rst, and the chain figures above are those of releases 1.0 to 1.3.

Pattern generation
------------------

Stuck-at and transition patterns are not part of this release, and no fault coverage has been measured. The netlist has been checked only by the gate-level scan shift testbench, in which every chain shifts with its traced length and polarity. An ATPG tool needs the following from the hand-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Source
   * - Netlist
     - ``ptw_top.v``, the final netlist with the chains stitched and without fill and tap cells
   * - Chains
     - ``scan_chains.json``: order, polarity and lockup latches of every chain
   * - Test set-up procedure
     - The TAP sequence of section Entering test mode, applied once before the first load
   * - Scan protocol
     - ``scan_en`` at 1 to shift, ``clk`` and ``pclk`` pulsed together at 100 MHz, capture with ``scan_en`` at 0 (section Shift and capture)
   * - Cell models
     - The kit's ASAP7 cell Verilog and Liberty of the three threshold flavors, including the scan flip-flops (``SDF*``) and the lockup latch
   * - Macros
     - Black boxes. In test mode their read data are bypassed inside the block's collars, which are in the netlist.
   * - Constraints
     - ``ptw_top_shift.sdc`` and ``ptw_top_capture.sdc`` for the timing of shift and at-speed capture

The TAP's flip-flops are not scanned and hold test mode throughout, so the tool must treat the SCAN_MODE register as a constant 1 and ``trst_n`` as held high. The macros are tested only by BIST.

From release 1.2 the spare cells (``spare_*``, 1,036 cells) are in the netlist. Every input of a spare is tied and every output is open, so each stuck-at and transition fault on them is untestable: a fault on a tied input or on the tie cell is never excited, and a fault on an open output is never observed. The 43 pins of each group give 86 stuck-at faults, 6,364 over the 74 groups. The tool must class them as untestable (tied or unobserved) rather than count them as missed faults, or the coverage figure is lowered by their share. A spare flop's clock pin is a load on a live leaf net, so faults of that net stay testable through the functional flip-flops on it.

In release 1.3 eight spares carry the fix: seven cells of the APB group and ``spare_t9_0_xor``. Their 24 pins are functional logic and the used flop is a chain member, so their faults are classed like any other. The untestable set is the other 1,028 spare cells, with 6,316 stuck-at faults. The tool must find it by connection (tied inputs, open outputs), not by the ``spare_`` name. ``spare_apb_nand1`` has both inputs on one net, so a stuck-at 1 on either input is redundant. Release 1.4 uses no spare, and every spare cell of its layout is untestable in this way. Its spare count is in runs/release14.rst.

BIST
----

One March C- sequencer at ``clk`` runs over all 26 macros at once. It walks 256 addresses, and a macro with fewer rows is enabled only inside its range. Every bit of a word is written with the element's value. The group-data macros are compared from the group register, not at their pins.

The run takes 10 operations an address over 256 addresses, one operation a clock, so the march lasts 2,560 clk cycles. Four more cycles let the last read through the compare, so DONE rises about 2,565 clk cycles after the run starts, 2.18 us at 0.851 ns. The start waits for the walker to be idle and crosses from ``pclk`` or ``tck`` in a handshake of a few clk cycles. These cycles are counted from the RTL. The gate-level BIST bench (``make bist-gate``) passes on the final netlist through APB and the TAP, but it does not measure the length, and it was not run for these notes.

A run is started only while the walker is idle, with no lookup in the pipeline, no live context, no invalidation between acceptance and acknowledgement and every response queue empty. During the run the core and invalidation readies stay low, and at the end every valid bit of every cache is cleared. Starts from APB and the TAP that meet make one run. ``rst_n`` during a run stops it without DONE.

.. list-table:: BIST from APB
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Write 0 to CTRL (0x004), so that no new request keeps the walker busy.
   * - 2
     - Write 1 to BIST_CTRL (0x040) bit 0, START.
   * - 3
     - Read BIST_STATUS (0x044) until bit 0, DONE, is 1. Bit 1 is RUNNING.
   * - 4
     - Read BIST_STATUS bit 2 (any fail) and BIST_FAIL (0x048) bits 25:0.

.. list-table:: BIST from the TAP
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Keep ``clk`` running and ``rst_n`` released, since the run is at clk.
   * - 2
     - Load instruction 0011 (BIST_CTRL), shift a 1 into its 1-bit data register and pass Update-DR.
   * - 3
     - Load instruction 0100 (BIST_STATUS) and shift out 28 bits, bit 0 first. Bits 0 to 25 are the fail bits, bit 26 is DONE and bit 27 is RUNNING.
   * - 4
     - Repeat the shift until DONE is 1. The fail bits are valid from the same shift.

APB and the TAP read the same held word. DONE and the fail bits stay until the next run starts or ``rst_n`` clears them. Right after ``rst_n`` alone a TAP capture can show DONE with fail bits 0 for a few ``tck`` cycles (Kilikiti-PTW interface, section TAP). The tester therefore reads the result before it asserts ``rst_n``. A fail bit at 1 means that some read of that macro returned a value other than the one expected.

.. include:: tables/bist_fail_bits.rst

The BIST description ``bist.json`` of the hand-off holds the same list with the March elements, the registers and the TAP instructions, and it is generated from the RTL and the Kilikiti-PTW interface. Its ``idcode`` field comes from the RTL package of the release (0x4A7EC0D3 for release 1.4). The descriptions of releases 1.1 and 1.2 as released give release 1.0's 0x1A7EC0D3 there, so for those releases the tester takes the IDCODE from section Entering test mode.

APB after reset (release 1.3)
-----------------------------

Release 1.3 changes what a master sees after ``presetn`` (Kilikiti-PTW interface, sections Registers and Resets), which some released checks contradict. The ECO 3 patches of the bench, the reference model and the case generator change them, and the frozen bench stays as released:

- ``test=tap`` checks in test mode that ``apb_pready`` rises on the first pclk edge after ``presetn`` rises, where it checked that it rises with ``presetn``.
- The model and the case generator expect ID 0x50540003, and the bench expects IDCODE 0x3A7EC0D3. Release 1.4's bench and model patches move them to 0x50540004 and 0x4A7EC0D3.
- The bound of three wait cycles on the first APB transfer after ``presetn`` exempts a transfer that started during the reset, which waits until the reset has ended.

The patches also add ``test=apb_reset``. It places the setup phase of a transfer in each pclk cycle from ``presetn`` low to the fourth pclk edge after it rises, in functional mode and in test mode, with three kinds of transfer:

- a read of ID,
- a read of an unlisted offset, which must return ``apb_pslverr`` high and data 0,
- a write and then a read of a table register.

Each transfer is checked for its data and ``apb_pslverr``, for exactly one ending, and for the edge on which ``apb_pready`` rises. Only ID and an unlisted offset tell a correct read from the fault of releases 1.0 to 1.2, because after ``presetn`` every other readable register reads 0 with ``apb_pslverr`` low.

The test runs on the RTL, and in sign-off's gate-level check on the synthesized and the final netlist. ``make eco3-apb-gate`` runs the same cases on the ECO 3 final netlist in the gate-level simulator from four start states, and ``make signoff`` runs it among its own checks. The results are in the ECO 3 run record.
