"""Bit-exact reference model of the mctf filter, its records and its fetch stream."""

from dataclasses import dataclass, field

BLOCK = 16
GROUP = 32
WINDOW_ROWS = 32
WIDTH_RESET = 3840
WEIGHT_RESET = 256
REG_WIDTH0 = 0x08
REG_WEIGHT0 = 0x40

# Columns at or beyond the plane width in the last fetch group may hold any
# value. We send this one so that a block which reads them instead of clamping
# gives a visible error.
FETCH_FILL = 0xA5


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


# Descriptor

@dataclass(frozen=True)
class Descriptor:
    mv_x: int
    mv_y: int
    plane: int
    bx: int
    by: int
    qp: int
    last_in_row: bool = False

    @property
    def ix(self):
        return self.mv_x >> 2

    @property
    def iy(self):
        return self.mv_y >> 2

    @property
    def fx(self):
        return self.mv_x & 3

    @property
    def fy(self):
        return self.mv_y & 3


def decode_descriptor(value):
    return Descriptor(
        mv_x=signed(value & 0xFF, 8),
        mv_y=signed(value >> 8 & 0x3F, 6),
        plane=value >> 14 & 0x3,
        bx=value >> 16 & 0xFF,
        by=value >> 24 & 0xFF,
        qp=value >> 32 & 0x3F,
        last_in_row=bool(value >> 38 & 1),
    )


def encode_descriptor(desc):
    fields = [
        ("mv_x", desc.mv_x, -128, 127),
        ("mv_y", desc.mv_y, -32, 31),
        ("plane", desc.plane, 0, 3),
        ("bx", desc.bx, 0, 255),
        ("by", desc.by, 0, 255),
        ("qp", desc.qp, 0, 63),
    ]
    for name, value, low, high in fields:
        if not low <= value <= high:
            raise ValueError(f"descriptor field {name} = {value} is outside {low}..{high}")
    return (
        (desc.mv_x & 0xFF)
        | (desc.mv_y & 0x3F) << 8
        | desc.plane << 14
        | desc.bx << 16
        | desc.by << 24
        | desc.qp << 32
        | int(desc.last_in_row) << 38
    )


# Registers that change the function

class Registers:
    def __init__(self):
        self.widths = [WIDTH_RESET] * 4
        self.weights = [WEIGHT_RESET] * 64

    def write(self, number, data):
        if REG_WIDTH0 <= number < REG_WIDTH0 + 4:
            self.widths[number - REG_WIDTH0] = data & 0x1FF0
        elif REG_WEIGHT0 <= number < REG_WEIGHT0 + 64:
            self.weights[number - REG_WEIGHT0] = data & 0x1FF


# Filter function

def prediction(ref, width, height, desc):
    """Return the 16 x 16 compensated block. Rows are edge-extended as the
    fetch fabric does it, columns as the block does it."""
    top = BLOCK * desc.by + desc.iy
    left = BLOCK * desc.bx + desc.ix
    area = [
        [ref[clamp(top + r, 0, height - 1)][clamp(left + c, 0, width - 1)] for c in range(BLOCK + 1)]
        for r in range(BLOCK + 1)
    ]
    fx, fy = desc.fx, desc.fy
    horizontal = [[(4 - fx) * row[j] + fx * row[j + 1] for j in range(BLOCK)] for row in area]
    return [
        [((4 - fy) * horizontal[i][j] + fy * horizontal[i + 1][j] + 8) >> 4 for j in range(BLOCK)]
        for i in range(BLOCK)
    ]


def block_ssd(cur, mc):
    return sum((c - m) ** 2 for cur_row, mc_row in zip(cur, mc) for c, m in zip(cur_row, mc_row))


def block_class(ssd):
    mean = ssd >> 8
    if mean < 2:
        return 0
    return min(7, mean.bit_length() - 1)


def weight_index(cls, qp):
    return 8 * cls + (qp >> 3)


