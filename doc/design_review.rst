Kilikiti-PTW design review
==========================

Before design work started, the walker's plan was reviewed by working concrete cases through it step by step (area and pins against the floorplan, timing budgets across corners, clock and power plans, and the design's own hazards). The review recomputed the budgets and kept only faults that a failing case shows. Every fix below is part of the Kilikiti-PTW specification.

Each row names the bench run (``test=NAME``) or the sign-off check that covers it. The status is that of the runs on commit f9fa28a, except where a row names a later run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 24 6

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Each slot of a request decides on its own. For a cold page the primary slot allocates context C0, and the secondary slot, whose merge match ran before C0 was live, allocates C1, so the id is answered twice. A cold primary with a cached secondary match answers at stage 8 and again from the walk.
     - high
     - A request is resolved once, at stage 8 of the primary slot if it matched and else at stage 8 of the secondary slot. The other slot is squashed, and the walk is told which groups held no match.
     - ``test=review``, all nine pairs of primary and secondary outcome (tag miss, no match, match). The scoreboard fails a second response for one port and id, and a credit imbalance.
     - passes in ``make bench``
   * - R2
     - The merge match of stage 2 is stale by stage 7. Context C3 answers and is freed, a miss takes C3 for another page, and a slot that matched C3 merges onto it and gets the other page's translation or none. Two requests for one cold page two cycles apart each walk it.
     - high
     - The merge vector travels with the slot and is updated every cycle. Merges and allocations are committed at stage 8, and a merge goes ahead of a response in the same cycle.
     - ``test=review``, with the second request's issue swept over 0 to 12 cycles around the context's completion. The same case in the Murphi pipeline model.
     - passes in the bench run on 72c7f42, with the traces STALE_MERGE_VECTOR and ANSWER_BEFORE_MERGE; ``make model`` as recorded in the protocol models note, not rerun, since the models did not change
   * - R3
     - Holding the input register until the miss is known lets a port issue once every 9 cycles, so four ports give 2.25 cycles a translation against 2. Releasing it at issue instead loses a request that misses after another lookup took the last context.
     - medium
     - A context and a response-queue slot are reserved at issue. The input register is released when the secondary slot issues, and each port's queue holds four entries.
     - ``test=hit`` for the interval with four ports and mixed primary and secondary hits; ``test=review`` with one free context and two consecutive misses.
     - passes, hit_interval 2.00; the trace NO_CONTEXT_RESERVE passes in the bench run on 72c7f42
   * - R4
     - Partition 5 maps a 16 MB guest page over 4 KB host pages. Core 1 asks for X+0x5000 after core 0 asked for X, merges on the virtual page, and both get the host page of X. A host cache indexed by the guest page returns the same wrong page on a hit.
     - high
     - The guest real address joins the entry's page with the virtual address bits below the guest page size. Host cache entries cover 4 KB, with the host page size in the tag. The merge key is partition, ``va[77:12]`` and page size.
     - ``test=review``, 64 KB and 16 MB guest pages over 4 KB host pages, two sub-pages from two ports in both orders, on a miss and on a hit.
     - passes in ``make bench``
   * - R5
     - An invalidation accepted at cycle T marks only the contexts live at T. A slot issued at T-1 matches the old entry and allocates a context at T+6 that nothing marks, which answers after the acknowledgement with the removed translation. A fill queued before the sweep is written after it, and a response held by ``rsp_ready`` low leaves after the acknowledgement.
     - high
     - The victim is held until the acknowledgement and matched at every allocation and every result that a context takes. A marked context's waiting cache fill issues as a lookup, and its group fill writes nothing. The acknowledgement waits for every lookup issued before the last sweep slot and every response queued before then.
     - ``test=inval`` with requests issued in each cycle around acceptance and ``rsp_ready`` held low; ``test=review`` R5 section. The response queue and stages 5 to 8 in the Murphi pipeline model.
     - passes in the bench run on 72c7f42, with the traces NO_ALLOCATION_MATCH and both ACK_BEFORE_DRAIN; ``make model`` as recorded in the protocol models note, not rerun
   * - R6
     - With every flip-flop reset synchronously, the TAP cannot be reset while ``tck`` is stopped. A gate-level run from all ones leaves test mode at 1, the collars bypass the macros, the valid outputs stay low and the functional run hangs.
     - high
     - The TAP's flip-flops are cleared asynchronously by ``trst_n`` and are kept off the chains. The clk and pclk reset synchronizers assert asynchronously, and every ready is ANDed with the release of its domain's reset.
     - ``test=review`` R6 section (``trst_n`` with ``tck`` stopped, then traffic); ``make reset-xcheck`` on the placed netlist from X, zeros and ones.
     - passes on RTL and the placed netlist; the bench's gate-level runs are not made yet
   * - R7
     - March C- ends with its background in every macro while the valid flip-flops stay set. A partition-0 request for a low guest page then hits a zero tag and gets host page 0. Traffic during a run reads March data or corrupts the march.
     - high
     - A start is taken only while the walker is idle, the core and invalidation readies are low during the run, and every valid bit is cleared at its end.
     - ``test=bist_apb`` and ``test=tap``: traffic, BIST, then a partition-0 request for page 0x10, which must go to AXI.
     - passes in ``make bench``
   * - R8
     - ``rst_n`` is asserted alone with four group fetches outstanding. The L2 still holds the beats, and the first walk after release takes an old group's first beat as its partition entry on ARID 0. An invalidation accepted before the reset is never acknowledged.
     - medium
     - ``rst_n`` is also the reset of the AXI and invalidation interfaces, so the L2 port and the fabric reset with it and an unacknowledged invalidation is dropped. The bench's L2 model drops its outstanding reads on ``rst_n``. The integration notes state the rule.
     - ``test=reset``, ``rst_n`` alone at each beat of a group fetch, then a request in the first cycle after release.
     - passes in ``make bench``
   * - R9
     - With one feed point a bump, a group-data pair tile draws about 5.7 mW in 4,049 um2 (1.41 W/mm2), which at 1.25 times gives 2.97% against 3%, and 3.3% with 10 um channels. The only sustained run planned was all-hit, which is lighter than the walk storm.
     - high
     - Full M7 straps over the north band, M8 and M9 straps of at least 1.6 um, and feed points on the M9 straps under each 16 um pad. The walk storm and BIST are workloads of their own, and power is taken from the heavier. The limit is 2.4% at the workload's own power.
     - ``signoff run --only power,ir`` on the first routed layout with both workloads (``test=storm``, ``test=bist_apb``), reading the drop of each rail and where the hot spot lies.
     - met on the routed layout: 2.34% on VDD and 2.34% on VSS on the walk storm, the heavier workload by 4% of power, with the hot spot at the south-east walk cache macros (runs/power_grid.rst)
   * - R10
     - The early macro clock was given without a corner. A 40 ps offset at SS is 23 ps at FF, where hold binds, and a macro input then misses hold by 7 to 12 ps, over 2,258 macro inputs.
     - medium
     - The offset is at least 50 ps at the fast corner (about 86 ps at SS). The flop-to-macro paths are budgeted for the SS loss, and delay cells take what hold remains.
     - ``signoff run --only slack,clocks`` after CTS, with the minimum paths to every macro pin at FF and 8 ps uncertainty. The hold buffer count goes into the run record.
     - closed without the planned lead on run 17, the final layout (runs/closure_final.rst): the 50 ps lead at FF was not built, and the macros' clocks arrive between 29.6 ps late and 42.8 ps early against the register mean at FF; hold at all 2,258 macro inputs is met in the flow's FF clock report (worst +23.7 ps) and in sign-off's hold check, with 79 hold buffers at macro inputs
   * - R11
     - If trial synthesis at 16 contexts gives 100,000 cells, the rule "nearest 80,000" sets about 7 contexts for a design that fits the machine.
     - medium
     - Not adopted. The specification accepts 4 to 20 contexts and sets the size at about 80,000 cells, so the parameter is chosen within its range to come nearest that size. The machine's limit of about 110,000 synthesized cells for one sign-off run is added to the rule.
     - Trial synthesis at 16 and at the chosen count, recorded in runs/trial_synthesis.rst.
     - closed: 89,385 cells at 16 contexts, 80,979 at 13

