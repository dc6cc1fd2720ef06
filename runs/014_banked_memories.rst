Run 014: the banked-memory derivative of the 893 MHz block, both revisions
==========================================================================

Commit ``3a312af``, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout (the banked ECO revision again at ``4e696bc``, below), four streams side by side (893 MHz with its ECO and metal-only revisions, 1 GHz, compact, banked), at most three sign-off runs at once. The banked derivative builds the bitmap tables and the phase-2 and phase-3 tables from ``fakeram7_128x64`` banks behind the release's wrapper ports (Banked memories in the specification), 21 macros where the release has 13, on the release die at 893 MHz. It is compared here with release 1.4's 893 MHz base and ECO revision (run 012).

What changed
------------

* Memory sets. ``flow/memories_release.mk`` and ``flow/memories_banked.mk`` give the macro masters and counts, the design description, the simulation models, the macro script and the set's settings. ``MEMORIES=banked`` selects the second. Synthesis, every layout stage, the flow and floorplan checks, scan, four-state and clock-slew checks, the GDS merge, the picture, the path report, the ECO and the hand-off take the set from the file.
* RTL. ``rtl/banked/sram_256x64.sv`` and ``rtl/banked/sram_256x128.sv``: depth on address bit 0, a strong ``clock_gate`` per bank on the bank's chip enable with ``scan_en`` as test enable, one ``depth_select`` register. ``design_banked.json`` is written by ``scripts/banked_design.py`` and compared by ``make check-cases``. The bank's simulation model is ``tests/macros/fakeram7_128x64.sv``.
* Layout. ``flow/macros_banked.tcl`` places each table's banks in one column. ``flow/memories_banked.tcl`` sets the banks one grid step apart and gives the ECO stage a loop margin of its own (below).
* Checks and reports. The floorplan check has the banked arrangement's rules and fails on three bad banked layouts. The path report names the ``p2_table`` bank-gate enables and the select registers' inputs. ``make signoff`` holds its four streams to three sign-off runs at once.

Released builds
---------------

After the memory-set change the 893 MHz base was rebuilt at eight threads, and in this run all three released bases were rebuilt from the RTL. Their files equal release 1.4's recorded build (run 012) byte for byte.

.. list-table:: SHA-256 of the rebuilt files (first 12 digits), equal to release 1.4's
   :header-rows: 1

   * - File
     - ``rfc_engine``
     - ``rfc_engine_1g``
     - ``rfc_engine_compact``
   * - synthesized netlist
     - ``f8ddf0950748``
     - ``a53358fac758``
     - ``f8ddf0950748``
   * - final netlist
     - ``03a0af9fdfb7``
     - ``4a3798dbde0b``
     - ``d9d00abfe19c``
   * - final DEF
     - ``96d76f88be36``
     - ``9aca53e9a0da``
     - ``619933c47735``

Macro arrangement
-----------------

Three trials on the banked placement were judged at global and detailed routing. The first stacked each table's banks abutted and mirrored about their shared edges (R180 and MY in the phase-2 column, MX and R0 in the phase-3 column), so that each bank multiplexer's two read pins lay within 18.3 um. Detailed routing stopped at once with no access point for 828 pins, every pin of the banks in MX or R180 (DRT-0073). A bank is 450 M4 tracks tall with its pins 0.06 um from its edges, so mirrored about the x axis its pins lie 0.036 um off the tracks. The second kept every bank in R0 or MY and still abutted them. Global routing left two gcell edges over their adjusted capacity (all with free tracks), and detailed routing ended with eight M4 spacing faults, one at each abutment, between the lowest read pin of the upper bank and the lower bank's edge. The third, kept, puts the banks of a column one 2.16 um grid step apart. Global routing then left no overflow, and detailed routing was clean.

.. code-block:: text

   trial 1  [ERROR DRT-0073] No access point for p3_table.u_bank_d0_low/rd_out[0] (fakeram7_128x64). 828 pins have none
   trial 2  Total          3063767        551296           17.99%             3 /  0 /  4
            route: 8 violations, 0 antenna violations, 0 wiring faults
   trial 3  Total          3061634        574184           18.75%             0 /  0 /  0
            [INFO GRT-9011] Tightest area (109.4, 52.4) (111.7, 54.7) um: 98% of what detailed routing can fill
            route: 0 violations, 0 antenna violations, 0 wiring faults

