# -----------------------------------------------------------------------------
# test_model.py
# Tests of the reference model
# -----------------------------------------------------------------------------

import itertools
import math
import random
from fractions import Fraction

import pytest

import fp32


# =============================================================================
# Exact reference with fractions
# =============================================================================

def reference_operand(bits):
    value = fp32.to_float(bits)
    if math.isfinite(value) and abs(value) < 2.0 ** -126:
        return math.copysign(0.0, value)
    return value


def reference_round(exact):
    negative = exact < 0
    magnitude = abs(exact)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** power:
        power -= 1
    if magnitude >= Fraction(2) ** (power + 1):
        power += 1
    scaled = round(magnitude / Fraction(2) ** (power - 23))
    if scaled == 1 << 24:
        scaled >>= 1
        power += 1
    if power < -126:
        return -0.0 if negative else 0.0
    if power > 127:
        return -math.inf if negative else math.inf
    return math.ldexp(scaled, power - 23) * (-1 if negative else 1)


def reference_fma(a, b, c):
    a_value = reference_operand(a)
    b_value = reference_operand(b)
    c_value = reference_operand(c)

    # Float64 handles the specials: the product of two binary32 values is exact
    approximate = a_value * b_value + c_value
    if math.isnan(approximate):
        return fp32.CANONICAL_NAN
    if math.isinf(approximate):
        return fp32.from_float(approximate)

    exact = Fraction(a_value) * Fraction(b_value) + Fraction(c_value)
    if exact == 0:
        return fp32.from_float(approximate)
    return fp32.from_float(reference_round(exact))


# =============================================================================
# Operand generators
# =============================================================================

def pack(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def random_wide(generator):
    return generator.getrandbits(32)


def random_moderate(generator, low=100, high=154):
    return pack(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(23))


def random_edge(generator):
    biased = generator.choice([0, 1, 2, 3, 125, 126, 127, 128, 252, 253, 254, 255])
    fraction = generator.choice([0, 1, 0x7FFFFF, 0x400000, generator.getrandbits(23)])
    return pack(generator.getrandbits(1), biased, fraction)


def random_fma_operands(generator):
    strategy = generator.randrange(6)
    if strategy == 0:
        return random_wide(generator), random_wide(generator), random_wide(generator)
    if strategy == 1:
        return tuple(random_moderate(generator) for _ in range(3))
    if strategy == 2:
        return tuple(random_edge(generator) for _ in range(3))

    # Product near -c, for cancellation and exact zeros
    a = random_moderate(generator, 110, 144)
    b = random_moderate(generator, 110, 144)
    product = fp32.mul(a, b)
    if strategy == 3:
        return a, b, fp32.neg(product)
    if strategy == 4:
        return a, b, fp32.neg(product) ^ generator.randint(1, 15)

    # Results near the range limits
    a = pack(generator.getrandbits(1), generator.choice([1, 2, 60, 64, 190, 254]), generator.getrandbits(23))
    b = pack(generator.getrandbits(1), generator.choice([1, 2, 63, 66, 127, 191, 254]), generator.getrandbits(23))
    return a, b, random_edge(generator)


def random_add_operands(generator):
    strategy = generator.randrange(5)
    if strategy == 0:
        return random_wide(generator), random_wide(generator)
    if strategy == 1:
        return random_edge(generator), random_edge(generator)

    # Close exponents, for ties and cancellation
    a = random_moderate(generator)
    biased = (a >> 23) & 0xFF
    distance = generator.choice([0, 1, 2, 23, 24, 25, 26])
    b = pack(generator.getrandbits(1), max(1, biased - distance), generator.getrandbits(23))
    if strategy == 3:
        b = (a & ~fp32.SIGN) | ((~a) & fp32.SIGN)
        b ^= generator.choice([0, 1, 2, 0x400000])
    return (a, b) if generator.getrandbits(1) else (b, a)


SPECIAL_OPERANDS = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF,
    0x00800000, 0x80800000,
    0x3F800000, 0xBF800000,
    0x3F800001, 0x4B800000,
    0x7F7FFFFF, 0xFF7FFFFF,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00001, 0x7F800001,
]


# =============================================================================
# Arithmetic
# =============================================================================

def mismatches_fma(count, seed):
    generator = random.Random(seed)
    failures = []
    for _ in range(count):
        a, b, c = random_fma_operands(generator)
        if fp32.fma(a, b, c) != reference_fma(a, b, c):
            failures.append((a, b, c))
    return failures


def mismatches_add(count, seed):
    generator = random.Random(seed)
    failures = []
    for _ in range(count):
        a, b = random_add_operands(generator)
        if fp32.add(a, b) != reference_fma(a, fp32.ONE, b):
            failures.append((a, b))
    return failures


