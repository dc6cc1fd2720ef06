Run 016: SRAM setup and hold checks derated
===========================================

Commits ``1655dd1`` (893 MHz, 1 GHz and banked builds) and ``b62579e`` (compact builds), ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout, four streams side by side, at most three sign-off runs at once; the compact stream was stopped after its base and run again at ``b62579e`` with ``make signoff-grade OUTLINE=compact SIGNOFF_FLAGS=--record`` in the same checkout. The specification's Memories section derates the typical-only SRAM views by 10% at sign-off, to 240 ps from clock to output and 55 ps of setup and hold. The constraints derated the macros' delays only, so every SRAM input of every configuration was signed off against the views' own 50 ps checks. This run shows the fault on release 1.6's layouts, derates the checks and rebuilds and signs off all nine configurations.

Cause
-----

The constraints' on-chip variation group had ``set_timing_derate -early -cell_delay 0.90`` and ``-late -cell_delay 1.10`` on ``*/fakeram*``. A cell-delay derate scales the macros' delay arcs (clock to output) and leaves their timing checks as the views give them. On release 1.6's 893 MHz base, with the sign-off run's parasitics of that layout (``make sram-checks``'s script, func mode, FF), the worst SRAM-input hold path runs from ``u_update_seq.u_queue.g_entry[0].data[0]`` to ``p3_table.u_macro/wd_in[0]``:

.. list-table:: One macro input at FF, release 1.6's 893 MHz base layout
   :header-rows: 1

   * - Constraints
     - library hold time
     - hold slack
     - library setup time at ``p3_table.u_macro/addr_in[4]`` (SS)
     - setup slack there
   * - release 1.6 (delay derates only)
     - 50.00 ps
     - +10.87 ps
     - 50.00 ps
     - +352.99 ps
   * - this run (check derates added)
     - 55.00 ps
     - +5.87 ps
     - 55.00 ps
     - +347.99 ps

Sign-off's own hold report on release 1.6's metal-only revision prints the same path with ``0.0500 library hold time`` and 11.0 ps of slack; on this run's layouts its reports print ``0.0550`` (for example the 1 GHz base, ``p2_table.u_macro``, 16.7 ps).

What changed
------------

* ``constraints/rfc_engine_common.sdc``: ``set_timing_derate -early -cell_check 1.10`` and ``-late -cell_check 1.10`` on ``*/fakeram*``, beside the propagated clocks and the clock slew limit, which apply once the trees are built (``::clock_tree_built``, which the tree stage sets before its repair, every later stage and sign-off set too). The 7-series banks of the banked set match the same pattern. An early check factor below 1 would shrink the hold check (45 ps at 0.90), so both factors are 1.10. The delay derates stay.
* ``scripts/sram_checks.tcl`` and ``make sram-checks`` (run by ``make signoff`` on every configuration): worst setup and hold slack over every macro input pin with the library check time of that path, func mode, SS and FF, on sign-off's parasitics. ``sram-checks-fails`` gives it a memory set of one kit macro that the netlist does not hold, and it was seen failing there.
* ``flow/outline_compact.tcl``: setup repaired to 90 ps (was 70); see the compact outline below.
* ``scripts/check_scan.py`` follows CKINV cells as inverters; see the banked builds below.
* The ECO and metal-only stages ran unchanged on the new base layouts (the same patches, whose document lines carry the interface's and specification's current wording, and the same spare-island rules); no ECO or metal script or patch was left without a layout to run on.
* ``flow/handoff.tcl``: the generated hand-off SDC sets ``::clock_tree_built``, so that a chip's timer takes the built layout's propagated clocks, slew limit and SRAM check derates.

First trial: the check derates in every stage
---------------------------------------------

The first build put the two lines beside the delay derates, where synthesis and the stages up to placement read them too. Synthesis changed the 893 MHz base's netlist, and global placement changed every configuration's placement, with no path there to repair: before the trees no hold is timed, and on every final layout of release 1.6 the SRAM inputs' setup keeps more than 230 ps at SS. The flow's own estimates of that trial (no sign-off run): 893 MHz base +105.4 ps after detailed routing, its ECO revision +94.5 ps, the 1 GHz ECO revision +6.0 ps, the banked base +72.3 ps (floor +77.9 ps), and the compact outline's spares stage stopped: two registers that global placement had left over macros and halos (``u_update_seq.cmd_data[60]`` at 135.5, 21.8 um over ``p2_table``, and ``u_update_seq.u_queue.head_macros[6]`` in the 4 um gap between ``p1_table[0]`` and ``bitmap_a``) had no free place within the 15 um reach. The lines were moved into the built-tree block, and the build that followed (this run) equals release 1.6 byte for byte through detailed placement in all nine configurations.

SRAM inputs before and after
----------------------------

Before: release 1.6's layouts (rebuilt for this run, byte for byte equal to its recorded build), with release 1.6's constraints and with this run's, func mode on the sign-off parasitics of each layout (``scripts/sram_checks.tcl``). After: this run's layouts and constraints, from the sign-off run's parasitics. Every figure is the worst slack over all macro input pins; setup at SS and FF, hold at SS and FF.

.. list-table:: Worst SRAM-input slack in func mode (ps): release 1.6 layout with its constraints / the same layout with the derated checks / this run's layout
   :header-rows: 1

   * - Configuration
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``rfc_engine``
     - +352.99 / +347.99 / +242.65
     - +620.03 / +615.03 / +612.67
     - +89.18 / +84.18 / +84.26
     - +10.87 / +5.87 / +15.68
   * - ``rfc_engine_eco``
     - +353.05 / +348.05 / +242.58
     - +620.09 / +615.09 / +612.68
     - +90.70 / +85.70 / +84.41
     - +10.86 / +5.86 / +15.75
   * - ``rfc_engine_metal``
     - +352.97 / +347.97 / +242.26
     - +620.03 / +615.03 / +612.67
     - +89.16 / +84.16 / +84.25
     - +11.00 / +6.00 / +15.67
   * - ``rfc_engine_1g``
     - +240.25 / +235.25 / +211.19
     - +496.55 / +491.55 / +455.26
     - +86.59 / +81.59 / +99.39
     - +9.40 / +4.40 / +16.75
   * - ``rfc_engine_1g_eco``
     - +239.96 / +234.96 / +211.13
     - +496.61 / +491.61 / +455.31
     - +86.38 / +81.38 / +99.40
     - +9.32 / +4.32 / +16.87
   * - ``rfc_engine_compact``
     - +283.11 / +278.11 / +253.02
     - +611.76 / +606.76 / +605.98
     - +83.42 / +78.42 / +84.56
     - +13.77 / +8.77 / +12.42
   * - ``rfc_engine_compact_eco``
     - +282.07 / +277.07 / +248.98
     - +611.77 / +606.77 / +605.98
     - +83.46 / +78.46 / +84.62
     - +13.80 / +8.80 / +12.50
   * - ``rfc_engine_banked``
     - +254.23 / +249.23 / +259.41
     - +534.12 / +529.12 / +538.69
     - +89.40 / +84.40 / +103.14
     - +17.23 / +12.23 / +18.25
   * - ``rfc_engine_banked_eco``
     - +254.24 / +249.24 / +259.40
     - +534.12 / +529.12 / +538.68
     - +89.37 / +84.37 / +103.14
     - +17.22 / +12.22 / +18.24

In shift mode the standalone timer, loaded from a netlist or a DEF as the project's scripts load it, takes the clock gates' ``CLK`` to ``GCLK`` arcs as constant under ``scan_en`` = 1, so it times no gated register and no macro in shift (``report_disabled_edges`` lists ``CLK GCLK constant SE=1`` on every gate), while sign-off's timer propagates the gated clocks there. The shift-mode figures are therefore read from sign-off's own reports, which list the 15 worst setup and 10 worst hold paths of each corner:

.. list-table:: Shift mode at FF: worst hold of an SRAM input from sign-off's reports (ps), release 1.6 (50 ps check) and this run (55 ps)
   :header-rows: 1

   * - Configuration
     - release 1.6
     - this run
   * - ``rfc_engine``
     - +10.9 (``p3_table``)
     - not among the 10 worst; at least +12.5
   * - ``rfc_engine_eco``
     - +10.9 (``p3_table``)
     - not among the 10 worst; at least +12.7
   * - ``rfc_engine_metal``
     - +11.0 (``p3_table``)
     - not among the 10 worst; at least +12.6
   * - ``rfc_engine_1g``
     - +9.4 (``p2_table``)
     - +16.7 (``p2_table``)
   * - ``rfc_engine_1g_eco``
     - +9.3 (``p2_table``)
     - +16.9 (``p2_table``)
   * - ``rfc_engine_compact``
     - +13.8 (``p2_table``)
     - +12.4 (``p1_table[2]``)
   * - ``rfc_engine_compact_eco``
     - +13.8 (``p2_table``)
     - +12.5 (``p1_table[2]``)
   * - ``rfc_engine_banked``
     - not among the 10 worst; at least +11.0
     - not among the 10 worst; at least +12.4
   * - ``rfc_engine_banked_eco``
     - not among the 10 worst; at least +10.2
     - not among the 10 worst; at least +12.4

In shift mode at SS (setup and hold) and in setup at FF no SRAM input is among the reported paths in any configuration, before or after; each report's worst path bounds it from below (setup at SS +75.0 ps or more before and +169.5 ps or more after, hold at SS +14.3 and +25.0 ps or more, setup at FF +537.2 and +566.2 ps or more). The release 1.6 figures of ``rfc_engine``, ``rfc_engine_eco`` and the two banked configurations come from ``signoff run --only timing`` on their release 1.6 layouts with release 1.6's constraints, those of the other five from the release runs of release 1.6 made beside this run.

What failed and what was repaired
---------------------------------

On release 1.6's layouts no SRAM input fails with the derated checks: every hold slack drops by exactly 5.00 ps and stays positive, the lowest +4.32 ps (1 GHz ECO revision) and +4.40 ps (1 GHz base), and every setup slack drops by 5.00 ps from more than +230 ps. So the fault left a hold margin of 4.3 ps where 9.3 ps was reported, but no violation. The new layouts take the derated checks from the tree stage's repair on, which repairs hold to 15 ps (20 ps at 1 GHz and compact) at FF with the 55 ps check, and the SRAM inputs' hold at FF in func mode is then +12.42 to +18.25 ps on sign-off's parasitics, 1.0 to 7.6 ps above release 1.6's figures with the 50 ps check in seven configurations and 1.3 to 1.4 ps below them on the two compact configurations, where it is now the block's worst hold path (+12.4 and +12.5 ps). The SRAM inputs' setup at SS fell by 110 to 111 ps on the three 893 MHz builds (to +242.3 ps), as the hold repair at the 55 ps check lengthens those paths (not traced path by path), and stays above +200 ps everywhere.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at ``1655dd1``: SIGNOFF PASS for ``rfc_engine`` (28 checks passed), ``rfc_engine_eco`` (29), ``rfc_engine_metal`` (29), ``rfc_engine_1g`` (28), ``rfc_engine_1g_eco`` (29), ``rfc_engine_banked`` (28) and ``rfc_engine_banked_eco`` (29). The target exited 2: the compact stream was stopped by hand after its base (below), and the project's scan check failed on both banked revisions. The compact outline's base read SIGNOFF PASS at a setup margin of 70 with +93.1 ps, under its release 1.3 figure; at ``b62579e`` (margin 90) ``make signoff-grade OUTLINE=compact SIGNOFF_FLAGS=--record`` in the same checkout gave SIGNOFF PASS for ``rfc_engine_compact`` (28) and ``rfc_engine_compact_eco`` (29) with every project check passing. The records in ``runs/signoff.csv`` are those of these nine runs.

.. list-table:: Sign-off figures of this run (setup: worst func at SS; hold: worst at FF in func and shift; loop: the class-match loop group of the path report)
   :header-rows: 1

   * - Configuration
     - setup (ps)
     - hold (ps)
     - loop (ps)
     - power, standard cells (mW)
     - release 1.6: setup, hold, loop
   * - ``rfc_engine``
     - +124.0
     - +12.5
     - +187.7
     - 41.63, 4.37
     - +125.7, +10.9, +187.7
   * - ``rfc_engine_eco``
     - +118.5
     - +12.7
     - +118.5
     - 41.63, 4.37
     - +122.6, +10.9, +122.6
   * - ``rfc_engine_metal``
     - +123.6
     - +12.6
     - +187.7
     - 41.63, 4.37
     - +125.7, +11.0, +187.6
   * - ``rfc_engine_1g``
     - +98.1
     - +14.3
     - +169.8
     - 46.84, 5.35
     - +94.9, +9.4, +165.5
   * - ``rfc_engine_1g_eco``
     - +59.7
     - +7.3
     - +59.7
     - 46.84, 5.36
     - +71.3, +4.4, +71.3
   * - ``rfc_engine_compact``
     - +108.9
     - +12.4
     - +172.6
     - 41.36, 4.10
     - +112.9, +13.2, +184.3
   * - ``rfc_engine_compact_eco``
     - +82.1
     - +12.5
     - +82.1
     - 41.36, 4.10
     - +86.2, +13.2, +86.2
   * - ``rfc_engine_banked``
     - +127.5
     - +12.4
     - +177.6
     - 47.59, 4.81
     - +91.1, +11.0, +182.7
   * - ``rfc_engine_banked_eco``
     - +127.4
     - +12.4
     - +177.6 (allocation term +281.6)
     - 47.59, 4.81
     - +91.1, +10.2, +182.8

Every base keeps its release 1.3 setup figure (+77.9, +75.4, +96.9 and +77.9 ps) and +150 ps on the loop, the banked ECO revision keeps +122.6 ps on the loop, and every hold figure is positive. Static drop 1.38% (893 MHz and banked builds), 1.23% (1 GHz) and 1.20% (compact); utilization 48.7%, 49.7%, 71.3% and 49.6%; ECO revisions 61, 55, 61 and 80 cells added, 0 resized, 0 moved; the metal-only revision uses 20 spare cells of islands 9, 29 and 30 (18 gates, 2 flip-flops) on 40 nets with no cell changed. The banked ECO revision's allocation term was read from sign-off's SS parasitics by OpenSTA (``report_checks -to u_class_match.alloc_term*/D``).

Compact outline
~~~~~~~~~~~~~~~

At the outline's setup margin of 70 the compact base read +93.1 ps at sign-off, under its release 1.3 figure of +96.9 ps (release 1.6: +112.9 ps). The two worst paths run from the walk's ``p3_and[1]`` to ``p3_result[1]`` and ``p3_result[0]`` (+93.1 and +101.8 ps): a chain of 21 AND gates, nearly all LVT, on the denser middle. The flow's worst slack was +98.8 ps after the tree stage, +81.9 ps after the global-route repair and +84.7 ps after detailed routing (release 1.6: +90.4, +88.0 and +96.4 ps), every time above the 70 ps margin, so no repair reached the path; release 1.6's worst paths were the walk's vector paths at +112.9 ps. The two layouts are the same through detailed placement and part at the tree stage's repair, and the loss came in the global route that follows it; which of the repair's changes moved the chain's wires was not traced. The margin was raised to 90 for the compact outline alone (both revisions): the flow's estimate after detailed routing is +99.95 ps, sign-off +108.9 ps (base) and +82.1 ps (ECO revision, whose allocation term is repaired by the ECO stage's own 40 ps margin), SLVT 2.9% of the cells, utilization 71.3%, spare cover passing.

