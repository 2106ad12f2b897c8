#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ilu_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py"

# REGISTER ADDRESSES
ID = 0x00
STATUS = 0x04
CYCLES = 0x05
UPDATES = 0x06
ROWS = 0x07
DROPPED = 0x08
PERF = 0x09
FETCH = 0x10

# STREAM OPERATIONS
OP_BEAT = 0
OP_IDLE = 1
OP_DRAIN = 2
OP_READ = 3
OP_WRITE = 4
OP_RESET = 5
OP_COUNTERS = 6
OP_RATE = 7
OP_LATENCY = 8
OP_HOLD = 9
OP_CYCLES = 10
OP_END = 15

RESET_CORE = 1
RESET_ALL = 2
RESET_RING = 3
RESET_RING_RELEASE = 4
RESET_CORE_IDLE = 5
RESET_LOCK = 6
RESET_PULSE = 7
RESET_CUT = 8
RESET_CUT_TWICE = 9
RESET_CUT_CLEAR = 10
RESET_PULSE_BEAT = 11

FULL = 0xFFFFFFFF


def f32(value):
    return m.f32_bits(np.float32(value))


class Case:
    def __init__(self, name):
        self.name = name
        self.items = []
        self.blocks = []
        self.window = []            # blocks since STATUS was cleared
        self.updates = 0            # since the counters were cleared
        self.rows = 0
        self.counters_known = True

    # STREAM

    def block(self, rows, filler=None, beats=None, gaps=None, empty_beats=None, tail=None):
        if beats is None:
            beats = m.block_beats(rows, filler)
        model = m.factor_block(beats)
        number = len(self.blocks)
        self.blocks.append(model)
        self.window.append(model)
        self.updates += model["updates"]
        self.rows += sum(1 for row in model["rows"] if row.code != m.ROWS)
        rng = random.Random(number * 7919 + len(self.items))
        for position, beat in enumerate(beats):
            if gaps and rng.random() < gaps:
                self.items.append((OP_IDLE, rng.randint(1, 6)))
            if empty_beats and rng.random() < empty_beats and not beat.last:
                garbage = rng.getrandbits(128)
                self.items.append((OP_BEAT, m.Beat(garbage, 0x0000, False)))
            if tail is not None and position == tail[0]:
                self.items.append(tail[1])
            self.items.append((OP_BEAT, beat))
        return model

    def idle(self, cycles):
        self.items.append((OP_IDLE, cycles))

    def drain(self, rows_of_open_block=0):
        self.items.append((OP_DRAIN, rows_of_open_block))

    def read(self, address, value, mask=FULL, status=0):
        self.items.append((OP_READ, address, value, mask, status))

    def write(self, address, value):
        self.items.append((OP_WRITE, address, value))
        if address == PERF and value & 1:
            self.updates = 0
            self.rows = 0
            self.counters_known = True
        if address == STATUS and value & (1 << 31):
            self.window = []

    def reset(self, kind, delay=0, width=0, address=0):
        self.items.append((OP_RESET, kind, delay, width, address))

    def counters(self):
        # the bench compares ROWS and DROPPED with its own counts
        self.items.append((OP_COUNTERS,))

    def cycles(self):
        # the bench compares CYCLES with the core edges it counted since the counter clear
        self.items.append((OP_CYCLES,))

    def rate(self, beats, refused):
        self.items.append((OP_RATE, beats, refused))

    def hold(self, cycles):
        # m_axis_tready stays low for this many cycles from here in the stream
        self.items.append((OP_HOLD, cycles))

    def latency(self):
        # the bench reads the sixteen FETCH registers and bounds each
        self.items.append((OP_LATENCY,))

    # CHECKS AFTER A DRAIN

    def check_status(self, clear=True):
        expected = m.status_word(m.first_failure(self.window))
        self.read(STATUS, expected)
        if clear:
            self.write(STATUS, 1 << 31)
            self.read(STATUS, 0)
        return expected

    def check_updates(self):
        assert self.counters_known
        self.read(UPDATES, self.updates)
        self.read(ROWS, self.rows)
        self.read(DROPPED, 0)
        self.counters()

    # FILES

    def write_files(self, folder):
        lines = []
        for item in self.items:
            op = item[0]
            data = 0
            keep = 0
            last = 0
            argument = 0
            if op == OP_BEAT:
                beat = item[1]
                data, keep, last = beat.data, beat.keep, int(beat.last)
            elif op in (OP_IDLE, OP_DRAIN, OP_HOLD):
                argument = item[1]
            elif op == OP_RATE:
                argument = item[1]
                data = item[2]
            elif op == OP_RESET:
                argument, delay, width, address = (item[1:] + (0, 0, 0))[:4]
                data = delay | (width << 32) | (address << 64)
            elif op == OP_READ:
                data = item[1] | (item[2] << 32) | (item[4] << 72)
                argument = item[3]
            elif op == OP_WRITE:
                data = item[1] | (item[2] << 32)
            word = (argument << 160) | (op << 152) | (last << 144) | (keep << 128) | data
            lines.append("%048x" % word)
        lines.append("%048x" % (OP_END << 152))
        header = ["// Generated by %s, do not edit." % COMMAND,
                  "// Case %s: stream of beats and bench operations." % self.name]
        write_lines(os.path.join(folder, self.name + ".in.hex"), header + lines)

        lines = []
        for number, model in enumerate(self.blocks):
            output_rows = [row for row in model["rows"] if row.code != m.ROWS]
            lines.append("%020x" % ((3 << 72) | (number << 56) | (len(output_rows) << 40) | model["updates"]))
            for row in output_rows:
                header = ((1 << 72) | (number << 56) | (row.index << 40) | (row.code << 33)
                          | (int(row.marked) << 32) | len(row.output))
                lines.append("%020x" % header)
                for word in row.output:
                    lines.append("%020x" % ((2 << 72) | word))
        lines.append("%020x" % (4 << 72))
        header = ["// Generated by %s, do not edit." % COMMAND,
                  "// Case %s: expected rows of %d blocks." % (self.name, len(self.blocks))]
        write_lines(os.path.join(folder, self.name + ".out.hex"), header + lines)


