#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_demos.py
# Each own check run once on a bad input, where it must fail
# -----------------------------------------------------------------------------
"""Builds a bad input for each of the project's own checks and runs the
check on it through make. A demonstration passes when the check fails with
the expected line; this script fails if any check passes on its bad input,
or if a good input that a demonstration starts from is missing.

    python3 scripts/check_demos.py --build build

The inputs are the levels' final netlists, the placed DEFs of the global
stage, the RTL, the two sign-off reports and the flat timing reports under
the build folder. Every bad input is written under BUILD/demo, but for the
clock gating check's, which is written with its logs under BUILD/gating_demo.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys


def run(command, log):
    """Runs a command, writes its output to log, and returns code and text."""
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as out:
        out.write(result.stdout)
    return result.returncode, result.stdout


def need(path):
    if not os.path.exists(path):
        raise FileNotFoundError(f"good input missing: {path}")
    return path


# =============================================================================
# Bad inputs
# =============================================================================

def bad_reset_rtl(demo):
    """The NoC port's noc_out_valid keeps its value through reset."""
    folder = os.path.join(demo, "reset_rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(need("rtl"), folder)
    path = os.path.join(folder, "cgt_noc_port.sv")
    text = open(path).read()
    old = "      noc_out_valid <= 1'b0;\n"
    if text.count(old) != 1:
        raise ValueError(f"{path}: the reset of noc_out_valid was not found once")
    open(path, "w").write(text.replace(old, "      noc_out_valid <= noc_out_valid;\n"))
    return folder


def bad_gating_rtl(folder):
    """The FMA pipes' clock gate enabled in every cycle."""
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(need("rtl"), rtl)
    path = os.path.join(rtl, "cgt_tile.sv")
    text = open(path).read()
    old = ".enable      (fma_clock_enable),"
    if text.count(old) != 1:
        raise ValueError(f"{path}: the enable of the FMA clock gate was not found once")
    open(path, "w").write(text.replace(old, ".enable      (1'b1),"))
    return rtl


def bad_slvt_netlist(build, demo):
    """Half of the tile's RVT cells renamed to their SLVT twins."""
    path = os.path.join(demo, "cgt_tile_slvt.v")
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(1) + ("SL" if count[0] % 2 else "R") + match.group(2)
    text = open(need(os.path.join(build, "cgt_tile", "final", "cgt_tile.v"))).read()
    text = re.sub(r"(_ASAP7_75t_)R(\s)", swap, text)
    open(path, "w").write(text)
    return path


def bad_drop_report(build, demo):
    """The top's report with a drop of 2.6% on both rails."""
    report = json.load(open(need(os.path.join(build, "signoff", "cgt_cluster", "report.json"))))
    report["figures"]["ir_drop_pct"] = 2.6
    for item in report["checks"]["ir"]["items"]:
        item["text"] = re.sub(r"^\s*[-+0-9.eE]+\s*%", "2.6 %", item["text"])
    path = os.path.join(demo, "cgt_cluster_drop.json")
    json.dump(report, open(path, "w"), indent=1)
    return path


def bad_scan_netlist(build, demo):
    """The tile's netlist with the scan input of one flop tied low."""
    text = open(need(os.path.join(build, "cgt_tile", "final", "cgt_tile.v"))).read()
    match = re.search(r"(SDFH\w+\s+\S+\s*\((?:[^;]*?))\.SI\(([^)]*)\)", text, re.S)
    if not match:
        raise ValueError("no scan flop with an SI pin in the tile's netlist")
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    path = os.path.join(demo, "cgt_tile_scan.v")
    open(path, "w").write(text)
    return path


def bad_tile_def(build, demo):
    """The tile's placed DEF with half of its standard cells left out."""
    source = need(os.path.join(build, "cgt_tile", "global", "cgt_tile.def"))
    out = []
    inside = False
    kept = 0
    seen = 0
    skipping = False
    for line in open(source):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if inside and line.lstrip().startswith("- "):
            seen += 1
            skipping = "ASAP7_75t" in line and "TAPCELL" not in line and seen % 2 == 0
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        kept += inside
        out.append(line)
    path = os.path.join(demo, "cgt_tile_half.def")
    open(path, "w").writelines(out)
    return path


def bad_insertion_report(build, demo):
    """The arrivals without derates with the first flop's late arrival at 605 ps."""
    source = need(os.path.join(build, "flat", "func_SS_no_derate", "insertion.rpt"))
    lines = open(source).read().splitlines()
    first = next((number for number, line in enumerate(lines) if line.startswith("flop ")), None)
    if first is None:
        raise ValueError(f"{source}: no flop")
    lines[first] = re.sub(r" \S+$", " 605.000", lines[first])
    folder = os.path.join(demo, "flat_insertion")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "insertion.rpt")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def flat_report(build, demo, insertion):
    """The flat check on the good runs, with the given insertion report."""
    reports = glob.glob(os.path.join(build, "flat", "*", "latency.rpt"))
    runs = sorted(os.path.dirname(path) for path in reports)
    if not runs:
        raise FileNotFoundError(f"good input missing: {build}/flat/*/latency.rpt")
    return ["python3", "scripts/flat_report.py", "--budgets", "signoff/cgt_tile.toml",
            "--summary", f"{demo}/flat_summary.rpt", "--insertion", insertion] + runs


