Runs
====

Each row is one run of the flow or of a sign-off check that decided something. Timing is at SS with 5% derates and 25 ps uncertainty, ideal clocks before the tree. Records of the runs are beside this file.

====  ======================  ==============  ===============  ==========  =========  ========  =====  ==========  ==========================
Run   Design                  Stage reached   WNS func (ps)    TNS (ps)    Hold (ps)  Overflow  DRC    Cells       Record
====  ======================  ==============  ===============  ==========  =========  ========  =====  ==========  ==========================
1     RTL draft, 16 contexts  synthesis       n/a              n/a         n/a        n/a       n/a    89,385      trial_synthesis.rst
2     RTL draft, 12 contexts  synthesis       n/a              n/a         n/a        n/a       n/a    78,530      trial_synthesis.rst
2     RTL draft, 13 contexts  synthesis       n/a              n/a         n/a        n/a       n/a    81,124      trial_synthesis.rst
3     RTL draft, 16 contexts  placement       -128.2           n/a         n/a        n/a       n/a    n/a         placement_first.rst
4     ec3d836, 13 contexts    placement       -17.8            -17.8       +30.3      n/a       n/a    80,979      placement_first.rst
5     ec3d836, bench 5291d8d  mutants         n/a              n/a         n/a        n/a       n/a    n/a         mutants.rst
6     88fc519, CI clone       early sign-off  -17.8            -17.8       +30.3      n/a       n/a    80,979      early_signoff.rst
7     35f2870, working tree   final           -235.2           -388.1      +10.3      4,289     17     n/a         route_first.rst
8     42edf6f, RTL bb85a25    final, ECO      +7.8             0           +11.3      45        17     84,296      route_first.rst
9     21a7c60, RTL bb85a25    final, ECO      +13.9            0           +11.5      47        17     84,296      route_first.rst
10    f378426, power grid     final, IR drop  +4.7             0           +10.5      53        17     84,296      power_grid.rst
11    5531b16, RTL a0f04f6    whole sign-off  +30.2            0           +10.3      37        0      84,156      signoff_first.rst
12    0d1d8d3, RTL a0f04f6    final, ECO      +35.1            0           +11.7      53        0      84,156      signoff_first.rst
13    a38b46c, RTL a0f04f6    final, ECO      +37.6            0           +11.6      42        0      84,156      signoff_final.rst
14    ce26dcb, RTL a0f04f6    final, IR, DRC  +8.2             0           +10.2      43        0      84,156      signoff_final.rst
15    af508f2, RTL a0f04f6    final, ECO      +25.6            0           +8.95      22        0      84,156      closure.rst
16    1e2b15e, RTL a0f04f6    whole sign-off  +29.16           0           +12.62     34        0      84,156      closure_final.rst
17    8bb2982, RTL a0f04f6    whole sign-off  +23.16           0           +7.22      0         0      84,156      closure_final.rst
18    a2bf3be, clean clone    release         +23.16           0           +7.22      0         0      84,156      release.rst
19    8b1c835, clean clone    release         +23.16           0           +7.22      0         0      84,156      release.rst
20    e1d60af, ECO 1          whole sign-off  +23.16           0           +12.27     0         0      84,239      eco1.rst
21    1194239, ECO 1, clone   release         +23.16           0           +12.27     0         0      84,239      release.rst
22    32bb42e, ECO 2          whole sign-off  +29.91           0           +11.59     0         0      84,239      eco2.rst
23    1616f1d, ECO 2, clone   release         +29.91           0           +11.59     0         0      84,239      release.rst
24    c93cd85, ECO 3          whole sign-off  +29.91           0           +11.59     0         0      84,268      eco3.rst
25    776b7c2, release 1.4    final, spares   +0.40            0           +2.29      0         0      n/a         release14.rst
26    6a1aae0, release 1.4    whole sign-off  +39.67           0           +3.71      0         0      84,783      release14.rst
27    1dba24a, release 1.4    whole sign-off  +39.53           0           +3.91      0         0      84,783      release14.rst
====  ======================  ==============  ===============  ==========  =========  ========  =====  ==========  ==========================

Cells are synthesized cells. Placed area of run 4: cells 14,106 um2, macros 15,392 um2, 67.2% of a 247.97 x 177.12 um core. Runs 7 and later are timed with propagated clocks on the extracted layout, hold at FF. Their overflow is in tracks over the global router's adjusted capacity, and DRC counts the router's violations after detailed routing (runs 8 to 10 have 23 after fill). Run 10 has the new power grid, whose static drop on the walk storm is 2.34% on VDD and 2.34% on VSS. Area of run 9: cells 15,117 um2 and macros 15,392 um2, 69.5% of the core.

