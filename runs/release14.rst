Release 1.4: seven mends and the macro corner timing
====================================================

Release 1.4 mends seven faults of release 1.3's RTL and times the fakeram macros at SS and FF from the kit's own corner spread. The mends are RTL patches in ``eco/``, applied after ECO 1's and ECO 3's to a copy of the frozen sources in ``build/src`` (``eco/release14.mk``). An ECO on the release 1.3 database could not hold them: the slot rule and the error record add logic in the hit pipeline and the clk side of the error log, the TAP gains falling-edge flops, and the new macro derate needs the clock tree and timing repair of a new layout. So release 1.4 is a new layout by the same flow, with the same outline, pins and floorplan scripts, and release 1.2's spare groups are placed again on its routed database by the same spare stage (``eco/eco2.mk`` with ``ECO2_START`` on the flow's final database, ``build/release``).

Each fault got a bench case (``eco/tb_walk_faults.patch``, ``eco/tb_control_faults.patch`` and their model patches) that fails on release 1.3 for its fault and passes on release 1.4's RTL. The failure lines on release 1.3:

=====  ==============================  ===================================================================================
Fault  Run                             Failure on release 1.3
=====  ==============================  ===================================================================================
1      ``test=errors`` sections 59-60  error on the last beat: ``got 50000000000000, expected one of 01e760a4d06c91`` (fault 5 from the failed beat's data), and the watched line read once, expected twice
2      ``test=inval`` sections 37-40   stale translations after the acknowledgement at acceptance +2 (and +12 under load); section 40 at +2 and +21 (group probe taken in the marking cycle)
3      ``test=fence_registers`` 16-17  ``memory: read of 16 bytes at 00000000000002b0 outside the tables`` and fault 2 for a valid partition
4      ``test=bist_apb``               ``1 of 16 reads that show DONE lack the run's fail bits, the first at read 1``
5      ``test=errors``                 ``ERR_STATUS reads 2, lost with nothing logged, in 8 reads from 38.0 ns after the clear``
6      ``make hit-sizes``              ``NUM_CONTEXTS 4: hit_interval 2.19`` (2.00 at 20)
7      ``test=tap``                    test mode missing with tck held low for 200 ns after the falling edge in Update-DR
=====  ==============================  ===================================================================================

On release 1.4's copy the twelve runs pass under sign-off's bench (17 of 17 items, 70 s), and ``make hit-sizes`` reads 2.00 at 4 and at 20 contexts. The memory model now fails any read outside the case's tables in every run. At 4 contexts the twelve runs were made once outside the committed checks: all pass but the hit run's section of thirteen walks held back by a sweep, which needs 13 contexts.

Macro derates
-------------

``make corner-spread`` reads the kit's SS, TT and FF libraries. Over the 4,337 register clock-to-output entries of 50 ps and more, SS/TT reaches 1.598 and FF/TT falls to 0.673. The issue's example entry, DFFHQNx1 CLK to QN, reads 68.94, 45.40 and 32.22 ps. The 50 ps-class setup and hold entries reach 1.56 and 1.39 at SS, and hold reaches 1.058 at FF.

=====================  ==============  ==============  ==============  ==============
Session                Late delay      Early delay     Setup check     Hold check
=====================  ==============  ==============  ==============  ==============
SS                     1.68            0.90            1.68            1.68
FF                     1.10            0.63            1.10            1.11
Flow, both loaded      1.68            0.63            1.68            1.11
TT                     1.10            0.90            none            none
=====================  ==============  ==============  ==============  ==============

A derate on the macro cells replaces the global 5%, so the OCV is multiplied in (1.598 x 1.05, 0.673 x 0.95). On release 1.3's layout the new SDC leaves macro-launched setup at SS at -89.1 ps in func and -51.1 ps in mbist, every failing path starting at a tag macro (``make macro-paths``, read from the rebuilt release 1.3 database).

Closing the tag paths
---------------------

The group tag read, 46-bit compare and way select must reach the eight data macros' address and the group cache's valid, reservation and LRU registers in one cycle (stage 3). With the macro clock-to-output at 1.68 times 218 ps, that stage has no slack to spare. The layouts that decided the settings, all on this machine with the flow's own final timing:

====================================  =============================================  =========  ========  ===========
Layout                                What changed                                   Func SS    TNS       Hold FF
====================================  =============================================  =========  ========  ===========
Trial 1, release 1.3 RTL              derate 1.60 late, 0.67 early, no check derate  -4.05      -43.6     +8.55
Trial 2, release 1.3 RTL              checks 1.52 at SS; tag leads 70, data 40       +17.85     0         +11.26
Trial 3, RTL of faults 1, 2, 6        final derates; tag leads 85, data 30           -1.65      -6.0      +11.84
Layout A, every mend                  tag repeaters BUFx8                            -34.88     -34.88    +10.37
Layout B, every mend                  held scan_in bound in the flow SDC             +3.19      0         +5.99
Layout B with spares                  spare stage, extraction with via resistances   +0.40      0         +2.29
Layout C, every mend                  host cache tag taps 75 ps, BUFx8; two hold     +28.13     0         +10.16
                                      buffers on a pclk chain's scan output
Layout D, every mend                  signal pins placed as in release 1.3           +25.78     0         +5.01
Layout D with spares                  whole run 26 on 6a1aae0                        +39.66     0         +3.28
Layout E, every mend                  clock drivers sized on the extracted wires     +25.64     0         +5.20
Layout E with spares                  whole run 27 on 1dba24a, the release's layout  +39.53     0         +3.02
====================================  =============================================  =========  ========  ===========

- The tag macros sat 53 ps after their capture registers at SS, behind three BUFx4 repeaters over 127 um. A larger lead alone chose the same tap. An STA trial on trial 3's database with BUFx8 repeaters read +6.5 ps, and BUFx12f overshot to -15.2 ps on the paths into the tag macros.
- Layout A missed only a held-mode bound: ``scan_in[10]`` to its chain head ``u_lookup.u_group_cache.group_q[648]`` in the north band, by 34.9 ps in func. The flow times scan inputs at seven clk periods and never saw the one period that sign-off gives them outside shift. ``ptw_flow.sdc`` now bounds them as the held modes do.
- Layout B's worst func path ran from ``u_htc_tag`` to ``u_lookup.u_htc.valid``, and its worst hold was ``scan_out[15]``, whose chain ends on a pclk register and had one hold buffer. Layout C gave the host cache tag macros earlier taps (75 ps) and BUFx8 repeaters, and that scan output two buffers (``ECO_SCAN_OUT_BUFFERS``).
- The pin placer places each pin inside its edge region by the netlist, so layouts A to C moved 947 pin shapes of release 1.3's abstract by up to 2 um along the south edge. Layout D places every signal pin from ``handoff/eco3/ptw_top.lef`` (``PIN_PLACEMENT``), and its abstract is byte for byte release 1.3's. Its worst hold at FF is the invalidation input ``inv_req_data`` to ``u_inval.address[21]``.
- The spare stage added the 1,036 spare cells of release 1.2's 74 groups, moved no other cell, and routed in well under a minute. On its extraction with via resistances the release's layout reads the last row.

Run 26
------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on 6a1aae0 (layout D), working build: layout ready at 11:39:07 UTC, whole run ended 12:56:21 (77 min 14 s), own checks ended 13:11:13:

    SIGNOFF PASS ptw_release14: 30 passed; not applicable: antenna, levels, faults, record

Setup +39.67 ps at SS, hold +3.71 ps at FF, 146.2 mW on the walk storm, 84,783 synthesized cells. Two own checks failed, so the run did not sign the release off:

- ``eco2_routed``: ``routed_overflow cannot run: build/release/logs/5_1_grt.log: no congestion table or overflow message``. On the new layout no earlier route had left congestion markers, so the spare stage's incremental routes printed nothing on congestion. The stages now print ``ROUTE CONGESTION none`` when they leave no marker, and the check reads that line (5d457b9).
- ``eco2_clock_slew``: ``CLOCK SLEW OVER func SS 67.4 ps clkbuf_leaf_10__020867_/A``, and 64.5, 62.3 and 61.5 ps at three more leaf buffer inputs behind the data gates of contexts 1 and 5. The tree stage sizes its drivers from placement parasitics (``CLOCK_SIZING_SLEW`` 45 ps), and routing added up to 22.5 ps on those nets. The flow's ECO stage now sizes clock buffers over 55 ps at SS on the extracted wires and splits their loads at BUFx24 (b2b2704): two drivers went to BUFx16f and BUFx24 (61.9 ps still) and were then split, and layout E reads 54.6 ps worst at SS.

Its mutant check also left a new survivor, ``fill_drop_ctx == CTX_W'(index)`` stuck at 1 in ``ptw_context_array`` (context 7 taking every fill drop as its own). ``eco/model_fill_drop.patch`` adds two passes of thirteen walks with one group read ending in SLVERR while every other context fills, and requires the twelve translated pages to hit with no read. With the mutant applied by hand, ``section 61: 12 AXI reads since the mark, expected 0``; on release 1.4 the twelve runs pass (55f85ac).

The chains are stitched anew: 16 chains of 1,173 to 1,174 flops (18,776 flops, 0.09%), one lockup latch on chain 15, where it passes from clk to pclk. Chains 0 to 7 are true and 8 to 15 inverted (each SDFH connection inverts). The 1,036 spares stay off the chains, held by their tie nets. The final layout has 105,409 cells with fill and taps, 69.8% utilization, 2,308 hold buffers from the tree stage, and no router DRC violation.

Run 27
------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on 1dba24a (layout E), working build: layout ready at 13:28:49 UTC, whole run ended 14:29:35 (60 min 46 s), own checks ended 14:39:08 (9 min 33 s). A CI run on a clean clone ran beside it from 13:57 to 14:22.

    SIGNOFF PASS ptw_release14: 30 passed; not applicable: antenna, levels, faults, record
    WHOLE RUN PASS
    OWN CHECKS PASS

Slack by mode and corner, in ps, from the whole run's report:

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +39.5       +154.1      +205.5      +20.9       +8.3        +3.9
capture  +39.5       +154.1      +205.5      +20.9       +8.3        +3.9
mbist    +39.5       +154.1      +205.5      +20.9       +8.3        +3.9
shift    +3,780.7    +3,846.8    +3,882.3    +21.0       +17.6       +10.4
=======  ==========  ==========  ==========  ==========  ==========  ==========

Macro-launched and macro-captured paths (``make macro-paths`` in the own checks), worst of each kind in ps. In shift and capture the collars return the write data in place of the read data, so no path leaves a macro there:

=======  ======  ===============  ===============  ===============  ===============
Mode     Corner  Setup launched   Setup captured   Hold launched    Hold captured
=======  ======  ===============  ===============  ===============  ===============
func     SS      +50.1            +66.3            +124.2           +51.9
func     FF      +314.5           +358.2           +86.1            +18.5
mbist    SS      +56.5            +62.3            +113.5           +63.9
mbist    FF      +314.5           +408.8           +71.5            +27.1
capture  SS      none             +62.3            none             +51.8
capture  FF      none             +379.1           none             +18.3
shift    SS      none             +9,211.3         none             +51.8
shift    FF      none             +9,528.1         none             +18.3
=======  ======  ===============  ===============  ===============  ===============

Other figures of the run: 84,783 synthesized cells, 18,833 registers, 1,036 cells added by the spare stage and none moved, removed or resized, 961 nets routed again; utilization 70.2%; power 146.20 mW on the walk storm and IR drop 2.20% (15.4 mV); clock latency 343.7 ps and skew 76.4 ps at SS, port skew 33.8 ps, clock-pin slew 47.3 ps at TT in sign-off's check; mutants 100% and 95% in control, the one survivor the known ``mark_result``; coverage 99.87% of lines and 99.74% of branches; drc on the default draw of 99 windows with no violation beyond a stock block's. The own checks read: clock-pin slew at most 56.6 ps at SS, 48.0 at TT, 45.0 at FF; SLVT 11.9%; the sixteen chains shifted through; BIST through APB and the TAP on the final netlist; the four-state reset check; the fence X check; the APB sweep, 54 of 54 transfers in both runs; SDF scan capture at SS and FF; the Liberty models within their limits at SS, TT and FF (4,484 arcs); the hit run at 4 and 20 contexts, 2.00 and 2.00. Its figures are in runs/signoff.csv under ``ptw_release14``.

Every figure on a path through a macro rests on the macros' typical view with the derates above, and power and IR drop rest on the macros' stated power, so both are estimates.

CI
--

``bash .ci/run`` with an empty HOME on a clean clone of c5f4293, build folder empty, passed in 25 min 24 s (13:57:08 to 14:22:33 UTC), with run 27's timing audits running beside it for most of that time. It rebuilt the flow's final DEF (b612dd8d...) and the release's final DEF (dbdbcbde...) and SPEF (052a497f...) byte for byte run 27's. An earlier clean clone of 1dba24a stopped at the flow's routed overflow check, whose stage log had no congestion line (c5f4293 mends it); the commits after c5f4293 change only the README, ``doc/`` and ``runs/``.

Not run or open
---------------

- The release run from a clean clone (``--release``) was not made for release 1.4, so it is signed off in the working build only.
- After run 27, ``signoff run signoff/ptw_release14.toml --only drc --seed N -j 3`` for seeds 1 to 4, four at a time, passed on release 1.4's GDS (3 of 3 items each, about 21 min). With the default draw they judged 263 distinct windows of 494 (``runs/drc_windows.py``: 99, then 66, 48, 28 and 22 not drawn before); 231 windows have not been judged, and seeds 5 to 12 were not run.
- At 4 contexts the twelve bench runs were made once outside the committed checks; only the hit run at 4 and 20 contexts is a committed check.
- A TAP capture of BIST_STATUS in the few ``tck`` cycles after ``rst_n`` alone can show DONE with fail bits 0 (interface, section TAP).
- A page matched in the secondary group is still answered from its cached group after the primary group's host page loses read permission; the reference model expects fault 4, the interface allows the answer, and no case covers it.
