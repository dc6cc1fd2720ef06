Run 012: power recovery with memory and register clock gates, six configurations signed off again
=================================================================================================

Commit ``ec07ade``, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout, three streams side by side as in run 010, the 893 MHz stream with the metal-only revision after its ECO revision (run 013). The RTL now clocks each SRAM through a gate enabled by its chip enable, and 101 more gates hold registers that keep their value in most cycles. The specification's limits add two power goals at the bench's ``workload`` run (Power in the specification), which every configuration now meets.

What changed
------------

* RTL. A ``clock_gate`` (``u_cg``, the strong cell) in each SRAM wrapper, enabled by the chip enable. Register gates in the lookup pipeline (stages 2 to 5 and the result, each by the valid bit of the stage before), ``ahb_slave`` (command, ranges, table address and data, cycles, each opened by its load or by ``hresetn``), ``cmd_sync`` (command capture, upper count bytes, held cycles and data), the update sequencer (command data, presence, bitmap write data), the walk (remap, word, operand, phase-3 and tag registers), the update queue's entries and the allocator's 64 counts. The hold multiplexers went with them. The specification lists every gate with its registers, enable and reset term.
* The used-flag cone, run 010's worst path, was restructured. ``push`` now drives only the used count, the four entry gates and the walk (largest fanout 7 after synthesis, against nets of 140 and 139 loads), the two possible next counts are made ahead and ``push`` selects last, and the walk's table decodes and switch compares come from flip-flops one step ahead. Four new RTL assertions hold the registered terms to the ones that they replace, and each was seen to fire in the bench on a copy of the RTL with its term broken.
* Layout. A step before detailed placement puts each gate at its registers' centroid, or just outside the halo at its macro's clock pin. The tree script takes each SRAM off at its gate's clock input and hangs the gate on the SRAM's planned branch. The repairs after the tree and at global routing give the class-match loop's endpoints a margin of their own (150 ps), and the common setup margin rose from 40 to 60 ps (70 ps on the compact outline).
* The spares stage covers a register that no free place reaches within the settling margin at the rule's own reach, and ``make check-spares`` now also fails an island flip-flop behind a clock gate. The ECO stage puts each new flip-flop on the leaf that its register's gate gives in the patched synthesis.
* The ECO and metal-only patches were cut again against the new RTL with the same edits (``make check-patch-change``).

Measurement before the change
-----------------------------

Sign-off's instance power of run 010's 893 MHz base at the workload run gave the split that the specification's Power section records: 47.0 mW of macros (33.2 mW of it the 13 Liberty views, each clocked in every core cycle and enabled in 68 to 77% of them), 3.1 mW of clock tree, 4.3 mW of registers and 0.7 mW of logic. About 3,900 flip-flops outside the match array were clocked in every cycle at about 1.08 uW each, most of them changing in under 1% of the cycles. ``scripts/power_report.py`` reads that split from any sign-off run, and the groups were chosen from it and from each group's worst setup at SS in the three builds of release 1.3.

Class-match loop
----------------

Release 1.3 read the 893 MHz base's loop at +86.7 ps against +188.0 ps in release 1.2, with no change to the loop's RTL. Both layouts were timed again on their sign-off parasitics and every stage database of both flows was probed with the placement estimate.

.. list-table:: ``g_row[0].valid`` to ``second_free[62]``, the release 1.3 worst loop path, timed on each layout
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - With the loop margin (release 1.3 RTL)
   * - slack at SS (ps)
     - +287.9
     - +86.6
     - +329.8
   * - launch flip-flop
     - SDFHx1 SLVT, 72.5 ps clock to output
     - SDFHx1 RVT, 127.5 ps
     - SDFHx1 SLVT, 80.8 ps
   * - stages (RVT, LVT, SLVT)
     - 22 (7, 3, 12)
     - 23 (14, 9, 0)
     - 23 (1, 8, 14)
   * - data arrival (ps)
     - 977.1
     - 1185.7
     - 952.6
   * - largest load on a stage (fF)
     - 5.6
     - 5.7
     - 6.2

