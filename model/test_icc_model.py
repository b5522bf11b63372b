import random
import struct
import unittest
from fractions import Fraction

from icc_model import (
    ADDR_BLANK_CLOCKS, ADDR_GAIN, ADDR_GRADE_OFFSET, ADDR_GRADE_SATURATION, ADDR_GRADE_SLOPE,
    ADDR_HUE, ADDR_MATRIX, ADDR_STATUS, ADDR_TABLE, CMD_WRITE, IccModel, TableEntryMissing,
    f16_value, fp32_round, frame, gain, grade, hue, hue_key, linearize, log_encode, matrix,
    qualify, reencode, rne, round16,
)


def word(base, slope):
    return (slope & 0xffff) << 16 | (base & 0xffff)


class TestRne(unittest.TestCase):

    def test_ties_to_even(self):
        self.assertEqual(rne(5, 1), 2)
        self.assertEqual(rne(7, 1), 4)
        self.assertEqual(rne(6, 2), 2)
        self.assertEqual(rne(10, 2), 2)

    def test_negative_ties(self):
        self.assertEqual(rne(-5, 1), -2)
        self.assertEqual(rne(-7, 1), -4)
        self.assertEqual(rne(-6, 2), -2)
        self.assertEqual(rne(-10, 2), -2)

    def test_off_ties(self):
        self.assertEqual(rne(9, 2), 2)
        self.assertEqual(rne(11, 2), 3)
        self.assertEqual(rne(-9, 2), -2)
        self.assertEqual(rne(-11, 2), -3)
        self.assertEqual(rne(0, 8), 0)


class TestBinary16(unittest.TestCase):

    def test_values(self):
        self.assertEqual(f16_value(0x3c00), 1)
        self.assertEqual(f16_value(0xc000), -2)
        self.assertEqual(f16_value(0x3555), Fraction(1365, 4096))
        self.assertEqual(f16_value(0x0001), Fraction(1, 2**24))
        self.assertEqual(f16_value(0x03ff), Fraction(1023, 2**24))
        self.assertEqual(f16_value(0x0400), Fraction(1, 2**14))
        self.assertEqual(f16_value(0x7bff), 65504)

    def test_all_ones_exponent(self):
        self.assertEqual(f16_value(0x7c00), 65504)
        self.assertEqual(f16_value(0x7e00), 65504)
        self.assertEqual(f16_value(0x7fff), 65504)
        self.assertEqual(f16_value(0xfc00), -65504)
        self.assertEqual(f16_value(0xfc01), -65504)

    def test_negative_zero(self):
        self.assertEqual(f16_value(0x8000), 0)

    def test_round_ties(self):
        self.assertEqual(round16(1 + Fraction(1, 2**11)), 0x3c00)
        self.assertEqual(round16(1 + Fraction(3, 2**11)), 0x3c02)
        self.assertEqual(round16(1 + Fraction(1, 2**11) + Fraction(1, 2**30)), 0x3c01)
        self.assertEqual(round16(-(1 + Fraction(1, 2**11))), 0xbc00)
        self.assertEqual(round16(-(1 + Fraction(3, 2**11))), 0xbc02)

    def test_round_plain(self):
        self.assertEqual(round16(Fraction(1, 3)), 0x3555)
        self.assertEqual(round16(1), 0x3c00)
        self.assertEqual(round16(-2), 0xc000)
        self.assertEqual(round16(65504), 0x7bff)

    def test_subnormals(self):
        self.assertEqual(round16(Fraction(1, 2**24)), 0x0001)
        self.assertEqual(round16(Fraction(1, 2**25)), 0x0000)
        self.assertEqual(round16(Fraction(1, 2**25) + Fraction(1, 2**40)), 0x0001)
        self.assertEqual(round16(Fraction(3, 2**26)), 0x0001)
        self.assertEqual(round16(Fraction(3, 2**25)), 0x0002)
        self.assertEqual(round16(Fraction(5, 2**25)), 0x0002)
        self.assertEqual(round16(Fraction(-3, 2**26)), 0x8001)

    def test_rounds_to_positive_zero(self):
        self.assertEqual(round16(0), 0x0000)
        self.assertEqual(round16(Fraction(-1, 2**25)), 0x0000)
        self.assertEqual(round16(Fraction(-1, 2**30)), 0x0000)

    def test_carry_into_exponent(self):
        # 2 - 2^-11 is 2047.5 quanta of 2^-10, so the tie goes to 2048 and the exponent steps up
        self.assertEqual(round16(2 - Fraction(1, 2**11)), 0x4000)
        self.assertEqual(round16(2 - Fraction(3, 2**12)), 0x3fff)
        # 1023.5 quanta of 2^-24 leaves the subnormal range
        self.assertEqual(round16(Fraction(2047, 2**25)), 0x0400)

    def test_saturation(self):
        self.assertEqual(round16(65519), 0x7bff)
        self.assertEqual(round16(65520), 0x7bff)
        self.assertEqual(round16(65536), 0x7bff)
        self.assertEqual(round16(2**40), 0x7bff)
        self.assertEqual(round16(-10**6), 0xfbff)
        self.assertEqual(round16(-65520), 0xfbff)


    def test_against_struct(self):
        # the library packs binary16 the same way below the saturation point, except that it keeps -0.
        generator = random.Random(1)
        for _ in range(2000):
            value = generator.uniform(-1, 1) * 2.0 ** generator.randint(-27, 15)
            expected = struct.unpack("<H", struct.pack("<e", value))[0]
            if expected == 0x8000:
                expected = 0
            self.assertEqual(round16(Fraction(value)), expected, value)


