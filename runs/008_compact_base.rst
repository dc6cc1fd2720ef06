Run 008: compact outline, base revision, SIGNOFF PASS
=====================================================

Commit ``0e5104a``, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout. The make builds and signs off three streams side by side, the 893 MHz block on the release die, the 1 GHz grade and the compact outline, each its base revision and then its ECO revision on that base's final layout. This record covers the compact base revision (``rfc_engine_compact``), the four released configurations of the same run and the findings of release 1.1's review. Run 009 covers the compact ECO revision. The figures of all six configurations are in ``runs/signoff.csv``.

The compact outline takes the frozen RTL, the 893 MHz constraints, the design description and the trace cases as they are, on a die of 339 rows (187.38 x 95.85 um, 17,960 um2). Its choices are in ``flow/outline_compact.tcl`` and ``flow/macros_compact.tcl``. Each idea was judged at global routing with the router's estimate, and the last two with sign-off's extraction as well.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Global routing (repaired setup, edges over the derated capacity)
     - Outcome
   * - A
     - ``p1_table[2]`` back to back with ``p1_table[1]``, bitmap column back to back with ``p2_table``, hold margin 15 ps
     - +54.1 ps, 17 edges; the worst path the allocator's free-row logic
     - dropped: the array spilled west of the phase-1 column and crowded the pin face of ``p1_table[1]`` (tightest area 105% of what detailed routing can fill)
   * - B
     - bitmap column back to back with the phase-1 column, ``p1_table[2]`` back to back with ``p2_table``
     - +95.6 ps, 4 edges
     - arrangement kept; detailed routing +98.0 ps but hold +7.7 ps against the release's +12.4 ps
   * - C
     - B with hold repaired to 20 ps and the ECO's repair margin at 40 ps
     - +117.7 ps, 10 edges
     - routed at +122.5 ps and +17.9 ps hold; a trial sign-off of this layout passed every check but the record, and the project's clock-slew check failed at one pin (60.7 ps, below)
   * - D
     - C with a soft blockage of 35% density over the room west of the phase-1 column
     - +29.0 ps, 196 edges, 1.6% of the die over 100%
     - dropped: the array then formed one block, but the middle overflowed and 73 tree pins exceeded 60 ps at placement
   * - E
     - C with the clock tree built to 50 ps
     - +111.6 ps at global routing, +101.6 ps routed, 10 edges
     - kept: worst tree pin 50.1 ps at sign-off

