Bokaro-RFC integration notes
============================

Bokaro-RFC is delivered as one hard block, ``rfc_engine``, in two revisions of one footprint: the base revision and the ECO revision, which adds the allocator reserve. Each revision is built at two speed grades, 893 MHz and 1 GHz, from the same RTL and with the same pins, and the 893 MHz block also on a compact outline of 17,960 um2 (Compact outline below). The 893 MHz base revision also has a metal-only revision, which adds an interrupt on failed commands on spare cells of the base layers (Metal-only revision below). Every base layout carries spare-cell islands (Spare cells below). The core is planned at about 222 x 111 um, twice as wide as tall, and the LEF gives the final outline. The ports and their behaviour are given in the Bokaro-RFC interface, and the internal organization in the Bokaro-RFC specification.

Both revisions of both grades are built by make from the same checkout, and the README gives the sign-off state and the run that each figure comes from. The hand-off views below are the reference for every figure of the layout.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Order along the edge
     - Place
     - Pins
     - Layer
   * - west, north to south
     - ``lookup_valid``, ``lookup_key[47:0]``, ``lookup_tag[15:0]``
     - centred
     - 65
     - M4
   * - east, north to south
     - ``result_valid``, ``result_hit``, ``result_rule[5:0]``, ``result_tag[15:0]``
     - centred
     - 24
     - M4
   * - north, west to east
     - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``, ``hclk``, ``hresetn``, ``ahb_hwdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``, ``ahb_hrdata[31:0]``
     - centred
     - 89
     - M5
   * - south, west to east
     - ``scan_in[0:7]``, then ``rst_n``, ``clk``, ``scan_en``, then ``scan_out[0:7]``
     - near 30%, 50% and 70% of the edge
     - 19
     - M5

The ECO revision keeps the base revision's pins where they are. Pins are 0.192 um apart. A group that would meet a macro's keep-out moves along the edge to the nearest free stretch, so the exact positions are those of the LEF. When the views are built, every signal pin is read back from each revision's LEF, and the hand-off stops if a pin lies on another edge or out of the order in this table. The LEF blocks M1 to M8 over the whole outline, so chip signals must route around the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Requirement
   * - ``clk``
     - core clock, 893 MHz (1.119 ns) or 1 GHz (1.000 ns) by speed grade, 100 MHz in scan shift
     - enters at the middle of the south edge
   * - ``hclk``
     - fabric clock, 400 MHz (2.5 ns), 100 MHz in scan shift
     - asynchronous to ``clk``, enters at the middle of the north edge
   * - ``rst_n``
     - core reset, active low
     - asserted and released synchronously to ``clk``, held low at least 12 ``clk`` cycles
   * - ``hresetn``
     - fabric reset, active low
     - asserted and released synchronously to ``hclk``, held low at least 4 ``hclk`` cycles

Both minimum lengths are the smallest at which the handshake model passes, as the Bokaro-RFC specification gives in section Protocol models. The two clocks need no phase relation, because every signal between them passes a synchronizer or a held register inside the block.

The block gates its own clocks. Each SRAM is clocked through an ICG only in the cycles in which it is enabled, the class-match rows sit behind their row gates, and 101 more ICGs hold registers that keep their value in most cycles, 178 gates in all. Every gate's test enable is ``scan_en``, so in scan shift every gate is open and the chains shift on every edge of their clock. The gates are inside the block's tree, which the block balances through them, so the chip sees one clock pin per clock with the insertion delay that the Liberty views report, and its own tree needs no knowledge of them. No port's timing or function changed with them.

Constraints
-----------

The SDC of each mode is part of the hand-off, in ps and fF. Input delays count from the mean clock arrival at the block's registers, so the chip's clock at the parser and at the action stage should be balanced to the insertion delay that the Liberty view reports. Ports are timed with a BUFx4 driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (``scan_en`` = 0)
     - ``shift`` (``scan_en`` = 1)
   * - ``lookup_*`` in
     - arrives at most 450 ps after the ``clk`` edge
     - as ``func``
   * - ``result_*`` out
     - valid at the pin at least 560 ps before the next ``clk`` edge
     - as ``func``
   * - ``ahb_*`` in and out, ``irq``
     - 1,250 ps outside the block each way, on ``hclk``
     - as ``func``
   * - ``rst_n``, ``hresetn``
     - at most 30% of their own clock period outside: ``rst_n`` 336 ps at 893 MHz and 300 ps at 1 GHz, ``hresetn`` 750 ps
     - 30% of 10 ns
   * - ``scan_in``, ``scan_out``
     - 30% of the chain's clock period (idle)
     - 5 ns each way at 10 ns
   * - ``scan_en``
     - held at 0
     - held at 1

Every minimum delay is zero. The block keeps hold on its inputs for a change right at the clock edge, and its outputs change no earlier than the edge.

Hand-off views
--------------