The path's cells lie in the same 24 x 9 um of the allocator in both releases, the eight cells present in both moved by at most 1.95 um, and no stage's net takes more than 1.2 ps, so neither wire nor placement lost the slack. The loss is all in threshold and size. The flow gave the loop no margin of its own. Every repair aims at the common margin (then 40 ps) and then sizes met paths down for area, so the loop ends wherever the repair's course leaves it. In release 1.2 the free-row chain came out of placement near-critical (+52 ps by estimate), fell under the margin after the tree, and the repair swapped it to SLVT (+181 ps). In release 1.3 the islands' incremental placement left the chain at +133 ps, the placement repair sized it down to RVT, the tree left it at about +64 ps, which is above 40, and no later repair touched it. Island 7 lies inside the allocator, with 11 of the path's 24 cells within 5 um of it, but keeping islands 2 um away brought the loop back only to about +84 ps by estimate, and 4 um broke the cover rule for seven allocator registers.

The fix is at that cause. The repairs after the tree and at global routing now hold the loop's endpoints (the row gates' enables, the allocation term and the two free-row registers) to a margin of 150 ps by raising their setup uncertainty for the repair alone. The same uncertainty reaches the row flip-flops behind the row gates, whose data paths have about 770 ps in hand. On release 1.3's netlist the loop rose to +206.0 ps and the worst path to +154.6 ps. With the gates in this run the loop reads +187.7 ps at sign-off.

Setup margin trials
-------------------

With the loop margin, the 1 GHz and compact trials at the common 40 ps margin fell below their release 1.3 figures at sign-off, because the walk's vector paths end where the repair stops and the loop's repair takes room from them on the denser layouts. Each trial below was built to GDS at four threads and timed by ``signoff run --only slack``. For the settings chosen for the 1 GHz and compact builds, the flow's detailed-routing estimates (+82.2 and +96.4 ps) equalled those of this run's eight-thread builds, and so did sign-off's figures.

.. list-table:: Trials of the setup and loop margins (worst ``func`` setup at SS, hold at FF)
   :header-rows: 1

   * - Build
     - Setup margin, loop margin (ps)
     - Setup
     - Worst path
     - Hold
     - Release 1.3 figure
   * - 893 MHz
     - 40, 150
     - +86.3
     - ``u_walk.vec_x[0]`` to ``vec_y[17]``
     - +10.8
     - +77.9
   * - 1 GHz
     - 40, 150
     - +71.0
     - ``u_walk.vec_x[18]`` to ``u_walk.state[0]``
     - +15.2
     - +75.4
   * - 1 GHz
     - 60, 0
     - +83.1
     - ``u_walk.p3_and[12]`` to ``p3_result[0]``
     - +9.5
     - +75.4
   * - 1 GHz
     - 60, 150
     - +94.9
     - ``hclk`` into ``clk``, ``cmd_op[1]`` to ``u_update_seq.state[3]``
     - +9.4
     - +75.4
   * - compact
     - 40, 150
     - +68.4
     - ``u_walk.vec_y[22]`` to ``vec_y[10]``
     - +15.3
     - +96.9
   * - compact
     - 40, 0
     - +90.8
     - ``u_walk.vec_x[0]`` to ``vec_y[40]``
     - +16.1
     - +96.9
   * - compact
     - 70, 150
     - +112.9
     - ``u_walk.vec_y[26]`` to ``u_walk.state[0]``
     - +13.2
     - +96.9

The release die takes a setup margin of 60 ps and the compact outline 70 ps, both with the loop margin of 150 ps.

Results
-------

All six configurations gave SIGNOFF PASS, with both power goals met, and the project's checks passed on each: scan shift through every chain, the four-state run, the targets, the clock slew at every tree pin (the 178 gates' pins included) and the spare cover. The ECO revisions added 61, 55 and 61 cells, resized none and moved none (limits 200 and 600). Each base's worst ``func`` setup at SS is above its release 1.3 figure, and hold at FF stays positive in all six, lowest on the 1 GHz ECO revision.

Power is at TT with the workload run. The macro group holds the macros' Liberty power and the specification's figures (13.8 mW at 893 MHz, 15.4 mW at 1 GHz), and the standard cells are the clock, sequential and combinational groups. Worst paths by group are at SS in ``func`` from ``make report-paths`` on sign-off's parasitics, and the clock-tree slew is the project's own check.