class TestFp32(unittest.TestCase):

    def test_ties(self):
        self.assertEqual(fp32_round(2**24 + 1), 2**24)
        self.assertEqual(fp32_round(2**24 + 3), 2**24 + 4)
        self.assertEqual(fp32_round(-(2**24 + 3)), -(2**24 + 4))
        self.assertEqual(fp32_round(2**24 + 1 + Fraction(1, 2**10)), 2**24 + 2)

    def test_exact(self):
        self.assertEqual(fp32_round(0), 0)
        self.assertEqual(fp32_round(2**24 - 1), 2**24 - 1)
        self.assertEqual(fp32_round(Fraction(1, 2**48)), Fraction(1, 2**48))

    def test_against_struct(self):
        generator = random.Random(2)
        for _ in range(2000):
            value = generator.uniform(-1, 1) * 2.0 ** generator.randint(-60, 40)
            expected = struct.unpack("<f", struct.pack("<f", value))[0]
            self.assertEqual(fp32_round(Fraction(value)), Fraction(expected), value)

    def test_general_range(self):
        self.assertEqual(fp32_round(Fraction(3, 2**150)), Fraction(1, 2**148))
        self.assertEqual(fp32_round(Fraction(1, 2**150)), 0)
        self.assertEqual(fp32_round(Fraction(2**128)), (2**24 - 1) * 2**104)


class TestLinearize(unittest.TestCase):

    def test_weight_zero(self):
        self.assertEqual(linearize(0x120, word(0x3c00, 0x4000)), 0x3c00)

    def test_weight_fifteen(self):
        # 1 + 15/16 is exact in binary16
        self.assertEqual(linearize(0x12f, word(0x3c00, 0x3c00)), 0x3fc0)
        self.assertEqual(linearize(0x00f, word(0x3c00, 0x3c00)), linearize(0xfff, word(0x3c00, 0x3c00)))

    def test_negative_slope(self):
        self.assertEqual(linearize(0x008, word(0x3c00, 0xbc00)), 0x3800)

    def test_cancellation(self):
        self.assertEqual(linearize(0x008, word(0x3c00, 0xc000)), 0x0000)
        self.assertEqual(linearize(0x008, word(0xbc00, 0x4000)), 0x0000)

    def test_rounding(self):
        # slope 2^-10 at f = 8 adds half a quantum of 1.0
        self.assertEqual(linearize(0x008, word(0x3c00, 0x1400)), 0x3c00)
        self.assertEqual(linearize(0x009, word(0x3c00, 0x1400)), 0x3c01)
        self.assertEqual(linearize(0x018, word(0x3c00, 0x1400)), 0x3c00)

    def test_fine_grid(self):
        # slope 2^-24 times f/16 lands on the 2^-28 grid
        self.assertEqual(linearize(0x001, word(0x0000, 0x0001)), 0x0000)
        self.assertEqual(linearize(0x008, word(0x0000, 0x0001)), 0x0000)
        self.assertEqual(linearize(0x009, word(0x0000, 0x0001)), 0x0001)
        self.assertEqual(linearize(0x00c, word(0x0000, 0x0001)), 0x0001)

    def test_saturation_and_all_ones(self):
        self.assertEqual(linearize(0x00f, word(0x7bff, 0x7bff)), 0x7bff)
        self.assertEqual(linearize(0x00f, word(0xfbff, 0xfbff)), 0xfbff)
        self.assertEqual(linearize(0x000, word(0x7c00, 0x0000)), 0x7bff)
        # 65504 - 65504 * 15/16 = 4094
        self.assertEqual(linearize(0x00f, word(0x7c00, 0xfc00)), 0x6bff)


