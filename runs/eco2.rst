ECO 2: spare cells on the release 1.1 layout (run 22)
=====================================================

ECO 2 adds spare gates and flip-flops to the routed release 1.1 database, with
no change of function (Kilikiti-PTW specification, section Spare cells
(release 1.2)). ``make eco2`` runs it as stages under ``build/eco2``, from the
final database that ``make eco1`` rebuilds (``build/eco1/6_final.odb``, DEF
719ed634...):

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Stage
     - What it does
     - Wall (s)
   * - ``5_1_grt``
     - fill removed; APB group, then one group a tile, in free sites with every start cell locked; tie nets; spare clock pins on their leaf nets; incremental global route
     - 4
   * - ``5_2_route``, ``5_3_fill``
     - detailed route, fill (the release's scripts)
     - 13
   * - ``5_4_eco``
     - timing, congestion and router DRC reported, nothing repaired
     - 13
   * - ``6_final``
     - final database, DEF, netlist, the router's SPEF set aside
     - 5
   * - ``6_spef``
     - extraction with via resistances, from the DEF
     - 54
   * - timing
     - every mode at SS and FF, a session each
     - about 40
   * - ``scan_chains``, GDS, hand-off
     - chains traced from the ECO's database, GDS merge, LEF, Liberty per corner, SPEF, SDC, netlist
     - about 70

All at 8 threads. The stages run in about 2 min 10 s from ECO 1's final
database; the figures below are from commit 32bb42e.

Spares
------

The placement stage's report (``build/eco2/reports/5_1_edit.txt``):

::

    groups 74
    tiles 108 columns 12 rows 9 tile_um 20.66 19.68
    tiles_without_group 35
    cells_added 1036
    cells_removed 0
    spare_area_um2 134.86
    start_cells_moved 0
    spares_moved_by_legalizer 0
    clock_nets_touched 81
    logic_cells_measured 101841
    distance_worst_um 30.59
    distance_p99_um 21.49
    distance_median_um 10.16
    apb_target_um 77.32 16.95
    apb_target_cells 34 ready_driver _117555_
    apb_group_farthest_um 8.59

.. image:: eco2_spares.png

The picture (``make eco2-picture``, from the placed DEF) shows the macros in
grey, the tile groups in red and the APB group in blue, between the host-cache
macro pairs on the south edge. A tile gets a group when standard-cell rows
cover 40% of it. Trial runs of
the placement stage with 50% and with 30% gave 60 groups (worst distance
68.3 um) and 87 groups (22.3 um); the specification's table has the three.
The legalizer moved no spare from the site the stage chose. The first build
joined three spare flops to leaf nets that clock only clock gates; the leaf
rule now asks for register sinks, and those flops joined register leaves
7.1, 7.3 and 4.3 um away.

Sign-off's frozen check against the release 1.1 final DEF: logic, pins, pin
order, outline, placement and clock tree kept, with ``frozen.except allows
148 changes`` in logic and in clock tree (the spare flops). cells_added 1,036,
cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 774.

The structure check lists no spare: the tie nets feed only spare inputs and
the open outputs are no category of its. The ECO therefore adds no
``[[allow]]`` entry, since an entry whose names match nothing fails the
check.

The release 1.3 fix on the APB group
------------------------------------

The first APB read after ``presetn`` reads 0 when its setup phase comes
while the pclk reset is still high, because the read data register loads
only in the setup phase. The planned fix holds ``apb_pready`` low for the
first pclk cycle after the reset falls and lets the read path see that
cycle as a setup phase, so the read data load then:

- ``missed`` is a pclk flop that takes the reset, so it is 1 in the first
  cycle after the reset falls;
- ``apb_pready`` = not reset and not ``missed``;
- every use of ``apb_penable`` inside the block takes ``penable and not
  missed``. In that cycle a read loads its data and ``apb_pslverr`` as in a
  setup phase, and a write is not taken; in the next cycle ``apb_pready`` is
  1 and the transfer ends once, with the data loaded.

``apb_pready`` then rises on the third pclk edge after ``presetn`` rises, one
later than in release 1.1. On the release 1.1 netlist (``build/eco1/6_final.v``,
names unchanged in release 1.2) the fix maps onto five cells of the APB
group:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Spare
     - Function
     - Connections
   * - ``spare_apb_flop0``
     - ``missed`` (on QN, inverted)
     - D from ``net5328`` (the pclk reset, output of ``rebuffer5328``); CLK already on ``clknet_leaf_6_pclk``; SI and SE into the nearest pclk chain
   * - ``spare_apb_inv0``
     - ``missed``
     - A from ``spare_apb_flop0`` QN
   * - ``spare_apb_inv1``
     - not ``apb_penable``
     - A from ``net13`` (``apb_penable`` behind ``input13``)
   * - ``spare_apb_nor0``
     - ``apb_penable`` and not ``missed``
     - A from ``spare_apb_inv1``, B from ``spare_apb_inv0``; drives the five other loads of ``net13``: ``_090147_`` A, ``_090490_`` B, ``eco1__100200_`` A, ``eco1__110488_`` B, ``eco1__110493_`` B
   * - ``spare_apb_nor1``
     - ``apb_pready``
     - A from ``net5328``, B from ``spare_apb_inv0``; drives ``output779`` A in place of ``net779``

The release's read path qualifies its load with ``net779`` (not reset) and
``_025045_`` (not penable, from ``_090147_``), and ECO 1's cones for read
data bits 3:0 and ``apb_pslverr`` take ``net13`` directly and
``eco1_apb_pready`` (not reset). The internal ``net779`` and
``eco1_apb_pready`` keep not reset, so the read path loads in the missed
cycle, and the writes (``_090490_``, ``eco1__110493_``) see ``penable`` low in
it. The group lacks nothing for this fix: it uses one of its two flops, both
inverters and both NOR2, and leaves a flop, two NAND2, the AOI22, the OAI22,
the XOR2 and the buffer. The used cells lie 10 to 17.5 um from the gates they
join; the new ``apb_pready`` wire to ``output779`` at the south edge is 47 um.
This mapping was read from the netlist and has not been built or simulated;
release 1.3 will make it and prove it against its patched RTL.

Views
-----

``make eco2-compare`` builds the ECO a second time in ``build/eco2_rc11``
with ``ECO2_VIAS=0``, the release 1.1 extraction, and compares the views
(``scripts/compare_views.py``, which now tables every interface). The same
layout results; only the extraction differs.

Largest change of any entry, by interface (ps). "Spares" is the ECO 2 view
with release 1.1's extraction against ``handoff/eco1``; "vias" is the ECO 2
view with the via resistances against the one before it.

==================================  ======  ==================  ==================
Arcs                                Corner  Spares              Vias
==================================  ======  ==================  ==================
Core ports, every group             SS      -3.81 to +3.36      -7.68 to +8.35
Core ports, every group             FF      -1.94 to +1.63      -3.84 to +4.65
AXI inputs, setup and hold          SS      -2.37 to +2.24      -3.62 to +3.84
AXI outputs, clock to output        SS      +0.38 to +19.18     -44.31 to +26.17
AXI outputs, clock to output        FF      -0.60 to +17.78     -4.02 to +16.90
Invalidation inputs                 SS      -6.40 to +5.78      -18.77 to +13.33
APB inputs                          SS      -1.70 to +1.94      -17.95 to +7.67
APB outputs, clock to output        SS      0.00 to +1.90       -15.28 to +38.19
Scan inputs and outputs             SS      -5.12 to +4.98      -15.95 to +3.64
JTAG                                SS      -0.01 to +0.01      -11.27 to +3.26
Resets                              SS      -1.95 to -1.19      -0.76 to +2.23
==================================  ======  ==================  ==================

The LEF is byte for byte release 1.1's. The spares alone move the Liberty
models by the clock-pin load and the rerouted leaf nets: the AXI outputs'
least clock-to-output at SS went from 420.53 to 425.22 ps, and one table
entry by 19.18 ps. The via-resistance extraction moves every interface, since
it also splits each net's capacitance between ground and coupling in another
way than the router's extraction.

Slack
-----

The flow's worst slack by mode and corner (``build/eco2/compare/slack.txt``),
in ps:

.. list-table::
   :header-rows: 1
   :widths: 10 10 26 27 27

   * - Mode
     - Corner
     - Release 1.1
     - ECO 2, 1.1's extraction
     - ECO 2, via resistances
   * - func
     - SS
     - +23.16 / +32.85
     - +19.55 / +32.84
     - +29.91 / +31.83
   * - func
     - FF
     - +191.81 / +12.27
     - +193.37 / +12.27
     - +192.69 / +11.59
   * - shift
     - SS
     - +3,804.66 / +32.85
     - +3,804.67 / +32.84
     - +3,804.96 / +31.83
   * - shift
     - FF
     - +3,896.89 / +12.27
     - +3,896.89 / +12.27
     - +3,897.23 / +11.59

Setup / hold; capture and mbist read as func.

The spares alone cost 3.6 ps of setup at SS on
``u_contexts.g_context[11].u_context.state[2]`` to
``u_axi_master.axi_araddr[15]`` (23.16 to 19.55 ps), whose launch clock leaf
gained a spare flop. With the via-resistance extraction the worst setup path
at SS is ``inv_req_valid`` to ``u_inval.address[30]`` at +29.91 ps.

Leaf nets that gained a spare flop
----------------------------------

``make eco2-leaves`` times the 81 leaf nets that gained a spare flop in
release 1.1 and in both ECO 2 builds, in mode func (``scripts/leaf_compare.tcl``,
``scripts/leaf_summary.py``). Slew is the worst at the registers' clock pins,
arrival the latest clock arrival, hold and setup the worst at the data pins of
the registers that the net clocks; the spare flops themselves are left out.

::

    corner   layout   nets  slew max arrival max  hold min setup min    slew change  arrival change     hold change
    slow     release    81     48.39      349.97     32.85     25.27
    slow     spares     81     55.18      353.12     32.84     28.44  -1.47..+11.16  -0.07..  +6.23  -4.71..  +1.41
    slow     vias       81     53.21      353.77     31.83     29.91  -4.19..+10.16  -0.96..  +4.82  -5.67..  +0.66
    typical  release    81     37.03      264.59     21.40    136.18
    typical  spares     81     44.06      266.93     21.51    138.14  -0.48..+10.16  -0.01..  +5.02  -3.10..  +1.31
    typical  vias       81     43.13      268.22     20.68    138.03  -2.41.. +8.64  +0.10..  +4.91  -5.16..  +0.66
    fast     release    81     33.10      216.07     13.92    191.81
    fast     spares     81     39.71      218.00     12.46    193.37  -0.55..+10.55  +0.13..  +4.64  -1.92..  +0.56
    fast     vias       81     38.65      219.61     11.90    192.69  -1.44.. +8.92  +0.50..  +5.10  -3.86..  +0.22

The worst slew rose by up to 11.2 ps at SS, on ``clknet_leaf_73_clk``, which
took the four spare flops of ``t1_7`` and ``t1_8``, two of them 34 um from its
nearest pin, where the north band's own registers are on gated clocks.
``clknet_leaf_115_clk`` took six spare flops (+8.7 ps). Every pin stays under 60 ps
(``make clock-slew``). Hold on these nets moved by at most -5.7 ps and stays
at +11.9 ps or more at FF.

Correlation with sign-off
-------------------------

``make -f Makefile -f scripts/timing_compare.mk timing-compare
FLOW_DIR=build/eco2 COMPARE_SIGNOFF=build/signoff/ptw_eco2``, with ``-o`` on
the final files, joins the flow's worst path to every endpoint with sign-off's
of run 22, as runs/timing_correlation.rst did on run 14. The flow now reads
the same SPEF engine and cut resistances as sign-off, and the two name the
same worst endpoint in every mode and corner:

======  ======  ===================  ===================  ===================  ===================
Mode    Corner  Setup, flow          Setup, sign-off      Hold, flow           Hold, sign-off
======  ======  ===================  ===================  ===================  ===================
func    SS      +29.910              +30.608              +31.832              +31.812
func    FF      +192.690             +193.003             +11.595              +11.588
shift   SS      +3,804.957           +3,815.641           +31.832              +31.812
shift   FF      +3,897.230           +3,902.455           +11.595              +11.588
======  ======  ===================  ===================  ===================  ===================

Slack in ps; capture and mbist read as func. Setup is ``inv_req_valid`` to
``u_inval.address[30]`` in func at both corners, hold
``u_contexts.g_context[12].u_context.state[0]/SI`` at SS and
``u_mbist.macro_rdata_q[850]/SI`` at FF. Over all endpoints the flow reads
0.5 to 0.8 ps less setup slack and 1.0 to 2.0 ps less hold slack than
sign-off on average. The script still fails by its own rule, which allows the
flow no optimism at the worst endpoint: hold reads 0.020 ps above sign-off at
SS and 0.007 ps at FF, where run 14 read 0.4 ps. The flow's worst shift setup
is the ``tdo`` output, 10.7 ps below sign-off's at SS.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on commit 32bb42e in
the working build (flow and ECO 1 stages unchanged, ECO 2 stages built), run
22. It took 69 min 14 s: layout ready after 1 min 10 s, whole run 57 min 36 s,
own checks 10 min 23 s.

::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  frozen       7 of 7 items passed, 295 s
            note: logic: frozen.except allows 148 changes
            note: clock_tree: frozen.except allows 148 changes
    PASS  equiv        6 of 6 items passed, 355 s
    PASS  slack        84 of 84 items passed, 790 s
    PASS  ir           2 of 2 items passed, 1081 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  clocks       44 of 44 items passed, 3438 s
    PASS  constrained  33 of 33 items passed, 3439 s
    PASS  goals        8 of 8 items passed, 0 s
            note: cells_added = 1036, with no bound
            note: nets_rerouted = 774, with no bound
    SIGNOFF PASS ptw_eco2: 30 passed; not applicable: antenna, levels, faults, record
    WHOLE RUN PASS
    OWN CHECKS PASS

Sign-off's figures: setup +30.6 ps at SS in func, capture and mbist (release
1.1: +26.7), +3,815.6 ps at ``tdo`` in shift; hold +31.8, +20.7 and +11.6 ps at
SS, TT and FF; IR drop 2.19% on VDD and 2.03% on VSS at 145.67 mW; mutants 30
of 30 and 19 of 20; lines 99.87% and branches 99.74%; 84,239 synthesized cells.
``--record`` wrote the 20 figures of run 22 to ``runs/signoff.csv`` under
``ptw_eco2``. The record check was not applicable, since the file had no
``ptw_eco2`` rows before this run.

