Run 011: metal-only revision of the 893 MHz base, SIGNOFF PASS
==============================================================

Commit ``1318a23``, in the same ``make signoff SIGNOFF_FLAGS=--record`` as run 010: after the 893 MHz ECO revision the make builds the metal-only revision on run 010's 893 MHz base layout (``make eco-metal``) and signs it off with ``signoff/rfc_engine_metal.toml``. The late change (``STATUS.FAILED``, ``CTRL.IRQ_FAIL`` and the ``irq`` select) comes from ``eco_metal/rfc_engine_metal.patch``, which applied to a copy without fuzz, and equivalence is judged against that copy's own synthesis (31,219 cells, 8,244 registers by synthesis's count, against the base's 31,193 and 8,242).

Mapping
-------

The stage wrote the change as 18 gates of the kit on 17 functions of the base design, each found among the database's nets by its values under 4,096 random patterns, and two island flip-flops for ``FAILED`` and ``IRQ_FAIL``. Before anything was changed, the D inputs of both registers and the ``irq``, ``HRDATA[1]`` and ``HRDATA[6]`` outputs equalled the patched synthesis under the same patterns. The functions found in the base include the ``CTRL`` write strobe, the ``STATUS`` index decode, the answer and both bits of the answer's outcome, so the change needs no decode of its own for them. Islands 27 and 28 are the two ``hclk`` islands nearest the fabric registers, and island 11 is the next island, taken because the gates need three AO22, three AND2 and six NOR2 cells and an island holds one, one and two.

