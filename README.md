# Kilikiti-PTW

Kilikiti-PTW is the guest hashed-page-table walker of one four-core cluster. A core sends a guest virtual address, a partition ID and a page size, and gets back the 40-bit host real page, attributes and a fault code. The walker folds the virtual page into a primary and a secondary group of the partition's hashed table, translates every guest real address through the host's four-level radix tables, and keeps three caches (groups, host translations, host directory entries) and 13 walk contexts. It is one flat block on ASAP7 at 1.175 GHz, with 26 SRAM macros, sixteen scan chains, March C- BIST and a JTAG TAP.

Release 1.2 is the signed-off block: release 1.1's layout with 74 groups of spare cells added as a second ECO on it (ECO 2), for later metal-only fixes, signed off from a clean checkout in run 23. Release 1.1 (release 1.0's layout with a fence for each core port, ECO 1) and release 1.0 (and 1.0.1, which changes only the sign-off settings) stay as released: `make signoff-1.1` repeats release 1.1 and `make signoff-1.0` release 1.0.

![Routed layout](runs/layout.png)

The picture shows the routed layout: group data macros along the north edge, host translation and walk cache macros along the south, core ports on the west edge and the AXI and invalidation ports on the east, with the M7 to M9 power straps and the clock tree.

## Release 1.2: ECO 2, spare cells

Release 1.1 has no spare cells, so any later fix would change the base layers. ECO 2 adds 74 groups of fourteen RVT cells (two inverters, a BUFx4, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, two SDFHx1 and a tie-low and a tie-high cell) in free sites of the release 1.1 layout, with no change of function (Kilikiti-PTW specification, section Spare cells). One group sits nearest the APB read-data and ready logic, where the planned release 1.3 fix of the first APB read after `presetn` maps onto five of its cells; the others sit one in each 20 um tile that rows cover to 40%. Every spare input is tied within its group, the spare flops' clocks join their nearest ungated leaf nets, and the flops are on no chain; the scan checks exempt them by those connections, not by name. `make eco2` runs the ECO from ECO 1's final database as stages with ECO 1's names, and from ECO 2 on the stages' timing and the hand-off SPEF and Liberty come from an extraction with the kit's via resistances (runs/eco2.rst, `tools/README.rst`).

Run 22 is `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10` on commit 32bb42e: the whole run of `signoff/ptw_eco2.toml`, which includes the locked limits and freezes logic, placement, pins, pin order, outline and clock tree against release 1.1's final DEF with `spare*` as the one exception, then every own check on the ECO's netlist and layout. It took 69 min 14 s. Its lines:

```
SIGNOFF PASS ptw_eco2: 30 passed; not applicable: antenna, levels, faults, record
WHOLE RUN PASS
OWN CHECKS PASS
```

1,036 cells were added and none moved, removed or resized; 774 nets were routed again; the final DEF is 848f49a3..., and the LEF is byte for byte release 1.1's. Its figures are in `runs/signoff.csv` under `ptw_eco2`. `signoff run signoff/ptw_eco2.toml --only timing` on the first ECO 2 layout, before any whole run, passed all eight timing checks.

Release 1.2 is commit 1616f1d. Run 23 built it from a clean clone with an empty build folder and an empty HOME, started at the beginning of a session, in one target, `make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`: the release 1.0 flow to its final database, ECO 1's stages, ECO 2's stages, extraction and views, the whole run of `signoff/ptw_eco2.toml` with `--release`, then every own check on ECO 2's netlist and layout. Nothing else ran beside it. It took 77 min 32 s: flow, ECO 1 and ECO 2 7 min 42 s, whole run 59 min 22 s, own checks 10 min 28 s (runs/release.rst, section Release 1.2). Its verdict lines:

```
SIGNOFF PASS ptw_eco2: 31 passed; not applicable: antenna, levels, faults
WHOLE RUN PASS
OWN CHECKS PASS
```