``make handoff`` builds the views of both revisions at both speed grades, each from its own final database, into a folder for each. ``make handoff GRADE=1g`` builds the two folders of the 1 GHz grade alone. ``make handoff-base`` and ``make handoff-eco`` build one revision of the 893 MHz grade, or of the grade that ``GRADE`` names, and neither rebuilds the other revision's database. Each folder holds the same file names and a ``manifest.txt`` with the SHA-256 of every view, in the form that ``sha256sum -c`` reads. A view is rebuilt only when the content of its inputs changes. ``HANDOFF_BASE_FINAL`` and ``HANDOFF_ECO_FINAL`` point the views at other final folders, which are then read as they are and never rebuilt.

.. list-table::
   :header-rows: 1

   * - Grade
     - Base revision
     - ECO revision
   * - 893 MHz
     - ``build/handoff/base``
     - ``build/handoff/eco``
   * - 1 GHz
     - ``build/handoff/1g/base``
     - ``build/handoff/1g/eco``

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``rfc_engine.gds``
     - full layout, SRAM macros merged
   * - LEF
     - ``rfc_engine.lef``
     - outline, signal pins as placed (M4 and M5), ``VDD`` and ``VSS`` pins on M9, obstructions over the whole outline on M1 to M8
   * - Liberty
     - ``rfc_engine_func_SS.lib``, ``rfc_engine_func_TT.lib``, ``rfc_engine_func_FF.lib``, ``rfc_engine_shift_SS.lib``, ``rfc_engine_shift_TT.lib``, ``rfc_engine_shift_FF.lib``
     - cell ``rfc_engine`` for each mode and corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - netlist
     - ``rfc_engine.v``
     - routed Verilog netlist with the scan chains stitched, without tap and fill cells
   * - SPEF
     - ``rfc_engine_SS.spef``, ``rfc_engine_TT.spef``, ``rfc_engine_FF.spef``
     - extracted parasitics of the routed layout, the same in all three files
   * - SDC
     - ``rfc_engine_func.sdc``, ``rfc_engine_shift.sdc``
     - the constraints of each mode in one file, generated for this layout
   * - spare map
     - ``spare_map.tsv``
     - every island cell: island, name, role, master, lower-left place in um, orientation, clock, and whether a change uses it
   * - changed layers
     - ``changed_layers.txt``, metal-only revision only
     - every GDS layer compared with the base revision's, with the area of their difference

The metal-only revision's views are in ``build/handoff/metal``, built by ``make handoff`` with the others or alone by ``make handoff-metal``.

The two revisions differ only in the allocator reserve, which is inside the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - folder
     - ``build/handoff/base``, ``build/handoff/1g/base``
     - ``build/handoff/eco``, ``build/handoff/1g/eco``
   * - ports and pins
     - as under Pins
     - identical to the base revision
   * - ``CTRL`` bits 10:8
     - reserved, read as zero, writes ignored
     - ``RESERVE`` (R), read and write
   * - ``CTRL`` after reset
     - 0x0000_0000
     - 0x0000_0400 (R = 4)
   * - insert ending with ``OVERFLOW``
     - only when a table has no free class ID left
     - also when it would take one of the last R free class IDs of a table, so that at least R stay free for deletes
   * - to be taken
     - until the control-plane team approves the reserve
     - once the control-plane team approves the reserve

Both revisions ship. Software tells them apart by ``CTRL[10:8]`` after a fabric reset, and writes ``CTRL`` by read-modify-write in both.

M8 is blocked because it carries the block's own straps. M9 holds nothing but the supply pins, so the LEF leaves it open and the chip's straps can land on the pins.

Each Liberty file is written in a run of its own with only its corner's cell libraries loaded, from its mode's constraints without their ``set_driving_cell`` line, so no arc contains the port driver. The arcs count from the clock pin and include the block's own tree, whose insertion delay the clock pins also give (``min_clock_tree_path`` and ``max_clock_tree_path``). The chip should time the block with propagated clocks, because with ideal clocks OpenSTA takes that insertion delay off every arc. The arcs are tables over the input slew, so the chip's own driver sets the delay and slew at each input. The runs that write the Liberty files have no driver at the inputs, and the worst hold slack that they print at FF can therefore be an input path and lie below sign-off's figure, which is taken with the BUFx4 driver. The ``shift`` files are written from the shift constraints, with both clocks at 100 MHz, ``scan_en`` held at 1 and every clock gate open, and serve a chip that times scan shift through the block's ports: ``scan_in`` setup and hold and ``scan_out`` clock-to-output against ``clk`` (chains 0 to 6) and ``hclk`` (chain 7). ``scan_en`` is held constant in both modes, so neither view has an arc for it, and its timing at the change between shift and capture is not modelled. The unread AHB inputs have no arcs either.

