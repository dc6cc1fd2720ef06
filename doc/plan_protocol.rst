Two Murphi models check the command handshake between the two clock domains
and the update walk against lookups in flight. The rules below come from
them. ``make model`` runs both with rumur (``murphi/run.sh``) outside CI.
The verifiers are compiled with ``-O2 -mcx16`` and run on 8 threads, and
each run is stopped after five minutes.

The script first checks each model as committed. It then undoes each rule
that the models settled, one at a time, and requires the model to fail with
the named error. A run that does not build, times out or ends in any other
way fails.

Command handshake
~~~~~~~~~~~~~~~~~

``murphi/cmd_handshake.m`` follows commands through ``ahb_slave`` and
``cmd_sync`` on ``hclk`` and ``update_seq`` on ``clk``, with the registers
of ``cmd_sync`` as written. Between two ``hclk`` edges there are two or
three ``clk`` edges, in every order, which covers every phase relation of
1.119 ns against 2.5 ns. Each ``sync_2ff`` is two flip-flops without reset.
A synchronizer input that changed at the previous edge of either clock can
be captured old or new, independently in each synchronizer. One edge later
it has settled, because every crossing path is bounded to one core period.
The same bound marks the held command fields and the held result as
unstable for one edge after they are written, and reading them then is an
error.

Each reset can be asserted at any edge of its own clock, in every state,
alone or overlapping the other, and the model starts from an arbitrary
state of every flip-flop with both resets asserted. A walk and the
initialization after a core reset end at any core edge after at least one
cycle, so the model gives the initialization no minimum length.

The handshake works as the architecture describes it, with these rules
added or made exact.

.. list-table:: Handshake rules
   :header-rows: 1
   :widths: 6 60 34

   * - #
     - rule
     - reason
   * - H1
     - Busy is the request, or the synchronized acknowledge, or not the
       synchronized idle, or a ``CMD`` write in its data phase.
     - Case H1. Without the last term a second ``CMD`` write directly
       behind the first is accepted. Without the idle term, case H4.
   * - H2
     - ``hresetn`` is held low for at least 4 ``hclk`` cycles (10 ns).
     - Case H2. The model fails at 3 cycles.
   * - H3
     - ``rst_n`` is held low for at least 12 ``clk`` cycles (13.4 ns).
     - Case H3. The model fails at 11 cycles.
   * - H4
     - A ``CMD`` write is accepted or refused in its address phase. The
       fields are copied and the request rises at the end of the data
       phase.
     - The ERROR response takes two cycles, so the decision cannot wait
       for the data phase.
   * - H5
     - When the synchronized acknowledge is 1 and the synchronized ready is
       0 in the same ``hclk`` cycle, the fabric takes the answer.
     - The core's outcome is reported. The model passes with this order.
   * - H6
     - ``ready`` passes one register before its synchronizer, and a command
       starts only when that register is set. ``idle`` is a register loaded
       with that ready, no request seen, no command running and the
       acknowledge low.
     - The reset lengths hold for these stages. The narrower idle of the
       table of crossing signals (no command running and the acknowledge
       low) passes at the same lengths. Another stage on any crossing needs
       a new run.
   * - H7
     - A request seen when the initialization ends is answered aborted, as
       section Resets gives it.
     - Without it the model fails, because the core then starts a command
       that the fabric has already reported aborted.

The reset lengths are the smallest at which the model passes, and they do
not rely on the length of the initialization. A fabric reset of 4 cycles
lets the synchronized idle show a walk that a request started just before
the reset. A core reset of 12 cycles makes every request that the fabric
accepted on a stale ready reach the core before its initialization can end,
and such a command is answered aborted exactly once and never runs.

.. list-table:: Handshake checks
   :header-rows: 1
   :widths: 36 64

   * - property
     - check
   * - no command runs twice
     - the core starts each accepted command at most once
   * - no command is lost
     - an open request is answered within 5 ``hclk`` cycles of the core
       being out of reset and initialization with no walk running, unless
       a fabric reset discards it (4 cycles fail)
   * - no stale answer
     - the fabric takes an answer only for the command whose fields it
       holds (Design review, row 3)
   * - fields stable while read
     - no ``CMD`` write while the core runs a command or within one edge
       of it starting, and no start from a request of an older command
   * - result stable while read
     - the fabric never copies the result within one edge of a write
   * - aborted means not run
     - a command reported aborted never starts, and a command that started
       after the last core reset is never reported aborted
   * - no deadlock
     - the fabric accepts a command again within 5 ``hclk`` cycles of the
       core being ready with no walk running (4 cycles fail)

Covers show that the model reaches a fabric reset during a walk and with a
request open, a core reset during a walk and with a request open, a result
discarded after a fabric reset, an abort at the end of the initialization,
an abort on ready low, a normal answer, and a ``CMD`` write accepted in the
first cycle after ``hresetn`` rises. A cover that is not reached fails the
run.

