#!/usr/bin/env python3
"""Write the testbench cases under tests/cases from the reference model."""

import argparse
import random
import sys
from pathlib import Path

import mctf
from mctf import BLOCK, Descriptor, clamp

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"
CASE_NAMES = ["workload", "small", "small_default", "classes", "edges", "fetch_ahead", "width_change"]
FILES = ["counts.hex", "regs.hex", "desc.hex", "cur.hex", "fetch.hex", "filt.hex", "stat.hex"]

MV_X_CORNERS = [-128, -127, -1, 0, 1, 126, 127]
MV_Y_CORNERS = [-32, -31, 0, 30, 31]


# Picture content
#
# Only integer arithmetic and the integer draws of random.Random are used, so
# the files come out the same on any machine and Python version.

def triangle(position, period, amplitude):
    phase = position % period
    half = period // 2
    return amplitude * (phase if phase < half else period - phase) // half


def value_noise(rng, width, height, step, amplitude):
    grid = [[rng.randint(-amplitude, amplitude) for _ in range(width // step + 2)] for _ in range(height // step + 2)]
    area = step * step
    picture = []
    for y in range(height):
        grid_y, frac_y = divmod(y, step)
        top, bottom = grid[grid_y], grid[grid_y + 1]
        line = []
        for x in range(width):
            grid_x, frac_x = divmod(x, step)
            upper = (step - frac_x) * top[grid_x] + frac_x * top[grid_x + 1]
            lower = (step - frac_x) * bottom[grid_x] + frac_x * bottom[grid_x + 1]
            line.append(((step - frac_y) * upper + frac_y * lower) // area)
        picture.append(line)
    return picture


def noise(rng, level):
    if level == 0:
        return 0
    return rng.randint(-level, level) + rng.randint(-level, level)


def natural_picture(rng, width, height, texture_period=None, phase=0):
    """Smooth gradients plus texture plus noise. With a texture period the
    texture strength rises and falls along the row, with flat stretches
    between, else it is full everywhere."""
    coarse = value_noise(rng, width, height, 8, 32)
    fine = value_noise(rng, width, height, 2, 12)
    picture = []
    for y in range(height):
        line = []
        for x in range(width):
            base = 10 + x // 40 + y // 2 + triangle(x + 3 * y + phase, 700, 170)
            strength = 16 if texture_period is None else max(0, triangle(x, texture_period, 24) - 8)
            texture = strength * (coarse[y][x] + fine[y][x]) // 16
            line.append(clamp(base + texture + noise(rng, 1), 0, 255))
        picture.append(line)
    return picture


def moved_picture(rng, ref, segment, motions, levels):
    """Current picture: each segment of columns is the reference moved by
    its own integer vector, plus noise of its own level."""
    height, width = len(ref), len(ref[0])
    picture = []
    for y in range(height):
        line = []
        for x in range(width):
            index = x // segment
            dx, dy = motions[index % len(motions)]
            sample = ref[clamp(y + dy, 0, height - 1)][clamp(x + dx, 0, width - 1)]
            line.append(clamp(sample + noise(rng, levels[index % len(levels)]), 0, 255))
        picture.append(line)
    return picture


def random_motions(rng, count):
    return [(rng.randint(-6, 6), rng.randint(-3, 3)) for _ in range(count)]


def picture_blocks(picture, by, count):
    top = BLOCK * by
    return [
        [picture[top + i][BLOCK * bx:BLOCK * bx + BLOCK] for i in range(BLOCK)]
        for bx in range(count)
    ]


# Vectors

def full_range_vector(rng):
    return rng.randint(-128, 127), rng.randint(-32, 31)


def biased_vector(rng, true_vector):
    """Near the true motion, small, or anywhere, in that order of likelihood."""
    pick = rng.randrange(100)
    if pick < 35:
        mv_x = 4 * true_vector[0] + rng.randint(-1, 1)
        mv_y = 4 * true_vector[1] + rng.randint(-1, 1)
    elif pick < 75:
        mv_x = rng.randint(-12, 12)
        mv_y = rng.randint(-6, 6)
    else:
        return full_range_vector(rng)
    return clamp(mv_x, -128, 127), clamp(mv_y, -32, 31)


def edge_vectors(rng, blocks, row_number, slot):
    """Put the corner values of mv_x at both ends of the row, mirrored, with
    the order reversed on odd rows, and cycle mv_y through its corners."""
    vectors = [full_range_vector(rng) for _ in range(blocks)]
    order = MV_X_CORNERS if row_number % 2 == 0 else MV_X_CORNERS[::-1]
    left = list(range(min(len(order), (blocks + 1) // 2)))
    right = [blocks - 1 - k for k in range(min(len(order), blocks // 2))]
    for k, bx in list(enumerate(left)) + list(enumerate(right)):
        vectors[bx] = (order[k], MV_Y_CORNERS[slot % len(MV_Y_CORNERS)])
        slot += 1
    return vectors, slot


def row_descriptors(plane, by, vectors, qps):
    count = len(vectors)
    return [
        mctf.encode_descriptor(Descriptor(mv_x, mv_y, plane, bx, by, qp, bx == count - 1))
        for bx, ((mv_x, mv_y), qp) in enumerate(zip(vectors, qps))
    ]


# Register writes

def width_write(plane, width):
    return mctf.REG_WIDTH0 + plane, width


def weight_writes(table):
    return [(mctf.REG_WEIGHT0 + index, weight) for index, weight in enumerate(table)]


def workload_weights(rng):
    # Good predictions are filtered hard, poor ones kept or sharpened.
    table = []
    for cls in range(8):
        for group in range(8):
            if cls >= 6:
                weight = 200 + 40 * group + 12 * (cls - 6) + rng.randint(-16, 16)
            else:
                weight = 20 * cls + 10 * group + rng.randint(0, 60)
            table.append(clamp(weight, 0, 511))
    table[0] = 0
    table[63] = 511
    return table


# Cases

def workload_case():
    rng = random.Random(1001)
    width, height, rows = 3840, 32, 2
    ref = natural_picture(rng, width, height, texture_period=960)
    segment = 320
    motions = random_motions(rng, width // segment)
    levels = [0, 1, 3, 6, 10, 2, 0, 4, 8, 1, 5, 12]
    cur = moved_picture(rng, ref, segment, motions, levels)

    blocks = width // BLOCK
    descriptors, current = [], []
    for by in range(rows):
        vectors = [biased_vector(rng, motions[BLOCK * bx // segment]) for bx in range(blocks)]
        qps = [rng.randint(0, 63) for _ in range(blocks)]
        descriptors += row_descriptors(0, by, vectors, qps)
        current += picture_blocks(cur, by, blocks)

    writes = [width_write(0, width)] + weight_writes(workload_weights(rng))
    return mctf.Case(writes, {0: ref}, descriptors, current)


def small_case():
    rng = random.Random(2002)
    width, height, rows = 256, 48, 3
    ref = natural_picture(rng, width, height, texture_period=256)
    segment = 64
    motions = random_motions(rng, width // segment)
    cur = moved_picture(rng, ref, segment, motions, [0, 1, 4, 8])

    blocks = width // BLOCK
    descriptors, current = [], []
    for by in range(rows):
        vectors = [full_range_vector(rng) for _ in range(blocks)]
        qps = [rng.randint(0, 63) for _ in range(blocks)]
        if by == 1:
            # Block 3 is the last reader of group 0, and with ix = -32 it reads it. The fetch
            # run holds this descriptor back while the fetch stream runs ahead.
            vectors[3] = (-128, 31)
        descriptors += row_descriptors(1, by, vectors, qps)
        current += picture_blocks(cur, by, blocks)

    table = [rng.randint(0, 511) for _ in range(64)]
    writes = [width_write(1, width)] + weight_writes(table)
    return mctf.Case(writes, {1: ref}, descriptors, current)


def small_default_case(small):
    writes = [write for write in small.writes if write[0] == mctf.REG_WIDTH0 + 1]
    return mctf.Case(writes, small.pictures, small.descriptors, small.current)


def difference_for_class(rng, target):
    if target == 0:
        return rng.randint(-1, 1)
    if target == 1:
        return rng.choice([-2, -1, 1, 2])
    if target == 6:
        return rng.randint(-17, 17)
    return rng.randint(-60, 60)


def classes_case():
    # Blocks follow the class pattern 0, 6, 1, 7 so that neighbours never
    # share a class, and the table gives every class its own weights.
    rng = random.Random(4004)
    width, height, rows = 128, 32, 2
    ref = natural_picture(rng, width, height)
    blocks = width // BLOCK
    pattern = [0, 6, 1, 7]

    descriptors, current = [], []
    for by in range(rows):
        vectors = [full_range_vector(rng) for _ in range(blocks)]
        qps = [rng.randint(0, 63) for _ in range(blocks)]
        descriptors += row_descriptors(0, by, vectors, qps)
        for bx, (mv_x, mv_y) in enumerate(vectors):
            target = pattern[(by * blocks + bx) % len(pattern)]
            desc = Descriptor(mv_x, mv_y, 0, bx, by, 0)
            mc = mctf.prediction(ref, width, height, desc)
            for _ in range(100):
                block = [[clamp(m + difference_for_class(rng, target), 0, 255) for m in row] for row in mc]
                if mctf.block_class(mctf.block_ssd(block, mc)) == target:
                    break
            else:
                raise RuntimeError(f"no block of class {target} found at bx {bx}, by {by}")
            current.append(block)

    bases = [0, 440, 60, 100, 150, 200, 96, 320]
    table = [bases[cls] + 8 * group for cls in range(8) for group in range(8)]
    writes = [width_write(0, width)] + weight_writes(table)
    return mctf.Case(writes, {0: ref}, descriptors, current)


def edges_case():
    rng = random.Random(5005)
    # Plane 1 at 512 puts every low bit into the last block's index.
    planes = [(2, 720, 2), (3, 48, 2), (1, 512, 1)]
    height = 32

    pictures, writes = {}, []
    descriptors, current = [], []
    slot = 0
    for plane, width, rows in planes:
        # Mid-grey at both picture edges, so a wrongly clamped column shows.
        ref = natural_picture(rng, width, height, phase=200)
        motions = random_motions(rng, 1)
        cur = moved_picture(rng, ref, width, motions, [2])
        pictures[plane] = ref
        writes.append(width_write(plane, width))

        blocks = width // BLOCK
        for by in range(rows):
            vectors, slot = edge_vectors(rng, blocks, by, slot)
            qps = [rng.randint(0, 63) for _ in range(blocks)]
            descriptors += row_descriptors(plane, by, vectors, qps)
            current += picture_blocks(cur, by, blocks)

    # Low weights keep the prediction visible in the filtered rows.
    table = [rng.randint(0, 160) for _ in range(64)]
    writes += weight_writes(table)
    return mctf.Case(writes, pictures, descriptors, current)


def fetch_ahead_case():
    rng = random.Random(6006)
    width, height = 64, 16
    ref = natural_picture(rng, width, height)
    motions = random_motions(rng, 1)
    cur = moved_picture(rng, ref, width, motions, [3])

    blocks = width // BLOCK
    vectors = [full_range_vector(rng) for _ in range(blocks)]
    qps = [rng.randint(0, 63) for _ in range(blocks)]
    descriptors = row_descriptors(0, 0, vectors, qps)
    current = picture_blocks(cur, 0, blocks)

    table = [rng.randint(0, 511) for _ in range(64)]
    writes = [width_write(0, width)] + weight_writes(table)
    return mctf.Case(writes, {0: ref}, descriptors, current)


def width_change_case():
    rng = random.Random(7007)
    plane, width, height = 3, 208, 16
    ref = natural_picture(rng, width, height, phase=200)
    motions = random_motions(rng, 1)
    cur = moved_picture(rng, ref, width, motions, [2])

    blocks = width // BLOCK
    vectors = [(rng.randint(-40, 40), rng.randint(-32, 31)) for _ in range(blocks)]
    # Columns 204 to 220, of which 208 to 220 are clamped to column 207
    vectors[12] = (49, vectors[12][1])
    qps = [rng.randint(0, 63) for _ in range(blocks)]
    descriptors = row_descriptors(plane, 0, vectors, qps)
    current = picture_blocks(cur, 0, blocks)

    table = [rng.randint(0, 160) for _ in range(64)]
    writes = [width_write(plane, width)] + weight_writes(table)
    return mctf.Case(writes, {plane: ref}, descriptors, current)


DESCRIPTIONS = {
    "workload": "Plane 0, width 3840, block rows 0 and 1 of a 32-row picture (480 blocks), "
                "vectors biased toward small values, full weight table written.",
    "small": "Plane 1, width 256, block rows 0 to 2 of a 48-row picture (48 blocks), "
             "full-range vectors, full weight table written.",
    "small_default": "The traffic of the small case with only WIDTH1 written, "
                     "so every block passes through with weight 256.",
    "classes": "Plane 0, width 128, two block rows whose blocks cycle through "
               "classes 0, 6, 1 and 7, with different weights for every class.",
    "edges": "Planes 2 (width 720) and 3 (width 48), two block rows each, then one "
             "block row of plane 1 (width 512), with the corner values of mv_x and "
             "mv_y at both ends of every row.",
    "fetch_ahead": "Plane 0, width 64, one block row of 4 blocks, full weight table written. "
                   "The framing run sends the row's fetch beats while WIDTH0 still holds its "
                   "reset value, and writes WIDTH0 before the descriptors.",
    "width_change": "Plane 3, width 208, one block row of 13 blocks, low weights. Block 12 has "
                    "mv_x = 49 and reads columns 204 to 220, so columns 208 to 220 are clamped to "
                    "column 207. The framing run writes WIDTH3 = 2064 after block 4 has finished, "
                    "and the expected output is still that of width 208.",
}


def build_cases():
    small = small_case()
    return {
        "workload": workload_case(),
        "small": small,
        "small_default": small_default_case(small),
        "classes": classes_case(),
        "edges": edges_case(),
        "fetch_ahead": fetch_ahead_case(),
        "width_change": width_change_case(),
    }


# Files

def samples_hex(samples):
    digits = 2 * len(samples)
    return f"{int.from_bytes(bytes(samples), 'little'):0{digits}x}"


def case_files(case, expected):
    lines = {
        "regs.hex": [f"{number:02x}{data:08x}" for number, data in case.writes],
        "desc.hex": [f"{value:016x}" for value in case.descriptors],
        "cur.hex": [samples_hex(row) for block in case.current for row in block],
        "fetch.hex": [f"{int(last)}{samples_hex(samples)}" for last, samples in expected.fetch],
        "filt.hex": [samples_hex(row) for row in expected.filtered],
        "stat.hex": [f"{value:08x}" for value in expected.records],
    }
    counts = [len(lines[name]) for name in FILES[1:]]
    lines["counts.hex"] = [f"{count:08x}" for count in counts]
    return {name: "".join(line + "\n" for line in lines[name]) for name in FILES}


def readme_text(name):
    return (
        "Generated by model/make_cases.py from the reference model in model/mctf.py.\n"
        "Do not edit. Run python3 model/make_cases.py to write them again.\n\n"
        f"{DESCRIPTIONS[name]}\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder that receives one folder per case")
    args = parser.parse_args()

    for name, case in build_cases().items():
        expected = mctf.run(case)
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in case_files(case, expected).items():
            (folder / file_name).write_text(text)
        (folder / "README.txt").write_text(readme_text(name))

        histogram = [expected.classes.count(cls) for cls in range(8)]
        print(f"{name}: {len(case.descriptors)} blocks, {len(expected.fetch)} beats, classes {histogram}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
