# ============================================================================
# mxu_model.py : bit-accurate reference model of the MXU tile
# ============================================================================

ROWS = 4
COLS = 8
BLOCK = 32
MAX_BLOCKS = 16

OPCODE_TILE = 0x01
ERROR_OPCODE = 0x01
ERROR_BLOCKS = 0x02

SCALE_NAN = 0xFF
BLOCK_SUM_MIN = -520192
BLOCK_SUM_MAX = 524288

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
SIGN_BIT = 0x80000000

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1


# ----------------------------------------------------------------------------
# FP32 fields
# ----------------------------------------------------------------------------

def fp32_sign(bits):
    return (bits >> 31) & 1


def fp32_exponent(bits):
    return (bits >> 23) & 0xFF


def fp32_fraction(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return fp32_exponent(bits) == 0xFF and fp32_fraction(bits) != 0


def is_inf(bits):
    return fp32_exponent(bits) == 0xFF and fp32_fraction(bits) == 0


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def is_subnormal(bits):
    return fp32_exponent(bits) == 0 and fp32_fraction(bits) != 0


def _significand(bits):
    # Finite operand as (integer significand, exponent of its lsb).
    exponent = fp32_exponent(bits)
    fraction = fp32_fraction(bits)
    if exponent == 0:
        return fraction, -149
    return fraction | 0x800000, exponent - 150


def _signed_zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def _signed_inf(sign):
    return NEG_INF if sign else POS_INF


# ----------------------------------------------------------------------------
# Block value
# ----------------------------------------------------------------------------

def block_value(s, ea, ew):
    """FP32 bits of S x 2^(ea+ew-266) with the tile's overflow and flush rules."""
    if not BLOCK_SUM_MIN <= s <= BLOCK_SUM_MAX:
        raise ValueError("block sum %d out of range" % s)
    if not (0 <= ea <= 0xFF and 0 <= ew <= 0xFF):
        raise ValueError("scale out of range")

    if ea == SCALE_NAN or ew == SCALE_NAN:
        return QNAN
    if s == 0:
        return POS_ZERO

    sign = 1 if s < 0 else 0
    magnitude = -s if sign else s
    msb = magnitude.bit_length() - 1
    top = msb + ea + ew - 266
    if top > 127:
        return _signed_inf(sign)
    if top < -126:
        return _signed_zero(sign)

    fraction = (magnitude << (23 - msb)) & 0x7FFFFF
    return (sign << 31) | ((top + 127) << 23) | fraction


# ----------------------------------------------------------------------------
# FP32 addition
# ----------------------------------------------------------------------------

def _round_to_fp32(sign, magnitude):
    """Round magnitude x 2^-149 to FP32, flushing subnormal results."""
    width = magnitude.bit_length()
    top = width - 1 - 149

    # Every sum lies on the 2^-149 grid, so a sum below 2^-126 is an exact
    # subnormal and needs no rounding before it is flushed.
    if top < -126:
        return _signed_zero(sign)

    shift = width - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                top += 1
    else:
        kept = magnitude << -shift

    if top > 127:
        return _signed_inf(sign)
    return (sign << 31) | ((top + 127) << 23) | (kept & 0x7FFFFF)


def fp32_add(a, b):
    """IEEE 754 binary32 a + b, roundTiesToEven, flush to zero, one quiet NaN."""
    a &= MASK32
    b &= MASK32

    # specials
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    # exact sum on the 2^-149 grid
    sign_a = fp32_sign(a)
    sign_b = fp32_sign(b)
    mant_a, exp_a = _significand(a)
    mant_b, exp_b = _significand(b)
    value_a = mant_a << (exp_a + 149)
    value_b = mant_b << (exp_b + 149)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)

    # An exact zero is -0 only when both operands are -0.
    if total == 0:
        return _signed_zero(sign_a and sign_b)

    sign = 1 if total < 0 else 0
    return _round_to_fp32(sign, -total if sign else total)


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def check_tile_shape(a, w, a_scale, w_scale):
    """Return B after checking the operand shapes and ranges."""
    if len(a) != ROWS:
        raise ValueError("A must have %d rows" % ROWS)
    depth = len(a[0])
    if depth % BLOCK or not BLOCK <= depth <= BLOCK * MAX_BLOCKS:
        raise ValueError("K = %d is not a multiple of 32 in 32..512" % depth)
    blocks = depth // BLOCK
    if any(len(row) != depth for row in a) or len(w) != depth:
        raise ValueError("A and W disagree on K")
    if any(len(row) != COLS for row in w):
        raise ValueError("W must have %d columns" % COLS)
    if len(a_scale) != ROWS or any(len(row) != blocks for row in a_scale):
        raise ValueError("activation scales must be %d x B" % ROWS)
    if len(w_scale) != blocks or any(len(row) != COLS for row in w_scale):
        raise ValueError("weight scales must be B x %d" % COLS)
    for value in [x for row in a for x in row] + [x for row in w for x in row]:
        if not -128 <= value <= 127:
            raise ValueError("element %d is not int8" % value)
    for value in [x for row in a_scale for x in row] + [x for row in w_scale for x in row]:
        if not 0 <= value <= 0xFF:
            raise ValueError("scale %d is not E8M0" % value)
    return blocks