Smaller points were taken into the plan without a row of their own:

- The estimates for stage 3 and stage 2 count the test bypass, the BIST mux, clock to output, setup and OCV (about 710 ps and 550 ps, both inside 851 ps).
- AXI may interleave beats, so fills are written beat by beat and the tag last.
- A context that answers two requesters on one port does so over two cycles through the response queue.
- A restart wins over a fault from the same walk.
- BIST DONE and the fail bits cross to the other clocks as one held word.
- Logic outside the north band starts near 61% density, so placement density is watched as the clock tree and repair add cells.

Cases taken into the design
---------------------------

These five cases go beyond the plan. Their fixes are stated in the Kilikiti-PTW specification, sections Walks and Invalidation and ordering, and each has a case of its own in ``test=review``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 24 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A group fill writes its slices into a way whose old tag is still valid. A lookup between the first slice and the tag write matches the old tag and reads a mix of old and new slices. Two fills for one set can also pick the same way.
     - high
     - A fill clears the victim way's valid bit before its first slice write and reserves the way until the tag is written or the fill is abandoned. Two fills never take one way, and nothing is installed when no way is free.
     - ``test=review``, case a
     - passes in the bench run on 72c7f42 (review case a and the trace NO_WAY_RESERVE)
   * - 2
     - A walk takes cached groups without a match as proof of a missing page. The guest writes the missing entry and retries, the walker answers fault 1 from the stale groups again, and the repaired page fault repeats forever.
     - high
     - A walk answers "no match" only after it has read both groups from memory itself, and each read replaces the cached copy.
     - ``test=review``, case b
     - passes in the bench run on 72c7f42 (review case b and the traces SKIP_KNOWN_GROUPS and NO_LATE_REREAD; the latter failed before the late rule of 84f8371)
   * - 3
     - A context walking page A has a group read outstanding when an invalidation of page B in the same partition is accepted. The group also holds the old entry of B. The fill installs it after the sweep, and a request for B hits it after the acknowledgement.
     - high
     - At acceptance of an invalidation, every context of the victim's partition with a read outstanding or a fill pending restarts and installs nothing from that read.
     - ``test=review``, case c
     - passes in the bench run on 72c7f42 (review case c and the trace NO_ACCEPT_RESTART)
   * - 4
     - A guest-page invalidation arrives after its partition entry has been evicted. The hash needs the table base and size, so the two groups of the page cannot be located and the old entry stays cached.
     - high
     - The command clears every cached group of that partition and restarts every context of that partition.
     - ``test=review``, case d
     - passes in the bench run on 72c7f42 (review case d and the traces NO_PATE_SWEEP and RESTART_DROPS_MERGED)
   * - 5
     - A 16 MB guest page over 4 KB host pages gives a response whose ``rpn`` holds only for the requested 4 KB piece. The response does not say so, and a core that installs it at the guest page size maps the rest of the page to the wrong host pages.
     - high
     - ``attr[11:10]`` gives the coverage, the smaller of the guest and the host page size, and ``rpn`` is the host page of the requested 4 KB piece.
     - ``test=review``, case e
     - passes in ``make bench`` (review case e)

