# Bokaro-RFC

Bokaro-RFC is a recursive-flow-classification engine with incremental rule update, one per-port slice of a router DPU between the header parser and the action stage. Each core clock cycle it takes a 48-bit key (IPv4 destination and 16-bit VRF) with a 16-bit tag and returns the lowest-indexed matching rule of up to 64 range rules, six cycles later. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue, and every lookup sees the rule set wholly before or wholly after a change.

The block is implemented flat in ASAP7 in four builds of one RTL: 893 MHz and 1 GHz on the release die (224.1 x 114.21 um), 893 MHz on a compact outline (17,960 um2), and a banked derivative at 893 MHz on the release die whose bitmap, phase-2 and phase-3 tables are built from 7-series `fakeram7_128x64` banks (21 macros where the others have 13). Each build ships as a base revision and as an ECO revision, which adds an allocator reserve (`CTRL.RESERVE`) by a functional ECO on its routed base layout. The 893 MHz base also ships as a metal-only revision that raises `irq` for failed commands on spare cells, changing only the M2 to M7 and V1 to V6 masks. Every SRAM and most holding registers are clock-gated, and every base layout carries spare-cell islands.

![Floorplan of the banked base layout](doc/layout_banked.png)

The banked base layout of run 016, with the cells coloured by unit and the spare islands as white squares: the phase-0 and phase-1 columns as released, the bitmap banks facing the update sequencer on the south edge, and the phase-2 and phase-3 banks facing each other across one channel in the east. The other builds are drawn in [doc/layout.png](doc/layout.png), [doc/layout_1g.png](doc/layout_1g.png) and [doc/layout_compact.png](doc/layout_compact.png).

## Targets and results

Setup is the worst `func` path at SS (0.63 V, 100 C), hold at FF, power at TT with the bench's workload run; the SRAM views' setup and hold checks count 55 ps (50 ps derated by 10%). Each base must beat its release 1.3 setup figure (+77.9 ps at 893 MHz, +75.4 ps at 1 GHz, +96.9 ps compact, +77.9 ps banked), hold must be positive after the 10 ps uncertainty, the class-match loop must keep +150 ps on the base revisions (+122.6 ps on the banked ECO revision), and the static drop must stay within 2% per rail. All figures are from run 016 (commit `1655dd1`, the compact builds `b62579e`).

| Configuration | Setup (ps) | Hold (ps) | Loop (ps) | Power, limit (mW) | Standard cells, limit (mW) | IR drop | Utilization | ECO cells added + resized, moved |
|---|---|---|---|---|---|---|---|---|
| `rfc_engine` | +124.0 | +12.5 | +187.7 | 41.63, 47.0 | 4.37, 6.8 | 1.38% | 48.7% | |
| `rfc_engine_eco` | +118.5 | +12.7 | +118.5 | 41.63, 47.0 | 4.37, 6.8 | 1.38% | 48.7% | 61, 0 |
| `rfc_engine_metal` | +123.6 | +12.6 | +187.7 | 41.63, 47.0 | 4.37, 6.8 | 1.38% | 48.7% | 0 cells, 40 nets |
| `rfc_engine_1g` | +98.1 | +14.3 | +169.8 | 46.84, 52.0 | 5.35, 7.4 | 1.23% | 49.7% | |
| `rfc_engine_1g_eco` | +59.7 | +7.3 | +59.7 | 46.84, 52.0 | 5.36, 7.4 | 1.23% | 49.7% | 55, 0 |
| `rfc_engine_compact` | +108.9 | +12.4 | +172.6 | 41.36, 46.5 | 4.10, 6.4 | 1.20% | 71.3% | |
| `rfc_engine_compact_eco` | +82.1 | +12.5 | +82.1 | 41.36, 46.5 | 4.10, 6.4 | 1.20% | 71.3% | 61, 0 |
| `rfc_engine_banked` | +127.5 | +12.4 | +177.6 | 47.59, 50.0 | 4.81, 6.8 | 1.38% | 49.6% | |
| `rfc_engine_banked_eco` | +127.4 | +12.4 | +177.6 (allocation term +281.6) | 47.59, 50.0 | 4.81, 6.8 | 1.38% | 49.6% | 80, 0 |

In all nine the lookup rate is one per cycle with a constant latency of 6 cycles (at most 7), the worst-case update at full load takes 11,365 to 11,408 cycles (at most 40,000), the clock slew stays within 60 ps at every clock-tree pin, DRC shows no error beyond a stock block's, and line and branch coverage are 99.4% and 99.3% (bar 90%). Power counts each macro at its Liberty view plus the specification's figure for its size, and those views charge every clock edge the same energy, so the macro share is an estimate. The ECO limits are 200 cells added or resized and 600 moved, and 40 nets for the metal-only revision.

## Sign-off and releases

`signoff` is the machine's sign-off command and the project's sign-off; only SIGNOFF PASS is signed off. Its configurations are in `signoff/`, with the specification's locked limits.

