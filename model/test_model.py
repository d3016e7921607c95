# -----------------------------------------------------------------------------
# test_model.py
# Tests of the reference model
# -----------------------------------------------------------------------------

import itertools
import math
import random
from fractions import Fraction

import numpy

import cluster
import fp32
import scalar
import tile

GRID = 64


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


# =============================================================================
# Stencil
# =============================================================================

def small_integer(generator):
    return fp32.from_float(float(generator.randint(-40, 40)))


def test_tile_stencil_against_dense_product():
    generator = random.Random(5)
    plane = [small_integer(generator) for _ in range(tile.POINTS)]
    halo = tile.Halo(
        west=[small_integer(generator) for _ in range(tile.ROWS)],
        east=[small_integer(generator) for _ in range(tile.ROWS)],
        spine=[small_integer(generator) for _ in range(tile.COLUMNS)],
        far=[small_integer(generator) for _ in range(tile.COLUMNS)],
    )

    # Padded grid of rows -1 to 32 and columns -1 to 16
    width = tile.COLUMNS + 2
    padded = numpy.zeros((tile.ROWS + 2) * width)
    for n, bits in enumerate(plane):
        k, j = divmod(n, tile.COLUMNS)
        padded[(k + 1) * width + j + 1] = fp32.to_float(bits)
    for k in range(tile.ROWS):
        padded[(k + 1) * width] = fp32.to_float(halo.west[k])
        padded[(k + 1) * width + width - 1] = fp32.to_float(halo.east[k])
    for j in range(tile.COLUMNS):
        padded[j + 1] = fp32.to_float(halo.spine[j])
        padded[(tile.ROWS + 1) * width + j + 1] = fp32.to_float(halo.far[j])

    matrix = numpy.zeros((tile.POINTS, padded.size))
    for n in range(tile.POINTS):
        k, j = divmod(n, tile.COLUMNS)
        centre = (k + 1) * width + j + 1
        matrix[n, centre] = 4
        for offset in (-width, width, -1, 1):
            matrix[n, centre + offset] = -1
    expected = matrix @ padded

    planes = {name: [fp32.POSITIVE_ZERO] * tile.POINTS for name in tile.PLANES}
    planes["r"] = plane
    result = tile.sweep(tile.INIT, planes, halo)
    assert [fp32.to_float(bits) for bits in result.planes["w"]] == list(expected)
    assert result.sent["west"] == [result.planes["w"][tile.COLUMNS * k] for k in range(tile.ROWS)]
    assert result.sent["far"] == result.planes["w"][tile.POINTS - tile.COLUMNS:]


def cluster_grid_values(model, plane):
    values = numpy.zeros((GRID, GRID))
    for (x, y), bits in model.grid(plane).items():
        values[y, x] = fp32.to_float(bits)
    return values


def laplacian(values, west=None, east=None):
    padded = numpy.pad(values, 1)
    if west is not None:
        padded[1:-1, 0] = west
    if east is not None:
        padded[1:-1, -1] = east
    return 4 * values - padded[:-2, 1:-1] - padded[2:, 1:-1] - padded[1:-1, :-2] - padded[1:-1, 2:]


def link_column(table):
    column = numpy.zeros(GRID)
    for y in range(GRID):
        row, k = (0, tile.ROWS - 1 - y) if y < tile.ROWS else (1, y - tile.ROWS)
        column[y] = fp32.to_float(table[row][k])
    return column


def test_cluster_stencil_against_dense_product():
    generator = random.Random(6)
    west_table = [[small_integer(generator) for _ in range(tile.ROWS)] for _ in range(2)]
    east_table = [[small_integer(generator) for _ in range(tile.ROWS)] for _ in range(2)]
    model = cluster.Cluster(west_table, east_table)
    model.load_grid("r", lambda x, y: small_integer(generator))
    model.load_grid("x", lambda x, y: fp32.POSITIVE_ZERO)

    # INIT leaves w = A r when MAX_ITER is 0
    record = model.solve(cluster.X0_ZERO | cluster.LOOPBACK, fp32.POSITIVE_ZERO, 0)
    assert record.status == cluster.DONE | cluster.LIMIT
    r = cluster_grid_values(model, "r")
    expected = laplacian(r, link_column(west_table), link_column(east_table))
    assert numpy.array_equal(cluster_grid_values(model, "w"), expected)

    # Dense operator on the whole grid
    matrix = numpy.zeros((GRID * GRID, GRID * GRID), dtype=numpy.int16)
    for y in range(GRID):
        for x in range(GRID):
            matrix[y * GRID + x, y * GRID + x] = 4
            for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
                if 0 <= x + dx < GRID and 0 <= y + dy < GRID:
                    matrix[y * GRID + x, (y + dy) * GRID + x + dx] = -1
    dense = (matrix.astype(numpy.int64) @ r.reshape(-1).astype(numpy.int64)).reshape(GRID, GRID)
    dense[:, 0] -= link_column(west_table).astype(numpy.int64)
    dense[:, -1] -= link_column(east_table).astype(numpy.int64)
    assert numpy.array_equal(dense, expected)

    # Flits of the INIT sweep carry the new w of the edge columns
    flits = [data for row, data in record.west_flits[-2 * 16:] if row == 1]
    column = [model.planes[4]["w"][tile.COLUMNS * k] for k in range(tile.ROWS)]
    assert flits == cluster.pack_words(column)