class TestGain(unittest.TestCase):

    def test_products(self):
        self.assertEqual(gain(0x3c00, 0x4000), 0x4000)
        self.assertEqual(gain(0x3555, 0x4200), 0x3c00)

    def test_subnormal_results(self):
        self.assertEqual(gain(0x0001, 0x3800), 0x0000)
        self.assertEqual(gain(0x0003, 0x3800), 0x0002)
        self.assertEqual(gain(0x0001, 0x3e00), 0x0002)

    def test_saturation(self):
        self.assertEqual(gain(0x7bff, 0x4000), 0x7bff)
        self.assertEqual(gain(0x7bff, 0xfc00), 0xfbff)
        self.assertEqual(gain(0x3c00, 0x7e00), 0x7bff)

    def test_zero(self):
        self.assertEqual(gain(0x8000, 0x3c00), 0x0000)
        self.assertEqual(gain(0xbc00, 0x0000), 0x0000)
        self.assertEqual(gain(0x3c00, 0x8000), 0x0000)


class TestMatrix(unittest.TestCase):

    # 0x6c00 is 4096, 0xec00 is -4096 and 0x0c00 is 2^-12, so with inputs of 4096 the products
    # are 2^24, -2^24 and 1.
    def test_summation_order(self):
        xs = [0x6c00, 0x6c00, 0x6c00]
        m = [[0x6c00, 0x0c00, 0xec00],
             [0x6c00, 0xec00, 0x0c00],
             [0x0c00, 0x6c00, 0xec00]]
        self.assertEqual(matrix(xs, m), [0x0000, 0x3c00, 0x0000])

    def test_fp32_tie_in_sum(self):
        # 0x1200 is 3 * 2^-12 and 0x1500 is 5 * 2^-12, so 2^24 + 3 and 2^24 + 5 are ties that
        # both round to 2^24 + 4
        xs = [0x6c00, 0x6c00, 0x6c00]
        m = [[0x6c00, 0x1200, 0xec00],
             [0x6c00, 0xec00, 0x1200],
             [0x6c00, 0x1500, 0xec00]]
        self.assertEqual(matrix(xs, m), [0x4400, 0x4200, 0x4400])

    def test_fp32_then_binary16(self):
        # p2 = 2^-20 * 2^-20 is lost in the FP32 sum, which leaves a binary16 tie
        xs = [0x3c00, 0x3c00, 0x0010]
        m = [[0x3c00, 0x1000, 0x0010],
             [0x3c00, 0x1000, 0x0000],
             [0x3c00, 0x1000, 0x8010]]
        self.assertEqual(matrix(xs, m), [0x3c00, 0x3c00, 0x3c00])

    def test_identity_and_swap(self):
        xs = [0x3c00, 0x4000, 0x4400]
        identity = [[0x3c00, 0, 0], [0, 0x3c00, 0], [0, 0, 0x3c00]]
        swap = [[0, 0, 0x3c00], [0, 0x3c00, 0], [0x3c00, 0, 0]]
        self.assertEqual(matrix(xs, identity), xs)
        self.assertEqual(matrix(xs, swap), [0x4400, 0x4000, 0x3c00])

    def test_saturation_and_all_ones(self):
        xs = [0x4000, 0x3c00, 0x0000]
        m = [[0x7c00, 0x0000, 0x0000],
             [0x7bff, 0xfe00, 0x3c00],
             [0xfbff, 0x0000, 0x0000]]
        self.assertEqual(matrix(xs, m), [0x7bff, 0x7bff, 0xfbff])

    def test_cancellation_is_positive_zero(self):
        xs = [0x3c00, 0x3c00, 0x3c00]
        m = [[0x3c00, 0xbc00, 0x0000],
             [0xbc00, 0x3c00, 0x8000],
             [0x0001, 0x8001, 0x0000]]
        self.assertEqual(matrix(xs, m), [0x0000, 0x0000, 0x0000])


