#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_table.py
# Cluster pins by edge, with their port budgets
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import hashlib
import re
import sys
import textwrap
import tomllib
from pathlib import Path

# =============================================================================
# Port groups
# =============================================================================

# Each row of the table is one group, by interface and direction. A group's
# ports must share edge, layer, clock and budget, or the table fails. Clock
# None marks a group without a budget, with the reason shown instead.
LANES = 4
LANE_BITS = 64


def lane(bus, index):
    return [f"{bus}[{bit}]" for bit in range(index * LANE_BITS, (index + 1) * LANE_BITS)]


GROUPS = [
    ("core clock", ["clk"], "clock"),
    ("core reset", ["rst_n"], "asynchronous"),
    ("register clock", ["reg_clk"], "clock"),
    ("register reset", ["reg_rst_n"], "asynchronous"),
    ("register port inputs", ["reg_req", "reg_we", "reg_addr[*]", "reg_wdata[*]"], None),
    ("register port outputs", ["reg_ack", "reg_rdata[*]", "reg_irq"], None),
    ("NoC handshake inputs", ["noc_in_valid", "noc_out_ready"], None),
    ("NoC handshake outputs", ["noc_in_ready", "noc_out_valid"], None),
]
GROUPS += [(f"NoC load lane {index}", lane("noc_in_data", index), None) for index in range(LANES)]
GROUPS += [(f"NoC unload lane {index}", lane("noc_out_data", index), None) for index in range(LANES)]
for side, name in (("w", "west"), ("e", "east")):
    GROUPS += [
        (f"{name} halo inputs", [f"halo_{side}_rx_up", f"halo_{side}_rx_valid", f"halo_{side}_rx_row",
                                 f"halo_{side}_rx_data[*]", f"halo_{side}_tx_credit"], None),
        (f"{name} halo outputs", [f"halo_{side}_tx_up", f"halo_{side}_tx_valid", f"halo_{side}_tx_row",
                                  f"halo_{side}_tx_data[*]", f"halo_{side}_rx_credit"], None),
    ]
GROUPS += [
    ("reduction inputs", ["red_rx_valid", "red_rx_data[*]"], None),
    ("reduction outputs", ["red_tx_valid", "red_tx_data[*]"], None),
    ("scan enable and mode", ["scan_en", "scan_mode"], "case analysis"),
    ("scan inputs, clk chains", [f"scan_in[{chain}]" for chain in range(18)], None),
    ("scan input, reg_clk chain", ["scan_in[18]"], None),
    ("scan outputs, clk chains", [f"scan_out[{chain}]" for chain in range(18)], None),
    ("scan output, reg_clk chain", ["scan_out[18]"], None),
]

SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = "M7"
MODES = ("func", "shift")


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]").replace("[[]*]", "[[]*"))


# =============================================================================
# DEF
# =============================================================================

def read_def(path):
    """Die size in um, signal pins {name: (direction, layer, x, y, edge)} and
    supply rectangles {net: [(layer, x1, y1, x2, y2)]}, all in um."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    rect = re.compile(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    pins = {}
    supplies = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        origin_x, origin_y, orient = place.search(entry).groups()
        if orient != "N":
            raise ValueError(f"{path}: pin {name} has orientation {orient}, which is not read")
        shapes = [(layer, *[(int(value) + int(origin_x if index % 2 == 0 else origin_y)) / units
                            for index, value in enumerate(box)])
                  for layer, *box in rect.findall(entry)]
        if "+ SPECIAL" in entry:
            supplies[name] = shapes
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        pins[name] = (direction, layer, (x1 + x2) / 2, (y1 + y2) / 2, edge_of(die, x1, y1, x2, y2))
    return die, pins, supplies


def edge_of(die, x1, y1, x2, y2):
    left, bottom, right, top = die
    if y2 >= top:
        return "north"
    if y1 <= bottom:
        return "south"
    if x1 <= left:
        return "west"
    if x2 >= right:
        return "east"
    return "inside"


def straps(shapes):
    """Centres of the straps on the strap layer that span the core in one
    piece, with their extent and width, and the count of shorter shapes."""
    layer_shapes = [shape for shape in shapes if shape[0] == STRAP_LAYER]
    longest = max((y2 - y1 for _, _, y1, _, y2 in layer_shapes), default=0.0)
    found = {}
    shorter = 0
    for _, x1, y1, x2, y2 in layer_shapes:
        if y2 - y1 >= 0.9 * longest and x2 - x1 > 0.1:
            found[round((x1 + x2) / 2, 3)] = (y1, y2, x2 - x1)
        else:
            shorter += 1
    return found, shorter


# =============================================================================
# Budgets
# =============================================================================

CLOCK_OF = {"core_outside": "clk", "reg_outside": "reg_clk"}
DELAY = re.compile(r"set_(input|output)_delay\s+(?:\{\*\}\$(\w+)|-clock (\w+))\s+(?:-(max|min)\s+)?"
                   r"(-?\d+(?:\.\d+)?)\s+(\$\w+|\[get_ports \{[^}]*\}\])")
PORT_SET = re.compile(r"set (\w+)\s+\[get_ports \{([^}]*)\}\]")


def read_sdc(path, ports):
    """{port: {(direction, bound): (ps, clock)}} of one mode's constraints."""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    sets = {name: patterns.split() for name, patterns in PORT_SET.findall(text)}
    delays = {}
    for direction, variable, clock, bound, value, target in DELAY.findall(text):
        clock = CLOCK_OF.get(variable, clock)
        if target.startswith("$"):
            patterns = sets.get(target[1:])
            if patterns is None:
                raise ValueError(f"{path}: delay on {target}, which no get_ports sets")
        else:
            patterns = target[target.index("{") + 1:target.index("}")].split()
        named = [port for port in ports if any(matches(port, pattern) for pattern in patterns)]
        if not named:
            raise ValueError(f"{path}: {target} names no port of the DEF")
        for port in named:
            for each in ([bound] if bound else ["max", "min"]):
                delays.setdefault(port, {})[(direction, each)] = (float(value), clock)
    return delays


def read_limits(path):
    """[(patterns, {(direction, bound): ps})] of the functional mode."""
    limits = tomllib.loads(Path(path).read_text())
    entries = []
    for entry in limits.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", []):
            continue
        bounds = {}
        for direction in ("input", "output"):
            low, high = entry[f"{direction}_ns"]
            bounds[(direction, "min")] = low * 1000
            bounds[(direction, "max")] = high * 1000
        entries.append((entry["name"], bounds))
    return entries


def check_limits(port, direction, delays, limits, problems):
    for patterns, bounds in limits:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            for bound in ("max", "min"):
                given = delays.get((direction, bound), (None, None))[0]
                if given is None or abs(given - bounds[(direction, bound)]) > 0.5:
                    problems.append(f"{port}: {direction} {bound} {given} ps in the constraints, "
                                    f"{bounds[(direction, bound)]:g} ps in the limits")
            return True
    return False


# =============================================================================
# Table
# =============================================================================

def group_rows(pins, sdc, limits, problems):
    rows = []
    placed = set()
    for label, patterns, reason in GROUPS:
        names = sorted((name for name in pins if any(matches(name, pattern) for pattern in patterns)),
                       key=lambda name: pins[name][3] if pins[name][4] in ("west", "east") else pins[name][2])
        if not names:
            problems.append(f"{label}: no pin of the DEF matches {' '.join(patterns)}")
            continue
        placed.update(names)
        kinds = {(pins[name][0], pins[name][1], pins[name][4]) for name in names}
        if len(kinds) != 1:
            problems.append(f"{label}: pins differ in direction, layer or edge: {sorted(kinds)}")
            continue
        direction, layer, edge = kinds.pop()
        along = [pins[name][3] if edge in ("west", "east") else pins[name][2] for name in names]
        row = {"group": label, "direction": "in" if direction == "INPUT" else "out", "edge": edge,
               "layer": layer, "axis": "y" if edge in ("west", "east") else "x",
               "from_um": min(along), "to_um": max(along), "pins": len(names), "ports": names,
               "clock": "", "max_ps": {}, "min_ps": {}, "note": reason or ""}
        if reason is None:
            sdc_direction = "input" if direction == "INPUT" else "output"
            for mode in MODES:
                values = {(tuple(sorted(sdc[mode].get(name, {}).items()))) for name in names}
                if len(values) != 1:
                    problems.append(f"{label}: ports differ in their {mode} delays")
                    continue
                delays = dict(values.pop())
                if (sdc_direction, "max") not in delays or (sdc_direction, "min") not in delays:
                    problems.append(f"{label}: no {sdc_direction} delay in {mode} for {names[0]}")
                    continue
                clocks = {clock for _, clock in delays.values()}
                row["clock"] = "/".join(sorted(clocks))
                row["max_ps"][mode] = delays[(sdc_direction, "max")][0]
                row["min_ps"][mode] = delays[(sdc_direction, "min")][0]
                if mode == "func":
                    row["limits"] = all(check_limits(name, sdc_direction, sdc["func"][name], limits, problems)
                                        for name in names)
        rows.append(row)
    for name in sorted(set(pins) - placed):
        problems.append(f"{name}: in no group of the table")
    return rows


def number(value):
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"


def budget_text(row, bound):
    values = row[f"{bound}_ps"]
    if not values:
        return ".."
    if len(set(values.values())) == 1:
        return number(values["func"])
    return ", ".join(f"{number(values[mode])} {mode}" for mode in MODES)


def simple_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    out += [" ".join(f"{cell:{width}}" for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def paragraph(text, indent=""):
    return textwrap.wrap(text, 78, initial_indent=indent, subsequent_indent=indent)


def rst_text(rows, supply_rows, source):
    lines = paragraph(f"Generated by scripts/pin_table.py from {source}. Edit the script, not this "
                      "text.", ".. ")
    lines = [lines[0]] + ["   " + line[3:] for line in lines[1:]] + [""]
    lines += paragraph("The signal pins of the final layout are shown by group in the following "
                       "table. Positions are pin centres in um from the die's south-west corner, x "
                       "on the north and south edges and y on the west and east edges. Budgets are "
                       "the external delays of the constraints in ps, counted from the mean clock "
                       "arrival at the cluster's flops. Where the scan mode differs, both are given.")
    lines.append("")
    header = ["Group", "Dir", "Edge", "Layer", "From", "To", "Pins", "Clock", "Max", "Min"]
    body = []
    for row in rows:
        clock = row["clock"] or row["note"]
        body.append([row["group"], row["direction"], row["edge"], row["layer"],
                     f"{row['axis']} {row['from_um']:.3f}", f"{row['axis']} {row['to_um']:.3f}",
                     str(row["pins"]), clock, budget_text(row, "max"), budget_text(row, "min")])
    lines += simple_table(header, body)
    lines.append("")
    lines += paragraph("The supply pins are M7 straps that span the core from south to north, as "
                       "the following table shows. Shorter M7 shapes of the same nets are counted "
                       "apart.")
    lines.append("")
    header = ["Net", "Layer", "Straps", "Width", "Pitch", "First x", "Last x", "From y", "To y", "Shorter"]
    lines += simple_table(header, supply_rows)
    return lines


def supply_table(supplies, problems):
    rows = []
    for net in SUPPLIES:
        found, shorter = straps(supplies.get(net, []))
        if not found:
            problems.append(f"{net}: no strap on {STRAP_LAYER} that spans the core")
            continue
        centres = sorted(found)
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        widths = {round(value[2], 3) for value in found.values()}
        low = min(value[0] for value in found.values())
        high = max(value[1] for value in found.values())
        rows.append([net, STRAP_LAYER, str(len(centres)), ", ".join(f"{value:.3f}" for value in sorted(widths)),
                     ", ".join(f"{value:.3f}" for value in sorted(pitches)), f"{centres[0]:.3f}",
                     f"{centres[-1]:.3f}", f"{low:.3f}", f"{high:.3f}", str(shorter)])
    return rows


def replace_section(document, lines):
    """Puts the generated lines between the document's two marker comments."""
    begin = ".. pin table begin"
    end = ".. pin table end"
    text = Path(document).read_text()
    if text.count(begin) != 1 or text.count(end) != 1:
        raise ValueError(f"{document}: needs one '{begin}' and one '{end}' line")
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    Path(document).write_text(head + begin + "\n\n" + "\n".join(lines) + "\n\n" + end + tail)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of cgt_cluster")
    parser.add_argument("--sdc", nargs=2, required=True, help="the cluster's func and shift constraints")
    parser.add_argument("--limits", required=True, help="the cluster's limits file")
    parser.add_argument("--text", help="table as reStructuredText")
    parser.add_argument("--csv", help="one line a group")
    parser.add_argument("--doc", help="document whose marked section gets the table")
    args = parser.parse_args()

    problems = []
    die, pins, supplies = read_def(args.def_file)
    sdc = {}
    for path in args.sdc:
        mode = Path(path).name.split(".")[-2]
        if mode not in MODES:
            print(f"FAIL: {path} is no constraints file of mode {' or '.join(MODES)}")
            return 1
        sdc[mode] = read_sdc(path, pins)
    limits = read_limits(args.limits)
    rows = group_rows(pins, sdc, limits, problems)
    supply_rows = supply_table(supplies, problems)
    for name, (_, _, _, _, edge) in pins.items():
        if edge == "inside":
            problems.append(f"{name}: not on an edge of the die")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1

    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:8]
    source = (f"{args.def_file} ({die[2]:g} x {die[3]:g} um, sha256 {digest}), "
              f"{', '.join(args.sdc)} and {args.limits}")
    lines = rst_text(rows, supply_rows, source)
    if args.text:
        Path(args.text).parent.mkdir(parents=True, exist_ok=True)
        Path(args.text).write_text("\n".join(lines) + "\n")
    if args.csv:
        Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Generated by scripts/pin_table.py from {source}.\n")
            writer = csv.writer(handle)
            writer.writerow(["group", "direction", "edge", "layer", "axis", "from_um", "to_um", "pins",
                             "clock", "func_max_ps", "func_min_ps", "shift_max_ps", "shift_min_ps",
                             "in_limits", "ports"])
            for row in rows:
                writer.writerow([row["group"], row["direction"], row["edge"], row["layer"], row["axis"],
                                 f"{row['from_um']:.3f}", f"{row['to_um']:.3f}", row["pins"],
                                 row["clock"] or row["note"],
                                 *[row[f"{bound}_ps"].get(mode, "") for mode in MODES for bound in ("max", "min")],
                                 "yes" if row.get("limits") else "no", " ".join(row["ports"])])
    if args.doc:
        replace_section(args.doc, lines)
    signals = sum(row["pins"] for row in rows)
    print(f"pin table: {len(rows)} groups, {signals} signal pins, {len(supply_rows)} supplies, "
          f"limits matched by {sum(1 for row in rows if row.get('limits'))} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
