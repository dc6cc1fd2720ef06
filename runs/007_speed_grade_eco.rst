Run 007: 1 GHz grade, ECO revision on the base layout of run 006, SIGNOFF PASS
===============================================================================

Commit ``f1d5d7a``, the same ``make signoff SIGNOFF_FLAGS=--record`` as run 006, which builds the grade's ECO revision after the grade's base revision signs off. Its figures are in ``runs/signoff.csv`` under ``rfc_engine_1g_eco``.

The ECO is the 893 MHz one: the same patch in ``eco/``, applied to a copy without fuzz, the same ECO stage, now on run 006's 1 GHz final database. The copy's design description is the grade's, and the patched model writes the same 1 GHz trace cases as the base's, which the copy checks. The stage found the same ten changed endpoints, copied their cones, removed 25 cells left without loads and joined the six new ``hclk`` flip-flops to existing clock leaves and to chain 7 (418 flip-flops). Sign-off proves the result equal to the patched synthesis of the grade.

The reserve compare and the allocation term
-------------------------------------------

The reserve compares start from registers, but the ECO's select between them hangs on the allocation signal, which the loop drives through its any-match node (``_38218_``, an AO21x1 that also drives four loop loads). The patch's AND3 on that node made it the worst path of the block once placed. The ECO stage reports the allocation term's setup path at SS with the router's parasitics at each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Allocation term, setup at SS
     - Worst setup at SS
   * - base layout (run 006), before the patch
     - +108.2 ps
     - +56.5 ps
   * - patch placed, every other cell locked
     - -95.4 ps
     - -95.4 ps
   * - repaired on the failing paths, 40 ps margin
     - +49.6 ps
     - +49.6 ps
   * - routed and extracted
     - +67.4 ps
     - +55.8 ps

Before the repair (patch placed)::

  fanout  cap   slew   delay   time
     5   10.0  156.6   94.1   924.8 ^ _38218_/Y (AO21x1_ASAP7_75t_R)
     3    4.5   77.6   91.7  1016.5 ^ eco_cell_70/Y (AND3x1_ASAP7_75t_R)
     2    2.1   34.6   62.2  1107.2 v eco_cell_82/Y (AO32x1_ASAP7_75t_R)
     1    2.5   33.3   51.3  1158.5 v eco_cell_92/Y (AO21x1_ASAP7_75t_R)
     1    4.2   48.1   66.1  1224.6 v eco_cell_60/Y (AO331x1_ASAP7_75t_L)
                             1250.9 ^ u_class_match.alloc_term/D      slack -95.4 ps

After the repair and routing::

  fanout  cap   slew   delay   time
     5    6.8   41.8   35.2   855.1 ^ _38218_/Y (AO21x2_ASAP7_75t_SL)
     3    3.6   30.5   36.6   891.7 ^ eco_cell_70/Y (AND3x2_ASAP7_75t_SL)
     2    2.2   34.9   58.3   960.7 v eco_cell_82/Y (AO32x1_ASAP7_75t_R)
     1    1.8   21.0   51.3  1012.0 v eco_cell_80/Y (OA22x2_ASAP7_75t_R)
     1    3.6   32.5   58.2  1070.2 v eco_cell_60/Y (AO331x2_ASAP7_75t_L)
                             1091.0 ^ u_class_match.alloc_term/D      slack +67.4 ps

The repair resized the any-match node's driver and the patch's gates on the path. The stage resized 15 cells and moved 6 in all. With the release's 10 ps margin, the same stage on this base had repaired the allocation term alone and left the row gate enables, which share the node, at +14.7 ps after routing. The grade's 40 ps margin covers those endpoints too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (1 GHz base)
     - Run 007 (1 GHz ECO)
     - Run 006, 893 MHz ECO
   * - setup WNS, func, SS
     - +64.2 ps
     - +63.9 ps
     - +100.7 ps
   * - setup WNS, shift, SS
     - +85.4 ps
     - +80.0 ps
     - +372.0 ps
   * - setup TNS, both modes, SS
     - 0
     - 0
     - 0
   * - hold WNS, FF (both modes)
     - +16.0 ps
     - +16.0 ps
     - +12.4 ps
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 62 (6 flip-flops), 25, 15, 6; 243
     - 61 (6 flip-flops), 26, 5, 3; 223
   * - added plus resized, against 200; moved, against 600
     -
     - 77; 6
     - 66; 3
   * - placed cells; static IR drop; power at TT
     - 38,956; 1.62%; 61.10 mW
     - 38,993; 1.62%; 61.11 mW
     - 36,719; 1.83%; 54.82 mW
   * - worst update in the workload run
     - 11,365 cycles
     - 11,365 cycles
     - 11,408 cycles

