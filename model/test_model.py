#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the MXU reference model
# ============================================================================

import os
import struct
import sys
import unittest
from unittest import mock
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import mxu_model as mx
from gen_cases import Random

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "tests", "cases")


# ----------------------------------------------------------------------------
# Reference arithmetic on fractions
# ----------------------------------------------------------------------------

NAN = "nan"


def power_of_two(n):
    return Fraction(2) ** n


def decode(bits):
    """Value of an FP32 pattern as a Fraction, +-inf as a string, or NAN."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return NAN if fraction else ("-inf" if sign < 0 else "+inf")
    if exponent == 0:
        return sign * fraction * power_of_two(-149)
    return sign * (0x800000 + fraction) * power_of_two(exponent - 150)


def floor_log2(x):
    e = x.numerator.bit_length() - x.denominator.bit_length()
    while power_of_two(e) > x:
        e -= 1
    while power_of_two(e + 1) <= x:
        e += 1
    return e


def encode_exact(negative, x):
    """Bits of a value already representable as a normal FP32 number."""
    e = floor_log2(x)
    significand = x / power_of_two(e - 23)
    assert significand.denominator == 1 and 2 ** 23 <= significand < 2 ** 24
    return (negative << 31) | ((e + 127) << 23) | (int(significand) - 2 ** 23)


def round_nearest_even(x):
    """FP32 value nearest to x > 0 with ties to even, None beyond the range."""
    e = max(floor_log2(x), -126)
    quantum = power_of_two(e - 23)
    scaled = x / quantum
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    value = whole * quantum
    return None if value >= power_of_two(128) else value


def reference_from_value(x, zero_sign):
    if x == 0:
        return 0x80000000 if zero_sign else 0
    negative = 1 if x < 0 else 0
    rounded = round_nearest_even(abs(x))
    if rounded is None:
        return 0xFF800000 if negative else 0x7F800000
    if rounded < power_of_two(-126):
        return 0x80000000 if negative else 0
    return encode_exact(negative, rounded)


def reference_add(a, b):
    x, y = decode(a), decode(b)
    if x == NAN or y == NAN:
        return 0x7FC00000
    if isinstance(x, str) and isinstance(y, str):
        return 0x7FC00000 if x != y else (0xFF800000 if x == "-inf" else 0x7F800000)
    for side in (x, y):
        if isinstance(side, str):
            return 0xFF800000 if side == "-inf" else 0x7F800000
    both_negative_zero = a == 0x80000000 and b == 0x80000000
    return reference_from_value(x + y, both_negative_zero)


def reference_block_value(s, ea, ew):
    if ea == 0xFF or ew == 0xFF:
        return 0x7FC00000
    x = s * power_of_two(ea - 127) * power_of_two(ew - 127) * power_of_two(-12)
    if x == 0:
        return 0
    negative = 1 if x < 0 else 0
    if abs(x) >= power_of_two(128):
        return 0xFF800000 if negative else 0x7F800000
    if abs(x) < power_of_two(-126):
        return 0x80000000 if negative else 0
    return encode_exact(negative, abs(x))


def add_with_host_float(a, b):
    """Host-float result where the double sum is exact, else None."""
    x = struct.unpack("<f", struct.pack("<I", a))[0]
    y = struct.unpack("<f", struct.pack("<I", b))[0]
    total = x + y
    if Fraction(total) != Fraction(x) + Fraction(y):
        return None
    try:
        bits = struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        return 0x7F800000 if total > 0 else 0xFF800000
    if mx.is_subnormal(bits):
        bits &= 0x80000000
    if total == 0 and bits == 0x80000000 and not (a == b == 0x80000000):
        return None
    return bits


def mismatches(add, pairs, limit=5):
    """Pairs on which add disagrees with the reference."""
    found = []
    for a, b in pairs:
        if add(a, b) != reference_add(a, b):
            found.append((a, b))
            if len(found) >= limit:
                break
    return found


def random_fp32(rng):
    kind = rng.below(16)
    if kind == 0:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
                           0x7F800001, 0xFFC00000])
    if kind == 1:
        return (rng.bits(1) << 31) | rng.int(1, 0x7FFFFF)
    return (rng.bits(1) << 31) | (rng.int(1, 254) << 23) | rng.bits(23)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def tie_pairs():
    """Pairs whose exact sum is halfway between two FP32 numbers."""
    pairs = []
    for mantissa in (0x800000, 0x800001, 0xABCDEF, 0xABCDF0, 0xFFFFFE, 0xFFFFFF):
        for exponent in (100, 127, 200):
            a = (exponent << 23) | (mantissa & 0x7FFFFF)
            for sign in (0, 1):
                pairs.append((a, (sign << 31) | ((exponent - 24) << 23)))
    return pairs


# ----------------------------------------------------------------------------
# Addition
# ----------------------------------------------------------------------------

class AddTest(unittest.TestCase):

    def test_specials(self):
        cases = [
            (0x00000000, 0x00000000, 0x00000000),
            (0x80000000, 0x80000000, 0x80000000),
            (0x00000000, 0x80000000, 0x00000000),
            (0x80000000, 0x00000000, 0x00000000),
            (0x3F800000, 0xBF800000, 0x00000000),
            (0xBF800000, 0x3F800000, 0x00000000),
            (0x7F800000, 0xFF800000, 0x7FC00000),
            (0xFF800000, 0x7F800000, 0x7FC00000),
            (0x7F800000, 0x7F800000, 0x7F800000),
            (0xFF800000, 0x3F800000, 0xFF800000),
            (0x7FC00000, 0x3F800000, 0x7FC00000),
            (0xFFC00001, 0x7F800000, 0x7FC00000),
            (0x7F800001, 0x00000000, 0x7FC00000),
            (0x7F7FFFFF, 0x73000000, 0x7F800000),
            (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
            (0x00800001, 0x80800000, 0x00000000),
            (0x80800001, 0x00800000, 0x80000000),
            (0x3F800000, 0x33800000, 0x3F800000),
            (0x3F800001, 0x33800000, 0x3F800002),
            (0x3F800000, 0x33800001, 0x3F800001),
            (0x3F800000, 0xB3000000, 0x3F800000),
            (0x3F800000, 0xB3000001, 0x3F7FFFFF),
            (0x3F800000, 0x3F800000, 0x40000000),
            (0x00000001, 0x00000001, 0x00000000),
            (0x00400000, 0x00400000, 0x00800000),
        ]
        for a, b, expected in cases:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(mx.fp32_add(a, b), expected)

    def test_random_against_fractions(self):
        rng = Random(0x7E57_0001)
        pairs = []
        for _ in range(6000):
            a = random_fp32(rng)
            b = random_fp32(rng)
            if rng.chance(1, 2) and not mx.is_nan(a) and not mx.is_inf(a):
                shift = rng.int(-30, 30)
                exponent = min(254, max(1, mx.fp32_exponent(a) + shift))
                b = (rng.bits(1) << 31) | (exponent << 23) | rng.bits(23)
            pairs.append((a, b))
        self.assertEqual(mismatches(mx.fp32_add, pairs), [])

    def test_ties_against_fractions(self):
        self.assertEqual(mismatches(mx.fp32_add, tie_pairs()), [])

    def test_host_float(self):
        rng = Random(0x7E57_0002)
        compared = 0
        for _ in range(20000):
            a = (rng.bits(1) << 31) | (rng.int(1, 254) << 23) | rng.bits(23)
            exponent = min(254, max(1, mx.fp32_exponent(a) + rng.int(-28, 28)))
            b = (rng.bits(1) << 31) | (exponent << 23) | rng.bits(23)
            expected = add_with_host_float(a, b)
            if expected is None:
                continue
            compared += 1
            self.assertEqual(mx.fp32_add(a, b), expected, (hex(a), hex(b)))
        self.assertGreater(compared, 15000)

    def test_commutes(self):
        rng = Random(0x7E57_0003)
        for _ in range(3000):
            a, b = random_fp32(rng), random_fp32(rng)
            self.assertEqual(mx.fp32_add(a, b), mx.fp32_add(b, a))

    def test_wrong_rounding_is_caught(self):
        def ties_away(sign, magnitude):
            shift = magnitude.bit_length() - 24
            if shift > 0:
                magnitude = (magnitude + (1 << (shift - 1))) >> shift << shift
            return right(sign, magnitude)

        right = mx._round_to_fp32
        with mock.patch.object(mx, "_round_to_fp32", ties_away):
            self.assertNotEqual(mismatches(mx.fp32_add, tie_pairs()), [])
        self.assertEqual(mismatches(mx.fp32_add, tie_pairs()), [])

    def test_vector_file(self):
        words = read_hex(os.path.join(CASE_DIR, "fp_add.hex"))
        self.assertGreater(len(words), 2000)
        for word in words:
            a, b, total = word >> 64, (word >> 32) & mx.MASK32, word & mx.MASK32
            self.assertEqual(reference_add(a, b), total, (hex(a), hex(b)))
            self.assertFalse(mx.is_subnormal(a) or mx.is_subnormal(b))
            self.assertEqual(b & 0xF if mx.fp32_exponent(b) not in (0, 0xFF) else 0, 0)


# ----------------------------------------------------------------------------
# Block value
# ----------------------------------------------------------------------------

class BlockValueTest(unittest.TestCase):

    def test_directed(self):
        cases = [
            (1, 127, 139, 0x3F800000),
            (-1, 127, 139, 0xBF800000),
            (0, 127, 139, 0x00000000),
            (0, 0xFF, 127, 0x7FC00000),
            (5, 127, 0xFF, 0x7FC00000),
            (524288, 254, 121, 0x7F800000),
            (-520192, 254, 121, 0xFF7E0000),
            (262143, 254, 121, 0x7EFFFFC0),
            (1, 0, 140, 0x00800000),
            (1, 0, 139, 0x00000000),
            (-1, 0, 139, 0x80000000),
            (-1, 0, 0, 0x80000000),
            (3, 254, 254, 0x7F800000),
        ]
        for s, ea, ew, expected in cases:
            with self.subTest(s=s, ea=ea, ew=ew):
                self.assertEqual(mx.block_value(s, ea, ew), expected)

    def test_random_against_fractions(self):
        rng = Random(0x7E57_0004)
        for _ in range(6000):
            s = rng.int(mx.BLOCK_SUM_MIN, mx.BLOCK_SUM_MAX)
            if rng.chance(1, 4):
                s = rng.int(-40, 40)
            ea, ew = rng.int(0, 255), rng.int(0, 255)
            self.assertEqual(mx.block_value(s, ea, ew), reference_block_value(s, ea, ew),
                             (s, ea, ew))

    def test_range_checked(self):
        with self.assertRaises(ValueError):
            mx.block_value(524289, 127, 127)
        with self.assertRaises(ValueError):
            mx.block_value(-520193, 127, 127)

    def test_vector_file(self):
        words = read_hex(os.path.join(CASE_DIR, "fp_convert.hex"))
        self.assertGreater(len(words), 2000)
        for word in words:
            self.assertEqual(word >> 69, 0)
            s = (word >> 48) & 0x1FFFFF
            s = s - (1 << 21) if s >> 20 else s
            ea, ew, value = (word >> 40) & 0xFF, (word >> 32) & 0xFF, word & mx.MASK32
            self.assertEqual(reference_block_value(s, ea, ew), value, (s, ea, ew))


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def small_tile():
    a = [[32 * r + k for k in range(32)] for r in range(4)]
    a[3][31] = -128
    w = [[(8 * k + j) - 256 if 8 * k + j >= 128 else 8 * k + j for j in range(8)]
         for k in range(32)]
    a_scale = [[0x7C + r] for r in range(4)]
    w_scale = [[0x70 + j for j in range(8)]]
    return a, w, a_scale, w_scale


class StreamTest(unittest.TestCase):

    def test_command(self):
        self.assertEqual(mx.command_word(1), 0x101)
        self.assertEqual(mx.command_word(16), 0x1001)
        self.assertEqual(mx.command_word(3, reserved=1), 0x2301)
        self.assertEqual(mx.command_error(0x1001), 0)
        self.assertEqual(mx.command_error(0xFFFFFFFFFFFFE101), 0)
        self.assertEqual(mx.command_error(0x1101), 2)
        self.assertEqual(mx.command_error(0x0001), 2)
        self.assertEqual(mx.command_error(0x0202), 1)
        self.assertEqual(mx.command_error(0x0000), 3)
        for word, error in mx.malformed_commands():
            self.assertNotEqual(error, 0, hex(word))
            self.assertLess(word, 1 << 64)

    def test_activation_beats(self):
        a, w, a_scale, w_scale = small_tile()
        beats = mx.activation_beats(a, a_scale)
        self.assertEqual(len(beats), 9)
        self.assertEqual(beats[0], 0x7F7E7D7C)
        self.assertEqual(beats[1], 0x63432303624222026141210160402000)
        self.assertEqual(beats[8], 0x805F3F1F7E5E3E1E7D5D3D1D7C5C3C1C)
        padded = mx.activation_beats(a, a_scale, pad=0xFF)
        self.assertEqual(padded[0], 0xFFFFFFFFFFFFFFFFFFFFFFFF7F7E7D7C)

    def test_weight_beats(self):
        a, w, a_scale, w_scale = small_tile()
        beats = mx.weight_beats(w, w_scale)
        self.assertEqual(len(beats), 17)
        self.assertEqual(beats[0], 0x7776757473727170)
        self.assertEqual(beats[1], 0x0F0E0D0C0B0A09080706050403020100)
        self.assertEqual(beats[16], 0xFFFEFDFCFBFAF9F8F7F6F5F4F3F2F1F0)
        padded = mx.weight_beats(w, w_scale, pad=0xA5)
        self.assertEqual(padded[0], 0xA5A5A5A5A5A5A5A57776757473727170)

    def test_result_beats(self):
        c = [[0x3F800000 + 16 * r + j for j in range(8)] for r in range(4)]
        beats = mx.result_beats(c)
        self.assertEqual(len(beats), 8)
        self.assertEqual(beats[0], 0x3F8000033F8000023F8000013F800000)
        self.assertEqual(beats[1], 0x3F8000073F8000063F8000053F800004)
        self.assertEqual(beats[7], 0x3F8000373F8000363F8000353F800034)
        self.assertEqual(mx.decode_result_beats(beats), c)

    def test_beat_counts(self):
        self.assertEqual(mx.beat_counts(1), (9, 17, 8))
        self.assertEqual(mx.beat_counts(5), (42, 83, 8))
        self.assertEqual(mx.beat_counts(16), (132, 264, 8))


# ----------------------------------------------------------------------------
# NONFINITE flags
# ----------------------------------------------------------------------------

FINITE = 0x3F800000

# Either side of 2^113, the least magnitude that sets bit 2
LARGE_EDGE = 0x78000000
BELOW_LARGE = 0x77FFFFFF

NAN_FLAGS = mx.NONFINITE_NAN | mx.NONFINITE_LARGE
INFINITY_FLAGS = mx.NONFINITE_INFINITY | mx.NONFINITE_LARGE
ALL_FLAGS = mx.NONFINITE_MASK


def beat_of(words):
    """128-bit beat from four FP32 words, word 0 in bits [31:0]."""
    beat = 0
    for lane, word in enumerate(words):
        beat |= (word & mx.MASK32) << (32 * lane)
    return beat


class NonfiniteBeatTest(unittest.TestCase):

    def flags(self, word, lane=0):
        words = [FINITE] * 4
        words[lane] = word
        return mx.beat_nonfinite(beat_of(words))

    # A NaN or an infinity has exponent 0xFF, so it sets bit 2 with its own
    # bit from release 1.4 on.
    def test_nan(self):
        for word in (mx.QNAN, 0x7F800001, 0x7FFFFFFF, 0xFFC00000, 0xFF800001):
            for lane in range(4):
                with self.subTest(word="%08x" % word, lane=lane):
                    self.assertEqual(self.flags(word, lane), NAN_FLAGS)

    def test_quiet_nan(self):
        self.assertEqual(mx.beat_nonfinite(0x7FC00000), NAN_FLAGS)
        self.assertEqual(mx.beat_nonfinite(mx.QNAN << 96), NAN_FLAGS)

    def test_infinity_of_either_sign(self):
        for word in (mx.POS_INF, mx.NEG_INF):
            for lane in range(4):
                with self.subTest(word="%08x" % word, lane=lane):
                    self.assertEqual(self.flags(word, lane), INFINITY_FLAGS)
        self.assertEqual(mx.beat_nonfinite(0xFF800000), INFINITY_FLAGS)

    def test_nan_and_infinity_in_one_beat(self):
        self.assertEqual(mx.beat_nonfinite(beat_of([mx.QNAN, mx.NEG_INF, FINITE, FINITE])), ALL_FLAGS)
        self.assertEqual(mx.beat_nonfinite(beat_of([FINITE, mx.POS_INF, FINITE, 0xFFC00000])), ALL_FLAGS)
        self.assertEqual(mx.beat_nonfinite(beat_of([mx.QNAN, mx.QNAN, mx.POS_INF, mx.NEG_INF])), ALL_FLAGS)

    def test_exponent_partly_ones(self):
        # Exponents with some but not all of their eight bits set, with a
        # fraction of zero and of all ones and either sign. None is a NaN or
        # an infinity, and those of 0xF0 or more set bit 2.
        exponents = [0xFF & ~(1 << bit) for bit in range(8)] + [0x7F, 0x80, 0xF0, 0x0F, 0x00]
        for exponent in exponents:
            large = mx.NONFINITE_LARGE if exponent >= 0xF0 else 0
            for fraction in (0, 1, 0x400000, 0x7FFFFF):
                for sign in (0, 1):
                    word = (sign << 31) | (exponent << 23) | fraction
                    with self.subTest(word="%08x" % word):
                        self.assertEqual(self.flags(word), large)
                        self.assertEqual(self.flags(word, 3), large)
        # The largest finite values carry a byte of ones that is not the
        # exponent, and set bit 2 alone.
        self.assertEqual(mx.beat_nonfinite(beat_of([0xFF7FFFFF, 0x7F7FFFFF, 0x7F000000, 0xFF000000])),
                         mx.NONFINITE_LARGE)

    def test_ones_across_word_edges_are_not_flagged(self):
        # Eight ones that straddle two words are no exponent, and four that
        # straddle them are no large one.
        for shift in (28, 60, 92):
            self.assertEqual(mx.beat_nonfinite(0xFF << shift), 0)
        for shift in (29, 30, 31, 61, 62, 63, 93, 94, 95):
            self.assertEqual(mx.beat_nonfinite(0xF << shift), 0)
        self.assertEqual(mx.beat_nonfinite(beat_of([0x007FFFFF, 0x00000001, 0, 0])), 0)

    def test_finite_words(self):
        self.assertEqual(mx.beat_nonfinite(beat_of([mx.POS_ZERO, mx.NEG_ZERO, FINITE, 0xBF800000])), 0)
        self.assertEqual(mx.beat_nonfinite(beat_of([0x00000001, 0x807FFFFF, 0x00800000, 0x77FFFFFF])), 0)
        self.assertEqual(mx.beat_nonfinite(beat_of([0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF])),
                         mx.NONFINITE_LARGE)

    def test_large_edge_in_every_word(self):
        # Exponent 0xEF sets nothing and 0xF0 sets bit 2, in each word
        # position, for either sign and any fraction.
        for lane in range(4):
            for sign in (0, 1):
                for fraction in (0, 1, 0x400000, 0x7FFFF0, 0x7FFFFF):
                    below = (sign << 31) | (0xEF << 23) | fraction
                    large = (sign << 31) | (0xF0 << 23) | fraction
                    with self.subTest(lane=lane, word="%08x" % large):
                        self.assertEqual(self.flags(below, lane), 0)
                        self.assertEqual(self.flags(large, lane), mx.NONFINITE_LARGE)
        self.assertEqual(self.flags(BELOW_LARGE, 2), 0)
        self.assertEqual(self.flags(LARGE_EDGE, 2), mx.NONFINITE_LARGE)
        self.assertEqual(self.flags(LARGE_EDGE | mx.SIGN_BIT, 1), mx.NONFINITE_LARGE)

    def test_every_exponent(self):
        for exponent in range(256):
            word = (exponent << 23) | 0x2AAAAA
            flags = self.flags(word, exponent % 4)
            with self.subTest(exponent="%02x" % exponent):
                self.assertEqual(bool(flags & mx.NONFINITE_LARGE), exponent >= 0xF0)
                self.assertEqual(flags & ~mx.NONFINITE_LARGE, mx.NONFINITE_NAN if exponent == 0xFF else 0)
        self.assertTrue(mx.is_large(LARGE_EDGE))
        self.assertFalse(mx.is_large(BELOW_LARGE))

    def test_large_beside_nonfinite(self):
        self.assertEqual(mx.beat_nonfinite(beat_of([LARGE_EDGE, FINITE, FINITE, FINITE])),
                         mx.NONFINITE_LARGE)
        self.assertEqual(mx.beat_nonfinite(beat_of([LARGE_EDGE, mx.QNAN, FINITE, FINITE])), NAN_FLAGS)
        self.assertEqual(mx.beat_nonfinite(beat_of([BELOW_LARGE, FINITE, mx.NEG_INF, FINITE])),
                         INFINITY_FLAGS)
        self.assertEqual(mx.beat_nonfinite(beat_of([BELOW_LARGE] * 4)), 0)
        self.assertEqual(mx.beat_nonfinite(beat_of([LARGE_EDGE | mx.SIGN_BIT] * 4)), mx.NONFINITE_LARGE)

    def test_range_checked(self):
        with self.assertRaises(ValueError):
            mx.beat_nonfinite(1 << 128)
        with self.assertRaises(ValueError):
            mx.beat_nonfinite(-1)

    def test_cases(self):
        # The cases with specials set every bit from release 1.4 on, since a
        # NaN or an infinity sets bit 2 too. The finite cases set nothing.
        for name, expected in (("workload", 0), ("k512", 0), ("mixed", 0), ("k32", 0),
                               ("arith", ALL_FLAGS), ("corners", ALL_FLAGS),
                               ("nonfinite", ALL_FLAGS), ("large", mx.NONFINITE_LARGE)):
            flags = 0
            for beat in read_hex(os.path.join(CASE_DIR, name + ".res.hex")):
                flags |= mx.beat_nonfinite(beat)
            with self.subTest(case=name):
                self.assertEqual(flags, expected)


class NonfiniteRegisterTest(unittest.TestCase):

    NAN_BEAT = beat_of([FINITE, mx.QNAN, FINITE, FINITE])
    INF_BEAT = beat_of([FINITE, FINITE, FINITE, mx.NEG_INF])
    BOTH_BEAT = beat_of([mx.POS_INF, FINITE, mx.QNAN, FINITE])
    LARGE_BEAT = beat_of([FINITE, FINITE, LARGE_EDGE, FINITE])
    BELOW_BEAT = beat_of([BELOW_LARGE, BELOW_LARGE | mx.SIGN_BIT, BELOW_LARGE, FINITE])
    FINITE_BEAT = beat_of([FINITE] * 4)

    def test_reset_value_and_register_constants(self):
        register = mx.NonfiniteRegister()
        self.assertEqual(register.read(), 0x00)
        self.assertEqual(mx.NONFINITE_ADDRESS, 0x14)
        self.assertEqual(mx.REVISION, 0x03)
        self.assertEqual(mx.NONFINITE_LARGE, 0x04)
        self.assertEqual(mx.NONFINITE_MASK, 0x07)

    def test_set_by_transferred_beat_only(self):
        register = mx.NonfiniteRegister()
        # Presented and held by res_ready low: nothing is set.
        for _ in range(3):
            register.edge(self.NAN_BEAT, ready=False)
            self.assertEqual(register.read(), 0x00)
        register.edge(None)
        self.assertEqual(register.read(), 0x00)
        # Transferred: set at that edge.
        register.edge(self.NAN_BEAT, ready=True)
        self.assertEqual(register.read(), NAN_FLAGS)
        register.edge(self.INF_BEAT, ready=False)
        self.assertEqual(register.read(), NAN_FLAGS)
        register.edge(self.INF_BEAT)
        self.assertEqual(register.read(), ALL_FLAGS)

    def test_large_set_by_transferred_beat_only(self):
        register = mx.NonfiniteRegister()
        for _ in range(4):
            self.assertEqual(register.edge(self.LARGE_BEAT, ready=False), 0x00)
        self.assertEqual(register.edge(self.BELOW_BEAT), 0x00)
        self.assertEqual(register.edge(self.LARGE_BEAT), mx.NONFINITE_LARGE)
        self.assertEqual(register.edge(self.NAN_BEAT, ready=False), mx.NONFINITE_LARGE)
        self.assertEqual(register.read(), mx.NONFINITE_LARGE)

    def test_both_in_one_beat(self):
        register = mx.NonfiniteRegister()
        self.assertEqual(register.edge(self.BOTH_BEAT), ALL_FLAGS)

    def test_sticky(self):
        register = mx.NonfiniteRegister()
        register.edge(self.INF_BEAT)
        for _ in range(5):
            register.edge(self.FINITE_BEAT)
            register.edge(self.BELOW_BEAT)
            register.edge(None)
        self.assertEqual(register.read(), INFINITY_FLAGS)

    def test_write_one_to_clear(self):
        # Bit 2 alone, and bits 0 and 1 alone, each leave the others.
        for data, left in ((0x01, 0x06), (0x02, 0x05), (0x03, 0x04), (0x04, 0x03),
                           (0x00, 0x07), (0xF8, 0x07), (0xFB, 0x04), (0xFC, 0x03),
                           (0x07, 0x00), (0xFF, 0x00)):
            with self.subTest(data="%02x" % data):
                register = mx.NonfiniteRegister()
                register.edge(self.BOTH_BEAT)
                self.assertEqual(register.edge(clear=data), left)
                self.assertEqual(register.read(), left)
        for data in range(256):
            register = mx.NonfiniteRegister()
            register.edge(self.BOTH_BEAT)
            self.assertEqual(register.edge(clear=data), ALL_FLAGS & ~data)
        with self.assertRaises(ValueError):
            mx.NonfiniteRegister().edge(clear=0x100)

    def test_set_wins_over_clear_in_the_same_cycle(self):
        register = mx.NonfiniteRegister()
        register.edge(self.NAN_BEAT)
        self.assertEqual(register.edge(self.NAN_BEAT, clear=0x01), NAN_FLAGS)
        # The other flag is still cleared.
        register.edge(self.INF_BEAT)
        self.assertEqual(register.edge(self.NAN_BEAT, clear=0x03), NAN_FLAGS)
        # A flag clear before the edge is set by it too.
        register = mx.NonfiniteRegister()
        self.assertEqual(register.edge(self.BOTH_BEAT, clear=0x07), ALL_FLAGS)
        # A beat that is only presented does not hold off the clear.
        self.assertEqual(register.edge(self.BOTH_BEAT, ready=False, clear=0x07), 0x00)

    def test_large_set_wins_over_its_clear(self):
        register = mx.NonfiniteRegister()
        register.edge(self.LARGE_BEAT)
        self.assertEqual(register.edge(self.LARGE_BEAT, clear=0x04), mx.NONFINITE_LARGE)
        self.assertEqual(register.edge(self.LARGE_BEAT, clear=0xFF), mx.NONFINITE_LARGE)
        # A NaN beat at the edge of the clear sets bit 2 again with bit 0.
        self.assertEqual(register.edge(self.NAN_BEAT, clear=0x04), NAN_FLAGS)
        self.assertEqual(register.edge(self.LARGE_BEAT, ready=False, clear=0x04), mx.NONFINITE_NAN)
        self.assertEqual(register.edge(self.BELOW_BEAT, clear=0x01), 0x00)
        # From clear, a set and a clear at one edge leave the bit set.
        self.assertEqual(register.edge(self.LARGE_BEAT, clear=0x04), mx.NONFINITE_LARGE)

    def test_clear_then_set(self):
        register = mx.NonfiniteRegister()
        register.edge(self.NAN_BEAT)
        register.edge(clear=0x01)
        self.assertEqual(register.read(), mx.NONFINITE_LARGE)
        register.edge(clear=0x04)
        self.assertEqual(register.read(), 0x00)
        register.edge(self.NAN_BEAT)
        self.assertEqual(register.read(), NAN_FLAGS)
        register.edge(self.LARGE_BEAT, clear=0x05)
        self.assertEqual(register.read(), mx.NONFINITE_LARGE)

    def test_core_reset_clears(self):
        register = mx.NonfiniteRegister()
        register.edge(self.BOTH_BEAT)
        self.assertEqual(register.edge(core_reset=True), 0x00)
        # A beat transferred while the core reset is asserted sets nothing.
        register.edge(self.BOTH_BEAT)
        self.assertEqual(register.edge(self.NAN_BEAT, core_reset=True), 0x00)
        self.assertEqual(register.edge(self.INF_BEAT, core_reset=True, ring_reset=True), 0x00)
        register.edge(self.LARGE_BEAT)
        self.assertEqual(register.edge(self.LARGE_BEAT, core_reset=True), 0x00)

    def test_ring_reset_keeps(self):
        register = mx.NonfiniteRegister()
        register.edge(self.NAN_BEAT)
        for _ in range(4):
            self.assertEqual(register.edge(ring_reset=True), NAN_FLAGS)
        # Beats still set the flags while the ring is in reset.
        self.assertEqual(register.edge(self.INF_BEAT, ring_reset=True), ALL_FLAGS)
        self.assertEqual(register.read(), ALL_FLAGS)
        register = mx.NonfiniteRegister()
        self.assertEqual(register.edge(self.LARGE_BEAT, ring_reset=True), mx.NONFINITE_LARGE)
        self.assertEqual(register.edge(ring_reset=True), mx.NONFINITE_LARGE)

    def test_tile_with_nan_then_core_reset(self):
        # The results of a tile that produced a NaN: its beats set the flag
        # as they are transferred, and a core reset clears it again.
        c = [[FINITE] * 8 for _ in range(4)]
        c[2][5] = mx.QNAN
        register = mx.NonfiniteRegister()
        for number, beat in enumerate(mx.result_beats(c)):
            register.edge(beat)
            self.assertEqual(register.read(), NAN_FLAGS if number >= 5 else 0)
        register.edge(core_reset=True)
        self.assertEqual(register.read(), 0x00)

    def test_tile_with_large_result(self):
        c = [[FINITE] * 8 for _ in range(4)]
        c[0][3] = BELOW_LARGE
        c[1][6] = LARGE_EDGE | mx.SIGN_BIT
        register = mx.NonfiniteRegister()
        for number, beat in enumerate(mx.result_beats(c)):
            register.edge(beat)
            self.assertEqual(register.read(), mx.NONFINITE_LARGE if number >= 3 else 0)


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def reference_tile(a, w, a_scale, w_scale):
    blocks = len(a[0]) // 32
    c = []
    for i in range(4):
        row = []
        for j in range(8):
            accumulator = 0
            for b in range(blocks):
                s = sum(a[i][k] * w[k][j] for k in range(32 * b, 32 * b + 32))
                value = reference_block_value(s, a_scale[i][b], w_scale[b][j])
                accumulator = reference_add(accumulator, value)
            row.append(accumulator)
        c.append(row)
    return c


class TileTest(unittest.TestCase):

    def test_small_tile(self):
        a, w, a_scale, w_scale = small_tile()
        c = mx.tile(a, w, a_scale, w_scale)
        self.assertEqual(c, reference_tile(a, w, a_scale, w_scale))
        s = sum(a[0][k] * w[k][0] for k in range(32))
        self.assertEqual(s, -12928)
        self.assertEqual(c[0][0], encode_exact(1, Fraction(12928) * power_of_two(0x7C + 0x70 - 266)))

    def test_random_tiles(self):
        rng = Random(0x7E57_0005)
        for _ in range(6):
            blocks = rng.int(1, 5)
            depth = 32 * blocks
            a = [[rng.int(-128, 127) for _ in range(depth)] for _ in range(4)]
            w = [[rng.int(-128, 127) for _ in range(8)] for _ in range(depth)]
            a_scale = [[rng.int(100, 150) for _ in range(blocks)] for _ in range(4)]
            w_scale = [[rng.int(100, 150) for _ in range(8)] for _ in range(blocks)]
            self.assertEqual(mx.tile(a, w, a_scale, w_scale),
                             reference_tile(a, w, a_scale, w_scale))

    def test_shape_checked(self):
        a, w, a_scale, w_scale = small_tile()
        with self.assertRaises(ValueError):
            mx.tile(a[:3], w, a_scale, w_scale)
        with self.assertRaises(ValueError):
            mx.tile(a, w[:16], a_scale, w_scale)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

CASES = ["workload", "k512", "mixed", "k32", "pairing", "arith", "corners", "edges", "random",
         "large"]


def signed_byte(word, lane):
    value = (word >> (8 * lane)) & 0xFF
    return value - 256 if value & 0x80 else value


def decode_case(name):
    """Tiles of a case as (A, W, scales, C), read back from its streams."""
    path = os.path.join(CASE_DIR, name)
    lengths = read_hex(path + ".len.hex")
    commands = read_hex(path + ".cmd.hex")
    activations = read_hex(path + ".act.hex")
    weights = read_hex(path + ".wgt.hex")
    results = read_hex(path + ".res.hex")
    assert lengths == [len(commands), len(activations), len(weights), len(results)]

    tiles = []
    for command in commands:
        assert command & 0xFF == 1
        blocks = (command >> 8) & 0x1F
        assert 1 <= blocks <= 16
        depth = 32 * blocks

        scale_beats, activations = activations[:-(-blocks // 4)], activations[-(-blocks // 4):]
        data_beats, activations = activations[:8 * blocks], activations[8 * blocks:]
        a_scale = [[(scale_beats[b // 4] >> (32 * (b % 4) + 8 * r)) & 0xFF
                    for b in range(blocks)] for r in range(4)]
        a = [[signed_byte(data_beats[k // 4], 4 * (k % 4) + r) for k in range(depth)]
             for r in range(4)]

        scale_beats, weights = weights[:-(-blocks // 2)], weights[-(-blocks // 2):]
        data_beats, weights = weights[:16 * blocks], weights[16 * blocks:]
        w_scale = [[(scale_beats[b // 2] >> (64 * (b % 2) + 8 * j)) & 0xFF
                    for j in range(8)] for b in range(blocks)]
        w = [[signed_byte(data_beats[k // 2], 8 * (k % 2) + j) for j in range(8)]
             for k in range(depth)]

        beats, results = results[:8], results[8:]
        c = [[(beats[2 * r + j // 4] >> (32 * (j % 4))) & mx.MASK32 for j in range(8)]
             for r in range(4)]
        tiles.append((a, w, a_scale, w_scale, c))
    assert not activations and not weights and not results
    return tiles


class CaseTest(unittest.TestCase):

    def test_results(self):
        for name in CASES:
            for number, (a, w, a_scale, w_scale, c) in enumerate(decode_case(name)):
                with self.subTest(case=name, tile=number):
                    self.assertEqual(c, reference_tile(a, w, a_scale, w_scale))

    def test_headers(self):
        names = ["fp_add.hex", "fp_convert.hex"]
        for name in CASES:
            names += [name + suffix for suffix in
                      (".len.hex", ".cmd.hex", ".act.hex", ".wgt.hex", ".res.hex")]
        for name in names:
            with open(os.path.join(CASE_DIR, name)) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[0], gen_cases.HEADER, name)
            for line in lines:
                self.assertRegex(line, r"^(//.*|[0-9a-f]+)$", name)

    def test_up_to_date(self):
        for name, text in gen_cases.all_files().items():
            with open(os.path.join(CASE_DIR, name)) as handle:
                self.assertEqual(handle.read(), text, name + " is stale")

    def test_pairing_isolates_each_pe(self):
        for a, w, a_scale, w_scale, c in decode_case("pairing"):
            steps = {}
            for i in range(4):
                for j in range(8):
                    nonzero = [k for k in range(len(w)) if a[i][k] * w[k][j]]
                    self.assertEqual(len(nonzero), 1)
                    steps[(i, j)] = nonzero[0]
            self.assertEqual(len(set(steps.values())), 32)
            item = gen_cases.Tile(a, w, a_scale, w_scale)
            self.assertEqual(gen_cases.pairing_escapes(item, steps), [])

            # The same check must see a scale shared by two rows.
            for b in range(item.blocks):
                a_scale[1][b] = a_scale[0][b]
            broken = gen_cases.Tile(a, w, a_scale, w_scale)
            self.assertTrue(any("a scale row 0" in escape
                                for escape in gen_cases.pairing_escapes(broken, steps)))
            break

    def test_corners_reach_every_pe(self):
        tiles = [gen_cases.Tile(a, w, a_scale, w_scale)
                 for a, w, a_scale, w_scale, c in decode_case("corners")]
        for item in tiles:
            for i, j in gen_cases.PES:
                self.assertEqual(gen_cases.faulty_result(item, i, j), item.result[i][j])
        self.assertEqual(gen_cases.corner_escapes(tiles), [])

        # Without the cancellation tiles no PE sees a flush.
        kept = [item for item in tiles
                if not any(bits in (mx.POS_ZERO, mx.NEG_ZERO) for row in item.result for bits in row)]
        self.assertLess(len(kept), len(tiles))
        escapes = gen_cases.corner_escapes(kept)
        self.assertEqual(len(escapes), 32)
        self.assertTrue(all(escape.endswith("subnormal sum kept") for escape in escapes))

    def test_edges_reach_every_pe(self):
        tiles = [gen_cases.Tile(a, w, a_scale, w_scale)
                 for a, w, a_scale, w_scale, c in decode_case("edges")]
        self.assertEqual(gen_cases.edge_escapes(tiles), [])

        # The first eight tiles hold the range edges, the carry, depth 24 and
        # the leading bits. Without the H + L - H tiles after them, only
        # middle depths are missing.
        kept = tiles[:8]
        escapes = gen_cases.edge_escapes(kept)
        self.assertTrue(any(escape.endswith("depth 12") for escape in escapes))
        self.assertTrue(all(" depth " in escape for escape in escapes))

    def test_large_by_beat(self):
        beats = read_hex(os.path.join(CASE_DIR, "large.res.hex"))
        self.assertEqual(len(beats), 32)
        seen = set()
        for number, beat in enumerate(beats):
            words = [(beat >> (32 * lane)) & mx.MASK32 for lane in range(4)]
            with self.subTest(beat=number):
                self.assertEqual(mx.beat_nonfinite(beat),
                                 mx.NONFINITE_LARGE if number % 8 in (3, 7) else 0)
                if number % 2 == (number // 2) % 2:
                    # One word at 0xEF or 0xF0, in the word position of its tile
                    edge = [lane for lane, bits in enumerate(words)
                            if mx.fp32_exponent(bits) in (0xEF, 0xF0)]
                    self.assertEqual(edge, [number // 8])
                    bits = words[number // 8]
                    seen.add((number // 8, mx.fp32_sign(bits), mx.fp32_exponent(bits)))
                else:
                    fields = sorted(mx.fp32_exponent(bits) for bits in words)
                    self.assertEqual(fields, sorted(gen_cases.LARGE_NEAR))
        self.assertEqual(seen, {(lane, sign, field) for lane in range(4)
                                for sign in (0, 1) for field in (0xEF, 0xF0)})

        # 2^113 and the largest product below it, of both signs
        words = {(beat >> (32 * lane)) & mx.MASK32 for beat in beats for lane in range(4)}
        self.assertLessEqual({0x78000000, 0xF8000000, 0x77FFF000, 0xF7FFF000}, words)

    def test_large_catches_decode_faults(self):
        beats = read_hex(os.path.join(CASE_DIR, "large.res.hex"))
        self.assertEqual(gen_cases.large_escapes(beats), [])

        # Without the beats of near fields, a decode that ignores exponent
        # bit 5 or 6 goes unseen.
        edge_only = [beat for number, beat in enumerate(beats) if number % 2 == (number // 2) % 2]
        escapes = gen_cases.large_escapes(edge_only)
        self.assertTrue(any(escape.endswith("exponent bit 5 ignored") for escape in escapes))
        self.assertTrue(all(escape.endswith(("bit 5 ignored", "bit 6 ignored")) for escape in escapes))

    def test_fault_free_add_matches_model(self):
        for word in read_hex(os.path.join(CASE_DIR, "fp_add.hex")):
            a, b = (word >> 64) & mx.MASK32, (word >> 32) & mx.MASK32
            self.assertEqual(gen_cases.faulty_add(a, b), mx.fp32_add(a, b), "%08x %08x" % (a, b))


if __name__ == "__main__":
    unittest.main()
