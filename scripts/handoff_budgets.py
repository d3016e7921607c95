#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_budgets.py
# Tile port budgets and their flat margins
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

from flat_report import TILES, check_clock, load_budgets, port_margins, read_report

SPEC = "jayapura-cgt cluster: specification, section 4.6 (Port budgets)"
COUNTED_FROM = "mean clk arrival over the tile's registers (at_mean_arrival clk)"
INFORMATION_CORNERS = ("TT",)

# Port groups of the tile's constraints, by interface and direction
GROUPS = {
    "spine_inputs": ("spine", "in"),
    "spine_outputs": ("spine", "out"),
    "halo_inputs": ("halo", "in"),
    "halo_outputs": ("halo", "out"),
    "scan_inputs": ("scan", "in"),
    "scan_outputs": ("scan", "out"),
}

DERIVATION = {
    ("spine", "in", "func"):
        "The spine flop's clock-to-output (100 ps), the longest spine hop with its repair "
        "buffers (260 ps for about 25 um across and 125 um along the spine) and 30 ps of "
        "skew add to 390 ps. 450 ps also covers the status and read data stages. The "
        "minimum of 0 makes the tile hold-safe at its inputs on its own.",
    ("spine", "out", "func"):
        "Hold delay cells on the shortest hops to the spine (up to 320 ps), the spine "
        "flop's setup (40 ps) and 30 ps of skew add to 390 ps, rounded to 450 ps as for "
        "the inputs. The minimum is 0.",
    ("halo", "in", "func"):
        "The two ends of a tile-to-tile link share the 1,141 ps of the period less the "
        "setup uncertainty, plus the wire between the tiles (up to 50 ps across the "
        "spine) and 30 ps of skew, 1,221 ps in all. Each end takes 615 ps. The minimum "
        "is 0.",
    ("halo", "out", "func"):
        "Each end of a tile-to-tile link takes half of 1,221 ps, as for the inputs. The "
        "minimum of -30 ps leaves hold to the tile, because the 12 um channels hold no "
        "cells.",
    ("scan", "in", "func"):
        "The cluster's own scan budget (530 ps), the top's later clock (17 ps) and up to "
        "250 ps of wire from the south-edge pin (123 um to 173 um) add to 797 ps, "
        "rounded to 800 ps.",
    ("scan", "in", "shift"):
        "The cluster's shift budget (2,000 ps) plus the same 267 ps of wire and clock "
        "offset as in the functional mode, rounded to 2,270 ps.",
}
DERIVATION[("scan", "out", "func")] = DERIVATION[("scan", "in", "func")]
DERIVATION[("scan", "out", "shift")] = DERIVATION[("scan", "in", "shift")]
for interface, direction in (("spine", "in"), ("spine", "out"), ("halo", "in"), ("halo", "out")):
    DERIVATION[(interface, direction, "shift")] = (
        "As in the functional mode, because the functional ports keep their budgets in ps.")

CHECKS = (("max", "setup"), ("min", "hold"))


# =============================================================================
# Constraints
# =============================================================================

def read_sdc_groups(path):
    """{group: (patterns, {"max": ps, "min": ps})} of one mode's tile constraints."""
    text = Path(path).read_text()
    groups = {}
    for name, patterns in re.findall(r"set (\w+)\s+\[get_ports \{([^}]*)\}\]", text):
        if name in GROUPS:
            groups[name] = (patterns.split(), {})
    pattern = r"set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?\d+(?:\.\d+)?)\s+\$(\w+)"
    for direction, bound, value, name in re.findall(pattern, text):
        if name not in groups:
            raise ValueError(f"{path}: delay on {name}, which is no port group")
        if GROUPS[name][1] != ("in" if direction == "input" else "out"):
            raise ValueError(f"{path}: {direction} delay on {name}")
        groups[name][1][bound] = float(value)
    for name in GROUPS:
        if name not in groups or set(groups[name][1]) != {"max", "min"}:
            raise ValueError(f"{path}: no max and min delay for {name}")
    return groups


def group_of(port, groups):
    # A bus pattern such as plane_sel[*] names every bit of the bus.
    for name, (patterns, _) in groups.items():
        for pattern in patterns:
            if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")):
                return name
    return None


# =============================================================================
# Flat runs
# =============================================================================