.. list-table:: Global routing over the bank faces, M6 (trial 3, and release 1.4's 893 MHz base of run 012)
   :header-rows: 1

   * - Table
     - Banked: nets across, tracks used, busiest bank
     - Release: nets across, tracks used
   * - ``p2_table``
     - 211; up to 40.1% over ``u_bank_d1_low``
     - 264; 23.5%
   * - ``p3_table``
     - 15; up to 4.7%
     - 22; 2.1%
   * - ``bitmap_a``
     - 64; up to 25.3% over ``u_bank_d1``
     - 46; 10.2%
   * - ``bitmap_b``
     - 100; up to 29.0% over ``u_bank_d1``
     - 140; 27.7%

The tightest area lies in the update sequencer just north of the gap between the bitmap columns, where the release's was too (99%). The worst paths at global routing of trial 3 were the walk's ``vec_x`` to ``vec_y`` path (+76.6 ps), the loop (+171.6 ps) and the ``p2_table`` bank-gate enables (+241.9 ps), so detailed routing started with timing met. ``make ir-estimate`` on the placement read 7.53 mV on ``VDD`` and 7.15 mV on ``VSS``.

Results
-------

The banked base gave SIGNOFF PASS with both power goals met, and the project's checks passed on it: scan shift through all eight chains (1,126 flip-flops in chains 0 to 5, 1,120 in chain 6, 416 in chain 7), the four-state run, the targets, the slew at every clock-tree pin (the 186 gates and the 21 macros' pins included) and the spare cover (30 islands, 2,795 near registers within 13.02 um, 5,467 others within 28.10 um, every island flip-flop on a free-running leaf). Its figures equal those of a run of the same sources before the clean run, which are used in this record where a figure is not part of ``signoff.csv``. Worst paths by group are at SS in ``func`` from ``make report-paths`` on sign-off's parasitics.

.. list-table:: 893 MHz base of release 1.4 (run 012) against the banked base
   :header-rows: 1

   * - Figure
     - ``rfc_engine``
     - ``rfc_engine_banked``
   * - power at TT, workload (mW)
     - 41.62
     - 48.19
   * - standard cells (mW)
     - 4.36
     - 5.42
   * - macros, Liberty and specification (mW)
     - 37.26
     - 42.78
   * - clock tree and gates (mW)
     - 2.38
     - 3.32
   * - registers (mW)
     - 1.43
     - 1.47
   * - logic (mW)
     - 0.54
     - 0.63
   * - setup, func SS (ps)
     - +125.7
     - +104.7
   * - setup, shift SS (ps)
     - +388.7
     - +124.8
   * - worst setup, class-match loop (ps)
     - +187.7
     - +179.1
   * - worst setup, row gate enables (ps)
     - +213.8
     - +194.2
   * - worst setup, SRAM read chain (ps)
     - +283.7
     - +187.6
   * - worst setup, SRAM inputs (ps)
     - +353.0
     - +242.4
   * - worst setup, ``p2_table`` bank-gate enables (ps)
     - none
     - +280.6
   * - worst setup, select registers' inputs (ps)
     - none
     - +357.9
   * - worst setup, input ports (ps)
     - +210.1
     - +200.3
   * - worst setup, output ports (ps)
     - +291.9
     - +228.4
   * - worst setup, hclk to clk (ps)
     - +388.7
     - +124.8
   * - worst setup, clk to hclk (ps)
     - +819.2
     - +826.6
   * - hold, FF (ps)
     - +10.9
     - +12.6
   * - utilization (%)
     - 48.5
     - 50.0
   * - cells, synthesized; placed
     - 27,455; 33,894
     - 27,653; 35,093
   * - macros; macro area (um2)
     - 13; 5,793
     - 21; 5,914
   * - clock gates; flip-flops
     - 178; 8,295
     - 186; 8,292
   * - clk latency, sign-off mean at SS (ps)
     - 212.3
     - 241.8
   * - worst clock-tree pin slew (ps)
     - 50.7
     - 52.2
   * - static drop, worst rail
     - 1.38%
     - 1.38%
   * - wire length (um)
     - 307,934
     - 330,717
   * - spare islands (on hclk)
     - 37 (4)
     - 30 (4)

