"""Exact reference for the tile's binary32 units: reciprocal, multiply, fused multiply-add and snap."""

from fractions import Fraction

QUIET_NAN = 0x7FC00000
SIGN = 0x80000000
INFINITY = 0x7F800000


def decode(bits):
    """Return (kind, sign, value); denormals read as zero of their sign."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "finite", sign, -magnitude if sign else magnitude


def round_even(value):
    """Nearest integer to a Fraction, ties to even."""
    quotient, remainder = divmod(value.numerator, value.denominator)
    twice = 2 * remainder
    if twice > value.denominator or (twice == value.denominator and quotient & 1):
        quotient += 1
    return quotient


def encode(value):
    """Round a nonzero exact value once to 24 bits with an unbounded exponent, then apply the range."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    significand = round_even(magnitude * Fraction(2) ** (23 - exponent))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent >= 128:
        return (sign << 31) | INFINITY
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def recip(w):
    kind, sign, value = decode(w)
    if kind == "nan":
        return QUIET_NAN
    if kind == "zero":
        return (sign << 31) | INFINITY
    if kind == "inf":
        return sign << 31
    return encode(1 / value)


def fmul(a, b):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b):
        return QUIET_NAN
    if "inf" in (kind_a, kind_b):
        if "zero" in (kind_a, kind_b):
            return QUIET_NAN
        return (sign << 31) | INFINITY
    if "zero" in (kind_a, kind_b):
        return sign << 31
    return encode(value_a * value_b)


def fma(a, b, c):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    product_sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b, kind_c):
        return QUIET_NAN
    product_inf = "inf" in (kind_a, kind_b)
    product_zero = "zero" in (kind_a, kind_b)
    if product_inf and product_zero:
        return QUIET_NAN
    if product_inf and kind_c == "inf" and product_sign != sign_c:
        return QUIET_NAN
    if product_inf:
        return (product_sign << 31) | INFINITY
    if kind_c == "inf":
        return (sign_c << 31) | INFINITY
    product = 0 if product_zero else value_a * value_b
    total = product + value_c
    if total == 0:
        if product_zero and kind_c == "zero":
            return (product_sign & sign_c) << 31
        return 0
    return encode(total)


def snap(x):
    """Return (bad, value) with value as a 24-bit two's complement word."""
    kind, _, value = decode(x)
    if kind in ("nan", "inf"):
        return 1, 0
    fixed = round_even(value * 256)
    if fixed < -(1 << 23) or fixed > (1 << 23) - 1:
        return 1, 0
    return 0, fixed & 0xFFFFFF
