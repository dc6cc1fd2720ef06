# Bokaro-RFC

Bokaro-RFC is a recursive-flow-classification engine with incremental rule update. It is one per-port slice of a router DPU and sits between the header parser and the action stage. Each core clock cycle it takes a 48-bit key (IPv4 destination and 16-bit VRF) with a 16-bit tag and returns the lowest-indexed matching rule of up to 64 range rules, six cycles later. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue, and every lookup sees the rule set wholly before or wholly after a change. The block is implemented flat in ASAP7, with 13 SRAM macros, in three builds of the same RTL: 893 MHz and 1 GHz on the release die (224.1 x 114.21 um), and 893 MHz on a compact outline (187.38 x 95.85 um, 17,960 um2). Each ships in two revisions: the base revision, and the ECO revision, which adds an allocator reserve of free class IDs (`CTRL.RESERVE`) by a functional ECO on that build's routed base layout. Every base layout carries spare-cell islands, and the 893 MHz base also ships as a metal-only revision, which raises `irq` for failed commands (`STATUS.FAILED`, `CTRL.IRQ_FAIL`) on spare cells of the base layers, so that only the M2 to M7 and V1 to V6 masks change. Every SRAM and most registers that hold their value are clock-gated, which keeps each build within its power targets at the bench's workload run.

![Floorplan of the compact base layout](doc/layout_compact.png)

The compact base layout of run 012, 187 x 96 um, with routing, supply, fill and taps left out, the cells coloured by unit and the 31 spare islands marked as white squares. The six phase-0 tables stand alone in the north-west corner, with the key pins below them. Phase-1 tables 0 and 1 and, back to back with them, the two bitmap tables form the next columns. The class-match array (green) fills the middle and the room under the phase-0 tables, the update sequencer (magenta) and the fabric side (yellow) lie east and north of it, and phase-1 table 2 stands back to back with the phase-2 table, which shares a channel with the phase-3 table at the east edge. Part of the array still lies under the phase-0 tables, so some row clock gates clock flip-flops on both sides of the phase-1 and bitmap columns (48 of 64 in run 010, not counted again). The islands gather at the update sequencer, the fabric side and the allocator. The release die's layouts of run 012 are drawn in [doc/layout.png](doc/layout.png) (893 MHz) and [doc/layout_1g.png](doc/layout_1g.png) (`make layout-picture`, with `GRADE=1g` or `OUTLINE=compact`).

## Sign-off

All seven configurations are signed off. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit `ec07ade` built the three builds side by side from the RTL to GDS, each its base revision with its spare islands and then its ECO revision on that base's final layout, and for the 893 MHz block the metal-only revision on the same base. It gave **SIGNOFF PASS** for each of `rfc_engine`, `rfc_engine_eco`, `rfc_engine_1g`, `rfc_engine_1g_eco`, `rfc_engine_compact` and `rfc_engine_compact_eco`, with both power goals met, and passed the project's own checks on each (run 012, [runs/012_power_recovery.rst](runs/012_power_recovery.rst)). The metal-only revision's sign-off was killed by the machine's memory limit in that run, with five sign-off runs side by side, and the same command run again on the same build gave **SIGNOFF PASS** for `rfc_engine_metal` (run 013, [runs/013_metal_remap.rst](runs/013_metal_remap.rst)). The sign-off command is the machine's `signoff`, configured in `signoff/`.