def read_run(folder, entries, sdc_groups, problems):
    mode, corner = folder.name.split("_")
    reports = {name: read_report(folder / name, mode, corner, problems)
               for name in ("timing.rpt", "clock.rpt", "ports.rpt")}
    if any(report is None for report in reports.values()):
        return None
    means = check_clock(reports["clock.rpt"], False, [], folder.name)[0]
    groups = sdc_groups[mode]
    rows = []
    for row in port_margins(reports["ports.rpt"], reports["timing.rpt"], means, entries, mode):
        row["group"] = group_of(row["port"], groups)
        if row["group"] is None:
            if row["reason"] == "timed":
                problems.append(f"{folder.name}: {row['tile']}/{row['port']} is timed but in no "
                                "port group of the constraints")
        elif row["limits"] is not None:
            bounds = groups[row["group"]][1]
            if any(abs(given - bounds[bound]) > 1e-6
                   for given, bound in zip(row["limits"], ("min", "max"))):
                problems.append(f"{folder.name}: {row['port']} has {row['limits']} ps in the "
                                f"sign-off budgets and {bounds['min']}, {bounds['max']} ps in "
                                "the constraints")
        rows.append(row)
    return {"mode": mode, "corner": corner, "means": means, "rows": rows}


def worst_margins(run):
    """{(group, bound, tile): (margin, port)} over the ports of each group."""
    worst = {}
    for row in run["rows"]:
        if row["group"] is None:
            continue
        for bound, check in CHECKS:
            margin = row["margins"][f"{row['direction']}_{check}"]
            if margin is None:
                continue
            key = (row["group"], bound, row["tile"])
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, row["port"])
    return worst


# =============================================================================
# Tables
# =============================================================================

def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def write_ports(path, run, header):
    with open(path, "w", newline="") as handle:
        handle.write(header)
        writer = csv.writer(handle)
        writer.writerow(["tile", "port", "group", "direction", "reason", "mean_arrival_ps",
                         "budget_min_ps", "budget_max_ps", "outside_late_ps", "outside_early_ps",
                         "margin_max_ps", "margin_min_ps"])
        for row in run["rows"]:
            limits = row["limits"] or (None, None)
            writer.writerow([row["tile"], row["port"], row["group"] or "-", row["direction"],
                             row["reason"], fmt(row["mean"]), fmt(limits[0]), fmt(limits[1]),
                             fmt(row["outside_late"]), fmt(row["outside_early"]),
                             fmt(row["margins"][f"{row['direction']}_setup"]),
                             fmt(row["margins"][f"{row['direction']}_hold"])])


def group_ports(run, name):
    return sorted({row["port"].split("[")[0] for row in run["rows"] if row["group"] == name})


def write_text(path, header, runs, sdc_groups):
    out = [header.rstrip("\n"), ""]
    title = "Port budgets of cgt_tile"
    out += [title, "=" * len(title), ""]
    out.append("One budget set holds in all eight placements (u_tile_0 to u_tile_7). Each budget")
    out.append("is the part of the 1,141 ps (the period less the setup uncertainty) that lies")
    out.append("outside the tile, counted from the mean clk arrival over the tile's registers.")
    out.append(f"The budgets are derived in {SPEC}.")
    out.append("")

    out.append("Budgets, ps")
    out.append("-----------")
    out.append("")
    out.append(f"{'interface':10} {'mode':6} {'in_max':>7} {'in_min':>7} {'out_max':>8} {'out_min':>8}")
    for mode, groups in sdc_groups.items():
        for interface in ("spine", "halo", "scan"):
            bounds_in = groups[f"{interface}_inputs"][1]
            bounds_out = groups[f"{interface}_outputs"][1]
            out.append(f"{interface:10} {mode:6} {bounds_in['max']:7.0f} {bounds_in['min']:7.0f} "
                       f"{bounds_out['max']:8.0f} {bounds_out['min']:8.0f}")
    out.append("")

    out.append("Derivation")
    out.append("----------")
    out.append("")
    for mode in sdc_groups:
        for interface, direction in GROUPS.values():
            text = DERIVATION[(interface, direction, mode)]
            out += textwrap.wrap(f"{interface} {direction}, {mode}: {text}", 88, subsequent_indent="  ")
            out.append("")

    out.append("Ports of each group")
    out.append("-------------------")
    out.append("")
    first = runs[0]
    for name in GROUPS:
        out += textwrap.wrap(f"{name}: {' '.join(group_ports(first, name))}", 88,
                             subsequent_indent="  ")
    out.append("")

    out.append("Mean clk arrival that the budgets count from, ps")
    out.append("------------------------------------------------")
    out.append("")
    out.append(f"{'run':9} " + " ".join(f"{tile:>9}" for tile in TILES))
    for run in runs:
        out.append(f"{run['mode'] + '_' + run['corner']:9} "
                   + " ".join(f"{fmt(run['means'].get(tile)):>9}" for tile in TILES))
    out.append("")

    out.append("Worst margin of each group in each placement, ps")
    out.append("------------------------------------------------")
    out.append("")
    out.append("The margin is the budget less what flat timing found outside the tile, so a")
    out.append("positive margin meets the budget. The max bound is judged by setup and the min")
    out.append("bound by hold. TT is shown for information.")
    for run in runs:
        worst = worst_margins(run)
        name = f"{run['mode']}_{run['corner']}"
        out.append("")
        out.append(name + ("  (information)" if run["corner"] in INFORMATION_CORNERS else ""))
        out.append(f"{'group':14} {'bound':5} {'budget':>7} " + " ".join(f"{tile:>9}" for tile in TILES)
                   + f" {'worst':>7}  worst port")
        for group in GROUPS:
            for bound, _ in CHECKS:
                cells = [worst.get((group, bound, tile)) for tile in TILES]
                found = [cell for cell in cells if cell]
                least = min(found) if found else (None, "-")
                limit = sdc_groups[run["mode"]][group][1][bound]
                out.append(f"{group:14} {bound:5} {limit:7.0f} "
                           + " ".join(f"{fmt(cell[0] if cell else None):>9}" for cell in cells)
                           + f" {fmt(least[0]):>7}  {least[1]}")
    out.append("")
    Path(path).write_text("\n".join(out))


