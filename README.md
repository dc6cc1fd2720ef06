# Bokaro-RFC

Bokaro-RFC is a recursive-flow-classification engine with incremental rule update. It is one per-port slice of a router DPU and sits between the header parser and the action stage. Each core clock cycle it takes a 48-bit key (IPv4 destination and 16-bit VRF) with a 16-bit tag and returns the lowest-indexed matching rule of up to 64 range rules, six cycles later. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue, and every lookup sees the rule set wholly before or wholly after a change. The block is implemented flat in ASAP7, with 13 SRAM macros, in three builds of the same RTL: 893 MHz and 1 GHz on the release die (224.1 x 114.21 um), and 893 MHz on a compact outline (187.38 x 95.85 um, 17,960 um2). Each ships in two revisions: the base revision, and the ECO revision, which adds an allocator reserve of free class IDs (`CTRL.RESERVE`) by a functional ECO on that build's routed base layout.

![Floorplan of the compact base layout](doc/layout_compact.png)

The compact base layout of run 008, 187 x 96 um, with routing, supply, fill and taps left out and the cells coloured by unit. The six phase-0 tables stand alone in the north-west corner, with the key pins below them. Phase-1 tables 0 and 1 and, back to back with them, the two bitmap tables form the next columns. The class-match array (green) fills the middle and the room under the phase-0 tables, the update sequencer (magenta) and the fabric side (yellow) lie east of it, and phase-1 table 2 stands back to back with the phase-2 table, which shares a channel with the phase-3 table at the east edge. The release die's layouts of run 006 are drawn in [doc/layout.png](doc/layout.png) (893 MHz, identical to release 1.0's) and [doc/layout_1g.png](doc/layout_1g.png) (`make layout-picture`, with `GRADE=1g` or `OUTLINE=compact`).

## Sign-off

All six configurations are signed off. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit `0e5104a` built the three builds side by side from the RTL to GDS, each its base revision and then its ECO revision on that base's final layout, gave **SIGNOFF PASS** for each of `rfc_engine`, `rfc_engine_eco`, `rfc_engine_1g`, `rfc_engine_1g_eco`, `rfc_engine_compact` and `rfc_engine_compact_eco`, and passed the project's own checks on each (runs 008 and 009, [runs/008_compact_base.rst](runs/008_compact_base.rst) and [runs/009_compact_eco.rst](runs/009_compact_eco.rst)). The final DEF and netlist of the four released configurations are byte for byte those of a build of release 1.1's sources at the same thread count, so their figures are still those of runs 004 to 007.

**Release 1.2 is commit `b346b97`.** It holds the sources and scripts of `0e5104a` with the recorded figures of runs 008 and 009, the run records and documents. `signoff run --release` on the build of that run, with the records of commit `dc8b11c`, gave SIGNOFF PASS for all six configurations: `rfc_engine` (29 checks passed, record 20 of 20), `rfc_engine_eco` (30 passed, record 21 of 21), `rfc_engine_1g` (29 passed, record 20 of 20), `rfc_engine_1g_eco` (30 passed, record 21 of 21), `rfc_engine_compact` (29 passed, record 20 of 20) and `rfc_engine_compact_eco` (30 passed, record 21 of 21). `make handoff` in the same checkout wrote the views of all six into `build/handoff/base`, `build/handoff/eco`, `build/handoff/1g/base`, `build/handoff/1g/eco`, `build/handoff/compact/base` and `build/handoff/compact/eco`, with the pin order checked on all six LEF files and each manifest verified. CI (`bash .ci/run`) passed 14 of 14 steps on a clean checkout of `dc8b11c`. Releases 1.0 (`faf52d9`) and 1.1 (`e21af75`) stay as released. Figures that rest on the typical-only SRAM Liberty (timing at the macro pins, power, IR drop) are estimates.

## Targets and results

