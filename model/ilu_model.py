import numpy as np

QNAN = 0x7FC00000
BLOCK_ROWS = 1024
MAX_ROW_ENTRIES = 128
BANK_ENTRIES = 1024
LANES = 4

# ERROR CODES
ORDER = 1
COLUMN = 2
LENGTH = 3
NO_DIAG = 4
ROWS = 5
STRIPE = 6
DIAG = 7
FRAMING = 8

NOT_FACTORED = (ORDER, COLUMN, LENGTH, NO_DIAG, FRAMING)


# ARITHMETIC

def f32_bits(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def bits_f32(bits):
    return np.array(bits & 0xFFFFFFFF, dtype=np.uint32).view(np.float32)[()]


def is_subnormal(bits):
    return (bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF != 0


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def operand(bits):
    if (bits >> 23) & 0xFF == 0:
        bits &= 0x80000000
    return bits_f32(bits)


def result(value):
    bits = f32_bits(value)
    if is_nan(bits):
        return QNAN
    if is_subnormal(bits):
        return bits & 0x80000000
    return bits


def mul(a, b):
    with np.errstate(all="ignore"):
        return result(operand(a) * operand(b))


def sub(a, b):
    with np.errstate(all="ignore"):
        return result(operand(a) - operand(b))


def bad_diagonal(bits):
    exponent = (bits >> 23) & 0xFF
    return exponent == 0 or exponent == 0xFF


def reciprocal(bits):
    if bad_diagonal(bits):
        return QNAN
    with np.errstate(all="ignore"):
        return result(np.float32(1.0) / operand(bits))


# ENTRIES

def entry(value, column, end=False):
    return (value & 0xFFFFFFFF) | ((column & 0xFFFF) << 32) | (int(end) << 48)


def entry_value(word):
    return word & 0xFFFFFFFF


def entry_column(word):
    return (word >> 32) & 0xFFFF


def entry_end(word):
    return (word >> 48) & 1


# INPUT FRAMING

class Beat:
    __slots__ = ("data", "keep", "last")

    def __init__(self, data, keep, last):
        self.data = data
        self.keep = keep
        self.last = last


def frame_block(beats):
    """Split one block's beats into rows of raw entries.

    Returns a list of (entries, framing_error) in arrival order. The block
    ends at the beat with tlast, which must be the last beat given.
    """
    rows = []
    current = []
    for number, beat in enumerate(beats):
        for half in (0, 1):
            keep = (beat.keep >> (8 * half)) & 0xFF
            if keep not in (0, 0xFF):
                raise ValueError("tkeep half neither all ones nor all zeros")
            if keep == 0:
                continue
            word = (beat.data >> (64 * half)) & ((1 << 64) - 1)
            current.append(word)
            if entry_end(word):
                rows.append((current, False))
                current = []
        if beat.last:
            if number != len(beats) - 1:
                raise ValueError("tlast before the end of the block")
            if current:
                rows.append((current, True))
                current = []
    if current:
        raise ValueError("block does not end with tlast")
    return rows


# FACTORIZATION

class Row:
    def __init__(self, index):
        self.index = index
        self.code = 0          # own failed check, 0 for none
        self.marked = False    # own failure or inherited
        self.kept = False
        self.recip = QNAN
        self.upper = {}        # column -> final value, diagonal included
        self.output = []       # 64-bit entries in output order
        self.updates = 0
        self.ancestors = set()  # rows whose reciprocal precedes this row's


def input_code(index, entries, framing, lane_counts):
    """Checks made by dispatch as the row arrives, first code of the table wins."""
    if index >= BLOCK_ROWS:
        return ROWS
    kept = entries[:MAX_ROW_ENTRIES]
    columns = [entry_column(word) for word in kept]
    codes = []
    if any(later <= earlier for earlier, later in zip(columns, columns[1:])):
        codes.append(ORDER)
    if any(column >= BLOCK_ROWS for column in columns):
        codes.append(COLUMN)
    if len(entries) > MAX_ROW_ENTRIES:
        codes.append(LENGTH)
    if index not in columns:
        codes.append(NO_DIAG)
    if codes:
        return min(codes)
    if framing:
        return FRAMING
    lane = index % LANES
    need = 1 + sum(1 for column in columns if column > index)
    if lane_counts[lane] + need > BANK_ENTRIES:
        return STRIPE
    lane_counts[lane] += need
    return 0


def factor_block(beats):
    """Model one block. Returns a dict with rows, updates and failures."""
    framed = frame_block(beats)
    lane_counts = [0] * LANES
    rows = []
    failures = []
    for index, (entries, framing) in enumerate(framed):
        row = Row(index)
        rows.append(row)
        row.code = input_code(index, entries, framing, lane_counts)
        if row.code:
            failures.append(("arrival", index, row.code))
        if row.code == ROWS:
            continue
        if row.code in NOT_FACTORED:
            row.marked = True
            kept = list(entries[:MAX_ROW_ENTRIES])
            kept[-1] |= 1 << 48
            row.output = kept
            continue
        factor_row(row, entries, rows)
        if row.code == 0 and bad_diagonal(row.upper[index]):
            row.code = DIAG
            failures.append(("recip", index, DIAG))
        if row.code:
            row.marked = True
    return {
        "rows": rows,
        "updates": sum(row.updates for row in rows),
        "failures": failures,
    }


def factor_row(row, entries, rows):
    index = row.index
    values = {entry_column(word): entry_value(word) for word in entries}
    columns = sorted(values)
    for k in [column for column in columns if column < index]:
        pivot = rows[k]
        if pivot.marked:
            row.marked = True
        row.ancestors |= pivot.ancestors | {k}
        factor = mul(values[k], pivot.recip if pivot.kept else QNAN)
        values[k] = factor
        if not pivot.kept:
            continue
        for j, u in pivot.upper.items():
            if j > k and j in values:
                values[j] = sub(values[j], mul(factor, u))
                row.updates += 1
    row.upper = {j: values[j] for j in columns if j >= index}
    bad = bad_diagonal(row.upper[index])
    row.recip = QNAN if bad else reciprocal(row.upper[index])
    row.kept = row.code != STRIPE
    ordered = [index] + [j for j in columns if j > index] + [k for k in columns if k < index]
    output = [entry(values[j], j) for j in ordered]
    output[-1] |= 1 << 48
    row.output = output


# STATUS

class Ambiguous(Exception):
    pass


def first_failure(blocks):
    """STATUS after the given blocks in order, from a cleared status.

    Arrival checks are seen in arrival order. A bad diagonal is seen only
    after its row and its pivots are factored, so it is first only when
    no arrival failure can come earlier and every other bad diagonal
    depends on it. Returns (code, row) or None, and raises Ambiguous
    where the order depends on the engine's timing.
    """
    for number, model in enumerate(blocks):
        failures = model["failures"]
        if not failures:
            continue
        arrivals = [(row, code) for kind, row, code in failures if kind == "arrival"]
        recips = [row for kind, row, code in failures if kind == "recip"]
        first_arrival = min(arrivals) if arrivals else None
        if recips:
            root = min(recips)
            rows = model["rows"]
            if first_arrival is not None and first_arrival[0] < root:
                return first_arrival[1], first_arrival[0] % BLOCK_ROWS
            if first_arrival is not None:
                raise Ambiguous("arrival failure after a bad diagonal")
            for later in blocks[number + 1:]:
                if any(kind == "arrival" for kind, _, _ in later["failures"]):
                    raise Ambiguous("next block's arrival failure may come first")
            for other in recips:
                if other != root and root not in rows[other].ancestors:
                    raise Ambiguous("independent bad diagonals")
            return DIAG, root
        return first_arrival[1], first_arrival[0] % BLOCK_ROWS
    return None


def status_word(failure):
    if failure is None:
        return 0
    code, row = failure
    return (1 << 31) | (code << 16) | (row & 0x3FF)


# STREAM BUILDING

def row_beats(entries, last=False, filler=0):
    """Beats of one row as a loader sends them, entry 0 of each beat first."""
    beats = []
    for start in range(0, len(entries), 2):
        pair = entries[start:start + 2]
        if len(pair) == 2:
            beats.append(Beat(pair[0] | (pair[1] << 64), 0xFFFF, False))
        else:
            beats.append(Beat(pair[0] | (filler << 64), 0x00FF, False))
    if last:
        beats[-1].last = True
    return beats


def block_beats(rows, filler=None):
    beats = []
    for number, entries in enumerate(rows):
        fill = 0 if filler is None else filler(number)
        beats += row_beats(entries, number == len(rows) - 1, fill)
    return beats


def make_row(index, columns, values):
    words = [entry(values[column], column) for column in columns]
    words[-1] |= 1 << 48
    return words
