#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_gap.py
# Tile port margins compared across three timing views
# -----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_report  # noqa: E402

# =============================================================================
# Classes of tile port
# =============================================================================

# First match wins. The far halo port is a boundary in this cluster, so it
# is constant or open and never timed.
CLASSES = [
    ("noc", "NoC lanes", r"plane_"),
    ("halo_tile", "halo to the next tile", r"halo_(west|east)_"),
    ("halo_spine", "halo across the spine", r"halo_spine_"),
    ("psum", "partial sums", r"psum_"),
    ("scalar", "scalar broadcast", r"scalar_"),
    ("control", "control", r"(ctrl_|rst_n$)"),
    ("scan", "scan in func", r"scan_"),
]

# The eco stage keeps the worst loss from its own figure to flat timing's,
# plus the larger of this allowance and one standard deviation of the loss,
# rounded up to a whole ps. A class that gains keeps the allowance alone.
ALLOWANCE_PS = 5.0

CHECKS = [("in", "hold"), ("out", "hold"), ("in", "setup"), ("out", "setup")]

# The edge tiles' west and east halo ports meet a cluster link in the spine,
# not another tile.
EDGE_PORTS = {("u_tile_0", "west"), ("u_tile_4", "west"), ("u_tile_3", "east"),
              ("u_tile_7", "east")}


def class_of(port):
    for key, _, pattern in CLASSES:
        if re.match(pattern, port):
            return key
    return None


# =============================================================================
# Readers
# =============================================================================

def read_eco(folder):
    """Margins of the eco stage: {(pin, check): ps}, direction from the file."""
    margins = {}
    for direction, name in (("in", "tile_inputs.rpt"), ("out", "tile_outputs.rpt")):
        for line in (folder / name).read_text().splitlines()[1:]:
            pin, hold, setup = line.split()
            margins[(pin, direction, "hold")] = float(hold)
            margins[(pin, direction, "setup")] = float(setup)
    return margins


def read_views(folder, corners=("FF", "SS")):
    """Margins of one-corner runs of tile_port_margins.tcl, hold at the first
    corner and setup at the second."""
    margins = {}
    for corner, check in zip(corners, ("hold", "setup")):
        lines = (folder / f"tile_ports_{corner}.rpt").read_text().splitlines()
        if lines[-1] != "end":
            raise SystemExit(f"{folder}/tile_ports_{corner}.rpt: incomplete")
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[1] in ("in", "out"):
                pin, direction, hold, setup = fields
                margins[(pin, direction, check)] = float(hold if check == "hold" else setup)
    return margins


def read_flat(folder, budgets, mode="func", corners=("FF", "SS")):
    """Margins of flat timing, counted as flat_report.py counts them."""
    margins = {}
    entries = flat_report.load_budgets(budgets)
    for corner, check in zip(corners, ("hold", "setup")):
        run = folder / f"{mode}_{corner}"
        problems = []
        reports = {name: flat_report.read_report(run / name, mode, corner, problems)
                   for name in ("timing.rpt", "clock.rpt", "ports.rpt")}
        if problems:
            raise SystemExit("\n".join(problems))
        timing = reports["timing.rpt"]
        period = float(timing["period"][0][0])
        setup_uncertainty, hold_uncertainty = map(float, timing["uncertainty"][0])
        means = flat_report.check_clock(reports["clock.rpt"], False, problems, run.name)[0]
        for tile, port, direction, late, early, reason in reports["ports.rpt"]["port"]:
            if reason != "timed":
                continue
            limits = flat_report.budget(entries, port, mode, direction)
            mean = means[tile]
            if check == "setup":
                late = float(late)
                outside = late - mean if direction == "in" else period + mean - setup_uncertainty - late
                margin = limits[1] - outside
            else:
                early = float(early)
                outside = early - mean if direction == "in" else mean + hold_uncertainty - early
                margin = outside - limits[0]
            margins[(f"{tile}/{port}", direction, check)] = margin
    return margins


def read_flat_outputs(folder, flat, budgets, mode="func", corners=("FF", "SS")):
    """Output margins of flat timing over the paths through the tile pin
    alone, from flat_port_margins.tcl, counted from flat timing's means."""
    margins = {}
    entries = flat_report.load_budgets(budgets)
    for corner, check in zip(corners, ("hold", "setup")):
        problems = []
        run = flat / f"{mode}_{corner}"
        timing = flat_report.read_report(run / "timing.rpt", mode, corner, problems)
        clock = flat_report.read_report(run / "clock.rpt", mode, corner, problems)
        lines = (folder / f"outputs_{corner}.rpt").read_text().splitlines()
        if problems or lines[-1] != "end":
            raise SystemExit("\n".join(problems) or f"{folder}: outputs_{corner}.rpt incomplete")
        period = float(timing["period"][0][0])
        setup_uncertainty, hold_uncertainty = map(float, timing["uncertainty"][0])
        means = flat_report.check_clock(clock, False, problems, run.name)[0]
        for line in lines:
            fields = line.split()
            if fields[0] != "output" or "-" in fields[3:]:
                continue
            _, tile, port, late, early = fields
            limits = flat_report.budget(entries, port, mode, "out")
            if check == "setup":
                margin = limits[1] - (period + means[tile] - setup_uncertainty - float(late))
            else:
                margin = means[tile] + hold_uncertainty - float(early) - limits[0]
            margins[(f"{tile}/{port}", "out", check)] = margin
    return margins


# =============================================================================
# Statistics
# =============================================================================

def stats(values):
    """Mean, largest loss, and standard deviation, in ps."""
    if not values:
        return None
    mean = sum(values) / len(values)
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))
    return mean, max(values), deviation


