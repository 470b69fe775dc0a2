Release 1.2: ECO 2 from a clean checkout (run 23)
=================================================

Release 1.2 is commit 1616f1d: release 1.1's layout with ECO 2, 74 groups
of spare cells (runs/eco2.rst). Run 23 built it from a clean clone with an
empty build folder and an empty HOME, started at the beginning of a
session::

    git clone <main> <new folder beside the project's checkout> && cd <that folder>
    ln -s <new empty folder under /var/cache> build
    env HOME=<new empty folder> make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10

That one target ran the release 1.0 flow to its final database, ECO 1's
stages and views on it, ECO 2's stages on ECO 1's final database (spares,
route, fill, check stage, final database, extraction with the kit's via
resistances, timing in every mode at SS and FF, chains, GDS and views), the
whole run of ``signoff/ptw_eco2.toml`` with ``--release`` at ``-j 10``, and
the own checks on ECO 2's netlist and layout. No other job ran beside it:
the only other commands in that time were listings and reads of this
document and the README.

=================================================  ============  ============  ============
Part                                               Start (UTC)   End (UTC)     Elapsed
=================================================  ============  ============  ============
Flow, ECO 1, ECO 2 and views for ``rebuilt``       18:40:16      18:47:58      7 min 42 s
Whole sign-off run, ``--release -j 10``            18:47:58      19:47:20      59 min 22 s
Own checks, in one loop                            19:47:20      19:57:48      10 min 28 s
The whole target                                   18:40:16      19:57:48      77 min 32 s
=================================================  ============  ============  ============

The timing audits' own times at SS, from the start of each (its command
file) to the last line of its log (``SCRIPT FINISHED``), beside those of run
22, the whole run with ``--record`` on the same layout:

=======  ===========  ===========
Mode     Run 22       Run 23
=======  ===========  ===========
func     38 min 36 s  40 min 43 s
capture  44 min 16 s  47 min 19 s
mbist    38 min 20 s  40 min 19 s
shift    38 min 44 s  40 min 38 s
=======  ===========  ===========

The slowest, 47 min 19 s, is 30% of the 160 min time-out (patience 8). The
last lines of the whole run and the target::

    PASS  mutants      2 of 2 items passed, 1600 s
    PASS  exceptions   3 of 3 items passed, 3546 s
    PASS  constrained  33 of 33 items passed, 3546 s
    PASS  clocks       44 of 44 items passed, 3546 s
    PASS  sdc          40 of 40 items passed, 3548 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
            note: cells_added = 1036, with no bound
            note: nets_rerouted = 774, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ptw_eco2: 31 passed; not applicable: antenna, levels, faults
    WHOLE RUN PASS
    OWN CHECKS PASS

Run 22 printed "30 passed" with record not applicable, since it wrote the
figures; here record compared all 20 figures with the ``ptw_eco2`` rows of
``runs/signoff.csv`` and found them equal. ``report.json`` reads verdict
PASS, ``release`` true and nothing in ``not_run``, and the target exited 0.
The frozen check against release 1.1's final DEF passed with 148 changes of
logic and of the clock tree allowed by ``spare*`` (the spare flops); the
goals cells_moved, cells_removed and cells_resized read 0. Its figures:
setup at SS +30.6 ps in func, capture and mbist and +3,815.6 ps at ``tdo``
in shift; hold +11.6 ps at FF; mutants 30 of 30 and 19 of 20 in control;
99.87% of lines and 99.74% of branches; hit interval 2 and latency 9; IR
drop 2.19% at 145.67 mW.

The own checks, in the same target: routed checks (router DRC 0 after
route, check stage and final; overflow 0; setup +29.91 ps at SS and hold
+11.59 ps at FF in func, capture and mbist, shift +3,804.96 and +11.59 ps),
equivalence of the final netlist with the patched RTL, scan shift through 16
chains with the 148 spare flops held by tie cells, BIST through APB and the
TAP, four-state reset, the fence X check, SLVT 12.2% (12,604 of 102,894
cells), utilization 69.8% final, clock-pin slew 56.3, 47.3 and 43.8 ps at
SS, TT and FF, floorplan, feed points, SDF scan capture at SS and FF, and the
Liberty models against flat timing (worst -15.47 ps against a 23.55 ps limit
at SS). All passed, with run 22's figures.

