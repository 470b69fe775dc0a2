# Kilikiti-PTW

Kilikiti-PTW is the guest hashed-page-table walker of one four-core cluster. A core sends a guest virtual address, a partition ID and a page size, and gets back the 40-bit host real page, attributes and a fault code. The walker folds the virtual page into a primary and a secondary group of the partition's hashed table, translates every guest real address through the host's four-level radix tables, and keeps three caches and 13 walk contexts. It is one flat block on ASAP7 at 1.175 GHz, about 84,000 cells and 26 SRAM macros, with sixteen scan chains, March C- BIST and a JTAG TAP.

Release 1.2 is the latest released block (run 23). Release 1.3 fixes the first APB transfer after `presetn` in metal only, on release 1.2's spare cells, and moves ID and IDCODE to version 3 (ECO 3, runs/eco3.rst). It passes the whole sign-off and every own check in the working build (run 24); its release run from a clean clone has not been made yet, so release 1.3 is not released.

![Routed layout](runs/layout.png)

Group data macros lie along the north edge, host translation and walk cache macros along the south, core ports on the west edge and the AXI and invalidation ports on the east, under the M7 to M9 power straps.

## Targets

Timing is at SS with 5% OCV and 25 ps setup uncertainty, and hold at FF with 8 ps, on the extracted routed layout with propagated clocks. The release 1.0 column is run 18 (its release run); the release 1.3 column is run 24 on commit c93cd85 (`make signoff SIGNOFF_ARGS=--record`). Every column of releases 1.0 to 1.2 is kept in runs/release.rst.

| Target | Specification | Release 1.0, run 18 | Release 1.3, run 24 |
|---|---|---|---|
| Size | about 80,000 cells | 84,130 synthesized cells (sign-off) | 84,268 (the resynthesized ECO 3 RTL); no cell added to release 1.2's layout |
| Hit throughput, latency | at most 2 cycles a translation, at most 10 cycles | 2.00, 9 | 2.00, 9 |
| Setup at SS: func, capture, mbist; shift | closed | +26.3 ps; +3,815.6 ps at `tdo` | +30.6 ps; +3,815.6 ps at `tdo` |
| Hold at FF, every mode | closed | +11.6 ps | +11.6 ps |
| Router DRC, sign-off drc, overflow | none | 0, pass, 0 | 0, pass, 0 |
| Clock-pin slew at SS, TT, FF | under 60 ps at TT, built to 60 ps at SS | 55.1, 45.0, 41.5 ps | 56.3, 47.3, 43.8 ps |
| SLVT share | at most 32% | 12.4% | 12.2% |
| Utilization, start and final | 66% | 67.9% placed, 69.5% final | 69.8% final |
| Outline | 1.4:1, fixed at RTL freeze | die 252.288 x 181.440 um | unchanged (frozen check) |
| Scan chains | 16, within 1%, lockup where clocks change | 1,167 to 1,168 flops, one lockup | 1,167 to 1,172 flops (0.43%), one lockup; 147 spare flops held off the chains |
| March C- on 26 macros, APB and TAP | passes on the final netlist | passes, four states from X | passes, four states from X |
| Static IR drop | at most 2.4% per rail | 2.19% at 145.37 mW | 2.19% at 145.67 mW |
| Liberty models against flat timing | agree | 4,484 arcs within bounds | 4,484 arcs within bounds |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 99.87%, 99.73% | 99.87%, 99.74% |
| Equivalence | final netlist equal to the RTL | EQUIVALENT | EQUIVALENT to the ECO 3 RTL |
| First APB transfer after `presetn` | APB: ends once, with the register's value | reads 0 (fault) | ends once with the value, on RTL and final netlist (`make eco3-apb-gate`) |

## Releases

| Release | Content | Commit | Run | Verdict | Time | SHA-256 of the views |
|---|---|---|---|---|---|---|
| 1.0 | the block | a2bf3be | 18 | SIGNOFF PASS ptw: 30 passed; OWN CHECKS PASS | 88 min 41 s | runs/release_sha256.txt |
| 1.0.1 | sign-off patience only | 8b1c835 | 19 | SIGNOFF PASS ptw: 30 passed; WHOLE RUN PASS; OWN CHECKS PASS | 92 min 28 s | release 1.0's, the GDS but its dates |
| 1.1 | ECO 1, core port fence | 1194239 | 21 | SIGNOFF PASS ptw_eco1: 31 passed; WHOLE RUN PASS; OWN CHECKS PASS | 86 min 54 s | runs/release_1.1_sha256.txt |
| 1.2 | ECO 2, spare cells | 1616f1d | 23 | SIGNOFF PASS ptw_eco2: 31 passed; WHOLE RUN PASS; OWN CHECKS PASS | 77 min 32 s | runs/release_1.2_sha256.txt |
| 1.3 | ECO 3, APB fix in metal | not released | 24 (working build) | SIGNOFF PASS ptw_eco3: 30 passed; WHOLE RUN PASS; OWN CHECKS PASS | 64 min 34 s | none yet |