def test_times_four():
    assert tile.times_four(fp32.ONE) == fp32.from_float(4.0)
    assert tile.times_four(0x7E7FFFFF) == 0x7F7FFFFF
    assert tile.times_four(0x7E800000) == fp32.INFINITY
    assert tile.times_four(0xFE800000) == fp32.INFINITY | fp32.SIGN
    assert tile.times_four(0x80000001) == fp32.NEGATIVE_ZERO
    assert fp32.is_nan(tile.times_four(fp32.CANONICAL_NAN))


def test_clearing_points():
    import make_cases

    generator = random.Random(11)
    for _ in range(20):
        lane = fp32.from_float(generator.choice((-1.0, 1.0)) * generator.uniform(1.0, 2.0)
                               * 2.0 ** generator.randint(-60, 60))
        c, g, h = make_cases.clearing_points(lane)
        w_clearing = fp32.add(tile.times_four(c), fp32.neg(g))
        w_edge = fp32.add(tile.times_four(g), fp32.neg(fp32.add(c, h)))
        assert fp32.fma(w_clearing, c, lane) == fp32.POSITIVE_ZERO
        assert w_edge == fp32.POSITIVE_ZERO


# =============================================================================
# Grid and planes
# =============================================================================

def test_grid_mapping():
    positions = set()
    for tile_index in range(cluster.TILES):
        for n in range(tile.POINTS):
            position = cluster.grid_position(tile_index, n)
            assert cluster.tile_point(*position) == (tile_index, n)
            positions.add(position)
    assert len(positions) == GRID * GRID
    assert cluster.grid_position(0, 0) == (0, 31)
    assert cluster.grid_position(4, 0) == (0, 32)
    assert cluster.grid_position(7, tile.POINTS - 1) == (63, 63)


def test_load_and_unload():
    model = cluster.Cluster()
    generator = random.Random(7)
    beats = [generator.getrandbits(256) for _ in range(cluster.WORDS)]
    model.load("s", 1, beats[:40], first_word=230)
    assert model.unload("s", 1, first_word=230, count=40) == beats[:40]
    word = beats[0] >> 128 & ((1 << 64) - 1)
    assert model.planes[6]["s"][460] == word & 0xFFFFFFFF
    assert model.planes[6]["s"][461] == word >> 32


# =============================================================================
# Scalars
# =============================================================================

def test_seed_table():
    assert scalar.SEED_TABLE[0] == 254
    assert scalar.SEED_TABLE[127] == 1
    assert all(a > b for a, b in zip(scalar.SEED_TABLE, scalar.SEED_TABLE[1:]))

    assert scalar.seed(fp32.ONE) == 0x3F7F0000
    assert scalar.seed(fp32.POSITIVE_ZERO) == fp32.INFINITY
    assert scalar.seed(0x80000001) == fp32.INFINITY | fp32.SIGN
    assert scalar.seed(fp32.INFINITY | fp32.SIGN) == fp32.NEGATIVE_ZERO
    assert scalar.seed(0x7F812345) == fp32.CANONICAL_NAN
    assert scalar.seed(0x7E800000) == fp32.POSITIVE_ZERO
    assert scalar.seed(0xFF000000) == fp32.NEGATIVE_ZERO
    assert scalar.seed(0x7E000000) >> 23 == 1


def test_reciprocal_and_division():
    generator = random.Random(8)
    for _ in range(3000):
        x = random_moderate(generator, 1, 252)
        n = random_moderate(generator, 60, 190)
        y = scalar.recip(x)
        assert abs(Fraction(fp32.to_float(y)) * Fraction(fp32.to_float(x)) - 1) <= Fraction(1, 2 ** 22)
        quotient = fp32.to_float(scalar.div(n, y, x))
        exact = Fraction(fp32.to_float(n)) / Fraction(fp32.to_float(x))
        if 2.0 ** -125 < abs(exact) < 2.0 ** 127:
            assert abs(Fraction(quotient) - exact) <= abs(exact) / 2 ** 22


def test_scalar_nonfinite_reaches_a_or_b(monkeypatch):
    results = []
    fma = fp32.fma

    def recording_fma(a, b, c):
        result = fma(a, b, c)
        results.append(result)
        return result

    monkeypatch.setattr(fp32, "fma", recording_fma)
    monkeypatch.setattr(scalar, "fma", recording_fma)
    generator = random.Random(9)
    choices = [lambda: random_moderate(generator, 1, 254), lambda: random_edge(generator),
               lambda: generator.choice(SPECIAL_OPERANDS)]
    for index in range(4000):
        operands = [generator.choice(choices)() for _ in range(4)]
        results.clear()
        a, b = scalar.scalars(index % 2, *operands)
        assert any(fp32.nonfinite(value) for value in results) == (fp32.nonfinite(a) or fp32.nonfinite(b))


