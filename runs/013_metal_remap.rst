Run 013: metal-only revision remapped on the gated 893 MHz base, SIGNOFF PASS
=============================================================================

Commit ``ec07ade``, in the same ``make signoff SIGNOFF_FLAGS=--record`` as run 012: after the 893 MHz ECO revision the make builds the metal-only revision on run 012's 893 MHz base layout (``make eco-metal``) and signs it off with ``signoff/rfc_engine_metal.toml``. The change is the one of run 011 (``STATUS.FAILED``, ``CTRL.IRQ_FAIL`` and the ``irq`` select), with its patch cut again against the gated RTL (``make check-patch-change``). In that make the revision's sign-off was killed when the machine ran out of memory with five sign-off runs side by side (the kernel's OOM report names the sign-off process, 5.5 GB). The same sign-off command was run again alone on the same build, with ``--record``, and its figures are the ones given here. The revision's layout, stage reports and project checks are those of the make.

Mapping
-------

The stage found the same 17 base functions by value in the gated netlist and wrote the change again as 18 kit gates and two island flip-flops, checked against the patched synthesis under 4,096 patterns before the edit. The islands are now 9, 29 and 30, two of them with ``hclk`` flip-flops beside the fabric registers. Both flip-flops sit on free-running ``hclk`` leaves, as the spare check holds every island flip-flop, so the late change computes its hold term in island gates and not behind a functional clock gate. ``CTRL`` and ``STATUS`` stay ungated in the base RTL, so the change needed no gated register.

.. list-table:: Spare cells used (stage report and spare map of the metal revision)
   :header-rows: 1

   * - Cell
     - Kind
     - Function
     - Place (um)
     - Distance to its nets (um)
   * - ``spare_30_ff``
     - SDFHx1
     - ``u_ahb_slave.failed``
     - 155.63, 61.56
     - 9.6 (to the fabric registers' centre)
   * - ``spare_29_ff``
     - SDFHx1
     - ``u_ahb_slave.irq_fail``
     - 145.91, 63.18
     - 10.1 (to the fabric registers' centre)
   * - ``spare_29_inv0``
     - INVx1
     - ``irq_fail``: IRQ_FAIL
     - 145.91, 63.45
     - 0.3
   * - ``spare_29_nor1``
     - NOR2x1
     - ``failed_enabled``: FAILED and IRQ_EN
     - 147.47, 63.45
     - 4.4
   * - ``spare_29_ao22``
     - AO22x1
     - ``irq_out``: irq: IRQ_EN and FAILED with IRQ_FAIL, else IRQ_EN and DONE
     - 147.91, 63.18
     - 19.2
   * - ``spare_29_inv1``
     - INVx1
     - ``not_ctrl_write``: no CTRL write
     - 146.07, 63.45
     - 5.7
   * - ``spare_9_ao22``
     - AO22x1
     - ``irq_fail_next``: IRQ_FAIL written from HWDATA[1], else held
     - 148.99, 55.62
     - 13.9
   * - ``spare_9_and``
     - AND2x2
     - ``irq_fail_d``: IRQ_FAIL D, reset by hresetn
     - 148.88, 55.89
     - 3.2
   * - ``spare_29_nor0``
     - NOR2x1
     - ``ctrl_read_low``: read, index bits 1:0 zero
     - 147.15, 63.45
     - 4.1
   * - ``spare_29_and``
     - AND2x2
     - ``ctrl_read``: CTRL read
     - 147.80, 63.45
     - 2.8
   * - ``spare_30_ao22``
     - AO22x1
     - ``read_data_1``: HRDATA[1] with IRQ_FAIL
     - 157.63, 61.56
     - 29.6
   * - ``spare_30_nor0``
     - NOR2x1
     - ``read_failed``: a read with FAILED set
     - 156.87, 61.83
     - 10.0
   * - ``spare_30_and``
     - AND2x2
     - ``failed_read``: STATUS read with FAILED set
     - 157.52, 61.83
     - 4.6
   * - ``spare_29_or``
     - OR2x2
     - ``read_data_6``: HRDATA[6] with FAILED
     - 148.12, 63.45
     - 26.9
   * - ``spare_9_or``
     - OR2x2
     - ``failing_outcome``: answer's outcome not DONE
     - 149.20, 55.89
     - 4.7
   * - ``spare_29_nand0``
     - NAND2x1
     - ``status_bit_6``: no STATUS write data bit 6
     - 146.50, 63.45
     - 28.8
   * - ``spare_30_nor1``
     - NOR2x1
     - ``failed_clear``: FAILED cleared by a write of 1
     - 157.19, 61.83
     - 12.7
   * - ``spare_9_nor1``
     - NOR2x1
     - ``failed_kept``: FAILED held
     - 148.55, 55.89
     - 9.8
   * - ``spare_9_aoi21``
     - AOI21x1
     - ``not_failed_next``: neither a failing answer nor FAILED held
     - 149.47, 55.62
     - 1.6
   * - ``spare_9_nor0``
     - NOR2x1
     - ``failed_d``: FAILED D, reset by hresetn
     - 148.23, 55.89
     - 5.7

Nets and wiring
---------------

The changed nets were routed in a second session from the edited DEF with 34,146 other nets held as special wiring, and spliced back. The splice compared components, pins and special nets with the base as text and found them equal, and no clock net's wiring changed. 40 nets were routed again, exactly the goal's limit: the 18 gate outputs and 22 nets of the base (the 17 nets that the change reads, among them the port buffers' old inputs, the two island flip-flops' output nets, which also carry their scan chain, and the three islands' tie nets). By name they are ``_08218_``, ``_08222_``, ``_09095_``, ``_09106_``, ``_09107_``, ``_09119_``, ``_17371_``, ``_27992_``, ``_28002_``, ``metal_ctrl_read``, ``metal_ctrl_read_low``, ``metal_failed_clear``, ``metal_failed_d``, ``metal_failed_enabled``, ``metal_failed_kept``, ``metal_failed_read``, ``metal_failing_outcome``, ``metal_irq_fail``, ``metal_irq_fail_d``, ``metal_irq_fail_next``, ``metal_irq_out``, ``metal_not_ctrl_write``, ``metal_not_failed_next``, ``metal_read_data_1``, ``metal_read_data_6``, ``metal_read_failed``, ``metal_status_bit_6``, ``net2001``, ``net2002``, ``net3247``, ``net3337``, ``net3354``, ``net3360``, ``net5171``, ``net524``, ``spare_29_ff_scan``, ``spare_29_low``, ``spare_30_ff_scan``, ``spare_30_low`` and ``spare_9_low``.


.. list-table:: Disturbance, sign-off's frozen figures against run 012's 893 MHz base
   :header-rows: 1

   * - Figure
     - Goal
     - Run 013
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - nets routed again
     - at most 40
     - 40
   * - ports, pins, pin order, outline, clock tree, base layers, M8, V8, M9
     - unchanged
     - unchanged

Mask layers
-----------

``scripts/compare_gds_layers.py`` flattened both GDS files and compared every layer (``changed_layers.txt`` of the hand-off). 29 layers are identical, among them every front-end layer (well, fin, gate, active, selects, LIG, LISD, V0), the pin and label layers, V7, M8, V8 and M9. M2 to M7 and V1 to V6 differ, so 12 masks change, as in run 011. M1's shape count rose by 17 while its geometry is the same (an XOR area of zero), since the router's added M1 shapes lie within existing ones.

.. list-table:: Layers that differ (area of the XOR)
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - Shapes before, after
   * - M1
     - 0.00
     - 1,255,214, 1,255,231
   * - M2
     - 0.91
     - 500,578, 500,725
   * - V1
     - 0.03
     - 1,920,457, 1,920,474
   * - V2
     - 0.06
     - 219,516, 219,604
   * - M3
     - 3.01
     - 370,483, 370,723
   * - V3
     - 0.05
     - 101,754, 101,819
   * - M4
     - 3.68
     - 160,425, 160,585
   * - V4
     - 0.05
     - 42,498, 42,537
   * - M5
     - 4.35
     - 83,623, 83,691
   * - V5
     - 0.03
     - 17,661, 17,664
   * - M6
     - 8.42
     - 29,258, 29,292
   * - V6
     - 0.03
     - 31,013, 31,033
   * - M7
     - 6.80
     - 11,363, 11,393

Sign-off and bench
------------------

``signoff/rfc_engine_metal.toml`` gave SIGNOFF PASS (29 checks passed; antenna, rebuilt, levels, faults and record not applicable in the recording run), with the power goals met, and the project's own checks passed on the revision's files in the make: scan shift through all eight chains (chain 7 of 416 flip-flops shifts through both used island flip-flops), the four-state run, the targets, the slew at every tree pin and the spare cover with the used cells allowed.

.. list-table:: Sign-off figures, run 012's 893 MHz base against the metal-only revision
   :header-rows: 1

   * - Figure
     - Base (run 012)
     - Metal-only (run 013)
   * - setup, func and shift, SS
     - +125.7 ps, +388.7 ps
     - +125.7 ps, +388.7 ps
   * - hold, FF
     - +10.9 ps
     - +11.0 ps
   * - port skew
     - 9.6 ps
     - 9.7 ps
   * - synthesized cells (the reference for equivalence)
     - 27,455
     - 27,478
   * - placed cells, utilization
     - 33,894, 48.5%
     - 33,894, 48.5%
   * - static drop, power at TT, standard cells
     - 1.38%, 41.62 mW, 4.36 mW
     - 1.38%, 41.62 mW, 4.36 mW
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 99.4%, 99.3%
     - 99.4%, 99.3%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The bench and its six metal tests are those of run 011, on the patch cut again. The extra bench for mutants runs on the revision too, and passed unmutated.

Release run
-----------

``signoff run signoff/rfc_engine_metal.toml --release -j 8`` ran alone on the machine, after release 1.4 was named, on the recorded build of this run with the sources and records of release 1.4 (commit ``9116342``). It took 23 minutes and passed::

   PASS  record       22 of 22 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS rfc_engine_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Unchecked and open
------------------

* The port paths of ``irq``, ``HRDATA[1]`` and ``HRDATA[6]`` were not timed again one by one, as run 011 did. Sign-off's port budgets pass on all three.
* The mapping table in ``scripts/metal_map.py`` is written for this change, and its 40 nets are exactly the goal's limit.
* The stage finds the base nets that its gates read by simulation on random values. Sign-off's equivalence check against the patched synthesis proves the result.
* In the make that recorded run 012 this revision's sign-off was killed by the machine's memory limit and had to be run again alone. The make itself reported the failure.
