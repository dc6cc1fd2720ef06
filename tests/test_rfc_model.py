import random
import shutil
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import rfc_model as rfc  # noqa: E402

FULL = (0, 255)


def brute_force(rules, key):
    chunks = [(key >> (40 - 8 * k)) & 0xFF for k in range(6)]
    for rule in sorted(rules):
        if all(low <= chunks[k] <= high for k, (low, high) in enumerate(rules[rule])):
            return True, rule
    return False, 0


def random_ranges(rng):
    ranges = []
    for _ in range(6):
        draw = rng.random()
        if draw < 0.3:
            ranges.append(FULL)
        elif draw < 0.35:
            high = rng.randrange(255)
            ranges.append((high + 1 + rng.randrange(255 - high), high))
        else:
            ranges.append(tuple(sorted((rng.randrange(256), rng.randrange(256)))))
    return ranges


def probe_keys(rng, rules, count):
    keys = [0, (1 << 48) - 1]
    for _ in range(count):
        if rules and rng.random() < 0.7:
            chunks = []
            for low, high in rules[rng.choice(sorted(rules))]:
                value = rng.choice([low, high, low - 1, high + 1, rng.randrange(256)])
                chunks.append(min(255, max(0, value)))
            keys.append(rfc.make_key(chunks))
        else:
            keys.append(rng.getrandbits(48))
    return keys


def differences(model, rules, keys):
    return [key for key in keys if model.lookup(key) != brute_force(rules, key)]


class AnswerRuleModel(rfc.RfcModel):
    """Writes a pair word only when one of its answers is a new class."""

    def _word_needed(self, answers_new, operands_new):
        return answers_new


class RandomSequences(unittest.TestCase):
    def run_sequence(self, seed, class_rows, steps):
        rng = random.Random(seed)
        model = rfc.RfcModel(class_rows=class_rows)
        rules = {}
        outcomes = set()
        for _ in range(steps):
            draw = rng.random()
            if draw < 0.03:
                self.assertEqual(model.clear(), rfc.OUTCOME_DONE)
                rules = {}
                outcomes.add("clear")
            elif draw < 0.35 and rules:
                rule = rng.choice(sorted(rules)) if rng.random() < 0.85 else rng.randrange(64)
                outcome = model.delete(rule)
                if rule not in rules:
                    self.assertEqual(outcome, rfc.OUTCOME_REJECTED)
                elif outcome == rfc.OUTCOME_DONE:
                    del rules[rule]
                else:
                    self.assertEqual(outcome, rfc.OUTCOME_OVERFLOW)
                outcomes.add(("delete", outcome))
            else:
                rule = rng.randrange(64)
                ranges = random_ranges(rng)
                outcome = model.insert(rule, ranges)
                if rule in rules:
                    self.assertEqual(outcome, rfc.OUTCOME_REJECTED)
                elif outcome == rfc.OUTCOME_DONE:
                    rules[rule] = ranges
                else:
                    self.assertEqual(outcome, rfc.OUTCOME_OVERFLOW)
                outcomes.add(("insert", outcome))
            self.assertEqual(set(model.present_rules()), set(rules))
            keys = probe_keys(rng, rules, 60)
            self.assertEqual(differences(model, rules, keys), [])
        return outcomes

    def test_full_size(self):
        for seed in range(6):
            self.run_sequence(seed, 64, 30)

    def test_small_arrays_overflow(self):
        outcomes = set()
        for seed, rows in enumerate((40, 24, 12, 8)):
            outcomes |= self.run_sequence(100 + seed, rows, 30)
        self.assertIn(("insert", rfc.OUTCOME_OVERFLOW), outcomes)
        self.assertIn(("insert", rfc.OUTCOME_REJECTED), outcomes)
        self.assertIn(("insert", rfc.OUTCOME_DONE), outcomes)


