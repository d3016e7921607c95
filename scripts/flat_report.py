#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_report.py
# Judges the flat timing reports of the cluster
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# =============================================================================
# Limits
# =============================================================================

# Clock limits of the specification, section 8.3 (Clock), in ps
INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0

# Margins that flat timing must leave, in ps: hold on every path, and every
# tile port's margin to its budget, at the judged corners in each mode
# (release 1.3; run gap-03 measured why release 1.2 left less)
HOLD_MARGIN_PS = 5.0
PORT_MARGIN_PS = 5.0

# Cycles of both fixed latencies, specification section 5.2 (Fixed latencies)
FIXED_LATENCY = 3

TILES = [f"u_tile_{index}" for index in range(8)]
LATENCIES = ("psum", "scalar")
MODES = ("func", "shift")

# Setup and hold are judged at these corners, and TT is shown for information.
JUDGED_CORNERS = ("SS", "FF")

# A port without a time is accepted for these reasons alone.
UNTIMED_REASONS = {
    "constant": "constant in this mode (tied or held by case analysis)",
    "unloaded": "open at the other level",
    "clock": "the clock, judged by the clock check",
    "unchecked": "reaches no timing check in this mode",
}

# =============================================================================
# Report records
# =============================================================================

NUMBER = r"-?\d+(?:\.\d+)?"
TIME = rf"({NUMBER}|-)"

RECORDS = {
    "timing.rpt": {
        "tiles": r"tiles (\S+)",
        "input": r"input (\w+) (\S+)",
        "period": rf"period ({NUMBER})",
        "uncertainty": rf"uncertainty ({NUMBER}) ({NUMBER})",
        "slack": rf"slack (setup|hold) ({NUMBER})",
    },
    "clock.rpt": {
        "flop": rf"flop (\S+) {TIME} {TIME}",
        "unclocked": r"unclocked (\S+)",
    },
    "ports.rpt": {
        "port": rf"port (\S+) (\S+) (in|out) {TIME} {TIME} (\w+)",
    },
    "latency.rpt": {
        "latency": r"latency (\w+) (\S+) starts (\d+) ends (\d+) reached (\d+) lengths (\S+) any (\S+)",
        "stray": r"stray (\w+) (\S+) (\S+) (\S+)",
        "leading": r"leading (\w+) (\S+) (\d+)",
        "stage": rf"stage (\w+) (\S+) (\d+) from (\d+) to (\d+) setup {TIME} hold {TIME}",
    },
    "annotation.rpt": {
        "missing": r"(unannotated|partial) (\S+) loads (\d+) value ([01X])",
    },
}

# The session without derates writes one report, in a folder of its own.
INSERTION_RECORDS = {
    "derate": r"derate (.+)",
    "flop": rf"flop (\S+) {TIME} {TIME}",
}
INSERTION_RUN = ("func", "SS")


def read_report(path, mode, corner, problems, patterns=None):
    """Records of one report by kind, or None where it can't be read."""
    if not path.is_file():
        problems.append(f"{path}: missing")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        problems.append(f"{path}: incomplete, no end line")
        return None
    patterns = patterns or RECORDS[path.name]
    records = {kind: [] for kind in patterns}
    header = {}
    for number, line in enumerate(lines[:-1], 1):
        match = re.fullmatch(r"(mode|corner) (\S+)", line)
        if match:
            header[match[1]] = match[2]
            continue
        for kind, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                records[kind].append(match.groups())
                break
        else:
            problems.append(f"{path}:{number}: unparsed line: {line}")
    if header != {"mode": mode, "corner": corner}:
        problems.append(f"{path}: made for {header}, not mode {mode} at {corner}")
    return records


def time_or_none(text):
    return None if text == "-" else float(text)


# =============================================================================
# Port budgets
# =============================================================================

def load_budgets(path):
    entries = tomllib.loads(Path(path).read_text())["timing"]["port"]
    for entry in entries:
        if isinstance(entry["name"], str):
            entry["name"] = [entry["name"]]
    return entries


def budget(entries, port, mode, direction):
    """(min, max) in ps from the last entry that names the port and the mode."""
    key = "input_ns" if direction == "in" else "output_ns"
    base = port.split("[")[0]
    found = None
    for entry in entries:
        if mode not in entry.get("modes", MODES) or key not in entry:
            continue
        if any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name)
               for name in entry["name"]):
            found = entry[key]
    if found is None:
        return None
    return 1000.0 * found[0], 1000.0 * found[1]


