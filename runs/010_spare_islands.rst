Run 010: spare-cell islands in every base layout, six configurations signed off again
=====================================================================================

Commit ``1318a23``, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout. The make builds and signs off three streams side by side, as in run 008, and the 893 MHz stream signs off the metal-only revision after its ECO revision (run 011). Every base layout now carries spare-cell islands, placed by the spares stage after global placement and before the clock tree (specification, Spare cells). The RTL, constraints and limits of the six configurations are those of release 1.2. This record covers the islands and the six configurations. Their figures are in ``runs/signoff.csv``.

Placed trial
------------

Before the islands were settled, one trial of the 893 MHz base took 24 islands from a first version of the stage (a 5.4 um grid on every fourth row, no margin on the reaches) through routing and the GDS. It showed:

* ``signoff run --only structure,equiv,rtl,gatesim,crossings`` passed every item (structure 7 of 7, equivalence 6 of 6, crossings 5 of 5, rtl 6 of 6, gate simulation 24 of 24). No ``[[allow]]`` entry was needed for the islands, so none was added.
* The tree builder took the island flip-flops as ordinary sinks: the ``hclk`` tree reached 417 register pins (412 fabric registers and five island flip-flops), with no pin of either tree over 60 ps.
* The chains were stitched through the island flip-flops, seven ``clk`` chains of 1,117 to 1,122 and chain 7 of 417.
* ``make eco`` ran on the trial and placed and routed the reserve patch (60 cells added, 26 removed, 2 resized, none moved by the stage's count), since the patch script and the ECO stage now leave ``spare_`` cells out. Before that change the patch script would stop at the first island flip-flop, whose tied D input has no counterpart in the patched synthesis.
* With the gates and ties under dont-touch, the repair in detailed placement reported RSZ-9918 on the tie outputs and left them as they were, which is the intended result.

Two faults of the first stage showed on the way. On the compact outline the 1.08 um grid let two islands overlap, and detailed placement stopped (DPL-0033); candidates that overlap a chosen island are now dropped. And on a final 893 MHz layout of 22 islands the project's cover check failed: 24 of 2,779 control registers lay beyond 15 um, the worst 18.12 um (``u_update_seq.u_queue.entry_data[196]``, which had moved 22 um west after the islands were placed), and three others beyond 30 um (worst 30.38 um). The placer moves registers round new islands and legalization moves them again, so the stage now chooses its places for reaches 3 um shorter, lets the placer settle, and adds a second round of islands for any register then beyond 2 um less than its reach. A version that repeated placement after every round did not settle (29, 9, 5 and 3 islands added in four rounds), because each placement moved registers out of reach again.

Islands
-------

.. list-table:: Islands of the final layouts (``make check-spares``)
   :header-rows: 1

   * - Build
     - Islands, first and second round
     - ``hclk`` islands beside the fabric side
     - Worst control register (reach 15 um)
     - Worst other register (reach 30 um)
   * - 893 MHz
     - 33 (29 + 4)
     - 4
     - 13.81 um, ``u_update_seq.u_queue.entry_data[196]``
     - 26.71 um, ``u_class_match.g_count[54].count[3]``
   * - 1 GHz
     - 29 (25 + 4)
     - 4
     - 13.67 um, ``u_update_seq.u_walk.word_buf[94]``
     - 27.10 um, ``u_class_match.g_row[11].bitmap[54]``
   * - compact
     - 32 (28 + 4)
     - 4
     - 12.90 um, ``u_ahb_slave.error_first``
     - 27.37 um, ``u_lookup.result_rule[1]``

The stage reports the islands whole after every later stage, and the ECO stage after its own. The islands take 0.20 to 0.31 points of each core, less than the 0.3 points planned for the release die and the 0.35 for the compact outline, because a greedy cover needs fewer islands than a regular grid (33 against about 48 on the release die).

Results
-------

All six configurations gave SIGNOFF PASS, and the project's own checks passed on each: scan shift through every chain (chains of 1,117 to 1,123 flip-flops and chain 7 of 416, or 422 with the ECO's six flip-flops), the four-state run, the targets, the slew at every clock-tree pin within 60 ps and the spare cover. The ECO revisions stayed within their disturbance goals (67, 74 and 70 cells added or resized, 5, 10 and 6 moved).

