Run 003: whole sign-off of the base revision, SIGNOFF PASS
==========================================================

Commit ``4515bd7``, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a clean checkout, 39 minutes from synthesis to the last check. It is the first run after the power grid was fitted to the core (commit ``b3b2cda``) and after the switch's slot write and the bench were changed for the mutant check (commits ``fb3edfe`` and ``7404234``). Its figures are in ``runs/signoff.csv``.

The supply mesh now ends its last M7, M8 and M9 straps at the far edge of the core, with M7 and M8 at half the M9 pitch and M5 straps of 0.216 um. The north-west corner of the phase-0 stack, which dropped 5.8% of VDD in run 002, now drops 1.8% at the worst point of either rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - setup WNS, func, SS
     - +111.9 ps
     - +137.1 ps
   * - setup WNS, shift, SS
     - +197.2 ps
     - +239.3 ps
   * - hold WNS, FF (both modes)
     - +9.0 ps
     - +11.2 ps
   * - static IR drop, worst rail
     - 6.42%
     - 1.83% (12.8 mV)
   * - clock skew, latency, slew
     - 22 ps, 193 ps, 29 ps
     - 22 ps, 191 ps, 33 ps
   * - placed cells, cell area
     - 36,954, 5,976 um2
     - 37,605, 6,103 um2
   * - utilization
     - 49.2%
     - 49.8%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - power at TT (workload)
     - 54.6 mW
     - 54.7 mW

Sign-off lines:

::

  PASS  slack        36 of 36 items passed
          note: paths that touch fakeram7_256x32, fakeram7_64x28, fakeram_256x128 and 1 more are estimates: the timing views are typical only
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 95 (control): rtl/update_walk.sv:728: 'step == 3'(DRAIN_CYCLES - 1)' stuck at 1, in the logic of u_update_seq.u_walk.finish
          note: survivor 102 (control): rtl/update_walk.sv:205: '32'(chunk) == k' stuck at 1, in the logic of u_update_seq.u_walk.chunk_high
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rfc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed: the scan shift through all eight chains of the routed netlist, the four-state run (``result_valid``, ``result_hit``, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` known from the end of the minimum resets), and the targets (core 219.78 x 109.89 um, 2.000:1; SLVT 468 of 37,605 cells, 1.2%; 37,605 cells, 78% of the 48,000 estimate).

Weaknesses and what was not judged:

* Global routing went from 5,650 overflowing tracks on its first routes to none in its final usage table, with M6 at 25% over the whole core and at 23% to 31% over ``p2_table`` and the bitmap macros. Detailed routing finished with no violation.
* The 64 row clock gates' inputs reach 69 ps of slew at SS in the flow's reports. The limit of 60 ps applies at the register pins at the typical corner, where sign-off read 32.6 ps, and the SDC sets no limit on other clock pins, so the gate inputs are not checked against it.
* The DRC deck ran on a sample of the die's windows, as the command chooses, and 47,247 markers in rules that stock blocks also break were not judged.
* Slack, power and IR drop at the SRAM pins rest on the typical-only SRAM Liberty (derated 10%) and are estimates. The macros' power (47.0 mW of 54.7 mW) comes from that Liberty and the specification's per-macro figures.
* Hold at FF is +11.2 ps, the thinnest margin of the run, on the write data into ``p2_table``.
* The two surviving control mutants are explained in the bench's records: no port-level test can see the drain's end (over a thousand core cycles separate a walk's end from any reuse of a freed ID), and the other changes only chunk codes that the walk never reads.