**Release 1.4 is commit `9116342`.** It holds the RTL, constraints and layout scripts of `ec07ade` with the recorded figures of runs 012 and 013, the run records, documents, the survivor proof and the report scripts. `signoff run --release` on the build of that run, with the records of commit `832495b`, gave SIGNOFF PASS for `rfc_engine` (29 checks passed, record 21 of 21), `rfc_engine_eco` (30 checks passed, record 22 of 22), `rfc_engine_1g` (29 checks passed, record 21 of 21), `rfc_engine_1g_eco` (30 checks passed, record 22 of 22), `rfc_engine_compact` (29 checks passed, record 21 of 21), `rfc_engine_compact_eco` (30 checks passed, record 22 of 22). The release run of `rfc_engine_metal` had not finished when this commit was made. Run again alone on the same build with the sources and records of this commit, it gave SIGNOFF PASS (30 checks passed, record 22 of 22; run 013). `make handoff` in the same checkout wrote the views of all seven into `build/handoff/base`, `build/handoff/eco`, `build/handoff/metal`, `build/handoff/1g/base`, `build/handoff/1g/eco`, `build/handoff/compact/base` and `build/handoff/compact/eco`, with the pin order checked on all seven LEF files and each manifest verified. Every step of CI (`bash .ci/run`, 18 steps) passed on a clean checkout of `c9a60a8`, which differs from this release only in documents, run records, pictures and recorded figures: the first run was stopped by hand during its early sign-off step to free memory for sign-off, and that step and the ones after it were then run one by one and passed. Releases 1.0 (`faf52d9`), 1.1 (`e21af75`), 1.2 (`b346b97`) and 1.3 (`93cfdff`) stay as released. Figures that rest on the typical-only SRAM Liberty (timing at the macro pins, power, IR drop) are estimates.

## Targets and results

Figures are from sign-off in runs 012 and 013. Setup is at SS, 0.63 V, 100 C; hold at FF; power at TT with the bench's workload run. The run records give each figure of release 1.3 (runs 010 and 011) beside release 1.4's.

| Target | Specification | 893 MHz base | 893 MHz ECO | 893 MHz metal-only | 1 GHz base | 1 GHz ECO | compact base | compact ECO |
|---|---|---|---|---|---|---|---|---|
| core clock | 1.119 ns (893 MHz) or 1.000 ns (1 GHz), 35 ps setup uncertainty; each base at least its release 1.3 figure (+77.9, +75.4, +96.9 ps) | +125.7 ps func, +388.7 ps shift, TNS 0 | +122.6 ps func, +386.5 ps shift, TNS 0 | +125.7 ps func, +388.7 ps shift, TNS 0 | +94.9 ps func, +94.9 ps shift, TNS 0 | +71.3 ps func, +75.0 ps shift, TNS 0 | +112.9 ps func, +259.6 ps shift, TNS 0 | +86.2 ps func, +258.6 ps shift, TNS 0 |
| hold | 10 ps uncertainty; positive in all seven | +10.9 ps | +10.9 ps | +11.0 ps | +9.4 ps | +4.4 ps | +13.2 ps | +13.2 ps |
| class-match loop | worst loop path at SS | +187.7 ps | +122.6 ps | +187.6 ps | +165.5 ps | +71.3 ps | +184.3 ps | +86.2 ps |
| crossings | bounded to one core period | met (+388.7 ps into `clk`) | met (+386.5 ps into `clk`) | met (+388.7 ps into `clk`) | met (+94.9 ps into `clk`) | met (+75.0 ps into `clk`) | met (+259.6 ps into `clk`) | met (+258.6 ps into `clk`) |
| fabric clock, port budgets | 2.5 ns; key 450 ps in, result 560 ps out, AHB 1.25 ns, resets 30% of the period | met; port skew 9.6 ps | met; port skew 9.7 ps | met; port skew 9.7 ps | met; port skew 9.7 ps | met; port skew 9.7 ps | met; port skew 13.1 ps | met; port skew 13.1 ps |
| lookup rate, latency | one per cycle; constant, at most 7 cycles | 1.00; 6 cycles, spread 0 | 1.00; 6 cycles, spread 0 | 1.00; 6 cycles, spread 0 | 1.00; 6 cycles, spread 0 | 1.00; 6 cycles, spread 0 | 1.00; 6 cycles, spread 0 | 1.00; 6 cycles, spread 0 |
| worst-case update at full load | at most 40,000 cycles | 11,381 cycles | 11,408 cycles | 11,381 cycles | 11,365 cycles | 11,365 cycles | 11,381 cycles | 11,408 cycles |
| power at TT (workload) | at most 47.0 mW (893 MHz), 52.0 mW (1 GHz), 46.5 mW (compact) | 41.62 mW | 41.62 mW | 41.62 mW | 46.86 mW | 46.86 mW | 41.37 mW | 41.37 mW |
| standard-cell power | at most 6.8, 7.4 and 6.4 mW | 4.36 mW | 4.36 mW | 4.36 mW | 5.37 mW | 5.37 mW | 4.11 mW | 4.11 mW |
| clock slew | 60 ps at every clock-tree pin | 50.7 ps worst tree pin | 50.7 ps worst tree pin | 50.7 ps worst tree pin | 45.6 ps worst tree pin | 45.6 ps worst tree pin | 46.1 ps worst tree pin | 46.1 ps worst tree pin |
| utilization | 47% at the floorplan (release die); compact at most 73% at the end | 48.5% | 48.6% | 48.5% | 49.8% | 49.8% | 71.0% | 71.0% |
| cells | about 48,000 (estimate) | 27,455 synthesized, 33,894 placed | 27,552 synthesized, 33,928 placed | 27,478 synthesized, 33,894 placed | 27,608 synthesized, 36,800 placed | 27,569 synthesized, 36,827 placed | 27,455 synthesized, 36,410 placed | 27,552 synthesized, 36,444 placed |
| static IR drop | at most 2% per rail | 1.38% | 1.38% | 1.38% | 1.23% | 1.23% | 1.20% | 1.20% |
| DRC, LVS | no error beyond a stock block's | 0; clean | 0; clean | 0; clean | 0; clean | 0; clean | 0; clean | 0; clean |
| coverage; mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.4%, 99.3%; 29, 20 | 99.4%, 99.3%; 29, 20 | 99.4%, 99.3%; 29, 20 | 99.4%, 99.3%; 29, 20 | 99.4%, 99.3%; 29, 20 | 99.4%, 99.3%; 29, 20 | 99.4%, 99.3%; 29, 20 |