# =============================================================================
# Checks of one run
# =============================================================================

def group_of(pin):
    first = pin.split("/")[0]
    return first if first in TILES else "top"


def check_clock(records, judged, problems, where):
    groups = {}
    for pin, early, late in records["flop"]:
        if early == "-" or late == "-":
            if judged:
                problems.append(f"{where}: {pin} has no clock arrival")
            continue
        early, late = float(early), float(late)
        groups.setdefault(group_of(pin), []).append((pin, (early + late) / 2, late))
    if judged:
        for pin, in records["unclocked"]:
            problems.append(f"{where}: {pin} is on no clock")

    rows = []
    for group in TILES + ["top"]:
        flops = groups.get(group, [])
        if not flops:
            if judged:
                problems.append(f"{where}: no flop of {group} on clk")
            continue
        middles = [middle for _, middle, _ in flops]
        slowest = max(flops, key=lambda flop: flop[2])
        rows.append((group, len(flops), sum(middles) / len(middles), min(middles),
                     max(middles), slowest[2], slowest[0]))

    # Skew and the port budgets count from a flop's arrival midway between
    # early and late, as sign-off takes it for budgets. The midway insertion
    # is kept for information, as check_insertion judges the limit.
    every = [flop for flops in groups.values() for flop in flops]
    if not every:
        return {}, rows, None, None
    earliest = min(every, key=lambda flop: flop[1])
    latest = max(every, key=lambda flop: flop[1])
    insertion = (latest[0], latest[1])
    skew = latest[1] - earliest[1]
    if judged:
        if skew > SKEW_LIMIT_PS:
            problems.append(f"{where}: skew {skew:.1f} ps between {earliest[0]} and "
                            f"{latest[0]}, limit {SKEW_LIMIT_PS:.0f}")
    means = {row[0]: row[2] for row in rows}
    return means, rows, insertion, (skew, earliest[0], latest[0])


def check_insertion(records, clock_pins, problems, where):
    """The latest late arrival without derates at every flop of clk, judged
    against the limit, with the skew of those arrivals for information."""
    if records is None:
        problems.append(f"{where}: no clock arrival without derates, insertion not judged")
        return None
    derates = [text for text, in records["derate"]]
    if derates != ["none"]:
        problems.append(f"{where}: made with derates in force: {'; '.join(derates) or 'not stated'}")
    flops = []
    for pin, _, late in records["flop"]:
        if late == "-":
            problems.append(f"{where}: {pin} has no clock arrival")
            continue
        flops.append((pin, float(late)))
    if clock_pins is not None and {pin for pin, *_ in records["flop"]} != clock_pins:
        problems.append(f"{where}: {len(records['flop'])} flops, where clock.rpt of "
                        f"{'_'.join(INSERTION_RUN)} holds {len(clock_pins)}")

    groups = {}
    for pin, late in flops:
        groups.setdefault(group_of(pin), []).append((pin, late))
    for group in TILES + ["top"]:
        if group not in groups:
            problems.append(f"{where}: no flop of {group} on clk")
    if not flops:
        return None
    latest = max(flops, key=lambda flop: flop[1])
    earliest = min(flops, key=lambda flop: flop[1])
    if latest[1] > INSERTION_LIMIT_PS:
        over = sum(1 for _, late in flops if late > INSERTION_LIMIT_PS)
        count = f"{over} flops" if over > 1 else "1 flop"
        problems.append(f"{where}: insertion without derates {latest[1]:.1f} ps at {latest[0]}, "
                        f"{count} over the limit of {INSERTION_LIMIT_PS:.0f}")
    worst = {group: max(late for _, late in members) for group, members in groups.items()}
    return {"latest": latest, "earliest": earliest, "worst": worst}