The SPEF is extracted by OpenROAD's extractor from the final DEF, with the platform's rules, their single process corner and the kit's via resistances, as sign-off extracts it. On the layout of run 003 the router's own extractor read 50.25 pF of wire capacitance from the same rules, 9.9% more than sign-off's 45.72 pF, with the difference spread over all nets, so it is not used for the hand-off. ``make compare-spef`` runs sign-off's extraction on the DEF that the base SPEF came from and compares the two, in total and net by net. The rules hold a single RC model, so there is no separate maximum or minimum RC corner.

The committed mode files source the port-budget helper of the sign-off installation by an absolute path (``/opt/signoff/sdc.tcl``), which a chip team does not have. The hand-off SDC is therefore generated: the mode file with the common file in place of its ``source`` line, the helper left out, and each mean clock arrival replaced by the register clock pin that the helper chooses on this layout with the three corners loaded (``-reference_pin``). The generated files read in OpenROAD without the helper, and the Liberty files are written from them. Sign-off chooses that pin at each corner on its own, so its port budgets may refer to a different register near the same mean arrival.

The SRAM macros have a typical Liberty view only, derated by 10% at sign-off: clock to output 240 ps, setup and hold 55 ps. Timing arcs of the block's Liberty that pass through an SRAM are therefore estimates. The hand-off SDC sets ``::clock_tree_built`` for the built layout, which turns on the propagated clocks, the clock slew limit and the SRAM check derates.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` at 1 and both clocks at 100 MHz. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``, and every clock gate is open while ``scan_en`` is high. The chains are ordered by location after global placement, and again once the spare islands are placed, whose flip-flops join the chains of their clocks. A chain with an odd number of flip-flops inverts from ``scan_in`` to ``scan_out``, because the ASAP7 scan flip-flop has only an inverted output. The order of each chain is in the routed netlist. In the RTL the ``scan_out`` ports are tied low, so only the routed netlist serves for test.

.. list-table:: Chain lengths, flip-flops (island flip-flops included)
   :header-rows: 1

   * - Build and revision
     - Chains 0 to 5, each
     - Chain 6
     - Chain 7
   * - 893 MHz base and metal-only
     - 1,126
     - 1,123
     - 416
   * - 893 MHz ECO
     - 1,126
     - 1,123
     - 422
   * - 1 GHz base
     - 1,125
     - 1,123
     - 416
   * - 1 GHz ECO
     - 1,125
     - 1,123
     - 422
   * - compact base
     - 1,125
     - 1,123
     - 416
   * - compact ECO
     - 1,125
     - 1,123
     - 422
   * - banked base
     - 1,126
     - 1,120
     - 416
   * - banked ECO
     - 1,126
     - 1,120
     - 422

In every ECO revision the six new flip-flops join chain 7, and each takes the clock leaf that its register's gate gives: the three of ``CTRL.RESERVE`` a free-running ``hclk`` leaf, the three that carry the reserve to the core a leaf behind the command gate of ``cmd_sync``. The metal-only revision adds no flip-flop, since its two registers are island flip-flops already in their chains.

Spare cells
-----------

Every base layout carries islands of 15 unloaded cells for changes after tape-out, which are then wired in metal and via layers alone. An island holds one ``SDFHx1`` flip-flop, two ``INVx1``, one ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AND2x2``, one ``OR2x2``, one ``AO22x1``, one ``AOI21x1``, one ``OAI21x1``, one ``XOR2x1`` and a ``TIELOx1`` that holds every gate input and the flip-flop's D low, all of the R threshold. The cells are named ``spare_N_ROLE``: ``ff``, ``inv0``, ``inv1``, ``buf``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``and``, ``or``, ``ao22``, ``aoi21``, ``oai21``, ``xor`` and ``tie``. The flip-flop is clocked from the clock of its island's nearest registers, sits in that clock's scan chain, and has ``scan_en`` on SE. The islands lie in two rows, the flip-flop, XOR, AO22, AOI21 and tie in the lower one, and every register of the fabric side, the command handshake, the update sequencer and the allocator has a whole island within 15 um, every other register within 30 um.

The islands are the same in both revisions of a build. Each revision's ``spare_map.tsv`` gives every island cell with its place, clock and use, and the tables below give one row an island, the place of its lower-left cell and its clock. They are written by ``scripts/spare_map.py --rst`` from the final layouts of run 012, of the metal-only revision (run 013) and of the banked base (run 014), where the used cells are those of the late change.

