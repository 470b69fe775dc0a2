ECO 3 run record
================

Release 1.2 answers an APB read whose setup phase falls while the pclk reset is still high with data 0 and ``apb_pready`` high. ECO 3 fixes it in metal and vias on the release 1.2 layout, with the spare cells that release 1.2 placed for it, and moves ID and IDCODE to version 3 (Kilikiti-PTW specification, section First APB transfer after reset (release 1.3)). The RTL change is ``eco/rtl_apb_reset.patch``, applied after ECO 1's patches to a copy under ``build/eco3/src``; the bench and case changes are ``eco/tb_apb_reset.patch`` and ``eco/model_apb_reset.patch`` (runs/apb_reset.rst). Every figure below comes from the working build on 25 and 26 December at commits 5d5c7c8 to c93cd85, unless a run number says otherwise.

``make eco3`` runs these stages, with the earlier ECOs' stage names where they do the same job:

==========  =================================================================================  ========
Stage       Does                                                                               Wall
==========  =================================================================================  ========
1_synth     synthesis of the ECO 1 and ECO 3 patched RTL with the release's script             13 s
points      compare points of the release 1.2 synthesis reference against that netlist         7 s
edits       the mapping onto the spares (``eco/eco3_map.py``)                                  13 s
5_1_grt     edit of the ECO 2 final database, fill kept, and incremental global route          2 s
5_2_route   detailed route (the release's script); the router routes the nets without wires    10 s
5_4_eco     cells against the start, extraction with via resistances, timing, congestion, DRC  66 s
6_final     final database, DEF, netlists and routed checks                                    4 s
6_spef      extraction with via resistances for the views                                      53 s
6_timing_*  each mode at SS and FF in a session of its own                                     5 s each
==========  =================================================================================  ========

There is no fill stage: fill stays where release 1.2 put it.

Mapping
-------

The equivalence checker's point sweep of the release 1.2 synthesis reference against the patched netlist lists 171 points that differ: ``apb_pready``, the 32 read data bits, ``apb_pslverr``, every APB-written register and the error log (through the write strobe and the W1C), and ``u_tap.dr_shift[28]``. ``eco/eco3_map.py`` then works on the release 1.2 final netlist:

- It finds ``apb_penable`` behind its input buffer (``net13``), the reset behind the inverter that feeds the ``apb_pready`` output buffer (``net5328``, the synchronized pclk reset), and the nearest free spares of the APB group. A spare is free while every input is on its group's tie nets and its outputs drive nothing.
- It applies the read fix, then simulates every listed point's next state (and ``apb_pready``) in both netlists over 32,768 random lanes, each register, macro output and input a free variable, biased in four quarters of the lanes to 1 with probability 1/2, 1/8, 7/8 and 1/64 so that wide decodes such as an APB offset are hit. Two points still differed, ``apb_prdata[0]`` and ``dr_shift[28]``: the revision bits.
- For each of them it tries the nets of the two nearest bits' cones that read no register of the same bus (a decode, not data) at each pin of the point's cone within three gates, first through one XOR2, then through an AND made of two NAND2, with the nearest free spares, and takes the first that makes the point equal.
- It adds the used flop to the pclk chain segment whose two flops lie nearest it, and checks all 171 points again.

``build/eco3/reports/map.txt`` (generated) gives::

    points 171 after_read_fix 2 after_mapping 0 lanes 32768
    penable net13 reset net5328 not_reset net779 ready_buffer output779

===================  ========================================  ===================================================================================  ===========
Spare                Function                                  Connections                                                                          Farthest um
===================  ========================================  ===================================================================================  ===========
``spare_apb_flop0``  ``reset_missed``, on QN                   D ``net5328``; QN ``eco3_reset_missed_n``; SI, SE on chain 15                        3.0
``spare_apb_inv0``   ``reset_missed``                          A ``eco3_reset_missed_n``; Y ``eco3_reset_missed``                                   3.5
``spare_apb_inv1``   not ``apb_penable``                       A ``net13``; Y ``eco3_apb_penable_n``                                                5.1
``spare_apb_nor0``   ``apb_penable`` and not ``reset_missed``  A ``eco3_apb_penable_n``, B ``eco3_reset_missed``; Y to the five loads of ``net13``  11.5
``spare_apb_nor1``   ``apb_pready``                            A ``net5328``, B ``eco3_reset_missed``; Y to ``output779``/A in place of ``net779``  35.3
``spare_apb_nand0``  ID bit 0 term, inverted                   A ``eco1__044837_``, B ``eco1__034716_`` (low only at offset 0x000)                  4.1
``spare_apb_nand1``  ID bit 0 term                             both inputs from ``spare_apb_nand0``; Y to ``eco1__118408_``/A1                      4.8
``spare_t9_0_xor``   IDCODE bit 28                             A ``eco1__042193_``, B ``eco1__042194_`` (Capture-DR with IR at IDCODE); Y to D      15.8
===================  ========================================  ===================================================================================  ===========

"Farthest" is the distance from the spare to the farthest cell that it now shares a net with. The five loads of ``net13`` are ``_090147_``/A, ``_090490_``/B, ``eco1__100200_``/A, ``eco1__110488_``/B and ``eco1__110493_``/B. The ID term is the one that the mapping in the ECO 2 run record did not have (design review row M1): ``eco1__034716_`` is the decode that ID bit 1 uses, and the AO32 ``eco1__118408_`` in ``apb_prdata[0]``'s load term has every product input at 1 at offset 0x000, so an AND on its A1 sets bit 0 there and nowhere else. Both revision bits were mapped, so ID and IDCODE both read version 3. The APB group keeps ``spare_apb_flop1``, the AOI22, the OAI22, the XOR2 and the BUFx4.

``make eco3`` adds, removes, moves and resizes no cell. ``5_1_edit.txt`` lists 8 spares used, 32 pins changed and 20 nets touched; the check stage compares all 208,306 cells, fill included, with the start database (``cells_changed 0``). Sign-off's frozen check counts 22 nets routed again.

Chain 15
--------

The used flop joins chain 15, which holds every pclk flop, between ``u_apb_regs.ptab_base_lo[15]`` and ``u_apb_regs.apb_prdata[31]``, 2.37 and 2.29 um away (the two were 0.42 um apart). Its SI takes ``ptab_base_lo[15]``'s QN net, its QN drives ``apb_prdata[31]``'s SI, and its SE takes ``scan_en_net_0_78``, that of ``apb_prdata[31]``. No lockup latch is needed. The chain description traced from the ECO 3 database (``build/eco3/scan_chains.txt``, generated)::

    15     scan_in[15]    scan_out[15]      1172       1       true

Chain 15 was 1,171 flops long and inverted; it is now 1,172 and true, because the spare passes the chain on from QN. The chains are 1,167 to 1,172 flops, 0.43% apart, and the floorplan check reads::

    PASS chain balance: 1167 to 1172 flops, 0.43%
    PASS every scan flop on a chain: 18685 on chains, 18685 SDFH placed, 147 spare flops held by tie cells

Slack at the fix
----------------

``make eco3-paths`` reads setup and hold at each rewired endpoint and at the two new scan hops, on release 1.2's and on ECO 3's final database and SPEF, each mode and corner in a session of its own (ps; n/a where the pin had no timed path):

===============================  =====================  ===============  =============  =====================
Endpoint                         func SS setup          func FF hold     shift FF hold  shift SS setup
===============================  =====================  ===============  =============  =====================
``spare_apb_flop0``/D            n/a / +3,572.3         n/a / +118.3     n/a            n/a / +9,593.1
``spare_apb_flop0``/SI (hop in)  n/a / +3,837.7         n/a / +26.0      n/a / +26.0    n/a / +9,837.7
``apb_prdata[31]``/SI (hop out)  +3,843.5 / +3,841.2    +24.0 / +25.9    +24.0 / +25.9  +9,843.5 / +9,841.2
``dr_shift[28]``/D               +39,588.0 / +39,495.3  +36.6 / +60.0    +36.6 / +60.0  +39,588.0 / +39,495.3
``apb_prdata[*]``/D              +1,233.8 / +1,233.7    +37.0 / +36.9    +37.0 / +36.9  +8,936.3 / +8,936.1
``apb_pslverr``/D                +1,513.8 / +1,512.5    +47.7 / +61.9    +62.7 / +62.7  +9,216.5 / +9,215.1
``ptab_size[*]``/D               +1,686.0 / +1,684.5    +32.0 / +32.1    +55.0 / +55.0  +9,386.3 / +9,384.8
``apb_pready`` (output)          +1,665.5 / +1,616.0    +167.4 / +106.7  n/a            +9,500.7 / +9,451.7
===============================  =====================  ===============  =============  =====================

Each cell gives release 1.2 / ECO 3. The hops in and out of the used flop hold by 26.0 and 25.9 ps at FF in shift, so no delay cell was needed. The worst slack of every mode and corner is unchanged, since the pclk paths are far from the clk paths that bind (setup +29.91 ps at SS, hold +11.59 ps at FF in the flow's timing stages, as release 1.2). The check stage's own extraction with via resistances reads setup +26.77 ps and hold +11.59 ps over all modes loaded together.

Views
-----

The LEF in ``handoff/eco3`` is byte for byte release 1.2's. ``scripts/compare_views.py`` between ``handoff/eco2`` and ``handoff/eco3`` finds every group of arcs unchanged but the APB and scan ones:

==========================  ===============  ==============  ==============
Arcs, entry change (ps)     SS               TT              FF
==========================  ===============  ==============  ==============
APB inputs, hold            -83.10..+0.29    -52.11..+0.19   -36.46..+0.14
APB inputs, setup           -0.25..+95.06    -0.17..+61.77   -0.14..+45.07
APB outputs, clock to out   -170.77..+63.64  -92.41..+31.00  -63.91..+21.27
scan outputs, clock to out  -0.01..+1.81     -0.01..+1.29    -0.01..+0.99
==========================  ===============  ==============  ==============

``apb_penable`` now passes two spare gates before the registers, so its setup arcs grow and its hold arcs shrink; ``apb_pready`` comes from a NOR2 35 um from its port buffer, so its clock-to-output grows by up to 47.3 ps at SS. The BIST description differs from release 1.2's in one string: the IDCODE row's text, which ``scripts/bist_description.py`` copies from the interface, no longer names one release's value.

Checks before the whole run
---------------------------

``signoff run signoff/ptw_eco3.toml --only frozen,equiv,rtl -j 4 --out build/signoff/eco3_early`` on the first ECO 3 layout, 4 min 5 s::

    PASS  frozen       5 of 5 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  rtl          6 of 6 items passed, 238 s
    SIGNOFF PARTIAL ptw_eco3 (not signed off): 3 passed; ...

with cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 22. The same layout then passed ``--only lock,design,bench`` (bench 17 of 17 items) and ``make eco3-checks``: every own check passed, the equivalence proof against the ECO 3 RTL among them (EQUIVALENT, 13 s) and ``make eco3-apb-gate`` on the final netlist (``APB GATE apb_reset PASS (build/eco3/6_final.v, 1 s, 54 of 54 transfers across presetn)``, and the same for ``tap``), but for the floorplan check, below.

Whole run (run 24)
------------------

Run 24 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` in the working build on commit c93cd85 (with the tools' README commits after it, which change no rule), with nothing else heavy beside it: ECO 3's stages were up to date but for the hand-off views, then the whole run of ``signoff/ptw_eco3.toml`` and every own check on ECO 3's netlist and layout. It took 64 min 34 s, from 23:58:13 to 01:02:47 UTC: layout ready at 23:59:18, whole run ended at 00:53:44 (the timing audits, clocks, constrained, exceptions and sdc, ended after 3,253 s), own checks ended at 01:02:47. Its lines::

    PASS  frozen       5 of 5 items passed, 259 s
    PASS  bench        17 of 17 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 317 s
    PASS  rtl          6 of 6 items passed, 388 s
    PASS  goals        9 of 9 items passed, 0 s
            note: nets_rerouted = 22, with no bound
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ptw_eco3: 30 passed; not applicable: antenna, levels, faults, record
    WHOLE RUN PASS
    OWN CHECKS PASS

Its 20 figures are in ``runs/signoff.csv`` under ``ptw_eco3``. Against release 1.2's run 23:

====================================  ===================  ======================
Figure                                Release 1.2, run 23  ECO 3, run 24
====================================  ===================  ======================
Setup at SS, func, capture, mbist     +30.6 ps             +30.6 ps
Setup at SS, shift (``tdo``)          +3,815.6 ps          +3,815.6 ps
Hold at FF, every mode                +11.6 ps             +11.6 ps
Synthesized cells (sign-off)          84,239               84,268
IR drop, power                        2.19%, 145.67 mW     2.19%, 145.67 mW
Mutants                               30 of 30, 19 of 20   30 of 30, 19 of 20
Coverage, lines and branches          99.87%, 99.74%       99.87%, 99.74%
Cells added, removed, moved, resized  1,036, 0, 0, 0       0, 0, 0, 0
Nets routed again                     774                  22
Clock-pin slew SS, TT, FF             56.3, 47.3, 43.8 ps  56.3, 47.3, 43.8 ps
SLVT share, utilization               12.2%, 69.8%         12.2%, 69.8%
Chains                                1,167 to 1,171       1,167 to 1,172 (0.43%)
====================================  ===================  ======================

The synthesized cell count is that of the reference netlist, the resynthesized ECO 3 RTL (29 cells more than ECO 1's); the layout has no more cells than release 1.2. The own checks include the equivalence proof against the ECO 3 RTL, scan shift through all 16 chains with the used flop on chain 15, BIST through APB and the TAP, the four-state reset and fence checks, ``eco3-apb-gate`` (54 of 54 transfers in each run), the floorplan check with 147 spare flops held by their tie cells, capture at SS and FF, and the Liberty models against flat timing (4,484 arcs, worst -15.47 ps against 23.55 ps at SS).

DRC with other seeds
--------------------

After run 24, ``signoff run signoff/ptw_eco3.toml --only drc --seed N -j 3 --out build/signoff/drc24_seedN`` in the working build judged the ECO 3 GDS with seeds 1 to 12, four at a time, from 01:31 to 02:29 UTC on 26 December, with nothing else running:

======  ============  ==========================================  ========
Seed    Windows       Markers in rules that stock blocks break    Result
======  ============  ==========================================  ========
1       99 of 494     151,636 in 17 rules, not judged             pass
2       99 of 494     149,579 in 17 rules, not judged             pass
3       99 of 494     148,993 in 16 rules, not judged             pass
4       99 of 494     149,365 in 16 rules, not judged             pass
5       99 of 494     149,197 in 16 rules, not judged             pass
6       99 of 494     152,092 in 17 rules, not judged             pass
7       99 of 494     146,944 in 16 rules, not judged             pass
8       99 of 494     149,895 in 16 rules, not judged             pass
9       99 of 494     147,739 in 17 rules, not judged             pass
10      99 of 494     147,366 in 17 rules, not judged             pass
11      99 of 494     153,666 in 16 rules, not judged             pass
12      99 of 494     142,313 in 17 rules, not judged             pass
======  ============  ==========================================  ========

``$PYTHON_EXE runs/drc_windows.py`` over run 24's default draw and the twelve seeds counted 319 distinct windows of the 494, the same windows as on release 1.2; the seeds added 62, 43, 27, 22, 16, 9, 14, 6, 9, 5, 4 and 3. 175 windows of the ECO 3 GDS have not been judged by sign-off's deck.

What failed on the way
----------------------

- The first mapping accepted ``apb_prdata[0]``'s A1 XOR ``apb_prdata[1]``'s next state as ID bit 0. It is wrong wherever a register with bit 1 set is read, but with plain random lanes such a read was too rare to be drawn. The candidates are now decodes only (nets that read no register of the bus being changed), and the lanes are biased; the AND on A1 that the mapping now takes is proved by the equivalence runs.
- The own equivalence proof against the ECO 3 RTL ended INCONCLUSIVE ("no relation between the registers was found"): the checker pairs registers by name, and the flop that holds ``reset_missed`` is named ``spare_apb_flop0``. The equivalence checker's copy of the netlist now takes the register's name from ``build/eco3/register_names.txt``, which the mapping writes; sign-off's equiv and rtl needed no such help.
- The floorplan check first failed on utilization (92.5%), because the ECO's placed DEF holds release 1.2's fill. The floorplan view is now written without fill in a scratch session (``eco/eco3_placed_view.tcl``); the database keeps it.
- The first check stage found 18,677 cells changed: the start list was written with escaped names that Tcl read back without their backslashes. The list is now written as Tcl lists.
- ``eco/eco3_map.py`` fails on a bad input: run against the release 1.2 synthesis reference as the patched netlist, it stops with ``eco3_map: apb_pready still differs after the read fix``.

Not run or not judged
---------------------

- In test mode with pclk stopped for the whole of the reset, as a tester applies resets, ``reset_missed`` takes no edge, so ``apb_pready`` rises with ``presetn`` and a transfer set up during the reset ends with 0, as in release 1.2. No bench case covers it (interface, section Resets).
- The APB sweep uses four-cycle ``presetn`` pulses only, and no timed (SDF) gate-level run of it was made.
