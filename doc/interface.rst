Bokaro-RFC interface
====================

Bokaro-RFC classifies one packet header per core clock cycle. A lookup gives a 48-bit key and a 16-bit tag at the west edge and receives the lowest-indexed matching rule, with the same tag, six cycles later at the east edge. Rules are inserted and deleted through an AHB-Lite slave on the fabric clock while lookups continue. This document gives what is seen at the ports and registers. The internal organization is in the Bokaro-RFC specification. Every configuration has this interface: the 1 GHz grade, the compact outline and the banked-memory derivative change timing, outline or memories, not ports, registers or behaviour.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 893 MHz
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - south
     - core reset, active low, synchronous to ``clk``
   * - ``lookup_valid``
     - 1
     - in
     - ``clk``
     - west
     - a lookup is presented in this cycle
   * - ``lookup_key``
     - 48
     - in
     - ``clk``
     - west
     - IPv4 destination in bits 47:16, VRF in bits 15:0
   * - ``lookup_tag``
     - 16
     - in
     - ``clk``
     - west
     - returned unchanged with the result
   * - ``result_valid``
     - 1
     - out
     - ``clk``
     - east
     - a result is presented in this cycle
   * - ``result_hit``
     - 1
     - out
     - ``clk``
     - east
     - a rule matched; low whenever ``result_valid`` is low
   * - ``result_rule``
     - 6
     - out
     - ``clk``
     - east
     - index of the matching rule, zero on a miss
   * - ``result_tag``
     - 16
     - out
     - ``clk``
     - east
     - the lookup's tag
   * - ``hclk``
     - 1
     - in
     -
     - north
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - north
     - fabric reset, active low, synchronous to ``hclk``
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - 1 each
     - in
     - ``hclk``
     - north
     - AHB-Lite slave select, write, and ready of the bus
   * - ``ahb_haddr``
     - 12
     - in
     - ``hclk``
     - north
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - north
     - transfer type
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - north
     - transfer size
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - north
     - write data
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - north
     - read data, zero outside the data phase of a read
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 each
     - out
     - ``hclk``
     - north
     - slave ready and response (0 OKAY, 1 ERROR)
   * - ``irq``
     - 1
     - out
     - ``hclk``
     - north
     - level interrupt, high while ``STATUS.DONE`` and ``CTRL.IRQ_EN`` are both set
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - ``clk`` (bits 6:0), ``hclk`` (bit 7)
     - south
     - scan chain inputs and outputs

Every input is sampled at the rising edge of its clock, and every output changes only after a rising edge of its clock. ``scan_en`` must be held at 0 in functional operation.

Lookups
-------

A lookup is presented by holding ``lookup_valid`` high for one ``clk`` cycle with the key and tag. A lookup can be presented in every cycle. There is no back-pressure, and no lookup is ever refused or reordered while ``rst_n`` is high. The result of a lookup presented in cycle n is presented in cycle n+6 (``result_valid`` high for exactly one cycle), whatever the other traffic, so the latency is a constant six cycles.

The key is cut into six 8-bit chunks. Chunk k is ``lookup_key[47-8k -: 8]``, so chunks 0 to 3 are the bytes of the IPv4 destination, most significant first, and chunks 4 and 5 are the VRF. A rule holds a range [low, high] for each chunk. Rule r matches a key when every chunk lies within the rule's range for that chunk. A range whose low bound is above its high bound is empty, and a rule with an empty range matches no key.

.. list-table:: Result fields
   :header-rows: 1

   * - Outcome
     - ``result_hit``
     - ``result_rule``
     - ``result_tag``
   * - at least one present rule matches
     - 1
     - lowest index among the matching rules
     - the lookup's tag
   * - no present rule matches, or the lookup is forced to miss
     - 0
     - 0
     - the lookup's tag
   * - no result in this cycle (``result_valid`` = 0)
     - 0
     - undefined
     - undefined

Rule set seen by a lookup
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lookup sees one rule set whole. A lookup presented before a command is accepted sees the rule set before the command. A lookup presented after a command is accepted and before it starts sees the rule set before it, or, for a ``CLEAR``, the set before or a miss. A lookup presented after ``STATUS.DONE`` has been read as 1 for that command sees the rule set after it. A lookup presented while an insert or delete runs gets exactly the answer of the set before or of the set after, and never a mixture. A lookup presented in the cycle in which a ``CLEAR`` command starts (the first cycle that ``CYCLES`` counts), or in any later cycle up to its last phase-0 write, is forced to miss. The same holds from the first cycle of the initialization that follows a core reset. Afterwards lookups see the empty rule set.