def write_csv(path, header, runs, sdc_groups):
    with open(path, "w", newline="") as handle:
        handle.write(header)
        writer = csv.writer(handle)
        writer.writerow(["group", "interface", "direction", "mode", "corner", "bound",
                         "budget_ps", "counted_from", "derivation", "basis"]
                        + [f"{tile}_margin_ps" for tile in TILES]
                        + ["worst_margin_ps", "worst_port"])
        for run in runs:
            worst = worst_margins(run)
            for group, (interface, direction) in GROUPS.items():
                for bound, _ in CHECKS:
                    cells = [worst.get((group, bound, tile)) for tile in TILES]
                    found = [cell for cell in cells if cell]
                    least = min(found) if found else (None, "-")
                    writer.writerow([group, interface, direction, run["mode"], run["corner"], bound,
                                     fmt(sdc_groups[run["mode"]][group][1][bound]), COUNTED_FROM,
                                     DERIVATION[(interface, direction, run["mode"])], SPEC]
                                    + [fmt(cell[0] if cell else None) for cell in cells]
                                    + [fmt(least[0]), least[1]])


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="the tile's sign-off configuration")
    parser.add_argument("--sdc", nargs="+", required=True, help="the tile's constraints, NAME.MODE.sdc")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--ports", required=True, help="folder of the per-port tables")
    parser.add_argument("runs", nargs="+", help="flat run folders named MODE_CORNER")
    args = parser.parse_args()

    entries = load_budgets(args.budgets)
    sdc_groups = {Path(path).name.split(".")[-2]: read_sdc_groups(path) for path in args.sdc}
    problems = []
    runs = []
    for folder in map(Path, args.runs):
        if folder.name.split("_")[0] not in sdc_groups:
            problems.append(f"{folder}: no constraints of its mode")
            continue
        run = read_run(folder, entries, sdc_groups, problems)
        if run:
            runs.append(run)
    if problems or not runs:
        for problem in problems or ["no flat runs"]:
            print(f"FAIL: {problem}")
        return 1

    sources = f"{args.budgets}, {' '.join(args.sdc)} and the flat runs {' '.join(args.runs)}"
    header = f"# Generated by scripts/handoff_budgets.py from {sources}.\n"
    for path in (args.text, args.csv):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
    write_text(args.text, header, runs, sdc_groups)
    write_csv(args.csv, header, runs, sdc_groups)
    Path(args.ports).mkdir(parents=True, exist_ok=True)
    for run in runs:
        write_ports(Path(args.ports) / f"ports_{run['mode']}_{run['corner']}.csv", run, header)
    print(f"budgets: {args.text}, {args.csv}, port tables in {args.ports}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