.. list-table:: ``rfc_engine``, 893 MHz base: run 010 against run 012
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power at TT, workload (mW)
     - 55.08
     - 41.62
   * - standard cells (mW)
     - 8.06
     - 4.36
   * - macros, Liberty and specification (mW)
     - 47.02
     - 37.26
   * - clock tree and gates (mW)
     - 3.09
     - 2.38
   * - registers (mW)
     - 4.28
     - 1.43
   * - logic (mW)
     - 0.68
     - 0.54
   * - leakage, all (mW)
     - 1.69
     - 1.72
   * - lookup macros clocked, share of cycles
     - 100.0%
     - 68.0%
   * - bitmap macros clocked
     - 100.0%
     - 76.5%
   * - setup, func SS (ps)
     - +77.9
     - +125.7
   * - setup, shift SS (ps)
     - +196.0
     - +388.7
   * - worst setup, class-match loop (ps)
     - +86.7
     - +187.7
   * - worst setup, row gate enables (ps)
     - +125.4
     - +213.8
   * - worst setup, SRAM read chain (ps)
     - +224.8
     - +283.7
   * - worst setup, SRAM inputs (ps)
     - +265.1
     - +353.0
   * - worst setup, input ports (ps)
     - +201.5
     - +210.1
   * - worst setup, output ports (ps)
     - +294.7
     - +291.9
   * - worst setup, hclk to clk (ps)
     - +196.0
     - +388.7
   * - worst setup, clk to hclk (ps)
     - +662.2
     - +819.2
   * - hold, FF (ps)
     - +12.5
     - +10.9
   * - utilization (%)
     - 49.7
     - 48.5
   * - cells, synthesized; placed
     - 31,180; 37,224
     - 27,455; 33,894
   * - clock gates; flip-flops
     - 64; 8,275
     - 178; 8,295
   * - clk latency (ps)
     - 223.2
     - 212.3
   * - worst clock-tree pin slew at SS (ps)
     - 46.8
     - 50.7
   * - static drop (mV, % of supply)
     - 12.8, 1.83%
     - 9.7, 1.38%

.. list-table:: ``rfc_engine_eco``, 893 MHz ECO: run 010 against run 012
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power at TT, workload (mW)
     - 55.09
     - 41.62
   * - standard cells (mW)
     - 8.07
     - 4.36
   * - macros, Liberty and specification (mW)
     - 47.02
     - 37.26
   * - clock tree and gates (mW)
     - 3.10
     - 2.38
   * - registers (mW)
     - 4.29
     - 1.43
   * - logic (mW)
     - 0.69
     - 0.55
   * - leakage, all (mW)
     - 1.69
     - 1.72
   * - lookup macros clocked, share of cycles
     - 100.0%
     - 68.0%
   * - bitmap macros clocked
     - 100.0%
     - 76.5%
   * - setup, func SS (ps)
     - +76.3
     - +122.6
   * - setup, shift SS (ps)
     - +195.8
     - +386.5
   * - worst setup, class-match loop (ps)
     - +76.3
     - +122.6
   * - worst setup, row gate enables (ps)
     - +127.8
     - +213.7
   * - worst setup, SRAM read chain (ps)
     - +226.8
     - +283.7
   * - worst setup, SRAM inputs (ps)
     - +265.2
     - +353.0
   * - worst setup, input ports (ps)
     - +187.6
     - +213.8
   * - worst setup, output ports (ps)
     - +294.7
     - +292.0
   * - worst setup, hclk to clk (ps)
     - +195.8
     - +386.5
   * - worst setup, clk to hclk (ps)
     - +661.0
     - +820.0
   * - hold, FF (ps)
     - +8.9
     - +10.9
   * - utilization (%)
     - 49.7
     - 48.6
   * - cells, synthesized; placed
     - 31,170; 37,259
     - 27,552; 33,928
   * - clock gates; flip-flops
     - 64; 8,281
     - 178; 8,301
   * - clk latency (ps)
     - 223.3
     - 212.4
   * - worst clock-tree pin slew at SS (ps)
     - 46.8
     - 50.7
   * - static drop (mV, % of supply)
     - 12.8, 1.83%
     - 9.7, 1.38%

