Whole sign-off runs on runs 16 and 17
=====================================

Each run judges the layout in ``build/flow``, built by ``make
flow-routed-check`` at 8 threads, with the GDS and hand-off views from
``make handoff``: the first that of commit 1e2b15e (run 16), the second that
of commit 8bb2982 (run 17, the final layout). Both carry RTL a0f04f6.

Run 16, with --record
---------------------

``signoff run signoff/ptw.toml --record -j 10 --out build/signoff/ptw``,
started from commit 1e2b15e at 17:14 on 24 December with no other job beside
it. It took 72 min 40 s and ended SIGNOFF FAIL: every check passed but
record, which failed on its own pending row. Its lines, notes left out:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  bench        14 of 14 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  crossings    15 of 15 items passed, 283 s
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  rtl          6 of 6 items passed, 600 s
    PASS  lvs          7 of 7 items passed, 609 s
    PASS  parasitics   3 of 3 items passed, 978 s
    PASS  electrical   25 of 25 items passed, 980 s
    PASS  slack        84 of 84 items passed, 990 s
    PASS  corners      17 of 17 items passed, 992 s
    PASS  macros       15 of 15 items passed, 1035 s
    PASS  gatesim      18 of 18 items passed, 1051 s
    PASS  power        5 of 5 items passed, 1353 s
    PASS  routing      6 of 6 items passed, 1539 s
    PASS  ir           2 of 2 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 1659 s
            note: the deck ran on 99 of the die's 494 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1796 s
    PASS  exceptions   3 of 3 items passed, 4338 s
    PASS  constrained  33 of 33 items passed, 4338 s
    PASS  clocks       44 of 44 items passed, 4338 s
    PASS  sdc          40 of 40 items passed, 4340 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ptw:record: remove the row
    SIGNOFF FAIL ptw (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

It wrote its 20 figures to ``runs/signoff.csv``; the row ``ptw:record`` was
then removed from ``signoff/pending``. Its figures line:

::

    figures: bench_hit_latency=9 bench_hit_interval=2 bench_storm_start_ns=1489.8 bench_storm_end_ns=7637.4
    bench_bist_start_ns=363.3 bench_bist_end_ns=2515.3 synth_cells=84130 die_area_um2=45775 core_area_um2=43920
    cell_area_um2=14977 wire_length_um=1.0849e+06 power_mw=145.36 period_ns=0.851 setup_slack_ns=0.036821
    hold_slack_ns=0.012459 timed_endpoints=1.5832e+05 exceptions=50 excepted_endpoints=12892
    max_delays_ns=54.851 core_aspect=1.4

The worst slacks of its slack check (``report.json``):

====================  ============  ============  ============  ============  ============  ============
Mode                  Setup SS      Setup TT      Setup FF      Hold SS       Hold TT       Hold FF
====================  ============  ============  ============  ============  ============  ============
func, capture, mbist  +36.8 ps      +150.0 ps     +201.1 ps     +31.9 ps      +20.5 ps      +12.5 ps
shift                 +3,817.2 ps   +3,873.9 ps   +3,903.2 ps   +31.9 ps      +20.5 ps      +12.5 ps
====================  ============  ============  ============  ============  ============  ============

The worst setup endpoint at SS is ``u_inval.address[42]`` from
``inv_req_valid``, and the worst hold endpoint at FF the scan input of
``u_contexts.g_context[1].u_context.page[12]``. The static drop of the walk
storm is 2.19% on VDD and 2.02% on VSS at 145.36 mW.

A second whole run on run 16, without ``--record``, was stopped 20 minutes
in, when run 17 replaced the layout.

Run 17, with --record
---------------------

``signoff run signoff/ptw.toml --record -j 10 --out build/signoff/ptw``,
started from commit 8bb2982 at 19:23 on 24 December. The own checks of
``make signoff`` ran beside it for its first 20 minutes, and two ``drc``
runs with ``--seed`` and one power and IR run from its 28th minute on. It took
64 min 8 s and ended SIGNOFF PASS. Its lines, notes left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  bench        14 of 14 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  crossings    15 of 15 items passed, 260 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  rtl          6 of 6 items passed, 645 s
    PASS  equiv        6 of 6 items passed, 651 s
    PASS  macros       15 of 15 items passed, 886 s
    PASS  gatesim      18 of 18 items passed, 978 s
    PASS  parasitics   3 of 3 items passed, 1022 s
    PASS  electrical   25 of 25 items passed, 1023 s
    PASS  slack        84 of 84 items passed, 1032 s
    PASS  corners      17 of 17 items passed, 1033 s
    PASS  power        5 of 5 items passed, 1200 s
    PASS  routing      6 of 6 items passed, 1265 s
    PASS  drc          3 of 3 items passed, 1506 s
            note: the deck ran on 99 of the die's 494 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1540 s
    PASS  mutants      2 of 2 items passed, 1654 s
    PASS  exceptions   3 of 3 items passed, 3832 s
    PASS  clocks       44 of 44 items passed, 3832 s
    PASS  constrained  33 of 33 items passed, 3832 s
    PASS  sdc          40 of 40 items passed, 3834 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, levels, faults, record

::

    figures: bench_hit_latency=9 bench_hit_interval=2 bench_storm_start_ns=1489.8 bench_storm_end_ns=7637.4
    bench_bist_start_ns=363.3 bench_bist_end_ns=2515.3 synth_cells=84130 die_area_um2=45775 core_area_um2=43920
    cell_area_um2=14938 wire_length_um=1.0872e+06 power_mw=145.37 period_ns=0.851 setup_slack_ns=0.026348
    hold_slack_ns=0.01158 timed_endpoints=1.5832e+05 exceptions=50 excepted_endpoints=12892
    max_delays_ns=54.851 core_aspect=1.4

====================  ============  ============  ============  ============  ============  ============
Mode                  Setup SS      Setup TT      Setup FF      Hold SS       Hold TT       Hold FF
====================  ============  ============  ============  ============  ============  ============
func, capture, mbist  +26.3 ps      +136.2 ps     +191.4 ps     +31.9 ps      +20.6 ps      +11.6 ps
shift                 +3,815.6 ps   +3,871.8 ps   +3,902.5 ps   +31.9 ps      +20.6 ps      +11.6 ps
====================  ============  ============  ============  ============  ============  ============

Setup in this table is the worst of register setup and output setup. In
shift that worst is the output setup of ``tdo`` from ``u_tap.tdo``. Run 16's
table was made the same way, but its ``report.json`` was replaced by run
17's and its kinds were not read apart. Register setup in shift reads +4,608.1 ps at SS, +4,710.0 ps
at TT and +4,763.8 ps at FF in run 17's ``report.json`` (runs/release.rst
gives each kind apart).

The worst setup endpoint at SS is ``u_inval.address[30]`` from
``inv_req_valid``, and the worst hold endpoint at FF the scan input of
``u_mbist.macro_rdata_q[850]``. The slack check passes in every mode at
every corner. The static drop of the walk storm is 2.19% on
VDD and 2.02% on VSS at 145.37 mW, and ``runs/signoff.csv`` holds this run's
figures.

DRC by seed on run 17
---------------------

``signoff run signoff/ptw.toml --only drc --seed N -j 3 --out
build/signoff/drc17_seedN``, on run 17's GDS, two at a time (about 21 to
23 minutes each):

======  ======================  ==========================================  ========
Seed    Windows                 Markers in rules that stock blocks break    Result
======  ======================  ==========================================  ========
none    99 of 494 (whole run)   148,397 in 16 rules, not judged             pass
1       99 of 494               150,920 in 17 rules, not judged             pass
2       99 of 494               149,071 in 17 rules, not judged             pass
3       99 of 494               148,621 in 16 rules, not judged             pass
4       99 of 494               148,713 in 16 rules, not judged             pass
======  ======================  ==========================================  ========

On run 16 the default draw and seeds 1 and 2 passed as well.