The power row counts every macro at the power of its Liberty view and adds the specification's figure for its size on top (13.8 mW at 893 MHz, 15.4 mW at 1 GHz). The SRAM views charge every clock edge the same energy, so the memory gates' share of the saving (9.6 mW at 893 MHz) would be smaller on a compiler's SRAMs, and the standard cells meet their own goal. The outline is 224.1 x 114.21 um (25,594 um2) on the release die and 187.38 x 95.85 um (17,960 um2) compact, both with a 2:1 core, and the ECO and metal-only revisions keep their base's. The spare islands number 37, 31 and 31 (four with `hclk` flip-flops in each build), every control register within 15 um and every other within 30 um of one. The ECO revisions added 61, 55 and 61 cells and resized and moved none (limits 200 and 600), and the metal-only revision changed no cell and routed 40 nets again (limit 40). SLVT is at most 5.0% of cells against 35%.

## Status

Closed:

- The specification, interface and integration notes, and the design review table with each case's test, including the review of the ECO plan (rows 15 to 20), a fault found later in the clear's first cycle (row 21), the review of the 1 GHz grade plan (rows 22 to 26), the review of the compact outline plan (rows 27 to 31), the review of the spare-cell and metal-only plan (rows 32 to 39) and the review of the power recovery plan (rows 40 to 44).
- The reference model with a cycle model of the command schedule, its generated trace cases for both grades, and the two Murphi protocol models (`make model`). The trace runs compare every command's `CYCLES`, its `irq` edge and every lookup answer during commands exactly with the model. At 1 GHz this includes three inserts that overflow in phase 0 under lookups.
- The full-size RTL at `CLASS_ROWS` = 64, the self-checking testbench (twelve runs), an extra bench of three runs for mutants that the locked bench cannot reach, coverage and mutants on all seven configurations.
- Power recovery in all three builds: a clock gate in front of every SRAM, enabled by its chip enable, and 101 register gates on groups that hold their value in most cycles, each enabled by its load (or its reset), with the hold multiplexers removed. The used-flag cone was restructured first. Every configuration meets both power goals at the workload run, and each base reads more setup margin than in release 1.3 (the 1 GHz and compact ECO revisions read less, see Open).
- The class-match loop's loss in release 1.3 traced to the repair's sizing (not placement or wire) and fixed at that cause with a loop margin of its own in the repairs after the tree (+86.7 to +187.7 ps on the 893 MHz base).
- Every base layout with the 60 ps clock-path slew limit met at every tree pin, clock gates included, in both modes at every corner, and a check of it in `make signoff`.
- The ECO revision of each build: the RTL, model and bench changes as one patch in `eco/`, cut again against the gated RTL with the same change (`make check-patch-change`), a scripted ECO on that build's final layout whose new flip-flops join the leaf that their register's gate gives, and its own sign-off configuration with a frozen table and disturbance goals.
- The 1 GHz grade, selected by `GRADE=1g`, and the compact outline, selected by `OUTLINE=compact`, from the same RTL.
- Spare-cell islands in every base layout, placed by the spares stage after global placement, every island flip-flop on a free-running leaf, and `make check-spares` holding each final layout to the cover rule, with bad layouts that must fail (in CI too).
- The metal-only revision remapped on the new 893 MHz base: no cell changed, 40 nets routed again, base layers, M8 and M9 frozen, equivalence against the patched synthesis.
- Hand-off views of all seven configurations (`make handoff`).
- The findings of release 1.3's review: the class-match loop (above), and the eight survivors of the extra mutant draw on the metal-only revision given tests or shown equivalent (run 012).