.. list-table:: ``rfc_engine_1g``, 1 GHz base: run 010 against run 012
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power at TT, workload (mW)
     - 61.12
     - 46.86
   * - standard cells (mW)
     - 8.69
     - 5.37
   * - macros, Liberty and specification (mW)
     - 52.43
     - 41.48
   * - clock tree and gates (mW)
     - 3.13
     - 3.08
   * - registers (mW)
     - 4.79
     - 1.65
   * - logic (mW)
     - 0.77
     - 0.64
   * - leakage, all (mW)
     - 1.70
     - 1.73
   * - lookup macros clocked, share of cycles
     - 100.0%
     - 68.0%
   * - bitmap macros clocked
     - 100.0%
     - 76.4%
   * - setup, func SS (ps)
     - +75.4
     - +94.9
   * - setup, shift SS (ps)
     - +117.1
     - +94.9
   * - worst setup, class-match loop (ps)
     - +80.2
     - +165.5
   * - worst setup, row gate enables (ps)
     - +95.1
     - +169.2
   * - worst setup, SRAM read chain (ps)
     - +163.9
     - +199.7
   * - worst setup, SRAM inputs (ps)
     - +201.3
     - +240.2
   * - worst setup, input ports (ps)
     - +80.2
     - +195.0
   * - worst setup, output ports (ps)
     - +185.3
     - +208.1
   * - worst setup, hclk to clk (ps)
     - +117.1
     - +94.9
   * - worst setup, clk to hclk (ps)
     - +566.3
     - +676.1
   * - hold, FF (ps)
     - +17.0
     - +9.4
   * - utilization (%)
     - 50.2
     - 49.8
   * - cells, synthesized; placed
     - 31,192; 39,227
     - 27,608; 36,800
   * - clock gates; flip-flops
     - 64; 8,271
     - 178; 8,289
   * - clk latency (ps)
     - 231.6
     - 228.5
   * - worst clock-tree pin slew at SS (ps)
     - 51.2
     - 45.6
   * - static drop (mV, % of supply)
     - 11.4, 1.62%
     - 8.6, 1.23%

.. list-table:: ``rfc_engine_1g_eco``, 1 GHz ECO: run 010 against run 012
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power at TT, workload (mW)
     - 61.13
     - 46.86
   * - standard cells (mW)
     - 8.70
     - 5.37
   * - macros, Liberty and specification (mW)
     - 52.43
     - 41.48
   * - clock tree and gates (mW)
     - 3.14
     - 3.08
   * - registers (mW)
     - 4.79
     - 1.65
   * - logic (mW)
     - 0.77
     - 0.64
   * - leakage, all (mW)
     - 1.70
     - 1.73
   * - lookup macros clocked, share of cycles
     - 100.0%
     - 68.0%
   * - bitmap macros clocked
     - 100.0%
     - 76.4%
   * - setup, func SS (ps)
     - +74.3
     - +71.3
   * - setup, shift SS (ps)
     - +94.8
     - +75.0
   * - worst setup, class-match loop (ps)
     - +74.3
     - +71.3
   * - worst setup, row gate enables (ps)
     - +121.4
     - +169.2
   * - worst setup, SRAM read chain (ps)
     - +164.0
     - +198.9
   * - worst setup, SRAM inputs (ps)
     - +201.3
     - +240.0
   * - worst setup, input ports (ps)
     - +80.1
     - +194.9
   * - worst setup, output ports (ps)
     - +185.3
     - +207.9
   * - worst setup, hclk to clk (ps)
     - +94.8
     - +75.0
   * - worst setup, clk to hclk (ps)
     - +566.3
     - +675.9
   * - hold, FF (ps)
     - +17.0
     - +4.4
   * - utilization (%)
     - 50.2
     - 49.8
   * - cells, synthesized; placed
     - 31,175; 39,264
     - 27,569; 36,827
   * - clock gates; flip-flops
     - 64; 8,277
     - 178; 8,295
   * - clk latency (ps)
     - 231.7
     - 228.5
   * - worst clock-tree pin slew at SS (ps)
     - 51.2
     - 45.6
   * - static drop (mV, % of supply)
     - 11.4, 1.62%
     - 8.6, 1.23%

