"""Unit tests of the reference model and checks of the committed cases."""

import math
import random
import re
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import mctf  # noqa: E402
from mctf import Descriptor  # noqa: E402


def constant_block(value):
    return [[value] * 16 for _ in range(16)]


def random_block(rng):
    return [[rng.randrange(256) for _ in range(16)] for _ in range(16)]


def mean_block(mean):
    """A block whose ssd against a zero prediction is exactly mean << 8."""
    block = constant_block(0)
    remainder = mean << 8
    for index in range(256):
        value = min(255, math.isqrt(remainder))
        block[index // 16][index % 16] = value
        remainder -= value * value
    assert remainder == 0
    return block


def bilinear(area, fx, fy):
    """The filter function's two interpolation steps on a 17 x 17 area."""
    mc = []
    for i in range(16):
        line = []
        for j in range(16):
            upper = (4 - fx) * area[i][j] + fx * area[i][j + 1]
            lower = (4 - fx) * area[i + 1][j] + fx * area[i + 1][j + 1]
            line.append(((4 - fy) * upper + fy * lower + 8) >> 4)
        mc.append(line)
    return mc


class BlendTest(unittest.TestCase):
    def test_worked_examples(self):
        weights = [128] * 64
        mc = constant_block(100)
        self.assertEqual(mctf.filter_block(constant_block(90), mc, weights, 0).rows, constant_block(95))
        self.assertEqual(mctf.filter_block(constant_block(91), mc, weights, 0).rows, constant_block(96))

    def test_pass_through_at_256(self):
        rng = random.Random(11)
        weights = [256] * 64
        for _ in range(200):
            cur, mc = random_block(rng), random_block(rng)
            self.assertEqual(mctf.filter_block(cur, mc, weights, rng.randrange(64)).rows, cur)

    def test_weight_zero_gives_prediction(self):
        rng = random.Random(12)
        cur, mc = random_block(rng), random_block(rng)
        self.assertEqual(mctf.filter_block(cur, mc, [0] * 64, 0).rows, mc)

    def test_clamping(self):
        self.assertEqual(mctf.blend(255, 250, 511), 255)
        self.assertEqual(mctf.blend(0, 5, 511), 0)
        self.assertEqual(mctf.blend(255, 0, 511), 255)
        self.assertEqual(mctf.blend(0, 255, 511), 0)
        self.assertEqual(mctf.blend(254, 250, 300), 255)

    def test_rounding_is_floor(self):
        self.assertEqual(mctf.blend(98, 100, 128), 99)
        self.assertEqual(mctf.blend(99, 100, 128), 100)
        self.assertEqual(mctf.blend(99, 100, 129), 99)
        self.assertEqual(mctf.blend(101, 100, 127), 100)
        self.assertEqual(mctf.blend(101, 100, 128), 101)


class ClassTest(unittest.TestCase):
    def test_boundaries(self):
        expected = {0: 0, 1: 0, 2: 1, 3: 1, 4: 2, 127: 6, 128: 7, 65535: 7}
        for mean, cls in expected.items():
            self.assertEqual(mctf.block_class(mean << 8), cls, f"mean {mean}")
            self.assertEqual(mctf.block_class((mean << 8) + 255), cls, f"mean {mean} plus 255/256")

    def test_class_through_block(self):
        mc = constant_block(0)
        for mean, cls in {0: 0, 1: 0, 2: 1, 3: 1, 4: 2, 127: 6, 128: 7}.items():
            block = mean_block(mean)
            self.assertEqual(mctf.block_ssd(block, mc), mean << 8)
            weights = list(range(64))
            filtered = mctf.filter_block(block, mc, weights, 63)
            self.assertEqual(filtered.weight, 8 * cls + 7)

    def test_largest_ssd_fits(self):
        ssd = mctf.block_ssd(constant_block(255), constant_block(0))
        self.assertLess(ssd, 1 << 24)
        self.assertEqual(ssd >> 8, 65025)

    def test_weight_index(self):
        self.assertEqual(mctf.weight_index(0, 0), 0)
        self.assertEqual(mctf.weight_index(0, 7), 0)
        self.assertEqual(mctf.weight_index(0, 8), 1)
        self.assertEqual(mctf.weight_index(7, 63), 63)
        self.assertEqual(mctf.weight_index(3, 17), 26)


class DescriptorTest(unittest.TestCase):
    def test_fields(self):
        desc = mctf.decode_descriptor(0x4A_02_04_E5_E0)
        self.assertEqual((desc.mv_x, desc.mv_y, desc.plane), (-32, -27, 3))
        self.assertEqual((desc.bx, desc.by, desc.qp, desc.last_in_row), (4, 2, 10, True))

    def test_sign_and_fraction(self):
        desc = mctf.decode_descriptor(0x20_FF)
        self.assertEqual((desc.mv_x, desc.ix, desc.fx), (-1, -1, 3))
        self.assertEqual((desc.mv_y, desc.iy, desc.fy), (-32, -8, 0))
        desc = mctf.decode_descriptor(0x1F_81)
        self.assertEqual((desc.mv_x, desc.ix, desc.fx), (-127, -32, 1))
        self.assertEqual((desc.mv_y, desc.iy, desc.fy), (31, 7, 3))

    def test_round_trip(self):
        rng = random.Random(13)
        for _ in range(500):
            desc = Descriptor(rng.randint(-128, 127), rng.randint(-32, 31), rng.randrange(4),
                              rng.randrange(256), rng.randrange(256), rng.randrange(64), rng.random() < 0.5)
            value = mctf.encode_descriptor(desc)
            self.assertLess(value, 1 << 39)
            self.assertEqual(mctf.decode_descriptor(value), desc)

    def test_reserved_bits_ignored(self):
        self.assertEqual(mctf.decode_descriptor(0xFFFF_FF80_0000_0000 | 0x1234),
                         mctf.decode_descriptor(0x1234))

    def test_out_of_range_refused(self):
        with self.assertRaises(ValueError):
            mctf.encode_descriptor(Descriptor(0, 32, 0, 0, 0, 0))


class RegisterTest(unittest.TestCase):
    def test_reset_and_masks(self):
        registers = mctf.Registers()
        self.assertEqual(registers.widths, [3840] * 4)
        self.assertEqual(registers.weights, [256] * 64)
        registers.write(0x09, 0xFFFF_FFFF)
        registers.write(0x7F, 0xFFFF_FFFF)
        registers.write(0x3F, 7)
        registers.write(0x80, 7)
        self.assertEqual(registers.widths, [3840, 0x1FF0, 3840, 3840])
        self.assertEqual(registers.weights, [256] * 63 + [511])


def ramp_picture(width, height):
    return [[(7 * x + 29 * y) % 256 for x in range(width)] for y in range(height)]


def padded_prediction(ref, width, height, desc):
    """Prediction from a picture padded by repeated edges, then plain indexing."""
    pad = 48
    padded_rows = [row[:1] * pad + row[:width] + row[width - 1:width] * pad for row in ref]
    padded = padded_rows[:1] * pad + padded_rows + padded_rows[-1:] * pad
    top = pad + 16 * desc.by + desc.iy
    left = pad + 16 * desc.bx + desc.ix
    area = [line[left:left + 17] for line in padded[top:top + 17]]
    return bilinear(area, desc.fx, desc.fy)


class PredictionTest(unittest.TestCase):
    width, height = 96, 48

    def setUp(self):
        self.ref = ramp_picture(self.width, self.height)

    def test_integer_vector_is_a_copy(self):
        desc = Descriptor(4 * 3, 4 * -2, 0, 2, 1, 0)
        mc = mctf.prediction(self.ref, self.width, self.height, desc)
        self.assertEqual(mc, [row[35:51] for row in self.ref[14:30]])

    def test_left_edge(self):
        desc = Descriptor(-128, 0, 0, 0, 1, 0)
        mc = mctf.prediction(self.ref, self.width, self.height, desc)
        self.assertEqual(mc, [[row[0]] * 16 for row in self.ref[16:32]])

    def test_right_edge(self):
        desc = Descriptor(127, 0, 0, self.width // 16 - 1, 1, 0)
        mc = mctf.prediction(self.ref, self.width, self.height, desc)
        self.assertEqual(mc, [[row[-1]] * 16 for row in self.ref[16:32]])

    def test_one_column_past_the_right_edge(self):
        # mv_x = 1 needs column W, which must repeat column W - 1
        desc = Descriptor(1, 0, 0, self.width // 16 - 1, 0, 0)
        mc = mctf.prediction(self.ref, self.width, self.height, desc)
        last = [row[-1] for row in self.ref[:16]]
        self.assertEqual([line[15] for line in mc], last)
        self.assertEqual(mc, padded_prediction(self.ref, self.width, self.height, desc))

    def test_top_and_bottom_rows(self):
        desc = Descriptor(0, -32, 0, 1, 0, 0)
        mc = mctf.prediction(self.ref, self.width, self.height, desc)
        self.assertEqual(mc[:8], [self.ref[0][16:32]] * 8)
        desc = Descriptor(0, 31, 0, 1, self.height // 16 - 1, 0)
        mc = mctf.prediction(self.ref, self.width, self.height, desc)
        self.assertEqual(mc, padded_prediction(self.ref, self.width, self.height, desc))
        self.assertEqual(mc[-8:], [mc[-1]] * 8)

    def test_against_padded_picture(self):
        rng = random.Random(14)
        ref = [[rng.randrange(256) for _ in range(self.width)] for _ in range(self.height)]
        corners_x = [-128, -127, -1, 0, 1, 126, 127]
        corners_y = [-32, -31, 0, 30, 31]
        for bx in range(self.width // 16):
            for by in range(self.height // 16):
                for mv_x in corners_x:
                    for mv_y in corners_y:
                        desc = Descriptor(mv_x, mv_y, 0, bx, by, 0)
                        self.assertEqual(mctf.prediction(ref, self.width, self.height, desc),
                                         padded_prediction(ref, self.width, self.height, desc),
                                         f"bx {bx} by {by} mv ({mv_x}, {mv_y})")


class FetchTest(unittest.TestCase):
    def test_beats(self):
        width, height = 80, 20
        ref = ramp_picture(width, height)
        beats = mctf.fetch_beats(ref, width, height, 1)
        self.assertEqual(len(beats), 3 * 32)
        self.assertEqual([index for index, (last, _) in enumerate(beats) if last], [95])
        self.assertEqual(beats[0][1], ref[8][0:32])
        self.assertEqual(beats[32 + 11][1], ref[19][32:64])
        self.assertEqual(beats[32 + 31][1], ref[19][32:64])
        self.assertEqual(beats[64 + 5][1], ref[13][64:80] + [mctf.FETCH_FILL] * 16)

    def test_top_row_clamped(self):
        ref = ramp_picture(32, 32)
        beats = mctf.fetch_beats(ref, 32, 32, 0)
        self.assertEqual([samples for _, samples in beats[:9]], [ref[0]] * 9)
        self.assertEqual(beats[9][1], ref[1])


class RecordTest(unittest.TestCase):
    def test_packing(self):
        self.assertEqual(mctf.record(0xABCD, 0x1FF, 63), 0xABCD_FFFE)
        self.assertEqual(mctf.record(0x1234, 0x0A5, 0x15), 0x1234_52AA)
        self.assertEqual(mctf.record(1, 256, 1), 0x0001_8002)
        with self.assertRaises(ValueError):
            mctf.record(0, 512, 0)


class RunTest(unittest.TestCase):
    def test_default_registers_pass_through(self):
        rng = random.Random(15)
        width = 64
        ref = [[rng.randrange(256) for _ in range(width)] for _ in range(16)]
        descriptors = [mctf.encode_descriptor(Descriptor(rng.randint(-128, 127), rng.randint(-32, 31),
                                                         2, bx, 0, 40, bx == 3)) for bx in range(4)]
        current = [random_block(rng) for _ in range(4)]
        case = mctf.Case([(0x0A, width)], {2: ref}, descriptors, current)
        expected = mctf.run(case)
        self.assertEqual(expected.filtered, [row for block in current for row in block])
        self.assertEqual([record >> 7 & 0x1FF for record in expected.records], [256] * 4)
        self.assertEqual([record >> 1 & 0x3F for record in expected.records], [40] * 4)
        self.assertEqual(len(expected.fetch), 64)

    def test_order_rules(self):
        width = 32
        good = [Descriptor(0, 0, 0, 0, 0, 0), Descriptor(0, 0, 0, 1, 0, 0, True)]
        self.assertEqual(len(mctf.block_rows(good, [width] * 4)), 1)
        bad_rows = [
            [Descriptor(0, 0, 0, 1, 0, 0), Descriptor(0, 0, 0, 0, 0, 0, True)],
            [Descriptor(0, 0, 0, 0, 0, 0, True)],
            [Descriptor(0, 0, 0, 0, 0, 0), Descriptor(0, 0, 1, 1, 0, 0, True)],
            [Descriptor(0, 0, 0, 0, 0, 0), Descriptor(0, 0, 0, 1, 1, 0, True)],
            [Descriptor(0, 0, 0, 0, 0, 0)],
        ]
        for row in bad_rows:
            with self.assertRaises(ValueError):
                mctf.block_rows(row, [width] * 4)


# Committed case files

DIGITS = {
    "counts.hex": 8, "regs.hex": 10, "desc.hex": 16, "cur.hex": 32,
    "fetch.hex": 65, "filt.hex": 32, "stat.hex": 8,
}


def read_hex(path, digits):
    pattern = re.compile(f"[0-9a-f]{{{digits}}}")
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pattern.fullmatch(line):
            raise ValueError(f"{path}:{number}: not {digits} hex digits: {line!r}")
        values.append(int(line, 16))
    return values


def unpack(value, count):
    return list(value.to_bytes(count, "little"))


class CaseFilesTest(unittest.TestCase):
    """Reads the committed files back, rebuilds each block row's window from
    the fetch beats, and filters every block from that window."""

    def read_case(self, name):
        folder = ROOT / "tests" / "cases" / name
        files = {}
        for file_name, digits in DIGITS.items():
            path = folder / file_name
            self.assertTrue(path.is_file(), f"{path} is missing")
            files[file_name] = read_hex(path, digits)
        self.assertTrue((folder / "README.txt").is_file(), f"{folder}/README.txt is missing")
        return files

    def check_case(self, name):
        files = self.read_case(name)
        counts = files["counts.hex"]
        self.assertEqual(len(counts), 6)
        self.assertEqual(counts, [len(files[file_name]) for file_name in make_cases.FILES[1:]])

        registers = mctf.Registers()
        for value in files["regs.hex"]:
            registers.write(value >> 32, value & 0xFFFF_FFFF)
        descriptors = [mctf.decode_descriptor(value) for value in files["desc.hex"]]
        current = [unpack(value, 16) for value in files["cur.hex"]]
        beats = [(value >> 256, unpack(value & ((1 << 256) - 1), 32)) for value in files["fetch.hex"]]
        filtered = [unpack(value, 16) for value in files["filt.hex"]]
        records = files["stat.hex"]
        self.assertEqual(len(current), 16 * len(descriptors))
        self.assertEqual(len(filtered), len(current))
        self.assertEqual(len(records), len(descriptors))

        position = 0
        index = 0
        for row in mctf.block_rows(descriptors, registers.widths):
            width = registers.widths[row[0].plane]
            groups = -(-width // 32)
            row_beats = beats[position:position + 32 * groups]
            position += 32 * groups
            self.assertEqual(len(row_beats), 32 * groups)
            self.assertEqual([last for last, _ in row_beats], [0] * (32 * groups - 1) + [1])
            window = [sum((row_beats[32 * group + r][1] for group in range(groups)), []) for r in range(32)]

            for desc in row:
                left = 16 * desc.bx + desc.ix
                area = [[window[8 + desc.iy + r][mctf.clamp(left + c, 0, width - 1)] for c in range(17)]
                        for r in range(17)]
                mc = bilinear(area, desc.fx, desc.fy)
                block = mctf.filter_block(current[16 * index:16 * index + 16], mc, registers.weights, desc.qp)
                self.assertEqual(block.rows, filtered[16 * index:16 * index + 16], f"{name} block {index}")
                self.assertEqual(mctf.record(block.mean, block.weight, desc.qp), records[index],
                                 f"{name} record {index}")
                index += 1
        self.assertEqual(position, len(beats))
        return files

    def test_workload(self):
        files = self.check_case("workload")
        self.assertEqual(len(files["desc.hex"]), 480)

    def test_small(self):
        self.check_case("small")

    def test_small_default(self):
        files = self.check_case("small_default")
        small = self.read_case("small")
        for name in ["desc.hex", "cur.hex", "fetch.hex"]:
            self.assertEqual(files[name], small[name])
        self.assertEqual(files["regs.hex"], [0x09 << 32 | 256])
        self.assertEqual(files["filt.hex"], files["cur.hex"])
        self.assertEqual({record >> 7 & 0x1FF for record in files["stat.hex"]}, {256})

    def test_classes(self):
        files = self.check_case("classes")
        classes = [mctf.block_class(record >> 16 << 8) for record in files["stat.hex"]]
        self.assertEqual(classes, [0, 6, 1, 7] * 4)

    def test_edges(self):
        files = self.check_case("edges")
        descriptors = [mctf.decode_descriptor(value) for value in files["desc.hex"]]
        first = {desc.mv_x for desc in descriptors if desc.bx == 0}
        last = {desc.mv_x for desc in descriptors if desc.last_in_row}
        self.assertTrue({-128, 127} <= first)
        self.assertTrue({-128, 127} <= last)
        self.assertTrue(set(make_cases.MV_X_CORNERS) <= {desc.mv_x for desc in descriptors})
        self.assertTrue(set(make_cases.MV_Y_CORNERS) <= {desc.mv_y for desc in descriptors})
        self.assertEqual({desc.plane for desc in descriptors}, {1, 2, 3})

    def test_files_match_generator(self):
        for name, case in make_cases.build_cases().items():
            texts = make_cases.case_files(case, mctf.run(case))
            for file_name, text in texts.items():
                path = ROOT / "tests" / "cases" / name / file_name
                self.assertTrue(path.is_file(), f"{path} is missing")
                self.assertTrue(path.read_text() == text, f"{path} differs from model/make_cases.py")


if __name__ == "__main__":
    unittest.main()