class TestLogEncode(unittest.TestCase):

    def test_base(self):
        self.assertEqual(log_encode(0x3c00, word(1000, 100)), 1000)

    def test_slope(self):
        self.assertEqual(log_encode(0x3c80, word(1000, 0x0100)), 1128)
        self.assertEqual(log_encode(0x3c80, word(1000, 0xff00)), 872)

    def test_ties(self):
        # slope times 128 is an odd multiple of half a code
        self.assertEqual(log_encode(0x0080, word(1000, 1)), 1000)
        self.assertEqual(log_encode(0x0080, word(1000, 3)), 1002)
        self.assertEqual(log_encode(0x0080, word(1000, 0xffff)), 1000)
        self.assertEqual(log_encode(0x0080, word(1000, 0xfffd)), 998)

    def test_clamp(self):
        self.assertEqual(log_encode(0x00ff, word(65535, 100)), 65535)
        self.assertEqual(log_encode(0x00ff, word(10, 0x8000)), 0)
        self.assertEqual(log_encode(0x00ff, word(65000, 0x7fff)), 65535)


class TestGrade(unittest.TestCase):

    def test_identity(self):
        self.assertEqual(grade([1000, 2000, 3000], [0x400] * 3, [0] * 3, 0x400), [1000, 2000, 3000])

    def test_luma(self):
        self.assertEqual(grade([4096, 0, 0], [0x400] * 3, [0] * 3, 0), [1076] * 3)
        self.assertEqual(grade([0, 4096, 0], [0x400] * 3, [0] * 3, 0), [2777] * 3)
        self.assertEqual(grade([0, 0, 4096], [0x400] * 3, [0] * 3, 0), [243] * 3)
        # 7359000 / 4096 = 1796.63
        self.assertEqual(grade([1000, 2000, 3000], [0x400] * 3, [0] * 3, 0), [1797] * 3)

    def test_offsets(self):
        # 0xfff is -1 and 0x800 is -2048, in units of 16 codes
        self.assertEqual(grade([100, 100, 100], [0x400] * 3, [0xfff, 0x001, 0x800], 0x400), [84, 116, 0])
        self.assertEqual(grade([65000, 0, 0], [0x400] * 3, [0x7ff, 0, 0], 0x400), [65535, 0, 0])

    def test_slope_rounding(self):
        self.assertEqual(grade([1, 3, 5], [0x200] * 3, [0] * 3, 0x400), [0, 2, 2])
        self.assertEqual(grade([65535, 0, 0], [0xfff, 0, 0], [0] * 3, 0x400), [65535, 0, 0])

    def test_saturation_clamp(self):
        # Y = 17216, so twice the chroma runs past both ends
        self.assertEqual(grade([65535, 0, 0], [0x400] * 3, [0] * 3, 0x800), [65535, 0, 0])

    def test_saturation_rounding(self):
        # Y = rne(3228, 12) = 1, then 1 + rne(1024, 10) and 1 + rne(-512, 10)
        self.assertEqual(grade([3, 0, 0], [0x400] * 3, [0] * 3, 0x200), [2, 1, 1])


