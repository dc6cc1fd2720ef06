# Bokaro-RFC

Bokaro-RFC is a recursive-flow-classification engine with incremental rule update, one per-port slice of a router DPU between the header parser and the action stage. Each core clock cycle it takes a 48-bit key (IPv4 destination and 16-bit VRF) with a 16-bit tag and returns the lowest-indexed matching rule of up to 64 range rules, six cycles later. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue, and every lookup sees the rule set wholly before or wholly after a change.

The block is implemented flat in ASAP7 in four builds of one RTL: 893 MHz and 1 GHz on the release die (224.1 x 114.21 um), 893 MHz on a compact outline (17,960 um2), and a banked derivative at 893 MHz on the release die whose bitmap, phase-2 and phase-3 tables are built from 7-series `fakeram7_128x64` banks (21 macros where the others have 13). Each build ships as a base revision and as an ECO revision, which adds an allocator reserve (`CTRL.RESERVE`) by a functional ECO on its routed base layout. The 893 MHz base also ships as a metal-only revision that raises `irq` for failed commands on spare cells, changing only the M2 to M7 and V1 to V6 masks. Every SRAM and most holding registers are clock-gated, and every base layout carries spare-cell islands.

![Floorplan of the banked base layout](doc/layout_banked.png)

The banked base layout of run 015, with the cells coloured by unit and the spare islands as white squares: the phase-0 and phase-1 columns as released, the bitmap banks facing the update sequencer on the south edge, and the phase-2 and phase-3 banks facing each other across one channel in the east. The other builds are drawn in [doc/layout.png](doc/layout.png), [doc/layout_1g.png](doc/layout_1g.png) and [doc/layout_compact.png](doc/layout_compact.png).

## Targets and results

Setup is the worst `func` path at SS (0.63 V, 100 C), hold at FF, power at TT with the bench's workload run. Each base must beat its release 1.3 setup figure (+77.9 ps at 893 MHz, +75.4 ps at 1 GHz, +96.9 ps compact, +77.9 ps banked), hold must be positive after the 10 ps uncertainty, the class-match loop must keep +150 ps on the base revisions (+122.6 ps on the banked ECO revision), and the static drop must stay within 2% per rail. The seven released configurations rebuild byte for byte, so their figures are those of runs 012 and 013, which runs 014 and 015 gave again; the banked figures are from run 015 (commit `c8ea2bd`).

| Configuration | Setup (ps) | Hold (ps) | Loop (ps) | Power, limit (mW) | Standard cells, limit (mW) | IR drop | Utilization | ECO cells added + resized, moved |
|---|---|---|---|---|---|---|---|---|
| `rfc_engine` | +125.7 | +10.9 | +187.7 | 41.62, 47.0 | 4.36, 6.8 | 1.38% | 48.5% | |
| `rfc_engine_eco` | +122.6 | +10.9 | +122.6 | 41.62, 47.0 | 4.36, 6.8 | 1.38% | 48.6% | 61, 0 |
| `rfc_engine_metal` | +125.7 | +11.0 | +187.6 | 41.62, 47.0 | 4.36, 6.8 | 1.38% | 48.5% | 0 cells, 40 nets |
| `rfc_engine_1g` | +94.9 | +9.4 | +165.5 | 46.86, 52.0 | 5.37, 7.4 | 1.23% | 49.8% | |
| `rfc_engine_1g_eco` | +71.3 | +4.4 | +71.3 | 46.86, 52.0 | 5.37, 7.4 | 1.23% | 49.8% | 55, 0 |
| `rfc_engine_compact` | +112.9 | +13.2 | +184.3 | 41.37, 46.5 | 4.11, 6.4 | 1.20% | 71.0% | |
| `rfc_engine_compact_eco` | +86.2 | +13.2 | +86.2 | 41.37, 46.5 | 4.11, 6.4 | 1.20% | 71.0% | 61, 0 |
| `rfc_engine_banked` | +91.1 | +11.0 | +182.7 | 47.55, 50.0 | 4.77, 6.8 | 1.38% | 49.5% | |
| `rfc_engine_banked_eco` | +91.1 | +10.2 | +182.8 (allocation term +271.1) | 47.55, 50.0 | 4.77, 6.8 | 1.38% | 49.5% | 80, 0 |

