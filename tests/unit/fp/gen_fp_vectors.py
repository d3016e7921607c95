#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_fp_vectors.py
# Test vectors for the binary32 FMA and adder
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

QUIET_NAN = 0x7FC00000
MINUS_ZERO = 0x80000000
ONE = 0x3F800000


# =============================================================================
# Exact reference
# =============================================================================

def decode(word):
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    return "number", sign, (1 << 23) | fraction, exponent - 150


def infinity(sign):
    return (sign << 31) | 0x7F800000


def round_pack(sign, magnitude, exponent, events):
    """Round magnitude * 2**exponent (magnitude > 0) to binary32."""
    length = magnitude.bit_length()
    carry = False
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest == half:
            events["tie"] += 1
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
                carry = True
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    # Range after rounding, with the exponent unbounded until here
    biased = exponent + 150
    if biased >= 255:
        events["overflow"] += 1
        if carry and biased == 255:
            events["carry_to_overflow"] += 1
        return infinity(sign), 1
    if biased <= 0:
        events["flush"] += 1
        return sign << 31, 0
    if carry and biased == 1:
        events["carry_to_normal"] += 1
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF), 0


def exact_sum(terms):
    """Sum of signed terms (sign, significand, exponent) as (integer, exponent)."""
    base = min(exponent for _, _, exponent in terms)
    total = 0
    for sign, significand, exponent in terms:
        value = significand << (exponent - base)
        total += -value if sign else value
    return total, base


def finish(terms, zero_sign, events):
    if not terms:
        events["zero"] += 1
        return zero_sign << 31, 0
    total, base = exact_sum(terms)
    if total == 0:
        events["cancel_zero"] += 1
        return 0, 0
    return round_pack(1 if total < 0 else 0, abs(total), base, events)


def fma_reference(a, b, c, events):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)
    kind_c, sign_c, significand_c, exponent_c = decode(c)
    sign_product = sign_a ^ sign_b

    if "nan" in (kind_a, kind_b, kind_c):
        events["nan"] += 1
        return QUIET_NAN, 1
    product_infinite = "inf" in (kind_a, kind_b)
    product_zero = "zero" in (kind_a, kind_b)
    if product_infinite and product_zero:
        events["nan"] += 1
        return QUIET_NAN, 1
    if product_infinite:
        if kind_c == "inf" and sign_c != sign_product:
            events["nan"] += 1
            return QUIET_NAN, 1
        events["infinite"] += 1
        return infinity(sign_product), 1
    if kind_c == "inf":
        events["infinite"] += 1
        return infinity(sign_c), 1

    terms = []
    if not product_zero:
        terms.append((sign_product, significand_a * significand_b, exponent_a + exponent_b))
    if kind_c == "number":
        terms.append((sign_c, significand_c, exponent_c))
    zero_sign = sign_product if sign_product == sign_c else 0
    return finish(terms, zero_sign, events)


def add_reference(a, b, events):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)

    if "nan" in (kind_a, kind_b):
        events["nan"] += 1
        return QUIET_NAN, 1
    if kind_a == "inf" and kind_b == "inf" and sign_a != sign_b:
        events["nan"] += 1
        return QUIET_NAN, 1
    if kind_a == "inf" or kind_b == "inf":
        events["infinite"] += 1
        return infinity(sign_a if kind_a == "inf" else sign_b), 1

    terms = []
    if kind_a == "number":
        terms.append((sign_a, significand_a, exponent_a))
    if kind_b == "number":
        terms.append((sign_b, significand_b, exponent_b))
    zero_sign = sign_a if sign_a == sign_b else 0
    return finish(terms, zero_sign, events)


# =============================================================================
# Operand sources
# =============================================================================

SPECIALS = [
    0x00000000, 0x80000000,                  # zeros
    0x7F800000, 0xFF800000,                  # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001,      # quiet and signalling NaNs
    0x00000001, 0x807FFFFF, 0x00400000,      # subnormals
    0x00800000, 0x80800000, 0x00800001,      # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,      # largest normals
    0x3F800000, 0xBF800000, 0x3F800001,      # one and its neighbour
    0x3FFFFFFF, 0x33800000, 0xB3800000,      # near two, half ulp of one
    0x1F800000, 0x5F800000,                  # 2^-64 and 2^64
]


