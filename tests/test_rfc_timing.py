import random
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rfc_model as rfc  # noqa: E402
import rfc_timing as timing  # noqa: E402
import gen_cases  # noqa: E402

FULL = (0, 255)
ORIGIN = 1024


def timeline(pool=(0,)):
    return timing.Timeline(rfc.RfcModel(), ORIGIN, 0x1234567, list(pool))


class Handshake(unittest.TestCase):
    def test_start_two_edges_after_the_request(self):
        # the CMD address phase at hclk edge 490 raises the request at 1,229,120 ps,
        # 102 ps before clk edge 1098; the synchronized request is high in cycle 1099
        self.assertEqual(timing.start_cycle(490), (1099, 102))

    def test_answer_two_hclk_edges_after_the_acknowledge(self):
        # the acknowledge rises at clk edge 6709 (7,507,931 ps), first sampled at hclk edge 3003
        self.assertEqual(timing.answer_edge(6708), (3005, 1189))

    def test_chosen_edges_keep_clear_of_the_other_clock(self):
        line = timeline()
        for rule in range(4):
            line.run(rfc.OP_INSERT, rule, [(16 * rule, 16 * rule + 40)] + [FULL] * 5, delay=rule)
        for command in line.commands:
            self.assertGreaterEqual(timing.start_cycle(command.address_edge)[1], timing.EDGE_MARGIN_PS)
            self.assertGreaterEqual(timing.answer_edge(command.end)[1], timing.EDGE_MARGIN_PS)
            self.assertEqual(timing.start_cycle(command.address_edge)[0], command.start)


class CommandLengths(unittest.TestCase):
    def test_short_commands_without_lookups(self):
        line = timeline()
        line.run(rfc.OP_INSERT, 9, [FULL] * 6)
        lengths = {}
        for macro in (0, 5, 6, 9, 10, 11, 12, 13, 15):
            lengths[macro] = line.run(rfc.OP_READ, macro=macro, word=3).cycles
        self.assertEqual(lengths, {0: 5, 5: 5, 6: 5, 9: 5, 10: 5, 11: 5, 12: 5, 13: 2, 15: 2})
        self.assertEqual(line.run(rfc.OP_INSERT, 9, [FULL] * 6).cycles, 2)
        self.assertEqual(line.run(rfc.OP_DELETE, 8).cycles, 2)

    def test_clear_without_lookups(self):
        # 320 entries pushed one per cycle from S+1, the last granted in S+321,
        # the queue empty from S+322, four cycles of live vectors, end in S+327
        line = timeline()
        command = line.run(rfc.OP_CLEAR)
        self.assertEqual(command.cycles, 328)
        self.assertEqual(command.forced, (command.start, command.start + 322))

    def test_first_walk_from_the_step_table(self):
        # one live class per table, one new row each, every chunk value moves
        chunk = [3 + 2 + 3 + 256 + 6 + 5 + (3 if k < 4 else 1) + 4 + 1 for k in range(6)]
        pair = 3 + 2 + 4 + 3 + 4 + 6 + 5 + 1 + 1
        phase3 = 1 + 4 + 3 + 4 + 6
        switch = 6 * (6 + 4 * 64 + 3 + 1)
        last_drain_cycle = sum(chunk) + 4 * pair + phase3 + switch + 6
        command = timeline().run(rfc.OP_INSERT, 0, [FULL] * 6)
        self.assertEqual(command.end, command.start + last_drain_cycle + 14)
        self.assertEqual(command.cycles, 3445)

    def test_second_walk_as_the_design_runs_it(self):
        # measured on the RTL in simulation with no lookups
        line = timeline()
        line.run(rfc.OP_INSERT, 3, [(10, 20)] + [FULL] * 5)
        self.assertEqual(line.run(rfc.OP_INSERT, 4, [(0, 200)] * 6).cycles, 3151)

    def test_read_waits_for_an_idle_slot(self):
        line = timeline()
        quiet = line.run(rfc.OP_READ, macro=rfc.MACRO_P3, word=2).cycles
        # a lookup in every cycle for 200 cycles from 40 before the start holds
        # phase 3 until four cycles after the last one, and the end is two later
        busy = line.run(rfc.OP_READ, macro=rfc.MACRO_P3, word=2, traffic=(200, 0, 0, 200), lead=40)
        self.assertEqual(quiet, 5)
        self.assertEqual(busy.end, busy.window.first + 199 + 4 + 1 + 2)