Power at TT by group (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 007 (1 GHz ECO)
     - Run 006, 893 MHz ECO
   * - clock tree
     - 3.17
     - 2.84
   * - registers
     - 4.75
     - 4.25
   * - combinational logic
     - 0.77
     - 0.70
   * - macros
     - 52.42
     - 47.02
   * - total (with leakage)
     - 61.11
     - 54.82

Worst paths by group of the 1 GHz ECO revision, from ``make report-paths`` on its sign-off parasitics in ``func`` mode (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS
     - Run 006 (1 GHz base)
   * - class-match loop and row gate enables
     - +69.7, ``cand_bitmap[60]`` to ``g_row[17]`` gate enable
     - +70.5 (loop), +83.2 (row gate enables)
   * - SRAM read chain
     - +185.5, ``p0_table[1]`` to ``u_walk.fetch_word[6]``
     - +181.8
   * - SRAM inputs
     - +214.1, ``s2_valid`` to ``p1_table[2]`` address
     - +215.0
   * - input ports
     - +101.8, ``rst_n`` to ``first_free[31]``
     - +101.7
   * - output ports
     - +139.8, ``result_valid``
     - +139.9
   * - ``hclk`` to ``clk`` crossings, against the 1,000 ps bound
     - +80.0, ``cmd_op[0]`` to ``u_walk.fetch_count[2]``
     - +85.4
   * - ``clk`` to ``hclk`` crossings
     - +528.5
     - +528.9
   * - whole design
     - +63.9, ``u_walk.p3_and[2]`` to ``u_walk.p3_result[1]``
     - +64.2

Hold at FF, worst in both modes: +16.0 ps at sign-off, on a scan input of the match array's new-row flags. The row gate enables, which share the any-match node with the patch, lost 13.5 ps and stay above the loop's budget of +69 ps.

The worst update is the same in both 1 GHz revisions. At 893 MHz the ECO revision's is 27 cycles longer, and the cycle model names the cause. The ECO bench writes ``RESERVE`` = 0 before the workload, two ``hclk`` cycles (5 ns) that move every command's start by 4.47 core cycles at 893 MHz. The first insert starts four cycles later with the same length, and the later commands then meet the bench's random lookup stream one cycle apart, so each walk waits for different idle phase-0 slots (between 13 cycles shorter and 31 longer per command). Given the lookup pattern that each revision saw, both the base and the patched cycle models give the ``CYCLES`` that each revision read (11,374 and 11,400 for the workload's last delete), so the schedule is the same in both revisions. At 1 GHz the same write is exactly five core cycles, every walk keeps its length, and both revisions read 11,365. The worst-update figure therefore carries about 30 cycles of noise from the lookup pattern.

Sign-off lines (goals and frozen):

::

  PASS  goals        8 of 8 items passed
          pass bench_max_latency_max_cycles | 6 (at most 7)
          pass latency_spread_cycles | 0 (at most 0)
          pass bench_max_update_max_cycles | 11365 (at most 40000)
          pass bench_peak_lookups_per_cycle | 1 (at least 1)
          pass die_area_um2/min | 25594 (at least 25500)
          pass die_area_um2/max | 25594 (at most 25600)
          pass eco_cells_changed | 77 (at most 200)
          pass cells_moved | 6 (at most 600)
  PASS  frozen       6 of 6 items passed
          pass ports | 0 changes
          pass pins | 0 changes
          pass pin_order | 0 changes
          pass outline | 0 changes
          pass clock_tree | 0 changes
          pass listed | 0 frozen.except names that match no change

The project's own checks passed on the grade's ECO revision: the scan shift through all eight chains, the four-state run, the targets and the clock-slew check.

Weaknesses and what was not judged:

* The changed endpoints are found by simulation on random values, not by proof. Sign-off's equivalence check against the patched synthesis is the proof that the result is complete.
* The ECO revision's worst path at 1 GHz is the walk's phase-3 result, as in the base, and the allocation term follows at +67.4 ps in the router's estimate.
* The crossings from ``hclk`` into ``clk`` keep the small margin of run 006.
* Mutant 102 survives, with the argument given in run 004.
* DRC ran on a sample of windows, the kit has no antenna rules, and SRAM-dependent figures are estimates.