Its views
---------

``runs/release_1.2_sha256.txt`` (written by ``runs/release_sums.sh`` from
``build/eco2/handoff`` of run 23) lists all 16 hand-off files. The final
DEF is 848f49a3..., as in run 22, and ECO 1's final DEF under it is
719ed634..., as in runs 20 and 21. Against the working build, whose views
were last rebuilt after run 22 at commit 736913e, 15 of the 16 files are
byte for byte the same; the GDS (52c66ee7...) differs, and
``runs/gds_same_but_dates.py`` read it and the working build's GDS the same
in 18,364,728 records, with 313 dated headers left out. The three SPEF files
are one file (27d1b3fb...), since the kit has one set of extraction rules
and the extraction stage clears the date line. The LEF is release 1.0's
(8ffb0de6...), and the LEF and three Liberty models committed in
``handoff/eco2`` are byte for byte run 23's.

DRC with other seeds on release 1.2
-----------------------------------

After run 23, ``signoff run signoff/ptw_eco2.toml --only drc --seed N -j 3
--out build/signoff/drc23_seedN`` in the same clone judged release 1.2's GDS
with seeds 1 to 12, four at a time, from 20:03 to 21:08 UTC, with nothing
else running:

======  ============  ==========================================  ========
Seed    Windows       Markers in rules that stock blocks break    Result
======  ============  ==========================================  ========
1       99 of 494     151,639 in 17 rules, not judged             pass
2       99 of 494     149,577 in 17 rules, not judged             pass
3       99 of 494     148,988 in 16 rules, not judged             pass
4       99 of 494     149,363 in 16 rules, not judged             pass
5       99 of 494     149,197 in 16 rules, not judged             pass
6       99 of 494     152,090 in 17 rules, not judged             pass
7       99 of 494     146,944 in 16 rules, not judged             pass
8       99 of 494     149,895 in 16 rules, not judged             pass
9       99 of 494     147,742 in 17 rules, not judged             pass
10      99 of 494     147,362 in 17 rules, not judged             pass
11      99 of 494     153,666 in 16 rules, not judged             pass
12      99 of 494     142,313 in 17 rules, not judged             pass
======  ============  ==========================================  ========

``$PYTHON_EXE runs/drc_windows.py`` over run 23's default draw and the
twelve seeds counted 319 distinct windows of the 494; the seeds added 62,
43, 27, 22, 16, 9, 14, 6, 9, 5, 4 and 3 windows not drawn before. The
default draw and seeds 1 to 4 drew the same 253 windows as after run 22. 175
windows of release 1.2's GDS have not been judged by sign-off's deck.

Release 1.1: ECO 1 from a clean checkout (run 21)
=================================================

Release 1.1 is commit 1194239: release 1.0's layout with ECO 1, the core
port fence (runs/eco1.rst). Run 21 built it from a clean clone with an empty
build folder and an empty HOME, started at the beginning of a session::

    git clone <main> <new folder beside the project's checkout> && cd <that folder>
    ln -s <new empty folder under /var/cache> build
    env HOME=<new empty folder> make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10

That one target ran the release 1.0 flow to its final database, the ECO
stages on it (synthesis of the patched RTL, changed points, cones, route,
fill, repair, final database, timing, chains, GDS and views), the whole run
of ``signoff/ptw_eco1.toml`` with ``--release`` at ``-j 10``, and the 14 own
checks on the ECO's netlist and layout. No other job ran beside it: the
only other commands in that time were listings and the removal of two old
build folders at its start.

