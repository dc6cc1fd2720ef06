CHUNKS = 6
RULES = 64
LATENCY = 6
CLASS_ROWS = 64
PHASE0_ROWS = 32

OP_INSERT = 0
OP_DELETE = 1
OP_CLEAR = 2
OP_READ = 3

OUTCOME_DONE = 0
OUTCOME_OVERFLOW = 1
OUTCOME_REJECTED = 2
OUTCOME_ABORTED = 3

MACRO_P0 = 0
MACRO_P1 = 6
MACRO_P2 = 9
MACRO_P3 = 10
MACRO_BITMAP_A = 11
MACRO_BITMAP_B = 12

MACRO_NAMES = (
    [f"p0_table[{k}]" for k in range(6)]
    + [f"p1_table[{j}]" for j in range(3)]
    + ["p2_table", "p3_table", "bitmap_a", "bitmap_b"]
)
MACRO_WORDS = [64] * 6 + [256] * 7
MACRO_BITS = [28] * 6 + [32] * 3 + [128, 128, 64, 64]

# spare words of the bitmap macros
LIVE_WORD = 224
AFTER_WORD = 228
REMAP_WORD = 232

FULL_RANGE = ((0, 255),) * CHUNKS

# table numbers in walk order
CHUNK_TABLES = range(0, 6)
P2_TABLE = 9
TABLE_NAMES = [f"chunk {k}" for k in range(6)] + [f"p1 table {j}" for j in range(3)] + ["p2"]


class ModelError(AssertionError):
    pass


class _Overflow(Exception):
    pass


class _Table:
    def __init__(self, number, macro, base, spare, shift, width):
        self.number = number
        self.macro = macro
        self.base = base
        self.spare = spare
        self.shift = shift
        self.width = width


def _table_layout():
    tables = []
    for k in range(6):
        macro = MACRO_BITMAP_A if k % 2 == 0 else MACRO_BITMAP_B
        pair = k // 2
        spare = 0 if pair < 2 else 1
        shift = 32 if pair == 1 else 0
        tables.append(_Table(k, macro, 32 * pair, spare, shift, 32))
    tables.append(_Table(6, MACRO_BITMAP_A, 96, 2, 0, 64))
    tables.append(_Table(7, MACRO_BITMAP_B, 96, 2, 0, 64))
    tables.append(_Table(8, MACRO_BITMAP_B, 160, 3, 0, 64))
    tables.append(_Table(9, MACRO_BITMAP_A, 160, 3, 0, 64))
    return tables


TABLES = _table_layout()


def key_chunks(key):
    return [(key >> (40 - 8 * k)) & 0xFF for k in range(CHUNKS)]


def make_key(chunks):
    key = 0
    for value in chunks:
        key = (key << 8) | (value & 0xFF)
    return key


def bits(vector):
    index = 0
    while vector:
        if vector & 1:
            yield index
        vector >>= 1
        index += 1


def lowest_bit(vector):
    return (vector & -vector).bit_length() - 1


class ClassMatch:
    """Rows of the class-match array for the table being rebuilt."""

    def __init__(self, rows):
        self.rows = rows
        self.bitmap = [None] * rows
        self.count = [0] * rows
        self.new = [False] * rows
        self.index = {}

    def load(self, row, bitmap):
        if row >= self.rows:
            raise ModelError(f"live class {row} beyond {self.rows} rows")
        if bitmap in self.index:
            raise ModelError(f"live classes {self.index[bitmap]} and {row} share bitmap {bitmap:#x}")
        self.bitmap[row] = bitmap
        self.index[bitmap] = row

    def answer(self, candidate, counted):
        row = self.index.get(candidate)
        if row is None:
            row = self._allocate(candidate)
        if counted:
            self.count[row] += 1
        return row

    def _allocate(self, candidate):
        for row in range(self.rows):
            if self.bitmap[row] is None:
                self.bitmap[row] = candidate
                self.new[row] = True
                self.index[candidate] = row
                return row
        raise _Overflow()

    def after_vector(self):
        vector = 0
        for row in range(self.rows):
            if self.count[row] > 0:
                vector |= 1 << row
        return vector

    def new_rows(self):
        return [row for row in range(self.rows) if self.new[row]]