def port_margins(records, timing, means, entries, mode):
    """Each tile port of one run with its budget, its figures outside the
    tile and its margins to the budget, in ps. The mean, the budget, the
    figures and the margins are None where they are missing."""
    period = float(timing["period"][0][0])
    setup_uncertainty, hold_uncertainty = map(float, timing["uncertainty"][0])
    for tile, port, direction, late, early, reason in records["port"]:
        mean = means.get(tile)
        late, early = time_or_none(late), time_or_none(early)
        limits = budget(entries, port, mode, direction)
        outside_late = outside_early = None
        margins = {f"{direction}_setup": None, f"{direction}_hold": None}
        if mean is not None and limits is not None:

            # Outside figures against the tile's mean arrival, as its budgets count
            if direction == "in":
                outside_late = None if late is None else late - mean
                outside_early = None if early is None else early - mean
            else:
                outside_late = None if late is None else period + mean - setup_uncertainty - late
                outside_early = None if early is None else mean + hold_uncertainty - early

            margins = {
                f"{direction}_setup": None if outside_late is None else limits[1] - outside_late,
                f"{direction}_hold": None if outside_early is None else outside_early - limits[0],
            }
        yield {"tile": tile, "port": port, "direction": direction, "reason": reason,
               "mean": mean, "limits": limits, "outside_late": outside_late,
               "outside_early": outside_early, "margins": margins}


def check_ports(records, timing, means, entries, mode, judged, problems, where):
    worst = {}
    untimed = {}
    misses = {}
    seen = set()
    for row in port_margins(records, timing, means, entries, mode):
        tile, port, reason, limits = row["tile"], row["port"], row["reason"], row["limits"]
        seen.add(tile)
        if row["mean"] is None:
            problems.append(f"{where}: {tile}/{port} has no mean clock arrival to count from")
            continue
        if reason != "timed":
            if reason not in UNTIMED_REASONS:
                if judged:
                    problems.append(f"{where}: {tile}/{port} is not timed ({reason})")
                continue
            untimed.setdefault(reason, set()).add(port)
        if limits is None:
            if reason == "timed" and judged:
                problems.append(f"{where}: {tile}/{port} has no budget")
            continue

        for check, margin in row["margins"].items():
            if margin is None:
                continue
            key = (tile, check)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, port)
            if judged and margin < PORT_MARGIN_PS:
                figure = row["outside_late"] if check.endswith("setup") else row["outside_early"]
                limit = limits[1] if check.endswith("setup") else limits[0]
                key = (tile, port.split("[")[0], check, limit)
                misses.setdefault(key, []).append((margin, figure, port))
    for tile in TILES:
        if tile not in seen:
            problems.append(f"{where}: no ports of {tile}")

    # One line for each bus that misses its budget, with its worst bit
    for (tile, bus, check, limit), found in sorted(misses.items()):
        margin, figure, port = min(found)
        count = f"{len(found)} ports" if len(found) > 1 else "1 port"
        problems.append(f"{where}: {tile}/{bus} {check.replace('_', ' ')}: {count} within "
                        f"{PORT_MARGIN_PS:.0f} ps of the budget of {limit:.0f} ps or over it, "
                        f"worst {port} at {figure:.1f} (margin {margin:.1f})")
    return worst, untimed


def check_latency(records, judged, problems, where):
    found = {}
    side_paths = {}
    for latency, tile, starts, ends, reached, lengths, other in records["latency"]:
        found[(latency, tile)] = True
        starts, ends, reached = int(starts), int(ends), int(reached)
        other = [] if other == "-" else [int(length) for length in other.split(",")]
        longer = sorted(length for length in other if length > FIXED_LATENCY)
        if longer:
            side_paths[(latency, tile)] = longer
        if not judged:
            continue
        if starts == 0 or ends == 0:
            problems.append(f"{where}: {latency} of {tile} has {starts} start and {ends} end registers")
        if reached != ends:
            problems.append(f"{where}: {latency} of {tile} reaches {reached} of {ends} end registers "
                            "through its stages")
        if lengths != str(FIXED_LATENCY):
            problems.append(f"{where}: {latency} of {tile} takes {lengths} stages, "
                            f"not exactly {FIXED_LATENCY}")
        if other and min(other) < FIXED_LATENCY:
            problems.append(f"{where}: {latency} of {tile} has a path of {min(other)} stages "
                            "through any registers")
    for latency, tile, register, stages in records["stray"]:
        if judged:
            problems.append(f"{where}: {latency} of {tile} also reaches {register} after {stages} stages")
    starts_of = {(latency, tile): int(starts) for latency, tile, starts, *_ in records["latency"]}
    for latency, tile, leading in records["leading"]:
        if judged and int(leading) != starts_of.get((latency, tile), -1):
            problems.append(f"{where}: {latency} of {tile}: {leading} of "
                            f"{starts_of.get((latency, tile))} start registers lead to the ends")
    stages = {}
    for latency, tile, stage, count_from, count_to, setup, hold in records["stage"]:
        stages.setdefault((latency, tile), []).append((int(stage), setup, hold))
        if not judged:
            continue
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack == "-":
                problems.append(f"{where}: {latency} of {tile} stage {stage} has no {check} path")
            elif float(slack) < 0:
                problems.append(f"{where}: {latency} of {tile} stage {stage} {check} slack {slack} ps")
    if judged:
        for latency in LATENCIES:
            for tile in TILES:
                if (latency, tile) not in found:
                    problems.append(f"{where}: no {latency} latency for {tile}")
                elif len(stages.get((latency, tile), [])) != FIXED_LATENCY:
                    problems.append(f"{where}: {latency} of {tile} has no slack for each stage")
    return stages, side_paths


