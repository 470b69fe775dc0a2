Hand-off views from the first routed layout
===========================================

We built the hand-off views from the first routed layout of the block. The layout is the one that the routing flow wrote into ``build/flow_route`` between 03:33 and 03:39 UTC on 2026-12-24, from the working tree on commit 35f2870 with the clock tree and routing stages not yet committed. Its final files (``6_final.odb``, ``6_final.def``, ``6_final.v``, ``3_place.odb``, ``1_synth.v``) were copied to ``build/handoff/route`` at 03:40, so that a later routing run could not change them under the views. Every figure below comes from that copy. The views were made by::

    make handoff FLOW_DIR=build/handoff/route NUM_CORES=2 HANDOFF_KEEP_FAULTS=1
    make handoff-picture FLOW_DIR=build/handoff/route
    make handoff-decks FLOW_DIR=build/handoff/route

with ``-o`` on the copied files, so that make did not try to rebuild them. The whole of ``make handoff`` took 136 s and at most 1.4 GB on two threads.

Views
-----

=====================  ===========================================  ===============================================================
View                   File in ``build/handoff``                    Made by
=====================  ===========================================  ===============================================================
GDS                    ``ptw_top.gds`` (copy of ``6_final.gds``)    ``flow/gds_merge.py`` in KLayout's Python, from the DEF
LEF abstract           ``ptw_top.lef``                              ``write_abstract_lef -bloat_occupied_layers`` in the router
Liberty, SS FF TT      ``ptw_top_SS.lib`` and so on                 ``write_timing_model``, one router session per corner
SPEF, SS FF TT         ``ptw_top_SS.spef`` and so on                ``extract_parasitics`` in the same session
Netlist                ``ptw_top.v``                                copy of ``6_final.v`` (no fill or tap cells)
SDC by mode            ``ptw_top_func.sdc`` and three more          the mode's files of ``flow/config.mk``, joined in order
Chain description      ``scan_chains.json``                         ``scripts/scan_chains.tcl``, checked again on the final database
BIST description       ``bist.json``                                ``scripts/bist_description.py``
=====================  ===========================================  ===============================================================

GDS merge
---------

The merge reads the DEF with the technology LEF, the cell LEFs of the three threshold flavors and the macro LEFs, all given by full path, since the platform's ``.lyt`` names its LEF relative to the DEF's folder. It then empties every master, reads the kit's cell layouts into the masters of the same name, and copies the top cell alone into the written GDS. From the routed DEF::

    top_cell ptw_top
    cells 294
    masters 269
    instances 211095
    via_instances 1301275
    black_boxes 3
    black_box fakeram7_128x64 10
    black_box fakeram_256x128 8
    black_box fakeram_32x46 8
    written build/handoff/route/6_final.gds in 18 s

The kit has no GDS for the fakeram macros. They stay empty cells, which sign-off takes as black boxes (their pins are compared and spacing to their metal is checked). They are named one by one, so any other master without a layout stops the merge. We saw that on the placed DEF, with the SLVT cell GDS left out of ``CELL_GDS``::

    missing XOR2x2_ASAP7_75t_SL 17
    error: 81 masters have no layout in the GDS files given
    make: *** [flow/handoff.mk:22: build/handoff/dev/6_final.gds] Error 1

and no GDS was written. Leaving out the SLVT cell LEF as well gave the same 81 missing masters, since a master that no LEF defines comes out empty. The merge also stops when the DEF gives no via at all, which is what a lost LEF looks like. That case was not provoked.

On ASAP7 the platform's layer map writes pin shapes on datatype 251 beside the drawn metal on datatype 0, so no pin copy to another datatype is made. The datatype 16 to 20 copy in the sign-off notes is for sky130.

Timing models and parasitics
----------------------------

Each corner is a session of its own with only that corner's libraries loaded, and reads ``model.sdc``: the ``func`` mode's files without ``set_driving_cell``. The corners' models carry their own clock-to-output times, for example the first rise of ``core0_rsp_valid``:

======  ===============  ======================
Corner  Arc (ps)         Timing in the session
======  ===============  ======================
SS      434.3            setup -7.54, hold +4.95
FF      237.9            setup +158.17, hold -0.81
TT      308.0            setup +125.18, hold +17.85
======  ===============  ======================

The slacks are those of ``func`` in each session, with the extracted SPEF and without input drivers. They are not sign-off figures.

Extraction first refused the layout and kept no parasitics, because two nets, ``_018922_`` and ``_019178_``, touch metal of another net. The lines are kept in the tool notes' log excerpts. The router's own check (``6_drc.rpt`` of the routing run) lists both nets with metal spacing faults against ``u_htc_data_0.u_macro`` and ``u_htc_data_2.u_macro`` on M4, among 23 markers (17 metal spacing, 4 shorts, 2 corner spacing), most of them between the abutted walk-cache macros. The corner views now stop on such faults unless ``HANDOFF_KEEP_FAULTS=1`` is given, and this run gave it, so the SPEF and Liberty files of this run come from a layout with two known faulty nets. The kit has one set of extraction rules, so the three SPEF files have the same resistance and capacitance.