class WalkStats:
    def __init__(self):
        self.loads = 0
        self.candidates = 0
        self.row_writes = 0
        self.cleared_words = 0
        self.phase3_words = 0
        self.switch_words = 0
        self.failed_table = None

    def estimate_cycles(self):
        # one core cycle per load, candidate, bitmap write and phase-3 slot,
        # two per switch word, with no lookups competing for the macros
        if self.cleared_words:
            return self.cleared_words
        return (self.loads + self.candidates + self.row_writes + 16 * self.phase3_words
                + 2 * self.switch_words + 20)


class WalkPlan:
    """What the walk's schedule depends on, table by table, in walk order."""

    def __init__(self, op, rule, ranges):
        self.op = op
        self.rule = rule
        self.ranges = ranges
        self.tables = []
        self.phase3 = None
        self.switch = []
        self.overflow = None


class TablePlan:
    def __init__(self, number, live):
        self.number = number
        self.live = live
        self.operand_x = 0
        self.operand_y = 0
        self.new_x = 0
        self.new_y = 0
        self.new_rows = 0
        self.overflow_at = None


class SwitchPlan:
    def __init__(self, chunk, active, first, last, changed):
        self.chunk = chunk
        self.active = active
        self.first = first
        self.last = last
        self.changed = changed


class RfcModel:
    def __init__(self, class_rows=CLASS_ROWS, self_check=True):
        if not 2 <= class_rows <= 64:
            raise ValueError("class_rows must be 2 to 64")
        self.class_rows = class_rows
        self.phase0_rows = min(PHASE0_ROWS, class_rows)
        self.self_check = self_check
        self.mem = [[0] * words for words in MACRO_WORDS]
        self.present = 0
        self.ranges = [None] * RULES
        self.last_stats = None
        self.last_plan = None
        self.last_writes = []
        self._guard = None
        self._log = None
        self.initialize()

    def clone(self):
        other = RfcModel.__new__(RfcModel)
        other.__dict__.update(self.__dict__)
        other.mem = [list(words) for words in self.mem]
        other.ranges = list(self.ranges)
        return other

    # rule state

    def present_rules(self):
        return [rule for rule in range(RULES) if self.present >> rule & 1]

    def match(self, key):
        chunks = key_chunks(key)
        for rule in range(RULES):
            if not self.present >> rule & 1:
                continue
            if all(low <= chunks[k] <= high for k, (low, high) in enumerate(self.ranges[rule])):
                return True, rule
        return False, 0

    # macro words

    def _write(self, macro, word, value):
        if value >> MACRO_BITS[macro]:
            raise ModelError(f"{MACRO_NAMES[macro]} word {word}: value wider than the macro")
        if self._guard is not None and MACRO_P1 <= macro <= MACRO_P3:
            self._guard_write(macro, word, value)
        if self._log is not None and macro <= MACRO_P3:
            self._log.append((macro, word, value))
        self.mem[macro][word] = value

    def read_word(self, macro, word):
        if MACRO_WORDS[macro] == 64:
            word &= 63
        return self.mem[macro][word]

    def table_dump(self):
        return [value for words in self.mem for value in words]

    # table access with the lookup's slot arithmetic

    def p0_class(self, k, value):
        return (self.mem[MACRO_P0 + k][value >> 2] >> (5 * (value & 3))) & 0x1F

    def p1_class(self, j, x, y):
        word = ((x & 0x1F) << 3) | ((y >> 2) & 0x7)
        return (self.mem[MACRO_P1 + j][word] >> (8 * (y & 3))) & 0x3F

    def p2_class(self, x, y):
        word = ((x & 0x3F) << 2) | ((y >> 4) & 0x3)
        return (self.mem[MACRO_P2][word] >> (8 * (y & 0xF))) & 0x3F

    def p3_result(self, x, y):
        word = ((x & 0x3F) << 2) | ((y >> 4) & 0x3)
        slot = (self.mem[MACRO_P3][word] >> (8 * (y & 0xF))) & 0xFF
        return bool(slot & 0x40), slot & 0x3F

    def lookup(self, key):
        chunks = key_chunks(key)
        classes = [self.p0_class(k, chunks[k]) for k in range(CHUNKS)]
        pairs = [self.p1_class(j, classes[2 * j], classes[2 * j + 1]) for j in range(3)]
        joined = self.p2_class(pairs[0], pairs[1])
        return self.p3_result(joined, pairs[2])

    # live vectors and bitmaps

    def _spare_field(self, table, word):
        value = self.mem[table.macro][word + table.spare]
        return (value >> table.shift) & ((1 << table.width) - 1)

    def live_vector(self, table_number):
        return self._spare_field(TABLES[table_number], LIVE_WORD)

    def bitmap(self, table_number, row):
        table = TABLES[table_number]
        return self.mem[table.macro][table.base + row]

    def class_counts(self):
        return [bin(self.live_vector(t)).count("1") for t in range(len(TABLES))]

    # commands

    def command(self, op, rule=0, ranges=FULL_RANGE, macro=0, word=0):
        """Run one command; returns (outcome, data) with data the word of a read."""
        if op == OP_INSERT:
            return self.insert(rule, ranges), 0
        if op == OP_DELETE:
            return self.delete(rule), 0
        if op == OP_CLEAR:
            return self.clear(), 0
        if op == OP_READ:
            return self.read(macro, word)
        raise ValueError(f"unknown op {op}")

    def initialize(self):
        for macro, words in enumerate(MACRO_WORDS):
            for word in range(words):
                self._write(macro, word, 0)
        for macro in (MACRO_BITMAP_A, MACRO_BITMAP_B):
            self._write(macro, LIVE_WORD, 1 | 1 << 32)
            for spare in range(1, 4):
                self._write(macro, LIVE_WORD + spare, 1)
        self.present = 0
        self.ranges = [None] * RULES
        self.last_stats = WalkStats()
        self.last_stats.cleared_words = sum(MACRO_WORDS)
        if self.self_check:
            self.check_tables()
        return OUTCOME_DONE

    def clear(self):
        return self.initialize()

    def read(self, macro, word):
        if macro > MACRO_BITMAP_B:
            return OUTCOME_REJECTED, None
        return OUTCOME_DONE, self.read_word(macro, word & 0xFF)

    def insert(self, rule, ranges):
        ranges = tuple((int(low), int(high)) for low, high in ranges)
        if len(ranges) != CHUNKS or not all(0 <= v <= 255 for pair in ranges for v in pair):
            raise ValueError("ranges must be six (low, high) pairs of bytes")
        if self.present >> rule & 1:
            self.last_stats = WalkStats()
            self.last_plan = None
            self.last_writes = []
            return OUTCOME_REJECTED
        return self._walk(OP_INSERT, rule, ranges)

    def delete(self, rule):
        if not self.present >> rule & 1:
            self.last_stats = WalkStats()
            self.last_plan = None
            self.last_writes = []
            return OUTCOME_REJECTED
        return self._walk(OP_DELETE, rule, self.ranges[rule])

    # walk

    def _walk(self, op, rule, ranges):
        stats = WalkStats()
        self.last_stats = stats
        self.last_plan = WalkPlan(op, rule, ranges)
        self.last_writes = []
        self._log = self.last_writes
        before_rules = (self.present, list(self.ranges))
        if op == OP_INSERT:
            after_present = self.present | 1 << rule
        else:
            after_present = self.present & ~(1 << rule)
        after_ranges = list(self.ranges)
        after_ranges[rule] = ranges if op == OP_INSERT else None

        if self.self_check:
            self._guard = self._reachable()
        try:
            outcome = self._walk_tables(op, rule, ranges, stats, before_rules,
                                        (after_present, after_ranges))
        finally:
            self._guard = None
            self._log = None

        if outcome == OUTCOME_DONE:
            self.present = after_present
            self.ranges = after_ranges
        if self.self_check:
            self.check_tables()
        return outcome

    def _walk_tables(self, op, rule, ranges, stats, before_rules, after_rules):
        rule_bit = 1 << rule
        before = [self.live_vector(t) for t in range(len(TABLES))]
        after = [None] * len(TABLES)
        new = [0] * len(TABLES)
        remaps = [None] * 6
        plan = self.last_plan

        try:
            for k in CHUNK_TABLES:
                stats.failed_table = k
                array = self._load(k, self.phase0_rows, before[k], stats)
                table_plan = TablePlan(k, before[k])
                plan.tables.append(table_plan)
                low, high = ranges[k]
                remap = {}
                for value in range(256):
                    table_plan.overflow_at = value
                    present_class = self.p0_class(k, value)
                    candidate = self.bitmap(k, present_class)
                    if op == OP_INSERT:
                        if low <= value <= high:
                            candidate |= rule_bit
                    else:
                        candidate &= ~rule_bit
                    stats.candidates += 1
                    answer = array.answer(candidate, True)
                    if answer != present_class:
                        if remap.get(present_class, answer) != answer:
                            raise ModelError(f"chunk {k} class {present_class} splits two ways")
                        remap[present_class] = answer
                table_plan.overflow_at = None
                after[k], new[k] = self._finish_table(k, array, stats)
                table_plan.new_rows = new[k]
                remaps[k] = remap
                self._write_remap(k, remap)

            for j in range(3):
                table = 6 + j
                stats.failed_table = table
                self._pair_table(table, 2 * j, 2 * j + 1, before, after, new, stats)

            stats.failed_table = P2_TABLE
            self._pair_table(P2_TABLE, 6, 7, before, after, new, stats)
        except _Overflow:
            plan.overflow = (stats.failed_table, plan.tables[-1].overflow_at)
            return OUTCOME_OVERFLOW
        stats.failed_table = None

        self._phase3(before, after, new, stats)

        if self.self_check:
            self._check_mixed(before_rules, after_rules, remaps, op, ranges)

        self._switch(op, ranges, remaps, stats)

        for macro in (MACRO_BITMAP_A, MACRO_BITMAP_B):
            for spare in range(4):
                self._write(macro, LIVE_WORD + spare, self.mem[macro][AFTER_WORD + spare])
        return OUTCOME_DONE

    def _load(self, table_number, rows, live, stats):
        array = ClassMatch(rows)
        for row in bits(live):
            array.load(row, self.bitmap(table_number, row))
            stats.loads += 1
        return array

    def _finish_table(self, table_number, array, stats):
        table = TABLES[table_number]
        new_rows = array.new_rows()
        for row in new_rows:
            self._write(table.macro, table.base + row, array.bitmap[row])
            stats.row_writes += 1
        after = array.after_vector()

        # the spare word is shared by two phase-0 tables, so its other half is kept
        word = AFTER_WORD + table.spare
        mask = ((1 << table.width) - 1) << table.shift
        value = (self.mem[table.macro][word] & ~mask) | (after << table.shift)
        self._write(table.macro, word, value)
        stats.row_writes += 1

        new_vector = 0
        for row in new_rows:
            new_vector |= 1 << row
        return after, new_vector

    def _write_remap(self, k, remap):
        table = TABLES[k]
        base = REMAP_WORD + 4 * (k // 2)
        for index in range(4):
            value = 0
            for byte in range(8):
                present_class = 8 * index + byte
                if present_class in remap:
                    value |= (0x80 | remap[present_class]) << (8 * byte)
            self._write(table.macro, base + index, value)

    def _pair_table(self, table_number, first, second, before, after, new, stats):
        rows = self.class_rows
        array = self._load(table_number, rows, before[table_number], stats)
        union_a = list(bits(before[first] | after[first]))
        union_b = list(bits(before[second] | after[second]))
        table_plan = TablePlan(table_number, before[table_number])
        table_plan.operand_x = before[first] | after[first]
        table_plan.operand_y = before[second] | after[second]
        table_plan.new_x = new[first]
        table_plan.new_y = new[second]
        self.last_plan.tables.append(table_plan)
        issued = 0
        if table_number == P2_TABLE:
            macro = MACRO_P2
            group_bits = 4
            address_bits = 2
        else:
            macro = MACRO_P1 + table_number - 6
            group_bits = 2
            address_bits = 3

        for x in union_a:
            bitmap_x = self.bitmap(first, x)
            x_after = after[first] >> x & 1
            group_answers = []
            for position, y in enumerate(union_b):
                candidate = bitmap_x & self.bitmap(second, y)
                counted = bool(x_after and after[second] >> y & 1)
                stats.candidates += 1
                table_plan.overflow_at = issued
                answer = array.answer(candidate, counted)
                issued += 1
                group_answers.append((y, answer))
                group = y >> group_bits
                last = position + 1 == len(union_b) or union_b[position + 1] >> group_bits != group
                if not last:
                    continue

                answers_new = any(array.new[a] for _, a in group_answers)
                operands_new = bool(new[first] >> x & 1) or any(new[second] >> b & 1 for b, _ in group_answers)
                if answers_new and not operands_new:
                    raise ModelError(f"{TABLE_NAMES[table_number]}: new class from two old operands")
                if self._word_needed(answers_new, operands_new):
                    value = 0
                    for b, a in group_answers:
                        value |= a << (8 * (b & ((1 << group_bits) - 1)))
                    address = (x << address_bits) | group
                    self._write(macro, address, value)
                group_answers = []

        table_plan.overflow_at = None
        after[table_number], new[table_number] = self._finish_table(table_number, array, stats)
        table_plan.new_rows = new[table_number]

    def _word_needed(self, answers_new, operands_new):
        # a word with a new operand holds the entries of mixed pairs, which
        # lookups reach during the switch even where the answer is an old class
        return operands_new

    def _phase3(self, before, after, new, stats):
        union_x = list(bits(before[P2_TABLE] | after[P2_TABLE]))
        union_y = before[8] | after[8]
        table_plan = TablePlan(P2_TABLE + 1, 0)
        table_plan.operand_x = before[P2_TABLE] | after[P2_TABLE]
        table_plan.operand_y = union_y
        table_plan.new_x = new[P2_TABLE]
        table_plan.new_y = new[8]
        self.last_plan.phase3 = table_plan
        for x in union_x:
            bitmap_x = self.bitmap(P2_TABLE, x)
            x_new = new[P2_TABLE] >> x & 1
            for group in range(4):
                members = (union_y >> (16 * group)) & 0xFFFF
                if not members:
                    continue
                if not (x_new or (new[8] >> (16 * group)) & members):
                    continue
                value = 0
                for slot in bits(members):
                    y = 16 * group + slot
                    common = bitmap_x & self.bitmap(8, y)
                    if common:
                        value |= (0x40 | lowest_bit(common)) << (8 * slot)
                self._write(MACRO_P3, (x << 2) | group, value)
                stats.phase3_words += 1

    def _switch(self, op, ranges, remaps, stats):
        for k in CHUNK_TABLES:
            remap = remaps[k]
            low, high = ranges[k]
            if op == OP_DELETE:
                first, last = 0, 63
            else:
                first, last = low >> 2, high >> 2
            switch_plan = SwitchPlan(k, bool(remap), first, last, set())
            self.last_plan.switch.append(switch_plan)
            if not remap:
                continue
            for word in range(64):
                old = self.mem[MACRO_P0 + k][word]
                value = 0
                changed = False
                for slot in range(4):
                    chunk_value = 4 * word + slot
                    present_class = (old >> (5 * slot)) & 0x1F
                    moves = present_class in remap and (op == OP_DELETE or low <= chunk_value <= high)
                    if moves:
                        present_class = remap[present_class]
                        changed = True
                    value |= present_class << (5 * slot)
                if changed:
                    self._write(MACRO_P0 + k, word, value)
                    switch_plan.changed.add(word)
                    stats.switch_words += 1

    # self-checks

    def _chunk_bitmaps(self, k, present, ranges):
        result = [0] * 256
        for rule in bits(present):
            low, high = ranges[rule][k]
            bit = 1 << rule
            for value in range(low, high + 1):
                result[value] |= bit
        return result

    def check_tables(self):
        """Every key's table answer equals the rule matcher (exhaustive over classes)."""
        level = []
        for k in CHUNK_TABLES:
            truth = self._chunk_bitmaps(k, self.present, self.ranges)
            level.append({(self.p0_class(k, v), truth[v]) for v in range(256)})
        pairs = []
        for j in range(3):
            pairs.append({(self.p1_class(j, a, b), ta & tb)
                          for a, ta in level[2 * j] for b, tb in level[2 * j + 1]})
        joined = {(self.p2_class(x, y), tx & ty) for x, tx in pairs[0] for y, ty in pairs[1]}
        for x, tx in joined:
            for y, ty in pairs[2]:
                common = tx & ty
                expected = (True, lowest_bit(common)) if common else (False, 0)
                if self.p3_result(x, y) != expected:
                    raise ModelError(f"table answer {self.p3_result(x, y)} for p2 class {x}, "
                                     f"p1 table 2 class {y}; rules give {expected}")

    def _check_mixed(self, before_rules, after_rules, remaps, op, ranges):
        # every key, with each chunk at its class before or after the switch,
        # must give the answer of the rule set before or of the set after
        level = []
        for k in CHUNK_TABLES:
            truth_before = self._chunk_bitmaps(k, *before_rules)
            truth_after = self._chunk_bitmaps(k, *after_rules)
            low, high = ranges[k]
            entries = set()
            for value in range(256):
                old = self.p0_class(k, value)
                moves = old in remaps[k] and (op == OP_DELETE or low <= value <= high)
                new = remaps[k][old] if moves else old
                for present_class in (old, new):
                    entries.add((present_class, truth_before[value], truth_after[value]))
            level.append(entries)
        pairs = []
        for j in range(3):
            pairs.append({(self.p1_class(j, a, b), ba & bb, aa & ab)
                          for a, ba, aa in level[2 * j] for b, bb, ab in level[2 * j + 1]})
        joined = {(self.p2_class(x, y), bx & by, ax & ay)
                  for x, bx, ax in pairs[0] for y, by, ay in pairs[1]}
        for x, bx, ax in joined:
            for y, by, ay in pairs[2]:
                answers = set()
                for common in (bx & by, ax & ay):
                    answers.add((True, lowest_bit(common)) if common else (False, 0))
                if self.p3_result(x, y) not in answers:
                    raise ModelError(f"during the switch p2 class {x}, p1 table 2 class {y} "
                                     f"answers {self.p3_result(x, y)}, neither of {sorted(answers)}")

    def _reachable(self):
        chunk = [{self.p0_class(k, v) for v in range(256)} for k in CHUNK_TABLES]
        pairs = [{self.p1_class(j, a, b) for a in chunk[2 * j] for b in chunk[2 * j + 1]}
                 for j in range(3)]
        joined = {self.p2_class(x, y) for x in pairs[0] for y in pairs[1]}
        return chunk, pairs, joined

    def _guard_write(self, macro, word, value):
        chunk, pairs, joined = self._guard
        old = self.mem[macro][word]
        if macro == MACRO_P3 or macro == MACRO_P2:
            x = word >> 2
            slots = [(16 * (word & 3) + s, 8 * s) for s in range(16)]
            if macro == MACRO_P2:
                reach_x, reach_y = pairs[0], pairs[1]
            else:
                reach_x, reach_y = joined, pairs[2]
        else:
            j = macro - MACRO_P1
            x = word >> 3
            slots = [(4 * (word & 7) + s, 8 * s) for s in range(4)]
            reach_x, reach_y = chunk[2 * j], chunk[2 * j + 1]
        if x not in reach_x:
            return
        for y, shift in slots:
            if y in reach_y and (old >> shift & 0xFF) != (value >> shift & 0xFF):
                raise ModelError(f"{MACRO_NAMES[macro]} word {word}: a walk changed a slot "
                                 f"that lookups reach before the switch")


class LookupPipe:
    """Lookup ports, one call per core clock cycle."""

    def __init__(self, model):
        self.model = model
        self.stages = [None] * LATENCY

    def step(self, valid, key=0, tag=0, rst_n=1, force_miss=False):
        """Inputs presented in this cycle; returns (result_valid, hit, rule, tag) shown in it."""
        result = self.stages[LATENCY - 1]
        if result is None:
            outputs = (0, 0, 0, 0)
        else:
            outputs = (1, int(result["hit"]), result["rule"], result["tag"])

        if not rst_n:
            self.stages = [None] * LATENCY
            return outputs

        model = self.model
        stages = [None] + self.stages[:-1]
        if valid:
            stages[0] = {"chunks": key_chunks(key), "tag": tag & 0xFFFF, "force": bool(force_miss)}
        for index, entry in enumerate(stages):
            if entry is None:
                continue
            if index == 1:
                entry["classes"] = [model.p0_class(k, entry["chunks"][k]) for k in range(CHUNKS)]
            elif index == 2:
                c = entry["classes"]
                entry["pairs"] = [model.p1_class(j, c[2 * j], c[2 * j + 1]) for j in range(3)]
            elif index == 3:
                entry["joined"] = model.p2_class(entry["pairs"][0], entry["pairs"][1])
            elif index == 4:
                entry["hit"], entry["rule"] = model.p3_result(entry["joined"], entry["pairs"][2])
            elif index == 5 and entry["force"]:
                entry["hit"], entry["rule"] = False, 0
        self.stages = stages
        return outputs


# AHB register map

REG_CTRL = 0x000
REG_STATUS = 0x004
REG_CMD = 0x008
REG_RANGE = 0x00C
REG_TABLE_ADDR = 0x024
REG_TABLE_DATA = 0x028
REG_CYCLES = 0x038

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_OVERFLOW = 1 << 2
STATUS_ABORTED = 1 << 3
STATUS_READY = 1 << 4
STATUS_REJECTED = 1 << 5

RANGE_RESET = 0x0000FF00
HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3
HSIZE_WORD = 2


class AhbSlave:
    """AHB-Lite register file on hclk, one call per fabric clock cycle.

    `ready` and `core_idle` stand for the synchronized core levels.  An accepted
    CMD write leaves its fields in `request`; `answer()` returns the outcome,
    which shows at the next rising edge.
    """

    def __init__(self, ready=True):
        self.ready = ready
        self.core_idle = True
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.done = False
        self.overflow = False
        self.aborted = False
        self.rejected = False
        self.cmd = 0
        self.ranges = [RANGE_RESET] * CHUNKS
        self.table_addr = 0
        self.table_data = [0] * 4
        self.cycles = 0
        self.request = None
        self.pending_answer = None
        self.data_phase = None
        self.error = 0

    def busy(self):
        return self.request is not None or not self.core_idle

    def status(self):
        value = 0
        if self.busy():
            value |= STATUS_BUSY
        if self.done:
            value |= STATUS_DONE
        if self.overflow:
            value |= STATUS_OVERFLOW
        if self.aborted:
            value |= STATUS_ABORTED
        if self.ready:
            value |= STATUS_READY
        if self.rejected:
            value |= STATUS_REJECTED
        return value

    def register(self, address):
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            return self.status()
        if address == REG_CMD:
            return self.cmd
        if REG_RANGE <= address < REG_TABLE_ADDR:
            return self.ranges[(address - REG_RANGE) >> 2]
        if address == REG_TABLE_ADDR:
            return self.table_addr
        if REG_TABLE_DATA <= address < REG_CYCLES:
            return self.table_data[(address - REG_TABLE_DATA) >> 2]
        if address == REG_CYCLES:
            return self.cycles
        raise KeyError(address)

    @staticmethod
    def mapped(address):
        return address & 3 == 0 and address <= REG_CYCLES

    def outputs(self):
        """(hreadyout, hresp, irq, hrdata) shown in the present cycle."""
        irq = int(bool(self.ctrl & 1) and self.done)
        if self.error == 1:
            return 0, 1, irq, 0
        if self.error == 2:
            return 1, 1, irq, 0
        if self.data_phase is not None and not self.data_phase[0]:
            return 1, 0, irq, self.register(self.data_phase[1])
        return 1, 0, irq, 0

    def answer(self, outcome, cycles=0, data=None):
        self.pending_answer = (outcome, cycles, data)

    def step(self, hsel, hwrite, htrans, hready, hsize, haddr, hwdata, hresetn=1):
        """Inputs of the present cycle; returns its outputs and takes the rising edge."""
        outputs = self.outputs()
        if not hresetn:
            ready = self.ready
            idle = self.core_idle
            self.reset()
            self.ready = ready
            self.core_idle = idle
            return outputs

        clear_done = False
        if self.data_phase is not None and self.data_phase[0]:
            clear_done = self._write(self.data_phase[1], hwdata & 0xFFFFFFFF)
        self.data_phase = None

        if self.pending_answer is not None:
            outcome, cycles, data = self.pending_answer
            self.pending_answer = None
            self.request = None
            self.done = True
            self.overflow = outcome == OUTCOME_OVERFLOW
            self.rejected = outcome == OUTCOME_REJECTED
            self.aborted = outcome == OUTCOME_ABORTED
            self.cycles = cycles & 0xFFFFFFFF
            if data is not None:
                self.table_data = [(data >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
        elif clear_done:
            self.done = False

        self.error = 2 if self.error == 1 else 0
        if hsel and hready and htrans >> 1 & 1:
            address = haddr & 0xFFF
            legal = self.mapped(address) and hsize == HSIZE_WORD
            if hwrite and address == REG_CMD and (self.busy() or not self.ready):
                legal = False
            if legal:
                self.data_phase = (bool(hwrite), address)
                if hwrite and address == REG_CMD:
                    # the request opens at the end of the data phase; a CMD write
                    # right behind this one must see busy already
                    self.request = "opening"
            else:
                self.error = 1
        return outputs

    def _write(self, address, data):
        if address == REG_CTRL:
            self.ctrl = data & 0x1
        elif address == REG_STATUS:
            return bool(data & STATUS_DONE)
        elif address == REG_CMD:
            self.cmd = data & 0x3F03
            self.overflow = False
            self.aborted = False
            self.rejected = False
            self.request = {
                "op": data & 3,
                "rule": (data >> 8) & 0x3F,
                "ranges": tuple((r & 0xFF, (r >> 8) & 0xFF) for r in self.ranges),
                "macro": self.table_addr & 0xF,
                "word": (self.table_addr >> 8) & 0xFF,
            }
        elif REG_RANGE <= address < REG_TABLE_ADDR:
            self.ranges[(address - REG_RANGE) >> 2] = data & 0xFFFF
        elif address == REG_TABLE_ADDR:
            self.table_addr = data & 0xFF0F
        return False