=================================================  ============  ============  ============
Part                                               Start (UTC)   End (UTC)     Elapsed
=================================================  ============  ============  ============
Flow, ECO stages and views for ``rebuilt``         09:05:37      09:12:47      7 min 10 s
Whole sign-off run, ``--release -j 10``            09:12:47      10:21:53      69 min 6 s
Own checks, 14 in one loop                         10:21:53      10:32:31      10 min 38 s
The whole target                                   09:05:37      10:32:31      86 min 54 s
=================================================  ============  ============  ============

The audits' own times, from the start of each (its command file) to the last
line of its log (``SCRIPT FINISHED``), beside those of run 20, the whole run
with ``--record`` on the same layout:

=======  ===========  ===========
Mode     Run 20       Run 21
=======  ===========  ===========
func     39 min 52 s  44 min 11 s
capture  43 min 55 s  50 min 56 s
mbist    39 min 24 s  45 min 38 s
shift    40 min 10 s  44 min 41 s
=======  ===========  ===========

The slowest, 50 min 56 s, is 32% of the 160 min time-out (patience 8). The
last lines of the whole run and the target::

    PASS  exceptions   3 of 3 items passed, 4124 s
    PASS  clocks       44 of 44 items passed, 4126 s
    PASS  constrained  33 of 33 items passed, 4126 s
    PASS  sdc          40 of 40 items passed, 4128 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
            note: cells_added = 201, with no bound
            note: cells_removed = 63, with no bound
            note: nets_rerouted = 621, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ptw_eco1: 31 passed; not applicable: antenna, levels, faults
    WHOLE RUN PASS
    OWN CHECKS PASS

Run 20 printed "30 passed" with record not applicable, since it wrote the
figures; here record compared all 22 figures with the ``ptw_eco1`` rows of
``runs/signoff.csv`` and found them equal. ``report.json`` reads verdict
PASS, ``release`` true and nothing in ``not_run``, and the target exited 0.
Its figures: setup at SS +26.7 ps in func, capture and mbist and +3,815.6 ps
in shift; hold +31.9 ps at SS, +20.6 ps at TT, +11.6 ps at FF; mutants 30 of
30 and 19 of 20 in control; 99.87% of lines and 99.74% of branches; hit
interval 2 and latency 9; IR drop 2.19% at 145.38 mW; cells_moved 0.

The own checks, in the same target: routed checks (router DRC 0 after
route, ECO and final; overflow 0; setup +23.16 ps at SS and hold +12.27 ps
at FF in func, capture and mbist, shift +3,804.66 and +12.27 ps),
equivalence of the final netlist with the patched RTL, scan shift through 16
chains, BIST through APB and the TAP, four-state reset, the fence X check,
SLVT 12.4%, utilization 69.5% final, clock-pin slew 55.1, 45.1 and 41.6 ps
at SS, TT and FF, floorplan, feed points, SDF scan capture at SS and FF, and
the Liberty models against flat timing. All passed.

Its views
---------

``runs/release_1.1_sha256.txt`` (written by ``runs/release_sums.sh`` from
``build/eco1/handoff`` of run 21) lists all 16 hand-off files. The final
DEF is 719ed634..., as in run 20. Against run 20's build, 15 of the 16
files are byte for byte the same; the GDS (523f7640...) differs, and
``runs/gds_same_but_dates.py`` read it and run 20's GDS the same in
18,276,861 records, with 311 dated headers left out. The LEF is release
1.0's (8ffb0de6...).

DRC with other seeds on release 1.1
-----------------------------------

After run 21, ``signoff run signoff/ptw_eco1.toml --only drc --seed N -j 3
--out build/signoff/drc21_seedN`` in the same clone judged release 1.1's GDS
with seeds 1 to 12, four at a time, from 10:39 to 12:04 UTC, with nothing
else running:

