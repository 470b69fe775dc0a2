First routed layouts
====================

``make flow-final FLOW_DIR=build/flow_route`` on 8 threads took the placed database through the clock trees, global and detailed routing, fill, the ECO stage and the final database. The runs were made in ``build/flow_route`` between 03:00 and 04:52 UTC on 2026-12-24. The final figures come from the last run, 04:45 to 04:51, with the clock tree settings of the section Clock slew inside the tree below, on the RTL of bb85a25 (84,296 synthesized cells). Two runs at 04:09 and 04:35 with equal inputs gave equal figures to the last digit, so the flow repeats at a fixed thread count. A run from 04:56 to 05:07 on commit 39b2cad, with the tree builder's bounds and the extraction option moved into the tool layer, gave the same layout and figures again. Timing is at SS for setup and FF for hold, on the extracted final layout, each mode and corner in a session of its own.

Final state
-----------

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
Setup, func, capture, mbist     +13.86 ps at SS, TNS 0
Setup, shift                    +3,813.8 ps at SS
Hold, func, capture, mbist      +11.47 ps at FF
Hold, shift                     +6.36 ps at FF
Overflow after global route     47 tracks on 46 gcell edges (74 before its repair)
Router violations               17 after detailed route and after the ECO, 23 after fill
Unrouted nets                   0
Cells                           104,307 placed (fill and taps left out), 15,117 um2
Utilization                     69.5% (cells and macros over the core)
SLVT share                      12.0% of the cells
Whole flow                      6 min 0 s by the stages' own times, at most 3.4 GB
==============================  ==========================================================

==============  ==========  ===========  ==============================================
Stage           Wall (s)    Peak (GB)    Log line
==============  ==========  ===========  ==============================================
4_cts           67          2.28         ``STAGE wall_s 66.64 peak_kb 2278048``
5_1_grt         37          2.35         ``STAGE wall_s 36.78 peak_kb 2346212``
5_2_route       54          3.42         ``STAGE wall_s 53.51 peak_kb 3416404``
5_3_fill        2           0.96
5_4_eco         36          3.17
6_final         7           0.99
==============  ==========  ===========  ==============================================

Synthesis through detailed placement took 55 s of the 6 min, and the eight timing sessions and six clock reports 5 to 9 s each. The 04:09 run with the earlier tree took 6 min 33 s, 105 s of it in the tree stage.

Clock trees
-----------

The tree builder makes the clk, pclk and tck trees from their pins, with the clock wire RC of M5, a skew bound of 30 ps, a slew aim of 50 ps and at most 80 um between its buffers. The 26 macro clock pins are taken off clk before it runs. After it, each macro gets a BUFx4 beside its clock pin, fed from the nearest clk tree net that arrives at FF at least 70 ps before the register mean (the 50 ps lead and 20 ps for the buffer and its wire), through a BUFx4 repeater every 40 um. The builder's own report:

::

    [INFO CTS-0901]  Latency 320.2 - 329.8 ps, skew 9.6 ps, largest slew at a register 49.6 ps, wire 43157 um
    [INFO CTS-0901]  Latency 157.2 - 160.4 ps, skew 3.1 ps, largest slew at a register 33.7 ps, wire 536 um
    [INFO CTS-0901]  Latency 134.0 - 135.1 ps, skew 1.1 ps, largest slew at a register 17.8 ps, wire 275 um

On the final layout, with extracted parasitics (``reports/6_final_clock_CORNER.txt``):

=====================================  ===============  ===============  ===============
Figure                                 TT               SS               FF
=====================================  ===============  ===============  ===============
clk insertion, register mean           238.3 ps         321.1 ps         192.0 ps
clk register arrivals                  229.7 to 251.5   308.5 to 339.8   185.4 to 204.8
pclk insertion, mean                   104.7 ps         148.5 ps         80.0 ps
tck insertion, mean                    90.7 ps          127.5 ps         69.8 ps
Register clock-pin slew, worst         40.7 ps          51.1 ps          36.5 ps
Macro clock-pin slew, worst            44.3 ps          65.9 ps          32.9 ps
Slew at any pin of the tree, worst     58.0 ps          87.1 ps          49.8 ps
Macro lead on the register mean        -57.8 to 46.1    -86.4 to 57.9    -41.3 to 39.5
Hold at the 2,258 macro inputs         +43.8 ps         +76.1 ps         +19.6 ps, none under 0
=====================================  ===============  ===============  ===============

