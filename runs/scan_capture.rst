At-speed scan capture on the final netlist
==========================================

The check simulates one at-speed capture on the final netlist with the SDF of the routed layout, at SS and at FF, and compare the unloaded chains with the same sequence in zero delay. The figures below come from run 14 (layout of ce26dcb), read from the snapshot ``/var/cache/kilikiti-build/snap14`` on 2026-12-24 between 10:40 and 11:10 UTC, with the scripts of this branch. The March C- gate-level run was repeated on the same netlist.

The test
--------

The SDF of each corner is written by ``scripts/scan_capture_sdf.tcl`` in a router session that holds that corner alone. It reads the corner's cell libraries and the macros' typical views, the final netlist, the port loads and drivers of the mode constraints and the routed SPEF (``6_final.spef``), and writes every cell delay, wire delay and timing check. The kit has one set of extraction rules, so the same SPEF serves both corners. No case analysis is read, so every arc keeps its delay.

The testbench ``tests/gate/scan_capture_tb.sv`` runs this sequence:

#. Test mode is entered through the TAP as the specification says: instruction 0010 (SCAN_MODE), a 1 shifted into the register and Update-DR. The register is read back at the next Capture-DR.
#. With ``scan_en`` high, every chain is loaded in 1,168 cycles of ``clk`` and ``pclk`` at 100 MHz. The load bits are random, from ``$urandom`` with the fixed seed 20261224 (``CAPTURE_SEED``).
#. ``scan_en`` falls, and 20 ns later ``clk`` gives two pulses 851 ps apart. The first edge launches from the loaded state and the second captures. ``pclk`` stays low, and ``rst_n``, ``presetn`` and ``trst_n`` stay high.
#. ``scan_en`` rises 20 ns after the capture, and the chains are unloaded in 1,232 cycles at 100 MHz while a second random stream is shifted in. ``scan_out`` is sampled before each rising edge.

The same bench runs twice on the same netlist: once with the SDF and the cells' timing checks, and once in zero delay. ``scripts/scan_capture.py`` passes the test only when:

- both simulations exit 0 and test mode reads back as 1;
- the SDF lands completely: every cell, path, wire and timing check that the simulator counts in the file is applied, with no cell of another type, no skipped construct and no parse error;
- the simulator's timing-check report lists no violation (the capture window, from the fall of ``scan_en`` to 20 ns after its rise, is counted apart);
- no unloaded bit is X, and every unloaded bit of the timed run equals the zero-delay run;
- after each chain's length in the flow's chain description, every chain gives back the bits shifted in during the unload, with the described polarity, for 64 cycles;
- at least one flop changes state in the capture.

A missing streams file, summary line or report table, an unparsed line or a time-out fails the test. SS uses the SDF's maximum delays and FF its minimum. Negative setup and hold limits act, because the kit's flop models take delayed data and clock pins.

What the capture goes through
-----------------------------

The launch and the capture are both on ``clk``, so every path from a ``clk`` flop to a ``clk`` flop is exercised, including the clock gates, whose enables follow the loaded state with ``scan_en`` low. In test mode each macro's read data is replaced by its write-data inputs through the collar, so paths that pass a macro go through the collar's bypass, and the macros' own clock-to-output delays do not reach a flop. The macro models are timed at their pins by the simulator, as it does for a module without a specify block (26 macros, 2,032 paths and 4,542 timing checks applied). The ``pclk`` flops are not clocked in the capture, so they only hold their loaded values. The inputs are held still, and the outputs are not observed.

Of the 18,676 flops on the chains, 3,520 changed state in the capture in the zero-delay run.

Commands
--------

On the snapshot, from the worktree root::

    S=/var/cache/kilikiti-build/snap14
    make scan-capture-ss FLOW_DIR=$S NETLIST=$S/6_final.v GATE_DIR=<build folder>/gate \
      NUM_CORES=2 GATE_SIM_THREADS=2 -o $S/6_final.v -o $S/6_final.spef
    make scan-capture-ff ...   (the same arguments)

On the final layout, ``make signoff`` runs them as the own checks ``final_capture_ss`` and ``final_capture_ff``. Alone they are::

    make scan-capture-ss NETLIST=build/flow/6_final.v
    make scan-capture-ff NETLIST=build/flow/6_final.v

The SDF files are written to ``build/gate/scan_capture/sdf`` and can be made alone with ``make scan-capture-sdf``.

Results on run 14
-----------------