Fabric interface
----------------

``ahb_slave`` is an AHB-Lite slave with zero wait states. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at a rising edge of ``hclk`` (NONSEQ and SEQ are treated alike). IDLE and BUSY transfers get an OKAY response without wait states.

A transfer gets a two-cycle ERROR response (first cycle ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, second cycle ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 1) and has no effect in any of these cases:

* ``ahb_haddr`` is not one of the register addresses below (the full 12 bits are decoded), or ``ahb_haddr[1:0]`` is not zero;
* ``ahb_hsize`` is not 3'b010 (32 bits);
* a write to ``CMD`` while ``STATUS.BUSY`` is 1 or ``STATUS.READY`` is 0.

Every other transfer gets OKAY in its first data-phase cycle. A write takes effect at the rising edge that ends its data phase, so a read in the next transfer returns the written value. Writes to read-only bits are ignored, and reserved bits read as zero. Software writes ``CTRL`` by read-modify-write, so that bits 10:8 keep their value in the revision that defines them (see the integration notes). While ``hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no transfer is taken.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - bit 0 ``IRQ_EN``; bits 10:8 reserved for the allocator reserve, read as zero and written back with the value read; other bits reserved
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - bit 0 ``BUSY`` (RO), bit 1 ``DONE`` (write 1 to clear), bit 2 ``OVERFLOW`` (RO), bit 3 ``ABORTED`` (RO), bit 4 ``READY`` (RO), bit 5 ``REJECTED`` (RO)
   * - 0x008
     - ``CMD``
     - RW
     - 0x0000_0000
     - bits 1:0 ``OP`` (0 insert, 1 delete, 2 clear, 3 read), bits 13:8 ``RULE``; a write starts a command
   * - 0x00C + 4k, k = 0 to 5
     - ``RANGE0`` to ``RANGE5``
     - RW
     - 0x0000_FF00
     - bits 7:0 ``LOW``, bits 15:8 ``HIGH`` of chunk k for an insert
   * - 0x024
     - ``TABLE_ADDR``
     - RW
     - 0x0000_0000
     - bits 3:0 ``MACRO``, bits 15:8 ``WORD`` for a read command
   * - 0x028 + 4i, i = 0 to 3
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RO
     - 0x0000_0000
     - bits 32i+31 to 32i of the word returned by the last read command
   * - 0x038
     - ``CYCLES``
     - RO
     - 0x0000_0000
     - core clock cycles taken by the last command that the core answered

``STATUS.BUSY`` reads 1 while a command request is open or the core is not yet idle after one, including the time after a fabric reset until the core is seen idle. BUSY also reads 1 while READY reads 0. The two pass separate synchronizers, so either can change one ``hclk`` cycle before the other. ``STATUS.READY`` reads 1 once the core is out of reset and initialized. ``OVERFLOW``, ``ABORTED`` and ``REJECTED`` give the outcome of the last answered command and are cleared when a command is accepted; a successful command leaves all three at 0. ``DONE`` is set when a command is answered. A write of 1 to ``DONE`` in the same cycle as an answer leaves it set. ``CMD`` reads back the fields of the last accepted command.

``TABLE_ADDR.MACRO`` selects a macro: 0 to 5 ``p0_table[0]`` to ``p0_table[5]``, 6 to 8 ``p1_table[0]`` to ``p1_table[2]``, 9 ``p2_table``, 10 ``p3_table``, 11 ``bitmap_a``, 12 ``bitmap_b``. For the 64-word macros only ``WORD[5:0]`` is used. Bits above a macro's width read as zero in ``TABLE_DATA``. The word layouts are given in the specification, section Memories.

Commands
~~~~~~~~

A write to ``CMD`` that is accepted copies ``OP``, ``RULE``, ``RANGE0`` to ``RANGE5`` and ``TABLE_ADDR`` into held command fields, so later writes to those registers never change a running command. The core runs one command at a time and answers it with one outcome.