After run 22, ``signoff run signoff/ptw_eco2.toml --only drc --seed N -j 3``
for seeds 1 to 4, four at a time, passed each draw in about 21 minutes. With
the default draw they covered 253 distinct windows of the die's 494
(``runs/drc_windows.py``; the seeds added 62, 43, 27 and 22), so 241 windows of
ECO 2's GDS have not been judged.

Every own check passed: router DRC 0 after route, ECO and final; overflow 0;
flow setup +29.91 ps and hold +11.59 ps; equivalence with the patched RTL;
scan shift on 16 chains with 148 spare flops held by tie cells; BIST through
APB and the TAP; four-state reset; fence X check; SLVT 12.2% (12,604 of 102,894
cells); utilization 69.8%; clock-pin slew at most 56.3, 47.3 and 43.8 ps at SS,
TT and FF (release 1.1: 55.1, 45.1 and 41.6), the worst at the tree buffer
``clkbuf_2_3__f__020769_/A``, and 53.3 ps at ``spare_t5_2_flop1/CLK`` among
register pins; floorplan; feed points; SDF capture at SS and FF; the Liberty
models against flat timing (worst -15.47 ps against a 23.55 ps limit at SS).

``signoff run --only timing`` ran first, on the first ECO 2 layout, whose
leaf rule still let three spare flops join nets that clock only clock gates:
``SIGNOFF PARTIAL``, with parasitics, electrical, slack, corners, constrained,
clocks, exceptions and sdc passing (setup +28.4 ps, hold +11.6 ps) in 87 min
at ``-j 6``. No register clock pin was reported unclocked in any mode.