class WalkRules(unittest.TestCase):
    def test_initial_state(self):
        model = rfc.RfcModel()
        for macro in range(13):
            for word, value in enumerate(model.mem[macro]):
                expected = 0
                if macro in (rfc.MACRO_BITMAP_A, rfc.MACRO_BITMAP_B):
                    expected = {224: 0x0000000100000001, 225: 1, 226: 1, 227: 1}.get(word, 0)
                self.assertEqual(value, expected, (macro, word))

    def test_rejected_commands_write_nothing(self):
        model = rfc.RfcModel()
        model.insert(4, [(10, 20)] * 6)
        dump = model.table_dump()
        self.assertEqual(model.insert(4, [FULL] * 6), rfc.OUTCOME_REJECTED)
        self.assertEqual(model.delete(5), rfc.OUTCOME_REJECTED)
        self.assertEqual(model.read(13, 0), (rfc.OUTCOME_REJECTED, None))
        self.assertEqual(model.table_dump(), dump)

    def test_design_review_insert_delete_reinsert(self):
        model = rfc.RfcModel()
        key = 0x050505050505
        self.assertEqual(model.insert(0, [(0, 127)] * 6), rfc.OUTCOME_DONE)
        self.assertEqual(model.lookup(key), (True, 0))
        self.assertEqual(model.delete(0), rfc.OUTCOME_DONE)
        self.assertEqual(model.lookup(key), (False, 0))
        self.assertEqual(model.insert(5, [(200, 255)] * 6), rfc.OUTCOME_DONE)
        self.assertEqual(model.lookup(key), (False, 0))
        self.assertEqual(model.lookup(0xC8C8C8C8C8C8), (True, 5))
        self.assertEqual(model.class_counts(), [2] * 10)

    def test_one_class_changes_everywhere(self):
        # second insert puts every chunk class in a new class, so the switch
        # passes through keys with mixed old and new classes
        model = rfc.RfcModel()
        model.insert(0, [(0, 127)] * 6)
        self.assertEqual(model.insert(1, [FULL] * 6), rfc.OUTCOME_DONE)
        self.assertEqual(model.lookup(0x050505050505), (True, 0))
        self.assertEqual(model.lookup(0x05050505FF05), (True, 1))

    def test_remap_and_after_words(self):
        model = rfc.RfcModel()
        model.insert(2, [(8, 15)] + [FULL] * 5)
        bitmap_a = model.mem[rfc.MACRO_BITMAP_A]
        # chunk 0: values 8..15 leave class 0 for new class 1
        self.assertEqual(bitmap_a[232], 0x81)
        self.assertEqual(bitmap_a[233:236], [0, 0, 0])
        self.assertEqual(bitmap_a[1], 1 << 2)
        self.assertEqual(bitmap_a[224], 0x0000000200000003)
        self.assertEqual(bitmap_a[228], bitmap_a[224])
        self.assertEqual(model.p0_class(0, 7), 0)
        self.assertEqual(model.p0_class(0, 8), 1)
        self.assertEqual(model.p0_class(0, 15), 1)
        self.assertEqual(model.p0_class(0, 16), 0)
        # chunk 2: every value moves, class 0 dies
        self.assertEqual(bitmap_a[236], 0x81)

    def test_overflow_keeps_rule_set(self):
        model = rfc.RfcModel(class_rows=8)
        rules = {}
        rng = random.Random(7)
        overflowed = False
        for rule in range(40):
            live = [model.mem[m][224:228] for m in (rfc.MACRO_BITMAP_A, rfc.MACRO_BITMAP_B)]
            ranges = [tuple(sorted((rng.randrange(256), rng.randrange(256)))) for _ in range(6)]
            outcome = model.insert(rule, ranges)
            if outcome == rfc.OUTCOME_OVERFLOW:
                overflowed = True
                self.assertEqual([model.mem[m][224:228] for m in (rfc.MACRO_BITMAP_A, rfc.MACRO_BITMAP_B)], live)
                self.assertNotIn(rule, model.present_rules())
            else:
                rules[rule] = ranges
            self.assertEqual(differences(model, rules, probe_keys(rng, rules, 40)), [])
        self.assertTrue(overflowed)
        self.assertEqual(model.clear(), rfc.OUTCOME_DONE)
        self.assertEqual(model.insert(1, [FULL] * 6), rfc.OUTCOME_DONE)
        self.assertEqual(model.lookup(0x123456789ABC), (True, 1))


class CheckersCatchFaults(unittest.TestCase):
    def test_corrupt_table_word_is_caught(self):
        model = rfc.RfcModel()
        model.insert(3, [(0, 99)] * 6)
        model.check_tables()
        model.mem[rfc.MACRO_P3][0] ^= 0x40
        with self.assertRaises(rfc.ModelError):
            model.check_tables()

    def test_wrong_expectation_is_caught(self):
        model = rfc.RfcModel()
        rules = {9: [(0, 99)] * 6}
        model.insert(9, rules[9])
        keys = [0x636363636363, 0x646363636363, 0x000000000000]
        self.assertEqual(differences(model, rules, keys), [])
        wrong = {9: [(0, 100)] + [(0, 99)] * 5}
        self.assertEqual(differences(model, wrong, keys), [0x646363636363])

    def test_answer_only_word_rule_is_caught(self):
        # the mixed-state check rejects a walk that leaves mixed pairs stale
        model = AnswerRuleModel()
        model.insert(0, [(0, 127)] * 6)
        with self.assertRaises(rfc.ModelError):
            model.insert(1, [FULL] * 6)

    def test_generator_check_fails_on_edited_trace(self):
        if not gen_cases.generated_files(gen_cases.CASES):
            self.fail("tests/cases holds no generated traces")
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch)
            for path in gen_cases.CASES.glob("*.hex"):
                shutil.copy(path, folder / path.name)
            self.assertTrue(gen_cases.check(folder))
            expect = folder / "review_expect.hex"
            lines = expect.read_text().split("\n")
            lines[10] = lines[10][:1] + ("0" if lines[10][1] == "1" else "1") + lines[10][2:]
            expect.write_text("\n".join(lines))
            self.assertFalse(gen_cases.check(folder))