.. list-table::
   :header-rows: 1

   * - ``OP``
     - Command
     - Outcome
   * - 0
     - insert rule ``RULE`` with ``RANGE0`` to ``RANGE5``
     - ``REJECTED`` if the rule is already present, and nothing changes. ``OVERFLOW`` if a table runs out of class IDs, and the rule set stays as before. Otherwise the rule is present afterwards.
   * - 1
     - delete rule ``RULE``
     - ``REJECTED`` if the rule is not present, and nothing changes. ``OVERFLOW`` if a table runs out of class IDs, and the rule set stays as before. Otherwise the rule is absent afterwards.
   * - 2
     - clear
     - every rule is absent afterwards and every table word is zero except the class-0 state; lookups are forced to miss while it runs
   * - 3
     - read word ``TABLE_ADDR.WORD`` of macro ``TABLE_ADDR.MACRO``
     - the word in ``TABLE_DATA0`` to ``TABLE_DATA3``; ``REJECTED`` for macro codes 13 to 15, with ``TABLE_DATA`` unchanged

A rule index is changed by a delete followed by an insert. After ``OVERFLOW`` the rule set is whole but the tables cannot take that change. Software reloads them by ``CLEAR`` and inserts of the rules it wants, in an order of its choice. ``CYCLES`` counts the core cycles from the one in which the command starts to the one in which it ends, both included. A command that the core answers ``ABORTED`` without running gives 0, and one that the fabric answers ``ABORTED`` leaves ``CYCLES`` unchanged. At full load (an idle lookup slot at least once in every three cycles) the longest insert or delete takes at most 40,000 core cycles. A sustained lookup in every cycle stalls a command until idle slots return.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a lookup and an update access one macro in the same cycle
     - the lookup takes the macro, and the update waits for a cycle in which that lookup stage is idle; lookups are never delayed
   * - ``CMD`` written while a command runs or its request is open
     - ERROR response, no effect
   * - ``CMD`` written while ``READY`` reads 0
     - ERROR response, no effect
   * - ``CMD`` written after a fabric reset, before the core is seen idle
     - ERROR response, no effect
   * - a table read requested while a walk runs
     - the read is a command, so it gets an ERROR response; ``TABLE_DATA`` registers can always be read and hold the last read word
   * - ``CTRL``, ``RANGEk`` or ``TABLE_ADDR`` written while a command runs
     - takes effect for the next command only (``CTRL.IRQ_EN`` drives ``irq`` at once)
   * - ``STATUS.DONE`` cleared in the same cycle as an answer
     - ``DONE`` stays set
   * - lookups during ``CLEAR`` or the initialization after a core reset
     - forced to miss until the last phase-0 write, then the empty rule set
   * - core reset while a request is open
     - the fabric answers ``ABORTED`` once it sees ``READY`` low, including a ``CMD`` taken after ``rst_n`` fell and before ``READY`` reads 0, which never runs; a request still open when the initialization ends is answered ``ABORTED`` by the core
   * - fabric reset in the middle of a walk
     - the walk completes and the rule set is the one after it; its outcome is discarded, and ``BUSY`` reads 1 until the core is seen idle
   * - insert at a present rule index, or delete of an absent one
     - ``REJECTED``, no table changes
   * - a table runs out of class IDs
     - ``OVERFLOW`` before any lookup-visible change; the rule set stays as before

Resets
------

Both resets are asserted and released synchronously to their own clocks by the reset controller. ``rst_n`` must be held low for at least 12 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles. A reset of one domain alone leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - After release
   * - ``rst_n`` alone
     - lookups are dropped, and results still in the pipeline are not presented (``result_valid`` = 0); a running walk is abandoned; ``READY`` reads 0 once the fabric sees it
     - a lookup presented in the first cycle after release is taken and forced to miss; the core clears every table, then sets ``READY``
   * - ``hresetn`` alone
     - no transfer is taken, and a transfer whose data phase ends at the first edge that samples ``hresetn`` low has no effect; the fabric registers return to their reset values and the request is withdrawn
     - a transfer in the first cycle after release is taken; a walk in progress finishes, its outcome is discarded, and ``BUSY`` reads 1 until the core is seen idle
   * - both
     - as above
     - the fabric reads ``READY`` = 0 and ``BUSY`` = 1 until the initialization ends

Scan
----

In scan shift (``scan_en`` = 1, both clocks at 100 MHz) chain i shifts from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge of its clock. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``. The chain lengths and orders are given in the integration notes of each layout revision.