Setup fell by 21.0 ps and stays 26.8 ps above the 893 MHz floor. The worst path is the walk's vector register into the bitmap chip enable (``vec_y[0]`` to ``bitmap_ce[1]``), the same cone as the release's worst (``vec_x[39]`` to ``bitmap_addr[5]``). The SRAM read chain lost 96 ps and the SRAM inputs 111 ps, the multiplexer level and the wire to the farther bank, and both keep over 180 ps. The ``p2_table`` bank-gate enables, out of the ``p1_table[1]`` read through the phase-1 select, keep +280.6 ps, and the select registers +357.9 ps. The ``hclk`` to ``clk`` crossing into the walk's phase flag (``cmd_op[0]`` to ``table_phase3``) fell from +388.7 to +124.8 ps: the path now runs through 20 cells of the RVT threshold, which the repair leaves since the path keeps over its margin. That crossing is bounded to one core period and also sets the ``shift`` figure. Hold at FF is +12.6 ps, at ``ahb_hwdata[7]`` into an address range register.


ECO revision
------------

The ECO revision is the same ``eco/`` patch (``make check-patch-change`` passes) and the same ECO stage on the banked base's final database, with the banked description written again from the patched copy (``design_banked.json`` in ``build/rfc_engine_banked_eco/src``), so synthesis, bench and equivalence judge the banked patched RTL. The six new flip-flops join the leaves that their registers' gates give, the three of ``CTRL.RESERVE`` a free-running ``hclk`` leaf and the three held reserve bits the leaf behind ``cmd_sync``'s command gate, and chain 7.

The first ECO run on the banked base left the allocation term at +24.7 ps by the stage's own estimate. The patched synthesis of the banked RTL maps the reserve compare with the loop's late select (``taken``, from the any-match tree) at its carry end, six cells before ``alloc_term``, where the release's patched synthesis has four (about 255 against 165 ps after the select). The ECO stage repairs the term it changes only to its 10 ps margin. A setting of the ECO stage, ``eco_loop_margin``, now repairs the allocation term to a margin of its own by a setup uncertainty on its clock pin for the repair alone. It is off in the released builds, whose ECO revisions are unchanged, and 130 ps in the banked build.

