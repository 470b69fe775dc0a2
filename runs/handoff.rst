Hand-off views of run 14
========================

The hand-off views were built from run 14 (layout of ce26dcb), the snapshot of the final files rebuilt from main f3d10e2. The snapshot's ``scan_chains.json`` was rewritten at 10:26 UTC on 2026-12-24, after the first build, with other cells in every chain, and the handoff stopped on it (``chains: chain 0: cells differs`` for all 16 chains). The build was therefore pointed at a folder of links to the snapshot's layout files and the placed chains were traced again from its ``3_place.odb`` with ``scripts/scan_chains.tcl``. That trace equals the snapshot's description as it stood at 10:05. The views were made by::

    make handoff handoff-sums FLOW_DIR=<links to run 14> HANDOFF_DIR=<build folder>/handoff NUM_CORES=2 -j 2
    make liberty-check FLOW_DIR=<links to run 14> HANDOFF_DIR=<build folder>/handoff NUM_CORES=2
    make handoff-commit FLOW_DIR=<links to run 14> HANDOFF_DIR=<build folder>/handoff

with ``-o`` on every layout file, so that make did not try to rebuild them. ``make handoff`` took 72 s on two threads, and ``make liberty-check`` took 10 minutes for the three corners (about 3 minutes a corner).

Views
-----

=====================  ===========================================  ===================================================================
View                   File in ``build/handoff``                    Made by
=====================  ===========================================  ===================================================================
GDS                    ``ptw_top.gds`` (copy of ``6_final.gds``)    ``flow/gds_merge.py`` in KLayout's Python, from the DEF
LEF abstract           ``ptw_top.lef``, committed                   the router's abstract, then ``flow/handoff_lef.py``
Liberty, SS TT FF      ``ptw_top_SS.lib`` and so on, committed      ``write_timing_model``, one router session per corner
SPEF, SS TT FF         ``ptw_top_SS.spef`` and so on                ``extract_parasitics`` in the same session
Netlist                ``ptw_top.v``                                copy of ``6_final.v``
SDC by mode            ``ptw_top_func.sdc`` and three more          the mode's files of ``flow/config.mk``, joined in order
Model SDC              ``model.sdc``                                ``func`` without ``set_driving_cell``
Chain description      ``scan_chains.json``, ``scan_chains.txt``    ``scripts/scan_chains.tcl``, checked again on the final database
BIST description       ``bist.json``                                ``scripts/bist_description.py``
Release sums           ``SHA256SUMS``                               ``make handoff-sums``
=====================  ===========================================  ===================================================================

The abstract and the three models begin with a line that names ``make handoff`` and their script, and ``make handoff-commit`` copies them into ``handoff/``. The ``[[rebuilt]]`` entries at the end of ``signoff/ptw.toml`` compare the copies with ``build/handoff``, and the ``signoff`` target builds those views first. A second build of the SS model and SPEF gave the same files, apart from the new first line of the model. The TT and FF files were not compared between builds.

The abstract as the router writes it had the M9 straps in full but inside the M9 blockage, and the M8 straps only as 40 nm slivers at the die edges, with M7 slivers beside them. The supply pins now hold the 50 M8 straps and 69 M9 straps (2 um wide) of the final database, and the blockage on M8 and M9 covers only the space between the straps. M1 to M7 stay blocked over the die.

The text form of the chains lists each chain with its ports, length, lockup count and inversions, then its flops in shift order with their clocks. The lockup latch ``scan_lockup_15_0`` (clk) is listed after the flop it follows in chain 15.

Release sums of this build::

    bec41643a7eec0d91be00da0a5b199dd7b9cd9f09fafa272118f17077b65a3eb  ptw_top.gds
    33e3e7e10ed636c467e1c5fb0737253ce3e6c03d9bec2f6567a7e47a683f1423  ptw_top.v
    c2bf3ac31fcf4fe5828b3ef5967747a1f676178df2771d3ddf7b332d5a09e89d  ptw_top_SS.spef
    8d68638337995dd35ab29d64cf596d8e596ecf80e1fc5620e5d2b71299bdb61f  ptw_top_FF.spef
    173ec566b56092367048489783ccb0d830d387752112040b4f52f4ca15fe2b09  ptw_top_TT.spef

