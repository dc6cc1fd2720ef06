Run 006: 1 GHz grade, base revision, SIGNOFF PASS
==================================================

Commit ``f1d5d7a``, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout. The make builds and signs off both grades side by side, each its base revision and then its ECO revision. This record covers the 1 GHz base revision (``rfc_engine_1g``) and the 893 MHz revisions of the same run. Run 007 covers the 1 GHz ECO revision. The figures of all four configurations are in ``runs/signoff.csv``.

The grade takes the released RTL and outline as they are, with its own constraints (``clk`` at 1,000 ps, crossings bounded to 1,000 ps), design description and trace cases. Three attempts led to the layout of this run, each judged at placement or at detailed routing with the router's estimate, and each kept or dropped for a reason that the reports gave.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup SS (router)
     - Hold FF (router)
     - IR drop
     - Kept because
   * - 1
     - release settings at 1,000 ps
     - +75.2 ps
     - +12.7 ps
     - 10.05 mV estimated, about 2.01% expected at sign-off
     - no, over 2%
   * - 2
     - M7 and M8 straps at 7.2 um
     - +57.7 ps
     - +11.2 ps
     - 7.77 mV estimated, 1.62% at sign-off
     - grid kept; hold below the release's margin, on an AHB address input
   * - 3
     - hold repaired to 20 ps
     - +56.5 ps
     - +16.6 ps
     - 1.62% at sign-off
     - yes

A trial sign-off of attempt 2 passed every check but the record (no row yet) with +67.4 ps setup, +13.1 ps hold and 1.62% drop. The drop estimate of ``make ir-estimate`` on the placed design, scaled by its ratio to run 004's sign-off figure, gave 10.9 mV against 11.4 mV measured. A wider M5 strap (0.312 um) alone took the estimate only to 9.47 mV and was dropped, since it takes tracks from the pins and clock wires on M5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 (893 MHz base)
     - Run 006, 893 MHz base
     - Run 006, 1 GHz base
   * - setup WNS, func, SS
     - +150.6 ps
     - +150.6 ps
     - +64.2 ps
   * - setup WNS, shift, SS
     - +371.1 ps
     - +371.1 ps
     - +85.4 ps
   * - setup TNS, both modes, SS
     - 0
     - 0
     - 0
   * - hold WNS, FF (both modes)
     - +12.8 ps
     - +12.8 ps
     - +16.0 ps
   * - ``clk`` skew, latency at SS; register slew at TT
     - 14.8 ps, 215.7 ps; 31.5 ps
     - 14.8 ps, 215.7 ps; 31.5 ps
     - 18.5 ps, 228.3 ps; 34.5 ps
   * - clock-tree buffers, both clocks; worst tree pin at SS
     - 789; 46.0 ps
     - 789; 46.0 ps
     - 810; 50.7 ps
   * - synthesized cells; placed cells, cell area, utilization
     - 31,180; 36,684, 5,987 um2, 49.3%
     - 31,180; 36,684, 5,987 um2, 49.3%
     - 31,192; 38,956, 6,218 um2, 50.2%
   * - SLVT share
     - 6.2%
     - 6.2%
     - 1.1% (433 cells)
   * - wire length, router and DRC violations
     - 319,457 um, 0, 0
     - 319,457 um, 0, 0
     - 320,391 um, 0, 0
   * - static IR drop, worst rail
     - 1.83% (12.8 mV)
     - 1.83% (12.8 mV)
     - 1.62% (11.4 mV)
   * - worst update in the workload run
     - 11,381 cycles
     - 11,381 cycles
     - 11,365 cycles
   * - coverage (lines, branches); mutants (all, control)
     - 99.0%, 99.0%; 30 of 30, 19 of 20
     - 99.0%, 99.0%; 30 of 30, 19 of 20
     - 99.0%, 99.0%; 30 of 30, 19 of 20