.. list-table:: Islands of the 893 MHz base and ECO revisions
   :header-rows: 1

   * - Island
     - x, y (um)
     - Clock
     - Used cells
   * - 0
     - 145.91, 45.90
     - ``clk``
     - none
   * - 1
     - 144.83, 70.74
     - ``clk``
     - none
   * - 2
     - 184.79, 79.38
     - ``clk``
     - none
   * - 3
     - 119.99, 58.32
     - ``clk``
     - none
   * - 4
     - 142.67, 85.32
     - ``clk``
     - none
   * - 5
     - 146.99, 29.70
     - ``clk``
     - none
   * - 6
     - 103.79, 46.44
     - ``clk``
     - none
   * - 7
     - 121.07, 74.52
     - ``clk``
     - none
   * - 8
     - 87.59, 79.92
     - ``clk``
     - none
   * - 9
     - 146.99, 55.62
     - ``clk``
     - nor0, nor1, and, or, ao22, aoi21
   * - 10
     - 180.47, 85.32
     - ``clk``
     - none
   * - 11
     - 183.71, 55.62
     - ``clk``
     - none
   * - 12
     - 33.59, 49.14
     - ``clk``
     - none
   * - 13
     - 152.39, 85.32
     - ``clk``
     - none
   * - 14
     - 180.47, 23.22
     - ``clk``
     - none
   * - 15
     - 118.91, 46.44
     - ``clk``
     - none
   * - 16
     - 98.39, 54.54
     - ``clk``
     - none
   * - 17
     - 180.47, 29.16
     - ``clk``
     - none
   * - 18
     - 119.99, 96.12
     - ``clk``
     - none
   * - 19
     - 110.27, 22.68
     - ``clk``
     - none
   * - 20
     - 63.83, 45.90
     - ``clk``
     - none
   * - 21
     - 189.11, 55.62
     - ``clk``
     - none
   * - 22
     - 136.19, 40.50
     - ``clk``
     - none
   * - 23
     - 96.23, 73.98
     - ``clk``
     - none
   * - 24
     - 68.15, 93.96
     - ``clk``
     - none
   * - 25
     - 49.79, 2.16
     - ``clk``
     - none
   * - 26
     - 31.43, 70.20
     - ``clk``
     - none
   * - 27
     - 87.59, 81.00
     - ``clk``
     - none
   * - 28
     - 151.31, 65.88
     - ``hclk``
     - none
   * - 29
     - 145.91, 63.18
     - ``hclk``
     - ff, inv0, inv1, nand0, nor0, nor1, and, or, ao22
   * - 30
     - 155.63, 61.56
     - ``hclk``
     - ff, nor0, nor1, and, ao22
   * - 31
     - 155.63, 70.20
     - ``hclk``
     - none
   * - 32
     - 135.11, 92.88
     - ``clk``
     - none
   * - 33
     - 153.47, 4.86
     - ``clk``
     - none
   * - 34
     - 60.59, 50.22
     - ``clk``
     - none
   * - 35
     - 180.47, 85.86
     - ``clk``
     - none
   * - 36
     - 89.75, 83.16
     - ``clk``
     - none

.. list-table:: Islands of the 1 GHz revisions
   :header-rows: 1

   * - Island
     - x, y (um)
     - Clock
     - Used cells
   * - 0
     - 144.83, 83.16
     - ``hclk``
     - none
   * - 1
     - 144.83, 44.28
     - ``clk``
     - none
   * - 2
     - 184.79, 84.24
     - ``clk``
     - none
   * - 3
     - 119.99, 58.32
     - ``clk``
     - none
   * - 4
     - 145.91, 63.72
     - ``clk``
     - none
   * - 5
     - 96.23, 54.54
     - ``clk``
     - none
   * - 6
     - 186.95, 61.02
     - ``clk``
     - none
   * - 7
     - 121.07, 73.44
     - ``clk``
     - none
   * - 8
     - 148.07, 29.70
     - ``clk``
     - none
   * - 9
     - 61.67, 62.10
     - ``clk``
     - none
   * - 10
     - 117.83, 46.44
     - ``clk``
     - none
   * - 11
     - 152.39, 86.40
     - ``hclk``
     - none
   * - 12
     - 180.47, 23.76
     - ``clk``
     - none
   * - 13
     - 180.47, 87.48
     - ``clk``
     - none
   * - 14
     - 101.63, 78.30
     - ``clk``
     - none
   * - 15
     - 180.47, 32.94
     - ``clk``
     - none
   * - 16
     - 143.75, 48.06
     - ``clk``
     - none
   * - 17
     - 121.07, 92.88
     - ``clk``
     - none
   * - 18
     - 101.63, 27.00
     - ``clk``
     - none
   * - 19
     - 32.51, 46.44
     - ``clk``
     - none
   * - 20
     - 153.47, 61.56
     - ``clk``
     - none
   * - 21
     - 80.03, 59.40
     - ``clk``
     - none
   * - 22
     - 135.11, 83.16
     - ``clk``
     - none
   * - 23
     - 111.35, 99.36
     - ``clk``
     - none
   * - 24
     - 62.75, 92.88
     - ``clk``
     - none
   * - 25
     - 62.75, 8.10
     - ``clk``
     - none
   * - 26
     - 136.19, 2.16
     - ``clk``
     - none
   * - 27
     - 151.31, 79.92
     - ``hclk``
     - none
   * - 28
     - 145.91, 77.22
     - ``hclk``
     - none
   * - 29
     - 96.23, 27.00
     - ``clk``
     - none
   * - 30
     - 62.75, 62.64
     - ``clk``
     - none