.. list-table:: ``rfc_engine_compact``, compact base: run 010 against run 012
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power at TT, workload (mW)
     - 54.46
     - 41.37
   * - standard cells (mW)
     - 7.44
     - 4.11
   * - macros, Liberty and specification (mW)
     - 47.01
     - 37.26
   * - clock tree and gates (mW)
     - 2.42
     - 2.09
   * - registers (mW)
     - 4.30
     - 1.45
   * - logic (mW)
     - 0.72
     - 0.56
   * - leakage, all (mW)
     - 1.69
     - 1.72
   * - lookup macros clocked, share of cycles
     - 100.0%
     - 68.0%
   * - bitmap macros clocked
     - 100.0%
     - 76.5%
   * - setup, func SS (ps)
     - +96.9
     - +112.9
   * - setup, shift SS (ps)
     - +169.5
     - +259.6
   * - worst setup, class-match loop (ps)
     - +110.8
     - +184.3
   * - worst setup, row gate enables (ps)
     - +125.2
     - +198.0
   * - worst setup, SRAM read chain (ps)
     - +228.5
     - +236.2
   * - worst setup, SRAM inputs (ps)
     - +256.5
     - +283.1
   * - worst setup, input ports (ps)
     - +154.1
     - +186.9
   * - worst setup, output ports (ps)
     - +271.7
     - +287.5
   * - worst setup, hclk to clk (ps)
     - +169.5
     - +259.6
   * - worst setup, clk to hclk (ps)
     - +556.6
     - +840.2
   * - hold, FF (ps)
     - +14.4
     - +13.2
   * - utilization (%)
     - 72.4
     - 71.0
   * - cells, synthesized; placed
     - 31,180; 39,256
     - 27,455; 36,410
   * - clock gates; flip-flops
     - 64; 8,274
     - 178; 8,289
   * - clk latency (ps)
     - 221.3
     - 213.6
   * - worst clock-tree pin slew at SS (ps)
     - 52.5
     - 46.1
   * - static drop (mV, % of supply)
     - 11.1, 1.59%
     - 8.4, 1.20%

.. list-table:: ``rfc_engine_compact_eco``, compact ECO: run 010 against run 012
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power at TT, workload (mW)
     - 54.46
     - 41.37
   * - standard cells (mW)
     - 7.45
     - 4.11
   * - macros, Liberty and specification (mW)
     - 47.01
     - 37.26
   * - clock tree and gates (mW)
     - 2.42
     - 2.09
   * - registers (mW)
     - 4.30
     - 1.46
   * - logic (mW)
     - 0.72
     - 0.56
   * - leakage, all (mW)
     - 1.69
     - 1.72
   * - lookup macros clocked, share of cycles
     - 100.0%
     - 68.0%
   * - bitmap macros clocked
     - 100.0%
     - 76.5%
   * - setup, func SS (ps)
     - +96.8
     - +86.2
   * - setup, shift SS (ps)
     - +169.1
     - +258.6
   * - worst setup, class-match loop (ps)
     - +110.8
     - +86.2
   * - worst setup, row gate enables (ps)
     - +143.7
     - +198.0
   * - worst setup, SRAM read chain (ps)
     - +227.5
     - +235.9
   * - worst setup, SRAM inputs (ps)
     - +256.4
     - +282.1
   * - worst setup, input ports (ps)
     - +154.1
     - +186.9
   * - worst setup, output ports (ps)
     - +271.9
     - +287.6
   * - worst setup, hclk to clk (ps)
     - +169.1
     - +258.6
   * - worst setup, clk to hclk (ps)
     - +555.6
     - +840.2
   * - hold, FF (ps)
     - +14.3
     - +13.2
   * - utilization (%)
     - 72.4
     - 71.0
   * - cells, synthesized; placed
     - 31,170; 39,292
     - 27,552; 36,444
   * - clock gates; flip-flops
     - 64; 8,280
     - 178; 8,295
   * - clk latency (ps)
     - 221.4
     - 213.6
   * - worst clock-tree pin slew at SS (ps)
     - 52.5
     - 46.1
   * - static drop (mV, % of supply)
     - 11.1, 1.59%
     - 8.4, 1.20%

