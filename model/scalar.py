# -----------------------------------------------------------------------------
# scalar.py
# Collector tree, scalar sequence and stop rules
# -----------------------------------------------------------------------------

from fractions import Fraction

import fp32
from fp32 import ONE, add, fma, mul, neg

CONTINUE = 0
CONVERGED = 1
LIMIT = 2
BREAKDOWN = 3


# =============================================================================
# Collector
# =============================================================================

def collect(parts):
    """Sum of the eight tile partial sums in the fixed tree."""
    assert len(parts) == 8
    south = add(add(parts[0], parts[1]), add(parts[2], parts[3]))
    north = add(add(parts[4], parts[5]), add(parts[6], parts[7]))
    return add(south, north)


# =============================================================================
# Reciprocal and division
# =============================================================================

def seed_entry(k):
    exact = 256 * (2 / (1 + Fraction(2 * k + 1, 256)) - 1)
    return round(exact)


SEED_TABLE = [seed_entry(k) for k in range(128)]


def seed(x):
    sign = x & fp32.SIGN
    biased = (x >> 23) & 0xFF
    fraction = x & fp32.FRACTION
    if biased == 0:
        return sign | fp32.INFINITY
    if biased == 0xFF:
        return sign | (fp32.CANONICAL_NAN if fraction else 0)
    if biased >= 253:
        return sign
    return sign | ((253 - biased) << 23) | (SEED_TABLE[fraction >> 16] << 15)


def recip(x):
    y = seed(x)
    for _ in range(2):
        e = fma(neg(x), y, ONE)
        y = fma(y, e, y)
    return y


def div(n, y, x):
    q0 = mul(n, y)
    rm = fma(neg(x), q0, n)
    return fma(rm, y, q0)


# =============================================================================
# Scalars of the next sweep
# =============================================================================

def scalars(index, g, d, g_previous=None, a_previous=None):
    """(a, b) from the global sums of sweep index (INIT is sweep 0)."""
    if index == 0:
        b = fp32.POSITIVE_ZERO
        a = div(g, recip(d), d)
        return a, b

    b = div(g, recip(g_previous), g_previous)
    t = div(mul(b, g), recip(a_previous), a_previous)
    denominator = add(d, neg(t))
    a = div(g, recip(denominator), denominator)
    return a, b


def at_or_below(g, tolerance):
    if fp32.is_nan(g) or fp32.is_nan(tolerance):
        return False
    return fp32.to_float(g) <= fp32.to_float(tolerance)


# =============================================================================
# Stop rules
# =============================================================================

class ScalarUnit:
    """Decisions of one solve, with the ALPHA and BETA registers."""

    def __init__(self):
        self.alpha = fp32.POSITIVE_ZERO
        self.beta = fp32.POSITIVE_ZERO
        self.start()

    def start(self):
        self.index = 0
        self.g_previous = None
        self.a_previous = None
        self.nonfinite = False

    def decide(self, g, d, tolerance, at_limit):
        index = self.index
        self.index += 1
        if at_or_below(g, tolerance):
            return CONVERGED
        if at_limit:
            return LIMIT

        # A non-finite result anywhere in the sequence always reaches a or b
        a, b = scalars(index, g, d, self.g_previous, self.a_previous)
        self.alpha = a
        self.beta = b
        if fp32.nonfinite(a) or fp32.nonfinite(b):
            self.nonfinite = True
            return BREAKDOWN

        self.g_previous = g
        self.a_previous = a
        return CONTINUE