.. list-table:: Islands of the compact revisions
   :header-rows: 1

   * - Island
     - x, y (um)
     - Clock
     - Used cells
   * - 0
     - 117.83, 82.08
     - ``hclk``
     - none
   * - 1
     - 94.07, 81.00
     - ``clk``
     - none
   * - 2
     - 119.99, 61.02
     - ``clk``
     - none
   * - 3
     - 154.55, 81.00
     - ``clk``
     - none
   * - 4
     - 155.63, 55.08
     - ``clk``
     - none
   * - 5
     - 95.15, 64.80
     - ``clk``
     - none
   * - 6
     - 67.07, 62.10
     - ``clk``
     - none
   * - 7
     - 137.27, 88.56
     - ``hclk``
     - none
   * - 8
     - 154.55, 30.78
     - ``clk``
     - none
   * - 9
     - 101.63, 82.08
     - ``clk``
     - none
   * - 10
     - 60.59, 81.00
     - ``clk``
     - none
   * - 11
     - 76.79, 48.06
     - ``clk``
     - none
   * - 12
     - 127.55, 58.86
     - ``clk``
     - none
   * - 13
     - 19.55, 81.54
     - ``clk``
     - none
   * - 14
     - 128.63, 66.96
     - ``hclk``
     - none
   * - 15
     - 155.63, 57.24
     - ``clk``
     - none
   * - 16
     - 83.27, 79.38
     - ``clk``
     - none
   * - 17
     - 34.67, 46.44
     - ``clk``
     - none
   * - 18
     - 101.63, 44.28
     - ``clk``
     - none
   * - 19
     - 58.43, 55.08
     - ``clk``
     - none
   * - 20
     - 19.55, 50.76
     - ``clk``
     - none
   * - 21
     - 4.43, 2.16
     - ``clk``
     - none
   * - 22
     - 58.43, 2.16
     - ``clk``
     - none
   * - 23
     - 58.43, 14.58
     - ``clk``
     - none
   * - 24
     - 98.39, 2.16
     - ``clk``
     - none
   * - 25
     - 154.55, 2.16
     - ``clk``
     - none
   * - 26
     - 125.39, 82.08
     - ``hclk``
     - none
   * - 27
     - 116.75, 12.96
     - ``clk``
     - none
   * - 28
     - 116.75, 21.06
     - ``clk``
     - none
   * - 29
     - 20.63, 53.46
     - ``clk``
     - none
   * - 30
     - 7.67, 2.16
     - ``clk``
     - none

.. list-table:: Islands of the banked revisions
   :header-rows: 1

   * - Island
     - x, y (um)
     - Clock
     - Used cells
   * - 0
     - 144.83, 62.64
     - ``hclk``
     - none
   * - 1
     - 119.99, 61.02
     - ``clk``
     - none
   * - 2
     - 90.83, 59.94
     - ``clk``
     - none
   * - 3
     - 103.79, 34.02
     - ``clk``
     - none
   * - 4
     - 185.87, 70.74
     - ``clk``
     - none
   * - 5
     - 181.55, 46.44
     - ``clk``
     - none
   * - 6
     - 104.87, 12.42
     - ``clk``
     - none
   * - 7
     - 145.91, 80.46
     - ``clk``
     - none
   * - 8
     - 64.91, 36.72
     - ``clk``
     - none
   * - 9
     - 101.63, 64.80
     - ``clk``
     - none
   * - 10
     - 86.51, 54.00
     - ``clk``
     - none
   * - 11
     - 104.87, 39.42
     - ``clk``
     - none
   * - 12
     - 78.95, 72.90
     - ``clk``
     - none
   * - 13
     - 144.83, 52.38
     - ``clk``
     - none
   * - 14
     - 44.39, 55.08
     - ``clk``
     - none
   * - 15
     - 67.07, 38.88
     - ``clk``
     - none
   * - 16
     - 68.15, 14.04
     - ``clk``
     - none
   * - 17
     - 144.83, 64.80
     - ``hclk``
     - none
   * - 18
     - 112.43, 97.74
     - ``clk``
     - none
   * - 19
     - 59.51, 96.66
     - ``clk``
     - none
   * - 20
     - 144.83, 2.16
     - ``clk``
     - none
   * - 21
     - 13.07, 32.94
     - ``clk``
     - none
   * - 22
     - 138.35, 84.24
     - ``clk``
     - none
   * - 23
     - 138.35, 64.26
     - ``hclk``
     - none
   * - 24
     - 139.43, 58.32
     - ``hclk``
     - none
   * - 25
     - 101.63, 69.66
     - ``clk``
     - none
   * - 26
     - 184.79, 71.82
     - ``clk``
     - none
   * - 27
     - 76.79, 77.22
     - ``clk``
     - none
   * - 28
     - 63.83, 39.96
     - ``clk``
     - none
   * - 29
     - 81.11, 83.16
     - ``clk``
     - none