======  ============  ==========================================  ========
Seed    Windows       Markers in rules that stock blocks break    Result
======  ============  ==========================================  ========
1       99 of 494     151,127 in 17 rules, not judged             pass
2       99 of 494     149,161 in 17 rules, not judged             pass
3       99 of 494     148,807 in 16 rules, not judged             pass
4       99 of 494     148,860 in 16 rules, not judged             pass
5       99 of 494     149,083 in 16 rules, not judged             pass
6       99 of 494     151,617 in 17 rules, not judged             pass
7       99 of 494     146,581 in 16 rules, not judged             pass
8       99 of 494     149,753 in 16 rules, not judged             pass
9       99 of 494     147,349 in 17 rules, not judged             pass
10      99 of 494     146,987 in 17 rules, not judged             pass
11      99 of 494     153,399 in 16 rules, not judged             pass
12      99 of 494     141,346 in 17 rules, not judged             pass
======  ============  ==========================================  ========

``$PYTHON_EXE runs/drc_windows.py`` over run 21's default draw and the
twelve seeds counted 318 distinct windows of the 494; the seeds added 61,
43, 28, 22, 15, 9, 13, 6, 9, 5, 4 and 4 windows not drawn before. The first
four seeds drew 97 of the windows that they drew on run 17's GDS. 176
windows of release 1.1's GDS have not been judged by sign-off's deck. Which
of them lie over the macros was not settled: mapping the drawn windows'
well-layer boxes onto an even 26 by 19 grid of the die gave 15 collisions,
so the grid that the deck uses is not known here.

Release 1.0.1: the sign-off time-out (run 19)
=============================================

A clean-checkout ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` of
release 1.0 (main at 7d18e2a) on a second 15-core machine took 2 h 8 min and
failed in the whole run, although the layout and every view were those of
``runs/release_sha256.txt`` and every own check passed::

    ERROR sdc          0 of 1 items passed, 5700 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../signoff/ptw/timing/func/SS/audit.log
    ERROR exceptions   (the same)
    ERROR constrained  (the same)
    ERROR clocks       (the same)
    FAIL  record       17 of 18 items passed
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL ptw (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions, record
    OWN CHECKS FAIL

Cause
-----

The whole run audits the constraints of each mode at SS in one thread each.
The four audits start together, and the slowest sets the end of the clocks,
constrained, exceptions and sdc checks. On that machine the func audit was
stopped by the 60 min time-out with 1,024 of 1,131 ports of its last pass
written, about 66 min for the whole at that rate. In run 18 the four audits
took 52 min 13 s (shift) to 58 min 18 s (mbist), so the release passed or
failed with the speed of the machine. ``OWN CHECKS FAIL`` was printed because
one status held both the whole run and the own checks.

Fix
---

Commit 8b1c835:

- ``patience = 8`` in ``signoff/ptw.toml`` multiplies every time-out by 8, so
  the audit's is 160 min and the slowest audit seen (about 66 min) takes
  about two fifths of it. No bar depends on patience.
- ``make signoff`` keeps one status for the whole run and one for the own
  checks, prints ``WHOLE RUN PASS|FAIL`` and ``OWN CHECKS PASS|FAIL``, and
  fails if either fails. Run with a stand-in sign-off command and stand-in
  own checks, the target printed ``WHOLE RUN FAIL`` with ``OWN CHECKS PASS``
  for a failing whole run, ``WHOLE RUN PASS`` with ``OWN CHECKS FAIL`` and
  ``OWN CHECK FAILED tb`` for a failing own check, and exited 2 in both, and
  0 with both passing.

Run 19
------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` on a fresh clone of
8b1c835 beside the project's checkout, with ``build/`` linked to a new empty
folder under ``/var/cache`` and an empty HOME, started at the beginning of a
session. It was not alone on the machine the whole time: from 05:28 to
05:57 a mistaken ``make ci`` in the main checkout (bench, mutants, coverage,
the flow and the gate-level checks) ran beside it, and short synthesis,
equivalence and simulation jobs of other work ran from 05:00 on.

=================================================  ============  ============  ============
Part                                               Start (UTC)   End (UTC)     Elapsed
=================================================  ============  ============  ============
Flow from synthesis to GDS, views for rebuilt      04:49:08      04:53:10      4 min 2 s
Whole sign-off run, ``--release -j 10``            04:53:10      06:11:02      77 min 52 s
Own checks, 13 in one loop                         06:11:02      06:21:36      10 min 34 s
The whole target                                   04:49:08      06:21:36      92 min 28 s
=================================================  ============  ============  ============

