# -----------------------------------------------------------------------------
# fp32.py
# Binary32 FMA, add and multiply of the cluster
# -----------------------------------------------------------------------------

import struct

SIGN = 0x80000000
EXPONENT = 0x7F800000
FRACTION = 0x007FFFFF

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
INFINITY = 0x7F800000
CANONICAL_NAN = 0x7FC00000


# =============================================================================
# Conversions
# =============================================================================

def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# =============================================================================
# Classes of operands
# =============================================================================

def sign_of(bits):
    return bits >> 31


def is_nan(bits):
    return (bits & EXPONENT) == EXPONENT and (bits & FRACTION) != 0


def is_infinite(bits):
    return (bits & ~SIGN) == INFINITY


def is_zero(bits):
    return (bits & ~SIGN) == 0


def nonfinite(bits):
    return (bits & EXPONENT) == EXPONENT


def flush(bits):
    if (bits & EXPONENT) == 0:
        return bits & SIGN
    return bits


def significand(bits):
    # Normal operand as (integer, power of two), value = integer * 2**power
    return (bits & FRACTION) | 0x800000, ((bits >> 23) & 0xFF) - 150


# =============================================================================
# Rounding
# =============================================================================

def round_to_binary32(sign, magnitude, power):
    """Round (-1)**sign * magnitude * 2**power, magnitude > 0, to nearest even."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        power += shift
    else:
        kept = magnitude << (24 - width)
        power -= 24 - width

    # Range is applied after rounding with an unbounded exponent
    biased = power + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | INFINITY
    return (sign << 31) | (biased << 23) | (kept & FRACTION)


# =============================================================================
# Operations
# =============================================================================

def fma(a, b, c):
    """round(a * b + c) with one rounding."""
    a = flush(a)
    b = flush(b)
    c = flush(c)

    # Special operands
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    product_sign = sign_of(a) ^ sign_of(b)
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_infinite(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | INFINITY
    if is_infinite(c):
        return c

    # Zero product
    if is_zero(a) or is_zero(b):
        if is_zero(c):
            return (product_sign & sign_of(c)) << 31
        return c

    # Exact sum of the product and c
    a_integer, a_power = significand(a)
    b_integer, b_power = significand(b)
    product = a_integer * b_integer
    product_power = a_power + b_power
    if is_zero(c):
        return round_to_binary32(product_sign, product, product_power)
    c_integer, c_power = significand(c)
    power = min(product_power, c_power)
    total = (product << (product_power - power)) * (-1 if product_sign else 1)
    total += (c_integer << (c_power - power)) * (-1 if sign_of(c) else 1)
    if total == 0:
        return POSITIVE_ZERO
    return round_to_binary32(1 if total < 0 else 0, abs(total), power)


def add(a, b):
    return fma(a, ONE, b)


def mul(a, b):
    return fma(a, b, NEGATIVE_ZERO)


def neg(a):
    return a ^ SIGN