The record check found all 20 figures equal to run 22's `ptw_eco2` rows in `runs/signoff.csv`, and `report.json` reads `release` true with nothing in `not_run`. The final DEF is run 22's (848f49a3...) and ECO 1's under it run 20's (719ed634...); 15 of the 16 hand-off files in `build/eco2/handoff` are byte for byte those of the working build, whose views were last rebuilt after run 22 at commit 736913e, once the SPEF's date line was cleared; the GDS differs only in its header dates (`runs/gds_same_but_dates.py`: 18,364,728 records, 313 dated headers left out). Between 1616f1d and the commit that adds this section, only the README and `runs/` changed.

SHA-256 of release 1.2's hand-off views from run 23 (all 16 files in `runs/release_1.2_sha256.txt`, written by `runs/release_sums.sh`):

| File | SHA-256 |
|---|---|
| `ptw_top.gds` | 52c66ee7982867ee345ac1ec61ff7a9e4ce10f416021ceac537b8ab1fdefb198 |
| `ptw_top.v` (final netlist) | 52ee09bc2503a9c20ac5bf735f30772ba541e59092643824410758ab7d9fef74 |
| `ptw_top.lef` | 8ffb0de6a8f1a74f93511d23ac39cc57fb5f9234ab2af695894fcdbdac0adc17 |
| `ptw_top_SS.lib` | 7de5087b822e5fd5ad25a439c066504746f3205c1d18c21aae2c9ea8480d2296 |
| `ptw_top_TT.lib` | 76aa5b805890128d4d266d83fdffb939191a0033fa3ce230d1eb4f72be0df867 |
| `ptw_top_FF.lib` | 888a6e1c177757e64f7f141591d2be99dc0f752a4e7901ab5468b104c54cc32d |
| `ptw_top_SS.spef`, `ptw_top_TT.spef`, `ptw_top_FF.spef` | 27d1b3fbac215df5cb29432283437ed8f2bc6f6f02f1f41658637d184f2407ad |

The three SPEF files are one file, since the kit has one set of extraction rules and the extraction stage clears the date line. The LEF is release 1.0's. The committed copies of the LEF and the three Liberty models in `handoff/eco2` are byte for byte run 23's; the GDS, netlist and SPEF are built, not committed.

## Release 1.1: ECO 1, the core port fence

A cluster whose core failed test can be sold with that core turned off, while the dead core's wires hold garbage or X. PORT_FENCE (APB 0x018) fences core ports one by one: a fenced port holds `req_ready` at 0 and never takes a request (Kilikiti-PTW interface, section Port fence). ID reads 0x50540002 and the IDCODE 0x2A7EC0D3. The frozen RTL, bench and model stay as released; their changes are patches in `eco/`, which make applies to a copy under `build/eco1`. `make eco1` runs the ECO on the release's final database: synthesis of the patched RTL with the release's script, the changed points from an equivalence run of the two netlists (15, the four `req_ready` outputs among them, no payload register), their cones copied in with eight new scan flops, dead gates removed, new cells placed with every start cell locked, routing, fill, a repair stage that leaves every start cell and start net alone, and the final database, timing, GDS and views (runs/eco1.rst).

Run 20 is `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10` on commit e1d60af: the whole run of `signoff/ptw_eco1.toml`, which includes the locked limits and freezes pins, pin order, outline, placement and clock tree against the release's final DEF, then every own check on the ECO's netlist and layout. Its lines:

```
SIGNOFF PASS ptw_eco1: 30 passed; not applicable: antenna, levels, faults, record
WHOLE RUN PASS
OWN CHECKS PASS
```

201 cells were added and 63 removed, no start cell moved, 621 nets were routed again, and the LEF is byte for byte the release's. Its figures are in `runs/signoff.csv` under `ptw_eco1`. `eco/tb_mutants.patch`, sharper bench checks for the survivors of a second mutant draw (runs/mutants_seed2.rst), came after run 20 and changes none of its figures or its layout.