The ECO revisions' worst paths are the allocation term that the patch changes, which the ECO stage repairs to its own margin (10 ps at 893 MHz, 40 ps on the 1 GHz and compact builds): +122.6, +71.3 and +86.2 ps against +76.3, +74.3 and +96.8 ps in run 010. The 1 GHz and compact ECO revisions read 3.0 and 10.6 ps less than in run 010, and the 1 GHz ECO revision's hold of +4.4 ps is the lowest of the six. Their bases are above their figures.

Power by unit and gate
----------------------

.. list-table:: 893 MHz base, power by unit at the workload run (mW), run 010 against run 012
   :header-rows: 1

   * - Unit
     - Run 010
     - Run 012
   * - SRAM macros, Liberty (13)
     - 33.201
     - 23.476
   * - clock tree buffers
     - 3.034
     - 2.017
   * - clock gates (64; 178)
     - 0.059
     - 0.313
   * - update sequencer registers
     - 2.199
     - 0.659
   * - class-match and allocator registers
     - 1.358
     - 0.471
   * - lookup pipeline registers
     - 0.279
     - 0.235
   * - ``cmd_sync`` registers
     - 0.276
     - 0.023
   * - ``ahb_slave`` registers
     - 0.137
     - 0.007
   * - spare island flip-flops
     - 0.033
     - 0.038
   * - logic outside registers
     - 0.684
     - 0.545

The clock tree lost 147 buffers and 1.0 mW, because 101 gates stand in for about 3,260 flip-flops as the free-running tree's sinks. The registers fell from 4.3 to 1.4 mW.

