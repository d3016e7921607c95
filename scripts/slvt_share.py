#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py
# SLVT share of cells by count
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

# Specification, section 9: SLVT on at most 35% of cells
LIMIT_PCT = 35.0

# ASAP7 names the flavour at the end of the cell name.
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")

# Taps, fill and decap have no logic and are not counted as cells.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


# =============================================================================
# Netlist
# =============================================================================

def read_modules(path):
    """Instances of each module as master names, in a flat or hierarchical netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
        masters = Counter()
        for statement in match.group(2).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in KEYWORDS:
                continue
            if re.match(r"^[A-Za-z_][\w$]*$", words[0]):
                masters[words[0]] += 1
        modules[match.group(1)] = masters
    return modules


class Tally:
    def __init__(self):
        self.flavours = Counter()
        self.physical = 0
        self.others = Counter()

    def add(self, other, times=1):
        for key, count in other.flavours.items():
            self.flavours[key] += count * times
        self.physical += other.physical * times
        for key, count in other.others.items():
            self.others[key] += count * times

    @property
    def cells(self):
        return sum(self.flavours.values())

    @property
    def share(self):
        return 100.0 * self.flavours["SLVT"] / self.cells if self.cells else 0.0


def own_tally(masters, defined):
    """Cells instantiated by one module itself, with its defined submodules
    returned apart."""
    tally = Tally()
    children = Counter()
    for master, count in masters.items():
        if master in defined:
            children[master] += count
        elif PHYSICAL.match(master):
            tally.physical += count
        else:
            match = KIT_CELL.match(master)
            if match:
                tally.flavours[FLAVOURS[match.group(1)]] += count
            else:
                tally.others[master] += count
    return tally, children


def full_tally(name, modules, cache):
    if name not in cache:
        tally, children = own_tally(modules[name], modules)
        for child, count in children.items():
            tally.add(full_tally(child, modules, cache), count)
        cache[name] = tally
    return cache[name]


# =============================================================================
# Report
# =============================================================================

def scaled(tally, times):
    result = Tally()
    result.add(tally, times)
    return result


def row(label, tally):
    flavours = tally.flavours
    return (f"{label:<28} {tally.cells:>9} {flavours['SLVT']:>9} {flavours['LVT']:>9} "
            f"{flavours['RVT']:>9} {tally.share:>8.2f}%")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells by count.")
    parser.add_argument("netlists", nargs="+",
                        help="netlist of the level, then those of its hardened blocks")
    parser.add_argument("--top", help="top module (default: the first module of the first netlist)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    modules = {}
    top = args.top
    for path in args.netlists:
        if not os.path.isfile(path):
            print(f"FAIL: no netlist at {path}")
            return 1
        found = read_modules(path)
        if not found:
            print(f"FAIL: no module in {path}")
            return 1
        top = top or next(iter(found))
        for name, masters in found.items():
            if name in modules:
                print(f"FAIL: module {name} is defined in more than one netlist")
                return 1
            modules[name] = masters
    if top not in modules:
        print(f"FAIL: no module {top} in the netlists")
        return 1

    cache = {}
    total = full_tally(top, modules, cache)
    own, children = own_tally(modules[top], modules)

    print(f"{'level':<28} {'cells':>9} {'SLVT':>9} {'LVT':>9} {'RVT':>9} {'SLVT':>9}")
    for child, count in sorted(children.items()):
        print(row(f"{child}", cache[child]))
        print(row(f"{child} x {count}", scaled(cache[child], count)))
    if children:
        print(row(f"{top} own cells", own))
    print(row(f"{top} in all" if children else top, total))

    if total.physical:
        print(f"taps, fill and decap not counted: {total.physical}")
    if total.others:
        listed = ", ".join(f"{name} x {count}" for name, count in sorted(total.others.items()))
        print(f"macros and blocks without a netlist, not counted: {listed}")

    if total.cells == 0:
        print(f"FAIL: {top} has no kit cells")
        return 1
    if total.share > args.limit:
        print(f"FAIL: SLVT share {total.share:.2f}% of {top} is above {args.limit:g}%")
        return 1
    print(f"PASS: SLVT share {total.share:.2f}% of {top} is within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