Power
-----

``VDD`` and ``VSS`` are the straps of the M9 mesh (1.6 um wide at 21.6 um pitch), and the chip grid connects to them from above. At the bench's workload run (lookups in 67% of the cycles and 64 commands) sign-off reads the power below at TT, and the block keeps its static IR drop within 2% per rail from its M9 pins, to which the chip's drop down to those pins adds.

.. list-table:: Power at TT at the workload run (runs 012 and 015)
   :header-rows: 1

   * - Build
     - Total
     - Standard cells
     - Static drop
   * - 893 MHz (base, ECO, metal-only)
     - 41.6 mW
     - 4.36 mW
     - 1.38%
   * - 1 GHz (base, ECO)
     - 46.9 mW
     - 5.37 mW
     - 1.23%
   * - compact (base, ECO)
     - 41.4 mW
     - 4.11 mW
     - 1.20%
   * - banked (base, ECO)
     - 47.5 mW
     - 4.77 mW
     - 1.38%

The totals count each SRAM at the power of its Liberty view plus the specification's figure for its size (13.8 mW at 893 MHz, 15.4 mW at 1 GHz), and the SRAM views charge every clock edge the same energy, so the share saved by the memory clock gates would be smaller on a memory compiler's SRAMs. A chip budget should take the standard cells from this table and the SRAMs from their own views at the enabled share of cycles that the workload gives (68% for the lookup tables and 76.5% for the bitmap tables).

ECO revision
------------

The ECO revision has the same footprint, pins, SRAMs and clock tree as the base revision. It adds ``CTRL.RESERVE`` in bits 10:8, a reserve of free class IDs per table that resets to 4, so ``CTRL`` resets to 0x0000_0400. An insert that would take one of the last R free IDs of a table ends with ``OVERFLOW``, and a delete may use every free ID. The base revision reads these bits as zero and ignores writes to them. The ECO added 61 cells to the routed 893 MHz base layout, six of them flip-flops, removed 27 and resized and moved none, and the revision has its own netlist, Liberty, SPEF and GDS. Both revisions are handed over with the same pin order. The ECO revision is built by a script on the base revision's final layout, so the two share every cell and wire outside the change.

Metal-only revision
-------------------

The metal-only revision is the 893 MHz base revision with an interrupt for failed commands, wired onto spare cells of the base layout. Every cell, tap and fill of the base revision stands in its place, and the layers below M1's wiring, M1 itself, V7, M8 and M9 are those of the base revision, so a chip that has taped out with the base revision takes this one with new masks for M2 to M7 and V1 to V6 alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Metal-only revision
   * - ``CTRL`` bit 1
     - reserved, read as zero
     - ``IRQ_FAIL``, read and write, 0 after ``hresetn``
   * - ``STATUS`` bit 6
     - reserved, read as zero
     - ``FAILED``: set by an answer with ``OVERFLOW``, ``ABORTED`` or ``REJECTED``, cleared by writing 1, kept when the next command is accepted, 0 after ``hresetn``
   * - ``irq``
     - ``IRQ_EN`` and ``DONE``
     - ``IRQ_EN`` and ``DONE`` with ``IRQ_FAIL`` at 0, ``IRQ_EN`` and ``FAILED`` with ``IRQ_FAIL`` at 1
   * - ports, pins, pin order, outline, clock tree, supply layers
     - as under Pins
     - identical to the base revision
   * - cells
     - every cell of the base layout, 20 spare cells unused
     - the same cells, 20 spare cells wired to the change (two flip-flops and 18 gates of islands 9, 29 and 30)
   * - masks that differ from the base revision
     -
     - M2 to M7 and V1 to V6; M1's added shapes lie within its existing ones, so its geometry is unchanged
   * - folder
     - ``build/handoff/base``
     - ``build/handoff/metal``

For software the revision is a superset of the base revision. Software that writes ``CTRL`` by read-modify-write and never sets ``IRQ_FAIL`` sees the base behaviour. A loader that sets ``IRQ_FAIL`` gets ``irq`` for failed commands only, and ``irq`` stays high until ``FAILED`` is cleared, even when the next command is written as soon as ``BUSY`` falls and its accept clears the outcome bits. ``STATUS`` is cleared by writing 0x40 (``FAILED``), 0x2 (``DONE``) or 0x42 (both). The registers and their contention rules are in the metal-only revision's interface.

For the chip the revision has the base revision's pins and budgets. ``irq``, ``HRDATA[1]`` and ``HRDATA[6]`` now pass through spare gates in front of their port buffers, and the revision has its own netlist, Liberty, SPEF and GDS, which must be used together. ``changed_layers.txt`` gives the layer-by-layer comparison of the two GDS files.