def bad_cluster_def(build, demo):
    """The top's placed DEF with the column of tiles 1 and 5 moved 4 um east."""
    source = need(os.path.join(build, "cgt_cluster", "global", "cgt_cluster.def"))
    text = open(source).read()
    moved = 0
    for tile in ("u_tile_1", "u_tile_5"):
        pattern = re.compile(r"(- %s cgt_tile .*?\(\s*)(\d+)(\s+\d+\s*\))" % tile, re.S)
        text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 4000) + m.group(3), text, 1)
        moved += count
    if moved != 2:
        raise ValueError(f"{source}: {moved} of 2 tiles found")
    path = os.path.join(demo, "cgt_cluster_moved.def")
    open(path, "w").write(text)
    return path


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    build = args.build
    demo = os.path.join(build, "demo")
    os.makedirs(demo, exist_ok=True)
    gating = os.path.join(build, "gating_demo")
    os.makedirs(gating, exist_ok=True)
    make = ["make", "--no-print-directory", f"BUILD={build}"]

    demos = [
        ("reset-sim", lambda: make + ["reset-sim", f"RESET_RTL_DIR={bad_reset_rtl(demo)}",
                                      f"CHECKS={demo}/checks"],
         r"RESET SIM FAIL|noc_out_valid"),
        ("gating-sim", lambda: make + ["gating-sim", f"GATING_RTL_DIR={bad_gating_rtl(gating)}",
                                       f"GATING_OUT={gating}/sim"],
         r"FMA clock runs between sweeps"),
        ("slvt-share", lambda: ["python3", "scripts/slvt_share.py", bad_slvt_netlist(build, demo)],
         r"FAIL: SLVT share"),
        ("ir-sum", lambda: make + ["ir-sum", "IR_REPORTS=" + " ".join([
            need(os.path.join(build, "signoff", "cgt_tile", "report.json")),
            bad_drop_report(build, demo)])],
         r"FAIL: the drops"),
        ("ir-sum, report missing", lambda: make + ["ir-sum",
                                                   f"IR_REPORTS={demo}/none/report.json"],
         r"FAIL: no report"),
        ("scan-sim", lambda: ["python3", "scripts/scan_sim/scan_chains.py", bad_scan_netlist(build, demo),
                              "--top", "cgt_tile", "--clock", "clk", "--enable", "scan_en",
                              "--out", f"{demo}/scan"],
         r"broken|FAIL|error"),
        ("tile floorplan", lambda: ["python3", "scripts/check_floorplan.py", "--def",
                                    bad_tile_def(build, demo), "--settings", "flow/cgt_tile/setup.tcl",
                                    "--lef"] + os.environ["KIT_LEFS"].split() +
         ["--report", f"{demo}/floorplan_check.rpt"],
         r"FAIL utilization"),
        ("cluster channels", lambda: ["python3", "scripts/check_cluster.py", "--def",
                                      bad_cluster_def(build, demo), "--tile-lef",
                                      need(os.path.join(build, "cgt_tile", "abstract", "cgt_tile.lef")),
                                      "--lef"] + os.environ["KIT_LEFS"].split() +
         ["--settings", "flow/cgt_cluster/setup.tcl", "--report", f"{demo}/cluster_check.rpt"],
         r"FAIL channel"),
        ("flat insertion", lambda: flat_report(build, demo, bad_insertion_report(build, demo)),
         r"insertion without derates 605\.0 ps at \S+, 1 flop over"),
        ("flat insertion, report missing", lambda: flat_report(build, demo, f"{demo}/none/insertion.rpt"),
         r"no clock arrival without derates"),
    ]

    missed = 0
    for name, command, expected in demos:
        folder = gating if name == "gating-sim" else demo
        log = os.path.join(folder, re.sub(r"\W+", "_", name) + ".log")
        try:
            code, text = run(command(), log)
        except (FileNotFoundError, ValueError, KeyError) as error:
            print(f"DEMO {name}: could not run: {error}")
            missed += 1
            continue
        line = next((l for l in text.splitlines() if re.search(expected, l)), None)
        if code != 0 and line:
            print(f"DEMO {name}: failed as it must, exit {code}: {line.strip()[:160]}")
        else:
            print(f"DEMO {name}: MISSED, exit {code}, expected line {expected!r} "
                  f"{'found' if line else 'not found'}; see {log}")
            missed += 1
    if missed:
        print(f"CHECK DEMOS FAIL: {missed} of {len(demos)} checks did not fail on their bad input")
        return 1
    print(f"CHECK DEMOS PASS: all {len(demos)} checks failed on their bad inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
