Run 002: first layout to GDS and first whole sign-off
=====================================================

Commit ``75e73c8``, ``make signoff`` from a clean checkout on 8 threads (sign-off with 4 jobs), 40 minutes in all. It carried the placed design through the clock tree, global and detailed routing, fill and the GDS merge, then ran every sign-off check in both modes at SS, TT and FF and the project's own checks.

The clock tree first left hold at FF at -24.4 ps (TNS -5,289 ps) before repair. Hold repair at FF with the SRAM clock pins on the register tree brought it to +14.4 ps, and setup at SS stood at +88.9 ps. Global routing converged from 6,279 overflowing tracks on its first routes to none in its final usage table. Detailed routing then finished with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Note
   * - clock tree, before repair
     - +67.6 ps
     - -24.4 ps
     - hold TNS -5,289 ps
   * - clock tree, repaired
     - +88.9 ps
     - +14.4 ps
     -
   * - global route, repaired
     - +78.5 ps
     - +15.0 ps
     - no overflow at the end
   * - sign-off, extracted
     - +111.9 ps
     - +9.0 ps
     - TNS 0 in both

Sign-off lines (verdict SIGNOFF FAIL, 26 checks passed):

::

  ERROR mutants      0 of 1 items passed
          error run: with no mutant on, run test=workload of rfc_engine_tb does not pass on the RTL as Yosys reads it
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.7581 % (at most 2), 40.3 mV at p0_table[0].u_sram.u_macro (9.475, 108.96)
          fail drop/VSS: 6.4244 % (at most 2), 45 mV at p0_table[0].u_sram.u_macro (9.475, 108.576)
  ERROR record       0 of 1 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 56 of the die's 276 windows; --seed draws others

Every other check passed, among them slack (36 items), clocks (skew 22 ps, clock slew 29 ps against 60), electrical, crossings, equivalence and the RTL match, gate-level simulation, LVS, routing and coverage (99.0% of lines and branches). The scan shift through all eight chains, the four-state run and the targets (utilization 49.2%, outline 2.000:1, SLVT 3.5%, 36,954 cells) passed.

Causes and fixes:

* Mutants. The workload failed on the design as the mutant flow reads it, because one slot write in the switch (a part-select with a variable base) became a select with a negative base in that netlist, which the flow's simulator evaluates wrongly. The RTL now writes the slot at a fixed index for each of the four slots, with the same function (commit ``fb3edfe``), and the check then caught 27 of 30 and 18 of 20 mutants. Better tests then caught 30 of 30 and 18 of 20 (commit ``7404234``).
* IR drop. The worst drop lay at the north-west corner on ``p0_table[0]``, far from the nearest M8 strap. The mesh pitches are refitted to the core outline and the M7 and M8 straps are placed at half the M9 pitch (next run).
* Record. No ``runs/signoff.csv`` existed yet. The next whole run is made with ``--record``.

Not judged in this run: the DRC deck ran on a sample of 56 of 276 windows, as the command chooses. Power and IR drop rest on the typical-only SRAM Liberty and are estimates.