The metal-only revision carries the late change alone, and the ECO revision's allocator reserve is not in it. The other configurations keep their function: the 893 MHz ECO revision and both revisions of the 1 GHz and compact builds, like the 893 MHz base revision, have neither ``FAILED`` nor ``IRQ_FAIL`` and read both bits as zero.

Speed grades
------------

The 1 GHz grade is the same block for the same slot in the port pipeline, laid out again to close at a core period of 1.000 ns. Both of its revisions are built from the frozen RTL and the same ECO patch, on the same die (224.1 x 114.21 um) with the same pins and pin order, and the ECO revision of the grade is built on the grade's own base layout. The registers are the same in both grades, so software cannot tell them apart.

.. list-table::
   :header-rows: 1

   * - Item
     - 893 MHz
     - 1 GHz
   * - ``clk`` period in ``func``
     - 1.119 ns
     - 1.000 ns
   * - ``clk`` uncertainty, ``hclk``, both clocks in ``shift``
     - 35 ps setup and 10 ps hold, 2.5 ns, 10 ns
     - as 893 MHz
   * - bound on every path between ``clk`` and ``hclk``
     - 1,119 ps
     - 1,000 ps
   * - ``rst_n`` input budget, and ``scan_in[0:6]`` and ``scan_out[0:6]`` in ``func``
     - 336 ps
     - 300 ps
   * - ``hresetn`` input budget
     - 750 ps
     - 750 ps
   * - ``lookup_*``, ``result_*``, ``ahb_*`` and ``irq`` budgets
     - 450 ps in, 560 ps out, 1,250 ps each way
     - as 893 MHz
   * - minimum reset lengths
     - 12 ``clk`` cycles, 4 ``hclk`` cycles
     - as 893 MHz, so 12 ns for ``rst_n``
   * - macro power
     - 13.8 mW
     - 15.4 mW
   * - Liberty, SPEF, netlist and GDS
     - from the 893 MHz layouts
     - from the 1 GHz layouts
   * - SDC
     - generated from the 893 MHz mode files
     - generated from the 1 GHz mode files
   * - folders
     - ``build/handoff/base``, ``build/handoff/eco``
     - ``build/handoff/1g/base``, ``build/handoff/1g/eco``

The crossing bound is one core period in every grade, in ``shift`` as well as in ``func``. The budgets of ``rst_n`` and of the idle ``clk`` scan ports in ``func`` are 30% of the ``clk`` period, so they shrink with the grade and are given here in time. Every other port budget is the same number of picoseconds in both grades.

A slot whose core clock runs at 893 MHz takes the 893 MHz folders, and a slot at 1 GHz takes the 1 GHz folders. Within a grade, the base or the ECO revision is taken as under Hand-off views. Views must not be mixed across grades. The Liberty view holds only the arcs at the ports, so a chip that timed the 893 MHz view at 1 GHz would see every port met, while the paths inside the block were closed only at 1.119 ns. The 1 GHz layouts are checked against the 1 GHz constraints only, so an 893 MHz slot takes the 893 MHz views as well.

The layouts of the two grades differ cell by cell. The SPEF, netlist and GDS, the clock insertion delay that the Liberty view reports and the register chosen for the mean clock arrival in the SDC all belong to one grade, and the chip balances its clock at the parser and the action stage to the grade that it places. The 1 GHz layouts stitch their scan chains by location again, so the order, length and inversion of each chain must be read from the grade's own routed netlist, not from the Scan section.

Compact outline
---------------

The compact outline is the 893 MHz block in both revisions on a smaller die, for a slot of at most 18,000 um2 with the same 2:1 shape and the same edges toward the parser, the action stage and the fabric. It is built from the frozen RTL and the same ECO patch, with the 893 MHz constraints, and the ECO revision is built on the compact base layout. The registers, ports, timing budgets and behaviour are those of the 893 MHz block, so software and the chip's constraints cannot tell the outlines apart.

.. list-table::
   :header-rows: 1

   * - Item
     - Release die
     - Compact outline
   * - die
     - 224.1 x 114.21 um, 25,594 um2
     - 187.38 x 95.85 um, 17,960 um2
   * - core
     - 219.78 x 109.89 um
     - 183.06 x 91.53 um, 339 rows
   * - port names, edges, order and budgets
     - as listed under Pins and Constraints
     - the same
   * - key pins on the west edge
     - centred on the edge
     - 28.8 to 41.1 um from the south-west corner, below the phase-0 tables
   * - result pins on the east edge
     - centred
     - 45.7 to 50.1 um
   * - AHB, ``irq``, ``hclk`` and ``hresetn`` on the north edge
     - centred
     - 85.3 to 102.2 um
   * - ``scan_in``, ``clk``, ``rst_n``, ``scan_en``, ``scan_out`` on the south edge
     - 0.3, 0.5 and 0.7 of the edge
     - 57.9 to 120.8 um
   * - supply pins
     - 11 ``VDD`` and 11 ``VSS`` straps on M9
     - 10 and 10 on M9, 19.36 um apart
   * - ``clk`` insertion delay at the registers, sign-off's mean at SS (run 012)
     - 212.3 ps
     - 213.6 ps
   * - folders
     - ``build/handoff/base``, ``build/handoff/eco``
     - ``build/handoff/compact/base``, ``build/handoff/compact/eco``