def word(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_short(rng, bits, low, high):
    """Normal number whose significand has at most the given number of bits."""
    fraction = rng.getrandbits(bits - 1) << (24 - bits)
    return word(rng.getrandbits(1), rng.randint(low, high), fraction)


def random_any(rng):
    choice = rng.random()
    if choice < 0.2:
        return rng.choice(SPECIALS)
    if choice < 0.3:
        return rng.getrandbits(32)
    return random_normal(rng)


def nudge(value, steps):
    """Move a finite nonzero word by whole ulps, keeping its sign."""
    return (value & 0x80000000) | max(0, min(0x7F7FFFFF, (value & 0x7FFFFFFF) + steps))


# =============================================================================
# FMA cases
# =============================================================================

def fma_cases(rng, count):
    cases = []

    # Every triple of special values
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS:
                cases.append((a, b, c))

    share = max(1, (count - len(cases)) // 10)

    # Random normals over the whole range, and with terms that overlap
    for _ in range(share * 2):
        cases.append((random_normal(rng), random_normal(rng), random_normal(rng)))
    for _ in range(share * 2):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        shift = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-30, 30)
        c = random_normal(rng, max(1, min(254, shift)), max(1, min(254, shift)))
        cases.append((a, b, c))

    # Cancellation of the product by the addend
    unused = Counter()
    for _ in range(share * 2):
        a = random_normal(rng, 90, 164)
        b = random_normal(rng, 90, 164)
        product, _ = fma_reference(a, b, MINUS_ZERO, unused)
        if (product & 0x7F800000) in (0, 0x7F800000):
            continue
        c = nudge(product ^ 0x80000000, rng.randint(-3, 3))
        cases.append((a, b, c))

    # Exact cancellation and ties from short significands
    for _ in range(share):
        a = random_short(rng, 12, 100, 154)
        b = random_short(rng, 12, 100, 154)
        product, _ = fma_reference(a, b, MINUS_ZERO, unused)
        cases.append((a, b, product ^ 0x80000000))
    for _ in range(share):
        a = random_short(rng, 13, 110, 144)
        b = random_short(rng, 13, 110, 144)
        shift = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-26, 2)
        c = random_short(rng, rng.randint(1, 24), max(1, min(254, shift)), max(1, min(254, shift)))
        cases.append((a, b, c))

    # Results near the top and bottom of the normal range
    for _ in range(share // 2):
        a = random_normal(rng, 190, 254)
        b = word(rng.getrandbits(1), 381 - ((a >> 23) & 0xFF) + rng.randint(-1, 0), rng.getrandbits(23))
        c = rng.choice([MINUS_ZERO, 0, random_normal(rng, 200, 254), word(0, 230, 0), word(1, 230, 0)])
        cases.append((a, b, c))
    for _ in range(share // 2):
        a = random_normal(rng, 1, 126)
        b = word(rng.getrandbits(1), 128 - ((a >> 23) & 0xFF) + rng.randint(-1, 1), rng.getrandbits(23))
        c = rng.choice([MINUS_ZERO, 0, random_normal(rng, 1, 3), word(0, 1, 0), word(1, 1, 0)])
        # Largest significand times a power of two, exact at the boundary
        if rng.random() < 0.3:
            a = (a & 0xFF800000) | 0x7FFFFF
            b = (b & 0xFF800000)
        cases.append((a, b, c))

    # Products just below 2^-126 and 2^128, which may round up to them
    for _ in range(share // 2):
        significand_a = (1 << 23) | rng.getrandbits(23)
        significand_b = ((1 << 47) - 1) // significand_a
        if significand_b < 1 << 23:
            continue
        biased_a = rng.randint(1, 126) if rng.random() < 0.5 else rng.randint(127, 254)
        total = 127 if biased_a < 127 else 381
        biased_b = total - biased_a
        if not 1 <= biased_b <= 254:
            continue
        a = word(rng.getrandbits(1), biased_a, significand_a & 0x7FFFFF)
        b = word(rng.getrandbits(1), biased_b, significand_b & 0x7FFFFF)
        cases.append((a, b, rng.choice([MINUS_ZERO, 0, 0x00000001, word(0, 1, 0) if total == 127 else word(0, 200, 0)])))

    # Multiply and add through the FMA, and anything at all
    while len(cases) < count:
        a = random_any(rng)
        b = random_any(rng)
        form = rng.random()
        if form < 0.3:
            cases.append((a, b, MINUS_ZERO))
        elif form < 0.6:
            cases.append((a, ONE, b))
        else:
            cases.append((a, b, random_any(rng)))

    rng.shuffle(cases)
    return cases


# =============================================================================
# Adder cases
# =============================================================================

def add_cases(rng, count):
    cases = [(a, b) for a in SPECIALS for b in SPECIALS]
    share = max(1, (count - len(cases)) // 8)

    for _ in range(share * 2):
        cases.append((random_normal(rng), random_normal(rng)))
    for _ in range(share * 2):
        a = random_normal(rng)
        exponent = max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-28, 28)))
        cases.append((a, random_normal(rng, exponent, exponent)))

    # Cancellation
    for _ in range(share):
        a = random_normal(rng)
        cases.append((a, nudge(a ^ 0x80000000, rng.randint(-4, 4))))

    # Ties
    for _ in range(share):
        a = random_normal(rng, 2, 253)
        distance = rng.randint(1, 26)
        exponent = max(1, ((a >> 23) & 0xFF) - distance)
        cases.append((a, random_short(rng, rng.randint(1, 3), exponent, exponent)))

    # Top and bottom of the normal range
    for _ in range(share // 2):
        a = random_normal(rng, 250, 254) & 0x7FFFFFFF
        cases.append((a, random_normal(rng, 200, 254) & 0x7FFFFFFF))
    for _ in range(share // 2):
        a = random_normal(rng, 1, 4)
        cases.append((a, nudge(a ^ 0x80000000, rng.randint(-40000, 40000))))

    for _ in range(share // 4):
        a = nudge(0x7F7FFFFF, -rng.randint(0, 3))
        b = word(0, rng.randint(229, 231), rng.getrandbits(23) if rng.random() < 0.7 else 0)
        sign = rng.getrandbits(1) << 31
        cases.append((a | sign, b | sign))

    while len(cases) < count:
        cases.append((random_any(rng), random_any(rng)))

    rng.shuffle(cases)
    return cases


# =============================================================================
# Output
# =============================================================================

FMA_EVENTS = ("tie", "overflow", "carry_to_overflow", "flush", "carry_to_normal",
              "cancel_zero", "zero", "nan", "infinite")

# A sum of two normals below 2^-126 is exact, so it never rounds up to 2^-126
ADD_EVENTS = ("tie", "overflow", "carry_to_overflow", "flush", "cancel_zero", "zero",
              "nan", "infinite")


def write_vectors(path, rows, events, required, name):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{value:08x}" for value in row[:-1]) + f" {row[-1]:x}\n")
    summary = " ".join(f"{key}={events[key]}" for key in required)
    print(f"{name}: {len(rows)} vectors, {summary}")
    missing = [key for key in required if events[key] == 0]
    if missing:
        sys.exit(f"{name}: no vectors for {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description="Write FMA and adder test vectors.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(arguments.seed)

    events = Counter()
    rows = []
    for a, b, c in fma_cases(rng, arguments.count):
        result, nonfinite = fma_reference(a, b, c, events)
        rows.append((a, b, c, result, nonfinite))
    write_vectors(arguments.out / "fma.vec", rows, events, FMA_EVENTS, "fma")

    # The FMA forms of multiply and add must agree with the plain definitions
    for a, b, c, result, nonfinite in rows:
        if b == ONE:
            assert (result, nonfinite) == add_reference(a, c, Counter()), (a, c)

    events = Counter()
    rows = []
    for a, b in add_cases(rng, arguments.count):
        result, nonfinite = add_reference(a, b, events)
        rows.append((a, b, result, nonfinite))
        assert (result, nonfinite) == fma_reference(a, ONE, b, Counter()), (a, b)
    write_vectors(arguments.out / "add.vec", rows, events, ADD_EVENTS, "add")


if __name__ == "__main__":
    main()
