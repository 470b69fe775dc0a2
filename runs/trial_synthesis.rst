Trial synthesis and the context count
=====================================

The complete RTL was synthesized at the slow corner with the project's synthesis script (``make flow-synth`` with ``FLOW_DIR`` and ``NUM_CONTEXTS`` set on the command line) at several context counts, to set ``NUM_CONTEXTS`` as the plan's sizing rule asks: the count nearest 80,000 cells within 4 to 20 contexts, with the synthesized count under about 110,000.

=============  ============  ==========  ========================================
NUM_CONTEXTS   Cells         Registers   RTL
=============  ============  ==========  ========================================
8              68,124        15,493      before the last timing changes
12             78,530        18,013      before the fill-abandon fix
13             81,124        18,499      before the fill-abandon fix
13             80,979        18,499      commit ec3d836
16             89,385        19,957      before the fill-abandon fix
=============  ============  ==========  ========================================

Each context adds about 2,600 cells (merge comparator, key, walk state and data registers). Thirteen contexts land 979 cells over the plan's 80,000, against 1,470 under it for twelve, so ``NUM_CONTEXTS`` is 13, the top-level default. The AXI ID stays 4 bits.

At 16 contexts the count is 89,385, which is the figure the plan's rule starts from. The 8-context run was made on an earlier revision and is shown only for the slope.

Not checked here: the counts of the other revisions were not repeated on commit ec3d836, and no count below 8 was made.
