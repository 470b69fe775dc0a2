APB transfers across presetn, release 1.3
=========================================

Up to release 1.2, an APB transfer whose setup phase falls while the pclk reset is still high ends with ``apb_pready`` high and ``apb_prdata`` 0, because the read data loads only in a setup phase and ``apb_pready`` is only the released reset. ECO 3 adds ``u_apb_regs.reset_missed``, the pclk reset one cycle late. It holds ``apb_pready`` low for one more cycle and masks ``apb_penable`` in it, so that a pending read loads its data and ``apb_pslverr`` then and ends on the next edge. The bench patch ``eco/tb_apb_reset.patch`` and the case patch ``eco/model_apb_reset.patch`` test this on the RTL, and ``make eco3-apb-gate`` runs the same bench on a netlist. The runs below were made on 2026-12-25 between 23:00 and 23:22 UTC, at four threads, in the ECO 3 bench build folder. Their bench and cases are those of commit 41eb21b, unchanged since, and the gate-level runs are of commit cee26d4.

The test
--------

``test=apb_reset`` pulses ``presetn`` low for four pclk cycles 54 times. Edge 1 is the first rising pclk edge with ``presetn`` low, and ``presetn`` rises at the falling edge after edge 4, so edges 5 to 8 are the first to the fourth after it rises. Each pulse carries one transfer whose setup phase is sampled on one edge from 0 (the edge before ``presetn`` falls) to 8. For each edge there are three transfers, in functional mode and again in test mode (SCAN_MODE set through the TAP):

- a read of ID, which must return 0x50540003, the one register that is not 0 after reset,
- a read of an unlisted offset (0x01C, 0x030 or 0x7FC), which must return 0 with ``apb_pslverr`` high,
- a write of PTAB_SIZE or PTAB_BASE_LO, which must end without ``apb_pslverr`` and then read back.

The master holds ``psel``, ``paddr``, ``pwrite``, ``pwdata`` and ``penable`` until ``apb_pready``. Each transfer must end on exactly one edge, the later of the edge after its setup and the first edge that samples ``apb_pready`` high:

==========  ===============  =========
Setup edge  Functional mode  Test mode
==========  ===============  =========
0 to 5      8                6
6           8                7
7           8                8
8           9                9
==========  ===============  =========

At every ``presetn`` release of every case the bench also checks ``apb_pready`` just after the pin rises (low) and on the falling edge after each of the next pclk edges. It must rise on the third edge after ``presetn`` rises, or on the first in test mode. The bound of three waits on the first transfer after ``presetn`` leaves out a transfer whose setup phase came before the release. The ``tap`` case, which reads the IDCODE (0x3A7EC0D3), ends with the same sweep.

``make eco3-apb-gate`` prepares a file list from the netlist, the kit's cell models, the bench of ``eco/design_eco3.json`` and the ECO 3 package, and runs ``test=apb_reset`` and ``test=tap`` in zero delay, in four states from X, with ``scan_en`` held at 0. ``scripts/apb_reset_gate.py`` fails a run on a non-zero exit, on a last BENCH line other than BENCH PASS, on a time-out, on a simulator error and when the bench checked fewer transfers across ``presetn`` than the case holds. A missing netlist or log fails too. ``NETLIST`` defaults to ``build/eco3/6_final.v``.

RTL
---

The bench ran in the sign-off bench check and in the simulator directly. The release 1.2 RTL is ECO 1's copy (``build/eco1/src/rtl``) with the patched bench, through a scratch design file that points its RTL there.

===============================================  ==========================  ============================================
Run                                              RTL                         Result
===============================================  ==========================  ============================================
``--only lock,design,bench``, 13 runs            ECO 3                       bench 18 of 18 passed; design fails, 13 runs
``--only lock,design,bench``, without apb_reset  ECO 3                       all three pass
``--only bench``, apb_reset and tap              release 1.2                 both fail, 20 misses each
``--only mutants``                               ECO 3                       30 of 30 caught, control 19 of 20
``--only coverage``                              ECO 3                       lines 1,556 of 1,558, branches 754 of 756
===============================================  ==========================  ============================================

The output folders are ``build/signoff_eco3_bench``, ``build/signoff_eco3_bench12``, ``build/signoff_eco3_rtl12``, ``build/signoff_eco3_mutants`` and ``build/signoff_eco3_coverage``. Without the apb_reset run they gave the same figures (``build/signoff_eco3_mutants12``, ``build/signoff_eco3_coverage12``). No mutant of the draw lies in the new lines. The survivor is ``ptw_context.sv:157`` (``mark_result`` stuck at 0), the known one of the earlier draws, and the two uncovered lines and branches are in ``ptw_context.sv``. Every new line is covered.