The pins keep their edges and their order along each edge, and only their positions along the edge change, so the exact places are those of the compact LEF. The key and tag pins lie below the phase-0 tables. Most of them drive an input buffer within about 3 um, but on the compact layouts ``lookup_tag[0]`` and ``lookup_tag[10]`` drive long nets, 19.4 and 10.2 fF on the compact base, against at most 5.8 fF on the release die (run 012). The Liberty view gives such a pin's whole net as one pin capacitance, so a chip that drives the pin with a BUFx4 through the view computes a hold slack up to 4.8 ps better than the flat analysis at FF. At ``lookup_tag[0]`` of the compact base the view gives 42.6 ps with a BUFx4 driver where the block's netlist and SPEF give 37.9 ps, and at ``lookup_tag[10]`` 30.1 ps against 28.4 ps. At the other key and tag inputs the view reads up to 0.65 ps below the flat analysis. The worst hold slack that the view run prints without a driver (12.4 ps) equals sign-off's worst at FF, which is an SRAM input of ``p1_table[2]``. These figures come from ``make handoff-hold-gap`` on the hand-off views of run 016, in ``func`` mode. The chip should keep 5 ps of extra hold margin on the compact outline's key and tag inputs, or time them with the block's netlist and SPEF. The chip balances its clock at the parser and the action stage to the insertion delay that the compact Liberty view reports. Static drop and power are the release's figures on the smaller die: the block draws the same power at TT, and its drop stays within its 2% share at sign-off.

A slot with room for the release die may take either outline. The compact views must not be mixed with the release die's, since the layouts differ cell by cell: the SPEF, netlist, GDS, Liberty and the SDC's reference registers all belong to one outline, and the scan chains are stitched by location again, so their order must be read from the compact routed netlist.

Banked memories
---------------

The banked derivative is the 893 MHz block on the release die for a chip whose memories all come from the 7-series compiler. Its bitmap tables and phase-2 and phase-3 tables are built from ``fakeram7_128x64`` banks, so it holds 21 macros where the release holds 13. It is built in both revisions from the same RTL but for the two banked wrappers, with the same ECO patch, and has no metal-only revision. The ports, their edges, order and budgets, the registers, the resets and the behaviour are the release's, so software and the chip's constraints cannot tell it from the 893 MHz block on the release die.

.. list-table::
   :header-rows: 1

   * - Item
     - 893 MHz block
     - Banked derivative
   * - macros
     - 6 ``fakeram7_64x28``, 3 ``fakeram7_256x32``, 2 ``fakeram_256x64``, 2 ``fakeram_256x128``
     - 6 ``fakeram7_64x28``, 3 ``fakeram7_256x32``, 12 ``fakeram7_128x64``
   * - die, pins, supply pins
     - 224.1 x 114.21 um, as listed under Pins, 11 ``VDD`` and 11 ``VSS`` straps on M9
     - the same
   * - ``clk`` insertion delay at the registers, sign-off's mean at SS
     - 212.3 ps (run 012)
     - 212.0 ps (run 015)
   * - power at TT (workload), standard cells, static drop
     - 41.6 mW, 4.36 mW, 1.38%
     - 47.5 mW, 4.77 mW, 1.38% (run 015)
   * - spare islands
     - 37 (4 on ``hclk``)
     - 30 (4 on ``hclk``)
   * - folders
     - ``build/handoff/base``, ``build/handoff/eco``
     - ``build/handoff/banked/base``, ``build/handoff/banked/eco``

``make handoff`` writes the banked views with the others, the same files as listed under Hand-off views, with the banks as empty cells in the GDS as the release's macros are. The chip's memory list takes the twelve banks in place of the four 256-word macros. Each bank is clocked through its own gate inside the block, so the chip sees no bank clock. The chip balances its clock at the parser and the action stage to the insertion delay that the banked Liberty view reports, The banked tree was rebuilt in run 015: sign-off's mean ``clk`` arrival at the registers is now 212.0 ps against the release's 212.3 ps, where release 1.5's banked layout had 241.8 ps. The power in the table counts each bank at the power of its Liberty view, which charges a bank's clock edge as much as a whole 256-word macro, plus the specification's 0.7 mW a bank, so the macro share is an estimate. A chip budget should take the standard cells from the table and the banks from their own views at the enabled shares that the workload gives (54.6% for the depth-0 banks of the phase-2 and phase-3 tables, 13.1% for their depth-1 banks, 41% and 35% for the bitmap banks). The views, netlist, SPEF and scan order belong to the banked layout and must not be mixed with the release die's.