class TestHue(unittest.TestCase):

    def test_sectors(self):
        self.assertEqual(hue(200, 100, 0), 128)
        self.assertEqual(hue(100, 200, 0), 383)
        self.assertEqual(hue(0, 200, 100), 640)
        self.assertEqual(hue(0, 100, 200), 895)
        self.assertEqual(hue(100, 0, 200), 1152)
        self.assertEqual(hue(200, 0, 100), 1407)

    def test_ties(self):
        self.assertEqual(hue(200, 200, 0), 255)
        self.assertEqual(hue(0, 200, 200), 767)
        self.assertEqual(hue(200, 0, 200), 1280)
        self.assertEqual(hue(200, 0, 0), 0)
        self.assertEqual(hue(0, 200, 0), 511)
        self.assertEqual(hue(0, 0, 200), 1024)

    def test_quotient(self):
        self.assertEqual(hue(3, 1, 0), 85)
        self.assertEqual(hue(3, 2, 0), 170)
        self.assertEqual(hue(65535, 65534, 0), 255)
        self.assertEqual(hue(1, 0, 0), 0)

    def test_grey(self):
        self.assertIsNone(hue(0, 0, 0))
        self.assertIsNone(hue(4000, 4000, 4000))


class TestKey(unittest.TestCase):

    def test_center_and_slope(self):
        self.assertEqual(hue_key(100, 100, 10, 4), 255)
        self.assertEqual(hue_key(105, 100, 10, 4), 250)
        self.assertEqual(hue_key(95, 100, 10, 4), 250)
        self.assertEqual(hue_key(109, 100, 10, 4), 246)
        self.assertEqual(hue_key(105, 100, 10, 3), 252)
        self.assertEqual(hue_key(105, 100, 10, 0), 255)

    def test_edge_and_outside(self):
        self.assertEqual(hue_key(110, 100, 10, 4), 0)
        self.assertEqual(hue_key(90, 100, 10, 4), 0)
        self.assertEqual(hue_key(500, 100, 10, 4), 0)
        self.assertEqual(hue_key(100, 100, 0, 0), 0)
        self.assertEqual(hue_key(105, 100, 10, 255), 0)

    def test_wrap_around(self):
        self.assertEqual(hue_key(4, 1530, 20, 4), 245)
        self.assertEqual(hue_key(1535, 5, 20, 4), 249)
        self.assertEqual(hue_key(1535, 0, 1, 0), 0)
        self.assertEqual(hue_key(1535, 0, 2, 0), 255)
        self.assertEqual(hue_key(768, 0, 255, 0), 0)

    def test_center_beyond_turn(self):
        # a center of 1536 or more acts as the center 1536 below it
        self.assertEqual(hue_key(0, 1536, 1, 0), 255)
        self.assertEqual(hue_key(10, 1540, 20, 4), 249)
        self.assertEqual(hue_key(1530, 1540, 20, 4), 245)

    def test_grey(self):
        self.assertEqual(hue_key(None, 0, 255, 0), 0)


class TestQualify(unittest.TestCase):

    def test_single_vector(self):
        vectors = [(128, 10, 0, (4, -4, 127))]
        self.assertEqual(qualify([200, 100, 0], vectors), [455, 0, 8096])

    def test_rounding_ties(self):
        # 255 * 2 / 4 = 127.5 and 255 * 6 / 4 = 382.5
        vectors = [(128, 10, 0, (2, 6, -2))]
        self.assertEqual(qualify([2000, 1000, 0], vectors), [2128, 1382, 0])

    def test_vectors_add(self):
        vectors = [(128, 10, 0, (4, 0, 0)), (130, 10, 4, (4, 0, 0)), (700, 10, 0, (100, 0, 0))]
        # keys 255 and 253, so acc = 4 * 508 and the third vector is far away
        self.assertEqual(qualify([2000, 1000, 0], vectors), [2508, 1000, 0])

    def test_grey_and_clamp(self):
        vectors = [(0, 255, 0, (127, 127, 127))]
        self.assertEqual(qualify([1000, 1000, 1000], vectors), [1000, 1000, 1000])
        self.assertEqual(qualify([65535, 60000, 0], [(234, 2, 0, (127, -128, 0))]), [65535, 51840, 0])


