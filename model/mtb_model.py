from dataclasses import dataclass, field
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

SNAP_MIN = -(1 << 23)
SNAP_MAX = (1 << 23) - 1
OFFSET_MIN = -4096
OFFSET_MAX = 4095

CULLED = 0
DROPPED = 1
OVERSIZE = 2
STAMPS = 3
KIND_NAMES = {CULLED: "culled", DROPPED: "dropped", OVERSIZE: "oversize", STAMPS: "stamps"}

REGISTER_NAMES = ("scale_x", "scale_y", "offset_x", "offset_y", "scissor_x", "scissor_y", "sample_region")
REGISTER_RESET = (0x3F800000, 0x3F800000, 0x00000000, 0x00000000, 0x7FFF8000, 0x7FFF8000, 0x80808080)

SAMPLE_REGIONS = {1: 0x80808080, 2: 0xC040C040, 4: 0xE020E020, 8: 0xF010F010, 16: 0xF000F000}


# binary32 values

@dataclass(frozen=True)
class Float:
    kind: str
    sign: int = 0
    value: Fraction = Fraction(0)

    @property
    def is_nan(self):
        return self.kind == "nan"

    @property
    def is_infinity(self):
        return self.kind == "inf"

    @property
    def is_zero(self):
        return self.kind == "zero"