def check_annotation(records, problems, where):
    counts = {}
    for kind, pin, loads, value in records["missing"]:
        counts[kind] = counts.get(kind, 0) + 1
        if int(loads) > 0 and value == "X":
            problems.append(f"{where}: {pin} drives {loads} pins with {kind} parasitics")
    return counts


# =============================================================================
# Summary
# =============================================================================

def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def summarize_clock(out, clock, skew_judged, no_derate):
    """Group table and the insertion and skew figures, each marked judged or
    shown. With no_derate, the late arrival without derates is judged."""
    _, rows, insertion, skew = clock
    worst = no_derate["worst"] if no_derate else {}
    if rows:
        out.append(f"{'group':10} {'flops':>6} {'mean_ps':>8} {'mid_min':>8} {'mid_max':>8} "
                   f"{'late_max':>9} {'no_derate':>10}")
        for group, count, mean, low, high, late, _ in rows:
            out.append(f"{group:10} {count:6d} {mean:8.1f} {low:8.1f} {high:8.1f} {late:9.1f} "
                       f"{fmt(worst.get(group)):>10}")
        out.append("")

    figures = []
    if no_derate:
        pin, late = no_derate["latest"]
        figures.append(("insertion", "judged", late, "late, without derates", group_of(pin), pin))
    if insertion:
        slowest = max(rows, key=lambda row: row[5])
        figures.append(("insertion", "shown", insertion[1], "midway, with derates",
                        group_of(insertion[0]), insertion[0]))
        figures.append(("insertion", "shown", slowest[5], "late, with derates", slowest[0], slowest[6]))
        figures.append(("skew", "judged" if skew_judged else "shown", skew[0], "midway, with derates",
                        "-", f"{skew[1]} to {skew[2]}"))
    if no_derate:
        (low_pin, low), (high_pin, high) = no_derate["earliest"], no_derate["latest"]
        figures.append(("skew", "shown", high - low, "late, without derates", "-",
                        f"{low_pin} to {high_pin}"))
    if figures:
        out.append(f"{'figure':10} {'status':7} {'ps':>7}  {'arrival':22} {'level':9} flop")
        for kind, status, value, arrival, level, pins in figures:
            out.append(f"{kind:10} {status:7} {value:7.1f}  {arrival:22} {level:9} {pins}")
        out.append(f"limits: insertion {INSERTION_LIMIT_PS:.0f} ps at SS without derates, "
                   f"skew {SKEW_LIMIT_PS:.0f} ps")
        out.append("")


