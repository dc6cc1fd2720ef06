"""Cycle n is the core clock cycle that follows rising edge n of clk."""

from collections import deque

import rfc_model as rfc

QUEUE_DEPTH = 4
FETCH_AHEAD = 4
DRAIN_CYCLES = rfc.LATENCY
RELEASE_CYCLES = 12
LIVE_SET_CYCLES = 4

MACRO_P0 = rfc.MACRO_P0
MACRO_P1 = rfc.MACRO_P1
MACRO_P2 = rfc.MACRO_P2
MACRO_P3 = rfc.MACRO_P3
LOOKUP_MACROS = 11
MACROS_P0 = 0x3F
MACROS_WIDE = 0x7C0

# stage of the lookup that reads each macro, counted from the capture cycle
STAGE = [0] * 6 + [1] * 3 + [2, 3]

# walk states
LIVE, LOAD, OPERANDS, SETTLE, CANDIDATES, FLUSH, NEW_ROWS, AFTER, REMAP, NEXT, \
    SWITCH_REMAP, SWITCH_WORDS, SWITCH_NEXT, DRAIN, STOP = range(15)

TABLE_P3 = 10


class ScheduleError(AssertionError):
    pass


def lowest(vector):
    return vector & -vector


class Entry:
    __slots__ = ("macros", "write", "word", "value")

    def __init__(self, macros, write, word, value):
        self.macros = macros
        self.write = write
        self.word = word
        self.value = value


