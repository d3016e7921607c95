#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_clock.py
# Clock insertion and skew at every flop
# -----------------------------------------------------------------------------

import argparse
import csv
import sys
from pathlib import Path

from flat_report import INSERTION_LIMIT_PS, SKEW_LIMIT_PS, TILES, group_of, read_report

GROUPS = TILES + ["top"]


# =============================================================================
# Arrivals
# =============================================================================

def read_flops(folder, problems):
    mode, corner = folder.name.split("_")
    records = read_report(folder / "clock.rpt", mode, corner, problems)
    if records is None:
        return None
    flops = []
    missing = []
    for pin, early, late in records["flop"]:
        if early == "-" or late == "-":
            missing.append(pin)
            continue
        early, late = float(early), float(late)
        flops.append((pin, group_of(pin), early, late, (early + late) / 2))
    if not flops:
        problems.append(f"{folder}: no flop with a clock arrival")
        return None
    unclocked = [pin for pin, in records["unclocked"]]
    return {"name": folder.name, "corner": corner, "flops": flops, "missing": missing,
            "unclocked": unclocked}


def read_no_derate(path, problems):
    """Latest late arrival without derates, as pin and ps, from the flat
    check's insertion report (lines 'flop PIN EARLY LATE')."""
    latest = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error}")
        return None
    if "derate none" not in lines:
        problems.append(f"{path}: not a report without derates")
        return None
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "flop":
            continue
        if len(fields) != 4:
            problems.append(f"{path}: unparsed line '{line}'")
            return None
        if fields[3] == "-":
            continue
        late = float(fields[3])
        if latest is None or late > latest[1]:
            latest = (fields[1], late)
    if latest is None:
        problems.append(f"{path}: no flop with an arrival")
    return latest


def mean(values):
    return sum(values) / len(values)


# =============================================================================
# Tables
# =============================================================================

def corner_table(run, no_derate=None):
    out = []
    out.append(f"{'group':10} {'flops':>6} {'mean':>7} {'mid_min':>8} {'mid_max':>8} {'skew':>6} "
               f"{'late_max':>9}")
    for group in GROUPS:
        flops = [flop for flop in run["flops"] if flop[1] == group]
        if not flops:
            out.append(f"{group:10} {0:6d}")
            continue
        middles = [flop[4] for flop in flops]
        out.append(f"{group:10} {len(flops):6d} {mean(middles):7.1f} {min(middles):8.1f} "
                   f"{max(middles):8.1f} {max(middles) - min(middles):6.1f} "
                   f"{max(flop[3] for flop in flops):9.1f}")
    earliest = min(run["flops"], key=lambda flop: flop[4])
    latest = max(run["flops"], key=lambda flop: flop[4])
    slowest = max(run["flops"], key=lambda flop: flop[3])
    out.append("")
    if no_derate is not None:
        out.append(f"insertion, latest without derates {no_derate[1]:7.1f} ps at {no_derate[0]} "
                   f"(limit {INSERTION_LIMIT_PS:.0f})")
    out.append(f"insertion, midway  {latest[4]:7.1f} ps at {latest[0]}")
    out.append(f"insertion, late    {slowest[3]:7.1f} ps at {slowest[0]}")
    out.append(f"skew               {latest[4] - earliest[4]:7.1f} ps from {earliest[0]} to {latest[0]} "
               f"(limit {SKEW_LIMIT_PS:.0f})")
    out.append(f"flops without an arrival: {len(run['missing'])}, registers on no clock: "
               f"{len(run['unclocked'])}")
    for pin in run["missing"] + run["unclocked"]:
        out.append(f"  {pin}")
    return out


def write_text(path, header, runs, no_derate=None):
    title = "Clock arrival of clk at every flop of cgt_cluster"
    out = [header.rstrip("\n"), "", title, "=" * len(title), ""]
    out.append("Arrivals count from the cluster's clk pin, on the extracted parasitics of both")
    out.append("levels and with the 5% derate. Every flop of the eight tiles and the top is")
    out.append("counted, the port registers and the SRAMs' clock pins among them. A flop's")
    out.append("arrival is taken midway between early and late, as the flat check judges")
    out.append("skew, and the latest late arrival is given beside it. Insertion is judged at")
    out.append("SS on the latest arrival without derates, timed in a session of its own, with")
    out.append("the midway and the late arrival beside it. The limits stand in jayapura-cgt")
    out.append("cluster: specification, section 8.3 (Clock).")
    for run in runs:
        out.append("")
        out.append(run["name"])
        out.append("-" * len(run["name"]))
        out.append("")
        out += corner_table(run, no_derate if run["corner"] == "SS" else None)

    # The chip's link registers are balanced to the mean over both levels,
    # which is where the top's port budgets count from.
    out.append("")
    heading = "Clock latency of the chip's link registers"
    out += [heading, "-" * len(heading), ""]
    out.append("The chip must clock its registers at the other end of the NoC port, the")
    out.append("cluster halo links and the reduction link so that their mean arrival after")
    out.append("the cluster's clk pin is the mean over every flop of the cluster, given")
    out.append("below (jayapura-cgt cluster: integration notes, section 2). The mean over")
    out.append("the top's own registers, from which sign-off counts the top's port budgets,")
    out.append("is given for comparison.")
    out.append("")
    out.append(f"{'run':9} {'flops':>6} {'every_flop':>11} {'top_flops':>10} {'top_mean':>9} {'offset':>7}")
    for run in runs:
        every = mean([flop[4] for flop in run["flops"]])
        top = [flop[4] for flop in run["flops"] if flop[1] == "top"]
        top_mean = mean(top) if top else None
        out.append(f"{run['name']:9} {len(run['flops']):6d} {every:11.1f} {len(top):10d} "
                   + (f"{top_mean:9.1f} {every - top_mean:7.1f}" if top else f"{'-':>9} {'-':>7}"))
    out.append("")
    out.append("Times are in ps. offset is the chip's latency less the top's own mean.")
    out.append("")
    Path(path).write_text("\n".join(out))


def write_flops(path, header, run):
    every = mean([flop[4] for flop in run["flops"]])
    with open(path, "w", newline="") as handle:
        handle.write(header)
        writer = csv.writer(handle)
        writer.writerow(["clock_pin", "group", "early_ps", "late_ps", "midway_ps", "from_mean_ps"])
        for pin, group, early, late, middle in run["flops"]:
            writer.writerow([pin, group, f"{early:.1f}", f"{late:.1f}", f"{middle:.1f}",
                             f"{middle - every:.1f}"])


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--text", required=True)
    parser.add_argument("--flops", required=True, help="folder of the per-flop tables")
    parser.add_argument("--no-derate", required=True,
                        help="the flat check's insertion report without derates at SS")
    parser.add_argument("runs", nargs="+", help="flat run folders named MODE_CORNER")
    args = parser.parse_args()

    problems = []
    runs = [read_flops(Path(folder), problems) for folder in args.runs]
    no_derate = read_no_derate(args.no_derate, problems)
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1

    header = (f"# Generated by scripts/handoff_clock.py from {' '.join(args.runs)} "
              f"and {args.no_derate}.\n")
    Path(args.text).parent.mkdir(parents=True, exist_ok=True)
    write_text(args.text, header, runs, no_derate)
    Path(args.flops).mkdir(parents=True, exist_ok=True)
    for run in runs:
        write_flops(Path(args.flops) / f"flops_{run['name']}.csv", header, run)
    print(f"clock: {args.text}, per-flop tables in {args.flops}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
