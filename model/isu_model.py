#!/usr/bin/env python3
"""Cycle-accurate reference model of Jinzhou-ISU, seen at its ports."""

from collections import deque
from dataclasses import dataclass, field

THREADS = 4
REGS = 64
BANKS = 4
LANES = 8
SLOTS = 4
SLOT_NAMES = ("mac0", "mac1", "alu", "perm")
OP_BITS = 40
FUNC_BITS = 11
QUEUE_DEPTH = 2
SLOT_LATENCY = 4
PENDING_CYCLES = 5
FWD_DEPTH = 3
FORWARD_FIRST = PENDING_CYCLES + 1
MASK64 = (1 << 64) - 1

# operand index of each slot's sources a, b and c, as in isu_pkg
OPERAND_INDEX = ((0, 1, 2), (3, 4, 5), (6, 7, None), (8, 9, None))
OPERANDS = 10


@dataclass
class Op:
    valid: bool = False
    write: bool = False
    use: tuple = (False, False, False)
    dest: int = 0
    src: tuple = (0, 0, 0)
    func: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            valid=bool(word >> 39 & 1),
            write=bool(word >> 38 & 1),
            use=(bool(word >> 35 & 1), bool(word >> 36 & 1), bool(word >> 37 & 1)),
            dest=word >> 29 & 63,
            src=(word >> 11 & 63, word >> 17 & 63, word >> 23 & 63),
            func=word & 0x7FF,
        )

    def encode(self):
        word = self.valid << 39 | self.write << 38
        word |= self.use[2] << 37 | self.use[1] << 36 | self.use[0] << 35
        word |= self.dest << 29 | self.src[2] << 23 | self.src[1] << 17 | self.src[0] << 11
        return word | self.func


def op(dest=None, a=None, b=None, c=None, func=0):
    """An operation: dest None writes nothing, a source None is unused."""
    use = (a is not None, b is not None, c is not None)
    src = tuple(0 if r is None else r for r in (a, b, c))
    return Op(True, dest is not None, use, dest or 0, src, func)


def packet(mac0=None, mac1=None, alu=None, perm=None):
    value = 0
    for slot, operation in enumerate((mac0, mac1, alu, perm)):
        if operation is not None:
            value |= operation.encode() << (OP_BITS * slot)
    return value


def decode_packet(value):
    return [Op.decode(value >> (OP_BITS * slot) & ((1 << OP_BITS) - 1)) for slot in range(SLOTS)]


def sources(ops):
    """(slot, operand, register) of every used source of the valid operations."""
    found = []
    for slot, operation in enumerate(ops):
        if not operation.valid:
            continue
        for which in range(3):
            operand = OPERAND_INDEX[slot][which]
            if operand is not None and operation.use[which]:
                found.append((slot, operand, operation.src[which]))
    return found


def writes(ops):
    return [operation.dest for operation in ops if operation.valid and operation.write]


def is_legal(ops):
    for bank in range(BANKS):
        if len({reg for _, _, reg in sources(ops) if reg % BANKS == bank}) > 2:
            return False
        if len([reg for reg in writes(ops) if reg % BANKS == bank]) > 1:
            return False
    return True


def mix64(value):
    value = (value ^ (value >> 29)) * 0xBF58476D1CE4E5B9 & MASK64
    return value ^ (value >> 32)


def rotl64(value, amount):
    return (value << amount | value >> (64 - amount)) & MASK64


def slot_result(a, b, c, func):
    """What the bench's execution slots return: a mix of the operands and func, lane by lane."""
    result = 0
    for lane in range(LANES):
        a_lane, b_lane, c_lane = (x >> (64 * lane) & MASK64 for x in (a, b, c))
        seed = (func << 8 | lane) * 0x9E3779B97F4A7C15 & MASK64
        result |= mix64(a_lane ^ rotl64(b_lane, 21) ^ rotl64(c_lane, 42) ^ seed) << (64 * lane)
    return result


def fold(value):
    """XOR of the eight 64-bit lane slices of a 512-bit value."""
    folded = 0
    for lane in range(LANES):
        folded ^= value >> (64 * lane) & MASK64
    return folded


@dataclass
class SlotOut:
    valid: bool = False
    write: bool = False
    func: int = 0
    tag: int = 0
    operands: tuple = (0, 0, 0)


