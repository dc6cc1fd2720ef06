# Bokaro-RFC

Bokaro-RFC is a recursive-flow-classification engine with incremental rule update. It is one per-port slice of a router DPU and sits between the header parser and the action stage. Each core clock cycle it takes a 48-bit key (IPv4 destination and 16-bit VRF) with a 16-bit tag and returns the lowest-indexed matching rule of up to 64 range rules, six cycles later. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue, and every lookup sees the rule set wholly before or wholly after a change. The block is implemented flat in ASAP7, with 13 SRAM macros, in three builds of the same RTL: 893 MHz and 1 GHz on the release die (224.1 x 114.21 um), and 893 MHz on a compact outline (187.38 x 95.85 um, 17,960 um2). Each ships in two revisions: the base revision, and the ECO revision, which adds an allocator reserve of free class IDs (`CTRL.RESERVE`) by a functional ECO on that build's routed base layout. Every base layout carries spare-cell islands, and the 893 MHz base also ships as a metal-only revision, which raises `irq` for failed commands (`STATUS.FAILED`, `CTRL.IRQ_FAIL`) on spare cells of the base layers, so that only the M2 to M7 and V1 to V6 masks change.

![Floorplan of the compact base layout](doc/layout_compact.png)

The compact base layout of run 010, 187 x 96 um, with routing, supply, fill and taps left out, the cells coloured by unit and the 32 spare islands marked as white squares. The six phase-0 tables stand alone in the north-west corner, with the key pins below them. Phase-1 tables 0 and 1 and, back to back with them, the two bitmap tables form the next columns. The class-match array (green) fills the middle and the room under the phase-0 tables, the update sequencer (magenta) and the fabric side (yellow) lie east of it, and phase-1 table 2 stands back to back with the phase-2 table, which shares a channel with the phase-3 table at the east edge. Because part of the array lies under the phase-0 tables, 48 of the 64 row clock gates clock flip-flops on both sides of the phase-1 and bitmap columns, 960 west of them and 2,188 east (run 010). The islands gather at the update sequencer, the fabric side and the allocator. The release die's layouts of run 010 are drawn in [doc/layout.png](doc/layout.png) (893 MHz) and [doc/layout_1g.png](doc/layout_1g.png) (`make layout-picture`, with `GRADE=1g` or `OUTLINE=compact`).

## Sign-off

All seven configurations are signed off. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit `1318a23` built the three builds side by side from the RTL to GDS, each its base revision with its spare islands and then its ECO revision on that base's final layout, and for the 893 MHz block the metal-only revision on the same base. It gave **SIGNOFF PASS** for each of `rfc_engine`, `rfc_engine_eco`, `rfc_engine_metal`, `rfc_engine_1g`, `rfc_engine_1g_eco`, `rfc_engine_compact` and `rfc_engine_compact_eco`, and passed the project's own checks on each (runs 010 and 011, [runs/010_spare_islands.rst](runs/010_spare_islands.rst) and [runs/011_metal_revision.rst](runs/011_metal_revision.rst)).

**Release 1.3 is commit `93cfdff`.** It holds the sources and scripts of `1318a23` with the recorded figures of runs 010 and 011, the run records and documents. `signoff run --release` on the build of that run, with the records of commit `4f4c88e`, gave SIGNOFF PASS for all seven configurations: `rfc_engine` (29 checks passed, record 20 of 20), `rfc_engine_eco` (30 passed, record 21 of 21), `rfc_engine_metal` (30 passed, record 21 of 21), `rfc_engine_1g` (29 passed, record 20 of 20), `rfc_engine_1g_eco` (30 passed, record 21 of 21), `rfc_engine_compact` (29 passed, record 20 of 20) and `rfc_engine_compact_eco` (30 passed, record 21 of 21). `make handoff` in the same checkout wrote the views of all seven into `build/handoff/base`, `build/handoff/eco`, `build/handoff/metal`, `build/handoff/1g/base`, `build/handoff/1g/eco`, `build/handoff/compact/base` and `build/handoff/compact/eco`, with the pin order checked on all seven LEF files and each manifest verified. CI (`bash .ci/run`) passed 16 of 16 steps in 20 minutes, with the release runs sharing the machine, on a clean checkout of `e0bec2e`. Releases 1.0 (`faf52d9`), 1.1 (`e21af75`) and 1.2 (`b346b97`) stay as released. Figures that rest on the typical-only SRAM Liberty (timing at the macro pins, power, IR drop) are estimates.

