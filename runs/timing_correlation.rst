Timing correlation
==================

The README compared the flow's +8.2 ps of setup at SS with sign-off's +45.3 ps. Those figures came from two layouts: +8.2 ps from run 14 and +45.3 ps from sign-off on run 13. On one layout the two agree to within 0.4 ps at the worst endpoint of every mode and corner, but the flow reads 0.4 ps more slack than sign-off in hold at both corners and in setup at FF.

Runs
----

- Sign-off: ``signoff run --only slack,parasitics,corners -j 1`` on run 14 (layout of ce26dcb) with a configuration copy pointed at the snapshot (``analysis_build/signoff_slack14``). All three checks passed.
- Flow: ``scripts/timing_compare_endpoints.tcl`` in the router, loaded as ``flow/final_timing.tcl`` loads, on the snapshot's ``6_final.odb`` and ``6_final.spef``. It writes the worst path to every endpoint. ``scripts/timing_compare.py`` then joins the two by endpoint. Both ran through ``make -f Makefile -f scripts/timing_compare.mk timing-compare FLOW_DIR=<snapshot> COMPARE_DIR=analysis_build/compare14 COMPARE_SIGNOFF=analysis_build/signoff_slack14`` with ``-o`` on the snapshot's files.

Worst endpoints
---------------

Slack in ps. The flow has no typical corner, so TT is sign-off's alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func, capture, mbist
     - SS
     - +8.2
     - +8.5
     - +34.8
     - +34.4
   * - func, capture, mbist
     - FF
     - +189.9
     - +189.5
     - +10.2
     - +9.8
   * - func, capture, mbist
     - TT
     - none
     - +129.3
     - none
     - +21.6
   * - shift
     - SS
     - +3,802.2
     - +3,814.4
     - +34.8
     - +34.4
   * - shift
     - FF
     - +3,895.0
     - +3,900.9
     - +10.2
     - +9.8

The three functional modes give the same figures, because they differ only in case analysis on the test and BIST registers.

Paths
-----

- Setup, every mode at SS and FF: both name ``inv_req_valid`` to ``u_inval.address[41]$_DFFE_PP_/D``. The input delay of 425 ps counts from the reference register's clock arrival (316.6 ps in the flow at SS), and the capture clock arrives at 279.2 ps, so the port budget's clock offset is most of this path's cost. The flow reads 0.3 ps less at SS and 0.4 ps more at FF.
- Hold at FF: both name ``u_lookup.u_group_cache.valid[65]`` to ``valid[29]$_SDFFE_PP0P_/SI``, +10.2 ps in the flow and +9.8 ps in sign-off.
- Hold at SS: the flow's worst is ``u_inval.address[19]`` to ``u_contexts.g_context[7].u_context.table_address[13]/SI`` (+34.8, sign-off +35.2), and sign-off's is ``u_axi_master.beat_page[44]`` to ``u_lookup.u_group_cache.p2_data[145]/SI`` (+34.4, flow +35.1).
- Over all endpoints the flow reads on average 5.6 ps less setup slack than sign-off at SS and 2.3 ps less at FF, with single endpoints from 40 ps below to 18 ps above. Hold averages agree within 0.6 ps. The largest hold optimism is at macro write-data pins, for example ``u_gc_data_6.u_macro/wd_in[32]`` at FF (flow +63.2, sign-off +49.0) and ``u_gc_data_4.u_macro/wd_in[72]`` at SS (flow +86.5, sign-off +75.5).

Causes
------

Both read the same SDC files per mode, the same SS and FF NLDM Liberty (RVT, LVT and SLVT, with the macros' typical views), one corner per session, propagated clocks, and the SDC's derates (5% on cells and nets, 10% on the macros). The clock reconvergence settings of the two sessions were not compared. What differs in what was compared is the parasitics:

- The flow's ``6_final.spef`` is written by the router's extraction with the platform's RC rules, and the technology LEF gives the cut layers no resistance. Sign-off extracts afresh with the same rules, after setting the kit's via resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). For the clock leaf net ``clknet_leaf_10_clk`` the flow reads 2,392 ohm and sign-off 2,445 ohm.
- The two extractions split the capacitance differently: on the same net the flow has 5.45 fF to ground and 0.61 fF of coupling, sign-off 3.72 fF and 1.57 fF. Both ground the coupling in timing, but the totals differ per net by up to about 10%.

The missing via resistance makes the flow's wires slightly faster, which shows at FF setup and in hold where the clock arrives later at the capture register than at the launch. The capacitance split moves single endpoints either way.

Open
----

The comparison fails, because at SS and FF hold and at FF setup the flow's worst slack is 0.4 ps above sign-off's:

::

    COMPARE FAIL func fast hold: flow worst +10.2 ps is above sign-off's +9.8 ps
    COMPARE FAIL func fast setup: flow worst +189.9 ps is above sign-off's +189.5 ps
    COMPARE FAIL func slow hold: flow worst +34.8 ps is above sign-off's +34.4 ps

No change to ``flow/corners.tcl``, ``flow/final_timing.tcl`` or ``flow/timing.tcl`` was made or run. The change that follows from what sign-off does is to time the final layout on an extraction made with the kit's via resistances, either by setting them before the extraction in the final stage or by extracting again in ``flow/final_timing.tcl``. It has not been tried, so its effect on the flow's figures is not known. The optimism is 0.4 ps against hold margins of 9.8 ps and more.
