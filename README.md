# Bokaro-RFC

Bokaro-RFC is a recursive-flow-classification engine with incremental rule update. It is one per-port slice of a router DPU and sits between the header parser and the action stage. Each core clock cycle it takes a 48-bit key (IPv4 destination and 16-bit VRF) with a 16-bit tag and returns the lowest-indexed matching rule of up to 64 range rules, six cycles later. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue, and every lookup sees the rule set wholly before or wholly after a change. The block is implemented flat in ASAP7 at 893 MHz, with 13 SRAM macros. It ships in two revisions of one footprint: the base revision, and the ECO revision, which adds an allocator reserve of free class IDs (`CTRL.RESERVE`) by a functional ECO on the base revision's routed layout.

![Routed layout](doc/layout.png)

The routed base layout, 224 x 114 um. The six phase-0 tables and phase-1 table 2 stand in the west column, phase-1 tables 0 and 1 beside them, the class-match array and the update sequencer in the middle with both bitmap macros on the south edge, and the phase-2 and phase-3 tables in the east columns. Supply straps are hidden.

## Sign-off

Both revisions are signed off. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit `b9e4e3f` built both from the RTL to GDS, gave **SIGNOFF PASS** for each, and passed the project's own checks on each (runs 004 and 005, [runs/004_base_closure.rst](runs/004_base_closure.rst) and [runs/005_eco_revision.rst](runs/005_eco_revision.rst)). Later commits change only records and documents.

**Release 1.0 is commit `faf52d9`.** It holds the sources and scripts of `b9e4e3f` with the recorded figures, run records and documents. `signoff run --release` on the build of that run, with the records of commit `2003abe` (the same sources as `faf52d9`), gave SIGNOFF PASS for the base revision (29 checks passed, record 20 of 20) and for the ECO revision (30 checks passed, record 21 of 21). `make handoff` in a clean checkout of `2003abe` wrote the views of both revisions into `build/handoff/base` and `build/handoff/eco`, from layouts identical to the sign-off run's, with the pin order checked on both LEF files. CI (`bash .ci/run`) passed 11 of 11 steps on a clean checkout of `faf52d9`. Figures that rest on the typical-only SRAM Liberty (timing at the macro pins, power, IR drop) are estimates.

## Targets and results

| Target | Specification | Base revision (run 004) | ECO revision (run 005) |
|---|---|---|---|
| lookup rate | one per cycle | 1.00 per cycle (peak) | 1.00 per cycle |
| lookup latency | constant, at most 7 cycles | 6 cycles, spread 0 | 6 cycles, spread 0 |
| worst-case update at full load | at most 40,000 cycles | 11,381 cycles in the workload run; about 15,900 by count for full tables | 11,408 cycles in the workload run |
| core clock at SS, 0.63 V, 100 C | 1.119 ns, 35 ps setup uncertainty | setup slack +150.6 ps (func), +371.1 ps (shift), TNS 0 | setup slack +100.7 ps (func), +372.0 ps (shift), TNS 0 |
| hold at FF | 10 ps uncertainty | hold slack +12.8 ps | hold slack +12.4 ps |
| fabric clock | 2.5 ns, 75 ps setup uncertainty | met in both modes | met in both modes |
| port budgets | key 450 ps in, result 560 ps out, AHB 1.25 ns each way | met; port skew 6.7 ps | met; port skew 6.7 ps |
| clock slew | 60 ps at every clock-tree pin (specification), at register pins at TT (sign-off) | 46.0 ps worst tree pin at SS; 31.5 ps at registers at TT; skew 14.8 ps | 46.0 ps worst tree pin at SS; 31.5 ps at registers at TT; skew 14.9 ps |
| outline | 2:1, die 25,500 to 25,600 um2 at RTL freeze | core 219.78 x 109.89 um (2.000:1), die 224.1 x 114.21 um (25,594 um2) | unchanged (frozen) |
| utilization | 47% | 46.6% at the floorplan, 49.3% after the tree and repairs | 49.3% (frozen floorplan) |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used, supply pins on M9 | same |
| SLVT share | at most 35% of cells | 6.2% (2,262 of 36,684) | 6.2% (2,264 of 36,719) |
| cells | about 48,000 (estimate) | 31,180 synthesized, 36,684 placed (by unit in the specification) | 31,170 synthesized, 36,719 placed |
| ECO disturbance | at most 200 cells added or resized, 600 moved | | 66 added or resized (61 added, six of them flip-flops, 5 resized), 3 moved, 26 removed; ports, pins, pin order, outline and clock tree unchanged |
| static IR drop | at most 2% per rail | 1.83% (12.8 mV), estimate | 1.83% (12.8 mV), estimate |
| power (TT, workload) | macro power 0.6 to 2.2 mW each | 54.8 mW, of which 47.0 mW in the macros, estimate | 54.8 mW, of which 47.0 mW in the macros, estimate |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS clean | 0 violations; LVS clean |
| bench coverage | 90% of lines and branches | 99.0% of lines, 99.0% of branches | 99.0% of lines, 99.0% of branches |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |

## Status

Closed:

