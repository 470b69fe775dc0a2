Mutants
=======

The sign-off command's mutant check (``make mutants``) drew 30 mutants over all modules and 20 in control logic from the RTL of commit ec3d836.

==================  =========================  =========================
Draw                First run (bench dd02f1e)  After better tests (5291d8d)
==================  =========================  =========================
All modules         26 of 30 (bar 26)          30 of 30
Control logic       12 of 20 (bar 14)          18 of 20
Run time, -j 6      464 s                      310 s
==================  =========================  =========================

The first run's survivors fell into two kinds. Four only lost performance (a partition entry slot, a group cache way reservation, a walk cache way and one context's group installs were never used), which no check saw because every answer stayed right. Others sat in one context out of 13, which the cases never reached with the fault or refill that shows them, or in the error log's choice of queue slot.

The testbench now counts AXI reads between marks, and the interface's new Caching section states what it holds the design to: a walked page, its partition entry and its walk cache directory entry are each read once where nothing evicts them. Faults (bus errors on each beat, a level-4 entry without L), refills and re-requests run as bursts of 16 walks, so every context carries each one. ERR_INFO is checked at every response queue position. Partition invalidations hold reads outstanding past the acknowledgement with partition IDs that differ in every bit, and the root index is exercised with RTS 13.

Two control mutants survive:

- ``rtl/ptw_context_array.sv:211``, ``grant_context`` stuck at 0 in the context slot pick. Its effect seen so far is on the issue rate of context lookups, for which the specification gives no figure.
- ``rtl/ptw_context.sv:150``, ``mark_result`` stuck at 0. The added R5 case (old-frame reads held past the acknowledgement on every context) did not show a stale answer, because a restarted walk re-reads its partition entry. One delay of that case was tuned on an instrumented copy of the RTL, not from the specification alone.

Both bars pass with margin. The survivors are listed here, not removed.