def write_lines(path, lines):
    # the testbench memories hold 32,768 words
    if sum(1 for line in lines if not line.startswith("//")) > 32768:
        raise SystemExit("%s is too long for the testbench" % path)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MATRICES

def dominant_values(pattern, rng, scale=1.0):
    """Values for a pattern (row -> sorted columns), diagonally dominant."""
    values = []
    for index, columns in enumerate(pattern):
        row = {}
        total = 0.0
        for column in columns:
            if column != index:
                value = np.float32(rng.uniform(-1.0, 1.0) * scale)
                row[column] = value
                total += abs(float(value))
        diagonal = total + 0.5 + rng.random()
        if rng.random() < 0.2:
            diagonal = -diagonal
        row[index] = np.float32(diagonal * scale)
        values.append({column: f32(value) for column, value in row.items()})
    return values


def rows_from(pattern, values):
    return [m.make_row(index, columns, values[index]) for index, columns in enumerate(pattern)]


def stencil_27(nx, ny, nz):
    pattern = []
    for z in range(nz):
        for y in range(ny):
            for x in range(nx):
                columns = []
                for dz in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        for dx in (-1, 0, 1):
                            px, py, pz = x + dx, y + dy, z + dz
                            if 0 <= px < nx and 0 <= py < ny and 0 <= pz < nz:
                                columns.append(px + nx * (py + ny * pz))
                pattern.append(sorted(columns))
    return pattern


def stencil_9(nx, ny):
    pattern = []
    for y in range(ny):
        for x in range(nx):
            columns = []
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    px, py = x + dx, y + dy
                    if 0 <= px < nx and 0 <= py < ny:
                        columns.append(px + nx * py)
            pattern.append(sorted(columns))
    return pattern


def random_symmetric(size, density, rng, dense=False):
    sets = [{index} for index in range(size)]
    for i in range(size):
        for j in range(i + 1, size):
            if dense or rng.random() < density:
                if len(sets[i]) < m.MAX_ROW_ENTRIES and len(sets[j]) < m.MAX_ROW_ENTRIES:
                    sets[i].add(j)
                    sets[j].add(i)
    return [sorted(columns) for columns in sets]


def stripe_entries(pattern):
    counts = [0] * m.LANES
    for index, columns in enumerate(pattern):
        counts[index % m.LANES] += sum(1 for column in columns if column >= index)
    return counts


def garbage_filler(seed):
    rng = random.Random(seed)
    return lambda number: rng.getrandbits(64)


def end_on_empty_beat(beats, rng):
    """Move tlast from the last beat to an extra beat with tkeep all zero."""
    beats[-1].last = False
    beats.append(m.Beat(rng.getrandbits(128), 0x0000, True))
    return beats


def cut_block(rows, rng):
    """The last row stays open, and tlast comes on an empty beat after it."""
    beats = m.block_beats(rows[:-1])
    beats[-1].last = False
    cut = [word & ~(1 << 48) for word in rows[-1]]
    beats += m.row_beats(cut)
    return end_on_empty_beat(beats, rng)


def diagonal_beats(size, rng):
    """A block of one-entry rows, so that every beat carries one entry."""
    pattern = [[index] for index in range(size)]
    return m.block_beats(rows_from(pattern, dominant_values(pattern, rng)))


def single_entry_beats(rows):
    """One entry a beat, so that a stream offered every cycle keeps s_axis_tready high."""
    beats = [m.Beat(word, 0x00FF, False) for entries in rows for word in entries]
    beats[-1].last = True
    return beats


