# -----------------------------------------------------------------------------
# cluster.py
# Eight tiles, links, reduction and registers of a cluster
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import fp32
import scalar
import tile
from tile import HALO, INIT, ITERATE, RESIDUAL

TILES = 8
TILE_COLUMNS = 4
WORDS = tile.POINTS // 2

# CTRL bits
X0_ZERO = 1 << 0
LOOPBACK = 1 << 1
WEST_BOUNDARY = 1 << 2
EAST_BOUNDARY = 1 << 3
IRQ_ENABLE = 1 << 4

# STATUS bits
DONE = 1 << 8
CONVERGED = 1 << 9
LIMIT = 1 << 10
BREAKDOWN = 1 << 11
LINK_LOST = 1 << 12
NONFINITE = 1 << 13
OUTCOME_BITS = 0x3F00

OUTCOME_STATUS = {
    scalar.CONVERGED: CONVERGED,
    scalar.LIMIT: LIMIT,
    scalar.BREAKDOWN: BREAKDOWN,
}


# =============================================================================
# Grid coordinates
# =============================================================================

def grid_position(tile_index, n):
    """Global (X, Y) of point n of a tile, X from west and Y from south."""
    row, column = divmod(tile_index, TILE_COLUMNS)
    k, j = divmod(n, tile.COLUMNS)
    x = tile.COLUMNS * column + j
    y = tile.ROWS - 1 - k if row == 0 else tile.ROWS + k
    return x, y


def tile_point(x, y):
    """(tile, n) of the global point (X, Y)."""
    column, j = divmod(x, tile.COLUMNS)
    if y < tile.ROWS:
        row, k = 0, tile.ROWS - 1 - y
    else:
        row, k = 1, y - tile.ROWS
    return TILE_COLUMNS * row + column, tile.COLUMNS * k + j


# =============================================================================
# Plane words
# =============================================================================