The audits' own times, from the start of each (its command file) to the last
line of its log (``SCRIPT FINISHED``):

=======  ===========  ===========
Mode     Run 18       Run 19
=======  ===========  ===========
func     54 min 41 s  54 min 15 s
capture  58 min 13 s  60 min 12 s
mbist    58 min 18 s  53 min 23 s
shift    52 min 13 s  54 min 9 s
=======  ===========  ===========

The slowest, 60 min 12 s, is 38% of the new time-out. The verdict lines::

    PASS  clocks       44 of 44 items passed, 4657 s
    PASS  constrained  33 of 33 items passed, 4658 s
    PASS  exceptions   3 of 3 items passed, 4657 s
    PASS  sdc          40 of 40 items passed, 4659 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
    WHOLE RUN PASS
    OWN CHECKS PASS

``report.json`` reads verdict PASS, ``release`` true and nothing in
``not_run``. The target exited 0. Every own check passed (routed checks,
equivalence, scan shift through 16 chains of 1,167 to 1,168 flops, BIST
through APB and the TAP, four-state reset from X, zeros and ones, SLVT 12.4%,
utilization 69.5%, clock slew, floorplan, feed points, SDF scan capture at SS
and FF, Liberty at SS, FF and TT).

After the target, ``make handoff`` on the same build and
``runs/release_sums.sh`` gave the sums of ``runs/release_sha256.txt`` for all
16 hand-off files but the GDS. The final DEF is again fc663efa....
``runs/gds_same_but_dates.py`` read the new GDS (5229155b...) and run 18's
the same in 18,231,370 records, with 310 dated headers left out.

Release 1.0: make signoff from a clean checkout (run 18)
========================================================

Release 1.0 is commit a2bf3be (RTL a0f04f6, NUM_CONTEXTS = 13). Run 18 built
it from a clean clone with an empty build folder and judged it under the
release bars, in one target::

    git clone <main> <new folder beside the project's checkout> && cd <that folder>
    ln -s <new empty folder under /var/cache> build
    env HOME=<new empty folder> make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10

The flow ran at 8 threads (``NUM_CORES`` in ``flow/config.mk``), as run 17's
did, and the whole run at ``-j 10``, as run 17's whole run did. No other heavy
job ran beside it. Between a2bf3be and the commit that adds this record and
the README's release section, only ``runs/`` and the README changed.

Times
-----

``make signoff`` stamps the end of each part in its log (``STAMP`` lines).

=================================================  ====================  ====================  ============
Part                                               Start (UTC)           End (UTC)             Elapsed
=================================================  ====================  ====================  ============
Flow from synthesis to GDS, views for rebuilt      23:11:55 (24 Dec.)    23:15:35              3 min 40 s
Whole sign-off run, ``--release -j 10``            23:15:35              00:27:30 (25 Dec.)    71 min 55 s
Own checks, 13 in one loop                         00:27:30              00:40:36              13 min 6 s
The whole target (``time``)                        23:11:55              00:40:36              88 min 41 s
=================================================  ====================  ====================  ============

The flow part covers synthesis, floorplan, placement, the clock trees,
routing, fill, the ECO stage, the final database and GDS, the placed timing
per mode, and the LEF and the three Liberty models with their SPEF that the
rebuilt check compares. The whole run's clocks, constrained, exceptions and
sdc checks ended at its 4,302nd second and took most of its time; in run 17's
whole run they ended at its 3,832nd.

Verdict
-------

The whole run's lines, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        14 of 14 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  crossings    15 of 15 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  rtl          6 of 6 items passed, 483 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  parasitics   3 of 3 items passed, 807 s
    PASS  electrical   25 of 25 items passed, 808 s
    PASS  slack        84 of 84 items passed, 816 s
    PASS  corners      17 of 17 items passed, 816 s
    PASS  power        5 of 5 items passed, 852 s
    PASS  macros       15 of 15 items passed, 930 s
    PASS  ir           2 of 2 items passed, 1124 s
    PASS  routing      6 of 6 items passed, 1285 s
    PASS  gatesim      18 of 18 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1506 s
    PASS  mutants      2 of 2 items passed, 1619 s
    PASS  clocks       44 of 44 items passed, 4302 s
    PASS  constrained  33 of 33 items passed, 4302 s
    PASS  exceptions   3 of 3 items passed, 4302 s
    PASS  sdc          40 of 40 items passed, 4303 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults

and the target's last line is ``OWN CHECKS PASS``. ``report.json`` of the
run reads verdict PASS with ``release`` true and nothing in ``not_run``, and
``signoff/pending`` is empty. The four checks that do not apply state why
above; none of them is a skipped check of this design: the configuration
freezes no file, ASAP7 has no antenna rules, the block has one level and no
hardened macro, and the configuration lists no ``[[fault]]``.

Notes of the run that bear on what is signed off, as the command printed
them (shortened):

- drc: the deck ran on 99 of the die's 494 windows; 148,397 markers lie in 16
  rules that stock blocks break too, and are not judged. Seeds 1 to 4 drew
  other windows on run 17's GDS, which equals this one but for its dates
  (below), and passed (runs/signoff_closure.rst).
- lvs and drc: fakeram7_128x64, fakeram_256x128 and fakeram_32x46 have no
  layout in the kit and are taken as their LEF pins; ASAP7 has no LVS deck,
  so the GDS's metal and vias were traced to the cells' pins.
- slack: paths that touch the fakeram macros are estimates, since their
  timing views are typical only.
- power and ir: the macros' power is what Liberty and the configuration's
  macro figure state; activity comes from a run without cell delays.
- equiv and rtl: compared with scan_en at 0; the 16 scan outputs are not
  compared.
- mutants: survivor 106 (control), ``mark_result`` stuck at 0 in
  ``rtl/ptw_context.sv`` line 157, the known survivor (runs/mutants.rst).

Figures against runs/signoff.csv
--------------------------------

The record check compared the run's 20 figures with ``runs/signoff.csv``,
written by run 17's whole run, and passed 22 of 22 items. Every figure is
equal, none moved::

    bench_hit_latency=9 bench_hit_interval=2 bench_storm_start_ns=1489.8 bench_storm_end_ns=7637.4
    bench_bist_start_ns=363.3 bench_bist_end_ns=2515.3 synth_cells=84130 die_area_um2=45775 core_area_um2=43920
    cell_area_um2=14938 wire_length_um=1.0872e+06 power_mw=145.37 period_ns=0.851 setup_slack_ns=0.026348
    hold_slack_ns=0.01158 timed_endpoints=1.5832e+05 exceptions=50 excepted_endpoints=12892
    max_delays_ns=54.851 core_aspect=1.4

Slack by mode and corner
------------------------

From the slack check of the run (``report.json``), in ps. func, capture and
mbist read the same at every corner.

=====================  ===========  ===========  ===========  ===========  ===========  ===========
Mode, kind             SS           TT           FF           run 17 SS    run 17 TT    run 17 FF
=====================  ===========  ===========  ===========  ===========  ===========  ===========
func, setup            +26.3        +136.2       +191.4       +26.3        +136.2       +191.4
func, output setup     +101.4       +177.6       +215.2
func, hold             +31.9        +20.6        +11.6        +31.9        +20.6        +11.6
func, output hold      +113.9       +71.2        +47.0
shift, setup           +4,608.1     +4,710.0     +4,763.8
shift, output setup    +3,815.6     +3,871.8     +3,902.5     +3,815.6     +3,871.8     +3,902.5
shift, hold            +31.9        +20.6        +11.6        +31.9        +20.6        +11.6
shift, output hold     +126.8       +67.1        +31.4
=====================  ===========  ===========  ===========  ===========  ===========  ===========