Runs 11 to 13 carry the stacked-macro gap, the flow constraints' scan budget and the ungated macro clock taps; runs 12 and 13 also have the power grid of run 10. Run 13 is the layout of the whole sign-off run, with cells 15,173 um2 and macros 15,392 um2, 69.6% of the fixed core, and 13.5% SLVT. Run 14 narrows the macro grids' M7 straps after that run's drc failure; it has cells 15,183 um2, 69.6% of the core, 11.9% SLVT, and a static drop of 2.31% on VDD and 2.37% on VSS on the walk storm.

Run 15 orders the scan chains again after the clock tree, puts a repeater at each macro clock tap and the large macros' M6 straps at 10.8 um. It has cells 14,906 um2, 69.4% of the core, 13.5% SLVT and 5,614 hold buffers (8,546 on run 14). No sign-off check was run on it but the flow's own routed checks and the clock-slew check.

Run 16 sizes the clock trees after they are built and joins the walk-cache macros' M7 straps across each column. It has cells 14,977 um2, 69.6% of the core, 12.4% SLVT and 4,515 hold buffers, and its static drop on the walk storm is 2.19% on VDD and 2.02% on VSS. Its setup and hold in the table are the flow's; the whole sign-off run on it reads +36.8 ps of setup at SS and +12.5 ps of hold at FF (signoff_closure.rst). Sign-off counts 84,130 synthesized cells where the flow's synthesis report gives 84,156.

Run 17 takes the global router's M6 adjustment to 0 and is otherwise run 16: the two share their placement and clock tree. It routes with no overflow after global route, cells 14,938 um2, 69.5% of the core, 12.4% SLVT and 4,295 hold buffers. Its hold in the table is shift's; func, capture and mbist read +12.27 ps. The sign-off figures of both runs are in signoff_closure.rst.

Run 18 is release 1.0: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit a2bf3be with an empty build folder, which rebuilt run 17's layout byte for byte (DEF, netlist, SPEF, LEF, Liberty; the GDS differs only in its header dates) and ended SIGNOFF PASS with 30 checks passed, every own check passing and every sign-off figure equal to run 17's. Its setup and hold in the table are the flow's routed checks in that target.

Run 19 is release 1.0.1: the same target on a clean clone of 8b1c835, which sets the sign-off's patience to 8 and prints the whole run's and the own checks' results apart. It rebuilt release 1.0's layout and views byte for byte (the GDS but its dates) and ended SIGNOFF PASS, WHOLE RUN PASS and OWN CHECKS PASS, its slowest timing audit taking 60 min 12 s.

Run 20 is ECO 1, the core port fence, on run 17's final database: 201 cells added, 63 removed, no start cell moved. Its setup and hold are the flow's after the ECO; the whole sign-off run with ``--record`` on ``signoff/ptw_eco1.toml`` reads +26.7 ps of setup at SS and +11.6 ps of hold at FF, and its cells are the patched RTL's synthesized cells as sign-off counts them. Run 21 is release 1.1: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 1194239, which rebuilt run 20's final DEF and passed the whole run and every own check (release.rst).

Run 22 is ECO 2, 74 groups of spare cells (1,036 cells) on run 21's final database, no start cell moved, removed or resized. Its setup and hold are the flow's after the ECO, now timed on an extraction with the kit's via resistances; the whole sign-off run with ``--record`` on ``signoff/ptw_eco2.toml`` reads +30.6 ps of setup at SS and +11.6 ps of hold at FF and passed with every own check (eco2.rst). Run 23 is release 1.2: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 1616f1d, which rebuilt run 22's final DEF and SPEF byte for byte and passed the whole run, with every figure equal to run 22's, and every own check (release.rst).

Run 24 is ECO 3, the metal-only fix of the first APB transfer after reset, on run 23's final database: eight spare cells joined, no cell added, removed, moved or resized, 22 nets routed again. Its setup and hold are the flow's after the ECO, on the extraction with via resistances; the whole sign-off run with ``--record`` on ``signoff/ptw_eco3.toml`` reads +30.6 ps of setup at SS and +11.6 ps of hold at FF and passed with every own check (eco3.rst). Its cells are those of the resynthesized ECO 3 RTL, the reference of its equivalence checks.

Runs 25 to 27 are release 1.4, a new layout of the release 1.4 RTL (the frozen RTL with ECO 1's, ECO 3's and release 1.4's patches) with the macros derated at SS and FF from the kit's corner spread, and release 1.2's spare cells placed again by the spare stage. Run 25 is layout B with spares, whose thin margins set the host cache tag clock taps and the scan output hold buffers; its figures are the flow's. Run 26 passed the whole sign-off with ``--record`` but failed two own checks (the routed overflow check could not read the spare stage's log, and four clock-pin slews read up to 67.4 ps at SS). Run 27, after the ECO stage's clock sizing and the stages' congestion line, passed the whole run and every own check (release14.rst). Their cells are the release 1.4 RTL's synthesized cells as sign-off counts them.