ECO 1 review
------------

The plan of ECO 1 (the core port fence of release 1.1) was reviewed in the same way, with the released design's documents and RTL, across ordinary operation, limits and mode changes, and the budgets. The fixes are in the Kilikiti-PTW specification, section Core port fence (release 1.1), and in the ECO's scripts. The status is that of the runs named in the row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 24 6

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - ``coreN_req_ready`` is a gate, not a register. Copying only the changed registers' cones gives ``in_valid`` the fenced ready while the old gate still drives the port buffer, so with PORT_FENCE = 0100 and ENABLE = 1, ``core2_req_ready`` still reads 1 whenever the input register is empty. A fenced live core's request would be taken and never answered, and every equivalence proof fails on the four outputs.
     - high
     - The changed compare points, output ports included, come from an equivalence run of the release netlist against the patched netlist, and each one's cone is copied and joined to its register or to its output's port buffer.
     - The point list (15 points, the four ``coreN_req_ready`` among them); ``make equivalence`` of the ECO's final netlist against the patched RTL; sign-off's equiv and rtl on the ECO configuration; ``make fence-xcheck`` on the ECO's netlist, which fails if a fenced ready ever rises.
     - passes in run 20
   * - E2
     - ``rst_n`` alone keeps every APB register, so with ENABLE = 1 and PORT_FENCE = 0100 the clk copy reloads 0100 while the synchronized ENABLE is low, and ENABLE returns within three cycles. A plan that asks software to write PORT_FENCE again after either reset describes a step that never happens, and a bench written from it expects readies that stay low.
     - medium
     - Only ``presetn`` needs the rewrite. After ``rst_n`` alone the copy is loaded again from PORT_FENCE before any ready rises.
     - ``test=fence_resets``: ``rst_n`` alone in mid-traffic with port 2, then ports 0, 1 and 3 fenced; the fenced ready stays 0, the others rise and a waiting request is served. ``make fence-xcheck`` repeats ``rst_n`` alone on the netlist with the fenced port's inputs at X.
     - passes in run 20
   * - E3
     - Putting the fence into the payload registers' load enable changes the cones of 4 x 84 = 336 data registers on the core inputs, whose hold is among the block's nearest (+12.3 ps at FF in the flow), and changes the hold values that the released timing views give the cluster top.
     - medium
     - The payload registers keep the release load enable. Only the valid bit and the ready output take the fence, and the payload holds don't-care data while the valid bit is 0.
     - No payload register is among the 15 changed points; the payload pins' arcs in the ECO's Liberty models against the release's (``scripts/compare_views.py``): every hold and setup entry within 2.8 ps at SS and 1.5 ps at FF.
     - passes in run 20