def linked_rows(size, rng, long_last=False):
    """Random rows where every row after the first uses the row before it."""
    pattern = random_symmetric(size, 0.3, rng)
    for index in range(1, size):
        pattern[index] = sorted(set(pattern[index]) | {index - 1})
        pattern[index - 1] = sorted(set(pattern[index - 1]) | {index})
    if long_last:
        pattern[-1] = sorted(set(pattern[-1]) | set(range(size, size + 7)))
    return rows_from(pattern, dominant_values(pattern, rng))


# CASES

def workload(folder):
    case = Case("workload")
    pattern = stencil_27(6, 6, 8)
    counts = stripe_entries(pattern)
    for seed in (11, 12):
        values = dominant_values(pattern, random.Random(seed))
        model = case.block(rows_from(pattern, values))
    updates = model["updates"]
    print("workload: %d rows a block, %d upper entries, %.1f entries a row, "
          "%.2f updates a row, stripes %s (largest %d)"
          % (len(pattern), sum(counts), sum(len(c) for c in pattern) / len(pattern),
             updates / len(pattern), counts, max(counts)))
    if max(counts) > 760:
        raise SystemExit("workload stripe above 760 entries")
    case.drain()
    case.check_status()
    case.check_updates()
    case.write_files(folder)
    return updates / len(pattern)


def fetch_latency(folder):
    """Every lane fetches one finished row from every bank, one row at a time."""
    case = Case("fetch_latency")
    pivot_of = {}
    for lane in range(4):
        for step in range(4):
            pivot_of[4 + 4 * step + lane] = (lane + step) % 4
    pattern = [[k] + sorted(i for i, p in pivot_of.items() if p == k) for k in range(4)]
    for i in range(4, 20):
        pattern.append([pivot_of[i], i])
    values = dominant_values(pattern, random.Random(3))
    rows = rows_from(pattern, values)
    beats = m.block_beats(rows)
    model = m.factor_block(beats)
    case.write(PERF, 1)
    case.blocks.append(model)
    case.window.append(model)
    case.updates += model["updates"]
    case.rows += len(rows)
    sent = 0
    for beat in beats:
        case.items.append((OP_BEAT, beat))
        if beat.data & (1 << 48) or (beat.keep == 0xFFFF and beat.data & (1 << 112)):
            sent += 1
            case.drain(sent)
            case.idle(16)
    case.drain()
    case.check_status()
    case.check_updates()
    slot_fetches(case, [5, 5, 5, 5])
    case.write_files(folder)


def slot_fetches(case, loaded):
    """Each lane fetches from each bank alone, once a phase, at every slot modulo 4 in both buffers.

    Rows 0 to 3 hold only their diagonal, so their fetches end at the header and leave no
    latency. They fill the slots ahead of the one fetch that counts, from row 4 + b of bank b.
    """
    pattern = [[k] for k in range(8)]
    buckets = {lane: set() for lane in range(m.LANES)}
    loaded = [count + 2 for count in loaded]
    phases = []
    for phase in range(2):
        dependents = []
        for step in range(4):
            for lane in range(m.LANES):
                index = len(pattern)
                bank = (lane + step) % 4
                slot = step if phase == 0 else step ^ 1
                ahead = [k for k in range(4) if k != bank][:slot]
                pattern.append(ahead + [4 + bank, index])
                pattern[4 + bank].append(index)
                buckets[lane].add((loaded[lane] % 2, slot))
                loaded[lane] += 1
                dependents.append(index)
        phases.append(dependents)
    if any(len(found) != 8 for found in buckets.values()):
        raise SystemExit("slot fetches miss a latency counter: %s" % buckets)

    values = dominant_values(pattern, random.Random(4))
    rows = rows_from(pattern, values)
    beats = m.block_beats(rows)
    model = m.factor_block(beats)
    case.blocks.append(model)
    case.window.append(model)
    case.write(PERF, 1)

    # PIVOT ROWS
    position = 0
    for index in range(8):
        for beat in m.row_beats(rows[index]):
            case.items.append((OP_BEAT, beats[position]))
            position += 1
    case.drain(8)
    case.idle(16)

    # ONE FETCH AT A TIME
    for number, dependents in enumerate(phases):
        for index in dependents:
            for beat in m.row_beats(rows[index]):
                case.items.append((OP_BEAT, beats[position]))
                position += 1
            case.drain(index + 1)
            case.idle(16)
        if number == 0:
            case.latency()
            case.write(PERF, 1)
    assert position == len(beats)
    case.drain()
    case.check_status()
    case.counters()


