First placements at full size
=============================

The flow ran from synthesis to detailed placement (``make flow``) twice on the complete RTL, first on an intermediate revision at 16 contexts and then on commit ec3d836 at 13. Both placements carry scan flops, the sixteen stitched chains, clock gates, 5% derates on cells and nets, 10% on the macros (typical view only) and 25 ps of setup uncertainty, at the SS corner with ideal clocks.

Intermediate revision, 16 contexts (89,385 cells before scan):

::

    u_htc_data_3.u_macro/ce_in (fakeram7_128x64)       776.00  904.21 -128.21 (VIOLATED)
    u_htc_tag_3.u_macro/ce_in (fakeram7_128x64)        776.00  897.00 -121.00 (VIOLATED)
    u_lookup.p1_table_base[47]$_DFFE_PP_/D             776.80  892.54 -115.73 (VIOLATED)

Two groups failed. The enables of the host translation cache macros came from the stage-6 slot register through about twenty levels (slot kind decode, way choice, fill steering and the BIST mux), and the stage-1 partition entry lookup selected the hashed table base through the eight-entry compare and the new-request arbiter in one cycle. Further paths missed into the AXI address register, the fill way of the host and walk caches, the beat compare and ``inv_req_ready``.

The RTL was changed at the cause: the AXI and context slot arbiters register their winner before it is used, beats take a second input register, the host cache set is chosen at stage 4, the outside-partition test moved into a context state of its own, ``inv_req_ready`` comes from a local flop, and ``rsp_ready`` reaches only the load enable of a port's output register.

Commit ec3d836, 13 contexts:

==========  ==========  ==========  ==============
Mode        WNS (ps)    TNS (ps)    Hold WNS (ps)
==========  ==========  ==========  ==============
func        -17.8       -17.8       +30.3
capture     -17.8       -17.8       +30.3
mbist       -17.8       -17.8       +30.3
shift       +3827.2     0           +40.1
==========  ==========  ==========  ==============

One endpoint still misses, ``g_port[2].u_port.out_result[24]``, through 11 levels from the reset synchronizer's output into the output register's load. That is inside the target of -43 ps for this stage and stands in ``signoff/pending`` as ``placed_slack``. Hold at placement is with ideal clocks and means little before the tree.

Other figures of that run: core 247.97 x 177.12 um (1.400:1), utilization 67.2% (cells 14,106 um2 and macros 15,392 um2), 92,178 placed cells of which 8.0% SLVT, 16 chains of 1,152 to 1,153 flops (0.09% apart) with one lockup latch where a chain passes from pclk to clk, and the placed netlist proved equal to the RTL by the equivalence checker (scan_en held at 0, scan outputs removed). ``scripts/check_floorplan.py`` passed 44 checks; on a copy of the DEF with ``u_gc_data_0`` turned to S it failed on macro orientation.

Not run: clock tree, routing, extraction, and every sign-off check beyond ``--early``.
