#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_scalar_vectors.py
# Event vectors for the scalar unit testbench
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fp32  # noqa: E402
import scalar  # noqa: E402
from fp32 import ONE, add, fma, mul, neg  # noqa: E402
from scalar import BREAKDOWN, CONTINUE, CONVERGED, LIMIT  # noqa: E402

# Event kinds of the vector file
START = 0
SUMS = 1
ABORT = 2
RESET = 3

# Cycles from sums_valid to decision_valid, and from a continue decision to
# the first cycle in which the unit is idle again
LATENCY_STOP = 2
LATENCY_FIRST = 51
LATENCY_NEXT = 106
RECIPROCAL_CYCLES = 57


# =============================================================================
# Reference
# =============================================================================

class Reference:
    """Decisions and result registers of the scalar unit, without timing."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.unit = scalar.ScalarUnit()
        self.beta_known = True

    def start(self):
        self.unit.start()

    @property
    def first(self):
        return self.unit.index == 0

    @property
    def alpha(self):
        return self.unit.alpha

    @property
    def beta(self):
        return self.unit.beta

    def decide(self, g, d, tol, at_limit):
        decision = self.unit.decide(g, d, tol, at_limit)
        if decision in (CONTINUE, BREAKDOWN):
            self.beta_known = True
        # The unit takes the sums after a stop as those of sweep 0
        if decision != CONTINUE:
            self.unit.start()
        return decision


# =============================================================================
# Sequences of sums
# =============================================================================

def word(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
    0x7F800001, 0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF,
    word(0, 253, 0), word(0, 254, 0x7FFFFF), word(0, 252, 0x7FFFFF),
    word(1, 253, 0x123456), word(0, 252, 0), word(0, 1, 0x7FFFFF), word(0, 2, 0),
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3FFFFFFF,
]


def positive(rng, low=100, high=154):
    return word(0, rng.randint(low, high), rng.getrandbits(23))


def any_word(rng):
    choice = rng.random()
    if choice < 0.3:
        return rng.choice(SPECIALS)
    if choice < 0.4:
        return rng.getrandbits(32)
    if choice < 0.6:
        return word(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
    return positive(rng)


def fraction_corners(rng):
    """Positive value whose top fraction bits hit a chosen table entry."""
    k = rng.choice([0, 1, 63, 64, 126, 127, rng.randrange(128)])
    low = rng.choice([0, 0xFFFF, rng.getrandbits(16)])
    return word(0, rng.randint(60, 190), (k << 16) | low)


def stencil(u, n):
    """Five-point Laplacian on an n x n grid with zero boundary."""
    q = []
    for i in range(n):
        for j in range(n):
            c = u[i * n + j]
            north = u[(i - 1) * n + j] if i > 0 else 0
            south = u[(i + 1) * n + j] if i < n - 1 else 0
            west = u[i * n + j - 1] if j > 0 else 0
            east = u[i * n + j + 1] if j < n - 1 else 0
            t1 = add(north, south)
            t2 = add(west, east)
            four_c = mul(c, fp32.from_float(4.0))
            q.append(add(four_c, neg(add(t1, t2))))
    return q


def dot_pair(r, w):
    g = 0
    d = 0
    for r_value, w_value in zip(r, w):
        g = fma(r_value, r_value, g)
        d = fma(w_value, r_value, d)
    return g, d


def cg_sums(rng, n, sweeps):
    """Global sums of a pipelined CG solve on a small grid, sweep by sweep."""
    b_vector = [fp32.from_float(rng.uniform(-1.0, 1.0)) for _ in range(n * n)]
    x = [0] * (n * n)
    r = list(b_vector)
    w = stencil(r, n)
    p = [0] * (n * n)
    s = [0] * (n * n)
    z = [0] * (n * n)
    g, d = dot_pair(r, w)
    yield g, d

    unit = scalar.ScalarUnit()
    for _ in range(sweeps):
        if unit.decide(g, d, 0, False) != CONTINUE:
            return
        a, b = unit.alpha, unit.beta
        q = stencil(w, n)
        for k in range(n * n):
            z[k] = fma(b, z[k], q[k])
            s[k] = fma(b, s[k], w[k])
            p[k] = fma(b, p[k], r[k])
            x[k] = fma(a, p[k], x[k])
            r[k] = fma(neg(a), s[k], r[k])
            w[k] = fma(neg(a), z[k], w[k])
        g, d = dot_pair(r, w)
        yield g, d


# =============================================================================
# Event list
# =============================================================================

class Writer:
    """Runs the reference over the events and records what the bench expects."""

    def __init__(self):
        self.reference = Reference()
        self.rows = []
        self.busy_cycles = 0
        self.counts = {}

    def count(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    def emit(self, kind, g=0, d=0, at_limit=0, tol=0, wait=0, decision=0, latency=0):
        reference = self.reference
        self.rows.append((kind, g, d, int(at_limit), tol, wait, decision,
                          reference.alpha, reference.beta, int(reference.beta_known), latency))

    def start(self, tol, wait):
        self.reference.start()
        self.busy_cycles = 0
        self.emit(START, tol=tol, wait=wait)

    def reset(self, cycles):
        self.reference.reset()
        self.busy_cycles = 0
        self.emit(RESET, wait=cycles)
        self.count("reset")

    def expected_latency(self, decision, first):
        stop = decision in (CONVERGED, LIMIT)
        if self.busy_cycles <= 0:
            return LATENCY_STOP if stop else LATENCY_FIRST if first else LATENCY_NEXT
        # Sums that arrive during the reciprocals wait for them to finish
        return self.busy_cycles + (1 if stop else LATENCY_NEXT)

    def sums(self, g, d, tol, at_limit, wait):
        """Sums followed by a decision, then wait idle cycles."""
        first = self.reference.first
        if self.busy_cycles > 0:
            self.count("pending")
        decision = self.reference.decide(g, d, tol, at_limit)
        latency = self.expected_latency(decision, first)
        self.emit(SUMS, g, d, at_limit, tol, wait, decision, latency)
        self.count(("converged", "limit", "breakdown")[decision - 1] if decision else
                   ("continue_first" if first else "continue_next"))

        # The bench drives the next event wait + 1 cycles after the decision
        self.busy_cycles = RECIPROCAL_CYCLES - (wait + 1) if decision == CONTINUE else 0
        return decision

    def abort(self, g, d, tol, at_limit, rng):
        """Sums whose computation is cut short by solve_start."""
        reference = self.reference
        first = reference.first
        saved = (reference.unit.alpha, reference.unit.beta, reference.beta_known)
        decision = reference.decide(g, d, tol, at_limit)
        latency = self.expected_latency(decision, first)
        reference.unit.alpha, reference.unit.beta, reference.beta_known = saved
        if not first and decision in (CONTINUE, BREAKDOWN):
            reference.beta_known = False
        reference.start()
        self.busy_cycles = 0
        self.emit(ABORT, g, d, at_limit, tol, rng.randint(1, latency - 1))
        self.count("abort")


def random_solve(writer, rng, source):
    tol_choice = rng.random()
    if tol_choice < 0.5:
        tol = 0
    elif tol_choice < 0.7:
        tol = fp32.from_float(-1.0)
    else:
        tol = any_word(rng)
    writer.start(tol, rng.choice([0, 1, 3, 60]))
    max_iter = rng.randint(0, 12)
    for sweep in range(max_iter + 2):
        g, d = source(rng)
        at_limit = sweep == max_iter or rng.random() < 0.03
        if rng.random() < 0.04:
            writer.abort(g, d, tol, at_limit, rng)
            return
        if rng.random() < 0.01:
            writer.reset(rng.randint(1, 5))
            return
        wait = rng.choice([60, 64, 100, 200, rng.randint(0, 70)])
        if writer.sums(g, d, tol, at_limit, wait) != CONTINUE:
            return
        if rng.random() < 0.03:
            return


def source_random(rng):
    g = positive(rng)
    d = word(0, max(1, min(254, ((g >> 23) & 0xFF) + rng.randint(-3, 3))), rng.getrandbits(23))
    if rng.random() < 0.2:
        d ^= fp32.SIGN
    return g, d


def source_special(rng):
    return any_word(rng), any_word(rng)


def source_table(rng):
    return fraction_corners(rng), fraction_corners(rng)


def directed(writer):
    """Cases named in the specification's stop rules and special values."""
    one = ONE
    two = fp32.from_float(2.0)

    # 0/0 and x/0 at sweep 0
    writer.start(fp32.from_float(-1.0), 2)
    writer.sums(0, 0, fp32.from_float(-1.0), False, 70)
    writer.start(fp32.from_float(-1.0), 2)
    writer.sums(one, 0, fp32.from_float(-1.0), False, 70)
    writer.start(fp32.from_float(-1.0), 2)
    writer.sums(one, fp32.NEGATIVE_ZERO, fp32.from_float(-1.0), False, 70)

    # Huge denominators give a zero reciprocal and a zero a
    for biased in (252, 253, 254):
        for sign in (0, 1):
            writer.start(0, 2)
            writer.sums(one, word(sign, biased, 0x400000), 0, False, 70)
            writer.sums(one, word(sign, biased, 0), 0, False, 70)

    # Negative den at a later sweep
    writer.start(0, 2)
    writer.sums(two, one, 0, False, 70)
    writer.sums(one, fp32.from_float(0.25), 0, False, 70)
    writer.sums(one, fp32.from_float(-3.0), 0, False, 70)

    # g of a later sweep is zero: b = 0, then b = 0 / 0 at the next one
    tol = fp32.from_float(-1.0)
    writer.start(tol, 2)
    writer.sums(two, one, tol, False, 70)
    writer.sums(0, one, tol, False, 70)
    writer.sums(one, one, tol, False, 70)

    # Non-finite sums at every sweep position
    for g, d in ((fp32.CANONICAL_NAN, one), (one, fp32.CANONICAL_NAN),
                 (fp32.INFINITY, one), (one, fp32.INFINITY), (one, fp32.INFINITY | fp32.SIGN)):
        writer.start(0, 2)
        writer.sums(g, d, 0, False, 70)
        writer.start(0, 2)
        writer.sums(two, one, 0, False, 70)
        writer.sums(g, d, 0, False, 70)

    # Tolerance at equality and with signed zeros
    pairs = [
        (one, one), (0, 0), (fp32.NEGATIVE_ZERO, 0), (0, fp32.NEGATIVE_ZERO),
        (fp32.NEGATIVE_ZERO, fp32.NEGATIVE_ZERO), (one, 0x3F800001), (0x3F800001, one),
        (0, 0x00000001), (0, 0x80000001), (fp32.NEGATIVE_ZERO, 0x80000001),
        (0x80000001, fp32.NEGATIVE_ZERO), (fp32.INFINITY, fp32.INFINITY),
        (one, fp32.INFINITY), (fp32.CANONICAL_NAN, fp32.INFINITY), (0, fp32.CANONICAL_NAN),
        (fp32.from_float(-2.0), fp32.from_float(-1.0)), (fp32.from_float(-1.0), fp32.from_float(-2.0)),
        (0x00800000, 0x00000001), (0x00000002, 0x00000001),
    ]
    for g, tol in pairs:
        writer.start(tol, 2)
        writer.sums(g, one, tol, False, 64)
        writer.start(tol, 2)
        writer.sums(two, one, tol, False, 70)
        writer.sums(g, one, tol, False, 70)

    # Converged ahead of limit, limit ahead of breakdown, limit at sweep 0
    writer.start(one, 0)
    writer.sums(one, one, one, True, 70)
    writer.start(0, 0)
    writer.sums(one, 0, 0, True, 70)
    writer.start(0, 0)
    writer.sums(two, one, 0, False, 70)
    writer.sums(one, one, 0, True, 70)

    # Sums while the reciprocals run, and in the first cycle after reset
    writer.start(0, 0)
    writer.sums(two, one, 0, False, 0)
    writer.sums(one, one, 0, False, 10)
    writer.sums(one, one, 0, False, 55)
    writer.sums(one, one, 0, False, 56)
    writer.sums(one, one, 0, False, 57)
    writer.sums(fp32.from_float(0.5), one, 0, True, 70)
    writer.reset(3)
    writer.sums(two, one, 0, False, 3)
    writer.reset(1)
    writer.sums(two, one, 0, False, 70)
    writer.sums(one, one, 0, False, 70)

    # A new solve while the reciprocals run
    writer.start(0, 0)
    writer.sums(two, one, 0, False, 20)
    writer.start(0, 0)
    writer.sums(two, one, 0, False, 70)