All edges over the derated capacity had free tracks left (``GRT-9010``), as on the release die, and every routed layout had no router violation. A class-match region (a placement fence for the array's registers) was tried before D and could not run, since the router closes every region to other cells whatever its type, and the array's unnamed logic cells are not in the region.

Attempt C's clock-slew miss came from the array's spill. Part of the array takes the room under the phase-0 stack, and row gate ``g_row[28]`` clocked flip-flops there and in the middle. Its clock net ran from the gate at (95.1, 87.0) um to a leaf buffer at (20.5, 29.4) um over the bitmap and phase-1 columns, where no buffer can stand, and reached 60.7 ps at that buffer's input at SS in both modes. With the tree built to 50 ps the same kind of net reads 50.1 ps (``clkbuf_leaf_0__08919_/A``), and ``clk`` latency at SS rose from about 233 to about 282 ps at the registers by the router's figure.

Congestion over the macro columns at global routing, first arrangement against this run's (nets across on M6 and the share of M6 tracks):

.. list-table::
   :header-rows: 1

   * - Macro
     - Attempt A
     - Run 008
   * - ``p1_table[0]``, ``p1_table[1]``
     - 197 (38%), 245 (46%)
     - 117 (22%), 256 (49%)
   * - ``p1_table[2]``
     - 231 (44%), west of the middle
     - 167 (33%), east of the middle
   * - ``bitmap_a``, ``bitmap_b``
     - 134 (24%), 119 (22%)
     - 120 (23%), 250 (49%)
   * - ``p2_table``, ``p3_table``
     - 202 (20%), 27 (3%)
     - 264 (25%), 29 (3%)
   * - tightest area
     - 105% at the west pin face of ``p1_table[1]``
     - 103% in the west channel beside ``p0_table[5]``, 0.0% of the die over 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 (release die)
     - Run 008, compact base
   * - die; core rows
     - 224.1 x 114.21 um (25,594 um2); 407
     - 187.38 x 95.85 um (17,960 um2); 339
   * - setup WNS, func, SS
     - +150.6 ps
     - +112.3 ps
   * - setup WNS, shift, SS
     - +371.1 ps
     - +128.8 ps
   * - setup TNS, both modes, SS
     - 0
     - 0
   * - hold WNS, FF (both modes)
     - +12.8 ps
     - +15.4 ps
   * - ``clk`` mean arrival at the port registers, SS; port skew
     - 215.7 ps; 6.7 ps
     - 262.7 ps; 6.7 ps
   * - worst clock-tree pin at SS
     - 46.0 ps
     - 50.1 ps
   * - synthesized cells; placed cells, cell area, utilization
     - 31,180; 36,684, 5,987 um2, 49.3%
     - 31,180; 39,257, 6,228 um2, 72.3%
   * - SLVT share
     - 6.2%
     - 0.8% (306 cells)
   * - wire length, router and DRC violations
     - 319,457 um, 0, 0
     - 321,563 um, 0, 0
   * - static IR drop, worst rail
     - 1.83% (12.8 mV)
     - 1.59% (11.1 mV)
   * - worst update in the workload run
     - 11,381 cycles
     - 11,381 cycles
   * - free sites within 8 um of the allocation term (``make eco-room``)
     - 7,164
     - 6,257

The drop estimate before routing (``make ir-estimate``) read 8.41 mV on ``VSS`` at ``p0_table[0]``, which run 004's ratio of 0.71 made 11.8 mV. Sign-off read 11.1 mV at the same macro, a ratio of 0.76. The M7 and M8 straps at 7.2 um more than make up for the same power on 30% less area.

Worst paths by group, from ``make report-paths`` on sign-off's parasitics in ``func`` mode (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 004
     - Run 008, compact base
   * - class-match loop
     - +188.0
     - +112.3, ``g_row[1].valid`` to ``first_free[59]``
   * - row gate enables
     - +188.0
     - +137.6, ``cand_bitmap[25]`` to ``g_row[10]`` gate enable
   * - SRAM read chain
     - +252.3
     - +220.3, ``p3_table`` to ``u_walk.fetch_word[2]``
   * - SRAM inputs
     - +252.9
     - +256.1, ``s4_valid`` to ``p3_table`` address
   * - input ports
     - +237.2, a key input
     - +163.2, ``rst_n`` to ``second_free[12]``
   * - output ports
     - +261.2
     - +241.8, ``result_rule[4]``
   * - ``hclk`` to ``clk`` crossings
     - +371.1
     - +128.8, ``cmd_rule[1]`` to ``u_walk.step[1]``
   * - ``clk`` to ``hclk`` crossings
     - +737.1
     - +497.4
   * - whole design
     - +150.6
     - +112.3
   * - hold at FF, whole design
     - +12.8
     - +15.4, ``s4_tag[12]`` to a scan input of ``u_walk.word_buf[42]``

Every group meets with more than 110 ps. The free-row logic, a priority chain over the 64 row valid bits, is now the worst path. It lies within 30 um in the middle and is bound by its depth (26 cells), not by wire. The crossings are traced below.

Sign-off lines of the compact base:

::

  PASS  goals        5 of 5 items passed
          pass bench_max_latency_max_cycles | 6 (at most 7)
          pass latency_spread_cycles | 0 (at most 0)
          pass bench_max_update_max_cycles | 11381 (at most 40000)
          pass bench_peak_lookups_per_cycle | 1 (at least 1)
          pass die_area_um2 | 17960 (at most 18000)
  PASS  ir           2 of 2 items passed
          pass drop/VDD | 1.4553 % (at most 2), 10.2 mV at p0_table[0].u_sram.u_macro (9.475, 89.52)
          pass drop/VSS | 1.5851 % (at most 2), 11.1 mV at p0_table[0].u_sram.u_macro (9.475, 89.136)
  SIGNOFF PASS rfc_engine_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the compact base: the scan shift through all eight chains, the four-state run, the targets against the outline file (utilization 72.3% against the plan's 73%, SLVT 306 of 39,257 cells, outline 2.000:1) and the clock-slew check (every clock-tree pin within 60 ps in both modes at three corners). The floorplan check passes the compact placement (304 items) and fails each of its three bad layouts on its own rule.

The released configurations are unchanged
------------------------------------------

The four released configurations were built in this run from the same sources and settings. A checkout of release 1.1's sources (commit ``f1d5d7a``, whose sources release 1.1 at ``e21af75`` holds) built at eight threads, the thread count of this run, gives the same files:

::

  cmp release-1.1/build/rfc_engine/final/rfc_engine.def         build/rfc_engine/final/rfc_engine.def          (identical)
  cmp release-1.1/build/rfc_engine/final/rfc_engine.v           build/rfc_engine/final/rfc_engine.v            (identical)
  cmp release-1.1/build/rfc_engine_eco/final/rfc_engine.def     build/rfc_engine_eco/final/rfc_engine.def      (identical)
  cmp release-1.1/build/rfc_engine_eco/final/rfc_engine.v       build/rfc_engine_eco/final/rfc_engine.v        (identical)
  cmp release-1.1/build/rfc_engine_1g/final/rfc_engine.def      build/rfc_engine_1g/final/rfc_engine.def       (identical)
  cmp release-1.1/build/rfc_engine_1g/final/rfc_engine.v        build/rfc_engine_1g/final/rfc_engine.v         (identical)
  cmp release-1.1/build/rfc_engine_1g_eco/final/rfc_engine.def  build/rfc_engine_1g_eco/final/rfc_engine.def   (identical)
  cmp release-1.1/build/rfc_engine_1g_eco/final/rfc_engine.v    build/rfc_engine_1g_eco/final/rfc_engine.v     (identical)

Each of the four gave SIGNOFF PASS with the project's checks passing, and their recorded figures are those of runs 004 to 007.

Power at TT and the macro figures
---------------------------------

Power in the workload run, by group, as sign-off reports it (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - 893 MHz base
     - 893 MHz ECO
     - 1 GHz base
     - 1 GHz ECO
     - compact base
     - compact ECO
   * - clock tree
     - 2.84
     - 2.84
     - 3.17
     - 3.17
     - 2.54
     - 2.54
   * - registers
     - 4.25
     - 4.25
     - 4.75
     - 4.75
     - 4.26
     - 4.27
   * - combinational logic
     - 0.70
     - 0.70
     - 0.77
     - 0.77
     - 0.70
     - 0.71
   * - macros
     - 47.02
     - 47.02
     - 52.42
     - 52.42
     - 47.01
     - 47.01
   * - total (with leakage)
     - 54.81
     - 54.82
     - 61.10
     - 61.11
     - 54.52
     - 54.53

The compact tree has 905 buffers against 789 on the release die and draws 0.30 mW less, since its wires are shorter.

Sign-off counts each macro at the power of its Liberty view and adds the specification's figure for its size. The four SRAM views hold the same power data whatever their size: 1.345 pJ on each clock edge, 0.013 pJ on each input pin and 128.9 uW of leakage. Each macro therefore reads 2.54 to 2.61 mW at 893 MHz (2.404 to 2.409 mW internal, 0.129 mW leakage, up to 0.075 mW switching) and 2.82 to 2.90 mW at 1 GHz, from the instance report (``power/instances.tsv``). The macro group is that sum plus the specification's 13.80 mW (15.44 mW at 1 GHz):

.. list-table::
   :header-rows: 1

   * - Configuration
     - 13 macros at their Liberty views
     - the specification's figures
     - macro group
     - share of the total
   * - 893 MHz base and ECO
     - 33.22 mW
     - 13.80 mW
     - 47.02 mW
     - 86% (the specification's figures 25%)
   * - 1 GHz base and ECO
     - 36.98 mW
     - 15.44 mW
     - 52.42 mW
     - 86% (25%)
   * - compact base and ECO
     - 33.21 mW
     - 13.80 mW
     - 47.01 mW
     - 86% (25%)

The total and the static drop are both taken at this figure (the drop run prints a total power of 5.48e-02 W on the release die at 893 MHz), so both count the macros at about 3.4 times the specification's figures. The limits hold the specification's figures, and every figure that rests on the SRAM views is an estimate. Where in the grid the added figure is drawn is not reported.

The 1 GHz crossing into the walk
--------------------------------

In run 006 the ``hclk`` to ``clk`` crossings of the 1 GHz base kept +85.4 ps against a budget of +252 ps. The path was traced on run 006's layout and, for comparison, on the 893 MHz base's, with OpenSTA on sign-off's SS parasitics:

.. list-table::
   :header-rows: 1

   * - ``cmd_op[0]`` to ``u_walk.fetch_count[2]``
     - 893 MHz base
     - 1 GHz base (run 006)
     - compact base (run 008)
   * - arrival at the endpoint
     - 668.0 ps
     - 882.1 ps
     - 916.9 ps
   * - logic depth after the launching register
     - 17
     - 16
     - 18
   * - threshold of the register and logic cells
     - register and 10 of 17 cells SLVT
     - register and 10 of 16 cells RVT, 1 SLVT
     - register and 16 of 18 cells RVT, 2 LVT
   * - net delay on the path; cell-by-cell Manhattan length
     - 9.7 ps; 80.8 um
     - 11.1 ps; 75.9 um
     - 5.7 ps; 47.1 um
   * - slack against the bound
     - +421.1 ps (1,119 ps)
     - +85.4 ps (1,000 ps)
     - +172.3 ps (1,119 ps)

The cause is the cells' threshold voltage, not wire, depth or placement. Of the 214 ps between the 893 MHz and 1 GHz paths, 201 ps is cell delay with pin loads alone, and the wires' share (arrival less the pin-load arrival) is 102.8 ps against 90.1 ps. Swapped in memory on the same parasitics, the 1 GHz path reads +296.4 ps in SLVT, +204.3 ps in LVT and -6.5 ps in RVT, and with equal thresholds the two layouts arrive within 28 ps of each other. The 1 GHz path was mostly SLVT after placement, and the setup repair after the tree, which resized 13,419 cells and 9,606 of them by threshold, moved it to RVT, while at 893 MHz the same repair moved it to SLVT. The +252 ps budget took run 004's slack, which rested on a threshold mix that the flow does not set. The depth comes from the RTL: in one ``clk`` cycle the command code selects whether a set or clear ``present[cmd_rule]`` bit rejects the command, which feeds the walk's start and resets its counters. The compact base's worst crossing is a neighbour of this path (``cmd_rule[1]`` into ``u_walk.step[1]``, +128.8 ps) in the same cone, also RVT. A layout could hold the cone's threshold with a tighter crossing bound in the layout stages alone, or swap the cone's cells after routing; neither was run, and the released 1 GHz grade is left as released.

The fabric side
---------------

In every layout the router puts ``ahb_slave`` and ``cmd_sync`` beside the update sequencer, not at the north edge where their pins are. Register centroids and distances, from the final DEFs (Manhattan, um):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``ahb_slave`` and ``cmd_sync`` registers below the north edge
     - held command fields to the walk's fetch counter
     - held fields to the AHB pins' centroid
   * - 893 MHz base
     - 65 to 67
     - 9
     - 85
   * - 1 GHz base (run 006)
     - 74 to 77
     - 13
     - 93
   * - compact base
     - 57 to 59
     - 9
     - 67

The held command fields feed the walk's control in the ``clk`` cycle that starts a command, and the crossings they start are bounded by one core period, while the AHB ports have 1.25 ns outside in a 2.5 ns ``hclk`` period. The specification's floorplan table now places the fabric side beside the update sequencer with this reason, and the compact section says the same.

``make handoff`` in the same checkout wrote the compact views into ``build/handoff/compact/base`` and ``build/handoff/compact/eco`` (LEF 187.38 x 95.85 um with the pin order checked, Liberty of both modes at SS, TT and FF, netlist, SPEF, SDC, GDS and a verified manifest). Its FF Liberty run of the base prints a worst hold of +11.1 ps, against sign-off's +15.4 ps. The views leave out the port driver, as on the release die (run 006), and the path behind the 4.3 ps here was not traced.

Weaknesses and what was not judged:

* The hand-off views' FF hold reads 4.3 ps below sign-off on the compact base, more than the 1 ps on the release die, and the path was not traced.
* Part of the class-match array takes the room under the phase-0 stack, since the middle does not hold it at the placement density, and its row clocks cross two macro columns. The tree is built to 50 ps for it, which costs about 50 ps of ``clk`` latency against the release die.
* The 1 GHz crossings stay at +85.4 ps against their +252 ps budget. The cause is traced, and no fix was run on the released grade.
* The drop estimate before routing now rests on two ratios to sign-off (0.71 on the release die, 0.76 here).
* Hold at FF keeps +15.4 ps in the compact base.
* Mutant 102 survives here too, with the argument given in run 004.
* As in the earlier runs, DRC ran on a sample of windows, the kit has no antenna rules, and SRAM-dependent figures are estimates.
