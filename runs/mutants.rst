Mutants
=======

The sign-off command's mutant check (``make mutants``) draws 30 mutants over all modules and 20 in control logic. The draw comes from each expression's own text, so it moved when the late rule of 84f8371 added logic to the contexts.

===================  =========================  =========================  ==========================  ==========================
Draw                 First run (bench dd02f1e)  After better tests         Late rule (bench 9f6ccc8)   After better tests
                                                (5291d8d)                                              (72c7f42)
===================  =========================  =========================  ==========================  ==========================
RTL                  ec3d836                    ec3d836                    02a72c7                     02a72c7
All modules          26 of 30 (bar 26)          30 of 30                   28 of 30                    29 of 30
Control logic        12 of 20 (bar 14)          18 of 20                   18 of 20                    19 of 20
Run time             464 s, -j 6                310 s, -j 6                405 s, -j 4                 423 s, -j 4
===================  =========================  =========================  ==========================  ==========================

The last two runs are in ``build/rtl-core/signoff_mutants_1`` and ``build/rtl-core/signoff_mutants``. In both, one mutant of each draw was proved to change no output and was replaced.

First round
-----------

The first run's survivors fell into two kinds. Four only lost performance (a partition entry slot, a group cache way reservation, a walk cache way and one context's group installs were never used), which no check saw because every answer stayed right. Others sat in one context out of 13, which the cases never reached with the fault or refill that shows them, or in the error log's choice of queue slot.

The testbench now counts AXI reads between marks, and the interface's new Caching section states what it holds the design to: a walked page, its partition entry and its walk cache directory entry are each read once where nothing evicts them. Faults (bus errors on each beat, a level-4 entry without L), refills and re-requests run as bursts of 16 walks, so every context carries each one. ERR_INFO is checked at every response queue position. Partition invalidations hold reads outstanding past the acknowledgement with partition IDs that differ in every bit, and the root index is exercised with RTS 13.

Late rule
---------

The run on the RTL with the late rule left four survivors. Two were answered with new cases:

- ``rtl/ptw_context.sv:249``, ``merge_pending`` stuck at 1 in ``reread`` of context 3. Such a context never frees after a no match and keeps the walker busy, which no answer showed. ``test=errors`` now ends with a no-match walk in every context and then polls STATUS for the idle bit, which the mutant never sets (``apb 014 never read 00000003``).
- ``rtl/ptw_context_array.sv:217``, ``grant_context`` stuck at 0 in the context slot pick, the survivor of the first round. The pick then waits a cycle after every grant, so context lookups take one slot in two. The specification gives the issue arbiter one lookup slot a cycle for new requests, context re-entries, fills and sweeps. ``test=hit`` now holds 13 walks back behind the sweep of another partition. Each has two lookups left and no read, so their answers must spread over at most 16 cycles. The design gives 12 and the mutant 24 (``13 answers took 24 cycles``). A first bound of 38 cycles let the mutant pass, and was tightened from the slot count, not from a run of the RTL.

Two survivors stay. No input that shows them has been found:

- ``rtl/ptw_context_array.sv:178``, ``fill_drop_ctx == CTX_W'(index)`` stuck at 1, so that every fill drop also reaches context 7. A drop happens only when a group beat finds the AXI master's three-entry fill buffer full. Fills take every issue slot but a secondary one, and beats arrive at most one a cycle, so the buffer never holds more than two beats and the drop is never raised.
- ``rtl/ptw_context.sv:157``, ``mark_result`` stuck at 0, the other survivor of the first round. For a partition or an all command, the mark two cycles after acceptance reaches every live context of the victim's partition, and every context allocated later starts with the restart, so the result match changes only the cycle in which such a context restarts. For a guest-page command it acts in the one cycle before the partition entry lookup resolves, where it restarts contexts that need no restart. Either way only the number and timing of AXI reads differ, and the specification fixes neither.

Both bars pass with margin. The two survivors are listed here, not removed.

Reset bypass in test mode
-------------------------

A later run left ``rtl/ptw_reset_sync.sv:39``, ``u_tap.test_mode`` stuck at 0 at pin A of ``u_reset_pclk.u_test_mode_inv``. The AO22 select then takes the synchronized reset in test mode, so the pclk domain leaves reset two pclk edges after ``presetn`` rises instead of with it. No run reset a domain while SCAN_MODE was set, so nothing saw it.

The specification says that in test mode the pin drives the domain reset directly, and a port's ready is the AND of its register and the release of that reset. The interface's Resets section now states what this gives at the ports: ``apb_pready`` rises with ``presetn`` and no pclk edge in between. ``test=tap`` now holds ``presetn`` low for 4 pclk cycles after entering SCAN_MODE, and the testbench fails if ``apb_pready`` is still low 10 ps after the release. The case then leaves test mode, asserts ``rst_n`` and ``presetn`` as the specification requires before functional use, and programs the registers again.

The check was seen to fail on the mutant. A scratch copy of ``ptw_top.sv`` in ``build/mutant_rtl`` instantiates, for ``u_reset_pclk`` only, a copy of the synchronizer with that pin tied to ``1'b0``. The bench was built with the bench log's own Verilator command and these two files in place of ``ptw_top.sv``:

- ``test=tap`` fails with ``BENCH FAIL 13951.3 ns section 3: apb_pready still low after presetn rose in test mode``.
- The other eight runs pass on the mutant, as before.
- The previous ``tap`` case (from commit a38b46c) passes on the mutant, which is why it survived.

====================  ======================  ======================
Run ``test=tap``      Before (a38b46c case)   After (b3105c6)
====================  ======================  ======================
Simulated time        29 us                   30 us
Result on the RTL     BENCH PASS              BENCH PASS
Result on the mutant  BENCH PASS              BENCH FAIL
====================  ======================  ======================

``signoff run signoff/ptw.toml --only lock,design,bench -j 3`` passes on b3105c6 in ``build/signoff_bench`` (9 runs, 1.6 s of simulation, 45 s with the build). The mutant check ran on 46a76cf, whose test-mode check differs from b3105c6 only in failing on 0 but not on an unknown level, in ``build/signoff_mutants`` (440 s, ``-j 3``):

- All modules: 30 of 30 caught, with 2 others proved to change no output. The reset bypass mutant is now drawn there and caught by ``test=tap``.
- Control logic: 19 of 20 caught, with 1 proved. The one survivor is ``rtl/ptw_context.sv:157``, ``mark_result`` stuck at 0, now in context 8. It is the same case as the one listed above.

The mutant build on b3105c6 gave the same results as on 46a76cf: ``test=tap`` fails and the other eight runs pass.

No port has been found that would show the same mutant on ``u_reset_clk`` within the two clk edges it adds. In test mode ``axi_rready`` is held low, and the core and invalidation readies also wait for the clk copy of ENABLE, which ``rst_n`` clears. That counterpart is not checked by the bench, and it was not in this draw.