The worst paths moved with the islands, since every layout was placed again. On the 893 MHz base the worst path is now the update queue's used-flag cone (``u_update_seq.u_walk.table_index[1]`` to ``u_update_seq.u_queue.used[2]``, 21 cells and two buffers of 19 and 28 loads, +77.9 ps), where run 004's was the walk's phase-3 compare at +150.6 ps. The repair stops once a path is 40 ps clear by its own estimate, so a cone that placement leaves slower than before is not pushed further. The same cone carries the ``hclk`` into ``clk`` crossing from ``u_cmd_sync.cmd_high[1]`` (+196.0 ps in shift against +371.1 ps). On the 1 GHz base the crossing rose from +85.4 to +117.1 ps. On the compact outline ``clk`` latency at SS fell from 262.7 to 221.3 ps and the worst tree pin rose from 50.1 to 52.5 ps, against the 60 ps limit. The 893 MHz ECO revision's hold fell to +8.9 ps, the lowest of the six. The island flip-flops add 33, 29 and 32 clock sinks. Power changes by less than 0.3 mW, static drop not at all.

Power is at TT with the workload run, and the macro group holds the macros' Liberty power and the specification's figures together (Power grid in the specification). Worst paths by group are at SS in func mode from ``make report-paths`` on sign-off's parasitics; the shift figure's worst path is the ``hclk`` into ``clk`` crossing.

.. list-table:: ``rfc_engine``, 893 MHz base: run 004 against run 010
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 010
   * - setup, func SS (ps)
     - +150.6
     - +77.9
   * - setup, shift SS (ps)
     - +371.1
     - +196.0
   * - worst setup, class-match loop (ps)
     - +188.0
     - +86.7
   * - worst setup, row gate enables (ps)
     - +188.0
     - +125.4
   * - worst setup, SRAM read chain (ps)
     - +252.3
     - +224.8
   * - worst setup, SRAM inputs (ps)
     - +252.9
     - +265.1
   * - worst setup, input ports (ps)
     - +237.2
     - +201.5
   * - worst setup, output ports (ps)
     - +261.2
     - +294.7
   * - worst setup, hclk to clk (ps)
     - +371.1
     - +196.0
   * - worst setup, clk to hclk (ps)
     - +737.1
     - +662.2
   * - worst setup, all (ps)
     - +150.6
     - +77.9
   * - hold, FF (ps)
     - +12.8
     - +12.5
   * - utilization
     - 49.3%
     - 49.7%
   * - placed cells
     - 36,684
     - 37,224
   * - cell area (um2)
     - 5,987
     - 6,080
   * - registers
     - 8,242
     - 8,242
   * - clock sinks (register and SRAM clock pins, both trees)
     - 8255
     - 8288
   * - clk latency, SS (ps)
     - 215.7
     - 223.2
   * - worst tree pin slew, any mode and corner (ps)
     - 46.0
     - 46.8
   * - static drop
     - 1.83% (12.8 mV)
     - 1.83% (12.8 mV)
   * - power, internal (mW)
     - 36.87
     - 37.03
   * - power, switching (mW)
     - 2.43
     - 2.56
   * - power, leakage (mW)
     - 1.72
     - 1.69
   * - power, clock (mW)
     - 2.84
     - 3.09
   * - power, sequential (mW)
     - 4.25
     - 4.28
   * - power, combinational (mW)
     - 0.70
     - 0.68
   * - power, macro (mW)
     - 47.02
     - 47.02
   * - power, total at TT (mW)
     - 54.81
     - 55.08