.. list-table:: 893 MHz base, each gate group in the workload run (``scripts/gate_report.py``, run 012 against run 010)
   :header-rows: 1

   * - Gates
     - Count
     - Sinks
     - Enabled
     - Before (mW)
     - After, with the gates (mW)
     - Saving (mW)
   * - ``bitmap_a.u_cg``
     - 1
     - 0 + 1 macros
     - 0.765
     - 2.537
     - 1.982
     - 0.554
   * - ``bitmap_b.u_cg``
     - 1
     - 0 + 1 macros
     - 0.765
     - 2.545
     - 1.990
     - 0.555
   * - ``p0_table[*].u_sram.u_cg``
     - 6
     - 0 + 6 macros
     - 0.683
     - 15.294
     - 10.749
     - 4.544
   * - ``p1_table[*].u_sram.u_cg``
     - 3
     - 0 + 3 macros
     - 0.677
     - 7.645
     - 5.326
     - 2.319
   * - ``p2_table.u_cg``
     - 1
     - 0 + 1 macros
     - 0.678
     - 2.603
     - 1.779
     - 0.824
   * - ``p3_table.u_cg``
     - 1
     - 0 + 1 macros
     - 0.678
     - 2.602
     - 1.779
     - 0.823
   * - ``u_ahb_slave.g_range[*].u_cg_range``
     - 6
     - 96
     - 0.000
     - 0.104
     - 0.003
     - 0.101
   * - ``u_ahb_slave.u_cg_command``
     - 1
     - 8
     - 0.000
     - 0.004
     - 0.000
     - 0.003
   * - ``u_ahb_slave.u_cg_cycles``
     - 1
     - 32
     - 0.000
     - 0.015
     - 0.000
     - 0.014
   * - ``u_ahb_slave.u_cg_table_address``
     - 1
     - 12
     - 0.000
     - 0.006
     - 0.001
     - 0.005
   * - ``u_ahb_slave.u_cg_table_data``
     - 1
     - 128
     - 0.000
     - 0.062
     - 0.001
     - 0.061
   * - ``u_class_match.g_count[*].u_cg_count``
     - 64
     - 832
     - 0.014
     - 0.895
     - 0.103
     - 0.792
   * - ``u_class_match.g_row[*].u_gate``
     - 64
     - 4224
     - 0.002
     - 0.053
     - 0.101
     - -0.048
   * - ``u_class_match.u_cg_hit``
     - 1
     - 64
     - 0.804
     - 0.070
     - 0.065
     - 0.005
   * - ``u_cmd_sync.u_cg_command``
     - 1
     - 116
     - 0.000
     - 0.054
     - 0.001
     - 0.053
   * - ``u_cmd_sync.u_cg_count_high``
     - 1
     - 24
     - 0.004
     - 0.026
     - 0.001
     - 0.025
   * - ``u_cmd_sync.u_cg_held_cycles``
     - 1
     - 34
     - 0.000
     - 0.036
     - 0.001
     - 0.035
   * - ``u_cmd_sync.u_cg_held_data``
     - 1
     - 128
     - 0.000
     - 0.138
     - 0.002
     - 0.137
   * - ``u_lookup.u_cg_result``
     - 1
     - 22
     - 0.672
     - 0.027
     - 0.029
     - -0.002
   * - ``u_lookup.u_cg_s2``
     - 1
     - 29
     - 0.672
     - 0.042
     - 0.035
     - 0.007
   * - ``u_lookup.u_cg_s3``
     - 1
     - 23
     - 0.672
     - 0.029
     - 0.033
     - -0.003
   * - ``u_lookup.u_cg_s4``
     - 1
     - 27
     - 0.672
     - 0.038
     - 0.028
     - 0.010
   * - ``u_lookup.u_cg_s5``
     - 1
     - 21
     - 0.672
     - 0.027
     - 0.029
     - -0.002
   * - ``u_update_seq.g_bitmap_wdata[*].u_cg_bitmap_wdata``
     - 2
     - 128
     - 0.005
     - 0.139
     - 0.003
     - 0.136
   * - ``u_update_seq.u_cg_cmd_data``
     - 1
     - 128
     - 0.000
     - 0.138
     - 0.001
     - 0.137
   * - ``u_update_seq.u_cg_present``
     - 1
     - 64
     - 0.000
     - 0.065
     - 0.001
     - 0.065
   * - ``u_update_seq.u_queue.g_entry[*].u_cg_entry``
     - 4
     - 581
     - 0.111
     - 0.628
     - 0.083
     - 0.545
   * - ``u_update_seq.u_walk.g_tag[*].u_cg_tag``
     - 4
     - 63
     - 0.876
     - 0.080
     - 0.104
     - -0.024
   * - ``u_update_seq.u_walk.u_cg_operands``
     - 1
     - 256
     - 0.001
     - 0.269
     - 0.002
     - 0.267
   * - ``u_update_seq.u_walk.u_cg_p3_and``
     - 1
     - 64
     - 0.064
     - 0.070
     - 0.006
     - 0.065
   * - ``u_update_seq.u_walk.u_cg_remap``
     - 1
     - 192
     - 0.012
     - 0.206
     - 0.005
     - 0.202
   * - ``u_update_seq.u_walk.u_cg_vec_y_all``
     - 1
     - 64
     - 0.002
     - 0.066
     - 0.002
     - 0.064
   * - ``u_update_seq.u_walk.u_cg_word_buf``
     - 1
     - 128
     - 0.613
     - 0.138
     - 0.094
     - 0.044

Over all gates: 36.651 mW before, 24.337 mW after, saving 12.314 mW; 701 registers not in the earlier run, counted at 1.08 uW each. The same report gives 13.792 mW for the 1 GHz base and 12.391 mW for the compact base. Registers renamed by the change (the ranges, the queue entries and the split count) are taken at the median power of an update sequencer flip-flop in run 010, as the report says. The memory gates save 9.6 mW of Liberty power at 893 MHz. The counts, the queue entries, the walk's operand and remap registers and the fabric side's held data save most of the registers' share. The row gates' line grows because the tree below them is counted with them now.

Mutant survivors
----------------

Run 011 listed eight survivors of a second mutant draw (seed 2) on the metal-only revision, all in base logic, without better tests because the base bench is locked. They now have a bench of their own outside it, ``tests/rfc_extra_tb.sv``, written from the interface and run by sign-off as an extra bench in all seven configurations (it counts for coverage and mutants, not at a release). Its three runs take under 3 s together.

