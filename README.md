# Kilikiti-PTW

Kilikiti-PTW is the guest hashed-page-table walker of one four-core cluster. A core sends a guest virtual address, a partition ID and a page size, and gets back the 40-bit host real page, attributes and a fault code. The walker folds the virtual page into a primary and a secondary group of the partition's hashed table, translates every guest real address through the host's four-level radix tables, and keeps three caches (groups, host translations, host directory entries) and 13 walk contexts. It is one flat block on ASAP7 at 1.175 GHz, with 26 SRAM macros, sixteen scan chains, March C- BIST and a JTAG TAP.

![Placed layout](runs/layout.png)

The picture is the placed design of run 4: group data macros along the north edge, host translation and walk cache macros along the south, core ports on the west edge and the AXI and invalidation ports on the east.

## Targets and results

Figures come from `bash .ci/run` on a clean clone of commit 88fc519 (RTL of commit ec3d836, `NUM_CONTEXTS` = 13), which gave the same layout and timing as the first runs on f9fa28a. That CI run took 23 minutes. The design is **not signed off**: it has been taken through detailed placement, and no clock tree, routing, GDS or whole sign-off run exists yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 80,000 cells | 80,979 synthesized cells (89,385 at 16 contexts) | `make flow-synth`, runs/trial_synthesis.rst |
| Throughput, all hits | at most 2 cycles a translation | 2.00 | bench `test=hit` in `make bench` |
| Hit latency | at most 10 cycles | 9 (primary 8, secondary 9) | bench `test=hit` in `make bench` |
| Setup at SS, func, capture, mbist | closed | -17.8 ps after placement, ideal clocks (target for this stage -43 ps) | `make flow`, runs/placement_first.rst |
| Setup at SS, shift | closed | +3,827 ps after placement | `make flow` |
| Hold at FF | closed | not measured (no clock tree) | |
| SLVT share | at most 32% | 8.0% of placed cells | `make flow-check` |
| Starting utilization | 66% | 67.2% after placement (cells and macros over the core) | `make flow-check` |
| Outline | 1.4:1, east-west | core 247.97 x 177.12 um | `make flow-check` |
| Scan chains | 16, within 1% | 16 chains of 1,152 to 1,153 flops (0.09%), one lockup latch | `make flow-check`, `make scan-shift` |
| March C- on 26 macros, APB and TAP | passes, also on the final netlist | passes in RTL simulation (`test=bist_apb`, `test=tap`); netlist run not made | `make bench` |
| Static IR drop | at most 2.4% at the workload's power | not measured (no routed grid) | |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `make mutants`, runs/mutants.rst |
| Equivalence | placed netlist equal to the RTL | equivalent (scan_en held at 0) | `make equivalence` |

## What is closed and what is open

Closed in this state:

- specification, interface, integration notes and the design-review table in `doc/`;
- the RTL of every unit at full size, with the testbench's nine runs passing under `signoff run --only lock,design,bench`;
- the mutant bars, the reference model and its self-test;
- the flow through detailed placement, with the floorplan, pins, grid, scan stitching and the own checks of floorplan, chains, scan shift and four-state reset on the placed netlist;
- `signoff run --early` on the placed DEF (part of CI).

Open, each with its figure where one exists (`signoff/pending` lists the own checks that still fail):

- one setup endpoint at -17.8 ps after placement (`placed_slack`);
- clock tree, routing, antennas, fill, GDS, extraction, power and IR drop, and a whole sign-off run in the four modes;
- coverage, gate-level simulation of the bench, BIST on the final netlist;
- two surviving control mutants, listed in runs/mutants.rst;
- the Murphi models' finding (doc/protocol_models.rst, first counterexample): a request that merges onto a walk after its group reads can be answered with fault 1 from reads made before the guest added the entry. The models hold the fix (a late requester makes the walk read both groups again), but the RTL does not have it yet, and the counterexamples are not yet testbench cases;
- RTL freeze is not declared, so the outline is not yet part of the limits.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model self-test, `signoff run --only lock,design,bench`, the mutant check, the flow from synthesis to detailed placement, `signoff run --early` on the placed DEF, the floorplan and scan check, the slack check, the equivalence check of the placed netlist against the RTL, the scan shift through all chains and the four-state reset check. An own check that fails passes CI only where `signoff/pending` lists its key.

| Command | Does |
|---|---|
| `make bench` | the testbench's nine runs through the sign-off command |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make flow` | synthesis to detailed placement in `build/flow`, timing per mode, the picture |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | floorplan and scan rules, placed slack, equivalence, scan shift, reset X check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi protocol models (outside CI, needs Debian's rumur) |
| `make signoff` | a whole sign-off run (not yet meaningful: no routed layout) |

A stage of the flow is redone only when the content of its inputs changes. `build/` may be a link to a cache folder; a clean checkout builds everything from committed files.

The project needs the sign-off command `signoff`, Verilator, OpenROAD, Python 3, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ptw_top` |
| `tb/` | testbench, AXI memory, macro test models, fault list |
| `model/` | reference model and case generator; `tests/cases/` holds its output |
| `formal/` | Murphi models of invalidation, merge and response ordering |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | own checks and utilities |
| `tests/gate/` | gate-level scan shift and reset X check benches |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs, run records, layout picture |