class Stalls(unittest.TestCase):
    def walk_cycles(self, traffic):
        line = timeline(pool=[rfc.make_key([value] * 6) for value in range(0, 256, 7)])
        line.run(rfc.OP_INSERT, 1, [(20, 90)] * 6)
        line.run(rfc.OP_INSERT, 2, [(60, 200), FULL, (0, 30), FULL, (100, 140), FULL])
        command = line.run(rfc.OP_DELETE, 1, traffic=traffic)
        return command.cycles, line

    def test_lookups_only_delay_a_walk(self):
        quiet, _ = self.walk_cycles(None)
        load, line = self.walk_cycles((2, 1, 0, 20000))
        bursts, _ = self.walk_cycles((64, 32, 67, 20000))
        self.assertLess(quiet, load)
        self.assertLess(quiet, bursts)
        # at one idle slot in three the walk stays well inside the budget
        self.assertLess(load, 40000)
        self.assertEqual(line.check_lookups(line.lookups()), [])

    def test_queue_never_overfills(self):
        line = timeline(pool=[random.Random(5).getrandbits(48) for _ in range(64)])
        for rule in range(6):
            line.run(rfc.OP_INSERT, rule, [(11 * rule, 11 * rule + 90)] * 6, traffic=(64, 32, 67, None))
        self.assertEqual(len(line.core.queue), 0)
        self.assertEqual(line.check_lookups(line.lookups()), [])


class LookupAnswers(unittest.TestCase):
    def test_switch_changes_answers_inside_the_walk(self):
        key = rfc.make_key([40] * 6)
        line = timeline(pool=[key])
        command = line.run(rfc.OP_INSERT, 5, [(30, 50)] * 6, traffic=(2, 1, 0, None))
        results = line.lookups()
        during = [hit for cycle, _, _, hit, _ in results if command.start <= cycle <= command.end]
        self.assertIn(False, during)
        self.assertIn(True, during)
        self.assertEqual(during, sorted(during))
        self.assertEqual(line.check_lookups(results), [])

    def test_clear_misses_from_its_start_cycle(self):
        key = rfc.make_key([1] * 6)
        line = timeline(pool=[key])
        line.run(rfc.OP_INSERT, 0, [FULL] * 6)
        command = line.run(rfc.OP_CLEAR, traffic=(2, 1, 0, 3000))
        results = line.lookups()
        self.assertIn(command.start, [cycle for cycle, _, _, _, _ in results])
        self.assertLess(command.forced[1], results[-1][0])
        for cycle, _, _, hit, _ in results:
            self.assertEqual(hit, cycle < command.start, cycle)
        self.assertEqual(line.check_lookups(results), [])

    def test_clear_start_lookup_unforced_mixes_rule_sets(self):
        # the clear case: left unforced, the lookup in S answers rule 0, which
        # neither the rule set before (rule 2) nor the empty set gives
        line = gen_cases.run_timeline(gen_cases.clear_commands(), gen_cases.Rng(0xC1EA2),
                                      [gen_cases.CLEAR_KEY])[2]
        command = next(c for c in line.commands if c.op == rfc.OP_CLEAR)
        self.assertEqual([line.traffic.valid[command.start + d] for d in (-2, -1, 0)], [0, 0, 1])
        results = line.lookups()
        first = next(r for r in results if r[0] == command.start)
        self.assertEqual(first[3:], (False, 0))
        self.assertEqual(timing.rule_answer(command.before, gen_cases.CLEAR_KEY), (True, 2))
        self.assertEqual(line.check_lookups(results), [])

        command.forced = (command.start + 1, command.forced[1])
        problems = line.check_lookups(line.lookups())
        self.assertEqual(len(problems), 1)
        self.assertIn(f"lookup in cycle {command.start} key {gen_cases.CLEAR_KEY:012x}: (True, 0)", problems[0])

    def test_checker_catches_a_wrong_answer(self):
        key = rfc.make_key([40] * 6)
        line = timeline(pool=[key])
        line.run(rfc.OP_INSERT, 5, [(30, 50)] * 6, traffic=(2, 1, 0, 500))
        results = line.lookups()
        self.assertEqual(line.check_lookups(results), [])
        cycle, key, tag, hit, rule = results[0]
        results[0] = (cycle, key, tag, True, 9)
        self.assertEqual(len(line.check_lookups(results)), 1)


class Traffic(unittest.TestCase):
    def test_xorshift_sequence(self):
        # the testbench steps the same generator once per core cycle
        state = 1
        states = []
        for _ in range(3):
            state = timing.xorshift(state)
            states.append(state)
        self.assertEqual(states, [270369, 67634689, 2647435461])

    def test_window_pattern(self):
        window = timing.Window(100, 2, 1, 0)
        self.assertEqual([window.valid(100 + i, 99) for i in range(6)], [True, True, False, True, True, False])
        window = timing.Window(0, 0, 0, 30)
        self.assertTrue(window.valid(5, 129))
        self.assertFalse(window.valid(5, 130))


if __name__ == "__main__":
    unittest.main()