.. list-table:: ECO stage trials on the banked base (the stage's own estimate at SS)
   :header-rows: 1

   * - Repair of the allocation term
     - Placed
     - Repaired
     - Routed
     - Cells added, resized, moved
   * - to the common 10 ps, few cells (first run)
     - -43.7 ps
     - +23.3 ps
     - +24.7 ps
     - 60, 5, 6
   * - to 130 ps, few cells (the clean run at ``3a312af``)
     - -43.7 ps
     - +89.1 ps
     - +80.0 ps
     - 60, 18, 7
   * - to 130 ps, and every path to 100 ps, few cells (kept, ``4e696bc``)
     - -43.7 ps
     - +87.9 ps
     - +81.3 ps
     - 60, 23, 8
   * - to 130 ps, every step of the repair
     - -43.7 ps
     - +137.5 ps
     - +113.2 ps
     - 105, 1,161, 96
   * - to 130 ps, few cells, area worth 20 times more
     - -43.7 ps
     - +86.7 ps
     - +80.0 ps
     - 60, 17, 7

The few-cell repair stops at +89.1 ps, as the compare needs its cone rebuilt, which that repair leaves out. The full repair reaches the aim but resizes 1,161 cells, most of them in the loop's shared match cone, far over the ECO's limit of 200 cells added or resized. The settings kept stay within the limits.

A first sign-off of the ECO revision, in the clean run at ``3a312af``, passed but read +70.0 ps of ``func`` setup, under the 893 MHz floor of +77.9 ps. Its worst path was the ``hclk`` to ``clk`` crossing into the walk's phase flag (``cmd_op[0]`` to ``table_phase3``), at +124.8 ps on the base: the patch adds the reserve compare's loads to the held command fields, and the ECO stage's 10 ps margin leaves a path at +70 ps as it is. The banked build's ECO stage now repairs every path to 100 ps (``eco_setup_margin``, commit ``4e696bc``), which the few-cell repair reaches on that path with five more cells resized and one more moved. The ECO revision was then rebuilt and signed off again with ``make signoff-eco MEMORIES=banked SIGNOFF_FLAGS=--record`` in the same checkout. The banked base's stages were redone there, since the settings file changed, and its final DEF came out byte for byte the same (``0b00f2049642``).

.. list-table:: ECO revisions at sign-off: release 1.4's 893 MHz (run 012) and the banked derivative
   :header-rows: 1

   * - Figure
     - ``rfc_engine_eco``
     - ``rfc_engine_banked_eco`` at ``3a312af``
     - ``rfc_engine_banked_eco`` at ``4e696bc``
   * - cells added + resized; moved (limits 200, 600)
     - 61; 0
     - 78; 7
     - 83; 8
   * - setup, func SS (ps)
     - +122.6
     - +70.0
     - +85.2
   * - class-match loop (ps)
     - +122.6
     - +106.9
     - +107.8
   * - hclk to clk (ps)
     - +386.5
     - +70.0
     - +85.2
   * - hold, FF (ps)
     - +10.9
     - +12.6
     - +12.6
   * - power, standard cells (mW)
     - 41.62, 4.36
     - 48.19, 5.42
     - 48.19, 5.42
   * - chains 0 to 5, 6, 7 (flip-flops)
     - 1,126, 1,123, 422
     - 1,126, 1,120, 422
     - 1,126, 1,120, 422

The ECO revision signs off with every sign-off check and the project's checks passing, and its setup is above the floor. Its class-match loop, +107.8 ps, is under the +122.6 ps that the specification sets for the derivative's ECO revision (row 48 of the design review). The allocation term's six levels after the loop's select are the cause. Rebuilding that cone by the router's full repair reached the margin only by resizing over a thousand cells, and a patched synthesis that puts the select last, or a change to the patch, was not tried.


Power by macro
--------------

The banks are not used alike. Address bit 0 of the phase-2 and phase-3 tables is bit 4 of a phase-1 class, and the workload's classes are mostly below 16, so their depth-0 banks are enabled in 54.6% of the cycles and their depth-1 banks in 13.1%. Every access clocks the two banks of one depth, so the release's 67.8% of one macro becomes 54.6% + 13.1% of two banks each. Each bank's view charges a clock edge as a whole 256-word macro does, and eight more macros leak, so the macro group rose by 5.52 mW, against the estimate of about 5.5 mW.

.. list-table:: Banks in the workload run (``scripts/power_report.py`` on the sign-off run of the banked base)
   :header-rows: 1

   * - Banks
     - Clocked and enabled, share of core cycles
     - Liberty power each (mW)
   * - ``p2_table`` and ``p3_table``, depth 0 (low and high)
     - 54.6%
     - 1.45
   * - ``p2_table`` and ``p3_table``, depth 1 (low and high)
     - 13.1%
     - 0.45
   * - ``bitmap_a`` and ``bitmap_b``, depth 0
     - 41.3%, 41.4%
     - 1.12, 1.13
   * - ``bitmap_a`` and ``bitmap_b``, depth 1
     - 35.2%
     - 0.98

The standard cells rose by 1.06 mW, 0.90 mW of it in the clock tree. The tree builder made 1,127 buffers for ``clk`` where it made 549 on release 1.4's 893 MHz base, for nearly the same sinks (7,876), and the mean ``clk`` latency at the registers rose from about 230 to 262 ps at detailed routing. The cause was not traced. The banked base still meets the standard-cell goal (5.42 mW against 6.8 mW).

Bench and mutants
-----------------

The locked bench passes on the banked RTL and, in sign-off, on the banked netlists, with line and branch coverage of 99.4% and 99.3%. The wrappers' unit bench (``make check-banked-sram``, in CI) makes accesses at both depths and both halves, adjacent accesses to different banks, holds the output through gated cycles with the address and write enable moving, and checks that ``scan_en`` opens every bank gate and that an access clocks one bank of a bitmap table and two of a phase-2 or phase-3 table. ``make check-banked-sram-fails`` shows each of its checks failing on a broken copy of a wrapper.

Sign-off's mutant draw on the banked base caught 29 of 30 and 19 of 20 control mutants. Two survived. Mutant 31 (``rtl/update_seq.sv:267``, the push data's case match) is the one that ``make proof-push-data`` shows equivalent (run 012). Mutant 109 holds ``bitmap_a``'s chip enable at 1 in the depth-1 bank's enable, so that bank is clocked and enabled whenever address bit 0 is 1. No port of the block shows it, because every consumer reads a wrapper's output only in the cycle after its read. The unit bench's hold check fails on it (the ``ce_stuck`` case of ``make check-banked-sram-fails``). A check in the extra bench was also tried outside sign-off. A bound check on the wrappers' held output does not reach sign-off's mutant runs, which simulate a flattened netlist where only the ports, macros and gates keep their names, so it was paired with a check on the macro models that no chip enable is high in the cycle after a core reset edge, and the core-abort run was lengthened to cut an insert with a core reset in each of its last 12 cycles. With these, sign-off's mutant run on the banked base caught mutant 109 and 20 of 20 control mutants. The reset check rests on the RTL's resets, not on a rule of the specification, and the change is not part of this release.

