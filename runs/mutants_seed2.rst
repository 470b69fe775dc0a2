Mutants of the second draw
==========================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and the release 1.1 bench must catch 85% and 70% of them. With the default draw the bench caught 30 of 30 and 19 of 20. With ``--seed 2`` it caught only 20 of 30 and 15 of 20, in ``build/bench_eco/signoff_mut_seed2``. The bench without the fence patches left the same survivors, so they are older than ECO 1.

We worked out for each survivor what it changes at the ports, and answered those that the specification lets a test see with new checks and stimulus in ``eco/tb_mutants.patch``. The patch applies after the fence patches and touches only the testbench and the case generator. The design and the draw are as before.

Survivors
---------

The seed 2 survivors are numbered as in ``mutants.csv``. Sections named in the last column are those of ``test=fence_registers``, which prints no figure.

==========  ==========================================  ==================================================  ==================================================
Survivor    Module and line                             What it changes                                     Test that catches it, or why none can
==========  ==========================================  ==================================================  ==================================================
2           ``ptw_group_cache.sv:242``, valid bit of    A group that an invalidation cleared from way 0 of  "two groups of cache set 76 moved and cleared by
            set 76, way 0, stuck at 1                   set 76 still hits, so a moved page answers its old  guest-page commands, then asked for together"
                                                        translation after the acknowledgement
3           ``ptw_pkg.sv:174``, a mask bit of           Context 9 matches a 4 KB command for the            "guest-page commands on the neighbouring 4 KB
            ``page_mask`` in context 9's page match     neighbouring 4 KB pages of its own 64 KB block and  pages while every walk waits for AR", by the
                                                        restarts, so it reads its partition entry again     partition entry line's read count
5           ``ptw_htc.sv:89``, ``p6_sweep`` stuck at 1  Nothing (equivalent). Stage 1 clears the sweep      None. A case would need a host-mode sweep slot
                                                        mode of every slot but a sweep, so the mode         that is not valid, which the pipeline never makes
                                                        selects a clear only in a valid sweep slot, where
                                                        ``p6_sweep`` is already 1
7           ``ptw_inval.sv:97``, ``mark`` decoded from  Contexts are marked in the sweep cycles instead of  "partition entry reads returning around the mark
            SWEEP instead of MARK                       the mark cycle. A partition entry read that         of a partition command"
                                                        returns in the mark cycle is installed, so after a
                                                        partition command the next walk takes the entry
                                                        from before the command
8           ``ptw_pate_cache.sv:55``, bit 5 of the      A walk of a partition whose ID has bit 5 set takes  "partitions 5 and 37, whose IDs differ in bit 5
            allocation read's partition ID, slot 2      the entry of the ID without bit 5 when that entry   alone, with partition 5 in each entry slot"
                                                        is in slot 2, and walks the wrong table
17          ``ptw_top.sv:425``, bit 0 of port 3's ID    ERR_INFO shows port 3's fault with ID bit 0         "faults on ports 1 and 3 in one cycle, swept across
            inverted in the held second fault           inverted, when port 3 and one lower port fault in   the end of the error log's handshake", with the new
                                                        one cycle and a handshake ends between the two      check of the log against the faults answered
                                                        pulses
20          ``ptw_sram_128x64.sv:43``, bit 3 of tag     Only read data of tag macro 1 in test mode. The     None in the RTL bench. Only a scan capture of the
            macro 1's test bypass stuck at 1            specification gives the walker no function in test  netlist would show it
                                                        mode, and the RTL has no chains
24          ``ptw_reset_sync.sv:49``, pin A1 of the     Nothing (equivalent). Out of test mode the select   None. A case would need ``rst_n`` low with the
            clk reset bypass stuck at 1                 gives the pin reset or the second stage, and        second stage's QN at 0, which its asynchronous
                                                        ``rst_n`` low sets the second stage's QN at once.   reset excludes
                                                        In test mode both give the pin reset
25          ``ptw_context.sv:599``, bit 35 of context   Nothing (equivalent). The bit is cleared only when  None. The walk cache and every radix beat write the
            8's ``table_address`` on a hold in the      the register holds in the lookup wait, and every    register before it is read. Host tables above bit
            lookup wait                                 lookup result that misses and every radix beat      35 reached from the walk cache in every context, in
                                                        writes it again before a radix read uses it         a scratch case, did not show it either
