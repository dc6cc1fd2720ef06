Run 004: base revision closed with a clock-path slew limit, SIGNOFF PASS
=======================================================================

Commit ``b9e4e3f``, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a clean checkout, which signs off the base revision and then the ECO revision (run 005). This record covers the base revision. Its figures are in ``runs/signoff.csv`` under ``rfc_engine``.

Run 003 left the inputs of the 64 row clock gates at 69 ps of slew at SS, and nothing measured clock pins other than the registers'. The project's own clock-slew check, run on run 003's layout and parasitics, found 83 tree pins over 60 ps at SS (7 at TT, 5 at FF): trunk nets of 64 to 76 ps, SRAM branches tapped from the root net and the ``hclk`` root input at 67 ps, as well as the gate inputs. Both modes' constraints now set ``set_max_transition -clock_path 60`` on ``clk`` and ``hclk``, the tree builder is given that limit and a skew bound of 20 ps, and the tree stage prints its slew by kind of pin. Meeting the limit at every pin took the ``clk`` tree from four levels to seven, so latency rose by 25 ps while skew fell. Sixteen dedicated buffers over groups of four row gates were tried first. They gave 36.5 ps at the gates on the placement before the clear fix, but the builder then copied some of them and built further levels under others, so that row registers reached 270 ps with a 40 ps spread. The builder's own tree under the limit was the steadier result and was kept.

Two RTL changes came in since run 003, each with a failing test. An assertion at the macro pins holds the release of a walk at least the pipeline depth after the last phase-0 write (it fails on mutant 95, which ends the drain early). The lookup presented in the start cycle of a ``CLEAR`` is now forced to miss (trace case clear failed before, design review row 21). The bench gained the cycle-exact comparison of ``CYCLES``, the ``irq`` edge and every lookup answer during commands, and a twelfth run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - setup WNS, func, SS
     - +137.1 ps
     - +150.6 ps
   * - setup TNS, both modes, SS
     - 0
     - 0
   * - setup WNS, shift, SS
     - +239.3 ps
     - +371.1 ps
   * - hold WNS, FF (both modes)
     - +11.2 ps
     - +12.8 ps
   * - clock-tree pins over 60 ps (SS, TT, FF)
     - 83, 7, 5 (not checked in the run)
     - 0, 0, 0
   * - worst clock-pin slew at SS: buffers, gate CLK, registers, SRAMs
     - 75.6, 68.6, 43.7, 29.2 ps
     - 46.0, 41.9, 45.0, 28.8 ps
   * - ``clk`` skew, latency at SS; register slew at TT
     - 22.0 ps, 190.8 ps; 32.6 ps
     - 14.8 ps, 215.7 ps; 31.5 ps
   * - clock-tree buffers, both clocks
     - 405
     - 789
   * - placed cells, cell area, utilization
     - 37,605, 6,103 um2, 49.8%
     - 36,684, 5,987 um2, 49.3%
   * - SLVT share
     - 1.2%
     - 6.2%
   * - wire length, overflow, router and DRC violations
     - 305,580 um, 0, 0, 0
     - 319,457 um, 0, 0, 0
   * - static IR drop, worst rail
     - 1.83%
     - 1.83% (12.8 mV)
   * - power at TT (workload)
     - 54.7 mW
     - 54.8 mW
   * - coverage (lines, branches); mutants (all, control)
     - 99.0%, 99.0%; 30 of 30, 18 of 20
     - 99.0%, 99.0%; 30 of 30, 19 of 20

Worst paths by group, from ``make report-paths`` on sign-off's parasitics in ``func`` mode (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF
   * - class-match loop (row gate enables, allocation term, free-row registers)
     - +188.0, ``first_free[16]`` to ``second_free[58]``; row gate enables +188.0
     - +24.6, ``g_row[2].valid`` to ``first_free[2]``
   * - SRAM read chain (from a macro's output)
     - +252.3, ``bitmap_a`` to ``bitmap_wdata[39]``
     - +152.7, ``p0_table[0]`` to ``p1_table[0]`` address
   * - SRAM inputs
     - +252.9, ``s1_valid`` to ``p0_table[2]`` address
     - +14.8, ``bitmap_wdata[118]`` to ``bitmap_b`` write data
   * - input ports
     - +237.2, ``lookup_tag[3]``
     - +11.7, ``scan_in[6]`` to a scan input
   * - output ports
     - +261.2, ``result_tag[6]``
     - +55.2, to ``scan_out[6]``
   * - crossings, ``hclk`` to ``clk`` and back
     - +371.1 and +737.1 against the 1,119 ps bound
     - hold is false on crossings
   * - whole design
     - +150.6, ``u_walk.p3_and[0]`` to ``u_walk.p3_result[0]``
     - +11.7 (sign-off +12.8)

The path report reads the kit's Liberty as it is, where sign-off reads its own corrected copy of the sequential cells, so its worst hold at FF (+11.7 ps on a scan input in ``func`` mode) lies 1.1 ps below sign-off's. Sign-off's figure is the one signed off.

Sign-off lines (``signoff run -v``, goals):

::

  PASS  goals        6 of 6 items passed
          pass bench_max_latency_max_cycles | 6 (at most 7)
          pass latency_spread_cycles | 0 (at most 0)
          pass bench_max_update_max_cycles | 11381 (at most 40000)
          pass bench_peak_lookups_per_cycle | 1 (at least 1)
          pass die_area_um2/min | 25594 (at least 25500)
          pass die_area_um2/max | 25594 (at most 25600)
  PASS  clocks       16 of 16 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 102 (control): rtl/update_walk.sv:205: '32'(chunk) == k' stuck at 1, in the logic of u_update_seq.u_walk.chunk_high

The project's own checks passed: the scan shift through all eight chains, the four-state run, the targets (SLVT 2,262 of 36,684 cells, 6.2%) and the clock-slew check (``clock-slew: every clock-tree pin within its limit in 2 modes at 3 corners``; worst 46.0 ps at a buffer input at SS).

Mutant 102 is equivalent at the ports. The loop that selects the chunk's range assigns ``range_low[k]`` and ``range_high[k]`` when ``chunk`` equals k, for k from 0 to 5. Stuck at 1 for k = 0, it makes ``range_high[0]`` the default in place of 0, which a later pass overrides whenever ``chunk`` is 1 to 5. ``chunk`` is the low three bits of the table index, so it is 6 or 7 only for phase-1 tables 0 and 1, and the range compare is read only for phase-0 tables. No proof was run, and the mutant check left it a survivor. Mutant 95 (the early end of the drain) is now caught by the release assertion and by the exact ``CYCLES`` comparison.

After the figures were recorded and committed (commit ``2003abe``), ``signoff run signoff/rfc_engine.toml --release`` on this run's build gave ``SIGNOFF PASS rfc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check comparing every figure with ``runs/signoff.csv``.

Weaknesses and what was not judged:

* Clock latency at SS rose from 190.8 ps to 215.7 ps. The port budgets count from the mean arrival, and the port skew stays at 6.7 ps.
* Hold at FF is +12.8 ps, still the thinnest margin, now between two bitmap rows' scan path.
* The DRC deck ran on 56 of 276 windows, as the command chooses, and markers in rules that stock blocks also break were not judged.
* Slack, power and IR drop at the SRAM pins rest on the typical-only SRAM Liberty and are estimates.
* The kit has no antenna rules, so sign-off's antenna check had nothing to judge, and no other antenna check was run.