class TestReencode(unittest.TestCase):

    def test_base(self):
        self.assertEqual(reencode(0x1200, word(0x8000, 0)), 2048)

    def test_ties(self):
        self.assertEqual(reencode(0, word(8, 0)), 0)
        self.assertEqual(reencode(0, word(24, 0)), 2)
        self.assertEqual(reencode(0, word(40, 0)), 2)

    def test_slope(self):
        # (256 * 4096 + 16 * 184) / 4096 = 256.72
        self.assertEqual(reencode(0x0bb8, word(4096, 16)), 257)
        self.assertEqual(reencode(0x0080, word(16, 0xfff0)), 0)
        self.assertEqual(reencode(0x0080, word(16, 0xffd0)), 0)
        self.assertEqual(reencode(0x0040, word(16, 0xffc0)), 0)
        self.assertEqual(reencode(0x0080, word(32, 0xfff0)), 2)

    def test_clamp(self):
        self.assertEqual(reencode(0x00ff, word(0, 0xfc18)), 0)
        self.assertEqual(reencode(0x00ff, word(65535, 0x7fff)), 4095)
        self.assertEqual(reencode(0x0000, word(65535, 0)), 4095)


class TestRegisters(unittest.TestCase):

    def setUp(self):
        self.model = IccModel()

    def test_reset_values(self):
        model = self.model
        self.assertEqual(model.read(ADDR_STATUS), ("OK", 0))
        self.assertEqual(model.read(ADDR_BLANK_CLOCKS), ("OK", 0xffff))
        self.assertEqual(model.read(ADDR_GAIN + 2), ("OK", 0x3c00))
        self.assertEqual(model.read(ADDR_MATRIX + 4), ("OK", 0x3c00))
        self.assertEqual(model.read(ADDR_MATRIX + 5), ("OK", 0))
        self.assertEqual(model.read(ADDR_GRADE_SLOPE), ("OK", 0x400))
        self.assertEqual(model.read(ADDR_GRADE_OFFSET + 1), ("OK", 0))
        self.assertEqual(model.read(ADDR_GRADE_SATURATION), ("OK", 0x400))
        self.assertEqual(model.read(ADDR_HUE + 4 * 5 + 3), ("OK", 0))
        self.assertEqual(model.read(ADDR_TABLE + 0x8ff), ("OK", None))

    def test_widths(self):
        model = self.model
        self.assertEqual(model.write(ADDR_GAIN, 0x12345678), "OK")
        self.assertEqual(model.read(ADDR_GAIN), ("OK", 0x5678))
        self.assertEqual(model.write(ADDR_GRADE_OFFSET, 0xffffffff), "OK")
        self.assertEqual(model.read(ADDR_GRADE_OFFSET), ("OK", 0xfff))
        self.assertEqual(model.write(ADDR_HUE, 0xffff), "OK")
        self.assertEqual(model.read(ADDR_HUE), ("OK", 0x7ff))
        self.assertEqual(model.write(ADDR_HUE + 3, 0xffffffff), "OK")
        self.assertEqual(model.read(ADDR_HUE + 3), ("OK", 0xffffff))
        self.assertEqual(model.write(ADDR_BLANK_CLOCKS, 0x12345), "OK")
        self.assertEqual(model.read(ADDR_BLANK_CLOCKS), ("OK", 0x2345))
        self.assertEqual(model.write(ADDR_TABLE + 0x234, 0xdeadbeef), "OK")
        self.assertEqual(model.read(ADDR_TABLE + 0x234), ("OK", 0xdeadbeef))
        self.assertEqual(model.tables[2][0x34], 0xdeadbeef)

    def test_unknown_addresses(self):
        model = self.model
        self.assertEqual(model.write(ADDR_STATUS, 1), "ADDRESS")
        for address in (0x0002, 0x000f, 0x0013, 0x0029, 0x0033, 0x0037, 0x0039, ADDR_HUE + 24, 0x1900, 0xffff):
            self.assertEqual(model.write(address, 1), "ADDRESS", hex(address))
            self.assertEqual(model.read(address)[0], "ADDRESS", hex(address))

    def test_hue_vector_count(self):
        self.assertEqual(IccModel(hue_vectors=8).write(ADDR_HUE + 4 * 7 + 3, 1), "OK")
        self.assertEqual(IccModel(hue_vectors=4).write(ADDR_HUE + 4 * 4, 1), "ADDRESS")

    def test_frame(self):
        self.assertEqual(frame(3, CMD_WRITE, 0x1234, 0xdeadbeef), [3, 1, 0x12, 0x34, 0xde, 0xad, 0xbe, 0xef])
        self.assertEqual(self.model.frame(255, 2, 0x0010, 0x3c00), [255, 2, 0, 0x10, 0, 0, 0x3c, 0])