def random_blocks(folder, seed, shapes, empty=0.0, gaps=0.0):
    case = Case("random_%d" % seed)
    rng = random.Random(seed)
    for number, (size, density) in enumerate(shapes):
        if density == "arrow":
            pattern = random_symmetric(size, 0.01, rng)
            head = sorted(set(range(min(size, m.MAX_ROW_ENTRIES))))
            pattern[0] = head
            for j in range(1, size):
                if j in head:
                    pattern[j] = sorted(set(pattern[j]) | {0})
                else:
                    pattern[j] = sorted(set(pattern[j]) - {0})
            pattern = [sorted(set(c)) for c in pattern]
            for index, columns in enumerate(pattern):
                while len(columns) > m.MAX_ROW_ENTRIES:
                    columns.pop()
        else:
            pattern = random_symmetric(size, density, rng, dense=density == 1.0)
        values = dominant_values(pattern, rng, scale=2.0 ** rng.randint(-4, 4))
        beats = m.block_beats(rows_from(pattern, values), garbage_filler(rng.random()))

        # where empty beats are sent, one block ends on an empty beat with tlast
        if empty and number == 1:
            beats[-1].last = False
            beats.append(m.Beat(rng.getrandbits(128), 0x0000, True))
        case.block(None, beats=beats, gaps=gaps, empty_beats=empty)
    case.drain()
    case.check_status()
    case.check_updates()
    case.write_files(folder)


def single_error_block(case, rows):
    case.block(rows)
    case.drain()
    case.check_status()


def errors(folder):
    case = Case("errors")
    rng = random.Random(5)
    base_pattern = [[0, 1, 3], [0, 1, 2], [1, 2, 3, 4], [0, 2, 3, 5], [2, 4, 5], [3, 4, 5]]
    base_values = dominant_values(base_pattern, rng)

    def base():
        return rows_from(base_pattern, base_values)

    case.read(ID, 0x494C5530)
    case.read(0x0A, 0, status=1)
    case.read(0x20, 0, status=1)

    # columns out of order, row 2, with rows 3 and 4 using it
    rows = base()
    rows[2] = [rows[2][0], rows[2][2], rows[2][1], rows[2][3]]
    rows[2] = [word & ~(1 << 48) for word in rows[2]]
    rows[2][-1] |= 1 << 48
    case.block(rows)
    case.drain()
    status = case.check_status(clear=False)
    case.write(STATUS, 0x7FFFFFFF)
    case.check_status()
    assert status == (1 << 31) | (1 << 16) | 2

    # column of 1,024 or more, and one with bit 47 set
    rows = base()
    rows[3][-1] = m.entry(f32(-0.25), 1500, True)
    single_error_block(case, rows)
    rows = base()
    rows[1][-1] = m.entry(f32(0.75), 0x8002, True)
    single_error_block(case, rows)

    # more than 128 entries
    rows = base()
    long_columns = [0, 1] + list(range(200, 328))
    long_values = {column: f32(0.125 * (column % 7 - 3)) for column in long_columns}
    long_values[1] = f32(9.0)
    rows[1] = m.make_row(1, long_columns, long_values)
    single_error_block(case, rows)

    # no diagonal
    rows = base()
    rows[4] = [rows[4][0], rows[4][2]]
    rows[4][0] &= ~(1 << 48)
    single_error_block(case, rows)

    # tlast on an entry without end of row, the cut row holds its diagonal
    rows = base()[:5]
    cut = rows[4][:2]
    beats = []
    for number, entries in enumerate(rows[:4]):
        beats += m.row_beats(entries)
    beats.append(m.Beat((cut[0] & ~(1 << 48)) | ((cut[1] & ~(1 << 48)) << 64), 0xFFFF, True))
    case.block(None, beats=beats)
    case.drain()
    case.check_status()

    # two checks failed by one row, unsorted without a diagonal, then later failures
    rows = base()
    rows[1] = [m.entry(f32(1.0), 2), m.entry(f32(2.0), 0, True)]
    rows[3][-1] = m.entry(f32(-0.25), 1023 + 16, True)
    rows[4] = [rows[4][0], rows[4][2]]
    rows[4][0] &= ~(1 << 48)
    single_error_block(case, rows)

    # more than 1,024 rows, the last one dropped
    pattern = [[index] for index in range(1024)]
    values = [{index: f32(1.0 + (index % 13) * 0.5)} for index in range(1024)]
    rows = rows_from(pattern, values) + [[m.entry(f32(3.0), 1023, True)]]
    single_error_block(case, rows)

    # bad diagonals: zero, subnormal, infinite, NaN as received, and zero after an update
    for diagonal in (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                     m.QNAN):
        pattern = [[0, 1, 2], [0, 1, 2], [0, 1, 2, 3], [2, 3]]
        values = dominant_values(pattern, rng)
        values[0][0] = diagonal
        single_error_block(case, rows_from(pattern, values))
    pattern = [[0, 1], [0, 1], [1, 2]]
    values = [{0: f32(2.0), 1: f32(4.0)}, {0: f32(1.0), 1: f32(2.0)}, {1: f32(1.0), 2: f32(3.0)}]
    single_error_block(case, rows_from(pattern, values))

    # arithmetic corners: overflow, NaN, ties to even, flushed results, subnormal operands
    size = 22
    pivot = {0: f32(1.0), 10: f32(1e30), 11: f32(-1e30), 12: 0x7F800000, 13: f32(1.0),
             14: f32(1.0), 15: f32(3.0), 16: f32(2.0 ** -63), 17: f32(1.5 * 2.0 ** -63),
             18: f32(-3e38), 19: f32(2.0 ** -70), 20: f32(2.0 ** -63),
             21: f32((1 + 2.0 ** -23) * 2.0 ** -63)}
    values = [pivot]
    values.append({0: f32(1e30), 1: f32(3.0), 10: f32(5.0), 11: f32(5.0)})
    values.append({0: f32(1.0), 2: f32(3.0), 12: 0x7F800000, 13: 0x7FC00001})
    values.append({0: f32(-(2.0 ** -24)), 3: f32(3.0), 14: f32(1.0), 15: f32(1.0)})
    values.append({0: f32(2.0 ** -63), 4: f32(3.0), 16: f32(1.5 * 2.0 ** -126),
                   17: f32(1.25 * 2.0 ** -126), 19: f32(7.0)})
    values.append({0: 0x80000003, 5: f32(3.0), 14: f32(2.0), 16: 0x00000005})
    values.append({6: f32(2.0 ** 127), 7: f32(1.0)})
    values.append({6: f32(3.0), 7: f32(4.0)})
    values.append({0: f32(1.0), 8: f32(3.0), 18: f32(3e38)})
    values.append({0: f32((1 - 2.0 ** -24) * 2.0 ** -63), 9: f32(3.0), 20: 0, 21: 0})
    for index in range(10, size):
        values.append({index: f32(1.0 + index)})
    pattern = [sorted(row) for row in values]
    single_error_block(case, rows_from(pattern, values))
    single_error_block(case, signed_zero_rows())

    case.check_updates()
    case.write(PERF, 1)
    for address in (CYCLES, UPDATES, ROWS, DROPPED, FETCH, FETCH + 15):
        case.read(address, 0)
    case.write_files(folder)


