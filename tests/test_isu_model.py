"""Directed cases of the reference model with answers from the interface document."""

import pathlib
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import isu_cases  # noqa: E402
from isu_model import (FWD_DEPTH, SLOTS, THREADS, Isu, decode_packet, is_legal, issue_cycles,  # noqa: E402
                       op, packet, run, slot_result, taken_cycles)

# three registers of bank 0
ILLEGAL = packet(mac0=op(dest=1, a=0, b=4, c=8))


def east_cycles(trace, thread):
    """Cycles in which a slot carries an operation of the thread."""
    return [record.number for record in trace
            if any(out.valid and out.tag >> 6 == thread for out in record.slots)]


class Legality(unittest.TestCase):
    def test_repeated_register_counts_once(self):
        pkt = packet(mac0=op(a=4, b=4), alu=op(a=4, b=8), perm=op(a=12, b=12))
        self.assertFalse(is_legal(decode_packet(pkt)))
        self.assertTrue(is_legal(decode_packet(packet(mac0=op(a=4, b=4), alu=op(a=4, b=8)))))

    def test_one_write_per_bank(self):
        self.assertFalse(is_legal(decode_packet(packet(mac0=op(dest=1), alu=op(dest=5)))))
        self.assertTrue(is_legal(decode_packet(packet(mac0=op(dest=1), alu=op(dest=6)))))

    def test_unused_fields_ignored(self):
        # source c of the ALU and every field of an invalid operation do not count
        alu = op(a=0, b=4).encode() | 1 << 37 | 8 << 23
        invalid = op(dest=1, a=12, b=16, c=20).encode() & ~(1 << 39)
        pkt = alu << 80 | invalid | op(dest=5).encode() << 40
        self.assertTrue(is_legal(decode_packet(pkt)))

    def test_illegal_packet_dropped(self):
        illegal = packet(mac0=op(dest=1, a=0, b=4, c=8))
        trace = run([[(0, illegal), (0, packet(alu=op(dest=2)))], [], [], []], 12)
        self.assertEqual(taken_cycles(trace)[0], [0, 1])
        self.assertEqual(issue_cycles(trace)[0], [2])
        self.assertEqual(east_cycles(trace, 0), [6])


class Merging(unittest.TestCase):
    def test_interface_example(self):
        programs, cycles = isu_cases.merge_case()
        trace = run(programs, cycles)
        self.assertEqual(trace[22].issued, [1])
        self.assertEqual(trace[23].pointer, 2)
        self.assertEqual(trace[23].issued, [2, 0, 1])
        self.assertEqual(trace[24].pointer, 3)
        self.assertEqual(trace[24].issued, [3])

    def test_bank_limit_skips_one_head(self):
        programs = [[(4, packet(mac0=op(a=4, b=4), alu=op(a=4, b=8)))],
                    [(4, packet(perm=op(a=0)))],
                    [(4, packet(mac1=op(a=1)))],
                    []]
        trace = run(programs, 12)
        self.assertEqual(trace[5].issued, [0, 2])
        self.assertEqual(trace[6].issued, [1])

    def test_forwarded_source_needs_no_read(self):
        writer = packet(alu=op(dest=0, func=1))
        reader = packet(perm=op(a=0))
        # thread 1's v0 is forwarded in cycle 8, so both heads fit bank 0
        programs = [[(7, packet(mac0=op(a=4, b=8)))], [(0, writer), (6, reader)], [], []]
        trace = run(programs, 20)
        self.assertEqual(trace[8].issued, [0, 1])
        # once the window has passed it is read from the bank, and thread 1 waits
        late = FWD_DEPTH - 1
        programs = [[(8 + late, packet(mac0=op(a=4, b=8)))], [(0, writer), (7 + late, reader)], [], []]
        trace = run(programs, 20)
        self.assertEqual(trace[9 + late].issued, [0])
        self.assertEqual(trace[10 + late].issued, [1])

    def test_two_threads_share_one_slot(self):
        programs = [[(0, packet(mac0=op(func=t)))] * 40 for t in range(2)] + [[], []]
        trace = run(programs, 60)
        counts = [sum(1 for record in trace[10:50] if thread in record.issued) for thread in range(2)]
        self.assertEqual(counts, [20, 20])


class Timing(unittest.TestCase):
    def setUp(self):
        programs, cycles = isu_cases.latency_case()
        self.trace = run(programs, cycles)
        self.taken = taken_cycles(self.trace)
        self.issued = issue_cycles(self.trace)

    def test_issue_latency_is_five(self):
        single = self.taken[0][2]
        self.assertIn(single + 5, east_cycles(self.trace, 0))
        self.assertEqual(self.issued[0][2], single + 1)

    def test_forward_latency_is_two(self):
        producer, consumer = self.issued[0][3], self.issued[0][4]
        self.assertEqual(consumer - producer, 6)
        result_back = producer + 8
        self.assertIn(result_back + 2, east_cycles(self.trace, 0))
        self.assertTrue(self.trace[result_back].writeback[0][0])

    def test_mac_chain_every_six_cycles(self):
        chain = self.issued[1][4:]
        self.assertEqual([b - a for a, b in zip(chain, chain[1:])], [6, 6, 6])

    def test_operands_follow_results(self):
        producer = self.issued[0][3]
        consumer_east = self.trace[producer + 10].slots[1]
        results = {out.tag & 63: slot_result(*out.operands, out.func)
                   for out in self.trace[producer + 4].slots if out.valid}
        self.assertEqual(consumer_east.operands, (results[9], results[10], results[8]))