Rebuilt check
-------------

``signoff run --only rebuilt`` ran on a copy of the configuration whose ``[files]`` and built paths pointed at this build. It passed (4 of 4 items). With the first setup value of ``apb_penable`` in the committed SS model raised from 536.2 to 546.2, it failed as it should::

    fail handoff/ptw_top_SS.lib: 1 entries differ from .../handoff/ptw_top_SS.lib:
         ptw_top/apb_penable/timing/rise_constraint/values (546.2 against 536.2)

Liberty models against flat timing
----------------------------------

``make liberty-check`` (own check ``final_liberty``) times the final netlist flat at each corner, in a session with that corner's libraries, SPEF and ``model.sdc``. It then reads every arc of the corner's model and looks it up at the flat session's clock and input slews and at the port's load plus the model pin's own capacitance. An arc passes when it is within 5% or 5 ps of the flat figure, whichever is more. A Liberty group or timing type that the script does not read, a model arc without a flat figure, a flat figure without an arc, a port missing on either side or a stopped session fails the check.

The models leave clock uncertainty to the top and carry derated timing checks but plain clock-to-output delays, which the top derates itself. The flat session therefore sets the uncertainty to 0, and times the outputs with the derates at 1. Single arcs, compared first, showed this: with the SDC as written, ``apb_penable`` setup was 25 ps apart (the setup uncertainty), and ``core0_rsp_valid`` was 5% apart.

======  ==========  ====================  ==================================================
Corner  Arcs        Over the limit        Worst difference outside the failing ports
======  ==========  ====================  ==================================================
SS      4,450       66, and 34 unmatched  -12.13 ps, ``inv_ack_valid`` early fall (435.36 flat)
TT      4,450       66, and 34 unmatched  -8.27 ps, ``inv_ack_valid`` early fall (327.78 flat)
FF      4,450       66, and 34 unmatched  -7.14 ps, ``inv_ack_valid`` early fall (267.46 flat)
======  ==========  ====================  ==================================================

The check fails at every corner. Every miss is on a port that the SDC bounds with ``set_max_delay -ignore_clock_latency`` (``scan_in``, ``scan_out``, ``rst_n``, ``presetn``, ``trst_n``), which the models do not follow:

- ``scan_in`` setup is about 245 ps less demanding in the model than flat (SS, ``scan_in[0]``: -74.85 against 170.11 ps), so a top would see slack that the block does not have;
- ``rst_n`` and ``presetn`` setup are 249 and 89 ps less demanding in the model;
- ``scan_out`` clock-to-output is about 280 ps longer in the model, and its early arcs have no flat figure because the SDC has no hold relation at ``scan_out``;
- ``trst_n`` has a setup arc on each tck edge in the model, and the flat figure for the falling edge is 19.9 ns away, so the check's reading of that edge is not settled.

All other arcs, 4,384 at each corner, are within the limit. The worst difference the check prints is the ``trst_n`` falling arc (+19,933.53 ps at SS).

The check was seen to fail on an altered model. ``scripts/liberty_compare.py --alter core0_rsp_valid`` raised the first table of that pin in a copy of the SS model by 50 ps and compared the copy with the same flat figures. It exited 1 with one fault more than the model itself (81 faults beyond the 20 it prints, against 80). ``make liberty-check LIBERTY_ALTER=core0_rsp_valid`` does the same for every corner. That make target, with its flat sessions, was not run.

Not run
-------

- ``make handoff-picture`` and ``make handoff-decks``, so the GDS was not checked by the layout decks in this build, and no picture was drawn.
- The abstract was not read by a top-level flow, and no tool checked that a top reaches the M8 and M9 supply pins.
- ``make liberty-check LIBERTY_ALTER=core0_rsp_valid`` as a whole. Only its comparison step ran on the altered copy.
- The views of the final layout. Every figure here is from run 14.