The model leaves out the AHB transfers other than the ``CMD`` write, the
status register and ``irq``, the contents of the fields and of the result
(a tag stands for the fields, and the result carries the tag and a normal
or aborted outcome), table reads (they use the same handshake), ``shift``
mode, and clock ratios outside two to three core edges per fabric edge.

Update walk
~~~~~~~~~~~

``murphi/update_walk.m`` runs the walk of ``update_seq`` cycle by cycle
against the lookup pipeline, scaled down so that requests still collide. It
has two chunks of two values each, two rules, two phase-0 tables with 3
class IDs each, one phase-1 table that pairs the two chunks and has 3 class
IDs, and a result table indexed by the phase-1 class. A phase-0 word holds
one value, a phase-1 word is one row of the pair table, and a result word
holds two classes. The class bitmaps, live vectors, match with allocation
of the lowest free row, remap, switch, drain and release are those of
section Update sequencer. A lookup reads phase 0, phase 1 and the result table in consecutive
cycles and owns those slots. Lookups may enter in any pattern, a lookup in
every cycle included. One lookup at a time, which can be any of them, is
followed with its key and classes.

The walk reads each phase-0 value in an idle slot and sends its candidate.
It then sends the phase-1 candidates pair by pair and queues a whole-word
write for every row that holds a new class, then queues the result words
that hold a new phase-1 class. The queue is 4 deep. Writes leave it in
order, each in an idle slot of its own macro, and candidates stall only
while it is full. The switch then reads and rewrites each phase-0 word
whose class changes, in two idle slots, and the release follows the drain.
A run with a queue of 1 passes too.

Commands are inserts with any ranges and deletes, in any order and number,
from the initialized state with no rules. An insert at an index that is
present and a delete of an absent index are rejected from the presence
vector before any table access, so they change no table. The model checks
this by construction only.

.. list-table:: Walk rules
   :header-rows: 1
   :widths: 6 60 34

   * - #
     - rule
     - reason
   * - W1
     - The remap records every class that changes, to a new class or to
       one already live.
     - Case W1 (Design review, row 1).
   * - W2
     - The phase-1 candidates are all pairs of classes live before or
       after, mixed pairs included.
     - Case W2 (Design review, row 2).
   * - W3
     - No phase-0 access of the switch is made before every queued phase-1
       and phase-3 write has been made. The switch either sends its
       accesses through the same in-order queue or waits for it to empty.
     - Case W3. An entry became reachable before it was written.
   * - W4
     - Classes are released only after the last table read of every lookup
       that read phase 0 before the last switch write. That is one cycle in
       the model, and two cycles in the full pipeline, whose phase-3 read
       comes three cycles after its phase-0 read. The six-cycle drain of
       section Update sequencer keeps a margin.
     - Case W4. The model fails with no wait.
   * - W5
     - A whole-word write leaves the slots of classes live neither before
       nor after without a defined value, and never changes an entry that a
       lookup can reach.
     - Checked at every write.
   * - W6
     - On overflow the walk drops its queued writes and new rows and leaves
       the live vectors as they were. Overflow occurs only before the
       switch.
     - Checked at every overflow.

.. list-table:: Walk checks
   :header-rows: 1
   :widths: 36 64

   * - property
     - check
   * - whole rule set
     - a lookup that enters before the first switch write gives the result
       before the change, one that enters after the last gives the result
       after, and one in between gives either (lowest matching rule index)
   * - unreachable until the switch
     - no phase-1 or result entry becomes reachable from a phase-0 table or
       from a lookup in flight before it is written
   * - ID reuse
     - a class is allocated only when no table entry and no lookup in
       flight holds it, and at release no phase-0 entry, reachable phase-1
       entry or lookup in flight holds a class that is freed
   * - overflow
     - lookups keep giving the results before the change, so the old rule
       set stays whole
   * - no deadlock
     - from every state a state without a walk can be reached
   * - no stale data
     - reading an entry that holds no defined value is an error

Covers show that the model reaches overflow, a class moving to a class
already live, a mixed pair, both rejections, a lookup entering during the
switch and a lookup that sees the change.

The model leaves out the clear command and the initialization (neither is
atomic, and lookups are forced to miss), table reads, the allocator reserve
of the ECO, phase 2 and the other phase-1 tables, the real widths, several
values in one phase-0 word, the one-cycle timing inside ``class_match``
(Design review, row 6), and reference counts beyond zero and non-zero.
Loads and write-backs use the bitmap macros, which lookups never read, so
they take no cycles in the model. Overflow with writes still queued does
not arise at this size.

Results
~~~~~~~

