Bokaro-RFC specification
========================

Bokaro-RFC is one per-port slice of a router-class DPU and sits between the header parser and the action stage. It classifies one packet header per core clock cycle by recursive flow classification over six 8-bit chunks of a 48-bit key, and it applies rule inserts and deletes while lookups continue. The block is one flat level, ``rfc_engine``, in ASAP7, with 13 SRAM macros and about 48,000 standard cells, and it runs at 893 MHz (``clk``, 1.119 ns) at the slow corner (SS, 0.63 V, 100 C). What is seen at its ports and registers is given in the Bokaro-RFC interface. This document gives the internal organization, the floorplan and the clocking. A 1 GHz grade of the same RTL and outline is built beside the 893 MHz revisions, as given in Speed grade 1 GHz.

The figures below are derived from the plan, and the run records give the measured ones. The RTL was frozen at commit ``fb3edfe``, and changed once since, at commit ``7fe2a33``, where a failing trace case showed that the lookup presented in the start cycle of a ``CLEAR`` was not forced to miss (design review row 21). The change is one OR gate on the forced-miss flag and leaves the outline as it was. Its netlist gives a core of 219.78 x 109.89 um (24,152 um2) and a die of 224.1 x 114.21 um (25,594 um2), sized for 47% utilization before the clock tree and repairs, which bring it to 49.8% (run 003). A later RTL change needs a reason from a report, a review or a failing test.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contains
   * - ``u_lookup``
     - ``lookup_pipe``
     - ``clk``
     - input registers, phase-0 to phase-3 slot selects, one arbiter per lookup macro, the p1(2) register, result registers, forced-miss flag
   * - ``u_class_match``
     - ``class_match``
     - ``clk``
     - class-match array and allocator, ``CLASS_ROWS`` rows
   * - ``u_update_seq``
     - ``update_seq``
     - ``clk``
     - command execution, the update walk, rule-present register, both bitmap macros
   * - ``u_cmd_sync``
     - ``cmd_sync``
     - ``hclk`` and ``clk``
     - command handshake, held command fields, held result, synchronizers, cycle counter
   * - ``u_ahb_slave``
     - ``ahb_slave``
     - ``hclk``
     - AHB-Lite slave, register file, ``irq``
   * - ``p0_table[0..5]``, ``p1_table[0..2]``
     - ``sram_64x28``, ``sram_256x32``
     - ``clk``
     - generate blocks, each holding a wrapper ``u_sram``
   * - ``p2_table``, ``p3_table``, ``bitmap_a``, ``bitmap_b``
     - ``sram_256x128``, ``sram_256x64``
     - ``clk``
     - wrappers

Every macro sits behind a wrapper named by its geometry, and the macro inside is ``u_macro`` (for example ``p0_table[0].u_sram.u_macro`` and ``p2_table.u_macro``). Synchronizers are ``sync_2ff`` wrappers (two flip-flops without reset, one bit each), and clock gates are ``clock_gate`` wrappers around an ASAP7 ICG cell with the test enable on ``scan_en``. The layout scripts find macros and units by these names.

Lookup pipeline
---------------

A lookup presented in cycle n is captured at the end of that cycle and its result is at the east pins in cycle n+6, every cycle and with no stall. The latency is six cycles. The requirements allow seven, and the seventh is held in reserve for a path that placement shows cannot close. In the table, c(k) is the phase-0 class of chunk k (``lookup_key[47-8k -: 8]``), p1(j) the class from phase-1 table j and p2 the phase-2 class.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - n
     - key, tag and valid at the west pins, captured in the input registers
   * - n+1
     - six phase-0 reads at word chunk k[7:2]
   * - n+2
     - phase-0 words out, slot chunk k[1:0] selected, three phase-1 reads at word {c(2j)[4:0], c(2j+1)[4:2]}
   * - n+3
     - phase-1 words out, slot c(2j+1)[1:0] selected, phase-2 read at word {p1(0)[5:0], p1(1)[5:4]}, p1(2) and p1(1)[3:0] registered at the end of the cycle
   * - n+4
     - phase-2 word out, slot p1(1)[3:0] selected, phase-3 read at word {p2[5:0], p1(2)[5:4]}, p1(2)[3:0] registered once more
   * - n+5
     - phase-3 word out, slot p1(2)[3:0] selected, result registered at the east edge
   * - n+6
     - ``result_valid``, ``result_hit``, ``result_rule`` and ``result_tag`` at the east pins

The register that carries p1(2)[5:4] into cycle n+4 is placed halfway between ``p1_table[2]`` and ``p3_table``, because that route crosses the middle of the block. The tag, the valid bit and the forced-miss flag move with the lookup one register per cycle.

Each of the 11 lookup macros has an arbiter. A lookup stage owns its macro in the cycle in which it reads it, and the stage's valid register is the grant, so no port input reaches an SRAM pin in the cycle it arrives. ``update_seq`` holds a request with its address and data until a cycle in which that stage is idle, and the access is applied in that cycle. Read data is valid in the cycle after a granted read. Lookups are never delayed. The bitmap macros are never read by lookups and ``update_seq`` drives them directly.

A lookup captured while ``update_seq`` raises its forced-miss signal carries a flag that makes its result a miss (``result_hit`` 0, ``result_rule`` 0). The signal is high from the cycle in which a ``CLEAR`` starts until the last phase-0 write, and through the initialization. It is high out of a core reset, so a lookup in the first cycle after ``rst_n`` rises is taken and forced to miss. The lookup presented in the start cycle itself must be forced as well, because it reads phase 2 and phase 3 after the first zero writes can land. It could otherwise join a zeroed phase-2 word with an old phase-3 entry and hit a rule that the key does not match.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Words x bits
     - Content
     - Read by lookups
   * - ``p0_table[0..5]``
     - ``fakeram7_64x28``
     - 64 x 28
     - class of each value of chunk k, four 5-bit IDs per word
     - cycle n+1
   * - ``p1_table[0..2]``
     - ``fakeram7_256x32``
     - 256 x 32
     - class of each pair of chunk classes, four 6-bit IDs per word
     - cycle n+2
   * - ``p2_table``
     - ``fakeram_256x128``
     - 256 x 128
     - class of each pair of phase-1 table 0 and table 1 classes, sixteen per word
     - cycle n+3
   * - ``p3_table``
     - ``fakeram_256x128``
     - 256 x 128
     - hit and rule of each pair of phase-2 and phase-1 table 2 classes, sixteen per word
     - cycle n+4
   * - ``bitmap_a``, ``bitmap_b``
     - ``fakeram_256x64``
     - 256 x 64
     - class bitmaps, live vectors, after-vectors and the phase-0 remap
     - never

The macros have no write mask, so every write is a whole word. Bits not listed in the layouts below are written as zero.

.. list-table:: Word layouts of the lookup macros
   :header-rows: 1

   * - Macro
     - Entry for
     - Word
     - Slot s
     - Bits of slot s
   * - ``p0_table[k]``
     - value v of chunk k
     - v[7:2]
     - v[1:0]
     - 5s+4:5s class ID, bits 27:20 zero
   * - ``p1_table[j]``
     - x = class of chunk 2j, y = class of chunk 2j+1
     - {x[4:0], y[4:2]}
     - y[1:0]
     - 8s+5:8s class ID
   * - ``p2_table``
     - x = phase-1 table 0 class, y = phase-1 table 1 class
     - {x[5:0], y[5:4]}
     - y[3:0]
     - 8s+5:8s class ID
   * - ``p3_table``
     - x = phase-2 class, y = phase-1 table 2 class
     - {x[5:0], y[5:4]}
     - y[3:0]
     - 8s+6 hit and 8s+5:8s rule, zero for a miss

Bit r of a class bitmap is set when rule r covers the class. Class c of a table is held at the table's base word plus c. The split puts the two operands of every pair in different macros (chunks 2j and 2j+1, phase-1 tables 0 and 1, phase 2 and phase-1 table 2), so both are read in one cycle.

.. list-table:: Bitmap macro map
   :header-rows: 1

   * - Words
     - ``bitmap_a``
     - ``bitmap_b``
   * - 0 to 31
     - chunk 0 classes
     - chunk 1 classes
   * - 32 to 63
     - chunk 2 classes
     - chunk 3 classes
   * - 64 to 95
     - chunk 4 classes
     - chunk 5 classes
   * - 96 to 159
     - phase-1 table 0 classes
     - phase-1 table 1 classes
   * - 160 to 223
     - phase-2 classes
     - phase-1 table 2 classes
   * - 224
     - live vectors of chunk 2 (bits 63:32) and chunk 0 (bits 31:0)
     - live vectors of chunk 3 (bits 63:32) and chunk 1 (bits 31:0)
   * - 225
     - live vector of chunk 4 (bits 31:0)
     - live vector of chunk 5 (bits 31:0)
   * - 226
     - live vector of phase-1 table 0
     - live vector of phase-1 table 1
   * - 227
     - live vector of phase 2
     - live vector of phase-1 table 2
   * - 228 to 231
     - after-vectors, laid out as words 224 to 227
     - after-vectors, laid out as words 224 to 227
   * - 232 to 235, 236 to 239, 240 to 243
     - remap of chunks 0, 2 and 4
     - remap of chunks 1, 3 and 5
   * - 244 to 255
     - unused, zero
     - unused, zero

Bit c of a live vector is set when class c is live. The after-vectors hold the classes live after the running walk and are written at the end of each table's candidate step. Each chunk's remap takes four words, and word w of the four holds classes 8w to 8w+7, one byte each (byte i in bits 8i+7:8i for class 8w+i). Bit 7 of a byte is set when the class changes and bits 4:0 give the class its values go to. A class that does not change has a zero byte. The remap words are written at the end of each phase-0 table's candidate step.

The SRAM Liberty views are typical only, with 218 ps from clock to output and 50 ps setup and hold. Sign-off derates them by 10% at every corner, to 240 ps and 55 ps, and every figure in this document that rests on them is an estimate.

Class-match array and allocator
-------------------------------

``class_match`` holds ``CLASS_ROWS`` rows (planned 64, accepted from 40 to 64). The phase-0 tables use rows 0 to 31 only, since their IDs have 5 bits.

.. list-table:: Row and allocator registers
   :header-rows: 1

   * - Register
     - Width
     - Meaning
   * - row bitmap
     - 64 per row
     - the class bitmap
   * - row valid
     - 1 per row
     - the row holds a class
   * - row new
     - 1 per row
     - the row was allocated in this walk
   * - row count
     - 13 per row
     - counted answers (at most 64 x 64 = 4,096, which needs 13 bits)
   * - candidate
     - 64
     - the bitmap compared in this cycle
   * - A
     - 1
     - allocation allowed in this cycle
   * - F
     - 7
     - free rows
   * - first free, second free
     - ``CLASS_ROWS`` each, one-hot
     - the lowest and second-lowest free rows
   * - match
     - ``CLASS_ROWS``
     - the row that answered, for the count and the ID one cycle later

Each cycle one candidate is compared with every valid row. On a match, that row's ID is the answer. With no match and A high, the row in first free is written with the candidate, marked valid and new, and answers. With no match and A low, the walk stops with overflow. The next candidate sees the row written in this cycle. A row is written only when nothing matches, so rows are unique.

The loop closes in one cycle because only the compare and the row write are in it. Each row is written through its own clock gate, and the loop's endpoints are:

* the 64 row clock-gate enables (a row's enable is its load strobe, or no match with A high and first free pointing at it),
* the D input of A, with A(t+1) = alloc(t) ? (F > R+1) : (F > R),
* the D inputs of the two one-hot free-row registers.

F and the reserve R come from registers, so both compares are ready before the cycle starts and the loop keeps only a 2:1 select on them. F in cycle t does not yet count that cycle's allocation, so A(t+1) compares it with R+1 after an allocation and with R otherwise, and an allocation in one cycle is seen by the next. R is 0 in the base revision. On an allocation, first free takes the value of second free and second free takes the third-lowest free row, which is found from the registered valid bits outside the loop. The count update and the ID encoding follow from the match register one cycle later, outside the loop. F, A and both free-row registers are set from the valid rows after the load, before the first candidate.

The candidate bus reaches 128 loads per bit (64 compares and 64 row inputs), so the array is placed as one compact region with the candidate register at its centre. Each row gate drives 66 flip-flops (bitmap, valid and new) within the 60 ps clock-pin slew limit, which takes an ICGx8DC-class gate or a gate with a buffer below it. The loop's cells, about 6,000, are LVT.

Update sequencer
----------------

``update_seq`` runs one command at a time from the held command fields: insert rule r with a range per chunk, delete rule r, clear, or read one word of any of the 13 macros. An insert or delete is a walk, which rebuilds the phase-0 tables 0 to 5, the phase-1 tables 0 to 2 and phase 2 in that order, then writes phase 3, then switches phase 0. The walk's writes to a lookup macro wait in a queue for idle slots, and the candidates stall while the queue is full, so a long burst of lookups only delays a walk.

A 64-bit rule-present register records which rules are present. An insert of a present rule or a delete of an absent one ends at once with REJECTED and writes nothing. Software changes a rule by deleting it first.

For a table being rebuilt, a class is live before when its bit is set in the live vector, live after when its bit is set in the after-vector, and new when its row was allocated in this walk. U is the set of classes of a table that are live before or after.

1. Load. The table's live classes are loaded from its bitmap macro into the array, at row = class ID, valid set, new clear and count zero. Every other row is free.
2. Candidates. For phase-0 table k, the values v = 0 to 255 are sent in order, the class c of each value being read from the table itself one word per four values. The candidate is the bitmap of c with bit r set (insert, low_k <= v <= high_k) or cleared (delete), otherwise unchanged, and every answer counts. The remap marks every class c whose values received an answer other than c, whether that answer is a new class or one already live. For phase-1 table j and for phase 2, with x and y as in the word layouts, x runs over U of the first operand table in ascending order and, for each x, y runs over U of the second in ascending order. The candidate is bitmap(x) AND bitmap(y), and the answer counts only when x and y are both live after.
3. Table writes and write-back. A word of a phase-1 or phase-2 table holds one x and a group of y sharing the word's upper bits. When the last pair of a group has been answered, the word is written whole if x is new or any y of the group is new. Slots whose y is in U take their answers and the others are written as class 0. Every word that holds a new answer is among these, because two classes live before give a class live before. After the last candidate, every new row is written to its bitmap word, the after-vector (rows with a count above zero) to its spare word and, for a phase-0 table, the four remap words.
4. Phase 3. For each x in U of phase 2, ascending, and each group of y in U of phase-1 table 2, the word is computed when x is new or any y of the group is new. A slot whose y is in U takes the lowest set bit of bitmap(x) AND bitmap(y) as its rule with hit set, or a miss when the AND is zero. Other slots are a miss. The word is written whole.
5. Switch. For each phase-0 table, every word that holds a value whose class changes (for an insert, a value in range whose class is marked in the remap, and for a delete, any value whose class is marked) is read and written back through the remap. The phase-0 tables switch one after another, table 0 first. The ordering argument below holds for any order of the switched words.
6. Drain and release. Six cycles after the last phase-0 write, the after-vectors are copied over the live vectors in both bitmap macros, rows with a zero count become free for the next walk, bit r of the rule-present register is set (insert) or cleared (delete), and the command ends with DONE.

Allocation always takes the lowest-numbered free row. A candidate that matches no row while A is low stops the walk with OVERFLOW. Writes already queued are completed, the current table's write-back is not done, the switch is not run, and the live vectors and the rule-present register keep their values. The words already written hold only entries of free IDs, which no lookup reaches, so the rule set is whole and software reloads the tables by ``CLEAR`` and inserts.

``CLEAR`` and the initialization that follows a core reset write every word of every macro to zero, the phase-0 macros last, and then set bit 0 of every live vector (class 0 live with a zero bitmap in every table). Word 224 of each bitmap macro then reads 0x0000_0001_0000_0001 and words 225 to 227 read 1. The rule-present register is cleared and the command ends with DONE. At full load this takes about 1,000 cycles, since the 256 words of each phase-1, phase-2 and phase-3 macro take 768 cycles at one idle slot in three and the 64 words of each phase-0 macro then take 192. Neither is atomic, so lookups are forced to miss until the last phase-0 write, and afterwards they see the empty rule set.

A read command reads word ``TABLE_ADDR.WORD`` of macro ``TABLE_ADDR.MACRO`` (``WORD[5:0]`` for the 64-word macros), through the arbiter for a lookup macro, and returns it zero-extended. Macro codes 13 to 15 end with REJECTED.

Rule set seen by a lookup
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lookup sees the rule set wholly before or wholly after an insert or delete, for these reasons.

* A live class keeps its ID and its bitmap for the whole walk. A new class takes a free ID, and before the switch no phase-0 entry leads to a free ID or to any entry that only a free ID reaches.
* A slot written in steps 3 and 4 holds a pair that involves a new class, which no lookup reaches before the switch, a pair of two classes live before, or a y that is live neither before nor after, which no lookup reaches at all. The two operands of a pair come from different chunks, so every pair of live classes occurs in some key and its AND is a live class. Rows are unique and the entry was correct when the last walk ended, so a slot of two classes live before is rewritten with the value it already held.
* When step 4 ends, every pair of classes that is live before or after has a correct entry in phases 1, 2 and 3. A key whose chunks have switched at different times therefore reads a correct entry at every phase.
* Bitmaps before and after differ only in bit r. For an insert no before class holds bit r, so a mixed pair's AND equals the AND of the before classes, and a key's result changes only when its last affected chunk has switched. For a delete no after class holds bit r, so the result changes when its first affected chunk switches. Either way the lookup gets the answer of one rule set.
* Only phase-0 writes change what a lookup reaches, and each lookup reads each phase-0 table once.
* An ID freed by a walk is reused only after the switch and the six-cycle drain, when no lookup in flight can still hold it.
* Overflow can only stop a walk before the switch.

``CLEAR`` and the initialization are covered by the forced-miss flag instead.

Class capacity
~~~~~~~~~~~~~~

A walk holds the classes before and after the change at once. A table can take a change only while its classes live before, plus the new classes the change creates, fit its IDs. This is 32 for a phase-0 table and ``CLASS_ROWS`` (at most 64) for a phase-1 table and phase 2. Phase 3 holds results only. A change that does not fit ends with OVERFLOW and leaves the rule set as it was.

Update cycle budget
~~~~~~~~~~~~~~~~~~~

At full load every lookup macro has one idle slot in three, and the bitmap macros are always free. A candidate takes one cycle, as do a load and a write-back, because they use the bitmap macros. The candidate counts are bounded by the class capacity, since U holds at most 32 classes of a phase-0 operand and 64 of a phase-1 or phase-2 operand.

The figures below count the sequencer's own steps, where L is the number of classes loaded into the array, N the number of new rows and C the number of candidates of a table.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Cycles
   * - phase 0
     - 6 x (256 candidates + L + N + 25), with L + N at most 32
     - 1,878
   * - phase 1
     - 3 x (C + L + N + 22), with C at most 32 x 32 and L + N at most 64
     - 3,330
   * - phase 2
     - 64 x 64 candidates + 64 + 22
     - 4,182
   * - phase 3
     - 64 x 64 results + 14
     - 4,110
   * - switch
     - 6 x (7 + 64 words x 6 cycles), one phase-0 table at a time
     - 2,346
   * - drain, release and start
     -
     - about 26
   * - total
     -
     - about 15,900, against 40,000

The switch takes one phase-0 table at a time, with a read-ahead of four words, so that only one remap is held in registers. A word costs at most six cycles at full load, a read slot and a write slot of one in three each. Switching all six tables at once would save about 1,950 cycles but would hold six remaps, over 1,100 flip-flops.

Table writes keep pace with the candidates. A phase-1 table has at most 256 words, which need 768 cycles of one slot in three against its 1,024 candidate cycles, and phase 2 and phase 3 have 256 words each against 4,096. Where U is small the candidates are fewer than the writes' slots, so the walk waits on its queue, but a table then takes at most 768 cycles, less than at full size. The phase-0 reads of step 2 need 64 slots in 256 cycles. The workload run measures the figure.

Command schedule
~~~~~~~~~~~~~~~~

This is the schedule that the frozen RTL implements, cycle by cycle, and the reference model follows it. Cycle n is the ``clk`` cycle that follows rising edge n. A lookup presented in cycle n owns the phase-0 macros in cycle n+1, the phase-1 macros in n+2, phase 2 in n+3 and phase 3 in n+4, so a macro is idle in cycle t when no lookup was presented in the cycle that owns it.

The core starts a command in cycle S, the first cycle in which the synchronized request is high, which is two ``clk`` edges after the request flop rises at the ``hclk`` edge that ends the ``CMD`` data phase. The command ends in cycle E, in which the sequencer's end strobe is high, and ``CYCLES`` is E - S + 1. The acknowledge rises at the edge that ends cycle E, and ``STATUS.DONE`` (with ``irq``) rises at the second ``hclk`` edge after the one that first samples it.

The write queue holds four entries in order. The head requests its macros from its registers and each macro is granted in a cycle in which that macro is idle. The head leaves at the end of the cycle in which its last macro is granted, and an entry pushed in cycle t can be granted from cycle t+1. A granted write is applied at the end of its cycle, and a granted read returns its word in the next cycle. At most one entry is pushed per cycle, and every room test uses the entry count at the start of the cycle.

.. list-table:: Commands other than walks
   :header-rows: 1

   * - Command
     - Schedule
     - E
   * - insert of a present rule, delete of an absent one, read of macro 13 to 15
     - ends at once with REJECTED
     - S+1
   * - read of ``bitmap_a`` or ``bitmap_b``
     - three cycles of the bitmap read
     - S+4
   * - read of a lookup macro
     - pushed in S+1, granted in cycle g
     - g+2 (S+4 with no lookups)
   * - ``CLEAR``
     - from S+1, one entry per cycle while the queue holds fewer than four: words 0 to 255 of the five wide macros (one entry for all five), then words 0 to 63 of the six phase-0 macros; z is the first later cycle that starts with an empty queue, and lookups presented in cycles S to z are forced to miss
     - z+5

A walk runs from cycle S+1 through the steps below, table by table, each step starting in the cycle after the last one ends. L is the number of live classes loaded and N the number of new rows of the table.

.. list-table:: Walk steps
   :header-rows: 1

   * - Step
     - Phase-0 table
     - Phase-1 table, phase 2
     - Phase 3
   * - live-vector read
     - 3
     - 3
     - 1
   * - load, one class per cycle and a last empty cycle
     - L+1
     - L+1
     -
   * - operand vectors
     -
     - 4
     - 4
   * - settle
     - 3
     - 3
     - 3
   * - candidates
     - one value per cycle, 0 to 255, while its word is available
     - one pair per cycle, with the stall below
     - one pair per cycle, and one cycle for each group that is not written
   * - flush, until no candidate is in the five-stage answer pipeline
     - 6
     - 6
     - 1 to 6, ending in the first cycle with no candidate in the answer pipeline
   * - new rows written back
     - 2 with none, N+4
     - 2 with none, N+4
     -
   * - after-vector
     - 3 (chunks 0 to 3), 1 (chunks 4 and 5)
     - 1
     -
   * - remap words
     - 4
     -
     -
   * - next table
     - 1
     - 1
     -

A phase-0 table fetches its 64 words in order through the queue from the first cycle of its live-vector read until its last candidate. A word is pushed in a cycle in which fewer than four words are fetched and not yet used and the queue holds fewer than four entries. A word returned in cycle r can be used from cycle r+1, and a word is used up with its fourth value. A pair whose answer completes a written word (the last pair of a group whose x or any y is new) issues only while the queue's entries and the words pending in the answer pipeline are fewer than four, and the word is pushed with that pair's answer, five cycles after the issue. A candidate that finds no free row stops the walk with its answer five cycles after its issue. Candidates go on issuing under the same rules through the cycle of that answer, and their answers are dropped. The walk then waits for the answer pipeline and the queue to empty, and with o the first cycle in which both are empty, E is o+2.

Phase 3 is followed by the switch, chunk 0 first. Each chunk takes six cycles to read its remap and one cycle after its words. A chunk with no changed class, or an insert with an empty range in that chunk, has no words. Otherwise the words from 0 (delete) or low[7:2] (insert) to 63 (delete) or high[7:2] (insert) are fetched under the phase-0 rule from the first cycle after the remap read, except that no word is pushed in the cycle of a switch write. One value is stepped per cycle while its word is available, and at the fourth value of a changed word its write is pushed, which waits while the queue holds four entries. After chunk 5 the drain waits for an empty queue and then counts six cycles with the queue empty. With d the last of them, the release copies the four after-vector words in cycles d+2 to d+13 and E is d+14.

Fabric interface and crossings
------------------------------

``ahb_slave`` is an AHB-Lite slave on ``hclk`` with zero wait states, with the registers and responses given in the Bokaro-RFC interface, sections Fabric interface and Registers. It accepts a ``CMD`` write only while ``READY`` is set and ``BUSY`` is clear, and it then has ``cmd_sync`` copy the command fields (``OP``, ``RULE``, ``RANGE0`` to ``RANGE5``, ``TABLE_ADDR``) into held registers. These registers have no reset.

``cmd_sync`` carries the command by a four-phase handshake. The fabric side raises the request after the fields are held. The core sees the request through a synchronizer, runs the command from the held fields, loads the held result (outcome, cycle count, read data) and raises the acknowledge. The fabric sees the acknowledge through a synchronizer, takes the result and lowers the request, and the core then lowers the acknowledge.

.. list-table:: Signals between the clock domains
   :header-rows: 1

   * - Signal
     - From
     - To
     - Crossing
   * - request
     - ``hclk``
     - ``clk``
     - ``sync_2ff``
   * - acknowledge
     - ``clk``
     - ``hclk``
     - ``sync_2ff``
   * - ready (the core is out of reset and initialized)
     - ``clk``
     - ``hclk``
     - ``sync_2ff``
   * - idle (no command running and the acknowledge low)
     - ``clk``
     - ``hclk``
     - ``sync_2ff``
   * - held command fields
     - ``hclk``
     - ``clk``
     - read directly, unchanged from before the request rises until the acknowledge rises
   * - held result
     - ``clk``
     - ``hclk``
     - read directly, unchanged from the rise of the acknowledge until the request falls

``BUSY`` reads as the request or not idle, and no request starts until idle is seen, so a command is never taken for the answer of another. Every path between the domains is bounded by ``set_max_delay -ignore_clock_latency`` of one core period (1,119 ps), with hold false. A held field therefore settles within one core period of its launch, and the request needs at least that long to pass the second synchronizer stage, so the core never reads a field in transition. The held result settles in the same bound, well inside the two ``hclk`` periods before the fabric sees the acknowledge.

Resets
------

``rst_n`` and ``hresetn`` come from the DPU's reset controller, asserted and released synchronously to their own clocks, and are timed as inputs. They drive the synchronous reset of control and valid registers directly, so the first lookup and the first bus transfer after a release are taken. Data registers, the held command fields, the held result and the synchronizer flip-flops have no reset. The behaviour at the ports is given in the Bokaro-RFC interface, section Resets.

A core reset alone clears the lookup pipeline's valid bits, abandons a running walk and drops lookups while it is low. The initialization starts on release. The fabric sees ready fall and answers an open request with ABORTED, and a request still high when the initialization ends is answered with ABORTED by the core. A fabric reset alone returns the fabric registers to their reset values and lowers the request. The held fields keep their values, so the core runs the command whole or never sees it, a running walk finishes, and the fabric reports busy until it sees idle and discards that command's result.

``rst_n`` must be held low for at least 12 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles. One edge clears every control and valid register, so the lengths are set by the handshake, not by the pipeline. A fabric reset of 4 cycles lets the synchronized idle level show a walk that a request started just before the reset, so no new command can overwrite its fields. A core reset of 12 cycles lets every request that the fabric accepted on a stale ready level reach the core before its initialization can end, so that command is answered aborted once and never runs. Both lengths are the smallest at which the handshake model passes (section Protocol models).

Protocol models
---------------

.. include:: plan_protocol.rst

Clocks
------

``clk`` enters at the middle of the south edge and ``hclk`` at the middle of the north edge. The SRAM clock pins hang on the register tree of ``clk``, with no macro tree of their own. A row gate of the match array sits one level above its flip-flops, so its enable is checked against an earlier clock, and the loop budget below includes this. The port budgets count from the mean clock arrival, so the west input registers and the east result registers must lie close to the mean arrival of ``clk``.

The slew limit of both clock networks is 60 ps. Both modes set it with ``set_max_transition -clock_path``, and it holds at every pin of the trees (buffer inputs and outputs, clock gate inputs and outputs, register and SRAM clock pins) at every corner, so the slow corner binds. The value is the one that sign-off applies to register clock pins at the typical corner, extended to the whole network, so that no buffer or gate hands its loads a slower edge than a register may take and the margin that sign-off sees at TT is kept at SS. It is not set lower because the tree already aims at 45 ps at register pins, which leaves room for routing and for the flip-flops that the ECO adds to frozen leaves, while a tighter limit on the rest of the tree would only add levels and latency.

The tree builder's own options name only the slew at register pins, so the limit is given to it before the tree is built. It then sizes every level for the limit, the leaves of the row gates (about 6 fF of clock input each) included, and its skew bound of 20 ps keeps the row flip-flops balanced with the rest.

Scan
----

Every flip-flop is a scan flip-flop with a synchronous reset or none, since no ASAP7 scan cell has an asynchronous reset. In ``shift`` mode (``scan_en`` = 1) both clocks run at 100 MHz and every clock gate is held open through its test enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flip-flops
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - every core flip-flop, cut into seven chains of equal length by vertical bands from west to east
   * - 7
     - ``hclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - every fabric flip-flop

No chain mixes clocks, and no chain ends on a synchronizer's first stage, so that no port is driven by a flip-flop that can go metastable. The chains are stitched in the layout, and their lengths and orders are given in the integration notes once built.

Timing constraints
------------------

The constraints are written in ps and fF, one set per mode. Inputs are driven by a BUFx4 and outputs carry 4 fF. The derates are 5% early and late on cells and nets, and 10% on the SRAM macros, which have a typical view only: on their delays, and, once the clock trees are built (from the tree stage's repair on and at sign-off), on their setup and hold checks, both made larger.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``clk`` period, uncertainty setup and hold
     - 1,119 ps, 35 ps, 10 ps
     - 10,000 ps, 35 ps, 10 ps
   * - ``hclk`` period, uncertainty setup and hold
     - 2,500 ps, 75 ps, 10 ps
     - 10,000 ps, 75 ps, 10 ps
   * - ``scan_en``
     - case 0
     - case 1
   * - ``lookup_*`` input delay (max, min)
     - 450 ps, 0
     - 450 ps, 0
   * - ``result_*`` output delay (max, min)
     - 560 ps, 0
     - 560 ps, 0
   * - ``ahb_*`` inputs and outputs, ``irq``
     - 1,250 ps each way, min 0
     - 1,250 ps each way, min 0
   * - ``rst_n``, ``hresetn`` input delay
     - 30% of the own clock period (336 ps, 750 ps)
     - 30% (3,000 ps)
   * - ``scan_in``, ``scan_out`` delays
     - 30% of the chain's clock period
     - 50% (5,000 ps)
   * - paths between ``clk`` and ``hclk``
     - max delay 1,119 ps ignoring clock latency, hold false
     - as ``func``

The crossing bounds with their hold false paths and the case analysis on ``scan_en`` are the only exceptions. There is no multicycle path and no false path inside a clock.

Timing budgets
~~~~~~~~~~~~~~

All paths are at the slow corner. A ``clk`` path has 1,084 ps (1,119 ps less 35 ps) and an ``hclk`` path 2,425 ps (2,500 ps less 75 ps). Estimates that include an SRAM read rest on the typical SRAM view.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Limit
     - Margin
   * - match loop: candidate register, compare, row match, any-match, row gate enable, gate setup against its early clock (LVT)
     - about 870 ps (914 ps with the 5% late derate)
     - 1,084 ps
     - 170 ps
   * - the same loop in RVT
     - about 1,140 ps
     - 1,084 ps
     - fails
   * - lookup stage: SRAM clock to output (240 ps), slot select, arbiter, next address, SRAM setup (55 ps)
     - 540 ps, about 700 ps where it crosses the middle
     - 1,084 ps
     - 380 ps or more
   * - p1(2) to the phase-3 address, through the halfway register
     - about 500 ps, then 330 ps
     - 1,084 ps
     - 580 ps or more
   * - key input: 450 ps outside, pin to input register
     - 550 ps
     - 1,084 ps
     - 530 ps
   * - result output: register to pin, 560 ps outside
     - 660 ps
     - 1,084 ps
     - 420 ps
   * - AHB input or output
     - 1,250 ps outside
     - 2,425 ps
     - 1,175 ps for the path inside

Hold at the fast corner needs about five buffers on each SRAM input, because the SRAM view asks for 50 ps of hold (55 ps derated), far more than a fast register and a short wire give. This figure also rests on the typical SRAM view.

Floorplan
---------

The outline is derived from the cell estimate and the macro sizes, and the flow recomputes it from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area
   * - standard cells
     - 48,000 cells at about 0.12 um2, the ASAP7 average for this mix of flip-flops and logic
     - 5,800 um2
   * - ``p0_table`` macros
     - 6 x 14.63 x 6 um
     - 527 um2
   * - ``p1_table`` macros
     - 3 x 8.36 x 42 um
     - 1,053 um2
   * - bitmap macros
     - 2 x 16.72 x 42 um
     - 1,404 um2
   * - ``p2_table``, ``p3_table``
     - 2 x 16.72 x 84 um
     - 2,809 um2
   * - core
     - (5,800 + 5,790) / 0.47, twice as wide as tall
     - 24,660 um2, about 222 x 111 um

Logic flows west to east. Every macro has all its pins on its west edge in R0 on M4, under an M1 to M4 obstruction, so each is oriented with its pins toward the channel whose logic drives its address. Every macro has a 2 um keep-out halo.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Content
   * - west column
     - ``p0_table[0..5]`` stacked from the north edge with 2 um gaps (46 um), ``p1_table[2]`` on the south edge, all MY (pins east)
   * - west channel, 24 um
     - input registers, phase-0 and phase-1 arbiters and selects
   * - phase-1 column
     - ``p1_table[0]`` above ``p1_table[1]``, 6 um apart (90 um), centred, R0 (pins west)
   * - middle
     - ``class_match`` as one compact block, ``update_seq`` south of it between ``bitmap_a`` (MY) and ``bitmap_b`` (R0), which sit on the south edge 24 um apart with their pins facing each other, ``ahb_slave`` and ``cmd_sync`` beside ``update_seq`` east of the array, room for the ECO beside the allocator
   * - east columns
     - ``p2_table`` (MY) and ``p3_table`` (R0), centred, facing one 18 um channel with the phase-2 select and phase-3 arbiter
   * - east strip, 9 um
     - result registers

The lookup path crosses the middle once, from the west channel to the phase-2 address, and the p1(2) register sits on that route.

The fabric side is placed at its loads in the core, not at its pins. The held command fields feed the walk's control logic in the ``clk`` cycle that starts a command, and the crossings that they start are bounded by one core period, while the AHB ports have 1.25 ns outside in a 2.5 ns ``hclk`` period. So the router puts ``ahb_slave`` and ``cmd_sync`` next to the update sequencer and runs the AHB wires from the north pins. In the layouts of runs 004 and 006 their registers lie 65 to 77 um south of the AHB pins, and the held fields 9 to 13 um from the walk's fetch counter, as run 008 traces. Moving them to the north edge would lengthen every crossing path by about that distance.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``lookup_valid``, ``lookup_key``, ``lookup_tag``
     - 65
     - M4
   * - east
     - ``result_valid``, ``result_hit``, ``result_rule``, ``result_tag``
     - 24
     - M4
   * - north, centred
     - ``ahb_*``, ``irq``, ``hclk``, ``hresetn``
     - 89
     - M5
   * - south
     - ``clk``, ``rst_n`` and ``scan_en`` at the middle, ``scan_in`` to the west, ``scan_out`` to the east
     - 19
     - M5

Pins are placed 0.192 um apart in free stretches of the edge clear of the macro halos. M5 and M7 run north to south and M8 is power, so a signal crosses a macro from west to east only on M6. The M6 power straps take about 14% of the tracks, which leaves about 1,200 tracks over the 90 um phase-1 column and about 1,130 over an 84 um east macro. The crossings below are counted from the bus widths of the units and are estimates.

.. list-table:: M6 crossings
   :header-rows: 1

   * - Macro column
     - Signals that cross
     - Count
     - Tracks
   * - phase-1 column
     - update buses of the nine west macros (request, grant, address, write and read data), phase-2 address and the signals that travel with the lookup
     - about 650
     - about 1,200
   * - ``p2_table``
     - update buses of ``p2_table`` and ``p3_table``, phase-2 address and the lookup's tag and select bits
     - about 570
     - about 1,130
   * - ``p3_table``
     - result, tag and valid to the east strip
     - 24
     - about 1,130

Routing of signals stays on M1 to M7. The global-route congestion run over the macros checks these counts.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Role
   * - M1, M2
     - rails along the rows, 0.54 um pitch
   * - M5, M6
     - straps at 5.4 um pitch, and the M5 straps that cross a macro meet its M4 supply stripes
   * - M7
     - straps at 21.6 um that join M6 to the mesh
   * - M8, M9
     - mesh at 21.6 um pitch, 1.6 um straps
   * - M9
     - the mesh straps are the block's ``VDD`` and ``VSS`` pins

The specification's macro figures are 13.8 mW in all (6 x 0.6 mW for the 64x28, 3 x 1.0 mW for the 256x32, 2 x 1.4 mW for the 256x64 and 2 x 2.2 mW for the 256x128), and the limits hold them. The standard-cell power comes from the activity of the workload run. Sign-off counts each macro at the power of its Liberty view and adds the specification's figure for its size on top. The SRAM views give every size the same clock energy (1.345 pJ on each edge) and leakage (128.9 uW), about 2.55 mW a macro at 893 MHz and 33.2 mW for the 13, so the macro group reads 47.0 mW of run 004's 54.8 mW at TT. The static drop is solved at that total. Both figures therefore count the macros at about 3.4 times the specification's figures, and both are estimates. Static IR drop stays within 2% of the supply on each rail, ``VDD`` and ``VSS``. The block is one flat level, so the whole 2% is its own.

Cell estimate and threshold voltages
------------------------------------

The first estimate took the requirements' figure of about 48,000 cells and split it by the rule that half lies in the match array. Counted from the RTL after synthesis, the block is about two thirds of that. The array's compare needs about one cell per bitmap bit, because ASAP7's XNOR and AOI cells take two or three bits each, and its counts and free-row logic are small beside the 4,096 bitmap flip-flops. The lookup side is much smaller than the other half of the estimate assumed, since the tables are in SRAM and each stage keeps only a select and its registers. The update sequencer holds most of the rest, in the remap, the write queue and the walk's class vectors.

.. list-table:: Cells by unit (``make cell-units`` on the synthesized and final netlists of run 004)
   :header-rows: 1

   * - Part
     - First estimate
     - Synthesized
     - Final
   * - class-match array (``class_match``)
     - about 24,000
     - 17,640
     - 16,992
   * - update sequencer (``update_seq``)
     - about 24,000, with the next two rows
     - 10,408
     - 10,501
   * - fabric side (``ahb_slave``, ``cmd_sync``)
     -
     - 2,455
     - 2,511
   * - lookup pipeline (``lookup_pipe``)
     -
     - 668
     - 664
   * - added in layout (hold, repair, clock and port buffers)
     - about 3,800 hold buffers
     - 0
     - 6,015
   * - total, 13 SRAM macros apart
     - about 51,800
     - 31,180
     - 36,684

Registers, clock gates and macros keep their names through synthesis and layout, so they carry their unit. A combinational cell is counted with the unit of most of the cells it drives, or else of its drivers, so the split between neighbouring units is approximate and the totals are exact. The loop cone within the array is about 6,000 cells, in LVT.

SLVT cells stay at or below 35% of all cells (the DPU's leakage budget). None is planned. SLVT is used only where placed timing fails after LVT sizing, and the share is counted on the final netlist.

ECO provisions
--------------

The base revision leaves ``CTRL`` bits 10:8 reserved, read as zero, and R is 0. Software writes ``CTRL`` by read-modify-write in both revisions, writing bits 10:8 back with the value read, so that a driver written for the base revision keeps the ECO revision's reserve. Reading ``CTRL[10:8]`` after a fabric reset tells the revisions apart (0 in the base, 4 in the ECO revision).

The ECO revision adds the allocator reserve, a 3-bit ``CTRL.RESERVE`` field in bits 10:8 that resets to 4, so ``CTRL`` resets to 0x0000_0400. The field is copied into the held command fields with the other fields, at the clock edge that ends the data phase of the ``CMD`` write. Every ``CTRL`` write whose data phase ends before that edge applies to the command, and none after it, so a ``CTRL`` write during a walk cannot change it. A fabric reset alone returns ``CTRL.RESERVE`` to 4 and leaves the held copy, so a running walk keeps its reserve.

The allocation term takes R from the held field for an insert and 0 for every other command. The compares F > R and F > R+1 are formed on 7 bits, so R+1 reaches 8 without wrapping, and they stay on registers, so the loop keeps its 2:1 select. After a table's load, A is set from the free rows and R in the same way. Phase 3 allocates nothing, and ``CLEAR``, the initialization and read commands never use the allocator.

With the reserve, the class capacity of the base revision applies to deletes only. An insert fits a table while its classes live before plus the new classes the insert creates are at most the table's IDs less R (32 - R for a phase-0 table, ``CLASS_ROWS`` - R for a phase-1 table and phase 2), because a walk holds the classes before and after at once. An insert that would take one of the last R free IDs ends with ``OVERFLOW`` and leaves the rule set whole, exactly like a capacity overflow, and ``STATUS`` does not tell the two apart. Software then either leaves the rule out or repeats the insert with a lower ``RESERVE``, without a ``CLEAR``. A reload by ``CLEAR`` and inserts needs ``RESERVE`` low enough for the whole rule set, and software restores it afterwards.

The change adds three ``CTRL`` flip-flops, three held-field flip-flops, the insert select and the two compares, about 70 cells. The ECO of run 005 added 61 cells, six of them flip-flops, removed 26 that the change left without loads, resized 5 and moved 3. It is a script on the routed base database, within 200 cells added or resized and 600 moved, with the SRAMs, pins and clock tree frozen. The new flip-flops are all on ``hclk``, join existing ``hclk`` clock leaves and chain 7. The RTL, reference model, bench and document changes are a patch applied to a copy, so the base revision's files and scripts stay as they are and make rebuilds its database. The reference model takes the reserve, and the base revision's trace cases run on the ECO revision with ``RESERVE`` written to 0 first, which also shows that a reserve of 0 gives the base revision's behaviour. The ECO revision has its own sign-off configuration with the same limits, a frozen table against the base database and its own disturbance goals. Both revisions ship.

Speed grade 1 GHz
-----------------

The 1 GHz grade is the same block with ``clk`` at 1,000 ps in ``func``, built in both revisions: the base function, and the ECO revision made by the same patch and ECO stage on the grade base's final database. The RTL, outline, ports, pin sides, pin order and macro places are those of the 893 MHz revisions, which are built and signed off beside it unchanged. ``make`` selects the grade with ``GRADE=1g``, which names its constraints by mode, its design description (written from the base one by ``scripts/grade_design.py``), its flow settings and its build folders, and the sign-off configurations ``rfc_engine_1g`` and ``rfc_engine_1g_eco``.

.. list-table::
   :header-rows: 1

   * - Item
     - 893 MHz
     - 1 GHz
   * - ``clk`` period in ``func``
     - 1,119 ps
     - 1,000 ps
   * - bound on paths between ``clk`` and ``hclk``, both modes
     - 1,119 ps
     - 1,000 ps
   * - ``rst_n`` input delay, 30% of the period
     - 336 ps
     - 300 ps
   * - scan ports in ``func``, 30% of the chain's period
     - 336 ps on ``clk`` chains
     - 300 ps on ``clk`` chains
   * - macro power, the limits' figures
     - 13.8 mW
     - 15.4 mW
   * - M7 and M8 straps of the grid (pitch setting, fitted pitch)
     - 10.8 um (10.48 and 10.08 um)
     - 7.2 um (6.96 and 6.72 um)
   * - hold repair margin in layout
     - 15 ps
     - 20 ps
   * - setup repair margin of the ECO stage
     - 10 ps
     - 40 ps

The trace cases carry their clocks, so the grade's trace runs read their own cases (``NAME_1g``), written by the same model with ``clk`` at 1,000 ps from 500 ps. The case ``dense_1g`` ends with three inserts that overflow in phase 0 under lookups, which the 893 MHz cases do not have.

Budgets
~~~~~~~

Run 004's worst setup paths at SS set the grade's budgets. A path keeps its slack less 119 ps, since the uncertainty, derates, clock latency, port budgets and SRAM access time do not scale with the period. The crossing bound falls by the same 119 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 004 (893 MHz)
     - 1 GHz budget
   * - class-match loop
     - +188.0 ps
     - +69 ps
   * - update walk, phase-3 result
     - +150.6 ps
     - +32 ps
   * - SRAM read chain
     - +252.3 ps
     - +133 ps
   * - SRAM inputs
     - +252.9 ps
     - +134 ps
   * - key input
     - +237.2 ps
     - +118 ps
   * - result output
     - +261.2 ps
     - +142 ps
   * - ``hclk`` to ``clk`` crossings, against the bound
     - +371.1 ps
     - +252 ps

Hold at FF does not depend on the period. The grade's first layout, with the release's hold margin of 15 ps, ended at +11.2 ps at FF on an AHB address input, so the grade repairs hold to 20 ps. The clock trees keep the 60 ps slew limit at every pin.

Static IR drop
~~~~~~~~~~~~~~

Static drop scales with power, and the macros draw most of it. Run 004 dropped 12.8 mV (1.83%) at the phase-0 tables on the west edge. At 1 GHz on the same grid that becomes about 14.3 mV (2.05%), over the 2% limit (14.0 mV).

``make ir-estimate`` solves the grid of the placed design at TT with the router's static analysis, before routing. On the 893 MHz placement it reads 9.13 mV at the same macro, 0.71 of sign-off's figure, and that ratio turns the estimates below into expected sign-off figures.

.. list-table::
   :header-rows: 1

   * - Grid, on the grade's placement
     - Estimate
     - Expected at sign-off
   * - release grid
     - 10.05 mV
     - 14.1 mV (2.01%)
   * - M5 straps widened from 0.216 to 0.312 um
     - 9.47 mV
     - 13.3 mV (1.90%)
   * - M7 and M8 straps at 7.2 um
     - 7.77 mV
     - 10.9 mV (1.56%)

Most of the drop lies between the mesh and the tables' M4 stripes. Denser M7 and M8 straps shorten the path from the M9 pins to the M6 straps over the whole block, at the cost of M7 tracks, which carry little signal (under 9% of the tracks over any macro). The wider M5 straps gain less and take M5 tracks from the pins and the clock wires, so the grade keeps the release's M5 and M6, and M6 stays free for the signals that cross the macros.

Room for the ECO at the allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's reserve compares start from registers, but the select between them hangs on the allocation signal, which the loop drives. On the grade's placement the patch, placed with every other cell locked, takes the allocation term's setup slack from about +110 ps to about -95 ps, since the new select loads the loop's any-match node. The grade's base leaves the placement room beside the allocator that the 893 MHz floorplan reserves, and the ECO stage repairs its own paths with a 40 ps margin, which sizes the drivers of that node along with the new cells. With the release's 10 ps margin the repaired allocator path left the row gate enables, which share the node, at +14.7 ps. The run record gives the figures of each step.

Compact outline
---------------

The compact outline is the 893 MHz block on a die of at most 18,000 um2, the slot that the DPU's next floorplan gives each slice, with the same 2:1 shape and the same edges toward the parser, the action stage and the fabric. It is built in both revisions: the base function, and the ECO revision made by the same patch and ECO stage on the compact base's final database. The RTL, the ECO patch, the design description, the trace cases and the 893 MHz mode files are the release's, unchanged. ``make`` selects the outline with ``OUTLINE=compact``, which sources ``flow/outline_compact.tcl`` after the release settings and names the build folders and the sign-off configurations ``rfc_engine_compact`` and ``rfc_engine_compact_eco``. The released configurations build from the same settings as before.

Outline
~~~~~~~

The outline is stated in rows of 0.27 um. 339 rows give a core of 183.06 x 91.53 um (3,390 sites) and, with the release's 2.16 um margins, a die of 187.38 x 95.85 um, 17,960 um2. 340 rows would give 18,063 um2. The release's rule that the phase-0 stack ends within a row of the north edge allows only row counts of 7 modulo 8, which would mean 335 rows (17,553 um2), so it is replaced. The stack hangs from the highest 2.16 um grid line that keeps it inside the core (84.24 um), its top lies 1.29 um below the core's edge, inside its own halo, and no row is lost.

.. list-table:: Area of the compact outline (floorplan and final layout of run 008)
   :header-rows: 1

   * - Item
     - Area
     - Share
   * - core, 339 rows
     - 16,756 um2
     -
   * - standard cells with the scan twins of the flip-flops, at the floorplan
     - 5,451 um2
     -
   * - macros
     - 5,794 um2
     -
   * - halos, 2 um, clipped to the core and counted once
     - 2,164 um2
     -
   * - room outside the macros and halos
     - 8,798 um2
     -
   * - utilization (cells, taps and macros over the core), floorplan
     -
     - 67.1%
   * - utilization, placed
     -
     - 68.8%
   * - utilization, final (planned at most 73%)
     -
     - 72.3%
   * - cells' share of the room, floorplan and final
     -
     - 62.0% and 71.8%
   * - the middle's own density, final
     - 4,777 um2 of cells in 6,358 um2
     - 75.1%

The release's cells fill about 34% of the same room. The middle is the region between the halos of the bitmap column and ``p2_table``, less ``p1_table[2]`` and its halo. It holds the class-match array, the update sequencer and the fabric side, and it is the densest part of the block. The plan's figures before placement were 67.6% and 70%. Placement, the tree, the hold buffers of a 20 ps margin and the repair added 5.2 points, against 2.3 on the release die, so the end figure is set at 73% and the project's target check holds the final layout to it.

Macro arrangement
~~~~~~~~~~~~~~~~~

The release's columns and channels take 107.4 um of the width, which leaves the array and the sequencer about 5,000 um2 for 5,650 um2 of cells. So the arrangement is redesigned from the data flow. The columns are packed against each other where no pins face, two back-to-back macros share one 4 um gap (their halos), the channels are sized from their own cells and crossing tracks, and every macro stands on the 2.16 um grid from the south edge of the core with its pins toward the logic that drives its address.

.. list-table::
   :header-rows: 1

   * - Region, west to east (x from the core's west edge)
     - Content
     - Reason
   * - west column, 0 um
     - ``p0_table[0..5]`` (MY, pins east) from 84.24 um down at 8.64 um pitch
     - the key pins need 12.5 um of the west edge clear of halos, and the stack alone leaves 39 um below it. The release's worst drop is at ``p0_table[0]``, so the pitch stays.
   * - west channel, 10 um between macros
     - input registers, phase-0 selects, phase-1 arbiters, hold buffers on the phase-0 and phase-1 inputs, and the room under the phase-0 stack
     - the lookup logic here is about 120 um2 and its hold buffers about as much. Each macro's pins need M4 access and M5 and M7 tracks down the channel, about 180 vertical tracks in 10 um.
   * - phase-1 column, 24.62 um
     - ``p1_table[1]`` on the south edge and ``p1_table[0]`` at 47.52 um (R0, pins west)
     - their addresses come from the phase-0 selects in the west channel
   * - bitmap column, 36.99 um
     - ``bitmap_b`` on the south edge and ``bitmap_a`` at 47.52 um (MY, pins east), back to back with the phase-1 column
     - the bitmaps load the array's rows and form its candidates, so they face the array across no channel, and the middle stays one rectangle
   * - middle, 55.71 to 131.11 um between halos (to 118.74 um beside ``p1_table[2]``)
     - ``class_match``, ``update_seq``, ``ahb_slave`` and ``cmd_sync``
     - placed by the router from the netlist, array to the west next to the bitmaps, the sequencer and the fabric side to the east next to the tables they write
   * - ``p1_table[2]``, 120.74 um
     - on the south edge (R0, pins west), back to back with ``p2_table``
     - its address crosses the middle once, like the phase-2 address, and its word reaches the phase-3 address across ``p2_table`` alone
   * - east columns, 133.11 and 161.84 um
     - ``p2_table`` (MY) and ``p3_table`` (R0) on the south edge, facing one 12 um channel with the phase-2 select and phase-3 arbiter
     - the channel holds the selects, the sequencer's write registers for both tables and the hold buffers of 280 inputs
   * - east strip, 4.5 um
     - result registers
     - 2.5 um of rows beside the halo, and the result pins clear of it

A first arrangement put ``p1_table[2]`` back to back with ``p1_table[1]`` and the bitmap column back to back with ``p2_table``. The array then spilled west of the phase-1 column, its nets crowded the west pin faces of ``p1_table[1]``, and the allocator's free-row logic kept 54 ps of setup slack at global routing, against 96 ps with the arrangement above. Run 008 gives both.

Part of the array still takes the room under the phase-0 stack, since the middle alone does not hold it at the placement density. Its rows there reach the middle over the phase-1 and bitmap columns on M6.

.. list-table:: M6 crossings of the compact outline (global routing of run 008)
   :header-rows: 1

   * - Macro
     - Nets across on M6
     - Tracks used
   * - ``p1_table[0]``, ``p1_table[1]``
     - 132, 262
     - 23%, 45%
   * - ``bitmap_a``, ``bitmap_b``
     - 130, 252
     - 22%, 43%
   * - ``p1_table[2]``
     - 190
     - 33%
   * - ``p2_table``, ``p3_table``
     - 276, 29
     - 24%, 3%

Pins
~~~~

The pins keep their ports, edges and order, 0.192 um apart in free stretches of the shorter edges clear of the halos. The key pins slide south of the phase-0 stack, to 28.8 to 41.1 um of the west edge. The result pins stand at the middle of the east edge (45.7 to 50.1 um), the AHB pins at 85.3 to 102.2 um of the north edge, over the middle, and the scan pins and ``clk``, ``rst_n`` and ``scan_en`` on the south edge at 57.9 to 120.8 um, clear of the macro columns.

Fabric side
~~~~~~~~~~~

``ahb_slave`` and ``cmd_sync`` sit beside the update sequencer, not at the north edge. The held command fields feed the walk's control logic in the same ``clk`` cycle and are bounded by one core period, while the AHB ports have 1.25 ns outside in a 2.5 ns ``hclk`` period, so the router places the fabric side at its core loads and runs the AHB wires from the north pins. In the release's layouts the fabric side's registers are 65 to 77 um south of the AHB pins, next to the sequencer, and the held fields are 9 to 13 um from the walk's fetch counter. The compact layout gives the same arrangement (run 008).

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The period, uncertainty and port budgets are the release's, so every path group keeps its 893 MHz budget, and the compact layout is judged against run 004's worst paths by group. Rows of the array that sit under the phase-0 stack share their row gate with rows in the middle, and the gate's clock then reaches them over the phase-1 and bitmap columns, where no buffer can stand. Built to the constraints' 60 ps, such a net reached 60.7 ps at a leaf buffer's input at sign-off. The compact tree is therefore built to 50 ps and keeps the 60 ps limit at every pin with about 10 ps to spare, at the cost of about 50 ps more ``clk`` latency. Hold is repaired to 20 ps, since detailed routing round the denser placement took about 7 ps more from it than on the release die.

Room for the ECO
~~~~~~~~~~~~~~~~

The ECO adds about 60 cells at the allocator, about 15 um2 or 1,000 sites. ``make eco-room`` counts the free sites, fill included, within 8 um of the allocation term and the free-row count on the final layout. The compact base of run 008 leaves 6,257 sites there (91 um2, 36% of the rows), against 7,164 (45%) on the release die.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

Power is the release's, now on 30% less area. The compact grid takes the 1 GHz grade's M7 and M8 straps at a 7.2 um pitch setting (6.96 and 6.88 um fitted), with M5, M6 and the M9 pins as in the release. ``make ir-estimate`` on the compact placement reads 8.41 mV on ``VSS`` and 7.48 mV on ``VDD`` at ``p0_table[0]``, which the ratio of run 004 (0.71) turns into about 11.8 mV (1.7%) at sign-off, within the 2% limit (14.0 mV).

Spare cells
-----------

Every base layout carries islands of unloaded cells, so that a logic change found after the masks are made is wired onto cells already in the base layers and changes only metal and via masks. The islands are the same in both revisions of a build, and the metal-only revision of the 893 MHz block is wired onto them (see Metal-only revision).

.. list-table:: Island kit, R threshold
   :header-rows: 1

   * - Cell
     - Count
     - Role in a change
   * - ``SDFHx1``
     - 1
     - a new register, on its clock's tree and scan chain
   * - ``INVx1``, ``BUFx2``
     - 2, 1
     - polarity, a delay or a stronger driver
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - decodes and enables
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - terms into an existing net
   * - ``AO22x1``, ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a select or a set and clear term
   * - ``XOR2x1``
     - 1
     - a compare or a toggle
   * - ``TIELOx1``
     - 1
     - holds the island's inputs low

An island is 15 cells, 1.633 um2, in two rows of 3.08 um (the flip-flop, the XOR, the AO22, the AOI21 and the tie below, the rest above). The cells are the smallest that the flow allows. Synthesis and the flow bar the ``xp`` and ``x1p`` sizes, so a change cannot be copied gate for gate from a synthesis of the changed RTL, and it is mapped onto the kit by function. The R threshold is the one that the flow uses for most cells, which keeps leakage low.

The tie cell drives the flip-flop's D input and every gate input of its own island. The flip-flop's SE is on ``scan_en`` and its SI on the chain of its clock, stitched by location with the other flip-flops, so that the chains keep their length in shift and the flip-flop is tested like any other. The gate outputs are left open. The flip-flop takes the clock of the register nearest its island, which is ``hclk`` beside the fabric side and ``clk`` elsewhere, as an ordinary sink of the tree, so that a change uses it without touching the tree.

Islands are placed by the spares stage, after global placement and before the clock tree. It reads every register's place and clock from the database and the free stretches of the rows (taps, macros and their 2 um halos are left clear), and takes places on a grid of 1.08 um along pairs of rows starting on even rows. The coverage rule sets the density:

* every register of ``ahb_slave``, ``cmd_sync``, the update sequencer and the allocator (first and second free, the allocation term and the free count) has a whole island within 15 um,
* every other register has one within 30 um,
* at least four islands with ``hclk`` flip-flops lie within 15 um of a register of ``ahb_slave``.

The distance runs from a register's centre to the nearest point of an island's outline. Places are chosen greedily, the place that reaches the most registers not yet reached first, for the control registers and then for the rest. The islands therefore gather where late changes fall (the register map and interrupt of the fabric side, the command handshake, the update sequencer's control and the allocator) and are sparse over the match array and the lookup pipe. Registers move by several um when the placer settles round new islands and later in legalization and repair, so the first round of places is chosen for reaches 3 um shorter, the placer then runs again, and a second round adds islands for any register that is no longer within 2 um less than its reach. The project's check (``make check-spares``) holds every final layout to the rule at the full reaches.

Island cells are fixed from the stage on. The gates, the tie cells and the tie nets are dont-touch once the supplies are connected, so that no repair, buffer removal or sweep removes, moves or resizes them and the tie's fanout is not buffered. The flip-flops are not dont-touch, because the tree builder connects their clock pins and the chains are stitched through them. Every later stage reports that each island keeps its 15 cells, masters and places, and stops if one does not. The functional ECO's patch script and stage leave ``spare_`` cells out of their endpoints, their net matching, their sweep of dead cells and their choice of chain-7 neighbours.

.. list-table:: Islands by build (final layouts of run 012)
   :header-rows: 1

   * - Build
     - Core
     - Islands (``hclk``)
     - Island cells
     - Share of the core
     - Utilization, final
   * - 893 MHz, release die
     - 24,152 um2
     - 37 (4)
     - 555, 60.4 um2
     - 0.25 points
     - 48.5%
   * - 1 GHz, release die
     - 24,152 um2
     - 31 (4)
     - 465, 50.6 um2
     - 0.21 points
     - 49.8%
   * - compact outline
     - 16,756 um2
     - 31 (4)
     - 465, 50.6 um2
     - 0.30 points
     - 71.0% (plan 73%)

Each island flip-flop adds a register to its chain. Chains 0 to 6 and chain 7 lengths are given in the integration notes for each build.

Metal-only revision
-------------------

The metal-only revision is the 893 MHz base revision with one late change, wired onto spare cells of the base layout so that only metal and via masks change. The change raises ``irq`` for failed commands only (``STATUS.FAILED`` in bit 6, ``CTRL.IRQ_FAIL`` in bit 1, and the select in front of the ``irq`` buffer). Its RTL, model, bench, cases and interface text come from the patch in ``eco_metal/``, which ``make`` applies to a copy as it does the ECO revision's. The change lies wholly in the ``hclk`` domain and adds two flip-flops.

``make eco-metal`` starts from the base revision's final database (``build/rfc_engine/final``) and writes ``build/rfc_engine_metal``:

1. The change is written as gates of the kit. Each input is a function of the base design's registers and ports, found among the database's nets by its values under 4,096 random patterns, as the functional ECO pairs nets, or the output of another gate of the change, or one of the two new registers. The five changed endpoints (the D inputs of ``FAILED`` and ``IRQ_FAIL``, ``irq``, ``HRDATA[1]`` and ``HRDATA[6]``) are compared with the patched RTL's own synthesis under the same patterns before anything is changed.
2. The islands nearest the fabric registers are taken, two with ``hclk`` flip-flops and as many more as the gates need of each kind, so that few tie nets change. Each gate takes the free cell of its kind nearest the nets that it joins. The stage's report says which spare does what and how far it lies from its nets. The used cells leave their tie and lose dont-touch, and the three port buffers take the new functions.
3. The changed nets lose their wires. A second session reads the edited DEF, turns every other net into special wiring with its shapes as they are, and routes the changed nets alone, so that the router can neither move a neighbour nor touch a clock trunk.
4. The changed nets' wiring is put back into the edited DEF, which is then compared with the base revision's: components, pins and special nets must be the same text, no clock net's wiring may differ, and every net whose entry differs is counted.

No cell is added, removed, moved or resized, and no fill changes. The sign-off configuration holds ports, pins, pin order, outline, the clock tree, the base layers and M8 and M9 to the base revision's final layout, sets a goal of at most 40 nets routed again, and judges equivalence against the patched RTL's synthesis. The change needs more gates than the dozen first estimated, because the kit has no three-input gates and the register flip-flops give only an inverted output, and every gate's output and every net that it reads count toward the 40. Run 011 gives the cells used, the nets and the masks that change.

Power
-----

Power is judged at TT in ``func`` with the activity of the bench's ``workload`` run (273,527 lookups and 64 commands in 455.7 us, lookups in 67% of the core cycles). The specification's limits hold each build to two figures at that run: the total, and the standard cells alone (clock tree, registers and logic).

.. list-table:: Power targets (mW)
   :header-rows: 1

   * - Build
     - Total, run 010
     - Total, at most
     - Standard cells, run 010
     - Standard cells, at most
   * - 893 MHz, release die (base, ECO, metal-only)
     - 55.1
     - 47.0
     - 8.05
     - 6.8
   * - 1 GHz, release die (base, ECO)
     - 61.1
     - 52.0
     - 8.69
     - 7.4
   * - 893 MHz, compact outline (base, ECO)
     - 54.5
     - 46.5
     - 7.44
     - 6.4

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The tables below are sign-off's instance power of run 010's 893 MHz base, grouped by ``scripts/power_report.py``. The macro group holds the macros' Liberty power (33.2 mW) and the specification's figures (13.8 mW, fixed). Standard-cell leakage is under 0.1 mW, so a threshold swap gains nothing, and the recovery is in clock activity.

.. list-table:: Run 010, 893 MHz base, by sign-off group
   :header-rows: 1

   * - Group
     - mW
   * - macros
     - 47.02
   * - clock (tree buffers and row gates)
     - 3.09
   * - sequential (8,275 flip-flops)
     - 4.28
   * - combinational
     - 0.68
   * - standard cells
     - 8.06
   * - total
     - 55.08

.. list-table:: Run 010, 893 MHz base, standard cells by unit (mW)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Power
   * - clock tree, 799 buffers
     - 
     - 3.03
   * - update sequencer
     - 2,030
     - 2.20
   * - class-match array and allocator (with 64 row gates)
     - 5,405
     - 1.42
   * - lookup pipeline
     - 194
     - 0.28
   * - ``cmd_sync``
     - 324
     - 0.28
   * - ``ahb_slave``
     - 289
     - 0.14
   * - logic outside registers
     - 
     - 0.68

A flip-flop clocked in every core cycle draws about 1.08 uW at TT whatever its data does, almost all of it in the clock pin, and one on ``hclk`` about 0.46 uW. The 4,096 row flip-flops of the match array already sit behind row gates, which open in 0.2% of the cycles. Nearly all of the remaining 3,900 core flip-flops are clocked in every cycle, and most of them change in under 1% of the cycles.

Memories in the workload
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM view charges 1.345 pJ on each clock edge, whatever the chip enable, and 128.9 uW of leakage. In run 010 every macro was clocked in every core cycle. Its chip enable was high in the share of cycles below, which is the share in which a gated macro is still clocked.

.. list-table:: Run 010, 893 MHz base, macro clock and chip enable in the workload run
   :header-rows: 1

   * - Macros
     - Clocked
     - Chip enable high
     - Liberty power each (mW)
     - Saving with a gate, each (mW)
   * - ``p0_table[0..5]``
     - 100%
     - 68.3%
     - 2.55
     - 0.77
   * - ``p1_table[0..2]``
     - 100%
     - 67.7%
     - 2.55
     - 0.78
   * - ``p2_table``, ``p3_table``
     - 100%
     - 67.8%
     - 2.60
     - 0.78
   * - ``bitmap_a``, ``bitmap_b``
     - 100%
     - 76.5%
     - 2.54
     - 0.57

A lookup macro is enabled by the lookups (67% of the cycles) and by the walk's reads and writes of the table being rebuilt. A bitmap macro is read on every candidate of phases 1 to 3 and so is enabled in 76.5% of the cycles. Gating the 13 clocks saves about 9.6 mW at 893 MHz (8.5 mW on the lookup macros and 1.1 mW on the bitmaps) and about 10.7 mW at 1 GHz. That saving rests on SRAM views that charge every clock edge the same energy. A memory compiler's views charge a deselected cycle less, so on real memories the saving would be smaller, and the standard-cell target is therefore held on its own.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper has a ``clock_gate`` (``u_cg``) in front of the macro's clock pin. Its enable is the wrapper's chip enable, the signal that also drives the macro's ``ce_in``, and its test enable is ``scan_en``. The chip enables come from registers, so the enable reaches the gate one gate delay ahead of where it reached the macro, which had over 200 ps to spare (SRAM inputs, run 010).

A macro that is not clocked keeps its output. The simulation model of a cycle without chip enable drives an unknown output, but behind the gate that cycle never reaches the model, so neither the bench nor the four-state run can catch a read of a stale word. The RTL therefore reads every macro output only in the cycle after its read, and the table below lists every consumer.

.. list-table:: Macro outputs, their consumers and the cycle of each read (the read is the cycle with chip enable high)
   :header-rows: 1

   * - Output
     - Consumer
     - Reads in
     - Taken only when
   * - ``p0_table[k]``
     - phase-1 lookup address and ``s3_slot``
     - the cycle after the read (n+2)
     - ``s2_valid``
   * - ``p1_table[j]``
     - phase-2 lookup address, ``s4_p2_slot``, ``s4_p3_row``, ``s4_p3_slot``
     - the cycle after the read (n+3)
     - ``s3_valid``
   * - ``p2_table``
     - phase-3 lookup address
     - the cycle after the read (n+4)
     - ``s4_valid``
   * - ``p3_table``
     - ``result_hit``, ``result_rule``
     - the cycle after the read (n+5)
     - ``s5_valid``
   * - every lookup macro
     - the update queue's read data, into ``cmd_data`` (a read command) and the walk's ``fetch_word``
     - the cycle after the grant
     - the macro's bit of ``read_macro`` (the grant, registered) and ``read_valid``
   * - ``bitmap_a``, ``bitmap_b``
     - ``cmd_data`` (a bitmap read command), ``bitmap_wdata`` (a release), the walk's ``vec_x``, ``vec_y``, ``vec_y_all``, ``after_x``, ``after_y``, ``new_x``, ``new_y``, ``p3_and``, ``remap_class``, ``remap_changed``, the switch step's branch, and ``cand_bitmap`` of the class-match array
     - the cycle after the read, which is two cycles after the walk's or the sequencer's request
     - the state and step that follow the request (``tag_valid[2]`` for a candidate)

Four registers load a macro output in every cycle: ``cand_bitmap``, ``p3_and``, ``bitmap_wdata`` and ``result_hit``. A held word that one of them takes outside its read's cycle is dropped by its qualifier (``cand_valid``, ``tag_valid[5]``, the write enable and ``s5_valid``), so it reaches no port and no later state. This list comes from reading the RTL. It is not a proof, and no simulation can show a stale read behind the gate.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Registers that keep their value in most cycles are grouped behind a ``clock_gate`` by their load enable and lose their hold multiplexers. Each gate is named ``u_cg_`` with its group, sits beside its registers and has its test enable on ``scan_en``, so in ``shift`` every gate is open and the chains are unchanged. A group with a synchronous reset is enabled by its load or its reset, so that a reset reaches it, as the row gates are opened by their clear. A group has at least eight registers. A smaller one keeps its multiplexer, since the gate would cost about as much as it saves.

The gate's clock pin is one gate delay earlier than its registers' clock pins, and the gate's enable must settle before that pin rises, so an enable needs about 40 ps more than the same signal had at a multiplexer. Three kinds of register stay ungated for that reason. The input registers ``s1_key`` and ``s1_tag`` could only be enabled by ``lookup_valid`` straight from the west pin. The free-row registers are endpoints of the class-match loop. Any group whose enable comes from a path within 40 ps of its build's floor (run 010's worst ``func`` setup at SS: +77.9 ps at 893 MHz, +75.4 ps at 1 GHz, +96.9 ps compact) stays ungated in every build, since the RTL is shared. A lookup stage's data group is enabled by the valid bit of the stage before it, the condition that loads the stage's own valid register. ``CTRL`` stays ungated.

The update queue's entries take their enable from the push and pop terms, whose cone (from ``u_update_seq.u_walk.table_index`` through the walk's request logic to ``u_update_seq.u_queue.used``, 21 cells with two buffers of 19 and 28 loads) was run 010's worst path at +77.9 ps. That cone is restructured in the RTL first, and the entries are gated only with room for the gate.

The groups below were chosen from run 010's instance power and its worst setup at each group's registers. The saving estimate is the group's power times the share of cycles without its enable, less about 1 uW for the gate, taking an update or fabric group's enable high in 5% of the cycles (several times its measured output changes) and a lookup stage's in 67%. The run records give the measured shares.

.. list-table:: Register groups chosen from run 010 (893 MHz figures)
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Clock
     - Enable
     - Reset term
     - Estimated saving (mW)
   * - ``u_cg_remap_class``
     - ``u_walk.remap_class``
     - 160
     - ``clk``
     - remap entry load
     - none
     - 0.16
   * - ``u_cg_remap_changed``
     - ``u_walk.remap_changed``
     - 32
     - ``clk``
     - remap entry load
     - none
     - 0.03
   * - ``u_cg_word_buf``
     - ``u_walk.word_buf``
     - 128
     - ``clk``
     - word buffer load
     - none
     - 0.13
   * - one gate a vector
     - ``u_walk.new_x``, ``new_y``, ``after_x``, ``after_y``, ``vec_y_all``
     - 320
     - ``clk``
     - each vector's load
     - none
     - 0.32
   * - ``u_cg_p3_and``
     - ``u_walk.p3_and``
     - 64
     - ``clk``
     - phase-3 candidate step
     - none
     - 0.07
   * - ``u_cg_cmd_data``
     - ``u_update_seq.cmd_data``
     - 128
     - ``clk``
     - command taken
     - none
     - 0.13
   * - ``u_cg_bitmap_wdata``
     - ``u_update_seq.bitmap_wdata``
     - 128
     - ``clk``
     - bitmap write data load
     - none
     - 0.13
   * - ``u_cg_present``
     - ``u_update_seq.present``
     - 64
     - ``clk``
     - presence load
     - none
     - 0.06
   * - ``u_cg_held_data``
     - ``u_cmd_sync.held_data``
     - 128
     - ``clk``
     - read data held for the fabric
     - none
     - 0.13
   * - one gate a field
     - ``u_cmd_sync.held_cycles``, ``count``
     - 64
     - ``clk``
     - each field's load
     - none
     - 0.07
   * - ``u_cg_cmd``
     - ``u_cmd_sync.cmd_high``, ``cmd_low``
     - 96
     - ``hclk``
     - command capture
     - none
     - 0.04
   * - ``u_cg_table_data``
     - ``u_ahb_slave.table_data``
     - 128
     - ``hclk``
     - ``TABLE_DATA`` write or a table read's return
     - ``hresetn``
     - 0.06
   * - ``u_cg_range``
     - ``u_ahb_slave.range_low``, ``range_high``
     - 96
     - ``hclk``
     - ``RANGE`` write
     - ``hresetn``
     - 0.04
   * - ``u_cg_cycles``
     - ``u_ahb_slave.cycles``
     - 32
     - ``hclk``
     - ``CYCLES`` load
     - ``hresetn``
     - 0.01
   * - one gate a stage
     - lookup data registers of stages 2 to 5 and the result, groups of 8 bits or more
     - about 120
     - ``clk``
     - valid bit of the stage before
     - none
     - 0.04

The groups above save about 1.4 mW at 893 MHz. Three more are gated only where the condition holds, for about 1.7 mW more.

.. list-table:: Register groups gated on a condition
   :header-rows: 1

   * - Registers
     - Bits
     - Estimated saving (mW)
     - Gated if
   * - ``u_walk.fetch_word``, ``vec_x``, ``vec_y``
     - 208
     - 0.20
     - the enable, not the data, sets their worst setup (+90 to +97 ps at 893 MHz and 1 GHz in run 010)
   * - ``u_queue.entry_data``, ``entry_addr``, ``entry_macros``, ``entry_write``
     - 592
     - 0.60
     - the used-flag cone leaves room for the gate
   * - ``u_class_match.g_count[*].count``, 64 counts of 13 bits
     - 832
     - 0.85
     - each count's enable comes from registers and not from the loop's match and allocate terms

The RTL carries the groups below, 101 gates in all beside the 13 memory gates and the 64 row gates. Three of the conditional groups came out differently. ``fetch_word``, ``vec_x`` and ``vec_y`` stay ungated, since their enables are as late as their data. The queue entries are gated, because after the cone was restructured ``push`` drives only the used count, the entry gates and the walk, and their enable settles about 59 ps ahead of ``used`` in the synthesized netlist. The counts are gated, because each count's enable is a registered clear or a registered hit. ``hit``, ``p3_and``, the walk's tags and ``bitmap_wdata`` were loaded in every cycle, so each is enabled by the condition under which it is read. The low byte of ``cmd_sync``'s count stays ungated, since it counts in nearly every cycle of a command. Groups of fewer than eight registers (``done``, ``overflow``, ``aborted``, ``rejected``, ``phase_index``, ``req``) keep their multiplexers, and ``tag1`` stays ungated because its only enable, ``issue``, is late.

.. list-table:: Register clock gates in the RTL
   :header-rows: 1

   * - Gates
     - Registers
     - Bits
     - Enable
     - Reset term
   * - ``u_lookup.u_cg_s2`` to ``u_cg_s5``, ``u_cg_result``
     - data registers of stages 2 to 5 and the result: slots, tags, miss flags, ``result_rule``, ``result_tag``
     - 29, 23, 27, 21, 22
     - ``s1_valid`` to ``s5_valid``, the stage before's valid bit
     - none
   * - ``u_cmd_sync.u_cg_command`` (``hclk``)
     - ``cmd_op``, ``cmd_rule``, ``cmd_low``, ``cmd_high``, ``cmd_macro``, ``cmd_word``
     - 116
     - ``cmd_accept``
     - none
   * - ``u_cmd_sync.u_cg_count_high``
     - ``count_high``, the upper three bytes of the cycle count
     - 24
     - ``cmd_start`` or a carry out of the low byte while running
     - none (``cmd_start`` loads zero)
   * - ``u_cmd_sync.u_cg_held_cycles``
     - ``held_cycles``, ``held_outcome``
     - 34
     - the command's end or an abort
     - none
   * - ``u_cmd_sync.u_cg_held_data``
     - ``held_data``
     - 128
     - the command's end
     - none
   * - ``u_ahb_slave.u_cg_command``
     - ``cmd_op``, ``cmd_rule``
     - 8
     - ``cmd_accept``
     - ``hresetn``
   * - ``u_ahb_slave.g_range[k].u_cg_range``
     - ``RANGEk``, low and high bytes
     - 6 x 16
     - write to ``RANGEk``
     - ``hresetn``
   * - ``u_ahb_slave.u_cg_table_address``
     - ``table_macro``, ``table_word``
     - 12
     - write to ``TABLE_ADDR``
     - ``hresetn``
   * - ``u_ahb_slave.u_cg_table_data``
     - ``table_data``
     - 128
     - an answer of a read that is ``DONE``
     - ``hresetn``
   * - ``u_ahb_slave.u_cg_cycles``
     - ``cycles``
     - 32
     - an answer from the core
     - ``hresetn``
   * - ``u_queue.g_entry[i].u_cg_entry``
     - entry i: write flag, address, data, and its macro bits for entries 1 to 3
     - 137 and 3 x 148
     - ``pop``, or ``push`` into entry i
     - reset, for the macro bits
   * - ``u_walk.u_cg_remap``
     - ``remap_class``, ``remap_changed``
     - 192
     - the live step of a phase-0 table, a remap answer, or the switch's remap steps 2 to 5
     - none (the clear is a load)
   * - ``u_walk.u_cg_word_buf``
     - ``word_buf``
     - 128
     - an answer outside phase 0
     - none
   * - ``u_walk.u_cg_operands``
     - ``after_x``, ``after_y``, ``new_x``, ``new_y``
     - 256
     - operand step 3
     - none
   * - ``u_walk.u_cg_vec_y_all``
     - ``vec_y_all``
     - 64
     - operand steps 2 and 3
     - none
   * - ``u_walk.u_cg_p3_and``
     - ``p3_and``
     - 64
     - the phase-3 table, where alone it is read
     - none
   * - ``u_walk.g_tag[i].u_cg_tag``
     - tags 2 to 5 of the candidate pipeline
     - 18, 15, 15, 15
     - ``tag_valid[i-1]``
     - none
   * - ``u_update_seq.u_cg_cmd_data``
     - ``cmd_data``
     - 128
     - a table or bitmap read's return
     - none
   * - ``u_update_seq.u_cg_present``
     - ``present``
     - 64
     - the live-set step or the end of a release
     - none (cleared by a load)
   * - ``u_update_seq.g_bitmap_wdata[k].u_cg_bitmap_wdata``
     - bitmap write data of each bitmap macro
     - 2 x 64
     - that macro's write
     - none
   * - ``u_class_match.g_count[i].u_cg_count``
     - reference count i
     - 64 x 13
     - ``clear``, or a counted hit on row i (both registered)
     - ``clear``
   * - ``u_class_match.u_cg_hit``
     - ``hit``
     - 64
     - ``match_mode``, the condition that loads ``hit_valid``
     - none

With the memory gates the totals come to about 44 mW at 893 MHz, 49 mW at 1 GHz and 43 mW compact, and the register gates take the standard cells to about 6.4, 6.9 and 5.8 mW before any change in the clock tree, against targets of 6.8, 7.4 and 6.4 mW.

Run 012 measured the gated layouts at the same workload. The register gates saved more than estimated, because the counts and the queue entries were gated and the free-running tree lost about 3,260 sinks to 101 gates, with 147 buffers and 1.0 mW less clock power at 893 MHz.

.. list-table:: Power at the workload run, run 012 (mW)
   :header-rows: 1

   * - Build
     - Total
     - At most
     - Standard cells
     - At most
   * - 893 MHz, release die (base and ECO; metal-only in run 013)
     - 41.62
     - 47.0
     - 4.36
     - 6.8
   * - 1 GHz, release die (base and ECO)
     - 46.86
     - 52.0
     - 5.37
     - 7.4
   * - 893 MHz, compact outline (base and ECO)
     - 41.37
     - 46.5
     - 4.11
     - 6.4

Clock tree with gates
~~~~~~~~~~~~~~~~~~~~~

The tree builder balances through every gate, as it does through the row gates, with the 60 ps slew limit at every tree pin. Each gate's enable is timed for setup and hold against the gate's own clock pin in both modes, with no exception. A spare island's flip-flop joins a free-running leaf of its clock, never one behind a functional gate, since a late change computes its hold term in island gates, and the spares stage checks it. The functional ECO's ``CTRL.RESERVE`` flip-flops join the leaf that ``CTRL`` gives in the patched RTL, which is a free-running ``hclk`` leaf because ``CTRL`` stays ungated.


Banked memories
---------------

The banked derivative is the 893 MHz block on the release die for a chip whose memories all come from the 7-series compiler of the kit (``fakeram7_``). That family has no 256-word macro at 64 or 128 bits. Its 64-bit macro is ``fakeram7_128x64``. The 256-bit macros (``fakeram7_64x256``, ``fakeram7_256x256``) would hold two table words in one macro word, which needs a write mask that the macros lack, or leave half their bits unused, and ``fakeram7_2048x39`` is taller than the core. The bitmap tables and the phase-2 and phase-3 tables are therefore built from ``fakeram7_128x64`` banks behind the wrappers' own ports, and the block has 21 macros where the release has 13.

The derivative is built in both revisions: ``rfc_engine_banked`` (base function, with spare islands) and ``rfc_engine_banked_eco`` (the functional ECO made by the same patch and ECO stage on the banked base's final database). No metal-only revision is built. ``make`` selects it with ``MEMORIES=banked``. The shared RTL, the model, the testbench, the trace cases, the constraints and the interface are the release's, unchanged. The ports, their sides and pin order, the budgets and the entry points of ``clk`` and ``hclk`` do not change, and the interface document holds for the derivative as it stands.

.. list-table:: Memory sets
   :header-rows: 1

   * - Tables
     - Release
     - Banked derivative
   * - ``p0_table[0..5]``
     - 6 ``fakeram7_64x28``
     - 6 ``fakeram7_64x28``
   * - ``p1_table[0..2]``
     - 3 ``fakeram7_256x32``
     - 3 ``fakeram7_256x32``
   * - ``bitmap_a``, ``bitmap_b``
     - 2 ``fakeram_256x64``
     - 4 ``fakeram7_128x64``, two banks each
   * - ``p2_table``, ``p3_table``
     - 2 ``fakeram_256x128``
     - 8 ``fakeram7_128x64``, four banks each
   * - macro area
     - 5,794 um2
     - 5,914 um2

A memory-set file for each set (``flow/memories_release.mk``, ``flow/memories_banked.mk``) gives the macro masters and their counts, the design description, the simulation models, the macro script and the set's own settings. Synthesis, every layout stage, the floorplan, scan, four-state and clock-slew checks, the GDS merge, the path and power reports and the hand-off views take the set from it. The banked design description (``design_banked.json``) is written by ``scripts/banked_design.py`` from the release's: the two banked wrappers in ``rtl/banked/`` replace the release's ``sram_256x64`` and ``sram_256x128``, and the bank's simulation model replaces the two release models. ``make check-cases`` compares it with a fresh write. The ECO patches the release's description, and the ECO stage writes the banked description again from the patched copy, so the ECO revision's synthesis, bench and equivalence judge the banked patched RTL.

Banks
~~~~~

Address bit 0 picks the depth, so depth d holds the table's words whose bit 0 is d, at bank address ``addr[7:1]``. On ``p3_table`` that bit is bit 0 of the register ``s4_p3_row``, where bit 7 would come from the phase-2 read. A 256x128 table has two banks at each depth, one for word bits 63:0 and one for bits 127:64.

.. list-table:: Banks of a table
   :header-rows: 1

   * - Wrapper
     - Bank
     - Words
     - Bits
     - Gate
   * - ``sram_256x64``
     - ``u_bank_d0``, ``u_bank_d1``
     - even, odd
     - 63:0
     - ``u_cg_d0``, ``u_cg_d1``
   * - ``sram_256x128``
     - ``u_bank_d0_low``, ``u_bank_d1_low``
     - even, odd
     - 63:0
     - ``u_cg_d0_low``, ``u_cg_d1_low``
   * - ``sram_256x128``
     - ``u_bank_d0_high``, ``u_bank_d1_high``
     - even, odd
     - 127:64
     - ``u_cg_d0_high``, ``u_cg_d1_high``

Each bank has its own strong ``clock_gate``. Its enable is the bank's chip enable, the wrapper's chip enable with the depth match, which also drives the bank's ``ce_in``, and its test enable is ``scan_en``. A read or write therefore clocks one bank of a bitmap table and the two banks of one depth of a phase-2 or phase-3 table. The address, the write enable and the write data reach every bank of the table, so each address bit has a fanout of two (four on a 256x128 table) and each write data bit a fanout of two.

The read data is the chosen depth's. The select register ``depth_select``, on the wrapper's own clock, takes address bit 0 in every cycle with the chip enable high and holds it otherwise. The wrapper's output therefore holds through gated cycles as the release's does, and a read in cycle n gives its word in cycle n+1 and every later cycle up to the next access. A write gives the old word at its address in the next cycle, as the macro reads before it writes. Every consumer in the table of macro outputs under Memory clock gates still reads its word in the cycle after the read, so that list does not change. Each table gains one 2:1 multiplexer level on every read bit, 384 bits in all, and one select register.

Timing
~~~~~~

The paths through the banked tables gain the bank multiplexer and the wire to the farther bank:

- the phase-2 read through the phase-2 select to the phase-3 address and the phase-3 banks' inputs,
- the phase-3 read to ``result_hit`` and ``result_rule``,
- the walk's bitmap reads into its word, vector and remap registers and the array's candidate bitmap, and
- every table's read into the update queue's read data (``cmd_data``, ``fetch_word``).

A bank gate's enable is a new endpoint. On ``p3_table`` and the bitmap tables the depth bit comes from a register or from the update queue's request, as the chip enable does. On ``p2_table`` it is p1(1)[4], bit 4 of the phase-1 table 1 class, out of the ``p1_table[1]`` read and the phase-1 select through the phase-2 address multiplexer. That path must settle before the gate's own clock pin, about one tree stage ahead of the bank's, with the gate's setup of about 75 to 95 ps at SS against the macro's 55 ps. The path report names the ``p2_table`` bank-gate enables and the select registers' inputs as groups of their own. The derivative keeps the 893 MHz block's margins: worst ``func`` setup at SS at least +77.9 ps, hold at FF positive, the class-match loop at least +150 ps on the base revision and at least +122.6 ps on the ECO revision, and 60 ps of slew at every clock-tree pin, the bank gates included.

Macro arrangement
~~~~~~~~~~~~~~~~~

A bank is 16.72 x 21.6 um, exactly ten 2.16 um grid steps tall. It carries its 137 signal pins along 21.4 um of its west edge in R0 (read data from the south end at 0.144 um pitch, then write data, then address, write enable, chip enable and clock at the north end), twice the pin density of the release's 256-word macros. Every read and write bus of a table reaches all of its banks, so the bank faces and the channels in front of them set the congestion. The arrangement follows the data flow:

- The phase-0 and phase-1 columns stand as released.
- A table's banks stand together in one column, since the pins are on one edge and a second column of banks would face away from the logic. Their pins face the logic that drives their address, and the table's multiplexer stands in the channel in front of them.
- Within a column the banks stand in depth order (depth 0 and 1 of the low half, then of the high half), one grid step apart, all in the column's orientation, so the two read pins of each multiplexer lie 23.76 um apart.
- The bitmap banks face the update sequencer from both sides, on the south edge of the middle.
- The phase-2 banks (pins east) face the phase-3 banks (pins west) across one channel, which holds the phase-2 select, the phase-3 arbiter, both tables' multiplexers and the sequencer's write registers for both tables.
- The phase-3 read data reaches the result registers in the east strip over the phase-3 column on M6.

.. list-table:: Macro places of the banked base (lower-left corner from the core's lower-left corner, um)
   :header-rows: 1

   * - Macros
     - x
     - y
     - Orientation
   * - ``p0_table[0..5]``, ``p1_table[0..2]``
     - as released
     - as released
     - as released
   * - ``bitmap_a``: ``u_bank_d0``, ``u_bank_d1``
     - 74.41
     - 0, 23.76
     - MY (pins east)
   * - ``bitmap_b``: ``u_bank_d0``, ``u_bank_d1``
     - 115.13
     - 0, 23.76
     - R0 (pins west)
   * - ``p2_table``: ``u_bank_d0_low``, ``u_bank_d1_low``, ``u_bank_d0_high``, ``u_bank_d1_high``
     - 159.30
     - 6.48, 30.24, 54.0, 77.76
     - MY (pins east)
   * - ``p3_table``: ``u_bank_d0_low``, ``u_bank_d1_low``, ``u_bank_d0_high``, ``u_bank_d1_high``
     - 194.02
     - 6.48, 30.24, 54.0, 77.76
     - R0 (pins west)

Two rules of the bank's view fix the column. A bank is 450 M4 tracks tall with its first and last pins 0.06 um from its edges, so a bank mirrored about the x axis (MX or R180) puts every pin 0.036 um off the M4 tracks, and detailed routing finds no access to any of them. Every bank therefore keeps R0 (pins west) or MY (pins east). Two abutting banks leave no legal M4 access to the lowest read pin of the upper one, next to the lower bank's edge (eight spacing faults in the first routed trial, one at each abutment), so the banks of a column stand one 2.16 um grid step apart, inside their overlapping halos. A phase-2 or phase-3 column is then 92.88 um tall against the release macro's 84 um, and a bitmap column 45.36 um against 42 um.

The channels keep the release's widths, which global routing confirms: 24 um between the bitmap columns, 18 um between the phase-2 and phase-3 columns and a 9 um east strip. The halos and gaps of the four banked columns cover about 390 um2 more than the release's halos, and the macros 120 um2 more. Utilization is 46.1% at the floorplan and 50% at the end, and the die stays the release's (25,594 um2).

The columns stand where the release's macros stood, so the crossings are the release's. M6 has a 0.064 um pitch, and its power straps leave 302 tracks over each bank. The global routing of the banked base (run 014) counts 211 nets across the phase-2 column on M6, where the release's macro had 264, with the most (114, 40% of the tracks) over ``u_bank_d1_low``, and 15 across the phase-3 column. The bitmap banks face the sequencer and are crossed by the array's rows, 64 nets over ``bitmap_a`` and 100 over ``bitmap_b`` (46 and 140 over the release's macros). The straps over a bank are those of the release: three M5 straps cross each bank's width and meet its 28 pairs of M4 supply stripes, and an M6 strap pair lies every 5.4 um, four over each bank. Global routing leaves no overflow, and the tightest area (98% of what detailed routing can fill) lies in the update sequencer just north of the bitmap columns' gap, as in the release (99%).

Power
~~~~~

The kit's views charge each bank's clock edge the same 1.345 pJ and 128.9 uW of leakage as a whole 256-word macro. A compiler's bank of half the words would cost less, so the banks cost power here that real banks would not. A phase-2 or phase-3 access clocks two banks where the release clocked one macro, and eight more macros leak.

.. list-table:: Power estimate from release 1.4's 893 MHz base (run 012, 41.6 mW at TT)
   :header-rows: 1

   * - Item
     - Change (mW)
   * - phase-2 and phase-3 banks: twice the clocked edges of the release's two macros, and six more leaking
     - about +4.0
   * - bitmap banks: two more leaking, the same clocked edges
     - about +0.3
   * - the specification's figures: 0.7 mW a bank, so 5.6 mW for the phase-2 and phase-3 tables against 4.4 and 2.8 for the bitmaps as before
     - +1.2
   * - bank multiplexers, select registers and eight more gates
     - about +0.2
   * - total
     - about 47 mW

The limits hold the derivative to 50.0 mW and its standard cells to 6.8 mW, the 893 MHz block's. The bank figures are estimates from views with no bank-level energy. Sign-off reads 48.19 mW, 42.78 mW of it in the macros and 5.42 mW in the standard cells (run 014). The depths are not used alike. Address bit 0 of ``p2_table`` and ``p3_table`` is bit 4 of a phase-1 class, which is low for the small class numbers of most rule sets, so in the workload run their depth-0 banks are enabled in 54.6% of the cycles and their depth-1 banks in 13.1%. The bitmap banks are enabled in 41% and 35%. Every access still clocks the same number of banks, so the split changes the power little.

Static drop
~~~~~~~~~~~

The grid is the release's. The banks' current now lies on the east side of the die with the phase-2 and phase-3 columns, where the release's worst point was at ``p0_table[0]`` in the west. ``make ir-estimate`` on the banked placement reads 7.53 mV on ``VDD`` (at an update-queue gate near the phase-2 column) and 7.15 mV on ``VSS`` (at ``p0_table[0]``), about 1.1% of the supply, which the release's ratio of 0.71 turns into about 10.6 mV. Sign-off reads 9.67 mV (1.38%) on ``VDD`` at ``p0_table[1]`` and 9.27 mV on ``VSS`` at ``p0_table[0]``, so the worst point stays in the west, and both rails are within the 2% limit (run 014).

Clock tree
~~~~~~~~~~

The tree stage takes every SRAM and its gate off the clock before the tree builder runs and hangs them on branches of their own after its report, so the builder's count is the register tree: the root tree of ``clk``, the subtree under each of the 64 row gates and the subtrees under the register gates. ``make tree-nets`` splits that count by clock net from the tree stage's layout and stops unless the split adds up to the builder's own count.

.. list-table:: Tree builder's ``clk`` buffers by clock net (release 1.5 layouts, run 015)
   :header-rows: 1

   * - Clock net
     - 893 MHz base
     - Banked base, release 1.5
   * - root tree: buffers, levels
     - 163, 6
     - 326, 9
   * - 64 row-gate subtrees: buffers, levels
     - 281, 1
     - 631, 2 or 3
   * - 90 register-gate subtrees: buffers, levels
     - 105, 2
     - 170, 3
   * - all
     - 549
     - 1,127

On the 893 MHz base each row gate drives four or five leaf buffers of about 15 flip-flops each. On the release 1.5 banked base the builder's own leaf clusters held about 9 flip-flops, a row needed about 7.6 leaves, and 49 row gates got a second or third level. The root then padded the free-running registers with two levels of delay buffers (117 buffers about 1.4 um from their drivers) to balance the deeper rows, and the register-gate subtrees grew a level. The whole tree went from 6 to 9 levels and the mean latency rose by about 30 ps. The rows themselves are only about 12% wider on the banked placement, no row gate has flip-flops on both sides of the phase-1 and bitmap columns (``make count-row-gates``), and the same builder makes 957 to 997 buffers on the 893 MHz base's own placement when its leaf clusters are bounded to 60 to 80 um. The count follows the shape that the builder picks for the row subtrees, one level or two and three, more than the arrangement.

The banked base bounds the leaf clusters to 70 um (``clock_cluster_diameter`` in its settings file). Its rows then take one level under every row gate (262 buffers) and the root needs no padding: the builder makes 541 ``clk`` buffers (182 root, 262 row, 97 register) and 53 ``hclk`` buffers. The builder's skew bound (20 ps) and slew aim (45 ps) are unchanged. The bound is a choice between the builder's two shapes, not a setting that holds at any placement: on the release 1.5 banked placement, bounds of 40 to 55 um and 65 or 80 um gave 1,005 to 1,132 buffers and 60 um gave 506. Any new banked placement has to be counted again with ``make tree-nets``.

Command crossing
~~~~~~~~~~~~~~~~

The crossing from the held command fields into the walk's phase flag (``cmd_op`` to ``table_phase3``) is about 20 cells deep in both builds. On the 893 MHz base its cells stay SLVT from placement to the end and it keeps +431 ps. On the release 1.5 banked base the repair after the tree and at global routing left it in RVT and LVT x1 cells at +124.8 ps, since it kept more than the common 60 ps margin and no other path held those cells fast. The ECO's reserve compare adds loads to the same command fields and took it to +70 ps. The banked base therefore repairs the ``hclk`` to ``clk`` crossing to a margin of its own, 160 ps at the repair's estimate (``crossing_margin``): the crossing's bound is tightened by 100 ps for the repair alone and restored after it. The ECO stage then repairs only what the patch breaks.

ECO allocation cone
~~~~~~~~~~~~~~~~~~~

In the patched RTL the allocation term's next value is ``clear ? A : (taken ? B : C)``, where ``taken`` comes late from the any-match tree and A, B and C from registers. The banked patched synthesis mapped the reserve compare with ``taken`` six cells ahead of the allocation term. The banked ECO stage rebuilds that cone with the select last: the compare tree (the gates that are functions of the row registers and the candidate bitmap alone) enters the cone at one net, whose value is constant under the stage's random patterns since no random row matches. The stage copies the gates behind that net twice, once with the net tied to its no-match value (F1) and once to its match value (F0), pairs their early inputs only with database nets outside the compare tree, and ends the cone in one AOI21 of ``taken`` and the inverted cofactors, since F1 implies F0. ``taken`` itself is connected by name: it is the input of ``taken_last``'s reset gate, found in the database from that register. The stage stops if the patch would copy a gate of the compare tree (``make check-eco-patch-fails`` shows it stopping a netlist whose gate at the tree's output was changed), and the placed patched netlist is proved equivalent to the patched RTL before routing. The released ECO revisions keep their cones as before, and their patches come out the same.

Verification
------------

The specification and the Python reference model come before the RTL. The model follows the walk rules above exactly, so it gives the answer of every lookup and the content of every macro word after each command. Its case generator writes the trace cases. The self-checking testbench drives ``rfc_engine`` at its ports and compares it with the model cycle for cycle.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Checks
   * - workload
     - one lookup per cycle, constant six-cycle latency, the worst-case update at full load against 40,000 cycles, and the activity for power
   * - consistency
     - every lookup during walks, switches and clears gets the answer before or after the command
   * - resets
     - each reset alone and both together, at the minimum length, from a random start state, in mid-traffic and in each cycle of a transfer between clocks, with an access in the first cycle after each reset ends
   * - handshake
     - a read command with the core reset, the fabric reset or both swept over every cycle of the handshake, each round ending with a read that must return its own data
   * - overflow
     - class capacity, allocation with exactly one free row on consecutive cycles, phase-1 tables filled to 64 classes with 4,096 counted phase-2 pairs, REJECTED inserts and deletes
   * - bus
     - AHB responses, commands while busy or not ready, ``CTRL`` and ``RANGE`` writes during a command
   * - trace
     - model traces (cases basic, review, dense, loaded and clear), each a timeline of commands and lookups, then a lookup trace of the final rule set and a read-back of all 13 macros
   * - ahb_trace
     - a cycle-exact register trace of the model on ``hclk``

In a trace run the clocks have the fixed periods and phase of the testbench (``clk`` rising at 560 ps plus multiples of 1,119 ps, ``hclk`` at 1,620 ps plus multiples of 2,500 ps), so the command handshake is deterministic. The case generator writes each command at an ``hclk`` edge that it chooses so that neither the request edge nor the acknowledge edge falls within 100 ps of an edge of the other clock. From the schedule above it predicts S, E, ``CYCLES`` and the ``hclk`` edge at which ``irq`` rises. The lookups of the timeline come from windows around the commands (bursts with no idle slot, two lookups in three, and random rates), with keys from a pool of rule corners and random keys, chosen by one xorshift step per core cycle from a cycle that the case gives, and the model gives the answer of each lookup from the table words as they change. The testbench compares ``CYCLES``, the edge at which ``irq`` rises and every lookup answer exactly, so the end cycle is checked through the cycle count and the acknowledge edge, and the switch writes and the first forced miss of a ``CLEAR`` through the answers. In the case clear, phase-2 class 0 has been freed by a rule over every value and taken again by a later insert, and phase-1 table 2 holds 25 classes. A ``CLEAR`` then starts with a lookup in cycle S and none in S-1, so phase 2 is idle when the first zero write reaches word 0. The key reaches phase-2 word 0 and phase-3 word 1, and unless it is forced to miss it answers rule 0 from an old phase-3 entry, where the rule set before gives rule 2. The testbench reaches no signal inside the design.

The protocol models check the command handshake with both resets (the handshake model) and the walk against lookups in flight (the walk model). Sign-off covers the testbench on RTL and netlists, coverage and mutants, equivalence, crossings, timing in both modes at the slow and fast corners, electrical limits, layout, the power grid and IR drop, DRC and LVS. The project's own scripts add the scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, the SLVT share, and the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers). The block is one flat level, so flat timing across a hierarchy does not apply.