=========================================  ===================  ===================
Item                                       SS                   FF
=========================================  ===================  ===================
Result                                     PASS                 PASS
Cells annotated                            106,294 of 106,294   106,294 of 106,294
Paths applied                              1,812,445            1,813,667
Wires applied                              331,433 of 331,433   331,433 of 331,433
Timing checks applied                      791,041              791,041
Timing-check violations                    0                    0
Unloaded bits that differ from zero delay  0 of 19,712          0 of 19,712
X in the unloaded bits                     0                    0
Chains giving back their unload bits       16 of 16             16 of 16
Whole target, two threads                  about 150 s          about 150 s
=========================================  ===================  ===================

Each target writes its SDF (about 6 s in the router), then spends about 2 s in the zero-delay run and about 130 s in the timed one, at 1.1 GB. The streams, logs and reports are in ``captest_build/gate/scan_capture/SS`` and ``FF``.

The simulator reports the counts of the SDF on one line, for example at SS::

    cells 106294/106294 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 1812445 (1812445 applied);
    INTERCONNECT/PORT 331433 (331433 applied, 0 unresolved); TIMINGCHECK 791041 (791041 applied);
    ... skipped constructs 0; parse errors 0

675 path entries have an empty rise field. They are the clock gates' conditional paths, which only time the falling output, and the unconditional path of each clock gate carries both edges.

For comparison, both corners were also run with negative limits clamped to zero (``GATE_SIM_NEGATIVE_LIMITS=`` in ``captest_build/gate_zero_limits``), which widens every setup and hold window. Both passed, with no violation and the same unloaded bits.

Cell models
-----------

The simulator annotates the kit's RVT models as they are, including their conditional checks. The kit has no models of its LVT and SLVT cells, and the other gate-level checks wrap the RVT model in a module of the LVT or SLVT name. Such a wrapper has no specify block, so the SDF of its cell could only land at its pins. For this test ``scripts/scan_capture.py`` instead writes a full copy of each of the 174 RVT models under the LVT or SLVT name, into the build folder, so that every cell carries its own paths and checks.

The simulator also reports ``18676 infeasible`` for the negative limits, one for each scan flop, read here as flops whose delayed pins cannot meet all of their limits exactly. It reports that where the limits of one pin share a delayed net, some checks become looser than their own limit (111,377 of 233,376 offset checks at SS, 68,675 of 177,494 at FF). The run with negative limits clamped to zero does not have this problem, and it passed too.

Seen to fail
------------

- Chain swap. ``make scan-capture-ss CAPTURE_BAD_CHAIN=3`` (with the snapshot arguments, in ``captest_build/gate_bad``) writes a copy of the netlist with ``scan_in[3]`` and ``scan_in[4]`` exchanged at their two pins and simulates it. The test failed, because chains 3 and 4 did not give back their own unload bits after their described lengths (1,168 and 1,167), in both runs. The timed and the zero-delay runs agreed with each other, since both used the bad copy. The chain rule, not the comparison, catches a wiring fault.
- Short capture. ``CAPTURE_PERIOD_PS=500`` (in ``captest_build/gate_short``) failed with 134 timing-check violations in the capture window (90 setup, 44 hold, the first at ``err_id[0]$_DFFE_PP_``) and 146 unloaded bits on 15 chains that differ from zero delay.
- Incomplete SDF. The first full run at SS failed because 379 of 331,433 wires were not applied. They were the wires from the last cells to the output ports, which the simulator applies only with its port-wire option, now part of the timed run in ``tools/sim.mk``.

BIST on the same netlist
------------------------

``make bist-gate`` on the snapshot's final netlist (in ``captest_build/gate/bist``, two threads) passed through APB and through the TAP in 10.1 s for both runs. Through APB it read four runs, three of them clean, with March C- from 363.3 to 2,515.3 ns (2,152 ns). Through the TAP it read four runs, two of them clean.

What the test does not cover
----------------------------

- It is not ATPG. One random pattern is applied, and its fault coverage is not measured. Stuck-at and transition pattern generation is not part of this release.
- The pattern does not reach the paths that set the period. With ``CAPTURE_PERIOD_PS=780`` at SS (in ``captest_build/gate_p780``) the test still passed, with no violation, while 500 ps failed. A pass at 851 ps therefore shows that the launched transitions settle in time and that the SDF, clock tree and chains work together, not that the slowest paths meet the period.
- Paths launched or captured by ``pclk``, the crossings between ``clk`` and ``pclk``, paths from the inputs and paths to the outputs are not exercised at speed.
- The macros are not tested by scan. March C- covers them.
- The SDF carries no derate and no clock uncertainty, so the simulation has more margin than static timing, which gives +8.2 ps of setup slack at SS and +10.2 ps of hold slack at FF in capture mode with both.
- TT was not run, and only one seed was tried.
- The final layout of today was not available. Every figure is from run 14.