26          ``ptw_context_array.sv:198``, ``live`` of   A request merges onto context 9 after the context   "no match in every context, then each request again
            context 9 stuck at 1 in the merge match     was freed, if it has the key of the context's last  on its own"
                                                        walk, and is never answered
92          ``ptw_group_cache.sv:238``, ``p2_fill``     A secondary slot that issues while a last group     "group fills that end under a stream of hits, then
            stuck at 1 in ``release_now``               beat waits at the fill buffer's head releases       every page again without a read"
                                                        context 0's way, so context 0's group is not
                                                        installed and its page is read again later
97          ``ptw_rr_arbiter.sv:33``, the answer        The answer arbiter becomes a fixed priority. One    None. A case would need a bound on how long a
            arbiter's ``|request`` inverted             context still answers in every cycle, and only the  context waits for its answer grant, which the
                                                        order among contexts that answer together changes   specification does not give
102         ``ptw_context.sv:600``, context 9's         Nothing (equivalent). The directory is read only    None. Every use of the directory follows a level 2
            directory loads on a host translation hit   by a walk cache fill and in the walk cache wait,    radix beat of the same walk
            with a walk cache hit                       and the level 2 radix beat writes it again before
                                                        each of them
108         ``ptw_context.sv:521``, ``state ==          Context 6 does not load the fault of an address     "a guest page outside the partition in every
            CHECK`` inverted in context 6's data        outside the partition, and answers a translation    context"
            clock enable                                instead of fault 4 or 5
109         ``ptw_inval.sv:99``, ``whole`` stuck at 1   A guest-page command restarts every walk of the     "a walk of another page while a guest-page command
                                                        partition, and every walk allocated while it is     waits for a queued response", by the partition
                                                        active, which then reads its entry again            entry line's read count
==========  ==========================================  ==================================================  ==================================================

The note of survivor 3 names the 16 MB arm of ``page_mask``. In the synthesized select that bit belongs to the default arm, so the mutant widens the match of a 4 KB victim to its 64 KB block. A first case, with 16 MB commands whose address differed from the request in bit 20, did not show it.

The control survivor of the default draw, ``ptw_context.sv:157`` (``mark_result`` stuck at 0 in context 8), has no new test. As the run record Mutants explains in its section Late rule, it changes only the cycle in which a context restarts, and so the number and timing of AXI reads, which the specification does not fix.

The new checks
--------------

