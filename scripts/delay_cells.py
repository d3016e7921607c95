#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# delay_cells.py
# Sorts the delay cells of the cluster top by what they delay
# -----------------------------------------------------------------------------
"""Counts the top's delay cells (HB*) by source and sink.

Each delay cell is followed back through buffers and delay cells to what
drives it (a port, a tile output, a flop or other logic) and forward to
what it feeds (a tile input, a flop's D or SI pin, or other logic). The
tile's port directions come from its own netlist.

    python3 scripts/delay_cells.py TOP.v TILE.v

Fails if the top's netlist holds no delay cell or no tile instance, since
either means that the netlist was not parsed.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
TILE = "cgt_tile"


def module_text(text, name):
    if f"module {name}" not in text:
        sys.exit(f"error: no module {name}")
    start = text.index(f"module {name}")
    return text[start:text.index("endmodule", start)]


def directions(text):
    result = {}
    for direction, names in DECLARATION.findall(text):
        for name in names.split(","):
            result[name.strip()] = direction
    return result


def split_nets(net):
    if net.startswith("{"):
        return [part.strip() for part in net.strip("{}").split(",")]
    return [net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("tile")
    args = parser.parse_args()

    top_text = open(args.top).read()
    tile_ports = directions(module_text(open(args.tile).read(), TILE))
    top_ports = directions(module_text(top_text, "cgt_cluster"))

    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for kind, name, body in INSTANCE.findall(module_text(top_text, "cgt_cluster")):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            for part in split_nets(net):
                out = tile_ports.get(pin) == "output" if kind == TILE else pin in OUTPUT_PINS
                if out:
                    drivers[part] = (name, pin)
                else:
                    loads[part].append((name, pin))

    def passes(kind):
        return kind.startswith(("HB", "BUF"))

    def source(net):
        for _ in range(100):
            if net not in drivers:
                base = net.split("[")[0].lstrip("\\")
                return "port" if top_ports.get(base) == "input" else "no driver"
            name, pin = drivers[net]
            kind, pins = cells[name]
            if not passes(kind):
                if kind == TILE:
                    return "tile output"
                return "flop" if kind.startswith(("SDF", "DFF")) else "logic"
            net = pins["A"]
        return "chain too long"

    def sinks(net, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            kind, pins = cells[name]
            if passes(kind) and depth < 100:
                found += sinks(pins["Y"], depth + 1)
            else:
                found.append((kind, pin))
        return found

    def sink_class(found):
        if any(kind == TILE for kind, _ in found):
            return "tile input"
        if any(pin == "SI" for _, pin in found):
            return "flop SI"
        if any(pin == "D" and kind.startswith(("SDF", "DFF")) for kind, pin in found):
            return "flop D"
        if any(pin == "SE" for _, pin in found):
            return "scan enable"
        return "other logic" if found else "no load"

    counts = collections.Counter()
    for name, (kind, pins) in cells.items():
        if kind.startswith("HB"):
            counts[(source(pins["A"]), sink_class(sinks(pins["Y"])))] += 1
    tiles = sum(1 for kind, _ in cells.values() if kind == TILE)
    total = sum(counts.values())
    if not total or not tiles:
        sys.exit(f"error: {total} delay cells and {tiles} tiles read from {args.top}")

    print(f"{'cells':>6}  {'from':<12} to")
    for (src, sink), count in counts.most_common():
        print(f"{count:>6}  {src:<12} {sink}")
    print(f"{total:>6}  delay cells in all, {len(cells)} instances, {tiles} tiles")


if __name__ == "__main__":
    main()