class WriteBack(unittest.TestCase):
    def test_lower_slot_wins_and_tag_error(self):
        model = Isu()
        model.step([True, False, False, False], [packet(alu=op(dest=1, func=3), perm=op(dest=2, func=4)), 0, 0, 0])
        for _ in range(6):
            model.step([False] * 4, [0] * 4)
        self.assertFalse(model.tag_err)
        wrong = [(False, 0, 0)] * SLOTS
        wrong[2] = (True, 1, 111)
        wrong[3] = (True, 5, 222)
        model.step([False] * 4, [0] * 4, writeback=wrong)
        self.assertTrue(model.tag_err)
        self.assertEqual(model.regfile[(0, 1)], 111)
        self.assertNotIn((0, 5), model.regfile)
        self.assertNotIn((0, 2), model.regfile)


def drop(model, threads, clear=False):
    """One cycle with an illegal packet offered on each of the threads."""
    valid = [thread in threads for thread in range(THREADS)]
    return model.step(valid, [ILLEGAL if offered else 0 for offered in valid], clear=clear)


def idle(model, clear=False):
    return model.step([False] * THREADS, [0] * THREADS, clear=clear)


class Status(unittest.TestCase):
    def test_thread_of_each_port(self):
        for thread in range(THREADS):
            model = Isu()
            idle(model)
            self.assertEqual(model.status(), 0x00)
            record = drop(model, [thread])
            self.assertEqual(record.taken, [t == thread for t in range(THREADS)])
            self.assertEqual(model.status(), thread << 6 | 0x04)

    def test_lowest_thread_in_one_cycle(self):
        for threads, first in (([0, 1, 2, 3], 0), ([1, 2, 3], 1), ([2, 3], 2), ([1, 3], 1), ([0, 3], 0)):
            model = Isu()
            drop(model, threads)
            self.assertEqual(model.status(), first << 6 | 0x04, threads)

    def test_later_errors_leave_thread(self):
        model = Isu()
        drop(model, [2])
        drop(model, [1])
        drop(model, [0, 3])
        self.assertEqual(model.status(), 0x84)

    def test_clear_then_new_thread(self):
        model = Isu()
        drop(model, [2])
        idle(model, clear=True)
        self.assertEqual(model.status(), 0x00)
        idle(model)
        drop(model, [1])
        self.assertEqual(model.status(), 0x44)

    def test_drop_with_clear_sets_again(self):
        model = Isu()
        drop(model, [2])
        drop(model, [3], clear=True)
        self.assertEqual(model.status(), 0xC4)
        drop(model, [1], clear=True)
        self.assertEqual(model.status(), 0x44)

    def test_thread_reads_zero_without_packet_error(self):
        model = Isu()
        drop(model, [3])
        idle(model, clear=True)
        model.tag_err = True
        self.assertEqual(model.status(), 0x02)
        self.assertEqual(model.status(mbist_mode=True, mbist_done=True, mbist_pass=True), 0x3A)

    def test_core_reset_clears_thread(self):
        model = Isu()
        drop(model, [3])
        self.assertEqual(model.status(), 0xC4)
        self.assertEqual(model.status(in_reset=True), 0x01)
        model.core_reset()
        self.assertEqual(model.status(), 0x00)
        idle(model)
        self.assertEqual(model.status(), 0x00)
        drop(model, [1])
        self.assertEqual(model.status(), 0x44)

    def test_clears_in_a_run(self):
        programs = [[], [(0, ILLEGAL), (6, ILLEGAL)], [(0, ILLEGAL)], []]
        trace = run(programs, 12, clears=(3, 7))
        self.assertEqual(taken_cycles(trace)[1], [0, 7])
        self.assertEqual(taken_cycles(trace)[2], [0])
        self.assertEqual([record.status for record in trace[:8]], [0x44] * 3 + [0x00] * 4 + [0x44])


class TraceFiles(unittest.TestCase):
    def test_committed_traces_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            for name in isu_cases.CASES:
                isu_cases.write_case(name, pathlib.Path(scratch))
                for suffix in ("_stim.hex", "_expect.hex"):
                    fresh = (pathlib.Path(scratch) / f"{name}{suffix}").read_text()
                    committed = (ROOT / "tests" / "cases" / f"{name}{suffix}").read_text()
                    self.assertEqual(fresh, committed, f"{name}{suffix} is stale")


if __name__ == "__main__":
    unittest.main()