The release run (run 23)
------------------------

Release 1.2 is commit 1616f1d. ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=10`` on a clean clone with an empty build folder and an empty
HOME, started at the beginning of a session with nothing beside it, rebuilt
the release 1.0 flow, ECO 1 and ECO 2 (final DEF 848f49a3..., SPEF
27d1b3fb...) and ended in 77 min 32 s::

    PASS  frozen       7 of 7 items passed, 309 s
            note: logic: frozen.except allows 148 changes
            note: clock_tree: frozen.except allows 148 changes
    PASS  goals        8 of 8 items passed, 0 s
            note: cells_added = 1036, with no bound
            note: nets_rerouted = 774, with no bound
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ptw_eco2: 31 passed; not applicable: antenna, levels, faults
    WHOLE RUN PASS
    OWN CHECKS PASS

The record check found the 20 figures of run 22 again, and every own check
gave run 22's figures. Times, views and their SHA-256 sums are in
release.rst, section Release 1.2, and ``runs/release_1.2_sha256.txt``.

After it, drc with seeds 1 to 12 passed on release 1.2's GDS: with the
default draw, 319 distinct windows of 494 judged, 175 not (release.rst).

Not run, failed, weak
---------------------

- The ECO 2 check stage (``5_4_eco``) times the layout with the router's
  extraction, without via resistances, since its database is the router's.
  Its report (setup +19.55 ps, hold +12.27 ps in the flow SDC) is not the
  figure of record.
