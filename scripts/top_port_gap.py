#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# top_port_gap.py
# The top's own port readings compared between two timing views
# -----------------------------------------------------------------------------

# Reads files of flow/lib/port_readings.tcl: the eco stage's (or the top by
# its views) as level a, and flat timing's as level c, hold from the first
# pair and setup from the second. A loss is a's slack less c's, so a
# positive loss is slack that the first reading has and flat timing has not.

import argparse
import math
import re
import sys
from pathlib import Path

CLASSES = [
    ("noc", r"noc_"),
    ("halo", r"halo_"),
    ("reduction", r"red_"),
    ("scan", r"scan_"),
]


def class_of(port):
    for key, pattern in CLASSES:
        if re.match(pattern, port):
            return key
    return "other"


def read(path):
    """{(port, direction): (hold fields, setup fields)}; a field list is
    slack, launch, capture, pessimism removal, capturing pin."""
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"{path}: incomplete")
    rows = {}
    started = False
    for line in lines[:-1]:
        if line.startswith("port "):
            started = True
            continue
        if not started:
            continue
        left, right = line.split("|")
        fields = left.split()
        if len(fields) != 7 or len(right.split()) != 5:
            raise SystemExit(f"{path}: cannot read: {line}")
        rows[(fields[0], fields[1])] = (fields[2:], right.split())
    return rows


def number(text):
    return None if text == "-" else float(text)


def stats(values):
    mean = sum(values) / len(values)
    return mean, max(values), math.sqrt(sum((v - mean) ** 2 for v in values) / len(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a-hold", required=True, type=Path)
    parser.add_argument("--a-setup", required=True, type=Path)
    parser.add_argument("--c-hold", required=True, type=Path)
    parser.add_argument("--c-setup", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    args = parser.parse_args()

    sides = {}
    for level in ("a", "c"):
        hold = read(getattr(args, f"{level}_hold"))
        setup = read(getattr(args, f"{level}_setup"))
        sides[level] = {key: (hold[key][0], setup[key][1]) for key in hold if key in setup}

    out = [f"level a: hold {args.a_hold}, setup {args.a_setup}",
           f"level c: hold {args.c_hold}, setup {args.c_setup}", ""]
    out.append(f"{'class':10} {'dir':3} {'check':5} {'ports':>5} {'a-c mean':>8} {'worst':>6} "
               f"{'sd':>5} {'min a':>7} {'min c':>7}  worst port, a's and c's pessimism removal")
    missing = set(sides["a"]) ^ set(sides["c"])
    for check, index in (("hold", 0), ("setup", 1)):
        for direction in ("in", "out"):
            for key, _ in CLASSES:
                losses = []
                mins = {"a": None, "c": None}
                worst = None
                for port_key in sorted(set(sides["a"]) & set(sides["c"])):
                    port, port_dir = port_key
                    if port_dir != direction or class_of(port) != key:
                        continue
                    a = sides["a"][port_key][index]
                    c = sides["c"][port_key][index]
                    if number(a[0]) is None or number(c[0]) is None:
                        continue
                    loss = number(a[0]) - number(c[0])
                    losses.append(loss)
                    for level, fields in (("a", a), ("c", c)):
                        value = number(fields[0])
                        if mins[level] is None or value < mins[level]:
                            mins[level] = value
                    if worst is None or number(c[0]) < worst[0]:
                        worst = (number(c[0]), port, a[3], c[3])
                if not losses:
                    continue
                mean, top, sd = stats(losses)
                out.append(f"{key:10} {direction:3} {check:5} {len(losses):5d} {mean:8.1f} {top:6.1f} "
                           f"{sd:5.1f} {mins['a']:7.1f} {mins['c']:7.1f}  {worst[1]} {worst[2]} {worst[3]}")
    out.append("")
    out.append(f"ports in one level only: {len(missing)}")
    text = "\n".join(out) + "\n"
    args.summary.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
