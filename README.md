# Kilikiti-PTW

Kilikiti-PTW is the guest hashed-page-table walker of one four-core cluster. A core sends a guest virtual address, a partition ID and a page size, and gets back the 40-bit host real page, attributes and a fault code. The walker folds the virtual page into a primary and a secondary group of the partition's hashed table, translates every guest real address through the host's four-level radix tables, and keeps three caches and 13 walk contexts. It is one flat block on ASAP7 at 1.175 GHz, about 84,000 cells and 26 SRAM macros, with sixteen scan chains, March C- BIST and a JTAG TAP.

Release 1.4 is the current design. It mends seven RTL faults of release 1.3 and times the SRAM macros at SS and FF from the kit's own corner spread, as a new layout of the mended RTL with release 1.3's pins and abstract and release 1.2's spare cells (runs/release14.rst). It passes the whole sign-off and every own check in the working build (run 27, 1dba24a). Its release run from a clean clone has not been made, so the last released block is release 1.2 (run 23); release 1.3 was signed off in the working build (run 24) and never released.

![Placed layout](runs/layout.png)

Group data macros lie along the north edge, host translation and walk cache macros along the south, core ports on the west edge and the AXI and invalidation ports on the east, under the M7 to M9 power straps.

## Targets

Timing is at SS with 5% OCV and 25 ps setup uncertainty, and hold at FF with 8 ps, on the extracted routed layout with propagated clocks. The SRAM macros have a typical Liberty view only. Release 1.4 derates them at SS by 1.68 (delays and checks) and at FF by 0.63 (delays) and 1.11 (hold checks), from the kit's own spread; release 1.0 used 1.10 and 0.90 at every corner. Every figure on a path through a macro, and the power and IR figures, rest on that typical view and are estimates. The release 1.0 column is run 18 (its release run); the release 1.4 column is run 27 (`make signoff SIGNOFF_ARGS=--record` on 1dba24a, working build). Every column of releases 1.0 to 1.3 is kept in runs/release.rst.

| Target | Specification | Release 1.0, run 18 | Release 1.4, run 27 |
|---|---|---|---|
| Size | about 80,000 cells | 84,130 synthesized cells (sign-off) | 84,783 synthesized cells; 18,833 registers |
| Hit throughput, latency | at most 2 cycles a translation, at most 10 cycles | 2.00, 9 | 2.00, 9; 2.00 also at 4 and 20 contexts (`make hit-sizes`) |
| Setup at SS: func, capture, mbist; shift | closed | +26.3 ps; +3,815.6 ps at `tdo` | +39.5 ps (estimate); +3,780.7 ps |
| Hold at FF, every mode | closed | +11.6 ps | +3.9 ps (estimate) |
| Macro-launched and macro-captured paths, every mode | closed | not measured | setup at SS at least +50.1 ps, hold at FF at least +18.3 ps (estimates, `make macro-paths`) |
| Router DRC, sign-off drc, overflow | none | 0, pass, 0 | 0, pass, 0 |
| Clock-pin slew at SS, TT, FF | under 60 ps at TT, built to 60 ps at SS | 55.1, 45.0, 41.5 ps | 56.6, 48.0, 45.0 ps |
| SLVT share | at most 32% | 12.4% | 11.9% |
| Utilization, start and final | 66% | 67.9% placed, 69.5% final | 68.3% placed, 70.2% final |
| Outline and pins | 1.4:1, fixed at RTL freeze | die 252.288 x 181.440 um | unchanged; abstract byte for byte release 1.3's |
| Scan chains | 16, within 1%, lockup where clocks change | 1,167 to 1,168 flops, one lockup | 1,173 to 1,174 flops (0.09%), one lockup; 1,036 spares off the chains |
| March C- on 26 macros, APB and TAP | passes on the final netlist | passes, four states from X | passes, four states from X |
| Static IR drop | at most 2.4% per rail | 2.19% at 145.37 mW | 2.20% at 146.20 mW (estimate) |
| Liberty models against flat timing | agree | 4,484 arcs within bounds | 4,484 arcs within bounds |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 100%, 95% in control (`mark_result` survives) |
| Coverage | 90% of lines and branches | 99.87%, 99.73% | 99.87%, 99.74% |
| Equivalence | final netlist equal to the RTL | EQUIVALENT | EQUIVALENT to the release 1.4 RTL |
| First APB transfer after `presetn` | APB: ends once, with the register's value | reads 0 (fault) | ends once with the value, on RTL and final netlist (`make apb-gate`) |