def fmt(triple):
    if triple is None:
        return f"{'-':>6} {'-':>6} {'-':>5}"
    return f"{triple[0]:6.1f} {triple[1]:6.1f} {triple[2]:5.1f}"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, type=Path, help="the eco stage's folder")
    parser.add_argument("--views", required=True, type=Path,
                        help="tile_port_margins.tcl output on sign-off's parasitics")
    parser.add_argument("--flat", required=True, type=Path, help="flat timing's folder")
    parser.add_argument("--flat-outputs", required=True, type=Path,
                        help="flat_port_margins.tcl output, outputs over outside paths")
    parser.add_argument("--budgets", required=True, help="the tile's sign-off configuration")
    parser.add_argument("--pins", type=Path, help="per-pin table to write")
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--mode", default="func", help="the mode of every level")
    parser.add_argument("--corners", default="FF,SS",
                        help="the corner of hold and that of setup, as FF,SS")
    args = parser.parse_args()
    corners = tuple(args.corners.split(","))

    # Level c takes a tile output over the paths through the tile pin alone,
    # and flat timing's own figure, which may be set inside the tile, is kept
    # beside it.
    judged = read_flat(args.flat, args.budgets, args.mode, corners)
    outside = read_flat_outputs(args.flat_outputs, args.flat, args.budgets, args.mode, corners)
    # Level a is the eco stage's own report (func, hold at FF and setup at
    # SS) or, for another mode or corner, a folder of tile_port_margins.tcl
    # on the eco stage's own parasitics.
    if (args.eco / "tile_inputs.rpt").exists():
        if args.mode != "func" or corners != ("FF", "SS"):
            raise SystemExit(f"{args.eco}: the eco stage reports func at FF and SS only")
        eco = read_eco(args.eco)
    else:
        eco = read_views(args.eco, corners)
    levels = {
        "a": eco,
        "b": read_views(args.views, corners),
        "c": {key: outside.get(key, margin) if key[1] == "out" else margin
              for key, margin in judged.items()},
    }
    keys = sorted(set.intersection(*(set(margins) for margins in levels.values())))
    out = []
    for level, margins in levels.items():
        left = len(set(margins) - set(keys))
        out.append(f"level {level}: {len(margins)} pin checks, {left} not in every level")
    out.append("")

    rows = []
    for key in keys:
        pin, direction, check = key
        tile, port = pin.split("/", 1)
        group = class_of(port)
        a, b, c = (levels[level][key] for level in "abc")
        edge = any(port.startswith(f"halo_{side}_") and (tile, side) in EDGE_PORTS
                   for side in ("west", "east"))
        rows.append((group, direction, check, pin, a, b, c, edge, judged[key]))

    if args.pins:
        with args.pins.open("w") as table:
            table.write(f"{'pin':40} {'dir':>3} {'check':>5} {'a':>8} {'b':>8} {'c':>8} {'flat':>8}\n")
            for group, direction, check, pin, a, b, c, _, flat in rows:
                table.write(f"{pin:40} {direction:>3} {check:>5} {a:8.2f} {b:8.2f} {c:8.2f} {flat:8.2f}\n")

    # Losses a-b, b-c and a-c: mean, worst (largest loss) and standard
    # deviation, with the least margin at each level. Inside counts the pins
    # whose flat figure is set by a path inside the tile, and flat is the
    # least margin as flat timing judges it.
    header = (f"{'class':11} {'dir':3} {'check':5} {'pins':>5} "
              f"{'a-b mean':>8} {'worst':>6} {'sd':>5}  {'b-c mean':>8} {'worst':>6} {'sd':>5}  "
              f"{'a-c mean':>8} {'worst':>6} {'sd':>5}  {'min a':>6} {'min b':>6} {'min c':>6} "
              f"{'inside':>6} {'flat':>6}")
    for subset, label in ((lambda row: True, "all pins"),
                          (lambda row: row[7], "edge tiles' west and east halo ports")):
        out.append(label)
        out.append(header)
        for direction, check in CHECKS:
            for group, _, _ in CLASSES:
                chosen = [row for row in rows if row[0] == group and row[1] == direction
                          and row[2] == check and subset(row)]
                if not chosen:
                    continue
                losses = [stats([row[first] - row[second] for row in chosen])
                          for first, second in ((4, 5), (5, 6), (4, 6))]
                least = [min(row[index] for row in chosen) for index in (4, 5, 6, 8)]
                inside = sum(1 for row in chosen if row[8] < row[6] - 0.05)
                out.append(f"{group:11} {direction:3} {check:5} {len(chosen):5d} "
                           f"  {fmt(losses[0])}    {fmt(losses[1])}    {fmt(losses[2])}  "
                           f"{least[0]:6.1f} {least[1]:6.1f} {least[2]:6.1f} "
                           f"{inside:6d} {least[3]:6.1f}")
        out.append("")

    # Margins to keep at the eco stage, and the pins that fall short of them
    out.append("margins to keep at the eco stage")
    out.append(f"{'class':11} {'dir':3} {'check':5} {'worst':>6} {'allow':>6} {'kept':>5} {'short':>6}")
    for direction, check in CHECKS:
        for group, _, _ in CLASSES:
            chosen = [row for row in rows if row[0] == group and row[1] == direction
                      and row[2] == check]
            if not chosen:
                continue
            _, worst, deviation = stats([row[4] - row[6] for row in chosen])
            allowance = max(ALLOWANCE_PS, deviation)
            kept = math.ceil(max(worst, 0.0) + allowance)
            short = sum(1 for row in chosen if row[4] < kept)
            out.append(f"{group:11} {direction:3} {check:5} {worst:6.1f} {allowance:6.1f} "
                       f"{kept:5d} {short:6d}")
    out.append("")

    args.summary.write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
