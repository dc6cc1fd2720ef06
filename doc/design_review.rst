Design review
=============

Each row is a fault that a review of the specification showed with a worked case, with its severity, the fix now in the Bokaro-RFC specification and the bench run or layout run that is to cover it.

Rows 15 to 20 come from a review of the ECO plan, worked from the requirements and the specification alone before the ECO patch was written. Rows 22 to 26 come from a review of the 1 GHz speed grade plan, worked from the requirements, the specification and the records of release 1.0 before the grade was built. Rows 27 to 31 come from a review of the compact outline plan, worked from the requirements, the specification and the scripts and records of release 1.1 before the compact floorplan was placed. Rows 32 to 39 come from a review of the spare-cell and metal-only change plan, worked from the requirements, the specification and the scripts and records of release 1.2 before the islands were placed. Rows 40 to 44 come from a review of the power recovery plan, worked from the requirements, the specification and the instance power and records of release 1.3 before the RTL was changed. Rows 45 to 49 come from a review of the banked-memory plan, worked from the requirements, the specification and the scripts and records of release 1.4 before the banked wrappers were written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Rule 0 (0 to 127 in every chunk) is inserted and then deleted. The delete sends values 0 to 127 back to class 0, which is already live, so no class is new. A switch that rewrote only values moving to new classes left every phase-0 word as it was, class 1 was freed while entries still led to it, and rule 0 kept matching. A later insert of rule 5 (200 to 255) reused ID 1 under those entries.
     - serious
     - The remap marks every class whose values change, to a new class or to one already live, and the switch rewrites every phase-0 word that holds such a value.
     - trace (case review) after each walk, consistency during each walk, with key 0x05 in every chunk
   * - 2
     - Candidates were only pairs of two classes live before or two live after. In the switch of the third of three inserts, key K (chunk 0 = 0x80, the others 0xFF) read a phase-1 entry for a new class paired with a dying one, which had never been written, and got rule 0 as a hit, which neither rule set gives.
     - serious
     - Every pair of classes live before or after is a candidate, mixed pairs included. Words with such entries are rewritten whole, and only pairs live after are counted.
     - consistency (K looked up in every cycle of the third switch), walk model
   * - 3
     - A fabric reset at walk cycle 5,000 cleared busy and the request while the acknowledge was still low, so a delete written straight after was accepted, took the insert's acknowledge as its own answer and never ran. A fabric reset just after the request rose could also change the command fields while the core was reading them.
     - serious
     - Idle reaches ``hclk`` through its own synchronizer, busy reads as the request or not idle, and no request starts until idle is seen. The held command fields have no reset.
     - resets (fabric reset in mid-walk, then a command), handshake model
   * - 4
     - ``rst_n`` asserted asynchronously into flip-flops with synchronous reset was seen one edge apart by different flip-flops, so ``result_valid`` could leave high with a partly cleared rule and tag, and an acknowledge could be cleared together with its result.
     - serious
     - Both resets are synchronous to their own clocks and timed as inputs. Only control and valid registers are reset, and ``result_hit`` is low whenever ``result_valid`` is low.
     - resets (core reset at each cycle offset of a lookup stream), four-state simulation after reset
   * - 5
     - Behind a two-flop reset synchronizer, an AHB transfer in the first cycle after ``hresetn`` rose got OKAY and was lost, and lookups in the first two cycles after ``rst_n`` rose were dropped.
     - serious
     - The resets drive the synchronous resets directly, so the first lookup and the first transfer after a release are taken.
     - resets (an access on each port in the first cycle after each reset ends)
   * - 6
     - The allocation term was registered from the free count before the cycle's own allocation. With one free row, two new classes on consecutive cycles both allocated, and the second wrote no row or overwrote a live one. With the ECO reserve it would also have taken a reserved ID.
     - serious
     - A(t+1) = alloc(t) ? (F > R+1) : (F > R), with both compares from registers.
     - overflow (two new classes on consecutive cycles with exactly one free row), overflow of the ECO revision with R+1 free rows
   * - 7
     - A phase-1 table with one free ID in each group of four needed a read-modify-write per word, 512 idle slots against about 340 in its 1,024 candidate cycles.
     - minor
     - Every slot of a rewritten word is known, so all later-phase writes are whole words, and candidates stall while the write queue is full.
     - workload (that update at full load, within the worst-case cycle figure)
   * - 8
     - The ECO reserve was read from ``CTRL`` while a later ``CTRL`` write could land as the core sampled it, so an insert could run with a reserve of 0 or 7.
     - minor
     - The reserve is copied into the held command fields when the command is written.
     - bus of the ECO revision (``CTRL`` write right after a command)
   * - 9
     - A wait until the pipeline was empty never ends when a lookup enters every cycle, and the forced-miss window of a clear was defined the same way.
     - minor
     - A fixed wait of six cycles after the last phase-0 write, and a forced-miss flag carried by each lookup.
     - workload and consistency (insert and clear under full load)
   * - 10
     - The match-loop estimate left out the row clock gate's setup and its early clock. Recomputed at SS, the loop takes about 870 ps in LVT and about 1,140 ps in RVT, which fails, and an ICGx1 cannot drive a 64-flop row within the clock-slew limit.
     - minor
     - A loop budget of 870 ps, the loop's cells in LVT, and a strong gate on every row.
     - placed timing at SS of the loop endpoints, sign-off clock slew
   * - 11
     - Two registers were planned on p1(2) before the phase-3 address, which would have moved the phase-3 read a cycle later.
     - minor
     - One register on p1(2)[5:4], placed halfway along the route.
     - workload (constant latency), trace, placed timing at SS of that path
   * - 12
     - Only M6 can carry a signal west to east over a macro, and the pins of ``p3_table`` faced the back of ``p2_table``.
     - minor
     - M6 is the crossing layer, ``p2_table`` is mirrored so that both face one channel, and crossings are counted against the M6 tracks.
     - global-route congestion over the macros
   * - 13
     - Inserting at a rule index already in use merges the old and new ranges. Bit r stayed set in the classes of the old ranges and was set in those of the new, so rule r matched any key whose chunks each fell in either range.
     - serious
     - A rule-present register makes an insert at a present index, or a delete of an absent one, end as REJECTED with no change. Software deletes a rule before inserting it again.
     - overflow, trace (case review)
   * - 14
     - Found while the walk was specified. A phase-1 or phase-2 word was to be rewritten only when one of its answers was a new class. Rule 0 is inserted with 0 to 127 in every chunk, then rule 1 with chunk 0 = 0 to 63. The pair of chunk-0 class 1 and the new chunk-1 class 2 answers the existing class 1, so its word was never written, and after the switch key {100, 50, 0, 0, 0, 0} missed although rule 0 holds it.
     - serious
     - A word is rewritten whole when its x or any y of its group is a new class, as phase 3 already did.
     - trace (cases basic and dense, table words compared with the reference model), consistency
   * - 15
     - ECO review. On the ECO revision ``CTRL`` resets to 0x0000_0400, and a driver written for the base revision enables the interrupt with a plain write of 0x0000_0001, which sets the reserve to 0. Inserts then fill a phase-0 table to 32 classes, and a later delete that needs one new class there overflows.
     - serious
     - ``CTRL`` is written by read-modify-write in both revisions, and ``CTRL[10:8]`` after reset tells the revisions apart.
     - overflow run of the ECO bench: ``CTRL`` read as 0x0000_0400 after ``hresetn`` and set by read-modify-write before an insert refused at R = 4, then written 0x0000_0001 and read back with R = 0
   * - 16
     - ECO review. A phase-0 table has 15 live classes and R = 4. An insert with chunk 1 from 0x00 to 0xFF needs 15 new classes, and the 14th overflows, although the table would afterwards hold 15 classes with 17 IDs free. The base capacity statement and the reload advice (``CLEAR``, then insert in any order) are false for inserts, and a rule set needing 29 phase-0 classes can never be reloaded at R = 4.
     - serious
     - An insert fits while the classes live before plus the new ones are at most the table's IDs less R, and a delete while they are at most its IDs. ``OVERFLOW`` on an insert includes the reserve case. Software retries with a lower ``RESERVE`` without a ``CLEAR``, and reloads with ``RESERVE`` low enough.
     - overflow run of the ECO bench: the insert over every value of a phase-0 table with 15 classes refused at R = 4, with probe answers, live vectors and phase-0 tables 0 and 1 unchanged, then taken at R = 0 with no ``CLEAR`` between
   * - 17
     - ECO review. The ECO plan named no change to the reference model and no ECO cases. On the ECO RTL the reset check read ``CTRL`` = 0x400 against 0, and with R = 4 eleven of the 41 inserts of the dense trace change outcome.
     - serious
     - The patch carries the model with the reserve. The base trace cases write ``RESERVE`` = 0 first, and the ECO bench adds its own cases.
     - ECO bench on the patched RTL, with coverage and mutants
   * - 18
     - ECO review. "Copied when a command is accepted" allowed the copy at the address phase of the ``CMD`` write. With a ``CTRL`` write of 0 in the cycle before, that reading takes R = 4 and the data-phase copy takes R = 0, so an insert with three free IDs overflows under one reading only.
     - minor
     - ``RESERVE`` is copied with the other fields at the edge that ends the ``CMD`` data phase. Every ``CTRL`` write that ends before it applies.
     - overflow run of the ECO bench: ``CTRL`` written in the transfer just before and just after ``CMD``, one transfer later, and during a walk
   * - 19
     - ECO review. With R = 7 and eight free rows, R+1 formed on 3 bits wraps to 0, so a second new class on the next cycle also allocates and leaves six free rows, inside the reserve.
     - minor
     - The compares are specified on 7 bits, and the ECO equivalence proof covers the rebuilt compare.
     - overflow run of the ECO bench: R = 7 with eight free phase-0 IDs and two new classes on consecutive candidate cycles (consecutive in the cycle model), with ``CYCLES`` equal to the model's; ECO sign-off equivalence
   * - 20
     - ECO review. The interface gave only the base ``CTRL`` row and the base list of held fields, so an ECO part reading 0x400 at reset contradicted it.
     - minor
     - The ECO revision's interface gives its own ``CTRL`` row and held fields, and the integration notes list what differs between the revisions.
     - ECO bench (``CTRL`` reset value in the bus, resets and overflow runs); integration notes
   * - 21
     - Found by reading the RTL while the command schedule was specified. The forced-miss flag was set at the edge that ends the start cycle of a ``CLEAR``, so the lookup presented in that cycle was not forced. With no lookup in the cycle before, the clear zeroed word 0 of ``p2_table`` before that lookup's phase-2 read, and with phase-2 class 0 reused by a non-empty class the lookup read an old phase-3 entry. Key 0x0000_c800_7832 then hit rule 0, which neither the rule set before (hit rule 2) nor after (miss) gives.
     - serious
     - The lookup presented in the start cycle of a ``CLEAR`` is forced to miss too.
     - trace (case clear), which failed on the RTL before the fix
   * - 22
     - Grade review. The release's ``func`` constraints set the 1,119 ps period, and the common file bounded the crossings at 1,119 ps. Reused, they fail sign-off's constraint check at 1 GHz. Edited to 1,000 ps, they would move the 893 MHz revisions' slack by 119 ps, out of their record, and by the plan's arithmetic take the ECO revision to about -18 ps. A grade file that sources the common one leaves the crossings bounded at 1,119 ps.
     - serious
     - Grade constraint files set the period. The crossing bound is one core period of the grade in both modes, set in the mode files and applied in the common file, and the grade's locked limits bound crossings to 1.000 ns.
     - sign-off sdc, constrained and exceptions checks of both grades; record check of the 893 MHz revisions
   * - 23
     - Grade review. The locked trace cases carry ``clk`` at 1,119 ps from 560 ps. With the grade's design description at 1.000 ns all five trace runs stop with "the case assumes clk 1119 ps". With the release's description the workload runs 11.9% slower than the constraints, and the power check fails.
     - serious
     - The case generator takes the grade's periods and writes 1 GHz cases into new files beside the locked ones (``NAME_1g``), and the grade's design description names them. The ECO revision's patched model writes the same 1 GHz cases, which the ECO copy checks.
     - bench of both grades; committed-cases check of the 1 GHz cases and design description, with its bad-input target
   * - 24
     - Grade review. Run 004's static drop of 1.83% at 54.8 mW scales with the clock to about 2.05% (14.3 mV against 14.0 mV). With the macros held at their 893 MHz power it is 1.99%, before any upsizing.
     - serious
     - Macro power is scaled to 1 GHz in the grade's limits. The grade's grid has its M7 and M8 straps at 7.2 um in place of 10.8 um, and the drop is estimated on the placed design before routing.
     - sign-off ir check of both grades
   * - 25
     - Grade review. A grade edit of the shared RTL near the allocation term stops the ECO patch applying without fuzz. Any shared RTL or flow edit rebuilds a different 893 MHz base than the released one, which the record's 2% window can let pass.
     - serious
     - The grade changes no RTL. Its flow choices are in a grade settings file that ``GRADE=1g`` selects, and the 893 MHz final DEF and netlist are compared byte for byte with a rebuild of release 1.0.
     - ``make signoff`` of all four configurations; the ECO patch check in CI; the comparison in the grade's run record
   * - 26
     - Grade review. The resets' budget is 30% of the period, 336 ps at 893 MHz but 300 ps at 1 GHz, while the plan said that the port budgets in time were unchanged.
     - minor
     - The grade's reset budget is given in time in the integration notes.
     - sign-off port budgets of the grade
   * - 27
     - Compact outline review. The tallest 2:1 core within 18,000 um2 has 339 rows (91.53 um). With ``p1_table[2]`` on the south edge, ``p0_table[5]`` starts on the next 2.16 um grid line (43.2 um), and five 8.64 um pitches put ``p0_table[0]`` at 86.4 to 92.4 um, 0.87 um over the core. The release's macro script floors it instead and overlaps ``p1_table[2]`` by 0.96 um.
     - serious
     - ``p1_table[2]`` leaves the west column and stands back to back with ``p2_table``. The phase-0 stack keeps its 8.64 um pitch and hangs from the highest grid line inside the core.
     - floorplan check of the compact placement (every macro inside the core, on the grid, no overlap, the west column holding the phase-0 tables alone), with its failing layouts
   * - 28
     - Compact outline review. The 65 key pins need 12.48 um of west edge clear of halos. With the stack from 42.4 um and ``p1_table[2]`` below it, the free stretch is under 4 um and the pin script stops; a 6.48 um stack pitch leaves 5.8 um (30 pins).
     - serious
     - The west column holds the phase-0 stack alone, which leaves 39 um of the west edge below it for the key pins.
     - pin placement of the compact floorplan; the floorplan check's pins-clear-of-halos line; the LEF pin-order check of the compact views
   * - 29
     - Compact outline review. 183.3 x 91.6 um is 339.3 rows. The release's rule that the phase-0 stack ends within a row of the north edge allows only row counts of 7 modulo 8, so the script rounds 340 rows up to 343, a die of 18,372 um2, over the 18,000 um2 limit.
     - minor
     - The outline is given in rows (339, a die of 17,960 um2), and the rule is replaced by the stack hanging from the highest grid line inside the core.
     - sign-off goal on die area; the floorplan check's row count, with a failing 340-row layout
   * - 30
     - Compact outline review. The halos cover about 2,070 um2, not 1,500, so the cells fill 63% of the room at the floorplan and 67% at the end, and the middle, with the array and the sequencer, 69% or more.
     - minor
     - The specification gives the area table from the compact layout (2,164 um2 of halos, 62.0% and 71.8% of the room, 75.1% in the middle) and judges congestion, placement density and the ECO's room from it.
     - global-route congestion over the array and the macro columns; ``make eco-room``; the ECO's disturbance counts
   * - 31
     - Compact outline review. The floorplan check reads only the release settings: it holds utilization to 47% within 4 points and encodes ``p1_table[2]`` in the west column and both bitmap macros on the south edge, so a correct compact placement fails it.
     - minor
     - The floorplan and target checks read the outline file and, for the compact arrangement, its own rules and utilization plan.
     - floorplan check on the compact placement in CI, and its failing runs on three bad compact layouts
   * - 32
     - Spare cells review. The functional ECO's patch script takes every register input but CLK, SI and SE as an endpoint. An island flip-flop's D is tied low and has no counterpart in the patched synthesis, so the script stops with "D is in the database only" and no ECO revision can be rebuilt on a base with islands.
     - serious
     - Island cells are named ``spare_``. The patch script leaves them out of its endpoints and net matching, and the ECO stage out of its dead-cell sweep and its choice of chain-7 neighbours.
     - ``make eco`` on the placed trial of run 010 and on every new base; SIGNOFF PASS of the three ECO revisions
   * - 33
     - Spare cells review. Islands made dont-touch from placement on stop the tree builder at a spare flip-flop that it must connect to a leaf, and refuse the chain stitch and the ECO stages' rewiring.
     - serious
     - Island flip-flops are fixed but not dont-touch. Gates, ties and tie nets are dont-touch once the supplies are connected, the metal stage clears it on the cells it uses, and every stage after the islands reports each island whole.
     - the clock tree with the island flip-flops as sinks; scan shift through every chain; the island report of every stage
   * - 34
     - Spare cells review. With ``irq`` as DONE and IRQ_EN and a failing outcome bit, a loader that polls ``BUSY`` and writes the next ``CMD`` about 8 ``hclk`` cycles after a failing answer clears the outcome bits by the accept, so ``irq`` falls after about 20 ns and the handler reads no failure.
     - serious
     - A sticky ``STATUS.FAILED`` (bit 6, write 1 to clear, set by a failing answer, which wins over a clear in the same cycle, kept by an accept) and ``irq`` = IRQ_EN and (IRQ_FAIL ? FAILED : DONE), with ``CTRL.IRQ_FAIL`` in bit 1.
     - the metal revision's bench tests ``metal_back_to_back`` (the next ``CMD`` written as soon as ``BUSY`` falls after a failing answer, ``irq`` checked high in every cycle until ``FAILED`` is cleared) and ``metal_collision`` (a clear swept over the answer's cycle); the interface's contention rows
   * - 35
     - Spare cells review. The NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5 and XOR2xp5 of the first kit are on the flow's and synthesis's dont-use list, so the kit was not drawn from the cells that the logic uses and a gate-for-gate match cannot exist.
     - minor
     - The kit uses the allowed x1 sizes, and the metal stage maps the change by function, checked against the patched synthesis under random patterns.
     - the metal stage's report; equivalence of the metal revision at sign-off
   * - 36
     - Spare cells review. One tie cell holding every input of the island low would tie SE and SI too, so the flip-flop captures D in shift and its chain is one short.
     - minor
     - Only D and the gate inputs are tied. SE is on ``scan_en`` and SI on the chain.
     - scan shift through every chain of every configuration
   * - 37
     - Spare cells review. 51 um2 of islands on the 16,755 um2 compact core is 0.3 points of utilization, not 0.6, since the release die's figure was taken on the core.
     - minor
     - Island area is given on the core for each build (0.22, 0.20 and 0.31 points on the final layouts).
     - the target check against the compact plan of 73% (72.4% in run 010)
   * - 38
     - Spare cells review. Incremental detailed routing also moves neighbouring wires and clock trunks whatever their wire type or dont-touch says, and run 005 rerouted 237 nets for 66 cells. The frozen tree check sees cells, places and sinks, not trunk wires.
     - minor
     - The changed nets are routed in a session of their own from the DEF with every other net held as special wiring, and spliced back. No clock net's wiring may change, and at most 40 nets may be routed again.
     - sign-off's frozen figures and goals of the metal revision; the stage's comparison of every clock net's wiring with the base
   * - 39
     - Spare cells review. An ``[[allow]]`` entry for spare cells is not needed by the structure check, and an entry whose name matches nothing fails.
     - minor
     - No entry is added unless the placed trial shows a finding. None did.
     - sign-off structure check on the placed trial and on every new base
   * - 40
     - Power review. A group gated only by its load enable gets no clock edge during a reset. The bench's ``resets`` run writes ``RANGE1`` = 0x5566, applies ``hresetn`` alone and reads ``RANGE1`` back as 0x5566 instead of its reset value, and the register trace case, which reads every reset value first, fails from a random start.
     - serious
     - A group with a synchronous reset is enabled by its load or its reset, as the row gates are by their clear.
     - the bench's ``resets`` run and the register trace case on the RTL and on the final netlists
   * - 41
     - Power review. ``s2_valid`` loads on the same edge as the stage-2 data, so a stage enabled by its own valid bit keeps stale data after an idle cycle. The input registers could only be enabled by ``lookup_valid`` from the west pin (1 GHz input ports +80.2 ps against a floor of +75.4 ps, less than a gate delay), the free-row registers are loop endpoints, and the queue entries' enables come from the used-flag cone, the 893 MHz base's worst path.
     - serious
     - A stage is enabled by the valid bit of the stage before it. The input registers, the free-row registers and any group whose enable is within 40 ps of its build's floor stay ungated, and the queue entries are gated only once the used-flag cone is fixed with room for the gate.
     - worst setup by group at SS against release 1.3's figures; the bench's lookup runs with idle cycles
   * - 42
     - Power review. The plan took a bitmap macro as clocked only during a walk's loads and stores, but the walk reads both bitmap macros on every candidate of phases 1 to 3 and the workload holds 63 walks under 67% lookups. The bitmap gates save about 0.8 mW, not 4.5 mW, so the total of 45.0 mW at 893 MHz needed the standard cells well under their own target.
     - serious
     - Bitmap activity restated, the memory gates' saving put at about 8 mW (9 mW at 1 GHz), and the totals set to 47.0, 52.0 and 46.5 mW with the standard cells at 6.8, 7.4 and 6.4 mW.
     - sign-off goals ``power_mw`` and ``standard_cell_power_mw``; each macro's clocked and enabled cycles counted in the workload run (Power in the specification)
   * - 43
     - Power review. Gating the command register of ``ahb_slave`` and the held fields of ``cmd_sync`` changes lines that the ECO and metal-only patches carry as context, so both stop on a rejected hunk at fuzz 0 and the three ECO revisions and the metal-only revision do not build.
     - serious
     - Both patches are cut again against the new RTL with the same edits, and a comparison of the files that each patch produces shows each patch's change unchanged.
     - ``make check-patch-change`` and the patch checks in CI; ``make eco`` and ``make eco-metal`` in ``make signoff``
   * - 44
     - Power review. With a gated clock the macro's output holds after a cycle without chip enable, so the simulation model's unknown output never appears and no run can catch a read of a stale word, while the plan said that the bench, equivalence and the four-state run hold that.
     - minor
     - Claim dropped. The specification lists each macro output's consumers and the cycle in which they read it.
     - specification (Power, Memory clock gates); bench
   * - 45
     - Banked memories review. The flow could not run the derivative: its setup fixed the four release masters after the settings overlays, synthesis took its file list from ``design.json`` and a fixed macro list, and the flow checks, the macro helpers, the floorplan check, the GDS merge and the path report expected 13 macros of those masters, so the derivative stopped at linking or at its first check.
     - serious
     - One memory-set file for each set gives the masters and counts, the design description, the simulation models, the macro script and its settings, and every stage, check and report takes the set from it. After the change one released build's netlist and final DEF are rebuilt and shown equal to release 1.4's.
     - the banked flow through global placement with its floorplan check in CI; the 893 MHz base rebuilt with the synthesized netlist, final netlist and final DEF of release 1.4 byte for byte (run 014)
   * - 46
     - Banked memories review. The ECO stage copied and patched ``design.json`` only and synthesized its file list, which names the release wrappers, so the patched netlist would have had 13 macros where the banked base has 21 banks, and the ECO configuration's bench and equivalence would have judged the release RTL. A hunk for a separate banked description would break the patch change check.
     - serious
     - The banked description is generated from ``design.json`` by ``scripts/banked_design.py``, in the tree and again on the ECO's patched copy. The ECO's synthesis and configuration read the generated file, and ``make check-cases`` compares the committed one with a fresh write.
     - ``make eco MEMORIES=banked``; sign-off of ``rfc_engine_banked_eco`` with equivalence against the banked patched RTL; ``make check-cases`` and its failing case (run 014)
   * - 47
     - Banked memories review. With the depth on address bit 7, the ``p2_table`` bank gates would be enabled by p1(0)[5] from the ``p1_table[0]`` read and the ``p3_table`` gates by p2[5] from the phase-2 select. A gate's enable needs about 75 to 95 ps of setup at SS against 55 ps at the macro, and its clock arrives about one tree stage ahead, so each path would lose about 60 to 90 ps, which release 1.4 avoided by enabling every memory gate from registers.
     - minor
     - The depth is picked by address bit 0, which on ``p3_table`` comes from the register ``s4_p3_row``. The ``p2_table`` bank-gate enables (p1(1)[4]) and the select registers' inputs are timed as named paths.
     - named paths at SS in the path report: ``p2_table`` bank-gate enables and select registers; sign-off setup (run 014)
   * - 48
     - Banked memories review. Run 012 left the 893 MHz ECO revision's class-match loop at +122.6 ps, because the ECO stage repairs the allocation term it changes to its own 10 ps margin, so a +150 ps loop target could not hold on the derivative's ECO revision.
     - minor
     - +150 ps on the base revision and at least +122.6 ps on the ECO revision.
     - worst loop path at SS in both revisions (run 014)
   * - 49
     - Banked memories review. With the derivative's bench and a third flow through placement, CI was planned at 30 minutes against the requirements' aim of 20, and it already ran two flows through placement.
     - minor
     - The derivative's floorplan is checked on its global placement, and CI stays within the 25 minutes it took at release 1.4, with the step times recorded.
     - ``.ci/run`` step times on a clean checkout (run 014)
   * - 50
     - Banked closure review. The tree stage takes every SRAM and its gate off before the tree builder runs and builds the 21 macro chains after its report, so neither the chains nor the bank gates explain 1,127 buffers, and a target that added the chains to the builder's count, with "or the rest explained", would let any figure pass. ``scripts/count_row_gates.py`` named ``bitmap_a.u_macro`` and stopped on the banked layout.
     - serious
     - The target is the builder's own count, at most about 605, split by clock net in both builds; the row-gate count takes its macros from the memory-set file and runs on release 1.5's banked layout first.
     - ``make tree-nets`` on both builds, stopping unless the split adds up to the builder's count (``tree-nets-fails``); ``make count-row-gates MEMORIES=banked`` and ``count-row-gates-fails`` (run 015)
   * - 51
     - Banked closure review. The plan froze the banked arrangement and then put the tree's fix in the arrangement or its placement settings, so a fix at the likeliest cause was ruled out.
     - serious
     - The banked RTL, memory-set file and ``eco/`` patch are frozen; ``flow/macros_banked.tcl`` and ``flow/memories_banked.tcl`` may change, and both banked revisions are rebuilt. The trace found the cause in the shape that the tree builder picks for the row subtrees, not in the arrangement, and the fix is a bound on the leaf clusters in ``flow/memories_banked.tcl``.
     - both banked revisions rebuilt and signed off with ``--release`` (run 015)
   * - 52
     - Banked closure review. The ECO stage repairs only when a path is negative at its own estimate, and the loop made it negative. Fixed structurally, the loop no longer triggers the repair, and the crossing ``cmd_op[0]`` to ``table_phase3`` (+124.8 ps on the banked base) falls to about +70 ps under the patch's loads, below the +77.9 ps floor.
     - serious
     - The crossing's cause is named (the repair left its cells at RVT and LVT) and fixed on the banked base by a crossing margin of its own; the repair of every path to 100 ps is gone; ECO trials ran only on the rebuilt base.
     - crossing slack on the banked base and ECO revision at sign-off (run 015)
   * - 53
     - Banked closure review. The ECO stage pairs nets by their values under 4,096 random patterns and ignores nets with fewer than 64 ones. The any-match term is 0 in every pattern, so a cone rebuilt with the select last would either copy the OR tree and row compares or pair the allocation term with a net that lacks the match term, caught only by sign-off's equivalence after routing.
     - serious
     - The select is connected by name (the input of ``taken_last``'s reset gate); the cofactors tie the compare tree's output and pair their early nets only with database nets outside the compare tree; the stage stops if the patch copies a gate of the compare tree; the placed patched netlist is proved equivalent before routing.
     - ECO stage log (cells copied, compare tree untouched, proof before routing); ``make check-eco-patch-fails``; sign-off equivalence; disturbance counts (run 015)
   * - 54
     - Banked closure review. The buffer target could be met by raising the tree builder's skew bound (20 ps) or slew aim (45 ps), which spends hold at FF, slew margin over the macros and the row gates' early clock in the loop.
     - minor
     - Both stay; the one tree setting that changes, the leaf-cluster bound, is listed with its cost in hold, slew and loop.
     - hold at FF in both modes, worst tree-pin slew and the loop at SS (run 015)