- `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of `1655dd1` rebuilt the configurations from the RTL with the SRAM check derates and gave SIGNOFF PASS for `rfc_engine`, `rfc_engine_eco`, `rfc_engine_metal`, `rfc_engine_1g`, `rfc_engine_1g_eco`, `rfc_engine_banked` and `rfc_engine_banked_eco`. The compact stream was stopped after its base (+93.1 ps, under its release 1.3 figure), and `make signoff-grade OUTLINE=compact SIGNOFF_FLAGS=--record` at `b62579e` (setup repaired to 90 ps on the compact outline) gave SIGNOFF PASS for `rfc_engine_compact` and `rfc_engine_compact_eco`. The project's own checks passed on all nine, except the scan check on both banked revisions, which stopped at a clock inverter on chain 4; with the check fixed (`7de118b`) it passed on both in the same checkout (run 016). Every build equals release 1.6's byte for byte through detailed placement and differs from the tree stage's repair on.
- **Release 1.7 is commit `9451e93`**: the sources of `7de118b` with run 016's records (`runs/signoff.csv`), run record, documents and layout pictures. `signoff run --release` on the recorded build in a checkout of that commit, three runs side by side, gave SIGNOFF PASS for all nine: `rfc_engine` (29 checks passed), `rfc_engine_eco` (30), `rfc_engine_metal` (30), `rfc_engine_1g` (29), `rfc_engine_1g_eco` (30), `rfc_engine_compact` (29), `rfc_engine_compact_eco` (30), `rfc_engine_banked` (29) and `rfc_engine_banked_eco` (30), each with its record passing. The integration notes' compact hold-gap figures were measured again on run 016's hand-off views after it (`2381feb`: up to 4.8 ps against the 4.3 ps that release 1.7's notes give from run 012's views).
- **Release 1.6 is commit `bedd0fa`**: `signoff run --release` on its rebuilt build (byte for byte the recorded one) gave SIGNOFF PASS for all nine configurations, `rfc_engine` (29 checks passed), `rfc_engine_eco` (30), `rfc_engine_banked` (29) and `rfc_engine_banked_eco` (30) with run 015's records and `rfc_engine_metal` (30), `rfc_engine_1g` (29), `rfc_engine_1g_eco` (30), `rfc_engine_compact` (29) and `rfc_engine_compact_eco` (30) beside run 016. Release 1.5 is `982b1fe`; its nine release runs gave SIGNOFF PASS (run 014). Release 1.4 is `9116342` (run 013). Releases 1.0 (`faf52d9`), 1.1 (`e21af75`), 1.2 (`b346b97`) and 1.3 (`93cfdff`) stay as released.
- `make handoff` on run 016's recorded build wrote the views of all nine configurations into `build/handoff/` (`base`, `eco`, `metal`, `1g/*`, `compact/*`, `banked/*`), with the pin order checked on every LEF and every manifest verified (`sha256sum -c`); the hand-off SDC sets `::clock_tree_built`.
- CI (`bash .ci/run`, 19 steps) passed on a clean checkout of `2128769` with an empty HOME on a machine with no other runs in 692 s (11.5 minutes, against the aim of 20), and on `9451e93` in 1,170 s with three release runs and `make handoff` running beside it.

## Status

Closed: the specification, interface, integration notes and design review (rows 1 to 54, each with its test or run); the reference model, trace cases, protocol models and the self-checking bench with an extra bench for mutants; the four builds in both revisions with spare islands, the metal-only revision, clock gates and power goals; the banked derivative with its memory-set files, wrappers and unit bench, arrangement, floorplan check and CI steps, its clock tree (541 `clk` buffers), its command crossing and its ECO revision's allocation cone rebuilt with the loop's select last; the SRAM views' setup and hold checks derated by 10% from the tree stage on and at sign-off, in every grade, outline, memory set and mode, with every configuration rebuilt and signed off on them (run 016, `make sram-checks`).

Open:

- The 1 GHz ECO revision's allocation term reads +59.7 ps, 11.6 ps under release 1.6 and 14.6 ps under its release 1.3 figure; the banked derivative's select-last rebuild of that cone does not apply to the 1 GHz synthesis (run 016). The 893 MHz and compact ECO revisions read +118.5 and +82.1 ps, 4.1 ps under release 1.6.
- On the compact outline the SRAM inputs' hold at FF is the block's worst hold path (+12.4 ps), 1.4 ps under release 1.6's figure with the undervalued check; hold at FF is +7.3 to +14.3 ps in all nine.
- The project's SRAM-input report (`make sram-checks`) runs in `func` mode only: the standalone timer, as the project's scripts load it, takes the clock gates' clock arcs as constant under `scan_en` = 1 and times no gated register or macro in shift, while sign-off's timer propagates them. Shift-mode SRAM figures come from sign-off's reports, which list the 10 to 15 worst paths of each corner, so where no SRAM input is among them only a bound is known.
- The compact views stay up to 4.8 ps optimistic for hold at `lookup_tag[0]` with a BUFx4 driver (run 016's hand-off views, `make handoff-hold-gap`), within the 5 ps that the integration notes ask for; only `func` was measured.
- The banked tree's fix is a bound on the leaf clusters (70 um) that picks the one-level shape of the row subtrees on this placement; the builder's count flips between two shapes with small changes (506 to 1,132 buffers over bounds of 40 to 80 um), so a new banked placement has to be counted again (`make tree-nets`). In run 015 it cost 13.6 ps of banked setup, 4.7 ps of hold at FF and 4.7 ps of tree-pin slew (56.9 ps against 60).
- Mutant 109 (a bank's chip enable) survives sign-off's draw on the banked configurations: no port shows it, the wrappers' unit bench catches it, and extra-bench checks that catch it in sign-off were tried but are not in this release. Mutant 31 is shown equivalent only by `make proof-push-data`.
- Bank and macro power rest on views that charge every clock edge alike, and the macro consumer list comes from reading the RTL.
- The metal change sits at its 40-net limit; the ECO and metal stages match base nets by random patterns, and the ECO stage proves its placed netlist equivalent before routing; the metal stage relies on sign-off's equivalence.
- The 893 MHz bench has no phase-0 overflow under lookups; the worst-update figure has about 30 cycles of noise; DRC runs on sampled windows; the kit has no antenna rules; IR estimates rest on ratios (0.78 measured on the banked base).
- The failing cases that need a layout (`tree-nets-fails`, `count-row-gates-fails`, `sram-checks-fails`) run outside CI; `check-eco-patch-fails` runs in `make signoff` on the banked ECO revision.
- Releases 1.0 to 1.3 were not rebuilt at their commits.
- The locked limits were not found to misstate the requirements, and `signoff/pending` lists nothing.

## Building and testing

The test command is `bash .ci/run`. It checks the tools, the model's unit tests, the generated cases and design descriptions, the bench with coverage and mutants on the base revision, the bench of the 1 GHz grade and of the ECO and metal-only patches, the patches' change against release 1.3, the flow through global placement with its constraint, macro and supply checks, equivalence of that netlist with the RTL, an early sign-off, the floorplan check, the compact outline through placement with its floorplan and spare-cell checks, and the banked bench, flow through global placement, floorplan check and wrapper unit bench. Each check that the project writes has a `-fails` target that shows it failing on a bad input; CI runs those that need no routed layout, and `make signoff` or the run records the others.

`make final` builds a base layout stage by stage, each stage saving a database and redone only when the content of its inputs changes; `make eco` builds the ECO revision on it (its patched netlist proved equivalent before routing), and `make eco-metal` the metal-only revision. `GRADE=1g`, `OUTLINE=compact` and `MEMORIES=banked` select the other builds (folders `build/rfc_engine_1g`, `build/rfc_engine_compact`, `build/rfc_engine_banked` and their `_eco` twins). `make signoff` rebuilds and signs off all nine configurations, four streams side by side with at most three sign-off runs at once, and runs the project's own checks (scan shift through every chain, four-state run, targets, clock slew at every tree pin, spare cover), the path report and the SRAM-input report (`make sram-checks`). `make handoff` writes the hand-off views. `make ir-estimate`, `make eco-room`, `make spare-map`, `make handoff-hold-gap`, `make count-row-gates`, `make tree-nets` (the tree builder's buffers by clock net and a picture of the tree), `scripts/power_report.py` and `scripts/gate_report.py` give the figures in the run records, and `make proof-push-data` proves sign-off's surviving mutant 31 equivalent.

Required tools: `signoff`; the synthesis, place-and-route, simulation and equivalence tools with their versions and steps in [tools/README.rst](tools/README.rst), where every file that names them lives; OpenROAD, OpenSTA (`sta`), KLayout, Verilator, Icarus Verilog, Python 3.11, GNU patch, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents and folders

- [doc/plan.rst](doc/plan.rst): the specification, including the 1 GHz grade, the compact outline, the spare cells and metal-only revision, power and clock gates, and the banked memories
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and resets, the same for every configuration
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off views of every configuration
- [doc/design_review.rst](doc/design_review.rst): the design review table
- [runs/README.rst](runs/README.rst): the run table and the run records

`rtl/` holds the RTL (the banked wrappers in `rtl/banked/`), `tb/` the locked testbench and SRAM models, `tests/` the model tests, trace cases, extra bench, the bank model and the wrappers' unit bench, `model/` the reference model, `formal/` the survivor proof, `eco/` and `eco_metal/` the revision patches, `constraints/` the SDC, `flow/` the layout scripts, settings and memory sets, `tools/` the tool include and scripts, `signoff/` the configurations and locked limits, `scripts/` the project's checks and reports, and `runs/` the run records.