Compact hand-off measurements
-----------------------------

Release 1.4's compact layouts (run 012) were measured again with the views and files of its recorded build, by ``make handoff-hold-gap`` and ``make count-row-gates``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 010)
     - Release 1.4 (run 012), base and ECO
   * - hold gap at FF, view with a BUFx4 driver over flat timing, worst key or tag input
     - 4.8 ps at ``lookup_tag[6]``
     - 4.31 and 4.30 ps at ``lookup_tag[0]`` (1.98 and 1.97 ps at ``lookup_tag[10]``, below 0 at the others)
   * - row gates with flip-flops on both sides of the phase-1 and bitmap columns
     - 48 of 64 (960 flip-flops west, 2,188 east)
     - 28 of 64 (690 west, 1,114 east, 44 in the row between the columns' lower and upper macros)

Only ``lookup_tag[0]`` and ``lookup_tag[10]`` still drive their first cell far from the pin (95 and 79 um, 18.0 and 10.7 fF). The 5 ps of extra hold margin that the integration notes ask for still covers the gap, and the notes now give these figures. The count takes the side of a flip-flop from its placement origin against the halos' edges, as run 010 did. Only ``func`` and a BUFx4 driver were tried.

CI
--

``bash .ci/run`` on a clean checkout of ``4e696bc`` passed all 19 steps in 1,500 s (25.0 minutes), while three release runs, a sign-off run and two hand-off builds shared the machine. The new step ``banked`` (the banked bench, the banked flow through global placement with its checks, the floorplan check and its bad cases, and the wrappers' unit bench) took 115 s.

.. code-block:: text

   tools 0  model 71  cases 73  cases-bad-input 41  signoff-function 450  grade-function 46  eco-function 66
   patch-change 2  patch-change-bad-input 1  flow 46  equivalence 16  early 173  floorplan 81
   floorplan-bad-input 1  flow-bad-input 2  compact-floorplan 131  compact-spares 12  banked 115  metal-function 173
   ci: 19 passed, 0 failed

Release 1.4's CI took 893 s on a machine without other runs, so this figure is not a like-for-like comparison, and CI was not timed again on a quiet machine.

Not run or not met
------------------

* The banked ECO revision's class-match loop is +107.8 ps against the +122.6 ps set for it (above).
* The tree builder made twice the ``clk`` buffers of the release's 893 MHz base (1,127 against 549), with about 30 ps more latency and 0.9 mW more clock power. The cause was not traced.
* Sign-off's mutant draw leaves mutant 109, which no port shows and the unit bench catches, and mutant 31, shown equivalent by ``make proof-push-data``. The extra-bench checks that catch mutant 109 in sign-off are not part of this release.
* The unit bench counts gate edges and checks the banks' chip enables by instance names, with zero-delay models.
* The bank power figures come from views with no bank-level energy and are estimates. The depth split (54.6% against 13.1% of the cycles) rests on the workload's class numbers.
* The ``hclk`` to ``clk`` crossing into the walk's phase flag fell from +388.7 to +124.8 ps on the banked base, through 20 RVT cells that the repair leaves above its margin.
* Release runs that had not finished when this record was written are listed in the README.
* The compact measurements cover only ``func`` and a BUFx4 driver.