class LookupTiming(unittest.TestCase):
    def test_result_six_cycles_later(self):
        model = rfc.RfcModel()
        model.insert(7, [(1, 1)] + [FULL] * 5)
        pipe = rfc.LookupPipe(model)
        inputs = [(1, 0x01AABBCCDDEE, 0x1234), (0, 0, 0), (1, 0x02AABBCCDDEE, 0xBEEF), (1, 0x010000000000, 0x0001)]
        outputs = [pipe.step(*line) for line in inputs + [(0, 0, 0)] * 8]
        for cycle, line in enumerate(outputs):
            if cycle == 6:
                self.assertEqual(line, (1, 1, 7, 0x1234))
            elif cycle == 8:
                self.assertEqual(line, (1, 0, 0, 0xBEEF))
            elif cycle == 9:
                self.assertEqual(line, (1, 1, 7, 0x0001))
            else:
                self.assertEqual(line[:2], (0, 0))

    def test_forced_miss_and_reset(self):
        model = rfc.RfcModel()
        model.insert(0, [FULL] * 6)
        pipe = rfc.LookupPipe(model)
        pipe.step(1, 0, 5, force_miss=True)
        pipe.step(1, 0, 6)
        outputs = [pipe.step(0) for _ in range(5)]
        self.assertEqual(outputs[4], (1, 0, 0, 5))
        self.assertEqual(pipe.step(0), (1, 1, 0, 6))
        pipe.step(1, 0, 7)
        pipe.step(0, rst_n=0)
        self.assertTrue(all(pipe.step(0)[0] == 0 for _ in range(8)))


class AhbRegisters(unittest.TestCase):
    def setUp(self):
        self.slave = rfc.AhbSlave(ready=True)

    def cycle(self, select=0, write=0, trans=0, size=2, address=0, data=0, ready=1):
        return self.slave.step(select, write, trans, ready, size, address, data)

    def test_reset_values_and_read_timing(self):
        self.assertEqual(self.cycle(1, 0, 2, address=rfc.REG_RANGE), (1, 0, 0, 0))
        self.assertEqual(self.cycle(1, 0, 2, address=rfc.REG_STATUS), (1, 0, 0, 0x0000FF00))
        self.assertEqual(self.cycle(), (1, 0, 0, 0x10))
        self.assertEqual(self.cycle(), (1, 0, 0, 0))

    def test_error_is_two_cycles_and_has_no_effect(self):
        self.cycle(1, 1, 2, size=1, address=rfc.REG_CTRL)
        self.assertEqual(self.cycle(1, 0, 2, address=rfc.REG_CTRL, data=1, ready=0), (0, 1, 0, 0))
        self.assertEqual(self.cycle(1, 0, 2, address=rfc.REG_CTRL), (1, 1, 0, 0))
        self.assertEqual(self.cycle(), (1, 0, 0, 0))

    def test_command_done_and_irq(self):
        self.cycle(1, 1, 2, address=rfc.REG_CTRL)
        self.cycle(1, 1, 2, address=rfc.REG_CMD, data=1)
        self.cycle(1, 1, 2, address=rfc.REG_CMD, data=0x0501)
        self.assertEqual(self.slave.request["rule"], 5)
        self.assertEqual(self.cycle(1, 0, 2, address=rfc.REG_STATUS, ready=0), (0, 1, 0, 0))
        self.assertEqual(self.cycle(1, 0, 2, address=rfc.REG_STATUS), (1, 1, 0, 0))
        self.assertEqual(self.cycle(), (1, 0, 0, 0x11))

        self.slave.answer(rfc.OUTCOME_REJECTED, cycles=3)
        self.cycle(1, 1, 2, address=rfc.REG_STATUS)
        self.assertEqual(self.slave.status(), 0x32)
        self.assertEqual(self.cycle(data=2), (1, 0, 1, 0))
        self.assertEqual(self.slave.status(), 0x30)
        self.assertEqual(self.cycle()[2], 0)

        # a W1C of DONE at the edge of an answer leaves DONE set
        self.cycle(1, 1, 2, address=rfc.REG_STATUS)
        self.slave.answer(rfc.OUTCOME_DONE)
        self.cycle(data=2)
        self.assertEqual(self.slave.status(), 0x12)
        self.assertEqual(self.cycle()[2], 1)

if __name__ == "__main__":
    unittest.main()
