Runs
====

Each row is a run that decided something. Slacks are the worst at the corner named, and TNS is the sum of negative setup slack at SS over both modes. Area is the standard-cell area without macros, and overflow is global routing's at its last iteration.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Area
     - Outcome
   * - `001 <001_first_placement.rst>`_
     - ``cbc3792``
     - detailed placement
     - +126.3 ps (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 5,446 um2 at the floorplan
     - ``CLASS_ROWS`` kept at 64
   * - `002 <002_first_signoff.rst>`_
     - ``75e73c8``
     - GDS, whole sign-off
     - +111.9 ps
     - 0
     - +9.0 ps
     - 0
     - 0
     - 5,976 um2
     - SIGNOFF FAIL on mutants, IR drop and record
   * - `003 <003_signoff_pass.rst>`_
     - ``4515bd7``
     - GDS, whole sign-off
     - +137.1 ps
     - 0
     - +11.2 ps
     - 0
     - 0
     - 6,103 um2
     - SIGNOFF PASS, figures recorded in ``signoff.csv``
   * - `004 <004_base_closure.rst>`_
     - ``b9e4e3f``
     - GDS, whole sign-off of the base revision
     - +150.6 ps
     - 0
     - +12.8 ps
     - 0
     - 0
     - 5,987 um2
     - SIGNOFF PASS with every clock-tree pin within 60 ps, figures recorded in ``signoff.csv``
   * - `005 <005_eco_revision.rst>`_
     - ``b9e4e3f``
     - ECO on run 004's layout, GDS, whole sign-off of the ECO revision
     - +100.7 ps
     - 0
     - +12.4 ps
     - 0
     - 0
     - 5,992 um2
     - SIGNOFF PASS, 66 cells added or resized and 3 moved, figures recorded in ``signoff.csv``
   * - `006 <006_speed_grade_base.rst>`_
     - ``f1d5d7a``
     - GDS, whole sign-off of all four configurations; this record covers the 1 GHz base and the 893 MHz rebuild
     - +64.2 ps (1 GHz)
     - 0
     - +16.0 ps
     - 0
     - 0
     - 6,218 um2
     - SIGNOFF PASS for the 1 GHz base and both 893 MHz revisions, whose layouts equal release 1.0's byte for byte; figures recorded in ``signoff.csv``
   * - `007 <007_speed_grade_eco.rst>`_
     - ``f1d5d7a``
     - ECO on run 006's 1 GHz layout, GDS, whole sign-off of the 1 GHz ECO revision
     - +63.9 ps
     - 0
     - +16.0 ps
     - 0
     - 0
     - 6,223 um2
     - SIGNOFF PASS, 77 cells added or resized and 6 moved, figures recorded in ``signoff.csv``
   * - `008 <008_compact_base.rst>`_
     - ``0e5104a``
     - GDS, whole sign-off of all six configurations; this record covers the compact base and the four released configurations
     - +112.3 ps (compact)
     - 0
     - +15.4 ps
     - 0 (10 edges over the derated capacity, all with free tracks)
     - 0
     - 6,228 um2
     - SIGNOFF PASS for the compact base on a 17,960 um2 die and for the four released configurations, whose layouts equal release 1.1's byte for byte; figures recorded in ``signoff.csv``
   * - `009 <009_compact_eco.rst>`_
     - ``0e5104a``
     - ECO on run 008's compact layout, GDS, whole sign-off of the compact ECO revision
     - +105.5 ps
     - 0
     - +15.3 ps
     - 0
     - 0
     - 6,233 um2
     - SIGNOFF PASS, 74 cells added or resized and 6 moved, figures recorded in ``signoff.csv``
   * - `010 <010_spare_islands.rst>`_
     - ``1318a23``
     - spare islands in every base layout, GDS, whole sign-off of all seven configurations; this record covers the three bases and three ECO revisions
     - +77.9 ps (893 MHz), +75.4 ps (1 GHz), +96.9 ps (compact)
     - 0
     - +8.9 ps (893 MHz ECO) to +17.0 ps
     - 0
     - 0
     - 6,080 um2 (893 MHz base)
     - SIGNOFF PASS for all six, spare cover met on every final layout (33, 29 and 32 islands); figures recorded in ``signoff.csv``
   * - `011 <011_metal_revision.rst>`_
     - ``1318a23``
     - metal-only change on run 010's 893 MHz base, GDS, whole sign-off of the metal-only revision
     - +77.6 ps
     - 0
     - +12.5 ps
     - 0
     - 0
     - 6,080 um2 (the base's cells)
     - SIGNOFF PASS, no cell changed, 40 nets routed again, M2 to M7 and V1 to V6 changed; figures recorded in ``signoff.csv``
   * - `012 <012_power_recovery.rst>`_
     - ``ec07ade``
     - memory and register clock gates, GDS, whole sign-off of all seven configurations; this record covers the three bases and three ECO revisions
     - +125.7 ps (893 MHz), +94.9 ps (1 GHz), +112.9 ps (compact)
     - 0
     - +4.4 ps (1 GHz ECO) to +13.2 ps
     - 0
     - 0
     - 5,806 um2 (893 MHz base)
     - SIGNOFF PASS for all six with the power goals met (41.6, 46.9 and 41.4 mW; standard cells 4.36, 5.37 and 4.11 mW); figures recorded in ``signoff.csv``
   * - `013 <013_metal_remap.rst>`_
     - ``ec07ade``
     - metal-only change remapped on run 012's 893 MHz base, GDS, whole sign-off of the metal-only revision
     - +125.7 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 5,806 um2 (the base's cells)
     - SIGNOFF PASS, no cell changed, 40 nets routed again, M2 to M7 and V1 to V6 changed; figures recorded in ``signoff.csv``
   * - `014 <014_banked_memories.rst>`_
     - ``3a312af``, ``4e696bc``
     - banked-memory derivative, both revisions; memory-set files with the released builds rebuilt byte for byte; whole sign-off of all nine configurations; compact hand-off measurements again
     - +104.7 ps (banked base), +85.2 ps (banked ECO)
     - 0
     - +12.6 ps (banked base), +12.6 ps (banked ECO)
     - 0
     - 0
     - 6,043 um2 (banked base)
     - SIGNOFF PASS for all nine (the banked ECO revision signed off again at ``4e696bc``); banked base 48.19 mW (standard cells 5.42 mW); figures recorded in ``signoff.csv``
   * - `015 <015_banked_closure.rst>`_
     - ``c8ea2bd``
     - banked derivative's clock tree traced and rebuilt (leaf clusters bounded), command crossing repaired on the base, ECO allocation cone rebuilt with the select last with a compare-tree check and a proof before routing; released builds rebuilt byte for byte; whole sign-off of all nine configurations
     - +91.1 ps (banked base), +91.1 ps (banked ECO)
     - 0
     - +11.0 ps (banked base), +10.2 ps (banked ECO)
     - 0
     - 0
     - 5,913 um2 (banked base)
     - SIGNOFF PASS for all nine; banked base 47.55 mW (standard cells 4.77 mW), 541 ``clk`` tree buffers, loop +182.7 / +182.8 ps; figures recorded in ``signoff.csv``
   * - `016 <016_sram_check_derate.rst>`_
     - ``1655dd1``, ``b62579e``
     - SRAM setup and hold checks derated by 10% from the tree stage on and at sign-off; first trial with the derates in every stage changed synthesis and placement and was dropped; all nine configurations rebuilt from the tree stage on, compact setup margin 90; whole sign-off of all nine configurations
     - +59.7 ps (1 GHz ECO) to +127.5 ps (banked base); compact base +108.9 ps
     - 0
     - +7.3 ps (1 GHz ECO) to +14.3 ps (1 GHz base)
     - 0
     - 0
     - 5,840 um2 (893 MHz base)
     - SIGNOFF PASS for all nine; SRAM-input hold at FF +12.4 to +18.3 ps with the 55 ps check (release 1.6 layouts: +4.3 to +12.2 ps under it); figures recorded in ``signoff.csv``