Open:

- Hold at FF keeps 4.4 to 13.2 ps of margin at sign-off. The 1 GHz ECO revision's +4.4 ps is the lowest of the seven.
- The ECO revisions of the 1 GHz and compact builds read 3.0 and 10.6 ps less setup than in release 1.3 (+71.3 against +74.3 ps, +86.2 against +96.8 ps). Their worst path is the allocation term that the patch changes, which the ECO stage repairs to its own 40 ps margin. Their bases are above their release 1.3 figures.
- The walk's four tag gates (enabled in 88% of the workload's cycles) and the lookup stages' five gates (67%) save little or nothing once the gates' own power is counted.
- The saving on the SRAMs rests on Liberty views that charge every clock edge the same energy, so a memory compiler's SRAMs would save less. The standard cells meet their own goal (4.1 to 5.4 mW against 6.4 to 7.4 mW).
- Each SRAM output's consumers and read cycles are listed in the specification from a reading of the RTL. No proof or assertion holds them, and no simulation can show a read of a stale word behind a gated clock.
- Sign-off's mutant draw leaves mutant 31, which `make proof-push-data` shows equivalent outside sign-off. The extra bench does not run on netlists, since gate simulation builds only the locked bench. A mutant of an earlier draft, a reset of the cycle count's top byte, shows only after 2^24 cycles, beyond a mutant run's time.
- The compact hand-off views were about 4.8 ps optimistic for hold at the long key and tag inputs with a BUFx4 driver in release 1.3, and the integration notes ask for 5 ps of margin there. That gap was not measured again on the new layouts, nor was the count of compact row gates that clock flip-flops on both sides of the phase-1 and bitmap columns.
- The metal change needs 18 gates and its 40 nets are exactly the goal's limit. Its mapping table is written for this change. The ECO and metal stages find base nets by simulation on random values, and sign-off's equivalence check proves both results.
- The 893 MHz trace cases have no phase-0 overflow under lookups, and the 893 MHz bench is locked. The 1 GHz case covers that stop. The metal bench's six tests share one run, since the bench takes at most twelve runs. A core-answered `ABORTED` cannot happen at 400 MHz, and the extra bench reaches it only with `hclk` slowed.
- The worst-update figure carries about 30 cycles of noise from the bench's random lookup stream.
- The IR estimate before routing rests on ratios to sign-off (0.71 on the release die, 0.76 on the compact outline), which were not measured again.
- The DRC deck runs on a sample of the die's windows, as the sign-off command chooses. The kit has no antenna rules.
- SRAM-dependent timing, power and IR drop rest on typical-only SRAM Liberty and are estimates, and sign-off counts the macros' Liberty power and the specification's figures together.
- The cell count is 33,894 placed (36,800 at 1 GHz, 36,410 compact) against the requirements' estimate of about 48,000.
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
| patch change | `check-patch-change`, `check-patch-change-fails` | the ECO and metal-only patches, applied to release 1.3's sources and to the checkout, remove and add the same lines, and the check fails on a changed patch |
| flow | `ci-flow` | synthesis through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equivalence | `equivalence` | the netlist of global placement proved equal to the RTL |
| early sign-off | `early` | `signoff run --early` on the placed DEF |
| floorplan | `check-floorplan` | utilization, outline, macro columns and orientations, keep-outs, pin sides, routing layers and scan chains of the placed design |
| bad inputs | `check-floorplan-fails`, `ci-flow-fails` | the floorplan check and the flow's constraint checks fail on a bad layout and a bad SDC |
| compact outline | `ci-compact` | the compact outline through placement with the flow's checks, its floorplan check, and that check failing on three bad compact layouts |
| spare cells | `ci-spares` | the spare cover of the compact placement with every island flip-flop on a free-running leaf, and the check failing on five bad layouts made from it |
| metal function | `ci-metal` | the metal patch applies without fuzz to a copy, its cases and model tests pass there, and `signoff run --only lock,design,bench` passes on it |