def signed_zero_rows():
    """Zero and near-normal results in every lane, each from the first pivot's scale or update."""
    values = []
    for k in range(4):
        values.append({k: f32(2.0), 40 + k: 0x00000000})
    for i in range(4, 24):
        k = i % 4
        group = i // 4
        row = {i: f32(3.0 + group)}
        if group == 1:
            row[k] = f32(-1.0)
            row[40 + k] = 0x80000000
        elif group == 2:
            row[k] = 0x00FFFFFF if k % 2 else 0x80FFFFFF
        elif group == 3:
            row[k] = 0x80FFFDFF if k % 2 else 0x00FFFDFF
        elif group == 4:
            row[k] = f32(-0.75)
            row[40 + k] = 0x80000003
        else:
            row[k] = f32(0.5)
            row[40 + k] = 0x80000000
        values.append(row)

    # zero and subnormal a(i,k) scaled by r(k) = 4, whose exponent alone would make a normal product
    for k in range(4):
        values.append({24 + k: f32(0.25)})
    for k, value in enumerate((0x00000000, 0x80000000, 0x00400000, 0x807FFFFF)):
        values.append({24 + k: value, 28 + k: f32(3.0)})
    pattern = [sorted(row) for row in values]
    return rows_from(pattern, values)


def overflow_block():
    """Lane 0 rows of 128 entries fill their stripe, the ninth overflows."""
    size = 164
    pattern = []
    for index in range(size):
        if index % 4 == 0 and index <= 36:
            pattern.append(list(range(index, index + 128)))
        elif index in (33, 37, 41):
            pattern.append([index - 1 - (index - 1) % 4, index])
        else:
            pattern.append([index])
    values = []
    rng = random.Random(9)
    for index, columns in enumerate(pattern):
        row = {column: f32(rng.uniform(-0.05, 0.05)) for column in columns}
        row[index] = f32(4.0 + rng.random())
        values.append(row)
    return pattern, values


def range_cases(folder):
    case = Case("range")
    pattern = stencil_9(40, 20)
    counts = stripe_entries(pattern)
    upper = sum(counts)
    print("stencil 9 on 40 x 20: %d rows, %d upper entries, stripes %s" % (len(pattern), upper, counts))
    if upper != 3822:
        raise SystemExit("9-point stencil has %d upper entries, not 3,822" % upper)
    values = dominant_values(pattern, random.Random(21))
    model = case.block(rows_from(pattern, values))
    if model["failures"]:
        raise SystemExit("40 x 20 block has failures %s" % model["failures"][:4])
    case.drain()
    case.check_status()

    pattern, values = overflow_block()
    model = case.block(rows_from(pattern, values))
    stripe = [(kind, row, code) for kind, row, code in model["failures"] if code == m.STRIPE]
    print("overflow block: %d rows flagged as stripe overflow, first %d" % (len(stripe), stripe[0][1]))
    case.drain()
    case.check_status()

    small = stencil_9(6, 5)
    case.block(rows_from(small, dominant_values(small, random.Random(22))))
    case.drain()
    case.check_status()

    # stripe counts restart at an empty beat with tlast, then every stripe fills to exactly
    # 1,024 entries and the next row of each lane overflows
    rng = random.Random(23)
    small = stencil_9(3, 3)
    beats = m.block_beats(rows_from(small, dominant_values(small, rng)))
    case.block(None, beats=end_on_empty_beat(beats, rng))
    pattern = [list(range(index, index + 128)) for index in range(32)]
    pattern += [[index] for index in range(32, 36)]
    model = case.block(rows_from(pattern, dominant_values(pattern, rng)))
    stripe = [row for kind, row, code in model["failures"] if code == m.STRIPE]
    if stripe != [32, 33, 34, 35]:
        raise SystemExit("full stripes flag rows %s, not 32 to 35" % stripe)
    case.drain()
    case.check_status()
    case.check_updates()
    case.write_files(folder)


