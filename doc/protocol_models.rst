Protocol models
===============

The walker's invalidation, merge and response ordering rules are model-checked in Murphi before the context and invalidation RTL is written. Two models are kept in ``formal/murphi``:

- ``ptw_messages.m`` holds the walker as a set of agents that exchange messages with the L2, the hypervisor and the cores. A message that its receiver does not expect in its present state is an error.
- ``ptw_pipeline.m`` holds lookup stages 2 to 8 cycle by cycle, with the response output registers, the merge vectors, the context array, the victim register and the sweep and fill slots.

``make model`` runs both with rumur (Debian package ``rumur``), compiles the generated C with ``cc -O2 -mcx16`` and runs each verifier on 4 threads. It then runs a set of deliberately wrong variants of each model, one thread each, and expects every one of them to fail on a named check. The target runs outside CI and writes everything to ``build/model``, with one line for each run in ``build/model/summary.txt``.

Both models use the smallest size at which requests collide: two ports with one request outstanding each, two contexts, two pages and two group-cache ways in one set. The two pages share their groups. Page A has its primary group in G0 and its secondary group in G1, page B the other way round, and each page's entry sits in the beat of its role. Both groups index the one set, so every fill competes for the same two ways. A second set would only hold an independent copy of the same behaviour. A group has two beats in the models instead of four.

Data is tracked as a version number per page entry. The hypervisor increments the version of an entry whenever it changes it. When the hypervisor takes an acknowledgement, every version below the one that the command covered counts as removed.

Messages model
--------------

The walker takes a request in one step, looks at both cached groups and answers on a match, or else merges onto the live context of the same key or allocates a reserved context. A context then walks by itself:

- it reads the partition entry when it is not cached (one beat),
- it reads the primary group and then the secondary group (two beats each), compares each beat as it arrives and keeps its own match,
- it fills the group cache slice by slice and writes the tag after the last beat,
- it answers its requesters one at a time.

The L2 keeps one read per ARID. It returns beats of different reads in any order and with any delay, and each beat carries memory either as it was when the read was taken or as it is when the beat leaves. The hypervisor makes up to two changes per run: it remaps or removes an entry and then sends a guest-page or partition invalidation, or it adds an entry without any invalidation. It keeps up to two invalidations outstanding, so a second command can wait behind the first. The partition entry can be evicted at any time, standing in for another partition's fill.

The invalidation unit accepts one command, marks the contexts to restart, sweeps the group cache, waits until every response that was queued at the end of the sweep has been taken, and acknowledges.

Pipeline model
--------------

One rule is one ``clk`` cycle. In each cycle the model resolves stage 8, lets the contexts answer, performs the stage 3 and stage 4 accesses, advances the walks, starts the drain when the last sweep slot leaves stage 8, issues one slot into stage 2, accepts an invalidation when the unit is idle, shifts the pipeline and updates the merge vectors. The slots are:

============================  ======================================================
Slot                          Work in the model
============================  ======================================================
Primary and secondary lookup  Stage 2 merge vector, stage 3 tag and data compare, stage 7 host translation cache outcome, stage 8 resolution
Slice                         Stage 4 write of one beat into the reserved way
Tag                           Stage 3 tag write and valid bit set, or release of the way when cancelled
Sweep                         Stage 3 clear of every valid way that holds the victim's group
============================  ======================================================

The arbiter issues, in order, the secondary slot due this cycle, sweep slots, fill slots and new primary slots. A request issues only with a context reserved for it, and its input register is released when its secondary slot issues. The cores, the L2 and the hypervisor act between clock edges. Four choices are left open and taken by rules of their own in the cycles where they matter: the way that LRU names, whether the host translation cache hits, and which port and which fill the arbiter prefers when two wait.

A primary match with a host translation cache miss commits a walk that carries the guest match, and the new context reads only the host entry (one beat) before it answers. This is the path by which a lookup that read a group before an invalidation can answer after it.

The pipeline model starts with both entries in G0 (A as primary, B as secondary), so primary and secondary hits both occur. The hypervisor makes one change (remap or remove, no adds) and sends one invalidation for it, or two back to back.

Checks
------