The run 17 columns are those of runs/signoff_closure.rst, whose shift row
gives the worst of register and output setup; that worst is the output
setup of ``tdo`` from ``u_tap.tdo``. Run 17's ``report.json`` holds the same
register setup in shift as this run (+4,608.1 ps at SS). The worst setup
endpoint at SS is ``u_inval.address[30]`` from ``inv_req_valid``, and the
worst hold endpoint at FF the scan input of ``u_mbist.macro_rdata_q[850]``,
as in run 17. The static drop of the walk storm is 2.192% on VDD (15.3 mV at
``u_wc_data_0``) and 2.025% on VSS (14.2 mV at ``u_wc_data_2``) at 145.37 mW.

The flow's routed checks in the same target read, on the final database:
setup +23.16 ps at SS and hold +12.27 ps at FF in func, capture and mbist;
in shift, setup +3,804.61 ps at SS and hold +7.22 ps at FF; TNS 0 in every
mode; router DRC 0 after route, after the ECO and in the final database;
overflow 0 after global route and after the ECO; no unrouted net. These equal
run 17's.

Own checks
----------

In the order that ``make signoff`` runs them, with the start of each:

====================  ========  ============================================================================
Own check             Start     Result
====================  ========  ============================================================================
final_routed          00:27:30  PASS: router DRC 0, slack in 4 modes at SS and FF, overflow 0, unrouted 0
final_equivalence     00:29:00  PASS: final netlist EQUIVALENT to the RTL, scan_en held at 0
final_scan_shift      00:29:19  PASS: 16 chains of 1,167 to 1,168 flops (0.09%), 18,676 flops
final_bist            00:29:25  PASS: March C- through APB (3 clean runs) and the TAP (2), 2,152 ns march
final_reset_xcheck    00:29:32  PASS: from X, zeros and ones
final_slvt_share      00:29:37  PASS: 12,575 of 101,720 cells, 12.4% (limit 32%)
final_utilization     00:29:38  PASS: 67.9% placed, 69.5% final (bound 76%)
final_clock_slew      00:29:40  PASS: worst 55.1 ps SS, 45.0 ps TT, 41.5 ps FF (limit 60 ps), 4 modes
floorplan             00:30:06  PASS: 45 passed, 0 failed
final_sources         00:30:08  PASS: 15 VDD bumps (765 points), 20 VSS bumps (1,020 points)
final_capture_ss      00:30:09  PASS: 0 timing-check violations, 3,590 of 18,676 flops change
final_capture_ff      00:33:00  PASS: 0 timing-check violations, 3,590 of 18,676 flops change
final_liberty         00:35:57  PASS: 4,484 arcs at each corner; worst -16.03 ps SS (limit 23.76),
                                -12.00 ps TT (17.54), -9.05 ps FF (14.00)
====================  ========  ============================================================================

Each equals its result on run 17 (runs/closure_final.rst, runs/own_checks.rst).

Layout against run 17
---------------------

By SHA-256, against run 17 in the project's build folder:

=======================  ==========================================  ===========================================
File                     Run 18 (first 16 hex digits)                Run 17
=======================  ==========================================  ===========================================
``6_final.def``          fc663efa3ecdbaf4                            the same
``6_final.v``            c54f6a39798488b1                            the same
``6_final.gds``          331b0b17e3f8f047                            79d6d6bfc0959878
SPEF SS, TT, FF          3fb880d6..., 5298ec59..., 23c4a518...       the same
LEF                      8ffb0de6a8f1a74f                            the same, and equal to ``handoff/``
Liberty SS, TT, FF       ca0c0614..., 74149a86..., 5152e28a...       the same, and equal to ``handoff/``
=======================  ==========================================  ===========================================

The GDS differs only in the dates that the writer puts in the library and
structure headers. ``python3 runs/gds_same_but_dates.py`` compares two
streams record by record with those dates left out; on run 18's and run 17's
GDS it read ``same: 18231370 records, 310 dated headers left out``. With one
bit of a copy of run 17's GDS flipped at byte 100,000,001, it printed
``record 11048849: kind 0x2102 differs`` and exited 1. The first attempt's
GDS (below) differs from both in the same way. So each build of the same
layout gives a GDS with another sum; the sum below is that of this build.