Figures are from sign-off in runs 004 to 009 (the release die's figures are those of runs 004 to 007, repeated by run 008). Setup is at SS, 0.63 V, 100 C; hold at FF.

| Target | Specification | 893 MHz base | 893 MHz ECO | 1 GHz base | 1 GHz ECO | compact base | compact ECO |
|---|---|---|---|---|---|---|---|
| core clock | 1.119 ns (893 MHz) or 1.000 ns (1 GHz), 35 ps setup uncertainty | +150.6 ps func, +371.1 ps shift, TNS 0 | +100.7 ps func, +372.0 ps shift, TNS 0 | +64.2 ps func, +85.4 ps shift, TNS 0 | +63.9 ps func, +80.0 ps shift, TNS 0 | +112.3 ps func, +128.8 ps shift, TNS 0 | +105.5 ps func, +116.0 ps shift, TNS 0 |
| hold | 10 ps uncertainty | +12.8 ps | +12.4 ps | +16.0 ps | +16.0 ps | +15.4 ps | +15.3 ps |
| crossings | bounded to one core period | met (+371.1 ps into `clk`) | met | met (+85.4 ps into `clk`) | met | met (+128.8 ps into `clk`) | met |
| fabric clock, port budgets | 2.5 ns; key 450 ps in, result 560 ps out, AHB 1.25 ns, resets 30% of the period | met; port skew 6.7 ps | met | met; port skew 6.8 ps | met | met; port skew 6.7 ps | met |
| lookup rate, latency | one per cycle; constant, at most 7 cycles | 1.00; 6 cycles, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 |
| worst-case update at full load | at most 40,000 cycles | 11,381 cycles (workload run) | 11,408 | 11,365 | 11,365 | 11,381 | 11,408 |
| clock slew | 60 ps at every clock-tree pin | 46.0 ps worst tree pin (SS); skew 14.8 ps | 46.0 ps; skew 14.9 ps | 50.7 ps; skew 18.5 ps | 50.7 ps; skew 18.4 ps | 50.1 ps | 50.1 ps |
| outline | 2:1; die 25,500 to 25,600 um2 at RTL freeze, at most 18,000 um2 compact | 224.1 x 114.21 um (25,594 um2), core 2.000:1 | frozen | same die | frozen | 187.38 x 95.85 um (17,960 um2), core 2.000:1 | frozen |
| utilization | 47% at the floorplan (release die); compact plan 67% at the floorplan, at most 73% at the end | 49.3% after the tree and repairs | 49.3% | 50.2% | 50.2% | 67.1% at the floorplan, 72.3% at the end | 72.3% |
| SLVT share | at most 35% of cells | 6.2% | 6.2% | 1.1% | 1.1% | 0.8% | 0.8% |
| cells | about 48,000 (estimate) | 31,180 synthesized, 36,684 placed | 31,170; 36,719 | 31,192; 38,956 | 31,175; 38,993 | 31,180; 39,257 | 31,170; 39,298 |
| ECO disturbance | at most 200 added or resized, 600 moved | | 66; 3 | | 77; 6 | | 74; 6 |
| static IR drop | at most 2% per rail | 1.83% | 1.83% | 1.62% | 1.62% | 1.59% | 1.59% |
| power at TT (workload) | macros 0.6 to 2.2 mW each (0.67 to 2.46 at 1 GHz), 13.8 mW in all (15.4) | 54.8 mW | 54.8 mW | 61.1 mW | 61.1 mW | 54.5 mW | 54.5 mW |
| DRC, LVS | no error beyond a stock block's | 0; clean | 0; clean | 0; clean | 0; clean | 0; clean | 0; clean |
| coverage; mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 |

Power by group (clock tree, registers, combinational logic, macros) is in the run records. The power row counts every macro twice over: sign-off takes each macro at the power of its Liberty view, about 2.55 mW whatever its size (33.2 mW for the 13 at 893 MHz, 37.0 mW at 1 GHz), and adds the specification's figures (13.8 mW, 15.4 mW at 1 GHz) on top. The macro group is therefore 47.0 mW of the 54.8 mW (52.4 of 61.1 mW at 1 GHz), and the static drop is taken at the same total. The specification's macro figures are 25% of each total. Run 008 gives the figures of each configuration.

## Status

Closed:

- The specification, interface and integration notes, and the design review table with each case's test, including the review of the ECO plan (rows 15 to 20), a fault found later in the clear's first cycle (row 21), the review of the 1 GHz grade plan (rows 22 to 26) and the review of the compact outline plan (rows 27 to 31).
- The reference model with a cycle model of the command schedule, its generated trace cases for both grades, and the two Murphi protocol models (`make model`). The trace runs compare every command's `CYCLES`, its `irq` edge and every lookup answer during commands exactly with the model. At 1 GHz this includes three inserts that overflow in phase 0 under lookups.
- The full-size RTL at `CLASS_ROWS` = 64, the self-checking testbench (twelve runs), coverage and mutants on all six configurations.
- Every base layout with the 60 ps clock-path slew limit met at every tree pin, in both modes at every corner, and a check of it in `make signoff`.
- The ECO revision of each build: the RTL, model and bench changes as one patch in `eco/`, a scripted ECO on that build's final layout, and its own sign-off configuration with a frozen table and disturbance goals.
- The 1 GHz grade with no RTL change, selected by `GRADE=1g`.
- The compact outline with no RTL change, selected by `OUTLINE=compact`: 339 rows, a macro arrangement redesigned from the data flow, its own grid, density, tree and repair margins, the floorplan and target checks reading the outline's rules, and free sites counted beside the allocator for the ECO (`make eco-room`). CI places it and runs its floorplan check.
- The four released configurations rebuild byte for byte.
- Hand-off views of all six configurations (`make handoff`): GDS, abstract LEF with the pin order checked, Liberty of both modes at SS, TT and FF, netlist, SPEF from sign-off's extraction rules, and SDC that reads without the sign-off installation. The views read FF hold below sign-off because they leave out the port driver (run 006): 11.8 against 12.8 ps on the release die, 11.1 against 15.4 ps on the compact base, where the path behind the difference was not traced.
- The findings of release 1.1's review: the macro power figures explained in the specification, the run record and above; the 1 GHz crossing traced to the threshold voltage that the repair chose for its cone (run 008); the fabric side placed in the specification where the layouts put it, beside the update sequencer, with the reason.

Open:

- Part of the compact class-match array takes the room under the phase-0 tables, since the middle does not hold it at the placement density, and its row clocks cross two macro columns. The compact tree is built to 50 ps for that, which costs about 50 ps of `clk` latency against the release die (262.7 ps mean at the port registers at SS).
- The 1 GHz crossings from `hclk` into `clk` keep +85.4 ps against the plan's +252 ps. The cause is traced (the cone's cells in RVT), and no fix was run on the released grade.
- Hold at FF keeps 12.4 to 16.0 ps of margin at sign-off. The compact base's hand-off views read 11.1 ps at FF against sign-off's 15.4 ps, a larger gap than the release die's 1 ps, and its path was not traced.
- The clock-path slew limit took the release die's `clk` tree from four levels to seven, so latency at SS rose from 190.8 ps to 215.7 ps at 893 MHz (228.3 ps at 1 GHz).
- The ECO stage finds the changed endpoints by simulation on random values, and sign-off's equivalence check against the patched synthesis proves the result.
- The 893 MHz trace cases have no phase-0 overflow under lookups, and the 893 MHz bench is locked. The 1 GHz case covers that stop.
- Mutant 102 survives. It changes the range select only for chunk codes that the walk never uses with it, so it is equivalent at the ports by the argument in run 004, which no proof has confirmed.
- The worst-update figure carries about 30 cycles of noise from the bench's random lookup stream.
- The IR estimate before routing rests on ratios to sign-off (0.71 on the release die, 0.76 on the compact outline).
- The DRC deck runs on a sample of the die's windows, as the sign-off command chooses. The kit has no antenna rules.
- SRAM-dependent timing, power and IR drop rest on typical-only SRAM Liberty and are estimates, and sign-off counts the macros' Liberty power and the specification's figures together.
- The cell count is 36,684 placed (38,956 at 1 GHz, 39,257 compact) against the requirements' estimate of about 48,000. The specification gives the count by unit and why the estimate was high.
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