def block_sums(a, w, i, j):
    blocks = len(a[0]) // BLOCK
    sums = []
    for b in range(blocks):
        steps = range(b * BLOCK, (b + 1) * BLOCK)
        sums.append(sum(a[i][k] * w[k][j] for k in steps))
    return sums


def tile(a, w, a_scale, w_scale):
    """C bits, 4 x 8, for A (4 x K), W (K x 8), a_scale (4 x B), w_scale (B x 8)."""
    check_tile_shape(a, w, a_scale, w_scale)
    result = []
    for i in range(ROWS):
        row = []
        for j in range(COLS):
            accumulator = POS_ZERO
            for b, s in enumerate(block_sums(a, w, i, j)):
                value = block_value(s, a_scale[i][b], w_scale[b][j])
                accumulator = fp32_add(accumulator, value)
            row.append(accumulator)
        result.append(row)
    return result


# ----------------------------------------------------------------------------
# Command words
# ----------------------------------------------------------------------------

def command_word(blocks, opcode=OPCODE_TILE, reserved=0):
    """64-bit command, with any reserved bits placed in [63:13]."""
    if not 0 <= opcode <= 0xFF or not 0 <= blocks <= 0x1F:
        raise ValueError("field out of range")
    if not 0 <= reserved < (1 << 51):
        raise ValueError("reserved field out of range")
    return (reserved << 13) | (blocks << 8) | opcode


def command_error(word):
    """ERROR register bits that the command sets, 0 for a good command."""
    error = 0
    if word & 0xFF != OPCODE_TILE:
        error |= ERROR_OPCODE
    if not 1 <= (word >> 8) & 0x1F <= MAX_BLOCKS:
        error |= ERROR_BLOCKS
    return error


def malformed_commands():
    """Malformed command words, each with the ERROR bits it must set."""
    words = [
        command_word(2, opcode=0x00),
        command_word(2, opcode=0x02),
        command_word(2, opcode=0x81),
        command_word(16, opcode=0xFF),
        command_word(0),
        command_word(17),
        command_word(31),
        command_word(0, opcode=0x00),
        command_word(4, opcode=0x11),
        command_word(0, reserved=(1 << 51) - 1),
    ]
    return [(word, command_error(word)) for word in words]


# ----------------------------------------------------------------------------
# Load streams
# ----------------------------------------------------------------------------

def _lane(value, lane):
    return (value & 0xFF) << (8 * lane)