Other views
-----------

The abstract has the 252.288 x 181.44 um outline, 1,238 signal pins on M4 and M5, VDD and VSS as five 2 um M9 straps each, and every layer from M1 to M9 blocked over the die.

The chains were traced again on the final database, and the description from placement was handed off only because both agreed::

    chains: 16 chains, 18676 flops, the same in the final layout as when placed

The routing folder's own ``scan_chains.json`` was older than its placement (it had been written for the previous RTL), so the placed description was traced anew from the copied ``3_place.odb`` first. The comparison was seen to fail on a copy of the final description with two flops of chain 3 swapped (``chains: chain 3: cells differs``, exit 1).

The BIST description lists the 26 macros in fail-bit order with their masters and sizes, the six March C- elements as the sequencer's functions give them, the STATUS and BIST registers with their offsets, and the TAP instructions. The generator stops when the RTL and the interface disagree. With a copy of the interface whose walk-cache tag and data bits were swapped, it printed ``fail bit order ... differs from the RTL at bits [18, 19, 20, 21, 22, 23, 24, 25]`` and wrote nothing.

Picture
-------

``runs/layout.png`` is now drawn from the routed DEF by ``make handoff-picture``: cells, macros and the M7 to M9 straps, with the clock tree down to its last buffers (171 nets) in yellow. The leaf nets to the registers are left out, since they covered the cells. OpenROAD keeps display options from one image to the next, so the first version, which hid and showed controls per view, found no clock wire and stopped (``picture: no clock wire in the DEF``). Every view now sets every control it uses.

=================================  ========================  ========================
Picture                            Before                    After
=================================  ========================  ========================
Source                             ``3_place.def``           ``6_final.def``
Clock wires drawn                  none (no tree)            171 tree nets
Size                               placed picture of run 4   98 KB, 900 x 663 pixels
=================================  ========================  ========================

Layout decks
------------

``make handoff-decks`` writes ``build/handoff/decks.toml``, a copy of ``signoff/ptw.toml`` whose ``[files]`` point at ``build/handoff/route``, and runs the sign-off command's layout checks on it with two jobs. It ran on the first merge of the GDS, whose figures equal those above. It took 56 minutes and 7.5 GB, nearly all of it in drc::

    N/A   antenna      the kit has no antenna rules
    FAIL  lvs          6 of 7 items passed, 242 s
            fail shorts: 1 shorts: VSS to _018922_ to _019178_
    FAIL  routing      4 of 7 items passed, 1714 s
            fail rules/Metal_Spacing/M4: 5 in .../signoff_decks/routing/violations.txt: _018858_ and
                 inst:u_htc_tag_0.u_macro at 79.636 23.784 um, _018922_ and inst:u_htc_data_0.u_macro ...
            fail rules/Short/M4: 4 in .../signoff_decks/routing/violations.txt: VSS and _018922_ at
                 93.709 23.820 um, VSS and _019178_ at 161.149 23.820 um ...
            fail shorts: 2 shorts: VSS to _018922_ on M4 at 93.709 23.820 um, VSS to _019178_ on M4
                 at 161.149 23.820 um
    PASS  drc          3 of 3 items passed, 3332 s
            note: the deck ran on 99 of the die's 494 windows; --seed draws others
            note: 58239 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL ptw (not signed off): 1 passed; failed: routing, lvs; not applicable: antenna

Both failures are the two nets that extraction refused. Each reaches a pin on the top edge of a host translation data macro (``u_htc_data_0`` and ``u_htc_data_2``) at y = 23.76 um, where the macro above abuts it with no gap, and its M4 touches that macro's VSS. The router's other markers are at the same edges and between the abutted walk-cache macros. The fix belongs to the floorplan and routing stages, and the views of this record are to be made again once the layout is clean. The merge itself agrees with the database: in drc and lvs alike, ``gds/wires`` found no wire, via or pin of the database missing from the GDS and ``gds/cells`` no cell that differs. In lvs, every one of the 1,240 ports has its label, no net of 108,642 is open, and every n-well reaches a tap. The deck found nothing outside the stock rules in the 99 windows drawn, and the other 395 windows were not checked.

Open
----

- The two shorted nets and the router's other markers belong to the routing run. The SPEF and Liberty files of this run were made with ``HANDOFF_KEEP_FAULTS=1`` and are not fit to hand off.
- The fakeram macros have no layout, so the GDS is not complete for tape-out.
- The Liberty models leave out exceptions with ``-through`` or ``-to``, as the router warns, so they can be tighter than the block. They were not compared with flat timing of the block.
- The abstract blocks M9 over the whole die, with the supply pins inside that blockage. Whether a top's grid tools reach such pins was not tried.
- The SDC files source the sign-off command's clock-arrival helper from its install folder.
- The views were not read by any top-level flow, and the GDS was not opened in a viewer.