def back_to_back(folder):
    case = Case("back_to_back")
    rng = random.Random(31)
    for size in (20, 4, 57, 9, 120, 1):
        first = random_symmetric(size, 0.3 if size < 60 else 0.05, rng, dense=size == 20)
        case.block(rows_from(first, dominant_values(first, rng)))
        second = random_symmetric(12, 0.25, rng)
        second[0] = sorted(set(second[0]) | {1})
        second[1] = sorted(set(second[1]) | {0})
        case.block(rows_from(second, dominant_values(second, rng)))
    case.drain()

    # Row 0 of the third block reaches lane 0 while lane 1 still broadcasts the first block's
    # long row 1. It has the first block's parity and must wait for the clear.
    first = [[0, 1], [0, 1] + list(range(3, 129)), [2]]
    case.block(rows_from(first, dominant_values(first, rng)))
    for _ in range(2):
        single = [[0]]
        case.block(rows_from(single, dominant_values(single, rng)))
    case.drain()
    case.check_status()

    block_ends(case, rng)
    case.check_updates()
    case.write_files(folder)


def queue_burst(case, rng):
    """Every row after row 3 uses row 0, whose fetches from bank 0 go one at a time."""
    size = 180
    pattern = [[0] + list(range(4, 68)), [1], [2], [3]]
    pattern += [[0, index] for index in range(4, size)]
    rows = rows_from(pattern, dominant_values(pattern, rng))

    # While the queue has room, the input takes one queue word a cycle (each entry and each
    # row's trailer), so a beat of two entries is refused for one cycle. The first rows are
    # checked up to 480 words, counting none that the lanes take, and 16 cycles are allowed
    # for the pipeline.
    words = 0
    beats = 0
    for entries in rows:
        if words + len(entries) + 1 > 480:
            break
        words += len(entries) + 1
        beats += len(m.row_beats(entries))
    case.rate(beats, words - beats + 16)
    case.block(rows)


def block_ends(case, rng):
    # tlast on an empty beat right behind the burst, while the queue is full
    queue_burst(case, rng)
    case.block(None, beats=end_on_empty_beat(m.block_beats(linked_rows(7, rng)), rng))
    case.block(None, beats=cut_block(linked_rows(9, rng, long_last=True), rng))
    case.block(None, beats=end_on_empty_beat(m.block_beats(linked_rows(6, rng)), rng))
    case.block(linked_rows(12, rng))
    case.drain()
    case.check_status()

    # the same from an empty queue
    case.block(None, beats=end_on_empty_beat(m.block_beats(linked_rows(5, rng)), rng))
    case.block(linked_rows(8, rng))
    case.drain()
    case.block(None, beats=cut_block(linked_rows(4, rng, long_last=True), rng))
    case.block(linked_rows(8, rng))
    case.drain()
    case.check_status()

    # every row of a full block leaves before the empty beat with tlast comes
    pattern = [[index] for index in range(1024)]
    rows = rows_from(pattern, dominant_values(pattern, rng))
    beats = end_on_empty_beat(m.block_beats(rows), rng)
    case.block(None, beats=beats, tail=(len(beats) - 1, (OP_DRAIN, 1024)))
    case.block(None, beats=end_on_empty_beat(m.block_beats(linked_rows(5, rng)), rng))
    case.block(linked_rows(10, rng))
    case.drain()
    case.check_status()


def sweep_block(gap, spacing):
    """Row 0 of 127 entries, rows 1 to 7 use it and arrive spread over its broadcast."""
    size = 127
    pattern = [list(range(size))]
    for index in range(1, size):
        pattern.append([0, index] if index < 8 else [index])
    values = dominant_values(pattern, random.Random(gap))
    rows = rows_from(pattern, values)
    items = []
    for index, entries in enumerate(rows):
        if index == 1:
            items.append((OP_IDLE, gap))
        elif 1 < index < 8:
            items.append((OP_IDLE, spacing))
        for beat in m.row_beats(entries, index == size - 1):
            items.append((OP_BEAT, beat))
    return rows, items


