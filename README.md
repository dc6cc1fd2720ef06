# Bokaro-RFC

Bokaro-RFC is a recursive-flow-classification engine with incremental rule update. It is one per-port slice of a router DPU and sits between the header parser and the action stage. Each core clock cycle it takes a 48-bit key (IPv4 destination and 16-bit VRF) with a 16-bit tag and returns the lowest-indexed matching rule of up to 64 range rules, six cycles later. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue, and every lookup sees the rule set wholly before or wholly after a change. The block is implemented flat in ASAP7, with 13 SRAM macros, in two speed grades of one footprint: 893 MHz and 1 GHz. Each grade ships in two revisions: the base revision, and the ECO revision, which adds an allocator reserve of free class IDs (`CTRL.RESERVE`) by a functional ECO on that grade's routed base layout.

![Floorplan of the 893 MHz base layout](doc/layout.png)

The 893 MHz base layout of run 006 (identical to release 1.0's), 224 x 114 um, with routing, supply, fill and taps left out and the cells coloured by unit. The six phase-0 tables stand in the north-west corner above phase-1 table 2, phase-1 tables 0 and 1 beside them, the class-match array (green) fills the middle and north, the update sequencer (magenta) lies east of it between the bitmap macros and the phase-2 table, with the fabric side (yellow) in a strip beside it, and the phase-2 and phase-3 tables stand in the east columns. The 1 GHz base layout of the same run is drawn in [doc/layout_1g.png](doc/layout_1g.png) (`make layout-picture GRADE=1g`).

## Sign-off

All four configurations are signed off. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit `f1d5d7a` built both grades side by side from the RTL to GDS, each its base revision and then its ECO revision on that base's final layout, gave **SIGNOFF PASS** for each of `rfc_engine`, `rfc_engine_eco`, `rfc_engine_1g` and `rfc_engine_1g_eco`, and passed the project's own checks on each (runs 006 and 007, [runs/006_speed_grade_base.rst](runs/006_speed_grade_base.rst) and [runs/007_speed_grade_eco.rst](runs/007_speed_grade_eco.rst)). The 893 MHz final DEF and netlist of both revisions are byte for byte those of a rebuild of release 1.0 at the same thread count, so their figures are still those of runs 004 and 005. Later commits change records and documents, the make rule of the layout pictures and the ECO source stamp's list of pictures, none of which the layouts or sign-off read.

**Release 1.1 is commit `e21af75`.** It holds the sources and scripts of `f1d5d7a` with the recorded figures of runs 006 and 007, the run records and documents. `signoff run --release` on the build of that run, with the records of commit `0a4a5f1`, gave SIGNOFF PASS for all four configurations: `rfc_engine` (29 checks passed, record 20 of 20), `rfc_engine_eco` (30 passed, record 21 of 21), `rfc_engine_1g` (29 passed, record 20 of 20) and `rfc_engine_1g_eco` (30 passed, record 21 of 21). `make handoff` in the same checkout wrote the views of all four into `build/handoff/base`, `build/handoff/eco`, `build/handoff/1g/base` and `build/handoff/1g/eco`, with the pin order checked on all four LEF files and each manifest verified. CI (`bash .ci/run`) passed 13 of 13 steps on a clean checkout of `0a4a5f1`. Release 1.0 (commit `faf52d9`) stays as released. Figures that rest on the typical-only SRAM Liberty (timing at the macro pins, power, IR drop) are estimates.

## Targets and results

Figures are from sign-off in runs 006 and 007 (the 893 MHz figures equal runs 004 and 005). Setup is at SS, 0.63 V, 100 C; hold at FF.

| Target | Specification | 893 MHz base | 893 MHz ECO | 1 GHz base | 1 GHz ECO |
|---|---|---|---|---|---|
| core clock | 1.119 ns (893 MHz) or 1.000 ns (1 GHz), 35 ps setup uncertainty | +150.6 ps func, +371.1 ps shift, TNS 0 | +100.7 ps func, +372.0 ps shift, TNS 0 | +64.2 ps func, +85.4 ps shift, TNS 0 | +63.9 ps func, +80.0 ps shift, TNS 0 |
| hold | 10 ps uncertainty | +12.8 ps | +12.4 ps | +16.0 ps | +16.0 ps |
| crossings | bounded to one core period | met (+371.1 ps into `clk`) | met | met (+85.4 ps into `clk`) | met |
| fabric clock, port budgets | 2.5 ns; key 450 ps in, result 560 ps out, AHB 1.25 ns, resets 30% of the period | met; port skew 6.7 ps | met | met; port skew 6.8 ps | met |
| lookup rate, latency | one per cycle; constant, at most 7 cycles | 1.00; 6 cycles, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 | 1.00; 6, spread 0 |
| worst-case update at full load | at most 40,000 cycles | 11,381 cycles (workload run) | 11,408 | 11,365 | 11,365 |
| clock slew | 60 ps at every clock-tree pin | 46.0 ps worst tree pin (SS); skew 14.8 ps | 46.0 ps; skew 14.9 ps | 50.7 ps; skew 18.5 ps | 50.7 ps; skew 18.4 ps |
| outline | 2:1, die 25,500 to 25,600 um2 at RTL freeze | 224.1 x 114.21 um (25,594 um2), core 2.000:1 | frozen | same die | frozen |
| utilization | 47% at the floorplan | 49.3% after the tree and repairs | 49.3% | 50.2% | 50.2% |
| SLVT share | at most 35% of cells | 6.2% | 6.2% | 1.1% | 1.1% |
| cells | about 48,000 (estimate) | 31,180 synthesized, 36,684 placed | 31,170; 36,719 | 31,192; 38,956 | 31,175; 38,993 |
| ECO disturbance | at most 200 added or resized, 600 moved | | 66; 3 | | 77; 6 |
| static IR drop | at most 2% per rail | 1.83% | 1.83% | 1.62% | 1.62% |
| power at TT (workload) | macros 0.6 to 2.2 mW each (0.67 to 2.46 at 1 GHz) | 54.8 mW | 54.8 mW | 61.1 mW | 61.1 mW |
| DRC, LVS | no error beyond a stock block's | 0; clean | 0; clean | 0; clean | 0; clean |
| coverage; mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 | 99.0%, 99.0%; 30, 19 |

Power by group (clock tree, registers, combinational logic, macros) is in the run records. The macros draw 86% of it in every configuration.

## Status

Closed:

- The specification, interface and integration notes, and the design review table with each case's test, including the review of the ECO plan (rows 15 to 20), a fault found later in the clear's first cycle (row 21, fixed with a failing test first) and the review of the 1 GHz grade plan (rows 22 to 26).
- The reference model with a cycle model of the command schedule, its generated trace cases for both grades, and the two Murphi protocol models (`make model`). The trace runs compare every command's `CYCLES`, its `irq` edge and every lookup answer during commands exactly with the model. At 1 GHz this includes three inserts that overflow in phase 0 under lookups.
- The full-size RTL at `CLASS_ROWS` = 64, the self-checking testbench (twelve runs), coverage and mutants on all four configurations.
- Both grades' base layouts with the 60 ps clock-path slew limit met at every tree pin, in both modes at every corner, and a check of it in `make signoff`.
- The ECO revision of each grade: the RTL, model and bench changes as one patch in `eco/`, a scripted ECO on that grade's final layout, and its own sign-off configuration with a frozen table and disturbance goals.
- The 1 GHz grade with no RTL change: its own constraints, design description, trace cases, grid (M7 and M8 straps at 7.2 um, with the drop estimated before routing) and repair margins, selected by `GRADE=1g`. The 893 MHz layouts rebuild byte for byte.
- Hand-off views of all four configurations (`make handoff`): GDS, abstract LEF with the pin order checked, Liberty of both modes at SS, TT and FF, netlist, SPEF from sign-off's extraction rules, and SDC that reads without the sign-off installation. The views read FF hold about 1 ps below sign-off because they leave out the port driver, as a run with the driver kept showed (11.8 ps without it, 12.7 ps with it, 12.8 ps at sign-off).
- The ECO revision's 27 extra cycles of worst update at 893 MHz are traced to the bench's `RESERVE` write moving every command's start against the random lookup stream (run 007).

Open:

- Hold at FF keeps 12.4 to 16.0 ps of margin.
- The 1 GHz crossings from `hclk` into `clk` keep +85.4 ps against the plan's +252 ps. The worst one runs from the held command code into the walk's fetch counter, and why that cone is slower in the grade's layout was not traced.
- The clock-path slew limit took the `clk` tree from four levels to seven, so latency at SS rose from 190.8 ps to 215.7 ps at 893 MHz (228.3 ps at 1 GHz). It costs 0.13 mW at TT.
- The ECO stage finds the changed endpoints by simulation on random values, and sign-off's equivalence check against the patched synthesis proves the result.
- The 893 MHz trace cases have no phase-0 overflow under lookups, and the 893 MHz bench is locked. The 1 GHz case covers that stop.
- Mutant 102 survives. It changes the range select only for chunk codes that the walk never uses with it, so it is equivalent at the ports by the argument in run 004, which no proof has confirmed.
- The worst-update figure carries about 30 cycles of noise from the bench's random lookup stream.
- The IR estimate before routing rests on one ratio to run 004's sign-off figure.
- The DRC deck runs on a sample of the die's windows, as the sign-off command chooses. The kit has no antenna rules.
- SRAM-dependent timing, power and IR drop rest on typical-only SRAM Liberty and are estimates.
- The cell count is 36,684 placed (38,956 at 1 GHz) against the requirements' estimate of about 48,000. The specification gives the count by unit and why the estimate was high.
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

Other targets: `make place`, `make route`, `make gds` and `make final` build the base layout stage by stage, each saving a database and redone only when the content of its inputs changes. `make eco` builds the ECO revision on the base's final layout. `GRADE=1g` selects the 1 GHz grade for any of them, with its build folders `build/rfc_engine_1g` and `build/rfc_engine_1g_eco`. `make signoff` rebuilds all four configurations from a clean checkout, the two grades side by side with their logs in `build/signoff_logs`, and runs the whole sign-off on each, then the project's own checks (scan shift through every chain, a four-state simulation of the control outputs after reset, the utilization, outline, SLVT and cell-count targets, and the slew at every clock-tree pin) and the path report. `make handoff` writes the hand-off views of all four. `make ir-estimate` estimates the static drop of the placed design. `make model` runs the Murphi protocol models (outside CI). `make cases` regenerates the trace cases. `make cell-units` counts cells by unit. `make layout-picture` draws the floorplan picture. Each check that the project writes has a `-fails` target that shows it failing on a bad input.

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD (pictures, SPEF extraction and the project's timing reports), KLayout (GDS merge), Verilator, Icarus Verilog, Python 3.11, GNU patch, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model`, Debian's `rumur`. Every file that names the four team tools or holds their options is in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, command schedule, ECO provisions and the 1 GHz grade
- [doc/interface.rst](doc/interface.rst): ports, registers, commands, contention and resets (base revision; the ECO patch gives the ECO revision's)
- [doc/integration.rst](doc/integration.rst): integration notes, the speed grades and the hand-off views of all four configurations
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
| `flow/` | the layout's Tcl library, the ECO stage, the hand-off rules, the settings, the 1 GHz grade's settings and the pin order |
| `tools/` | the tool include, the synthesis script and the tools' hooks |
| `signoff/` | the four sign-off configurations, and the specification's locked limits of both grades |
| `scripts/` | the project's own checks and reports |
| `runs/` | run records |