## Releases

| Release | Content | Commit | Run | Verdict | Time | SHA-256 of the views |
|---|---|---|---|---|---|---|
| 1.0 | the block | a2bf3be | 18 | SIGNOFF PASS ptw: 30 passed; OWN CHECKS PASS | 88 min 41 s | runs/release_sha256.txt |
| 1.0.1 | sign-off patience only | 8b1c835 | 19 | SIGNOFF PASS ptw: 30 passed; WHOLE RUN PASS; OWN CHECKS PASS | 92 min 28 s | release 1.0's, the GDS but its dates |
| 1.1 | ECO 1, core port fence | 1194239 | 21 | SIGNOFF PASS ptw_eco1: 31 passed; WHOLE RUN PASS; OWN CHECKS PASS | 86 min 54 s | runs/release_1.1_sha256.txt |
| 1.2 | ECO 2, spare cells | 1616f1d | 23 | SIGNOFF PASS ptw_eco2: 31 passed; WHOLE RUN PASS; OWN CHECKS PASS | 77 min 32 s | runs/release_1.2_sha256.txt |
| 1.3 | ECO 3, APB fix in metal | not released | 24 (working build) | SIGNOFF PASS ptw_eco3: 30 passed; WHOLE RUN PASS; OWN CHECKS PASS | 64 min 34 s | none |
| 1.4 | seven mends, macro derates, new layout | not released | 27 (working build) | SIGNOFF PASS ptw_release14: 30 passed; WHOLE RUN PASS; OWN CHECKS PASS | 60 min 46 s whole run, 9 min 33 s own checks | none yet |

Each release run is `make signoff SIGNOFF_ARGS=--release` on a clean clone with an empty build folder and HOME; runs/release.rst records each. `make signoff` signs off release 1.4. Releases 1.0 to 1.3 were built by the release 1.0 flow and the ECO makes `eco/eco.mk`, `eco/eco2.mk` and `eco/eco3.mk`. ECO 1's and ECO 3's makes and scripts stay in the tree, outside the build and CI, and release 1.4 reuses only ECO 2's spare stage, on its own routed database. At commit f21c2f0, the last that builds the earlier releases, `make signoff` signs off release 1.3 and `make signoff-1.2`, `signoff-1.1` and `signoff-1.0` repeat releases 1.2 to 1.0.

## Closed and open

