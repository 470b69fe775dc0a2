First whole sign-off run
========================

The first ``signoff run signoff/ptw.toml -j 6`` ran on the routed layout of commit 5531b16 (RTL a0f04f6, grid before the IR work), from 05:28 to 06:29 on 24 December, with the routing and IR runs of other branches beside it. It was stopped by hand after 61 minutes, while the timing audits of func and shift at SS were still running, because its layout had already been found faulty. It ended with no verdict. These are its lines, notes left out:

::

    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  crossings    15 of 15 items passed, 464 s
    PASS  lvs          7 of 7 items passed, 521 s
    FAIL  equiv        5 of 6 items passed, 608 s
            fail macros: 10 of 2284 macro inputs differ from the synthesised netlist: u_htc_tag_3.u_macro/clk, ...
    PASS  bench        14 of 14 items passed, 935 s
    ERROR power        the workload test=storm fails on the final netlist: BENCH FAIL 663.9 ns section 1 ...
    ERROR ir           (the same)
    PASS  coverage     3 of 3 items passed, 1143 s
    FAIL  rtl          4 of 6 items passed, 1760 s
    PASS  parasitics   3 of 3 items passed, 1964 s
    FAIL  electrical   24 of 25 items passed, 1965 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
    PASS  slack        84 of 84 items passed, 1974 s
    PASS  corners      17 of 17 items passed, 1975 s
    PASS  routing      6 of 6 items passed, 2143 s
    PASS  macros       15 of 15 items passed, 2144 s
    FAIL  gatesim      7 of 18 items passed, 2244 s
            fail synth/test=inval: fails from seed1, seed2, ones: BENCH FAIL 12034.1 ns section 33 ...
            fail synth/test=review: fails from ones: BENCH FAIL 4573.4 ns section 11 ...
            fail final/test=hit: fails from seed1, seed2, seed3, ones ... (and every other final run)
    PASS  drc          3 of 3 items passed, 2771 s
    PASS  mutants      2 of 2 items passed, 2990 s

Causes and fixes
----------------

- **Macro clocks behind a clock gate.** The clock-tree stage hung each macro's clock pin on the nearest clock net that arrived early enough, and for ten macros that net lay behind the partition entry cache's clock gate. Their clocks then stopped with that gate's enable. The equivalence checker caught it first (``make equivalence`` on the final netlist: NOT-EQUIVALENT at ``u_gc_data_3.u_macro.clk``), then equiv, rtl and every final gatesim run. The tap search now takes only nets that the clk port reaches through buffers (commit 0d1d8d3). The next routed run was proved EQUIVALENT.
- **gatesim from random starts.** The synthesized netlist failed ``test=inval`` and ``test=review`` from random and all-ones starts, and so did the RTL bench with ``+verilator+rand+reset+2``. The cause was the bench's L2 model, which read missing memory lines in a way that the random start filled with noise (runs/random_start.rst). The RTL was not at fault.
- **presetn without a port buffer.** The reset synchronizers' pin inverters, which the RTL instantiates since a0f04f6, stayed on the port net, and repair also moved loads back onto it. Global placement now moves every load of a buffered input behind its buffer and keeps the port nets from repair (commit a38b46c).
- **IR drop.** power and ir did not run, because the workload failed on the final netlist. The grid was then replaced (runs/power_grid.rst).

Mutants passed their bars with three survivors: 3 and 106, listed in runs/mutants.rst, and a new one, 24, in which ``u_tap.test_mode`` is stuck at 0 at the pclk reset synchronizer's select. No bench run checked the pclk reset's release in test mode.

Not judged in this run: sdc, constrained, exceptions, clocks, timing, levels, goals and record, which had not reported when the run was stopped.
