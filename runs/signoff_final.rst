Whole sign-off run on the routed layout
=======================================

``signoff run signoff/ptw.toml -j 8`` ran on the layout of commit a38b46c (run 13 in the table, RTL a0f04f6, the power grid of runs/power_grid.rst), started at 06:28 on 24 December from commit 09e97e6. A clean-clone CI run and other jobs ran beside it. It ended SIGNOFF FAIL, with 27 checks passed and drc and record failed. Its lines, notes shortened:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  crossings    15 of 15 items passed, 322 s
    PASS  lvs          7 of 7 items passed, 643 s
    PASS  bench        14 of 14 items passed, 674 s
    PASS  rtl          6 of 6 items passed, 693 s
    PASS  equiv        6 of 6 items passed, 825 s
    PASS  coverage     3 of 3 items passed, 1210 s
    PASS  parasitics   3 of 3 items passed, 1248 s
    PASS  electrical   25 of 25 items passed, 1249 s
    PASS  slack        84 of 84 items passed, 1259 s
    PASS  corners      17 of 17 items passed, 1259 s
    PASS  power        5 of 5 items passed, 1468 s
            note: activity is counted from 1489.8 to 7637.4 ns of the run's 9172.64
            note: the power of fakeram_256x128, fakeram7_128x64, fakeram_32x46 is only what Liberty and
                  power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       15 of 15 items passed, 1612 s
    PASS  gatesim      18 of 18 items passed, 1721 s
    PASS  ir           2 of 2 items passed, 1729 s
            note: static, with ideal supplies: VDD at the 765 points of power.sources; VSS at the 1020 points
    PASS  routing      6 of 6 items passed, 2147 s
    FAIL  drc          3 of 4 items passed, 2254 s
            fail rule/M7.W.2: 31 of 'Max. horizontal width of M7 : 640nm' at (78.04, 34.38) in ptw_top,
                 (108.76, 34.38) in ptw_top, (95.67, 137.96) in ptw_top and 28 more; stock blocks have none
            note: the deck ran on 99 of the die's 494 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2412 s

The worst slacks in the run's timing tables (``timing/MODE/CORNER/sta.tsv``) are:

====================  ==============  ==============
Mode                  Setup at SS     Hold at FF
====================  ==============  ==============
func, capture, mbist  +45.3 ps        +10.9 ps
shift                 +3,824.4 ps     +10.9 ps
====================  ==============  ==============

Hold at SS is +29.0 ps in every mode, and setup at FF +208.9 ps (shift +3,905.8 ps).

The run finished at 08:20 after 6,678 s, most of it in the SS audits behind the clocks check:

::

    PASS  clocks       44 of 44 items passed, 6676 s
    PASS  constrained  33 of 33 items passed, 6676 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n, trst_n
    PASS  exceptions   3 of 3 items passed, 6676 s
    PASS  sdc          40 of 40 items passed, 6678 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       runs/signoff.csv has no row for ptw: run once with --record, and commit it
    SIGNOFF FAIL ptw (not signed off): 27 passed; failed: drc, record

``record`` needs a whole run with ``--record``, which is left to the first whole run on run 14.

M7 width
--------

The one failing rule comes from the macro grids of the power grid run, whose M7 straps are 1.0 um wide over every macro, above the layer's 0.64 um maximum. The core's M7 straps (0.544 um) are clean. Narrowing the macro grids' M7 straps to 0.544 um at half the pitch took the VSS drop on the walk storm to 2.459% against 2.4% (``--only power,ir,drc``, VDD and drc passing), with the walk-cache corner as before the hot spot. At 1.35 um over the walk-cache macros (commit ce26dcb, run 14) the same checks pass:

::

    PASS  power        5 of 5 items passed, 683 s
    PASS  drc          3 of 3 items passed, 810 s
    PASS  ir           2 of 2 items passed, 919 s
            drop/VDD: 2.3076 % (at most 2.4), 16.2 mV at u_wc_data_2.u_macro (247.088, 7.584)
            drop/VSS: 2.3704 % (at most 2.4), 16.6 mV at u_wc_data_2.u_macro (247.088, 7.584)
    figures: power_mw=144.89

Run 14 routes with no router violation, setup +8.2 ps at SS and hold +10.2 ps at FF in func, capture and mbist (shift +3,802 and +10.2 ps), and 43 tracks of overflow after global route. No whole sign-off run has been made on it. The BIST workload was not run again on it; on the grid of the power grid run its drop was within 0.01 points of the storm's. The clean-clone CI run of commit 9243cbd builds this layout and proves its netlist equivalent to the RTL (README).

Own checks on run 14: clock-pin slew fails at TT on 8 tree pins (worst 83.9 ps at a leaf buffer's input, against 60 ps), while every register and macro clock pin stays at or under 42.9 ps (``final_clock_slew`` in the pending list). Utilization is 70.1% (bound 76%), SLVT 11.9%, and the feed points match the final straps.
