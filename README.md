# Bokaro-RFC

Bokaro-RFC is a recursive-flow-classification engine with incremental rule update. It is one per-port slice of a router DPU and sits between the header parser and the action stage. Each core clock cycle it takes a 48-bit key (IPv4 destination and 16-bit VRF) with a 16-bit tag and returns the lowest-indexed matching rule of up to 64 range rules, six cycles later. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue, and every lookup sees the rule set wholly before or wholly after a change. The block is implemented flat in ASAP7 at 893 MHz, with 13 SRAM macros.

![Routed layout](doc/layout.png)

The routed layout, 224 x 114 um. The six phase-0 tables and phase-1 table 2 stand in the west column, phase-1 tables 0 and 1 beside them, the class-match array and the update sequencer in the middle with both bitmap macros on the south edge, and the phase-2 and phase-3 tables in the east columns. Supply straps are hidden.

## Targets and results

The base revision is signed off: `make signoff` from a clean checkout at commit `4515bd7` gave **SIGNOFF PASS** and passed the project's own checks (run 003, [runs/003_signoff_pass.rst](runs/003_signoff_pass.rst)). The RTL is frozen at commit `fb3edfe`. The ECO revision is not built yet. Figures that rest on the typical-only SRAM Liberty (timing at the macro pins, power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| lookup rate | one per cycle | 1.00 per cycle (peak) | bench workload, run 003 |
| lookup latency | constant, at most 7 cycles | 6 cycles, spread 0 | bench workload, run 003 |
| worst-case update at full load | at most 40,000 cycles | 11,381 cycles (delete); about 15,900 by count for full tables | bench workload, run 003; specification, Update cycle budget |
| core clock at SS, 0.63 V, 100 C | 1.119 ns, 35 ps setup uncertainty | setup slack +137.1 ps (func), +239.3 ps (shift) | sign-off, run 003 |
| hold at FF | 10 ps uncertainty | hold slack +11.2 ps | sign-off, run 003 |
| fabric clock | 2.5 ns, 75 ps setup uncertainty | met in both modes | sign-off, run 003 |
| port budgets | key 450 ps in, result 560 ps out, AHB 1.25 ns each way | met; port skew 11.8 ps | sign-off, run 003 |
| clock slew at register pins | at most 60 ps (typical) | 32.6 ps; skew 22 ps | sign-off, run 003 |
| outline | 2:1 | core 219.78 x 109.89 um (2.000:1), die 224.1 x 114.21 um | targets check, run 003 |
| utilization | 47% | 47.0% at the floorplan, 49.8% after the tree and repairs | targets check, run 003 |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used, supply pins on M9 | sign-off routing, run 003 |
| SLVT share | at most 35% of cells | 1.2% (468 of 37,605) | targets check, run 003 |
| cells | about 48,000 (estimate), ceiling 96,000 | 31,141 synthesized, 37,605 placed | sign-off size and targets, run 003 |
| static IR drop | at most 2% per rail | 1.83% (12.8 mV), estimate | sign-off, run 003 |
| power (TT, workload) | macro power 0.6 to 2.2 mW each | 54.7 mW, of which 47.0 mW in the macros, estimate | sign-off, run 003 |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS clean | sign-off, run 003 |
| bench coverage | 90% of lines and branches | 99.0% of lines, 99.0% of branches | sign-off, run 003 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off, run 003 |

## Status

Closed:

- The specification, interface and integration notes, and the design review table with each case's test.
- The reference model, its trace cases, and the two Murphi protocol models (`make model`), which set the minimum reset lengths (12 `clk` cycles for `rst_n`, 4 `hclk` cycles for `hresetn`).
- The full-size RTL at `CLASS_ROWS` = 64, the self-checking testbench (eleven runs), coverage and mutants.
- The layout to GDS with scan chains, clock trees, routing and fill, a whole sign-off with SIGNOFF PASS, and the hand-off views (`make handoff`: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC).

Open:

- The ECO revision (the allocator reserve in `CTRL` bits 10:8) is not built: no patch in `eco/`, no ECO script and no `signoff/rfc_engine_eco.toml` yet.
- The synthesized design has 31,141 cells against the plan's estimate of about 48,000. `CLASS_ROWS` is at the top of its range, so no setting comes nearer, and the estimate stays an estimate.
- The row clock gates' inputs reach 69 ps of slew at SS in the flow's reports; no check holds clock pins other than the registers' to a limit.
- Hold at FF has 11.2 ps of margin, on the write data into `p2_table`.
- The hand-off SPEF, from the router's own extraction, reads about 10% more wire capacitance than sign-off's extraction of the same layout, so it is pessimistic. The Liberty views model `func` only.
- Two control mutants survive (the end of the six-cycle drain, and a chunk select that the walk never reads); the records give the reasons.
- The reference model does not predict a walk's cycle count, so walk timing is held only to the 40,000-cycle bound and to the before-or-after rule, not compared cycle for cycle.
- The DRC deck runs on a sample of the die's windows, as the sign-off command chooses.

Note on the mutant check: it simulates the RTL through a netlist in which one variable-based part-select became a negative-based select, which the simulator evaluates wrongly (run 002). The switch's slot write now uses a fixed index for each slot, with the same function, so the netlist holds no such select.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It calls `make ci`, which runs:

| Step | Make target | What it does |
|---|---|---|
| tools | `check-tools` | every required tool is on the path |
| model | `check-model` | the reference model's unit tests against a brute-force rule matcher |
| cases | `check-cases` | the committed trace cases equal what their generator writes |
| function | `ci-signoff` | `signoff run --only lock,design,bench,coverage,mutants` |
| flow | `ci-flow` | synthesis through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| equivalence | `equivalence` | the netlist of global placement proved equal to the RTL |
| early sign-off | `early` | `signoff run --early` on the placed DEF |
| floorplan | `check-floorplan` | utilization, outline, macro columns and orientations, keep-outs, pin sides, routing layers and scan chains of the placed design |
| bad inputs | `check-floorplan-fails`, `ci-flow-fails` | the floorplan check and the flow's constraint checks fail on a bad layout and a bad SDC |

Other targets: `make place`, `make route`, `make gds` and `make final` build the layout stage by stage, each saving a database and redone only when the content of its inputs changes. `make signoff` rebuilds everything from a clean checkout to GDS and runs the whole sign-off, then the project's own checks (scan shift through every chain, a four-state simulation of the control outputs after reset, and the utilization, outline, SLVT and cell-count targets). `make model` runs the Murphi protocol models (outside CI). `make cases` regenerates the trace cases.

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD (pictures), KLayout (GDS merge), Verilator, Icarus Verilog, Python 3.11, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model`, Debian's `rumur`. Every file that names the four team tools or holds their options is in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, commands, contention and resets
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the design review table
- [runs/README.rst](runs/README.rst): the run table and the run records

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, the SRAM simulation models and a unit bench of the class-match array |
| `model/` | the Python reference model and the trace case generator |
| `tests/` | the model's unit tests, and the generated trace cases in `tests/cases/` |
| `murphi/` | the protocol models of the command handshake and the update walk |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF |
| `flow/` | the layout's Tcl library, its settings and the pin order |
| `tools/` | the tool include, the synthesis script and the tools' hooks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run records |