The figures are from ``make model`` with rumur 2025.02.02 and gcc 12.4 on 8
threads. The whole script, with its nine runs that must fail, takes about a
minute, most of it compiling.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 34 18 16 32

   * - run
     - states
     - state size
     - result
   * - handshake
     - 148,858
     - 80 bits
     - passes in about 1 s
   * - handshake, narrower idle
     - 127,403
     - 80 bits
     - passes in about 1 s
   * - walk, queue of 4
     - 306,864
     - 220 bits
     - passes in about 8 s, most of it the deadlock check
   * - walk, queue of 1
     - 250,872
     - 207 bits
     - passes in about 6 s

Cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a testbench case. In the walk cases, value 0 of a
model chunk stands for 0x00 (range 0x00 to 0x7F) and value 1 for 0x80
(range 0x80 to 0xFF), model chunks 0 and 1 are key chunks 0 and 1, and every
rule covers 0x00 to 0xFF in chunks 2 to 5.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 6 52 42

   * - case
     - sequence found by the model
     - testbench case
   * - H1
     - The core is idle and ready. ``CMD`` write A, and ``CMD`` write B with
       its address phase in A's data phase. B is accepted, its fields
       replace A's while the request is high, and A is never answered.
     - Two ``CMD`` writes on consecutive ``hclk`` cycles. B gets ERROR, A
       runs once and is answered once.
   * - H2
     - A is accepted, and ``hresetn`` falls in the next ``hclk`` cycle for
       3 cycles. The core has already captured the request and starts A.
       The first flip-flop of the idle synchronizer resolves late, so the
       synchronized idle still reads 1 when ``hresetn`` rises. B, written in
       the first cycle after the reset, is accepted and its fields replace
       A's while A runs.
     - A, then ``hresetn`` for exactly 4 cycles from the next ``hclk``
       cycle, then B in the first cycle after it. B gets ERROR until idle
       is seen, A runs whole and its result is discarded, and a third
       command is then accepted and answered.
   * - H3
     - The initialization ends, and ``rst_n`` is sampled low at the third
       ``clk`` edge after it, for 11 cycles, so the registered ready is high
       for two cycles and idle for one. The fabric's synchronizers catch
       both pulses and A is accepted on them. At the ``hclk`` edge after
       A's data phase the fabric sees ready low and reports A aborted. The
       reset and a one-cycle initialization end while A's request is still
       in the request synchronizer, so no abort is sent, and the core then
       runs A.
     - ``rst_n`` for exactly 12 cycles from the third cycle after the
       initialization ends, with a ``CMD`` write in every ``hclk`` cycle
       until ready reads 1 again. Every accepted command is answered
       aborted once and the rule set is unchanged. The initialization of the RTL is longer than
       one cycle, so the bench has a wider margin than the model.
   * - H4
     - As H2 with 4 cycles of reset, but busy without the idle term. B is
       accepted at once and its fields replace A's while A runs (Design
       review, row 3).
     - The case of Design review, row 3 (a fabric reset in mid-walk, then
       a command).
   * - W1
     - Insert rule 0 (chunk 0 value 0, chunk 1 value 1), then delete it.
       Chunk 0 value 0 returns to the live class 0, nothing is rewritten,
       and class 1 is freed while the phase-0 table still holds it.
     - The same two walks, then an insert of rule 1 that takes the freed
       class, with key 0x00, 0x80 looked up in every cycle. Every result is
       the one before or after the walk in progress.
   * - W2
     - Insert rule 0 (chunk 0 value 0, chunk 1 both values). Chunk 0 value
       0 and both chunk 1 values move to new classes. After the switch
       rewrites value 0 and before it rewrites value 1, key (0, 1) reads
       the pair of the new chunk-0 class and the dying chunk-1 class, which
       no candidate wrote.
     - The same insert with key 0x00, 0x80 looked up in every cycle of the
       switch. Every result is a miss (before) or rule 0 (after).
   * - W3
     - Insert rule 0 (chunk 0 both values, chunk 1 value 0). Lookups enter
       in the two cycles after the last phase-1 candidate and take the
       phase-1 and result slots, so the last phase-1 word and the result
       word stay queued. The switch rewrites value 0 of both chunks while
       the result word of the new phase-1 class is still queued, and key
       (0, 0) then reaches an unwritten result entry.
     - The same insert with a lookup in every cycle from the last phase-3
       candidate to the first switch write, then key 0x00, 0x00 in every
       cycle. The bench asserts that no phase-0 write of the switch is made
       while a table write is queued ahead of it.
   * - W4
     - Insert rule 0 (both values in both chunks). Key (0, 1) reads phase 0
       in the cycle after the first switch write, so it holds the new
       chunk-0 class and the old chunk-1 class. Its phase-1 class is freed
       at the end of the last switch write, one cycle before its result
       read.
     - The same insert with key 0x00, 0x80 in every cycle across the end
       of the switch. The bench asserts that no class returns to the free
       list while a lookup that read phase 0 before the last switch write
       is in flight.