.. list-table:: ``rfc_engine_eco``, 893 MHz ECO: run 005 against run 010
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 010
   * - setup, func SS (ps)
     - +100.7
     - +76.3
   * - setup, shift SS (ps)
     - +372.0
     - +195.8
   * - worst setup, class-match loop (ps)
     - +100.7
     - +76.3
   * - worst setup, row gate enables (ps)
     - +188.0
     - +127.8
   * - worst setup, SRAM read chain (ps)
     - +252.3
     - +226.8
   * - worst setup, SRAM inputs (ps)
     - +253.0
     - +265.2
   * - worst setup, input ports (ps)
     - +237.2
     - +187.6
   * - worst setup, output ports (ps)
     - +261.2
     - +294.7
   * - worst setup, hclk to clk (ps)
     - +372.0
     - +195.8
   * - worst setup, clk to hclk (ps)
     - +737.4
     - +661.0
   * - worst setup, all (ps)
     - +100.7
     - +76.3
   * - hold, FF (ps)
     - +12.4
     - +8.9
   * - utilization
     - 49.3%
     - 49.7%
   * - placed cells
     - 36,719
     - 37,259
   * - cell area (um2)
     - 5,992
     - 6,085
   * - registers
     - 8,248
     - 8,248
   * - clock sinks (register and SRAM clock pins, both trees)
     - 8261
     - 8294
   * - clk latency, SS (ps)
     - 215.7
     - 223.3
   * - worst tree pin slew, any mode and corner (ps)
     - 46.0
     - 46.8
   * - static drop
     - 1.83% (12.8 mV)
     - 1.83% (12.8 mV)
   * - power, internal (mW)
     - 36.87
     - 37.04
   * - power, switching (mW)
     - 2.43
     - 2.56
   * - power, leakage (mW)
     - 1.72
     - 1.69
   * - power, clock (mW)
     - 2.84
     - 3.10
   * - power, sequential (mW)
     - 4.25
     - 4.29
   * - power, combinational (mW)
     - 0.70
     - 0.69
   * - power, macro (mW)
     - 47.02
     - 47.02
   * - power, total at TT (mW)
     - 54.82
     - 55.09

.. list-table:: ``rfc_engine_1g``, 1 GHz base: run 006 against run 010
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 010
   * - setup, func SS (ps)
     - +64.2
     - +75.4
   * - setup, shift SS (ps)
     - +85.4
     - +117.1
   * - worst setup, class-match loop (ps)
     - +70.5
     - +80.2
   * - worst setup, row gate enables (ps)
     - +83.2
     - +95.1
   * - worst setup, SRAM read chain (ps)
     - +181.8
     - +163.9
   * - worst setup, SRAM inputs (ps)
     - +215.0
     - +201.3
   * - worst setup, input ports (ps)
     - +101.7
     - +80.2
   * - worst setup, output ports (ps)
     - +139.9
     - +185.3
   * - worst setup, hclk to clk (ps)
     - +85.4
     - +117.1
   * - worst setup, clk to hclk (ps)
     - +528.9
     - +566.3
   * - worst setup, all (ps)
     - +64.2
     - +75.4
   * - hold, FF (ps)
     - +16.0
     - +17.0
   * - utilization
     - 50.2%
     - 50.2%
   * - placed cells
     - 38,956
     - 39,227
   * - cell area (um2)
     - 6,218
     - 6,211
   * - registers
     - 8,242
     - 8,242
   * - clock sinks (register and SRAM clock pins, both trees)
     - 8255
     - 8284
   * - clk latency, SS (ps)
     - 228.3
     - 231.6
   * - worst tree pin slew, any mode and corner (ps)
     - 50.7
     - 51.2
   * - static drop
     - 1.62% (11.4 mV)
     - 1.62% (11.4 mV)
   * - power, internal (mW)
     - 41.25
     - 41.26
   * - power, switching (mW)
     - 2.72
     - 2.72
   * - power, leakage (mW)
     - 1.69
     - 1.70
   * - power, clock (mW)
     - 3.17
     - 3.13
   * - power, sequential (mW)
     - 4.75
     - 4.79
   * - power, combinational (mW)
     - 0.77
     - 0.77
   * - power, macro (mW)
     - 52.42
     - 52.43
   * - power, total at TT (mW)
     - 61.10
     - 61.12