def test_fma_random():
    failures = mismatches_fma(20000, 1)
    assert not failures, [tuple(hex(value) for value in vector) for vector in failures[:5]]


def test_add_random():
    failures = mismatches_add(20000, 2)
    assert not failures, [tuple(hex(value) for value in vector) for vector in failures[:5]]


def test_fma_special_operands():
    for a, b, c in itertools.product(SPECIAL_OPERANDS, repeat=3):
        assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_add_and_mul_special_operands():
    for a, b in itertools.product(SPECIAL_OPERANDS, repeat=2):
        assert fp32.add(a, b) == reference_fma(a, fp32.ONE, b), (hex(a), hex(b))
        assert fp32.mul(a, b) == reference_fma(a, b, fp32.NEGATIVE_ZERO), (hex(a), hex(b))


def test_named_rules():
    one = fp32.ONE
    two = fp32.from_float(2.0)
    largest = 0x7F7FFFFF
    smallest = 0x00800000

    # Zero signs
    assert fp32.add(one, fp32.MINUS_ONE) == fp32.POSITIVE_ZERO
    assert fp32.add(fp32.NEGATIVE_ZERO, fp32.NEGATIVE_ZERO) == fp32.NEGATIVE_ZERO
    assert fp32.add(fp32.NEGATIVE_ZERO, fp32.POSITIVE_ZERO) == fp32.POSITIVE_ZERO
    assert fp32.fma(fp32.NEGATIVE_ZERO, one, fp32.NEGATIVE_ZERO) == fp32.NEGATIVE_ZERO
    assert fp32.mul(fp32.MINUS_ONE, fp32.POSITIVE_ZERO) == fp32.NEGATIVE_ZERO
    assert fp32.mul(one, fp32.POSITIVE_ZERO) == fp32.POSITIVE_ZERO

    # Subnormal inputs are zeros of their sign
    assert fp32.add(0x00000001, fp32.NEGATIVE_ZERO) == fp32.POSITIVE_ZERO
    assert fp32.add(0x80000001, fp32.NEGATIVE_ZERO) == fp32.NEGATIVE_ZERO
    assert fp32.fma(0x00400000, largest, one) == one

    # Flush after rounding, with the sign of the exact value
    half_smallest = fp32.from_float(0.5)
    assert fp32.mul(smallest, half_smallest) == fp32.POSITIVE_ZERO
    assert fp32.mul(smallest | fp32.SIGN, half_smallest) == fp32.NEGATIVE_ZERO
    assert fp32.fma(0x00800001, fp32.MINUS_ONE, smallest) == fp32.NEGATIVE_ZERO

    # Rounding up to the smallest normal is kept
    just_below = fp32.from_float(1.0 - 2.0 ** -25)
    assert fp32.mul(smallest, just_below) == smallest

    # Overflow, also by rounding up
    assert fp32.mul(largest, two) == fp32.INFINITY
    assert fp32.add(largest, 0x73000000) == fp32.INFINITY
    assert fp32.add(largest, 0x72FFFFFF) == largest

    # Canonical NaN
    assert fp32.fma(fp32.INFINITY, fp32.POSITIVE_ZERO, one) == fp32.CANONICAL_NAN
    assert fp32.add(fp32.INFINITY, fp32.INFINITY | fp32.SIGN) == fp32.CANONICAL_NAN
    assert fp32.add(0xFFC12345, one) == fp32.CANONICAL_NAN
    assert fp32.fma(fp32.INFINITY, 0x00000001, one) == fp32.CANONICAL_NAN

    # Ties to even
    assert fp32.add(one, fp32.from_float(2.0 ** -24)) == one
    assert fp32.add(0x3F800001, fp32.from_float(2.0 ** -24)) == 0x3F800002

    # Negation flips the sign only
    assert fp32.neg(fp32.CANONICAL_NAN) == 0xFFC00000
    assert fp32.nonfinite(fp32.INFINITY) and fp32.nonfinite(fp32.CANONICAL_NAN)
    assert not fp32.nonfinite(largest)


def test_truncation_is_detected(monkeypatch):
    def truncate(sign, magnitude, power):
        width = magnitude.bit_length()
        if width > 24:
            power += width - 24
            magnitude >>= width - 24
        else:
            power -= 24 - width
            magnitude <<= 24 - width
        biased = power + 150
        if biased < 1:
            return sign << 31
        if biased > 254:
            return (sign << 31) | fp32.INFINITY
        return (sign << 31) | (biased << 23) | (magnitude & fp32.FRACTION)

    monkeypatch.setattr(fp32, "round_to_binary32", truncate)
    assert len(mismatches_fma(2000, 3)) > 100
    assert len(mismatches_add(2000, 4)) > 100