Other targets: `make place`, `make route`, `make gds` and `make final` build the base layout stage by stage, each saving a database and redone only when the content of its inputs changes. `make eco` builds the ECO revision on the base's final layout. `GRADE=1g` selects the 1 GHz grade for any of them, with its build folders `build/rfc_engine_1g` and `build/rfc_engine_1g_eco`, and `OUTLINE=compact` the compact outline, with `build/rfc_engine_compact` and `build/rfc_engine_compact_eco`. `make signoff` rebuilds all six configurations from a clean checkout, the three builds side by side with their logs in `build/signoff_logs`, and runs the whole sign-off on each, then the project's own checks (scan shift through every chain, a four-state simulation of the control outputs after reset, the utilization, outline, SLVT and cell-count targets, and the slew at every clock-tree pin) and the path report. `make handoff` writes the hand-off views of all six. `make eco-room` counts the free sites beside the allocator. `make ir-estimate` estimates the static drop of the placed design. `make model` runs the Murphi protocol models (outside CI). `make cases` regenerates the trace cases. `make cell-units` counts cells by unit. `make layout-picture` draws the floorplan picture. Each check that the project writes has a `-fails` target that shows it failing on a bad input.

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD (pictures, SPEF extraction and the project's timing reports), KLayout (GDS merge), Verilator, Icarus Verilog, Python 3.11, GNU patch, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model`, Debian's `rumur`. Every file that names the four team tools or holds their options is in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, command schedule, ECO provisions, the 1 GHz grade and the compact outline
- [doc/interface.rst](doc/interface.rst): ports, registers, commands, contention and resets (base revision; the ECO patch gives the ECO revision's)
- [doc/integration.rst](doc/integration.rst): integration notes, the speed grades, the compact outline and the hand-off views of all six configurations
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
| `murphi/` | the protocol models of the command handshake and the update walk |
| `constraints/` | SDC by grade and mode (`func`, `shift`), in ps and fF |
| `flow/` | the layout's Tcl library, the ECO stage, the hand-off rules, the settings, the 1 GHz grade's settings, the compact outline's settings and macro script, and the pin order |
| `tools/` | the tool include, the synthesis script and the tools' hooks |
| `signoff/` | the six sign-off configurations, and the specification's locked limits of both grades and of the compact outline |
| `scripts/` | the project's own checks and reports |
| `runs/` | run records |