1 GHz ECO revision
~~~~~~~~~~~~~~~~~~

The 1 GHz ECO revision's allocation term reads +59.7 ps at sign-off against +71.3 ps in release 1.6 (flow's estimate +43.9 ps against +62.2 ps, above the ECO stage's 40 ps margin, so unrepaired). The banked derivative's rebuild of that cone with the loop's select last was tried on it: the ECO stage stopped, since ``taken_last``'s D on the 1 GHz synthesis is not driven by the AND2 reset gate that the rebuild takes ``taken`` from. The setting was not kept, and the figure stays below release 1.6 and release 1.3 (+74.3 ps).

Banked builds
~~~~~~~~~~~~~

The banked base's repair put a ``CKINVDCx20`` rebuffer on scan chain 4 after ``u_class_match.clear``, and the project's scan check, which followed only BUF, INV and HB cells, stopped there on both banked revisions while sign-off passed. The check now follows CKINV cells as inverters (``7de118b``); ``make check-scan`` in the same checkout then traced and shifted all eight chains of both banked netlists, and ``check-scan-fails`` (one scan enable tied low) failed as it should (1 of 8 chains). The tree stage builds the same tree as in release 1.6, since the repair follows the tree builder, and the banked base's setup reads +127.5 ps (+91.1 ps in release 1.6); what moved its worst path was not traced.