In all nine the lookup rate is one per cycle with a constant latency of 6 cycles (at most 7), the worst-case update at full load takes 11,365 to 11,408 cycles (at most 40,000), the clock slew stays within 60 ps at every clock-tree pin, DRC shows no error beyond a stock block's, and line and branch coverage are 99.4% and 99.3% (bar 90%). Power counts each macro at its Liberty view plus the specification's figure for its size, and those views charge every clock edge the same energy, so the macro share is an estimate. The ECO limits are 200 cells added or resized and 600 moved, and 40 nets for the metal-only revision.

## Sign-off and releases

`signoff` is the machine's sign-off command and the project's sign-off; only SIGNOFF PASS is signed off. Its configurations are in `signoff/`, with the specification's locked limits.

- `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of `c8ea2bd` rebuilt all nine configurations from the RTL and gave SIGNOFF PASS for each, with the project's own checks passing on each but for one bad-input case on the 1 GHz ECO revision, whose broken netlist did not reach the compare tree; that case now runs on the banked ECO revision only (run 015). The seven released configurations' synthesized netlists, final netlists and final DEFs equal release 1.5's byte for byte; the banked base and ECO revision are new layouts from the tree stage on.
- **Release 1.6 is commit `bedd0fa`.** It holds the sources of `c8ea2bd` (with the compare-tree bad-input case of `6f8e6a7`, which changes no build) with the records of run 015 (`runs/signoff.csv`), the run records, documents and pictures. `signoff run --release` on the recorded build with those sources and records gave SIGNOFF PASS for `rfc_engine_banked` (29 checks passed), SIGNOFF PASS for `rfc_engine_banked_eco` (30 checks passed), SIGNOFF PASS for `rfc_engine` (29 checks passed), SIGNOFF PASS for `rfc_engine_eco` (30 checks passed). The release runs of `rfc_engine_metal`, `rfc_engine_1g`, `rfc_engine_1g_eco`, `rfc_engine_compact` and `rfc_engine_compact_eco` did not fit in this session and are open; their layouts equal release 1.5's byte for byte, whose release runs passed. Release 1.5 is `982b1fe`; its nine release runs gave SIGNOFF PASS (run 014). Release 1.4 is `9116342` (run 013). Releases 1.0 (`faf52d9`), 1.1 (`e21af75`), 1.2 (`b346b97`) and 1.3 (`93cfdff`) stay as released.
- `make handoff` on the same build wrote the views of all nine configurations into `build/handoff/` (`base`, `eco`, `metal`, `1g/*`, `compact/*`, `banked/*`), with the pin order checked on every LEF and every manifest verified.
- CI (`bash .ci/run`, 19 steps) passed on a clean checkout of `787474b` on a machine with no other runs in 1,460 s (24.3 minutes, against the aim of 20; step times in run 015).

## Status

Closed: the specification, interface, integration notes and design review (rows 1 to 54, each with its test or run); the reference model, trace cases, protocol models and the self-checking bench with an extra bench for mutants; the four builds in both revisions with spare islands, the metal-only revision, clock gates and power goals; the banked derivative with its memory-set files, wrappers and unit bench, arrangement, floorplan check and CI steps, its clock tree traced and rebuilt (541 `clk` buffers, latency 212.0 ps against the release's 212.3 ps), its command crossing repaired on the base (+189.3 ps) and its ECO revision's allocation cone rebuilt with the loop's select last (loop +182.8 ps, no repair); hand-off views of all nine.

Open:

- The banked tree's fix is a bound on the leaf clusters (70 um) that picks the one-level shape of the row subtrees on this placement; the builder's count flips between two shapes with small changes (506 to 1,132 buffers over bounds of 40 to 80 um), so a new banked placement has to be counted again (`make tree-nets`). Its cost: banked setup 13.6 ps lower (+91.1 ps), hold at FF 4.7 ps lower (+7.7 ps at a scan input in `func`), worst tree-pin slew 56.9 ps against 60 (run 015).
- Mutant 109 (a bank's chip enable) survives sign-off's draw on the banked configurations: no port shows it, the wrappers' unit bench catches it, and extra-bench checks that catch it in sign-off were tried but are not in this release. Mutant 31 is shown equivalent only by `make proof-push-data`.
- Hold at FF keeps 4.4 to 13.2 ps; the 1 GHz and compact ECO revisions read 3.0 and 10.6 ps less setup than in release 1.3.
- Bank and macro power rest on views that charge every clock edge alike, and the macro consumer list comes from reading the RTL.
- The compact views stay up to 4.3 ps optimistic for hold at `lookup_tag[0]` with a BUFx4 driver, within the 5 ps that the integration notes ask for; only `func` was measured.
- The metal change sits at its 40-net limit; the ECO and metal stages match base nets by random patterns, and the ECO stage proves its placed netlist equivalent before routing; the metal stage relies on sign-off's equivalence.
- The 893 MHz bench has no phase-0 overflow under lookups; the worst-update figure has about 30 cycles of noise; DRC runs on sampled windows; the kit has no antenna rules; IR estimates rest on ratios (0.78 measured on the banked base).
- The new measurements' failing cases (`tree-nets-fails`, `count-row-gates-fails`) need a layout and run outside CI; `check-eco-patch-fails` runs in `make signoff` on the banked ECO revision.
- Five release runs of release 1.6 did not fit in this session and are to be run first in the next: `rfc_engine_metal`, `rfc_engine_1g`, `rfc_engine_1g_eco`, `rfc_engine_compact`, `rfc_engine_compact_eco`.
- CI takes 24.3 minutes on a quiet machine, over the 20 minutes aimed at (run 015).
- Releases 1.0 to 1.3 were not rebuilt at their commits in this session.
- The locked limits were not found to misstate the requirements, and `signoff/pending` lists nothing.

## Building and testing

The test command is `bash .ci/run`. It checks the tools, the model's unit tests, the generated cases and design descriptions, the bench with coverage and mutants on the base revision, the bench of the 1 GHz grade and of the ECO and metal-only patches, the patches' change against release 1.3, the flow through global placement with its constraint, macro and supply checks, equivalence of that netlist with the RTL, an early sign-off, the floorplan check, the compact outline through placement with its floorplan and spare-cell checks, and the banked bench, flow through global placement, floorplan check and wrapper unit bench. Each check that the project writes has a `-fails` target that shows it failing on a bad input; CI runs those that need no routed layout, and `make signoff` or the run records the others.

`make final` builds a base layout stage by stage, each stage saving a database and redone only when the content of its inputs changes; `make eco` builds the ECO revision on it (its patched netlist proved equivalent before routing), and `make eco-metal` the metal-only revision. `GRADE=1g`, `OUTLINE=compact` and `MEMORIES=banked` select the other builds (folders `build/rfc_engine_1g`, `build/rfc_engine_compact`, `build/rfc_engine_banked` and their `_eco` twins). `make signoff` rebuilds and signs off all nine configurations, four streams side by side with at most three sign-off runs at once, and runs the project's own checks (scan shift through every chain, four-state run, targets, clock slew at every tree pin, spare cover) and the path report. `make handoff` writes the hand-off views. `make ir-estimate`, `make eco-room`, `make spare-map`, `make handoff-hold-gap`, `make count-row-gates`, `make tree-nets` (the tree builder's buffers by clock net and a picture of the tree), `scripts/power_report.py` and `scripts/gate_report.py` give the figures in the run records, and `make proof-push-data` proves sign-off's surviving mutant 31 equivalent.

Required tools: `signoff`; the synthesis, place-and-route, simulation and equivalence tools with their versions and steps in [tools/README.rst](tools/README.rst), where every file that names them lives; OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3.11, GNU patch, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents and folders

- [doc/plan.rst](doc/plan.rst): the specification, including the 1 GHz grade, the compact outline, the spare cells and metal-only revision, power and clock gates, and the banked memories
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and resets, the same for every configuration
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off views of every configuration
- [doc/design_review.rst](doc/design_review.rst): the design review table
- [runs/README.rst](runs/README.rst): the run table and the run records

`rtl/` holds the RTL (the banked wrappers in `rtl/banked/`), `tb/` the locked testbench and SRAM models, `tests/` the model tests, trace cases, extra bench, the bank model and the wrappers' unit bench, `model/` the reference model, `formal/` the survivor proof, `eco/` and `eco_metal/` the revision patches, `constraints/` the SDC, `flow/` the layout scripts, settings and memory sets, `tools/` the tool include and scripts, `signoff/` the configurations and locked limits, `scripts/` the project's checks and reports, and `runs/` the run records.