def far_pivot_pattern(lane):
    """Row 8 + lane skips a long stretch of its columns for pivot 0, while pivots 1 and 2 are fetched."""
    target = 8 + lane
    pattern = [[0, 1000], [1, 2], [2]] + [[index] for index in range(3, target)]
    pattern.append([0, 1, 2, target] + list(range(target + 1, target + 101)))
    return pattern


def pivot_stress(folder):
    case = Case("pivot_stress")
    rng = random.Random(41)

    # a pivot check at every beat offset of a long broadcast
    for step in range(30):
        rows, items = sweep_block(30 + 3 * step, 10)
        model = m.factor_block([item[1] for item in items if item[0] == OP_BEAT])
        case.blocks.append(model)
        case.window.append(model)
        case.updates += model["updates"]
        case.rows += len(rows)
        case.items += items

    # 127-entry pivot rows broadcast while the lanes merge other long rows
    size = 130
    pattern = [[0] + list(range(2, 128)), [1] + list(range(2, 128))]
    for index in range(2, size):
        columns = [index]
        if index < 128:
            columns = [0, 1] + columns
        pattern.append(columns)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))

    # fetches from bank 0 while lane 0 writes long rows into it
    size = 96
    sets = [{index} for index in range(size)]
    for index in range(4, size, 4):
        sets[index] |= set(range(index, min(size, index + 60)))
    for index in range(size):
        if index % 4:
            sets[index] |= {0, 4 * (index // 4)} if index >= 4 else {0}
            sets[0].add(index)
            sets[4 * (index // 4)].add(index)
    pattern = [sorted(columns) for columns in sets]
    case.block(rows_from(pattern, dominant_values(pattern, rng)))

    # dense rows, so that both merge slots match in every cycle
    pattern = random_symmetric(24, 1.0, rng, dense=True)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()

    # the scale of a pivot right behind the update of its own slot by the pivot before
    for lane in range(4):
        pattern = far_pivot_pattern(lane)
        rows = rows_from(pattern, dominant_values(pattern, rng))
        beats = m.block_beats(rows)
        waiting = len(beats) - len(m.row_beats(rows[-1]))
        case.block(None, beats=beats, tail=(waiting, (OP_IDLE, 40)))

    case.drain()
    held_fetch(case)
    case.check_status()
    case.check_updates()
    case.write_files(folder)


def held_fetch(case):
    """Row 1 fetches row 0 while the output holds row 0's broadcast, and with it its bank write.

    With m_axis_tready low, dispatch's output buffer fills with the first eight data beats, so
    the bank holds only the first sixteen entries of row 0. The owner must hold the fetch until
    the rest is written, or it reads whatever the bank held before.
    """
    pattern = [list(range(128)), [0, 1] + list(range(16, 80, 2))]
    values = dominant_values(pattern, random.Random(43))
    case.hold(400)
    case.block(rows_from(pattern, values))
    case.drain()


def reset_core(folder):
    case = Case("reset_core")
    rng = random.Random(51)
    pattern = [[0, 1], [0, 1, 2], [1, 2, 3], [2, 3]]
    values = dominant_values(pattern, rng)
    rows = rows_from(pattern, values)
    rows[2] = [rows[2][0], rows[2][2]]
    rows[2][0] &= ~(1 << 48)
    case.block(rows)
    case.drain()
    status = case.check_status(clear=False)
    assert status == (1 << 31) | (4 << 16) | 2

    # reset inside a block, then blocks that must come out whole
    big = random_symmetric(160, 0.05, rng)
    values = dominant_values(big, rng)
    beats = m.block_beats(rows_from(big, values))
    case.block(None, beats=beats, tail=(len(beats) // 2, (OP_RESET, RESET_CORE)))
    case.counters_known = False
    for size in (30, 70):
        pattern = random_symmetric(size, 0.1, rng)
        case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()

    # reset between blocks, while the last block still factors
    pattern = random_symmetric(200, 0.04, rng)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.reset(RESET_CORE_IDLE)
    pattern = random_symmetric(40, 0.1, rng)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()
    assert not any(model["failures"] for model in case.blocks[1:])
    case.read(STATUS, status)
    case.counters()

    # CONTROL core resets whose first edge may take a beat, one entry a beat
    case.write(PERF, 1)
    for phase in (0, 1):
        case.block(None, beats=diagonal_beats(96, rng), tail=(0, (OP_RESET, RESET_CUT, phase)))
        pattern = random_symmetric(24, 0.15, rng)
        case.block(rows_from(pattern, dominant_values(pattern, rng)))
        case.drain()
        if phase == 0:
            case.cycles()

    # counters cleared inside a held block, so that a dropped beat starts CYCLES
    case.block(None, beats=diagonal_beats(96, rng), tail=(0, (OP_RESET, RESET_CUT_CLEAR, 0)))
    pattern = random_symmetric(24, 0.15, rng)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()
    case.cycles()

    # a second core reset while the cut block is dropped
    case.block(None, beats=diagonal_beats(192, rng), tail=(0, (OP_RESET, RESET_CUT_TWICE, 0)))
    pattern = random_symmetric(24, 0.15, rng)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()
    assert not any(model["failures"] for model in case.blocks[1:])
    case.read(STATUS, status)
    case.counters()
    case.write_files(folder)


def reset_all(folder):
    case = Case("reset_all")
    rng = random.Random(61)
    pattern = [[0, 1], [0, 1]]
    values = dominant_values(pattern, rng)
    values[1][1] = 0
    values[1][0] = 0
    case.block(rows_from(pattern, values))
    case.drain()
    case.check_status(clear=False)

    # reset inside a block, which the bench sends again from its first row
    big = random_symmetric(180, 0.05, rng)
    beats = m.block_beats(rows_from(big, dominant_values(big, rng)))
    case.window = []
    case.updates = 0
    case.rows = 0
    case.block(None, beats=beats, tail=(len(beats) * 2 // 3, (OP_RESET, RESET_ALL)))
    case.window = case.window[-1:]
    case.updates = case.blocks[-1]["updates"]
    case.rows = len(case.blocks[-1]["rows"])
    pattern = random_symmetric(50, 0.1, rng)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()
    case.check_status()
    case.check_updates()

    # rst_n at each step of a STATUS read, from its last word to its response
    for delay in range(1, 11):
        case.reset(RESET_ALL, delay)
        case.drain()
        case.window = []
        case.updates = 0
        case.rows = 0
        pattern = random_symmetric(6, 0.4, rng)
        case.block(rows_from(pattern, dominant_values(pattern, rng)))
        case.drain()
        case.check_status()
    case.check_updates()

    # short rst_n pulses across a pending ROWS or CYCLES read, streams idle, times in ps
    for width, step in ((14000, 1000), (4000, 3000), (26000, 3000)):
        for number, delay in enumerate(range(0, 90001, step)):
            case.reset(RESET_PULSE, delay, width, ROWS if number % 2 == 0 else CYCLES)
    case.window = []
    case.updates = 0
    case.rows = 0
    case.read(STATUS, 0)
    case.check_updates()

    # short rst_n pulses whose first edge takes an input beat, times in ps before that edge
    # and of the pulse, then the block again from its first row. The output is held over
    # the pulse, so that a row is on m_axis when it comes.
    pattern = [list(range(index, index + 24)) for index in range(8)]
    for lead, width in ((300, 500), (100, 1000), (200, 2000), (300, 3000), (100, 14000)):
        beats = single_entry_beats(rows_from(pattern, dominant_values(pattern, rng)))
        case.hold(100)
        case.block(None, beats=beats, tail=(60, (OP_RESET, RESET_PULSE_BEAT, lead, width)))
        case.drain()
        model = case.blocks[-1]
        case.window = [model]
        case.updates = model["updates"]
        case.rows = sum(1 for row in model["rows"] if row.code != m.ROWS)
        case.check_status()
        case.check_updates()
    case.write_files(folder)


def reset_ring(folder):
    case = Case("reset_ring")
    rng = random.Random(71)
    big = random_symmetric(300, 0.03, rng)
    beats = m.block_beats(rows_from(big, dominant_values(big, rng)))
    case.block(None, beats=beats, tail=(len(beats) // 3, (OP_RESET, RESET_RING)))
    pattern = random_symmetric(60, 0.08, rng)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()
    case.check_status()
    case.check_updates()

    # core reset by loss of lock, with the core clock at 1 GHz and back
    case.reset(RESET_LOCK)
    pattern = random_symmetric(30, 0.1, rng)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()
    case.check_status()

    # core reset held by CONTROL and released by a ring reset
    case.reset(RESET_RING_RELEASE)
    pattern = random_symmetric(40, 0.1, rng)
    case.block(rows_from(pattern, dominant_values(pattern, rng)))
    case.drain()
    case.check_status()
    case.check_updates()
    case.write_files(folder)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    per_row = workload(arguments.out)
    fetch_latency(arguments.out)
    random_blocks(arguments.out, 1, [(1, 0.0), (2, 1.0), (7, 1.0), (40, 0.15), (150, 0.03),
                                     (300, 0.01)])
    random_blocks(arguments.out, 2, [(3, 1.0), (24, 0.5), (64, 0.1), (500, 0.006)],
                  empty=0.05, gaps=0.1)
    random_blocks(arguments.out, 3, [(12, 0.5), (130, "arrow"), (100, 0.05), (1024, 0.002)])
    errors(arguments.out)
    range_cases(arguments.out)
    back_to_back(arguments.out)
    pivot_stress(arguments.out)
    reset_core(arguments.out)
    reset_all(arguments.out)
    reset_ring(arguments.out)
    print("workload average %.2f updates a row" % per_row)


if __name__ == "__main__":
    main()