- The specification, interface and integration notes, and the design review table with each case's test, including the review of the ECO plan (rows 15 to 20) and a fault found later in the clear's first cycle (row 21, fixed with a failing test first).
- The reference model with a cycle model of the command schedule, its generated trace cases, and the two Murphi protocol models (`make model`). The trace runs compare every command's `CYCLES`, its `irq` edge and every lookup answer during commands exactly with the model.
- The full-size RTL at `CLASS_ROWS` = 64, the self-checking testbench (twelve runs), coverage and mutants on both revisions.
- The base revision's layout with a clock-path slew limit of 60 ps met at every tree pin, in both modes at every corner, and a check of it in `make signoff`.
- The ECO revision: RTL, model and bench changes as a patch in `eco/`, a scripted ECO on the base revision's final layout, and its own sign-off configuration with a frozen table and disturbance goals.
- Hand-off views of both revisions (`make handoff`): GDS, abstract LEF with the pin order checked, Liberty of both modes at SS, TT and FF, netlist, SPEF from sign-off's extraction rules, and SDC that reads without the sign-off installation.

Open:

- Hold at FF keeps about 12 ps of margin in both revisions.
- The clock-path slew limit took the `clk` tree from four levels to seven, so latency at SS rose from 190.8 ps to 215.7 ps, while skew fell to 14.8 ps.
- The ECO revision's worst setup path (+100.7 ps) runs through the new reserve compare into the allocation term. The ECO stage finds the changed endpoints by simulation on random values, and sign-off's equivalence check against the patched synthesis proves the result.
- The hand-off timing views read hold at FF about 1 ps below sign-off (11.8 ps against 12.8 ps). The port driver, which the views leave out, is the likely cause and was not confirmed.
- No trace case has a phase-0 overflow under lookups, so that stop is compared cycle for cycle only in phase-1 table 2; the overflow run covers phase-0 capacity without the cycle comparison.
- Mutant 102 survives. It changes the range select only for chunk codes that the walk never uses with it, so it is equivalent at the ports by the argument in run 004, which no proof has confirmed.
- The DRC deck runs on a sample of the die's windows, as the sign-off command chooses. The kit has no antenna rules.
- SRAM-dependent timing, power and IR drop rest on typical-only SRAM Liberty and are estimates.
- The cell count is 36,684 placed against the requirements' estimate of about 48,000. The specification gives the count by unit and why the estimate was high.
- The clear's forced-miss span cannot be observed at the ports after its first cycle, because every answer after a clear is a miss anyway.
- The locked limits were not found to misstate the requirements, and `signoff/pending` lists nothing.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It calls these make targets:

| Step | Make target | What it does |
|---|---|---|
| tools | `check-tools` | every required tool is on the path |
| model | `check-model` | the reference model's and cycle model's unit tests |
| cases | `check-cases` | the committed trace cases equal what their generator writes |
| function | `ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` on the base revision |
| ECO function | `ci-eco` | the ECO patch applies without fuzz to a copy, and `signoff run --only lock,design,bench` passes on it |
| flow | `ci-flow` | synthesis through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equivalence | `equivalence` | the netlist of global placement proved equal to the RTL |
| early sign-off | `early` | `signoff run --early` on the placed DEF |
| floorplan | `check-floorplan` | utilization, outline, macro columns and orientations, keep-outs, pin sides, routing layers and scan chains of the placed design |
| bad inputs | `check-floorplan-fails`, `ci-flow-fails` | the floorplan check and the flow's constraint checks fail on a bad layout and a bad SDC |

Other targets: `make place`, `make route`, `make gds` and `make final` build the base layout stage by stage, each saving a database and redone only when the content of its inputs changes. `make eco` builds the ECO revision on the base's final layout. `make signoff` rebuilds both revisions from a clean checkout to GDS and runs the whole sign-off on each, then the project's own checks (scan shift through every chain, a four-state simulation of the control outputs after reset, the utilization, outline, SLVT and cell-count targets, and the slew at every clock-tree pin) and the path report. `make handoff` writes the hand-off views of both revisions. `make model` runs the Murphi protocol models (outside CI). `make cases` regenerates the trace cases. `make cell-units` counts cells by unit. Each check that the project writes has a `-fails` target that shows it failing on a bad input.

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD (pictures, SPEF extraction and the project's timing reports), KLayout (GDS merge), Verilator, Icarus Verilog, Python 3.11, GNU patch, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model`, Debian's `rumur`. Every file that names the four team tools or holds their options is in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, command schedule and ECO provisions
- [doc/interface.rst](doc/interface.rst): ports, registers, commands, contention and resets (base revision; the ECO patch gives the ECO revision's)
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views of both revisions
- [doc/design_review.rst](doc/design_review.rst): the design review table
- [runs/README.rst](runs/README.rst): the run table and the run records

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file |
| `tb/` | the self-checking testbench, the SRAM simulation models and a unit bench of the class-match array |
| `model/` | the Python reference model, the cycle model and the trace case generator |
| `tests/` | the models' unit tests, and the generated trace cases in `tests/cases/` |
| `eco/` | the ECO revision's patch to the RTL, model, bench, cases and documents |
| `murphi/` | the protocol models of the command handshake and the update walk |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF |
| `flow/` | the layout's Tcl library, the ECO stage, the hand-off rules, its settings and the pin order |
| `tools/` | the tool include, the synthesis script and the tools' hooks |
| `signoff/` | the sign-off configurations of both revisions, the specification's locked limits |
| `scripts/` | the project's own checks and reports |
| `runs/` | run records |