Smaller points taken into the plan: a repair stage after the ECO locks start cells as the placement of new cells does, the chain description is traced again from the ECO database, the ECO's hand-off views go beside the release's, and ID and the IDCODE carry version 2.

ECO 2 review
------------

The plan of ECO 2 (the spare cells of release 1.2) came with five faults found in it, each with its fix, across ordinary operation, limits and mode changes, and the budgets. The fixes are in the Kilikiti-PTW specification, section Spare cells (release 1.2), and in the ECO's scripts. The status is that of the runs named in the row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 24 6

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Spare flops with their clock pin tied low are register clock pins with no clock. Sign-off's constrained check lists them in every mode, and nothing before the whole run reads it.
     - high
     - Each spare flop's clock pin joins the nearest leaf net of its clock (``pclk`` for the APB group, ``clk`` for the others), a net that reaches the clock port through buffers and inverters alone. Data, scan input and scan enable stay tied. The frozen check keeps ``spare*`` as its one exception, and the slew, arrival and hold on the 81 leaf nets that gained a spare flop are compared with release 1.1 (``make eco2-leaves``).
     - ``signoff run --only timing`` on the first ECO 2 layout before any whole run; the whole run's timing checks; ``make clock-slew`` at SS, TT and FF; the leaf-net table of the ECO 2 run record.
     - passes in run 22
   * - S2
     - The don't-use list bars ``SDF*``, yet the spares must be scan flops. Spare ``SDFH`` cells off the chains fail the scan shift check and the floorplan check's "every scan flop on a chain", and exempting them by the ``spare_`` name would let a used spare left off its chain in a later ECO pass.
     - medium
     - ``SDFHx1`` is the one exception to the don't-use list. The scan shift and floorplan checks exempt a flop only while its scan input and scan enable are both on a net driven by a tie cell; after the release 1.2 run, also only while its D is on such a net and its QN drives nothing.
     - Both checks on the ECO 2 layout (148 spare flops held by tie cells); ``make eco2-cut-spare``, in which both checks fail and name ``spare_t0_0_flop0`` once its scan input is cut from the tie net, and again once its QN drives ``spare_t0_0_inv0/A`` with D, SI and SE still tied (the second case after the release 1.2 run; the checks of release 1.2 passed it).
     - passes in run 22
   * - S3
     - The APB registers sit where the rows are full, and a tile rule with no start cell moved could leave the release 1.3 fix of the first APB read after ``presetn`` with no spare within reach.
     - medium
     - The APB group is placed first, at the free sites nearest the read-data registers and the ready gate, and its distance is reported. The 1.3 fix is mapped onto its cells on the release 1.1 netlist. The other groups sit nearest their tile's centre, and the distances from every logic cell to its nearest group are measured.
     - ``5_1_edit.txt`` of the ECO 2 layout: APB group within 8.6 um of its target, worst distance 30.6 um and 99th percentile 21.5 um; the mapping of the 1.3 fix in the ECO 2 run record (one flip-flop, two inverters and two NOR2 of the APB group).
     - passes in run 22
   * - S4
     - With only a detailed route of the new nets and no repair stage, the routed checks, which read the global-route log and the ``5_4_eco`` reports, cannot run, and new nets have no global-route guides.
     - low
     - ECO 2 keeps ECO 1's stage names: an incremental global route in the placement stage, and a ``5_4_eco`` stage that reports timing, congestion and router DRC and repairs nothing.
     - ``make eco2-routed-check`` in CI and in ``make signoff``.
     - passes in run 22
   * - S5
     - Moving the extraction to via resistances in the same release moves every arc of the views, so the spares' own effect on them cannot be told apart.
     - low
     - The views are built first with release 1.1's extraction and compared with release 1.1's, then with the via resistances, each with its own table, and the flow's timing is correlated with sign-off's again.
     - ``make eco2-compare`` and the correlation table of the ECO 2 run record.
     - both tables made on run 22; the correlation script still fails by 0.02 ps of hold