def activation_beats(a, a_scale, pad=0):
    """Scale beats, then data beats. pad fills the fields of blocks at or above B."""
    blocks = len(a[0]) // BLOCK
    beats = []
    for s in range((blocks + 3) // 4):
        beat = 0
        for m in range(4):
            block = 4 * s + m
            for r in range(ROWS):
                scale = a_scale[r][block] if block < blocks else pad
                beat |= _lane(scale, 4 * m + r)
        beats.append(beat)
    for d in range(8 * blocks):
        beat = 0
        for q in range(4):
            for r in range(ROWS):
                beat |= _lane(a[r][4 * d + q], 4 * q + r)
        beats.append(beat)
    return beats


def weight_beats(w, w_scale, pad=0):
    """Scale beats, then data beats. pad fills block B's fields when B is odd."""
    blocks = len(w) // BLOCK
    beats = []
    for s in range((blocks + 1) // 2):
        beat = 0
        for m in range(2):
            block = 2 * s + m
            for j in range(COLS):
                scale = w_scale[block][j] if block < blocks else pad
                beat |= _lane(scale, 8 * m + j)
        beats.append(beat)
    for d in range(16 * blocks):
        beat = 0
        for q in range(2):
            for j in range(COLS):
                beat |= _lane(w[2 * d + q][j], 8 * q + j)
        beats.append(beat)
    return beats


def beat_counts(blocks):
    """(activation, weight, result) beats of one tile."""
    return ((blocks + 3) // 4 + 8 * blocks, (blocks + 1) // 2 + 16 * blocks, 2 * ROWS)


# ----------------------------------------------------------------------------
# Result stream
# ----------------------------------------------------------------------------

def result_beats(c):
    beats = []
    for r in range(ROWS):
        for h in range(2):
            beat = 0
            for lane in range(4):
                beat |= (c[r][4 * h + lane] & MASK32) << (32 * lane)
            beats.append(beat)
    return beats


def decode_result_beats(beats):
    c = [[0] * COLS for _ in range(ROWS)]
    for index, beat in enumerate(beats):
        r, h = divmod(index, 2)
        for lane in range(4):
            c[r][4 * h + lane] = (beat >> (32 * lane)) & MASK32
    return c


# ----------------------------------------------------------------------------
# Ring registers: REVISION and NONFINITE
# ----------------------------------------------------------------------------

REVISION = 0x03

NONFINITE_ADDRESS = 0x14
NONFINITE_NAN = 0x01
NONFINITE_INFINITY = 0x02
NONFINITE_LARGE = 0x04
NONFINITE_MASK = NONFINITE_NAN | NONFINITE_INFINITY | NONFINITE_LARGE

# 2^113, a factor of 2^15 below the FP32 limit
LARGE_EXPONENT = 0xF0


def is_large(bits):
    return fp32_exponent(bits) >= LARGE_EXPONENT


def beat_nonfinite(beat):
    """NONFINITE bits that one transferred 128-bit result beat sets.

    Bit 0 for any of the four FP32 words a NaN (exponent 0xFF, fraction not
    zero), bit 1 for any an infinity of either sign (exponent 0xFF, fraction
    zero), bit 2 for any with a biased exponent of 0xF0 or more, so that a
    NaN or an infinity sets bit 2 as well.
    """
    if not 0 <= beat <= MASK128:
        raise ValueError("result beat out of range")
    flags = 0
    for lane in range(4):
        word = (beat >> (32 * lane)) & MASK32
        if is_nan(word):
            flags |= NONFINITE_NAN
        elif is_inf(word):
            flags |= NONFINITE_INFINITY
        if is_large(word):
            flags |= NONFINITE_LARGE
    return flags


class NonfiniteRegister:
    """NONFINITE at ring address 0x14, advanced one rising edge of clk at a time.

    Flags are set by a result beat that is transferred at the edge, and a
    clear that takes effect at the edge clears each flag whose data bit is 1.
    A flag set at the edge of its clear stays set. The core reset clears
    every flag, whatever else happens at the edge; the ring reset leaves them.
    """

    def __init__(self):
        self.value = 0x00

    def read(self):
        """Read data of the register, bits 7:3 zero."""
        return self.value & NONFINITE_MASK

    def edge(self, beat=None, ready=True, clear=None, core_reset=False, ring_reset=False):
        """One rising edge of clk; return the register after it.

        beat is the result beat presented (res_valid high) or None, ready is
        res_ready, clear is the write data of a clear that takes effect at
        this edge or None, and core_reset and ring_reset say whether each
        reset is asserted at the edge.
        """
        if clear is not None and not 0 <= clear <= 0xFF:
            raise ValueError("write data out of range")
        # ring_reset is taken so that a caller can state it. The ring reset
        # does not reach the core's registers, so it changes nothing here.
        if core_reset:
            self.value = 0x00
            return self.value
        cleared = self.value & ~(clear if clear is not None else 0) & NONFINITE_MASK
        transferred = beat is not None and ready
        self.value = cleared | (beat_nonfinite(beat) if transferred else 0)
        return self.value
