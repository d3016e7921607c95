#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating_sim.py
# Bench tests with the clock gating check bound in
# -----------------------------------------------------------------------------

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

PASS_LINE = "BENCH PASS"
FAIL_PREFIX = "BENCH FAIL"
GATING_BENCH = "tb/cgt_tb_gating.sv"


# =============================================================================
# File list and tests
# =============================================================================

def source_files(design, rtl_dir):
    """RTL from rtl_dir, then the macro models, the bench and the check."""
    files = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(rtl_dir, path[len("rtl/"):])
        files.append(path)
    models = sorted(os.path.join("macros", name) for name in os.listdir("macros")
                    if name.endswith(".sv"))
    files += models + design["bench"]["files"] + [GATING_BENCH]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError(f"{len(missing)} sources missing, first {missing[0]}")
    return [os.path.abspath(path) for path in files]


def tests(design):
    """The bench's runs at their default seed, one per test."""
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        if any(word.startswith("+seed=") for word in words):
            continue
        runs.append(words)
    return runs


def clock_period(design):
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            return clock["period_ns"]
    raise ValueError("design.json has no clock clk")


# =============================================================================
# One test
# =============================================================================

def run_test(simulator, file_list, top, plusargs, log, timeout):
    """Runs one test and returns its verdict and the lines that show it."""
    command = simulator + ["-f", file_list, "--top", top] + plusargs
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        return "FAIL", 0.0, [f"simulator did not start: {error}"]
    seconds = time.monotonic() - start

    lines = [line.rstrip() for line in open(log, errors="replace")]
    failures = [line for line in lines if FAIL_PREFIX in line]
    last = next((line for line in reversed(lines) if line.strip()), "")

    # The bench ends with $finish whatever its result, so the simulator's
    # exit code alone cannot pass a test.
    if code is None:
        return "FAIL", seconds, [f"no end after {timeout} s"]
    if code != 0:
        return "FAIL", seconds, [f"simulator exit {code}: {(failures or [last])[0]}"]
    if last == PASS_LINE and not failures:
        return "PASS", seconds, []
    if not failures and last != PASS_LINE:
        return "FAIL", seconds, [f"no result line, last line: {last[:120]}"]
    return "FAIL", seconds, failures


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Bench tests with the clock gating check")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs a file list, with its options")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--out", default="build/tb/gating")
    parser.add_argument("--timeout", type=float, default=600.0,
                        help="seconds a test may take")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        files = source_files(design, args.rtl_dir)
        period = clock_period(design)
        runs = tests(design)
    except (OSError, KeyError, ValueError) as error:
        print(f"GATING SIM FAIL: cannot build the file list: {error}")
        return 1
    if not runs:
        print(f"GATING SIM FAIL: {args.design} lists no bench tests")
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    simulator = shlex.split(args.simulator)
    top = design["bench"]["top"]

    failed = []
    total = 0.0
    for plusargs in runs:
        name = plusargs[0].split("=", 1)[-1]
        log = os.path.join(args.out, f"{name}.log")
        verdict, seconds, lines = run_test(simulator, file_list, top,
                                           plusargs + [f"+period_ns={period}"], log,
                                           args.timeout)
        total += seconds
        print(f"  {name:<16} {verdict}  {seconds:6.1f} s")
        if lines:
            more = f" (and {len(lines) - 1} more)" if len(lines) > 1 else ""
            print(f"    {lines[0][:160]}{more}")
        if verdict != "PASS":
            failed.append(name)

    if failed:
        print(f"GATING SIM FAIL: {len(failed)} of {len(runs)} tests failed "
              f"({' '.join(failed)}), logs in {args.out}")
        return 1
    print(f"GATING SIM PASS: all {len(runs)} tests end with {PASS_LINE} "
          f"in {total:.0f} s, rtl from {args.rtl_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