Smaller points taken into the plan: the group count is derived from the placed layout (74 groups, 1.0% of the cells), the spares are RVT so the SLVT share falls, the rules for using a spare say that a used flop changes its chain's length and polarity, and CI runs the ECO 2 stages, their routed checks and the equivalence proof without a second bench.

ECO 3 review
------------

The plan of ECO 3 (the first APB transfer after reset, release 1.3) came with three faults found in it, each with its fix, across ordinary operation, limits and mode changes, and the budgets. The fixes are in the Kilikiti-PTW specification, section First APB transfer after reset (release 1.3), in the ECO's scripts and in its bench, model and case patches. Each row's covering runs were made on the ECO 3 layout in run 24 (ECO 3 run record).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 24 6

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The revision bump was planned as a one-bit rewire. ECO 1's resynthesis left ID bit 0 at 0, so no net in its cone is true only at offset 0x000, and IDCODE bit 28 has no Capture-DR and IDCODE term either. After the read fix the APB group has no inverter or NOR2 left. The ECO would then add cells, against ``cells_added`` at most 0, or fail equivalence on ``apb_prdata[0]`` and ``u_tap.dr_shift[28]``.
     - medium
     - Both bits are mapped on the release 1.2 netlist before layout work, from the decode nets that already load 1 into ID bit 1 and IDCODE bit 29 and from spares within reach, with an XOR2 usable as the OR. A bit that cannot be mapped stays at version 2, and the interface says which field carries the revision. Both were mapped: the group's two NAND2 as an AND for ID bit 0, and ``spare_t9_0_xor`` for IDCODE bit 28.
     - The mapping table of the ECO 3 run record; equivalence of the final netlist with the patched RTL; bench reads of ID and IDCODE on the RTL and the final netlist.
     - closed: equiv, rtl, bench and gatesim of run 24, the own equivalence proof and ``make eco3-apb-gate`` on the final netlist
   * - M2
     - Release 1.3 contradicts released checks: the bench's test-mode check that ``apb_pready`` rises with ``presetn``, ID 0x50540002 in the model and the case generator, IDCODE 0x2A7EC0D3 in the bench, and the bound of three waits on a first APB transfer, which a transfer started in reset exceeds. Adding cases alone leaves ``test=tap`` and every ID read failing.
     - low
     - The ECO 3 bench, model and case patches change those checks to release 1.3's behaviour and values, and the wait bound exempts a transfer started in reset.
     - Every bench run of ``signoff/ptw_eco3.toml`` on the RTL and the netlists.
     - closed: bench and gatesim of run 24
   * - M3
     - After ``presetn`` every readable register but ID reads 0, and ID's ``apb_pslverr`` is 0. A netlist that left the ``apb_pslverr`` cone on the ungated ``apb_penable`` would end a pending read of an unlisted offset with ``apb_pslverr`` 0 and pass every planned case.
     - low
     - Reads of an unlisted offset (``apb_pslverr`` 1, data 0) at every alignment to the reset, on the RTL and at gate level.
     - ``test=apb_reset`` (also at the end of ``test=tap``, which sign-off runs), and the same cases on the ECO 3 final netlist in four-state simulation from X (``make eco3-apb-gate``); a netlist with the ungated ``apb_pslverr`` load fails them on twelve reads.
     - closed: run 24 and its own checks

