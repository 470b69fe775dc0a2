# Kilikiti-PTW

Kilikiti-PTW is the guest hashed-page-table walker of one four-core cluster. A core sends a guest virtual address, a partition ID and a page size, and gets back the 40-bit host real page, attributes and a fault code. The walker folds the virtual page into a primary and a secondary group of the partition's hashed table, translates every guest real address through the host's four-level radix tables, and keeps three caches (groups, host translations, host directory entries) and 13 walk contexts. It is one flat block on ASAP7 at 1.175 GHz, with 26 SRAM macros, sixteen scan chains, March C- BIST and a JTAG TAP.

![Routed layout](runs/layout.png)

The picture shows the routed layout: group data macros along the north edge, host translation and walk cache macros along the south, core ports on the west edge and the AXI and invalidation ports on the east, with the M7 to M9 power straps and the clock tree.

## Targets and results

The design is **not signed off**. Layout figures come from `make flow-routed-check` on commit af508f2 (run 15; RTL frozen at a0f04f6, `NUM_CONTEXTS` = 13), which adds the scan reorder after the clock tree, the repeater at each macro clock tap and the large macros' 10.8 um M6 straps (runs/closure.rst). No whole sign-off run has been made on run 15. The last whole run, on run 13, ended SIGNOFF FAIL with 27 checks passed, drc (fixed in run 14) and record failed (runs/signoff_final.rst). On run 14, sign-off's slack tables and the flow's own timing agree within 0.4 ps at the worst endpoints (runs/timing_correlation.rst). Timing is at SS with 5% OCV and 25 ps setup uncertainty, and hold at FF with 8 ps, on the extracted routed layout with propagated clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 80,000 cells | 84,156 synthesized cells (89,385 at 16 contexts) | `make flow-synth` |
| Throughput, all hits | at most 2 cycles a translation | 2.00 | bench `test=hit` |
| Hit latency | at most 10 cycles | 9 (primary 8, secondary 9) | bench `test=hit` |
| Setup at SS, func, capture, mbist | closed | +25.6 ps routed in func, +37.6 in capture, +34.9 in mbist (TNS 0), run 15; sign-off +8.5 ps on run 14 | `make flow-routed-check` |
| Setup at SS, shift | closed | +3,811.6 ps routed, run 15 | `make flow-routed-check` |
| Hold at FF, every mode | closed | +8.95 ps routed (shift +12.1 ps), run 15; sign-off +9.8 ps on run 14 | `make flow-routed-check` |
| Router DRC, sign-off drc | none | 0 router violations, run 15; drc passes on run 14, not run on run 15 | `make flow-routed-check`, `signoff run --only drc` |
| SLVT share | at most 32% | 13.5% of final cells, run 15 | `make slvt-share` |
| Starting utilization | 66% | 67.9% placed, 69.4% final (cells, taps and macros over the core), run 15 | `make flow-check`, `make utilization` |
| Outline | 1.4:1, east-west, fixed at RTL freeze | core 247.968 x 177.120 um, die 252.288 x 181.440 um (45,775 um2) | `make flow-check` |
| Scan chains | 16, within 1%, lockup where clocks change | 1,167 to 1,168 flops (0.09%), one lockup latch, run 15 | `make scan-shift` |
| March C- on 26 macros, APB and TAP | passes on the final netlist | passes in four states from X through both paths | `make bist-gate` |
| Static IR drop | at most 2.4% per rail at the heavier workload's power | 2.31% VDD, 2.37% VSS on the walk storm (144.9 mW; BIST 139.1 mW, 2.30/2.36%), hot spot at the south-east walk cache, run 14; not measured on run 15 | `signoff run --only power,ir` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (runs/mutants.rst, bench of 46a76cf) | `make mutants` |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.73% of branches | `make coverage` |
| Equivalence | final netlist equal to the RTL | EQUIVALENT (scan_en held at 0) | `make equivalence` |

