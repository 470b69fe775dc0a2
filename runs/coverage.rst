Coverage
========

The sign-off command's coverage check (``make coverage``, here ``signoff run signoff/ptw.toml --only coverage -j 4``) runs the nine bench runs on the RTL and counts lines and branches over every module, each module's instances taken as one. Its bar is 90% of each. The figures below come from the runs in ``build/rtl-core/signoff_coverage``.

==========================================  =======================  =====================
Bench and RTL                               Lines                    Branches
==========================================  =======================  =====================
9f6ccc8 (late rule, model traces)           99.48% (1,541 of 1,549)  97.34% (733 of 753)
72c7f42 (the new cases below)               99.87% (1,547 of 1,549)  99.73% (751 of 753)
==========================================  =======================  =====================

The first run already passed both bars. Cases were still added where a miss stood for behaviour that the specification or the interface states:

- ``test=tap`` scans through Pause-DR and Pause-IR, in the middle of a scan and after its last bit, and makes an instruction scan and a data register scan of no bits. The empty instruction scan must load IDCODE. This reached the Pause, Exit2 and Capture-to-Exit1 arms of the TAP controller, 16 branches in all.
- ``test=review`` sweeps a second request around the answer of a walk that ends with a bus error. A merge in the answer cycle of a context that answers with a fault other than 1 is answered by that context, as the interface row "A merge meets the completion of its context" states.
- ``test=errors`` ends with a burst in every context in which half the walks meet a level 4 entry without L and half translate, with AXI beats shuffled. A host fault and a translation then reach the answer arbiter in the same cycle, and one context waits.

Nothing is excluded, so ``signoff/ptw.toml`` has no ``[[coverage.exclude]]`` entry. The check notes 12 points in constant functions or in code that constants switch off, which it does not count.

Two points stay uncovered in ``rtl/ptw_context.sv``:

- The ``default`` arm of the next-state case (one branch and its two lines). The state register holds only the 21 named codes from reset on, so no input reaches it. It is left counted rather than excluded, because the bars pass with it.
- The arm of the partition entry read that goes on to the final translation with a match carried from the lookup. It needs a request whose partition entry was cached at stage 1 and evicted before stage 7, where its walk takes a copy of the entry, and no case makes an eviction land in those cycles.