def blend(cur, mc, weight):
    return clamp(mc + ((weight * (cur - mc) + 128) >> 8), 0, 255)


@dataclass
class FilteredBlock:
    rows: list
    ssd: int
    weight: int

    @property
    def mean(self):
        return self.ssd >> 8


def filter_block(cur, mc, weights, qp):
    ssd = block_ssd(cur, mc)
    weight = weights[weight_index(block_class(ssd), qp)]
    rows = [[blend(c, m, weight) for c, m in zip(cur_row, mc_row)] for cur_row, mc_row in zip(cur, mc)]
    return FilteredBlock(rows, ssd, weight)


def record(mean, weight, qp):
    if not (0 <= mean < 1 << 16 and 0 <= weight < 1 << 9 and 0 <= qp < 1 << 6):
        raise ValueError(f"record field out of range: mean {mean}, w {weight}, qp {qp}")
    return mean << 16 | weight << 7 | qp << 1


# Fetch stream

def fetch_beats(ref, width, height, by):
    """Return the beats of one block row as (fetch_last, 32 samples)."""
    groups = -(-width // GROUP)
    beats = []
    for group in range(groups):
        columns = range(GROUP * group, GROUP * group + GROUP)
        for r in range(WINDOW_ROWS):
            row = ref[clamp(BLOCK * by - 8 + r, 0, height - 1)]
            samples = [row[x] if x < width else FETCH_FILL for x in columns]
            last = group == groups - 1 and r == WINDOW_ROWS - 1
            beats.append((last, samples))
    return beats


# Whole run

def block_rows(descriptors, widths):
    """Split decoded descriptors into block rows and check the ordering rules."""
    rows = []
    current = []
    for desc in descriptors:
        if current and (desc.plane != current[0].plane or desc.by != current[0].by):
            raise ValueError(f"block {desc.bx} changes plane or by inside a block row")
        blocks = widths[desc.plane] // BLOCK
        if desc.bx != len(current):
            raise ValueError(f"expected bx {len(current)}, got {desc.bx}")
        if desc.last_in_row != (desc.bx == blocks - 1):
            raise ValueError(f"last_in_row wrong on bx {desc.bx} of a {blocks}-block row")
        current.append(desc)
        if desc.last_in_row:
            rows.append(current)
            current = []
    if current:
        raise ValueError("descriptors end inside a block row")
    return rows


@dataclass
class Case:
    writes: list  # (register number, data) before any traffic
    pictures: dict  # plane -> previous filtered picture as a list of rows
    descriptors: list  # 64-bit descriptor values
    current: list  # one 16 x 16 block per descriptor


@dataclass
class Expected:
    filtered: list = field(default_factory=list)  # rows of 16 samples
    records: list = field(default_factory=list)
    fetch: list = field(default_factory=list)  # (fetch_last, 32 samples)
    classes: list = field(default_factory=list)


def run(case):
    registers = Registers()
    for number, data in case.writes:
        registers.write(number, data)

    descriptors = [decode_descriptor(value) for value in case.descriptors]
    if len(case.current) != len(descriptors):
        raise ValueError("one current block is needed per descriptor")

    expected = Expected()
    blocks = iter(case.current)
    for row in block_rows(descriptors, registers.widths):
        plane = row[0].plane
        width = registers.widths[plane]
        ref = case.pictures[plane]
        height = len(ref)
        if any(len(line) != width for line in ref):
            raise ValueError(f"picture of plane {plane} is not {width} samples wide")
        expected.fetch.extend(fetch_beats(ref, width, height, row[0].by))

        for desc in row:
            mc = prediction(ref, width, height, desc)
            block = filter_block(next(blocks), mc, registers.weights, desc.qp)
            expected.filtered.extend(block.rows)
            expected.records.append(record(block.mean, block.weight, desc.qp))
            expected.classes.append(block_class(block.ssd))
    return expected