Eight of the nine new sections add no check. They set up a path that the other runs reach only by chance, and the existing checks (answers against the model's epochs, AXI read counts, the wait for each answer) see the mutant. Two pieces of the testbench are new:

- The testbench keeps every fault response that it takes, and the step ``err_listed`` reads ERR_STATUS and, if bit 0 is set, checks that ERR_INFO and both ERR_VA words equal the fields of one of those responses. It then clears the log and the list. This is a weaker form of the rule in the interface's section Registers, that ERR_INFO holds the first fault answered after ERR_STATUS[0] was last cleared, and it needs no model of which fault the log took.
- The AXI memory can hold ``arready`` low (flag 8 of the AXI step), so that walks wait for their next read with none outstanding.

Two of the sections count reads of a partition entry line. They rest on the specification's section Invalidation and ordering, by which a guest-page command whose partition entry is cached restarts only the contexts of its page and those with a read outstanding or a fill pending. A walk that is not restarted finds its entry cached and does not read it, as the interface's section Caching requires.

Three sections sweep a timing across a window of one clk cycle. The error log sweep puts the pair of faults 0 to 55 cycles after the end of a handshake, and an APB read before each release fixes the pclk phase. On the RTL a fault was logged in 24 of the 56 steps and the held fault of port 3 in two of them, and in one or two steps with 1 to 13 cycles of delay added before the section (scratch copies under ``build/mut_eco/scratch``). The partition entry sweep releases the read 0 to 11 cycles before the command, and survivor 7 fails in exactly one of the twelve steps, also with 1 to 5 cycles of delay added before the section.

Runs
----

Before running sign-off, each new section was seen to fail on its mutant. The bench of the seed 2 mutant netlist from ``build/bench_eco/signoff_mut_seed2/mutants`` was built again with the patched testbench in ``build/mut_eco/quick``, with that run's own Verilator command, and ``test=fence_registers`` was run with ``+signoff_mutant=N``. It passes with no mutant on and fails on each of 2, 3, 7, 8, 17, 26, 92, 108 and 109, for example:

::

   2:   BENCH FAIL 9897.3 ns section 7: port 0 id 11 request 287 (ticket 290): got 01093f197b67a2, expected one of 025d3f197b67a5
   17:  BENCH FAIL 17223.3 ns section 14: ERR_INFO 2e67f3 with VA baf60618_1ef324e9 matches none of the 4 faults answered since the last check
   26:  BENCH FAIL 13363.8 ns section 9: timed out waiting for ticket 322
   109: BENCH FAIL 10290.9 ns section 8: watched line 000abcde123400a0 was read 1 times, expected 0

It passes on 5, 20, 24, 25, 97 and 102, as the table says.

Both sign-off runs used the patch as committed in e6f8b04, at ``-j 3``:

- ``signoff run signoff/ptw_eco1.toml --only design,bench,mutants --seed 2 -j 3 --out build/signoff_mut2``, in ``build/mut_eco/signoff_mut2``, took 8 min 26 s (bench 73 s with its build, mutants 504 s).
- ``signoff run signoff/ptw_eco1.toml --only design,bench,mutants,coverage -j 3 --out build/signoff_mutcov``, in ``build/mut_eco/signoff_mutcov``, took 7 min 33 s (bench 66 s, coverage 67 s, mutants 452 s).

====================  =========================================  =========================================
Figure                Before (``build/bench_eco``)               After (``build/mut_eco``)
====================  =========================================  =========================================
Seed 2, all modules   20 of 30, 66.7% (bar 85%), fail            26 of 30, 86.7%
Seed 2, control       15 of 20, 75% (bar 70%)                    18 of 20, 90%
Default, all modules  30 of 30                                   30 of 30
Default, control      19 of 20                                   19 of 20
Lines                 99.871%, 1,554 of 1,556                    99.871%, 1,554 of 1,556
Branches              99.735%, 754 of 756                        99.735%, 754 of 756
Mutant check time     1,250 s (seed 2), 769 s (default)          504 s (seed 2), 452 s (default)
====================  =========================================  =========================================

The earlier runs' thread counts are not recorded in their reports, so the times are not compared. The proofs replaced as many mutants as before: one over all modules and one in control logic with seed 2, and two and one with the default draw. The seed 2 survivors are now 5, 20, 24 and 25 over all modules and 97 and 102 in control logic. The default draw's one survivor is still ``ptw_context.sv:157``. What coverage does not reach is as before: lines 452 and 453 of ``ptw_context.sv`` and its branches at lines 302 and 452.

The eleven other cases are byte for byte those of the fence patches. They do not use the new step or the new AXI flag, and the fault list only adds to what the testbench records, so their runs are as before. The printed figures are unchanged: ``hit_latency`` 9 and ``hit_interval`` 2.00 (``test=hit``), ``storm_start_ns`` 1489.8 and ``storm_end_ns`` 7637.4, ``bist_start_ns`` 363.3 and ``bist_end_ns`` 2515.3. No run prints ``FIGURE cycles``. ``test=fence_registers`` prints no figure and now simulates 32 us instead of 10 us. The twelve runs take 1.9 s of simulation together in ``build/mut_eco/signoff_mut2/bench``.

Open
----

- Survivors 5, 24, 25 and 102 change no output, by the arguments above, but the proof in the check did not finish for them, so they stay survivors of the seed 2 draw.
- Survivors 20 and 97 are not caught. Neither is the default draw's ``mark_result`` survivor.
- The two read-count checks hold the design to restarting exactly the contexts that the specification names. A design that restarts more often, which changes no answer, would fail them.
- The error log does not always hold the first fault answered after ERR_STATUS[0] was cleared, as the interface's Registers section says. When a second fault arrives while a handshake is still running, it only sets the lost bit, and a fault one cycle later can then be logged. The new check accepts any fault answered since the last check.
- The two timing sweeps catch survivors 7 and 17 in one or two of their steps. Nothing checks that the held fault of port 3 is ever logged, and ``err_listed`` passes when the log is empty, so a change that moves the windows would lose those catches silently.
- The gate-level runs of the bench (``gatesim``) were not repeated with the patch, since this build folder has no netlists.