class TestCommit(unittest.TestCase):

    def setUp(self):
        self.model = IccModel()

    def test_swap_at_start_of_frame(self):
        model = self.model
        model.write(ADDR_GAIN, 0x4000)
        self.assertEqual(model.active[ADDR_GAIN], 0x3c00)
        self.assertFalse(model.start_of_frame())
        self.assertEqual(model.active[ADDR_GAIN], 0x3c00)

        self.assertEqual(model.commit(), "OK")
        self.assertTrue(model.pending)
        self.assertEqual(model.read(ADDR_STATUS), ("OK", 1))
        self.assertEqual(model.active[ADDR_GAIN], 0x3c00)

        self.assertTrue(model.start_of_frame())
        self.assertEqual(model.active[ADDR_GAIN], 0x4000)
        self.assertTrue(model.pending)

        model.swap_done()
        self.assertFalse(model.pending)
        self.assertEqual(model.read(ADDR_STATUS), ("OK", 0))
        self.assertFalse(model.start_of_frame())

    def test_writes_while_pending(self):
        model = self.model
        model.commit()
        self.assertEqual(model.write(ADDR_GAIN, 0x4000), "PENDING")
        self.assertEqual(model.read(ADDR_GAIN), ("OK", 0x3c00))
        self.assertEqual(model.write(ADDR_BLANK_CLOCKS, 100), "OK")
        self.assertEqual(model.write(ADDR_TABLE, 5), "OK")
        self.assertEqual(model.write(ADDR_STATUS, 0), "ADDRESS")

        model.start_of_frame()
        self.assertEqual(model.write(ADDR_MATRIX, 0), "PENDING")

        model.swap_done()
        self.assertEqual(model.write(ADDR_MATRIX, 0), "OK")

    def test_cancel(self):
        model = self.model
        self.assertEqual(model.cancel(), "OK")
        self.assertFalse(model.pending)

        model.write(ADDR_GAIN, 0x4000)
        model.commit()
        self.assertEqual(model.cancel(), "OK")
        self.assertFalse(model.pending)
        self.assertEqual(model.write(ADDR_GAIN + 1, 0x4000), "OK")
        self.assertFalse(model.start_of_frame())
        self.assertEqual(model.active[ADDR_GAIN], 0x3c00)

    def test_cancel_after_start(self):
        model = self.model
        model.write(ADDR_GAIN, 0x4000)
        model.commit()
        model.start_of_frame()
        self.assertEqual(model.cancel(), "PENDING")
        self.assertTrue(model.pending)
        self.assertEqual(model.active[ADDR_GAIN], 0x4000)

    def test_second_commit(self):
        model = self.model
        model.commit()
        self.assertEqual(model.commit(), "OK")
        self.assertTrue(model.start_of_frame())
        self.assertEqual(model.commit(), "OK")
        self.assertFalse(model.start_of_frame())
        model.swap_done()
        self.assertFalse(model.pending)

    def test_swap_done_before_start(self):
        model = self.model
        model.commit()
        model.swap_done()
        self.assertTrue(model.pending)

    def test_reset(self):
        model = self.model
        model.write(ADDR_GAIN, 0x4000)
        model.write(ADDR_BLANK_CLOCKS, 10)
        model.write(ADDR_TABLE + 7, 0x1234)
        model.commit()
        model.start_of_frame()
        model.reset()
        self.assertFalse(model.pending)
        self.assertEqual(model.read(ADDR_GAIN), ("OK", 0x3c00))
        self.assertEqual(model.active[ADDR_GAIN], 0x3c00)
        self.assertEqual(model.read(ADDR_BLANK_CLOCKS), ("OK", 0xffff))
        self.assertEqual(model.read(ADDR_TABLE + 7), ("OK", 0x1234))