Other targets: `make place`, `make route`, `make gds` and `make final` build the base layout stage by stage, each saving a database and redone only when the content of its inputs changes. `make spares` places the spare islands after global placement. `make eco` builds the ECO revision on the base's final layout, and `make eco-metal` the metal-only revision on the 893 MHz base's (`build/rfc_engine_metal`). `GRADE=1g` selects the 1 GHz grade for any of them, with its build folders `build/rfc_engine_1g` and `build/rfc_engine_1g_eco`, and `OUTLINE=compact` the compact outline, with `build/rfc_engine_compact` and `build/rfc_engine_compact_eco`. `make signoff` rebuilds all seven configurations from a clean checkout, the three builds side by side with their logs in `build/signoff_logs`, and runs the whole sign-off on each, then the project's own checks (scan shift through every chain, a four-state simulation of the control outputs after reset, the utilization, outline, SLVT and cell-count targets, the slew at every clock-tree pin and the spare cover) and the path report. `make handoff` writes the hand-off views of all seven. `make spare-map` writes a layout's spare-cell map. `make eco-room` counts the free sites beside the allocator. `make ir-estimate` estimates the static drop of the placed design. `make model` runs the Murphi protocol models (outside CI). `make proof-push-data` proves that the walk drives no push data outside a walk, which shows sign-off's surviving mutant equivalent, and `make proof-push-data-fails` shows the proof failing on a bad walk (both outside CI, with SymbiYosys and z3). `scripts/power_report.py` and `scripts/gate_report.py` give a sign-off run's power by group, unit, macro and clock gate. `make cases` regenerates the trace cases. `make cell-units` counts cells by unit. `make layout-picture` draws the floorplan picture. Each check that the project writes has a `-fails` target that shows it failing on a bad input.

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD (pictures, SPEF extraction and the project's timing reports), KLayout (GDS merge), Verilator, Icarus Verilog, Python 3.11, GNU patch, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model`, Debian's `rumur`. Every file that names the four team tools or holds their options is in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, command schedule, ECO provisions, the 1 GHz grade, the compact outline, the spare cells, the metal-only revision and power with its clock gates
- [doc/interface.rst](doc/interface.rst): ports, registers, commands, contention and resets (base revision; the ECO and metal patches give those revisions')
- [doc/integration.rst](doc/integration.rst): integration notes, the block's clock gates and power, the spare cells of every build, the metal-only revision, the speed grades, the compact outline and the hand-off views of all seven configurations
- [doc/design_review.rst](doc/design_review.rst): the design review table
- [runs/README.rst](runs/README.rst): the run table and the run records

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file |
| `tb/` | the self-checking testbench, the SRAM simulation models and a unit bench of the class-match array |
| `model/` | the Python reference model, the cycle model and the trace case generator |
| `tests/` | the models' unit tests, the generated trace cases of both grades in `tests/cases/`, and an extra bench for mutants that the locked bench cannot reach |
| `formal/` | the proof behind sign-off's surviving mutant, with the script that takes the clock gates out of a copy of the RTL |
| `eco/` | the ECO revision's patch to the RTL, model, bench, cases and documents |
| `eco_metal/` | the metal-only revision's patch to the RTL, model, bench, cases and documents |
| `murphi/` | the protocol models of the command handshake and the update walk |
| `constraints/` | SDC by grade and mode (`func`, `shift`), in ps and fF |
| `flow/` | the layout's Tcl library, the spares stage, the ECO and metal-only stages, the hand-off rules, the settings, the 1 GHz grade's settings, the compact outline's settings and macro script, and the pin order |
| `tools/` | the tool include, the synthesis script and the tools' hooks |
| `signoff/` | the seven sign-off configurations, and the specification's locked limits of both grades and of the compact outline |
| `scripts/` | the project's own checks and reports |
| `runs/` | run records |