class Core:
    """Update sequencer, write queue and arbiters; one command at a time."""

    def __init__(self, traffic):
        self.traffic = traffic
        self.valid = traffic.valid
        self.queue = deque()
        self.writes = []
        self.read_return = None
        self.trace = None
        self.switch_cycle = None

    def busy_mask(self, cycle):
        valid = self.valid
        if cycle >= self.traffic.filled:
            self.traffic.ensure(cycle)
        mask = 0
        for stage, macros in ((0, 0x3F), (1, 0x1C0), (2, 0x200), (3, 0x400)):
            index = cycle - 1 - stage
            if 0 <= index < len(valid) and valid[index]:
                mask |= macros
        return mask

    def queue_cycle(self, cycle, push):
        """Grants of the head entry in this cycle, then the push."""
        queue = self.queue
        read_valid = self.read_return == cycle
        if read_valid:
            self.read_return = None
        if queue:
            head = queue[0]
            granted = head.macros & ~self.busy_mask(cycle)
            if granted:
                if head.write:
                    for macro in range(LOOKUP_MACROS):
                        if granted >> macro & 1:
                            self.writes.append((cycle, macro, head.word, head.value))
                else:
                    self.read_return = cycle + 1
                head.macros &= ~granted
                if not head.macros:
                    queue.popleft()
        if push is not None:
            if len(queue) >= QUEUE_DEPTH:
                raise ScheduleError(f"cycle {cycle}: push into a full queue")
            queue.append(push)
        return read_valid

    # commands; each returns the cycle in which the command ends (cmd_end high)

    def rejected(self, start):
        return start + 1

    def read(self, start, macro):
        if macro > rfc.MACRO_BITMAP_B:
            return start + 1
        if macro >= rfc.MACRO_BITMAP_A:
            return start + 4
        self.queue_cycle(start, None)
        cycle = start + 1
        self.queue_cycle(cycle, Entry(1 << macro, False, 0, 0))
        while True:
            cycle += 1
            if self.queue_cycle(cycle, None):
                return cycle + 1

    def clear(self, start):
        """Zero every word, wide macros first; returns (end, last forced cycle)."""
        cycle = start + 1
        for macros, words in ((MACROS_WIDE, 256), (MACROS_P0, 64)):
            word = 0
            while word < words:
                push = None
                if len(self.queue) < QUEUE_DEPTH:
                    push = Entry(macros, True, word, 0)
                    word += 1
                self.queue_cycle(cycle, push)
                cycle += 1
        while self.queue:
            self.queue_cycle(cycle, None)
            cycle += 1
        # cycle is the first one in the wait with an empty queue
        return cycle + LIVE_SET_CYCLES + 1, cycle

    def walk(self, start, plan, writes):
        """Insert or delete walk; writes are the model's lookup-macro writes in order."""
        writes = deque(writes)
        queue = self.queue
        tables = plan.tables
        phase3 = plan.phase3
        delete = plan.op == rfc.OP_DELETE
        ranges = plan.ranges

        state = LIVE
        step = 0
        table_index = 0
        stopping = False
        fetch_count = 0
        fetch_open = 0
        fetch_used = 0
        group_open = False
        row_back = [False, False]
        value = 0
        tags = [None] * 6
        vec_x = vec_y = vec_y_all = 0
        new_x = new_y = 0
        issued = 0
        cycle = start + 1

        while True:
            used = len(queue)
            if self.trace is not None and (not self.trace or self.trace[-1][1:] != (state, table_index)):
                self.trace.append((cycle, state, table_index))
            if state == SWITCH_REMAP and self.switch_cycle is None:
                self.switch_cycle = cycle
            phase0 = table_index < 6
            is_phase3 = table_index == TABLE_P3
            if is_phase3:
                table = phase3
            elif state in (SWITCH_REMAP, SWITCH_WORDS, SWITCH_NEXT, DRAIN) or table_index >= len(tables):
                table = None
            else:
                table = tables[table_index]
            switching = state in (SWITCH_REMAP, SWITCH_WORDS, SWITCH_NEXT)
            switch = plan.switch[table_index] if switching else None

            # switch step: a changed word is written at its fourth value
            switch_step = False
            switch_write = False
            fetch_last = 63
            if state == SWITCH_WORDS:
                fetch_last = switch.last
                changed = (value >> 2) in switch.changed
                switch_step = fetch_used != 0 and ((value & 3) != 3 or not changed or used < QUEUE_DEPTH)
                switch_write = switch_step and (value & 3) == 3 and changed

            fetch_active = phase0 and not stopping and state in (LIVE, LOAD, SETTLE, CANDIDATES, SWITCH_WORDS)
            fetch_push = (fetch_active and fetch_count <= fetch_last and fetch_open < FETCH_AHEAD
                          and used < QUEUE_DEPTH and not switch_write)

            # issue
            issue = None
            fetch_pop = False
            pair_step = False
            skip_group = False
            y_after = 0
            x_onehot = 0
            y_last = False
            if state == LOAD and vec_x:
                issue = ("load", False, False)
            elif state == CANDIDATES and phase0 and not stopping and fetch_used:
                issue = ("candidate", table is not None and table.overflow_at == value, False)
                fetch_pop = (value & 3) == 3
            elif switch_step:
                fetch_pop = (value & 3) == 3
            elif state == CANDIDATES and not phase0 and not stopping and vec_x and vec_y_all:
                x_onehot = lowest(vec_x)
                y_onehot = lowest(vec_y)
                y_index = y_onehot.bit_length() - 1
                wide = table_index >= 9
                if wide:
                    group_mask = 0xFFFF << (y_index & ~15)
                else:
                    group_mask = 0xF << (y_index & ~3)
                y_rest = vec_y & ~y_onehot
                y_last = (y_rest & group_mask) == 0
                group_new = bool(new_x & x_onehot) or bool(new_y & group_mask)
                skip_group = is_phase3 and not group_open and not group_new
                pending = sum(1 for tag in tags[1:] if tag is not None and tag[2])
                room = used + pending < QUEUE_DEPTH
                pair_step = skip_group or not (y_last and group_new) or room
                y_after = vec_y & ~group_mask if skip_group else y_rest
                if pair_step and not skip_group:
                    overflow = not is_phase3 and table.overflow_at == issued
                    issue = ("pair", overflow, y_last and group_new)

            # answers, five cycles after issue
            answer = tags[5] is not None and not stopping
            answer_overflow = answer and not is_phase3 and tags[5][1]
            word_push = answer and not answer_overflow and not phase0 and tags[5][2]

            push = None
            if fetch_push:
                push = Entry(1 << (MACRO_P0 + table_index), False, fetch_count, 0)
            elif word_push or switch_write:
                if not writes:
                    raise ScheduleError(f"cycle {cycle}: a write with none left in the model's list")
                macro, word, data = writes.popleft()
                if switch_write and (macro != MACRO_P0 + table_index or word != value >> 2):
                    raise ScheduleError(f"cycle {cycle}: switch write of chunk {table_index} word {value >> 2}, "
                                        f"model writes macro {macro} word {word}")
                push = Entry(1 << macro, True, word, data)
            if sum((fetch_push, word_push, switch_write)) > 1:
                raise ScheduleError(f"cycle {cycle}: two pushes")
            read_valid = self.queue_cycle(cycle, push)
            fetch_fill = read_valid and fetch_active

            # registers
            pipe_empty = all(tag is None for tag in tags[1:])
            finish = False
            if fetch_push:
                fetch_count += 1
            fetch_open += fetch_push - fetch_pop
            fetch_used += fetch_fill - fetch_pop
            row_back_before = row_back[0] or row_back[1]
            row_back = [False, row_back[0]]

            if answer_overflow:
                stopping = True
                state = STOP
            elif state == LIVE:
                step += 1
                if is_phase3:
                    state = OPERANDS
                    step = 0
                elif step == 3:
                    state = LOAD
                    step = 0
                    vec_x = table.live
            elif state == LOAD:
                vec_x &= ~lowest(vec_x)
                if issue is None:
                    state = SETTLE if phase0 else OPERANDS
                    step = 0
            elif state == OPERANDS:
                step += 1
                if step == 4:
                    state = SETTLE
                    step = 0
                    vec_x = table.operand_x
                    vec_y_all = table.operand_y
                    vec_y = table.operand_y
                    new_x = table.new_x
                    new_y = table.new_y
            elif state == SETTLE:
                step += 1
                group_open = False
                value = 0
                issued = 0
                if step == 3:
                    state = CANDIDATES
                    step = 0
            elif state == CANDIDATES:
                if phase0:
                    if issue is not None:
                        if value == 255:
                            state = FLUSH
                        value = (value + 1) & 0xFF
                elif not vec_x or not vec_y_all:
                    state = FLUSH
                elif pair_step:
                    if issue is not None:
                        issued += 1
                    if y_after == 0:
                        group_open = False
                        vec_x &= ~x_onehot
                        vec_y = vec_y_all
                        if not vec_x:
                            state = FLUSH
                    else:
                        group_open = not skip_group and not y_last
                        vec_y = y_after
            elif state == FLUSH:
                if pipe_empty:
                    if is_phase3:
                        state = SWITCH_REMAP
                        table_index = 0
                    else:
                        state = NEW_ROWS
                        vec_y = table.new_rows
                    step = 0
            elif state == NEW_ROWS:
                if step == 0:
                    step = 1
                elif vec_y:
                    row_back[0] = True
                    vec_y &= ~lowest(vec_y)
                elif not row_back_before:
                    state = AFTER
                    step = 0
            elif state == AFTER:
                step += 1
                if not phase0:
                    state = NEXT
                elif table_index >= 4 or step == 3:
                    state = REMAP
                    step = 0
            elif state == REMAP:
                step += 1
                if step == 4:
                    state = NEXT
            elif state == NEXT:
                table_index += 1
                state = LIVE
                step = 0
                fetch_count = fetch_open = fetch_used = 0
            elif state == SWITCH_REMAP:
                step += 1
                low, high = ranges[table_index]
                value = 0 if delete else (low >> 2) << 2
                if step == 6:
                    step = 0
                    fetch_count = switch.first
                    fetch_open = fetch_used = 0
                    if not switch.active or (not delete and low > high):
                        state = SWITCH_NEXT
                    else:
                        state = SWITCH_WORDS
            elif state == SWITCH_WORDS:
                if switch_step:
                    if value == (switch.last << 2) | 3:
                        state = SWITCH_NEXT
                    value = (value + 1) & 0xFF
            elif state == SWITCH_NEXT:
                step = 0
                if table_index == 5:
                    state = DRAIN
                else:
                    table_index += 1
                    state = SWITCH_REMAP
            elif state == DRAIN:
                if used:
                    step = 0
                elif step == DRAIN_CYCLES - 1:
                    finish = True
                else:
                    step += 1
            elif state == STOP:
                if pipe_empty and not used:
                    finish = True

            tags = [None, issue] + tags[1:5]
            if tags[3] is not None and tags[3][0] == "load":
                tags[3] = None

            if finish:
                if writes:
                    raise ScheduleError(f"walk ends with {len(writes)} of the model's writes not pushed")
                if stopping:
                    return cycle + 2
                return cycle + 2 + RELEASE_CYCLES
            cycle += 1


