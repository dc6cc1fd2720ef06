Run 009: compact outline, ECO revision on the base layout of run 008, SIGNOFF PASS
===================================================================================

Commit ``0e5104a``, the same ``make signoff SIGNOFF_FLAGS=--record`` as run 008, which builds the compact ECO revision after the compact base signs off. Its figures are in ``runs/signoff.csv`` under ``rfc_engine_compact_eco``.

The ECO is the release's: the same patch in ``eco/``, applied to a copy without fuzz, and the same ECO stage, now on run 008's compact final database. The stage found the same ten changed endpoints, copied their cones (60 cells, six of them flip-flops), removed 26 cells left without loads, and joined the six new ``hclk`` flip-flops to existing clock leaves and to chain 7 (418 flip-flops). Sign-off proves the result equal to the patched synthesis. The outline file gives the stage the 1 GHz grade's 40 ps repair margin.

The repair and the frozen tree
------------------------------

A trial of the ECO on attempt C's base (run 008) failed sign-off's frozen check on one item::

  FAIL  frozen       5 of 6 items passed
          fail clock_tree: 1 changes: clkbuf_leaf_21_hclk (was BUFx6f_ASAP7_75t_L on clkbuf_2_3__f_hclk.Y at 128.844 58.86 R0,
               is BUFx6f_ASAP7_75t_L on clkbuf_2_3__f_hclk.Y at 128.574 58.86 R0)

The setup repair after the patch's placement shoved a row of cells, this ``hclk`` leaf buffer among them, by up to 0.27 um, although every unchanged cell was locked and the repair was told not to move cells. Locking them FIRM in place of LOCKED changed nothing, and a report of the buffer's place before and after each step showed that the repair itself moved it. The ECO stage now puts any clock-tree cell that the repair moved back to its place before the changed cells are legalized, and the cells that took its room are placed round it. On that base the rerun moved no tree cell, 16 cells in all, and its setup and hold moved by less than 0.1 ps. On the released configurations the step finds nothing to put back, and their ECO layouts are unchanged (run 008).

The reserve compare and the allocation term
-------------------------------------------

As on the release die, the patch's select hangs on the allocation signal, which the loop drives. The ECO stage reports the allocation term's setup path at SS with the router's parasitics at each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Allocation term, setup at SS
   * - base layout (run 008), before the patch
     - +204.7 ps
   * - patch placed, every other cell locked
     - -107.5 ps
   * - repaired on the failing paths, 40 ps margin
     - +50.5 ps
   * - routed and extracted
     - +78.8 ps
   * - sign-off, SS
     - +105.5 ps, the worst setup path of the revision

Before the repair (patch placed)::

  fanout  cap   slew   delay   time
     4    5.1   85.9   60.8  1062.7 ^ _54567_/Y (INVx1_ASAP7_75t_R)
     3    2.1   40.6   67.1  1129.8 ^ eco_cell_62/Y (AND3x1_ASAP7_75t_R)
     1    0.7   17.7   19.0  1148.8 v eco_cell_88/Y (INVx1_ASAP7_75t_R)
     2    1.6   24.8   42.7  1191.5 v eco_cell_86/Y (AO32x1_ASAP7_75t_L)
     3    2.3   28.9   43.7  1235.2 v eco_cell_84/Y (AO32x1_ASAP7_75t_L)
     1    5.6   56.5   72.2  1307.4 v eco_cell_82/Y (OA332x1_ASAP7_75t_SL)
     1    8.0  132.4   78.6  1386.0 ^ eco_cell_58/Y (AOI21x1_ASAP7_75t_R)
                             1388.7 ^ u_class_match.alloc_term/D     slack -107.5 ps

After the repair and routing::

  fanout  cap   slew   delay   time
     4    4.7   31.5   19.8   978.5 ^ _54567_/Y (INVx2_ASAP7_75t_SL)
     3    2.0   28.2   31.7  1010.1 ^ eco_cell_62/Y (AND3x1_ASAP7_75t_SL)
     1    0.7   13.6    8.8  1018.9 v eco_cell_88/Y (INVx1_ASAP7_75t_SL)
     2    1.7   25.2   41.8  1060.7 v eco_cell_86/Y (AO32x1_ASAP7_75t_L)
     3    2.4   29.5   44.2  1104.9 v eco_cell_84/Y (AO32x1_ASAP7_75t_L)
     1    4.8   37.9   65.8  1170.8 v eco_cell_82/Y (OA332x2_ASAP7_75t_SL)
     1    6.3   80.2   39.2  1210.0 ^ eco_cell_58/Y (AOI21x1_ASAP7_75t_SL)
                             1212.4 ^ u_class_match.alloc_term/D     slack +78.8 ps