def pack_words(points):
    return [points[2 * a] | (points[2 * a + 1] << 32) for a in range(len(points) // 2)]


def unpack_words(words):
    points = []
    for word in words:
        points += [word & 0xFFFFFFFF, word >> 32]
    return points


# =============================================================================
# Solve record
# =============================================================================

@dataclass
class SolveRecord:
    ctrl: int
    tolerance: int
    max_iter: int
    kinds: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    west_flits: list = field(default_factory=list)
    east_flits: list = field(default_factory=list)
    status: int = 0
    iterations: int = 0


# =============================================================================
# Cluster
# =============================================================================

class Cluster:
    """
    A neighbour table is nb[row][k], the point that the neighbour cluster
    sends for tile row `row` and local row k in every sweep. None means that
    no neighbour is attached, so the link is down unless CTRL makes it a
    boundary.
    """

    def __init__(self, west_table=None, east_table=None):
        self.planes = [{name: [None] * tile.POINTS for name in tile.PLANES} for _ in range(TILES)]
        self.west_table = west_table
        self.east_table = east_table
        self.scalar_unit = scalar.ScalarUnit()
        self.status = 0
        self.iterations = 0
        self.result_g = fp32.POSITIVE_ZERO
        self.result_d = fp32.POSITIVE_ZERO

    # Plane access

    def load(self, plane, tile_row, beats, first_word=0):
        """Write NoC beats (256-bit, lane c to the tile of column c) into a plane."""
        for k, beat in enumerate(beats):
            address = (first_word + k) % WORDS
            for column in range(TILE_COLUMNS):
                word = (beat >> (64 * column)) & ((1 << 64) - 1)
                points = self.planes[TILE_COLUMNS * tile_row + column][plane]
                points[2 * address] = word & 0xFFFFFFFF
                points[2 * address + 1] = word >> 32

    def unload(self, plane, tile_row, first_word=0, count=WORDS):
        beats = []
        for k in range(count):
            address = (first_word + k) % WORDS
            beat = 0
            for column in range(TILE_COLUMNS):
                points = self.planes[TILE_COLUMNS * tile_row + column][plane]
                beat |= (points[2 * address] | (points[2 * address + 1] << 32)) << (64 * column)
            beats.append(beat)
        return beats

    def load_grid(self, plane, values):
        """Write a plane from a function of the global (X, Y)."""
        for tile_index in range(TILES):
            for n in range(tile.POINTS):
                self.planes[tile_index][plane][n] = values(*grid_position(tile_index, n))

    def grid(self, plane):
        points = {}
        for tile_index in range(TILES):
            for n in range(tile.POINTS):
                points[grid_position(tile_index, n)] = self.planes[tile_index][plane][n]
        return points

    # Registers

    def registers(self):
        return {
            "STATUS": self.status,
            "ITER": self.iterations,
            "RESULT_G": self.result_g,
            "RESULT_D": self.result_d,
            "ALPHA": self.scalar_unit.alpha,
            "BETA": self.scalar_unit.beta,
        }

    # Sweeps

    def exchange(self, results, west_boundary, east_boundary):
        """Halo points that each tile reads in the next sweep."""
        halos = []
        for tile_index in range(TILES):
            row, column = divmod(tile_index, TILE_COLUMNS)
            halo = tile.Halo()
            if column > 0:
                halo.west = results[tile_index - 1].sent["east"]
            elif not west_boundary:
                halo.west = list(self.west_table[row])
            if column < TILE_COLUMNS - 1:
                halo.east = results[tile_index + 1].sent["west"]
            elif not east_boundary:
                halo.east = list(self.east_table[row])
            halo.spine = results[(tile_index + TILE_COLUMNS) % TILES].sent["spine"]
            halos.append(halo)
        return halos

    def flits(self, results, side):
        """Flits of one sweep on a cluster link, alternating the tile rows."""
        edge_tiles = (0, TILE_COLUMNS) if side == "west" else (TILE_COLUMNS - 1, TILES - 1)
        flits = []
        for m in range(tile.ROWS // 2):
            for row, tile_index in enumerate(edge_tiles):
                points = results[tile_index].sent[side]
                flits.append((row, points[2 * m] | (points[2 * m + 1] << 32)))
        return flits

    def run_sweep(self, record, kind, halos, alpha=fp32.POSITIVE_ZERO, beta=fp32.POSITIVE_ZERO, halo_plane="x"):
        results = [
            tile.sweep(kind, self.planes[t], halos[t] if halos else None, alpha, beta, halo_plane)
            for t in range(TILES)
        ]
        for t in range(TILES):
            self.planes[t] = results[t].planes

        west_boundary = bool(record.ctrl & WEST_BOUNDARY)
        east_boundary = bool(record.ctrl & EAST_BOUNDARY)
        if not west_boundary:
            record.west_flits += self.flits(results, "west")
        if not east_boundary:
            record.east_flits += self.flits(results, "east")
        record.kinds.append(kind)
        return results, self.exchange(results, west_boundary, east_boundary)

    # Solve

    def solve(self, ctrl, tolerance, max_iter, network=None):
        """network, when given, holds the global (g, d) answered on red_rx for each decision."""
        record = SolveRecord(ctrl=ctrl, tolerance=tolerance, max_iter=max_iter & 0xFFFF)
        self.status &= ~OUTCOME_BITS

        # A link that is no boundary needs its partner up
        west_down = not ctrl & WEST_BOUNDARY and self.west_table is None
        east_down = not ctrl & EAST_BOUNDARY and self.east_table is None
        if west_down or east_down:
            self.iterations = 0
            self.status |= DONE | LINK_LOST
            record.status = self.status & OUTCOME_BITS
            return record

        # Set-up sweeps
        if ctrl & X0_ZERO:
            results, halos = self.run_sweep(record, HALO, None, halo_plane="r")
        else:
            results, halos = self.run_sweep(record, HALO, None, halo_plane="x")
            results, halos = self.run_sweep(record, RESIDUAL, halos)
        nonfinite = any(result.nonfinite for result in results)
        results, halos = self.run_sweep(record, INIT, halos)

        # Iterations
        unit = self.scalar_unit
        unit.start()
        iterations = 0
        while True:
            nonfinite |= any(result.nonfinite for result in results)
            g = scalar.collect([result.g_part for result in results])
            d = scalar.collect([result.d_part for result in results])
            nonfinite |= fp32.nonfinite(g) or fp32.nonfinite(d)
            record.sums.append((g, d))
            if network is not None and not ctrl & LOOPBACK:
                g, d = network[len(record.sums) - 1]
            self.result_g = g
            self.result_d = d

            decision = unit.decide(g, d, tolerance, iterations == record.max_iter)
            if decision != scalar.CONTINUE:
                break
            results, halos = self.run_sweep(record, ITERATE, halos, unit.alpha, unit.beta)
            iterations += 1

        nonfinite |= unit.nonfinite
        self.iterations = iterations
        self.status |= DONE | OUTCOME_STATUS[decision] | (NONFINITE if nonfinite else 0)
        record.status = self.status & OUTCOME_BITS
        record.iterations = iterations
        return record