## Targets and results

Figures are from sign-off in runs 010 and 011. Setup is at SS, 0.63 V, 100 C; hold at FF. The run records give each figure before the islands (runs 004 to 009) and after.

| Target | Specification | 893 MHz base | 893 MHz ECO | 893 MHz metal-only | 1 GHz base | 1 GHz ECO | compact base | compact ECO |
|---|---|---|---|---|---|---|---|---|
| core clock | 1.119 ns (893 MHz) or 1.000 ns (1 GHz), 35 ps setup uncertainty | +77.9 ps func, +196.0 ps shift, TNS 0 | +76.3 ps func, +195.8 ps shift, TNS 0 | +77.6 ps func, +195.1 ps shift, TNS 0 | +75.4 ps func, +117.1 ps shift, TNS 0 | +74.3 ps func, +94.8 ps shift, TNS 0 | +96.9 ps func, +169.5 ps shift, TNS 0 | +96.8 ps func, +169.1 ps shift, TNS 0 |
| hold | 10 ps uncertainty | +12.5 ps | +8.9 ps | +12.5 ps | +17.0 ps | +17.0 ps | +14.4 ps | +14.3 ps |
| crossings | bounded to one core period | met (+196.0 ps into `clk`) | met | met | met (+117.1 ps into `clk`) | met | met (+169.5 ps into `clk`) | met |
| fabric clock, port budgets | 2.5 ns; key 450 ps in, result 560 ps out, AHB 1.25 ns, resets 30% of the period | met; port skew 5.4 ps | met | met; port skew 5.4 ps; `irq` +550.7 ps, `HRDATA[1]` +170.5 ps (router's extraction) | met; port skew 23.6 ps | met | met; port skew 8.8 ps | met |
| lookup rate, latency | one per cycle; constant, at most 7 cycles | 1.00; 6 cycles, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 |
| worst-case update at full load | at most 40,000 cycles | 11,381 cycles (workload run) | 11,408 | 11,381 | 11,365 | 11,365 | 11,381 | 11,408 |
| clock slew | 60 ps at every clock-tree pin | 46.8 ps worst tree pin | 46.8 ps | 46.8 ps | 51.2 ps | 51.2 ps | 52.5 ps | 52.5 ps |
| outline | 2:1; die 25,500 to 25,600 um2 at RTL freeze, at most 18,000 um2 compact | 224.1 x 114.21 um (25,594 um2), core 2.000:1 | frozen | frozen | same die | frozen | 187.38 x 95.85 um (17,960 um2), core 2.000:1 | frozen |
| utilization | 47% at the floorplan (release die); compact at most 73% at the end | 49.7% after the tree and repairs | 49.7% | 49.7% | 50.2% | 50.2% | 72.4% at the end | 72.4% |
| spare cells | control registers within 15 um of an island, the rest within 30 um, four `hclk` islands at the fabric side | 33 islands (4 `hclk`), worst 13.8 and 26.7 um | kept | kept, 20 cells used | 29 (4), worst 13.7 and 27.1 um | kept | 32 (4), worst 12.9 and 27.4 um | kept |
| SLVT share | at most 35% of cells | 1.0% | 1.0% | 1.0% | 3.0% | 3.0% | 1.3% | 1.3% |
| cells | about 48,000 (estimate) | 31,180 synthesized, 37,224 placed | 31,170; 37,259 | 31,206; 37,224 (the base's cells) | 31,192; 39,227 | 31,175; 39,264 | 31,180; 39,256 | 31,170; 39,292 |
| disturbance | ECO: at most 200 added or resized, 600 moved; metal-only: no cell changed, at most 40 nets routed again | | 67; 5 | 0 cells; 40 nets | | 74; 10 | | 70; 6 |
| static IR drop | at most 2% per rail | 1.83% | 1.83% | 1.83% | 1.62% | 1.62% | 1.59% | 1.59% |
| power at TT (workload) | macros 0.6 to 2.2 mW each (0.67 to 2.46 at 1 GHz), 13.8 mW in all (15.4) | 55.1 mW | 55.1 mW | 55.1 mW | 61.1 mW | 61.1 mW | 54.5 mW | 54.5 mW |
| DRC, LVS | no error beyond a stock block's | 0; clean | 0; clean | 0; clean | 0; clean | 0; clean | 0; clean | 0; clean |
| coverage; mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 |

Power by group (clock tree, registers, combinational logic, macros) is in the run records. The power row counts every macro twice over: sign-off takes each macro at the power of its Liberty view, about 2.55 mW whatever its size (33.2 mW for the 13 at 893 MHz, 37.0 mW at 1 GHz), and adds the specification's figures (13.8 mW, 15.4 mW at 1 GHz) on top. The macro group is therefore 47.0 mW of the 55.1 mW (52.4 of 61.1 mW at 1 GHz), and the static drop is taken at the same total.

## Status

Closed:

- The specification, interface and integration notes, and the design review table with each case's test, including the review of the ECO plan (rows 15 to 20), a fault found later in the clear's first cycle (row 21), the review of the 1 GHz grade plan (rows 22 to 26), the review of the compact outline plan (rows 27 to 31) and the review of the spare-cell and metal-only plan (rows 32 to 39).
- The reference model with a cycle model of the command schedule, its generated trace cases for both grades, and the two Murphi protocol models (`make model`). The trace runs compare every command's `CYCLES`, its `irq` edge and every lookup answer during commands exactly with the model. At 1 GHz this includes three inserts that overflow in phase 0 under lookups.
- The full-size RTL at `CLASS_ROWS` = 64, the self-checking testbench (twelve runs), coverage and mutants on all seven configurations.
- Every base layout with the 60 ps clock-path slew limit met at every tree pin, in both modes at every corner, and a check of it in `make signoff`.
- The ECO revision of each build: the RTL, model and bench changes as one patch in `eco/`, a scripted ECO on that build's final layout, and its own sign-off configuration with a frozen table and disturbance goals.
- The 1 GHz grade with no RTL change, selected by `GRADE=1g`, and the compact outline with no RTL change, selected by `OUTLINE=compact`.
- Spare-cell islands in every base layout: the spares stage places them by query from the registers' places after global placement, in two rounds so that the registers that the placer moves stay in reach, the tree takes the island flip-flops as sinks, the chains run through them, every later stage reports each island whole, and `make check-spares` holds each final layout to the cover rule, with bad layouts that must fail (in CI too). A placed trial first ran sign-off's structure, equivalence, RTL, gate-simulation and crossing checks and `make eco` with the islands; no sign-off entry was needed for them.
- The metal-only revision: its RTL, model, bench (six new tests) and interface text as a patch in `eco_metal/`; the change mapped by function onto 20 spare cells of three islands, checked against the patched synthesis before the edit, its 40 nets routed in a session of their own with every other net held as special wiring, no cell changed and no clock wire moved; SIGNOFF PASS with the base layers, M8 and M9 frozen and equivalence against the patched synthesis; the masks that change listed from the two GDS files.
- Hand-off views of all seven configurations (`make handoff`): GDS, abstract LEF with the pin order checked, Liberty of both modes at SS, TT and FF, netlist, SPEF from sign-off's extraction rules, SDC that reads without the sign-off installation, the spare-cell map, and for the metal-only revision the changed mask layers.
- The findings of release 1.2's review: the compact hand-off views' lower FF hold traced to the key and tag pins' long nets (the view's printed figure is an input path without the port driver; the Liberty's lumped pin capacitance makes the chip's view about 4.8 ps optimistic there, and the integration notes ask for margin), and the compact row gates that clock flip-flops on both sides of the phase-1 and bitmap columns counted (above).

Open:

- Hold at FF keeps 8.9 to 17.0 ps of margin at sign-off; the 893 MHz ECO revision's +8.9 ps is the lowest of the seven.
- The 893 MHz base's setup fell from +150.6 to +77.9 ps with the islands: the worst path is now the update queue's used-flag cone (21 cells and two buffers of 19 and 28 loads), which the repair leaves once it is 40 ps clear by its own estimate. The `hclk` into `clk` crossing through the same cone reads +196.0 ps against +371.1 ps before.
- The compact hand-off views are about 4.8 ps optimistic for hold at the long key and tag inputs when the chip drives them with a BUFx4; the views are not changed, and the integration notes give the margin to keep.
- Part of the compact class-match array lies under the phase-0 tables, and 48 row gates clock flip-flops on both sides of the phase-1 and bitmap columns.
- The islands cover the rule with 29 to 33 islands, fewer than the plan's estimate of about 48 on the release die, because the places are chosen by a greedy cover. The metal change needed 18 gates, not the dozen first estimated, and its 40 nets are exactly the goal's limit. Its mapping table is written for this change.
- The ECO stage finds changed endpoints by simulation on random values, and the metal stage finds the base nets that its gates read the same way; sign-off's equivalence check against the patched synthesis proves both results.
- The 893 MHz trace cases have no phase-0 overflow under lookups, and the 893 MHz bench is locked. The 1 GHz case covers that stop. The metal bench's six tests share one run, since the bench takes at most twelve runs.
- Mutant 102 survives. It changes the range select only for chunk codes that the walk never uses with it, so it is equivalent at the ports by the argument in run 004, which no proof has confirmed. An extra draw of mutants with another seed on the metal revision left eight survivors in base logic, which are listed in run 011 and not yet given better tests.
- The worst-update figure carries about 30 cycles of noise from the bench's random lookup stream.
- The IR estimate before routing rests on ratios to sign-off (0.71 on the release die, 0.76 on the compact outline).
- The DRC deck runs on a sample of the die's windows, as the sign-off command chooses. The kit has no antenna rules.
- SRAM-dependent timing, power and IR drop rest on typical-only SRAM Liberty and are estimates, and sign-off counts the macros' Liberty power and the specification's figures together.
- The cell count is 37,224 placed (39,227 at 1 GHz, 39,256 compact) against the requirements' estimate of about 48,000. The specification gives the count by unit and why the estimate was high.
- The clear's forced-miss span cannot be observed at the ports after its first cycle, because every answer after a clear is a miss anyway.
- The locked limits were not found to misstate the requirements, and `signoff/pending` lists nothing.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It calls these make targets:

| Step | Make target | What it does |
|---|---|---|
| tools | `check-tools` | every required tool is on the path |
| model | `check-model` | the reference model's and cycle model's unit tests |
| cases | `check-cases`, `check-cases-fails` | the committed trace cases of both grades and the grade's design description equal what their generators write, and the check fails on a changed case |
| function | `ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` on the base revision |
| 1 GHz function | `ci-grade` | `signoff run --only lock,design,bench` on the 1 GHz base |
| ECO function | `ci-eco` | the ECO patch applies without fuzz to a copy, and `signoff run --only lock,design,bench` passes on it |
| flow | `ci-flow` | synthesis through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equivalence | `equivalence` | the netlist of global placement proved equal to the RTL |
| early sign-off | `early` | `signoff run --early` on the placed DEF |
| floorplan | `check-floorplan` | utilization, outline, macro columns and orientations, keep-outs, pin sides, routing layers and scan chains of the placed design |
| bad inputs | `check-floorplan-fails`, `ci-flow-fails` | the floorplan check and the flow's constraint checks fail on a bad layout and a bad SDC |
| compact outline | `ci-compact` | the compact outline through placement with the flow's checks, its floorplan check, and that check failing on three bad compact layouts |
| spare cells | `ci-spares` | the spare cover of the compact placement, and the check failing on four bad layouts made from it |
| metal function | `ci-metal` | the metal patch applies without fuzz to a copy, its cases and model tests pass there, and `signoff run --only lock,design,bench` passes on it |

Other targets: `make place`, `make route`, `make gds` and `make final` build the base layout stage by stage, each saving a database and redone only when the content of its inputs changes. `make spares` places the spare islands after global placement. `make eco` builds the ECO revision on the base's final layout, and `make eco-metal` the metal-only revision on the 893 MHz base's (`build/rfc_engine_metal`). `GRADE=1g` selects the 1 GHz grade for any of them, with its build folders `build/rfc_engine_1g` and `build/rfc_engine_1g_eco`, and `OUTLINE=compact` the compact outline, with `build/rfc_engine_compact` and `build/rfc_engine_compact_eco`. `make signoff` rebuilds all seven configurations from a clean checkout, the three builds side by side with their logs in `build/signoff_logs`, and runs the whole sign-off on each, then the project's own checks (scan shift through every chain, a four-state simulation of the control outputs after reset, the utilization, outline, SLVT and cell-count targets, the slew at every clock-tree pin and the spare cover) and the path report. `make handoff` writes the hand-off views of all seven. `make spare-map` writes a layout's spare-cell map. `make eco-room` counts the free sites beside the allocator. `make ir-estimate` estimates the static drop of the placed design. `make model` runs the Murphi protocol models (outside CI). `make cases` regenerates the trace cases. `make cell-units` counts cells by unit. `make layout-picture` draws the floorplan picture. Each check that the project writes has a `-fails` target that shows it failing on a bad input.

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD (pictures, SPEF extraction and the project's timing reports), KLayout (GDS merge), Verilator, Icarus Verilog, Python 3.11, GNU patch, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model`, Debian's `rumur`. Every file that names the four team tools or holds their options is in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, command schedule, ECO provisions, the 1 GHz grade, the compact outline, the spare cells and the metal-only revision
- [doc/interface.rst](doc/interface.rst): ports, registers, commands, contention and resets (base revision; the ECO and metal patches give those revisions')
- [doc/integration.rst](doc/integration.rst): integration notes, the spare cells of every build, the metal-only revision, the speed grades, the compact outline and the hand-off views of all seven configurations
- [doc/design_review.rst](doc/design_review.rst): the design review table
- [runs/README.rst](runs/README.rst): the run table and the run records

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file |
| `tb/` | the self-checking testbench, the SRAM simulation models and a unit bench of the class-match array |
| `model/` | the Python reference model, the cycle model and the trace case generator |
| `tests/` | the models' unit tests, and the generated trace cases of both grades in `tests/cases/` |
| `eco/` | the ECO revision's patch to the RTL, model, bench, cases and documents |
| `eco_metal/` | the metal-only revision's patch to the RTL, model, bench, cases and documents |
| `murphi/` | the protocol models of the command handshake and the update walk |
| `constraints/` | SDC by grade and mode (`func`, `shift`), in ps and fF |
| `flow/` | the layout's Tcl library, the spares stage, the ECO and metal-only stages, the hand-off rules, the settings, the 1 GHz grade's settings, the compact outline's settings and macro script, and the pin order |
| `tools/` | the tool include, the synthesis script and the tools' hooks |
| `signoff/` | the seven sign-off configurations, and the specification's locked limits of both grades and of the compact outline |
| `scripts/` | the project's own checks and reports |
| `runs/` | run records |