On the release 1.2 RTL the first pending read ends one edge early with the reset value::

    BENCH FAIL 351.3 ns section 1: apb_pready is 1 after pclk edge 2 from presetn, expected to rise on edge 3
    BENCH FAIL 355.3 ns section 1: apb read 000 with its setup on pclk edge 0 of a 4-cycle presetn ended on edge 7, expected 8
    BENCH FAIL 355.3 ns section 1: apb read 000 with its setup on pclk edge 0 of a 4-cycle presetn reads 00000000 with pslverr 0, expected 50540003 with pslverr 0
    BENCH FAIL 395.3 ns section 1: apb read 7fc with its setup on pclk edge 0 of a 4-cycle presetn reads 00000000 with pslverr 0, expected 00000000 with pslverr 1

and in ``test=tap`` the IDCODE and the test-mode release fail::

    BENCH FAIL 1647.8 ns section 1: IDCODE reads 2a7ec0d3
    BENCH FAIL 13951.3 ns section 3: apb_pready rose with presetn, before any pclk edge

Because the bench stops at 20 misses, the test-mode part of the sweep was not reached on the release 1.2 RTL. Three hand-made faults in scratch copies of the ECO 3 RTL were run in the simulator with ``test=apb_reset`` and ``test=tap``:

==================================================================  =============================================
Fault                                                               Result
==================================================================  =============================================
``apb_pslverr`` loads on the ungated setup phase                    12 misses each: the unlisted reads of edges 0
                                                                    to 6 and, in test mode, 0 to 4, and nothing else
``apb_penable`` not masked by ``reset_missed``                      20 misses (ID and unlisted reads)
``apb_pready`` without ``reset_missed``                             20 misses (ready edge, end edge, data)
==================================================================  =============================================

Netlists
--------

The ECO 3 layout does not exist yet, so the target ran on the synthesized netlist of the patched RTL (``make build/eco3/1_synth.v``, 14 s at four threads, SHA-256 6094ce57...), and on a copy of the release 1.2 final netlist (52ee09bc..., the hand-off netlist of run 23).

==============================================  =================  ================  ============
Netlist                                         ``apb_reset``      ``tap``           Target wall
==============================================  =================  ================  ============
ECO 3, synthesized                              PASS, 1 s, 54/54   PASS, 2 s, 54/54  4 s
Release 1.2, final                              FAIL, 1 s, 7/54    FAIL, 3 s, 4/54   5 s
ECO 3, synthesized, ``GATE_TIMEOUT=1``          FAIL, time-out     FAIL, time-out    3 s
ECO 3 with the ungated ``apb_pslverr``          FAIL, 12 misses    FAIL, 12 misses   4 s
``build/eco3/6_final.v`` (default)              not found, FAIL                      under 1 s
==============================================  =================  ================  ============

The times are of the simulation, and the counts are transfers checked of those the case holds. The check, given exit status 1 for the passing ``apb_reset`` log of the first row, fails that run ("the simulation exited 1"), and it fails a run whose log is missing. The last but one netlist is the synthesized scratch RTL of the first fault above. On it the gate-level runs fail on exactly the twelve unlisted reads, as on the RTL::

    APB GATE FAIL apb_reset: BENCH FAIL 407.3 ns section 1: apb read 7fc with its setup on pclk edge 0 of a 4-cycle presetn reads 00000000 with pslverr 0, expected 00000000 with pslverr 1
    APB GATE FAIL apb_reset: BENCH FAIL 2567.3 ns section 2: apb read 7fc with its setup on pclk edge 0 of a 4-cycle presetn in test mode reads 00000000 with pslverr 0, expected 00000000 with pslverr 1

Sign-off's gatesim check (``--only gatesim``, ``build/signoff_eco3_gatesim``, 190 s) ran all 13 bench runs on the synthesized ECO 3 netlist from three random starts and from all ones, and every one passed, ``apb_reset`` and ``tap`` among them. Its final-netlist half ended in error, since ``build/eco3/6_final.def`` does not exist yet.

Later runs
----------

The design file now lists twelve bench runs, sign-off's most, without ``+test=apb_reset``: ``test=tap`` ends with the same sweep, so sign-off's bench and gatesim checks still run it. ``make eco3-apb-gate`` on the ECO 3 final netlist (``build/eco3/6_final.v``, the fix in spare cells and metal) passed, 54 of 54 transfers in each run (ECO 3 run record).

Not run
-------

- Timed simulation with SDF, and any start on a final netlist other than from X.
- A ``presetn`` pulse longer than four pclk cycles, or one applied with pclk stopped.