Each release run is `make signoff SIGNOFF_ARGS=--release` on a clean clone with an empty build folder and HOME; runs/release.rst records each, and runs/eco1.rst, eco2.rst and eco3.rst the ECOs. `make signoff` signs off release 1.3; `make signoff-1.2`, `signoff-1.1` and `signoff-1.0` repeat the earlier releases.

## Closed and open

Closed: the specification, interface, integration and test notes and design review in `doc/`; the frozen RTL (a0f04f6) and its bench, model, coverage and mutant bars; the flow to GDS and hand-off views; releases 1.0 to 1.2 as above; ECO 3 on the layout with no cell added, removed, moved or resized (22 nets routed again), its whole sign-off and own checks (run 24), and review rows M1 to M3.

Open:

- Release 1.3's release run from a clean clone, its SHA-256 list and its row above.
- `bist.json` of any release rebuilt now differs from its SHA-256 list: it copies the interface's IDCODE row, which no longer names one release's value, and it reads the release's own RTL package, where releases 1.1 and 1.2 as released carry release 1.0's code in its `idcode` field.
- With `--seed 2` the frozen release bench catches fewer mutants (20 of 30, 15 of 20; 26 and 18 with `eco/tb_mutants.patch`), and one control mutant (`mark_result`) survives every draw (runs/mutants.rst, runs/mutants_seed2.rst).
- A dead core's payload flops can capture X in scan capture; the tester masks them (doc/test.rst).
- The flow-to-sign-off comparison script fails by 0.02 ps of hold at SS and 0.007 ps at FF, and ECO 2's check stage and releases 1.0 and 1.1 time on the router's extraction without via resistances (runs/eco2.rst).
- Sign-off's drc judges 99 of 494 windows a draw: with the default draw and seeds 1 to 12, 319 windows of release 1.2's and of release 1.3's GDS have been judged and passed, and 175 never (runs/release.rst, runs/eco3.rst).
- The fakeram macros are empty cells in the GDS, and the GDS carries the time it was written, so each build has another SHA-256.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model self-test, sign-off's lock, design, bench, mutant and coverage checks, the flow through detailed routing with its routed checks, `signoff run --early`, the floorplan and scan checks, equivalence, scan shift and the four-state reset check; then for ECO 1 its bench, stages, routed checks, equivalence and fence X check, for ECO 2 its stages, routed checks, equivalence and the cut and used spare copies, and for ECO 3 its bench (which holds ECO 1's cases with release 1.3's checks), stages, routed checks, equivalence and the APB sweep on its final netlist. An own check that fails passes CI only where `signoff/pending` lists it. On a clean clone of 3d82eed with an empty HOME and nothing else running, `bash .ci/run` passed in 27 min 3 s (2d8e7d0: 27 min 22 s) and rebuilt the final DEFs of releases 1.0 to 1.2 and ECO 2's SPEF byte for byte, and ECO 3's final DEF (86fec903...) and SPEF (db339d3d...) as the working build's; earlier CI times are in runs/release.rst.

| Command | Does |
|---|---|
| `make flow`, `make flow-routed-check` | synthesis to placement, then clock trees, routing and the final stages in `build/flow` |
| `make check`, `make early` | the release's own checks; `signoff run --early` on the placed DEF |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, chain and BIST descriptions |
| `make eco1`, `make eco2`, `make eco3` | each ECO on the previous one's final database, to GDS, in `build/eco1`, `build/eco2`, `build/eco3` |
| `make eco3-checks`, `make eco3-paths` | every own check on ECO 3; slack at the fix before and after |
| `make signoff` | release 1.3: the flow, the three ECOs, the whole run of `signoff/ptw_eco3.toml`, every own check |
| `make cases`, `make model` | the cases from the reference model; the Murphi protocol models (outside CI) |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder. The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout, Python 3 and the tools named in `tools/README.rst`, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL (top `ptw_top`), testbench, reference model and case generator, frozen at release 1.0 |
| `eco/` | each ECO's patches, design file and stages |
| `formal/` | Murphi models of invalidation, merge and response ordering |
| `constraints/`, `flow/` | SDC by mode; layout stages, settings and hand-off rules |
| `tools/` | everything that names the tools, with their versions |
| `scripts/`, `tests/gate/` | own checks and utilities; gate-level benches |
| `handoff/` | the committed LEF and Liberty models of each release |
| `signoff/` | sign-off configurations, locked limits, feed points, pending list |
| `doc/`, `runs/` | specification and notes; run table, run records, picture, SHA-256 lists |

The figures above come from run 24 on commit c93cd85 and its checks; the commits after 3d82eed change only the README and `runs/`.