class TestPixel(unittest.TestCase):

    # R, G and B linearize to 1, 2 and 4, the matrix swaps R and B, the log tables give 3000,
    # 2000 and 1000, and grade and qualify pass them unchanged at their reset values.
    def setUp(self):
        model = IccModel()
        model.write(ADDR_TABLE + 0x000 + 0x01, word(0x3c00, 0))
        model.write(ADDR_TABLE + 0x100 + 0x02, word(0x4000, 0))
        model.write(ADDR_TABLE + 0x200 + 0x03, word(0x4400, 0))
        model.write(ADDR_TABLE + 0x300 + 0x44, word(3000, 0))
        model.write(ADDR_TABLE + 0x400 + 0x40, word(2000, 0))
        model.write(ADDR_TABLE + 0x500 + 0x3c, word(1000, 0))
        model.write(ADDR_TABLE + 0x600 + 0x0b, word(4096, 16))
        model.write(ADDR_TABLE + 0x700 + 0x07, word(8192, 0))
        model.write(ADDR_TABLE + 0x800 + 0x03, word(12288, 0))
        for row in range(3):
            for column in range(3):
                model.write(ADDR_MATRIX + 3 * row + column, 0x3c00 if row + column == 2 else 0)
        model.commit()
        model.start_of_frame()
        model.swap_done()
        self.model = model
        self.data = 0x030 << 24 | 0x020 << 12 | 0x010

    def test_pixel(self):
        # re-encode R reads entry 11 at weight 184, (256 * 4096 + 16 * 184) / 4096 = 256.72
        self.assertEqual(self.model.pixel(self.data), 768 << 24 | 512 << 12 | 257)

    def test_tables_used(self):
        expected = {(0, 0x01), (1, 0x02), (2, 0x03), (3, 0x44), (4, 0x40), (5, 0x3c),
                    (6, 0x0b), (7, 0x07), (8, 0x03)}
        self.assertEqual(self.model.tables_used(self.data), expected)

    def test_missing_entry(self):
        with self.assertRaisesRegex(TableEntryMissing, r"TABLE\[0\]\[2\] \(linearize R, address 0x1002\)"):
            self.model.pixel(0x030 << 24 | 0x020 << 12 | 0x020)
        self.assertEqual(self.model.tables_used(0x030 << 24 | 0x020 << 12 | 0x020),
                         {(0, 0x02), (1, 0x02), (2, 0x03)})
        self.model.tables[6][0x0b] = None
        with self.assertRaisesRegex(TableEntryMissing, r"TABLE\[6\]\[11\] \(re-encode R"):
            self.model.pixel(self.data)

    def test_hue_vector_after_commit(self):
        # hue 128, key 255, offsets +4 and -4 give 3255 and 745, which read entries 12 and 2
        model = self.model
        model.write(ADDR_TABLE + 0x600 + 0x0c, word(4096, 0))
        model.write(ADDR_TABLE + 0x800 + 0x02, word(0, 16))
        model.write(ADDR_HUE, 128)
        model.write(ADDR_HUE + 1, 10)
        model.write(ADDR_HUE + 3, 0xfc0004)
        self.assertEqual(model.pixel(self.data), 768 << 24 | 512 << 12 | 257)

        model.commit()
        self.assertEqual(model.pixel(self.data), 768 << 24 | 512 << 12 | 257)
        model.start_of_frame()
        # B is 745 = 2 * 256 + 233, so (16 * 233) / 4096 = 0.91
        self.assertEqual(model.pixel(self.data), 1 << 24 | 512 << 12 | 256)


if __name__ == "__main__":
    unittest.main()