## What is closed and what is open

Closed:

- the specification, interface, integration notes, design-review table and protocol models in `doc/`;
- the RTL, frozen at commit a0f04f6: every unit at full size, with the protocol models' late-merge rule; the testbench's nine runs pass, from a zero start and from random and all-ones starts;
- coverage, the mutant bars, the reference model and its self-test, and a bench case for every Murphi counterexample;
- the flow to GDS: floorplan, pins, grid, scan, clock trees, routing with no router violation, fill, a routed ECO stage, extraction and timing in every mode at SS and FF, the GDS merge and the hand-off views (`make handoff`, built from run 15, with the LEF and Liberty models committed in `handoff/` under sign-off's rebuilt check);
- the own checks: floorplan and outline, chains and scan shift, an at-speed scan capture with SDF at SS and FF (runs/scan_capture.rst), four-state reset, BIST on the final netlist through APB and the TAP, SLVT share, utilization, clock-pin slew, the bump feed points and the Liberty models against flat timing;
- the integration and test notes (`doc/integration.rst`, `doc/test.rst`) with tables generated from the layout (`make integration-tables`).

Open (`signoff/pending` lists each miss that a check reports):

- no whole sign-off run on run 15, with or without `--record`, and no `--release` run: release 1.0 has not been made (`ptw:record`);
- clock-pin slew inside the tree: 3 tree pins over 60 ps at TT, worst 62.4 ps (8 pins and 83.9 ps on run 14), while every register and macro clock pin is at most 42.7 ps (`final_clock_slew`);
- 22 tracks of overflow after global route, after three attempts (`routed_overflow`); detailed routing ends clean;
- the Liberty models leave out the `set_max_delay` bounds of scan_in, scan_out, rst_n, presetn and trst_n, so 66 arcs a corner differ from flat timing (`final_liberty`, runs/handoff.rst);
- `make signoff` has not been run on run 15; of its own checks, BIST through APB and the TAP and the scan capture with SDF at SS and FF pass on run 15, the Liberty check ran on run 14 only;
- the IR drop margin on VSS: 0.03 points on run 14, not measured on run 15; a denser M7 grid gave 0.08 points but doubled the overflow and was not taken (runs/ir_drop.rst); sign-off charges each macro its Liberty power on top of the specification's macro power;
- the flow's extraction has no via resistance, so at single endpoints it reads up to 14 ps more hold slack than sign-off (runs/timing_correlation.rst);
- the plan's macro clock lead (review row R10): the macros' clocks arrive between 40 ps late and 26 ps early against the register mean at FF on run 13, not 50 ps early; hold at every macro input is met;
- one surviving control mutant (`mark_result` in a context), for which no input that changes an output has been found (runs/mutants.rst);
- the fakeram macros have no layout in the kit, so the GDS holds them as empty cells.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model self-test, `signoff run --only lock,design,bench`, the mutant and coverage checks, the flow from synthesis through detailed routing and the ECO stage, the routed checks (router DRC, slack in every mode and corner, overflow, unrouted nets), `signoff run --early` on the placed DEF, the floorplan and scan check, the equivalence proof of the final netlist against the RTL, and the scan shift and four-state reset checks on the final netlist. An own check that fails passes CI only where `signoff/pending` lists its key.

| Command | Does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | the sign-off command's bench, mutant and coverage checks |
| `make flow` | synthesis to detailed placement in `build/flow`, timing per mode, the picture |
| `make flow-routed-check` | clock trees, routing, fill, ECO and final stages, with the routed checks |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | floorplan rules, routed checks, equivalence, scan shift, reset X check |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, chain and BIST descriptions |
| `make signoff` | the whole flow to GDS, the whole sign-off run, then every own check |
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
| `tests/gate/` | gate-level scan shift, reset X check and BIST benches |
| `signoff/` | sign-off configuration, locked limits, feed points, pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs, run records, layout picture |