The clk registers spread over 19 ps at FF and 31 ps at SS, against the builder's 9.6 ps before repair and routing. The slews at any pin of the tree come from ``make clock-slew`` on the final DEF and SPEF (with ``OWN_CHECK_DIR=build/flow_route/checks``), which passed in all four modes. Hold repair added 3,257 buffers at the tree, 2,598 at global route and 204 in the ECO. Of the 6,070 hold buffers in the final layout, 4,030 lead to scan inputs, 1,751 to data inputs, 170 to other pins and 119 to macro inputs.

On the earlier tree, a hold margin of 5 ps in place of 10 (04:30 to 04:35, otherwise the same files) gave 6,063 hold buffers, setup +13.88 ps at SS and hold +9.61 ps at FF, but only +0.81 ps of hold in shift mode, with 598 of the buffers left to the ECO and 55 tracks of overflow. The flow kept 10 ps.

The macros do not get the planned lead of 50 ps at FF: it ranges from -41.3 to 39.5 ps, so some macros are clocked after the register mean. The clk pin is on the west edge, and the north-east macros lie about 340 um from it. Over that distance a clock path takes about as long as the registers' own tree, so no tap of the tree arrives early enough near them. A trunk of its own for the macros from the clk pin was tried. The tree builder, given that net, delayed it to the registers' latency (193 to 228 ps at SS). A trunk built by hand reached the far macros at 205 ps at FF, later than the registers' mean of 173 ps. Balancing the macro groups and delaying the registers' tree root by eight BUFx2 gave a lead of 60 to 96 ps at FF, but over 300 ps at SS, since the trunk's delay is mostly wire and the root delay is all cells. Setup at global route fell to -360 ps on the paths into the macros, so the flow went back to the taps. The plan's 86 ps at SS for 50 ps at FF assumes that both paths scale alike between corners, and these do not.

Clock slew inside the tree
--------------------------

The own clock-slew check reads every pin of the tree. On the 04:09 layout it failed at 23 pins over 60 ps at TT, all inside the tree: the inputs of the 26 macro clock buffers at the end of their long tap wires (near 112 ps), two leaf buffer inputs (89.9 ps) and three clock gate inputs (83.1 ps). The builder aims its slew at the register pins only. With at most 80 um between its buffers, and a repeater every 40 um on each macro's tap wire, the worst pin of the tree reads 58.0 ps at TT. That cost 34 ps of insertion at SS and 17 ps at FF, and the worst macro lost 41 ps of its lead to the repeaters. Setup rose from +7.77 to +13.86 ps, shift hold fell from +10.34 to +6.36 ps, and the hold buffers fell from 7,205 to 6,070. A bound of 60 um met the slew too, but for 90 ps more insertion at SS.

What each run showed
--------------------

The first complete route (03:33 to 03:39) missed setup by 235 ps in func mode and hold by 86 ps in shift mode:

::

    axi_rready (output)                   426.00  661.22 -235.22 (VIOLATED)
    inv_req_ready (output)                426.00  519.20  -93.20 (VIOLATED)
    u_apb_regs.u_err_ack_sync.stage_0$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  180.71  110.24  -70.47 (VIOLATED)

The setup paths start at rst_n, whose input delay named the reference pin of the mean arrival. The reset's bound ignores clock latency, but the reference pin still put the tree's insertion delay (307 ps at SS) at the start of the path, and the output's required time of 426 ps did not move. The timer does not see that the bypass in front of axi_rready is blocked in func mode, so the path stands there too. The three reset delays now name the clock alone, as the other bounds of the reset assume. The shift misses are clk to pclk crossings. The flow constraints cut hold between the two clocks, while in shift mode the tester drives both from one source and sign-off checks it. The flow now keeps that hold relation, and cuts only the scan ports' hold into pclk, which has no common period with clk there.

The next run met setup within 6.5 ps, but global routing left 5,020 tracks over the adjusted capacity, most on the horizontal M6 and M4, in the middle of the core, while M5 and M7 were used at 23 to 27%. The platform's adjustment takes a quarter of every layer's capacity away. Pin access needs that only on M2 and M3, so the upper layers now keep 0.10, and overflow fell to 65 tracks. At 50 congestion rounds the router stops after two equal rounds, and 150 rounds left the same 65.