.. list-table:: ``rfc_engine_1g_eco``, 1 GHz ECO: run 007 against run 010
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 010
   * - setup, func SS (ps)
     - +63.9
     - +74.3
   * - setup, shift SS (ps)
     - +80.0
     - +94.8
   * - worst setup, class-match loop (ps)
     - +69.7
     - +74.3
   * - worst setup, row gate enables (ps)
     - +69.7
     - +121.4
   * - worst setup, SRAM read chain (ps)
     - +185.5
     - +164.0
   * - worst setup, SRAM inputs (ps)
     - +214.1
     - +201.3
   * - worst setup, input ports (ps)
     - +101.8
     - +80.1
   * - worst setup, output ports (ps)
     - +139.8
     - +185.3
   * - worst setup, hclk to clk (ps)
     - +80.0
     - +94.8
   * - worst setup, clk to hclk (ps)
     - +528.5
     - +566.3
   * - worst setup, all (ps)
     - +63.9
     - +74.3
   * - hold, FF (ps)
     - +16.0
     - +17.0
   * - utilization
     - 50.3%
     - 50.2%
   * - placed cells
     - 38,993
     - 39,264
   * - cell area (um2)
     - 6,223
     - 6,216
   * - registers
     - 8,248
     - 8,248
   * - clock sinks (register and SRAM clock pins, both trees)
     - 8261
     - 8290
   * - clk latency, SS (ps)
     - 228.3
     - 231.7
   * - worst tree pin slew, any mode and corner (ps)
     - 50.7
     - 51.2
   * - static drop
     - 1.62% (11.4 mV)
     - 1.62% (11.4 mV)
   * - power, internal (mW)
     - 41.25
     - 41.26
   * - power, switching (mW)
     - 2.72
     - 2.72
   * - power, leakage (mW)
     - 1.69
     - 1.70
   * - power, clock (mW)
     - 3.17
     - 3.14
   * - power, sequential (mW)
     - 4.75
     - 4.79
   * - power, combinational (mW)
     - 0.77
     - 0.77
   * - power, macro (mW)
     - 52.42
     - 52.43
   * - power, total at TT (mW)
     - 61.11
     - 61.13

.. list-table:: ``rfc_engine_compact``, compact base: run 008 against run 010
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - setup, func SS (ps)
     - +112.3
     - +96.9
   * - setup, shift SS (ps)
     - +128.8
     - +169.5
   * - worst setup, class-match loop (ps)
     - +112.3
     - +110.8
   * - worst setup, row gate enables (ps)
     - +137.6
     - +125.2
   * - worst setup, SRAM read chain (ps)
     - +220.3
     - +228.5
   * - worst setup, SRAM inputs (ps)
     - +256.1
     - +256.5
   * - worst setup, input ports (ps)
     - +163.2
     - +154.1
   * - worst setup, output ports (ps)
     - +241.8
     - +271.7
   * - worst setup, hclk to clk (ps)
     - +128.8
     - +169.5
   * - worst setup, clk to hclk (ps)
     - +497.4
     - +556.6
   * - worst setup, all (ps)
     - +112.3
     - +96.9
   * - hold, FF (ps)
     - +15.4
     - +14.4
   * - utilization
     - 72.3%
     - 72.4%
   * - placed cells
     - 39,257
     - 39,256
   * - cell area (um2)
     - 6,228
     - 6,246
   * - registers
     - 8,242
     - 8,242
   * - clock sinks (register and SRAM clock pins, both trees)
     - 8255
     - 8287
   * - clk latency, SS (ps)
     - 262.7
     - 221.3
   * - worst tree pin slew, any mode and corner (ps)
     - 50.1
     - 52.5
   * - static drop
     - 1.59% (11.1 mV)
     - 1.59% (11.1 mV)
   * - power, internal (mW)
     - 36.66
     - 36.61
   * - power, switching (mW)
     - 2.36
     - 2.35
   * - power, leakage (mW)
     - 1.69
     - 1.69
   * - power, clock (mW)
     - 2.54
     - 2.42
   * - power, sequential (mW)
     - 4.26
     - 4.30
   * - power, combinational (mW)
     - 0.70
     - 0.72
   * - power, macro (mW)
     - 47.01
     - 47.01
   * - power, total at TT (mW)
     - 54.52
     - 54.46