# clocks of the trace runs, in ps from time zero
CLK_PS = 1119
CLK_FIRST_PS = 560
HCLK_PS = 2500
HCLK_FIRST_PS = 1620
EDGE_MARGIN_PS = 100

# hclk cycles from one answer to the next CMD write, for the status, CYCLES
# and range transfers in between
ISSUE_GAP = 48


def clk_edge(cycle):
    return CLK_FIRST_PS + CLK_PS * cycle


def hclk_edge(cycle):
    return HCLK_FIRST_PS + HCLK_PS * cycle


def first_edge_after(time_ps, first_ps, period_ps):
    """Index of the first edge strictly after time_ps, and the distance to the nearest edge."""
    index = max(0, (time_ps - first_ps) // period_ps + 1)
    edge = first_ps + period_ps * index
    margin = min(edge - time_ps, time_ps - (edge - period_ps))
    return index, margin


def start_cycle(address_edge):
    """Core cycle in which a CMD write whose address phase is sampled at hclk edge address_edge starts.

    The request flop rises at the edge that ends the data phase, and the core
    sees it after two clk edges of the synchronizer.
    """
    request = hclk_edge(address_edge + 1)
    first, margin = first_edge_after(request, CLK_FIRST_PS, CLK_PS)
    return first + 1, margin


def answer_edge(end):
    """hclk edge at which STATUS.DONE (and irq) rises for a command that ends in core cycle end.

    The acknowledge rises at the clk edge after the end cycle, passes two hclk
    synchronizer stages, and the answer is taken at the next hclk edge.
    """
    ack = clk_edge(end + 1)
    first, margin = first_edge_after(ack, HCLK_FIRST_PS, HCLK_PS)
    return first + 2, margin


# lookup traffic: one xorshift step per core cycle from the start of the timeline

def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


class Window:
    """Lookups from cycle first to cycle last - 1: every cycle of a burst, then rate percent."""

    def __init__(self, first, burst, gap, rate, limit=None):
        self.first = first
        self.limit = limit
        self.last = None
        self.burst = burst
        self.gap = gap
        self.rate = rate

    def valid(self, cycle, state):
        position = cycle - self.first
        if self.burst and position % (self.burst + self.gap) < self.burst:
            return True
        return state % 100 < self.rate


class Traffic:
    def __init__(self, origin, seed, pool):
        self.origin = origin
        self.seed = seed
        self.pool = pool
        self.windows = []
        self.states = []
        self.valid = bytearray()
        self.key_index = []
        self.filled = 0

    def state(self, cycle):
        while len(self.states) <= cycle - self.origin:
            previous = self.states[-1] if self.states else self.seed
            self.states.append(xorshift(previous))
        return self.states[cycle - self.origin]

    def ensure(self, cycle):
        """Valid flags of the open window up to cycle and some way beyond."""
        last = cycle + 4096
        if len(self.valid) < last:
            self.valid.extend(bytes(last - len(self.valid)))
            self.key_index.extend([0] * (last - len(self.key_index)))
        if self.windows and self.windows[-1].last is None:
            window = self.windows[-1]
            stop = last if window.limit is None else min(last, window.limit)
            for index in range(max(self.filled, window.first), stop):
                state = self.state(index)
                if window.valid(index, state):
                    self.valid[index] = 1
                    self.key_index[index] = (state >> 8) % len(self.pool)
        self.filled = last

    def open(self, window):
        if self.windows and window.first < self.windows[-1].last:
            raise ScheduleError("traffic windows overlap")
        if window.first < self.origin:
            raise ScheduleError("traffic window before the timeline")
        self.windows.append(window)
        self.filled = window.first
        self.ensure(window.first)

    def close(self, last):
        window = self.windows[-1]
        window.last = last
        for index in range(last, len(self.valid)):
            self.valid[index] = 0
        self.filled = last

    def drop_last(self):
        window = self.windows.pop()
        for index in range(window.first, len(self.valid)):
            self.valid[index] = 0
        self.filled = 0


def rule_answer(rules, key):
    present, ranges = rules
    chunks = rfc.key_chunks(key)
    for rule in rfc.bits(present):
        if all(low <= chunks[k] <= high for k, (low, high) in enumerate(ranges[rule])):
            return True, rule
    return False, 0


class Issued:
    """One command of a timeline with its predicted schedule."""

    def __init__(self, op, rule, ranges, macro, word):
        self.op = op
        self.rule = rule
        self.ranges = ranges
        self.macro = macro
        self.word = word
        self.outcome = None
        self.data = 0
        self.address_edge = None
        self.start = None
        self.end = None
        self.answer_edge = None
        self.forced = None
        self.window = None
        self.before = None
        self.after = None

    @property
    def cycles(self):
        return self.end - self.start + 1


class Timeline:
    """Commands issued over AHB at chosen hclk edges while lookups run, as the trace runs do."""

    def __init__(self, model, origin, seed, pool):
        self.model = model
        self.origin = origin
        self.traffic = Traffic(origin, seed, pool)
        self.core = Core(self.traffic)
        self.initial = [list(model.mem[macro]) for macro in range(LOOKUP_MACROS)]
        self.initial_rules = self.rules()
        self.commands = []
        self.next_edge = first_edge_after(clk_edge(origin), HCLK_FIRST_PS, HCLK_PS)[0] + 32

    def rules(self):
        return self.model.present, list(self.model.ranges)

    def run(self, op, rule=0, ranges=rfc.FULL_RANGE, macro=0, word=0, traffic=None, delay=0, lead=40, tail=40):
        """Issue one command delay hclk cycles after the bus is free.

        traffic is (burst, gap, rate, span): lookups for span cycles from lead
        cycles before the start, or with span None from lead cycles before a
        walk's switch, up to tail cycles after the end.
        """
        model = self.model
        issued = Issued(op, rule, ranges, macro, word)
        issued.before = self.rules()
        rejected = (op == rfc.OP_INSERT and model.present >> rule & 1) or \
                   (op == rfc.OP_DELETE and not model.present >> rule & 1)
        issued.outcome, data = model.command(op, rule, ranges, macro, word)
        issued.data = data or 0
        issued.after = self.rules()
        plan = model.last_plan if op in (rfc.OP_INSERT, rfc.OP_DELETE) and not rejected else None
        writes = list(model.last_writes) if plan is not None else []

        core = self.core
        edge = self.next_edge + ISSUE_GAP + delay
        span = None
        if traffic is not None:
            burst, gap, rate, span = traffic
        while True:
            start, margin = start_cycle(edge)
            if margin < EDGE_MARGIN_PS:
                edge += 1
                continue
            window = None
            if traffic is not None:
                # a window of span cycles from the start, or one from the switch to the end
                first = start - lead
                limit = None
                if span is None and plan is not None:
                    mark = len(core.writes)
                    core.switch_cycle = None
                    core.walk(start, plan, writes)
                    del core.writes[mark:]
                    if core.switch_cycle is not None:
                        first = core.switch_cycle - lead
                elif span is not None:
                    limit = first + span
                if self.traffic.windows:
                    first = max(first, self.traffic.windows[-1].last)
                window = Window(first, burst, gap, rate, limit)
                self.traffic.open(window)
            mark = len(core.writes)
            forced = None
            if rejected:
                end = core.rejected(start)
            elif op == rfc.OP_READ:
                end = core.read(start, macro)
            elif op == rfc.OP_CLEAR:
                end, last_forced = core.clear(start)
                # the lookup in S reads phases 2 and 3 after the first zero writes may land, so it is forced too
                forced = (start, last_forced)
            else:
                end = core.walk(start, plan, writes)
            answer, margin = answer_edge(end)
            if margin >= EDGE_MARGIN_PS:
                if window is not None:
                    last = end + tail
                    if window.limit is not None:
                        last = min(last, window.limit)
                    self.traffic.close(max(last, window.first))
                break
            del core.writes[mark:]
            if window is not None:
                self.traffic.drop_last()
            edge += 1

        issued.address_edge = edge
        issued.start = start
        issued.end = end
        issued.answer_edge = answer
        issued.forced = forced
        issued.window = window
        self.commands.append(issued)
        self.next_edge = answer
        return issued

    def last_cycle(self):
        last = self.origin
        if self.commands:
            last = self.commands[-1].end + 1
        if self.traffic.windows:
            last = max(last, self.traffic.windows[-1].last)
        return last

    def lookups(self):
        """(cycle, key, tag, hit, rule) of every lookup of the timeline, from the macro words as they change."""
        pool = self.traffic.pool
        valid = self.traffic.valid
        key_index = self.traffic.key_index
        last = self.last_cycle()
        memory = [list(words) for words in self.initial]
        writes = self.core.writes
        position = 0
        forced = [command.forced for command in self.commands if command.forced]
        state = {}
        results = []
        tag = 0
        for cycle in range(self.origin, last + 6):
            # p0 read of the lookup from the last cycle, then the later phases
            n = cycle - 1
            if self.origin <= n < last and n < len(valid) and valid[n]:
                key = pool[key_index[n]]
                chunks = rfc.key_chunks(key)
                classes = [(memory[MACRO_P0 + k][chunks[k] >> 2] >> (5 * (chunks[k] & 3))) & 0x1F
                           for k in range(rfc.CHUNKS)]
                miss = any(first <= n <= last_forced for first, last_forced in forced)
                state[n] = [key, tag, miss, classes]
                tag = (tag + 1) & 0xFFFF
            entry = state.get(cycle - 2)
            if entry is not None:
                c = entry[3]
                entry[3] = [(memory[MACRO_P1 + j][((c[2 * j] & 0x1F) << 3) | (c[2 * j + 1] >> 2)]
                             >> (8 * (c[2 * j + 1] & 3))) & 0x3F for j in range(3)]
            entry = state.get(cycle - 3)
            if entry is not None:
                p = entry[3]
                joined = (memory[MACRO_P2][(p[0] << 2) | (p[1] >> 4)] >> (8 * (p[1] & 0xF))) & 0x3F
                entry[3] = (joined, p[2])
            entry = state.pop(cycle - 4, None)
            if entry is not None:
                joined, y = entry[3]
                slot = (memory[MACRO_P3][(joined << 2) | (y >> 4)] >> (8 * (y & 0xF))) & 0xFF
                hit = bool(slot & 0x40) and not entry[2]
                results.append((cycle - 4, entry[0], entry[1], hit, slot & 0x3F if hit else 0))
            while position < len(writes) and writes[position][0] == cycle:
                _, macro, word, data = writes[position]
                memory[macro][word] = data
                position += 1
        return results

    def check_lookups(self, results):
        """Every lookup gets the answer of the rule set before or after the command it overlaps."""
        commands = self.commands
        index = 0
        problems = []
        for cycle, key, tag, hit, rule in results:
            while index < len(commands) and commands[index].end < cycle:
                index += 1
            allowed = set()
            if index < len(commands) and commands[index].start - rfc.LATENCY <= cycle:
                command = commands[index]
                allowed.add(rule_answer(command.before, key))
                if command.op == rfc.OP_CLEAR:
                    allowed.add((False, 0))
                else:
                    allowed.add(rule_answer(command.after, key))
            elif index > 0:
                allowed.add(rule_answer(commands[index - 1].after, key))
            else:
                allowed.add(rule_answer(self.initial_rules, key))
            if (hit, rule) not in allowed:
                problems.append(f"lookup in cycle {cycle} key {key:012x}: {(hit, rule)}, allowed {sorted(allowed)}")
        return problems
