# -----------------------------------------------------------------------------
# tile.py
# One sweep of a tile, point by point
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import fp32
from fp32 import MINUS_ONE, POSITIVE_ZERO, add, fma, neg

HALO = 0
RESIDUAL = 1
INIT = 2
ITERATE = 3

KIND_NAMES = ("HALO", "RESIDUAL", "INIT", "ITERATE")
PLANES = ("x", "r", "p", "w", "s", "z")
ROWS = 32
COLUMNS = 16
POINTS = ROWS * COLUMNS
SIDES = ("west", "east", "spine", "far")


# =============================================================================
# Sweep inputs and results
# =============================================================================

@dataclass
class Halo:
    """Points read at the tile edges in one sweep, in ring order."""
    west: list = field(default_factory=lambda: [POSITIVE_ZERO] * ROWS)
    east: list = field(default_factory=lambda: [POSITIVE_ZERO] * ROWS)
    spine: list = field(default_factory=lambda: [POSITIVE_ZERO] * COLUMNS)
    far: list = field(default_factory=lambda: [POSITIVE_ZERO] * COLUMNS)


@dataclass
class SweepResult:
    planes: dict
    sent: dict
    g_part: int = None
    d_part: int = None
    nonfinite: bool = False


def edge_points(plane):
    return {
        "west": [plane[COLUMNS * k] for k in range(ROWS)],
        "east": [plane[COLUMNS * k + COLUMNS - 1] for k in range(ROWS)],
        "spine": plane[:COLUMNS],
        "far": plane[POINTS - COLUMNS:],
    }


# =============================================================================
# Stencil
# =============================================================================

def times_four(c):
    c = fp32.flush(c)
    biased = (c >> 23) & 0xFF
    if biased == 0 or biased == 0xFF:
        return c
    if biased >= 253:
        return (c & fp32.SIGN) | fp32.INFINITY
    return c + (2 << 23)


def stencil(plane, halo, k, j):
    """q = A u at point (k, j), with its intermediate results."""
    u = plane[COLUMNS * (k - 1) + j] if k > 0 else halo.spine[j]
    v = plane[COLUMNS * (k + 1) + j] if k < ROWS - 1 else halo.far[j]
    e = plane[COLUMNS * k + j - 1] if j > 0 else halo.west[k]
    o = plane[COLUMNS * k + j + 1] if j < COLUMNS - 1 else halo.east[k]

    t1 = add(u, v)
    t2 = add(e, o)
    t3 = add(t1, t2)
    q = add(times_four(plane[COLUMNS * k + j]), neg(t3))
    return q, (t1, t2, t3, q)


# =============================================================================
# Sweep
# =============================================================================

def sweep(kind, planes, halo=None, alpha=POSITIVE_ZERO, beta=POSITIVE_ZERO, halo_plane="x"):
    """Run one sweep of the given kind and return the new planes."""
    new = {name: list(planes[name]) for name in PLANES}

    if kind == HALO:
        return SweepResult(planes=new, sent=edge_points(planes[halo_plane]))

    halo = halo or Halo()
    stencil_plane = {RESIDUAL: "x", INIT: "r", ITERATE: "w"}[kind]
    old = planes[stencil_plane]
    g_lanes = [POSITIVE_ZERO, POSITIVE_ZERO]
    d_lanes = [POSITIVE_ZERO, POSITIVE_ZERO]
    nonfinite = False

    for n in range(POINTS):
        k, j = divmod(n, COLUMNS)
        q, results = stencil(old, halo, k, j)
        lane = n % 2

        if kind == RESIDUAL:
            r = fma(q, MINUS_ONE, planes["r"][n])
            new["r"][n] = r
            results += (r,)

        elif kind == INIT:
            r = planes["r"][n]
            w = q
            new["w"][n] = w
            new["p"][n] = POSITIVE_ZERO
            new["s"][n] = POSITIVE_ZERO
            new["z"][n] = POSITIVE_ZERO
            g_lanes[lane] = fma(r, r, g_lanes[lane])
            d_lanes[lane] = fma(w, r, d_lanes[lane])
            results += (g_lanes[lane], d_lanes[lane])

        else:
            x, r, p, w, s, z = (planes[name][n] for name in PLANES)
            z = fma(beta, z, q)
            s = fma(beta, s, w)
            p = fma(beta, p, r)
            x = fma(alpha, p, x)
            r = fma(neg(alpha), s, r)
            w = fma(neg(alpha), z, w)
            g_lanes[lane] = fma(r, r, g_lanes[lane])
            d_lanes[lane] = fma(w, r, d_lanes[lane])
            for name, value in zip(PLANES, (x, r, p, w, s, z)):
                new[name][n] = value
            results += (z, s, p, x, r, w, g_lanes[lane], d_lanes[lane])

        nonfinite = nonfinite or any(fp32.nonfinite(value) for value in results)

    sent_plane = "r" if kind == RESIDUAL else "w"
    result = SweepResult(planes=new, sent=edge_points(new[sent_plane]), nonfinite=nonfinite)
    if kind in (INIT, ITERATE):
        result.g_part = add(g_lanes[0], g_lanes[1])
        result.d_part = add(d_lanes[0], d_lanes[1])
        result.nonfinite |= fp32.nonfinite(result.g_part) or fp32.nonfinite(result.d_part)
    return result