.. list-table:: The eight survivors and their tests (seed 2, metal-only revision)
   :header-rows: 1

   * - Mutant
     - Test
     - The mutant's run
   * - 4, ``u_cmd_sync.abort_now`` stuck at 0; 107, ``ready_q`` stuck at 1 in that term
     - ``core_abort``: a core reset while a request is open, with ``hclk`` slowed to a 4 us period so that the request outlives the core's initialization, as the interface's contention row allows
     - ``STATUS 00000012 ... expected DONE and ABORTED``, ``CYCLES 3193 for a command the core aborted``
   * - 109, the byte carry of the cycle counter
     - ``long_command``: a read held by 70,000 cycles of back-to-back lookups, ``CYCLES`` within -8 to +16 of the cycles measured
     - ``CYCLES 4471, expected 69997 to 70021``
   * - 13, ``tag_valid[1]`` in the walk's look-ahead
     - ``classes``: 38 VRF rules placed by the reference model so that new classes take IDs 16, 32 and 38, with the update queue kept full by lookups in 15 of 16 cycles, and 560 keys checked after each walk
     - ``key 050000000203 gave hit 0 rule 0, expected hit 1 rule 4``
   * - 30, bit 38 of ``new_y``
     - ``classes``
     - ``key 010000000601 gave hit 0 rule 0, expected hit 1 rule 0``
   * - 16, bit 8 of one row's term of the hit count
     - none
     - survives: a count never returns to zero through that bit, and the walk reads only zero or not zero (argued from the RTL, not proved)
   * - 92, bit 0 of ``fetch_count`` on an overflow
     - none
     - survives: an SBY k-induction proof (smtbmc, z3) showed that no output changes, and sign-off's own analysis proves it on the gated RTL
   * - 108, ``!group_open`` in the group skip
     - none
     - survives: proved the same way, on the release 1.3 RTL and again on the gated RTL

The draw with seed 2 on the release 1.3 RTL went from 26 of 30 and 16 of 20 to 29 of 30 and 18 of 20 with the extra bench. On the gated RTL the same seed gives 29 of 30 and 19 of 20, with two survivors left, both of them equivalent as above: 17 (the hit count, 16 before) and 107 (``!group_open``, 108 before, proved again on the new walk). The byte-carry and ``new_y`` mutants were not drawn there, and hand-made copies of them on the gated metal-only sources still fail the new tests. The ``core_abort`` test also shows that at 400 MHz a core-answered ``ABORTED`` cannot happen, since the fabric answers a request that meets ``READY`` low within a few ``hclk`` cycles, long before the core's roughly 330-cycle initialization ends.

Sign-off's own draw (default seed) on the gated RTL leaves one survivor in this run, mutant 31, the ``S_WALK`` match stuck at 1 for ``push_data`` in the update sequencer. It changes nothing at the outputs: an SBY k-induction proof (``make proof-push-data``, smtbmc with z3, depth 4) shows that the walk drives no push data while the sequencer is outside ``S_WALK``, from a reset and from all zeros, with the clock gates taken as load enables and ``scan_en`` at 0, and ``make proof-push-data-fails`` shows the proof failing when the walk's push data is left set outside ``S_WALK``. Sign-off's own proof of it does not finish, so its figure counts 31 as a survivor. An earlier draft of ``cmd_sync`` left a survivor that reset the top byte of the cycle count at a command's start, which shows only in a command of 2^24 cycles or more. A 16.8-million-cycle run catches it but takes about 8 minutes, beyond sign-off's time for a mutant run, so no such run was added, and that mutant is not in the final RTL's draw.

Not run or not met
------------------

* The tag gates of the walk (enabled in 88% of the workload's cycles) and the lookup stages' gates (67%) save little or nothing once the gate's own power is counted (table above). They follow the plan's rule for lookup stages and the candidate pipeline, and were left in this release.
* The ECO, 1 GHz ECO and compact ECO revisions were built only in this run, with no trial of the new leaf rule before it beyond one 893 MHz trial of ``make eco`` and ``make eco-metal`` on a four-thread base.
* The saving counted on the macros rests on SRAM views that charge every clock edge the same energy. A memory compiler's views charge a deselected cycle less, so the saving on real memories would be smaller. The standard-cell goal holds without it.
* The list of each macro output's consumers and read cycles comes from reading the RTL, not from a proof or an assertion, since no simulation can show a stale read behind a gated clock.
* Sign-off's draw counts mutant 31 as a survivor, which ``make proof-push-data`` shows equivalent outside sign-off.
