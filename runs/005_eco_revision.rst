Run 005: ECO revision on the base layout of run 004, SIGNOFF PASS
=================================================================

Commit ``b9e4e3f``, the same ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` as run 004, which builds the ECO revision after the base revision signs off. Its figures are in ``runs/signoff.csv`` under ``rfc_engine_eco``.

The patch in ``eco/`` is applied to a copy of the sources without fuzz, and the copy is synthesized with the base revision's script. The ECO stage then starts from run 004's final database. It simulates that database and the patched netlist on the same random values at registers, macros and ports, which finds the ten endpoints whose function changed: the ``D`` input of the allocation term, ``ahb_hrdata[10:8]`` and the six new flip-flops. The cones of those endpoints are copied from the patched netlist down to nets the database already has, and 26 cells left without loads are removed. The new cells are placed beside their loads with every other cell locked, and the six ``hclk`` flip-flops join the nearest fabric flip-flop's clock leaf net and are stitched into chain 7 ahead of it, so the chain holds 418 flip-flops. Sign-off proves the result equal to the patched synthesis.

The copied compare cone missed setup by 98 ps in the router's estimate after placement, on the path from the candidate register through the reserve compare to the allocation term. Repair on the failing paths alone swapped five cells' threshold and moved three cells, with the clock tree untouched. Incremental routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 (base)
     - Run 005 (ECO)
   * - setup WNS, func, SS
     - +150.6 ps
     - +100.7 ps
   * - setup WNS, shift, SS
     - +371.1 ps
     - +372.0 ps
   * - setup TNS, both modes, SS
     - 0
     - 0
   * - hold WNS, FF (both modes)
     - +12.8 ps
     - +12.4 ps
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 61 (6 flip-flops), 26, 5, 3; 237
   * - added plus resized, against 200; moved, against 600
     -
     - 66; 3
   * - placed cells, cell area, utilization
     - 36,684, 5,987 um2, 49.3%
     - 36,719, 5,992 um2, 49.3%
   * - SLVT share
     - 6.2%
     - 6.2% (2,264 cells)
   * - ``clk`` skew, latency at SS; register slew at TT
     - 14.8 ps, 215.7 ps; 31.5 ps
     - 14.9 ps, 215.7 ps; 31.5 ps
   * - wire length, router and DRC violations
     - 319,457 um, 0, 0
     - 320,485 um, 0, 0
   * - static IR drop, worst rail; power at TT
     - 1.83%; 54.8 mW
     - 1.83%; 54.8 mW
   * - worst update in the workload run
     - 11,381 cycles
     - 11,408 cycles
   * - coverage (lines, branches); mutants (all, control)
     - 99.0%, 99.0%; 30 of 30, 19 of 20
     - 99.0%, 99.0%; 30 of 30, 19 of 20

Worst paths by group of the ECO revision, from ``make report-paths`` on its sign-off parasitics in ``func`` mode (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF
   * - class-match loop (row gate enables, allocation term, free-row registers)
     - +100.7, ``cand_bitmap[20]`` to ``alloc_term``; row gate enables +188.0
     - +24.6, ``g_row[2].valid`` to ``first_free[2]``
   * - SRAM read chain (from a macro's output)
     - +252.3, ``bitmap_a`` to ``bitmap_wdata[39]``
     - +152.7, ``p0_table[0]`` to ``p1_table[0]`` address
   * - SRAM inputs
     - +253.0, ``s1_valid`` to ``p0_table[2]`` address
     - +14.8, ``bitmap_wdata[118]`` to ``bitmap_b`` write data
   * - input ports
     - +237.2, ``lookup_tag[3]``
     - +11.7, ``scan_in[6]`` to a scan input
   * - output ports
     - +261.2, ``result_tag[6]``
     - +55.2, to ``scan_out[6]``
   * - crossings, ``hclk`` to ``clk`` and back
     - +372.0 and +737.4 against the 1,119 ps bound
     - hold is false on crossings
   * - whole design
     - +100.7, ``cand_bitmap[20]`` to ``alloc_term``
     - +11.7 (sign-off +12.4)

Only the class-match loop's worst path moved: the allocation term, which the ECO changed, is now its endpoint at +100.7 ps, where the base revision's was +188.0 ps on the free-row registers. The row gate enables keep +188.0 ps.

Sign-off lines (``signoff run -v``, goals and frozen):

::

  PASS  goals        8 of 8 items passed
          pass bench_max_latency_max_cycles | 6 (at most 7)
          pass latency_spread_cycles | 0 (at most 0)
          pass bench_max_update_max_cycles | 11408 (at most 40000)
          pass bench_peak_lookups_per_cycle | 1 (at least 1)
          pass die_area_um2/min | 25594 (at least 25500)
          pass die_area_um2/max | 25594 (at most 25600)
          pass eco_cells_changed | 66 (at most 200)
          pass cells_moved | 3 (at most 600)
  PASS  frozen       6 of 6 items passed
          pass ports | 0 changes
          pass pins | 0 changes
          pass pin_order | 0 changes
          pass outline | 0 changes
          pass clock_tree | 0 changes
          note: clock_tree: frozen.except allows 6 changes
  SIGNOFF PASS rfc_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the ECO revision's files: the scan shift through all eight chains, the four-state run, the targets (SLVT 2,264 of 36,719 cells) and the clock-slew check (every clock-tree pin within 60 ps in both modes at three corners).

After the figures were recorded and committed (commit ``2003abe``), ``signoff run signoff/rfc_engine_eco.toml --release`` on this run's build gave ``SIGNOFF PASS rfc_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the record check comparing every figure with ``runs/signoff.csv``.

Weaknesses and what was not judged:

* The changed endpoints are found by simulation on random values, not by proof. Sign-off's equivalence check against the patched synthesis is the proof that the result is complete.
* The worst setup path of the ECO revision runs through the new reserve compare into the allocation term, 50 ps below the base revision's worst path, and still 100 ps inside the period.
* The bench's worst update is 27 cycles longer on the ECO revision. The ECO bench writes ``RESERVE`` = 0 before the workload's commands, which shifts their start against the lookup stream; this is the likely cause and was not traced further. The trace runs show the schedule unchanged when ``RESERVE`` is 0.
* Mutant 102 survives in the ECO revision too, with the argument given in run 004.
* As in run 004, DRC ran on a sample of windows and SRAM-dependent figures are estimates.