def test_stop_rules():
    unit = scalar.ScalarUnit()
    assert scalar.at_or_below(fp32.NEGATIVE_ZERO, fp32.POSITIVE_ZERO)
    assert scalar.at_or_below(fp32.POSITIVE_ZERO, fp32.NEGATIVE_ZERO)
    assert not scalar.at_or_below(fp32.CANONICAL_NAN, fp32.INFINITY)
    assert not scalar.at_or_below(fp32.POSITIVE_ZERO, fp32.MINUS_ONE)

    # Converged before limit, limit before breakdown
    assert unit.decide(fp32.ONE, fp32.ONE, fp32.ONE, True) == scalar.CONVERGED
    unit.start()
    assert unit.decide(fp32.POSITIVE_ZERO, fp32.POSITIVE_ZERO, fp32.MINUS_ONE, True) == scalar.LIMIT
    assert (unit.alpha, unit.beta) == (fp32.POSITIVE_ZERO, fp32.POSITIVE_ZERO)
    unit.start()
    assert unit.decide(fp32.POSITIVE_ZERO, fp32.POSITIVE_ZERO, fp32.MINUS_ONE, False) == scalar.BREAKDOWN
    assert unit.alpha == fp32.CANONICAL_NAN and unit.beta == fp32.POSITIVE_ZERO

    # a_0 = g / d, then b_1 = g_1 / g_0
    unit.start()
    two = fp32.from_float(2.0)
    assert unit.decide(two, fp32.from_float(8.0), fp32.POSITIVE_ZERO, False) == scalar.CONTINUE
    assert unit.alpha == fp32.from_float(0.25)
    assert unit.decide(fp32.ONE, fp32.from_float(16.0), fp32.POSITIVE_ZERO, False) == scalar.CONTINUE
    assert unit.beta == fp32.from_float(0.5)
    assert unit.alpha == fp32.from_float(1.0 / 14.0)


def test_collector_order():
    big = fp32.from_float(2.0 ** 30)
    parts = [big, fp32.ONE, fp32.neg(big), fp32.ONE, 0, 0, 0, 0]
    assert scalar.collect(parts) == fp32.from_float(0.0)
    parts = [big, fp32.neg(big), fp32.ONE, fp32.ONE, 0, 0, 0, 0]
    assert scalar.collect(parts) == fp32.from_float(2.0)


# =============================================================================
# Solves
# =============================================================================

def test_cg_against_float64():
    generator = random.Random(10)
    model = cluster.Cluster()
    model.load_grid("r", lambda x, y: fp32.from_float(generator.uniform(-1.0, 1.0)))
    model.load_grid("x", lambda x, y: fp32.from_float(generator.uniform(-0.5, 0.5)))
    b = cluster_grid_values(model, "r")
    x = cluster_grid_values(model, "x")
    ctrl = cluster.LOOPBACK | cluster.WEST_BOUNDARY | cluster.EAST_BOUNDARY
    record = model.solve(ctrl, fp32.POSITIVE_ZERO, 12)
    assert record.status == cluster.DONE | cluster.LIMIT
    assert record.kinds == [tile.HALO, tile.RESIDUAL, tile.INIT] + [tile.ITERATE] * 12

    r = b - laplacian(x)
    p = r.copy()
    g = (r * r).sum()
    sums = [g]
    for _ in range(12):
        q = laplacian(p)
        a = g / (p * q).sum()
        x = x + a * p
        r = r - a * q
        g_next = (r * r).sum()
        p = r + g_next / g * p
        g = g_next
        sums.append(g)

    solved = cluster_grid_values(model, "x")
    assert numpy.abs(solved - x).max() <= 1e-4 * numpy.abs(x).max()
    for (g_bits, _), g_exact in zip(record.sums, sums):
        assert abs(fp32.to_float(g_bits) - g_exact) <= 1e-4 * g_exact


def test_breakdown_and_link_loss():
    model = cluster.Cluster()
    model.load_grid("r", lambda x, y: fp32.POSITIVE_ZERO)
    model.load_grid("x", lambda x, y: fp32.POSITIVE_ZERO)
    ctrl = cluster.X0_ZERO | cluster.LOOPBACK | cluster.WEST_BOUNDARY | cluster.EAST_BOUNDARY
    record = model.solve(ctrl, fp32.MINUS_ONE, 5)
    assert record.status == cluster.DONE | cluster.BREAKDOWN | cluster.NONFINITE
    assert record.kinds == [tile.HALO, tile.INIT]
    assert model.registers()["ALPHA"] == fp32.CANONICAL_NAN

    # A link that is no boundary and has no partner runs no sweep
    record = model.solve(cluster.X0_ZERO | cluster.LOOPBACK | cluster.WEST_BOUNDARY, fp32.POSITIVE_ZERO, 5)
    assert record.status == cluster.DONE | cluster.LINK_LOST
    assert record.kinds == []
    assert model.registers()["ALPHA"] == fp32.CANONICAL_NAN