.. list-table:: ``rfc_engine_compact_eco``, compact ECO: run 009 against run 010
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - setup, func SS (ps)
     - +105.5
     - +96.8
   * - setup, shift SS (ps)
     - +116.0
     - +169.1
   * - worst setup, class-match loop (ps)
     - +105.5
     - +110.8
   * - worst setup, row gate enables (ps)
     - +140.7
     - +143.7
   * - worst setup, SRAM read chain (ps)
     - +220.2
     - +227.5
   * - worst setup, SRAM inputs (ps)
     - +245.9
     - +256.4
   * - worst setup, input ports (ps)
     - +162.4
     - +154.1
   * - worst setup, output ports (ps)
     - +241.2
     - +271.9
   * - worst setup, hclk to clk (ps)
     - +116.0
     - +169.1
   * - worst setup, clk to hclk (ps)
     - +497.0
     - +555.6
   * - worst setup, all (ps)
     - +105.5
     - +96.8
   * - hold, FF (ps)
     - +15.3
     - +14.3
   * - utilization
     - 72.3%
     - 72.4%
   * - placed cells
     - 39,298
     - 39,292
   * - cell area (um2)
     - 6,233
     - 6,251
   * - registers
     - 8,248
     - 8,248
   * - clock sinks (register and SRAM clock pins, both trees)
     - 8261
     - 8293
   * - clk latency, SS (ps)
     - 262.8
     - 221.4
   * - worst tree pin slew, any mode and corner (ps)
     - 50.1
     - 52.5
   * - static drop
     - 1.59% (11.1 mV)
     - 1.59% (11.1 mV)
   * - power, internal (mW)
     - 36.67
     - 36.61
   * - power, switching (mW)
     - 2.37
     - 2.35
   * - power, leakage (mW)
     - 1.69
     - 1.69
   * - power, clock (mW)
     - 2.54
     - 2.42
   * - power, sequential (mW)
     - 4.27
     - 4.30
   * - power, combinational (mW)
     - 0.71
     - 0.72
   * - power, macro (mW)
     - 47.01
     - 47.01
   * - power, total at TT (mW)
     - 54.53
     - 54.46

Findings of release 1.2's review
--------------------------------

(a) The compact base's hand-off views read a worst hold slack at FF of +11.1 ps against sign-off's +15.4 ps. The view's figure is an input path, ``lookup_tag[10]`` to ``u_lookup.s1_tag[10]``, which the view runs time without the BUFx4 driver that sign-off puts on every input. That pin lies below the phase-0 stack, 75 um from its first cell, and its net carries 15.65 fF (the largest input net on the release die carries 4.9 fF). Without the driver the port's slew stays low, the first buffer is 3.4 ps faster and the reference register's early arrival 6.1 ps earlier, so the path reads 10.7 ps lower (11.14 ps against 21.85 ps with the driver, 21.55 ps at sign-off). Sign-off's worst path (``u_lookup.s4_tag[12]`` to the scan input of ``u_update_seq.u_walk.word_buf[42]``, +15.40 ps) reads the same in the view run. The parasitics of the views and of sign-off are the same file but for its date line. An integrator reads the view differently again: the Liberty gives the pin's whole net as one capacitance of 15.79 fF, so a BUFx4 driver in the chip is timed into that lump (11.93 ps against 6.30 ps into the real net), and a chip-level run with a BUFx4 on the clock and the data pin gave 26.60 ps, 4.75 ps better than the flat 21.85 ps. On this run's compact base the same holds at ``lookup_tag[6]`` (15.60 fF): the view run prints 12.45 ps without a driver, the flat analysis gives 23.10 ps with it (22.89 ps at sign-off), the chip-level run 27.91 ps, and sign-off's worst FF hold path is ``u_update_seq.bitmap_wdata[38]`` into ``bitmap_a`` at +14.37 ps. The integration notes ask the chip for 5 ps of extra hold margin on the compact key and tag inputs, or for timing them with the block's netlist and SPEF. Only func mode was traced path by path, and only a BUFx4 driver was tried.

(b) Row gates of the compact class-match array that clock flip-flops on both sides of the phase-1 and bitmap columns (west of 24.78 um and east of 57.87 um from the core's west edge, the columns' halos included), counted on the final DEF through the gates' clock nets and their buffers: in this run's compact base 48 of the 64 row gates do, with 960 flip-flops west of the columns and 2,188 east of them (20 more lie above the bitmap column, between the two bounds). In release 1.2's compact base the figures were 48 gates, 937 and 2,206. Most such gates clock 22 flip-flops under the phase-0 stack and 44 in the middle. The floorplan picture ``doc/layout_compact.png`` shows the array's part under the phase-0 tables, west of the phase-1 column.

Unchecked and open
------------------

The cover rule is held by the project's check on the final layouts, not by sign-off. The island places depend on the placer, so a different thread count can give other islands; the release runs at eight threads. A wholly removed island is caught by the check's numbering rule, but a layout with all islands renumbered would not be. The islands were not tried with an ECO that uses them on the 1 GHz or compact builds.