def decode_float(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return Float("nan") if fraction else Float("inf", sign)
    if exponent == 0:
        return Float("zero", sign)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return Float("num", sign, -magnitude if sign else magnitude)


def zero_bits(sign):
    return sign << 31


def infinity_bits(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def round_to_float(value):
    # one rounding to 24 bits with an unbounded exponent, then overflow and flush
    assert value != 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    numerator = magnitude.numerator
    denominator = magnitude.denominator

    exponent = numerator.bit_length() - denominator.bit_length()
    if _compare_power(numerator, denominator, exponent) < 0:
        exponent -= 1

    shift = 23 - exponent
    if shift >= 0:
        scaled_numerator = numerator << shift
        scaled_denominator = denominator
    else:
        scaled_numerator = numerator
        scaled_denominator = denominator << -shift
    quotient, remainder = divmod(scaled_numerator, scaled_denominator)
    if 2 * remainder > scaled_denominator or (2 * remainder == scaled_denominator and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient = 1 << 23
        exponent += 1

    if exponent >= 128:
        return infinity_bits(sign)
    if exponent < -126:
        return zero_bits(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (quotient - (1 << 23))


def _compare_power(numerator, denominator, exponent):
    if exponent >= 0:
        left, right = numerator, denominator << exponent
    else:
        left, right = numerator << -exponent, denominator
    return (left > right) - (left < right)


def fp_reciprocal(w_bits):
    w = decode_float(w_bits)
    if w.is_nan:
        return CANONICAL_NAN
    if w.is_infinity:
        return zero_bits(w.sign)
    if w.is_zero:
        return infinity_bits(w.sign)
    return round_to_float(1 / w.value)


def fp_multiply(a_bits, b_bits):
    a = decode_float(a_bits)
    b = decode_float(b_bits)
    if a.is_nan or b.is_nan:
        return CANONICAL_NAN
    sign = a.sign ^ b.sign
    if a.is_infinity or b.is_infinity:
        if a.is_zero or b.is_zero:
            return CANONICAL_NAN
        return infinity_bits(sign)
    if a.is_zero or b.is_zero:
        return zero_bits(sign)
    return round_to_float(a.value * b.value)


def fp_fma(a_bits, b_bits, c_bits):
    a = decode_float(a_bits)
    b = decode_float(b_bits)
    c = decode_float(c_bits)
    if a.is_nan or b.is_nan or c.is_nan:
        return CANONICAL_NAN
    product_sign = a.sign ^ b.sign

    # infinite operands
    if a.is_infinity or b.is_infinity:
        if a.is_zero or b.is_zero:
            return CANONICAL_NAN
        if c.is_infinity and c.sign != product_sign:
            return CANONICAL_NAN
        return infinity_bits(product_sign)
    if c.is_infinity:
        return infinity_bits(c.sign)

    # finite sum, exact then rounded once
    product = a.value * b.value
    total = product + c.value
    if total != 0:
        return round_to_float(total)
    product_is_zero = a.is_zero or b.is_zero
    if product_is_zero and c.is_zero and product_sign == c.sign:
        return zero_bits(c.sign)
    return zero_bits(0)


# return (good, value in 1/256 pixel)
def fp_snap(bits):
    x = decode_float(bits)
    if x.is_nan or x.is_infinity:
        return False, 0
    if x.is_zero:
        return True, 0
    scaled = x.value * 256
    quotient, remainder = divmod(scaled.numerator, scaled.denominator)
    if 2 * remainder > scaled.denominator or (2 * remainder == scaled.denominator and quotient & 1):
        quotient += 1
    return SNAP_MIN <= quotient <= SNAP_MAX, quotient


# nearest binary32 of an exact value (ties to even, flushed), for building cases
def float_bits(value):
    value = Fraction(value)
    if value == 0:
        return 0
    return round_to_float(value)


def float_value(bits):
    return decode_float(bits).value


# triangle word

@dataclass
class Triangle:
    coordinates: list
    seq: int = 0
    flags: int = 0

    def vertex(self, index):
        return self.coordinates[3 * index:3 * index + 3]


def encode_triangle(triangle):
    word = 0
    for index, bits in enumerate(triangle.coordinates):
        word |= (bits & 0xFFFFFFFF) << (32 * index)
    word |= (triangle.seq & 0xFFFF) << 288
    word |= (triangle.flags & 0xFFFF) << 304
    return word


def decode_triangle(word):
    coordinates = [(word >> (32 * index)) & 0xFFFFFFFF for index in range(9)]
    return Triangle(coordinates, (word >> 288) & 0xFFFF, (word >> 304) & 0xFFFF)


# configuration registers 0x00 to 0x06

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass
class Config:
    registers: list = field(default_factory=lambda: list(REGISTER_RESET))

    @property
    def scale_x(self):
        return self.registers[0]

    @property
    def scale_y(self):
        return self.registers[1]

    @property
    def offset_x(self):
        return self.registers[2]

    @property
    def offset_y(self):
        return self.registers[3]

    @property
    def scissor(self):
        x, y = self.registers[4], self.registers[5]
        return signed(x, 16), signed(x >> 16, 16), signed(y, 16), signed(y >> 16, 16)

    @property
    def sample_region(self):
        region = self.registers[6]
        return region & 0xFF, (region >> 8) & 0xFF, (region >> 16) & 0xFF, (region >> 24) & 0xFF


def make_config(scale_x=1.0, scale_y=1.0, offset_x=0.0, offset_y=0.0, scissor=(-32768, 32767, -32768, 32767),
                samples=1, sample_region=None):
    x0, x1, y0, y1 = scissor
    scissor_x = (x0 & 0xFFFF) | ((x1 & 0xFFFF) << 16)
    scissor_y = (y0 & 0xFFFF) | ((y1 & 0xFFFF) << 16)
    region = SAMPLE_REGIONS[samples] if sample_region is None else sample_region
    floats = [float_bits(Fraction(value)) for value in (scale_x, scale_y, offset_x, offset_y)]
    return Config(floats + [scissor_x, scissor_y, region])


def encode_config(config):
    word = 0
    for index, value in enumerate(config.registers):
        word |= (value & 0xFFFFFFFF) << (32 * index)
    return word


def decode_config(word):
    return Config([(word >> (32 * index)) & 0xFFFFFFFF for index in range(7)])


# stamp word

@dataclass
class Stamp:
    seq: int
    column: int
    row: int
    shape: int
    offsets: list


def encode_stamp(stamp):
    word = stamp.seq & 0xFFFF
    word |= (stamp.column & 0x7FFF) << 16
    word |= (stamp.row & 0x7FFF) << 31
    word |= (stamp.shape & 0xF) << 46
    for index, offset in enumerate(stamp.offsets):
        word |= (offset & 0x1FFF) << (50 + 13 * index)
    return word


def decode_stamp(word):
    offsets = [signed(word >> (50 + 13 * index), 13) for index in range(6)]
    return Stamp(word & 0xFFFF, signed(word >> 16, 15), signed(word >> 31, 15), (word >> 46) & 0xF, offsets)


# outcome of one triangle

@dataclass
class Outcome:
    kind: int
    reason: str
    stamps: list = field(default_factory=list)
    snapped: list = field(default_factory=list)
    pixel_box: tuple = ()
    layout: str = ""
    mask: int = 0

    @property
    def stamp_words(self):
        return [encode_stamp(stamp) for stamp in self.stamps]


def is_drop_w(bits):
    w = decode_float(bits)
    if w.is_nan:
        return False
    return w.is_zero or w.sign == 1


# snap results (good, value) of X0, Y0, X1, Y1, X2, Y2
def project(triangle, config):
    results = []
    for index in range(3):
        x, y, w = triangle.vertex(index)
        reciprocal = fp_reciprocal(w)
        for coordinate, scale, offset in ((x, config.scale_x, config.offset_x), (y, config.scale_y, config.offset_y)):
            projected = fp_multiply(coordinate, reciprocal)
            screen = fp_fma(projected, scale, offset)
            results.append(fp_snap(screen))
    return results


def tightened_range(low, high, first, last, sample_low, sample_high):
    clamped_low = max(low, 256 * first)
    clamped_high = min(high, 256 * last + 255)
    pixel_low = clamped_low // 256
    pixel_high = clamped_high // 256
    if clamped_low % 256 > sample_high:
        pixel_low += 1
    if clamped_high % 256 < sample_low:
        pixel_high -= 1
    return pixel_low, pixel_high


def choose_layout(nx, ny):
    if nx <= 2 and ny <= 2:
        return "2x2"
    if ny == 1 and nx <= 4:
        return "4x1"
    if nx == 1 and ny <= 4:
        return "1x4"
    return ""


def slot_position(layout, slot, c0, r0):
    if layout == "2x2":
        return c0 + slot % 2, r0 + slot // 2
    if layout == "4x1":
        return c0 + slot, r0
    return c0, r0 + slot


def evaluate(triangle, config):
    if isinstance(triangle, int):
        triangle = decode_triangle(triangle)

    if any(is_drop_w(triangle.coordinates[3 * index + 2]) for index in range(3)):
        return Outcome(DROPPED, "drop")
    if triangle.flags & 1:
        return Outcome(OVERSIZE, "forced")

    snapped = project(triangle, config)
    if not all(good for good, _ in snapped):
        return Outcome(OVERSIZE, "not representable", snapped=snapped)
    xs = [snapped[2 * index][1] for index in range(3)]
    ys = [snapped[2 * index + 1][1] for index in range(3)]

    # box, clamp and tightening
    sx0, sx1, sy0, sy1 = config.scissor
    sl_x, sh_x, sl_y, sh_y = config.sample_region
    px0, px1 = tightened_range(min(xs), max(xs), sx0, sx1, sl_x, sh_x)
    py0, py1 = tightened_range(min(ys), max(ys), sy0, sy1, sl_y, sh_y)
    box = (px0, px1, py0, py1)
    if px0 > px1 or py0 > py1:
        return Outcome(CULLED, "empty", snapped=snapped, pixel_box=box)

    # layout and live slots
    c0, c1 = px0 // 2, px1 // 2
    r0, r1 = py0 // 2, py1 // 2
    layout = choose_layout(c1 - c0 + 1, r1 - r0 + 1)
    if not layout:
        return Outcome(OVERSIZE, "too large", snapped=snapped, pixel_box=box)
    mask = 0
    positions = []
    for slot in range(4):
        column, row = slot_position(layout, slot, c0, r0)
        if column <= c1 and row <= r1:
            mask |= 1 << slot
            positions.append((column, row))

    # offsets from every live stamp
    stamps = []
    for column, row in positions:
        offsets = []
        for index in range(3):
            offsets.append(xs[index] - 512 * column)
            offsets.append(ys[index] - 512 * row)
        if not all(OFFSET_MIN <= offset <= OFFSET_MAX for offset in offsets):
            return Outcome(OVERSIZE, "offsets", snapped=snapped, pixel_box=box, layout=layout, mask=mask)
        shape = 0
        for dy in range(2):
            for dx in range(2):
                if px0 <= 2 * column + dx <= px1 and py0 <= 2 * row + dy <= py1:
                    shape |= 1 << (dx + 2 * dy)
        stamps.append(Stamp(triangle.seq, column, row, shape, offsets))

    return Outcome(STAMPS, "stamps", stamps, snapped, box, layout, mask)


# totals of the outcomes that the tiles count, in the order of drop_count, cull_count and oversize_count
COUNTED_KINDS = (DROPPED, CULLED, OVERSIZE)


def outcome_totals(outcomes):
    kinds = [outcome.kind for outcome in outcomes]
    return tuple(kinds.count(kind) for kind in COUNTED_KINDS)


def expect_word(outcome):
    word = (outcome.kind << 516) | (len(outcome.stamps) << 512)
    for slot, stamp_word in enumerate(outcome.stamp_words):
        word |= stamp_word << (128 * slot)
    return word
