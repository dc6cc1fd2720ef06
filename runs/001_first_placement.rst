Run 001: first placement of the full-size RTL
=============================================

Commit ``cbc3792``, ``make place`` on 8 threads, 52 s from synthesis to detailed placement.

The whole RTL at ``CLASS_ROWS`` = 64 synthesized to 31,093 cells (8,242 registers, 10,457 um2 with the macros) at the slow corner, against the plan's estimate of about 48,000 cells. Sixty-four rows is the top of the allowed range, so no row count comes nearer the estimate, and the parameter stays at 64. The estimate counted about 6,000 cells for the loop cone and half the block in the array. Synthesis shares the 64 compares better than that, so the array takes fewer cells than planned.

The floorplan set a core of 218.754 x 109.350 um at 47.0% utilization, counting each flop at its scan twin's area. All 8,242 flops were swapped to scan flops and stitched into eight chains (seven of 1,116 to 1,119 flops on ``clk``, one of 412 on ``hclk``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Detailed placement
   * - cells
     - 31,093
     - 33,310
   * - setup WNS at SS, ideal clocks
     - +3 ps (synthesis estimate)
     - +126.3 ps
   * - setup TNS
     -
     - 0
   * - utilization
     - 47.0% (floorplan)
     - 48%
   * - SLVT share
     -
     - 5.3% (1,763 cells)

The worst path of the core clock ran from the allocator's row valid bits through the search for the third-lowest free row to ``second_free``, which the plan keeps outside the one-cycle loop. The loop itself (candidate register, compare, any-match, row gate enable) arrived at 830 ps, 186 ps inside the period, against the plan's estimate of 870 ps. The crossing from the held command fields into the sequencer's write queue took 899 ps against its bound of 1,119 ps.

Not checked in this run: hold at the fast corner, the clock tree, routing and every sign-off check after placement. The timing used ideal clocks and placement wire estimates.