Power at TT in the workload run, by group, as sign-off reports it (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 003 (893 MHz, before the slew limit)
     - Run 006, 893 MHz base
     - Run 006, 1 GHz base
   * - clock tree
     - 2.71
     - 2.84
     - 3.17
   * - registers
     - 4.25
     - 4.25
     - 4.75
   * - combinational logic
     - 0.69
     - 0.70
     - 0.77
   * - macros
     - 47.03
     - 47.02
     - 52.42
   * - total (with leakage)
     - 54.68
     - 54.81
     - 61.10

The clock tree that the 60 ps slew limit doubled (405 to 789 buffers) costs 0.13 mW at TT, 5% of the tree's power and 0.2% of the block's. The macros draw 86% of the block's power in both grades, so the grade's power rises nearly with the clock (11.5% for a 11.9% faster clock).

Worst paths by group at 1 GHz, from ``make report-paths`` on sign-off's parasitics in ``func`` mode, against the budgets in the specification (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS
     - Budget
   * - class-match loop
     - +70.5, ``first_free[1]`` to ``second_free[56]``
     - +69
   * - row gate enables
     - +83.2, ``cand_bitmap[56]`` to ``g_row[24]`` gate enable
     - +69
   * - SRAM read chain
     - +181.8, ``p0_table[1]`` to ``u_walk.fetch_word[6]``
     - +133
   * - SRAM inputs
     - +215.0, ``s2_valid`` to ``p1_table[2]`` address
     - +134
   * - input ports
     - +101.7, ``rst_n`` to ``first_free[31]``
     - +118 (key input)
   * - output ports
     - +139.9, ``result_valid``
     - +142
   * - ``hclk`` to ``clk`` crossings, against the 1,000 ps bound
     - +85.4, ``cmd_op[0]`` to ``u_walk.fetch_count[2]``
     - +252
   * - ``clk`` to ``hclk`` crossings
     - +528.9, ``held_outcome[0]`` to ``table_data[43]``
     - 
   * - whole design
     - +64.2, ``u_walk.p3_and[2]`` to ``u_walk.p3_result[1]``
     - +32

Hold at FF, worst in both modes: +16.0 ps at sign-off.

Every group meets. Two fall short of their budget. The worst input path is now the core reset at 300 ps (30% of the period), not a key input. The ``hclk`` to ``clk`` crossings take +85.4 ps against a budget of +252 ps: the worst one runs from the held command code through the walk's control into its fetch counter, which at 893 MHz was not the worst crossing (``cmd_high[9]`` into the write queue, +371.1 ps there). Why that cone is about 170 ps slower in the grade's layout was not traced. The same path sets the ``shift`` mode's worst setup, since the crossing bound is the core period in both modes.

The 893 MHz revisions are unchanged
-----------------------------------

The 893 MHz base and ECO revisions of this run were built from the same RTL, constraints and settings as release 1.0. The constraint files were rearranged so that the crossing bound follows the grade's period, and the flow gained settings that only the grade changes. A checkout of release 1.0 (commit ``faf52d9``) was built through the final stage and the ECO stage at eight threads, the thread count of this run.

::

  cmp release-1.0/build/rfc_engine/final/rfc_engine.def      build/rfc_engine/final/rfc_engine.def       (identical)
  cmp release-1.0/build/rfc_engine/final/rfc_engine.v        build/rfc_engine/final/rfc_engine.v         (identical)
  cmp release-1.0/build/rfc_engine_eco/final/rfc_engine.def  build/rfc_engine_eco/final/rfc_engine.def   (identical)
  cmp release-1.0/build/rfc_engine_eco/final/rfc_engine.v    build/rfc_engine_eco/final/rfc_engine.v     (identical)

The sign-off figures of the 893 MHz revisions equal run 004's and run 005's, which a clean rebuild of release 1.0 on another machine had repeated too (31,180 synthesized cells, +150.6 ps, +12.8 ps, 54.8 mW).

Sign-off lines of the 1 GHz base (``goals`` and the verdict):

::

  PASS  goals        6 of 6 items passed
          pass bench_max_latency_max_cycles | 6 (at most 7)
          pass latency_spread_cycles | 0 (at most 0)
          pass bench_max_update_max_cycles | 11365 (at most 40000)
          pass bench_peak_lookups_per_cycle | 1 (at least 1)
          pass die_area_um2/min | 25594 (at least 25500)
          pass die_area_um2/max | 25594 (at most 25600)
  PASS  ir           2 of 2 items passed
          pass drop/VDD | 1.6244 % (at most 2), 11.4 mV at p0_table[0].u_sram.u_macro (9.475, 108.96)
          pass drop/VSS | 1.5777 % (at most 2), 11 mV at p0_table[2].u_sram.u_macro (9.475, 91.296)
  SIGNOFF PASS rfc_engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the 1 GHz base: the scan shift through all eight chains, the four-state run, the targets (utilization 50.2%, SLVT 433 of 38,956 cells) and the clock-slew check (every clock-tree pin within 60 ps in both modes at three corners, worst 50.7 ps at a buffer input at SS).

Trace case ``dense_1g`` ends with three inserts that overflow in phase 0 under lookups (chunks 5, 2 and 0, with 1,233, 2,025 and 615 lookups during them). The bench compares their ``CYCLES``, ``irq`` edges and every lookup answer with the cycle model, and all matched. With one insert's ``CYCLES`` changed by one in a scratch copy of the case, the run failed.

Hand-off views and the port driver
----------------------------------

Release 1.0's hand-off runs printed FF hold 1 ps below sign-off for the same layout. A hand-off run of the 893 MHz base with the port driver kept in the constraints confirmed the cause. Without the driver, the worst hold in ``func`` at FF is +11.8 ps, on ``scan_in[6]`` into ``held_data[103]``. With the BUFx4 driver it is +12.7 ps on a register path (``g_row[0].bitmap[39]`` into ``g_row[7].bitmap[33]``), against sign-off's +12.8 ps on the same path, and the ``scan_in[6]`` path reads +13.3 ps. The driver delays every ``clk`` arrival by 4 to 5 ps, which a register path does not feel, while an input path also gains the driver's own delay and a slower input slew. A small top that instantiates the FF ``func`` Liberty view with sign-off's driver and load gives +13.26 ps on ``scan_in[6]`` (+13.25 ps inside the block), so the views themselves are right, and a chip applies its own driver. The 0.02 ps left between +12.73 and +12.75 ps on the register path was not traced.

Weaknesses and what was not judged:

* The crossings from ``hclk`` into ``clk`` keep +85.4 ps against the plan's +252 ps, and the cause of the slower cone was not traced.
* The IR estimate rests on one ratio to run 004's sign-off figure (0.71), taken at the same macro. It read 10.9 mV where sign-off read 11.4 mV.
* Hold at FF has +16.0 ps in the grade and +12.8 ps at 893 MHz.
* The 893 MHz trace cases still have no phase-0 overflow under lookups; the grade's case covers that stop, and the 893 MHz bench is locked.
* Mutant 102 survives in the grade too, with the argument given in run 004.
* As in run 004, DRC ran on a sample of windows (56 of 276), the kit has no antenna rules, and SRAM-dependent figures are estimates.