Hand-off views
--------------

``make signoff`` builds every hand-off view, since the Liberty check needs
them; ``make handoff handoff-sums`` in the same build afterwards rebuilt
nothing and wrote ``SHA256SUMS`` for the GDS, netlist and SPEF. The committed
LEF and Liberty models in ``handoff/`` equal the rebuilt ones byte for byte,
and the rebuilt check passed 4 of 4. ``make integration-tables`` on this build
left every table in ``doc/tables`` unchanged.

``runs/release_sha256.txt`` lists the SHA-256 sum of every hand-off file of
this build: GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC for the
four modes, the chain description in both forms and the BIST description. It
was written by::

    bash runs/release_sums.sh <build>/handoff a2bf3be > runs/release_sha256.txt

and ``sha256sum -c`` of it in that folder passed for all 16 files. The script
stops when a file is missing or empty; run on a folder without the views, it
printed ``missing or empty hand-off file: ptw_top.gds`` and exited 1.

DRC with other seeds on run 18
------------------------------

``signoff run signoff/ptw.toml --only drc --seed N -j 3 --out
build/signoff/drc18_seedN`` for seeds 5 to 8 on run 18's GDS, four at a time
from 01:13 to 01:40 UTC on 25 December (about 25 minutes each), after the
release run and CI had ended:

======  ============  ==========================================  ========
Seed    Windows       Markers in rules that stock blocks break    Result
======  ============  ==========================================  ========
5       99 of 494     148,975 in 16 rules, not judged             pass
6       99 of 494     151,496 in 17 rules, not judged             pass
7       99 of 494     146,314 in 16 rules, not judged             pass
8       99 of 494     149,615 in 16 rules, not judged             pass
======  ============  ==========================================  ========

``$PYTHON_EXE runs/drc_windows.py`` reads the window that each draw's
``windowN.gds`` holds (the box of its well layer) and counts distinct
windows. Over the whole run's default draw (the same 99 windows in runs 17
and 18), seeds 1 to 4 on run 17's GDS and seeds 5 to 8 on run 18's, it found
297 distinct windows of the 494; the eight seeds added 62, 43, 28, 22, 15, 9,
13 and 6 windows not drawn before. Run on a folder without windows, it
printed ``/tmp: no window*.gds`` and exited 1. The 197 windows never drawn
have not been judged by sign-off's deck; which of them lie wholly over the
macros, whose layout is empty, was not worked out.

A first attempt on b1cb051
--------------------------

The same command ran first on commit b1cb051, cloned into a folder under
``/var/cache`` with its own empty build folder, from 21:51:21 to 23:09:46 UTC
on 24 December (78 min 25 s: flow and views 3 min 49 s, whole run 66 min 4 s,
own checks 8 min 32 s). It ended ``SIGNOFF PASS ptw: 29 passed; not
applicable: lock, frozen, antenna, levels, faults`` and ``OWN CHECKS PASS``,
with the same 20 figures as runs/signoff.csv (record 22 of 22). Two things
made it no release:

- ``lock`` was not applicable: that clone lay where the sign-off command
  finds no copy of the specification's locked limits, so nothing was
  compared. ``signoff run signoff/ptw.toml --only lock`` from the project's
  own checkout on the same commit passed (2 of 2). Run 18 was therefore
  cloned beside the project's own checkout, where the command finds them.
- ``make signoff`` at b1cb051 did not run the flow's routed checks (router
  DRC, slack in every mode and corner, overflow, unrouted nets) or the
  equivalence proof of the final netlist, which ``make check`` runs in CI.
  Commit a2bf3be adds both to its own checks, and the integration tables
  read the final clock reports that the routed checks build.

Run 18 was started on a2bf3be at once; the first attempt's figures agree with
it wherever both give one.

CI
--

``bash .ci/run`` with an empty HOME on a clean clone of fb3b437 (the
commit that first added this record) passed in 24 min 59 s, from 00:45 to 01:10 UTC on 25
December, with no other job beside it, and rebuilt the final DEF byte for
byte (fc663efa...).