Closed: the specification, interface, integration and test notes and design review in `doc/` (review rows H1 to H3 of release 1.4's slot rule); release 1.4's seven mends, each with a bench case that fails on release 1.3 and passes on release 1.4; the macro derates and the check of macro-launched and macro-captured slack in every mode; release 1.4's layout, its whole sign-off and every own check (run 27); releases 1.0 to 1.2 as above.

Open:

- Release 1.4's release run from a clean clone, its SHA-256 list and its row above.
- After `rst_n` alone, a TAP capture of BIST_STATUS in the few `tck` cycles before the TAP's synchronized DONE falls can show DONE with fail bits 0, because the TAP captures the clk side's bits directly (interface, section TAP). APB no longer has this window.
- The record that the error log takes after a clear can be a fault answered up to about 42 ns before the clear, which was still in the handshake (interface, section Registers).
- No bench case measures one unfenced port alone (review row H3); the interface gives its limit of one hit every 2.25 cycles from the queue slots.
- A random generator written for faults 1 and 2 found that a page matched in the secondary group is still answered from its cached group after the primary group's host page loses read permission; the reference model expects fault 4 there, and the interface allows the answer. No case covers it.
- With `--seed 2` the frozen release bench catches fewer mutants (20 of 30, 15 of 20; 26 and 18 with `eco/tb_mutants.patch`), and one control mutant (`mark_result`) survives every draw (runs/mutants.rst, runs/mutants_seed2.rst).
- A dead core's payload flops can capture X in scan capture; the tester masks them (doc/test.rst).
- The flow-to-sign-off comparison script fails by 0.02 ps of hold at SS and 0.007 ps at FF (runs/eco2.rst).
- Sign-off's drc judges 99 of 494 windows a draw. On release 1.4's GDS run 27's default draw and seeds 1 to 4 passed, covering 263 distinct windows; 231 have not been judged (runs/release14.rst). Releases 1.2 and 1.3 had seeds 1 to 12 (319 windows).
- `bist.json` of releases 1.0 to 1.3 rebuilt now differs from their SHA-256 lists (runs/release.rst).
- The fakeram macros are empty cells in the GDS, and the GDS carries the time it was written, so each build has another SHA-256.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model self-test, sign-off's lock, design, bench, mutant and coverage checks on release 1.4's configuration, the flow through detailed routing with its routed checks, `signoff run --early`, the floorplan and scan checks, equivalence, scan shift and the four-state reset check, then the spare stage with its routed checks, equivalence and the cut and used spare copies, and the hit run at 4 and 20 contexts. An own check that fails passes CI only where `signoff/pending` lists it. On a clean clone of c5f4293 with an empty HOME and an empty build folder, `bash .ci/run` passed in 25 min 24 s, with run 27's timing audits running beside it, and rebuilt the flow's and the release's final DEFs and the release's SPEF byte for byte run 27's (runs/release14.rst); earlier CI times are in runs/release.rst.

| Command | Does |
|---|---|
| `make flow`, `make flow-routed-check` | synthesis of release 1.4's copy of the sources (`build/src`) to placement, then clock trees, routing and the final stages in `build/flow` |
| `make eco2`, `make eco2-handoff` | the spare stage on the flow's final database, to GDS and views, in `build/release` |
| `make check`, `make early` | the flow's own checks; `signoff run --early` on the placed DEF |
| `make macro-paths`, `make hit-sizes`, `make corner-spread` | macro path slack by mode and corner; the hit run at 4 and 20 contexts; the kit's corner spread behind the macro derates |
| `make signoff` | release 1.4: the flow, the spare stage, the whole run of `signoff/ptw_release14.toml`, every own check |
| `make cases`, `make model` | the cases from the reference model; the Murphi protocol models (outside CI) |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder. The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout, Python 3 and the tools named in `tools/README.rst`, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL (top `ptw_top`), testbench, reference model and case generator, frozen at release 1.0 |
| `eco/` | the patches of releases 1.1, 1.3 and 1.4, the release's source copy (`release14.mk`), the spare stage, and the ECO makes of releases 1.1 to 1.3 |
| `formal/` | Murphi models of invalidation, merge and response ordering |
| `constraints/`, `flow/` | SDC by mode; layout stages, settings and hand-off rules |
| `tools/` | everything that names the tools, with their versions |
| `scripts/`, `tests/` | own checks and utilities; gate-level benches and the bench at other sizes |
| `handoff/` | the committed LEF and Liberty models of each release |
| `signoff/` | sign-off configurations, locked limits, feed points, pending list |
| `doc/`, `runs/` | specification and notes; run table, run records, picture, SHA-256 lists |

The figures above come from run 27 on commit 1dba24a and its checks; the commits after c5f4293 change only the README, `doc/` and `runs/`.