Checksums
~~~~~~~~~

.. list-table:: SHA-256 of this run's files (first 12 digits); = marks a file equal to release 1.6's
   :header-rows: 1

   * - Configuration
     - synthesized netlist
     - detailed placement
     - final netlist
     - final DEF
   * - ``rfc_engine``
     - ``f8ddf0950748`` =
     - ``6cf1b66cdcd0`` =
     - ``90703f3be29c``
     - ``072e91407552``
   * - ``rfc_engine_eco``
     - ``22b7488bacd7`` =
     - (the base's)
     - ``11459ca54ef8``
     - ``3ac3c86ba06c``
   * - ``rfc_engine_metal``
     - ``a3a12c82883c`` =
     - (the base's)
     - ``44c15207f6c2``
     - ``1fa90033c846``
   * - ``rfc_engine_1g``
     - ``a53358fac758`` =
     - ``74265838374c`` =
     - ``5a4e2674a16a``
     - ``48e1cc6ef023``
   * - ``rfc_engine_1g_eco``
     - ``772d14f2a993`` =
     - (the base's)
     - ``fcd8df4f50d8``
     - ``f9dfbf96b87c``
   * - ``rfc_engine_compact``
     - ``f8ddf0950748`` =
     - ``75f95c6cd6f8`` =
     - ``d42b85e8dfa6``
     - ``e0306335ca46``
   * - ``rfc_engine_compact_eco``
     - ``22b7488bacd7`` =
     - (the base's)
     - ``90834e91e9cf``
     - ``f9a832f277eb``
   * - ``rfc_engine_banked``
     - ``c806ad29359a`` =
     - ``b79842d61c28`` =
     - ``6eca4b8e7103``
     - ``b7b63f617405``
   * - ``rfc_engine_banked_eco``
     - ``95bfad2446c0`` =
     - (the base's)
     - ``d56cf9d53f9f``
     - ``9e19d96947e7``

Release runs
------------

Release 1.7 is commit ``9451e93``. ``signoff run --release`` on this run's recorded build, in a checkout of that commit, three runs side by side, gave SIGNOFF PASS for ``rfc_engine`` (29 checks passed, record 21 of 21), ``rfc_engine_eco`` (30, 22 of 22), ``rfc_engine_metal`` (30, 22 of 22), ``rfc_engine_1g`` (29, 21 of 21), ``rfc_engine_1g_eco`` (30, 22 of 22), ``rfc_engine_compact`` (29, 21 of 21), ``rfc_engine_compact_eco`` (30, 22 of 22), ``rfc_engine_banked`` (29, 21 of 21) and ``rfc_engine_banked_eco`` (30, 22 of 22).

Hand-off and CI
---------------

``make handoff`` on this run's recorded build wrote the view sets of all nine configurations, with the pin order checked on all nine LEF files; ``sha256sum -c`` passed on every manifest, and the generated SDC files set ``::clock_tree_built``. ``make handoff-hold-gap OUTLINE=compact`` on the compact base's views: ``lookup_tag[0]`` 19.40 fF, flat 37.86 ps, view 42.62 ps (+4.76 ps); ``lookup_tag[10]`` 10.20 fF, 28.35 against 30.07 ps (+1.72 ps); the other inputs -0.46 to -0.65 ps; worst hold through the views 19.43 ps at ``lookup_valid`` against 19.96 ps flat. ``bash .ci/run`` on a clean checkout of ``9451e93`` with an empty HOME passed 19 of 19 steps in 1,170 s, with three release runs and ``make handoff`` running beside it.

Open
----

* The 1 GHz ECO revision's allocation term is +59.7 ps, 11.6 ps under release 1.6 and 14.6 ps under release 1.3; the select-last rebuild does not apply to its synthesis.
* The compact ECO revision reads +82.1 ps (release 1.6: +86.2 ps), and the 893 MHz ECO revision +118.5 ps (+122.6 ps); both are their allocation terms under the ECO stage's margins.
* On the compact outline the SRAM inputs' hold at FF is now the worst hold path (+12.4 ps), 1.4 ps under release 1.6's figure with the 50 ps check.
* The project's own timing scripts run in func mode only at the SRAM inputs; in shift mode the standalone timer, as they load it, disables the clock gates' clock arcs under ``scan_en`` = 1, so shift-mode figures come from sign-off's reports, which list 10 to 15 paths a corner: where no SRAM input is among them, only a bound is known.
* The compact hand-off views read up to 4.8 ps optimistic for hold at ``lookup_tag[0]`` with a BUFx4 driver (``make handoff-hold-gap``), within the integration notes' 5 ps; only ``func`` was measured.