In the ECO stage, hold repair with the tree's margin of 10 ps padded 2,402 ends that met hold, and setup fell to -10.5 ps. Without the margin it still added 100 buffers, and the ECO's own timing read +3.3 ps of setup where the final timing read -8.6 ps. The ECO now repairs hold without margin first, then setup with 20 ps in hand. That left -0.48 ps in func mode and -0.67 ps of hold at ``scan_out[15]`` in shift mode. The chain of that port ends on a pclk register, and the flow cannot time hold from pclk to a clk port (no common period). The ECO's edit file gives each such scan output one more buffer.

The runs in order, each the whole flow in ``build/flow_route``:

=========================  ===================  ===============  ================  ===============  ===================
Change                     Setup SS, func       Hold FF, func    Hold FF, shift    Overflow         Router violations
=========================  ===================  ===============  ================  ===============  ===================
First route (03:33)        -235.22 (TNS -388)   +10.32           -70.47            4,289            17
Reset delays (03:42)       -6.49 (TNS -18)      +13.82           +5.73             5,020            17
Layer adjustment (03:48)   -10.49 (TNS -54)     +14.01           -0.25             65, then 45      17
ECO margins at 0 (03:54)   -8.58 (TNS -30)      +11.29           -0.67             65, then 45      17
ECO hold first, setup 10   -0.48 (TNS -0.5)     +11.29           -0.67             65, then 45      17
Scan output edit (04:09)   +7.77                +11.29           +10.34            65, then 45      17 (23 after fill)
Tree slew bounds (04:45)   +13.86               +11.47           +6.36             74, then 47      17 (23 after fill)
=========================  ===================  ===============  ================  ===============  ===================

Router violations
-----------------

Every violation is on M4 at macros that the floorplan stacks. The walk cache's upper row stands 32 nm above the lower one, since the floorplan raises each macro to the next M4 pitch, and the obstructions and supply bars of the two rows come closer than the spacing rule. The host cache and the group tag macros abut exactly, and signal pins at the shared edge cannot be reached without touching the neighbour's obstruction. From ``reports/6_drc.rpt``:

::

    violation type: Metal Spacing
            srcs: inst:u_wc_tag_0.u_macro inst:u_wc_tag_1.u_macro
            bbox = (197.8080, 13.3600) - (203.8880, 13.3920) on Layer M4
    violation type: Short
            srcs: net:_018922_ inst:u_htc_data_1.u_macro
            bbox = (93.6480, 23.8080) - (93.7210, 23.8320) on Layer M4

The router says of them ``17 violations are left after 6 rounds; this layout does not close`` and ``move what is fixed at the places above``. Fill adds six markers between the VSS bars in the same 32 nm gap. To test that, a copy of the floorplan script that leaves 0.2 um (less than a row) between each pair of stacked macros, the walk cache rows, the host cache rows and the two group tag macros was taken through detailed route in ``build/flow_route/fp_trial`` (04:24 to 04:28, same files otherwise). The router then ended with no violation, and global routing left 49 tracks of overflow. The floorplan is not part of these stages, so the committed flow still has the violations, and ``router_drc`` stands in ``signoff/pending`` until the floorplan leaves such a gap. The two shorts also stop extraction, so the ECO and final stages extract with ``-allow_connection_faults``.

Overflow
--------

The 47 tracks left after the repair's incremental route are nearly all one track over the adjusted capacity, all with free tracks below it (``GRT-9010 ... all have free tracks``), mostly on the horizontal layers in the gcell column from x = 109.4 to 110.6 um over the whole height of the core. What narrows that column has not been found. ``routed_overflow`` stands in ``signoff/pending``.

Routed checks
-------------

``make flow-routed-check`` runs ``scripts/routed_check.py`` once for each key, under ``scripts/listed_miss.sh``. On the final layout ``routed_slack`` and ``unrouted_nets`` pass, and ``router_drc`` and ``routed_overflow`` fail as listed misses. On copies of the reports in ``build/flow_route/scratch/bad``, each check failed on a bad input: a shift hold slack set to -3.50 ps (``FAIL routed_slack shift fast: hold slack -3.50 ps``, exit 1), two unrouted nets (exit 1), a timing report without its ``setup_tns_ps`` line, a violation report with a line it could not read and a missing ECO log (each ``cannot run``, exit 2).

Not run or not checked
----------------------

- No sign-off run was made on these layouts. Sign-off reads ``build/flow/6_final.def``, and these runs stay in ``build/flow_route``.
- Antennas were checked by the router only: ASAP7's LEF has no antenna rules, so ``check_antennas`` found 0 and nothing was repaired.
- The final netlist was not checked for equivalence, and the scan chains were not traced again after the ECO's edits.
- Neither power nor IR drop was run on these layouts.