Smaller points taken into the plan: ``reset_missed`` is 1 throughout the reset, not only in the cycle after it; the ``5_4_eco`` stage gets its own extraction with via resistances; and a hold delay on the new scan hops would come from the APB group's buffer or a neighbouring group, since the group's inverters serve the read fix.

Release 1.4 review
------------------

The slot rule of release 1.4 lets an issue take a context reservation in the cycle in which a resolution returns it. As a change of the architecture, its plan was reviewed by working cases against the Kilikiti-PTW specification, the Kilikiti-PTW interface and the requirements, and three faults were found. The rule and the arbiter's order are in the Kilikiti-PTW specification, sections Hit pipeline and Sizes and margins. Each row's covering runs are those of release 1.4 in runs/release14.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 24 6

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - H1
     - At 4 contexts with every lookup a secondary hit, the free count is 0 whenever a port slot can issue, and each port grant waits for the reservation returned at stage 8. The grant still drives the stage-1 selection of the key and partition entry, a path that the slot budget has no row for. The review's gate-count estimate from the SS Liberty gives it between about +155 and -55 ps, depending on what follows the selection in stage 1.
     - medium
     - No RTL change. The reservation gates the port slot after the round robin, where the winner does not wait for it, and the port grant keeps driving the stage-1 selection. The routed layout's setup at SS in every mode covers the path.
     - Release 1.4 layout, routed setup at SS, runs/release14.rst.
     - runs/release14.rst
   * - H2
     - The change does not say which slot kind gets a cycle that a port slot is refused. In a walk storm at 4 contexts with every context live, nothing is returned. If port slots ranked above context slots and the refusal came after the choice, every cycle would go out empty, no context would answer and the count would stay 0.
     - medium
     - No fault. The issue arbiter gives slots in the order secondary, fill, sweep, context, port, so a refused port slot never takes a cycle from a context. The specification now states the order.
     - ``test=storm`` at 13 contexts. At 4 contexts the twelve runs were made once outside the committed checks (runs/release14.rst).
     - runs/release14.rst
   * - H3
     - With PORT_FENCE at 0xE and every lookup a hit, port 0 holds one of its four queue slots for each request from issue until the core takes the response, 9 cycles for a primary hit and 10 for a secondary hit. It gets one hit every 2.25 to 2.5 cycles at best, where the interface promised 2 cycles a hit next to fenced ports. The fault predates release 1.4.
     - low
     - The interface's Port fence row is corrected. One unfenced port alone gets one hit every 2.25 cycles at best, and two or more unfenced ports keep 2 cycles a hit.
     - No bench case measures one port alone.
     - not measured

Smaller points: a context freed by an answer still counts only from the next cycle, which keeps the free count at or below the free contexts less the reservations held, and the slot budget gets no stage-1 row, since H1 rests on the routed timing.

Later findings
--------------

The benches written for release 1.1 found two things that the reviews did not. The RTL of releases 1.1 and 1.2 keeps the first, and release 1.3 fixes it on release 1.2's APB group of spare cells (section ECO 3 review). The interface states both.

- An APB read whose setup phase falls in the two pclk cycles after ``presetn`` rises reads 0, since the read data register is still in reset when it loads. This is in release 1.0 as well. Software for releases 1.0 to 1.2 waits two pclk cycles before its first read, and from release 1.3 such a read ends with the register's value.
- The interface's bound on the ready after a reset was open to two readings. It now gives the edges: the fourth clk edge after ``rst_n`` rises, and for ``presetn`` the pclk edge of each release.