def real_solves(writer, rng, grids):
    """Sums of small CG solves run with the reference scalars."""
    for n, sweeps in grids:
        sequence = list(cg_sums(rng, n, sweeps))
        g_values = [g for g, _ in sequence]

        # Run to the limit, then again with TOL at and just below one g
        for tol, max_iter in ((0, len(sequence) - 1),
                              (g_values[len(g_values) // 2], len(sequence)),
                              (g_values[-2] - 1, len(sequence))):
            writer.start(tol, 5)
            for sweep, (g, d) in enumerate(sequence):
                decision = writer.sums(g, d, tol, sweep == max_iter, rng.choice([64, 500, 2000]))
                if decision != CONTINUE:
                    break


def read_hex(path):
    return [int(text, 16) for text in path.read_text().split("\n")
            if text.strip() and not text.startswith("//")]


def case_solves(writer, cases):
    """Cluster sums of the model's test cases, with their final registers."""
    replayed = 0
    folder = None
    for sums_file in sorted(cases.glob("*/solve*_sums.hex")):
        # Each case starts from a cluster out of reset
        if sums_file.parent != folder:
            folder = sums_file.parent
            writer.reset(2)
        regs = read_hex(sums_file.with_name(sums_file.name.replace("_sums", "_regs")))
        tol, max_iter, status, alpha, beta = regs[1], regs[2], regs[3], regs[7], regs[8]
        writer.start(tol, 5)
        decision = CONTINUE
        for sweep, word64 in enumerate(read_hex(sums_file)):
            g = word64 & 0xFFFFFFFF
            d = word64 >> 32
            decision = writer.sums(g, d, tol, sweep == max_iter, 300)
        outcome = {CONVERGED: 0x200, LIMIT: 0x400, BREAKDOWN: 0x800}.get(decision, 0)
        reference = writer.reference
        if not status & outcome or (reference.alpha, reference.beta) != (alpha, beta):
            sys.exit(f"{sums_file}: the case's registers disagree with the scalar sequence")
        replayed += 1
    if replayed == 0:
        sys.exit(f"no solves found under {cases}")
    return replayed


def seed_cases(rng):
    """Every table entry at several exponents, and the special operands."""
    cases = []
    for k in range(128):
        for biased in (1, 126, 127, 252, rng.randint(2, 251)):
            cases.append(word(rng.getrandbits(1), biased, (k << 16) | rng.getrandbits(16)))
    for biased in (0, 253, 254, 255):
        for fraction in (0, 1, 0x400000, 0x7FFFFF):
            cases.append(word(0, biased, fraction))
            cases.append(word(1, biased, fraction))
    return [(x, scalar.seed(x)) for x in cases]


def main():
    parser = argparse.ArgumentParser(description="Write scalar unit test vectors.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--solves", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(arguments.seed)
    writer = Writer()
    directed(writer)
    real_solves(writer, rng, [(6, 40), (8, 60)])
    replayed = case_solves(writer, arguments.cases)
    sources = [source_random, source_special, source_table]
    for _ in range(arguments.solves):
        random_solve(writer, rng, rng.choice(sources))

    with open(arguments.out / "scalar.vec", "w") as handle:
        for row in writer.rows:
            handle.write(" ".join(f"{value:x}" for value in row) + "\n")
    summary = " ".join(f"{key}={value}" for key, value in sorted(writer.counts.items()))
    print(f"scalar vectors: {len(writer.rows)} events, {replayed} cluster solves, {summary}")

    seeds = seed_cases(rng)
    with open(arguments.out / "seed.vec", "w") as handle:
        for x, expected in seeds:
            handle.write(f"{x:08x} {expected:08x}\n")
    print(f"seed vectors: {len(seeds)}")


if __name__ == "__main__":
    main()