@dataclass
class Cycle:
    """Ports of one cycle: inputs as offered, outputs as the model predicts them."""
    number: int
    ready: list
    valid: list
    taken: list
    issued: list
    pointer: int
    slots: list = field(default_factory=list)
    writeback: list = field(default_factory=list)
    status: int = 0x00


class Isu:
    def __init__(self, thread_en=0xF):
        self.thread_en = thread_en
        self.queues = [deque() for _ in range(THREADS)]
        self.pointer = 0
        # writes[d][t]: registers written by thread t in the bundle issued d+1 cycles ago
        self.history = deque([[set() for _ in range(THREADS)] for _ in range(FORWARD_FIRST + FWD_DEPTH)])
        self.east = deque([None] * SLOT_LATENCY)
        self.returns = deque([None] * SLOT_LATENCY)
        self.regfile = {}
        self.pkt_err = False
        self.pkt_thread = 0
        self.tag_err = False
        self.cycle = 0

    def core_reset(self):
        """Empty the queues, the pipeline and the scoreboard, and clear the sticky errors."""
        self.queues = [deque() for _ in range(THREADS)]
        self.pointer = 0
        self.history = deque([[set() for _ in range(THREADS)] for _ in range(FORWARD_FIRST + FWD_DEPTH)])
        self.east = deque([None] * SLOT_LATENCY)
        self.returns = deque([None] * SLOT_LATENCY)
        self.pkt_err = False
        self.pkt_thread = 0
        self.tag_err = False

    def status(self, in_reset=False, mbist_mode=False, mbist_done=False, mbist_pass=False):
        """STATUS as a ring read returns it once it has followed the core."""
        if in_reset:
            return 0x01
        thread = self.pkt_thread if self.pkt_err else 0
        return (thread << 6 | mbist_pass << 5 | mbist_done << 4 | mbist_mode << 3 | self.pkt_err << 2
                | self.tag_err << 1)

    def pending(self, thread, reg):
        return any(reg in self.history[age][thread] for age in range(PENDING_CYCLES))

    def forwarded(self, thread, reg):
        recent = range(PENDING_CYCLES, PENDING_CYCLES + FWD_DEPTH)
        return any(reg in self.history[age][thread] for age in recent)

    def ready_head(self, thread):
        ops = self.queues[thread][0]
        return not any(self.pending(thread, reg) for _, _, reg in sources(ops))

    def merge(self):
        taken = []
        slots_used = set()
        reads = [set() for _ in range(BANKS)]
        written = [0] * BANKS
        for offset in range(THREADS):
            thread = (self.pointer + offset) % THREADS
            if not self.queues[thread] or not self.ready_head(thread):
                continue
            ops = self.queues[thread][0]
            slots = {slot for slot, operation in enumerate(ops) if operation.valid}
            new_reads = [set(bank) for bank in reads]
            for _, _, reg in sources(ops):
                if not self.forwarded(thread, reg):
                    new_reads[reg % BANKS].add((thread, reg))
            new_written = list(written)
            for reg in writes(ops):
                new_written[reg % BANKS] += 1
            if slots & slots_used:
                continue
            if any(len(bank) > 2 for bank in new_reads) or any(count > 1 for count in new_written):
                continue
            taken.append(thread)
            slots_used |= slots
            reads, written = new_reads, new_written
        if taken:
            self.pointer = (taken[0] + 1) % THREADS
        return taken

    def read_register(self, thread, reg):
        return self.regfile.get((thread, reg))

    def east_edge(self, bundle):
        """Slot outputs for a bundle issued four cycles ago, with operands read now."""
        slots = [SlotOut() for _ in range(SLOTS)]
        if bundle is None:
            return slots
        for thread, ops in bundle:
            for slot, operation in enumerate(ops):
                if not operation.valid:
                    continue
                values = []
                for which in range(3):
                    used = OPERAND_INDEX[slot][which] is not None and operation.use[which]
                    values.append(self.read_register(thread, operation.src[which]) if used else 0)
                slots[slot] = SlotOut(True, operation.write, operation.func,
                                      thread << 6 | operation.dest, tuple(values))
        return slots

    def slot_returns(self, slots):
        """Results that the slots give back four cycles after their operands."""
        results = []
        for out in slots:
            if out.valid and out.write:
                if any(value is None for value in out.operands):
                    data = None
                else:
                    data = slot_result(*out.operands, out.func)
                results.append((True, out.tag, data))
            else:
                results.append((False, 0, 0))
        return results

    def write_back(self, expected, arrived):
        """Compare the tags with the issued bundles and write the lowest slot of each bank."""
        for slot in range(SLOTS):
            want_valid, want_tag, _ = expected[slot] if expected else (False, 0, 0)
            got_valid, got_tag, _ = arrived[slot]
            if want_valid != got_valid or (got_valid and want_tag != got_tag):
                self.tag_err = True
        banks_written = set()
        for valid, tag, data in arrived:
            if valid and tag % BANKS not in banks_written:
                banks_written.add(tag % BANKS)
                self.regfile[(tag >> 6, tag & 63)] = data

    def step(self, valid, data, writeback=None, clear=False):
        """One cycle: valid and data per thread as offered, writeback overrides the slots.

        clear is an ERR_CLEAR that takes effect in this cycle. Errors of the
        same cycle set their bits again.
        """
        if clear:
            self.pkt_err = False
            self.tag_err = False
        ready = [bool(self.thread_en >> t & 1) and len(self.queues[t]) < QUEUE_DEPTH
                 for t in range(THREADS)]
        slots = self.east_edge(self.east.popleft())
        pointer = self.pointer
        issued = self.merge()
        bundle = [(thread, self.queues[thread].popleft()) for thread in issued]
        self.east.append(bundle)
        issued_ops = dict(bundle)
        self.history.pop()
        self.history.appendleft([set(writes(issued_ops[t])) if t in issued_ops else set()
                                 for t in range(THREADS)])
        taken = [ready[t] and valid[t] for t in range(THREADS)]
        for thread in range(THREADS):
            if taken[thread]:
                ops = decode_packet(data[thread])
                if is_legal(ops):
                    self.queues[thread].append(ops)
                elif not self.pkt_err:
                    self.pkt_err = True
                    self.pkt_thread = thread
        expected = self.returns.popleft()
        self.returns.append(self.slot_returns(slots))
        arrived = writeback if writeback is not None else (expected or [(False, 0, 0)] * SLOTS)
        self.write_back(expected, arrived)
        record = Cycle(self.cycle, ready, list(valid), taken, issued, pointer, slots, arrived, self.status())
        self.cycle += 1
        return record