- In run 22 and in release 1.2 (run 23), a spare flop that a later ECO uses
  while its SI and SE stay on the tie net would still have been exempted by
  the scan checks. After run 23 the checks also want D on the tie net and QN
  driving nothing, and ``make eco2-cut-spare`` gained a second copy, with
  ``spare_t0_0_flop0``'s QN driving ``spare_t0_0_inv0/A`` and D, SI and SE
  tied: both checks fail on it and name the flop, where the floorplan check of
  release 1.2 passed it (148 flops held). On the release 1.2 layout both
  checks still pass with 148 spare flops held.
- ``make eco2-cut-spare`` shows the two scan checks failing on one cut spare
  and on one used spare.
  The chain tracer (``scripts/scan_chains.tcl``) and the hand-off chain
  comparison do not judge coverage and pass on that copy too.
- The flop of the 1.3 mapping and its rewiring were read from the netlist,
  not built or simulated.
- The flow-to-sign-off comparison script fails by 0.020 ps of hold at SS and
  0.007 ps at FF (section Correlation).
- While the scan checks were changed, a test copy whose final files were
  links into ``build/eco1`` let the gate-level capture target rebuild the
  release flow through them, which overwrote ECO 1's netlist and SPEF in the
  working build for about ten minutes. They were rebuilt (SPEF 983fac57...,
  netlist 0af971eb..., run 21's), and ECO 2 reads only ECO 1's database,
  which was not touched. The capture targets rebuild the flow unless their
  final files are protected with ``-o``, as ``ECO1_MAKE`` and ``ECO2_MAKE``
  do.
- OpenROAD writes the time into the SPEF's ``*DATE`` line, so the first
  builds' SPEF differed between builds of one layout. Since commit 736913e the
  extraction stage clears it, as the router does; the SPEF of a CI build of
  327945e with its date cleared equals the working build's
  (27d1b3fbac21...). Run 22's SPEF still carried its date.
- One CI run, on a clean clone of 204cbda, was stopped: the machine's disk
  filled while ECO 1's equivalence proof ran, and the checker then sat in its
  search for 17 minutes, where it needs 14 s, without writing a result. Old
  build folders were removed, and the next clean clone (9f7073d) passed in
  25 min 40 s. A checker that waits on a full disk instead of failing can
  take CI over its time.