def summarize_run(out, name, timing, clock, ports, latency, annotation, skew_judged, no_derate):
    out.append(f"{name}")
    out.append("-" * len(name))
    for kind, path in timing["input"]:
        out.append(f"{kind.replace('_', ' ')}: {path}")
    slacks = dict(timing["slack"])
    out.append(f"flat slack: setup {slacks.get('setup', '-')} ps, hold {slacks.get('hold', '-')} ps")
    out.append(f"drivers without parasitics: {annotation.get('unannotated', 0)}, "
               f"in part: {annotation.get('partial', 0)}")
    out.append("")

    summarize_clock(out, clock, skew_judged, no_derate)

    worst, untimed = ports
    out.append(f"{'tile':9} {'in_setup':>9} {'in_hold':>9} {'out_setup':>10} {'out_hold':>9}   "
               "margin to the budget, ps")
    for tile in TILES:
        cells = [worst.get((tile, check), (None, ""))[0]
                 for check in ("in_setup", "in_hold", "out_setup", "out_hold")]
        out.append(f"{tile:9} {fmt(cells[0]):>9} {fmt(cells[1]):>9} {fmt(cells[2]):>10} {fmt(cells[3]):>9}")
    for reason, names in sorted(untimed.items()):
        groups = sorted({name.split("[")[0] for name in names})
        out.append(f"untimed, {UNTIMED_REASONS[reason]}: {' '.join(groups)}")
    out.append("")

    stages, side_paths = latency
    out.append(f"{'latency':8} {'tile':9} {'stage 1':>15} {'stage 2':>15} {'stage 3':>15}   "
               "setup/hold slack, ps")
    for (kind, tile), rows in sorted(stages.items()):
        cells = [f"{setup}/{hold}" for _, setup, hold in sorted(rows)]
        out.append(f"{kind:8} {tile:9} " + " ".join(f"{cell:>15}" for cell in cells))
    lengths = sorted({length for found in side_paths.values() for length in found})
    if lengths:
        out.append(f"paths through registers outside the named stages, such as a load enable, "
                   f"take {','.join(map(str, lengths))} stages in {len(side_paths)} tile latencies")
    out.append("")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="the tile's sign-off configuration")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--insertion", required=True, help="insertion.rpt of the session without derates")
    parser.add_argument("runs", nargs="+", help="run folders named MODE_CORNER")
    args = parser.parse_args()

    problems = []
    entries = load_budgets(args.budgets)
    out = []
    given = {Path(run).name for run in args.runs}
    for mode in MODES:
        for corner in JUDGED_CORNERS:
            if f"{mode}_{corner}" not in given:
                problems.append(f"no run of {mode} at {corner}")

    insertion_path = Path(args.insertion)
    insertion_where = insertion_path.parent.name
    insertion_records = read_report(insertion_path, *INSERTION_RUN, problems, INSERTION_RECORDS)
    insertion_judged = False

    for run in args.runs:
        folder = Path(run)
        mode, corner = folder.name.split("_")
        where = folder.name
        judged = corner in JUDGED_CORNERS
        reports = {name: read_report(folder / name, mode, corner, problems) for name in RECORDS}
        if any(report is None for report in reports.values()):
            continue

        timing = reports["timing.rpt"]
        tiles = timing["tiles"][0][0].split(",") if timing["tiles"] else []
        if tiles != TILES:
            problems.append(f"{where}: the netlist holds the tiles {','.join(tiles) or 'none'}")
        if judged:
            for check, slack in timing["slack"]:
                least = HOLD_MARGIN_PS if check == "hold" else 0.0
                if float(slack) < least:
                    problems.append(f"{where}: flat {check} slack {slack} ps, under {least:.0f} ps")
        clock = check_clock(reports["clock.rpt"], judged and mode == "func", problems, where)
        run_no_derate = None
        if (mode, corner) == INSERTION_RUN and not insertion_judged:
            pins = {pin for pin, *_ in reports["clock.rpt"]["flop"]}
            run_no_derate = check_insertion(insertion_records, pins, problems, insertion_where)
            insertion_judged = True
        ports = check_ports(reports["ports.rpt"], timing, clock[0], entries, mode, judged,
                            problems, where)
        latency = check_latency(reports["latency.rpt"], judged and mode == "func", problems, where)
        annotation = check_annotation(reports["annotation.rpt"], problems, where)
        summarize_run(out, where, timing, clock, ports, latency, annotation,
                      judged and mode == "func", run_no_derate)

    # Without a readable func_SS run the limit is still judged, on the
    # report alone.
    if not insertion_judged:
        no_derate = check_insertion(insertion_records, None, problems, insertion_where)
        out.append(insertion_where)
        out.append("-" * len(insertion_where))
        summarize_clock(out, ({}, [], None, None), False, no_derate)

    if problems:
        out.append(f"{len(problems)} problems")
        out.extend(problems)
        out.append("FLAT CHECK FAIL")
    else:
        out.append("FLAT CHECK PASS")
    Path(args.summary).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