Release 1.1 is commit 1194239. Run 21 built it from a clean clone with an empty build folder and an empty HOME, started at the beginning of a session, in one target, `make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`: the release 1.0 flow to its final database, the ECO stages and views, the whole run of `signoff/ptw_eco1.toml` with `--release`, then every own check on the ECO's netlist and layout. Nothing else ran beside it. It took 86 min 54 s: flow and ECO 7 min 10 s, whole run 69 min 6 s, own checks 10 min 38 s (runs/release.rst, section Release 1.1). Its verdict lines:

```
SIGNOFF PASS ptw_eco1: 31 passed; not applicable: antenna, levels, faults
WHOLE RUN PASS
OWN CHECKS PASS
```

The record check found all 22 figures equal to run 20's rows in `runs/signoff.csv`, and `report.json` reads `release` true with nothing in `not_run`. The final DEF is run 20's (719ed634...), and 15 of the 16 hand-off files in `build/eco1/handoff` are byte for byte run 20's; the GDS differs only in its header dates (`runs/gds_same_but_dates.py`). Between 1194239 and the commit that adds this section, only the README and `runs/` changed.

SHA-256 of release 1.1's hand-off views from run 21 (all 16 files in `runs/release_1.1_sha256.txt`, written by `runs/release_sums.sh`):

| File | SHA-256 |
|---|---|
| `ptw_top.gds` | 523f7640049672be3638fa1fdbc371081b200a02d2f5d5b428fc4df4c5989c0d |
| `ptw_top.v` (final netlist) | 0af971ebddf22a88190e519215823d80f4e6f123ac34ea391cc608cd3ffbe679 |
| `ptw_top.lef` | 8ffb0de6a8f1a74f93511d23ac39cc57fb5f9234ab2af695894fcdbdac0adc17 |
| `ptw_top_SS.lib` | fd57fb14cfdddb775716a7eb0c091c19c00595501b9c59e4e93cde28f37f764f |
| `ptw_top_TT.lib` | 34af700880606922146215ce755ee48f96892ef2ba706ae49789bbbcc9cec3e5 |
| `ptw_top_FF.lib` | b348c705fb1fab82e636b34aea09139dff07910bc7ac45d5f9e8bb51c2936026 |
| `ptw_top_SS.spef` | 983fac576d373885afa8320b772ea8e47a07b693b7d17a477183d7e3069cfaea |
| `ptw_top_TT.spef` | 975cb16771cf1300f59daaf48896c50036b590934fa48212c88e8ef00615f8c9 |
| `ptw_top_FF.spef` | 18a381616c724c135643a153da4fc9da1699042c4a3544d3496e3bdf672dd504 |

The LEF is release 1.0's. The committed copies of the LEF and the three Liberty models in `handoff/eco1`, beside release 1.0's in `handoff/`, are byte for byte run 21's; the GDS, netlist and SPEF are built, not committed.

## Release 1.0.1

Release 1.0.1 is commit 8b1c835. It changes no design file: the layout and every hand-off view are release 1.0's. A clean-checkout `make signoff SIGNOFF_ARGS=--release` of release 1.0 on a second 15-core machine had ended SIGNOFF FAIL, because the whole run's timing audits, one a mode at SS and each in one thread, ran past their 60 min time-out (patience 3); in run 18 they had taken 52 to 58 min. Release 1.0.1 sets `patience = 8` in `signoff/ptw.toml` (a 160 min time-out; no bar depends on it), and `make signoff` now prints the whole run's verdict and the own checks' result apart and fails if either fails (runs/release.rst, section Release 1.0.1).

Run 19 built it from a clean clone with an empty build folder and an empty HOME: 92 min 28 s in all (flow 4 min 2 s, whole run 77 min 52 s, own checks 10 min 34 s), the slowest audit 60 min 12 s. Other work ran beside it for part of the time (runs/release.rst). Its verdict lines:

```
SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
WHOLE RUN PASS
OWN CHECKS PASS
```

The record check found all 20 figures equal to `runs/signoff.csv`. The final DEF, netlist, LEF, Liberty models and SPEF are byte for byte release 1.0's (`runs/release_sha256.txt`); the GDS (5229155b...) differs only in its header dates. Release 1.0.1's `make signoff` is `make signoff-1.0` on later commits, since `make signoff` now signs off release 1.1. On later commits `bist.json` of `make handoff` differs from the list, because it is generated from the interface, which now also describes release 1.1.