The repair resized the loop's driver of the patch (``_54567_``) and the patch's gates on the path. Of the 67 new cells, 18 stand within 8 um of the allocation term, where ``make eco-room`` counted 6,257 free sites on the base, and 6 more within 20 um. The rest are the reserve flip-flops beside the fabric side (``ctrl_reserve`` at about (125, 52) um and ``cmd_reserve`` at about (108 to 114, 42 to 49) um) and the read-back mux of ``ahb_hrdata[10:8]``. The 6 cells moved are neighbours of resized cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (compact base)
     - Run 009 (compact ECO)
     - Run 005 (ECO on the release die)
   * - setup WNS, func, SS
     - +112.3 ps
     - +105.5 ps
     - +100.7 ps
   * - setup WNS, shift, SS
     - +128.8 ps
     - +116.0 ps
     - +372.0 ps
   * - setup TNS, both modes, SS
     - 0
     - 0
     - 0
   * - hold WNS, FF (both modes)
     - +15.4 ps
     - +15.3 ps
     - +12.4 ps
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 67 (6 flip-flops), 26, 7, 6; 227
     - 61 (6 flip-flops), 26, 5, 3; 223
   * - added plus resized, against 200; moved, against 600
     -
     - 74; 6
     - 66; 3
   * - placed cells; utilization; SLVT
     - 39,257; 72.3%; 306
     - 39,298; 72.3%; 313
     - 36,719; 49.3%
   * - static IR drop; power at TT
     - 1.59%; 54.52 mW
     - 1.59%; 54.53 mW
     - 1.83%; 54.82 mW
   * - worst update in the workload run
     - 11,381 cycles
     - 11,408 cycles
     - 11,408 cycles

Worst paths by group of the compact ECO revision, from ``make report-paths`` on its sign-off parasitics in ``func`` mode (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS
     - Run 008 (compact base)
   * - class-match loop
     - +105.5, ``cand_bitmap[2]`` to ``alloc_term``
     - +112.3
   * - row gate enables
     - +140.7
     - +137.6
   * - SRAM read chain
     - +220.2
     - +220.3
   * - SRAM inputs
     - +245.9
     - +256.1
   * - input ports
     - +162.4, ``rst_n``
     - +163.2
   * - output ports
     - +241.2
     - +241.8
   * - ``hclk`` to ``clk`` crossings
     - +116.0, ``cmd_op[1]`` to ``u_walk.step[1]``
     - +128.8
   * - ``clk`` to ``hclk`` crossings
     - +497.0
     - +497.4
   * - hold at FF, whole design
     - +15.3
     - +15.4

Power at TT by group (mW): clock tree 2.54, registers 4.27, combinational logic 0.71, macros 47.01, total 54.53. Run 008 gives every configuration's.

Sign-off lines (goals and frozen):

::

  PASS  goals        7 of 7 items passed
          pass bench_max_latency_max_cycles | 6 (at most 7)
          pass latency_spread_cycles | 0 (at most 0)
          pass bench_max_update_max_cycles | 11408 (at most 40000)
          pass bench_peak_lookups_per_cycle | 1 (at least 1)
          pass die_area_um2 | 17960 (at most 18000)
          pass eco_cells_changed | 74 (at most 200)
          pass cells_moved | 6 (at most 600)
  PASS  frozen       6 of 6 items passed
          pass ports | 0 changes
          pass pins | 0 changes
          pass pin_order | 0 changes
          pass outline | 0 changes
          pass clock_tree | 0 changes
          pass listed | 0 frozen.except names that match no change
  SIGNOFF PASS rfc_engine_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the compact ECO revision: the scan shift through all eight chains, the four-state run, the targets against the outline file (utilization 72.3%, SLVT 313 of 39,298 cells) and the clock-slew check (worst tree pin 50.1 ps at SS).

The worst update is 27 cycles longer than the base's, as on the release die, for the reason run 007 gives (the bench's ``RESERVE`` write moves every command's start against the random lookup stream).

Weaknesses and what was not judged:

* The changed endpoints are found by simulation on random values, not by proof. Sign-off's equivalence check against the patched synthesis is the proof that the result is complete.
* The router's repair moved a clock-tree buffer although told not to move cells. The ECO stage now puts such a cell back, and why the repair moves it was not traced inside the router.
* Mutant 102 survives, with the argument given in run 004.
* DRC ran on a sample of windows, the kit has no antenna rules, and SRAM-dependent figures are estimates.