def run(programs, cycles, thread_en=0xF, model=None, clears=()):
    """Play one program per thread, a list of (gap, packet), and return the cycles.

    A thread offers its first packet from cycle gap and each later one from gap
    cycles after the cycle in which the one before was taken. ERR_CLEAR takes
    effect in the cycles listed in clears.
    """
    model = model or Isu(thread_en)
    position = [0] * THREADS
    wait = [program[0][0] if program else 0 for program in programs]
    trace = []
    for _ in range(cycles):
        valid = [position[t] < len(programs[t]) and wait[t] == 0 for t in range(THREADS)]
        data = [programs[t][position[t]][1] if valid[t] else 0 for t in range(THREADS)]
        record = model.step(valid, data, clear=model.cycle in clears)
        trace.append(record)
        for t in range(THREADS):
            if record.taken[t]:
                position[t] += 1
                if position[t] < len(programs[t]):
                    wait[t] = programs[t][position[t]][0]
            elif not valid[t] and wait[t] > 0:
                wait[t] -= 1
    return trace


def issue_cycles(trace):
    """Cycle in which each thread's packets issued, in order."""
    issued = [[] for _ in range(THREADS)]
    for record in trace:
        for thread in record.issued:
            issued[thread].append(record.number)
    return issued


def taken_cycles(trace):
    taken = [[] for _ in range(THREADS)]
    for record in trace:
        for thread in range(THREADS):
            if record.taken[thread]:
                taken[thread].append(record.number)
    return taken


def expect_word(record):
    """One line of an expected trace, as the bench reads it."""
    word = 0
    for thread in range(THREADS):
        word |= record.ready[thread] << thread
    for slot, out in enumerate(record.slots):
        word |= out.valid << (4 + slot)
        word |= out.write << (8 + slot)
        word |= out.tag << (12 + 8 * slot)
        word |= out.func << (44 + FUNC_BITS * slot)
    for slot, out in enumerate(record.slots):
        for which in range(3):
            operand = OPERAND_INDEX[slot][which]
            if operand is None:
                continue
            value = out.operands[which]
            if value is None:
                raise ValueError(f"cycle {record.number}: operand {operand} reads an undefined register")
            word |= fold(value) << (88 + 64 * operand)
    return word


EXPECT_BITS = 88 + 64 * OPERANDS
STIMULUS_BITS = 8 + 16 + 160