## Release 1.0

Release 1.0 is commit a2bf3be (RTL frozen at a0f04f6, `NUM_CONTEXTS` = 13). Run 18 built it from a clean clone with an empty build folder and an empty HOME, in one target, `make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`: the flow from synthesis to GDS at 8 threads, the whole sign-off run with `--release`, then every own check (runs/release.rst). It took 88 min 41 s: flow 3 min 40 s, whole run 71 min 55 s, own checks 13 min 6 s. Its verdict lines:

```
SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
OWN CHECKS PASS
```

The record check found all 20 figures equal to `runs/signoff.csv` (run 17's whole run), and `signoff/pending` is empty. The final DEF, netlist, SPEF, LEF and Liberty models are byte for byte those of run 17; the GDS differs from run 17's only in the dates of its headers (`runs/gds_same_but_dates.py`). Between a2bf3be and the commit that adds this section, only the README and `runs/` changed.

SHA-256 of the hand-off views of run 18 (all 16 files in `runs/release_sha256.txt`, written by `runs/release_sums.sh`):

| File | SHA-256 |
|---|---|
| `ptw_top.gds` | 331b0b17e3f8f047a33fed3e0e8e9e6347779528378395a2888696c8eec714de |
| `ptw_top.v` (final netlist) | c54f6a39798488b111543078640fa7b1f40a47119859cd8ba8f1f9aade95b199 |
| `ptw_top.lef` | 8ffb0de6a8f1a74f93511d23ac39cc57fb5f9234ab2af695894fcdbdac0adc17 |
| `ptw_top_SS.lib` | ca0c06141c4f159555d2e4d69f694225b039d2ad11dc681d52897c0b431fe572 |
| `ptw_top_TT.lib` | 74149a86e10be6e70f47f0e9c634bd2099c3685d4bf81dfbc3f3a9027cdfb9be |
| `ptw_top_FF.lib` | 5152e28ae1449d120e500856a9125e7de556343a10615ab387981a1ad3f86379 |
| `ptw_top_SS.spef` | 3fb880d622e37d4a893aded21b82340c598b92aae9d5b08b661819d784172cf7 |
| `ptw_top_TT.spef` | 5298ec5915cfb3176b5d17565db79fc386df91e62cde38a88743ae3e11a2b2ec |
| `ptw_top_FF.spef` | 23c4a5180eae1cc8f364108e28f5611ec0e595eb5b1b6bdf1511f2835673f5ff |

Three builds of this layout (run 17, a first release attempt on b1cb051 and run 18) gave the same sums but the GDS's, which carries the time it was written.

## Targets and results

The release 1.2 column comes from run 23, the release run on commit 1616f1d, whose sign-off figures equal those of run 22 (the ECO's whole run with `--record` on commit 32bb42e, runs/eco2.rst) and whose own checks gave run 22's figures; its flow timing is on the extraction with via resistances. The release 1.1 column comes from run 21, the release run on commit 1194239, whose figures equal run 20's, the ECO's whole run with `--record` (runs/eco1.rst); its layout is run 17's with the ECO. Figures marked run 18 come from the release run above on commit a2bf3be; its layout is run 17's (`make flow-routed-check` at 8 threads on commit 8bb2982), which adds the clock-tree sizing, the walk-cache M7 bridges and the global router's M6 setting (runs/closure_final.rst). Figures marked run 17 come from runs on that layout that the release run does not repeat. Timing is at SS with 5% OCV and 25 ps setup uncertainty, and hold at FF with 8 ps, on the extracted routed layout with propagated clocks. `bash .ci/run` on a clean clone of fb3b437 with an empty HOME passed in 24 min 59 s and rebuilt run 17's final DEF byte for byte (runs/release.rst).

| Target | Specification | Measured, release 1.0 | Release 1.1 (ECO 1), run 21 | Release 1.2 (ECO 2), run 23 | Run |
|---|---|---|---|---|---|
| Size | about 80,000 cells | 84,156 synthesized cells in the flow (sign-off counts 84,130; 89,385 at 16 contexts), run 18 | 84,239 synthesized cells of the patched RTL, as sign-off counts them | 84,239 (release 1.1's netlist) | `make flow-synth`, whole run |
| Throughput, all hits | at most 2 cycles a translation | 2.00, run 18 | 2.00, also with three ports open beside a fenced one | 2.00 | bench `test=hit` in the whole run |
| Hit latency | at most 10 cycles | 9, the worst of primary and secondary hits, run 18 (by design, primary 8 and secondary 9: the specification, section Hit pipeline) | 9 | 9 | bench `test=hit` in the whole run |
| Setup at SS, func, capture, mbist | closed | sign-off +26.3 ps in every one of them; the flow +23.2 ps routed (TNS 0), run 18 | sign-off +26.7 ps; the flow +23.2 ps | sign-off +30.6 ps; the flow +29.9 ps on the via-resistance extraction | whole run, `make flow-routed-check` |
| Setup at SS, shift | closed | sign-off +4,608.1 ps at registers, +3,815.6 ps at the `tdo` output, run 18 | sign-off +3,815.6 ps at the `tdo` output | sign-off +3,815.6 ps at `tdo` | whole run |
| Hold at FF, every mode | closed | sign-off +11.6 ps, run 18; the flow +7.2 ps in shift, +12.3 ps in the others, run 18 | sign-off +11.6 ps; the flow +12.3 ps in every mode | sign-off +11.6 ps; the flow +11.6 ps in every mode | whole run, `make flow-routed-check` |
| Router DRC, sign-off drc | none | 0 router violations, run 18; drc passes with the default draw (99 of the 494 windows) and seeds 5 to 8, run 18, and with seeds 1 to 4 on run 17's GDS, which differs from run 18's only in its dates: 297 distinct windows in all | 0 router violations; drc passes with the default draw and seeds 1 to 12 after run 21: 318 distinct windows | 0 router violations; drc passes with the default draw of run 23 and seeds 1 to 12 after it: 319 distinct windows | `make flow-routed-check`, whole run, `signoff run --only drc --seed N` |
| Global-route overflow | none | 0 tracks after global route and after the ECO, run 18 | 0 | 0 | `make flow-routed-check` |
| Clock-pin slew | under 60 ps at TT, tree built to 60 ps at SS | every pin of the clk, pclk and tck trees at most 55.1 ps at SS, 45.0 ps at TT, 41.5 ps at FF, run 18 | 55.1 ps at SS, 45.1 ps at TT, 41.6 ps at FF | 56.3 ps at SS, 47.3 ps at TT, 43.8 ps at FF | `make clock-slew` |
| SLVT share | at most 32% | 12.4% of final cells, run 18 | 12.4% | 12.2% | `make slvt-share` |
| Starting utilization | 66% | 67.9% placed, 69.5% final (cells, taps and macros over the core), run 18 | 69.5% final | 69.8% final | `make utilization` |
| Outline | 1.4:1, east-west, fixed at RTL freeze | core 247.968 x 177.120 um, die 252.288 x 181.440 um (45,775 um2), run 18 | unchanged (frozen check) | unchanged (frozen check) | floorplan check |
| Scan chains | 16, within 1%, lockup where clocks change | 1,167 to 1,168 flops (0.09%), one lockup latch, run 18 | 1,167 to 1,171 flops (0.34%), one lockup latch | 1,167 to 1,171 flops (0.34%), 148 spare flops off the chains, held by tie cells | `make scan-shift`, floorplan check |
| March C- on 26 macros, APB and TAP | passes on the final netlist | passes in four states from X through both paths, run 18 | passes in four states from X through both paths | passes in four states from X through both paths | `make bist-gate` |
| Static IR drop | at most 2.4% per rail at the heavier workload's power | 2.19% VDD, 2.02% VSS on the walk storm (145.37 mW), run 18; BIST 139.52 mW, 2.18% and 2.01%, run 17; hot spots at the south-east walk cache | 2.19% on the walk storm (145.38 mW) | 2.19% VDD, 2.03% VSS on the walk storm (145.67 mW) | whole run, `signoff run --only power,ir` |
| Liberty models | agree with flat timing | all 4,484 arcs within 5% or 5 ps at SS, TT and FF, run 18 | all 4,484 arcs within the bounds at SS, TT and FF | all 4,484 arcs within the bounds at SS, TT and FF | `make liberty-check` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20, run 18 (runs/mutants.rst) | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | whole run |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.73% of branches, run 18 | 99.87% of lines, 99.74% of branches | 99.87% of lines, 99.74% of branches | whole run |
| Equivalence | final netlist equal to the RTL | EQUIVALENT (scan_en held at 0), run 18 | final netlist EQUIVALENT to the patched RTL | final netlist EQUIVALENT to the patched RTL | `make equivalence` |

## What is closed and what is open

Closed:

- release 1.0: `make signoff` (now `make signoff-1.0`) with `--release` from a clean checkout of a2bf3be, SIGNOFF PASS with 30 checks passed and every own check passing, run 18 (runs/release.rst);
- the specification, interface, integration notes, design-review table and protocol models in `doc/`;
- the RTL, frozen at commit a0f04f6: every unit at full size, with the protocol models' late-merge rule; the testbench's nine runs pass, from a zero start and from random and all-ones starts;
- coverage, the mutant bars, the reference model and its self-test, and a bench case for every Murphi counterexample;
- the flow to GDS: floorplan, pins, grid, scan, clock trees with their sizing, routing with no overflow and no router violation, fill, a routed ECO stage, extraction and timing in every mode at SS and FF, the GDS merge and the hand-off views (`make handoff`, with the LEF and Liberty models committed in `handoff/` under sign-off's rebuilt check);
- every check of the `signoff` command, in the release run 18 and before it in run 17's whole run with `--record`, whose figures are in `runs/signoff.csv` (runs/signoff_closure.rst);
- the own checks of `make signoff`, run as that one target in run 18: the flow's routed checks, the equivalence proof, floorplan and outline, chains and scan shift, an at-speed scan capture with SDF at SS and FF, four-state reset, BIST on the final netlist through APB and the TAP, SLVT share, utilization, clock-pin slew at every corner, the bump feed points and the Liberty models against flat timing;
- review row R10 (the macro clock lead): not built as planned; hold at all 2,258 macro inputs is met with 79 hold buffers there (doc/design_review.rst);
- the integration and test notes (`doc/integration.rst`, `doc/test.rst`) with tables generated from run 17, which `make integration-tables` on run 18 left unchanged.

- release 1.0.1: the same target on a clean clone of 8b1c835 with the sign-off's patience at 8, SIGNOFF PASS, WHOLE RUN PASS and OWN CHECKS PASS, run 19 (runs/release.rst);
- release 1.1: the same target on a clean clone of 1194239, SIGNOFF PASS ptw_eco1 with 31 checks passed (record among them), WHOLE RUN PASS and OWN CHECKS PASS, run 21 (runs/release.rst);
- ECO 1 (release 1.1): the documents, the patches in `eco/`, the ECO stages on the release layout, the fence benches (`test=fence_ports`, `fence_resets`, `fence_registers`; `make fence-xcheck` in four states on the netlist) and the whole run of `signoff/ptw_eco1.toml` with every own check, run 20 (runs/eco1.rst); design review rows E1 to E3 (doc/design_review.rst).
- release 1.2: the same target on a clean clone of 1616f1d, SIGNOFF PASS ptw_eco2 with 31 checks passed (record among them), WHOLE RUN PASS and OWN CHECKS PASS, run 23 (runs/release.rst);
- ECO 2 (release 1.2): the spare-cell section of the specification, the integration and test notes, the ECO stages on the release 1.1 layout (74 groups, 1,036 cells, no start cell moved), `signoff run --only timing` on the first ECO 2 layout before the whole run, the scan checks' exemption of spare flops by their tie connections and their failure on a cut spare (`make eco2-cut-spare`; after run 23 the exemption also wants D tied and QN unloaded, and the target fails both checks on a used spare too), the two view comparisons, the leaf-net table, the 1.3 fix mapped onto the APB group, and the whole run of `signoff/ptw_eco2.toml` with `--record` and every own check, run 22 (runs/eco2.rst); design review rows S1 to S5 (doc/design_review.rst).

Open:

- an APB read whose setup phase falls in the two pclk cycles after `presetn` rises reads 0, in releases 1.0, 1.1 and 1.2; the interface states it, and no RTL fix has been made; ECO 2's APB spare group holds the planned fix, mapped on the netlist but not built or simulated (runs/eco2.rst);
- with `--seed 2`, sign-off's mutant draw was caught 20 of 30 and 15 of 20 by the bench of run 20; with `eco/tb_mutants.patch` 26 of 30 and 18 of 20, four survivors judged equivalent and three not catchable at the ports (runs/mutants_seed2.rst); the released bench, which is frozen, keeps the weaker figures;
- the scan checks hold a fenced port's inputs at known values; on a die with a dead core its payload flops can capture X in scan capture, which the tester must mask (doc/test.rst);
- the router's extraction has no via resistance, so at single endpoints it read up to 14 ps more hold slack than sign-off on run 14 (runs/timing_correlation.rst); from ECO 2 on the timing and hand-off extraction is OpenROAD's with the kit's via resistances, and on run 22 the flow and sign-off name the same worst endpoints, with the flow 0.02 ps above sign-off in hold at SS and 0.007 ps at FF, which the comparison script still fails; ECO 2's check stage and releases 1.0 and 1.1 keep the router's extraction;
- one surviving control mutant (`mark_result` in a context), for which no input that changes an output has been found (runs/mutants.rst);
- the fakeram macros have no layout in the kit, so the GDS holds them as empty cells, and sign-off charges each macro its Liberty power on top of the specification's macro power;
- on release 1.2's GDS the default drc draw of run 23 and seeds 1 to 12 after it passed (`signoff run --only drc --seed N`) and covered 319 distinct windows of 494 (`runs/drc_windows.py`), the last four seeds adding 9, 5, 4 and 3, so 175 windows of release 1.2 have not been judged by sign-off's deck (runs/release.rst);
- sign-off's drc judges 99 of the die's 494 windows a draw; on release 1.0 nine draws passed and covered 297 distinct windows, and on release 1.1's GDS thirteen draws (the default and seeds 1 to 12) passed and covered 318, the last four seeds adding 9, 5, 4 and 4, so 176 windows of release 1.1 have not been judged (runs/release.rst);
- the GDS carries the time it was written, so each build has another SHA-256 even where the layout is the same.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model self-test, `signoff run --only lock,design,bench`, the mutant and coverage checks, the flow from synthesis through detailed routing and the ECO stage, the routed checks (router DRC, slack in every mode and corner, overflow, unrouted nets), `signoff run --early` on the placed DEF, the floorplan and scan check, the equivalence proof of the final netlist against the RTL, and the scan shift and four-state reset checks on the final netlist; then ECO 1: `signoff run --only lock,design,bench` on `signoff/ptw_eco1.toml` with the patched bench, the ECO stages, their routed checks, the equivalence proof of the ECO's netlist against the patched RTL and the fence X check; then ECO 2: its stages, their routed checks, the equivalence proof of its netlist against the patched RTL, and the two scan checks on a copy with one spare flop cut from its tie net and on one with a spare flop's QN driving a spare inverter, which must both fail (the bench is ECO 1's and is not run again). An own check that fails passes CI only where `signoff/pending` lists its key. `bash .ci/run` with an empty HOME on a clean clone of 0ae9ffa, the first commit with the ECO in CI, passed in 21 min 17 s and rebuilt the release's final DEF (fc663efa...) and the ECO's (719ed634...) byte for byte. On a clean clone of e3cca0c, after the release 1.1 run, it passed in 26 min 58 s with nothing else running and rebuilt both DEFs byte for byte again. With ECO 2 in CI, a clean clone of 327945e passed in 26 min 37 s with an empty HOME and nothing heavy beside it, and rebuilt the release's and ECO 1's final DEFs byte for byte and ECO 2's as run 22's (848f49a3...). A clean clone of 9f7073d, after the SPEF date was cleared, passed in 25 min 40 s and rebuilt the three final DEFs and ECO 2's SPEF (27d1b3fb...) byte for byte. After the release 1.2 run, a clean clone of 1fe6437 passed in 23 min 48 s with an empty HOME and nothing beside it, rebuilt the three final DEFs and ECO 2's SPEF byte for byte, and printed no make warning of a target defined twice. A clean clone of 6f517e5, with the stricter spare exemption and the used-spare copy, passed in 24 min 0 s the same way, both copies failing both scan checks as they must; the commits after it change only the README.

| Command | Does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | the sign-off command's bench, mutant and coverage checks |
| `make flow` | synthesis to detailed placement in `build/flow`, timing per mode, the picture |
| `make flow-routed-check` | clock trees, routing, fill, ECO and final stages, with the routed checks |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | floorplan rules, routed checks, equivalence, scan shift, reset X check |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, chain and BIST descriptions |
| `make eco1` | ECO 1 on the release's final database in `build/eco1`, to GDS |
| `make eco1-handoff`, `make eco1-handoff-commit` | the ECO's hand-off views in `build/eco1/handoff`; the LEF and Liberty copied to `handoff/eco1` |
| `make eco1-checks` | every own check on the ECO's netlist and layout |
| `make fence-xcheck` | four-state fence check on the ECO's netlist |
| `make eco2` | ECO 2 on ECO 1's final database in `build/eco2`, to GDS |
| `make eco2-handoff`, `make eco2-handoff-commit` | ECO 2's hand-off views in `build/eco2/handoff`; the LEF and Liberty copied to `handoff/eco2` |
| `make eco2-checks` | every own check on ECO 2's netlist and layout |
| `make eco2-compare`, `make eco2-leaves` | ECO 2 built again with release 1.1's extraction in `build/eco2_rc11`, the view and slack comparisons, and the leaf nets that gained a spare flop |
| `make eco2-cut-spare` | the scan shift and floorplan checks on a copy with one spare flop's scan input cut and on one with its QN driving a spare inverter, D, SI and SE tied; both must fail |
| `make signoff` | release 1.2: the flow, ECO 1, ECO 2, the whole run of `signoff/ptw_eco2.toml`, then every own check on ECO 2 |
| `make signoff-1.1` | release 1.1 as signed off: the flow, ECO 1, the whole run of `signoff/ptw_eco1.toml`, every own check on ECO 1 |
| `make signoff-1.0` | release 1.0 as signed off: the flow, the whole run of `signoff/ptw.toml`, every own check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi protocol models (outside CI, needs Debian's rumur) |

A stage of the flow is redone only when the content of its inputs changes. `build/` may be a link to a cache folder; a clean checkout builds everything from committed files.

The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout, Python 3, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ptw_top` |
| `tb/` | testbench, AXI memory, macro test models, fault list |
| `model/` | reference model and case generator; `tests/cases/` holds its output |
| `formal/` | Murphi models of invalidation, merge and response ordering |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and their settings, hand-off rules |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | own checks and utilities |
| `tests/gate/` | gate-level scan shift, reset X check, fence X check and BIST benches |
| `eco/` | ECO 1: the RTL, bench, model and case patches, the design file of the patched copy, and the ECO's stages; ECO 2's stages |
| `handoff/` | the committed LEF and Liberty models of release 1.0, of ECO 1 in `handoff/eco1` and of ECO 2 in `handoff/eco2` |
| `signoff/` | sign-off configuration, locked limits, feed points, pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs, run records, layout picture, the release's SHA-256 list and the small scripts that made the release record's sums, GDS comparison and DRC window count |