=========  ==================================================================================  ========
Property   Check                                                                               Models
=========  ==================================================================================  ========
Ownership  No response for a request that is not outstanding, and no second response           both
Ownership  No port merged twice onto one context, and no second read on one ARID                both
Ownership  No walk committed without a context                                                  both
Ownership  Two fills never take one way, and a fill's way stays reserved and invalid            both
Ownership  One live context per key, and one valid copy of a group                              both
Data       No removed translation in a response taken after the acknowledgement, or in a way    both
Data       Fault 1 only when the entry was absent at some time while the request was out        both
Order      Acknowledgements in the order the commands were sent                                 both
Order      One response a cycle through each port's output register                             pipeline
Progress   Deadlock detection (rumur's default, stuttering)                                     both
Progress   Liveness: from every state, each port and the hypervisor can reach nothing pending   both
=========  ==================================================================================  ========

The liveness properties are rumur's (every reachable state can reach a state that satisfies them), so progress is checked on the models themselves and not with a bounded-progress invariant. Cover statements in both models must each be hit, or the run fails. They show that the runs reach two requesters on one context, a late requester, a restart with a read outstanding, an invalidation without the partition entry, two fills at once, a cancelled fill, a lookup behind a slice and ahead of a sweep slot, back-to-back invalidations and a response held across the drain.

Runs
----

The figures below come from one ``make model`` on this machine (15 cores, shared). The correct models ran on 4 threads. The wrong variants ran on one thread, so that each reports the same trace in every run. The time is the verifier's own count, without generation and compilation.

===============================  ===========  =====  ==================================
Run                              States       Time   Result
===============================  ===========  =====  ==================================
messages                         4,109,848    176 s  no error, every cover hit
pipeline (safety, deadlock)      8,051,618    66 s   no error, every cover hit
pipeline_progress (liveness)     3,765,267    100 s  no error
===============================  ===========  =====  ==================================

The pipeline model with its liveness properties at full size took 221 to 254 s in trial runs, too close to the five-minute budget, so it is split. The ``pipeline`` run drops the liveness properties. The ``pipeline_progress`` run keeps them with one invalidation per change, so back-to-back invalidations are checked for safety and deadlock but not for liveness.

Every wrong variant failed on the check that it targets:

====================================  =========================================================  =========  =====
Variant (``BUG_`` constant)            Failed check                                               States     Time
====================================  =========================================================  =========  =====
messages NO_ACCEPT_RESTART            no cache holds a removed translation                       82,999     2 s
messages NO_PATE_SWEEP                no cache holds a removed translation                       87,779     2 s
messages SKIP_KNOWN_GROUPS            no match while the entry was present                       291,708    7 s
messages NO_LATE_REREAD               no match while the entry was present                       201,092    5 s
messages NO_WAY_RESERVE               two fills never take one way                               66,964     2 s
messages ACK_BEFORE_DRAIN             a removed translation delivered after the acknowledgement  134,443    3 s
messages EARLY_REISSUE                a second read outstanding on one ARID                      2,834      1 s
messages READY_AT_DRAIN               an acknowledgement out of order                            19,776     0 s
messages RESTART_DROPS_MERGED         liveness, every request is answered (one change)           238,397    17 s
messages HOLD_RESTART                 deadlock                                                   18,660     1 s
pipeline NO_SQUASH                    a port merged twice onto one context                       409,102    11 s
pipeline STALE_MERGE_VECTOR           one context per key                                        10,280     0 s
pipeline ANSWER_BEFORE_MERGE          liveness, every request is answered (one invalidation)     3,844,667  162 s
pipeline NO_ALLOCATION_MATCH          a removed translation delivered after the acknowledgement  1,496,134  43 s
pipeline ACK_AT_SWEEP_ISSUE           no cache holds a removed translation                       368,919    11 s
pipeline ACK_BEFORE_DRAIN             a removed translation delivered after the acknowledgement  864,060    23 s
pipeline READY_AT_SWEEP_END           an acknowledgement out of order                            7,853      1 s
pipeline NO_CONTEXT_RESERVE           a walk committed without a context (one context)           10,324     0 s
pipeline RESERVATION_LEAK             deadlock                                                   2,742,581  80 s
====================================  =========================================================  =========  =====

A variant is a ``BUG_`` constant set to true by a sed line in ``formal/model.mk``, and the runner fails when the edit changes nothing. The runs go one after the other, so the target never uses more than four threads, and the whole target took 15 minutes.

Decisions
---------

The plan and the interface leave the following open. The models hold them, and the RTL must follow them or the models must be changed first.

- A requester that merges onto a context after that context issued a group read of its current pass is marked late. A context that found no match answers only its other requesters and then reads both groups again for the late ones. Without this, a request accepted after an entry was added can get fault 1 from reads made before the add (see the first counterexample). Translations need no such rule, because a changed entry is always followed by an invalidation, which restarts the context.
- The walk reads the primary group and then the secondary one. It uses nothing that the lookup learnt from cached groups.
- A fill takes its victim way when the first beat of its group arrives, before its first slice slot issues. The valid bit clears then. The victim is the way that already holds the group, else an invalid way, else the LRU way, and never a reserved way. When both ways are reserved the group is not installed and the context keeps only its own match. At the tag write any other valid copy of the group is cleared, so a read always replaces the cached copy.
- A fill whose group the registered victim covers is not installed. At the first beat it takes no way, and at the end its tag slot is a cancel.
- A marked context that holds a reserved way issues a cancel slot, a tag slot that releases the way without setting it valid. The cancel travels behind the context's slices, so no other fill can take the way while old slices are still in the pipeline. A tag slot whose context was marked after the slot issued also cancels.
- A marked context with a read outstanding takes every beat, writes nothing and restarts after the last beat. A marked context without a read restarts at once. A restart drops the context's copy of the partition entry, because a partition invalidation may have changed it.
- The drain starts in the cycle in which the last sweep slot leaves stage 8. It counts the responses then held for each port, and the acknowledgement goes out once the cores have taken that many.
- Stage 8 and a context answer can write the same port's output in one cycle. Stage 8 goes first and the context waits a cycle.
- A request takes a context reservation even when it later hits, as the plan states.

Findings
--------

- A merged requester could get a stale fault 1, as described above. The RTL now follows the late rule, and the interface rows "A merge meets the completion of its context" and "A page fault, with both groups cached" state it.
- With the restart at acceptance of every context with a read outstanding, matching the victim at every result that a context takes adds nothing for results from AXI reads. A read that completes after acceptance was either outstanding at acceptance, so its context is marked, or issued after it, so it carries new memory. The match is still needed for results of re-entry lookups, which the models do not hold.
- At two contexts and one request per port, the context reservation never binds, because each live context holds at least one of the two requests. The reservation variant fails only at one context.
- No other counterexample was found in the correct models.

Counterexamples
---------------

Each trace below is the one that rumur reports for a wrong variant, put in words, except the first, which is the finding. Page B is absent at the start of the messages model. In the pipeline traces, cycle N is the N-th clock of the run, and a slot that issues in cycle N does its stage k work in cycle N + k - 1. Each trace runs as a bench case, listed in the section Bench cases below.

No match from a merge after the entry was added (messages NO_LATE_REREAD, the finding):

#. Ports 1 and 0 both send a request for page B, which is in neither group.
#. The walker takes port 1's request. Context C1 reads G1 and then G0, finds no B and is ready to answer fault 1.
#. The hypervisor adds B to G1 as primary, with no invalidation.
#. The walker takes port 0's request, which merges onto C1 as a late requester.
#. C1 answers port 0 with fault 1, although B was in memory for the whole time that port 0's request was outstanding.

Bench case: hold a walk for B at its answer (delay the last beat of its secondary group), write B's entry, then let a request for B from another port merge. That port must get the translation.

Restart only on a key match (messages NO_ACCEPT_RESTART):

#. Port 1 asks for A, and context C0 is allocated.
#. The hypervisor adds B to G0 as secondary (version 1), with no invalidation.
#. C0 issues its read of G0. The L2 takes the data now: A version 0 in beat 0 and B version 1 in beat 1.
#. Beat 0 arrives. C0 reserves a way and writes the beat.
#. The hypervisor remaps B (version 2) and invalidates B. The walker accepts it. C0's key is A and, in this variant, a read outstanding does not mark it. The sweep finds nothing valid, and the acknowledgement is taken.
#. Beat 1 arrives with B version 1, and C0 writes the tag. The cache now holds B's removed translation.

Bench case: a walk for A reads the group that holds B's entry. Invalidate B between the beats of that read, with the L2 returning the old data, and check that a later request for B goes to memory.

Nothing swept without the partition entry (messages NO_PATE_SWEEP):

#. Port 1 asks for A, and C0 fills G0 with A version 0.
#. The partition entry is evicted.
#. The hypervisor remaps A (version 1) and sends a guest-page invalidation. Without the partition entry the unit cannot find A's groups, and in this variant it clears nothing.
#. The acknowledgement is taken while G0 still holds A version 0.

Bench case: evict the partition entry with requests from eight other partitions, then invalidate a cached page of the first partition and check that a request for it goes to memory.

Walk skips a group known from the cache (messages SKIP_KNOWN_GROUPS):

#. Port 1 asks for A. C1 fills G0, which holds A and no entry for B.
#. The hypervisor adds B to G0 as secondary, with no invalidation.
#. Port 0 asks for B. G1, B's primary group, is not cached, and the cached G0 shows no B.
#. C0 reads G1 and finds nothing. In this variant it skips G0 and answers fault 1 although B is in G0.

Bench case: the interface row "A page fault, with both groups cached", here with one of the two groups cached.

Two fills in one way (messages NO_WAY_RESERVE):

#. Port 1 asks for A and C1 starts reading G0. Port 0 asks for B and C0 starts reading G1.
#. C1's first beat reserves way 1. C0's first beat takes way 0, and C0 completes G1 in way 0.
#. C0 finds no B in G1 and reads G0. Its first beat arrives while C1 still fills way 1.
#. Way 1 is the only invalid way. In this variant C0 takes it although C1 reserved it.

Bench case: two contexts fetch the same group at once (A's primary and B's secondary) with their beats interleaved.

Acknowledgement before the drain (messages ACK_BEFORE_DRAIN):

#. Port 1 asks for A. C0 reads G0 and answers version 0. The core does not take the response.
#. The hypervisor remaps A (version 1) and invalidates A. The walker accepts it and the sweep clears G0.
#. In this variant the acknowledgement goes out at once and is taken.
#. The core takes the response with version 0.

Bench case: the interface row "An invalidation arrives with a response held by the core", with ``rsp_ready`` low for the whole invalidation.

Restart that drops the read (messages EARLY_REISSUE):

#. Port 1 asks for A, and C0 issues a read of G0.
#. The hypervisor remaps A and invalidates it. The walker accepts it and marks C0.
#. In this variant C0 restarts at once and issues a new read on the same ARID while the first one is still outstanding.

Bench case: an invalidation accepted while a group read is outstanding. The AXI monitor must see no second read on that ARID before the first one's last beat.

Next invalidation taken during the drain (messages READY_AT_DRAIN):

#. The hypervisor remaps A and invalidates it. The walker accepts it and the sweep ends.
#. The hypervisor remaps A again and sends a second invalidation.
#. In this variant ``inv_req_ready`` is high during the drain, so the second command is accepted and overwrites the victim.
#. The acknowledgement that goes out belongs to the second command, while the hypervisor waits for the first.

Bench case: back-to-back invalidations with a response held by the core. Count acknowledgements against commands.

Restart that keeps one requester (messages RESTART_DROPS_MERGED):

#. Port 0 asks for B, and C0 is allocated. Port 1 asks for A, is answered by C1, then asks for B and merges onto C0 before C0 has issued a read.
#. The partition entry is evicted. The hypervisor remaps A and sends a guest-page invalidation. With the partition entry missing, every context restarts.
#. In this variant C0 keeps only port 1. It walks B and answers port 1 with fault 1. Port 0 is never answered.

Bench case: the interface row "A guest-page invalidation with its partition entry evicted", with two requesters merged on a context of another page.

Restart held until the acknowledgement (messages HOLD_RESTART):

#. Ports 1 and 0 ask for A. C1 is allocated and port 0 merges onto it.
#. The hypervisor remaps A and sends a partition invalidation. The walker accepts it and marks C1, which has not yet issued a read.
#. In this variant C1 waits for the acknowledgement before it restarts, and the acknowledgement waits for every marked context to restart. Nothing moves again.

Bench case: an invalidation accepted while a context waits to issue its first read.

Secondary slot not squashed (pipeline NO_SQUASH):

#. Port 1 issues A in cycles 1 and 2. Both lookups miss, and C0 is allocated in cycle 9 and fills G0. Its tag is written in cycle 14.
#. Port 0 issues A in cycle 13, right behind the tag slot, so its primary lookup sees the new tag in cycle 15 and matches. C0 answers port 1 in cycle 15 and is freed.
#. At stage 8 in cycle 20 the host translation cache misses, and port 0's primary slot commits a walk that carries the match. C0 is allocated again.
#. In this variant port 0's secondary slot also resolves, in cycle 21. Its merge vector now names C0, so port 0 merges a second time onto its own walk.

Bench case: a primary hit with a host translation cache miss. Expect one walk and one response.

Merge vector not updated (pipeline STALE_MERGE_VECTOR):

#. Port 1 issues A in cycles 1 and 2, and port 0 issues A in cycles 3 and 4. All four lookups miss.
#. Port 1's secondary slot allocates C1 for A in cycle 9.
#. Port 0's slots saw no live context at stage 2. In this variant C1 is not added to their vectors, and port 0's secondary slot allocates a second context for A in cycle 11.

Bench case: design review row R2, two requests for one cold page two cycles apart. Expect one walk.

Context answers before the merge (pipeline ANSWER_BEFORE_MERGE):

#. Port 1 issues A in cycles 1 and 2, and its secondary slot allocates C1 in cycle 9. Port 0 issues A in cycles 8 and 9, and both lookups miss. Their merge vectors name C1.
#. C1 finishes its fill and answers port 1 in cycle 16, the cycle in which port 0's secondary slot is at stage 8.
#. In this variant C1 answers and is freed before the merge, and the merge lands on a free context. Port 0 is never answered.

Bench case: the interface row "A merge meets the completion of its context". Sweep the second request's issue cycle around the context's answer, as design review row R2 asks.

No victim match at allocation (pipeline NO_ALLOCATION_MATCH):

#. Port 1 issues A in cycles 1 and 2. C0 is allocated in cycle 9 and fills G0 with A and B at version 0. The tag is written in cycle 14.
#. Port 0 issues B in cycles 13 and 14. In cycle 13 the hypervisor remaps B (version 1) and sends an invalidation, which is accepted in cycle 14.
#. The sweep slots issue in cycles 15 and 16, behind port 0's secondary slot. That slot reads G0 at stage 3 in cycle 16 and matches B version 0. The sweep clears G1 and G0 in cycles 17 and 18.
#. At stage 8 in cycle 21 the host translation cache misses, and a context is allocated with the carried match and reads the host entry. In this variant nothing marks it.
#. The last sweep slot leaves stage 8 in cycle 23. Port 1's response, queued then, is taken, and the acknowledgement goes out in cycle 24.
#. The host beat has arrived, the context answers B version 0, the hypervisor takes the acknowledgement and then the core takes the removed translation.

Bench case: design review row R5. Requests issued on each cycle around acceptance, with the host translation cache missing and the host read held past the acknowledgement.

Drain counted from the sweep issue (pipeline ACK_AT_SWEEP_ISSUE):

#. Port 1 issues A. C0 fills G0 with A and B at version 0 in way 0, and the tag is written in cycle 14.
#. In cycle 13 the hypervisor remaps B and invalidates it. The command is accepted in cycle 14.
#. The sweep slots issue in cycles 15 and 16. In this variant the drain starts in cycle 16, and the acknowledgement goes out in cycle 17.
#. The hypervisor takes the acknowledgement in cycle 17, while way 0 still holds B version 0. The second sweep slot would clear it in cycle 18.

Bench case: an invalidation of a cached page with an otherwise idle pipeline, and a request for the page in the cycle after the acknowledgement. It must miss.

Acknowledgement without waiting for queued responses (pipeline ACK_BEFORE_DRAIN):

#. Port 1 issues A. C0 fills G0 with A version 0 and answers port 1 in cycle 15. The core holds ``rsp_ready`` low.
#. In cycle 14 the hypervisor remaps A (version 1) and invalidates it. The command is accepted in cycle 15, and the sweep slots issue in cycles 16 and 17.
#. The last sweep slot leaves stage 8 in cycle 24. In this variant the acknowledgement goes out in the same cycle without counting port 1's response, and it is taken.
#. The core takes the response with version 0.

Bench case: design review row R5, a response queued just before acceptance with ``rsp_ready`` held low until after the sweep.

Invalidation ready at the end of the sweep (pipeline READY_AT_SWEEP_END):

#. The hypervisor remaps A and sends two invalidations back to back.
#. The first is accepted in cycle 1, and its sweep slots issue in cycles 2 and 3.
#. In this variant the second is accepted in cycle 3 and overwrites the victim. Its sweep slots issue in cycles 4 and 5.
#. The acknowledgement in cycle 10 belongs to the second command, and the first is never acknowledged.

Bench case: back-to-back invalidations. Count acknowledgements against commands.

No context reservation (pipeline NO_CONTEXT_RESERVE, one context):

#. Port 1 issues A in cycles 1 and 2 and reserves the only context.
#. In this variant port 0 issues B in cycles 3 and 4 without a reservation.
#. Port 1's secondary slot takes the context in cycle 9, and port 0's secondary slot reaches stage 8 in cycle 11 with no context.

Bench case: design review row R3, one free context and two consecutive misses.

Reservation kept by a hit (pipeline RESERVATION_LEAK):

#. Port 1's request for A walks and fills G0.
#. Port 0 and then port 1 hit A, at stage 8 in cycles 22 and 25. In this variant neither hit returns its reservation.
#. Both contexts are free but reserved. No request can issue again, and both ports wait for ever.

Bench case: the scoreboard's credit check after a run of hits.

Bench cases
-----------

Every trace above is a section of ``test=review``, titled "trace", the model and the variant (for example "trace messages NO_LATE_REREAD"). The generator builds them in its list of traces, and the scoreboard, the L2 model's read checks and the watchdog judge them like any other section. The finding's case failed on the RTL before the late rule was added (port 0 was answered with fault 1 in section 30), and every case passes with it. The other variants are wrong only in the models, so their cases pass on both.

The RTL differs from the models in a few places, so some cases reach the trace's situation by another route:

==============================  ===============================================================================
Variant                         Bench case where it differs from the trace
==============================  ===============================================================================
messages NO_LATE_REREAD         The secondary group's read is held from its last beat while B is written and port 0 merges.
messages NO_ACCEPT_RESTART      B's entry sits in beat 1 of A's primary group, and the read is held from beat 1.
messages NO_WAY_RESERVE         The two groups of a page lie in different sets in the RTL, so B has its entry in its secondary group, which is A's primary. Both reads of that group are held after their first beat and released with AXI beats shuffled, and both pages must then hit without a read.
messages RESTART_DROPS_MERGED   The partition entry has never been read, and the context of B holds its read, so the command finds no cached partition entry.
messages HOLD_RESTART           The bench cannot stop a context just before its first read, so a partition invalidation follows two merged requests by 4 to 26 cycles, with AR stalls.
pipeline NO_SQUASH              The primary hit with a host translation cache miss comes from a second page in the cached group, once from one port and once from two at the same time. Neither group is read again.
pipeline ANSWER_BEFORE_MERGE    The second request is swept over 14 issue cycles around the answer, for a page with a translation, for an absent page, whose merges in the answer cycle take the late rule, and for a page whose primary group read returns SLVERR.
pipeline NO_ALLOCATION_MATCH    B is requested 3 cycles before to 3 cycles after the command, and the read of B's old host entry is held until 10 cycles after the acknowledgement.
pipeline ACK_BEFORE_DRAIN       The hit is issued 2 to 12 cycles before the command.
pipeline NO_CONTEXT_RESERVE     Twelve walks are held at their group reads, so that one of the 13 contexts is free for the two misses.
pipeline RESERVATION_LEAK       After 48 hits from two ports, the credit probe must find every port taking as many requests as at the start.
==============================  ===============================================================================

What the models leave out
-------------------------

- Host translations, the host translation cache and the walk cache. Host-page invalidations and the all-partitions kind are not modeled. The pipeline model takes the host translation cache outcome as a free choice and the host walk as one read.
- Context re-entry lookups through the pipeline. Contexts read only the partition entry (messages model), groups and one host entry.
- More than one request outstanding per port. The response queue is reduced to the output register, so the order of two responses on one port and two requesters of one context on one port are not checked.
- More than one partition. Partition ID matching is taken as equal everywhere, and a partition entry eviction stands in for other partitions.
- Faults other than fault 1, page sizes, attributes and the merge key's page-size and partition parts.
- Resets (design review row R8), BIST and APB.
- The pipeline model's hypervisor makes a single change, adds no entries and sends only guest-page invalidations. Adds, partition invalidations and the partition entry cache are checked in the messages model only.
- The pipeline model reads the group data at stage 3 with the tag. This gives the same result as the stage 4 read only while the data macros are written solely by slices to a reserved, invalid way, which both models check.