.. list-table:: Spare cells used (stage report and spare map of the metal revision)
   :header-rows: 1

   * - Cell
     - Kind
     - Function
     - Place (um)
     - Distance to its nets (um)
   * - ``spare_28_ff``
     - SDFHx1
     - ``u_ahb_slave.failed``
     - 152.39, 54.54
     - 7.7 (to the fabric registers' centre)
   * - ``spare_27_ff``
     - SDFHx1
     - ``u_ahb_slave.irq_fail``
     - 149.15, 34.02
     - 13.3 (to the fabric registers' centre)
   * - ``spare_27_inv0``
     - INV
     - ``irq_fail``, IRQ_FAIL
     - 149.15, 34.29
     - 0.3
   * - ``spare_28_nor0``
     - NOR2
     - ``failed_enabled``, FAILED and IRQ_EN
     - 153.63, 54.81
     - 3.7
   * - ``spare_28_ao22``
     - AO22
     - ``irq_out``, irq: IRQ_EN and FAILED with IRQ_FAIL, else IRQ_EN and DONE
     - 154.39, 54.54
     - 21.1
   * - ``spare_28_inv1``
     - INV
     - ``not_ctrl_write``, no CTRL write
     - 152.55, 54.81
     - 6.3
   * - ``spare_11_ao22``
     - AO22
     - ``irq_fail_next``, IRQ_FAIL written from HWDATA[1], else held
     - 146.83, 42.66
     - 20.4
   * - ``spare_28_and``
     - AND2
     - ``irq_fail_d``, IRQ_FAIL D, reset by hresetn
     - 154.28, 54.81
     - 8.4
   * - ``spare_28_nor1``
     - NOR2
     - ``ctrl_read_low``, read, index bits 1:0 zero
     - 153.95, 54.81
     - 8.8
   * - ``spare_11_and``
     - AND2
     - ``ctrl_read``, CTRL read
     - 146.72, 42.93
     - 16.1
   * - ``spare_27_ao22``
     - AO22
     - ``read_data_1``, HRDATA[1] with IRQ_FAIL
     - 151.15, 34.02
     - 45.0
   * - ``spare_11_nor1``
     - NOR2
     - ``read_failed``, a read with FAILED set
     - 146.39, 42.93
     - 22.9
   * - ``spare_27_and``
     - AND2
     - ``failed_read``, STATUS read with FAILED set
     - 151.04, 34.29
     - 17.1
   * - ``spare_28_or``
     - OR2
     - ``read_data_6``, HRDATA[6] with FAILED
     - 154.60, 54.81
     - 34.5
   * - ``spare_11_or``
     - OR2
     - ``failing_outcome``, answer's outcome not DONE
     - 147.04, 42.93
     - 6.7
   * - ``spare_28_nand0``
     - NAND2
     - ``status_bit_6``, no STATUS write data bit 6
     - 152.98, 54.81
     - 14.0
   * - ``spare_11_nor0``
     - NOR2
     - ``failed_clear``, FAILED cleared by a write of 1
     - 146.07, 42.93
     - 16.6
   * - ``spare_27_nor0``
     - NOR2
     - ``failed_kept``, FAILED held
     - 150.39, 34.29
     - 14.5
   * - ``spare_11_aoi21``
     - AOI21
     - ``not_failed_next``, neither a failing answer nor FAILED held
     - 147.31, 42.66
     - 3.5
   * - ``spare_27_nor1``
     - NOR2
     - ``failed_d``, FAILED D, reset by hresetn
     - 150.71, 34.29
     - 31.2

The distance runs from the cell to the mean place of the other cells on the nets that it joins. The AO22 of ``HRDATA[1]`` lies 45 um from its nets, since the three AO22 cells of the three islands were all needed and the nearest free one was taken last.

The first version of the mapping used seven islands and changed 43 nets, and sign-off's goal failed (``nets_rerouted: 43 (at most 40)``, with frozen, equivalence, structure and crossings passing). The islands are now chosen first, as few as hold every kind that the gates need, the answer's outcome bits of the base replace a decode of the held outcome (two gates and one net fewer), an AO22 with one input on both pins of a term replaces an OR2 and a NOR2, and a read with ``FAILED`` set is formed once and ANDed with the ``STATUS`` decode (one base net fewer). That gave 18 gates on three islands and 40 nets.

Nets and wiring
---------------

The 40 nets routed again are the 18 new gate outputs and 22 nets of the base: the 17 that the change reads (among them the three port buffers' old inputs), the QN nets of the two island flip-flops, which also carry their scan chain, and the tie nets of the three islands, which lose the used cells' inputs. By name they are ``_08203_``, ``_08207_``, ``_08954_``, ``_08959_``, ``_09316_``, ``_09318_``, ``_19812_``, ``_26896_``, ``_26899_``, ``_31717_``, ``_31724_``, ``net3836``, ``net3841``, ``net3933``, ``net3950``, ``net4097``, ``net852`` (the base nets read), ``spare_27_ff_scan``, ``spare_28_ff_scan``, ``spare_11_low``, ``spare_27_low``, ``spare_28_low`` and the 18 nets named ``metal_`` after the function that each carries. A second router session read the edited DEF, held 37,541 nets as special wiring with their shapes as they were, and routed the 40 nets alone (no violation after its fourth pass, 1,391 um of wire on M2 to M7). Their entries were put back into the edited DEF, and the result was compared with the base revision's final DEF: components, pins and special nets are the same text, and every one of the 865 clock nets has the same entry, so no clock wire moved. The router's check of the spliced layout found no violation.

.. list-table:: Disturbance, sign-off's frozen figures against run 010's 893 MHz base
   :header-rows: 1

   * - Figure
     - Goal
     - Run 011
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

``scripts/compare_gds_layers.py`` flattened both GDS files and compared every layer. 29 layers are identical, among them every front-end layer (well, fin, gate, active, selects, LIG, LISD, V0), the pin and label layers, V7, M8, V8 and M9. M2 to M7 and V1 to V6 differ, so 12 masks change. M1's shape count rose by 16 while its geometry is the same (an XOR area of zero), since the router's added M1 shapes lie within existing ones.

.. list-table:: Layers that differ (area of the XOR)
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - Shapes before, after
   * - M2
     - 0.89
     - 548,449, 548,597
   * - V1
     - 0.04
     - 1,934,740, 1,934,756
   * - V2
     - 0.06
     - 233,817, 233,909
   * - M3
     - 3.03
     - 397,108, 397,386
   * - V3
     - 0.06
     - 104,135, 104,224
   * - M4
     - 5.42
     - 164,815, 165,059
   * - V4
     - 0.09
     - 42,580, 42,646
   * - M5
     - 12.82
     - 87,129, 87,293
   * - V5
     - 0.04
     - 19,052, 19,077
   * - M6
     - 10.09
     - 31,470, 31,559
   * - V6
     - 0.05
     - 30,872, 30,906
   * - M7
     - 14.17
     - 10,990, 11,041

Port paths
----------

The paths to the three changed outputs, before (base revision) and after, at SS for setup and FF for hold, from the router's extraction of each final DEF (func mode, output budget 1.25 ns of the 2.5 ns ``hclk`` period):

.. list-table::
   :header-rows: 1

   * - Output
     - Base, setup slack (start)
     - Metal-only, setup slack (start)
     - Base, hold slack
     - Metal-only, hold slack
   * - ``irq``
     - +802.7 ps (``done``)
     - +550.7 ps (``irq_en``)
     - +122.0 ps
     - +145.6 ps
   * - ``HRDATA[1]``
     - +410.1 ps (``phase_index[1]``)
     - +170.5 ps (``phase_index[2]``)
     - +135.1 ps
     - +161.2 ps
   * - ``HRDATA[6]``
     - +477.8 ps (``phase_index[2]``)
     - +315.5 ps (``phase_index[2]``)
     - +124.0 ps
     - +154.6 ps

``HRDATA[1]`` loses most, 240 ps, because its AO22 is the farthest spare and drives 15.3 fF of wire to the port buffer with a slew of 243 ps at SS. Sign-off's electrical checks pass on it.

Sign-off and bench
------------------

``signoff/rfc_engine_metal.toml`` gave SIGNOFF PASS (29 checks passed; antenna, rebuilt, levels, faults and record not applicable in the recording run), and the project's own checks passed on the revision's files: scan shift through all eight chains (chain 7 of 416 flip-flops still shifts through both used island flip-flops), the four-state run, the targets, the slew at every tree pin and the spare check, which counts the used islands as whole.

.. list-table:: Sign-off figures, run 010's 893 MHz base against the metal-only revision
   :header-rows: 1

   * - Figure
     - Base (run 010)
     - Metal-only (run 011)
   * - setup, func and shift, SS
     - +77.9 ps, +196.0 ps
     - +77.6 ps, +195.1 ps
   * - hold, FF
     - +12.5 ps
     - +12.5 ps
   * - port skew
     - 5.4 ps
     - 5.4 ps
   * - synthesized cells (the reference for equivalence)
     - 31,180
     - 31,206
   * - placed cells, utilization
     - 37,224, 49.7%
     - 37,224, 49.7%
   * - static drop, power at TT
     - 1.83%, 55.08 mW
     - 1.83%, 55.09 mW
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 99.0%, 99.0%
     - 99.0%, 99.0%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The metal revision's bench is the base bench with the patch's changes: every command of every run also checks ``FAILED``, the register checks know bits 1 and 6, and six new tests run in one simulation ahead of the bus test, since the bench takes at most twelve runs. ``metal_resets`` starts from a random state with both resets at their minimum length and reads ``CTRL`` and ``STATUS`` in the first cycles after them. ``metal_outcomes`` takes each outcome with ``IRQ_FAIL`` at 0 and 1. ``metal_select`` switches ``IRQ_FAIL`` while ``DONE`` and ``FAILED`` take all four values and checks writes that must not clear ``FAILED``. ``metal_back_to_back`` writes the next ``CMD`` as soon as a ``STATUS`` poll shows ``BUSY`` low after a failing answer, over four rounds, and checks ``irq`` high in every ``hclk`` cycle until ``FAILED`` is cleared (held for 152 cycles). ``metal_collision`` sweeps a ``FAILED`` clear over the answer's cycle and fails unless the exact collision is hit (two hits in each of three cases). ``metal_fabric_reset`` gives ``hresetn`` alone at four cycles during a command, over 15 cycles after a failing read's ``CMD`` and during lookups, with an access in the first cycle after each. Each new test fails on the base RTL, and 23 mutants of the new lines made by hand were each caught by the combined run. Sign-off's mutant draw put no mutant in the new logic. A second draw with another seed, run outside sign-off, gave 26 of 30 and 16 of 20, above the bars, with eight survivors all in base logic: ``u_cmd_sync.abort_now`` stuck at 0 and ``ready_q`` stuck at 1 in its term, the byte carry of the cycle counter, four in the walk (``tag_valid[1]`` in the look-ahead, bit 38 of ``new_y``, bit 0 of ``fetch_count`` on overflow, ``!group_open`` in the group skip) and bit 8 of the class-match hit count. The base bench is locked, so these have no better test yet. A core-answered ``ABORTED`` (the core sees the request only after its own reset) was not reached in any run, and only one random start seed was run.


Unchecked and open
------------------

The mapping table in ``scripts/metal_map.py`` is written for this change. Its choice of functions is checked against the patched synthesis before the edit and by sign-off's equivalence after it, but a different change needs its own table. The random-pattern match can only find a base net that exists; it does not restructure the base logic to make one.
